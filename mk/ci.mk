# Continuous integration and the project's own checks

LEVELS := txa_order berm_txa
SIGNOFF := signoff
OPENROAD_PYTHON := openroad -python -no_splash -exit
CI_LOG := $(BUILD)/ci
CI_STEP_MINUTES ?= 40
CI_BUDGET_MINUTES ?= 150

# Stages that CI takes each level through, in order
FLOW_STAGES := synth floorplan scan place cts route eco finish

# Equivalence of the last netlist with the RTL, run by the tool binding
EQUIV_TARGET ?= equiv

# Databases that the checks read
placed_def = $(BUILD)/$(1)/place.def
PARTITION_LEF := $(BUILD)/txa_order/txa_order.lef
floorplan_lefs_txa_order :=
floorplan_lefs_berm_txa := --lef $(PARTITION_LEF)

# Steps of one CI run, each a target below
CI_STEPS := tool-versions \
  $(foreach level,$(LEVELS),signoff-sources-$(level)) clear-timing-probe \
  $(foreach level,$(LEVELS),$(foreach stage,$(FLOW_STAGES),$(stage)-$(level))) \
  $(foreach level,$(LEVELS),signoff-early-$(level)) \
  $(foreach level,$(LEVELS),check-floorplan-$(level) test-floorplan-cases-$(level)) \
  $(foreach level,$(LEVELS),route-check-$(level)) route-check-bad-input signoff-pending-bad-input clock-layers-bad-input \
  $(foreach level,$(LEVELS),signoff-layout-$(level)) \
  $(foreach level,$(LEVELS),ci-liberty-check-$(level)) ci-liberty-check-bad-input \
  $(foreach level,$(LEVELS),ci-clock-figures-bad-input-$(level)) \
  $(EQUIV_TARGET) equiv-bad-input scan-shift scan-shift-bad-input xcheck xcheck-bad-input proofs-skid power-split-bad-input

.PHONY: ci checks

# Run every step, go on past a failure, and end with one summary line. Steps
# that the time budget leaves out count as failed.
ci:
	@mkdir -p $(CI_LOG)
	@passed=0; failed=0; failures=""; started=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  minutes=$$(( ($$(date +%s) - started) / 60 )); \
	  if [ $$minutes -ge $(CI_BUDGET_MINUTES) ]; then \
	    echo "== ci: $$step not run, the budget of $(CI_BUDGET_MINUTES) min is spent"; \
	    failed=$$((failed + 1)); failures="$$failures $$step"; continue; \
	  fi; \
	  echo "== ci: $$step ($$minutes min so far)"; \
	  if timeout $(CI_STEP_MINUTES)m $(MAKE) --no-print-directory $$step 2>&1 | tee $(CI_LOG)/$$step.log; then \
	    echo "== ci: $$step passed"; passed=$$((passed + 1)); \
	  else \
	    echo "== ci: $$step FAILED (log $(CI_LOG)/$$step.log)"; failed=$$((failed + 1)); failures="$$failures $$step"; \
	  fi; \
	done; \
	echo "== ci: $$(( ($$(date +%s) - started) / 60 )) min in all"; \
	if [ -n "$$failures" ]; then echo "== ci: failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Own checks of both levels on their placed databases
checks: $(foreach level,$(LEVELS),check-floorplan-$(level) test-floorplan-cases-$(level))

# Steps of one level: sign-off of the sources (lock, design description,
# testbench, coverage, mutants and the planted faults), constraints and taps
# on the placed database, the floorplan and scan targets on it, and the bad
# inputs that the floorplan check must reject
define level_checks
.PHONY: signoff-sources-$(1) signoff-early-$(1) check-floorplan-$(1) test-floorplan-cases-$(1)

# Give the step 8 cores. The mutants take most of its time, and with fewer
# cores the top's draw alone takes a third of the CI budget.
signoff-sources-$(1):
	$$(SIGNOFF) run signoff/$(1).toml --only lock,design,bench,coverage,mutants,faults -j 8

signoff-early-$(1):
	$$(SIGNOFF) run signoff/$(1).toml --early $$(call placed_def,$(1))

