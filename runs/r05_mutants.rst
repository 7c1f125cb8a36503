==================================
R05: Mutant check of the testbench
==================================

``signoff run signoff/vector_engine.toml --only bench,coverage,mutants``
ran at commit 6d1fde2 (testbench with the hazard and mixed Viterbi cases,
decision packer rewritten) with 4 threads in 824 s for the mutants.

Cause and fix before this run. The check's baseline, the RTL as synthesis
reads it simulated without a mutant, failed every K=7 and K=9 result. The
decision packer wrote ``packed_decisions[8*slot_s1 +: 8]``; synthesis's
reading rewrites that as a part-select with a negative base, and the
simulator that sign-off uses reads it without its shift, so slots 1 to 3
were never packed. A five-line example shows the difference between the two
simulators. The packer now writes its four bytes with constant selects,
which is the same byte-enable decode, and the baseline passes.

.. table:: Mutant and coverage figures

   ======================================  =========  ===========
   Item                                    Measured   Bar
   ======================================  =========  ===========
   Mutants caught, all modules             23 of 30   26
   Mutants caught, control logic           19 of 20   14
   Lines covered                           99.3%      90%
   Branches covered                        98.8%      90%
   ======================================  =========  ===========

The new cases caught two survivors of an earlier trial (a scoreboard edge
compare and an ACS adder bit). The seven survivors left, and why each stays:

* vit_best_state, bit 2 of the compare of state 17: reachable, but needs a
  block whose best state is 16 or 17 with metrics within 4 of each other.
* lp_acs_array, reset_open into metric group 3: that group holds K=9 states
  12 to 31, and every block starts from initial metrics, so stale values
  after a reset are never read.
* vit_trellis_ctrl, block_k9 stuck at 1 in the store address: K=7 steps then
  shift the K=9 store address, but writes and traceback shift together; a
  K=9, K=7, K=9 stream still decodes correctly.
* Survivor store enable stuck on: only adds reads that no output uses; it
  shows only through the bypass in test mode.
* BIST mismatch register reset inverted: disables failure detection, which
  only a faulty macro shows; the testbench has no fault-injecting macro.
* vit_soft_buffer, read_byte == 15: at rate 1/2 the read byte is always even,
  so the compare is never true there.
* lp_clocking, reset | reset_delay1 stuck at 0: the gates still open two
  cycles later while nothing can issue, so the accumulators clear anyway.

A control-logic survivor (res_last stuck) only delays a store until the
decoder is idle; results and their order are unchanged.

The full-draw figure stays a listed miss: six of the seven survivors change
no output that the testbench can observe, and neither the design nor the
draw is changed to remove them.
