Counter ECO on release 1.0 (runs 19 to 23)
==========================================

Release 1.1 changes the event counters for the chip's register software:
every counter stops at 0xFFFF, and the egress and partition counters are
cleared by a write (interface, "Registers"). The change is made as an ECO on
release 1.0's routed databases at both levels. Run 19 is the development run
of that ECO. It patched copies of run 18's databases, which are release
1.0's, in a working build folder, with the targets that ``make signoff``
calls; it is not a ``make signoff`` from a clean checkout, and its figures
are no sign-off of release 1.1.

How the patch is made
---------------------

``make eco-synth`` synthesizes the release 1.1 RTL of each level exactly as
release 1.0 was synthesized, from a copy of ``rtl/`` with the patches of
``eco/series``. The functional patch (``eco/functional.py``) then reads both
syntheses and the routed database. It builds the fan-in cone of each changed
register from the new synthesis, gate by gate, down to the nets whose logic
the old synthesis also has, which it finds in the routed database through
their old drivers, and it removes the gates that drive nothing afterwards.

.. table:: Functional patch (run 19)

   ===========  ==================  ===========  =============  ===========
   Level        Registers changed   Cells added  Cells removed  Nets reused
   ===========  ==================  ===========  =============  ===========
   vsa_slice    96                  417          283            147
   lautoka_vsa  80                  397          322            123
   ===========  ==================  ===========  =============  ===========

The top is synthesized flat, so the change renumbers and reshares its gates,
and 1,302 unchanged top registers (191 in the partition) have next-state
logic built differently in the two syntheses. Only the registers that the
change request names are patched; the others keep their logic, and
sign-off's equivalence check judges every register of the patched layout
against the new synthesis. On the patched databases before placement, equiv
passed at both levels, and it failed on the unpatched partition with 108
registers' next states different, as it must.

The physical stage (``eco/physical.tcl``) places the new cells in free sites
next to the logic they join, with every existing cell locked and the fill
making room. It times both sign-off modes at SS and FF on the release's
extracted wires, with the changed nets estimated, repairs with the level's
margins, routes the changed nets, extracts and times both modes again.

Router markers and the incremental route
----------------------------------------

A routed level read back from its database shows router markers of its own,
and a detailed route then works on every routed net. On run 18's partition a
plain detailed route of the patch took 18 to 37 minutes and left 45 markers;
on the top it stopped twice with DRT-1231, after 26 and 61 minutes. Two
causes were found. The clock tree's non-default rules double the spacing on
every layer of the kit, the Pad layer's too (4 um), and the router sizes the
halo of each of its windows to the largest spacing of any rule, so the halo
is wider than the window and the router reports line ends and gaps at its
edge that are not there. And a detailed route on a routed database covers
the whole level however few nets are open.

In run 19 the ECO therefore routed only its own nets. Every other routed
net was held as fixed special wiring, its wire put back unchanged afterwards; held nets
with M1 or M2 shapes over a changed cell (clock nets, nets with a
non-default rule and nets at ports or macro pins aside) were routed again
with the changed nets; the non-default spacing on layers above the ECO's top
layer took the layer's own spacing while the router ran; and the stored pin
access points were cleared first, since the router crashed writing new ones
for pins on held nets. The router's check is then compared with the
release's, and the nets of any marker that the release did not have are
routed again in another pass. Both levels route the ECO on M2 to M6, so the
top's M7 to M9 keep their shapes. Run 20 (below) replaced the hold through
detailed route, which hid corner spacing from the router.

.. table:: Incremental route and ECO stage (run 19)

   ===========  =========================  ===================================  ===========  ===========
   Level        Nets routed                Router markers after each iteration  Route pass   ECO stage
   ===========  =========================  ===================================  ===========  ===========
   vsa_slice    692 (585 changed, 107      610, 109, 45, 1, 1, 0; then 2 nets   105 s, 20 s  514 s
                near changed cells)        again: 28, 1, 1, 0
   lautoka_vsa  683 (541 changed, 142      780, 99, 80, 10, 10, 0               509 s        1,251 s
                near changed cells)
   ===========  =========================  ===================================  ===========  ===========

