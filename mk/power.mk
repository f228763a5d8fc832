# Power by unit and kind, and register activity, of a sign-off run

# Builds whose sign-off runs are read, and where the tables go
POWER_SPLIT_RUN ?= $(BUILD)
POWER_REPORTS ?= $(BUILD)/power
POWER_LEVELS := txa_order berm_txa

power_inputs = --signoff $(POWER_SPLIT_RUN)/signoff/$(1) --netlist $(POWER_SPLIT_RUN)/$(1)/final.v \
  --spare-prefix $(shell sed -n 's/^set spare_prefix //p' flow/$(1)/setup.tcl)

# The top's partition copies are checked against the partition's run, and the
# partition's run is named against the top's
power_other_berm_txa = --partition-signoff $(POWER_SPLIT_RUN)/signoff/txa_order
power_other_txa_order = --top-signoff $(POWER_SPLIT_RUN)/signoff/berm_txa
power_split_other_berm_txa = $(power_other_berm_txa)
power_split_other_txa_order =

.PHONY: power-split-bad-input

# The targets build nothing, so the sign-off runs must exist
define power_targets
.PHONY: power-split-$(1) register-activity-$(1)
power-split-$(1):
	@mkdir -p $(POWER_REPORTS)
	python3 scripts/power_split.py $$(call power_inputs,$(1)) $$(power_split_other_$(1)) \
	  | tee $(POWER_REPORTS)/$(1)_split.txt

register-activity-$(1):
	@mkdir -p $(POWER_REPORTS)
	python3 scripts/register_activity.py $$(call power_inputs,$(1)) $$(power_other_$(1)) \
	  | tee $(POWER_REPORTS)/$(1)_activity.txt
endef
$(foreach level,$(POWER_LEVELS),$(eval $(call power_targets,$(level))))

power-split-bad-input:
	@mkdir -p $(POWER_REPORTS)
	python3 scripts/power_split_bad_input.py | tee $(POWER_REPORTS)/bad_input.txt
