=============================================
Complex Vector Engine Interface Specification
=============================================

1 Top ports
===========

The engine ``vector_engine`` takes decoded operations from the control DSP on
a 96-bit link, exchanges samples, soft values and results with the sample
memory on two 128-bit links, and is configured over an 8-bit register ring on
its own clock. The three data links are valid/ready links on ``clk``. The
ports are listed below. The budget is the part of the cycle that the outside
takes, and the minimum delay is 0 for all timed ports.

================  ===  =====  ============  =====  ===============================
Port              Dir  Width  Clock         Edge   Budget
================  ===  =====  ============  =====  ===============================
``clk``           in   1                    south  core clock, enters at the middle
``rst_n``         in   1      asynchronous  south  two-flop synchronizer
``ring_clk``      in   1                    west   ring clock
``ring_rst_n``    in   1      asynchronous  west   two-flop synchronizer
``op_valid``      in   1      ``clk``       west   input 590 ps
``op_ready``      out  1      ``clk``       west   output 590 ps
``op_data``       in   96     ``clk``       west   input 590 ps
``smp_valid``     in   1      ``clk``       north  input 470 ps
``smp_ready``     out  1      ``clk``       north  output 470 ps
``smp_data``      in   128    ``clk``       north  input 470 ps
``res_valid``     out  1      ``clk``       north  output 470 ps
``res_ready``     in   1      ``clk``       north  input 470 ps
``res_data``      out  128    ``clk``       north  output 470 ps
``ring_in``       in   8      ``ring_clk``  west   input 4.0 ns
``ring_out``      out  8      ``ring_clk``  west   output 4.0 ns
``scan_en``       in   1                    south  static, case analysis
``test_mode``     in   1                    south  static, case analysis
``scan_in``       in   116    ``clk``,      south  input 4.0 ns in shift
                              ``ring_clk``
``scan_out``      out  116    ``clk``,      south  output 4.0 ns in shift
                              ``ring_clk``
================  ===  =====  ============  =====  ===============================

Chain 115 of ``scan_in`` and ``scan_out`` runs on ``ring_clk`` and the others on
``clk``. The east edge abuts the second engine and has no pins.

Port delays count from the mean clock arrival at the engine's port registers,
not from the ``clk`` pin. The arrival as built is given in the Integration
Notes, section 4.2, and the chip's clock distribution must deliver the port
clocks of the neighbouring blocks at that same arrival. The engine's side of a path thus
has 551 ps on the operation link and 671 ps on the sample and result links,
less OCV. Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output sees
10 fF.

2 Links
=======

2.1 Transfer rule
-----------------

A beat transfers at the ``clk`` edge at which valid and ready are both high.
The sender holds its data stable while valid is high and ready is low, and
does not wait for ready before raising valid. ``res_valid`` stays high with
the same ``res_data`` until the beat is taken, and only a core reset
withdraws it.

2.2 Operation link
------------------

Operations are accepted in order into a queue of four entries, which holds
the operations that have not issued yet, and are executed in that order.
``op_ready`` is low while the queue is full, during a core reset and until the
configuration shadows have been loaded after it, and from the cycle after a
BIST start's pulse reaches the core until the test has ended. An operation
accepted up to the cycle of that pulse runs before the test (section 5). An
operation accepted by an idle engine issues, and copies its configuration,
within 8 cycles of its acceptance.

2.3 Sample and result links
---------------------------

The sample link carries load samples and Viterbi soft values in the order of
the operations that use it, and the result link carries result beats in the
order the operations were accepted. ``smp_ready`` may be low at any time. A
beat is taken by the earliest accepted operation that still needs beats. The
link may take up to two beats before the operation that uses them is
accepted. They are used in order, and a core reset drops them, so the sample
stream restarts with the first beat of the first operation not accepted
before the reset. The beats per operation are listed below, where
``len = len_m1 + 1``, ``R`` is 2 for rate 1/2 and 3 for rate 1/3, and ``T``
and ``L`` are as in the Specification, section 2.6.

============  ======================================  ========================
Operation     Sample beats taken                      Result beats sent
============  ======================================  ========================
LOAD          ``4 * len``                             0
STORE         0                                       ``4 * len``
VITERBI, K=7  ``ceil(T * R / 16)``, ``T = L + 64``    ``ceil(L / 128)``
VITERBI, K=9  ``ceil(L * R / 16)``                    ``ceil((L - 8) / 128)``
Others        0                                       0
============  ======================================  ========================

