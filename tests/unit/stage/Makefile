# Staging ring unit test

HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)/../../..)
include $(ROOT)/tools/tools.mk

BUILD := $(ROOT)/build/unit/stage
SEED ?= 1

SUPPORT := $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv $(ROOT)/tests/models/ICGx5_ASAP7_75t_L.sv \
           $(ROOT)/rtl/common/clock_gate.sv \
           $(ROOT)/rtl/common/macro_clock_gate.sv \
           $(ROOT)/rtl/macros/fakeram_256x128.sv \
           $(ROOT)/rtl/common/sram_sp_256x128.sv

CAP_LINE := open[e][t] <= ((count[e][t] + 9'd1) != capacity[e][t]);

.PHONY: test mutant-cap mutant-assertions mutant-read-refusal
test:
	mkdir -p $(BUILD)
	printf '%s\n' $(HERE)/tb_cl_stage.sv $(SUPPORT) $(ROOT)/rtl/cluster/cl_stage.sv > $(BUILD)/files.f
	$(call simulate,$(BUILD)/files.f,tb_cl_stage,--seed $(SEED))

# A copy of the rings that keeps a pass open past its capacity must fail the capacity check
mutant-cap:
	mkdir -p $(BUILD)/mutant-cap
	sed "s/open\[e\]\[t\] <= ((count\[e\]\[t\] + 9'd1) != capacity\[e\]\[t\]);/open[e][t] <= 1'b1;/" \
	  $(ROOT)/rtl/cluster/cl_stage.sv > $(BUILD)/mutant-cap/cl_stage.sv
	grep -qF "$(CAP_LINE)" $(ROOT)/rtl/cluster/cl_stage.sv || { echo "stage: the capacity close was not found in the rings"; exit 1; }
	! grep -qF "$(CAP_LINE)" $(BUILD)/mutant-cap/cl_stage.sv || { echo "stage: the capacity close is still in the copy"; exit 1; }
	grep -qF "open[e][t] <= 1'b1;" $(BUILD)/mutant-cap/cl_stage.sv || { echo "stage: the copy keeps no pass open"; exit 1; }
	printf '%s\n' $(HERE)/tb_cl_stage.sv $(SUPPORT) $(BUILD)/mutant-cap/cl_stage.sv > $(BUILD)/mutant-cap/files.f
	@echo "stage: the rings without the capacity close must fail"
	if $(call simulate,$(BUILD)/mutant-cap/files.f,tb_cl_stage,--seed $(SEED)) > $(BUILD)/mutant-cap/run.log 2>&1; then \
	  tail -n 5 $(BUILD)/mutant-cap/run.log; echo "stage: the bench passes without the capacity close"; exit 1; \
	fi
	grep "tb_cl_stage: capacity check failed" $(BUILD)/mutant-cap/run.log || { tail -n 20 $(BUILD)/mutant-cap/run.log; echo "stage: the bench fails, but not on the capacity check"; exit 1; }
	sed -n 's/^[0-9]* passed, \([0-9]*\) failed$$/stage: the rings without the capacity close fail the capacity check, with \1 failures in all/p' $(BUILD)/mutant-cap/run.log

# A copy of the rings that refuses the emitter's read while two writes wait must fail the grant check
READ_LINE := assign read_go[m]    = read_hit;
REFUSAL_LINE := assign read_go[m]    = read_hit && (queue_waiting < 3'd2);

mutant-read-refusal:
	mkdir -p $(BUILD)/mutant-read-refusal
	sed "s/assign read_go\[m\]    = read_hit;/assign read_go[m]    = read_hit \&\& (queue_waiting < 3'd2);/" \
	  $(ROOT)/rtl/cluster/cl_stage.sv > $(BUILD)/mutant-read-refusal/cl_stage.sv
	grep -qF "$(READ_LINE)" $(ROOT)/rtl/cluster/cl_stage.sv || { echo "stage: the emitter's read was not found in the rings"; exit 1; }
	grep -qF "$(REFUSAL_LINE)" $(BUILD)/mutant-read-refusal/cl_stage.sv || { echo "stage: the copy does not refuse the read"; exit 1; }
	printf '%s\n' $(HERE)/tb_cl_stage.sv $(SUPPORT) $(BUILD)/mutant-read-refusal/cl_stage.sv > $(BUILD)/mutant-read-refusal/files.f
	@echo "stage: the rings that refuse a read while two writes wait must fail"
	if $(call simulate,$(BUILD)/mutant-read-refusal/files.f,tb_cl_stage,--seed $(SEED)) > $(BUILD)/mutant-read-refusal/run.log 2>&1; then \
	  tail -n 5 $(BUILD)/mutant-read-refusal/run.log; echo "stage: the bench passes with refused reads"; exit 1; \
	fi
	grep "tb_cl_stage: grant check failed" $(BUILD)/mutant-read-refusal/run.log || { tail -n 20 $(BUILD)/mutant-read-refusal/run.log; echo "stage: the bench fails, but not on the grant check"; exit 1; }
	grep "tb_cl_stage: gap check failed" $(BUILD)/mutant-read-refusal/run.log || { tail -n 20 $(BUILD)/mutant-read-refusal/run.log; echo "stage: the bench fails, but not on the gap check"; exit 1; }
	grep -m 2 "read .* words in .* cycles" $(BUILD)/mutant-read-refusal/run.log

# Copies in which each of the rings' own assertions trips in normal traffic must fail and name it
EDIT_ring_room := s/>= 9'd256)));/>= 9'd8)));/
EDIT_short_last := s/(word_bytes\[e\] != 5'd16)/(word_bytes[e] != 5'd15)/
EDIT_queue_room := s/<= 3'(QUEUE_DEPTH));/<= 3'd1);/
EDIT_read_after_write := s/entry_row\[q\] == ring_row/1'b1/

define assertion_mutant
	sed "$(EDIT_$(1))" $(ROOT)/rtl/cluster/cl_stage.sv > $(BUILD)/mutant-assertions/$(1).sv
	! cmp -s $(ROOT)/rtl/cluster/cl_stage.sv $(BUILD)/mutant-assertions/$(1).sv || { echo "stage: the $(1) condition was not found in the rings"; exit 1; }
	printf '%s\n' $(HERE)/tb_cl_stage.sv $(SUPPORT) $(BUILD)/mutant-assertions/$(1).sv > $(BUILD)/mutant-assertions/$(1).f
	@echo "stage: the rings with $(1) tripping must fail"
	if $(call simulate,$(BUILD)/mutant-assertions/$(1).f,tb_cl_stage,--seed $(SEED)) > $(BUILD)/mutant-assertions/$(1).log 2>&1; then \
	  tail -n 5 $(BUILD)/mutant-assertions/$(1).log; echo "stage: the run passes with $(1) tripping"; exit 1; \
	fi
	grep -m 1 "dut\..*\.$(1)$$" $(BUILD)/mutant-assertions/$(1).log || { tail -n 20 $(BUILD)/mutant-assertions/$(1).log; echo "stage: the run fails, but $(1) is not named"; exit 1; }

endef

mutant-assertions:
	mkdir -p $(BUILD)/mutant-assertions
	$(call assertion_mutant,ring_room)
	$(call assertion_mutant,short_last)
	$(call assertion_mutant,queue_room)
	$(call assertion_mutant,read_after_write)
