# vsa_slice sign-off configuration
include = "signoff/vsa_slice.limits.toml"
design = "designs/vsa_slice.json"

[files]
synth = "build/vsa_slice/results/asap7/vsa_slice/base/1_2_yosys.v"
odb = "build/vsa_slice/results/asap7/vsa_slice/base/6_final.odb"
gds = "build/vsa_slice/results/asap7/vsa_slice/base/6_final.gds"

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
