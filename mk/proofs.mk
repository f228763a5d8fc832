# Proofs of the testbench's equivalent mutants, run by hand outside CI

PROOFS := $(basename $(notdir $(wildcard tb/txa_*_proof.sby)))
PROOF_BUILD := $(BUILD)/proofs

.PHONY: proofs

# Run every task of every proof. A task marked 'expect fail' must fail, so
# sby's exit status covers the bad inputs as well.
proofs:
	@mkdir -p $(PROOF_BUILD); failed=0; \
	for proof in $(PROOFS); do \
	  echo "== proofs: $$proof"; \
	  if (cd tb && sby -f -j $(THREADS) --prefix $(abspath $(PROOF_BUILD))/$$proof $$proof.sby) > $(PROOF_BUILD)/$$proof.log 2>&1; then \
	    echo "PASS $$proof"; \
	  else \
	    echo "FAIL $$proof (log $(PROOF_BUILD)/$$proof.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ]
