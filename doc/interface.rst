=====================
Lautoka-VSA interface
=====================

This document gives what is seen at the ports and registers of ``lautoka_vsa``
and at the ports of its partition ``vsa_slice``. The behaviour behind them is
described in the Lautoka-VSA specification. Every port is sampled or driven on
the rising edge of its clock, and every top port has a register at its pin.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 18 7 8 11 9 47

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``clk_main``
     - in
     - 1
     -
     - south
     - Main clock, 1.17 GHz (855 ps; 1.06 GHz up to release 1.2)
   * - ``rst_main_n``
     - in
     - 1
     - async
     - south
     - Main reset, low active
   * - ``clk_sink``
     - in
     - 1
     -
     - east
     - Sink clock, 250 MHz
   * - ``rst_sink_n``
     - in
     - 1
     - async
     - east
     - Sink reset, low active, shared with the frame store's end of the link
   * - ``clk_ring``
     - in
     - 1
     -
     - north
     - Ring clock, 50 MHz
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - north
     - Ring reset, low active
   * - ``in_valid``
     - in
     - 1
     - main
     - west
     - Ingress word valid
   * - ``in_ready``
     - out
     - 1
     - main
     - west
     - Ingress ready. High outside reset, low while the main reset is
       asserted and until the domain is out of reset.
   * - ``in_data``
     - in
     - 128
     - main
     - west
     - Ingress word, byte ``k`` in ``in_data[8k+7:8k]``, byte 0 first in the
       stream
   * - ``in_sof``
     - in
     - 1
     - main
     - west
     - With the first word of a frame (PPS word 0)
   * - ``in_eof``
     - in
     - 1
     - main
     - west
     - With the last word of a frame
   * - ``eg_valid``
     - out
     - 1
     - sink
     - east
     - Egress word valid, one word per cycle while the credit count is above
       zero
   * - ``eg_data``
     - out
     - 64
     - sink
     - east
     - Egress word
   * - ``eg_kind``
     - out
     - 2
     - sink
     - east
     - Egress word kind: 00 data, 01 header, 10 commit, 11 abort
   * - ``eg_credit``
     - in
     - 1
     - sink
     - east
     - One credit returned for every cycle it is high
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - north
     - Ring input word valid
   * - ``ring_in_data``
     - in
     - 16
     - ring
     - north
     - Ring input word
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - north
     - Ring output word valid
   * - ``ring_out_data``
     - out
     - 16
     - ring
     - north
     - Ring output word
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - Test mode: reset synchronizer outputs follow the reset ports
   * - ``scan_in``
     - in
     - 12
     -
     - south
     - Scan chain inputs, chains as in the specification's Modes and scan
   * - ``scan_out``
     - out
     - 12
     -
     - south
     - Scan chain outputs

Outside a transfer, ``eg_data``, ``eg_kind`` and ``ring_out_data`` are
undefined. In ``func`` mode ``scan_en`` and ``test_mode`` must be 0.


Ingress
=======

Handshake
---------

A word is transferred on every rising edge of ``clk_main`` at which
``in_valid`` and ``in_ready`` are both high. ``in_ready`` is high in every cycle
outside reset, so the receiver is never throttled. Cycles with ``in_valid`` low
may occur anywhere, also inside a frame. ``in_sof`` and ``in_eof`` are read only
with a transferred word.

Frame format
------------

A frame starts with ``in_sof`` on word 0 and ends with ``in_eof``. Words 0 to 7
carry the 128-byte picture parameter set, PPS byte ``b`` in word ``b / 16``,
lane ``b mod 16``. The compressed data starts at word 8, lane 0, with the chunks
in order (for each line, slice 0 to ``S - 1``), each ``chunk_size`` bytes and
packed back to back without padding. The block reads the following PPS fields,
each big-endian (the lower byte offset holds the upper bits).

