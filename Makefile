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

# Kit
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_DIR := $(KIT)/sg13g2_sram
export KIT_TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export KIT_CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export KIT_CELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export KIT_RC_SCRIPT := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

SRAM_256X32 := RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_64X64 := RM_IHPSG13_1P_64x64_c2_bm_bist
sram_lef = $(SRAM_DIR)/lef/$(1).lef
sram_lib = $(SRAM_DIR)/lib/$(1)_slow_1p08V_125C.lib

# Cells that synthesis must not pick: scan flops come from the flow, clock
# gates from the wrappers and delay cells from hold repair.
export FLOW_SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold \
  sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*

# RTL, package first
RTL := rtl/berm_txa_pkg.sv $(sort $(filter-out rtl/berm_txa_pkg.sv,$(wildcard rtl/*.sv)))

# Partition
RTL_txa_order ?= $(RTL)
SDC_txa_order ?= constraints/txa_order.func.sdc
MACRO_LEFS_txa_order := $(call sram_lef,$(SRAM_256X32))
MACRO_LIBS_txa_order := $(call sram_lib,$(SRAM_256X32))

# Top level, with the partition as a hardened block
RTL_berm_txa ?= $(RTL)
SDC_berm_txa ?= constraints/berm_txa.func.sdc
BLACKBOX_berm_txa := txa_order
PARTITION_VIEWS := $(BUILD)/txa_order/txa_order.lef $(BUILD)/txa_order/txa_order_slow.lib
MACRO_LEFS_berm_txa := $(call sram_lef,$(SRAM_256X32)) $(call sram_lef,$(SRAM_64X64))
MACRO_LIBS_berm_txa := $(call sram_lib,$(SRAM_256X32)) $(call sram_lib,$(SRAM_64X64))
LAYOUT_LEFS_berm_txa := $(BUILD)/txa_order/txa_order.lef
LAYOUT_LIBS_berm_txa := $(BUILD)/txa_order/txa_order_slow.lib

# Picture scales, in microns per pixel
PICTURE_RESOLUTION_txa_order := 0.8
PICTURE_RESOLUTION_berm_txa := 2.0

# Environment of every step of one level
level_env = FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_SDC=$(SDC_$(1)) \
  FLOW_RTL="$(RTL_$(1))" FLOW_BLACKBOX="$(BLACKBOX_$(1))" \
  FLOW_MACRO_LEFS="$(MACRO_LEFS_$(1))" FLOW_MACRO_LIBS="$(MACRO_LIBS_$(1))" \
  FLOW_LAYOUT_LEFS="$(LAYOUT_LEFS_$(1))" FLOW_LAYOUT_LIBS="$(LAYOUT_LIBS_$(1))" \
  THREADS=$(THREADS)

# Stage scripts and the block files that each one reads
LIB_TCL := $(filter-out flow/lib/picture.tcl flow/lib/count_cells.tcl,$(wildcard flow/lib/*.tcl))
block_tcl = flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/clock.tcl

.PHONY: all synth floorplan scan place pictures counts abstract clean-level
all: place pictures counts

synth: $(BUILD)/txa_order/synth.v $(BUILD)/berm_txa/synth.v
floorplan: $(BUILD)/txa_order/floorplan.odb $(BUILD)/berm_txa/floorplan.odb
scan: $(BUILD)/txa_order/scan.odb $(BUILD)/berm_txa/scan.odb
place: $(BUILD)/txa_order/place.odb $(BUILD)/berm_txa/place.odb
pictures: $(BUILD)/txa_order/place.png $(BUILD)/berm_txa/place.png
abstract: $(PARTITION_VIEWS)
counts: $(BUILD)/cell_counts.txt

# Per-level shorthands: make synth-txa_order, place-berm_txa and so on
synth-%: $(BUILD)/%/synth.v ;
floorplan-%: $(BUILD)/%/floorplan.odb ;
scan-%: $(BUILD)/%/scan.odb ;
place-%: $(BUILD)/%/place.odb ;
picture-%: $(BUILD)/%/place.png ;

# Synthesis
$(BUILD)/%/synth.v: $$(RTL_$$*) $$(SDC_$$*) $(SYNTH_SCRIPT)
	@mkdir -p $(@D)/reports $(@D)/logs
	$(call level_env,$*) $(SYNTH_RUN) 2>&1 | tee $(@D)/logs/synth.log

# Cell counts of both levels against the planned size
$(BUILD)/cell_counts.txt: $(BUILD)/txa_order/synth.v $(BUILD)/berm_txa/synth.v flow/lib/count_cells.tcl
	FLOW_BUILD=$(BUILD) THREADS=1 FLOW_MACRO_LIBS="$(MACRO_LIBS_berm_txa)" \
	  $(PNR_RUN) flow/lib/count_cells.tcl 2>&1 | tee $(BUILD)/cell_counts.log

# Floorplan, grid and pins
$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth.v $$(SDC_$$*) $$(LAYOUT_LEFS_$$*) $$(call block_tcl,$$*) $(LIB_TCL)
	$(call level_env,$*) $(PNR_RUN) flow/lib/floorplan.tcl 2>&1 | tee $(@D)/logs/floorplan.log

# Scan flops in place of plain ones
$(BUILD)/%/scan.odb: $(BUILD)/%/floorplan.odb $(LIB_TCL)
	$(call level_env,$*) $(PNR_RUN) flow/lib/scan.tcl 2>&1 | tee $(@D)/logs/scan.log

# Placement, with the chains stitched after global placement
$(BUILD)/%/place.odb: $(BUILD)/%/scan.odb $$(SDC_$$*) $$(LAYOUT_LIBS_$$*) $$(call block_tcl,$$*) $(LIB_TCL)
	$(call level_env,$*) $(PNR_RUN) flow/lib/place.tcl 2>&1 | tee $(@D)/logs/place.log

# Abstract of the placed partition for the top level
$(PARTITION_VIEWS) &: $(BUILD)/txa_order/place.odb $(SDC_txa_order) $(LIB_TCL)
	$(call level_env,txa_order) $(PNR_RUN) flow/lib/abstract.tcl 2>&1 | tee $(BUILD)/txa_order/logs/abstract.log

# Layout pictures, drawn by OpenROAD from the DEF
$(BUILD)/%/place.png: $(BUILD)/%/place.odb flow/lib/picture.tcl
	$(call level_env,$*) FLOW_PICTURE_DEF=$(BUILD)/$*/place.def FLOW_PICTURE=$@ \
	  FLOW_PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$*) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/picture.tcl 2>&1 | tee $(@D)/logs/picture.log

# Remove one level's build: make clean-level LEVEL=txa_order
clean-level:
	rm -rf $(BUILD)/$(LEVEL)
