ROOT := $(abspath ..)
BUILD ?= $(ROOT)/build/tb
MODEL_BUILD = $(BUILD)/model
JOBS ?= $(shell nproc)

# the blackbox view of the device cells is replaced by the models in primitives/
RTL_LIST ?= $(ROOT)/rtl/files.f
RTL_ALL = $(foreach file,$(shell grep -v '^\s*\#' $(RTL_LIST)),$(if $(filter /%,$(file)),$(file),$(ROOT)/$(file)))
RTL = $(filter-out %/ecp5_cells.sv,$(RTL_ALL))
TOP_RTL ?= $(RTL)

PRIMITIVES = $(addprefix primitives/,EHXPLLL.v IDDRX1F.v ODDRX1F.v IFS1P3BX.v IFS1P3DX.v OFS1P3BX.v OFS1P3DX.v BB.v IB.v OB.v \
	OBZ.v DCCA.v DELAYF.v DELAYG.v \
	DP16KD.v MULT18X18D.v)
GATE_CELLS = $(addprefix primitives/,LUT4.v PFUMX.v L6MUX21.v CCU2C.v TRELLIS_FF.v TRELLIS_DPR16X4.v DP16KD.v \
	MULT18X18D.v TRELLIS_IO.v yosys_tbuf.v)
MODELS = models/rgmii_phy.sv models/hyperram.sv models/ft601_host.sv
HARNESS = harness/harness.cpp harness/frames.cpp
HARNESS_HEADERS = harness/frames.h

VERILATOR ?= verilator
VERILATOR_FLAGS = --binary --timing --top-module tb_top --timescale 1ns/1ps -j $(JOBS) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
	-CFLAGS "-O1 -std=c++20 -I$(ROOT)/model -I$(ROOT)/tb/harness" \
	-LDFLAGS "$(MODEL_BUILD)/libknn_model.a -pthread"

SIMULATOR = $(BUILD)/obj/Vtb_top
COVERAGE_SIMULATOR = $(BUILD)/coverage/Vtb_top

SMOKE_SCENARIO ?= $(ROOT)/tests/cases/testbench/smoke.scn
SMOKE_TOOL = $(BUILD)/smoke/knn_smoke
SMOKE_LIMIT_US ?= 1000
GATE_LIMIT_US ?= 1000
GATE_NETLIST ?= $(ROOT)/build/synth/knn_top_synth.v
GATE_SIMULATOR = $(BUILD)/gate/obj/Vsmoke_top

.PHONY: all test planted full coverage coverage-test smoke gate cells cases clean

all: $(SIMULATOR)

$(MODEL_BUILD)/libknn_model.a: FORCE
	$(MAKE) -C $(ROOT)/model BUILD=$(MODEL_BUILD) $(MODEL_BUILD)/libknn_model.a

$(MODEL_BUILD)/knn_scenes: FORCE
	$(MAKE) -C $(ROOT)/model BUILD=$(MODEL_BUILD) $(MODEL_BUILD)/knn_scenes

FORCE:

$(SIMULATOR): tb_top.sv $(MODELS) $(PRIMITIVES) $(HARNESS) $(HARNESS_HEADERS) $(TOP_RTL) $(MODEL_BUILD)/libknn_model.a
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(BUILD)/obj $(TOP_RTL) $(PRIMITIVES) $(MODELS) tb_top.sv \
		$(abspath $(HARNESS))

$(COVERAGE_SIMULATOR): tb_top.sv $(MODELS) $(PRIMITIVES) $(HARNESS) $(HARNESS_HEADERS) $(TOP_RTL) \
		$(MODEL_BUILD)/libknn_model.a
	$(VERILATOR) $(VERILATOR_FLAGS) --coverage-line --Mdir $(BUILD)/coverage $(TOP_RTL) $(PRIMITIVES) $(MODELS) \
		tb_top.sv $(abspath $(HARNESS))

# short set and the planted faults of the testbench's own monitors, for every landing
test: $(SIMULATOR)
	python3 run_tests.py --simulator $(SIMULATOR) --build $(BUILD) --set short --jobs $(JOBS); \
	short=$$?; $(MAKE) planted; planted=$$?; test $$short = 0 && test $$planted = 0

