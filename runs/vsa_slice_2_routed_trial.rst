Slice run 2: first routed trial and sign-off
=============================================

The partition at ``DESC_DEPTH`` = 32 was taken from the placed database of
the first trial through detailed route, GDS and the timing views, and
``signoff run signoff/vsa_slice.toml`` was run on it (build folder
``build/vsa_slice_try``, sign-off folder ``build/signoff/vsa_slice_try``).
Detailed route took 50 minutes on four threads and ended clean after
five iterations::

   [INFO DRT-0199]   Number of violations = 5789.
   [INFO DRT-0199]   Number of violations = 825.
   [INFO DRT-0199]   Number of violations = 485.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.

Macro supplies
--------------

The final report stopped on the supply check::

   [WARNING PSM-0039] Unconnected instance u_buffer/u_ram_r0_h0/u_macro/VDD at location (9.440um, 96.096um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The macro grid had M6 straps of its own, and pdngen cuts the core's straps on
every layer that a macro grid uses. The core's M6 straps stopped below the
macro row and the macro grids' M6 straps, at another offset, met nothing, so
all four macros sat on islands. Sign-off showed the same in grid, macros, lvs
and ir. The macro grid now has only its M5 straps, and the core's M6 straps
run on over the macros, which block M1 to M4 only. ``check_power_grid`` on
the floorplan finds both nets in one piece, and ``tests/check_floorplan``
now runs it, failing on the trial's layout (``grid/VDD``, ``grid/VSS``).
The trial's GDS was written with the flow's drop analysis switched off
(``PWR_NETS_VOLTAGES`` and ``GND_NETS_VOLTAGES`` empty) to reach the other
checks.

Other misses
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Seen
     - Fix
   * - slack
     - hold -12.4 ps in shift at FF, 276 endpoints, all but one from an input port; -0.5 ps in func at FF on ``u_buffer/data[110]`` to ``u_reader/previous_word_q`` (ungated to gated branch, no hold buffer)
     - The shift constraints gave every input an earliest arrival of 0, the flow 15 ps. Inside the block every partition input comes from a register, so shift now takes 15 ps too. Hold margin 6 to 10 ps.
   * - electrical
     - slew up to 334 ps against 320 ps on 4 to 14 pins (``u_aligner/_6023_/A2``)
     - ``SLEW_MARGIN`` = 20 for repair.
   * - electrical
     - ``scan_out[3:0]`` driven straight by a flip-flop
     - Port buffering skips the tied scan outputs, so the stitch adds a port buffer to each.
   * - structure
     - ``test_mode`` unread
     - Listed under ``[[allow]]``: the top switches the reset for test mode.
   * - exceptions
     - four ``set_case_analysis`` without a written reason
     - A reason above each.
   * - sdc
     - no ``[[timing.port]]`` gives the budgets
     - The specification's budgets (650 ps in, 320 ps out, 600 ps on ``rst_main_n``, 3 ns in shift) are listed, and the constraints, which had 548 ps everywhere, now use them.
   * - coverage, mutants
     - branches 87.8%, mutants 56.7% and 50%
     - Bench, not the flow. Left open.
   * - record
     - no row in ``runs/signoff.csv``
     - Recorded from the signed run.

drc (no marker outside the 14 rules that stock blocks break, 12,570 of those),
routing, placement, equiv, rtl, gatesim, crossings, clocks, power and
corners passed.

Timing views
------------

The views were written one corner per session from the constraints without
``set_driving_cell``. ``tests/check_views.py`` compares each view's worst
clock to output with the timing of its own session::

   check_views: slow view 454.0 ps at ing_o[277], its session 472.3 ps
   check_views: fast view 271.9 ps at ing_o[277], its session 283.5 ps
   PASS fast/slow: fast clock to output is 60% of the slow one

A fast view written with both corners loaded gives 451.7 ps, and the check
fails it (``fast/clock_to_output``, ``fast/slow``).

Figures
-------

.. table::

   ==========================  ============
   Figure                      Trial
   ==========================  ============
   Stage reached               GDS
   Setup WNS, TNS (SS)         +16.2 ps, 0
   Hold WNS                    -12.4 ps
   Global-route overflow       0
   Router, DRC markers         0, 0
   Cell area                   2,496 um2
   Utilization (routed)        38.5%
   Power                       33.8 mW
   ==========================  ============

The drop was not measured, because the grid was broken. The SRAM figures are
estimates, from the typical-only view.
