# Flow-to-sign-off hold difference of the four-lane derivative

FOUR_DIFFERENCE_DIR := $(FOUR_DIR)/hold_difference
FOUR_DIFFERENCE_SIGNOFF := build/signoff/$(TOP)_4lane
# Layout, its flow SDC and the constraints that sign-off's func runs read
FOUR_DIFFERENCE_FLOW ?= $(FOUR_FLOW_DIR)
FOUR_DIFFERENCE_STAGE ?= 6_final
FOUR_DIFFERENCE_FLOW_SDC ?= $(FOUR_SYNTH_DIR)/$(TOP).sdc
FOUR_DIFFERENCE_REPLAY_SDC ?= constraints/func_4lane.sdc
FOUR_DIFFERENCE_SCRIPTS := scripts/hold_difference.tcl scripts/hold_difference.py
# Threads of each router session, fixed because the machine is shared
FOUR_DIFFERENCE_THREADS := 4
# The flow's own view, each corner alone, and sign-off replayed in the router
FOUR_DIFFERENCE_VIEWS := flow SS TT FF replay_SS replay_TT replay_FF

.PHONY: four-lane-hold-difference four-lane-hold-difference-fault

four-lane-hold-difference four-lane-hold-difference-fault: PNR_THREADS = $(FOUR_DIFFERENCE_THREADS)
four-lane-hold-difference: export DIFFERENCE_REPLAY_SDC = $(FOUR_DIFFERENCE_REPLAY_SDC)

# Compare sessions with sign-off
# Arguments: sessions folder, sign-off folder, summary file.
four_difference_summary = python3 scripts/hold_difference.py --sessions $(1) --signoff $(2) \
	--flow-spef $(FOUR_DIFFERENCE_FLOW)/$(FOUR_DIFFERENCE_STAGE).spef --out $(3)

# Time the routed layout in the router, one session a view
four-lane-hold-difference: $(FOUR_DIFFERENCE_SCRIPTS)
	@echo "== hold slack of $(FOUR_DIFFERENCE_FLOW)/$(FOUR_DIFFERENCE_STAGE).odb against $(FOUR_DIFFERENCE_SIGNOFF)"
	test -f $(FOUR_DIFFERENCE_FLOW)/$(FOUR_DIFFERENCE_STAGE).odb
	test -f $(FOUR_DIFFERENCE_FLOW)/$(FOUR_DIFFERENCE_STAGE).spef
	test -f $(FOUR_DIFFERENCE_SIGNOFF)/parasitics/SS.spef
	rm -rf $(FOUR_DIFFERENCE_DIR)
	mkdir -p $(FOUR_DIFFERENCE_DIR)/sessions
	for view in $(FOUR_DIFFERENCE_VIEWS); do \
	    echo "== router session $$view"; \
	    DIFFERENCE_VIEW=$$view DIFFERENCE_WORK=$(FOUR_DIFFERENCE_DIR)/sessions \
	        DIFFERENCE_SIGNOFF=$(FOUR_DIFFERENCE_SIGNOFF) \
	        FLOW_FROM=$(FOUR_DIFFERENCE_STAGE) FLOW_RESULTS=$(FOUR_DIFFERENCE_FLOW) FLOW_REPORTS=$(FOUR_DIFFERENCE_DIR)/reports \
	        FLOW_SDC=$(FOUR_DIFFERENCE_FLOW_SDC) FLOW_THREADS=$(FOUR_DIFFERENCE_THREADS) \
	        $(PNR) $(PNR_FLAGS) scripts/hold_difference.tcl > $(FOUR_DIFFERENCE_DIR)/sessions/$$view.log 2>&1 \
	        || { tail -20 $(FOUR_DIFFERENCE_DIR)/sessions/$$view.log; exit 1; }; \
	    grep -E '^hold-difference .*endpoints' $(FOUR_DIFFERENCE_DIR)/sessions/$$view.log; \
	done
	$(call four_difference_summary,$(FOUR_DIFFERENCE_DIR)/sessions,$(FOUR_DIFFERENCE_SIGNOFF),\
		$(FOUR_DIFFERENCE_DIR)/summary.txt)

