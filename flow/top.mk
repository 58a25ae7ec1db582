# Top level flow

TOP_CONFIG  ?= $(CURDIR)/flow/lautoka_vsa/config.mk
TOP_WORK    ?= $(CURDIR)/build/lautoka_vsa
TOP_THREADS ?= 4
# Detailed routing of the top takes twelve threads, since it runs alone in the
# full build; the router's result depends on the count.
TOP_ROUTE_THREADS ?= 12
TOP_RESULTS  = $(TOP_WORK)/results/asap7/lautoka_vsa/base

# Partition views and databases
# The top is built through detailed route on the views from the partition's
# clock tree database, and finished on those of the routed partition.
SLICE_VIEWS      ?= $(CURDIR)/build/vsa_slice/views
TOP_TREE_VIEWS   ?= $(CURDIR)/build/vsa_slice/tree_views
SLICE_DATABASES  ?= $(CURDIR)/build/vsa_slice/results/asap7/vsa_slice/base
SLICE_PLACED_ODB ?= $(SLICE_DATABASES)/3_place.odb
SLICE_FINAL_ODB  ?= $(SLICE_DATABASES)/6_final.odb

# Yosys maps plain flops to DFFHQx4, which has no scan twin, and the platform resets this list
# unless it comes from the command line. The scan flip-flops stay usable, so that repair can size
# the ones that the scan swap puts in.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

# The partition's views as prerequisites of the top's first and last stages.
# The full sign-off build empties them for the top's sub-makes, once the
# partition's own steps have built the views, so that the two levels' makes
# never run one stage at once.
TOP_TREE_DEP  ?= $(TOP_TREE_VIEWS)/vsa_slice.lef
TOP_FINAL_DEP ?= $(SLICE_VIEWS)/vsa_slice.lef

# The flow's stage targets have no order among themselves: one job at a time.
TOP_FLOW = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) \
  SLICE_VIEWS=$(abspath $(TOP_TREE_VIEWS)) DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-clean
.PHONY: top-check-m7 top-check-die top-check-slvt top-picture top-routed-picture top-bumps

# Flow stages
# The scan swap rewrites the synthesized database, once after each synthesis.
top-synth: $(TOP_TREE_DEP)
	$(TOP_FLOW) synth
	@if [ ! -f $(TOP_RESULTS)/1_3_scan_swap.done ] || [ $(TOP_RESULTS)/1_synth.odb -nt $(TOP_RESULTS)/1_3_scan_swap.done ]; then \
	  $(TOP_FLOW) RUN_SCRIPT=$(CURDIR)/flow/lautoka_vsa/scan_swap.tcl RUN_LOG_NAME_STEM=1_3_scan_swap run && \
	  touch $(TOP_RESULTS)/1_3_scan_swap.done; \
	fi

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place

top-cts: top-place
	$(TOP_FLOW) cts

top-route: top-cts
	$(TOP_FLOW) grt
	$(TOP_FLOW) NUM_CORES=$(TOP_ROUTE_THREADS) route

# The flow's own targets would synthesize again on the newer views, so the
# last stages are called directly, with the routed-database ECO in place of
# the fill step.  The top's ECO holds the clock tree's rule nets through
# detailed route (flow/lautoka_vsa/eco_timing.tcl).
#
# The ECO runs in two rounds.  The first repairs the routed top and splits
# its slow clock leaf nets; it times the split nets and its own buffers on
# estimates until they are routed.  The second reads the first round's
# routed database as the routed database of a variant of its own
# (eco1/5_route.odb), extracts it and repairs what that extraction shows,
# with no clock split and no pins opened ahead of its route.  Its database
# is the top's 6_1_fill, which the final report and GDS read.  Each round is
# a file target, so a stopped build resumes after the last round it ended.
TOP_ECO_SCRIPT = $(CURDIR)/flow/lautoka_vsa/eco_timing.tcl
TOP_FINAL_FLOW = $(TOP_FLOW) SLICE_VIEWS=$(abspath $(SLICE_VIEWS))
TOP_ECO1 = $(dir $(TOP_RESULTS))eco1
TOP_ECO2 = $(dir $(TOP_RESULTS))eco2
# Settings of the second round
# No clock net is split and no pin is opened ahead of the route (the list is
# empty).  The round's own buffers are timed on estimates until routed,
# hence 3 ps of hold margin.
TOP_ECO2_SETTINGS = ECO_CLOCK_SLEW_SLOW= ECO_HOLD_SLACK_MARGIN=3 \
  ECO_OPEN_PINS=$(CURDIR)/flow/lautoka_vsa/eco2_open_pins.txt

