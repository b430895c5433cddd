# Core register unit test

HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)/../../..)
include $(ROOT)/tools/tools.mk

BUILD := $(ROOT)/build/unit/csr

.PHONY: test
test:
	mkdir -p $(BUILD)
	printf '%s\n' $(ROOT)/rtl/common/sync_bit.sv $(ROOT)/rtl/cluster/cl_csr.sv $(HERE)/tb_cl_csr.sv > $(BUILD)/files.f
	$(call simulate,$(BUILD)/files.f,tb_cl_csr,)
