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

proc eco_iterm_location { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Take a signal from the net of its buffer tree that comes nearest the target
# The patch then adds only a short stub to that net, and its gates sit where
# the signal already arrives, instead of loading the source with a long wire.
# Of the nets that come within 10 um of the nearest, the one fewest buffers
# from the source is taken, so that the stub loads the strongest driver.
proc eco_near_net { net target } {
  lassign $target target_x target_y
  set candidates {}
  set front [list $net]
  for { set level 0 } { $level < 16 && [llength $front] > 0 } { incr level } {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        lassign [eco_iterm_location $iterm] x y
        lappend candidates [list $current [expr { abs($x - $target_x) + abs($y - $target_y) }] $level [list $x $y]]
        set inst [$iterm getInst]
        if { [string match BUF* [[$inst getMaster] getName]] } {
          set output [[$inst findITerm Y] getNet]
          if { $output ne "NULL" } {
            lappend next $output
          }
        }
      }
    }
    set front $next
  }
  if { [llength $candidates] == 0 } {
    return $net
  }
  set nearest [lindex [lsort -real -index 1 $candidates] 0 1]
  set reach [expr { $nearest + 10 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set near [lsort -integer -index 2 [lsort -real -index 1 [lmap candidate $candidates {
    if { [lindex $candidate 1] > $reach } { continue }
    set candidate }]]]
  # Of the nets within reach, take the one nearest the tree's root whose
  # driver has at least ::eco_tap_slack_limit of setup slack, so that the
  # patch's stub stays off a critical net; where none has, take the one with
  # the most slack. On run r8 the walk start's tap took net7321, the root's
  # 80 um branch on a +9.4 ps path, whose redraw cost 17.6 ps, while the
  # branch after it, with 166 ps, reached the same gates.
  set best ""
  set best_slack ""
  foreach candidate $near {
    set driver [eco_driver [lindex $candidate 0]]
    set slack [expr { $driver eq "NULL" ? 1e9 : [get_property [sta::find_pin [$driver getName]] slack_max] }]
    if { $slack >= $::eco_tap_slack_limit } {
      set best $candidate
      break
    }
    if { $best eq "" || $slack > $best_slack } {
      set best $candidate
      set best_slack $slack
    }
  }
  dict set ::eco_net_anchors [[lindex $best 0] getName] [lindex $best 3]
  return [lindex $best 0]
}

proc eco_port_net { port target } {
  set bterm [[ord::get_db_block] findBTerm $port]
  if { $bterm eq "NULL" } {
    utl::error FLW 62 "eco_function: no port $port"
  }
  return [eco_near_net [$bterm getNet] $target]
}

proc eco_centre { names } {
  set sum_x 0
  set sum_y 0
  foreach name $names {
    lassign [[eco_register $name] getLocation] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  return [list [expr { $sum_x / [llength $names] }] [expr { $sum_y / [llength $names] }]]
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

# The drain terms of both ports, from the ECO revision's RTL
proc eco_port_logic { } {
  set text "  wire \[1:0\] phase = ~[eco_bus phase_qn_ 0 1];
  wire \[1:0\] drained = ~[eco_bus drained_qn_ 0 1];
  wire drain_open = (phase == 2'd2) & ~(&drained);
"
  for { set port 0 } { $port < 2 } { incr port } {
    append text "
  wire \[7:0\] following_$port = ~[eco_bus following_qn_${port}_ 0 7];
  wire \[7:0\] transferred_$port = ~[eco_bus transfer_qn_${port}_ 0 7];
  wire \[7:0\] transferred_next_$port = transferred_$port + 8'd1;
  assign accept_open_$port = drain_open & ~ready_qn_$port;
  assign drained_now_$port = steady & (transferred_$port == following_$port);
  assign drained_next_$port = steady & (~vrd_valid_qn_$port ? transferred_next_$port == following_$port : transferred_$port == following_$port);
"
  }
  return $text
}

# Each entry's older-header select, from the copy of its write select
proc eco_select_logic { window_depth } {
  set text ""
  for { set entry 0 } { $entry < $window_depth } { incr entry } {
    append text "  assign older_select_$entry = older_write_$entry;\n"
  }
  return $text
}

# Whether each stored entry must be held, from the ECO revision's RTL
proc eco_stored_logic { window_depth } {
  set text ""
  for { set entry 0 } { $entry < $window_depth } { incr entry } {
    append text "  assign stored_hold_$entry = ~[eco_bus vnet_qn_${entry}_ 0 3] == 4'd7;\n"
  }
  return $text
}

# Whether an incoming header must be held, which is when its vnet is 7, as
# a NAND3 at its vnet nets and a NOR2 halfway to the hold bits that it
# drives. The NOR2 drives eighteen gates, so it is a new x2 cell instead of
# a spare.
proc eco_vnet_gates { header centre } {
  set place [eco_mean_location [lmap bit {0 1 2} { eco_signal_location ${header}_vnet_$bit }]]
  set gates [list [list NAND3x1_ASAP7_75t_L [dict create A ${header}_vnet_0 B ${header}_vnet_1 C ${header}_vnet_2 Y ${header}_vnet_nand] late $place]]
  set place [eco_mean_location [list [eco_mean_location [list $place [eco_signal_location ${header}_vnet_3]]] $centre]]
  lappend gates [list NOR2x2_ASAP7_75t_L [dict create A ${header}_vnet_nand B ${header}_vnet_3 Y ${header}_hold] new $place]
  return $gates
}

# The complement of a net, where an inverter already makes it
proc eco_complement { net } {
  set driver [eco_driver $net]
  if { $driver ne "NULL" && [regexp {^INVx} [[[$driver getInst] getMaster] getName]] } {
    return [[[$driver getInst] findITerm A] getNet]
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp {^INVx} [[[$iterm getInst] getMaster] getName]] } {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if { $output ne "NULL" } {
        return $output
      }
    }
  }
  return "NULL"
}

# The gates of one hold bit
# One AO332 gives the bit's hold term, that is the complement of its keep
# term, from the write enable, the older-header select and the three vnet
# tests. The complements of the late selects come from the base's own
# inverters where there are any, else from an inverter that takes a spare
# only close by. A base gate that takes the keep term itself (ending low or
# high, by the polarity it needs) replaces the register's AND2.
proc eco_hold_gates { entry aliases ending } {
  set gates {}
  foreach name [list write_$entry older_select_$entry] {
    set source $name
    while { [dict exists $aliases $source] } {
      set source [dict get $aliases $source]
    }
    set complement "NULL"
    if { [dict exists $::eco_ports $source] } {
      set complement [eco_complement [dict get $::eco_ports $source]]
    }
    if { $complement ne "NULL" } {
      dict set ::eco_ports ${name}_n $complement
      dict set ::eco_net_ports [$complement getName] ${name}_n
      incr ::eco_complements
    } else {
      lappend gates [list INVx1_ASAP7_75t_L [dict create A $name Y ${name}_n] late]
    }
  }
  lappend gates [list AO332x1_ASAP7_75t_L [dict create A1 write_$entry A2 older_select_$entry A3 older_hold \
    B1 write_$entry B2 older_select_${entry}_n B3 younger_hold C1 write_${entry}_n C2 stored_hold_$entry Y keep_hold_n_$entry] late]
  if { $ending ne "low" } {
    lappend gates [list INVx1_ASAP7_75t_L [dict create A keep_hold_n_$entry Y keep_hold_$entry] late]
  }
  if { $ending eq "and2" } {
    lappend gates [list AND2x2_ASAP7_75t_L [dict create A old_hold_$entry B keep_hold_$entry Y new_hold_$entry] late]
  }
  return $gates
}

# The master that ANDs one more term into a base gate, as that master, its
# pins by the old pins they take, the pin of the term and the term's
# polarity, or {} where the flow's cells have none
proc eco_fold_plan { inst } {
  if { ![regexp {^([A-Z0-9]+)x[0-9p]+_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> gate flavor] } {
    return {}
  }
  switch -- $gate {
    AOI21 { return [list AOI211x1_$flavor {A1 A1 A2 A2 B B Y Y} C low] }
    OAI21 { return [list AOI221x1_$flavor {A1 A1 A2 B B1 A2 B2 B Y Y} C low] }
    NOR2 { return [list NOR3x1_$flavor {A A B B Y Y} C low] }
    AND2 { return [list AND3x1_$flavor {A A B B Y Y} C high] }
    AND3 { return [list AND4x1_$flavor {A A B B C C Y Y} D high] }
    AND4 { return [list AND5x1_$flavor {A A B B C C D D Y Y} E high] }
  }
  return {}
}

# Replace a base cell in place and under its own name by another master,
# whose pins take the nets of the old pins that the map gives
proc eco_replace { inst master_name pin_map } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 70 "eco_function: no master $master_name"
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set old_nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set old_nets [[$iterm getMTerm] getName] $net
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create [ord::get_db_block] $master $name]
  $new setOrient $orient
  $new setLocation {*}$location
  $new setPlacementStatus PLACED
  dict for {pin old_pin} $pin_map {
    set net [dict get $old_nets $old_pin]
    set touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$new findITerm $pin] connect $net
    $net setDoNotTouch $touch
  }
  return $new
}

