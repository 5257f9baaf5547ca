export PLATFORM = asap7
export FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_ROOT := $(abspath $(FLOW_ROOT)/..)

# sources
export SYNTH_HDL_FRONTEND = slang
export RTL_DIR ?= $(PROJECT_ROOT)/rtl
export COMMON_RTL = $(RTL_DIR)/wbm_pkg.sv $(wildcard $(RTL_DIR)/sram_*.sv) \
                    $(RTL_DIR)/clock_gate.sv $(RTL_DIR)/sync_bit.sv $(RTL_DIR)/reset_sync.sv

# slice width of the frozen outline, at 52% starting utilization of the
# synthesized slice (8,455 um2 of cells with scan flops, three memories with
# their keep-outs in 5,232 um2, rows 127.84 um tall)
export SLICE_WIDTH ?= 171

# width of the M5 obstruction ring in the top's copy of a partition abstract
export PARTITION_M5_RING ?= 1.0

# constraints, passed in by the caller
export SDC_FILE = $(FLOW_SDC)

# memories
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                          $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                          $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS += $(MACRO_LIBS)

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
# the flow's SDC sources the level's own, so the period is not read from it
export ABC_CLOCK_PERIOD_IN_PS = 889
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_ROOT)/common/synth_gates.tcl
export CLOCK_GATE_MIN_FLOPS ?= 8

# corners for placement and repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
# placement is judged on WNS; the full TNS repair follows the clock tree
export TNS_END_PERCENT = 20

# scan
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/common/scan_swap.tcl

# floorplan
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2

# placement
export PLACE_DENSITY ?= 0.55
export GPL_TIMING_DRIVEN = 1
# the routability mode stopped every placement at an overflow of 0.19 against
# its own estimate, while the global router routed the same placement with no
# overflow, so it is off and the memory pin faces get soft blockages instead
export GPL_ROUTABILITY_DRIVEN = 0
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_ROOT)/common/post_repair.tcl
export SKIP_REPORT_METRICS = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/common/post_global_place.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_ROOT)/common/clock.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/common/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# the tree is built on the root net alone, with the gates among its sinks, so
# the gates' own nets get no buffers and each sized-up clone drives its twelve
# registers directly. A subtree under every gate clocked the gated registers
# 87 ps after the free ones on average, and hold repair then put thousands of
# buffers on paths that were also setup critical.
export CTS_ARGS = -no_insertion_delay -clk_nets clk -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
export GATE_SPLIT_FLOPS = 12
export GATE_SPLIT_SPAN = 20
export GATE_CELL = ICGx3_ASAP7_75t_L
export LEVEL_ECO_TCL ?= $(FLOW_ROOT)/common/eco.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/common/pre_global_route.tcl
export GRT_LAYER_ADJUSTMENTS ?= M2 0.45 M3 0.3 M4 0.1 M5 0.05
