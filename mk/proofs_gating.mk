# Proofs that the clock gates keep each unit's behaviour at its ports

GATING_PROOFS := $(basename $(notdir $(wildcard tests/proofs/txa_*_gating_proof.sby)))
GATING_PROOF_BUILD := $(BUILD)/proofs_gating

.PHONY: proofs-gating

# Check the release 1.2 copies against their generator, then run every task
# of every proof, THREADS tasks at a time. sby exits with 0 only when every
# task ends as its file expects, so a timeout, an undecided proof or a bad
# design that passes fails the target.
proofs-gating:
	@rm -rf $(GATING_PROOF_BUILD); mkdir -p $(GATING_PROOF_BUILD); failed=0; \
	echo "== proofs-gating: release 1.2 copies"; \
	if tests/proofs/release_1_2/update.sh $(GATING_PROOF_BUILD)/release_1_2 > $(GATING_PROOF_BUILD)/release_1_2.log 2>&1 \
	  && diff -r -x update.sh $(GATING_PROOF_BUILD)/release_1_2 tests/proofs/release_1_2 >> $(GATING_PROOF_BUILD)/release_1_2.log 2>&1; then \
	  echo "PASS release 1.2 copies"; \
	else \
	  echo "FAIL release 1.2 copies (log $(GATING_PROOF_BUILD)/release_1_2.log)"; failed=$$((failed + 1)); \
	fi; \
	for proof in $(GATING_PROOFS); do \
	  echo "== proofs-gating: $$proof"; \
	  start=$$(date +%s); \
	  if (cd tests/proofs && sby -f -j $(THREADS) --prefix $(abspath $(GATING_PROOF_BUILD))/$$proof $$proof.sby) \
	    > $(GATING_PROOF_BUILD)/$$proof.log 2>&1; then \
	    result=PASS; \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  for task in $(GATING_PROOF_BUILD)/$${proof}_*; do \
	    read status code rest < $$task/status; \
	    seconds=$$(sed -n 's/.*summary: Elapsed clock time.*(\([0-9]*\))$$/\1/p' $$task/logfile.txt); \
	    echo "  $${task##*/}: $$status, exit code $$code, $$seconds s"; \
	  done; \
	  echo "$$result $$proof in $$(($$(date +%s) - start)) s (log $(GATING_PROOF_BUILD)/$$proof.log)"; \
	done; \
	echo "proofs-gating: $$failed failed"; \
	[ $$failed -eq 0 ]
