Slice run 4: detailed route at DESC_DEPTH 64
============================================

The partition at ``DESC_DEPTH`` = 64 reached global route with no overflow,
setup +10.5 ps and hold +10.0 ps, and went on into detailed route on four
threads. Each iteration took 20 to 45 minutes, against 50 minutes for the
whole route at ``DESC_DEPTH`` 32 (slice run 2). The run was stopped after
three and a half hours in its seventh iteration::

   [INFO DRT-0199]   Number of violations = 11172.
   [INFO DRT-0267] cpu time = 02:01:01, elapsed time = 00:30:27, memory = 8651.16 (MB), peak = 9506.24 (MB)
   [INFO DRT-0199]   Number of violations = 2869.
   [INFO DRT-0199]   Number of violations = 2238.
   [INFO DRT-0199]   Number of violations = 508.
   [INFO DRT-0199]   Number of violations = 248.
   [INFO DRT-0199]   Number of violations = 151.
   [INFO DRT-0199]   Number of violations = 141.

Cause
-----

The router's report after the fifth iteration placed 150 of 151 markers in
one 10 um column (x 40 to 50 um, y 10 to 40 um). Of the nets named in them,
181 belong to the descriptor queue and 86 are clock nets, such as the
clock-gated entry clocks ``clknet_0_u_queue/g_entry[32].entry_clk``. The
marker kinds at the start were pin-access kinds on the lower layers
(``eolKeepOut`` 2,139 and ``Recheck`` 1,462 on M2).

The cell area in 5 um bins of the tree database showed the cause. The
queue's 4,403 cells lie in x 20 to 70 um, y 0 to 50 um, and its centre bins
were full::

   bin (8,4) 103.1%   bin (9,4) 101.8%   bin (7,6) 100.5%   bin (8,5) 98.9%

Placement had held those bins at the 0.60 target. The clock gates and tree
buffers of the 64 entries and 360 hold buffers on the entry registers were
then added in the same area. The whole partition is 40% full, so there was
room around the queue that the placer did not use.

Fix
---

The placement target drops to 0.55, and every cell keeps one free site on
each side in global and detailed placement
(``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` and
``CELL_PAD_IN_SITES_DETAIL_PLACEMENT`` = 1). The floorplan, synthesis and
clock tree settings are unchanged.

.. table::

   ===========================  ==========================  ==========================
   Figure                       Run 4                       Run 7
   ===========================  ==========================  ==========================
   Densest 5 um bin             103.1% (tree database)      57.1% (placed database)
   Placed setup WNS             +40.3 ps                    +38.5 ps
   Setup WNS after the tree     +12.7 ps                    +6.4 ps
   Hold WNS after the tree      +10.0 ps                    +8.7 ps
   Macro clock lead             34.4 to 38.0 ps             33.8 to 35.2 ps
   Global-route overflow        0                           0
   ===========================  ==========================  ==========================

Detailed route of run 7
-----------------------

Run 7 went through the tree and global route as before. Global route had
no overflow at 27.3% of the resources (M2 40.8%), and repair there ended at
+0.4 ps setup and -38.9 ps hold on a scan input in the queue
(``u_queue/entry_value[662]``), which repair could not lift::

   final | 0 | 105 | 0 | +2.0% | -38.920 | -188.118 | u_queue/entry_value[662]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

With placement parasitics the same path has +47.4 ps, so the figure rests
on the global route's clock wires and is left to the routed extraction and
the ECO stage (``flow/common/eco_timing.tcl``).

Detailed route converged more slowly than at ``DESC_DEPTH`` 32, though
below run 4 at every iteration:

.. table::

   =========  ===========  ===========  =================
   Iteration  Run 4        Run 7        Run 7, minutes
   =========  ===========  ===========  =================
   0          11,172       9,594        34
   1          2,869        1,802        51
   2          2,238        1,384        43
   3          508          206          34
   4          248          53           19
   5          151          32           42
   6          141          24           24
   7          --           15           13
   8          --           15           11
   =========  ===========  ===========  =================

The router's report after iteration 5 lists 32 markers, 29 of them on queue
nets and 19 on clock nets, most within 5 um of (40, 27) um, where the clock
gates of the 64 descriptor entries stand together::

   violation type: Metal Spacing
   	srcs: net:u_queue/g_entry\[13\].entry_clk net:u_queue/g_entry\[29\].entry_clk
   	bbox = (40.1170, 26.6200) - (40.2110, 26.6440) on Layer M4

All 64 gates stand within 14 x 15 um (x 36.8 to 50.5 um, y 17.8 to
32.9 um), and 128 of the 384 nets of their trees carry the tree's
non-default rule (double spacing), so the entry clocks leave their gates
side by side before they fan out to their registers.
The next partition run places each entry's gate among its registers and
keeps the non-default rule to the trunk of the tree.

The route was still running when this record was written, so the partition
has no GDS, views or sign-off run at ``DESC_DEPTH`` 64 yet. Its utilization
after global route is 45.2% (22,439 cells, 3,240.7 um2, with the macros'
1,444.6 um2 over a 10,356 um2 core).
