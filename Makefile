# Lautoka-VSA build

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

.PHONY: all
all: slice-final

# Slice partition
SLICE_FLOW := flow/vsa_slice
SLICE_WORK ?= $(CURDIR)/build/vsa_slice
SLICE_FILELIST ?= rtl/slice/files.f
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/vsa_slice/base
SLICE_ROUTE_THREADS ?= 8
SLICE_STAMPS = $(SLICE_WORK)/stamps
SLICE_RTL = $(shell sed -e 's://.*::' -e 's:\#.*::' $(SLICE_FILELIST) 2>/dev/null)

# The platform's list of cells kept from synthesis and repair is repeated
# here because it replaces any setting in the design's own file.  DFFHQx4
# joins it, since it has no scan twin, and the scan flip-flops leave it, so
# that repair can size the x1 flip-flops that the scan swap puts in.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# The flow's stage targets have no order among themselves, so its make runs
# one job at a time even under a parallel make.
SLICE_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(SLICE_FLOW)/config.mk \
	WORK_HOME=$(abspath $(SLICE_WORK)) \
	SLICE_FILELIST=$(abspath $(SLICE_FILELIST)) \
	MACRO_LIST=$(abspath $(SLICE_WORK))/macros.mk \
	DONT_USE_CELLS='$(SLICE_DONT_USE)'

# Stage inputs by content
# A stamp is rewritten only when the settings, files or words that its stage
# reads have changed in content, so a stage reruns after a real change only.
# Comments in the settings do not count.
SLICE_SECTIONS = Design|Macros|Libraries and corners|Synthesis|Floorplan|Placement|Clock tree|Routing|Run|ECO

