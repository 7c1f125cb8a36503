=========================================
Complex Vector Engine Integration Notes
=========================================

1 Block
=======

``vector_engine`` is a hard macro for the modem baseband, which places two of
them side by side. It holds eight hardened ``lane_pair`` partitions and 32
SRAM macros of the ASAP7 kit, routes signals on M1 to M7 and carries its
supply on M8 and M9. The die is 473.904 um wide and 258.930 um tall. The
east edge abuts the second engine and has no pins. Ports, links and
registers are given in the Interface Specification, and the test ports in
the BIST and Scan Port Description.

2 Hand-off views
================

``make eco-dspsf-handoff`` writes every view of release 1.3 from the routed
databases of both levels and collects them in ``build/handoff_eco_dspsf/``,
and ``make handoff`` does the same for release 1.2 in ``build/handoff/``.
Release 1.3 is the 1.2 layout with a change in the top's metal layers alone
(section 2.5), so its partition files equal those of 1.2. Release 1.2 lays both
levels out again from the source with the block length check of 1.1, on the
released floorplan, so the outlines, pins, ports, supply straps and scan
chains are those of 1.0 and 1.1, while placement, clock trees, netlists,
parasitics, GDS and timing views are new. Both levels hold groups of spare
cells for metal-only changes (Complex Vector Engine Specification, section
5.8), which have no ports and take no part in the views' arcs. None of the
views is kept in the repository. ``MANIFEST`` gives the SHA-256 sum and
contents of every file, and ``SHA256SUMS`` holds the same sums in the form that ``sha256sum -c``
reads. The modes are ``func``, ``bist``, ``shift`` and ``capture``, where
capture runs on the shift clocks with ``scan_en`` held at 0, and the
corners are SS, TT and FF.

2.1 Files
---------

The files of the folder are listed below.

=====================================  ==============================================  ===========
File                                   Contents                                        Make target
=====================================  ==============================================  ===========
``lane_pair.lef``                      partition abstract, pins on the south edge,     ``handoff``
                                       M1 to M6 closed, supply pins on the M6 straps
``lane_pair_<mode>_<corner>.lib``      partition timing view of one mode and corner    ``handoff``
``lane_pair_<mode>.sdc``               partition constraints and port budgets of one   ``handoff``
                                       mode, resolved at SS in the view session
``lane_pair_<mode>_<corner>.sdc``      partition constraints and port budgets of one   ``handoff``
                                       mode, resolved at one corner
``lane_pair.gds``                      routed partition with the kit's cells           ``handoff``
``lane_pair.v``                        routed partition netlist with scan              ``handoff``
``lane_pair.spef``                     partition parasitics for SS, TT and FF          ``handoff``
``lane_pair.chains``                   partition scan chains in shift order            ``handoff``
``vector_engine.lef``                  top abstract, no pin on the east edge, M1 to    ``handoff``
                                       M9 closed, supply pins on the full M9 straps
``vector_engine_<mode>_<corner>.lib``  top timing view of one mode and corner          ``handoff``
``vector_engine_<mode>_<corner>.sdc``  top constraints of one mode and corner,         ``handoff``
                                       resolved on the flat design
``vector_engine_top.gds``              routed top with ``lane_pair`` left empty        ``handoff``
``vector_engine.gds``                  flat stream, ``lane_pair`` drawn in its cell    ``handoff``
``vector_engine.v``                    routed top netlist with scan, partitions as     ``handoff``
                                       cells
``vector_engine_flat.v``               ``lane_pair.v`` followed by                     ``handoff``
                                       ``vector_engine.v``
``vector_engine.spef``                 parasitics of the top's own nets for SS, TT     ``handoff``
                                       and FF
``vector_engine.chains``               top scan chains in shift order                  ``handoff``
``test.rst``                           BIST and Scan Port Description                  ``handoff``
=====================================  ==============================================  ===========

Each level has one SPEF for all three corners, because the ASAP7 kit has one
RC rule set. Flat timing reads ``vector_engine.spef`` for the top and
``lane_pair.spef`` once for each of the eight instances. The kit has no
layout for the SRAM macros, so their cells are empty in every stream.
``make handoff`` also checks both abstracts for their pin edges, closed
layers and supply straps, and stops where one fails.

2.2 Timing views
----------------

Each Liberty view holds one mode and one corner, written in a session of its
own from the routed database and its parasitics. The session reads the
mode's constraints without their driving cells, because the timer counts a
port's driver into every arc. The top's views time the partitions by the
partition's views of the same mode and corner.

