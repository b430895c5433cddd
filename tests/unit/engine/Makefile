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

# The reference lag rule that the engine's own assertion checks, which the bench keeps to
REF_LAG := $(shell sed -n 's/^ *localparam int REF_LAG = \([0-9]*\);/\1/p' $(ROOT)/rtl/engine/cmp_engine.sv)
WORDS := $(shell sed -n 's/^ *localparam int WORDS *= \([0-9]*\);/\1/p' $(ROOT)/rtl/engine/eng_decomp.sv)

.PHONY: test vectors hash files reference-lag mutant-word-queue
files:
	test -n "$(REF_LAG)" || { echo "engine: the reference lag rule was not found in the engine"; exit 1; }
	mkdir -p $(BUILD)
	printf '%s\n' $(SOURCES) $(BUILD)/benches.sv > $(BUILD)/files.f
	printf 'module tb_cmp_engine_c1;\n  tb_cmp_engine #(.CANDIDATES(1)) bench ();\nendmodule\n' > $(BUILD)/benches.sv
	printf 'module tb_cmp_engine_c4;\n  tb_cmp_engine #(.CANDIDATES(4)) bench ();\nendmodule\n' >> $(BUILD)/benches.sv

test: hash files
	@echo "engine: one group a cycle without stalls"
	$(call simulate,$(BUILD)/files.f,tb_cmp_engine,+vectors=$(VECTORS)/c2 +pace=1)
	@echo "engine: gaps in the compress stream and credit stalls"
	$(call simulate,$(BUILD)/files.f,tb_cmp_engine,+vectors=$(VECTORS)/c2 +gap=150 +ref_gap=0 +credit=40 +page_gap=30 +seed=2)
	@echo "engine: flush in mid-page and an injected pass"
	$(call simulate,$(BUILD)/files.f,tb_cmp_engine,+vectors=$(VECTORS)/c2 +flush=3 +inject=6 +gap=50 +ref_gap=0 +credit=200 +seed=3)
	@echo "engine: one and four candidates per bucket"
	$(call simulate,$(BUILD)/files.f,tb_cmp_engine_c1,+vectors=$(VECTORS)/c1 +gap=100 +ref_gap=0 +credit=100 +seed=4)
	$(call simulate,$(BUILD)/files.f,tb_cmp_engine_c4,+vectors=$(VECTORS)/c4 +gap=100 +ref_gap=0 +credit=100 +seed=5)
	@echo "engine: idle cycles in both streams, each reference stream up to 2,000 cycles late, within $(REF_LAG) cycles of lag"
	$(call simulate,$(BUILD)/files.f,tb_cmp_engine,+vectors=$(VECTORS)/c2 +gap=150 +ref_gap=100 +ref_lag=$(REF_LAG) +ref_start=2000 +credit=40 +page_gap=30 +seed=2)
	$(call simulate,$(BUILD)/files.f,tb_cmp_engine,+vectors=$(VECTORS)/c2 +flush=3 +inject=6 +gap=50 +ref_gap=100 +ref_lag=$(REF_LAG) +ref_start=2000 +credit=200 +seed=3)
	$(call simulate,$(BUILD)/files.f,tb_cmp_engine_c1,+vectors=$(VECTORS)/c1 +gap=100 +ref_gap=100 +ref_lag=$(REF_LAG) +ref_start=2000 +credit=100 +seed=4)
	$(call simulate,$(BUILD)/files.f,tb_cmp_engine_c4,+vectors=$(VECTORS)/c4 +gap=100 +ref_gap=100 +ref_lag=$(REF_LAG) +ref_start=2000 +credit=100 +seed=5)
	@echo "engine: every reference word held back to the lag limit, compress stream at pace"
	$(call simulate,$(BUILD)/files.f,tb_cmp_engine,+vectors=$(VECTORS)/c2 +pace=1 +ref_lag=$(REF_LAG) +ref_lazy=1)
	$(call simulate,$(BUILD)/files.f,tb_cmp_engine_c1,+vectors=$(VECTORS)/c1 +pace=1 +ref_lag=$(REF_LAG) +ref_lazy=1)
	$(call simulate,$(BUILD)/files.f,tb_cmp_engine_c4,+vectors=$(VECTORS)/c4 +pace=1 +ref_lag=$(REF_LAG) +ref_lazy=1)
	@echo "engine: a corrupted expected word must fail"
	if $(call simulate,$(BUILD)/files.f,tb_cmp_engine,+vectors=$(VECTORS)/c2 +corrupt=1) > $(BUILD)/corrupt.log 2>&1; then \
	  echo "engine: the corrupted word was not caught"; exit 1; \
	else \
	  grep -m 1 "expected pass" $(BUILD)/corrupt.log; echo "engine: the corrupted word was caught"; \
	fi

# Reference streams that break the lag rule must be reported by the rule's own assertion, ahead of
# any other: one held back 40 cycles, and one with random idle cycles and a late start but no limit
reference-lag: files
	@set -e; for run in "+ref_lag=40 +ref_lazy=1 +pace=1" "+gap=150 +ref_gap=100 +ref_start=2000 +credit=40 +seed=2"; do \
	  echo "engine: a reference stream that breaks the lag rule must fail ($$run)"; \
	  if $(call simulate,$(BUILD)/files.f,tb_cmp_engine,+vectors=$(VECTORS)/c2 $$run) > $(BUILD)/reference-lag.log 2>&1; then \
	    tail -n 5 $(BUILD)/reference-lag.log; echo "engine: the run passes"; exit 1; \
	  fi; \
	  grep -m 1 "Scope:" $(BUILD)/reference-lag.log | grep "\.reference_lag$$" \
	    || { grep -m 5 "Scope:\|ERROR" $(BUILD)/reference-lag.log; echo "engine: the run fails, but not first on the lag rule"; exit 1; }; \
	done
	@echo "engine: both streams that break the lag rule are reported by it"

# A copy of the decompressor with one word queue entry fewer must let the rebuild wait and miss the
# token bound when every reference word is held back to the lag limit
mutant-word-queue: files
	mkdir -p $(BUILD)/mutant-words
	test -n "$(WORDS)" || { echo "engine: the word queue size was not found in the decompressor"; exit 1; }
	sed 's/localparam int WORDS  = $(WORDS);/localparam int WORDS  = $(shell expr $(WORDS) - 1);/' \
	  $(ROOT)/rtl/engine/eng_decomp.sv > $(BUILD)/mutant-words/eng_decomp.sv
	grep -q 'localparam int WORDS  = $(shell expr $(WORDS) - 1);' $(BUILD)/mutant-words/eng_decomp.sv \
	  || { echo "engine: the copy has no smaller word queue"; exit 1; }
	printf '%s\n' $(filter-out $(ROOT)/rtl/engine/eng_decomp.sv,$(SOURCES)) $(BUILD)/benches.sv $(BUILD)/mutant-words/eng_decomp.sv \
	  > $(BUILD)/mutant-words/files.f
	@echo "engine: a word queue of $(shell expr $(WORDS) - 1) entries must fail with every reference word held back to the lag limit"
	if $(call simulate,$(BUILD)/mutant-words/files.f,tb_cmp_engine_c1,+vectors=$(VECTORS)/c1 +pace=1 +ref_lag=$(REF_LAG) +ref_lazy=1) \
	  > $(BUILD)/mutant-words/run.log 2>&1; then \
	  tail -n 5 $(BUILD)/mutant-words/run.log; echo "engine: the run passes with the smaller word queue"; exit 1; \
	fi
	grep -m 1 "\.token_bound$$" $(BUILD)/mutant-words/run.log \
	  || { tail -n 20 $(BUILD)/mutant-words/run.log; echo "engine: the run fails, but not on the token bound"; exit 1; }
	grep -m 1 "rebuild waited" $(BUILD)/mutant-words/run.log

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