A VITERBI that is rejected for its block length (section 3) takes no sample
beat and sends no result beat.

2.4 Links in reset
------------------

No link accepts a transfer while the logic behind it is in reset. During a
core reset ``op_ready``, ``smp_ready`` and ``res_valid`` are low. Operations
accepted before the reset are lost with their remaining sample and result
beats, and the far ends start their streams afresh. After the reset
``op_ready`` rises once the shadows are loaded, and the first operation can be
accepted in that cycle. With ``ring_clk`` running and ``ring_rst_n`` high,
``op_ready`` rises at most 6R + 4C after ``rst_n`` rises, where R is the
``ring_clk`` period and C the ``clk`` period. At the nominal clocks this is
64.704 ns, just over 55 ``clk`` cycles. The longest case is a transfer that
the core acknowledged in its last cycle before the reset, because its
handshake (section 4.3) must finish before the reload can start. A ring reset
alone leaves the links running.

3 Operation word
================

The fields of ``op_data`` are listed below. Fields that overlap are read only
by the operation named. Reserved bits, and fields that an operation does not
use, are ignored.

=========  ===========  ======================================================
Bits       Field        Use
=========  ===========  ======================================================
[5:0]      ``opcode``   operation code
[12:6]     ``vd``       destination register
[19:13]    ``va``       source register A
[26:20]    ``vb``       source register B
[32:27]    ``len_m1``   length minus 1, in register steps
[34:33]    ``acc``      accumulator index
[40:35]    ``shift``    right shift of ACCRD, DESPREAD and CORRD results
[41]       ``clear``    CMAC starts from zero, DESPREAD restarts its stream
[42]       ``conj``     CMAC uses the conjugate of B
[44:43]    ``sf``       DESPREAD spreading factor
[75:44]    ``perm``     PERM control
[43]       ``k9``       VITERBI constraint length
[44]       ``rate13``   VITERBI code rate
[55:45]    ``vlen``     VITERBI block length ``L`` in steps
[95:76]    reserved
=========  ===========  ======================================================

The opcodes are listed below. Their results are defined in the
Specification, section 2.3.

===========  ============
Code         Operation
===========  ============
0x00         NOP
0x01         LOAD
0x02         STORE
0x03         CMAC
0x04         ACCRD
0x05         VADD
0x06         VSUB
0x07         PERM
0x08         DESPREAD
0x09         CORRD
0x0A         VITERBI
0x0B         FENCE
0x0C-0x3F    illegal
===========  ============

The block lengths of VITERBI are listed below by code.

========  ==============  ==================================
``k9``    ``vlen`` range  Rejected from release 1.1
========  ==============  ==================================
0 (K=7)   1 to 960        0, and 961 to 2,047
1 (K=9)   9 to 512        0 to 8, and 513 to 2,047
========  ==============  ==================================

Release 1.0 leaves a VITERBI whose ``vlen`` is outside its range undefined,
and such an operation must not be issued to a 1.0 engine. Release 1.1 rejects
it. The operation is accepted and ignored like an illegal opcode and sets
``STATUS.illegal_op``. It takes no sample beat, sends no result beat, and
changes no path metric, survivor word, register, accumulator or correlator.
The operations after it run in order as if it had never been issued, and
this holds for a VITERBI that follows it at once.

A DESPREAD with ``clear`` clear continues a stream (Specification, section
2.5). Releases 1.2 and earlier leave a continuation whose ``sf`` differs from
its stream's undefined, and it must not be issued to them. From release 1.3
the engine rejects a continuation in two cases. The first is an ``sf`` that
differs from that of the stream it would continue. The second is a
continuation with no DESPREAD with ``clear`` set accepted since the last core
reset. The stream that a continuation would continue is that of the last
DESPREAD with ``clear`` set accepted before it, whether or not that operation
has started or finished, so the decision never depends on how far earlier
operations have run.

A rejected continuation is accepted and ignored like an illegal opcode and
sets ``STATUS.illegal_op``. It changes no register, accumulator, correlator
sum, hold register, chip index, symbol count or stream setting. The
operations after it run as if it had never been issued, and a continuation
that follows it is judged against the same stream.

