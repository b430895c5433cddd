# Own sign-off checks beside the sign-off command

OWN_DIR := build/own
OWN_THREADS ?= 2

# Views of both levels
# These are the routed database's netlist, parasitics and DEF, or with OWN_STAGE=4_place a netlist and
# a placement estimate written from the placed database. The routed views are no prerequisites, so that
# a missing one fails in its check with the check's own message.
OWN_STAGE ?= final
ifeq ($(OWN_STAGE),final)
ENGINE_FINAL_NETLIST ?= $(ENGINE_PNR)/final.v
CLUSTER_FINAL_NETLIST ?= $(CLUSTER_PNR)/final.v
ENGINE_FINAL_SPEF ?= $(ENGINE_PNR)/final.spef
CLUSTER_FINAL_SPEF ?= $(CLUSTER_PNR)/final.spef
OWN_ENGINE_NETLIST := $(ENGINE_FINAL_NETLIST)
OWN_CLUSTER_NETLIST := $(CLUSTER_FINAL_NETLIST)
OWN_ENGINE_SPEF := $(ENGINE_FINAL_SPEF)
OWN_CLUSTER_SPEF := $(CLUSTER_FINAL_SPEF)
OWN_CLOCKS := propagated
OWN_ENGINE_VIEWS :=
OWN_CLUSTER_VIEWS :=
else
OWN_ENGINE_NETLIST := $(OWN_DIR)/$(OWN_STAGE)/engine.v
OWN_CLUSTER_NETLIST := $(OWN_DIR)/$(OWN_STAGE)/cluster.v
OWN_ENGINE_SPEF := $(OWN_DIR)/$(OWN_STAGE)/engine.spef
OWN_CLUSTER_SPEF := $(OWN_DIR)/$(OWN_STAGE)/cluster.spef
OWN_CLOCKS := ideal
OWN_ENGINE_VIEWS = $(OWN_ENGINE_NETLIST) $(OWN_ENGINE_SPEF)
OWN_CLUSTER_VIEWS = $(OWN_CLUSTER_NETLIST) $(OWN_CLUSTER_SPEF)
endif
OWN_ENGINE_DEF := $(ENGINE_PNR)/$(OWN_STAGE).def
OWN_CLUSTER_DEF := $(CLUSTER_PNR)/$(OWN_STAGE).def
OWN_STAGE_DIR := $(OWN_DIR)/$(OWN_STAGE)

OWN_CHECKS := own-scan-shift-engine own-scan-shift-cluster own-four-state-rtl own-four-state-synth \
              own-four-state-netlist own-four-state-netlist-900 own-flat-timing own-flat-timing-900 own-layout-engine own-layout-cluster own-cells-engine \
              own-cells-cluster
.PHONY: own-signoff $(OWN_CHECKS) test-own-checks

# Run every check, going on past a failing one with make -k own-signoff
own-signoff: $(OWN_CHECKS)

$(OWN_CHECKS) test-own-checks: private THREADS = $(OWN_THREADS)
$(OWN_STAGE_DIR)/%.v: private THREADS = $(OWN_THREADS)

# Netlist and wire estimate of a placed database, for work before the routed views exist
$(OWN_STAGE_DIR)/%.v $(OWN_STAGE_DIR)/%.spef: $(PNR_DIR)/%/$(OWN_STAGE).odb scripts/placed_views.tcl
	@mkdir -p $(@D)
	env LIBS="$(LIBS_SS) $(if $(filter cluster,$*),$(ENGINE_PNR)/cmp_engine_SS.lib)" DATABASE=$< PLATFORM_DIR=$(PLATFORM_DIR) \
	  NETLIST=$(OWN_STAGE_DIR)/$*.v SPEF=$(OWN_STAGE_DIR)/$*.spef \
	  $(call pnr_script,scripts/placed_views.tcl,$(OWN_STAGE_DIR)/$*.log) > /dev/null

# Scan shift through every chain, four at the engine and twenty at the cluster
own-scan-shift-engine: $(OWN_ENGINE_VIEWS)
	python3 scripts/scan_shift.py --level engine --netlist $(OWN_ENGINE_NETLIST) \
	  --chains $(ENGINE_PNR)/scan_chains.txt --chain-count 4 --out $(OWN_STAGE_DIR)/scan_engine \
	  --simulate '$(call simulate,{files},scan_shift_tb,$(SIM_GATE_OPTIONS) $(SIM_THREAD_OPTIONS))'

own-scan-shift-cluster: $(OWN_ENGINE_VIEWS) $(OWN_CLUSTER_VIEWS)
	python3 scripts/scan_shift.py --level cluster --netlist $(OWN_CLUSTER_NETLIST) --engine-netlist $(OWN_ENGINE_NETLIST) \
	  --chains $(CLUSTER_PNR)/scan_chains.txt --engine-chains $(ENGINE_PNR)/scan_chains.txt --chain-count 20 \
	  --out $(OWN_STAGE_DIR)/scan_cluster \
	  --simulate '$(call simulate,{files},scan_shift_tb,$(SIM_GATE_OPTIONS) $(SIM_THREAD_OPTIONS))'

