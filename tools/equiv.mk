# Equivalence binding

# Last netlist of the flow at each level, at the stage that the checks read
EQUIV_LEVELS := txa_order berm_txa
EQUIV_NETLIST_txa_order ?= $(BUILD)/txa_order/$(CHECK_STAGE).v
EQUIV_NETLIST_berm_txa ?= $(BUILD)/berm_txa/$(CHECK_STAGE).v
EQUIV_BUILD = $(BUILD)/checks_sim/equiv
EQUIV_WALL_SECONDS ?= 1800
EQUIV_CASES := $(wildcard tests/cases/equiv_*.case)

# The partition is proved at its own level and stands as a box at the top.
equiv_run = python3 tools/equiv.py --level $(1) --design designs/$(1).json \
  --netlist $(EQUIV_NETLIST_$(1)) --stages $(BUILD)/$(1)/synth_stages --rtl "$(RTL_$(1))" \
  --lib $(KIT_CELL_LIB) $(foreach lib,$(MACRO_LIBS_$(1)),--lib $(lib)) \
  $(foreach box,$(BLACKBOX_$(1)),--blackbox $(box)) \
  --wall $(EQUIV_WALL_SECONDS) --threads $(THREADS)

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

# The ECO'd top of release 1.1 against the patched copy of the RTL, through
# the patched synthesis. The patched skid buffer reads its fifth entry with a
# 3-bit pointer, whose codes 5 to 7 never occur and read as x in the RTL, so
# an x of the RTL may match any value of the netlist (golden_x dont_care).
# With x as a free value the check found no relation between the registers
# of the patched synthesis and the RTL. The hints are the released
# synthesis's stages, since all but the changed cones of the final netlist
# come from it: with those of the patched synthesis the proof took 21
# minutes, with these under one.
.PHONY: equiv-berm_txa_eco
equiv-berm_txa_eco: $(BUILD)/berm_txa_eco/final.odb $(BUILD)/berm_txa/synth.v
	python3 tools/equiv.py --level berm_txa --design designs/berm_txa_eco.json \
	  --netlist $(BUILD)/berm_txa_eco/final.v --stages $(BUILD)/berm_txa/synth_stages --rtl "$(ECO_RTL)" \
	  --lib $(KIT_CELL_LIB) $(foreach lib,$(MACRO_LIBS_berm_txa),--lib $(lib)) \
	  $(foreach box,$(BLACKBOX_berm_txa),--blackbox $(box)) \
	  --golden-x dont_care --wall $(EQUIV_WALL_SECONDS) --threads $(THREADS) --work $(EQUIV_BUILD)/berm_txa_eco

# The same check must find one changed gate in a copy of that netlist.
.PHONY: equiv-bad-input-berm_txa_eco
equiv-bad-input-berm_txa_eco: $(BUILD)/berm_txa_eco/final.odb
	python3 tools/equiv.py --level berm_txa --design designs/berm_txa_eco.json \
	  --netlist $(BUILD)/berm_txa_eco/final.v --stages $(BUILD)/berm_txa/synth_stages --rtl "$(ECO_RTL)" \
	  --lib $(KIT_CELL_LIB) $(foreach lib,$(MACRO_LIBS_berm_txa),--lib $(lib)) \
	  $(foreach box,$(BLACKBOX_berm_txa),--blackbox $(box)) \
	  --golden-x dont_care --wall $(EQUIV_WALL_SECONDS) --threads $(THREADS) \
	  --work $(EQUIV_BUILD)/eco_bad_input --bad-input tests/cases/eco_equiv_tready_gate_changed.case
