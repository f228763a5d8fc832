# Layout and timing checks of the project

LAYOUT_CHECKS := $(BUILD)/checks_layout
LAYOUT_CHECK_LEVELS := txa_order berm_txa
PYTHON_EXE ?= /opt/eda/bin/python
OPENROAD_PYTHON ?= openroad -python -no_splash -exit

# Views that the checks read, set once the Makefile has defined the kit
check_kit_lefs = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(MACRO_LEFS_$(1)) \
  $(if $(filter berm_txa,$(1)),$(BUILD)/txa_order/txa_order.lef)
check_partition_def = $(BUILD)/txa_order/$(1).def
check_blocks_txa_order =
check_blocks_berm_txa = --lef $(BUILD)/txa_order/txa_order.lef --block txa_order=$(call check_partition_def,$(1))

# Corners and modes of the timing checks
CHECK_CORNERS := slow fast
CHECK_MODES := func shift
flat_libs = $(call cell_corner_lib,$(1)) \
  $(foreach macro,$(MACROS_berm_txa),$(call sram_corner_lib,$(macro),$(1)))

.PHONY: checks-layout tm2-spacing tm2-spacing-placed tm2-spacing-bad-input tm2-spacing-placed-bad-input \
  flat-timing flat-timing-bad-input

# Every layout check of the routed levels, and the bad inputs that each must reject
checks-layout: $(foreach level,$(LAYOUT_CHECK_LEVELS),rule-compliance-$(level) em-$(level) clock-figures-$(level) \
  liberty-check-$(level)) tm2-spacing flat-timing

# Rule compliance: the routed DEF of a level, or with -placed the placed one,
# where the clock wiring rule can't be checked
define rule_compliance_targets
.PHONY: rule-compliance-$(1) rule-compliance-placed-$(1) rule-compliance-bad-input-$(1) \
  rule-compliance-placed-bad-input-$(1)
rule-compliance-$(1): $(BUILD)/$(1)/final.odb $(if $(filter berm_txa,$(1)),$(BUILD)/txa_order/final.odb)
	$$(OPENROAD_PYTHON) scripts/rule_compliance.py --level $(1) --def $(BUILD)/$(1)/final.def \
	  --sdc constraints/$(1).func.sdc --liberty $$(KIT_CELL_LIB) $$(call check_blocks_$(1),final) \
	  --report $(LAYOUT_CHECKS)/$(1)/rule_compliance.rpt

rule-compliance-placed-$(1): $(BUILD)/$(1)/place.odb
	$$(OPENROAD_PYTHON) scripts/rule_compliance.py --level $(1) --def $(BUILD)/$(1)/place.def --placed \
	  --sdc constraints/$(1).func.sdc --liberty $$(KIT_CELL_LIB) $$(call check_blocks_$(1),place) \
	  --report $(LAYOUT_CHECKS)/$(1)/rule_compliance_placed.rpt

rule-compliance-bad-input-$(1): $(BUILD)/$(1)/final.odb
	$$(OPENROAD_PYTHON) scripts/rule_compliance_bad_input.py --level $(1) --def $(BUILD)/$(1)/final.def \
	  --sdc constraints/$(1).func.sdc --liberty $$(KIT_CELL_LIB) $$(call check_blocks_$(1),final) \
	  --build $(LAYOUT_CHECKS)/bad/rule_compliance_$(1) tests/cases/rule_compliance_$(1)_*.case

rule-compliance-placed-bad-input-$(1): $(BUILD)/$(1)/place.odb
	$$(OPENROAD_PYTHON) scripts/rule_compliance_bad_input.py --level $(1) --def $(BUILD)/$(1)/place.def --placed \
	  --sdc constraints/$(1).func.sdc --liberty $$(KIT_CELL_LIB) $$(call check_blocks_$(1),place) \
	  --build $(LAYOUT_CHECKS)/bad/rule_compliance_placed_$(1) tests/cases/rule_compliance_$(1)_*.case
endef
$(foreach level,$(LAYOUT_CHECK_LEVELS),$(eval $(call rule_compliance_targets,$(level))))

# TopMetal2 spacing of the top: the merged GDS, or the placed DEF
tm2_lefs = $(foreach lef,$(call check_kit_lefs,berm_txa),--lef $(lef))

tm2-spacing: $(BUILD)/berm_txa/final.gds
	$(PYTHON_EXE) scripts/tm2_spacing.py --gds $< --report $(LAYOUT_CHECKS)/berm_txa/tm2_spacing.rpt

tm2-spacing-placed: $(BUILD)/berm_txa/place.odb
	$(PYTHON_EXE) scripts/tm2_spacing.py --def $(BUILD)/berm_txa/place.def $(tm2_lefs) \
	  --report $(LAYOUT_CHECKS)/berm_txa/tm2_spacing_placed.rpt

tm2-spacing-bad-input: $(BUILD)/berm_txa/final.gds
	$(PYTHON_EXE) scripts/tm2_spacing_bad_input.py --gds $< --build $(LAYOUT_CHECKS)/bad/tm2_spacing \
	  tests/cases/tm2_spacing_wide_line.case

