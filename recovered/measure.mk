# Release 1.1 measured by the derivative's reports

# Each report of the four-lane derivative runs on both revisions of release
# 1.1 in a sub-make, with the three-lane layout, its sign-off run and its
# constraints given in place of the derivative's. The routed layouts are
# 8_eco, which carries the spare cells and the ECO.
MEASURE_DIR := build/released_measure
MEASURE_REVISIONS := base final
MEASURE_STAGE := 8_eco
MEASURE_LANES := 3
MEASURE_SRAMS := 9
# Threads of each router session, fixed because the machine is shared
MEASURE_THREADS := 4

# Per revision: flow folder, flow SDC, sign-off run and configuration
measure_flow = $(if $(filter base,$(1)),build/flow,$(FINAL_FLOW_DIR))
measure_sdc = $(if $(filter base,$(1)),build/synth/$(TOP).sdc,$(FINAL_SYNTH_DIR)/$(TOP).sdc)
measure_signoff = build/signoff/$(if $(filter base,$(1)),$(TOP),$(TOP)-final)
measure_config = $(if $(filter base,$(1)),$(SIGNOFF_CONFIG),$(SIGNOFF_FINAL_CONFIG))

# Sub-makes of the reports, one revision each
measure_hold = $(MAKE) --no-print-directory PNR_THREADS=$(MEASURE_THREADS) \
	FOUR_HOLD_FLOW=$(call measure_flow,$(1)) FOUR_HOLD_STAGE=$(MEASURE_STAGE) \
	FOUR_HOLD_SIGNOFF=$(call measure_signoff,$(1)) FOUR_HOLD_SDC_SUFFIX= \
	FOUR_HOLD_DIR=$(MEASURE_DIR)/$(1)/hold_buffers FOUR_HOLD_FAULT_DIR=$(MEASURE_DIR)/$(1)/hold_buffers_fault \
	FOUR_HOLD_OPTIONS="--title 'Hold buffers of release 1.1, $(1) revision' --lanes $(MEASURE_LANES) --by-kind"

measure_difference = $(MAKE) --no-print-directory PNR_THREADS=$(MEASURE_THREADS) \
	FOUR_DIFFERENCE_FLOW=$(call measure_flow,$(1)) FOUR_DIFFERENCE_STAGE=$(MEASURE_STAGE) \
	FOUR_DIFFERENCE_FLOW_SDC=$(call measure_sdc,$(1)) FOUR_DIFFERENCE_REPLAY_SDC=constraints/func.sdc \
	FOUR_DIFFERENCE_SIGNOFF=$(call measure_signoff,$(1)) FOUR_DIFFERENCE_DIR=$(MEASURE_DIR)/$(1)/hold_difference

measure_sram_power = $(MAKE) --no-print-directory PNR_THREADS=$(MEASURE_THREADS) \
	RECOVERED_REPORT_LAYOUTS=before RECOVERED_BEFORE_LABEL=$(1) \
	RECOVERED_BEFORE_FLOW=$(call measure_flow,$(1)) RECOVERED_BEFORE_CONFIG=$(call measure_config,$(1)) \
	RECOVERED_RELEASED_SIGNOFF=$(call measure_signoff,$(1)) RECOVERED_MEASURED_STAGE=$(MEASURE_STAGE) \
	RECOVERED_SRAMS=$(MEASURE_SRAMS) RECOVERED_SRAM_SDC=constraints/func.sdc \
	RECOVERED_POWER_GOAL= RECOVERED_POWER_OPTIONS="--rebuilt-by 'a recovered layout'" \
	RECOVERED_SRAM_REPORT_DIR=$(MEASURE_DIR)/$(1)/sram_report \
	RECOVERED_SRAM_REPORT_FAULT_DIR=$(MEASURE_DIR)/$(1)/sram_report_fault \
	RECOVERED_POWER_SHARE_DIR=$(MEASURE_DIR)/$(1)/power_share \
	RECOVERED_POWER_SHARE_FAULT_DIR=$(MEASURE_DIR)/$(1)/power_share_fault

.PHONY: released-measure released-measure-fault $(addprefix released-measure-,$(MEASURE_REVISIONS))

# Run the four reports on one revision
# Every router session runs alone, one after another.
$(addprefix released-measure-,$(MEASURE_REVISIONS)): released-measure-%:
	@echo "== release 1.1 $* revision: $(call measure_flow,$*)/$(MEASURE_STAGE) against $(call measure_signoff,$*)"
	test -f $(call measure_flow,$*)/$(MEASURE_STAGE).odb
	test -f $(call measure_signoff,$*)/report.json
	$(call measure_hold,$*) four-lane-hold-buffers
	$(call measure_difference,$*) four-lane-hold-difference
	$(call measure_sram_power,$*) recovered-sram-report recovered-power-share
	@echo "released-measure-$*: reports in $(MEASURE_DIR)/$*"