.. list-table:: PPS fields used
   :header-rows: 1
   :widths: 16 22 10 22 30

   * - Bytes
     - Field
     - Bits
     - In word 0 (or 2)
     - Use
   * - 4 [1:0], 5
     - ``bits_per_pixel``
     - 10
     - ``in_data[33:32]``, ``[47:40]``
     - In 1/16 bit per pixel, for the drain per line
   * - 6, 7
     - ``pic_height``
     - 16
     - ``[55:48]``, ``[63:56]``
     - Lines per frame ``H``
   * - 8, 9
     - ``pic_width``
     - 16
     - ``[71:64]``, ``[79:72]``
     - Picture width, gives ``S``
   * - 10, 11
     - ``slice_height``
     - 16
     - ``[87:80]``, ``[95:88]``
     - Lines per slice row
   * - 12, 13
     - ``slice_width``
     - 16
     - ``[103:96]``, ``[111:104]``
     - Slice width, gives ``S`` and the drain
   * - 14, 15
     - ``chunk_size``
     - 16
     - ``[119:112]``, ``[127:120]``
     - Bytes per chunk ``L``
   * - 38, 39
     - ``rc_model_size``
     - 16
     - word 2, ``[55:48]``, ``[63:56]``
     - Rate buffer size in bits

The other PPS bytes are passed to the store after the frame header and are
not checked. The supported values are given in the specification's Supported
parameters.

Expected end
------------

The last data byte of a frame is stream byte ``128 + L * S * H - 1``, counted
from byte 0 of word 0. ``in_eof`` must come on the word that holds it, which is
word ``8 + floor((L * S * H - 1) / 16)``. The lanes after the last byte in that
word are ignored. A frame whose ``in_eof`` comes on any other word, or that is
ended by a new ``in_sof``, gets a bad verdict and is not committed. Words that
arrive outside a frame (after ``in_eof`` and before the next ``in_sof``) are
accepted and discarded.


Egress
======

Link
----

The egress link runs on ``clk_sink``. The block sends a word by raising
``eg_valid`` for one cycle, and the store must take every such word. The block
keeps a credit count that is loaded from egress register 0 when the sink reset
is released. It sends only while the count is above zero, takes one credit for
every word (the reset abort included) and adds one for every cycle with
``eg_credit`` high. ``eg_credit`` is ignored while the sink side is in reset, as the
specification's Resets section gives.

The store must return a credit only for a word it has received since the last
sink reset and has room for again. A checker can therefore require that, at
every edge, the words sent since the sink reset do not exceed the initial count
plus the credits returned before that edge.

Word kinds
----------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Word
     - ``eg_kind``
     - Content
   * - Data
     - 00
     - PPS bytes after a frame header, or chunk bytes after a chunk header
   * - Frame header
     - 01
     - ``[63:56]`` = 0x46 (``HEADER_FRAME``)
   * - Chunk header
     - 01
     - ``[63:56]`` = 0x43 (``HEADER_CHUNK``)
   * - Commit
     - 10
     - ``[55:40]`` frame number, all other bits 0
   * - Abort
     - 11
     - ``[55:40]`` frame number, all other bits 0
   * - Reset abort
     - 11
     - ``[63:56]`` = 0x52 (``ABORT_RESET``), all other bits 0

.. list-table:: Header fields
   :header-rows: 1
   :widths: 20 40 40

   * - Bits
     - Frame header
     - Chunk header
   * - ``[63:56]``
     - 0x46
     - 0x43
   * - ``[55:40]``
     - Frame number
     - Frame number
   * - ``[39:36]``
     - ``S``, slices per line (1 to 8)
     - ``[39:37]`` slice, ``[36]`` 0
   * - ``[35:34]``
     - Drop-table entry of the frame
     - 0
   * - ``[33:32]``
     - 0
     - 0
   * - ``[31:16]``
     - 0
     - Line within the frame (0 to ``H - 1``)
   * - ``[15:13]``
     - 0
     - 0
   * - ``[12:0]``
     - ``chunk_size``
     - Byte length of the chunk

The frame number counts the frame headers written into the egress FIFO since
the main reset, from 0, and wraps at 16 bits. Headers flushed by a sink reset
therefore leave gaps in the numbers seen at the link. A frame dropped before
its first grant uses no number.

Frame sequence
--------------

A committed frame of ``H`` lines appears on the link as these words, with no
word of another frame between them:

1. the frame header,
2. 16 data words holding PPS bytes 0 to 127, byte ``8i + j`` in word ``i``,
   bits ``8j+7:8j``,