# Expect the comparison to fail on faulty inputs
# Each case links sign-off's timing files, or the sessions of
# four-lane-hold-difference, and replaces one of them with a spoiled copy.
# Arguments: folder, sign-off folder.
FOUR_DIFFERENCE_FAULT_DIR := $(FOUR_DIFFERENCE_DIR)/fault
four_difference_link = ( for run in func/SS func/TT func/FF shift/SS shift/TT shift/FF; do \
	    mkdir -p $(1)/timing/$$run; \
	    ln -s $(abspath $(2))/timing/$$run/sta.tsv $(abspath $(2))/timing/$$run/hold.rpt $(1)/timing/$$run/; \
	done; \
	mkdir -p $(1)/parasitics; \
	ln -s $(abspath $(2))/parasitics/SS.spef $(1)/parasitics/ )
# Arguments: linked file, sed script.
four_difference_spoil = ( cp --remove-destination $$(readlink $(1)) $(1) && sed -i -f $(2) $(1) )

four-lane-hold-difference-fault: $(FOUR_DIFFERENCE_SCRIPTS)
	test -f $(FOUR_DIFFERENCE_DIR)/sessions/flow.csv
	rm -rf $(FOUR_DIFFERENCE_FAULT_DIR)
	@echo "== hold difference with an endpoint missing from sign-off's TT func run"
	$(call four_difference_link,$(FOUR_DIFFERENCE_FAULT_DIR)/missing,$(FOUR_DIFFERENCE_SIGNOFF))
	$(call four_difference_spoil,$(FOUR_DIFFERENCE_FAULT_DIR)/missing/timing/func/TT/sta.tsv,\
		tests/cases/hold_difference_missing.sed)
	! $(call four_difference_summary,$(FOUR_DIFFERENCE_DIR)/sessions,$(FOUR_DIFFERENCE_FAULT_DIR)/missing,\
		$(FOUR_DIFFERENCE_FAULT_DIR)/missing.txt) | tee $(FOUR_DIFFERENCE_FAULT_DIR)/missing.log
	grep -q 'FAIL sign-off TT func lacks endpoint' $(FOUR_DIFFERENCE_FAULT_DIR)/missing.log
	@echo "== hold difference with a slack line that does not parse"
	$(call four_difference_link,$(FOUR_DIFFERENCE_FAULT_DIR)/unparsed,$(FOUR_DIFFERENCE_SIGNOFF))
	$(call four_difference_spoil,$(FOUR_DIFFERENCE_FAULT_DIR)/unparsed/timing/shift/FF/sta.tsv,\
		tests/cases/hold_difference_unparsed.sed)
	! $(call four_difference_summary,$(FOUR_DIFFERENCE_DIR)/sessions,$(FOUR_DIFFERENCE_FAULT_DIR)/unparsed,\
		$(FOUR_DIFFERENCE_FAULT_DIR)/unparsed.txt) | tee $(FOUR_DIFFERENCE_FAULT_DIR)/unparsed.log
	grep -q 'FAIL .*cannot parse the hold slack line' $(FOUR_DIFFERENCE_FAULT_DIR)/unparsed.log
	@echo "== hold difference with a router session cut short"
	mkdir -p $(FOUR_DIFFERENCE_FAULT_DIR)/cut
	ln -s $(abspath $(FOUR_DIFFERENCE_DIR))/sessions/*.csv $(abspath $(FOUR_DIFFERENCE_DIR))/sessions/*.spef \
		$(FOUR_DIFFERENCE_FAULT_DIR)/cut/
	$(call four_difference_spoil,$(FOUR_DIFFERENCE_FAULT_DIR)/cut/FF.csv,tests/cases/hold_difference_cut.sed)
	! $(call four_difference_summary,$(FOUR_DIFFERENCE_FAULT_DIR)/cut,$(FOUR_DIFFERENCE_SIGNOFF),\
		$(FOUR_DIFFERENCE_FAULT_DIR)/cut.txt) | tee $(FOUR_DIFFERENCE_FAULT_DIR)/cut.log
	grep -q 'FAIL .*FF.csv:[0-9]*: 4 fields' $(FOUR_DIFFERENCE_FAULT_DIR)/cut.log
	@echo "four-lane-hold-difference-fault: every fault was found"
