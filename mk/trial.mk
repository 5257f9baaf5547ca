# trial synthesis of the engine at other bank counts; the design keeps 4
TRIAL_BANKS ?= 2 8
trial_dir = $(FLOW_BUILD)/trial-banks-$(1)

.PHONY: trial-banks $(addprefix trial-banks-,$(TRIAL_BANKS))

trial-banks: $(addprefix trial-banks-,$(TRIAL_BANKS))
	@for banks in $(TRIAL_BANKS); do cat $(call trial_dir,$$banks)/count.txt; done

$(addprefix trial-banks-,$(TRIAL_BANKS)): trial-banks-%:
	rm -rf $(call trial_dir,$*)
	mkdir -p $(call trial_dir,$*)
	cp -r $(CURDIR)/rtl $(call trial_dir,$*)/rtl
	sed -i 's/^\(  localparam int BANKS = \)[0-9]*;/\1$*;/' $(call trial_dir,$*)/rtl/wbm_pkg.sv
	grep -q "localparam int BANKS = $*;" $(call trial_dir,$*)/rtl/wbm_pkg.sv
	$(MAKE) --no-print-directory netlist-wbm_engine FLOW_BUILD=$(call trial_dir,$*) FLOW_RTL=$(call trial_dir,$*)/rtl
	BANKS=$* NETLIST=$(call trial_dir,$*)/wbm_engine/results/asap7/wbm_engine/base/1_2_yosys.v \
	  python3 scripts/netlist_count.py > $(call trial_dir,$*)/count.txt
	cat $(call trial_dir,$*)/count.txt

# cells by unit of each level's synthesized netlist
.PHONY: unit-cells
unit-cells:
	@for level in $(FLOW_LEVELS); do \
	  echo "$$level"; \
	  UNITS=1 TOP=$$level NETLIST=$(call flow_results,$$level)/1_2_yosys.v python3 scripts/netlist_count.py || exit 1; \
	done
