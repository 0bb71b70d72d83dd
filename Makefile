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

.PHONY: all ci ci-function ci-flow ci-four-state model-test lint bench mutants early signoff own-checks clean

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
# Verilator finds neither the clock gate cell nor the SRAM in the RTL, so
# the cell comes from Liberty and the SRAM from the four-state model.
LINT_MODELS := build/lint

lint:
	mkdir -p $(LINT_MODELS)
	$(PYTHON) tests/gate_sim/verilator_models.py \
	  --sources     $(RTL_SOURCES) \
	  --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  --cells-out   $(LINT_MODELS)/cells.v
	verilator --lint-only -Wall -Wno-fatal --top-module edec \
	  $(LINT_MODELS)/cells.v tests/four_state/fakeram7_256x256.v $(RTL_SOURCES) \
	  > build/lint.log 2>&1; grep -c '%Warning' build/lint.log || true
	@! grep -q '%Error' build/lint.log

bench:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only mutants,coverage --out build/signoff/mutants

# ----------------------------------------------------------------------------
# Early sign-off on the placed database
# ----------------------------------------------------------------------------
early: $(FLOW_BUILD)/3_place.odb
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_BUILD)/3_place.odb --out build/signoff/early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The function checks need no netlist and the flow needs no bench, so the
# two branches run side by side on their own shares of the 15 cores, 6 jobs
# of signoff beside 8 flow threads and one simulator. Each branch writes its
# own log under build/ci, both logs are printed at the end, and make ci fails
# if either branch did. CI places without the routability pass's inflation
# and without the setup repair after placement, so placed timing and
# congestion are judged on make place.
CI_LOGS         := build/ci
CI_SIGNOFF_JOBS ?= 6
CI_FLOW_THREADS ?= 8
CI_BRANCHES     := function flow
CI_CHECKS       := lock,design,bench,mutants,coverage

# ci_branch(name, command)
# Every line of a branch log starts with the time it was written, and the
# last line gives the branch's verdict.
define ci_branch
	@start=$$(date +%s); log=$(CI_LOGS)/$(1).log; \
	{ $(2); } 2>&1 | while IFS= read -r line || [ -n "$$line" ]; do printf '%(%T)T %s\n' -1 "$$line"; done > $$log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ]; then verdict=passed; else verdict="FAILED with exit $$status"; fi; \
	echo "ci: $(1) $$verdict after $$(( $$(date +%s) - start )) s" | tee -a $$log; \
	exit $$status
endef

# Four job slots hold the function branch and, in the flow branch, the early
# run, the floorplan check and the four-state check. The jobs share one
# jobserver, so no make below this one sets its own job count.
ci: model-test
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); status=0; \
	$(MAKE) --no-print-directory -k -j 4 -Otarget $(addprefix ci-,$(CI_BRANCHES)) || status=1; \
	for branch in $(CI_BRANCHES); do \
	  echo "==== $(CI_LOGS)/$$branch.log"; cat $(CI_LOGS)/$$branch.log; \
	done; \
	tail -q -n 1 $(addprefix $(CI_LOGS)/,$(addsuffix .log,$(CI_BRANCHES))); \
	exit $$status

ci-function:
	$(call ci_branch,function,$(SIGNOFF) run $(CONFIG) -j $(CI_SIGNOFF_JOBS) --only $(CI_CHECKS) --out build/signoff/ci)

# The four-state check needs only the synthesized netlist, so it runs beside
# floorplan and placement.
ci-flow:
	$(call ci_branch,flow,$(MAKE) --no-print-directory FLOW_THREADS=$(CI_FLOW_THREADS) SIGNOFF_JOBS=$(CI_FLOW_THREADS) PLACE_SETUP_REPAIR=0 PLACE_ROUTABILITY=0 early check-floorplan ci-four-state)

ci-four-state: $(FLOW_BUILD)/1_synth.v
	$(MAKE) --no-print-directory four-state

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
	rm -rf build/flow build/signoff build/lint build/lint.log
