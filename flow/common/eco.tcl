# a second setup pass over every failing endpoint, with a 10 ps margin so that
# legalization and the clock tree do not take the last picoseconds back.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
estimate_parasitics -placement
