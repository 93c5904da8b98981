# Brocket-RDOQ build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

TOP := brocket_rdoq
LANES ?= $(shell sed -n 's/^ *parameter int LANES = \([0-9]*\).*/\1/p' rtl/$(TOP).sv)
export FLOW_HOME ?= /opt/orfs/flow

SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/$(TOP).toml

# Sources, in the order of design.json
design_list = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
RTL_FILES := $(call design_list,d["files"])
DESIGN_RTL_FILES := $(call design_list,d["files"])
BENCH_TOP := $(call design_list,[d["bench"]["top"]])
BENCH_FILES := $(call design_list,d["bench"]["files"])
SRAM_MODELS := $(sort $(wildcard rtl/sram_models/*.v))
SDC_FILES ?= constraints/$(TOP).sdc constraints/func.sdc constraints/shift.sdc
# Constraints that synthesis reads, and the one file that the flow reads
SYNTH_FUNC_SDC ?= constraints/func.sdc
SDC_FLOW_SOURCE ?= constraints/$(TOP).sdc

include tools/tools.mk

# Frame of release 1.1, in which the base and final revisions and the 1 GHz
# grade are laid out (recovered/revisions.mk writes it)
FRAME_1_1_DIR := flow/frame
FRAME_1_1 := $(FRAME_1_1_DIR)/release_1_1.tcl
FRAME_1_1_LISTING := $(FRAME_1_1_DIR)/release_1_1_listing.txt.gz
FRAME_1_1_DEF := $(FRAME_1_1_DIR)/release_1_1.def

# Synthesis reads rtl/ unless told otherwise
SYNTH_RTL_FILES ?= $(RTL_FILES)
SYNTH_RTL_DEPS ?=

# Handoff between synthesis and the flow
# The base revision's netlist is in build/synth_fixed, the name that it has
# had since its RTL carried the level-bus fix alone
SYNTH_FIXED_DIR := build/synth_fixed
SYNTH_DIR ?= $(SYNTH_FIXED_DIR)
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := $(SYNTH_DIR)/$(TOP).sdc
FLOW_NETLIST := $(SYNTH_NETLIST)
FLOW_SDC := $(SYNTH_SDC)
FLOW_LANES := $(LANES)

include flow/flow.mk

FLOW_RESULTS ?= build/flow
PLACED_DEF ?= $(FLOW_RESULTS)/3_place.def
PLACED_NETLIST ?= $(FLOW_RESULTS)/3_place.v
FINAL_DEF ?= $(FLOW_RESULTS)/$(LAYOUT_STAGE).def
FINAL_GDS ?= $(FLOW_RESULTS)/$(LAYOUT_STAGE).gds

# Views that the flow writes beside its databases
$(PLACED_DEF) $(PLACED_NETLIST): $(FLOW_RESULTS)/3_place.odb ;
$(FINAL_DEF): $(FLOW_RESULTS)/$(LAYOUT_STAGE).odb ;

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage is
# redone when an input's content changes and not when only its date does.
# Each make writes its own temporary file, so that makes running side by side
# can stamp the same inputs.
define stamp_inputs
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { echo "$(1)"; sha256sum $(2); } > $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "== inputs changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis
.PHONY: synth synth-fixed
synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

# Netlist of the base revision
synth-fixed:
	$(MAKE) --no-print-directory SYNTH_DIR=$(SYNTH_FIXED_DIR) SYNTH_RTL_FILES="$(RTL_FILES)" SYNTH_RTL_DEPS= synth

$(SYNTH_DIR)/inputs.sha: FORCE $(SYNTH_RTL_DEPS)
	$(call stamp_inputs,$(TOP) $(LANES) $(SYNTH_CLOCK_GATE) $(SYNTH_VERSION),$(SYNTH_RTL_FILES) $(SDC_FILES) $(SYNTH_TOOL_FILES))

# Synthesis writes into run/, and the netlist is copied out only when its
# content changed, so that the layout stages downstream are not redone for
# an identical netlist.
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@echo "== synthesis of $(TOP), LANES=$(LANES)"
	rm -rf $(SYNTH_DIR)/run
	mkdir -p $(SYNTH_DIR)/run
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR)/run LANES=$(LANES) SYNTH_SDC=$(SYNTH_FUNC_SDC) \
		SYNTH_RTL="$(SYNTH_RTL_FILES)" $(SYNTH_RUN) > $(SYNTH_DIR)/run/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/run/synth.log; exit 1; }
	python3 tools/synth_summary.py $(SYNTH_DIR)/run | tee $(SYNTH_DIR)/summary.txt
	cmp -s $(SYNTH_DIR)/run/$(TOP).v $@ || cp $(SYNTH_DIR)/run/$(TOP).v $@
	touch -r $@ $(SYNTH_DIR)/inputs.sha

# The flow reads one self-contained copy of the constraints, with scan_en left free.
$(SYNTH_DIR)/sdc.sha: FORCE
	$(call stamp_inputs,,$(SDC_FLOW_SOURCE))

$(SYNTH_SDC): $(SYNTH_DIR)/sdc.sha
	{ echo "set ::sdc_mode flow"; cat $(SDC_FLOW_SOURCE); } > $@.new
	if cmp -s $@.new $@; then rm $@.new; touch -r $@ $<; else mv $@.new $@; fi

# Equivalence
# The placed netlist is proved equal to the synthesized one, which is proved
# equal to the RTL, so the two proofs together cover placed netlist and RTL.
.PHONY: equiv equiv-synth
equiv: build/equiv/place/pass
equiv-synth: build/equiv/synth/pass

build/equiv/synth/inputs.sha: FORCE
	$(call stamp_inputs,$(LANES) $(EQUIV_VERSION),$(SYNTH_NETLIST) $(SYNTH_RTL_FILES) $(EQUIV_TOOL_FILES))

build/equiv/place/inputs.sha: FORCE
	$(call stamp_inputs,$(LANES) $(EQUIV_VERSION),$(SYNTH_NETLIST) $(PLACED_NETLIST) $(EQUIV_TOOL_FILES))

build/equiv/synth/pass: build/equiv/synth/inputs.sha $(SYNTH_NETLIST)
	@echo "== equivalence of the synthesized netlist with the RTL"
	rm -f $@
	LANES=$(LANES) $(EQUIV_RUN) rtl $(SYNTH_NETLIST) $(SYNTH_DIR)/run/hints $(@D)/run $(SYNTH_RTL_FILES)
	touch $@

build/equiv/place/pass: build/equiv/place/inputs.sha build/equiv/synth/pass $(PLACED_NETLIST)
	@echo "== equivalence of the placed netlist with the synthesized one"
	rm -f $@
	LANES=$(LANES) $(EQUIV_RUN) netlist $(SYNTH_NETLIST) $(PLACED_NETLIST) $(@D)/run
	touch $@

# Bench in Verilator
# A derivative runs the bench with its own design file, folder, RTL copy and
# defines in a sub-make.
BENCH_DESIGN ?= design.json
BENCH_DIR ?= build/bench
BENCH_RTL_FILES ?= $(RTL_FILES)
BENCH_DEFINES ?=
BENCH_BIN = $(BENCH_DIR)/obj/V$(BENCH_TOP)
BENCH_JOBS ?= 4
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FLAGS := --binary --timing -j $(BENCH_JOBS) -Wno-fatal --output-split 20000 \
	--output-split-cfuncs 2000 -MAKEFLAGS "OPT_FAST=-O1"
BENCH_BUILD_FLAGS = $(strip $(BENCH_FLAGS) $(addprefix +define+,$(BENCH_DEFINES)))

.PHONY: bench
bench: $(BENCH_BIN)
	@python3 -c 'import json, sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' \
	    $(BENCH_DESIGN) \
	| { failed=0; passed=0; \
	    while read -r args; do \
	        name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	        echo "== bench $$name"; \
	        if $(BENCH_BIN) $$args +period_ns=1.111 +verilator+quiet < /dev/null > $(BENCH_DIR)/$$name.log 2>&1 \
	            && [ "$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -n 1)" = "BENCH PASS" ] \
	            && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; then \
	            passed=$$((passed + 1)); \
	        else \
	            failed=$$((failed + 1)); tail -5 $(BENCH_DIR)/$$name.log; \
	        fi; \
	    done; \
	    echo "bench: $$passed passed, $$failed failed"; \
	    [ $$failed -eq 0 ]; }

$(BENCH_DIR)/inputs.sha: FORCE
	$(call stamp_inputs,$(BENCH_TOP) $(BENCH_BUILD_FLAGS) $(shell verilator --version),$(BENCH_FILES) $(BENCH_RTL_FILES) $(SRAM_MODELS))

$(BENCH_BIN): $(BENCH_DIR)/inputs.sha
	@echo "== building the bench"
	rm -rf $(BENCH_DIR)/obj
	verilator $(BENCH_BUILD_FLAGS) --top-module $(BENCH_TOP) \
		--Mdir $(BENCH_DIR)/obj -v $(BENCH_CELLS) $(SRAM_MODELS) $(BENCH_RTL_FILES) $(BENCH_FILES) \
		> $(BENCH_DIR)/build.log 2>&1 || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

# Sign-off
.PHONY: early signoff signoff-design ci ci-final ci-grade

early: $(PLACED_DEF)
	@echo "== early sign-off on $(PLACED_DEF)"
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early

signoff-design:
	@echo "== sign-off of the design and the bench"
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

# Each configuration is built to GDS, judged by its own configuration and
# checked by the project's own checks on its own layout.
SIGNOFF_FINAL_CONFIG := signoff/$(TOP)_final.toml
SIGNOFF_FLAGS ?=

# The 1 GHz grade is judged by its own configuration, with flags of its own.
GRADE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
# The four-lane derivative is judged by its own configuration, with flags of its own.
FOUR_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
RECOVERED_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
# The final revision misses its power goal (tb/pending), so it runs without
# the release bars.
FINAL_SIGNOFF_FLAGS ?= $(filter-out --release,$(SIGNOFF_FLAGS))

# The schedule in scripts/schedule.mk runs the units; this target then
# lists every unit that failed or did not run.
signoff:
	@mkdir -p $(SCHEDULE_DIR)
	rm -f $(SCHEDULE_DIR)/times.txt $(SCHEDULE_DIR)/*.failed $(SCHEDULE_DIR)/*.done
	$(MAKE) --no-print-directory signoff-sources
	@echo "== sign-off of all five configurations, $(SIGNOFF_UNITS) units at a time"
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_UNITS) signoff-units || true
	@python3 scripts/schedule_times.py $(SCHEDULE_DIR)/times.txt
	@failed=""; \
	for unit in $(SCHEDULE_UNITS); do \
	    if [ ! -f $(SCHEDULE_DIR)/$$unit.done ]; then failed="$$failed $$unit(not-finished)"; fi; \
	    if [ -f $(SCHEDULE_DIR)/$$unit.failed ]; then failed="$$failed $$(tr '\n' ' ' < $(SCHEDULE_DIR)/$$unit.failed)"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the command passed or stayed open on its pending rows on all five configurations, and every own check ran without a failure"

# Continuous integration
# The final revision's design and bench run on the patched copy of the RTL.
ci-final: final-rtl
	@echo "== sign-off of the final revision's design and bench"
	$(SIGNOFF) run $(SIGNOFF_FINAL_CONFIG) --only lock,design,bench --out build/signoff/ci_final

# The grade's design and bench run on its copy of the RTL, and it is
# synthesized. The grade's layout, report and own checks run in make signoff
# only.
ci-grade: grade-rtl
	@echo "== sign-off of the 1 GHz grade's design and bench"
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench --out build/signoff/ci_grade
	$(MAKE) grade-synth
	$(MAKE) spare-clocks-selftest

# Faults that need no layout
.PHONY: ci-revisions
ci-revisions:
	$(MAKE) --no-print-directory schedule-times-fault
	$(MAKE) --no-print-directory reset-tables-fault

# CI steps in groups that share no file, side by side
# Every make below a group runs its targets one at a time. The recovered
# clock tree starts once the derivative is placed, and leaves the
# placement's stamps to ci-four-lane, which checks them at the same time.
CI_JOBS ?= 4
ifdef CI_SERIAL
.NOTPARALLEL:
endif

.PHONY: ci-rtl ci-base ci-four-lane-placed ci-four-lane-group ci-recovered-group

ci-rtl:
	$(MAKE) CI_SERIAL=1 signoff-design
	$(MAKE) CI_SERIAL=1 ci-final
	$(MAKE) CI_SERIAL=1 ci-grade
	$(MAKE) CI_SERIAL=1 ci-revisions
	$(MAKE) CI_SERIAL=1 reset-tables-3

ci-base:
	$(MAKE) CI_SERIAL=1 base-recovered-place
	$(MAKE) CI_SERIAL=1 base-recovered-early

ci-four-lane-placed:
	$(MAKE) CI_SERIAL=1 four-lane-place

ci-four-lane-group: ci-four-lane-placed
	$(MAKE) CI_SERIAL=1 ci-four-lane
	$(MAKE) CI_SERIAL=1 reset-tables-4

ci-recovered-group: ci-four-lane-placed
	$(MAKE) CI_SERIAL=1 ci-recovered RECOVERED_START=

ci:
	$(MAKE) -j$(CI_JOBS) ci-rtl ci-base ci-four-lane-group ci-recovered-group
	@echo "ci: every step passed"

# Four-state check of the control outputs after reset
XPROP_DIR ?= build/xprop
XPROP_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: xprop
xprop:
	@echo "== four-state check of the control outputs"
	mkdir -p $(XPROP_DIR)
	printf '%s\n' $(RTL_FILES) $(SRAM_MODELS) $(XPROP_CELLS) scripts/xprop_tb.sv > $(XPROP_DIR)/files.f
	$(SIM_RUN) -f $(XPROP_DIR)/files.f $(SIM_TOP) xprop_tb > $(XPROP_DIR)/run.log 2>&1 \
		|| { grep XPROP $(XPROP_DIR)/run.log; exit 1; }
	grep XPROP $(XPROP_DIR)/run.log

# SLVT share of the routed layout
.PHONY: vt-share
vt-share: $(FINAL_DEF)
	python3 scripts/check_vt_share.py $(FINAL_DEF)

# Own checks on the routed layout
include scripts/checks.mk

# Proof of the routed netlist
include scripts/equiv.mk

# Pin order of a layout, and drop maps
include scripts/pins.mk

# Final RTL drop
include eco/eco.mk
include flow/views.mk
include grade/grade.mk
include four_lane/four_lane.mk
include tests/throughput.mk
include tests/reset_tables.mk
include four_lane/views.mk
include four_lane/hold_buffers.mk
include recovered/recovered.mk
include recovered/revisions.mk
include scripts/schedule.mk
include recovered/measure.mk
