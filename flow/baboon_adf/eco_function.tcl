# Functional ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(TOP_FLOW_DIR)/eco_function_netlist.tcl
source $::env(TOP_FLOW_DIR)/eco_legalize.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set patch_dir $::env(OBJECTS_DIR)/eco_function
file mkdir $patch_dir
set start_time [clock seconds]
estimate_parasitics -placement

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
# hold bits are cleared for vnet-7 headers, and a point that a vnet-7 header
# moves at its window write loads the header's sequence number plus one and
# clears its port's drained flag. No old gate becomes dead. Every register
# output is a QN pin, so the patch reads the inverted state. Each signal is
# taken from the net of its buffer tree nearest the point registers that it
# serves.
set ::eco_tap_slack_limit 150
set ::eco_ports [dict create]
set ::eco_net_ports [dict create]
set ::eco_net_anchors [dict create]
proc add_input { port net } {
  if { $net eq "NULL" } {
    utl::error FLW 51 "eco_function: no net for patch input $port"
  }
  dict set ::eco_ports $port $net
  dict set ::eco_net_ports [$net getName] $port
}

set point_names {}
for { set bit 0 } { $bit < 16 } { incr bit } {
  lappend point_names "u_maint.point\[$bit\]"
}
set maint_target [eco_centre $point_names]

add_input core_reset_qn [eco_near_net [eco_pin_net core_reset_n QN] $maint_target]
for { set bit 0 } { $bit < 3 } { incr bit } {
  add_input op_qn_$bit [eco_near_net [eco_pin_net "u_maint.command_op\[$bit\]" QN] $maint_target]
}
set walk_target [eco_mean_location [lmap bit {0 1 2} { eco_signal_location op_qn_$bit }]]
add_input start_qn [eco_near_net [eco_pin_net u_maint.command_start QN] $walk_target]
for { set bit 0 } { $bit < 2 } { incr bit } {
  add_input phase_qn_$bit [eco_near_net [eco_pin_net "u_maint.phase\[$bit\]" QN] $maint_target]
  add_input drained_qn_$bit [eco_near_net [eco_pin_net "u_maint.drained\[$bit\]" QN] $maint_target]
}

# Find the base's terms of the window write by proof
# The base computes, for the older and the younger header of each window
# write, whether it is written, its port and sequence number, and its hold
# term (the job compare, with its port's drained flag or after-point
# compare), which is the move's condition for a vnet-7 header while the
# drain runs. Each is taken from a net that yosys proves equal to the
# ECO revision's RTL expression over the registers wherever the move can
# use it. Candidates are the nets that most of the window entries' enables,
# hold bits or stored fields read.
set window_depth 18
proc entry_nets { pattern pin } {
  set nets {}
  for { set entry 0 } { $entry < $::window_depth } { incr entry } {
    lappend nets [[[eco_register [string map [list ENTRY $entry] $pattern]] findITerm $pin] getNet]
  }
  return $nets
}
set reference [eco_move_reference]
set write_nets [eco_shared_nets [entry_nets "u_issue.g_entry\[ENTRY\].u_gate.u_icg" ENA] 8 0.5]
set hold_nets [eco_shared_nets [entry_nets "u_issue.hold\[ENTRY\]" D] 3 0.3]
set port_nets [eco_shared_nets [entry_nets "u_issue.g_hold\[ENTRY\].stored_port" D] 3 0.3]
set terms [dict create]
dict set terms write_older [list ref_write_older ref_drain $write_nets]
dict set terms write_younger [list ref_write_younger ref_drain $write_nets]
foreach header {older younger} {
  set condition "ref_drain & ref_write_$header"
  dict set terms ${header}_match [list ref_${header}_match $condition $hold_nets]
  dict set terms ${header}_port [list ref_${header}_port $condition $port_nets]
  for { set bit 0 } { $bit < 8 } { incr bit } {
    set nets [eco_shared_nets [entry_nets "u_issue.g_entry\[ENTRY\].stored_sequence\[$bit\]" D] 3 0.3]
    dict set terms ${header}_sequence_$bit [list "ref_${header}_sequence\[$bit\]" $condition $nets]
  }
}
set proved [eco_prove_terms $reference $terms $patch_dir]

