Top runs 11 and 12: reset pipes and channel clock roots
=======================================================

Run 11 took the top from synthesis to global route with a reset pipe for
each partition (review row P3) on the views of partition run 10's clock
tree. Global route missed hold on 952 endpoints, and the cause was in the
clock tree. Run 12 starts from run 11's placement with the channel
registers on roots of their own. Synthesis and placement of both read the
tree views of partition run 7, whose pins are those of run 10; the tree and
later stages read run 10's. Both ran in their own build folders, with the
tree and global route on four threads and detailed route on eight.

Reset pipes
-----------

Synthesis keeps all 18 stages of the nine pipes (``u_rst_slice0_pipe`` to
``u_rst_slice7_pipe`` and ``u_rst_egress_pipe``), and each pipe is placed
beside its partition's reset pin in the central channel. The top has 30,307
cells after synthesis. Run 11's global route had no setup miss on a reset
path (worst +1.1 ps on ``u_frame_bookkeeping.word_credit[55]``, against
-24.0 ps from the merged pipe in run 9).

Hold at global route of run 11
------------------------------

After the tree, hold repair needed 2,813 buffers on 1,352 endpoints (run 9:
1,704 on 1,008). With global-route parasitics, 952 endpoints missed again,
and repair stopped at -49.1 ps::

        0 |  0 |   0 | 0 | +0.0% | -96.546 | -22639.680 | u_ingress_skid.out_data[35]$_DFF_P_/D
    final |  0 |  59 | 0 | +0.2% | -49.084 |  -2644.602 | u_egress_merge.ing_q[244]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst paths ran from the ingress ports and from the partitions into
the egress merge. On both, the capturing register's clock came through a
leaf stage of about 150 ps at the fast corner::

   328.0 ^ clkbuf_2_0__f_clk_main_east_south_net3362/Y (BUFx12f_ASAP7_75t_L)
   484.4 ^ clkbuf_leaf_34_clk_main_east_south_net3362/Y (BUFx8_ASAP7_75t_L)

The east_south quarter's root sat in the east column, but its first tree
buffers stood at x = 349 um, in the middle of the partitions, because the
quarter also held the reset pipes of partitions 2 and 3 at x = 286 and 396
um. 375 of the top's clock sinks lie between the partitions (252 of
``u_frame_bookkeeping``, 38 of ``u_chunk_splitter``, 65 of the egress side,
and the 18 pipe and 2 main synchronizer stages). The quarter trees
therefore ran wires of 100 um and more to their leaves, which the balance
step levelled at the slow corner. Wire delay scales little between corners
while the partitions' cell-bound insertion scales with them, so at the fast
corner the top's registers were clocked up to 200 ps after the partitions'
and after the ports' reference.

Fix in run 12
-------------

``clock.tcl`` puts every register placed within the partitions' span on a
root for its half of the channels (``west_channel``, ``east_channel``), and
``post_cts.tcl`` balances those two groups with the rest. The placement is
run 11's.

.. table::

   ==================================  ==================  ==================
   Figure                              Run 11              Run 12
   ==================================  ==================  ==================
   east_south quarter before balance   579.1 ps            435.3 ps
   Balance target (slow corner)        579.1 ps            531.7 ps
   Delay buffers                       256                 125
   Hold endpoints / buffers, tree      1,352 / 2,813       1,128 / 1,663
   Setup after the tree                +0.6 ps             no violation
   Global route usage, overflow        14.36%, 0           14.24%, 0
   Setup at global route               +1.1 ps             no violation
   Hold endpoints at global route      952, -96.5 ps       219, -39.2 ps
   Hold after repair, buffers          -49.1 ps            +10.0 ps, 248
   ==================================  ==================  ==================

Run 11's detailed route was stopped in its first iteration once run 12 had
reached global route.

Detailed route and sign-off of run 12
-------------------------------------

Detailed route on eight threads took 2 h 0 min and ended with no markers:

.. table::

   =========  =======  =========
   Iteration  Markers  Minutes
   =========  =======  =========
   0          17,965   24
   1          3,089    37
   2          2,024    28
   3          127      19
   4          1        7
   5, 6       1, 0     under 1
   =========  =======  =========

The final stage merged the routed partition's GDS and ran on the routed
partition's views. The first whole ``signoff run`` (``--record``,
``build/signoff_top12``) passed 24 checks, among them slack, routing, drc,
lvs, equiv, rtl, gatesim, bench, coverage and mutants, and failed six::

   PASS  slack        36 of 36 items passed
   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 84 pins over; worst _42428_/Y 0.3788 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[10]
   FAIL  clocks       20 of 22 items passed
           fail slew/func/TT: 109.9 ps (at most 60), u_rst_slice2_pipe.stage[0]$_DFF_PN0_/CLK; 4 of 11429 pins over
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.4699 % (at most 2), 17.3 mV at u_slice3 (400.644, 59.843)
   FAIL  macros       6 of 7 items passed
           fail lef/vsa_slice: 12 differences from the LEF that the layout was made with
   figures: ... setup_slack_ns=0.032783 hold_slack_ns=0.005476 timed_endpoints=53124 power_mw=284.79

Crossings failed because the configuration listed none of the 4,991
crossings; they are now listed after the specification's crossing kinds,
and ``--only crossings`` passes. Faults failed because the die and SLVT
checks now read the routed partition, which the check's clean copies lacked;
the entries name it under ``needs``, and ``--only faults`` passes. The other
four stand in ``signoff/pending`` with their figures and causes:

* Signal slew: the top repairs slew with no margin, and extraction after
  routing reads the egress FIFO's write-data nets, which fan out to all 64
  rows, above the limit. The partition keeps 20% below the limit and passes.
* Clock slew: the new channel roots drive the reset pipes and bookkeeping
  registers along the central channel over long wires.
* IR drop: the worst points lie inside partitions 2 and 3, which alone drop
  under 1%; the top's bumps and straps together with the partitions' own
  grid exceed 2%.
* Partition LEF: the top was routed on the LEF from the partition's tree
  database, whose whole-block obstruction ends at y = 106.943 um, while the
  routed partition's ends at 107.474 um. Both leave the top 0.5 to 1 um of
  the 108 um outline unobstructed; drc passed on the 236 of 1,176 windows
  of the merged GDS that it sampled.

The second whole run, with the crossings listed, the faults' databases
named and the pending list in place (``build/signoff_top12b``, commit
bd2b330), ended::

   SIGNOFF OPEN lautoka_vsa (not signed off): 26 passed; open: macros, ir, clocks, electrical

No ECO stage ran on the routed top. The stage in ``flow/common/eco_timing.tcl``
failed its trial on the partition (its router reported 740,899 markers after
the first pass), and timing passes without it.
