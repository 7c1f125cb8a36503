==============================================
R29: Clock skew behind the top's clock gates
==============================================

Run R27 measured 90.4 ps of skew across both levels at SS, against 76.7 ps
in the baseline R26, after the top gained the clock gates of doc/plan.rst,
section 6.5. This run reads where that skew comes from on the R27 layouts
and tries one change to the top's clock tree stage. The top was laid out
again from its clock tree stage at 6 threads, with the R27 partition and
the R27 top up to placement, and ``make targets-flat`` and
``make targets-idle-power`` ran on the result. Runs at 6 threads differ
slightly from those at 8.

1 Sinks that set the skew
=========================

Both ends of the 90.4 ps lie inside partitions, as the flat clock report of
R27 gives them.

::

   latest arrival       369.6 ps  u_lane_pair_0/u_acs_array.shadow_first[3][11]$_DFF_P_/CLK
   earliest late        279.2 ps  u_lane_pair_7/u_survivor_store.g_macro[0].u_store.u_macro/clk
   skew                  90.4 ps  (late arrivals, limit 100 ps)

The late arrivals read flat on R27 are listed below by group, in ps. The
gated and free registers of the top lie within the partitions' span at both
corners, so neither the gates nor the top's free registers set the figure.

.. table:: Late clock arrivals by group, run R27

   ====================================  ============  =============  =============
   Group                                 Sinks         SS             FF
   ====================================  ============  =============  =============
   Partition clock pins                  8             162.3 - 167.6  103.5 - 111.6
   Partition sinks (all eight)           36,672        279.2 - 369.6  176.4 - 237.3
   Top registers on the free clock       1,668         325.5 - 352.4  203.4 - 222.9
   ``u_vit_gate``                        2,797         329.7 - 345.2  205.2 - 220.7
   ``u_perm_gate``                       2,128         337.9 - 350.3  213.1 - 223.2
   ``u_res_gate``                        648           340.5 - 349.3  217.0 - 224.3
   ``u_wb_gate``                         512           333.4 - 340.7  207.8 - 216.2
   ``u_chip_gate``                       320           323.5 - 343.8  202.0 - 216.3
   ====================================  ============  =============  =============

The four new gates and ``u_perm_gate`` each sit within 18 um of the centre
of their registers, which is also the die's centre, where the tree's
second level stands (237.4, 129.5). Each drives one buffer, behind which 14
to 72 buffers in three or four levels reach its registers. The builder
balanced the gated branches against the free registers by delay ahead of
the gates: their clock pins lie five to nine levels deep, at 179 to 251 ps
at SS, and ``u_wb_gate`` is reached over about 280 um of tree wire. The
balance holds, since every gated group ends within the free registers'
span.

Each partition's own tree spreads its sinks over 85.8 to 85.9 ps at SS and
53.1 ps at FF. In ``u_lane_pair_0`` at SS the macro clock pins lead the
mean sink arrival (170.5 ps after the pin) by up to 54.3 ps, against the
40 ps that the partition's clock tree stage aims at, and the ACS registers
behind the late clock groups trail it by 31.5 ps. The other registers lie
157.0 to 176.2 ps after the pin. The skew across both levels is therefore
the partition's own spread plus the spread of its eight clock pins, 5.3 ps
at SS and 8.1 ps at FF.

R26's 76.7 ps bounds the spread of its partition, the layout of run R23,
from above. R27's partition spreads 85.8 ps, so at least 9.1 ps of the
13.7 ps rise at SS lies in the partition's layout, and at most the pins'
5.3 ps in the top. The pins of R26 were not measured.

2 Trial: a clock tree of the partitions' own
============================================

The one part of the skew that the top's clock tree stage can change is the
spread of the partition clock pins. The builder serves them from uneven
branches of the register tree, whose level-two buffers stand at x = 138 and
314 um, pulled towards the gated groups, while the partition columns lie at
55, 176, 297 and 418 um. The trial kept the builder's tree and then moved
the eight pins onto a tree of their own: a leaf for each column between the
two rows, a buffer for each half of the die and a root at its centre, every
net with two loads placed evenly about its driver. The root was tried on the
clock port and the first two tree levels in four buffer sizes, and kept
where the pins came nearest to the builder's place against the mean top
register arrival (-178.5 ps against -180.5 ps), so that the link budgets
keep their reference.

On the placement estimate the eight pins lay within 0.7 ps of one another,
against 6.9 ps from the builder. Routed and extracted, they spread over
6.4 ps at SS again, although the tree's nets are routed with equal lengths
(72.8 and 73.2 um per leaf, 124.3 and 122.3 um per half). The left half
arrives about 5 ps after the right. The root's load on the clock port also
moved the top registers 8 to 10 ps later.

.. table:: R27 against the trial, flat timing unless noted

   ==========================================  =================  =================
   Figure                                      R27                Trial
   ==========================================  =================  =================
   Skew, SS                                    90.4 ps            92.4 ps
   Insertion, SS                               242.8 - 369.6 ps   245.4 - 374.8 ps
   Skew, FF                                    60.9 ps            58.4 ps
   Insertion, FF                               153.8 - 237.3 ps   158.1 - 240.3 ps
   Partition clock pins, SS                    162.3 - 167.6 ps   166.4 - 172.8 ps
   Partition clock pins, FF                    103.5 - 111.6 ps   109.4 - 114.7 ps
   Flat setup, SS (func, bist)                 +4.0 ps            +4.0 ps
   Flat hold, FF (every mode)                  +5.9 ps            +5.9 ps
   Top cells, buffers (final netlist)          40,307, 5,093      40,288, 5,074
   Cells added by the top's post-route repair  255                215
   Standard-cell power, busy and idle          98.150, 7.526 mW   98.220, 7.558 mW
   ==========================================  =================  =================

The trial gained 2.5 ps at FF and lost 2.0 ps at SS, so the change was not
kept. A tree of the partitions' own needs the same layers and vias on its
mirrored nets before it can pay, and it can remove at most the pins' share
of the skew.

3 Where the skew can be reduced
===============================

The rest of the skew lies in the partition's clock tree stage, which was
not changed here. Its early macro clocks and its late ACS groups are both
made on purpose, for macro hold and for the exchange inputs' setup, and the
first overshoots its aim by up to 14 ps at SS in R27.

4 Not run
=========

The hold buffer breakdown, the earliest input arrivals against their
budgets, the hand-off comparison and the sign-off command were not run on
the trial. The build folder was returned to the R27 layouts afterwards.
