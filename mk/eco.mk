# Release 1.1: functional ECO on the released top

# The ECO's copy of the sources, with the patches of eco/ applied in order.
# The repository's own RTL and testbench stay those of release 1.0.
ECO_PATCHES := eco/skid_depth.patch $(wildcard eco/stream_skew_test.patch)
ECO_SRC := $(BUILD)/eco/src
ECO_BUILD := $(BUILD)/berm_txa_eco
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_berm_txa))

$(ECO_SRC)/.applied: $(call sums,$(RTL_berm_txa) $(wildcard tb/*) $(ECO_PATCHES))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	set -e; for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch; \
	done
	touch $@

$(ECO_RTL): $(ECO_SRC)/.applied ;

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/.applied

# Synthesis of the patched copy, with the settings of the top but a core
# clock 15% faster (axi_clk at twice its period, as at the ports). The cones
# that the ECO brings in sit between locked cells whose sizes it may not
# change, and at 6.4 ns their longest path, from a skid buffer's count to a
# discard counter, missed setup by 0.12 ns at sign-off.
ECO_SYNTH_CORE_PERIOD := 5.44
ECO_SYNTH_AXI_PERIOD := 10.88
ECO_SYNTH_SDC := $(ECO_BUILD)/synth.sdc
$(ECO_SYNTH_SDC): $$(call sums,$(SDC_berm_txa))
	@mkdir -p $(@D)
	sed -e 's/-name core_clk -period 6.4 /-name core_clk -period $(ECO_SYNTH_CORE_PERIOD) /' \
	  -e 's/-name axi_clk -period 12.8 /-name axi_clk -period $(ECO_SYNTH_AXI_PERIOD) /' \
	  $(SDC_berm_txa) > $@
	grep -q -- '-period $(ECO_SYNTH_CORE_PERIOD) ' $@

$(ECO_BUILD)/synth.v: $$(call sums,$(ECO_RTL) $(ECO_SYNTH_SDC) $(SYNTH_SCRIPT))
	@mkdir -p $(@D)/reports $(@D)/logs
	$(call level_env,berm_txa) FLOW_BUILD=$(ECO_BUILD) FLOW_RTL="$(ECO_RTL)" FLOW_SDC=$(ECO_SYNTH_SDC) \
	  $(SYNTH_RUN) 2>&1 | tee $(@D)/logs/synth.log

# The plan: cones whose function changed between the released synthesis and
# the patched one, the cells that bring them in and the released cells that
# they leave dead
ECO_LEFS := $(KIT_CELL_LEF) $(MACRO_LEFS_berm_txa) $(PARTITION_LEF)
$(ECO_BUILD)/eco_plan.tcl: $$(call sums,flow/berm_txa_eco/cones.py $(BUILD)/berm_txa/synth.v $(ECO_BUILD)/synth.v \
  $(BUILD)/berm_txa/final.odb $(PARTITION_LEF))
	@mkdir -p $(@D)/reports $(@D)/logs
	python3 flow/berm_txa_eco/cones.py --old-synth $(BUILD)/berm_txa/synth.v --new-synth $(ECO_BUILD)/synth.v \
	  --released $(BUILD)/berm_txa/final.v $(foreach lef,$(ECO_LEFS),--lef $(lef)) --liberty $(KIT_CELL_LIB) \
	  --plan $@ --report $(@D)/reports/eco_plan.rpt --prediction $(@D)/eco_prediction.json 2>&1 | tee $(@D)/logs/eco_plan.log

# The ECO reference netlist: the released synthesis with the same cones
# replaced, which the sign-off command's equivalence takes as the resynthesis.
# Its unchanged logic has the released structure, so the comparison with the
# final netlist decides every register, where the patched synthesis left 207
# registers of the basis generator's multipliers undecided.
$(ECO_BUILD)/reference.v: $$(call sums,flow/berm_txa_eco/cones.py $(BUILD)/berm_txa/synth.v $(ECO_BUILD)/synth.v \
  $(PARTITION_LEF))
	@mkdir -p $(@D)/reference
	python3 flow/berm_txa_eco/cones.py --old-synth $(BUILD)/berm_txa/synth.v --new-synth $(ECO_BUILD)/synth.v \
	  --released $(BUILD)/berm_txa/synth.v $(foreach lef,$(ECO_LEFS),--lef $(lef)) --liberty $(KIT_CELL_LIB) \
	  --plan $(@D)/reference/plan.tcl --report $(@D)/reference/plan.rpt --prediction $(@D)/reference/prediction.json \
	  --reference $@ 2>&1 | tee $(@D)/logs/reference.log

# Clock arrival of the released top's leaves, on its own extraction
$(ECO_BUILD)/leaf_arrivals.tsv: $$(call sums,flow/berm_txa_eco/leaf_arrivals.tcl $(BUILD)/berm_txa/final.odb \
  $(BUILD)/berm_txa/final_slow.spef $(SDC_berm_txa) flow/lib/common.tcl)
	@mkdir -p $(@D)/logs
	$(call level_env,berm_txa) FLOW_BUILD=$(ECO_BUILD) FLOW_ECO_START=$(BUILD)/berm_txa/final.odb \
	  FLOW_ECO_START_SPEF=$(BUILD)/berm_txa/final_slow.spef FLOW_ECO_LEAF_ARRIVALS=$@ \
	  $(PNR_RUN) flow/berm_txa_eco/leaf_arrivals.tcl 2>&1 | tee $(@D)/logs/leaf_arrivals.log

# The ECO stage on the released top's final database
ECO_HOOKS := $(wildcard $(FLOW_HOOKS)/eco/*.tcl)
$(ECO_BUILD)/route.odb: $$(call sums,$(ECO_BUILD)/eco_plan.tcl $(ECO_BUILD)/leaf_arrivals.tsv flow/berm_txa_eco/eco.tcl \
  $(BUILD)/berm_txa/final.odb $(SDC_berm_txa) $$(call block_tcl,berm_txa) $(LIB_TCL) $(ECO_HOOKS))
	$(call level_env,berm_txa) FLOW_BUILD=$(ECO_BUILD) FLOW_ECO_START=$(BUILD)/berm_txa/final.odb \
	  FLOW_ECO_START_SCAN=$(BUILD)/berm_txa/reports/scan_chains.rpt FLOW_ECO_LEAF_ARRIVALS=$(ECO_BUILD)/leaf_arrivals.tsv \
	  $(PNR_RUN) flow/berm_txa_eco/eco.tcl 2>&1 | tee $(@D)/logs/eco.log

# Parasitics of the routed ECO, and the closure stage on them, which writes
# the final database
$(ECO_BUILD)/route_slow.spef $(ECO_BUILD)/route_typ.spef $(ECO_BUILD)/route_fast.spef &: \
  $$(call sums,$(ECO_BUILD)/route.odb $(LIB_TCL))
	$(call level_env,berm_txa) FLOW_BUILD=$(ECO_BUILD) FLOW_EXTRACT_STAGE=route \
	  $(PNR_RUN) flow/lib/extract.tcl 2>&1 | tee $(ECO_BUILD)/logs/extract_route.log

$(ECO_BUILD)/final.odb: $$(call sums,$(ECO_BUILD)/route.odb $(ECO_BUILD)/route_slow.spef $(ECO_BUILD)/route_fast.spef \
  flow/berm_txa_eco/closure.tcl $(SDC_berm_txa) constraints/berm_txa.shift.sdc $$(call block_tcl,berm_txa) $(LIB_TCL))
	$(call level_env,berm_txa) FLOW_BUILD=$(ECO_BUILD) \
	  $(PNR_RUN) flow/berm_txa_eco/closure.tcl 2>&1 | tee $(ECO_BUILD)/logs/closure.log

.PHONY: eco-plan eco-route
eco-plan: $(ECO_BUILD)/eco_plan.tcl
eco-route: $(ECO_BUILD)/final.odb

# Views of the ECO'd top: parasitics of each corner, constraints and GDS, by
# the released stages' scripts on the ECO's build folder
eco_env = $(call level_env,berm_txa) FLOW_BUILD=$(ECO_BUILD)

$(ECO_BUILD)/final_slow.spef $(ECO_BUILD)/final_typ.spef $(ECO_BUILD)/final_fast.spef &: \
  $$(call sums,$(ECO_BUILD)/final.odb $(LIB_TCL))
	$(eco_env) FLOW_EXTRACT_STAGE=final $(PNR_RUN) flow/lib/extract.tcl 2>&1 | tee $(ECO_BUILD)/logs/extract_final.log

$(ECO_BUILD)/final.sdc: $$(call sums,$(ECO_BUILD)/final.odb flow/lib/write_sdc.tcl)
	$(eco_env) $(PNR_RUN) flow/lib/write_sdc.tcl 2>&1 | tee $(ECO_BUILD)/logs/sdc.log

$(ECO_BUILD)/final.gds: $$(call sums,$(ECO_BUILD)/final.odb flow/lib/merge_gds.py $(MACRO_GDS_berm_txa))
	$(eco_env) FLOW_GDS_CELLS="$(CELL_GDS) $(MACRO_GDS_berm_txa)" FLOW_LAYER_TECH=$(LAYER_TECH) \
	  FLOW_DEF=$(ECO_BUILD)/final.def FLOW_GDS=$@ \
	  $(PYTHON_EXE) flow/lib/merge_gds.py 2>&1 | tee $(ECO_BUILD)/logs/gds.log

.PHONY: finish-berm_txa_eco
finish-berm_txa_eco: $(ECO_BUILD)/final.gds $(foreach corner,slow typ fast,$(ECO_BUILD)/final_$(corner).spef) \
  $(ECO_BUILD)/final.sdc $(ECO_BUILD)/reference.v

# The frozen table: the plan's bounds and the cells that the stage removed.
# The committed copy must equal the one built here.
$(ECO_BUILD)/frozen.toml: $(ECO_BUILD)/final.odb flow/berm_txa_eco/frozen_table.py
	python3 flow/berm_txa_eco/frozen_table.py --prediction $(ECO_BUILD)/eco_prediction.json \
	  --removed $(ECO_BUILD)/reports/eco.removed_cells.rpt --output $@

.PHONY: eco-frozen-table eco-frozen-check
eco-frozen-table: $(ECO_BUILD)/frozen.toml
	cp $< signoff/berm_txa_eco.frozen.toml

eco-frozen-check: $(ECO_BUILD)/frozen.toml
	@if cmp -s $(ECO_BUILD)/frozen.toml signoff/berm_txa_eco.frozen.toml; then \
	  echo "eco-frozen-check: signoff/berm_txa_eco.frozen.toml equals the one built"; \
	else \
	  diff $(ECO_BUILD)/frozen.toml signoff/berm_txa_eco.frozen.toml | head -20; \
	  echo "eco-frozen-check: signoff/berm_txa_eco.frozen.toml differs from the one built; run make eco-frozen-table"; \
	  exit 1; \
	fi

# Own checks of the ECO'd top, the released top's checks on the ECO's build
# folder, netlist, scan report and sign-off run
ECO_CHECKS := $(LAYOUT_CHECKS)/berm_txa_eco
ECO_SIGNOFF := $(BUILD)/signoff/berm_txa_eco
ECO_NETLIST := $(ECO_BUILD)/final.v
eco_clock_env = CLOCK_LEVEL=berm_txa_eco CLOCK_CORNER=$(1) CLOCK_MODE=$(2) CLOCK_REPORTS=$(ECO_CHECKS)/clock \
  CLOCK_LEFS="$(call check_kit_lefs,berm_txa)" CLOCK_LIBS="$(call corner_libs,berm_txa,$(1))" \
  CLOCK_DEF=$(ECO_BUILD)/final.def CLOCK_SPEF=$(ECO_BUILD)/final_$(VIEW_CORNER_$(1)).spef \
  CLOCK_SDC=constraints/berm_txa.$(2).sdc
eco_scan_reports = $(foreach offset,0 6 12 18,--report $(call scan_report,txa_order)@$(offset)) \
  --report $(ECO_BUILD)/reports/scan_chains.rpt

.PHONY: check-floorplan-berm_txa_eco rule-compliance-berm_txa_eco clock-figures-berm_txa_eco em-berm_txa_eco \
  tm2-spacing-berm_txa_eco flat-timing-berm_txa_eco scan-shift-berm_txa_eco xcheck-berm_txa_eco

check-floorplan-berm_txa_eco: $(ECO_BUILD)/final.odb $(PARTITION_LEF)
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --level berm_txa --def $(ECO_BUILD)/final.def \
	  $(floorplan_lefs_berm_txa)

rule-compliance-berm_txa_eco: $(ECO_BUILD)/final.odb $(BUILD)/txa_order/final.odb
	$(OPENROAD_PYTHON) scripts/rule_compliance.py --level berm_txa_eco --def $(ECO_BUILD)/final.def \
	  --sdc constraints/berm_txa.func.sdc --liberty $(KIT_CELL_LIB) $(call check_blocks_berm_txa,final) \
	  --report $(ECO_CHECKS)/rule_compliance.rpt

clock-figures-berm_txa_eco: $(ECO_BUILD)/final_slow.spef $(ECO_BUILD)/final_fast.spef
	@failed=0; $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),$(call eco_clock_env,$(corner),$(mode)) \
	  $(PNR_RUN) scripts/clock_figures.tcl || failed=$$((failed + 1));)) \
	  echo "clock figures berm_txa_eco: $$failed of the corner and mode runs failed"; [ $$failed -eq 0 ]

em-berm_txa_eco:
	$(OPENROAD_PYTHON) scripts/em_check.py --level berm_txa_eco --signoff $(ECO_SIGNOFF) \
	  --def $(ECO_BUILD)/final.def --lef $(PARTITION_LEF) --report $(ECO_CHECKS)/em.rpt

tm2-spacing-berm_txa_eco: $(ECO_BUILD)/final.gds
	$(PYTHON_EXE) scripts/tm2_spacing.py --gds $< --report $(ECO_CHECKS)/tm2_spacing.rpt

flat-timing-berm_txa_eco:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_SIGNOFF=$(ECO_SIGNOFF)

scan-shift-berm_txa_eco: $(ECO_BUILD)/final.odb
	python3 scripts/scan_shift.py --level berm_txa --design designs/berm_txa_eco.json --netlist $(ECO_NETLIST) \
	  $(foreach file,$(scan_sources_berm_txa),--source $(file)) $(eco_scan_reports) \
	  --hold scan_en=1 --hold test_mode=1 --simulate "$(SIM_CHECK)" --work $(CHECKS_SIM_BUILD)/scan_shift/berm_txa_eco

xcheck-berm_txa_eco: $(ECO_BUILD)/final.odb
	@failed=""; \
	python3 scripts/xcheck.py --label rtl $(foreach file,$(ECO_RTL) $(CELL_MODELS) $(SRAM_MODELS_berm_txa),--source $(file)) \
	  --simulate "$(SIM_CHECK)" --work $(CHECKS_SIM_BUILD)/xcheck/eco_rtl || failed="$$failed rtl"; \
	python3 scripts/xcheck.py --label netlist $(foreach file,$(ECO_NETLIST) $(call check_netlist,txa_order) \
	  $(CELL_MODELS) $(SRAM_MODELS_berm_txa),--source $(file)) \
	  --simulate "$(SIM_CHECK)" --work $(CHECKS_SIM_BUILD)/xcheck/eco_netlist || failed="$$failed netlist"; \
	if [ -n "$$failed" ]; then echo "XCHECK FAIL berm_txa_eco:$$failed"; exit 1; fi; \
	echo "XCHECK PASS berm_txa_eco: rtl netlist"

# Own checks of the ECO, in the order that make signoff runs them
SIGNOFF_CHECKS_berm_txa_eco := eco-frozen-check check-floorplan-berm_txa_eco rule-compliance-berm_txa_eco \
  clock-figures-berm_txa_eco em-berm_txa_eco tm2-spacing-berm_txa_eco flat-timing-berm_txa_eco \
  scan-shift-berm_txa_eco xcheck-berm_txa_eco equiv-berm_txa_eco eco-tests

# Picture of the touched area, copied into doc/images by doc-pictures
$(ECO_BUILD)/eco_area_picture.png: $(ECO_BUILD)/final.odb flow/pictures/eco_area.tcl flow/pictures/new_cells.py
	rm -f $@
	python3 flow/pictures/new_cells.py --start $(BUILD)/berm_txa/final.def --final $(ECO_BUILD)/final.def \
	  --output $(ECO_BUILD)/reports/eco_picture_cells.txt
	$(eco_env) FLOW_PICTURE_DEF=$(ECO_BUILD)/final.def FLOW_PICTURE=$@ \
	  FLOW_PICTURE_CELLS=$(ECO_BUILD)/reports/eco_picture_cells.txt FLOW_PICTURE_WIDTH=800 \
	  FLOW_PICTURE_COMMIT="$(PICTURE_COMMIT)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/pictures/eco_area.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco_picture.log
	test -s $@

.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/eco_area_picture.png
	cp $< doc/images/berm_txa_eco_area.png
