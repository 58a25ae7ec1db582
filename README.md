# Lautoka-VSA

Lautoka-VSA is the DisplayPort DSC ingress speed adapter of the emulator video
interface chip. It takes the compressed stream of one receive port as 128-bit
words at up to one word per 1.06 GHz cycle, keeps the whole frames that the
emulator-side frame store can take, drops the rest at chunk granularity, and
sends the kept frames over a 64-bit credit link at 250 MHz. It is built in ASAP7
as the top level `lautoka_vsa` with eight identical hardened slice partitions
`vsa_slice`, each with four `fakeram7_128x64` macros.

![placed top level with its eight partitions](runs/lautoka_vsa_placed.png)

## Targets and results

Figures come from the runs listed in `runs/index.rst`. Slice runs 1 to 3
were made at `DESC_DEPTH` 32 (RTL of commit 80979e5); run 4 and the top's
placement (run 6) at 64 with the flow of commit 15b91b7. SRAM timing rests on a typical-only view
and is an estimate. The block is **not signed off**: no whole `signoff run`
has passed at either level.

| Target (specification) | Limit | Measured | Where |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | slice +16.2 ps routed (at 32); top +60.5 ps placed, not routed | runs 2 and 6 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | slice -12.4 ps (shift mode) | slice run 2 |
| Port budgets: ingress 380 ps, egress 1.8 ns, ring 10 ns | as locked | held by the SDCs in every mode | CI early sign-off |
| Partition utilization, routed | 52% | 38.5% routed at 32; 40.7% placed at 64 | slice runs 2 and 4 |
| Channels between partitions | <= 12 um | 11.89 um | top floorplan, `tests/check_die.tcl` |
| Die aspect | about 2:1 | 480 x 238 um (2.02) | top floorplan |
| SLVT share | <= 28% of cells | slice 17.9% after the tree; top 10.8% at synthesis | slice run 1, top synthesis |
| Static IR drop | <= 1% slice, <= 2% top | not measured | |
| Read latency, address register to read data | <= 3 cycles | 2 cycles, asserted in every bench run | bench |
| Ingress acceptance (`bench_ingress_accept_pct`) | 100% | 100% | bench, workload |
| Reserved M7 tracks free of signal wiring | none | blockages placed; the real top is not routed yet | top floorplan |
| Cells | about 190,000 and 32 macros | 8 x 16,889 + 30,278 = 165,390 at synthesis, 32 macros | slice run 4, top synthesis |

## Status

Closed: the specification, interface, integration notes and review table
(`doc/`), the Murphi models (`make model`), the full RTL at `DESC_DEPTH` 64,
the self-checking bench (twelve runs pass; coverage 99.3% of lines and 97.9%
of branches; mutants 26 of 30 and 16 of 20), the slice flow through GDS and
views, the top flow through placement, and CI (`make test`).

Open:
- The top is placed at full size (run 6) but not routed. Global route of
  the first trial did not converge, with the overflow in the east column,
  which holds the egress FIFO and the PPS store and is 55% full (the top
  came out at about 30,000 cells at synthesis against the 14,000 planned).
  That needs an architecture decision before routing.
- The slice at `DESC_DEPTH` 64 is not yet detail-routed (global route: setup
  +10.5 ps, hold +10.0 ps, no overflow). The routed trial at 32 missed hold
  in shift mode by 12.4 ps (fixed in the constraints, not rerun) and had a
  broken macro supply connection (fixed in the grid). The full flow writes
  slow and fast views only, while the top's configuration also needs a
  typical one.
- The partition is smaller than planned (16,889 cells at the top of the
  allowed `DESC_DEPTH` range), so the routed utilization will stay under
  52%.
- A whole `signoff run` was made once on the routed slice at `DESC_DEPTH` 32
  (slice run 2), with the misses listed there; none has been made at the
  top. Static IR drop, flat timing across the hierarchy, the project's scan
  shift simulation and four-state Icarus run, `make signoff` and RTL freeze
  are not done.

## Building

The project needs these installed tools: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout. `make model`
also installs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make test` | The continuous-integration test: sign-off's lock, design and bench checks at both levels and its coverage and mutant checks over the whole RTL at the top, the slice flow through placement with the floorplan, scan and withdrawn-macro checks, and the early sign-off of the placed slice and the synthesized top |
| `make model` | The Murphi models of the frame protocol and the admission loop (outside CI) |
| `make slice-final`, `make slice-views` | The slice partition to GDS and its LEF and Liberty views |
| `make top-final` | The top level to GDS (global route does not converge yet) |

The specification, interface, integration notes and review table are in
`doc/` (reStructuredText). Run records are in `runs/`.
