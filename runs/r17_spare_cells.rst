============================================
R17: Spare cell groups at both levels, trial
============================================

Trial builds of release 1.2 at commits c7397a7 (the source with the block
length check) and 0109cd6 (the spare cell stage), laid out from the RTL to
GDS at both levels in a working build folder at 8 threads, to place and
check the spare cell groups of doc/plan.rst, section 5.8, before the
release run. The figures below are those of the build at 0109cd6, whose
DEFs a clean clone of the same commit rebuilt byte for byte.

Development findings
====================

Three faults of the first trials were found and mended before 0109cd6:

* The first stage left the spare flops' CLK pins open, because it joined
  only pins of signal use and skipped those of clock use. The partition's
  tree then had 4,546 sinks and the layout tool's own timer read -13.5 ps
  of setup after routing. With CLK joined to the clock port before the tree
  is built, the tree has 4,576 sinks and the same timer read -5.4 ps.
* The top's first grid was laid over the box of the globally placed cells.
  A port buffer at the west edge of the spine then lay 48.3 um from the
  nearest group, over the 40 um reach. The grid is now laid over the box of
  the placement rows, which the floorplan fixes.
* The top's stage ran the power grid check before legalization, where it
  fails on cells that are not yet on rows. The check was taken out of the
  stage; the layout's later stages and sign-off check the grid.

A first partition grid of 3 x 5 tiles also signed off (SIGNOFF PASS, 29
checks, setup +2.05 ps, hold +12.4 ps), but its tile corners lay within
the 30 um reach only without margin for legalization, and the plan's grid
of 4 x 4 replaced it.

Figures of the trial
====================

The floorplan and scan rules check (``make floorplan-rules-lane_pair``,
``-vector_engine`` and their ``-routed`` forms) gave the figures below.

.. table:: Spare cells in the trial build at 0109cd6

   =========================  ===================  ===================
   Figure                     ``lane_pair``        ``vector_engine``
   =========================  ===================  ===================
   Groups, spares             16, 304              28, 532
   Functional cells, placed   25,558               39,879
   Spares share, placed       1.19%                1.33%
   Spares share, routed       1.09% of 28,018      1.23% of 43,406
   Farthest cell, placed      24.96 um (reach 30)  33.11 um (reach 40)
   Clock tree sinks           4,576                -
   =========================  ===================  ===================

The partition's sign-off run on the trial layout passed every check with
setup +1.9 ps and hold +10.2 ps at FF. Its worst setup path runs from the
exchange input ``pm_in_b[46]`` to ``u_acs_array.shadow_third[1][0]``
through two hold buffers of about 73 ps together, which hold repair added
for the FF corner on the same path. Release 1.1's partition
had +12.2 ps on another path. The own checks on the trial (flat timing in
every mode, clock skew and insertion, SLVT share, idle power, scan
simulation of every chain at three levels, the four-state reset check and
the floorplan rules, placed and routed) all passed; their figures for the
release are those of run R19.

The top's whole sign-off run on the trial layout (recorded with
``--record``) failed one check, electrical: 133 scan flops on one scan
enable net saw 0.328 ns of slew at SS against 0.32 ns. Every other check
passed, with setup +145.4 ps and hold +10.3 ps on the partition's views.
The cause and its fix, a capacitance bound at the top's repair before
routing, are given in run R19. The figures that this run wrote to
runs/signoff.csv were kept for the release run's record check, which they
passed.

The spare cells' leakage in the partition at SS was read by a one-off
timing run on a copy of the routed netlist with the spares removed: 0.50 uW
of 953.66 uW, macros included. Run R19 reports the spares' share of the
idle power from the power check itself.
