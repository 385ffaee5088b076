THREADS ?= 8
BUILD ?= build
RTL_DIR ?= rtl
SDC_ring_conc ?= constraints/ring_conc.func.sdc
SDC_vbc_hub ?= constraints/vbc_hub.func.sdc

# gate-level clock alignment on the release 2.0 netlists, as every other measurement
CLOCK_NETLIST_ring_conc ?= $(FINAL_NETLIST_ring_conc)
CLOCK_NETLIST_vbc_hub ?= $(FINAL_NETLIST_vbc_hub)

include tools/flow.mk

RTL := $(sort $(wildcard $(RTL_DIR)/*.sv))
FLOW_COMMON := flow/settings.tcl flow/open.tcl flow/checks.tcl
HOOKS := $(wildcard flow/scan_swap.tcl flow/scan_stitch.tcl)
PARTITION_VIEWS := $(BUILD)/ring_conc/ring_conc.lef \
  $(BUILD)/ring_conc/ring_conc_slow.lib $(BUILD)/ring_conc/ring_conc_typ.lib $(BUILD)/ring_conc/ring_conc_fast.lib
LAYER_MAP ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

LEVELS := ring_conc vbc_hub
STAGES := synth place cts route gds
.PHONY: all $(foreach stage,$(STAGES),$(addprefix $(stage)-,$(LEVELS))) views-ring_conc abstract-ring_conc clean FORCE
all: gds-ring_conc views-ring_conc gds-vbc_hub views-vbc_hub

views-ring_conc: $(PARTITION_VIEWS)
abstract-ring_conc: views-ring_conc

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
synth-$(1): $(BUILD)/$(1)/synth.v
place-$(1): $(BUILD)/$(1)/place.odb $(BUILD)/$(1)/place.png
cts-$(1): $(BUILD)/$(1)/cts.odb
route-$(1): $(BUILD)/$(1)/route.odb
gds-$(1): $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.png

$(eval $(call content_stamp,$(1),synth,$(RTL) $(SDC_$(1)) tools/synth.tcl flow/settings.tcl flow/$(1).tcl))
$(eval $(call content_stamp,$(1),floorplan,$(BUILD)/$(1)/synth.v $(SDC_$(1)) $(FLOW_COMMON) flow/$(1).tcl flow/floorplan.tcl flow/floorplan_$(1).tcl $(HOOKS) $(EXTRA_$(1))))
$(eval $(call content_stamp,$(1),pdn,$(BUILD)/$(1)/floorplan.odb $(SDC_$(1)) $(FLOW_COMMON) flow/$(1).tcl flow/pdn.tcl $(EXTRA_$(1))))
$(eval $(call content_stamp,$(1),place,$(BUILD)/$(1)/pdn.odb $(SDC_$(1)) $(FLOW_COMMON) flow/$(1).tcl flow/place.tcl flow/report.tcl $(HOOKS) $(EXTRA_$(1))))
$(eval $(call content_stamp,$(1),cts,$(BUILD)/$(1)/place.odb $(SDC_$(1)) $(FLOW_COMMON) flow/$(1).tcl flow/cts.tcl flow/summary.tcl $(wildcard flow/cts_$(1).tcl) $(EXTRA_$(1))))
$(eval $(call content_stamp,$(1),route,$(BUILD)/$(1)/cts.odb $(SDC_$(1)) $(FLOW_COMMON) flow/$(1).tcl flow/route.tcl flow/summary.tcl $(EXTRA_$(1))))
$(eval $(call content_stamp,$(1),finish,$(BUILD)/$(1)/route.odb $(SDC_$(1)) $(FLOW_COMMON) flow/$(1).tcl flow/finish.tcl $(EXTRA_$(1))))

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
$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.md5
	$$(call run_layout,$(1),cts,cts)
$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.md5
	$$(call run_layout,$(1),route,route)
$(BUILD)/$(1)/finish.odb: $(BUILD)/$(1)/finish.md5
	$$(call run_layout,$(1),finish,finish)
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/finish.odb flow/gds.py $(LAYOUTS_$(1))
	$$(call run_gds,$(1))
$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/finish.odb flow/picture.py
	$$(call run_picture,$(1),final)
endef

# files that the finish stage writes beside its database
$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.lefs $(BUILD)/%/final.layouts: $(BUILD)/%/finish.odb ;

EXTRA_vbc_hub := $(PARTITION_VIEWS)
LAYOUTS_vbc_hub := $(BUILD)/ring_conc/final.gds
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# partition views for the top from the routed partition, one session a corner
$(eval $(call content_stamp,ring_conc,abstract,$(BUILD)/ring_conc/finish.odb $(SDC_ring_conc) $(FLOW_COMMON) flow/ring_conc.tcl flow/abstract.tcl))
$(BUILD)/ring_conc/ring_conc.lef: $(BUILD)/ring_conc/abstract.md5
	$(call run_layout,ring_conc,abstract,abstract_lef,VIEW=lef)
$(BUILD)/ring_conc/ring_conc_%.lib: $(BUILD)/ring_conc/abstract.md5
	$(call run_layout,ring_conc,abstract,abstract_$*,VIEW=$*)

# the top's own views for the chip, made the same way
TOP_VIEWS := $(BUILD)/vbc_hub/vbc_hub.lef \
  $(BUILD)/vbc_hub/vbc_hub_slow.lib $(BUILD)/vbc_hub/vbc_hub_typ.lib $(BUILD)/vbc_hub/vbc_hub_fast.lib
.PHONY: views-vbc_hub
views-vbc_hub: $(TOP_VIEWS)
$(eval $(call content_stamp,vbc_hub,abstract,$(BUILD)/vbc_hub/finish.odb $(SDC_vbc_hub) $(FLOW_COMMON) flow/vbc_hub.tcl flow/abstract.tcl $(PARTITION_VIEWS)))
$(BUILD)/vbc_hub/vbc_hub.lef: $(BUILD)/vbc_hub/abstract.md5
	$(call run_layout,vbc_hub,abstract,abstract_lef,VIEW=lef)
$(BUILD)/vbc_hub/vbc_hub_%.lib: $(BUILD)/vbc_hub/abstract.md5
	$(call run_layout,vbc_hub,abstract,abstract_$*,VIEW=$*)

clean:
	rm -rf $(BUILD)/ring_conc $(BUILD)/vbc_hub $(BUILD)/eco $(BUILD)/ring_conc_eco $(BUILD)/vbc_hub_eco

# release 1.2 sources: the frozen RTL and testbench with the patches in eco/ applied to copies
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_DIR := $(ECO_SRC)/rtl
.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied
$(eval $(call content_stamp,eco,sources,$(RTL) tb/vbc_hub_tb.sv $(ECO_PATCHES)))
$(ECO_SRC)/applied: $(BUILD)/eco/sources.md5
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch --no-backup-if-mismatch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# the partition's functional ECO on a copy of its released final database
# The changed compare points of the released netlist and the resynthesized one get new
# cones in the database. The edited netlist must be proved equal to the patched RTL before
# the changed nets are routed.
ECO_DIR := $(BUILD)/ring_conc_eco
ECO_RTL = $(sort $(wildcard $(ECO_RTL_DIR)/*.sv))
KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_LIBERTY := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
.PHONY: eco eco-edit eco-proof views-ring_conc_eco
eco: $(ECO_DIR)/final.gds views-ring_conc_eco
eco-edit: $(ECO_DIR)/eco_edit.odb
eco-proof: $(ECO_DIR)/eco_edit.proved

$(ECO_DIR)/synth.md5: $(ECO_SRC)/applied $(SDC_ring_conc) tools/synth.tcl flow/settings.tcl flow/ring_conc.tcl FORCE
	@mkdir -p $(@D)
	@cat $(ECO_RTL) $(SDC_ring_conc) tools/synth.tcl flow/settings.tcl flow/ring_conc.tcl | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.md5
	$(call run_synthesis_in,ring_conc,$(ECO_DIR),$(ECO_RTL_DIR))

$(ECO_DIR)/start.odb: $(BUILD)/ring_conc/finish.odb
	@mkdir -p $(@D)
	cp $< $@

$(ECO_DIR)/patch.tcl: $(BUILD)/ring_conc/final.v $(ECO_DIR)/synth.v scripts/eco_patch.py
	python3 scripts/eco_patch.py --routed $(BUILD)/ring_conc/final.v --new $(ECO_DIR)/synth.v \
	  $(addprefix --liberty ,$(ECO_LIBERTY)) --constant scan_en=0 --constant scan_mode=0 --ignore-port scan_out \
	  --tcl $@ --report $(ECO_DIR)/patch.rpt

$(eval $(call content_stamp,ring_conc_eco,eco_edit,$(ECO_DIR)/start.odb $(ECO_DIR)/patch.tcl $(SDC_ring_conc) $(FLOW_COMMON) flow/ring_conc.tcl flow/eco_edit.tcl flow/summary.tcl))
$(ECO_DIR)/eco_edit.odb: $(ECO_DIR)/eco_edit.md5
	$(call run_layout_in,ring_conc,$(ECO_DIR),eco_edit,eco_edit,ECO_PATCH=$(ECO_DIR)/patch.tcl)

$(ECO_DIR)/eco_edit.proved: $(ECO_DIR)/eco_edit.odb
	@rm -f $@
	$(call run_equivalence,ring_conc,$(ECO_DIR)/eco_edit.v,equiv_eco_edit,equal,$(ECO_RTL),$(ECO_DIR))
	touch $@

$(eval $(call content_stamp,ring_conc_eco,route,$(ECO_DIR)/eco_edit.odb $(ECO_DIR)/eco_edit.proved $(SDC_ring_conc) $(FLOW_COMMON) flow/ring_conc.tcl flow/eco_route.tcl flow/summary.tcl))
$(ECO_DIR)/route.odb: $(ECO_DIR)/route.md5
	$(call run_layout_in,ring_conc,$(ECO_DIR),eco_route,route)

$(eval $(call content_stamp,ring_conc_eco,finish,$(ECO_DIR)/route.odb $(SDC_ring_conc) $(FLOW_COMMON) flow/ring_conc.tcl flow/finish.tcl))
$(ECO_DIR)/finish.odb: $(ECO_DIR)/finish.md5
	$(call run_layout_in,ring_conc,$(ECO_DIR),finish,finish)
$(ECO_DIR)/final.gds: $(ECO_DIR)/finish.odb flow/gds.py
	$(call run_gds,ring_conc,$(ECO_DIR))

ECO_VIEWS := $(ECO_DIR)/ring_conc.lef $(ECO_DIR)/ring_conc_slow.lib $(ECO_DIR)/ring_conc_typ.lib $(ECO_DIR)/ring_conc_fast.lib
views-ring_conc_eco: $(ECO_VIEWS)
$(eval $(call content_stamp,ring_conc_eco,abstract,$(ECO_DIR)/finish.odb $(SDC_ring_conc) $(FLOW_COMMON) flow/ring_conc.tcl flow/abstract.tcl))
$(ECO_DIR)/ring_conc.lef: $(ECO_DIR)/abstract.md5
	$(call run_layout_in,ring_conc,$(ECO_DIR),abstract,abstract_lef,VIEW=lef)
$(ECO_DIR)/ring_conc_%.lib: $(ECO_DIR)/abstract.md5
	$(call run_layout_in,ring_conc,$(ECO_DIR),abstract,abstract_$*,VIEW=$*)

# the released top, merged with the ECO partition's layout and given new views
TOP_ECO_DIR := $(BUILD)/vbc_hub_eco
SDC_vbc_hub_eco := $(SDC_vbc_hub)
.PHONY: eco-top views-vbc_hub_eco
eco-top: $(TOP_ECO_DIR)/final.gds $(TOP_ECO_DIR)/final.v views-vbc_hub_eco

$(TOP_ECO_DIR)/finish.odb $(TOP_ECO_DIR)/final.def $(TOP_ECO_DIR)/final.v: $(TOP_ECO_DIR)/%: $(BUILD)/vbc_hub/%
	@mkdir -p $(@D)
	cp $< $@
$(TOP_ECO_DIR)/final.lefs: $(BUILD)/vbc_hub/final.lefs
	@mkdir -p $(@D)
	sed 's#/ring_conc/ring_conc\.lef$$#/ring_conc_eco/ring_conc.lef#' $< > $@
	grep -q "/ring_conc_eco/ring_conc.lef$$" $@
$(TOP_ECO_DIR)/final.layouts: $(BUILD)/vbc_hub/final.layouts
	@mkdir -p $(@D)
	sed 's#/ring_conc/final\.gds$$#/ring_conc_eco/final.gds#' $< > $@
	grep -q "/ring_conc_eco/final.gds$$" $@
$(TOP_ECO_DIR)/final.gds: $(TOP_ECO_DIR)/final.def $(TOP_ECO_DIR)/final.lefs $(TOP_ECO_DIR)/final.layouts $(ECO_DIR)/final.gds \
    $(ECO_DIR)/ring_conc.lef flow/gds.py
	$(call run_gds,vbc_hub,$(TOP_ECO_DIR))

TOP_ECO_VIEWS := $(TOP_ECO_DIR)/vbc_hub.lef $(TOP_ECO_DIR)/vbc_hub_slow.lib $(TOP_ECO_DIR)/vbc_hub_typ.lib $(TOP_ECO_DIR)/vbc_hub_fast.lib
views-vbc_hub_eco: $(TOP_ECO_VIEWS)
$(eval $(call content_stamp,vbc_hub_eco,abstract,$(TOP_ECO_DIR)/finish.odb $(SDC_vbc_hub) $(FLOW_COMMON) flow/vbc_hub.tcl flow/vbc_hub_eco.tcl flow/abstract.tcl $(ECO_VIEWS)))
$(TOP_ECO_DIR)/vbc_hub.lef: $(TOP_ECO_DIR)/abstract.md5
	$(call run_layout_in,vbc_hub_eco,$(TOP_ECO_DIR),abstract,abstract_lef,VIEW=lef)
$(TOP_ECO_DIR)/vbc_hub_%.lib: $(TOP_ECO_DIR)/abstract.md5
	$(call run_layout_in,vbc_hub_eco,$(TOP_ECO_DIR),abstract,abstract_$*,VIEW=$*)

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

# clock tree, clock slew and TopMetal2 measurements
# These cover targets that the sign-off command leaves to the project. The flat targets
# read both levels' final netlists and the parasitics of each corner, extracted here
# from the final layouts. Further measurements go in this block.
MEASURE ?= $(BUILD)/measure
REPORTS ?= $(BUILD)/reports

# They read the release 2.0 layouts, each file from the same layout as the others.
RELEASE_ring_conc ?= $(BUILD)/ring_conc_r2
RELEASE_vbc_hub ?= $(BUILD)/vbc_hub_r2
RELEASE_SIGNOFF_ring_conc ?= ring_conc_r2
RELEASE_SIGNOFF_vbc_hub ?= vbc_hub_r2
# the RTL that each release level's final netlist is proved against, and what makes it
RELEASE_RTL_ring_conc ?= $(ECO_RTL_DIR)
RELEASE_RTL_vbc_hub ?= $(R2_RTL_DIR)
RELEASE_SOURCES_ring_conc ?= eco-sources
RELEASE_SOURCES_vbc_hub ?= r2-sources
# the constraints that each release level's own sessions read, where a mode has a file of its own
RELEASE_CONSTRAINTS_ring_conc ?= ring_conc_r2
RELEASE_CONSTRAINTS_vbc_hub ?= vbc_hub
FINAL_NETLIST_ring_conc ?= $(RELEASE_ring_conc)/final.v
FINAL_NETLIST_vbc_hub ?= $(RELEASE_vbc_hub)/final.v
LAYOUT_ring_conc ?= $(RELEASE_ring_conc)/final.def
LAYOUT_vbc_hub ?= $(RELEASE_vbc_hub)/final.def
GDS_ring_conc ?= $(RELEASE_ring_conc)/final.gds
GDS_vbc_hub ?= $(RELEASE_vbc_hub)/final.gds
MEASURE_MODES := func shift capture
MEASURE_CORNERS := slow fast

# parasitics at each corner
# The flow platform's extraction rules hold one nominal model. The slow corner takes them
# at maximum RC and the fast corner at minimum RC, scaled by the spread between the kit's
# own maximum, nominal and minimum rules on the same layout.
PLATFORM_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
KIT_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/ihp-sg13g2
.PHONY: parasitics
parasitics: $(foreach level,ring_conc vbc_hub,$(foreach corner,slow typ fast,$(MEASURE)/$(level)/$(corner).spef))

$(foreach level,ring_conc vbc_hub,$(foreach corner,slow typ fast,\
  $(eval SPEF_$(level)_$(corner) ?= $(MEASURE)/$(level)/$(corner).spef)))

# $(1) level
define parasitics_rules
$(MEASURE)/$(1)/typ.spef: $(LAYOUT_$(1)) scripts/extract_parasitics.tcl
	$$(call run_extraction,$(LAYOUT_$(1)),$(PLATFORM_RULES),$$@)
$(MEASURE)/$(1)/kit_%.spef: $(LAYOUT_$(1)) scripts/extract_parasitics.tcl
	$$(call run_extraction,$(LAYOUT_$(1)),$(KIT_RULES).$$*.magic.rules,$$@)
$(MEASURE)/$(1)/slow.spef $(MEASURE)/$(1)/fast.spef &: $(MEASURE)/$(1)/typ.spef \
    $(MEASURE)/$(1)/kit_nom.spef $(MEASURE)/$(1)/kit_max.spef $(MEASURE)/$(1)/kit_min.spef scripts/rc_corners.py
	python3 scripts/rc_corners.py --nominal $$< \
	  --kit $(MEASURE)/$(1)/kit_nom.spef $(MEASURE)/$(1)/kit_max.spef $(MEASURE)/$(1)/kit_min.spef \
	  --slow $(MEASURE)/$(1)/slow.spef --fast $(MEASURE)/$(1)/fast.spef --report $(MEASURE)/$(1)/rc_spread.tsv
endef
$(foreach level,ring_conc vbc_hub,$(eval $(call parasitics_rules,$(level))))

# $(1) level, $(2) script
define measure_sessions
$(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),$(eval $(call measure_session,$(1),$(2),$(mode),$(corner)))))
endef

# $(1) level, $(2) script, $(3) mode, $(4) corner
define measure_session
$(MEASURE)/$(2)/$(1)_$(3)_$(4).tsv: scripts/$(2).tcl scripts/timing_session.tcl scripts/session_common.tcl constraints/$(1).$(3).sdc \
    $(wildcard constraints/$(RELEASE_CONSTRAINTS_$(1)).$(3).sdc) \
    $(FINAL_NETLIST_ring_conc) $(SPEF_ring_conc_$(4)) $(if $(filter vbc_hub,$(1)),$(FINAL_NETLIST_vbc_hub) $(SPEF_vbc_hub_$(4)))
	$$(call run_measure,$(1),$(3),$(4),$(2),$$@)
$(1)_$(2)_sessions += $(MEASURE)/$(2)/$(1)_$(3)_$(4).tsv
endef

$(foreach level,ring_conc vbc_hub,$(foreach script,clock_report clock_slew path_report,$(eval $(call measure_sessions,$(level),$(script)))))

# the clock alignment with delays reads the top's clock reports, whose sinks and arrivals
# must come from the same parasitics
clock-alignment-delays clock-alignment-delays-broken: $(vbc_hub_clock_report_sessions)

.PHONY: check-clocks check-clocks-ring_conc report-crossings check-slew check-slew-ring_conc check-tm2
.PHONY: measure-checks measure-checks-broken check-clocks-broken check-slew-broken check-gates-broken check-tm2-broken

measure-checks: check-clocks check-slew check-tm2

check-clocks: $(vbc_hub_clock_report_sessions)
	python3 scripts/clock_report.py vbc_hub $(MEASURE)/clock_report $(REPORTS)

check-clocks-ring_conc: $(ring_conc_clock_report_sessions)
	python3 scripts/clock_report.py ring_conc $(MEASURE)/clock_report $(REPORTS)

# the generated documents, which make reports copies to runs/
DOCUMENTS ?= $(BUILD)/documents

# the crossing report of the release layouts, against the functional constraints that their
# sessions read
CROSSING_SDC = $(firstword $(wildcard constraints/$(RELEASE_CONSTRAINTS_vbc_hub).func.sdc) constraints/vbc_hub.func.sdc)
report-crossings: $(vbc_hub_clock_report_sessions)
	@mkdir -p $(DOCUMENTS)
	python3 scripts/crossing_report.py vbc_hub $(MEASURE)/clock_report $(DOCUMENTS)/crossings.rst --constraints $(CROSSING_SDC)

check-slew: $(vbc_hub_clock_slew_sessions)
check-slew-ring_conc: $(ring_conc_clock_slew_sessions)

# worst paths of each level at sign-off and of the project's own sessions
SIGNOFF_OUT ?= $(BUILD)/signoff
.PHONY: report-paths
report-paths: $(ring_conc_path_report_sessions) $(vbc_hub_path_report_sessions)
	@mkdir -p $(DOCUMENTS)
	python3 scripts/worst_paths.py --signoff ring_conc=$(SIGNOFF_OUT)/$(RELEASE_SIGNOFF_ring_conc) \
	  --signoff vbc_hub=$(SIGNOFF_OUT)/$(RELEASE_SIGNOFF_vbc_hub) \
	  --session "ring_conc alone, own sessions=$(MEASURE)/path_report/ring_conc_*.tsv" \
	  --session "vbc_hub flat, own sessions=$(MEASURE)/path_report/vbc_hub_*.tsv" $(DOCUMENTS)/paths.rst

# endpoints within a spare gate's reach of the setup limit
$(foreach level,ring_conc vbc_hub,$(eval $(call measure_session,$(level),reach_report,func,slow)))
.PHONY: report-reach
report-reach: $(ring_conc_reach_report_sessions) $(vbc_hub_reach_report_sessions)
	@mkdir -p $(DOCUMENTS)
	python3 scripts/reach_report.py --level ring_conc=$(MEASURE)/reach_report/ring_conc_func_slow.tsv \
	  --level vbc_hub=$(MEASURE)/reach_report/vbc_hub_func_slow.tsv $(DOCUMENTS)/reach.rst

check-tm2:
	$(PYTHON_EXE) scripts/tm2_spacing.py $(GDS_vbc_hub) --report $(REPORTS)/tm2_spacing.txt

# layer densities of both final GDS against the kit's density rules
DENSITY_DIR = $(MEASURE)/density
.PHONY: report-density report-density-broken
report-density:
	@mkdir -p $(DOCUMENTS)
	python3 scripts/density_report.py --level ring_conc=$(GDS_ring_conc) --level vbc_hub=$(GDS_vbc_hub) \
	  --work $(DENSITY_DIR) --threads $(THREADS) --output $(DOCUMENTS)/density.rst

# passes only when a density line that cannot be read stops the report
report-density-broken:
	rm -rf $(MEASURE)/broken/density && mkdir -p $(MEASURE)/broken/density
	cp -r $(DENSITY_DIR)/ring_conc $(MEASURE)/broken/density/
	sed -e '0,/Density %/s/Density % = \([0-9]*\)\./Density % = \1,/' $(DENSITY_DIR)/ring_conc.log > $(MEASURE)/broken/density/ring_conc.log
	! python3 scripts/density_report.py --level ring_conc=unused --work $(MEASURE)/broken/density --reuse \
	  --output $(MEASURE)/broken/density/density.rst

# each check must fail on its damaged input
measure-checks-broken: check-clocks-broken check-slew-broken check-gates-broken check-tm2-broken

check-clocks-broken: $(ring_conc_clock_report_sessions)
	@mkdir -p $(MEASURE)/broken/clock_report
	python3 tests/cases/clock_skew_bad/edit_spef.py $(SPEF_ring_conc_slow) $(MEASURE)/broken/slow.spef
	$(call run_measure,ring_conc,func,slow,clock_report,$(MEASURE)/broken/clock_report/ring_conc_func_slow.tsv,\
	  PARTITION_SPEF=$(MEASURE)/broken/slow.spef)
	cp $(filter-out %_func_slow.tsv,$^) $(MEASURE)/broken/clock_report/
	! python3 scripts/clock_report.py ring_conc $(MEASURE)/broken/clock_report $(MEASURE)/broken/reports
	head -n -1 $(MEASURE)/clock_report/ring_conc_shift_fast.tsv > $(MEASURE)/broken/clock_report/ring_conc_shift_fast.tsv
	! python3 scripts/clock_report.py ring_conc $(MEASURE)/broken/clock_report $(MEASURE)/broken/reports

check-slew-broken: $(FINAL_NETLIST_ring_conc) $(SPEF_ring_conc_slow)
	! { $(call measure_command,ring_conc,func,slow,clock_slew,$(MEASURE)/broken/clock_slew/ring_conc_func_slow.tsv,\
	  MEASURE_SDC=tests/cases/clock_slew_bad/tight_clock_slew.sdc); }
	grep -E "^clock_slew: " $(MEASURE)/broken/clock_slew/ring_conc_func_slow.log | tail -4

# shift sessions with the partition's clock gates held closed
# The timer stops the clock at a closed gate, so every own script must fail on the registers
# behind the gates rather than measure the others.
check-gates-broken: $(FINAL_NETLIST_ring_conc) $(SPEF_ring_conc_slow) $(ring_conc_clock_report_sessions)
	@mkdir -p $(MEASURE)/broken/gates/sessions
	! { $(call measure_command,ring_conc,shift,slow,clock_report,$(MEASURE)/broken/gates/clock_report.tsv,\
	  MEASURE_SDC=tests/cases/clock_gate_bad/ring_conc.shift.sdc); }
	! { $(call measure_command,ring_conc,shift,slow,clock_slew,$(MEASURE)/broken/gates/clock_slew.tsv,\
	  MEASURE_SDC=tests/cases/clock_gate_bad/ring_conc.shift.sdc); }
	! { $(call measure_command,ring_conc,shift,slow,path_report,$(MEASURE)/broken/gates/path_report.tsv,\
	  MEASURE_SDC=tests/cases/clock_gate_bad/ring_conc.shift.sdc); }
	for script in clock_report clock_slew path_report; do \
	  grep -H "register clock pins carry no clock" $(MEASURE)/broken/gates/$$script.log || exit 1; done
	cp $(ring_conc_clock_report_sessions) $(MEASURE)/broken/gates/sessions/
	python3 tests/cases/clock_gate_bad/drop_sinks.py $(MEASURE)/clock_report/ring_conc_shift_slow.tsv \
	  $(MEASURE)/broken/gates/sessions/ring_conc_shift_slow.tsv 'u_writer\.snapshot_count'
	! python3 scripts/clock_report.py ring_conc $(MEASURE)/broken/gates/sessions $(MEASURE)/broken/reports \
	  > $(MEASURE)/broken/gates/clock_report.txt
	grep "register clock pins carry no clock" $(MEASURE)/broken/gates/clock_report.txt

check-tm2-broken:
	@mkdir -p $(MEASURE)/broken
	$(PYTHON_EXE) tests/cases/tm2_spacing_bad/make_gds.py $(MEASURE)/broken/tm2_pair.gds
	! $(PYTHON_EXE) scripts/tm2_spacing.py $(MEASURE)/broken/tm2_pair.gds

# test cases from the reference model, and the landing checks
.PHONY: cases check-cases ci signoff signoff-ring_conc signoff-vbc_hub project-checks

cases:
	python3 -m model.cases tests/cases

check-cases:
	rm -rf $(BUILD)/cases
	mkdir -p $(BUILD)/cases
	python3 -m model.cases $(BUILD)/cases
	diff -r -q tests/cases $(BUILD)/cases --exclude='*_bad'

ci:
	bash scripts/ci.sh

# every level from a clean checkout to GDS, then the sign-offs of releases 1.2, 2.0 and 2.3
# one after another, the project's own checks on the release 2.0 and 2.3 layouts and the
# documents of both
# Release 1.1's layouts are still built, as the start of the 1.2 ECO, and its own sign-off
# targets remain for a run by hand.
.PHONY: signoff-ring_conc_eco signoff-vbc_hub_eco signoff-ring_conc_r2 signoff-vbc_hub_r2 equivalence-ring_conc_eco
signoff-ring_conc: gds-ring_conc views-ring_conc
	signoff run signoff/ring_conc.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-vbc_hub: gds-vbc_hub views-vbc_hub signoff-ring_conc
	signoff run signoff/vbc_hub.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-ring_conc_eco: all eco eco-sources
	signoff run signoff/ring_conc_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-vbc_hub_eco: eco-top signoff-ring_conc_eco
	signoff run signoff/vbc_hub_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-ring_conc_r2: release2 signoff-vbc_hub_eco
	signoff run signoff/ring_conc_r2.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-vbc_hub_r2: signoff-ring_conc_r2
	signoff run signoff/vbc_hub_r2.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# the project's own checks on the release 2.0 layouts, and the ECO's own on release 1.2
RELEASE_LEVELS := CHECK_LEVEL_ring_conc=$(RELEASE_ring_conc) CHECK_LEVEL_vbc_hub=$(RELEASE_vbc_hub)
.PHONY: equivalence-final-ring_conc equivalence-final-vbc_hub
project-checks: eco eco-top release2
	$(MAKE) --no-print-directory scan-checks CHECK_STAGE=final CHECK_NETLIST=final $(RELEASE_LEVELS)
	$(MAKE) --no-print-directory measure-checks clock-alignment clock-alignment-delays \
	  equivalence-final-ring_conc equivalence-final-vbc_hub equivalence-ring_conc_eco eco-frozen-list \
	  gating-check-ring_conc_r2 gating-check-vbc_hub_r2 prove-release2 $(RELEASE_LEVELS)

# the final netlists against their release's RTL, worked in the checks' folder
EQUIVALENCE_DIR = $(CHECK_DIR)/equivalence
equivalence-final-ring_conc: $(FINAL_NETLIST_ring_conc) $(RELEASE_SOURCES_ring_conc)
	@mkdir -p $(EQUIVALENCE_DIR)/ring_conc
	$(call run_equivalence,ring_conc,$<,equiv_final,equal,$(sort $(wildcard $(RELEASE_RTL_ring_conc)/*.sv)),$(EQUIVALENCE_DIR)/ring_conc)
equivalence-final-vbc_hub: $(FINAL_NETLIST_vbc_hub) $(RELEASE_SOURCES_vbc_hub)
	@mkdir -p $(EQUIVALENCE_DIR)/vbc_hub
	$(call run_equivalence,vbc_hub,$<,equiv_final,equal,$(sort $(wildcard $(RELEASE_RTL_vbc_hub)/*.sv)),$(EQUIVALENCE_DIR)/vbc_hub,vbc_hub_r2)

# the partition's final netlist with the data inputs of one multiplexer swapped must fail
# The multiplexer is taken outside the clock gates, whose registers the checker does not pair.
# A release may name another cell and its two inputs in SWAP_FLAGS.
SWAP_FLAGS ?=
.PHONY: equivalence-final-ring_conc-broken
$(EQUIVALENCE_DIR)/ring_conc/final_swapped.v: $(FINAL_NETLIST_ring_conc) scripts/swap_pins.py
	@mkdir -p $(@D)
	python3 scripts/swap_pins.py $< $@ --outside-gates $(SWAP_FLAGS)
equivalence-final-ring_conc-broken: $(EQUIVALENCE_DIR)/ring_conc/final_swapped.v eco-sources
	$(call run_equivalence,ring_conc,$<,equiv_final_swapped,different,$(ECO_RTL),$(EQUIVALENCE_DIR)/ring_conc)

# the frozen exceptions of the ECO's sign-off against the cells that its patch removes
.PHONY: eco-frozen-list eco-frozen-list-broken
eco-frozen-list: $(ECO_DIR)/patch.tcl
	python3 scripts/eco_frozen_list.py $< signoff/ring_conc_eco.toml

# passes only when a list that lacks one removed cell is refused
eco-frozen-list-broken: $(ECO_DIR)/patch.tcl
	@mkdir -p $(MEASURE)/broken
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  open(sys.argv[2], 'w').write(re.sub(r'(except = \[\s*)\"[^\"]*\", ', r'\1', text, count=1))" \
	  signoff/ring_conc_eco.toml $(MEASURE)/broken/ring_conc_eco.toml
	! python3 scripts/eco_frozen_list.py $< $(MEASURE)/broken/ring_conc_eco.toml

# the final ECO netlist against the patched RTL
equivalence-ring_conc_eco: $(ECO_DIR)/final.gds
	$(call run_equivalence,ring_conc,$(ECO_DIR)/final.v,equiv_final,equal,$(ECO_RTL),$(ECO_DIR))

# every own check against its damaged input, from the release 2.0 layouts and then from
# the release 2.3 layouts
.PHONY: checks-broken
checks-broken:
	$(MAKE) --no-print-directory scan-checks-broken measure-checks-broken clock-alignment-broken \
	  clock-alignment-delays-broken equivalence-final-ring_conc-broken report-density-broken eco-frozen-list-broken \
	  bench-released-restart gating-check-broken prove-release2-broken $(RELEASE_LEVELS)
	$(MAKE) --no-print-directory checks-broken-23

# the generated documents under runs/ come from the signed-off layouts and sign-off's reports
# The three are copied into runs/ together, once all of them are written, so that a generator
# that fails leaves the documents there as they were.
.PHONY: reports pictures
reports: pictures
	$(MAKE) --no-print-directory report-crossings report-paths report-density
	cp $(DOCUMENTS)/crossings.rst $(DOCUMENTS)/paths.rst $(DOCUMENTS)/density.rst runs/

# the README's pictures, rendered from each level's final GDS
IMAGES ?= runs/images
PICTURE_FLAGS ?=
pictures: $(IMAGES)/ring_conc_layout.png $(IMAGES)/vbc_hub_layout.png
$(IMAGES)/ring_conc_layout.png: $(GDS_ring_conc) scripts/layout_picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/layout_picture.py $< $@ $(PICTURE_FLAGS)
$(IMAGES)/vbc_hub_layout.png: $(GDS_vbc_hub) scripts/layout_picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/layout_picture.py $< $@ --keep-out $(PICTURE_FLAGS)

# Release 2.1's and 2.2's configurations are left for a run by hand, since release 2.3
# supersedes both.
.PHONY: signoff-ring_conc_133 signoff-vbc_hub_133
signoff-ring_conc_133: release21 signoff-vbc_hub_r2
	signoff run signoff/ring_conc_133.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-vbc_hub_133: signoff-ring_conc_133
	signoff run signoff/vbc_hub_133.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# The checks and documents follow the last sign-off in turn, so that none runs beside it.
signoff: signoff-vbc_hub_23
	$(MAKE) --no-print-directory project-checks
	$(MAKE) --no-print-directory project-checks-23
	$(MAKE) --no-print-directory reports
	$(MAKE) --no-print-directory reports-23

include handoff.mk

# release 2.0 with register clock gating
include release2.mk
include tests/release2/proofs.mk
include release21.mk
include release22.mk
include spares.mk
include release23.mk
