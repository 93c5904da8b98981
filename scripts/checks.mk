# Scan shift and clock tree checks on the routed layout

FLOW_RESULTS ?= build/flow
CHECKS_DIR ?= build/checks
CHECK_JOBS ?= 4
CLOCK_TOOL ?= openroad
CLOCK_FAULT_LIMIT ?= 20

FINAL_NETLIST_VIEW := $(FLOW_RESULTS)/$(LAYOUT_STAGE).v
FINAL_DEF_VIEW := $(FLOW_RESULTS)/$(LAYOUT_STAGE).def
FINAL_SPEF_VIEW := $(FLOW_RESULTS)/$(LAYOUT_STAGE).spef

# Views that the final stage writes beside its database
$(FINAL_NETLIST_VIEW) $(FINAL_SPEF_VIEW): $(FLOW_RESULTS)/$(LAYOUT_STAGE).odb ;

.PHONY: scan-shift scan-shift-fault scan-shift-spare-fault clock-report clock-report-fault

scan-shift: $(FINAL_NETLIST_VIEW)
	@echo "== scan shift simulation"
	python3 scripts/scan_shift.py --netlist $< --work $(CHECKS_DIR)/scan_shift --jobs $(CHECK_JOBS)

# Cut one chain in a copy of the netlist and expect the check to fail
scan-shift-fault: $(FINAL_NETLIST_VIEW)
	@echo "== scan shift simulation with one chain cut"
	mkdir -p $(CHECKS_DIR)/scan_fault
	sed -f tests/cases/scan_chain_cut.sed $< > $(CHECKS_DIR)/scan_fault/netlist.v
	! python3 scripts/scan_shift.py --netlist $(CHECKS_DIR)/scan_fault/netlist.v \
		--work $(CHECKS_DIR)/scan_fault --jobs $(CHECK_JOBS) | tee $(CHECKS_DIR)/scan_fault/check.log
	grep -q 'broken' $(CHECKS_DIR)/scan_fault/check.log
	@echo "scan-shift-fault: the cut chain was found"

# Give one chained flop a spare's name in a copy and expect the check to fail
scan-shift-spare-fault: $(FINAL_NETLIST_VIEW)
	@echo "== scan shift simulation with a spare flop in a chain"
	mkdir -p $(CHECKS_DIR)/scan_spare_fault
	sed -f tests/cases/scan_spare_chained.sed $< > $(CHECKS_DIR)/scan_spare_fault/netlist.v
	! python3 scripts/scan_shift.py --netlist $(CHECKS_DIR)/scan_spare_fault/netlist.v \
		--work $(CHECKS_DIR)/scan_spare_fault --jobs $(CHECK_JOBS) | tee $(CHECKS_DIR)/scan_spare_fault/check.log
	grep -q 'spare flops in a chain' $(CHECKS_DIR)/scan_spare_fault/check.log
	@echo "scan-shift-spare-fault: the chained spare flop was found"

clock-report: $(FINAL_DEF_VIEW) $(FINAL_SPEF_VIEW)
	@echo "== clock tree report"
	CLOCK_DEF=$(FINAL_DEF_VIEW) CLOCK_SPEF=$(FINAL_SPEF_VIEW) FLOW_RESULTS=$(FLOW_RESULTS) CLOCK_TOOL=$(CLOCK_TOOL) CLOCK_WORK=$(CHECKS_DIR)/clock \
		scripts/clock_report.sh

# Force a slew limit that the tree cannot meet and expect the report to fail
clock-report-fault: $(FINAL_DEF_VIEW) $(FINAL_SPEF_VIEW)
	@echo "== clock tree report with a $(CLOCK_FAULT_LIMIT) ps limit"
	! CLOCK_DEF=$(FINAL_DEF_VIEW) CLOCK_SPEF=$(FINAL_SPEF_VIEW) FLOW_RESULTS=$(FLOW_RESULTS) CLOCK_TOOL=$(CLOCK_TOOL) CLOCK_WORK=$(CHECKS_DIR)/clock_fault \
		CLOCK_CORNERS=SS CLOCK_MODES=func CLOCK_SLEW_LIMIT=$(CLOCK_FAULT_LIMIT) scripts/clock_report.sh
	grep -q 'over the limit' $(CHECKS_DIR)/clock_fault/SS_func.log
	@echo "clock-report-fault: the limit was enforced"

# Trace every spare flop's clock back to the clock port
.PHONY: spare-clocks spare-clocks-selftest
spare-clocks: $(FINAL_NETLIST_VIEW)
	@echo "== spare flop clocks"
	python3 scripts/check_spare_clocks.py --netlist $<

# The check must pass on a netlist with ungated spare flops and fail on one
# with a gated spare flop.
spare-clocks-selftest:
	@echo "== spare flop clock check on its own test netlists"
	mkdir -p $(CHECKS_DIR)/spare_clocks_selftest
	python3 scripts/check_spare_clocks.py --netlist tests/cases/spare_clocks_ungated.v
	! python3 scripts/check_spare_clocks.py --netlist tests/cases/spare_clocks_gated.v \
		| tee $(CHECKS_DIR)/spare_clocks_selftest/gated.log
	grep -q 'FAIL 1 spare flop is gated' $(CHECKS_DIR)/spare_clocks_selftest/gated.log
	@echo "spare-clocks-selftest: the ungated case passed and the gated case failed"

# Distance of every design cell to its nearest spare group
SPARE_DISTANCE_LIMIT ?= 30
.PHONY: spare-distance spare-distance-fault
spare-distance: $(FINAL_DEF_VIEW)
	@echo "== distance to the spare groups"
	python3 scripts/spare_distance.py $< --max-um $(SPARE_DISTANCE_LIMIT)

# A limit below the groups' half pitch must fail
spare-distance-fault: $(FINAL_DEF_VIEW)
	@echo "== distance to the spare groups with a limit of 10 um"
	mkdir -p $(CHECKS_DIR)/spare_distance_fault
	! python3 scripts/spare_distance.py $< --max-um 10 | tee $(CHECKS_DIR)/spare_distance_fault/check.log
	grep -q 'spare_distance: FAIL' $(CHECKS_DIR)/spare_distance_fault/check.log
	@echo "spare-distance-fault: the far cell was found"

# Rename one chained scan flop of the placed DEF to a spare's name in a
# copy and expect the floorplan check to find a spare flop on a chain
SPARE_CHAIN_FAULT_DIR ?= $(CHECKS_DIR)/flow_check_spare_fault
.PHONY: flow-check-spare-fault
flow-check-spare-fault: $(FLOW_RESULTS)/3_place.def
	@echo "== floorplan check with a spare flop on a chain"
	mkdir -p $(SPARE_CHAIN_FAULT_DIR)
	python3 tests/cases/rename_chained_flop.py $< $(SPARE_CHAIN_FAULT_DIR)/3_place.def
	! FLOW_CHECK_DEF=$(SPARE_CHAIN_FAULT_DIR)/3_place.def $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl \
		| tee $(SPARE_CHAIN_FAULT_DIR)/check.log
	grep -Eq '^FAIL  [0-9]+ spare flops, 1 of them on a chain' $(SPARE_CHAIN_FAULT_DIR)/check.log
	@echo "flow-check-spare-fault: the chained spare flop was found"
