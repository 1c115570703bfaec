BUILD ?= build

tb-test:
	$(MAKE) -C tb test BUILD=$(abspath $(BUILD))/tb

pins:
	grep -q 'LOCATE COMP "clock" SITE "N21";' constraints/toy.lpf
	grep -q 'LOCATE COMP "count\[3\]" SITE "C24";' constraints/toy.lpf
