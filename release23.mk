# release 2.3: release 2.2 with the function repairs of release23/rtl.patch. The partition
# is a functional ECO on the routed 2.2 partition, as release 1.2's was on release 1.1's, and
# the top is laid out again around it with release 2.2's flow.
R23_LEVELS := vbc_hub_23
BASE_vbc_hub_23 := vbc_hub
FLOW_EXTRA_ring_conc_23 := flow/ring_conc_r2.tcl flow/ring_conc_133.tcl flow/ring_conc_22.tcl
FLOW_EXTRA_vbc_hub_23 := flow/vbc_hub_r2.tcl flow/vbc_hub_133.tcl flow/vbc_hub_22.tcl
SDC_ring_conc_23 := $(SDC_ring_conc_133)
SDC_vbc_hub_23 := $(SDC_vbc_hub_133)
SYNTHESIS_vbc_hub_23 := run_synthesis_apart
R23_PARTITION := $(BUILD)/ring_conc_23
R23_PARTITION_VIEWS := $(R23_PARTITION)/ring_conc.lef \
  $(R23_PARTITION)/ring_conc_slow.lib $(R23_PARTITION)/ring_conc_typ.lib $(R23_PARTITION)/ring_conc_fast.lib
EXTRA_vbc_hub_23 := $(R23_PARTITION_VIEWS) flow/spares.tcl flow/spare_clocks.tcl
LAYOUTS_vbc_hub_23 := $(R23_PARTITION)/final.gds

