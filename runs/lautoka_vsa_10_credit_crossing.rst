Runs 33 to 35: the CREDIT_INIT handshake, both levels at 855 ps
===============================================================

The credit link loaded its count from ``CREDIT_INIT``, a ``clk_main``
register, on every ``clk_sink`` edge of the sink reset, with no synchronizer
or qualifier, and the top's configuration declared the crossing static. A
ring write of ``CREDIT_INIT``, or the first ``clk_main`` edge of a main reset,
that lands within the crossing bound (755 ps) of the edge at which the sink
reset releases can leave each of the 16 bits old, new or metastable. The
link then starts from a count that the register never held: 0 hangs it, and
a count above the store's room overruns the store. RTL simulation samples
the crossing cleanly, so no testbench had shown it.

Commit 127928c passed the value by a toggle handshake: ``vsa_credit_offer``
holds an offered copy and toggles a request, the link takes the copy into a
sink copy after the request's synchronizer and returns the acknowledge, and
the main reset level that the egress FIFO already synchronizes into
``clk_sink`` sets the sink copy to 32. The new crossing testbench
(``tests/credit_cdc``, specification, Verification) models the port bit by
bit and failed on the RTL before the handshake (3a13442)::

   ERROR 88133.513 ns: write 0020 to 001f landing 320 ps before the release: the link sent 12 words, expected 32 or 31, a bitwise mix of the two
   ERROR 269649.923 ns: main reset of CREDIT_INIT 001f landing 320 ps before the release: the link sent 13 words, expected 31 or 32, a bitwise mix of the two
   BENCH FAIL credit_cdc: 3 of 272 cases, first: write 0020 to 001f landing 320 ps before the release

A third sweep, a main reset landing inside a write's handshake, failed on
127928c too (3 of 80 cases, counts of 49, 53, 40 and others). The main reset
set the offered copy to 32 at its first edge while a request could still be
taken, and the sink copy kept the mix for the two edges that the main reset
level needs to reach ``clk_sink``. Commit 2e9e5cc clears the request at once
and sets the offered copy only after 16 cycles of reset (13.7 ns at 855 ps,
against the 8.8 ns that the sink side needs to see the reset). On it all 352
cases pass at seeds 1 and 2, and CI passed on a clean clone of 2e9e5cc in
33 min 6 s (beside run 33, at a lower priority).

Run 33
------

Run 33 is ``make signoff`` in a clone of commit 2e9e5cc. The clone had
first run ``make signoff`` on 127928c, which differs from 2e9e5cc only at
the top, and that run was stopped once the partition's clock tree views
were written. The second invocation found the partition's stages up to the
views unchanged by content and did not rebuild them. Every later stage of
both levels was built by the run on 2e9e5cc.