What closes or keeps the stream is listed below.

=====================  ====================================================
Event                  Stream of later continuations
=====================  ====================================================
Core reset             Closed. Continuations are rejected until a DESPREAD
                       with ``clear`` set is accepted.
Ring reset alone       Kept, with its ``sf``, codes, chip index and sums. A
                       restart not yet issued takes the shadows as they are
                       at its issue (section 8).
Memory test            Kept, with its ``sf``, codes, chip index and sums
                       (section 5).
CORRD                  Kept. The symbol closes, and the chip index and
                       symbol count go on.
Rejected continuation  Kept as it was.
=====================  ====================================================

4 Configuration ring
====================

4.1 Frames
----------

The ring carries one byte per ``ring_clk`` cycle. ``ring_out`` is registered,
and the node forwards every byte with one cycle of latency. Idle bytes have
bit 7 clear. A frame is six bytes, and the five bytes after a start byte
belong to the frame whatever their bit 7. The frame bytes are listed below.

=====  =================================  ===================================
Byte   Contents                           Node action
=====  =================================  ===================================
B0     ``{1, write, hop[5:0]}``           see below
B1     register address                   passed unchanged
B2     data bits [7:0]                    replaced on a read of this node
B3     data bits [15:8]                   replaced on a read of this node
B4     data bits [23:16]                  replaced on a read of this node
B5     data bits [31:24]                  replaced on a read of this node
=====  =================================  ===================================

A start byte with hop 63 belongs to a frame that has been served, and the
frame passes unchanged. With hop 1 to 62 the frame is forwarded with hop
decreased by 1. With hop 0 the frame is for this node. It is forwarded with
hop 63, a read replaces B2 to B5 with the register's value, and a write takes
effect after B5 while its data bytes pass unchanged. During a ring reset
``ring_out`` sends idle bytes (0x00) and ``ring_in`` is ignored.

4.2 Registers
-------------

The ring registers are 32 bits wide and are listed below. Unlisted addresses
read 0 and ignore writes, and so do ``CODE_k`` for ``k`` of N or more. Bits
outside the listed fields read 0 and ignore writes. Writes to read-only
registers are ignored.

=========  ================  ======  ===============  ==========================================
Address    Name              Access  Reset            Fields
=========  ================  ======  ===============  ==========================================
0x00       ``ID``            RO      0x5645_0N01      [15:8] N, 0x5645_0801 for N = 8
0x01       ``CONTROL``       WO      0                [0] ``bist_start``, [1] ``clear_illegal``.
                                                      Each is a pulse on a write of 1, and
                                                      reads return 0.
0x02       ``STATUS``        RO      0                [0] ``bist_busy``, [1] ``bist_done``,
                                                      [2] ``bist_fail``, [3] ``illegal_op``,
                                                      [4] ``core_ready``, [5] ``cfg_synced``
0x03       ``BIST_FAILMAP``  RO      0                [31:0] sticky fail bit per macro
0x04       ``BIST_CYCLES``   RO      0                [31:0] core cycles of the last test
0x08       ``SCR_X_INIT``    RW      0x0000_0001      [17:0] initial ``x`` of the scrambling code
0x09       ``SCR_Y_INIT``    RW      0x0003_FFFF      [17:0] initial ``y`` of the scrambling code
0x10+k     ``CODE_k``        RW      0                [8:0] ``mask``, [10:9] ``rot`` of correlator ``k``
=========  ================  ======  ===============  ==========================================

The STATUS bits have these meanings:

* ``bist_busy`` is set from a BIST start until the test is done.
* ``bist_done`` is set when the test started last has finished, and cleared
  by the next start.
* ``bist_fail`` is set when any bit of ``BIST_FAILMAP`` is set.
* ``illegal_op`` is sticky. It is set by an illegal opcode, from release
  1.1 by a VITERBI rejected for its block length, and from release 1.3 by a
  rejected DESPREAD continuation (section 3). It is cleared by
  ``CONTROL.clear_illegal`` or a core reset.
* ``core_ready`` is set when the core shadows have been loaded since the last
  core reset.
* ``cfg_synced`` is set when no configuration transfer is pending or in
  flight. All earlier ring writes are then in the core shadows.

STATUS, ``BIST_FAILMAP`` and ``BIST_CYCLES`` show the core's state as carried
by the last status transfer. They read 0 after a ring reset until the next
transfer.

4.3 Transfer to the core
------------------------

The ring registers reach the core shadows through a request and acknowledge
handshake. The ring side holds the data stable while the request is up, both
request and acknowledge pass two-flop synchronizers, and the core copies all
shadows when it sees the request. A ring write starts a transfer, and writes
made during a transfer start another one after it. Status returns to the
ring side through a second handshake of the same kind.

Each unit copies the configuration it uses when its operation issues, so one
operation never mixes two settings. The order of a ring write against the
operations accepted before a STATUS read that shows ``cfg_synced`` after the
write is free. Operations accepted after B2 of that read has left
``ring_out`` use the new value.

5 Memory test
=============

A test is started by writing 1 to ``CONTROL.bist_start``. The engine then
drops ``op_ready`` and stops accepting operations. It raises ``bist_en`` only
when every accepted operation, Viterbi blocks included, has finished and its
result beats have been taken. The controller then runs March C- on all 32
macros at once, drops ``bist_en`` at the end, sets ``bist_done``, updates
``BIST_FAILMAP`` and ``BIST_CYCLES``, and lets ``op_ready`` rise again.

Bit ``4p + m`` of ``BIST_FAILMAP`` belongs to partition ``p`` and macro ``m``,
as listed below.

===  ================
m    Macro
===  ================
0    register bank 0
1    register bank 1
2    survivor store A
3    survivor store B
===  ================

``BIST_CYCLES`` counts the core cycles from the start pulse in the core
domain to the end of the test, the drain included. The
contents of all macros are undefined after a test. Path metrics,
accumulators, correlator sums, hold registers, ring registers, core shadows
and the DESPREAD stream (its ``sf``, codes, chip index and symbol count) are
unchanged.
A core reset aborts a running test, and a ring reset does not.

6 Test ports
============

Scan is used in two settings, listed below. In both, ``clk`` runs at 10 ns.

=====================  ===========  =============  ===================================
Setting                ``scan_en``  ``test_mode``  Behaviour
=====================  ===========  =============  ===================================
Shift                  1            1              each chain shifts one bit per
                                                   clock, clock gates are open
Capture                0            1              macros are bypassed, each wrapper
                                                   drives its read data from bypass
                                                   registers of all macro inputs
=====================  ===========  =============  ===================================

``scan_in[12p+c]`` and ``scan_out[12p+c]`` (``c`` = 0 to 11) are chain ``c`` of
partition ``p``, and ``scan_in[96+c]`` and ``scan_out[96+c]`` (``c`` = 0 to 19)
are the top's chains. Each chain holds at most 500 flops on one clock. The
chains are stitched in the layout, and ``scan_out`` is tied to 0 in the RTL. In
functional use ``scan_en`` and ``test_mode`` are held at 0.

7 Partition ports
=================

7.1 Ports
---------

The ports of ``lane_pair`` are plain vectors, and all lie on the south edge of
the partition's frame. A command is the ``ctl_*`` bundle at the partition
pins in one cycle, called C below. The ports are listed below.

=========================================  ===  =====  ====================================================
Port                                       Dir  Width  Meaning
=========================================  ===  =====  ====================================================
``clk``                                    in   1      partition clock, root gate at the pin
``reset``                                  in   1      synchronous, active high
``test_mode``, ``scan_en``                 in   1      test settings of section 6
``scan_in``, ``scan_out``                  in,  12     scan chains, ``scan_out`` tied to 0 in the RTL
                                           out
``ctl_part_id``                            in   3      partition index ``p``, tied at the top
``ctl_clk_en``                             in   1      root clock gate enable
``ctl_rd_en``                              in   2      read bank ``b`` at ``ctl_rd_addr<b>``
``ctl_rd_addr0``, ``ctl_rd_addr1``         in   6      entry read in bank 0 and bank 1
``ctl_opa_en``, ``ctl_opa_bank``           in   1      load operand A from that bank's read data
``ctl_opb_en``, ``ctl_opb_bank``           in   1      load operand B from that bank's read data
``ctl_exec``                               in   4      execute code, listed below
``ctl_clear``                              in   1      MAC clears the accumulator first, DSP zeroes
                                                       the sums before this chip
