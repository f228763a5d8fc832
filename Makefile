# Berm-TXA build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

THREADS ?= 4
BUILD := build

include tools/tools.mk
include mk/ci.mk
include tools/equiv.mk tools/checks_sim.mk
include mk/checks_sim.mk
include mk/checks_layout.mk
include mk/pictures.mk

.DEFAULT_GOAL := all

# Kit
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_DIR := $(KIT)/sg13g2_sram
export KIT_TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export KIT_CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
# Standard-cell timing: the kit's own Liberty files (libs.ref, revision 0.1.4,
# November 2025), which the chip is timed with and which the sign-off
# configurations name for each corner. Every step that times or sizes cells
# reads them from here. Releases up to 1.3 read the flow platform's older copy
# (revision 0.1.3), 2 to 4% faster (run record "Timing libraries of release
# 1.3"). The extraction rules and the RC script stay the platform's.
CELL_LIB_DIR := $(KIT)/sg13g2_stdcell/lib
export KIT_CELL_LIB := $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
export KIT_RC_SCRIPT := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
export KIT_RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
PYTHON_EXE ?= /opt/eda/bin/python

SRAM_256X32 := RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_64X64 := RM_IHPSG13_1P_64x64_c2_bm_bist
sram_lef = $(SRAM_DIR)/lef/$(1).lef
sram_lib = $(SRAM_DIR)/lib/$(1)_slow_1p08V_125C.lib
sram_gds = $(SRAM_DIR)/gds/$(1).gds
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
LAYER_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt

# Timing corners: the kit's file suffixes and the names of the partition's views
CORNERS := slow typical fast
CELL_CORNER_slow := slow_1p08V_125C
CELL_CORNER_typical := typ_1p20V_25C
CELL_CORNER_fast := fast_1p32V_m40C
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typical := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C
VIEW_CORNER_slow := slow
VIEW_CORNER_typical := typ
VIEW_CORNER_fast := fast
cell_corner_lib = $(CELL_LIB_DIR)/sg13g2_stdcell_$(CELL_CORNER_$(1)).lib
sram_corner_lib = $(SRAM_DIR)/lib/$(1)_$(SRAM_CORNER_$(2)).lib
partition_lib = $(BUILD)/txa_order/txa_order_$(VIEW_CORNER_$(1)).lib

# Cells that synthesis must not pick: scan flops come from the flow, clock
# gates from the wrappers and delay cells from hold repair.
export FLOW_SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold \
  sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*

