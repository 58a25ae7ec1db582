=========================
Lautoka-VSA specification
=========================

Lautoka-VSA is the DisplayPort DSC ingress speed adapter of the emulator video
interface chip. It takes the compressed stream of one receive port as 128-bit
words at up to one word per ``clk_main`` cycle (1.17 GHz), keeps the whole
frames that the emulator-side frame store can take, and sends them to the store
over a 64-bit credit link at 250 MHz. A frame that cannot be kept is dropped at
chunk granularity and never reaches the store in part. Every frame that the
store sees ends in one commit or one abort marker.

The block is built in ASAP7 as the top level ``lautoka_vsa`` with eight
identical hardened partitions ``vsa_slice`` (instances ``u_slice0`` to
``u_slice7``), each owning one slice column of the picture and four
``fakeram7_128x64`` macros. The ports, word formats and registers are given in
the Lautoka-VSA interface document. This document describes how the block works
and how it is built.


Function and data flow
======================

A DSC picture is cut into slices, ``S`` of them side by side on each line
(1 to 8 here). Every line of every slice is coded as one chunk of
``chunk_size`` bytes, and the stream carries the chunks in order: line 0
slice 0 to slice ``S`` - 1, then line 1, and so on. Partition ``s`` handles the
chunks of slice ``s``.

.. table:: Units and their places

   ============================  ==================  ==========================================================
   Unit                          Place               Job
   ============================  ==================  ==========================================================
   Ingress skid buffer           west column         Registers ``in_*`` at the pins, two entries deep.
   Parameter-set parser          west column         Takes the 128-byte picture parameter set (PPS) from words
                                                     0 to 7 and derives ``S``, the drain per line and the
                                                     support check.
   Chunk splitter                west column         Marks, for every word, the one or two chunk pieces
                                                     (segments) that it holds.
   Frame bookkeeping             west column         Keeps the drop table and the per-slice credits, and
                                                     decides whether each chunk is kept and admitted.
   Slice partition               ``u_slice0`` to 7   Chunk aligner, chunk buffer of 256 words of 128 bits,
                                                     descriptor queue of ``DESC_DEPTH`` entries, decoder
                                                     model, registers.
   Egress merge                  east column         Grants slices in chunk order and writes headers, data
                                                     and markers into the egress FIFO.
   Egress FIFO and credit link   east column         Crosses to ``clk_sink`` and sends words on ``eg_*``
                                                     while credits are available.
   Ring node                     west column         Turns ring packets (``clk_ring``) into register
                                                     accesses in ``clk_main``.
   ============================  ==================  ==========================================================

The partitions are joined by four register chains. In each row the ingress and
read chains run west to east and the request and event chains run east to west.
Every partition registers each chain input at its edge and drives the next
partition from that register, so a beat takes exactly one cycle per partition
and no top-level net spans more than one partition and one channel. Row 0
(south) holds slices 0 to 3 and row 1 (north) slices 4 to 7, west to east.

Normal operation of one frame runs as follows.

1. The receiver sends the frame with ``in_sof`` on word 0. Words 0 to 7 are the
   PPS, and the compressed data starts at word 8, lane 0.
2. The bookkeeping gives the frame one of four drop-table entries. The parser
   checks the PPS and sends a parameter beat on the ingress chain with the
   beat that carries PPS word 7.
3. The splitter walks the data in chunk order. At each chunk start the
   bookkeeping reserves the chunk's words in its slice. At each chunk end it
   admits the chunk if the frame is still kept and a descriptor entry is free.
4. The addressed partition packs the chunk's bytes back to back into its
   buffer, writes a descriptor when the chunk is admitted, and runs the
   decoder model on it.
5. The merge, at the east end of row 0, sees every decision. For the oldest
   frame it writes the frame header, then for each chunk in order a chunk
   header and the chunk data, which it fetches with grants of at most eight
   beats.
6. When the frame's end-of-frame verdict is good and every chunk has been read
   clean, the merge writes the commit marker, sends a done notice to the
   bookkeeping and moves to the next entry.


Frame protocol
==============

Drop-table entries
------------------

The bookkeeping holds four entries (``FRAMES``), each with the flags
allocated, dropped, ingress ended and merge done. Entries are handed out
strictly round robin (0, 1, 2, 3, 0, ...) at ``in_sof``. If the next entry is
still allocated, the new frame is dropped whole. It gets no entry, and none of
its beats carry a PPS flag, parameters, segments or a verdict, so neither the
slices nor the merge ever see it. A word that carries both ``in_sof`` and
``in_eof`` is treated the same way. Both cases are counted in top register 3.
The parser still reads the PPS of a frame dropped at ``in_sof``, so such a
frame that reaches PPS word 7 updates top register 5 (``LAST_SLICES``) and can
set top status bit 0.

An entry is freed once its verdict has been sent and the merge's done notice
for it has come back on the event chain.

Admission
---------

Each slice has two credit counts in the bookkeeping: free buffer words
(0 to 256, reset 256) and free descriptor entries (0 to ``DESC_DEPTH``, reset
``DESC_DEPTH``). A chunk of ``L`` bytes reserves ``W = ceil(L/16)`` words.

* At a chunk start the chunk is kept if its frame is not dropped and the slice
  has at least ``W`` free words. A kept chunk takes its ``W`` words at once.
  A chunk that is not kept marks the frame dropped.
* At a chunk end the chunk is admitted if it was kept, is not a cut, its frame
  is not dropped (including a drop decided earlier in the same beat) and the
  slice has a free descriptor entry. Admission takes one descriptor credit. A
  kept chunk that is refused returns its ``W`` words and marks the frame
  dropped.
* A word holds at most two segments. Segment 0 is decided first and then
  segment 1, and within a segment the start is decided before the end. Every
  decision sees the drop-table and credit results of the ones before it in
  the same beat.
* Releases from the event chain (one word or one descriptor per slice and
  cycle) are added at the end of the cycle in which they arrive, so an
  admission in that cycle does not see them. Credits therefore come back late
  but never early, and a late return can only delay admission.

The start check, the end check and the update of the drop table and credits
for all segments of one beat close in one ``clk_main`` cycle, because two chunk
ends of different slices can follow each other on consecutive words and each
must see the other's decision.

A frame whose PPS is unsupported is marked dropped at its parameter beat, and
the splitter then marks no segments for it.

Cut chunks
----------

When ``in_eof`` or a new ``in_sof`` arrives while a chunk is open, the splitter
ends that chunk with a cut (``stop`` and ``cut`` set). On an ``in_sof`` word the
cut rides on segment 0 with a count of zero and belongs to the previous frame.
The bookkeeping always refuses a cut chunk and returns its reservation, and the
partition rolls its write pointer back to the chunk's start. A frame truncated
inside a chunk therefore leaves no reservation behind.

End-of-frame verdict
--------------------

The bookkeeping sends one verdict for every frame that has an entry. It is
sent on the ``in_eof`` word, or on the next ``in_sof`` word if that comes
first. The verdict is good when the PPS is supported, ``in_eof`` comes on
exactly the word that holds the frame's last data byte, and no chunk decision
in that beat dropped the frame. It is bad when ``in_eof`` comes early or late
or not at all. Words after the expected last word are not split into chunks.

Drop and purge
--------------

The merge keeps its own copy of the drop table from the decisions on the
ingress chain. It drops an entry when it sees a refused start or end, a bad
verdict, an unsupported PPS or a read beat with the bad flag, and also while
the sink side is in reset (see Resets). For a dropped head entry the merge
takes these steps in order:

1. It waits for the last beat of a grant that is still outstanding. Clean
   beats of that grant are still written to the FIFO, and beats with the bad
   flag are not. The abort marker of step 2 tells the sink to drop them with
   the rest of the frame.
2. If a frame header was sent for the entry, it writes an abort marker.
3. It sends a purge for the entry on the request chain.
4. It sends the done notice on the event chain, never before the purge.

A purge sets a purge-pending flag for that frame tag in every partition. The
partition then pops, one per cycle, every head descriptor whose tag has a purge
pending, returning its descriptor credit and the word credits it has not yet
returned. Word credits owed by purged chunks are returned one per cycle after
the credits of read beats. The flag clears when the next parameter beat for
that tag passes the partition.

Because a tag is reused when its entry is reallocated, each partition also
keeps a one-bit generation per tag. The generation toggles on every parameter
beat of the tag and is stored in each descriptor. A head descriptor whose
generation is not the current one belongs to an earlier frame that was
purged, and is popped like a purged one. This covers the case in which a
partition still holds many purged descriptors when the tag's next frame
starts.

Commit and abort
----------------

The merge handles entries in allocation order, one at a time. For the head
entry it waits until the next chunk in order (slice = chunk index mod ``S``)
has been admitted. Before the frame's first grant it writes the frame header
(one header word and 16 PPS words), and before each chunk's first grant the
chunk header. Grants cover at most eight beats (``GRANT_BEATS``) and are sent
only when the egress FIFO has room reserved for their data (two words per
beat) and for any header written ahead of them. One grant is outstanding at a
time. Within a frame, a grant of ``b`` beats takes at most ``22 + b``
``clk_main`` cycles from leaving the merge to the next grant leaving when the
next grant begins another chunk, whose header the merge writes in between,
and ``21 + b`` when it continues the same chunk. These bounds are set by
``u_slice0`` and ``u_slice4``, and each partition further east takes two
cycles less. A grant reads at most ``b + 1`` buffer words, because its beats
need not start on a word boundary. While the slice is still taking ingress
data, each of these reads can wait one cycle for a write (see Write priority),
which adds up to ``b + 1`` cycles to the bound. The largest single
reservation is a frame header, a chunk header and an eight-beat grant,
17 + 1 + 16 = 34 words, and the Gray pointers want a power of two, so the
egress FIFO holds 64 words.

The frame is committed when its verdict is good and every admitted chunk has
been read with the bad flag clear. The merge then writes the commit marker and
sends the done notice. A frame dropped before its first grant sends nothing at
all to the egress and uses no frame number. A frame that has sent its header
ends in one abort marker if it is dropped later. The number of data words that
precede an abort marker is not defined, and the store discards them.


Credits
-------

Two credit loops keep the block from overrunning a buffer. Inside the block
the bookkeeping holds, per slice, the free buffer words and free descriptor
entries described under Admission, and the partitions return them on the event
chain as chunks are read or purged. Between the block and the store the credit
link holds a count of words that the store can take, loaded from egress
register 0 when the sink reset is released, decremented for every word sent and
incremented for every cycle with ``eg_credit`` high. ``eg_valid`` is high only
while that count is above zero. The interface document gives the link's
timing.


Chunk buffer
============

Each partition stores its slice's bytes in 256 words of 128 bits on four
``fakeram7_128x64`` macros, two deep by two wide. The chunk aligner packs the
bytes back to back, so a chunk can start in the middle of a word and the
partition writes at most one word per cycle even with one slice per line.

.. table:: Buffer memory map (word address ``a[7:0]``)

   =================  ==============  ==============  ==========================
   Macro instance     Row ``a[0]``    Macro address   Data bits of the word
   =================  ==============  ==============  ==========================
   ``u_ram_r0_h0``    0 (even words)  ``a[7:1]``      half 0, ``[63:0]``
   ``u_ram_r0_h1``    0 (even words)  ``a[7:1]``      half 1, ``[127:64]``
   ``u_ram_r1_h0``    1 (odd words)   ``a[7:1]``      half 0, ``[63:0]``
   ``u_ram_r1_h1``    1 (odd words)   ``a[7:1]``      half 1, ``[127:64]``
   =================  ==============  ==============  ==========================