planted: $(SIMULATOR)
	python3 run_tests.py --simulator $(SIMULATOR) --build $(BUILD) --planted planted.txt --jobs $(JOBS)

# every scene of the study at full size, and one full scan, outside CI
full: $(SIMULATOR) $(MODEL_BUILD)/knn_scenes
	$(MODEL_BUILD)/knn_scenes $(ROOT)/tests/cases/scenes/scenes.txt $(BUILD)
	$(MODEL_BUILD)/knn_scenes --full-scan $(ROOT)/tests/cases/scenes/scenes.txt $(BUILD) street_canyon
	python3 run_tests.py --simulator $(SIMULATOR) --build $(BUILD) --set full --jobs $(JOBS) \
		--table $(BUILD)/full_passes.md

# the report is written even when tests fail, and either failure fails the target
coverage: coverage-test $(COVERAGE_SIMULATOR)
	rm -rf $(BUILD)/coverage/runs $(BUILD)/coverage/annotated
	python3 run_tests.py --simulator $(COVERAGE_SIMULATOR) --build $(BUILD)/coverage --set short --jobs $(JOBS) \
		--coverage; echo $$? > $(BUILD)/coverage/tests_status
	verilator_coverage --write $(BUILD)/coverage/merged.dat $(BUILD)/coverage/runs/*.dat
	verilator_coverage --annotate $(BUILD)/coverage/annotated --annotate-all --annotate-min 1 --annotate-points \
		$(BUILD)/coverage/merged.dat
	python3 line_coverage.py --data $(BUILD)/coverage/merged.dat --rtl $(ROOT)/rtl --target 90
	test "$$(cat $(BUILD)/coverage/tests_status)" = 0

# line_coverage.py on a small case whose partly taken lines must count as missed
coverage-test:
	rm -rf $(BUILD)/coverage_test
	mkdir -p $(BUILD)/coverage_test
	$(VERILATOR) --binary --timing --coverage-line --top-module coverage_case -Wno-fatal -Wno-lint \
		--Mdir $(BUILD)/coverage_test/obj $(ROOT)/tests/cases/coverage/coverage_case.sv > $(BUILD)/coverage_test/build.log
	cd $(BUILD)/coverage_test && obj/Vcoverage_case +verilator+coverage+file+coverage.dat > run.log
	python3 line_coverage.py --data $(BUILD)/coverage_test/coverage.dat --rtl $(ROOT)/tests/cases/coverage \
		--target 90 > $(BUILD)/coverage_test/report.txt; test $$? = 1
	cat $(BUILD)/coverage_test/report.txt
	grep -Eq '^coverage_case.sv +14 of +16 lines +87.5 %  14, 38$$' $(BUILD)/coverage_test/report.txt
	grep -q '^RTL coverage points 16 of 18 hit' $(BUILD)/coverage_test/report.txt
	grep -q '^FAIL coverage: below the target$$' $(BUILD)/coverage_test/report.txt
	@echo "PASS coverage-test"

# The smoke runs have no DPI, because Icarus has none. The harness writes
# the scenario's actions to a file, the simulation logs what it did and
# what came upstream, and the harness then judges that log against the
# model as in the top-level testbench.
$(SMOKE_TOOL): harness/smoke_replay.cpp $(HARNESS) $(HARNESS_HEADERS) $(MODEL_BUILD)/libknn_model.a
	mkdir -p $(@D)
	$(CXX) -O1 -std=c++20 -I$(ROOT)/model -Iharness -o $@ harness/smoke_replay.cpp $(HARNESS) \
		$(MODEL_BUILD)/libknn_model.a -pthread

# Four-state run of the RTL in Icarus. Icarus reads only part of
# SystemVerilog, so yosys elaborates the RTL first and the run uses its
# Verilog, with the device cells left as instances of the models.
# The elaborated RTL starts every register as the configuration leaves it
# in the device, at its reset value (async2sync, which shows the reset value
# while the reset is asserted) or else at its initial value or zero (zinit).
# An unknown can then come only from an undriven or contended net, a memory
# word read before it is written, an index out of range or the pins.
smoke: $(SMOKE_TOOL)
	mkdir -p $(BUILD)/smoke
	$(SMOKE_TOOL) script $(SMOKE_SCENARIO) $(BUILD)/smoke/actions.txt
	yosys -q -l $(BUILD)/smoke/elaborate.log -p "read_slang $(RTL_ALL) --top knn_top; hierarchy -top knn_top; \
		proc; opt_clean; async2sync; zinit -all; simplemap t:\$$bwmux; write_verilog -noattr $(BUILD)/smoke/elaborated.v"
	iverilog -g2012 -o $(BUILD)/smoke/rtl.vvp -s smoke_top -D SMOKE_LIMIT_US=$(SMOKE_LIMIT_US) \
		smoke_top.sv $(MODELS) $(PRIMITIVES) $(BUILD)/smoke/elaborated.v
	rm -f $(BUILD)/smoke/rtl_events.log
	vvp -n $(BUILD)/smoke/rtl.vvp +script=$(BUILD)/smoke/actions.txt +log=$(BUILD)/smoke/rtl_events.log \
		| tee $(BUILD)/smoke/rtl.log
	$(SMOKE_TOOL) check $(SMOKE_SCENARIO) $(BUILD)/smoke/rtl_events.log name=smoke_rtl no_bound unwatched \
		| tee $(BUILD)/smoke/rtl_check.log
	grep -q '^PASS smoke pins' $(BUILD)/smoke/rtl.log
	grep -q '^PASS smoke_rtl$$' $(BUILD)/smoke/rtl_check.log

# The same run on the synthesized netlist, built with Verilator because Icarus
# takes hours over the 110,000 cells. Verilator has two states, so unknown
# values are checked only by the Icarus run of the RTL.
$(GATE_SIMULATOR): smoke_top.sv $(MODELS) $(PRIMITIVES) $(GATE_CELLS) $(GATE_NETLIST)
	mkdir -p $(BUILD)/gate
	$(VERILATOR) --binary --timing --top-module smoke_top --timescale 1ns/1ps -j $(JOBS) -Wno-fatal -Wno-lint \
		-Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -DSMOKE_LIMIT_US=$(GATE_LIMIT_US) -CFLAGS -O1 \
		--Mdir $(BUILD)/gate/obj smoke_top.sv $(MODELS) $(PRIMITIVES) $(filter-out $(PRIMITIVES),$(GATE_CELLS)) \
		$(GATE_NETLIST)

gate: $(SMOKE_TOOL)
	test -f $(GATE_NETLIST) || { echo "FAIL gate: no netlist at $(GATE_NETLIST)"; exit 1; }
	$(MAKE) $(GATE_SIMULATOR)
	$(SMOKE_TOOL) script $(SMOKE_SCENARIO) $(BUILD)/gate/actions.txt
	rm -f $(BUILD)/gate/gate_events.log
	$(GATE_SIMULATOR) +script=$(BUILD)/gate/actions.txt +log=$(BUILD)/gate/gate_events.log | tee $(BUILD)/gate/gate.log
	$(SMOKE_TOOL) check $(SMOKE_SCENARIO) $(BUILD)/gate/gate_events.log name=smoke_gate no_bound unwatched \
		| tee $(BUILD)/gate/gate_check.log
	grep -q '^PASS smoke pins' $(BUILD)/gate/gate.log
	grep -q '^PASS smoke_gate$$' $(BUILD)/gate/gate_check.log

# the gate-level cell models against yosys' own mapping of a probe design
cells:
	mkdir -p $(BUILD)/cells
	yosys -q -l $(BUILD)/cells/synth.log -p "read_slang --unroll-limit=100000 cells/cells_probe.sv; \
		synth_ecp5 -top cells_probe; rename cells_probe cells_probe_gate; \
		write_verilog -noattr $(BUILD)/cells/cells_probe_gate.v"
	iverilog -g2012 -o $(BUILD)/cells/cells.vvp -s cells_check cells/cells_check.sv cells/cells_probe.sv \
		$(BUILD)/cells/cells_probe_gate.v $(GATE_CELLS)
	vvp -n $(BUILD)/cells/cells.vvp | tee $(BUILD)/cells/cells.log
	grep -q '^PASS cells' $(BUILD)/cells/cells.log

# regenerates the directed scenarios in tests/cases/testbench
cases:
	python3 make_cases.py

clean:
	rm -rf $(BUILD)
