# Slice clock trunk
#
# The slices' clock pins lie on the 10.8 um band between the two slice rows,
# which the slice buses fill. On run r4 the tree reached them along that band:
# its clock nets, held to M6 and M7, found no free track there and detoured
# over the slices (routes 2.4 to 3.8 times their span), and five repeater
# inputs and two slice pins ended over 60 ps of slew at TT.
#
# The slices are therefore taken off the core clock before the tree is built
# (disconnect_slice_clocks, before CTS) and fed after it from a trunk of their
# own (build_slice_trunk): buffers along the bottom band from the clock port,
# a riser for each column of slice pins up the nearest channel between the
# lower slices, both repeated at most every slice_trunk_step um, and a buffer
# beside the pins that drives them over a few um. Every trunk net drives only buffers, so
# global routing holds it to the clock layers, and only the last few um to a
# pin use the signal layers.

set ::slice_trunk_step 110.0
set ::slice_trunk_buffer BUFx24_ASAP7_75t_L
set ::slice_trunk_pin_buffer BUFx12f_ASAP7_75t_L

proc slice_trunk_instances { } {
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend slices $inst
    }
  }
  return $slices
}

# Before the tree: take each slice's clock pin off the core clock
proc disconnect_slice_clocks { } {
  set count 0
  foreach inst [slice_trunk_instances] {
    set pin [$inst findITerm core_clk]
    set net [$pin getNet]
    if { $net eq "NULL" || [$net getName] ne "core_clk" } {
      error "slice trunk: [$inst getName]/core_clk is not on the core clock port's net"
    }
    $pin disconnect
    incr count
  }
  puts "slice trunk: $count slice clock pins taken off the core clock before the tree"
}

proc slice_trunk_buffer { name master x y input } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if { $buffer eq "NULL" } {
    error "slice trunk: cannot create $name ($master)"
  }
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $buffer setPlacementStatus PLACED
  return $output
}

