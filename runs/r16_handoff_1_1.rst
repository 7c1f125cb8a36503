==============================================
R16: Hand-off views of release 1.1
==============================================

``make handoff``, ``make handoff-compare`` and ``make handoff-fail-tests``
ran in the clean checkout of run R15 after its sign-off, on the same routed
databases, at 8 threads, in 6 minutes. The views are those of release 1.1:
the partition of 1.0 and the top after the ECO. ``make handoff`` wrote 65
files with their sums and descriptions in the manifest, among them the
partition's constraints of every mode resolved at SS, TT and FF, checked
both abstracts and matched the plan's budget table against the 16 resolved
partition constraint files::

   handoff manifest: 65 files in build/handoff
   PASS  the budget table of doc/plan.rst matches 16 resolved constraint files

The comparison timed the top in each mode at SS, TT and FF, flat across both
levels, with the partition's views in place of its netlist (abstract), and
by the top's own view in a shell (top view). The flat sessions at SS and FF
repeated the flat timing of R15 to 0.1 ps; at TT there is no flat timing
summary to hold them to. A view may read at most 3 ps more slack than flat.
Of the 1,344 compared figures none is optimistic::

   abstract compare: 1344 figures compared, table in build/handoff_compare/comparison.rst
   abstract compare: flat sessions at SS FF agree with the flat timing summaries in build/eco_vlen/targets/flat
   abstract compare: flat sessions at TT have no flat timing summary to agree with
   abstract compare: no view and no hand-off constraint is optimistic against the flat design
   handoff fail tests: every check failed on its bad input

The worst slack and the largest optimism of each session are given below
(ps), as the comparison wrote them.

.. table:: Comparison of R16

   =======  ======  ========  =====  ==========  ==========  ==================  ==========
   Mode     Corner  View      Check  Flat worst  View worst  Largest difference  Optimistic
   =======  ======  ========  =====  ==========  ==========  ==================  ==========
   func     SS      abstract  setup  18.9        83.1        +0.4                0
   func     SS      abstract  hold   26.5        28.8        +0.5                0
   func     SS      top_view  setup  18.9        133.5       +1.5                0
   func     SS      top_view  hold   26.5        33.2        +2.3                0
   func     TT      abstract  setup  244.9       244.9       +1.0                0
   func     TT      abstract  hold   19.3        19.6        +0.4                0
   func     TT      top_view  setup  244.9       242.2       +1.9                0
   func     TT      top_view  hold   19.3        25.9        +1.8                0
   func     FF      abstract  setup  300.1       300.1       +1.0                0
   func     FF      abstract  hold   10.3        10.3        +0.2                0
   func     FF      top_view  setup  300.1       297.6       +2.0                0
   func     FF      top_view  hold   10.3        20.4        +2.1                0
   bist     SS      abstract  setup  18.9        83.1        +0.4                0
   bist     SS      abstract  hold   26.5        28.8        +0.5                0
   bist     SS      top_view  setup  18.9        133.5       +1.5                0
   bist     SS      top_view  hold   26.5        33.2        +2.3                0
   bist     TT      abstract  setup  244.9       244.9       +1.0                0
   bist     TT      abstract  hold   19.3        19.6        +0.4                0
   bist     TT      top_view  setup  244.9       242.2       +1.9                0
   bist     TT      top_view  hold   19.3        25.9        +1.8                0
   bist     FF      abstract  setup  300.1       300.1       +1.0                0
   bist     FF      abstract  hold   10.3        10.3        +0.2                0
   bist     FF      top_view  setup  300.1       297.6       +2.0                0
   bist     FF      top_view  hold   10.3        20.4        +2.1                0
   shift    SS      abstract  setup  5261.3      5261.3      +0.4                0
   shift    SS      abstract  hold   26.5        28.8        +0.5                0
   shift    SS      top_view  setup  5261.3      5261.2      +1.5                0
   shift    SS      top_view  hold   26.5        33.2        +2.3                0
   shift    TT      abstract  setup  5482.4      5482.4      +1.0                0
   shift    TT      abstract  hold   19.3        19.6        +0.4                0
   shift    TT      top_view  setup  5482.4      5482.3      +1.9                0
   shift    TT      top_view  hold   19.3        25.9        +1.8                0
   shift    FF      abstract  setup  5602.3      5602.3      +1.0                0
   shift    FF      abstract  hold   10.3        10.3        +0.2                0
   shift    FF      top_view  setup  5602.3      5602.2      +2.0                0
   shift    FF      top_view  hold   10.3        20.4        +2.1                0
   capture  SS      abstract  setup  5261.3      5261.3      +0.4                0
   capture  SS      abstract  hold   26.5        28.8        +0.5                0
   capture  SS      top_view  setup  5261.3      5261.2      +1.5                0
   capture  SS      top_view  hold   26.5        33.2        +2.3                0
   capture  TT      abstract  setup  5482.4      5482.4      +1.0                0
   capture  TT      abstract  hold   19.3        19.6        +0.4                0
   capture  TT      top_view  setup  5482.4      5482.3      +1.9                0
   capture  TT      top_view  hold   19.3        25.9        +1.8                0
   capture  FF      abstract  setup  5602.3      5602.3      +1.0                0
   capture  FF      abstract  hold   10.3        10.3        +0.2                0
   capture  FF      top_view  setup  5602.3      5602.2      +2.0                0
   capture  FF      top_view  hold   10.3        20.4        +2.1                0
   =======  ======  ========  =====  ==========  ==========  ==================  ==========

Not run in R16: a comparison of the resolved constraints with the
partition's own sign-off at FF and TT, and the 1.0 views, which are built by
the same rules with ``HANDOFF_TOP=build/vector_engine`` (R13 and its
addendum).
