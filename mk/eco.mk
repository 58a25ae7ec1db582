# Timing ECO on routed databases

ECO_VARIANT       ?= eco
ECO_THREADS       ?= 4
# Trial ECO in a variant of its own
# The flow runs the ECO in place of the fill step (the Makefile's
# eco_in_place).  These targets run it into a separate variant of a routed
# level, whose final report and GDS then come from the repaired database.
define eco_stage
	$(1) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS) ECO_SOURCE_VARIANT=$(notdir $(3)) \
	  RUN_SCRIPT=$(ECO_EXTRACT) RUN_LOG_NAME_STEM=6_0_eco_extract run
	$(1) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS) ECO_ROUTE_THREADS=$(2) \
	  ECO_SOURCE_VARIANT=$(notdir $(3)) RUN_SCRIPT=$(or $(4),$(ECO_SCRIPT)) RUN_LOG_NAME_STEM=6_0_eco run
endef

define eco_finish
	cp $(2)/6_1_fill.sdc $(2)/6_final.sdc
	$(1) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS) do-6_report do-gds
endef

# Slice partition
SLICE_ECO_RESULTS = $(dir $(SLICE_RESULTS))$(ECO_VARIANT)

$(SLICE_ECO_RESULTS)/6_1_fill.odb: $(SLICE_RESULTS)/5_route.odb $(ECO_SCRIPT) $(ECO_EXTRACT)
	$(call eco_stage,$(SLICE_ORFS),$(SLICE_ROUTE_THREADS),$(SLICE_RESULTS))

$(SLICE_ECO_RESULTS)/6_final.gds: $(SLICE_ECO_RESULTS)/6_1_fill.odb
	$(call eco_finish,$(SLICE_ORFS),$(SLICE_ECO_RESULTS))

# Top level
# The partitions are hardened blocks, timed from the views of the routed
# partition as in the top's final stage.
TOP_ECO_RESULTS = $(dir $(TOP_RESULTS))$(ECO_VARIANT)
TOP_ECO_FLOW    = $(TOP_FLOW) SLICE_VIEWS=$(abspath $(SLICE_VIEWS))

$(TOP_RESULTS)/5_route.odb:
	$(MAKE) --no-print-directory top-route

$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/5_route.odb $(SLICE_VIEWS)/vsa_slice.lef $(ECO_SCRIPT) $(ECO_EXTRACT) $(TOP_ECO_SCRIPT)
	$(call eco_stage,$(TOP_ECO_FLOW),$(TOP_ROUTE_THREADS),$(TOP_RESULTS),$(TOP_ECO_SCRIPT))

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(call eco_finish,$(TOP_ECO_FLOW),$(TOP_ECO_RESULTS))

.PHONY: slice-eco top-eco
slice-eco: $(SLICE_ECO_RESULTS)/6_final.gds
top-eco: $(TOP_ECO_RESULTS)/6_final.gds
