# Sign-off of every level and the hand-off views

# Levels in order, the partition first
SIGNOFF_LEVELS := txa_order berm_txa
HANDOFF_LEVELS := txa_order berm_txa
SIGNOFF_JOBS ?= $(THREADS)
# Extra flags of each whole run, such as --record
SIGNOFF_RUN_FLAGS ?=
SIGNOFF_LOG := $(BUILD)/signoff_make
SIGNOFF_PENDING := signoff/pending

# Own checks of each level, in order. Those of the top also read the
# partition, and the electromigration check reads the level's whole run.
SIGNOFF_CHECKS_txa_order := check-floorplan-txa_order rule-compliance-txa_order clock-figures-txa_order \
  em-txa_order liberty-check-txa_order
SIGNOFF_CHECKS_berm_txa := check-floorplan-berm_txa rule-compliance-berm_txa clock-figures-berm_txa \
  em-berm_txa liberty-check-berm_txa tm2-spacing flat-timing scan-shift xcheck $(EQUIV_TARGET)

# The checks read the final netlists, and the clock figures take every
# corner of the sign-off, where the other timing checks take slow and fast.
SIGNOFF_CHECK_ARGS := CHECK_STAGE=final
SIGNOFF_CLOCK_ARGS := CHECK_CORNERS="$(CORNERS)"

.PHONY: signoff handoff

# Build each level to GDS with its views, partition first, then run the
# sign-off command on each level and the project's own checks. Every step
# runs, apart from those whose level could not be built, and the run ends
# with one line for each level and each check. A pending row of an own check
# that passed fails the run, with a line that names the row, and rows with a
# colon are left to the sign-off command.
signoff:
	@mkdir -p $(SIGNOFF_LOG); started=$$(date +%s); built=" "; broken=""; lines=(); failed=0; \
	results=$(SIGNOFF_LOG)/own_checks.txt; : > $$results; \
	minutes() { echo $$(( ($$(date +%s) - started) / 60 )); }; \
	for level in $(SIGNOFF_LEVELS); do \
	  if [ -n "$$broken" ]; then \
	    echo "== signoff: finish-$$level not run, $$broken failed to build"; continue; \
	  fi; \
	  echo "== signoff: finish-$$level ($$(minutes) min so far)"; \
	  if $(MAKE) --no-print-directory finish-$$level 2>&1 | tee $(SIGNOFF_LOG)/finish-$$level.log; then \
	    built="$$built$$level "; \
	  else \
	    echo "== signoff: finish-$$level FAILED"; broken=$$level; \
	  fi; \
	done; \
	for level in $(SIGNOFF_LEVELS); do \
	  log=$(SIGNOFF_LOG)/signoff-$$level.log; \
	  if [[ "$$built" != *" $$level "* ]]; then \
	    lines+=("FAIL  $$level: not built (log $(SIGNOFF_LOG)/finish-$$level.log)"); failed=$$((failed + 1)); continue; \
	  fi; \
	  echo "== signoff: signoff run signoff/$$level.toml ($$(minutes) min so far)"; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_FLAGS) 2>&1 | tee $$log; \
	  verdict=$$(grep -Eo '^SIGNOFF [A-Z]+' $$log | tail -1); \
	  if [ "$$verdict" = "SIGNOFF PASS" ]; then \
	    lines+=("PASS  $$level: built, SIGNOFF PASS"); \
	  else \
	    lines+=("FAIL  $$level: built, $${verdict:-no verdict} (log $$log)"); failed=$$((failed + 1)); \
	  fi; \
	done; \
	check() { \
	  local level=$$1 step=$$2; shift 2; \
	  if [[ "$$built" != *" $$level "* ]]; then \
	    lines+=("FAIL  $$step: not run, $$level not built"); failed=$$((failed + 1)); \
	    echo "skip $$step" >> $$results; return; \
	  fi; \
	  echo "== signoff: $$step ($$(minutes) min so far)"; \
	  if $(MAKE) --no-print-directory $(SIGNOFF_CHECK_ARGS) "$$@" $$step 2>&1 | tee $(SIGNOFF_LOG)/$$step.log; then \
	    lines+=("PASS  $$step"); echo "pass $$step" >> $$results; \
	  else \
	    lines+=("FAIL  $$step (log $(SIGNOFF_LOG)/$$step.log)"); failed=$$((failed + 1)); \
	    echo "fail $$step" >> $$results; \
	  fi; \
	}; \
	$(foreach level,$(SIGNOFF_LEVELS),$(foreach step,$(SIGNOFF_CHECKS_$(level)),\
	  check $(level) $(step) $(if $(filter clock-figures-%,$(step)),$(SIGNOFF_CLOCK_ARGS));)) \
	echo "== signoff: pending rows of the own checks"; \
	pending_log=$(SIGNOFF_LOG)/pending.log; \
	if python3 scripts/check_pending.py --pending $(SIGNOFF_PENDING) --results $$results 2>&1 | tee $$pending_log; then \
	  lines+=("PASS  $(SIGNOFF_PENDING): no row of an own check that passed"); \
	else \
	  mapfile -t stale < <(grep '^FAIL' $$pending_log); \
	  lines+=("$${stale[@]:-FAIL  $(SIGNOFF_PENDING): the rows could not be judged (log $$pending_log)}"); \
	  failed=$$((failed + $${#stale[@]} + ($${#stale[@]} == 0))); \
	fi; \
	echo "== signoff: $$(minutes) min in all"; \
	printf '%s\n' "$${lines[@]}"; \
	echo "signoff: $$failed failed"; \
	[ $$failed -eq 0 ]

# A stale row in a copy of the pending list, which the row check must reject
.PHONY: signoff-pending-bad-input
signoff-pending-bad-input:
	python3 scripts/check_pending_bad_input.py --pending $(SIGNOFF_PENDING) --build $(BUILD)/pending_bad \
	  tests/cases/check_pending_*.case

# Hand-off views of each level. A level whose compliance report shows an
# exception stops the target, and make -k collects the rest.
HANDOFF := $(BUILD)/handoff

# Build folder of the top whose views are handed off, such as an ECO's. Its
# rule-compliance report comes from the check named after the folder
# (rule-compliance-berm_txa for build/berm_txa).
HANDOFF_TOP_BUILD ?= $(BUILD)/berm_txa
handoff_build_txa_order := $(BUILD)/txa_order
handoff_build_berm_txa := $(patsubst %/,%,$(HANDOFF_TOP_BUILD))
handoff_check = $(notdir $(handoff_build_$(1)))

TOP_LEF := $(handoff_build_berm_txa)/berm_txa.lef
handoff_lef_txa_order := $(PARTITION_LEF)
handoff_lef_berm_txa := $(TOP_LEF)
handoff_pin_lefs_txa_order :=
handoff_pin_lefs_berm_txa := --lef $(PARTITION_LEF)

# Timing views of each mode at every corner
HANDOFF_VIEW_MODES := func shift
view_name = $(1)_$(if $(filter func,$(2)),,$(2)_)$(VIEW_CORNER_$(3))
handoff_libs = $(foreach mode,$(HANDOFF_VIEW_MODES),$(foreach corner,$(CORNERS),\
  $(HANDOFF)/$(1)/$(call view_name,$(1),$(mode),$(corner)).lib))
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .func.sdc .shift.sdc .pins \
  $(foreach corner,$(CORNERS),_$(VIEW_CORNER_$(corner)).spef) .rule_compliance.rpt) $(call handoff_libs,$(1))

handoff: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))
	@$(foreach level,$(HANDOFF_LEVELS),echo "handoff $(level):"; ls -l $(call handoff_files,$(level));)

