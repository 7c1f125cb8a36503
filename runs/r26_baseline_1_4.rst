=====================================================
R26: Baseline of release 1.4, power and hold by class
=====================================================

The baseline of release 1.4 is the sources of commit 7fac390, which take the
DESPREAD stream check into rtl/, model/ and tb/, laid out with the floorplan
and settings of release 1.2. ``make lane_pair-final lane_pair-views
lane_pair-ir-drop vector_engine-final`` built both levels in a clean
checkout of 7fac390 with an empty build folder in 12 min 43 s at 8 threads.
``make targets worst-paths``, ``make breakdown``, ``make earliest-arrivals``
and ``make hold-flat-alone`` then ran on those layouts with the scripts of
07c69d1 and of this record's commit (the last two), at 4 and 2 threads.

The stream check lives in the top's sequencer, so the partition's sources
are those of 1.2. Its final DEF has the MD5 sum of run R23
(``597b39333a20f328bc48ea77f1b45754``), and the partition's sign-off
figures of R23 stand for the baseline. The top is a new layout, whose scan
chains now hold the change's three registers.

Each line of the breakdown below has an ID, which the changes of release
1.4 name as their reason. Power is at SS on the busy and idle windows of the
workload run, summed over the eight partitions where a row is the
partition's. Figures through the SRAM macros rest on their typical-only
views and are estimates.

Power by class
==============

The classes add up to the power target's figures within 0.1% in both
windows (busy 104.274 against 104.270 mW, idle 13.619 against 13.619 mW).
The largest classes are listed below (mW).

.. table:: Standard-cell power by class, run R26

   ====  ============================================  =========  =======  =======
   ID    Class                                         Level      Busy     Idle
   ====  ============================================  =========  =======  =======
   P1    Logic of the MAC lanes                        partition  54.819   0.663
   P2    Registers behind a clock gate                 partition  22.943   1.056
   P3    Clock tree buffers and inverters              partition  6.948    1.072
   P4    Repair cells (rebuffer, output, remap,        partition  5.852    1.432
         input)
   P5    Registers with no clock gate (6,296)          top        5.144    5.081
   P6    Clock tree buffers and inverters              top        2.228    2.228
   P7    Hold buffers (2,060 and 1,617 cells)          both       0.301    0.040
   P8    Spare cells                                   both       0.261    0.261
   P9    Leakage of SLVT cells (4,370 and 1,150)       both       4.177    4.675
   P10   Leakage of LVT cells (3,843 and 1,336)        both       0.363    0.489
   P11   Leakage of RVT cells (20,109 and 41,235)      both       0.397    0.442
   ====  ============================================  =========  =======  =======

In idle, the top's ungated registers (P5) and its tree (P6) take 7.3 of the
13.6 mW: the top gates only the permute network, whose 2,128 registers take
0.007 mW. The Viterbi control alone holds 2,797 of the ungated registers.
SLVT leakage (P9) is 4.7 mW in idle, 34% of the idle figure, although SLVT
cells are 13.4% of the cells. The hold buffers' own power (P7) is 0.3% of
full load, so their cost is area and repair time rather than power.

Hold buffers by class
=====================

The classes, the stage that placed each buffer, and the hold slack that
the buffers' chain leaves once its own cells are taken off the worst path
(the slack "without") are listed below, for one partition and for the top.

.. table:: Hold buffers by class, run R26

   ====  =========  ================  ======  ===========  ==========  ===========  ==============
   ID    Level      Class             Cells   Tree repair  Global      Post-route   Chains met
                                                           route       repair       without cells
   ====  =========  ================  ======  ===========  ==========  ===========  ==============
   H1    partition  exchange inputs   211     61           49          101          189 of 193
   H2    partition  macro inputs      2       2            0           0            2 of 2
   H3    partition  scan shift        1,257   224          161         872          1,062 of 1,176
   H4    partition  other             591     450          126         15           15 of 278
   H5    top        scan shift        1,053   372          680         1            416 of 596
   H6    top        other             564     21           481         62           378 of 379
   ====  =========  ================  ======  ===========  ==========  ===========  ==============

* H1: the exchange inputs' hold budget of 0 ps pads 193 ACS endpoints
  (``shadow_third``, ``old_second``, ``shadow_second``, ``shadow_first``),
  whose capture clock runs one buffer late.
* H3: 872 of the partition's scan shift buffers come from the post-route
  repair's margin of 15 ps, and the slack without them is +10.0 ps at the
  median. The groups with the most are ``u_acs_array.old_last`` (215),
  ``u_correlator_bank.hold_q`` (159) and ``hold_i`` (151) and the MAC
  accumulators (203), whose chains step between flops behind different
  clock gates at almost every hop.