The partition signs off at 855 ps (SIGNOFF PASS, 29 checks). Its netlist,
tree and routing repeat run 32's, as its inputs are the same: after the
routed-database ECO (22 ``BUFx2`` hold buffers) setup is +15.5 ps and hold
+11.2 ps at sign-off, and the clock tree reaches its 3,964 registers from
234.6 to 293.0 ps at SS (skew 58.4 ps). The worst setup path now ends at
the aligner's data gate enable, and release 1.2's thin margin (the reset
port into the decoder model's fill-bank gate, +3.8 ps) is gone from the
top of the list.

The top was synthesized on those views and met setup after its tree (+2.2
ps at the enable of an egress FIFO row gate, 1,870 hold buffers) and after
global route::

   [INFO GRT-0018] Total wirelength: 431410 um
   Total          3852257        619887           16.09%             0 /  0 /  0
   final |       1 |       8 |        1 |      0 |     1 |    +0.0% |    0.036 |  ...  | u_egress_fifo.g_row\[37\].u_gate.u_icg/ENA
   [INFO RSZ-0032] Inserted 313 hold buffers.

The partitions' insertion delay from their views is 236.8 ps (191.6 ps in
release 1.2's partition, whose tree used ``BUFx24`` alone), and the top's
registers are balanced to a target of 557.6 ps. Detailed route on twelve
threads is the long stage::

   Number of violations = 18948   (iteration 0, 57 min)
   Number of violations = 3661    (iteration 1, 74 min 39 s)
   Number of violations = 2559    (iteration 2, 55 min 32 s)
   Number of violations = 89      (iteration 3, 37 min 59 s)

At 00:04, 4 h 14 min after detailed route began, its fifth pass stood at
90% with 33 markers, and the run was stopped there, unfinished, so that
the project could land. The top's ECO stage, GDS and sign-off, and every
own script that reads the routed top, did not run in run 33.


.. table:: Run 33 steps

   ================================  ===============  ================  ========================
   Step                              Started          Ended             Result
   ================================  ===============  ================  ========================
   Partition to its tree views       18:15 (127928c)  18:42             reused by content
   Partition route, ECO, GDS, views  18:43            19:58             pass
   Partition sign-off                19:58            20:21             SIGNOFF PASS
   Top synthesis to placement        18:43            19:01             done
   Top clock tree                    19:01            19:31             done
   Top global route                  19:31            19:50             done, no overflow
   Top detailed route                19:50            stopped at 00:04  33 markers, not finished
   ================================  ===============  ================  ========================

The tables are written by ``runs/release_figures.py table`` from the
excerpts in ``runs/figures``, which ``runs/release_figures.py excerpt``
took from run 29's and run 33's sign-off folders and routed netlists. Run 29
is release 1.2 at 943 ps, so every timing figure of run 33 is at the 855 ps
period.

.. table:: vsa_slice: Run 29 (8a61e77) against Run 33 (2e9e5cc)

   =================================  ======================================================================  =================================================
   Figure                             Run 29 (8a61e77)                                                        Run 33 (2e9e5cc)                                 
   =================================  ======================================================================  =================================================
   Power on the workload (mW)         20.83                                                                   19.98
     macros                           16.73                                                                   16.66
     clock tree and gates             2.26                                                                    1.29
     flip-flops                       1.35                                                                    1.50
     combinational                    0.49                                                                    0.54
     leakage                          0.58                                                                    0.58
   Setup, func, SS (ps)               +3.8                                                                    +15.5
   Setup, shift, SS (ps)              +6598.2                                                                 +6413.4
   Hold, func, FF (ps)                +12.0                                                                   +11.2
   Hold, shift, FF (ps)               +12.0                                                                   +11.2
   Worst signal slew, SS (ps)         281.3                                                                   261.0
   Worst clock slew, TT (ps)          29.2                                                                    37.3
   IR drop, VDD (%)                   0.47                                                                    0.29
   IR drop, VSS (%)                   0.30                                                                    0.30
   Placed cells                       20,243                                                                  20,042
   Clock gates                        82                                                                      82
   Synthesized cells                  16,777                                                                  16,777
   Wire length (um)                   180,261                                                                 177,671
   Utilization, sign-off's count (%)  52.7                                                                    50.9
   Worst path, setup func SS          rst_main_n to u_model/u_fill_gate/u_icg                                 ing_o[147]$_DFF_P_ to u_aligner/u_data_gate/u_icg
   Worst path, setup shift SS         ing_o[16]$_DFF_P_ to ing_o[16]                                          rst_main_n to u_buffer/u_count_row0_gate/u_icg
   Worst path, hold func FF           u_queue/entry_value[1815]$_DFF_P_ to u_queue/entry_value[1118]$_DFF_P_  rq_i[9] to rq_o[9]$_DFF_P_
   Worst path, hold shift FF          u_queue/entry_value[1815]$_DFF_P_ to u_queue/entry_value[1118]$_DFF_P_  rq_i[9] to rq_o[9]$_DFF_P_
   =================================  ======================================================================  =================================================



What run 33 did not run
-----------------------

The top's detailed route did not end, so the top has no routed database,
no sign-off and no figures after global route in run 33, and flat timing,
the clock report, scan shift of the top, the die, M7 and SLVT checks, the
hand-off and ``--release`` runs were not run on the handshake RTL. A top
detailed route of about five hours on twelve threads makes one ``make
signoff`` of both levels longer than six hours. Which part of each pass
takes the time was not measured. The markers of the first pass are mostly
on M2 and M3 (end-of-line keep-out, short and spacing).


Run 34: ``make signoff`` to its end
-----------------------------------

Run 34 is ``make signoff`` on commit 188cefb, in run 33's clone and build
folder. The commits after 2e9e5cc change documents, run records and the
crossing testbench's fault target only, so no stage input of either level
changed. The make found the partition's stages and the top's stages up to
global route built by run 33 and rebuilt none of them, so the top's
detailed route started again from run 33's global route database (the
router repeats its result at a fixed thread count, pinned at twelve, and
its first four passes gave run 33's marker counts again). The
partition's sign-off and the top's detailed route and ECO stage ran in run
34. During the detailed route nothing else ran on the machine except a
mutant check at two cores and the partition's ``--release`` run at three,
both in its first two hours; a CI run shared the machine with the ECO stage
at a lower priority.

.. table:: Run 34 steps

   ==============================  =======  ===================  =====================================
   Step                            Started  Ended                Result
   ==============================  =======  ===================  =====================================
   Partition build and tree views  01:10    01:10                unchanged, not rebuilt
   Partition sign-off              01:10    01:28                SIGNOFF PASS, 29 checks
   Top detailed route              01:11    05:38                0 markers after 8 passes
   Top ECO stage                   05:38    ended about 09:20    detailed route of the patch not ended
   Top GDS, sign-off, own scripts  --       --                   not run
   ==============================  =======  ===================  =====================================

The top's detailed route took 4 h 19 min on twelve threads. Its first four
passes took 3 h 4 min, against 3 h 45 min in run 33, which shared the
machine with the partition's sign-off and a CI run. Its passes and their
markers::

   pass  0   18,948 markers   40.9 min
   pass  1    3,661           58.1 min
   pass  2    2,559           50.4 min
   pass  3       89           34.5 min
   pass  4       15           23.0 min
   pass  5       15            5.3 min
   pass  6        8           46.2 min   (stubborn tiles)
   pass  7        0            0.3 min

Within a pass the time is uneven: in pass 1, two tenths of the work took
13 minutes each and the others under two, so a few work units hold most
of the time. Global route had needed eleven extra iterations to remove
overflow at 16% overall usage, which also points at local crowding. Where
those regions are was not measured.

.. figure:: lautoka_vsa_run34_routed.png
   :width: 100%

   Run 34's routed top before the ECO stage (``5_route.odb``, drawn by
   ``flow/lautoka_vsa/picture.tcl`` with ``ROUTED=1``): the top's own logic
   and wiring fill the east column, the west column and the centre
   channel.

