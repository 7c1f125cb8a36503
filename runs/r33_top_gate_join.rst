===============================================================
R33: Top hold buffers behind the write-back and permute gates
===============================================================

Run R32 failed ``make hold-budget`` on the top's other class (427 cells
against 400), with 273 of them placed by the top's tree stage on
register-to-register paths. This run finds their cause and tests the fix.
The layouts were built at 8 threads in a working build folder from the
design files of 75a3203 (those of R32), and again from the clock tree stage
on with the fix (944fc21). The probes are timing sessions of the layout
tool on the top's clock tree database, with the partitions' SS and FF
views, setup at SS and hold at FF as the tree stage times them. Figures
through the SRAM macros rest on their typical-only views and are
estimates.

1 The paths
===========

The tree stage's hold repair, with its 10 ps margin, reported::

   Found 143 endpoints with hold violations.
   Inserted 331 hold buffers.

Of the 143 endpoints within the margin at FF before the repair, 97 are
the D pins of ``wb_data_q`` launched by ``u_perm.data3_q``, one gate of
logic apart (slack 3.9 to 10 ps, mean 8.2 ps); the next group, 14
endpoints, lies inside the sample buffer, and no other pair of register
groups has more than one. One of the 97, with the clock paths expanded::

   u_perm.data3_q[56]/CLK         197.1   clkbuf_1_0_0_clk, clkbuf_2_0__f_clk, ... u_perm_gate
   u_perm.data3_q[56]/QN          242.0
   _40085_/Y (OAI21x1)            249.5
   wb_data_q[0][56]/D             249.6   data arrival
   wb_data_q[0][56]/CLK           235.9   clkbuf_1_0_0_clk, clkbuf_2_1__f_clk, ... u_wb_gate
   clock uncertainty               +8.0
   clock reconvergence pessimism   -6.0
   library hold time               +7.2
   slack                           +4.5

2 The cause
===========

The two clock gates stand 25 um apart, but the tree builder drove them
from leaves of branches that part below ``clkbuf_1_0_0_clk``, at 46.6 ps
of the tree's 235.9 ps at FF. The rest of each clock path, about 190 ps,
is unshared, so the constraints' derates (0.95 early, 1.05 late) fall on
all of it, and only 6.0 ps come back as reconvergence credit. The gated
branches are balanced in their mean arrivals (write-back 206.5 ps, permute
199.5 ps at FF early), so the hold loss is the derate on the unshared path
and not skew.

.. table:: Clock pins of the top's gates and their register groups, clock tree stage before the fix

   ==============  ==================  ==========  ================  ================
   Gate            Gate clock pin      Registers   Registers, SS     Registers, FF
                   SS, FF (ps)                     late (ps)         early (ps)
   ==============  ==================  ==========  ================  ================
   u_vit_gate      206.5, 113.1        2,797       370.0 to 381.5    200.4 to 211.7
   u_chip_gate     212.0, 119.0        320         372.1 to 384.8    208.5 to 220.8
   u_perm_gate     242.8, 131.7        2,128       370.5 to 375.0    196.6 to 203.3
   u_wb_gate       254.3, 142.7        512         370.0 to 372.8    205.4 to 208.9
   u_res_gate      277.8, 155.1        648         372.0 to 373.6    205.6 to 207.7
   ==============  ==================  ==========  ================  ================

3 The fix
=========

The clock tree stage (``flow/vector_engine/clock_tree.tcl``) hangs each
capture gate listed in ``joined_clock_gates`` (``flow/vector_engine/settings.tcl``)
from the clock net of its launch gate, behind one buffer, and keeps the
buffer size whose arrival at the capture gate lies nearest the tree's own
arrival at SS. For the write-back gate this was a BUFx6f, 10.9 ps later at
SS and 0.4 ps earlier at FF than the tree's arrival. The same path then
reads, with the shared tree down to the permute gate's leaf::

   u_perm.data3_q[56]/CLK         198.8
   wb_data_q[0][56]/D             251.4   data arrival
   wb_data_q[0][56]/CLK           240.0
   clock reconvergence pessimism  -18.5
   slack                          +14.6

A trial on the clock tree database of 75a3203 took the endpoints within the
margin from 143 to 42. The layouts rebuilt with the fix from the clock
tree stage on gave:

.. table:: Top hold buffers and targets, before and after the fix

   ======================================  ===============  ===============
   Figure                                  R32 (75a3203     R33 (944fc21)
                                           design files)
   ======================================  ===============  ===============
   Endpoints in the tree stage's repair    143              40
   Hold buffers of the tree stage          331              51
   Top hold cells, other class             427 (of 400)     132 (of 400)
   Top hold cells, scan shift              not kept         61 (of 400)
   Partition hold cells, other and scan    116, 117         116, 117
   Flat setup at SS (func, bist)           +11.6 ps         +11.6 ps
   Flat hold at FF, SS                     +5.9, +13.6 ps   +5.9, +11.9 ps
   Power at full load, in idle             98.870, 8.115    98.820, 8.061 mW
   Skew at SS, FF                          93.8, 60.6 ps    95.2, 60.3 ps
   Insertion at SS                         237.5-367.1 ps   236.9-367.8 ps
   Exchange input margin at FF             +2.5 ps          +3.3 ps
   Reset input margin at FF                +6.1 ps          +8.1 ps
   ======================================  ===============  ===============

``make hold-budget``, ``make earliest-arrivals`` and ``make targets`` passed
on the rebuilt layouts. The write-back registers' arrival at SS moved from
371.5 to 376.9 ps on average, inside the range of the other gated groups.

4 The layout timer's term, tried again
======================================

The pending row ``layout-timer-joint-inputs`` was tried again on the
rebuilt layouts, with the layout tool of the same version. With the timer
hooks, ``make setup-flat-alone`` passed (72,080 endpoints within 1.0 ps,
worst -0.09 ps). The flat session without them read::

   setup flat against alone  FAIL  worst -26.53 ps at u_lane_pair_2/g_lane[1].u_mac.imag_s5[31]$_DFF_P_/D, tolerance 1.0 ps

The term is still in the tool, and the row stays.
