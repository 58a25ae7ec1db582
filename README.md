# Lautoka-VSA

Lautoka-VSA is the DisplayPort DSC ingress speed adapter of the emulator video
interface chip. It takes the compressed stream of one receive port as 128-bit
words at up to one word per 1.06 GHz cycle, keeps the whole frames that the
emulator-side frame store can take, drops the rest at chunk granularity, and
sends the kept frames over a 64-bit credit link at 250 MHz. It is built in ASAP7
as the top level `lautoka_vsa` with eight identical hardened slice partitions
`vsa_slice`, each with four `fakeram7_128x64` macros.

<img src="runs/lautoka_vsa_run27_routed.png" width="640" alt="routed top level with its eight partitions">

The picture is the routed top of release 1.2 (run 27's; run 29's is the
same image): release 1.1's routing, read back from `archive/`, around the
release 1.2 partitions.

## Release 1.2

Release 1.2 cuts the block's power by clock gating inside the partition, on
release 1.1's routed top, unchanged. Each SRAM macro's clock passes through
its own clock gate, enabled only in a cycle with an access, and twelve
register banks that load on a registered or shallow condition are gated too
(specification, Power). The partition is implemented again from synthesis
at the frozen outline, macro and pin placement, and its abstract equals
release 1.1's (`make check-lef`). The top is read back from run 23's routed
DEF in `archive/` and merged with the new partition's GDS; `make signoff`
no longer rebuilds release 1.0 or replays the 1.1 ECO.

Release 1.2 is **signed off** at both levels; version 1.2 is commit
8a61e77. Its release run is run 29, `make signoff` from a clean clone of
that commit with an empty build folder, nothing paused or run by hand
(20:36 to 22:17, 1 h 41 min, exit 0), with `make handoff`, `make
check-handoff` and `signoff run --release` run beside and after it in the
same clone (`runs/lautoka_vsa_8_clock_gating.rst`). Later commits add the
directed mutant tests (`tests/mutants`, two extra benches in the sign-off
configurations), a sentence of the specification and the records; none
changes `rtl/`, `tb/`, the flow or the constraints.

| Step | Result |
|---|---|
| `vsa_slice` sign-off (recorded) | **SIGNOFF PASS**, 29 checks; `--release` SIGNOFF PASS, 30 checks |
| `lautoka_vsa` sign-off (recorded) | **SIGNOFF PASS**, 31 checks, `frozen`, `equiv` and `rtl` included; `--release` SIGNOFF PASS, 32 checks (22:18 to 22:38, after `make signoff`) |
| Own scripts | every one passes (flat timing +57.8 ps setup, +4.2 ps hold) |
| `make handoff`, `make check-handoff` | exit 0, PASS |

| Figure | Release 1.1 (run 23, d479617) | Release 1.2 (run 29, 8a61e77) |
|---|---|---|
| Partition power on the workload | 34.56 mW | **20.83 mW** (goal 27.6 mW, -39.7%) |
| Block power on the workload | 284.12 mW | **174.30 mW** (goal 227 mW, -38.7%) |
| Partition setup (SS) / hold (FF) | +6.2 / +15.4 ps | +3.8 / +12.0 ps |
| Top setup (SS) / hold (FF), on the partition's views | +65.1 / +4.2 ps | +65.1 / +4.2 ps (top unchanged, `frozen` passes on every aspect and M1 to M9) |
| Flat timing, setup (SS) / hold (FF) | +41.1 / +3.4 ps | +57.8 / +4.2 ps |
| Partition utilization | 53.0% | 52.7% |
| Partition cells, placed | 21,259 | 20,243 |

Run 27, the first `make signoff` of release 1.2 (commit 206c885), signed
off the partition but not the block: a top driver's slew at the new
partition's `ing_i[156]` pin, the SLVT fault planted on fill cells only, and
a reset hold of -0.5 ps in flat timing. Commit 8c23627 fixed the three (the
partition's input pin loads held to 3 fF, the reset repaired against 10 ps
more hold, the fault planted on logic cells), and run 29 is the first
`make signoff` on its flow. The partition's setup margin is small, +3.8 ps
from the reset port into the decoder model's fill-bank gate enable, whose
clock arrives 131 ps before the register that the reset's budget starts
from.

<img src="runs/vsa_slice_run29_gates.png" width="480" alt="routed partition with its clock gates marked">

