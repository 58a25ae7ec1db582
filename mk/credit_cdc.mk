# CREDIT_INIT crossing testbench

PYTHON             ?= python3
CREDIT_CDC_WORK    ?= $(CURDIR)/build/credit_cdc
CREDIT_CDC_ROOT    ?= .
CREDIT_CDC_DRIVER  ?= dut.u_credit_offer.init_offer
CREDIT_CDC_FAULT   := $(CREDIT_CDC_WORK)/fault
CREDIT_CDC_BENCH   := tests/credit_cdc/vsa_credit_cdc_tb.sv
CREDIT_CDC_MODELS  := rtl/models/fakeram7_128x64.sv tests/four_state/icg_model.v
CREDIT_CDC_SEED    ?= 1
CREDIT_CDC_JOBS    ?= 4

# Extra plusargs for a run
CREDIT_CDC_ARGS    ?=

# Read the block's RTL list and its constraint period for clk_main
CREDIT_CDC_DESIGN  := designs/lautoka_vsa.json
CREDIT_CDC_RTL     := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(CREDIT_CDC_DESIGN)'))['files']))")
CREDIT_CDC_MAIN_NS := $(shell $(PYTHON) -c "import json; print(json.load(open('$(CREDIT_CDC_DESIGN)'))['clocks'][0]['target_ns'])")

# Build the testbench on the RTL under a root
# Arguments: source root, output folder, driver of the link's credit_init port.
define credit_cdc_build
	@mkdir -p $(2)
	@echo "credit-cdc-bench: building on the RTL in $(1), crossing driven by $(3)"
	verilator --binary --timing -j $(CREDIT_CDC_JOBS) -Wno-fatal -Wno-lint -Wno-style --Mdir $(2)/obj \
	  --top-module vsa_credit_cdc_tb -o bench +define+CREDIT_DRIVER=$(3) \
	  $(addprefix $(1)/,$(CREDIT_CDC_MODELS) $(CREDIT_CDC_RTL)) tb/vsa_tb_pkg.sv $(CREDIT_CDC_BENCH) \
	  > $(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; exit 1; }
endef

# Run it with clk_main at the constraint period
define credit_cdc_run
	@echo "credit-cdc-bench: running, log in $(1)/run.log"
	@TIMEFORMAT='credit-cdc-bench: run took %R s'; \
	  time $(1)/obj/bench +seed=$(CREDIT_CDC_SEED) +main_period_ns=$(CREDIT_CDC_MAIN_NS) $(CREDIT_CDC_ARGS) > $(1)/run.log 2>&1 || true
	@grep -v '^- ' $(1)/run.log | grep -E '^(BENCH|ERROR)|^\[credit_cdc\]' | head -n 16
endef

.PHONY: credit-cdc-bench credit-cdc-bench-fault credit-cdc-fault-src

$(CREDIT_CDC_WORK)/rtl/obj/bench: $(CREDIT_CDC_DESIGN) tb/vsa_tb_pkg.sv $(CREDIT_CDC_BENCH) \
    $(addprefix $(CREDIT_CDC_ROOT)/,$(CREDIT_CDC_MODELS) $(CREDIT_CDC_RTL))
	$(call credit_cdc_build,$(CREDIT_CDC_ROOT),$(CREDIT_CDC_WORK)/rtl,$(CREDIT_CDC_DRIVER))

credit-cdc-bench: $(CREDIT_CDC_WORK)/rtl/obj/bench
	$(call credit_cdc_run,$(CREDIT_CDC_WORK)/rtl)
	@grep -v '^- ' $(CREDIT_CDC_WORK)/rtl/run.log | tail -n 1 | grep -qx 'BENCH PASS' || \
	  { echo "credit-cdc-bench: failed" >&2; exit 1; }
	@echo "credit-cdc-bench: passed"

# Copy the RTL three times: with the credit count loaded from the port in
# reset, as it was before the handshake; with the offered value set at once by
# a main reset, while a request may still be taken; and with bit 3 of the
# settle count's increment inverted, which ends the wait after 7 cycles
credit-cdc-fault-src:
	rm -rf $(CREDIT_CDC_FAULT)/src
	for copy in port reset settle; do \
	  mkdir -p $(CREDIT_CDC_FAULT)/src/$$copy/tests && \
	  cp -r rtl $(CREDIT_CDC_FAULT)/src/$$copy/ && \
	  cp -r tests/four_state $(CREDIT_CDC_FAULT)/src/$$copy/tests/ || exit 1; \
	done
	sed -i 's/credit_count <= init_sink;/credit_count <= credit_init;/' $(CREDIT_CDC_FAULT)/src/port/rtl/top/vsa_credit_link.sv
	! cmp -s rtl/top/vsa_credit_link.sv $(CREDIT_CDC_FAULT)/src/port/rtl/top/vsa_credit_link.sv
	sed -i "s/if (settle != SETTLE_CYCLES) begin/if (1'b0) begin/" $(CREDIT_CDC_FAULT)/src/reset/rtl/top/vsa_credit_offer.sv
	! cmp -s rtl/top/vsa_credit_offer.sv $(CREDIT_CDC_FAULT)/src/reset/rtl/top/vsa_credit_offer.sv
	sed -i "s/settle <= settle + 4'd1;/settle <= (settle + 4'd1) ^ 4'b1000;/" $(CREDIT_CDC_FAULT)/src/settle/rtl/top/vsa_credit_offer.sv
	! cmp -s rtl/top/vsa_credit_offer.sv $(CREDIT_CDC_FAULT)/src/settle/rtl/top/vsa_credit_offer.sv

# Run on each copy, where the testbench must fail and name a mixed count
credit-cdc-fault-%: credit-cdc-fault-src
	$(call credit_cdc_build,$(CREDIT_CDC_FAULT)/src/$*,$(CREDIT_CDC_FAULT)/$*,dut.u_credit_offer.init_offer)
	$(call credit_cdc_run,$(CREDIT_CDC_FAULT)/$*)
	@grep -q '^BENCH FAIL' $(CREDIT_CDC_FAULT)/$*/run.log || \
	  { echo "credit-cdc-bench-fault: passed on the $* copy" >&2; exit 1; }
	@grep -q '^ERROR.*a bitwise mix of the two' $(CREDIT_CDC_FAULT)/$*/run.log || \
	  { echo "credit-cdc-bench-fault: no mixed count was named on the $* copy" >&2; exit 1; }

credit-cdc-bench-fault: credit-cdc-fault-port credit-cdc-fault-reset credit-cdc-fault-settle
	@echo "credit-cdc-bench-fault: the testbench failed on every damaged copy, as it must"
