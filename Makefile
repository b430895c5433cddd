# Keelback-CMP build

THREADS ?= 3
CANDIDATES ?= 1
FLOW_HOME ?= /opt/orfs/flow
export THREADS FLOW_HOME

include tools/tools.mk

STAGE := python3 scripts/stage.py
CELL_REPORT := python3 scripts/cell_report.py

# Restricted libraries, LVT, RVT and SLVT, then the macros
LIB_DIR := build/lib
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib
libs_at = $(foreach vt,LVT RVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,$(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_$(1).lib.gz)) $(MACRO_LIBS)
LIBS_SS := $(call libs_at,SS)
LIBS_TT := $(call libs_at,TT)
LIBS_FF := $(call libs_at,FF)
KIT_FILES := $(foreach vt,LVT RVT SLVT,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)_*_nldm_[0-9]*.lib*)) \
             $(KIT_LIB_DIR)/fakeram_256x128.lib $(KIT_LIB_DIR)/fakeregfile_128x64.lib \
             $(foreach vt,L R SL,$(wildcard $(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_*.lef))

# Functional constraints that synthesis and layout close against, those of the 900 MHz grade.
# The 800 MHz constraints (constraints/*_func.sdc) serve that grade's sign-off on the same layout.
ENGINE_SDC := constraints/engine_func_900.sdc
CLUSTER_SDC := constraints/cluster_func_900.sdc

# Synthesis folders, with engine trials of other CANDIDATES beside the chosen one
SYN_DIR := build/syn
ENGINE_SYN := $(SYN_DIR)/engine$(if $(filter-out 1,$(CANDIDATES)),-c$(CANDIDATES))
CLUSTER_SYN := $(SYN_DIR)/cluster
RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_ENGINE := $(sort $(wildcard rtl/engine/*.sv))
RTL_CLUSTER := $(sort $(wildcard rtl/cluster/*.sv))

.PHONY: all libs synth-engine synth-cluster cell-report test-scripts

all: cell-report

libs:
	@$(STAGE) $(LIB_DIR)/.stage.json \
	  --inputs scripts/derive_libs.py $(KIT_FILES) \
	  --outputs $(LIBS_SS) $(LIBS_TT) $(LIBS_FF) $(LIB_DIR)/cells.tsv \
	  -- python3 scripts/derive_libs.py --out $(LIB_DIR)

synth-engine: libs
	@$(STAGE) $(ENGINE_SYN)/.stage.json --log $(ENGINE_SYN)/synth.log \
	  --inputs $(SYNTH_INPUTS) $(RTL_COMMON) $(RTL_ENGINE) $(ENGINE_SDC) $(LIB_DIR)/SS.libs $(LIBS_SS) \
	  --outputs $(ENGINE_SYN)/cmp_engine.v \
	  --settings "$(SYNTH_VERSION)" \
	  -- $(call synthesize,engine,$(ENGINE_SYN),$(LIB_DIR)/SS.libs,$(ENGINE_SDC),CANDIDATES=$(CANDIDATES))

synth-cluster: libs
	@$(STAGE) $(CLUSTER_SYN)/.stage.json --log $(CLUSTER_SYN)/synth.log \
	  --inputs $(SYNTH_INPUTS) $(RTL_COMMON) $(RTL_ENGINE) $(RTL_CLUSTER) $(CLUSTER_SDC) $(LIB_DIR)/SS.libs $(LIBS_SS) \
	  --outputs $(CLUSTER_SYN)/cmp_cluster.v \
	  --settings "$(SYNTH_VERSION)" \
	  -- $(call synthesize,cluster,$(CLUSTER_SYN),$(LIB_DIR)/SS.libs,$(CLUSTER_SDC))

cell-report: synth-engine synth-cluster
	@$(CELL_REPORT) $(ENGINE_SYN)/cmp_engine.v --level engine \
	  --cells $(ENGINE_SYN)/cell_counts.tsv --report $(ENGINE_SYN)/cell_report.txt
	@$(CELL_REPORT) $(CLUSTER_SYN)/cmp_cluster.v --level cluster \
	  --cells $(CLUSTER_SYN)/cell_counts.tsv --report $(CLUSTER_SYN)/cell_report.txt

test-scripts: libs
	@python3 tests/scripts/test_cell_report.py

-include flow/flow.mk
-include signoff/own.mk
include eco/rev_b/rev_b.mk

# Every level to GDS and its hand-off views, then the sign-off command on each level at both speed grades and the
# project's own checks
# A release run passes SIGNOFF_ARGS="--release --record", which applies the release bars and records the figures
SIGNOFF_ARGS ?=
# Both levels at the 800 MHz grade, then at the 900 MHz grade, each cluster after its own grade's engine
SIGNOFF_CONFIGS := engine cluster engine_900 cluster_900
.PHONY: signoff
signoff: handoff layout-pictures
	mkdir -p build/signoff
	$(foreach config,$(SIGNOFF_CONFIGS),signoff run signoff/$(config).toml $(SIGNOFF_ARGS) --out build/signoff/$(config); echo $$? > build/signoff/$(config).status;)
	$(MAKE) -k own-signoff; echo $$? > build/signoff/own.status
	@echo "signoff: exit codes $(foreach config,$(SIGNOFF_CONFIGS),$(config) $$(cat build/signoff/$(config).status),) own checks $$(cat build/signoff/own.status)"
	@awk '$$0 != "0" { bad = 1 } END { exit bad || NR != $(words $(SIGNOFF_CONFIGS) own) }' \
	  $(foreach config,$(SIGNOFF_CONFIGS) own,build/signoff/$(config).status)

# Integration notes' figures from the build folder of a finished make signoff run and the commit it was made from
BUILD ?= build
.PHONY: integration-figures
integration-figures:
	@test -n "$(COMMIT)" || { echo "integration-figures: give COMMIT=hash of the build"; exit 1; }
	python3 scripts/integration_figures.py --build $(BUILD) --commit $(COMMIT) --out doc/integration_figures.rst

# Power by group and unit, and each macro port's duty and gating saving, from the sign-off runs in BUILD
POWER_OUT := $(BUILD)/power
POWER_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram_256x128.lib
.PHONY: power-reports
power-reports:
	mkdir -p $(POWER_OUT)
	python3 scripts/power_breakdown.py $(foreach run,engine cluster engine_900 cluster_900,--run $(run)=$(BUILD)/signoff/$(run)) \
	  --out $(POWER_OUT)/breakdown.rst --csv $(POWER_OUT)/breakdown.csv
	python3 scripts/port_duty.py $(BUILD)/signoff/engine --lib $(POWER_LIBS) --period-ns 1.25 \
	  --out $(POWER_OUT)/duty_engine.rst --csv $(POWER_OUT)/duty_engine.csv
	python3 scripts/port_duty.py $(BUILD)/signoff/engine_900 --lib $(POWER_LIBS) --period-ns 1.111 \
	  --out $(POWER_OUT)/duty_engine_900.rst --csv $(POWER_OUT)/duty_engine_900.csv
	python3 scripts/port_duty.py $(BUILD)/signoff/cluster --engine-folder $(BUILD)/signoff/engine --lib $(POWER_LIBS) \
	  --period-ns 1.25 --out $(POWER_OUT)/duty_cluster.rst --csv $(POWER_OUT)/duty_cluster.csv
	python3 scripts/port_duty.py $(BUILD)/signoff/cluster_900 --engine-folder $(BUILD)/signoff/engine_900 --lib $(POWER_LIBS) \
	  --period-ns 1.111 --out $(POWER_OUT)/duty_cluster_900.rst --csv $(POWER_OUT)/duty_cluster_900.csv

# Behind two one-beat pages, a page of literal runs must leave within 2,048 cycles of its first beat
SHORT_PAGES := build/short_pages
.PHONY: test-short-pages
test-short-pages:
	mkdir -p $(SHORT_PAGES)
	ls rtl/common/*.sv rtl/engine/*.sv rtl/cluster/*.sv rtl/macros/*.sv tb/models/*.sv tests/models/*.sv tb/token_decoder.sv tb/cmp_cluster_tb.sv \
	  > $(SHORT_PAGES)/files.f
	$(call simulate,$(SHORT_PAGES)/files.f,cmp_cluster_tb,+test=inject +seed=3 +period_ns=1.25 +cases=tests/cases/short_pages)
	$(call simulate,$(SHORT_PAGES)/files.f,cmp_cluster_tb,+test=inject +seed=3 +period_ns=1.111 +cases=tests/cases/short_pages)

# The testbench's reset runs at 900 MHz with the core reset at that grade's minimum of 37 cycles. The
# testbench itself holds 33, the 800 MHz minimum, so a copy with only that constant changed is run.
RESET_900 := build/reset_900
RESET_900_RUNS := core_reset:7 reset_min:9 reset_min:10 reset_min:11 reset_sweep:12
.PHONY: test-reset-900
test-reset-900:
	mkdir -p $(RESET_900)
	sed 's/localparam int RESET_CORE_MIN = 33;/localparam int RESET_CORE_MIN = 37;/' tb/cmp_cluster_tb.sv > $(RESET_900)/cmp_cluster_tb.sv
	grep -q "RESET_CORE_MIN = 37;" $(RESET_900)/cmp_cluster_tb.sv || { echo "reset-900: the core reset minimum was not found in the testbench"; exit 1; }
	test "$$(diff tb/cmp_cluster_tb.sv $(RESET_900)/cmp_cluster_tb.sv | grep -c '^[<>]')" = 2 || { echo "reset-900: the copy differs in more than one line"; exit 1; }
	ls rtl/common/*.sv rtl/engine/*.sv rtl/cluster/*.sv rtl/macros/*.sv tb/models/*.sv tests/models/*.sv tb/token_decoder.sv > $(RESET_900)/files.f
	echo $(abspath $(RESET_900))/cmp_cluster_tb.sv >> $(RESET_900)/files.f
	@set -e; for run in $(RESET_900_RUNS); do \
	  echo "reset-900: run $${run%:*}, seed $${run#*:}, 1.111 ns, core reset 37 cycles"; \
	  $(call simulate,$(RESET_900)/files.f,cmp_cluster_tb,+test=$${run%:*} +seed=$${run#*:} +period_ns=1.111) \
	    > $(RESET_900)/$${run%:*}_$${run#*:}.log 2>&1 || { tail -n 20 $(RESET_900)/$${run%:*}_$${run#*:}.log; exit 1; }; \
	  grep -q "^BENCH PASS" $(RESET_900)/$${run%:*}_$${run#*:}.log || { tail -n 20 $(RESET_900)/$${run%:*}_$${run#*:}.log; echo "reset-900: no BENCH PASS"; exit 1; }; \
	  grep -m 2 "reset released after\|both resets done" $(RESET_900)/$${run%:*}_$${run#*:}.log || true; \
	done
	@echo "reset-900: every reset run passes"

# Listed miss: after a second pass in back-to-back traffic an engine stays a pass behind, and its pages
# past the seven that share the pass's allowance leave more than 2,048 cycles after their first beat
LITERAL_INJECT := build/literal_inject
.PHONY: known-miss-literal-inject
known-miss-literal-inject:
	mkdir -p $(LITERAL_INJECT)
	ls rtl/common/*.sv rtl/engine/*.sv rtl/cluster/*.sv rtl/macros/*.sv tb/models/*.sv tests/models/*.sv tb/token_decoder.sv tb/cmp_cluster_tb.sv \
	  > $(LITERAL_INJECT)/files.f
	$(call simulate,$(LITERAL_INJECT)/files.f,cmp_cluster_tb,+test=inject +seed=3 +period_ns=1.111 +cases=tests/cases/literal_inject)

# Listed miss: with the compressed limit at 4,095 bytes, a stream of pages that pack to 255 words waits
# for ring credit, and the pages' latency passes 2,048 cycles
FULL_LIMIT := build/full_limit
.PHONY: known-miss-full-limit
known-miss-full-limit:
	mkdir -p $(FULL_LIMIT)
	ls rtl/common/*.sv rtl/engine/*.sv rtl/cluster/*.sv rtl/macros/*.sv tb/models/*.sv tests/models/*.sv tb/token_decoder.sv tb/cmp_cluster_tb.sv \
	  > $(FULL_LIMIT)/files.f
	$(call simulate,$(FULL_LIMIT)/files.f,cmp_cluster_tb,+test=inject +seed=3 +period_ns=1.111 +cases=tests/cases/full_limit)
