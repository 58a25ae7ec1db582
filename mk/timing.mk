# Flat timing and clock tree report

# Keep the including Makefile's default goal
TIMING_SAVED_GOAL := $(.DEFAULT_GOAL)

TIMING_WORK      ?= $(CURDIR)/build/timing
TIMING_TOP       ?= $(CURDIR)/build/lautoka_vsa/results/asap7/lautoka_vsa/base
TIMING_SLICE     ?= $(CURDIR)/build/vsa_slice/results/asap7/vsa_slice/base
TIMING_THREADS   ?= 1
TIMING_PLATFORM   = $(FLOW_HOME)/platforms/asap7
TIMING_SRAM_LIB   = $(TIMING_PLATFORM)/lib/NLDM/fakeram7_128x64.lib
TIMING_DESC_DEPTH = $(shell sed -n 's/.*SLICE_DESC_DEPTH *= *\([0-9]*\);.*/\1/p' rtl/common/vsa_pkg.sv)
TIMING_STA        = sta -no_init -no_splash -exit -threads $(TIMING_THREADS)

# Cell libraries of each corner, as the platform lists them for the flow's threshold flavours
TIMING_VT ?= LVT RVT SLVT
timing_platform_list = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(TIMING_PLATFORM)/config.mk \
  --eval 'timing-list: ; @echo $$($(1))' timing-list PLATFORM_DIR=$(TIMING_PLATFORM) ASAP7_USE_VT='$(TIMING_VT)')
TIMING_LIBS_slow = $(call timing_platform_list,WC_NLDM_LIB_FILES) $(TIMING_SRAM_LIB)
TIMING_LIBS_fast = $(call timing_platform_list,BC_NLDM_LIB_FILES) $(TIMING_SRAM_LIB)

# Netlists and parasitics of both levels
# A development run reads the top from its clock tree database with
# parasitics estimated from placement, until the routed top exists.  Its
# figures are no sign-off result, and its reports say so.
TIMING_DEVELOPMENT ?= 0
TIMING_DEV_DIR      = $(TIMING_WORK)/development
ifeq ($(TIMING_DEVELOPMENT),1)
TIMING_TOP_NETLIST ?= $(TIMING_DEV_DIR)/lautoka_vsa_4_cts.v
TIMING_TOP_SPEF    ?= $(TIMING_DEV_DIR)/lautoka_vsa_4_cts.spef
TIMING_RUN_DIR      = $(TIMING_WORK)/development_runs
else
TIMING_TOP_NETLIST ?= $(TIMING_TOP)/6_final.v
TIMING_TOP_SPEF    ?= $(TIMING_TOP)/6_final.spef
TIMING_RUN_DIR      = $(TIMING_WORK)/runs
endif
TIMING_SLICE_NETLIST ?= $(TIMING_SLICE)/6_final.v
TIMING_SLICE_SPEF    ?= $(TIMING_SLICE)/6_final.spef
TIMING_MADE_INPUTS    = $(filter $(TIMING_DEV_DIR)/%,$(TIMING_TOP_NETLIST) $(TIMING_SLICE_NETLIST))

define timing_inputs
TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_LIBS='$(TIMING_LIBS_$(2))' \
TIMING_TOP_NETLIST=$(TIMING_TOP_NETLIST) TIMING_TOP_SPEF=$(TIMING_TOP_SPEF) \
TIMING_SLICE_NETLIST=$(TIMING_SLICE_NETLIST) TIMING_SLICE_SPEF=$(TIMING_SLICE_SPEF) \
TIMING_SDC=$(CURDIR)/flow/lautoka_vsa/lautoka_vsa_$(1).sdc TIMING_DESC_DEPTH=$(TIMING_DESC_DEPTH) \
TIMING_DEVELOPMENT=$(TIMING_DEVELOPMENT)
endef

# Write a level's netlist and estimated parasitics from its clock tree database
define timing_development_rule
$(TIMING_DEV_DIR)/$(1)_4_cts.v $(TIMING_DEV_DIR)/$(1)_4_cts.spef &: $(2)/4_cts.odb
	@mkdir -p $(TIMING_DEV_DIR)
	ODB=$(2)/4_cts.odb NETLIST=$(TIMING_DEV_DIR)/$(1)_4_cts.v SPEF=$(TIMING_DEV_DIR)/$(1)_4_cts.spef \
	  LIBS='$(TIMING_LIBS_slow)' PLATFORM_DIR=$(TIMING_PLATFORM) \
	  openroad -no_init -no_splash -exit -threads $(TIMING_THREADS) tests/flat_timing/development.tcl
endef
$(eval $(call timing_development_rule,lautoka_vsa,$(TIMING_TOP)))
$(eval $(call timing_development_rule,vsa_slice,$(TIMING_SLICE)))

.PHONY: timing-development
timing-development: $(TIMING_DEV_DIR)/lautoka_vsa_4_cts.v $(TIMING_DEV_DIR)/vsa_slice_4_cts.v