The ECO stage read the extracted routed top at both corners::

   ECO: before slow setup 6.2 ps, hold 24.3 ps
   ECO: before fast setup 277.9 ps, hold 3.2 ps
   ECO: before slew violations 0, capacitance violations 0
   ECO: 3 clock nets split
   ECO: 15 new or resized cells: 15 new buffers, 0 resized, 0 removed
   ECO: 31 nets touched

Setup fell from +36 ps at global route to +6.2 ps on the routed
parasitics, against the 20 to 45 ps gain of earlier runs. On three
leaf nets of the tree, 45 clock pins read 63.2 to 114.8 ps of clock slew
at SS, above the stage's 63 ps: a ``clk_sink`` leaf and a ``clk_main``
leaf of the east channel, 13 registers each (the credit link's count and
sink copy, the egress FIFO's pointers, the egress merge's outputs and
registers), and a leaf of the PPS parser's divided clock (20 registers).
The stage split each in two. Twelve hold
buffers mended ten endpoints.

The stage's detailed route of the patch ran over the whole top again: its
first pass stood at 40% with 240 markers after 15 minutes, when the router
stopped with DRT-1231 at the scan enable pin of
``u_egress_fifo.g_row[16].row_q[39]``, a net that repair had not touched.
The stage unrouted that net and started the router again, as it is written
to, and that second run had not ended when the project landed at 07:00.
The stage went on until the machine's session ended at about 09:20,
through two more stops at DRT-1231, and left no result (run 35 below
gives its log). The routed database ``5_route.odb`` of run 34 stays in
the build folder, and the stage starts from it.

The partition's ``--release`` run (``signoff run signoff/vsa_slice.toml
--release``, in the same clone after the recorded sign-off) gave SIGNOFF
PASS with 30 checks. Its figures, and those of the recorded run, equal run
33's: ``runs/release_figures.py excerpt`` wrote the same excerpt from both
sign-off folders except for the run and commit
(``runs/figures/run34_vsa_slice.json``).

Mutants of the locked testbench alone
-------------------------------------

A release counts only the design's own bench against the mutant bars. To
see where the top stands, the mutant check ran at 188cefb on a copy of the
top's configuration without its two extra benches (``--only mutants``,
two cores, 31 minutes)::

   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

with 16 of 20 caught in control logic. The survivors of the first draw are
the decoder model's ``lines_end[8]`` stuck at 0 (1), the chunk buffer's
``reads_clear[0]`` inverted into its row-0 count gate's enable (13), the
clock input of a clock gate inverted, as seen at slice 5's queue entry 17
(17), bit 3 of the handshake's settle
count increment (23) and slice 0's ``rst_main_n`` stuck at 1 into the
decoder model's parameter gate enable (27). The draw differs from the CI
run's with every bench in the mutants that replace those set aside.

