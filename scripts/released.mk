# Released GDS and the grade's netlists

# The released GDS files carry dates, so each rebuilt GDS is compared with a
# digest of its shapes by layer. The digests and the grade's hashes are
# written from the build folder of a release run, given as RELEASED_BUILD,
# and name their files as build/... so that the checks run in any clone.
RELEASED_BUILD ?= build
RELEASED_GDS_DIR ?= build/released_gds
GDS_DIGEST = $(KLAYOUT_PYTHON) scripts/gds_digest.py

# Layouts as digest name and GDS path below the build folder
RELEASED_GDS := release_1_1_base:flow/8_eco.gds release_1_1_final:final/flow/8_eco.gds \
	release_1_2_grade:grade/flow/6_final.gds release_1_3_four_lane:four_lane/flow/6_final.gds \
	release_1_4_recovered:four_lane_recovered/flow/6_final.gds \
	release_1_5_base:base_recovered/flow/6_final.gds release_1_5_final:final_recovered/flow/6_final.gds

RELEASED_GRADE_HASHES := runs/release_1_2.sha256
RELEASED_GRADE_FILES := grade/synth/$(TOP).v grade/flow/6_final.v grade/flow/6_final.def

.PHONY: released-gds-record released-gds-check released-gds-check-fault \
	released-grade-record released-grade-check released-grade-check-fault \
	released-four-lane-record released-four-lane-check released-four-lane-check-fault

# Digests of the released GDS
# Give RELEASED_GDS_RECORD one entry to write the digest of one layout only.
RELEASED_GDS_RECORD ?= $(RELEASED_GDS)

