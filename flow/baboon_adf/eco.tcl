# Timing ECO on the routed top

# Repairs the last setup and hold misses of a routed top on the parasitics
# that signoff extracted (ECO_SPEF_DIR), then routes the changes. Reads and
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
# Each signal net's pins, so that a net whose pins change while its cells
# keep their masters and places (repair_timing swaps equivalent inputs, and a
# removed buffer joins two nets) is found too. On run r10, a swap of B and C
# of an OA211 left the old wire on the net, which then missed its new pin.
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
set net_pins [dict create]
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    dict set net_pins [$net getName] [eco_net_pins $net]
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

# Drop the old wires of every net on a new, resized or moved cell, and of
# every net whose pins changed, since they no longer match them, so that the
# router draws them again. The router also
# stopped on an untouched pin beside such cells, which its old wires left
# without an access point (DRT-1231), so the nets of every cell within
# ECO_HALO um of a changed one are dropped too. Incremental global routing
# around repair stopped on a partly routed net (RSZ-0074), so global routing
# runs again in full; it routes only the nets without wires.
set block [ord::get_db_block]
set halo [expr { round([info exists ::env(ECO_HALO)] ? $::env(ECO_HALO) * [$block getDbUnitsPerMicron] : 2 * [$block getDbUnitsPerMicron]) }]
set changed_boxes {}
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
       && [dict get $locations $name] eq [$inst getLocation] } {
    continue
  }
  dict set changed_cells $name 1
  set box [$inst getBBox]
  lappend changed_boxes [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
                              [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
}
proc eco_overlaps { box boxes } {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if { $x0 <= $a1 && $a0 <= $x1 && $y0 <= $b1 && $b0 <= $y1 } {
      return 1
    }
  }
  return 0
}
set changed_nets [dict create]
set near_cells 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { ![eco_overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $changed_boxes] } {
    continue
  }
  incr near_cells
  # A clock net keeps its wires unless its own pins changed, so that the
  # tree stays as it was built and timed
  set own [dict exists $changed_cells [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND}
         && ($own || [$net getSigType] ne "CLOCK") } {
      dict set changed_nets [$net getName] $net
    }
  }
}
set pin_changes 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] in {POWER GROUND} || [dict exists $changed_nets $name] } {
    continue
  }
  if { ![dict exists $net_pins $name] || [dict get $net_pins $name] ne [eco_net_pins $net] } {
    dict set changed_nets $name $net
    incr pin_changes
  }
}
puts "eco: $pin_changes more nets whose pins changed on unchanged cells"
set dropped 0
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr dropped
  }
}
puts "eco: [expr { [llength [$block getInsts]] - [dict size $masters] }] cells added, [llength $changed_boxes] changed or moved, $near_cells cells within the halo, wires of $dropped nets dropped"
# Route the changed nets in sessions of their own (eco_route.tcl), at most
# three times; the route's session fills the rows, connects the supplies and
# writes 6_1_fill.odb. The flow's final report (do-6_report) times the result
# on extracted parasitics; placement estimates of every net here would not
# compare.
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
source $::env(TOP_FLOW_DIR)/eco_route.tcl
eco_route eco 3
puts "eco: done"
