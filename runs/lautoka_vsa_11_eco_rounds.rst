Runs 36 to 38: two ECO rounds at the top, the macro clock lead, a clean build
=============================================================================

Run 35 (record of runs 33 to 35) ended with the partition signed off at
855 ps and the top failing sign-off on one hold endpoint, -8.4 ps at FF
from ``u_egress_fifo.write_ptr[3]`` to the scan input of
``u_egress_fifo.free_q[4]``. The top's ECO times the clock nets that it
splits, and the buffers that it adds, on estimated parasitics until they
are routed; on run 35 its own figure for that endpoint was +8.1 ps and
the extraction of its routed database read -8.4 ps. The clock report
also failed: the macro ``u_buffer/u_ram_r0_h0`` of every partition led
its registers by 29.0 ps, under the 30 to 40 ps target.

Two flow changes answer these, and this record gives the runs on them:

- d905bc2: a second ECO round at the top (``flow/top.mk``). The first
  round's routed database becomes the routed database of a variant of its
  own (``eco1/5_route.odb``); the second round extracts it, repairs hold
  to a 3 ps margin with no clock split, and routes its patch. Its database
  is the top's ``6_1_fill``, which the final report and GDS read.
- ff814e8: the partition's ECO sizes each macro pair's clock buffer
  (``flow/vsa_slice/eco_macro_lead.tcl``). On the extraction of the
  routed partition, ahead of repair, it reads each pair's lead at SS over
  the mean clock arrival of the registers that drive the macros, and where
  a lead falls outside 32 to 40 ps it gives ``macro_clkbuf_h<half>`` the
  size of its flavour whose lead comes nearest 35 ps.


Run 36: the second ECO round
----------------------------

Run 36 is ``make signoff`` on commit d905bc2 in run 35's build folder.
The clone's files carried their commit times. No input of the partition changed, and of the top's first ECO round
only comments changed since 222b1be, so the first round's result was run
35's: the top's ``base/6_1_fill.odb`` and ``.sdc`` of run 35 were copied
by hand to ``eco1/5_route.odb`` and ``.sdc`` ahead of the make, and
``make -n`` showed that the make would rebuild nothing before the second
round. The partition was signed off again. Run 36 ran the second round,
the top's report, GDS and merge, both sign-offs with ``--record`` and
every own script.

The second round read -8.4 ps of hold at FF and +6.2 ps of setup at SS on
the extracted routed top, the figures of run 35's sign-off. It added two
hold buffers (``BUFx2_ASAP7_75t_R``) and touched four nets. The router ran
once, left no marker after its first pass and ended in 1,169 s. The
round's own timing after routing and extraction read +5.8 ps hold at FF,
22.1 ps hold at SS and +6.2 ps setup at SS.

The partition: vsa_slice SIGNOFF PASS (29 checks passed; setup +15.5 ps,
hold +11.2 ps, the figures of runs 33 to 35). The top: lautoka_vsa SIGNOFF
PASS (30 checks passed; frozen, antenna, rebuilt and record not
applicable), DRC and LVS on the merged GDS among them (DRC 3,070 s).
Sign-off's mutant check, on the design's bench with its extra benches,
gave 83.3% of all and 80.0% of control logic. The sign-off figures
(``runs/figures/run36_*.json``, ``runs/signoff.csv``):