tm2-spacing-placed-bad-input: $(BUILD)/berm_txa/place.odb
	$(PYTHON_EXE) scripts/tm2_spacing_bad_input.py --def $(BUILD)/berm_txa/place.def $(tm2_lefs) \
	  --build $(LAYOUT_CHECKS)/bad/tm2_spacing_placed tests/cases/tm2_spacing_wide_line.case

# DC electromigration from the currents of a whole sign-off run. These
# targets build nothing: the run must exist, on the DEF that is there now.
define em_targets
.PHONY: em-$(1) em-bad-input-$(1)
em-$(1):
	$$(OPENROAD_PYTHON) scripts/em_check.py --level $(1) --signoff $(BUILD)/signoff/$(1) \
	  --def $(BUILD)/$(1)/final.def $(if $(filter berm_txa,$(1)),--lef $(BUILD)/txa_order/txa_order.lef) \
	  --report $(LAYOUT_CHECKS)/$(1)/em.rpt

em-bad-input-$(1):
	python3 scripts/em_check_bad_input.py --level $(1) --signoff $(BUILD)/signoff/$(1) \
	  --def $(BUILD)/$(1)/final.def $(if $(filter berm_txa,$(1)),--lef $(BUILD)/txa_order/txa_order.lef) \
	  --build $(LAYOUT_CHECKS)/bad/em_$(1) tests/cases/em_check_hot_segment.case
endef
$(foreach level,$(LAYOUT_CHECK_LEVELS),$(eval $(call em_targets,$(level))))

# Flat timing of the top with the four partitions' own netlists, on the
# netlists and parasitics that the sign-off runs of both levels wrote. These
# targets build nothing: both runs must exist, on the DEFs that are there now.
# Point FLAT_TOP_SIGNOFF at another run of the top to time that top.
FLAT_TOP_SIGNOFF ?= $(BUILD)/signoff/berm_txa
FLAT_PARTITION_SIGNOFF ?= $(BUILD)/signoff/txa_order
FLAT_TOP ?= berm_txa
FLAT_TOP_NETLIST ?= $(FLAT_TOP_SIGNOFF)/layout/final.v
FLAT_PARTITION_NETLIST ?= $(FLAT_PARTITION_SIGNOFF)/layout/final.v
FLAT_REPORTS ?= $(LAYOUT_CHECKS)/flat_timing/$(notdir $(FLAT_TOP_SIGNOFF))
signoff_spef = $(1)/parasitics/$(CELL_CORNER_$(2)).spef
flat_env = FLAT_MODE=$(1) FLAT_SDC=constraints/berm_txa.$(1).sdc FLAT_CORNERS="$(CHECK_CORNERS)" \
  FLAT_REPORTS=$(FLAT_REPORTS) FLAT_TOP=$(FLAT_TOP) \
  FLAT_SIGNOFF_RUNS="$(FLAT_TOP_SIGNOFF) $(FLAT_PARTITION_SIGNOFF)" \
  FLAT_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(MACRO_LEFS_berm_txa)" \
  FLAT_LIBS_SLOW="$(call flat_libs,slow)" FLAT_LIBS_FAST="$(call flat_libs,fast)" \
  FLAT_NETLISTS="$(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST)" \
  FLAT_TOP_SPEF_SLOW=$(call signoff_spef,$(FLAT_TOP_SIGNOFF),slow) \
  FLAT_TOP_SPEF_FAST=$(call signoff_spef,$(FLAT_TOP_SIGNOFF),fast) \
  FLAT_BLOCK_SPEF_SLOW=$(call signoff_spef,$(FLAT_PARTITION_SIGNOFF),slow) \
  FLAT_BLOCK_SPEF_FAST=$(call signoff_spef,$(FLAT_PARTITION_SIGNOFF),fast) \
  FLAT_BLOCK_INSTANCES="u_order1 u_order3 u_order5 u_order7" FLAT_BRIDGE="axi_clk core_clk" \
  FLAT_CROSSING_SKEW=0.20 FLAT_CROSSING_CORNER=slow FLAT_CROSSING_MODE=func

flat-timing:
	@failed=0; $(foreach mode,$(CHECK_MODES),$(call flat_env,$(mode)) $(PNR_RUN) scripts/flat_timing.tcl \
	  || failed=$$((failed + 1));) echo "flat timing: $$failed of $(words $(CHECK_MODES)) modes failed"; [ $$failed -eq 0 ]

flat-timing-bad-input:
	$(call flat_env,func) python3 scripts/flat_timing_bad_input.py --run "$(PNR_RUN) scripts/flat_timing.tcl" \
	  --build $(LAYOUT_CHECKS)/bad/flat_timing tests/cases/flat_timing_*.case

