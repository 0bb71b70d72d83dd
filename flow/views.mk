# ============================================================================
# views.mk
# Hand-off views of edec from its final database
# ============================================================================

# This file holds no rule of the flow, so the 6_final files are taken as they
# stand and a view is remade only when one of them or its script is newer.

SHELL          := /bin/bash
VIEWS_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS   := $(VIEWS_ROOT)/flow
FLOW_BUILD     ?= $(VIEWS_ROOT)/build/flow/edec
HANDOFF        := $(FLOW_BUILD)/handoff
VIEWS_THREADS  ?= 2
OPENROAD       ?= openroad
FLOW_COMMON    := $(FLOW_SCRIPTS)/settings.tcl $(FLOW_SCRIPTS)/open.tcl
FINAL          := $(FLOW_BUILD)/6_final

# views_session(log, script, environment)
define views_session
	@mkdir -p $(HANDOFF)
	$(3) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(VIEWS_THREADS) \
	  $(OPENROAD) -no_splash -threads $(VIEWS_THREADS) -exit $(FLOW_SCRIPTS)/$(2) > $(FLOW_BUILD)/$(1).log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(1).log; exit 1; }
endef

.PHONY: views

views: $(HANDOFF)/edec.lef \
       $(HANDOFF)/edec_ss.lib $(HANDOFF)/edec_ff.lib \
       $(HANDOFF)/edec_func_ss.sdc $(HANDOFF)/edec_func_ff.sdc \
       $(HANDOFF)/edec_shift_ss.sdc $(HANDOFF)/edec_shift_ff.sdc \
       $(HANDOFF)/edec.gds $(HANDOFF)/edec.v $(HANDOFF)/edec.spef

$(FINAL).odb $(FINAL).v $(FINAL).spef $(FINAL).gds:
	@echo "views: $@ is missing; make finish and make gds build it"; exit 1

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
$(HANDOFF)/edec.lef: $(FINAL).odb $(FLOW_SCRIPTS)/abstract.tcl $(FLOW_COMMON)
	$(call views_session,7_abstract,abstract.tcl)

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
# One session for each corner, named ss or ff
$(HANDOFF)/edec_%.lib: $(FINAL).odb $(FINAL).spef $(FLOW_SCRIPTS)/timing_model.tcl $(VIEWS_ROOT)/constraints/edec_func.sdc $(FLOW_COMMON)
	$(call views_session,7_timing_model_$*,timing_model.tcl,TIMING_MODEL_CORNER=$*)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# One session for each mode writes both corners.
$(HANDOFF)/edec_func_ss.sdc $(HANDOFF)/edec_func_ff.sdc &: $(FINAL).odb $(FINAL).spef $(FLOW_SCRIPTS)/handoff_constraints.tcl $(VIEWS_ROOT)/constraints/edec_func.sdc $(FLOW_COMMON)
	$(call views_session,7_constraints_func,handoff_constraints.tcl,HANDOFF_MODE=func)

$(HANDOFF)/edec_shift_ss.sdc $(HANDOFF)/edec_shift_ff.sdc &: $(FINAL).odb $(FINAL).spef $(FLOW_SCRIPTS)/handoff_constraints.tcl $(VIEWS_ROOT)/constraints/edec_shift.sdc $(FLOW_COMMON)
	$(call views_session,7_constraints_shift,handoff_constraints.tcl,HANDOFF_MODE=shift)

# ----------------------------------------------------------------------------
# Layout, netlist and parasitics
# ----------------------------------------------------------------------------
# The kit has one extraction rule set, so the single SPEF serves both corners.
$(HANDOFF)/edec.gds:  $(FINAL).gds
$(HANDOFF)/edec.v:    $(FINAL).v
$(HANDOFF)/edec.spef: $(FINAL).spef

$(HANDOFF)/edec.gds $(HANDOFF)/edec.v $(HANDOFF)/edec.spef:
	@mkdir -p $(HANDOFF)
	cp $< $@
