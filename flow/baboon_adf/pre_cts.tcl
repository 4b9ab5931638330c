# Before the clock tree

# Estimate clock wires as M6, where the flow routes them, in place of the
# platform's default clock resistance
set_wire_rc -clock -layer M6

# The slices get their own trunk after the tree (slice_trunk.tcl)
source $::env(TOP_FLOW_DIR)/slice_trunk.tcl
disconnect_slice_clocks
