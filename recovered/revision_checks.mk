# Checks, compare, views and hand-off of the base and final revisions

ifndef REVISIONS
$(error recovered/revision_checks.mk must be included from the end of recovered/revisions.mk)
endif

# Name of a revision in its views and hand-off, and its RTL folder
revision_name = $(1)_recovered
revision_rtl_dir = $(if $(filter base,$(1)),rtl,$(FINAL_RTL_DIR))
revision_layout = $(call revision_flow,$(1))/$(REVISION_LAYOUT_STAGE)

# Sub-make that reads a finished layout
# Its placed and final databases are taken as they stand (make -o), so a
# check never starts the flow again. This also lets the sessions run at
# their own thread count, which would otherwise change the stage stamps.
revision_read_make = $(call revision_make,$(1)) -o $(call revision_flow,$(1))/3_place.odb \
	-o $(call revision_layout,$(1)).odb

# Own checks, in folders of their own
# The routed netlist is proved against the netlist that the revision was
# laid out from, and against the RTL; the four-state check of the control
# outputs after reset runs on the revision's RTL.
REVISION_CHECK_THREADS := 4
revision_check_make = $(call revision_read_make,$(1)) PNR_THREADS=$(REVISION_CHECK_THREADS) \
	CHECKS_DIR=$(call revision_dir,$(1))/checks PINS_DIR=$(call revision_dir,$(1))/pins \
	XPROP_DIR=$(call revision_dir,$(1))/xprop \
	EQUIV_DIR=$(call revision_dir,$(1))/equiv ROUTED_GOLDEN=$(call revision_synth,$(1))/$(TOP).v \
	ROUTED_RTL_HINTS=$(call revision_synth,$(1))/run/hints
REVISION_OWN_CHECKS := xprop vt-share flow-check scan-shift clock-report equiv-routed equiv-routed-rtl spare-clocks \
	spare-distance pin-order

define revision_check_rules
.PHONY: $(1)-recovered-checks

# One own check or fault target, such as $(1)-recovered-check-scan-shift-fault
$(1)-recovered-check-%:
	$$(call revision_check_make,$(1)) $$*

$(1)-recovered-checks:
	@failed=""; \
	for check in $(REVISION_OWN_CHECKS); do \
	    $$(call revision_check_make,$(1)) $$$$check || failed="$$$$failed $$$$check"; \
	done; \
	$$(MAKE) --no-print-directory $(1)-recovered-compare || failed="$$$$failed $(1)-recovered-compare"; \
	if [ -n "$$$$failed" ]; then echo "$(1)-recovered-checks: failed:$$$$failed"; exit 1; fi; \
	echo "$(1)-recovered-checks: every own check passed on the $(1) revision's layout"

endef
$(foreach revision,$(REVISIONS),$(eval $(call revision_check_rules,$(revision))))

# Frame compare with the released layout
# A is release 1.1's layout and B the recovered one. Outline, rows, macros,
# taps, pins and the grid must be 1.1's. Cells, spares and chains are
# placed anew, so B's spares and chains are checked alone.
REVISION_COMPARE_THREADS := 4
REVISION_COMPARE_CHAINS := 16
# Spare cells and ties of each revision, from the line of its placement log
# such as 'spares: 49 groups, 833 spare cells and 49 tie cells'
BASE_RECOVERED_SPARES ?= 833
BASE_RECOVERED_TIES ?= 49
FINAL_RECOVERED_SPARES ?= 833
FINAL_RECOVERED_TIES ?= 49

revision_compare_dir = $(call revision_dir,$(1))/compare
# Hashes of release 1.1's netlists and DEFs, and the path under which they
# name each revision's released DEF
REVISION_RELEASED_HASHES := runs/release_1_1.sha256
revision_released_def = $(if $(filter base,$(1)),build/flow/8_eco.def,build/final/flow/8_eco.def)
revision_compare_a = $(FRAME_1_1_LISTING)
revision_compare_b = $(call revision_layout,$(1)).odb
revision_spares = $(if $(filter base,$(1)),$(BASE_RECOVERED_SPARES),$(FINAL_RECOVERED_SPARES))
revision_ties = $(if $(filter base,$(1)),$(BASE_RECOVERED_TIES),$(FINAL_RECOVERED_TIES))

# List a database with its pins in a router session
# Arguments: database, listing. A session that fails leaves no listing, so
# the compare that reads it fails too.
revision_listing = echo "== listing of $(1)"; rm -f $(2); \
	COMPARE_PINS=1 COMPARE_DB=$(1) COMPARE_LISTING=$(2) $(PNR) $(PNR_FLAGS) recovered/compare_layouts.tcl \
	    > $(2:.txt=.log) 2>&1 || { tail -3 $(2:.txt=.log); echo "the listing of $(1) failed"; }