``ctl_conj``                               in   1      MAC uses the conjugate of B
``ctl_acc``                                in   2      accumulator index
``ctl_shift``                              in   6      shift of ACCRD and of hold writes
``ctl_dsp_last``                           in   1      with EX_DSP0 or EX_DSP1, the symbol ends after
                                                       this chip
``ctl_wr_en``                              in   2      write bank ``b`` at ``ctl_wr_addr<b>``
``ctl_wr_addr0``, ``ctl_wr_addr1``         in   6      entry written in bank 0 and bank 1
``ctl_wr_src0``, ``ctl_wr_src1``           in   2      write source, listed below
``ctl_wr_hold0``, ``ctl_wr_hold1``         in   4      hold register ``k`` for WR_HOLD
``wb_data``                                in   64     data of WR_EXT, with the command
``opr_data``                               out  64     operand A register
``chip_scr``                               in   4      scrambling chip, lane ``2p`` in [1:0] and lane
                                                       ``2p+1`` in [3:2], with EX_DSP0 or EX_DSP1
``chip_ovsf``                              in   4N     rotation of local lane ``l``, correlator ``k``
                                                       in ``[2(lN+k)+1 : 2(lN+k)]``, with the command
``ctl_acs_en``                             in   1      ACS step
``ctl_acs_init``                           in   1      use the start metrics instead of ``pm_in``
``ctl_acs_k9``, ``ctl_acs_rate13``         in   1      mode of the step
``ctl_acs_slot``                           in   2      K=9 quarter ``j``, or K=7 step mod 4
``ctl_sv_wr_en``                           in   1      write the survivor word completed by this ACS
``ctl_sv_wr_addr``                         in   9      [8] macro (0 for A), [7:0] address
``bm_data``                                in   64     branch metric of outputs ``{g2, g1, g0} = c``
                                                       in ``[8c+7:8c]``, with the ACS command
``pm_out``                                 out  96     old metrics of the current slice, state
                                                       ``8j+i`` of the local set in ``[12i+11:12i]``
``pm_in_a``, ``pm_in_b``                   in   96     ``pm_out`` of partitions ``2p mod 8`` and
                                                       ``2p+1 mod 8``
``sv_rd_en``, ``sv_addr``                  in   1, 9   traceback read
``sv_data``                                out  32     survivor word read
``bist_en``                                in   1      macro inputs from the BIST side
``bist_rf_en``, ``bist_rf_we``             in   1      register bank operation, both banks
``bist_rf_addr``                           in   6      register bank address
``bist_ram_en``, ``bist_ram_we``           in   1      survivor store operation, both macros
``bist_ram_addr``                          in   8      survivor store address
``bist_data``                              in   1      background bit written, or expected on a read
``bist_clear``                             in   1      clears the sticky fail bits
``bist_fail``                              out  4      sticky fail bit per macro ``m`` (section 5),
                                                       a register output
=========================================  ===  =====  ====================================================

The execute codes and write sources are listed below.

=============  =====  ===============================  =============  =====  ====================
Execute code   Value  Action                           Write source   Value  Data
=============  =====  ===============================  =============  =====  ====================
EX_NONE        0      none                             WR_EXT         0      ``wb_data``
EX_MAC         1      multiply-accumulate              WR_ALU         1      lane ALU result
EX_ACCRD       2      accumulator read-out             WR_ACC         2      accumulator read-out
EX_ADD         3      lane add                         WR_HOLD        3      hold register ``k``
EX_SUB         4      lane subtract
EX_DSP0        5      correlate bits [15:0]
EX_DSP1        6      correlate bits [31:16]
EX_CORRD       7      close the symbol
=============  =====  ===============================  =============  =====  ====================

In K=7 the ACS of local state ``i`` takes its predecessors from local states
``2i`` and ``2i+1`` of ``pm_in_a`` for ``i`` below 4, and from local states
``2i-8`` and ``2i-7`` of ``pm_in_b`` for ``i`` of 4 or more. In K=9, during
quarter ``j``, state ``32p + 4j + i`` takes local states ``8j + 2i`` and
``8j + 2i + 1`` of ``pm_in_a``, and state ``32p + 16 + 4j + i`` takes the same
local states of ``pm_in_b`` (``i`` = 0 to 3). The slice shown on ``pm_out`` is
the registered ``ctl_acs_slot`` in K=9 and 0 in K=7.