Run 29's routed partition, with the four macro clock gates (green, at the
channel heads) and the 78 other clock gates marked.

## Releases by commit

Tags do not travel with a clone, so each release is named by its commit and
is built again by `make signoff` on a clean clone of it.

| Release | Commit | Signed off in | `make signoff` on a clean clone |
|---|---|---|---|
| 1.0 | c3d5c16 | run 18 | about 4.5 hours, both levels from synthesis |
| 1.1 | d479617 | run 23 | about 6 h 45 min on a loaded machine (release 1.0 rebuilt, then the counter ECO) |
| 1.2 | 8a61e77 | run 29 | 1 h 41 min (partition from synthesis, top from `archive/`) |

The change from release 1.1 to 1.2 is in the partition only: the clock gates
in the RTL (`rtl/`), the gating testbench (`tests/gating`), and the
partition's flow (clock gates sized, the macro gates' lead, hold repair with
delay cells, the chain inputs' hold, the input pin loads); the top's database, RTL and
constraints are release 1.1's.

## Release 1.0

Version 1.0 is commit c3d5c16. Its release run is run 18, one `make signoff`
from a clean clone of that commit with an empty build folder, followed by
`make handoff`, `make check-handoff` and `signoff run --release` on both
levels (`runs/lautoka_vsa_6_release.rst`). Both levels are **signed off**:

| Level | `make signoff` (recorded) | `signoff run --release` |
|---|---|---|
| `vsa_slice` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks |
| `lautoka_vsa` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |

The own scripts that `make signoff` runs beside the top's sign-off passed,
and so did the hand-off views' check. `make signoff` itself ended with exit
status 1 although every step passed, because its result list did not take
the sign-off command's whole verdict line as a pass. Commit 436dc82 fixes
the list, which on run 18's results then exits 0 (`make signoff-summary`);
other commits after c3d5c16 change only documents and run records.

## Release 1.1

Release 1.1 makes the event counters stop at 0xFFFF and lets a write clear
the egress and partition counters, as the chip's register software asked
(integration notes, "Register changes in release 1.1"). It is made as an ECO
on release 1.0's routed databases at both levels, not as a new layout. At
commit d479617 the RTL and bench changes are patches in `eco/` that make
applies to a copy of `rtl/` and `tb/`, whose own files and the flow
scripts are release 1.0's, and `make signoff` builds release 1.0's databases, checks them
against release 1.0's record (`make base-check`), patches them and signs off
the patched levels with the configurations `signoff/vsa_slice_eco.toml` and
`signoff/lautoka_vsa_eco.toml`, whose `[frozen]` tables start from release
1.0's routed databases.

Release 1.1 is **signed off** at both levels; version 1.1 is commit d479617. Its release run is run 23,
one `make signoff` from a clean clone with an empty build folder, started
on commit 7ab7239 and fast-forwarded during its top's detailed route to
d479617, which changes only the ECO's route step and documents (no base
step reads them; `runs/lautoka_vsa_7_counters_eco.rst`). It rebuilt release
1.0's databases, passed the base check, patched both levels and signed them
off, and every own script passed (`make signoff` exit 0). `make handoff`,
`make check-handoff` (PASS) and `signoff run --release` on both levels ran
beside its last steps in the same clone. Run 23's verdicts:

| Level | Verdict | Setup SS / hold FF (func) | Cells added / removed / resized, nets routed again |
|---|---|---|---|
| `vsa_slice-eco` | SIGNOFF PASS, 29 checks (`make signoff`, recorded); 30 with `--release` | +6.2 / +15.4 ps | 419 / 283 / 13, 1,017 |
| `lautoka_vsa-eco` | SIGNOFF PASS, 31 checks (`make signoff`, recorded); 32 with `--release` | +65.1 / +4.2 ps | 404 / 322 / 0, 1,392 |

Release 1.1's partition figures (run 23) against release 1.0's (run 18):
setup +6.2 ps (27.3), hold +15.4 ps (15.4), worst signal slew 268.3 ps
(268.2), clock slew 33.4 ps, IR drop 0.66%, power 34.56 mW, wire length
181,225 um (179,143), placed cells 21,259 (21,123), router and DRC markers
0; the outline, pins and LEF are release 1.0's.

