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

# $(1) level, $(2) script in flow/, $(3) log name, $(4) more environment
define run_layout
	@echo "$(3) $(1)"
	@start=$$(date +%s); \
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) BUILD_ROOT=$(BUILD) SDC=$(SDC_$(1)) $(4) \
	  $(PNR) -threads $(THREADS) -exit flow/$(2).tcl > $(BUILD)/$(1)/$(3).log 2>&1 \
	  || { grep -E "FLOW FAIL|ERROR" $(BUILD)/$(1)/$(3).log | head -20; tail -15 $(BUILD)/$(1)/$(3).log; exit 1; }; \
	echo "$(3) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(1)/run_times.txt
endef

# $(1) level, $(2) stage
define run_picture
	$(VIEWER) flow/picture.py $(BUILD)/$(1)/$(2).def $(BUILD)/$(1)/$(2).lefs $(BUILD)/$(1)/$(2).png
endef
