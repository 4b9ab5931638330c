# Functional ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(TOP_FLOW_DIR)/eco_function_netlist.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set patch_dir $::env(OBJECTS_DIR)/eco_function
file mkdir $patch_dir
set start_time [clock seconds]

# Index the cells by their RTL names, registers without their cell suffix
set ::eco_registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set end [string first "\$" $name]
  if { $end > 0 } {
    set name [string range $name 0 [expr { $end - 1 }]]
  }
  dict set ::eco_registers $name $inst
}
puts "eco_function: [dict size $::eco_registers] cells"

# Collect the inputs of the patch
# The patch keeps each changed register's old next state and corrects it:
# hold bits are cleared for vnet-7 headers, and a moved point loads the
# port's next sequence number, with its drained flag from the compares at
# that point. No old gate becomes dead. Every register output is a QN pin,
# so the patch reads the inverted state.
set ::eco_ports [dict create]
set ::eco_net_ports [dict create]
proc add_input { port net } {
  if { $net eq "NULL" } {
    utl::error FLW 51 "eco_function: no net for patch input $port"
  }
  dict set ::eco_ports $port $net
  dict set ::eco_net_ports [$net getName] $port
}

add_input core_reset_qn [eco_pin_net core_reset_n QN]
add_input start_qn [eco_pin_net u_maint.command_start QN]
for { set bit 0 } { $bit < 3 } { incr bit } {
  add_input op_qn_$bit [eco_pin_net "u_maint.command_op\[$bit\]" QN]
}
for { set bit 0 } { $bit < 2 } { incr bit } {
  add_input phase_qn_$bit [eco_pin_net "u_maint.phase\[$bit\]" QN]
}
for { set bit 0 } { $bit < 24 } { incr bit } {
  add_input job_qn_$bit [eco_pin_net "u_maint.job\[$bit\]" QN]
}

for { set port 0 } { $port < 2 } { incr port } {
  add_input drained_qn_$port [eco_pin_net "u_maint.drained\[$port\]" QN]
  add_input valid_$port [eco_port_net ing${port}_valid]
  add_input ready_qn_$port [eco_pin_net u_ingress${port}.ing_ready QN]
  add_input vrd_valid_qn_$port [eco_pin_net u_rob${port}.vrd_valid QN]
  for { set bit 36 } { $bit < 64 } { incr bit } {
    add_input header_${port}_$bit [eco_port_net "ing${port}_hdr\[$bit\]"]
  }
  for { set bit 0 } { $bit < 8 } { incr bit } {
    add_input following_qn_${port}_$bit [eco_pin_net "u_ingress${port}.sequence_following\[$bit\]" QN]
    add_input transfer_qn_${port}_$bit [eco_pin_net "u_rob${port}.transfer_count\[$bit\]" QN]
  }
}

# Find the window entries' vnet registers by their gated clock
# Entry i's lookup fields are bits 43*(17-i) to 43*(17-i)+42 of entry_lookup,
# and its vnet is bits 15 to 18 of them, but the clock is checked instead
# of trusting the flattening order.
set window_depth 18
set lookup_width 43
set vnet_offset 15
set vnet_flops [dict create]
dict for {name inst} $::eco_registers {
  if { ![regexp {^u_issue\.entry_lookup\[(\d+)\]$} $name -> index] } {
    continue
  }
  set bit [expr { $index % $lookup_width - $vnet_offset }]
  if { $bit < 0 || $bit > 3 } {
    continue
  }
  set clock_name [string map {\\ ""} [[[$inst findITerm CLK] getNet] getName]]
  if { ![regexp {g_entry\[(\d+)\]\.entry_clk$} $clock_name -> entry] } {
    utl::error FLW 52 "eco_function: $name is clocked by $clock_name, not by an entry clock"
  }
  dict set vnet_flops $entry $bit $inst
}

# Find the older and younger header's vnet bits
# Entry i's vnet flop takes (write_lowest & older) | (write_highest & younger).
# Those two data nets are the only ones in each bit's input cone that every
# entry shares and that no other bit reads.
set cone_nets [dict create]
for { set bit 0 } { $bit < 4 } { incr bit } {
  for { set entry 0 } { $entry < $window_depth } { incr entry } {
    set d_net [[[dict get $vnet_flops $entry $bit] findITerm D] getNet]
    dict set cone_nets $bit $entry [eco_cone_nets $d_net 2]
  }
}
set older_nets {}
set younger_nets {}
for { set bit 0 } { $bit < 4 } { incr bit } {
  set counts [dict create]
  for { set entry 0 } { $entry < $window_depth } { incr entry } {
    foreach net [dict get $cone_nets $bit $entry] {
      dict incr counts $net
    }
  }
  set shared {}
  dict for {net count} $counts {
    if { $count < $window_depth - 1 } {
      continue
    }
    set elsewhere 0
    for { set other 0 } { $other < 4 } { incr other } {
      if { $other == $bit } {
        continue
      }
      for { set entry 0 } { $entry < $window_depth } { incr entry } {
        if { $net in [dict get $cone_nets $other $entry] } {
          set elsewhere 1
        }
      }
    }
    if { !$elsewhere } {
      lappend shared $net
    }
  }
  # keep the buffered ends, not the nets before their buffers
  set ends {}
  foreach net $shared {
    set before 0
    foreach other $shared {
      if { $other ne $net && $net in [eco_cone_nets $other 1] } {
        set before 1
      }
    }
    if { !$before } {
      lappend ends $net
    }
  }
  set shared $ends
  if { [llength $shared] != 2 } {
    utl::error FLW 53 "eco_function: vnet bit $bit has [llength $shared] shared data nets, not 2"
  }
  lassign $shared first second
  set d_net [[[dict get $vnet_flops 0 $bit] findITerm D] getNet]
  if { ![eco_older_first $d_net $first $second $patch_dir] } {
    lassign [list $second $first] first second
  }
  lappend older_nets $first
  lappend younger_nets $second
  add_input older_vnet_$bit $first
  add_input younger_vnet_$bit $second
  puts "eco_function: vnet bit $bit older [$first getName], younger [$second getName]"
}

