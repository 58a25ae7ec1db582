# Lautoka-VSA

Lautoka-VSA is the DisplayPort DSC ingress speed adapter of the emulator video
interface chip. It takes the compressed stream of one receive port as 128-bit
words at up to one word per 1.06 GHz cycle, keeps the whole frames that the
emulator-side frame store can take, drops the rest at chunk granularity, and
sends the kept frames over a 64-bit credit link at 250 MHz. It is built in ASAP7
as the top level `lautoka_vsa` with eight identical hardened slice partitions
`vsa_slice`, each with four `fakeram7_128x64` macros.

![routed top level with its eight partitions, run 12](runs/lautoka_vsa_run12_routed.png)

## Targets and results

Figures come from the runs listed in `runs/index.rst`: partition run 10 (flow
of commit 0a15865) and top run 12 (RTL of 1eab6cd, clock tree of 3da9b68),
both routed to GDS. The own scripts ran on those databases with the
scripts of 6e958c0. SRAM timing rests on a typical-only view and is an
estimate. The partition is **signed off** (`SIGNOFF PASS`, recorded in
`runs/signoff.csv`); the top is **not signed off**: its whole sign-off run
(`build/signoff_top12b`, commit bd2b330) ends `SIGNOFF OPEN`, with 26 checks
passed and macros, ir, clocks and electrical open on the items of
`signoff/pending`.

| Target (specification) | Limit | Measured | Where |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | partition +1.7 ps; top +32.8 ps on the partition views; flat +32.8 ps | sign-off runs 10 and 12, `make flat-timing` |
| Hold at FF, 8 ps uncertainty | slack >= 0 | partition +2.7 ps; top +5.5 ps; flat +3.0 ps | sign-off runs 10 and 12, `make flat-timing` |
| Port budgets: ingress 380 ps, egress 1.8 ns, ring 10 ns | as locked | held by the SDCs in every mode | sign-off, constrained and sdc |
| Partition utilization, routed | 52% | 44.6%; a 92.8 x 100.2 um partition would give 52% (specification, Partition outline) | run 10, `make top-check-die` |
| Channels between partitions | <= 12 um | 11.84 to 11.89 um | run 12, `make top-check-die` |
| Die aspect | about 2:1 | 489.984 x 238 um (2.06) | run 12, `make top-check-die` |
| SLVT share | <= 28% of cells | top 6.8%, partition 17.2% | run 12, `make top-check-slvt` |
| Static IR drop | <= 1% partition, <= 2% top | partition passes; top 2.47% (VDD), 2.52% (VSS), not met | sign-off runs 10 and 12 |
| Signal slew | <= 320 ps | partition passes; top up to 379 ps on 84 pins at SS, not met | sign-off run 12 |
| Read latency, address register to read data | <= 3 cycles | 2 cycles, asserted in every bench run | bench |
| Ingress acceptance (`bench_ingress_accept_pct`) | 100% | 100% | bench, workload |
| Reserved M7 tracks free of signal wiring | none | none: 2,186 signal shapes on M7, none in the 80 reserved bands | run 12, `make top-check-m7` |
| Macro clock lead | 30 to 40 ps | 34.1 to 34.2 ps on the h0 pairs, 25.9 ps on the h1 pairs after routing, not met | run 12, `make clock-report` |
| Scan | full scan, every chain in one clock | every chain of both levels shifts as traced (4 chains in the partition, 12 at the top) | runs 10 and 12, `make scan-shift-slice`, `scan-shift-top` |
| Coverage | 90% of lines and branches | partition 98.97% / 98.20%; top 99.26% / 97.70% | CI |
| Cells | about 190,000 and 32 macros | 8 x 20,107 + 34,434 = 195,290 routed, 32 macros | run 12, `make top-check-slvt` |

## Status

RTL freeze is declared at commit 1eab6cd (specification, RTL freeze). A later
change to `rtl/` needs a reason from a flow report, a review row or a failing
test.

