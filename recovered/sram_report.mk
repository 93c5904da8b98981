# SRAM clocks and power groups of the derivative's two layouts

RECOVERED_SRAM_REPORT_DIR := $(RECOVERED_DIR)/sram_report
RECOVERED_SRAM_REPORT_FAULT_DIR := $(RECOVERED_DIR)/sram_report_fault
RECOVERED_SRAM_REPORT_SCRIPTS := recovered/sram_report.tcl recovered/sram_report.py
RECOVERED_POWER_SHARE_DIR := $(RECOVERED_DIR)/power_share
RECOVERED_POWER_SHARE_FAULT_DIR := $(RECOVERED_DIR)/power_share_fault
RECOVERED_RELEASED_SIGNOFF := build/signoff/$(TOP)_4lane
# Threads of each router session, fixed because the machine is shared
RECOVERED_SRAM_REPORT_THREADS := 4
RECOVERED_SRAM_REPORT_CORNERS := SS TT FF
RECOVERED_SRAMS ?= 12
# Layouts to report on: before is the derivative's layout, after the
# recovered layout.
# Give before alone while the recovered layout has no sign-off run.
RECOVERED_REPORT_LAYOUTS ?= before after
# Labels of both layouts, and the layout that reports as before. Another
# layout can take its place, with its own stage and constraints.
RECOVERED_BEFORE_LABEL ?= four-lane
RECOVERED_AFTER_LABEL ?= recovered
RECOVERED_BEFORE_FLOW ?= $(FOUR_FLOW_DIR)
RECOVERED_BEFORE_CONFIG ?= $(FOUR_CONFIG)
RECOVERED_MEASURED_STAGE ?= 6_final
RECOVERED_SRAM_SDC ?= constraints/func_4lane.sdc
# Power goal and further options of the power summary. Give the goal empty
# for layouts that have no power goal.
RECOVERED_POWER_GOAL ?= --goal-config $(RECOVERED_CONFIG)
RECOVERED_POWER_OPTIONS ?=
# Largest difference between the summed instance power and report.json, in mW
RECOVERED_POWER_TOLERANCE := 0.001

recovered_label = $(if $(filter before,$(1)),$(RECOVERED_BEFORE_LABEL),$(RECOVERED_AFTER_LABEL))
recovered_flow = $(if $(filter before,$(1)),$(RECOVERED_BEFORE_FLOW),$(RECOVERED_FLOW_DIR))
recovered_signoff = $(if $(filter before,$(1)),$(RECOVERED_RELEASED_SIGNOFF),$(RECOVERED_SIGNOFF_DIR))
recovered_config = $(if $(filter before,$(1)),$(RECOVERED_BEFORE_CONFIG),$(RECOVERED_CONFIG))
recovered_stage_option = $(if $(filter-out 6_final,$(RECOVERED_MEASURED_STAGE)),--stage $(RECOVERED_MEASURED_STAGE))

# Stop early on a layout without a finished sign-off run
recovered_need_signoff = $(foreach layout,$(RECOVERED_REPORT_LAYOUTS),\
	test -f $(call recovered_signoff,$(layout))/report.json || { echo "$(1): $(call recovered_signoff,$(layout))\
	holds no finished sign-off run of the $(call recovered_label,$(layout)) layout; give RECOVERED_REPORT_LAYOUTS=before\
	to report on the derivative's layout alone"; exit 1; };)

.PHONY: recovered-sram-report recovered-sram-report-fault recovered-power-share recovered-power-share-fault

recovered-sram-report: PNR_THREADS = $(RECOVERED_SRAM_REPORT_THREADS)

# Time one layout at one corner in the router
# Arguments: layout (before or after), corner.
define recovered_sram_session
@echo "== SRAM clocks of $(call recovered_flow,$(1))/$(RECOVERED_MEASURED_STAGE).odb at $(2)"
SRAM_REPORT_CORNER=$(2) SRAM_REPORT_LAYOUT=$(call recovered_flow,$(1))/$(RECOVERED_MEASURED_STAGE).odb \
	SRAM_REPORT_SPEF=$(call recovered_signoff,$(1))/parasitics/$(2).spef SRAM_REPORT_SDC=$(RECOVERED_SRAM_SDC) \
	SRAM_REPORT_TABLE=$(RECOVERED_SRAM_REPORT_DIR)/sessions/$(1)_$(2).tsv \
	SRAM_REPORT_THREADS=$(RECOVERED_SRAM_REPORT_THREADS) \
	$(PNR) $(PNR_FLAGS) recovered/sram_report.tcl > $(RECOVERED_SRAM_REPORT_DIR)/sessions/$(1)_$(2).log 2>&1 \
	|| { tail -20 $(RECOVERED_SRAM_REPORT_DIR)/sessions/$(1)_$(2).log; exit 1; }
grep -E '^sram-report .*(SRAMs|start|done)' $(RECOVERED_SRAM_REPORT_DIR)/sessions/$(1)_$(2).log

endef

# Summarize sessions against sign-off
# Arguments: sessions folder, output folder, layouts as the script's
# --layout arguments.
recovered_sram_layouts = $(foreach layout,$(1),--layout $(layout) $(call recovered_label,$(layout)) \
	$(call recovered_flow,$(layout)) $(call recovered_signoff,$(layout)))
