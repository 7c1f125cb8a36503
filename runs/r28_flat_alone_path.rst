===============================================================
R28: A MAC lane path read flat against the partition alone
===============================================================

Run R27 read flat setup at SS (func) at +4.0 ps on
``u_lane_pair_0/g_lane[0].u_mac.qi_low_s4[8]`` to ``imag_s5[31]``, a path
that the partition alone read about 20 ps better on the same netlist and
parasitics. The path was timed on R27's layouts (design files of 2fcbc54,
scripts of 5a1b774) in sessions of the layout tool at SS in func, once
through the flat loader (``scripts/flat_design.tcl``) and once as
``scripts/worst_paths.tcl`` loads the partition alone, and compared arc by
arc. OpenSTA timed the same two designs as a third reading.

Comparison
==========

Both sessions read the same 17 Liberty files in the same order, and every
instance on the path is bound to the same cell of the same library. No cell
name is defined twice among them, and the macro derate of the constraints
(``*/fakeregfile_64x64``, ``*/fakeram7_256x32``) matches the two macros
alone, so every arc of the path takes the 5% derate in both. Every net of
the path is annotated, with the same total and effective load and the same
wire delay, and the data arcs' input slews agree to 0.01 ps up to the first
of the two adders. The clock reaches the partition's root with a slew 2 ps
slower flat, on the clock path that launch and capture share. The sessions
differ in two full adders only, ``_38927_`` (A to CON) and ``_38937_`` (CI
to CON), which take the same input slew and load in both and are 20.5 ps
slower flat:

::

   partition alone
            82.86    0.15 1073.56 ^ _38927_/A (FAx1_ASAP7_75t_SL)
     1.48   54.59   25.44 1099.01 v _38927_/CON (FAx1_ASAP7_75t_SL)
            54.60    0.06 1099.07 v _38937_/CI (FAx1_ASAP7_75t_L)
     1.46   75.82   43.87 1142.94 ^ _38937_/CON (FAx1_ASAP7_75t_L)
   flat
            82.86    0.15 1220.41 ^ u_lane_pair_0/_38927_/A (FAx1_ASAP7_75t_SL)
     1.48   56.78   35.12 1255.53 v u_lane_pair_0/_38927_/CON (FAx1_ASAP7_75t_SL)
            56.78    0.06 1255.59 v u_lane_pair_0/_38937_/CI (FAx1_ASAP7_75t_L)
     1.46   76.02   54.66 1310.26 ^ u_lane_pair_0/_38937_/CON (FAx1_ASAP7_75t_L)