released-measure:
	$(MAKE) --no-print-directory released-measure-base
	$(MAKE) --no-print-directory released-measure-final
	@echo "released-measure: both revisions of release 1.1 reported in $(MEASURE_DIR)"

# Expect every report to fail on faulty three-lane inputs
# The fault targets of the derivative run on the base revision's reports
# and its sign-off files, with the same spoiled copies and cases.
released-measure-fault:
	test -f $(MEASURE_DIR)/base/hold_buffers/sessions/FF_func/inventory.tsv
	test -f $(MEASURE_DIR)/base/hold_difference/sessions/flow.csv
	test -f $(MEASURE_DIR)/base/sram_report/sessions/before_TT.tsv
	$(call measure_hold,base) four-lane-hold-buffers-fault
	$(call measure_difference,base) four-lane-hold-difference-fault
	$(call measure_sram_power,base) recovered-sram-report-fault recovered-power-share-fault
	@echo "released-measure-fault: every fault was found on release 1.1's base revision"

# Recovered revisions measured by the same reports
# Each recovered layout is reported alone, as the layout that the SRAM and
# power reports call before, with its own stage, sign-off run and goals, so
# that its tables stand beside release 1.1's.
REVISION_MEASURE_DIR = $(call revision_dir,$(1))/measure
revision_measure_label = $(1)-recovered

revision_measure_hold = $(MAKE) --no-print-directory PNR_THREADS=$(MEASURE_THREADS) \
	FOUR_HOLD_FLOW=$(call revision_flow,$(1)) FOUR_HOLD_STAGE=$(REVISION_LAYOUT_STAGE) \
	FOUR_HOLD_SIGNOFF=$(call revision_signoff,$(1)) FOUR_HOLD_SDC_SUFFIX= \
	FOUR_HOLD_DIR=$(call REVISION_MEASURE_DIR,$(1))/hold_buffers \
	FOUR_HOLD_FAULT_DIR=$(call REVISION_MEASURE_DIR,$(1))/hold_buffers_fault \
	FOUR_HOLD_OPTIONS="--title 'Hold cells of the recovered $(1) revision' --lanes $(MEASURE_LANES) --by-kind"

revision_measure_sram_power = $(MAKE) --no-print-directory PNR_THREADS=$(MEASURE_THREADS) \
	RECOVERED_REPORT_LAYOUTS=before RECOVERED_BEFORE_LABEL=$(call revision_measure_label,$(1)) \
	RECOVERED_BEFORE_FLOW=$(call revision_flow,$(1)) RECOVERED_BEFORE_CONFIG=$(call revision_config,$(1)) \
	RECOVERED_RELEASED_SIGNOFF=$(call revision_signoff,$(1)) RECOVERED_MEASURED_STAGE=$(REVISION_LAYOUT_STAGE) \
	RECOVERED_SRAMS=$(MEASURE_SRAMS) RECOVERED_SRAM_SDC=constraints/func.sdc \
	RECOVERED_POWER_GOAL="--goal-config $(call revision_config,$(1))" \
	RECOVERED_SRAM_REPORT_DIR=$(call REVISION_MEASURE_DIR,$(1))/sram_report \
	RECOVERED_SRAM_REPORT_FAULT_DIR=$(call REVISION_MEASURE_DIR,$(1))/sram_report_fault \
	RECOVERED_POWER_SHARE_DIR=$(call REVISION_MEASURE_DIR,$(1))/power_share \
	RECOVERED_POWER_SHARE_FAULT_DIR=$(call REVISION_MEASURE_DIR,$(1))/power_share_fault

.PHONY: $(foreach revision,$(REVISIONS),$(revision)-recovered-measure)
$(foreach revision,$(REVISIONS),$(revision)-recovered-measure): %-recovered-measure:
	@echo "== recovered $* revision: $(call revision_flow,$*)/$(REVISION_LAYOUT_STAGE) against $(call revision_signoff,$*)"
	test -f $(call revision_flow,$*)/$(REVISION_LAYOUT_STAGE).odb
	test -f $(call revision_signoff,$*)/report.json
	$(call revision_measure_hold,$*) four-lane-hold-buffers
	$(call revision_measure_sram_power,$*) recovered-sram-report recovered-power-share
	@echo "$*-recovered-measure: reports in $(call REVISION_MEASURE_DIR,$*)"