# Utilization, latency, spread and clock-pin slew of one level at each
# corner and mode, each in a session with that corner's views alone. The
# check reads the parasitics of the level's sign-off run, so these targets
# build nothing: the run must exist, on the DEF that is there now.
CLOCK_SIGNOFF_RUNS ?= $(BUILD)/signoff
CLOCK_TARGET_CORNER := slow
CLOCK_TARGET_MODE := func

# Spread targets of core_clk, and the far-end pin of the top's crossing from
# the N band to the S band
clock_targets_txa_order := CLOCK_REGISTER_SPREAD=0.20 CLOCK_BLOCK_SPREAD= CLOCK_CROSSING_PIN=
clock_targets_berm_txa := CLOCK_REGISTER_SPREAD=0.30 CLOCK_BLOCK_SPREAD=0.05 \
  CLOCK_CROSSING_PIN=core_clk_crossing_receiver/A

clock_env = CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) CLOCK_MODE=$(3) CLOCK_REPORTS=$(LAYOUT_CHECKS)/$(1)/clock \
  CLOCK_LEFS="$(call check_kit_lefs,$(1))" CLOCK_LIBS="$(call corner_libs,$(1),$(2))" \
  CLOCK_DEF=$(BUILD)/$(1)/final.def CLOCK_SIGNOFF=$(CLOCK_SIGNOFF_RUNS)/$(1) \
  CLOCK_SPEF=$(call signoff_spef,$(CLOCK_SIGNOFF_RUNS)/$(1),$(2)) CLOCK_SDC=constraints/$(1).$(3).sdc \
  CLOCK_TARGET_CORNER=$(CLOCK_TARGET_CORNER) CLOCK_TARGET_MODE=$(CLOCK_TARGET_MODE) CLOCK_TARGET_CLOCK=core_clk \
  $(clock_targets_$(1))

define clock_targets
.PHONY: clock-figures-$(1) clock-figures-bad-input-$(1)
clock-figures-$(1):
	@if [ -z "$$(filter $(CLOCK_TARGET_CORNER),$$(CHECK_CORNERS))" ] || [ -z "$$(filter $(CLOCK_TARGET_MODE),$$(CHECK_MODES))" ]; then \
	  echo "FAIL clock figures $(1): the targets' corner and mode, $(CLOCK_TARGET_CORNER) and $(CLOCK_TARGET_MODE), are not run"; \
	  exit 1; fi
	@failed=0; $$(foreach corner,$(CHECK_CORNERS),$$(foreach mode,$(CHECK_MODES),$$(call clock_env,$(1),$$(corner),$$(mode)) \
	  $$(PNR_RUN) scripts/clock_figures.tcl || failed=$$$$((failed + 1));)) \
	  echo "clock figures $(1): $$$$failed of the corner and mode runs failed"; [ $$$$failed -eq 0 ]

clock-figures-bad-input-$(1):
	$$(call clock_env,$(1),$(CLOCK_TARGET_CORNER),$(CLOCK_TARGET_MODE)) python3 scripts/clock_figures_bad_input.py \
	  --run "$$(PNR_RUN) scripts/clock_figures.tcl" --build $(LAYOUT_CHECKS)/bad/clock_figures_$(1) \
	  tests/cases/clock_figures_*.case
endef
$(foreach level,$(LAYOUT_CHECK_LEVELS),$(eval $(call clock_targets,$(level))))

# Liberty files that each step of the flow read against those of the level's
# sign-off run, at every corner by path and checksum. At the top the
# partition's timing views are traced to the steps that wrote them. These
# targets build nothing: the logs and the runs must exist.
LIBERTY_SIGNOFF_RUNS ?= $(BUILD)/signoff
liberty_args_txa_order =
liberty_args_berm_txa = --partition-build $(BUILD)/txa_order --partition-signoff-run $(LIBERTY_SIGNOFF_RUNS)/txa_order

define liberty_targets
.PHONY: liberty-check-$(1)
liberty-check-$(1):
	python3 scripts/check_liberty.py --level $(1) --build $(BUILD)/$(1) \
	  --signoff-run $$(LIBERTY_SIGNOFF_RUNS)/$(1) $$(liberty_args_$(1))
endef
$(foreach level,$(LAYOUT_CHECK_LEVELS),$(eval $(call liberty_targets,$(level))))

# Copies of the partition's logs that the check must fail: a read of the flow
# platform's older standard cells, a view log dated before its view, and no
# placement log
.PHONY: liberty-check-bad-input
liberty-check-bad-input:
	python3 scripts/check_liberty_bad_input.py --level txa_order --build $(BUILD)/txa_order \
	  --signoff-run $(LIBERTY_SIGNOFF_RUNS)/txa_order --scratch $(LAYOUT_CHECKS)/bad/liberty \
	  tests/cases/liberty_*.case

# The bad inputs of every check above
.PHONY: checks-layout-bad-inputs
checks-layout-bad-inputs: $(foreach level,$(LAYOUT_CHECK_LEVELS),rule-compliance-bad-input-$(level) \
  em-bad-input-$(level) clock-figures-bad-input-$(level)) tm2-spacing-bad-input flat-timing-bad-input \
  liberty-check-bad-input
