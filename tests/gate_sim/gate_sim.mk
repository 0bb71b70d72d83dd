# ============================================================================
# gate_sim.mk
# Scan shift and read latency on the final netlist
# ============================================================================

GATE_NETLIST ?= $(FLOW_BUILD)/6_final.v
SCAN_FAULT   ?= swap

.PHONY: scan-shift scan-shift-negative read-latency

scan-shift:
	NETLIST=$(abspath $(GATE_NETLIST)) $(FLOW_ROOT)/scripts/scan_shift.sh

# Succeeds only when the check fails on a netlist with one scan fault
scan-shift-negative:
	NETLIST=$(abspath $(GATE_NETLIST)) SCAN_FAULT=$(SCAN_FAULT) $(FLOW_ROOT)/tests/scan_shift/scan_shift_negative.sh

read-latency:
	NETLIST=$(abspath $(GATE_NETLIST)) $(FLOW_ROOT)/scripts/read_latency.sh
