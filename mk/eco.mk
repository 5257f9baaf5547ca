# ECO on a routed level: its final database goes into a variant of its own,
# is repaired there and routed again, and the flow then writes the final
# report and GDS of that variant. ECO_FROM names the variant that holds the
# routed database.
ECO_LEVELS := wbm_slice wbm_engine viperfish_wbm
ECO_FROM ?= base
ECO_VARIANT ?= eco
ECO_PORT_BUFFER ?= BUFx2_ASAP7_75t_L
ECO_GATE_CELL ?= ICGx5_ASAP7_75t_L

# repair: drivers sized for slew to 10% below the limit, setup by
# threshold-voltage swaps first and sizing second, hold only where it misses.
# The setup margin covers the nets that the detailed route moves.
ECO_SLEW_MARGIN ?= 10
ECO_SETUP_MARGIN ?= 5
ECO_SETUP_SEQUENCE ?= vt_swap,sizeup
# At the top a resized cell loses the wires of its nets, and the incremental
# global route sent one of them 7.8 times its length around the bitmap, where
# 871 rerouted nets met in the top region (run 102, -256.8 ps). The top's
# setup plan therefore swaps threshold voltages only, which keep every wire.
ECO_SETUP_SEQUENCE_viperfish_wbm ?= vt_swap
# flat timing read hold inside a partition 4 to 6 ps worse than the partition
# alone, so a partition repairs hold to 10 ps
ECO_HOLD_MARGIN ?= 10
# The engine's routed ECO read -11.8 ps of hold at FF after a repair with no
# margin (run 72). A margin of 15 ps put 1,344 hold buffers into run 113's
# ECO, since 1,554 endpoints of the routed run read under 15 ps at FF and 465
# under 10 ps, and its detailed route stalled at 2,806 violations after six
# passes (most of them M2 shorts and end-of-line spacing). The engine repairs
# to 10 ps, as the slice does.
ECO_HOLD_MARGIN_wbm_engine ?= 10

# clock pins that get a buffer of their own beside them, and clock nets whose
# loads are split among buffers in groups of ECO_CLOCK_GROUP
ECO_CLOCK_SINKS ?=
ECO_CLOCK_NETS ?=
ECO_CLOCK_BUFFER ?= BUFx12_ASAP7_75t_L
ECO_CLOCK_GROUP ?= 6

# registers sized in the setup plan, a setup repair by buffering before the
# hold repair, and the least number of port-register leaves of one parent that
# get a clock buffer of their own (0: none)
ECO_SIZE_REGISTERS ?= 0
ECO_SETUP_BUFFERING ?= 0
ECO_PORT_LEAF_GROUP ?= 0
# slew nets with routed parasitics buffered halfway or routed again, and the
# setup slack that the hold repair must leave (empty: the repair's default)
ECO_SLEW_SPLIT ?= 0
ECO_SLEW_BUFFER ?= BUFx6f_ASAP7_75t_R
# signal nets of many loads split among ECO_SLEW_BUFFERs in groups
ECO_SPLIT_NETS ?=
ECO_SPLIT_GROUP ?= 24
ECO_HOLD_SETUP_MARGIN ?=
# delay cells, fastest first, fitted at the hold endpoints that the repair
# left, and the setup slack that each fit must leave (empty: as hold repair)
ECO_HOLD_FIT_CELLS ?=
ECO_HOLD_FIT_SETUP_MARGIN ?=
ECO_HOLD_FIT_TARGET ?=

# GB that must be free before the detailed route starts, and the passes
# between two writes of the route's markers
ECO_ROUTE_MEMORY ?= 24
ECO_DRC_STEP ?= 5
# the detailed route starts from a new global route of every net (1), from
# the guides that the block already has (guides), or around the old wires (0).
# On the engine the first lost 34 ps of the repair's setup (run 88), the
# second 238 ps (run 91), and the third stopped on DRT-1231 (runs 88, 89).
ECO_REROUTE_ALL ?= 1
# nets of untouched pins at which the detailed route found no access (DRT-1231)
ECO_UNROUTE_NETS ?=
# the signal nets of cells beside new or moved ones are routed again (1)
ECO_UNROUTE_NEIGHBOURS ?= 0
# endpoints whose input paths take SLVT buffers in the plan
ECO_SLVT_PATHS ?=
# boxes (llx lly urx ury, um) whose nets are all routed again
ECO_UNROUTE_BOXES ?=

