LEVELS := wbm_slice wbm_engine viperfish_wbm
SIGNOFF_OUT := build/signoff-ci

.PHONY: ci check-function function-% check-early signoff signoff-% clean

# landing checks
ci: check-function check-early
	$(MAKE) --no-print-directory floorplan-check

check-function: $(addprefix function-,$(LEVELS))

function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/$*

check-early: ci-flow
	signoff run signoff/wbm_slice.toml --early $(SLICE_PLACED) --out $(SIGNOFF_OUT)/wbm_slice.early
	signoff run signoff/wbm_engine.toml --early $(ENGINE_SYNTH) --out $(SIGNOFF_OUT)/wbm_engine.early
	signoff run signoff/viperfish_wbm.toml --early $(TOP_SYNTH) --out $(SIGNOFF_OUT)/viperfish_wbm.early

# full sign-off of every level from the RTL, partitions first with their
# views for the top, then the project's own checks
signoff: $(addprefix signoff-,$(LEVELS))
	$(MAKE) --no-print-directory xcheck checks

signoff-wbm_slice: eco-final-wbm_slice
	signoff run signoff/wbm_slice.toml --out build/signoff/wbm_slice

signoff-wbm_engine: eco-hold-final-wbm_engine
	signoff run signoff/wbm_engine.toml --out build/signoff/wbm_engine

signoff-viperfish_wbm: eco-final-wbm_slice eco-hold-final-wbm_engine
	$(MAKE) --no-print-directory views-wbm_slice views-wbm_engine
	$(MAKE) --no-print-directory eco-final-viperfish_wbm
	signoff run signoff/viperfish_wbm.toml --out build/signoff/viperfish_wbm

clean:
	rm -rf build/*

include $(wildcard mk/*.mk)
