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
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose

# Route the changed nets, fill the rows and connect the supplies again
# A pin that the router still finds without an access point (DRT-1231) has
# its cell's nets dropped as well, and the route runs again, at most thrice.
for { set attempt 1 } { 1 } { incr attempt } {
  if { ![catch { detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 } message] } {
    break
  }
  # The error names only its id; the pin is in the log that the flow keeps
  flush stdout
  set log_text ""
  set log_file [file join $::env(LOG_DIR) [expr { [info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "6_0_eco" }].log]
  if { [file exists $log_file] } {
    set stream [open $log_file]
    set log_text [read $stream]
    close $stream
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+)/[^/ ]+ does not have access point} $log_text]
  if { $attempt >= 3 || $message ne "DRT-1231" || [llength $pins] == 0 } {
    error "eco: detailed route failed: $message"
  }
  # The router prints the database's name, whose bus brackets are escaped
  # (u_dispatch.lookup_verdict\[9\]$_DFF_P_), so the name is looked up as
  # printed, and without the escapes only if that finds nothing
  set inst_name [lindex $pins end]
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map [list "\\" ""] $inst_name]]
  }
  if { $inst eq "NULL" } {
    error "eco: detailed route failed on $inst_name, which is not an instance: $message"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: attempt $attempt stopped at $inst_name without an access point; its nets dropped"
  global_route -allow_congestion -verbose
}

# Stop on any violation that the route left, as the last round does
set stream [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
if { $violations > 0 } {
  error "eco: the route left $violations violations (reports/eco_route_drc.rpt)"
}
filler_placement $::env(FILL_CELLS)

# Connect every supply pin, the spares' too, which global_connect skips
# while they are dont_touch. Done before repair, this left insert_buffer
# with an inconsistent parasitics state (EST-0104) on run r4.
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
check_placement

# Remove the supply vias that a trimmed M8 strap at the notch covers only in
# part, also on databases whose grid was built before post_pdn.tcl did it
source $::env(TOP_FLOW_DIR)/grid_vias.tcl
remove_partial_grid_vias

# The flow's final report (do-6_report) times the result on extracted
# parasitics; placement estimates of every net here would not compare
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: done"
