# Equivalence of the routed netlist

# The routed netlist is proved against the synthesized netlist and the RTL.
EQUIV_DIR ?= build/equiv
ROUTED_NETLIST ?= $(FLOW_RESULTS)/$(LAYOUT_STAGE).v
ROUTED_GOLDEN ?= $(SYNTH_FIXED_DIR)/$(TOP).v
ROUTED_RTL ?= $(RTL_FILES)
ROUTED_RTL_HINTS ?= $(SYNTH_FIXED_DIR)/run/hints
ROUTED_FAULT_RULE ?= tests/cases/routed_gate_swap.sed
ROUTED_FAULT_DIR = $(EQUIV_DIR)/routed_fault

.PHONY: equiv-routed equiv-routed-fault equiv-routed-rtl
equiv-routed: $(EQUIV_DIR)/routed/pass
	@grep -E '^(compare points proved|verdict):' $(EQUIV_DIR)/routed/run/result.txt | sed 's/^/equiv-routed: /'

# Prove the routed netlist with its registers paired
# Both netlists are hashed as they stand and are never rebuilt from here,
# so that a proof cannot start synthesis or a layout run. Build them first.
$(EQUIV_DIR)/routed/inputs.sha: FORCE
	$(call stamp_inputs,$(LANES) $(EQUIV_VERSION),$(ROUTED_GOLDEN) $(ROUTED_NETLIST) $(EQUIV_TOOL_FILES))

$(EQUIV_DIR)/routed/pass: $(EQUIV_DIR)/routed/inputs.sha
	@echo "== equivalence of $(ROUTED_NETLIST) with $(ROUTED_GOLDEN)"
	rm -f $@
	LANES=$(LANES) $(EQUIV_RUN) netlist $(ROUTED_GOLDEN) $(ROUTED_NETLIST) $(@D)/run
	touch $@

# Change one gate in a copy and expect a difference
equiv-routed-fault:
	@echo "== equivalence of $(ROUTED_NETLIST) with one gate changed"
	mkdir -p $(ROUTED_FAULT_DIR)
	sed -f $(ROUTED_FAULT_RULE) $(ROUTED_NETLIST) > $(ROUTED_FAULT_DIR)/$(notdir $(ROUTED_NETLIST))

# Check that exactly one line differs
	diff $(ROUTED_NETLIST) $(ROUTED_FAULT_DIR)/$(notdir $(ROUTED_NETLIST)) > $(ROUTED_FAULT_DIR)/gate.diff || [ $$? -eq 1 ]
	cat $(ROUTED_FAULT_DIR)/gate.diff
	[ "$$(grep -c '^[<>]' $(ROUTED_FAULT_DIR)/gate.diff)" -eq 2 ] \
		|| { echo "equiv-routed-fault: $(ROUTED_FAULT_RULE) must change exactly one line"; exit 1; }

# Run the proof, which must end in a difference
	if LANES=$(LANES) $(EQUIV_RUN) netlist $(ROUTED_GOLDEN) $(ROUTED_FAULT_DIR)/$(notdir $(ROUTED_NETLIST)) \
		$(ROUTED_FAULT_DIR)/run; then \
	    echo "equiv-routed-fault: the changed netlist was proved equal"; exit 1; \
	fi
	grep -q '^result: not-equal' $(ROUTED_FAULT_DIR)/run/result.txt \
		|| { echo "equiv-routed-fault: the proof failed without finding a difference"; exit 1; }
	@echo "equiv-routed-fault: the changed gate was found"

# Prove the routed netlist against the fixed RTL itself
$(EQUIV_DIR)/routed_rtl/inputs.sha: FORCE
	$(call stamp_inputs,$(LANES) $(EQUIV_VERSION),$(ROUTED_NETLIST) $(ROUTED_RTL) $(EQUIV_TOOL_FILES))

$(EQUIV_DIR)/routed_rtl/pass: $(EQUIV_DIR)/routed_rtl/inputs.sha
	@echo "== equivalence of $(ROUTED_NETLIST) with the RTL"
	rm -f $@
	LANES=$(LANES) $(EQUIV_RUN) rtl $(ROUTED_NETLIST) $(ROUTED_RTL_HINTS) $(@D)/run $(ROUTED_RTL)
	touch $@

equiv-routed-rtl: $(EQUIV_DIR)/routed_rtl/pass
	@grep -E '^(compare points proved|verdict):' $(EQUIV_DIR)/routed_rtl/run/result.txt | sed 's/^/equiv-routed-rtl: /'
