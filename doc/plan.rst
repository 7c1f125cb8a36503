===================================
Complex Vector Engine Specification
===================================

1 Design
========

The complex vector engine runs decoded vector operations for the modem
baseband, which holds two such engines side by side. It works on sixteen
complex lanes of 16-bit I and Q, despreads CDMA chips on 16N correlators and
decodes convolutional codes with a 64-state (K=7) or 256-state (K=9) Viterbi
decoder. It is built in ASAP7 for a core clock of 850 MHz, with about 248,000
cells and 32 SRAM macros as placed.

The design has two levels. The top, ``vector_engine``, contains the issue
sequencer, the link buffers, the scrambling and channelization code
generators, the branch metric unit, the four-stage butterfly permute network,
the trellis state exchange, the traceback unit, the BIST controller and the
ring node. The partition ``lane_pair`` is hardened once and placed eight times
as ``u_lane_pair_0`` to ``u_lane_pair_7``, with no parameter override.

Partition ``p`` holds the resources listed below.

==================  ==========================================================
Resource            Contents of partition ``p``
==================  ==========================================================
Lanes               lanes ``2p`` and ``2p+1``, each with a complex MAC lane of
                    four 16x16 multipliers and four 40-bit complex accumulators
Correlators         N per lane, 8-bit complex samples times chips of ±1±j,
                    20-bit sums and one hold register per correlator
ACS units           eight, with an old and a new set of 32 path metrics of
                    12 bits
K=7 states          ``8p`` to ``8p+7``
K=9 states          ``32p`` to ``32p+31``
Register banks      two 1R1W 64x64 macros, lane ``2p`` in bits [31:0] and
                    lane ``2p+1`` in bits [63:32]
Survivor store      two single-port 256x32 macros, A and B
==================  ==========================================================

N is the parameter ``CORRELATORS_PER_LANE`` of ``ve_pkg``, the only size
parameter of the design. Its range is 4 to 10 and 8 is planned. N is fixed
after the first synthesis to bring the total as placed nearest 248,000 cells,
and it is checked again against the first placed partition.

The permute network and the state exchange use the radix-2 butterfly links
between pipeline stages of a lane-and-stage SIMD tile, as described in
"SSM-RDU: A Reconfigurable Dataflow Unit for Long-Sequence State-Space
Models", section "PCU FFT Mode".

2 Operations
============

2.1 Registers and data format
-----------------------------

The engine has 128 vector registers of 512 bits, one 32-bit element per lane.
An element holds ``{Q[15:0], I[15:0]}`` in two's complement. Register ``v``
lives in bank ``v[0]`` at entry ``v[6:1]``, and a bank is one 64x64 macro in
each partition. Each lane has four complex accumulators with 40-bit I and
40-bit Q. Vector registers are undefined after a core reset or a memory
test.

Operations are executed in the order they are accepted. A vector operation
has a length of ``len_m1 + 1`` register steps (1 to 64), and step ``i`` uses
registers ``vd+i``, ``va+i`` and ``vb+i``. Steps take effect in order, so a
step reads what an earlier step of the same operation wrote. Register indices
wrap modulo 128.
The bit positions of the fields and the opcode values are given in the
Interface Specification, section 3.

2.2 Arithmetic
--------------

Results are defined with these functions:

* ``rnd(x, s) = (x + (s > 0 ? 2^(s-1) : 0)) >>> s``, an arithmetic shift
  computed wide enough not to overflow.
* ``sat16(x)`` clamps ``x`` to the range -32768 to 32767.
* The complex product ``a*b`` has ``re = aI*bI - aQ*bQ`` and
  ``im = aI*bQ + aQ*bI``. With ``conj`` set, ``bQ`` is replaced by ``-bQ``.
* Accumulators wrap at 40 bits.

2.3 Results
-----------

The result of each operation is given below for lane ``l`` and step ``i``.
``a`` is lane ``l`` of ``v[va+i]`` and ``b`` is lane ``l`` of ``v[vb+i]``.

===========  =================================================================
Operation    Result
===========  =================================================================
NOP          None.
LOAD         ``v[vd+i]`` takes four beats of the sample link. Bits
             ``[32j+31:32j]`` of beat ``b`` go to lane ``4b+j``.
STORE        Four beats of ``v[va+i]`` leave on the result link, packed as for
             LOAD.
CMAC         ``acc[l][acc]`` becomes ``(clear and i = 0 ? 0 : acc[l][acc]) +
             a*b``, with ``b`` conjugated when ``conj`` is set.
ACCRD        Lane ``l`` of ``v[vd]`` becomes
             ``{sat16(rnd(accQ, shift)), sat16(rnd(accI, shift))}`` of
             ``acc[l][acc]``. The length is ignored and the accumulator is
             unchanged.
VADD         ``v[vd+i]`` becomes ``sat16(a + b)`` for I and for Q.
VSUB         ``v[vd+i]`` becomes ``sat16(a - b)`` for I and for Q.
PERM         ``v[vd+i]`` becomes the butterfly of ``v[va+i]`` under ``perm``
             (section 2.4).
DESPREAD     Correlates ``v[va]`` to ``v[va+len-1]`` and writes one register
             per correlator and symbol (section 2.5).
CORRD        Closes the current symbol and writes its N results to ``v[vd]``
             to ``v[vd+N-1]`` (section 2.5).
VITERBI      Decodes one block from the sample link to the result link
             (section 2.6).
FENCE        Waits until all earlier operations have completed, their result
             beats have been taken and their registers are written.
Other codes  Accepted and ignored. The sticky bit ``STATUS.illegal_op`` is
             set.
===========  =================================================================

Hazards between operations are invisible, so a later operation always sees
the results of earlier ones in registers, accumulators and correlators. The
outcome wherever two requests meet on one resource is given in the Interface
Specification, section 8.

2.4 Permute
-----------

The permute network treats the vector as 16 elements in lane order and applies
four stages in the order ``s`` = 0, 1, 2, 3. Stage ``s`` pairs element ``i``
with element ``i ^ 2^s`` for the eight pairs whose lower element has bit ``s``
clear. The pairs are numbered ``j`` = 0 to 7 in increasing order of their
lower element, and stage ``s`` swaps pair ``j`` when bit ``8s+j`` of ``perm``
is set. For example, ``perm = 0x000000FF`` swaps every even lane with the odd
lane above it, and ``perm = 0xFF000000`` swaps lanes 0 to 7 with lanes 8 to
15.

Stage 0 swaps the two lanes of one partition, stage 1 joins partitions ``p``
and ``p^1``, stage 2 joins ``p`` and ``p^2`` and stage 3 joins ``p`` and
``p^4`` across the spine. Each stage is registered, and the network has a
latency of four cycles.

2.5 Despreading
---------------

For DESPREAD a register holds 32 consecutive complex samples of 8 bits. Lane
``l`` holds sample ``2l`` in element bits [15:0] and sample ``2l+1`` in bits
[31:16], each as ``{Q[7:0], I[7:0]}``. This is the order in which a LOAD
leaves them.

The chip index ``n`` counts from the last restart. Register step ``r`` of a
stream covers samples ``n = 32r`` to ``32r+31`` and is read once every two
cycles. Lane ``l`` takes sample ``32r+2l`` in the first cycle and sample
``32r+2l+1`` in the second, and correlator ``k`` of lane ``l`` multiplies it
by the conjugate of the combined chip ``c_k(n)`` at that same index. The code
generators therefore produce 16 scrambling chips and 16N channelization chips
per cycle.

