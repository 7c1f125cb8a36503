==============================================
R13: Hand-off views and their accuracy
==============================================

``make handoff``, ``make handoff-compare`` and ``make handoff-fail-tests``
ran in the clean checkout of run R12 after its sign-off, on the same routed
databases, at 4 threads. ``make handoff`` wrote 54 files with their sums and
descriptions in the manifest, checked both abstracts and matched the plan's
budget table against the partition's four resolved constraint files.

The comparison times the top in each mode at SS and FF in three ways: flat
across both levels as the flat timing of the targets does it, with the
partition's Liberty views in place of its netlist (abstract), and by the
top's own view in a shell of one instance (top view). Each flat session
repeated the worst slack of the targets' flat summary of its mode and corner
to 0.1 ps. A view may read at most 3 ps more slack than flat. Of the 896
compared figures none is optimistic, and the comparison exits 0::

   abstract compare: 896 figures compared, table in build/handoff_compare/comparison.rst
   abstract compare: no view and no hand-off constraint is optimistic against the flat design

Partition views
===============

The timing model wrote port checks below the timer's own checks in the same
session. Before the fix, on the layouts of R06 and R08, the abstract read
the exchange 4 ps and one exchange input 19.3 ps better than flat. Every
port check of both levels is now timed again in the view's session and a
table that lies below the timer is raised to it. This is done for the
hand-off views and for the views that the top's layout and sign-off read
(commit 843591a), so R12's top was laid out and signed off with them::

   view arcs: 2760 port figures timed, 550 tables raised and 0 lowered, 0 tables without a timed figure or column
   view arcs: setup tables moved by at most 13.3 ps
   view arcs: hold tables moved by at most 6.5 ps

Reset pins
==========

``rst_n`` and ``ring_rst_n`` are bounded by a path delay of one core period
that ignores clock latency. The timing model turned the bound into a setup
check against ``clk`` and ``ring_clk`` with the engine's tree inside, so the
shell credited both pins with the tree's latency. On the layouts of R06
and R08 the shell read ``rst_n`` 302.7 ps and ``ring_rst_n`` 85.3 ps better than flat at SS, and 196.3 and
56.9 ps at FF, and the comparison failed on these 16 figures.

The view's port checks are held to the timer, and the timer's check is now
counted from the path's own capture time, which for these two pins is the
bound. Each reset check then holds the path to the synchronizer and its setup
time, and no latency. The top's setup tables moved by up to 301.8 ps at SS
and 198.7 ps at FF. With that alone ``ring_rst_n`` still read 5.9 ps better
than flat at SS. The shell's clock pin sees a real slew, and the model lowers
a check as that slew grows, because the tree inside arrives later. The shell
read a check of 53.5 ps where the flat path demands 60.8 ps (23.1 ps to the
synchronizer and 37.7 ps of setup). A check that is bounded without clock
latency now takes the ideal clock's row in every row, four tables in each
view::

   view arcs: 1328 port figures timed, 496 tables raised and 0 lowered, 1020 tables without a timed figure or column
   view arcs: 4 tables of checks bounded without clock latency take the ideal clock's row
   view arcs: setup tables moved by at most 301.8 ps

On the layouts of R12 the shell reads ``rst_n`` 4.8 ps worse than flat at SS
and 4.6 ps worse at FF, and ``ring_rst_n`` within 0.1 ps of flat.

Resolved top constraints
========================

Port delays count from the register nearest the mean clock arrival. Flat,
that register lies in a partition (358.9 ps late at SS). The top's resolved
constraints were written in the view sessions, where the partitions are
views, and named a top register 13.7 ps later at SS and 4.4 ps later at FF.
Read as written, they gave ``op_ready`` 33.6 ps more setup slack than
sign-off.

