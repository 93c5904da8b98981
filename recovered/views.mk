# Views and hand-off of the recovered derivative

# The views are built by the rules of the released views in the recovered
# sub-make, under the revision name recovered, from the derivative's
# constraints and over its drive and load range, so they differ from the
# derivative's only by the routed layout that they are written from.
ifndef RECOVERED_MAKE
$(error recovered/views.mk must be included after recovered/recovered.mk)
endif
ifndef FOUR_VIEWS_FAULTS
$(error recovered/views.mk must be included after four_lane/views.mk)
endif

RECOVERED_VIEWS_DIR := $(RECOVERED_DIR)/views
RECOVERED_HANDOFF_DIR := $(RECOVERED_DIR)/handoff
RECOVERED_MODE_SDC_DIR := $(RECOVERED_VIEWS_DIR)/sdc/modes
RECOVERED_REPORT := $(RECOVERED_SIGNOFF_DIR)/report.json
# Threads of each router session, fixed because the machine is shared
RECOVERED_VIEWS_THREADS := 4
# Manifest line that tells the package apart from the derivative's
RECOVERED_LAYOUT_LINE := clock tree, repair and routing rebuilt on the placement of the derivative

# Early cell delay derate of the constraints
# The recovered tree moves early clock-to-output arcs, which the first
# views of this layout read only 95% of, so the margin step moves them
# 1/0.95 as far.
RECOVERED_EARLY_DERATE := 0.95

RECOVERED_VIEWS_MAKE = $(RECOVERED_MAKE) PNR_THREADS=$(RECOVERED_VIEWS_THREADS) \
	VIEWS_DIR=$(RECOVERED_VIEWS_DIR) HANDOFF_DIR=$(RECOVERED_HANDOFF_DIR) \
	VIEWS_REVISIONS=recovered VIEWS_SDC_SOURCE=constraints/$(TOP)_4lane.sdc \
	VIEWS_MODE_SDC_DIR=$(RECOVERED_MODE_SDC_DIR) VIEWS_RANGE_recovered=1 VIEWS_EARLY_DERATE_recovered=$(RECOVERED_EARLY_DERATE) \
	VIEWS_FLOW_recovered=$(RECOVERED_FLOW_DIR) VIEWS_SIGNOFF_recovered=$(RECOVERED_CONFIG) \
	VIEWS_REPORT_recovered=$(RECOVERED_REPORT) HANDOFF_LAYOUT="$(RECOVERED_LAYOUT_LINE)" \
	WRAPPER_RANGE_DRIVERS="$(FOUR_RANGE_DRIVERS)" WRAPPER_RANGE_LOADS="$(FOUR_RANGE_LOADS)" \
	WRAPPER_RANGE_FAULT=$(FOUR_RANGE_FAULT)

.PHONY: recovered-views recovered-views-sdc recovered-views-fault recovered-handoff
recovered-views-sdc: $(RECOVERED_MODE_SDC_DIR)/func.sdc $(RECOVERED_MODE_SDC_DIR)/shift.sdc

# Self-contained constraints of each mode
$(RECOVERED_MODE_SDC_DIR)/%.sdc: constraints/$(TOP)_4lane.sdc
	mkdir -p $(@D)
	{ echo "set ::sdc_mode $*"; cat $<; } > $@

# The views do not build the layout, and stop when a file of its last stage
# is missing.
recovered-views: recovered-views-sdc
	$(RECOVERED_VIEWS_MAKE) views check-views wrapper-timing wrapper-range

# Faults of the view checks on the recovered views
# Each runs in a sub-make of its own, because the pin fault clears the
# fault folder that the wrapper faults write into.
recovered-views-fault: recovered-views-sdc
	@for fault in $(FOUR_VIEWS_FAULTS); do \
	    $(RECOVERED_VIEWS_MAKE) VIEWS_FAULT_REVISION=recovered VIEWS_FAULT_SDC_FILES=$(RECOVERED_MODE_SDC_DIR)/func.sdc \
	        VIEWS_FAULT_BUDGET_SOURCE=$(RECOVERED_MODE_SDC_DIR)/func.sdc $$fault || exit 1; \
	done
	@echo "recovered-views-fault: $(words $(FOUR_VIEWS_FAULTS)) faults found on the recovered views"

