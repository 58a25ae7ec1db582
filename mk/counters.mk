# Release 1.1: saturating event counters
#
# Release 1.1 is an ECO on release 1.0's routed databases.  The RTL and bench
# of release 1.0 stay as they are, so that make still builds its databases;
# the changes to them are the patches that eco/series lists, applied in order
# to a copy under build/eco/src.

ECO_SRC     := build/eco/src
ECO_PATCHES := $(addprefix eco/,$(shell cat eco/series))
ECO_WORK    := $(CURDIR)/build/eco

# Copy the sources and apply the patches
# Files whose content did not change keep their dates in the copy.
$(ECO_SRC).applied: eco/series $(ECO_PATCHES) $(shell find rtl tb -type f)
	rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	cp -r rtl tb $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -s -d $(ECO_SRC).new -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO_SRC).new && find . -type f | while read -r file; do \
	  mkdir -p "$(CURDIR)/$(ECO_SRC)/$$(dirname "$$file")"; \
	  cmp -s "$$file" "$(CURDIR)/$(ECO_SRC)/$$file" || cp "$$file" "$(CURDIR)/$(ECO_SRC)/$$file"; \
	done
	cd $(ECO_SRC) && find . -type f | while read -r file; do \
	  [ -f "$(CURDIR)/$(ECO_SRC).new/$$file" ] || rm "$$file"; \
	done
	rm -rf $(ECO_SRC).new
	touch $@

.PHONY: eco-source
eco-source: $(ECO_SRC).applied

# Stamp a step's inputs by content
define eco_content_stamp
	@mkdir -p $(@D)
	@cat $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: inputs of $(@F) changed"; fi
endef

# Synthesis of the release 1.1 RTL
# Each level is synthesized exactly as release 1.0 was, from the patched copy,
# in a work folder of its own.  Sign-off's equivalence and RTL checks judge
# the patched layouts against these netlists.
ECO_SLICE_WORK    := $(ECO_WORK)/vsa_slice
ECO_SLICE_NETLIST := $(ECO_SLICE_WORK)/results/asap7/vsa_slice/base/1_2_yosys.v
ECO_SLICE_FILES    = $(addprefix $(CURDIR)/$(ECO_SRC)/,$(shell sed -e 's://.*::' -e 's:\#.*::' $(SLICE_FILELIST)))

$(ECO_SLICE_WORK)/synth.stamp: FORCE $(ECO_SRC).applied $(SLICE_WORK)/macros.mk
	$(call eco_content_stamp,$(ECO_SLICE_FILES) $(SLICE_FLOW)/config.mk $(SLICE_FLOW)/vsa_slice.sdc $(SLICE_WORK)/macros.mk)

ECO_SLICE_SYNTH_ODB := $(dir $(ECO_SLICE_NETLIST))1_synth.odb

$(ECO_SLICE_SYNTH_ODB): $(ECO_SLICE_WORK)/synth.stamp
	$(SLICE_ORFS) WORK_HOME=$(ECO_SLICE_WORK) VERILOG_FILES='$(ECO_SLICE_FILES)' do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON) $(SLICE_FLOW)/macros.py check $(ECO_SLICE_NETLIST)

ECO_TOP_WORK    := $(ECO_WORK)/lautoka_vsa
ECO_TOP_NETLIST := $(ECO_TOP_WORK)/results/asap7/lautoka_vsa/base/1_2_yosys.v
ECO_TOP_FILES    = $(addprefix $(CURDIR)/$(ECO_SRC)/,$(shell sed -e 's://.*$$::' -e 's:#.*$$::' rtl/top/files.f | awk 'NF && !seen[$$1]++ { print $$1 }'))

$(ECO_TOP_WORK)/synth.stamp: FORCE $(ECO_SRC).applied $(TOP_TREE_DEP)
	$(call eco_content_stamp,$(ECO_TOP_FILES) flow/lautoka_vsa/config.mk flow/lautoka_vsa/lautoka_vsa.sdc $(TOP_TREE_VIEWS)/vsa_slice.lef $(TOP_TREE_VIEWS)/vsa_slice_slow.lib)

ECO_TOP_SYNTH_ODB := $(dir $(ECO_TOP_NETLIST))1_synth.odb

$(ECO_TOP_SYNTH_ODB): $(ECO_TOP_WORK)/synth.stamp
	$(TOP_FLOW) WORK_HOME=$(ECO_TOP_WORK) VERILOG_FILES='$(ECO_TOP_FILES)' do-yosys-canonicalize do-yosys do-1_synth

