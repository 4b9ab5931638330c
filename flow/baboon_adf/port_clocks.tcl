# Port register clock balance

# Registers on port paths must see the clock within 5% of the period of the
# registers' mean arrival (the specification's clock limits). The tree builder
# balances a gated branch against the free ones only coarsely, and the ingress
# port registers' branch came out 75 ps early. A buffer in front of the clock
# gate moves the whole branch later, as delay_slice_clock does for a slice
# (delay_clock_pin in slice_clocks.tcl).

# Data ports: every port except clocks, resets, scan and test controls
proc port_is_data { name } {
  return [expr { ![string match *clk $name] && ![string match *rst_n $name]
                 && ![string match scan_* $name] && ![string match test_* $name] }]
}

# Names of the flops reached from nets through combinational cells: forward
# to the flops whose D pins the nets feed, or backward to the flops that drive
# them. Slices and clock gates end a path.
proc trace_to_flops { nets direction } {
  if { $direction eq "forward" } {
    set near isInputSignal
    set far isOutputSignal
  } else {
    set near isOutputSignal
    set far isInputSignal
  }
  set found [dict create]
  set seen [dict create]
  while { [llength $nets] > 0 } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm $near] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] || [string match ICG* [$master getName]] } {
        continue
      }
      if { [$master isSequential] } {
        if { $direction ne "forward" || [[$iterm getMTerm] getName] eq "D" } {
          dict set found [$inst getName] 1
        }
        continue
      }
      foreach other [$inst getITerms] {
        if { [$other $far] && [$other getNet] ne "NULL" } {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $found
}

# Names of the flops of one clock that capture from a data input or launch to
# a data output
proc port_register_names { clock } {
  set clocked [dict create]
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    dict set clocked [[sta::sta_to_db_inst $cell] getName] 1
  }
  set inputs {}
  set outputs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || ![port_is_data [$bterm getName]] } {
      continue
    }
    if { [$bterm getIoType] eq "INPUT" } {
      lappend inputs $net
    } elseif { [$bterm getIoType] eq "OUTPUT" } {
      lappend outputs $net
    }
  }
  set found [dict merge [trace_to_flops $inputs forward] [trace_to_flops $outputs backward]]
  set names {}
  foreach name [dict keys $found] {
    if { [dict exists $clocked $name] } {
      lappend names $name
    }
  }
  return [lsort $names]
}

# The clock gate that drives a flop's clock through buffers and inverters, or
# "" for a flop on a free branch
proc clock_gate_of { inst_name } {
  set block [ord::get_db_block]
  set net [[$block findInst $inst_name] findITerm CLK]
  set net [$net getNet]
  for { set depth 0 } { $depth < 32 && $net ne "NULL" } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return [$driver getName]
    }
    if { ![string match BUF* $master] && ![string match INV* $master] \
           && ![string match HB* $master] } {
      return ""
    }
    set input [$driver findITerm A]
    if { $input eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Delay each clock gate whose port registers arrive, on average, more than
# the tolerance before the registers' mean at the slow corner, one buffer a
# round. A port register on a free branch is its own group and gets the
# buffer at its own clock pin, with half the tolerance. In run r3,
# u_maint.slice_op[1] sat on a free leaf 60 ps before the mean in signoff's
# timing, where this step's estimate showed no port register past 43 ps.
proc balance_port_clocks { clock {tolerance 20.0} {rounds 8} } {
  set block [ord::get_db_block]
  set limit [expr { 0.05 * [get_property [get_clocks $clock] period] }]
  set by_gate [dict create]
  set free 0
  foreach name [port_register_names $clock] {
    set gate [clock_gate_of $name]
    if { $gate eq "" } {
      incr free
      set gate $name
    }
    dict lappend by_gate $gate $name
  }
  puts [format "port clocks: %d groups, %d port registers on free branches, limit %.1f ps" \
    [dict size $by_gate] $free $limit]
  for { set round 0 } { $round < $rounds } { incr round } {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set mean [mean_clock_arrival $clock slow]
    set delayed 0
    dict for {gate names} $by_gate {
      set sum 0.0
      set count 0
      foreach name $names {
        set arrival [pin_clock_arrival $name/CLK slow]
        if { $arrival ne "" } {
          set sum [expr { $sum + $arrival }]
          incr count
        }
      }
      if { $count == 0 } {
        continue
      }
      set gate_mean [expr { $sum / $count }]
      set allowed [expr { $gate eq [lindex $names 0] ? $tolerance / 2 : $tolerance }]
      if { $gate_mean + $allowed < $mean } {
        set buffer_name port_clock_[string map [list "\\" "" "\[" _ "\]" _ . _ "\$" _] $gate]_$round
        delay_clock_pin [$block findInst $gate] CLK $buffer_name BUFx4f_ASAP7_75t_L
        incr delayed
        puts [format "port clocks: round %d, %s (%d port registers) at %.1f ps against mean %.1f ps, delayed" \
          $round $gate $count $gate_mean $mean]
      }
    }
    if { $delayed == 0 } {
      return
    }
  }
  utl::warn FLW 22 "port clocks not balanced after $rounds rounds"
}

# Worst port register offsets from the mean at one corner
proc report_port_clocks { clock corner } {
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival $clock $corner]
  set limit [expr { 0.05 * [get_property [get_clocks $clock] period] }]
  set over 0
  set worst 0.0
  set worst_name ""
  set count 0
  foreach name [port_register_names $clock] {
    set arrival [pin_clock_arrival $name/CLK $corner]
    if { $arrival eq "" } {
      continue
    }
    incr count
    set offset [expr { abs($arrival - $mean) }]
    if { $offset > $limit } {
      incr over
    }
    if { $offset > $worst } {
      set worst $offset
      set worst_name $name
    }
  }
  puts [format "port clocks %s %s: %d port registers, %d over %.1f ps, worst %.1f ps at %s" \
    $clock $corner $count $over $limit $worst $worst_name]
}