The timing model gave port checks below the timer's own checks in the same
session, by up to 19 ps at the partition's exchange inputs. Every port check
of both levels is therefore timed again in the view's session at data slews
of 20, 80 and 160 ps, and a table that lies below the timer is raised to it.
The top's clock-to-output tables are kept as the model wrote them, because
in a shell they read within 3 ps of the flat design.

Each partition output is driven by a port buffer whose output wire climbs
through four vias to the M5 pin, with 96 to 294 ohms between the buffer and
the pin. The model folds this wire into the output arcs, which it times at
lumped loads. The delay calculator takes the drive resistance of a pin as
ln 2 times the slope of its delay table, and that slope held only about a
quarter of the wire's resistance. On the long exchange nets the top's wire
behind a view therefore read its far-end slew 6 to 8 ps low, and its first
cell switched up to 5.7 ps early. A Liberty view cannot place the wire in
series with the top's net, so the partition's clock-to-output tables bound
it from both sides instead, as listed below.

=================  ======================================================
Table              Value at a load C
=================  ======================================================
Late delay         arrival at the output's driver with C lumped on the
                   driver's pin, plus R C / ln 2 for the wire's
                   resistance R, which places the whole wire in the drive
                   resistance
Early delay        arrival at the output's driver with C lumped on the
                   driver's pin, as if the wire had no resistance
Transition         the driver's own transition at C
=================  ======================================================

The arrivals count from an ideal clock edge. The other rows of a delay table
keep the model's distance from the ideal clock's row, and each delay table
takes the load points of its transition table. The view script writes the
layout's own views and the hand-off views alike, so the layout of the top,
its sign-off and the hand-off read the same arcs, and the hand-off takes the
views as written. The bound costs margin on the arcs behind the outputs. At
the first cell behind a partition output of the 1.3 top, at SS and FF, the
late arrival lies a median of 1 to 2 ps after the flat design's and at most
10 ps, and the early arrival a median of 1 to 2 ps before it and at most
8 ps.

``rst_n`` and ``ring_rst_n`` enter two-flop synchronizers and are bounded by
a path delay of one core period that ignores clock latency. The model checks
them against the clock with the engine's tree inside, which would credit
them with the tree's latency (302 ps at SS). Their setup checks in the top's
views are raised to the bound's own demand, the path to the synchronizer and
its setup time, and take the same value at every clock slew. A chip that
bounds the two pins by a path delay, as the engine's constraints do, reads
the flat slack from the view. A chip that times them against the clock loses
the latency as margin.

The SRAM macros have a typical view only, which stands in at every corner,
so SS and FF arcs through a macro are estimates. The top's timing model
leaves out path exceptions given with ``-to``, which the constraints use only
for the crossings between ``clk`` and ``ring_clk`` inside the engine.

2.3 Constraints
---------------

The source constraints place their port delays at the register nearest the
mean clock arrival, through the port budget procedure that the sign-off
command installs. The hand-off constraints are the files as the timer
resolved them, so they name the reference register and need no procedure.

``lane_pair_<mode>_<corner>.sdc`` is resolved in a session of the routed
partition that loads that corner alone, as sign-off times one corner at a
time. The port delays are the budgets of the source constraints and do not
change with the corner, but each corner has its own mean clock arrival, so
the reference register can differ. On the partition of release 1.0, SS, TT
and FF each take a different register. ``lane_pair_<mode>.sdc`` is the file
that the SS view session writes, and it equals ``lane_pair_<mode>_SS.sdc``
apart from comments. The partition's port budgets are derived in the
Specification, section 6, and ``make handoff`` checks the budget table there
against all sixteen files, which must give every port the same delays.

``vector_engine_<mode>_<corner>.sdc`` is resolved in a flat session of its
corner, because sign-off times the top flat, one corner at a time, and finds
its reference register inside a partition. With the partitions as views, the
reference would move to a top register 13.7 ps later at SS, and every port
budget with it. Sign-off also takes another register at FF than at SS, so
each corner has its own file. The files must be read with
``vector_engine_flat.v``, or with both netlists, and both SPEFs.

2.4 Accuracy
------------

