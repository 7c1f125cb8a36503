==================================================
R30: Register arrays in the workload's activity
==================================================

The power target reads the workload run's value dump and gives each register
and clock gate output of both routed levels its simulated activity by name.
The rest take what the timer propagates. On the candidate layouts of run R27
the dump held no register arrays, so only part of the outputs were found,
and the summary did not say how many. This run repeats the power target of
R27 on the same layouts and the same workload, once as before and once with
the arrays dumped (b751ffa, da99abc).

Cause
=====

The simulator leaves unpacked arrays out of a dump unless it is asked for
them. The queues and buffers of the top (``u_res_buffer.data_q``,
``wb_data_q``, ``u_op_queue.data_q``, ``u_smp_buffer.data_q``), the Viterbi
search and soft buffer, and the partition's correlator ``sum`` and ``hold``
registers and ACS metric stores are arrays, and none of their flops were
found. The run's log of R27 read as follows.

.. code-block:: text

   idle power: 26359 of 44997 register and clock gate outputs found in the dump

Fix
===

The workload run now dumps arrays too, and the activity script finds an
element under its own dump variable, named with its leading indexes
(``sum_i[1][4]``), with the last index as its bit. The power summary gives
the share of each level found in each window and fails under 95%. It also
fails where the share cannot be computed, which is where the activity holds
no count or a count that differs from the linked design's registers and
clock gates, spares and SRAM macros left out. ``--without-arrays``
(``POWER_DUMP_FLAGS``) matches the plain variables alone and gives R27's
activity file for file. ``make targets-fail-tests`` covers a partition
netlist without registers, an activity without its share and the
annotation without arrays.

A bit that has no value in the dump for all or part of a window was not
loaded in that time, and it is annotated without transitions there, as R27
did. Such bits are counted apart in the summary. In the busy window they
are the permute network, result buffer entries, Viterbi stores and the
partition's despreading and survivor registers, which the MAC workload does
not use.

Results
=======

``make targets``, ``make targets-fail-tests`` and the power report of
``make breakdown`` ran on the R27 build at 3 threads, and
``make targets-idle-power POWER_DUMP_FLAGS=--without-arrays`` gave R27's
figures again in a folder of its own. Every line of the targets' summary
other than power is that of R27. The summary of the power target with the
arrays dumped reads as follows.

.. code-block:: text

   power    busy  standard cells   99.080 mW  limit 99.0 mW  FAIL  (both levels routed, extracted parasitics)
   power    idle  standard cells    8.247 mW  limit 12.3 mW  PASS  (both levels routed, extracted parasitics)
   power    busy  dump share  top  8429 of  8429 100.00 %  partition 36568 of 36568 100.00 %  limit 95 %  PASS
   power    busy  without a value in the dump, held: top 5807, partition 1632
   power    idle  without a value in the dump, held: top 2952, partition 0

Both figures are compared below, in mW. The idle window has the same share
as the busy one at each level.

.. table:: Power target without and with the register arrays

   ===============================  ========================  ====================
   Figure                           R27, without arrays       R30, with arrays
   ===============================  ========================  ====================
   Outputs found, top               5,599 of 8,429 (66%)      8,429 of 8,429
   Outputs found, partitions        20,760 of 36,568 (57%)    36,568 of 36,568
   Busy standard-cell power         98.150                    99.080 (limit 99.0)
   Idle standard-cell power         7.526                     8.247 (limit 12.3)
   Idle against full load           7.67%                     8.32% (limit 15%)
   ===============================  ========================  ====================

The power classes of ``make breakdown`` add up to both figures within 0.1%.
Of the 0.93 mW of busy power that the arrays add, 0.87 mW lies at the top,
listed below.

.. table:: Top classes that changed, busy and idle, mW

   ==============================  =============  =============
   Class                           R27            R30
   ==============================  =============  =============
   Logic of the top itself         0.004, 0.004   0.354, 0.332
   Registers behind a clock gate   0.122, 0.034   0.302, 0.122
   Load and slew repair cells      0.870, 0.063   1.008, 0.083
   Logic of ``u_vit``              0.061, 0.059   0.149, 0.142
   Registers with no clock gate    1.486, 1.422   1.523, 1.518
   All standard cells of the top   3.805, 2.637   4.671, 3.337
   ==============================  =============  =============

Most of the rise comes from the sample buffer's entries. They load the
sample link in every cycle, and the dump gives them 0.25 transitions per
cycle in both windows, where the timer had propagated almost none from the
held sample port. With the lines of those 256 outputs taken out of both
activity files, the figures are 98.430 and 7.633 mW. The link was valid in 510 of the 2,587 cycles of
the busy window, and in the other cycles the testbench drives random data on
it, which the entries load too. The operation queue's entries likewise load
random data in idle (0.125 transitions per cycle). The write data registers
(``wb_data_q``, 0.10 transitions per cycle) read lower than the timer
propagates from the annotated sample buffer, which gives 99.380 mW busy
with their lines taken out.

Open points
===========

The busy figure misses its limit by 0.080 mW on the better-annotated
activity. How much of it is the testbench's filler data on the sample link
rather than samples depends on what the sample memory drives while valid is
low, which the specification leaves open. The ports themselves are held
still in the analysis, so the input buffers of both links carry no activity
while the registers behind them do. The flat timing, clock tree and SLVT
checks of ``make targets`` ran again on the R27 layouts with the same
results. The sign-off command was not run.
