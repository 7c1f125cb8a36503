=================================================================
R34: Candidate of release 1.4 with the ring reset on ``clk``
=================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of b5f5167
with an empty build folder at 8 threads, in 60 min (22:34 to 23:34). Its
design files are those of R33 (944fc21) with the ring reset pin's second
synchronizer on ``clk`` (``u_ring_pin_sync``), which holds the core ends of
the ring handshakes in reset while the pin is low (doc/plan.rst, section
4.2). The partition's sources and scripts are those of R32, and its final
database and DEF have R32's MD5 sums. Figures through the SRAM macros rest
on their typical-only views and are estimates.

1 Sign-off
==========

The partition passed and the top failed one check::

   SIGNOFF PASS lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL vector_engine (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

   FAIL  electrical   16 of 19 items passed, 448 s
           fail slew/func/SS: 39 pins over; worst wb_data_q[6][28]$_DFF_P_/SE 0.3351 ns (at most 0.32), u_vit.u_bit_buffer.bits[186]$_DFFE_PP_/SE 0.3351 ns (at most 0.32)

The same 39 pins failed in the bist and shift modes. They are the loads of
one scan enable net: 36 SE pins of the Viterbi bit buffer and the
write-back registers and two buffers, 45.4 fF behind a BUFx2
(``load_slew30770``) that the top's repair before routing had inserted.

2 Cause and fix
===============

The layout's timer gives no slew to a net that case analysis holds
constant, and ``scan_en`` is held at 0 in the functional mode in which the
top's stages run. On the final database with extracted parasitics it read
the net as below, first as the stages see it and then with the case
analysis of ``scan_en`` and ``test_mode`` lifted::

   wb_data_q[6][28]$_DFF_P_/SE slew 15.507684          (case analysis held)
   load_slew30770/Y slew 344.664612 250.479218          (lifted, rise and fall)
   wb_data_q[6][28]$_DFF_P_/SE slew 345.003540 250.949905

With the case analysis lifted, the timer's own slew report lists exactly
the 39 pins that sign-off failed, at 344.7 to 345.0 ps. The slew repair
therefore never saw the net, and the bound of 120 fF on every net's
capacitance lets a BUFx2 drive 45 fF. The repair before routing now lifts
the case analysis of the test enables and sets it again for the setup
repair (801db7c). The top rebuilt with it in a working build gave the
figures below.

.. table:: The top before and after the fix, working build

   ===================================  ================  ================
   Figure                               R34               801db7c
   ===================================  ================  ================
   Worst slew at SS, every mode         335.1 ps (fail)   215.2 ps
   Slew violations seen by the repair   1                 3
   Buffers inserted by that repair      128               132
   Flat setup at SS, hold at FF         +11.6, +5.9 ps    +11.6, +5.9 ps
   Power at full load, in idle          98.640, 7.904 mW  98.640, 7.905 mW
   Skew at SS, FF                       92.2, 61.3 ps     92.3, 60.0 ps
   Top hold buffers, scan and other     57, 140           56, 137
   ===================================  ================  ================

Run R35 repeats the candidate from a clean clone of 801db7c.

3 Own checks
============

All 45 own steps of ``make signoff`` passed, among them those of the ring
reset change::

   XCHECK illegal_op set by the continuation (STATUS 00000038)
   XCHECK PASS (2673 samples)
   signoff: reset-xcheck-routed passed in 2 s
   XCHECK op_ready x while ring_rst_n is low after power-on at 8000
   signoff: reset-xcheck-routed-fail-test passed in 2 s
   seed 8, ring reset 40 cycles: POWER_ON PASS (36 result beats alike)
   signoff: ring-power-on-check passed in 2 s
   seed 8, ring reset 40 cycles: POWER_ON FAIL (4 errors)
   signoff: ring-power-on-check-fail-test passed in 2 s

The other targets of the recovery held. ``make targets`` gave flat setup
+11.6 ps at SS, flat hold +5.9 ps at FF and +21.7 ps at SS, 98.640 mW at
full load and 7.904 mW in idle (8.01%) with every register found in the
dump, skew 92.2 ps at SS and 61.3 ps at FF, and SLVT 8.0% of the engine's
cells. The partition's sign-off setup slack was +16.2 ps. The hold budgets
held (partition 0, 0, 117 and 116 cells by class, top scan 57 and other
140), and the input budgets read back at FF passed with margins of +2.7 ps
(exchange), +2.6 ps (issue), +7.5 ps (broadcast), +7.5 ps (reset),
+9.8 ps (bist) and +12.5 ps (scan).

4 Layout sums
=============

The first eight digits of the MD5 sums of R34's final layouts::

   lane_pair.odb      b7a35a25...   (as R32)
   lane_pair.def      e19e3ec1...   (as R32)
   vector_engine.odb  4d1c3d34...
   vector_engine.def  aa0d64ad...
