==================================================
R23: Release 1.3 sign-off from a clean checkout
==================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
d415880 with an empty build folder, at 8 threads, from 18:34 to 21:33
(179 minutes). It synthesized both levels from the 1.2 RTL and laid them
out to GDS with the 1.2 scripts, drew the 1.3 change on the routed top,
then ran the three whole sign-off runs with the release bars one after
another at 8 threads, and every own check of both releases beside them at
6 threads. The layouts, views and patched sources took the first 23
minutes, the own checks 79 minutes of step time, and the sign-off runs
160 minutes (29, 75 and 56).

The rebuilt 1.2 levels have the MD5 sums that run R21 recorded
(eco/dspsf/base.md5), and the stage checked them before drawing the
change. The changed top's DEF and netlist have the sums of the working
build of run R22 (53d3a0e15d06618799589b1cc5b31dba,
e9c31037c90cbb623e17308ae5967936).

Verdicts
========

``lane_pair`` and the 1.2 top gave SIGNOFF PASS. The 1.3 configuration
passed 30 checks and failed one, the record check, on one figure. Their
excerpts are in r23_lane_pair_signoff.txt, r23_vector_engine_signoff.txt
and r23_vector_engine_eco_dspsf_signoff.txt::

   SIGNOFF PASS lane_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vector_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FAIL  record       28 of 29 items passed, 0 s
           fail power_mw: 125.22, recorded as 9.2767 (within 0.186)
   SIGNOFF FAIL vector_engine_eco_dspsf (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The recorded power of the 1.3 configuration was wrong, not the design. It
came from the ``--record`` run of R22 in the working build, where the
partition had no whole sign-off run of its own, so sign-off counted the
top's cells alone (9.28 mW). In the release run it counted each partition
by its own run, as for the 1.2 top, and read the 1.2 top's 125.22 mW.
Every other recorded figure agreed, frozen, goals, levels, drc, lvs, slack
and the rest passed, and the goals held: no cell added, removed, resized or
moved, 56 nets rerouted. After the release run the power figure was
recorded again in the release build (``signoff run --only power --record``),
and runs/signoff.csv holds that figure. The configuration's whole run with
the release bars then passed on the same layouts (run R25,
r25_eco_release_bars.rst).

Three steps failed, so the run ended with ``SIGNOFF STEPS FAILED:
eco-dspsf-base-fail-test eco-dspsf-rtl-equivalence
signoff-vector_engine_eco_dspsf``. The third is the record check above,
and the first two are these:

* ``eco-dspsf-base-fail-test`` failed on its own bad input. It damaged the
  first character of the sums file, which had become a comment line, and
  the stage stopped on the unreadable line rather than on a sum. The test
  now damages the first sum (bf1c751); run again in the same build folder
  after the release run, it failed as it should::

     Error: spare_eco.tcl, 77 spare eco: build/lane_pair/final/lane_pair.def does not match its sum 097b3933... in .../base.md5
     Error: spare_eco.tcl, 77 spare eco: .../database/final/vector_engine.odb does not match its sum 53f2de03... in eco/dspsf/base.md5
     eco-dspsf-base-fail-test: failed as it should

* ``eco-dspsf-rtl-equivalence``, the routed 1.3 top against the patched RTL
  with the partitions boxed, ended INCONCLUSIVE at its 1,200 s budget, as
  in run R22. It is listed in signoff/pending. The routed top proved
  EQUIVALENT against the patched synthesis, and that synthesis against the
  patched RTL, each in its own step, and the proofs' fail tests ended in a
  difference.

Every other step passed. The change's steps and what they showed are
listed below.

.. table:: Own checks of the change in R23

   ====================================  ==================================================
   Step                                  Result
   ====================================  ==================================================
   stage fail tests                      bad layer list and wrong logic stopped the stage
   ``eco-dspsf-equivalence``             EQUIVALENT against the patched synthesis (48 s)
   ``eco-dspsf-synth-rtl-equivalence``   patched synthesis EQUIVALENT against patched RTL
   model, cases, bench fail test         44 model tests, cases as generated, ``sfcheck``
                                         fails on the 1.2 sequencer
   ``eco-dspsf-mutants``                 12 of 12 caught, unmutated copy passed
   ``eco-dspsf-targets``                 flat timing, clock tree, SLVT, idle power passed
   ``eco-dspsf-scan-simulation``         every chain of the 1.3 top alone and flat passed
   ``eco-dspsf-reset-xcheck`` (and RTL)  open flag known after each reset, continuation
                                         rejected with every output known; its copy
                                         without the flag's reset gating failed
   ``eco-dspsf-floorplan-rules``         60 of 60 listed pins on their nets, 514 unused
                                         spares tied and open; its test failed each bad
                                         input, a joined spare off the list included
   ``eco-dspsf-gds-compare``             12 layers differ, all allowed; ``lane_pair``
                                         identical; its test failed on moved M1, gate
                                         and partition shapes
   ``eco-dspsf-worst-paths``             written to r23_worst_paths/
   ====================================  ==================================================

1.3 against 1.2 and the 1.1 netlist ECO
=======================================

The change is compared below with release 1.2, the base it was drawn on,
and with release 1.1, the netlist ECO on the 1.0 top (runs R14 and R15).

.. table:: Release 1.3 against 1.2 and 1.1

   =================================  ==================  ==================  ==================
   Figure                             1.1 (R15)           1.2 (R19, R23)      1.3 (R23)
   =================================  ==================  ==================  ==================
   Cells of the change                52 added, 2         --                  18 spares joined,
                                      removed                                 none added
   Nets changed, rerouted             121 rerouted        --                  41 changed, 56
                                                                              rerouted
   Layers changed                     M2 to M7, and cell  all (new layout)    V1, M2 to M7, V2
                                      layers (new gates,                      to V6 (12 masks)
                                      fill replaced)
   Top setup / hold alone, sign-off   +96.8 / +10.0 ps    +144.2 / +10.2 ps   +57.6 / +10.7 ps
   Flat setup, SS                     +18.9 ps            +22.1 ps            +22.1 ps
   Flat hold, SS / FF                 +26.5 / +10.3 ps    +20.2 / +10.4 ps    +20.1 / +10.9 ps
   Skew, insertion at SS              --                  74.4, 351.8 ps      74.4, 351.8 ps
   Idle / full power                  12.56%              13.15%              13.15%
   Static IR drop, top                1.65%               1.65%               1.65%
   Mutants, all / control             27/30, 19/20        27/30, 19/20        27/30, 19/20
   =================================  ==================  ==================  ==================

The worst setup path of the 1.3 top alone runs through the change, from
the operation queue's read pointer ``u_op_queue.read_ptr_q[1]`` through
the head's ``sf`` bit 1 multiplexer (``spare_1_4_oai22_1``,
``spare_0_4_nor2_1``), the comparison (``spare_1_4_xnor2_1``,
``spare_0_4_nand2_1``), the reject (``spare_0_4_nor2_2``,
``spare_1_4_nor2_2``, ``spare_1_4_nand2_2``) and the decode net
(``spare_1_4_oai21_1``, ``spare_1_4_inv3_1``) into
``u_sequencer.cur_left_q[0]`` (r23_worst_paths/vector_engine_func_SS_setup.txt).
The nine spares are RVT cells of size 1, and the legs between the two
groups carry up to 33 um of wire, so the change takes 470 ps of the path;
the layout tool's timer reads +43.3 ps. Flat timing is unchanged, because
the flat worst path lies inside a partition, and hold through the change
keeps +28.6 ps at FF.

