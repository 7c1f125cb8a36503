==============================================
R29: Clock skew behind the top's clock gates
==============================================

Run R27 measured 90.4 ps of skew across both levels at SS, against 76.7 ps
in the baseline R26, after the top gained the clock gates of the Complex
Vector Engine Specification, section 6.5. This run reads where that skew
comes from on the R27 layouts, tries one change to the top's clock tree
stage and makes one to the partition's. The top was laid out again from its
clock tree stage at 6 threads, with the R27 partition and the R27 top up to
placement, and ``make targets-flat`` and ``make targets-idle-power`` ran on
the result. The partition was laid out again from its own clock tree stage,
also at 6 threads. Runs at 6 threads differ slightly from those at 8.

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

The partition alone, read on its own extracted wires, spreads 81.7 ps at SS
in R27 against 64.5 ps in R26 (section 3), so the whole rise from R26 lies
in the partition's layout.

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

3 The partition's spread in R26 and R27
=======================================

The partition was timed alone on its final database and extracted wires,
with only the clock defined at ``clk`` and the tree propagated, for R26
(the 1.4 sources on the 1.2 settings) and R27 alike. Its clock tree stage
was read the same way on the placement estimate. Figures are in ps,
arrivals are late ones, and the mean is that of the 4,578 registers without the macros.

.. table:: Partition clock spread alone, R26 against R27

   ==================================  =============  =============  =============
   Figure                              R26            R27            R27, CTS stage
   ==================================  =============  =============  =============
   Spread, SS                          64.5           81.7           81.2
   Macro lead on the mean, SS          38.3 - 41.9    34.4 - 51.9    36.0 - 51.9
   Late ACS groups after the mean, SS  17.8 - 22.5    16.0 - 29.8    14.0 - 29.3
   Other registers on the mean, SS     -15.2 - +5.9   -13.2 - +5.3   -13.6 - +5.8
   Spread, FF                          38.7           50.6
   Macro lead on the mean, FF          23.1 - 25.1    22.8 - 32.4
   Late ACS groups after the mean, FF  10.2 - 13.7    9.4 - 18.1
   ==================================  =============  =============  =============

The whole rise is present at the clock tree stage, on the placement
estimate, and routing with the post-route stage adds 0.5 ps in R27 and
1.9 ps in R26. The post-route changes between the runs (hold repair moved
from global routing to the post-route stage at a 5 ps margin, and leakage
recovery that also swaps flip-flops after the tree) therefore do not raise
the skew, and neither does a trim made on the estimate and missed after
routing. The clock tree stage and its settings are the same in both runs.
What differs is its input. The synthesized netlist has 23,541 cells against
23,715, after the partition's constraints (a synthesis input) gained the
exchange hold budgets and the ``ctl_part_id`` bound, and the scan chains
now keep each clock net's flops together, so the placement and the
builder's tree differ. Two steps of the stage then landed outside
their aim on the new tree:

* The macro buffer trim moves a macro clock 15 to 20 ps per buffer size,
  while its window is 8 ps wide. In R27 the survivor macros stepped
  between 34.4 and 54.6 ps of lead for three passes, and the third pass
  swapped a size without measuring it, leaving 54.5 ps (clock tree log).
  In R26 the same loop happened to settle at 42.6 to 44.9 ps.
* The builder left the gate of ACS group 4 (``shadow_first``) 17 ps behind
  the gates of groups 1, 5 and 6 (134.9 against 117.6 ps), so the one
  buffer behind it placed that group 14 ps after the other late groups.
  In R26 the four gates lay within 1.3 ps.

::

   clock tree: u_survivor_store.g_macro\[0\].u_store.u_macro leads by 49.4 ps, buffer set to BUFx6f_ASAP7_75t_SL
   clock tree: u_survivor_store.g_macro\[0\].u_store.u_macro leads by 54.6 ps, buffer set to BUFx4_ASAP7_75t_SL
   clock tree: u_survivor_store.g_macro\[0\].u_store.u_macro leads by 34.4 ps, buffer set to BUFx6f_ASAP7_75t_SL
   clock tree: u_survivor_store.g_macro\[0\].u_store.u_macro/clk at 146.5 ps, 54.5 ps ahead of the registers

