==================================
R04: First routed top and sign-off
==================================

The top was taken from its synthesized netlist (lane_pair a black box) to a
flat GDS with the stages of commit b1ad079, using the partition views of the
R03 layout, with 3 to 4 threads. ``signoff run signoff/vector_engine.toml``
then ran whole in 60.8 minutes with a peak of 10.1 GB.

Cause and fix. The first placement kept 10,299 buffers that global placement
had added while the cells were still heaped, and the layout tool's crosstalk
repair, which no limit asks for, added 16,671 more at the first global route.
The placement now keeps no buffers from global placement, estimates wires on
M4 and M5, and crosstalk repair is off. Die pins had been placed on the M7
supply straps, which caused 82 of the first route's 91 violations; they now
keep off them.

.. table:: Placed top, SS, ideal clocks

   ==============================================  ============  ==========
   Placement                                       Placed cells  func WNS
   ==============================================  ============  ==========
   Buffers from global placement kept              46,102        +115 ps
   None kept                                       45,286        +63 ps
   Wires estimated on M4 and M5                    43,130        +107 ps
   Crosstalk repair off, test-port buffers         39,813        +69 ps
   ==============================================  ============  ==========

Routed top: 41,367 cells, die 473.9 x 258.9 um, spine use 21.5%, SLVT 3.3%,
no global-route overflow and no router violations. Clock latency at SS is
293 ps at the top's registers with 19.7 ps of skew; the top's own IR drop
is 0.568% against its 2.5% share.

The whole run ended::

   SIGNOFF FAIL vector_engine (not signed off): 23 passed
   setup_slack_func_SS_ns 0.185521   hold_slack_ns 0.002853 (FF)
   mutants  error: test=k7 fails on the RTL as synthesis reads it
   rtl      fail: 241 of 8345 registers' next states differ from the RTL
   structure fail: 20 unread inputs, op_data[76] to op_data[95]
   drc      fail: 2 of V0.M1.AUX.3 in top cells; lane_pair not drawn as in
            its library
   lvs      fail: lane_pair not drawn as in its library
   levels   fail: no run of lane_pair has judged this GDS
   record   error: runs/signoff.csv has no row for vector_engine

Slack, clocks, electrical, crossings, power, IR, routing and the rest
passed. The mutant baseline failed on the decision packer (mended in
0fbe5bd). The partition's stream had been rewritten while this run read it,
which explains the library mismatch in DRC and LVS. op_data[76] to [95] are
reserved fields of the operation word. The register mismatches and the two
DRC markers are examined next.
