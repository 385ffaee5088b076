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
EXTRA_ring_conc_22 := flow/spares.tcl flow/spare_clocks.tcl
EXTRA_vbc_hub_22 := $(R22_PARTITION_VIEWS) flow/spares.tcl flow/spare_clocks.tcl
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

# landing checks of release 2.2
.PHONY: gating-check-ring_conc_22 gating-check-vbc_hub_22 floorplan-check-ring_conc_22 floorplan-check-vbc_hub_22
gating-check-ring_conc_22: $(R22_PARTITION)/synth.v
	LEVEL=ring_conc CORNER=slow SDC=$(SDC_ring_conc_22) PARTITION_NETLIST=$< OUTPUT=$(R22_PARTITION)/gates.tsv \
	  $(GATING_CHECK) > $(R22_PARTITION)/gating_check.log 2>&1 || { tail -20 $(R22_PARTITION)/gating_check.log; exit 1; }
	@grep "^gating_check: " $(R22_PARTITION)/gating_check.log | tail -2
gating-check-vbc_hub_22: $(R22_PARTITION)/synth.v $(BUILD)/vbc_hub_22/synth.v
	LEVEL=vbc_hub CORNER=slow SDC=$(SDC_vbc_hub_22) PARTITION_NETLIST=$(R22_PARTITION)/synth.v TOP_NETLIST=$(BUILD)/vbc_hub_22/synth.v \
	  OUTPUT=$(BUILD)/vbc_hub_22/gates.tsv $(GATING_CHECK) > $(BUILD)/vbc_hub_22/gating_check.log 2>&1 \
	  || { tail -20 $(BUILD)/vbc_hub_22/gating_check.log; exit 1; }
	@grep "^gating_check: " $(BUILD)/vbc_hub_22/gating_check.log | tail -2

floorplan-check-ring_conc_22: $(R22_PARTITION)/place.odb
	python3 scripts/check_floorplan.py ring_conc $(R22_PARTITION)/place.def \
	  --floorplan $(R22_PARTITION)/floorplan.def --chains $(R22_PARTITION)/scan_chains.txt
floorplan-check-vbc_hub_22: $(BUILD)/vbc_hub_22/place.odb
	python3 scripts/check_floorplan.py vbc_hub $(BUILD)/vbc_hub_22/place.def \
	  --floorplan $(BUILD)/vbc_hub_22/floorplan.def --chains $(BUILD)/vbc_hub_22/scan_chains.txt

# the project's own checks on the release 2.2 layouts, in folders of their own
R22_CHECKS := RELEASE_ring_conc=$(R22_PARTITION) RELEASE_vbc_hub=$(BUILD)/vbc_hub_22 \
  RELEASE_SIGNOFF_ring_conc=ring_conc_22 RELEASE_SIGNOFF_vbc_hub=vbc_hub_22 \
  RELEASE_RTL_ring_conc=$(R21_RTL_DIR) RELEASE_RTL_vbc_hub=$(R21_RTL_DIR) \
  RELEASE_SOURCES_ring_conc=r21-sources RELEASE_SOURCES_vbc_hub=r21-sources \
  RELEASE_CONSTRAINTS_ring_conc=ring_conc_133 RELEASE_CONSTRAINTS_vbc_hub=vbc_hub_133 \
  CHECK_LEVEL_ring_conc=$(R22_PARTITION) CHECK_LEVEL_vbc_hub=$(BUILD)/vbc_hub_22 \
  MEASURE=$(BUILD)/measure_22 CHECK_DIR=$(BUILD)/checks_22 REPORTS=$(BUILD)/reports_22 \
  DOCUMENTS=$(BUILD)/documents_22 CLOCK_PERIOD=7.5 CLOCK_DELAY_SDC=$(SDC_vbc_hub_22) \
  GATING_BROKEN_PARTITION=$(R22_PARTITION) GATING_BROKEN_SDC=$(SDC_ring_conc_22) \
  SWAP_FLAGS="--cell sg13g2_nand2b_1 --pins A_N B"

.PHONY: project-checks-22 checks-broken-22
project-checks-22: release22
	$(MAKE) --no-print-directory scan-checks CHECK_STAGE=final CHECK_NETLIST=final $(R22_CHECKS)
	$(MAKE) --no-print-directory measure-checks clock-alignment clock-alignment-delays \
	  equivalence-final-ring_conc equivalence-final-vbc_hub gating-check-ring_conc_22 gating-check-vbc_hub_22 \
	  spare-check-ring_conc_22 spare-check-vbc_hub_22 $(R22_CHECKS)

checks-broken-22:
	$(MAKE) --no-print-directory scan-checks-broken measure-checks-broken clock-alignment-broken \
	  clock-alignment-delays-broken equivalence-final-ring_conc-broken report-density-broken gating-check-broken \
	  spare-checks-broken-22 $(R22_CHECKS)

# the generated documents and pictures of release 2.2, beside the others in runs/
.PHONY: reports-22 handoff-22
reports-22:
	$(MAKE) --no-print-directory report-crossings report-paths report-reach report-density pictures $(R22_CHECKS) \
	  IMAGES=$(BUILD)/documents_22 PICTURE_FLAGS=--spares
	cp $(BUILD)/documents_22/crossings.rst runs/crossings_22.rst
	cp $(BUILD)/documents_22/reach.rst runs/reach_22.rst
	cp $(BUILD)/documents_22/paths.rst runs/paths_22.rst
	cp $(BUILD)/documents_22/density.rst runs/density_22.rst
	cp $(BUILD)/documents_22/ring_conc_layout.png runs/images/ring_conc_22_layout.png
	cp $(BUILD)/documents_22/vbc_hub_layout.png runs/images/vbc_hub_22_layout.png

# the hand-off set of release 2.2 and its check against sign-off
handoff-22:
	$(MAKE) --no-print-directory handoff handoff-check $(R22_CHECKS) HANDOFF=$(BUILD)/handoff_22 HANDOFF_SPARES=1

# sign-off of release 2.2, after release 2.0's
.PHONY: signoff-ring_conc_22 signoff-vbc_hub_22
signoff-ring_conc_22: release22 signoff-vbc_hub_r2
	signoff run signoff/ring_conc_22.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-vbc_hub_22: signoff-ring_conc_22
	signoff run signoff/vbc_hub_22.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# both 2.2 GDS through a strict copy of the kit's antenna deck, beside sign-off
# The GDS files are no prerequisites, so that the target never starts the layout flow.
ANTENNA_STRICT ?= $(BUILD)/antenna_strict_22
ANTENNA_THREADS ?= 2
.PHONY: antenna-strict-22
antenna-strict-22:
	python3 scripts/antenna_strict.py $(R22_PARTITION)/final.gds ring_conc $(ANTENNA_STRICT)/ring_conc --threads $(ANTENNA_THREADS)
	python3 scripts/antenna_strict.py $(BUILD)/vbc_hub_22/final.gds vbc_hub $(ANTENNA_STRICT)/vbc_hub --threads $(ANTENNA_THREADS)