4 Fix in the partition's clock tree stage
=========================================

The stage now measures each macro buffer that lies outside the window at
every trim size and keeps the one whose lead comes nearest 40 ps, in two
rounds because buffers on one tap load each other. Each late ACS group's
buffer takes the tree buffer size that lands the group nearest the earliest
late group, so the groups stay one buffer late and together. The 40 ps
lead, the window and the late groups are as before. The partition was laid
out again from its clock tree stage at 6 threads, with the R27 placement.

::

   clock tree: ACS group 4 at 224.1 ps, buffer set to BUFx6f_ASAP7_75t_SL, now 209.4 ps against 210.5 ps
   clock tree: u_survivor_store.g_macro\[0\].u_store.u_macro led by 49.3 ps, buffer set to BUFx4_ASAP7_75t_SL, now 34.4 ps
   clock tree: u_survivor_store.g_macro\[1\].u_store.u_macro led by 45.2 ps, buffer set to BUFx8_ASAP7_75t_SL, now 45.2 ps

The stage's own log now reads macro leads of 34.3 to 45.0 ps, against 37.7
to 54.5 ps before. One trim size still moves a macro more than the window,
so a lead within it is not always reachable. The least lead fell to 33.1 ps
after routing, and hold repair covers the macro inputs that this leaves
short, as the Complex Vector Engine Specification, section 6.4, provides.

.. table:: Partition alone, R26, R27 and the fix

   ==================================  =============  =============  =============
   Figure                              R26            R27            Fix
   ==================================  =============  =============  =============
   Spread, SS                          64.5           81.7           64.5
   Macro lead on the mean, SS          38.3 - 41.9    34.4 - 51.9    33.1 - 44.3
   Late ACS groups after the mean, SS  17.8 - 22.5    16.0 - 29.8    13.4 - 20.2
   Spread, FF                          38.7           50.6           39.6
   Macro lead on the mean, FF          23.1 - 25.1    22.8 - 32.4    22.0 - 26.3
   Late ACS groups after the mean, FF  10.2 - 13.7    9.4 - 18.1     7.6 - 13.3
   Post-route stage setup, hold        -4.1, +10.9    +1.0, +5.9     +1.2, +6.1
   Sign-off setup, hold                not run        +19.0, +5.5    +13.6, +5.9
   ==================================  =============  =============  =============

Every check of the sign-off command's timing group passed on the fixed
partition, the clock checks among them (slack 54 of 54 items, clocks 15 of
15), with no other group run. Setup at SS fell from +19.0
to +13.6 ps, on an exchange input into an ACS register that is not late::

   0.0136  pm_in_b[7] (input port clocked by clk) -> u_acs_array.old_last[28][10]

Hold at FF reads +5.9 ps on an ``old_last`` scan hop, as in R27. The
post-route stage added 55 cells, against 41 in R27.

5 Not run
=========

The top was not laid out again on the fixed partition, so the skew across
both levels, flat timing, the earliest input changes against the port
budgets and the power figures were not measured with it. With the pins'
4.6 ps of R27 the fix would read about 69 ps at SS, which is an estimate.
The hold buffer breakdown and the hand-off comparison were not run either.
The trial of section 2 was not run again on the fixed partition.

6 Outcome
=========

The fixed stage went into the candidate of run R31, built from a clean
clone at 8 threads with the leakage recovery at 15 ps. Across both levels
the skew at SS fell to 77.5 ps and at FF to 47.4 ps, but busy power rose to
99.42 mW, over the 99.0 mW target, and flat setup at SS fell to +1.1 ps.
The same sources with the stage as before read 93.8 ps, 98.87 mW and
+11.6 ps (trial of run R32's design files). The macro lead's overshoot and
the late ACS group had served the paths around them as useful skew, which
the repair and the recovery then spent. The stage is back as it was
(0bdd32e), and the skew of 93.8 ps meets its limit of 100 ps with the cause
recorded here.
