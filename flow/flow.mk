# Layout of the engine and the cluster, from floorplan to GDS

PNR_DIR := build/pnr
ENGINE_PNR := $(PNR_DIR)/engine
CLUSTER_PNR := $(PNR_DIR)/cluster
PNR_THREADS ?= 4
OPENROAD ?= openroad

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TECH_LEF := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ENGINE_MACRO_LEFS := $(KIT_LEF_DIR)/fakeregfile_128x64.lef $(KIT_LEF_DIR)/fakeram_256x128.lef
CLUSTER_MACRO_LEFS := $(KIT_LEF_DIR)/fakeram_256x128.lef $(ENGINE_PNR)/cmp_engine.lef
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT ?= klayout
KLAYOUT_VERSION := $(shell $(KLAYOUT) -v 2>/dev/null)
FLOW_COMMON := $(ROUTER_HOOKS) flow/read_libraries.tcl flow/check_constraints.tcl flow/floorplan_queries.tcl flow/scan_flops.tcl \
               $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(PLATFORM_DIR)/setRC.tcl

# Stream a layout from its DEF, filling each cell from the layouts given
# $(call merge_gds,DEF,LEFS,CELL LAYOUTS,CELLS ALLOWED EMPTY,GDS)
merge_gds = $(KLAYOUT) -zz -r flow/merge_gds.py -rd design=$(1) -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
            -rd lefs="$(2)" -rd cells="$(3)" -rd allow_empty="$(4)" -rd out=$(5)

# Settings that every layout script of a level reads from its environment
# $(call layout_env,LEVEL,RESULTS,NETLIST,SDC,MACRO LEFS,LIBERTY FILES)
layout_env = env FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) RESULTS=$(2) NETLIST=$(3) SDC=$(4) \
             TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(5)" LIBS="$(6)"
engine_env = $(call layout_env,engine,$(ENGINE_PNR),$(ENGINE_SYN)/cmp_engine.v,$(ENGINE_SDC),$(ENGINE_MACRO_LEFS),$(1))
cluster_env = $(call layout_env,cluster,$(CLUSTER_PNR),$(CLUSTER_SYN)/cmp_cluster.v,$(CLUSTER_SDC),$(CLUSTER_MACRO_LEFS),$(1))

# Run one layout script as a stage that is redone when the content of its inputs changes
# $(call layout_stage,FOLDER,NAME,SCRIPT,ENVIRONMENT,INPUTS,OUTPUTS)
layout_stage = $(STAGE) $(1)/.$(2).json \
               --inputs $(FLOW_COMMON) $(3) $(5) --outputs $(6) --settings "$(PNR_VERSION)" \
               -- $(4) $(call pnr_script,$(3),$(1)/$(2).log)

LAYOUT_TARGETS := floorplan-engine place-engine route-check-engine ir-engine abstract-engine \
                  cts-engine global-route-engine route-engine eco-engine finish-engine \
                  floorplan-cluster ir-floorplan-cluster place-cluster route-check-cluster ir-cluster \
                  cts-cluster global-route-cluster route-cluster eco-cluster finish-cluster abstract-cluster \
                  netlists-engine netlists-cluster
.PHONY: $(LAYOUT_TARGETS) power-sources-cluster gds-engine gds-cluster handoff pictures layout-pictures check-floorplan check-floorplan-engine check-floorplan-cluster zone-fill-cluster zone-fill-cluster-final

# Give each layout run its own thread count, which synthesis before it does not inherit
$(LAYOUT_TARGETS) handoff: private THREADS = $(PNR_THREADS)

# Engine

floorplan-engine: synth-engine
	$(call layout_stage,$(ENGINE_PNR),1_floorplan,flow/engine/floorplan.tcl,$(call engine_env,$(LIBS_SS)),\
	  flow/engine/settings.tcl $(ENGINE_SYN)/cmp_engine.v $(ENGINE_MACRO_LEFS) $(LIBS_SS),\
	  $(ENGINE_PNR)/1_floorplan.odb $(ENGINE_PNR)/1_floorplan.def)
	$(call layout_stage,$(ENGINE_PNR),2_grid,flow/engine/grid.tcl,$(call engine_env,$(LIBS_SS)),\
	  flow/engine/settings.tcl $(ENGINE_PNR)/1_floorplan.odb,\
	  $(ENGINE_PNR)/2_grid.odb $(ENGINE_PNR)/2_grid.def)
	$(call layout_stage,$(ENGINE_PNR),3_scan,flow/scan_swap.tcl,$(call engine_env,$(LIBS_SS)),\
	  flow/engine/settings.tcl $(ENGINE_PNR)/2_grid.odb,\
	  $(ENGINE_PNR)/3_scan.odb $(ENGINE_PNR)/3_scan.def)

