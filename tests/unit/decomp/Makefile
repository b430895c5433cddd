# Decompressor unit test

HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)/../../..)
include $(ROOT)/tools/tools.mk

BUILD := $(ROOT)/build/unit/decomp
SEED ?= 1
REF_GAP ?= 0
REF_LAG ?= 7

SOURCES := $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv $(ROOT)/tests/models/ICGx5_ASAP7_75t_L.sv \
           $(ROOT)/rtl/macros/fakeregfile_128x64.sv \
           $(ROOT)/rtl/common/sram_1r1w_128x64.sv \
           $(ROOT)/rtl/common/clock_gate.sv \
           $(ROOT)/rtl/common/macro_clock_gate.sv \
           $(sort $(wildcard $(ROOT)/rtl/engine/eng_decomp*.sv)) \
           $(HERE)/tb_eng_decomp.sv

# Run once with each pass's reference stream starting late, and once without,
# and check in both that the packer-paced passes never stall the packer
.PHONY: test
test:
	mkdir -p $(BUILD)
	python3 $(HERE)/make_vectors.py $(BUILD)/vectors --seed $(SEED)
	printf '%s\n' $(SOURCES) > $(BUILD)/files.f
	$(call simulate,$(BUILD)/files.f,tb_eng_decomp,--seed $(SEED) +vectors=$(BUILD)/vectors +ref_gap=$(REF_GAP) +ref_lag=$(REF_LAG))
	$(call simulate,$(BUILD)/files.f,tb_eng_decomp,--seed $(SEED) +vectors=$(BUILD)/vectors +ref_gap=0 +ref_lag=0)
	@echo "decomp: end records ahead of the reference stream"
	python3 $(HERE)/make_end_vectors.py $(BUILD)/end
	$(call simulate,$(BUILD)/files.f,tb_eng_decomp,--seed $(SEED) +vectors=$(BUILD)/end +ref_gap=0 +ref_lag=$(REF_LAG))
	$(call simulate,$(BUILD)/files.f,tb_eng_decomp,--seed $(SEED) +vectors=$(BUILD)/end +ref_gap=0 +ref_lag=0)

# Known miss: a token error that shows only at a pass's end holds the parser until that
# pass's verdict, and the packer-paced passes behind it stall the packer (design review D2)
.PHONY: known-miss
known-miss:
	mkdir -p $(BUILD)/hold
	python3 $(HERE)/make_hold_vectors.py $(BUILD)/hold/vectors
	printf '%s\n' $(SOURCES) > $(BUILD)/hold/files.f
	$(call simulate,$(BUILD)/hold/files.f,tb_eng_decomp,--seed 1 +vectors=$(BUILD)/hold/vectors +ref_gap=0 +ref_lag=0)

# A copy that compares end records as words must lose the verdict of a pass
# whose reference stream runs two words long
.PHONY: mutant-end-record
mutant-end-record:
	mkdir -p $(BUILD)/mutant
	python3 $(HERE)/make_end_vectors.py $(BUILD)/mutant/end
	sed 's/assign check_word *= check_go && !head_end;/assign check_word = check_go;/' $(ROOT)/rtl/engine/eng_decomp.sv > $(BUILD)/mutant/eng_decomp.sv
	grep -q 'assign check_word = check_go;' $(BUILD)/mutant/eng_decomp.sv || { echo "decomp: the word compare was not found in the decompressor"; exit 1; }
	printf '%s\n' $(filter-out $(ROOT)/rtl/engine/eng_decomp.sv,$(SOURCES)) $(BUILD)/mutant/eng_decomp.sv > $(BUILD)/mutant/files.f
	@echo "decomp: the decompressor that compares end records as words must fail"
	if $(call simulate,$(BUILD)/mutant/files.f,tb_eng_decomp,--seed $(SEED) +vectors=$(BUILD)/mutant/end +ref_gap=0 +ref_lag=$(REF_LAG)) > $(BUILD)/mutant/run.log 2>&1; then \
	  tail -n 5 $(BUILD)/mutant/run.log; echo "decomp: the bench passes with end records compared as words"; exit 1; \
	fi
	grep "(reference-514-words) gave tag" $(BUILD)/mutant/run.log || { tail -n 20 $(BUILD)/mutant/run.log; echo "decomp: the bench fails, but not on the verdict after the long reference stream"; exit 1; }
	sed -n 's/^[0-9]* passed, \([0-9]*\) failed$$/decomp: the decompressor that compares end records as words fails, with \1 failures in all/p' $(BUILD)/mutant/run.log