The top's figures (run 23) against release 1.0's (run 18): setup +65.1 ps
(65.1), hold +4.2 ps (4.2), worst signal slew 274.7 ps (270.0), clock slew
49.1 ps (47.9), IR drop 1.95%, power 284.12 mW (284.09), wire length
352,248 um (349,342), placed cells 35,470 (35,388), router and DRC markers
0; M7 to M9 and the clock tree are release 1.0's (sign-off's `[frozen]`).

The ECO's route holds the rest of the level as special wiring while the
global router plans the ECO's nets and gives it back to the detailed router
as routed nets (review row P14), except the clock nets with a non-default
rule, whose tapered pin wires the router reads back with the rule's
spacing, and, in the first pass, the nets that reach M7. The router's
check in a session of its own is compared with the release's, and cleanup
passes route the nets of any new marker again with the nets that reach M7
given back and their wiring there checked unchanged. Runs 19 to 23 are in
`runs/lautoka_vsa_7_counters_eco.rst`.

## Targets and results

Each release's figures come from its sign-off run on a clean clone: release
1.2 from run 29 (commit 8a61e77), release 1.1 from run 23 (commit d479617)
and release 1.0 from run 18 (commit c3d5c16). SRAM timing rests on a
typical-only view and is an estimate. Bold marks a figure that misses its
limit.

| Target (specification) | Limit | Release 1.2 (run 29) | Release 1.1 (run 23) | Release 1.0 (run 18) | Where |
|---|---|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | partition +3.8 ps; top +65.1 ps on the partition views; flat +57.8 ps | partition +6.2 ps; top +65.1 ps; flat +41.1 ps | partition +27.3 ps; top +65.1 ps; flat +43.8 ps | sign-off, `make flat-timing` |
| Hold at FF, 8 ps uncertainty | slack >= 0 | partition +12.0 ps; top +4.2 ps; flat +4.2 ps | partition +15.4 ps; top +4.2 ps; flat +3.4 ps | partition +15.4 ps; top +4.2 ps; flat +3.7 ps | sign-off, `make flat-timing` |
| Port budgets: ingress 380 ps, egress 1.8 ns, ring 10 ns | as locked | held by the SDCs in every mode | the same | the same | sign-off, constrained and sdc |
| Partition outline | <= 9,300 um2 | 92.8 x 99.9 um, 9,270.7 um2 | the same | the same | sign-off goals |
| Die outline | <= 102,500 um2 | 461.184 x 221.8 um, 102,291 um2 | the same | the same | sign-off goals |
| Partition utilization, routed | 52% (50.5 to 53.5%) | 52.7% | 53.0% | 52.9% | `make top-check-die` |
| Channels between partitions | <= 12 um | 11.84 to 11.89 um | the same | the same | `make top-check-die` |
| Die aspect | about 2:1 | 2.08 | 2.08 | 2.08 | `make top-check-die` |
| SLVT share | <= 28% of cells | top 6.7%, partition 17.5% | top 6.7%, partition 16.6% | top 6.6%, partition 16.4% | `make top-check-slvt` |
| Static IR drop | <= 1% partition, <= 2% top, 3% together | partition 0.47% (VDD), 0.30% (VSS); top 0.78% (VDD), 1.18% (VSS); together 1.25% and 1.48% | partition 0.66%, 0.51%; top 1.29%, 1.95%; together 1.95% and 2.46% | the same as release 1.1 | sign-off |
| Signal slew | <= 320 ps | partition 281.3 ps; top 274.7 ps | partition 268.3 ps; top 274.7 ps | partition 268.2 ps; top 270.0 ps | sign-off |
| Clock slew | <= 60 ps at TT | partition 29.2 ps; top 49.1 ps | partition 33.4 ps; top 49.1 ps | partition 33.4 ps; top 47.9 ps | sign-off |
| Power on the workload | reported; release 1.2 goals 27.6 mW (partition), 227 mW (block) | partition 20.83 mW; block 174.30 mW | partition 34.56 mW; block 284.12 mW | partition 34.56 mW; block 284.09 mW | sign-off |
| Read latency, address register to read data | <= 3 cycles | 2 cycles, 3 with a write's one-cycle wait, asserted in every bench run; every bank of every partition read | the same | the same | bench |
| Frames at the sink | commit or abort, no partial frame committed | every frame of every run ends as the bench expects | the same | the same | bench |
| Ingress acceptance (`bench_ingress_accept_pct`) | 100% | 100% | 100% | 100% | bench, workload |
| Reserved M7 tracks free of signal wiring | none | none: 1,912 signal shapes on M7, none in the 76 reserved bands | the same | the same | `make top-check-m7` |
| Macro clock lead | 30 to 40 ps | 32.5 to 37.0 ps on every pair of every partition after routing | 34.4 to 36.4 ps | 34.3 to 36.3 ps | `make clock-report` |
| Scan | full scan, every chain in one clock | every chain of both levels shifts as traced (4 chains in the partition, 12 at the top) | the same | the same | `make scan-shift-slice`, `scan-shift-top` |
| Coverage | 90% of lines and branches | partition 99.04% / 98.76%; top 99.42% / 97.94% | partition 99.01% / 98.33%; top 99.42% / 97.94% | partition 98.97% / 98.20%; top 99.26% / 97.70% | sign-off |
| Mutants caught | 85% of all, 70% of control | partition 29 of 30 and 20 of 20; top 27 of 30 and 17 of 20; with the directed tests added after it (run 30), 30 of 30 and 20 of 20, 27 of 30 and 20 of 20 (specification, Verification) | not listed here | not listed here | sign-off |
| Cells | about 190,000 and 32 macros | 8 x 20,243 + 35,470 = 197,414 routed, 32 macros | 8 x 21,259 + 35,470 = 205,542 | 8 x 21,123 + 35,388 = 204,372 | `make top-check-slvt` |
| Hand-off model against flat timing | within 5 ps | clock to output within 0.7 ps, setup and hold within 0.1 ps, at SS and FF | the same | the same | `make check-handoff` |

