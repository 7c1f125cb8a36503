=================================================
R10: Post-route repair and margins of both levels
=================================================

Both levels gained a post-route repair stage (``lane_pair-eco`` and
``vector_engine-eco``) that repairs timing on the extracted route, routes
the touched nets again, extracts once more and writes ``reports/eco.rpt``.
The stage fails if the router leaves a violation, and it passes with
nothing added when nothing misses its margin. Both behaviours were shown on
trial builds: a router stopped early left 3,713 violations in the partition
and 11 in the top, and each stage exited with an error, and a second pass
over a repaired database added no cell at the top and 11 in the partition.
The partition was built at commit 0d0a3ea and the top at commit 43cf5c5,
each with 4 threads, and the figures below come from those builds. The
sign-off figures are from ``signoff run --only slack,electrical`` on them.

Cause and fix. The 25 worst setup paths of the routed partition of R06 were
all on the state exchange: 12 into ``pm_out`` from the ACS registers, whose
clock runs 23 ps late, and 13 from ``pm_in`` into the ACS. None ran through a
macro pin, a clock gate or a scan path within 30 ps. Useful skew could give
each side about 9 ps at most, so 10 ps of the exchange loop's margin went to
each end of it (Specification, sections 6.1 and 6.2). The worst hold paths at
FF were scan paths from a flop straight into the next scan input (17 of 25)
and broadcast input flops, which the partition's stage now repairs with a
15 ps margin and a delay cell on scan inputs that repair leaves.

Flat hold at FF was grouped by cause in every mode. Only the link inputs
were thin: ``smp_data`` into the sample buffer, whose port flops are clocked
about 34 ps after the mean arrival of both levels, from which flat timing
counts the link budgets. The top's stage therefore repairs the link inputs
7 ps past its own 10 ps margin. The groups are listed below, with the
worst FF hold slack of each in the flat timing of the trial builds.

.. table:: Flat hold at FF by cause

   ==============================================  =========  =========
   Cause                                           Before     After
   ==============================================  =========  =========
   Link inputs into the top's port flops           +0.8 ps    +10.1 ps
   Top scan inputs                                 +9.6 ps    +10.0 ps
   Partition scan inputs                           +5.4 ps    partition
   Top-internal paths                              +35.2 ps   +35.2 ps
   Macro pins                                      +21.0 ps   +21.0 ps
   Clock gate enables                              +68.3 ps   +68.3 ps
   Exchange, ``pm_out`` to ``pm_in``               +79.8 ps   +79.8 ps
   Top to partition and partition to top           +55.0 ps   unchanged
   ==============================================  =========  =========

The partition's scan inputs were repaired in the partition's own stage, and
flat timing with both repaired levels (``make targets-flat`` at commit
43cf5c5 with the partition of 0d0a3ea and the M8 pitch of 6cb0e85) read
+11.2 ps of hold at FF in every mode, with setup +19.9 ps at SS. The figures
of each level are given below.

.. table:: Margins before and after the repair stages

   ==========================================  ===========  ===========
   Figure                                      Before       After
   ==========================================  ===========  ===========
   Partition setup, SS (sign-off)              +5.2 ps      +11.9 ps
   Partition hold, FF (sign-off)               +5.5 ps      +13.1 ps
   Partition cells added by the stage          -            905
   Partition cells, routed                     27,108       28,048
   Top hold, FF (stage report)                 +7.9 ps      +10.0 ps
   Top cells added by the stage                -            65
   Flat setup, SS                              +23.9 ps     +19.9 ps
   Flat hold, FF, every mode                   +0.9 ps      +11.2 ps
   ==========================================  ===========  ===========

The partition's setup measured against the first budgets of 150 and 450 ps
is +1.9 ps, so its gain comes from the budgets. The layout tool reads the
exchange outputs about 20 ps worse than sign-off, so the stage's own report
shows a small negative setup slack there (tools/README.rst).

The top's IR drop peaked at the partitions' centres, where current spreads
sideways along M8, whose pairs repeated every 21.6 um. With M8 at the M9
pitch of 10.8 um, sign-off's IR check on a trial top read 1.55% on VDD and
1.65% on VSS, against 2.30% and 2.41%. Straps of 2.0 um gave a smaller gain,
and wider ones were refused by the grid tool.

Not run on the trial builds: the whole sign-off, DRC and LVS of the
partition, and the DRT-1231 retry of either stage, which never triggered.