# The engine's ECO of run 113 lost its global route to congestion when every
# wire was removed (GRT-0116), so the engine's ECO routes around the old
# wires, with register sizing and setup buffering in the plan.
ECO_REROUTE_ALL_wbm_engine ?= 0
ECO_SIZE_REGISTERS_wbm_engine ?= 1
ECO_SETUP_BUFFERING_wbm_engine ?= 1
# its detailed routes on run 119 stopped on DRT-1231 at the scan enable pin of
# a freed-queue register of bank 1 and, twice, at the scan input of a
# fill-queue register of port 0, whose nets are routed again
ECO_UNROUTE_NETS_wbm_engine ?= net7587 u_port0/u_fill_queue/_0066_
# Every one of its six stops on DRT-1231 was at a scan flop beside a new
# delay cell, so the nets of every cell beside a new or moved one are routed
# again (ECO_UNROUTE_NEIGHBOURS in flow/common/eco_route.tcl).
ECO_UNROUTE_NEIGHBOURS_wbm_engine ?= 1
# the fitted cells of the task port stand east of its registers' column,
# 12 um from the west edge, where run 119's routes stalled among them
ECO_FIT_WEST_CLEARANCE_wbm_engine ?= 12
# and the registers behind them move east of the cells
ECO_FIT_MOVE_ENDPOINTS_wbm_engine ?= 1
# the task port's input paths (see ECO_SLVT_PATHS in flow/common/eco_route.tcl)
ECO_SLVT_PATHS_wbm_engine ?= u_ctrl/task_in*/D
# Its route around the old wires kept 3,346 of 3,549 violations after its
# third pass at the west edge (x 0-20 um, y 0-40 um), among the port
# registers and the clock-split buffers. Routing again every net with a pin
# in x 0-24 um, y 0-44 um (3,067 nets), or every net of those markers (1,449),
# left the incremental global route running for over 20 minutes, where 657
# nets took 26 s, and both runs were stopped there (runs/engine_eco_route.rst),
# so the engine gives no box here.
# The ECO's own reading put 60 clock-tree pins of run 113 over 60 ps at TT, up
# to 125.9 ps at leaf-buffer inputs, but sign-off's clocks item passes on run
# 113 before any ECO (clock-pin slew 40.3 ps at TT, port skew 49.9 ps), so the
# engine's ECO leaves its tree alone. Splitting the four nets of 13 to 26 leaf
# buffers had put six BUFx12 among the port registers at the west edge, where
# the ECO's routes did not converge, and without them the task port's hold
# window closes (97 inputs left by the fit); none of these ECOs routed
# (runs/engine_eco_route.rst).
# Hold repair left 122 endpoints under its margin, worst -13.4 ps at FF on the
# task port's inputs, where no buffer fits beside the setup margin of 10 ps
# (run 113). Each gets the delay cell that brings its hold to 0 ps and leaves
# 3 ps of setup. Stacks of BUFx2 put 250 cells there in run 119's ECOs, so the
# cells are the SLVT hold buffers, which give 13 to 31 ps at FF each against
# 10.8 ps for a BUFx2 (1.6 to 1.75 times as much at SS for all of them), so
# that one cell can serve an input.
ECO_HOLD_FIT_CELLS_wbm_engine ?= BUFx2_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL \
  HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL
# Each cell stands 12 um from the west edge, beyond its register, and the
# fit is timed without that wire, whose 20 um or so cost a few ps at SS, so
# the fit leaves 6 ps of setup.
ECO_HOLD_FIT_SETUP_MARGIN_wbm_engine ?= 6

