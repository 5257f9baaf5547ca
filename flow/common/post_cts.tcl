# port budgets follow the built tree, so the tree step's own repair is skipped
# and timing is repaired here against the level's constraints, read again with
# the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
repair_timing_helper
detailed_placement