place-engine: floorplan-engine
	$(call layout_stage,$(ENGINE_PNR),4_place,flow/place.tcl,$(call engine_env,$(LIBS_SS)),\
	  flow/engine/settings.tcl flow/scan_stitch.tcl flow/spares.tcl $(ENGINE_SDC) /opt/signoff/sdc.tcl $(ENGINE_PNR)/3_scan.odb,\
	  $(ENGINE_PNR)/4_place.odb $(ENGINE_PNR)/4_place.def $(ENGINE_PNR)/scan_chains.txt)

# Clock tree, routes, ECO and the finished layout, each stage timed at both corners
engine_back_env = $(call engine_env,$(LIBS_SS)) LIBS_FAST="$(LIBS_FF)"
ENGINE_BACK_INPUTS := flow/back_end.tcl flow/engine/settings.tcl $(ENGINE_SDC) /opt/signoff/sdc.tcl $(LIBS_SS) $(LIBS_FF)

cts-engine: place-engine
	$(call layout_stage,$(ENGINE_PNR),5_cts,flow/cts.tcl,$(engine_back_env),\
	  $(ENGINE_BACK_INPUTS) $(ENGINE_PNR)/4_place.odb,\
	  $(ENGINE_PNR)/5_cts.odb)

global-route-engine: cts-engine
	$(call layout_stage,$(ENGINE_PNR),6_global_route,flow/global_route.tcl,$(engine_back_env),\
	  $(ENGINE_BACK_INPUTS) $(ENGINE_PNR)/5_cts.odb,\
	  $(ENGINE_PNR)/6_global_route.odb)

route-engine: global-route-engine
	$(call layout_stage,$(ENGINE_PNR),7_route,flow/route.tcl,$(engine_back_env),\
	  $(ENGINE_BACK_INPUTS) $(PLATFORM_DIR)/rcx_patterns.rules $(ENGINE_PNR)/6_global_route.odb,\
	  $(ENGINE_PNR)/7_route.odb)

eco-engine: route-engine
	$(call layout_stage,$(ENGINE_PNR),8_eco,flow/eco.tcl,$(engine_back_env),\
	  $(ENGINE_BACK_INPUTS) $(PLATFORM_DIR)/rcx_patterns.rules $(ENGINE_PNR)/7_route.odb,\
	  $(ENGINE_PNR)/8_eco.odb)

finish-engine: eco-engine
	$(call layout_stage,$(ENGINE_PNR),final,flow/finish.tcl,$(engine_back_env),\
	  $(ENGINE_BACK_INPUTS) $(PLATFORM_DIR)/rcx_patterns.rules $(ENGINE_PNR)/8_eco.odb,\
	  $(ENGINE_PNR)/final.odb $(ENGINE_PNR)/final.def $(ENGINE_PNR)/final.v $(ENGINE_PNR)/final.spef)
	@$(CELL_REPORT) $(ENGINE_PNR)/final.v --level engine --report $(ENGINE_PNR)/final_cells.txt

# Stream the layout with the kit's cells, since the register files have no layout of their own
gds-engine: finish-engine
	@$(STAGE) $(ENGINE_PNR)/.gds.json --log $(ENGINE_PNR)/gds.log \
	  --inputs flow/merge_gds.py $(ENGINE_PNR)/final.def $(TECH_LEF) $(CELL_LEFS) $(ENGINE_MACRO_LEFS) $(KIT_GDS) \
	  --outputs $(ENGINE_PNR)/final.gds --settings "$(KLAYOUT_VERSION)" \
	  -- $(call merge_gds,$(ENGINE_PNR)/final.def,$(TECH_LEF) $(CELL_LEFS) $(ENGINE_MACRO_LEFS),$(KIT_GDS),fakeregfile_.*,$(ENGINE_PNR)/final.gds)

