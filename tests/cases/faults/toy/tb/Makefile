BUILD ?= build

all: $(BUILD)/toy.vvp

$(BUILD)/toy.vvp: ../rtl/toy.sv toy_tb.sv
	mkdir -p $(BUILD)
	iverilog -g2012 -o $@ $^

test: $(BUILD)/toy.vvp
	vvp -n $(BUILD)/toy.vvp | tee $(BUILD)/toy.log
	grep -q '^PASS toy' $(BUILD)/toy.log
