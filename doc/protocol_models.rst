Protocol models
===============

Two Murphi models check the frame protocol of Lautoka-VSA before the
bookkeeping and egress RTL is written. The frame protocol model follows the
messages that the bookkeeping, the slices and the egress merge exchange over the
chains. The admission pipeline model follows the bookkeeping's one-cycle
admission loop beat by beat. Both are checked by Rumur (Debian package
``rumur``) at the smallest size at which requests collide.

Running the models
------------------

``make model`` installs Rumur when it is missing and builds and runs every
verifier in ``build/model``. It checks the two models first, then ten copies in
which one rule is changed back or broken, each of which must fail with a given
error. The target fails on any error in a model, on a changed copy that passes,
and on any verifier that runs longer than five minutes. Each verifier uses four
threads and is built and run like this:

.. code-block:: sh

   rumur --threads 4 --pack-state off --output build/model/frame_protocol.c models/frame_protocol.m
   cc -O2 -mcx16 -o build/model/frame_protocol build/model/frame_protocol.c -lpthread
   build/model/frame_protocol

A failing verifier writes its counterexample, one rule firing after another,
into ``build/model/NAME.log``. With four threads the trace is correct but not
always the shortest. Build the verifier with ``--threads 1`` when you want the
shortest one.

Frame protocol model
--------------------

The model (``models/frame_protocol.m``) contains the bookkeeping with its drop
table and credits, two slices and the egress merge. They talk over three
ordered channels, each of which delays a message for any time:

* the ingress chain from the bookkeeping through slice 0 and slice 1 to the
  merge, carrying params beats, chunk ends with their decision and verdicts,
* one westward channel from the merge through slice 1 and slice 0 to the
  bookkeeping, carrying grants, purges and done notices,
* the read chain from the slices to the merge.

The purge and the done notice share one channel because the request and event
chains pass the same partitions with one register each. Word and descriptor
releases reach the bookkeeping at any later time. A message that its receiver
does not expect in its present state is an error.

The source starts a frame when the next entry is free, ends it on the expected
word, or ends it early or late with a bad verdict, cutting the open chunk. The
slices queue admitted chunks, finish each decoder-model result at any time
before its first read, pop purged descriptors and serve one-beat grants. The
merge takes the entries in allocation order, grants one beat at a time, reads
the chunks in chunk order, and commits, or aborts, purges and sends the done
notice.

.. list-table:: Size of the frame protocol model
   :header-rows: 1

   * - Parameter
     - Value
   * - Slices
     - 2, both in one row
   * - Drop-table entries
     - 2
   * - Descriptor depth
     - 2 per slice
   * - Word credits
     - 3 per slice
   * - Chunk
     - 2 words, read by two grants of one beat, one chunk per slice and frame
   * - Chain depth
     - 2 beats on the ingress chain, 2 on the westward channel, 1 on the read chain

.. list-table:: Checks of the frame protocol model
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - An entry is freed only when no decision, grant, purge or read beat of its
       frame is in flight and every descriptor of the frame still held by a
       slice is purged. A descriptor whose entry was allocated again is never
       read.
   * - Data
     - A committed frame has a good verdict and was never dropped. Every beat
       written comes from an admitted descriptor of the head frame whose
       decoder-model result was final and clean.
   * - Order
     - Chunk ends reach the merge in chunk order, and read beats come in chunk
       order from the slice that the merge granted.
   * - Markers
     - A frame header is written only when no frame is open, a commit or an
       abort only when one is. The merge never leaves an open frame, and no
       frame is committed before all its chunks were read.
   * - Credits
     - For each slice the free credits, the releases in flight and the credits
       held by queued and travelling descriptors add up to the budget. No
       credit rises above its initial value.
   * - Progress
     - Deadlock detection (some rule changes the state in every state) and the
       liveness property that every state can reach a state with no frame,
       message or held credit left.

The model leaves out the bytes of a chunk and the rollback of a rejected chunk
in the slice, the parameter set and unsupported parameter sets, frames dropped
whole for want of an entry (they send nothing), more than one line per frame,
the register ring, the nonconforming pulses, resets, and the egress FIFO and
credit link, whose room only delays a grant. A chunk's start and end are one
step, because nothing else of the frame happens between them. The ingress
chain holds two beats where the design holds one per partition, so the source
waits in the model where the design never does. Descriptor credits never run
out before word credits at this size. The admission pipeline model covers that
case.

Admission pipeline model
------------------------

