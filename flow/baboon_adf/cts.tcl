# After the clock tree

source $::env(TOP_FLOW_DIR)/clock_report.tcl
source $::env(TOP_FLOW_DIR)/slice_clocks.tcl
source $::env(TOP_FLOW_DIR)/port_clocks.tcl
source $::env(TOP_FLOW_DIR)/slice_trunk.tcl
source $::env(REPO_DIR)/flow/scan/stitch_chains.tcl
source $::env(TOP_FLOW_DIR)/chain_ends.tcl

# Port budgets follow the built tree, so read the constraints again before
# repair, without the slices' ideal latency
unset_clock_latency [get_pins u_slice*/core_clk]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_wire_rc -clock -layer M6
estimate_parasitics -placement

# Repair the core scan inputs for hold with 30 ps more margin. In run r2,
# routing put the first flop of a chain 31 ps later than this step's estimate.
set scan_inputs {}
for {set bit 0} {$bit < 19} {incr bit} {
  lappend scan_inputs [get_ports "scan_in\[$bit\]"]
}
set_input_delay {*}[at_mean_arrival core_clk] -min -30 $scan_inputs

# Buffer long tree nets. The tree builder drove leaf buffers and two slices'
# clock pins over 100 to 180 um of wire, 75 pins over 60 ps of slew at SS on
# run r2's tree, and one after this repair.
repair_clock_nets -max_wire_length 60
estimate_parasitics -placement

# Split tree nets that drive more than 12 buffers and nothing else. On run r3's tree one BUFx24
# drove 20 leaf and delay buffers over 43 um, and their inputs saw 147 ps of
# slew at TT. Each group of loads, taken in order along the net's longer side,
# gets its own BUFx24 at its centre.
proc split_clock_net { net max_loads } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { ![string match {[BI][UN][FV]*} [[[$iterm getInst] getMaster] getName]] } {
      return 0
    }
    lappend loads $iterm
  }
  set count [llength $loads]
  if { $count <= $max_loads } {
    return 0
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 0 : 1 }]
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set groups [expr { ($count + $max_loads - 1) / $max_loads }]
  set size [expr { ($count + $groups - 1) / $groups }]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for { set group 0 } { $group < $groups } { incr group } {
    set pins {}
    set x 0.0
    set y 0.0
    foreach entry [lrange $keyed [expr { $group * $size }] [expr { ($group + 1) * $size - 1 }]] {
      set iterm [lindex $entry 1]
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      set x [expr { $x + $pin_x }]
      set y [expr { $y + $pin_y }]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set x [expr { $x / [llength $pins] / $dbu }]
    set y [expr { $y / [llength $pins] / $dbu }]
    set name split_[$net getId]_$group
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $pins \
      -location [list $x $y] -buffer_name ${name}_buffer -net_name $name
  }
  return $groups
}
set split 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] eq "CLOCK" && [split_clock_net $net 12] > 0 } {
    incr split
  }
}
foreach net [[ord::get_db_block] getNets] {
  if { [string match split_* [$net getName]] } {
    $net setSigType CLOCK
  }
}
puts "clock nets split: $split"

# Feed the slices, and the register tree's buffers east of the middle column,
# from their own trunk, built after the repeaters and splits above so that
# neither changes it
set east_columns [take_east_clock_buffers]
remove_idle_clock_buffers $::slice_trunk_idle_nets
build_slice_trunk $east_columns
restore_east_arrivals
detailed_placement
estimate_parasitics -placement

# Trim the slices' clock pins to their views' insertion
report_slice_clocks
if { $::env(TOP_SLICE_TRIM) } {
  balance_slice_clocks
  detailed_placement
  estimate_parasitics -placement
}

# Move the port registers' early gated branches and the registers on branch
# nets to the registers' mean
report_port_clocks core_clk slow
balance_port_clocks core_clk
balance_branch_registers core_clk
detailed_placement
estimate_parasitics -placement
report_port_clocks core_clk slow
report_port_clocks core_clk fast

# Stitch the chains again along the tree. Chains stitched by location hop
# between branches up to 120 ps apart, and hold repair stalls on them.
proc flop_clock_arrival { inst } {
  return [pin_clock_arrival [$inst getName]/CLK slow]
}
sta::worst_slack_cmd max
set scan_chains::arrival_command flop_clock_arrival
set core_chains [stitch_scan_chains core_clk {16 17 18}]
set register_chains [stitch_scan_chains reg_clk {19}]
# Chain ends are port registers: keep them near the mean clock arrival
set core_chains [chain_ends::balance core_clk {16 17 18} $core_chains]
set register_chains [chain_ends::balance reg_clk {19} $register_chains]
check_scan_chains {16 17 18 19} [concat $core_chains $register_chains]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach chain [concat $core_chains $register_chains] {
  puts $chain_file $chain
}
close $chain_file
estimate_parasitics -placement

# Report the tree as built
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
report_slice_clocks
report_clock_latency -scenes slow -clock core_clk
report_clock_latency -scenes fast -clock core_clk
report_tns
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold, then legalize. Hold buffers are capped at 10% of
# the instances, and reaching the cap (RSZ-0060) stops the flow.
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slice_clocks
report_tns
report_worst_slack -max
report_worst_slack -min