# Take each term from the proved net that drives the others, at its tap
# nearest the point registers
set polarities [dict create]
dict for {term list} $proved {
  if { [llength $list] == 0 } {
    utl::error FLW 55 "eco_function: no net is proved to give $term"
  }
  set nets [lmap item $list { lindex $item 0 }]
  set chosen [lindex $list 0]
  foreach item $list {
    set driver [eco_driver [lindex $item 0]]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      set chosen $item
      break
    }
  }
  lassign $chosen net polarity
  puts "eco_function: $term proved on [join [lmap item $list { string cat [[lindex $item 0] getName] ([lindex $item 1]) }] {, }], taken from [$net getName]"
  add_input $term [eco_near_net $net $maint_target]
  dict set polarities $term $polarity
}

# Record the setup slack of each register tap before the patch loads it
set tap_slacks [dict create]
dict for {port net} $::eco_ports {
  set driver [eco_driver $net]
  if { [string match *qn* $port] && $driver ne "NULL" } {
    dict set tap_slacks $port [get_property [sta::find_pin [$driver getName]] slack_max]
  }
}

# Find the window entries' vnet registers by their gated clock
# Entry i's lookup fields are bits 43*(17-i) to 43*(17-i)+42 of entry_lookup,
# and its vnet is bits 15 to 18 of them, but the clock is checked instead
# of trusting the flattening order.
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

# Plan the last gate before each changed register
# A base gate that drives the register alone and has a form with one more
# input takes the patch's term itself, so that the old path gains no gate.
# It is replaced after the base placement is recorded, and counts as one
# cell, as the AND2 that it saves would.
set hold_plans [dict create]
for { set entry 0 } { $entry < $window_depth } { incr entry } {
  set flop [dict get $::eco_registers "u_issue.hold\[$entry\]"]
  set old [[$flop findITerm D] getNet]
  set driver [eco_driver $old]
  set slack [get_property [sta::find_pin [[$flop findITerm D] getName]] slack_max]
  set plan {}
  if { $driver ne "NULL" && [llength [$old getITerms]] == 2 } {
    set plan [eco_fold_plan [$driver getInst]]
  }
  if { $plan ne {} } {
    puts [format "eco_function: hold bit %d (%.1f ps) folded into %s" $entry $slack [[$driver getInst] getName]]
  }
  dict set hold_plans $entry $plan
}
set drained_plans [dict create]
for { set port 0 } { $port < 2 } { incr port } {
  set flop [dict get $::eco_registers "u_maint.drained\[$port\]"]
  set old [[$flop findITerm D] getNet]
  set driver [eco_driver $old]
  set slack [get_property [sta::find_pin [[$flop findITerm D] getName]] slack_max]
  set plan {}
  if { $driver ne "NULL" && [llength [$old getITerms]] == 2 } {
    set plan [eco_fold_plan [$driver getInst]]
  }
  if { $plan ne {} } {
    puts [format "eco_function: drained flag %d (%.1f ps) folded into %s" $port $slack [[$driver getInst] getName]]
  }
  dict set drained_plans $port $plan
}

# Write and map the patch core
# The core gives the older-header selects and the moved points, mapped to
# the spares' functions. The vnet tests of the incoming headers and the
# last gates before each register are built by this script, so that the
# late signals pass few gates.
set core_file $patch_dir/core.v
set core_outputs [concat [eco_seq older_select_ $window_depth] \
  {older_early_n_0 older_early_n_1 younger_early_n_0 younger_early_n_1}]
