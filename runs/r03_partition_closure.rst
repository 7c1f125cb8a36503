====================================
R03: Partition timing and IR closure
====================================

The partition was rebuilt from the stages of commit 1aa17dc (before the
decision packer's rewrite in 0fbe5bd reached its netlist) and judged by
``signoff run signoff/lane_pair.toml --only slack,electrical,clocks`` after
each layout, then by one whole run on the layout before the last timing fix.

Cause and fix. The flow had read the constraints before any wire estimate,
so the port budgets counted from the ideal clock arrival and the exchange
inputs were under-repaired; the constraints are now read again after every
estimate and extraction. The ACS metric registers of four gate groups came
out of the tree about 20 ps early; one buffer behind each of those gates
takes it back, since their paths out to pm_out had 15 ps to spare. Hold is
repaired under all three modes at once, which mended the shift-mode misses
on the macro address pins. Inputs under case analysis get kept port buffers.
The M5 strap pitch went from 5.4 to 2.7 um, with the two straps across each
macro kept.

.. table:: Before and after

   ===============================  ==================  ==================
   Figure                           R02                 R03
   ===============================  ==================  ==================
   Setup func/bist at SS            -9.3 ps (28 ends)   +5.2 ps
   Hold, worst mode, FF             -14.4 ps (shift)    +5.5 ps
   Port buffers                     bist_en missing     pass
   Clock latency / skew (SS)        199 / 11.8 ps       191 / 32 ps
   Macro clock lead                 19 to 40 ps         38 to 48 ps
   IR drop (sign-off)               -                   0.449%
   Branch coverage                  64.6%               pass (98.8%)
   Placed cells / utilization       26,929 / 55.4%      27,108 / 55.6%
   SLVT share                       18.9%               18.7%
   ===============================  ==================  ==================

The whole run on the layout before the last fix ended::

   SIGNOFF FAIL lane_pair (not signed off): 25 passed; failed: mutants,
   slack, record

Its slack failure (-5.0 ps, pm_in_b[61] to u_acs_array.old_second[2][10])
is mended in the final layout, whose timing, placement, macros, grid,
routing, LVS, DRC, IR, power, parasitics, corners, equivalence and gate
simulation checks passed in --only runs. The mutant baseline failed on the
decision packer, which commit 0fbe5bd rewrites; the record check needs a
run with --record. The setup margin of 5.2 ps is thin.
