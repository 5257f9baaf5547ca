FLOW_LEVELS := wbm_slice wbm_engine viperfish_wbm
FLOW_PARTITIONS := wbm_slice wbm_engine
FLOW_THREADS ?= 4
FLOW_BUILD ?= $(CURDIR)/build

# ORFS's platform list replaces DONT_USE_CELLS, so the list is given on the
# command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# FLOW_RTL_REV runs the flow on the RTL of one commit, unpacked under build, so
# that edits in the working tree do not restart a run halfway
FLOW_RTL_REV ?=
FLOW_RTL := $(if $(FLOW_RTL_REV),$(FLOW_BUILD)/rtl-$(FLOW_RTL_REV)/rtl,$(CURDIR)/rtl)

$(FLOW_BUILD)/rtl-%/rtl:
	mkdir -p $(FLOW_BUILD)/rtl-$*
	git archive $* rtl | tar -x -C $(FLOW_BUILD)/rtl-$*

# the flow's own SDC reads the level's mission constraints and frees scan_en
flow_sdc = $(or $(FLOW_SDC_$(1)),$(if $(wildcard $(CURDIR)/constraints/$(1)/func.sdc),$(CURDIR)/flow/common/flow.sdc),$(FLOW_BUILD)/placeholder/$(1)/func.sdc)
flow_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
# a level's final database is a routed ECO (make eco-LEVEL, eco-hold-final-wbm_engine)
FINAL_VARIANT_wbm_slice := eco
FINAL_VARIANT_wbm_engine := hold
FINAL_VARIANT_viperfish_wbm := eco
final_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(or $(FINAL_VARIANT_$(1)),base)
# the flow's own makefile is not safe in parallel, so each call runs its steps one at a time
flow_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
  FLOW_SDC=$(call flow_sdc,$(1)) RTL_DIR=$(FLOW_RTL) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: $(addprefix synth-,$(FLOW_LEVELS)) $(addprefix netlist-,$(FLOW_LEVELS)) $(addprefix floorplan-,$(FLOW_LEVELS)) \
  $(addprefix gpl-,$(FLOW_LEVELS)) $(addprefix place-,$(FLOW_LEVELS)) $(addprefix cts-,$(FLOW_LEVELS)) \
  $(addprefix grt-,$(FLOW_LEVELS)) $(addprefix route-,$(FLOW_LEVELS)) $(addprefix final-,$(FLOW_LEVELS)) $(addprefix layout-,$(FLOW_LEVELS)) \
  $(addprefix abstract-,$(FLOW_PARTITIONS)) $(addprefix picture-,$(FLOW_LEVELS)) $(addprefix picture-final-,$(FLOW_LEVELS)) \
  route-repair-viperfish_wbm grid-repair-viperfish_wbm floorplan-check floorplan-check-all ci-flow clean-flow

$(addprefix synth-,$(FLOW_LEVELS)): synth-%: | $(FLOW_RTL)
	@test -f $(call flow_sdc,$*) || { echo "flow: no constraints for $* at $(call flow_sdc,$*)"; exit 1; }
	$(call flow_orfs,$*) synth

# the netlist alone, which the top can make before the partitions have views
$(addprefix netlist-,$(FLOW_LEVELS)): netlist-%: | $(FLOW_RTL)
	@test -f $(call flow_sdc,$*) || { echo "flow: no constraints for $* at $(call flow_sdc,$*)"; exit 1; }
	$(call flow_orfs,$*) $(call flow_results,$*)/1_2_yosys.v

$(addprefix floorplan-,$(FLOW_LEVELS)): floorplan-%: synth-%
	$(call flow_orfs,$*) floorplan

$(addprefix gpl-,$(FLOW_LEVELS)): gpl-%: floorplan-%
	$(call flow_orfs,$*) $(call flow_results,$*)/3_3_place_gp.odb

# the repaired database becomes the placed one that the clock tree starts from
# copied only when the repair is newer, so that a later call does not restart
# the clock tree and routing
$(addprefix place-,$(FLOW_LEVELS)): place-%: floorplan-%
	$(call flow_orfs,$*) place place_repair_timing
	cd $(call flow_results,$*) && if [ ! 3_place.odb -nt 3_6_place_repair_timing.odb ]; then cp 3_6_place_repair_timing.odb 3_place.odb; fi

$(addprefix cts-,$(FLOW_LEVELS)): cts-%: place-%
	$(call flow_orfs,$*) cts

# routing and the final database restart from the stage that changed, by the
# flow's own file dependencies. A run is judged at global route first.
$(addprefix grt-,$(FLOW_LEVELS)): grt-%:
	$(call flow_orfs,$*) grt

$(addprefix route-,$(FLOW_LEVELS)): route-%:
	$(call flow_orfs,$*) route

