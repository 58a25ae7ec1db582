===========
Lautoka-VSA
===========

Lautoka-VSA is the DisplayPort DSC ingress speed adapter of the emulator video
interface chip, built in ASAP7 for a 1.06 GHz main clock. It takes the
compressed stream of one receive port at one 128-bit word per cycle, keeps the
whole frames that the emulator-side frame store can take, drops the rest at
chunk granularity, and re-paces the kept frames onto a 64-bit credit link at
250 MHz. The block has eight identical slice partitions, each with its own
chunk buffer on four SRAM macros.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   release_notes