# Compare two listings: revision, listing A, listing B
revision_compare = python3 recovered/compare_listings.py --pins --new-cells --chains $(REVISION_COMPARE_CHAINS) \
	--spare-cells $(call revision_spares,$(1)) --spare-ties $(call revision_ties,$(1)) $(2) $(3)

# Faults in a copy of B's listing, for the items that the database faults
# leave alone: two neighbouring west pins swapped, chain 0 cut before its
# output port, one spare cell missing
revision_pin_fault = awk -F'\t' -v OFS='\t' '$$1 == "pin" && $$2 == "lvl_valid" { $$2 = "lvl_ready"; print; next } \
	$$1 == "pin" && $$2 == "lvl_ready" { $$2 = "lvl_valid" } { print }'
revision_chain_fault = awk -F'\t' -v OFS='\t' '$$1 == "chain" && $$2 == 0 { $$0 = "problem\tchains\tscan_out[0] comes from logic" } \
	{ print }'
revision_spare_fault = awk -F'\t' -v OFS='\t' '$$1 == "spare" && $$2 !~ /_tie$$/ && !dropped { dropped = 1; next } \
	$$1 == "end" { $$2 = $$2 - 1 } { print }'

# Write one listing fault and expect its item to fail
# Arguments: revision, fault, item, variable that holds the fault's program
revision_listing_fault = folder=$(call revision_compare_dir,$(1))/fault; \
	echo "== $(2) fault in the listing of B"; \
	grep -q '^PASS  $(3)' $$folder/base.log \
	    || { echo "$(1)-recovered-compare-fault: '$(3)' does not pass before the $(2) fault"; exit 1; }; \
	$($(4)) $$folder/listing_base.txt > $$folder/listing_$(2).txt; \
	! cmp -s $$folder/listing_base.txt $$folder/listing_$(2).txt \
	    || { echo "$(1)-recovered-compare-fault: the $(2) fault changed nothing"; exit 1; }; \
	if $(call revision_compare,$(1),$$folder/listing_a.txt,$$folder/listing_$(2).txt) > $$folder/compare_$(2).log; then \
	    echo "$(1)-recovered-compare-fault: the compare passed with the $(2) fault"; exit 1; fi; \
	grep -q '^FAIL  $(3)' $$folder/compare_$(2).log \
	    || { echo "$(1)-recovered-compare-fault: no FAIL on '$(3)' with the $(2) fault"; exit 1; }; \
	grep '^FAIL' $$folder/compare_$(2).log

define revision_compare_rules
.PHONY: $(1)-recovered-compare $(1)-recovered-compare-fault
$(1)-recovered-compare $(1)-recovered-compare-fault: PNR_THREADS = $(REVISION_COMPARE_THREADS)

$(1)-recovered-compare: $(RECOVERED_COMPARE_SCRIPTS)
	@echo "== compare of $(call revision_compare_a,$(1)) and $(call revision_compare_b,$(1))"
	mkdir -p $(call revision_compare_dir,$(1))
	zcat $(call revision_compare_a,$(1)) > $(call revision_compare_dir,$(1))/listing_a.txt
	@$$(call revision_listing,$(call revision_compare_b,$(1)),$(call revision_compare_dir,$(1))/listing_b.txt)
	$$(call revision_compare,$(1),$(call revision_compare_dir,$(1))/listing_a.txt,$(call revision_compare_dir,$(1))/listing_b.txt) \
		| tee $(call revision_compare_dir,$(1))/compare.log
	! grep -q '^FAIL' $(call revision_compare_dir,$(1))/compare.log
	grep -q '^layout compare passed$$$$' $(call revision_compare_dir,$(1))/compare.log

