# ============================================================================
# four_state.mk
# Four-state reset check on a gate netlist
# ============================================================================

FOUR_STATE_NETLIST      ?= $(FLOW_BUILD)/1_synth.v
FOUR_STATE_NEGATIVE_OUT ?= $(FLOW_ROOT)/build/four_state/negative

.PHONY: four-state four-state-negative four-state-list-negative

four-state:
	NETLIST=$(abspath $(FOUR_STATE_NETLIST)) $(FLOW_ROOT)/scripts/four_state.sh

# The lane 0 command-ready register behind a gate whose enable is tied low
# must leave cmd0_ready unknown and fail the check.
four-state-negative:
	mkdir -p $(FOUR_STATE_NEGATIVE_OUT)
	python3 $(FLOW_ROOT)/tests/four_state/closed_gate.py \
	  --netlist $(abspath $(FOUR_STATE_NETLIST)) \
	  --out     $(FOUR_STATE_NEGATIVE_OUT)/closed_gate.v
	NETLIST=$(FOUR_STATE_NEGATIVE_OUT)/closed_gate.v FOUR_STATE_OUT=$(FOUR_STATE_NEGATIVE_OUT) \
	  $(FLOW_ROOT)/scripts/four_state.sh > $(FOUR_STATE_NEGATIVE_OUT)/check.log 2>&1; \
	cat $(FOUR_STATE_NEGATIVE_OUT)/check.log; \
	if tail -n 1 $(FOUR_STATE_NEGATIVE_OUT)/check.log | grep -q '^FOUR_STATE FAIL [1-9][0-9]* control outputs unknown' \
	  && grep -q '^FOUR_STATE cmd0_ready  *UNKNOWN' $(FOUR_STATE_NEGATIVE_OUT)/check.log; then \
	  echo "FOUR_STATE_NEGATIVE PASS closed gate leaves cmd0_ready unknown"; \
	else \
	  echo "FOUR_STATE_NEGATIVE FAIL closed gate not caught"; exit 1; \
	fi

# A census with one flop outside the explained list must fail the list check
four-state-list-negative:
	@if python3 $(FLOW_ROOT)/tests/four_state/unknown_flops.py \
	    --log $(FLOW_ROOT)/tests/cases/four_state_unexplained.log \
	    --explained $(FLOW_ROOT)/tests/four_state/unknown_flops.txt; then \
	  echo "FOUR_STATE_LIST_NEGATIVE FAIL unexplained flop not caught"; exit 1; \
	else \
	  echo "FOUR_STATE_LIST_NEGATIVE PASS unexplained flop caught"; \
	fi
