=============
Release notes
=============

Each release of Lautoka-VSA is named by its commit and is built again by
``make signoff`` on a clean clone of that commit with an empty build folder.
Tags do not travel with a clone. The figures of each release come from its
release run, whose record is in ``runs/``.

.. table:: Releases by commit

   =======  =======  =========  =====================================================================
   Release  Commit   Run        How ``make signoff`` builds it, and how long it takes
   =======  =======  =========  =====================================================================
   1.0      c3d5c16  run 18     Both levels from synthesis, about 4.5 hours
   1.1      d479617  run 23     Release 1.0 from synthesis, then the counter ECO on both routed
                                levels, about 6 h 45 min on a loaded machine
   1.2      8a61e77  run 29     The partition from synthesis, the top read back from the archived
                                routed DEF of release 1.1 and merged, 1 h 41 min
   =======  =======  =========  =====================================================================

From release 1.3 on, ``make signoff`` builds both levels from synthesis and
the repository keeps no build result.


Release 1.2
===========

Release 1.2 cuts the block's power by clock gating inside the partition, on
release 1.1's routed top, unchanged. Each SRAM macro's clock passes through
its own clock gate, enabled only in a cycle with an access, and twelve
register banks that load on a registered or shallow condition are gated too
(specification, Power). The partition was implemented again from synthesis
at the frozen outline, macro and pin placement, and its abstract equalled
release 1.1's. The top was read back from run 23's routed DEF, which the
repository kept compressed with its constraints, the partition abstract and
the scan flip-flop places in a folder of its own at that commit.

Release 1.2 is signed off at both levels; version 1.2 is commit 8a61e77.
Its release run is run 29, ``make signoff`` from a clean clone of that
commit with an empty build folder, nothing paused or run by hand (1 h
41 min, exit 0), with ``make handoff``, ``make check-handoff`` and
``signoff run --release`` run beside and after it in the same clone
(``runs/lautoka_vsa_8_clock_gating.rst``).

.. table:: Release 1.2 sign-off

   ====================================  ==========================================================
   Step                                  Result
   ====================================  ==========================================================
   ``vsa_slice`` sign-off (recorded)     SIGNOFF PASS, 29 checks; with ``--release`` 30 checks
   ``lautoka_vsa`` sign-off (recorded)   SIGNOFF PASS, 31 checks, ``frozen``, ``equiv`` and ``rtl``
                                         included; with ``--release`` 32 checks
   Own scripts                           every one passes (flat timing +57.8 ps setup, +4.2 ps hold)
   ``make handoff``, ``check-handoff``   exit 0, PASS
   ====================================  ==========================================================

.. table:: Release 1.1 (run 23) against release 1.2 (run 29)

   ===================================  ==============  ==============
   Figure                               Run 23          Run 29
   ===================================  ==============  ==============
   Partition power on the workload      34.56 mW        20.83 mW
   Block power on the workload          284.12 mW       174.30 mW
   Partition setup (SS) / hold (FF)     +6.2 / +15.4    +3.8 / +12.0 ps
   Top setup (SS) / hold (FF)           +65.1 / +4.2    +65.1 / +4.2 ps
   Flat timing, setup / hold            +41.1 / +3.4    +57.8 / +4.2 ps
   Partition utilization                53.0%           52.7%
   Partition cells, placed              21,259          20,243
   ===================================  ==============  ==============

Run 27, the first ``make signoff`` of release 1.2 (commit 206c885), signed
off the partition but not the block: a top driver's slew at the new
partition's ``ing_i[156]`` pin, the SLVT fault planted on fill cells only,
and a reset hold of -0.5 ps in flat timing. Commit 8c23627 fixed the three
(the partition's input pin loads held to 3 fF, the reset repaired against
10 ps more hold, the fault planted on logic cells). The partition's setup
margin was +3.8 ps, from the reset port into the decoder model's fill-bank
gate enable, whose clock arrives 131 ps before the register that the reset's
budget starts from.

Commits after 8a61e77 added the directed mutant tests (``tests/mutants``),
which catch four of run 29's seven surviving mutants (run 30), a sentence of
the specification and the records. None changed ``rtl/``, ``tb/``, the flow
or the constraints.


Release 1.1
===========

Release 1.1 makes the event counters stop at 0xFFFF and lets a write clear
the egress and partition counters, as the chip's register software asked
(integration notes, "Register changes in release 1.1"). It was made as an
ECO on release 1.0's routed databases at both levels, not as a new layout.
At commit d479617 the RTL and bench changes are patches in ``eco/`` that
make applies to a copy of ``rtl/`` and ``tb/``, and ``make signoff`` builds
release 1.0's databases, checks them against release 1.0's record, patches
them and signs off the patched levels with configurations whose
``[frozen]`` tables start from release 1.0's routed databases.

Release 1.1 is signed off at both levels; version 1.1 is commit d479617.
Its release run is run 23, one ``make signoff`` from a clean clone with an
empty build folder, started on commit 7ab7239 and fast-forwarded during its
top's detailed route to d479617, which changes only the ECO's route step and
documents (``runs/lautoka_vsa_7_counters_eco.rst``).

.. table:: Release 1.1 sign-off (run 23)

   ===================  ========================================  ===============  ===================================
   Level                Verdict                                   Setup / hold     Cells added / removed / resized,
                                                                                   nets routed again
   ===================  ========================================  ===============  ===================================
   ``vsa_slice-eco``    SIGNOFF PASS, 29 checks; 30 with          +6.2 / +15.4 ps  419 / 283 / 13, 1,017
                        ``--release``
   ``lautoka_vsa-eco``  SIGNOFF PASS, 31 checks; 32 with          +65.1 / +4.2 ps  404 / 322 / 0, 1,392
                        ``--release``
   ===================  ========================================  ===============  ===================================

Against release 1.0 (run 18), the partition kept its outline, pins and LEF,
with setup +6.2 ps (27.3), hold +15.4 ps (15.4), power 34.56 mW and 21,259
placed cells (21,123). The top kept setup +65.1 ps and hold +4.2 ps, with
284.12 mW (284.09) and 35,470 placed cells (35,388), and M7 to M9 and its
clock tree unchanged. The ECO's route held the rest of each level as special
wiring while the global router planned the ECO's nets (review row P14).


Release 1.0
===========

Version 1.0 is commit c3d5c16. Its release run is run 18, one ``make
signoff`` from a clean clone with an empty build folder, followed by ``make
handoff``, ``make check-handoff`` and ``signoff run --release`` on both
levels (``runs/lautoka_vsa_6_release.rst``). Both levels are signed off:
``vsa_slice`` with SIGNOFF PASS on 28 checks (29 with ``--release``) and
``lautoka_vsa`` on 30 (31 with ``--release``), at setup +27.3 ps and
+65.1 ps and hold +15.4 ps and +4.2 ps. ``make signoff`` itself ended with
exit status 1 although every step passed, because its result list did not
take the sign-off command's whole verdict line as a pass. Commit 436dc82
fixed the list.
