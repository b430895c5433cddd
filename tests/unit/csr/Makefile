# Core register unit test

HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)/../../..)
include $(ROOT)/tools/tools.mk

BUILD := $(ROOT)/build/unit/csr
CLOCK_GATE := $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv $(ROOT)/rtl/common/clock_gate.sv

.PHONY: test
test:
	mkdir -p $(BUILD)
	printf '%s\n' $(CLOCK_GATE) $(ROOT)/rtl/common/sync_bit.sv $(ROOT)/rtl/cluster/cl_csr.sv $(HERE)/tb_cl_csr.sv > $(BUILD)/files.f
	$(call simulate,$(BUILD)/files.f,tb_cl_csr,)

# Copies in which one counter reads its neighbour's upper half must each fail a counter check
NEIGHBOURS := 0:1 1:0 2:3 3:2 4:5 5:4 6:7 7:6 8:9 9:8

.PHONY: mutant-counter-index
mutant-counter-index:
	mkdir -p $(BUILD)/mutant
	@set -e; for pair in $(NEIGHBOURS); do \
	  counter=$${pair%:*}; other=$${pair#*:}; \
	  sed "s/assign counter\[i\] = {counter_high /assign counter[i] = {g_counter[(i == $$counter) ? $$other : i].counter_high /" \
	    $(ROOT)/rtl/cluster/cl_csr.sv > $(BUILD)/mutant/cl_csr.sv; \
	  grep -q "g_counter\[(i == $$counter) ? $$other : i\]" $(BUILD)/mutant/cl_csr.sv || { echo "csr: the counter read was not found"; exit 1; }; \
	  printf '%s\n' $(CLOCK_GATE) $(ROOT)/rtl/common/sync_bit.sv $(BUILD)/mutant/cl_csr.sv $(HERE)/tb_cl_csr.sv > $(BUILD)/mutant/files.f; \
	  echo "csr: counter $$counter reading the upper half of counter $$other must fail"; \
	  if $(call simulate,$(BUILD)/mutant/files.f,tb_cl_csr,) > $(BUILD)/mutant/run_$$counter.log 2>&1; then \
	    tail -n 3 $(BUILD)/mutant/run_$$counter.log; echo "csr: the bench passes with counter $$counter reading counter $$other"; exit 1; \
	  fi; \
	  grep -m 1 "tb_cl_csr: .* expected 0x" $(BUILD)/mutant/run_$$counter.log || { tail -n 20 $(BUILD)/mutant/run_$$counter.log; echo "csr: the bench fails, but not on a counter check"; exit 1; }; \
	done
	@echo "csr: every counter that reads its neighbour's upper half fails"

# A copy whose counter gates do not open on the reset must fail the reset checks
.PHONY: mutant-reset-gate
mutant-reset-gate:
	mkdir -p $(BUILD)/reset_gate
	sed 's/\.enable      (!rst_n || clear\[i\] ||/.enable      (clear[i] ||/' $(ROOT)/rtl/cluster/cl_csr.sv > $(BUILD)/reset_gate/cl_csr.sv
	test "$$(grep -c '(clear\[i\] ||' $(BUILD)/reset_gate/cl_csr.sv)" = 2 || { echo "csr: the gates' enables were not found"; exit 1; }
	printf '%s\n' $(CLOCK_GATE) $(ROOT)/rtl/common/sync_bit.sv $(BUILD)/reset_gate/cl_csr.sv $(HERE)/tb_cl_csr.sv > $(BUILD)/reset_gate/files.f
	@echo "csr: counters whose gates stay shut in reset must fail"
	@if $(call simulate,$(BUILD)/reset_gate/files.f,tb_cl_csr,) > $(BUILD)/reset_gate/run.log 2>&1; then \
	  tail -n 3 $(BUILD)/reset_gate/run.log; echo "csr: the bench passes with gates shut in reset"; exit 1; \
	fi
	@grep -m 2 "tb_cl_csr: .* expected 0x" $(BUILD)/reset_gate/run.log || { tail -n 20 $(BUILD)/reset_gate/run.log; echo "csr: the bench fails, but not on a counter check"; exit 1; }
	@echo "csr: counters whose gates stay shut in reset fail"
