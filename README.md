# Lautoka-VSA

Lautoka-VSA is the DisplayPort DSC ingress speed adapter of the emulator video
interface chip. It takes the compressed stream of one receive port as 128-bit
words at up to one word per 1.06 GHz cycle, keeps the whole frames that the
emulator-side frame store can take, drops the rest at chunk granularity, and
sends the kept frames over a 64-bit credit link at 250 MHz. It is built in ASAP7
as the top level `lautoka_vsa` with eight identical hardened slice partitions
`vsa_slice`, each with four `fakeram7_128x64` macros.

![routed top level with its eight partitions, run 17](runs/lautoka_vsa_run17_routed.png)

## Targets and results

Figures come from the runs listed in `runs/index.rst`, on the outline frozen
at RTL freeze. The partition's are from run 17, the first whole `make
signoff` from a clean clone (commit 827df86, empty build folder), which
rebuilt partition run 14 exactly. The top's are from top run 15 (commit
1bd5b0d, GDS merge of 88736df), routed to GDS and finished without its ECO
stage, and where marked from top run 17 of the same `make signoff`, which
routed to no markers, did not finish its ECO stage in this session, and was
signed off without it in a separate work tree. The
own scripts ran on runs 14 and 15, and the die, M7 and SLVT checks also on
run 17. SRAM timing rests on a typical-only view and is an estimate.

The partition is **signed off**: `SIGNOFF PASS` in run 17's `make signoff`,
recorded in `runs/signoff.csv`, as in runs 14 and 16. The top is **not signed
off**. Its ECO stage, which `make signoff` runs at every level, needs a
detailed route of the whole top for any change, and the reloaded routed top
shows some 360 router markers of its own, so each pass takes about 30
minutes whatever the change. Run 17's ECO added one hold buffer and split
one clock net, and its route had not ended at this landing. Run 17's routed
top finished without the ECO stage passes 28 sign-off checks, drc, lvs,
slack, slew and clock slew among them, in a sign-off run from a separate
work tree whose set-up lacked the partition's own run (levels, which passes with it linked) and the top's record
(`runs/lautoka_vsa_5_clean_build.rst`).

| Target (specification) | Limit | Measured | Where |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | partition +27.3 ps; top +65.1 ps on the partition views (run 17 without the ECO; run 15 +63.8 ps); flat +43.7 ps (run 15) | sign-off runs 17 and 15, `make flat-timing` |
| Hold at FF, 8 ps uncertainty | slack >= 0 | partition +15.4 ps; top +4.2 ps (run 17 without the ECO; run 15 +5.9 ps); flat +5.9 ps (run 15) | sign-off runs 17 and 15, `make flat-timing` |
| Port budgets: ingress 380 ps, egress 1.8 ns, ring 10 ns | as locked | held by the SDCs in every mode | sign-off, constrained and sdc |
| Partition outline | <= 9,300 um2 | 92.8 x 99.9 um, 9,270.7 um2 | run 17, sign-off goals |
| Die outline | <= 102,500 um2 | 461.184 x 221.8 um, 102,291 um2 | run 15, sign-off goals |
| Partition utilization, routed | 52% (50.5 to 53.5%) | 52.9% | run 14, `make top-check-die` |
| Channels between partitions | <= 12 um | 11.84 to 11.89 um | run 15, `make top-check-die` |
| Die aspect | about 2:1 | 461.184 x 221.8 um (2.08) | run 15, `make top-check-die` |
| SLVT share | <= 28% of cells | top 6.6%, partition 16.4% | run 15, `make top-check-slvt` |
| Static IR drop | <= 1% partition, <= 2% top, 3% together | partition 0.66% (VDD), 0.51% (VSS); top 1.29% (VDD), 1.95% (VSS); together 1.95% and 2.46% | sign-off runs 14 and 15 |
| Signal slew | <= 320 ps | partition passes; top run 17 none over (worst 270 ps at SS, repair 35% below the limit); run 15 had 5 pins over (332.7 ps) | sign-off runs 17 and 15 |
| Clock slew | <= 60 ps at TT | partition 33.4 ps; top run 17 47.9 ps (registers moved off upper tree nets after the tree); run 15 had 1 pin at 64.5 ps | sign-off runs 17 and 15 |
| Read latency, address register to read data | <= 3 cycles | 2 cycles, asserted in every bench run | bench |
| Ingress acceptance (`bench_ingress_accept_pct`) | 100% | 100% | bench, workload |
| Reserved M7 tracks free of signal wiring | none | none: 1,912 signal shapes on M7, none in the 76 reserved bands | run 17, `make top-check-m7` |
| Macro clock lead | 30 to 40 ps | 34.3 to 36.3 ps on every pair of every partition after routing | runs 14 and 15, `make clock-report` |
| Scan | full scan, every chain in one clock | every chain of both levels shifts as traced (4 chains in the partition, 12 at the top) | runs 14 and 15, `make scan-shift-slice`, `scan-shift-top` |
| Coverage | 90% of lines and branches | partition 98.97% / 98.20%; top 99.26% / 97.70% | CI |
| Cells | about 190,000 and 32 macros | 8 x 21,123 + 35,451 = 204,435 routed, 32 macros | run 15, `make top-check-slvt` |

## Status

RTL freeze is declared at commit 1eab6cd (specification, RTL freeze). A later
change to `rtl/` needs a reason from a flow report, a review row or a failing
test. The outline was frozen with it: the partition is 92.8 x 99.9 um and the
die 461.184 x 221.8 um (specification, Partition outline).

Closed: the specification, interface, integration notes and review table
(`doc/`), the Murphi models, the RTL at `DESC_DEPTH` 64, the self-checking
bench, coverage in CI, both levels routed to GDS on the frozen outline with
scan, clock trees and the reserved M7 bands, the partition's sign-off
(`SIGNOFF PASS` from `make signoff` on a clean clone, runs 16 and 17, equal to
run 14), the macro clock lead after routing, the own scripts on runs 14 and
15 (all pass), the hand-off views (`make handoff`), `make signoff` running
the partition and the top side by side from a clean clone through the top's
detailed route, and CI in 25.1 minutes on a clean clone of 827df86 with the
machine loaded (14.2 minutes on 0cf83df unloaded).

Open:
- The top is not signed off through `make signoff`. Run 17's ECO stage added
  a hold buffer for a scan enable pin at -3.5 ps, timed with the flow's
  constraints where `scan_en` is free (sign-off's modes pass it at +4.2 ps),
  and split a clock net whose sinks read 60.4 ps at SS (47.9 ps at TT in
  sign-off). Its detailed route over the whole top, which starts from some
  360 markers of the reloaded database (`drt::check_drc` on run 15), had not
  ended when the run was stopped for this landing. Next: time the ECO on the
  sign-off modes' constraints and tie its clock threshold to the TT limit,
  so that it is idle where sign-off passes, or make its route start clean;
  then `make signoff` from a clean clone again, with `--record`.
- Run 17's top sign-off ran in a work tree without the partition's own run
  beside it, so levels failed and its first IR drop left out the
  partitions; rerun with that run linked, levels, power (284.09 mW) and IR
  drop (1.29% VDD, 1.95% VSS) pass. `runs/signoff.csv` still holds top run
  12's figures, so record fails until a recorded top run.
- The own flat timing, clock report, scan shift and four-state scripts have
  not run on run 17 (they pass on runs 14 and 15).
- `make check-handoff` on run 15 fails one item: the fast model's clock to
  output on `eg_data[48]` is 5.0 ps under flat timing, over the 5 ps
  tolerance, because the port's buffer stood 46 um from its pin. Port
  buffers now move to their pins after global placement (review row P12);
  the check has not run on a top built so.
- Release 1.0 is not made, and the exit criteria are not yet shown from a
  release run.
- The bench's twelve runs take 38 to 48 s in sign-off depending on the
  machine's load, against a 40 s budget.

## Building

The project needs these installed tools: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog and KLayout.
`make model` also installs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make test` | The continuous-integration test: sign-off's lock, design, bench and coverage checks at both levels and its mutant check over the whole RTL at the top, the four-state run and its damaged copy, the slice flow through placement with the floorplan, scan and withdrawn-macro checks, and the early sign-off of the placed slice and the synthesized top |
| `make signoff` | Both levels from synthesis to GDS, the sign-off command on each, and the project's own scripts, with one result line for each; the top is routed while the partition is finished and signed off, and `SIGNOFF_RUN_FLAGS=--record` records the run |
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
| `make top-bumps` | Power bump feed points for the IR analysis, written from the top's grid into `signoff/lautoka_vsa.power.toml` |
| `make model` | The Murphi models of the frame protocol and the admission loop (outside CI) |

Each own check has a target that plants a fault and must see the check fail:
`scan-shift-fault`, `scan-shift-fault-top`, `flat-timing-fault`,
`four-state-fault`, `check-handoff-fault`, and the `[[fault]]` entries of the sign-off
configurations for the layout checks.

The specification, interface, integration notes and review table are in
`doc/` (reStructuredText). Run records are in `runs/`; `runs/signoff.csv`
holds the figures of each level's last recorded sign-off run, as
`signoff run --record` writes them.
