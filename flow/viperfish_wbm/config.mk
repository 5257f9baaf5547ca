include $(dir $(lastword $(MAKEFILE_LIST)))../common/config.mk

export DESIGN_NAME = viperfish_wbm
export DESIGN_NICKNAME = viperfish_wbm
export LEVEL_RTL ?= $(RTL_DIR)/viperfish_wbm.sv $(RTL_DIR)/apb_regs.sv $(RTL_DIR)/r2t_gen.sv \
                    $(RTL_DIR)/free_pages.sv $(RTL_DIR)/session_table.sv $(wildcard $(RTL_DIR)/top_*.sv)
export PARTITION_RTL ?= $(wildcard $(RTL_DIR)/slice_*.sv $(RTL_DIR)/eng_*.sv) \
                        $(RTL_DIR)/wbm_slice.sv $(RTL_DIR)/wbm_engine.sv
export VERILOG_FILES = $(COMMON_RTL) $(LEVEL_RTL) $(PARTITION_RTL)

# partitions are black boxes in synthesis and abstracts of their routed
# databases afterwards, one timing view a corner (make views-NAME)
export SYNTH_BLACKBOXES = wbm_slice wbm_engine
export PARTITION_BUILD ?= $(PROJECT_ROOT)/build
partition_view = $(PARTITION_BUILD)/views/$(1)$(2)
# the LEFs are the top's routing copies, whose M5 obstruction is a ring at the
# outline (the floorplan blocks M5 inside it)
export ADDITIONAL_LEFS += $(call partition_view,wbm_slice,_for_top.lef) $(call partition_view,wbm_engine,_for_top.lef)
export SLOW_LIB_FILES += $(call partition_view,wbm_slice,_slow.lib) $(call partition_view,wbm_engine,_slow.lib)
export FAST_LIB_FILES += $(call partition_view,wbm_slice,_fast.lib) $(call partition_view,wbm_engine,_fast.lib)

# margins of 4 um, the 54 um top region, five 12 um channels, the engine and
# four slices. The core takes in the north and south margins, whose rows hold
# the port buffers and the repeaters of nets along the partitions' edges: in
# rowless margins, such nets reached 1.1 ns of slew (run 73).
TOP_WIDTH := $(shell awk 'BEGIN { print 4 + 54 + 5 * 12 + 250 + 4 * $(SLICE_WIDTH) + 4 }')
export DIE_AREA = 0 0 $(TOP_WIDTH) 138
export CORE_AREA = 1.08 0.54 $(shell awk 'BEGIN { print $(TOP_WIDTH) - 1.08 }') 137.43
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/viperfish_wbm/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_ROOT)/viperfish_wbm/pins.tcl
export PDN_TCL = $(FLOW_ROOT)/viperfish_wbm/pdn.tcl
export POST_PDN_TCL = $(FLOW_ROOT)/viperfish_wbm/pdn_margin.tcl

# the macro placer refuses a 130 um partition with a halo in a 130 um core,
# though every macro is placed by script
export MACRO_PLACE_HALO = 0 0
# rows keep 2 um from the partitions' sides, where the channels' repeaters
# stand, but only 0.54 um from their north and south edges. With 2 um there,
# the margins kept 6 and 3 rows for 1,362 port buffers, and the detailed route
# of run 86 did not converge.
export MACRO_ROWS_HALO_Y = 0.54

# repeaters on the long partition-to-partition nets are first put over the
# partitions, where there are no rows; over the engine the nearest channel
# can be 125 um away, and at 90 um one repeater found no site (DPL-0036, run 74).
# East of the last slice there is no channel, so a cell left over its east
# end is up to 173 um from the nearest one (DPL-0036, run 90).
export DETAIL_PLACEMENT_ARGS = -max_displacement {180 30}
# the repair after global routing also buffers wires over the engine, up to
# 125 um from a channel, so its legalization reaches as far as the tree's.
# The far-slice stages fill the north end of the channel west of the engine,
# where 21 repair buffers found no site within 30 um (DPL-0036, run 71), so
# they may move along the channel by up to 80 um.
export GRT_DETAIL_PLACEMENT_ARGS = -max_displacement {140 80}
export GRT_INCREMENTAL_ALLOW_CONGESTION = 1

# the top's cells fill 17% of rows split into the top region and five narrow
# channels; routability inflation there drove global placement apart.
export GPL_ROUTABILITY_DRIVEN = 0
# The top region holds nine tenths of the top's cells, and at the common
# density of 0.55 the placer pushed some of them out over the partitions until
# its density penalty ran away: run 86 fell back to a snapshot at an overflow
# of 0.19, and run 90 diverged. A slower penalty at 0.55 spread them over the
# whole strip (run 92). At 0.7 the penalty still runs away below 0.2, so
# placement stops there and legalization spreads the rest. With the R2T
# generator's planning requests it ran away at 0.50 (GPL-0305, run 114), so
# placement stops at 0.52: the top region's modules are drawn into their
# rows after it, and the rest are repeaters and stages in the channels. The
# placement that seeds the pin placer stops at 0.25.
export PLACE_DENSITY = 0.7
export GLOBAL_PLACEMENT_ARGS = -overflow 0.52
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/viperfish_wbm/pre_place_skip_io.tcl

