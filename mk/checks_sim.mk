# Scan shift, four-state and clear timing simulations

CHECKS_SIM_BUILD = $(BUILD)/checks_sim

# Netlist stage that the checks and the equivalence step read, the last that
# the flow writes (final once every level routes)
CHECK_STAGE ?= place
check_netlist = $(BUILD)/$(1)/$(CHECK_STAGE).v

# Kit models: cells with their primitives, and the SRAMs
CELL_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS_txa_order = $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/$(SRAM_256X32).v
SRAM_MODELS_berm_txa = $(SRAM_MODELS_txa_order) $(SRAM_DIR)/verilog/$(SRAM_64X64).v

# Chains and their lengths from the flow's scan report. At the top the
# partitions' chains take scan bits 0 to 23, six each from u_order1 on.
scan_report = $(BUILD)/$(1)/reports/scan_chains.rpt
scan_reports_txa_order = --report $(call scan_report,txa_order)
scan_reports_berm_txa = $(foreach offset,0 6 12 18,--report $(call scan_report,txa_order)@$(offset)) \
  --report $(call scan_report,berm_txa)
scan_sources_txa_order = $(CELL_MODELS) $(SRAM_MODELS_txa_order)
scan_sources_berm_txa = $(call check_netlist,txa_order) $(CELL_MODELS) $(SRAM_MODELS_berm_txa)

scan_shift_run = python3 scripts/scan_shift.py --level $(1) --design designs/$(1).json \
  --netlist $(call check_netlist,$(1)) $(foreach file,$(scan_sources_$(1)),--source $(file)) \
  $(scan_reports_$(1)) --hold scan_en=1 --hold test_mode=1 --simulate "$(SIM_CHECK)"

SCAN_SHIFT_LEVELS := txa_order berm_txa
SCAN_SHIFT_CASES := $(wildcard tests/cases/scan_shift_*.case)

# The top runs on its own netlist with the partitions' netlists inside.
xcheck_sources_rtl = $(RTL_berm_txa) $(CELL_MODELS) $(SRAM_MODELS_berm_txa)
xcheck_sources_netlist = $(call check_netlist,berm_txa) $(call check_netlist,txa_order) \
  $(CELL_MODELS) $(SRAM_MODELS_berm_txa)
xcheck_run = python3 scripts/xcheck.py --label $(1) $(foreach file,$(xcheck_sources_$(1)),--source $(file)) \
  --simulate "$(SIM_CHECK)"

XCHECK_CASES := $(wildcard tests/cases/xcheck_*.case)

.PHONY: scan-shift scan-shift-bad-input xcheck xcheck-bad-input

scan-shift:
	@started=$$(date +%s); failed=""; \
	$(foreach level,$(SCAN_SHIFT_LEVELS),$(call scan_shift_run,$(level)) \
	  --work $(CHECKS_SIM_BUILD)/scan_shift/$(level) || failed="$$failed $(level)";) \
	echo "scan-shift: $$(( $$(date +%s) - started )) s"; \
	if [ -n "$$failed" ]; then echo "SCAN SHIFT FAIL:$$failed"; exit 1; fi; \
	echo "SCAN SHIFT PASS: $(SCAN_SHIFT_LEVELS)"

# Each case edits a copy of one level's netlist and passes only when the
# chains that it names fail and no other.
scan-shift-bad-input:
	@started=$$(date +%s); failed=""; count=0; \
	$(foreach level,$(SCAN_SHIFT_LEVELS),for case in $(SCAN_SHIFT_CASES); do \
	  grep -Eq '^level *= *$(level) *$$' $$case || continue; count=$$((count + 1)); \
	  name=$$(basename $$case .case); echo "scan-shift-bad-input: $$case"; \
	  $(call scan_shift_run,$(level)) --work $(CHECKS_SIM_BUILD)/scan_shift/$$name \
	    --bad-input $$case || failed="$$failed $$name"; \
	done;) \
	echo "scan-shift-bad-input: $$(( $$(date +%s) - started )) s"; \
	if [ $$count -eq 0 ]; then echo "SCAN SHIFT BAD INPUT FAIL: no case"; exit 1; fi; \
	if [ -n "$$failed" ]; then echo "SCAN SHIFT BAD INPUT FAIL:$$failed"; exit 1; fi; \
	echo "SCAN SHIFT BAD INPUT PASS: $$count of $$count rejected"

