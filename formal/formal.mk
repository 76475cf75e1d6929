# ============================================================================
# formal.mk  Proofs of the clock gating and of dropped credit writes
# ============================================================================

FORMAL       := build/formal
FORMAL_CASES := build/formal_cases

# Gating proofs have a file each; the dropped-write proof is one file with a
# task for each bank.
GATING_PROOFS := qbank evcbank ports front status cfg cfg_cdc ahb
DROP_PROOFS   := drop_qbank drop_evcbank
PROOFS        := $(GATING_PROOFS) $(DROP_PROOFS) bucket bucket_stage ports_equal

PROOF_FILE = $(if $(filter drop_%,$(1)),drop.sby $(patsubst drop_%,%,$(1)),$(1).sby)

# Release 1.4 units against their release 1.3 references
EQUAL_PROOFS := qbank_equal evcbank_equal front_equal ports_operand
PROOFS       += $(EQUAL_PROOFS)

# Units at the parameters of the two-bank derivative hts_b2, and the
# second queue bank, which it keeps
B2_PROOFS := status_b2 ahb_b2 front_b2 front_equal_b2 qbank_bank1
PROOFS    += $(B2_PROOFS)

.PHONY: proofs test-proofs $(addprefix proof-,$(PROOFS))

# Every proof must end in PASS. A failure, a time-out or an induction that
# does not close at its depth fails the target, and a failure prints the
# group, the cycle and the registers of its counterexample. make -j4 proofs
# runs four side by side.
proofs: $(addprefix proof-,$(PROOFS))

$(addprefix proof-,$(PROOFS)): proof-%:
	@mkdir -p $(FORMAL)
	@cd formal && sby -f $(call PROOF_FILE,$*) -d $(CURDIR)/$(FORMAL)/$* > /dev/null; \
	    status=$$?; \
	    read result code seconds < $(CURDIR)/$(FORMAL)/$*/status 2> /dev/null || result=ERROR; \
	    printf '%-14s %-7s %5s s\n' $* "$$result" "$$seconds"; \
	    if [ $$status -ne 0 ]; then \
	        python3 counterexample.py $(CURDIR)/$(FORMAL)/$* 2> /dev/null \
	            || grep -hE "ERROR|UNKNOWN|TIMEOUT" $(CURDIR)/$(FORMAL)/$*/logfile.txt | sort -u | head -5; \
	        exit 1; \
	    fi

# Copy of the RTL and the proofs with one patch of tests/cases applied,
# and one proof run on it: case, proof
define proof_case
( rm -rf $(FORMAL_CASES)/$(1) && mkdir -p $(FORMAL_CASES)/$(1) \
  && cp -r rtl formal $(FORMAL_CASES)/$(1)/ \
  && patch -s -p1 -d $(FORMAL_CASES)/$(1) -i $(CURDIR)/tests/cases/$(1).patch \
  && cd $(FORMAL_CASES)/$(1)/formal && sby -f $(call PROOF_FILE,$(2)) -d ../run )
endef