released-gds-record:
	@for entry in $(RELEASED_GDS_RECORD); do \
	    name=$${entry%%:*}; gds=$${entry#*:}; \
	    echo "== digest of $(RELEASED_BUILD)/$$gds"; \
	    $(GDS_DIGEST) $(RELEASED_BUILD)/$$gds --label build/$$gds --output runs/$${name}_gds.digest; \
	done

released-gds-check:
	@mkdir -p $(RELEASED_GDS_DIR)
	@failed=""; \
	for entry in $(RELEASED_GDS); do \
	    name=$${entry%%:*}; gds=$${entry#*:}; \
	    echo "== rebuilt build/$$gds against runs/$${name}_gds.digest"; \
	    $(GDS_DIGEST) build/$$gds --check runs/$${name}_gds.digest \
	        --output $(RELEASED_GDS_DIR)/$$name.digest || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "released-gds-check: failed:$$failed"; exit 1; fi; \
	echo "released-gds-check: every rebuilt GDS equals its released digest"

# Move the first shape of the top cell on one layer by one database unit
RELEASED_GDS_FAULT_LAYER ?= 20/0
RELEASED_GDS_MOVE = import sys, klayout.db as db; \
	layout = db.Layout(); layout.read(sys.argv[1]); \
	layer, datatype = map(int, sys.argv[3].split("/")); \
	shape = next(layout.top_cell().shapes(layout.find_layer(layer, datatype)).each()); \
	print(f"moving {shape} on {sys.argv[3]} by 1 dbu"); \
	shape.transform(db.Trans(1, 0)); layout.write(sys.argv[2])

# Move one shape in a copy of a released GDS, the base's unless
# RELEASED_GDS_FAULT names another entry, and expect the check to fail on
# that layer alone
RELEASED_GDS_FAULT ?= release_1_1_base:flow/8_eco.gds
released_gds_fault_name = $(firstword $(subst :, ,$(RELEASED_GDS_FAULT)))
released_gds_fault_path = $(lastword $(subst :, ,$(RELEASED_GDS_FAULT)))

released-gds-check-fault:
	@echo "== released GDS check of build/$(released_gds_fault_path) with one shape moved on $(RELEASED_GDS_FAULT_LAYER)"
	rm -rf $(RELEASED_GDS_DIR)/fault
	mkdir -p $(RELEASED_GDS_DIR)/fault
	$(KLAYOUT_PYTHON) -c '$(RELEASED_GDS_MOVE)' build/$(released_gds_fault_path) $(RELEASED_GDS_DIR)/fault/moved.gds \
		$(RELEASED_GDS_FAULT_LAYER)
	! $(GDS_DIGEST) $(RELEASED_GDS_DIR)/fault/moved.gds --check runs/$(released_gds_fault_name)_gds.digest \
		| tee $(RELEASED_GDS_DIR)/fault/check.log
	grep '^FAIL  $(RELEASED_GDS_FAULT_LAYER):' $(RELEASED_GDS_DIR)/fault/check.log
	[ "$$(grep -c '^FAIL  ' $(RELEASED_GDS_DIR)/fault/check.log)" -eq 1 ]
	@echo "released-gds-check-fault: the moved shape was found on $(RELEASED_GDS_FAULT_LAYER)"

# Hashes of the grade's netlists and DEF
released-grade-record:
	{ echo "# sha256 of the release 1.2 grade's netlists and DEF, written by make released-grade-record"; \
	  sha256sum $(addprefix $(RELEASED_BUILD)/,$(RELEASED_GRADE_FILES)) | sed 's|  $(RELEASED_BUILD)/|  build/|'; } \
		> $(RELEASED_GRADE_HASHES).new
	mv $(RELEASED_GRADE_HASHES).new $(RELEASED_GRADE_HASHES)

released-grade-check:
	@echo "== rebuilt 1.2 grade netlists and DEF against $(RELEASED_GRADE_HASHES)"
	[ "$$(grep -vc '^#' $(RELEASED_GRADE_HASHES))" -eq 3 ]
	grep -v '^#' $(RELEASED_GRADE_HASHES) | sha256sum --strict -c -

# Change one line of a copy of the grade's DEF and expect the check to fail
released-grade-check-fault:
	@echo "== rebuilt 1.2 grade check with one DEF line changed"
	mkdir -p $(RELEASED_GDS_DIR)/grade_fault
	sed '0,/^ *- /s/^ *- /- changed_/' build/grade/flow/6_final.def > $(RELEASED_GDS_DIR)/grade_fault/6_final.def
	grep -v '^#' $(RELEASED_GRADE_HASHES) | sed 's|build/grade/flow/6_final.def|$(RELEASED_GDS_DIR)/grade_fault/6_final.def|' \
		> $(RELEASED_GDS_DIR)/grade_fault/hashes.txt
	! sha256sum --strict -c $(RELEASED_GDS_DIR)/grade_fault/hashes.txt
	@echo "released-grade-check-fault: the changed DEF was found"

# Sources, netlists and DEF of the four-lane derivative
# Its RTL exists only as the generated copy that synthesis reads, so every
# file of the copy is hashed with the netlists and DEF, and the check also
# fails on a file in the copy that the hashes do not name.
RELEASED_FOUR_HASHES := runs/release_1_3.sha256
RELEASED_FOUR_RTL := four_lane/rtl
RELEASED_FOUR_FILES := four_lane/synth/$(TOP).v four_lane/flow/6_final.v four_lane/flow/6_final.def
released_four_sources = $(shell cd $(1) && find $(RELEASED_FOUR_RTL) -type f ! -name .copied | LC_ALL=C sort)

released-four-lane-record:
	test -s $(RELEASED_BUILD)/$(RELEASED_FOUR_RTL)/$(TOP).sv
	{ echo "# sha256 of the release 1.3 derivative's RTL copy, netlists and DEF, written by make released-four-lane-record"; \
	  cd $(RELEASED_BUILD) && sha256sum $(call released_four_sources,$(RELEASED_BUILD)) $(RELEASED_FOUR_FILES) \
	    | sed 's|  |  build/|'; } > $(RELEASED_FOUR_HASHES).new
	mv $(RELEASED_FOUR_HASHES).new $(RELEASED_FOUR_HASHES)

released-four-lane-check:
	@echo "== rebuilt 1.3 derivative sources, netlists and DEF against $(RELEASED_FOUR_HASHES)"
	@mkdir -p $(RELEASED_GDS_DIR)
	test -s build/$(RELEASED_FOUR_RTL)/$(TOP).sv
	grep -v '^#' $(RELEASED_FOUR_HASHES) | awk '{ print $$2 }' | grep '^build/$(RELEASED_FOUR_RTL)/' \
		> $(RELEASED_GDS_DIR)/four_named.txt
	find build/$(RELEASED_FOUR_RTL)/ -type f ! -name .copied | LC_ALL=C sort | sed 's|//*|/|g' \
		| diff $(RELEASED_GDS_DIR)/four_named.txt - \
		|| { echo "released-four-lane-check: the RTL copy holds other files than the hashes name"; exit 1; }
	[ "$$(wc -l < $(RELEASED_GDS_DIR)/four_named.txt)" -ge 16 ]
	[ "$$(grep -vc '^#' $(RELEASED_FOUR_HASHES))" -eq "$$(( $$(wc -l < $(RELEASED_GDS_DIR)/four_named.txt) + 3 ))" ]
	grep -v '^#' $(RELEASED_FOUR_HASHES) | sha256sum --strict -c -
	@echo "released-four-lane-check: the RTL copy, both netlists and the DEF equal release 1.3"

# Give a copy of the derivative's top the lane count of the base and expect
# the check to fail on that file alone
released-four-lane-check-fault:
	@echo "== rebuilt 1.3 derivative check with the RTL copy's LANES set to 3"
	rm -rf $(RELEASED_GDS_DIR)/four_fault
	mkdir -p $(RELEASED_GDS_DIR)/four_fault
	sed 's/^\( *parameter int LANES = \)4$$/\13/' build/$(RELEASED_FOUR_RTL)/$(TOP).sv > $(RELEASED_GDS_DIR)/four_fault/$(TOP).sv
	! cmp -s build/$(RELEASED_FOUR_RTL)/$(TOP).sv $(RELEASED_GDS_DIR)/four_fault/$(TOP).sv
	grep -v '^#' $(RELEASED_FOUR_HASHES) | sed 's|build/$(RELEASED_FOUR_RTL)/$(TOP).sv|$(RELEASED_GDS_DIR)/four_fault/$(TOP).sv|' \
		> $(RELEASED_GDS_DIR)/four_fault/hashes.txt
	! sha256sum --strict -c $(RELEASED_GDS_DIR)/four_fault/hashes.txt > $(RELEASED_GDS_DIR)/four_fault/check.log 2>&1
	[ "$$(grep -c ': FAILED$$' $(RELEASED_GDS_DIR)/four_fault/check.log)" -eq 1 ]
	grep ': FAILED$$' $(RELEASED_GDS_DIR)/four_fault/check.log
	@echo "released-four-lane-check-fault: the copy with three lanes was found"

# Netlists and DEF of the recovered derivative
# Its RTL copy and synthesized netlist are release 1.3's, which
# released-four-lane-check covers; the synthesized netlist is hashed here
# again so that the release 1.4 record stands alone.
RELEASED_RECOVERED_HASHES := runs/release_1_4.sha256
RELEASED_RECOVERED_FILES := four_lane/synth/$(TOP).v four_lane_recovered/flow/6_final.v four_lane_recovered/flow/6_final.def

.PHONY: released-recovered-record released-recovered-check released-recovered-check-fault

released-recovered-record:
	{ echo "# sha256 of the release 1.4 recovered derivative's netlists and DEF, written by make released-recovered-record"; \
	  sha256sum $(addprefix $(RELEASED_BUILD)/,$(RELEASED_RECOVERED_FILES)) | sed 's|  $(RELEASED_BUILD)/|  build/|'; } \
		> $(RELEASED_RECOVERED_HASHES).new
	mv $(RELEASED_RECOVERED_HASHES).new $(RELEASED_RECOVERED_HASHES)

released-recovered-check:
	@echo "== rebuilt 1.4 recovered netlists and DEF against $(RELEASED_RECOVERED_HASHES)"
	[ "$$(grep -vc '^#' $(RELEASED_RECOVERED_HASHES))" -eq 3 ]
	grep -v '^#' $(RELEASED_RECOVERED_HASHES) | sha256sum --strict -c -

# Change one line of a copy of the recovered DEF and expect the check to fail
released-recovered-check-fault:
	@echo "== rebuilt 1.4 recovered check with one DEF line changed"
	mkdir -p $(RELEASED_GDS_DIR)/recovered_fault
	sed '0,/^ *- /s/^ *- /- changed_/' build/four_lane_recovered/flow/6_final.def \
		> $(RELEASED_GDS_DIR)/recovered_fault/6_final.def
	! cmp -s build/four_lane_recovered/flow/6_final.def $(RELEASED_GDS_DIR)/recovered_fault/6_final.def
	grep -v '^#' $(RELEASED_RECOVERED_HASHES) \
		| sed 's|build/four_lane_recovered/flow/6_final.def|$(RELEASED_GDS_DIR)/recovered_fault/6_final.def|' \
		> $(RELEASED_GDS_DIR)/recovered_fault/hashes.txt
	! sha256sum --strict -c $(RELEASED_GDS_DIR)/recovered_fault/hashes.txt > $(RELEASED_GDS_DIR)/recovered_fault/check.log 2>&1
	[ "$$(grep -c ': FAILED$$' $(RELEASED_GDS_DIR)/recovered_fault/check.log)" -eq 1 ]
	grep ': FAILED$$' $(RELEASED_GDS_DIR)/recovered_fault/check.log
	@echo "released-recovered-check-fault: the changed DEF was found"

# Netlists and DEFs of the recovered base and final revisions
# Their synthesized netlists are release 1.1's fixed-RTL netlists, which
# released-check covers; they are hashed here again so that the release 1.5
# record stands alone. The GDS files join the digests above.
RELEASED_REVISIONS_HASHES := runs/release_1_5.sha256
RELEASED_REVISIONS_FILES := synth_fixed/$(TOP).v base_recovered/flow/6_final.v base_recovered/flow/6_final.def \
	final/synth_fixed/$(TOP).v final_recovered/flow/6_final.v final_recovered/flow/6_final.def

.PHONY: released-revisions-record released-revisions-check released-revisions-check-fault

released-revisions-record:
	{ echo "# sha256 of the release 1.5 recovered base and final netlists and DEFs, written by make released-revisions-record"; \
	  sha256sum $(addprefix $(RELEASED_BUILD)/,$(RELEASED_REVISIONS_FILES)) | sed 's|  $(RELEASED_BUILD)/|  build/|'; } \
		> $(RELEASED_REVISIONS_HASHES).new
	mv $(RELEASED_REVISIONS_HASHES).new $(RELEASED_REVISIONS_HASHES)

released-revisions-check:
	@echo "== rebuilt 1.5 recovered netlists and DEFs against $(RELEASED_REVISIONS_HASHES)"
	[ "$$(grep -vc '^#' $(RELEASED_REVISIONS_HASHES))" -eq 6 ]
	grep -v '^#' $(RELEASED_REVISIONS_HASHES) | sha256sum --strict -c -

# Change one line of a copy of the recovered final's routed netlist and
# expect the check to fail on that file alone
released-revisions-check-fault:
	@echo "== rebuilt 1.5 recovered check with one netlist line changed"
	mkdir -p $(RELEASED_GDS_DIR)/revisions_fault
	sed '0,/^ *wire /s/^ *wire /wire changed_/' build/final_recovered/flow/6_final.v \
		> $(RELEASED_GDS_DIR)/revisions_fault/6_final.v
	! cmp -s build/final_recovered/flow/6_final.v $(RELEASED_GDS_DIR)/revisions_fault/6_final.v
	grep -v '^#' $(RELEASED_REVISIONS_HASHES) \
		| sed 's|build/final_recovered/flow/6_final.v|$(RELEASED_GDS_DIR)/revisions_fault/6_final.v|' \
		> $(RELEASED_GDS_DIR)/revisions_fault/hashes.txt
	! sha256sum --strict -c $(RELEASED_GDS_DIR)/revisions_fault/hashes.txt > $(RELEASED_GDS_DIR)/revisions_fault/check.log 2>&1
	[ "$$(grep -c ': FAILED$$' $(RELEASED_GDS_DIR)/revisions_fault/check.log)" -eq 1 ]
	grep ': FAILED$$' $(RELEASED_GDS_DIR)/revisions_fault/check.log
	@echo "released-revisions-check-fault: the changed netlist was found"
