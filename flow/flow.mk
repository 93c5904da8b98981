# Physical flow

# Tool defaults, normally set in tools/tools.mk
PNR           ?= openroad
PNR_FLAGS     ?= -no_init -exit
LAYOUT_VIEWER ?= openroad
KLAYOUT       ?= klayout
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

FLOW_STAGE = mkdir -p $(FLOW_LOGS) && FLOW_FROM=$(1) $(PNR) $(PNR_FLAGS) \
	-log $(FLOW_LOGS)/$(2).log $(FLOW_DIR)/$(3)

FLOW_SETUP = $(FLOW_DIR)/flow.mk $(FLOW_DIR)/setup.tcl $(FLOW_SDC)

.PHONY: floorplan pdn place cts route final gds layout-image flow flow-check eco

floorplan: $(FLOW_RESULTS)/1_floorplan.odb
pdn: $(FLOW_RESULTS)/2_pdn.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb
gds: $(FLOW_RESULTS)/6_final.gds
layout-image: $(FLOW_RESULTS)/images/layout.png
flow: gds layout-image

$(FLOW_DIR)/pin_order.txt: $(FLOW_DIR)/pin_order.tcl
	tclsh $<

$(FLOW_RESULTS)/1_floorplan.odb: $(FLOW_SETUP) $(FLOW_NETLIST) $(FLOW_DIR)/floorplan.tcl \
		$(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/pins.tcl $(FLOOR_PIN_ORDER)
	@echo "== floorplan"
	$(call FLOW_STAGE,,1_floorplan,floorplan.tcl)

$(FLOW_RESULTS)/2_pdn.odb: $(FLOW_RESULTS)/1_floorplan.odb $(FLOW_DIR)/pdn.tcl
	@echo "== power grid"
	$(call FLOW_STAGE,1_floorplan,2_pdn,pdn.tcl)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_pdn.odb $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl
	@echo "== placement"
	$(call FLOW_STAGE,2_pdn,3_place,place.tcl)

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_DIR)/cts.tcl
	@echo "== clock tree"
	$(call FLOW_STAGE,3_place,4_cts,cts.tcl)

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_DIR)/route.tcl
	@echo "== routing"
	$(call FLOW_STAGE,4_cts,5_route,route.tcl)

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_DIR)/final.tcl
	@echo "== fill and final views"
	$(call FLOW_STAGE,5_route,6_final,final.tcl)

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb $(FLOW_DIR)/gds_merge.py
	@echo "== GDS merge"
	$(KLAYOUT) -zz -rd def_file=$(FLOW_RESULTS)/6_final.def -rd gds_file=$@ \
		-rd platform=$(FLOW_PLATFORM) -r $(FLOW_DIR)/gds_merge.py

$(FLOW_RESULTS)/images/layout.png: $(FLOW_RESULTS)/6_final.odb $(FLOW_DIR)/image.tcl
	@echo "== layout picture"
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen FLOW_IMAGE_DEF=$(FLOW_RESULTS)/6_final.def FLOW_IMAGE=$@ \
		$(LAYOUT_VIEWER) -no_init -exit $(FLOW_DIR)/image.tcl

# Apply an ECO to the routed layout
export ECO_EDITS ?=
eco: $(FLOW_RESULTS)/6_final.odb $(FLOW_DIR)/eco.tcl $(ECO_EDITS)
	@echo "== ECO"
	test -n "$(ECO_EDITS)"
	$(call FLOW_STAGE,6_final,7_eco,eco.tcl)

# Check the placed design against the floorplan and scan targets
flow-check: $(FLOW_RESULTS)/3_place.odb
	@echo "== floorplan check"
	FLOW_CHECK_DEF=$(FLOW_RESULTS)/3_place.def $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl
