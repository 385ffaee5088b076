SYNTH ?= gatesyn
PNR ?= laypnr
VIEWER ?= $(PYTHON_EXE)

# $(1) level
define run_synthesis
	@mkdir -p $(BUILD)/$(1)
	@echo "synthesis $(1)"
	@start=$$(date +%s); \
	RTL_DIR=$(RTL_DIR) SDC=$(SDC_$(1)) BUILD_ROOT=$(BUILD) THREADS=$(THREADS) \
	  $(SYNTH) tools/synth.tcl $(1) $(BUILD)/$(1)/synth.v > $(BUILD)/$(1)/synth.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(1)/run_times.txt
endef

# the same for a level built from other sources into another folder
# $(1) level, $(2) folder, $(3) RTL folder
define run_synthesis_in
	@mkdir -p $(2)
	@echo "synthesis $(1) in $(2)"
	@start=$$(date +%s); \
	RTL_DIR=$(3) SDC=$(SDC_$(1)) BUILD_ROOT=$(BUILD) THREADS=$(THREADS) \
	  $(SYNTH) tools/synth.tcl $(1) $(2)/synth.v > $(2)/synth.log 2>&1 \
	  || { tail -30 $(2)/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" >> $(2)/run_times.txt
endef

# the same for a level whose units are built apart and then taken into its netlist
# $(1) level, $(2) folder, $(3) RTL folder
define run_synthesis_apart
	@mkdir -p $(2)
	@echo "synthesis $(1) in $(2), units apart"
	@start=$$(date +%s); \
	export RTL_DIR=$(3) SDC=$(SDC_$(1)) BUILD_ROOT=$(BUILD) THREADS=$(THREADS); \
	rm -f $(2)/synth.units; \
	$(SYNTH) tools/synth.tcl $(1) $(2)/synth.v > $(2)/synth.log 2>&1 \
	  || { tail -30 $(2)/synth.log; exit 1; }; \
	test -s $(2)/synth.units || { echo "synthesis $(1): no units to build apart"; exit 1; }; \
	merge="python3 scripts/merge_netlist.py $(2)/synth.level.v $(2)/synth.v"; \
	while read instance module; do \
	  $(SYNTH) tools/synth.tcl $(1) $(2)/synth.$$module.v $$module > $(2)/synth.$$module.log 2>&1 \
	    || { tail -30 $(2)/synth.$$module.log; exit 1; }; \
	  merge="$$merge $$instance=$(2)/synth.$$module.v"; \
	done < $(2)/synth.units; \
	$$merge || exit 1; \
	echo "synth $$(( $$(date +%s) - start )) s" >> $(2)/run_times.txt
endef

# $(1) level, $(2) script in flow/, $(3) log name, $(4) more environment
define run_layout
	@echo "$(3) $(1)"
	@start=$$(date +%s); \
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) BUILD_ROOT=$(BUILD) SDC=$(SDC_$(1)) $(4) \
	  $(PNR) -threads $(THREADS) -exit flow/$(2).tcl > $(BUILD)/$(1)/$(3).log 2>&1 \
	  || { grep -E "FLOW FAIL|ERROR" $(BUILD)/$(1)/$(3).log | head -20; tail -15 $(BUILD)/$(1)/$(3).log; exit 1; }; \
	echo "$(3) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(1)/run_times.txt
endef

# $(1) level, $(2) folder, $(3) script in flow/, $(4) log name, $(5) more environment
define run_layout_in
	@echo "$(4) $(1) in $(2)"
	@start=$$(date +%s); \
	LEVEL=$(1) BUILD_DIR=$(2) BUILD_ROOT=$(BUILD) SDC=$(SDC_$(1)) $(5) \
	  $(PNR) -threads $(THREADS) -exit flow/$(3).tcl > $(2)/$(4).log 2>&1 \
	  || { grep -E "FLOW FAIL|ERROR" $(2)/$(4).log | head -20; tail -15 $(2)/$(4).log; exit 1; }; \
	echo "$(4) $$(( $$(date +%s) - start )) s" >> $(2)/run_times.txt
endef

# $(1) level, $(2) stage
define run_picture
	$(VIEWER) flow/picture.py $(BUILD)/$(1)/$(2).def $(BUILD)/$(1)/$(2).lefs $(BUILD)/$(1)/$(2).png
endef

