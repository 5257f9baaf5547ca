MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

# second size of the message model: one slice, two windows, three pages, two R2Ts outstanding
MODEL_WINDOWS_SIZE := SLICES=1 PAGES=3 EDTL=5 MAX_OUTSTANDING=2

.PHONY: model model-tools

model: model-tools
	$(call model_check,slot_lifecycle,model/murphi/slot_lifecycle.m)
	cp model/murphi/slot_lifecycle.m $(MODEL_BUILD)/slot_lifecycle_windows.m
	for setting in $(MODEL_WINDOWS_SIZE); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  grep -q "^  $$name: " $(MODEL_BUILD)/slot_lifecycle_windows.m || { echo "model: no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(MODEL_BUILD)/slot_lifecycle_windows.m; \
	done
	$(call model_check,slot_lifecycle_windows,$(MODEL_BUILD)/slot_lifecycle_windows.m)
	$(call model_check,bank_pipeline,model/murphi/bank_pipeline.m)

model-tools:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	command -v rumur > /dev/null || { echo "model: rumur is missing"; exit 1; }
	command -v cc > /dev/null || { echo "model: no C compiler"; exit 1; }
	mkdir -p $(MODEL_BUILD)

# a time-out, an error trace or a missing summary line fails the target
define model_check
rumur --deadlock-detection stuck --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(2)
cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
status=$$?; \
grep -E 'error|states, .* rules fired' $(MODEL_BUILD)/$(1).log | tail -4; \
if [ $$status -eq 124 ]; then echo "model: $(1) ran past $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
  echo "model: $(1) failed, trace in $(MODEL_BUILD)/$(1).log"; exit 1; \
fi
endef
