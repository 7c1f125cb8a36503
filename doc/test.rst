=====================================================
Complex Vector Engine BIST and Scan Port Description
=====================================================

1 Design
========

The engine carries two test structures. A memory test controller ``u_bist``
at the top runs March C- on all 32 macros at once and is started and read out
through the configuration ring. Scan covers every flip-flop of both levels:
each partition has 12 chains of its own, and the top has 16, all on the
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

A test is run as follows:

1. Write 1 to ``CONTROL.bist_start``. The engine drops ``op_ready`` and lets
   every accepted operation finish and its result beats be taken.
2. Poll ``STATUS`` until ``bist_done`` reads 1. ``bist_busy`` is 1 meanwhile.
3. Read ``BIST_FAILMAP``. A macro passes when its bit is 0, and ``bist_fail``
   is the OR of all bits.
4. Read ``BIST_CYCLES`` if the run time is wanted.

The contents of every macro are undefined after a test, and the operation
link opens again by itself. A core reset aborts a running test. A ring reset
does not.

2.3 Fail map
------------

Bit ``4p + m`` of ``BIST_FAILMAP`` belongs to macro ``m`` of partition ``p``
(instance ``u_lane_pair_p``). The macros of a partition are listed below.

===  ======================  ===================  =============================================
m    Macro                   Use                  Wrapper instance in ``lane_pair``
===  ======================  ===================  =============================================
0    ``fakeregfile_64x64``   register bank 0      ``u_register_bank.g_bank[0].u_bank``
1    ``fakeregfile_64x64``   register bank 1      ``u_register_bank.g_bank[1].u_bank``
2    ``fakeram7_256x32``     survivor store A     ``u_survivor_store.g_macro[0].u_store``
3    ``fakeram7_256x32``     survivor store B     ``u_survivor_store.g_macro[1].u_store``
===  ======================  ===================  =============================================

2.4 Run time
------------

March C- makes ten operations per word. The 256-word survivor stores set the
length, and the register banks run the same elements on their first 64
words. ``BIST_CYCLES`` counts from the start pulse in the core domain to the
end of the test. On an idle engine its parts follow from the controller's
sequence as below. They are derived from the RTL, not measured.

=====================================  ==============
Part                                   Core cycles
=====================================  ==============
Start seen, engine found idle          2
Gates opened and ``bist_en`` settled   4
March C- (10 x 256)                    2,560
Flush to the sticky fail bits          8
**Total**                              **2,574**
=====================================  ==============

A start during traffic adds the drain of the accepted work, at most one
64-step operation and its pipeline. The ring write, the two handshakes and
the polling add a few ring periods of 8.5 core cycles each, which the
``bist_cycles`` figure of the Specification, section 3, includes.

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

In capture, a clock gate passes the clock only when its enable is 1, so the
enable registers of the gates in front of the flops under test must be
loaded with 1. The partition's root gate is enabled by the ``ctl_clk_en``
port. ``reset`` must be 0, and the two flops ``u_clocking.reset_delay1`` and
``reset_delay2`` of a partition must be loaded with 0, or every unit gate is
forced open.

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
port. Chain lists are written by the stitch stage as
``5_scan_stitch.chains`` in the level's build folder: a line
``chain INDEX CLOCK LENGTH`` per chain and then its flops from ``scan_in`` to
``scan_out``. The chains of each level are listed below.

==============  ======  =================  ============  ==============================
Level           Chains  Flops              Clock         Length
==============  ======  =================  ============  ==============================
``lane_pair``   12      4,374              ``clk``       364 (6 chains), 365 (6 chains)
top, core       15      shared equally     ``clk``       at most 500
top, ring       1       ``ring_clk`` only  ``ring_clk``  at most 500
==============  ======  =================  ============  ==============================

The partition's chains were traced through its stitched and placed
databases, which give the same chains. The top's chains are set by its
netlist at stitching and are listed in section 4.

4 Verification
==============

The scan simulation runs a level's netlist with the kit's cell models and no
timing, in four states. From a netlist and its chain lists it builds one
sequence with test_mode at 1:

1. A flush. Every chain shifts a random stream for twice the length of the
   longest chain plus 16 clocks. From the clock that equals its own length
   on, ``scan_out`` is compared with the stream delayed by exactly that
   length, with the inversion of section 3.2.
2. At the partition level, eight captures through the bypassed macros. Each
   load sets bank ``b`` of the register file to an external write and a read,
   survivor store A to a write and B to a read. After one capture clock, the
   bypass registers of all four wrappers must hold their macro inputs, and
   ``operand_a``, ``operand_b`` and the traceback register ``read_data`` must
   hold the read data of section 3.3 from the bypass contents before the
   capture. Six captures set bit ``i`` of every data and address field to bit
   ``r`` of ``i``, so that two swapped or bridged bits of a field are seen.
   Two captures are random.

The results are listed below.

========================================  ======  ===========  ==========  ========
Netlist                                   Cycles  Bits         Mismatch    Result
========================================  ======  ===========  ==========  ========
``lane_pair``, stitched                   3,674   7,778        0           pass
``lane_pair``, placed                     3,674   7,778        0           pass
Top trial with 530-flop chains, flat      1,076   77,185       0           pass
``lane_pair``, chain 3 listed one short   3,674   7,779        239         fail
``lane_pair``, one scan input rewired     3,674   7,778        320         fail
``lane_pair``, two bypass data bits       3,674   7,778        4 to 6      fail
swapped (three seeds)
========================================  ======  ===========  ==========  ========

The last three rows are deliberately broken copies and show that the checks
fail. The top trial used a netlist synthesized before the top RTL was
complete, with 16 top chains. It holds 7,950 ``clk`` flops and 385
``ring_clk`` flops, and 7,950 flops do not fit 15 chains of 500. The stitch
stage stopped with an error, and the trial was stitched with a limit of 540
only to exercise the simulation. The top now has 20 chains, 19 of them on
``clk`` (room for 9,500 flops).

Not run: a capture through the macros at the top level, where the
partitions' gate enables come from top registers, the capture case of the
timing analysis (Specification, section 4.1), and a memory test simulation
from this description.