``make handoff-compare`` times the top in every mode at SS, TT and FF in
three ways and compares the results. The top is timed flat as sign-off does,
with the partition's views in place of its netlist, and as the top's own view
in a shell of one instance. A view may read at most 3 ps more slack than the
flat design on any port or partition path, because a view drives the top's
net as a lumped load where the flat design drives its resistance. The flat
design is also timed with the top's hand-off constraints, which may read at
most 1 ps more slack at any port than the source constraints. At SS and FF
the flat sessions must also repeat, to 0.1 ps, the worst slacks of the flat
timing that ``make targets`` gives on the same databases, which must have
run first. That flat timing covers SS and FF alone, so the flat sessions at
TT have no such cross-check. The figures of the last comparison are recorded
in the run record Accuracy of the Hand-off Views.

2.5 Masks of release 1.3
------------------------

Release 1.3 changes the top's metal layers alone. The partition's stream and
every layer of it, the base layers, M1, V7, M8, V8 and M9 of the top, its
pins and its outline are those of 1.2, and the change's wiring lies on V1
and M2 to M7. ``mask_changes.txt`` in the hand-off folder gives the layer
comparison of the two flat streams, which ``make eco-dspsf-gds-compare``
writes and which fails on a change outside those layers. The layers that
differ are V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7, twelve masks
(run R23).

3 Outline and abutment
======================

3.1 Pins
--------

The partitions stand in two rows of four, with the spine of top cells
between them (Specification, section 5). Every signal pin lies on the west,
north or south edge. The pins of the layout of run R12 are listed below by
edge.

=====  ====================================================  ====  ======  ======================================
Edge   Ports                                                 Pins  Layers  Stretch
=====  ====================================================  ====  ======  ======================================
West   ``op_*``, ``ring_clk``, ``ring_rst_n``, ``ring_in``   116   M4, M6  y = 97.8 to 161.2 um, beside the spine
       and ``ring_out``
North  ``smp_*`` and ``res_*``                               260   M7      x = 222.5 to 278.9 um
South  ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,       236   M7      x = 3.5 to 471.8 um
       ``scan_in`` and ``scan_out``
East   none                                                  0
=====  ====================================================  ====  ======  ======================================

3.2 East edge
-------------

The east edge abuts the second engine. The floorplan stage places no pin on
it and stops with an error if one lands there. What reaches this edge is
listed below, from the floorplan and the abstract.

=====================================  ================================================================
Item                                   At the east edge (x = 473.904 um)
=====================================  ================================================================
Signal pins                            none
``u_lane_pair_3``, ``u_lane_pair_7``   end at x = 473.742 um, 0.162 um inside the edge
Spine cell rows, y = 97.74 to          run to the edge, where their M1 and M2 rails are VDD and VSS pin
161.19 um                              shapes, 118 of each net on each layer
M8 straps                              run to the edge, where they are pin shapes, 12 of each net
M7 and M9 straps                       end inside, the last at x = 467.47 um (M7) and 472.40 um (M9)
Routing obstruction                    M1 to M9 over the whole die
=====================================  ================================================================

The second engine must meet this edge with a side that has no signal pin and
no shape of the other net where a rail or an M8 strap ends. A second copy of
this macro does both when it is placed MY with its east edge against
this one, because a mirror about the y axis keeps each rail and M8 strap at
its height, so VDD meets VDD and VSS meets VSS. The chip reaches the engine
from the west, north and south edges only, and routes nothing over it.

4 Clocks
========

4.1 Clock pins
--------------

The engine has two clocks, which are asynchronous to each other. They are
listed below.

============  ===================================  ======================================
Clock         Pin                                  Period
============  ===================================  ======================================
``clk``       south edge, M7, x = 236.944 um       1.176 ns (850 MHz) in func and bist,
                                                   10 ns in shift
``ring_clk``  west edge, M4                        10 ns (100 MHz) in all modes
============  ===================================  ======================================

``clk`` enters at the middle of the south edge and is carried on M7 over the
south row to the spine centre. Both clocks are timed with 35 ps of setup and
8 ps of hold uncertainty. The constraints drive each input, the clocks and
resets included, from a ``BUFx4_ASAP7_75t_R``, and load each output with
10 fF.

In scan shift both clocks run at 100 MHz. ``scan_en`` opens every clock gate
and ``test_mode`` routes the macros' read data from their bypass registers.

4.2 Clock arrival at the port registers
---------------------------------------

The port budgets of the Interface Specification, section 1, count from the
mean clock arrival at the engine's port registers, not from the clock pins.
This holds for the links, the ring and the scan ports. The sign-off clocks
check also holds each port register within 5% of the period of that mean,
which is 58.8 ps at 1.176 ns. The arrivals measured on the routed top of
release 1.2 in the sign-off run of run R19 are listed below.

