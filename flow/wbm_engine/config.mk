include $(dir $(lastword $(MAKEFILE_LIST)))../common/config.mk

export DESIGN_NAME = wbm_engine
export DESIGN_NICKNAME = wbm_engine
export LEVEL_RTL ?= $(wildcard $(RTL_DIR)/eng_*.sv) $(RTL_DIR)/wbm_engine.sv
export VERILOG_FILES = $(COMMON_RTL) $(LEVEL_RTL)

# outline of the plan, 250 x 130 um
export DIE_AREA = 0 0 250 130
export CORE_AREA = 1.08 1.08 248.92 128.92
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/wbm_engine/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_ROOT)/wbm_engine/pins.tcl
export PDN_TCL = $(FLOW_ROOT)/wbm_engine/pdn.tcl
export POST_PDN_TCL = $(FLOW_ROOT)/wbm_engine/post_pdn.tcl

# the tree's nets stay inside the channels between the memory columns, and
# each memory hangs on the leaf nearest its clock pin (clock_channels.tcl)
export CLOCK_CHANNELS = 1

# the port registers at the west edge had 26 leaf buffers on one BUFx8 of the
# tree, which clocked them late at FF and early at SS against the mean arrival
# that the port budgets count from (tree_split.tcl)
export CLOCK_TREE_MAX_LOADS = 20

# the side ports' band above the south edge (pins.tcl, post_pdn.tcl)
export PORT_BAND = 43.0

# partitions route on M2 to M5 and leave M6 and above to the top
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

export SCAN_CHAINS = clk=0,1,2,3

# wires between the memory columns share the band south of them, where M4
# overflowed with the slice's derating of M2 (71 gcells)
export GRT_LAYER_ADJUSTMENTS = M2 0.25 M3 0.2 M4 0.15 M5 0.1

# repair margins
# routed, the engine read 43 ps less setup than at global route (run 66, -28.1
# to -71.5 ps), and slew misses on long nets appeared only after detailed
# routing (run 53 none over 320 ps at global route, run 66 17 pins routed),
# so the repairs before routing keep margins for both
export SETUP_SLACK_MARGIN = 30
export SLEW_MARGIN = 20

# At the fast corner the port registers are clocked about 43 ps after the
# registers' mean and at the slow corner about 47 ps before it, and a delay
# cell costs about twice its fast-corner delay at the slow corner. The port
# inputs of the rebudget then have more hold to mend than their setup can pay
# for (run 78), so the ECO's hold repair leaves 10 ps of setup on every path
# for the reroute.
export ECO_HOLD_SETUP_MARGIN = 10

# the repair after global routing mends setup only. Its hold pass, which
# reroutes after every move, made 20 iterations in 40 minutes over 1,077
# endpoints (run 49), so a margin of -1000 ps leaves it nothing to do there
# and hold is mended on the routed database by the ECO step.
export SKIP_INCREMENTAL_REPAIR = 0
export GRT_HOLD_SLACK_MARGIN = -1000