eco_write_core $core_file eco_function_core {steady} $core_outputs \
  [join [concat [list [eco_select_logic $window_depth] [eco_move_logic $polarities]] $copies] "\n"]
eco_map_core $core_file eco_function_core $patch_dir/core.blif $patch_dir/yosys.log {}
lassign [eco_read_blif $patch_dir/core.blif core_] gates aliases
puts "eco_function: core mapped to [llength $gates] cells"

# Map the stored entries' vnet tests apart without AND2
# They come early from the entry registers, and the core already takes
# more AND2 than there are spares, while the NAND2 and OR2 spares beside
# adf_issue stay free.
set stored_file $patch_dir/stored.v
eco_write_core $stored_file eco_function_stored {} [eco_seq stored_hold_ $window_depth] [eco_stored_logic $window_depth]
eco_map_core $stored_file eco_function_stored $patch_dir/stored.blif $patch_dir/stored_yosys.log {AND2*}
lassign [eco_read_blif $patch_dir/stored.blif stored_] stored_gates stored_aliases
set gates [concat $gates $stored_gates]
set aliases [dict merge $aliases $stored_aliases]
puts "eco_function: stored vnet tests mapped to [llength $stored_gates] cells"

# Add the walk start test where the command registers' trees meet
# The command registers start the hold bits' critical base path, so their
# nets get short stubs, and one net takes the test to the moved points.
set place [eco_mean_location [list [eco_signal_location op_qn_0] [eco_signal_location op_qn_1]]]
lappend gates [list NAND2x1_ASAP7_75t_L [dict create A op_qn_1 B op_qn_0 Y op_low_bits] late $place]
set place [eco_mean_location [list $place [eco_signal_location op_qn_2] [eco_signal_location start_qn]]]
lappend gates [list NOR3x2_ASAP7_75t_L [dict create A start_qn B op_qn_2 C op_low_bits Y walk_start] late $place]
lappend gates [list NOR2x1_ASAP7_75t_L [dict create A core_reset_qn B walk_start Y steady] late $maint_target]

# Add the vnet tests of the incoming headers, between their nets and the
# centre of the hold bits
set hold_names {}
for { set entry 0 } { $entry < $window_depth } { incr entry } {
  lappend hold_names "u_issue.hold\[$entry\]"
}
set hold_centre [eco_centre $hold_names]
foreach header {older younger} {
  set gates [concat $gates [eco_vnet_gates $header $hold_centre]]
}

# Add the last gate before each changed register
set register_loads [dict create]
set folds {}
set ::eco_complements 0
for { set entry 0 } { $entry < $window_depth } { incr entry } {
  set flop [dict get $::eco_registers "u_issue.hold\[$entry\]"]
  set old [[$flop findITerm D] getNet]
  set plan [dict get $hold_plans $entry]
  if { $plan eq {} } {
    set gates [concat $gates [eco_hold_gates $entry $aliases and2]]
    dict set ::eco_ports old_hold_$entry $old
    dict set register_loads new_hold_$entry [$flop findITerm D]
    continue
  }
  lassign $plan master pins pin polarity
  set gates [concat $gates [eco_hold_gates $entry $aliases $polarity]]
  set inst [[eco_driver $old] getInst]
  set term [expr { $polarity eq "low" ? "keep_hold_n_$entry" : "keep_hold_$entry" }]
  lappend folds [list $inst $master $pins [list $term $pin]]
}
for { set port 0 } { $port < 2 } { incr port } {
  set flop [dict get $::eco_registers "u_maint.drained\[$port\]"]
  set old [[$flop findITerm D] getNet]
  set plan [dict get $drained_plans $port]
  set polarity none
  if { $plan eq {} } {
    dict set ::eco_ports old_drained_$port $old
    dict set register_loads new_drained_$port [$flop findITerm D]
  } else {
    lassign $plan master pins pin polarity
    set inst [[eco_driver $old] getInst]
    lappend folds [list $inst $master $pins [list [expr { $polarity eq "low" ? "move_$port" : "keep_$port" }] $pin]]
  }
  for { set bit 0 } { $bit < 8 } { incr bit } {
    set flop [dict get $::eco_registers "u_maint.point\[[expr { 8 * $port + $bit }]\]"]
    dict set ::eco_ports old_point_${port}_$bit [[$flop findITerm D] getNet]
    dict set register_loads new_point_${port}_$bit [$flop findITerm D]
  }
  set gates [concat $gates [eco_move_gates $port $polarities $polarity]]
}
foreach header {older younger} {
  set gates [concat $gates [eco_next_gates $header $polarities]]
}
set gates [concat $gates [eco_next_delays older 1] [eco_next_delays younger 2]]