3. for each chunk in order (line 0 slice 0, line 0 slice 1, and so on), its
   chunk header and ``ceil(L/8)`` data words, chunk byte ``8i + j`` in data word
   ``i``, bits ``8j+7:8j``, with zero bytes after the chunk's last byte,
4. the commit marker.

That is ``18 + S * H * (ceil(L/8) + 1)`` words. An aborted frame starts the same
way and ends in an abort marker after any number of its words. A frame that
was dropped before its first grant does not appear at all. A reset abort ends
whatever frame the store has open, and after a sink reset it is the first word
sent, also when no frame is open.


Register ring
=============

Packets
-------

A packet is two words on consecutive ``clk_ring`` cycles with ``ring_in_valid``
high: the header word W0, then the data word W1.

.. list-table:: Header word W0
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Field
     - Meaning
   * - ``[15:12]``
     - ``hop``
     - Nodes still to pass before the target node (0 at the target)
   * - ``[11]``
     - ``write``
     - 1 for a write, 0 for a read
   * - ``[10]``
     - ``done``
     - Set by the node that served the packet
   * - ``[9]``
     - ``error``
     - Set by the node when the access failed
   * - ``[8]``
     -
     - 0
   * - ``[7:4]``
     - ``target``
     - 0 to 7 slice, 8 egress, 15 top registers
   * - ``[3:0]``
     - ``addr``
     - Register address within the target

W1 holds the write data, or for a read anything. The master sends packets with
``done`` and ``error`` clear.

Node behaviour
--------------

The node's delays are counted in ``clk_ring`` cycles from the edge that samples
W0 at ``ring_in`` to the edge that samples it at ``ring_out``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Packet arriving
     - What the node sends on ``ring_out``
   * - ``done`` = 1
     - The packet unchanged, W0 exactly two cycles after it arrived and W1 in
       the cycle after.
   * - ``done`` = 0, ``hop`` not 0
     - The packet with ``hop`` reduced by one, with the same timing.
   * - ``done`` = 0, ``hop`` = 0, known target
     - After the access, W0 with ``hop`` 0, ``done`` 1 and ``error`` as below,
       and W1 holding the read data for a read or the unchanged W1 for a write.
       W0 leaves at most 12 cycles after it arrived.
   * - ``done`` = 0, ``hop`` = 0, target 9 to 14
     - W0 with ``done`` and ``error`` set, W1 unchanged.

The error bit is also set, with W1 unchanged, when the main domain is in reset
as the node sees it, or when a read gets no answer within 64 ``clk_main``
cycles. A write whose packet comes back with the error bit may or may not have
been carried out.

The node holds one packet at a time. Packets must start at least 16
``clk_ring`` cycles apart at ``ring_in``. A packet that arrives while the node
is still busy with an access is lost. With that spacing no two packets meet at
``ring_out``, because a served packet leaves within 12 cycles and the next
packet cannot leave before 18. The node can take a new access about 12 cycles
after the previous one started, once the four-phase handshake has returned to
idle. A ring reset restarts the spacing. A packet whose W0 is sampled at the
third rising edge of ``clk_ring`` after ``rst_ring_n`` rises is handled,
whatever was sent before the reset.

A write has taken effect in its target before the node sends the packet on.
Reads and writes go to the main domain through a four-phase handshake, then to
the top registers directly or to a partition or the merge on the ingress chain,
with read data coming back on the event chain.


Registers
=========

All registers are 16 bits wide. An address without a register reads 0, and a
write to it or to a read-only register is ignored. Bits that a register does
not define read 0 and ignore writes (for example ``CONTROL`` bits 15:1). In a
register whose access is W1C, writing 1 to a bit clears it, and an event in the
same cycle wins over the clear. A register marked "write clears" is cleared by
a write of any value, and the clear wins over an update in the same cycle.
Every register returns to its reset value on ``rst_main_n`` and keeps its value
through the other resets.

The event counters (top registers 2 to 4, egress registers 1 and 2, slice
registers 2, 3 and 5 to 8) add one for each event up to 0xFFFF and then stay
there, whatever events follow, until they are written or the main reset
asserts. In release 1.0 the counters wrap at 16 bits, and the egress and slice
counters are read-only and ignore writes. The Lautoka-VSA integration document
lists the changes.

Top registers (target 15)
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 22 10 12 48

   * - Addr
     - Name
     - Access
     - Reset
     - Meaning
   * - 0
     - ``ID``
     - RO
     - 0x5A07
     - Block identification
   * - 1
     - ``STATUS``
     - W1C
     - 0
     - Bit 0: a parameter set that is not supported has been seen, also in a
       frame dropped at ``in_sof`` that reached PPS word 7
   * - 2
     - ``FRAMES_STARTED``
     - RW
     - 0
     - Frames that got a drop-table entry
   * - 3
     - ``DROPPED_AT_SOF``
     - RW
     - 0
     - Frames dropped whole at ``in_sof``, for want of a free entry or with
       ``in_sof`` and ``in_eof`` on one word
   * - 4
     - ``DROPPED_ADMISSION``
     - RW
     - 0
     - Frames dropped by a chunk decision (a refused reservation, a refused
       admission or a cut), counted once per frame
   * - 5
     - ``LAST_SLICES``
     - RO
     - 0
     - ``S`` as derived from the last parameter set parsed, 0 to 8. A frame
       dropped at ``in_sof`` that reaches PPS word 7 updates it too.

The counters at addresses 2 to 4 take the written value on a write, and the
write wins over an event in the same cycle.

Egress registers (target 8)
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 22 10 12 48

   * - Addr
     - Name
     - Access
     - Reset
     - Meaning
   * - 0
     - ``CREDIT_INIT``
     - RW
     - 32
     - Initial credit count of the link, loaded by the sink side when
       ``rst_sink_n`` is released. Must be at least 1.
   * - 1
     - ``COMMITTED``
     - write clears
     - 0
     - Commit markers written into the egress FIFO
   * - 2
     - ``ABORTED``
     - write clears
     - 0
     - Abort markers written into the egress FIFO by the merge. Reset aborts
       are not counted.
   * - 3
     - ``FIFO_HIGH``
     - write clears
     - 0
     - Highest egress FIFO occupancy in words (0 to 64), not counting cycles
       in which the sink side is in reset. A write clears it, and from the
       next cycle it records the present level again.

A marker that was written into the FIFO and then flushed by a reset is still
counted in register 1 or 2.

Slice registers (targets 0 to 7)
--------------------------------

Target ``s`` addresses the partition with ``slice_id`` ``s``.

.. list-table::
   :header-rows: 1
   :widths: 8 22 10 12 48

   * - Addr
     - Name
     - Access
     - Reset
     - Meaning
   * - 0
     - ``CONTROL``
     - RW
     - 1
     - Bit 0 ``enforce``: mark chunks found nonconforming as bad
   * - 1
     - ``STATUS``
     - W1C
     - 0
     - Bit 0: a nonconforming chunk has been admitted
   * - 2
     - ``ADMITTED``
     - write clears
     - 0
     - Chunks admitted
   * - 3
     - ``NONCONFORMING``
     - write clears
     - 0
     - Admitted chunks found nonconforming, whatever ``enforce`` is
   * - 4
     - ``DESC_HIGH``
     - write clears
     - 0
     - Highest number of descriptors held at once (0 to ``DESC_DEPTH``). A
       write clears it, and from the next cycle it records the present level
       again.
   * - 5
     - ``READS_R0H0``
     - write clears
     - 0
     - Reads of macro ``u_ram_r0_h0``
   * - 6
     - ``READS_R0H1``
     - write clears
     - 0
     - Reads of macro ``u_ram_r0_h1``
   * - 7
     - ``READS_R1H0``
     - write clears
     - 0
     - Reads of macro ``u_ram_r1_h0``
   * - 8
     - ``READS_R1H1``
     - write clears
     - 0
     - Reads of macro ``u_ram_r1_h1``
   * - 9
     - ``DESC_DEPTH``
     - RO
     - 64
     - Descriptor entries of the partition
   * - 10
     - ``FREE_WORDS``
     - RO
     - 256
     - 256 less the buffer words held by chunks that the partition has kept
       and not yet returned. It reads 256 whenever the partition is idle.

Each grant reads once every buffer word that holds a byte of its beats, except
a word served from the partial-word register, which is not counted in registers
5 to 8. A word shared by two grants or two chunks is therefore read, and
counted, by each. A read always reads both halves of a row, so registers 5 and
6 count the same reads, and so do 7 and 8. Each register is cleared on its own,
and the two of a pair are equal only while neither has been written since the
main reset, or both have been written with no read of their row in between.


Partition ports
===============

``vsa_slice`` has the parameter ``DESC_DEPTH`` (default 64, allowed 16 to 64), which the
top never overrides. The side is given for the partition in its own R0 frame.

.. list-table::
   :header-rows: 1
   :widths: 18 7 8 10 57

   * - Port
     - Dir
     - Width
     - Side
     - Use
   * - ``clk_main``
     - in
     - 1
     - south
     - Main clock
   * - ``rst_main_n``
     - in
     - 1
     - south
     - Synchronous reset, low active, already synchronized at the top. It
       must be held low for at least four ``clk_main`` cycles, and the top
       holds it for 80 ns and two cycles more. With three cycles or fewer,
       the chunk buffer's read-latency assertion, which looks back four
       cycles, fires after the release.
   * - ``slice_id``
     - in
     - 3
     - south
     - Instance number, tied at the top (``u_slice<n>`` gets ``n``)
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan enable
   * - ``test_mode``
     - in
     - 1
     - south
     - Test mode
   * - ``scan_in``
     - in
     - 4
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - south
     - Scan chain outputs
   * - ``ing_i``
     - in
     - 286
     - west
     - Ingress chain in (``ing_beat_t``)
   * - ``ing_o``
     - out
     - 286
     - east
     - Ingress chain out, the input beat unchanged
   * - ``rd_i``
     - in
     - 142
     - west
     - Read chain in (``rd_beat_t``)
   * - ``rd_o``
     - out
     - 142
     - east
     - Read chain out, the partition's own beat when it sends, else the input
       beat
   * - ``rq_i``
     - in
     - 11
     - east
     - Request chain in (``rq_beat_t``)
   * - ``rq_o``
     - out
     - 11
     - west
     - Request chain out, the input beat unchanged
   * - ``ev_i``
     - in
     - 44
     - east
     - Event chain in (``ev_beat_t``)
   * - ``ev_o``
     - out
     - 44
     - west
     - Event chain out, the input beat ORed with the partition's own events

Every chain input is registered at the edge and every chain output comes
straight from a register, so each chain takes exactly one cycle through a
partition. A partition answers a register read on ``ev_o`` two cycles after its
``ing_o`` carries the request. At the top the bookkeeping drives the same
ingress beat into ``u_slice0`` and ``u_slice4``, and the merge reads the end of
row 0 (``ing_o`` of ``u_slice3``). The read chains start from zero at
``u_slice0`` and ``u_slice4`` and end at the merge, where ``rd_o`` of
``u_slice3`` and ``u_slice7`` are ORed (at most one is active). The merge
drives the same request beat into ``u_slice3`` and ``u_slice7``. It drives
``ev_i`` of ``u_slice3`` with its done notices and egress register data, and
``ev_i`` of ``u_slice7`` is zero. The ``ev_o`` of ``u_slice0`` and ``u_slice4``
are ORed into the bookkeeping and the ring access.

Chain fields
------------

Bit positions follow the packed structs of ``vsa_pkg``. The first field listed
is the most significant.

