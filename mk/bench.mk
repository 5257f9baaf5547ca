TB_TOP_DIR := build/tb_top
TB_TOP_RUNS := workload split commands abort largest backpressure reset_core reset_apb reset_both \
               reset_phase reset_random limits
TB_TOP_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/viperfish_wbm.json'))['files']))")
TB_TOP_FILES = $(TB_TOP_RTL) tb/macros/*.sv tb/cells/ICGx1_ASAP7_75t_R.sv tb/top/wbm_tb_pkg.sv \
               tb/viperfish_wbm_tb.sv

.PHONY: cases bench-top

# generated stimulus and expected results
cases:
	python3 model/wbm_model.py
	python3 model/gen_cases.py --out tests/cases

# every top-level run, with the plusargs that sign-off gives them
bench-top:
	mkdir -p $(TB_TOP_DIR)
	verilator --binary --timing -j 4 --top-module viperfish_wbm_tb -Mdir $(TB_TOP_DIR)/obj \
	  -Wno-fatal -Wno-lint -Wno-style $(TB_TOP_FILES) > $(TB_TOP_DIR)/build.log 2>&1
	@for run in $(TB_TOP_RUNS); do \
	  extra=""; \
	  if [ $$run = reset_random ]; then extra="+verilator+rand+reset+2 +verilator+seed+5"; fi; \
	  $(TB_TOP_DIR)/obj/Vviperfish_wbm_tb +test=$$run $$extra +period_ns=0.889 \
	    > $(TB_TOP_DIR)/$$run.log 2>&1; \
	  echo "$$run: $$(grep -v '^- ' $(TB_TOP_DIR)/$$run.log | tail -n 1)"; \
	done

# the top bench at other bank counts, built from a copy of the RTL with BANKS changed, since sign-off
# runs the bench on the design as it is; outside CI
BENCH_BANKS ?= 2 8
BENCH_BANKS_DIR ?= build/bench-banks
bench_banks_dir = $(BENCH_BANKS_DIR)-$(1)

.PHONY: bench-banks $(addprefix bench-banks-,$(BENCH_BANKS))

bench-banks: $(addprefix bench-banks-,$(BENCH_BANKS))

$(addprefix bench-banks-,$(BENCH_BANKS)): bench-banks-%:
	rm -rf $(call bench_banks_dir,$*)
	mkdir -p $(call bench_banks_dir,$*)
	cp -r $(CURDIR)/rtl $(call bench_banks_dir,$*)/rtl
	sed -i 's/^\(  localparam int BANKS = \)[0-9]*;/\1$*;/' $(call bench_banks_dir,$*)/rtl/wbm_pkg.sv
	grep -q "localparam int BANKS = $*;" $(call bench_banks_dir,$*)/rtl/wbm_pkg.sv
	verilator --binary --timing -j 4 --top-module viperfish_wbm_tb -Mdir $(call bench_banks_dir,$*)/obj \
	  -Wno-fatal -Wno-lint -Wno-style $(addprefix $(call bench_banks_dir,$*)/,$(TB_TOP_RTL)) tb/macros/*.sv \
	  tb/cells/ICGx1_ASAP7_75t_R.sv tb/top/wbm_tb_pkg.sv tb/viperfish_wbm_tb.sv \
	  > $(call bench_banks_dir,$*)/build.log 2>&1
	@$(call bench_banks_dir,$*)/obj/Vviperfish_wbm_tb +test=banks +period_ns=0.889 \
	  > $(call bench_banks_dir,$*)/banks.log 2>&1; \
	result="$$(grep -v '^- ' $(call bench_banks_dir,$*)/banks.log | tail -n 1)"; \
	echo "banks at $*: $$result"; \
	[ "$$result" = "BENCH PASS" ]