# The top's whole detailed route takes over three hours, so its ECO routes
# around the old wires. The markers that its route kept are mended in the same
# step: the cells beside a supply marker move along their row by
# ECO_MARKER_MOVE um, and the nets of every marker are routed again.
ECO_REROUTE_ALL_viperfish_wbm ?= 0
ECO_MARKERS_viperfish_wbm ?= 1
ECO_MARKER_HALO ?= 1.0
ECO_MARKER_MOVE ?= 0.54
# ECO_MARKER_FILE names another report of route markers, such as a pass of an
# earlier ECO's route (ECO_DRC_STEP)
ECO_MARKER_FILE ?=
eco_markers = $(or $(ECO_MARKER_FILE),$(if $(filter 1,$(ECO_MARKERS_$(1))),$(FLOW_BUILD)/$(1)/reports/asap7/$(1)/$(ECO_FROM)/5_route_drc.rpt))

# the top is timed with the partitions' views of the same corner
eco_view_WC = slow
eco_view_BC = fast
eco_view_TC = typical
eco_partition_libs = $(if $(filter viperfish_wbm,$(1)),$(foreach partition,wbm_slice wbm_engine,$(VIEWS_DIR)/$(partition)_$(eco_view_$(2)).lib))

eco_from = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(ECO_FROM)
eco_dir = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(ECO_VARIANT)
eco_dir_of = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(2)
eco_logs = $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/$(ECO_VARIANT)

# LEVEL, STEM (database and SPEF), CORNER, MODE, platform library set
eco_timing = LEVEL=$(1) CORNER=$(3) MODE=$(4) ODB=$(call eco_dir,$(1))/$(2).odb SPEF=$(call eco_dir,$(1))/$(2).spef \
  SDC=$(CURDIR)/constraints/$(1)/$(4).sdc LIB_FILES="$$($(call views_libs,$(1),$(5))) $(call eco_partition_libs,$(1),$(5))" \
  openroad -exit -no_splash -no_init -threads $(FLOW_THREADS) \
  -log $(call eco_logs,$(1))/eco_timing_$(2)_$(3)_$(4).log $(CURDIR)/scripts/eco_timing.tcl

eco_run = $(call flow_orfs,$(1)) FLOW_VARIANT=$(ECO_VARIANT) ECO_INPUT=6_eco_in ECO_GATES=$(call eco_dir,$(1))/eco_gates.txt \
  ECO_PORT_BUFFER=$(ECO_PORT_BUFFER) ECO_GATE_CELL=$(ECO_GATE_CELL) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
  ECO_CLOCK_SINKS='$(or $(ECO_CLOCK_SINKS_$(1)),$(ECO_CLOCK_SINKS))' ECO_CLOCK_NETS='$(or $(ECO_CLOCK_NETS_$(1)),$(ECO_CLOCK_NETS))' ECO_CLOCK_GROUP=$(ECO_CLOCK_GROUP) ECO_CLOCK_BUFFER=$(ECO_CLOCK_BUFFER) \
  ECO_SPLIT_NETS='$(or $(ECO_SPLIT_NETS_$(1)),$(ECO_SPLIT_NETS))' ECO_SPLIT_GROUP=$(ECO_SPLIT_GROUP) \
  ECO_SIZE_REGISTERS=$(or $(ECO_SIZE_REGISTERS_$(1)),$(ECO_SIZE_REGISTERS)) ECO_SETUP_BUFFERING=$(or $(ECO_SETUP_BUFFERING_$(1)),$(ECO_SETUP_BUFFERING)) ECO_PORT_LEAF_GROUP=$(ECO_PORT_LEAF_GROUP) \
  ECO_SLEW_SPLIT=$(ECO_SLEW_SPLIT) ECO_SLEW_BUFFER=$(ECO_SLEW_BUFFER) $(if $(ECO_HOLD_SETUP_MARGIN),ECO_HOLD_SETUP_MARGIN=$(ECO_HOLD_SETUP_MARGIN)) ECO_HOLD_FIT_CELLS='$(or $(ECO_HOLD_FIT_CELLS_$(1)),$(ECO_HOLD_FIT_CELLS))' ECO_HOLD_FIT_SETUP_MARGIN=$(or $(ECO_HOLD_FIT_SETUP_MARGIN_$(1)),$(ECO_HOLD_FIT_SETUP_MARGIN)) ECO_HOLD_FIT_TARGET=$(ECO_HOLD_FIT_TARGET) \
  ECO_SLVT_PATHS='$(or $(ECO_SLVT_PATHS_$(1)),$(ECO_SLVT_PATHS))' ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SETUP_SEQUENCE=$(or $(ECO_SETUP_SEQUENCE_$(1)),$(ECO_SETUP_SEQUENCE)) ECO_HOLD_MARGIN=$(or $(ECO_HOLD_MARGIN_$(1)),$(ECO_HOLD_MARGIN)) \
  ECO_ROUTE_MEMORY=$(ECO_ROUTE_MEMORY) ECO_DRC_STEP=$(ECO_DRC_STEP) ECO_REROUTE_ALL=$(or $(ECO_REROUTE_ALL_$(1)),$(ECO_REROUTE_ALL)) ECO_UNROUTE_NETS='$(or $(ECO_UNROUTE_NETS_$(1)),$(ECO_UNROUTE_NETS))' ECO_UNROUTE_NEIGHBOURS=$(or $(ECO_UNROUTE_NEIGHBOURS_$(1)),$(ECO_UNROUTE_NEIGHBOURS)) ECO_FIT_WEST_CLEARANCE=$(ECO_FIT_WEST_CLEARANCE_$(1)) ECO_FIT_MOVE_ENDPOINTS=$(ECO_FIT_MOVE_ENDPOINTS_$(1)) ECO_UNROUTE_BOXES='$(or $(ECO_UNROUTE_BOXES_$(1)),$(ECO_UNROUTE_BOXES))' \
  ECO_MARKER_REPORT=$(call eco_markers,$(1)) ECO_MARKER_HALO=$(ECO_MARKER_HALO) ECO_MARKER_MOVE=$(ECO_MARKER_MOVE) ECO_STAGE=$(2) RUN_SCRIPT=$(CURDIR)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=$(3) run

