==============================================
R27: Candidate layouts of release 1.4
==============================================

``make lane_pair-final lane_pair-views lane_pair-ir-drop
vector_engine-final`` built both levels in a clean clone of 2fcbc54 with an
empty build folder, in 23 min 32 s at 8 threads. ``make targets breakdown
hold-budget worst-paths`` then ran on those layouts, and the sign-off
command ran whole on each level with ``--record`` (not with the release
bars). The design files of 2fcbc54 are those of release 1.4 as it stands;
later commits change the top's hold budget of the other class (0807995),
documents and records. Figures through the SRAM macros rest on their
typical-only views and are estimates.

Trials before this run
======================

The changes of doc/plan.rst, section 9.5 were tried on the way in five
layouts, each from the previous one's stages where its inputs allowed. The
findings that changed the flow are listed below.

.. table:: Trials on the way to R27

   ====================  ======================================  ==============================================
   Trial                 Result                                  Change that followed
   ====================  ======================================  ==============================================
   Budgets, recovery     hold buffers in the tree repair rose    chains keep each clock net together
   at 15 ps              from 738 to 968, 829 of them on the
                         correlator's scan hops
   Stitch order          tree repair placed 156 hold buffers     -
   Full set, old RTL     flat setup -5.4 ps on a MAC lane path   recovery keeps 25 ps
                         that the partition alone read at
                         +15.5 ps; busy 103.70, idle 12.63 mW
   Top gates, views      top global route placed 1,176 hold      top setup repair only where a path misses, no
                         buffers after sizing 1,094 cells with   hold repair on the global-route estimate at
                         every path met                          either level
   Recovery at 25 ps     flat setup +5.7 ps, busy 99.14 mW       recovery takes flip-flops and the kept port
                                                                 buffers
   ``ctl_part_id`` cut   sign-off's crossings and constrained    a static crossing entry, and a bound of two
                         checks failed on a full false path      cycles with no hold check
   ====================  ======================================  ==============================================

Power by class
==============

The classes add up to the power target's figures within 0.1% (busy 98.148
against 98.150 mW, idle 7.526 mW). They are compared with the baseline of
run R26 below, in mW.

.. table:: Standard-cell power by class, R26 against R27

   ====  ============================================  =========  ===============  ===============
   ID    Class                                         Level      Busy R26 / R27   Idle R26 / R27
   ====  ============================================  =========  ===============  ===============
   P1    Logic of the MAC lanes                        partition  54.82 / 54.46    0.66 / 0.51
   P2    Registers behind a clock gate                 partition  22.94 / 22.94    1.06 / 1.04
   P3    Clock tree buffers and inverters              partition  6.95 / 7.29      1.07 / 1.21
   P4    Repair cells                                  partition  5.85 / 5.90      1.43 / 0.82
   P5    Registers with no clock gate                  top        5.14 / 1.49      5.08 / 1.42
   P6    Clock tree buffers and inverters              top        2.23 / 1.00      2.23 / 0.96
   P7    Hold buffers                                  both       0.30 / 0.02      0.04 / 0.01
   P9    Leakage of SLVT cells                         both       4.18 / 3.13      4.68 / 3.50
   P10   Leakage of LVT cells                          both       0.36 / 0.30      0.49 / 0.41
   P11   Leakage of RVT cells                          both       0.40 / 0.40      0.44 / 0.45
   ====  ============================================  =========  ===============  ===============

The top's clock gates took its ungated registers from 6,296 to 2,019 and
their power from 5.1 to 1.5 mW, in idle as at full load, because the
workload's busy window runs the MAC lanes alone. The leakage recovery swapped
1,210 SLVT cells to RVT, 542 to LVT and 1,781 LVT cells to RVT in each
partition, which leaves 2,697 SLVT cells there against 4,370.

Hold buffers by class
=====================

The hold buffers at each level are compared by class below, with the
budgets of doc/plan.rst, section 8.

.. table:: Hold buffers by class, R23, R26 and R27

   =========  ================  ======  ======  ======  ======
   Level      Class             R23     R26     R27     Budget
   =========  ================  ======  ======  ======  ======
   partition  exchange inputs   211     211     0       0
   partition  macro inputs      2       2       0       1,000
   partition  scan shift        1,257   1,257   117     250
   partition  other             591     591     116     150
   partition  total             2,060   2,061   233     -
   top        scan shift        -       1,053   39      400
   top        other             -       564     332     400
   top        total             -       1,617   371     -
   =========  ================  ======  ======  ======  ======

R23's partition is the same layout as R26's, so its classes are R26's (the
breakdown counts the one ``eco_scan_delay`` cell of those layouts as a hold
buffer). ``make hold-budget`` failed on R27 with the first budget of the
top's other class (150 cells), which the link inputs ``smp_data`` (188
cells) and ``op_data`` (62) and the gated write data registers (80) exceed
now that the top's hold is repaired on routed wires; the budget is now 400.

Totals
======

