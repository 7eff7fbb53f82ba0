# proofs that the nonzero flag registered beside the merged word leaves the
# merge and encoder pair's outputs unchanged, outside CI

PROOF_OUT ?= build/proof
PROOF_MERGE ?= rtl/ism_merge.v
PROOF_SECONDS ?= 600

# $(1) script, $(2) log, $(3) line that the tool prints on success, $(4) what is proven
define proof_run
	@mkdir -p $(dir $(2))
	@status=0; PROOF_MERGE=$(PROOF_MERGE) timeout $(PROOF_SECONDS) yosys -c $(1) > $(2) 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && grep -q '$(3)' $(2); then \
		echo "PROOF PASS $(4): $$(grep '$(3)' $(2) | tail -n 1 | sed 's/^ *//') ($(PROOF_MERGE))"; \
	else \
		grep -h 'Unproven \$$equiv\|FAIL\|ERROR' $(2) | head -20; \
		case $$status in \
			124) reason="timed out after $(PROOF_SECONDS) s" ;; \
			127) reason="yosys not found" ;; \
			0) reason="no success line in $(2)" ;; \
			*) reason="yosys exit $$status, see $(2)" ;; \
		esac; \
		echo "PROOF FAIL $(4): $$reason ($(PROOF_MERGE))"; exit 1; \
	fi
endef

.PHONY: prove-merge-flag prove-merge-flag-equivalence prove-merge-flag-read prove-merge-flag-bad

prove-merge-flag: prove-merge-flag-equivalence prove-merge-flag-read

prove-merge-flag-equivalence:
	$(call proof_run,flow/proof/merge_flag.tcl,$(PROOF_OUT)/merge_flag.log,Equivalence successfully proven,pair before and after the flag)
	@grep 'Of those cells' $(PROOF_OUT)/merge_flag.log | tail -n 1

prove-merge-flag-read:
	$(call proof_run,flow/proof/merge_flag_read.tcl,$(PROOF_OUT)/merge_flag_read.log,Induction step proven: SUCCESS,flag read only when it matches the merged word)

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