Closed: the specification, interface, integration notes and review table
(`doc/`), the Murphi models, the RTL at `DESC_DEPTH` 64, the self-checking
bench, coverage in CI, both levels routed to GDS with scan, clock trees and
the reserved M7 bands, the partition's whole sign-off run (`SIGNOFF PASS`),
flat timing across the hierarchy on routed data at SS and FF in both modes
(passes), the scan shift, four-state, die, channel, utilization, SLVT, M7 and
view checks (all pass), and the outline for 52% routed partition utilization
(recorded, not adopted).

Open:
- The top's sign-off run is open on the items in `signoff/pending`: signal
  slew (84 pins over 320 ps at SS, worst 379 ps, mostly the egress FIFO's
  write-data nets), a missing buffer on the port `scan_in[10]`, clock slew (4
  channel clock pins over 60 ps at TT, worst 109.9 ps), static IR drop (2.47%
  VDD, 2.52% VSS against 2%), and the partition LEF that the top was routed
  on (its whole-block obstruction stops 0.53 um short of the routed
  partition's). Each needs a new top run; the fixes are named in the run
  record.
- The macro clock lead of the h1 macro pairs is 25.9 ps after routing
  (34.5 ps estimated at the tree), below the 30 to 40 ps window; the own
  clock report fails on it. The partition's tree step aims at the middle of
  the window from placement estimates, and routing takes about 9 ps from the
  h1 pairs.
- The ECO stage on a routed database (`flow/common/eco_timing.tcl`) does not
  work yet: its router reported 740,899 markers after the first pass on a
  copy of the routed partition.
- `make signoff` has not been run from a clean checkout; the runs above were
  made stage by stage from the committed flow, and top run 12 started from
  run 11's placement.
- The bench's twelve runs take 38 to 46 s in sign-off depending on the
  machine's load, against a 40 s budget.

## Building

The project needs these installed tools: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog and KLayout.
`make model` also installs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make test` | The continuous-integration test: sign-off's lock, design, bench and coverage checks at both levels and its mutant check over the whole RTL at the top, the four-state run and its damaged copy, the slice flow through placement with the floorplan, scan and withdrawn-macro checks, and the early sign-off of the placed slice and the synthesized top |
| `make signoff` | Both levels from synthesis to GDS, the sign-off command on each, and the project's own scripts, with one result line for each |
| `make slice-final`, `make slice-views` | The slice partition to GDS, and its LEF and one Liberty view per corner (slow, fast, typical) |
| `make slice-tree-views` | Views from the partition's clock tree database, for starting the top before the partition is routed |
| `make top-final` | The top level to GDS: through detailed route on the partition's tree views, finished on the routed partition's views |
| `make top-routed-picture` | The routed top's layout picture, with signal wiring and M7 |
| `make top-check-die`, `top-check-m7`, `top-check-slvt`, `check-slice-views` | Die aspect, channels and partition utilization; reserved M7 tracks; SLVT share; the views' corners |
| `make scan-shift-slice`, `scan-shift-top` | Scan shift simulation through every chain of a level, from its netlist |
| `make flat-timing`, `make clock-report` | Flat timing of both levels in sta (SS and FF, func and shift); insertion delay, skew and macro clock lead |
| `make four-state` | Icarus run with every variable unknown at power-up, failing on an unknown control output after reset |
| `make top-bumps` | Power bump feed points for the IR analysis, written from the top's grid into `signoff/lautoka_vsa.power.toml` |
| `make model` | The Murphi models of the frame protocol and the admission loop (outside CI) |

Each own check has a target that plants a fault and must see the check fail:
`scan-shift-fault`, `scan-shift-fault-top`, `flat-timing-fault`,
`four-state-fault`, and the `[[fault]]` entries of the sign-off
configurations for the layout checks.

The specification, interface, integration notes and review table are in
`doc/` (reStructuredText). Run records are in `runs/`; `runs/signoff.csv`
holds the figures of each level's last recorded sign-off run, as
`signoff run --record` writes them.