# scan, reset and floorplan checks
# They read the placed layouts in $(BUILD) and never start the flow themselves.
# The -broken targets must see their check fail on a deliberately damaged input.
saved_default_goal := $(.DEFAULT_GOAL)
SIMULATOR ?= poppy
CHECK_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 3

.PHONY: scan-checks scan-shift-ring_conc scan-shift-vbc_hub reset-known floorplan-check-ring_conc floorplan-check-vbc_hub
.PHONY: scan-checks-broken scan-shift-broken reset-known-broken floorplan-check-broken

# layouts and netlists the checks read: the placed ones in CI, the final ones at sign-off,
# each from its level's folder with the scan chains and floorplan of the same layout
CHECK_STAGE ?= place
CHECK_NETLIST ?= synth
CHECK_LEVEL_ring_conc ?= $(BUILD)/ring_conc
CHECK_LEVEL_vbc_hub ?= $(BUILD)/vbc_hub
CHECK_CHAINS_ring_conc ?= $(CHECK_LEVEL_ring_conc)/scan_chains.txt
CHECK_CHAINS_vbc_hub ?= $(CHECK_LEVEL_vbc_hub)/scan_chains.txt
CHECK_FLOORPLAN_ring_conc ?= $(CHECK_LEVEL_ring_conc)/floorplan.def
CHECK_FLOORPLAN_vbc_hub ?= $(CHECK_LEVEL_vbc_hub)/floorplan.def

scan-checks: floorplan-check-ring_conc floorplan-check-vbc_hub scan-shift-ring_conc scan-shift-vbc_hub reset-known

scan-shift-ring_conc:
	python3 scripts/scan_shift.py --def $(CHECK_LEVEL_ring_conc)/$(CHECK_STAGE).def --chains $(CHECK_CHAINS_ring_conc) \
	  --work $(CHECK_DIR)/scan_shift_ring_conc --jobs $(CHECK_THREADS)

scan-shift-vbc_hub:
	python3 scripts/scan_shift.py --def $(CHECK_LEVEL_vbc_hub)/$(CHECK_STAGE).def --chains $(CHECK_CHAINS_vbc_hub) \
	  --block ring_conc=$(CHECK_LEVEL_ring_conc)/$(CHECK_STAGE).def:$(CHECK_CHAINS_ring_conc) \
	  --work $(CHECK_DIR)/scan_shift_vbc_hub --jobs $(CHECK_THREADS)

reset-known:
	python3 scripts/reset_known.py --netlist $(CHECK_LEVEL_vbc_hub)/$(CHECK_NETLIST).v --netlist $(CHECK_LEVEL_ring_conc)/$(CHECK_NETLIST).v \
	  --work $(CHECK_DIR)/reset_known --simulator "$(SIMULATOR) sim -nospecify --threads $(CHECK_THREADS)"

floorplan-check-ring_conc:
	python3 scripts/check_floorplan.py ring_conc $(CHECK_LEVEL_ring_conc)/$(CHECK_STAGE).def \
	  --floorplan $(CHECK_FLOORPLAN_ring_conc) --chains $(CHECK_CHAINS_ring_conc)

floorplan-check-vbc_hub:
	python3 scripts/check_floorplan.py vbc_hub $(CHECK_LEVEL_vbc_hub)/$(CHECK_STAGE).def \
	  --floorplan $(CHECK_FLOORPLAN_vbc_hub) --chains $(CHECK_CHAINS_vbc_hub)

scan-checks-broken: scan-shift-broken reset-known-broken floorplan-check-broken

# The damaged inputs are made from the placed layouts of the levels checked, or from the
# partition's final layout where an ECO left it no placed one.
CHECK_BROKEN_DEF_ring_conc ?= $(CHECK_LEVEL_ring_conc)/place.def
scan-shift-broken:
	! python3 scripts/scan_shift.py --def $(CHECK_BROKEN_DEF_ring_conc) --chains $(CHECK_CHAINS_ring_conc) \
	  --work $(CHECK_DIR)/scan_shift_broken --jobs $(CHECK_THREADS) --break 2:100

reset-known-broken:
	! python3 scripts/reset_known.py --netlist $(CHECK_LEVEL_vbc_hub)/synth.v --netlist $(CHECK_LEVEL_ring_conc)/synth.v \
	  --work $(CHECK_DIR)/reset_known_broken --break-reset vc_phase \
	  --simulator "$(SIMULATOR) sim -nospecify --threads $(CHECK_THREADS)"

