BUILD ?= build
TOP ?= knn_top
SEED ?= 2
SEEDS ?= 1 2 3 4
DEVICE := --85k --package CABGA554 --speed 7
LPF := constraints/knn_top.lpf
RTL := $(shell cat rtl/files.f)
ABS_BUILD := $(abspath $(BUILD))

.PHONY: tools test lint pins model bridge-equivalence model-test tb-test unit-test flow-test synth pack faults study full pnr seeds bitstream release handoff-doc ooc ooc-netlist ooc-pnr ooc-units outputs coverage gate smoke full-implementation full-simulation clean FORCE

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

# Murphi models of the FT601 bridge, outside CI
model:
	python3 model/murphi/run_models.py --build $(ABS_BUILD)/murphi

# The bridge bus against its form in release 1.3, at every port and at ft_data wherever the chip reads it,
# outside CI. The planted copy drives ft_wr_n without the edge marker and must fail.
BRIDGE_REFERENCE = 74ba9ad
FORMAL = $(ABS_BUILD)/formal/bridge
BRIDGE_CELLS = $(addprefix tb/primitives/,IFS1P3BX.v IFS1P3DX.v OFS1P3BX.v OFS1P3DX.v)

bridge-equivalence:
	rm -rf $(FORMAL) && mkdir -p $(FORMAL)
	git show $(BRIDGE_REFERENCE):rtl/host/ft601_bus.sv | sed 's/^module ft601_bus /module ft601_bus_reference /' > $(FORMAL)/reference.sv
	grep -q '^module ft601_bus_reference ' $(FORMAL)/reference.sv
	cp rtl/host/ft601_bus.sv tests/formal/bridge_equivalence.sv tests/formal/bridge_equivalence.sby $(BRIDGE_CELLS) $(FORMAL)/
	sed 's/assign drive = drive_wanted && live;/assign drive = drive_wanted;/' rtl/host/ft601_bus.sv > $(FORMAL)/planted.sv
	! cmp -s rtl/host/ft601_bus.sv $(FORMAL)/planted.sv
	cd $(FORMAL) && sby -f bridge_equivalence.sby control data
	cd $(FORMAL) && sby -f bridge_equivalence.sby planted; test $$? = 2

tb-test:
	$(MAKE) -C tb test BUILD=$(ABS_BUILD)/tb

unit-test:
	$(MAKE) -C tests/unit test planted BUILD=$(ABS_BUILD)/unit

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

# a seed whose router stops converging is stopped and reported as not routed
$(BUILD)/pnr/seed%/report.json: $(BUILD)/pnr/seed%/inputs.sha
	python3 scripts/route_watch.py --folder $(@D) -- nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/$(TOP).json --lpf $(LPF) --pre-place flow/floorplan.py \
	  --seed $* --placer static --router router1 \
	  --textcfg $(@D)/$(TOP).config --report $@ --detailed-timing-report \
	  --write $(@D)/routed.json --sdf $(@D)/routed.sdf \
	  --placed-svg $(@D)/placed.svg --log $(@D)/nextpnr.log

pnr: $(BUILD)/pnr/seed$(SEED)/report.json
	python3 scripts/pnr_report.py $(BUILD)/pnr/seed$(SEED) --out $(BUILD)/pnr/seed$(SEED)/pnr_report.md
	python3 scripts/crossing_check.py $(BUILD)/pnr/seed$(SEED) --out $(BUILD)/pnr/seed$(SEED)/crossings.md

.PRECIOUS: $(BUILD)/pnr/seed%/inputs.sha $(BUILD)/pnr/seed%/report.json $(BUILD)/ooc/%/inputs.sha

seeds: $(foreach seed,$(SEEDS),$(BUILD)/pnr/seed$(seed)/report.json)

bitstream: $(BUILD)/pnr/seed$(SEED)/report.json
	ecppack --compress $(BUILD)/pnr/seed$(SEED)/$(TOP).config $(BUILD)/pnr/seed$(SEED)/$(TOP).bit

# hand-off of the committed seed, the configuration settings of *Interface specification*, section Configuration
RELEASE = $(BUILD)/release
CONFIG = $(BUILD)/pnr/seed$(SEED)/$(TOP).config
SPI_MODE = fast-read
SPI_FREQ = 38.8
FLASH_BYTES = 4194304

release: $(BUILD)/pnr/seed$(SEED)/report.json
	git diff --quiet HEAD -- rtl constraints flow scripts Makefile VERSION || { echo "release: uncommitted changes to the sources"; exit 1; }
	rm -rf $(RELEASE) && mkdir -p $(RELEASE)
	usercode=$$(python3 scripts/release.py usercode) && \
	ecppack --compress --usercode $$usercode $(CONFIG) $(RELEASE)/$(TOP).bit && \
	ecppack --compress --usercode $$usercode --spimode $(SPI_MODE) --freq $(SPI_FREQ) $(CONFIG) $(RELEASE)/$(TOP)_flash.bin
	python3 scripts/pin_table.py $(LPF) --top rtl/$(TOP).sv --out $(RELEASE)/$(TOP)_pins.csv
	cd $(RELEASE) && sha256sum $(TOP).bit $(TOP)_flash.bin $(TOP)_pins.csv > SHA256SUMS
	cp doc/handoff.rst $(RELEASE)/handoff.rst
	python3 scripts/release.py handoff --folder $(RELEASE) --flash-bytes $(FLASH_BYTES) --doc $(RELEASE)/handoff.rst