# Control outputs known after both resets, from an unknown start, on the RTL and the netlists
own-four-state-rtl:
	python3 scripts/four_state.py --out $(OWN_DIR)/four_state_rtl \
	  --simulate '$(call simulate,{files},four_state_tb,$(SIM_THREAD_OPTIONS))'

own-four-state-synth:
	python3 scripts/four_state.py --netlist $(CLUSTER_SYN)/cmp_cluster.v $(ENGINE_SYN)/cmp_engine.v \
	  --out $(OWN_DIR)/four_state_synth \
	  --simulate '$(call simulate,{files},four_state_tb,$(SIM_GATE_OPTIONS) $(SIM_THREAD_OPTIONS))'

own-four-state-netlist: $(OWN_ENGINE_VIEWS) $(OWN_CLUSTER_VIEWS)
	python3 scripts/four_state.py --netlist $(OWN_CLUSTER_NETLIST) $(OWN_ENGINE_NETLIST) \
	  --out $(OWN_STAGE_DIR)/four_state \
	  --simulate '$(call simulate,{files},four_state_tb,$(SIM_GATE_OPTIONS) $(SIM_THREAD_OPTIONS))'

# The same at 900 MHz, with the core reset at that grade's minimum of 37 cycles (41.1 ns)
own-four-state-netlist-900: $(OWN_ENGINE_VIEWS) $(OWN_CLUSTER_VIEWS)
	python3 scripts/four_state.py --netlist $(OWN_CLUSTER_NETLIST) $(OWN_ENGINE_NETLIST) \
	  --out $(OWN_STAGE_DIR)/four_state_900 --core-reset-ns 41.107 \
	  --simulate '$(call simulate,{files},four_state_tb,$(SIM_GATE_OPTIONS) $(SIM_THREAD_OPTIONS) +core_period_ns=1.111 +core_reset_cycles=37)'

# Setup at SS and hold at FF across the hierarchy in both modes, and the skew at the engine boundary,
# with the functional constraints of each speed grade
own-flat-timing: $(OWN_ENGINE_VIEWS) $(OWN_CLUSTER_VIEWS)
	python3 scripts/flat_timing.py --engine-netlist $(OWN_ENGINE_NETLIST) --cluster-netlist $(OWN_CLUSTER_NETLIST) \
	  --engine-spef $(OWN_ENGINE_SPEF) --cluster-spef $(OWN_CLUSTER_SPEF) \
	  --libs-SS "$(LIBS_SS)" --libs-FF "$(LIBS_FF)" --clocks $(OWN_CLOCKS) --out $(OWN_STAGE_DIR)/flat_timing \
	  --command '$(call pnr_script,scripts/flat_timing.tcl,{log})'

own-flat-timing-900: $(OWN_ENGINE_VIEWS) $(OWN_CLUSTER_VIEWS)
	python3 scripts/flat_timing.py --engine-netlist $(OWN_ENGINE_NETLIST) --cluster-netlist $(OWN_CLUSTER_NETLIST) \
	  --engine-spef $(OWN_ENGINE_SPEF) --cluster-spef $(OWN_CLUSTER_SPEF) \
	  --libs-SS "$(LIBS_SS)" --libs-FF "$(LIBS_FF)" --clocks $(OWN_CLOCKS) --out $(OWN_STAGE_DIR)/flat_timing_900 \
	  --grade _900 --core-period 1111 --command '$(call pnr_script,scripts/flat_timing.tcl,{log})'

# Utilization of each level, the channels between the engines, and the spare cells' count and reach
own-layout-engine:
	python3 scripts/layout_targets.py engine $(OWN_ENGINE_DEF) --lef $(CHECK_LEFS) --settings flow/engine/settings.tcl

own-layout-cluster:
	python3 scripts/layout_targets.py cluster $(OWN_CLUSTER_DEF) --lef $(CHECK_LEFS) $(ENGINE_PNR)/cmp_engine.lef \
	  --settings flow/cluster/settings.tcl

# Withdrawn cells and the Vt mix of each level's netlist
own-cells-engine: $(OWN_ENGINE_VIEWS)
	@mkdir -p $(OWN_STAGE_DIR)
	$(CELL_REPORT) $(OWN_ENGINE_NETLIST) --level engine --report $(OWN_STAGE_DIR)/cells_engine.txt

own-cells-cluster: $(OWN_CLUSTER_VIEWS)
	@mkdir -p $(OWN_STAGE_DIR)
	$(CELL_REPORT) $(OWN_CLUSTER_NETLIST) --level cluster --report $(OWN_STAGE_DIR)/cells_cluster.txt

# Each check on good and broken inputs of its own
test-own-checks: libs
	python3 tests/scripts/test_own_checks.py --out $(OWN_DIR)/tests --libs-SS "$(LIBS_SS)" --libs-FF "$(LIBS_FF)" \
	  --simulate '$(call simulate,{files},{top},$(SIM_GATE_OPTIONS) $(SIM_THREAD_OPTIONS))' \
	  --timer '$(call pnr_script,scripts/flat_timing.tcl,{log})'

# Run them with the other script tests
test-scripts: test-own-checks
