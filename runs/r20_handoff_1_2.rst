======================================
R20: Hand-off views of release 1.2
======================================

``make handoff``, ``make handoff-compare`` and ``make handoff-fail-tests``
ran in the clean checkout of run R19 (commit 184c71a) after its sign-off, on
the same routed databases, at 8 threads, in about 10 minutes in all. ``make handoff`` wrote 65 files with their sums and
descriptions in the manifest, checked both abstracts and matched the plan's
budget table against the 16 resolved partition constraint files::

   handoff manifest: 65 files in build/handoff
   handoff fail tests: every check failed on its bad input

``make handoff-compare`` failed. It timed the top in each mode at SS, TT and
FF, flat across both levels, with the partition's views in place of its
netlist (abstract), and by the top's own view in a shell (top view). The
flat sessions at SS and FF repeated the flat timing of R19 to 0.1 ps. A view
may read at most 3 ps more slack than flat. Of the 1,344 compared figures,
16 are optimistic beyond that, all of the partition's views on setup paths
that cross a partition's pins::

   abstract compare: 1344 figures compared, table in build/handoff_compare/comparison.rst
   abstract compare: flat sessions at SS FF agree with the flat timing summaries in build/targets/flat
   abstract compare: 16 figures are optimistic beyond their tolerance

.. table:: Optimistic figures of R20 (setup, ps)

   ==============  ======  =================  ======  =========  ==========
   Modes           Corner  Paths              Flat    Abstract   Difference
   ==============  ======  =================  ======  =========  ==========
   func, bist      SS      into, exchange     181.8   185.1      +3.3
   func, bist      TT      out of, exchange   434.0   437.6      +3.6
   func, bist      FF      exchange           574.7   577.8      +3.1
   shift, capture  SS      exchange           9005.8  9009.1     +3.3
   shift, capture  TT      exchange           9258.0  9261.6     +3.6
   shift, capture  FF      exchange           9398.7  9401.8     +3.1
   ==============  ======  =================  ======  =========  ==========

In release 1.1 (run R16) every figure lay within the 3 ps. These paths keep
at least 181 ps of slack flat at SS, so no timing result of the release
rests on the difference; the top's sign-off and the flat timing of R19 read
the partition's netlist, not these views, except sign-off's slack check of
the top alone, which uses the layout's own views (+144.2 ps). The view
script holds each port's check and clock-to-output delay to the timer at
three data slews and one output load (10 fF); where the partition's pins
see other slews or loads at the top, the view can still lie a few
picoseconds above the timer. That is the likely cause, but it was not
confirmed in this run, and the check stays failing as a listed miss. The
top's own view stayed within 2.8 ps of flat in every session.
