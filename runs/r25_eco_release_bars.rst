============================================================
R25: The 1.3 configuration's whole run with the release bars
============================================================

In run R23 the whole run of ``vector_engine_eco_dspsf`` failed the record
check on its power figure alone, which runs/signoff.csv held from a working
build without the partition's run. After the figure was recorded again in
the build folder of R23 (4f5ca08), that folder's checkout was brought to
e62ae02, whose design files equal those of d415880 but for the mended fail
test of the change's stage, and ``make signoff-vector_engine_eco_dspsf
SIGNOFF_FLAGS=--release`` ran the configuration whole again, at 8 threads,
in 61 minutes. Make rebuilt nothing, so the run judged the layouts of R23.

It gave SIGNOFF PASS with 31 checks passed, the record check among them
(r25_vector_engine_eco_dspsf_signoff.txt)::

   PASS  frozen       12 of 12 items passed, 455 s
   PASS  goals        11 of 11 items passed, 0 s
           note: nets_rerouted = 56, with no bound
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS vector_engine_eco_dspsf: 31 passed; not applicable: antenna, rebuilt, faults

With R23's passes of ``lane_pair`` and the 1.2 top, each of the three
configurations has passed a whole run with the release bars on the same
layouts, but not within one ``make signoff``. The own checks of R23 stand
as recorded there, with the direct proof against the patched RTL open.
