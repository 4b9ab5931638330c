# Timing ECO on the routed top

# Repairs the last setup and hold misses of a routed top on the parasitics
# that signoff extracted (ECO_SPEF_DIR), then routes the layout again. Reads and
# rewrites 6_1_fill.odb of the flow variant, so that the flow's final report
# and GDS steps (do-6_report do-gds) follow it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
# The flow's cell list: without it repair takes the weak hold buffers and the
# xp cells that the flow bars (an HB1xp67 drove a 35 fF wire at 686 ps)
set_dont_use $::env(DONT_USE_CELLS)

# Remove the fill before any timing. Removed after the placement estimates,
# it left insert_buffer and repair_design with an inconsistent parasitics
# state (EST-0104) on r4's ECO layout.
remove_fillers

# Time as the flow does, on the extracted parasitics. Placement estimates
# come first, so that the nets that repair changes are estimated again; with
# no estimate they fell back to wire load models (EST-0027) and run r3's hold
# buffers were timed without wire, 25 ps short of signoff's setup.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
foreach {corner name} {slow SS fast FF} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$name.spef
}
report_tns
report_worst_slack -max
report_worst_slack -min

# Repair slew, then setup and hold, with margins that cover the gap between
# this timing and signoff's
set masters [dict create]
set locations [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}
# Each clock net's pins, so that a clock net whose pins change is found
proc eco_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set clock_pins [dict create]
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    dict set clock_pins [$net getName] [eco_net_pins $net]
  }
}
# Buffer each net over the slew limit on its extracted wires right at its
# driver. repair_design judges its own fix on placement estimates, and in run
# r3 it left four drivers of slice inputs at up to 348 ps after routing.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_nets [dict create]
foreach line [split $slew_report "\n"] {
  if { [regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin_name] } {
    set objects [get_pins -quiet $pin_name]
    if { [llength $objects] == 0 } {
      set objects [get_ports -quiet $pin_name]
    }
    if { [llength $objects] == 0 } {
      error "eco: $pin_name, over the slew limit, is neither a pin nor a port"
    }
    dict set slew_nets [get_full_name [get_nets -of_objects $objects]] 1
  }
}
set slew_buffers 0
foreach net_name [dict keys $slew_nets] {
  set net [sta::sta_to_db_net [get_nets $net_name]]
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
    puts "eco: $net_name over the slew limit left to repair_design"
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    if { [get_property $pin direction] eq "input" } {
      lappend loads $pin
    }
  }
  if { $driver eq "" || [llength $loads] == 0 } {
    continue
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $loads \
    -location [list [expr { double($x) / $units }] [expr { double($y) / $units }]] \
    -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers
  incr slew_buffers
}
puts "eco: $slew_buffers nets over the slew limit buffered at their drivers"
# The margin covers nets that the route below draws again (ECO_SLEW_MARGIN %)
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

# Hold buffers stay off paths with less setup slack than ECO_HOLD_SETUP_MARGIN,
# which covers the routing of the new wires
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
  -setup_margin $::env(ECO_HOLD_SETUP_MARGIN) -verbose
report_tns
report_worst_slack -max
report_worst_slack -min

# Legalize with every unchanged cell held
source $::env(TOP_FLOW_DIR)/eco_legalize.tcl
eco_legalize $masters

# Drop the wires of every net but the clock nets, whose wires were drawn and
# timed with the tree, and route the layout again, as the base's route did.
# A clock net loses its wires too if its own pins changed. Routes of only the
# changed nets and of the nets within 2 um of a changed cell kept the other
# wires, and stopped on runs r2, r6, r17 and r18 at a pin of a kept signal
# net that the router found without an access point (DRT-1231). On r18 the
# first two stopped pins' cells lay 8.6 and 2.7 um from the nearest changed
# cell, and the first had no net dropped at all. r18's base route, of every
# net, ended with no violation and no such stop. On r19 a route of every net,
# the clock nets too, ended with no violation, but four register clock pins
# read up to 86.2 ps of slew at TT in signoff (at most 60).
set block [ord::get_db_block]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && ([dict get $masters $name] ne [[$inst getMaster] getName]
                                        || [dict get $locations $name] ne [$inst getLocation]) } {
    incr changed
  }
}
set dropped 0
set clocks_dropped 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" } {
    continue
  }
  if { [$net getSigType] eq "CLOCK" } {
    if { [dict exists $clock_pins [$net getName]] && [dict get $clock_pins [$net getName]] eq [eco_net_pins $net] } {
      continue
    }
    incr clocks_dropped
  }
  odb::dbWire_destroy [$net getWire]
  incr dropped
}
puts "eco: [expr { [llength [$block getInsts]] - [dict size $masters] }] cells added, $changed changed or moved, wires of $dropped nets dropped, $clocks_dropped of them clock nets"
# Route in a session of its own (eco_route.tcl). If the route stops at a pin
# without an access point, a second session routes the layout with the clock
# nets' wires dropped too. The route's session fills the rows, connects the
# supplies and writes 6_1_fill.odb. The flow's
# final report (do-6_report) times the result on extracted parasitics;
# placement estimates of every net here would not compare.
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
source $::env(TOP_FLOW_DIR)/eco_route.tcl
eco_route eco 2 {} "" all
puts "eco: done"
