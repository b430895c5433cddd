# Engine unit test

HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)/../../..)
include $(ROOT)/tools/tools.mk

BUILD := $(ROOT)/build/unit/engine
VECTORS := $(HERE)/vectors

SOURCES := $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv $(ROOT)/tests/models/ICGx5_ASAP7_75t_L.sv \
           $(ROOT)/rtl/macros/fakeregfile_128x64.sv \
           $(ROOT)/rtl/common/sram_1r1w_128x64.sv \
           $(ROOT)/rtl/common/clock_gate.sv \
           $(ROOT)/rtl/common/macro_clock_gate.sv \
           $(sort $(wildcard $(ROOT)/rtl/engine/*.sv)) \
           $(HERE)/tb_cmp_engine.sv

# Every run checks each packed word, verdict and drop total against the model
# Equal bucket and tag imply equal bytes at one candidate per bucket, where the
# tag holds every hash bit, so the compare of a candidate's first four bytes
# cannot fail there. At two candidates the tag is shorter and the proof must fail.
HASH_PROOF = yosys -p "read_slang $(ROOT)/rtl/engine/eng_hash.sv $(ROOT)/rtl/common/clock_gate.sv \
  $(HERE)/hash_unique.sv --top hash_unique -G CANDIDATES=$(1); prep -top hash_unique; flatten; \
  sat -seq 2 -prove-skip 1 -prove unique_hash 1 -set-init-zero -show-inputs -verify"

.PHONY: test vectors hash
test: hash
	mkdir -p $(BUILD)
	printf '%s\n' $(SOURCES) $(BUILD)/benches.sv > $(BUILD)/files.f
	printf 'module tb_cmp_engine_c1;\n  tb_cmp_engine #(.CANDIDATES(1)) bench ();\nendmodule\n' > $(BUILD)/benches.sv
	printf 'module tb_cmp_engine_c4;\n  tb_cmp_engine #(.CANDIDATES(4)) bench ();\nendmodule\n' >> $(BUILD)/benches.sv
	@echo "engine: one group a cycle without stalls"
	$(call simulate,$(BUILD)/files.f,tb_cmp_engine,+vectors=$(VECTORS)/c2 +pace=1)
	@echo "engine: gaps in the compress stream and credit stalls"
	$(call simulate,$(BUILD)/files.f,tb_cmp_engine,+vectors=$(VECTORS)/c2 +gap=150 +ref_gap=0 +credit=40 +page_gap=30 +seed=2)
	@echo "engine: flush in mid-page and an injected pass"
	$(call simulate,$(BUILD)/files.f,tb_cmp_engine,+vectors=$(VECTORS)/c2 +flush=3 +inject=6 +gap=50 +ref_gap=0 +credit=200 +seed=3)
	@echo "engine: one and four candidates per bucket"
	$(call simulate,$(BUILD)/files.f,tb_cmp_engine_c1,+vectors=$(VECTORS)/c1 +gap=100 +ref_gap=0 +credit=100 +seed=4)
	$(call simulate,$(BUILD)/files.f,tb_cmp_engine_c4,+vectors=$(VECTORS)/c4 +gap=100 +ref_gap=0 +credit=100 +seed=5)
	@echo "engine: a corrupted expected word must fail"
	if $(call simulate,$(BUILD)/files.f,tb_cmp_engine,+vectors=$(VECTORS)/c2 +corrupt=1) > $(BUILD)/corrupt.log 2>&1; then \
	  echo "engine: the corrupted word was not caught"; exit 1; \
	else \
	  grep -m 1 "expected pass" $(BUILD)/corrupt.log; echo "engine: the corrupted word was caught"; \
	fi

# Known miss: with random gaps in the reference stream as well, every page checks out, but the
# token bound fails, since the reference word queue covers only the lag of the cluster's page buffer
.PHONY: known-miss
known-miss:
	mkdir -p $(BUILD)
	printf '%s\n' $(SOURCES) $(BUILD)/benches.sv > $(BUILD)/files.f
	printf 'module tb_cmp_engine_c1;\n  tb_cmp_engine #(.CANDIDATES(1)) bench ();\nendmodule\n' > $(BUILD)/benches.sv
	printf 'module tb_cmp_engine_c4;\n  tb_cmp_engine #(.CANDIDATES(4)) bench ();\nendmodule\n' >> $(BUILD)/benches.sv
	@echo "engine: gaps in both streams and credit stalls"
	$(call simulate,$(BUILD)/files.f,tb_cmp_engine,+vectors=$(VECTORS)/c2 +gap=150 +credit=40 +page_gap=30 +seed=2)
	$(call simulate,$(BUILD)/files.f,tb_cmp_engine,+vectors=$(VECTORS)/c2 +flush=3 +inject=6 +gap=50 +credit=200 +seed=3)
	$(call simulate,$(BUILD)/files.f,tb_cmp_engine_c1,+vectors=$(VECTORS)/c1 +gap=100 +credit=100 +seed=4)
	$(call simulate,$(BUILD)/files.f,tb_cmp_engine_c4,+vectors=$(VECTORS)/c4 +gap=100 +credit=100 +seed=5)

hash:
	mkdir -p $(BUILD)
	@echo "engine: hash bucket and tag are unique at one candidate"
	$(call HASH_PROOF,1) > $(BUILD)/hash_c1.log 2>&1 || { tail -n 20 $(BUILD)/hash_c1.log; exit 1; }
	grep -m 1 "SUCCESS" $(BUILD)/hash_c1.log
	@echo "engine: hash bucket and tag must collide at two candidates"
	if $(call HASH_PROOF,2) > $(BUILD)/hash_c2.log 2>&1; then \
	  echo "engine: no collision found at two candidates"; exit 1; \
	else \
	  grep -m 1 "model found" $(BUILD)/hash_c2.log && echo "engine: the collision was found"; \
	fi

vectors:
	python3 $(HERE)/make_vectors.py $(VECTORS)/c2 --candidates 2 --pages 12 --seed 1
	python3 $(HERE)/make_vectors.py $(VECTORS)/c1 --candidates 1 --pages 6 --seed 2
	python3 $(HERE)/make_vectors.py $(VECTORS)/c4 --candidates 4 --pages 6 --seed 3
