# equivalence proofs of the release 2.0 top units against release 1.2's
# Release 1.2's units are taken from the ECO sources, whose patch leaves them as in rtl/, and
# release 2.0's from the release 2.0 sources.
PROOFS := $(BUILD)/proofs
PROVE_RELEASE2 = python3 tests/release2/prove.py
PROOF_UNITS = --gold $(ECO_SRC)/rtl --gate $(R2_RTL_DIR)
DAMAGED := tests/release2/damaged

.PHONY: prove-release2 prove-release2-broken
prove-release2: r2-sources
	@mkdir -p $(PROOFS)
	@status=0; \
	$(PROVE_RELEASE2) clocks $(PROOFS)/clocks --gold $(ECO_SRC)/rtl || status=1; \
	$(PROVE_RELEASE2) cmd_dist $(PROOFS)/cmd_dist $(PROOF_UNITS) || status=1; \
	$(PROVE_RELEASE2) rec_buffer $(PROOFS)/rec_buffer $(PROOF_UNITS) --threads 4 || status=1; \
	exit $$status

# passes only when every damaged unit fails with a trace from reset, and the damaged rec_buffer
# fails its induction too
# prove.py exits 1 on FAIL alone, so an undecided bounded run does not count as a failure.
prove-release2-broken: r2-sources
	@mkdir -p $(PROOFS)
	@status=0; \
	$(PROVE_RELEASE2) rec_buffer $(PROOFS)/rec_buffer_index_induction $(PROOF_UNITS) \
	  --patch $(DAMAGED)/rec_buffer_index.patch --threads 4; [ $$? -ne 0 ] || status=1; \
	$(PROVE_RELEASE2) cmd_dist $(PROOFS)/cmd_dist_phase $(PROOF_UNITS) --patch $(DAMAGED)/cmd_dist_phase.patch \
	  --bmc --depth 12; [ $$? -eq 1 ] || status=1; \
	$(PROVE_RELEASE2) rec_buffer $(PROOFS)/rec_buffer_index $(PROOF_UNITS) --patch $(DAMAGED)/rec_buffer_index.patch \
	  --bmc --depth 420 --readout --only even0; [ $$? -eq 1 ] || status=1; \
	exit $$status
