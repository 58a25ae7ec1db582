Run 18: both levels signed off, release 1.0
===========================================

Run 17's ECO stage at the top made two repairs that sign-off does not ask
for, and each change costs a detailed route of the whole top. This record
gives the change that leaves the ECO with nothing to do where sign-off
passes, and run 18, the ``make signoff`` from a clean clone of commit
c3d5c16 that is released as version 1.0.

The ECO on the sign-off constraints
-----------------------------------

Run 17's ECO timed the routed top with the flow's constraints. They leave
``scan_en`` free, with an input delay from 0, so that the stages ahead of
routing repair both modes at once. Both sign-off modes hold ``scan_en``
constant. Six hold endpoints were under the ECO's 1 ps margin, the worst a
scan enable pin (``u_pps_parser.out_data[5]``, -3.5 ps at FF), and in the
functional mode none of them is. The ECO now reads
the functional mode's constraints (``ECO_SDC_FILE``) in place of the
flow's. The written database keeps the flow's file.

The first version read those constraints before the parasitics, with the
clocks still ideal. The port budgets then had no reference register, since
``at_mean_arrival`` only measures a propagated tree, and run 17's routed top
read -162.7 ps of setup and -309.9 ps of hold. The constraints are now read
as sign-off reads them, after the parasitics and with the tree marked as
built, and the ECO's figures match sign-off's.

The clock step's threshold moved from 60 ps to 63 ps at SS. The clock sinks'
slew at SS is 1.11 to 1.26 times that at TT on runs 15 and 17, so 63 ps at
SS keeps the TT figure below 57 ps, 5% under the 60 ps limit. Run 17's two
sinks over 60 ps at SS read 47.9 ps at TT.

The ECO stage on run 17's routed top, before and after the change, with the
same extraction:

.. table::

   ================================  =====================  =====================
   ECO on run 17's routed top        Flow's constraints,    Functional mode,
                                     60 ps clock step       63 ps clock step
   ================================  =====================  =====================
   setup, SS                         +65.1 ps               +65.1 ps
   hold, FF                          -3.5 ps                +3.8 ps
   slew and capacitance violations   0 / 0                  0 / 0
   clock nets split                  1                      0
   new cells                         2 buffers              none
   nets touched                      5                      0
   result                            detailed route of the  routed database
                                     whole top (stopped)    copied, 101 s
   ================================  =====================  =====================

The shift mode is not timed in the ECO. The flow's stages ahead of it
repair both modes at once, and sign-off times both.

Run 18
------

Run 18 is ``make signoff SIGNOFF_RUN_FLAGS=--record`` from a clean clone of
commit c3d5c16 with an empty build folder and an empty home folder, the
build run of release 1.0. Its steps, as ``make signoff`` logged them::

   signoff: slice-tree-views ended 02:57:14: pass
   signoff: slice-build ended 03:34:49: pass
   signoff: slice-signoff ended 03:46:54: SIGNOFF PASS vsa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: top-route ended 06:35:58: pass
   signoff: top-build ended 06:44:06: pass
   signoff: flat-timing ended 06:56:06: pass
   signoff: clock-report ended 07:01:29: pass
   signoff: scan-shift-top ended 07:13:14: pass
   signoff: four-state ended 07:13:46: pass
   signoff: top-signoff ended 07:14:08: SIGNOFF PASS lautoka_vsa: 30 passed; not applicable: frozen, antenna, rebuilt, record

The partition equals runs 14, 16 and 17: the same figures, so the recorded
row in ``signoff.csv`` did not change. The top's databases equal run 17's
through detailed route (the same global route database and the same routed
database, byte for byte, at four threads and twelve for the router), with
the same markers after each pass (19,353, 3,310, 2,364, 85, 7, 7, 0). The
ECO stage read the functional mode's constraints and found nothing to
repair::

   ECO: before slow setup 65.1 ps, hold 26.4 ps
   ECO: before fast setup 390.5 ps, hold 3.8 ps
   ECO: before slew violations 0, capacitance violations 0
   ECO: 0 clock nets split
   ECO: 0 new or resized cells: 0 new buffers, 0 resized, 0 removed
   ECO: nothing to repair, database copied (106 s)

The partition's ECO stage repaired as in run 14 (176 hold buffers, FF hold
from +3.6 to +15.4 ps).

Every step passed and both levels gave ``SIGNOFF PASS``, and yet ``make
signoff`` ended with exit status 1. Its result list took a step as passed
only on the exact words ``SIGNOFF PASS``, and the sign-off command's verdict
line goes on with the level's name and its counts. Run 17 never reached the
list. Commit 436dc82 fixes the match and makes the list a target of its own
(``make signoff-summary``), which on run 18's results lists every step as
passed and exits 0; ``make signoff-summary-fault`` shows it failing on an
open verdict and a missing step. No full ``make signoff`` has run since
that commit.

Sign-off figures
----------------

``signoff run --record`` wrote both levels' figures to ``signoff.csv``. The
top's row replaces top run 12's, on the old outline.

