# ----------------------------------------------------------------------------
# eco_hooks.tcl
# Netlist change of a routed design
# ----------------------------------------------------------------------------

# The layout tool pairs registers, blocks and ports by name and proves which nets of the
# new netlist equal nets already in place. Only the gates without such a match come in,
# near their loads; the gates that then drive nothing go.
proc apply_netlist_change {netlist} {
  update_netlist $netlist
}