# top signals on M6 and M7 above the partitions, supply mesh on M8 and M9
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M6
# the trunk is balanced with the M6 and M7 estimate; routed from M4 up, the
# partition pins of run 58's tree spread over 84 ps at global route, on M6
# and M7 over 33 ps
export MIN_CLK_ROUTING_LAYER = M6
export IO_PLACER_V = M7

# the partitions' chains come first on 0 to 3, the top's own flops follow
export SCAN_CHAINS = clk=0,1,2,3 apb_clk=4
export SCAN_HEADS = 0=u_slice3:scan_out[0] 1=u_slice3:scan_out[1] 2=u_slice3:scan_out[2] 3=u_slice3:scan_out[3]
export SCAN_NOT_LAST = *sync*stage1*

# no scan flop has an asynchronous reset
export SCAN_EXCLUDE = u_core_reset/* u_apb_reset/*

# clock trunk to the partitions and the top's trees, each delayed to the
# partitions' insertion, then the common post-tree step
export PRE_CTS_TCL = $(FLOW_ROOT)/viperfish_wbm/clock.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/viperfish_wbm/post_cts.tcl
# the partition pins are balanced to the mean arrival of the port registers
# behind them, so that the registers on both sides of each boundary meet. Run
# 108 read 29 to 63 ps of boundary skew at global route, where run 107,
# balanced to each partition's latest register, read 147 to 193 ps, and every
# boundary group met hold at FF. Balanced to the mean of all registers, run 70
# had needed 2,711 hold buffers, 229 of which found no place in the channels
# (DPL-0036), before the margins had rows.
export TRUNK_BALANCE ?= ports
export PARTITION_VIEWS = $(PARTITION_BUILD)/views
# the partitions' final layouts, their routed ECO databases, go into the top's GDS
export ADDITIONAL_GDS = $(PARTITION_BUILD)/wbm_slice/results/asap7/wbm_slice/eco/6_final.gds \
                        $(PARTITION_BUILD)/wbm_engine/results/asap7/wbm_engine/hold/6_final.gds
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/viperfish_wbm/post_global_place.tcl

# resistance of the supply mesh layers for the final report's IR analysis
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/viperfish_wbm/final_rc.tcl

# placement estimates of the top's signal wires
export PRE_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/viperfish_wbm/wire_rc.tcl
export PRE_RESIZE_TCL = $(FLOW_ROOT)/viperfish_wbm/wire_rc.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_ROOT)/viperfish_wbm/wire_rc.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_ROOT)/viperfish_wbm/wire_rc.tcl

# over the partitions the top has only M6 and M7, and the engine's and slices'
# buses run east-west on M6 there: with the platform's 0.25 on M6, 3,888
# gcells still overflowed after 20 rounds. At 0.05, gcells at the slices'
# edges kept three M6 tracks and were one over (run 90), so M6 and M7 keep
# their whole capacity.
export GRT_LAYER_ADJUSTMENTS = M2 0.25 M3 0.2 M4 0.15 M5 0.1 M6 0 M7 0
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/viperfish_wbm/pre_global_route.tcl

# The slices' lookup and fill pins face the south margin, and their nets to
# the engine ran up to 377 um there with no repeater, partly on M2 and M4,
# which cost the outer slices up to 502 ps in flat timing (run 99). Every
# repair_design call buffers wires over 150 um, whose repeaters land in the
# margin rows and channels, and the global router gives long nets the less
# resistive layers.
export MAX_WIRE_LENGTH = 150
# the repeaters of nets that cross a partition stand in the channels, not in
# the margins (flow/common/wire_length.tcl, run 106)
export CHANNEL_BLOCKS = wbm_slice wbm_engine
export ENABLE_RESISTANCE_AWARE = 1
# Extraction read the wire capacitance of the R2T generator's nets in the top
# region 27% above the global-route estimate (run 99), which cost a path there
# 70 ps between global and detailed route, so the repairs keep 30 ps of setup
export SETUP_SLACK_MARGIN = 30

# The detailed route was down to 3 violations by its 22nd pass and held 1 from
# the 31st to the 41st (run 96), and the router writes its database only at
# the end. It stops after 23 passes, and make route-repair-viperfish_wbm
# routes the nets of the markers left again (route_repair.tcl).
export DETAILED_ROUTE_END_ITERATION = 23
