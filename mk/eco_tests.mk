# Release 1.1 testbench runs on patched copies

# Each copy holds rtl/, tb/ and designs/ with patches of eco/ applied in
# order, so the repository's own sources stay those of release 1.0. The fault
# copy keeps the release 1.0 RTL and takes only the new runs.
ECO_TESTS_BUILD = $(BUILD)/eco_tests
ECO_TESTS_FAULT_PATCHES := eco/stream_skew_test.patch
ECO_TESTS_PATCHED_PATCHES := eco/skid_depth.patch eco/stream_skew_test.patch
ECO_TESTS_RUNS ?= skew_full_rate clear_timing
ECO_TESTS_SEED ?= 1

# Make the copy $(1) with the patches $(2), and its file lists: the kit's
# models, then the RTL and bench files of the design description, and the
# clear probe after them for the runs that ask for it
define eco_tests_copy
	@echo "$@: copy in $(1)"
	@rm -rf $(1) && mkdir -p $(1) && cp -r rtl tb designs $(1)/
	@set -e; for patch in $(2); do \
	  echo "$@: applying $$patch"; \
	  patch -p1 -s -d $(1) --no-backup-if-mismatch < $$patch; \
	done
	@{ printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS_berm_txa); \
	  python3 -c 'import json, sys; d = json.load(open(sys.argv[1] + "/designs/berm_txa.json")); print("\n".join(sys.argv[1] + "/" + f for f in d["files"] + d["bench"]["files"]))' $(1); \
	} > $(1)/files.f
	@{ cat $(1)/files.f; echo $(1)/tb/txa_clear_probe.sv; } > $(1)/files_probe.f
endef

.PHONY: eco-tests eco-test-fault

# Every run in ECO_TESTS_RUNS must end with BENCH PASS on the copy with both
# patches. clear_timing runs with the probe, which checks the exact cycles.
eco-tests:
	$(call eco_tests_copy,$(ECO_TESTS_BUILD)/patched,$(ECO_TESTS_PATCHED_PATCHES))
	@copy=$(ECO_TESTS_BUILD)/patched; failed=""; \
	for run in $(ECO_TESTS_RUNS); do \
	  list=$$copy/files.f; extra=""; \
	  if [ $$run = clear_timing ]; then list=$$copy/files_probe.f; extra=+clear_probe; fi; \
	  log=$$copy/$$run.log; started=$$(date +%s); \
	  echo "eco-tests: running $$run"; \
	  $(call SIM_BENCH,berm_txa_tb,$$list) +test=$$run +seed=$(ECO_TESTS_SEED) $$extra > $$log 2>&1; \
	  status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
	  echo "eco-tests: $$run $${verdict:-no verdict}, exit $$status, $$(( $$(date +%s) - started )) s, log $$log"; \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -qx 'BENCH FAIL' $$log; then \
	    grep '^FAIL ' $$log | head -n 5 | sed 's/^/  /'; failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO TESTS FAIL:$$failed"; exit 1; fi; \
	echo "ECO TESTS PASS: $(ECO_TESTS_RUNS)"

# The skew run must fail on the release 1.0 RTL, and only on its tready
# check, in both cases: a bad input for that check.
eco-test-fault:
	$(call eco_tests_copy,$(ECO_TESTS_BUILD)/fault,$(ECO_TESTS_FAULT_PATCHES))
	@copy=$(ECO_TESTS_BUILD)/fault; log=$$copy/skew_full_rate.log; started=$$(date +%s); \
	echo "eco-test-fault: running skew_full_rate on the release 1.0 RTL"; \
	$(call SIM_BENCH,berm_txa_tb,$$copy/files.f) +test=skew_full_rate +seed=$(ECO_TESTS_SEED) > $$log 2>&1; \
	status=$$?; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
	grep '^FAIL ' $$log | sed 's/^/eco-test-fault: /'; \
	echo "eco-test-fault: skew_full_rate $${verdict:-no verdict}, exit $$status, $$(( $$(date +%s) - started )) s, log $$log"; \
	other=$$(grep '^FAIL ' $$log | grep -Ev '^FAIL skew_(tready|ref_leading_tready|rx_leading_tready):' | wc -l); \
	if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH FAIL" ] && [ $$other -eq 0 ] && \
	   grep -q '^FAIL skew_tready: ref tvalid high and tready low' $$log && \
	   grep -q '^FAIL skew_tready: rx tvalid high and tready low' $$log; then \
	  echo "ECO TEST FAULT PASS: skew_full_rate fails on release 1.0 with the tready check alone, in both cases"; \
	else \
	  echo "ECO TEST FAULT FAIL: skew_full_rate did not fail on release 1.0 with the tready check alone in both cases"; exit 1; \
	fi
