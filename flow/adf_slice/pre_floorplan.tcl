# Before the floorplan

# Start every logic cell in LVT. Timing repair brings SLVT back only on the
# paths that need it, which keeps the SLVT share under its limit.
source $::env(COMMON_SCRIPTS)/flavor.tcl
swap_flavor SL L

# Size the core
source $::env(SLICE_FLOW)/core_size.tcl