route-check-engine: place-engine
	$(call layout_stage,$(ENGINE_PNR),5_route_check,flow/route_check.tcl,$(call engine_env,$(LIBS_SS)),\
	  flow/engine/settings.tcl $(ENGINE_SDC) $(ENGINE_PNR)/4_place.odb,\
	  $(ENGINE_PNR)/5_route_check.odb)

ir-engine: place-engine
	$(call layout_stage,$(ENGINE_PNR),ir,flow/engine/ir.tcl,$(call engine_env,$(LIBS_SS)),\
	  flow/engine/settings.tcl $(ENGINE_SDC) $(ENGINE_PNR)/4_place.odb,\
	  $(ENGINE_PNR)/power_mw.txt)

# Write the timing views from the functional constraints without their driving cells, because
# write_timing_model would count the clock port's driver into every arc
# $(call view_sdc,FOLDER,SOURCE,TARGET)
view_sdc = $(STAGE) $(1)/.view_sdc.json --inputs scripts/view_sdc.py $(2) --outputs $(3) \
           -- python3 scripts/view_sdc.py $(2) $(3)
ENGINE_VIEW_SDC := $(ENGINE_PNR)/cmp_engine_func_views.sdc

# Write each corner's timing view in a session of its own, since one session with several corners
# mixes their clock-to-output times, and beside it the clock arrival at the port registers, which the
# cluster's tree balances against its own
engine_model = $(call layout_stage,$(ENGINE_PNR),timing_model_$(1),flow/engine/timing_model.tcl,$(call engine_env,$(LIBS_$(1))) CORNER=$(1),\
	  flow/back_end.tcl $(ENGINE_SDC) /opt/signoff/sdc.tcl $(ENGINE_PNR)/final.odb $(ENGINE_PNR)/final.spef $(LIBS_$(1)),\
	  $(ENGINE_PNR)/cmp_engine_$(1).lib $(ENGINE_PNR)/cmp_engine_$(1).clock)

abstract-engine: finish-engine
	$(call layout_stage,$(ENGINE_PNR),abstract,flow/engine/abstract.tcl,$(call engine_env,$(LIBS_SS)),\
	  $(ENGINE_PNR)/final.odb,\
	  $(ENGINE_PNR)/cmp_engine.lef)
	@$(call view_sdc,$(ENGINE_PNR),$(ENGINE_SDC),$(ENGINE_VIEW_SDC))
	$(call engine_model,SS)
	$(call engine_model,TT)
	$(call engine_model,FF)

# Write the final netlist with and without the cells that have no signal pin (taps, fillers, decaps)
# $(call final_netlist,FOLDER,SCRIPT,NAME)
final_netlist = $(STAGE) $(1)/.$(3).json --inputs $(2) $(1)/final.odb --outputs $(1)/$(3).v --settings "$(PNR_VERSION)" \
	  -- env DATABASE=$(1)/final.odb NETLIST=$(1)/$(3).v $(call pnr_script,$(2),$(1)/$(3).log)

netlists-engine: finish-engine
	$(call final_netlist,$(ENGINE_PNR),flow/write_netlist.tcl,cmp_engine)
	$(call final_netlist,$(ENGINE_PNR),flow/physical_netlist.tcl,cmp_engine_physical)

# Cluster, placed with the finished engine's views

floorplan-cluster: synth-cluster abstract-engine
	$(call layout_stage,$(CLUSTER_PNR),1_floorplan,flow/cluster/floorplan.tcl,$(call cluster_env,$(LIBS_SS) $(ENGINE_PNR)/cmp_engine_SS.lib),\
	  flow/cluster/settings.tcl $(CLUSTER_SYN)/cmp_cluster.v $(CLUSTER_MACRO_LEFS) $(LIBS_SS) $(ENGINE_PNR)/cmp_engine_SS.lib,\
	  $(CLUSTER_PNR)/1_floorplan.odb $(CLUSTER_PNR)/1_floorplan.def)
	$(call layout_stage,$(CLUSTER_PNR),2_grid,flow/cluster/grid.tcl,$(call cluster_env,$(LIBS_SS) $(ENGINE_PNR)/cmp_engine_SS.lib),\
	  flow/cluster/settings.tcl $(CLUSTER_PNR)/1_floorplan.odb,\
	  $(CLUSTER_PNR)/2_grid.odb $(CLUSTER_PNR)/2_grid.def)
	$(call layout_stage,$(CLUSTER_PNR),3_scan,flow/scan_swap.tcl,$(call cluster_env,$(LIBS_SS) $(ENGINE_PNR)/cmp_engine_SS.lib),\
	  flow/cluster/settings.tcl $(CLUSTER_PNR)/2_grid.odb,\
	  $(CLUSTER_PNR)/3_scan.odb $(CLUSTER_PNR)/3_scan.def)

