===================================
Complex Vector Engine Design Review
===================================

1 Result
========

The plan was reviewed against the requirements before design work, by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across the levels and corners, the clock and power plans, and
the design's hazards. Only faults shown by a failing case are recorded.
Rows R1 to R11 come from that review, and rows S1 to S4 are cases raised
against the plan afterwards. Every fix is now in the Complex Vector Engine
Specification or its Interface Specification, and no requirement was eased.
The last column names the run that covers each finding and its outcome,
from the sign-off run R12 of release 1.0. The testbench runs are those of
``design.json``, and the layout runs are recorded in runs/. Run R15 of
release 1.1 repeated every one of these checks with the same outcome, on the
1.1 bench, whose runs ``design.json`` now lists, and the changed top.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 16 26 7 27 20

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Partition pins face away from the spine
     - Pins lie on the south edge of the partition's frame. Placed MX in the north row
       and R0 in the south row, about 690 pins per partition face the die
       edge, reachable only on M7, which adds about 185 ps to the worst
       exchange leg.
     - high
     - North row placed R0 and south row MX, so the pin edge faces the spine.
     - Floorplan rules script on the placed top, passed in the sign-off run
       R12
   * - R2
     - Root clock gate blocks the synchronous reset
     - The gate opens only for an operation, a Viterbi block or BIST. During
       a reset at power-up or in mid-stream it stays closed, so metrics,
       accumulators and write-back valids keep stale or unknown values and
       the next operation writes a stale result.
     - high
     - Gate enables are forced open while ``reset`` is high and for two cycles
       after, and reset to open.
     - ``make reset-xcheck`` and testbench run ``test=resets`` (core reset in
       a MAC stream, access in the first cycle after), passed in R12
   * - R3
     - Correlator read-out stops despreading
     - With one set of sums, reading out N registers halts accumulation. At
       N = 8 and SF 256, 16 cycles of work take 24, giving 85 correlations
       per cycle against 128 (51 against 64 at N = 4).
     - high
     - Hold registers load at each symbol end and drain during the next
       symbol. Their cells are in the budget.
     - ``correlations_per_cycle`` over despread and read-out together: 144 at
       N = 9, passed in R12
   * - R4
     - Survivor ping-pong has no interlock
     - A 256-step K=9 block followed by a 48-step one overwrites words 0 to 12
       of the first before traceback reads them, and collides on the
       single-port macro. K=7 loses 76 bits after a 1,024-step block and a
       128-step one, and ``res_ready`` held low breaks even equal blocks.
     - high
     - K=7 banks carry a busy flag, set at block end and cleared by
       traceback, and a block waits for its bank. K=9 is settled by S2.
     - Testbench run ``test=k7``: a 960-step block then a 40-step block with
       ``res_ready`` held low for a stretch, passed in R12
   * - R5
     - BIST start and configuration changes have no bounded point
     - A start that waits for a drained engine waits about 8,400 cycles behind
       ten 1,024-step K=7 blocks, and ``bist_cycles`` reaches about 11,000. A
       ring write taking effect at an issue boundary lands inside a longer
       despread and mixes two code settings.
     - high
     - Each unit copies its configuration when its operation issues. The
       BIST start is settled by S1, which replaces the first fix.
     - Testbench run ``test=cfgswitch`` (ring write during a long despread)
       and the runs of S1, passed in R12
   * - R6
     - Test bypass leaves enables and write masks unobservable
     - A bypass loaded only from address and data observes 76 of the 142
       inputs of a 64x64 register file. A stuck-at fault on a write enable
       decode or on the BIST mux of ``wen_in`` escapes scan.
     - high
     - The bypass captures all macro inputs, one group per macro clock.
     - ``make scan-simulation``: shift through every chain of the partition,
       the top and the flat engine, and capture through both macro types'
       bypass in all eight partitions, passed in R12
   * - R7
     - Long K=9 blocks do not fit a survivor bank
     - K=9 blocks reach 512 steps (504 bits and 8 tail steps) but a bank holds
       256 K=9 steps. Chaining both banks without ping-pong gives about 0.20
       steps per cycle against 0.25.
     - medium
     - In K=9 the two macros form one 512-word circular store, with a
       sliding-window traceback in the free cycles.
     - ``k9_steps_per_cycle`` on a stream of 512-step blocks: 0.25, passed in
       R12
   * - R8
     - Throughput window counts queued work untimed
     - Ending the window at the last acceptance counts up to 192 cycles of
       queued CMAC work as done, so a unit at 14.6 MACs per cycle reports
       16.0.
     - medium
     - Differential measurement from idle over streams of L and 2L, each
       timed to the last beat of a dependent STORE.
     - ``FIGURE`` lines of testbench run ``test=workload``, passed in R12
   * - R9
     - Despread sample order differs from a load
     - A load leaves samples ``2l`` and ``2l+1`` in lane ``l``, while lane
       ``l`` took sample ``n+l``, so only 2 of 32 samples met their chip.
     - medium
     - Lane ``l`` takes ``n+2l`` and then ``n+2l+1``, and the chips follow that
       index.
     - Testbench run ``test=basic,despread`` against the reference model,
       passed in R12
   * - R10
     - Macro hold buffers missing from the cell budget
     - Each partition has 368 macro inputs with 50 ps hold at all corners. At
       FF a nearby flop and mux arrive at about 42 ps against 58 ps, needing
       up to five buffers per input, about 15,000 cells in all.
     - medium
     - Macro clocks lead the flops by about 40 ps, the remaining buffers are
       budgeted, and N is checked against the first placed partition.
     - Cell counts at the first placement (R01), and hold at FF in every
       mode in R12: +12.0 ps in the partition, +10.0 ps at the top, +10.3 ps
       flat
   * - R11
     - Top IR share fails with one source point per bump
     - The partitions reach about 1.6 W/mm\ :sup:`2`. One M9 point per bump at
       a 50 um pitch drops 2.7%, above the top's share of 2.5%.
     - medium
     - Bumps are modelled as points spread over each pad, the pitch and the
       M8 and M9 widths come from the first power run, each macro gets two M5
       straps, and M8 repeats at the M9 pitch of 10.8 um.
     - IR drop at SS in R12: 0.449% in the partition, 1.65% at the top
   * - S1
     - A drain bounded by a fixed count truncates transfers
     - At a BIST start a fixed drain cuts off a STORE held by ``res_ready``, a
       LOAD waiting for ``smp_valid``, or an abandoned Viterbi block whose
       soft values are still on the sample link.
     - high
     - The engine stops accepting operations and raises ``bist_en`` only when
       every accepted operation, Viterbi blocks included, has finished and its
       results are taken. The 4,000-cycle figure is measured from an idle
       engine.
     - Testbench runs ``test=bist`` (start in mid-traffic with ``res_ready``
       held low, every result checked) and ``test=bistfault``, passed in
       R12, and ``bist_cycles`` from idle: 2,679
   * - S2
     - K=9 trellis can overwrite decisions traceback has not read
     - With busy flags checked only at block start, a K=9 block runs through
       both macros and can overwrite words that traceback still needs.
     - high
     - K=9 uses one circular store with a sliding-window traceback. Before
       each survivor write the trellis checks the oldest word traceback still
       needs and stalls if the write would reach it, and blocks start without
       waiting for whole banks.
     - Testbench run ``test=k9``: back-to-back 512-step blocks with
       ``res_ready`` held low, passed in R12
   * - S3
     - Scan capture through the macro bypass is not timed
     - Capture with ``test_mode`` 1 and ``scan_en`` 0 falls in none of the
       three modes, and bypass registers on the early macro clocks could miss
       hold.
     - medium
     - A capture analysis (``test_mode`` 1, ``scan_en`` 0, 10 ns clock) is
       added to the partition and flat timing scripts, setup at SS and hold
       at SS and FF.
     - Capture mode of the flat timing script on both routed levels in R12:
       setup +5,261.3 ps at SS, hold +10.3 ps at FF
   * - S4
     - Port budgets measured from the ``clk`` pin do not fit the insertion
       delay
     - With 450 ps of insertion, a budget counted from the pin leaves too
       little for ``op_ready`` and forces hold delay onto every input.
     - high
     - Port delays count from the mean clock arrival at the engine's port
       registers, and the chip's clock distribution must deliver the
       neighbouring blocks' port clocks at that same arrival. The integration
       notes state this requirement.
     - Sign-off clocks check (registers on port paths near their mean
       arrival), passed at both levels in R12

