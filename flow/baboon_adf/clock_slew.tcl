# Clock net slew repair

# Worst slew at the load pins of a net, that pin, the number of loads and the
# worst pin's iterm
proc clock_net_slew { net } {
  set worst 0.0
  set worst_pin ""
  set worst_iterm ""
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr loads
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if { $pin eq "" } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { $slew ne "" && $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
      set worst_iterm $iterm
    }
  }
  return [list $worst $worst_pin $loads $worst_iterm]
}

proc clock_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Target of a net, the lower one for a single load over 50 um away
proc clock_net_target { net loads target single_target } {
  if { $loads != 1 } {
    return $target
  }
  set box [$net getTermBBox]
  set span [expr { ([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) \
    / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
  return [expr { $span > 50.0 ? $single_target : $target }]
}

# Next larger clock buffer of the same threshold voltage, or "" at the top
proc clock_buffer_upsize { master_name } {
  if { ![regexp {^BUFx(\d+)f?(_ASAP7_75t_\w+)$} $master_name -> drive flavor] } {
    return ""
  }
  foreach size {4f 6f 12f 16f 24} {
    if { [string trimright $size f] > $drive } {
      return BUFx$size$flavor
    }
  }
  return ""
}

# Repair every clock net whose worst load pin reads over the target on the
# global route, or over single_target where the net has one load over 50 um
# from its driver. A buffer driver is sized up step by step. A net that is
# still over with the largest buffer, or whose driver is not a buffer, gets a
# BUFx24 halfway between its driver and its worst pin, which takes the loads
# nearer to it than to the driver, where the wire and not the driver gives
# the slew; a net that this repair made is split no further. Clock wires on M6 and M7
# detour around crowded regions, so the routed length can be three times the
# pins' distance, and the placement estimate misses it. A long wire to one
# load can read 20 ps more once detailed routed than on the global route.
proc repair_clock_slew { target rounds { single_target "" } } {
  if { $single_target eq "" } {
    set single_target $target
  }
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inserted 0
  set resized 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    estimate_parasitics -global_routing
    set over {}
    foreach net [$block getNets] {
      if { [$net getSigType] ne "CLOCK" } {
        continue
      }
      set driver [clock_net_driver $net]
      if { $driver eq "" } {
        continue
      }
      lassign [clock_net_slew $net] slew pin loads worst_iterm
      set limit [clock_net_target $net $loads $target $single_target]
      if { $slew > $limit } {
        lappend over [list $net $driver $slew $pin $limit $worst_iterm]
      }
    }
    puts "clock slew round $round: [llength $over] nets over $target ps ($single_target ps for one load)"
    if { $over eq {} } {
      break
    }

    # Legalize first, so that the detailed placer is set up for the new buffers
    global_route -start_incremental
    detailed_placement
    foreach entry $over {
      lassign $entry net driver slew pin limit worst_iterm
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]

      # Size the buffer up until the net meets the target
      set larger [clock_buffer_upsize $master]
      if { $larger ne "" } {
        incr resized
        while { $larger ne "" } {
          replace_cell [$inst getName] $larger
          set now [lindex [clock_net_slew $net] 0]
          if { $now <= $limit } {
            break
          }
          set larger [clock_buffer_upsize $larger]
        }
        puts [format "  %-40s %6.1f ps at %s: %s to %s, %.1f ps" [$net getName] $slew $pin $master \
          [[$inst getMaster] getName] $now]
        continue
      }

      # Else split the wire, where the wire and not the driver gives the
      # slew. A net that this repair made is split no further, since another
      # buffer at the same loads gains nothing.
      set driver_pin [get_pins -quiet [$inst getName]/[[$driver getMTerm] getName]]
      set driver_slew [expr { $driver_pin eq "" ? 0.0 : [get_property $driver_pin slew_max] }]
      if { $slew - $driver_slew < 10.0 || [string match clock_slew_* [$inst getName]] } {
        puts [format "  %-40s %6.1f ps at %s: driver %s gives %.1f ps, left" [$net getName] $slew $pin \
          [$inst getName] $driver_slew]
        continue
      }
      # The buffer goes halfway to the worst pin and takes the loads nearer to
      # it than to the driver
      lassign [clock_net_slew $net] slew pin count worst_iterm
      lassign [$driver getAvgXY] found driver_x driver_y
      if { !$found } {
        lassign [$inst getLocation] driver_x driver_y
      }
      lassign [$worst_iterm getAvgXY] found far_x far_y
      if { !$found } {
        lassign [[$worst_iterm getInst] getLocation] far_x far_y
      }
      set buffer_x [expr { ($driver_x + $far_x) / 2.0 }]
      set buffer_y [expr { ($driver_y + $far_y) / 2.0 }]
      set loads {}
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        if { !$found } {
          lassign [[$iterm getInst] getLocation] x y
        }
        set to_buffer [expr { abs($x - $buffer_x) + abs($y - $buffer_y) }]
        set to_driver [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
        if { $iterm eq $worst_iterm || $to_buffer < $to_driver } {
          lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      set count [llength $loads]
      set x [expr { $buffer_x / $units }]
      set y [expr { $buffer_y / $units }]
      set flavor _ASAP7_75t_L
      regexp {(_ASAP7_75t_\w+)$} $master -> flavor
      incr inserted
      set name clock_slew_${round}_$inserted
      set buffer [insert_buffer -buffer_cell BUFx24$flavor -net [get_nets [$net getName]] -load_pins $loads \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net]
      set buffer [$block findInst [get_full_name $buffer]]
      if { $buffer eq "NULL" } {
        error "repair_clock_slew: buffer $name was not inserted on [$net getName]"
      }
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      set name [$buffer getName]
      puts [format "  %-40s %6.1f ps at %s: %s at (%.1f, %.1f) takes %d loads" [$net getName] $slew $pin \
        $name $x $y $count]
    }
    detailed_placement
    global_route -end_incremental
  }

  estimate_parasitics -global_routing
  set left 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || [clock_net_driver $net] eq "" } {
      continue
    }
    lassign [clock_net_slew $net] slew pin loads
    if { $slew > [clock_net_target $net $loads $target $single_target] } {
      incr left
      puts [format "clock slew: %s still %.1f ps at %s" [$net getName] $slew $pin]
    }
  }
  puts "clock slew: $resized buffers sized up, $inserted inserted, $left nets still over"
  return [expr { $resized + $inserted }]
}
