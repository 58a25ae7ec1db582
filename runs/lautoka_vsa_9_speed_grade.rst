Runs 31 and 32: the 855 ps speed grade of release 1.3
======================================================

Release 1.3 runs ``clk_main`` at 855 ps instead of 943 ps (specification,
Speed grade of release 1.3). These runs build both levels again from
synthesis at the new period, judge each change at the clock tree or at
global route, and measure the detailed route of a top built from synthesis,
which no run had done since release 1.0.

Run 31: both levels at 855 ps, trial
------------------------------------

The constraints of commit d7dbc7e without its 120 ps macro gate lead (the
flow still gave the macro gates 60 ps before the tree), on the partition
flow of release 1.2. Synthesis at 855 ps gave the partition the same netlist
as at 943 ps (16,781 cells, 3,779 um2), so the repairs after placement and
after the tree did all the work. The partition met 855 ps after the tree
and at global route::

   Clock tree: clk_main at the slow corner reaches 3964 registers from 232.8 to 274.3 ps, skew 41.5 ps
   worst slack max 34.75          (after the tree and its repair)
   worst slack max 6.50           (global route, u_aligner/u_data_gate enable)
   worst slack min 12.16

Global route had no overflow (33.5% of the resources) and 219,261 um of
wire. The two worst paths end at clock gate enables: the aligner's data gate
(+6.5 ps), whose clock pin leads the register that drives its enable by
148 ps, and the macro gate of ``u_ram_r1_h0`` (+8.3 ps), 120 ps ahead.
Before the tree the flow had given the macro gates 60 ps, half of that lead
(review row S3).

The top was first placed on run 29's partition views: +18.7 ps with ideal
clocks, the bookkeeping loop and the parser worst. Synthesized again on the
tree views of run 31's partition, it met setup after its tree by 0.0 ps
(repair stops at zero) and after global route by +0.05 ps, hold +10.0 ps::

   u_pps_parser.width_multiple[92]$_DFF_P_/D          0.05 (MET)
   u_pps_parser.drain_high[17]$_DFF_P_/D              3.05 (MET)
   u_egress_fifo.g_row[17].u_gate.u_icg/ENA           4.16 (MET)
   u_frame_bookkeeping.desc_credit[55]$_SDFFE_PN1P_/D 4.26 (MET)

Global route had no overflow (15.9%) and 427,781 um of wire. The top's own
registers are balanced to a target insertion of 527 ps, the partitions'
insertion from their views and the top's route to them.

Clock tree of the partition
---------------------------

Three trees were built from run 31's placed partition, each repaired as the
flow does. The stock tree builder, left to infer its buffers, used
``BUFx24`` alone, with 326 smaller buffers and inverters as dummy loads
for balance. Limiting it to ``BUFx4``, ``BUFx8`` and ``BUFx12f`` left out
the dummy loads; adding clusters of at most 30 registers within 20 um
(about one queue entry's 29 registers under its gate) took a further fifth
of the buffers. Power is OpenROAD's estimate at placement with the slow
corner's libraries and 10% input activity.

.. table:: Partition clock trees from run 31's placement

   ==============================  ================  ==================  ==================
   Figure                          Stock             BUFx4 to BUFx12f    The same, clusters
                                                                         of 30 in 20 um
   ==============================  ================  ==================  ==================
   BUFx24                          615               0                   0
   BUFx12f                         0                 68                  68
   BUFx8                           0                 738                 597
   BUFx4 and BUFx4f                80                121                 96
   Other buffers, inverters        246               0                   1
   Clock cell area                 301.8 um2         174.8 um2           148.1 um2
   Share of the core               3.4%              2.0%                1.7%
   Clock power (estimate)          4.15 mW           2.87 mW             2.21 mW
   Insertion at SS                 232.8 to 274.3    234.9 to 298.8      224.6 to 295.7
   Skew at SS                      41.5 ps           63.9 ps             71.1 ps
   Setup after the tree            +34.8 ps          +1.1 ps             +1.3 ps
   Setup at global route           +6.5 ps           --                  +2.6 ps
   ==============================  ================  ==================  ==================

The third tree halves the clock cells and takes a little over half of the
clock power at the same timing after global route, so the partition flow
uses it (``CTS_BUF_LIST``, ``CTS_CLUSTER_SIZE`` and
``CTS_CLUSTER_DIAMETER``). Its larger skew comes from the gated subtrees,
whose registers the builder balances only coarsely against the free ones.
The worst paths after the tree are the same two gate enables as in the
stock tree.

Run 32: the partition from synthesis on the committed flow
-----------------------------------------------------------

Commit d7dbc7e with the third tree. After the tree the partition met setup
by +5.5 ps and hold by +12.0 ps; the macros hang 32.9 to 36.4 ps ahead of
their registers::

   Clock tree: clk_main at the slow corner reaches 3964 registers from 234.6 to 293.0 ps, skew 58.4 ps
   Clock tree: clk_main at the fast corner reaches 3964 registers from 132.1 to 169.3 ps, skew 37.3 ps

At global route the aligner's data gate enable was 14.9 ps short on five
endpoints (-17.0 ps in all), which repair did not mend; hold was +12.05 ps,
and the route had 216,822 um of wire.

Detailed route took the slice from -14.9 ps to +15.0 ps, as in earlier
runs where routed parasitics read 20 to 45 ps better than global route's
estimate. The ECO stage on the routed database then read::

   ECO: before slow setup 15.0 ps, hold 27.4 ps
   ECO: before fast setup 180.3 ps, hold 6.8 ps
   ECO: 22 new or resized cells: 22 new buffers, 0 resized, 0 removed
   ECO: detailed route done in 1 runs, 44 nets routed again (828 s)
   ECO: after fast setup 180.4 ps, hold 11.9 ps

The routed partition holds 1,618 hold buffers (1,200 ``BUFx2`` and 418
``HB4xp67``) against run 29's 1,821, most on the chain and scan inputs,
which the flow repairs against an outside minimum of -5 ps, and at the
macro inputs. Its abstract equals release 1.2's (``make check-lef`` against
run 29's LEF: outline, 983 pins, 1,018 pin shapes and 12 obstructions
equal), so the partition keeps its pins and the top its floorplan.
