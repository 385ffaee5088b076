# spare groups of the release 2.2 and 2.3 layouts
SPARE_GROUPS_ring_conc ?= 60
SPARE_GROUPS_vbc_hub ?= 128
SPARE_BROKEN ?= $(MEASURE)/broken/spares

# The checks read the final layouts as they stand, so that none of them starts the flow.
# $(1) release, 22 or 23
define spare_rules
.PHONY: spare-check-ring_conc_$(1) spare-check-placed-ring_conc_$(1) spare-check-vbc_hub_$(1) spare-checks-broken-$(1)
spare-check-ring_conc_$(1):
	python3 scripts/spare_check.py ring_conc $(BUILD)/ring_conc_$(1)/final.def --groups $$(SPARE_GROUPS_ring_conc) \
	  --chains $(BUILD)/ring_conc_$(1)/scan_chains.txt --report $(BUILD)/ring_conc_$(1)/spare_check.txt

# the placed partition, before its tree, as CI sees it
spare-check-placed-ring_conc_$(1):
	python3 scripts/spare_check.py ring_conc $(BUILD)/ring_conc_$(1)/place.def --groups $$(SPARE_GROUPS_ring_conc) \
	  --chains $(BUILD)/ring_conc_$(1)/scan_chains.txt --report $(BUILD)/ring_conc_$(1)/spare_check_placed.txt

spare-check-vbc_hub_$(1):
	python3 scripts/spare_check.py vbc_hub $(BUILD)/vbc_hub_$(1)/final.def --groups $$(SPARE_GROUPS_vbc_hub) \
	  --chains $(BUILD)/vbc_hub_$(1)/scan_chains.txt --report $(BUILD)/vbc_hub_$(1)/spare_check.txt

# damaged copies of the final layouts, each of which must fail on its own check
spare-checks-broken-$(1):
	@mkdir -p $$(SPARE_BROKEN)
	python3 tests/cases/spare_bad/float_input.py $(BUILD)/ring_conc_$(1)/final.def $$(SPARE_BROKEN)/ring_conc_float.def
	! python3 scripts/spare_check.py ring_conc $$(SPARE_BROKEN)/ring_conc_float.def --groups $$(SPARE_GROUPS_ring_conc) \
	  --chains $(BUILD)/ring_conc_$(1)/scan_chains.txt > $$(SPARE_BROKEN)/ring_conc_float.txt
	grep -E "^inputs +FAIL .* is floating" $$(SPARE_BROKEN)/ring_conc_float.txt
	python3 tests/cases/spare_bad/remove_group.py $(BUILD)/ring_conc_$(1)/final.def $$(SPARE_BROKEN)/ring_conc_group.def
	! python3 scripts/spare_check.py ring_conc $$(SPARE_BROKEN)/ring_conc_group.def --groups $$(SPARE_GROUPS_ring_conc) \
	  --chains $(BUILD)/ring_conc_$(1)/scan_chains.txt > $$(SPARE_BROKEN)/ring_conc_group.txt
	grep -E "^distance +FAIL " $$(SPARE_BROKEN)/ring_conc_group.txt
	python3 tests/cases/spare_bad/stitch_register.py $(BUILD)/ring_conc_$(1)/final.def $(BUILD)/ring_conc_$(1)/scan_chains.txt \
	  $$(SPARE_BROKEN)/ring_conc_chain.def $$(SPARE_BROKEN)/ring_conc_chains.txt
	! python3 scripts/spare_check.py ring_conc $$(SPARE_BROKEN)/ring_conc_chain.def --groups $$(SPARE_GROUPS_ring_conc) \
	  --chains $$(SPARE_BROKEN)/ring_conc_chains.txt > $$(SPARE_BROKEN)/ring_conc_chain.txt
	grep -E "^chains +FAIL " $$(SPARE_BROKEN)/ring_conc_chain.txt
	python3 tests/cases/spare_bad/overload_tie.py $(BUILD)/ring_conc_$(1)/final.def $$(SPARE_BROKEN)/ring_conc_tie.def
	! python3 scripts/spare_check.py ring_conc $$(SPARE_BROKEN)/ring_conc_tie.def --groups $$(SPARE_GROUPS_ring_conc) \
	  --chains $(BUILD)/ring_conc_$(1)/scan_chains.txt > $$(SPARE_BROKEN)/ring_conc_tie.txt
	grep -E "^tie fanout +FAIL " $$(SPARE_BROKEN)/ring_conc_tie.txt
	python3 tests/cases/spare_bad/remove_group.py $(BUILD)/vbc_hub_$(1)/final.def $$(SPARE_BROKEN)/vbc_hub_group.def
	! python3 scripts/spare_check.py vbc_hub $$(SPARE_BROKEN)/vbc_hub_group.def --groups $$(SPARE_GROUPS_vbc_hub) \
	  --chains $(BUILD)/vbc_hub_$(1)/scan_chains.txt > $$(SPARE_BROKEN)/vbc_hub_group.txt
	grep -E "^distance +FAIL " $$(SPARE_BROKEN)/vbc_hub_group.txt
endef
$(foreach release,22 23,$(eval $(call spare_rules,$(release))))