# the release run leaves its file table in the build folder, so that the checkout stays clean while it runs
handoff-doc:
	cp $(RELEASE)/handoff.rst doc/handoff.rst

# one unit alone, each clock a third faster than in the design
FREQ ?= 100
OOC_DIR = $(BUILD)/ooc/$(UNIT)
OOC_SEEDS ?= 1 2

$(OOC_DIR)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@cat $(RTL) rtl/files.f flow/synth.tcl flow/ooc.tcl | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(OOC_DIR)/$(UNIT).json: $(OOC_DIR)/inputs.sha
	@mkdir -p $(OOC_DIR)/synth
	BUILD=$(OOC_DIR)/synth TOP=$(UNIT) yosys -q -l $(OOC_DIR)/synth/yosys.log -c flow/synth.tcl
	BUILD=$(OOC_DIR) TOP=$(UNIT) yosys -q -l $(OOC_DIR)/cut.log -c flow/ooc.tcl

OOC_PNR = OOC_CLOCKS="$(CLOCKS)" nextpnr-ecp5 $(DEVICE) --json $(OOC_DIR)/$(UNIT).json --out-of-context \
  --freq $(FREQ) --pre-pack flow/ooc_clocks.py --seed $(SEED) --placer static \
  --report $(OOC_DIR)/seed$(SEED)/report.json --log $(OOC_DIR)/seed$(SEED)/nextpnr.log

ooc-netlist: $(OOC_DIR)/$(UNIT).json

ooc: $(OOC_DIR)/$(UNIT).json
	@mkdir -p $(OOC_DIR)/seed$(SEED)
	$(OOC_PNR)

# the netlist as it is, so that several seeds can run at once
ooc-pnr:
	@mkdir -p $(OOC_DIR)/seed$(SEED)
	$(OOC_PNR)

# every unit of doc/units.rst on each of OOC_SEEDS, four runs at a time
ooc-units:
	python3 scripts/ooc_units.py --build $(ABS_BUILD) --seeds "$(OOC_SEEDS)" --jobs 4 --out $(ABS_BUILD)/ooc/units.md

# unit outputs that no flip-flop drives
outputs:
	python3 scripts/unit_outputs.py --build $(ABS_BUILD)/outputs --out $(ABS_BUILD)/outputs/report.md

# release runs
coverage:
	$(MAKE) -C tb coverage BUILD=$(ABS_BUILD)/tb

smoke:
	$(MAKE) -C tb smoke BUILD=$(ABS_BUILD)/tb

gate: synth
	$(MAKE) -C tb gate BUILD=$(ABS_BUILD)/tb GATE_NETLIST=$(ABS_BUILD)/synth/$(TOP)_synth.v

# every release run from a clean checkout; each stage runs to its end and the misses are listed last.
# Place and route and the simulations run side by side after one synthesis, so that neither waits on the
# other's cores, and the netlist run reads the netlist of that synthesis instead of remaking it.
FULL_MISSES = $(ABS_BUILD)/full/misses.txt
SIMULATION_JOBS ?= $(shell n=$$(nproc); [ $$n -gt 5 ] && echo $$((n - 4)) || echo 1)

tools:
	python3 scripts/check_tools.py

full: tools
	@mkdir -p $(dir $(FULL_MISSES)) && : > $(FULL_MISSES)
	$(MAKE) synth || echo "synthesis" >> $(FULL_MISSES)
	$(MAKE) full-implementation & implementation=$$!; $(MAKE) full-simulation; wait $$implementation
	@if [ -s $(FULL_MISSES) ]; then echo "make full missed:"; cat $(FULL_MISSES); exit 1; fi
	@echo "make full met every stage"

full-implementation:
	$(MAKE) -k -j4 seeds || echo "nextpnr ended with an error on a seed; the run record judges the seeds"
	python3 scripts/run_record.py --build $(ABS_BUILD) --seeds "$(SEEDS)" --seed $(SEED) \
	  || echo "place and route: a target was missed, see $(ABS_BUILD)/record/README.md" >> $(FULL_MISSES)
	$(MAKE) bitstream || echo "bitstream" >> $(FULL_MISSES)
	$(MAKE) release || echo "release hand-off" >> $(FULL_MISSES)
	$(MAKE) ooc-units || echo "units alone: a unit missed its clock" >> $(FULL_MISSES)
	$(MAKE) outputs || echo "unit outputs" >> $(FULL_MISSES)

full-simulation:
	$(MAKE) model || echo "bridge protocol model" >> $(FULL_MISSES)
	$(MAKE) bridge-equivalence || echo "bridge equivalence" >> $(FULL_MISSES)
	$(MAKE) -C tb full BUILD=$(ABS_BUILD)/tb JOBS=$(SIMULATION_JOBS) || echo "full-length runs" >> $(FULL_MISSES)
	$(MAKE) coverage JOBS=$(SIMULATION_JOBS) || echo "line coverage" >> $(FULL_MISSES)
	$(MAKE) smoke || echo "four-state run" >> $(FULL_MISSES)
	$(MAKE) -C tb gate BUILD=$(ABS_BUILD)/tb GATE_NETLIST=$(ABS_BUILD)/synth/$(TOP)_synth.v || echo "netlist run" >> $(FULL_MISSES)
	$(MAKE) study || echo "model study" >> $(FULL_MISSES)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/ooc $(BUILD)/outputs $(BUILD)/faults $(BUILD)/flow
