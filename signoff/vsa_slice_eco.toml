# vsa_slice release 1.1: the counter ECO on release 1.0's routed partition
include = ["signoff/vsa_slice.limits.toml", "signoff/vsa_slice_eco.removed.toml"]
name = "vsa_slice-eco"
design = "designs/vsa_slice_eco.json"

# Build folder, which -D work=FOLDER moves to another run
[vars]
work = "build/vsa_slice"

[files]
synth = "build/eco/vsa_slice/results/asap7/vsa_slice/base/1_2_yosys.v"
odb = "$work/results/asap7/vsa_slice/counters/6_final.odb"
gds = "$work/results/asap7/vsa_slice/counters/6_final.gds"

# Release 1.0's routed partition
[frozen]
start = "$work/results/asap7/vsa_slice/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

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
input_ns = [0.015, 0.600]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.015, 0.650]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.015, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Counter tests of release 1.1, outside the bench's 40 s: the top-level
# testbench's counter run, and the partition alone on its chains
[[extra_bench]]
top = "lautoka_vsa_tb"
files = [
  "build/eco/src/rtl/common/vsa_sync.sv",
  "build/eco/src/rtl/common/vsa_reset_sync.sv",
  "build/eco/src/rtl/common/vsa_reset_pipe.sv",
  "build/eco/src/rtl/top/vsa_ingress_skid.sv",
  "build/eco/src/rtl/top/vsa_pps_parser.sv",
  "build/eco/src/rtl/top/vsa_chunk_splitter.sv",
  "build/eco/src/rtl/top/vsa_frame_bookkeeping.sv",
  "build/eco/src/rtl/top/vsa_ring_node.sv",
  "build/eco/src/rtl/top/vsa_ring_access.sv",
  "build/eco/src/rtl/top/vsa_top_regs.sv",
  "build/eco/src/rtl/top/vsa_pps_store.sv",
  "build/eco/src/rtl/top/vsa_egress_format.sv",
  "build/eco/src/rtl/top/vsa_egress_registers.sv",
  "build/eco/src/rtl/top/vsa_egress_merge.sv",
  "build/eco/src/rtl/top/vsa_egress_fifo.sv",
  "build/eco/src/rtl/top/vsa_credit_link.sv",
  "build/eco/src/rtl/top/lautoka_vsa.sv",
  "build/eco/src/tb/vsa_tb_pkg.sv",
  "build/eco/src/tb/lautoka_vsa_tb.sv",
]
plusargs = ["+test=counters"]

[[extra_bench]]
top = "vsa_slice_counters_tb"
files = ["build/eco/src/tb/vsa_tb_pkg.sv", "build/eco/src/tb/vsa_slice_counters_tb.sv"]
plusargs = ["+seed=1"]
