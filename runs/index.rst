Run records
===========

Each row is one flow run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 30 ps of setup uncertainty; hold is
at the fast corner. SRAM timing rests on the typical-only view of
``fakeram7_128x64`` derated 10%, so every figure that crosses a macro is an
estimate. A dash means that the run did not reach the stage that gives the
figure. Runs 4, 7 and 9 were stopped in detailed route, and their DRC column
gives the router's markers at the last iteration reached; their slack is
from global route. Run 11 was stopped in its first detailed-route iteration. Run 13's slack is
from the clock tree step. Run 15's slack is from its sign-off run before the
ECO stage, whose own detailed route had not ended at this record. Run 16's
top was stopped in placement. Run 17's top figures are from its ECO stage's
extraction of the routed database, before the ECO's repairs. Run 18's
figures are from its recorded sign-off runs. Run 19's are from sign-off runs
of the patched levels, its DRC column from sign-off's routing check, and so
are runs 20 and 21's. Run 20's top trial did not reach sign-off, and run
21's top DRC column is the router's check after the first route pass of
its ECO step, whose later passes had not ended at this record. Run 22's is
the router's check after its last trial pass, against the release's, on run
21's databases. Runs 29 and 30's figures are from their sign-off runs;
run 30 ran only the bench and mutant checks. Run 31's slack is from
global route; run 32's is from its ECO stage's extraction of the routed
database. Run 33's partition figures are from its sign-off run; its top
was stopped in detailed route, so its slack is from global route and its
DRC column gives the router's markers in the last pass reached. Run 34's
partition figures are from its sign-off run; its top figures are from the
ECO stage's extraction of the routed database, before the ECO's repairs,
and its DRC column from the router's last pass. Run 35's figures are from
the sign-off runs of its last invocation (222b1be); the top fails on hold.
Run 36's are from its sign-off runs. Run 37's partition figures are from
its ECO stage's timing after routing; the run did not end, and its build
folder did not outlast the machine. Run 38 did not end either and left no
figures. Run 39's are from its sign-off runs.
Sign-off's own figures for each level are in ``signoff.csv``, which
``signoff run --record`` writes.

