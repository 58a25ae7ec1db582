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
   * - Die, channels, utilization, M7, SLVT
     - ``[[fault]]`` entries in ``signoff/lautoka_vsa.toml``
     - wide channel, full partition, M7 wire on a band, SLVT cells
     - over 12 um; is over 52%; shapes on reserved M7 tracks; over 28%

The scan faults were planted on the placed databases of runs 7 (partition)
and 8 (top), the flat timing faults on an earlier clock tree database of the
top in development mode, and the four-state fault on the RTL of commit
3903c5e. CI runs the four-state pair on every change.
