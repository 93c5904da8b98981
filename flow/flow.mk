# Physical flow

# Tool defaults, normally set in tools/tools.mk
PNR           ?= openroad
PNR_FLAGS     ?= -no_init -exit
LAYOUT_VIEWER ?= openroad
KLAYOUT       ?= klayout
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOW_HOME     ?= /opt/orfs/flow

# Design and paths
export FLOW_DESIGN   ?= brocket_rdoq
export FLOW_DIR      ?= flow
export FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
export FLOW_NETLIST  ?= build/synth/$(FLOW_DESIGN).v
export FLOW_SDC      ?= build/synth/$(FLOW_DESIGN).sdc
export FLOW_RESULTS  ?= build/flow
export FLOW_REPORTS  ?= $(FLOW_RESULTS)/reports
export FLOW_THREADS  ?= $(or $(PNR_THREADS),8)
export FLOW_LANES    ?= 3
FLOW_LOGS            ?= $(FLOW_RESULTS)/logs

# Routing layers
export FLOW_MIN_LAYER       ?= M2
export FLOW_MAX_LAYER       ?= M7
export FLOW_MIN_CLOCK_LAYER ?= M4

# Floorplan
export FLOOR_UTILIZATION  ?= 51
export FLOOR_ASPECT       ?= 1.4
# Outline frozen at RTL freeze: 51.0% of the core for the scan netlist
export FLOOR_WIDTH        ?= 152.496
export FLOOR_HEIGHT       ?= 213.840
export FLOOR_STRIP        ?= 14
export FLOOR_MACRO_HALO   ?= 2
export FLOOR_TAP_DISTANCE ?= 25
export FLOOR_PIN_ORDER    ?= $(FLOW_DIR)/pin_order.txt
export FLOOR_PIN_PITCH    ?= 2.16
export FLOOR_PIN_MARGIN   ?= 2
export FLOOR_LANE_PATTERN ?= gen_lane\W*(\d+)

# The placed design may exceed the outline's 51% by the buffers that
# placement repair adds, about 5 points, before the check fails.
export FLOOR_UTIL_LIMIT   ?= 56

# Scan
export SCAN_CHAINS        ?= 16
export SCAN_EXCLUDE       ?= rst_sync
export SCAN_EXCLUDE_COUNT ?= 2

# Placement and repair
export PLACE_DENSITY    ?= 0.62
export PLACE_MAX_FANOUT ?= 24

# Clock tree and repair, times in ps
# The hold margin sits on top of the 8 ps hold uncertainty. A margin of
# 8 ps cost 8,478 hold buffers (16% of the cells); 3 ps still leaves room
# for the small difference between the flow's and sign-off's extraction.
export CTS_BUFFER   ?= BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW ?= 40
export HOLD_MARGIN  ?= 3
export SETUP_MARGIN ?= 0

# Routing
export ROUTE_ADJUSTMENT ?= 0.25

# Spare cells, placed in groups on a grid ahead of the clock tree
# The names stay outside the stage settings above, so that they enter only
# the stamps of the configurations that give them in STAGE_EXTRA.
SPARE_MIX ?= NAND2x1 3 NOR2x1 3 INVx1 3 AND2x2 1 AO21x1 1 OA21x2 1 AO22x1 1 BUFx2 2 SDFHx1 2
SPARE_PITCH_Y ?= 30
SPARE_MAX_DISTANCE ?= 15
SPARE_MAX_DISTANCE_CELL ?= 30
export SPARE_MIX SPARE_PITCH_Y SPARE_MAX_DISTANCE SPARE_MAX_DISTANCE_CELL
SPARE_SETTINGS = SPARE_MIX=$(SPARE_MIX) SPARE_PITCH_Y=$(SPARE_PITCH_Y) \
	SPARE_MAX_DISTANCE=$(SPARE_MAX_DISTANCE) SPARE_MAX_DISTANCE_CELL=$(SPARE_MAX_DISTANCE_CELL)

# Last stage of the layout, which the GDS, the picture, the views, the own
# checks and sign-off read
export LAYOUT_STAGE ?= 6_final

# Floorplan script, and what it reads beyond the netlist
# A later revision in a frozen frame gives its own script and the frame.
FLOORPLAN_SCRIPT ?= $(FLOW_DIR)/floorplan.tcl
FLOORPLAN_INPUTS ?=