# Size the M8 and M9 straps from the drop of the first floorplan, where the engines and buffers draw alone
ir-floorplan-cluster: floorplan-cluster ir-engine
	$(call layout_stage,$(CLUSTER_PNR),ir_floorplan,flow/cluster/ir.tcl,$(call cluster_env,$(LIBS_SS) $(ENGINE_PNR)/cmp_engine_SS.lib) IR_STAGE=2_grid ENGINE_POWER=$(ENGINE_PNR)/power_mw.txt,\
	  flow/cluster/settings.tcl $(CLUSTER_SDC) $(CLUSTER_PNR)/2_grid.odb $(ENGINE_PNR)/power_mw.txt,\
	  $(CLUSTER_PNR)/power_sources.toml)

place-cluster: floorplan-cluster
	$(call layout_stage,$(CLUSTER_PNR),4_place,flow/place.tcl,$(call cluster_env,$(LIBS_SS) $(ENGINE_PNR)/cmp_engine_SS.lib),\
	  flow/cluster/settings.tcl flow/scan_stitch.tcl flow/spares.tcl $(CLUSTER_SDC) /opt/signoff/sdc.tcl $(CLUSTER_PNR)/3_scan.odb,\
	  $(CLUSTER_PNR)/4_place.odb $(CLUSTER_PNR)/4_place.def $(CLUSTER_PNR)/scan_chains.txt)

# Clock tree, routes, ECO and the finished layout, with the finished engine's views at both corners
cluster_back_env = $(call cluster_env,$(LIBS_SS) $(ENGINE_PNR)/cmp_engine_SS.lib) LIBS_FAST="$(LIBS_FF) $(ENGINE_PNR)/cmp_engine_FF.lib"
CLUSTER_BACK_INPUTS := flow/back_end.tcl flow/cluster/settings.tcl $(CLUSTER_SDC) /opt/signoff/sdc.tcl \
                       $(LIBS_SS) $(LIBS_FF) $(ENGINE_PNR)/cmp_engine_SS.lib $(ENGINE_PNR)/cmp_engine_FF.lib
ENGINE_CLOCK_VIEWS := $(ENGINE_PNR)/cmp_engine_SS.clock $(ENGINE_PNR)/cmp_engine_FF.clock

cts-cluster: place-cluster
	$(call layout_stage,$(CLUSTER_PNR),5_cts,flow/cts.tcl,$(cluster_back_env),\
	  $(CLUSTER_BACK_INPUTS) $(ENGINE_CLOCK_VIEWS) $(CLUSTER_PNR)/4_place.odb,\
	  $(CLUSTER_PNR)/5_cts.odb)

global-route-cluster: cts-cluster
	$(call layout_stage,$(CLUSTER_PNR),6_global_route,flow/global_route.tcl,$(cluster_back_env),\
	  $(CLUSTER_BACK_INPUTS) $(CLUSTER_PNR)/5_cts.odb,\
	  $(CLUSTER_PNR)/6_global_route.odb)

route-cluster: global-route-cluster
	$(call layout_stage,$(CLUSTER_PNR),7_route,flow/route.tcl,$(cluster_back_env),\
	  $(CLUSTER_BACK_INPUTS) $(PLATFORM_DIR)/rcx_patterns.rules $(CLUSTER_PNR)/6_global_route.odb,\
	  $(CLUSTER_PNR)/7_route.odb)

eco-cluster: route-cluster
	$(call layout_stage,$(CLUSTER_PNR),8_eco,flow/eco.tcl,$(cluster_back_env),\
	  $(CLUSTER_BACK_INPUTS) $(PLATFORM_DIR)/rcx_patterns.rules $(CLUSTER_PNR)/7_route.odb,\
	  $(CLUSTER_PNR)/8_eco.odb)

