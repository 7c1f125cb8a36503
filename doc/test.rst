=====================================================
Complex Vector Engine BIST and Scan Port Description
=====================================================

1 Design
========

The engine carries two test structures. A memory test controller ``u_bist``
at the top runs March C- on all 32 macros at once and is started and read out
through the configuration ring. Scan covers every flip-flop of both levels:
each partition has 12 chains of its own, and the top has 20, all on the
south-edge ports ``scan_in`` and ``scan_out``. Each macro sits in a wrapper
whose test bypass keeps the logic before and after the macro on scan.

The flip-flops are ASAP7 ``SDFHx1`` to ``SDFHx3`` mux-scan cells, swapped in
after the floorplan. They have only an inverting output ``QN``, so every flop
of a chain inverts the bit that passes through it. Chains are stitched by
location after the first global placement, one clock per chain.

2 Memory test
=============

2.1 Registers
-------------

The test is controlled through the ring registers below. Ring framing and the
transfer to the core are given in the Interface Specification, section 4.

=========  ================  ======  ====================================================
Address    Name              Access  Fields used by the test
=========  ================  ======  ====================================================
0x01       ``CONTROL``       WO      [0] ``bist_start``, a pulse on a write of 1
0x02       ``STATUS``        RO      [0] ``bist_busy``, [1] ``bist_done``, [2] ``bist_fail``
0x03       ``BIST_FAILMAP``  RO      [31:0] sticky fail bit per macro
0x04       ``BIST_CYCLES``   RO      [31:0] core cycles of the last test
=========  ================  ======  ====================================================

2.2 Procedure
-------------

A test is started and read out with ring frames alone. Each frame is sent to
the engine with hop ``h``, which is 0 when the engine is the first node on the
ring, and its data bytes go least significant first. A read comes back with
hop 63 (B0 = 0xBF) and the register value in B2 to B5. The frames are listed
below in hexadecimal, with ``--`` for a byte whose value is ignored.

====  =========================  ===============================================
Step  Frame B0 to B5             Action and result
====  =========================  ===============================================
1     ``C0+h 01 01 00 00 00``    Write 1 to ``CONTROL.bist_start``.
2     ``80+h 02 -- -- -- --``    Read ``STATUS``, repeated until ``bist_busy``
                                 has read 1 and then ``bist_done`` reads 1.
3     ``80+h 03 -- -- -- --``    Read ``BIST_FAILMAP``. A macro passes when its
                                 bit is 0.
4     ``80+h 04 -- -- -- --``    Read ``BIST_CYCLES`` if the run time is wanted.
====  =========================  ===============================================

After the write the engine drops ``op_ready``, lets every accepted operation
finish and its result beats be taken, and then tests all 32 macros at once.
``STATUS`` reads can follow each other back to back. A ``bist_done`` left
from an earlier test can still be read for a few ring periods after the
write, so the poll must see ``bist_busy`` first. At the end ``bist_busy``
reads 0, ``bist_done`` 1, and ``bist_fail`` is the OR of all bits of
``BIST_FAILMAP``. With ``core_ready`` and ``cfg_synced`` set, ``STATUS``
reads 0x32 after a test that passed and 0x36 after one that failed.

The contents of every macro are undefined after a test, and the operation
link opens again by itself. A core reset aborts a running test and clears
``bist_done``, ``BIST_FAILMAP`` and ``BIST_CYCLES``. A ring reset does not
abort the test.

2.3 Fail map
------------

Bit ``4p + m`` of ``BIST_FAILMAP`` belongs to macro ``m`` of partition ``p``
(instance ``u_lane_pair_p``). Partitions 0 to 3 form the north row and 4 to 7
the south row. The macros of a partition are listed below.

===  ======================  ===================  =============================================
m    Macro                   Use                  Wrapper instance in ``lane_pair``
===  ======================  ===================  =============================================
0    ``fakeregfile_64x64``   register bank 0      ``u_register_bank.g_bank[0].u_bank``
1    ``fakeregfile_64x64``   register bank 1      ``u_register_bank.g_bank[1].u_bank``
2    ``fakeram7_256x32``     survivor store A     ``u_survivor_store.g_macro[0].u_store``
3    ``fakeram7_256x32``     survivor store B     ``u_survivor_store.g_macro[1].u_store``
===  ======================  ===================  =============================================

Each wrapper compares every March C- read with the expected word and sets its
bit when any bit of the word differs. The bit stays set to the end of the
test, so the map names the failing macros but not the word or bit. Every
word is written with one value in all bits, so stuck-at, transition and
address decoder faults and coupling between cells of different words are
found, while coupling between bits of one word is not targeted. The sticky
bits are cleared when the test finds the engine idle, and ``BIST_FAILMAP`` is
loaded from them when the test ends. Until then it holds the previous map.

