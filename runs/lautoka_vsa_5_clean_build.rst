Runs 16 and 17: the ECO stage at the top and the full build
===========================================================

Run 15's ECO stage did not converge at the top. This record gives the cause,
the changes that leave the top's ECO stage with nothing to do, and the first
runs of ``make signoff`` from a clean clone: run 16 on commit 63498dc and
run 17 on commit 827df86.

The ECO stage at the top
------------------------

The first ECO on run 15's routed database repaired to the flow's margins
(10 ps of hold, 20% below the slew limit), inserted 97 hold buffers, resized
29 cells and touched 264 nets. A second trial repaired to 2 ps of hold and
5% of slew and moved the one register with the clock slew miss to a leaf
net (below), so it touched 8 nets::

   ECO: before fast setup 372.1 ps, hold 5.9 ps
   ECO: before slew violations 5, capacitance violations 0
   Clock split: u_egress_merge.u_pps_store.g_entry\[3\].words\[1\]\[446\]$_DFF_P_/CLK moves
     from clknet_2_2_0_u_egress_merge.u_pps_store.g_entry\[3\].entry_clk
     to clknet_leaf_51_u_egress_merge.u_pps_store.g_entry\[3\].entry_clk, 8.5 um away
   ECO: 3 new or resized cells: 1 new buffers, 2 resized, 0 removed
   ECO: 8 nets touched

Its detailed route still began with markers over the whole top and took as
long a pass as the first trial:

.. table::

   ==========================  =========  ======================  ===================
   Trial                       Nets       Markers after passes    Time a pass
   ==========================  =========  ======================  ===================
   Flow margins                264        1,122 / 435 / 424       32 to 34 min
   Small margins, clock move   8          436 / (431 at 40%)      32 min
   ==========================  =========  ======================  ===================

The second trial was ended by the machine's memory limit in its second
pass, while other runs shared the machine.

The router's own check explains it. ``drt::check_drc`` on run 15's routed
database, which the router had left with no marker, reads 362 markers,
with or without the fill cells: 234 end-of-line keep-out, 55 metal spacing,
36 corner spacing, 30 end-of-line spacing and 7 minimum width, on M2 to M6,
each within the shapes of one net and 8 to 24 nm across. A routed database
read back thus starts every ECO route with markers spread over the whole
top, and each pass visits all of them. A pass takes about 30 minutes at the
top on eight threads, for 8 nets as for 264. The top's grid gives the router
893,025 V7 and 912,968 V8 shapes; which part of a pass takes the time was
not measured. The partition's ECO took 9 minutes (130, 38 and 0 markers).

The top's ECO stage is therefore kept idle: it copies the routed database
when it finds nothing to repair, and the stages ahead of it now close what
run 15 left to it.

.. table::

   =====================  =========================================  ===================================================
   Item on run 15         Cause                                      Change
   =====================  =========================================  ===================================================
   Clock slew, one pin    The tree builder left one PPS store        After the tree, every register on a net of leaf
   (64.5 ps at TT)        register on the net of its entry's 12      buffers moves to the nearest leaf net
                          leaf buffers, at the far end of the wire   (``clock_split.tcl``, one register on run 15)
   Signal slew, 5 pins    INVx1 drivers of ingress head-row bits to  Repair keeps 35% below the slew limit in place of
   (332.7 ps at SS)       partitions 0 and 4, 75 um apart, read      20%
                          30% above the estimate after routing
   Hold under the ECO's   The flow's 10 ps margin, meant for the     The ECO repairs hold to 1 ps (it reads the same
   margin                 estimates before routing                   extraction as sign-off)
   =====================  =========================================  ===================================================

The ECO stage keeps its clock step for any clock sink that still reads over
60 ps at SS (10% below the 60 ps limit at TT, since the clock sinks' slew at
SS is 1.11 to 1.26 times that at TT on run 15).

Port buffers
------------

``make check-handoff`` on run 15 failed one item: the fast model's clock to
output on ``eg_data[48]`` is 183.0 ps against 188.1 ps in flat timing,
5.0 ps under it against the 5 ps tolerance. The placer had left the port's
buffer at y = 183.1 um, beside its logic, while the pin is at y = 136.9 um.
The timing model lumps the 46 um wire after the buffer into the port's
capacitance (9.35 fF), so it misses the wire's resistance. After global
placement every port buffer now moves to the core edge at its pin
(``port_buffers.tcl``). On run 16's placed top this moved 263 buffers, the
farthest by 146.1 um, and legalized with 4.4 um of largest displacement.

The full build
--------------

``make signoff`` now builds the partition's tree views first, then routes
the top while the partition is finished and signed off, and runs the top's
sign-off beside the own scripts. Under the parallel make the flow's own
make took the synthesis stages side by side, and the second read the
first's output before it was written; the flow's make now runs one job at a
time.

Run 16, from a clean clone of commit 63498dc with an empty build folder,
built and signed off the partition and was stopped in the top's placement
for the changes above::

   signoff: slice-tree-views started 20:20:54
   signoff: slice-tree-views ended 20:37:18: pass
   signoff: slice-build ended 21:13:09: pass
   SIGNOFF PASS vsa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its partition equals run 14: the same synthesized netlist, the same 2,436
