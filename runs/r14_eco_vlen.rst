=================================================
R14: Release 1.1 ECO on the routed 1.0 top
=================================================

Release 1.1 rejects a VITERBI whose block length is out of range (Interface
Specification, section 3). The change was made and checked on the release
1.0 databases of the working build, whose design files equal those of
e46d253, from commit 2d8ab07 on. The 1.0 RTL and layout scripts were not
changed, and every 1.0 stage reported its inputs unchanged.

Netlist change
==============

eco/vlen/rtl.patch changes only the sequencer's operation decode. Synthesis
of the patched top gave 35,602 cells against 35,574 for 1.0, but the
netlists differ far beyond the change: by structure, 17,538 gates of the new
netlist have no equal in the old one, the ring's output registers among
them. Copying fan-in cones by structure would have rebuilt half the top, so
the layout tool's netlist change, which proves nets equal by function, was
used instead.

The first trial handed it the patched synthesis as it was. The tool kept the
logic, but took the scan flops back to plain flops, because the new netlist
has no scan::

   Registers, blocks and cells that pair by name: 0 come, 0 go, 8421 change their kind
   Of 860538 cells 9337 go and 8493 come; 17224 nets have other pins.

scripts/eco_scan_netlist.py now gives the new netlist the released scan flops
and the chains of the 1.0 stitch stage before the change. With it::

   Of 37830 inputs of registers, blocks and output ports 1 get another signal.
   44 gates of the new netlist come ... The solver proved 1281 nets equal and gave up on 0.
   Of 43960 cells 2 go and 52 come; 7 pins of cells that stay change nets; 121 nets have other pins.

The stage (flow/vector_engine/functional_eco.tcl) locks every placed cell,
places the new gates in the fill beside their loads, places the fill again,
routes the 121 changed nets on M2 to M7 and checks the result. It takes
about 25 s at 8 threads and gave the same DEF in three runs.

.. list-table:: The top before and after the change, stage report (SS setup, FF hold)
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Setup WNS, TNS
     - +83.1 ps, 0
     - +83.1 ps, 0
   * - Hold WNS, TNS
     - +10.3 ps, 0
     - +10.3 ps, 0
   * - Cells of the top (fill and taps left out)
     - 41,349
     - 41,399
   * - Cell area
     - 6,427.5 um2
     - 6,432.6 um2
   * - Router violations after the change
     - 0
     - 0

Of the fill, 364 fillers went and 195 came around the new gates, and 54
changed width. The registers that the new gates reach are
``u_sequencer.cur_kind_q[0]``, ``cur_kind_q[3]`` and ``illegal_op``, the
two bits that tell an ignored operation from a Viterbi block, and the flag.

Frozen layout
=============

The sign-off configuration signoff/vector_engine_eco_vlen.toml starts its
frozen table at the 1.0 routed top. The first exceptions file listed every
added cell and every filler, and the frozen check refused it, because only
removals are changes under ``placement``::

   fail listed: 665 frozen.except names that match no change: _44064__eco44113, ...
   note: placement: frozen.except allows 2 changes

With ``netlist`` and ``logic`` kept too, every new gate, every gate whose
inputs changed and every register whose next state changed is a change,
which is what the exceptions should name::

   fail placement: 2 changes: _60623_ (removed), _61443_ (removed)
   fail netlist: 57 changes: _44064__eco44113 (added), ...
   fail logic: 3 changes: u_sequencer.cur_kind_q[0] ..., u_sequencer.cur_kind_q[3] ..., u_sequencer.illegal_op ...

The stage first found the gates whose inputs changed by net name and missed
``_61444_``, whose input net kept its name but took a new driver. It now
compares the driver of each input pin, and writes the list from which
scripts/eco_exceptions.py generates signoff/vector_engine_eco_vlen.except.toml
(52 added, 2 removed, 3 rewired, 3 registers). The frozen check then passed
with all 12 items, M8, V8 and M9 among them. make eco-vlen-exceptions-check
fails when the committed list differs from the stage's; it was seen to fail
with one name taken out.

Equivalence
===========

The equivalence checker was run on the routed top against the patched RTL,
with the partitions as black boxes, both clocks and both resets named. It
ended undecided within its 1,200 s budget, and so did the routed 1.0 top
against the 1.0 RTL and the patched synthesis against the patched RTL::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 902 s;
   no-proof no relation between the registers was found

The reference keeps bit 0 of ``drain_reg_q``, which nothing reads and which
synthesis drops, and the checker reports those two bits without a partner.
Setting ``unset_registers`` to ``chosen_after_reset`` did not decide it, and
the setting for unread registers was refused with this job's other
settings. That proof (make eco-vlen-rtl-equivalence) stays open in
signoff/pending. The routed top after the change is proved equal to the
synthesis of the patched RTL, register by register from the first cycle, in
under a minute (make eco-vlen-equivalence)::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register

make eco-vlen-equivalence-fail-test turns one added inverter into a buffer
and the same proof ends NOT-EQUIVALENT (exit 1). The synthesis itself proves
each step from the RTL as read to its netlist, and sign-off's equiv check
(final netlist against the patched synthesis) passed in 310 s.

Tests
=====

The 1.1 bench (eco/vlen/tb.patch) passes all twelve runs, two of which now
include the vlenrange case, and its new test fails on the 1.0 RTL. make
eco-vlen-mutants catches 10 of 10 mutants of the new comparison (each bound
off by one both ways, the K=7 lower bound never rejecting, the codes'
ranges swapped and the reject stuck at 0), and the unmutated copy passes.
The own checks on the changed design passed: flat timing and the clock tree
(TARGETS PASS, skew 79.4 ps at SS), scan shift and capture through every
chain of the top alone and of the flat engine (4,244 cycles, 80,571 bits
checked, 0 mismatches on the flat engine), the four-state reset check of the
patched RTL (XCHECK PASS) and the floorplan and scan rules on the routed
DEF (FLOORPLAN PASS).

Sign-off of the changed top
===========================

``signoff run signoff/vector_engine_eco_vlen.toml --record`` ran whole on the
changed top at 80ecac8, 3 jobs, in 96 minutes, with the partition's run of
the same build in place, and gave SIGNOFF PASS with 30 checks passed. It
wrote the configuration's 27 figures to runs/signoff.csv, which a release
run compares. Its mutant draw caught 27 of 30 and 19 of 20 and left the four
survivors of 1.0 (runs/r11_memory_faults_mutants.rst); it did not fall on the
new comparison. The goals passed: 52 cells added, none resized or moved, the
die of 1.0 and no wire on M8 or M9::

   PASS  frozen       12 of 12 items passed, 200 s
   PASS  equiv        6 of 6 items passed, 310 s
   PASS  mutants      2 of 2 items passed, 4965 s
   PASS  drc          3 of 3 items passed, 5731 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        14 of 14 items passed, 0 s
   SIGNOFF PASS vector_engine_eco_vlen: 30 passed; not applicable: antenna, rebuilt, faults, record

The release run from a clean checkout is run R15.
