# Input stream slice unit test

HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)/../../..)
include $(ROOT)/tools/tools.mk

BUILD := $(ROOT)/build/unit/axis_in
SEED ?= 1

SUPPORT := $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv \
           $(ROOT)/rtl/common/clock_gate.sv

.PHONY: test mutant mutant-padding
test:
	mkdir -p $(BUILD)
	printf '%s\n' $(HERE)/tb_cl_axis_in.sv $(SUPPORT) $(ROOT)/rtl/cluster/cl_axis_in.sv > $(BUILD)/files.f
	$(call simulate,$(BUILD)/files.f,tb_cl_axis_in,--seed $(SEED))

# A copy of the slice whose first beats never wait for their buffer must fail the hold check
mutant:
	mkdir -p $(BUILD)/mutant
	sed "s/assign target_free *= .*;/assign target_free = 1'b1;/" $(ROOT)/rtl/cluster/cl_axis_in.sv > $(BUILD)/mutant/cl_axis_in.sv
	grep -q "assign target_free = 1'b1;" $(BUILD)/mutant/cl_axis_in.sv || { echo "axis_in: the hold was not found in the slice"; exit 1; }
	printf '%s\n' $(HERE)/tb_cl_axis_in.sv $(SUPPORT) $(BUILD)/mutant/cl_axis_in.sv > $(BUILD)/mutant/files.f
	@echo "axis_in: the slice without the hold must fail"
	if $(call simulate,$(BUILD)/mutant/files.f,tb_cl_axis_in,--seed $(SEED)) > $(BUILD)/mutant/run.log 2>&1; then \
	  tail -n 5 $(BUILD)/mutant/run.log; echo "axis_in: the bench passes without the hold"; exit 1; \
	fi
	grep "tb_cl_axis_in: hold check failed" $(BUILD)/mutant/run.log || { tail -n 20 $(BUILD)/mutant/run.log; echo "axis_in: the bench fails, but not on the hold check"; exit 1; }
	sed -n 's/^[0-9]* passed, \([0-9]*\) failed$$/axis_in: the slice without the hold fails the hold check, with \1 failures in all/p' $(BUILD)/mutant/run.log

# A copy of the slice that takes first beats while a short page is padded must fail the padding hold check
mutant-padding:
	mkdir -p $(BUILD)/mutant-padding
	sed -z "s/assign pad_pending *=[^;]*;/assign pad_pending = 1'b0;/" $(ROOT)/rtl/cluster/cl_axis_in.sv > $(BUILD)/mutant-padding/cl_axis_in.sv
	grep -q "assign pad_pending = 1'b0;" $(BUILD)/mutant-padding/cl_axis_in.sv || { echo "axis_in: the padding hold was not found in the slice"; exit 1; }
	test "$$(grep -c "pad_pending *=" $(BUILD)/mutant-padding/cl_axis_in.sv)" = 1 || { echo "axis_in: the slice assigns pad_pending more than once"; exit 1; }
	printf '%s\n' $(HERE)/tb_cl_axis_in.sv $(SUPPORT) $(BUILD)/mutant-padding/cl_axis_in.sv > $(BUILD)/mutant-padding/files.f
	@echo "axis_in: the slice without the padding hold must fail"
	if $(call simulate,$(BUILD)/mutant-padding/files.f,tb_cl_axis_in,--seed $(SEED)) > $(BUILD)/mutant-padding/run.log 2>&1; then \
	  tail -n 5 $(BUILD)/mutant-padding/run.log; echo "axis_in: the bench passes without the padding hold"; exit 1; \
	fi
	grep "tb_cl_axis_in: padding hold check failed" $(BUILD)/mutant-padding/run.log || { tail -n 20 $(BUILD)/mutant-padding/run.log; echo "axis_in: the bench fails, but not on the padding hold check"; exit 1; }
	sed -n 's/^[0-9]* passed, \([0-9]*\) failed$$/axis_in: the slice without the padding hold fails the padding hold check, with \1 failures in all/p' $(BUILD)/mutant-padding/run.log