finish-cluster: eco-cluster
	$(call layout_stage,$(CLUSTER_PNR),final,flow/finish.tcl,$(cluster_back_env),\
	  $(CLUSTER_BACK_INPUTS) $(ENGINE_CLOCK_VIEWS) $(PLATFORM_DIR)/rcx_patterns.rules $(CLUSTER_PNR)/8_eco.odb,\
	  $(CLUSTER_PNR)/final.odb $(CLUSTER_PNR)/final.def $(CLUSTER_PNR)/final.v $(CLUSTER_PNR)/final.spef)
	@$(CELL_REPORT) $(CLUSTER_PNR)/final.v --level cluster --report $(CLUSTER_PNR)/final_cells.txt

# Stream the layout with the kit's cells and the engine's own stream, since the buffers have no layout
gds-cluster: finish-cluster gds-engine
	@$(STAGE) $(CLUSTER_PNR)/.gds.json --log $(CLUSTER_PNR)/gds.log \
	  --inputs flow/merge_gds.py $(CLUSTER_PNR)/final.def $(TECH_LEF) $(CELL_LEFS) $(CLUSTER_MACRO_LEFS) $(ENGINE_PNR)/final.gds $(KIT_GDS) \
	  --outputs $(CLUSTER_PNR)/final.gds --settings "$(KLAYOUT_VERSION)" \
	  -- $(call merge_gds,$(CLUSTER_PNR)/final.def,$(TECH_LEF) $(CELL_LEFS) $(CLUSTER_MACRO_LEFS),$(ENGINE_PNR)/final.gds $(KIT_GDS),fake.*,$(CLUSTER_PNR)/final.gds)

# Cluster abstract and one timing view a corner for the chip, each in a session of its own
CLUSTER_VIEW_SDC := $(CLUSTER_PNR)/cmp_cluster_func_views.sdc
cluster_model = $(call layout_stage,$(CLUSTER_PNR),timing_model_$(1),flow/timing_model.tcl,\
	  $(call layout_env,cluster,$(CLUSTER_PNR),$(CLUSTER_SYN)/cmp_cluster.v,$(CLUSTER_VIEW_SDC),$(CLUSTER_MACRO_LEFS),$(LIBS_$(1)) $(ENGINE_PNR)/cmp_engine_$(1).lib) CORNER=$(1) TOP=cmp_cluster,\
	  flow/back_end.tcl $(CLUSTER_VIEW_SDC) /opt/signoff/sdc.tcl $(CLUSTER_PNR)/final.odb $(CLUSTER_PNR)/final.spef $(LIBS_$(1)) $(ENGINE_PNR)/cmp_engine_$(1).lib,\
	  $(CLUSTER_PNR)/cmp_cluster_$(1).lib)

abstract-cluster: finish-cluster abstract-engine
	$(call layout_stage,$(CLUSTER_PNR),abstract,flow/cluster/abstract.tcl,$(call cluster_env,$(LIBS_SS) $(ENGINE_PNR)/cmp_engine_SS.lib),\
	  $(CLUSTER_PNR)/final.odb,\
	  $(CLUSTER_PNR)/cmp_cluster.lef)
	@$(call view_sdc,$(CLUSTER_PNR),$(CLUSTER_SDC),$(CLUSTER_VIEW_SDC))
	$(call cluster_model,SS)
	$(call cluster_model,TT)
	$(call cluster_model,FF)

netlists-cluster: finish-cluster
	$(call final_netlist,$(CLUSTER_PNR),flow/write_netlist.tcl,cmp_cluster)
	$(call final_netlist,$(CLUSTER_PNR),flow/physical_netlist.tcl,cmp_cluster_physical)

# List of a level's spare cells by kind and place, for the metal revisions that use them
# $(call spare_list,LEVEL,FOLDER,TOP,BLOCK LEFS)
spare_list = $(STAGE) $(2)/.spares.json --inputs scripts/layout_targets.py scripts/check_floorplan.py scripts/check_common.py \
	  $(2)/final.def flow/$(1)/settings.tcl $(CHECK_LEFS) $(4) --outputs $(2)/$(3)_spares.csv \
	  -- python3 scripts/layout_targets.py $(1) $(2)/final.def --lef $(CHECK_LEFS) $(4) --settings flow/$(1)/settings.tcl \
	  --spare-list $(2)/$(3)_spares.csv

