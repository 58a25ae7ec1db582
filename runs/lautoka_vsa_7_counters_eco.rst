Counter ECO on release 1.0 (run 19)
===================================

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

The ECO therefore routes only its own nets. Every other routed net is held
as fixed special wiring, its wire put back unchanged afterwards; held nets
with M1 or M2 shapes over a changed cell (clock nets, nets with a
non-default rule and nets at ports or macro pins aside) are routed again with
the changed nets; the non-default spacing on layers above the ECO's top
layer takes the layer's own spacing while the router runs; and the stored
pin access points are cleared first, since the router crashed writing new
ones for pins on held nets. The router's check is then compared with the
release's, and the nets of any marker that the release did not have are
routed again in another pass. Both levels route the ECO on M2 to M6, so the
top's M7 to M9 keep their shapes.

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

Open
----

- Both levels fail sign-off's routing check, on corner spacing and a few
  end-of-line rules (39 markers on the partition, 57 on the top), and the
  partition fails the DRC deck on the same kind (M2.S.6 and M3.S.6, 14 in
  the 36 windows drawn). Each marker lies between a wire that the ECO routed
  and a held wire: the router does not apply corner spacing to special
  wiring, so the held nets hide it. A check in a session of its own sees
  them (44 new markers on the partition), and a further pass over their nets
  only brought them to 39, since the nets that it routes again meet other
  held wires. A trial pass that also routed again every net within a
  micron of a new marker (1,480 nets) made it worse: 458 new markers. Holding
  the rest by a means to which the router applies corner spacing is the
  next step.
- A repair round after routing stops with EST-0104 (inconsistent
  parasitics) in this OpenROAD, so the stage repairs in its first round
  only; the partition's setup is +15.2 ps at sign-off against its 20 ps
  margin.
- Run 19's own deviations from the committed flow: the partition ran with
  one round, and its route pass took the router's check in the route's own
  session, against the placed database's check rather than the release's;
  the top was timed on the views of an earlier pass of the partition, and
  its final report and sign-off read the patched partition's final views.
- No ``make signoff`` has run on the ECO, so no figure here is release
  1.1's, and ``make handoff``, ``make check-handoff`` and the release run
  were not run on the patched databases.