floorplan-check-broken:
	@mkdir -p $(CHECK_DIR)/floorplan_broken
	python3 tests/cases/floorplan_bad/edit_def.py $(CHECK_BROKEN_DEF_ring_conc) $(CHECK_DIR)/floorplan_broken/ring_conc.def
	! python3 scripts/check_floorplan.py ring_conc $(CHECK_DIR)/floorplan_broken/ring_conc.def \
	  --floorplan $(CHECK_FLOORPLAN_ring_conc) --chains $(CHECK_CHAINS_ring_conc)
	python3 tests/cases/floorplan_bad/edit_def.py $(CHECK_LEVEL_vbc_hub)/place.def $(CHECK_DIR)/floorplan_broken/vbc_hub.def
	! python3 scripts/check_floorplan.py vbc_hub $(CHECK_DIR)/floorplan_broken/vbc_hub.def \
	  --floorplan $(CHECK_FLOORPLAN_vbc_hub) --chains $(CHECK_CHAINS_vbc_hub)

# clock alignment at the gate level, on the final netlists once they exist
CLOCK_NETLIST_vbc_hub ?= $(firstword $(wildcard $(CHECK_LEVEL_vbc_hub)/final.v) $(BUILD)/vbc_hub/synth.v)
CLOCK_NETLIST_ring_conc ?= $(firstword $(wildcard $(CHECK_LEVEL_ring_conc)/final.v) $(BUILD)/ring_conc/synth.v)
CLOCK_SIMULATOR = $(SIMULATOR) sim -nospecify --threads $(CHECK_THREADS)

.PHONY: clock-alignment clock-alignment-broken

# the root period of the release under test
CLOCK_PERIOD ?= 8.333

clock-alignment:
	python3 scripts/clock_alignment.py --netlist $(CLOCK_NETLIST_vbc_hub) --partition $(CLOCK_NETLIST_ring_conc) \
	  --work $(CHECK_DIR)/clock_alignment --period $(CLOCK_PERIOD) --simulator "$(CLOCK_SIMULATOR)"

# passes only when the damaged copy is reported as misaligned (exit 3)
clock-alignment-broken:
	python3 scripts/clock_alignment.py --netlist $(CLOCK_NETLIST_vbc_hub) --partition $(CLOCK_NETLIST_ring_conc) \
	  --work $(CHECK_DIR)/clock_alignment_broken --corrupt ring-enable --period $(CLOCK_PERIOD) --simulator "$(CLOCK_SIMULATOR)"; \
	  test $$? -eq 3

# the same with the routed delays of each corner, written by one timing session a corner
# The writer also fills in the set, reset and constant arcs, which timing leaves out and
# would otherwise write as zero. The simulator takes the late delays, as the clock report
# judges late arrivals.
CLOCK_DELAY_CORNERS ?= slow fast
CLOCK_DELAY_SDC ?= constraints/vbc_hub.func.sdc
CLOCK_DELAY_TIMER = $(PNR) -threads $(CHECK_THREADS) -exit
CLOCK_DELAY_SDF_OPTIONS = -compute_unused_arcs
CLOCK_DELAY_SIMULATOR = $(SIMULATOR) sim --threads $(CHECK_THREADS) -sdf max:clock_alignment_delays_tb.dut={sdf} -tchk_report {checks}
clock_delay_command = python3 scripts/clock_alignment_delays.py \
	  --netlist $(FINAL_NETLIST_vbc_hub) --partition $(FINAL_NETLIST_ring_conc) \
	  --spef "$(MEASURE)/{level}/{corner}.spef" --clock-report "$(MEASURE)/clock_report/vbc_hub_func_{corner}.tsv" \
	  --sdc $(abspath $(CLOCK_DELAY_SDC)) --period $(CLOCK_PERIOD) \
	  --timer "$(CLOCK_DELAY_TIMER)" --sdf-options="$(CLOCK_DELAY_SDF_OPTIONS)" --simulator "$(CLOCK_DELAY_SIMULATOR)"

.PHONY: clock-alignment-delays clock-alignment-delays-broken

clock-alignment-delays:
	$(clock_delay_command) --work $(CHECK_DIR)/clock_alignment_delays $(addprefix --corner ,$(CLOCK_DELAY_CORNERS))

