BUILD ?= ../../build/unit
RTL := $(abspath ../../rtl)
MODEL := $(abspath ../../model)
HERE := $(abspath .)
CXX ?= g++

VERILATOR := verilator --binary --timing --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
	-Wno-INITIALDLY -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-ZERODLY -I$(HERE)

CDC := $(RTL)/cdc
SEARCH := $(RTL)/knn_pkg.sv $(RTL)/search/back/back_pkg.sv \
	$(filter-out %/back_pkg.sv,$(wildcard $(RTL)/search/back/*.sv)) $(wildcard $(RTL)/search/front/*.sv)
CELL_MODELS := $(abspath ../../tb/primitives/DP16KD.v ../../tb/primitives/MULT18X18D.v)
LANE := $(RTL)/knn_pkg.sv $(RTL)/search/back/back_pkg.sv $(RTL)/search/back/distance_lane.sv
STORE := $(RTL)/knn_pkg.sv $(RTL)/search/back/back_pkg.sv $(RTL)/search/back/reference_bank.sv \
	$(RTL)/search/back/reference_store.sv
BRIDGE := $(RTL)/host/ft601_bus.sv $(abspath $(addprefix ../../tb/primitives/,IFS1P3BX.v IFS1P3DX.v OFS1P3BX.v OFS1P3DX.v))
SLICE ?= $(RTL)/common/register_slice.sv
READER ?= $(RTL)/hram/scan_reader.sv

FIFO_RUNS := fifo_16_fast_writer fifo_16_fast_reader fifo_64 fifo_1024
RUNS := $(FIFO_RUNS) handshake_fast_source handshake_fast_destination pulse_fast_source pulse_fast_destination \
	ram_64x1024 ram_32x8192 unknown search search_backpressure lane store bridge \
	slice slice_seed_2 reader reader_seed_2
PLANTED := fifo handshake pulse ram unknown search lane lane_loads store store_group store_bank store_priority \
	store_table bridge slice reader reader_boundary

.PHONY: test planted clean FORCE

test: $(RUNS:%=$(BUILD)/runs/%.log)
	@failed=0; \
	for run in $(RUNS); do \
	  log=$(BUILD)/runs/$$run.log; \
	  if [ "$$(cat $$log.status)" = 0 ] && tail -n 1 $$log | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'; then \
	    echo "ok    $$run: $$(tail -n 1 $$log)"; \
	  else \
	    echo "FAIL  $$run: $$(tail -n 1 $$log), exit $$(cat $$log.status)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# every planted fault must make its testbench fail with the expected message
PATTERN_fifo := FAIL planted fault, corrupted words.*corrupted word
PATTERN_handshake := FAIL planted fault, corrupted transfers.*corrupted transfer
PATTERN_pulse := FAIL events at the minimum spacing: [0-9]* events sent
PATTERN_ram := FAIL .*4 DP16KD, expected 3
PATTERN_unknown := FAIL unknown control outputs
PATTERN_search := FAIL .*neighbor 0 is [0-9]* at [0-9]*, expected
PATTERN_lane := FAIL planted fault, corrupted nearest distances: .*neighbor 0 is [0-9]* at [0-9]*, expected
PATTERN_lane_loads := FAIL planted fault, query taken from the next load word: .*first: lane 0 (need|query|result)
PATTERN_store := FAIL planted fault, corrupted shadow words: .*stream [0-9] read [0-9a-f]* at address [0-9]*, expected
PATTERN_store_group := FAIL planted fault, expected groups from the XOR fold: .*(with the group free|were granted)
PATTERN_store_bank := FAIL planted fault, banks without the skew: .*stream [0-9] read [0-9a-f]* at address [0-9]*, expected
PATTERN_store_priority := FAIL planted fault, expected priority never turns: .*ahead of stream [0-9], which had the priority
PATTERN_store_table := FAIL planted fault, groups of banks 3 and 4 swapped: .*(share group|of the package)
PATTERN_bridge := FAIL planted fault, corrupted expected words: .*word [0-9]* is [0-9a-f]*, expected
PATTERN_slice := FAIL planted fault, corrupted expected words: .*word [0-9]* is [0-9a-f]*, expected
PATTERN_reader := FAIL planted fault, corrupted expected words: .*word [0-9]* is [0-9a-f]*, expected
PATTERN_reader_boundary := FAIL planted fault, reads started a cycle before the fall expected whole: .*started 1 cycle before the fall ended with the error word

planted: $(PLANTED:%=$(BUILD)/planted/%.log)
	@failed=0; \
	check() { \
	  log=$(BUILD)/planted/$$1.log; \
	  if [ "$$(cat $$log.status)" != 0 ] && tail -n 1 $$log | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' \
	     && grep -Eq "$$2" $$log; then \
	    echo "ok    $$1 caught: $$(grep -m 1 '^FAIL' $$log | cut -c 1-150)"; \
	  else \
	    echo "FAIL  $$1 not caught: $$(tail -n 1 $$log), exit $$(cat $$log.status)"; failed=1; \
	  fi; \
	}; \
	$(foreach run,$(PLANTED),check $(run) '$(PATTERN_$(run))';) \
	exit $$failed

# a run records its output and exit status and never stops the others
define run
	@mkdir -p $(@D)
	$(1) > $@.out 2>&1; echo $$? > $@.status; mv $@.out $@
endef

# testbenches
$(BUILD)/fifo_%/cdc_unit_fifo_tb: cdc_unit_fifo_tb.sv tb_exit.cpp random_numbers.svh $(CDC)/cdc_sync.sv $(CDC)/cdc_unit_fifo.sv
	@mkdir -p $(@D)
	$(VERILATOR) --top-module cdc_unit_fifo_tb -GDEPTH_LOG2=$* -Mdir $(@D)/obj -o $(@F) \
	  $(CDC)/cdc_sync.sv $(CDC)/cdc_unit_fifo.sv $(HERE)/cdc_unit_fifo_tb.sv $(HERE)/tb_exit.cpp > $(@D)/build.log 2>&1
	cp $(@D)/obj/$(@F) $@

$(BUILD)/handshake/cdc_handshake_tb: cdc_handshake_tb.sv tb_exit.cpp random_numbers.svh $(CDC)/cdc_sync.sv $(CDC)/cdc_handshake.sv
	@mkdir -p $(@D)
	$(VERILATOR) --top-module cdc_handshake_tb -Mdir $(@D)/obj -o $(@F) \
	  $(CDC)/cdc_sync.sv $(CDC)/cdc_handshake.sv $(HERE)/cdc_handshake_tb.sv $(HERE)/tb_exit.cpp > $(@D)/build.log 2>&1
	cp $(@D)/obj/$(@F) $@

$(BUILD)/pulse/cdc_pulse_tb: cdc_pulse_tb.sv tb_exit.cpp random_numbers.svh $(CDC)/cdc_pulse.sv
	@mkdir -p $(@D)
	$(VERILATOR) --top-module cdc_pulse_tb -Mdir $(@D)/obj -o $(@F) \
	  $(CDC)/cdc_pulse.sv $(HERE)/cdc_pulse_tb.sv $(HERE)/tb_exit.cpp > $(@D)/build.log 2>&1
	cp $(@D)/obj/$(@F) $@

$(BUILD)/unknown/cdc_unknown_tb.vvp: cdc_unknown_tb.sv $(CDC)/cdc_sync.sv $(CDC)/cdc_unit_fifo.sv $(CDC)/cdc_handshake.sv \
	  $(CDC)/cdc_pulse.sv
	@mkdir -p $(@D)
	iverilog -g2012 -o $@ $(CDC)/cdc_sync.sv $(CDC)/cdc_unit_fifo.sv $(CDC)/cdc_handshake.sv $(CDC)/cdc_pulse.sv \
	  $(HERE)/cdc_unknown_tb.sv

$(BUILD)/search/search_tb: search_tb.sv tb_exit.cpp random_numbers.svh $(SEARCH) $(CELL_MODELS)
	@mkdir -p $(@D)
	$(VERILATOR) --top-module search_tb -Mdir $(@D)/obj -o $(@F) $(SEARCH) $(CELL_MODELS) $(HERE)/search_tb.sv \
	  $(HERE)/tb_exit.cpp > $(@D)/build.log 2>&1
	cp $(@D)/obj/$(@F) $@

$(BUILD)/lane/lane_tb: lane_tb.sv tb_exit.cpp random_numbers.svh $(LANE) $(CELL_MODELS)
	@mkdir -p $(@D)
	$(VERILATOR) --top-module lane_tb -Mdir $(@D)/obj -o $(@F) $(LANE) $(CELL_MODELS) $(HERE)/lane_tb.sv \
	  $(HERE)/tb_exit.cpp > $(@D)/build.log 2>&1
	cp $(@D)/obj/$(@F) $@

$(BUILD)/store/store_tb: store_tb.sv tb_exit.cpp random_numbers.svh $(STORE) $(CELL_MODELS)
	@mkdir -p $(@D)
	$(VERILATOR) --top-module store_tb -Mdir $(@D)/obj -o $(@F) $(STORE) $(CELL_MODELS) $(HERE)/store_tb.sv \
	  $(HERE)/tb_exit.cpp > $(@D)/build.log 2>&1
	cp $(@D)/obj/$(@F) $@

$(BUILD)/bridge/bridge_tb: bridge_tb.sv tb_exit.cpp random_numbers.svh $(BRIDGE)
	@mkdir -p $(@D)
	$(VERILATOR) --top-module bridge_tb -Mdir $(@D)/obj -o $(@F) $(BRIDGE) $(HERE)/bridge_tb.sv $(HERE)/tb_exit.cpp \
	  > $(@D)/build.log 2>&1
	cp $(@D)/obj/$(@F) $@

$(BUILD)/slice/slice_tb: slice_tb.sv tb_exit.cpp random_numbers.svh $(SLICE)
	@mkdir -p $(@D)
	$(VERILATOR) --top-module slice_tb -Mdir $(@D)/obj -o $(@F) $(SLICE) $(HERE)/slice_tb.sv $(HERE)/tb_exit.cpp \
	  > $(@D)/build.log 2>&1
	cp $(@D)/obj/$(@F) $@

$(BUILD)/reader/reader_tb: reader_tb.sv tb_exit.cpp random_numbers.svh $(RTL)/knn_pkg.sv $(READER)
	@mkdir -p $(@D)
	$(VERILATOR) --top-module reader_tb -Mdir $(@D)/obj -o $(@F) $(RTL)/knn_pkg.sv $(READER) $(HERE)/reader_tb.sv \
	  $(HERE)/tb_exit.cpp > $(@D)/build.log 2>&1
	cp $(@D)/obj/$(@F) $@

$(BUILD)/search/search_cases: search_cases.cpp $(MODEL)/knn_model.cpp $(MODEL)/knn_model.h
	@mkdir -p $(@D)
	$(CXX) -std=c++17 -O2 -Wall -Wextra -Werror -I$(MODEL) search_cases.cpp $(MODEL)/knn_model.cpp -o $@

$(BUILD)/search/cases.txt: $(BUILD)/search/search_cases
	$< $@

$(BUILD)/search/corrupted.txt: $(BUILD)/search/search_cases
	$< $@ --corrupt

# runs
$(BUILD)/runs/fifo_16_fast_writer.log: $(BUILD)/fifo_4/cdc_unit_fifo_tb FORCE
	$(call run,$< +seed=1)

$(BUILD)/runs/fifo_16_fast_reader.log: $(BUILD)/fifo_4/cdc_unit_fifo_tb FORCE
	$(call run,$< +seed=2 +write_half=6667 +read_half=4000)

$(BUILD)/runs/fifo_64.log: $(BUILD)/fifo_6/cdc_unit_fifo_tb FORCE
	$(call run,$< +seed=3)

$(BUILD)/runs/fifo_1024.log: $(BUILD)/fifo_10/cdc_unit_fifo_tb FORCE
	$(call run,$< +seed=4 +cycles=100000)

$(BUILD)/runs/handshake_fast_source.log: $(BUILD)/handshake/cdc_handshake_tb FORCE
	$(call run,$< +seed=1)

$(BUILD)/runs/handshake_fast_destination.log: $(BUILD)/handshake/cdc_handshake_tb FORCE
	$(call run,$< +seed=2 +source_half=6667 +destination_half=4000)

$(BUILD)/runs/pulse_fast_source.log: $(BUILD)/pulse/cdc_pulse_tb FORCE
	$(call run,$< +seed=1)

$(BUILD)/runs/pulse_fast_destination.log: $(BUILD)/pulse/cdc_pulse_tb FORCE
	$(call run,$< +seed=2 +source_half=6667 +destination_half=4000)

$(BUILD)/runs/ram_64x1024.log: fifo_ram_check.py $(CDC)/cdc_unit_fifo.sv FORCE
	$(call run,python3 fifo_ram_check.py --rtl $(RTL) --build $(BUILD)/ram --width 64 --depth-log2 10 --blocks 4)

$(BUILD)/runs/ram_32x8192.log: fifo_ram_check.py $(CDC)/cdc_unit_fifo.sv FORCE
	$(call run,python3 fifo_ram_check.py --rtl $(RTL) --build $(BUILD)/ram --width 32 --depth-log2 13 --blocks 16)

# the lines that $$fatal adds after the summary are dropped from the log
$(BUILD)/runs/unknown.log: $(BUILD)/unknown/cdc_unknown_tb.vvp FORCE
	@mkdir -p $(@D)
	vvp -n $< > $@.out 2>&1; echo $$? > $@.status; grep -Ev '^(FATAL: |       Time: )' $@.out > $@; rm $@.out

$(BUILD)/runs/search.log: $(BUILD)/search/search_tb $(BUILD)/search/cases.txt FORCE
	$(call run,$< +cases=$(BUILD)/search/cases.txt +seed=1)

$(BUILD)/runs/search_backpressure.log: $(BUILD)/search/search_tb $(BUILD)/search/cases.txt FORCE
	$(call run,$< +cases=$(BUILD)/search/cases.txt +seed=2 +ready=15 +stall=60)

$(BUILD)/runs/lane.log: $(BUILD)/lane/lane_tb FORCE
	$(call run,$< +seed=1)

$(BUILD)/runs/store.log: $(BUILD)/store/store_tb FORCE
	$(call run,$< +seed=1)

$(BUILD)/runs/bridge.log: $(BUILD)/bridge/bridge_tb FORCE
	$(call run,$< +seed=1)

$(BUILD)/runs/slice.log: $(BUILD)/slice/slice_tb FORCE
	$(call run,$< +seed=1)

$(BUILD)/runs/slice_seed_2.log: $(BUILD)/slice/slice_tb FORCE
	$(call run,$< +seed=2)

$(BUILD)/runs/reader.log: $(BUILD)/reader/reader_tb FORCE
	$(call run,$< +seed=1)

$(BUILD)/runs/reader_seed_2.log: $(BUILD)/reader/reader_tb FORCE
	$(call run,$< +seed=2)

# planted faults
$(BUILD)/planted/fifo.log: $(BUILD)/fifo_4/cdc_unit_fifo_tb FORCE
	$(call run,$< +seed=1 +corrupt)

$(BUILD)/planted/handshake.log: $(BUILD)/handshake/cdc_handshake_tb FORCE
	$(call run,$< +seed=1 +cycles=2000 +corrupt)

$(BUILD)/planted/pulse.log: $(BUILD)/pulse/cdc_pulse_tb FORCE
	$(call run,$< +seed=1 +corrupt)

$(BUILD)/planted/ram.log: fifo_ram_check.py FORCE
	$(call run,python3 fifo_ram_check.py --rtl $(RTL) --build $(BUILD)/ram --width 64 --depth-log2 10 --blocks 3)

$(BUILD)/planted/unknown.log: $(BUILD)/unknown/cdc_unknown_tb.vvp FORCE
	@mkdir -p $(@D)
	vvp -n $< +corrupt > $@.out 2>&1; echo $$? > $@.status; grep -Ev '^(FATAL: |       Time: )' $@.out > $@; rm $@.out

$(BUILD)/planted/search.log: $(BUILD)/search/search_tb $(BUILD)/search/corrupted.txt FORCE
	$(call run,$< +cases=$(BUILD)/search/corrupted.txt +seed=1)

$(BUILD)/planted/lane.log: $(BUILD)/lane/lane_tb FORCE
	$(call run,$< +seed=1 +corrupt)

$(BUILD)/planted/lane_loads.log: $(BUILD)/lane/lane_tb FORCE
	$(call run,$< +seed=1 +plant_loads)

$(BUILD)/planted/store.log: $(BUILD)/store/store_tb FORCE
	$(call run,$< +seed=1 +corrupt)

$(BUILD)/planted/store_group.log: $(BUILD)/store/store_tb FORCE
	$(call run,$< +seed=1 +plant_group)

$(BUILD)/planted/store_bank.log: $(BUILD)/store/store_tb FORCE
	$(call run,$< +seed=1 +plant_bank)

$(BUILD)/planted/store_priority.log: $(BUILD)/store/store_tb FORCE
	$(call run,$< +seed=1 +plant_priority)

$(BUILD)/planted/store_table.log: $(BUILD)/store/store_tb FORCE
	$(call run,$< +seed=1 +plant_table)

$(BUILD)/planted/bridge.log: $(BUILD)/bridge/bridge_tb FORCE
	$(call run,$< +seed=1 +corrupt)

$(BUILD)/planted/slice.log: $(BUILD)/slice/slice_tb FORCE
	$(call run,$< +seed=1 +corrupt)

$(BUILD)/planted/reader.log: $(BUILD)/reader/reader_tb FORCE
	$(call run,$< +seed=1 +corrupt)

$(BUILD)/planted/reader_boundary.log: $(BUILD)/reader/reader_tb FORCE
	$(call run,$< +seed=1 +plant_boundary)

clean:
	rm -rf $(BUILD)
