======================================
R07: Flat timing and own target checks
======================================

``make -j2 targets`` ran with the checks of commit 44a35f9 on the partition
of R06 and the top rebuilt at commit b092d50 (signals routed from M2), both
routed, with extracted parasitics read for the top and, with ``-path``, for
each of the eight partitions. Every session is one mode at one corner. The
summary lines are in targets_summary.txt in this folder.

.. table:: Flat figures across both levels

   ==========================================  ===============  ======
   Figure                                      Measured         Limit
   ==========================================  ===============  ======
   Setup, func and bist, SS                    +23.9 ps         0
   Hold, every mode, SS / FF                   +17.3 / +5.4 ps  0
   Setup, shift and capture, SS                +5,107.7 ps      0
   Hold, capture (test_mode 1, scan_en 0), FF  +5.4 ps          0
   Clock insertion, SS (min to max)            269 to 382 ps    600 ps
   Clock skew across both levels, SS / FF      75.8 / 53.6 ps   100 ps
   SLVT share, engine                          16.0%            35%
   Idle standard-cell power / full load        12.94%           15%
   ==========================================  ===============  ======

Idle power is 13.7 mW against 105.9 mW on the workload's multiply-accumulate
window, standard cells only, with the clock trees of all eight partitions
included (3.4 mW idle); the macros are left out. The activity comes from the
testbench's workload run without cell delays, so glitch power is left out.
Figures on paths through the macros rest on their typical-only views and
are estimates.

The flat setup slack (+23.9 ps) is better than the partition's own
(+5.2 ps, R06), because the partition's port budgets are counted against a
wire of 300 ps that the top's spine routes in less. The flat hold slack
equals the partition's worst hold, +5.4 ps at FF.