# Write a core module that takes every patch input and the hand-built
# terms given
proc eco_write_core { file module inputs outputs body } {
  set stream [open $file w]
  set port_lines {}
  foreach port [concat [dict keys $::eco_ports] $inputs] {
    lappend port_lines "  input $port"
  }
  foreach port $outputs {
    lappend port_lines "  output $port"
  }
  puts $stream "module $module (\n[join $port_lines ",\n"]\n);"
  puts $stream $body
  puts $stream "endmodule"
  close $stream
}

proc eco_signal_location { name } {
  set net [dict get $::eco_ports $name]
  if { [dict exists $::eco_net_anchors [$net getName]] } {
    return [dict get $::eco_net_anchors [$net getName]]
  }
  return [eco_net_location $net]
}

proc eco_mean_location { locations } {
  set sum_x 0
  set sum_y 0
  foreach location $locations {
    lassign $location x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  return [list [expr { $sum_x / [llength $locations] }] [expr { $sum_y / [llength $locations] }]]
}

# Reduce located terms in groups of three
# Each group is the term farthest from the target with its two nearest
# terms, and its gate sits at the member nearest the target, so that no
# signal runs away from the registers and back.
proc eco_reduce { gates_name terms master prefix target } {
  upvar 1 $gates_name gates
  set remaining $terms
  set outputs {}
  set group 0
  while { [llength $remaining] > 0 } {
    set farthest [lindex [lsort -real -decreasing -index 1 [lmap term $remaining {
      list $term [eco_distance [lindex $term 1] $target] }]] 0 0]
    set remaining [lsearch -all -inline -not -exact $remaining $farthest]
    set members [list $farthest]
    foreach neighbour [lrange [lsort -real -index 1 [lmap term $remaining {
        list $term [eco_distance [lindex $term 1] [lindex $farthest 1]] }]] 0 1] {
      set term [lindex $neighbour 0]
      lappend members $term
      set remaining [lsearch -all -inline -not -exact $remaining $term]
    }
    set members [lmap item [lsort -real -index 1 [lmap term $members {
      list $term [eco_distance [lindex $term 1] $target] }]] { lindex $item 0 }]
    lassign $members near first second
    set place [lindex $near 1]
    set output $prefix$group
    incr group
    set reach [expr { 30 * [[ord::get_db_block] getDbUnitsPerMicron] }]
    if { [eco_distance [lindex $first 1] $place] > $reach && [eco_distance [lindex $second 1] $place] > $reach
         && [eco_distance [lindex $first 1] [lindex $second 1]] <= $reach } {
      # two far members are joined where they lie, so one wire runs to the third
      set pair [eco_mean_location [list [lindex $first 1] [lindex $second 1]]]
      lassign [dict get {NOR3x1_ASAP7_75t_L {OR2x2_ASAP7_75t_L NOR2x1_ASAP7_75t_L}
                         NAND3x1_ASAP7_75t_L {AND2x2_ASAP7_75t_L NAND2x1_ASAP7_75t_L}} $master] pair_master last_master
      lappend gates [list $pair_master [dict create A [lindex $first 0] B [lindex $second 0] Y ${output}_pair] late $pair]
      lappend gates [list $last_master [dict create A [lindex $near 0] B ${output}_pair Y $output] late $place]
    } else {
      lappend gates [list $master [dict create A [lindex $near 0] B [lindex $first 0] C [lindex $second 0] Y $output] late $place]
    }
    lappend outputs [list $output $place]
  }
  return $outputs
}

proc eco_distance { from to } {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr { abs($x0 - $x1) + abs($y0 - $y1) }]
}

