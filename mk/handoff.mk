# Chip integration views

# Keep the including Makefile's default goal
HANDOFF_SAVED_GOAL := $(.DEFAULT_GOAL)

HANDOFF_DIR         ?= $(CURDIR)/build/handoff
# The routed levels of the full build
HANDOFF_TOP_ODB     ?= $(CURDIR)/build/lautoka_vsa/results/asap7/lautoka_vsa/base/6_final.odb
HANDOFF_SLICE_ODB   ?= $(CURDIR)/build/vsa_slice/results/asap7/vsa_slice/base/6_final.odb
HANDOFF_TOP_GDS     ?= $(dir $(HANDOFF_TOP_ODB))6_final.gds
HANDOFF_SLICE_VIEWS ?= $(CURDIR)/build/vsa_slice/views
HANDOFF_THREADS     ?= 4
HANDOFF_PYTHON      ?= $(or $(PYTHON_EXE),python3)
HANDOFF_OPENROAD     = openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_PLATFORM     = $(FLOW_HOME)/platforms/asap7
HANDOFF_CORNERS      = slow typ fast

# Cell libraries of each corner, for the flow's threshold flavours
# The partition's SRAM view is read for the derate that the constraints set on it.
handoff_platform_list = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(HANDOFF_PLATFORM)/config.mk \
  --eval 'handoff-list: ; @echo $$($(1))' handoff-list PLATFORM_DIR=$(HANDOFF_PLATFORM) ASAP7_USE_VT='LVT RVT SLVT')
HANDOFF_SRAM_LIB   = $(HANDOFF_PLATFORM)/lib/NLDM/fakeram7_128x64.lib
HANDOFF_CELLS_slow = $(call handoff_platform_list,WC_NLDM_LIB_FILES)
HANDOFF_CELLS_typ  = $(call handoff_platform_list,TC_NLDM_LIB_FILES)
HANDOFF_CELLS_fast = $(call handoff_platform_list,BC_NLDM_LIB_FILES)
handoff_libs = $(HANDOFF_CELLS_$(1)) $(HANDOFF_SLICE_VIEWS)/vsa_slice_$(1).lib $(HANDOFF_SRAM_LIB)

HANDOFF_GDS      = $(HANDOFF_DIR)/gds/lautoka_vsa.gds
HANDOFF_LEF      = $(HANDOFF_DIR)/lef/lautoka_vsa.lef
HANDOFF_LIBS     = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/lautoka_vsa_$(corner).lib)
HANDOFF_NETLISTS = $(HANDOFF_DIR)/netlist/lautoka_vsa.v $(HANDOFF_DIR)/netlist/vsa_slice.v
HANDOFF_SPEFS    = $(foreach level,lautoka_vsa vsa_slice,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(level)_$(corner).spef))
HANDOFF_SDCS     = $(foreach level,lautoka_vsa vsa_slice,$(foreach mode,func shift,$(HANDOFF_DIR)/sdc/$(level)_$(mode).sdc))
HANDOFF_MODEL_SDC = $(HANDOFF_DIR)/lib/lautoka_vsa_views.sdc

.PHONY: handoff check-handoff check-handoff-fault
handoff: $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_NETLISTS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) \
  $(HANDOFF_DIR)/sources.txt

# GDS
# The flow's final GDS of the top already holds the partitions' layout.
$(HANDOFF_GDS): $(HANDOFF_TOP_GDS)
	@mkdir -p $(@D)
	cp $< $@

# LEF abstract
$(HANDOFF_LEF): $(HANDOFF_TOP_ODB) flow/handoff/abstract.tcl
	@mkdir -p $(@D)
	HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_LEF=$@ $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl 2>&1 | tee $(HANDOFF_DIR)/lef/abstract.log
	rm -f $@.raw

# Netlists and parasitics
# The kit has one set of extraction rules, so the corners' files are copies of one extraction.
define handoff_extract_rule
$(HANDOFF_DIR)/netlist/$(1).v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(1)_$(corner).spef) &: $(2) flow/handoff/extract.tcl
	@mkdir -p $(HANDOFF_DIR)/netlist $(HANDOFF_DIR)/spef
	HANDOFF_ODB=$(2) HANDOFF_LIBS='$(call handoff_libs,slow)' HANDOFF_RCX_RULES=$(HANDOFF_PLATFORM)/rcx_patterns.rules \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/netlist/$(1).v HANDOFF_SPEF=$(HANDOFF_DIR)/spef/$(1)_slow.spef \
	  $(HANDOFF_OPENROAD) flow/handoff/extract.tcl 2>&1 | tee $(HANDOFF_DIR)/spef/$(1).log
	cp $(HANDOFF_DIR)/spef/$(1)_slow.spef $(HANDOFF_DIR)/spef/$(1)_typ.spef
	cp $(HANDOFF_DIR)/spef/$(1)_slow.spef $(HANDOFF_DIR)/spef/$(1)_fast.spef
