# hand-off set for chip integration
# Each level's views are copied under $(HANDOFF)/LEVEL with a manifest. The copies follow the
# layout's own targets, so a stale layout is rebuilt first, as for any other view.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_JOBS ?= 3
HANDOFF_CORNERS := slow typ fast
HANDOFF_CHECK_CORNERS ?= slow typ fast
HANDOFF_SPARES ?=
CROSSING_REPORT ?= $(REPORTS)/crossings_vbc_hub

.PHONY: handoff handoff-ring_conc handoff-vbc_hub handoff-check
handoff: handoff-ring_conc handoff-vbc_hub

HANDOFF_SPEF := $(foreach level,ring_conc vbc_hub,$(foreach corner,$(HANDOFF_CORNERS),$(SPEF_$(level)_$(corner))))
HANDOFF_SDC_FLAGS := --netlist ring_conc=$(FINAL_NETLIST_ring_conc) --netlist vbc_hub=$(FINAL_NETLIST_vbc_hub) \
  $(foreach level,ring_conc vbc_hub,$(foreach corner,$(HANDOFF_CORNERS),--spef $(level):$(corner)=$(SPEF_$(level)_$(corner))))

# the release 2.0 layouts and their sign-off configurations
HANDOFF_LEVEL_ring_conc := $(RELEASE_ring_conc)
HANDOFF_LEVEL_vbc_hub := $(RELEASE_vbc_hub)
HANDOFF_CONFIG_ring_conc := signoff/$(RELEASE_SIGNOFF_ring_conc).toml
HANDOFF_CONFIG_vbc_hub := signoff/$(RELEASE_SIGNOFF_vbc_hub).toml

# $(1) level
define handoff_rules
HANDOFF_FILES_$(1) := $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).logic.v \
  $(HANDOFF)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  $(if $(filter vbc_hub,$(1)),$(HANDOFF)/vbc_hub/crossings_vbc_hub.rst $(HANDOFF)/vbc_hub/crossings_vbc_hub.tsv)

handoff-$(1): $(HANDOFF)/$(1)/manifest.txt

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_LEVEL_$(1))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# final.v is written with the finished layout, which the GDS follows.
$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_LEVEL_$(1))/final.gds
	@mkdir -p $$(@D)
	cp $(HANDOFF_LEVEL_$(1))/final.v $$@

$(HANDOFF)/$(1)/$(1).logic.v: $(HANDOFF_LEVEL_$(1))/final.gds scripts/handoff_netlist.tcl \
    $(if $(filter vbc_hub,$(1)),$(HANDOFF_LEVEL_ring_conc)/ring_conc_typ.lib)
	@mkdir -p $$(@D) $(HANDOFF)/work/$(1)
	LEVEL=$(1) NETLIST=$(HANDOFF_LEVEL_$(1))/final.v OUTPUT=$$@ PARTITION_LIBERTY=$(HANDOFF_LEVEL_ring_conc)/ring_conc_typ.lib \
	  sta -no_init -no_splash -exit scripts/handoff_netlist.tcl > $(HANDOFF)/work/$(1)/netlist.log 2>&1 \
	  || { tail -5 $(HANDOFF)/work/$(1)/netlist.log; rm -f $$@; exit 1; }
	@grep "^handoff_netlist: wrote" $(HANDOFF)/work/$(1)/netlist.log || { rm -f $$@; exit 1; }

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF_LEVEL_$(1))/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF_LEVEL_$(1))/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.spef: $(MEASURE)/$(1)/%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

# Every mode in the sign-off configuration gets its SDC, written afresh each time so that the
# first line names the current commit.
$(HANDOFF)/work/$(1)/sdc.list: FORCE $(HANDOFF_CONFIG_$(1)) $(wildcard constraints/$(1).*.sdc) scripts/handoff_sdc.py \
    scripts/handoff_sdc.tcl scripts/session_common.tcl $(HANDOFF_LEVEL_ring_conc)/final.gds $(HANDOFF_LEVEL_$(1))/final.gds \
    $(HANDOFF_SPEF)
	python3 scripts/handoff_sdc.py $(1) $(HANDOFF)/$(1) --toml $(HANDOFF_CONFIG_$(1)) --work $(HANDOFF)/work/$(1) \
	  --jobs $(HANDOFF_JOBS) $(HANDOFF_SDC_FLAGS)

# A release with spare cells lists them in the manifest.
$(HANDOFF)/$(1)/manifest.txt: FORCE $$(HANDOFF_FILES_$(1)) $(HANDOFF)/work/$(1)/sdc.list scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py $(HANDOFF)/$(1) $$(HANDOFF_FILES_$(1)) \
	  $$$$(sed 's|^|$(HANDOFF)/$(1)/|' $(HANDOFF)/work/$(1)/sdc.list) \
	  $(if $(HANDOFF_SPARES),--spares $(HANDOFF_LEVEL_$(1))/final.def)
endef
$(foreach level,ring_conc vbc_hub,$(eval $(call handoff_rules,$(level))))

# crossing report of the top, from make report-crossings
# It is taken only when it is newer than the parasitics that its sessions read.
$(HANDOFF)/vbc_hub/crossings_vbc_hub.%: $(CROSSING_REPORT).% $(HANDOFF_SPEF)
	@for spef in $(HANDOFF_SPEF); do \
	  test $< -nt $$spef || { echo "handoff: $< is older than $$spef, run make report-crossings"; exit 1; }; \
	done
	@mkdir -p $(@D)
	cp $< $@

# hand-off SDC against sign-off's figures, in plain OpenSTA sessions
handoff-check: $(HANDOFF)/work/ring_conc/sdc.list $(HANDOFF)/work/vbc_hub/sdc.list
	python3 scripts/handoff_check.py ring_conc vbc_hub --handoff $(HANDOFF) --build $(BUILD) --measure $(MEASURE) \
	  --netlist ring_conc=$(FINAL_NETLIST_ring_conc) --netlist vbc_hub=$(FINAL_NETLIST_vbc_hub) \
	  --report ring_conc=$(SIGNOFF_OUT)/$(RELEASE_SIGNOFF_ring_conc)/report.json \
	  --report vbc_hub=$(SIGNOFF_OUT)/$(RELEASE_SIGNOFF_vbc_hub)/report.json \
	  --toml ring_conc=$(HANDOFF_CONFIG_ring_conc) --toml vbc_hub=$(HANDOFF_CONFIG_vbc_hub) \
	  --corners $(HANDOFF_CHECK_CORNERS) --work $(HANDOFF)/work/check --jobs $(HANDOFF_JOBS) $(HANDOFF_CHECK_FLAGS)
