# lautoka_vsa: the top level as built by flow/top.mk
include = ["signoff/lautoka_vsa.limits.toml", "signoff/lautoka_vsa.power.toml"]
design = "designs/lautoka_vsa.json"

# Partition views, which -D slice_views=FOLDER moves to the early views of CI
[vars]
slice_views = "build/vsa_slice/views"
top = "build/lautoka_vsa/results/asap7/lautoka_vsa/base"

[files]
synth = "$top/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

# Power on the workload, the release 1.2 goal
[[goal]]
figure = "power_mw"
max = 227

# Main clock of the release 1.3 speed grade
[[goal]]
figure = "period_ns"
max = 0.855

# Power on the workload with clk_main at the signed-off period; the locked
# testbench takes the first +period_ns it is given, ahead of the one that the
# sign-off command adds for the bench's own runs
[power]
workload = "+test=workload +period_ns=0.855"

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
reason = "the top's flip-flops are swapped for scan flip-flops right after synthesis and stitched into chains 8 to 11 after placement"

# Clock domain crossings, as the specification's "Clocks and crossings" gives them
[[crossing]]
scheme = "synchroniser"
from = ["u_egress_fifo.publish_gray", "u_egress_fifo.publish_ptr[6]", "u_egress_fifo.read_gray", "u_egress_fifo.read_ptr[6]"]
reason = "Gray pointers of the egress FIFO; synthesis merges each pointer's top Gray bit with the top bit of its binary count, so that bit leaves from the binary register"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.access_req", "u_ring_access.ring_ack"]
reason = "request and acknowledge of the ring access's four-phase handshake"

[[crossing]]
scheme = "reset"
from = ["rst_main_n", "rst_sink_n", "rst_ring_n"]
reason = "reset ports, asserted at once and released through two stages of the domain's clock"

[[crossing]]
scheme = "reset"
from = ["u_rst_main_sync.stage[1]", "u_rst_sink_sync.stage[1]", "u_rst_egress_pipe.stage[1]"]
reason = "one domain's reset state, passed to the other side of the egress FIFO or the ring access through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_egress_fifo.g_row[*].row_q"]
reason = "FIFO words, read only once the synchronized write pointer covers them"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_wdata", "u_ring_node.access_addr", "u_ring_node.access_target", "u_ring_node.access_write"]
reason = "access fields, held while the ring's request is high and taken after its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_access.ring_rdata", "u_ring_access.ring_error"]
reason = "answer, held while the acknowledge is high and taken after its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_credit_offer.init_req", "u_credit_link.init_ack"]
reason = "request and acknowledge of the CREDIT_INIT toggle handshake"

[[crossing]]
scheme = "qualified"
from = ["u_credit_offer.init_offer"]
reason = "CREDIT_INIT as offered to the sink side, held while the request is open and taken after its synchronizer"

# Own checks, each against a damaged copy of its input
[[fault]]
name = "m7_wire_on_reserved_band"
build = "ODB=build/lautoka_vsa/results/asap7/lautoka_vsa/base/6_final.odb OUT=build/lautoka_vsa/results/asap7/lautoka_vsa/base/6_final.odb openroad -exit -no_init -no_splash tests/cases/plant_m7_wire.tcl"
command = "make top-check-m7 TOP_RESULTS=build/lautoka_vsa/results/asap7/lautoka_vsa/base"
says = "shapes on reserved M7 tracks"

[[fault]]
name = "channel_over_12um"
build = "ODB=build/lautoka_vsa/results/asap7/lautoka_vsa/base/6_final.odb OUT=build/lautoka_vsa/results/asap7/lautoka_vsa/base/6_final.odb openroad -exit -no_init -no_splash tests/cases/plant_channel.tcl"
command = "make top-check-die TOP_RESULTS=build/lautoka_vsa/results/asap7/lautoka_vsa/base"
needs = ["build/vsa_slice/results/asap7/vsa_slice/base/6_final.odb"]
says = "over 12 um"

[[fault]]
name = "partition_over_52pct"
build = "ODB=build/vsa_slice/results/asap7/vsa_slice/base/6_final.odb OUT=build/vsa_slice/results/asap7/vsa_slice/base/6_final.odb openroad -exit -no_init -no_splash tests/cases/plant_utilization.tcl"
command = "make top-check-die TOP_RESULTS=build/lautoka_vsa/results/asap7/lautoka_vsa/base"
needs = ["build/vsa_slice/results/asap7/vsa_slice/base/6_final.odb"]
says = "is over 53.5%"

[[fault]]
name = "partition_under_52pct"
build = "ODB=build/vsa_slice/results/asap7/vsa_slice/base/6_final.odb OUT=build/vsa_slice/results/asap7/vsa_slice/base/6_final.odb openroad -exit -no_init -no_splash tests/cases/plant_empty.tcl"
command = "make top-check-die TOP_RESULTS=build/lautoka_vsa/results/asap7/lautoka_vsa/base"
needs = ["build/vsa_slice/results/asap7/vsa_slice/base/6_final.odb"]
says = "is under 50.5%"

[[fault]]
name = "slvt_over_28pct"
build = "ODB=build/lautoka_vsa/results/asap7/lautoka_vsa/base/6_final.odb OUT=build/lautoka_vsa/results/asap7/lautoka_vsa/base/6_final.odb openroad -exit -no_init -no_splash tests/cases/plant_slvt.tcl"
command = "make top-check-slvt TOP_RESULTS=build/lautoka_vsa/results/asap7/lautoka_vsa/base"
needs = ["build/vsa_slice/results/asap7/vsa_slice/base/6_final.odb"]
says = "SLVT cells, over 28%"

# Counter test, outside the bench's 40 s
[[extra_bench]]
top = "lautoka_vsa_tb"
files = ["tb/vsa_tb_pkg.sv", "tb/lautoka_vsa_tb.sv"]
plusargs = ["+test=counters"]

# Directed tests of slice 0's write pointer after a cut and of slice 4's
# descriptor results, each a few microseconds
[[extra_bench]]
top = "vsa_directed_tb"
files = ["tb/vsa_tb_pkg.sv", "tests/mutants/vsa_directed_tb.sv"]
plusargs = ["+test=cut_then_full_buffer", "+test=result_sweep"]
