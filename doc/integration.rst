=======================
Lautoka-VSA integration
=======================

Lautoka-VSA is delivered as a hard block, ``lautoka_vsa``, of 489.984 x 238 um
in ASAP7, with eight hardened ``vsa_slice`` partitions and 32
``fakeram7_128x64`` macros inside. The chip carries two instances, one for each
DisplayPort receive port. This document lists what the block hands over and
what the chip must provide around it. Ports, formats and registers are given
in the Lautoka-VSA interface document, and the figures quoted here come from
the Lautoka-VSA specification.


Views
=====

The Makefile builds every view from a clean checkout. Figures that depend on
the ``fakeram7_128x64`` timing rest on its typical-only Liberty, derated by
10%, and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - The whole block, partitions and macros included
   * - LEF abstract
     - Outline, signal pins on M4, M5 and M6, supply pins on M9, and
       obstructions on M1 to M9 except the reserved M7 bands, which are left
       open
   * - Liberty
     - A timing model for each corner: slow (SS, 0.63 V, 100 C), fast
       (FF, 0.77 V, 0 C) and typical (TT, 0.7 V, 25 C). Each is written in a
       session with that corner alone and from an SDC without a driving cell
       on the clock ports.
   * - Netlist
     - Gate-level Verilog of the top, with the partitions as instances and
       their own netlists alongside
   * - SPEF
     - Parasitics of the top and of the partition for each corner
   * - SDC
     - One file for each mode, ``func`` and ``shift``, with the clocks, port
       budgets and crossing constraints used at sign-off

The sign-off run of the block and of the partition gives the final outline,
the clock insertion delay of each clock pin, the power at the workload and the
static IR drop. Use those figures, not the planning figures below, once they
exist.


Power
=====

The block takes its supply on M9. The IR analysis assumes power bumps on a
50 um pitch for each rail, VDD and VSS offset from each other by half a pitch
in both directions, each bump a 16 um pad. For the analysis the VDD bumps are
at (25 + 50i, 25 + 50j) um and the VSS bumps at (50 + 50i, 50 + 50j) um from
the block's south-west corner. The chip's bump map over the block must be at
least this dense, and each pad must feed the M9 straps beneath it over its
whole width.

The static IR limit of 3% per rail is shared between 1% inside a partition and
2% in the top. The chip's own drop to the bumps is not part of it. The macros alone
take 4 mW each at full load, 128 mW for the block. M8 and M9 over the block
belong to the block's grid and carry no chip wiring.


Reserved M7 tracks
==================

The block leaves one third of the M7 tracks free for the chip's
receiver-to-memory routing. M7 is vertical with a 0.064 um pitch. Counting the
block's M7 tracks from ``k`` = 0 at x = 0.016 um from its west edge, every track
with ``k mod 96 < 32`` is reserved over the full height. These are bands
2.048 um wide every 6.144 um, 2,560 of the 7,656 tracks of the 489.984 um block. No signal, supply
shape or via of the block lies on them, and the LEF abstract shows them open.

To keep the block's tracks on the chip's M7 grid, place the instance with its
origin on a multiple of 0.064 um in x when it is placed R0 or MX. Because the
block width is a multiple of the pitch, an MY or R180 instance has its tracks
0.032 um off that grid and must be shifted by 0.032 um. In a mirrored
instance the bands start from the chip-level east edge of the instance.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Port
     - Edge
     - Requirement
   * - ``clk_main``
     - south, middle
     - 1.06 GHz (0.943 ns), asynchronous to the other clocks. The chip
       balances its tree to the block's insertion delay from the Liberty.
   * - ``clk_sink``
     - east
     - 250 MHz (4.0 ns), the clock of the frame store's end of the link
   * - ``clk_ring``
     - north, west end
     - 50 MHz (20 ns), the register ring clock
   * - ``rst_main_n``
     - south
     - Main reset
   * - ``rst_sink_n``
     - east
     - Sink reset. The same reset must reset the frame store's end of the
       link.
   * - ``rst_ring_n``
     - north
     - Ring reset
   * - ``scan_en``, ``test_mode``
     - south
     - 0 in functional use. In shift both are 1 and every clock runs at
       100 MHz.

The resets may be asserted at any time, alone or together, and must be held
for at least the minimum lengths given in the specification's Resets section.
After a reset each domain needs two or three edges of its own clock before it
takes a transfer.


Timing budgets at the ports
===========================

Every port has a register at its pin. The chip must meet the outside part of
each budget, measured from the mean clock arrival at the block's port
registers, with the drive and load given here.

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
   * - All, in shift
     - every clock, 10 ns
     - 3 ns
     - 3 ns
     - 5 fF

Inputs are taken as driven by a ``BUFx4_ASAP7_75t_L``. The minimum delays are
0 ps, so the chip must hold each input at least until the clock edge at the
block's register. The 380 ps ingress budget assumes that the receiver's output
registers sit at the block's west edge.


Ring placement
==============

The ring pins are at the west end of the north edge, next to the ring node.
The chip joins the ring nodes of the chip in a daisy chain, ``ring_out`` of one
node to ``ring_in`` of the next, and a packet addresses a node by its ``hop``
count. The ring master must keep the packet spacing and latencies given in the
interface document's Register ring section, and must start no packet while
the node's ring domain is in reset.


Two adapters
============

Each receive port has its own instance, placed with its west edge against its
receiver and its east edge toward its frame store. The two instances share no
logic and no ports. Each needs its own frame store link, its own ``rst_sink_n``
and its own power bumps, and each leaves its own M7 bands free.

The two instances may share ``clk_main``, ``clk_ring``, ``rst_ring_n``,
``scan_en`` and ``test_mode``. On the register ring each instance is one
node, told apart from the other by its ``hop`` count, and the registers of
either are reached with the same ``target`` and ``addr`` values. Each instance has 12 scan chains, so the chip carries 24.