The model (``models/admission_pipeline.m``) is the bookkeeping's admission loop
at one step per ``clk_main`` cycle, with the drop table, the word and
descriptor credits and the per-slice keep flag of the open chunk. In every
cycle the ingress sends nothing, a data word, a word with ``in_eof`` or a word
with ``in_sof``, and the slices may return one word and one descriptor credit
each and the merge one done notice. The model marks seg0 and seg1 from the
chunk size as the chunk splitter does, with cuts on ``in_eof`` and on
``in_sof``. The steps of a beat run in the order seg0 start, seg0 end, seg1
start, seg1 end, and each one sees the drop-table and credit results of the
steps before it. Releases and done notices are added at the end of the cycle.
There are no stalls, because the bookkeeping never throttles the ingress.

.. list-table:: Size of the admission pipeline model
   :header-rows: 1

   * - Parameter
     - Value
   * - Slices
     - 2
   * - Drop-table entries
     - 2
   * - Descriptor depth
     - 2 per slice
   * - Word credits
     - 3 per slice
   * - Chunk size
     - 16 or 24 bytes, chosen per frame
   * - Frame
     - 2 lines, 4 chunks

The model checks that a chunk end always follows its own start decision, that
a frame once dropped reserves and admits nothing more (within the beat and in
later cycles, so back-to-back chunk ends of different slices see each other's
decisions), that no credit goes below zero or above its initial value, and that
the free, reserved and held credits of each slice add up to the budget. It
leaves out the slices and the merge, which return any credit they hold at any
later cycle and send a done notice for any busy entry, the parameter-set words
after ``in_sof`` (the params ride on the ``in_sof`` beat), verdict contents,
register writes, and chunk sizes other than 16 and 24 bytes. A copy whose
drop table and credits are written back one cycle late fails, which is why the
loop must close in one cycle.

Results
-------

.. list-table:: Model runs (``make model``)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Frame protocol
     - 6,085,878
     - 33,254,456
     - 134 s
     - No error, liveness holds
   * - Admission pipeline
     - 59,904
     - 6,899,200
     - 12 s
     - No error

.. list-table:: Changed rules that must fail (``make model``)
   :header-rows: 1

   * - Case
     - Change
     - Error reported
   * - ``verdict_wait``
     - The merge purges and frees a dropped frame before its verdict
     - entry freed while its old frame is in flight
   * - ``params_mark``
     - A params beat clears a pending purge without marking
     - read beat from the wrong slice or frame
   * - ``result_wait``
     - A grant is served before the decoder-model result is final
     - read beat before its decoder-model result is final
   * - ``grant_drain``
     - The merge aborts with a grant outstanding
     - read beat without a grant
   * - ``unkept_end``
     - The merge hears only chunk ends with keep set
     - chunk end out of order
   * - ``commit_stall``
     - The merge never commits
     - deadlock
   * - ``commit_stall_drain``
     - The same, with deadlock detection off (133 s)
     - liveness property "every frame drains" violated
   * - ``seg0_order``
     - seg0 end before seg0 start in a beat
     - chunk end before its start decision
   * - ``reject_return``
     - A reject returns words that were never reserved
     - credit above its initial value
   * - ``loop_latency``
     - The drop table and credits are written one cycle late
     - dropped frame reserves words

Every other case fails within 4 s on one thread, and its log holds the
shortest trace, from which the cases for the testbench below are written.

Rule changes
------------

The checks found three rules that fail. The models contain the changed rules
below, and the cases for the testbench show what fails without them.

.. list-table::
   :header-rows: 1

   * - Rule
     - What fails
     - Changed rule
   * - The merge finishes a dropped frame (purge, done notice) as soon as it is
       the head entry and dropped.
     - The done notice can reach the bookkeeping before ``in_eof``. The entry is
       then freed on the beat that sends the verdict, while the verdict is
       still on the ingress chain, and the merge must tell that late beat from
       the next frame of the entry (case 1).
     - The merge writes the abort marker at once but sends the purge and the
       done notice of a dropped frame only after the frame's verdict has
       reached it. Any beat for an entry between its done notice and its next
       params beat is then an error.
   * - A slice clears ``purge_pending[f]`` when a params beat for entry f
       passes it.
     - A purge pops one head descriptor per cycle. When the next frame of the
       entry passes the slice first, the remaining descriptors of the aborted
       frame become live again, and the next grant to that slice is served from
       them (case 2).
     - When a params beat for f passes while ``purge_pending[f]`` is set, the
       slice marks every descriptor it holds for f as purged before clearing
       the flag. Marked descriptors are popped ahead of any grant like those of
       a pending purge.
   * - The steps of a beat run in the order seg0 end, seg0 start, seg1 start,
       seg1 end.
     - A chunk that starts and ends in seg0 (a 16-byte chunk on a word
       boundary, or an aligned chunk cut in its first word) is decided before
       its own start, with the keep flag of an earlier chunk (case 6).
     - The order is seg0 start, seg0 end, seg1 start, seg1 end. When seg0
       carries both a start and an end, they belong to one chunk.

