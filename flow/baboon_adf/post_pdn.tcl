# After the power grid

source $::env(TOP_FLOW_DIR)/grid_vias.tcl
remove_partial_grid_vias
