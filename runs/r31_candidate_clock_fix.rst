=====================================================
R31: Candidate with the partition's clock stage fixed
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of ebd1f6a
with an empty build folder at 8 threads. Its design files hold every change
that runs R28 to R30 called for: the timer hooks in the views and own
sessions, the leakage recovery at 15 ps, the top's post-route repair to the
partitions' input budgets, and the partition's clock stage fixed as run R29
describes. Both levels were built in 31 min. The own checks and the whole
sign-off run of ``lane_pair`` finished; the whole run of ``vector_engine``
was stopped five minutes in, once the power target had failed, and is not
counted. Figures through the SRAM macros rest on their typical-only views
and are estimates.

Results
=======

The targets summary failed on busy power alone::

   power    busy  standard cells   99.420 mW  limit 99.0 mW  FAIL
   power    idle  standard cells    8.196 mW  limit 12.3 mW  PASS
   power    busy  dump share  top  8429 of  8429 100.00 %  partition 36568 of 36568 100.00 %
   func     SS  setup  wns       1.1 ps
   func     SS  skew          77.5 ps  limit   100 ps  PASS

The figures are compared below with a trial of the same sources with the
partition's clock stage as before (built in a working copy of R27's folder
at 8 threads, from the stages whose inputs changed).

.. table:: R31 against the same sources with the clock stage as before

   ========================================  ===============  ===============
   Figure                                    Clock stage as   R31, clock
                                             before (trial)   stage fixed
   ========================================  ===============  ===============
   Skew at SS, FF                            93.8, 60.6 ps    77.5, 47.4 ps
   Insertion at SS                           237.5-367.1 ps   254.0-367.9 ps
   Flat setup at SS (func, bist)             +11.6 ps         +1.1 ps
   Flat hold at FF, SS                       +5.9, +13.6 ps   +5.5, +17.3 ps
   Busy, idle standard-cell power            98.87, 8.12 mW   99.42, 8.20 mW
   SLVT share of the engine                  8.2%             8.4%
   Partition sign-off setup                  -                +11.0 ps
   ========================================  ===============  ===============

The flat worst path runs from ``u_register_bank.operand_b[32]`` to
``g_lane[1].u_alu.result[0]`` in ``u_lane_pair_2``. Sign-off reads it in
the partition alone at +11.0 ps, and the layout tool's timer, with its
joint-input term off, flat and alone at +1.1 ps. The two timers differ by
about 1% on each cell of the path's carry chain. ``make setup-flat-alone``
read every instance within 0.04 ps of the partition alone.

The whole run of ``lane_pair`` gave SIGNOFF PASS with 28 checks (frozen,
antenna, rebuilt, levels, faults and record not applicable). Every own
check of ``make signoff`` passed but the targets: the budget read-back
(reset +12.7 ps over its budget, exchange +2.1 ps), the hold buffers by
class (partition 0, 0, 117, 113; top 69 scan and 259 other), the flat-alone
comparisons, the gate reset check, the scan simulation (80,568 bits, no
mismatch), the proofs of both routed levels against the RTL, and every
fail test.

Decision
========

The fixed stage meets the plan's macro lead and levels the late ACS groups,
but costs 0.55 mW and 10 ps of flat setup, so the candidate misses the
power target that the skew fix was not allowed to relax. The stage is back
as it was (0bdd32e), and run R32 is the candidate of the settled design
files.