recovered_sram_summary = python3 recovered/sram_report.py --sessions $(1) \
	--macros $(strip $(RECOVERED_SRAMS) $(recovered_stage_option)) --out $(2) $(3)

recovered-sram-report: $(RECOVERED_SRAM_REPORT_SCRIPTS)
	@$(call recovered_need_signoff,$@)
	rm -rf $(RECOVERED_SRAM_REPORT_DIR)
	mkdir -p $(RECOVERED_SRAM_REPORT_DIR)/sessions
	$(foreach layout,$(RECOVERED_REPORT_LAYOUTS),$(foreach corner,$(RECOVERED_SRAM_REPORT_CORNERS),\
		$(call recovered_sram_session,$(layout),$(corner))))
	$(call recovered_sram_summary,$(RECOVERED_SRAM_REPORT_DIR)/sessions,$(RECOVERED_SRAM_REPORT_DIR),\
		$(call recovered_sram_layouts,$(RECOVERED_REPORT_LAYOUTS)))

# Expect the SRAM report to fail on faulty inputs
# Each case links the sessions of recovered-sram-report, or the derivative's
# sign-off files, and replaces one of them with a spoiled copy.
# Arguments: folder, sign-off folder.
recovered_sram_link = ( for corner in $(RECOVERED_SRAM_REPORT_CORNERS); do \
	    mkdir -p $(1)/timing/func/$$corner; \
	    ln -s $(abspath $(2))/timing/func/$$corner/sta.tsv $(1)/timing/func/$$corner/; \
	done; \
	ln -s $(abspath $(2))/report.json $(1)/ )
# Arguments: linked file, sed script.
recovered_spoil = ( cp --remove-destination $$(readlink $(1)) $(1) && sed -i -f $(2) $(1) )
RECOVERED_SRAM_FAULT_SESSIONS = $(RECOVERED_SRAM_REPORT_FAULT_DIR)/sessions

recovered-sram-report-fault: $(RECOVERED_SRAM_REPORT_SCRIPTS)
	test -f $(RECOVERED_SRAM_REPORT_DIR)/sessions/before_TT.tsv
	rm -rf $(RECOVERED_SRAM_REPORT_FAULT_DIR)
	mkdir -p $(RECOVERED_SRAM_FAULT_SESSIONS)
	ln -s $(abspath $(RECOVERED_SRAM_REPORT_DIR))/sessions/before_*.tsv $(RECOVERED_SRAM_FAULT_SESSIONS)/
	@echo "== SRAM report with an SRAM missing from the TT session"
	$(call recovered_spoil,$(RECOVERED_SRAM_FAULT_SESSIONS)/before_TT.tsv,tests/cases/sram_report_missing.sed)
	! $(call recovered_sram_summary,$(RECOVERED_SRAM_FAULT_SESSIONS),$(RECOVERED_SRAM_REPORT_FAULT_DIR)/missing,\
		$(call recovered_sram_layouts,before)) | tee $(RECOVERED_SRAM_REPORT_FAULT_DIR)/missing.log
	grep -q 'FAIL the $(call recovered_label,before) TT session lacks SRAM gen_lane\[2\].u_lane.u_cost_rec.u_macro' \
		$(RECOVERED_SRAM_REPORT_FAULT_DIR)/missing.log
	@echo "== SRAM report with a sign-off slack line that does not parse"
	rm $(RECOVERED_SRAM_FAULT_SESSIONS)/before_TT.tsv
	ln -s $(abspath $(RECOVERED_SRAM_REPORT_DIR))/sessions/before_TT.tsv $(RECOVERED_SRAM_FAULT_SESSIONS)/
	$(call recovered_sram_link,$(RECOVERED_SRAM_REPORT_FAULT_DIR)/unparsed,$(RECOVERED_RELEASED_SIGNOFF))
	$(call recovered_spoil,$(RECOVERED_SRAM_REPORT_FAULT_DIR)/unparsed/timing/func/FF/sta.tsv,\
		tests/cases/sram_report_unparsed.sed)
	! python3 recovered/sram_report.py --sessions $(RECOVERED_SRAM_FAULT_SESSIONS) --macros $(strip $(RECOVERED_SRAMS) $(recovered_stage_option)) \
		--out $(RECOVERED_SRAM_REPORT_FAULT_DIR)/unparsed/out \
		--layout before $(call recovered_label,before) $(call recovered_flow,before) $(RECOVERED_SRAM_REPORT_FAULT_DIR)/unparsed \
		| tee $(RECOVERED_SRAM_REPORT_FAULT_DIR)/unparsed.log
	grep -q 'FAIL .*unparsed/timing/func/FF/sta.tsv:[0-9]*: cannot parse the number' \
		$(RECOVERED_SRAM_REPORT_FAULT_DIR)/unparsed.log
	@echo "== SRAM report with a session cut short"
	$(call recovered_spoil,$(RECOVERED_SRAM_FAULT_SESSIONS)/before_SS.tsv,tests/cases/sram_report_cut.sed)
	! $(call recovered_sram_summary,$(RECOVERED_SRAM_FAULT_SESSIONS),$(RECOVERED_SRAM_REPORT_FAULT_DIR)/cut,\
		$(call recovered_sram_layouts,before)) | tee $(RECOVERED_SRAM_REPORT_FAULT_DIR)/cut.log
	grep -q 'FAIL .*before_SS.tsv ends before the worst slacks' $(RECOVERED_SRAM_REPORT_FAULT_DIR)/cut.log
	@echo "recovered-sram-report-fault: every fault was found"