The ECO stage's time covers placement, timing of both modes before and after
repair at SS and FF, the route and the extraction, on six threads with the
machine shared. A plain detailed route of the level took 1,091 s on the
partition in run 18 and about 3 hours on the top.

Before and after
----------------

The tables come from ``eco/change_table.py`` on release 1.0's sign-off
report (run 18) and run 19's sign-off report of the patched level. The
top's frozen figures are from a run of the frozen check alone, since its
full run had started with the patched top as the frozen start by mistake.
The top's setup and hold are on the patched partition's views; the clock
slew rose by 0.9 ps, and the workload power by 0.03 mW.

.. table:: vsa_slice, run 18 against run 19

   ==========================  ===========  ===========
   Figure                      Release 1.0  Release 1.1
   ==========================  ===========  ===========
   Cells added (frozen)        --           417        
   Cells removed (frozen)      --           283        
   Cells resized (frozen)      --           1          
   Cells moved (frozen)        --           0          
   Nets routed again (frozen)  --           975        
   Placed cells                21123        21257      
   Cell area (um2)             3198.8       3209.5     
   Wire length (um)            179143       181213     
   Setup at SS, func (ps)      +27.3        +15.2      
   Setup at SS, shift (ps)     +6590.9      +6590.0    
   Hold at FF, func (ps)       +15.4        +15.4      
   Hold at FF, shift (ps)      +15.4        +15.4      
   Clock slew at TT (ps)       33.4         33.4       
   Static IR drop (%)          0.66         0.66       
   Power on the workload (mW)  34.56        34.56      
   Router check markers        0            39         
   DRC markers judged          0            14         
   ==========================  ===========  ===========

.. table:: lautoka_vsa, run 18 against run 19

   ==========================  ===========  ===========
   Figure                      Release 1.0  Release 1.1
   ==========================  ===========  ===========
   Cells added (frozen)        --           404        
   Cells removed (frozen)      --           322        
   Cells resized (frozen)      --           0          
   Cells moved (frozen)        --           0          
   Nets routed again (frozen)  --           997        
   Placed cells                35388        35470      
   Cell area (um2)             6509.8       6517.5     
   Wire length (um)            349342       352285     
   Setup at SS, func (ps)      +65.1        +65.0      
   Setup at SS, shift (ps)     +3599.4      +3597.0    
   Hold at FF, func (ps)       +4.2         +5.0       
   Hold at FF, shift (ps)      +4.2         +5.0       
   Clock slew at TT (ps)       47.9         48.8       
   Static IR drop (%)          1.95         1.95       
   Power on the workload (mW)  284.09       284.12     
   Router check markers        0            57         
   DRC markers judged          0            56         
   ==========================  ===========  ===========

Layout
------

.. image:: lautoka_vsa_run19_counters.png
   :width: 640
   :alt: routed top after the counter ECO, its cells and nets highlighted

The picture is run 19's patched top; the ECO's cells are highlighted in the
first colour and its new nets in the second.

Corner spacing against held wiring (run 20)
-------------------------------------------

Run 20 is a set of trials of the route step on run 19's databases, in the
same working build folder, with the route step run alone on the placed and
repaired partition (``6_0_2_shift.odb``) or the whole physical stage run
again. The detailed router applies corner spacing only between routed
shapes, not against special wiring, so run 19's held nets hid the rule from
it. The trials, in order:

.. table:: Route step trials on run 19's databases (run 20, four threads)

   ==================================  =========  ===================================  ==========================================
   Trial                               Level      Router markers after each iteration  Result
   ==================================  =========  ===================================  ==========================================
   Held nets given back as routed      vsa_slice  882, 61                              DRT-1231 at a scan enable pin of an
   nets after global route, stored                                                     unchanged net in the third iteration
   access points cleared
   The same, access points kept        vsa_slice  873, 40, 25, 2, 2, 0 (345 s)         1 new marker in the router's check (run
                                                                                       19's first pass: 44)
   The same, at the top                top        --                                   DRT-0155: a clock net's guide on M7
   Nets with guides above M6 held      top        1,844 (15 minutes), 604              DRT-1231 twice at pins of unchanged nets
                                                                                       (attempts 1 and 2), stopped in the third
                                                                                       iteration of attempt 3 for time
   Special first pass, then the held   vsa_slice  527, 120, 121, 107 (x13), 280, 253   5,864 given-back nets in the first form;
   nets within a micron of the new                                                     3,681 with large nets kept held, 354 new
   markers given back                                                                  markers in the check afterwards
   ==================================  =========  ===================================  ==========================================