The scrambling code is the 3GPP downlink Gold code with 18-bit registers
``x`` and ``y``, loaded from ``SCR_X_INIT`` and ``SCR_Y_INIT`` at a restart.
For each chip, ``I = x0 ^ y0`` and
``Q = (x4 ^ x6 ^ x15) ^ (y5 ^ y6 ^ y8 ^ y9 ^ y10 ^ y11 ^ y12 ^ y13 ^ y14 ^ y15)``.
Both registers then shift right (bit ``i`` takes bit ``i+1``), with new bit 17
equal to ``x0 ^ x7`` and ``y0 ^ y5 ^ y7 ^ y10``. The chip value is
``scr(n) = (1 - 2I) + j(1 - 2Q)``.

Correlator ``k`` uses the 9-bit ``mask`` and 2-bit ``rot`` of ring register
``CODE_k``. Its rotation is ``r_k(n) = 2*parity(n & mask) + rot`` modulo 4,
and its combined chip is ``c_k(n) = scr(n) * j^r_k(n)``, again ±1±j. With
sample ``s`` and chip ``c`` the correlator adds ``sI*cI + sQ*cQ`` to its real
sum and ``sQ*cI - sI*cQ`` to its imaginary sum. Sums are 20-bit two's
complement and wrap.

A symbol is SF chips, coded in the ``sf`` field as 0 for 128, 1 for 256, 2 for
512 and 3 for 1024. Each lane sees SF/16 chips of a symbol, one per cycle. At
the end of each symbol the correlator sums move into their hold registers and
restart from zero, and accumulation goes on without a gap. Symbol ``s`` of a
stream, counted from its restart, writes its N results to registers
``vd + s*N + k`` (``k`` = 0 to N-1, modulo 128). Each result holds
``{sat16(rnd(Q, shift)), sat16(rnd(I, shift))}`` per lane. Consecutive
destinations alternate banks, and the hold registers drain through both bank
write ports in ceil(N/2) cycles during the next symbol. The shortest symbol
lasts eight cycles (SF 128) and the longest drain takes five (N = 10).

Each lane's result is a partial correlation over the chips of that lane. The
sum across the 16 lanes is formed afterwards with PERM and VADD.

A DESPREAD with ``clear`` set restarts the codes, the chip index, the symbol
count and the sums, and takes the code registers as they are at its issue. A
DESPREAD with ``clear`` clear continues the stream of the previous DESPREAD
with its codes, chip index, symbol count and partial sums, and writes with the
``vd`` and ``shift`` of the restarting operation. Its own ``vd`` and ``shift``
are ignored, and its ``sf`` must equal that of the stream. From release 1.3
a continuation with another ``sf``, or with no restart accepted since the
core reset, is rejected like an illegal opcode (Interface Specification,
section 3). A stream may end an operation in the middle of a symbol.

CORRD closes the current symbol, which may be partial. The sums move into the
hold registers and are written to ``v[vd]`` to ``v[vd+N-1]`` with the
``shift`` of the CORRD. The sums restart from zero, while the chip index and
the symbol count of the stream are unchanged.

2.6 Viterbi decoding
--------------------

The encoder state ``s`` holds the last K-1 input bits, the newest in bit K-2.
With input ``u`` the register is ``r = (u << (K-1)) | s``, the output for
polynomial ``g`` is ``parity(g & r)`` and the next state is
``(s >> 1) | (u << (K-2))``. The field ``k9`` selects K=7 tail-biting (0) or
K=9 zero-terminated (1), and ``rate13`` selects rate 1/2 (0) or 1/3 (1). The
polynomials are listed below in octal, in output order.

=====  ======  ===  ===  ===
Mode   Rate    g0   g1   g2
=====  ======  ===  ===  ===
K=7    1/2     133  171
K=7    1/3     133  171  165
K=9    1/2     561  753
K=9    1/3     557  663  711
=====  ======  ===  ===  ===

Soft values arrive on the sample link as 8-bit two's complement, 16 to a beat
with byte 0 in bits [7:0]. A positive value means bit 0. A block's soft values
are step-major (g0, g1 and g2 of step 0, then step 1), start on a fresh beat,
and the padding of the last beat is ignored. Each value is clipped to ``c`` in
the range -32 to 31. The cost of an expected 0 is ``31 - c`` and of an
expected 1 is ``c + 32``, and the branch metric is the sum of the costs over
the outputs of the rate, at most 189.