# the release 2.3 sources: release 2.2's, with the patches of release23/ applied to a copy
R23_SRC := $(BUILD)/r23/src
R23_RTL_DIR := $(R23_SRC)/rtl
R23_PATCHES := $(sort $(wildcard release23/*.patch))
R23_RTL = $(sort $(wildcard $(R23_RTL_DIR)/*.sv))
.PHONY: r23-sources
r23-sources: $(R23_SRC)/applied
$(eval $(call content_stamp,r23,sources,$(RTL) tb/vbc_hub_tb.sv $(ECO_PATCHES) $(R2_CHANGED) $(R23_PATCHES)))
$(R23_SRC)/applied: $(BUILD)/r23/sources.md5 $(R21_SRC)/applied
	rm -rf $(R23_SRC)
	mkdir -p $(R23_SRC)
	cp -r $(R21_SRC)/rtl $(R21_SRC)/tb $(R23_SRC)/
	for patch in $(R23_PATCHES); do patch --no-backup-if-mismatch -p1 -s -d $(R23_SRC) < $$patch || exit 1; done
	touch $@

SRC_vbc_hub_23 := $(R23_SRC)

.PHONY: release23 $(foreach stage,$(STAGES),$(addprefix $(stage)-,$(R23_LEVELS))) views-ring_conc_23 views-vbc_hub_23
.PHONY: eco-23 eco-edit-23 eco-proof-23
release23: eco-23 gds-vbc_hub_23 views-vbc_hub_23
$(foreach level,$(R23_LEVELS),$(eval $(call r2_level_rules,$(level),$(BASE_$(level)))))

# the partition's ECO
# The 2.3 partition RTL is synthesized with release 2.2's settings, and its netlist is
# compared with the routed 2.2 partition's. The patch builds the changed cones in the 2.2
# database, whose cells, clock tree and spare cells stay in place, and the edited netlist
# must be proved equal to the 2.3 RTL before the changed nets are routed. A submodule's count
# changes only where its index meets a frame start and a staleness of 2. With the patch's
# default of 4,096 vectors a density, 71 of the 640 changed pins kept their old signature and
# the proof failed, so it takes 65,536.
R23_FLOW := $(FLOW_COMMON) $(FLOW_EXTRA_ring_conc_23) flow/ring_conc.tcl flow/ring_conc_23.tcl
eco-23: $(R23_PARTITION)/final.gds views-ring_conc_23
eco-edit-23: $(R23_PARTITION)/eco_edit.odb
eco-proof-23: $(R23_PARTITION)/eco_edit.proved

$(R23_PARTITION)/synth.md5: $(R23_SRC)/applied $(SDC_ring_conc_23) tools/synth.tcl flow/settings.tcl $(R23_FLOW) FORCE
	@mkdir -p $(@D)
	@cat $(R23_RTL) $(SDC_ring_conc_23) tools/synth.tcl flow/settings.tcl $(R23_FLOW) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(R23_PARTITION)/synth.v: $(R23_PARTITION)/synth.md5
	$(call run_synthesis_in,ring_conc_23,$(R23_PARTITION),$(R23_RTL_DIR))

$(R23_PARTITION)/start.odb: $(R22_PARTITION)/finish.odb
	@mkdir -p $(@D)
	cp $< $@
$(R23_PARTITION)/scan_chains.txt: $(R22_PARTITION)/finish.odb
	@mkdir -p $(@D)
	cp $(R22_PARTITION)/scan_chains.txt $@

$(R23_PARTITION)/patch.tcl: $(R22_PARTITION)/final.v $(R23_PARTITION)/synth.v scripts/eco_patch.py
	python3 scripts/eco_patch.py --routed $(R22_PARTITION)/final.v --new $(R23_PARTITION)/synth.v \
	  $(addprefix --liberty ,$(ECO_LIBERTY)) --constant scan_en=0 --constant scan_mode=0 --ignore-port scan_out \
	  --group 65536 --tcl $@ --report $(R23_PARTITION)/patch.rpt

$(eval $(call content_stamp,ring_conc_23,eco_edit,$(R23_PARTITION)/start.odb $(R23_PARTITION)/patch.tcl $(SDC_ring_conc_23) $(R23_FLOW) flow/eco_edit.tcl flow/summary.tcl))
$(R23_PARTITION)/eco_edit.odb: $(R23_PARTITION)/eco_edit.md5
	$(call run_layout_in,ring_conc_23,$(R23_PARTITION),eco_edit,eco_edit,ECO_PATCH=$(R23_PARTITION)/patch.tcl)

$(R23_PARTITION)/eco_edit.proved: $(R23_PARTITION)/eco_edit.odb
	@rm -f $@
	$(call run_equivalence,ring_conc,$(R23_PARTITION)/eco_edit.v,equiv_eco_edit,equal,$(R23_RTL),$(R23_PARTITION))
	touch $@

$(eval $(call content_stamp,ring_conc_23,route,$(R23_PARTITION)/eco_edit.odb $(R23_PARTITION)/eco_edit.proved $(SDC_ring_conc_23) $(R23_FLOW) flow/eco_route.tcl flow/summary.tcl))
$(R23_PARTITION)/route.odb: $(R23_PARTITION)/route.md5
	$(call run_layout_in,ring_conc_23,$(R23_PARTITION),eco_route,route)

$(eval $(call content_stamp,ring_conc_23,finish,$(R23_PARTITION)/route.odb $(SDC_ring_conc_23) $(R23_FLOW) flow/finish.tcl))
$(R23_PARTITION)/finish.odb: $(R23_PARTITION)/finish.md5 $(R23_PARTITION)/scan_chains.txt
	$(call run_layout_in,ring_conc_23,$(R23_PARTITION),finish,finish)
$(R23_PARTITION)/final.gds: $(R23_PARTITION)/finish.odb flow/gds.py
	$(call run_gds,ring_conc,$(R23_PARTITION))
$(R23_PARTITION)/final.def $(R23_PARTITION)/final.v $(R23_PARTITION)/final.lefs $(R23_PARTITION)/final.layouts: $(R23_PARTITION)/finish.odb ;

views-ring_conc_23: $(R23_PARTITION_VIEWS)
$(eval $(call content_stamp,ring_conc_23,abstract,$(R23_PARTITION)/finish.odb $(SDC_ring_conc_23) $(R23_FLOW) flow/abstract.tcl))
$(R23_PARTITION)/ring_conc.lef: $(R23_PARTITION)/abstract.md5
	$(call run_layout_in,ring_conc_23,$(R23_PARTITION),abstract,abstract_lef,VIEW=lef)
$(R23_PARTITION)/ring_conc_%.lib: $(R23_PARTITION)/abstract.md5
	$(call run_layout_in,ring_conc_23,$(R23_PARTITION),abstract,abstract_$*,VIEW=$*)

# the frozen exceptions of the 2.3 partition's sign-off against the cells that its patch removes
.PHONY: eco-frozen-list-23 eco-frozen-list-broken-23
eco-frozen-list-23: $(R23_PARTITION)/patch.tcl
	python3 scripts/eco_frozen_list.py $< signoff/ring_conc_23.toml

# passes only when a list that lacks one removed cell is refused
eco-frozen-list-broken-23: $(R23_PARTITION)/patch.tcl
	@mkdir -p $(MEASURE)/broken
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  open(sys.argv[2], 'w').write(re.sub(r'(except = \[\s*)\"[^\"]*\", ', r'\1', text, count=1))" \
	  signoff/ring_conc_23.toml $(MEASURE)/broken/ring_conc_23.toml
	! python3 scripts/eco_frozen_list.py $< $(MEASURE)/broken/ring_conc_23.toml

# the 2.3 top's netlist against the 2.3 RTL
.PHONY: equivalence-vbc_hub_23
$(eval $(call netlist_rules,vbc_hub_23,place))
equivalence-vbc_hub_23: $(BUILD)/vbc_hub_23/place.v
	$(call run_equivalence,vbc_hub,$<,equiv_place,equal,$(R23_RTL),$(BUILD)/vbc_hub_23,vbc_hub_r2)

# landing checks of release 2.3
.PHONY: gating-check-ring_conc_23 gating-check-vbc_hub_23 floorplan-check-vbc_hub_23
gating-check-ring_conc_23: $(R23_PARTITION)/synth.v
	LEVEL=ring_conc CORNER=slow SDC=$(SDC_ring_conc_23) PARTITION_NETLIST=$< OUTPUT=$(R23_PARTITION)/gates.tsv \
	  $(GATING_CHECK) > $(R23_PARTITION)/gating_check.log 2>&1 || { tail -20 $(R23_PARTITION)/gating_check.log; exit 1; }
	@grep "^gating_check: " $(R23_PARTITION)/gating_check.log | tail -2
gating-check-vbc_hub_23: $(R23_PARTITION)/synth.v $(BUILD)/vbc_hub_23/synth.v
	LEVEL=vbc_hub CORNER=slow SDC=$(SDC_vbc_hub_23) PARTITION_NETLIST=$(R23_PARTITION)/synth.v TOP_NETLIST=$(BUILD)/vbc_hub_23/synth.v \
	  OUTPUT=$(BUILD)/vbc_hub_23/gates.tsv $(GATING_CHECK) > $(BUILD)/vbc_hub_23/gating_check.log 2>&1 \
	  || { tail -20 $(BUILD)/vbc_hub_23/gating_check.log; exit 1; }
	@grep "^gating_check: " $(BUILD)/vbc_hub_23/gating_check.log | tail -2

floorplan-check-vbc_hub_23: $(BUILD)/vbc_hub_23/place.odb
	python3 scripts/check_floorplan.py vbc_hub $(BUILD)/vbc_hub_23/place.def \
	  --floorplan $(BUILD)/vbc_hub_23/floorplan.def --chains $(BUILD)/vbc_hub_23/scan_chains.txt

# the project's own checks on the release 2.3 layouts, in folders of their own
# The partition's ECO keeps release 2.2's floorplan, which its floorplan check reads, and
# writes no placed layout, so its damaged inputs are made from its final one.
R23_CHECKS := RELEASE_ring_conc=$(R23_PARTITION) RELEASE_vbc_hub=$(BUILD)/vbc_hub_23 \
  RELEASE_SIGNOFF_ring_conc=ring_conc_23 RELEASE_SIGNOFF_vbc_hub=vbc_hub_23 \
  RELEASE_RTL_ring_conc=$(R23_RTL_DIR) RELEASE_RTL_vbc_hub=$(R23_RTL_DIR) \
  RELEASE_SOURCES_ring_conc=r23-sources RELEASE_SOURCES_vbc_hub=r23-sources \
  RELEASE_CONSTRAINTS_ring_conc=ring_conc_133 RELEASE_CONSTRAINTS_vbc_hub=vbc_hub_133 \
  CHECK_LEVEL_ring_conc=$(R23_PARTITION) CHECK_LEVEL_vbc_hub=$(BUILD)/vbc_hub_23 \
  CHECK_FLOORPLAN_ring_conc=$(R22_PARTITION)/floorplan.def CHECK_BROKEN_DEF_ring_conc=$(R23_PARTITION)/final.def \
  MEASURE=$(BUILD)/measure_23 CHECK_DIR=$(BUILD)/checks_23 REPORTS=$(BUILD)/reports_23 \
  DOCUMENTS=$(BUILD)/documents_23 CLOCK_PERIOD=7.5 CLOCK_DELAY_SDC=$(SDC_vbc_hub_23) \
  GATING_BROKEN_PARTITION=$(R23_PARTITION) GATING_BROKEN_SDC=$(SDC_ring_conc_23) \
  SWAP_FLAGS="--cell sg13g2_nand2b_1 --pins A_N B"

.PHONY: project-checks-23 checks-broken-23
project-checks-23: release23
	$(MAKE) --no-print-directory scan-checks CHECK_STAGE=final CHECK_NETLIST=final $(R23_CHECKS)
	$(MAKE) --no-print-directory measure-checks clock-alignment clock-alignment-delays \
	  equivalence-final-ring_conc equivalence-final-vbc_hub gating-check-ring_conc_23 gating-check-vbc_hub_23 \
	  spare-check-ring_conc_23 spare-check-vbc_hub_23 bench-repairs eco-frozen-list-23 $(R23_CHECKS)

checks-broken-23:
	$(MAKE) --no-print-directory scan-checks-broken measure-checks-broken clock-alignment-broken \
	  clock-alignment-delays-broken equivalence-final-ring_conc-broken report-density-broken gating-check-broken \
	  spare-checks-broken-23 bench-repairs-broken eco-frozen-list-broken-23 $(R23_CHECKS)

# the generated documents and pictures of release 2.3, beside the others in runs/
.PHONY: reports-23 handoff-23
reports-23:
	$(MAKE) --no-print-directory report-crossings report-paths report-reach report-density pictures $(R23_CHECKS) \
	  IMAGES=$(BUILD)/documents_23 PICTURE_FLAGS=--spares
	cp $(BUILD)/documents_23/crossings.rst runs/crossings_23.rst
	cp $(BUILD)/documents_23/reach.rst runs/reach_23.rst
	cp $(BUILD)/documents_23/paths.rst runs/paths_23.rst
	cp $(BUILD)/documents_23/density.rst runs/density_23.rst
	cp $(BUILD)/documents_23/ring_conc_layout.png runs/images/ring_conc_23_layout.png
	cp $(BUILD)/documents_23/vbc_hub_layout.png runs/images/vbc_hub_23_layout.png

# the hand-off set of release 2.3 and its check against sign-off
handoff-23:
	$(MAKE) --no-print-directory handoff handoff-check $(R23_CHECKS) HANDOFF=$(BUILD)/handoff_23 HANDOFF_SPARES=1

# sign-off of release 2.3, after release 2.0's
.PHONY: signoff-ring_conc_23 signoff-vbc_hub_23
signoff-ring_conc_23: release23 signoff-vbc_hub_r2
	signoff run signoff/ring_conc_23.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-vbc_hub_23: signoff-ring_conc_23
	signoff run signoff/vbc_hub_23.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# both 2.3 GDS through a strict copy of the kit's antenna deck, beside sign-off
.PHONY: antenna-strict-23
antenna-strict-23:
	python3 scripts/antenna_strict.py $(R23_PARTITION)/final.gds ring_conc $(BUILD)/antenna_strict_23/ring_conc --threads $(ANTENNA_THREADS)
	python3 scripts/antenna_strict.py $(BUILD)/vbc_hub_23/final.gds vbc_hub $(BUILD)/antenna_strict_23/vbc_hub --threads $(ANTENNA_THREADS)