# Stage scripts after the floorplan
# A configuration in the same frame may give a stage a script of its own.
# The names stay outside the stage settings, so that the stamps of the
# other configurations keep their text.
SCRIPT_PDN ?= $(FLOW_DIR)/pdn.tcl
SCRIPT_PLACE ?= $(FLOW_DIR)/place.tcl
SCRIPT_CTS ?= $(FLOW_DIR)/cts.tcl
SCRIPT_ROUTE ?= $(FLOW_DIR)/route.tcl
SCRIPT_FINAL ?= $(FLOW_DIR)/final.tcl
# Scripts that such a stage script reads beyond its own
SCRIPT_PDN_INPUTS ?=
SCRIPT_PLACE_INPUTS ?=
SCRIPT_CTS_INPUTS ?=
SCRIPT_ROUTE_INPUTS ?=
SCRIPT_FINAL_INPUTS ?=
# Placement of another configuration in the same frame to start from, as a
# path without its .odb or .def; the stages before it are then not built,
# and the setup script and constraints that every later stage reads are
# stamped with that placement
START_PLACE ?=
# Settings of such a configuration, added to its stamps only when given
STAGE_EXTRA ?=

FLOW_STAGE = mkdir -p $(FLOW_LOGS) && FLOW_FROM=$(1) $(PNR) $(PNR_FLAGS) \
	-log $(FLOW_LOGS)/$(2).log $(3)

FLOW_SETUP = $(FLOW_DIR)/flow.mk $(FLOW_DIR)/setup.tcl $(FLOW_SDC)

.PHONY: floorplan pdn place cts route final gds layout layout-image flow flow-check eco

floorplan: $(FLOW_RESULTS)/1_floorplan.odb
pdn: $(FLOW_RESULTS)/2_pdn.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb
layout: $(FLOW_RESULTS)/$(LAYOUT_STAGE).odb
gds: $(FLOW_RESULTS)/$(LAYOUT_STAGE).gds
layout-image: $(FLOW_RESULTS)/images/layout.png
flow: gds layout-image

$(FLOW_DIR)/pin_order.txt: $(FLOW_DIR)/pin_order.tcl
	tclsh $<

# Content stamps
# Each stage waits on a stamp that holds the stage's settings and the hashes
# of its scripts and of the stamp before it. A stamp is rewritten only when
# that text changes, so a fresh checkout with new file dates redoes nothing.
$(shell mkdir -p $(FLOW_RESULTS))
STAGE_PATHS = FLOW_RESULTS FLOW_REPORTS FLOW_LOGS FLOW_STAGE FLOW_SETUP
STAGE_SETTINGS = $(foreach name,$(sort $(filter-out $(STAGE_PATHS),$(filter FLOW_% FLOOR_% SCAN_% PLACE_% CTS_% HOLD_% SETUP_% ROUTE_%,$(.VARIABLES)))),$(name)=$($(name)))

# The temporary file carries the make's process number, so that makes
# running side by side can stamp the same stage.
STAMP_SUFFIX := .new.$(shell echo $$PPID)
define stage_stamp
	$(file >$@$(STAMP_SUFFIX),$(STAGE_SETTINGS)$(if $(2), $(2))$(if $(STAGE_EXTRA), $(STAGE_EXTRA)))
	@sha256sum $(1) >> $@$(STAMP_SUFFIX)
	@if cmp -s $@$(STAMP_SUFFIX) $@; then rm $@$(STAMP_SUFFIX); else mv $@$(STAMP_SUFFIX) $@; echo "== inputs changed: $@"; fi
endef

