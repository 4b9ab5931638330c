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
# round. Port registers on free branches are reported, not moved.
proc balance_port_clocks { clock {tolerance 20.0} {rounds 8} } {
  set block [ord::get_db_block]
  set limit [expr { 0.05 * [get_property [get_clocks $clock] period] }]
  set by_gate [dict create]
  set free 0
  foreach name [port_register_names $clock] {
    set gate [clock_gate_of $name]
    if { $gate eq "" } {
      incr free
      continue
    }
    dict lappend by_gate $gate $name
  }
  puts [format "port clocks: %d gates, %d port registers on free branches, limit %.1f ps" \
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
      if { $gate_mean + $tolerance < $mean } {
        delay_clock_pin [$block findInst $gate] CLK port_clock_${gate}_$round BUFx4f_ASAP7_75t_L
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

# Delay the free-branch registers that the tree builder hung on a branch net
# beside tree buffers, a leaf stage before their peers, one buffer a round
# until they reach the registers' mean at the slow corner. Gated branches are
# left to the clock gates' balance. On run r3's tree this was
# u_maint.slice_op[1], 53 ps early in this step's estimate and 60 ps in
# signoff's timing, which counts it among the port registers.
proc balance_branch_registers { clock {tolerance 20.0} {rounds 4} } {
  set block [ord::get_db_block]
  set names {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set pin [$inst findITerm CLK]
    if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
      continue
    }
    foreach iterm [[$pin getNet] getITerms] {
      if { [$iterm isInputSignal] && [string match {BUF*} [[[$iterm getInst] getMaster] getName]] } {
        if { [clock_gate_of [$inst getName]] eq "" } {
          lappend names [$inst getName]
        }
        break
      }
    }
  }
  for { set round 0 } { $round < $rounds } { incr round } {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set mean [mean_clock_arrival $clock slow]
    set delayed 0
    foreach name $names {
      set arrival [pin_clock_arrival $name/CLK slow]
      if { $arrival ne "" && $arrival + $tolerance < $mean } {
        set buffer_name branch_clock_[string map [list "\\" "" "\[" _ "\]" _ . _ "\$" _] $name]_$round
        delay_clock_pin [$block findInst $name] CLK $buffer_name BUFx4f_ASAP7_75t_L
        incr delayed
        puts [format "branch clocks: round %d, %s at %.1f ps against mean %.1f ps, delayed" \
          $round $name $arrival $mean]
      }
    }
    if { $delayed == 0 } {
      return
    }
  }
  utl::warn FLW 23 "branch registers not balanced after $rounds rounds"
}
