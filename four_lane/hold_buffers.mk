# Hold buffers of the four-lane derivative

FOUR_HOLD_DIR := $(FOUR_DIR)/hold_buffers
FOUR_HOLD_FAULT_DIR := $(FOUR_DIR)/hold_buffers_fault
# Layout and sign-off run to report on; another layout of the derivative
# gives its own
FOUR_HOLD_FLOW ?= $(FOUR_FLOW_DIR)
FOUR_HOLD_SIGNOFF ?= build/signoff/$(TOP)_4lane
FOUR_HOLD_STAGE ?= 6_final
# Suffix of the mode constraints (func_4lane.sdc, shift_4lane.sdc)
FOUR_HOLD_SDC_SUFFIX ?= _4lane
# Further options of the summary, such as its title and lane count
FOUR_HOLD_OPTIONS ?=
FOUR_HOLD_PATTERN := hold[0-9]+
# Threads of each router session, fixed because the machine is shared
FOUR_HOLD_THREADS := 4
# Sessions as corner:mode:inventory, one corner of Liberty each
FOUR_HOLD_SESSIONS := FF:func:1 FF:shift:0 SS:func:0 SS:shift:0
FOUR_HOLD_SCRIPTS := scripts/hold_buffers.tcl scripts/hold_buffers.py

.PHONY: four-lane-hold-buffers four-lane-hold-buffers-fault

# Run router sessions one after another in a subshell
# Arguments: work folder, database, name pattern, sessions.
four_hold_sessions = ( mkdir -p $(1); \
	for session in $(4); do \
	    set -- $$(tr : ' ' <<< $$session); \
	    echo "== hold buffers at $$1 $$2 on $(2)"; \
	    BUFFERS_CORNER=$$1 BUFFERS_MODE=$$2 BUFFERS_INVENTORY=$$3 BUFFERS_DB=$(2) BUFFERS_PATTERN='$(3)' \
	        BUFFERS_WORK=$(1)/$$1_$$2 BUFFERS_SDC=constraints/$$2$(FOUR_HOLD_SDC_SUFFIX).sdc BUFFERS_THREADS=$(FOUR_HOLD_THREADS) \
	        BUFFERS_PLACED_DEF=$(FOUR_HOLD_FLOW)/3_place.def BUFFERS_TREE_DEF=$(FOUR_HOLD_FLOW)/4_cts.def \
	        $(PNR) $(PNR_FLAGS) scripts/hold_buffers.tcl > $(1)/$$1_$$2.log 2>&1 \
	        || { tail -5 $(1)/$$1_$$2.log; exit 1; }; \
	    grep -E '^hold-buffers .*(instances match|removed|worst hold)' $(1)/$$1_$$2.log; \
	done )

four_hold_summary = $(strip python3 scripts/hold_buffers.py --work $(1) --logs $(FOUR_HOLD_FLOW)/logs \
	--signoff $(FOUR_HOLD_SIGNOFF) --layout $(FOUR_HOLD_FLOW)/$(FOUR_HOLD_STAGE).def --out $(2) $(FOUR_HOLD_OPTIONS))

# Count, classify and remove the hold buffers of the routed layout
four-lane-hold-buffers: $(FOUR_HOLD_SCRIPTS)
	@echo "== hold buffers of $(FOUR_HOLD_FLOW)/$(FOUR_HOLD_STAGE).odb"
	test -f $(FOUR_HOLD_FLOW)/$(FOUR_HOLD_STAGE).odb
	rm -rf $(FOUR_HOLD_DIR)
	$(call four_hold_sessions,$(FOUR_HOLD_DIR)/sessions,$(FOUR_HOLD_FLOW)/$(FOUR_HOLD_STAGE).odb,$(FOUR_HOLD_PATTERN),$(FOUR_HOLD_SESSIONS))
	$(call four_hold_summary,$(FOUR_HOLD_DIR)/sessions,$(FOUR_HOLD_DIR))

# Expect the report to fail on faulty inputs
# The placement has no hold buffer yet. The pattern hold1[0-9]* matches only
# part of them, which the repair lines of the stage logs must show. Copies
# of the sessions of four-lane-hold-buffers then get an endpoint of no known
# kind and lose a timing line.
four-lane-hold-buffers-fault: $(FOUR_HOLD_SCRIPTS)
	@echo "== hold buffer report on the placement"
	test -f $(FOUR_HOLD_FLOW)/3_place.odb
	test -f $(FOUR_HOLD_DIR)/sessions/FF_func/inventory.tsv
	rm -rf $(FOUR_HOLD_FAULT_DIR)
	! $(call four_hold_sessions,$(FOUR_HOLD_FAULT_DIR)/placed,$(FOUR_HOLD_FLOW)/3_place.odb,$(FOUR_HOLD_PATTERN),FF:func:1)
	grep -q 'no hold buffer found' $(FOUR_HOLD_FAULT_DIR)/placed/FF_func.log
	@echo "== hold buffer report with the pattern hold1[0-9]*"
	$(call four_hold_sessions,$(FOUR_HOLD_FAULT_DIR)/partial,$(FOUR_HOLD_FLOW)/$(FOUR_HOLD_STAGE).odb,hold1[0-9]*,FF:func:1)
	! $(call four_hold_summary,$(FOUR_HOLD_FAULT_DIR)/partial,$(FOUR_HOLD_FAULT_DIR)/partial) \
		| tee $(FOUR_HOLD_FAULT_DIR)/partial/summary.log
	grep -q 'FAIL .* but the logs give' $(FOUR_HOLD_FAULT_DIR)/partial/summary.log
	@echo "== hold buffer summary with an unclassified buffer"
	cp -r $(FOUR_HOLD_DIR)/sessions $(FOUR_HOLD_FAULT_DIR)/unclassified
	sed -i -f tests/cases/hold_buffer_unclassified.sed $(FOUR_HOLD_FAULT_DIR)/unclassified/FF_func/inventory.tsv
	! $(call four_hold_summary,$(FOUR_HOLD_FAULT_DIR)/unclassified,$(FOUR_HOLD_FAULT_DIR)/unclassified) \
		| tee $(FOUR_HOLD_FAULT_DIR)/unclassified.log
	grep -q 'FAIL .* has no class' $(FOUR_HOLD_FAULT_DIR)/unclassified.log
	@echo "== hold buffer summary with a timing line missing"
	cp -r $(FOUR_HOLD_DIR)/sessions $(FOUR_HOLD_FAULT_DIR)/no_timing
	sed -i -f tests/cases/hold_buffer_no_timing.sed $(FOUR_HOLD_FAULT_DIR)/no_timing/SS_shift.log
	! $(call four_hold_summary,$(FOUR_HOLD_FAULT_DIR)/no_timing,$(FOUR_HOLD_FAULT_DIR)/no_timing) \
		| tee $(FOUR_HOLD_FAULT_DIR)/no_timing.log
	grep -q "FAIL .* has no 'removed worst hold' line" $(FOUR_HOLD_FAULT_DIR)/no_timing.log
	@echo "four-lane-hold-buffers-fault: every fault was found"
