# Lautoka-VSA

Lautoka-VSA is the DisplayPort DSC ingress speed adapter of the emulator video
interface chip. It takes the compressed stream of one receive port as 128-bit
words at up to one word per 1.06 GHz cycle, keeps the whole frames that the
emulator-side frame store can take, drops the rest at chunk granularity, and
sends the kept frames over a 64-bit credit link at 250 MHz. It is built in ASAP7
as the top level `lautoka_vsa` with eight identical hardened slice partitions
`vsa_slice`, each with four `fakeram7_128x64` macros.

![placed top level with its eight partitions, run 9](runs/lautoka_vsa_run9_placed.png)

## Targets and results

Figures come from the runs listed in `runs/index.rst`. Run 7 (partition) was
made with the flow of commit 0376bd8, run 8 (top) with that of d8c7e5e and run
9 (top, egress reset pipe) with that of 3903c5e; the scan, timing and clock
scripts are those of 4d2100d. Runs 1 to 6 are older, as their records say. SRAM timing
rests on a typical-only view and is an estimate. The block is **not signed
off**: neither level has a GDS at `DESC_DEPTH` 64, and no whole `signoff run`
has passed at either level.

| Target (specification) | Limit | Measured | Where |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | slice +0.4 ps at global route (run 7); top -24.0 ps at global route (run 9); flat, development, -54.3 ps | runs 7 and 9 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | slice -38.9 ps at global route on one scan input (run 7); top +10.0 ps (run 9); flat, development, +8.2 ps | runs 7 and 9 |
| Port budgets: ingress 380 ps, egress 1.8 ns, ring 10 ns | as locked | held by the SDCs in every mode | CI early sign-off |
| Partition utilization, routed | 52% | 45.2% after global route at `DESC_DEPTH` 64; about 94.5 x 102 um would give 52% | run 7 |
| Channels between partitions | <= 12 um | 11.84 to 11.89 um | run 9, `tests/check_die.tcl` |
| Die aspect | about 2:1 | 489.984 x 238 um (2.06) | run 9, `tests/check_die.tcl` |
| SLVT share | <= 28% of cells | slice 17.9% after the tree (run 1); top 10.8% at synthesis (run 6) | runs 1 and 6 |
| Static IR drop | <= 1% slice, <= 2% top | not measured; the bump feed points for the top are in `signoff/lautoka_vsa.power.toml` | |
| Read latency, address register to read data | <= 3 cycles | 2 cycles, asserted in every bench run | bench |
| Ingress acceptance (`bench_ingress_accept_pct`) | 100% | 100% | bench, workload |
| Reserved M7 tracks free of signal wiring | none | 80 bands blocked in the floorplan; the top is not routed to the end | run 9 |
| Macro clock lead | 30 to 40 ps | 32.2 to 33.6 ps in every partition (development clock report) | run 9 |
| Scan | full scan, every chain in one clock | 43,117 scan flip-flops on 12 chains, all shift as traced; 8 flip-flops with an asynchronous clear excluded | run 9, `make scan-shift-top` |
| Coverage | 90% of lines and branches | slice 98.97% / 98.20%; top 99.26% / 97.70% | CI |
| Cells | about 190,000 and 32 macros | 8 x 16,889 + 30,499 = 165,611 at synthesis, 32 macros | runs 4 and 9 |

## Status

Closed in this repository: the specification, interface, integration notes
and review table (`doc/`), the Murphi models (`make model`) with each of their
eight counterexamples mapped to a bench run that checks it reaches the case,
the full RTL at `DESC_DEPTH` 64, the self-checking bench (twelve runs), slice
and top coverage above 90% in CI, the four-state run, the scan shift, flat
timing and clock report scripts with their fault targets, `make signoff`, and
the flow of both levels through global route with scan, clock trees and the
reserved M7 bands.

Open:
- Neither level has finished detailed route at `DESC_DEPTH` 64. The
  partition's router stalled at 15 markers after nine iterations (run 7), all
  where the 64 clock gates of the descriptor queue stand together; the top's
  (run 9) was at 2,439 markers after three. So
  there is no GDS, no partition views from a routed partition and no whole
  `signoff run` at either level, and flat timing has run only on the clock
  tree databases (development mode).
- The merged reset pipe drives the partitions' reset inputs from the east
  side, which flat timing misses by 54.3 ps in `u_slice4` (review row P3).
- Hold on one scan input of the partition's queue (-38.9 ps at global
  route) is left to the routed extraction and the ECO stage.
- The bench's twelve runs take 38 to 46 s in sign-off depending on the
  machine's load, against a 40 s budget.
- RTL freeze is not declared; the outline for 52% is computed but not
  adopted.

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
| `make top-final` | The top level to GDS on the partition's views |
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
`doc/` (reStructuredText). Run records are in `runs/`.