.PHONY: spares-engine spares-cluster
spares-engine: finish-engine
	@$(call spare_list,engine,$(ENGINE_PNR),cmp_engine)

spares-cluster: finish-cluster abstract-engine
	@$(call spare_list,cluster,$(CLUSTER_PNR),cmp_cluster,$(ENGINE_PNR)/cmp_engine.lef)

# Hand-off views of a level, each with the stage record that made it, or - for a checked-in file
# $(call level_views,LEVEL,TOP,FOLDER)
level_views = --view $(1)/$(2).gds $(3)/final.gds $(3)/.gds.json \
	--view $(1)/$(2).lef $(3)/$(2).lef $(3)/.abstract.json \
	$(foreach corner,SS TT FF,--view $(1)/$(2)_$(corner).lib $(3)/$(2)_$(corner).lib $(3)/.timing_model_$(corner).json) \
	--view $(1)/$(2).v $(3)/$(2).v $(3)/.$(2).json \
	--view $(1)/$(2)_physical.v $(3)/$(2)_physical.v $(3)/.$(2)_physical.json \
	--view $(1)/$(2).spef $(3)/final.spef $(3)/.final.json \
	--view $(1)/$(2).def $(3)/final.def $(3)/.final.json \
	--view $(1)/$(2)_func.sdc constraints/$(1)_func.sdc - \
	--view $(1)/$(2)_func_900.sdc constraints/$(1)_func_900.sdc - \
	--view $(1)/$(2)_shift.sdc constraints/$(1)_shift.sdc - \
	--view $(1)/$(2)_func_views.sdc $(3)/$(2)_func_views.sdc $(3)/.view_sdc.json \
	--view $(1)/$(2)_spares.csv $(3)/$(2)_spares.csv $(3)/.spares.json \
	--note "$(1)/$(2).v" "Without the cells that have no signal pin (taps, fillers, decaps)" \
	--note "$(1)/$(2)_physical.v" "Every cell, taps, fillers and decaps included, with supply pins" \
	--note "$(1)/$(2)_func.sdc" "Functional constraints of the 800 MHz grade" \
	--note "$(1)/$(2)_func_900.sdc" "Functional constraints of the 900 MHz grade, which the layout is closed against" \
	--note "$(1)/$(2)_func_views.sdc" "Functional constraints of the 900 MHz grade without set_driving_cell, from which the timing models are written" \
	--note "$(1)/$(2)_spares.csv" "Spare cells by group, function and place (cell centre in um), and whether each is unused, used or a tie"

# The macros' Liberty is typical only, and the derived libraries list the same file at every corner
TYPICAL_NOTE = Estimate at every corner: rests on the typical-only Liberty of $(1), which serves SS, TT and FF alike
SPEF_NOTE := One extraction with the kit's only rule file (rcx_patterns.rules) serves SS, TT and FF

# Gather both levels' views and the manifest, then load them in a fresh session and time the cluster on them
HANDOFF := build/handoff
handoff: gds-engine abstract-engine netlists-engine spares-engine gds-cluster abstract-cluster netlists-cluster spares-cluster
	python3 scripts/handoff.py --out $(HANDOFF) \
	  $(call level_views,engine,cmp_engine,$(ENGINE_PNR)) \
	  $(call level_views,cluster,cmp_cluster,$(CLUSTER_PNR)) \
	  --note "engine/*.lib" "$(call TYPICAL_NOTE,the register files (fakeregfile_128x64))" \
	  --note "cluster/*.lib" "$(call TYPICAL_NOTE,the page and staging buffers (fakeram_256x128) and of the engines' register files (fakeregfile_128x64))" \
	  --note "*.spef" "$(SPEF_NOTE)" \
	  --note "engine/cmp_engine.gds" "The register files are empty cells, because the kit has no layout for them" \
	  --note "cluster/cmp_cluster.gds" "With the four engines' layout merged in. The buffers and register files are empty cells, because the kit has no layout for them"
	env HANDOFF=$(HANDOFF) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(KIT_LEF_DIR)/fakeram_256x128.lef" \
	  LIBS_SS="$(LIBS_SS)" LIBS_TT="$(LIBS_TT)" LIBS_FF="$(LIBS_FF)" \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -log $(PNR_DIR)/check_views.log -exit flow/check_views.tcl
	@echo "handoff: views of both levels and manifest.csv in $(HANDOFF), checked in $(PNR_DIR)/check_views.log"

