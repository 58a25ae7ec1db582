Slice run 1: first synthesis, placement and the descriptor depth
================================================================

The partition was synthesized at the planned ``DESC_DEPTH`` of 32 and taken
through placement, clock tree and global route (``make slice-place``,
``slice-cts``, four threads). The specification sizes the partition at about
22,000 cells and lets ``DESC_DEPTH`` move from 16 to 64 to come nearest it
after the first synthesis.

The first synthesis came out well under the plan::

   15740  3.40E+03 cells        (synth_stat.txt, DESC_DEPTH = 32)
   Chip area for top module '\vsa_slice': 3403 (1376 of it the four macros)

Timing was met with room at every stage, and global route had no overflow
(M2 27.3%, M3 19.4%, M4 26.6%, M5 3.4%, M6 10.3% used). The placed core was
only 35.7% full, below the 36 to 48% band that ``tests/check_floorplan``
holds the placed partition to, because the logic was smaller than planned.

Decision
--------

``DESC_DEPTH`` was set to 64, the top of the allowed range and the value
nearest 22,000 cells. The outline was kept, since the routed utilization then
moves toward the 52% target. Nothing was added to reach a size. The partition
stays short of 22,000 cells at the end of the range, by about a quarter.

.. table::

   ============================  ================  ================
   Figure                        DESC_DEPTH = 32   DESC_DEPTH = 64
   ============================  ================  ================
   Cells at synthesis            15,740            16,889
   Synthesized area (um2)        3,403             3,789
   Placed utilization            35.7%             40.7%
   Placed setup WNS, SS          +49.0 ps          +40.3 ps
   Setup WNS after the tree      +24.3 ps          +12.7 ps
   Hold WNS after the tree       +5.8 ps           +10.0 ps
   Global-route overflow         0                 0
   Setup WNS after global route  --                +10.5 ps
   Hold buffers (tree, route)    1,415             1,532 and 523
   ============================  ================  ================

The figures at 64 come from a placement with the shared track grid (the
database of top run 1), timed with ideal clocks and placement parasitics at
the slow corner (``estimate_parasitics -placement``, functional mode). The
figures after the tree and global route come from the flow's own reports of
the same design in ``build/vsa_slice`` (``4_1_cts.log``, ``5_1_grt.log``);
its detailed route had not finished when this record was written. The SRAM
figures rest on the typical-only view of ``fakeram7_128x64`` and are
estimates.

Worst placed paths at 32 (slow corner): ``rst_main_n`` into the decoder
model's fill (+49.0 ps, 4 levels, the reset behind its port budget) and
``u_aligner/pack_lane_q`` into ``u_reader/read_word`` (+117.4 ps, 17 levels),
which is the path to shorten first if the read side tightens.

Checks seen to fail
-------------------

The withdrawn-macro check was run on a copy of the synthesized netlist in
which one macro instance was changed to the withdrawn shape, and exited 1::

   FAIL build/vsa_slice/faults/withdrawn_macro.v: instance u_ram_r0_h0 uses withdrawn shape fakeram_256x128

``tests/check_floorplan`` was run on a copy of the placed database with one
macro turned R180 and ``ing_o[5]`` moved to the north edge, and exited 1::

   FAIL macros/orientation: west to east MY R0 MY R180, want MY R0 MY R0
   FAIL macros/channels: pin channels 15.484 and -1.236 um, want at least 10
   FAIL keepouts: 1279 cells in macro halos, first _0958_ near u_buffer/u_ram_r1_h1/u_macro
   FAIL pins: 3 faults, first: ing_o[5] on the north edge