define content_stamp
	@mkdir -p $(@D)
	@{ awk -v all='$(SLICE_SECTIONS)' -v keep='$(1)' \
	    '/^# / { name = substr($$0, 3); if (index("|" all "|", "|" name "|")) section = name } \
	     !/^#/ && NF && index("|" keep "|", "|" section "|")' $(SLICE_FLOW)/config.mk; \
	   echo '$(3)'; sha256sum $(2) /dev/null | cut -d' ' -f1; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Stage $(basename $(@F)): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

$(SLICE_WORK)/macros.mk: FORCE
	@$(PYTHON) $(SLICE_FLOW)/macros.py list --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
	  --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $@

$(SLICE_STAMPS)/synth.stamp: FORCE $(SLICE_WORK)/macros.mk
	$(call content_stamp,Design|Macros|Libraries and corners|Synthesis|Run,$(SLICE_FILELIST) $(SLICE_RTL) $(SLICE_WORK)/macros.mk $(SLICE_FLOW)/vsa_slice.sdc $(SLICE_FLOW)/parasitics.tcl,$(SLICE_DONT_USE))

$(SLICE_STAMPS)/floorplan.stamp: FORCE
	$(call content_stamp,Floorplan,$(SLICE_FLOW)/floorplan.tcl $(SLICE_FLOW)/pdn.tcl $(SLICE_FLOW)/scan_swap.tcl)

$(SLICE_STAMPS)/place.stamp: FORCE
	$(call content_stamp,Placement,$(SLICE_FLOW)/scan_stitch.tcl)

$(SLICE_STAMPS)/cts.stamp: FORCE
	$(call content_stamp,Clock tree,$(SLICE_FLOW)/cts_pre.tcl $(SLICE_FLOW)/cts_post.tcl)

$(SLICE_STAMPS)/route.stamp: FORCE
	$(call content_stamp,Routing,$(SLICE_FLOW)/grt_pre.tcl)

$(SLICE_STAMPS)/eco.stamp: FORCE
	$(call content_stamp,ECO,$(SLICE_FLOW)/eco_macro_lead.tcl)

$(SLICE_STAMPS)/views.stamp: FORCE
	$(call content_stamp,,$(SLICE_FLOW)/views.tcl $(SLICE_FLOW)/vsa_slice.sdc $(SLICE_FLOW)/abstract_outline.py)

# Stages
$(SLICE_RESULTS)/1_synth.odb: $(SLICE_STAMPS)/synth.stamp
	$(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON) $(SLICE_FLOW)/macros.py check $(SLICE_RESULTS)/1_2_yosys.v

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(SLICE_STAMPS)/floorplan.stamp
	$(SLICE_ORFS) do-floorplan

$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_STAMPS)/place.stamp
	$(SLICE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(SLICE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(SLICE_STAMPS)/cts.stamp
	$(SLICE_ORFS) do-cts

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/4_cts.odb $(SLICE_STAMPS)/route.stamp
	$(SLICE_ORFS) NUM_CORES=$(SLICE_ROUTE_THREADS) do-route

# Routed-database ECO in place of the fill step
# It repairs what extraction shows on the routed database and writes the
# 6_1_fill database that the final report and GDS read.  With nothing to
# repair it copies the routed database.  A level can give its own script
# (the fourth argument), which wraps the flow's.
ECO_SCRIPT  = $(CURDIR)/flow/common/eco_timing.tcl
ECO_EXTRACT = $(CURDIR)/flow/common/eco_extract.tcl

define eco_in_place
	$(1) ECO_SOURCE_VARIANT=base RUN_SCRIPT=$(ECO_EXTRACT) RUN_LOG_NAME_STEM=6_0_eco_extract run
	$(1) ECO_SOURCE_VARIANT=base ECO_ROUTE_THREADS=$(2) RUN_SCRIPT=$(or $(4),$(ECO_SCRIPT)) RUN_LOG_NAME_STEM=6_0_eco run
	cp $(3)/6_1_fill.sdc $(3)/6_final.sdc
	$(1) do-6_report do-gds
endef

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/5_route.odb $(ECO_SCRIPT) $(ECO_EXTRACT) $(SLICE_STAMPS)/eco.stamp
	$(call eco_in_place,$(SLICE_ORFS),$(SLICE_ROUTE_THREADS),$(SLICE_RESULTS))

# Timing views, one session per corner
# The views are written from a copy of the constraints without the driving
# cell, which the timing model would otherwise add into every arc.
SLICE_VIEWS = $(SLICE_WORK)/views
SLICE_CORNERS = slow fast typ

$(SLICE_VIEWS)/vsa_slice.lef: $(SLICE_RESULTS)/6_final.gds $(SLICE_STAMPS)/views.stamp
	@mkdir -p $(SLICE_VIEWS)
	sed '/set_driving_cell/d' $(SLICE_FLOW)/vsa_slice.sdc > $(SLICE_VIEWS)/vsa_slice_views.sdc
	for corner in $(SLICE_CORNERS); do \
	  $(SLICE_ORFS) VIEW_CORNER=$$corner VIEW_DIR=$(SLICE_VIEWS) TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    RUN_SCRIPT=$(CURDIR)/$(SLICE_FLOW)/views.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	done
	$(PYTHON) $(SLICE_FLOW)/abstract_outline.py $@

# Timing views from the clock tree database
# They carry the partition's clock pin load and insertion delay, so the top
# can build its tree before the partition is routed.
SLICE_TREE_VIEWS = $(SLICE_WORK)/tree_views

$(SLICE_TREE_VIEWS)/vsa_slice.lef: $(SLICE_RESULTS)/4_cts.odb $(SLICE_FLOW)/cts_views.tcl $(SLICE_FLOW)/abstract_outline.py
	@mkdir -p $(SLICE_TREE_VIEWS)
	sed '/set_driving_cell/d' $(SLICE_FLOW)/vsa_slice.sdc > $(SLICE_TREE_VIEWS)/vsa_slice_views.sdc
	for corner in $(SLICE_CORNERS); do \
	  $(SLICE_ORFS) VIEW_CORNER=$$corner VIEW_DIR=$(SLICE_TREE_VIEWS) TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    RUN_SCRIPT=$(CURDIR)/$(SLICE_FLOW)/cts_views.tcl RUN_LOG_NAME_STEM=cts_views_$$corner run || exit 1; \
	done
	$(PYTHON) $(SLICE_FLOW)/abstract_outline.py $@

# Placed layout picture
SLICE_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
SLICE_PICTURE_LEFS = $(SLICE_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(wildcard $(SLICE_LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) $(SLICE_LEF_DIR)/fakeram7_128x64.lef

$(SLICE_WORK)/placed.png: $(SLICE_RESULTS)/3_place.odb $(SLICE_FLOW)/layout_picture.py
	$(SLICE_ORFS) 3_place.odb.def
	klayout -zz -r $(SLICE_FLOW)/layout_picture.py -rd def_file=$(SLICE_RESULTS)/3_place.odb.def \
	  -rd png=$@ -rd lefs="$(SLICE_PICTURE_LEFS)"

# Routed layout picture
$(SLICE_WORK)/routed.png: $(SLICE_RESULTS)/6_final.gds $(SLICE_FLOW)/layout_picture.py
	klayout -zz -r $(SLICE_FLOW)/layout_picture.py -rd def_file=$(SLICE_RESULTS)/6_final.def \
	  -rd png=$@ -rd lefs="$(SLICE_PICTURE_LEFS)" -rd routed=1

.PHONY: slice-synth slice-floorplan slice-place-gp slice-place slice-cts slice-route slice-final slice-views slice-tree-views slice-picture slice-routed-picture
slice-synth: $(SLICE_RESULTS)/1_synth.odb
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-place-gp: $(SLICE_RESULTS)/3_3_place_gp.odb
slice-place: $(SLICE_RESULTS)/3_place.odb
slice-cts: $(SLICE_RESULTS)/4_cts.odb
slice-route: $(SLICE_RESULTS)/5_route.odb
slice-final: $(SLICE_RESULTS)/6_final.gds
slice-views: $(SLICE_VIEWS)/vsa_slice.lef
slice-tree-views: $(SLICE_TREE_VIEWS)/vsa_slice.lef
slice-picture: $(SLICE_WORK)/placed.png
slice-routed-picture: $(SLICE_WORK)/routed.png

# Slice checks
.PHONY: check-slice-floorplan check-slice-netlist check-slice-views
check-slice-floorplan: $(SLICE_RESULTS)/3_place.odb
	CHECK_ODB=$< CHECK_CONFIG=$(SLICE_FLOW)/config.mk openroad -no_init -no_splash -exit tests/check_floorplan

check-slice-netlist: $(SLICE_RESULTS)/1_synth.odb
	$(PYTHON) $(SLICE_FLOW)/macros.py check $(SLICE_RESULTS)/1_2_yosys.v

check-slice-views: $(SLICE_VIEWS)/vsa_slice.lef
	$(PYTHON) tests/check_views.py --views $(SLICE_VIEWS) --corners $(SLICE_CORNERS)

# Other levels
-include flow/top.mk
-include mk/lef.mk
-include mk/counters.mk
-include mk/model.mk
-include mk/ci.mk
-include mk/signoff.mk
-include mk/timing.mk
-include mk/scan.mk
-include mk/four_state.mk
-include mk/eco.mk
-include mk/handoff.mk
-include mk/gating.mk
-include mk/speed_grade.mk
-include mk/credit_cdc.mk
