# ============================================================================
# mutant_proofs.mk    Proof that two top mutants change no output
# ============================================================================

PROOF_DIR   = $(BUILD)/mutant_proofs
PROOF_CASES = tests/cases/mutant_proofs

.PHONY: mutant-proofs mutant-proofs-bad

# ----------------------------------------------------------------------------
# Proof set-up
# ----------------------------------------------------------------------------
# The eight agents and the picker back end, with probe ports added by sed
# to copies of their RTL, under free inputs after one reset cycle. Task
# prove is k-induction over the harness's assertions. Task reach adds one
# assertion that a picker access on port 3 never completes, which a bounded
# run must break, so that the proof is known to reach picker accesses.
# $(1) is the work folder, $(2) the agent's source.
define proof_setup
	@rm -rf $(1)
	@mkdir -p $(1)
	@sed -f $(PROOF_CASES)/agent_probes.sed $(2) > $(1)/agent.sv
	@sed -f $(PROOF_CASES)/picker_probes.sed rtl/top/nbic_picker_back.sv > $(1)/picker.sv
	@grep -q probe_state $(1)/agent.sv && grep -q probe_wait $(1)/picker.sv \
	    || { echo "mutant_proofs: the probe ports were not added"; exit 1; }
	@{ echo '[tasks]'; echo 'prove'; echo 'reach'; echo; \
	   echo '[options]'; echo 'prove: mode prove'; echo 'prove: depth 6'; \
	   echo 'reach: mode bmc'; echo 'reach: depth 40'; echo; \
	   echo '[engines]'; echo 'smtbmc yices'; echo; \
	   echo '[script]'; \
	   echo 'prove: read_slang --top handshake_formal --single-unit -I. nbic_pkg.sv nbic_sync.sv agent.sv picker.sv handshake_formal.sv'; \
	   echo 'reach: read_slang --top handshake_formal --single-unit -DREACH_CHECK -I. nbic_pkg.sv nbic_sync.sv agent.sv picker.sv handshake_formal.sv'; \
	   echo 'prep -top handshake_formal'; echo; \
	   echo '[files]'; \
	   for file in rtl/nbic_pkg.sv rtl/nbic_sine_table.svh rtl/common/nbic_sync.sv \
	               $(1)/agent.sv $(1)/picker.sv $(PROOF_CASES)/handshake_formal.sv; do \
	       realpath $$file; \
	   done; } > $(1)/handshake.sby
endef

# Runs one task and prints its summary; $(1) work folder, $(2) task
proof_task = (cd $(1) && TMPDIR=/tmp sby -f handshake.sby $(2) > $(2).log 2>&1); \
             grep -E 'summary: +(successful|failed assertion)|DONE' $(1)/$(2).log | sed 's/^SBY *[0-9:]* //'

# ----------------------------------------------------------------------------
# Proof and reach
# ----------------------------------------------------------------------------
mutant-proofs:
	$(call proof_setup,$(PROOF_DIR),rtl/top/nbic_port_agent.sv)
	@$(call proof_task,$(PROOF_DIR),prove); \
	grep -q 'DONE (PASS, rc=0)' $(PROOF_DIR)/prove.log \
	    || { echo "mutant_proofs: the handshake proof did not pass"; exit 1; }
	@$(call proof_task,$(PROOF_DIR),reach); \
	line=$$(grep -n 'assert (!pick_done\[3\])' $(PROOF_CASES)/handshake_formal.sv | cut -d: -f1); \
	grep -q "failed assertion .* at handshake_formal.sv:$$line\." $(PROOF_DIR)/reach.log \
	    || { echo "mutant_proofs: no picker access on port 3 was reached"; exit 1; }
	@echo "mutant_proofs: pass"

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# An agent that keeps acc_req high after its answer must break the proof.
mutant-proofs-bad:
	@mkdir -p $(BUILD)
	@sed -f $(PROOF_CASES)/agent_held_request.sed rtl/top/nbic_port_agent.sv > $(PROOF_DIR)_bad.agent.sv
	@if cmp -s rtl/top/nbic_port_agent.sv $(PROOF_DIR)_bad.agent.sv; then \
	    echo "mutant_proofs: the request clear was not found to remove"; exit 1; \
	fi
	$(call proof_setup,$(PROOF_DIR)_bad,$(PROOF_DIR)_bad.agent.sv)
	@$(call proof_task,$(PROOF_DIR)_bad,prove); \
	if grep -q 'DONE (PASS' $(PROOF_DIR)_bad/prove.log; then \
	    echo "mutant_proofs: an agent that holds its request passed"; exit 1; \
	elif ! grep -q 'DONE (FAIL' $(PROOF_DIR)_bad/prove.log; then \
	    echo "mutant_proofs: the proof of the bad agent did not end in a failure"; exit 1; \
	fi
	@echo "mutant_proofs: bad input rejected"