7.2 Timing
----------

The latencies below are constants of ``ve_pkg`` and hold exactly, counted in
cycles after the command at C.

==============  =====  ===================================================================
Constant        Value  Meaning
==============  =====  ===================================================================
``LAT_RD_OPR``  3      read data and bank select enter the operand flops at the end of
                       C+2, and the operand is on ``opr_data`` during C+3
``LAT_EXEC``    3      EX codes use the operand registers as they are during C+3
``W_EXT``       1      macro write edge at the end of C+1 for WR_EXT
``W_HOLD``      3      macro write edge at the end of C+3 for WR_HOLD
``W_ALU``       4      macro write edge at the end of C+4 for WR_ALU
``W_ACC``       7      macro write edge at the end of C+7 for WR_ACC
``W_SV``        2      survivor word written at the end of C+2
``LAT_SV``      3      ``sv_data`` holds the word read during C+3, until the next read
``LAT_DRAIN``   12     cycles that ``ctl_clk_en`` stays high after the last activity
==============  =====  ===================================================================

These rules complete the timing:

* A survivor macro is enabled only in a cycle in which the trellis writes a
  word to it, traceback reads a word from it, or BIST makes an operation on
  it, and its enable is low in every other cycle. Traceback reads only words
  that the trellis has written, and March C- writes every word before it
  reads it.
* The macro read edge of a read command is at the end of C+1. A read command
  at C' sees the write of a command at C when ``C' >= C + W``. Operands hold
  until they are loaded again.
* MAC multiplies during C+3 and C+4 and accumulates at the end of C+5. ACCRD
  reads the accumulator in C+5, after all earlier MACs. A MAC followed at
  once by an ACCRD is therefore safe.
* ``chip_*`` arrive with the command and are pipelined to C+3. With
  ``ctl_dsp_last`` the sums, this chip included, move to hold at the end of
  C+3 and restart from zero. EX_CORRD moves the sums to hold at the end of C+3
  without adding a chip.
* A WR_HOLD command at C' reads the hold registers during C'+2. It is valid
  for ``C' >= C_last + 2``, where C_last is the command that filled them, and
  before their next capture.
* The ACS of a command happens in C+1. The ``ctl_acs_*`` fields and
  ``bm_data`` are flopped at the pins at the end of C, and the metric
  registers update at the end of C+1. ``pm_out`` shows the old set of the
  registers, and the top reads a finished K=7 block's final metrics from
  ``pm_out`` in the cycle after its last ACS.
* A BIST command sets its fields at C. The macro edge is at the end of C+1,
  the read compare at the end of C+2 and the sticky bit at the end of C+3.
* The root clock gate is enabled when ``ctl_clk_en`` or ``reset`` is high, or
  ``reset`` ended less than three cycles before. Its enable register resets
  to open. The top keeps ``ctl_clk_en`` high from the cycle of any command, or
  of BIST, ACS or survivor activity, until ``LAT_DRAIN`` cycles after it.

8 Meeting points
================

The outcome wherever two requests can meet on one register, bank, survivor
store, link or configuration value is listed below. "Free" means that either
order may be seen and both are correct.