============  ==============  ======  ======  ======  ===============================
Clock         Port registers  SS      TT      FF      Largest distance from the mean
============  ==============  ======  ======  ======  ===============================
``clk``       1,259           328 ps  248 ps  206 ps  8.2 ps at SS
``ring_clk``  54              114 ps  88 ps   74 ps   3.8 ps at FF
============  ==============  ======  ======  ======  ===============================

The plan put the ``clk`` arrival at about 450 ps (Specification, section 6.3),
and the tree as built arrives earlier. Across both levels the tree has 241 to
352 ps of insertion and 74.4 ps of skew at SS (flat timing of run R19).

The chip's clock distribution must clock the registers of the control DSP
and the sample memory that face these links at the same time as the
engine's port registers. The engine's ``clk`` pin is therefore balanced as a
sink with the insertion of the table at each corner, and ``ring_clk`` in the
same way for the neighbours on the ring. Any difference between the two
arrivals comes out of the 590 ps or 470 ps that the outside has. Measured
from the ``clk`` pin instead, the budgets would leave too little for
``op_ready`` and would need hold delay on every input (Design Review,
finding S4).

The Liberty views give the setup, hold and output arcs of each port against
the ``clk`` or ``ring_clk`` pin, with the engine's tree inside them, so
chip-level timing with these views sees the arrival as built.

5 Resets
========

5.1 Reset pins
--------------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low and asynchronous at the pins, and each passes a
two-flop synchronizer in its own domain. ``ring_rst_n`` also passes one on
``clk``, which holds the core ends of the ring handshakes in reset while the
pin is low. The flip-flops behind them have a synchronous reset or none, so a
reset takes effect only on clock edges. The pins are listed below.

================  ============  ==============  =====================  ================================
Pin               Domain        Pin place       Synchronizer           Held low for at least
================  ============  ==============  =====================  ================================
``rst_n``         ``clk``       south edge, M7  ``u_core_reset_sync``  4 ``clk`` cycles, clock running
``ring_rst_n``    ``ring_clk``  west edge, M4   ``u_ring_reset_sync``  4 ``ring_clk`` cycles, clock
                  and ``clk``                   and                    running
                                                ``u_ring_pin_sync``
================  ============  ==============  =====================  ================================

Inside the engine each pin is timed only to its synchronizers, within one
``clk`` period of the pin and with no hold check. The chip therefore needs no
timed relation between a reset edge and either clock.

5.2 Power-on
------------

At power-on both clocks must run while both resets are low. The resets may
be released in either order, and the testbench releases ``ring_rst_n``
first. ``op_ready`` rises once both domains are out of reset and the
configuration shadows hold the reset values of the ring registers, and the
first operation can be accepted in that cycle. A STATUS read that shows
``core_ready`` and ``cfg_synced`` confirms this state over the ring
(Interface Specification, section 4.2).

The ring domain leaves reset two ``ring_clk`` edges after ``ring_rst_n``
rises, and the bytes on ``ring_in`` before then are ignored. The ring master
must start its first frame after that. In run R12 the testbench started a
STATUS read in the first cycle after the release, and the engine dropped it.

5.3 One reset alone
-------------------

A core reset alone may be applied at any time, in mid-traffic too. While it
lasts ``op_ready``, ``smp_ready`` and ``res_valid`` are low. Operations
already accepted are lost with their remaining sample and result beats, so
the control DSP and the sample memory must start their streams afresh
(Interface Specification, section 2.4). A running memory test is aborted.
The ring registers keep their values and are copied again into the core
shadows before ``op_ready`` rises. The ring domain launches that copy, so
``ring_clk`` must run and ``ring_rst_n`` must be high for ``op_ready`` to rise
again, within the bound of the Interface Specification, section 2.4.

A ring reset alone returns the ring registers to their reset values, so all
configuration written over the ring must be written again. The defaults
reach the core shadows with the next transfer, in the same order as a ring
write. The links keep running and a memory test continues. While the ring
domain is in reset, ``ring_out`` sends idle bytes (0x00) and ``ring_in`` is
ignored, so a frame that passes through the engine then is lost and must be
sent again. STATUS, ``BIST_FAILMAP`` and ``BIST_CYCLES`` read 0 until the
next status transfer.

Both cases passed in the testbench run ``test=resets`` of run R12, which
applies each reset alone in mid-traffic and makes an access in the first
cycle after each. The four-state reset simulation ``make reset-xcheck``
passed as well (Design Review, finding R2).

