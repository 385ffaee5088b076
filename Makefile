THREADS ?= 8
BUILD ?= build
RTL_DIR ?= rtl
SDC_ring_conc ?= constraints/ring_conc.func.sdc
SDC_vbc_hub ?= constraints/vbc_hub.func.sdc

include tools/flow.mk

RTL := $(sort $(wildcard $(RTL_DIR)/*.sv))
FLOW_COMMON := flow/settings.tcl flow/open.tcl flow/checks.tcl
HOOKS := $(wildcard flow/scan_swap.tcl flow/scan_stitch.tcl)
PARTITION_VIEWS := $(BUILD)/ring_conc/ring_conc.lef \
  $(BUILD)/ring_conc/ring_conc_slow.lib $(BUILD)/ring_conc/ring_conc_typ.lib $(BUILD)/ring_conc/ring_conc_fast.lib

.PHONY: all synth-ring_conc place-ring_conc abstract-ring_conc synth-vbc_hub place-vbc_hub clean FORCE
all: place-vbc_hub

synth-ring_conc: $(BUILD)/ring_conc/synth.v
place-ring_conc: $(BUILD)/ring_conc/place.odb $(BUILD)/ring_conc/place.png
abstract-ring_conc: $(PARTITION_VIEWS)
synth-vbc_hub: $(BUILD)/vbc_hub/synth.v
place-vbc_hub: $(BUILD)/vbc_hub/place.odb $(BUILD)/vbc_hub/place.png

# A stage runs again only when the md5 of its inputs changes. Each stamp is
# rewritten only then, so a file that is touched but not changed starts nothing.
define content_stamp
$(BUILD)/$(1)/$(2).md5: $(3) FORCE
	@mkdir -p $$(@D)
	@md5sum $(3) | cut -d' ' -f1 | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(1) level
define level_rules
$(eval $(call content_stamp,$(1),synth,$(RTL) $(SDC_$(1)) tools/synth.tcl flow/settings.tcl flow/$(1).tcl))
$(eval $(call content_stamp,$(1),floorplan,$(BUILD)/$(1)/synth.v $(SDC_$(1)) $(FLOW_COMMON) flow/$(1).tcl flow/floorplan.tcl flow/floorplan_$(1).tcl $(HOOKS) $(EXTRA_$(1))))
$(eval $(call content_stamp,$(1),pdn,$(BUILD)/$(1)/floorplan.odb $(SDC_$(1)) $(FLOW_COMMON) flow/$(1).tcl flow/pdn.tcl $(EXTRA_$(1))))
$(eval $(call content_stamp,$(1),place,$(BUILD)/$(1)/pdn.odb $(SDC_$(1)) $(FLOW_COMMON) flow/$(1).tcl flow/place.tcl flow/report.tcl $(HOOKS) $(EXTRA_$(1))))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.md5
	$$(call run_synthesis,$(1))
$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.md5
	$$(call run_layout,$(1),floorplan,floorplan)
$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.md5
	$$(call run_layout,$(1),pdn,pdn)
$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.md5
	$$(call run_layout,$(1),place,place)
$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/place.odb flow/picture.py
	$$(call run_picture,$(1),place)
endef

EXTRA_vbc_hub := $(PARTITION_VIEWS)
$(foreach level,ring_conc vbc_hub,$(eval $(call level_rules,$(level))))

# partition views for the top, one session a corner
$(eval $(call content_stamp,ring_conc,abstract,$(BUILD)/ring_conc/place.odb $(SDC_ring_conc) $(FLOW_COMMON) flow/ring_conc.tcl flow/abstract.tcl))
$(BUILD)/ring_conc/ring_conc.lef: $(BUILD)/ring_conc/abstract.md5
	$(call run_layout,ring_conc,abstract,abstract_lef,VIEW=lef)
$(BUILD)/ring_conc/ring_conc_%.lib: $(BUILD)/ring_conc/abstract.md5
	$(call run_layout,ring_conc,abstract,abstract_$*,VIEW=$*)

clean:
	rm -rf $(BUILD)/ring_conc $(BUILD)/vbc_hub

# equivalence of the last netlist with the RTL
include tools/equivalence.mk

NETLIST_STAGES := place
NETLIST_ring_conc ?= $(BUILD)/ring_conc/place.v
NETLIST_vbc_hub ?= $(BUILD)/vbc_hub/place.v
.PHONY: equivalence-ring_conc equivalence-vbc_hub equivalence-ring_conc-broken

# $(1) level, $(2) stage
define netlist_rules
$(BUILD)/$(1)/$(2).v: $(BUILD)/$(1)/$(2).odb flow/netlist.tcl
	$$(call run_layout,$(1),netlist,netlist_$(2),STAGE_INPUT=$(2))
endef
$(foreach level,ring_conc vbc_hub,$(foreach stage,$(NETLIST_STAGES),$(eval $(call netlist_rules,$(level),$(stage)))))

equivalence-ring_conc: $(NETLIST_ring_conc)
	$(call run_equivalence,ring_conc,$<,equiv_$(basename $(notdir $<)),equal)
equivalence-vbc_hub: $(NETLIST_vbc_hub)
	$(call run_equivalence,vbc_hub,$<,equiv_$(basename $(notdir $<)),equal)

# a netlist with the data inputs of one multiplexer swapped must fail the check
$(BUILD)/ring_conc/place_swapped.v: $(BUILD)/ring_conc/place.v scripts/swap_pins.py
	python3 scripts/swap_pins.py $< $@
equivalence-ring_conc-broken: $(BUILD)/ring_conc/place_swapped.v
	$(call run_equivalence,ring_conc,$<,equiv_$(basename $(notdir $<)),different)
