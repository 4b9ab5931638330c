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

# After the tree: feed the slices' clock pins from the port
proc build_slice_trunk { } {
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
    dict lappend columns $x [list $pin [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
  }

  lassign [slice_trunk_channels] channels bottom_row
  set trunk_y [expr { ([$core yMin] / double($dbu) + $bottom_row) / 2.0 }]

  # Each column's riser goes up the nearest point of a channel
  set risers {}
  dict for {x pins} $columns {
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
    lappend risers [list $best $x $pin_y $pins]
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
      lassign $riser riser_x pin_x pin_y pins
      while { ($riser_x - $span_end) * $side > 0 } {
        incr band
        set span_net [slice_trunk_buffer slice_trunk_band_[expr { $side < 0 ? "west" : "east" }]_$band \
          $::slice_trunk_buffer $span_end $trunk_y $span_net]
        set span_end [expr { $span_end + $side * $::slice_trunk_step }]
        incr count
      }
      set name slice_trunk_[expr { round($pin_x) }]
      set riser_net [slice_trunk_buffer ${name}_tap $::slice_trunk_buffer $riser_x $trunk_y $span_net]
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
  puts "slice trunk: [llength $risers] columns of slice pins fed by $count buffers from the port"
}
