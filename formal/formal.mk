# ============================================================================
# formal.mk  Proofs of the clock gating and of dropped credit writes
# ============================================================================

FORMAL := build/formal

# Gating proofs have a file each; the dropped-write proof is one file with a
# task for each bank.
GATING_PROOFS := qbank evcbank
DROP_PROOFS   := drop_qbank drop_evcbank
PROOFS        := $(GATING_PROOFS) $(DROP_PROOFS)

PROOF_FILE = $(if $(filter drop_%,$(1)),drop.sby $(patsubst drop_%,%,$(1)),$(1).sby)

.PHONY: proofs $(addprefix proof-,$(PROOFS))

# Every proof must end in PASS. A failure, a time-out or an induction that
# does not close at its depth fails the target. make -j4 proofs runs four
# side by side.
proofs: $(addprefix proof-,$(PROOFS))

$(addprefix proof-,$(PROOFS)): proof-%:
	@mkdir -p $(FORMAL)
	@cd formal && sby -f $(call PROOF_FILE,$*) -d $(CURDIR)/$(FORMAL)/$* > /dev/null; \
	    status=$$?; \
	    read result code seconds < $(CURDIR)/$(FORMAL)/$*/status 2> /dev/null || result=ERROR; \
	    printf '%-14s %-7s %5s s\n' $* "$$result" "$$seconds"; \
	    if [ $$status -ne 0 ]; then grep -hE "failed assertion|Assert failed|ERROR" $(CURDIR)/$(FORMAL)/$*/logfile.txt | sort -u | head -5; exit 1; fi
