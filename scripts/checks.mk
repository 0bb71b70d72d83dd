# ============================================================================
# checks.mk
# Layout, clock tree and timing path checks of the routed edec
# ============================================================================

SHELL          := /bin/bash
CHECKS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD     ?= $(CHECKS_ROOT)/build/flow/edec
OPENROAD       ?= openroad
CHECK_BUILD    ?= $(CHECKS_ROOT)/build/checks
CHECK_DATABASE ?= $(FLOW_BUILD)/6_final.odb
CHECK_SPEF     ?= $(wildcard $(basename $(CHECK_DATABASE)).spef)
CHECK_THREADS  ?= 4

# verdict_run(log, verdict name, command)
# The log keeps the whole session and the console shows the verdicts. A
# session that ends without its verdict line, by a Tcl error or a crash,
# gets a failing verdict here.
define verdict_run
	@mkdir -p $(CHECK_BUILD)
	@$(3) 2>&1 \
	  | tee $(CHECK_BUILD)/$(1).log | grep --line-buffered -E '^(PASS|FAIL|$(2)) '; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ] && tail -n 1 $(CHECK_BUILD)/$(1).log | grep -q '^$(2) PASS'; then \
	  exit 0; \
	fi; \
	if ! tail -n 1 $(CHECK_BUILD)/$(1).log | grep -q '^$(2) FAIL'; then \
	  grep -vE '^(PASS|FAIL|$(2)) ' $(CHECK_BUILD)/$(1).log | tail -n 3; \
	  echo "$(2) FAIL the session ended without a verdict, exit $$status, see $(CHECK_BUILD)/$(1).log"; \
	fi; \
	exit 1
endef

# check_run(script, verdict name)
define check_run
	$(call verdict_run,$(1),$(2),CHECK_DATABASE=$(abspath $(CHECK_DATABASE)) \
	CHECK_SPEF=$(if $(CHECK_SPEF),$(abspath $(CHECK_SPEF))) \
	CHECK_BUILD=$(CHECK_BUILD) \
	FLOW_THREADS=$(CHECK_THREADS) \
	OPENROAD=$(OPENROAD) \
	$(OPENROAD) -no_splash -threads $(CHECK_THREADS) -exit $(CHECKS_ROOT)/scripts/$(1).tcl)
endef

.PHONY: check-layout check-clock-tree

check-layout:
	$(call check_run,check_layout,CHECK_LAYOUT)

check-clock-tree:
	$(call check_run,check_clock_tree,CHECK_CLOCK_TREE)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each check reads the views in VIEWS_DIR. A bad input for a negative run is
# named by CHECK_VIEWS_GDS, CHECK_VIEWS_LEF, CHECK_VIEWS_LIB or
# CHECK_VIEWS_SDC. The block's own port timing, the heavy part of the model
# check, is written to VIEWS_FIGURES by check-views-timing.
VIEWS_DIR           ?= $(FLOW_BUILD)/handoff
VIEWS_FIGURES       ?= $(CHECK_BUILD)
CHECK_VIEWS_GDS     ?= $(VIEWS_DIR)/edec.gds
CHECK_VIEWS_CORNERS ?= ss ff
PYTHON_EXE          ?= python3
STA                 ?= sta

# views_environment(check build)
views_environment = VIEWS_DIR=$(abspath $(VIEWS_DIR)) FLOW_BUILD=$(abspath $(FLOW_BUILD)) CHECK_BUILD=$(1) \
  $(if $(CHECK_VIEWS_LEF),CHECK_VIEWS_LEF=$(abspath $(CHECK_VIEWS_LEF))) \
  $(if $(CHECK_VIEWS_SDC),CHECK_VIEWS_SDC="$(abspath $(CHECK_VIEWS_SDC))") \
  $(if $(CHECK_VIEWS_LIB),CHECK_VIEWS_LIB=$(abspath $(CHECK_VIEWS_LIB)))

.PHONY: check-views check-views-gds check-views-lef check-views-timing check-views-model check-views-liberty check-views-sdc check-views-negative

