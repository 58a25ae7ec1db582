# vsa_slice sign-off configuration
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