puts "eco_function: $::eco_complements late complements found in the base"

# Record the base placement, then take out the fill
remove_fillers
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}

# Replace the base gates that take a patch term, each at the register that
# it drives, so that its weaker output runs no wire
set replaced {}
foreach fold $folds {
  lassign $fold inst master pins terms
  set inst [eco_replace $inst $master $pins]
  lappend replaced $inst
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      $inst setLocation {*}[[$iterm getInst] getLocation]
    }
  }
  foreach {term pin} $terms {
    dict set register_loads $term [$inst findITerm $pin]
  }
}
puts "eco_function: [llength $replaced] base gates replaced by a form with one more input"

# Build the patch from spares, or new cells where a kind runs out
set radii [dict create]
foreach {kind name default} {{} ECO_SPARE_RADIUS 60 late ECO_LATE_RADIUS 10} {
  dict set radii $kind [expr { round(([info exists ::env($name)] ? $::env($name) : $default) * $units) }]
}
set built [eco_build $gates $aliases $::eco_ports $register_loads $radii]
lassign $built used_spares new_cells changed_nets
puts "eco_function: [llength $used_spares] spares used, [llength $new_cells] new cells"
set new_masters [dict create]
foreach inst $new_cells {
  dict incr new_masters [[$inst getMaster] getName]
}
puts "eco_function: new cells by master: $new_masters"

# Buffer the register taps whose nets have little slack
# A new load on such a net slows the base path that the net already times
# (the command registers feed the issue loop); a buffer at the net's driver
# keeps the load and its stub off that path. A net with 100 ps or more
# takes the load and its stub directly, since a buffer is a changed cell.
set tap_slack_limit 100
set tap_reach [expr { 10 * $units }]
set patch_cells [dict create]
foreach inst [concat $used_spares $new_cells] {
  dict set patch_cells [$inst getName] 1
}
dict for {port slack} $tap_slacks {
  if { $slack >= $tap_slack_limit } {
    continue
  }
  set net [dict get $::eco_ports $port]
  set buffer [eco_isolate $net $patch_cells $tap_reach $port]
  if { $buffer ne "NULL" } {
    lappend new_cells $buffer
    dict set changed_nets [$net getName] $net
    puts [format "eco_function: tap %s (%.1f ps) buffered" $port $slack]
  }
}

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

# Cells changed against the base: added, removed, resized or moved
proc eco_changed_count { masters locations } {
  set block [ord::get_db_block]
  set changed 0
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    # Filling follows the changed cells and is not counted, as in eco_count.py
    set master [$inst getMaster]
    if { [$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP|FILLCELL)} [string toupper [$master getName]]] } {
      continue
    }
    if { ![dict exists $masters $name] } {
      incr changed
    } elseif { [dict get $masters $name] ne [[$inst getMaster] getName]
               || [dict get $locations $name] ne [$inst getLocation] } {
      incr changed
    }
  }
  foreach name [dict keys $masters] {
    if { ![dict exists $present $name] } {
      incr changed
    }
  }
  return $changed
}

# Legalize with every unchanged cell held, so that only new cells move
eco_legalize $masters

