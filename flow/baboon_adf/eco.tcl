# Timing ECO on the routed top

# Repairs the last setup and hold misses of a routed top on the parasitics
# that signoff extracted (ECO_SPEF_DIR), then routes the changes. Reads and
# rewrites 6_1_fill.odb of the flow variant, so that the flow's final report
# and GDS steps (do-6_report do-gds) follow it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# Connect every supply pin, the spares' too, which global_connect skips
# while they are dont_touch
set untouched {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend untouched $inst
  }
}
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}

# Time as the flow does, on the extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
foreach {corner name} {slow SS fast FF} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$name.spef
}
report_tns
report_worst_slack -max
report_worst_slack -min

# Repair slew, then setup and hold, with margins that cover the gap between
# this timing and signoff's
remove_fillers
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Legalize with every unchanged cell held, so that only new and resized
# cells move
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
       && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Drop the old wires of every net on a new or resized cell, whose pins no
# longer match them, so that the router draws them again. Incremental global
# routing around repair stopped on a partly routed net (RSZ-0074), so global
# routing runs again in full and the router keeps every wire left in place.
set changed_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set changed_nets [$net getName] $net
    }
  }
}
set dropped 0
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr dropped
  }
}
puts "eco: [expr { [llength [[ord::get_db_block] getInsts]] - [dict size $masters] }] cells added, wires of $dropped nets dropped"
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose

# Route the changed nets, fill the rows and connect the supplies again
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Report the result on estimated parasitics for the changed nets
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
