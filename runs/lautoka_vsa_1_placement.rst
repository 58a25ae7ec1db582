Top run 1: placement with the placed slice views
=================================================

The top level was synthesized, floorplanned and placed through detailed
placement on the early views of a freshly placed partition, with both levels
on one track definition (``flow/common/tracks.tcl``). The partition and the
top were run in ``build/top_trial`` on four threads, the partition with
``make slice-place`` and the top with the platform flow as CI runs it
(``SLICE_VIEWS=build/top_trial/slice_views``). The clock tree and routing
were not run.

Partition tracks
----------------

A partition mirrored about the x axis (row 0, ``MX``) keeps its M4 and M6
pins on the top's tracks only when the two layers' track offsets agree modulo
16 nm at both levels. The earlier floorplan stopped with MPL-0005 on
``u_slice0``, because the partition's M4 pins sat on the platform's 12 nm
offset.

The top's own track script had never run either. The platform's settings are
read after the design's and set ``MAKE_TRACKS`` to the platform script, so
both floorplan logs showed only::

   source /opt/orfs/flow/platforms/asap7/openRoad/make_tracks.tcl

Both configurations now set ``override export MAKE_TRACKS`` to the shared
script, which moves M4 to a 16 nm offset. The partition's floorplan takes its
pin positions from the block's own track grid instead of fixed offsets. The
floorplan log of each level now reads::

   source /work/main/flow/common/tracks.tcl

The pins in the partition's LEF, checked against the top's tracks:

.. table::

   ======================  ================  ================
   Views                   M4 pins on track  M6 pins on track
   ======================  ================  ================
   CI views (12 nm M4)     0 of 484          482 of 482
   This run (16 nm M4)     484 of 484        482 of 482
   ======================  ================  ================

With every M4 pin at 16 nm and every M6 pin at 16 nm, a mirrored partition
lands on both grids when its origin is 128 nm above a multiple of 192 nm.
``place_macro`` found such a position for each partition::

   [INFO MPL-0035] Macro u_slice0 placed. Bounding box (24.000um, 5.120um), (124.000um, 113.120um). Orientation MX
   [INFO MPL-0035] Macro u_slice4 placed. Bounding box (24.000um, 124.992um), (124.000um, 232.992um). Orientation R0

The partition's buffer macros moved up by 4 nm (``y`` 85.296 to 85.300 um)
to put their M4 pins on the new tracks.

Placed top
----------

.. table::

   ======================  ==========
   Instances               Count
   ======================  ==========
   Partitions              8
   Standard cells          30,352
   Tie cells               401
   Well taps               8,870
   ======================  ==========

The flow reports ``Design area 91709 um^2 81% utilization``, of which the
partitions take 86,400 um². Detailed placement ended with no overlap, site or
row fault. The cell area in each region outside the partitions (well taps
included, the crossings of the channels counted in both):

.. table::

   ==========================  ===============  =======  ===========
   Region                      Size (um)        Cells    Utilization
   ==========================  ===============  =======  ===========
   West column                 22.92 x 235.71   7,963    21.9%
   East column                 19.21 x 235.71   13,275   55.0%
   Channel, columns 0 and 1    11.89 x 227.87   2        1.8%
   Channel, columns 1 and 2    11.89 x 227.87   4        1.8%
   Channel, columns 2 and 3    11.89 x 227.87   3,897    24.1%
   Channel between the rows    435.66 x 11.87   4,909    16.0%
   South margin                435.66 x 4.04    829      7.9%
   North margin                435.66 x 3.80    0        0.2%
   ==========================  ===============  =======  ===========

The east column is at the placement density of 0.60 and spills into the last
vertical channel and the east half of the central channel
(``runs/lautoka_vsa_placed.png``). The two western channels hold almost no
logic.

Timing after placement, at the slow corner with placement parasitics and
ideal clocks::

   worst slack max 60.536
   tns max 0.000

The worst setup path runs from ``u_egress_merge.head[1]`` to
``u_egress_merge.u_format.fifo_data1[19]`` on ``clk_main``. Hold, at
-5.4 ps before the clock tree, was not judged.

Checks
------

``tests/check_die.tcl`` on the placed top and the placed partition::

   check_die: die 480.000 x 238.000 um, aspect 2.017
   check_die: channel u_slice0 to u_slice1 11.888 um
   check_die: channel u_slice0 to u_slice4 11.872 um
   check_die: u_slice0 utilization 40.7%
   check_die: PASS

All ten channels are 11.888 um (vertical) or 11.872 um (horizontal).

The early sign-off with ``-D slice_views=build/top_trial/slice_views`` failed
before judging the constraints::

   ERROR sdc          0 of 1 items passed, 1 s
           error run: corner TT: there is no file build/vsa_slice/views/vsa_slice_typ.lib
   PASS  placement    2 of 2 items passed, 4 s
   SIGNOFF FAIL lautoka_vsa (not signed off): 2 passed; failed: sdc, constrained, exceptions

The partition's ``lib`` entry in ``signoff/lautoka_vsa.toml`` names
``build/vsa_slice/views`` directly instead of ``$slice_views``, and it needs a
typical view that neither the partition's flow nor CI writes. A typical view
was written into the trial's views folder (``early_views.tcl`` with
``VIEW_CORNER=typ`` and the platform's TT libraries), and a copy of the
sign-off configuration with the ``lib`` entry on ``$slice_views`` then gave::

   PASS  constrained  19 of 19 items passed, 66 s
   PASS  sdc          22 of 22 items passed, 66 s
   PASS  exceptions   3 of 3 items passed, 66 s
   SIGNOFF PARTIAL lautoka_vsa_early_views (not signed off): 5 passed

The configuration in the repository is unchanged, so its early run still
fails until the ``lib`` entry follows ``$slice_views`` and the views include a
typical corner.

Not run
-------

The clock tree, routing and the whole sign-off of the top were not run. The
partition with the new tracks was placed only, so its route and views must be
rebuilt before the top can use final views. An earlier global route of the top
(``build/lautoka_vsa``) ended its log at extra iteration 21 of 30 without
removing the overflow, and that route was not repeated here.