# Repair the patch alone
# Every other cell and net is held, so repair can only resize the patch's
# cells and buffer the nets that the patch drives. A spare that it resizes
# gets its own master back, since a resized spare would count as changed.
# The buffers count with the new cells.
estimate_parasitics -placement
set patch_nets [dict create]
set own_cells [dict create]
foreach inst [concat $used_spares $new_cells $replaced] {
  dict set own_cells [$inst getName] 1
}
foreach inst [concat $used_spares $new_cells $replaced] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" } {
      continue
    }
    set own 1
    foreach load [$net getITerms] {
      if { ![dict exists $own_cells [[$load getInst] getName]] } {
        set own 0
      }
    }
    if { $own } {
      dict set patch_nets [$net getName] 1
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  if { ![dict exists $own_cells [$inst getName]] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if { ![dict exists $patch_nets [$net getName]] && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held $net
  }
}
# Setup repair first sizes the new cells against a wide margin, then
# buffers only what stays below a narrow one, because every buffer counts.
# Hold repair keeps 50 ps of setup slack, since a hold buffer on a keep
# path once took 100 ps of it.
repair_design
repair_timing -setup -setup_margin 100 -skip_pin_swap -skip_gate_cloning -skip_buffering
repair_timing -setup -setup_margin 30 -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 0 -setup_margin 50
foreach object $held {
  $object setDoNotTouch 0
}
set restored 0
foreach inst $used_spares {
  set master [[ord::get_db] findMaster [dict get $masters [$inst getName]]]
  if { [$inst getMaster] ne $master } {
    $inst swapMaster $master
    incr restored
  }
}
puts "eco_function: $restored resized spares restored"
set repair_cells 0
foreach inst [$block getInsts] {
  if { ![dict exists $masters [$inst getName]] && ![dict exists $own_cells [$inst getName]] } {
    lappend new_cells $inst
    incr repair_cells
  }
}
puts "eco_function: repair added $repair_cells cells"

eco_legalize $masters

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
# changed cells that their old wires left without an access point (DRT-1231).
# A net of a cell in the halo keeps its wire when its driver has less than
# ECO_KEEP_SLACK ps of setup slack and no changed cell is on it: on run r8
# the redraw of such a net (net7321, +9.4 ps, on the walk command's path)
# cost 17.6 ps. A pin that then has no access point is handled by the
# route's retry below.
set halo [expr { round([expr { [info exists ::env(ECO_HALO)] ? $::env(ECO_HALO) : 2 }] * $units) }]
set keep_slack [expr { [info exists ::env(ECO_KEEP_SLACK)] ? $::env(ECO_KEEP_SLACK) : 50 }]
proc eco_drop_wires { changed_cells changed_nets halo keep_slack } {
  set block [ord::get_db_block]
  set changed_boxes {}
  dict for {name flag} $changed_cells {
    set box [[$block findInst $name] getBBox]
    lappend changed_boxes [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
                                [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
  set kept [dict create]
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
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} || (!$own && [$net getSigType] eq "CLOCK") } {
        continue
      }
      if { !$own } {
        set on_changed 0
        foreach other [$net getITerms] {
          if { [dict exists $changed_cells [[$other getInst] getName]] } {
            set on_changed 1
          }
        }
        set driver [eco_driver $net]
        if { !$on_changed && $driver ne "NULL"
             && [get_property [sta::find_pin [$driver getName]] slack_max] < $keep_slack } {
          dict set kept [$net getName] 1
          continue
        }
      }
      dict set changed_nets [$net getName] $net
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
  puts "eco_function: [dict size $changed_cells] cells changed, wires of $dropped nets dropped,\
    [dict size $kept] low-slack nets beside them kept: [lsort [dict keys $kept]]"
}
set changed_cells [dict create]
foreach inst [concat $used_spares $new_cells $replaced] {
  dict set changed_cells [$inst getName] 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $locations $name] ne [$inst getLocation] } {
    dict set changed_cells $name 1
  }
}
eco_drop_wires $changed_cells $changed_nets $halo $keep_slack