# the top's repair of the last route violations on its routed database
route-repair-viperfish_wbm:
	@test -f $(call flow_results,viperfish_wbm)/5_2_route.odb || { echo "route repair: no 5_2_route.odb"; exit 1; }
	$(call flow_orfs,viperfish_wbm) RUN_SCRIPT=$(CURDIR)/flow/viperfish_wbm/route_repair.tcl \
	  RUN_LOG_NAME_STEM=5_2_route_repair run

# supply pads and vias left on their own in the margins, and mesh slivers at
# the core's edge, taken out of a filled database of GRID_REPAIR_VARIANT that
# was floorplanned before pdn_orphans.tcl removed them
GRID_REPAIR_VARIANT ?= base
grid_repair_results = $(FLOW_BUILD)/viperfish_wbm/results/asap7/viperfish_wbm/$(GRID_REPAIR_VARIANT)
grid-repair-viperfish_wbm:
	@test -f $(grid_repair_results)/6_1_fill.odb || { echo "grid repair: no 6_1_fill.odb in $(grid_repair_results)"; exit 1; }
	$(call flow_orfs,viperfish_wbm) FLOW_VARIANT=$(GRID_REPAIR_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/viperfish_wbm/grid_repair.tcl \
	  RUN_LOG_NAME_STEM=6_grid_repair run
	$(call flow_orfs,viperfish_wbm) FLOW_VARIANT=$(GRID_REPAIR_VARIANT) do-6_report do-gds

$(addprefix final-,$(FLOW_LEVELS)): final-%: route-%
	$(call flow_orfs,$*) finish

# the whole level from its RTL to the final database and GDS
$(addprefix layout-,$(FLOW_LEVELS)): layout-%: place-%
	$(call flow_orfs,$*) finish

# views come from the clock tree: before it, the model counts the unbuffered
# clock net as a latency of about -4 ns. One corner a session, or the fast
# view inherits the slow clock-to-output.
$(addprefix abstract-,$(FLOW_PARTITIONS)): abstract-%: cts-%
	$(call flow_orfs,$*) ABSTRACT_SOURCE=4_cts CORNERS=slow do-generate_abstract
	$(call flow_orfs,$*) ABSTRACT_SOURCE=4_cts CORNERS=fast do-generate_abstract

# CI places only the slice; floorplan-check-all holds every placed level
FLOORPLAN_CHECK_LEVELS ?= wbm_slice

floorplan-check:
	@status=0; for level in $(FLOORPLAN_CHECK_LEVELS); do \
	  dir=$(FLOW_BUILD)/$$level/results/asap7/$$level/base; \
	  odb=; for stage in 3_6_place_repair_timing 3_place 3_3_place_gp; do \
	    if [ -z "$$odb" ] && [ -f $$dir/$$stage.odb ]; then odb=$$dir/$$stage.odb; fi; \
	  done; \
	  if [ -z "$$odb" ]; then echo "floorplan-check: $$level has no placed database"; status=1; continue; fi; \
	  echo "floorplan-check: $$odb"; \
	  LEVEL=$$level ODB=$$odb FLOW_ROOT=$(CURDIR)/flow openroad -exit -no_splash -no_init $(CURDIR)/scripts/check_floorplan.tcl || status=1; \
	done; exit $$status

floorplan-check-all:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) floorplan-check FLOORPLAN_CHECK_LEVELS='$(FLOW_LEVELS)'

# CI synthesizes every level and places the slice globally
SLICE_PLACED := $(call flow_results,wbm_slice)/3_3_place_gp.odb
ENGINE_SYNTH := $(call flow_results,wbm_engine)/1_2_yosys.v
TOP_SYNTH := $(call flow_results,viperfish_wbm)/1_2_yosys.v

ci-flow: netlist-wbm_engine netlist-viperfish_wbm gpl-wbm_slice

clean-flow:
	rm -rf $(addprefix $(FLOW_BUILD)/,$(FLOW_LEVELS))

# placed layout pictures for runs/
picture_width_wbm_slice := 360
picture_width_wbm_engine := 700
picture_width_viperfish_wbm := 1400

$(addprefix picture-,$(FLOW_LEVELS)): picture-%:
	ODB=$(call flow_results,$*)/3_6_place_repair_timing.odb OUT=$(FLOW_BUILD)/$*/layout_boxes.txt \
	  openroad -exit -no_splash -no_init scripts/layout_boxes.tcl
	klayout -zz -rd BOXES=$(FLOW_BUILD)/$*/layout_boxes.txt -rd OUT=runs/$*.png \
	  -rd WIDTH=$(picture_width_$*) -r scripts/layout_png.py

# routed layout pictures, from the final GDS
$(addprefix picture-final-,$(FLOW_LEVELS)): picture-final-%:
	klayout -zz -rd GDS=$(call final_results,$*)/6_final.gds -rd OUT=runs/$*_routed.png \
	  -rd WIDTH=$(picture_width_$*) -r scripts/layout_gds_png.py
