# ----------------------------------------------------------------------------
# timing_hooks.tcl
# Timer settings of laypnr's own for timing sessions
# ----------------------------------------------------------------------------

# laypnr adds a delay where it takes two inputs of a gate to switch together. It chose
# those gates by the instance's name: a MAC lane path read 20.8 ps worse in u_lane_pair_0,
# 10.7 ps in u_lane_pair_3 and nothing in the partition alone, on the same netlist, wires
# and timing (run R28). Sign-off's timer has no such term, so own sessions leave it out.
set_joint_inputs 0
