===================================================
R08: Top sign-off and flat checks on the frozen RTL
===================================================

The top was rebuilt by ``make vector_engine-final`` at commit a42dbe4 (the
RTL freeze: scoreboard arrays packed) on the partition of R06, with signals
routed from M2 and the flat stream taking the partition's current stream.
``signoff run signoff/vector_engine.toml -j 8 --record`` ran whole in 44 min
48 s with a peak of 11.5 GB, and ``make targets`` ran flat timing and the own
checks on the same layouts. The verdict lines are in
vector_engine_signoff.txt and the flat summary in targets_summary_frozen.txt.

The run ended::

   SIGNOFF FAIL vector_engine (not signed off): 27 passed; failed: levels;
   open: mutants
   fail lane_pair: build/signoff/lane_pair/report.json says PASS, but
   changed since: rtl/ve_scoreboard.sv

The rtl check now pairs every register and passes, and DRC, LVS, slack,
clocks, electrical, power and IR pass. The levels check fails because the
partition's passing run (R06) had read the testbench sources, which include
the top's scoreboard, before the freeze; the partition itself did not change.
The partition's whole run is repeated on the frozen RTL. The mutant figure
stays open (R05).

.. table:: Top figures at sign-off

   =====================================  ======================
   Figure                                 Value
   =====================================  ======================
   Setup slack, func and bist, SS         +166.2 ps
   Setup slack, shift, SS                 +5.28 ns
   Hold slack, every mode                 +8.8 ps
   Clock latency / skew (top registers)   356 ps / 25.4 ps
   Static IR drop, top's share            2.41% (limit 2.5%)
   Power on the workload window           125.2 mW
   Cells synthesized / placed / routed    35,566 / 39,657 / 43,306
   Router violations / DRC                0 / 0
   =====================================  ======================

Flat across both levels (targets_summary_frozen.txt): setup +23.9 ps, hold
+17.3 ps at SS and +0.9 ps at FF in every mode and in scan capture;
insertion 269 to 385 ps and skew 78.8 ps at SS; SLVT 16.2% of the engine's
cells; idle standard-cell power 12.96% of full load. The hold margin at FF
is thin. The IR drop now includes the partitions' own power and lies 0.09
points under the top's share. Figures on paths through the macros rest on
their typical-only views and are estimates.

The partition's whole run on the frozen RTL then ended ``SIGNOFF PASS
lane_pair: 27 passed`` (lane_pair_signoff.txt), and
``signoff run signoff/vector_engine.toml --only levels`` passed on it. The
top's whole run was not repeated, so its last whole verdict remains the FAIL
above, with levels now passing on its own and mutants open.