.. table::

   ===  =========  ===================================  ==============  ========  ====  =====  ========  ======  =====================  ===========================
   No.  Level      Run                                  Stage reached   WNS (ps)  TNS   Hold   Overflow  DRC     Area / utilization     Record
   ===  =========  ===================================  ==============  ========  ====  =====  ========  ======  =====================  ===========================
   1    vsa_slice  First trial, ``DESC_DEPTH`` 32       global route    +24.3     0     +5.8   0         --      35.7% placed           vsa_slice_1_first_synthesis
   2    vsa_slice  Routed trial, ``DESC_DEPTH`` 32      GDS, sign-off   +16.2     0     -12.4  0         0       38.5% routed           vsa_slice_2_routed_trial
   3    vsa_slice  Macro clock lead and skew            clock tree      --        --    --     --        --      --                     vsa_slice_3_clock_tree
   4    vsa_slice  ``DESC_DEPTH`` 64, shared tracks     detailed route  +10.5     0     +10.0  0         141     40.7% placed           vsa_slice_4_queue_density
   5    top        Trial with stand-in partition views  global route    --        --    --     not met   --      --                     lautoka_vsa_1_placement
   6    top        Real partition views, shared tracks  placement       +60.5     0     --     --        --      east column 55%        lautoka_vsa_1_placement
   7    vsa_slice  Placement spread at the queue        detailed route  +0.4      0     -38.9  0         15      45.2% routed globally  vsa_slice_4_queue_density
   8    top        Scan, balanced tree, wider east      global route    -41.4     -284  +10.0  0         --      east column 48%        lautoka_vsa_2_scan_and_tree
   9    top        Egress reset pipe                    detailed route  -24.0     -94   +10.0  0         2,439   east column 48%        lautoka_vsa_2_scan_and_tree
   10   vsa_slice  Queue clock gates spread             GDS, sign-off   +1.7      0     +2.7   0         0       44.6% routed           vsa_slice_5_gate_spread
   11   top        Reset pipe for each partition        global route    +1.1      0     -49.1  0         --      --                     lautoka_vsa_3_reset_and_channels
   12   top        Channel clock roots                  GDS, sign-off   +32.8     0     +5.5   0         0       partitions 44.6%       lautoka_vsa_3_reset_and_channels
   13   vsa_slice  Frozen outline, pairs aimed at 38    GDS             +2.4      0     +15.5  0         0       --                     vsa_slice_6_frozen_outline
   14   vsa_slice  Pairs aimed at 35, ECO stage         GDS, sign-off   +27.3     0     +15.4  0         0       52.9% routed           vsa_slice_6_frozen_outline
   15   top        Frozen outline, grid, egress tree    GDS, sign-off   +63.8     0     +5.9   0         0       partitions 52.9%       lautoka_vsa_4_frozen_outline
   16   vsa_slice  ``make signoff``, clean clone        GDS, sign-off   +27.3     0     +15.4  0         0       52.9% routed           lautoka_vsa_5_clean_build
   17   vsa_slice  ``make signoff``, clean clone        GDS, sign-off   +27.3     0     +15.4  0         0       52.9% routed           lautoka_vsa_5_clean_build
   17   top        Idle ECO aims, port buffers          ECO stage       +65.1     0     -3.5   0         0       partitions 52.9%       lautoka_vsa_5_clean_build
   18   vsa_slice  ``make signoff``, release 1.0        GDS, sign-off   +27.3     0     +15.4  0         0       52.9% routed           lautoka_vsa_6_release
   18   top        ECO on the sign-off mode, 1.0        GDS, sign-off   +65.1     0     +4.2   0         0       partitions 52.9%       lautoka_vsa_6_release
   19   vsa_slice  Counter ECO on run 18, held route    GDS, sign-off   +15.2     0     +15.4  0         39      52.9% routed           lautoka_vsa_7_counters_eco
   19   top        Counter ECO on run 18, held route    GDS, sign-off   +65.0     0     +5.0   0         57      partitions 52.9%       lautoka_vsa_7_counters_eco
   20   vsa_slice  Counter ECO, routed mode (trial)     GDS, sign-off   +8.5      0     +15.5  0         0       52.9% routed           lautoka_vsa_7_counters_eco
   21   vsa_slice  ``make signoff``, counter ECO        GDS, sign-off   +8.5      0     +15.5  0         0       52.9% routed           lautoka_vsa_7_counters_eco
   21   top        ``make signoff``, counter ECO        ECO stage       --        --    --     0         27      partitions 52.9%       lautoka_vsa_7_counters_eco
   22   top        Route trials, clock nets held        ECO stage       --        --    --     0         0       partitions 52.9%       lautoka_vsa_7_counters_eco
   23   vsa_slice  ``make signoff``, counter ECO        GDS, sign-off   +6.2      0     +15.4  0         0       52.9% routed           lautoka_vsa_7_counters_eco
   23   top        ``make signoff``, counter ECO        GDS, sign-off   +65.1     0     +4.2   0         0       partitions 52.9%       lautoka_vsa_7_counters_eco
   24   vsa_slice  Clock gates, first builds            GDS, sign-off   +6.9      0     +14.2  0         0       --                     lautoka_vsa_8_clock_gating
   24   top        Archived top on run 24 views         sign-off        +65.1     0     -10.4  --        --      --                     lautoka_vsa_8_clock_gating
   25   vsa_slice  ``make signoff``, clock gates        GDS, sign-off   +4.2      0     +15.7  0         0       54.0% routed           lautoka_vsa_8_clock_gating
   25   top        ``make signoff``, archived top       GDS, sign-off   +65.1     0     +4.2   0         0       partitions 54.0%       lautoka_vsa_8_clock_gating
   26   vsa_slice  Hold cells and input hold trials     global route    +0.15     --    +12.0  --        --      52.8% at global route  lautoka_vsa_8_clock_gating
   27   vsa_slice  ``make signoff``, 206c885            GDS, sign-off   +11.3     0     +11.9  0         0       52.8% routed           lautoka_vsa_8_clock_gating
   27   top        ``make signoff``, archived top       GDS, sign-off   +65.1     0     +4.2   0         0       partitions 52.8%       lautoka_vsa_8_clock_gating
   28   vsa_slice  Input pin loads, reset hold (dev)    GDS, --only     +3.8      0     +12.0  0         --      52.7% routed           lautoka_vsa_8_clock_gating
   28   top        Archived top on run 28 views (dev)   --only          +65.1     0     +4.2   0         --      partitions 52.7%       lautoka_vsa_8_clock_gating
   29   vsa_slice  ``make signoff``, 8a61e77, release   GDS, sign-off   +3.8      0     +12.0  0         0       52.7% routed           lautoka_vsa_8_clock_gating
   29   top        ``make signoff``, archived top       GDS, sign-off   +65.1     0     +4.2   0         0       partitions 52.7%       lautoka_vsa_8_clock_gating
   30   vsa_slice  Mutant tests, ``--only`` (dev)       bench, mutants  --        --    --     --        --      --                     lautoka_vsa_8_clock_gating
   30   top        Mutant tests, ``--only`` (dev)       bench, mutants  --        --    --     --        --      --                     lautoka_vsa_8_clock_gating
   31   vsa_slice  855 ps trial, stock tree             global route    +6.5      0     +12.2  0         --      --                     lautoka_vsa_9_speed_grade
   31   top        855 ps trial, run 31 tree views      global route    +0.05     0     +10.0  0         --      --                     lautoka_vsa_9_speed_grade
   32   vsa_slice  855 ps, smaller tree buffers (dev)   GDS             +15.0     0     +11.9  0         --      --                     lautoka_vsa_9_speed_grade
   33   vsa_slice  ``CREDIT_INIT`` handshake, 855 ps    GDS, sign-off   +15.5     0     +11.2  0         0       50.9% routed           lautoka_vsa_10_credit_crossing
   33   top        ``CREDIT_INIT`` handshake, 855 ps    detailed route  +36       0     +10.0  0         33      --                     lautoka_vsa_10_credit_crossing
   34   vsa_slice  ``make signoff`` on 188cefb          GDS, sign-off   +15.5     0     +11.2  0         0       50.9% routed           lautoka_vsa_10_credit_crossing
   34   top        ``make signoff`` on 188cefb          ECO stage       +6.2      0     +3.2   0         0       --                     lautoka_vsa_10_credit_crossing
   35   vsa_slice  ``make signoff`` on 222b1be          GDS, sign-off   +15.5     0     +11.2  0         0       50.9% routed           lautoka_vsa_10_credit_crossing
   35   top        ``make signoff`` on 222b1be          GDS, sign-off   +6.2      0     -8.4   0         0       partitions 50.9%       lautoka_vsa_10_credit_crossing
   36   vsa_slice  Second top ECO round, d905bc2        GDS, sign-off   +15.5     0     +11.2  0         0       50.9% routed           lautoka_vsa_11_eco_rounds
   36   top        Second top ECO round, d905bc2        GDS, sign-off   +6.2      0     +5.8   0         0       partitions 50.9%       lautoka_vsa_11_eco_rounds
   37   vsa_slice  Macro lead in the ECO, ff814e8       ECO stage       +15.1     0     +11.9  0         --      --                     lautoka_vsa_11_eco_rounds
   37   top        Macro lead in the ECO, ff814e8       ECO stage       --        --    --     --        --      --                     lautoka_vsa_11_eco_rounds
   38   top        ``make signoff`` on b8c2d41          placement       --        --    --     --        --      --                     lautoka_vsa_11_eco_rounds
   39   vsa_slice  ``make signoff`` on 52ca11a          GDS, sign-off   +15.5     0     +11.3  0         0       50.8% routed           lautoka_vsa_11_eco_rounds
   39   top        ``make signoff`` on 52ca11a          GDS, sign-off   +5.1      0     +5.8   0         0       partitions 50.8%       lautoka_vsa_11_eco_rounds
   ===  =========  ===================================  ==============  ========  ====  =====  ========  ======  =====================  ===========================

.. toctree::
   :maxdepth: 1

   vsa_slice_1_first_synthesis
   vsa_slice_2_routed_trial
   vsa_slice_3_clock_tree
   vsa_slice_4_queue_density
   vsa_slice_5_gate_spread
   vsa_slice_6_frozen_outline
   lautoka_vsa_1_placement
   lautoka_vsa_2_scan_and_tree
   lautoka_vsa_3_reset_and_channels
   lautoka_vsa_4_frozen_outline
   lautoka_vsa_5_clean_build
   lautoka_vsa_6_release
   lautoka_vsa_7_counters_eco
   lautoka_vsa_8_clock_gating
   lautoka_vsa_9_speed_grade
   lautoka_vsa_10_credit_crossing
   lautoka_vsa_11_eco_rounds
   own_checks