# The gates of one port's moved point, built by hand for the late header
# Each miss term is high when one field of the accepted header rules out a
# move: 24 job bits against the teardown job (QN, so XNOR gives the
# difference), vnet bits 36 to 38 low, bit 39 high, or no accept in the
# drain. Three levels of NOR3, NAND3 and NOR3 then give the move.
proc eco_port_gates { port target fold } {
  set gates {}
  set misses {}
  for { set bit 0 } { $bit < 24 } { incr bit } {
    set header header_${port}_[expr { 40 + $bit }]
    set place [eco_signal_location $header]
    lappend gates [list XNOR2x2_ASAP7_75t_L [dict create A $header B job_qn_$bit Y miss_${port}_$bit] late $place]
    lappend misses [list miss_${port}_$bit $place]
  }
  set place [eco_mean_location [lmap bit {36 37 38} { eco_signal_location header_${port}_$bit }]]
  lappend gates [list NAND3x1_ASAP7_75t_L [dict create A header_${port}_36 B header_${port}_37 C header_${port}_38 Y miss_${port}_vnet] late $place]
  lappend misses [list miss_${port}_vnet $place]
  set place [eco_signal_location valid_$port]
  lappend gates [list NAND2x1_ASAP7_75t_L [dict create A valid_$port B accept_open_$port Y miss_${port}_accept] late $place]
  lappend misses [list miss_${port}_accept $place]
  lappend misses [list header_${port}_39 [eco_signal_location header_${port}_39]]

  # The last stage sits halfway from the nearest of its inputs to the
  # registers, since it drives the long wire to them
  set matches [eco_reduce gates $misses NOR3x1_ASAP7_75t_L match_${port}_ $target]
  set differs [eco_reduce gates $matches NAND3x1_ASAP7_75t_L differ_${port}_ $target]
  lassign [lmap term $differs { lindex $term 0 }] a b c
  set nearest [lindex [lsort -real -index 1 [lmap term $differs {
    list [lindex $term 1] [eco_distance [lindex $term 1] $target] }]] 0 0]
  set place [eco_mean_location [list $nearest $target]]
  lappend gates [list NOR3x2_ASAP7_75t_L [dict create A $a B $b C $c Y moved_$port] late $place]
  lappend gates [list OR3x2_ASAP7_75t_L [dict create A $a B $b C $c Y keep_$port] late $place]

  # load the port's next sequence number into a moved point
  for { set bit 0 } { $bit < 8 } { incr bit } {
    lappend gates [list NOR2x1_ASAP7_75t_L [dict create A core_reset_qn B following_qn_${port}_$bit Y point_value_${port}_$bit] {}]
    lappend gates [list AO22x1_ASAP7_75t_L [dict create A1 keep_$port A2 old_point_${port}_$bit B1 moved_$port B2 point_value_${port}_$bit Y new_point_${port}_$bit] late]
  }

  # The transfer strobe comes late from vrdN_ready, so it selects between
  # the two drain compares just before the last gate. A base NOR2 before the
  # drained flag becomes an OAI22 that takes the select itself, with the
  # move ORed into its less critical input.
  lappend gates [list INVx1_ASAP7_75t_L [dict create A vrd_ready_$port Y vrd_idle_$port] late]
  if { $fold } {
    lappend gates [list AOI22x1_ASAP7_75t_L [dict create A1 vrd_ready_$port A2 drained_next_$port B1 vrd_idle_$port B2 drained_now_$port Y drained_value_n_$port] late]
    lappend gates [list OR2x2_ASAP7_75t_L [dict create A drained_side_$port B moved_$port Y drained_either_$port] late]
  } else {
    lappend gates [list AO22x1_ASAP7_75t_L [dict create A1 vrd_ready_$port A2 drained_next_$port B1 vrd_idle_$port B2 drained_now_$port Y drained_value_$port] late]
    lappend gates [list AO22x1_ASAP7_75t_L [dict create A1 keep_$port A2 old_drained_$port B1 moved_$port B2 drained_value_$port Y new_drained_$port] late]
  }
  return $gates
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

# Map a core with yosys to the flow's LVT cells of the spares' functions,
# less those left out, so that most of its gates can take a spare
# ABC has crashed (status B) on some cell subsets, for one when the AO
# library kept AO21 alone, so AO33 and AO333 stay in the set, and a crash
# falls back to every LVT cell.
proc eco_map_core { patch_file module blif_file log_file left_out } {
  set dont_use [lmap pattern $::env(DONT_USE_CELLS) { string cat "-dont_use " $pattern }]
  set other_functions [concat $left_out {AND3* AND4* AND5* OR3* OR4* OR5* NAND3* NOR3* AOI* OAI* XNOR* MAJ* CKINV*
    AO22* AO211* AO221* AO222* AO31* AO32* AO322* AO331* AO332* OA22* OA211* OA221* OA222* OA3*}]
  set spare_dont_use [concat $dont_use [lmap pattern $other_functions { string cat "-dont_use " $pattern }]]
  if { [catch { eco_run_abc $patch_file $module $blif_file $log_file $spare_dont_use } message] } {
    puts "eco_function: mapping $module to the spares' functions failed ($message), mapping to every LVT cell"
    if { [catch { eco_run_abc $patch_file $module $blif_file $log_file $dont_use } message] } {
      utl::error FLW 64 "eco_function: yosys failed on $module, see $log_file: $message"
    }
  }
}

proc eco_run_abc { patch_file module blif_file log_file dont_use } {
  set model_libs [eco_libs all]
  set map_libs [eco_libs LVT]
  set script [file rootname $blif_file].ys
  set stream [open $script w]
  foreach lib $model_libs {
    puts $stream "read_liberty -ignore_miss_func $lib"
  }
  puts $stream "read_verilog -sv $patch_file"
  puts $stream "hierarchy -top $module"
  puts $stream "synth -flatten -top $module"
  puts $stream "abc -D $::env(ABC_CLOCK_PERIOD_IN_PS) [join [lmap lib $map_libs { string cat "-liberty " $lib }]] -liberty_args -v [join $dont_use]"
  puts $stream "opt_clean -purge"
  puts $stream "stat"
  puts $stream "write_blif $blif_file"
  close $stream
  # -liberty_args keeps ABC off yosys's shared SCL cache, which a run with
  # other dont_use cells may have filled
  exec yosys -q -l $log_file -s $script
}

# Cells and plain connections of a mapped BLIF, with the prefix on every
# name that is not a port of the core
proc eco_read_blif { blif_file prefix } {
  set stream [open $blif_file]
  set text [string map {"\\\n" " "} [read $stream]]
  close $stream
  set gates {}
  set aliases [dict create]
  set ports [dict create]
  set lines [split $text "\n"]
  foreach fields $lines {
    if { [lindex $fields 0] in {.inputs .outputs} } {
      foreach port [lrange $fields 1 end] {
        dict set ports $port 1
      }
    }
  }
  set rename [list apply {{ports prefix name} {
    expr { [dict exists $ports $name] ? $name : "$prefix$name" }
  }} $ports $prefix]
  for { set index 0 } { $index < [llength $lines] } { incr index } {
    set fields [lindex $lines $index]
    switch -- [lindex $fields 0] {
      .subckt {
        set pins [dict create]
        foreach pair [lrange $fields 2 end] {
          set split [string first = $pair]
          dict set pins [string range $pair 0 [expr { $split - 1 }]] [{*}$rename [string range $pair [expr { $split + 1 }] end]]
        }
        lappend gates [list [lindex $fields 1] $pins]
      }
      .names {
        set row [string trim [lindex $lines [expr { $index + 1 }]]]
        if { [llength $fields] == 3 && $row eq "1 1" } {
          dict set aliases [{*}$rename [lindex $fields 2]] [{*}$rename [lindex $fields 1]]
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
  if { ![regexp {^(.+?)x[0-9]+(f|p[0-9]+)?_(ASAP7_75t_\w+)$} $master -> gate strength flavor] } {
    return ""
  }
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

# Instantiate the patch: a spare of the gate's function within the radius of
# its estimated place, or else a new cell there. A gate marked late takes a
# spare only within the late radius, and first, since the distance adds to
# its path. A gate marked new never takes a spare.
proc eco_build { gates aliases ports register_loads radii } {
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
    lassign $gate master pins kind place
    set resolved [dict create]
    dict for {pin name} $pins {
      if { [dict exists $resolve $name] } {
        set name [dict get $resolve $name]
      }
      dict set resolved $pin $name
    }
    lappend gate_list [list $master $resolved $kind $place]
  }

  # anchor each patch net on the cells that it already reaches
  # Register outputs settle early in the cycle, so they pull the gates less
  # than the late nets and the registers that the patch feeds.
  set anchors [dict create]
  set weights [dict create]
  dict for {name net} $ports {
    if { [dict exists $::eco_net_anchors [$net getName]] } {
      dict set anchors $name [dict get $::eco_net_anchors [$net getName]]
    } else {
      dict set anchors $name [eco_net_location $net]
    }
    dict set weights $name [expr { [string match *qn* $name] ? 0.3 : 1.0 }]
  }
  dict for {name iterm} $register_loads {
    dict set anchors $name [[$iterm getInst] getLocation]
    dict set weights $name 2.0
  }

  # place the gates by averaging their neighbours
  # A late gate keeps the place that its builder gave it, and a late gate
  # that drives a changed register sits at that register.
  set count [llength $gate_list]
  set positions {}
  set fixed {}
  foreach gate $gate_list {
    lassign $gate master pins kind place
    if { $kind eq "late" && $place eq {} } {
      dict for {pin name} $pins {
        if { [dict exists $register_loads $name] } {
          set place [[[dict get $register_loads $name] getInst] getLocation]
        }
      }
    }
    lappend fixed [expr { $place ne {} }]
    if { $place ne {} } {
      lappend positions $place
      continue
    }
    set sum_x 0
    set sum_y 0
    set known 0
    dict for {pin name} [lindex $gate 1] {
      if { [dict exists $anchors $name] } {
        lassign [dict get $anchors $name] x y
        set weight [dict get $weights $name]
        set sum_x [expr { $sum_x + $weight * $x }]
        set sum_y [expr { $sum_y + $weight * $y }]
        set known [expr { $known + $weight }]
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
      if { [lindex $fixed $index] } {
        lappend moved [lindex $positions $index]
        continue
      }
      set sum_x 0
      set sum_y 0
      set known 0
      dict for {pin name} [lindex $gate_list $index 1] {
        if { [dict exists $anchors $name] } {
          lassign [dict get $anchors $name] x y
          set weight [dict get $weights $name]
          set sum_x [expr { $sum_x + $weight * $x }]
          set sum_y [expr { $sum_y + $weight * $y }]
          set known [expr { $known + $weight }]
        }
        foreach other [dict get $net_gates $name] {
          if { $other != $index && [lindex $positions $other] ne {} } {
            lassign [lindex $positions $other] x y
            set sum_x [expr { $sum_x + $x }]
            set sum_y [expr { $sum_y + $y }]
            set known [expr { $known + 1.0 }]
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
  set order {}
  foreach kind {late new {}} {
    for { set index 0 } { $index < $count } { incr index } {
      if { [lindex $gate_list $index 2] eq $kind } {
        lappend order $index
      }
    }
  }
  foreach index $order {
    lassign [lindex $gate_list $index] master_name pins kind
    lassign [lindex $positions $index] x y
    set inst "NULL"
    set family [eco_family $master_name]
    if { $kind ne "new" && [dict exists $spares $family] } {
      set reach [dict get $radii $kind]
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
      if { $best >= 0 && $best_distance <= $reach } {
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
    if { $old ne "NULL" } {
      $iterm disconnect
      dict set changed_nets [$old getName] $old
    }
    $iterm connect [dict get $nets $name]
  }
  return [list $used $created $changed_nets]
}

# Give the patch's pins on an existing net their own buffer, placed at the
# net's driver, when any of them lies farther than the reach from it. The
# driver's end has the least wire resistance ahead of it: on run r8 the start
# tap sat 0.85 um from the net's far load, at the end of 3 kOhm of wire, and
# its pin and 4.7 fF more of wire there cost the base path through that net
# 30.6 ps of setup (+9.4 ps before, -21.2 ps after).
proc eco_isolate { net patch_cells reach name } {
  set block [ord::get_db_block]
  set own {}
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [dict exists $patch_cells [[$iterm getInst] getName]] } {
      lappend own $iterm
    } elseif { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { [llength $own] == 0 || $driver eq "NULL" } {
    return "NULL"
  }
  lassign [eco_iterm_location $driver] dx dy
  set farthest 0
  foreach iterm $own {
    lassign [eco_iterm_location $iterm] x y
    set farthest [expr { max($farthest, abs($x - $dx) + abs($y - $dy)) }]
  }
  if { $farthest <= $reach } {
    return "NULL"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] eco_function_tap_$name]
  $buffer setLocation $dx $dy
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block eco_function_tap_net_$name]
  foreach iterm $own {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $buffer
}


# Worst setup and hold slack of each group of changed registers, by corner
proc eco_report_slacks { } {
  foreach corner {slow fast} {
    foreach pattern {u_issue.hold*/D u_maint.point*/D u_maint.drained*/D} {
      set setup 1e9
      set hold 1e9
      foreach pin [get_pins $pattern] {
        foreach path [find_timing_paths -to $pin -corner $corner -path_delay max] {
          set setup [expr { min($setup, [get_property $path slack]) }]
        }
        foreach path [find_timing_paths -to $pin -corner $corner -path_delay min] {
          set hold [expr { min($hold, [get_property $path slack]) }]
        }
      }
      puts [format "eco_function: %s %s worst setup slack %.1f ps, hold slack %.1f ps" $corner $pattern $setup $hold]
    }
  }
}
