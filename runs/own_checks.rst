Own checks and their planted faults
===================================

Each script that the project adds to the sign-off command was run once on a
damaged input, where it must fail. The targets plant the fault in a copy in
the build folder and succeed only when the check fails with the expected
message.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Planted fault
     - What the check printed
   * - Scan shift, slice
     - ``scan-shift-fault``
     - ``u_buffer/data[56]`` cut out of chain 1
     - 1 scan flip-flop on no chain; chain 1 has 990 flip-flops, the stitch plan gives 991
   * - Scan shift, slice
     - ``scan-shift-fault``
     - scan enable of one clock gate tied low
     - shift FAIL on chains 0 to 2, and the scan enable check
   * - Scan shift, top
     - ``scan-shift-fault-top``
     - a chain-8 and a chain-9 flip-flop exchanged
     - chain membership fails
   * - Scan shift, top
     - ``scan-shift-fault-top``
     - a synchronizer's first stage moved to the end of chain 10
     - ends on the first stage of a synchronizer
   * - Scan shift, top
     - ``scan-shift-fault-top``
     - one scan flip-flop made a plain flip-flop
     - 1 register without scan and without an asynchronous set or reset
   * - Flat timing
     - ``flat-timing-fault``
     - 50 nets removed from the partition's SPEF
     - 472 loaded drivers without parasitics
   * - Flat timing
     - ``flat-timing-fault``
     - top SPEF named but missing
     - the file does not exist
   * - Four-state run
     - ``four-state-fault``
     - reset of the credit link's abort flag removed
     - ``eg_kind is xx``, 45,019 unknown samples, FOUR-STATE FAIL
   * - Release 1.0 base (``make base-check``)
     - ``base-check-fault``
     - one instance of the partition's DEF placed elsewhere
     - ``vsa_slice/results/asap7/vsa_slice/base/6_final.def: FAILED``
   * - Partition abstract against release 1.0 (``make eco-lef-check``)
     - ``eco-lef-check-fault``
     - the first pin shape of the patched partition's LEF moved
     - ``difference: pin clk_main: direction, use or shapes differ``, LEF FAIL
   * - Frozen exceptions against the functional patch (``eco/frozen_except.py --check``)
     - run by hand on a copy
     - one removed cell left out of the committed list
     - does not list the cells that this patch removed
   * - Counter unit testbenches (``make counters-units``)
     - ``counters-units-fault``
     - the hold at 0xFFFF taken out of every counter
     - BENCH FAIL in each of the four units
   * - Die, channels, utilization, M7, SLVT
     - ``[[fault]]`` entries in ``signoff/lautoka_vsa.toml``
     - wide channel, full partition, M7 wire on a band, SLVT cells
     - over 12 um; is over 52%; shapes on reserved M7 tracks; over 28%
   * - Workload at 855 ps (``make speed-grade-bench``)
     - ``speed-grade-bench-fault``
     - ``in_ready`` dropped after every word taken; every merge marker
       written as a commit
     - ``in_ready low at clk_main edge``; a marker ``is kind 2``; BENCH FAIL
       on each copy
   * - ``CREDIT_INIT`` crossing (``make credit-cdc-bench``)
     - ``credit-cdc-bench-fault``
     - the credit count loaded straight from the port in reset; the offered
       value set at once by a main reset; bit 3 of the settle count's
       increment inverted
     - ``a bitwise mix of the two`` (4, 3 and 2 of 352 cases), BENCH FAIL on
       each copy
   * - Result list of ``make signoff``
     - ``signoff-summary-fault``
     - a copy of run 18's results with an open verdict at the top and no
       four-state result
     - ``SIGNOFF OPEN lautoka_vsa: planted``, ``four-state not run``, and
       the list fails

The scan faults were planted on the placed databases of runs 7 (partition)
and 8 (top), the flat timing faults on an earlier clock tree database of the
top in development mode, and the four-state fault on the RTL of commit
3903c5e. CI runs the four-state pair on every change.

Results on the routed levels
----------------------------

