# Protocol models

BUILD ?= ../build/model
THREADS ?= 3
LIMIT ?= 300

.PHONY: all message pipeline

all: message pipeline

message pipeline:
	@mkdir -p $(BUILD)
	@echo "model $@: generating verifier"
	rumur --threads $(THREADS) --output $(BUILD)/$@.c $@.m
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
