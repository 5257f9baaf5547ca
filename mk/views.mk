VIEWS_PARTITIONS := wbm_slice wbm_engine
HANDOFF_LEVELS := wbm_slice wbm_engine viperfish_wbm
VIEWS_DIR ?= $(CURDIR)/build/views
VIEWS_STAGE ?= 6_final
VIEWS_THREADS ?= 4
HANDOFF_DIR ?= $(CURDIR)/build/handoff

.PHONY: $(addprefix views-,$(VIEWS_PARTITIONS)) handoff

# the platform's library list of a corner (WC, BC, TC) and the memories' views
views_libs = $(MAKE) -s --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk print-$(2)_NLDM_LIB_FILES print-MACRO_LIBS | sed -n 's/^[A-Z_]*: //p'

views_ring = $(MAKE) -s --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk print-PARTITION_M5_RING | sed -n 's/^[A-Z_0-9]*: //p'

views_write = LEVEL=$(1) CORNER=$(2) LIB_FILES="$$($(call views_libs,$(1),$(3)))" \
  ODB=$(call final_results,$(1))/$(VIEWS_STAGE).odb SPEF=$(call final_results,$(1))/$(VIEWS_STAGE).spef \
  SDC=$(CURDIR)/constraints/$(1)/func.sdc VIEWS_DIR=$(VIEWS_DIR) \
  openroad -exit -no_splash -no_init -threads $(VIEWS_THREADS) -log $(VIEWS_DIR)/$(1)_$(2).log $(CURDIR)/scripts/write_views.tcl

# One session a corner. The top's flow takes the views as inputs of every
# stage, so views written during a top run restart it from synthesis.
$(addprefix views-,$(VIEWS_PARTITIONS)): views-%:
	mkdir -p $(VIEWS_DIR)
	$(call views_write,$*,slow,WC)
	$(call views_write,$*,fast,BC)
	$(call views_write,$*,typical,TC)
	LEF=$(VIEWS_DIR)/$*.lef OUT=$(VIEWS_DIR)/$*_for_top.lef RING=$$($(call views_ring,$*)) \
	  openroad -exit -no_splash -no_init $(CURDIR)/scripts/top_abstract.tcl

# source:destination pairs of each level; the SPEF of each corner is the one
# that the level's sign-off run extracted
handoff_files = $(call final_results,$(1))/6_final.gds:$(1)/$(1).gds \
  $(call final_results,$(1))/6_final.v:$(1)/$(1).v \
  $(foreach corner,SS TT FF,$(CURDIR)/build/signoff/$(1)/parasitics/$(corner).spef:$(1)/$(1)_$(corner).spef) \
  $(CURDIR)/constraints/$(1)/func.sdc:$(1)/func.sdc \
  $(CURDIR)/constraints/$(1)/shift.sdc:$(1)/shift.sdc \
  $(if $(filter $(1),$(VIEWS_PARTITIONS)),$(VIEWS_DIR)/$(1).lef:$(1)/$(1).lef \
    $(foreach corner,slow fast typical,$(VIEWS_DIR)/$(1)_$(corner).lib:$(1)/$(1)_$(corner).lib))

# every view must be newer than its level's final database
handoff_views = $(foreach level,$(VIEWS_PARTITIONS),$(foreach view,$(VIEWS_DIR)/$(level).lef \
  $(foreach corner,slow fast typical,$(VIEWS_DIR)/$(level)_$(corner).lib),$(view):$(call final_results,$(level))/6_final.odb))

handoff:
	@status=0; \
	for pair in $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level))); do \
	  test -f $${pair%%:*} || { echo "handoff: missing $${pair%%:*}"; status=1; }; \
	done; \
	for pair in $(handoff_views); do \
	  if [ ! -f $${pair%%:*} ]; then continue; fi; \
	  if [ ! -f $${pair#*:} ]; then \
	    echo "handoff: $${pair%%:*} has no final database $${pair#*:}"; status=1; \
	  elif [ ! $${pair%%:*} -nt $${pair#*:} ]; then \
	    echo "handoff: $${pair%%:*} is older than $${pair#*:}"; status=1; \
	  fi; \
	done; \
	exit $$status
	rm -rf $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS))
	mkdir -p $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS))
	for pair in $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level))); do \
	  cp $${pair%%:*} $(HANDOFF_DIR)/$${pair#*:} || exit 1; \
	done
