# Scan chain stitching by location

namespace eval scan_chains {
  variable buffer_master BUFx2_ASAP7_75t_L
  variable band_height 5.4
  variable group_band_height 21.6
  # Set once the clock tree is built: a command that gives a flop's clock
  # arrival in ps, and the width of the arrival bins that order the chains
  variable arrival_command ""
  variable arrival_bin 40.0
}

# Follow a clock pin back through buffers, inverters and clock gates to the
# port that drives it. Returns "" when some other cell is in the way.
proc scan_chains::clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
        break
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set gate_clock [$inst findITerm CLK]
    if { $gate_clock != "NULL" && [[$driver getMTerm] getName] == "GCLK" } {
      set net [$gate_clock getNet]
      continue
    }
    set inputs [input_iterms $inst]
    if { [llength $inputs] != 1 } {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc scan_chains::input_iterms { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc scan_chains::is_buffer { inst } {
  set name [[$inst getMaster] getName]
  return [expr { [string match BUF* $name] || [string match INV* $name] }]
}

proc scan_chains::center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Find the flop whose data input the first stage of a synchronizer drives,
# directly or through buffers and inverters.
proc scan_chains::second_stage { first } {
  set found {}
  set nets [list [[$first findITerm QN] getNet]]
  for { set depth 0 } { $depth < 4 && [llength $nets] } { incr depth } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [string match SDFH* [[$inst getMaster] getName]] } {
          if { [[$iterm getMTerm] getName] == "D" } {
            lappend found $inst
          }
        } elseif { [is_buffer $inst] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend next [$output getNet]
            }
          }
        } else {
          error "stitch_scan_chains: [$first getName] drives [$inst getName], which is no second stage"
        }
      }
    }
    set nets $next
  }
  if { [llength [lsort -unique $found]] != 1 } {
    error "stitch_scan_chains: no single second stage behind [$first getName]"
  }
  return [lindex $found 0]
}

proc scan_chains::place_near { inst bterm } {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr { min(max([$box xMin], [$core xMin]), [$core xMax] - 1000) }]
  set y [expr { min(max([$box yMin], [$core yMin]), [$core yMax] - 1000) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A name for new cells and nets without the port's brackets, which the
# netlist and the parasitics would read as a bus index
proc scan_chains::plain_name { name } {
  return [string map {"\[" "" "\]" ""} $name]
}

proc scan_chains::new_buffer { name } {
  variable buffer_master
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  if { $master == "NULL" } {
    error "stitch_scan_chains: no master $buffer_master"
  }
  return [odb::dbInst_create $block $master $name]
}

# The net behind the buffer of a scan input port, made when missing
proc scan_chains::input_net { port } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    error "stitch_scan_chains: no port $port"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }

  set loads [$net getITerms]
  if { [llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]] } {
    set buffer [[lindex $loads 0] getInst]
    set output [$buffer findITerm Y]
    if { [$output getNet] == "NULL" } {
      $output connect [odb::dbNet_create $block "[plain_name $port]_buffered"]
    }
    return [$output getNet]
  }
  if { [llength $loads] != 0 } {
    error "stitch_scan_chains: $port already drives logic"
  }

  # Buffer the port, so that it drives exactly one cell
  set buffer [new_buffer "[plain_name $port]_buffer"]
  [$buffer findITerm A] connect $net
  set inner [odb::dbNet_create $block "[plain_name $port]_buffered"]
  [$buffer findITerm Y] connect $inner
  place_near $buffer $bterm
  return $inner
}

proc scan_chains::drop_tie { inst } {
  if { ![string match TIE* [[$inst getMaster] getName]] } {
    error "stitch_scan_chains: [$inst getName] drives a scan output"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] > 1 } {
      return
    }
  }
  odb::dbInst_destroy $inst
}

