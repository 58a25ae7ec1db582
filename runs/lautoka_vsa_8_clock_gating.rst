Runs 24 to 30: clock gating of release 1.2
==========================================

Release 1.2 gates each SRAM macro's clock with its own clock gate and twelve
register banks of the partition (specification, Power). The partition is
implemented again from synthesis at the frozen outline; the top is release
1.1's routed database read back from ``archive/``.

Run 24: development builds
--------------------------

The first gated tree left each macro's ``ICGx1`` driving its 25 fF clock pin
with 134 ps of delay and a 314 ps slew at SS, so no tree net put a macro
pair more than 13 ps ahead of its registers::

   Clock tree: u_buffer/u_ram_r0_h0/u_macro on clknet_0_clk_main through BUFx24_ASAP7_75t_L, 271.6 ps, 10.0 ps ahead of its registers at 281.5 ps
   [WARNING FLW-0912] Macro u_buffer/u_ram_r0_h0/u_macro is clocked 10.0 ps ahead, outside 30.0 to 40.0 ps.

Swapping the four macro gates for ``ICGx4`` in the floorplan hook gave 49 ps
and 84 ps, and the pairs then hung 36.7 and 42.1 ps ahead; the search now
also tries ``BUFx3`` and ``BUFx2``. With the 60 ps lead on the macro gates'
clock pins before the tree, the macro gate enables had 184 ps of slack at
placement (WNS +29.5 ps, against +32.6 ps for release 1.1's RTL built the
same way). The routed partition signed off timing at +6.9 ps setup and
+14.2 ps hold and 20.91 mW. On its views the archived top kept its setup
(+65.1 ps) but missed hold at the partition inputs, by 10.4 ps at
``scan_in[1]`` (shift, FF) and 0.4 ps at ``ev_i[7]`` (func, FF), so the flow
constraints repair the chain and scan inputs against an outside minimum of
-5 ps in place of 15 ps.

Run 25: ``make signoff`` on a clean clone
-----------------------------------------

Commit 80bfc82, empty build folder, 11:20 to 13:24. The partition signed
off (SIGNOFF PASS, 29 checks, and 30 with ``--release``), the top's timing
and ``frozen`` check on all layers passed, and the own scripts passed but
``check-die``::

   check_die: FAIL, partition utilization 54.0% is over 53.5%, 52% plus its tolerance

The top's ``faults`` check failed with it, because three of its faults run
that check, and the SLVT fault's commands named the top through a variable
that the shell left empty. The top's release run was killed for memory.

.. table:: Release 1.1 (run 23) against release 1.2 (run 25)

   ==============================  ==============  ==============
   Figure                          Run 23          Run 25
   ==============================  ==============  ==============
   Partition power                 34.56 mW        20.97 mW
   Macros (16 mW fixed)            27.93 mW        16.73 mW (run 24)
   Clock tree and gates            3.62 mW         2.31 mW (run 24)
   Flip-flops                      2.50 mW         1.35 mW (run 24)
   Combinational                   0.51 mW         0.52 mW (run 24)
   Block power                     284.12 mW       175.42 mW
   Partition setup / hold          +6.2 / +15.4    +4.2 / +15.7 ps
   Top setup / hold                +65.1 / +4.2    +65.1 / +4.2 ps
   Partition synthesized cells     16,953          16,777
   Partition utilization           52.9%           54.0%
   ==============================  ==============  ==============

The partition's worst setup path runs from the reset port, with 600 ps
outside, to the descriptor queue's head register. Not run or not read:
the group split of run 25's power (the table's group rows are run 24's),
the worst paths after placement of run 25, the IR and slew figures of run
25, and the top's release run.

Run 26: the partition's utilization
-----------------------------------

Development builds from synthesis of commit 80bfc82's RTL, judged at global
route. Run 25's routed partition held 3,617 ``BUFx2`` hold buffers (264
um2, 3.0 points of its 54.0%): 1,215 on scan shift paths, 775 on other
register inputs inside the partition, and about 1,250 behind the chain and
scan inputs, whose outside minimum of -5 ps asked about 50 ps of hold each.
Its 620 ``BUFx24`` clock buffers (3.1 points) are the tree builder's one
buffer type, kept as in release 1.1.

