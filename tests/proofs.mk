# Equivalence proofs of mutant survivors at the ports

PROOF_DIR ?= build/proofs
PROOF_RUN := tests/cases/mutant_proofs/run_proof.sh
PROOF_CASES := 3_1_active_reset_value 4_3_collar_read_enable 6_11_entry_clock 4_27_armed_clear 4_90_skid_load
PROOF_FAIL_CASES := 4_90_skid_load_bad

.PHONY: mutant-proofs mutant-proofs-fails

# Prove every mutated top equal to the unchanged one, and the unchanged top equal to itself.
# Mutant 4/3 is also proved with mbist_mode held low, which covers the functional mode alone.
# Mutant 6/11 is also proved with each data output compared only while its valid is high, because
# a transfer takes its data only then.
mutant-proofs:
	@status=0; \
	  $(PROOF_RUN) unchanged none equal $(PROOF_DIR)/unchanged || status=1; \
	  for case in $(PROOF_CASES); do \
	    $(PROOF_RUN) $$case tests/cases/mutant_proof_$$case.patch equal $(PROOF_DIR)/$$case || status=1; \
	  done; \
	  $(PROOF_RUN) 4_3_collar_read_enable_mbist_low tests/cases/mutant_proof_4_3_collar_read_enable.patch equal \
	    $(PROOF_DIR)/4_3_collar_read_enable_mbist_low --mbist-mode 0 || status=1; \
	  $(PROOF_RUN) 6_11_entry_clock_valid_data tests/cases/mutant_proof_6_11_entry_clock.patch equal \
	    $(PROOF_DIR)/6_11_entry_clock_valid_data --valid-data || status=1; \
	  exit $$status

# See each bad variant give a counterexample
# The ring variant flips a bit of every data flit that passes, so it must differ also when data is
# compared only under its valid.
mutant-proofs-fails:
	@status=0; \
	  for case in $(PROOF_FAIL_CASES); do \
	    $(PROOF_RUN) $$case tests/cases/mutant_proof_$$case.patch differ $(PROOF_DIR)/$$case || status=1; \
	  done; \
	  $(PROOF_RUN) ring_data_bad_valid_data tests/cases/mutant_proof_ring_data_bad.patch differ \
	    $(PROOF_DIR)/ring_data_bad_valid_data --valid-data || status=1; \
	  exit $$status

# Release 1.3 survivors proved on a pair top of the module that each one changes, read from the
# copy that make cpl_order-sources writes. The fill port pair holds each reset pin low at two or
# more seen edges, as the rule of three edges does when its first edge is missed.
PAIR_RUN := tests/cases/port_pair_proofs/run_pair.sh
PAIR_CASES := co13_4_110:init_ctrl_pair:tsf_init_ctrl:sweep_count \
              co13_5_8:fill_port_pair:tsf_fill_port:response_reset \
              co13_5_103:fill_port_pair:tsf_fill_port:ready_reset
PAIR_FAIL_CASES := co13_4_110:init_ctrl_pair:tsf_init_ctrl:sweep_count_bad \
                   co13_5_8:fill_port_pair:tsf_fill_port:response_reset_bad \
                   co13_5_103:fill_port_pair:tsf_fill_port:ready_reset_bad

.PHONY: mutant-pair-proofs mutant-pair-proofs-fails

# Prove each mutated module equal to the unchanged one where the rest of the block reads it
mutant-pair-proofs: cpl_order-sources
	@status=0; \
	  for case in $(PAIR_CASES); do \
	    set -- $$(echo $$case | tr : ' '); \
	    $(PAIR_RUN) $$1 $$2 $$3 tests/cases/mutant_proof_$$1_$$4.patch proved $(PROOF_DIR)/$$1 || status=1; \
	  done; \
	  exit $$status

# See each bad variant give a counterexample
mutant-pair-proofs-fails: cpl_order-sources
	@status=0; \
	  for case in $(PAIR_FAIL_CASES); do \
	    set -- $$(echo $$case | tr : ' '); \
	    $(PAIR_RUN) $$1_bad $$2 $$3 tests/cases/mutant_proof_$$1_$$4.patch failed $(PROOF_DIR)/$$1_bad || status=1; \
	  done; \
	  exit $$status