# Drive a scan output port from a net, through a port buffer, in place of
# the constant that the RTL ties it to.
proc scan_chains::drive_output { port net } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    error "stitch_scan_chains: no port $port"
  }
  set outer [$bterm getNet]
  if { $outer == "NULL" } {
    set outer [odb::dbNet_create $block $port]
    $bterm connect $outer
  }

  set driver ""
  foreach iterm [$outer getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }

  if { $driver != "" && [is_buffer [$driver getInst]] } {
    set load [[$driver getInst] findITerm A]
  } else {
    if { $driver != "" } {
      $driver disconnect
      drop_tie [$driver getInst]
    }
    set buffer [new_buffer "[plain_name $port]_buffer"]
    [$buffer findITerm Y] connect $outer
    place_near $buffer $bterm
    set load [$buffer findITerm A]
  }

  # Drop the tie cell that held the buffer's input. On a restitch the old
  # net is returned, since buffers of the old chain may drive it.
  set old [$load getNet]
  set kept ""
  if { $old != "NULL" } {
    $load disconnect
    foreach iterm [$old getITerms] {
      if { [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
        drop_tie [$iterm getInst]
      }
    }
    if { [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } {
      odb::dbNet_destroy $old
    } else {
      set kept $old
    }
  }
  $load connect $net
  return $kept
}

# Order units of flops in bands across the block, west to east and back
proc scan_chains::serpentine { units } {
  variable band_height
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr { int($band_height * $dbu) }]
  set keyed {}
  foreach unit $units {
    lassign [center [lindex $unit 0]] x y
    set row [expr { $y / $band }]
    set key [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $key $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Order units after the clock tree. Units are grouped by the net at their
# clock pin, so that most hops stay on one leaf of the tree. Groups fall into
# bins of clock arrival, latest first, and each bin is ordered by location. A
# hop into a later bin never occurs, so no hop between bins can miss hold.
proc scan_chains::order_by_tree { units } {
  variable arrival_command
  variable arrival_bin
  variable band_height
  variable group_band_height

  set groups [dict create]
  foreach unit $units {
    set net [[[lindex $unit 0] findITerm CLK] getNet]
    dict lappend groups [$net getName] $unit
  }

  set bins [dict create]
  dict for {net members} $groups {
    set total 0.0
    set count 0
    foreach unit $members {
      foreach inst $unit {
        set arrival [{*}$arrival_command $inst]
        if { $arrival eq "" } {
          error "stitch_scan_chains: no clock arrival at [$inst getName]"
        }
        set total [expr { $total + $arrival }]
        incr count
      }
    }
    set bin [expr { int(floor($total / $count / $arrival_bin)) }]
    dict lappend bins $bin [list [lindex $members 0 0] [serpentine $members]]
  }

  set ordered {}
  foreach bin [lsort -integer -decreasing [dict keys $bins]] {
    set saved $band_height
    set band_height $group_band_height
    set placed_groups [serpentine [dict get $bins $bin]]
    set band_height $saved
    foreach group $placed_groups {
      lappend ordered {*}[lindex $group 1]
    }
  }
  return $ordered
}

# Remove the buffers and inverters that fed scan inputs before a restitch and
# now drive nothing. Each net in the list is followed back to its source.
proc scan_chains::drop_orphans { nets } {
  set removed 0
  while { [llength $nets] } {
    set next {}
    foreach net $nets {
      if { [llength [$net getBTerms]] } {
        continue
      }
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        } else {
          incr loads
        }
      }
      if { $loads } {
        continue
      }
      if { $driver ne "" } {
        set inst [$driver getInst]
        if { ![is_buffer $inst] || [llength [input_iterms $inst]] != 1 } {
          continue
        }
        set input [[lindex [input_iterms $inst] 0] getNet]
        odb::dbInst_destroy $inst
        incr removed
        if { $input ne "NULL" } {
          lappend next $input
        }
      }
      odb::dbNet_destroy $net
    }
    set nets [lsort -unique $next]
  }
  return $removed
}

# Stitch the scan flops of one clock into chains between scan_in[k] and
# scan_out[k] for each k in indices. A synchronizer's first stage (matched by
# name) is always followed by its own second stage, so that no chain ends on
# it and its output feeds no other flop. Each flop's QN feeds the next SI, so
# the chain inverts at every stage. Returns the chains as lists of names.
proc stitch_scan_chains { clock_port indices {first_stage_pattern *first_stage*} } {
  set block [ord::get_db_block]

  # Collect the clock's scan flops
  set flops {}
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    set root [scan_chains::clock_root [$inst findITerm CLK]]
    if { $root == "" } {
      error "stitch_scan_chains: clock of [$inst getName] not traced to a port"
    }
    if { $root == $clock_port } {
      lappend flops $inst
    }
  }
  if { [llength $flops] < [llength $indices] } {
    error "stitch_scan_chains: [llength $flops] flops on $clock_port for [llength $indices] chains"
  }

  # Pair each synchronizer's stages into one unit
  set paired [dict create]
  set units {}
  foreach inst $flops {
    if { [string match $first_stage_pattern [$inst getName]] } {
      set second [scan_chains::second_stage $inst]
      dict set paired [$second getName] 1
      lappend units [list $inst $second]
    }
  }
  foreach inst $flops {
    if { [string match $first_stage_pattern [$inst getName]] } {
      continue
    }
    if { ![dict exists $paired [$inst getName]] } {
      lappend units [list $inst]
    }
  }
  if { $scan_chains::arrival_command eq "" } {
    set units [scan_chains::serpentine $units]
  } else {
    set units [scan_chains::order_by_tree $units]
  }

  # Cut the order into chains of nearly equal length
  set total [llength $flops]
  set count [llength $indices]
  set chains {}
  set chain {}
  set done 0
  foreach unit $units {
    lappend chain $unit
    set done [expr { $done + [llength $unit] }]
    if { [llength $chains] < $count - 1 && $done * $count >= $total * ([llength $chains] + 1) } {
      lappend chains $chain
      set chain {}
    }
  }
  lappend chains $chain

  set result {}
  foreach index $indices chain $chains {
    set in_port "scan_in\[$index\]"
    set out_port "scan_out\[$index\]"

    # Start at the end nearer the scan input
    set in_box [[$block findBTerm $in_port] getBBox]
    lassign [scan_chains::center [lindex $chain 0 0]] head_x head_y
    lassign [scan_chains::center [lindex $chain end 0]] tail_x tail_y
    set head [expr { abs($head_x - [$in_box xMin]) + abs($head_y - [$in_box yMin]) }]
    set tail [expr { abs($tail_x - [$in_box xMin]) + abs($tail_y - [$in_box yMin]) }]
    if { $tail < $head } {
      set chain [lreverse $chain]
    }
    set order [concat {*}$chain]

    # Connect scan inputs from the previous flop's output
    set net [scan_chains::input_net $in_port]
    set names {}
    set old_nets {}
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      if { [$scan_input getNet] != "NULL" } {
        lappend old_nets [$scan_input getNet]
        $scan_input disconnect
      }
      $scan_input connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block "scan_[$inst getId]"]
        $output connect $net
      }
      lappend names [$inst getName]
    }
    set old_output [scan_chains::drive_output $out_port $net]
    if { $old_output ne "" } {
      lappend old_nets $old_output
    }
    set removed [scan_chains::drop_orphans [lsort -unique $old_nets]]
    if { $removed } {
      puts "stitch_scan_chains: removed $removed buffers left without loads"
    }

    puts "stitch_scan_chains: $in_port -> $out_port on $clock_port, [llength $order] flops"
    lappend result $names
  }
  return $result
}