# RTL, package first
RTL := rtl/berm_txa_pkg.sv $(sort $(filter-out rtl/berm_txa_pkg.sv,$(wildcard rtl/*.sv)))

# Partition
RTL_txa_order ?= rtl/berm_txa_pkg.sv rtl/txa_sram_256x32.sv rtl/txa_clock_gate.sv rtl/txa_booth_rows.sv \
  rtl/txa_cmul.sv rtl/txa_tap.sv rtl/txa_tap_sum.sv rtl/txa_basis_buffer.sv rtl/txa_order_seq.sv \
  rtl/txa_snapshot.sv rtl/txa_order.sv
SDC_txa_order ?= constraints/txa_order.func.sdc
MACROS_txa_order := $(SRAM_256X32)
MACRO_LEFS_txa_order := $(call sram_lef,$(SRAM_256X32))
MACRO_LIBS_txa_order := $(call sram_lib,$(SRAM_256X32))
MACRO_GDS_txa_order := $(call sram_gds,$(SRAM_256X32))

# Top level, with the partition as a hardened block
RTL_berm_txa ?= $(RTL)
SDC_berm_txa ?= constraints/berm_txa.func.sdc
BLACKBOX_berm_txa := txa_order
PARTITION_LEF := $(BUILD)/txa_order/txa_order.lef
PARTITION_LIBS := $(foreach corner,$(CORNERS),$(call partition_lib,$(corner)))
PARTITION_VIEWS := $(PARTITION_LEF) $(PARTITION_LIBS)
MACROS_berm_txa := $(SRAM_256X32) $(SRAM_64X64)
MACRO_LEFS_berm_txa := $(call sram_lef,$(SRAM_256X32)) $(call sram_lef,$(SRAM_64X64))
MACRO_LIBS_berm_txa := $(call sram_lib,$(SRAM_256X32)) $(call sram_lib,$(SRAM_64X64))
MACRO_GDS_berm_txa := $(call sram_gds,$(SRAM_256X32)) $(call sram_gds,$(SRAM_64X64)) $(BUILD)/txa_order/final.gds
LAYOUT_LEFS_berm_txa := $(PARTITION_LEF)
LAYOUT_LIBS_berm_txa := $(call partition_lib,slow)
LAYOUT_CORNER_LIBS_berm_txa = $(call partition_lib,$(1))

# Every timing view of one level at one corner: cells, SRAMs, partitions
corner_libs = $(call cell_corner_lib,$(2)) \
  $(foreach macro,$(MACROS_$(1)),$(call sram_corner_lib,$(macro),$(2))) \
  $(call LAYOUT_CORNER_LIBS_$(1),$(2))

# Every Liberty file that the flow reads, standard cells and SRAMs at every
# corner. They are inputs of synthesis, of every layout stage and of the
# partition's views, so that a change of library redoes the build from
# synthesis, as a change of RTL does.
STAGE_LIBS := $(foreach corner,$(CORNERS),$(call cell_corner_lib,$(corner)) \
  $(foreach macro,$(SRAM_256X32) $(SRAM_64X64),$(call sram_corner_lib,$(macro),$(corner))))

# Picture scales, in microns per pixel
PICTURE_RESOLUTION_txa_order := 1.2
PICTURE_RESOLUTION_berm_txa := 2.0

# Environment of every step of one level
level_env = FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_SDC=$(SDC_$(1)) \
  FLOW_RTL="$(RTL_$(1))" FLOW_BLACKBOX="$(BLACKBOX_$(1))" \
  FLOW_MACRO_LEFS="$(MACRO_LEFS_$(1))" FLOW_MACRO_LIBS="$(MACRO_LIBS_$(1))" \
  FLOW_LAYOUT_LEFS="$(LAYOUT_LEFS_$(1))" FLOW_LAYOUT_LIBS="$(LAYOUT_LIBS_$(1))" \
  FLOW_LIBS_SLOW="$(call corner_libs,$(1),slow)" FLOW_LIBS_TYPICAL="$(call corner_libs,$(1),typical)" \
  FLOW_LIBS_FAST="$(call corner_libs,$(1),fast)" THREADS=$(THREADS) FLOW_PNR_RUN="$(PNR_RUN)"

# Stage scripts, with the hooks that they source, and the block files that
# each one reads. The timing-view script is left out, because only the views
# read it, and a change to it must not redo every stage.
VIEW_TCL := flow/lib/timing_view.tcl
LIB_TCL := $(filter-out flow/lib/picture.tcl flow/lib/count_cells.tcl flow/lib/top_abstract.tcl $(VIEW_TCL), \
  $(wildcard flow/lib/*.tcl)) $(wildcard $(FLOW_HOOKS)/*.tcl)
block_tcl = flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/clock.tcl $(wildcard flow/$(1)/clock_tree.tcl)

# Content stamps. A stage depends on the stamps of its inputs, and a stamp
# is rewritten only when its file's checksum changes, so a stage is redone
# when the content of an input changes and not when only its date does.
SUMS := $(BUILD)/.sums
sums = $(foreach file,$(1),$(SUMS)/$(patsubst /%,root/%,$(file)).md5)
define write_sum
@mkdir -p $(@D)
@sum=$$(md5sum < $<); if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo "$$sum" > $@; fi
endef

$(SUMS)/root/%.md5: /% FORCE
	$(write_sum)

$(SUMS)/%.md5: % FORCE
	$(write_sum)

.PHONY: FORCE
FORCE:

.PHONY: all synth floorplan scan place cts route eco finish views pictures counts abstract clean-level
all: finish pictures counts

synth: $(BUILD)/txa_order/synth.v $(BUILD)/berm_txa/synth.v
floorplan: $(BUILD)/txa_order/floorplan.odb $(BUILD)/berm_txa/floorplan.odb
scan: $(BUILD)/txa_order/scan.odb $(BUILD)/berm_txa/scan.odb
place: $(BUILD)/txa_order/place.odb $(BUILD)/berm_txa/place.odb
cts: $(BUILD)/txa_order/cts.odb $(BUILD)/berm_txa/cts.odb
route: $(BUILD)/txa_order/route.odb $(BUILD)/berm_txa/route.odb
eco: $(BUILD)/txa_order/final.odb $(BUILD)/berm_txa/final.odb
finish: finish-txa_order finish-berm_txa
pictures: $(BUILD)/txa_order/place.png $(BUILD)/berm_txa/place.png $(BUILD)/txa_order/final.png $(BUILD)/berm_txa/final.png
abstract views: $(PARTITION_VIEWS)
counts: $(BUILD)/cell_counts.txt

# Per-level shorthands: make synth-txa_order, route-berm_txa and so on
synth-%: $(BUILD)/%/synth.v ;
floorplan-%: $(BUILD)/%/floorplan.odb ;
scan-%: $(BUILD)/%/scan.odb ;
place-%: $(BUILD)/%/place.odb ;
cts-%: $(BUILD)/%/cts.odb ;
route-%: $(BUILD)/%/route.odb ;
eco-%: $(BUILD)/%/final.odb ;
finish-%: $(BUILD)/%/final.gds $$(foreach corner,$$(CORNERS),$(BUILD)/%/final_$$(VIEW_CORNER_$$(corner)).spef) \
  $(BUILD)/%/final.sdc $$(if $$(filter txa_order,$$*),$$(PARTITION_VIEWS)) ;
picture-%: $(BUILD)/%/place.png $(BUILD)/%/final.png ;

# Synthesis
$(BUILD)/%/synth.v: $$(call sums,$$(RTL_$$*) $$(SDC_$$*) $(SYNTH_SCRIPT) $(STAGE_LIBS))
	@mkdir -p $(@D)/reports $(@D)/logs
	$(call level_env,$*) $(SYNTH_RUN) 2>&1 | tee $(@D)/logs/synth.log

# Cell counts of both levels against the planned size
$(BUILD)/cell_counts.txt: $(BUILD)/txa_order/synth.v $(BUILD)/berm_txa/synth.v flow/lib/count_cells.tcl
	FLOW_BUILD=$(BUILD) THREADS=1 FLOW_MACRO_LIBS="$(MACRO_LIBS_berm_txa)" \
	  $(PNR_RUN) flow/lib/count_cells.tcl 2>&1 | tee $(BUILD)/cell_counts.log

# Floorplan, grid and pins
$(BUILD)/%/floorplan.odb: $$(call sums,$(BUILD)/$$*/synth.v $$(SDC_$$*) $$(LAYOUT_LEFS_$$*) $$(LAYOUT_LIBS_$$*) \
  $$(call block_tcl,$$*) $(LIB_TCL) $(STAGE_LIBS))
	$(call level_env,$*) $(PNR_RUN) flow/lib/floorplan.tcl 2>&1 | tee $(@D)/logs/floorplan.log

# Scan flops in place of plain ones
$(BUILD)/%/scan.odb: $$(call sums,$(BUILD)/$$*/floorplan.odb $(LIB_TCL) $(STAGE_LIBS))
	$(call level_env,$*) $(PNR_RUN) flow/lib/scan.tcl 2>&1 | tee $(@D)/logs/scan.log

# Placement, with the chains stitched after global placement
$(BUILD)/%/place.odb: $$(call sums,$(BUILD)/$$*/scan.odb $$(SDC_$$*) $$(LAYOUT_LIBS_$$*) $$(call block_tcl,$$*) $(LIB_TCL) $(STAGE_LIBS))
	$(call level_env,$*) $(PNR_RUN) flow/lib/place.tcl 2>&1 | tee $(@D)/logs/place.log

# Clock trees, with timing repair at the slow and fast corners
$(BUILD)/%/cts.odb: $$(call sums,$(BUILD)/$$*/place.odb $$(SDC_$$*) $$(call block_tcl,$$*) $(LIB_TCL) $(STAGE_LIBS) \
  $$(foreach corner,$$(CORNERS),$$(call LAYOUT_CORNER_LIBS_$$*,$$(corner))))
	$(call level_env,$*) $(PNR_RUN) flow/lib/cts.tcl 2>&1 | tee $(@D)/logs/cts.log

# Global and detailed routing, antenna repair and fill
$(BUILD)/%/route.odb: $$(call sums,$(BUILD)/$$*/cts.odb $$(call block_tcl,$$*) $(LIB_TCL) $(STAGE_LIBS))
	$(call level_env,$*) $(PNR_RUN) flow/lib/route.tcl 2>&1 | tee $(@D)/logs/route.log

# Parasitics of the routed design, for the ECO stage
$(BUILD)/%/route_slow.spef $(BUILD)/%/route_typ.spef $(BUILD)/%/route_fast.spef &: \
  $$(call sums,$(BUILD)/$$*/route.odb $(LIB_TCL) $(STAGE_LIBS))
	$(call level_env,$*) FLOW_EXTRACT_STAGE=route $(PNR_RUN) flow/lib/extract.tcl 2>&1 | tee $(@D)/logs/extract_route.log

# Last repairs on the routed design, which writes the final database
$(BUILD)/%/final.odb: $$(call sums,$(BUILD)/$$*/route.odb $(BUILD)/$$*/route_slow.spef $(BUILD)/$$*/route_fast.spef \
  flow/$$*/eco.tcl $$(call block_tcl,$$*) $(LIB_TCL) $(STAGE_LIBS))
	$(call level_env,$*) $(PNR_RUN) flow/lib/eco.tcl 2>&1 | tee $(@D)/logs/eco.log

# Parasitics of the final design, one file for each corner
$(BUILD)/%/final_slow.spef $(BUILD)/%/final_typ.spef $(BUILD)/%/final_fast.spef &: \
  $$(call sums,$(BUILD)/$$*/final.odb $(LIB_TCL) $(STAGE_LIBS))
	$(call level_env,$*) FLOW_EXTRACT_STAGE=final $(PNR_RUN) flow/lib/extract.tcl 2>&1 | tee $(@D)/logs/extract_final.log

# Constraints of the final design as the router read them
$(BUILD)/%/final.sdc: $$(call sums,$(BUILD)/$$*/final.odb flow/lib/write_sdc.tcl)
	$(call level_env,$*) $(PNR_RUN) flow/lib/write_sdc.tcl 2>&1 | tee $(@D)/logs/sdc.log

# GDS: the final DEF merged with the layouts of the kit's cells, the SRAMs and
# the partitions, by KLayout
$(BUILD)/%/final.gds: $$(call sums,$(BUILD)/$$*/final.odb flow/lib/merge_gds.py $$(MACRO_GDS_$$*))
	$(call level_env,$*) FLOW_GDS_CELLS="$(CELL_GDS) $(MACRO_GDS_$*)" FLOW_LAYER_TECH=$(LAYER_TECH) \
	  FLOW_DEF=$(@D)/final.def FLOW_GDS=$@ \
	  $(PYTHON_EXE) flow/lib/merge_gds.py 2>&1 | tee $(@D)/logs/gds.log

# Partition views for the top level: the LEF abstract, and a timing view of
# each corner, written in a session of its own so that no corner's delays
# leak into another's view
$(PARTITION_LEF): $(call sums,$(BUILD)/txa_order/final.odb $(LIB_TCL) $(STAGE_LIBS))
	$(call level_env,txa_order) $(PNR_RUN) flow/lib/abstract.tcl 2>&1 | tee $(BUILD)/txa_order/logs/abstract.log

$(BUILD)/txa_order/txa_order_%.lib: $$(call sums,$(BUILD)/txa_order/final.odb $(BUILD)/txa_order/final_$$*.spef \
  $(SDC_txa_order) $(LIB_TCL) $(STAGE_LIBS) $(VIEW_TCL))
	$(call level_env,txa_order) FLOW_VIEW_CORNER=$* $(PNR_RUN) flow/lib/timing_view.tcl 2>&1 | tee $(BUILD)/txa_order/logs/view_$*.log

# Layout pictures, drawn by OpenROAD from the DEF
$(BUILD)/%/place.png $(BUILD)/%/final.png: $(BUILD)/%/$$(basename $$(@F)).odb flow/lib/picture.tcl
	$(call level_env,$*) FLOW_PICTURE_DEF=$(BUILD)/$*/$(basename $(@F)).def FLOW_PICTURE=$@ \
	  FLOW_PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$*) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/picture.tcl 2>&1 | tee $(@D)/logs/picture.log

# Content stamps of every stage input, as explicit rules. Make uses an
# implicit rule at most once in a chain, so a stamp of a file that is itself
# built by a stage needs a rule of its own for a build from an empty folder.
stage_inputs = $(RTL_$(1)) $(SDC_$(1)) $(BUILD)/$(1)/synth.v $(LAYOUT_LEFS_$(1)) $(LAYOUT_LIBS_$(1)) \
  $(call block_tcl,$(1)) flow/$(1)/eco.tcl $(MACRO_GDS_$(1)) \
  $(foreach corner,$(CORNERS),$(call LAYOUT_CORNER_LIBS_$(1),$(corner))) \
  $(foreach stage,floorplan scan place cts route final,$(BUILD)/$(1)/$(stage).odb) \
  $(foreach corner,slow typ fast,$(BUILD)/$(1)/route_$(corner).spef $(BUILD)/$(1)/final_$(corner).spef)
SUM_FILES := $(sort $(foreach level,txa_order berm_txa,$(call stage_inputs,$(level))) \
  $(SYNTH_SCRIPT) $(STAGE_LIBS) $(LIB_TCL) $(VIEW_TCL) flow/lib/merge_gds.py flow/lib/write_sdc.tcl $(PARTITION_VIEWS))

$(call sums,$(filter-out /%,$(SUM_FILES))): $(SUMS)/%.md5: % FORCE
	$(write_sum)

$(call sums,$(filter /%,$(SUM_FILES))): $(SUMS)/root/%.md5: /% FORCE
	$(write_sum)

# Remove one level's build: make clean-level LEVEL=txa_order
clean-level:
	rm -rf $(BUILD)/$(LEVEL)

# Sign-off of every level, hand-off views and the testbench's proofs, which
# read the definitions above
include mk/signoff.mk
include mk/proofs.mk
include mk/proofs_gating.mk
include mk/proofs_skid.mk
include mk/power.mk