Byte ``k`` of a buffer word is bits ``8k+7:8k``, and slice byte address ``x``
is byte ``x mod 16`` of word index ``x / 16``. Write and read pointers are
unwrapped word indices of 9 bits, and the word index ``w`` is stored at address
``w mod 256``. A write always writes both halves of one row.

Write path
----------

The last word of the stream, while it is not yet full, stays in the aligner's
partial-word register and is written to the SRAM only when it is full. A read
of the word index that the partial-word register holds is served from that
register. Reservations count words per chunk, ``ceil(L/16)``, and the read side
returns one word credit per read beat of a chunk, so a chunk returns exactly
what it reserved. The unread bytes of the partition never exceed 16 times the
words held in reservations, which is at most 4,096. When word index ``w``
becomes full, bytes up to ``16w + 15`` have been written, so at least
``16w + 16 - 4096`` of them have been read and word ``w - 256``, which shares
its address, has been read in full. The SRAM write of a full word can
therefore never overwrite unread bytes, whatever the chunk size.

A refused end rolls the write pointer and the partial-word register back to
the chunk's first byte before any later segment of the same beat is appended.

Read pipeline
-------------

A read takes two cycles from the address register to registered read data:

1. In cycle 0 the word address and the row select ``a[0]`` are registered.
2. At edge 1 both macros of the selected row read.
3. At edge 2 the bank mux, driven by the registered row select, chooses the
   row for each half, and the read-data register captures the word.

The requirement allows three cycles, bank select included. The third cycle is
kept in reserve for closure and for the one-cycle wait below. The macros'
clock gates (see Power) leave these cycles unchanged.

Write priority
--------------

Each macro has one port. A read and a write to different rows proceed in the
same cycle. When both address the same row, the write goes first and the read
waits one cycle. Writes come at most one per cycle and consecutive words
alternate rows, so the row is always free in the next cycle and no read waits
more than one cycle. An assertion in the buffer checks that no read waits
twice, and another that read data is registered within three cycles of its
address, the wait included.

Descriptors and reads
---------------------

An admitted chunk gets a descriptor with its start byte address (13 bits,
unwrapped), byte length (13), frame tag (2), generation (1), line within the
frame (16), first and last line flags, the decoder-model result and a valid
bit. The valid bit is set when the model result is final, at most four cycles
after the end beat, so the result is always known before the chunk can be read.

A grant names a slice and a number of beats. The addressed partition first
pops any purged head descriptors, waits until the head descriptor is valid,
and sends the beats, realigned so that byte 0 of the chunk is lane 0 of the
chunk's first beat. Each beat holds 16 bytes, except the chunk's last, which
holds the rest. The partition sends one word-credit release per beat and one
descriptor release with the chunk's last beat.


Virtual decoder buffer model
============================

The model follows the fill ``F`` (in bits) of the decoder's rate buffer for its
slice, using the frame's ``chunk_size``, ``slice_height``, ``rc_model_size``
and ``drain_bits = (slice_width * bits_per_pixel) >> 4``, where
``bits_per_pixel`` is in units of 1/16 bit.

* At the start of a kept chunk on the first line of a slice row
  (``row_first``), ``F`` and the row's line count are cleared.
* At the end of an admitted chunk of ``L`` bytes the line count rises by one,
  ``F' = F + 8L``, and the chunk is bad when ``L`` differs from
  ``chunk_size``, ``F'`` exceeds ``rc_model_size`` or the line count exceeds
  ``slice_height``. Then ``F`` becomes ``F' - drain_bits``, or 0 if that
  would be negative.

``F`` is held in 24 bits and saturates at 2^24 - 1. Since ``rc_model_size``
has 16 bits, a chunk that reaches the limit is bad either way, so the limit
changes no result.

A bad chunk is counted in slice register 3 and sets slice status bit 0. With
the slice's ``enforce`` bit set (the reset value) the descriptor is marked bad,
the merge sees the flag on every read beat of the chunk and aborts the frame.
With ``enforce`` clear the chunk is still counted but read as clean. Because
every slice of a frame sees the same fills, you can make a single slice's
chunks carry the flag by clearing ``enforce`` in the others.

For example, with ``chunk_size`` 64, ``drain_bits`` 500 (``slice_width`` 50 at
10 bits per pixel) and ``rc_model_size`` 600, the fill grows by 12 bits per
line and the ninth line of a slice row is the first bad one.


Event counters
==============

Software watches the block through event counters, 16-bit registers that it
reads over the ring. Each counter sits in the unit whose events it counts.

.. table:: Event counters

   ================================================  ========================  =================================  ======
   Register                                          Unit                      Event                              Write
   ================================================  ========================  =================================  ======
   Top 2, ``FRAMES_STARTED``                         ``u_top_regs``            A frame gets a drop-table entry    loads
   Top 3, ``DROPPED_AT_SOF``                         ``u_top_regs``            A frame is dropped at ``in_sof``   loads
   Top 4, ``DROPPED_ADMISSION``                      ``u_top_regs``            A chunk decision drops a frame     loads
   Egress 1, ``COMMITTED``                           ``u_egress_merge``        A commit marker enters the FIFO    clears
   Egress 2, ``ABORTED``                             ``u_egress_merge``        The merge writes an abort marker   clears
   Slice 2, ``ADMITTED``                             ``u_regs`` (partition)    A chunk is admitted                clears
   Slice 3, ``NONCONFORMING``                        ``u_regs`` (partition)    An admitted chunk is found bad     clears
   Slice 5 to 8, ``READS_R0H0`` to ``READS_R1H1``    ``u_buffer`` (partition)  A read of the counter's macro      clears
   ================================================  ========================  =================================  ======

Each counter holds at 0xFFFF, so that software never reads a small count
after many events, and a write loads or clears it, as the interface document's
Registers section gives. The counter's increment is gated by a compare with
0xFFFF, and the write takes priority over the increment, so an event in the
cycle of a write is lost. The partition's registers turn a write to slice
registers 5 to 8 into a clear strobe for that one counter in the chunk buffer,
in the cycle in which the write reaches the registers. The chunk buffer counts
a macro read one cycle after the access, from a registered copy of the row's
read strobe, so the clear wins over a read whose count falls in its cycle and
a read in the cycle of the clear is counted after it. The two counters of a
row count the same reads but are cleared apart.

Release 1.0 has the same counters and events. There the counters wrap at 16
bits, and the egress and slice counters are read-only and ignore writes.


Supported parameters
====================

The block supports a PPS that meets all of the following:

* ``slice_width``, ``slice_height`` and ``pic_height`` are not zero,
* ``pic_width`` is ``S * slice_width`` with ``S`` from 1 to 8,
* ``chunk_size`` is from 16 to 4,096 bytes (``CHUNK_MIN``, ``CHUNK_MAX``),
* ``pic_height`` is a multiple of ``slice_height``.

The parser finds ``S`` as the number of ``k`` from 1 to 8 with
``k * slice_width`` not above ``pic_width``, so the search ends after eight
steps even for a zero slice width. A frame with any other PPS (more than eight
slices per line, a zero size, a chunk over 4,096 bytes such as 4,160 bytes for
a 2,560-pixel slice at 13 bits per pixel) is unsupported. Its entry is marked
dropped at the parameter beat, top status bit 0 is set, and nothing of the
frame reaches the egress.

One partition holds at most ``DESC_DEPTH`` chunks and at most 4,096 bytes. The
number of whole chunks that fit in one partition is
``K = min(floor(256 / W), DESC_DEPTH)``. With 480-byte chunks, for example, a
partition holds 8 whole chunks and uses at most 9 of its 64 descriptor entries,
because a chunk returns its words one per read beat but its descriptor only
with the last beat.


Throughput
==========

``in_ready`` is high in every cycle outside reset, so the ingress accepts 100%
of the offered words at up to one word per cycle (18.71 GB/s at 855 ps, 16.96
GB/s at 943 ps). The egress link
carries 64 bits per ``clk_sink`` cycle, 2.0 GB/s. Whether a frame is committed
therefore depends on how far the source runs ahead of the egress. This section
states the rate and the burst at which every frame is committed.

Egress rate
-----------

A chunk of ``L`` bytes takes ``ceil(L/8)`` data words and one header word on the
link, and each frame adds 18 words (the frame header, 16 PPS words and the
marker, 72 ns). The reads that feed the link take ``ceil(W/8)`` grants with
``W`` beats in all. By the bounds in Commit and abort, the grants of one chunk
take at most ``22 + 21 * (ceil(W/8) - 1) + W`` cycles and read at most
``W + ceil(W/8)`` buffer words. With a wait on every read, the reads of a chunk
take at most ``22 * ceil(W/8) + 2W + 1`` cycles. The egress time per chunk is
the larger of the two:

``t_c = max(4.0 ns * (ceil(L/8) + 1), T * (22 * ceil(W/8) + 2W + 1))``

and the time for a frame of ``H`` lines is ``t_f = 72 ns + S * H * t_c``. The
payload rate for long frames is ``R = L / t_c``, and for a frame of ``H``
lines ``R_f = S * H * L / t_f``, where ``T`` is the ``clk_main`` period. The
link term is the larger from 41 bytes up, and the read term below that. The
table is at ``T`` = 0.943 ns. At 0.855 ns the read column is 9.3% shorter,
which changes ``t_c`` and ``R`` only in the 16-byte row (21.4 ns, 0.75 GB/s)
and the 37-byte row (24.8 ns, 1.49 GB/s).

.. table:: Egress time and payload rate by chunk size (``DESC_DEPTH`` = 64)

   ===========  =====  =====  =========  =========  ============  ============
   ``L`` (B)    ``W``  ``K``  Link (ns)  Read (ns)  ``t_c`` (ns)  ``R`` (GB/s)
   ===========  =====  =====  =========  =========  ============  ============
   16           1      64     12.0       23.6       23.6          0.68
   37           3      64     24.0       27.3       27.3          1.35
   128          8      32     68.0       36.8       68.0          1.88
   480          30     8      244.0      140.5      244.0         1.97
   1,000        63     4      504.0      285.7      504.0         1.98
   4,096        256    1      2,052.0    1,147.6    2,052.0       2.00
   ===========  =====  =====  =========  =========  ============  ============

The figures assume a prompt sink, one whose initial credit count is at least
32 and which returns each credit within 24 ``clk_sink`` cycles of receiving the
word. The block's own credit loop takes at most 8 cycles, counted from the
``clk_sink`` edge that samples ``eg_credit`` to the edge at which the store
samples the word sent on that credit, so 32 credits keep the link busy.

Conditions for commitment
-------------------------

A chunk is admitted when its slice has ``W`` free words at the chunk start and a
free descriptor at its end. Chunks are read in order and the slices take them
in turn, so both hold whenever at most ``S * K - 1`` earlier chunks are still
unread when the chunk starts. The chain latency of an admission and a release
together is about 20 ns, and a frame's header and marker take 72 ns, so a margin
of ``delta = 150 ns`` covers both. Every frame of a supported,
well-formed stream with a prompt sink and no reset is committed under either
of the following conditions.