2.4 Run time
------------

March C- makes ten operations per word. The 256-word survivor stores set the
length, and the register banks run the same elements on their first 64
words. ``BIST_CYCLES`` counts from the cycle after the start pulse in the core
domain to the last cycle of the flush, and ``bist_done`` rises one cycle
later. On an idle engine its parts follow from the controller's sequence as
below. The testbench reads exactly this total.

=====================================  ==============
Part                                   Core cycles
=====================================  ==============
Engine found idle                      1
Gates opened and ``bist_en`` settled   4
March C- (10 x 256)                    2,560
Flush to the sticky fail bits          8
**Total**                              **2,573**
=====================================  ==============

A start during traffic stretches the first part to the drain of the accepted
work, Viterbi blocks included, so ``BIST_CYCLES`` is then 2,572 plus the
drain. The drain lasts at least until the last result beat of that work has
been taken.

The ``bist_cycles`` figure of the Specification, section 3, is measured at the
ring and adds the crossings and the polling to ``BIST_CYCLES + 1``. Their
bounds follow from the handshakes of the Interface Specification, section
4.3, in which a two-flop synchronizer takes at most two periods of its
clock. They are listed below, with ``R`` the ring period (8.5 core cycles)
and ``C`` the core cycle.

=========================================================  ===================================
Part                                                       At most
=========================================================  ===================================
Last byte of the ``CONTROL`` write to the start pulse      R + 3C, with no configuration
                                                           transfer in flight. A start written
                                                           during one waits for it (Interface
                                                           Specification, section 4.3).
``bist_done`` to the next status snapshot                  6R + 6C
Snapshot to the ring side                                  3R
Ring side to B2 of a ``STATUS`` read, polled back to back  7R
**Total**                                                  **17R + 9C**
=========================================================  ===================================

At the nominal clocks the total is 153.5 core cycles, and the testbench
allows one more cycle at each end for rounding.

2.5 Verification
----------------

The top-level testbench runs the procedure of section 2.2 through the ring
ports alone. Its macro models take faults from the plusarg ``+macro_fault``,
a comma-separated list of entries ``PARTITION:MACRO:KIND:ADDRESS:BIT``. Each
model finds its own partition and macro from its instance path and keeps the
entries that name it. Without the plusarg the models are plain memories. The
fault kinds are listed below.

=========  ==================================================================
Kind       Fault
=========  ==================================================================
``sa0``    bit ``BIT`` of word ``ADDRESS`` reads 0
``sa1``    bit ``BIT`` of word ``ADDRESS`` reads 1
``af``     an access to word ``ADDRESS`` reaches the word whose address
           differs in bit ``BIT``, on both ports of a register bank
=========  ==================================================================

Three runs cover the memory test, as listed below. The first two check that
``bist_busy`` was seen and that the time from the start write to the first
``STATUS`` read showing ``bist_done`` exceeds ``BIST_CYCLES`` by no more than
the bounds of section 2.4.

=================  ==============================  =========================================
Run                Start                           Faults and further checks
=================  ==============================  =========================================
``bist``           during a K=7 block, with the    none. No operation is accepted during the
                   result link held for 400        test, every earlier result beat is taken
                   cycles                          before it, and ``BIST_CYCLES`` is at least
                                                   2,572 plus the drain. The engine then
                                                   runs the basic case.
``bistfault``      idle                            ``0:0:sa1:0:0``, ``1:1:af:63:5``,
                                                   ``2:2:sa0:255:31``, ``3:3:af:128:7``,
                                                   ``4:3:sa1:129:17``, ``5:2:af:200:0``,
                                                   ``6:1:sa0:37:63`` and ``7:0:af:12:2``,
                                                   one in each partition and each macro
                                                   once in each row. ``BIST_FAILMAP`` must
                                                   read exactly 0x1248_8421 and
                                                   ``BIST_CYCLES`` 2,573.
``workload``       idle                            none. Gives the ``bist_cycles`` figure.
=================  ==============================  =========================================

The results in Verilator, as the sign-off bench runs them, are listed below.
Start to done is the time from the start write to the first ``STATUS`` read
showing ``bist_done``, in core cycles. The ``bist`` and ``bistfault`` runs
gave the same figures in the four-state simulator.

=============  ==========  ================  ===============  =============  ======
Run            ``STATUS``  ``BIST_FAILMAP``  ``BIST_CYCLES``  Start to done  Result
=============  ==========  ================  ===============  =============  ======
``bist``       0x32        0                 4,138            4,277          pass
``bistfault``  0x36        0x1248_8421       2,573            2,628          pass
``workload``   0x32        0                 not read         2,679          pass
=============  ==========  ================  ===============  =============  ======

