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

# Copies in which one counter reads its neighbour's upper half must each fail a counter check
NEIGHBOURS := 0:1 1:0 2:3 3:2 4:5 5:4 6:7 7:6 8:9 9:8

.PHONY: mutant-counter-index
mutant-counter-index:
	mkdir -p $(BUILD)/mutant
	@set -e; for pair in $(NEIGHBOURS); do \
	  counter=$${pair%:*}; other=$${pair#*:}; \
	  sed "s/assign counter\[i\] = {counter_high\[i\] /assign counter[i] = {counter_high[(i == $$counter) ? $$other : i] /" \
	    $(ROOT)/rtl/cluster/cl_csr.sv > $(BUILD)/mutant/cl_csr.sv; \
	  grep -q "(i == $$counter) ? $$other : i" $(BUILD)/mutant/cl_csr.sv || { echo "csr: the counter read was not found"; exit 1; }; \
	  printf '%s\n' $(ROOT)/rtl/common/sync_bit.sv $(BUILD)/mutant/cl_csr.sv $(HERE)/tb_cl_csr.sv > $(BUILD)/mutant/files.f; \
	  echo "csr: counter $$counter reading the upper half of counter $$other must fail"; \
	  if $(call simulate,$(BUILD)/mutant/files.f,tb_cl_csr,) > $(BUILD)/mutant/run_$$counter.log 2>&1; then \
	    tail -n 3 $(BUILD)/mutant/run_$$counter.log; echo "csr: the bench passes with counter $$counter reading counter $$other"; exit 1; \
	  fi; \
	  grep -m 1 "tb_cl_csr: .* expected 0x" $(BUILD)/mutant/run_$$counter.log || { tail -n 20 $(BUILD)/mutant/run_$$counter.log; echo "csr: the bench fails, but not on a counter check"; exit 1; }; \
	done
	@echo "csr: every counter that reads its neighbour's upper half fails"