.PHONY: $(addprefix eco-,$(ECO_LEVELS)) $(addprefix eco-final-,$(ECO_LEVELS)) $(addprefix eco-input-,$(ECO_LEVELS)) $(addprefix eco-repair-,$(ECO_LEVELS)) \
  $(addprefix eco-timing-,$(ECO_LEVELS)) eco2-final-wbm_slice eco2-final-wbm_engine eco3-final-wbm_engine

$(addprefix eco-input-,$(ECO_LEVELS)): eco-input-%:
	@test -f $(call eco_from,$*)/6_final.odb || { echo "eco: no routed database in $(call eco_from,$*)"; exit 1; }
	@test -f $(call eco_from,$*)/6_final.spef || { echo "eco: no SPEF in $(call eco_from,$*)"; exit 1; }
	mkdir -p $(call eco_dir,$*) $(call eco_logs,$*)
	cp $(call eco_from,$*)/6_final.odb $(call eco_dir,$*)/6_eco_in.odb
	cp $(call eco_from,$*)/6_final.spef $(call eco_dir,$*)/6_eco_in.spef
	GATES=$(call eco_dir,$*)/eco_gates.txt $(call eco_timing,$*,6_eco_in,TT,func,TC)

# The repair is planned in one session and made in a second. eco-repair stops
# before the detailed route and judges the result on the input's SPEF, in
# which new nets carry no parasitics, so its figures are estimates.
$(addprefix eco-repair-,$(ECO_LEVELS)): eco-repair-%: eco-input-%
	$(call eco_run,$*,plan,6_eco_plan)
	$(call eco_run,$*,repair,6_eco_repair)
	ln -sf 6_eco_in.spef $(call eco_dir,$*)/6_eco_grt.spef
	NEW_NETS=1 $(call eco_timing,$*,6_eco_grt,SS,func,WC)
	NEW_NETS=1 $(call eco_timing,$*,6_eco_grt,FF,func,BC)
	@grep -h "^eco timing" $(call eco_logs,$*)/eco_timing_6_eco_grt_*.log

# a partition's final database; the step runs again only when the routed
# database is newer than its result
$(addprefix eco-final-,$(ECO_LEVELS)): eco-final-%: layout-%
	@if [ ! $(call eco_dir,$*)/6_final.odb -nt $(call eco_from,$*)/6_final.odb ]; then \
	  $(MAKE) --no-print-directory eco-$*; \
	fi

# The slice's final database is its first ECO, which routes every net again
# and takes the steps of run 111's second ECO at once: the gated clock net of
# u_crc gets a buffer for every group of loads, registers are sized in the
# setup plan and setup is buffered before the hold repair.
ECO_CLOCK_NETS_wbm_slice ?= u_crc/gated_v
ECO_SIZE_REGISTERS_wbm_slice ?= 1
ECO_SETUP_BUFFERING_wbm_slice ?= 1
# The routed run 126 had 43 pins over the slew limit at TT, all on one net of
# 132 loads behind a placement buffer of u_stage (up to 368.8 ps), which is
# split among buffers.
ECO_SPLIT_NETS_wbm_slice ?= u_stage/net6691

# On the RTL of 8b2b44c (run 111) the slice's final database was a second ECO
# on its routed ECO, around the old wires. This target stays for that record
# and is not built. On run 111 a clock gate behind another drove sixteen clones of it
# on an unbuffered net (u_crc/gated_v, up to 192.7 ps of slew at TT), which
# gets a buffer for every group of loads, and five signal nets of 62 to 121
# loads, each on one placement buffer, are split among buffers. Its first
# detailed route stopped on DRT-1231 at a scan enable pin of u_runs, whose
# net is routed again. (Run 105, on the RTL
# of e4a56d4, gave the connection-state memory's clock pin a buffer of its
# own instead: ECO_CLOCK_SINKS=u_conn/u_state/u_macro/clk.)
eco2-final-wbm_slice: eco-final-wbm_slice
	@if [ ! $(FLOW_BUILD)/wbm_slice/results/asap7/wbm_slice/eco2/6_final.odb -nt $(call eco_dir,wbm_slice)/6_final.odb ]; then \
	  $(MAKE) --no-print-directory eco-wbm_slice ECO_FROM=eco ECO_VARIANT=eco2 ECO_REROUTE_ALL=0 \
	    ECO_CLOCK_NETS=u_crc/gated_v ECO_SIZE_REGISTERS=1 ECO_SETUP_BUFFERING=1 \
	    ECO_SPLIT_NETS='net7641 net7638 u_conn/net6120 u_conn/net5665 u_conn/net5666' \
	    ECO_UNROUTE_NETS=net7192; \
	fi

# The engine's final database is its first ECO. On the RTL of 6bc9a20 it was
# a second ECO (run 109), which sized
# registers in the setup plan, buffered slew and setup on the routed loads,
# and gave the port registers' leaves at the west edge a clock buffer of their
# own from the level above, 10 ps earlier at FF, but failed port skew at SS;
# these two targets stay for that record and are not built. A third ECO (run 110)
# repairs the last hold misses on the task port's inputs with a 3 ps margin,
# since the setup of the same inputs at SS leaves 2.5 times the miss and no
# more, and buffers or reroutes the slew nets that repair_design left.
eco2-final-wbm_engine: eco-final-wbm_engine
	@if [ ! $(call eco_dir_of,wbm_engine,eco2)/6_final.odb -nt $(call eco_dir,wbm_engine)/6_final.odb ]; then \
	  $(MAKE) --no-print-directory eco-wbm_engine ECO_FROM=eco ECO_VARIANT=eco2 ECO_REROUTE_ALL=0 \
	    ECO_SIZE_REGISTERS=1 ECO_SETUP_BUFFERING=1 ECO_PORT_LEAF_GROUP=3; \
	fi

ENGINE_HOLD_FIT_CELLS := BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
eco3-final-wbm_engine: eco2-final-wbm_engine
	@if [ ! $(call eco_dir_of,wbm_engine,eco3)/6_final.odb -nt $(call eco_dir_of,wbm_engine,eco2)/6_final.odb ]; then \
	  $(MAKE) --no-print-directory eco-wbm_engine ECO_FROM=eco2 ECO_VARIANT=eco3 ECO_REROUTE_ALL=0 \
	    ECO_SIZE_REGISTERS=1 ECO_SETUP_BUFFERING=1 ECO_SLEW_SPLIT=1 ECO_HOLD_MARGIN_wbm_engine=3 ECO_HOLD_SETUP_MARGIN=2 \
	    ECO_HOLD_FIT_CELLS='$(ENGINE_HOLD_FIT_CELLS)'; \
	fi

# A second ECO on the first, around its wires, with hold repair and the fit
# alone. Routed parasitics then time every wire but the new cells' own, where
# the first ECO judged its cells on a route that it was about to change. It is
# the engine's final database. The slice's read hold -4.9 ps at FF but setup
# -10.9 ps at SS (run 128), so the slice's final database stays its first ECO
# and this target is not built for it.
.PHONY: $(addprefix eco-hold-final-,$(ECO_PARTITIONS))
ECO_PARTITIONS := wbm_slice wbm_engine
eco_hold_settings = ECO_FROM=eco ECO_VARIANT=hold ECO_REROUTE_ALL_$(1)=0 ECO_CLOCK_NETS_$(1)= ECO_SPLIT_NETS_$(1)= \
  ECO_SIZE_REGISTERS_$(1)=0 ECO_SETUP_BUFFERING_$(1)=0 ECO_ROUTE_MEMORY=16

# On run 126's ECO the slice missed hold at FF by 8.7 ps on three scan
# inputs, scan_in[1] into u_conn/c2_data[102]/SI and two chain links. Hold
# repair inserted 36 buffers and left all three (RSZ-0064, run 128), so each
# gets a delay cell at its pin, taken to 1 ps of hold with 10 ps of setup left.
ECO_HOLD_SETTINGS_wbm_slice := ECO_HOLD_FIT_CELLS_wbm_slice='$(ECO_HOLD_FIT_CELLS_wbm_engine)' \
  ECO_HOLD_FIT_TARGET=1 ECO_HOLD_FIT_SETUP_MARGIN_wbm_slice=10

# On run 125's ECO the engine missed hold at FF by 10.4 ps on 28 task port
# inputs. The same ECO with every fit taken to 0 ps and a repair margin of
# 2 ps read -0.0 ps of hold at FF and -3.0 ps of setup at SS on three
# endpoints, so each fit is taken to 1 ps and leaves 8 ps of setup for its
# new wires.
ECO_HOLD_SETTINGS_wbm_engine := ECO_HOLD_MARGIN_wbm_engine=2 ECO_HOLD_FIT_TARGET=1 ECO_HOLD_FIT_SETUP_MARGIN_wbm_engine=8

$(addprefix eco-hold-final-,$(ECO_PARTITIONS)): eco-hold-final-%: eco-final-%
	@if [ ! $(call eco_dir_of,$*,hold)/6_final.odb -nt $(call eco_dir_of,$*,eco)/6_final.odb ]; then \
	  $(MAKE) --no-print-directory eco-$* $(call eco_hold_settings,$*) $(ECO_HOLD_SETTINGS_$*); \
	fi

$(addprefix eco-,$(ECO_LEVELS)): eco-%: eco-input-%
	$(call eco_run,$*,plan,6_eco_plan)
	$(call eco_run,$*,all,6_eco)
	$(call flow_orfs,$*) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	cp $(call eco_dir,$*)/6_1_fill.sdc $(call eco_dir,$*)/6_final.sdc
	$(MAKE) --no-print-directory eco-timing-$*

# setup at the slow corner, hold at the fast one, clock slew at the typical
# one, before and after the ECO. Shift mode is left to sign-off: with scan_en
# held at 1 OpenSTA passes no clock edge through the platform's ICG, so the
# gated registers would go untimed here.
$(addprefix eco-timing-,$(ECO_LEVELS)): eco-timing-%:
	@for stem in 6_eco_in 6_final; do \
	  test -f $(call eco_dir,$*)/$$stem.odb || { echo "eco timing: no $$stem.odb in $(call eco_dir,$*)"; exit 1; }; \
	done
	$(call eco_timing,$*,6_eco_in,SS,func,WC)
	$(call eco_timing,$*,6_eco_in,FF,func,BC)
	$(call eco_timing,$*,6_eco_in,TT,func,TC)
	$(call eco_timing,$*,6_final,SS,func,WC)
	$(call eco_timing,$*,6_final,FF,func,BC)
	$(call eco_timing,$*,6_final,TT,func,TC)
	@grep -h "^eco timing" $(call eco_logs,$*)/eco_timing_6_eco_in_*.log $(call eco_logs,$*)/eco_timing_6_final_*.log