Whole frames
   A frame of ``H <= K`` lines (so that every slice holds its whole share) is
   committed at any ingress rate, up to one word per cycle, if its ``in_sof``
   comes at least ``t_f + delta`` after the previous frame's ``in_eof``, where
   ``t_f`` is the previous frame's egress time, and the previous frame met the
   same condition or found the block idle. Such a frame holds up to
   ``S * K * L`` bytes, which is ``S * 4,096`` bytes when ``L`` is a power of
   two from 64 to 4,096. That is 4 KB with one slice per line, 8 KB with two,
   16 KB with four and 32 KB with eight. For example, a frame of eight slices of
   eight 480-byte lines (30,720 bytes, 1.82 us at full rate) can start 15.84 us
   after the previous such frame ends.

Paced stream
   Frames of any size are committed if every frame has at least
   ``ceil(K/3)`` lines (so that no more than four frames are held at once),
   and over every interval the chunk bytes that start in it, each chunk counted
   whole at its first byte, exceed ``R_f`` times the interval by no more than
   ``B = (S * K - 2) * L - R_f * delta``. ``B`` is the burst size. One chunk of
   the ``S * K`` is the chunk being received and one covers the chunk that has
   ended but is not yet admitted. The table gives ``B`` with the ``R`` of
   ``T`` = 0.855 ns in place of ``R_f``. That rate is at least ``R_f`` at
   either clock, so the table never allows more burst than the formula.

.. table:: Burst size ``B`` in bytes (``DESC_DEPTH`` = 64, ``T`` = 0.855 ns)

   ===========  ========  ========  ========  ========  ==============
   ``L`` (B)    ``S`` 1   ``S`` 2   ``S`` 4   ``S`` 8   Lines at least
   ===========  ========  ========  ========  ========  ==============
   16           879       1,903     3,951     8,047     22
   37           2,070     4,438     9,174     18,646    22
   128          3,557     7,653     15,845    32,229    11
   480          2,584     6,424     14,104    29,464    3
   1,000        1,702     5,702     13,702    29,702    2
   4,096        none      none      7,892     24,276    1
   ===========  ========  ========  ========  ========  ==============

Where ``B`` is not positive (``S * K`` of 2 or less, that is one slice per line
with chunks over 1,360 bytes, or two slices with chunks over 2,048 bytes), only
whole frames are guaranteed. Take ``DESC_DEPTH`` from slice register 9 when
you compute ``K``. A stream that stays inside these limits must leave top
registers 3 and 4 and egress register 2 at zero. At higher rates the block
drops whole frames and still commits no partial frame.


Clocks and crossings
====================

.. table:: Clocks

   ==============  ==========  ========  ======================================================
   Clock           Frequency   Period    Domain
   ==============  ==========  ========  ======================================================
   ``clk_main``    1.17 GHz    0.855 ns  Ingress to the egress FIFO write side, every
                                         partition, the main side of the ring access
                                         (1.06 GHz and 0.943 ns up to release 1.2)
   ``clk_sink``    250 MHz     4.0 ns    Egress FIFO read side and credit link
   ``clk_ring``    50 MHz      20 ns     Ring node
   ==============  ==========  ========  ======================================================

The three clocks are asynchronous to each other, and every crossing is of one
of four kinds:

* The egress FIFO (``clk_main`` to ``clk_sink``, 64 words of 66 bits) passes Gray
  pointers through two-stage synchronizers, and its data words are read only
  once the pointer that covers them has been seen.
* The ring access uses a four-phase request and acknowledge handshake. The
  access fields are held while the request is high, and the answer while the
  acknowledge is high.
* ``CREDIT_INIT`` passes to the credit link by a toggle handshake. The main
  side offers the register's value in a held copy and toggles a request,
  and it changes the copy only once the last request has been acknowledged.
  The sink side takes the copy after the request's synchronizer and returns
  the toggle as the acknowledge. The sink copy runs through a sink reset, so
  the count that the link loads at the release is always one whole value
  that the register held. A main reset sets both copies to 32, the sink
  copy through the main reset level synchronized into ``clk_sink``.
* Reset and status levels pass a two-stage synchronizer (``vsa_sync``).

Every crossing is constrained by ``set_max_delay -ignore_clock_latency`` of one
``clk_main`` period less 100 ps (0.755 ns at 855 ps; one whole period, 0.943
ns, up to release 1.2) with ``set_false_path -hold``. This bound is
sufficient. For a Gray pointer it keeps the skew between its bits below the
period of the fastest writer (``clk_main``), with room for the writing
registers' own clock skew, so a sampled pointer is either the old or the new
value. For data qualified by a pointer or by a handshake, the qualifier passes
two synchronizer stages, at least two receiving periods (1.71 ns or more),
before the data is used, so data that arrives within the bound is settled.


Resets
======

Each domain has its own reset port (``rst_main_n``, ``rst_sink_n``,
``rst_ring_n``), asserted low. The reset synchronizer of each domain
(``vsa_reset_sync``) asserts its output at once and releases it after two flops
of the domain's clock. Control registers have a synchronous reset from that
output, and data registers have none. The main reset reaches each partition
through two further register stages of its own (``u_rst_slice0_pipe`` to
``u_rst_slice7_pipe``, each a ``vsa_reset_pipe``), which the reset port clears
at once, so the partitions enter reset with the port and leave it two cycles
after the top. The egress merge and the FIFO's write side take another copy of
these stages (``u_rst_egress_pipe``) and leave reset on the same edge as the
partitions, which are the only units they trade data with. The copies are
equal, and synthesis would merge them into one pipe for the whole die, so the
pipe's registers carry the keep attribute and each copy is placed beside its
loads. The handshake outputs ``in_ready``, ``eg_valid`` and
``ring_out_valid`` are gated directly by their domain's synchronizer output, so
no handshake completes on the edge after a reset asserts.

A domain is out of reset from the second rising edge of its clock after the
reset port rises (the third, if the port rises within a setup time of an
edge). Its control registers act from the next edge on.

What a reset of one domain does
-------------------------------

``rst_main_n`` alone
   Every frame in flight is lost. The skid buffer, parser, splitter,
   bookkeeping (credits back to 256 words and ``DESC_DEPTH`` descriptors),
   all partitions, the merge, the FIFO write side, the main side of the ring
   access and all top, egress and slice registers return to their reset
   values. Frame numbers restart at 0. ``in_ready`` is low. Words already in
   the FIFO can still reach the store up to the third rising edge of
   ``clk_sink`` after ``rst_main_n`` falls (the fourth at most). The sink side
   then flushes the FIFO and, if a frame is open at the store (a frame header
   was sent with no marker since), sends the reset abort marker after those
   words. While the ring node sees the main reset it answers packets with the
   error bit, and a request in progress is withdrawn with the error bit.
``rst_sink_n`` alone
   The credit link and the FIFO read side are reset. The same port resets the
   store's end of the link, so the store discards what it has of an open frame
   and returns no credit for words sent before the reset. At release the credit count is
   loaded from egress register 0, and the first word sent is the reset abort
   marker. The main side sees the sink reset through a synchronizer, flushes
   the FIFO write side, and the merge drops the entry it is working on and
   every entry that becomes head until the sink side is out of reset, with a
   purge and a done notice but no marker. The bookkeeping and the partitions
   keep running, so later frames are admitted as usual.
``rst_ring_n`` alone
   The node forgets the packet in progress, which is not forwarded or leaves
   ``ring_out`` cut short. The main-side registers keep their values, and an
   access already passed to the main side completes there.

.. table:: Ports while a reset is asserted

   ================  ======================================  ===========================================
   Reset             Outputs held                            Inputs ignored
   ================  ======================================  ===========================================
   ``rst_main_n``    ``in_ready`` low                        ``in_valid``, ``in_data``, ``in_sof``, ``in_eof``
   ``rst_sink_n``    ``eg_valid`` low                        ``eg_credit``
   ``rst_ring_n``    ``ring_out_valid`` low                  ``ring_in_valid``, ``ring_in_data``
   ================  ======================================  ===========================================

After ``rst_main_n`` rises, ``in_ready`` is driven high at the third rising
edge of ``clk_main`` (the fourth at most), so the first word is taken at the
fourth edge (the fifth at most). A word offered earlier waits under the valid
and ready handshake. After ``rst_ring_n`` rises, a packet whose first word is
sampled at the third rising edge of ``clk_ring`` or later is handled, and an
earlier one is discarded. After ``rst_sink_n`` rises, ``eg_credit`` is counted
from the third rising edge of ``clk_sink``. The reset abort is driven from
that edge (the fourth at most), so the store samples it first at the fourth
edge (the fifth at most).

Minimum reset lengths
---------------------

A level that crosses a two-stage synchronizer is seen within three periods of
the receiving clock (one to be sampled, one more if the first stage resolves
late, one through the second stage) and acted on at the next edge, four
periods in all. Each reset must be held until every other domain that watches
it has acted.