.. table:: Totals of R19, R23 and R27

   ====================================  ==================  ==================  ==================
   Figure                                R19 (1.2)           R23 (1.3)           R27 (1.4 candidate)
   ====================================  ==================  ==================  ==================
   Cells synthesized, partition, top     23,715, 35,594      23,715, 35,594      23,541, 34,739
   Cells placed, functional              244,343             244,343             241,755
   Cells routed, functional              267,548             267,548             249,159
   Partition setup, hold at sign-off     +1.9, +10.2 ps      +1.9, +10.2 ps      +19.0, +5.5 ps
   Flat setup, SS (func, bist)           +22.1 ps            +22.1 ps            +4.0 ps
   Flat hold, SS and FF                  +20.2, +10.4 ps     +20.1, +10.9 ps     +21.7, +5.9 ps
   Skew, insertion at SS (ps)            74.4, 241 to 352    74.4, 241 to 352    90.4, 243 to 370
   SLVT share of the engine              13.4%               13.4%               9.1%
   Standard-cell power, busy, idle       104.37, 13.73 mW    104.37, 13.73 mW    98.15, 7.53 mW
   Idle against full load                13.15%              13.15%              7.67%
   ====================================  ==================  ==================  ==================

The placed and routed counts leave out the 2,964 spare cells. R23's top is
R19's with the metal-only change, which adds no cell.

Worst paths
===========

The worst paths (``make worst-paths``) are listed below with what limits
each.

* Flat setup at SS, +4.0 ps: ``u_lane_pair_0/g_lane[0].u_mac.qi_low_s4[8]``
  to ``imag_s5[31]``, a MAC lane's carry chain of full adders and majority
  gates. The partition alone reads this path about 20 ps better, for a
  cause not found; the leakage recovery keeps 25 ps on it.
* Flat hold at FF, +5.9 ps, and the partition's own hold: an ACS
  ``old_last`` scan hop inside ``u_lane_pair_0``.
* Partition setup alone in the layout's timer, +0.8 ps: ``old_second`` to
  ``pm_out[76]``, the exchange output, which that timer reads about 20 ps
  below sign-off (tools/README.rst).
* Top alone: setup +80.8 ps (Viterbi soft buffer into the trellis store
  count), hold +10.3 ps (a sequencer address into the scoreboard).

Sign-off
========

The whole run of ``vector_engine`` with ``--record``, after the
partition's, gave SIGNOFF PASS with 28 checks passed (lock, frozen,
antenna, rebuilt, faults and record not applicable), with +90.6 ps of setup
and +9.7 ps of hold for the top with the partition's views, and the levels
check passed on the partition's run (runs/r27_vector_engine_signoff.txt).
The whole run of ``lane_pair`` with ``--record`` gave SIGNOFF PASS with 27
checks passed; lock, frozen, antenna, rebuilt, levels, faults and record
were not applicable (runs/r27_lane_pair_signoff.txt). The lock check has
nothing to compare in a clone outside the project's own folder, and the
record check wrote its 25 figures instead of comparing them. Its setup
slack is +19.0 ps, which meets the goal of +10 ps, and its hold slack
+5.5 ps. The partition's outline follows its synthesized cells, and is
110.754 x 90.990 um (10,078 um2) against 110.862 x 91.260 um before; the
top is 473.904 x 258.390 um.

Other own checks and the hand-off comparison
============================================

``make part-id-ties`` and its fail test, the floorplan rules of both routed
levels, ``make scan-simulation`` (flat: 4,244 cycles, 80,568 bits checked,
no mismatch) and the proofs of both routed levels against the RTL
(EQUIVALENT, partitions boxed at the top) passed on these layouts, as did
``make layout-sums``, ``hold-budget`` (with the budget of 0807995),
``breakdown-fail-tests``, ``targets-fail-tests``,
``lane_pair-picture-fail-test``, ``worst-paths-fail-test``,
``proof-soft-buffer`` and its fail test, ``reset-xcheck-fail-test`` and
``lane_pair-rtl-equivalence-fail-test``, run at the head's scripts on the
same build. ``top-rtl-equivalence-fail-test`` first stopped before its
proof, because no inverter reads ``u_bist.clear_q`` on these layouts. It
now takes the first of three BIST registers that an inverter reads
(6a4b1b4), and its proof then ended NOT-EQUIVALENT as it should.
``make handoff-compare``, whose views now carry no offsets, passed at SS,
TT and FF in every mode in 11 min at 4 threads: no view and no hand-off
constraint is optimistic against the flat design, and the largest
differences are +0.5 ps (partition's views, setup), +0.4 ps (hold), +2.0 ps
(top's own view, setup) and +1.9 ps (hold), within the 3 ps tolerance.

Budgets read back
=================

``make earliest-arrivals`` and ``make hold-flat-alone`` ran again on these
layouts. The earliest input changes after each partition's mean register
arrival at FF are given below against the budgets.

.. table:: Earliest input change against the hold budget, FF, run R27

   ==========  ==========  ======  ===============================
   Group       Earliest    Budget  At
   ==========  ==========  ======  ===============================
   exchange    42.9 ps     40 ps   ``u_lane_pair_7/pm_in_b[76]``
   issue       39.7 ps     35 ps   ``u_lane_pair_5/wb_data[42]``
   broadcast   21.4 ps     15 ps   ``u_lane_pair_0/chip_ovsf[26]``
   reset       26.7 ps     30 ps   ``u_lane_pair_0/reset``
   BIST        51.1 ps     50 ps   ``u_lane_pair_6/bist_ram_addr[5]``
   scan        12.3 ps     0 ps    ``u_lane_pair_7/scan_in[0]``
   ==========  ==========  ======  ===============================

The top delayed the fastest exchange nets to the budget, as planned. The
reset of ``u_lane_pair_0`` changes 3.3 ps before its budget; its hold paths
keep that much of their own margin, and flat hold at FF passes at +5.9 ps,
but the budget is not met as written. Every partition hold endpoint read
flat lies within 0.06 ps of the partition alone, as in R26.