# Copy the write select of each entry with the older field at 1 and the
# younger at 0, which leaves write_lowest
set copies {}
for { set entry 0 } { $entry < $window_depth } { incr entry } {
  set d_net [[[dict get $vnet_flops $entry 0] findITerm D] getNet]
  set constants [dict create [lindex $older_nets 0] "1'b1" [lindex $younger_nets 0] "1'b0"]
  lappend copies [eco_copy_cone $d_net $constants older_write_$entry copy${entry}_]
}

for { set entry 0 } { $entry < $window_depth } { incr entry } {
  for { set bit 0 } { $bit < 4 } { incr bit } {
    add_input vnet_qn_${entry}_$bit [[[dict get $vnet_flops $entry $bit] findITerm QN] getNet]
  }
  set gate [dict get $::eco_registers "u_issue.g_entry\[$entry\].u_gate.u_icg"]
  add_input write_$entry [[$gate findITerm ENA] getNet]
}

# Write the patch core
# The core gives the keep and load terms; the last gate before each register
# is placed by this script, so that the late old next state passes one gate.
set patch_file $patch_dir/patch.v
set stream [open $patch_file w]
puts $stream "module eco_function_core ("
set port_lines {}
dict for {port net} $::eco_ports {
  lappend port_lines "  input $port"
}
foreach port [concat [eco_seq keep_hold_ 18] {keep_point_0 keep_point_1 load_point_qn_0 load_point_qn_1 drained_idle_0 drained_idle_1 drained_ready_0 drained_ready_1}] {
  lappend port_lines "  output $port"
}
puts $stream "[join $port_lines ",\n"]\n);"
puts $stream [eco_function_logic $window_depth]
foreach copy $copies {
  puts $stream $copy
}
puts $stream "endmodule"
close $stream

# Map the core to the flow's LVT cells
set blif_file $patch_dir/patch.blif
eco_map_core $patch_file $blif_file $patch_dir/yosys.log
set core_cells [eco_read_blif $blif_file]
puts "eco_function: core mapped to [llength [lindex $core_cells 0]] cells"

# Add the last gate before each changed register
set gates [lindex $core_cells 0]
set aliases [lindex $core_cells 1]
set register_loads [dict create]
for { set entry 0 } { $entry < $window_depth } { incr entry } {
  set flop [dict get $::eco_registers "u_issue.hold\[$entry\]"]
  set old [[$flop findITerm D] getNet]
  lappend gates [list AND2x2_ASAP7_75t_L [dict create A old_hold_$entry B keep_hold_$entry Y new_hold_$entry]]
  dict set ::eco_ports old_hold_$entry $old
  dict set register_loads new_hold_$entry [$flop findITerm D]
}
for { set port 0 } { $port < 2 } { incr port } {
  for { set bit 0 } { $bit < 8 } { incr bit } {
    set flop [dict get $::eco_registers "u_maint.point\[[expr { 8 * $port + $bit }]\]"]
    set old [[$flop findITerm D] getNet]
    lappend gates [list NOR2x1_ASAP7_75t_L [dict create A following_qn_${port}_$bit B load_point_qn_$port Y point_value_${port}_$bit]]
    lappend gates [list AO21x1_ASAP7_75t_L [dict create A1 keep_point_$port A2 old_point_${port}_$bit B point_value_${port}_$bit Y new_point_${port}_$bit]]
    dict set ::eco_ports old_point_${port}_$bit $old
    dict set register_loads new_point_${port}_$bit [$flop findITerm D]
  }
  # The transfer strobe comes late from vrdN_ready, so it selects between
  # the two drain compares in the last gate
  set flop [dict get $::eco_registers "u_maint.drained\[$port\]"]
  set old [[$flop findITerm D] getNet]
  dict set ::eco_ports vrd_ready_$port [eco_port_net vrd${port}_ready]
  lappend gates [list INVx1_ASAP7_75t_L [dict create A vrd_ready_$port Y vrd_idle_$port]]
  lappend gates [list AO222x2_ASAP7_75t_L [dict create A1 keep_point_$port A2 old_drained_$port B1 vrd_ready_$port B2 drained_ready_$port C1 vrd_idle_$port C2 drained_idle_$port Y new_drained_$port]]
  dict set ::eco_ports old_drained_$port $old
  dict set register_loads new_drained_$port [$flop findITerm D]
}

