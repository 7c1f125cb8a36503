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
test ports in the Test Port Description.

2 Hand-off views
================

The views below are built by ``make`` from the repository and are not kept in
it. Each is written by the flow stage named in the table.

=====================  ==========================================  ==================================
View                   Level                                       Written by
=====================  ==========================================  ==================================
GDS                    ``lane_pair``, ``vector_engine``, flat      GDS merge after fill
LEF abstract           ``lane_pair``, ``vector_engine``            partition and top view stages
Liberty (SS, TT, FF)   ``lane_pair``, ``vector_engine``            one session per corner
Netlist                both levels, with scan                      final stage of each level
SPEF                   both levels                                 final stage of each level
SDC                    ``constraints/vector_engine.sdc`` by mode   committed
=====================  ==========================================  ==================================

The Liberty views are written from the constraints without their driving
cell, because the timer counts a port driver into every arc. A view holds
the timing of one corner only.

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
the Test Port Description. The memory test is started and read over the
ring and needs no other port.