# Walk the chain between scan_in[index] and scan_out[index] through the
# netlist and return its flops in order. Buffers and inverters that repair
# put on the way are passed. Each output must reach exactly one scan input or
# the scan output port, so a break, a branch or a loop is an error.
proc trace_scan_chain { index } {
  set block [ord::get_db_block]
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set out_name "scan_out\[$index\]"
  if { $in_term == "NULL" || [$in_term getNet] == "NULL" } {
    error "trace_scan_chain: scan_in\[$index\] is missing or open"
  }
  set net [$in_term getNet]
  set flops {}
  set seen [dict create]
  while { 1 } {
    # Find what this output reaches through buffers and inverters
    set reached {}
    set nets [list $net]
    for { set depth 0 } { $depth < 16 && [llength $nets] } { incr depth } {
      set next {}
      foreach search $nets {
        foreach bterm [$search getBTerms] {
          if { [$bterm getName] == $out_name } {
            lappend reached port
          }
        }
        foreach iterm [$search getITerms] {
          if { ![$iterm isInputSignal] } {
            continue
          }
          set inst [$iterm getInst]
          if { [string match SDFH* [[$inst getMaster] getName]] } {
            if { [[$iterm getMTerm] getName] == "SI" } {
              lappend reached $inst
            }
          } elseif { [scan_chains::is_buffer $inst] } {
            set output [$inst findITerm Y]
            if { $output != "NULL" && [$output getNet] != "NULL" } {
              lappend next [$output getNet]
            }
          }
        }
      }
      set nets $next
    }

    if { [llength $reached] != 1 } {
      set from [expr { [llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$index\]" }]
      error "trace_scan_chain: $from reaches [llength $reached] scan inputs or ports, not one"
    }
    set item [lindex $reached 0]
    if { $item == "port" } {
      return $flops
    }
    if { [dict exists $seen [$item getName]] } {
      error "trace_scan_chain: chain $index loops at [$item getName]"
    }
    dict set seen [$item getName] 1
    lappend flops $item
    set net [[$item findITerm QN] getNet]
    if { $net == "NULL" } {
      error "trace_scan_chain: [$item getName] has an open QN"
    }
  }
}

# Trace every chain and compare it with the expected order of names
proc check_scan_chains { indices chains } {
  foreach index $indices chain $chains {
    set names {}
    foreach inst [trace_scan_chain $index] {
      lappend names [$inst getName]
    }
    if { $names != $chain } {
      error "check_scan_chains: chain $index traces [llength $names] flops, [llength $chain] were stitched"
    }
    puts "check_scan_chains: chain $index traced, [llength $names] flops"
  }
}
