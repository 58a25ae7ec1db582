=============
Design review
=============

The plan was reviewed on the requirements and the plan alone, twice before
release 1.0 and once for the speed grade of release 1.3. Each row below gives a
failing case that was shown, its severity, the fix now in the
specification, and the testbench run or flow run that covers it. A row stays
open until that test or run has passed.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 20 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - One slice per line with 37-byte chunks at one word per cycle.
       Chunks that start on a word boundary need 1.3 buffer writes per cycle,
       so bytes are lost while the frame is still committed. With address bit
       7 as the row select a read also waits for a whole burst.
     - serious
     - Chunks are packed at byte granularity, descriptors hold the start byte
       and length, and address bit 0 selects the row, so a read waits at most
       one cycle.
     - chunk_sizes, buffer_edge, and the buffer's wait assertion
     - closed: chunk_sizes and buffer_edge pass, and the buffer asserts a wait of at most one cycle in every run
   * - R2
     - With an idle sink, the last chunk of a frame breaks the decoder model
       or ``in_eof`` ends the frame a line short. The commit marker leaves
       before the model's report arrives, and the report drops the next,
       good frame.
     - serious
     - The model result is final before the chunk can be read and travels in
       its read beats. The bookkeeping sends an end-of-frame verdict, and the
       merge commits only on a good verdict with every chunk clean. Events
       carry the frame's entry.
     - late_result
     - closed: late_result passes with slices 3 and 7 and both sink speeds
   * - R3
     - Fast corner, shift mode. With ``scan_en`` held at 1 on the clock gates'
       test enable, OpenSTA passes no clock through the gates, repair skips
       the gated registers and sign-off fails them on hold.
     - serious
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free. Only the
       sign-off mode SDCs hold them. Every gate's test enable is ``scan_en``.
     - Early sign-off of the placed partition in shift mode at the fast
       corner
     - closed: the routed partition's sign-off passes hold in shift mode at every corner (runs 14, 16 and 17, +15.4 ps at FF); slice run 2 had missed it by 12.4 ps before the constraints were fixed
   * - R4
     - Fast corner. A macro clocked 50 ps after its address register needs
       about 70 ps of hold buffering on each of its inputs, 292 per
       partition and some 14,000 buffers over the die.
     - serious
     - Macro clock pins are taken off the tree 30 to 40 ps ahead of the
       registers that drive them.
     - Hold report on the routed partition, with the hold buffers on macro
       inputs counted
     - closed: after routing, the flat clock report of run 39 (commit 52ca11a, 855 ps) reads every pair of every partition 32.6 to 36.4 ps ahead of its registers; the tree step tries nets near the channel head first, and the partition's ECO sizes each macro pair's clock buffer to bring its lead into 32 to 40 ps (run 36, before the sizing, read 29.0 ps on the h0 pairs)
   * - R5
     - Macros stacked in two pairs at the east corners leave a 13.6 um window
       for about 360 east-edge pins, past macros that block M1 to M4.
     - serious
     - The four macros stand in one row along the outer edge, in pairs that
       face a shared pin-access channel. The west and east edges are free for
       chain pins on M4 and M6.
     - Partition floorplan and global route
     - closed: the partition placed and routed globally with no overflow (slice runs 1 and 2), with the chain pins on the west and east edges
   * - R6
     - A 92 x 100 um core sized for 52% at synthesis ends at 58 to 67% once
       scan, the tree, repair and hold buffers are in.
     - serious
     - The 52% is the routed figure. The outline is 100 x 108 um (44% at
       floorplan) and the die 480 x 238 um, both recomputed from the first
       placed trial.
     - Utilization check
     - closed: on the outline frozen at RTL freeze (92.8 x 99.9 um) the routed partition is 52.9% full (runs 14 and 17, ``make top-check-die``, 50.5 to 53.5% allowed); run 7 had 45.2% on the larger first outline
   * - R7
     - A 2,560-pixel slice at 13 bits per pixel gives 4,160-byte chunks, which
       can never be reserved, so every frame is dropped without a flag.
       With 480-byte chunks only a few of the descriptor entries are ever
       used.
     - serious
     - Chunks from 16 to 4,096 bytes are supported. Any other parameter set
       is flagged and its frames are dropped whole. A partition holds at most
       ``DESC_DEPTH`` chunks and 4,096 bytes.
     - oversize, and the descriptor occupancy printed by workload
     - closed: oversize passes and workload prints the occupancy
   * - R8
     - ``rst_main_n`` falls between two edges in traffic. The registered
       ``in_ready`` is still high at the next edge, so the receiver counts a
       word that the cleared skid buffer drops. ``eg_valid`` and
       ``ring_out_valid`` behave alike.
     - minor
     - The three handshake outputs are gated by their reset synchronizer
       outputs, which assert at once.
     - reset_main, reset_sink, reset_ring, reset_min
     - closed: the four reset runs pass with the port monitors
   * - R9
     - ``in_ready`` held high gives 100% acceptance even while bytes are lost
       inside the block.
     - minor
     - The figure stays, and the same run compares every committed frame byte
       for byte and prints link use and descriptor occupancy.
     - workload
     - closed: workload compares every committed frame

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 20 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - C1
     - A 4,096-byte chunk granted whole returns 256 words in 241 ns while the
       link removes at most 60. The egress FIFO would need 4 KB of flops, and
       a smaller one either loses data or waits forever for room.
     - serious
     - Grants cover at most eight beats and are sent only when the FIFO has
       room reserved for them and their headers. The FIFO holds 64 words.
     - buffer_edge
     - closed: buffer_edge passes
   * - C2
     - With 4,090-byte chunks the second chunk occupies words 255 to 511, 257
       words. Its last word is written to address 255 and overwrites the
       chunk's first six bytes before they are read.
     - serious
     - The partial last word stays in the aligner and is written only when
       full, and reads of it are served from there. Reservations and
       releases count words per chunk, which keeps every written address
       free.
     - buffer_edge
     - closed: buffer_edge passes
   * - C3
     - A frame cut inside a 960-byte chunk of slice 0 keeps its 60-word
       reservation. After four such cuts slice 0 can reserve no chunk until
       the main reset.
     - serious
     - ``in_eof`` or ``in_sof`` inside a chunk ends it with a cut, which is
       always refused, returns the reservation and is rolled back in the
       partition.
     - late_result
     - closed: late_result and buffer_edge pass, with cut chunks in every slice
   * - C4
     - A commit marker waits in the egress FIFO while the merge works on the
       next frame, and ``rst_sink_n`` is pulsed. The marker is lost, the
       frame stays open at the store, and the credits reload while the store
       still holds words.
     - serious
     - The sink reset resets both ends of the link. The block first sends a
       reset abort, the store discards the open frame and returns no credit
       for earlier words, and the merge drops its frame without a marker.
     - reset_sink, reset_min
     - closed: reset_sink and reset_min pass
   * - C5
     - Full-rate 1080p frames overflow the buffers and are all dropped, yet
       ``in_ready`` stays high and the workload passes with no frame
       committed. No rate at which frames must get through is stated.
     - serious
     - The specification states the egress rate and, per slice count, the
       burst and spacing at which every frame must be committed.
     - paced, workload
     - closed: paced passes and fails 40% past the stated rate
   * - C6
     - Picture width 7,680 with slice width 640 gives 12 slices per line, for
       which no partition exists, and a zero slice width never ends the
       slice count.
     - serious
     - More than eight slices per line or a zero size is unsupported, flagged
       and dropped whole. The slice count stops after eight steps.
     - oversize
     - closed: oversize passes