In the ``bist`` run the last result beat before the test was taken 1,577
cycles after the start write. Each check was also run once on a deliberately
broken copy of the testbench or models, built outside the repository, and
failed as listed below.

==================================================  ========================================
Broken input                                        Failure
==================================================  ========================================
Expected map one bit too high                       map reads 0x1248_8421, 0x2491_0842
                                                    expected
Faults read but not placed                          ``STATUS`` 0x32 and map 0 in
                                                    ``bistfault``
Idle ``BIST_CYCLES`` expected as 2,574              ``bistfault``
No allowance for the crossings                      ``bistfault`` and ``bist``
Drain bound without the start crossing              ``bist``, 4,138 against at least 4,149
``6:1:sa0:37:63`` in the fault-free runs            ``STATUS`` 0x36 and map 0x0200_0000 in
                                                    ``bist`` and ``workload``
==================================================  ========================================

Not run: faults in the gate-level simulation, and a fault in more than one
word of a macro.

3 Scan
======

3.1 Ports
---------

The test ports are listed below. All lie on the south edge.

========================  ===  =====  ============  ===============================================
Port                      Dir  Width  Clock         Use
========================  ===  =====  ============  ===============================================
``test_mode``             in   1                    1 in every scan setting, 0 in functional use
``scan_en``               in   1                    1 shifts, 0 captures; also opens every clock gate
``scan_in[12p+c]``        in   96     ``clk``       chain ``c`` (0 to 11) of partition ``p``
``scan_out[12p+c]``       out  96     ``clk``
``scan_in[96+c]``         in   19     ``clk``       top chain ``c`` (0 to 18)
``scan_out[96+c]``        out  19     ``clk``
``scan_in[115]``          in   1      ``ring_clk``  top chain of the ``ring_clk`` flops
``scan_out[115]``         out  1      ``ring_clk``
========================  ===  =====  ============  ===============================================

The ``scan_out`` ports are tied low in the RTL and join their chains in the
layout.

3.2 Settings
------------

Both scan settings run ``clk`` and ``ring_clk`` at 10 ns. They are listed
below.

=========  ===========  =============  ================================================
Setting    ``scan_en``  ``test_mode``  Behaviour
=========  ===========  =============  ================================================
Shift      1            1              each chain moves one bit per clock, clock gates
                                       are open
Capture    0            1              one clock; gates follow their enables, macros
                                       are bypassed
=========  ===========  =============  ================================================

In shift, the bit applied to ``scan_in`` before a clock enters the chain's
first flop at that clock. After exactly ``L`` clocks, where ``L`` is the
chain's length, it appears on ``scan_out``, inverted when ``L`` is odd.
Before ``L`` clocks have passed, ``scan_out`` shows the chain's previous
contents. A bit meant for flop ``k`` (1 is the flop at ``scan_in``) of a chain
of ``L`` flops is applied ``k`` clocks before the end of the load, inverted
when ``k`` is even. After a capture, flop ``k`` shows on ``scan_out`` after
``L - k`` further shift clocks, inverted when ``L - k`` is even.

3.3 Macro bypass
----------------

In ``test_mode`` the read data of a wrapper comes from its bypass registers,
which take every macro input at each clock. Their contents and the read data
they give are listed below. ``^`` is bitwise exclusive OR, and the narrower
operand is extended with zeros.

===================  ================================  ===================================================
Wrapper              Bypass registers                  Read data in ``test_mode``
===================  ================================  ===================================================
``rf64x64_wrap``     ``bypass_read_q`` =               ``bypass_data_q ^ {bypass_write_q, bypass_read_q}``
                     {``ren_in``, ``raddr_in[5:0]``}
                     ``bypass_write_q`` =
                     {``wen_in``, ``waddr_in[5:0]``}
                     ``bypass_data_q`` =
                     ``wdata_in & wmask_in``
``sv256x32_wrap``    ``bypass_control_q`` =            ``bypass_data_q ^ bypass_control_q``
                     {``ce_in``, ``we_in``,
                     ``addr_in[7:0]``}
                     ``bypass_data_q`` = ``wd_in``
===================  ================================  ===================================================

The macro inputs are taken after the BIST multiplexers, so a capture with
``bist_en`` at 0 tests the functional side and one with ``bist_en`` at 1 the
broadcast BIST bus.

3.4 Chains
----------

Chains hold at most 500 flops on one clock. No chain ends on the first stage
(``meta_q``) of a two-flop synchronizer, and no chain's last flop drives a
port. The partition has 12 chains with 4,546 flops, and the top has 20 chains
with 8,421 flops of its own, so the flat design has 116 chains and 44,789
flops. The spare flops of release 1.2 (``DFFHQNx1``, 32 in each partition
and 56 at the top, named ``spare_*_flop_*``) are not scan cells and stay off
the chains; their D input is tied low and their output is open.