.. table::

   ======================  ======================  ==========================
   Sign-off item           ``vsa_slice``           ``lautoka_vsa``
   ======================  ======================  ==========================
   verdict                 SIGNOFF PASS, 28        SIGNOFF PASS, 30
   setup, SS               +27.3 ps                +65.1 ps
   hold, FF                +15.4 ps                +4.2 ps
   signal slew, worst      passes                  270 ps at SS (320 ps)
   clock slew, TT          33.4 ps                 47.9 ps (60 ps)
   IR drop VDD / VSS       0.66% / 0.51% (1%)      1.29% / 1.95% (2%)
   power                   34.56 mW                284.09 mW
   die area                9,270.7 um2             102,291 um2
   coverage, lines         98.97%                  99.26%
   coverage, branches      98.20%                  97.70%
   ======================  ======================  ==========================

The top's sign-off compared the partition's own run (levels), ran drc (258
rules) and lvs (39,090 nets, no open, no short) on the merged GDS, and
passed its five planted faults.

The own scripts, on the same databases:

.. table::

   ===========================  ==============================================
   Script                       Result
   ===========================  ==============================================
   ``top-check-die``            461.184 x 221.8 um (2.079), channels 11.840
                                to 11.888 um, 52.9% in every partition
   ``top-check-m7``             1,912 signal shapes on M7, none in the 76
                                reserved bands
   ``top-check-slvt``           top 6.6% of 35,388 cells, partition 16.4% of
                                21,123
   ``check-slice-views``        pass
   ``flat-timing``              setup +43.8 ps (``u_slice3`` address into its
                                macro), hold +3.7 ps at FF, func and shift
   ``clock-report``             every macro pair of every partition 34.3 to
                                36.3 ps ahead of its registers
   ``scan-shift-slice``, top    4 chains and 12 chains shift as traced
   ``four-state``               pass
   ===========================  ==============================================

Hand-off views
--------------

``make handoff`` and ``make check-handoff`` ran after ``make signoff`` in
the same clone and build folder (24 minutes on three threads). The views
record commit c3d5c16 in ``build/handoff/sources.txt``, and the check
passes::

   check_handoff: lef: outline 461.184 x 221.800 um, routed die 461.184 x 221.800 um
   check_handoff: lef: 266 signal pins compared
   check_handoff: lef: 75 M7 obstructions, 4800 of 4800 free tracks covered
   slow  clock to output        model minus flat    -0.7 ps at eg_data[18]
   fast  clock to output        model minus flat    -0.6 ps at eg_data[18]
   fast  hold                   model minus flat    +0.0 ps at in_data[107]
   check_handoff: PASS

Run 15's miss on ``eg_data[48]`` (5.0 ps at FF) is gone with the port
buffers at their pins. The same check had passed on run 17's routed top
finished without its ECO stage, whose databases equal run 18's.

Exit criteria in the release run
--------------------------------

The bench's twelve runs in the top's sign-off each passed, and its sink
scoreboard judges every frame that reaches the sink. A frame must end in a
commit or an abort marker, a committed frame must match the model word for
word, no frame may be open at the end of a run, and each frame must end as
its expectation says. Over the twelve runs, 1,078 frames were sent: 678
committed, 116 aborted by the merge, and 284 sent nothing to the sink, each
as expected::

   [late_result] 173 frames: 58 committed, 100 aborted, 15 sent nothing; 1 reset aborts, 10635 egress words
   [reset_min] 276 frames: 225 committed, 0 aborted, 51 sent nothing; 49 reset aborts, 4832 egress words
   [workload] 125 frames: 10 committed, 0 aborted, 115 sent nothing; 1 reset aborts, 8233 egress words

Read latency is asserted in the chunk buffer of every partition in every
bench run: ``a_read_latency`` requires read data registered within three
cycles of its address, a one-cycle wait included, and ``a_read_wait`` that
no read waits twice (Lautoka-VSA specification, "Write priority"). Verilator 5.046 keeps
assertions unless ``--no-assert`` is given, and sign-off fails a run on any
failed assertion. The workload run read every bank of every partition::

   [workload] slice 0 macro reads r0h0 540 r0h1 540 r1h0 540 r1h1 540
   [workload] slice 7 macro reads r0h0 90 r0h1 90 r1h0 90 r1h1 90

No signal wiring lies on the reserved M7 tracks of the routed top
(``top-check-m7`` above), and the abstract covers every free M7 track and
no reserved one.

Release runs
------------

``signoff run --release`` then ran on both levels in the same clone, each
into its own folder (``build/signoff_release``)::

   SIGNOFF PASS vsa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lautoka_vsa: 31 passed; not applicable: frozen, antenna, rebuilt

Nothing is open at either level, and the record check of each compared its
figures with the row that run 18 wrote.

What was not run
----------------

* No full ``make signoff`` has run on commit 436dc82, which changes only the
  result list of ``make signoff``.
* The shift mode is not timed in the top's ECO stage.
* The bench's twelve runs take 38 to 48 s together depending on the
  machine's load, against the 40 s that sign-off asks for; sign-off does not
  time them, and they were not timed in this run.