check-floorplan-$(1):
	$$(OPENROAD_PYTHON) scripts/check_floorplan.py --level $(1) --def $$(call placed_def,$(1)) $$(floorplan_lefs_$(1))

test-floorplan-cases-$(1):
	python3 scripts/test_floorplan_cases.py --level $(1) --build $$(BUILD)/floorplan_cases \
	  --def $(1)=$$(call placed_def,$(1)) $$(if $$(floorplan_lefs_$(1)),--lef $(1)=$$(PARTITION_LEF)) \
	  tests/cases/floorplan_*.case
endef
$(foreach level,$(LEVELS),$(eval $(call level_checks,$(level))))

# Router violations and negative slack of each routed level, held to the
# pending list, and a bad input that the check must reject
.PHONY: route-check-bad-input
route-check-%:
	python3 scripts/check_route.py --level $* --reports $(BUILD)/$*/reports

route-check-bad-input:
	@mkdir -p $(BUILD)/route_check_bad $(BUILD)/route_check_bad_eco
	@printf 'violation type: Short\n' > $(BUILD)/route_check_bad/route.drc.rpt
	@printf 'worst slack max -0.100\n' > $(BUILD)/route_check_bad/final.timing.rpt
	@if python3 scripts/check_route.py --level txa_order --reports $(BUILD)/route_check_bad; then \
	  echo "FAIL route-check-bad-input: the check passed a routed level with a violation"; exit 1; \
	else echo "PASS route-check-bad-input: the check rejected the bad input"; fi
	@: > $(BUILD)/route_check_bad_eco/route.drc.rpt
	@touch -d '1 minute ago' $(BUILD)/route_check_bad_eco/route.drc.rpt
	@printf 'violation type: Short\n' > $(BUILD)/route_check_bad_eco/eco.drc.rpt
	@printf 'worst slack max 0.100\n' > $(BUILD)/route_check_bad_eco/final.timing.rpt
	@if python3 scripts/check_route.py --level txa_order --reports $(BUILD)/route_check_bad_eco; then \
	  echo "FAIL route-check-bad-input: the check passed a violation left by the ECO stage"; exit 1; \
	else echo "PASS route-check-bad-input: the check rejected the ECO stage's violation"; fi

# The flow's stop on clock trunk wiring off Metal4 and Metal5, which must
# reject a Metal3 wire and a TopMetal1 wire added to the partition's final
# database
.PHONY: clock-layers-bad-input
clock-layers-bad-input: $(BUILD)/txa_order/final.odb
	@mkdir -p $(BUILD)/checks_layout
	$(foreach layer,Metal3 TopMetal1,$(call level_env,txa_order) FLOW_BAD_INPUT_DIR=$(BUILD)/checks_layout/bad/clock_layers \
	  FLOW_BAD_LAYER=$(layer) $(PNR_RUN) scripts/clock_layers_bad_input.tcl 2>&1 \
	  | tee $(BUILD)/checks_layout/clock_layers_bad_input_$(layer).log &&) true

# The sign-off command's own checks on each level's final database: macros,
# supply connections, open and shorted nets and the router's rules, slack in
# every mode and corner, unconstrained endpoints and constraints that match
# nothing. A miss fails unless signoff/pending lists it.
SIGNOFF_LAYOUT_CHECKS := macros,grid,routing,slack,sdc,constrained,exceptions
SIGNOFF_JOBS ?= 8

signoff-layout-%:
	$(SIGNOFF) run signoff/$*.toml --only $(SIGNOFF_LAYOUT_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_layout/$*

# The Liberty check of each level and its bad input on the timing scripts of
# the layout sign-off above
ci-liberty-check-%:
	$(MAKE) --no-print-directory liberty-check-$* LIBERTY_SIGNOFF_RUNS=$(BUILD)/signoff_layout

# The clock figures' bad inputs on the parasitics of the layout sign-off above
ci-clock-figures-bad-input-%:
	$(MAKE) --no-print-directory clock-figures-bad-input-$* CLOCK_SIGNOFF_RUNS=$(BUILD)/signoff_layout
