=============================================
R18: Routed levels against their RTL, trial
=============================================

The equivalence of the routed top with its RTL ended undecided in releases
1.0 and 1.1 (runs R08 and R14), where the whole engine's registers and the
partitions' pins were searched together. This run tried a different set-up
on the trial layout of run R17 (commit 0109cd6, with the targets of
equivalence.mk at 074fbe1), at 4 threads:

* ``make top-rtl-equivalence``: the routed top with the eight ``lane_pair``
  instances as black boxes on both sides, compared at their pins, against
  the top RTL, from a reset of both clock domains, with ``scan_en`` held
  low and the chain outputs taken off both sides.
* ``make lane_pair-rtl-equivalence``: the routed partition, spares
  included, against its RTL, with the same scan settings.
* Fill and tap cells are left out of both netlists. Where the reference's
  findings name a value that the RTL leaves open, that value may be
  anything, as it may in synthesis. At the top these are reads of the soft
  buffer's three-slot arrays past their end (rtl/vit_soft_buffer.sv, lines
  46 and 113) and one constant x; the partition has none.
* Each has a fail test (``-fail-test``) that turns the one inverter on a
  register's output into a buffer in a copy of the netlist and expects the
  checker to end in a difference.

Results
=======

.. table:: Equivalence of the routed levels, trial layout of R17

   ============================================  =================  ===========  ==========
   Job                                           Verdict            Proof time   Budget
   ============================================  =================  ===========  ==========
   ``lane_pair`` routed against RTL              equivalent         17 s         1,200 s
   ``vector_engine`` routed, boxes, against RTL  equivalent         15 s         1,200 s
   Partition fail test (``clear_s1``)            difference found   53 s         1,200 s
   Top fail test (``u_bist.clear_q``)            difference found   152 s        1,200 s
   Top, open RTL values held as free values      undecided          1,000 s      1,200 s
   ============================================  =================  ===========  ==========

The partition's proof dropped the 135,649 fill and tap cells of its
netlist and nothing else; the 304 spare cells stay in it and drive no
output. The top's proof dropped the 2,603 fill and tap cells, with 532
spares in it. The partition's fail test ended in a difference at a bank's
write data; the top's at the ``bist_clear`` pin of a partition.

The last row is the top's job with the RTL's open values held free, the
setting of 1.0 and 1.1, run once by hand in a copy of the job folder. It
ended undecided: the search found no relation between the registers within
its share of the budget. Taking an open value of the RTL as any value is
what synthesis does with it, so the proof of the first rows shows that the
routed top is one of the netlists that the RTL allows. The reads past the
end of the soft buffer's arrays should not occur in operation: its slot
counters are set to 0 by reset and step only through 0, 1 and 2 (function
``following`` in rtl/vit_soft_buffer.sv). That was read from the RTL and
is not proved by a job of its own.

The equivalence check of the routed top against its RTL therefore closes
for release 1.2, and both jobs and their fail tests are steps of
``make signoff``. Crossings between ``clk`` and ``ring_clk`` are not judged
by these jobs; sign-off's crossings check covers them.
