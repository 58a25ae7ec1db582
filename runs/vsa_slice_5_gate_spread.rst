Partition run 10: queue clock gates spread
==========================================

Run 10 is the first partition at ``DESC_DEPTH`` 64 to reach GDS. It starts
from the placement of run 7 and changes only the clock tree and global
route settings. The flow is that of commit 0a15865.

Cause
-----

Run 7's router stalled at 15 markers, all where the 64 entry gates of the
descriptor queue stood within 14 x 15 um. The tree database showed why. The
tree builder moves each clock gate to the middle of its registers and puts a
root buffer beside it, and every entry's 29 registers are spread over the
whole queue (about 40 x 40 um), because the queue's read multiplexers pull
bit k of all 64 entries together. All 64 gates and their 64 root buffers
(BUFx24) therefore landed on the same spot, with double-spaced root nets::

   u_queue/g_entry\[0\].u_gate/u_icg    at 47.9 22.4
     clkbuf_0_u_queue\/g_entry\[0\].entry_clk  BUFx24_ASAP7_75t_L  47.7 24.3  ndr
       clkbuf_2_3__f_u_queue\/g_entry\[0\].entry_clk  BUFx24_ASAP7_75t_L  48.7 36.5

Fix
---

``cts_post.tcl`` now moves each entry gate and its root buffer to a point of
an 8 x 8 grid laid over the middle three quarters of the queue's registers
(x 29.2 to 60.3 um, y 9.7 to 44.0 um), in the order of the registers'
middle, and legalizes. It also takes the tree's non-default rule off the 128
entry clock nets that had it; the trunk keeps its rule. Global route now
plans M2 at 0.45 and M3 at 0.35 (was 0.25), because the router's markers in
run 7 were pin-access markers on those layers. Detailed route runs on eight
threads (``SLICE_ROUTE_THREADS``).

Results
-------

.. table::

   ============================  ====================  =====================
   Figure                        Run 7                 Run 10
   ============================  ====================  =====================
   Setup WNS after the tree      +6.4 ps               +5.9 ps
   Hold WNS after the tree       +8.7 ps               +10.0 ps
   Register skew, slow corner    --                    47.2 ps (214 to 261)
   Macro clock lead              33.8 to 35.2 ps       33.8 to 35.3 ps
   Global route, M2 / all        40.8% / 27.3%         39.2% / 28.3%
   Setup / hold at global route  +0.4 / -38.9 ps       +6.6 / +10.0 ps
   Hold buffers at global route  105                   372
   Router markers, iterations    9,594 ... 15, 15      5,710, 687, 495, 8,
                                 (stalled)             2, 2, 0
   Detailed route time           about 5 h, 4 threads  14 min, 8 threads
   ============================  ====================  =====================

The whole ``signoff run`` of the partition (``build/signoff_slice10``) passed
every check but ``record``, which wants the row that ``--record`` writes::

   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   figures: ... cell_area_um2=3128.5 ... power_mw=34.661 period_ns=0.943
            setup_slack_ns=0.0017 hold_slack_ns=0.002716 timed_endpoints=17546

Setup (+1.7 ps) and hold (+2.7 ps) pass with little room. Flat timing of
the top can read hold inside a partition a few picoseconds worse than the
partition alone, so the flat run is where a miss would show first.

The routed partition holds 21,526 cells and the four macros, 4,614.5 um2
over the 10,356 um2 core (44.6%). A core of 8,874 um2 would give 52%, that
is about 90.6 x 98.0 um with the same aspect, or a die of about 92.8 x
100.1 um. That outline is recorded here and not adopted in this pass.

.. image:: vsa_slice_run10_routed.png
   :width: 50%
