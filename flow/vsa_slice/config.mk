# vsa_slice flow settings

# Design
export DESIGN_NAME = vsa_slice
export PLATFORM = asap7
SLICE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(SLICE_FLOW_DIR)/../..)
SLICE_FILELIST ?= $(PROJECT_DIR)/rtl/slice/files.f
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell sed -e 's://.*::' -e 's:\#.*::' $(SLICE_FILELIST)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(SLICE_FLOW_DIR)/vsa_slice.sdc
export SLICE_SDC = $(SDC_FILE)

# Macros
MACRO_LIST ?= $(PROJECT_DIR)/build/vsa_slice/macros.mk
include $(MACRO_LIST)
SLICE_MACROS = fakeram7_128x64
$(foreach shape,$(SLICE_MACROS),$(if $(filter $(shape),$(MACRO_SHAPES)),,$(error $(shape) is not in the macro list $(MACRO_LIST))))
export ADDITIONAL_LEFS = $(foreach shape,$(SLICE_MACROS),$(MACRO_LEF_$(shape)))
export ADDITIONAL_LIBS = $(foreach shape,$(SLICE_MACROS),$(MACRO_LIB_$(shape)))

# Libraries and corners
# LVT comes first, so the flip-flops and the clock tree are LVT.  SLVT must
# stay at or under 28% of the cells for the chip's leakage budget.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(SLICE_FLOW_DIR)/parasitics.tcl

# Synthesis
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
# Every unit keeps its module, so that cells carry the unit's name into the
# path reports; the platform's size threshold would flatten the small ones.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
# The outline gives 52% routed utilization (specification, "Partition
# outline"); the core is a whole number of sites and rows.
export DIE_AREA = 0 0 92.8 99.9
export CORE_AREA = 1.08 1.08 91.692 98.82
# The platform's settings, read after these, name its own track script.
override export MAKE_TRACKS = $(PROJECT_DIR)/flow/common/tracks.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 2.0
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl

# Placement
# The descriptor queue packed to full density at DESC_DEPTH 64 once its
# clock and hold buffers were in, and detailed route could not clear pin
# access there in three hours.  A lower target and one free site each side
# of every cell keep room for the router at the cell pins.
export PLACE_DENSITY = 0.55
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
# Extraction after routing reads some slews a few percent above the estimate
# that repair works from, so repair keeps 20% below the Liberty limit.
export SLEW_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW_DIR)/scan_stitch.tcl

# Clock tree
# Left to infer its buffers, the tree builder used BUFx24 alone, 615 of them
# with 326 smaller cells as dummy loads (run 31: 302 um2 of clock cells,
# 3.4% of the core, and 4.2 mW of clock power at placement).  BUFx4 to
# BUFx12f with clusters of at most 30 registers within 20 um, about one
# queue entry's registers under its gate, took 148 um2 and 2.2 mW at the
# same timing after global route.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 20
export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Flat timing of the top reads hold inside a partition up to 6 ps worse
# than the partition alone.  Extraction took 0.3 ps of the 16 ps that the
# partition kept in run 25, so 12 ps leave 6 ps for flat timing, and every
# delay cell fewer is room in the partition's 52% utilization.
export HOLD_SLACK_MARGIN = 12

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/grt_pre.tcl

# Run
export NUM_CORES = 4
export OR_SEED = 17
export SKIP_REPORT_METRICS = 1

# ECO
# The routed-database ECO brings each macro pair's clock lead back into its
# window by the size of the pair's clock buffer (eco_macro_lead.tcl).
export ECO_EDIT_TCL = $(SLICE_FLOW_DIR)/eco_macro_lead.tcl