The RTL keeps the first changed rule's guarantee in another unit. The merge
sends the purge and the done notice of a dropped frame as soon as the frame
is the head entry and has no grant outstanding, and the frame bookkeeping frees an entry only when it has
seen both the frame's verdict and its done notice, so the entry is never
reallocated while its verdict is still on the ingress chain. The bench case
for case 1 passes on the RTL.

Without the first change the data checks still pass, provided the merge
ignores every beat of an entry between its done notice and the entry's next
params beat (the ``verdict_wait`` copy passes them once its freeing check is
deleted). The change removes that hazard and makes the ownership check hold.
Without the second change a committed frame can carry the data of an aborted
one. Without the third, every chunk that starts and ends in seg0 is admitted or
rejected on another chunk's reservation, and the word credits drift.

Decisions
---------

The rules left these points open. The models use the choice below, and the
specification must state it.

.. list-table::
   :header-rows: 1

   * - Point
     - Decision
   * - Aborting with a grant outstanding
     - The merge finishes a dropped frame only after the beats of its
       outstanding grant have arrived (case 4).
   * - Chunk ends with keep low
     - Every chunk end of a frame that has an entry is a decision for the
       merge, and an end with keep low is a reject. Otherwise a frame dropped
       at a chunk start for want of words is invisible to the merge (case 5).
   * - Returning a reservation
     - A reject returns the chunk's words only when its start was kept (case 7).
   * - Purge and done notice
     - The merge puts a purge on the request chain no later than the done
       notice that follows it on the event chain.
   * - Decoder-model result of a purged descriptor
     - A purge may pop a descriptor whose result is not yet final. The result
       then belongs to no descriptor and is dropped.
   * - Done notices in the admission loop
     - A done notice, like a release, takes effect at the end of its cycle, so
       an ``in_sof`` in the same cycle does not see the entry free.
   * - Nonconforming chunks
     - The merge writes no data of a chunk read with the bad flag and aborts the
       frame.

Cases for the testbench
-----------------------

Each case is the event sequence of a counterexample, with the stimulus that
leads the design into it. Entries are numbered as in the models, with frames A,
B and C in that order. Each case is a phase of the testbench run named in the
table at the end of this section. The run prints ``CASE n reached`` once it has
seen, at the ports and registers, that the design was in the situation, and it
fails if the situation was never reached.

1. Late verdict. Frame A gets entry 0. A chunk of A is rejected (cut, or short
   of credits) and the merge finishes A at once with a purge and a done notice.
   The done notice reaches the bookkeeping before A's verdict has passed the
   merge, and the bookkeeping frees entry 0. In the testbench, frame A has 200
   lines of 16-byte chunks, so its chunks arrive faster than the merge reads
   them and one is refused for want of a descriptor. A's ``in_eof`` is held
   back until A's abort marker has reached the sink. Three frames of one word
   with ``in_sof`` alone follow it, each ended by the next ``in_sof``, and then
   a good frame, which gets entry 0 four beats after A's verdict left the
   bookkeeping. A must end in one abort, and the good frame must commit with
   A's entry in its frame header.
2. Purge overtaken by a params beat. A gets entry 0 and its chunk on slice 0 is
   admitted. The merge reads the first of its two beats. A is truncated by
   ``in_eof``. B gets entry 1 and its chunk on slice 0 queues behind A's. The
   merge aborts A and sends the purge and the done notice for entry 0. C gets
   entry 0 and its params beat passes slice 0 before slice 0 pops A's
   descriptor. The merge grants B's chunk on slice 0 and slice 0 sends A's
   remaining beat. In the testbench, A has 62 lines of 32-byte chunks in slice
   0 and ends one word early, so that it still holds most of slice 0's
   descriptors when it is aborted. B follows with two chunks in slice 0, then
   two frames of one word. Frames of nine words are then offered back to back
   until A's abort reaches the sink. The first of them that gets an entry must
   get A's, and the run counts the descriptors that A still held against the
   cycles between the last refused ``in_sof`` and the accepted one. B and every
   committed frame must match the reference model byte for byte.
