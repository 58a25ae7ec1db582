Top runs 8 and 9: scan, the clock tree and global route
=======================================================

The top was rebuilt from synthesis on the partition's views from its clock
tree database (``make slice-tree-views``), with the floorplan, scan and
clock changes below, and taken through global route (run 8). Its worst
paths led to an RTL change, and run 9 repeats the flow on the new RTL. Both
ran on four threads in their own build folders.

Partition views
---------------

The first clock tree on the placed partition's views stopped balancing with
the partitions' clock pins at 1,447 ps::

   Balance: partitions (8 pins) at 1447.0 ps, 1447.0 ps after 0 delay buffers, target 1447.0 ps

The placed views model the partition's whole unbuilt clock net as the pin's
load, 1,097.7 fF, which the top's trunk buffers could not drive. The views
written from the partition's clock tree database give 14.3 fF and an
insertion delay of 158.8 ps at the slow corner (195.7 ps with the tree's
own estimate), and the top builds its tree on them until the routed
partition's views exist.

Floorplan
---------

The east column was widened as the review table's row P2 describes. The
die is 489.984 x 238 um (aspect 2.06, a whole number of M7 tracks), the
west column 13.9 um and the east column 38.3 um. After placement the cell
area is 37.6% of the west column and 48% of the east column, and
``tests/check_die.tcl`` passes (channels 11.84 to 11.89 um).

Scan
----

The scan shift check found that the top had no scan: its 11,405 flip-flops
were plain and ``scan_in[11:8]`` drove nothing. The swap in the floorplan
hook then broke the constraints written after the floorplan::

   set_max_delay -ignore_clock_latency\
       -from \
       -to [get_clocks {clk_main}] 943.0000
   [ERROR STA-0562] get_clocks -to is not a known keyword or flag.

The timer drops the registers of an exception when their instances are
replaced, and writes an empty ``-from``. The swap now runs in a step of its
own right after synthesis, on the database alone, and the next stage reads
the synthesis constraints, which name the registers, against the new
cells. Eight stages with an asynchronous clear have no scan twin and stay
off the chains.

Clock tree
----------

The first tree (clock gates hung among the registers of each quarter) gave
9,792 hold endpoints and stopped with hold repair out of buffers::

   0 |  0 |    0 | 0 | +0.0% | -113.007 | -14732.933 | u_egress_merge.u_pps_store.g_entry[2].words[0][145]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 8420 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The tree builder builds each gated net on its own and does not balance it
against the free registers, and the chains hopped between gated branches
at almost every step. Three changes followed:

* the free registers and the clock gates of each quarter hang on separate
  roots, and after the tree every gated branch and every quarter is brought
  to the latest mean arrival by a chain of ``BUFx2`` ahead of its gate or
  root (78 groups, 108 delay buffers, all within 497 to 532 ps);
* the chains are stitched clock branch by clock branch;
* the top's hold margin is 10 ps, as the partition's.

.. table::

   ==========================  ==============  ==============  ==============
   Figure                      First tree      Run 8           Run 9
   ==========================  ==============  ==============  ==============
   Hold endpoints at the tree  9,792           1,246           1,008
   Hold buffers at the tree    8,420 (stop)    1,970           1,704
   Worst hold after repair     -53.8 ps        +10.0 ps        +10.0 ps
   Setup after repair          --              --              +0.3 ps
   ==========================  ==============  ==============  ==============

Global route
------------

Run 8 routed globally with no overflow, at 14.4% of the resources (M3 the
fullest at 20.5%). Repair at global route added 1,397 hold buffers and left
setup at -41.4 ps on ten endpoints::

   final | 2 | 183 | 12 | 1 | 18 | +0.0% | -41.364 | -41.4 | -283.9 | 10 | u_egress_merge.marker_commit$_SDFFE_PN0P_/D

Every one of the worst paths starts at the main reset synchronizer::

   601.41 ^ u_rst_main_sync.stage[1]$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_SL)
   ...
   929.90 v place2536/Y (BUFx12f_ASAP7_75t_SL)
  1016.71 v _43581_/Y (AND3x4_ASAP7_75t_SL)
   ...
  1351.61 v u_egress_merge.marker_commit$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)

The reset crosses 450 um in three buffers (260 ps) before 15 levels of the
merge's logic. The fix, the egress reset pipe, is row P3 of the review
table, and run 9 is built with it.

Run 9: the egress reset pipe
----------------------------

