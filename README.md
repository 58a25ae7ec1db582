# Lautoka-VSA

Lautoka-VSA is the DisplayPort DSC ingress speed adapter of the emulator video
interface chip. It takes the compressed stream of one receive port as 128-bit
words at up to one word per main-clock cycle, keeps the whole frames that the
emulator-side frame store can take, drops the rest at chunk granularity, and
sends the kept frames over a 64-bit credit link at 250 MHz. It is built in
ASAP7 as the top level `lautoka_vsa` with eight identical hardened slice
partitions `vsa_slice`, each with four `fakeram7_128x64` macros.

<img src="runs/lautoka_vsa_run39_routed.png" width="640" alt="routed top level with its eight partitions">

The picture is the routed top of run 39 (commit 52ca11a), the layout of
main at the 855 ps main clock.

## Targets and results

Main at commit 52ca11a is signed off at both levels by run 39, `make
signoff` from synthesis in a clean clone (SIGNOFF PASS with `--record`,
every own script passes); its figures are in the first column. Release 1.2
(commit 8a61e77, run 29) is the last signed-off release, at the 943 ps main
clock. Each release's figures come from its release run, `make signoff` on
a clean clone of its commit: release 1.1 from run 23 (commit d479617) and
release 1.0 from run 18 (commit c3d5c16). The release notes
(`doc/release_notes.rst`) give the history. SRAM timing rests on a
typical-only view and is an estimate. Bold marks a figure that misses its
limit.

| Target (specification) | Limit | Main (run 39, 52ca11a), 855 ps | Release 1.2 (run 29, 8a61e77), 943 ps | Release 1.1 (run 23, d479617) | Release 1.0 (run 18, c3d5c16) | Where |
|---|---|---|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | partition +15.5 ps; top +5.1 ps on the partition views; flat +5.1 ps | partition +3.8 ps; top +65.1 ps on the partition views; flat +57.8 ps | partition +6.2 ps; top +65.1 ps; flat +41.1 ps | partition +27.3 ps; top +65.1 ps; flat +43.8 ps | sign-off, `make flat-timing` |
| Hold at FF, 8 ps uncertainty | slack >= 0 | partition +11.3 ps; top +5.8 ps; flat +5.8 ps | partition +12.0 ps; top +4.2 ps; flat +4.2 ps | partition +15.4 ps; top +4.2 ps; flat +3.4 ps | partition +15.4 ps; top +4.2 ps; flat +3.7 ps | sign-off, `make flat-timing` |
| Port budgets: ingress 380 ps, egress 1.8 ns, ring 10 ns | as locked | held by the SDCs in every mode | held by the SDCs in every mode | the same | the same | sign-off, constrained and sdc |
| Partition outline | <= 9,300 um2 | 92.8 x 99.9 um, 9,270.7 um2 | 92.8 x 99.9 um, 9,270.7 um2 | the same | the same | sign-off goals |
| Die outline | <= 102,500 um2 | 461.184 x 221.8 um, 102,291 um2 | 461.184 x 221.8 um, 102,291 um2 | the same | the same | sign-off goals |
| Partition utilization, routed | 52% (50.5 to 53.5%) | 50.8% | 52.7% | 53.0% | 52.9% | `make top-check-die` |
| Channels between partitions | <= 12 um | 11.84 to 11.89 um | 11.84 to 11.89 um | the same | the same | `make top-check-die` |
| Die aspect | about 2:1 | 2.08 | 2.08 | 2.08 | 2.08 | `make top-check-die` |
| SLVT share | <= 28% of cells | top 6.8%, partition 17.5% | top 6.7%, partition 17.5% | top 6.7%, partition 16.6% | top 6.6%, partition 16.4% | `make top-check-slvt` |
| Static IR drop | <= 1% partition, <= 2% top, 3% together | partition 0.29% (VDD), 0.30% (VSS); top 0.87% (VDD), 1.13% (VSS); together 1.16% and 1.43% | partition 0.47% (VDD), 0.30% (VSS); top 0.78% (VDD), 1.18% (VSS); together 1.25% and 1.48% | partition 0.66%, 0.51%; top 1.29%, 1.95%; together 1.95% and 2.46% | the same as release 1.1 | sign-off |
| Signal slew | <= 320 ps | partition 261.0 ps; top 256.4 ps | partition 281.3 ps; top 274.7 ps | partition 268.3 ps; top 274.7 ps | partition 268.2 ps; top 270.0 ps | sign-off |
| Clock slew | <= 60 ps at TT | partition 37.3 ps; top 53.0 ps | partition 29.2 ps; top 49.1 ps | partition 33.4 ps; top 49.1 ps | partition 33.4 ps; top 47.9 ps | sign-off |
| Power on the workload | reported; release 1.2 goals 27.6 mW (partition), 227 mW (block) | partition 19.98 mW; block 168.52 mW | partition 20.83 mW; block 174.30 mW | partition 34.56 mW; block 284.12 mW | partition 34.56 mW; block 284.09 mW | sign-off |
| Read latency, address register to read data | <= 3 cycles | 2 cycles, 3 with a write's one-cycle wait, asserted in every bench run; every bank of every partition read | the same | the same | the same | bench |
| Frames at the sink | commit or abort, no partial frame committed | every frame of every run ends as the bench expects | the same | the same | the same | bench |
| Ingress acceptance (`bench_ingress_accept_pct`) | 100% | 100% | 100% | 100% | 100% | bench, workload |
| Reserved M7 tracks free of signal wiring | none | none: 1,973 signal shapes on M7, none in the 76 reserved bands | none: 1,912 signal shapes on M7, none in the 76 reserved bands | the same | the same | `make top-check-m7` |
| Macro clock lead | 30 to 40 ps | 32.6 to 36.4 ps on every pair of every partition after routing | 32.5 to 37.0 ps | 34.4 to 36.4 ps | 34.3 to 36.3 ps | `make clock-report` |
| Scan | full scan, every chain in one clock | every chain of both levels shifts as traced (4 chains in the partition, 12 at the top) | the same | the same | the same | `make scan-shift-slice`, `scan-shift-top` |
| Coverage | 90% of lines and branches | partition 99.52% / 99.17%; top 99.43% / 97.97% | partition 99.04% / 98.76%; top 99.42% / 97.94% | partition 99.01% / 98.33%; top 99.42% / 97.94% | partition 98.97% / 98.20%; top 99.26% / 97.70% | sign-off |
| Mutants caught | 85% of all, 70% of control | partition 30 of 30 and 20 of 20; top 26 of 30 and 20 of 20 with every bench; the design's own bench alone 93.3% and 90.0% (partition), **83.3%** and 80.0% (top) | partition 29 of 30 and 20 of 20; top 27 of 30 and 17 of 20; with the directed tests added after it (run 30), 30 of 30 and 20 of 20, 27 of 30 and 20 of 20 (specification, Verification) | not listed here | not listed here | sign-off |
| Cells | about 190,000 and 32 macros | 8 x 20,035 + 35,861 = 196,141 routed, 32 macros | 8 x 20,243 + 35,470 = 197,414 routed, 32 macros | 8 x 21,259 + 35,470 = 205,542 | 8 x 21,123 + 35,388 = 204,372 | `make top-check-slvt` |
| Hand-off model against flat timing | within 5 ps | clock to output within 0.6 ps, setup and hold within 0.1 ps, at SS and FF | clock to output within 0.7 ps, setup and hold within 0.1 ps, at SS and FF | the same | the same | `make check-handoff` |

