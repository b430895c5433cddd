# Metal-only ECOs on spare cells

# Give each eco/NAME/netlist.eco the target eco-NAME. The patch names its level, whose routed layout
# $(PNR_DIR)/LEVEL/final.odb is the start, and the revision is written to $(PNR_DIR)/LEVEL_NAME.
METAL_ECO_NAMES := $(patsubst eco/%/netlist.eco,%,$(wildcard eco/*/netlist.eco))
metal_eco_level = $(shell awk '$$1 == "level" {print $$2; exit}' eco/$(1)/netlist.eco)

# Views of each level that the stage reads: prefix of the level's make variables, Liberty of both corners,
# cell layouts and the cells allowed to have no layout
METAL_ECO_PREFIX_engine := ENGINE
METAL_ECO_PREFIX_cluster := CLUSTER
METAL_ECO_LIBS_engine = $(LIBS_SS)
METAL_ECO_LIBS_cluster = $(LIBS_SS) $(ENGINE_PNR)/cmp_engine_SS.lib
METAL_ECO_FAST_LIBS_engine = $(LIBS_FF)
METAL_ECO_FAST_LIBS_cluster = $(LIBS_FF) $(ENGINE_PNR)/cmp_engine_FF.lib
METAL_ECO_GDS_engine = $(KIT_GDS)
METAL_ECO_GDS_cluster = $(ENGINE_PNR)/final.gds $(KIT_GDS)
METAL_ECO_EMPTY_engine := fakeregfile_.*
METAL_ECO_EMPTY_cluster := fake.*
METAL_ECO_NEEDS_engine :=
METAL_ECO_NEEDS_cluster := gds-engine abstract-engine

# Settings of the ECO's layout scripts
# $(call metal_eco_env,NAME,LEVEL)
metal_eco_level_env = $(call layout_env,$(2),$(PNR_DIR)/$(2)_$(4),$($(1)_SYN)/cmp_$(2).v,$($(1)_SDC),$($(1)_MACRO_LEFS),$(3))
metal_eco_env = $(call metal_eco_level_env,$(METAL_ECO_PREFIX_$(2)),$(2),$(METAL_ECO_LIBS_$(2)),$(1)) \
                LIBS_FAST="$(METAL_ECO_FAST_LIBS_$(2))" START=$(PNR_DIR)/$(2)/final.odb PATCH=eco/$(1)/netlist.eco ECO_NAME=$(1)

# Patch the netlist on the start layout, route the changed nets in a scratch session, splice their
# routes into the patched DEF, write the revision's views and compare its layout with the start
# $(call metal_eco_rule,NAME,LEVEL,FOLDER)
define metal_eco_rule
.PHONY: eco-$(1)
eco-$(1): private THREADS = $(PNR_THREADS)
eco-$(1): finish-$(2) $(METAL_ECO_NEEDS_$(2))
	$$(call layout_stage,$(3),1_patch,flow/metal_eco.tcl,$$(call metal_eco_env,$(1),$(2)),\
	  flow/metal_eco_shapes.tcl flow/back_end.tcl eco/$(1)/netlist.eco $$(PNR_DIR)/$(2)/final.odb $$(METAL_ECO_LIBS_$(2)) $$(METAL_ECO_FAST_LIBS_$(2)),\
	  $(3)/patched.odb $(3)/patched.def $(3)/start.def $(3)/start_shapes.txt $(3)/changed_nets.txt)
	$$(call layout_stage,$(3),2_route,flow/metal_eco_route.tcl,$$(call metal_eco_env,$(1),$(2)),\
	  flow/metal_eco_shapes.tcl flow/back_end.tcl $(3)/patched.def $(3)/changed_nets.txt $$(METAL_ECO_LIBS_$(2)) $$(METAL_ECO_FAST_LIBS_$(2)),\
	  $(3)/routed.def)
	@$$(STAGE) $(3)/.3_splice.json --log $(3)/3_splice.log \
	  --inputs scripts/metal_eco_splice.py $(3)/patched.def $(3)/routed.def $(3)/changed_nets.txt --outputs $(3)/spliced.def \
	  -- python3 scripts/metal_eco_splice.py --patched $(3)/patched.def --routed $(3)/routed.def \
	  --nets $(3)/changed_nets.txt --out $(3)/spliced.def
	$$(call layout_stage,$(3),4_finish,flow/metal_eco_finish.tcl,$$(call metal_eco_env,$(1),$(2)),\
	  flow/metal_eco_shapes.tcl flow/back_end.tcl flow/$(2)/settings.tcl $$($$(METAL_ECO_PREFIX_$(2))_SDC) /opt/signoff/sdc.tcl \
	  $$(PLATFORM_DIR)/rcx_patterns.rules $(3)/spliced.def $$(METAL_ECO_LIBS_$(2)) $$(METAL_ECO_FAST_LIBS_$(2)),\
	  $(3)/final.odb $(3)/final.def $(3)/final.v $(3)/final.spef $(3)/final_shapes.txt)
	@$$(STAGE) $(3)/.5_compare.json --log $(3)/5_compare.log \
	  --inputs scripts/metal_eco_check.py $(3)/start.def $(3)/final.def $(3)/start_shapes.txt $(3)/final_shapes.txt \
	  $(3)/changed_nets.txt --outputs $(3)/eco_check.txt \
	  -- python3 scripts/metal_eco_check.py --start-def $(3)/start.def --final-def $(3)/final.def \
	  --start-shapes $(3)/start_shapes.txt --final-shapes $(3)/final_shapes.txt --nets $(3)/changed_nets.txt \
	  --top-layer M4 --report $(3)/eco_check.txt
	$$(call layout_stage,$(3),abstract,flow/$(2)/abstract.tcl,$$(call metal_eco_env,$(1),$(2)),\
	  $(3)/final.odb,\
	  $(3)/cmp_$(2).lef)
	@$$(STAGE) $(3)/.gds.json --log $(3)/gds.log \
	  --inputs flow/merge_gds.py $(3)/final.def $$(TECH_LEF) $$(CELL_LEFS) $$($$(METAL_ECO_PREFIX_$(2))_MACRO_LEFS) $$(METAL_ECO_GDS_$(2)) \
	  --outputs $(3)/final.gds --settings "$$(KLAYOUT_VERSION)" \
	  -- $$(call merge_gds,$(3)/final.def,$$(TECH_LEF) $$(CELL_LEFS) $$($$(METAL_ECO_PREFIX_$(2))_MACRO_LEFS),$$(METAL_ECO_GDS_$(2)),$$(METAL_ECO_EMPTY_$(2)),$(3)/final.gds)
	@echo "eco-$(1): $(3)/final.odb, final.def, final.v, final.spef, final.gds and cmp_$(2).lef; $$$$(grep -E '^(nets_rerouted|layers_changed)' $(3)/eco_check.txt | tr '\n' ' ')"
endef

$(foreach name,$(METAL_ECO_NAMES),$(eval $(call metal_eco_rule,$(name),$(call metal_eco_level,$(name)),$(PNR_DIR)/$(call metal_eco_level,$(name))_$(name))))

# The patch eco/corner_xor asks for four XOR2 at the engine's south-west corner, where three lie within
# reach, so the stage must stop on the fourth. This passes only on that stop.
.PHONY: test-eco-reach
test-eco-reach:
	@rm -f $(PNR_DIR)/engine_corner_xor/1_patch.log
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-corner_xor > $(PNR_DIR)/engine_corner_xor.log 2>&1; then \
	  echo "test-eco-reach: FAIL: the ECO ran through, see $(PNR_DIR)/engine_corner_xor.log"; exit 1; \
	fi
	@grep -q 'no unused XOR2 spare within 50.0 um .* for valid_change_93' $(PNR_DIR)/engine_corner_xor/1_patch.log \
	  || { echo "test-eco-reach: FAIL: the ECO stopped for another reason, see $(PNR_DIR)/engine_corner_xor.log"; exit 1; }
	@echo "test-eco-reach: PASS: $$(grep -o 'no unused XOR2 spare within.*' $(PNR_DIR)/engine_corner_xor/1_patch.log)"