.. table:: Minimum reset lengths

   ===============  ==========================================================  ========  ==========================
   Reset            What it must clear                                          Needed    Minimum
   ===============  ==========================================================  ========  ==========================
   ``rst_main_n``   The sink side flushes the FIFO and records an open frame    80 ns     80 ns (4 ``clk_ring``)
                    (4 x 4.0 ns = 16 ns). The ring node withdraws its request
                    with the error bit (4 x 20 ns = 80 ns). The withdrawn
                    request then reaches the main side within the two cycles
                    that its own reset synchronizer takes to release.
   ``rst_sink_n``   The main side clears its write pointer (4 x 0.943 ns =      15.8 ns   17.9 ns (4 ``clk_sink``
                    3.8 ns), and the cleared pointer passes the sink side's               and 2 ``clk_main``)
                    pointer synchronizer (3 x 4.0 ns = 12 ns).
   ``rst_ring_n``   The request falls at the first ring edge (20 ns), the main  43.8 ns   80 ns (4 ``clk_ring``)
                    side drops its acknowledge (3.8 ns) and the low
                    acknowledge passes the node's synchronizer (60 ns),
                    83.8 ns in all. The node's own release adds two ring
                    periods, so the port must be low for 43.8 ns.
   ===============  ==========================================================  ========  ==========================

The minima hold for each reset alone and for any combination, from any state.
The table's ``clk_main`` terms are at 0.943 ns. At 0.855 ns they are shorter
(15.4 ns needed for ``rst_sink_n``, 43.4 ns for ``rst_ring_n``), so the same
minima hold for both speed grades.


Modes and scan
==============

.. table:: Modes

   ==========  ============  ==============  ===============================================
   Mode        ``scan_en``   ``test_mode``   Clocks
   ==========  ============  ==============  ===============================================
   ``func``    0             0               ``clk_main`` 0.855 ns, ``clk_sink`` 4.0 ns,
                                             ``clk_ring`` 20 ns
   ``shift``   1             1               Every clock 10 ns (100 MHz)
   ==========  ============  ==============  ===============================================

The design has full scan. Every clock gate is a ``vsa_clock_gate`` whose test
enable is driven by ``scan_en``, the macros' gates included, so in shift the
macros are clocked in every cycle (see Power). In ``test_mode`` the reset synchronizer outputs
follow the reset ports, so shift sees no asynchronous reset. Each partition has
four chains (``scan_in[3:0]``, ``scan_out[3:0]``), and each chain lies in one
clock domain and never ends on the first stage of a synchronizer.

.. table:: Top scan chains

   ===========  ==============================================================
   Chain ``c``  Path
   ===========  ==============================================================
   0 to 3       Chain ``c`` of ``u_slice0`` to ``u_slice3`` in turn
   4 to 7       Chain ``c - 4`` of ``u_slice4`` to ``u_slice7`` in turn
   8, 9         Top registers in ``clk_main``
   10           Top registers in ``clk_sink``
   11           Top registers in ``clk_ring``
   ===========  ==============================================================

Every flip-flop is a scan flip-flop except the 24 stages of the reset
synchronizers and the reset pipes, which have an asynchronous clear (two each
in ``u_rst_main_sync``, ``u_rst_sink_sync``, ``u_rst_ring_sync``,
``u_rst_egress_pipe`` and the eight ``u_rst_slice*_pipe``). The kit has no scan
flip-flop with an asynchronous clear, and in ``test_mode`` these stages are
bypassed. Chains 8 and 9 take the ``clk_main`` registers clock branch by clock
branch from west to east (the registers of one clock gate, or the free
registers of a 50 um strip), chain 8 the first half and chain 9 the second,
so that most scan hops stay inside one branch.

The chain lengths are set by the scan insertion run and recorded there. The
sign-off SDCs hold ``scan_en`` and ``test_mode`` by case analysis in each mode.
The flow's own SDC leaves them free, because OpenSTA passes no clock through a
gate whose test enable is held at 1 and repair would then skip the gated
registers in shift.


Floorplan
=========

The die is 461.184 x 221.8 um (aspect 2.08) and holds two rows of four
partitions, a west column for the ingress side and an east column for the
egress side. Coordinates below are in um from the die's south-west corner.

.. table:: Outline

   ========================  ==========================  ========================  ==========================================
   Region                    x                           y                         Content
   ========================  ==========================  ========================  ==========================================
   West column               0 to 15                     full height               Skid buffer, parser, splitter,
                                                                                   bookkeeping, ring node, reset
                                                                                   synchronizers, chain heads
   Partition columns 0 to 3  from 15, 119.7, 224.4,      row 0: 5.1 to 105         ``u_slice0`` to ``u_slice3`` in row 0,
                             329 (92.8 wide)             row 1: 116.8 to 216.7     ``u_slice4`` to ``u_slice7`` in row 1
   Vertical channels         from 107.8, 212.5, 317.2    full height               Chain nets, and the clock trunk in the
                             (11.9 wide)                                           middle channel
   Central channel           full width                  105 to 116.8              Partition clock, reset and scan pins,
                                                                                   clock branches
   East column               421.8 to 461.2              full height               Egress merge, egress FIFO, credit link
   ========================  ==========================  ========================  ==========================================

The width adds up as 15 + 4 x 92.8 + 3 x 11.88 + 39.344 = 461.184, a whole
number of M7 tracks, and the height as 5.06 + 2 x 99.9 + 11.88 + 5.06 =
221.8. No channel is wider than 12 um. A chain hop crosses one partition and
one channel, about 105 um.

The east column is over twice as wide as the west one. The egress FIFO and
the PPS store hold about three times the cell area of the west column's
units, and the first placed trial on a 480 um die, with a 24 um west column
and a 19 um east column, left the east column 55% full, where global routing
did not converge.

Row 1 partitions are placed R0 and row 0 partitions MX, so the south side of
every partition (in its own R0 frame) faces the central channel and the
macros stand along the die's north and south edges.

Partition
---------

The four macros (16.72 x 21.6 um each, pins on one 21.6 um side on M4) stand in
one row along the partition's outer edge, which is north in R0. They form two
pairs, half 0 (``u_ram_r0_h0``, ``u_ram_r1_h0``) at the west and half 1 at the
east, so the bank mux and the write data of one half stay within one pair. The
two macros of a pair are mirror images (MY and R0) with their pin edges facing
a shared 11.9 um pin-access channel between them, which leads south into the
logic and leaves room for hold buffers. A channel carries the 276 signal pins
of its pair on about 330 M3 and 245 M5 tracks. A pair is 45.3 um wide, and
the two pairs fill the 90.6 um core. Rows beside the macros keep their taps.

The west and east edges stay free of macros for the chain pins. Each side
carries 483 chain pins (the ingress chain 286, read 142, event 44 and request
11), which are placed on M4 and M6 in the 71 um of the edge south of the macro
row. That span has about 1,480 M4 tracks and 1,110 M6 tracks, so one pin on
every other track of each layer leaves room to spare. The pins of
neighbouring partitions line up, so the chain nets cross the 11.88 um
channels straight. The
clock, reset, strap and scan pins (15) are on the south side near its middle,
on M5.

Partition outline
-----------------

The 52% utilization (cells and macros over the core) is the figure for the
routed partition, after scan, the clock tree, repair and hold buffers, which
add 15 to 35% to the synthesized cell area. The outline is sized for the middle
of that range:

* macros: 4 x 16.72 x 21.6 = 1,445 um2,
* routed content at 52% of a 100 x 108 um core (10,800 um2): 5,616 um2,
* routed cell area: 5,616 - 1,445 = 4,171 um2,
* synthesized cell area at 25% growth: 4,171 / 1.25 = 3,337 um2, which is
  0.152 um2 per cell for the 22,000-cell estimate.

At floorplan the partition is then at (3,337 + 1,445) / 10,800 = 44%. With 15%
growth it ends at 49% routed and with 35% at 55%. The outline and the die are
therefore recomputed from the first placed trial, with the measured cell area,
before they are frozen at RTL freeze.

At ``DESC_DEPTH`` 64 the partition came out smaller than planned. Routed
(run 10) it held 21,526 cells of 3,169.9 um2 and the macros' 1,444.6 um2,
44.6% of its first 97.848 x 105.84 um core. The outline was recomputed from
that content and frozen at RTL freeze:

.. table:: Partition outline for 52% routed utilization

   =========  ==========================  ================================
   Outline    First (runs 1 to 12)        Frozen (from run 13)
   =========  ==========================  ================================
   Core       97.848 x 105.84 um, 10,356  90.612 x 97.74 um, 8,856 um2
              um2                         (1,678 sites by 362 rows)
   Partition  100 x 108 um, 10,800 um2    92.8 x 99.9 um, 9,271 um2
   Die        489.984 x 238 um, 116,616   461.184 x 221.8 um, 102,291 um2
              um2
   =========  ==========================  ================================

Run 10's content fills 4,614.5 / 8,856 = 52.1% of the frozen core. The core
keeps the 1.08 um margin on each side and is a whole number of sites and
rows, and the partition stays under the 9,300 um2 of the specification's
outline goal. The four macros (66.9 um of their row) still fit along the
north edge with an 11.9 um pin-access channel in each pair. The die keeps the
west and east columns and the 11.88 um channels, so it shrinks by 4 x 7.2 um
in width, a whole number of M7 tracks, and by 2 x 8.1 um in height, and stays
under the 102,500 um2 of the top's outline goal.

The own die check holds the routed partition to 52% within 1.5 points (50.5 to
53.5%). With the outline frozen, the routed cell area still moves with the
repair settings. Raising the hold margin from 10 to 16 ps or a change in the
tree adds or removes a few hundred buffers, and each point of utilization is
89 um2 of cell area (about 1,000 of the smallest buffers, 2.8% of run 10's
cell area), so a band of 1.5 points either way takes that spread without
hiding a wrong outline. A partition over 53.5% no longer has the room that routing needed at
run 7's density, and one under 50.5% means the outline no longer fits the
content.

Pins of the top
---------------

Ingress pins are on the west edge, egress pins, ``clk_sink`` and ``rst_sink_n``
on the east edge, the ring pins with ``clk_ring`` and ``rst_ring_n`` at the west
end of the north edge, and ``clk_main``, ``rst_main_n``, ``scan_en``,
``test_mode``, ``scan_in`` and ``scan_out`` on the south edge, with
``clk_main`` at the foot of the central channel. West and east pins are on M4
and M6, north and south pins on M5.

Layers
------

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power
only. The chip keeps one third of the M7 tracks over the whole block for its
own routing. M7 is vertical with a 0.064 um pitch, the first track at
x = 0.016 um, and the 461.184 um die holds 7,206 tracks. Every track ``k`` with
``k mod 96 < 32`` is reserved, that is bands of 32 tracks (2.048 um) in every
96 (6.144 um) across the full height, starting at the first track from the west
edge. That makes 75 full bands and 6 tracks of a 76th at the east edge, 2,406
tracks (33.4%). The top floorplan places a routing blockage over each band, the power
grid puts no via or M7 shape there, and the LEF abstract leaves the bands
open.


Clocking
========

``clk_main`` enters at the middle of the south edge, rises in the central
vertical channel to the central channel and branches along it to one tap per
partition column, each tap feeding the clock pins of the two partitions of that
column. Further branches reach the west and east columns. Each partition builds
its own tree. The branches to the top's own registers are delayed by the
partitions' insertion delay, taken from their timing views, so that chain hops
between the top and a partition see little skew.

In each quarter of the top, the free registers and the clock gates hang on
separate roots. The registers placed between the partitions (the reset pipes
beside each partition's reset pin and parts of the bookkeeping) hang on one
root for each partition column, so that no leaf buffer reaches across a
partition. Once the tree is built, every gated branch (the 64 rows of the
egress FIFO, the four PPS entries and the smaller gates) and every quarter's
free registers are brought to the latest mean arrival among them by short
buffer chains ahead of the gate or the root. Without this step the gated
branches arrived up to 113 ps after the free registers that write them, and
hold repair of the FIFO and PPS writes ran out of buffers.

Inside a partition the macro clock pins are taken off the tree 30 to 40 ps
ahead of the registers that drive them. From release 1.2 each macro's clock
passes through its own clock gate, so the gate's clock pin is what hangs on
the tree, and the lead is still measured at the macro's clock pin. The macros need 50 ps of hold, 55 ps
with the 10% derate. A register with about 30 ps of clock-to-output, clocked
35 ps after its macro, reaches the macro input 65 ps after the macro clock and
meets the hold with about 10 ps to spare and no hold buffers. The address and
write-data paths have about 700 ps of room to give up, and the read path gains
the same time. Routing moves the leads by a few picoseconds, so the
partition's routed-database ECO reads each pair's lead at SS on the
extracted layout, over the mean clock arrival of the registers that drive
its macros, and where a lead falls outside 32 to 40 ps gives the pair's
clock buffer the size of its flavour whose lead comes nearest 35 ps. The
floor of 32 ps covers the top's flat timing, which reads each lead 1.5 to
2 ps below the partition's own.

``clk_sink`` enters on the east edge and only clocks the east column.
``clk_ring`` enters on the north edge and only clocks the ring node.


Power plan
==========

Partitions have M1 and M2 rails, M5 and M6 straps, and their supply pins on M6.
The macro grids join the macros' M4 supply pins from M5. The top has M8 and M9
straps over the whole die, joined to the partitions' M6 pins and to its own M5
and M6 grid through M7 stacks that stay outside the reserved bands.

The static IR limit is 3% per rail, shared between the levels because their
drops add. A partition may drop 1% (7 mV at 0.7 V) from its M6 pins to any
cell or macro, and the top 2% (14 mV) from the bumps to the partition pins and
its own cells. The analysis takes 4 mW for each macro at full load, 16 mW per
partition and 128 mW for the block, and the cells' power from the workload run.

The top is fed on M9 under the chip's power bumps, assumed on a 50 um pitch per
rail with VDD and VSS offset by half a pitch in both directions. Each bump is a
16 um pad whose feed points spread along the M9 straps beneath it. The M9
straps of each net are therefore no more than 8 um apart, so every pad lies
over at least two straps of its net. For the analysis the VDD bumps are at
(25 + 50i, 25 + 50j) um and the VSS bumps at (50 + 50i, 50 + 50j) um, inside
the die.

The top's analysis sees each partition as its abstract and draws the
partition's whole current at its middle: 34.7 mW, or 49.5 mA on each rail, an
eighth of the block's 407 mA. The bumps nearest a partition's middle lie 20 to
35 um from it, so this current crosses the top's mesh sideways, and the
drop is set by the mesh's resistance over that distance rather than by the
bumps. At 0.4 ohm per square, a 1.6 um strap on M8 or M9 has 0.25 ohm per um.
With one M8 strap of each net every 10.8 um and an M7 pair in every second gap
between the reserved bands (runs 1 to 12), the worst partition dropped 17.3 mV
(2.47%) on VDD and 17.6 mV (2.52%) on VSS in run 12's sign-off. The grid
therefore has:

* an M8 strap of each net every 5.4 um, which halves the sideways resistance
  of M8 and doubles the M7 to M8 joints,
* an M7 pair in every gap between the reserved bands (every 6.144 um), which
  doubles the stacks from M8 onto the partitions' M6 pins,
* M9 unchanged, 1.6 um straps 8 um apart for each net, so each 16 um pad
  feeds two of them.

A trial of this grid on run 12's floorplan, with the partitions at 34.7 mW
each and the flow's own drop analysis fed at the same bump points, gave
11.7 mV (1.67%) on VDD and 11.0 mV (1.57%) on VSS, against 17.3 and 17.6 mV
for the old grid in the same trial and 15.6 mV on VDD with the M7 change
alone. The partition's own drop, from its M6 pins to its cells and macros,
comes on top and is held under 1% by the partition's sign-off, so the two
shares stay within the 3% per rail.


Power
=====

Sign-off reports the power of the partition on the workload run of the
top-level testbench, from the activity of ``u_slice0``, one of the two
busiest slices of that run. The block's figure is the top's own cells plus eight times the
partition's figure. Release 1.2 sets goals of at most 27.6 mW for the
partition and 227 mW for the block. The top's own cells take 7.6 mW, so each
partition must come to about 27.4 mW for the block's goal, which is the
tighter of the two.

What sign-off counts
--------------------

The partition's figure has three parts.

* Each ``fakeram7_128x64`` is charged a fixed 4 mW, the full-load figure of
  the IR analysis, set per macro in the partition's sign-off limits. This is
  16 mW per partition whatever the traffic, and no change to the design
  reduces it.
* The macro's Liberty view charges 1.345 pJ on every rising and every falling
  edge at its ``clk`` pin, whether ``ce_in`` is high or not, and 0.129 mW of
  leakage. Its other pins carry no energy. A macro that is clocked in every
  cycle at 1.06 GHz therefore takes 2.85 mW on its clock pin and 2.98 mW in
  all, and one that is clocked only when it is accessed takes 2.85 mW times
  its access rate.
* The cells, that is the clock tree, the flip-flops and the combinational
  logic with their leakage, from the routed netlist, its parasitics and the
  workload's activity.

Release 1.1
-----------

.. table:: Power of release 1.1 on the workload (run 23)

   ================================  ==========
   Group                             Power (mW)
   ================================  ==========
   Macros, fixed 4 x 4 mW            16.00
   Macros, clock pin and leakage     11.93
   Clock tree and clock gates        3.62
   Flip-flops                        2.50
   Combinational cells               0.51
   Partition ``vsa_slice``           34.56
   Top's own cells                   7.63
   Block ``lautoka_vsa``             284.12
   ================================  ==========

Of the partition's 34.56 mW, 0.58 mW is leakage, spread over the groups. The
instance report of the same run splits the partition as follows.

.. table:: Partition power by instance (run 23)

   ==================================  =============  ==========
   Instance                            Flip-flops     Power (mW)
   ==================================  =============  ==========
   ``u_ram_r0_h0`` to ``u_ram_r1_h1``  (4 macros)     4 x 6.98
   Clock tree (836 buffers)                           3.58
   Chain registers and strap           486            0.71
   ``u_aligner``                       630            0.70
   ``u_queue``                         2,097          0.37
   ``u_model``                         223            0.30
   ``u_buffer``                        208            0.28
   ``u_reader``                        260            0.19
   ``u_regs``                          60             0.08
   Other combinational cells                          0.42
   ==================================  =============  ==========

Three quarters of the partition's power is in its macros, and over a third of
the macros' share is their clock pins, which toggle in every cycle although
slice 0 accesses each macro in only 1.85% of the cycles. On the workload run
slice 0 reads each macro 540 times in 73,100 cycles (0.74%), as the chunk
buffer's read counters show, and writes it about 810 times (1.11%), from the
activity of ``we_in`` in run 23.

Among the cells, a flip-flop whose clock is never stopped costs about 1.3 uW
in the flip-flop and about 1.8 uW in the tree (3.49 mW of free tree over
1,918 free clock sinks in run 23), about 3.1 uW in all. The 1,856 queue
entry registers, the aligner's beat and the reader's previous word are
already behind gates and take 0.04 mW together. Of the 1,852 free
flip-flops, 922 load only on a registered or shallow condition, most of them
in under 2% of the cycles, and release 1.2 puts them behind gates.

Clock gating
------------

Release 1.2 clocks every macro, and every register bank of the partition
that loads on a registered or shallow condition, through a ``vsa_clock_gate``
(an ``ICGx1_ASAP7_75t_L``, whose latch holds the enable while the clock is
high). A gate passes the clock edge of a cycle exactly when its enable is
high at that edge, or when ``scan_en`` is high. The registers behind a gate
take the same values as in release 1.1 in every cycle in which anything
reads them.

.. table:: Clock gates added in release 1.2

   =====================  =====================  ================================  ======================================
   Module                 Instance               Clocks                            Passes an edge when
   =====================  =====================  ================================  ======================================
   ``vsa_sram_128x64``    ``u_clock_gate``       ``u_macro`` (the macro's          ``ce``
                                                 ``clk``)
   ``vsa_chunk_buffer``   ``u_ram_r0_h0``,       macros of row 0, through          ``access_row0``
                          ``u_ram_r0_h1``        their ``u_clock_gate``            (``write_row0 || read_row0``)
   ``vsa_chunk_buffer``   ``u_ram_r1_h0``,       macros of row 1, through          ``access_row1``
                          ``u_ram_r1_h1``        their ``u_clock_gate``            (``write_row1 || read_row1``)
   ``vsa_chunk_buffer``   ``u_data_gate``        ``data_q``                        ``access_valid_q``
   ``vsa_chunk_buffer``   ``u_count_row0_gate``  ``reads_r0h0_q``,                 ``!rst_n || count_row0_q ||
                                                 ``reads_r0h1_q``                  reads_clear[0] || reads_clear[1]``
   ``vsa_chunk_buffer``   ``u_count_row1_gate``  ``reads_r1h0_q``,                 ``!rst_n || count_row1_q ||
                                                 ``reads_r1h1_q``                  reads_clear[2] || reads_clear[3]``
   ``vsa_chunk_aligner``  ``u_partial0_gate``    ``partial0_q``                    ``load_row0``
                                                                                   (``|mask_row0 || restore_row0``)
   ``vsa_chunk_aligner``  ``u_partial1_gate``    ``partial1_q``                    ``load_row1``
                                                                                   (``|mask_row1 || restore_row1``)
   ``vsa_chunk_aligner``  ``u_snapshot_gate``    ``snapshot_q``                    ``pack_capture_q``
   ``vsa_desc_queue``     ``u_valid_gate``       ``valid_q``                       ``!rst_n || push_valid ||
                                                                                   result_valid``
   ``vsa_desc_queue``     ``u_bad_gate``         ``bad_q``                         ``result_valid``
   ``vsa_decoder_model``  ``u_param_gate``       ``chunk_size_q``,                 ``param_valid``
                                                 ``slice_height_q``,
                                                 ``rc_model_size_q``,
                                                 ``drain_bits_q``
   ``vsa_decoder_model``  ``u_stage1_gate``      ``stage1_step_q``,                ``chunk_end``
                                                 ``stage1_headroom_q``,
                                                 ``stage1_size_wrong_q``,
                                                 ``stage1_index_q``
   ``vsa_decoder_model``  ``u_stage2_gate``      ``stage2_fill_q``,                ``stage1_valid_q``
                                                 ``stage2_lines_q``,
                                                 ``stage2_headroom_q``,
                                                 ``stage2_size_wrong_q``,
                                                 ``stage2_index_q``
   ``vsa_decoder_model``  ``u_fill_gate``        ``fill_q``, ``lines_q``           ``!rst_n || stage1_valid_q ||
                                                                                   stage1_before_q || stage1_after_q``
   =====================  =====================  ================================  ======================================

The gates of release 1.1 keep their enables, which already equal their loads:
``u_aligner.u_data_gate`` (``append_count != 5'd0``),
``u_queue.g_entry[i].u_gate`` (``push_valid && (tail_q == i)``) and
``u_reader.u_previous_gate`` (``data_valid``). Every gate's test enable is
``scan_en``. A testbench can therefore check, for every gate above, that its
output rises only at an edge where the condition in the table is high, and
that it rises at every such edge.

A macro keeps its ``ce_in`` as in release 1.1, so it reads and writes as
before at the edges that reach it, and an edge reaches it only with ``ce_in``
high. The read pipeline keeps its two cycles from the address register to
the read-data register, bank select included. The read-data register
``data_q`` loads in the cycle after an access (``access_valid_q``), which is
exactly the cycle in which it loaded a word for the reader before, and it
holds its word otherwise. The reader uses ``data`` only with ``data_valid``,
or in a chunk's last beat where every byte taken from it lies past the
chunk's end and is cleared.

The decoder model's stage registers carry a chunk from ``chunk_end`` to
``result_valid``, and nothing reads them in other cycles, so stage 1 loads
with ``chunk_end`` and stage 2 with ``stage1_valid_q``. The fill and the line
count change only at reset, at a chunk end or at a row start or end, which
are the terms of ``u_fill_gate``'s enable.

These registers are left on the free clock, although they load on a
condition:

* the chain registers, because their enables would come from the chain input
  ports with 263 ps of the cycle left, and their clock arrival sets the port
  timing,
* the head of the descriptor queue (``head_onehot_q``, ``head_entry_q``) and
  the reader's chunk, plan and issue registers, whose enables are the pop,
  grant and read handshake decisions, among the longest paths of the
  partition,
* the aligner's chunk event registers (``push_start_q``, ``push_len_q``,
  ``push_frame_q``, 28 in all), whose condition is decoded from the ingress
  beat in the same cycle, for less than 0.09 mW,
* groups of up to 16 registers, where a gate saves less than 0.05 mW.

Enable timing
-------------

A gate samples its enable at the rising edge of its own clock pin. The
macro's clock pin is clocked 30 to 40 ps ahead of the registers that drive
it (see Clocking), and the macro's gate sits ahead of that pin by its own
clock-to-output delay, so a macro gate's enable must settle about
60 to 80 ps earlier in the cycle than ``ce`` had to. Every other gate feeds
only registers and sits on the register tree, one gate delay ahead of them.

All enables except the macros' and the partial words' are registers, or a
few gates past registers and the reset port. The longest enable paths are these:

* ``access_row0`` and ``access_row1``, from the read address register
  through the bypass compare (``check_hit``, nine bits against
  ``partial_word_q``) and the row wait (``wait_now``), and from
  ``pack_lane_q`` and ``pack_count_q`` through the carry of the lane sum
  (``completes``) into ``suppress`` and ``wr_valid``. These are the same
  paths that fed ``ce_in`` in release 1.1, now with the gate's earlier edge.
* ``load_row0`` and ``load_row1``, through the same lane sum and the lane
  masks, from registers only.
* ``!rst_n`` in ``u_valid_gate``, ``u_fill_gate`` and the two counter gates.
  The reset port's budget leaves 600 ps outside the partition, so these
  paths start late, and only the reset's buffers, an inverter and an OR lie
  between the port and the gate.

.. table:: Enable slack in the synthesized netlist (slow corner, ideal clocks, estimates)

   ========================================  ============  ==========
   Gate                                      Arrival (ps)  Slack (ps)
   ========================================  ============  ==========
   ``u_buffer.u_count_row1_gate``            774           100
   ``u_buffer.u_count_row0_gate``            740           135
   ``u_model.u_fill_gate``                   702           171
   ``u_queue.u_valid_gate``                  698           177
   ``u_buffer.u_ram_r1_h*.u_clock_gate``     516           343
   ``u_buffer.u_ram_r0_h*.u_clock_gate``     469           384
   ``u_aligner.u_data_gate``                 421           454
   ``u_aligner.u_partial0_gate``, ``1``      403           472
   Every other gate                          under 260     over 610
   ========================================  ============  ==========

These figures come from ``make slice-synth`` on the release 1.2 RTL, timed
without placement or wires, against a gate clock at the ideal edge. In the
layout a gate's clock pin leads its registers, by one gate delay on the
register tree and by about 60 to 80 ps for a macro gate, and that lead comes
off the slack above.

Scan
----

Every gate, including the macros' gates, has ``scan_en`` on its test enable,
so every chain shifts. In shift the macros are clocked in every cycle and
read and write at whatever the shifting registers present on their pins.
A macro holds no scan state and the buffer's contents are not kept across a
scan test, so nothing is lost. Holding the macros quiet in shift would need
``scan_en`` in their enables, a deeper enable on the longest paths above,
for a saving of 4 x 2 x 1.345 pJ at 100 MHz, about 1.1 mW per partition and
only in shift. In capture (``scan_en`` low) each gate follows its enable as
loaded by the chains, so the enable logic is tested like any other logic.

Expected saving
---------------

The savings below are estimates from run 23's activity and its cost of
3.1 uW for each free flip-flop, not from a routed run. The tree's share is
the least certain part, because the tree is rebuilt around the new gates.
The enabled cycles are counted for slice 0 in an RTL simulation of the
workload run on release 1.2 (73,099 cycles, 216 of them in reset), and they
include the reset cycles for the gates whose enable has ``!rst_n``.

.. table:: Expected saving per partition (estimates)

   ======================================  =========  ================  ===========
   Change                                  Registers  Enabled cycles    Saving (mW)
   ======================================  =========  ================  ===========
   Macro gates (4)                         4 macros   1.85% each        11.19
   Partial words (``u_partial*_gate``)     256        1.11% each        0.78
   Rollback snapshot                       128        0.07%             0.40
   Read-data register                      128        1.48%             0.39
   Queue valid and model result bits       128        0.44%, 0.07%      0.40
   Model parameters                        67         once a frame      0.21
   Model stages                            111        0.07%             0.34
   Model fill and line count               40         0.41%             0.12
   Macro read counters                     64         1.03% each        0.20
   Cells together                                                       2.84
   All changes                                                          14.03
   ======================================  =========  ================  ===========

With these the partition comes to about 20.5 mW (goal 27.6) and the block to
about 7.6 + 8 x 20.5 = 172 mW (goal 227), both estimates. The macro gates
alone give about 23.4 mW and 195 mW. The 16 new gates add about 7 uW of
their own. The fixed 16 mW of the macros is then over three quarters of the
partition's figure. Sign-off measured 20.83 mW for the partition and
174.30 mW for the block in run 29, the release run (macros 16.73 mW, clock
tree and gates 2.26 mW, flip-flops 1.35 mW, combinational 0.49 mW, leakage
0.58 mW).

Timing budget
=============

This section gives the budgets of releases 1.0 to 1.2. Release 1.3 runs
``clk_main`` at 855 ps, and its budgets are in Speed grade of release 1.3.

At the slow corner (SS, 0.63 V, 100 C) the ``clk_main`` period is 943 ps, less
30 ps of uncertainty, with a 5% derate on cells and nets. Hold closes at the
fast corner (FF, 0.77 V, 0 C) with 8 ps of uncertainty. Every top port has a
register at its pin.

.. table:: Port budgets of the top

   ==========================  ==================  ========  ===========
   Ports                       Outside delay       Period    Left inside
   ==========================  ==================  ========  ===========
   ``in_*`` and ``in_ready``   380 ps in and out   943 ps    533 ps
   ``eg_*``                    1.8 ns in and out   4.0 ns    2.17 ns
   ``ring_*``                  10 ns in and out    20 ns     9.97 ns
   All ports in shift          3 ns in and out     10 ns     6.97 ns
   ==========================  ==================  ========  ===========

A path must fit its budget after the 5% derate, so the 533 ps left for an
ingress path holds about 507 ps of nominal delay.

A chain hop runs from the edge register of one partition, through that
partition to its far edge and across one channel, to the edge register of the
next, about 106 um in 913 ps. The partition port budgets split it as follows.

.. table:: Port budgets of ``vsa_slice`` (``func``)

   ==============================================  ====================  ==================================
   Ports                                           Outside delay         Left inside
   ==============================================  ====================  ==================================
   ``ing_i``, ``rd_i``, ``rq_i``, ``ev_i``         650 ps input delay    263 ps, pin to edge register
   ``ing_o``, ``rd_o``, ``rq_o``, ``ev_o``         320 ps output delay   593 ps, register across partition
   ``rst_main_n``                                  600 ps input delay    313 ps
   ``slice_id``                                    static strap          not timed
   ==============================================  ====================  ==================================

The two inside parts leave 913 - 593 - 263 = 57 ps for a channel of at most
12 um. The bookkeeping's single-cycle loop has about 20 gate levels, about
790 ps for LVT cells against 913 ps. The SRAM read path, from the early macro
clock through the bank mux to the read-data register, needs about 330 ps.
The ``fakeram7_128x64`` Liberty is typical-only, so sign-off derates it by 10%
and every SRAM timing figure is an estimate. Long paths are cut in the RTL
during the trial netlist, not at closure.


Speed grade of release 1.3
==========================

The chip's faster bin runs ``clk_main`` at 855 ps (1.17 GHz) at SS, 0.63 V,
100 C, with the same 30 ps setup and 8 ps hold uncertainty and the same 5%
derates, and hold still closes at FF. The sink clock (4 ns), the ring clock
(20 ns), scan shift at 10 ns, every top port budget (ingress stays at 380 ps),
the function, the register map and the read latency do not change. Release
1.3 is the block at this clock, implemented again from synthesis at the frozen
outline, partition placement, channels and pin sides.

This section derives the 855 ps budget and gives, for every path class that
the cut can break, its slack at 943 ps, the shortfall at 855 ps with the
design unchanged, and the change that covers it. The slacks at 943 ps come
from run 29, the release run of release 1.2: each level's sign-off timing at
SS and flat timing of both routed levels at SS. A reg-to-reg path loses
exactly the 88 ps of the period, so its slack at 855 ps is its slack at 943 ps
less 88 ps.

Cycle budget
------------

A path between two registers of ``clk_main`` has the period less the setup
uncertainty, the launching flip-flop's clock-to-output delay, the capturing
flip-flop's setup time, and the OCV cost of the clock paths. The timer derates
the launching clock path 5% late and the capturing one 5% early, and gives the
common part back as reconvergence pessimism. Each picosecond of clock path
below the point where the two paths part therefore costs 0.05 ps on the
launching side and 0.05 ps on the capturing side. The rest is logic and wire,
itself derated 5% late. The flip-flop's threshold flavour sets the first two
terms.

.. table:: Register-to-register budget at SS (``SDFHx1`` into about 4 fF, 40 ps clock slew)

   =====================================================  ==========  ==========  ==========
   Part                                                   LVT, 943    LVT, 855    SLVT, 855
   =====================================================  ==========  ==========  ==========
   Period                                                 943         855         855
   Setup uncertainty                                      -30         -30         -30
   Clock to output                                        -84         -84         -68
   Setup time                                             -24         -24         -20
   OCV on 100 ps of unshared clock path on each side      -10         -10         -10
   Left for logic and wire, derated                       795         707         727
   The same as nominal delay (divided by 1.05)            757         673         692
   =====================================================  ==========  ==========  ==========

An RVT ``SDFHx1`` takes 113 ps and 36 ps, 41 ps more than LVT. Inside a
partition two registers usually share the tree down to the last two levels
(about 100 ps each side). At the top the west column's registers hang below a
buffer chain in the column's root, which both sides share. A clock gate's
enable has a setup time of about 48 ps instead of 24 ps, and the gate's clock
pin leads its registers, so gate enables are a class of their own below. A
flip-flop that drives a large load has a longer clock to output (run 29's
worst parser path starts with 137 ps from an LVT ``SDFHx1`` into 14 fF).

Path classes
------------

.. table:: Slack of each path class at 943 ps (run 29) and at 855 ps

   ================================================  ==========  ===========  ==================================
   Path class, worst path of run 29                  943 ps      855 ps,      Change that covers it
                                                                 unchanged
   ================================================  ==========  ===========  ==================================
   Chain hop, edge register to edge register          +335.7      +247.7       none; the partition's port
   (flat, ``u_slice5 ing_o[16]`` to                                            budgets are split again
   ``u_slice6 ing_o[16]``)                                                     (Chain hop)
   Partition chain input against its budget           +78.4       -9.6         budget 650 to 540 ps outside:
   (``ing_i[76]`` to ``ing_o[76]``)                                            +100.4
   Partition event chain and scan inputs              +40.2,      -47.8,       540 ps outside: +62.2, +55.0
                                                      +33.0       -55.0
   Partition reset port against its budget            +3.8        -84.2        budget 600 to 250 ps outside:
   (into ``u_model.u_fill_gate`` enable)                                       +265.8 (Reset)
   Reset, flat, top pipe register into the same       +534.7      +446.7       none
   gate
   SRAM read, bank select to read-data register       +344.5      +256.5       none (SRAM read path)
   Macro address, write data and ``ce_in``            +128.2      +40.2        none
   Macro gate enable (``pack_lane_q`` into            +71.2       -16.8        synthesis and repair at 855 ps
   ``u_ram_r1_h0.u_clock_gate``)                                               (Macro gate enable)
   Aligner data gate enable                           +71.3       -16.7        synthesis and repair at 855 ps
   Descriptor queue head (``head_onehot_q`` into      +57.8       -30.2        synthesis and repair at 855 ps
   ``head_frame``)
   Bookkeeping loop (``loop_need`` into               +76.4       -11.6        synthesis and repair at 855 ps
   ``word_credit``)                                                            (Bookkeeping loop)
   Parameter-set derivation (``slice_width`` into     +65.1       -22.9        synthesis and repair at 855 ps
   ``drain_low``)
   Egress FIFO row gate enable from the egress        +87.9       -0.1         synthesis and repair at 855 ps
   reset pipe
   ================================================  ==========  ===========  ==================================

No other class of either level had less than 88 ps of slack in run 29: of the
partition's 8,789 setup endpoints 499 did, 434 of them reset and chain input
endpoints whose budgets move, and 17 in the descriptor queue; of the top's
26,663, 16 did, in the parser, the bookkeeping loop and one FIFO row gate.
The partition's outputs lose 113 ps against their budget, 88 ps of period
and 25 ps of the new split, and keep +108.2 ps (``ing_o``), +225.1 ps
(``rq_o``), +236.3 ps (``ev_o``), +242.5 ps (``rd_o``) and +342.2 ps
(``scan_out``). At the top the chain's first and last hops are timed against
the partition's timing model, which holds the partition's own delays rather
than its budgets, so they lose the 88 ps of period alone, as every path of
flat timing does.

Run 29 synthesized both levels against 943 ps and repaired them until 943 ps
was met, so every internal class above stopped close to zero slack by
construction. Each was repaired by sizing and Vt alone and was short by less
than 31 ps, so synthesis with ABC's target at 855 ps and the flow's repair at
855 ps is the change for each. SLVT leaves room for this, at 17.5% of the
partition's cells and 6.7% of the top's in run 29, against the 28% limit. An
RTL change is made only where a report at 855 ps calls for one.

Chain hop
---------

A chain hop runs from the edge register of one partition, across it, over
one channel, to the edge register of the next, about 106 um. Run 29 needed
about 570 ps of the 913 ps left after uncertainty (flat slack +335.7 ps), so
the hop fits in the 825 ps left at 855 ps with about 250 ps to spare. The
partition's port budgets are split again so that each side keeps its share of
what is left:

.. table:: Port budgets of ``vsa_slice`` (``func``) at 855 ps

   =========================================  ====================  =============================  =================
   Ports                                      Outside delay         Left inside                    At 943 ps
   =========================================  ====================  =============================  =================
   ``ing_i``, ``rd_i``, ``rq_i``, ``ev_i``    540 ps input delay    285 ps, pin to edge register   650 ps, 263 ps
   ``ing_o``, ``rd_o``, ``rq_o``, ``ev_o``    345 ps output delay   480 ps, register to pin        320 ps, 593 ps
   ``rst_main_n``                             250 ps input delay    575 ps                         600 ps, 313 ps
   ``slice_id``, ``scan_in``                  540 ps input delay    285 ps                         650 ps, 263 ps
   ``scan_out``                               345 ps output delay   480 ps                         320 ps, 593 ps
   =========================================  ====================  =============================  =================

The two inside parts of a hop leave 825 - 480 - 285 = 60 ps for a channel of at
most 12 um. In run 29 the worst chain input used 185 ps of its 263 ps and the
worst chain output 372 ps of its 593 ps, so both fit their new share with
about 100 ps to spare. The minimum input delays, which hold repair works to,
do not change.

Reset
-----

``rst_main_n`` reaches each partition from the top's reset pipe register for
that partition, which stands beside the partition's reset pin. In run 29 that
register reached the pin about 55 ps after its clock, and the partition spent
309 ps from the pin to its latest endpoint, a fill-bank clock gate's enable
whose clock arrives 131 ps before the registers that the budget counts from.
The 600 ps outside budget at 943 ps left the partition only 313 ps, which was
the margin of +3.8 ps. At 855 ps the outside budget is 250 ps, which covers
the top's 55 ps four times over, and the partition keeps 575 ps. The reset's
release timing, its minimum length and what a reset does are unchanged. The
top's reset synchronizer to pipe paths are single-cycle ``clk_main`` paths
and keep their run 29 slack less 88 ps (over +150 ps).

SRAM read path
--------------

The read pipeline keeps its two cycles. A macro is clocked 30 to 40 ps ahead
of the registers that drive it at SS, and about 20 ps ahead at FF, where the
tree is faster. The macros need 55 ps of hold with the derate, so the lead
alone does not cover it at FF, and hold repair puts delay cells on the macro
inputs, as in release 1.2. The read path starts at the early macro clock, so it
gains the lead: at 855 ps it has 855 - 30 + 35 = 860 ps for the macro's 240 ps
clock to output (218 ps typical, derated 10%), the bank mux on the registered
row select and the read-data register's setup, about 330 ps in all. The worst
path into the read-data register is the row select itself, at +344.5 ps in
run 29 and about +256 ps at 855 ps. The address and write data lose the 35 ps
lead and keep +40 ps at 855 ps. The lead stays at 30 to 40 ps, because a
smaller one costs hold buffers at every macro input and a larger one costs the
address paths.

Every figure through a macro is an estimate. The ``fakeram7_128x64`` view is
typical only, and the kit's cells are 1.29 to 1.45 times slower at SS than at
typical. Scaled by 1.45 instead of derated by 10%, the macro's clock to output
would be 316 ps and its setup 73 ps, which leaves the read path about +180 ps
and the address and write data +12 to +20 ps at 855 ps.

Macro gate enable
-----------------

Each macro's clock gate sits ahead of the macro's clock pin by its own
clock-to-output delay into the macro's 25 fF clock pin (62 ps for the LVT
``ICGx4`` at SS) and by the buffer that hangs the pair on the tree. Its 48 to
56 ps setup makes its enable the tightest path that feeds a macro. In run 29
the worst macro gate enable, from the aligner's lane count through the lane
sum's carry into ``access_row1``, had +71.2 ps at 943 ps (+74.4 ps flat). It
was repaired only to 943 ps.

Run 31, the partition at 855 ps through global route (runs 31 and later are
in the run record of release 1.3), measured the leads on the built tree: each
macro gate's clock pin 120 ps ahead of the registers that drive its enable,
and the aligner's data gate, which has its own subtree below it, 148 ps ahead.
Before the tree the flow gave the macro gates' clock pins a lead of 60 ps,
so placement repaired these enables against half of the real lead. The
flow now gives them the measured 120 ps. With repair at 855 ps after the tree,
run 31 kept +8.3 ps on the macro gate and +6.5 ps on the data gate at global
route.

Bookkeeping loop
----------------

The admission check and the drop-table update for a chunk end take one cycle,
because chunk ends of different slices in consecutive cycles must see each
other's decisions. The loop reads and writes only registers of the
bookkeeping unit in the west column: the credits of the eight slices, the
drop table and the open chunk. The partitions' credit returns reach it over
the event chain into registers, late but never early, so no part of the loop
crosses the die. Its longest path runs from the chunk's word count
(``loop_need``) through the credit comparison of the slice (a 9-bit compare),
the slice select, the reservation decision and the credit multiplexer into
``word_credit``, about 20 gate levels. The plan's estimate was 790 ps on LVT
cells, which does not fit the 695 ps of nominal delay left at 855 ps.

Run 29 met the loop at 943 ps with +76.4 ps. Its worst path starts at
``loop_need[1]``, an RVT ``SDFHx2`` with 105.8 ps of clock to output, and takes
708.7 ps of logic and wire, most of it on SLVT cells, to ``word_credit[55]``,
whose 15.7 ps setup and 6.3 ps of clock path that the two do not share (after
the 54.1 ps of reconvergence credit) complete the period:
943 - 30 - 105.8 - 708.7 - 15.7 - 6.3 = +76.5 ps. With the same netlist the
loop is 11.6 ps short at 855 ps. Two nets stand out in that path:
``loop_need[1]`` drives 53 loads through one ``BUFx6f`` (135 ps to the first
gate), and the reservation decision drives 16 loads through a ``BUFx3``, ahead
of a gate with 10 more (124 ps for the two). An SLVT launching flip-flop gains
38 ps, and repair that splits those two nets gains more, so synthesis and
repair at 855 ps cover the loop. Run 31 placed the top at 855 ps with the
loop at +18.7 ps before the tree.

If a report at 855 ps still shows the loop short, the credit comparison
leaves the loop: for each slice both outcomes (enough credit for the next
chunk with this cycle's reservation made, and without it) are compared a
cycle early from the next chunk's word count, and the decision only selects
between them. Only a two-input multiplexer then stays in the loop, the chunk's
word count takes one more register stage ahead of it, and the single-cycle
decision and the ports are unchanged.

Hold at FF
----------

Hold does not depend on the period. The partition keeps its 12 ps hold margin
(``HOLD_SLACK_MARGIN``) for flat timing, and the top its 10 ps. Release 1.2's
thinnest hold margins, +12.0 ps in the partition and +4.2 ps at the top
(``in_data[39]`` into the ingress skid buffer, whose input minimum delay is
0 ps), are read again on the new layouts, since both levels are placed and
their trees built anew.

Crossings and resets at the new clock ratio
-------------------------------------------

Every crossing keeps a ``set_max_delay -ignore_clock_latency`` bound with
``set_false_path -hold``. For a Gray-coded pointer or a bus qualified by a
synchronized level, the bound must keep the skew between the bits below one
period of the clock that launches them. The pointers and levels that
``clk_main`` launches would sit exactly at that limit with a bound of one
855 ps period, and the bound leaves out the launching registers' clock skew
(69 ps among the top's registers in run 29). The bound is therefore one
``clk_main`` period less 100 ps, 755 ps, for every crossing; the sink and ring
sides launch at 4 ns and 20 ns and have far more room. The minimum length of
``rst_sink_n`` (four sink cycles and two main cycles) falls from 17.9 ns to
17.7 ns, so the stated minimum covers both speed grades. ``rst_main_n`` and
``rst_ring_n`` have minimum lengths in nanoseconds (80 ns) that do not depend
on the main clock.

A testbench runs the sustained workload with ``clk_main`` at 855 ps against
the 4 ns and 20 ns clocks (Verification).

Power and IR drop
-----------------

Dynamic power rises with the clock by 943/855 = 1.10. Run 29's 20.83 mW per
partition and 174.30 mW for the block become about 23 mW and 192 mW, under
the release 1.2 goals of 27.6 mW and 227 mW, which release 1.3 keeps. The
static drop rises with the current: run 29's 0.47% and 0.30% inside the
partition and 0.78% and 1.18% at the top become about 0.52%, 0.33%, 0.86% and
1.30%, within the 1% and 2% shares. Sign-off measures both at 855 ps, on a
workload run with ``clk_main`` at 855 ps.


Sizing
======

.. table:: Cell estimates

   ==========  ==================================================  =============================
   Level       Content                                             Estimate (cells)
   ==========  ==================================================  =============================
   Partition   Aligner, buffer pipeline, descriptor queue,         22,000
               decoder model, chains, registers
   Top         Skid buffer, parser, splitter, bookkeeping,         14,000
               egress merge and FIFO, ring node
   Block       Eight partitions and the top                        190,000 and 32 macros
   ==========  ==================================================  =============================

``DESC_DEPTH`` was planned at 32 and may be set from 16 to 64. After the first
synthesis it is set within that range to bring the partition nearest 22,000
cells. The first synthesis gave 15,740 cells per partition at 32, so
``DESC_DEPTH`` is 64, the top of the range and the value that comes nearest.
At 64 the partition synthesizes to 16,777 cells and is 20,243 cells routed
in release 1.2 (run 29; release 1.1: 16,953 and 21,259). ``DESC_DEPTH`` is a
default inside ``vsa_slice`` and is never overridden from the top, and slice
register 9 reports it. It enters the throughput statement through ``K``, which
it limits for chunks of 64 bytes and less.

Two parts of the top are large for their function and are the first to check
at the first top synthesis. The egress FIFO has 64 words of 66 bits (4,224
flip-flops) and the merge's PPS store four entries of 128 bytes (4,096
flip-flops). Both sit in the east column. The top's planned size is the
14,000 cells of the table. It synthesizes to 30,395 cells and is 35,470
cells routed in releases 1.1 and 1.2 (runs 23 and 27; release 1.0: 30,299
and 35,388), more than twice the estimate, because the egress
FIFO and the PPS store are built from flip-flops with their write and read
multiplexers, since all 32 macros are in the partitions. The sign-off
configuration's cell setting of 28,000 is a ceiling of twice the estimate, not
the plan, and sign-off allows 1.5 times that setting at synthesis.

SLVT cells stay under 28% of all cells. LVT is the main flavour, and RVT is
optional.


RTL freeze
==========

The RTL is frozen at the commit that gave each partition its own reset pipe
(1eab6cd). A later change to ``rtl/`` needs a reason from a flow report, a
review row or a failing test, named in its commit.


Verification
============

The top-level testbench is self-checking and compares every committed frame
byte for byte with the reference model. Port monitors fail on any handshake at
an edge where the reset of that port's domain is low. Every frame that the
store sees must end in one commit or one abort marker, and no partial frame
may be committed. The workload run prints ``FIGURE ingress_accept_pct``, the
cycles with ``in_ready`` high among the cycles with ``in_valid`` high after
reset, whose goal is 100.

.. table:: Testbench runs

   ===============  ==============================================================================
   Run              Stimulus and checks
   ===============  ==============================================================================
   workload         Full-rate stream with 480-byte chunks and sink backpressure. Prints the
                    acceptance figure, egress link use, the highest descriptor occupancy and the
                    per-macro read counts of every slice.
   paced            Whole frames and paced streams at the rate and burst of the throughput
                    statement, for several slice counts, with line counts derived from ``K``
                    and ``DESC_DEPTH`` read from slice register 9. Fails on any dropped or
                    aborted frame.
   chunk_sizes      One slice per line, chunk sizes 17, 24, 37 and 1,000 bytes at one word per
                    cycle, in frames that fit the buffer.
   late_result      A nonconforming last chunk in slice 3 and in slice 7, a frame truncated by
                    ``in_eof``, and repeated frames cut inside 960-byte chunks of slice 0 by
                    ``in_eof`` and by ``in_sof``, each followed by a good frame, with a fast and
                    a slow sink. Slice register 10 must read 256 once idle.
   oversize         A 4,160-byte chunk, 12 slices per line and a zero slice width, each followed
                    by a good frame.
   reset_main       The main reset in mid-traffic, with an ingress word in the first cycle after
                    it ends.
   reset_sink       The sink reset in mid-traffic, with a commit marker waiting in the FIFO, and
                    the reset abort checked as the first word after it ends.
   reset_ring       The ring reset during an access, with a packet in the first cycle after it
                    ends.
   reset_min        The three resets at their minimum lengths, alone and together, from a
                    random state and at each cycle of a FIFO pointer and ring handshake crossing.
   ring_traffic     Reads and writes of top, egress and slice registers during traffic, unknown
                    targets, and packets passing the node.
   buffer_edge      4,096-byte chunks with a sink that withholds credits, 4,090-byte chunks and
                    four 1,022-byte chunks in a full buffer, and reads and writes on one bank row.
   ===============  ==============================================================================

The eight cases of the protocol models are phases of these runs: case 6 of
chunk_sizes, cases 1, 3 and 4 of late_result (with a nonconforming chunk in
each of the 64 descriptor entries of slice 0), and cases 2, 5, 7 and 8 of
buffer_edge. Each phase prints when it has reached its case, and the run
fails if it never does.

The event counters are checked outside these twelve runs, which already take
about the 40 s that sign-off aims at. In the whole block the egress counters
need 65,535 frames to reach 0xFFFF, at least 5.5 ms of link time, and the
slice counters 0.8 ms or more, so these counters reach the top in the
testbench of their partition or unit instead.

.. table:: Counter testbenches

   =========================  ===================================  ==================================================
   Testbench                  Run by                               Stimulus and checks
   =========================  ===================================  ==================================================
   counters (top-level        Extra bench of both release 1.1      Frames that commit, abort, are cut and are dropped
   testbench)                 sign-off configurations              at ``in_sof``, with every counter of every slice
                                                                   compared with the reference model. Each slice
                                                                   counter of every partition cleared alone, its row
                                                                   partner kept, then counting again. Top registers 2
                                                                   and 4 loaded near 0xFFFF and carried there by cut
                                                                   frames, top register 3 carried from 0 to 0xFFFF by
                                                                   one-word frames, and all three held there.
   ``vsa_slice_counters_tb``  Extra bench of the partition's       One partition driven on its chains as the
                              release 1.1 sign-off configuration   bookkeeping and the merge would. Slice registers 2
                                                                   and 3 carried past 0xFFFF by admitted chunks and 5
                                                                   to 8 by reads, each cleared alone, and each clear
                                                                   moved across one event, where the counter must read
                                                                   0 or 1 and never its old count.
   Unit testbenches           ``make counters-units``              ``vsa_top_regs``, ``vsa_egress_registers``,
                                                                   ``vsa_slice_regs`` and ``vsa_chunk_buffer`` alone.
                                                                   Every counter carried to 0xFFFF by its own events
                                                                   and held there, and a write with an event in
                                                                   exactly the same cycle.
   =========================  ===================================  ==================================================

``make counters-units-fault`` runs the unit testbenches on a copy of the
release 1.1 RTL whose counters wrap, where every one of them must fail.

The speed grade of release 1.3 has a testbench of its own,
``tests/speed_grade/vsa_speed_grade_tb.sv`` (``make speed-grade-bench``, in
CI and among ``make signoff``'s own scripts). It runs the sustained workload
with ``clk_main`` at 855 ps against the 4 ns sink and 20 ns ring clocks, with
sink credits returned in 60% of the sink's cycles and ring accesses
throughout, then paced frames that must all commit, an early ``in_eof`` and a
nonconforming line that must abort, and each reset alone and together,
stepped across the FIFO pointer and ring crossings. It checks that every frame
at the sink ends in exactly one marker, compares every committed frame byte
for byte with the reference model, requires 100% ingress acceptance, and
ignores the ``+period_ns`` that a sign-off run adds. The locked testbench
keeps its 943 ps clock. ``make speed-grade-bench-fault`` runs it on two
damaged copies of the RTL (``in_ready`` dropped after each word taken, and
every merge marker written as a commit), where it must fail.

The ``CREDIT_INIT`` crossing has a testbench of its own,
``tests/credit_cdc/vsa_credit_cdc_tb.sv`` (``make credit-cdc-bench``, in CI and
among ``make signoff``'s own scripts), because RTL simulation samples a
crossing cleanly and never shows a bitwise mix. It forces each bit of the
credit link's ``credit_init`` input to follow its ``clk_main`` driver after a
random delay of up to the crossing bound (755 ps), so that a ``clk_sink`` edge
inside the bound can take some bits old and some new. With ``eg_credit`` held
low, it lands a ring write of ``CREDIT_INIT``, a main reset, and a main reset
inside a write's handshake in every ``clk_main`` cycle from 28 before to 6
after the ``clk_sink`` edge at which the sink reset releases, at four phases a
cycle (352 cases). In each case the link must send exactly the old or the new
count of words. ``make credit-cdc-bench-fault`` runs it on three damaged
copies (the count loaded straight from the port in reset, the offered value
set at once by a main reset, and a settle count that ends after 7 cycles),
where it must fail and name the mixed count.

Sign-off's mutant check draws 30 mutants over all logic and 20 over control
logic at each level, and the draw follows the RTL's text. In the
partition's sign-off of run 33 every bench together catches 30 of 30 and
20 of 20, the locked testbench alone 28 of 30 and 18 of 20. At the top, on
the RTL of commit 2e9e5cc (CI's mutant check), every bench together
catches 26 of 30 (one more proved equivalent, one set aside) and 20 of 20,
and the locked testbench alone 25 of 30 and 16 of 20. The locked testbench
alone is what counts at a release, and 25 of 30 is one short of the bar of
26, so the top does not pass a ``--release`` run on this RTL. A mutant
check of commit 188cefb with the extra benches left out drew other
replacements for the mutants set aside and also caught 25 of 30; its fifth
survivor, the chunk buffer's read-counter clear inverted into its row-0
count gate's enable, fails the locked testbench's counter test, which runs
as an extra bench (36 s alone) and so does not count at a release. The directed
benches in ``tests/mutants`` catch three of the top's mutants and the
counter bench a fourth:

.. table:: Directed mutant tests

   ======================  ==========================  ==========================================================
   Testbench               Run                         Stimulus and checks
   ======================  ==========================  ==========================================================
   ``vsa_slice_fill_tb``   ``fill_range``              One partition on its chains. 1,024 admitted 2,048-byte
                                                       chunks with no drain carry the fill to 2^24 bits in one
                                                       slice row, then 16-byte chunks drain it. Every flag and
                                                       slice registers 3 and 10 are compared with an unbounded
                                                       model of the fill.
   ``vsa_directed_tb``     ``cut_then_full_buffer``    A frame cut by ``in_eof`` in the same word in which a
                                                       slice 0 chunk starts, behind a committed frame that the
                                                       sink holds, then every free word of slice 0 reserved.
                                                       The scoreboard fails on any overwritten byte.
   ``vsa_directed_tb``     ``result_sweep``            A nonconforming chunk in each of the 64 descriptor
                                                       entries of slice 4, in frames of five slices where only
                                                       slice 4 enforces the model. Each frame must abort after
                                                       its last chunk's header.
   ======================  ==========================  ==========================================================

These survive every bench. The reasons come from reading the RTL, not from
a proof.

.. table:: Surviving mutants

   ======  =====  ====================================================  ============================================
   Level   No.    Mutant                                                Why no bench sees it
   ======  =====  ====================================================  ============================================
   top     1      ``vsa_decoder_model`` line 159 in ``u_slice1``: bit   the splitter starts a new slice row after
                  8 of ``lines_end`` stuck at 0                         ``slice_height`` lines, which clears the
                                                                        count, so a count of 256 or more never
                                                                        exceeds ``slice_height`` and the stuck bit
                                                                        can only lower it
   top     16     ``vsa_clock_gate``: the clock of one queue entry's    the entry takes its value at the falling
                  gate in ``u_slice5`` inverted (17 in run 27)          edge instead of the next rising edge, and
                                                                        no register reads an entry in its push
                                                                        cycle, since a push into an empty or
                                                                        one-entry queue goes to the head register
   top     23     ``vsa_credit_offer`` line 34: bit 3 of the settle     the settle wait ends after 7 cycles (6.0 ns)
                  count's increment inverted                            instead of 16, which matters only if a
                                                                        ``clk_sink`` edge takes a bitwise mix of
                                                                        the offered value. The locked testbench
                                                                        samples cleanly. ``tests/credit_cdc``
                                                                        fails on it (2 of 352 cases, a damaged
                                                                        copy of ``make credit-cdc-bench-fault``),
                                                                        but the mutant check does not run that
                                                                        testbench
   top     27     ``vsa_slice`` line 106 in ``u_slice0``: the reset     a parameter valid left over from before the
                  term stuck inactive in the parameter gate's enable    reset can only load the parameters again,
                                                                        and every frame sends its own before the
                                                                        model reads them
   ======  =====  ====================================================  ============================================