The second trial's mode, named ``routed`` in ``eco/physical_route.tcl``, is
the one kept. The held nets stay special wiring while the global router
plans the ECO's nets and are given back as routed nets, with their wires and
guides, before detailed route. The detailed router's incremental mode keeps
every net that has a wire through its first three iterations and routes only
the open nets; its repair iterations after them route again only the nets at
a marker, and the step counts those nets. Nets with wiring or guides above
M6 stay held. A DRT-1231 at a pin of an unchanged net (the router meets a
routed net's pin whose access points all lie outside its window) makes the
step run again with that net open.

With that mode the whole physical stage of the partition ran again on run
19's inputs: the first route pass left one new marker, which a second pass
of that one net cleared (8, 7, 7, 0); the second repair round resized 13
cells, and its route (94, 16, 15, 0 markers) left no new marker and routed
again 7 given-back nets. Its sign-off run passed every check but the record
(no row yet), routing and drc included:

.. table:: Run 20's partition against run 19's

   ==========================  ==============  ==============
   Figure                      Run 19          Run 20
   ==========================  ==============  ==============
   Routing check               FAIL, 39        PASS
   DRC deck                    FAIL, 14        PASS
   Cells added / removed       417 / 283       417 / 283
   Cells resized / moved       1 / 0           13 / 0
   Nets routed again (frozen)  975             1,025
   Wire length (um)            181,213         181,185
   Setup at SS, func (ps)      +15.2           +8.5
   Hold at FF, func (ps)       +15.4           +15.5
   ==========================  ==============  ==============

A repair round after routing ran this time (13 resizes), where run 19's
second round had stopped with EST-0104; the held special wiring is the
likely cause of that error, since it left nets without the routing that the
estimator reads. The ECO's own figure after its second round was +10.4 ps
of setup, under the partition's 20 ps margin, and the stage ends after two
rounds.

``make signoff`` on a clean clone (run 21)
------------------------------------------

Run 21 is ``make signoff`` from a clean clone of commit 41b892d with an
empty build folder (``env -i`` with an empty home), on this machine. Two
things set it apart from one run of one commit: after the top's build had
ended (21:31) its ``make`` was paused until 21:50, ahead of the base check,
while the routed mode of run 20 was finished, and the clone was
fast-forwarded to be65aff (the routed mode) at that point and to e72955c
(the top's route on twelve threads, eight starts of its route step) during
the partition's ECO step, ahead of the top's. Those commits change only
``eco/physical*.tcl``, ``mk/counters.mk`` and run records, none of which
the base steps read; the base check passed on the rebuilt databases
(``eco/base.sha256``, sign-off's record check against run 18), and the
partition's ECO step ran on be65aff's files, the top's on e72955c's.

.. table:: Steps of run 21 (UTC)

   ================  ========  ========  =================================
   Step              Started   Ended     Result
   ================  ========  ========  =================================
   slice-tree-views  18:45:46  18:57:50  pass
   slice-build       18:57:50  19:19:21  pass
   top-route         18:57:50  21:25:15  pass
   eco-synth         18:57:50  18:59:24  pass
   top-build         21:25:15  21:31:00  pass (then paused until 21:50)
   base-check        21:50:01  21:57:12  pass
   slice-eco         21:57:12  22:21:19  pass (physical stage 1,291 s)
   slice-signoff     22:21:19  22:29:20  SIGNOFF PASS, 29 checks
   top-eco           22:21:19  23:07:47  fail: DRT-0300 after the route
   top-signoff       23:07:47  23:16:46  SIGNOFF FAIL (no patched top)
   ================  ========  ========  =================================

The partition's ECO stage, on eight router threads, repeated run 20's
partition exactly: markers 873, 40, 25, 2, 2, 0 in the first pass (274 s),
one new marker in the router's check, cleared by a pass over its net (8, 7,
7, 0; 190 s), a second repair round of 13 resizes, and its route (94, 16,
15, 0; 194 s) with no new marker. The router's repair iterations routed
again 15, 10 and 7 of the given-back nets in the three passes.

.. image:: vsa_slice_run21_counters.png
   :width: 480
   :alt: routed partition after the counter ECO of run 21, its cells and nets highlighted

The picture is run 21's patched partition (``make counters-pictures``'s
script on its database); the ECO's 417 cells and their nets are
highlighted.

.. table:: vsa_slice, run 18 against run 21

   ============================  ===========  ===========
   Figure                        Release 1.0  Release 1.1
   ============================  ===========  ===========
   Cells added (frozen)          --           417        
   Cells removed (frozen)        --           283        
   Cells resized (frozen)        --           13         
   Cells moved (frozen)          --           0          
   Nets routed again (frozen)    --           1025       
   Placed cells                  21123        21257      
   Cell area (um2)               3198.8       3209.5     
   Wire length (um)              179143       181185     
   Setup at SS, func (ps)        +27.3        +8.5       
   Setup at SS, shift (ps)       +6590.9      +6590.8    
   Hold at FF, func (ps)         +15.4        +15.5      
   Hold at FF, shift (ps)        +15.4        +15.5      
   Worst signal slew at SS (ps)  268.2        268.3      
   Clock slew at TT (ps)         33.4         33.4       
   Static IR drop (%)            0.66         0.66       
   Power on the workload (mW)    34.56        34.56      
   Router check markers          0            0          
   DRC markers judged            0            0          
   ============================  ===========  ===========

The top's ECO step stopped after its route had ended with no marker: the
router, writing its new access points back, found no preferred access point
for a pin of a net held through detailed route (DRT-0300). The router
computes no access for pins of special nets, and the held nets' pins kept
the release's stored access points. ``make signoff`` therefore ended with
exit status 2: the top's sign-off and the own scripts that read the patched
top failed for want of it (check-die, check-m7, check-slvt, flat-timing,
clock-report, scan-shift-top), while check-views, check-lef,
scan-shift-slice, four-state and counters-units passed. Commit 999296e
clears the stored access points of the held nets' pins, and the clone was
fast-forwarded to it; the top's ECO step, its sign-off with ``--record`` and
the failed own scripts were then run again by hand in the same clone and
build folder, with the commands that ``make signoff`` uses, from a script
outside the repository.

The top's route in the routed mode, on twelve threads, stopped twice with
DRT-1231 at pins of unchanged nets (a data net of the egress rows, then a
scan enable net), each time after part of its first iteration; the third
start routed the open nets and those two nets with markers 1,844, 604, 584,
30, 3, 3, 0 (1,339 s), and its repair iterations routed again 652 of the
given-back nets. The router's check then found 27 markers that the release
did not have (corner spacing on M2 to M4, end-of-line keep-out on M3 and
M4, two minimum widths), ten of them at clock nets, and a pass over their
22 nets (clock nets, nets with a non-default rule and port nets keep their
wires) started at 00:02. Its first iteration again covered the whole level
and reported 853 markers; its iterations ran 853, 196, 154, 5, 4, 4, 3, 3
by 00:29, when this record was written and the run was left.

The pass over the 27 markers' nets had not ended when this record was
written, so run 21 gives no sign-off of the patched top. In the routed
mode the router's first iterations on the routed top report its read-back
markers (1,844 against 780 with the level held) and its repair routes
hundreds of unchanged nets again; removing those read-back markers (review
row P14) is what the top's route now needs.

Clock nets and nets above M6 in the route (run 22)
--------------------------------------------------

Run 22 is a set of trials of the route step on run 21's top and partition
databases (the placed and repaired ``6_0_2_shift.odb`` of each level, with
run 21's two DRT-1231 pins opened from the start), on four or eight
threads while run 23 built its base beside them, so their times are long.
Each routed result was checked in a session of its own against the
release's check. Two causes of run 21's top markers came out of them.

- The router reads the release's clock wires back without the taper that
  brought them to the default rule at their pins: with the clock nets given
  back, its first iterations reported some 300 spacing markers between
  clock wires and rails or pins on M1 and M2 (298 on M2 in one trial), and
  its repair routed clock nets again.
- The 454 nets that reach M7 stayed held as special wiring, and the router
  misses corner spacing against them: the same eight corner-spacing markers
  on M2 and M3 came back, at the same places, in run 21's check and in the
  trial that held them.

.. table:: Route step trials on run 21's databases (run 22)

   ================================  =========  ====================================  ==================================================
   Trial                             Level      Router markers after each iteration   Result
   ================================  =========  ====================================  ==================================================
   Clock rules relaxed on M1, M2     top        1,566, 326, 306, 8, 3, 3, 0           497 given-back nets changed, 43 gaps under the
                                                                                      clock rule's spacing, not kept
   Clock nets with a rule held       top        1,467, 299, 274, 7, 3, 3, 0 (1,755 s  334 changed, 10 gaps under the clock rule; check:
                                                on 4 threads)                         18 new markers, 8 of them corner spacing beside
                                                                                      held nets, 10 at the check's window edges
   Everything given back, router up  top        1,652, 432, 397, 11, 0                393 changed; wiring above M6 changed on 14 nets
   to M7                                                                              (an ECO net routed on M7), not kept
   Cleanup pass on the second        top        499, 22, 5, 0 (864 s on 8 threads)    check: 1 new marker, corner spacing between a held
   trial, nets above M6 given back,                                                   clock net and an ECO net; 3 marker nets reaching M7
   router up to M7                                                                    were routed again, changing their M7 wiring
   Next cleanup pass, that clock     top        7, 8, 7, 1 (x7), 0 (954 s)            check: no new marker; wiring above M6 unchanged; no
   net given back                                                                     gap under the clock rule
   Clock nets with a rule held       vsa_slice  884, 44, 36, 2, 2, 0 (508 s on 3       2 given-back nets changed; check: 2 new markers, both
                                                threads)                              at the check's window edges
   ================================  =========  ====================================  ==================================================

The route step now holds the clock nets with a non-default rule through
detailed route and gives back a clock net only where it sits at a marker of
the last pass, and the cleanup passes route up to the level's top routing
layer (M7 at the top, M6 in the partition) with the nets that reach M7
given back. The wiring above M6 is compared before and after every pass,
and a change stops the step; marker nets that reach M7 keep their wires.
The step counts the gaps under the clock rule's spacing on M1 and M2 where
either side was routed again (``make eco-clock-spacing-fault`` plants one
beside a clock wire of the routed top, which has none).

``make signoff`` on a clean clone (run 23)
------------------------------------------

Run 23 is ``make signoff`` from a clean clone of commit 7ab7239 with an
empty build folder (``env -i`` with an empty home), started at 00:49 UTC.
At 03:52, during the top's detailed route, the clone was fast-forwarded to
d479617, the route step of run 22. That commit changes only
``eco/physical*.tcl``, ``eco/clock_spacing_fault.tcl``, ``mk/counters.mk``,
``.gitignore`` and the README, none of which the base steps read, so every
step from the base check on ran on d479617's files; nothing was paused or
run by hand. The machine also carried run 22's trials until 03:50.

.. table:: Steps of run 23 (UTC)

   ================  ========  ========  ==========================================
   Step              Started   Ended     Result
   ================  ========  ========  ==========================================
   slice-tree-views  00:49:13  01:05:20  pass
   slice-build       01:05:20  01:33:59  pass
   top-route         01:05:20  04:49:06  pass, its detailed route beside run 22's
                                         trials
   eco-synth         01:05:20  01:07:07  pass
   top-build         04:49:06  04:54:54  pass
   base-check        04:54:54  05:02:48  pass
   slice-eco         05:02:48  05:29:42  pass
   slice-signoff     05:29:42  05:40:38  SIGNOFF PASS, 29 checks
   top-eco           05:29:42  06:47:34  pass (physical stage 4,407 s)
   top-signoff       06:47:34  07:35:21  SIGNOFF PASS, 31 checks
   own scripts       06:47:34  07:35:21  all 11 pass
   ================  ========  ========  ==========================================

The rebuilt base passed its check against release 1.0 (DEF hashes of run
18 and sign-off's record check). The partition's ECO stage routed its first
pass with markers 884, 44, 36, 2, 2, 0 (248 s on eight threads), the same
as run 22's trial on three threads; the router's check found 2 markers that
the release did not have, a cleanup pass of their nets (3, 0) left none,
and the second repair round's route (164, 3, 1, 0) none either.

The top's ECO stage took 4,407 s. Its repair before the route added seven
buffers and resized one cell (setup at SS had read -515.4 ps on the placed
patch with the changed nets estimated). Its first route pass stopped twice
with DRT-1231, at the same two pins as in run 21, after 356 and 462 s; the
third start routed with markers 1,467, 299, 274, 7, 3, 3, 0 (531 s on
twelve threads), the same as run 22's trial on four, and its repair routed
again 334 given-back nets. The passes after it:

.. table:: Route passes of the top's ECO stage (run 23)

   ==========  ===========  ========================================  ===========  ==========  ================  ===============
   Pass        Nets opened  Router markers after each iteration       Given-back   Wiring      Gaps under the    New markers in
                                                                      nets         above M6    clock rule        the check after
                                                                      changed      changed
   ==========  ===========  ========================================  ===========  ==========  ================  ===============
   route_1     543          1,467, 299, 274, 7, 3, 3, 0 (531 s)       334          0           10                18
   cleanup 1   14           166, 9, 8, 1 (x6), 0 (469 s)              86           0           0                 4
   cleanup 2   1            25, 0 (491 s)                             0            0           0                 4
   cleanup 3   1            25, 0 (486 s)                             0            0           0                 4
   ==========  ===========  ========================================  ===========  ==========  ================  ===============

The four markers that the check kept finding after the first cleanup pass
are one place on M4 of net ``net2502`` (end-of-line spacing and keep-out,
at 13.78, 109.73 um), 12 nm from the edge of a check window's halo; all
of the release's own 153 markers lie within 40 nm of such an edge. Its net
was routed again twice to the same wire. Extracted, the patched top read +65.1 ps of setup
at SS and +3.8 ps of hold at FF in the functional mode (margins 10 and 3
ps), with no slew or capacitance limit broken.

The patched top's sign-off passed every check (31 recorded, 32 with
``--release``): routing with no marker, the DRC deck on its windows with
none judged, ``[frozen]`` with M7 to M9 and the clock tree unchanged, and
equiv and rtl against the 1.1 synthesis. ``make handoff`` and ``make
check-handoff`` passed on the patched databases.

.. table:: Run 23's top against release 1.0's (run 18), sign-off's figures

   ============================  ===========  ===========
   Figure                        Release 1.0  Release 1.1
   ============================  ===========  ===========
   Cells added (frozen)          --           404
   Cells removed (frozen)        --           322
   Cells resized (frozen)        --           0
   Cells moved (frozen)          --           0
   Nets routed again (frozen)    --           1392
   Placed cells                  35388        35470
   Wire length (um)              349342       352248
   Setup at SS, func (ps)        +65.1        +65.1
   Hold at FF, func (ps)         +4.2         +4.2
   Worst signal slew at SS (ps)  270.0        274.7
   Clock slew at TT (ps)         47.9         49.1
   Static IR drop (%)            1.95         1.95
   Power on the workload (mW)    284.09       284.12
   Router check markers          0            0
   DRC markers judged            0            0
   ============================  ===========  ===========

The partition's sign-off figures of run 23: cells added, removed and
resized 419, 283 and 13, 1,017 nets routed again, setup +6.2 ps, hold +15.4
ps, wire length 181,225 um, router and DRC markers 0.

Open
----

- The ECO's repair margins are not met after its two rounds on the
  partition (+8.2 ps of setup by its own timing in run 23, +6.2 ps at
  sign-off, against 20 ps); sign-off's limit (0 ps) is met.
- The router's check kept one place of four markers on the top after three
  cleanup passes (``net2502`` on M4, at a check window's halo edge), which
  sign-off's routing check does not find; the two cleanup passes after the
  first cost 18 minutes and changed nothing.
- The top's first route pass starts again twice at DRT-1231 (about 14
  minutes).
