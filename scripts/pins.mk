# Pin order check and drop map

PINS_DIR ?= build/pins_check
PIN_ORDER_DEF ?= $(FLOW_RESULTS)/$(LAYOUT_STAGE).def
PIN_ORDER_FILE ?= $(FLOOR_PIN_ORDER)
# Two neighbours in the middle of the west edge, with no brackets in their names
PIN_FAULT_PAIR ?= lvl_valid lvl_ready

.PHONY: pin-order pin-order-fault drop-map drop-map-fault

# The DEF is not a prerequisite, so that a check of a finished layout never
# starts the flow again. The script fails when the DEF is missing.
pin-order:
	@echo "== pin order of $(PIN_ORDER_DEF)"
	mkdir -p $(PINS_DIR)
	python3 scripts/check_pin_order.py $(PIN_ORDER_DEF) $(PIN_ORDER_FILE) | tee $(PINS_DIR)/pin_order.log

# Swap the places of two neighbouring west pins in a copy and expect the check to fail
pin-order-fault:
	@echo "== pin order of $(PIN_ORDER_DEF) with $(word 1,$(PIN_FAULT_PAIR)) and $(word 2,$(PIN_FAULT_PAIR)) swapped"
	mkdir -p $(PINS_DIR)/fault
	awk -v first=$(word 1,$(PIN_FAULT_PAIR)) -v second=$(word 2,$(PIN_FAULT_PAIR)) ' \
		FNR == 1 { pass++ } \
		/^PINS / { inside = 1 } \
		/^END PINS/ { inside = 0 } \
		inside && $$1 == "-" { name = $$2 } \
		inside && (name == first || name == second) && /^ *\+ (FIXED|PLACED) / { \
			if (pass == 1) { place[name] = $$0; next } \
			$$0 = place[name == first ? second : first] \
		} \
		pass == 2 { print } \
		END { if (!(first in place) || !(second in place)) { print "pin " first " or " second " not placed" > "/dev/stderr"; exit 1 } }' \
		$(PIN_ORDER_DEF) $(PIN_ORDER_DEF) > $(PINS_DIR)/fault/swapped.def
	! cmp -s $(PIN_ORDER_DEF) $(PINS_DIR)/fault/swapped.def
	! python3 scripts/check_pin_order.py $(PINS_DIR)/fault/swapped.def $(PIN_ORDER_FILE) | tee $(PINS_DIR)/fault/check.log
	grep -E 'swapped pair ($(word 1,$(PIN_FAULT_PAIR)) and $(word 2,$(PIN_FAULT_PAIR))|$(word 2,$(PIN_FAULT_PAIR)) and $(word 1,$(PIN_FAULT_PAIR)))$$' \
		$(PINS_DIR)/fault/check.log
	@echo "pin-order-fault: the check found the $(PIN_FAULT_PAIR) pair"

# Drop map of one sign-off IR run
# Give DROP_MAP_BOX as x0 y0 x1 y1 in um to report the worst drop in that box.
DROP_MAP_IR ?= build/signoff/$(TOP)/ir
DROP_MAP_DEF ?= $(FLOW_RESULTS)/$(LAYOUT_STAGE).def
DROP_MAP_SOURCES ?= signoff/bump_sources.toml
DROP_MAP_OUT ?= $(PINS_DIR)/drop_map.png
DROP_MAP_BOX ?=

drop-map:
	@echo "== drop map of $(DROP_MAP_IR)"
	mkdir -p $(dir $(DROP_MAP_OUT))
	python3 scripts/drop_map.py --vdd $(DROP_MAP_IR)/VDD.voltage.csv --vss $(DROP_MAP_IR)/VSS.voltage.csv \
		$(if $(DROP_MAP_DEF),--def $(DROP_MAP_DEF)) $(if $(DROP_MAP_SOURCES),--sources $(DROP_MAP_SOURCES)) \
		$(if $(strip $(DROP_MAP_BOX)),--box $(DROP_MAP_BOX)) --out $(DROP_MAP_OUT)

# Empty the VDD file in a copy and expect the map to fail
drop-map-fault:
	@echo "== drop map with an empty VDD file"
	mkdir -p $(PINS_DIR)/drop_fault
	: > $(PINS_DIR)/drop_fault/VDD.voltage.csv
	! python3 scripts/drop_map.py --vdd $(PINS_DIR)/drop_fault/VDD.voltage.csv --vss $(DROP_MAP_IR)/VSS.voltage.csv \
		$(if $(DROP_MAP_DEF),--def $(DROP_MAP_DEF)) --out $(PINS_DIR)/drop_fault/drop_map.png \
		2>&1 | tee $(PINS_DIR)/drop_fault/drop_map.log
	grep -q 'no rows' $(PINS_DIR)/drop_fault/drop_map.log
	test ! -e $(PINS_DIR)/drop_fault/drop_map.png
	@echo "drop-map-fault: the empty file was refused"
