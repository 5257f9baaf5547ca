CHECKS_DIR := build/checks
CHECK_LEVELS := wbm_slice wbm_engine viperfish_wbm
CHECK_THREADS ?= 4
CHECK_TOOL = openroad -exit -no_splash -no_init

check_base = build/$(1)/results/asap7/$(1)/base
check_chains_wbm_slice := 4
check_chains_wbm_engine := 4
check_chains_viperfish_wbm := 5

# the newest placed or later database of the flow, the ECO's final one
# included, or CHECK_ODB_<level>; by time, because a rerun leaves the
# previous run's later stages in place
check_stages := 3_3_place_gp 3_place 4_cts 5_1_grt 5_2_route 5_3_fillcell 6_final
check_odb = $(or $(CHECK_ODB_$(1)),$(shell ls -t $(foreach stage,$(check_stages),$(call check_base,$(1))/$(stage).odb) \
  $(call final_results,$(1))/6_final.odb 2>/dev/null | head -n 1))

.PHONY: checks scan-check flat-timing flat-timing-grt skew-check slvt-check utilization-check \
  $(addprefix checks-db-,$(CHECK_LEVELS)) $(addprefix checks-netlist-,$(CHECK_LEVELS)) \
  $(addprefix scan-chains-,$(CHECK_LEVELS)) $(addprefix scan-check-,$(CHECK_LEVELS)) \
  $(addprefix scan-sim-,$(CHECK_LEVELS)) $(addprefix slvt-check-,$(CHECK_LEVELS)) \
  $(addprefix utilization-check-,$(CHECK_LEVELS))

checks: scan-check flat-timing skew-check slvt-check utilization-check