# Power by cell group
# Arguments: output folder, layouts as the script's --layout arguments.
RECOVERED_POWER_LEFS = $(foreach vt,L SL R,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach master,fakeram_256x128 fakeram7_128x64 fakeregfile_64x64,$(FLOW_PLATFORM)/lef/$(master).lef)
recovered_power_layouts = $(foreach layout,$(1),--layout $(layout) $(call recovered_label,$(layout)) \
	$(call recovered_flow,$(layout))/$(RECOVERED_MEASURED_STAGE).def $(call recovered_signoff,$(layout)) \
	$(call recovered_config,$(layout)))
recovered_power_share = $(strip python3 recovered/power_share.py --lef $(RECOVERED_POWER_LEFS) --clock-port clk \
	$(RECOVERED_POWER_GOAL) --tolerance-mw $(RECOVERED_POWER_TOLERANCE) --out $(1) $(2) $(RECOVERED_POWER_OPTIONS))

recovered-power-share: recovered/power_share.py
	@$(call recovered_need_signoff,$@)
	rm -rf $(RECOVERED_POWER_SHARE_DIR)
	$(call recovered_power_share,$(RECOVERED_POWER_SHARE_DIR),$(call recovered_power_layouts,$(RECOVERED_REPORT_LAYOUTS)))

# Expect the power groups to fail on faulty inputs
# Each case links the derivative's sign-off report and instance power and
# spoils the power table.
# Arguments: folder.
recovered_power_link = ( mkdir -p $(1)/power && ln -s $(abspath $(RECOVERED_RELEASED_SIGNOFF))/report.json $(1)/ \
	&& ln -s $(abspath $(RECOVERED_RELEASED_SIGNOFF))/power/instances.tsv $(1)/power/ )
recovered_power_fault = $(strip python3 recovered/power_share.py --lef $(RECOVERED_POWER_LEFS) --clock-port clk \
	$(RECOVERED_POWER_GOAL) --tolerance-mw $(RECOVERED_POWER_TOLERANCE) --out $(1)/out \
	--layout before $(call recovered_label,before) $(call recovered_flow,before)/$(RECOVERED_MEASURED_STAGE).def $(1) \
	$(call recovered_config,before) $(RECOVERED_POWER_OPTIONS))

recovered-power-share-fault: recovered/power_share.py
	rm -rf $(RECOVERED_POWER_SHARE_FAULT_DIR)
	@echo "== power groups with a power line that does not parse"
	$(call recovered_power_link,$(RECOVERED_POWER_SHARE_FAULT_DIR)/unparsed)
	$(call recovered_spoil,$(RECOVERED_POWER_SHARE_FAULT_DIR)/unparsed/power/instances.tsv,\
		tests/cases/power_share_unparsed.sed)
	! $(call recovered_power_fault,$(RECOVERED_POWER_SHARE_FAULT_DIR)/unparsed) \
		| tee $(RECOVERED_POWER_SHARE_FAULT_DIR)/unparsed.log
	grep -q 'FAIL .*instances.tsv:[0-9]*: cannot parse the power of' $(RECOVERED_POWER_SHARE_FAULT_DIR)/unparsed.log
	@echo "== power groups with one instance's power changed"
	$(call recovered_power_link,$(RECOVERED_POWER_SHARE_FAULT_DIR)/changed)
	$(call recovered_spoil,$(RECOVERED_POWER_SHARE_FAULT_DIR)/changed/power/instances.tsv,\
		tests/cases/power_share_changed.sed)
	! $(call recovered_power_fault,$(RECOVERED_POWER_SHARE_FAULT_DIR)/changed) \
		| tee $(RECOVERED_POWER_SHARE_FAULT_DIR)/changed.log
	grep -q 'FAIL $(call recovered_label,before): the instances give power_mw' $(RECOVERED_POWER_SHARE_FAULT_DIR)/changed.log
	@echo "== power groups without the power table"
	mkdir -p $(RECOVERED_POWER_SHARE_FAULT_DIR)/missing
	ln -s $(abspath $(RECOVERED_RELEASED_SIGNOFF))/report.json $(RECOVERED_POWER_SHARE_FAULT_DIR)/missing/
	! $(call recovered_power_fault,$(RECOVERED_POWER_SHARE_FAULT_DIR)/missing) \
		| tee $(RECOVERED_POWER_SHARE_FAULT_DIR)/missing.log
	grep -q 'FAIL .*missing/power/instances.tsv is missing' $(RECOVERED_POWER_SHARE_FAULT_DIR)/missing.log
	@echo "recovered-power-share-fault: every fault was found"