# The x positions, in um, free of the lower slices between the bottom band
# and the band between the rows, as {low high} spans
proc slice_trunk_channels { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set lowest {}
  foreach inst [slice_trunk_instances] {
    set box [$inst getBBox]
    lappend lowest [$box yMin]
  }
  set bottom_row [tcl::mathfunc::min {*}$lowest]
  set boxes {}
  foreach inst [slice_trunk_instances] {
    set box [$inst getBBox]
    if { [$box yMin] == $bottom_row } {
      lappend boxes [list [$box xMin] [$box xMax]]
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  # a channel keeps the rows' halo from each slice and room for a buffer
  set margin [expr { 2.5 * $dbu }]
  set channels {}
  set x [$core xMin]
  foreach box $boxes {
    lassign $box low high
    if { $low - $x > 2 * $margin } {
      lappend channels [list [expr { double($x + $margin) / $dbu }] [expr { double($low - $margin) / $dbu }]]
    }
    set x [expr { max($x, $high) }]
  }
  if { [$core xMax] - $x > 2 * $margin } {
    lappend channels [list [expr { double($x + $margin) / $dbu }] [expr { double([$core xMax] - $margin) / $dbu }]]
  }
  return [list $channels [expr { double($bottom_row) / $dbu }]]
}

# After the tree: feed the slices' clock pins, and the register-tree pins in
# extra_columns ({name x y iterm} each), from the port. The tap buffer of each
# column is kept in ::slice_trunk_taps by the column's name.
proc build_slice_trunk { {extra_columns {}} } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set port [$block findBTerm core_clk]
  set root_net [$port getNet]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu }]

  # Columns of slice pins that share an x position
  set columns [dict create]
  foreach inst [slice_trunk_instances] {
    set pin [$inst findITerm core_clk]
    if { [$pin getNet] ne "NULL" } {
      error "slice trunk: [$inst getName]/core_clk is already connected"
    }
    set box [$pin getBBox]
    set x [expr { round(([$box xMin] + [$box xMax]) / 2.0 / $dbu) }]
    dict lappend columns slice_trunk_$x [list $pin [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }] $x]
  }
  foreach column $extra_columns {
    lassign $column name x y pin
    dict lappend columns $name [list $pin $y $x]
  }
  set ::slice_trunk_taps [dict create]

  lassign [slice_trunk_channels] channels bottom_row
  set trunk_y [expr { ([$core yMin] / double($dbu) + $bottom_row) / 2.0 }]

  # Each column's riser goes up the nearest point of a channel
  set risers {}
  dict for {name pins} $columns {
    set x [lindex $pins 0 2]
    set best ""
    foreach channel $channels {
      lassign $channel low high
      set point [expr { min(max($x, $low), $high) }]
      if { $best eq "" || abs($point - $x) < abs($best - $x) } {
        set best $point
      }
    }
    set ys {}
    foreach entry $pins {
      lappend ys [lindex $entry 1]
    }
    set pin_y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 }]
    lappend risers [list $best $x $pin_y $pins $name]
  }
  set risers [lsort -real -index 0 $risers]

  # The root buffer beside the port drives the band's first span on each
  # side, half a step long; each further span of a step starts at a band
  # buffer. A riser starts at a tap buffer on the span that passes its channel.
  set root [slice_trunk_buffer slice_trunk_root $::slice_trunk_buffer $port_x $trunk_y $root_net]
  set count 1
  foreach side {-1 1} {
    set taps {}
    foreach riser $risers {
      if { ([lindex $riser 0] - $port_x) * $side > 0 || ($side > 0 && [lindex $riser 0] == $port_x) } {
        lappend taps $riser
      }
    }
    set span_net $root
    set span_end [expr { $port_x + $side * $::slice_trunk_step / 2.0 }]
    set band 0
    foreach riser [lsort -real -index 0 {*}[expr { $side < 0 ? "-decreasing" : "-increasing" }] $taps] {
      lassign $riser riser_x pin_x pin_y pins name
      while { ($riser_x - $span_end) * $side > 0 } {
        incr band
        set span_net [slice_trunk_buffer slice_trunk_band_[expr { $side < 0 ? "west" : "east" }]_$band \
          $::slice_trunk_buffer $span_end $trunk_y $span_net]
        set span_end [expr { $span_end + $side * $::slice_trunk_step }]
        incr count
      }
      set riser_net [slice_trunk_buffer ${name}_tap $::slice_trunk_buffer $riser_x $trunk_y $span_net]
      dict set ::slice_trunk_taps $name [$block findInst ${name}_tap]
      incr count
      # the riser, repeated every step up the channel, then across to the pins
      set length [expr { abs($pin_y - $trunk_y) + abs($pin_x - $riser_x) }]
      set repeats [expr { int(ceil($length / $::slice_trunk_step)) - 1 }]
      for { set repeat 1 } { $repeat <= $repeats } { incr repeat } {
        set y [expr { $trunk_y + ($pin_y - $trunk_y) * $repeat / ($repeats + 1.0) }]
        set riser_net [slice_trunk_buffer ${name}_riser_$repeat $::slice_trunk_buffer $riser_x $y $riser_net]
        incr count
      }
      set pin_net [slice_trunk_buffer ${name}_pins $::slice_trunk_pin_buffer $pin_x $pin_y $riser_net]
      incr count
      foreach entry $pins {
        [lindex $entry 0] connect $pin_net
      }
    }
  }
  puts "slice trunk: [llength $risers] columns of clock pins fed by $count buffers from the port"
}

# Register-tree buffers east of the middle column
#
# East of the middle column the band is the only place of the top's rows
# besides the channels, so the register tree reaches a buffer there only along
# it, through repeaters of repair_clock_nets. On run r4 one such chain to the
# verdict strip's leaf buffer (clkbuf_leaf_38) was routed 2.9 to 3.3 times its
# span, two of its repeaters ended over 60 ps of slew at TT, and a register
# behind it 149 ps late. Each clock buffer there that drives a register or a
# clock gate is therefore fed from the trunk as a column of its own, and delay
# buffers at its tap, in the bottom band, bring its loads to the registers'
# mean arrival at SS.

# The x span, in um, of the channel that holds the clock port
proc slice_trunk_middle_column { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu }]
  foreach channel [lindex [slice_trunk_channels] 0] {
    lassign $channel low high
    if { $low <= $port_x && $port_x <= $high } {
      return $channel
    }
  }
  error "slice trunk: no channel between the lower slices holds the clock port at $port_x um"
}

