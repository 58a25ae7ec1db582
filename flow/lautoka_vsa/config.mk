# Lautoka-VSA top level

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

# Design
export PLATFORM         = asap7
export DESIGN_NAME      = lautoka_vsa
export DESIGN_NICKNAME  = lautoka_vsa
RTL_LISTS              ?= $(PROJECT_ROOT)/rtl/top/files.f
export VERILOG_FILES   ?= $(addprefix $(PROJECT_ROOT)/,$(shell sed -e 's://.*$$::' -e 's:#.*$$::' $(RTL_LISTS) | awk 'NF && !seen[$$1]++ { print $$1 }'))
export SDC_FILE         = $(TOP_FLOW_DIR)/lautoka_vsa.sdc
export TOP_SDC          = $(SDC_FILE)
export TOP_FLOW_DIR
export PROJECT_ROOT

# Hardened partition views
SLICE_VIEWS            ?= $(PROJECT_ROOT)/build/vsa_slice/views
export SLICE_LEF       ?= $(SLICE_VIEWS)/vsa_slice.lef
export SLICE_LIB_SLOW  ?= $(SLICE_VIEWS)/vsa_slice_slow.lib
export SLICE_LIB_FAST  ?= $(SLICE_VIEWS)/vsa_slice_fast.lib
export ADDITIONAL_LEFS  = $(SLICE_LEF)
export ADDITIONAL_LIBS  = $(SLICE_LIB_SLOW)

# Corners
# The partition's SRAM view is read only for the derate that the shared constraints set on it.
SRAM_LIB                = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(SLICE_LIB_SLOW) $(SRAM_LIB)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(SLICE_LIB_FAST) $(SRAM_LIB)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS       = -noabc
export ADDER_MAP_FILE   =
export ABC_CLOCK_PERIOD_IN_PS = 855

# Floorplan
# The east column is 39 um wide for the egress FIFO and the PPS store, which
# left a 19 um column 55% full in the first trial. The width is a multiple of
# the M7 pitch, so the reserved tracks stay on the chip's grid in every
# orientation.
export DIE_AREA         = 0 0 461.184 221.8
export CORE_AREA        = 1.08 1.08 460.104 220.72
# The platform's settings, read after these, name its own track script.
override export MAKE_TRACKS = $(PROJECT_ROOT)/flow/common/tracks.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL          = $(TOP_FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY    = 0.55
# The routability estimate counts the partitions' own layers as overflow and only inflates the top's
# sparse logic, so placement is driven by timing alone.
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place.tcl
# Extraction after routing reads some slews above the estimate that repair
# works from.  At 20% below the limit, run 15 still had 5 pins over it at SS
# after routing (worst 332.7 ps), on the ingress head-row nets that an INVx1
# drives to two partitions 75 um apart, so repair keeps 35% below the limit.
export SLEW_MARGIN      = 35

# Clock tree
export PRE_CTS_TCL      = $(TOP_FLOW_DIR)/clock.tcl
export POST_CTS_TCL     = $(TOP_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The partitions keep 10 ps of hold margin for flat timing; the top's own paths
# keep the same.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Routed-database ECO
# The ECO times the routed top on the same extraction as sign-off, so it
# repairs to small margins and touches few nets, and the stages ahead of it
# leave it nothing to do where they can.  It runs in two rounds (flow/top.mk,
# which sets the second round's margins).  The first repairs hold to 8 ps,
# since the clock nets that it splits and the buffers that it adds are timed
# on estimates until they are routed; the second times the first round's
# routed database on its extraction.
export ECO_HOLD_SLACK_MARGIN = 8
export ECO_SLEW_MARGIN = 5

# The ECO is timed on the functional mode's constraints, as sign-off times
# it.  The flow's constraints also time scan_en from its port, which both
# sign-off modes hold constant, and run 17's ECO put a hold buffer on one
# scan enable pin (-3.5 ps at FF) that no sign-off mode sees.  Shift mode
# is left to the stages ahead, which repair both modes at once.
export ECO_SDC_FILE = $(TOP_FLOW_DIR)/lautoka_vsa_func.sdc

# Clock sinks over 63 ps at the slow corner get their leaf net split.  On
# runs 15 and 17 the clock sinks' slew at SS is 1.11 to 1.26 times that at
# TT, where the clock slew limit of 60 ps applies, so 63 ps at SS keeps the
# TT figure under 57 ps, 5% below the limit (run 17's worst sink: 60.4 ps at
# SS, 47.9 ps at TT).
export ECO_CLOCK_SLEW_SLOW = 63

# Pins whose nets the top's ECO opens ahead of its first route: pins at
# which its router stopped with DRT-1231 on unchanged nets (run 35).  The
# router is started once: started again in the same session after DRT-1231,
# it went on from the stopped run's partial wiring, and on run 34's routed
# top its fifth start ended with 187 markers that 61 repair passes left.
export ECO_OPEN_PINS = $(TOP_FLOW_DIR)/eco_open_pins.txt
export ECO_ROUTE_STARTS = 1

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The clock tree's non-default rules take their layer's own spacing above M7
# while the detailed router runs, which sets its halo (route_halo.tcl).
export PRE_DETAIL_ROUTE_TCL  = $(TOP_FLOW_DIR)/route_halo.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_halo.tcl

# Final merge with the partition's layout
SLICE_GDS              ?= $(PROJECT_ROOT)/build/vsa_slice/results/asap7/vsa_slice/base/6_final.gds
export ADDITIONAL_GDS   = $(SLICE_GDS)

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final.tcl
export SKIP_REPORT_METRICS = 1