The delay calculation of both arcs reads the same table value in both
sessions (24.23 ps at ``_38927_``), and the flat session adds 9.22 ps to it,
which the late derate takes to 35.12 ps. The added delay is the layout
timer's term for inputs of a gate that switch together, which is on by
default (tools/README.rst, section 4, gives the tool's own lines). Its help
applies it to inputs that carry one signal, but the three inputs of each
adder lie on three different nets (``_19027_``, ``_18961_`` and ``_19036_``
at ``_38927_``). With the term off, the path reads +24.83 ps in all eight
instances and in the partition alone.

Cause
=====

The term is chosen by the hierarchical instance name, not by the design.
With the clock arrivals, slews and windows of the path shifted by only a few
ps between instances, the same path reads as listed below in one flat
session, before and after the term is turned off.

.. table:: MAC lane path by instance, flat at SS, func (ps)

   =============  ==========  ========  =============
   Instance       Term on     Term off  OpenSTA, flat
   =============  ==========  ========  =============
   u_lane_pair_0  +3.99       +24.83    +24.88
   u_lane_pair_3  +14.18      +24.83    +24.88
   u_lane_pair_5  +14.18      +24.83    +24.88
   other five     +24.83      +24.83    +24.88
   =============  ==========  ========  =============

The pattern stays the same without any parasitics, and when the top's
generated net and instance names are renamed. It stays with the name
``u_lane_pair_0`` when that instance's 56 port connections are swapped with
those of ``u_lane_pair_1``, when the two blocks change places in the
netlist, and when the two names are swapped. The smallest case is the
partition alone, with its own constraints and SPEF, under a wrapper that
holds one instance of it, whose name alone changes:

.. table:: Partition alone under a one-instance wrapper, same path (ps)

   ==================  ===========  ============
   Instance name       Term on      Term off
   ==================  ===========  ============
   (no wrapper)        +24.83       +24.83
   ``u_lane_pair_0``   +3.99        +24.83
   ``u_lane_pair_1``   +24.83       +24.83
   ``u_lane_pair_3``   +14.18       +24.83
   ``u_part``          +14.18       +24.83
   ==================  ===========  ============

The fault lies in the layout tool's timer, not in the project's files.
Sign-off's timer has no such term: OpenSTA reads the path at +24.88 ps in
the partition alone and in every flat instance. In the partition alone the
term still moves 1,558 of the 2,712 flip-flop endpoints that were sampled,
by up to 17.6 ps, and each flat instance moves about 45 endpoints more that
the partition alone leaves.

Fix
===

The own timing sessions turn the term off. ``tools/timing_hooks.tcl``
holds the setting, ``TIMING_HOOKS`` in tools/tools.mk names it, and the
shared flat loader, the worst paths of each level and the partition's
session of ``hold-flat-alone`` source it. A session stops where the variable
is not set, and ``targets-fail-tests`` shows that (``flat_no_timing_hooks``).
Flat timing now links through the shared loader too. The layout stages keep
the timer's default. With the term off, 12,716 register-to-register
endpoints of the partitions within 200 ps of a miss read flat within 0.34 ps
of the partition alone.

.. table:: Figures on the R27 layouts before and after the fix

   ==========================================  ===============  ===============
   Figure                                      R27              R28
   ==========================================  ===============  ===============
   Flat setup, SS, func and BIST               +4.0 ps          +21.5 ps
   Flat worst setup path                       MAC lane,        lane ALU,
                                               u_lane_pair_0    u_lane_pair_3
   Flat hold, SS and FF (every mode)           +21.7, +5.9 ps   +21.7, +5.9 ps
   Skew, insertion at SS                       90.4, 243-370    90.4, 243-370
   Partition alone, worst setup (layout tool)  +0.8 ps          +0.8 ps
   Top alone, worst setup                      +80.8 ps         +81.7 ps
   Earliest input changes at FF, six groups    as R27           unchanged
   Partition hold flat against alone           -0.06 ps         -0.06 ps
   ==========================================  ===============  ===============

The flat worst path is now ``u_lane_pair_3/u_register_bank.operand_b[32]``
to ``g_lane[1].u_alu.result[0]`` at +21.5 ps, and OpenSTA reads the
flat design's worst setup at +21.60 ps.

Stand-in check
==============

``make setup-flat-alone`` (85f07b5, 6a5be71) stands in for the timer until
its term is mended. It reads every register-to-register endpoint of the
partition at SS in func, flat in all eight instances and alone, and fails
where any differs by more than 1 ps. Its first run on R27 failed the other
way, with flat up to 8.71 ps better than alone (``u_lane_pair_1``,
``packed_decisions[31]``), because the top ties each instance's
``ctl_part_id`` pins and flat timing carries those constants through the
logic, while alone the bits are unknown. The partition alone is therefore
timed once for each part number, and each instance is compared with its
own. On R27 it then read 72,080 endpoints with the largest difference at
-0.08 ps. Its fail test runs the flat session without the hooks, and fails
at -20.84 ps on ``u_lane_pair_0``, on the MAC path above. The partition's
own sign-off and views read the part number logic up to 8.7 ps slower than
any tied instance, which is on the safe side.

Leakage recovery
================

The recovery keeps 25 ps, the repair's 15 ps and 10 ps for the flat loss of
the MAC lanes. That loss was this term, which sign-off never read, so
15 ps, the post-route repair's margin, is enough: it already lies past the
10 ps kept at sign-off and the few ps by which the layout tool reads the
exchange ports below sign-off. The recovery's own session keeps the term,
which only makes it read paths slower than the flat check and sign-off do.
The settings of 147b856 take 15 ps.

Not checked
===========

The layout stages, whose repairs and recovery still take the term, were not
run again here, nor was the sign-off command, which does not use these
scripts. The hand-off comparison, the idle power, the views and
``scripts/level_timing.tcl`` took the hooks later (85f07b5, 147b856) and
were run again only in run R31. The sessions ran at 3 threads; the path
read the same at 1.

A trial with the term off in every layout stage of the partition placed it
anew, since the placement is timing-driven, and its exchange outputs then
read -17.8 ps in the layout tool's timer after the post-route repair, where
R27 read +1.0 ps. The stages that place, size and route therefore keep the
default, which only adds delay.
