Top run 15: frozen outline and the sign-off classes
===================================================

Run 15 is the first top on the outline frozen at RTL freeze: a 461.184 x
221.8 um die with 92.8 x 99.9 um partitions. It was built from synthesis to
detailed route on the tree database's views of partition run 13 and
finished, through the ECO stage, on the routed views of partition run 14,
whose pins and abstract are the same.

Each open class of run 12's sign-off was fixed at its cause.

Signal slew
-----------

Run 12 read 84 pins over the 320 ps limit at SS (worst 379 ps). Sixty of them
were D pins of the egress FIFO's rows on write-data bits 46, 59 and 62. Each
bit of ``even_data`` and ``odd_data`` drives 32 rows. Global placement kept
each bit's rows together but left the placer's buffer at the data mux, up to
90 um away, so one BUFx6f drove the whole trunk and all 32 rows at its far
end: 239 ps in the placement estimate, 354 ps routed.

``egress_tree.tcl``, run after the chains are stitched, removes those
buffers, splits each bit's rows into groups of eight by their placed
location with a BUFx2 at each group's centre, and adds a BUFx4f halfway
along a trunk over 30 um. Repair now keeps 20% below the limit
(``SLEW_MARGIN`` 20), as in the partition. On run 12's placement with global
route parasitics, the worst row D pin went from 278.5 to 51.1 ps and the
FIFO's pins over 256 ps from 107 to none::

   Egress tree: 132 write-data nets to 4224 row flip-flops, 123 placement
   buffers removed, 528 group buffers and 82 trunk buffers inserted

Port buffer
-----------

``scan_in[10]`` drove its first scan flip-flop from the pin. The flow buffers
ports before global placement, and the top's own chains 8 to 11 are stitched
after it, so their inputs had no load when ports were buffered. The
stitching step now puts a buffer at the pin of each chain input that meets
a flip-flop (``Scan: 4 chain inputs buffered at their pins``).

Clock slew
----------

Four clock pins read up to 109.9 ps at TT against 60 ps. The top's registers
between the partitions had one root for each half of the channels, and one
leaf buffer of the east root drove the reset pipes beside partitions 2 and 6
and those beside partitions 3 and 7, 100 um apart::

   clkbuf_3_4_0_clk_main_east_channel  at x 385.9 um
     u_rst_slice2_pipe.stage[0]        at x 285.9 um
     u_rst_slice3_pipe.stage[0]        at x 394.6 um

Each partition column now has its own channel root (309, 4, 4 and 138 sinks
in run 15), balanced with the other groups.

Static IR drop
--------------

Run 12 dropped 2.47% (VDD) and 2.52% (VSS) against the top's 2%. The worst
nodes were the partitions' own: the analysis sees each partition as its
abstract and draws its whole current (49.5 mA a rail) at its middle, and the
partitions farthest from a bump dropped most (17.3 mV at ``u_slice3``,
5.6 mV at ``u_slice1``). The current crosses the top's M9 and M8 mesh
sideways to reach that point.

A trial with the flow's own drop analysis on run 12's floorplan, with the
partitions at 34.7 mW and the same bump feed points, compared grids:

.. table::

   =====================================================  ===========  ===========
   Grid                                                   VDD          VSS
   =====================================================  ===========  ===========
   Run 12: M8 every 10.8 um, M7 pair in every second gap  17.3 mV      17.6 mV
   M7 pair in every gap                                   15.6 mV      --
   M7 pair in every gap, M8 every 5.4 um                  11.7 mV      11.0 mV
   The same with 3.2 um M9 straps                         10.5 mV      --
   =====================================================  ===========  ===========

The third grid is adopted. The wider M9 straps gained little and would need
their spacing checked against the deck, so they were left out.

Partition abstract
------------------

Both kinds of partition view now stretch every obstruction to the outline
(``abstract_outline.py``), so the tree database's LEF and the routed one are
the same and the top is routed on the final geometry.

Run
---