# LEF abstract of the top, written by the router from the final database
$(TOP_LEF): $(handoff_build_berm_txa)/final.odb flow/lib/top_abstract.tcl flow/lib/common.tcl flow/lib/layers.tcl
	$(call level_env,berm_txa) FLOW_BUILD=$(handoff_build_berm_txa) $(PNR_RUN) flow/lib/top_abstract.tcl 2>&1 \
	  | tee $(handoff_build_berm_txa)/logs/top_abstract.log

# Copies of the final views and the rule-compliance report. The netlist and
# the DEF are written with the final database and have no rule of their own.
define handoff_targets
$(HANDOFF)/$(1)/$(1).gds: $(handoff_build_$(1))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef: $(handoff_lef_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(handoff_build_$(1))/final.odb
	@mkdir -p $$(@D)
	cp $(handoff_build_$(1))/final.v $$@

# Each mode's constraints as written by the router from the final database,
# with the budgets that follow the clock tree resolved to numbers
$(handoff_build_$(1))/final.%.sdc: $(handoff_build_$(1))/final.odb constraints/$(1).%.sdc flow/lib/write_sdc.tcl \
  flow/lib/common.tcl
	$(call level_env,$(1)) FLOW_BUILD=$(handoff_build_$(1)) FLOW_SDC=constraints/$(1).$$*.sdc FLOW_SDC_OUT=$$@ \
	  $(PNR_RUN) flow/lib/write_sdc.tcl 2>&1 | tee $(handoff_build_$(1))/logs/sdc_$$*.log

$(HANDOFF)/$(1)/$(1).%.sdc: $(handoff_build_$(1))/final.%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.spef: $(handoff_build_$(1))/final_%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).rule_compliance.rpt: rule-compliance-$(call handoff_check,$(1))
	@mkdir -p $$(@D)
	cp $(LAYOUT_CHECKS)/$(call handoff_check,$(1))/rule_compliance.rpt $$@