endef
$(eval $(call handoff_extract_rule,lautoka_vsa,$(HANDOFF_TOP_ODB)))
$(eval $(call handoff_extract_rule,vsa_slice,$(HANDOFF_SLICE_ODB)))

# Constraints of each mode
$(HANDOFF_DIR)/sdc/lautoka_vsa_%.sdc: flow/lautoka_vsa/lautoka_vsa_%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/sdc/vsa_slice_%.sdc: flow/vsa_slice/vsa_slice_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Timing model, one session per corner
# The model is written from the functional constraints without the driving
# cell, which the model would otherwise add into every arc.
$(HANDOFF_MODEL_SDC): flow/lautoka_vsa/lautoka_vsa_func.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(HANDOFF_DIR)/lib/lautoka_vsa_%.lib: $(HANDOFF_TOP_ODB) $(HANDOFF_DIR)/spef/lautoka_vsa_%.spef $(HANDOFF_MODEL_SDC) \
    $(HANDOFF_SLICE_VIEWS)/vsa_slice_%.lib flow/handoff/liberty.tcl
	HANDOFF_CORNER=$* HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_SPEF=$(HANDOFF_DIR)/spef/lautoka_vsa_$*.spef \
	  HANDOFF_SDC=$(HANDOFF_MODEL_SDC) HANDOFF_LIBS='$(call handoff_libs,$*)' HANDOFF_LIB=$@ \
	  $(HANDOFF_OPENROAD) flow/handoff/liberty.tcl 2>&1 | tee $(HANDOFF_DIR)/lib/lautoka_vsa_$*.log

# Sources of the views
$(HANDOFF_DIR)/sources.txt: $(HANDOFF_TOP_ODB) $(HANDOFF_SLICE_ODB) $(HANDOFF_TOP_GDS) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_VIEWS)/vsa_slice_$(corner).lib)
	@mkdir -p $(@D)
	{ echo "Sources of the lautoka_vsa hand-off views, commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)"; \
	  sha256sum $^; } > $@

# Check of the views
# Flat timing is read from the hand-off's own netlists and parasitics, in the
# way that make flat-timing reads the build's.
HANDOFF_CHECK_DIR   ?= $(HANDOFF_DIR)/check
HANDOFF_TOLERANCE   ?= 5
HANDOFF_DESC_DEPTH   = $(shell sed -n 's/.*SLICE_DESC_DEPTH *= *\([0-9]*\);.*/\1/p' rtl/common/vsa_pkg.sv)
HANDOFF_CHECK = $(HANDOFF_PYTHON) tests/check_handoff.py --handoff $(HANDOFF_DIR) --odb $(HANDOFF_TOP_ODB) \
  --slice-odb $(HANDOFF_SLICE_ODB) --tolerance $(HANDOFF_TOLERANCE) --threads $(HANDOFF_THREADS) \
  --desc-depth '$(HANDOFF_DESC_DEPTH)' --libs-slow '$(call handoff_libs,slow)' \
  --libs-typ '$(call handoff_libs,typ)' --libs-fast '$(call handoff_libs,fast)'

check-handoff: handoff
	$(HANDOFF_CHECK) --out $(HANDOFF_CHECK_DIR)

# Check of damaged views
# A copy of the abstract gets one M7 obstruction over a reserved band, and a
# copy of the slow model an input setup 20 ps too small.  The second fault
# reuses the flat figures of the last check-handoff run.
HANDOFF_FAULT_DIR ?= $(HANDOFF_DIR)/check_fault
check-handoff-fault: handoff
	@rm -rf $(HANDOFF_FAULT_DIR)
	$(HANDOFF_CHECK) --out $(HANDOFF_FAULT_DIR) --plant --flat-figures $(HANDOFF_CHECK_DIR)

.DEFAULT_GOAL := $(HANDOFF_SAVED_GOAL)
