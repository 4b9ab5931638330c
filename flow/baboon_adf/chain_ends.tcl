# Scan chain ends near the registers' mean clock arrival

# A chain's first and last flops are port registers, which must see the
# clock within 5% of the period of the registers' mean arrival. The chains
# are stitched latest arrival first, which put the latest register of
# core_clk at the head of chain 16 on run r6 (58.4 ps late at SS), so an end
# far from the mean is replaced by a flop of its chain near the mean. The
# shift hops into and out of it are repaired for hold with the rest.

namespace eval chain_ends {
  # ps from the mean beyond which a chain end is replaced
  variable act 25.0
  # ps from the mean within which the nearest replacement is taken
  variable pick 10.0
  variable first_stage_pattern *first_stage*
}

proc chain_ends::arrival { name } {
  set arrival [pin_clock_arrival $name/CLK slow]
  if { $arrival eq "" } {
    error "chain_ends: no clock arrival at $name"
  }
  return $arrival
}

# Indices of the flops that can leave their place: not the ends, and neither
# a synchronizer's first stage nor the second stage that must follow it
proc chain_ends::movable { names } {
  variable first_stage_pattern
  set found {}
  for { set i 1 } { $i < [llength $names] - 1 } { incr i } {
    if { ![string match $first_stage_pattern [lindex $names $i]]
         && ![string match $first_stage_pattern [lindex $names [expr { $i - 1 }]]] } {
      lappend found $i
    }
  }
  return $found
}

# The flop to put in place of the end flop $end_name: the nearest within
# chain_ends::pick of the mean, else the one nearest the mean within
# chain_ends::act, else ""
proc chain_ends::replacement { names end_name mean } {
  variable act
  variable pick
  set block [ord::get_db_block]
  lassign [[$block findInst $end_name] getLocation] end_x end_y
  set near ""
  set near_distance 0
  set best ""
  set best_offset 0.0
  foreach i [movable $names] {
    set name [lindex $names $i]
    set offset [expr { abs([arrival $name] - $mean) }]
    lassign [[$block findInst $name] getLocation] x y
    set distance [expr { abs($x - $end_x) + abs($y - $end_y) }]
    if { $offset <= $pick && ($near eq "" || $distance < $near_distance) } {
      set near $name
      set near_distance $distance
    }
    if { $offset <= $act && ($best eq "" || $offset < $best_offset) } {
      set best $name
      set best_offset $offset
    }
  }
  return [expr { $near ne "" ? $near : $best }]
}

# Connect the chain between scan_in[index] and scan_out[index] in the order
# given: each flop's SI from the previous flop's QN net
proc chain_ends::connect { index order } {
  set block [ord::get_db_block]
  set net [scan_chains::input_net "scan_in\[$index\]"]
  foreach name $order {
    [[$block findInst $name] findITerm SI] disconnect
  }
  foreach name $order {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if { $net eq "NULL" } {
      error "chain_ends: $name has an open QN"
    }
  }
  scan_chains::drive_output "scan_out\[$index\]" $net
}

# Replace the ends of each chain (names in stitch order) of one clock that lie
# further than chain_ends::act from the clock's mean arrival at SS. Returns
# the chains in their new order.
proc chain_ends::balance { clock indices chains } {
  variable act
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival $clock slow]
  set result {}
  foreach index $indices names $chains {
    set order $names
    foreach end {head tail} {
      set end_name [expr { $end eq "head" ? [lindex $order 0] : [lindex $order end] }]
      set offset [expr { [arrival $end_name] - $mean }]
      if { abs($offset) <= $act } {
        puts [format "chain ends: chain %d %s %s at %+.1f ps from the mean, kept" $index $end $end_name $offset]
        continue
      }
      set name [replacement $order $end_name $mean]
      if { $name eq "" } {
        utl::warn FLW 24 [format "chain ends: chain %d %s %s at %+.1f ps from the mean, and no flop of the chain within %.1f ps" \
          $index $end $end_name $offset $act]
        continue
      }
      set position [lsearch -exact $order $name]
      set order [lreplace $order $position $position]
      if { $end eq "head" } {
        set order [linsert $order 0 $name]
      } else {
        lappend order $name
      }
      puts [format "chain ends: chain %d %s %s at %+.1f ps from the mean, replaced by %s at %+.1f ps" \
        $index $end $end_name $offset $name [expr { [arrival $name] - $mean }]]
    }
    if { $order ne $names } {
      connect $index $order
    }
    lappend result $order
  }
  return $result
}
