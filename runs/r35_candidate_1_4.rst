=========================================================
R35: Candidate of release 1.4 with the test enable repair
=========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of 801db7c
beside the locked files, with an empty build folder at 8 threads, in 58 min
(23:52 to 00:50). Its design files are those of R34 with the top's repair
before routing lifting the case analysis of the test enables (R34,
section 2). The partition is that of R32 and R34, with the same MD5 sums.
The recorded figures are committed in runs/signoff.csv. Figures through the
SRAM macros rest on their typical-only views and are estimates.

1 Sign-off
==========

Both whole runs passed, the lock check included::

   SIGNOFF PASS lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vector_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   PASS  electrical   19 of 19 items passed, 482 s          (vector_engine)

The excerpts are in r35_lane_pair_signoff.txt and
r35_vector_engine_signoff.txt. The record check had nothing to compare,
because the run wrote the figures.

2 Targets
=========

``make targets``, ``make hold-budget`` and ``make earliest-arrivals``
passed (r35_targets_summary.txt). The figures are given below with those of
R34, whose top failed on slew, and of the first candidate R27.

.. table:: Targets of R35

   ======================================  ==============  ==============  ==============
   Figure                                  R35             R34             R27
   ======================================  ==============  ==============  ==============
   Flat setup at SS (func, bist)           +11.6 ps        +11.6 ps        +4.0 ps
   Flat hold at FF, SS                     +5.9, +21.7 ps  +5.9, +21.7 ps  +5.9, +21.7 ps
   Power at full load (limit 99.0 mW)      98.640 mW       98.640 mW       98.15 mW
   Power in idle (limit 12.3 mW)           7.905 mW        7.904 mW        7.53 mW
   Idle against full load                  8.01%           8.01%           7.67%
   Registers found in the dump             100%, 100%      100%, 100%      partly
   Skew at SS, FF (limit 100 ps)           92.3, 60.0 ps   92.2, 61.3 ps   90.4 ps at SS
   Insertion at SS                         238.0-365.9 ps  238.5-366.2 ps  up to 370 ps
   SLVT share of the engine                8.0%            8.0%            9.1%
   Partition setup at sign-off             +16.2 ps        +16.2 ps        +19.0 ps
   Top setup, hold at sign-off             +90.4, +8.8 ps  +90.1, +8.7 ps  -
   Hold buffers, partition by class        0, 0, 117, 116  0, 0, 117, 116  0, 0, 117, 116
   Hold buffers, top scan and other        56, 137         57, 140         39, 332
   Worst slew at SS, top                   215.2 ps        335.1 ps        -
   ======================================  ==============  ==============  ==============

The partition's classes are exchange, macro, scan and other. R27 counted
its registers' activity from a dump without the register arrays, so its
power figures are not comparable (doc/design_review.rst, row U16).

The input budgets read back at FF, with their margins::

   input budget  exchange    1536 pins  earliest   42.6 ps  budget   40 ps  margin   +2.6 ps  at u_lane_pair_7/pm_in_b[76] r  PASS
   input budget  issue       1120 pins  earliest   37.7 ps  budget   35 ps  margin   +2.7 ps  at u_lane_pair_5/wb_data[29] r  PASS
   input budget  broadcast    912 pins  earliest   22.4 ps  budget   15 ps  margin   +7.4 ps  at u_lane_pair_7/chip_ovsf[14] r  PASS
   input budget  reset          8 pins  earliest   37.6 ps  budget   30 ps  margin   +7.6 ps  at u_lane_pair_7/reset r  PASS
   input budget  bist         168 pins  earliest   57.7 ps  budget   50 ps  margin   +7.7 ps  at u_lane_pair_6/bist_ram_addr[2] r  PASS
   input budget  scan          96 pins  earliest   12.1 ps  budget    0 ps  margin  +12.1 ps  at u_lane_pair_4/scan_in[0] r  PASS

3 Worst paths
=============

``make worst-paths`` wrote the paths of r35_worst_paths/. In the layout
tool's timer the partition alone misses by 5.6 ps on an exchange output,
which sign-off reads at +16.2 ps; that timer reads the exchange outputs
about 20 ps lower (tools/README.rst).

=============================  ========  =====================================================
Path                           Slack     From, to
=============================  ========  =====================================================
Partition setup at SS          -5.6 ps   ``u_acs_array.old_last[27][6]``, ``pm_out[42]``
Partition hold at FF           +5.9 ps   ``u_acs_array.old_last[20][9]``, ``old_last[16][6]``
Top setup at SS                +78.3 ps  ``u_vit.u_best_state.second_metric[3][2]``,
                                         ``third_index[0][0]``
Top hold at FF                 +10.1 ps  ``u_ring.status_snapshot_q[33]``, ``[35]``
Flat setup at SS               +11.6 ps  ``u_lane_pair_7/u_register_bank.operand_b[32]``,
                                         ``g_lane[1].u_alu.result[0]``
Flat hold at FF                +5.9 ps   ``u_lane_pair_0/u_acs_array.old_last[20][9]``,
                                         ``old_last[16][6]``
=============================  ========  =====================================================

4 Own checks
============

All 45 own steps of ``make signoff`` passed: the targets and their fail
tests, the breakdown, hold and input budgets with their fail tests, the
layout sums and pictures, the scan simulation at three levels, the
four-state checks on the RTL, with the stream registers and on the routed
netlists, the power-on check, the clock gate reset test, each with its fail
test, the part number ties, the floorplan rules placed and routed, the
worst paths, both flat-alone comparisons, the soft buffer proof, the
length and stream mutants, the case files, and both routed levels proved
equivalent to their RTL with their fail tests.

5 Layout sums
=============

The MD5 sums of R35's final layouts. A working build of 801db7c at
8 threads gave the same top sums::

   b7a35a2567d7023fca40b48ea923487a  lane_pair/final/lane_pair.odb
   e19e3ec15528d8568a8061229e5abd61  lane_pair/final/lane_pair.def
   a3d069f87b13d5658de98055da257dde  vector_engine/final/vector_engine.odb
   67754d1e646539dbdae71920344451d3  vector_engine/final/vector_engine.def

6 Not run
=========

The release bars (``--release``), the hand-off views and their comparison
with flat timing were not run on these layouts.
