# Continuous integration

CI_JOBS  ?= 6
CI_OUT   := build/signoff
CI_VIEWS := $(CURDIR)/build/ci/slice_views
CI_TOP   := $(CURDIR)/build/ci/lautoka_vsa
CI_TOP_NETLIST := $(CI_TOP)/results/asap7/lautoka_vsa/base/1_2_yosys.v

.PHONY: test test-function test-slice-placed test-early

# The function checks and the slice flow run side by side.
test:
	$(MAKE) --no-print-directory -j2 --output-sync=target test-function test-slice-placed test-early
	@echo "test: every check passed"

# Function checks at both levels
test-function:
	@echo "test: function checks of vsa_slice"
	signoff run signoff/vsa_slice.toml --only lock,design,bench,coverage -j $(CI_JOBS) --out $(CI_OUT)/ci_vsa_slice_function
	@echo "test: function checks of lautoka_vsa"
	signoff run signoff/lautoka_vsa.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/ci_lautoka_vsa_function
	@echo "test: four-state simulation of the top, and the same on a damaged copy"
	$(MAKE) --no-print-directory four-state four-state-fault
	@echo "test: workload at the 855 ps main clock, and the same on damaged copies"
	$(MAKE) --no-print-directory speed-grade-bench speed-grade-bench-fault
	@echo "test: CREDIT_INIT crossing around a sink reset release, and the same on damaged copies"
	$(MAKE) --no-print-directory credit-cdc-bench credit-cdc-bench-fault

# Slice through placement, held to the floorplan and scan targets
test-slice-placed: $(SLICE_RESULTS)/3_place.odb
	@echo "test: floorplan and scan targets of the placed slice"
	$(PYTHON) $(SLICE_FLOW)/macros.py check $(SLICE_RESULTS)/1_2_yosys.v
	CHECK_ODB=$(SLICE_RESULTS)/3_place.odb CHECK_CONFIG=$(SLICE_FLOW)/config.mk \
	  openroad -no_init -no_splash -exit tests/check_floorplan

# Early views of the placed slice, for the top's synthesis
$(CI_VIEWS)/vsa_slice.lef: $(SLICE_RESULTS)/3_place.odb $(SLICE_FLOW)/early_views.tcl
	@mkdir -p $(CI_VIEWS)
	sed '/set_driving_cell/d' $(SLICE_FLOW)/vsa_slice.sdc > $(CI_VIEWS)/vsa_slice_views.sdc
	for corner in slow fast typ; do \
	  $(SLICE_ORFS) VIEW_CORNER=$$corner VIEW_DIR=$(CI_VIEWS) TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    RUN_SCRIPT=$(CURDIR)/$(SLICE_FLOW)/early_views.tcl RUN_LOG_NAME_STEM=early_views_$$corner run || exit 1; \
	done
	$(PYTHON) $(SLICE_FLOW)/abstract_outline.py $@

# Synthesize the top on those views, in a folder of its own
$(CI_TOP_NETLIST): $(CI_VIEWS)/vsa_slice.lef
	$(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
	  WORK_HOME=$(CI_TOP) NUM_CORES=$(TOP_THREADS) SLICE_VIEWS=$(CI_VIEWS) \
	  DONT_USE_CELLS="$(TOP_DONT_USE)" synth

# Constraints and taps before routing, at both levels
test-early: $(SLICE_RESULTS)/3_place.odb $(CI_TOP_NETLIST)
	@echo "test: early sign-off of the placed slice"
	signoff run signoff/vsa_slice.toml --early $(SLICE_RESULTS)/3_place.odb --out $(CI_OUT)/ci_vsa_slice_early
	@echo "test: early sign-off of the synthesized top"
	signoff run signoff/lautoka_vsa.toml -D slice_views=build/ci/slice_views --early $(CI_TOP_NETLIST) --out $(CI_OUT)/ci_lautoka_vsa_early
