# Page buffer unit test

HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)/../../..)
include $(ROOT)/tools/tools.mk

BUILD := $(ROOT)/build/unit/pagebuf
SEED ?= 1

SUPPORT := $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv $(ROOT)/tests/models/ICGx5_ASAP7_75t_L.sv \
           $(ROOT)/rtl/common/clock_gate.sv \
           $(ROOT)/rtl/common/macro_clock_gate.sv \
           $(ROOT)/rtl/macros/fakeram_256x128.sv \
           $(ROOT)/rtl/common/sram_sp_256x128.sv

.PHONY: test
test:
	mkdir -p $(BUILD)
	printf '%s\n' $(HERE)/tb_cl_pagebuf.sv $(SUPPORT) $(ROOT)/rtl/cluster/cl_pagebuf.sv > $(BUILD)/files.f
	@echo "pagebuf: compress stream pausing at random, reference ready in stretches"
	$(call simulate,$(BUILD)/files.f,tb_cl_pagebuf,--seed $(SEED) +cmp_pause=250)
	@echo "pagebuf: compress stream at pace"
	$(call simulate,$(BUILD)/files.f,tb_cl_pagebuf,--seed $(SEED) +cmp_pause=0)
	@echo "pagebuf: both readies high"
	$(call simulate,$(BUILD)/files.f,tb_cl_pagebuf,--seed $(SEED) +cmp_pause=0 +ref_low=0)

# A copy that gives the compress read the macro first must lose reference words to it
PRIORITY_LINE := assign ref_go[b]   = ref_hit[b] && !fill_hit[b];

.PHONY: mutant-priority
mutant-priority:
	mkdir -p $(BUILD)/mutant-priority
	grep -qF "$(PRIORITY_LINE)" $(ROOT)/rtl/cluster/cl_pagebuf.sv || { echo "pagebuf: the reference read's priority was not found"; exit 1; }
	sed -e 's/assign ref_go\[b\]   = ref_hit\[b\] && !fill_hit\[b\];/assign ref_go[b]   = ref_hit[b] \&\& !fill_hit[b] \&\& !cmp_hit[b];/' \
	    -e 's/assign cmp_go\[b\]   = cmp_hit\[b\] && !fill_hit\[b\] && !ref_hit\[b\];/assign cmp_go[b]   = cmp_hit[b] \&\& !fill_hit[b];/' \
	    $(ROOT)/rtl/cluster/cl_pagebuf.sv > $(BUILD)/mutant-priority/cl_pagebuf.sv
	test "$$(diff $(ROOT)/rtl/cluster/cl_pagebuf.sv $(BUILD)/mutant-priority/cl_pagebuf.sv | grep -c '^>')" = 2 \
	  || { echo "pagebuf: the copy does not swap the two grants"; exit 1; }
	printf '%s\n' $(HERE)/tb_cl_pagebuf.sv $(SUPPORT) $(BUILD)/mutant-priority/cl_pagebuf.sv > $(BUILD)/mutant-priority/files.f
	@echo "pagebuf: the buffer that reads for the compress stream first must fail"
	if $(call simulate,$(BUILD)/mutant-priority/files.f,tb_cl_pagebuf,--seed $(SEED) +cmp_pause=250) > $(BUILD)/mutant-priority/run.log 2>&1; then \
	  tail -n 5 $(BUILD)/mutant-priority/run.log; echo "pagebuf: the bench passes with the compress read first"; exit 1; \
	fi
	grep -m 1 "tb_cl_pagebuf: reference check failed" $(BUILD)/mutant-priority/run.log \
	  || { tail -n 20 $(BUILD)/mutant-priority/run.log; echo "pagebuf: the bench fails, but not on the reference check"; exit 1; }
	sed -n 's/^[0-9]* passed, \([0-9]*\) failed$$/pagebuf: the compress read first fails the reference check, with \1 failures in all/p' $(BUILD)/mutant-priority/run.log
