# Register crossing unit test

HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)/../../..)
include $(ROOT)/tools/tools.mk

BUILD := $(ROOT)/build/unit/regport

SUPPORT := $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv $(ROOT)/rtl/common/clock_gate.sv \
           $(ROOT)/rtl/common/sync_bit.sv $(ROOT)/rtl/common/reset_sync.sv \
           $(ROOT)/rtl/cluster/cl_regport.sv

RESET_LINE := acknowledge    <= 1'b0;
CLEAR_LINE := response_rdata <= 32'd0;

.PHONY: test mutant-read-reset
test:
	mkdir -p $(BUILD)
	printf '%s\n' $(SUPPORT) $(ROOT)/rtl/cluster/cl_csr.sv $(HERE)/tb_regport.sv > $(BUILD)/files.f
	$(call simulate,$(BUILD)/files.f,tb_regport,)

# A copy whose core reset clears the read data must fail the read across the reset
mutant-read-reset:
	mkdir -p $(BUILD)/read_reset
	sed "0,/^      $(RESET_LINE)$$/s//&\n      $(CLEAR_LINE)/" $(ROOT)/rtl/cluster/cl_csr.sv > $(BUILD)/read_reset/cl_csr.sv
	test "$$(diff $(ROOT)/rtl/cluster/cl_csr.sv $(BUILD)/read_reset/cl_csr.sv | grep -c '^[<>]')" = 1 || { echo "regport: the reset branch was not found"; exit 1; }
	grep -A 2 'if (!rst_n) begin' $(BUILD)/read_reset/cl_csr.sv | grep -qF "$(CLEAR_LINE)" || { echo "regport: the copy does not clear the read data in reset"; exit 1; }
	printf '%s\n' $(SUPPORT) $(BUILD)/read_reset/cl_csr.sv $(HERE)/tb_regport.sv > $(BUILD)/read_reset/files.f
	@echo "regport: read data cleared by the core reset must fail"
	@if $(call simulate,$(BUILD)/read_reset/files.f,tb_regport,) > $(BUILD)/read_reset/run.log 2>&1; then \
	  tail -n 5 $(BUILD)/read_reset/run.log; echo "regport: the bench passes with the read data cleared in reset"; exit 1; \
	fi
	@grep "tb_regport: reset of" $(BUILD)/read_reset/run.log
	@grep -q "tb_regport: read across a reset at .* returned reg_rdata 0x" $(BUILD)/read_reset/run.log || { tail -n 20 $(BUILD)/read_reset/run.log; echo "regport: the bench fails, but not on the read across the reset"; exit 1; }
	@sed -n 's/.*tb_regport: FAIL, \([0-9]*\) reads.*/regport: read data cleared by the core reset fail, \1 reads across the reset wrong/p' $(BUILD)/read_reset/run.log
