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
