# the placement that seeds the pin placer stops at an overflow of 0.25
set ::env(GLOBAL_PLACEMENT_ARGS) "-overflow 0.25"