$(FLOW_RESULTS)/1_floorplan.sha: $(FLOW_NETLIST) $(FLOW_SDC) FORCE
	$(call stage_stamp,$(FLOW_DIR)/setup.tcl $(FLOW_SDC) $(FLOW_NETLIST) $(FLOORPLAN_SCRIPT) $(FLOORPLAN_INPUTS) \
		$(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/pins.tcl $(FLOOR_PIN_ORDER))

$(FLOW_RESULTS)/2_pdn.sha: $(FLOW_RESULTS)/1_floorplan.sha FORCE
	$(call stage_stamp,$< $(SCRIPT_PDN) $(SCRIPT_PDN_INPUTS))

ifeq ($(START_PLACE),)
$(FLOW_RESULTS)/3_place.sha: $(FLOW_RESULTS)/2_pdn.sha FORCE
	$(call stage_stamp,$< $(SCRIPT_PLACE) $(FLOW_DIR)/regions.tcl $(FLOW_DIR)/scan_stitch.tcl $(SCRIPT_PLACE_INPUTS))
else
$(FLOW_RESULTS)/3_place.sha: $(START_PLACE).odb FORCE
	$(call stage_stamp,$(START_PLACE).odb $(START_PLACE).def $(FLOW_DIR)/setup.tcl $(FLOW_SDC))
endif

$(FLOW_RESULTS)/4_cts.sha: $(FLOW_RESULTS)/3_place.sha FORCE
	$(call stage_stamp,$< $(SCRIPT_CTS) $(SCRIPT_CTS_INPUTS))

$(FLOW_RESULTS)/5_route.sha: $(FLOW_RESULTS)/4_cts.sha FORCE
	$(call stage_stamp,$< $(SCRIPT_ROUTE) $(SCRIPT_ROUTE_INPUTS))

$(FLOW_RESULTS)/6_final.sha: $(FLOW_RESULTS)/5_route.sha FORCE
	$(call stage_stamp,$< $(SCRIPT_FINAL) $(SCRIPT_FINAL_INPUTS))

$(FLOW_RESULTS)/$(LAYOUT_STAGE)_gds.sha: $(FLOW_RESULTS)/$(LAYOUT_STAGE).sha FORCE
	$(call stage_stamp,$< $(FLOW_DIR)/gds_merge.py)

$(FLOW_RESULTS)/$(LAYOUT_STAGE)_image.sha: $(FLOW_RESULTS)/$(LAYOUT_STAGE).sha FORCE
	$(call stage_stamp,$< $(FLOW_DIR)/unit_picture.py)

# Stages
$(FLOW_RESULTS)/1_floorplan.odb: $(FLOW_RESULTS)/1_floorplan.sha $(FLOORPLAN_INPUTS)
	@echo "== floorplan"
	mkdir -p $(FLOW_LOGS) && FLOW_FROM= $(PNR) $(PNR_FLAGS) -log $(FLOW_LOGS)/1_floorplan.log $(FLOORPLAN_SCRIPT)

$(FLOW_RESULTS)/2_pdn.odb: $(FLOW_RESULTS)/2_pdn.sha $(FLOW_RESULTS)/1_floorplan.odb
	@echo "== power grid"
	$(call FLOW_STAGE,1_floorplan,2_pdn,$(SCRIPT_PDN))

ifeq ($(START_PLACE),)
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_place.sha $(FLOW_RESULTS)/2_pdn.odb
	@echo "== placement"
	$(call FLOW_STAGE,2_pdn,3_place,$(SCRIPT_PLACE))
else
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_place.sha
	@echo "== placement taken from $(START_PLACE)"
	cp $(START_PLACE).odb $@
	cp $(START_PLACE).def $(FLOW_RESULTS)/3_place.def
endif

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/4_cts.sha $(FLOW_RESULTS)/3_place.odb
	@echo "== clock tree"
	$(call FLOW_STAGE,3_place,4_cts,$(SCRIPT_CTS))

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_route.sha $(FLOW_RESULTS)/4_cts.odb
	@echo "== routing"
	$(call FLOW_STAGE,4_cts,5_route,$(SCRIPT_ROUTE))

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_final.sha $(FLOW_RESULTS)/5_route.odb
	@echo "== fill and final views"
	$(call FLOW_STAGE,5_route,6_final,$(SCRIPT_FINAL))

$(FLOW_RESULTS)/$(LAYOUT_STAGE).gds: $(FLOW_RESULTS)/$(LAYOUT_STAGE)_gds.sha $(FLOW_RESULTS)/$(LAYOUT_STAGE).odb
	@echo "== GDS merge"
	$(KLAYOUT) -zz -rd def_file=$(FLOW_RESULTS)/$(LAYOUT_STAGE).def -rd gds_file=$@ \
		-rd platform=$(FLOW_PLATFORM) -r $(FLOW_DIR)/gds_merge.py

$(FLOW_RESULTS)/images/layout.png: $(FLOW_RESULTS)/$(LAYOUT_STAGE)_image.sha $(FLOW_RESULTS)/$(LAYOUT_STAGE).odb
	@echo "== layout picture"
	mkdir -p $(dir $@)
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/unit_picture.py $(FLOW_RESULTS)/$(LAYOUT_STAGE).def $@

# Apply an ECO to the routed layout
export ECO_EDITS ?=
eco: $(FLOW_RESULTS)/6_final.odb $(FLOW_DIR)/eco.tcl $(ECO_EDITS)
	@echo "== ECO"
	test -n "$(ECO_EDITS)"
	$(call FLOW_STAGE,6_final,7_eco,$(FLOW_DIR)/eco.tcl)

# Check the placed design against the floorplan and scan targets
flow-check: $(FLOW_RESULTS)/3_place.odb
	@echo "== floorplan check"
	FLOW_CHECK_DEF=$(FLOW_RESULTS)/3_place.def $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl

.PHONY: FORCE
FORCE:
