=======================
Lautoka-VSA integration
=======================

Lautoka-VSA is a hard block, ``lautoka_vsa``, that takes the DSC stream of one
DisplayPort receive port and passes whole frames to the emulator-side frame
store. It is built in ASAP7 with eight hardened ``vsa_slice`` partitions and 32
``fakeram7_128x64`` macros inside, and routes on M1 to M7 with its supply grid
on M8 and M9. The chip carries two instances, one for each receive port. Ports,
formats and registers are given in the Lautoka-VSA interface document, and the
derivation of the figures below is in the Lautoka-VSA specification. The
outline is the ``SIZE`` of the LEF abstract, and the README's results table
gives the signed-off outline.


Views
=====

You build the views with ``make handoff`` from the routed databases of the top
and the partition. The views of release 1.2 come from run 29, the release
run on commit 8a61e77, in which both levels are signed off and ``make
check-handoff`` passes. Every view lands
in its own folder under ``build/handoff``:

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Folder
     - Files
     - Content and origin
   * - ``gds``
     - ``lautoka_vsa.gds``
     - The top's final GDS, streamed by ``merge_gds.py`` from the top's DEF
       with the kit's cells and the partition's own GDS, so it holds the
       partitions' layout as signed off. The kit has no layout for ``fakeram7_128x64``,
       so its 32 instances are empty cells of that name, and you must merge
       the memory's own layout into them.
   * - ``lef``
     - ``lautoka_vsa.lef``
     - Abstract written by ``write_abstract_lef`` and then edited by
       ``flow/handoff/abstract.tcl``: signal pins as routed, VDD and VSS
       pins on every M8 and M9 strap, obstructions over the whole outline
       on M1 to M6, and M7 obstructions between the reserved bands only
   * - ``lib``
     - ``lautoka_vsa_slow.lib``, ``_typ.lib``, ``_fast.lib``,
       ``lautoka_vsa_views.sdc``
     - Timing model for each corner: slow (SS, 0.63 V, 100 C), typical
       (TT, 0.7 V, 25 C) and fast (FF, 0.77 V, 0 C). Each is written by
       ``write_timing_model`` in an OpenROAD session with that corner alone,
       on the routed top with its extracted parasitics and the partitions'
       own Liberty views, from ``lautoka_vsa_views.sdc`` (the functional
       constraints without ``set_driving_cell``).
   * - ``netlist``
     - ``lautoka_vsa.v``, ``vsa_slice.v``
     - Gate-level netlists written from the routed databases, without taps,
       fill and decaps. The top instantiates ``u_slice0`` to ``u_slice7`` as
       ``vsa_slice``.
   * - ``spef``
     - ``lautoka_vsa_CORNER.spef``, ``vsa_slice_CORNER.spef``
     - Parasitics extracted by OpenRCX from the routed databases. The kit has
       one set of extraction rules, so the three corners' files are equal.
       Read the partition's file once for each instance, with
       ``read_spef -path u_sliceN``.
   * - ``sdc``
     - ``lautoka_vsa_func.sdc``, ``lautoka_vsa_shift.sdc``,
       ``vsa_slice_func.sdc``, ``vsa_slice_shift.sdc``
     - Sign-off constraints of each level and mode
   * - (top)
     - ``sources.txt``
     - Checksums of the databases, GDS and partition views that the views
       were made from, and the commit

The source databases are set by ``HANDOFF_TOP_ODB`` and ``HANDOFF_SLICE_ODB``
(by default the final databases under ``build/lautoka_vsa`` and
``build/vsa_slice``), the partition views by ``HANDOFF_SLICE_VIEWS`` and the
output folder by ``HANDOFF_DIR``. The GDS is taken from beside the top
database. Every step runs with four threads.

The SDCs source the sign-off tool's port budget helper (``/opt/signoff/sdc.tcl``),
which defines ``at_mean_arrival``. Without it, replace each
``{*}[at_mean_arrival CLOCK]`` by ``-clock CLOCK``.


Checking the views
------------------

``make check-handoff`` reads every view and compares it with the routed top
and with flat timing. It fails on any fault and on any step that cannot run.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - What the check does
   * - GDS
     - Reads it in KLayout. The one top cell must be ``lautoka_vsa``, span the
       abstract's outline and hold 8 ``vsa_slice`` and 32 ``fakeram7_128x64``
       instances, and the partition cell must have layout.
   * - LEF
     - Reads it in OpenROAD beside the routed top. The outline, every signal
       pin (name, direction, layer and shape) and the supply pins on M8 and
       M9 must equal the routed top. M1 to M6 must be obstructed over the
       whole outline, nothing above M7 may be obstructed, every free M7 track
       must be covered, and no M7 obstruction or pin may come nearer to a
       reserved track than the layer's minimum spacing.
   * - Netlist, SPEF, SDC
     - Reads each level at the typical corner in OpenSTA, with each mode's
       constraints in turn, and fails on any warning while linking, reading
       the parasitics or reading the constraints.
   * - Liberty
     - Reads each corner's model under a wrapper in OpenSTA. At SS and FF it
       compares every port's setup, hold and clock to output with flat timing
       of the hand-off netlists and parasitics, read the way
       ``make flat-timing`` reads them. The model must lie within 5 ps
       (``HANDOFF_TOLERANCE``).

``make check-handoff-fault`` runs the check on two damaged copies and passes
only when both fail: an abstract with an M7 obstruction over the first
reserved band, and a slow model whose ``in_valid`` setup is 20 ps too small.


Ports
=====

Every port has a register at its pin. From run 17 on, each port's buffer is
placed at the core edge beside its pin, so the wire between the buffer and
the pin is short and the timing model's lumped port capacitance holds. The
pins lie on the edges as follows:

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - Edge
     - Layer
     - Pins
     - Ports
   * - West
     - M4
     - 132
     - ``in_data[127:0]``, ``in_valid``, ``in_ready``, ``in_sof``,
       ``in_eof``, centred on the edge at a 1.2 um pitch
   * - East
     - M4
     - 70
     - ``eg_data[63:0]``, ``eg_kind[1:0]``, ``eg_valid``, ``clk_sink``,
       ``rst_sink_n``, ``eg_credit``, centred on the edge at a 2 um pitch
   * - North
     - M5
     - 36
     - ``clk_ring``, ``rst_ring_n``, ``ring_in_valid``,
       ``ring_in_data[15:0]``, ``ring_out_valid``, ``ring_out_data[15:0]``,
       at the west end
   * - South
     - M5
     - 28
     - ``clk_main`` in the middle; ``rst_main_n``, ``scan_en``,
       ``test_mode``, ``scan_in[7:0]`` and both scan ports of chains 8 and
       11 at the west end; ``scan_out[7:0]`` and both scan ports of chains 9
       and 10 at the east end
   * - All
     - M8, M9
     - 2
     - ``VDD`` and ``VSS`` on every strap of their net

The LEF abstract gives each pin's exact shape, and the check compares them
with the routed top.


Clocks
======

The three clocks are asynchronous to each other, and the block synchronizes
every crossing itself.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Port
     - Edge
     - Frequency
     - Source and use
   * - ``clk_main``
     - south, middle
     - 1.17 GHz (855 ps) from release 1.3; 1.06 GHz (943 ps) up to release 1.2
     - The chip's main clock. It clocks the ingress port, every partition
       and the write side of the egress FIFO.
   * - ``clk_sink``
     - east
     - 250 MHz
     - The clock of the frame store's end of the credit link. It clocks
       ``eg_*`` and the read side of the egress FIFO.
   * - ``clk_ring``
     - north, west end
     - 50 MHz
     - The register ring's clock. It clocks ``ring_*`` and the ring node.

In shift mode every clock runs at 100 MHz. Balance the chip's tree to the
block's insertion delay from the clock report of the sign-off run
(``make clock-report``). The ``min_clock_tree_path`` and
``max_clock_tree_path`` entries of ``clk_main`` in the timing model are not
consistent (the minimum exceeds the maximum at SS and TT), so do not balance
to them.


Resets
======

Each clock domain has its own reset port, asserted low. A reset asserts
asynchronously and is released through two flip-flops of its own domain's
clock. The domain is out of reset from the second rising edge of its clock
after the port rises, or the third if the port rises within a setup time of
an edge. While a reset is asserted, the block holds the outputs below and
ignores the inputs of its domain:

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 48

   * - Reset
     - Minimum length
     - Outputs held
     - Inputs ignored
   * - ``rst_main_n``
     - 80 ns
     - ``in_ready`` low
     - ``in_valid``, ``in_data``, ``in_sof``, ``in_eof``
   * - ``rst_sink_n``
     - 17.9 ns
     - ``eg_valid`` low
     - ``eg_credit``
   * - ``rst_ring_n``
     - 80 ns
     - ``ring_out_valid`` low
     - ``ring_in_valid``, ``ring_in_data``

The minimum lengths hold for each reset alone and for any combination, from
any state, and let every other domain that watches the reset act on it. The
same ``rst_sink_n`` must also reset the frame store's end of the link. What
a reset of one domain alone does is given in the specification's Resets
section. In ``test_mode`` the reset ports pass straight to their domains.


Port budgets
============

The chip must meet the outside part of each budget. The delays are counted
from the mean clock arrival at the block's port registers, and the minimum
delays are 0, so the chip must hold each input until the clock edge at the
block's register.

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 22 20

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
     - Load
   * - ``in_*``
     - ``clk_main``
     - 380 ps
     - 380 ps
     - 5 fF
   * - ``eg_*``
     - ``clk_sink``
     - 1.8 ns
     - 1.8 ns
     - 10 fF
   * - ``ring_*``
     - ``clk_ring``
     - 10 ns
     - 10 ns
     - 5 fF
   * - Every port, in shift
     - every clock, 10 ns
     - 3 ns
     - 3 ns
     - 5 fF

At sign-off the inputs are driven by a ``BUFx4_ASAP7_75t_L``, and the clocks
have 30 ps of setup and 8 ps of hold uncertainty. In the functional mode
``scan_en``, ``test_mode`` and ``scan_in`` are held at 0, each ``scan_out`` is
bounded by one main period from its last register, and each reset port by one
main period to its synchronizer with no hold check. The 380 ps ingress budget
assumes that the receiver's output registers sit at the block's west edge.


Using the timing model
======================

Each model carries setup and hold for every functional input and clock to
output for every output, with the block's insertion delay inside. It carries
no clock uncertainty, so your analysis adds its own. Note the following
before you use it:

* The model is written without the block's 5% on-chip variation derate. The
  check reports how much the derate moves each figure in flat timing, and
  you must leave that margin on the block's port paths.
* The model has one clock to output table for each output, the latest path.
  The earliest arrival at a port can be far earlier (at ``in_ready`` it comes
  from another register), and the check lists both, so take the hold
  margin at the receiving register from the check's figures.
* The reset ports carry only a setup arc, which is the recovery check of the
  synchronizer's first stage against the clock; the block's own constraints
  bound these paths by one main period instead.
* The ``scan_out`` ports of chains 0 to 7 leave the last partition of their
  row, so their clock to output comes from the partitions' timing views.

No port path passes through a partition's SRAM, so no port figure rests on the
typical-only SRAM view. The check marks a path that does as an estimate.
Timing inside the block does, and every sign-off figure that involves the SRAM
is an estimate.


Power
=====

The block takes its supply on the M8 and M9 straps, which the abstract shows as
the ``VDD`` and ``VSS`` pins. M8 and M9 over the block belong to its grid and
carry no chip wiring. The IR analysis assumes power bumps on a 50 um pitch for
each rail, with VSS offset from VDD by half a pitch in both directions. Each
bump is a 16 um pad that feeds the M9 straps of its net beneath it at four
points along each strap, with the VDD bumps at (25 + 50i, 25 + 50j) um and the
VSS bumps at (50 + 50i, 50 + 50j) um from the block's south-west corner. The
chip's bump map over the block must be at least this dense, and each pad must
feed the straps under its whole width.

The static IR limit of 3% per rail is shared between the levels, since their
drops add:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Share
     - Measured
   * - Partition (``vsa_slice``)
     - 1%
     - See the README's results table
   * - Top (``lautoka_vsa``)
     - 2%
     - See the README's results table

The chip's own drop to the bumps is not part of the 3%. The macros alone take
4 mW each at full load, 128 mW for the block.


Reserved M7 tracks
==================

The block leaves one third of the M7 tracks free for the chip's
receiver-to-memory routing. M7 is vertical with a 0.064 um pitch. Counting the
block's M7 tracks from ``k`` = 0 at x = 0.016 um from its west edge, every track
with ``k mod 96 < 32`` is reserved over the full height, which gives bands of 32
tracks every 6.144 um. No signal, supply shape or via of the block lies on
them.

The abstract shows the bands as gaps in the M7 obstruction. Each M7
obstruction covers a run of the block's own tracks and ends at the edge of the
last free track's wire, so a chip wire on the nearest reserved track keeps the
minimum M7 spacing to it. The abstract has no M7 pin.

To keep the block's tracks on the chip's M7 grid, place the instance with its
origin on a multiple of 0.064 um in x when it is placed R0 or MX. The block
width is a multiple of the pitch, so an MY or R180 instance has its tracks
0.032 um off that grid and must be shifted by 0.032 um. In a mirrored
instance the bands start from the chip-level east edge of the instance.


Ring and the two adapters
=========================

The chip joins the ring nodes in a daisy chain, ``ring_out`` of one node to
``ring_in`` of the next, and a packet addresses a node by its ``hop`` count.
The ring master must keep the packet spacing and latencies given in the
interface document's Register ring section, and must start no packet while the
node's ring domain is in reset.

Each receive port has its own instance, placed with its west edge against its
receiver and its east edge toward its frame store. The two instances share no
logic. Each needs its own frame store link, its own ``rst_sink_n`` and its own
power bumps, and each leaves its own M7 bands free. The two may share
``clk_main``, ``clk_ring``, ``rst_ring_n``, ``scan_en`` and ``test_mode``. On
the register ring each instance is one node, told apart by its ``hop`` count.
Each instance has 12 scan chains, so the chip carries 24.