2 Release 1.3 change
====================

The DESPREAD stream check of release 1.3 (Interface Specification, section
3) and its metal-only ECO on the routed 1.2 top were reviewed in the same way
before the change was drawn, by working cases through the plan, the patches
and the ECO stage. Rows T1 to T4 were found when the change was planned, and
rows T5 to T8 when the patch and the stage were read. The last column names
the run that covers each finding; runs R21 to R23 are those of release 1.3.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 16 26 7 27 20

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - T1
     - A view fix rebuilds a different base
     - The partition's view scripts (``flow/lane_pair/views.tcl`` and
       ``scripts/view_port_arcs.tcl``) feed the 1.2 top's stages from the
       clock tree on. A fix of the hand-off views in them rebuilds another
       top, whose spare cells and nets no longer match the change drawn on
       the released one.
     - high
     - The hand-off fix stays in a script that only the hand-off reads. The
       ECO stage stops when the top it opens does not match the recorded
       DEF sum.
     - Recorded sums (run R21) and the stage's sum check in the release run
       R23; its fail test ``eco-dspsf-base-fail-test`` failed in R23 on its
       own bad input and passed once mended, in the same build
   * - T2
     - No recorded sum of the 1.2 base
     - R19 recorded no DEF sums, so a rebuild that differs in one wire would
       go unseen under the change.
     - high
     - Both levels rebuilt twice from clean checkouts of 184c71a at 8
       threads, with the sums in ``eco/dspsf/base.md5``.
     - Run R21: both rebuilds gave the same DEFs and databases
   * - T3
     - The spare tie rule fails on every used spare
     - The floorplan and scan rules require each spare input on its tie and
       each output open, so every spare that the change joins fails them.
     - medium
     - The ECO stage writes the list of the spare pins it connects, and the
       rules on the 1.3 top require exactly those pins to be joined and
       every other spare to stay tied and open.
     - ``eco-dspsf-floorplan-rules`` and its bad-input test (a connected
       spare that is not on the list), run R23
   * - T4
     - The four-state check would pass a register without reset
     - The check ran on the RTL only and sent no operation, so a spare flop
       that the core reset never clears would leave every output known.
     - high
     - The check also runs on the routed 1.3 top, probes the used spare
       flops and sends one continuation after the reset.
     - ``eco-dspsf-reset-xcheck`` and its fail test (the open flag's reset
       gating removed), run R23
   * - T5
     - The stream is taken one cycle after the restart's acceptance
     - The open flag and the stream's ``sf`` load while the restart is the
       current operation, so a continuation accepted in the cycle after the
       restart would be judged against the old stream.
     - medium
     - None needed: a DESPREAD takes two cycles for each register step, so
       no operation can be accepted before both registers have loaded.
     - Bench run ``test=sfcheck`` (continuations directly behind their
       restart, without link gaps) and the equivalence of the routed top
       with the patched synthesis, and of that with the patched RTL, run
       R23
   * - T6
     - The stream's ``sf`` register has no reset
     - A spare flop powers up unknown, and an unknown ``sf`` read while the
       stream is closed would make the decision unknown.
     - low
     - The decision reads the ``sf`` register only while the open flag,
       which the core reset clears, is set.
     - ``eco-dspsf-reset-xcheck`` with the continuation after reset, run R23
   * - T7
     - Rejection by the opcode decode changes other opcodes
     - The change turns a rejected continuation into an illegal opcode by
       forcing a high opcode bit at the decode, and that bit is also forced
       for 0x0C and other opcodes with bit 3 set and bits 1 and 0 clear.
     - low
     - Every such opcode is illegal already, so its outcome is unchanged.
     - Equivalence of the routed top with the patched synthesis, and of
       that with the patched RTL, run R23
   * - T8
     - New paths through spare cells
     - The spares lie up to 33 um from the decode, and the head of the
       operation queue feeds the acceptance of the next operation.
     - medium
     - Spares picked by distance and by the slack of the nets they join, and
       no repair, so the margin left is reported as it is.
     - Sign-off of the 1.3 top and flat timing at SS and FF, run R23

