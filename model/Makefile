# Protocol models

BUILD ?= ../build/model
THREADS ?= 3
LIMIT ?= 300

.PHONY: all message pipeline pipeline_deep

all: message pipeline pipeline_deep

# Build a verifier from $(SOURCE), run it and fail on any error or time-out
define check
	@echo "model $@: generating verifier"
	rumur --threads $(THREADS) --output $(BUILD)/$@.c $(SOURCE)
	cc -O2 -mcx16 -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@echo "model $@: checking (limit $(LIMIT) s)"
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E "states, .* rules fired|cover \"" $(BUILD)/$@.log | sed "s/^[[:space:]]*/model $@: /"; \
	echo "model $@: $$((end - start)) s wall"; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$@.log; then \
		grep -A2 "error trace for\|violated" $(BUILD)/$@.log | head -5; \
		echo "model $@: FAILED (exit $$status, see $(BUILD)/$@.log)"; exit 1; \
	fi; \
	echo "model $@: passed"
endef

message pipeline: SOURCE = $@.m
message pipeline:
	@mkdir -p $(BUILD)
	$(check)

# Run the bank with one VOQ and three cells. The drain check is left to the
# smaller run, because at this size its proof alone takes about 200 s.
pipeline_deep: SOURCE = $(BUILD)/pipeline_deep.m
pipeline_deep: pipeline.m
	@mkdir -p $(BUILD)
	sed -e 's/^  VOQS: 2;/  VOQS: 1;/' -e 's/^  CELLS: 2;/  CELLS: 3;/' \
	    -e 's/^  DRAIN_CHECK: true;/  DRAIN_CHECK: false;/' pipeline.m > $(SOURCE)
	@test $$(grep -cE "^  (VOQS: 1|CELLS: 3|DRAIN_CHECK: false);" $(SOURCE)) -eq 3 \
	    || { echo "model $@: FAILED (constants not found in pipeline.m)"; exit 1; }
	$(check)