6 Configuration ring
====================

The engine is one node of the 8-bit register ring. A frame reaches it with a
hop count of 0, and it forwards every other frame with the hop count lowered
by one, so its position in the chain sets its address. Every byte passes
through one ``ring_clk`` register.

7 Power
=======

7.1 Straps
----------

Supply enters from bumps on M9. The top grid runs M8 and M9 over the whole
die and drops through M7 straps onto the partitions' M6 supply pins and the
spine's rails. Each layer carries its VDD and VSS straps in pairs. The straps
of the layout of run R12 are listed below, with positions measured from the
lower left corner of the die to the centre of each strap, in um.

=====  ==========  =====  ===========  ==========  =========  =========  ==============  ===========
Layer  Direction   Width  Gap in pair  Pair pitch  First VSS  First VDD  Straps per net  Extent
=====  ==========  =====  ===========  ==========  =========  =========  ==============  ===========
M7     vertical    0.544  0.256        10.8        x = 2.0    x = 2.8    44              full height
M8     horizontal  1.6    1.6          10.8        y = 4.0    y = 7.2    24              full width
M9     vertical    1.6    1.6          10.8        x = 4.0    x = 7.2    44              full height
=====  ==========  =====  ===========  ==========  =========  =========  ==============  ===========

The last M8 pair lies at y = 252.4 and 255.6 um, and the last M9 pair at
x = 468.4 and 471.6 um. The abstract carries each M9 strap over its whole
length as a supply pin, for the bumps. It shows M8 and the spine's rails only
where they meet the west and east edges, and M7 only where it meets the
north and south edges.

7.2 Bump model
--------------

The static drop is analysed from bumps modelled as listed below. Each supply
has a separate square grid, with VSS offset from VDD by half a pitch in x and
y. A pad feeds each M9 strap of its net that passes under it, at points
2 um apart along the strap, instead of at one point in its middle.

=====================================  ================  ================
Item                                   VDD               VSS
=====================================  ================  ================
Bump pitch                             50 um             50 um
Centre of the first bump (x, y)        12.5, 12.5 um     37.5, 37.5 um
Pad                                    16 x 16 um        16 x 16 um
Pads over the die                      50 (10 x 5)       45 (9 x 5)
Feed points on M9                      600               520
Supply                                 0.63 V            0 V
=====================================  ================  ================

A 16 um pad covers at least one M9 strap of its net wherever it lies,
because the straps of a net repeat every 10.8 um, and the power grid stage
stops with an error for a pad that covers none. One feed point at the middle
of each bump would drop 2.7% at the plan's 1.6 W/mm\ :sup:`2`, above the
top's share (Design Review, finding R11). The spread points are therefore
part of the figure below.

7.3 Static drop
---------------

The limit of 3% per rail is shared as 0.5% inside a partition and 2.5% at the
top, because the drops of the two levels add. The drop is analysed at SS
from ideal sources, at the feed points for the top and at the 17 M6 supply
pin shapes of each net for the partition. The top takes each partition at
the 14.46 mW of the partition's sign-off run and the top's cells on the
workload window, 124.7 mW in all. The macros have no power model, so the
partition takes 2.0 mW for each 256x32 macro and 2.5 mW for each 64x64
macro, and the figures are estimates. The results of the sign-off runs of
run R12 are listed below.

=====  =====================================  =====================  =============
Rail   Top, share 2.5%                        Partition, share 0.5%  Sum, limit 3%
=====  =====================================  =====================  =============
VDD    1.55% (9.75 mV, in ``u_lane_pair_2``)  0.449% (2.83 mV)       2.00%
VSS    1.65% (10.4 mV, in ``u_lane_pair_7``)  0.443% (2.79 mV)       2.09%
=====  =====================================  =====================  =============

The figures start at ideal sources on M9, so the bumps, the package and the
chip's supply network are not in them. The chip's bump map must give each
rail at least the density of this model over the engine. A map with a
wider pitch, smaller pads or other positions must be analysed again, and
this applies to a mirrored second copy, whose straps meet the chip's bump
grid at other positions. The bump pitch, pad and offset are settings of the
top's power grid stage, and ``make power-sources`` writes the feed points
that sign-off reads.

8 Test
======

The engine's 116 scan chains, their lengths and the memory test are given in
the BIST and Scan Port Description. The memory test is started and read over
the ring and needs no other port. In functional use ``scan_en`` and
``test_mode`` must be held at 0, which is how the constraints time the func
and bist modes.