The locked testbench's counter test runs as an extra bench because it
takes 36 s alone. Run by hand on the mutant check's own build of the locked
testbench, with each survivor switched on, it fails on mutant 13::

   ERROR 37371.131 ns: slice 1 register 5 reads 37 after a write, expected 0
   BENCH FAIL counters: stopped 20 us after the first error, 2 errors

and passes with mutants 1, 17, 23 and 27 and with none. With the counter
test in the design's own bench, the top would catch 26 of 30 in this draw,
at the release bar; every gate-level and mutant run would then be about
half as long again. This was not done in run 34.

What run 34 did not run
-----------------------

The top's ECO stage did not end, so the top has no GDS and no sign-off on
the handshake RTL, and flat timing, the clock report, scan shift of the
top, the die, M7 and SLVT checks, the hand-off and the top's ``--release``
run were not run on it. Where on the die the detailed route spends its
time was not measured.

Run 35: the top's ECO stage; the top fails sign-off on one hold endpoint
-------------------------------------------------------------------------

Run 35 is ``make signoff`` in run 34's clone and build folder, run four
times on the commits of this section as the top's ECO stage was mended.
No stage input of the partition and no stage of the top up to detailed
route changed, so each invocation rebuilt none of them: the partition was
signed off again each time, and the top started again from run 34's routed
database (``5_route.odb``). The clone's files carried their commit times,
so that the make judged the build folder by the content that made it.

.. table:: Run 35 invocations

   =========  ========  =========================================  =============================================
   Commit     Started   Top ECO stage                              Result
   =========  ========  =========================================  =============================================
   36dba3d    15:22     five router starts after DRT-1231, 187     partition SIGNOFF PASS; the top's GDS built,
                        markers left after 64 passes               its sign-off stopped
   da31d99    16:38     trial into variant ``eco``: one start,     not signed off (trial)
                        218, 29, 21, 1, 1, 0 markers (1,631 s)
   cd753bd    17:13     five clock nets split, 24 buffers, 49      partition SIGNOFF PASS; top SIGNOFF FAIL on
                        nets: 199, 26, 15, 0 markers (1,297 s)     hold alone (-4.0 ps at FF)
   222b1be    18:41     the same five splits, 48 buffers (43 for   partition SIGNOFF PASS; top SIGNOFF FAIL on
                        hold), 88 nets: 226, 29, 22, 0 (1,399 s)   hold alone (-8.4 ps at FF, -3.3 ps at TT)
   =========  ========  =========================================  =============================================

Why the ECO's router did not end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On run 34 the ECO's router passed over the whole top in about an hour a
pass and stood at 999 markers after its second pass, 833 of them spacing
markers on M1 and M2. Two causes had been met before, in the physical
stage of release 1.1 (record of runs 19 to 23): the clock tree's wires
with a non-default rule read back without the taper that brings them to
the default rule at their pins, and the router sizes each window's halo
to the largest spacing of any such rule, 4 um on the Pad layer. The top's
ECO now runs through ``flow/lautoka_vsa/eco_timing.tcl``, which wraps the
flow's ECO and, around each router call, holds the 177 routed nets with a
rule as fixed special wiring and gives the rules their layer's own
spacing above M7, with procedures of ``eco/physical_held.tcl``. The
partition's ECO is unchanged. A round trip on run 34's routed top gave the
177 nets back with unchanged wires. With it (36dba3d) a pass took about
five minutes, and the first pass that ended left no marker on M1.