# Before build_slice_trunk: take the east buffers off their nets and return
# them as trunk columns, with the arrival at SS that each needs in
# ::slice_trunk_arrivals
proc take_east_clock_buffers { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set east [expr { round(([lindex [slice_trunk_middle_column] 1] + 2.5) * $dbu) }]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set ::slice_trunk_idle_nets {}
  set columns {}
  set ::slice_trunk_arrivals [dict create]
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if { $output eq "NULL" || ![string match {BUF*} [[$inst getMaster] getName]]
         || [string match slice_* [$inst getName]] } {
      continue
    }
    set net [$output getNet]
    if { $net eq "NULL" || [$net getSigType] ne "CLOCK" || [lindex [$inst getLocation] 0] <= $east } {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && ![string match {[BI][UN][FV]*} [[[$iterm getInst] getMaster] getName]] } {
        set leaf 1
      }
    }
    if { !$leaf } {
      continue
    }
    set name [$inst getName]
    set arrival [pin_clock_arrival $name/A slow]
    if { $arrival eq "" } {
      error "slice trunk: no clock arrives at $name/A"
    }
    # the arrival at which its registers meet the registers' mean
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set sink [pin_clock_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] slow]
        if { $sink ne "" } {
          lappend sinks $sink
        }
      }
    }
    if { $sinks eq {} } {
      error "slice trunk: no clock arrives at the loads of $name"
    }
    set total 0.0
    foreach sink $sinks {
      set total [expr { $total + $sink }]
    }
    set sink_mean [expr { $total / [llength $sinks] }]
    set target [expr { $arrival - ($sink_mean - [mean_clock_arrival core_clk slow]) }]
    set input [$inst findITerm A]
    lappend ::slice_trunk_idle_nets [[$input getNet] getName]
    $input disconnect
    lassign [$inst getLocation] x y
    set column slice_trunk_reg_[expr { round(double($x) / $dbu) }]
    dict set ::slice_trunk_arrivals $column [list $name $target]
    lappend columns [list $column [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] $input]
    puts [format "slice trunk: %s, east of the middle column, at %.1f ps and its loads at %.1f ps against the registers' mean; taken off its net, target %.1f ps" \
      $name $arrival $sink_mean $target]
  }
  return $columns
}

# Walk up from each net named in nets: while a net drives nothing, remove it
# and the clock buffer that drives it. Returns the removed buffers' names.
proc remove_idle_clock_buffers { nets } {
  set removed {}
  foreach name [lsort -unique $nets] {
    set net [[ord::get_db_block] findNet $name]
    while { $net ne "NULL" } {
      set loads 0
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          incr loads
        } elseif { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""
           || ![string match {BUF*} [[$driver getMaster] getName]] } {
        break
      }
      set upstream [[$driver findITerm A] getNet]
      lappend removed [$driver getName]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $upstream
    }
  }
  puts "idle clock buffers: [llength $removed] removed"
  return $removed
}

# After build_slice_trunk: delay each east buffer's column at its tap until
# its arrival at SS is within tolerance of the one it needs
proc restore_east_arrivals { {tolerance 10.0} {rounds 16} } {
  set block [ord::get_db_block]
  dict for {column entry} $::slice_trunk_arrivals {
    lassign $entry name target
    set tap [dict get $::slice_trunk_taps $column]
    lassign [$tap getLocation] x y
    for { set round 0 } { 1 } { incr round } {
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set arrival [pin_clock_arrival $name/A slow]
      if { $arrival + $tolerance >= $target } {
        break
      }
      if { $round >= $rounds } {
        utl::warn FLW 21 "slice trunk: $name still [format %.1f [expr { $target - $arrival }]] ps early after $rounds delay buffers"
        break
      }
      # a delay buffer right after the tap: it takes over the tap's loads
      set output [[$tap findITerm Y] getNet]
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::slice_trunk_buffer] ${column}_delay_$round]
      set delayed [odb::dbNet_create $block ${column}_delay_${round}_net]
      $delayed setSigType CLOCK
      foreach iterm [$output getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm disconnect
          $iterm connect $delayed
        }
      }
      [$delay findITerm A] connect $output
      [$delay findITerm Y] connect $delayed
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      set tap $delay
    }
    puts [format "slice trunk: %s at %.1f ps against %.1f ps, %d delay buffers" $name $arrival $target $round]
  }
}