+------------------------------------+--------------------------------------------+
| Requests                           | Outcome                                    |
+====================================+============================================+
| Ring write, and operations         | Free. Section 4.3 gives the later          |
| accepted before a STATUS read that | operations that use the new value.         |
| shows ``cfg_synced`` after it      |                                            |
+------------------------------------+--------------------------------------------+
| Two ring writes to one register    | The later one in ring order is kept, and   |
|                                    | the core shadows end with it.              |
+------------------------------------+--------------------------------------------+
| Ring write during a DESPREAD       | The stream keeps the codes copied at its   |
| stream                             | restart.                                   |
+------------------------------------+--------------------------------------------+
| Ring reset, and operations         | As for a ring write of every reset value.  |
+------------------------------------+--------------------------------------------+
| Operations on one vector register  | Results as in acceptance order. Hazards    |
| or accumulator                     | between operations are invisible and cost  |
|                                    | only stalls.                               |
+------------------------------------+--------------------------------------------+
| CMAC, then ACCRD of its            | ACCRD sees all earlier CMACs.              |
| accumulator                        |                                            |
+------------------------------------+--------------------------------------------+
| DESPREAD, then CORRD               | CORRD closes a symbol holding all earlier  |
|                                    | chips.                                     |
+------------------------------------+--------------------------------------------+
| CORRD inside a DESPREAD stream,    | The continuation goes on at the chip index |
| then a continuation                | after the CORRD. The symbol still ends a   |
|                                    | multiple of SF chips after the restart and |
|                                    | keeps its number for its registers, but it |
|                                    | holds only the chips after the CORRD.      |
+------------------------------------+--------------------------------------------+
| DESPREAD whose destinations        | The results of that DESPREAD are           |
| overlap its own sources            | undefined.                                 |
+------------------------------------+--------------------------------------------+
| Two sources in one bank            | Two read cycles per step, same results.    |
+------------------------------------+--------------------------------------------+
| Hold drain, and other bank writes  | The other writes wait, same results.       |
+------------------------------------+--------------------------------------------+
| Read and write edge on one         | Not allowed at the partition, and the top  |
| register bank entry in one cycle   | does not issue it.                         |
| (``C' = C + W - 1``)               |                                            |
+------------------------------------+--------------------------------------------+
| K=7 block, and its survivor bank   | The block waits at its start until         |
| still busy                         | traceback has read the bank.               |
+------------------------------------+--------------------------------------------+
| K=9 survivor write, and the oldest | The trellis stalls before the write. The   |
| word traceback still needs         | block does not wait for a whole bank at    |
|                                    | its start.                                 |
+------------------------------------+--------------------------------------------+
| Trellis write and traceback read   | Never in one cycle. Traceback uses the     |
| on one survivor macro              | cycles the trellis leaves free.            |
+------------------------------------+--------------------------------------------+
| VITERBI of one mode after a block  | Results as if alone. The trellis stalls    |
| of the other mode                  | until the words it would overwrite have    |
|                                    | been read.                                 |
+------------------------------------+--------------------------------------------+
| LOAD and VITERBI on the sample     | Beats go to the operations in acceptance   |
| link                               | order.                                     |
+------------------------------------+--------------------------------------------+
| STORE and VITERBI on the result    | Beats leave in acceptance order.           |
| link                               |                                            |
+------------------------------------+--------------------------------------------+
| BIST start during traffic          | Waits for every accepted operation and     |
|                                    | result, Viterbi blocks included. No        |
|                                    | transfer is cut short.                     |
+------------------------------------+--------------------------------------------+
| BIST start while a test is pending | Ignored.                                   |
| or running                         |                                            |
+------------------------------------+--------------------------------------------+
| BIST start and a core reset        | A start whose pulse reaches the core       |
|                                    | before the reset is aborted with its test. |
|                                    | A start whose B5 arrives after ``rst_n``   |
|                                    | falls runs after the reset. A start        |
|                                    | between the two is free.                   |
+------------------------------------+--------------------------------------------+
| ``clear_illegal`` and an illegal   | Free. The bit may end set or clear.        |
| opcode, a VITERBI rejected for its |                                            |
| block length, or a rejected        |                                            |
| DESPREAD continuation, in the same |                                            |
| cycle                              |                                            |
+------------------------------------+--------------------------------------------+
| DESPREAD continuation, and the     | Judged against the restart's ``sf`` from   |
| restart before it still waiting or | the restart's acceptance on (release 1.3). |
| running                            |                                            |
+------------------------------------+--------------------------------------------+
| DESPREAD continuation after a      | Judged against the stream that the         |
| rejected continuation              | rejected one would have continued.         |
+------------------------------------+--------------------------------------------+
| Core reset during a DESPREAD       | The stream is closed, and a continuation   |
| stream                             | accepted after the reset is rejected.      |
+------------------------------------+--------------------------------------------+
| Ring reset or memory test during a | The stream is kept, and a continuation     |
| DESPREAD stream                    | after either goes on with it.              |
+------------------------------------+--------------------------------------------+
| Core reset during traffic or a     | Accepted operations, undelivered beats and |
| test                               | the test are dropped (section 2.4).        |
+------------------------------------+--------------------------------------------+
