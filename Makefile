BUILD ?= build
TOP ?= knn_top
SEED ?= 1
SEEDS ?= 1 2 3 4
DEVICE := --85k --package CABGA554 --speed 7
LPF := constraints/knn_top.lpf
RTL := $(shell cat rtl/files.f)
ABS_BUILD := $(abspath $(BUILD))

.PHONY: test lint pins model-test tb-test unit-test flow-test synth pack faults study full pnr seeds bitstream ooc coverage gate smoke clean FORCE

test: lint pins flow-test model-test unit-test tb-test synth pack faults

# checks
lint:
	verilator --lint-only -Wall -Wno-MULTITOP --top-module $(TOP) $(RTL)

pins:
	python3 scripts/check_pins.py $(LPF)

model-test:
	$(MAKE) -C model test BUILD=$(ABS_BUILD)/model

study:
	$(MAKE) -C model study BUILD=$(ABS_BUILD)/model

tb-test:
	$(MAKE) -C tb test BUILD=$(ABS_BUILD)/tb

unit-test:
	$(MAKE) -C tests/unit test BUILD=$(ABS_BUILD)/unit

flow-test:
	python3 tests/cases/flow/run_flow_tests.py --build $(ABS_BUILD)/flow
	python3 tests/cases/faults/run_fault_tests.py --build $(ABS_BUILD)/flow/faults
	$(MAKE) -C tb coverage-test BUILD=$(ABS_BUILD)/tb

# constraint faults are packed with the unchanged design's netlist
faults: synth
	python3 scripts/plant_faults.py run --build $(ABS_BUILD)/faults --netlist $(ABS_BUILD)/synth/$(TOP).json

# a stage reruns when the content of its inputs changes, not their dates
$(BUILD)/synth/inputs.sha: FORCE
	@mkdir -p $(@D)
	@cat $(RTL) rtl/files.f flow/synth.tcl | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(BUILD)/synth/$(TOP).json: $(BUILD)/synth/inputs.sha
	BUILD=$(BUILD)/synth TOP=$(TOP) yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl

synth: $(BUILD)/synth/$(TOP).json

pack: synth
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/$(TOP).json --lpf $(LPF) --pack-only --log $(BUILD)/synth/pack.log
	python3 scripts/check_utilization.py $(BUILD)/synth/pack.log

# place and route, one folder a seed
$(BUILD)/pnr/seed%/inputs.sha: $(BUILD)/synth/$(TOP).json FORCE
	@mkdir -p $(@D)
	@cat $(BUILD)/synth/$(TOP).json $(LPF) flow/floorplan.py Makefile | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(BUILD)/pnr/seed%/report.json: $(BUILD)/pnr/seed%/inputs.sha
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/$(TOP).json --lpf $(LPF) --pre-place flow/floorplan.py \
	  --seed $* --placer static --router router2 \
	  --textcfg $(@D)/$(TOP).config --report $@ --detailed-timing-report \
	  --write $(@D)/routed.json --sdf $(@D)/routed.sdf \
	  --placed-svg $(@D)/placed.svg --log $(@D)/nextpnr.log

pnr: $(BUILD)/pnr/seed$(SEED)/report.json
	python3 scripts/pnr_report.py $(BUILD)/pnr/seed$(SEED) --out $(BUILD)/pnr/seed$(SEED)/pnr_report.md
	python3 scripts/crossing_check.py $(BUILD)/pnr/seed$(SEED) --out $(BUILD)/pnr/seed$(SEED)/crossings.md

seeds: $(foreach seed,$(SEEDS),$(BUILD)/pnr/seed$(seed)/report.json)

bitstream: $(BUILD)/pnr/seed$(SEED)/report.json
	ecppack --compress $(BUILD)/pnr/seed$(SEED)/$(TOP).config $(BUILD)/pnr/seed$(SEED)/$(TOP).bit

# one unit alone, about a third faster than its clock
ooc:
	@mkdir -p $(BUILD)/ooc/$(UNIT)
	BUILD=$(BUILD)/ooc/$(UNIT) TOP=$(UNIT) yosys -q -l $(BUILD)/ooc/$(UNIT)/yosys.log -c flow/synth.tcl
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/ooc/$(UNIT)/$(UNIT).json --out-of-context --freq $(FREQ) \
	  --placer static --report $(BUILD)/ooc/$(UNIT)/report.json --log $(BUILD)/ooc/$(UNIT)/nextpnr.log

# release runs
coverage:
	$(MAKE) -C tb coverage BUILD=$(ABS_BUILD)/tb

smoke:
	$(MAKE) -C tb smoke BUILD=$(ABS_BUILD)/tb

gate: synth
	$(MAKE) -C tb gate BUILD=$(ABS_BUILD)/tb NETLIST=$(ABS_BUILD)/synth/$(TOP)_synth.v

full:
	-$(MAKE) -k -j4 seeds
	python3 scripts/run_record.py --build $(ABS_BUILD) --seeds "$(SEEDS)" --seed $(SEED)
	$(MAKE) bitstream
	$(MAKE) -C tb full BUILD=$(ABS_BUILD)/tb
	$(MAKE) coverage smoke gate study

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/ooc $(BUILD)/faults $(BUILD)/flow