The partition's chains are listed below. Chain ``c`` of partition ``p`` is
reached at the top through ``scan_in[12p+c]`` and ``scan_out[12p+c]``.

=================  ==================================  ===========  ======
Chains ``c``       Ports of the partition              Clock        Length
=================  ==================================  ===========  ======
0 to 3, 5 to 10    ``scan_in[c]``, ``scan_out[c]``     ``clk``      379
4, 11              ``scan_in[c]``, ``scan_out[c]``     ``clk``      378
=================  ==================================  ===========  ======

The top's chains are listed below. Each is numbered by its ports.

==============================================  ==================================  ============  ======
Chains ``n``                                    Ports of the top                    Clock         Length
==============================================  ==================================  ============  ======
96, 97, 99, 101, 102, 104, 105, 107 to 114      ``scan_in[n]``, ``scan_out[n]``     ``clk``       422
98, 100, 103, 106                               ``scan_in[n]``, ``scan_out[n]``     ``clk``       421
115                                             ``scan_in[n]``, ``scan_out[n]``     ``ring_clk``  407
==============================================  ==================================  ============  ======

The order of the flops is given by the chain lists, which the stitch stage
writes as ``5_scan_stitch.chains`` in the build folder of each level.
``make handoff`` ships them as ``lane_pair.chains`` and
``vector_engine.chains``. Each chain starts with a line
``chain INDEX CLOCK LENGTH``, where the index is the chain's port bit,
followed by its flops from ``scan_in`` to ``scan_out``, one instance a line.
A flop whose scan input sees an odd number of inverters after the previous
flop is marked ``inverted``. The built chains have no such flop. An instance
name is its register bit with escaped brackets and a suffix after ``$``, so
``u_register_bank.operand_a\[5\]$_DFF_P_`` holds bit 5 of
``u_register_bank.operand_a``. At the top, the flops of partition ``p`` take
the prefix ``u_lane_pair_p.``. The routed netlists hold the same flops in
the same order as the lists (section 4).

3.5 Capture
-----------

A capture tests the logic before and after each macro through the wrapper's
bypass registers. All eight partitions share the clock enable
(``ctl_clk_en``) and ``bist_en`` of the top, so one capture tests the wrappers
of every partition at once. It is run as follows:

1. Hold ``test_mode``, ``rst_n`` and ``ring_rst_n`` at 1 and the other
   functional inputs at 0.
2. With ``scan_en`` at 1, shift the load for 422 clocks, the length of the
   longest chain, with each bit placed as section 3.2 gives. Every flop of the
   preload tables below must get its value.
3. Set ``scan_en`` to 0 and apply one clock to ``clk`` and ``ring_clk``.
4. With ``scan_en`` at 1, shift for 422 clocks and compare the captured flops
   as they reach ``scan_out``. The next load is shifted in at the same time.

The top flops that a capture must preload are listed below.

=================================  ===========  ===============================================
Flop                               Value        Purpose
=================================  ===========  ===============================================
``u_sequencer.clk_hold_q[3:0]``    not 0        opens the root gate of every partition
``part_reset_q[7:0]``              0            partition resets low
``u_bist.bist_en_q``               0 or 1       0 captures the functional macro inputs,
                                                1 the BIST bus
=================================  ===========  ===============================================

The partition flops that a capture must preload are listed below, without the
prefix ``u_lane_pair_p.``. A field marked "pattern" carries the test's data.
A partition tested alone takes ``ctl_clk_en`` at 1, ``bist_en`` at 0 and
``reset`` at 0 on its ports in place of the top flops, and shifts for 379
clocks.

=============================================================  ===========  ====================================
Flop                                                           Value        Purpose
=============================================================  ===========  ====================================
``u_clocking.reset_delay1``, ``u_clocking.reset_delay2``       0            otherwise every unit gate is forced
                                                                            open
``u_register_bank.opa_en_s2``, ``u_register_bank.opb_en_s2``   1            opens the operand gates
``u_register_bank.opa_bank_s2``                                0            operand A takes bank 0
``u_register_bank.opb_bank_s2``                                1            operand B takes bank 1
``u_survivor_store.read_en_s2``                                1            opens the traceback register's gate
``u_survivor_store.read_macro_s2``                             0            traceback register takes store A
``wr_en_s1[1:0]``                                              3            a write to each bank
``wr_src0_s1[1:0]``, ``wr_src1_s1[1:0]``                       0            writes take the external data
``u_survivor_store.write_en_s2``                               1            a write to store A
``u_survivor_store.write_addr_s2[8:0]``                        bit 8 at 0   store A write address
``sv_rd_en_s1``                                                1            a read from store B
``sv_addr_s1[8:0]``                                            bit 8 at 1   store B read address
``rd_en_s1``, ``rd_addr0_s1``, ``rd_addr1_s1``                 pattern      bank reads
``wr_addr0_s1``, ``wr_addr1_s1``, ``wb_data_s1``               pattern      bank writes
``u_acs_array.packed_decisions[31:0]``                         pattern      store A write data
``bist_rf_en_s1``, ``bist_rf_we_s1``, ``bist_rf_addr_s1``      pattern      BIST bus of the banks
``bist_ram_en_s1``, ``bist_ram_we_s1``, ``bist_ram_addr_s1``   pattern      BIST bus of the stores
``bist_data_s1``                                               pattern      BIST write data
bypass registers of the four wrappers                          pattern      read data of the capture
=============================================================  ===========  ====================================