The ACS gives state ``s'`` the smaller of ``pm[p0] + bm(p0 -> s')`` and
``pm[p1] + bm(p1 -> s')``, where ``p0 = 2s' mod 2^(K-1)`` and
``p1 = p0 + 1``. The decision is 1 when ``p1`` wins strictly, that is when
``(m1 - m0) mod 4096`` read as a signed 12-bit value is negative. Path metrics
are 12-bit and wrap.

The block limits, windows and decoded bits are listed below. ``L`` is the
``vlen`` field and ``T`` the number of trellis steps executed.

==========================  ==========================  ==========================
Item                        K=7 tail-biting             K=9 zero-terminated
==========================  ==========================  ==========================
Block length ``L``          1 to 960                    9 to 512, with 8 tail steps
Steps ``T``                 ``W + L + W``, ``W`` = 32   ``L``
Soft stream                 prefix of the last ``W``    the block
                            steps, the block, suffix
                            of the first ``W`` steps
Start metrics               0 for all 64 states         0 for state 0, 512 for
                                                        the others
Traceback start             best state after step       state 0 (see below)
                            ``T-1``
Decoded bits                ``u`` at steps ``W`` to     ``u`` at steps 0 to
                            ``W+L-1``                   ``L-9``
==========================  ==========================  ==========================

A VITERBI whose ``L`` lies outside its block length range is undefined in
release 1.0. Release 1.1 rejects it like an illegal opcode, with no beat on
either link and no other effect, as the Interface Specification, section 3,
gives.

The best state has the smallest metric in the 12-bit modulo order, with ties
to the lowest index. Traceback from state ``S`` after step ``t`` gives
``u_t = S[K-2]`` and the earlier state ``((S << 1) | dec_t(S)) mod 2^(K-1)``.
K=7 traces back once over all ``T`` steps.

K=9 traces back in a sliding window of ``D`` = 64 steps. When the trellis
has completed step ``t = 64m + 127`` (``m`` = 0, 1, ...) and ``t < T-1``, a
traceback starts from state 0 at step ``t``, runs back to step ``64m`` and
gives the decoded bits of steps ``64m`` to ``64m+63``. After step ``T-1`` a
final traceback from state 0 gives the bits not yet given, up to step
``L-9``. The result may differ from a full traceback, and the reference model
follows this window.

The decoded bits of a block are packed LSB first into 128-bit result beats,
the first decoded bit in bit 0 of beat 0, with the last beat zero-padded.

The metric spread stays inside the 12-bit modulo range. Every state is
reachable from any other in K-1 steps. After K-1 steps the spread is at
most (K-1) x 189, which is 1,134 for K=7 and 1,512 for K=9. The compare sees
at most that plus one branch metric, 1,701. In the first eight K=9 steps a
candidate from a state not yet reachable from state 0 is at most
512 + 8 x 189 = 2,024 above the smallest. All of these are below 2,048.

2.7 Survivor storage
--------------------

Each partition packs the decisions of its eight ACS units into 32-bit survivor
words. The traceback unit reads one address in all eight partitions, 256 bits
a cycle, and follows four K=7 steps or one K=9 step per cycle, four times the
rate of the trellis.

In K=7 a word holds four steps, with the decision of state ``s'`` in bit
``(step mod 4)*8 + (s' - 8p)`` and the word at address ``step/4``. A block of
at most 1,024 steps fits one macro. Blocks alternate between bank 0 (macro A)
and bank 1 (macro B). A bank is busy from the end of its block until traceback
has read it, and a block waits at its start for its bank, so a long block
followed by a short one, or a result link held off, stalls the trellis
instead of losing decisions.

In K=9 a word holds one step of the partition's 32 states. State
``32p + 4j + i`` is in bit ``8j + i`` and state ``32p + 16 + 4j + i`` in bit
``8j + 4 + i`` (``i`` and ``j`` = 0 to 3). The two macros form one circular
store of 512 words, word ``w`` at address ``w[7:0]`` of macro ``w[8]`` (0 for
A). The word of a step is the running step count of the K=9 stream modulo
512, continued across blocks. Before each survivor write the trellis checks
the oldest word that traceback still needs and stalls when the write would
reach it. Blocks start without waiting for a whole bank. Traceback uses the
three cycles in four that the trellis leaves free on each single-port macro.

In K=9 each partition computes, in quarter ``j`` of a step, the states
``32p + 4j + i`` and ``32p + 16 + 4j + i``. The sources send their local old
states ``8j`` to ``8j+7`` in each quarter, and the exchange is the same
96-bit bus as in K=7. Partition ``p`` takes its predecessors from partitions
``2p mod 8`` and ``2p+1 mod 8``. Path metrics are double buffered because a
quarter writes states that a later quarter of the same step still reads.

3 Throughput
============

The peak rates below are measured by the testbench's sustained workload and
printed as ``FIGURE`` lines.

============================  =================================================  ================
Figure                        Meaning                                            Target
============================  =================================================  ================
``cmac_per_cycle``            complex MACs per cycle, CMAC stream                at least 16
``correlations_per_cycle``    chip correlations per cycle, despread stream       16N, at least 64
                              with its hold drain
``correlators_per_lane``      N as built                                         4 to 10
``k7_steps_per_cycle``        64-state trellis steps per cycle, K=7 blocks       at least 1.0
``k9_steps_per_cycle``        256-state trellis steps per cycle, K=9 blocks      at least 0.25
``bist_cycles``               core cycles of a memory test started from idle     at most 4,000
============================  =================================================  ================

The rates rest on these rules:

* Consecutive CMAC operations with ``va`` and ``vb`` in different banks run
  one step per cycle with no bubble between operations. Sources in one bank
  take two cycles a step.
* DESPREAD reads one register every two cycles with no bubble between
  consecutive DESPREAD operations, and all 16N correlators work every cycle.
* VITERBI runs one K=7 step per cycle, or one K=9 step per four cycles, back
  to back across blocks while the survivor store is free and soft values are
  available.
* LOAD and STORE move one beat per cycle.

Each rate is measured twice from idle, over a stream of length L and one of
2L, with L at least 1,000 cycles of work and the far ends of the links never
stalling. Each stream is closed by a STORE that depends on its last
operation. The time of a stream runs from its first acceptance to the last
beat of that STORE, and the rate is the difference in work divided by the
difference in time, so pipeline fill and drain cancel and no queued work is
counted untimed. Trellis steps count all steps executed, the K=7 prefix and
suffix included.

``bist_cycles`` counts core clock cycles from the ``ring_clk`` edge that takes
the last byte (B5) of the CONTROL write starting the test into ``ring_in``, to
the ``ring_clk`` edge at which data byte B2 of a STATUS read showing
``bist_done`` appears on ``ring_out``. The testbench polls STATUS back to back.
March C- takes 2,560 cycles, and the crossing of the start, the status
handshake and the polling interval add a few ring clock periods of 8.5 core
cycles each. A run is estimated at about 2,700 cycles.

4 Clocks, resets and modes
==========================

4.1 Clocks and modes
--------------------

The engine has a core clock ``clk`` and a ring clock ``ring_clk``. The only
crossings between them are the request and acknowledge handshakes of the
configuration and status transfers, each with two-flop synchronizers. The
timing modes are listed below. Their names are those of the sign-off limits
and are kept.

=========  ============  ======================  ========================================
Mode       ``clk``       ``ring_clk``            Case analysis
=========  ============  ======================  ========================================
func       1.176 ns      10 ns, asynchronous     ``scan_en`` 0, ``test_mode`` 0,
                                                 ``bist_en`` 0
bist       1.176 ns      10 ns, asynchronous     ``scan_en`` 0, ``test_mode`` 0,
                                                 ``bist_en`` 1
shift      10 ns         10 ns                   ``scan_en`` 1, ``test_mode`` 1
=========  ============  ======================  ========================================

``bist_en`` is the register ``bist_en_q`` of the BIST controller ``u_bist`` and
an input of each partition. It selects the BIST side of the macro input muxes.
The func mode times the functional paths through them and the bist mode the
BIST paths at speed.

Scan capture through the macro bypass (``test_mode`` 1, ``scan_en`` 0) falls in
none of the three modes, and its bypass registers sit on macro clocks that
lead the flops (section 6.4). It is therefore analysed as a fourth case, with
a 10 ns clock, by the project's flat timing script, for setup at SS and for
hold at SS and FF, on both levels routed with extracted parasitics.

Setup uncertainty is 35 ps and hold uncertainty 8 ps in all modes. Setup is
timed at SS (0.63 V, 100 C), hold at SS and FF, both with 5% OCV.

4.2 Resets
----------

Every flip-flop has a synchronous reset or none, because the ASAP7 scan flops
have no asynchronous reset. ``rst_n`` passes a two-flop synchronizer in the
``clk`` domain and becomes ``core_reset``, which reaches each partition through
one top flip-flop as ``reset``. ``ring_rst_n`` passes a two-flop synchronizer in
the ``ring_clk`` domain and becomes ``ring_reset``. Each reset pin must stay low
for at least four cycles of its clock, with the clock running. A shorter pulse
of ``rst_n`` that still reaches ``core_reset`` resets the core completely as
well, because the gates are held open while ``reset`` itself is asserted.

The core ends of the configuration and status handshakes are reset by
``ring_reset``, which reaches them through a second synchronizer on ``clk``.
Until then the ring side may still hold its power-up state, including a
request with a stale snapshot. ``ring_rst_n`` therefore also passes a
two-flop synchronizer on ``clk`` (``u_ring_pin_sync``), which holds those core
ends in reset and blocks every capture while it shows the pin low. A core
released before the ring domain takes no transfer, start or clear pulse
until the ring side has been reset and has sent its defaults.

The partition's root clock gate and the unit gates are forced open while
``reset`` is asserted and for two cycles after, and their enable registers
reset to open. The synchronous reset then sees clock edges.

The effect of each reset alone is given below.

+----------------------+----------------------------------------------------------+
| Reset                | Effect                                                   |
+======================+==========================================================+
| ``rst_n`` alone      | Clears the sequencer, the op queue, the units, the path  |
|                      | metrics and the sticky ``illegal_op``. Accepted          |
|                      | operations and their remaining sample and result beats   |
|                      | are dropped. A BIST run is aborted and its status        |
|                      | returns to 0. Accumulators and correlator sums are       |
|                      | cleared to zero. The ring registers keep their values    |
|                      | and are copied again into the core shadows, and          |
|                      | ``op_ready``                                             |
|                      | rises only after that copy.                              |
+----------------------+----------------------------------------------------------+
| ``ring_rst_n`` alone | Returns the ring registers to their reset values and     |
|                      | drops any frame in progress. The defaults reach the core |
|                      | shadows by the next transfer, with the same ordering as  |
|                      | a ring write. The core keeps running, a BIST run         |
|                      | continues and STATUS shows the core's state again after  |
|                      | the next status transfer.                                |
+----------------------+----------------------------------------------------------+
| Both                 | Power-on state. ``op_ready`` rises once both domains are |
|                      | out of reset and the shadows hold the defaults.          |
+----------------------+----------------------------------------------------------+

The links in reset are described in the Interface Specification, section 2.4.

5 Floorplan
===========

5.1 Outline
-----------

The partitions stand in two rows of four, column ``c`` holding partition
``c`` in the north row and partition ``c+4`` in the south row. A logic spine
runs the full width between the rows and holds all top cells. Plain channels
of 10 um separate the partitions of a row and hold no cells. The width is
four partitions and three channels, and the height is two partitions and the
spine. The plan of 110 x 90 um partitions and a 50 um spine gave about
470 x 230 um. As built, the partition is 109.5 x 90.2 um and the spine
72 um, so the die is 473.9 x 258.9 um (run R04 in runs/).

5.2 Partition size
------------------

A partition was planned at 29,000 cells and four macros. At an assumed
average of 0.144 um\ :sup:`2` per cell the cells needed 4,180 um\ :sup:`2`,
and the macros add 2 x 8.36 x 28 + 2 x 8.36 x 42 = 1,170 um\ :sup:`2`. At 54%
utilization of cells and macros that is 9,900 um\ :sup:`2`, or 110 um by
90 um. The floorplan stage derives the outline from the synthesized cell
area, with flops counted at the area of their scan twins, at 54%. At N = 9
the placed partition holds 4,032 um\ :sup:`2` of cells in a 9,685
um\ :sup:`2` core (53.7%), and 55.2% after the clock tree and hold repair.

5.3 Spine height
----------------

The top routes horizontally only inside the spine, because the partitions
block M1 to M6 and M8 carries power. The spine height is therefore set by the
nets that cross its middle, between columns 1 and 2. The plan counted about
1,300:

* 512 of permute stage 2, which joins columns 0 and 1 to columns 2 and 3 in
  both rows
* 384 of the state exchange, the outputs of partitions 2 to 5, each of which
  feeds two partitions across the middle
* about 400 of the issue, chip, metric and survivor buses

M2, M4 and M6 give 27.8, 20.8 and 15.6 horizontal tracks per um (pitches 36,
48 and 64 nm). M2 is counted at a third, because the cells and rails of the
spine take most of it. At 60% use that leaves 0.6 x (9.3 + 20.8 + 15.6) = 27
tracks per um, so 1,300 nets need 48 um. The first placed top had 1,817 nets
across the middle, mainly wider broadcast buses than planned, and global
routing overflowed 6,109, 545 and 260 gcells at spine heights of 50, 64 and
72 um. The spine is 72 um, and the routed top has no global-routing
overflow and no router violations (run R04).

5.4 Partition placement and orientation
---------------------------------------

In its frame a partition has all pins and its clock pin on its south
edge. The instances are placed so that this edge faces the spine, as listed
below.

=======================================  =========  =======  ===========
Instances                                Row        Columns  Orientation
=======================================  =========  =======  ===========
``u_lane_pair_0`` to ``u_lane_pair_3``   north      0 to 3   R0
``u_lane_pair_4`` to ``u_lane_pair_7``   south      0 to 3   MX
=======================================  =========  =======  ===========

The worst state exchange legs cross two columns and the spine, for example
from partition 4 (south row, column 0) to partition 2 (north row, column 2).
Permute stage 3, between partitions ``p`` and ``p^4``, crosses the spine
vertically.

5.5 Die pins
------------

The pins are placed by edge:

* West: the operation link and the ring ports, with the op input flops, the
  sequencer, the ring node and the BIST controller at the west end of the
  spine.
* North: the sample and result links over the middle columns. Their wires
  cross the north row on M7 to the link buffers in the spine.
* South: ``clk``, ``rst_n`` and the test ports. The clock enters at the middle
  and is carried on M7 over the south row to the spine centre.
* East: no pins, because this edge abuts the second engine.

5.6 Macros in a partition
-------------------------

Macros are never rotated, because their pins are M4 shapes on one side edge.
Their places in the partition's frame, where the south edge faces the
spine, are listed below.

====================  ======================  ===========  ==========
Macro                 Corner                  Orientation  Pins face
====================  ======================  ===========  ==========
Register bank 0       south-west (spine)      MY           east
Survivor store B      north-west (far)        MY           east
Register bank 1       south-east (spine)      R0           west
Survivor store A      north-east (far)        R0           west
====================  ======================  ===========  ==========

Lane ``2p`` and its correlators lie in the west half and lane ``2p+1`` in the
east half, with the operand flops beside the bank pins. The ACS array lies at
the middle of the spine edge, between the exchange pins and the decision
packer of the survivor stores.

5.7 Layers and power grid
-------------------------

Partitions route on M1 to M6 and the top on M1 to M7, where M7 is vertical.
M8 and M9 carry power.

The partition grid has M1 and M2 rails, M5 straps and M6 straps, which are
its supply pins. Each partition puts at least two M5 straps across each
macro, over its M4 pins. The top grid adds M8 and M9 over the whole die and
drops to the partitions' M6 through M7. The top's supply sources model the
chip's bumps as M9 points spread over each bump's pad on a stated grid. The
partitions reach about 1.6 W/mm\ :sup:`2`, and a single point per bump at a
50 um pitch already drops 2.7% at that density. The bump pitch and the M8
and M9 strap widths are set from the first power run.

5.8 Spare cells
---------------

Both levels carry groups of spare cells, so that a fix after tape-out can be
made in the metal layers alone. The mix follows the 52 gates that the 1.1
ECO added to the top (run R14): 10 inverters, 26 AND-OR and OR-AND gates
(AO21, AO221, AO32, AO332, OA22, OA211, OA331), 14 AND and OR gates of two to
four inputs and one NAND2, while three existing registers changed their next
state and none was added. In spare cells each AND-OR becomes an AOI or OAI
with an inverter, and each AND or OR a NAND or NOR with an inverter, so the
inverting kinds are given twice. XOR and XNOR serve comparisons, which made
up the 1.1 change, and flops serve a missed pipeline stage or a new flag.
Buffers of two sizes mend a rewired net that has grown long. Every group
holds the mix below.

========  ==========================  =====  =========================
Kind      Cell                        Count  Inputs
========  ==========================  =====  =========================
flop      ``DFFHQNx1``                2      D on TIELO, CLK on a leaf
inv       ``INVx1``, ``INVx3``        2, 1   TIELO
buf       ``BUFx2``, ``BUFx4``        1, 1   TIELO
nand2     ``NAND2x1``                 2      TIEHI
nor2      ``NOR2x1``                  2      TIELO
aoi21     ``AOI21x1``                 1      TIEHI
oai21     ``OAI21x1``                 1      TIELO
aoi22     ``AOI22x1``                 1      TIEHI
oai22     ``OAI22x1``                 1      TIELO
xor2      ``XOR2x1``                  1      TIEHI
xnor2     ``XNOR2x1``                 1      TIEHI
tie       ``TIELOx1``, ``TIEHIx1``    1, 1   none
========  ==========================  =====  =========================

The spares are RVT. 48 of the 52 ECO gates were mapped to RVT, it is the
flavor of lowest leakage among those the design uses, and spares leak at
every moment whether used or not. A metal-only change cannot swap the
flavor, so a spare on a path with little slack is a poor choice, and the
change picks the group by slack as well as distance.

The groups stand on a grid that the spare cell stage lays after global
placement. It takes the box of the level's placement rows and divides it
into the fewest tiles whose centre lies within 85% of the reach (30 um in
the partition, 40 um at the top, Manhattan) of every tile corner, leaving
the rest for legalization and repair. A group centre that falls into a
macro's keep-out moves just beyond its nearest edge. The grids are given
below.

=================  ===================  ===========  ===========  ========
Level              Rows box (um)        Grid         Tile (um)    Spares
=================  ===================  ===========  ===========  ========
``lane_pair``      108.7 x 89.1         4 x 4        27.2 x 22.3  304
``vector_engine``  473.9 x 63.5 spine   2 x 14       33.9 x 31.7  532
=================  ===================  ===========  ===========  ========

In the partition the four columns fall between the two macro columns, and
the second row runs along the channel between the register banks and the
survivor stores. At the top the rows box is the spine, whose fourteen
columns fall three or four to each column of partitions.

Each group has one TIELO and one TIEHI. Every gate input and each flop's D
is tied through them, never to a rail, so that a change can take a pin
off its tie by cutting one wire. NAND, AOI, XOR and XNOR inputs go to
TIEHI and the others to TIELO. The gates, the tie cells and the tie nets
are marked so that no repair, resizing or buffering touches them. The
flops' CLK is joined to the level's clock port before the clock tree is
built, so the tree builder hangs them on its leaf buffers like any
register, and they are marked once the tree is built. Their QN is open.

Spare flops are plain ``DFFHQNx1`` and stay outside the scan chains. A
flop in a chain would put its shift path, and a change of chain order,
into every metal-only change that uses it. The chains therefore keep their
length (at most 500 flops, section 7.3), and a spare flop that a change
brings into use is not on scan until the next base release.

A metal-only change joins a spare cell as follows. All cell pins lie on
M1, which carries only pins and rails, so the change keeps M1 and every
layer below it and rewires V1 and above: V1 and M2 to M6 in the partition
(M7 and above belong to the top), and V1 and M2 to M7 at the top, whose
M8 and M9 grid stays. A tie is cut by removing the tie net's V1 and M2
segment at the spare's input pin and routing the pin to its new net. Each
spare pin, the open QN and the tie outputs included, is reached from M2
through V1 like any other cell pin. The change is routed as an ECO on the
routed database, and sign-off's frozen table holds the base layers.

A spare flop has no reset pin. Every register of the design takes the core
reset synchronously, on a clock edge while the reset is high, and the spare
flops sit on the free-running leaves of ``clk``, so a register built from a
spare flop is reset the same way: its D input is forced low while the core
reset is high, by an AND-OR gate of the change that takes the reset as one
input. A register that is read only while another, reset one says it holds
a value needs no reset of its own.

6 Budgets
=========

6.1 One-cycle loops
-------------------

Two loops set the design: the ACS recursion, which crosses from two other
partitions that no row order can all place adjacent, and the register read,
from the macro into the operand flops. Their plan at SS is given below for the
1,176 ps period.

+------------------+--------------------+----------------+----------------------------+----------+
| Path             | Source partition   | Top wire       | Destination partition      | Margin   |
+==================+====================+================+============================+==========+
| ACS recursion,   | 160 ps, clock to   | 300 ps, two    | 460 ps, add, modulo        | 175 ps   |
| worst crossing   | output and slice   | columns and    | compare, select and setup  |          |
|                  | select             | the spine      |                            |          |
+------------------+--------------------+----------------+----------------------------+----------+
| Register read    |                    |                | 240 ps macro access (10%   | about    |
|                  |                    |                | derate), 150 ps wire, bank | 700 ps   |
|                  |                    |                | select                     |          |
+------------------+--------------------+----------------+----------------------------+----------+

For the ACS, 1,176 ps less 35 ps of uncertainty leaves 1,141 ps. An OCV of
5% on the 920 ps of path takes 46 ps, which leaves a margin of 175 ps. The
first plan gave the partition 150 and 450 ps and kept 196 ps of margin. The
routed partition came within 7 ps of those shares while the top's exchange
wires kept over 200 ps of slack, so 10 ps of the margin went to each end.
The macro
access rests on a typical-only macro model and is an estimate.

6.2 Partition port budgets
--------------------------

The partition constraints take the port budgets below, counted from the mean
clock arrival at the partition's registers. An input delay is the time that
the top takes ahead of the pin, and an output delay the time that the top
keeps after it. The partition's share is what the 1,176 ps period leaves of
either after the 35 ps of setup uncertainty. The partition is held to the
source and destination times of the ACS recursion in section 6.1, and the rest of
the loop's margin is left to the top wire, the least certain leg. Registered
ports get the times of the exchange, and the scan ports are budgeted as at
speed, also in shift. The minimum delays are the hold budgets of section
9.5, and ``ctl_part_id`` starts no path, because the top ties it. The delays
are the same in every mode, and the table is written from the partition's
resolved constraints, against which ``make handoff`` checks it.

.. Port budget table: written by scripts/partition_budgets.py

==========================================  =========  ===============  ===============  ======================
Ports                                       Direction  Delay, max (ps)  Delay, min (ps)  Partition's share (ps)
==========================================  =========  ===============  ===============  ======================
``pm_in_a``, ``pm_in_b``                    in         681              40               460
``bist_*``                                  in         450              50               691
``bm_data``, ``chip_ovsf``, ``chip_scr``,   in         450              15               691
``sv_addr``, ``sv_rd_en``
``ctl_*``, ``wb_data``                      in         450              35               691
``reset``                                   in         450              30               691
``scan_en``, ``scan_in``, ``test_mode``     in         450              0                691
``bist_fail``, ``opr_data``, ``scan_out``,  out        991              0                150
``sv_data``
``pm_out``                                  out        981              0                160
==========================================  =========  ===============  ===============  ======================

The exchange wires are buffered at the top with no register. Between
``pm_out`` and ``pm_in`` they have 556 ps less uncertainty and OCV, against the
300 ps planned. The budgets of the top ports are given in the Interface
Specification, section 1.

6.3 Clock tree
--------------

The clock tree has at most 600 ps of insertion and 100 ps of skew across both
levels. Its plan is given below.

==============================================  ============
Segment                                         Delay
==============================================  ============
``clk`` pin to the eight partition clock pins   250 ps
Root gate and tree inside a partition           200 ps
Top registers, balanced                         about 450 ps
==============================================  ============

The insertion of 450 ps leaves 150 ps below the limit. The clock crosses the
south row on M7 and runs as a balanced tree along the spine.

6.4 Hold into the macros
------------------------

The macros need 50 ps of hold on all inputs at all corners, 58 ps with the
uncertainty. A flop and a BIST mux close by arrive at about 42 ps at FF. The
macro clock pins are therefore fed about 40 ps ahead of the flops, which
gives about 82 ps. This early clock costs 40 ps on the short paths into the
macro pins and gives 40 ps to the register read. Hold buffers remain where
the routed clock arrives less early, and 1,000 cells per partition are
budgeted for them.

6.5 Power, IR drop and threshold
--------------------------------

Static IR drop is at most 3% per rail. Because the drops of the levels add,
the limit is shared as listed below.

===============  ========  =============================================
Level            Share     Macro power taken
===============  ========  =============================================
Partition        0.5%      2.0 mW per 256x32 macro, 2.5 mW per 64x64
Top              2.5%      the partitions as placed
===============  ========  =============================================

SLVT cells are at most 35% of the cells. Idle standard-cell power, with no
operation queued, is at most 15% of full load, counting the clock tree across
all eight partitions. Each partition gates its whole tree at its clock pin
when no operation, Viterbi block or BIST run is active, and units gate their
registers inside.

Every enable of a top gate is taken from registers through a few gates, so
that it settles well ahead of the gate's early clock, and it is high
whenever a register behind the gate can change. A gate passes the edge at the
end of each cycle in which its enable is high, so a register that loads in
the cycle of a request needs only the request itself on the enable. The top
gates the units listed below, each behind one clock gate.

=================  =================================  =========  =====================================
Gate               Registers                          Flops      Enable
=================  =================================  =========  =====================================
``u_vit_gate``     Viterbi control ``u_vit``          2,797      core reset, ``blk_start`` or
                                                                 ``vit_busy``
``u_perm_gate``    permute network ``u_perm``         2,128      core reset, or a permute read in the
                                                                 last read stage or in flight
``u_res_gate``     result buffer ``u_res_buffer``     648        core reset, a push, or a beat held
``u_wb_gate``      write data ``wb_data_q``           512        ``wb_perm`` or ``wb_load``
``u_chip_gate``    ``scr_chips_q``, ``ovsf_chips_q``  320        ``code_window``
=================  =================================  =========  =====================================

Outside a block every register of ``u_vit`` holds, because queue, soft value
intake, trellis, best state search, traceback and bit buffer each start only
from ``blk_start`` or from a stage whose own activity is part of
``vit_busy``. The few registers that follow another register in every cycle
(the landed survivor write, the entry bits of the search and the read return
flags of traceback) are read only together with a valid bit that was set
while the gate was open. The result buffer changes only with a push or while
it holds a beat, and the write data and chip registers keep the enables that
they had as plain registers.

The sequencer (547 flops), the operation queue (311), the sample buffer
(260), the code generator (139) and the BIST controller (130) stay on the
free clock. The queue and the sample buffer load their free entry in every
cycle to keep the late link valid off their enables, so a gate would need
that valid on its own enable. The sequencer's idle condition spans most of
its state and the drain counters behind it, and the last two units are
small. In idle only the top's tree up to the eight root gates and the top's
five gates, the 1,612 flops of these units, of the ring node's core side and
of the reset synchronizer and reset tree, the ring domain and leakage remain.

7 Memories and test
===================

7.1 Macros
----------

The macros are listed below. Each sits in a wrapper that holds the BIST input
muxes on its pins, a read-data comparator and a test bypass.

=======================  ==========  ====================  =========  =====  ============
Macro                    Type        Use                   Partition  Total  Size
=======================  ==========  ====================  =========  =====  ============
``fakeregfile_64x64``    1R1W        register banks 0, 1   2          16     8.36 x 28 um
``fakeram7_256x32``      single      survivor stores A, B  2          16     8.36 x 42 um
                         port
=======================  ==========  ====================  =========  =====  ============

7.2 Memory test
---------------

The BIST controller at the top runs March C- on all 32 macros at once:
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), with solid
backgrounds. It makes one operation per cycle and ten per word, broadcast as
address, operation and data background over a registered bus. The 256x32
macros take 2,560 cycles and the 64x64 macros finish within them in 640. Each
partition compares the read data locally and keeps a sticky fail bit per
macro. The test is started and read out through the ring, as given in the
Interface Specification, section 5.

7.3 Scan
--------

In ``test_mode`` each wrapper drives its read data from bypass registers that
capture all inputs of its macro (addresses, data, write mask and enables),
one group for each macro clock. The logic before and after the macros is
then on scan.

Chains hold at most 500 flops and one clock each. Each partition has 12
chains, declared as ports in its RTL, room for 6,000 flops. The top has 20
chains, and the last of them (port 115) holds the ``ring_clk`` flops. The top therefore
has 116 ``scan_in`` and 116 ``scan_out`` ports. Scan flops are swapped in after
the floorplan, and chains are stitched by location after the first global
placement, the flops of each clock net together. Clock gates take ``scan_en`` on their test enable, and ``scan_en``
has a buffer tree of its own. The spare flops (section 5.8) stay outside
the chains.

8 Cell budget
=============

The planned cell counts are given below.

==============================================================  ============  ============
Unit                                                            Level         Planned
==============================================================  ============  ============
MAC lanes (2 x 4 multipliers 16x16, 40-bit accumulators)        partition     12,000
Correlator bank (2 x N, sums and hold registers, N = 8)         partition     4,300
ACS array (8 units, 2 x 32 metrics, slice select, packer)       partition     4,000
Macro wrappers, BIST collars, test bypass                       partition     2,500
Hold buffers on the 368 macro inputs                            partition     1,000
Operands, write-back, lane ALU, control                         partition     5,200
**Partition total**                                             partition     **29,000**
Issue sequencer, op queue, scoreboard, link buffers             top           5,000
Permute network (4 stages x 512 bits, registered)               top           5,000
Code generators, branch metric unit, traceback                  top           3,000
BIST controller, ring node, reset synchronizers                 top           1,500
Exchange and broadcast repeaters, clock tree                    top           1,500
**Top total**                                                   top           **16,000**
**Engine as placed** (8 x 29,000 + 16,000)                                    **248,000**
==============================================================  ============  ============

The macro inputs' 1,000 cells are the only hold buffers that the plan above
counts. Release 1.4 budgets every class at each level, from the baseline
record R26, and ``make hold-budget`` checks them. The budgets are given
below, in cells per partition and for the top. The top's other class was
first given 150 cells. Once its hold repair moved to the routed wires, the
link inputs ``smp_data`` and ``op_data`` took 250 cells there, and the
class 332 in all on the candidate layouts of run R27, so its budget is 400,
below the 564 cells of the baseline.

==========================  =========  =====  ==========================================
Class                       Partition  Top    Reason
==========================  =========  =====  ==========================================
Macro inputs                1,000      0      section 6.4
Exchange inputs             0          0      the 40 ps budget of section 9.5
Scan shift hops             250        400    about twice the chains that R26 found
                                              needing their cells (114 and 180)
Other                       150        400    inputs and internal paths within their
                                              budgets; at the top the link inputs,
                                              padded after routing
==========================  =========  =====  ==========================================

The counts as released (run R12) are given below, by level, at N = 9.
Placed counts are after placement and its repair, routed counts include the
clock trees, the post-route repair and hold buffers.

=====================  ============  ==========  ==========
Level                  Synthesized   Placed      Routed
=====================  ============  ==========  ==========
``lane_pair``          23,715        25,603      28,047
``vector_engine``      35,566        39,625      41,349
Engine (8 x + top)     225,286       244,449     265,725
=====================  ============  ==========  ==========

Release 1.2 (run R19) places the same logic, with the block length check at
the top, and adds the spare cells of section 5.8, which are counted apart.
Its counts are given below. Placed counts are those after placement and its
repair, routed counts those of the final netlist.

=====================  ============  ====================  ====================
Level                  Synthesized   Placed, functional    Routed, functional
                                     (and spares)          (and spares)
=====================  ============  ====================  ====================
``lane_pair``          23,715        25,558 (304)          28,018 (304)
``vector_engine``      35,594        39,879 (532)          43,404 (532)
Engine (8 x + top)     225,314       244,343 (2,964)       267,548 (2,964)
=====================  ============  ====================  ====================

The spares are 1.2% of the engine's placed functional cells, and the
functional count of 244,343 is the one to compare with the estimate of
about 248,000.

A trial synthesis of the partition with its hierarchy kept, at N = 8 and one
threshold voltage, gave these unit counts: MAC lanes 11,740, correlator bank
8,424, ACS array 3,373, register bank with operands and write pipeline 1,678,
survivor store 517, lane ALU 399 and about 1,100 of control and clock gates.
The correlator bank is twice its plan, because every correlator carries
20-bit I and Q sums and hold registers with their read-out. The top's
Viterbi control came to about 13,900 cells in its own trial synthesis,
against 3,000 planned for the code generators, branch metrics and traceback,
mostly in the 1,024-bit decoded-bit buffer (5,400) and the best-state search
(4,000). The top's 35,566 cells therefore exceed its planned 16,000, while
the partition stays under its planned 29,000.

N was set to 9 from the first placed partition and the first placed top
(run R01), which then held 45,690 cells. After the top's placement settings
were corrected it holds 39,657 on the frozen RTL, and N = 10 would place
about 252,100 against 242,961 at N = 9. The two lie within the 6,000 cells by which the top's count
moved between placement settings (run R04), so N stays at 9.

9 Status
========

9.1 RTL freeze
--------------

The RTL of release 1.4 takes the DESPREAD stream check of release 1.3 into
rtl/, model/ and tb/ (commit 7fac390) and adds the top's clock gates of
section 6.5 (commits ebb1fb0 and b8644ae), each for a reason that run R26
gives (section 9.5). The RTL of release 1.2 is frozen at commit c7397a7, which took the block
length check of release 1.1 (section 9.2) into rtl/, model/ and tb/. The
check had been signed off as an ECO on the 1.0 top, and 1.2 lays both
levels out again from it. Release 1.0's RTL was frozen at commit a42dbe4,
whose last change packed the scoreboard's register arrays so that the
sign-off rtl check pairs every register. A later change to the RTL needs a
reason from a report, a review or a failing test, and an ECO of its own.
The outlines of releases 1.0 to 1.3 are given below. Release 1.4's
partition, whose core follows its synthesized cells, is 110.754 x
90.990 um, and its top 473.904 x 258.390 um (run R27).

=================  =================  ==============  ======================
Level              Die (um)           Die area (um2)  Core (um)
=================  =================  ==============  ======================
``lane_pair``      110.862 x 91.260   10,117          108.702 x 89.100
``vector_engine``  473.904 x 258.930  122,708         spine 473.904 x 63.450
=================  =================  ==============  ======================

The partition's core follows from its synthesized cells, with every flop
counted at the area of its scan twin, and its four macros at 54%
utilization: (4,060 + 1,170) / 0.54 = 9,685 um\ :sup:`2`, at the plan's
aspect of 110 to 90, with a 1.08 um margin to the die edge. The top's width
is four partitions and three channels of 10.10 um; its height is two
partitions and the 76.4 um between them, which holds the 72.1 um spine,
whose cell rows take 63.45 um, and a 2.15 um band beside each row of
partitions.

9.2 Release 1.1
---------------

Release 1.1 rejects a VITERBI whose block length lies outside its range
(Interface Specification, section 3). The change is an ECO on the routed
1.0 top, and the 1.0 RTL and layout scripts stay as released, so that the
1.0 database is still rebuilt from them. The RTL, model and testbench
changes were patches that make applied to a copy of the sources, and now
stand in rtl/, model/ and tb/.

Only the sequencer's operation decode changes. It takes two 11-bit
comparisons of ``vlen`` for each code and a select by ``k9``, which turn the
operation into an ignored one and set ``illegal_op``. The registers that
follow it are ``cur_kind_q`` and ``illegal_op``, and no register is added,
so scan is unchanged. The partitions are not touched, and the partition's
1.0 run serves the levels check of the ECO.

The ECO stage synthesizes the patched top, carries the released scan flops
and chains into that netlist, and brings into the routed 1.0 top only the
gates for which no equal net is already in place. Those gates are placed in
the fill of the spine rows beside their loads, with every other cell locked,
and only the nets whose pins changed are routed again, on M2 to M7.

The ECO was signed off by a sign-off configuration of its own, with the top's
limits and a frozen table whose start is the routed 1.0 top. Its stage,
configuration and patches stand at commit 9b817b5, from which release 1.1 is
rebuilt; release 1.2 took the change into the sources (section 9.1). Its own
targets were as listed below.

============================  ==============  =================================
Target                        Limit           Reason
============================  ==============  =================================
Cells added                   at most 60      two comparators and a select, as
                                              mapped at the 1.0 synthesis
                                              settings
Cells resized or moved        none            the rest of the layout as released
Die area                      122,708 um2     the 1.0 outline
Signal wires on M8 and M9     none            the top routes on M2 to M7
Frozen                        unchanged       ports, pins, outline, placement,
                                              clock tree, the M8 and M9 grid,
                                              and netlist and logic outside
                                              the listed exceptions
============================  ==============  =================================

9.3 Release 1.2
---------------

Release 1.2 is the base for metal-only changes. Both levels are laid out
again from the RTL frozen at c7397a7, with the released floorplan: outline,
partition places, pins, power grid and clock structure are those of 1.0.
The layout changes are the spare cell stage (section 5.8), which runs
after global placement at both levels, and the top's capacitance bound
given below. The RTL and the layout scripts of
1.2 freeze at its release, as those of 1.0 did, so that a metal-only change
starts from the 1.2 routed databases that they rebuild. Such a change is a
release of its own, with a sign-off configuration whose frozen table starts
from the 1.2 layout and holds M1 and the base layers (section 5.8).

Run R19 rebuilt and signed off both levels of 1.2 from a clean checkout of
commit 184c71a with the release bars (SIGNOFF PASS at both levels, every own
check of ``make signoff`` passing); the comparison of its hand-off views
with flat timing (run R20) fails and is listed as open. Beyond the spare
cells, one layout setting changed at the top against 1.1: its repair before routing bounds every net's capacitance
at 120 fF, because the whole sign-off run of the first 1.2 trial found a
scan enable net of 133 flops over the slew limit that the layout's own slew
repair had not seen (run R19).

9.4 Release 1.3
---------------

Release 1.3 rejects a DESPREAD continuation of a closed stream or of
another ``sf`` (Interface Specification, section 3) and is made as a
metal-only change on the routed 1.2 top, from its spare cells. The
partition stays the routed 1.2 block. The RTL, model and testbench changes
are the patches of ``eco/dspsf/``, which make applies to a copy, so the head
still rebuilds the 1.2 databases from the 1.2 sources and scripts. Both
levels' final DEFs and databases were rebuilt twice from clean checkouts of
184c71a with the same MD5 sums, which ``eco/dspsf/base.md5`` records, and
the change's stage stops on a top that does not match them.

The stage (``flow/vector_engine/spare_eco.tcl``) opens the routed top and
finds every net it needs by function, not by name: it drives the registers
of the operation queue, the sequencer and the reset synchronizer with random
patterns and evaluates the gates from their Liberty functions. The queue
has no head register, and the opcode's two high bits reach the decode only
as one net that says both are zero. The change cuts that net's three loads
and drives them from a new net that is also low on a rejected continuation,
so the decode takes the continuation for an illegal opcode. The reject
needs opcode bit 3 set and bits 1 and 0 clear, and every other opcode of that
form is illegal already. The head's ``sf`` bit 1 has no net of its own and is
rebuilt from the queue entries.

The stage picks each spare by its distance to the pins it will drive and
read, weighted by the setup slack of the nets it joins, cuts the ties that
it needs, routes the changed nets in V1 and M2 to M7 and checks the four new
functions against the patched RTL's. It adds, removes, moves and resizes no
cell. Its spare pin list (``reports/spare_pins.txt``) names every joined pin
and what each used spare now does, and the floorplan and scan rules and the
four-state check read it.

The new registers are three spare flops. The open flag takes the core reset
through an AOI21 in front of its D input (section 5.8), and the two ``sf``
flops take no reset, because the decision reads them only while the flag
is set. The flops stay off the scan chains until the next base release.

Two findings on the 1.2 layouts are left for the next base release,
because either fix changes the layouts under the change. The partition's
setup margin of +1.9 ps comes from the exchange inputs' hold budget. Their
minimum input delay is 0 ps from the mean register arrival, while the ACS
registers that capture them are clocked one buffer late, about 30 ps after
the mean at FF, so each exchange input needs about 46 ps inside the
partition. Hold repair pads the shortest select paths, and three of its
buffers sit on nets that the worst add-compare-select path shares, 113 ps
of its 417 ps from pin to register. In the flat design no exchange input
changes earlier than 49 ps after its partition's mean register arrival at
FF, so the next base release takes a minimum input delay of 40 ps on
``pm_in_a`` and ``pm_in_b`` (section 6.2 and the partition's sign-off port
budgets change with it). The layout's own partition views fold the
partition's output wire into each clock-to-output arc and drive the top's
wire from the pin, as the hand-off views did before their fix (run R24),
so the top's layout reads exchange setup up to 3.6 ps and hold up to 2.6 ps
optimistic. The next base release holds those arcs to the flat top as the
hand-off does.

9.5 Release 1.4
---------------

Release 1.4 lays both levels out again. Its sources hold the stream check
of release 1.3, whose three registers are ordinary scan flops
(``open_valid_q`` with the core reset, ``open_sf_q`` without), and the
reference model keeps the chip index of a DESPREAD continuation after a
CORRD, as the RTL does. Before any constraint, setting or RTL changed for
power or area, the baseline (the 1.4 sources on the floorplan and settings
of 1.2) was broken down by class in run R26. Each change below names the
lines of that record that call for it.

=======================================  ==========  ============================================
Change                                   R26 lines   Setting
=======================================  ==========  ============================================
Exchange input hold budget               H1, A1      40 ps minimum input delay
Hold budgets of the other inputs         H4, A2-A5   issue 35, broadcast 15, reset 30, BIST 50 ps
``ctl_part_id`` a constant               -           false path, ties checked at the top
Chains keep each clock net together      H3, H5      stitch order
Partition post-route hold margin         H3, H7      15 to 5 ps
Hold repair on extracted wires           H1, H6      none at global route, both levels
Top setup repair only where it misses    H6          tree and global route
Leakage recovery by threshold swap       P9, S1-S4   15 ps of setup kept
Top clock gates                          P5, P6      section 6.5
Test enables in the top's slew repair    -           case analysis lifted at global route
=======================================  ==========  ============================================

The partition's input budgets count from the mean clock arrival at its
registers, so an input's hold budget is the earliest time after that mean at
which its value can change. R26 measured it flat at FF for each group of the
eight instances: 34.2 ps on the exchange inputs, 44.3 on the issue bundle,
22.9 on the broadcasts, 38.4 on the reset and 63.7 on the BIST bus. Each
group but the exchange takes a budget 8 to 14 ps below its figure. The
exchange takes 40 ps, from the 49.4 ps that run R23 measured on the 1.2 top
less 9.4 ps. The views' hold arcs give only the partition's own need,
which lies well before the budgets, so the top's hold repair does not see a
budget through them. The sending partition's clock to output (about 146 ps
at FF) keeps the exchange above its budget with no hold buffer at the top.
For inputs launched at the top, the top's post-route repair reads the
minimum input delays of the partition's constraints, estimates each input's
earliest change as flat timing counts it, raises the hold check of each
edge within the hold margin of its budget to the budget, and repairs those
edges in a pass of their own. ``make earliest-arrivals`` reads every group
back flat at FF and fails on any group below its budget. ``ctl_part_id`` is a constant of each instance, so
the partition's constraints start no path there, and
``make part-id-ties`` shows that the routed top drives each instance's
three pins from tie cells alone, with the number that the RTL gives it.