The misses of 1.2
=================

The partition's setup margin of +1.9 ps was read on the path from
``pm_in_b[46]`` to ``u_acs_array.shadow_third[1][0]`` at each stage of the
partition's layout. Three hold buffers lie on it, 113.2 ps of its 417.2 ps
from pin to register: ``hold6289`` on the input net and ``hold6292`` on the
select output, placed by the repair after the clock tree, and ``hold9261``
at the register, placed by the post-route repair, which also resized
``hold6289`` from BUFx2 to BUFx4 (26.9 to 39.7 ps). The record of R19 named
two buffers of about 73 ps, two of the three.

.. table:: The path by stage (the layout tool's timer, then sign-off)

   ======================  ==========  ========================
   Stage                   Setup, SS   Hold at the register, FF
   ======================  ==========  ========================
   Clock tree              +54.6 ps    +0.5 ps
   Repair after the tree   +25.0 ps    +21.5 ps
   Detailed route          +29.2 ps    +20.2 ps
   Post-route repair       -2.8 ps     +44.8 ps
   Sign-off                +1.9 ps     +43.6 ps
   ======================  ==========  ========================

The buffers follow from the exchange inputs' hold budget. Their minimum
input delay is 0 ps from the mean register arrival, while the ACS registers
that capture them are clocked one buffer late, 30.4 ps after the mean at
FF, so each exchange input needs 46.2 ps inside the partition at FF
(30.4 ps of clock, 8 ps of uncertainty, 7.8 ps of hold). The shortest select
paths have about 49 ps, under the repair's margins, and a pad on a net that
the add-compare-select path shares costs that path its delay at SS. In the
flat design no exchange input changes earlier than 49.4 ps after its
partition's mean register arrival at FF (``u_lane_pair_7/pm_in_b[14]``), and
every exchange path keeps at least +82.2 ps of hold. The next base release
takes a minimum input delay of 40 ps on the exchange inputs (doc/plan.rst,
section 9.4). Timed again with that budget, in memory, the placed
partition had no exchange-input endpoint under 15 ps of hold before repair,
against 120 with the present budget; the margin after the change is not
measured. The partition also holds 2,060 hold buffers against the 1,000 of
the plan's cell budget, 211 of them in the exchange-input cones, and
``ctl_part_id``, a constant for each instance at the top, is timed as a
broadcast input and limits the partition next (+11.0 ps).

The hand-off views of both releases are run R24
(r24_handoff_1_3.rst). The README gives the CI run, from a clean clone of
88193c1.

Not checked
===========

Which endpoint drove ``hold9261`` in the 8-thread post-route repair was not
found, because a replay at 2 threads placed other buffers. The 1.1
partition's worst path is not recorded, and its databases were not
rebuilt. The idle power check counts the 18 joined spares among its 2,964
spare cells. No gate-level run of the bench's ``sfcheck`` test was made on
the changed top; the four-state check sends one continuation.