.. table:: lautoka_vsa: Run 35 (222b1be) against Run 36 (d905bc2)

   =================================  ===============================================================================  ===============================================================================
   Figure                             Run 35 (222b1be)                                                                 Run 36 (d905bc2)                                                               
   =================================  ===============================================================================  ===============================================================================
   Power on the workload (mW)         168.51                                                                           168.51
     macros                           159.83                                                                           159.83
     clock tree and gates             3.38                                                                             3.38
     flip-flops                       4.24                                                                             4.24
     combinational                    1.06                                                                             1.06
     leakage                          0.09                                                                             0.09
   Setup, func, SS (ps)               +6.2                                                                             +6.2
   Setup, shift, SS (ps)              +3534.5                                                                          +3534.5
   Hold, func, FF (ps)                -8.4                                                                             +5.8
   Hold, shift, FF (ps)               -8.4                                                                             +5.8
   Worst signal slew, SS (ps)         260.5                                                                            260.5
   Worst clock slew, TT (ps)          53.3                                                                             53.3
   IR drop, VDD (%)                   0.87                                                                             0.87
   IR drop, VSS (%)                   1.13                                                                             1.13
   Placed cells                       35,858                                                                           35,860
   Clock gates                        730                                                                              730
   Synthesized cells                  30,645                                                                           30,645
   Wire length (um)                   351,981                                                                          351,982
   Utilization, sign-off's count (%)  80.4                                                                             80.4
   Worst path, setup func SS          u_pps_parser.slice_width[2]$_DFF_P_ to u_pps_parser.width_multiple[129]$_DFF_P_  u_pps_parser.slice_width[2]$_DFF_P_ to u_pps_parser.width_multiple[129]$_DFF_P_
   Worst path, setup shift SS         rst_main_n to in_ready                                                           rst_main_n to in_ready
   Worst path, hold func FF           u_egress_fifo.write_ptr[3]$_SDFF_PP0_ to u_egress_fifo.free_q[4]$_DFF_P_         u_egress_fifo.write_ptr[3]$_SDFF_PP0_ to u_egress_fifo.free_q[4]$_DFF_P_
   Worst path, hold shift FF          u_egress_fifo.write_ptr[3]$_SDFF_PP0_ to u_egress_fifo.free_q[4]$_DFF_P_         u_egress_fifo.write_ptr[3]$_SDFF_PP0_ to u_egress_fifo.free_q[4]$_DFF_P_
   =================================  ===============================================================================  ===============================================================================

Of the own scripts, every one passed but the clock report: in every
partition ``u_buffer/u_ram_r0_h0`` leads its registers by 29.0 ps, the
other three macros 31.4 to 36.2 ps, as in run 35, since the partition's
layout had not changed. Flat timing passed, the hold endpoint among its
paths.

.. table:: Run 36 steps

   ====================  =======  =====  ==========================================
   Step                  Started  Ended  Result
   ====================  =======  =====  ==========================================
   Partition build       21:20    21:20  unchanged, not rebuilt
   Partition sign-off    21:20    21:41  SIGNOFF PASS, 29 checks
   Top second ECO round  21:20    21:49  2 hold buffers, 4 nets, routed clean
   Top sign-off          21:49    22:42  SIGNOFF PASS, 30 checks
   ====================  =======  =====  ==========================================

.. figure:: lautoka_vsa_run36_routed.png
   :width: 100%

   Run 36's routed top after the second ECO round (``6_final.odb``,
   ``make top-routed-picture``).

What run 36 did not run
~~~~~~~~~~~~~~~~~~~~~~~

Run 36 is not one ``make signoff`` from synthesis: its first ECO round is
run 35's, carried over by hand, and its top up to detailed route is run
34's. The hand-off and its check and the top's ``--release`` run were not
run. The clock report fails, so run 36 does not sign off the block.


Run 37: the macro clock lead in the partition's ECO
---------------------------------------------------

Run 37 is ``make signoff`` on commit ff814e8, in a clone of its own with a
copy of run 36's build folder. The partition's ECO stage ran again, since
its inputs changed, and so did its views and every top stage after
detailed route. A probe on run 35's routed partition had read the h0
pair's leads at 30.8 and 32.9 ps through its ``BUFx8_ASAP7_75t_L``, and
34.6 and 36.7 ps with ``BUFx10_ASAP7_75t_L`` in its place; the h1 pair's
leads, 38.4 and 38.1 ps, lie within the window. The flat clock report
reads each lead 1.5 to 1.9 ps below the partition's own, which is why the
window of the partition's ECO starts at 32 ps. The partition's ECO of run
37 gave the h0 buffer the ``BUFx10`` size, left h1's, added 15 hold
buffers (22 in runs 33 to 36) and touched 32 nets, and routed its patch in
2,298 s on a loaded machine; after routing it read setup +15.1 ps and hold
29.6 ps at SS, hold 11.9 ps at FF. The top's first ECO round then ran
again on the new views: five clock nets split, 48 buffers and 88 nets.