With these loads, the macro inputs that the bypass registers capture are
those listed below. Bank ``b`` is ``u_register_bank.g_bank[b].u_bank``, and
stores A and B are ``u_survivor_store.g_macro[0].u_store`` and
``g_macro[1].u_store``.

=========================  ======================================  ============================================
Macro input                ``bist_en_q`` at 0                      ``bist_en_q`` at 1
=========================  ======================================  ============================================
bank ``b`` read            ``rd_en_s1[b]``, ``rd_addr0_s1`` or     ``bist_rf_en_s1 & ~bist_rf_we_s1``,
                           ``rd_addr1_s1``                         ``bist_rf_addr_s1``
bank ``b`` write           1, ``wr_addr0_s1`` or ``wr_addr1_s1``   ``bist_rf_en_s1 & bist_rf_we_s1``,
                                                                   ``bist_rf_addr_s1``
bank ``b`` write data      ``wb_data_s1``                          64 copies of ``bist_data_s1``
store A control            1, 1, ``write_addr_s2[7:0]``            ``bist_ram_en_s1``, ``bist_ram_we_s1``,
                                                                   ``bist_ram_addr_s1``
store B control            1, 0, ``sv_addr_s1[7:0]``               as store A
store write data           ``u_acs_array.packed_decisions``        32 copies of ``bist_data_s1``
=========================  ======================================  ============================================

The bypass registers take these values as section 3.3 gives. The flops
behind the wrappers take the read data of the bypass contents from before
the clock: ``u_register_bank.operand_a`` from bank 0,
``u_register_bank.operand_b`` from bank 1 and ``u_survivor_store.read_data``
from store A. Captured values do not depend on the unloaded flops.

A capture with the root gates closed shows that the partitions' clock
follows the top. ``ctl_clk_en`` is also raised by the clock requests of the
Viterbi unit and the memory test, so ``u_sequencer.clk_hold_q`` is loaded
with 0 together with the request registers below, all at 0. The partition
flops behind the root gate then hold their loaded values.

=========================  ================================================================================
Unit                       Registers loaded with 0
=========================  ================================================================================
``u_bist``                 ``state_q[2:0]``
``u_vit.u_trellis_ctrl``   ``block_active``, ``stage_valid``, ``acs_en``
``u_vit.u_best_state``     ``last_delay``, ``capture``, ``first_valid``, ``second_valid``,
                           ``third_valid``, ``found_valid``
``u_vit.u_traceback``      ``entry_valid[1:0]``, ``job_state[1:0]``, ``landed_write``
=========================  ================================================================================

4 Verification
==============

The scan simulation (``make scan-simulation``) runs the routed netlists with
the kit's cell models and no timing, in four states. It runs three levels: the partition, the top alone
with port-only partitions (its 20 chains), and the flat design with the
partition netlist in all eight places (116 chains). Each run has four steps:

1. The chain lists are traced through the routed netlist from each
   ``scan_in`` bit, across buffers and inverters, to the ``scan_out`` bit.
   Flops, order and inversions must match the list, every scan flop must be
   on a chain, and no chain may exceed 500 flops.
2. The planned captures run on a copy of the RTL each. Every clock gate in
   front of a checked flop must see a known enable, because an edge from an
   unknown enable still clocks the RTL's registers. Every checked register
   must come out known and equal to the bypass equations of section 3.3. The
   RTL's values are the expected values of the netlist.
3. A flush. Every chain shifts a random stream for the length of the longest
   chain plus 16 clocks, followed by the first load. From the clock that
   equals its own length on, ``scan_out`` is compared with the stream delayed
   by exactly that length, with the inversion of section 3.2.
4. The captures of section 3.5. Each applies one clock with ``scan_en`` at 0,
   and its unload checks every planned flop while it shifts in the next load.

