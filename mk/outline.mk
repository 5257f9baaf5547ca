OUTLINE_LEVELS := wbm_slice wbm_engine viperfish_wbm
OUTLINE_UTILIZATION ?= 52
OUTLINE_DIR ?= build/outline

.PHONY: outline $(addprefix outline-,$(OUTLINE_LEVELS))

# each level's outline at the starting utilization from its synthesized
# netlist, against the flow's floorplan
outline: $(addprefix outline-,$(OUTLINE_LEVELS))

# the flow's own LEF list, partition views included
outline_lefs = $(MAKE) -s --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed -n 's/^[A-Z_]*: //p'

$(addprefix outline-,$(OUTLINE_LEVELS)): outline-%:
	@test -n "$(FLOW_HOME)" || { echo "outline: FAIL FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(OUTLINE_DIR)
	@lefs="$$($(call outline_lefs,$*))"; test -n "$$lefs" || { echo "outline: FAIL no LEF list for $*"; exit 1; }; \
	  LEVEL=$* NETLIST=$(or $(OUTLINE_NETLIST),$(call flow_results,$*)/1_2_yosys.v) \
	  FLOORPLAN=$(or $(OUTLINE_FLOORPLAN),$(call flow_results,$*)/2_floorplan.odb) \
	  FLOW_ROOT=$(CURDIR)/flow LEFS="$$lefs" UTILIZATION=$(OUTLINE_UTILIZATION) \
	  openroad -exit -no_splash -no_init -threads 1 $(CURDIR)/scripts/outline.tcl > $(OUTLINE_DIR)/$*.log 2>&1; \
	  status=$$?; grep "^outline:" $(OUTLINE_DIR)/$*.log || tail -n 5 $(OUTLINE_DIR)/$*.log; \
	  if [ $$status -eq 0 ] && ! grep -q "^outline: $* .* wide at " $(OUTLINE_DIR)/$*.log; then echo "outline: FAIL $* gave no figure"; status=1; fi; \
	  exit $$status
