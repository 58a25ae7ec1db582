# Event counters

# Unit testbenches of the event counters
# Each unit that holds event counters is simulated alone.  make counters-units runs the four testbenches, and
# make counters-units-fault runs them on a damaged copy whose counters wrap
# again, where every one of them must fail.

COUNTERS_UNITS     := vsa_top_regs vsa_egress_registers vsa_slice_regs vsa_chunk_buffer
COUNTERS_UNITS_DIR := $(CURDIR)/build/counters_units
COUNTERS_FAULT_SRC := $(COUNTERS_UNITS_DIR)/fault/src

COUNTERS_FILES_vsa_top_regs         := rtl/top/vsa_top_regs.sv
COUNTERS_FILES_vsa_egress_registers := rtl/top/vsa_egress_registers.sv
COUNTERS_FILES_vsa_slice_regs       := rtl/common/vsa_pkg.sv rtl/slice/vsa_slice_regs.sv
COUNTERS_FILES_vsa_chunk_buffer     := rtl/models/fakeram7_128x64.sv tests/four_state/icg_model.v \
                                       rtl/common/vsa_clock_gate.sv rtl/common/vsa_sram_128x64.sv \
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

counters-unit-%:
	$(call counters_unit,$*,.,$(COUNTERS_UNITS_DIR)/pass)
	@grep -v '^- ' $(COUNTERS_UNITS_DIR)/pass/$*.log | tail -n 1 | grep -qx 'BENCH PASS'

# Copy the sources with the hold at 0xFFFF taken out of every counter
counters-units-fault-src:
	rm -rf $(COUNTERS_FAULT_SRC)
	mkdir -p $(COUNTERS_FAULT_SRC)/tests
	cp -r rtl tb $(COUNTERS_FAULT_SRC)/
	cp -r tests/four_state $(COUNTERS_FAULT_SRC)/tests/
	for unit in $(COUNTERS_UNITS); do \
	  file=$$(find $(COUNTERS_FAULT_SRC)/rtl -name $$unit.sv); \
	  sed -i -E "s/ && \([a-z0-9_]+ != (16'hFFFF|'1)\)//" $$file; \
	  ! cmp -s $$file $${file#$(COUNTERS_FAULT_SRC)/} || { echo "counters-units-fault: $$unit not damaged" >&2; exit 1; }; \
	done

# Each testbench must fail on that copy
counters-units-fault: $(addprefix counters-fault-unit-,$(COUNTERS_UNITS))
	@echo "counters-units-fault: every unit testbench failed on the damaged copy, as it must"

counters-fault-unit-%: counters-units-fault-src
	$(call counters_unit,$*,$(COUNTERS_FAULT_SRC),$(COUNTERS_UNITS_DIR)/fault)
	@grep -q '^BENCH FAIL' $(COUNTERS_UNITS_DIR)/fault/$*.log || \
	  { echo "counters-units-fault: $* passed on the damaged copy" >&2; exit 1; }

# Check the ECO route's clock spacing check on the routed top, where it
# must pass, and with a wire planted beside a clock wire, where it must fail
.PHONY: eco-clock-spacing-fault
eco-clock-spacing-fault:
	MIN_ROUTING_LAYER=M2 ECO_FAULT_ODB=$(abspath $(TOP_RESULTS))/6_final.odb \
	  openroad -no_init -no_splash -exit -threads 1 eco/clock_spacing_fault.tcl