The partition run makes eight captures with ``ctl_clk_en`` held at 1 and
``bist_en`` at 0. The flat run makes eight captures through all eight
partitions, with the gate enables, resets and ``bist_en`` loaded in the top's
registers. Captures 0, 2, 4 and 6 take the functional macro inputs and
captures 1, 3 and 5 the BIST bus. Capture 7 closes the root gates and checks
that the checked flops hold. In captures 0 to 5, bit ``i`` of every data and
address field is set to bit ``r`` of ``i``, where ``r`` is the capture's
number, so that two swapped or bridged bits of a field are seen. The others
are random.

The results of run R12 are listed below. Bits counts the compared
``scan_out`` bits and Captured the part of them that shows captured flops.
Time is the wall time of the level's make target with four simulator
threads, chain trace and RTL run included, measured on an earlier build with
the same chain lengths.

=============================  ======  ======  ======  ======  ========  ========  ======  ======
Routed netlist                 Chains  Flops   Cycles  Bits    Captured  Mismatch  Time    Result
=============================  ======  ======  ======  ======  ========  ========  ======  ======
``lane_pair``                  12      4,546   3,814   7,942   3,200     0         2.2 s   pass
``vector_engine``, alone       20      8,421   860     8,779   0         0         3.3 s   pass
``vector_engine``, flat        116     44,789  4,244   80,571  25,600    0         6.0 s   pass
=============================  ======  ======  ======  ======  ========  ========  ======  ======

Broken copies, run by hand on the flat level, show that each step fails. They
are listed below.

================  ================================  ================================================
Failing step      Result                            Copy
================  ================================  ================================================
chain trace       stops at flop 11 of chain 100     scan inputs of two flops of chain 100 swapped in
                                                    the top netlist
flush             217 mismatches on port 100        chain 100 listed one flop short
captures          36 mismatches                     data inputs of ``bypass_data_q[3]`` and ``[4]``
                                                    of bank 0 swapped in the partition netlist
captures          1 mismatch                        one expected captured bit inverted
captures          6,847 mismatches                  ``u_bist.bist_en_q`` loaded inverted in the
                                                    netlist
captures          1,629 mismatches                  ``u_sequencer.clk_hold_q`` loaded with 1 in the
                                                    netlist for the closed-gate capture
RTL reference     root gate enable unknown          ``u_sequencer.clk_hold_q`` left out of the RTL
                                                    load of capture 0
RTL reference     1 register against the            one bit of the RTL's result inverted
                  equations
================  ================================  ================================================

Not run: timing in the scan simulation (hold on the shift paths and the
capture case rest on the flat timing analysis of Specification, section 4.1),
an ATPG pattern set and its fault coverage, and a capture of the top's own
logic and of the ``ring_clk`` chain. The memory test is simulated as section
2.5 describes.

5 Block length rejection
========================

5.1 Checks
----------

Release 1.1 rejects a VITERBI whose block length is out of range (Interface
Specification, section 3). The testbench (``tb/vector_engine_tb.sv``) and the
reference model hold the checks of the change, which are listed below.

===========================  ====================================================
Check                        Content
===========================  ====================================================
Testbench test               Runs case ``vlenrange`` whole, with the link gaps of
``vlenrange``                the run and the result link held for 300 cycles at
                             each long block. It then runs the case again with a
                             stop before and after each of its 14 rejected ops.
                             Before the op ``STATUS`` must read 0x30. After it
                             no result beat may come for 100 cycles, and
                             ``illegal_op`` must read 1, then 0 once
                             ``CONTROL.clear_illegal`` has been written. Every
                             result beat is compared with the model's, so a
                             sample beat taken by a rejected op leaves the next
                             block short and fails it.
``make vlen-mutants``        Ten mutants of the length compare in the sequencer
                             (``tests/mutants/vlen``): each bound off by one in
                             both directions, the K=7 lower bound also never
                             rejecting, the K=7 and K=9 ranges swapped, and the
                             rejection stuck at 0. Each runs ``+test=vlenrange``
                             in the simulator on a fresh copy, four at a time,
                             and must fail. The unmutated copy must pass.
===========================  ====================================================

The test runs in two entries of the bench list (``design.json``),
``+test=basic,despread,vlenrange`` and
``+test=despread,vlenrange +seed=3 +stall=60``, so the list keeps twelve runs.

5.2 Results
-----------

The results are listed below. The bench runs were built in Verilator by the
sign-off command's bench check, on the sign-off configuration of 1.1, and for
1.0 on a temporary configuration with the same limits whose
sources lack the RTL patch. The time is that of the built runs repeated one
after another.

==================================================  ===================================
Run                                                 Result
==================================================  ===================================
Twelve runs of the 1.1 bench list                   pass, 2.9 s together
``+test=vlenrange`` on the 1.0 RTL with the 1.1     fail at the first block after the
testbench                                           rejected L = 0 op (result beat 0x1,
                                                    0x41 expected), then a read of a
                                                    survivor word never written
