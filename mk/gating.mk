# Clock gate testbench

GATING_DIR       := $(CURDIR)/build/gating
GATING_FAULT_SRC := $(GATING_DIR)/fault/src
GATING_BENCH     := tests/gating/vsa_gating_checks.sv tests/gating/vsa_slice_gating_tb.sv
GATING_MODELS    := rtl/models/fakeram7_128x64.sv tests/four_state/icg_model.v
GATING_SEED      ?= 1

# Build the testbench on the partition's RTL under a root, and run it
# Arguments: source root, output folder.
define gating_run
	@mkdir -p $(2)
	@echo "gating-bench: building on the RTL in $(1)"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir $(2)/obj --top-module vsa_slice_gating_tb -o bench \
	  $(addprefix $(1)/,$(GATING_MODELS) $(shell cat $(1)/rtl/slice/files.f)) $(GATING_BENCH) \
	  > $(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; exit 1; }
	@echo "gating-bench: running, log in $(2)/run.log"
	$(2)/obj/bench +seed=$(GATING_SEED) > $(2)/run.log 2>&1; grep -v '^- ' $(2)/run.log | grep -v '^\[gating\] u_' | tail -n 12
endef

.PHONY: gating-bench gating-bench-fault gating-bench-fault-src gating-fault-macro gating-fault-bank

gating-bench:
	$(call gating_run,.,$(GATING_DIR)/pass)
	@grep -v '^- ' $(GATING_DIR)/pass/run.log | tail -n 1 | grep -qx 'BENCH PASS'
	@echo "gating-bench: passed"

# Copy the RTL twice, with the macro gate's enable held high in one copy
# and the read-data gate's enable held high in the other
gating-bench-fault-src:
	rm -rf $(GATING_FAULT_SRC)
	for copy in macro bank; do \
	  mkdir -p $(GATING_FAULT_SRC)/$$copy/tests && \
	  cp -r rtl $(GATING_FAULT_SRC)/$$copy/ && \
	  cp -r tests/four_state $(GATING_FAULT_SRC)/$$copy/tests/ || exit 1; \
	done
	sed -i -E 's/(\.en[[:space:]]*)\(ce\)/\1(1'\''b1)/' $(GATING_FAULT_SRC)/macro/rtl/common/vsa_sram_128x64.sv
	! cmp -s rtl/common/vsa_sram_128x64.sv $(GATING_FAULT_SRC)/macro/rtl/common/vsa_sram_128x64.sv
	sed -i -E 's/(\.en[[:space:]]*)\(access_valid_q\)/\1(1'\''b1)/' $(GATING_FAULT_SRC)/bank/rtl/slice/vsa_chunk_buffer.sv
	! cmp -s rtl/slice/vsa_chunk_buffer.sv $(GATING_FAULT_SRC)/bank/rtl/slice/vsa_chunk_buffer.sv

# Run on each copy, where the testbench must fail and name the gate
gating-fault-macro: gating-bench-fault-src
	$(call gating_run,$(GATING_FAULT_SRC)/macro,$(GATING_DIR)/fault/macro)
	@grep -q '^BENCH FAIL' $(GATING_DIR)/fault/macro/run.log || \
	  { echo "gating-bench-fault: passed with the macro gate held open" >&2; exit 1; }
	@grep -q '^ERROR.*u_macro clock rose with ce_in 0' $(GATING_DIR)/fault/macro/run.log || \
	  { echo "gating-bench-fault: no macro clocked without ce_in" >&2; exit 1; }

gating-fault-bank: gating-bench-fault-src
	$(call gating_run,$(GATING_FAULT_SRC)/bank,$(GATING_DIR)/fault/bank)
	@grep -q '^BENCH FAIL' $(GATING_DIR)/fault/bank/run.log || \
	  { echo "gating-bench-fault: passed with the read-data gate held open" >&2; exit 1; }
	@grep -q '^ERROR.*u_buffer.u_data_gate passed an edge with access_valid_q low' $(GATING_DIR)/fault/bank/run.log || \
	  { echo "gating-bench-fault: the read-data gate was not named" >&2; exit 1; }

gating-bench-fault: gating-fault-macro gating-fault-bank
	@echo "gating-bench-fault: the testbench failed on both damaged copies, as it must"

# Routed partition picture with the clock gates marked
.PHONY: slice-gates-picture
slice-gates-picture:
	ODB=$(SLICE_RESULTS)/6_final.odb PNG=$(SLICE_WORK)/vsa_slice_gates.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/vsa_slice/gates_picture.tcl