.. table:: Run 26's trials at global route (partition alone, estimated parasitics)

   ==========================================  ===========  ==========  =========  =================
   Trial                                       Utilization  Setup (SS)  Hold (FF)  HB4xp67 / BUFx2
   ==========================================  ===========  ==========  =========  =================
   Run 25 (80bfc82), for comparison            53.86%       --          --         0 / 5,230
   a: delay cells free in every hold repair    53.05%       -14.1 ps    +15.7 ps   1,370 / 2,331
   b: as a, the paths from the inputs in a     53.62%       -4.5 ps     +16.0 ps   880 / 3,711
   second pass with ``BUFx2``
   c: as b, the ingress, read and request      52.82%       +0.15 ps    +12.0 ps   582 / 3,155
   chains at 15 ps, hold margin 12 ps
   ==========================================  ===========  ==========  =========  =================

The last column counts every ``BUFx2``, not only those that repair hold.
Repair takes one delay cell for every path, the one with the most delay for
its area. In trial a it took ``HB4xp67`` (35 ps at FF, 64 ps at SS) for
the chain inputs too, whose 263 ps setup budget could not carry two of
them: global route left ``ing_o[45]`` 14.1 ps short of setup. Trial b
repairs the paths from the inputs in a second pass with the delay cells
barred again; the partition then kept only 0.24 points, since those paths
held 1,791 of the ``BUFx2``. Run 25's top held every chain input with room
(``scan_in`` +12.2 ps, ``ev_i`` +22.3, ``rq_i`` +34.4, ``ing_i`` +42.2,
``rd_i`` +106.1 ps, from sign-off's endpoint slacks at FF), so trial c
gives the ingress, read and request chains back their 15 ps outside minimum
and keeps -5 ps only for the event chain and scan inputs, where run 24 had
missed. Run 25's routed partition had kept 15.7 of its 16 ps hold margin,
so the margin falls to 12 ps, 6 ps above the flat timing's loss inside a
partition. Trial c is commit 206c885.

Run 27: ``make signoff`` on a clean clone
-----------------------------------------

Commit 206c885, empty build folder, 16:26 to 18:11 (1 h 45 min), with the
partition's release run, ``make handoff`` and ``make check-handoff``
beside it and the top's release run after it (18:11 to 18:35), in the same
clone::

   slice-signoff          SIGNOFF PASS vsa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   top-signoff            SIGNOFF FAIL lautoka_vsa (not signed off): 29 passed; failed: electrical, faults; not applicable: antenna, rebuilt, record
   check-die              pass
   flat-timing            fail (see build/signoff_logs/flat-timing.log)

The partition's ``--release`` run passed (30 checks), the hand-off check
passed, and the top's ``--release`` run failed on the same two checks.
Every other own script passed. The three misses:

- ``electrical slew/func/SS fail 1 pins over; worst _42712_/Y 0.3355 ns (at
  most 0.32)``. ``_42712_`` is the top's ``INVx2`` on
  ``ing_head_row0[156]``, which feeds ``ing_i[156]`` of partitions 0 and
  4. The new partition placed that pin's input buffer at x = 47.5 um, 47 um
  from the pin (run 25: its first cell at 23.8 um), and its view gives the
  pin 11.1 fF (run 25: 4.6 fF; every other input pin of run 27 2.3 fF or
  less). The top is frozen, so the partition must keep its pin loads.
- Flat timing: ``func fast hold -0.5 clk_main u_rst_slice1_pipe.stage[1]
  -> u_slice1/u_buffer/reads_r0h0[10]/D``. Run 25 read the same path at
  +1.2 ps; the hold margin of 12 ps in place of 16 took the rest. The
  partition alone and the top on its views both pass.
- ``faults slvt_over_28pct fail the command exited with 0 and did not print
  'SLVT cells, over 28%'``. The planting script swapped 43,122 instances
  of the top to SLVT, but the top read back from its DEF lists its fill
  cells first, so only fill changed and the check read 6.7% again.

Commit 8c23627 answers each: the flow's constraints hold every data input
pin of the partition to 3 fF (``set_max_capacitance``), the reset input
is repaired against an outside minimum of 5 ps in place of 15, and the
fault swaps a third of the logic cells (the SLVT check then reads 40.0% and
fails, as it must). ``make signoff`` has not run on it.

The tables are written by ``runs/release_figures.py table`` from the
excerpts in ``runs/figures``, which ``runs/release_figures.py excerpt``
took from run 23's and run 27's sign-off folders and routed netlists. At
the top, sign-off counts the partitions as macros, so the macro row holds
the eight partitions with their SRAMs, and the clock gates are the top's 74
and the partitions' own. The top's utilization is sign-off's count with the
partitions as macros, not the die check's.

.. table:: vsa_slice: Run 23 (d479617) against Run 27 (206c885)

   =================================  ===================================================================  ==================================================================
   Figure                             Run 23 (d479617)                                                     Run 27 (206c885)
   =================================  ===================================================================  ==================================================================
   Power on the workload (mW)         34.56                                                                20.88
     macros                           27.93                                                                16.73
     clock tree and gates             3.62                                                                 2.31
     flip-flops                       2.50                                                                 1.35
     combinational                    0.51                                                                 0.50
     leakage                          0.58                                                                 0.58
   Setup, func, SS (ps)               +6.2                                                                 +11.3
   Setup, shift, SS (ps)              +6590.7                                                              +6596.4
   Hold, func, FF (ps)                +15.4                                                                +11.9
   Hold, shift, FF (ps)               +15.4                                                                +11.9
   Worst signal slew, SS (ps)         268.3                                                                258.5
   Worst clock slew, TT (ps)          33.4                                                                 28.4
   IR drop, VDD (%)                   0.66                                                                 0.39
   IR drop, VSS (%)                   0.51                                                                 0.33
   Placed cells                       21,259                                                               20,347
   Clock gates                        66                                                                   82
   Synthesized cells                  16,953                                                               16,777
   Wire length (um)                   181,225                                                              180,858
   Utilization, sign-off's count (%)  53.0                                                                 52.8
   Worst path, setup func SS          rst_main_n to u_reader/beats_left_q[2]$_SDFFE_PN0P_                  rst_main_n to u_aligner/pack_word_q[6]$_SDFF_PN0_
   Worst path, setup shift SS         ing_o[139]$_DFF_P_ to ing_o[139]                                     ing_o[142]$_DFF_P_ to ing_o[142]
   Worst path, hold func FF           u_buffer/data[123]$_DFF_P_ to u_reader/previous_word_q[123]$_DFF_P_  u_aligner/wr_data_row0[23]$_DFF_P_ to u_buffer/u_ram_r0_h0/u_macro
   Worst path, hold shift FF          u_buffer/data[123]$_DFF_P_ to u_reader/previous_word_q[123]$_DFF_P_  u_aligner/wr_data_row0[23]$_DFF_P_ to u_buffer/u_ram_r0_h0/u_macro
   =================================  ===================================================================  ==================================================================

.. table:: lautoka_vsa: Run 23 (d479617) against Run 27 (206c885)

   =================================  =========================================================================  =========================================================================
   Figure                             Run 23 (d479617)                                                           Run 27 (206c885)
   =================================  =========================================================================  =========================================================================
   Power on the workload (mW)         284.12                                                                     174.69
     macros                           276.49                                                                     167.05
     clock tree and gates             2.90                                                                       2.90
     flip-flops                       3.79                                                                       3.79
     combinational                    0.94                                                                       0.94
     leakage                          0.08                                                                       0.08
   Setup, func, SS (ps)               +65.1                                                                      +65.1
   Setup, shift, SS (ps)              +3597.5                                                                    +3597.5
   Hold, func, FF (ps)                +4.2                                                                       +4.2
   Hold, shift, FF (ps)               +4.2                                                                       +4.2
   Worst signal slew, SS (ps)         274.7                                                                      335.5
   Worst clock slew, TT (ps)          49.1                                                                       49.1
   IR drop, VDD (%)                   1.29                                                                       0.78
   IR drop, VSS (%)                   1.95                                                                       1.18
   Placed cells                       35,470                                                                     35,470
   Clock gates                        602                                                                        730
   Synthesized cells                  30,395                                                                     30,395
   Wire length (um)                   352,248                                                                    352,248
   Utilization, sign-off's count (%)  80.3                                                                       80.3
   Worst path, setup func SS          u_pps_parser.slice_width[0]$_DFF_P_ to u_pps_parser.drain_low[15]$_DFF_P_  u_pps_parser.slice_width[0]$_DFF_P_ to u_pps_parser.drain_low[15]$_DFF_P_
   Worst path, setup shift SS         rst_main_n to in_ready                                                     rst_main_n to in_ready
   Worst path, hold func FF           in_data[39] to u_ingress_skid.out_data[39]$_DFF_P_                         in_data[39] to u_ingress_skid.out_data[39]$_DFF_P_
   Worst path, hold shift FF          in_data[39] to u_ingress_skid.out_data[39]$_DFF_P_                         in_data[39] to u_ingress_skid.out_data[39]$_DFF_P_
   =================================  =========================================================================  =========================================================================

The partition's worst setup path at sign-off runs from the reset port (600
ps outside) into the aligner's packing register; after placement and global
route the tightest endpoints were the clock gate enables of the decoder
model's fill bank and the buffer's read counters (+0.15 and +0.29 ps in run
26's trial c at global route) and the aligner's packing word. The fresh
implementation gives +11.3 ps against release 1.1's +6.2 ps, which the
counter ECO had left in a fixed layout; what limits it is the reset's 600
ps outside the partition and the gate enables, whose clock arrives one gate
delay early.

Run 28: commit 8c23627 in a development folder
-----------------------------------------------

The partition of commit 8c23627 built from synthesis to its views in a
development folder, with the archived top read back on those views and
merged. Not a sign-off run: sign-off ran with ``--only`` (SIGNOFF PARTIAL),
and the own scripts were run by hand.

- Every input pin of the new view loads 1.73 fF or less (run 27:
  ``ing_i[156]`` 11.1 fF); repair buffered ``ing_i[156]`` 9 um from its pin.
- Top, ``--only electrical,slack,faults``: ``electrical`` and ``faults``
  pass but for the pending rows of run 27, under which nothing fails any
  more (``nothing fails under the pending row ...: remove the row``), so the
  rows leave ``signoff/pending``; ``slack`` passes with +65.1 / +4.2 ps.
- ``make flat-timing``: PASS, setup +57.8 ps, hold +4.2 ps at FF (the
  top's own ``in_data`` path; the reset into partition 1 no longer the
  worst).
- ``make top-check-die``: partition utilization 52.7%; ``make
  top-check-slvt``: top 6.7%, partition 17.5% (20,243 cells).
- Partition, ``--only electrical,slack``: PASS, setup +3.8 ps (the reset
  port into the decoder model's fill-bank gate enable), hold +12.0 ps.
  Setup fell from run 27's +11.3 ps; the reset's extra hold repair is the
  likely cause, not analysed further.

Run 29 is ``make signoff`` on 8a61e77, whose flow and constraints are
8c23627's.

Run 29: ``make signoff`` on a clean clone, the release run
-----------------------------------------------------------

Commit 8a61e77 (the partition flow and constraints of 8c23627), a clean
clone with an empty build folder, 20:36:55 to 22:17:42 (1 h 41 min),
nothing paused or run by hand. The partition's ``--release`` run started
when its recorded sign-off had passed, ``make handoff`` and ``make
check-handoff`` when the top had been read back, and the top's
``--release`` run after ``make signoff`` had ended (22:18 to 22:38), all
in the same clone::

   slice-build            pass
   check-lef              pass
   top-synth              pass
   top-build              pass
   slice-signoff          SIGNOFF PASS vsa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   top-signoff            SIGNOFF PASS lautoka_vsa: 31 passed; not applicable: antenna, rebuilt, record
   check-die              pass
   check-m7               pass
   check-slvt             pass
   check-views            pass
   flat-timing            pass
   clock-report           pass
   scan-shift-slice       pass
   scan-shift-top         pass
   four-state             pass
   counters-units         pass
   gating-bench           pass
   exit 0

   SIGNOFF PASS vsa_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels        (--release)
   SIGNOFF PASS lautoka_vsa: 32 passed; not applicable: antenna, rebuilt                      (--release)
   check_handoff: PASS

Both levels are signed off; run 29 is release 1.2. The three misses of run
27 are gone: the top's worst signal slew is release 1.1's 274.7 ps at
``eco_286/A1`` (``ing_i[156]``'s driver now sees the 3 fF pin limit), the
SLVT fault fails the check as it must (``faults`` 6 of 6), and flat timing
holds by +4.2 ps at FF (the top's own ``in_data[39]`` into the skid
buffer, as in release 1.0) with +57.8 ps of setup at SS. The top's
``frozen`` check reads 0 changes on ports, netlist, clock tree, logic,
placement and M1 to M9.

The partition repeats run 28, which built the same flow content in a
development folder: setup +3.8 ps, hold +12.0 ps, 52.7%, 20,243 placed
cells. Its worst setup path runs from the reset port (600 ps outside) into
the enable of the decoder model's fill-bank clock gate. The placement
stages' logs name no worst endpoint. After the clock tree it was this one
(+2.3 ps, ``4_1_cts.log``), and global route's repair left it at -9.2 ps
(``5_1_grt.log``: ``final ... -9.154 ... u_model/u_fill_gate/u_icg/ENA``);
routing and extraction then gave it +3.8 ps. The gate's clock pin sits at
leaf level, 131 ps ahead of the queue entry register from which the port
budget launches the reset, so the enable has that much less of the cycle.
Run 27 read +11.3 ps on another reset path. Whether the reset's extra hold
repair of 8c23627 took the difference was not analysed.

The macro clock lead after routing is 32.5 to 37.0 ps on every pair of
every partition (``make clock-report``), the partitions' utilization 52.7%
(``make top-check-die``) and the SLVT share 6.7% at the top and 17.5% in
the partition (``make top-check-slvt``). The block's timing model differs
from release 1.1's only at the 8 ``scan_out`` ports that leave a
partition's chain: -27.7 to +45.1 ps of clock to output at SS, -12.6 to
+26.7 ps at FF (``flow/handoff/compare_models.py``, run 23's hand-off
check against run 29's); every setup and hold figure is unchanged.

The tables are written by ``runs/release_figures.py table`` from the
excerpts in ``runs/figures``, which ``runs/release_figures.py excerpt``
took from run 23's and run 29's sign-off folders and routed netlists, in
the same way as run 27's.

.. table:: vsa_slice: Run 23 (d479617) against Run 29 (8a61e77)

   =================================  ===================================================================  ======================================================================
   Figure                             Run 23 (d479617)                                                     Run 29 (8a61e77)
   =================================  ===================================================================  ======================================================================
   Power on the workload (mW)         34.56                                                                20.83
     macros                           27.93                                                                16.73
     clock tree and gates             3.62                                                                 2.26
     flip-flops                       2.50                                                                 1.35
     combinational                    0.51                                                                 0.49
     leakage                          0.58                                                                 0.58
   Setup, func, SS (ps)               +6.2                                                                 +3.8
   Setup, shift, SS (ps)              +6590.7                                                              +6598.2
   Hold, func, FF (ps)                +15.4                                                                +12.0
   Hold, shift, FF (ps)               +15.4                                                                +12.0
   Worst signal slew, SS (ps)         268.3                                                                281.3
   Worst clock slew, TT (ps)          33.4                                                                 29.2
   IR drop, VDD (%)                   0.66                                                                 0.47
   IR drop, VSS (%)                   0.51                                                                 0.30
   Placed cells                       21,259                                                               20,243
   Clock gates                        66                                                                   82
   Synthesized cells                  16,953                                                               16,777
   Wire length (um)                   181,225                                                              180,261
   Utilization, sign-off's count (%)  53.0                                                                 52.7
   Worst path, setup func SS          rst_main_n to u_reader/beats_left_q[2]$_SDFFE_PN0P_                  rst_main_n to u_model/u_fill_gate/u_icg
   Worst path, setup shift SS         ing_o[139]$_DFF_P_ to ing_o[139]                                     ing_o[16]$_DFF_P_ to ing_o[16]
   Worst path, hold func FF           u_buffer/data[123]$_DFF_P_ to u_reader/previous_word_q[123]$_DFF_P_  u_queue/entry_value[1815]$_DFF_P_ to u_queue/entry_value[1118]$_DFF_P_
   Worst path, hold shift FF          u_buffer/data[123]$_DFF_P_ to u_reader/previous_word_q[123]$_DFF_P_  u_queue/entry_value[1815]$_DFF_P_ to u_queue/entry_value[1118]$_DFF_P_
   =================================  ===================================================================  ======================================================================

.. table:: lautoka_vsa: Run 23 (d479617) against Run 29 (8a61e77)

   =================================  =========================================================================  =========================================================================
   Figure                             Run 23 (d479617)                                                           Run 29 (8a61e77)
   =================================  =========================================================================  =========================================================================
   Power on the workload (mW)         284.12                                                                     174.30
     macros                           276.49                                                                     166.67
     clock tree and gates             2.90                                                                       2.90
     flip-flops                       3.79                                                                       3.79
     combinational                    0.94                                                                       0.94
     leakage                          0.08                                                                       0.08
   Setup, func, SS (ps)               +65.1                                                                      +65.1
   Setup, shift, SS (ps)              +3597.5                                                                    +3597.5
   Hold, func, FF (ps)                +4.2                                                                       +4.2
   Hold, shift, FF (ps)               +4.2                                                                       +4.2
   Worst signal slew, SS (ps)         274.7                                                                      274.7
   Worst clock slew, TT (ps)          49.1                                                                       49.1
   IR drop, VDD (%)                   1.29                                                                       0.78
   IR drop, VSS (%)                   1.95                                                                       1.18
   Placed cells                       35,470                                                                     35,470
   Clock gates                        602                                                                        730
   Synthesized cells                  30,395                                                                     30,395
   Wire length (um)                   352,248                                                                    352,248
   Utilization, sign-off's count (%)  80.3                                                                       80.3
   Worst path, setup func SS          u_pps_parser.slice_width[0]$_DFF_P_ to u_pps_parser.drain_low[15]$_DFF_P_  u_pps_parser.slice_width[0]$_DFF_P_ to u_pps_parser.drain_low[15]$_DFF_P_
   Worst path, setup shift SS         rst_main_n to in_ready                                                     rst_main_n to in_ready
   Worst path, hold func FF           in_data[39] to u_ingress_skid.out_data[39]$_DFF_P_                         in_data[39] to u_ingress_skid.out_data[39]$_DFF_P_
   Worst path, hold shift FF          in_data[39] to u_ingress_skid.out_data[39]$_DFF_P_                         in_data[39] to u_ingress_skid.out_data[39]$_DFF_P_
   =================================  =========================================================================  =========================================================================

Run 30: directed tests for the surviving mutants
------------------------------------------------

Run 29's mutant check left one survivor in the partition's draw and six in
the top's. Commit 0b6391a adds two extra benches: ``vsa_slice_fill_tb``
(``tests/mutants``) carries one partition's decoder model fill to 2^24 bits
with 1,024 admitted 2,048-byte chunks and no drain, then drains it in one
slice row, against an unbounded model of the fill; ``vsa_directed_tb``
cuts a frame in the same word in which a slice 0 chunk starts and then
reserves every free word of slice 0 (``+test=cut_then_full_buffer``), and
puts a nonconforming chunk in each of the 64 descriptor entries of slice 4
(``+test=result_sweep``). Sign-off ran with ``--only bench,mutants`` and an
``--out`` of its own on 0b6391a (SIGNOFF PARTIAL, not a sign-off run)::

   vsa_slice    PASS  mutants  all: 96.7 % -> 100 %, 30 of 30 caught; control: 20 of 20      (8 min 22 s)
   lautoka_vsa  PASS  mutants  all: 27 of 30 caught (1 proved equivalent, 1 set aside);
                               control: 85 % -> 100 %, 20 of 20 caught                        (19 min 10 s)

The new benches catch slice 27 (``fill_range``), top 100
(``cut_then_full_buffer``) and top 103 and 107 (``result_sweep``). Top 1,
16 and 26 survive; the specification (Verification) gives the reasons. Extra
benches do not count at a release, so sign-off reads 93.3% and 90.0% for
the partition and 86.7% and 80.0% for the top from the locked bench alone,
above the 85% and 70% bars. The fill test also showed that the
specification's model had no limit on ``F`` while the RTL saturates it at
2^24 - 1; the specification now states the limit, which changes no result.