.PHONY: eco-synth
eco-synth: $(ECO_SLICE_SYNTH_ODB) $(ECO_TOP_SYNTH_ODB)

# Release 1.0 base
# The rebuilt databases must be those of release 1.0: their DEF files hash
# as run 18's did (eco/base.sha256), and sign-off's record check finds the
# main figures within 2% of the rows in runs/signoff.csv.
ECO_BASE_DEP ?= $(SLICE_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.gds
ECO_BASE_OUT := build/signoff/base

define eco_base_record
	signoff run signoff/$(1).toml --only size,placement,routing,record --out $(ECO_BASE_OUT)/$(1) > $(ECO_BASE_OUT)/$(1).log 2>&1 || true
	@grep -E '^(PASS|FAIL) ' $(ECO_BASE_OUT)/$(1).log
	@if grep -q '^FAIL ' $(ECO_BASE_OUT)/$(1).log || ! grep -q '^PASS  record' $(ECO_BASE_OUT)/$(1).log; then \
	  echo "base-check: $(1) differs from release 1.0's record"; exit 1; fi
endef

.PHONY: base-check base-check-fault
base-check: $(ECO_BASE_DEP)
	@mkdir -p $(ECO_BASE_OUT)
	cd $(CURDIR)/build && sha256sum --check --strict $(CURDIR)/eco/base.sha256
	$(call eco_base_record,vsa_slice)
	$(call eco_base_record,lautoka_vsa)
	@echo "base-check: both levels are release 1.0's databases"

# Check the hash comparison on a copy of the partition's DEF in which one
# instance is placed elsewhere, where it must fail
ECO_BASE_FAULT := build/eco/base_fault
base-check-fault:
	rm -rf $(ECO_BASE_FAULT) && mkdir -p $(ECO_BASE_FAULT)/vsa_slice/results/asap7/vsa_slice/base $(ECO_BASE_FAULT)/lautoka_vsa/results/asap7/lautoka_vsa/base
	cp $(TOP_RESULTS)/6_final.def $(ECO_BASE_FAULT)/lautoka_vsa/results/asap7/lautoka_vsa/base/
	awk '!done && / PLACED \( [0-9]+ [0-9]+ \)/ { sub(/PLACED \( [0-9]+/, "&54"); done = 1 } { print }' \
	  $(SLICE_RESULTS)/6_final.def > $(ECO_BASE_FAULT)/vsa_slice/results/asap7/vsa_slice/base/6_final.def
	@if cd $(ECO_BASE_FAULT) && sha256sum --check --strict $(CURDIR)/eco/base.sha256; then \
	  echo "base-check-fault: the damaged copy passed"; exit 1; fi
	@echo "base-check-fault: the damaged copy failed, as it must"

# ECO stages of a level
# The functional patch carries the changed registers' cones into release
# 1.0's routed database (eco/functional.py), and the physical stage places,
# times, repairs and routes what changed (eco/physical.tcl).  Both write into
# the level's flow variant "counters", whose final report and GDS the flow
# then makes as for any variant.
ECO11_VARIANT := counters
ECO11_THREADS ?= 4

ECO_SLICE_REGISTERS = u_regs/admitted_q* u_regs/nonconforming_q* \
  u_buffer/reads_r0h0* u_buffer/reads_r0h1* u_buffer/reads_r1h0* u_buffer/reads_r1h1*
ECO_TOP_REGISTERS = u_top_regs.frames_started* u_top_regs.dropped_at_sof* u_top_regs.dropped_admission* \
  u_egress_merge.u_registers.committed_count* u_egress_merge.u_registers.aborted_count*

# $(1) level, $(2) release 1.0 results, $(3) new synthesis database, $(4) registers, $(5) variant results
define eco_functional
	@mkdir -p $(5)
	@echo "eco: functional patch of $(1)"
	REGISTERS='$(4)' OLD_SYNTH=$(2)/1_synth.odb NEW_SYNTH=$(3) ROUTED=$(2)/6_final.odb \
	  PATCHED=$(5)/6_0_patched.odb REPORT=$(5)/6_0_functional.json \
	  openroad -python -no_splash -exit eco/functional.py > $(5)/6_0_functional.log 2>&1 || \
	  { tail -20 $(5)/6_0_functional.log; exit 1; }
	@grep -v 'built differently' $(5)/6_0_functional.log | grep 'eco functional:'
	$(PYTHON) eco/frozen_except.py --check --level $(1) --removed $(5)/6_0_functional_removed.txt \
	  --out signoff/$(1)_eco.removed.toml
endef

# Write the committed lists of removed cells again, after a change of the patch
.PHONY: eco-frozen-lists
eco-frozen-lists:
	$(PYTHON) eco/frozen_except.py --level vsa_slice --removed $(SLICE_ECO11)/6_0_functional_removed.txt \
	  --out signoff/vsa_slice_eco.removed.toml
	$(PYTHON) eco/frozen_except.py --level lautoka_vsa --removed $(TOP_ECO11)/6_0_functional_removed.txt \
	  --out signoff/lautoka_vsa_eco.removed.toml

ECO_PHYSICAL = $(CURDIR)/eco/physical.tcl

# Repair margins
# The partition keeps 8 ps of hold in hand, because hold inside the block
# reads up to 6 ps worse in flat timing than alone, and 20 ps of setup,
# because sign-off read the patched partition's setup 2 ps under the ECO's
# own figure (run 19).  At the top a hold
# margin above release 1.0's +4.2 ps would send the repair to paths that the
# change does not touch.
ECO_SLICE_MARGINS = ECO_SETUP_MARGIN_PS=20 ECO_HOLD_MARGIN_PS=8
ECO_TOP_MARGINS   = ECO_SETUP_MARGIN_PS=10 ECO_HOLD_MARGIN_PS=3

# Routing of the changed nets
# Both levels route the ECO's nets on M2 to M6, so that the top's M7 to M9
# keep the release's shapes, and the top's cleanup passes give the nets that
# reach M7 back to the router with their wiring there checked unchanged.
# Held nets with M1 or M2 shapes over a changed cell are routed again with
# them.  The router runs on eight threads on
# the partition and on twelve at the top, whose first iteration covers the
# whole level with every routed net in it (15 minutes on four threads in
# run 20), and the top's step may start again up to eight times where the
# router stops with DRT-1231 (two in run 20's trial).
ECO_ROUTE_COMMON = ECO_TOP_LAYER=M6 ECO_HELD_MARGIN_UM=0 ECO_HELD_ITERATIONS=20 ECO_CLEANUP_PASSES=3
ECO_ROUTE_SETTINGS = $(ECO_ROUTE_COMMON) ECO_ROUTE_THREADS=8
ECO_TOP_ROUTE_SETTINGS = $(ECO_ROUTE_COMMON) ECO_ROUTE_THREADS=12 ECO_ACCESS_ATTEMPTS=8
ECO_PHYSICAL_FILES = $(wildcard eco/physical*.tcl)

# Partition
SLICE_ECO11       = $(dir $(SLICE_RESULTS))$(ECO11_VARIANT)
SLICE_ECO11_VIEWS = $(SLICE_WORK)/views_$(ECO11_VARIANT)
SLICE_ECO11_ORFS  = $(SLICE_ORFS) FLOW_VARIANT=$(ECO11_VARIANT) NUM_CORES=$(ECO11_THREADS)
ECO_SLICE_BASE_DEP ?= $(SLICE_RESULTS)/6_final.gds

$(SLICE_ECO11)/6_0_patched.odb: $(ECO_SLICE_BASE_DEP) $(ECO_SLICE_SYNTH_ODB) eco/functional.py eco/frozen_except.py \
    signoff/vsa_slice_eco.removed.toml
	$(call eco_functional,vsa_slice,$(SLICE_RESULTS),$(ECO_SLICE_SYNTH_ODB),$(ECO_SLICE_REGISTERS),$(SLICE_ECO11))

$(SLICE_ECO11)/6_1_fill.odb: $(SLICE_ECO11)/6_0_patched.odb $(ECO_PHYSICAL_FILES)
	$(SLICE_ECO11_ORFS) $(ECO_SLICE_MARGINS) $(ECO_ROUTE_SETTINGS) ECO_FUNC_SDC=$(CURDIR)/$(SLICE_FLOW)/vsa_slice_func.sdc \
	  ECO_SHIFT_SDC=$(CURDIR)/$(SLICE_FLOW)/vsa_slice_shift.sdc \
	  RUN_SCRIPT=$(ECO_PHYSICAL) RUN_LOG_NAME_STEM=6_0_physical run

$(SLICE_ECO11)/6_final.gds: $(SLICE_ECO11)/6_1_fill.odb
	cp $(SLICE_ECO11)/6_1_fill.sdc $(SLICE_ECO11)/6_final.sdc
	$(SLICE_ECO11_ORFS) do-6_report do-gds

$(SLICE_ECO11_VIEWS)/vsa_slice.lef: $(SLICE_ECO11)/6_final.gds $(SLICE_STAMPS)/views.stamp
	@mkdir -p $(SLICE_ECO11_VIEWS)
	sed '/set_driving_cell/d' $(SLICE_FLOW)/vsa_slice.sdc > $(SLICE_ECO11_VIEWS)/vsa_slice_views.sdc
	for corner in $(SLICE_CORNERS); do \
	  $(SLICE_ECO11_ORFS) VIEW_CORNER=$$corner VIEW_DIR=$(SLICE_ECO11_VIEWS) TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    RUN_SCRIPT=$(CURDIR)/$(SLICE_FLOW)/views.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	done
	$(PYTHON) $(SLICE_FLOW)/abstract_outline.py $@

# Check the ECO route's clock spacing check on the routed top, where it
# must pass, and with a wire planted beside a clock wire, where it must fail
.PHONY: eco-clock-spacing-fault
eco-clock-spacing-fault:
	MIN_ROUTING_LAYER=M2 ECO_FAULT_ODB=$(abspath $(TOP_RESULTS))/6_final.odb \
	  openroad -no_init -no_splash -exit -threads 1 eco/clock_spacing_fault.tcl

# The partition's abstract must equal release 1.0's, so that the top's
# floorplan and routing stand
.PHONY: slice-counters slice-counters-views eco-lef-check eco-lef-check-fault
slice-counters: $(SLICE_ECO11)/6_final.gds
slice-counters-views: $(SLICE_ECO11_VIEWS)/vsa_slice.lef

eco-lef-check:
	$(PYTHON) eco/compare_lef.py $(SLICE_VIEWS)/vsa_slice.lef $(SLICE_ECO11_VIEWS)/vsa_slice.lef

# Check the comparison on a copy with one pin shape moved, where it must fail
ECO_LEF_FAULT := build/eco/lef_fault
eco-lef-check-fault:
	@mkdir -p $(ECO_LEF_FAULT)
	awk '!done && /^ *RECT / { sub(/RECT +[0-9.]+/, "RECT 0.001"); done = 1 } { print }' \
	  $(SLICE_ECO11_VIEWS)/vsa_slice.lef > $(ECO_LEF_FAULT)/vsa_slice.lef
	@if $(PYTHON) eco/compare_lef.py $(SLICE_VIEWS)/vsa_slice.lef $(ECO_LEF_FAULT)/vsa_slice.lef; then \
	  echo "eco-lef-check-fault: the damaged copy passed"; exit 1; fi
	@echo "eco-lef-check-fault: the damaged copy failed, as it must"

# Top level, on the new partition's views
TOP_ECO11      = $(dir $(TOP_RESULTS))$(ECO11_VARIANT)
TOP_ECO11_FLOW = $(TOP_FLOW) SLICE_VIEWS=$(abspath $(SLICE_ECO11_VIEWS)) FLOW_VARIANT=$(ECO11_VARIANT)
ECO_TOP_BASE_DEP ?= $(TOP_RESULTS)/6_final.gds
ECO_TOP_VIEWS_DEP ?= $(SLICE_ECO11_VIEWS)/vsa_slice.lef

$(TOP_ECO11)/6_0_patched.odb: $(ECO_TOP_BASE_DEP) $(ECO_TOP_SYNTH_ODB) eco/functional.py eco/frozen_except.py \
    signoff/lautoka_vsa_eco.removed.toml
	$(call eco_functional,lautoka_vsa,$(TOP_RESULTS),$(ECO_TOP_SYNTH_ODB),$(ECO_TOP_REGISTERS),$(TOP_ECO11))

$(TOP_ECO11)/6_1_fill.odb: $(TOP_ECO11)/6_0_patched.odb $(ECO_TOP_VIEWS_DEP) $(ECO_PHYSICAL_FILES)
	$(TOP_ECO11_FLOW) NUM_CORES=$(ECO11_THREADS) $(ECO_TOP_MARGINS) $(ECO_TOP_ROUTE_SETTINGS) ECO_FUNC_SDC=$(TOP_FLOW_DIR_ABS)/lautoka_vsa_func.sdc \
	  ECO_SHIFT_SDC=$(TOP_FLOW_DIR_ABS)/lautoka_vsa_shift.sdc \
	  RUN_SCRIPT=$(ECO_PHYSICAL) RUN_LOG_NAME_STEM=6_0_physical run

$(TOP_ECO11)/6_final.gds: $(TOP_ECO11)/6_1_fill.odb
	cp $(TOP_ECO11)/6_1_fill.sdc $(TOP_ECO11)/6_final.sdc
	$(TOP_ECO11_FLOW) NUM_CORES=$(ECO11_THREADS) do-6_report do-gds
	$(MAKE) --no-print-directory top-merge TOP_RESULTS=$(TOP_ECO11) SLICE_DATABASES=$(abspath $(SLICE_ECO11))

TOP_FLOW_DIR_ABS = $(CURDIR)/flow/lautoka_vsa

.PHONY: top-counters
top-counters: $(TOP_ECO11)/6_final.gds

# Unit testbenches of the release 1.1 counters
# Each unit that holds event counters is simulated alone from the patched
# copy.  make counters-units runs the four testbenches, and
# make counters-units-fault runs them on a damaged copy whose counters wrap
# again, where every one of them must fail.

COUNTERS_UNITS     := vsa_top_regs vsa_egress_registers vsa_slice_regs vsa_chunk_buffer
COUNTERS_UNITS_DIR := $(ECO_WORK)/units
COUNTERS_FAULT_SRC := $(COUNTERS_UNITS_DIR)/fault/src

COUNTERS_FILES_vsa_top_regs         := rtl/top/vsa_top_regs.sv
COUNTERS_FILES_vsa_egress_registers := rtl/top/vsa_egress_registers.sv
COUNTERS_FILES_vsa_slice_regs       := rtl/common/vsa_pkg.sv rtl/slice/vsa_slice_regs.sv
COUNTERS_FILES_vsa_chunk_buffer     := rtl/models/fakeram7_128x64.sv rtl/common/vsa_sram_128x64.sv \
                                       rtl/slice/vsa_chunk_buffer.sv

# Build one unit's testbench from the sources under a root, and run it
# Arguments: unit, source root, output folder.
define counters_unit
	@mkdir -p $(3)
	@echo "counters-units: $(1) from $(2)"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir $(3)/$(1) --top-module $(1)_tb -o bench \
	  $(addprefix $(2)/,$(COUNTERS_FILES_$(1)) tb/vsa_tb_pkg.sv tb/units/$(1)_tb.sv) \
	  > $(3)/$(1).build.log 2>&1 || { tail -n 20 $(3)/$(1).build.log; exit 1; }
	$(3)/$(1)/bench > $(3)/$(1).log; grep -v '^- ' $(3)/$(1).log | tail -n 3
endef

.PHONY: counters-units counters-units-fault counters-units-fault-src

counters-units: $(addprefix counters-unit-,$(COUNTERS_UNITS))
	@echo "counters-units: every unit testbench passed"

counters-unit-%: $(ECO_SRC).applied
	$(call counters_unit,$*,$(ECO_SRC),$(COUNTERS_UNITS_DIR)/pass)
	@grep -v '^- ' $(COUNTERS_UNITS_DIR)/pass/$*.log | tail -n 1 | grep -qx 'BENCH PASS'

# Copy the patched sources with the hold at 0xFFFF taken out of every counter
counters-units-fault-src: $(ECO_SRC).applied
	rm -rf $(COUNTERS_FAULT_SRC)
	mkdir -p $(COUNTERS_FAULT_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(COUNTERS_FAULT_SRC)/
	for unit in $(COUNTERS_UNITS); do \
	  file=$$(find $(COUNTERS_FAULT_SRC)/rtl -name $$unit.sv); \
	  sed -i -E "s/ && \([a-z0-9_]+ != (16'hFFFF|'1)\)//" $$file; \
	  ! cmp -s $$file $(ECO_SRC)/$${file#$(COUNTERS_FAULT_SRC)/} || { echo "counters-units-fault: $$unit not damaged" >&2; exit 1; }; \
	done

# Each testbench must fail on that copy
counters-units-fault: $(addprefix counters-fault-unit-,$(COUNTERS_UNITS))
	@echo "counters-units-fault: every unit testbench failed on the damaged copy, as it must"

counters-fault-unit-%: counters-units-fault-src
	$(call counters_unit,$*,$(COUNTERS_FAULT_SRC),$(COUNTERS_UNITS_DIR)/fault)
	@grep -q '^BENCH FAIL' $(COUNTERS_UNITS_DIR)/fault/$*.log || \
	  { echo "counters-units-fault: $* passed on the damaged copy" >&2; exit 1; }

# Layout pictures of the patched levels, the ECO's cells and nets marked
.PHONY: counters-pictures
counters-pictures:
	ODB=$(SLICE_ECO11)/6_final.odb PNG=$(SLICE_WORK)/vsa_slice_counters.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit eco/picture.tcl
	ODB=$(TOP_ECO11)/6_final.odb PNG=$(TOP_WORK)/lautoka_vsa_counters.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit eco/picture.tcl
