# release 2.0: the release 1.2 sources synthesized with register clock gating, and both
# levels laid out again in folders of their own
# Each level reuses its base level's scripts and settings through flow/LEVEL_r2.tcl, so
# the release 1.2 layouts are built exactly as before.
R2_LEVELS := ring_conc_r2 vbc_hub_r2
BASE_ring_conc_r2 := ring_conc
BASE_vbc_hub_r2 := vbc_hub
SDC_ring_conc_r2 := constraints/ring_conc_r2.func.sdc
SDC_vbc_hub_r2 := $(SDC_vbc_hub)
SYNTHESIS_ring_conc_r2 := run_synthesis_in
SYNTHESIS_vbc_hub_r2 := run_synthesis_apart
R2_PARTITION := $(BUILD)/ring_conc_r2
R2_PARTITION_VIEWS := $(R2_PARTITION)/ring_conc.lef \
  $(R2_PARTITION)/ring_conc_slow.lib $(R2_PARTITION)/ring_conc_typ.lib $(R2_PARTITION)/ring_conc_fast.lib
EXTRA_vbc_hub_r2 := $(R2_PARTITION_VIEWS)
LAYOUTS_vbc_hub_r2 := $(R2_PARTITION)/final.gds

# the release 2.0 sources: release 1.2's, with the changed top units of release2/rtl taken
# in place of theirs in a copy. Each changed unit must replace a unit of release 1.2.
R2_SRC := $(BUILD)/r2/src
R2_RTL_DIR := $(R2_SRC)/rtl
R2_CHANGED := $(sort $(wildcard release2/rtl/*.sv))
R2_RTL = $(sort $(wildcard $(R2_RTL_DIR)/*.sv))
.PHONY: r2-sources
r2-sources: $(R2_SRC)/applied
$(eval $(call content_stamp,r2,sources,$(RTL) tb/vbc_hub_tb.sv $(ECO_PATCHES) $(R2_CHANGED)))
$(R2_SRC)/applied: $(BUILD)/r2/sources.md5 $(ECO_SRC)/applied
	rm -rf $(R2_SRC)
	mkdir -p $(R2_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(R2_SRC)/
	for unit in $(R2_CHANGED); do \
	  test -f $(R2_RTL_DIR)/$$(basename $$unit) || { echo "$$unit replaces no unit of release 1.2"; exit 1; }; \
	  cp $$unit $(R2_RTL_DIR)/; \
	done
	touch $@

# the partition keeps release 1.2's RTL, the top takes release 2.0's
SRC_ring_conc_r2 := $(ECO_SRC)
SRC_vbc_hub_r2 := $(R2_SRC)

.PHONY: release2 $(foreach stage,$(STAGES),$(addprefix $(stage)-,$(R2_LEVELS))) views-ring_conc_r2 views-vbc_hub_r2
release2: gds-ring_conc_r2 views-ring_conc_r2 gds-vbc_hub_r2 views-vbc_hub_r2

# $(1) level, $(2) base level
define r2_level_rules
synth-$(1): $(BUILD)/$(1)/synth.v
place-$(1): $(BUILD)/$(1)/place.odb $(BUILD)/$(1)/place.png
cts-$(1): $(BUILD)/$(1)/cts.odb
route-$(1): $(BUILD)/$(1)/route.odb
gds-$(1): $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.png

$(BUILD)/$(1)/synth.md5: $(SRC_$(1))/applied $(SDC_$(1)) tools/synth.tcl scripts/merge_netlist.py flow/settings.tcl flow/$(2).tcl $(FLOW_EXTRA_$(1)) flow/$(1).tcl FORCE
	@mkdir -p $$(@D)
	@cat $$(sort $$(wildcard $(SRC_$(1))/rtl/*.sv)) $(SDC_$(1)) tools/synth.tcl scripts/merge_netlist.py flow/settings.tcl flow/$(2).tcl $(FLOW_EXTRA_$(1)) flow/$(1).tcl | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.md5
	$$(call $(SYNTHESIS_$(1)),$(1),$(BUILD)/$(1),$(SRC_$(1))/rtl)

$(eval $(call content_stamp,$(1),floorplan,$(BUILD)/$(1)/synth.v $(SDC_$(1)) $(FLOW_COMMON) flow/$(2).tcl $(FLOW_EXTRA_$(1)) flow/$(1).tcl flow/floorplan.tcl flow/floorplan_$(2).tcl $(HOOKS) $(EXTRA_$(1))))
$(eval $(call content_stamp,$(1),pdn,$(BUILD)/$(1)/floorplan.odb $(SDC_$(1)) $(FLOW_COMMON) flow/$(2).tcl $(FLOW_EXTRA_$(1)) flow/$(1).tcl flow/pdn.tcl $(EXTRA_$(1))))
$(eval $(call content_stamp,$(1),place,$(BUILD)/$(1)/pdn.odb $(SDC_$(1)) $(FLOW_COMMON) flow/$(2).tcl $(FLOW_EXTRA_$(1)) flow/$(1).tcl flow/place.tcl flow/report.tcl $(HOOKS) $(EXTRA_$(1))))
$(eval $(call content_stamp,$(1),cts,$(BUILD)/$(1)/place.odb $(SDC_$(1)) $(FLOW_COMMON) flow/$(2).tcl $(FLOW_EXTRA_$(1)) flow/$(1).tcl flow/cts.tcl flow/summary.tcl $(wildcard flow/cts_$(2).tcl) $(EXTRA_$(1))))
$(eval $(call content_stamp,$(1),route,$(BUILD)/$(1)/cts.odb $(SDC_$(1)) $(FLOW_COMMON) flow/$(2).tcl $(FLOW_EXTRA_$(1)) flow/$(1).tcl flow/route.tcl flow/summary.tcl $(EXTRA_$(1))))
$(eval $(call content_stamp,$(1),finish,$(BUILD)/$(1)/route.odb $(SDC_$(1)) $(FLOW_COMMON) flow/$(2).tcl $(FLOW_EXTRA_$(1)) flow/$(1).tcl flow/finish.tcl $(EXTRA_$(1))))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.md5
	$$(call run_layout,$(1),floorplan,floorplan)
$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.md5
	$$(call run_layout,$(1),pdn,pdn)
$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.md5
	$$(call run_layout,$(1),place,place)
$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/place.odb flow/picture.py
	$$(call run_picture,$(1),place)
$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.md5
	$$(call run_layout,$(1),cts,cts)
$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.md5
	$$(call run_layout,$(1),route,route)
$(BUILD)/$(1)/finish.odb: $(BUILD)/$(1)/finish.md5
	$$(call run_layout,$(1),finish,finish)
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/finish.odb flow/gds.py $(LAYOUTS_$(1))
	$$(call run_gds,$(2),$(BUILD)/$(1))
$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/finish.odb flow/picture.py
	$$(call run_picture,$(1),final)
$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.lefs $(BUILD)/$(1)/final.layouts: $(BUILD)/$(1)/finish.odb ;

# the level's views, one session a corner
views-$(1): $(BUILD)/$(1)/$(2).lef $(BUILD)/$(1)/$(2)_slow.lib $(BUILD)/$(1)/$(2)_typ.lib $(BUILD)/$(1)/$(2)_fast.lib
$(eval $(call content_stamp,$(1),abstract,$(BUILD)/$(1)/finish.odb $(SDC_$(1)) $(FLOW_COMMON) flow/$(2).tcl $(FLOW_EXTRA_$(1)) flow/$(1).tcl flow/abstract.tcl $(EXTRA_$(1))))
$(BUILD)/$(1)/$(2).lef: $(BUILD)/$(1)/abstract.md5
	$$(call run_layout,$(1),abstract,abstract_lef,VIEW=lef)
$(BUILD)/$(1)/$(2)_%.lib: $(BUILD)/$(1)/abstract.md5
	$$(call run_layout,$(1),abstract,abstract_$$*,VIEW=$$*)
endef
$(foreach level,$(R2_LEVELS),$(eval $(call r2_level_rules,$(level),$(BASE_$(level)))))

# the gated netlists against their RTL
.PHONY: equivalence-ring_conc_r2 equivalence-vbc_hub_r2
$(foreach level,$(R2_LEVELS),$(eval $(call netlist_rules,$(level),place)))
equivalence-ring_conc_r2: $(BUILD)/ring_conc_r2/place.v
	$(call run_equivalence,ring_conc,$<,equiv_place,equal,$(ECO_RTL),$(BUILD)/ring_conc_r2)
equivalence-vbc_hub_r2: $(BUILD)/vbc_hub_r2/place.v
	$(call run_equivalence,vbc_hub,$<,equiv_place,equal,$(R2_RTL),$(BUILD)/vbc_hub_r2,vbc_hub_r2)

# landing checks of release 2.0
# The gates' enables against their clocks, on each level's synthesized netlist with the
# functional constraints, and the placed partition against its floorplan and scan targets.
.PHONY: gating-check-ring_conc_r2 gating-check-vbc_hub_r2 floorplan-check-ring_conc_r2 floorplan-check-vbc_hub_r2
GATING_CHECK = $(PNR) -threads $(MEASURE_THREADS) -exit scripts/gating_check.tcl
gating-check-ring_conc_r2: $(R2_PARTITION)/synth.v
	LEVEL=ring_conc CORNER=slow SDC=$(SDC_ring_conc_r2) PARTITION_NETLIST=$< OUTPUT=$(R2_PARTITION)/gates.tsv \
	  $(GATING_CHECK) > $(R2_PARTITION)/gating_check.log 2>&1 || { tail -20 $(R2_PARTITION)/gating_check.log; exit 1; }
	@grep "^gating_check: " $(R2_PARTITION)/gating_check.log | tail -2
gating-check-vbc_hub_r2: $(R2_PARTITION)/synth.v $(BUILD)/vbc_hub_r2/synth.v
	LEVEL=vbc_hub CORNER=slow SDC=$(SDC_vbc_hub) PARTITION_NETLIST=$(R2_PARTITION)/synth.v TOP_NETLIST=$(BUILD)/vbc_hub_r2/synth.v \
	  OUTPUT=$(BUILD)/vbc_hub_r2/gates.tsv $(GATING_CHECK) > $(BUILD)/vbc_hub_r2/gating_check.log 2>&1 \
	  || { tail -20 $(BUILD)/vbc_hub_r2/gating_check.log; exit 1; }
	@grep "^gating_check: " $(BUILD)/vbc_hub_r2/gating_check.log | tail -2

floorplan-check-ring_conc_r2: $(R2_PARTITION)/place.odb
	python3 scripts/check_floorplan.py ring_conc $(R2_PARTITION)/place.def \
	  --floorplan $(R2_PARTITION)/floorplan.def --chains $(R2_PARTITION)/scan_chains.txt
floorplan-check-vbc_hub_r2: $(BUILD)/vbc_hub_r2/place.odb
	python3 scripts/check_floorplan.py vbc_hub $(BUILD)/vbc_hub_r2/place.def \
	  --floorplan $(BUILD)/vbc_hub_r2/floorplan.def --chains $(BUILD)/vbc_hub_r2/scan_chains.txt

# passes only when a gate whose enable a clk_ring register launches into clk_core is refused
.PHONY: gating-check-broken
GATING_BROKEN_PARTITION ?= $(R2_PARTITION)
GATING_BROKEN_SDC ?= $(SDC_ring_conc_r2)
gating-check-broken: $(GATING_BROKEN_PARTITION)/synth.v
	@mkdir -p $(MEASURE)/broken/gating
	python3 tests/cases/gating_bad/edit_netlist.py $< $(MEASURE)/broken/gating/synth.v
	! { LEVEL=ring_conc CORNER=slow SDC=$(GATING_BROKEN_SDC) PARTITION_NETLIST=$(MEASURE)/broken/gating/synth.v \
	  OUTPUT=$(MEASURE)/broken/gating/gates.tsv $(GATING_CHECK) > $(MEASURE)/broken/gating/gating_check.log 2>&1; }
	grep "has an enable launched by clk_ring" $(MEASURE)/broken/gating/gating_check.log
