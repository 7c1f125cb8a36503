# ----------------------------------------------------------------------------
# targets_short_clock.sdc
# Top constraints with a core clock no design meets
# ----------------------------------------------------------------------------

source constraints/vector_engine.sdc

create_clock -name clk -period 300 [get_ports clk]
