include $(dir $(lastword $(MAKEFILE_LIST)))../common/config.mk

export DESIGN_NAME = wbm_slice
export DESIGN_NICKNAME = wbm_slice
export LEVEL_RTL ?= $(wildcard $(RTL_DIR)/slice_*.sv) $(RTL_DIR)/wbm_slice.sv
export VERILOG_FILES = $(COMMON_RTL) $(LEVEL_RTL)

export DIE_AREA = 0 0 $(SLICE_WIDTH) 130
export CORE_AREA = 1.08 1.08 $(shell awk 'BEGIN { print $(SLICE_WIDTH) - 1.08 }') 128.92
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/wbm_slice/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_ROOT)/wbm_slice/pins.tcl
export PDN_TCL = $(FLOW_ROOT)/common/partition_pdn.tcl

# partitions route on M2 to M5 and leave M6 and above to the top
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# the soft blockages at the memory pin faces take 2% of the free area
export PLACE_DENSITY = 0.58

export SCAN_CHAINS = clk=0,1,2,3

# hold buffers that the ECO put on port inputs took 29.5 to 66 ps at SS from
# paths into registers clocked 62 ps early, and 8 inputs missed setup by up
# to 18.2 ps (run 87), so hold repair leaves 10 ps of setup on every path
export ECO_HOLD_SETUP_MARGIN = 10