The post-route repair of the partition kept 15 ps of hold. R26 read every
hold endpoint of the partition flat within 0.06 ps of the partition alone,
the global-route estimate reads hold about 3 ps above the extracted wires
and the layout's timer about 1 ps above sign-off, so 5 ps is kept. At both
levels hold is repaired after the tree on the placement estimate and after
routing on extracted wires, because the cells placed on the global-route
estimate were nearly all unneeded once the wires were extracted. At the top
the setup repair of the tree and global-route stages sized over a thousand
cells up or to a faster flavour with every path already met, which
shortened hold paths; it now runs only where a path misses its margin.

Scan chains are stitched by location as before, but within each half
stripe the flops of one clock net follow one another, so that a chain
crosses between the branches of two clock gates once per net rather than at
almost every hop. The correlator's hold registers, the ACS ``old_last``
registers and the permute network took most of their hold buffers at such
hops in R26.

Leakage recovery runs at the end of the partition's post-route stage, on
the extracted wires. Each data cell takes the slowest flavour that keeps
every path through it 15 ps above a setup miss, RVT first and most slack
first, and a swap that leaves less is taken back. The flavours share their
layouts, so no net is routed again. The margin is the post-route repair's.
Flip-flops and the port buffers that placement keeps from repair take part,
while clock cells, latches, spares and fixed cells keep their flavour, and
the top, whose SLVT cells leak 0.14 mW in all, is left as it is.

