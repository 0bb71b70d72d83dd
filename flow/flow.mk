# ============================================================================
# flow.mk
# Make targets of the edec flow from RTL to GDS
# ============================================================================

FLOW_ROOT           := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS        := $(FLOW_ROOT)/flow
FLOW_BUILD          ?= $(FLOW_ROOT)/build/flow/edec
FLOW_THREADS        ?= 8
NUM_BANKS           ?= 14
PLACE_TIMING_DRIVEN ?= 0
PLACE_SETUP_REPAIR  ?= 1
PLACE_ROUTABILITY   ?= 1
ROUTE_PASSES        ?= 30
ROUTE_THREADS       ?= $(FLOW_THREADS)
export FLOW_BUILD FLOW_THREADS NUM_BANKS PLACE_TIMING_DRIVEN PLACE_SETUP_REPAIR PLACE_ROUTABILITY ROUTE_PASSES ROUTE_THREADS

YOSYS               ?= yosys
OPENROAD            ?= openroad
PYTHON_EXE          ?= python3
OPENROAD_RUN         = $(OPENROAD) -no_splash -threads $(FLOW_THREADS) -exit

RTL_SOURCES         := $(FLOW_ROOT)/rtl/edec_pkg.sv $(sort $(wildcard $(FLOW_ROOT)/rtl/*/*.sv)) $(FLOW_ROOT)/rtl/edec.sv
FLOW_COMMON         := $(FLOW_SCRIPTS)/settings.tcl $(FLOW_SCRIPTS)/open.tcl
FUNC_SDC            := $(FLOW_ROOT)/constraints/edec_func.sdc
STAGE_COMMON        := $(FLOW_COMMON) $(FLOW_SCRIPTS)/stage_constraints.tcl $(FLOW_SCRIPTS)/reports.tcl

.PHONY: synth floorplan place clock-tree global-route route eco finish gds views check-floorplan congestion layout-image routed-image congestion-image flow-force

synth:        $(FLOW_BUILD)/1_synth.v
floorplan:    $(FLOW_BUILD)/2_floorplan.odb
place:        $(FLOW_BUILD)/3_place.odb
clock-tree:   $(FLOW_BUILD)/4_cts.odb
global-route: $(FLOW_BUILD)/5_1_grt.odb
route:        $(FLOW_BUILD)/5_2_route.odb
eco:          $(FLOW_BUILD)/5_3_eco.odb
finish:       $(FLOW_BUILD)/6_final.odb
gds:          $(FLOW_BUILD)/6_final.gds

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns only when the content of its inputs changes. Each stamp
# holds a hash of its inputs and the make settings, and is replaced only when
# that hash differs, so its time moves only on a real change.
define content_stamp
	@mkdir -p $(FLOW_BUILD)
	@{ sha256sum $(filter-out flow-force,$^) | cut -d' ' -f1; echo NUM_BANKS=$(NUM_BANKS) PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN) PLACE_SETUP_REPAIR=$(PLACE_SETUP_REPAIR) PLACE_ROUTABILITY=$(PLACE_ROUTABILITY); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# openroad_stage(output, script)
define openroad_stage
	$(OPENROAD_RUN) $(FLOW_SCRIPTS)/$(2) > $(FLOW_BUILD)/$(1).log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(1).log; exit 1; }
endef

flow-force:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(FLOW_BUILD)/1_synth.hash: $(RTL_SOURCES) $(FLOW_SCRIPTS)/synth.tcl $(FLOW_SCRIPTS)/settings.tcl flow-force
	$(content_stamp)

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.hash
	$(YOSYS) -c $(FLOW_SCRIPTS)/synth.tcl > $(FLOW_BUILD)/1_synth.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/1_synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Floorplan, power grid and scan
# ----------------------------------------------------------------------------
$(FLOW_BUILD)/2_1_floorplan.hash: $(FLOW_BUILD)/1_synth.v $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/pins.tcl $(FLOW_COMMON) flow-force
	$(content_stamp)

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/2_1_floorplan.hash
	$(call openroad_stage,2_1_floorplan,floorplan.tcl)

$(FLOW_BUILD)/2_2_power_grid.hash: $(FLOW_BUILD)/2_1_floorplan.odb $(FLOW_SCRIPTS)/power_grid.tcl $(FLOW_COMMON) flow-force
	$(content_stamp)

$(FLOW_BUILD)/2_2_power_grid.odb: $(FLOW_BUILD)/2_2_power_grid.hash
	$(call openroad_stage,2_2_power_grid,power_grid.tcl)

$(FLOW_BUILD)/2_floorplan.hash: $(FLOW_BUILD)/2_2_power_grid.odb $(FLOW_SCRIPTS)/scan.tcl $(FLOW_COMMON) flow-force
	$(content_stamp)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_floorplan.hash
	$(call openroad_stage,2_floorplan,scan.tcl)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
$(FLOW_BUILD)/3_1_global.hash: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_SCRIPTS)/global_place.tcl $(FUNC_SDC) $(FLOW_COMMON) flow-force
	$(content_stamp)

$(FLOW_BUILD)/3_1_global.odb: $(FLOW_BUILD)/3_1_global.hash
	$(call openroad_stage,3_1_global,global_place.tcl)

$(FLOW_BUILD)/3_place.hash: $(FLOW_BUILD)/3_1_global.odb $(FLOW_SCRIPTS)/detail_place.tcl $(FLOW_SCRIPTS)/fanout_tree.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl $(FUNC_SDC) $(FLOW_COMMON) $(FLOW_SCRIPTS)/stage_constraints.tcl flow-force
	$(content_stamp)

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_place.hash
	$(call openroad_stage,3_place,detail_place.tcl)

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------
$(FLOW_BUILD)/4_cts.hash: $(FLOW_BUILD)/3_place.odb $(FLOW_SCRIPTS)/clock_tree.tcl $(FLOW_SCRIPTS)/useful_skew.tcl $(FLOW_SCRIPTS)/scan_reorder.tcl $(FUNC_SDC) $(STAGE_COMMON) flow-force
	$(content_stamp)

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_cts.hash
	$(call openroad_stage,4_cts,clock_tree.tcl)

$(FLOW_BUILD)/5_1_1_grt_design.hash: $(FLOW_BUILD)/4_cts.odb $(FLOW_SCRIPTS)/global_route.tcl $(FLOW_SCRIPTS)/route_repair.tcl $(FUNC_SDC) $(STAGE_COMMON) flow-force
	$(content_stamp)

$(FLOW_BUILD)/5_1_1_grt_design.odb: $(FLOW_BUILD)/5_1_1_grt_design.hash
	$(call openroad_stage,5_1_1_grt_design,global_route.tcl)

$(FLOW_BUILD)/5_1_grt.hash: $(FLOW_BUILD)/5_1_1_grt_design.odb $(FLOW_SCRIPTS)/global_route_timing.tcl $(FLOW_SCRIPTS)/route_repair.tcl $(FUNC_SDC) $(STAGE_COMMON) flow-force
	$(content_stamp)

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/5_1_grt.hash
	$(call openroad_stage,5_1_grt,global_route_timing.tcl)

$(FLOW_BUILD)/5_1_2_grt_slew.hash: $(FLOW_BUILD)/5_1_grt.odb $(FLOW_SCRIPTS)/route_slew.tcl $(FLOW_SCRIPTS)/slew_report.tcl $(FUNC_SDC) $(STAGE_COMMON) flow-force
	$(content_stamp)

$(FLOW_BUILD)/5_1_2_grt_slew.odb: $(FLOW_BUILD)/5_1_2_grt_slew.hash
	$(call openroad_stage,5_1_2_grt_slew,route_slew.tcl)

$(FLOW_BUILD)/5_2_route.hash: $(FLOW_BUILD)/5_1_2_grt_slew.odb $(FLOW_SCRIPTS)/detail_route.tcl $(FLOW_COMMON) flow-force
	$(content_stamp)

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/5_2_route.hash
	$(call openroad_stage,5_2_route,detail_route.tcl)

$(FLOW_BUILD)/5_2_route.spef: $(FLOW_BUILD)/5_2_route.odb $(FLOW_SCRIPTS)/eco_extract.tcl
	$(call openroad_stage,5_2_route_extract,eco_extract.tcl)

$(FLOW_BUILD)/5_3_eco.hash: $(FLOW_BUILD)/5_2_route.odb $(FLOW_BUILD)/5_2_route.spef $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/slew_report.tcl $(FUNC_SDC) $(STAGE_COMMON) flow-force
	$(content_stamp)

$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_3_eco.hash
	$(call openroad_stage,5_3_eco,eco.tcl)

# ----------------------------------------------------------------------------
# Fill, final database and GDS
# ----------------------------------------------------------------------------
$(FLOW_BUILD)/6_final.hash: $(FLOW_BUILD)/5_3_eco.odb $(FLOW_SCRIPTS)/finish.tcl $(FUNC_SDC) $(STAGE_COMMON) flow-force
	$(content_stamp)

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.hash
	$(call openroad_stage,6_final,finish.tcl)

$(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.spef: $(FLOW_BUILD)/6_final.odb

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS    := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS     := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The layer map's LEF paths count from the DEF's folder, so the technology
# file is written beside the DEF.
$(FLOW_BUILD)/klayout.lyt: $(FLOW_BUILD)/6_final.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
	  --reference-dir $(FLOW_BUILD)

# The SRAM abstract has no layout, so the merge may leave it empty.
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=edec \
	  -rd in_def=$(FLOW_BUILD)/6_final.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/6_gds.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/6_gds.log; rm -f $@; exit 1; }
	@! grep -q '^\[ERROR' $(FLOW_BUILD)/6_gds.log || { grep '^\[ERROR' $(FLOW_BUILD)/6_gds.log | head; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The views are made by a make of their own, which knows no rule of the flow,
# so a stamp that differs here never starts the flow again.
views:
	$(MAKE) -f $(FLOW_SCRIPTS)/views.mk views FLOW_BUILD=$(FLOW_BUILD)

# ----------------------------------------------------------------------------
# Checks and estimates on the placed design
# ----------------------------------------------------------------------------
check-floorplan: $(FLOW_BUILD)/3_place.odb
	$(OPENROAD) -no_splash -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl

congestion: $(FLOW_BUILD)/3_place.odb
	$(call openroad_stage,congestion,congestion.tcl)

layout-image: $(FLOW_BUILD)/3_place.odb
	$(OPENROAD) -no_splash -exit $(FLOW_SCRIPTS)/layout_image.tcl > $(FLOW_BUILD)/layout_image.log 2>&1
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/layout_image.py $(FLOW_BUILD)/3_place_boxes.txt $(FLOW_BUILD)/../edec_placed.png

# ----------------------------------------------------------------------------
# Routed and congestion pictures
# ----------------------------------------------------------------------------
# Both read a finished stage's database and never start a flow stage, so
# that they also draw a read-only build. Their scripts stop on a missing
# database. IMAGE_RUN gives the run's name for the picture's title.
# doc/edec_routed.png is generated by these targets from run full-17's
# 5_2_route.odb, and doc/edec_congestion.png from run full-27's
# 5_1_1_grt_design.odb.
IMAGE_BUILD         ?= $(FLOW_ROOT)/build/images
IMAGE_RUN           ?=
ROUTED_IMAGE_DB     ?= $(FLOW_BUILD)/5_2_route.odb
CONGESTION_DB       ?= $(FLOW_BUILD)/5_1_grt.odb
IMAGE_OPENROAD       = $(OPENROAD) -no_splash -threads 2

routed-image:
	@test -n "$(IMAGE_RUN)" || { echo "IMAGE_RUN names the run that the picture shows"; exit 1; }
	@mkdir -p $(IMAGE_BUILD)
	ROUTED_IMAGE_DB=$(ROUTED_IMAGE_DB) ROUTED_IMAGE_OUT=$(IMAGE_BUILD) \
	  $(IMAGE_OPENROAD) -exit $(FLOW_SCRIPTS)/routed_image.tcl > $(IMAGE_BUILD)/routed_image.log 2>&1 \
	  || { tail -5 $(IMAGE_BUILD)/routed_image.log; exit 1; }
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/routed_image.py $(IMAGE_BUILD)/routed_boxes.txt $(IMAGE_BUILD)/routed_wires.txt \
	  "$(IMAGE_RUN)" $(FLOW_ROOT)/doc/edec_routed.png

congestion-image:
	@test -n "$(IMAGE_RUN)" || { echo "IMAGE_RUN names the run that the picture shows"; exit 1; }
	@mkdir -p $(IMAGE_BUILD)
	$(IMAGE_OPENROAD) -python $(FLOW_SCRIPTS)/congestion_map.py $(CONGESTION_DB) $(IMAGE_BUILD)/congestion.npz \
	  > $(IMAGE_BUILD)/congestion_map.log 2>&1 || { tail -5 $(IMAGE_BUILD)/congestion_map.log; exit 1; }
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/congestion_image.py $(IMAGE_BUILD)/congestion.npz "$(IMAGE_RUN)" \
	  $(FLOW_ROOT)/doc/edec_congestion.png

# ----------------------------------------------------------------------------
# Cut demand of the middle band
# ----------------------------------------------------------------------------
CUT_DEMAND_DB ?= $(FLOW_BUILD)/5_1_grt.odb
export CUT_DEMAND_DB

# The script checks for the database itself, so that this target never
# starts a flow stage.
.PHONY: cut-demand
cut-demand:
	@mkdir -p $(FLOW_BUILD)
	$(OPENROAD) -python -no_splash -threads 2 $(FLOW_SCRIPTS)/cut_demand.py > $(FLOW_BUILD)/cut_demand.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/cut_demand.log; exit 1; }
