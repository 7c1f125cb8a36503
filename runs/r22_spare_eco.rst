===================================================
R22: Metal-only change of the 1.2 top, trial build
===================================================

The DESPREAD stream check of release 1.3 was drawn on the routed 1.2 top of
run R21 in a working build folder, at commit 1baf5af and later (the stage,
``flow/vector_engine/spare_eco.tcl``), at 8 threads. The stage took 51 s
through make, and the final views, both streams and the IR drop about three
minutes more. Two runs of the stage, in two build folders, wrote the same
DEF (MD5 53d3a0e15d06618799589b1cc5b31dba) and netlist.

Change
======

The stage found its nets by function. The operation queue has no head
register: its head is a four-way multiplexer that synthesis merged into the
decode, and the opcode's bits 5 and 4 reach the decode only as one net
(``_32787_``, high when both are zero). Its three loads (``_60010_/C``,
``_59978_/B``, ``remap42234/A``) now take a net that is also low on a
rejected continuation. The head's ``sf`` bit 1 has no net of its own and is
built again from the queue entries with two OAI22 and a NOR2.

The change used 18 spares of two neighbouring groups, listed below. The
farthest load of a used spare lies 32.8 um from it.

.. table:: Spare cells used by the change

   ====================  =====  =================================================
   Kind                  Count  Use
   ====================  =====  =================================================
   DFFHQNx1              3      ``open_valid_q``, ``open_sf_q[1:0]``
   AOI21x1, AOI22x1      1, 2   next states of the three registers
   INVx3, OAI21x1        1, 1   decode net of the opcode's bits 5 and 4
   NAND2x1, NOR2x1       2, 4   reject, stream open and ``sf`` matched
   XNOR2x1               2      ``sf`` bit comparison
   OAI22x1               2      head ``sf`` bit 1 from the queue entries
   ====================  =====  =================================================

The stage changed 41 nets, the four tie nets of both groups among them, and
the router rerouted 15 neighbours with them, three clock nets among those
(``clknet_7_3__f_clk``, ``clknet_leaf_19_clk``, ``clknet_leaf_38_clk``),
56 nets in all. It added 67.1 um of wire on M2, 179.5 on M3, 13.0 on M4,
116.8 on M5 and 83.8 on M7 and took 6.0 um off M6, with 268 vias on V1 to
V6, and left no routing violation. No cell was added, removed, moved or
resized.

Timing
======

The layout tool's own timer on the extracted change gave the figures below.
The worst setup path of the top now runs through the change, from the
queue's read pointer through nine spare gates in series into
``u_sequencer.cur_left_q[0]``. The spares are RVT cells of size 1, some with
30 um of wire, and take 470 ps of the path.

.. table:: Top alone with the partition's views, layout tool's timer

   ==============================  ==============  ==============
   Figure                          1.2 top         1.3 top
   ==============================  ==============  ==============
   Worst setup, SS                 +126.0 ps       +43.3 ps
   Worst hold, FF                  +10.4 ps        +10.9 ps
   Setup through the change, SS    --              +43.2 ps
   Hold through the change, FF     --              +28.6 ps
   ==============================  ==============  ==============

Sign-off on the working build (``--only`` runs, then ``--record``) read
setup +57.6 ps and hold +10.7 ps on the top alone, and passed slack, clocks,
electrical, routing, placement, structure, frozen and goals
(``nets_rerouted`` 56).

Findings
========

* The first frozen table held M1. Sign-off failed it on 46 new V1 vias
  (``VIA12 new at ...``), because a V1 via carries an M1 landing. Every
  landing lies on a cell pin, and the layer comparison of the two flat
  streams shows M1 unchanged, so the frozen table now holds V0, V7, M8, V8
  and M9 with the base layers, and the stream comparison holds M1.
* The routed change proved EQUIVALENT against the patched synthesis in
  50 s, and the copy with one spare XNOR made an XOR ended NOT-EQUIVALENT.
  The patched synthesis proved EQUIVALENT against the patched RTL. The
  routed change against the patched RTL itself ended INCONCLUSIVE twice:
  with the patched synthesis's hints at its 1,200 s budget, and with the
  hints of both syntheses at 2,400 s, each with 2,105 registers of the RTL
  unmatched. The 1.2 top's proof of the same kind ends EQUIVALENT in about
  a minute. The cause was not found.
* The spare flops hold the registers without a reset pin. The four-state
  check on the routed change found the open flag known after each reset
  and the ``sf`` flops unknown until the first restart, as intended, and
  its copy without the flag's reset gating failed.