The candidate of run R27 kept 25 ps, because flat timing read a MAC lane
path of three instances up to 21 ps below the partition alone. Run R28
traced that loss to a term of the layout tool's timer for inputs that
switch together, which it applies to gates picked by the instance's name
and which sign-off's timer does not have. Every session that writes a view
and every own timing session now turns that term off (tools/README.rst),
and ``make setup-flat-alone`` checks that the partition's register paths
read the same flat as alone. The stages that place, size and route keep the
term, which only adds delay. With it off in every stage, a trial placed the
partition anew and its exchange outputs missed by 18 ps in the layout's
timer, where R27 met them with 1 ps to spare.

The layout's timer gives no slew to a net that case analysis holds
constant, so the slew repair passed the test enable nets by. In run R34
sign-off found a scan enable net of 38 loads behind a BUFx2 at 335 ps at SS
against the limit of 320 ps, which the repair had not seen. The top's
repair before routing now lifts the case analysis of ``scan_en`` and
``test_mode`` and sets it again for the setup repair, and the bound of
120 fF on every net's capacitance stays as a second guard.

The layout's partition views and the hand-off views are written by the
same script. Each output's late tables add the partition's own output wire
to the port buffer's drive, and its early tables leave it out, so the top
reads the wire behind the pin no earlier and no later than the flat design
(doc/integration.rst, section 2.2). The offsets that the 1.2 and 1.3
hand-offs fitted to their tops are gone.

9.6 Runs
--------

The runs that set or checked the figures of this document are recorded in
the repository's runs/ folder, with their commits. Figures that time paths
through the SRAM macros rest on the macros' typical-only views and are
estimates.
