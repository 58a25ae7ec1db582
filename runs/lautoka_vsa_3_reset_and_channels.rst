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