$(HANDOFF)/$(1)/$(1).pins: $(handoff_build_$(1))/final.odb $(handoff_build_$(1))/final.func.sdc scripts/pin_order.py \
  $(if $(handoff_pin_lefs_$(1)),$(PARTITION_LEF))
	$$(OPENROAD_PYTHON) scripts/pin_order.py --level $(1) --def $(handoff_build_$(1))/final.def \
	  --sdc $(handoff_build_$(1))/final.func.sdc $(handoff_pin_lefs_$(1)) --output $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(handoff_build_$(1))/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_targets,$(level))))

# Functional timing views of the top, each corner in a session of its own as
# for the partition, with the partition's views inside
$(handoff_build_berm_txa)/berm_txa_%.lib: $$(call sums,$(handoff_build_berm_txa)/final.odb \
  $(handoff_build_berm_txa)/final_$$*.spef $(SDC_berm_txa) $(PARTITION_LIBS) $(LIB_TCL) $(STAGE_LIBS) $(VIEW_TCL))
	$(call level_env,berm_txa) FLOW_BUILD=$(handoff_build_berm_txa) FLOW_VIEW_CORNER=$* \
	  $(PNR_RUN) flow/lib/timing_view.tcl 2>&1 | tee $(handoff_build_berm_txa)/logs/view_$*.log

# Shift-mode timing views of both levels from the shift constraints, each
# corner in a session of its own. The top's view reads the partition's shift
# view of the same corner.
partition_shift_lib = $(BUILD)/txa_order/txa_order_shift_$(1).lib
shift_corner_libs = $(call cell_corner_lib,$(1)) \
  $(foreach macro,$(MACROS_berm_txa),$(call sram_corner_lib,$(macro),$(1))) \
  $(call partition_shift_lib,$(VIEW_CORNER_$(1)))
top_shift_libs = FLOW_LIBS_SLOW="$(call shift_corner_libs,slow)" FLOW_LIBS_TYPICAL="$(call shift_corner_libs,typical)" \
  FLOW_LIBS_FAST="$(call shift_corner_libs,fast)"

$(call partition_shift_lib,%): $$(call sums,$(BUILD)/txa_order/final.odb $(BUILD)/txa_order/final_$$*.spef \
  constraints/txa_order.shift.sdc $(LIB_TCL) $(STAGE_LIBS) $(VIEW_TCL))
	@mkdir -p $(@D)/logs
	$(call level_env,txa_order) FLOW_SDC=constraints/txa_order.shift.sdc FLOW_VIEW_MODE=shift FLOW_VIEW_CORNER=$* \
	  $(PNR_RUN) flow/lib/timing_view.tcl 2>&1 | tee $(@D)/logs/view_shift_$*.log
	@test -s $@ || { echo "FAIL $@: the timing view was not written"; exit 1; }

$(handoff_build_berm_txa)/berm_txa_shift_%.lib: $$(call sums,$(handoff_build_berm_txa)/final.odb \
  $(handoff_build_berm_txa)/final_$$*.spef constraints/berm_txa.shift.sdc $$(call partition_shift_lib,$$*) \
  $(LIB_TCL) $(STAGE_LIBS) $(VIEW_TCL))
	@mkdir -p $(@D)/logs
	$(call level_env,berm_txa) FLOW_BUILD=$(handoff_build_berm_txa) $(top_shift_libs) \
	  FLOW_SDC=constraints/berm_txa.shift.sdc FLOW_VIEW_MODE=shift FLOW_VIEW_CORNER=$* \
	  $(PNR_RUN) flow/lib/timing_view.tcl 2>&1 | tee $(@D)/logs/view_shift_$*.log
	@test -s $@ || { echo "FAIL $@: the timing view was not written"; exit 1; }

# Content stamps of the view inputs that the stage rules don't cover, as
# explicit rules, because the views chain through a second view
VIEW_SUM_FILES := $(filter-out $(SUM_FILES),constraints/txa_order.shift.sdc constraints/berm_txa.shift.sdc \
  $(foreach corner,$(CORNERS),$(call partition_shift_lib,$(VIEW_CORNER_$(corner))) \
  $(handoff_build_berm_txa)/final_$(VIEW_CORNER_$(corner)).spef) $(handoff_build_berm_txa)/final.odb)

$(call sums,$(filter-out /%,$(VIEW_SUM_FILES))): $(SUMS)/%.md5: % FORCE
	$(write_sum)

$(call sums,$(filter /%,$(VIEW_SUM_FILES))): $(SUMS)/root/%.md5: /% FORCE
	$(write_sum)
