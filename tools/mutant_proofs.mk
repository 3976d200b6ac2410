# ============================================================
# mutant_proofs.mk  Equivalence proofs of surviving mutants
# ============================================================

.PHONY: mutant-proofs mutant-proof-regen-sync mutant-proof-regen-sync-bad

MUTANT_PROOF_DIR ?= build/mutant_proofs
MUTANT_PROOF_LIB  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# The module as written is the reference and its mutated copy is
# synthesized, so every register pairs by name. The proof must end with
# the exit code given: 0 for an equivalent mutant, 1 (a difference
# found) for a bad case. Exit 2 is no answer and never counts.
#   $(1) sed script in tests/cases/mutants, $(2) module, $(3) RTL file,
#   $(4) clock, $(5) expected exit code
define mutant_proof
	@rm -rf $(MUTANT_PROOF_DIR)/$(1) && mkdir -p $(MUTANT_PROOF_DIR)/$(1)/in
	cp $(MUTANT_PROOF_LIB) $(MUTANT_PROOF_DIR)/$(1)/in/cells.lib
	sed -f tests/cases/mutants/$(1).sed $(3) > $(MUTANT_PROOF_DIR)/$(1)/in/mutant.sv
	@if cmp -s $(3) $(MUTANT_PROOF_DIR)/$(1)/in/mutant.sv; then echo "$(1): the sed script changes nothing"; exit 1; fi
	sed -e "s|@TOP@|$(2)|g" -e "s|@CLOCK@|$(4)|" tools/mutant_proof.yaml > $(MUTANT_PROOF_DIR)/$(1)/job.yaml
	cd $$(realpath $(MUTANT_PROOF_DIR)/$(1)) && \
	    $(EQUIV_REF) --top $(2) --lib in/cells.lib -o in/ref.v --findings in/ref.found $(CURDIR)/$(3) > ref.log 2>&1 && \
	    $(SYNTH) --top $(2) --lib in/cells.lib --same-polarity -o in/net.v in/mutant.sv > synth.log 2>&1
	cd $$(realpath $(MUTANT_PROOF_DIR)/$(1)) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    sed -n 's/.*Verdict: /$(1): /p' eqcheck.log; \
	    if [ $$status -ne $(5) ]; then echo "$(1): exit $$status, expected $(5)"; exit 1; fi
endef

mutant-proofs: mutant-proof-regen-sync mutant-proof-regen-sync-bad

# Mode range of the field sync, bit 2 of sym held at 1
mutant-proof-regen-sync:
	$(call mutant_proof,regen_sync_mode_range,ecr_regen_sync,rtl/ecr_regen_sync.sv,clk,0)

# Bad case: the range starts at 705
mutant-proof-regen-sync-bad:
	$(call mutant_proof,regen_sync_mode_bound_705,ecr_regen_sync,rtl/ecr_regen_sync.sv,clk,1)