Implementation findings
=======================

These rows come from the flow runs rather than from a review of the plan.
Each is held to the same rule: the row stays open until its run has passed.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 20 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - P1
     - At ``DESC_DEPTH`` 64 the descriptor queue's 4,400 cells were placed
       at the density target, and the clock gates of its 64 entries and
       360 hold buffers then filled its centre to full density. Detailed
       routing ran for three and a half hours and still had 141
       violations, all inside the queue.
     - serious
     - The partition's placement target is 0.55 instead of 0.60, and every
       cell keeps one free site on each side in global and detailed
       placement. The queue's densest 5 um bin falls from 103% to 57%.
       The tree builder still stacked the 64 entry gates and their root
       buffers in one 14 x 15 um patch with double-spaced nets, so after the
       tree each gate and its root buffer move to their own point of an 8 x 8
       grid over the queue's registers, the entry trees lose the non-default
       rule, and global route plans M2 and M3 at 0.45 and 0.35.
     - Runs 7 and 10, detailed route
     - closed: run 10 routed to no markers in seven iterations (14 minutes on eight threads), and the partition's whole sign-off run passed every check but its record row
   * - P2
     - The east column of the top holds the egress merge, the egress FIFO
       (4,224 flip-flops) and the parameter-set store (4,096 flip-flops) in
       19.2 um. It was 55% full after placement, and global routing
       overflowed there, mostly in the horizontal direction around the
       FIFO's row clocks. The west column was 22% full in 22.9 um.
     - serious
     - The west column narrows to 13.9 um and the east column widens to
       38.3 um, with the die 10 um wider (489.984 um, aspect 2.06) and the
       channels unchanged.
     - Runs 8 and 12, global and detailed route
     - closed: runs 8, 9, 11 and 12 routed globally with no overflow (14.2 to 14.4% of the resources), and run 12 routed in detail to no markers
   * - P3
     - The main reset synchronizer stands at the west edge, and its output
       reaches the egress merge 450 um away through three buffers before
       15 levels of the merge's logic. After global route of the top the
       worst setup paths, -41.4 ps on ``u_egress_merge.marker_commit`` and
       -17.1 ps on the egress FIFO rows, all start there.
     - serious
     - The egress merge and the FIFO's main side take a reset pipe of their
       own (``u_rst_egress_pipe``), released on the same edge as the
       partitions, which are the only units they trade data with. Each
       partition takes a pipe of its own (``u_rst_slice0_pipe`` to
       ``u_rst_slice7_pipe``), and the pipe's registers carry the keep
       attribute, because synthesis merged the equal pipes into one pair of
       registers placed east, from which a flat run missed by 54.3 ps into
       ``u_slice4``.
     - Runs 9, 11 and 12; flat timing; reset_main, reset_sink and reset_min
     - closed: the bench's twelve runs pass with the nine pipes, the synthesized top keeps all 18 stages, run 11's global route had +1.1 ps of setup with no reset path in the worst list (run 9: -24.0 ps), and flat timing of the routed run 12 passes at SS with +32.8 ps (worst path in the frame bookkeeping)
   * - P4
     - The top's registers placed between the partitions (375, with the
       new reset pipes) joined the column quarters' clock trees, which
       then ran leaf wires of 100 um and more. Balanced at the slow corner,
       they clocked the top's registers up to 200 ps after the partitions'
       at the fast one, and global route missed hold by up to 96 ps on 952
       endpoints (run 11).
     - serious
     - Registers within the partitions' span take a clock root for each
       half of the channels, balanced with the other groups.
     - Run 12, global route and sign-off
     - closed: run 12's global route repaired its 219 hold endpoints with 248 buffers, and its sign-off slack passes (hold +5.5 ps); the channel trees' long wires leave 4 clock pins over the clock slew limit, which stays open in the sign-off's pending list
   * - P5
     - The top's registers within the partitions' span had one clock root for
       each half of the channels. A leaf buffer of the east root drove the
       reset pipes of partitions 2 and 6 and those of partitions 3 and 7,
       100 um apart, and four clock pins read up to 109.9 ps of slew at TT
       against the 60 ps limit (run 12).
     - serious
     - Each partition column has its own channel root for the registers
       nearest it, and the balancing step brings each root level with the
       other groups.
     - Run 15, sign-off clock slew
     - closed: in run 15's sign-off (before its ECO stage) no channel clock pin is over the limit; one pin of a PPS store entry's gated tree, whose second-level buffer drives 15 loads over 59 x 43 um, reads 64.5 ps and stays open in the sign-off's pending list
   * - P6
     - The top's drop analysis draws each partition's whole current, 49.5 mA
       a rail, at the partition's middle. With one M8 strap of a net every
       10.8 um and an M7 pair in every second free gap, the worst partition
       dropped 2.47% (VDD) and 2.52% (VSS) in run 12, against the top's 2%.
     - serious
     - M8 straps of each net every 5.4 um and an M7 pair in every free gap
       between the reserved bands (specification, "Power plan").
     - Grid trial on run 12's floorplan; run 15, sign-off IR drop
     - closed: run 15's sign-off (before its ECO stage) reads 1.29% (VDD) and 1.95% (VSS) at the top, and with the partition's 0.66% and 0.51% the rails drop 1.95% and 2.46% of the 3%
   * - P7
     - ``scan_in[10]`` drove its first scan flip-flop straight from the pin
       (run 12). The flow buffers the ports before global placement, and the
       top's own chains are stitched after it.
     - minor
     - The stitching step puts a buffer at the pin of every chain input that
       meets a flip-flop.
     - Run 15, sign-off port buffers
     - closed: run 15's sign-off passes port_buffers
   * - P8
     - Each bit of the egress FIFO's write data drives 32 rows. Placement
       kept each bit's rows together but left its buffer at the data mux,
       90 um away, and the routed nets read up to 379 ps of slew at SS
       against 320 ps (84 pins, run 12).
     - serious
     - After global placement each bit's rows are split into groups of eight
       with a buffer at each group's centre, and a trunk buffer halfway to a
       far group. Repair keeps 35% below the slew limit, since run 15's last
       five pins over it (ingress head-row nets that an INVx1 drives to two
       partitions) read 30% above the estimate after routing.
     - Runs 15 and 17, sign-off slew
     - closed: run 17's routed top, signed off without its ECO stage, passes signal slew at every corner (worst 270 ps at SS; run 15 had 5 pins over, run 12 84)
   * - P9
     - The partition's abstract ended its whole-block obstruction at the
       placed content (y = 106.943 um in the tree database's view and
       107.474 um in the routed one's, of a 108 um outline), so the top was
       routed on a LEF that differed from the final one and both left a strip
       open to the top's router.
     - minor
     - Both kinds of view stretch every obstruction to the outline, so they
       are equal and the top is routed on the final LEF's geometry.
     - Run 15, sign-off macros
     - closed: run 15's sign-off passes macros lef/vsa_slice
   * - P10
     - The flow's GDS merge reads the partition's GDS into the top's layout.
       The top's DEF and the partition's GDS hold generated vias of the same
       name and different shapes, which the merge made one cell, so the
       partition's tree in the top's GDS drew four M6 pieces that its own GDS
       does not have, and sign-off lvs found ``vsa_slice`` not drawn as in
       its library (run 15).
     - serious
     - ``merge_gds.py`` streams the top from its DEF with the kit's cells and
       copies the partition's cell tree whole, so that clashing cells keep
       their shapes under new names.
     - Run 15, sign-off lvs on the re-streamed GDS
     - closed: lvs passes 7 of 7 items on run 15's re-streamed GDS
   * - P11
     - The tree builder left one register of PPS store entry 3 on the net of
       the entry's twelve leaf buffers, at the far end of that net's wire, so
       its clock pin read 64.5 ps of slew at TT against the 60 ps limit
       (run 15).
     - minor
     - After the tree, every register on a net that drives leaf buffers
       moves to the nearest leaf buffer's net. The ECO stage splits or
       moves any clock sink that still reads over 60 ps at SS.
     - Run 17, sign-off clock slew
     - closed: run 17 moved three such registers after its tree, and its routed top, signed off without its ECO stage, passes clock slew (worst 47.9 ps at TT)
   * - P12
     - The placer put port buffers beside their logic. The buffer of
       ``eg_data[48]`` stood 46 um from its pin, and the block's timing model,
       which lumps that wire into the port's capacitance, read its clock to
       output 5.0 ps under flat timing at FF, and the hand-off check failed
       it against its 5 ps tolerance (run 15).
     - minor
     - After global placement every port buffer moves to the core edge at
       its pin.
     - Run 17, ``make check-handoff``
     - closed: run 17 moved 263 port buffers to their pins, and ``make check-handoff`` on its routed top passes, with the fast model's clock to output on ``eg_data[48]`` within 0.3 ps of flat timing (5.0 ps on run 15) and no port more than 0.7 ps from it
   * - P13
     - The top's ECO timed the routed top with the flow's constraints, which
       leave ``scan_en`` free, and split clock nets at 60 ps at SS. On run 17
       it put a hold buffer on a scan enable pin (-3.5 ps at FF) and split a
       clock net whose sinks read 47.9 ps at TT, neither of which sign-off
       asks for, and each change costs a detailed route of the whole top.
     - minor
     - The ECO reads the functional mode's constraints after the
       parasitics, as sign-off reads them, and splits clock nets over 63 ps
       at SS, 5% under the TT limit at the smallest SS to TT ratio measured
       (1.11).
     - Run 18, the top's ECO stage and sign-off
     - closed: run 18's ECO stage read +65.1 ps of setup and +3.8 ps of hold in the functional mode, split no clock net and copied the routed database, and the top's sign-off passes (hold +4.2 ps, clock slew 47.9 ps at TT)
   * - P14
     - Read back from its database, a routed level shows router markers
       that it did not have when it was written (about 360 on the top, run
       15), and a detailed route after a small change works on every routed
       net of the level. On run 18's partition the router took 18 to 37
       minutes for the counter ECO's 583 nets and left 45 markers, and on
       the top it stopped twice with DRT-1231 after 26 and 61 minutes.
     - serious
     - The ECO routes only its own nets again. The rest of the level is held
       as fixed special wiring while the global router plans the ECO's
       nets, and is given back to the detailed router as routed nets, whose
       incremental mode keeps their wires and routes the open nets; its
       repair iterations route again only nets at a marker. Held nets with
       M1 or M2 shapes over a changed cell are routed again with the ECO's
       nets. The clock nets with a non-default rule stay held, since the
       router reads their tapered pin wires back with the rule's spacing,
       and so do the nets that reach above M6 in the first pass. The clock
       tree's non-default spacing above the router's top layer (4 um on
       Pad, wider than the router's window) takes the layer's own spacing
       while the router runs, and a DRT-1231 at an unchanged net's pin
       opens that net and runs the step again. The router's check in a
       session of its own is compared with the release's, and cleanup
       passes route the nets of any new marker again, with the nets that
       reach M7 and the clock nets at a marker given back and the wiring
       above M6 checked unchanged.
     - Runs 19 to 22, the ECO stage of both levels, and make signoff's runs
       (runs 21 and 23)
     - closed: run 23's make signoff routed the counter ECO at both levels to no marker in sign-off's routing check and DRC deck, with the top's M7 to M9 unchanged (SIGNOFF PASS at both levels); before it, run 19 held the rest of the level as special wiring through detailed route too, which hid corner spacing from the router and left 39 and 57 markers; the routed mode left none on the partition in runs 20 and 21 (sign-off's routing and drc passed), but at the top (run 21) its repair routed again 652 nets and the check then found 27 new markers, whose nets a further pass was routing again
   * - P15
     - The top is synthesized flat, so the counter change renumbers and
       reshares the top's gates: a structural comparison of the two
       syntheses finds 1,302 top registers (191 in the partition) whose
       next-state logic is built differently, most of them functionally
       unchanged, and a patch of all of them would rebuild much of the top.
     - minor
     - The patch carries the cones of the registers that the change request
       names (80 at the top, 96 in the partition), reuses every net whose
       logic the old synthesis also has, and leaves the other registers'
       logic as it is. Sign-off's equivalence check judges the patched
       layout against the new synthesis register by register.
     - Sign-off's equiv check on each patched level
     - closed: on the patched, unplaced databases of run 19 equiv passed at both levels, and it failed on the unpatched partition (108 registers differ)


Review of the 855 ps speed grade
================================

The speed grade of release 1.3 changes the cycle that every path of the
architecture was planned in, so its section of the specification was
reviewed on the requirements and that section alone before any change to the
RTL or the flow. The review recomputed the budgets from the kit's Liberty.
Rows S1 to S9 are its findings; each row stays open until its run or test
has passed.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 20 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - S1
     - The loop's fallback computed ``word_credit >= loop_need`` from the
       credit's next value a cycle early. That only moves the loop's
       register to after the credit multiplexer: the comparison, the slice
       select, the reservation and the multiplexer stay in one cycle.
     - medium
     - The fallback compares both outcomes (with and without this cycle's
       reservation) a cycle early and leaves only a two-input multiplexer in
       the loop (specification, Bookkeeping loop).
     - Setup of ``word_credit`` to ``word_credit`` at SS in the release run;
       the locked bench's back-to-back chunk ends if the fallback is built
     - open
   * - S2
     - The loop's figures did not add up with the budget table: 709 ps of
       logic against 730 ps left would give +21 ps at 855 ps, not -11.6 ps,
       and the path's flip-flop and clock terms were not given.
     - medium
     - The section gives run 29's whole path: an RVT ``SDFHx2`` launch with
       105.8 ps of clock to output, 708.7 ps of logic, 15.7 ps setup and
       6.3 ps of unshared clock, +76.5 ps at 943 ps.
     - Flat timing of run 29 (``report_checks -format full_clock_expanded``),
       read for the section
     - closed: the sum matches run 29's report within 0.1 ps
   * - S3
     - The macro gates' clock pins were modelled 60 ps ahead of their
       registers before the tree, but a gate into a 25 fF macro pin plus the
       macro's 30 to 40 ps lead puts them 80 to 100 ps ahead or more, so an
       enable repaired to 0 ps at placement lands 20 to 40 ps short after the
       tree.
     - medium
     - Run 31 measured 120 ps for every macro gate on the built tree (148 ps
       for the aligner's data gate), and the flow gives the macro gates that
       lead before the tree.
     - Macro gate enable slack after routing in the release run
     - open
   * - S4
     - Budgets that shrink by more than the 88 ps of period were not
       screened: the partition's outputs lose 113 ps against their split.
     - medium
     - The section lists run 29's output slack against the new split (worst
       ``ing_o`` at +108.2 ps) and notes that the top times its chain hops
       on the partition's timing model, not on its budgets.
     - Sign-off's port budget and slack checks of the partition at 855 ps
     - open
   * - S5
     - The budget table used an SLVT flip-flop's clock to output and setup;
       between LVT registers, the main flavour, 707 ps are left, not 730 ps.
       The OCV sentence read as 0.1 ps for each unshared picosecond on each
       side.
     - medium
     - The table gives LVT at 943 and 855 ps and SLVT at 855 ps, with RVT
       in the text, and the OCV cost is 0.05 ps a picosecond on each side.
     - Section text, checked against the kit's Liberty
     - closed: the table's terms are the Liberty values at 40 ps clock slew
   * - S6
     - The SRAM figures rest on a typical-only view derated 10%, while the
       kit's cells are up to 1.45 times slower at SS; scaled so, the address
       and write data keep only +12 to +20 ps at 855 ps.
     - medium
     - The section marks every figure through a macro as an estimate and
       gives the scaled figures beside the derated ones. No slower view of
       the macro exists to time against.
     - None; stays listed among the open items as long as the macro has a
       typical view only
     - open (no view)
   * - S7
     - The macro lead's hold argument used the SS lead; at FF the lead is
       about 20 ps, which does not cover the macro's 55 ps hold alone.
     - low
     - The section gives the lead at both corners and relies on hold repair
       at the macro inputs, as release 1.2 did.
     - Hold at FF in the release run's sign-off (macro pins included)
     - open
   * - S8
     - A crossing bound of one 855 ps period sits exactly at the limit for
       the Gray pointers and levels that ``clk_main`` launches, and
       ``-ignore_clock_latency`` leaves the launching skew out.
     - low
     - Every crossing bound is one ``clk_main`` period less 100 ps (755 ps),
       which covers the top's register skew of run 29 (69 ps).
     - Sign-off's crossings, constrained and slack checks of the top at
       855 ps
     - open
   * - S9
     - Power and static IR drop rise with the clock, and the section did not
       recheck them.
     - medium
     - The section scales run 29's power and drop by 1.10 (about 23 mW, 192
       mW, and at most 1.30% at the top), and sign-off measures both on a
       workload run at 855 ps.
     - Sign-off's power, ir and goals checks at both levels in the release
       run
     - open