3 Release 1.4 change
====================

Release 1.4 lays both levels out again, with the stream check of release
1.3 in the sources and the hold, leakage and clock changes of
doc/plan.rst, section 9.5. Rows U1 to U5 were found when the change was
planned, rows U6 to U11 when its trials were read, rows U12 to U16 when
the candidate layouts of run R27 were read, row U17 when those of run R32
were read, row U18 from a power-on with the core released first, and row
U19 when run R34 was read. The last column names the test or run that
covers each finding. Run R26 is the baseline, run R27 the first candidate,
runs R32 and R34 candidates that missed a hold budget and the slew limit,
and run R35 the candidate of the settled design files.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 16 26 7 27 20

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - U1
     - One cap for every hold buffer
     - A cap of 1,000 on all hold buffers takes the plan's macro-input
       budget for every class, while the scan shift hops alone took about
       900 cells in run R10.
     - high
     - Budgets by class at each level, from the baseline record
       (doc/plan.rst, section 8).
     - ``make hold-budget`` and its fail tests (a class over budget, an
       unclassified cell, an exchange cell without a cause); record R26,
       lines H1 to H6
   * - U2
     - Hand-off offsets fitted to the compared top
     - The hand-off moved each output table by its worst difference from
       the flat top that ``make handoff-compare`` then compares with, so the
       comparison passed without a mend at the cause.
     - high
     - The offset step is removed. The views bound the partition's own
       output wire from both sides, from the partition alone, in the
       layout's views and the hand-off's alike.
     - ``make handoff-compare`` on views without offsets, at SS, TT and FF
       in every mode, on the R23 tops (integration notes, section 2.2) and
       on run R27
   * - U3
     - No figures by class before the change
     - The records of R19 and R23 hold no power or hold figures by class,
       so a comparison by class has nothing to start from.
     - medium
     - Baseline layouts of the 1.4 sources on the 1.2 settings, broken
       down before any change.
     - Record R26 (``make breakdown``), and the same targets on run R27
   * - U4
     - A reset on ``open_sf_q`` breaks the stream mutants
     - The stream check's own mutants are patches of the sequencer as
       ``rtl.patch`` wrote it, so a reset added to ``open_sf_q`` when the
       change is folded in stops them from applying.
     - medium
     - The folded source keeps the resets of ``rtl.patch``.
     - ``make dspsf-mutants`` (12 of 12 caught on the sources as they
       stand) and its fail test, in CI
   * - U5
     - An own setup check that reads the sign-off report
     - A check of the partition's +10 ps setup margin written as an own
       script over the sign-off report would wrap a check of the sign-off
       command.
     - medium
     - A goal on ``setup_slack_ns`` (``min = 0.010``) in
       ``signoff/lane_pair.toml``.
     - Sign-off of ``lane_pair``, run R27
   * - U6
     - Exchange hold budget above the new top's earliest change
     - The 40 ps budget comes from the 1.2 top (49.4 ps), while the
       baseline's new top changes ``u_lane_pair_7/pm_in_b[14]`` at 34.2 ps.
     - medium
     - The sending partition's clock to output (about 146 ps at FF) keeps
       every exchange input above the budget, with no hold buffer at the
       top. The views carry no budget, so nothing in the top's flow holds
       the exchange to it (row U14).
     - ``make earliest-arrivals`` and flat hold at FF in every mode
       (``make targets``), runs R27 and R32
   * - U7
     - Leakage recovery judged on the partition alone
     - A trial recovered to 15 ps of setup and failed flat setup at SS by
       5.4 ps on a MAC lane path of three instances, which the partition
       alone read at +15.5 ps. The cause of the difference was not found.
     - high
     - The recovery kept 25 ps in R27. The difference was the layout
       timer's own term (row U12), and the recovery keeps 15 ps since.
     - ``make setup-flat-alone`` and flat setup at SS in every mode
       (``make targets``), runs R28 and R32
   * - U8
     - Clock gate enables without their reset terms
     - Without the core reset on the enables of ``u_vit_gate``,
       ``u_res_gate`` and ``u_perm_gate``, a unit keeps any start state that
       its enable does not show until its first request. Examples are a full
       soft buffer behind an idle ``vit_busy``, result buffer pointers apart
       at a level of 0, and permute valid bits. A busy start opens the gate
       by itself and is cleared. Neither the testbench nor the four-state
       check fails on such a mutant, since both start from unknown values
       that the gate passes as edges.
     - medium
     - The reset terms stay on the enables (doc/plan.rst, section 6.5).
       ``u_wb_gate`` and ``u_chip_gate`` need none, because the registers
       behind them have no reset and each value is loaded before it is read.
     - ``make gate-reset-check`` (``tb/gate_reset_tb.sv``, in CI), which
       forces busy and hidden start states through a power-on and three
       core resets. Its fail test fails on each of the three enables without
       its term (``tests/faults/gate_reset_*.patch``).
   * - U9
     - Pessimistic exchange hold in the views
     - The views' early tables leave the output wire out, so the top reads
       exchange hold up to 5.9 ps early and may add hold buffers.
     - low
     - Accepted: the bound keeps every figure on the safe side.
     - The top's hold buffers by class (``make hold-budget``), run R27
   * - U10
     - Hold repair moved to the post-route stage
     - With no hold repair at global route, the post-route stage places
       the rest on routed blocks and routes them in place.
     - low
     - Accepted: the post-route stage checks its routing.
     - The post-route stages' routing violation counts and flat hold at FF,
       run R27
   * - U11
     - New gated branches at the top
     - The four new top gates split the top's tree into gated and free
       branches, which the tree builder balances coarsely.
     - medium
     - Every top branch, gated or free, ends within the partitions' range
       of arrivals, so the gates do not set the skew (row U15).
     - Skew and insertion in ``make targets`` and sign-off's clocks check,
       runs R29 and R32
   * - U12
     - Flat timing of the partition against the partition alone
     - Flat setup at SS read a MAC lane carry path of ``u_lane_pair_0``
       20.8 ps below the partition alone on the same netlist and wires.
       The layout tool's timer adds a delay for gate inputs that switch
       together, on gates that it picks by the instance's name, a term that
       sign-off's timer does not have. The partition's own timing also reads
       the logic behind ``ctl_part_id`` up to 8.7 ps slower than any tied
       instance.
     - high
     - Every view and every own timing session turns the term off
       (tools/README.rst). The layout stages keep it, since it only adds
       delay. The ``ctl_part_id`` difference is pessimism of the partition
       alone and stays.
     - ``make setup-flat-alone`` (1 ps, with each instance's part number)
       and its fail test, run R28
   * - U13
     - Reset terms of the top's clock gates
     - No test started a gated unit in a state that its enable does not
       show (row U8).
     - medium
     - A testbench of its own forces such start states through the core
       reset.
     - ``make gate-reset-check`` and its fail test, in CI and
       ``make signoff``
   * - U14
     - Hold budgets that the top does not read
     - The reset of ``u_lane_pair_0`` changed 26.7 ps after the partition's
       mean register arrival in R27, 3.3 ps before its 30 ps budget, while
       the top's repair saw 35.8 ps of hold slack through the view.
     - medium
     - The top's post-route repair raises each top-launched input's hold
       check to its budget, as flat timing counts it, and repairs those in
       a pass of its own. Inputs launched inside a partition are left to
       the read-back.
     - ``make earliest-arrivals``, which fails on any group below its
       budget, and its fail test, runs R31 and R32
   * - U15
     - Skew raised inside the partition
     - Skew at SS rose from 76.7 ps (R26) to 90.4 ps (R27). The partition
       alone spread 81.7 ps against 64.5 ps, because the macro lead trim
       cycled between sizes a step apart and stopped at 54.5 ps against
       its 40 ps aim, and the tree builder put one late ACS gate a level
       behind the other three.
     - medium
     - None. A stage that trims each macro buffer to the size nearest its
       lead and levels the late groups took the skew to 77.5 ps in run R31,
       but busy power to 99.42 mW and flat setup to +1.1 ps, since the
       overshoot had served nearby paths as useful skew. The tree builder's
       result stays, and its skew meets the 100 ps limit.
     - Skew and insertion in ``make targets``, runs R29, R31 and R32
   * - U16
     - Activity of the power figures
     - The workload's dump held no register array, so 57% of the
       partition's and 66% of the top's registers took the timer's default
       activity. With every register annotated, R27's layouts read 99.08 mW
       at full load against the 99.0 mW target.
     - high
     - The dump holds the arrays, and the power target prints the share
       found and fails below 95%. The sample link's filler data, which the
       testbench drives while no sample is valid, loads the free buffer
       entry every cycle and accounts for most of the rise.
     - Power target and its fail tests (``make targets``,
       ``make targets-fail-tests``), runs R30 and R32
   * - U17
     - Gated branches parting high in the top's tree
     - The top's other hold class held 427 cells against its budget of
       400 in run R32. 97 of the 143 endpoints within the hold margin at
       FF were write-back registers one gate behind the permute network's
       last stage, whose two clock gates hung from tree branches that part
       at 46.6 ps of 235.9 ps. The derates fell on the 190 ps of unshared
       clock path, with 6.0 ps of reconvergence credit.
     - medium
     - The write-back gate hangs from the permute gate's clock net behind
       one buffer, sized to the tree's own arrival at SS
       (``joined_clock_gates`` in flow/vector_engine/settings.tcl). The
       credit rose to 18.5 ps, and the tree stage's hold buffers fell from
       331 to 51 (run R33).
     - ``make hold-budget``, runs R33 to R35
   * - U18
     - Core released before the ring domain at power-on
     - With ``rst_n`` released at its four-cycle minimum and ``ring_rst_n``
       held longer, the core took a transfer from the ring side's power-up
       state before the ring reset reached either end of the handshake.
       ``op_ready`` rose while ``ring_rst_n`` was low, the shadows held a
       stale snapshot, and a memory test could start unasked.
     - high
     - ``ring_rst_n`` also passes a two-flop synchronizer on ``clk``
       (``u_ring_pin_sync``), which holds the core ends of both handshakes
       in reset and blocks every capture while it shows the pin low
       (doc/plan.rst, section 4.2).
     - ``make reset-xcheck`` and ``make reset-xcheck-routed``, each with
       its fail test, and ``make ring-power-on-check`` and its fail test,
       all in ``make signoff`` and all but the routed run in CI; runs R34
       and R35
   * - U19
     - Test enable nets outside the slew repair
     - Sign-off failed the top of run R34 on slew at SS in every mode: a
       scan enable net of 38 loads behind a BUFx2 read 335 ps against
       320 ps. The layout's timer gives no slew to a net that case analysis
       holds constant, so its repair never saw the net, and the bound of
       120 fF on every net lets a BUFx2 drive 45 fF.
     - medium
     - The top's repair before routing lifts the case analysis of
       ``scan_en`` and ``test_mode`` and sets it again for the setup
       repair (doc/plan.rst, section 9.5). The worst slew at SS fell to
       215 ps.
     - Sign-off's electrical check, runs R34 and R35