## Status

RTL freeze is declared at commit 1eab6cd (specification, RTL freeze). A later
change to `rtl/` needs a reason from a flow report, a review row or a failing
test; release 1.2's clock gates have theirs in the specification's Power
section. The outline was frozen with it: the partition is 92.8 x 99.9 um and
the die 461.184 x 221.8 um (specification, Partition outline).

Closed for release 1.0: the specification, interface, integration notes
and review table, the Murphi models, the RTL at `DESC_DEPTH` 64, the
self-checking bench, coverage in CI, both levels signed off from one `make
signoff` on a clean clone (run 18), its ECO stage at both levels, the own
scripts, the hand-off views and their check, and release 1.0.

Closed for release 1.1 (runs 19 to 23): the counter change in the
interface, specification and integration notes, model, bench and RTL, made
as an ECO on release 1.0's routed databases, signed off at both levels in
run 23 (`make signoff` exit 0, `signoff run --release` SIGNOFF PASS with
30 and 32 checks, `make check-handoff` PASS). Its sources are now `rtl/`
and `tb/`; its ECO patches and configurations are at d479617.

Closed for release 1.2 (runs 24 to 30, figures from run 29 unless named):
release 1.1's sources as `rtl/` and the locked testbench as `tb/`; the
routed top archived with its hashes (`archive/`, `make archive-check-fault`
fails a moved instance) and read back byte for byte; the specification's
Power section; the macro and bank clock gates with every test enable on
`scan_en`; the gating testbench (`tests/gating`, an extra bench of the
partition, `make gating-bench`, and `make gating-bench-fault` fails on a
macro gate and a bank gate held open); the partition implemented again with
its LEF equal to release 1.1's and its utilization at 52.7% (run 26's
trials); both levels signed off from one `make signoff` on a clean clone of
8a61e77 (run 29, exit 0), with `--record` and with `--release`, the top
`frozen` against release 1.1 on every aspect and M1 to M9; both power
goals, by a wide margin; the hand-off views rebuilt and checked, and the
block's interface timing compared with release 1.1's (integration notes,
"Changes in release 1.2"); the run record with its before-and-after tables
(`runs/lautoka_vsa_8_clock_gating.rst`); directed tests that catch four of
run 29's seven surviving mutants (`tests/mutants`, run 30).

Open:
- Three mutants survive every bench at the top (1, 16 and 26 of run 29's
  draw); the specification (Verification) gives the reason for each. The
  directed tests in `tests/mutants` came after the release run, so run 29's
  mutant figures do not include them; run 30 ran only the bench and
  mutant checks on them (`--only`, SIGNOFF PARTIAL).