The top started from synthesis on partition run 13's tree views. Global
placement, the chains and the egress tree gave 165 balancing delay buffers
at the tree (partition insertion delay 195.2 ps). Global route had no
overflow (16.0% of the resources, M3 the busiest at 22.1%), repaired 85 slew
violations and found no setup violation; 246 hold endpoints took 383
buffers. Detailed route on eight threads took 2 h 37 min::

   Number of violations = 18640 / 3332 / 2426 / 119 / 10 / 0

Run 12 had taken 2 h 0 min (17,965 / 3,089 / 2,024 / 127 / 1 / 1 / 0).

Sign-off before the ECO stage
-----------------------------

The ECO stage (extraction, repair, incremental route) was started on the
routed database with the routed partition's views. Its extraction read 5
slew violations and FF hold at +5.9 ps (without derates), and it inserted 97
hold buffers and resized 29 cells, touching 264 nets. Its detailed route
left 1,122 markers after the first pass, 435 after the second and 424 after
the third, about 95 minutes in, and was stopped with the session, so the
ECO's database is not signed off. The ECO's incremental route at the top does
not converge as the partition's did (130, 38, 0 in nine minutes).

The same routed database was finished without the ECO (final report and GDS
on the routed partition's views) and given the whole ``signoff run``
(``build/signoff_top15_plain``, not recorded). Its drc, faults and goals had
not finished when this record was written; every other check passed but
these, against run 12:

.. table::

   ===============================  ======================  ======================
   Sign-off item                    Run 12                  Run 15, before the ECO
   ===============================  ======================  ======================
   slack (36 items)                 pass, +32.8 / +5.5 ps   pass
   electrical slew, SS              84 pins, worst 379 ps   5 pins, worst 332.7 ps
   electrical port_buffers          scan_in[10]             pass
   clocks slew, TT                  4 pins, worst 109.9 ps  1 pin, 64.5 ps
   ir drop VDD / VSS                2.47% / 2.52%           1.29% / 1.95%
   macros lef/vsa_slice             12 differences          pass
   lvs gds/cells                    pass                    vsa_slice differs
   ===============================  ======================  ======================

The ECO stage found five slew violations on the routed database and
repaired them; whether they are the same five pins is not checked. The clock
pin is ``u_egress_merge.u_pps_store.g_entry[3].words[1][446]``, on the
gated tree of a PPS store entry (1,024 registers). Its second-level buffer
drives 15 loads spread over 59 x 43 um of the east column::

   clkbuf_2_2_0_u_egress_merge.u_pps_store.g_entry[3].entry_clk
     BUFx12f_ASAP7_75t_L at (433.9, 45.9) um, 15 loads, x 395.6 to 454.6, y 2.4 to 45.9

The tree builder's clustering limits only the leaves' diameter, so the
upper levels of the large gated trees are left wide.

The top's drop of 1.95% (VSS) and the partition's 0.51% add up to 2.46%, and
1.29% and 0.66% to 1.95% on VDD, within the 3% per rail.

GDS merge
---------

The lvs failure came from the flow's GDS merge, not from the layout. The
merge reads the top's DEF and then the partition's GDS into one layout. Both
hold generated vias of the same name (``VIA_VIA56_3_2_66_58``, ``VIA_VIA56``),
whose shapes differ, and the merge made one cell of each pair, so the
partition's vias drew four small M6 pieces of the top's enclosure (0.104 x
0.013 um at y = 98.64 um) that its own GDS does not have.
``merge_gds.py`` now streams the top again from its DEF with the kit's cells
and copies the partition's cell tree whole, so that clashing cells keep their
own shapes under new names; ``make top-final`` runs it after the flow's GDS
step. Compared layer by layer, the partition's tree in the new GDS equals its
own GDS, and the top's own shapes are unchanged (449,009). The sign-off lvs
check on the re-streamed GDS of the same database then passed::

   PASS  lvs          7 of 7 items passed, 244 s

.. image:: lautoka_vsa_run15_routed.png
   :width: 100%
