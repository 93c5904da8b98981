# Layout compare of the recovered derivative

# The recovered derivative starts from a copy of the derivative's
# placement and rebuilds the clock tree, repair and routing, so its routed
# layout must keep that placement's outline, rows, macros, grid, taps,
# spare cells and scan chains. A is the reference and B the layout under
# test.
RECOVERED_DIR ?= build/four_lane_recovered
RECOVERED_COMPARE_DIR := $(RECOVERED_DIR)/compare
RECOVERED_COMPARE_A ?= build/four_lane/flow/3_place.odb
RECOVERED_COMPARE_B ?= $(RECOVERED_DIR)/flow/6_final.odb
RECOVERED_COMPARE_SCRIPTS := recovered/compare_layouts.tcl recovered/compare_listings.py recovered/layout_fault.tcl

# Counts of the derivative's placement: 72 spare groups of 17 cells and a
# tie each
RECOVERED_COMPARE_CHAINS ?= 16
RECOVERED_COMPARE_SPARES ?= 1224
RECOVERED_COMPARE_TIES ?= 72

# Threads of each router session, fixed because the machine is shared
RECOVERED_COMPARE_THREADS := 4
recovered-compare recovered-compare-fault: PNR_THREADS = $(RECOVERED_COMPARE_THREADS)

.PHONY: recovered-compare recovered-compare-fault

# List a database in a router session
# Arguments: database, listing. A session that fails leaves no listing, so
# the compare that reads it fails too.
recovered_listing = echo "== listing of $(1)"; rm -f $(2); \
	COMPARE_DB=$(1) COMPARE_LISTING=$(2) $(PNR) $(PNR_FLAGS) recovered/compare_layouts.tcl > $(2:.txt=.log) 2>&1 \
	    || { tail -3 $(2:.txt=.log); echo "recovered-compare: the listing of $(1) failed"; }

# Compare two listings
recovered_compare = python3 recovered/compare_listings.py --chains $(RECOVERED_COMPARE_CHAINS) \
	--spare-cells $(RECOVERED_COMPARE_SPARES) --spare-ties $(RECOVERED_COMPARE_TIES) $(1) $(2)

recovered-compare: $(RECOVERED_COMPARE_SCRIPTS)
	@echo "== compare of $(RECOVERED_COMPARE_A) and $(RECOVERED_COMPARE_B)"
	mkdir -p $(RECOVERED_COMPARE_DIR)
	@$(call recovered_listing,$(RECOVERED_COMPARE_A),$(RECOVERED_COMPARE_DIR)/listing_a.txt)
	@$(call recovered_listing,$(RECOVERED_COMPARE_B),$(RECOVERED_COMPARE_DIR)/listing_b.txt)
	$(call recovered_compare,$(RECOVERED_COMPARE_DIR)/listing_a.txt,$(RECOVERED_COMPARE_DIR)/listing_b.txt) \
		| tee $(RECOVERED_COMPARE_DIR)/compare.log
	! grep -q '^FAIL' $(RECOVERED_COMPARE_DIR)/compare.log
	grep -q '^layout compare passed$$' $(RECOVERED_COMPARE_DIR)/compare.log

# Expect the compare to fail on faulty copies
# The faults go into copies of B, or of A while B is not built yet. Each
# copy is compared with A, and the item that its fault touches must pass
# in the compare of A with the unchanged database, so the failure comes
# from the fault alone.
RECOVERED_FAULT_DIR := $(RECOVERED_COMPARE_DIR)/fault
RECOVERED_FAULT_BASE = $(if $(wildcard $(RECOVERED_COMPARE_B)),$(RECOVERED_COMPARE_B),$(RECOVERED_COMPARE_A))
RECOVERED_FAULT_LINES := macro:'macros ' strap:'bump straps on M8 and M9 '

recovered-compare-fault: $(RECOVERED_COMPARE_SCRIPTS)
	@echo "== compare with faults in a copy of $(RECOVERED_FAULT_BASE)"
	rm -rf $(RECOVERED_FAULT_DIR)
	mkdir -p $(RECOVERED_FAULT_DIR)
	@$(call recovered_listing,$(RECOVERED_COMPARE_A),$(RECOVERED_FAULT_DIR)/listing_a.txt)
	@$(call recovered_listing,$(RECOVERED_FAULT_BASE),$(RECOVERED_FAULT_DIR)/listing_base.txt)
	$(call recovered_compare,$(RECOVERED_FAULT_DIR)/listing_a.txt,$(RECOVERED_FAULT_DIR)/listing_base.txt) \
		> $(RECOVERED_FAULT_DIR)/base.log || true
	@for entry in $(RECOVERED_FAULT_LINES); do \
	    fault=$${entry%%:*}; item=$${entry#*:}; \
	    echo "== $$fault fault"; \
	    grep -q "^PASS  $$item" $(RECOVERED_FAULT_DIR)/base.log \
	        || { echo "recovered-compare-fault: '$$item' does not pass before the $$fault fault"; exit 1; }; \
	    COMPARE_DB=$(RECOVERED_FAULT_BASE) COMPARE_FAULT=$$fault COMPARE_FAULT_DB=$(RECOVERED_FAULT_DIR)/$$fault.odb \
	        $(PNR) $(PNR_FLAGS) recovered/layout_fault.tcl > $(RECOVERED_FAULT_DIR)/$$fault.log 2>&1 \
	        || { tail -3 $(RECOVERED_FAULT_DIR)/$$fault.log; exit 1; }; \
	    grep '^fault:' $(RECOVERED_FAULT_DIR)/$$fault.log; \
	    $(call recovered_listing,$(RECOVERED_FAULT_DIR)/$$fault.odb,$(RECOVERED_FAULT_DIR)/listing_$$fault.txt); \
	    if $(call recovered_compare,$(RECOVERED_FAULT_DIR)/listing_a.txt,$(RECOVERED_FAULT_DIR)/listing_$$fault.txt) \
	        > $(RECOVERED_FAULT_DIR)/compare_$$fault.log; then \
	        echo "recovered-compare-fault: the compare passed with the $$fault fault"; exit 1; fi; \
	    grep -q "^FAIL  $$item" $(RECOVERED_FAULT_DIR)/compare_$$fault.log \
	        || { echo "recovered-compare-fault: no FAIL on '$$item' with the $$fault fault"; exit 1; }; \
	    grep '^FAIL' $(RECOVERED_FAULT_DIR)/compare_$$fault.log; \
	done
	@echo "recovered-compare-fault: both faults were found"