Two alternatives were tried in the flat session at SS. Delays written as
numbers from the reference register's arrival gave the inputs sign-off's
slack, but the outputs 9.1 to 14.7 ps less, so the files keep the register.
The comparison of the views still counts the port delays as such numbers
from the flat reference in all three kinds of session, so that they are
compared like for like. A file that names the flat reference register of SS
agreed at every port at SS. Read at FF, where sign-off takes another
register (in ``u_lane_pair_5`` against ``u_lane_pair_3`` at SS), it read
``res_data`` 4.1 ps, ``scan_out`` 4.2 ps and ``ring_out`` 3.1 ps better than
sign-off.

The top's resolved constraints are now written for each mode and corner by
the flat session of that corner, which then times the design again with the
file as written. The 16 files of SS and FF give every port the slack of the
constraints as sign-off reads them, to 0.1 ps. The comparison fails where a
hand-off constraint file reads more than 1 ps better at any port. The table
below is copied unchanged from ``comparison.rst``.

.. table:: Hand-off constraints against sign-off, slacks in ps

   =======  ======  =====  ==============  ==============  =======================  ==========
   Mode     Corner  Check  Sign-off worst  Hand-off worst  Largest port difference  Optimistic
   =======  ======  =====  ==============  ==============  =======================  ==========
   func     SS      setup  18.9            18.9            0.0                      0
   func     SS      hold   26.5            26.5            0.0                      0
   func     FF      setup  304.6           304.6           0.0                      0
   func     FF      hold   10.3            10.3            0.0                      0
   bist     SS      setup  18.9            18.9            0.0                      0
   bist     SS      hold   26.5            26.5            0.0                      0
   bist     FF      setup  304.6           304.6           0.0                      0
   bist     FF      hold   10.3            10.3            0.0                      0
   shift    SS      setup  5261.3          5261.3          0.0                      0
   shift    SS      hold   26.5            26.5            0.0                      0
   shift    FF      setup  5602.3          5602.3          0.0                      0
   shift    FF      hold   10.3            10.3            0.0                      0
   capture  SS      setup  5261.3          5261.3          0.0                      0
   capture  SS      hold   26.5            26.5            0.0                      0
   capture  FF      setup  5602.3          5602.3          0.0                      0
   capture  FF      hold   10.3            10.3            0.0                      0
   =======  ======  =====  ==============  ==============  =======================  ==========

Results
=======

The worst slack of every session and the largest difference of any compared
figure from flat are given below, copied unchanged from the first table of
``comparison.rst``. Slacks are in ps. The abstract's worst setup lies above
flat because the worst flat paths lie inside a partition, which a view does
not time.

.. table:: Views against flat, slacks in ps

   =======  ======  ========  =====  ==========  ==========  ==================  ==========
   Mode     Corner  View      Check  Flat worst  View worst  Largest difference  Optimistic
   =======  ======  ========  =====  ==========  ==========  ==================  ==========
   func     SS      abstract  setup  18.9        83.1        +0.4                0
   func     SS      abstract  hold   26.5        28.8        +0.5                0
   func     SS      top_view  setup  18.9        134.0       +1.5                0
   func     SS      top_view  hold   26.5        33.9        +2.3                0
   func     FF      abstract  setup  299.3       299.3       +1.0                0
   func     FF      abstract  hold   10.3        10.3        +0.2                0
   func     FF      top_view  setup  299.3       296.8       +2.0                0
   func     FF      top_view  hold   10.3        19.7        +2.1                0
   bist     SS      abstract  setup  18.9        83.1        +0.4                0
   bist     SS      abstract  hold   26.5        28.8        +0.5                0
   bist     SS      top_view  setup  18.9        134.0       +1.5                0
   bist     SS      top_view  hold   26.5        33.9        +2.3                0
   bist     FF      abstract  setup  299.3       299.3       +1.0                0
   bist     FF      abstract  hold   10.3        10.3        +0.2                0
   bist     FF      top_view  setup  299.3       296.8       +2.0                0
   bist     FF      top_view  hold   10.3        19.7        +2.1                0
   shift    SS      abstract  setup  5261.3      5261.3      +0.4                0
   shift    SS      abstract  hold   26.5        28.8        +0.5                0
   shift    SS      top_view  setup  5261.3      5261.2      +1.5                0
   shift    SS      top_view  hold   26.5        33.9        +2.3                0
   shift    FF      abstract  setup  5602.3      5602.3      +1.0                0
   shift    FF      abstract  hold   10.3        10.3        +0.2                0
   shift    FF      top_view  setup  5602.3      5602.2      +2.0                0
   shift    FF      top_view  hold   10.3        19.7        +2.1                0
   capture  SS      abstract  setup  5261.3      5261.3      +0.4                0
   capture  SS      abstract  hold   26.5        28.8        +0.5                0
   capture  SS      top_view  setup  5261.3      5261.2      +1.5                0
   capture  SS      top_view  hold   26.5        33.9        +2.3                0
   capture  FF      abstract  setup  5602.3      5602.3      +1.0                0
   capture  FF      abstract  hold   10.3        10.3        +0.2                0
   capture  FF      top_view  setup  5602.3      5602.2      +2.0                0
   capture  FF      top_view  hold   10.3        19.7        +2.1                0
   =======  ======  ========  =====  ==========  ==========  ==================  ==========

