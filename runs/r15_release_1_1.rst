===============================================
R15: Release 1.1 sign-off from a clean checkout
===============================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
ffbeadb with an empty build folder, at 8 threads, from 06:37 to 08:18
(100 minutes). It synthesized and laid out both levels of release 1.0 from
the RTL to GDS, ran the sign-off command whole with the release bars on
``lane_pair`` and on the 1.0 top, applied the patches of eco/vlen/ to a copy
of the sources, ran the ECO stage on the routed 1.0 top, ran the sign-off
command whole with the release bars on the ECO's configuration, and then ran
every own check on the changed design. The release bars compared each run's
figures with runs/signoff.csv, whose rows for the ECO's configuration were
recorded in R14 at 80ecac8.

All three runs gave SIGNOFF PASS, and every own step passed
(``SIGNOFF STEPS PASSED``). The excerpts of the three runs are in
r15_lane_pair_signoff.txt, r15_vector_engine_signoff.txt and
r15_vector_engine_eco_vlen_signoff.txt, the summary of the own checks in
r15_targets_summary.txt, and the worst paths in r15_worst_paths/::

   SIGNOFF PASS lane_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vector_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vector_engine_eco_vlen: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF STEPS PASSED

The rebuilt 1.0 databases gave the figures of R12. Their DEFs, partition
and top, have the same SHA-256 sums as those of the working build made from
the same 1.0 files before the ECO work, and their streams are the same once
the date stamps of the GDS headers are zeroed (compared by a one-off script
that is not kept). The ECO stage in the clean build listed the same cells as
in R14, so the committed exceptions matched it, and the 1.1 DEF of R15 has
the same sum as that of R14. The sign-off figures are given below.

.. table:: Sign-off figures of R15 against R12

   ================================  =================  =================  =================
   Figure                            1.0 in R12         1.0 in R15         1.1 in R15
   ================================  =================  =================  =================
   Verdicts                          PASS, PASS         PASS, PASS         PASS
   Partition setup / hold            +12.2 / +12.0 ps   +12.2 / +12.0 ps   (1.0 partition)
   Top setup / hold (views)          +96.8 / +10.0 ps   +96.8 / +10.0 ps   +96.8 / +10.0 ps
   Top IR drop                       1.65%              1.65%              1.65%
   Mutants, all / control            27 / 19            27 / 19            27 / 19
   Top cells, routed                 41,349             41,349             41,399
   Top cell area                     6,427.5 um2        6,427.5 um2        6,432.6 um2
   Engine power on the workload      124.7 mW           124.7 mW           124.7 mW
   Frozen items                      -                  -                  12 of 12
   Cells added / removed             -                  -                  52 / 2
   Cells resized / moved             -                  -                  0 / 0
   Nets routed again (frozen count)  -                  -                  133
   ================================  =================  =================  =================

The power figure counts each partition with its own run (14.46 mW) and the
macros' planned power, and is an estimate because the macros' views are
typical only. The own checks of the same run, on the 1.1 design, are listed
below.

.. table:: Own checks of R15 on the 1.1 design

   ==========================================  ========================  ========
   Check                                       Figure                    Limit
   ==========================================  ========================  ========
   Flat setup, func and bist, SS               +18.9 ps                  0
   Flat hold, every mode, SS / FF              +26.5 / +10.3 ps          0
   Flat setup, shift and capture, SS           +5,261.3 ps               0
   Clock insertion, SS (min to max)            239 to 356 ps             600 ps
   Clock skew across both levels, SS / FF      79.4 / 47.2 ps            100 ps
   SLVT share, engine                          14.2%                     35%
   Idle standard-cell power / full load        12.56%                    15%
   Floorplan and scan rules, routed 1.1 top    pass, chains 407 to 422   500
   Scan, partition (12 chains)                 7,942 bits, 0 wrong       0
   Scan, 1.1 top alone (20 chains)             8,779 bits, 0 wrong       0
   Scan, 1.1 flat (116 chains, 8 captures)     80,571 bits, 0 wrong      0
   Four-state reset check, patched RTL         2,500 samples, pass       pass
   1.1 layout against patched synthesis        equivalent                proved
   Mutants of the length check                 10 of 10 caught           all
   Soft buffer read position proof             proved, rate 1/2          proved
   ==========================================  ========================  ========

The bad-input tests of the own checks failed as they should in the same run:
targets (5), reset check, floorplan rules, the equivalence proof with an
inverter made a buffer, worst paths (3) and the proof at rate 1/3. The
ECO's exceptions check was seen to fail on a list with one name taken out
in R14, not in this run.

The worst paths of r15_worst_paths/ were written by ``make worst-paths`` on
the 1.1 top. The flat figures equal those of the flat timing (setup +18.9 ps,
hold +10.3 ps), and the top alone reads +83.1 ps of setup against sign-off's
+96.8 ps. The partition alone reads -4.4 ps of setup on an exchange output in
the layout tool's timer, where sign-off reads +12.2 ps, because that timer
counts an output budget from the reference register's early clock arrival
(tools/README.rst). No sign-off check was run to compare the two further.

Not run in R15: the direct equivalence proof of the 1.1 layout against the
patched RTL, which is open (runs/r14_eco_vlen.rst), TT timing outside
sign-off and the hand-off, which ran afterwards in the same checkout (R16).
