===============================================
R19: Release 1.2 sign-off from a clean checkout
===============================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
184c71a with an empty build folder, at 8 threads, from 12:45 to 14:52
(127 minutes). It synthesized both levels from the 1.2 RTL (frozen at
c7397a7), laid them out to GDS with the spare cell stage, ran the sign-off
command whole with the release bars on ``lane_pair`` and on
``vector_engine``, and then ran every own check. The release bars compared
each run's figures with runs/signoff.csv, whose rows were recorded from the
trial layouts of run R17 (commit 0109cd6) and committed at 184c71a.

Both runs gave SIGNOFF PASS, and every own step passed (``SIGNOFF STEPS
PASSED``). The excerpts of the two runs are in r19_lane_pair_signoff.txt
and r19_vector_engine_signoff.txt, the summary of the flat checks in
r19_targets_summary.txt, and the worst paths in r19_worst_paths/::

   SIGNOFF PASS lane_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vector_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF STEPS PASSED

The partition's DEF has the same MD5 sum as that of the trial build of R17,
and the top's figures equal those of the trial top rebuilt after the
capacitance bound (setup +144.2 ps, hold +10.2 ps in both).

Before and after
================

The sign-off figures of 1.2 are given below against those of release 1.1
(run R15; its top is the 1.0 top after the netlist ECO). Cell counts are
those of the SLVT check (cells without taps, fill and tie cells, so
without the spares' ties), the same script in both releases. Sign-off's power
counts each partition with its own run and the macros' planned power, and
is an estimate because the macros' views are typical only.

.. table:: Sign-off figures of R19 (1.2) against R15 (1.1)

   =================================  ==================  ==================
   Figure                             1.1 (R15)           1.2 (R19)
   =================================  ==================  ==================
   Verdicts, release bars             PASS, PASS          PASS, PASS
   Partition setup / hold, sign-off   +12.2 / +12.0 ps    +1.9 / +10.2 ps
   Top setup / hold (views)           +96.8 / +10.0 ps    +144.2 / +10.2 ps
   Flat setup, func, SS               +18.9 ps            +22.1 ps
   Flat hold, SS / FF                 +26.5 / +10.3 ps    +20.2 / +10.4 ps
   Partition cells, routed            27,919              28,162, 272 spares
   Top cells, routed                  41,374              43,855, 476 spares
   Engine cells, routed               264,726             269,151, 2,652 spares
   Partition utilization, global      52.8%               53.1%
   placement / routed                 / 56.4%             / 56.6%
   Partition cell area                4,255.1 um2         4,277.9 um2
   Top cell area                      6,432.6 um2         6,595.3 um2
   Partition wire length              155,184 um          156,406 um
   Top wire length                    849,425 um          855,115 um
   Partition power, workload          14.46 mW            14.49 mW
   Engine power, workload             124.7 mW            125.2 mW
   Idle / full standard-cell power    12.56%              13.15%
   Static IR drop, partition / top    0.449% / 1.65%      0.449% / 1.65%
   Router violations, both levels     0                   0
   Mutants caught, top all / control  27 / 19 of 30 / 20  27 / 19 of 30 / 20
   =================================  ==================  ==================

The partition's setup margin fell from +12.2 to +1.9 ps. Its worst path runs
from the exchange input ``pm_in_b[46]`` to
``u_acs_array.shadow_third[1][0]``, through two hold buffers of about 73 ps
together that hold repair added for the FF corner on the same path. Why the new placement left this path with less room was not
analysed further. The margin is above the bar, and was not mended in this
release. The top holds 2,005 functional cells more than the 1.1 top, which
kept the 1.0 placement; they came with the new placement and its repair,
and were not broken down further. Its setup margin grew with the new
placement, and its scan enable fan-out now stays within the capacitance bound of the repair before routing (section
below). The top's global route left 554 gcell edges over the adjusted
capacity, each with free tracks, and detailed routing ended with no
violation at both levels; the partition's global route had no overflow.

Own checks
==========

.. table:: Own checks of R19

   ==========================================  ==========================  ========
   Check                                       Figure                      Limit
   ==========================================  ==========================  ========
   Flat setup, func and bist, SS               +22.1 ps                    0
   Flat hold, every mode, SS / FF              +20.2 / +10.4 ps            0
   Flat setup, shift and capture, SS           +5,128.9 ps                 0
   Clock insertion, SS (min to max)            241 to 352 ps               600 ps
   Clock skew across both levels, SS / FF      74.4 / 47.5 ps              100 ps
   SLVT share, engine                          13.4%                       35%
   Idle standard-cell power / full load        13.15%                      15%
   Spare cells in the idle figure              2,964: 0.0047 mW leakage,   -
                                               0.26 mW in all
   Floorplan and scan rules, placed, both      pass                        -
   Floorplan and scan rules, routed, both      pass                        -
   Spares, partition (placed / routed)         304 in 16 groups, 1.22% /   1 to 2.5%
                                               1.09%, 24.94 / 24.96 um     30 um
   Spares, top (placed / routed)               532 in 28 groups, 1.50% /   1 to 2.5%
                                               1.23%, 32.65 / 33.11 um     40 um
   Scan chains, partition / top                378 to 379 / 407 to 422     500
   Scan, partition (12 chains)                 7,942 bits, 0 wrong         0
   Scan, top alone (20 chains)                 8,779 bits, 0 wrong         0
   Scan, flat (116 chains, 8 captures)         80,571 bits, 0 wrong        0
   Four-state reset check                      2,500 samples, pass         pass
   Routed partition against its RTL            equivalent                  proved
   Routed top, partitions boxed, against RTL   equivalent                  proved
   Mutants of the length check                 10 of 10 caught             all
   Soft buffer read position proof             proved, rate 1/2            proved
   ==========================================  ==========================  ========

The spare shares on the placed DEFs are those of the spare cell stage's
output, after global placement; after placement and its repair they are
1.19% (partition, 25,558 functional cells) and 1.33% (top, 39,879).
The bad-input tests of the own checks failed as they should in the same
run: targets (5), reset check, floorplan rules (a spare group removed, no
spares and no spare rules among them), both equivalence proofs with an
inverter made a buffer, worst paths (3) and the proof at rate 1/3. The
idle power check's spare report was seen to fail once on an unparsed
report in the trial of R17, not in this run.

The worst paths of r19_worst_paths/ were written by ``make worst-paths``.
The flat figures equal those of the flat timing (setup +22.1 ps, hold
+10.4 ps), and the top alone reads +126.0 ps of setup against sign-off's
+144.2 ps. The partition alone reads -4.1 ps of setup on the exchange
output ``pm_out[82]`` in the layout tool's timer, where sign-off reads
+17.5 ps on the same path and +1.9 ps on its worst, because that timer
counts an output budget from the reference register's early clock arrival
(tools/README.rst).

The top's capacitance bound
===========================

The whole sign-off run of the first 1.2 trial top failed electrical: the
133 scan flops on one scan enable net behind a BUFx8 (159 fF) saw 0.328 ns
of slew at SS against 0.32 ns. The layout tool's timer read 48 ps at that
net's loads, although its own delay calculation gave 285 ps at the driver,
so its slew repair had passed the net over. The repair before routing now
holds every top net to 120 fF (commit 51a2b97). On the rebuilt top it
split that one net, and sign-off's electrical check passed. The partition's
sign-off electrical check passed without the bound, so its flow was left
as it was.

Not run in R19: TT timing outside sign-off, and the hand-off, which ran
afterwards in the same checkout (R20). No metal-only change has been made
on 1.2, so the procedure of the plan (section 5.8) is not yet exercised.