.. list-table:: Ingress chain beat ``ing_beat_t`` (286 bits)
   :header-rows: 1
   :widths: 24 14 62

   * - Field
     - Bits
     - Meaning
   * - ``valid``
     - 285
     - A transferred ingress word
   * - ``data``
     - 284:157
     - The ingress word as received
   * - ``pps``
     - 156
     - The word is a PPS word of a frame with an entry
   * - ``pps_index``
     - 155:153
     - PPS word number, 0 to 7
   * - ``pps_frame``
     - 152:151
     - Entry of the PPS word's frame
   * - ``seg0.valid``
     - 150
     - Segment 0 present
   * - ``seg0.slice``
     - 149:147
     - Slice of the segment's chunk
   * - ``seg0.first``
     - 146:143
     - Lane of the segment's first byte
   * - ``seg0.count``
     - 142:138
     - Bytes in the segment, 1 to 16 (0 for a cut on an ``in_sof`` word)
   * - ``seg0.start``
     - 137
     - The chunk starts in this segment
   * - ``seg0.stop``
     - 136
     - The chunk ends in this segment
   * - ``seg0.cut``
     - 135
     - The end is forced by ``in_eof`` or ``in_sof``
   * - ``seg0.keep``
     - 134
     - The chunk is kept (set by the bookkeeping on every segment of a kept
       chunk)
   * - ``seg0.admit``
     - 133
     - With ``stop``: the chunk is admitted
   * - ``seg0.frame``
     - 132:131
     - Entry of the chunk's frame
   * - ``seg0.frame_first``
     - 130
     - The chunk is on the frame's first line
   * - ``seg0.frame_last``
     - 129
     - The chunk is on the frame's last line
   * - ``seg0.row_first``
     - 128
     - The chunk is on the first line of a slice row
   * - ``seg1.valid`` to ``seg1.row_first``
     - 127:105
     - Segment 1, fields as for segment 0 in the same order (``valid`` 127,
       ``slice`` 126:124, ``first`` 123:120, ``count`` 119:115, ``start`` 114,
       ``stop`` 113, ``cut`` 112, ``keep`` 111, ``admit`` 110, ``frame``
       109:108, ``frame_first`` 107, ``frame_last`` 106, ``row_first`` 105)
   * - ``param.valid``
     - 104
     - Parameter beat, on the beat of PPS word 7 of a frame with an entry
   * - ``param.frame``
     - 103:102
     - Entry of the frame
   * - ``param.supported``
     - 101
     - The PPS is supported
   * - ``param.slices``
     - 100:97
     - ``S``
   * - ``param.chunk_size``
     - 96:84
     - ``chunk_size``
   * - ``param.slice_height``
     - 83:68
     - ``slice_height``
   * - ``param.rc_model_size``
     - 67:52
     - ``rc_model_size``
   * - ``param.drain_bits``
     - 51:30
     - ``(slice_width * bits_per_pixel) >> 4``
   * - ``verdict.valid``
     - 29
     - End-of-frame verdict
   * - ``verdict.frame``
     - 28:27
     - Entry of the frame
   * - ``verdict.good``
     - 26
     - The frame ended on its expected word and was not dropped
   * - ``request.valid``
     - 25
     - Register access
   * - ``request.write``
     - 24
     - Write
   * - ``request.target``
     - 23:20
     - Target, 0 to 8 on the chain
   * - ``request.addr``
     - 19:16
     - Register address
   * - ``request.wdata``
     - 15:0
     - Write data

.. list-table:: Read chain beat ``rd_beat_t`` (142 bits)
   :header-rows: 1
   :widths: 24 14 62

   * - Field
     - Bits
     - Meaning
   * - ``valid``
     - 141
     - A read beat
   * - ``data``
     - 140:13
     - Chunk bytes, the beat's first byte in lane 0
   * - ``count``
     - 12:8
     - Bytes in the beat, 16 except on the chunk's last beat
   * - ``last``
     - 7
     - Last beat of the grant
   * - ``stop``
     - 6
     - Last beat of the chunk
   * - ``bad``
     - 5
     - The chunk's descriptor is marked bad
   * - ``slice``
     - 4:2
     - Sending slice
   * - ``frame``
     - 1:0
     - Entry of the chunk's frame

.. list-table:: Request chain beat ``rq_beat_t`` (11 bits)
   :header-rows: 1
   :widths: 24 14 62

   * - Field
     - Bits
     - Meaning
   * - ``valid``
     - 10
     - A grant or a purge
   * - ``purge``
     - 9
     - 1 for a purge of ``frame`` in every slice, 0 for a grant
   * - ``slice``
     - 8:6
     - Granted slice (ignored by a purge)
   * - ``frame``
     - 5:4
     - Entry of the frame
   * - ``beats``
     - 3:0
     - Beats granted, 1 to 8