The partition's view gave the paths into, out of and across the partitions
as follows in the functional mode, against flat:

.. table:: Partition paths, abstract against flat, functional mode

   ============================  =======  ===========  =======  ===========
   Figure                        Flat SS  Abstract SS  Flat FF  Abstract FF
   ============================  =======  ===========  =======  ===========
   Exchange, setup               198.7    199.1        583.6    584.6
   Into the partitions, setup    179.1    179.4        504.1    504.2
   Out of the partitions, setup  179.0    178.9        499.7    499.8
   Exchange, hold                160.7    152.8        86.8     80.1
   Into the partitions, hold     97.4     97.0         33.6     33.7
   ============================  =======  ===========  =======  ===========

Remaining differences
=====================

A view drives the top's net from its pin as a lumped load, while the flat
design drives the whole net with its resistance. The largest optimism of
any figure is 1.0 ps for the abstract (exchange setup at FF) and 2.3 ps for
the top view (hold at SS), both inside the 3 ps allowed. The views are 6.7
to 7.9 ps pessimistic on exchange hold. ``rst_n`` reads 4.8 ps worse than
flat in the top view, because its check is raised by the largest difference
over the three measuring slews.

Abstracts
=========

The partition's abstract has its 694 signal pins on the south edge, M1 to M6
closed over the die and 17 M6 straps in each supply pin. The top's abstract
has 116 pins on the west edge, 260 on the north and 236 on the south, none
on the east, M1 to M9 closed and 44 M9 straps in each supply pin.

Checks on bad inputs
====================

``make handoff-fail-tests`` feeds each check a bad input and passed. The
abstract check fails a pin edge and an open layer, the budget check a changed
table row, and the comparison a missing section, an unreadable figure, a
view figure made optimistic (``rst_n`` in the top view), a hand-off
constraint port made optimistic (``op_ready``) and a missing reference of
the hand-off constraints. The comparison itself failed on the real reset
figures before the fix, as given above.

What was not run
================

This run compared SS and FF alone, although the TT views and resolved
constraints were written, and resolved the partition's constraints at SS
alone. Both were added afterwards and run with ``make handoff``,
``make handoff-compare`` and ``make handoff-fail-tests`` on the release 1.0
databases in build/, at commit f88d77c with the added rules, at 4 threads.
The comparison at SS, TT and FF compared 1,344 figures and found none
optimistic. Its SS and FF rows equal the tables above. At TT the largest
optimism is 1.0 ps for the abstract (exchange setup) and 1.9 ps for the top
view (``op_data`` setup), and the top's hand-off constraints give every port
the slack of the source constraints. The flat timing of the targets runs at
SS and FF alone, so the flat sessions at TT are not checked against it.

The partition's constraints are now also resolved at each corner in a
session of their own. SS, TT and FF each take a different reference
register, and the port delays of all sixteen files match the plan's budget
table. The files of FF were not compared with the partition's sign-off at
FF. Figures on paths through the SRAM macros rest on their typical-only
views and are estimates.
