# Revision B of the cluster

REV_B := build/rev_b
REV_B_PATCHES := eco/rev_b
REV_B_RTL := $(REV_B)/rtl/cl_regport.sv
REV_B_TB := $(REV_B)/tb/cmp_cluster_tb.sv
REV_B_CLUSTER_RTL := $(filter-out rtl/cluster/cl_regport.sv,$(RTL_CLUSTER)) $(REV_B_RTL)
REV_B_SYN := $(SYN_DIR)/cluster_rev_b
REV_B_CONFIGS := cluster_rev_b cluster_rev_b_900

.PHONY: rev-b-sources synth-cluster-rev-b rev-b-engine-signoff signoff-rev-b

# Patch a copy of a released source. The copy must equal the original with the ID constant raised to
# version 2 and nothing else changed, so a patch that drifts from the release fails here.
# $(call rev_b_copy,ORIGINAL,PATCH,COPY)
define rev_b_copy
	@mkdir -p $(dir $(3))
	@cp $(1) $(3)
	@patch --batch --forward --fuzz=0 --quiet --no-backup-if-mismatch --reject-file=- $(3) $(2) \
	  || { rm -f $(3); echo "rev-b: $(2) does not apply to $(1)"; exit 1; }
	@test "$$(diff $(1) $(3) | grep -c '^[<>]')" = 2 \
	  && sed "s/32'h4B43_0001;/32'h4B43_0002;/" $(1) | cmp -s - $(3) \
	  || { rm -f $(3); echo "rev-b: $(2) changes more than the ID constant of $(1)"; exit 1; }
	@echo "rev-b: $(3) from $(1) with $(2)"
endef

$(REV_B_RTL): rtl/cluster/cl_regport.sv $(REV_B_PATCHES)/cl_regport.patch
	$(call rev_b_copy,$<,$(REV_B_PATCHES)/cl_regport.patch,$@)

$(REV_B_TB): tb/cmp_cluster_tb.sv $(REV_B_PATCHES)/cmp_cluster_tb.patch
	$(call rev_b_copy,$<,$(REV_B_PATCHES)/cmp_cluster_tb.patch,$@)

rev-b-sources: $(REV_B_RTL) $(REV_B_TB)

# Synthesize the patched cluster exactly as the released one
# The synthesis script reads rtl/ below its working folder, so it runs in a source tree that holds the
# released RTL with the patched copy in place of cl_regport.sv.
synth-cluster-rev-b: private SYNTH_SCRIPT := $(abspath $(SYNTH_SCRIPT))
synth-cluster-rev-b: libs $(REV_B_RTL)
	@rm -rf $(REV_B_SYN)/sources
	@mkdir -p $(REV_B_SYN)/sources/rtl/common $(REV_B_SYN)/sources/rtl/engine $(REV_B_SYN)/sources/rtl/cluster
	@cp $(RTL_COMMON) $(REV_B_SYN)/sources/rtl/common
	@cp $(RTL_ENGINE) $(REV_B_SYN)/sources/rtl/engine
	@cp $(REV_B_CLUSTER_RTL) $(REV_B_SYN)/sources/rtl/cluster
	@$(STAGE) $(REV_B_SYN)/.stage.json --log $(REV_B_SYN)/synth.log \
	  --inputs $(SYNTH_INPUTS) $(RTL_COMMON) $(RTL_ENGINE) $(REV_B_CLUSTER_RTL) $(CLUSTER_SDC) $(LIB_DIR)/SS.libs $(LIBS_SS) \
	  --outputs $(REV_B_SYN)/cmp_cluster.v \
	  --settings "$(SYNTH_VERSION)" \
	  -- env -C $(REV_B_SYN)/sources \
	  $(call synthesize,cluster,$(CURDIR)/$(REV_B_SYN),$(CURDIR)/$(LIB_DIR)/SS.libs,$(CURDIR)/$(CLUSTER_SDC))
	@$(CELL_REPORT) $(REV_B_SYN)/cmp_cluster.v --level cluster \
	  --cells $(REV_B_SYN)/cell_counts.tsv --report $(REV_B_SYN)/cell_report.txt

# Engine runs of both grades, which the levels check of each revision B configuration reads
# A run is redone when its report is missing, did not pass, or is older than one of the engine views.
REV_B_ENGINE_VIEWS = $(ENGINE_PNR)/final.def $(ENGINE_PNR)/final.gds $(ENGINE_PNR)/cmp_engine.lef \
                     $(foreach corner,SS TT FF,$(ENGINE_PNR)/cmp_engine_$(corner).lib)
rev-b-engine-signoff: gds-engine abstract-engine
	@mkdir -p build/signoff
	@for config in engine engine_900; do \
	  report=build/signoff/$$config/report.json; \
	  if [ -f $$report ] && [ "$$(python3 -c "import json; print(json.load(open('$$report'))['verdict'])")" = PASS ] \
	     && [ -z "$$(find $(REV_B_ENGINE_VIEWS) -newer $$report)" ]; then \
	    echo "rev-b: $$report passed and is newer than the engine views"; \
	  else \
	    echo "rev-b: signoff run signoff/$$config.toml"; \
	    signoff run signoff/$$config.toml $(SIGNOFF_ARGS) --out build/signoff/$$config 2>&1 | tee build/signoff/$$config.log; \
	  fi; \
	done

# Sign off both grades of revision B on the layout of the metal-only ECO
signoff-rev-b: rev-b-sources synth-cluster-rev-b rev-b-engine-signoff finish-cluster eco-rev_b
	@mkdir -p build/signoff
	@for config in $(REV_B_CONFIGS); do \
	  echo "rev-b: signoff run signoff/$$config.toml"; \
	  signoff run signoff/$$config.toml $(SIGNOFF_ARGS) --out build/signoff/$$config 2>&1 | tee build/signoff/$$config.log; \
	done
	@for config in $(REV_B_CONFIGS); do \
	  tail -n 1 build/signoff/$$config.log | grep -q '^SIGNOFF PASS ' || { echo "rev-b: $$config did not pass"; exit 1; }; \
	done
	@echo "rev-b: both grades pass"