# Route the changed nets
set route_start [clock seconds]
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -to $endpoints -group_path_count 5
eco_report_slacks
report_worst_slack -max
report_worst_slack -min

# Buffer the register taps whose slew the patch's stubs raise
# A register (SDFHx1) that drives its base loads beside it and a far patch
# gate can go over the limit. On run r8 four such nets routed to 333-374 ps, two
# stayed over the limit after an SLVT swap, and the placement estimates
# ranked them wrongly (up to 404 ps on nets that routed to 246-286 ps), so
# the nets are judged on the global route's parasitics. These overstate
# too (vrd_valid_qn_0's net read 358 ps there, and 246 ps routed on run r8),
# but put the two worst routed nets of run r8 in their first three. Each net
# over ECO_TAP_SLEW ps gets a buffer at its register, which takes the
# patch's stubs, worst first and only while the changed cells stay
# ECO_TAP_RESERVE under ECO_CELL_LIMIT: an SLVT swap after the route brings
# a net of up to about 355 ps under the limit, and each costs one cell. The
# new cells' nets are dropped with their halo and the global route runs
# again.
set tap_slew [expr { [info exists ::env(ECO_TAP_SLEW)] ? $::env(ECO_TAP_SLEW) : 280 }]
set tap_reserve [expr { [info exists ::env(ECO_TAP_RESERVE)] ? $::env(ECO_TAP_RESERVE) : 4 }]
set cell_limit [expr { [info exists ::env(ECO_CELL_LIMIT)] ? $::env(ECO_CELL_LIMIT) : 200 }]
set patch_cells [dict create]
foreach inst [concat $used_spares $new_cells $replaced] {
  dict set patch_cells [$inst getName] 1
}
set slew_taps {}
dict for {port net} $::eco_ports {
  set driver [eco_driver $net]
  if { ![string match *qn* $port] || $driver eq "NULL" || [string match eco_function_* [[$driver getInst] getName]] } {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if { $pin ne "" && $pin ne "NULL" } {
      set worst [expr { max($worst, [get_property $pin slew_max]) }]
    }
  }
  puts [format "eco_function: tap %s slew %.1f ps on the global route" $port $worst]
  if { $worst > $tap_slew } {
    lappend slew_taps [list $port $worst]
  }
}
set slew_buffers {}
foreach tap [lsort -real -decreasing -index 1 $slew_taps] {
  lassign $tap port worst
  set count [eco_changed_count $masters $locations]
  if { $count + 1 > $cell_limit - $tap_reserve } {
    puts [format "eco_function: tap %s at %.1f ps left unbuffered, since %d cells have changed" $port $worst $count]
    continue
  }
  set net [dict get $::eco_ports $port]
  set buffer [eco_isolate $net $patch_cells $tap_reach ${port}_slew]
  if { $buffer ne "NULL" } {
    lappend new_cells $buffer
    lappend slew_buffers $buffer
    puts [format "eco_function: tap %s at %.1f ps buffered" $port $worst]
  }
}
if { [llength $slew_buffers] > 0 } {
  set before [dict create]
  foreach inst [$block getInsts] {
    if { ![dict exists $masters [$inst getName]] } {
      dict set before [$inst getName] [$inst getLocation]
    }
  }
  eco_legalize $masters
  set changed_cells [dict create]
  set changed_nets [dict create]
  foreach buffer $slew_buffers {
    dict set changed_cells [$buffer getName] 1
  }
  dict for {name location} $before {
    if { [[$block findInst $name] getLocation] ne $location } {
      dict set changed_cells $name 1
    }
  }
  estimate_parasitics -placement
  eco_drop_wires $changed_cells $changed_nets $halo $keep_slack
  global_route -allow_congestion -verbose
  estimate_parasitics -global_routing
  report_checks -path_delay max -to $endpoints -group_path_count 5
  eco_report_slacks
  report_worst_slack -max
  report_worst_slack -min
}
set global_route_time [expr { [clock seconds] - $route_start }]