xcheck:
	@started=$$(date +%s); failed=""; \
	$(foreach run,rtl netlist,$(call xcheck_run,$(run)) --work $(CHECKS_SIM_BUILD)/xcheck/$(run) \
	  || failed="$$failed $(run)";) \
	echo "xcheck: $$(( $$(date +%s) - started )) s"; \
	if [ -n "$$failed" ]; then echo "XCHECK FAIL:$$failed"; exit 1; fi; \
	echo "XCHECK PASS: rtl netlist"

# Each case edits a copy of the top's netlist and passes only when the
# outputs that it names are found unknown.
xcheck-bad-input:
	@started=$$(date +%s); failed=""; count=0; \
	for case in $(XCHECK_CASES); do \
	  count=$$((count + 1)); name=$$(basename $$case .case); echo "xcheck-bad-input: $$case"; \
	  $(call xcheck_run,netlist) --work $(CHECKS_SIM_BUILD)/xcheck/$$name \
	    --bad-input $$case --netlist $(call check_netlist,berm_txa) || failed="$$failed $$name"; \
	done; \
	echo "xcheck-bad-input: $$(( $$(date +%s) - started )) s"; \
	if [ $$count -eq 0 ]; then echo "XCHECK BAD INPUT FAIL: no case"; exit 1; fi; \
	if [ -n "$$failed" ]; then echo "XCHECK BAD INPUT FAIL:$$failed"; exit 1; fi; \
	echo "XCHECK BAD INPUT PASS: $$count of $$count rejected"

# clear_timing with the probe of the clear registers. The probe reads
# registers inside the design, so the sign-off bench, which also runs on
# netlists, goes without it and checks only what the ports show.
CLEAR_PROBE_BUILD = $(CHECKS_SIM_BUILD)/clear_probe
CLEAR_PROBE_SEED ?= 1
bench_files = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print("\n".join(design["files"] + design["bench"]["files"]))' $(1)

.PHONY: clear-timing-probe

# The run must end with BENCH PASS and judge the exact cycle of every clear.
clear-timing-probe:
	@mkdir -p $(CLEAR_PROBE_BUILD)
	@{ printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS_berm_txa); $(call bench_files,designs/berm_txa.json); \
	  echo tb/txa_clear_probe.sv; } > $(CLEAR_PROBE_BUILD)/files.f
	@log=$(CLEAR_PROBE_BUILD)/clear_timing.log; started=$$(date +%s); \
	echo "clear-timing-probe: running clear_timing with the probe, seed $(CLEAR_PROBE_SEED)"; \
	$(call SIM_BENCH,berm_txa_tb,$(CLEAR_PROBE_BUILD)/files.f) +test=clear_timing +seed=$(CLEAR_PROBE_SEED) \
	  +clear_probe > $$log 2>&1; \
	status=$$?; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
	cycles=$$(grep -c '^CHECK clear_cycle_[0-9]* ok' $$log); \
	echo "clear-timing-probe: $${verdict:-no verdict}, exit $$status, $$cycles clear cycles judged,\
	  $$(( $$(date +%s) - started )) s, log $$log"; \
	grep -E '^(FAIL|NOTE) ' $$log | head -n 10 | sed 's/^/  /'; \
	if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -qx 'BENCH FAIL' $$log && \
	   [ $$cycles -gt 0 ] && grep -q '^CHECK clear_probe ok' $$log && grep -q '^CHECK clear_strobes ok' $$log && \
	   ! grep -q '^NOTE clear_timing' $$log; then \
	  echo "CLEAR TIMING PASS: every clear acted in its cycle"; \
	else \
	  echo "CLEAR TIMING FAIL: see $$log"; exit 1; \
	fi
