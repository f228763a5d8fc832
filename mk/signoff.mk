# Sign-off of every level and the hand-off views

SIGNOFF_LEVELS := txa_order berm_txa
SIGNOFF_JOBS ?= $(THREADS)
# Extra flags of each whole run, such as --record
SIGNOFF_RUN_FLAGS ?=
SIGNOFF_LOG := $(BUILD)/signoff_make

# Own checks of each level, in order. Those of the top also read the
# partition, and the electromigration check reads the level's whole run.
SIGNOFF_CHECKS_txa_order := check-floorplan-txa_order rule-compliance-txa_order clock-figures-txa_order \
  em-txa_order
SIGNOFF_CHECKS_berm_txa := check-floorplan-berm_txa rule-compliance-berm_txa clock-figures-berm_txa \
  em-berm_txa tm2-spacing flat-timing scan-shift xcheck $(EQUIV_TARGET)

# The checks read the final netlists, and the clock figures take every
# corner of the sign-off, where the other timing checks take slow and fast.
SIGNOFF_CHECK_ARGS := CHECK_STAGE=final
SIGNOFF_CLOCK_ARGS := CHECK_CORNERS="$(CORNERS)"

.PHONY: signoff handoff

# Build each level to GDS with its views, partition first, then run the
# sign-off command on each level and the project's own checks. Every step
# runs, apart from those whose level could not be built, and the run ends
# with one line for each level and each check.
signoff:
	@mkdir -p $(SIGNOFF_LOG); started=$$(date +%s); built=" "; broken=""; lines=(); failed=0; \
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
	    lines+=("FAIL  $$step: not run, $$level not built"); failed=$$((failed + 1)); return; \
	  fi; \
	  echo "== signoff: $$step ($$(minutes) min so far)"; \
	  if $(MAKE) --no-print-directory $(SIGNOFF_CHECK_ARGS) "$$@" $$step 2>&1 | tee $(SIGNOFF_LOG)/$$step.log; then \
	    lines+=("PASS  $$step"); \
	  else \
	    lines+=("FAIL  $$step (log $(SIGNOFF_LOG)/$$step.log)"); failed=$$((failed + 1)); \
	  fi; \
	}; \
	$(foreach level,$(SIGNOFF_LEVELS),$(foreach step,$(SIGNOFF_CHECKS_$(level)),\
	  check $(level) $(step) $(if $(filter clock-figures-%,$(step)),$(SIGNOFF_CLOCK_ARGS));)) \
	echo "== signoff: $$(minutes) min in all"; \
	printf '%s\n' "$${lines[@]}"; \
	echo "signoff: $$failed failed"; \
	[ $$failed -eq 0 ]

# Hand-off views of each level. A level whose compliance report shows an
# exception stops the target, and make -k collects the rest.
HANDOFF := $(BUILD)/handoff
TOP_LEF := $(BUILD)/berm_txa/berm_txa.lef
handoff_lef_txa_order := $(PARTITION_LEF)
handoff_lef_berm_txa := $(TOP_LEF)
handoff_pin_lefs_txa_order :=
handoff_pin_lefs_berm_txa := --lef $(PARTITION_LEF)
handoff_libs_txa_order := $(foreach corner,$(CORNERS),$(HANDOFF)/txa_order/txa_order_$(VIEW_CORNER_$(corner)).lib)
handoff_libs_berm_txa := $(foreach corner,$(CORNERS),$(HANDOFF)/berm_txa/berm_txa_$(VIEW_CORNER_$(corner)).lib)
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .func.sdc .shift.sdc .pins \
  $(foreach corner,$(CORNERS),_$(VIEW_CORNER_$(corner)).spef) .rule_compliance.rpt) $(handoff_libs_$(1))

handoff: $(foreach level,$(SIGNOFF_LEVELS),$(call handoff_files,$(level)))
	@$(foreach level,$(SIGNOFF_LEVELS),echo "handoff $(level):"; ls -l $(call handoff_files,$(level));)

# LEF abstract of the top, written by the router from the final database
$(TOP_LEF): $(BUILD)/berm_txa/final.odb flow/lib/top_abstract.tcl flow/lib/common.tcl flow/lib/layers.tcl
	$(call level_env,berm_txa) $(PNR_RUN) flow/lib/top_abstract.tcl 2>&1 | tee $(BUILD)/berm_txa/logs/top_abstract.log

# Copies of the final views and the rule-compliance report. The netlist and
# the DEF are written with the final database and have no rule of their own.
define handoff_targets
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef: $(handoff_lef_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/final.odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.v $$@

# Each mode's constraints as written by the router from the final database,
# with the budgets that follow the clock tree resolved to numbers
$(BUILD)/$(1)/final.%.sdc: $(BUILD)/$(1)/final.odb constraints/$(1).%.sdc flow/lib/write_sdc.tcl flow/lib/common.tcl
	$(call level_env,$(1)) FLOW_SDC=constraints/$(1).$$*.sdc FLOW_SDC_OUT=$$@ \
	  $(PNR_RUN) flow/lib/write_sdc.tcl 2>&1 | tee $(BUILD)/$(1)/logs/sdc_$$*.log

$(HANDOFF)/$(1)/$(1).%.sdc: $(BUILD)/$(1)/final.%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.spef: $(BUILD)/$(1)/final_%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).rule_compliance.rpt: rule-compliance-$(1)
	@mkdir -p $$(@D)
	cp $(LAYOUT_CHECKS)/$(1)/rule_compliance.rpt $$@

$(HANDOFF)/$(1)/$(1).pins: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.func.sdc scripts/pin_order.py \
  $(if $(handoff_pin_lefs_$(1)),$(PARTITION_LEF))
	$$(OPENROAD_PYTHON) scripts/pin_order.py --level $(1) --def $(BUILD)/$(1)/final.def \
	  --sdc $(BUILD)/$(1)/final.func.sdc $(handoff_pin_lefs_$(1)) --output $$@
endef
$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call handoff_targets,$(level))))

$(HANDOFF)/txa_order/txa_order_%.lib: $(BUILD)/txa_order/txa_order_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Timing views of the top, each corner in a session of its own as for the
# partition, with the partition's view of the same corner inside
$(BUILD)/berm_txa/berm_txa_%.lib: $$(call sums,$(BUILD)/berm_txa/final.odb $(BUILD)/berm_txa/final_$$*.spef \
  $(SDC_berm_txa) $(PARTITION_LIBS) $(LIB_TCL))
	$(call level_env,berm_txa) FLOW_VIEW_CORNER=$* $(PNR_RUN) flow/lib/timing_view.tcl 2>&1 | tee $(BUILD)/berm_txa/logs/view_$*.log

$(HANDOFF)/berm_txa/berm_txa_%.lib: $(BUILD)/berm_txa/berm_txa_%.lib
	@mkdir -p $(@D)
	cp $< $@
