=========================================
R11: Memory test faults and mutant check
=========================================

``signoff run signoff/vector_engine.toml --only mutants -j 2`` ran at commit
9c2ee9c in 1,166 s, after ``--only design,bench,coverage``, which passed. The
bench was extended in three ways before this run.

* The macro models take faults from ``+macro_fault`` (stuck bits and address
  faults, placed by partition and macro). The run ``test=bistfault`` places
  one fault in every partition, in all four macros of each row, and reads
  ``STATUS``, ``BIST_FAILMAP`` and ``BIST_CYCLES`` through the ring alone.
  The map must read exactly 0x1248_8421 and the idle run time 2,573 cycles.
  ``test=basic`` and ``test=despread`` share one run, so the bench keeps
  twelve.
* The survivor store model fails on a read of a word that nothing has
  written, which the Interface Specification, section 7.2, now rules out.
* The K=7 cases hold eight blocks whose best end state is 16 or 17 with a
  close competitor, and ``test=resets`` cuts K=9 blocks and MAC streams with
  long and one-cycle core resets.

The figures are given below.

.. table:: Mutant and coverage figures

   ======================================  ==========  ==========  =====
   Item                                    R05         R11         Bar
   ======================================  ==========  ==========  =====
   Mutants caught, all modules             23 of 30    27 of 30    26
   Mutants caught, control logic           19 of 20    19 of 20    14
   Lines covered                           99.3%       99.5%       90%
   Branches covered                        98.8%       99.1%       90%
   Bench run time, 12 runs, sequential     -           2.6 s       40 s
   ======================================  ==========  ==========  =====

Caught since R05 are the BIST mismatch register's inverted reset (by
``test=bistfault``), the best-state compare of state 17 (by the K=7 cases),
the survivor store enable stuck on (by the model's read check) and the
partition's reset hold-open stuck at 0 (by a one-cycle core reset during a
MAC stream; with the four-cycle minimum of the plan it survives). The
survivors left, and what was tried on each, are listed below.

* ``lp_acs_array``, ``reset_open`` into metric group 3. K=9 blocks cut by a
  long and by a one-cycle core reset, with the next block presented in the
  first cycle after release, and resets on an idle engine holding the last
  block's metrics, all pass with the mutant. Every K=9 block loads start
  metrics in all four quarters of its first step, and later quarters read
  only what that block wrote.
* ``vit_trellis_ctrl``, ``block_k9`` stuck at 1 in the store address. A
  stream of 15 K=9 and K=7 blocks in many orders and lengths, with and
  without link stalls, passes with the mutant. The traceback base comes from
  the same shifted register, so writes and reads move together, and only
  read stalls change.
* ``vit_soft_buffer``, ``read_byte == 15``. An unbounded property proof of
  the unit with the trellis control, tests/proofs/soft_buffer.sby run by
  ``make proof-soft-buffer``, shows that ``read_byte`` never reaches 15 while
  the step rate is 1/2, the only case the mutant changes. The same proof at
  rate 1/3 finds a trace that reaches 15 (``make proof-soft-buffer-fail-test``).
* ``vit_bit_buffer``, ``res_last`` stuck at 0 (control draw). It only delays
  a store until the decoder is idle, and results and their order are
  unchanged.

The partition's scan simulation was run with the read check on and gave 372
errors, because scan drives the macro pins from shifted flops, so the scan
simulations turn it off.