# passes only when the clk_ring gate's output delay, raised by 1 ns, is reported as misaligned (exit 3)
clock-alignment-delays-broken:
	$(clock_delay_command) --work $(CHECK_DIR)/clock_alignment_delays_broken --corner slow --delay-gate ring=1.0; \
	  test $$? -eq 3

# the bench's runs that the frozen RTL fails, each a listed miss, in the simulator with the
# kit's own cell and SRAM models
BENCH_DIR ?= $(BUILD)/bench
BENCH_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_PERIOD = +period_ns=8.333
BENCH_SIMULATOR = $(SIMULATOR) sim -f $(BENCH_DIR)/files.f --top vbc_hub_tb --threads $(CHECK_THREADS)

.PHONY: bench-misses
bench-misses:
	@mkdir -p $(BENCH_DIR)
	@{ ls rtl/*.sv; \
	  for macro in 256x32 512x32; do echo $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$${macro}_c2_bm_bist.v; done; \
	  echo $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	  echo "-v $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v"; \
	  echo "-v $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; \
	  echo tb/vbc_hub_tb.sv; } > $(BENCH_DIR)/files.f
	python3 scripts/bench_run.py --simulator "$(BENCH_SIMULATOR)" --log $(BENCH_DIR)/strict_restarts.log \
	  +test=resets +strict_restarts $(BENCH_PERIOD)

# start assertion on the released RTL
# The resets run of the 1.2 testbench must stop on the lane's or the partition's start
# assertion at the first close strobe under the contention. The assertions come with the
# 1.2 copies of interp_lane and ring_conc, whose patch adds nothing else, and every other
# unit is the released one. The simulator carries on past a failed assertion unless told
# otherwise, so the first error ends the run.
RELEASED_RESTART_RTL = $(filter-out rtl/interp_lane.sv rtl/ring_conc.sv,$(sort $(wildcard rtl/*.sv))) \
  $(BUILD)/eco/src/rtl/interp_lane.sv $(BUILD)/eco/src/rtl/ring_conc.sv
RELEASED_RESTART_SIMULATOR = $(SIMULATOR) sim -f $(BENCH_DIR)/released_restart.f --top vbc_hub_tb \
  --threads $(CHECK_THREADS) --stop-after-errors 1

.PHONY: bench-released-restart
bench-released-restart: eco-sources
	@mkdir -p $(BENCH_DIR)
	@{ for file in $(RELEASED_RESTART_RTL); do echo $$file; done; \
	  for macro in 256x32 512x32; do echo $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$${macro}_c2_bm_bist.v; done; \
	  echo $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	  echo "-v $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v"; \
	  echo "-v $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; \
	  echo $(BUILD)/eco/src/tb/vbc_hub_tb.sv; } > $(BENCH_DIR)/released_restart.f
	! python3 scripts/bench_run.py --simulator "$(RELEASED_RESTART_SIMULATOR)" --log $(BENCH_DIR)/released_restart.log \
	  +test=resets $(BENCH_PERIOD)
	grep -E -A1 "(interp_lane|ring_conc)\.sv:[0-9]+: \[ProcAssertFail\]" $(BENCH_DIR)/released_restart.log

# the runs of the release 2.3 repairs, which sign-off's bench of at most twelve runs does not
# take, on the 2.3 sources and, each failing, on release 2.2's RTL with the same bench
# reset_result_port forces signals inside the design, so its bench is built with its define.
REPAIR_RUNS = stale_frame_start reset_held_commands reset_repeat
BENCH_REPAIR_PERIOD = +period_ns=7.5
REPAIR_SIMULATOR = $(SIMULATOR) sim -f $(BENCH_DIR)/$(1).f --top vbc_hub_tb --threads $(CHECK_THREADS) $(2)
define repair_files
	@mkdir -p $(BENCH_DIR)
	@{ ls $(1)/*.sv; \
	  for macro in 256x32 512x32; do echo $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$${macro}_c2_bm_bist.v; done; \
	  echo $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	  echo "-v $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v"; \
	  echo "-v $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; \
	  echo $(BUILD)/r23/src/tb/vbc_hub_tb.sv; } > $(BENCH_DIR)/$(2).f
endef

.PHONY: bench-repairs bench-repairs-broken
bench-repairs: r23-sources
	$(call repair_files,$(BUILD)/r23/src/rtl,repairs)
	@status=0; for run in $(REPAIR_RUNS); do \
	  python3 scripts/bench_run.py --simulator "$(call REPAIR_SIMULATOR,repairs)" --log $(BENCH_DIR)/repairs_$$run.log \
	    +test=$$run $(BENCH_REPAIR_PERIOD) || status=1; \
	done; \
	python3 scripts/bench_run.py --simulator "$(call REPAIR_SIMULATOR,repairs,-D RESET_RESULT_PORT)" \
	  --log $(BENCH_DIR)/repairs_reset_result_port.log +test=reset_result_port $(BENCH_REPAIR_PERIOD) || status=1; \
	exit $$status

# passes only when every run fails on release 2.2's RTL
bench-repairs-broken: r21-sources r23-sources
	$(call repair_files,$(BUILD)/r21/src/rtl,repairs_broken)
	@status=0; for run in $(REPAIR_RUNS); do \
	  ! python3 scripts/bench_run.py --simulator "$(call REPAIR_SIMULATOR,repairs_broken)" \
	    --log $(BENCH_DIR)/repairs_broken_$$run.log +test=$$run $(BENCH_REPAIR_PERIOD) || status=1; \
	done; \
	! python3 scripts/bench_run.py --simulator "$(call REPAIR_SIMULATOR,repairs_broken,-D RESET_RESULT_PORT)" \
	  --log $(BENCH_DIR)/repairs_broken_reset_result_port.log +test=reset_result_port $(BENCH_REPAIR_PERIOD) || status=1; \
	exit $$status

.DEFAULT_GOAL := $(saved_default_goal)

# $(1) level, $(2) folder (the level's own by default)
define run_gds
	@echo "gds $(1)"
	@$(VIEWER) flow/gds.py $(or $(2),$(BUILD)/$(1))/final.def $(or $(2),$(BUILD)/$(1))/final.lefs $(or $(2),$(BUILD)/$(1))/final.layouts \
	  $(LAYER_MAP) $(1) $(or $(2),$(BUILD)/$(1))/final.gds > $(or $(2),$(BUILD)/$(1))/gds.log 2>&1 || { tail -20 $(or $(2),$(BUILD)/$(1))/gds.log; exit 1; }
endef

# clock and layout measurements
# Each session reads one level's netlist and parasitics at one corner and mode.
MEASURE_THREADS ?= 3

# $(1) layout, $(2) rules, $(3) SPEF
# Extraction runs in openroad, whose result on the same layout and rules is the one that
# sign-off times; the router's own extraction read 4.5% more capacitance there.
EXTRACTOR ?= openroad -no_splash -no_init
define run_extraction
	@mkdir -p $(dir $(3))
	LAYOUT=$(1) RULES=$(2) OUTPUT=$(3) $(EXTRACTOR) -threads $(MEASURE_THREADS) -exit scripts/extract_parasitics.tcl \
	  > $(3:.spef=.log) 2>&1 || { tail -20 $(3:.spef=.log); exit 1; }
	@grep -q "^extract_parasitics: wrote" $(3:.spef=.log) || { tail -20 $(3:.spef=.log); exit 1; }
endef

# $(1) level, $(2) mode, $(3) corner, $(4) script, $(5) output, $(6) more environment
measure_command = mkdir -p $(dir $(5)) && LEVEL=$(1) MODE=$(2) CORNER=$(3) OUTPUT=$(5) CONSTRAINTS=$(RELEASE_CONSTRAINTS_$(1)) \
	  PARTITION_NETLIST=$(FINAL_NETLIST_ring_conc) PARTITION_SPEF=$(SPEF_ring_conc_$(3)) \
	  TOP_NETLIST=$(FINAL_NETLIST_vbc_hub) TOP_SPEF=$(SPEF_vbc_hub_$(3)) $(6) \
	  $(PNR) -threads $(MEASURE_THREADS) -exit scripts/$(4).tcl > $(5:.tsv=.log) 2>&1

define run_measure
	@$(call measure_command,$(1),$(2),$(3),$(4),$(5),$(6)) \
	  || { grep -E "FAIL|ERROR|over the limit" $(5:.tsv=.log) | head -20; exit 1; }
	@grep -E "^$(4): " $(5:.tsv=.log)
endef