hold buffers at the tree, and the same sign-off figures (setup +27.3 ps,
hold +15.4 ps, 34.56 mW).

Run 17, from a clean clone of commit 827df86 with an empty build folder,
carries the changes above. Its steps, as ``make signoff`` logged them::

   signoff: slice-tree-views started 21:13:49
   signoff: slice-tree-views ended 21:33:49: pass
   signoff: slice-build ended 22:21:36: pass
   signoff: slice-signoff ended 22:34:57: SIGNOFF PASS vsa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: top-route ended 01:14:52: pass
   signoff: top-build started 01:14:52

The partition again equals run 14 and passes sign-off, with the lock
compared, and ``signoff run --record`` wrote the same figures to
``signoff.csv``. Until 22:59 the top shared the machine with the remains of
run 16, whose top had kept running after its make was stopped.

The top moved three registers from upper tree nets to leaf nets and 263
port buffers to their pins, and put 163 balancing delay buffers in the tree
(partition insertion delay 191.6 ps). Global route had no overflow (16.0%
of the resources), repaired 121 slew violations at the 35% margin, found no
setup violation, and took 332 buffers for 281 hold endpoints. Detailed
route on twelve threads took 2 h 39 min::

   Number of violations = 19353 / 3310 / 2364 / 85 / 7 / 7 / 0

The ECO stage was not idle. On the extracted routed database it read::

   ECO: before slow setup 65.1 ps, hold 20.2 ps
   ECO: before fast setup 391.9 ps, hold -3.5 ps
   ECO: before slew violations 0, capacitance violations 0
   Clock split: u_pps_parser.divisor_multiple[33]$_DFFE_PP_/CLK reads 60.4 ps (limit here 60.0 ps)
   ECO: 2 new or resized cells: 2 new buffers, 0 resized, 0 removed
   ECO: 5 nets touched

Six hold endpoints were under 1 ps, the worst the scan enable pin of
``u_pps_parser.out_data[5]`` (-3.5 ps, shift mode), and one buffer mended
them all. Two clock sinks of the PPS parser's derive clock read just over
60 ps at SS, and their leaf net of 20 registers was split. The signal slew
of run 15 is gone. The ECO's detailed route then started its first pass over
the whole top, as in the trials on run 15, and had not ended when this
record was written, so run 17 has no top sign-off.

Run 17 finished without the ECO stage
-------------------------------------

Since the ECO's route could not end in this session, run 17's routed
database was finished without the ECO stage (final report, GDS and the GDS
merge, in a variant of its own) and given the whole ``signoff run``
(``build/signoff_r17plain_full``, not recorded), from a work tree of commit
827df86 whose build folder links to run 17's. It fails only on what that
set-up lacks::

   SIGNOFF FAIL lautoka_vsa (not signed off): 28 passed; failed: levels, record; not applicable: lock, frozen, antenna, rebuilt
   fail vsa_slice: no run of its own has judged this GDS; see 'signoff help levels'
   fail die_area_um2: 1.0229e+05, recorded as 1.1662e+05 (within 2.33e+03)

The partition's own sign-off lay in run 17's build folder, not in the work
tree's, so levels failed and the partitions' power was left out of power
and IR drop (7.63 mW for the whole block). With the work tree's sign-off
folder linked to run 17's, ``--only ir,power,levels``
(``build/signoff_r17plain_ir``) passed all three: 284.09 mW, and 1.29%
(VDD, 9.04 mV at ``u_slice4``) and 1.95% (VSS, 13.6 mV at ``u_slice2``) of
the top's 2%. ``record`` compares with top run 12's row, on the old
outline, which only a recorded run replaces. Every other check passed, drc
and lvs among them:

.. table::

   ========================  ========================  ==========================
   Sign-off item             Run 15, without the ECO   Run 17, without the ECO
   ========================  ========================  ==========================
   setup, SS                 +63.8 ps                  +65.1 ps
   hold, FF                  +5.9 ps                   +4.2 ps
   signal slew, SS           5 pins, worst 332.7 ps    none, worst 270 ps
   clock slew, TT            1 pin, 64.5 ps            none, worst 47.9 ps
   lvs                       pass (re-streamed GDS)    pass
   drc                       not finished              pass
   IR drop VDD / VSS         1.29% / 1.95%             1.29% / 1.95%
   ========================  ========================  ==========================

So both of the ECO's repairs on run 17 were ones that sign-off does not ask
for. The hold endpoint at -3.5 ps is a scan enable pin, which the ECO times
with the flow's constraints, where ``scan_en`` is free, while sign-off's
shift mode holds it. The split clock net's sinks read 60.4 ps at SS in the
ECO and 47.9 ps at TT in sign-off, a ratio of 1.26, the top of the range
that set the ECO's 60 ps threshold. The ECO should time the sign-off modes'
constraints, and its clock threshold can follow the TT limit more closely;
neither is changed yet.

The own die, M7 and SLVT checks passed on the same database: 461.184 x
221.8 um (2.08), channels 11.84 to 11.89 um, 52.9% in each partition; 1,912
signal shapes on M7, none in the 76 reserved bands; SLVT 6.6% at the top
(35,388 cells) and 16.4% in the partition.

.. image:: lautoka_vsa_run17_routed.png
   :width: 100%