``make vlen-mutants``                               10 of 10 caught, unmutated copy
                                                    passed
Reference model tests with the 1.1 patch            39 pass
Reference model tests against the 1.0 model         4 fail
==================================================  ===================================

The mutant target was also run with two extra mutants placed for the purpose
and removed again. One only added a comment and was reported as not caught,
and one did not compile and was reported as broken. Both made the target
fail.

The whole sign-off of the 1.1 configuration (runs R14 and R15) adds the 1.1
bench on the synthesized and routed netlists, coverage, and the sign-off
command's own mutants of the patched RTL. Its draw of 30 and 20 mutants did
not fall on the new comparison, whose mutants are those of
``make vlen-mutants``.

6 Four-state reset check
========================

6.1 Checks
----------

The four-state reset check (``tb/reset_xcheck_tb.sv``) starts the engine with
every register unknown. At power-on ``rst_n`` is released after four core
cycles and ``ring_rst_n`` after six ring clock cycles, each at the minimum of
its own clock or above (Specification, section 4.2), so the core leaves reset
first. The core reset alone is applied later for 20 core cycles. The check
fails when ``op_ready`` is not 0 while ``ring_rst_n`` is low after power-on,
when ``op_ready``, ``smp_ready``, ``res_valid`` or ``ring_out`` is unknown in
the 2,000 cycles after the power-on reset or the 500 cycles after the core
reset, each counted from 400 cycles after the reset ends, when a link is open
during the core reset, or when ``op_ready`` has not risen.

Release 1.3 added two parts to the check, which the stream runs enable. They are
listed below.

=====================  ==================================================================
Part                   Content
=====================  ==================================================================
Register probes        After each reset, and after the continuation, every register of
                       the change is read. A register that the core reset defines
                       (``open_valid_q``) must be known. ``open_sf_q`` has no reset and
                       is only reported, because the sequencer reads it only while a
                       stream is open.
Continuation           After the power-on check one DESPREAD with ``clear`` at 0 and
                       ``sf`` at 1 is sent, with no restart before it. ``STATUS`` is read
                       through the ring once before it, where ``illegal_op`` must read 0,
                       and up to 24 times after it, until ``illegal_op`` reads 1. Every
                       bit of each ``STATUS`` read must be known, and the control outputs
                       are checked in every cycle from the first read to the last.
=====================  ==================================================================

The runs at the head are listed below. The RTL runs read the RTL as it
stands, whose sequencer holds the stream check since release 1.4. The routed
run reads the routed top with the routed partition in its eight places, with
the kit's cell models and no cell timing.

=====================================  ==========================================  =====================================
Target                                 Design                                      Probes
=====================================  ==========================================  =====================================
``reset-xcheck``                       RTL, no continuation                        none
``reset-xcheck-stream``                RTL, with the continuation                  ``u_sequencer.open_valid_q``,
                                                                                   ``open_sf_q[0]`` and ``[1]``
``reset-xcheck-stream-fail-test``      RTL without the open flag's reset           as above
``reset-xcheck-routed``                routed netlists, with the continuation      none
``reset-xcheck-routed-fail-test``      routed netlists, the data input of          none
                                       ``u_ring_pin_sync.meta_q`` tied to 1
=====================================  ==========================================  =====================================

The fail test applies ``tests/faults/xcheck_open_unreset.patch``. On the
RTL of release 1.4 the stream run passed with 2,673 samples, ``illegal_op``
set by the continuation (STATUS 0x38) and ``open_valid_q`` at 0 after every
reset, and the fail test failed as it should, with ``open_valid_q`` unknown
after the power-on reset and ``illegal_op`` not raised.

Release 1.3 ran the same parts on its routed top, whose change was made
from spare flops. Those runs are listed in section 6.2 with their results,
and their targets stand at the release's commit.

6.2 Results
-----------

The results are listed below. Time is the wall time of the make target, with
two simulator threads on the netlists. The ECO's routed top (netlist MD5
``e9c31037c90cbb623e17308ae5967936``) is the one that release 1.3 ships:
the release run R23 rebuilt it with the same sum and gave the same results
in its steps. Before it existed, the netlist target was run on the routed
1.2 top and on the patched top as synthesized, with the list and netlist
given as make variables. The 1.2 top
listed three unused spare flops with the register names, and the synthesized
top listed its own three registers.

================================================  ===================================================  ======
Run                                               Result                                               Time
================================================  ===================================================  ======
``reset-xcheck``                                  pass, 2,500 samples                                  0.8 s
``eco-dspsf-reset-xcheck-rtl``                    pass, 2,673 samples, ``illegal_op`` set (STATUS      1.7 s
                                                  0x38), ``open_valid_q`` 0
