# Views and hand-off of the four-lane derivative

# The views are built by the rules of the released views in the
# derivative's sub-make, under the revision name four, from its own
# constraints and over the drive and load range of the 1 GHz grade.
ifndef FOUR_MAKE
$(error four_lane/views.mk must be included after four_lane/four_lane.mk)
endif

FOUR_VIEWS_DIR := $(FOUR_DIR)/views
FOUR_HANDOFF_DIR := $(FOUR_DIR)/handoff
FOUR_MODE_SDC_DIR := $(FOUR_VIEWS_DIR)/sdc/modes
FOUR_RANGE_DRIVERS := HB1xp67_ASAP7_75t_R BUFx12f_ASAP7_75t_L
FOUR_RANGE_LOADS := 1 64
# A point outside the range, at which the derivative's models read optimistic
FOUR_RANGE_FAULT ?= INVxp33_ASAP7_75t_R-16fF

FOUR_VIEWS_MAKE = $(FOUR_MAKE) VIEWS_DIR=$(FOUR_VIEWS_DIR) HANDOFF_DIR=$(FOUR_HANDOFF_DIR) \
	VIEWS_REVISIONS=four VIEWS_SDC_SOURCE=constraints/$(TOP)_4lane.sdc \
	VIEWS_MODE_SDC_DIR=$(FOUR_MODE_SDC_DIR) VIEWS_RANGE_four=1 \
	WRAPPER_RANGE_DRIVERS="$(FOUR_RANGE_DRIVERS)" WRAPPER_RANGE_LOADS="$(FOUR_RANGE_LOADS)" \
	WRAPPER_RANGE_FAULT=$(FOUR_RANGE_FAULT)

.PHONY: four-lane-views four-lane-views-sdc four-lane-views-fault four-lane-handoff
four-lane-views-sdc: $(FOUR_MODE_SDC_DIR)/func.sdc $(FOUR_MODE_SDC_DIR)/shift.sdc

# Self-contained constraints of each mode
$(FOUR_MODE_SDC_DIR)/%.sdc: constraints/$(TOP)_4lane.sdc
	mkdir -p $(@D)
	{ echo "set ::sdc_mode $*"; cat $<; } > $@

four-lane-views: four-lane-views-sdc
	$(FOUR_VIEWS_MAKE) views check-views wrapper-timing wrapper-range

# Faults of the view checks on the derivative's own views
# Each runs in a sub-make of its own, because the pin fault clears the
# fault folder that the wrapper faults write into.
FOUR_VIEWS_FAULTS := check-views-fault-pin check-views-fault-corners check-views-fault-obstruction \
	wrapper-timing-fault-margin wrapper-timing-fault-budget wrapper-range-fault

four-lane-views-fault: four-lane-views-sdc
	@for fault in $(FOUR_VIEWS_FAULTS); do \
	    $(FOUR_VIEWS_MAKE) VIEWS_FAULT_REVISION=four VIEWS_FAULT_SDC_FILES=$(FOUR_MODE_SDC_DIR)/func.sdc \
	        VIEWS_FAULT_BUDGET_SOURCE=$(FOUR_MODE_SDC_DIR)/func.sdc $$fault || exit 1; \
	done
	@echo "four-lane-views-fault: $(words $(FOUR_VIEWS_FAULTS)) faults found on the derivative's views"

# Hand-off of the derivative, after its whole sign-off run
# The synthesized netlist and the list of the RTL files that synthesis read
# go in first, so that the manifest step hashes them with the rest. The
# routed netlist is the one of the views, which must equal the flow's.
four-lane-handoff: four-lane-views
	@echo "== synthesized netlist and RTL list of the four-lane derivative"
	cmp $(FOUR_FLOW_DIR)/6_final.v $(FOUR_VIEWS_DIR)/four/$(TOP).v
	mkdir -p $(FOUR_HANDOFF_DIR)/four/synth
	$(call copy_changed,$(FOUR_SYNTH_DIR)/$(TOP).v,$(FOUR_HANDOFF_DIR)/four/synth)

# List the RTL files from the synthesis stamp and check them against the copy
	grep '  $(FOUR_RTL_DIR)/' $(FOUR_SYNTH_DIR)/inputs.sha | sed 's|  $(FOUR_RTL_DIR)/|  |' \
		> $(FOUR_HANDOFF_DIR)/rtl_files.sha256.new
	[ "$$(wc -l < $(FOUR_HANDOFF_DIR)/rtl_files.sha256.new)" -eq $(words $(FOUR_RTL_FILES)) ]
	cd $(FOUR_RTL_DIR) && sha256sum --strict --quiet -c $(CURDIR)/$(FOUR_HANDOFF_DIR)/rtl_files.sha256.new
	grep -q '^ *parameter int LANES = $(FOUR_LANES)$$' $(FOUR_RTL_DIR)/$(TOP).sv
	cmp -s $(FOUR_HANDOFF_DIR)/rtl_files.sha256.new $(FOUR_HANDOFF_DIR)/rtl_files.sha256 \
		&& rm $(FOUR_HANDOFF_DIR)/rtl_files.sha256.new \
		|| mv $(FOUR_HANDOFF_DIR)/rtl_files.sha256.new $(FOUR_HANDOFF_DIR)/rtl_files.sha256

	$(FOUR_VIEWS_MAKE) handoff

# Check the package
	grep -qx 'lanes     $(FOUR_LANES)' $(FOUR_HANDOFF_DIR)/manifest.txt
	cd $(FOUR_HANDOFF_DIR) && sha256sum --strict --quiet -c SHA256SUMS
	@echo "four-lane-handoff: $$(wc -l < $(FOUR_HANDOFF_DIR)/SHA256SUMS) files in $(FOUR_HANDOFF_DIR)"