.. list-table:: Event chain beat ``ev_beat_t`` (44 bits, every field ORed along the chain)
   :header-rows: 1
   :widths: 24 14 62

   * - Field
     - Bits
     - Meaning
   * - ``release_word``
     - 43:36
     - Bit ``s``: slice ``s`` returns one word credit
   * - ``release_desc``
     - 35:28
     - Bit ``s``: slice ``s`` returns one descriptor credit
   * - ``nonconforming``
     - 27:20
     - Bit ``s``: slice ``s`` admitted a nonconforming chunk (one-cycle pulse)
   * - ``done_valid``
     - 19
     - The merge has finished an entry
   * - ``done_frame``
     - 18:17
     - That entry
   * - ``reg_valid``
     - 16
     - Register read answer
   * - ``reg_rdata``
     - 15:0
     - Read data, zero when ``reg_valid`` is low


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - A read and a write on one bank row in one cycle
     - The write goes first and the read waits one cycle. No read waits more
       than one cycle, so a read takes at most three cycles from its address to
       registered data.
   * - A read and a write on different rows
     - Both proceed in the same cycle.
   * - A read of the word held in the partial-word register
     - Served from that register, with the same latency. Not counted as a
       macro read.
   * - A release and an admission on one slice's credits in one cycle
     - The admission sees the credits without the release, which is added at
       the end of the cycle.
   * - A chunk end and a chunk start in one word
     - Segment 0 is decided before segment 1, and within a segment the start
       before the end. With one slice per line both segments address the same
       slice, and the start of segment 1 sees the words returned by a refused
       end of segment 0. In the partition a refused end is rolled back before
       segment 1 is appended.
   * - Two ends in one beat (the end of segment 0 and a cut of segment 1)
     - Decided in that order. The cut is always refused, and the frame is
       dropped.
   * - A chunk end and the frame's verdict in one beat
     - The verdict covers the chunk decisions of its own beat. If any of them
       drops the frame the verdict is bad.
   * - A cut and a new ``in_sof`` in one word
     - The cut (count 0) and the old frame's verdict belong to the old frame.
       The new frame gets its entry in the same beat.
   * - ``in_sof`` and ``in_eof`` in one word
     - The old frame, if open, ends with a bad verdict. The new frame gets no
       entry and is counted in top register 3.
   * - A cut chunk
     - Refused at its end. Its reservation returns in the same cycle, the
       partition rolls back its bytes, and the frame is dropped. Slice register
       10 reads 256 again once the partition is idle.
   * - A ring write during traffic
     - The write takes effect in the cycle in which its request reaches the
       register, between two beats of traffic. A chunk whose model result is
       settled after that cycle sees the new ``enforce``. A write to
       ``CREDIT_INIT`` takes effect at the next sink reset release, at the
       latest at the first release of ``rst_sink_n`` after the write's
       answer. A release during the write, or during a main reset, loads the
       old or the new value.
   * - A register event and a write in one cycle
     - Top counters 2 to 4 take the written value. A W1C bit stays set. A
       "write clears" register is cleared, and the event is not counted.
   * - A register write and a chunk end on one ingress beat of a partition
     - The write takes effect first. The chunk's admission is counted after
       it, and its decoder-model result (``NONCONFORMING``, ``STATUS`` bit 0)
       up to four cycles later.
   * - A purge meeting a grant
     - The merge sends no purge while a grant is outstanding. The partition
       finishes any grant it has accepted, and pops purged descriptors only
       between grants.
   * - A grant to a partition whose head descriptors are purged or stale
     - The partition pops them first, one per cycle, then serves the grant
       from the first live descriptor.
   * - Word credits of a read beat and of a purge in one cycle
     - The read beat's credit is returned first, and purge credits follow one
       per cycle.
   * - A new frame in an entry whose old descriptors are still being popped
     - The generation bit tells them apart. Old descriptors are popped, the
       new frame's are kept.
   * - A sink reset with a marker queued
     - The FIFO is flushed and the marker is lost. The first word after the
       reset is the reset abort, which closes the frame open at the store. The
       merge drops the entry it is working on, with no marker of its own.
   * - A main reset with a frame open at the store
     - The FIFO is flushed and the sink side sends the reset abort as soon as
       it has a credit.
   * - The main and sink resets together
     - One reset abort is sent after the sink reset is released.
   * - A returned credit and a sent word in one cycle
     - The count is unchanged.
   * - Two ring packets less than 16 cycles apart
     - Not allowed. The second is lost if the node is still busy.
   * - A ring reset during an access
     - The node forgets the packet. The access completes on the main side, so
       a write may or may not take effect.