# Every check runs even when an earlier one fails.
check-views:
	@status=0; \
	for check in gds lef liberty sdc; do \
	  $(MAKE) --no-print-directory check-views-$$check || status=1; \
	done; \
	exit $$status

check-views-gds:
	$(call verdict_run,check_views_gds,CHECK_VIEWS_GDS,$(PYTHON_EXE) $(CHECKS_ROOT)/scripts/check_views_gds.py \
	  --gds $(abspath $(CHECK_VIEWS_GDS)) --def $(abspath $(FLOW_BUILD))/6_final.def --settings $(CHECKS_ROOT)/flow/settings.tcl)

check-views-lef:
	$(call verdict_run,check_views_lef,CHECK_VIEWS_LEF,$(call views_environment,$(CHECK_BUILD)) \
	  $(OPENROAD) -no_splash -threads 2 -exit $(CHECKS_ROOT)/scripts/check_views_lef.tcl)

check-views-timing: $(addprefix check-views-timing-,$(CHECK_VIEWS_CORNERS))

check-views-timing-%:
	$(call verdict_run,check_views_timing_$*,CHECK_VIEWS_TIMING,$(call views_environment,$(abspath $(VIEWS_FIGURES))) \
	  CHECK_VIEWS_CORNER=$* CHECK_DATABASE=$(abspath $(CHECK_DATABASE)) CHECK_SPEF=$(if $(CHECK_SPEF),$(abspath $(CHECK_SPEF))) \
	  $(OPENROAD) -no_splash -threads 2 -exit $(CHECKS_ROOT)/scripts/check_views_timing.tcl)

check-views-model: $(addprefix check-views-model-,$(CHECK_VIEWS_CORNERS))

check-views-model-%:
	$(call verdict_run,check_views_liberty_$*,CHECK_VIEWS_LIBERTY,$(call views_environment,$(CHECK_BUILD)) \
	  VIEWS_FIGURES=$(abspath $(VIEWS_FIGURES)) CHECK_VIEWS_CORNER=$* \
	  $(STA) -no_splash -exit $(CHECKS_ROOT)/scripts/check_views_liberty.tcl)

check-views-liberty:
	@$(MAKE) --no-print-directory check-views-timing
	@$(MAKE) --no-print-directory check-views-model

check-views-sdc:
	$(call verdict_run,check_views_sdc,CHECK_VIEWS_SDC,$(call views_environment,$(CHECK_BUILD)) STA=$(STA) \
	  $(STA) -no_splash -exit $(CHECKS_ROOT)/scripts/check_views_sdc.tcl)

# Succeeds only when each view check fails on a view with one fault. The
# model check reuses the block figures of check-views-timing at SS.
check-views-negative:
	FLOW_BUILD=$(abspath $(FLOW_BUILD)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) CHECK_BUILD=$(CHECK_BUILD) \
	  PYTHON_EXE=$(PYTHON_EXE) MAKE="$(MAKE)" $(CHECKS_ROOT)/tests/views/views_negative.sh

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------
# Failing endpoints by path class at one corner. CHECK_SPEF names that
# corner's extraction, or PATHS_PARASITICS=global_route estimates them from
# the global route of CHECK_DATABASE. PATHS_STRICT=1 fails on an endpoint
# that no class takes.
PATHS_CORNER     ?= SS
PATHS_PARASITICS ?= spef
PATHS_STRICT     ?= 0
PATHS_WORST      ?=
PATHS_ENDPOINTS  ?=
PATHS_RULES      ?=

.PHONY: path-classes

path-classes: export PATHS_CORNER     := $(PATHS_CORNER)
path-classes: export PATHS_PARASITICS := $(PATHS_PARASITICS)
path-classes: export PATHS_STRICT     := $(PATHS_STRICT)
path-classes: export PATHS_WORST      := $(PATHS_WORST)
path-classes: export PATHS_ENDPOINTS  := $(if $(PATHS_ENDPOINTS),$(abspath $(PATHS_ENDPOINTS)))
path-classes: export PATHS_RULES      := $(if $(PATHS_RULES),$(abspath $(PATHS_RULES)))
path-classes:
	$(call check_run,path_classes,PATH_CLASSES)