# Hand-off of the recovered derivative, after its whole sign-off run
# Synthesis and the RTL copy are the derivative's, so the synthesized
# netlist and the RTL list come from the derivative's folders.
recovered-handoff: recovered-views
	@test -s $(RECOVERED_REPORT) || { echo "recovered-handoff: waiting on the whole sign-off run of" \
	    "$(RECOVERED_CONFIG), since $(RECOVERED_REPORT) is missing"; exit 1; }
	@echo "== synthesized netlist and RTL list of the recovered derivative"
	cmp $(RECOVERED_FLOW_DIR)/6_final.v $(RECOVERED_VIEWS_DIR)/recovered/$(TOP).v
	mkdir -p $(RECOVERED_HANDOFF_DIR)/recovered/synth
	$(call copy_changed,$(FOUR_SYNTH_DIR)/$(TOP).v,$(RECOVERED_HANDOFF_DIR)/recovered/synth)

# List the RTL files from the synthesis stamp and check them against the copy
	grep '  $(FOUR_RTL_DIR)/' $(FOUR_SYNTH_DIR)/inputs.sha | sed 's|  $(FOUR_RTL_DIR)/|  |' \
		> $(RECOVERED_HANDOFF_DIR)/rtl_files.sha256.new
	[ "$$(wc -l < $(RECOVERED_HANDOFF_DIR)/rtl_files.sha256.new)" -eq $(words $(FOUR_RTL_FILES)) ]
	cd $(FOUR_RTL_DIR) && sha256sum --strict --quiet -c $(abspath $(RECOVERED_HANDOFF_DIR))/rtl_files.sha256.new
	grep -q '^ *parameter int LANES = $(FOUR_LANES)$$' $(FOUR_RTL_DIR)/$(TOP).sv
	cmp -s $(RECOVERED_HANDOFF_DIR)/rtl_files.sha256.new $(RECOVERED_HANDOFF_DIR)/rtl_files.sha256 \
		&& rm $(RECOVERED_HANDOFF_DIR)/rtl_files.sha256.new \
		|| mv $(RECOVERED_HANDOFF_DIR)/rtl_files.sha256.new $(RECOVERED_HANDOFF_DIR)/rtl_files.sha256

	$(RECOVERED_VIEWS_MAKE) handoff

# Check the package
	grep -qx 'lanes     $(FOUR_LANES)' $(RECOVERED_HANDOFF_DIR)/manifest.txt
	grep -qx 'layout    $(RECOVERED_LAYOUT_LINE)' $(RECOVERED_HANDOFF_DIR)/manifest.txt
	cd $(RECOVERED_HANDOFF_DIR) && sha256sum --strict --quiet -c SHA256SUMS

# Compare the DEF with release 1.3's, which a package of the recovered layout must not hold
	@handed=$$(awk '$$2 == "./recovered/6_final.def" { print $$1 }' $(RECOVERED_HANDOFF_DIR)/SHA256SUMS); \
	released=$$(awk '$$2 == "$(FOUR_FLOW_DIR)/6_final.def" { print $$1 }' runs/release_1_3.sha256); \
	[ -n "$$handed" ] && [ -n "$$released" ] \
	    || { echo "recovered-handoff: no DEF digest in SHA256SUMS or runs/release_1_3.sha256"; exit 1; }; \
	[ "$$handed" != "$$released" ] || { echo "recovered-handoff: the DEF handed off is release 1.3's"; exit 1; }; \
	echo "recovered-handoff: DEF $${handed:0:16}, release 1.3's $${released:0:16}"
	@echo "recovered-handoff: $$(wc -l < $(RECOVERED_HANDOFF_DIR)/SHA256SUMS) files in $(RECOVERED_HANDOFF_DIR)"
