# oxted-tm build and test

SHELL := /bin/bash
RTL := $(shell find rtl -name '*.v' -not -path 'rtl/sim/*' | sort)
INCLUDES := $(wildcard rtl/common/*.vh)
SEED ?= 2
SEEDS ?= 1 2 3 4

.PHONY: test lint ref-test unit-test tb synth pack model ooc pnr pnr-seeds golden flash release mutants clean

# checks run in CI
test:
	scripts/run_checks.sh

lint:
	scripts/lint.sh

ref-test:
	tests/ref/run.sh

unit-test:
	scripts/unit_tests.sh

tb:
	tests/tb/run.sh

synth:
	scripts/stage.py synth --inputs $(RTL) $(INCLUDES) flow/synth.sh \
	    --outputs build/synth/oxted_tm.json -- flow/synth.sh build/synth

pack: synth
	scripts/stage.py pack --inputs build/synth/oxted_tm.json constr/oxted_tm.lpf flow/pack_check.sh \
	    --outputs build/pack/nextpnr.log -- flow/pack_check.sh

mutants:
	scripts/mutants.py run

# runs outside CI
model:
	$(MAKE) -C model

ooc:
	scripts/ooc_all.sh

# the committed seed
pnr: synth
	scripts/stage.py pnr-seed$(SEED) --inputs build/synth/oxted_tm.json constr/oxted_tm.lpf flow/pnr.sh flow/floorplan.py flow/region_repair.py flow/region_check.py flow/ram_sites.txt flow/ram_moves.txt \
	    --outputs build/pnr/seed$(SEED)/report.json -- flow/pnr.sh $(SEED)
	flow/timing_summary.py build/pnr/seed$(SEED)

# seeds 1 to 4 side by side, each stopped and failed at PNR_TIME_LIMIT
pnr-seeds: synth
	for seed in $(SEEDS); do \
	    scripts/stage.py pnr-seed$$seed --inputs build/synth/oxted_tm.json constr/oxted_tm.lpf flow/pnr.sh flow/floorplan.py flow/region_repair.py flow/region_check.py flow/ram_sites.txt flow/ram_moves.txt \
	        --outputs build/pnr/seed$$seed/report.json -- flow/pnr.sh $$seed & \
	done; wait
	flow/timing_summary.py $(addprefix build/pnr/seed,$(SEEDS))

# the golden image, rebuilt from the release 1.0 commit with that commit's
# own flow; it reruns only when the commit, the tools or these scripts change
golden:
	mkdir -p build/golden
	flow/golden.sh --inputs build/golden/inputs.txt
	scripts/stage.py golden --inputs build/golden/inputs.txt flow/golden.sh flow/golden_record.py \
	    runs/release_1.0.md \
	    --outputs build/golden/golden.bit build/golden/provenance.txt build/golden/record.md -- flow/golden.sh

# the field image of the committed seed and the golden image in one SPI flash image
flash: pnr golden
	scripts/stage.py flash --inputs build/pnr/seed$(SEED)/oxted_tm.config build/golden/golden.bit \
	    build/golden/provenance.txt rtl/host/host_regs.v flow/flash.sh flow/golden.sh \
	    flow/flash_image.py scripts/flash_check.py \
	    --outputs build/flash/oxted_tm_flash.bin build/flash/flash_check.txt -- flow/flash.sh $(SEED)

# the release run: every seed, rate runs, netlist smoke test, coverage,
# bitstream and flash image, with one record in build/release/record.md
release:
	SEED=$(SEED) SEEDS="$(SEEDS)" scripts/release.sh

clean:
	rm -rf build/*
