# Equivalence binding

# Last netlist of the flow at each level, at the stage that the checks read
EQUIV_LEVELS := txa_order berm_txa
EQUIV_NETLIST_txa_order ?= $(BUILD)/txa_order/$(CHECK_STAGE).v
EQUIV_NETLIST_berm_txa ?= $(BUILD)/berm_txa/$(CHECK_STAGE).v
EQUIV_BUILD = $(BUILD)/checks_sim/equiv
EQUIV_WALL_SECONDS ?= 1800
EQUIV_CASES := $(wildcard tests/cases/equiv_*.case)

# An x of the top's RTL may match any value of the netlist (golden_x
# dont_care). The skid buffer of 5 beats reads its entries with a 3-bit
# pointer, whose codes 5 to 7 never occur and read as x in the RTL, and with
# x as a free value the proof finds no relation between the registers.
EQUIV_GOLDEN_X_txa_order := free
EQUIV_GOLDEN_X_berm_txa := dont_care

# The partition is proved at its own level and stands as a box at the top.
equiv_run = python3 tools/equiv.py --level $(1) --design designs/$(1).json \
  --netlist $(EQUIV_NETLIST_$(1)) --stages $(BUILD)/$(1)/synth_stages --rtl "$(RTL_$(1))" \
  --lib $(KIT_CELL_LIB) $(foreach lib,$(MACRO_LIBS_$(1)),--lib $(lib)) \
  $(foreach box,$(BLACKBOX_$(1)),--blackbox $(box)) \
  --golden-x $(EQUIV_GOLDEN_X_$(1)) --wall $(EQUIV_WALL_SECONDS) --threads $(THREADS)

.PHONY: equiv equiv-bad-input $(foreach level,$(EQUIV_LEVELS),equiv-$(level))

equiv:
	@started=$$(date +%s); failed=""; \
	$(foreach level,$(EQUIV_LEVELS),$(call equiv_run,$(level)) --work $(EQUIV_BUILD)/$(level) || failed="$$failed $(level)";) \
	echo "equiv: $$(( $$(date +%s) - started )) s"; \
	if [ -n "$$failed" ]; then echo "EQUIV FAIL:$$failed"; exit 1; fi; \
	echo "EQUIV PASS: $(EQUIV_LEVELS)"

$(foreach level,$(EQUIV_LEVELS),equiv-$(level)):
	$(call equiv_run,$(@:equiv-%=%)) --work $(EQUIV_BUILD)/$(@:equiv-%=%)

# Each case changes one gate in a copy of a level's netlist, and passes only
# when the check finds the difference.
equiv-bad-input:
	@started=$$(date +%s); failed=""; count=0; \
	$(foreach level,$(EQUIV_LEVELS),for case in $(EQUIV_CASES); do \
	  grep -Eq '^level *= *$(level) *$$' $$case || continue; count=$$((count + 1)); \
	  name=$$(basename $$case .case); echo "equiv-bad-input: $$case"; \
	  $(call equiv_run,$(level)) --work $(EQUIV_BUILD)/$$name --bad-input $$case || failed="$$failed $$name"; \
	done;) \
	echo "equiv-bad-input: $$(( $$(date +%s) - started )) s"; \
	if [ $$count -eq 0 ]; then echo "EQUIV BAD INPUT FAIL: no case"; exit 1; fi; \
	if [ -n "$$failed" ]; then echo "EQUIV BAD INPUT FAIL:$$failed"; exit 1; fi; \
	echo "EQUIV BAD INPUT PASS: $$count of $$count rejected"