3. Read before the decoder-model result. A's chunk on slice 0 is admitted and
   the merge grants it at once. The slice must hold the grant until the
   result is final. Send a nonconforming chunk as A's first chunk with an idle
   sink. A must be aborted. The testbench also sends a frame whose third chunk
   is nonconforming and holds back that chunk's last word until the sink has
   received the second chunk, so that the merge is waiting when the chunk is
   admitted. Both frames must end in an abort after the bad chunk's header,
   with none of its data.
4. Verdict during a read. A's chunk on slice 0 is granted and its beat is on
   the read chain when A's bad verdict reaches the merge. The merge must take
   that beat before it aborts A and moves on. Send ``in_eof`` one word early
   just as the merge reads A's chunk, with B right behind. A ends in one abort
   and B commits. In the testbench, A has three lines of 32-byte chunks and
   ``in_eof`` on the first word of the third chunk. The idle cycles before that
   word grow four at a time, from a gap at which the merge never grants the
   second chunk to 24 cycles past the first gap at which it does, which is
   longer than the grant's round trip.
5. Drop at a chunk start. A holds slice 0's words. B's chunk on slice 0 finds
   too few words at its start, so B is dropped with keep low, and B's next
   chunk end is a cut on slice 1. The merge must count B's first end as a
   reject. Stall the sink so that B's first chunk start finds the slice buffer
   full, with B otherwise well formed. B must be aborted or send nothing, and
   the frames after it must go on. In the testbench, A is a 4,096-byte chunk
   behind a stalled sink, the frames of case 7 take the words that its read
   beats return, and B is a frame of one 4,096-byte chunk that finds none.
6. A 16-byte chunk. The first data word of a frame with 16-byte chunks carries
   seg0 with start and stop on slice 0. The start must reserve before the end
   is decided. Send frames with a chunk size of 16, and a frame of 32-byte
   chunks cut by ``in_eof`` in the first word of a chunk. The good frames must
   commit, and the frames after the cut one must be admitted as before.
7. Reject without a reservation. A frame is dropped at its params beat or at a
   chunk start, and every chunk end that follows has keep low. No credit may
   be returned for them. Stall the sink so that a frame with 16-byte chunks is
   dropped at a chunk start, then let the sink run and send frames that fill
   each slice buffer to its credit limit. They must commit intact. In the
   testbench, the frame comes behind case 5's A and has eight more chunks than
   slice register 10 gives free words in slice 0. The register must then read
   0, and a frame of one 16-byte chunk sent before the sink runs again must be
   refused, which fails when any refused end has returned a word. The later
   phases of the same run fill every slice to its credit limit.
8. Back-to-back chunk ends. With 16-byte chunks, slice 0 holds two
   descriptors. B's chunk on slice 0 is rejected for want of a descriptor in
   one cycle, and B's chunk on slice 1 ends in the next cycle. It must not be
   admitted. Stall the sink to fill slice 0's descriptor queue and send B with
   16-byte chunks. Slice 1's count of admitted chunks must not rise for B. In
   the testbench, a 1,024-byte chunk that the stalled link cannot take keeps
   the merge from reading slice 0, and a frame of ``DESC_DEPTH`` - 1 lines of
   16-byte chunks fills the rest of its queue. Slice register 4 must read
   ``DESC_DEPTH``.

.. list-table:: Testbench run of each case
   :header-rows: 1

   * - Case
     - Run
     - Reached when
   * - 1
     - ``late_result``
     - A is aborted before its ``in_eof`` and the good frame commits with A's
       entry
   * - 2
     - ``buffer_edge``
     - C gets A's entry while more of A's descriptors are left than the
       cycles from the refused ``in_sof`` to C's params beat
   * - 3
     - ``late_result``
     - Both frames are aborted right after the nonconforming chunk's header
   * - 4
     - ``late_result``
     - The sweep holds a gap without the grant and reaches 24 cycles past the
       first gap with it
   * - 5
     - ``buffer_edge``
     - Slice register 10 reads 0 before B, and B sends nothing
   * - 6
     - ``chunk_sizes``
     - The 16-byte frames commit, the cut frame is the one frame dropped by
       admission, and the frame after it commits
   * - 7
     - ``buffer_edge``
     - Slice register 10 reads 0 and the one-chunk frame sends nothing
   * - 8
     - ``buffer_edge``
     - Slice register 4 reads ``DESC_DEPTH`` and B sends nothing
