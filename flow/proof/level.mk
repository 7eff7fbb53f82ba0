# proofs that a revision of a unit leaves its outputs unchanged against the
# revision before it, outside CI

PROOF_OUT ?= build/proof
PROOF_MERGE ?= rtl/ism_merge.v
PROOF_STAGE ?= rtl/ism_input_stage.v
PROOF_SECONDS ?= 600

# $(1) script, $(2) log, $(3) line that the tool prints on success, $(4) what is proven,
# $(5) source under proof
define proof_run
	@mkdir -p $(dir $(2))
	@status=0; PROOF_MERGE=$(PROOF_MERGE) PROOF_STAGE=$(PROOF_STAGE) timeout $(PROOF_SECONDS) yosys -c $(1) > $(2) 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && grep -q '$(3)' $(2); then \
		echo "PROOF PASS $(4): $$(grep '$(3)' $(2) | tail -n 1 | sed 's/^ *//') ($(5))"; \
	else \
		grep -h 'Unproven \$$equiv\|FAIL\|ERROR' $(2) | head -20; \
		case $$status in \
			124) reason="timed out after $(PROOF_SECONDS) s" ;; \
			127) reason="yosys not found" ;; \
			0) reason="no success line in $(2)" ;; \
			*) reason="yosys exit $$status, see $(2)" ;; \
		esac; \
		echo "PROOF FAIL $(4): $$reason ($(5))"; exit 1; \
	fi
endef

.PHONY: prove-merge-flag prove-merge-flag-equivalence prove-merge-flag-read prove-merge-flag-bad

prove-merge-flag: prove-merge-flag-equivalence prove-merge-flag-read

prove-merge-flag-equivalence:
	$(call proof_run,flow/proof/merge_flag.tcl,$(PROOF_OUT)/merge_flag.log,Equivalence successfully proven,pair before and after the flag,$(PROOF_MERGE))
	@grep 'Of those cells' $(PROOF_OUT)/merge_flag.log | tail -n 1

prove-merge-flag-read:
	$(call proof_run,flow/proof/merge_flag_read.tcl,$(PROOF_OUT)/merge_flag_read.log,Induction step proven: SUCCESS,flag read only when it matches the merged word,$(PROOF_MERGE))

# Both proofs must fail on a merge whose flag leaves out input3, and the
# equivalence must fail on the encoder's write_nonzero.
PROOF_BAD = $(PROOF_OUT)/bad

prove-merge-flag-bad:
	@mkdir -p $(PROOF_BAD)
	sed -e 's/^\( *merged_nonzero <= |(input0 | input1 | input2\) | input3);/\1);/' \
		-e '1i // written by prove-merge-flag-bad (flow/proof/level.mk) from rtl/ism_merge.v, flag without input3' \
		rtl/ism_merge.v > $(PROOF_BAD)/ism_merge.v
	grep -q 'merged_nonzero <= |(input0 | input1 | input2);' $(PROOF_BAD)/ism_merge.v
	$(MAKE) --no-print-directory prove-merge-flag-equivalence PROOF_OUT=$(PROOF_BAD) PROOF_MERGE=$(PROOF_BAD)/ism_merge.v \
		| tee $(PROOF_BAD)/equivalence.txt || true
	grep -q '^PROOF FAIL pair before and after the flag: yosys exit' $(PROOF_BAD)/equivalence.txt
	grep -q 'Unproven .*u_encoder\.write_nonzero' $(PROOF_BAD)/merge_flag.log
	$(MAKE) --no-print-directory prove-merge-flag-read PROOF_OUT=$(PROOF_BAD) PROOF_MERGE=$(PROOF_BAD)/ism_merge.v \
		| tee $(PROOF_BAD)/read.txt || true
	grep -q '^PROOF FAIL flag read only when it matches the merged word: yosys exit' $(PROOF_BAD)/read.txt
	grep -q 'proof did fail' $(PROOF_BAD)/merge_flag_read.log
	@echo "prove-merge-flag-bad: both proofs failed on the flag without input3"

.PHONY: prove-input-gate prove-input-gate-equivalence prove-input-gate-reset prove-input-gate-bad

prove-input-gate: prove-input-gate-equivalence prove-input-gate-reset

prove-input-gate-equivalence:
	$(call proof_run,flow/proof/input_gate.tcl,$(PROOF_OUT)/input_gate.log,Equivalence successfully proven,input stage and lane beats before and after the data gate change,$(PROOF_STAGE))
	@grep 'Of those cells' $(PROOF_OUT)/input_gate.log | tail -n 1

prove-input-gate-reset:
	$(call proof_run,flow/proof/input_gate_reset.tcl,$(PROOF_OUT)/input_gate_reset.log,SAT proof finished - no model found: SUCCESS,outputs agree for 6 cycles from a reset,$(PROOF_STAGE))

# The faulted copy enables the data gate by the other entry's valid flag, so a
# beat sent while it is the only valid entry leaves in_data stale. A gate
# enabled by 1'b1 still loads at every send and passes both checks. Only
# sent_data may stay unproven, and the run from a reset must find a trace.
prove-input-gate-bad:
	@mkdir -p $(PROOF_BAD)
	sed -e 's/^\( *\.enable(entry_valid\[\)read_pointer\]),/\1~read_pointer]),/' \
		-e '1i // written by prove-input-gate-bad (flow/proof/level.mk) from rtl/ism_input_stage.v, data gate on the other entry' \
		rtl/ism_input_stage.v > $(PROOF_BAD)/ism_input_stage.v
	grep -q '\.enable(entry_valid\[~read_pointer\]),' $(PROOF_BAD)/ism_input_stage.v
	$(MAKE) --no-print-directory prove-input-gate-equivalence PROOF_OUT=$(PROOF_BAD) PROOF_STAGE=$(PROOF_BAD)/ism_input_stage.v \
		| tee $(PROOF_BAD)/input_gate_equivalence.txt || true
	grep -q '^PROOF FAIL input stage and lane beats before and after the data gate change: yosys exit' $(PROOF_BAD)/input_gate_equivalence.txt
	test "$$(grep 'Unproven' $(PROOF_BAD)/input_gate.log | grep -o '[^ ]*_gold' | sort -u)" = '\sent_data_gold'
	$(MAKE) --no-print-directory prove-input-gate-reset PROOF_OUT=$(PROOF_BAD) PROOF_STAGE=$(PROOF_BAD)/ism_input_stage.v \
		| tee $(PROOF_BAD)/input_gate_reset.txt || true
	grep -q '^PROOF FAIL outputs agree for 6 cycles from a reset: yosys exit' $(PROOF_BAD)/input_gate_reset.txt
	grep -q 'proof did fail' $(PROOF_BAD)/input_gate_reset.log
	@echo "prove-input-gate-bad: both checks failed on the data gate enabled by the other entry"