# Flat timing, one session for each mode and corner
# The runs are independent, so make -j runs them side by side.  Under
# flat-timing a failed run does not stop the others, and the table that
# follows them fails instead.
FLAT_SLACK_LIMIT ?= 0
FLAT_RUNS = func_slow func_fast shift_slow shift_fast
FLAT_OUT  = $(TIMING_RUN_DIR)/flat
FLAT_KEEP_GOING = $(if $(filter flat-timing,$(MAKECMDGOALS)),|| true)

.PHONY: flat-timing flat-timing-fault $(addprefix flat-timing-,$(FLAT_RUNS))
flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))
	tclsh tests/flat_timing/summary.tcl $(FLAT_OUT) $(FLAT_OUT)/flat_timing.txt $(FLAT_SLACK_LIMIT) $(FLAT_RUNS)

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%: $(TIMING_MADE_INPUTS)
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/$*.summary
	$(call timing_inputs,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) \
	  TIMING_OUT=$(FLAT_OUT) FLAT_SLACK_LIMIT=$(FLAT_SLACK_LIMIT) \
	  $(TIMING_STA) tests/flat_timing/flat_timing.tcl 2>&1 | tee $(FLAT_OUT)/$*.log $(FLAT_KEEP_GOING)

# Flat timing on damaged inputs
# Two files are damaged at run time: the slice's parasitics lose 50 nets,
# which must show as unannotated drivers in all eight partitions, and the
# top's parasitics are named but missing.
FLAT_FAULT_OUT = $(TIMING_WORK)/fault
flat-timing-fault: $(TIMING_MADE_INPUTS)
	@rm -rf $(FLAT_FAULT_OUT)
	@mkdir -p $(FLAT_FAULT_OUT)
	@echo "flat_timing: fault 1, slice parasitics without 50 nets"
	awk '/^\*D_NET/ { count++; skip = (count > 1000 && count <= 1050) } !skip { print } /^\*END/ { skip = 0 }' \
	  $(TIMING_SLICE_SPEF) > $(FLAT_FAULT_OUT)/vsa_slice_damaged.spef
	@test $$(grep -c '^\*D_NET' $(FLAT_FAULT_OUT)/vsa_slice_damaged.spef) -eq $$(( $$(grep -c '^\*D_NET' $(TIMING_SLICE_SPEF)) - 50 )) || \
	  { echo "flat_timing: the damaged copy does not lack exactly 50 nets"; exit 1; }
	@if $(call timing_inputs,func,slow) TIMING_SLICE_SPEF=$(FLAT_FAULT_OUT)/vsa_slice_damaged.spef \
	    TIMING_OUT=$(FLAT_FAULT_OUT)/spef $(TIMING_STA) tests/flat_timing/flat_timing.tcl > $(FLAT_FAULT_OUT)/spef.log 2>&1; then \
	  echo "flat_timing: fault 1 passed on damaged parasitics, see $(FLAT_FAULT_OUT)/spef.log"; exit 1; fi
	@test $$(grep -c '^u_slice[0-7]/' $(FLAT_FAULT_OUT)/spef/func_slow.unannotated) -ge 400 || \
	  { echo "flat_timing: fault 1 failed without finding the 50 nets in each partition, see $(FLAT_FAULT_OUT)/spef.log"; exit 1; }
	@grep 'FAIL' $(FLAT_FAULT_OUT)/spef.log | head -3
	@echo "flat_timing: fault 2, top parasitics missing"
	@if $(call timing_inputs,func,slow) TIMING_TOP_SPEF=$(FLAT_FAULT_OUT)/missing.spef \
	    TIMING_OUT=$(FLAT_FAULT_OUT)/missing $(TIMING_STA) tests/flat_timing/flat_timing.tcl > $(FLAT_FAULT_OUT)/missing.log 2>&1; then \
	  echo "flat_timing: fault 2 passed without parasitics, see $(FLAT_FAULT_OUT)/missing.log"; exit 1; fi
	@grep -q 'missing.spef does not exist' $(FLAT_FAULT_OUT)/missing.log || \
	  { echo "flat_timing: fault 2 failed for another reason, see $(FLAT_FAULT_OUT)/missing.log"; exit 1; }
	@grep 'FAIL' $(FLAT_FAULT_OUT)/missing.log
	@echo "flat_timing: both damaged inputs failed as they must"

# Clock tree report at the slow corner
CLOCK_OUT = $(TIMING_RUN_DIR)/clock

.PHONY: clock-report
clock-report: $(TIMING_MADE_INPUTS)
	@mkdir -p $(CLOCK_OUT)
	$(call timing_inputs,func,slow) TIMING_OUT=$(CLOCK_OUT) CLOCK_TABLE=$(TIMING_RUN_DIR)/clock_report.txt \
	  $(TIMING_STA) tests/clock_report/clock_report.tcl 2>&1 | tee $(CLOCK_OUT)/clock_report.log

.DEFAULT_GOAL := $(TIMING_SAVED_GOAL)