Register changes in release 1.1
===============================

Release 1.1 changes the event counters and nothing else in the register map.
Addresses, widths and reset values stay as they are. In release 1.0 every
counter wraps at 16 bits. In release 1.1 every counter stops at 0xFFFF and
stays there until it is written or the main reset asserts, and the counters
that were read-only are cleared by a write of any value. A write wins over an
event in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 8 28 26 26

   * - Target
     - Addr
     - Register
     - Release 1.0
     - Release 1.1
   * - Top (15)
     - 2 to 4
     - ``FRAMES_STARTED``, ``DROPPED_AT_SOF``, ``DROPPED_ADMISSION``
     - RW, a write loads the value, wraps at 16 bits
     - RW, a write loads the value, stops at 0xFFFF
   * - Egress (8)
     - 1, 2
     - ``COMMITTED``, ``ABORTED``
     - RO, writes ignored, wraps at 16 bits
     - Write clears, stops at 0xFFFF
   * - Slice (0 to 7)
     - 2, 3
     - ``ADMITTED``, ``NONCONFORMING``
     - RO, writes ignored, wraps at 16 bits
     - Write clears, stops at 0xFFFF
   * - Slice (0 to 7)
     - 5 to 8
     - ``READS_R0H0``, ``READS_R0H1``, ``READS_R1H0``, ``READS_R1H1``
     - RO, writes ignored, wraps at 16 bits. 5 and 6 always equal, and
       so are 7 and 8.
     - Write clears each register alone, stops at 0xFFFF. 5 and 6 (and 7
       and 8) differ once one of them is written.

Check your register software for the following before you move to release
1.1:

* A counter that reads 0xFFFF tells you only that its count reached 0xFFFF
  since it was last written or reset. To count further, read a counter and
  then clear it (or load top registers 2 to 4) before it can reach 0xFFFF,
  and add the readings in software. Events that come between the read and
  the write are lost, and so is an event in the cycle of the write.
* A write to an egress or slice counter now clears it. Software that wrote
  these addresses and relied on the write being ignored loses the count.
* Differences of two readings taken modulo 2^16 are wrong once a counter has
  reached 0xFFFF.

The register ring, its packets and the other registers, the status bits and
the high-water registers among them, are unchanged.


Changes in release 1.2
======================

Release 1.2 changes the partition's implementation and its clock gating, and
nothing in the ports, registers or function. The top's layout is release
1.1's, so the abstract, the M7 bands and the bump map stay as they are.

Power on the locked workload (sign-off's ``power_mw``, TT, the ``workload``
test), run 23 (release 1.1) against run 29 (release 1.2):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Release 1.1
     - Release 1.2
     - Change
   * - Partition (``vsa_slice``)
     - 34.56 mW
     - 20.83 mW
     - -39.7%
   * - Block (``lautoka_vsa``)
     - 284.12 mW
     - 174.30 mW
     - -38.7%

The saving is the SRAM macros' clock energy in cycles without an access
(specification, Power). The IR analysis still takes 4 mW for each macro at
full load, so the chip's supply plan over the block need not change; the
block's own static drop fell from 1.29% to 0.78% on VDD and from 1.95% to
1.18% on VSS.

The block's timing model changes only at the ``scan_out`` ports.
``flow/handoff/compare_models.py`` compares the two hand-offs' model figures
port by port (``make check-handoff``'s ``model_CORNER.figures``, run 23's
against run 29's):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Change from release 1.1 (ps, later minus earlier)
   * - Setup and hold of every input
     - none above 0.05 ps at SS, TT and FF
   * - Clock to output, every output but ``scan_out``
     - none above 0.05 ps
   * - Clock to output of the 8 ``scan_out`` ports that leave a
       partition's chain
     - -27.7 to +45.1 at SS, -18.5 to +32.9 at TT, -12.6 to +26.7 at FF;
       the early figures move alike (-25.6 to +43.6 at SS)

The ``scan_out`` ports are judged in shift mode only, whose period leaves
several nanoseconds, so a tester's strobe needs no change unless it was set
within 50 ps of release 1.1's figures.


What is not checked
===================

* The GDS is not compared with the abstract beyond its outline and cell
  counts, and no DRC or LVS is run on it here. The macro cells are empty.
* The abstract has no antenna figures.
* The timing model is compared with flat timing only in the functional mode
  at SS and FF. The typical model is read, not compared, and no shift-mode
  model is written.
* The early clock to output, the reset ports' setup and the ``scan_out``
  bounds are reported by the check but not held to its tolerance.
* The SPEFs come from the one extraction rule set of the kit and are not
  compared with a sign-off extractor.
