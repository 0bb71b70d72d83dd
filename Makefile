# ============================================================================
# Makefile
# Build, test and sign-off targets of the edec block
# ============================================================================

SHELL        := /bin/bash
CONFIG       := signoff/edec.toml
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
PYTHON       ?= python3

.PHONY: all ci model-test lint bench mutants open-runs early signoff own-checks clean

all: place

include flow/flow.mk
include tests/four_state/four_state.mk
include scripts/checks.mk
include tests/gate_sim/gate_sim.mk

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------
model-test:
	$(PYTHON) -B -m unittest discover -s model

# ----------------------------------------------------------------------------
# RTL and bench
# ----------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module edec $(RTL_SOURCES) \
	  > build/lint.log 2>&1; grep -c '%Warning' build/lint.log || true
	@! grep -q '%Error' build/lint.log

bench:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only mutants,coverage --out build/signoff/mutants

# Bench runs of clauses that the frozen RTL misses, listed in signoff/pending
open-runs:
	$(FLOW_ROOT)/scripts/open_runs.sh

# ----------------------------------------------------------------------------
# Early sign-off on the placed database
# ----------------------------------------------------------------------------
early: $(FLOW_BUILD)/3_place.odb
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_BUILD)/3_place.odb --out build/signoff/early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# CI places without the setup repair after placement. Placed timing is
# judged on make place.
ci: model-test
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/ci
	$(MAKE) place early check-floorplan four-state PLACE_SETUP_REPAIR=0

# ----------------------------------------------------------------------------
# Sign-off of the routed block
# ----------------------------------------------------------------------------
# Every check runs even when an earlier one fails, and the target fails at
# the end if any did. The own checks run beside the sign-off run and print
# after it. The verdict and figures are in build/signoff/edec.
OWN_CHECKS := check-floorplan check-layout check-clock-tree four-state-final scan-shift read-latency

signoff: gds
	@mkdir -p build/checks; status=0; \
	$(MAKE) -k own-checks > build/checks/own-checks.log 2>&1 & own=$$!; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/edec || status=1; \
	wait $$own || status=1; \
	cat build/checks/own-checks.log; \
	exit $$status

own-checks: $(OWN_CHECKS)

four-state-final: $(FLOW_BUILD)/6_final.v
	FOUR_STATE_OUT=$(FLOW_ROOT)/build/four_state/final $(MAKE) four-state FOUR_STATE_NETLIST=$(FLOW_BUILD)/6_final.v

clean:
	rm -rf build/flow build/signoff build/lint.log