# Expect the compare to fail on a macro moved by one site and on an M9
# strap shortened by 1 um, each in a copy of B, and on the listing faults,
# while the item that a fault touches passes on B as it stands
$(1)-recovered-compare-fault: $(RECOVERED_COMPARE_SCRIPTS)
	@echo "== compare with faults in a copy of $(call revision_compare_b,$(1))"
	test -s $(call revision_compare_b,$(1))
	rm -rf $(call revision_compare_dir,$(1))/fault
	mkdir -p $(call revision_compare_dir,$(1))/fault
	zcat $(call revision_compare_a,$(1)) > $(call revision_compare_dir,$(1))/fault/listing_a.txt
	@$$(call revision_listing,$(call revision_compare_b,$(1)),$(call revision_compare_dir,$(1))/fault/listing_base.txt)
	$$(call revision_compare,$(1),$(call revision_compare_dir,$(1))/fault/listing_a.txt,$(call revision_compare_dir,$(1))/fault/listing_base.txt) \
		> $(call revision_compare_dir,$(1))/fault/base.log || true
	@for entry in $(RECOVERED_FAULT_LINES); do \
	    fault=$$$${entry%%:*}; item=$$$${entry#*:}; folder=$(call revision_compare_dir,$(1))/fault; \
	    echo "== $$$$fault fault"; \
	    grep -q "^PASS  $$$$item" $$$$folder/base.log \
	        || { echo "$(1)-recovered-compare-fault: '$$$$item' does not pass before the $$$$fault fault"; exit 1; }; \
	    COMPARE_DB=$(call revision_compare_b,$(1)) COMPARE_FAULT=$$$$fault COMPARE_FAULT_DB=$$$$folder/$$$$fault.odb \
	        $$(PNR) $$(PNR_FLAGS) recovered/layout_fault.tcl > $$$$folder/$$$$fault.log 2>&1 \
	        || { tail -3 $$$$folder/$$$$fault.log; exit 1; }; \
	    grep '^fault:' $$$$folder/$$$$fault.log; \
	    $$(call revision_listing,$$$$folder/$$$$fault.odb,$$$$folder/listing_$$$$fault.txt); \
	    if $$(call revision_compare,$(1),$$$$folder/listing_a.txt,$$$$folder/listing_$$$$fault.txt) \
	        > $$$$folder/compare_$$$$fault.log; then \
	        echo "$(1)-recovered-compare-fault: the compare passed with the $$$$fault fault"; exit 1; fi; \
	    grep -q "^FAIL  $$$$item" $$$$folder/compare_$$$$fault.log \
	        || { echo "$(1)-recovered-compare-fault: no FAIL on '$$$$item' with the $$$$fault fault"; exit 1; }; \
	    grep '^FAIL' $$$$folder/compare_$$$$fault.log; \
	done
	@$$(call revision_listing_fault,$(1),pin,pins,revision_pin_fault)
	@$$(call revision_listing_fault,$(1),chain,scan chain 0 of B,revision_chain_fault)
	@$$(call revision_listing_fault,$(1),spare,spare cell count of B,revision_spare_fault)
	@echo "$(1)-recovered-compare-fault: the moved macro, the short strap, the swapped pins, the cut chain and the missing spare were found"

endef
$(foreach revision,$(REVISIONS),$(eval $(call revision_compare_rules,$(revision))))

# Views and hand-off
# The views are built by the rules of the released views, in the
# revision's sub-make and under its own name, from release 1.1's
# constraints and over 1.1's drive and load range. The rebuilt tree moves
# the early clock-to-output arcs, which the constraints derate by 0.95, so
# the margin step moves them 1/0.95 as far.
REVISION_VIEWS_THREADS := 4
REVISION_EARLY_DERATE := 0.95
# Manifest line that tells a package apart from release 1.1's
REVISION_LAYOUT_LINE := placement, clock tree, repair and routing rebuilt in the frame of release 1.1

revision_views_dir = $(call revision_dir,$(1))/views
revision_handoff_dir = $(call revision_dir,$(1))/handoff
revision_report = $(call revision_signoff,$(1))/report.json
revision_views_make = $(call revision_read_make,$(1)) PNR_THREADS=$(REVISION_VIEWS_THREADS) \
	VIEWS_DIR=$(call revision_views_dir,$(1)) HANDOFF_DIR=$(call revision_handoff_dir,$(1)) \
	VIEWS_REVISIONS=$(call revision_name,$(1)) VIEWS_RANGE_$(call revision_name,$(1))=1 \
	VIEWS_EARLY_DERATE_$(call revision_name,$(1))=$(REVISION_EARLY_DERATE) \
	VIEWS_FLOW_$(call revision_name,$(1))=$(call revision_flow,$(1)) \
	VIEWS_SIGNOFF_$(call revision_name,$(1))=$(call revision_config,$(1)) \
	VIEWS_REPORT_$(call revision_name,$(1))=$(call revision_report,$(1)) HANDOFF_LAYOUT="$(REVISION_LAYOUT_LINE)"

# Faults of the view checks, each in a sub-make of its own because the pin
# fault clears the fault folder that the wrapper faults write into
REVISION_VIEWS_FAULTS := check-views-fault-pin check-views-fault-corners check-views-fault-obstruction \
	wrapper-timing-fault-margin wrapper-timing-fault-budget wrapper-range-fault

define revision_views_rules
.PHONY: $(1)-recovered-views $(1)-recovered-views-fault $(1)-recovered-handoff

# The views do not build the layout, and stop when a file of its last stage
# is missing.
$(1)-recovered-views:
	$$(call revision_views_make,$(1)) views check-views wrapper-timing wrapper-range

$(1)-recovered-views-fault:
	@for fault in $(REVISION_VIEWS_FAULTS); do \
	    $$(call revision_views_make,$(1)) VIEWS_FAULT_REVISION=$(call revision_name,$(1)) $$$$fault || exit 1; \
	done
	@echo "$(1)-recovered-views-fault: $(words $(REVISION_VIEWS_FAULTS)) faults found on the recovered $(1) views"

# Hand-off after the whole sign-off run
# The synthesized netlist and the list of the RTL files that synthesis read
# go in first, so that the manifest step hashes them with the rest.
$(1)-recovered-handoff: $(1)-recovered-views
	@test -s $(call revision_report,$(1)) || { echo "$(1)-recovered-handoff: waiting on the whole sign-off run of" \
	    "$(call revision_config,$(1)), since $(call revision_report,$(1)) is missing"; exit 1; }
	@echo "== synthesized netlist and RTL list of the recovered $(1) revision"
	cmp $(call revision_layout,$(1)).v $(call revision_views_dir,$(1))/$(call revision_name,$(1))/$(TOP).v
	mkdir -p $(call revision_handoff_dir,$(1))/$(call revision_name,$(1))/synth
	$$(call copy_changed,$(call revision_synth,$(1))/$(TOP).v,$(call revision_handoff_dir,$(1))/$(call revision_name,$(1))/synth)

# List the RTL files from the synthesis stamp and check them against the folder
	grep '  $(call revision_rtl_dir,$(1))/' $(call revision_synth,$(1))/inputs.sha \
		| sed 's|  $(call revision_rtl_dir,$(1))/|  |' > $(call revision_handoff_dir,$(1))/rtl_files.sha256.new
	[ "$$$$(wc -l < $(call revision_handoff_dir,$(1))/rtl_files.sha256.new)" -eq $(words $(call revision_rtl,$(1))) ]
	cd $(call revision_rtl_dir,$(1)) && sha256sum --strict --quiet -c \
		$$(abspath $(call revision_handoff_dir,$(1)))/rtl_files.sha256.new
	cmp -s $(call revision_handoff_dir,$(1))/rtl_files.sha256.new $(call revision_handoff_dir,$(1))/rtl_files.sha256 \
		&& rm $(call revision_handoff_dir,$(1))/rtl_files.sha256.new \
		|| mv $(call revision_handoff_dir,$(1))/rtl_files.sha256.new $(call revision_handoff_dir,$(1))/rtl_files.sha256

	$$(call revision_views_make,$(1)) handoff

# Check the package
	grep -qx 'lanes     $$(LANES)' $(call revision_handoff_dir,$(1))/manifest.txt
	grep -qx 'layout    $(REVISION_LAYOUT_LINE)' $(call revision_handoff_dir,$(1))/manifest.txt
	cd $(call revision_handoff_dir,$(1)) && sha256sum --strict --quiet -c SHA256SUMS

# Compare the DEF with release 1.1's, which the package must not hold
	@handed=$$$$(awk '$$$$2 == "./$(call revision_name,$(1))/$(REVISION_LAYOUT_STAGE).def" { print $$$$1 }' \
	    $(call revision_handoff_dir,$(1))/SHA256SUMS); \
	released=$$$$(awk '$$$$2 == "$(call revision_released_def,$(1))" { print $$$$1 }' $(REVISION_RELEASED_HASHES)); \
	[ -n "$$$$handed" ] && [ -n "$$$$released" ] \
	    || { echo "$(1)-recovered-handoff: no DEF digest in SHA256SUMS or $(REVISION_RELEASED_HASHES)"; exit 1; }; \
	[ "$$$$handed" != "$$$$released" ] || { echo "$(1)-recovered-handoff: the DEF handed off is release 1.1's"; exit 1; }; \
	echo "$(1)-recovered-handoff: DEF $$$${handed:0:16}, release 1.1's $$$${released:0:16}"
	@echo "$(1)-recovered-handoff: $$$$(wc -l < $(call revision_handoff_dir,$(1))/SHA256SUMS) files in $(call revision_handoff_dir,$(1))"

endef
$(foreach revision,$(REVISIONS),$(eval $(call revision_views_rules,$(revision))))
