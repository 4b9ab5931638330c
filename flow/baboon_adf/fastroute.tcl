# Global routing layers

# Derate the clock layers less than the platform does. With its 25% on M6 and
# M7, run r15's global route of the top ended with overflow in the middle of
# the die, where the clock nets and the nets over the slices share those two
# layers, though they were under 4% used over the die.
source $::env(PLATFORM_DIR)/fastroute.tcl
set_global_routing_layer_adjustment M6-M7 0.10
