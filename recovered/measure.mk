# The base and final revisions measured by the derivative's reports

# Each report of the four-lane derivative runs on a revision's layout in a
# sub-make, with the three-lane layout, its sign-off run and its
# constraints given in place of the derivative's: hold cells by unit, SRAM
# clock and hold, and power by group. Release 1.1's layouts were measured
# the same way at commit 2efe8b1 (make released-measure).
MEASURE_LANES := 3
MEASURE_SRAMS := 9
# Threads of each router session, fixed because the machine is shared
MEASURE_THREADS := 4

# Each revision is reported alone, as the layout that the SRAM and power
# reports call before, with its own stage, sign-off run and goals.
REVISION_MEASURE_DIR = $(call revision_dir,$(1))/measure
revision_measure_label = $(1)

revision_measure_hold = $(MAKE) --no-print-directory PNR_THREADS=$(MEASURE_THREADS) \
	FOUR_HOLD_FLOW=$(call revision_flow,$(1)) FOUR_HOLD_STAGE=$(REVISION_LAYOUT_STAGE) \
	FOUR_HOLD_SIGNOFF=$(call revision_signoff,$(1)) FOUR_HOLD_SDC_SUFFIX= \
	FOUR_HOLD_DIR=$(call REVISION_MEASURE_DIR,$(1))/hold_buffers \
	FOUR_HOLD_FAULT_DIR=$(call REVISION_MEASURE_DIR,$(1))/hold_buffers_fault \
	FOUR_HOLD_OPTIONS="--title 'Hold cells of the $(1) revision' --lanes $(MEASURE_LANES) --by-kind"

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
	@echo "== $* revision: $(call revision_flow,$*)/$(REVISION_LAYOUT_STAGE) against $(call revision_signoff,$*)"
	test -f $(call revision_flow,$*)/$(REVISION_LAYOUT_STAGE).odb
	test -f $(call revision_signoff,$*)/report.json
	$(call revision_measure_hold,$*) four-lane-hold-buffers
	$(call revision_measure_sram_power,$*) recovered-sram-report recovered-power-share
	@echo "$*-recovered-measure: reports in $(call REVISION_MEASURE_DIR,$*)"
