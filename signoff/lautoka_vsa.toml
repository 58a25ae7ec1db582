# lautoka_vsa: the top level as built by flow/top.mk
include = ["signoff/lautoka_vsa.limits.toml", "signoff/lautoka_vsa.power.toml"]
design = "designs/lautoka_vsa.json"

# Partition views, which -D slice_views=FOLDER moves to the early views of CI
[vars]
slice_views = "build/vsa_slice/views"

[files]
synth = "build/lautoka_vsa/results/asap7/lautoka_vsa/base/1_2_yosys.v"
odb = "build/lautoka_vsa/results/asap7/lautoka_vsa/base/6_final.odb"
gds = "build/lautoka_vsa/results/asap7/lautoka_vsa/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/lautoka_vsa/lautoka_vsa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lautoka_vsa/lautoka_vsa_shift.sdc"]

# Hardened partition and the SRAM inside it
[[macro]]
name = "vsa_slice"
lef = "$slice_views/vsa_slice.lef"
gds = "build/vsa_slice/results/asap7/vsa_slice/base/6_final.gds"
lib = { slow = "$slice_views/vsa_slice_slow.lib", typical = "$slice_views/vsa_slice_typ.lib", fast = "$slice_views/vsa_slice_fast.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# Scan chains of the top's own registers
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's flip-flops are swapped for scan flip-flops after floorplan and stitched into chains 8 to 11 after placement"

# Own checks, each against a damaged copy of its input
[[fault]]
name = "m7_wire_on_reserved_band"
build = "ODB=build/lautoka_vsa/results/asap7/lautoka_vsa/base/6_final.odb OUT=build/lautoka_vsa/results/asap7/lautoka_vsa/base/6_final.odb openroad -exit -no_init -no_splash tests/cases/plant_m7_wire.tcl"
command = "make top-check-m7"
says = "shapes on reserved M7 tracks"

[[fault]]
name = "channel_over_12um"
build = "ODB=build/lautoka_vsa/results/asap7/lautoka_vsa/base/3_place.odb OUT=build/lautoka_vsa/results/asap7/lautoka_vsa/base/3_place.odb openroad -exit -no_init -no_splash tests/cases/plant_channel.tcl"
command = "make top-check-die"
says = "over 12 um"

[[fault]]
name = "partition_over_52pct"
build = "ODB=build/vsa_slice/results/asap7/vsa_slice/base/3_place.odb OUT=build/vsa_slice/results/asap7/vsa_slice/base/3_place.odb openroad -exit -no_init -no_splash tests/cases/plant_utilization.tcl"
command = "make top-check-die"
says = "is over 52%"

[[fault]]
name = "slvt_over_28pct"
build = "ODB=build/lautoka_vsa/results/asap7/lautoka_vsa/base/6_final.odb OUT=build/lautoka_vsa/results/asap7/lautoka_vsa/base/6_final.odb openroad -exit -no_init -no_splash tests/cases/plant_slvt.tcl"
command = "make top-check-slvt"
says = "SLVT cells, over 28%"
