# ----------------------------------------------------------------------------
# layout_hooks.tcl
# Settings of the layout tool beyond OpenROAD
# ----------------------------------------------------------------------------

# Repairs buffer no net against switching neighbours, which no limit asks for. Over the
# partitions of the top they took 16,700 buffers at the first global route.
set_signoff_parts -noise_cures 0