Run 37 did not end in its session, and its build folder and logs did not
outlast the machine, so it has no sign-off result, no clock report and no
figure beyond those above, which were read off its logs while it ran.


Run 38: ``make signoff`` from synthesis
---------------------------------------

With no build folder left, run 38 is ``make signoff`` from synthesis in a
clean clone with an empty build folder, started at 06:45 on commit
ff814e8. The clone was brought to commit b8c2d41 while the partition's
clock tree ran, before the top's first stage began. b8c2d41 changes only
the top's files: its detailed route stage gives the clock tree's
non-default rules their layer's own spacing above M7 while the router runs
(``flow/lautoka_vsa/route_halo.tcl``). The router takes the largest
spacing of any rule on any layer as the halo of each work unit, and the
rules' 4 um on the Pad layer doubled its 2 um default; the top's ECO
already lowered it. So every stage of run 38 ran on b8c2d41's content.

Run 38 did not end in its session. Its build folder and logs were lost with
the machine, so it has no result. Before it was lost, its partition's clock
tree views were written and passed their step (tree leads of 32.9 ps for
``u_ram_r0_h0`` and 34.3 ps for ``u_ram_r1_h0``), and the top had reached
placement.

Run 39: ``make signoff`` from synthesis with the hand-off
--------------------------------------------------------

Run 39 is ``make signoff`` from synthesis in a clean clone of commit
fafa85a, with an empty build folder, started at 15:42. fafa85a differs from
b8c2d41 in the sign-off's own steps only: ``make signoff`` now builds the
hand-off and runs ``make check-handoff`` after the own scripts, and the
clock report stands in ``signoff/pending`` at run 36's figure.

The partition's clock tree views passed at 16:12, and the partition was
built by 17:26. Its ECO gave the h0 macro pair's clock buffer the
``BUFx10_ASAP7_75t_L`` size (leads of 34.6 and 36.7 ps by the ECO's own
reading, against 30.8 and 32.9 ps with ``BUFx8_ASAP7_75t_L``) and left h1
at 38.4 and 38.1 ps. The partition's sign-off passed at 17:44: vsa_slice
SIGNOFF PASS, 29 checks, setup +15.5 ps at SS, hold +11.3 ps at FF
(``runs/figures/run39_vsa_slice.json``).

The top's detailed route took 1 h 39 min on 12 threads, against 4 h 19 min
in run 34, with the clock tree rules' spacing above M7 lowered while it ran
(264 rules). Its passes took 26, 27, 23, 17 and 6 minutes and left 18,975,
3,590, 2,562, 119, 1 and 0 markers.

The top's first ECO round found setup +5.1 ps at SS and hold +3.2 ps at FF
before its repair, split 5 clock nets and added 49 buffers (44
``BUFx2_ASAP7_75t_R``, one ``BUFx8_ASAP7_75t_L``, four
``BUFx12f_ASAP7_75t_L``) on 90 nets. Its router stopped at 19:13 with
DRT-1231 on ``u_egress_fifo.g_row[59].row_q[37]$_DFF_P_/D``, a net the
round had not changed. The pin was added to
``flow/lautoka_vsa/eco_open_pins.txt`` (commit 52ca11a), the clone was
brought to 52ca11a, and ``make signoff`` was started again at 19:31 in the
same build folder. Its partition stages and the top's route were up to
date and were not run again; the top's ECO rounds, the top's sign-off, the
partition's sign-off and the own scripts ran again.

The second start ran the first ECO round again from the top's routed
database: the same repair (5 clock nets split, 49 buffers, 90 nets), with
the fifth pin's net routed from its guides. Its router ran once and ended
in 1,555 s with 95 nets routed again. The round's own timing after routing
and extraction read +5.1 ps setup at SS and -8.2 ps hold at FF. The second
round, on the extraction of the first round's routed database, added two
hold buffers (``BUFx2_ASAP7_75t_R``) on four nets; its router ran once and
ended in 992 s, and its own timing read +5.1 ps setup at SS, 22.2 ps hold
at SS and +5.8 ps hold at FF.