Every own check ran on partition run 10 and top run 12, both routed to GDS,
with the scripts of commit 6e958c0.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Result
   * - Flat timing, func and shift at SS and FF
     - ``flat-timing``
     - pass; setup +32.8 ps (func, SS), hold +3.0 ps (FF, inside ``u_slice3``)
   * - Clock report
     - ``clock-report``
     - fail; the h1 macro pairs lead their registers by 25.9 ps, under 30 ps
   * - Scan shift, partition
     - ``scan-shift-slice``
     - pass; 4 chains of 991 flip-flops
   * - Scan shift, top
     - ``scan-shift-top``
     - pass; 12 chains shift as traced
   * - Four-state run
     - ``four-state``
     - pass, on the RTL of commit 1eab6cd
   * - Die, channels, routed utilization
     - ``top-check-die``
     - pass; 489.984 x 238 um (2.06), channels 11.84 to 11.89 um, 44.6%
   * - Reserved M7 tracks
     - ``top-check-m7``
     - pass; 2,186 signal shapes on M7, none in the 80 bands
   * - SLVT share
     - ``top-check-slvt``
     - pass; top 6.8%, partition 17.2%
   * - Partition views
     - ``check-slice-views``
     - pass; each corner's clock to output within 5.4% of its own session

The flat clock report gives these figures at the slow corner, without
derates:

.. table::

   =============================  =========  ================  ======
   Clock sinks                    Registers  Arrival (ps)      Skew
   =============================  =========  ================  ======
   Top, from the top's clock pin  11,151     370.9 to 459.6    88.8
   Each partition, from its pin   3,964      187.4 to 250.1    62.7
   Flat, from ``clk_main``        42,863     370.9 to 480.1    109.2
   =============================  =========  ================  ======

Results on run 15
-----------------

The own scripts ran on top run 15 finished without its ECO stage and on
partition run 14 (through its ECO stage), with the scripts of commit
1bd5b0d. Each passed:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Check
     - Target
     - Result
   * - Flat timing, func and shift at SS and FF
     - ``flat-timing``
     - pass; setup +43.7 ps (``u_slice7`` address into its macro), hold
       +5.9 ps at FF (PPS store scan path)
   * - Clock report
     - ``clock-report``
     - pass; every macro pair of every partition 34.3 to 36.3 ps ahead of
       its registers
   * - Scan shift
     - ``scan-shift-slice``, ``scan-shift-top``
     - pass; 4 chains in the partition and 12 at the top shift as traced
   * - Four-state run
     - ``four-state``
     - pass
   * - Die, channels, routed utilization
     - ``top-check-die``
     - pass; 461.184 x 221.8 um (2.08), channels 11.84 to 11.89 um, 52.9%
   * - Reserved M7 tracks
     - ``top-check-m7``
     - pass; 2,270 signal shapes on M7, none in the 76 bands
   * - SLVT share
     - ``top-check-slvt``
     - pass; top 6.6%, partition 16.4%
   * - Partition views
     - ``check-slice-views``
     - pass

Results on run 18
-----------------

``make signoff`` ran every own script on run 18 (commit c3d5c16), beside the
top's sign-off, and each passed:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Check
     - Target
     - Result
   * - Flat timing, func and shift at SS and FF
     - ``flat-timing``
     - pass; setup +43.8 ps (``u_slice3`` address into its macro), hold
       +3.7 ps at FF (egress merge event into ``u_slice3``)
   * - Clock report
     - ``clock-report``
     - pass; every macro pair of every partition 34.3 to 36.3 ps ahead of
       its registers
   * - Scan shift
     - ``scan-shift-slice``, ``scan-shift-top``
     - pass; 4 chains in the partition and 12 at the top shift as traced
   * - Four-state run
     - ``four-state``
     - pass
   * - Die, channels, routed utilization
     - ``top-check-die``
     - pass; 461.184 x 221.8 um (2.079), channels 11.840 to 11.888 um, 52.9%
   * - Reserved M7 tracks
     - ``top-check-m7``
     - pass; 1,912 signal shapes on M7, none in the 76 bands
   * - SLVT share
     - ``top-check-slvt``
     - pass; top 6.6% of 35,388 cells, partition 16.4% of 21,123
   * - Partition views
     - ``check-slice-views``
     - pass
   * - Hand-off views
     - ``check-handoff``
     - pass; clock to output within 0.7 ps of flat timing at SS and FF
