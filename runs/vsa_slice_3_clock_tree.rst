Slice run 3: macro clock lead and clock skew
=============================================

The first clock tree of the partition (``DESC_DEPTH`` = 32) clocked one macro
outside the 30 to 40 ps lead that the clocking section of the specification
asks for, and ``report_clock_skew`` gave a skew of 168 ps that did not match
the tree. Both were traced on the placed database and fixed in
``flow/vsa_slice/cts_post.tcl``.

Macro clock lead
----------------

The hook hung each macro pair on the tree net whose buffer put the pair's
mean register arrival 30 to 40 ps behind the macros, measured once before the
buffer was connected. Two effects were missed. The macro buffer loads the
tree net that it hangs on, so the registers below that net arrive later
(4.4 ps for half 1, on ``clknet_2_3_0_clk_main_regs``). Repair and
legalization then moved the registers of half 0 by another 1.4 ps. The hook
stopped at the first net inside the window, which for half 0 was at its edge::

   Clock tree: u_buffer/u_ram_r0_h0/u_macro on clknet_leaf_3_clk_main, 207.2 ps, 38.2 ps ahead of its registers at 245.4 ps
   Clock tree: u_buffer/u_ram_r1_h0/u_macro on clknet_leaf_3_clk_main, 205.4 ps, 40.0 ps ahead of its registers at 245.4 ps
   [WARNING FLW-0912] Macro u_buffer/u_ram_r0_h1/u_macro is clocked 29.8 ps ahead, outside 30.0 to 40.0 ps.

The hook now measures each macro against its own registers with the buffer
connected. A first version tried the twelve nets nearest an estimate of the
arrival (30 ps for the buffer, 0.2 ps/um of wire) with three buffer sizes. At
``DESC_DEPTH`` = 64 it left half 1 at 28.3 and 29.9 ps, because the wire from
a tree net to the channel head adds 20 to 70 ps and the estimate ranked the
useful nets low. The hook now tries every tree net early enough to be of
use with the tree's BUFx24, then the three that clock the pair least beyond
35 ps with seven smaller buffers, and keeps the place that puts both macros
nearest 35 ps (52 places for half 1, about four minutes). After repair it
measures again and hangs a pair once more, with a hold repair, if the pair
has left the window.

Clock skew
----------

``report_clock_skew`` pairs the latest register with the clock pin of a clock
gate, which the tree builder hangs near the root::

    252.33 source latency u_buffer/data_valid$_SDFF_PN0_/CLK ^
   -114.22 target latency u_reader/u_previous_gate/u_icg/CLK ^
    168.11 setup skew

The 34 gates are reached at 118 to 145 ps at the slow corner and the 2,934
registers at 205 to 241 ps, so the 168 ps is the lead of the gates, which only
shortens the enable paths into them (worst enable slack stayed positive). The
hook now prints the register skew as sign-off measures it, without gates and
macros, at both corners.

Results
-------

Placed database of the first trial, estimated parasitics, slow corner.

.. table::

   ================================  =============================  =============================
   Figure                            Before                         After
   ================================  =============================  =============================
   Lead of r0_h0, r1_h0 (ps)         39.6, 41.3                     31.9, 33.2
   Lead of r0_h1, r1_h1 (ps)         34.1, 35.8                     34.6, 35.7
   Hold buffers inserted             1,415                          1,374
   Worst setup, hold (ps)            +24.3, +5.8                    +22.4, +6.0
   Skew reported                     168.1 (register to gate)       35.5 slow, 30.8 fast
   Sign-off ``clock_skew_ns``        32.3 ps, routed                not routed with this tree
   ================================  =============================  =============================

No hold buffer sits on a macro input in either tree: 878 of them are on scan
inputs and 424 on data inputs, mostly between the chain input pins and their
edge registers. The tree from this hook was routed only as part of the
``DESC_DEPTH`` = 64 run (run 4), where its routed figures are recorded.