# databases are copied first, because the flow may be writing them
$(addprefix checks-db-,$(CHECK_LEVELS)): checks-db-%:
	@test -n "$(call check_odb,$*)" || { echo "checks: $* has no placed database in $(call check_base,$*)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/$*
	cp $(call check_odb,$*) $(CHECKS_DIR)/$*/level.odb
	@echo "$(call check_odb,$*)" > $(CHECKS_DIR)/$*/level.source

$(addprefix checks-netlist-,$(CHECK_LEVELS)): checks-netlist-%: checks-db-%
	ODB=$(CHECKS_DIR)/$*/level.odb NETLIST=$(CHECKS_DIR)/$*/netlist.v \
	  $(CHECK_TOOL) scripts/level_netlist.tcl > $(CHECKS_DIR)/$*/netlist.log 2>&1 \
	  || { tail -n 5 $(CHECKS_DIR)/$*/netlist.log; exit 1; }

# scan shift
SCAN_CELLS := $(CHECKS_DIR)/scan/asap7_cells.v
SCAN_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBS = $(foreach group,AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120,$(foreach vt,LVT RVT SLVT,\
  $(wildcard $(SCAN_LIB_DIR)/asap7sc7p5t_$(subst _,_$(vt)_SS_nldm_,$(group)).lib*)))

# cell models from the Liberty functions; the clock gates have none there
$(SCAN_CELLS):
	@test -n "$(FLOW_HOME)" || { echo "scan shift: FLOW_HOME is not set"; exit 1; }
	@test $(words $(SCAN_LIBS)) -eq 15 || { echo "scan shift: found $(words $(SCAN_LIBS)) of 15 libraries in $(SCAN_LIB_DIR)"; exit 1; }
	@mkdir -p $(dir $@)
	@echo "scan shift: cell models from $(words $(SCAN_LIBS)) libraries"
	@yosys -q -l $(CHECKS_DIR)/scan/cells.log \
	  -p '$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.tmp'
	@mv $@.tmp $@

scan_blocks_viperfish_wbm = wbm_slice=$(CHECKS_DIR)/wbm_slice/scan/chains.txt wbm_engine=$(CHECKS_DIR)/wbm_engine/scan/chains.txt
scan_through_viperfish_wbm = 0 1 2 3=u_slice0 u_slice1 u_engine u_slice2 u_slice3
scan-chains-viperfish_wbm: scan-chains-wbm_slice scan-chains-wbm_engine

$(addprefix scan-chains-,$(CHECK_LEVELS)): scan-chains-%: checks-netlist-%
	@mkdir -p $(CHECKS_DIR)/$*/scan
	LEVEL=$* ODB=$(CHECKS_DIR)/$*/level.odb OUT=$(CHECKS_DIR)/$*/scan CHAINS=$(check_chains_$*) \
	  BLOCK_CHAINS='$(scan_blocks_$*)' SCAN_THROUGH='$(scan_through_$*)' $(CHECK_TOOL) scripts/scan_shift.tcl > $(CHECKS_DIR)/$*/scan/chains.log 2>&1 \
	  || { grep "scan shift\|ERROR" $(CHECKS_DIR)/$*/scan/chains.log; exit 1; }
	@grep "scan shift:" $(CHECKS_DIR)/$*/scan/chains.log

# SCAN_NETLISTS_<level> replaces the level's netlists in the bench
scan_netlists_wbm_slice = $(CHECKS_DIR)/wbm_slice/netlist.v
scan_netlists_wbm_engine = $(CHECKS_DIR)/wbm_engine/netlist.v
scan_netlists_viperfish_wbm = $(CHECKS_DIR)/viperfish_wbm/netlist.v $(scan_netlists_wbm_slice) $(scan_netlists_wbm_engine)
scan_netlists = $(or $(SCAN_NETLISTS_$(1)),$(scan_netlists_$(1)))

define scan_sim
	@for file in $(call scan_netlists,$(1)) $(CHECKS_DIR)/$(1)/scan/chains.txt $(CHECKS_DIR)/$(1)/scan/scan_dut.sv; do \
	  test -f $$file || { echo "scan shift: FAIL no $$file"; exit 1; }; \
	done
	verilator --binary --timing -j $(CHECK_THREADS) --top-module scan_shift_tb -GCHAINS=$(check_chains_$(1)) \
	  -Wno-fatal -Wno-lint -Wno-style -Mdir $(CHECKS_DIR)/$(1)/scan/obj \
	  $(SCAN_CELLS) tb/cells/*.sv tb/macros/*.sv $(call scan_netlists,$(1)) \
	  $(CHECKS_DIR)/$(1)/scan/scan_dut.sv tb/scan/scan_shift_tb.sv > $(CHECKS_DIR)/$(1)/scan/build.log 2>&1 \
	  || { grep -m 10 "%Error" $(CHECKS_DIR)/$(1)/scan/build.log; echo "scan shift: FAIL $(1) bench does not build"; exit 1; }
	$(CHECKS_DIR)/$(1)/scan/obj/Vscan_shift_tb +chains=$(CHECKS_DIR)/$(1)/scan/chains.txt \
	  > $(CHECKS_DIR)/$(1)/scan/shift.log 2>&1; status=$$?; \
	  grep "scan shift:" $(CHECKS_DIR)/$(1)/scan/shift.log; \
	  test $$status -eq 0 && grep -q "scan shift: PASS" $(CHECKS_DIR)/$(1)/scan/shift.log \
	  || { echo "scan shift: FAIL $(1), see $(CHECKS_DIR)/$(1)/scan/shift.log"; exit 1; }
endef

$(addprefix scan-check-,$(CHECK_LEVELS)): scan-check-%: scan-chains-% $(SCAN_CELLS)
	$(call scan_sim,$*)

# the bench alone, on the netlists and chain files already written
$(addprefix scan-sim-,$(CHECK_LEVELS)): scan-sim-%: $(SCAN_CELLS)
	$(call scan_sim,$*)

scan-check: $(addprefix scan-check-,$(CHECK_LEVELS))

# flat timing: sign-off's routed netlists and parasitics where they exist,
# else the flow's netlists without wires; FLAT_JUDGE=1 fails on negative
# slack before routing too, FLAT_JUDGE=0 never
FLAT_RUNS := func-SS func-FF shift-SS shift-FF
flat_routed = $(wildcard build/signoff/$(1)/layout/final.v)
flat_netlists = $(foreach level,$(CHECK_LEVELS),$(level)=$(or $(call flat_routed,$(level)),$(CHECKS_DIR)/$(level)/netlist.v))
flat_spefs = $(foreach level,$(CHECK_LEVELS),$(if $(call flat_routed,$(level)),$(level)=build/signoff/$(level)/parasitics/$(1).spef))
flat_inputs = $(foreach level,$(CHECK_LEVELS),$(if $(call flat_routed,$(level)),,checks-netlist-$(level)))

flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

flat-timing-%: $(flat_inputs)
	@mkdir -p $(CHECKS_DIR)/flat
	MODE=$(firstword $(subst -, ,$*)) CORNER=$(lastword $(subst -, ,$*)) WORK=$(CHECKS_DIR)/flat/liberty-$* SECTIONS=slack JUDGE_SLACK=$(or $(FLAT_JUDGE),auto) \
	  NETLISTS='$(flat_netlists)' SPEFS='$(call flat_spefs,$(lastword $(subst -, ,$*)))' \
	  sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl > $(CHECKS_DIR)/flat/$*.log 2>&1; \
	  status=$$?; grep -v "^Warning" $(CHECKS_DIR)/flat/$*.log; exit $$status

# flat timing and boundary skew at the top's global route, to judge a top run
# before its detailed route: the router's estimated parasitics of the top, the
# routed partitions' sign-off netlists and SPEFs
FLAT_GRT_ODB ?= $(call check_base,viperfish_wbm)/5_1_grt.odb
FLAT_GRT := $(CHECKS_DIR)/flat-grt/viperfish_wbm
flat_grt_netlists = $(foreach level,wbm_slice wbm_engine,$(level)=build/signoff/$(level)/layout/final.v) viperfish_wbm=$(FLAT_GRT).v
flat_grt_spefs = $(foreach level,wbm_slice wbm_engine,$(level)=build/signoff/$(level)/parasitics/$(1).spef) viperfish_wbm=$(FLAT_GRT).spef

flat-timing-grt: flat-timing-grt-func-SS flat-timing-grt-func-FF

$(FLAT_GRT).spef: $(FLAT_GRT_ODB)
	@mkdir -p $(dir $@)
	ODB=$< SDC=$(CURDIR)/constraints/viperfish_wbm/func.sdc OUT=$(FLAT_GRT) \
	  LIB_FILES="$$($(call views_libs,viperfish_wbm,WC)) $(foreach level,wbm_slice wbm_engine,$(VIEWS_DIR)/$(level)_slow.lib)" \
	  $(CHECK_TOOL) -threads $(CHECK_THREADS) scripts/grt_parasitics.tcl > $(FLAT_GRT).log 2>&1 \
	  || { tail -n 5 $(FLAT_GRT).log; exit 1; }

flat-timing-grt-%: $(FLAT_GRT).spef
	@for level in wbm_slice wbm_engine; do \
	  test -f build/signoff/$$level/layout/final.v || { echo "flat timing: no routed $$level in build/signoff"; exit 1; }; \
	done
	MODE=$(firstword $(subst -, ,$*)) CORNER=$(lastword $(subst -, ,$*)) WORK=$(CHECKS_DIR)/flat-grt/liberty-$* SECTIONS='slack skew' JUDGE_SLACK=0 JUDGE_SKEW=0 \
	  NETLISTS='$(flat_grt_netlists)' SPEFS='$(call flat_grt_spefs,$(lastword $(subst -, ,$*)))' \
	  sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl > $(CHECKS_DIR)/flat-grt/$*.log 2>&1; \
	  status=$$?; grep -v "^Warning" $(CHECKS_DIR)/flat-grt/$*.log; exit $$status

# register pairs across each partition boundary, in mission mode; SKEW_JUDGE=1
# asks for a judgement before the trees are built
skew-check: skew-check-SS skew-check-FF

skew-check-%: $(flat_inputs)
	@mkdir -p $(CHECKS_DIR)/flat
	MODE=func CORNER=$* WORK=$(CHECKS_DIR)/flat/liberty-skew-$* SECTIONS=skew NETLISTS='$(flat_netlists)' SPEFS='$(call flat_spefs,$*)' \
	  JUDGE_SKEW=$(or $(SKEW_JUDGE),auto) \
	  sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl > $(CHECKS_DIR)/flat/skew-$*.log 2>&1; \
	  status=$$?; grep -v "^Warning" $(CHECKS_DIR)/flat/skew-$*.log; exit $$status

# SLVT share and utilization of each level's own cells
slvt-check: $(addprefix slvt-check-,$(CHECK_LEVELS))

$(addprefix slvt-check-,$(CHECK_LEVELS)): slvt-check-%: checks-db-%
	LEVEL=$* ODB=$(CHECKS_DIR)/$*/level.odb $(CHECK_TOOL) scripts/slvt_share.tcl > $(CHECKS_DIR)/$*/slvt.log 2>&1; \
	  status=$$?; grep "slvt share:" $(CHECKS_DIR)/$*/slvt.log || tail -n 3 $(CHECKS_DIR)/$*/slvt.log; exit $$status

utilization-check: $(addprefix utilization-check-,$(CHECK_LEVELS))

# the starting utilization is judged on the floorplan, the latest is shown
$(addprefix utilization-check-,$(CHECK_LEVELS)): utilization-check-%: checks-db-%
	@test -f $(call check_base,$*)/2_floorplan.odb || { echo "utilization: FAIL $* has no floorplan database"; exit 1; }
	cp $(call check_base,$*)/2_floorplan.odb $(CHECKS_DIR)/$*/floorplan.odb
	LEVEL=$* ODB=$(CHECKS_DIR)/$*/level.odb SOURCE=$$(cat $(CHECKS_DIR)/$*/level.source) $(CHECK_TOOL) scripts/utilization.tcl > $(CHECKS_DIR)/$*/utilization.log 2>&1; \
	  status=$$?; grep "utilization:" $(CHECKS_DIR)/$*/utilization.log || tail -n 3 $(CHECKS_DIR)/$*/utilization.log; \
	  test $$status -eq 0
	LEVEL=$* ODB=$(CHECKS_DIR)/$*/floorplan.odb SOURCE=2_floorplan.odb LIMIT=52 $(CHECK_TOOL) scripts/utilization.tcl > $(CHECKS_DIR)/$*/utilization_start.log 2>&1; \
	  status=$$?; grep "utilization:" $(CHECKS_DIR)/$*/utilization_start.log || tail -n 3 $(CHECKS_DIR)/$*/utilization_start.log; \
	  exit $$status
