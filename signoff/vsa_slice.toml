# vsa_slice: the slice partition, implemented from the release 1.2 RTL
include = "signoff/vsa_slice.limits.toml"
design = "designs/vsa_slice.json"

# Build folder, which -D work=FOLDER moves to another run
[vars]
work = "build/vsa_slice"

[files]
synth = "$work/results/asap7/vsa_slice/base/1_2_yosys.v"
odb = "$work/results/asap7/vsa_slice/base/6_final.odb"
gds = "$work/results/asap7/vsa_slice/base/6_final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/vsa_slice/vsa_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/vsa_slice/vsa_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the four chains stitched after placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the top switches the reset for test mode, so the partition only carries the port for its interface"

# Port budgets
[[timing.port]]
name = "rst_main_n"
modes = ["func"]
input_ns = [0.015, 0.250]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.015, 0.540]
output_ns = [0.0, 0.345]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.015, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Power on the workload, the release 1.2 goal
[[goal]]
figure = "power_mw"
max = 27.6

# Main clock of the release 1.3 speed grade
[[goal]]
figure = "period_ns"
max = 0.855

# Power on the workload with clk_main at the signed-off period
[power]
workload = "+test=workload +period_ns=0.855"

# Counter tests, outside the bench's 40 s: the top-level
# testbench's counter run, and the partition alone on its chains
[[extra_bench]]
top = "lautoka_vsa_tb"
files = [
  "rtl/common/vsa_sync.sv",
  "rtl/common/vsa_reset_sync.sv",
  "rtl/common/vsa_reset_pipe.sv",
  "rtl/top/vsa_ingress_skid.sv",
  "rtl/top/vsa_pps_parser.sv",
  "rtl/top/vsa_chunk_splitter.sv",
  "rtl/top/vsa_frame_bookkeeping.sv",
  "rtl/top/vsa_ring_node.sv",
  "rtl/top/vsa_ring_access.sv",
  "rtl/top/vsa_top_regs.sv",
  "rtl/top/vsa_pps_store.sv",
  "rtl/top/vsa_egress_format.sv",
  "rtl/top/vsa_egress_registers.sv",
  "rtl/top/vsa_egress_merge.sv",
  "rtl/top/vsa_egress_fifo.sv",
  "rtl/top/vsa_credit_offer.sv",
  "rtl/top/vsa_credit_link.sv",
  "rtl/top/lautoka_vsa.sv",
  "tb/vsa_tb_pkg.sv",
  "tb/lautoka_vsa_tb.sv",
]
plusargs = ["+test=counters"]

[[extra_bench]]
top = "vsa_slice_counters_tb"
files = ["tb/vsa_tb_pkg.sv", "tb/vsa_slice_counters_tb.sv"]
plusargs = ["+seed=1"]

# Clock gate test: every gate of the partition and every macro clock pin
# against the enable condition of the specification
[[extra_bench]]
top = "vsa_slice_gating_tb"
files = ["tests/gating/vsa_gating_checks.sv", "tests/gating/vsa_slice_gating_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# The clock gate test must fail with a macro gate or a register bank gate held open
[[fault]]
name = "gating_macro_gate_open"
build = "sed -i -E \"s/(\\.en[[:space:]]*)\\(ce\\)/\\1(1'b1)/\" rtl/common/vsa_sram_128x64.sv && grep -q \"(1'b1)\" rtl/common/vsa_sram_128x64.sv"
command = "make gating-bench"
says = "u_macro clock rose with ce_in 0"

[[fault]]
name = "gating_data_gate_open"
build = "sed -i -E \"s/(\\.en[[:space:]]*)\\(access_valid_q\\)/\\1(1'b1)/\" rtl/slice/vsa_chunk_buffer.sv && grep -q \"(1'b1)\" rtl/slice/vsa_chunk_buffer.sv"
command = "make gating-bench"
says = "u_buffer.u_data_gate passed an edge with access_valid_q low"

# Decoder model fill carried to 2^24 bits and drained in one slice row
[[extra_bench]]
top = "vsa_slice_fill_tb"
files = ["tests/mutants/vsa_slice_fill_tb.sv"]
plusargs = ["+test=fill_range"]
