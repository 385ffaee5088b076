EQUIV ?= eqcheck
EQUIV_PYTHON ?= python3
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

# slow corner, as synthesis reads it
EQUIV_LIBERTY_CELLS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQUIV_LIBERTY_ring_conc := $(EQUIV_LIBERTY_CELLS) \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_LIBERTY_vbc_hub := $(EQUIV_LIBERTY_CELLS) \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_BLACKBOXES_vbc_hub := ring_conc
EQUIV_SCAN_OUTPUTS := scan_out

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved build folder with its inputs in in/.
# Only exit 0 is a proof. 1 is a difference, 2 no answer within the budget.
# $(1) level, $(2) netlist, $(3) folder name, $(4) outcome wanted (equal or different),
# $(5) RTL files (the frozen RTL by default), $(6) level folder (the level's own by default), $(7) job (the level's by default)
define run_equivalence
	@echo "equivalence $(1): $(2)"
	@work=$$(realpath -m $(or $(6),$(BUILD)/$(1)))/$(3); \
	rm -rf $$work; mkdir -p $$work/in; \
	start=$$(date +%s); \
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBERTY_$(1))) $(addprefix --blackbox ,$(EQUIV_BLACKBOXES_$(1))) \
	  $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --findings $$work/in/ref.findings -o $$work/in/ref.v $(or $(5),$(RTL)) \
	  > $$work/ref.log 2>&1 \
	  || { tail -20 $$work/ref.log; echo "EQUIVALENCE FAIL: $(1): no reference from the RTL, see $$work/ref.log"; exit 1; }; \
	$(EQUIV_PYTHON) scripts/drop_ports.py $(2) $$work/in/net.v $(EQUIV_SCAN_OUTPUTS) \
	  || { echo "EQUIVALENCE FAIL: $(1): $(2) cannot be read"; exit 1; }; \
	liberty=$$(printf "'%s', " $(EQUIV_LIBERTY_$(1))); \
	sed "s|@LIBERTY@|[$${liberty%, }]|" tools/equivalence_$(or $(7),$(1)).yaml > $$work/job.yaml; \
	status=0; (cd $$work && $(EQUIV) --config job.yaml > eqcheck.out 2>&1) || status=$$?; \
	echo $$status > $$work/exit_code; \
	echo "equivalence $(3) $$(( $$(date +%s) - start )) s, exit $$status" >> $(or $(6),$(BUILD)/$(1))/run_times.txt; \
	grep -E "Verdict|Found difference|diagnosis" $$work/eqcheck.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | cut -c1-400; \
	if [ "$(4)" = different ]; then \
	  [ $$status -eq 1 ] || { echo "EQUIVALENCE FAIL: $(1): the corrupted $(2) was not found different (exit $$status)"; exit 1; }; \
	  echo "equivalence $(1): the corrupted netlist was found different, as it must be"; \
	else \
	  [ $$status -eq 0 ] || { echo "EQUIVALENCE FAIL: $(1): $(2) is not proved equal to the RTL (exit $$status), see $$work/eqcheck.log"; exit 1; }; \
	  echo "equivalence $(1): $(2) is equal to the RTL"; \
	fi
endef
