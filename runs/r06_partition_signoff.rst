=========================
R06: Partition signed off
=========================

``signoff run signoff/lane_pair.toml -j 8 --record`` ran whole on the
partition rebuilt by ``make lane_pair-final lane_pair-views lane_pair-ir-drop``
at commit 9ec0714, which holds the rewritten decision packer of 0fbe5bd and
the closure of R03. It took 20 min 16 s with a peak of 4.8 GB and ended::

   SIGNOFF PASS lane_pair: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

runs/signoff.csv holds the recorded figures. The verdict lines in
lane_pair_signoff.txt are those of the repeated run on the frozen RTL (R08).

.. table:: Partition figures at sign-off

   ================================  ==================
   Figure                            Value
   ================================  ==================
   Setup slack (func, bist, SS)      +5.2 ps
   Hold slack (all modes, FF)        +5.5 ps
   Cells after synthesis / routed    23,639 / 27,108
   Cell area / core area             4,176 / 9,685 um2
   Power on the workload window      14.5 mW
   Wire length                       155,094 um
   Mutants (partition modules)       passed
   ================================  ==================

The worst setup path runs from an ACS metric register through the slice
select to pm_out, against the 150 ps budget of the sending partition. Paths
through the macros rest on their typical-only views, so those figures are
estimates.