## Status

Main at commit 52ca11a is **signed off** at both levels by run 39: `make
signoff` from synthesis in a clean clone of fafa85a with an empty build
folder, whose top ECO stage stopped once on a pin without an access point
and ran again at 52ca11a in the same build folder (the stages whose inputs
were unchanged were kept). vsa_slice SIGNOFF PASS (29 checks) and
lautoka_vsa SIGNOFF PASS (30 checks), DRC and LVS on the merged GDS among
them, both with `--record`; flat timing, the clock report, the scan shift
runs of both levels, the four-state run, the counters' units, the gating,
855 ps workload and `CREDIT_INIT` crossing testbenches, the hand-off and
its check pass. Run records: `runs/lautoka_vsa_11_eco_rounds.rst`, figures
in `runs/figures/run39_*.json`; `runs/signoff.csv` holds run 39's recorded
figures.

Main differs from release 1.2 in three ways. Both levels are constrained at
855 ps (the 1.17 GHz speed grade of release 1.3, in progress). `make
signoff` builds both levels from synthesis. Since commit 2e9e5cc,
`CREDIT_INIT` reaches the credit link by a toggle handshake (specification,
Clocks and crossings), and `tests/credit_cdc` checks the crossing bit by bit.
Release 1.2, the last signed-off release, loads the credit link's initial
count from `CREDIT_INIT` across clock domains with no qualifier, so a ring
write or a main reset near a sink reset release can leave the link with a
count that the register never held.

Open:
- The top's `--release` run has not run on this RTL, and it cannot pass:
  the design's own bench alone catches 83.3% of the top's drawn mutants in
  run 39 (25 of 30), under the release bar of 85%. Every bench together
  catches 26 of 30 and 20 of 20 there, and its four survivors are the
  decoder model's line count bit, a clock gate's clock pin, the handshake's
  settle count and slice 0's reset into a gate enable (the reasons in the
  specification, Verification). The settle count mutant fails
  `tests/credit_cdc`, which the mutant check does not run. The locked testbench's counter test, which
  runs as an extra bench since it takes 36 s alone, caught the chunk
  buffer's read-counter clear mutant of an earlier draw (at 188cefb) that
  the design's bench passed. Moving it into the design's bench would add
  to every gate-level and mutant run; not done yet.
