=========================================
Complex Vector Engine Integration Notes
=========================================

1 Block
=======

``vector_engine`` is a hard macro for the modem baseband, which places two of
them side by side. It holds eight hardened ``lane_pair`` partitions and 32
SRAM macros of the ASAP7 kit, routes signals on M1 to M7 and carries its
supply on M8 and M9. The east edge abuts the second engine and has no pins.
Ports, links and registers are given in the Interface Specification, and the
test ports in the BIST and Scan Port Description.

2 Hand-off views
================

``make handoff`` builds both levels from the repository and collects their
views in ``build/handoff/``. None of them is kept in the repository. The
folder also holds ``MANIFEST``, which gives the SHA-256 sum of every file in
the form that ``sha256sum -c`` reads.

The files of the folder and the make target that writes each are listed
below.

=========================  =============================================  ===============================
File                       Contents                                       Make target
=========================  =============================================  ===============================
``lane_pair.lef``          partition abstract, M1 to M6 closed, supply    ``lane_pair-views``
                           pins on the M6 straps
``lane_pair_SS.lib``,      partition timing view of each corner           ``lane_pair-views``
``lane_pair_TT.lib``,
``lane_pair_FF.lib``
``lane_pair.gds``          routed partition with the kit's cells          ``lane_pair-final``
``lane_pair.v``            routed partition netlist with scan             ``lane_pair-final``
``lane_pair.spef``         partition parasitics                           ``lane_pair-final``
``lane_pair.sdc``          partition constraints and port budgets         committed
``vector_engine.lef``      top abstract, M1 to M9 closed, supply pins     ``vector_engine-handoff-views``
                           on the full M9 straps
``vector_engine_SS.lib``,  top timing view of each corner                 ``vector_engine-handoff-views``
``vector_engine_TT.lib``,
``vector_engine_FF.lib``
``vector_engine_top.gds``  routed top with ``lane_pair`` left empty       ``vector_engine-final``
``vector_engine.gds``      flat stream, ``lane_pair`` drawn in its cell   ``vector_engine-final``
``vector_engine.v``        routed top netlist with scan, partitions as    ``vector_engine-final``
                           cells
``vector_engine.spef``     parasitics of the top's own nets               ``vector_engine-final``
``vector_engine.sdc``      top constraints of the three modes             committed
=========================  =============================================  ===============================

Flat timing reads ``vector_engine.spef`` for the top and ``lane_pair.spef``
once for each of the eight instances. The partition's port budgets are
derived in the Specification, section 6, and stand in ``lane_pair.sdc``. Both
constraint files place their port delays at the mean register clock arrival
through the port budget procedure that the sign-off command installs
(/opt/signoff/sdc.tcl), which must be present where they are read.

Each Liberty view holds the timing of one corner only, written in a session
of its own. The views are written from the functional constraints without
their driving cells, because the timer counts a port driver into every arc.
The top's views time the partitions by their views of the same corner. The
SRAM macros have a typical view only, which stands in at every corner, so
SS and FF arcs through a macro are estimates. The top's timing model leaves
out path exceptions given with ``-to``, which the constraints use only for
the crossings between ``clk`` and ``ring_clk`` inside the engine.

The kit has no layout for the SRAM macros, so their cells are empty in every
stream.

3 Clocks
========

``clk`` enters at the middle of the south edge and ``ring_clk`` on the west
edge. The two clocks are asynchronous. Port delays count from the mean clock
arrival at the engine's port registers, which the clock tree puts about
450 ps after the ``clk`` pin. The chip's clock distribution must deliver the
port clocks of the control DSP and the sample memory at that same arrival.
Measured from the ``clk`` pin instead, the budgets would leave too little for
``op_ready`` and would need hold delay on every input.

In scan shift both clocks run at 100 MHz. ``scan_en`` opens every clock gate
and ``test_mode`` routes the macros' read data from their bypass registers.

4 Resets
========

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins and pass two-flop
synchronizers inside. Each must stay low for at least four cycles of its
running clock. Either may be applied alone: the links close while the logic
behind them is in reset, and ``op_ready`` rises only when the configuration
shadows hold the ring registers again.

5 Configuration ring
====================

The engine is one node of the 8-bit register ring. A frame reaches it with a
hop count of 0, and it forwards every other frame with the hop count lowered
by one, so its position in the chain sets its address. Every byte passes
through one ``ring_clk`` register.

6 Power
=======

Supply enters from bumps on M9. The static drop is shared as 0.5% inside a
partition and 2.5% at the top, against 3% per rail. The drop analysis feeds
each rail at points spread over the pads of a 50 um bump grid, each supply
on its own grid offset by half a pitch, and takes 2.0 mW for each 256x32
macro and 2.5 mW for each 64x64 macro. The chip's bump map must give each
rail at least that density over the engine.

7 Test
======

The engine's 116 scan chains, their lengths and the memory test are given in
the BIST and Scan Port Description. The memory test is started and read over the
ring and needs no other port.
