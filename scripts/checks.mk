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

# check_run(script, verdict name)
# The log keeps the whole session and the console shows the verdicts. A
# session that ends without its verdict line, by a Tcl error or a crash,
# gets a failing verdict here.
define check_run
	@mkdir -p $(CHECK_BUILD)
	@CHECK_DATABASE=$(abspath $(CHECK_DATABASE)) \
	CHECK_SPEF=$(if $(CHECK_SPEF),$(abspath $(CHECK_SPEF))) \
	CHECK_BUILD=$(CHECK_BUILD) \
	FLOW_THREADS=$(CHECK_THREADS) \
	OPENROAD=$(OPENROAD) \
	$(OPENROAD) -no_splash -threads $(CHECK_THREADS) -exit $(CHECKS_ROOT)/scripts/$(1).tcl 2>&1 \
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

.PHONY: check-layout check-clock-tree

check-layout:
	$(call check_run,check_layout,CHECK_LAYOUT)

check-clock-tree:
	$(call check_run,check_clock_tree,CHECK_CLOCK_TREE)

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
