# Proof that the skid buffer's pointers and fill level stay in range

SKID_PROOF := txa_skid_buffer_pointer_proof
SKID_PROOF_BUILD := $(BUILD)/proofs_skid

.PHONY: proofs-skid

# Run every task, THREADS at a time. sby exits with 0 only when every task
# ends as its file expects, so a timeout, an undecided proof or a bad design
# that passes fails the target. A task of the file that left no status
# fails it too.
proofs-skid:
	@rm -rf $(SKID_PROOF_BUILD); mkdir -p $(SKID_PROOF_BUILD); failed=0; tasks=0; \
	echo "== proofs-skid: $(SKID_PROOF)"; \
	start=$$(date +%s); \
	if (cd tests/proofs && sby -f -j $(THREADS) --prefix $(abspath $(SKID_PROOF_BUILD))/$(SKID_PROOF) $(SKID_PROOF).sby) \
	  > $(SKID_PROOF_BUILD)/$(SKID_PROOF).log 2>&1; then \
	  result=PASS; \
	else \
	  result=FAIL; failed=1; \
	fi; \
	for task in $$(sed -n '/^\[tasks\]/,/^\[/s/^\([a-z0-9_]\+\) *:.*/\1/p' tests/proofs/$(SKID_PROOF).sby); do \
	  folder=$(SKID_PROOF_BUILD)/$(SKID_PROOF)_$$task; tasks=$$((tasks + 1)); \
	  if [ -f $$folder/status ]; then \
	    read status code rest < $$folder/status; \
	    seconds=$$(sed -n 's/.*summary: Elapsed clock time.*(\([0-9]*\))$$/\1/p' $$folder/logfile.txt); \
	    step=$$(sed -n 's/.*summary: *failed assertion .* step \([0-9]*\)$$/ in step \1/p' $$folder/logfile.txt | head -n 1); \
	    if [ "$$code" = 0 ]; then verdict="as expected"; else verdict="NOT as expected"; failed=1; fi; \
	    echo "  $$task: $$status$$step, $$verdict, $$seconds s"; \
	  else \
	    echo "  $$task: no status (log $$folder/logfile.txt)"; failed=1; \
	  fi; \
	done; \
	if [ $$tasks -eq 0 ]; then echo "  no task found in $(SKID_PROOF).sby"; failed=1; fi; \
	[ $$failed -eq 0 ] || result=FAIL; \
	echo "$$result $(SKID_PROOF) in $$(($$(date +%s) - start)) s (log $(SKID_PROOF_BUILD)/$(SKID_PROOF).log)"; \
	[ $$failed -eq 0 ]