# Route the dropped nets in sessions of their own (eco_route.tcl), at most
# three times; where a route stops at a cell, its nets but the clock's are
# dropped too. The route's session fills the rows, connects the supplies,
# writes the layout (6_1_fill.odb) and then its extracted parasitics, which
# time the Vt swaps below.
set detail_start [clock seconds]
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
source $::env(TOP_FLOW_DIR)/eco_route.tcl
eco_route eco_function 3 CLOCK $patch_dir/routed.spef
set detail_route_time [expr { [clock seconds] - $detail_start }]

# Vt swaps on the routed layout
# Time on extracted parasitics, as the final report does, and swap the
# driver of each net with a cell pin over ECO_SLEW_TARGET ps to its SLVT
# flavor, which shares the layout, so that no wire changes. The slices' pins
# are left out: they read up to 513 ps in this session on run r8's layout,
# where signoff, with one corner loaded, found none over the limit. On run r8
# the patch's loads took the QN nets of four job registers to 333-367 ps,
# which the placement estimates had put at 304-358 ps. Every swap counts as a
# resized cell, so the swaps stop where the cells changed against the start
# reach ECO_CELL_LIMIT. The extraction drops the router's patches from the
# wires, which cost run r8's second layout its routing check, so the route's
# session writes the layout before it extracts, the swaps are made here only
# to be timed and listed, and eco_swaps.tcl applies the list to the written
# layout in a session of its own.

proc eco_swap_slvt { inst } {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] || ![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} fast]
       || [[ord::get_db] findMaster $fast] eq "NULL" } {
    return ""
  }
  replace_cell [$inst getName] $fast
  return $fast
}

set slew_target [expr { [info exists ::env(ECO_SLEW_TARGET)] ? $::env(ECO_SLEW_TARGET) : 315 }]
# STA reads the route's SPEF over fresh estimates, as in eco_final.tcl
estimate_parasitics -placement
read_spef $patch_dir/routed.spef
report_worst_slack -max
report_worst_slack -min
puts "eco_function: [eco_changed_count $masters $locations] cells changed before the Vt swaps, at most $cell_limit"

set swaps 0
set swap_list [open $::env(RESULTS_DIR)/eco_function_swaps.txt w]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND CLOCK} } {
    continue
  }
  set driver ""
  set worst 0.0
  set worst_pin ""
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if { $pin eq "" || $pin eq "NULL" } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
    set slew [get_property $pin slew_max]
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if { $driver eq "" || $worst <= $slew_target } {
    continue
  }
  if { [eco_changed_count $masters $locations] >= $cell_limit } {
    puts [format "eco_function: %s at %.1f ps left, since %d cells have changed" $worst_pin $worst $cell_limit]
    continue
  }
  set before [[$driver getMaster] getName]
  set fast [eco_swap_slvt $driver]
  if { $fast eq "" } {
    puts [format "eco_function: %s at %.1f ps, and its driver %s has no faster flavor" $worst_pin $worst [$driver getName]]
    continue
  }
  incr swaps
  puts $swap_list "[$driver getName] $fast"
  puts [format "eco_function: %s at %.1f ps, driver %s swapped from %s to %s, now %.1f ps" $worst_pin $worst \
          [$driver getName] $before $fast [get_property [sta::find_pin $worst_pin] slew_max]]
}

close $swap_list
puts "eco_function: $swaps drivers to swap to SLVT on the routed layout, [eco_changed_count $masters $locations] cells changed in all"

puts "eco_function: global route $global_route_time s, route sessions $detail_route_time s, all [expr { [clock seconds] - $start_time }] s"
puts "eco_function: done"
