======================================================
R24: Hand-off views of release 1.3, and their accuracy
======================================================

``make eco-dspsf-handoff``, ``make eco-dspsf-handoff-compare`` and
``make eco-dspsf-handoff-fail-tests`` built and compared the 1.3 views, and
``make handoff``, ``make handoff-compare`` and ``make handoff-fail-tests``
those of 1.2, in the working build with the hand-off scripts of commit
e844a0b, which are unchanged up to bf1c751. The working build's databases
have the MD5 sums of run R23 at both levels and for the changed top
(r21_base_sums_1_2.rst, r23_release_1_3.rst), so the views are those of the
released layouts. The 1.3 views and their comparison took 28 minutes at 4
threads beside other work.

Cause of the optimistic views of 1.2
====================================

Run R20 found 16 of 1,344 figures where the partition's views read up to
3.6 ps more setup slack than the flat design. The same paths were read in
the flat session and in the session with the views. At the slews and loads
that the exchange pins see at the top, every arc of the view lay within
0.2 ps of the timer on the partition's netlist, so the suspected cause, arcs
held to the timer at three slews and one load only, is refuted. Some of the
arcs are given below.

.. table:: View arcs against the timer on the partition netlist

   ======  ===========================  =================  =========  =========
   Corner  Arc                          Clock slew, load   View       Timer
   ======  ===========================  =================  =========  =========
   SS      ``pm_out[46]`` fall, output  36.0 ps, 31.6 fF   280.10 ps  280.04 ps
   SS      ``pm_in_b[46]`` fall, setup  36.0 ps, 83.8 ps   309.74 ps  309.66 ps
   TT      ``pm_out[2]`` fall, output   29.6 ps, 38.3 fF   218.65 ps  218.71 ps
   FF      ``pm_out[2]`` fall, output   26.7 ps, 38.3 fF   179.75 ps  179.79 ps
   ======  ===========================  =================  =========  =========

The error lies in the top's net behind a view's output pin. The view folds
the partition's own output wire into its arc and drives the top's wire from
the pin, while the flat design drives both as one net. On the SS path from
``u_lane_pair_3/pm_out[46]`` to ``u_lane_pair_5/pm_in_b[46]`` the far end of
the top's wire saw a slew of 101.0 ps with the view against 106.8 ps flat,
so the first top cell switched 2.0 ps early and the partition pin 3.0 ps
early. On the long exchange nets the far-end slew was 6 to 8 ps low and the
first cell up to 5.7 ps early.

Fix
===

The hand-off alone now times every load of every partition output on all
eight instances, flat and with the layout's views, at the first cell past
the pin (``scripts/handoff_port_arcs.tcl``), and moves each clock-to-output
table by the worst difference (``scripts/handoff_port_arcs.py``), late
tables up by at most 5.7 ps and early ones down by at most 2.6 ps. The
layout's own view scripts and the 1.2 layouts, with their sums, are
unchanged. ``make handoff-fail-tests`` gained three bad inputs: an
unreadable arrival, an arrival missing from one session, and a session
without its closing count.

.. table:: The 16 figures of R20 before and after the fix (setup, ps)

   ==============  ======  =================  ======  ==============  ==============
   Modes           Corner  Paths              Flat    Before (R20)    After
   ==============  ======  =================  ======  ==============  ==============
   func, bist      SS      into, exchange     181.8   185.1 (+3.3)    182.9 (+1.1)
   func, bist      TT      out of, exchange   434.0   437.6 (+3.6)    434.5 (+0.5)
   func, bist      FF      exchange           574.7   577.8 (+3.1)    574.9 (+0.2)
   shift, capture  SS      exchange           9005.8  9009.1 (+3.3)   9006.9 (+1.1)
   shift, capture  TT      exchange           9258.0  9261.6 (+3.6)   9258.5 (+0.5)
   shift, capture  FF      exchange           9398.7  9401.8 (+3.1)   9398.9 (+0.2)
   ==============  ======  =================  ======  ==============  ==============

Results
=======

Both comparisons passed at SS, TT and FF in every mode, the 1.3 one on the
changed top and the 1.2 one on the released top, and every bad input of
both fail-test targets failed. The 1.3 hand-off folder holds 66 files with
their manifest: the 65 of 1.2 and ``mask_changes.txt``, the layer
comparison of the flat streams (run R23). The largest differences of the
1,344 figures of each comparison are given below::

   abstract compare: no view and no hand-off constraint is optimistic against the flat design
   handoff fail tests: every check failed on its bad input

.. table:: Largest view slack above flat, ps (tolerance 3.0)

   =====================  ========  ========
   View, check            1.2       1.3
   =====================  ========  ========
   Partition's, setup     +1.1      +1.0
   Partition's, hold      +0.0      +0.0
   Top's own, setup       +2.0      +2.0
   Top's own, hold        +2.8      +2.7
   =====================  ========  ========

The flat sessions repeated, to 0.1 ps, the flat timing of ``make targets``
on the same databases at SS and FF. On 1.3 the partition's views read the
top's worst setup at SS as +43.2 ps against +22.1 ps flat, because the flat
worst path lies inside a partition.

The layout's own partition views carry the same wire error: from the clock
tree on, the top's layout reads exchange setup up to 3.6 ps and hold up to
2.6 ps optimistic. The views that the top reads up to placement are not
held to the timer at all. Both are left for the next base release, because
a change there rebuilds another top under the change (doc/plan.rst,
section 9.4). One offset for each port makes the other seven instances
read up to about 5 ps pessimistic on those arcs, and the views are now
derived from this top's wiring, so for those arcs the comparison is in part
self-consistent.