# Record the base placement, then take out the fill
remove_fillers
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}

# Build the patch from spares, or new cells where a kind runs out
set spare_radius [expr { round([expr { [info exists ::env(ECO_SPARE_RADIUS)] ? $::env(ECO_SPARE_RADIUS) : 150 }] * $units) }]
set built [eco_build $gates $aliases $::eco_ports $register_loads $spare_radius]
lassign $built used_spares new_cells changed_nets
puts "eco_function: [llength $used_spares] spares used, [llength $new_cells] new cells"

# Free the tie cells whose spares are all used
# A net left with only its tie pin gets no route guide, and the detailed
# router stops on it (DRT-0222). The tie cell stays, so that it is not counted
# as removed.
set freed_ties 0
foreach inst [$block getInsts] {
  if { ![string match spare_tie_* [$inst getName]] } {
    continue
  }
  set iterm [$inst findITerm L]
  set net [$iterm getNet]
  if { $net ne "NULL" && [llength [$net getITerms]] == 1 } {
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    odb::dbNet_destroy $net
    $inst setDoNotTouch 1
    incr freed_ties
  }
}
puts "eco_function: $freed_ties tie cells freed with their last spare"

# Legalize with every unchanged cell held, so that only new cells move
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# Time the changed registers on placement parasitics
estimate_parasitics -placement
set endpoints [concat [get_pins {u_issue.hold*/D}] [get_pins {u_maint.point*/D}] [get_pins {u_maint.drained*/D}]]
report_checks -path_delay max -to $endpoints -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -to $endpoints -group_path_count 3
eco_report_slacks
report_checks -path_delay min
report_worst_slack -max
report_worst_slack -min

# Drop the wires of every net on a changed cell, and of the cells within
# ECO_HALO um of one, because the router stopped on untouched pins beside
# changed cells that their old wires left without an access point (DRT-1231)
set halo [expr { round([expr { [info exists ::env(ECO_HALO)] ? $::env(ECO_HALO) : 2 }] * $units) }]
set changed_boxes {}
set changed_cells [dict create]
foreach inst [concat $used_spares $new_cells] {
  dict set changed_cells [$inst getName] 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $locations $name] ne [$inst getLocation] } {
    dict set changed_cells $name 1
  }
}
dict for {name flag} $changed_cells {
  set box [[$block findInst $name] getBBox]
  lappend changed_boxes [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
                              [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { ![eco_overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $changed_boxes] } {
    continue
  }
  set own [dict exists $changed_cells [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND}
         && ($own || [$net getSigType] ne "CLOCK") } {
      dict set changed_nets [$net getName] $net
    }
  }
}
set dropped 0
dict for {name net} $changed_nets {
  if { [$net getSigType] eq "CLOCK" } {
    utl::error FLW 54 "eco_function: clock net $name is on a changed cell"
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr dropped
  }
}
puts "eco_function: [dict size $changed_cells] cells changed, wires of $dropped nets dropped"

# Route the changed nets
set route_start [clock seconds]
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -to $endpoints -group_path_count 5
eco_report_slacks
report_worst_slack -max
report_worst_slack -min
set global_route_time [expr { [clock seconds] - $route_start }]

# A pin that the router finds without an access point (DRT-1231) has its
# cell's nets dropped as well, and the route runs again, at most thrice
set detail_start [clock seconds]
for { set attempt 1 } { 1 } { incr attempt } {
  if { ![catch { detailed_route -output_drc $::env(REPORTS_DIR)/eco_function_route_drc.rpt -verbose 1 } message] } {
    break
  }
  flush stdout
  set log_text ""
  set log_file [file join $::env(LOG_DIR) [expr { [info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "6_0_eco_function" }].log]
  if { [file exists $log_file] } {
    set log_stream [open $log_file]
    set log_text [read $log_stream]
    close $log_stream
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+)/[^/ ]+ does not have access point} $log_text]
  if { $attempt >= 3 || $message ne "DRT-1231" || [llength $pins] == 0 } {
    error "eco_function: detailed route failed: $message"
  }
  set inst_name [lindex $pins end]
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map [list "\\" ""] $inst_name]]
  }
  if { $inst eq "NULL" } {
    error "eco_function: detailed route failed on $inst_name, which is not an instance: $message"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco_function: attempt $attempt stopped at $inst_name without an access point; its nets dropped"
  global_route -allow_congestion -verbose
}
set detail_route_time [expr { [clock seconds] - $detail_start }]

# Fill the rows and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco_function: global route $global_route_time s, detailed route $detail_route_time s, all [expr { [clock seconds] - $start_time }] s"
puts "eco_function: done"