- The partition's setup margin is +3.8 ps (reset port into the decoder
  model's fill-bank gate enable). It passes, but leaves little for a
  change to the partition's layout.
- The gating testbench's condition checks bind to the RTL modules; on the
  flattened design of the mutant check they find nothing, and the bench then
  judges only the gate cells, the macro pins, the per-gate counts and the
  read scoreboard, and says so in its log instead of failing. Sign-off's
  bench rule does not judge `bind` in an extra bench.
- The SRAM has a typical view only, so every figure through a macro is an
  estimate, and the 32 macros in the GDS are empty cells.
- CI: `.ci/run` passed in 16 min 31 s on a clean clone of 9f05c9f with an
  empty HOME, the directed mutant tests included (the top's mutant check
  20 of 20 in control logic); later commits change only this README.

## Building

The project needs these installed tools: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog and KLayout.
`make model` also installs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make test` | The continuous-integration test: sign-off's lock, design, bench and coverage checks at both levels (the partition with its counter, gating and fill extra benches) and the mutant check at the top (with its counter and directed extra benches), the four-state run and its damaged copy, the slice flow through placement with the floorplan, scan and withdrawn-macro checks, and the early sign-off of the placed slice and the synthesized top |
| `make signoff` | The partition from synthesis to GDS and its views, the LEF comparison with release 1.1, the top read back from `archive/` and merged, the top's synthesis for `equiv`, the sign-off command on each level with `--record`, and the own scripts, with one result line each. `make signoff-summary` lists the last run's results again |
| `make check-lef`, `make archive-unpack`, `make top-archive`, `make counters-units`, `make gating-bench`, `make slice-gates-picture` | The partition's LEF against release 1.1's; the archive unpacked and its hashes checked; the top read back and merged; the counters' unit testbenches; the clock gate testbench; the routed partition's picture with its clock gates marked |
| `make slice-final`, `make slice-views` | The slice partition to GDS, through the routed-database ECO in place of the fill step, and its LEF and one Liberty view per corner (slow, fast, typical) |
| `make slice-tree-views` | Views from the partition's clock tree database, for starting the top before the partition is routed |
| `make top-final` | The top level to GDS: through detailed route on the partition's tree views, finished through the ECO stage on the routed partition's views |
| `make slice-eco`, `make top-eco` | The ECO stage into a variant of its own, for trials on a routed level |
| `make handoff`, `make check-handoff` | The chip-integration views (GDS, LEF abstract, Liberty per corner, netlists, SPEF, SDC) in `build/handoff`, and their check against the routed top and flat timing |
| `make top-routed-picture` | The routed top's layout picture, with signal wiring and M7 |
| `make top-check-die`, `top-check-m7`, `top-check-slvt`, `check-slice-views` | Die aspect, channels and partition utilization; reserved M7 tracks; SLVT share; the views' corners |
| `make scan-shift-slice`, `scan-shift-top` | Scan shift simulation through every chain of a level, from its netlist |
| `make flat-timing`, `make clock-report` | Flat timing of both levels in sta (SS and FF, func and shift); insertion delay, skew and macro clock lead |
| `make four-state` | Icarus run with every variable unknown at power-up, failing on an unknown control output after reset |
| `python3 runs/release_figures.py excerpt`, `table`; `python3 flow/handoff/compare_models.py EARLIER LATER` | A short excerpt of a level's sign-off report into `runs/figures`, and a release's before-and-after table from two excerpts; the block's timing model of two hand-offs compared port by port (each fails on a line it cannot read) |
| `make top-bumps` | Power bump feed points for the IR analysis, written from the top's grid into `signoff/lautoka_vsa.power.toml` |
| `make model` | The Murphi models of the frame protocol and the admission loop (outside CI) |

Each own check has a target that plants a fault and must see the check fail:
`scan-shift-fault`, `scan-shift-fault-top`, `flat-timing-fault`,
`four-state-fault`, `check-handoff-fault`, `signoff-summary-fault`, `archive-check-fault`,
`check-lef-fault`, `gating-bench-fault`, `eco-clock-spacing-fault`, `counters-units-fault`, and the `[[fault]]` entries of the sign-off
configurations for the layout checks.

The specification, interface, integration notes and review table are in
`doc/` (reStructuredText). Run records are in `runs/`; `runs/signoff.csv`
holds the figures of each level's last recorded sign-off run, as
`signoff run --record` writes them.