route-check-cluster: place-cluster
	$(call layout_stage,$(CLUSTER_PNR),5_route_check,flow/route_check.tcl,$(call cluster_env,$(LIBS_SS) $(ENGINE_PNR)/cmp_engine_SS.lib),\
	  flow/cluster/settings.tcl $(CLUSTER_SDC) $(CLUSTER_PNR)/4_place.odb,\
	  $(CLUSTER_PNR)/5_route_check.odb)

ir-cluster: place-cluster ir-engine
	$(call layout_stage,$(CLUSTER_PNR),ir,flow/cluster/ir.tcl,$(call cluster_env,$(LIBS_SS) $(ENGINE_PNR)/cmp_engine_SS.lib) IR_STAGE=4_place ENGINE_POWER=$(ENGINE_PNR)/power_mw.txt,\
	  flow/cluster/settings.tcl $(CLUSTER_SDC) $(CLUSTER_PNR)/4_place.odb $(ENGINE_PNR)/power_mw.txt,\
	  $(CLUSTER_PNR)/power_sources.toml)

# Write the cluster's feed points into its sign-off settings, after the outline or the grid changes
power-sources-cluster: ir-cluster
	python3 scripts/power_sources.py $(CLUSTER_PNR)/power_sources.toml signoff/cluster_layout.toml

# Pictures of both placements, drawn by the open tools, where narrower ones leave the cluster's cells out

pictures: place-engine place-cluster
	env TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(ENGINE_MACRO_LEFS)" PICTURE_WIDTH=1800 \
	  PICTURE_DEF=$(CURDIR)/$(ENGINE_PNR)/4_place.def PICTURE=$(CURDIR)/$(PNR_DIR)/engine_place.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl
	env TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(CLUSTER_MACRO_LEFS)" PICTURE_WIDTH=1800 \
	  PICTURE_DEF=$(CURDIR)/$(CLUSTER_PNR)/4_place.def PICTURE=$(CURDIR)/$(PNR_DIR)/cluster_place.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl

# Pictures of both finished layouts for the documents
layout-pictures: finish-engine finish-cluster
	env TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(ENGINE_MACRO_LEFS)" PICTURE_WIDTH=800 \
	  PICTURE_DEF=$(CURDIR)/$(ENGINE_PNR)/final.def PICTURE=$(CURDIR)/doc/images/engine_layout.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl
	env TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(CLUSTER_MACRO_LEFS)" PICTURE_WIDTH=800 \
	  PICTURE_DEF=$(CURDIR)/$(CLUSTER_PNR)/final.def PICTURE=$(CURDIR)/doc/images/cluster_layout.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl

# Floorplan and scan targets, on the floorplan with its scan flops and on the placement

CHECK_LEFS := $(TECH_LEF) $(CELL_LEFS) $(KIT_LEF_DIR)/fakeregfile_128x64.lef $(KIT_LEF_DIR)/fakeram_256x128.lef
check_floorplan = python3 scripts/check_floorplan.py $(1) $(2) --stage $(3) --settings flow/$(1)/settings.tcl \
                  --limits signoff/$(1).limits.toml --lef $(CHECK_LEFS) $(4)

check-floorplan-engine: place-engine
	$(call check_floorplan,engine,$(ENGINE_PNR)/3_scan.def,floorplan)
	$(call check_floorplan,engine,$(ENGINE_PNR)/4_place.def,placed)

check-floorplan-cluster: place-cluster
	$(call check_floorplan,cluster,$(CLUSTER_PNR)/3_scan.def,floorplan,$(ENGINE_PNR)/cmp_engine.lef)
	$(call check_floorplan,cluster,$(CLUSTER_PNR)/4_place.def,placed,$(ENGINE_PNR)/cmp_engine.lef)

check-floorplan: check-floorplan-engine check-floorplan-cluster