Run 9 is the same flow on the RTL with the egress reset pipe. Synthesis
merges the rows' and the egress side's equal pipes into one, which placement
puts on the east side. Global route again had no overflow (14.3% of the
resources, M3 20.6%). The merge's paths from the reset are gone from the
worst list, and the worst setup paths now end at the partitions' reset
pins in the west columns::

   final | 2 | 47 | 5 | 0 | 2 | +0.0% | -23.955 | -24.0 | -94.2 | 4 | u_slice5/rst_main_n

Hold repair at global route added 573 buffers (345 endpoints) and ended at
+10.0 ps. The four paths that miss setup run from the merged pipe to
``u_slice4`` and ``u_slice5``; a place for the pipe between the egress side
and the western partitions is the next step.

Detailed route of run 9 started on eight threads. The first iteration took
34 minutes and left 18,216 markers, mostly pin access on M2 and M3
(``Recheck``, ``eolKeepOut``, ``Short``), against 18,426 for run 8 on four
threads in 65 minutes. The next two iterations took 43 and 31 minutes and
left 3,146 and 2,439 markers. The route had not finished when this record
was written.

.. table::

   =========================  ============  ============
   Figure                     Run 8         Run 9
   =========================  ============  ============
   Setup after global route   -41.4 ps      -24.0 ps
   Endpoints missing setup    10            4
   Hold after global route    +10.0 ps      +10.0 ps
   Hold buffers at the tree   1,970         1,704
   Hold buffers at route      1,397         573
   Overflow                   0             0
   Router markers, first      18,426        18,216
   iteration
   Router markers, third      --            2,439
   iteration
   =========================  ============  ============

The placed top of run 9 is in ``runs/lautoka_vsa_run9_placed.png``.

Checks on the databases of run 9
--------------------------------

The early sign-off of the placed top, on the partition's tree views,
passed every check it makes::

   PASS  placement    2 of 2 items passed, 9 s
   PASS  exceptions   3 of 3 items passed, 57 s
   PASS  constrained  19 of 19 items passed, 57 s
   PASS  sdc          22 of 22 items passed, 57 s
   figures: timed_endpoints=53060 exceptions=38 excepted_endpoints=650 max_delays_ns=10.943

The project's own scripts ran on the top's clock tree database with the
partition's clock tree database in every copy, both with parasitics
estimated from placement. These are development figures (``make
flat-timing clock-report TIMING_DEVELOPMENT=1``), not the routed levels.

``make scan-shift-top`` (flat, 212,745 cells) passed: chains 0 to 7 have
3,964 flip-flops, chain 8 has 5,565 in 12 clock branches, chain 9 5,566 in
66, chain 10 181 (``clk_sink``) and chain 11 93 (``clk_ring``). All 43,117
scan flip-flops are on one chain each, and the eight flip-flops with an
asynchronous clear are listed as excluded.

The clock report, at the slow corner without derates:

.. table::

   ==============================  =========  ======  ======  ======  =====
   Sinks                           Registers  Min     Max     Mean    Skew
   ==============================  =========  ======  ======  ======  =====
   Top registers                   11,135     489.5   538.7   512.0   49.2
   Top registers on partition      677        509.3   538.7   523.3   29.4
   paths
   Each partition, own clock pin   3,964      194.0   235.1   209.2   41.1
   Flat, top and partitions        42,847     489.5   562.7   530.0   73.2
   ==============================  =========  ======  ======  ======  =====

The macro clock pins lead the registers that drive them by 32.2 to 33.6 ps
in every partition. The top's registers that trade data with the
partitions arrive 13 ps ahead of the partitions' own registers on average.
In the first tree of run 8, before the gated branches were balanced, the
top's registers spread over 336 ps.

Flat timing failed at the slow corner in functional mode, with hold met at
both corners in both modes::

   func   slow   clk_main       -54.3   -11608.4       22.4        0.0
   func   fast   clk_main       191.0        0.0        8.2        0.0
   func   slow  setup     -54.3 clk_main  u_rst_egress_pipe.stage[1]$_DFF_PN0_/QN -> u_slice4/u_model/fill_q[21]$_SDFF_PP0_/D

The merged reset pipe drives the partitions' reset inputs from the east
side, and in the western partitions the reset then runs through the
partition's own logic. The top's timing against the partition's views saw
only -24 ps at the pins. Row P3 of the review table stays open for it.

Keeping the pipes apart through synthesis was tried and not finished. The
top is synthesized flat, and the flat front end inlines the pipes, so
``SYNTH_KEEP_MODULES = vsa_reset_pipe`` stops with ``No such module``. With
hierarchical elaboration the copies become
``vsa_reset_pipe$lautoka_vsa.u_rst_row0_pipe`` and so on, and those names did
not survive the flow's variable handling in one trial.