Both levels sign off. The partition: vsa_slice SIGNOFF PASS (29 checks
passed; frozen, antenna, rebuilt, levels and record not applicable),
setup +15.5 ps, hold +11.3 ps. The top: lautoka_vsa SIGNOFF PASS (30
checks passed; frozen, antenna, rebuilt and record not applicable), DRC
(1,954 s) and LVS (823 s) on the merged GDS among them. Sign-off's mutant
check at the top, on every bench, caught 26 of 30 (one more proved
equivalent, one set aside) and 20 of 20; the design's own bench alone
83.3% and 80.0%, under the release bar, so the top's ``--release`` run was
not run. At the partition it caught 30 of 30 and 20 of 20 (93.3% and
90.0% by the design's bench alone). The sign-off figures
(``runs/figures/run39_*.json``, ``runs/signoff.csv``) against run 36:

.. table:: lautoka_vsa: Run 36 (d905bc2) against Run 39 (52ca11a)

   =================================  ===============================================================================  ===============================================================================
   Figure                             Run 36 (d905bc2)                                                                 Run 39 (52ca11a)                                                               
   =================================  ===============================================================================  ===============================================================================
   Power on the workload (mW)         168.51                                                                           168.52
     macros                           159.83                                                                           159.84
     clock tree and gates             3.38                                                                             3.38
     flip-flops                       4.24                                                                             4.24
     combinational                    1.06                                                                             1.06
     leakage                          0.09                                                                             0.09
   Setup, func, SS (ps)               +6.2                                                                             +5.1
   Setup, shift, SS (ps)              +3534.5                                                                          +3532.7
   Hold, func, FF (ps)                +5.8                                                                             +5.8
   Hold, shift, FF (ps)               +5.8                                                                             +5.8
   Worst signal slew, SS (ps)         260.5                                                                            256.4
   Worst clock slew, TT (ps)          53.3                                                                             53.0
   IR drop, VDD (%)                   0.87                                                                             0.87
   IR drop, VSS (%)                   1.13                                                                             1.13
   Placed cells                       35,860                                                                           35,861
   Clock gates                        730                                                                              730
   Synthesized cells                  30,645                                                                           30,645
   Wire length (um)                   351,982                                                                          351,973
   Utilization, sign-off's count (%)  80.4                                                                             80.4
   Worst path, setup func SS          u_pps_parser.slice_width[2]$_DFF_P_ to u_pps_parser.width_multiple[129]$_DFF_P_  u_pps_parser.slice_width[2]$_DFF_P_ to u_pps_parser.width_multiple[129]$_DFF_P_
   Worst path, setup shift SS         rst_main_n to in_ready                                                           rst_main_n to in_ready
   Worst path, hold func FF           u_egress_fifo.write_ptr[3]$_SDFF_PP0_ to u_egress_fifo.free_q[4]$_DFF_P_         u_egress_fifo.write_ptr[3]$_SDFF_PP0_ to u_egress_fifo.free_q[4]$_DFF_P_
   Worst path, hold shift FF          u_egress_fifo.write_ptr[3]$_SDFF_PP0_ to u_egress_fifo.free_q[4]$_DFF_P_         u_egress_fifo.write_ptr[3]$_SDFF_PP0_ to u_egress_fifo.free_q[4]$_DFF_P_
   =================================  ===============================================================================  ===============================================================================

.. table:: vsa_slice: Run 36 (d905bc2) against Run 39 (52ca11a)

   =================================  =================================================  =================================================
   Figure                             Run 36 (d905bc2)                                   Run 39 (52ca11a)                                 
   =================================  =================================================  =================================================
   Power on the workload (mW)         19.98                                              19.98
     macros                           16.66                                              16.66
     clock tree and gates             1.29                                               1.29
     flip-flops                       1.50                                               1.50
     combinational                    0.54                                               0.54
     leakage                          0.58                                               0.58
   Setup, func, SS (ps)               +15.5                                              +15.5
   Setup, shift, SS (ps)              +6413.4                                            +6413.4
   Hold, func, FF (ps)                +11.2                                              +11.3
   Hold, shift, FF (ps)               +11.2                                              +11.3
   Worst signal slew, SS (ps)         261.0                                              261.0
   Worst clock slew, TT (ps)          37.3                                               37.3
   IR drop, VDD (%)                   0.29                                               0.29
   IR drop, VSS (%)                   0.30                                               0.30
   Placed cells                       20,042                                             20,035
   Clock gates                        82                                                 82
   Synthesized cells                  16,777                                             16,777
   Wire length (um)                   177,671                                            177,665
   Utilization, sign-off's count (%)  50.9                                               50.8
   Worst path, setup func SS          ing_o[147]$_DFF_P_ to u_aligner/u_data_gate/u_icg  ing_o[147]$_DFF_P_ to u_aligner/u_data_gate/u_icg
   Worst path, setup shift SS         rst_main_n to u_buffer/u_count_row0_gate/u_icg     rst_main_n to u_buffer/u_count_row0_gate/u_icg
   Worst path, hold func FF           rq_i[9] to rq_o[9]$_DFF_P_                         rq_i[9] to rq_o[9]$_DFF_P_
   Worst path, hold shift FF          rq_i[9] to rq_o[9]$_DFF_P_                         rq_i[9] to rq_o[9]$_DFF_P_
   =================================  =================================================  =================================================

Every own script passed. The clock report reads every macro of every
partition 32.6 to 36.4 ps ahead of the registers that drive it, in the
flat reading from the top's ``clk_main`` port: ``u_ram_r0_h0`` 32.6 ps,
``u_ram_r1_h0`` 35.0 ps, ``u_ram_r0_h1`` 36.2 ps and ``u_ram_r1_h1`` 36.3
to 36.4 ps. The h0 pair's ``BUFx10_ASAP7_75t_L`` raised its lead from the
29.0 ps of run 36. Flat timing passed with setup +5.1 ps at SS and hold
+5.8 ps at FF, both in the top's logic. The hand-off was built and
its check passed: the block's timing model against flat timing within
0.6 ps on clock to output and within 0.1 ps on setup and hold at SS and
FF (the typical model is read, not compared).

.. table:: Run 39 steps

   =======================  =======  =====  ==============================================
   Step                     Started  Ended  Result
   =======================  =======  =====  ==============================================
   Partition tree views     15:42    16:12  pass
   Partition build          16:12    17:26  pass, h0 clock buffer sized to BUFx10
   Partition sign-off       17:26    17:44  SIGNOFF PASS, 29 checks
   Top through route        16:12    19:02  pass, detailed route 1 h 39 min
   Top ECO, first start     19:02    19:13  stopped, DRT-1231 on a fifth pin
   Partition sign-off       19:31    19:52  SIGNOFF PASS, 29 checks (second start)
   Top ECO rounds           19:31    20:26  49 buffers, then 2 hold buffers, routed clean
   Top sign-off             20:26    20:59  SIGNOFF PASS, 30 checks
   Own scripts              20:26    21:15  every one passes, the hand-off's check last
   =======================  =======  =====  ==============================================

.. figure:: lautoka_vsa_run39_routed.png
   :width: 100%

   Run 39's routed top after the second ECO round (``6_final.odb``,
   ``make top-routed-picture``).

What run 39 did not run
~~~~~~~~~~~~~~~~~~~~~~~

The top's ``--release`` run was not run: the design's own bench alone
catches 83.3% of the top's drawn mutants, under the release bar of 85%.
Run 39 is one ``make signoff`` from synthesis in a clean clone, started
twice in the same build folder: the second start, at 52ca11a, kept the
stages whose inputs had not changed and ran the top's ECO rounds, both
sign-offs and the own scripts again.