# Fill of the cluster spine's strips, bands, columns and end zones by unit, and the nets that cross each
# column, on the placement or on the finished layout
zone_fill = python3 scripts/zone_fill.py $(1) --lef $(CHECK_LEFS) $(ENGINE_PNR)/cmp_engine.lef \
            --settings flow/cluster/settings.tcl --csv $(2)

zone-fill-cluster: place-cluster
	$(call zone_fill,$(CLUSTER_PNR)/4_place.def,$(CLUSTER_PNR)/zone_fill_place.csv) > $(CLUSTER_PNR)/zone_fill_place.txt; \
	  status=$$?; cat $(CLUSTER_PNR)/zone_fill_place.txt; exit $$status

zone-fill-cluster-final: finish-cluster
	$(call zone_fill,$(CLUSTER_PNR)/final.def,$(CLUSTER_PNR)/zone_fill_final.csv) > $(CLUSTER_PNR)/zone_fill_final.txt; \
	  status=$$?; cat $(CLUSTER_PNR)/zone_fill_final.txt; exit $$status

# Worst setup paths by class at SS, on a level's finished layout or on the database and parasitics given
# as PATH_DATABASE and PATH_SPEF, such as a sign-off run's, against PATH_SDC
PATH_SLACK_LIMIT ?= 400
ENGINE_THROUGH := {candidate from the window macros} *g_cwin_bank*/rdata_out* {decompressor window read} *g_dwin_bank*/rdata_out* \
                  {bucket read} *g_hash_bank*/rdata_out* {bucket read gate enable} *g_hash_bank*u_read_gate*/ENA \
                  {bucket write gate enable} *g_hash_bank*u_write_gate*/ENA \
                  {window read gate enable} *g_cwin_bank*u_read_gate*/ENA {window write gate enable} *g_cwin_bank*u_write_gate*/ENA \
                  {decompressor read gate enable} *g_dwin_bank*u_read_gate*/ENA \
                  {decompressor write gate enable} *g_dwin_bank*u_write_gate*/ENA
CLUSTER_THROUGH := {page buffer read} *g_pagebuf*/rd_out* {staging buffer read} *u_stage*/rd_out* \
                   {page buffer gate enable} *g_pagebuf*u_ram.u_gate*/ENA {staging buffer gate enable} *u_stage*u_ram.u_gate*/ENA
.PHONY: path-classes-engine path-classes-cluster
path-classes-engine: private THREADS = $(PNR_THREADS)
path-classes-engine:
	$(call engine_env,$(LIBS_SS)) DATABASE=$(or $(PATH_DATABASE),$(ENGINE_PNR)/final.odb) SPEF=$(or $(PATH_SPEF),$(ENGINE_PNR)/final.spef) \
	  SDC=$(or $(PATH_SDC),$(ENGINE_SDC)) PATHS=$(ENGINE_PNR)/path_classes.tsv SLACK_LIMIT=$(PATH_SLACK_LIMIT) THROUGH="$(ENGINE_THROUGH)" \
	  $(call pnr_script,flow/path_paths.tcl,$(ENGINE_PNR)/path_classes.log)
	python3 scripts/path_classes.py --level engine $(ENGINE_PNR)/path_classes.tsv --title "engine, $(or $(PATH_SDC),$(ENGINE_SDC)), SS"

path-classes-cluster: private THREADS = $(PNR_THREADS)
path-classes-cluster:
	$(call cluster_env,$(LIBS_SS) $(ENGINE_PNR)/cmp_engine_SS.lib) DATABASE=$(or $(PATH_DATABASE),$(CLUSTER_PNR)/final.odb) \
	  SPEF=$(or $(PATH_SPEF),$(CLUSTER_PNR)/final.spef) SDC=$(or $(PATH_SDC),$(CLUSTER_SDC)) PATHS=$(CLUSTER_PNR)/path_classes.tsv \
	  SLACK_LIMIT=$(PATH_SLACK_LIMIT) THROUGH="$(CLUSTER_THROUGH)" $(call pnr_script,flow/path_paths.tcl,$(CLUSTER_PNR)/path_classes.log)
	python3 scripts/path_classes.py --level cluster $(CLUSTER_PNR)/path_classes.tsv --title "cluster, $(or $(PATH_SDC),$(CLUSTER_SDC)), SS"

include flow/metal_eco.mk
