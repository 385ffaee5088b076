R21_LEVELS := ring_conc_133 vbc_hub_133
BASE_ring_conc_133 := ring_conc
BASE_vbc_hub_133 := vbc_hub
FLOW_EXTRA_ring_conc_133 := flow/ring_conc_r2.tcl
FLOW_EXTRA_vbc_hub_133 := flow/vbc_hub_r2.tcl
SDC_ring_conc_133 := constraints/ring_conc_133.func.sdc
SDC_vbc_hub_133 := constraints/vbc_hub_133.func.sdc
SYNTHESIS_ring_conc_133 := run_synthesis_in
SYNTHESIS_vbc_hub_133 := run_synthesis_apart
R21_PARTITION := $(BUILD)/ring_conc_133
R21_PARTITION_VIEWS := $(R21_PARTITION)/ring_conc.lef \
  $(R21_PARTITION)/ring_conc_slow.lib $(R21_PARTITION)/ring_conc_typ.lib $(R21_PARTITION)/ring_conc_fast.lib
EXTRA_vbc_hub_133 := $(R21_PARTITION_VIEWS)
LAYOUTS_vbc_hub_133 := $(R21_PARTITION)/final.gds

# the release 2.1 sources: release 2.0's, with the units of release21/rtl taken in place of
# theirs in a copy. Each changed unit must replace a unit of release 2.0.
R21_SRC := $(BUILD)/r21/src
R21_RTL_DIR := $(R21_SRC)/rtl
R21_CHANGED := $(sort $(wildcard release21/rtl/*.sv))
R21_RTL = $(sort $(wildcard $(R21_RTL_DIR)/*.sv))
.PHONY: r21-sources
r21-sources: $(R21_SRC)/applied
$(eval $(call content_stamp,r21,sources,$(RTL) tb/vbc_hub_tb.sv $(ECO_PATCHES) $(R2_CHANGED) $(R21_CHANGED)))
$(R21_SRC)/applied: $(BUILD)/r21/sources.md5 $(R2_SRC)/applied
	rm -rf $(R21_SRC)
	mkdir -p $(R21_SRC)
	cp -r $(R2_SRC)/rtl $(R2_SRC)/tb $(R21_SRC)/
	for unit in $(R21_CHANGED); do \
	  test -f $(R21_RTL_DIR)/$$(basename $$unit) || { echo "$$unit replaces no unit of release 2.0"; exit 1; }; \
	  cp $$unit $(R21_RTL_DIR)/; \
	done
	touch $@

SRC_ring_conc_133 := $(R21_SRC)
SRC_vbc_hub_133 := $(R21_SRC)

.PHONY: release21 $(foreach stage,$(STAGES),$(addprefix $(stage)-,$(R21_LEVELS))) views-ring_conc_133 views-vbc_hub_133
release21: gds-ring_conc_133 views-ring_conc_133 gds-vbc_hub_133 views-vbc_hub_133
$(foreach level,$(R21_LEVELS),$(eval $(call r2_level_rules,$(level),$(BASE_$(level)))))

# the 2.1 netlists against the 2.1 RTL
.PHONY: equivalence-ring_conc_133 equivalence-vbc_hub_133
$(foreach level,$(R21_LEVELS),$(eval $(call netlist_rules,$(level),place)))
equivalence-ring_conc_133: $(R21_PARTITION)/place.v
	$(call run_equivalence,ring_conc,$<,equiv_place,equal,$(R21_RTL),$(R21_PARTITION))
equivalence-vbc_hub_133: $(BUILD)/vbc_hub_133/place.v
	$(call run_equivalence,vbc_hub,$<,equiv_place,equal,$(R21_RTL),$(BUILD)/vbc_hub_133,vbc_hub_r2)

# landing checks of release 2.1
.PHONY: gating-check-ring_conc_133 gating-check-vbc_hub_133 floorplan-check-ring_conc_133 floorplan-check-vbc_hub_133
gating-check-ring_conc_133: $(R21_PARTITION)/synth.v
	LEVEL=ring_conc CORNER=slow SDC=$(SDC_ring_conc_133) PARTITION_NETLIST=$< OUTPUT=$(R21_PARTITION)/gates.tsv \
	  $(GATING_CHECK) > $(R21_PARTITION)/gating_check.log 2>&1 || { tail -20 $(R21_PARTITION)/gating_check.log; exit 1; }
	@grep "^gating_check: " $(R21_PARTITION)/gating_check.log | tail -2
gating-check-vbc_hub_133: $(R21_PARTITION)/synth.v $(BUILD)/vbc_hub_133/synth.v
	LEVEL=vbc_hub CORNER=slow SDC=$(SDC_vbc_hub_133) PARTITION_NETLIST=$(R21_PARTITION)/synth.v TOP_NETLIST=$(BUILD)/vbc_hub_133/synth.v \
	  OUTPUT=$(BUILD)/vbc_hub_133/gates.tsv $(GATING_CHECK) > $(BUILD)/vbc_hub_133/gating_check.log 2>&1 \
	  || { tail -20 $(BUILD)/vbc_hub_133/gating_check.log; exit 1; }
	@grep "^gating_check: " $(BUILD)/vbc_hub_133/gating_check.log | tail -2

floorplan-check-ring_conc_133: $(R21_PARTITION)/place.odb
	python3 scripts/check_floorplan.py ring_conc $(R21_PARTITION)/place.def \
	  --floorplan $(R21_PARTITION)/floorplan.def --chains $(R21_PARTITION)/scan_chains.txt
floorplan-check-vbc_hub_133: $(BUILD)/vbc_hub_133/place.odb
	python3 scripts/check_floorplan.py vbc_hub $(BUILD)/vbc_hub_133/place.def \
	  --floorplan $(BUILD)/vbc_hub_133/floorplan.def --chains $(BUILD)/vbc_hub_133/scan_chains.txt

# the project's own checks on the release 2.1 layouts, in folders of their own
# The 2.1 partition has no multiplexer outside the clock gates whose loads are all data pins
# of registers, so its damaged netlist swaps the inputs of a nand2b.
R21_CHECKS := RELEASE_ring_conc=$(R21_PARTITION) RELEASE_vbc_hub=$(BUILD)/vbc_hub_133 \
  RELEASE_SIGNOFF_ring_conc=ring_conc_133 RELEASE_SIGNOFF_vbc_hub=vbc_hub_133 \
  RELEASE_RTL_ring_conc=$(R21_RTL_DIR) RELEASE_RTL_vbc_hub=$(R21_RTL_DIR) \
  RELEASE_SOURCES_ring_conc=r21-sources RELEASE_SOURCES_vbc_hub=r21-sources \
  RELEASE_CONSTRAINTS_ring_conc=ring_conc_133 RELEASE_CONSTRAINTS_vbc_hub=vbc_hub_133 \
  CHECK_LEVEL_ring_conc=$(R21_PARTITION) CHECK_LEVEL_vbc_hub=$(BUILD)/vbc_hub_133 \
  MEASURE=$(BUILD)/measure_133 CHECK_DIR=$(BUILD)/checks_133 REPORTS=$(BUILD)/reports_133 \
  DOCUMENTS=$(BUILD)/documents_133 CLOCK_PERIOD=7.5 CLOCK_DELAY_SDC=$(SDC_vbc_hub_133) \
  GATING_BROKEN_PARTITION=$(R21_PARTITION) GATING_BROKEN_SDC=$(SDC_ring_conc_133) \
  SWAP_FLAGS="--cell sg13g2_nand2b_1 --pins A_N B"

.PHONY: project-checks-133 checks-broken-133
project-checks-133: release21
	$(MAKE) --no-print-directory scan-checks CHECK_STAGE=final CHECK_NETLIST=final $(R21_CHECKS)
	$(MAKE) --no-print-directory measure-checks clock-alignment clock-alignment-delays \
	  equivalence-final-ring_conc equivalence-final-vbc_hub gating-check-ring_conc_133 gating-check-vbc_hub_133 \
	  $(R21_CHECKS)

checks-broken-133:
	$(MAKE) --no-print-directory scan-checks-broken measure-checks-broken clock-alignment-broken \
	  clock-alignment-delays-broken equivalence-final-ring_conc-broken report-density-broken gating-check-broken $(R21_CHECKS)

# the generated documents and pictures of release 2.1, beside release 2.0's in runs/
.PHONY: reports-133 handoff-133
reports-133:
	$(MAKE) --no-print-directory report-crossings report-paths report-density pictures $(R21_CHECKS) IMAGES=$(BUILD)/documents_133
	cp $(BUILD)/documents_133/crossings.rst runs/crossings_133.rst
	cp $(BUILD)/documents_133/paths.rst runs/paths_133.rst
	cp $(BUILD)/documents_133/density.rst runs/density_133.rst
	cp $(BUILD)/documents_133/ring_conc_layout.png runs/images/ring_conc_133_layout.png
	cp $(BUILD)/documents_133/vbc_hub_layout.png runs/images/vbc_hub_133_layout.png

# the hand-off set of release 2.1 and its check against sign-off
handoff-133:
	$(MAKE) --no-print-directory handoff handoff-check $(R21_CHECKS) HANDOFF=$(BUILD)/handoff_133
