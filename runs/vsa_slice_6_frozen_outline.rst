Partition runs 13 and 14: frozen outline
========================================

Runs 13 and 14 put the partition on the outline frozen at RTL freeze: a
92.8 x 99.9 um die with a 90.612 x 97.74 um core (specification, "Partition
outline"). Both start from the synthesis of run 10, which the RTL freeze left
unchanged, and share one placement. They differ only in where the tree step
hangs the macro pairs. The hold margin rises from 10 to 16 ps, because flat
timing reads hold inside a partition 4 to 6 ps worse than the partition alone
and run 10 had +2.7 ps.

Macro clock lead
----------------

In run 10 the clock report measured the h1 pairs 25.9 ps ahead of the
registers that drive them after routing, against 34.5 ps estimated at the
tree, while the h0 pairs kept their 34.2 ps. The h1 buffer hung on a
first-level tree net whose nearest pin lay about 90 um from the channel head
(h0: 53 um)::

   macro_clkbuf_h1 BUFx8_ASAP7_75t_L at (74.5, 105.6) on clknet_1_0__leaf_clk_main
      nearest pin: clkbuf_leaf_16_clk_main at (40.1, 50.8)

The routed wire of that long connection came out slower than its placement
estimate. ``cts_post.tcl`` now tries the tree nets with a pin within 25 um of
the channel head first, and the others only when none of those brings the
pair within 3 ps of the target.

Run 13 aimed at 38 ps, to leave room for a loss like run 10's. Its pairs
found near nets and routing added time instead of taking it: estimated 36.3
to 38.3 ps, routed 38.9 to 39.8 ps (the routed partition alone at SS,
without derates), too near the window's upper end. Run 14 aims at the middle
of the window (35 ps).

.. table::

   =======================  ===============  ===============  ===============
   Macro clock lead (ps)    Run 10           Run 13           Run 14
   =======================  ===============  ===============  ===============
   Target at the tree       35               38               35
   Estimated at the tree    33.8 to 35.3     36.3 to 38.3     34.8 to 37.6
   Routed, partition alone  --               38.9 to 39.8     36.1 to 38.2
   =======================  ===============  ===============  ===============

The figure that counts is the flat clock report on the routed top; it is
given in the top's record.

ECO stage
---------

Run 14 is the first partition finished through the routed-database ECO in
place of the fill step. Extraction read FF hold at +3.6 ps, under the 16 ps
margin, so the ECO inserted 176 hold buffers, routed 351 nets again to no
markers in one router run, and left FF hold at +15.4 ps and SS setup at
+29.2 ps (its own extraction, without derates). It took 10 minutes.

Results
-------

.. table::

   ============================  =====================  =====================
   Figure                        Run 13                 Run 14
   ============================  =====================  =====================
   Setup / hold after the tree   +2.4 / +15.5 ps        +1.3 / +14.4 ps
   Register skew, SS / FF        47.1 / 34.9 ps         46.9 / 34.4 ps
   Global route usage            33.11%, no overflow    33.13%, no overflow
   Hold buffers at global route  195                    165
   Router markers, iterations    5,545, 668, 467, 4,    5,630, 639, 306, 6,
                                 1, 1, 0                1, 1, 0
   Detailed route time           16 min, 8 threads      15 min, 8 threads
   ECO hold buffers              --                     176
   Routed utilization            --                     52.9%
   ============================  =====================  =====================

Run 14's whole ``signoff run`` with ``--record`` (``build/signoff_slice14``)
passed::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD 0.66286 % (at most 1), 4.64 mV at macro_clkbuf_h0
         drop/VSS 0.50814 % (at most 1), 3.56 mV at u_buffer/u_ram_r0_h1/u_macro
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   figures: die_area_um2=9270.7 core_area_um2=8856.4 cell_area_um2=3198.8
            power_mw=34.558 setup_slack_ns=0.027285 hold_slack_ns=0.01541
   SIGNOFF PASS vsa_slice: 28 passed

The partition's static drop is 0.66% on VDD and 0.51% on VSS against its 1%
share, so 2.3% of the 3% per rail is left to the top.

Run 13's own sign-off run was stopped. Two make runs had been started on the
same build folder at once, and their stamp checks raced and started a second
synthesis, which was stopped, but not before it had truncated the
synthesized netlist that sign-off reads. The netlist was restored from a
copy of run 10's synthesis, and run 14 was signed off on it.

.. image:: vsa_slice_run14_routed.png
   :width: 50%
