R22_LEVELS := ring_conc_22 vbc_hub_22
BASE_ring_conc_22 := ring_conc
BASE_vbc_hub_22 := vbc_hub
FLOW_EXTRA_ring_conc_22 := flow/ring_conc_r2.tcl flow/ring_conc_133.tcl
FLOW_EXTRA_vbc_hub_22 := flow/vbc_hub_r2.tcl flow/vbc_hub_133.tcl
SDC_ring_conc_22 := $(SDC_ring_conc_133)
SDC_vbc_hub_22 := $(SDC_vbc_hub_133)
SYNTHESIS_ring_conc_22 := run_synthesis_in
SYNTHESIS_vbc_hub_22 := run_synthesis_apart
R22_PARTITION := $(BUILD)/ring_conc_22
R22_PARTITION_VIEWS := $(R22_PARTITION)/ring_conc.lef \
  $(R22_PARTITION)/ring_conc_slow.lib $(R22_PARTITION)/ring_conc_typ.lib $(R22_PARTITION)/ring_conc_fast.lib
EXTRA_ring_conc_22 := flow/spares.tcl
EXTRA_vbc_hub_22 := $(R22_PARTITION_VIEWS) flow/spares.tcl
LAYOUTS_vbc_hub_22 := $(R22_PARTITION)/final.gds

# release 2.1's sources, constraints and settings, laid out again with spare cells
SRC_ring_conc_22 := $(R21_SRC)
SRC_vbc_hub_22 := $(R21_SRC)

.PHONY: release22 $(foreach stage,$(STAGES),$(addprefix $(stage)-,$(R22_LEVELS))) views-ring_conc_22 views-vbc_hub_22
release22: gds-ring_conc_22 views-ring_conc_22 gds-vbc_hub_22 views-vbc_hub_22
$(foreach level,$(R22_LEVELS),$(eval $(call r2_level_rules,$(level),$(BASE_$(level)))))

# the 2.2 netlists against the 2.1 RTL
.PHONY: equivalence-ring_conc_22 equivalence-vbc_hub_22
$(foreach level,$(R22_LEVELS),$(eval $(call netlist_rules,$(level),place)))
equivalence-ring_conc_22: $(R22_PARTITION)/place.v
	$(call run_equivalence,ring_conc,$<,equiv_place,equal,$(R21_RTL),$(R22_PARTITION))
equivalence-vbc_hub_22: $(BUILD)/vbc_hub_22/place.v
	$(call run_equivalence,vbc_hub,$<,equiv_place,equal,$(R21_RTL),$(BUILD)/vbc_hub_22,vbc_hub_r2)
