=====================================================
R32: Candidate of release 1.4 with the settled files
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of 0bdd32e
with an empty build folder at 8 threads, in 102 min. Its design files are
those of run R31 with the partition's clock stage back to the tree
builder's own trim and late groups (run R29, section 6). The figures below
were read from the run's summaries and logs while its build folder stood;
that folder is no longer kept, so run R34 repeats the candidate. Figures
through the SRAM macros rest on their typical-only views and are
estimates.

Sign-off
========

Both whole runs passed::

   lane_pair      SIGNOFF PASS   28 checks passed; N/A: frozen, antenna, rebuilt, levels, faults, record
   vector_engine  SIGNOFF PASS   29 checks passed; N/A: frozen, antenna, rebuilt, faults, record

Targets
=======

``make targets`` passed on the routed layouts with extracted parasitics:

.. table:: Targets of R32

   ======================================  ==============================
   Figure                                  R32
   ======================================  ==============================
   Flat setup at SS (func, bist)           +11.6 ps
   Flat hold at FF, SS                     +5.9, +13.6 ps
   Power at full load, standard cells      98.870 mW (limit 99.0)
   Power in idle, standard cells           8.115 mW, 8.21% of full load
   Power dump share, top and partition     100%, 100%
   Skew at SS, FF                          93.8, 60.6 ps (limit 100)
   Insertion at SS                         237.5 to 367.1 ps
   Insertion at FF                         152.5 to 235.9 ps
   SLVT share: engine, partition, top      8.2%, 9.2%, 3.1%
   ======================================  ==============================

The input budgets read back at FF (``make earliest-arrivals``) passed with
margins of +2.5 ps (exchange), +10.3 ps (issue), +17.1 ps (broadcast),
+6.1 ps (reset), +16.7 ps (bist) and +14.7 ps (scan).

Own checks
==========

Of the 41 steps of ``make signoff``, 39 passed: the scan simulation, the
four-state checks, the clock gate reset test, the part number ties, the
floorplan rules, the proofs, the mutants, the case checks and both levels'
equivalence against the RTL with their fail tests among them. Two failed:

- ``make hold-budget``: the top's other class held 427 cells against its
  budget of 400. Of these, 273 were placed by the top's tree stage on
  register-to-register paths, which run R31 had none of, and 149 by the
  post-route stage on the sample and operand inputs that it holds to the
  partitions' budgets. Run R33 traces the first group to the top's clock
  tree.
- ``make flat-alone-fail-tests``: the fail test expected the miss of the
  flat session without the timer hooks in one named instance, and the
  timer picked another (the instances are picked by name, run R28). The
  test now expects the miss in any instance (75a3203).

Layout sums
===========

The first eight digits of the MD5 sums of R32's final layouts, for
reference (the release run's sums are those to build on)::

   lane_pair.odb      b7a35a25...
   lane_pair.def      e19e3ec1...
   vector_engine.odb  c5c514c9...
   vector_engine.def  571ed8d6...
