# Netlist procedures of the functional ECO

proc eco_register { name } {
  if { ![dict exists $::eco_registers $name] } {
    utl::error FLW 60 "eco_function: no register $name"
  }
  return [dict get $::eco_registers $name]
}

proc eco_pin_net { register pin } {
  set iterm [[eco_register $register] findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 61 "eco_function: register $register has no pin $pin"
  }
  return [$iterm getNet]
}

# Take a port's net after its input buffer, where it has one
proc eco_port_net { port } {
  set net [[ord::get_db_block] findNet $port]
  if { $net eq "NULL" } {
    utl::error FLW 62 "eco_function: no port $port"
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 1 } {
    set inst [[lindex $iterms 0] getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc eco_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc eco_inputs { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Nets in the combinational fan-in of a net, to a depth in cells
proc eco_cone_nets { net depth } {
  set found {}
  set front [list $net]
  for { set level 0 } { $level < $depth } { incr level } {
    set next {}
    foreach current $front {
      set driver [eco_driver $current]
      if { $driver eq "NULL" || [[[$driver getInst] getMaster] isSequential] } {
        continue
      }
      foreach input [eco_inputs [$driver getInst]] {
        if { $input ni $found } {
          lappend found $input
          lappend next $input
        }
      }
    }
    set front $next
  }
  return $found
}

proc eco_port_name { net } {
  if { ![dict exists $::eco_net_ports [$net getName]] } {
    set port "tap_[dict size $::eco_net_ports]"
    dict set ::eco_net_ports [$net getName] $port
    dict set ::eco_ports $port $net
  }
  return [dict get $::eco_net_ports [$net getName]]
}

proc eco_reaches { net constants depth } {
  foreach input [eco_cone_nets $net $depth] {
    if { [dict exists $constants $input] } {
      return 1
    }
  }
  return 0
}

# Copy the cells between a net and the nets given constants, as Verilog
# instances of the same masters; every other input becomes a patch input
proc eco_copy_cone { net constants output prefix } {
  set lines [list "  wire $output;"]
  set count 0
  set pending [list [list $net $output 3]]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending item]
    lassign $item current name depth
    set driver [eco_driver $current]
    if { $driver eq "NULL" || [[[$driver getInst] getMaster] isSequential] } {
      utl::error FLW 63 "eco_function: the write select of $output does not reach its data nets"
    }
    set inst [$driver getInst]
    set connections [list ".[[$driver getMTerm] getName]($name)"]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set input [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if { [dict exists $constants $input] } {
        lappend connections ".${pin}([dict get $constants $input])"
      } elseif { $depth > 1 && [eco_reaches $input $constants [expr { $depth - 1 }]] } {
        set inner ${prefix}n$count
        incr count
        lappend lines "  wire $inner;"
        lappend pending [list $input $inner [expr { $depth - 1 }]]
        lappend connections ".${pin}($inner)"
      } else {
        lappend connections ".${pin}([eco_port_name $input])"
      }
    }
    lappend lines "  [[$inst getMaster] getName] ${prefix}c$count ([join $connections {, }]);"
    incr count
  }
  return [join $lines "\n"]
}

proc eco_seq { prefix count } {
  set names {}
  for { set index 0 } { $index < $count } { incr index } {
    lappend names $prefix$index
  }
  return $names
}

# Verilog bus of scalar ports, most significant first
proc eco_bus { prefix low high } {
  set names {}
  for { set bit $high } { $bit >= $low } { incr bit -1 } {
    lappend names $prefix$bit
  }
  return "{[join $names {, }]}"
}

# The changed next-state terms, from the ECO revision's RTL
proc eco_function_logic { window_depth } {
  set text "  wire core_reset = ~core_reset_qn;
  wire \[2:0\] op = ~[eco_bus op_qn_ 0 2];
  wire walk_start = ~start_qn & (op == 3'd4);
  wire \[1:0\] phase = ~[eco_bus phase_qn_ 0 1];
  wire \[1:0\] drained = ~[eco_bus drained_qn_ 0 1];
  wire \[23:0\] job = ~[eco_bus job_qn_ 0 23];
  wire drain_open = (phase == 2'd2) & ~(&drained);
"
  for { set port 0 } { $port < 2 } { incr port } {
    append text "
  wire \[23:0\] header_job_$port = [eco_bus header_${port}_ 40 63];
  wire \[3:0\] header_vnet_$port = [eco_bus header_${port}_ 36 39];
  wire accept_$port = valid_$port & ~ready_qn_$port;
  wire moved_$port = drain_open & accept_$port & (header_job_$port == job) & (header_vnet_$port == 4'd7);
  wire \[7:0\] following_$port = ~[eco_bus following_qn_${port}_ 0 7];
  wire \[7:0\] transferred_$port = ~[eco_bus transfer_qn_${port}_ 0 7];
  wire \[7:0\] transferred_next_$port = transferred_$port + 8'd1;
  wire value_$port = moved_$port & core_reset & ~walk_start;
  wire now_$port = value_$port & (transferred_$port == following_$port);
  wire after_$port = value_$port & (transferred_next_$port == following_$port);
  assign keep_point_$port = ~moved_$port;
  assign load_point_qn_$port = ~(moved_$port & core_reset);
  assign drained_idle_$port = now_$port;
  assign drained_ready_$port = ~vrd_valid_qn_$port ? after_$port : now_$port;
"
  }
  append text "
  wire older_management = [eco_bus older_vnet_ 0 3] == 4'd7;
  wire younger_management = [eco_bus younger_vnet_ 0 3] == 4'd7;
"
  for { set entry 0 } { $entry < $window_depth } { incr entry } {
    append text "  wire \[3:0\] vnet_$entry = ~[eco_bus vnet_qn_${entry}_ 0 3];
  assign keep_hold_$entry = ~(write_$entry ? (older_write_$entry ? older_management : younger_management) : (vnet_$entry == 4'd7));
"
  }
  return $text
}

# Combinational Liberty files of the corner, all flavors or LVT only
proc eco_libs { flavor } {
  set libs {}
  foreach lib $::env(LIB_FILES) {
    if { ![string match *asap7sc7p5t_* [file tail $lib]] || [string match *SEQ* $lib] || [string match *FAKE* $lib] } {
      continue
    }
    if { $flavor eq "all" || [string match *_${flavor}_* [file tail $lib]] } {
      lappend libs $lib
    }
  }
  return $libs
}

# Tell which of two data nets of a vnet flop in entry 0 is the older header's
# Entry 0 takes the younger header only when it also takes the older one
# (write_highest[0] implies write_lowest[0]), so the select copied with the
# younger net at 1 implies the one copied with the older net at 1, and not
# the other way round. yosys proves which.
proc eco_older_first { d_net first second work_dir } {
  set saved_ports $::eco_ports
  set saved_net_ports $::eco_net_ports
  set ::eco_ports [dict create]
  set ::eco_net_ports [dict create]
  set first_text [eco_copy_cone $d_net [dict create $first "1'b1" $second "1'b0"] first_select first_]
  set second_text [eco_copy_cone $d_net [dict create $first "1'b0" $second "1'b1"] second_select second_]
  set check_file $work_dir/older_check.v
  set stream [open $check_file w]
  puts $stream "module eco_older_check ([join [lmap port [dict keys $::eco_ports] { string cat "input " $port }] {, }], output second_implies_first, output first_implies_second);"
  puts $stream $first_text
  puts $stream $second_text
  puts $stream "  assign second_implies_first = !second_select | first_select;"
  puts $stream "  assign first_implies_second = !first_select | second_select;"
  puts $stream "endmodule"
  close $stream
  set ::eco_ports $saved_ports
  set ::eco_net_ports $saved_net_ports
  set proved {}
  foreach property {second_implies_first first_implies_second} {
    set script $work_dir/older_check_$property.ys
    set stream [open $script w]
    foreach lib [eco_libs all] {
      puts $stream "read_liberty -ignore_miss_func $lib"
    }
    puts $stream "read_verilog $check_file"
    puts $stream "hierarchy -top eco_older_check"
    puts $stream "flatten"
    puts $stream "sat -verify -prove $property 1"
    close $stream
    if { ![catch { exec yosys -q -l $work_dir/older_check_$property.log -s $script }] } {
      lappend proved $property
    }
  }
  if { $proved eq "second_implies_first" } {
    return 1
  }
  if { $proved eq "first_implies_second" } {
    return 0
  }
  utl::error FLW 69 "eco_function: cannot tell the older header's field, proved: $proved"
}

# Map the core with yosys to the flow's LVT cells
proc eco_map_core { patch_file blif_file log_file } {
  set model_libs [eco_libs all]
  set map_libs [eco_libs LVT]
  set dont_use [lmap pattern $::env(DONT_USE_CELLS) { string cat "-dont_use " $pattern }]
  set script [file rootname $blif_file].ys
  set stream [open $script w]
  foreach lib $model_libs {
    puts $stream "read_liberty -ignore_miss_func $lib"
  }
  puts $stream "read_verilog -sv $patch_file"
  puts $stream "hierarchy -top eco_function_core"
  puts $stream "synth -flatten -top eco_function_core"
  puts $stream "abc -D $::env(ABC_CLOCK_PERIOD_IN_PS) [join [lmap lib $map_libs { string cat "-liberty " $lib }]] [join $dont_use]"
  puts $stream "opt_clean -purge"
  puts $stream "stat"
  puts $stream "write_blif $blif_file"
  close $stream
  if { [catch { exec yosys -q -l $log_file -s $script } message] } {
    utl::error FLW 64 "eco_function: yosys failed on the patch core, see $log_file: $message"
  }
}

# Cells and plain connections of a mapped BLIF
proc eco_read_blif { blif_file } {
  set stream [open $blif_file]
  set text [string map {"\\\n" " "} [read $stream]]
  close $stream
  set gates {}
  set aliases [dict create]
  set lines [split $text "\n"]
  for { set index 0 } { $index < [llength $lines] } { incr index } {
    set fields [lindex $lines $index]
    switch -- [lindex $fields 0] {
      .subckt {
        set pins [dict create]
        foreach pair [lrange $fields 2 end] {
          set split [string first = $pair]
          dict set pins [string range $pair 0 [expr { $split - 1 }]] [string range $pair [expr { $split + 1 }] end]
        }
        lappend gates [list [lindex $fields 1] $pins]
      }
      .names {
        set row [string trim [lindex $lines [expr { $index + 1 }]]]
        if { [llength $fields] == 3 && $row eq "1 1" } {
          dict set aliases [lindex $fields 2] [lindex $fields 1]
        } elseif { [llength $fields] == 2 && [lindex $fields 1] in {"\$false" "\$true" "\$undef"} } {
          continue
        } else {
          utl::error FLW 65 "eco_function: unmapped logic in the patch core: [lindex $lines $index] / $row"
        }
      }
    }
  }
  return [list $gates $aliases]
}

proc eco_family { master } {
  regexp {^(.+?)x[0-9]+(f|p[0-9]+)?_(ASAP7_75t_\w+)$} $master -> gate strength flavor
  return "${gate}_$flavor"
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

proc eco_net_location { net } {
  set driver [eco_driver $net]
  if { $driver ne "NULL" } {
    return [[$driver getInst] getLocation]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  set iterm [lindex [$net getITerms] 0]
  return [[$iterm getInst] getLocation]
}

# Instantiate the patch: a spare of the gate's master within the radius of
# its estimated place, or else a new cell there
proc eco_build { gates aliases ports register_loads radius } {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # resolve plain connections
  set resolve [dict create]
  dict for {name target} $aliases {
    while { [dict exists $aliases $target] } {
      set target [dict get $aliases $target]
    }
    dict set resolve $name $target
  }
  set gate_list {}
  foreach gate $gates {
    lassign $gate master pins
    set resolved [dict create]
    dict for {pin name} $pins {
      if { [dict exists $resolve $name] } {
        set name [dict get $resolve $name]
      }
      dict set resolved $pin $name
    }
    lappend gate_list [list $master $resolved]
  }

  # anchor each patch net on the cells that it already reaches
  set anchors [dict create]
  dict for {name net} $ports {
    dict set anchors $name [eco_net_location $net]
  }
  dict for {name iterm} $register_loads {
    dict set anchors $name [[$iterm getInst] getLocation]
  }

  # place the gates by averaging their neighbours
  set count [llength $gate_list]
  set positions {}
  foreach gate $gate_list {
    set sum_x 0
    set sum_y 0
    set known 0
    dict for {pin name} [lindex $gate 1] {
      if { [dict exists $anchors $name] } {
        lassign [dict get $anchors $name] x y
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        incr known
      }
    }
    if { $known == 0 } {
      lappend positions {}
    } else {
      lappend positions [list [expr { $sum_x / $known }] [expr { $sum_y / $known }]]
    }
  }
  set net_gates [dict create]
  for { set index 0 } { $index < $count } { incr index } {
    dict for {pin name} [lindex $gate_list $index 1] {
      dict lappend net_gates $name $index
    }
  }
  for { set round 0 } { $round < 30 } { incr round } {
    set moved {}
    for { set index 0 } { $index < $count } { incr index } {
      set sum_x 0
      set sum_y 0
      set known 0
      dict for {pin name} [lindex $gate_list $index 1] {
        if { [dict exists $anchors $name] } {
          lassign [dict get $anchors $name] x y
          set sum_x [expr { $sum_x + $x }]
          set sum_y [expr { $sum_y + $y }]
          incr known
        }
        foreach other [dict get $net_gates $name] {
          if { $other != $index && [lindex $positions $other] ne {} } {
            lassign [lindex $positions $other] x y
            set sum_x [expr { $sum_x + $x }]
            set sum_y [expr { $sum_y + $y }]
            incr known
          }
        }
      }
      if { $known > 0 } {
        lappend moved [list [expr { $sum_x / $known }] [expr { $sum_y / $known }]]
      } else {
        lappend moved [lindex $positions $index]
      }
    }
    set positions $moved
  }

  # collect the free spares by function, which a drive strength of the
  # same gate shares with its pins
  set spares [dict create]
  foreach inst [$block getInsts] {
    if { [regexp {^spare_\d+$} [$inst getName]] } {
      dict lappend spares [eco_family [[$inst getMaster] getName]] $inst
    }
  }

  # nets of the patch
  set nets [dict create]
  dict for {name net} $ports {
    dict set nets $name $net
  }
  set net_index 0
  set changed_nets [dict create]
  dict for {name net} $ports {
    dict set changed_nets [$net getName] $net
  }

  set used {}
  set created {}
  set cell_index 0
  for { set index 0 } { $index < $count } { incr index } {
    lassign [lindex $gate_list $index] master_name pins
    lassign [lindex $positions $index] x y
    set inst "NULL"
    set family [eco_family $master_name]
    if { [dict exists $spares $family] } {
      set best -1
      set best_distance 0
      set candidates [dict get $spares $family]
      for { set spare 0 } { $spare < [llength $candidates] } { incr spare } {
        lassign [[lindex $candidates $spare] getLocation] sx sy
        set distance [expr { abs($sx - $x) + abs($sy - $y) }]
        if { $best < 0 || $distance < $best_distance } {
          set best $spare
          set best_distance $distance
        }
      }
      if { $best >= 0 && $best_distance <= $radius } {
        set inst [lindex $candidates $best]
        dict set spares $family [lreplace $candidates $best $best]
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
          set tie_net [$iterm getNet]
          if { [$iterm isInputSignal] && $tie_net ne "NULL" } {
            $tie_net setDoNotTouch 0
            $iterm disconnect
            $tie_net setDoNotTouch 1
          }
        }
        lappend used $inst
      }
    }
    if { $inst eq "NULL" } {
      set master [$db findMaster $master_name]
      if { $master eq "NULL" } {
        utl::error FLW 66 "eco_function: no master $master_name"
      }
      while { [$block findInst eco_function_cell_$cell_index] ne "NULL" } {
        incr cell_index
      }
      set inst [odb::dbInst_create $block $master eco_function_cell_$cell_index]
      $inst setLocation [expr { int($x) }] [expr { int($y) }]
      $inst setPlacementStatus PLACED
      lappend created $inst
    }
    dict for {pin name} $pins {
      if { ![dict exists $nets $name] } {
        while { [$block findNet eco_function_net_$net_index] ne "NULL" } {
          incr net_index
        }
        dict set nets $name [odb::dbNet_create $block eco_function_net_$net_index]
      }
      set net [dict get $nets $name]
      set iterm [$inst findITerm $pin]
      if { $iterm eq "NULL" } {
        utl::error FLW 67 "eco_function: $master_name has no pin $pin"
      }
      $iterm connect $net
      dict set changed_nets [$net getName] $net
    }
  }

  # move each changed register onto its new next state
  dict for {name iterm} $register_loads {
    if { ![dict exists $nets $name] } {
      utl::error FLW 68 "eco_function: the patch does not drive $name"
    }
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $nets $name]
    dict set changed_nets [$old getName] $old
  }
  return [list $used $created $changed_nets]
}

# Worst setup and hold slack of each group of changed registers
proc eco_report_slacks { } {
  foreach pattern {u_issue.hold*/D u_maint.point*/D u_maint.drained*/D} {
    set setup 1e9
    set hold 1e9
    foreach pin [get_pins $pattern] {
      set setup [expr { min($setup, [get_property $pin slack_max]) }]
      set hold [expr { min($hold, [get_property $pin slack_min]) }]
    }
    puts [format "eco_function: %s worst setup slack %.1f ps, hold slack %.1f ps" $pattern $setup $hold]
  }
}
