# Threshold-voltage round on the routed top, after the last timing ECO round
#
# Times the last round's layout on signoff's parasitics of that layout and
# swaps cells on the paths under ECO_VT_MARGIN ps of setup slack to the SLVT
# flavor of their cell, one cell at a time. The flavors of a cell share its
# layout (size and pins), so no wire changes and the layout is not routed
# again: signoff's extraction of the result is the one timed here. On run r10
# the last round repaired setup to +0.74 ps on its own timing with four nets
# still to route, and signoff read -1.0 ps after that route
# (u_maint.command_start to u_maint.operand[16]).
#
# First, a clock net whose slew at a clock buffer's input is over
# ECO_VT_CLOCK_SLEW ps at the slow or the fast corner (the two timed here),
# and that no port drives, has its clock-buffer loads of the
# LVT or SLVT flavor swapped to the RVT one, whose input capacitance is the
# least of the three (BUFx24 at TT: RVT 2.35 fF, LVT 2.45 fF, SLVT 2.54 fF).
# The project's clock check judges every tree pin at 60 ps at the typical
# corner, which reads under the other two. On run r10 net7886, which
# wire7887 drives to nine BUFx24 leaf inputs, read 61.6 ps at SS, 62.0 ps at FF
# and 59.9 ps at TT at clkbuf_leaf_4_core_clk/A, and the ECO revision's new wires beside it
# took it to 60.1 ps; with its nine leaves at RVT the ECO layout reads 58.4 ps.
#
# Settings (environment): ECO_SPEF_DIR (SS.spef and FF.spef), ECO_VT_CLOCK_SLEW
# (ps), ECO_VT_MARGIN
# (setup slack aimed at, ps), ECO_VT_HOLD_FLOOR (a swap that brings the hold
# slack through the cell under it, and lower than it was, is undone; ps),
# ECO_VT_LIMIT (most swaps).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
foreach {corner name} {slow SS fast FF} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$name.spef
}
report_tns
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set margin $::env(ECO_VT_MARGIN)
set hold_floor $::env(ECO_VT_HOLD_FLOOR)
set limit $::env(ECO_VT_LIMIT)
set clock_slew $::env(ECO_VT_CLOCK_SLEW)

# The worst slow-corner slew at the clock-buffer inputs of a clock net, and
# those buffers
proc eco_vt_clock_loads { net } {
  set worst 0.0
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if { $pin eq "" || $pin eq "NULL" } {
      error "eco_vt: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
    lappend loads $inst
  }
  return [list $worst $loads]
}

set slowed 0
foreach net [$block getNets] {
  # a net that a port drives has the SDC's driving cell, not the tree, at its
  # head, and the project's check does not judge its loads
  if { [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  lassign [eco_vt_clock_loads $net] worst loads
  if { $worst <= $clock_slew } {
    continue
  }
  set swaps 0
  foreach inst $loads {
    set master [[$inst getMaster] getName]
    if { [regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R} regular] && [llength [get_lib_cells -quiet */$regular]] > 0 } {
      replace_cell [$inst getName] $regular
      incr swaps
    }
  }
  incr slowed $swaps
  puts [format "eco_vt: clock net %s at %.1f ps at a buffer's input, %d of its %d buffer loads swapped to RVT, now %.1f ps" \
          [$net getName] $worst $swaps [llength $loads] [lindex [eco_vt_clock_loads $net] 0]]
}
puts "eco_vt: $slowed clock buffers swapped to RVT"
report_worst_slack -max
report_worst_slack -min

proc eco_vt_is_register { name } {
  return [expr { [string match DFF* $name] || [string match SDF* $name] || [string match DHL* $name]
                 || [string match DLL* $name] || [string match ICG* $name] }]
}

# The path with the least setup slack under the margin, or "" when none is
proc eco_vt_worst_path { margin } {
  set worst ""
  foreach end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -slack_max $margin] {
    if { $worst eq "" || [get_property $end slack] < [get_property $worst slack] } {
      set worst $end
    }
  }
  return $worst
}

# The swappable cells on a path, by their delay on it, the largest first:
# logic cells of the R or L flavor whose SLVT flavor exists, outside the clock
# tree and the scan registers, and not held by dont_touch (the spares)
proc eco_vt_candidates { path } {
  set block [ord::get_db_block]
  set candidates {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { $previous ne "" && [get_property $pin direction] eq "output" } {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [[$inst getMaster] getName]
      set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
      if { ![$inst isDoNotTouch] && ![[$inst getMaster] isBlock] && ![eco_vt_is_register $master]
           && $net ne "NULL" && [$net getSigType] ne "CLOCK"
           && [regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} fast]
           && [llength [get_lib_cells -quiet */$fast]] > 0 } {
        lappend candidates [list [expr { $arrival - $previous }] [$inst getName] $master $fast [get_full_name $pin]]
      }
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 0 $candidates]
}

set swapped {}
set undone 0
set tried [dict create]
while { [llength $swapped] < $limit } {
  set path [eco_vt_worst_path $margin]
  if { $path eq "" } {
    break
  }
  # A later timing query frees the path, so it is read here once
  set slack [get_property $path slack]
  set endpoint_pin [get_property $path endpoint]
  set endpoint [get_full_name $endpoint_pin]
  set candidates [eco_vt_candidates $path]
  set done 0
  foreach candidate $candidates {
    lassign $candidate delay name master fast pin_name
    if { [dict exists $tried $name] } {
      continue
    }
    dict set tried $name 1
    set hold_before [get_property [get_pins $pin_name] slack_min]
    replace_cell $name $fast
    set now [get_property [lindex [find_timing_paths -path_delay max -to $endpoint_pin] 0] slack]
    set hold [get_property [get_pins $pin_name] slack_min]
    if { $now <= $slack || ($hold < $hold_floor && $hold < $hold_before) } {
      replace_cell $name $master
      incr undone
      puts [format "eco_vt: %s %s to %s undone (endpoint %.2f to %.2f ps, hold through it %.2f ps)" \
              $name $master $fast $slack $now $hold]
      continue
    }
    puts [format "eco_vt: %s %s to %s (%.1f ps on the path to %s, slack %.2f to %.2f ps, hold through it %.2f ps)" \
            $name $master $fast $delay $endpoint $slack $now $hold]
    lappend swapped $name
    set done 1
    break
  }
  if { !$done } {
    puts [format "eco_vt: no cell left to swap on the path to %s at %.2f ps" $endpoint $slack]
    break
  }
}
report_tns
report_worst_slack -max
report_worst_slack -min
set worst [eco_vt_worst_path $margin]
if { $worst ne "" } {
  puts [format "eco_vt: %s still under the margin at %.2f ps" [get_full_name [get_property $worst endpoint]] \
          [get_property $worst slack]]
}
set cells 0
set fast_cells 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE" } {
    incr cells
    if { [string match *_SL [[$inst getMaster] getName]] } {
      incr fast_cells
    }
  }
}
puts [format "eco_vt: %d clock buffers swapped to RVT, %d cells swapped to SLVT, %d swaps undone; SLVT %d of %d core cells" \
        $slowed [llength $swapped] $undone $fast_cells $cells]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco_vt: done"