* H4: the partition's other buffers sit on inputs that are registered on
  arrival with a hold budget of 0 ps: ``wb_data`` 144, ``bm_data`` 130,
  ``chip_ovsf`` 80, ``sv_addr`` and ``ctl_sv_wr_addr`` 49, the ``ctl_*``
  addresses 62 and the BIST addresses 38. The slack without them is
  -14.1 ps at the median.
* H5 and H6: the top's tree repair and global route repair at a hold margin
  of 10 ps. 378 of the 379 other chains meet hold without their cells
  (median +37.1 ps), and the scan shift cells sit mostly on the permute
  network's chains (``u_perm.data*_q``, ``ctrl0_q``, ``tag*_q``), which
  step between the gated permute network and ungated registers.

The macro inputs (H2) use 2 of the 1,000 cells that plan sections 6.4 and 8
budget for them.

SLVT cells with room
====================

A cell has room for a flavour when the worst setup slack through it at SS,
over the three modes, exceeds what the twin adds, times the late derate of
1.05, plus a guard of 10 ps. Each cell is judged alone.

.. table:: SLVT cells and their room, one partition and the top, run R26

   ====  =========  ==================  ======  ======  ========  ========
   ID    Level      Unit                Cells   SLVT    LVT room  RVT room
   ====  =========  ==================  ======  ======  ========  ========
   S1    partition  ``u_acs_array``     4,405   2,254   791       448
   S2    partition  ``g_lane.u_mac``    10,131  826     822       659
   S3    partition  correlator bank     8,567   543     543       542
   S4    partition  other units         4,698   542     385       233
   S5    partition  clock network       215     205     -         -
   S6    top        all units           43,721  1,150   846       846
   ====  =========  ==================  ======  ======  ========  ========

Clock network cells are not judged, because a slower one moves the clock of
every register behind it. Of the partition's 4,165 judged SLVT cells, 2,541 have room as LVT and
1,882 as RVT. At the top every judged SLVT cell has room, but they leak
0.14 mW in all.

Earliest input changes
======================

The partitions' port budgets count from the mean clock arrival at their
registers. The earliest change at each input group of the eight instances,
flat at FF, after that mean, is listed below (``make earliest-arrivals``;
bist and shift gave the same figures).

.. table:: Earliest input change after the partition's mean register arrival, FF, run R26

   ====  ==========================================  ======  ==========  =========================
   ID    Group                                       Pins    Earliest    At
   ====  ==========================================  ======  ==========  =========================
   A1    ``pm_in_a``, ``pm_in_b``                    1,536   34.2 ps     ``u_lane_pair_7/pm_in_b[14]``
   A2    ``ctl_*``, ``wb_data``                      1,120   44.3 ps     ``u_lane_pair_6/wb_data[7]``
   A3    ``chip_*``, ``bm_data``, ``sv_rd_en``,      912     22.9 ps     ``u_lane_pair_0/chip_ovsf[28]``
         ``sv_addr``
   A4    ``reset``                                   8       38.4 ps     ``u_lane_pair_6/reset``
   A5    ``bist_*``                                  168     63.7 ps     ``u_lane_pair_1/bist_clear``
   A6    ``scan_in``                                 96      14.0 ps     ``u_lane_pair_4/scan_in[0]``
   ====  ==========================================  ======  ==========  =========================

Run R23 read 49.4 ps on the exchange inputs of the 1.2 top. The baseline's
new top drives some exchange nets faster.

``make hold-flat-alone`` read each of the partition's hold endpoints within
30 ps of a miss at FF alone, with the partition's constraints, and flat in
all eight places: 28,577 endpoint readings in ``func``, and as many in
``bist`` and ``shift``. Flat timing read them at most 0.06 ps below the
partition alone (H7).

Totals of the baseline
======================

``make targets`` passed (runs/r26_targets_summary.txt). The figures that
release 1.4 is compared with are given below.

.. table:: Baseline figures, run R26

   ================================  ==============================
   Figure                            Baseline
   ================================  ==============================
   Standard-cell power, full load    104.270 mW (clock 10.178)
   Standard-cell power, idle         13.619 mW (clock 3.382), 13.06%
   Flat setup, SS                    +22.1 ps (func, bist)
   Flat hold, FF                     +10.1 ps, every mode
   Skew and insertion, SS            76.7 ps, 239.2 to 352.7 ps
   SLVT                              36,110 of 268,936 cells, 13.4%
   Standard cells, partition, top    28,322 and 43,721, spares included
   Partition setup at sign-off       +1.9 ps (run R23, same DEF)
   ================================  ==============================

Not run on the baseline: the sign-off command, the top's timing alone at
sign-off, the IR drop of the top, and the hand-off.