# Each proof must fail on a wrong gate enable, a lost write or a wrong
# update. Two cases are sign-off mutants that the locked bench misses: a
# refill at rate 2 below its burst taken as unchanged, and bit 0 of the
# headroom register inverted.
test-proofs:
	@mkdir -p $(BUILD)
	$(call refuses,qbank,$(call proof_case,gate_e2_late,qbank),failed assertion gating_qbank\.[a-z_]*_e2 )
	$(call refuses,evcbank,$(call proof_case,gate_evc_e4_late,evcbank),failed assertion gating_evcbank\.[a-z_]*_e4 )
	$(call refuses,qbank,$(call proof_case,gate_headroom_e4,qbank),failed assertion gating_qbank\.hold_e4 )
	$(call refuses,evcbank,$(call proof_case,gate_headroom_e4,evcbank),failed assertion gating_evcbank\.hold_e4 )
	$(call refuses,qbank,$(call proof_case,gate_headroom_peak_rate,qbank),failed assertion gating_qbank\.committed_headroom )
	$(call refuses,evcbank,$(call proof_case,gate_headroom_limit_shifted,evcbank),failed assertion gating_evcbank\.bucket_headroom )
	$(call refuses,ports,$(call proof_case,gate_port_credit_wrong,ports),failed assertion gating_ports\.hold_g_port_[0-9]*__credit )
	$(call refuses,front,$(call proof_case,gate_overhead_acceptance,front),failed assertion gating_front\.hold_overhead )
	$(call refuses,status,$(call proof_case,gate_status_word_no_clear,status),failed assertion gating_status\.hold_word )
	$(call refuses,cfg,$(call proof_case,gate_cfg_access_late,cfg),failed assertion gating_cfg\.hold_access )
	$(call refuses,cfg_cdc,$(call proof_case,gate_cdc_access_late,cfg_cdc),failed assertion gating_cfg_cdc\.hold_access )
	$(call refuses,ahb,$(call proof_case,gate_wdata_wrong_index,ahb),failed assertion gating_ahb\.hold_wdata_lo )
	$(call refuses,drop_qbank,$(call proof_case,drop_any_operation,drop_qbank),failed assertion drop_qbank\.[a-z]*_dropped )
	$(call refuses,drop_evcbank,$(call proof_case,drop_any_operation,drop_evcbank),failed assertion drop_evcbank\.credit_dropped )
	$(call refuses,drop_qbank,$(call proof_case,drop_rate_bit_ignored,drop_qbank),failed assertion drop_qbank\.[a-z]*_dropped )
	$(call refuses,bucket,$(call proof_case,bucket_zero_carry_lost,bucket),failed assertion bucket_update\.eligible_equal )
	$(call refuses,bucket_stage,$(call proof_case,bucket_headroom_bit_inverted,bucket_stage),failed assertion bucket_stage\.[a-z_]*result_equal )
	$(call refuses,ports_equal,$(call proof_case,ports_forward_wrong_port,ports_equal),failed assertion ports_equal\.credit_e1_equal )
	$(call refuses,qbank_equal,$(call proof_case,bank_headroom_narrow,qbank_equal),failed assertion qbank_equal\.headroom_equal )
	$(call refuses,evcbank_equal,$(call proof_case,evc_clear_takes_wdata,evcbank_equal),failed assertion evcbank_equal\.params_write_data_equal )
	$(call refuses,front_equal,$(call proof_case,cfg_start_while_pending,front_equal),failed assertion front_equal\.\(wdata\|operand\)_equal )
	$(call refuses,front_equal,$(call proof_case,front_operand_early,front_equal),failed assertion front_equal\.operand_e2_delay )
	$(call refuses,ports_operand,$(call proof_case,ports_clear_takes_operand,ports_operand),failed assertion ports_operand\..*params_equal )
	$(call refuses,status_b2,$(call proof_case,status_missing_bank_copied,status_b2),failed assertion gating_status_b2\.\(sweep_missing_banks\|charge_missing_bank\) )
	$(call refuses,status_b2,$(call proof_case,status_unanswered_read_kept,status_b2),failed assertion gating_status_b2\.unanswered_read_zero )
	$(call refuses,status_b2,$(call proof_case,gate_status_word_no_clear,status_b2),failed assertion gating_status_b2\.hold_word )
	$(call refuses,ahb_b2,$(call proof_case,ahb_bank_count_fixed,ahb_b2),failed assertion gating_ahb_b2\.id_register )
	$(call refuses,ahb_b2,$(call proof_case,gate_wdata_wrong_index,ahb_b2),failed assertion gating_ahb_b2\.hold_wdata_lo )
	$(call refuses,front_b2,$(call proof_case,signed_clamp_on_length,front_b2),failed assertion gating_front_b2\.charge_amount )
	$(call refuses,front_b2,$(call proof_case,signed_clamp_dropped,front_b2),failed assertion gating_front_b2\.charge_amount )
	$(call refuses,front_b2,$(call proof_case,gate_overhead_acceptance,front_b2),failed assertion gating_front_b2\.hold_overhead )
	$(call refuses,front_equal_b2,$(call proof_case,signed_clamp_on_length,front_equal_b2),failed assertion front_equal\.operand_equal )
	$(call refuses,front_equal_b2,$(call proof_case,front_operand_early,front_equal_b2),failed assertion front_equal\.operand_e2_delay )
	$(call refuses,qbank_bank1,$(call proof_case,qbank_bank_bit_ignored,qbank_bank1),failed assertion gating_qbank\.foreign_[a-z_]* )
	$(call refuses,qbank,$(call proof_case,qbank_bank_bit_ignored,qbank),failed assertion gating_qbank\.foreign_[a-z_]* )
	$(call refuses,qbank_bank1,$(call proof_case,gate_e2_late,qbank_bank1),failed assertion gating_qbank\.[a-z_]*_e2 )