# The partition's timing views are listed as files only, so that the top's
# make never builds a stage of the partition.
$(TOP_ECO1)/5_route.odb: $(TOP_RESULTS)/5_route.odb $(ECO_SCRIPT) $(ECO_EXTRACT) $(TOP_ECO_SCRIPT) \
    $(wildcard $(SLICE_VIEWS)/vsa_slice_*.lib)
	$(TOP_FINAL_FLOW) ECO_SOURCE_VARIANT=base RUN_SCRIPT=$(ECO_EXTRACT) RUN_LOG_NAME_STEM=6_0_eco_extract run
	$(TOP_FINAL_FLOW) ECO_SOURCE_VARIANT=base ECO_ROUTE_THREADS=$(TOP_ROUTE_THREADS) \
	  RUN_SCRIPT=$(TOP_ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco run
	@mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_1_fill.sdc $(@D)/5_route.sdc
	cp $(TOP_RESULTS)/6_1_fill.odb $@

$(TOP_ECO2)/6_1_fill.odb: $(TOP_ECO1)/5_route.odb $(TOP_ECO_SCRIPT) $(CURDIR)/flow/lautoka_vsa/eco2_open_pins.txt
	$(TOP_FINAL_FLOW) FLOW_VARIANT=eco2 ECO_SOURCE_VARIANT=eco1 RUN_SCRIPT=$(ECO_EXTRACT) RUN_LOG_NAME_STEM=6_0_eco_extract run
	$(TOP_FINAL_FLOW) FLOW_VARIANT=eco2 ECO_SOURCE_VARIANT=eco1 ECO_ROUTE_THREADS=$(TOP_ROUTE_THREADS) \
	  $(TOP_ECO2_SETTINGS) RUN_SCRIPT=$(TOP_ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco run

top-final: top-route $(TOP_FINAL_DEP)
	$(MAKE) --no-print-directory $(TOP_ECO2)/6_1_fill.odb
	cp $(TOP_ECO2)/6_1_fill.odb $(TOP_ECO2)/6_1_fill.sdc $(TOP_RESULTS)/
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc
	$(TOP_FINAL_FLOW) do-6_report do-gds
	$(call top_merge,$(TOP_RESULTS))

# Stream the top again with the partition's own layout
# The flow's merge reads the partition's GDS into the top's layout, where its
# generated vias took on the shapes of the top's vias of the same name.
TOP_CELL_GDS = $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
define top_merge
	cd $(1) && klayout -zz -rd design=lautoka_vsa -rd def_file=6_final.def \
	  -rd tech_file=$(abspath $(1)/../../../../objects/asap7/lautoka_vsa/$(notdir $(1)))/klayout.lyt \
	  -rd cell_gds="$(TOP_CELL_GDS)" -rd slice_gds=$(abspath $(SLICE_DATABASES))/6_final.gds -rd out_file=6_final.gds \
	  -rd allow_empty='fakeram.*' -r $(CURDIR)/flow/lautoka_vsa/merge_gds.py
endef

.PHONY: top-merge
top-merge:
	$(call top_merge,$(TOP_RESULTS))

top-clean:
	rm -rf $(TOP_WORK)

# Own checks
TOP_OPENROAD = openroad -exit -no_init -no_splash -threads $(TOP_THREADS)

top-check-m7:
	ODB=$(TOP_RESULTS)/6_final.odb $(TOP_OPENROAD) tests/check_m7_reserved.tcl

top-check-die:
	ODB=$(TOP_RESULTS)/6_final.odb SLICE_ODB=$(SLICE_FINAL_ODB) $(TOP_OPENROAD) tests/check_die.tcl

top-check-slvt:
	ODB="$(TOP_RESULTS)/6_final.odb $(SLICE_FINAL_ODB)" $(TOP_OPENROAD) tests/check_slvt.tcl

# Layout picture of the placed top
top-picture:
	ODB=$(TOP_RESULTS)/3_place.odb PNG=$(TOP_WORK)/lautoka_vsa_place.png QT_QPA_PLATFORM=offscreen \
	  $(TOP_OPENROAD) flow/lautoka_vsa/picture.tcl

# Routed layout picture
top-routed-picture:
	ODB=$(TOP_RESULTS)/6_final.odb PNG=$(TOP_WORK)/lautoka_vsa_routed.png ROUTED=1 QT_QPA_PLATFORM=offscreen \
	  $(TOP_OPENROAD) flow/lautoka_vsa/picture.tcl

# Bump feed points for the sign-off IR analysis, from the top's power grid
top-bumps:
	ODB=$(TOP_RESULTS)/2_floorplan.odb OUT=signoff/lautoka_vsa.power.toml $(TOP_OPENROAD) flow/lautoka_vsa/bumps.tcl