Patched RTL check on the 1.2 RTL, by hand         fail, ``illegal_op`` did not rise (STATUS 0x30       0.5 s
                                                  after 24 reads)
``eco-dspsf-reset-xcheck`` on the routed 1.2 top  fail, ``illegal_op`` did not rise (STATUS 0x30       13 s
                                                  after 24 reads), no unknown output
``eco-dspsf-reset-xcheck`` on the synthesized     pass, 2,673 samples, ``illegal_op`` set (STATUS      7 s
patched top                                       0x38), ``open_valid_q`` known
``eco-dspsf-reset-xcheck-fail-test`` on the       fail as it should, ``open_valid_q`` unknown after    13 s
synthesized patched top                           every reset, ``res_valid`` and ``ring_out``
                                                  unknown around the continuation, STATUS bit 3
                                                  unknown, 124 errors
``eco-dspsf-reset-xcheck``                        pass, 2,673 samples, ``illegal_op`` set (STATUS      10 s
                                                  0x38), ``open_valid_q`` flop known, both
                                                  ``open_sf_q`` flops unknown
``eco-dspsf-reset-xcheck-fail-test``              fail as it should, ``B`` of ``spare_0_4_aoi21_1``    17 s
                                                  tied to 0, ``open_valid_q`` flop unknown after
                                                  every reset, ``res_valid`` and ``ring_out``
                                                  unknown around the continuation, STATUS bit 3
                                                  unknown, 124 errors
================================================  ===================================================  ======

The routed 1.2 top accepts the continuation as a DESPREAD, as release 1.2
does, so its failure on ``illegal_op`` is the expected one. On the ECO's top
and on the synthesized top the open flag is cleared by the core reset, and
the continuation is rejected with every output known, although the
``open_sf_q`` flops stay unknown until the first restart.

The first netlist runs held both resets for 16 core cycles, less than two
ring clock cycles. The RTL passed, but on the routed 1.2 top the core end of
the ring handshake was still unknown when the core reset ended, so
``cfg_valid_q`` and with it ``op_ready`` stayed unknown for the whole run.
With both resets held for six ring clock cycles, the 1.2 top showed no
unknown output.

The runs of the head on the routed layouts of run R35 are listed below.

=========================================  =================================================  ======
Run                                        Result                                             Time
=========================================  =================================================  ======
``reset-xcheck-routed``                    pass, 2,673 samples, ``illegal_op`` set (STATUS    3 s
                                           0x38)
``reset-xcheck-routed-fail-test``          fail as it should, ``op_ready`` unknown while      16 s
                                           ``ring_rst_n`` is low from 8 ns
=========================================  =================================================  ======

Not run: any check with timing, and a continuation after a restart or after
the core reset alone.

6.3 Power-on check
------------------

The power-on check (``tb/ring_power_on_tb.sv``) starts every register of the
top at a value drawn from a seed. Before the first clock edge it sets the
ring handshake to a stale state. The ring side holds a request whose
snapshot has the start bit set and shadows that no write gave, the core side
has not acknowledged it, both ring reset synchronizers read "out of reset"
and the core reset synchronizer reads "in reset". ``rst_n`` is released after
four core cycles and ``ring_rst_n`` later, so the core leaves reset first.
A LOAD of two registers, a DESPREAD restart over them, a CORRD and a STORE
of its nine results then run, and ``STATUS`` is read through the ring. Both
pins are reset again from a settled handshake, and the same operations run
once more.

A run fails when ``op_ready`` is not 0 while ``ring_rst_n`` is low, when a
memory test start reaches the controller after the first core reset, when the
shadows differ from the reset values of the ring registers as ``op_ready``
first rises, when ``STATUS`` does not read 0x30 after the operations, or when
a result beat differs between the two passes. ``make ring-power-on-check``
makes eight runs, with seeds 1 to 8 and ``ring_rst_n`` held for 4, 9, 14, 19,
24, 29, 34 and 40 ring clock cycles, and every run must pass. Its fail test
applies ``tests/faults/ring_pin_unsync.patch``, which takes ``u_ring_pin_sync``
out of the core ends of the handshakes, and every run must then fail. Both
run in ``make signoff`` and in CI.

The results on the RTL are listed below.

=========================================  =================================================
Run                                        Result
=========================================  =================================================
``ring-power-on-check``                    8 of 8 runs pass, 36 result beats alike
``ring-power-on-check-fail-test``          8 of 8 runs fail, with ``op_ready`` high while
                                           ``ring_rst_n`` is low at 7 ns, a memory test
                                           start, the stale shadows, and ``STATUS`` 0x32
                                           after the operations
``reset-xcheck`` on the RTL without        fail, ``op_ready`` unknown while ``ring_rst_n``
``u_ring_pin_sync``                        is low, from 7 ns on
=========================================  =================================================