The router still stopped with DRT-1231 (a pin whose access points all lie
outside the router's window) at four scan pins of unchanged nets, the
first three the same as in run 34, and the flow's ECO started it again in
the same session each time. Each start went on from the stopped run's partial
wiring (the second start began with 56 markers at 10%, where the first
had none), and the fifth ended after 64 passes with 187 markers that its
repair never cleared: shorts between rerouted clock nets and signal nets
on M2 to M6, cut spacing on V4 and end-of-line keep-outs. The wrapper now
opens the nets of the pins listed in ``flow/lautoka_vsa/eco_open_pins.txt``
ahead of the first route and starts the router once a session
(``ECO_ROUTE_STARTS``); a new pin goes into the list and the stage runs
again. The trial in its own variant (da31d99) then routed clean in one
start.

The clock slew that the split left
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's timing checks (``--only timing``, in a folder of their own) on
36dba3d's top passed slack, electrical and the rest, and failed clocks::

   fail slew/func/TT: 88.897 ps (at most 60), u_egress_merge.ing_q[279]$_DFF_P_/CLK; 7 of 11471 pins over

Two level-four buffers of the east channel's ``clk_main`` tree drive
registers directly. ``clkbuf_4_15__f`` at (426.9, 94.2) um drove twelve
registers near (418, 108) and two, ``ing_q[277]`` and ``ing_q[279]``, at
y = 3.5 um, 90 um away (88.9 ps at TT). ``clkbuf_4_10__f`` at (423.0, 76.1)
drove ten registers 35 um away (59.5 to 60.3 ps). The ECO's split left both
nets alone, since each also carries a dummy load of the tree builder, and
gave no message. ``flow/common/clock_split.tcl`` now passes over dummy
loads, and moves the original buffer to the centre of the registers that
it keeps; the top's wrapper frees the moved buffers for the ECO's
legalization. At cd753bd the ECO split five nets and moved their buffers
up to 52 um (the ``clk_sink`` leaf buffer from (423.0, 95.8) to (371.2,
108.7) um), and sign-off's clocks check passed.

The hold miss
~~~~~~~~~~~~~

At cd753bd sign-off failed only on hold at FF, in both modes::

   fail hold/func/FF: -0.003987 ns (at least 0), u_egress_fifo.write_ptr[3]$_SDFF_PP0_/QN to u_egress_fifo.free_q[4]$_DFF_P_/SI; 1 of 26498 endpoints miss

``write_ptr[3]`` sits on a split net. The ECO times the changed nets on
estimates until they are routed, and its repair had left that endpoint at
+1.1 ps. At 222b1be the ECO repaired hold to 8 ps: 43 hold buffers, its
own figure +8.1 ps at FF on estimates, and after routing and extraction
-8.4 ps at FF and 3.3 ps at SS by its own timing. Sign-off failed on the
same endpoint, worse::

   fail hold/func/FF: -0.008394 ns (at least 0), u_egress_fifo.write_ptr[3]$_SDFF_PP0_/QN to u_egress_fifo.free_q[4]$_DFF_P_/SI; 2 of 26498 endpoints miss, by 0.01051 ns in all
   fail hold/func/TT: -0.003279 ns (at least 0), u_egress_fifo.write_ptr[3]$_SDFF_PP0_/QN to u_egress_fifo.free_q[4]$_DFF_P_/SI; 1 of 26498 endpoints miss

and the same in the shift mode. A larger margin on estimates did not
reach that endpoint, which points at the estimate of its clocks, not at the
margin; which of the split or moved nets carries the error was not
measured.

Where run 35 ends
~~~~~~~~~~~~~~~~~

On 222b1be the partition signs off (SIGNOFF PASS, 29 checks, the figures
of runs 33 and 34: setup +15.5 ps, hold +11.2 ps). The top fails sign-off
on hold alone: every other check passed (29 passed; frozen, antenna,
rebuilt and record not applicable), DRC and LVS on the merged GDS among
them, setup +6.2 ps at SS, clock slew at most 53.3 ps at TT, IR drop
0.87% (VDD) and 1.13% (VSS), 168.51 mW on the workload
(``runs/figures/run35_lautoka_vsa.json``). Of the own scripts, flat timing
fails on the same hold endpoint, and the clock report fails: in every
partition the macro ``u_buffer/u_ram_r0_h0`` leads its registers by 29.0
ps, under the 30 ps floor (the other three macros 31.4 to 36.2 ps). That
lead is the partition's own, from its tree at 855 ps, and no earlier run
had reached the clock report on it. Every other own script passed: the
die, M7, SLVT and view checks, both scan shifts, the four-state run, the
counters, the gating, the 855 ps workload and the ``CREDIT_INIT`` crossing
benches.

.. figure:: lautoka_vsa_run35_routed.png
   :width: 100%

   Run 35's routed top after the ECO stage at 222b1be (``6_final.odb``,
   ``make top-routed-picture``).

What run 35 did not run
~~~~~~~~~~~~~~~~~~~~~~~

No second ECO round on the routed top's database, which would time the
split nets on their extraction, was written or run. The hand-off, the
top's ``--release`` run and the mutant figures of this RTL at the top were
not run again. Run 35's invocations shared the machine with each other
only where the table says so: the trial ran beside the 36dba3d
invocation's top sign-off, which was then stopped.
