# Speed grade testbench

PYTHON           ?= python3
SPEED_WORK       ?= $(CURDIR)/build/speed_grade
SPEED_FAULT_SRC   = $(SPEED_WORK)/fault/src
SPEED_BENCH      := tests/speed_grade/vsa_speed_grade_tb.sv
SPEED_MODELS     := rtl/models/fakeram7_128x64.sv tests/four_state/icg_model.v
SPEED_SEED       ?= 1
SPEED_JOBS       ?= 4

# Read the block's RTL list and release clock from its design file
SPEED_DESIGN     := designs/lautoka_vsa.json
SPEED_RTL        := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(SPEED_DESIGN)'))['files']))")
SPEED_SIGNOFF_NS := $(shell $(PYTHON) -c "import json; print(json.load(open('$(SPEED_DESIGN)'))['clocks'][0]['period_ns'])")

# Build the testbench on the RTL under a root
# Arguments: source root, output folder.
define speed_grade_build
	@mkdir -p $(2)
	@echo "speed-grade-bench: building on the RTL in $(1)"
	verilator --binary --timing -j $(SPEED_JOBS) -Wno-fatal -Wno-lint -Wno-style --Mdir $(2)/obj \
	  --top-module vsa_speed_grade_tb -o bench \
	  $(addprefix $(1)/,$(SPEED_MODELS) $(SPEED_RTL)) tb/vsa_tb_pkg.sv $(SPEED_BENCH) \
	  > $(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; exit 1; }
endef

# Run it as sign-off does, with the release clock's +period_ns last, which the
# testbench must ignore
define speed_grade_run
	@echo "speed-grade-bench: running, log in $(1)/run.log"
	@TIMEFORMAT='speed-grade-bench: run took %R s'; \
	  time $(1)/obj/bench +seed=$(SPEED_SEED) +period_ns=$(SPEED_SIGNOFF_NS) > $(1)/run.log 2>&1 || true
	@grep -v '^- ' $(1)/run.log | grep -E '^(FIGURE|BENCH|ERROR)|finished at' | head -n 12
endef

.PHONY: speed-grade-bench speed-grade-bench-fault speed-grade-fault-src speed-grade-fault-ready speed-grade-fault-marker

$(SPEED_WORK)/pass/obj/bench: $(SPEED_DESIGN) $(SPEED_MODELS) $(SPEED_RTL) tb/vsa_tb_pkg.sv $(SPEED_BENCH)
	$(call speed_grade_build,.,$(SPEED_WORK)/pass)

speed-grade-bench: $(SPEED_WORK)/pass/obj/bench
	$(call speed_grade_run,$(SPEED_WORK)/pass)
	@grep -v '^- ' $(SPEED_WORK)/pass/run.log | tail -n 1 | grep -qx 'BENCH PASS' || \
	  { echo "speed-grade-bench: failed at clk_main 0.855 ns" >&2; exit 1; }
	@grep -qx 'FIGURE ingress_accept_pct 100.00' $(SPEED_WORK)/pass/run.log || \
	  { echo "speed-grade-bench: ingress acceptance under 100%" >&2; exit 1; }
	@echo "speed-grade-bench: passed"

# Copy the RTL twice, with in_ready dropped after every word taken in one
# copy and every merge marker written as a commit in the other
speed-grade-fault-src:
	rm -rf $(SPEED_FAULT_SRC)
	for copy in ready marker; do \
	  mkdir -p $(SPEED_FAULT_SRC)/$$copy/tests && \
	  cp -r rtl $(SPEED_FAULT_SRC)/$$copy/ && \
	  cp -r tests/four_state $(SPEED_FAULT_SRC)/$$copy/tests/ || exit 1; \
	done
	sed -i -E 's/(assign in_ready += ready_q & rst_n);/\1 \& ~main_valid;/' $(SPEED_FAULT_SRC)/ready/rtl/top/vsa_ingress_skid.sv
	! cmp -s rtl/top/vsa_ingress_skid.sv $(SPEED_FAULT_SRC)/ready/rtl/top/vsa_ingress_skid.sv
	sed -i 's/marker_commit ? KIND_COMMIT : KIND_ABORT/KIND_COMMIT/' $(SPEED_FAULT_SRC)/marker/rtl/top/vsa_egress_merge.sv
	! cmp -s rtl/top/vsa_egress_merge.sv $(SPEED_FAULT_SRC)/marker/rtl/top/vsa_egress_merge.sv

# Run on each copy, where the testbench must fail and name the check
speed-grade-fault-ready: speed-grade-fault-src
	$(call speed_grade_build,$(SPEED_FAULT_SRC)/ready,$(SPEED_WORK)/fault/ready)
	$(call speed_grade_run,$(SPEED_WORK)/fault/ready)
	@grep -q '^BENCH FAIL' $(SPEED_WORK)/fault/ready/run.log || \
	  { echo "speed-grade-bench-fault: passed with in_ready dropped" >&2; exit 1; }
	@grep -q '^ERROR.*in_ready low at clk_main edge' $(SPEED_WORK)/fault/ready/run.log || \
	  { echo "speed-grade-bench-fault: the low in_ready was not named" >&2; exit 1; }

speed-grade-fault-marker: speed-grade-fault-src
	$(call speed_grade_build,$(SPEED_FAULT_SRC)/marker,$(SPEED_WORK)/fault/marker)
	$(call speed_grade_run,$(SPEED_WORK)/fault/marker)
	@grep -q '^BENCH FAIL' $(SPEED_WORK)/fault/marker/run.log || \
	  { echo "speed-grade-bench-fault: passed with aborts written as commits" >&2; exit 1; }
	@grep -q '^ERROR.* is kind 2 ' $(SPEED_WORK)/fault/marker/run.log || \
	  { echo "speed-grade-bench-fault: the early commit marker was not named" >&2; exit 1; }

speed-grade-bench-fault: speed-grade-fault-ready speed-grade-fault-marker
	@echo "speed-grade-bench-fault: the testbench failed on both damaged copies, as it must"