- The top's ECO router stops with DRT-1231 on pins of nets that the ECO
  did not change; each such pin is listed in
  `flow/lautoka_vsa/eco_open_pins.txt` and the stage is run again. Five
  pins are listed; the cause in the router was not found.
- The gating testbench's condition checks bind to the RTL modules; on the
  flattened design of the mutant check they find nothing, and the bench then
  judges only the gate cells, the macro pins, the per-gate counts and the
  read scoreboard, and says so in its log instead of failing.
- The SRAM has a typical view only, so every figure through a macro is an
  estimate, and the 32 macros in the GDS are empty cells.

## Building

The project needs these installed tools: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog and KLayout.
`make model` also installs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make test` | The continuous-integration test: sign-off's lock, design, bench and coverage checks at both levels (the partition with its counter, gating and fill extra benches) and the mutant check at the top (with its counter and directed extra benches), the four-state run, the 855 ps workload and the `CREDIT_INIT` crossing testbenches, each with its damaged copies, the slice flow through placement with the floorplan, scan and withdrawn-macro checks, and the early sign-off of the placed slice and the synthesized top |
| `make signoff` | Both levels from synthesis to GDS: the partition's clock tree views, then the top through detailed route beside the routed partition and its views, the top finished on them, the sign-off command on each level with `--record`, and the own scripts with the hand-off and its check, with one result line each. `make signoff-summary` lists the last run's results again |
| `make check-lef REFERENCE_LEF=FILE`, `make counters-units`, `make gating-bench`, `make slice-gates-picture` | The partition's LEF against an earlier release's; the counters' unit testbenches; the clock gate testbench; the routed partition's picture with its clock gates marked |
| `make slice-final`, `make slice-views` | The slice partition to GDS, through the routed-database ECO in place of the fill step, and its LEF and one Liberty view per corner (slow, fast, typical) |
| `make slice-tree-views` | Views from the partition's clock tree database, for starting the top before the partition is routed |
| `make top-final` | The top level to GDS: through detailed route on the partition's tree views, finished on the routed partition's views through two ECO rounds, the second on the extraction of the first's routed database |
| `make slice-eco`, `make top-eco` | The ECO stage into a variant of its own, for trials on a routed level |
| `make handoff`, `make check-handoff` | The chip-integration views (GDS, LEF abstract, Liberty per corner, netlists, SPEF, SDC) in `build/handoff`, and their check against the routed top and flat timing |
| `make top-routed-picture` | The routed top's layout picture, with signal wiring and M7 |
| `make top-check-die`, `top-check-m7`, `top-check-slvt`, `check-slice-views` | Die aspect, channels and partition utilization; reserved M7 tracks; SLVT share; the views' corners |
| `make scan-shift-slice`, `scan-shift-top` | Scan shift simulation through every chain of a level, from its netlist |
| `make flat-timing`, `make clock-report` | Flat timing of both levels in sta (SS and FF, func and shift); insertion delay, skew and macro clock lead |
| `make four-state` | Icarus run with every variable unknown at power-up, failing on an unknown control output after reset |
| `make speed-grade-bench`, `make credit-cdc-bench` | The sustained workload with `clk_main` at 855 ps; the `CREDIT_INIT` crossing modelled bit by bit, with a write, a main reset and a main reset inside a write's handshake in every `clk_main` cycle around a sink reset release |
| `python3 runs/release_figures.py excerpt`, `table`; `python3 flow/handoff/compare_models.py EARLIER LATER` | A short excerpt of a level's sign-off report into `runs/figures`, and a release's before-and-after table from two excerpts; the block's timing model of two hand-offs compared port by port (each fails on a line it cannot read) |
| `make top-bumps` | Power bump feed points for the IR analysis, written from the top's grid into `signoff/lautoka_vsa.power.toml` |
| `make model` | The Murphi models of the frame protocol and the admission loop (outside CI) |

Each own check has a target that plants a fault and must see the check fail:
`scan-shift-fault`, `scan-shift-fault-top`, `flat-timing-fault`,
`four-state-fault`, `check-handoff-fault`, `signoff-summary-fault`,
`check-lef-fault`, `gating-bench-fault`, `eco-clock-spacing-fault`, `counters-units-fault`,
`speed-grade-bench-fault`, `credit-cdc-bench-fault`, and the `[[fault]]`
entries of the sign-off configurations for the layout checks.

The scripts in `eco/` other than `compare_lef.py` and
`clock_spacing_fault.tcl` are the physical stage of release 1.1's counter
ECO. Neither the build nor CI runs them as a stage, and they run at commit
d479617. The top's ECO stage (`flow/lautoka_vsa/eco_timing.tcl`) reads the
procedures of `eco/physical_held.tcl` that hold the clock tree's rule nets
and narrow the router's halo, and the top's detailed route
(`flow/lautoka_vsa/route_halo.tcl`) reads the latter.

The specification, interface, integration notes and review table are in
`doc/` (reStructuredText). Run records are in `runs/`; `runs/signoff.csv`
holds the figures of each level's last recorded sign-off run, as
`signoff run --record` writes them.
