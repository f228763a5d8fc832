# Floorplan and routed pictures of each level, and the top's clock tree

PICTURE_LEVELS := txa_order berm_txa
FLOORPLAN_PICTURE_WIDTH := 800
ROUTED_PICTURE_WIDTH_txa_order := 400
ROUTED_PICTURE_WIDTH_berm_txa := 800
CLOCK_TREE_PICTURE_WIDTH := 1000

# The commit is read once, when make starts, so that the pictures copied into
# doc/images don't mark those drawn after them as dirty.
PICTURE_COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null)$(if $(shell git status --porcelain --untracked-files=no 2>/dev/null),-dirty)

.PHONY: doc-pictures spares-pictures clock-tree-picture $(addprefix floorplan-picture-,$(PICTURE_LEVELS)) \
  $(addprefix routed-picture-,$(PICTURE_LEVELS)) $(addprefix spares-picture-,$(PICTURE_LEVELS))
$(foreach level,$(PICTURE_LEVELS),$(eval floorplan-picture-$(level): $(BUILD)/$(level)/floorplan_picture.png))
$(foreach level,$(PICTURE_LEVELS),$(eval routed-picture-$(level): $(BUILD)/$(level)/routed_picture.png))
$(foreach level,$(PICTURE_LEVELS),$(eval spares-picture-$(level): $(BUILD)/$(level)/spares_picture.png))

# Floorplan: macros, regions, blockages, placed cells and pins from the placed
# DEF, the bands from the floorplan DEF, and at the top the SRAMs inside the
# partitions from the partition's placed DEF
picture_blocks_txa_order :=
picture_blocks_berm_txa := --block txa_order=$(BUILD)/txa_order/place.def

$(BUILD)/%/floorplan_picture.png: $(BUILD)/%/floorplan.odb $(BUILD)/%/place.odb flow/pictures/floorplan.py \
  $$(if $$(filter berm_txa,$$*),$(BUILD)/txa_order/place.odb)
	$(OPENROAD_PYTHON) flow/pictures/floorplan.py --level $* \
	  --def $(BUILD)/$*/place.def --floorplan-def $(BUILD)/$*/floorplan.def \
	  $(addprefix --lef ,$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(MACRO_LEFS_$*) $(LAYOUT_LEFS_$*)) $(picture_blocks_$*) \
	  --commit "$(PICTURE_COMMIT)" --width $(FLOORPLAN_PICTURE_WIDTH) --output $@ 2>&1 | tee $(@D)/logs/floorplan_picture.log

# Routed layout, drawn by the GUI of OpenROAD, which ends with status 0 even
# after an error, so the rule checks that the picture was written.
$(BUILD)/%/routed_picture.png: $(BUILD)/%/final.odb flow/pictures/routed.tcl
	rm -f $@
	$(call level_env,$*) FLOW_PICTURE_DEF=$(BUILD)/$*/final.def FLOW_PICTURE=$@ \
	  FLOW_PICTURE_WIDTH=$(ROUTED_PICTURE_WIDTH_$*) FLOW_PICTURE_COMMIT="$(PICTURE_COMMIT)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/pictures/routed.tcl 2>&1 | tee $(@D)/logs/routed_picture.log
	test -s $@

# Clock tree of the top: the core_clk trunk as routed, drawn over the
# floorplan with the bands of the floorplan DEF
clock-tree-picture: $(BUILD)/berm_txa/clock_tree_picture.png

$(BUILD)/berm_txa/clock_tree_picture.png: $(BUILD)/berm_txa/final.odb $(BUILD)/berm_txa/floorplan.odb \
  flow/pictures/clock_tree.py
	$(OPENROAD_PYTHON) flow/pictures/clock_tree.py --def $(BUILD)/berm_txa/final.def \
	  --floorplan-def $(BUILD)/berm_txa/floorplan.def \
	  $(addprefix --lef ,$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(MACRO_LEFS_berm_txa) $(LAYOUT_LEFS_berm_txa)) \
	  --clock core_clk --commit "$(PICTURE_COMMIT)" --width $(CLOCK_TREE_PICTURE_WIDTH) --output $@ 2>&1 \
	  | tee $(@D)/logs/clock_tree_picture.log

# Pictures of the documents, copied into doc/images to be committed
doc-pictures: $(foreach level,$(PICTURE_LEVELS),$(BUILD)/$(level)/floorplan_picture.png $(BUILD)/$(level)/routed_picture.png) \
  $(BUILD)/berm_txa/clock_tree_picture.png
	cp $(BUILD)/txa_order/floorplan_picture.png doc/images/txa_order_floorplan.png
	cp $(BUILD)/berm_txa/floorplan_picture.png doc/images/berm_txa_floorplan.png
	cp $(BUILD)/txa_order/routed_picture.png doc/images/txa_order_routed.png
	cp $(BUILD)/berm_txa/routed_picture.png doc/images/berm_txa_routed.png
	cp $(BUILD)/berm_txa/clock_tree_picture.png doc/images/berm_txa_clock_tree.png

# Final layout without wiring, with the spare cells highlighted, checked
# for the same reason as the routed picture
SPARES_PICTURE_WIDTH_txa_order := 500
SPARES_PICTURE_WIDTH_berm_txa := 1200

$(BUILD)/%/spares_picture.png: $(BUILD)/%/final.odb flow/pictures/spares.tcl
	rm -f $@
	$(call level_env,$*) FLOW_PICTURE_DEF=$(BUILD)/$*/final.def FLOW_PICTURE=$@ \
	  FLOW_PICTURE_WIDTH=$(SPARES_PICTURE_WIDTH_$*) FLOW_PICTURE_COMMIT="$(PICTURE_COMMIT)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/pictures/spares.tcl 2>&1 | tee $(@D)/logs/spares_picture.log
	test -s $@

# Spare-cell pictures of both levels, copied into doc/images to be committed
spares-pictures: $(foreach level,$(PICTURE_LEVELS),$(BUILD)/$(level)/spares_picture.png)
	cp $(BUILD)/txa_order/spares_picture.png doc/images/txa_order_spares.png
	cp $(BUILD)/berm_txa/spares_picture.png doc/images/berm_txa_spares.png
