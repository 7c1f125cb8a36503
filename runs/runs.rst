=========
Run table
=========

Each run that decided something is listed below, with the stage it reached
and its figures. Setup WNS and TNS are at SS in ``func`` (``bist`` where it
differs), hold is the worst of every mode at FF, overflow is global-route
overflow in gcells and DRC is the router's violation count. A dash marks a
figure that the run did not produce. The record of each run is in the file
named in the first column.

.. list-table:: Runs
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - r01_correlator_count.rst
     - ee4b706
     - partition placed, N = 8, 9, 10
     - -
     - -
     - -
     - -
     - -
     - 9,449 core at N = 8
   * - r02_partition_first_route.rst
     - 47f1fba
     - partition routed
     - -9.3
     - -59
     - -14.4
     - 0
     - 0
     - 4,061 cells
   * - r03_partition_closure.rst
     - 1aa17dc
     - partition routed
     - +5.2
     - 0
     - +5.5
     - 0
     - 0
     - 4,176 cells
   * - r04_top_first_route.rst
     - b1ad079
     - top routed, flat GDS
     - +185.5
     - 0
     - +2.9
     - 0
     - 0
     - 6,453 cells
   * - r05_mutants.rst
     - 6d1fde2
     - testbench, mutants 23 of 30
     - -
     - -
     - -
     - -
     - -
     - -
   * - r06_partition_signoff.rst
     - 9ec0714
     - partition signed off
     - +5.2
     - 0
     - +5.5
     - 0
     - 0
     - 4,176 cells
   * - r07_flat_targets.rst
     - 44a35f9
     - flat timing, both levels routed
     - +23.9
     - 0
     - +5.4
     - 0
     - 0
     - -
   * - r08_top_signoff_frozen.rst
     - a42dbe4
     - top whole sign-off: levels failed, mutants open
     - +166.2 (flat +23.9)
     - 0
     - +8.8 (flat +0.9)
     - 0
     - 0
     - 6,585 cells
   * - r10_post_route_repair.rst
     - 0d0a3ea, 43cf5c5
     - repair stages, trial builds of both levels
     - +11.9 (flat +19.9)
     - 0
     - +13.1 (flat +11.2)
     - 0
     - 0
     - 4,255 cells
   * - r11_memory_faults_mutants.rst
     - 9c2ee9c
     - testbench, mutants 27 of 30
     - -
     - -
     - -
     - -
     - -
     - -
   * - r12_release_signoff.rst
     - e46d253
     - both levels signed off, release bars, clean checkout
     - +12.2 partition, +96.8 top (flat +18.9)
     - 0
     - +12.0 partition, +10.0 top (flat +10.3)
     - 0
     - 0
     - 4,255 and 6,427 cells
   * - r13_handoff_views.rst
     - e46d253
     - hand-off views of R12, compared with flat timing
     - +18.9 (flat), views within 3 ps
     - 0
     - +10.3 (flat), views within 3 ps
     - 0
     - 0
     - -
   * - r14_eco_vlen.rst
     - 80ecac8
     - 1.1 ECO on the routed 1.0 top, top signed off
     - +96.8 top (flat +18.9)
     - 0
     - +10.0 top (flat +10.3)
     - -
     - 0
     - 6,433 cells
   * - r15_release_1_1.rst
     - ffbeadb
     - 1.0 rebuilt and signed off, 1.1 ECO signed off, release bars, clean checkout
     - +12.2 partition, +96.8 top (flat +18.9)
     - 0
     - +12.0 partition, +10.0 top (flat +10.3)
     - 0
     - 0
     - 4,255 and 6,433 cells
   * - r16_handoff_1_1.rst
     - ffbeadb
     - hand-off views of R15, compared with flat timing at SS, TT and FF
     - +18.9 (flat), views within 3 ps
     - 0
     - +10.3 (flat), views within 3 ps
     - 0
     - 0
     - -
   * - r17_spare_cells.rst
     - 0109cd6
     - trial layouts of 1.2 with spare cells; partition signed off, top
       sign-off failed electrical (slew on one scan enable net)
     - +1.9 partition, +145.4 top (flat +22.1)
     - 0
     - +10.2 partition, +10.3 top (flat +10.5)
     - 0 partition, top 570 edges over adjusted capacity, free tracks
     - 0
     - 4,278 and 6,595 cells
   * - r18_rtl_equivalence.rst
     - 074fbe1
     - routed levels against their RTL, trial layouts of R17
     - -
     - -
     - -
     - -
     - -
     - -
   * - r19_release_1_2.rst
     - 184c71a
     - both levels of 1.2 signed off, release bars, clean checkout
     - +1.9 partition, +144.2 top (flat +22.1)
     - 0
     - +10.2 partition, +10.2 top (flat +10.4)
     - 0 partition, top 554 edges over adjusted capacity, free tracks
     - 0
     - 4,278 and 6,595 cells
   * - r20_handoff_1_2.rst
     - 184c71a
     - hand-off views of R19, compared with flat timing at SS, TT and FF
     - +22.1 (flat), 16 view figures over the 3 ps tolerance (up to +3.6)
     - 0
     - +10.4 (flat), views within 3 ps
     - 0
     - 0
     - -
   * - r21_base_sums_1_2.rst
     - 184c71a
     - both 1.2 levels rebuilt twice from clean checkouts to GDS, sums equal
     - -
     - -
     - -
     - -
     - -
     - 4,278 and 6,595 cells
   * - r22_spare_eco.rst
     - 1baf5af
     - 1.3 change drawn from spares on the routed 1.2 top, working build;
       frozen table first failed on M1 (V1 via landings)
     - +43.3 top, layout tool's timer; +57.6 sign-off
     - 0
     - +10.9 top; +10.7 sign-off
     - -
     - 0
     - 6,595 cells (top, unchanged)
   * - r23_release_1_3.rst
     - d415880
     - 1.2 levels signed off, release bars, clean checkout; 1.3 change 30
       checks passed, record failed on a power figure recorded in a
       working build; a fail test's input and the direct RTL proof failed
     - +1.9 partition, +144.2 1.2 top, +57.6 1.3 top (flat +22.1)
     - 0
     - +10.2 partition, +10.2 1.2 top, +10.7 1.3 top (flat +10.9)
     - 0 partition, top 554 edges over adjusted capacity, free tracks
     - 0
     - 4,278 and 6,595 cells
   * - r24_handoff_1_3.rst
     - e844a0b
     - hand-off views of 1.2 and 1.3 on the R23 layouts, with the views'
       output arcs held to the flat top
     - +22.1 (flat), views within 3 ps (partition's up to +1.1)
     - 0
     - +10.4 (1.2) and +10.9 (1.3) flat, views within 3 ps
     - 0
     - 0
     - -
   * - r25_eco_release_bars.rst
     - e62ae02
     - 1.3 configuration whole again with the release bars on the R23
       layouts, power figure recorded again: SIGNOFF PASS
     - +57.6 1.3 top
     - 0
     - +10.7 1.3 top
     - -
     - 0
     - 6,595 cells (top)
   * - r26_baseline_1_4.rst
     - 7fac390
     - baseline of release 1.4, both levels routed; power, hold buffers and
       SLVT cells by class, earliest input changes flat
     - +22.1 flat
     - 0
     - +10.1 flat
     - -
     - 0
     - 28,322 and 43,721 cells
   * - r27_candidate_1_4.rst
     - 2fcbc54
     - candidate layouts of release 1.4 from a clean clone, own checks,
       whole sign-off runs with --record; SIGNOFF PASS on both levels
     - +19.0 partition, +90.6 top, +4.0 flat
     - 0
     - +5.5 partition, +9.7 top, +5.9 flat
     - -
     - 0
     - 26,477 and 40,307 cells
   * - r28_flat_alone_path.rst
     - 5a1b774
     - R27's layouts timed flat and alone, arc by arc, on one MAC lane path;
       the layout timer's joint-input term picked by instance name
     - +21.5 flat with the term off (+4.0 with it)
     - 0
     - +5.9 flat
     - -
     - -
     - -
   * - r29_gate_skew.rst
     - 5a1b774
     - R27's clock tree read by branch at SS and FF; the partition's clock
       stage trial from its tree stage (6 threads)
     - +13.6 partition (trial)
     - 0
     - +5.9 partition (trial)
     - -
     - 0
     - -
   * - r30_power_activity.rst
     - 5a1b774
     - R27's power targets with register arrays in the workload's dump
     - -
     - -
     - -
     - -
     - -
     - -
   * - r31_candidate_clock_fix.rst
     - ebd1f6a
     - candidate from a clean clone with the partition's clock stage fixed;
       busy power 99.42 mW over the target, stage reverted
     - +11.0 partition, +1.1 flat
     - 0
     - +6.1 partition, +5.5 flat
     - -
     - 0
     - 26,326 and 40,212 cells
   * - r32_candidate_1_4.rst
     - 0bdd32e
     - candidate from a clean clone, both levels signed off; top hold
       cells of the other class 427 over the budget of 400
     - +11.6 flat
     - 0
     - +5.9 flat
     - -
     - -
     - -
   * - r33_top_gate_join.rst
     - 944fc21
     - top tree stage probed on R32's files; write-back gate hung from the
       permute gate's clock net, top rebuilt from its tree stage to GDS
     - +11.6 flat
     - 0
     - +5.9 flat
     - -
     - -
     - 26,317 and 40,080 cells
   * - r34_candidate_1_4.rst
     - b5f5167
     - candidate from a clean clone with the ring reset on ``clk``;
       ``lane_pair`` signed off, the top failed slew on one scan enable net
     - +11.6 flat
     - 0
     - +5.9 flat
     - -
     - -
     - 26,317 and 40,974 cells
   * - r35_candidate_1_4.rst
     - 801db7c
     - candidate from a clean clone with the test enable repair; both
       levels signed off, all own steps passed, figures recorded
     - +11.6 flat, +16.2 partition
     - 0
     - +5.9 flat
     - -
     - -
     - 26,317 and 40,974 cells
