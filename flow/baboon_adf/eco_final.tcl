# Final timing ECO round on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
# The flow's cell list: without it repair takes the weak hold buffers and the
# xp cells that the flow bars
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers

# Time on signoff's parasitics of the timing ECO's layout. Placement estimates
# come first, so that the nets that change below are estimated again.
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
set units [$block getDbUnitsPerMicron]

# Each net's pins, with their cells' masters and locations, so that the nets
# whose pins change are found after the edits. A change of threshold voltage
# alone keeps the layout, whose pins are the same.
proc eco_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] $footprint [$inst getLocation]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PORT [$bterm getName]]
  }
  return [lsort $pins]
}
set net_pins [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    dict set net_pins [$net getName] [eco_net_pins $net]
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

proc eco_is_register { master } {
  set name [$master getName]
  return [expr { [string match DFF* $name] || [string match SDF* $name] || [string match DHL* $name]
                 || [string match DLL* $name] }]
}

# Registers on port paths: reached from an input through logic alone, or
# reaching an output so. The scan inputs count, since their paths to the
# chains' first scan pins are timed in every mode; the scan enable and the
# test mode, held constant in the functional mode, and the clocks do not.
proc eco_port_registers { } {
  set block [ord::get_db_block]
  set registers [dict create]
  set seen [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
         || $name eq "scan_en" || [string match test_* $name] || $name in {core_clk reg_clk} } {
      continue
    }
    lappend queue [list [$bterm getIoType] $net]
  }
  while { [llength $queue] > 0 } {
    set queue [lassign $queue item]
    lassign $item direction net
    if { [dict exists $seen $direction,[$net getName]] } {
      continue
    }
    dict set seen $direction,[$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] || [string match ICG* [$master getName]] } {
        continue
      }
      if { $direction eq "INPUT" && [$iterm isInputSignal] } {
        if { [eco_is_register $master] } {
          dict set registers [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          if { [$other isOutputSignal] && [$other getNet] ne "NULL" } {
            lappend queue [list INPUT [$other getNet]]
          }
        }
      } elseif { $direction eq "OUTPUT" && [$iterm isOutputSignal] } {
        if { [eco_is_register $master] } {
          dict set registers [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          if { [$other isInputSignal] && [$other getNet] ne "NULL"
               && [[$other getNet] getSigType] ni {POWER GROUND CLOCK} } {
            lappend queue [list OUTPUT [$other getNet]]
          }
        }
      }
    }
  }
  return [dict keys $registers]
}

# The clock source of a clock net: the net above every buffer that drives it
proc eco_clock_source { net } {
  for { set depth 0 } { $depth < 100 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return [$net getName]
    }
    set input [[$driver getInst] findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return [$net getName]
    }
    set net [$input getNet]
  }
  error "eco_final: no clock source above [$net getName] within 100 buffers"
}

proc eco_late_arrival { pin_name } {
  set pin [sta::find_pin $pin_name]
  if { $pin eq "NULL" || $pin eq "" } {
    error "eco_final: no pin $pin_name"
  }
  return [get_property $pin arrival_max_rise]
}

# Move each port register that arrives over ECO_PORT_SKEW ps after the mean
# (slow corner) to the nearest leaf of its clock source within reach. On run
# r6 one register hung on a repeater of its own, 62 um from its leaf buffer.
set limit $::env(ECO_PORT_SKEW)
set reach [expr { round($::env(ECO_CLOCK_REACH) * $units) }]
set arrivals [dict create]
set sum 0.0
foreach name [eco_port_registers] {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" } {
    continue
  }
  set pin [sta::find_pin $name/CLK]
  if { [get_full_name [get_property $pin clocks]] ne "core_clk" } {
    continue
  }
  set arrival [eco_late_arrival $name/CLK]
  dict set arrivals $name $arrival
  set sum [expr { $sum + $arrival }]
}
if { [dict size $arrivals] == 0 } {
  error "eco_final: no core_clk port register found"
}
set mean [expr { $sum / [dict size $arrivals] }]
puts [format "eco_final: %d core_clk port registers, mean clock arrival %.1f ps at the slow corner" [dict size $arrivals] $mean]
# Leaf nets: clock nets that a buffer drives and that reach register clock pins
set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [eco_is_register [[$iterm getInst] getMaster]] } {
      incr registers
    }
  }
  if { $driver ne "" && $registers > 0 && [string match BUF* [[$driver getMaster] getName]] } {
    lappend leaves [list $net $driver $registers]
  }
}
set moved 0
set moved_registers {}
set left_nets {}
set removed 0
dict for {name arrival} $arrivals {
  if { $arrival - $mean <= $limit } {
    continue
  }
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm CLK]
  set old_net [$clock_pin getNet]
  set source [eco_clock_source $old_net]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance $reach
  foreach leaf $leaves {
    lassign $leaf net driver registers
    if { $net eq $old_net || $registers >= 24 } {
      continue
    }
    lassign [$driver getLocation] dx dy
    set distance [expr { abs($dx - $x) + abs($dy - $y) }]
    if { $distance >= $best_distance } {
      continue
    }
    # 10 ps are left for the wire to the register
    set leaf_arrival [eco_late_arrival [$driver getName]/Y]
    if { abs($leaf_arrival - $mean) > $limit - 10 || [eco_clock_source $net] ne $source } {
      continue
    }
    set best $leaf
    set best_distance $distance
  }
  if { $best eq "" } {
    puts [format "eco_final: %s %.1f ps after the mean, and no leaf of its clock within reach" $name [expr { $arrival - $mean }]]
    continue
  }
  lassign $best net driver registers
  puts [format "eco_final: %s %.1f ps after the mean moved from %s to %s (%.1f um away, %.1f ps)" \
          $name [expr { $arrival - $mean }] [$old_net getName] [$net getName] [expr { double($best_distance) / $units }] \
          [eco_late_arrival [$driver getName]/Y]]
  $clock_pin disconnect
  $clock_pin connect $net
  lappend moved_registers $name
  lappend left_nets [$old_net getName]
  incr moved
}
# A clock buffer left without a load goes, with its output net, and so does
# each buffer above it that is then left without a load: the router stops on
# an output pin that no guide visits (DRT-0222), such as a clock slew buffer's
# whose only load was a register's own repeater. The buffers go after every
# move, so that no register is moved to a net that is gone.
source $::env(TOP_FLOW_DIR)/slice_trunk.tcl
foreach buffer [remove_idle_clock_buffers $left_nets] {
  puts "eco_final: $buffer left without a load and removed"
  incr removed
}
puts "eco_final: $moved port registers moved to another leaf, $removed clock buffers removed"

# Read the parasitics again after the moves and swaps, since edits outside
# the resizer leave its estimates inconsistent (EST-0104 at the next
# insert_buffer). A moved pin has no extracted wire until the route.
if { $moved > 0 } {
  estimate_parasitics -placement
  foreach {corner name} {slow SS fast FF} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$name.spef
  }
  foreach name $moved_registers {
    puts [format "eco_final: %s now at %.1f ps, %.1f ps from the mean" $name [eco_late_arrival $name/CLK] \
            [expr { [eco_late_arrival $name/CLK] - $mean }]]
  }
}

# Swap each driver whose output is over ECO_SLEW_TARGET ps to the SLVT
# flavor of its cell, which shares the layout, so that no wire changes. On
# run r7 two inverters drove slice inputs at up to 339.6 ps after the first
# round's route.
set target $::env(ECO_SLEW_TARGET)
set swapped 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND CLOCK} } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set inst [$iterm getInst]
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    set pin [sta::find_pin $pin_name]
    if { $pin eq "NULL" || $pin eq "" } {
      continue
    }
    set slew [get_property $pin slew_max]
    set master [[$inst getMaster] getName]
    if { $slew <= $target || ![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} fast] } {
      continue
    }
    replace_cell [$inst getName] $fast
    puts [format "eco_final: %s at %.1f ps, %s swapped to %s, now %.1f ps" $pin_name $slew $master $fast \
            [get_property [sta::find_pin $pin_name] slew_max]]
    incr swapped
  }
}
puts "eco_final: $swapped drivers swapped to SLVT"
if { $swapped > 0 } {
  estimate_parasitics -placement
  foreach {corner name} {slow SS fast FF} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$name.spef
  }
}

# Buffer long wires over ECO_SLEW_TARGET ps halfway between the driver and
# those pins. A buffer at the driver, as eco.tcl places it, does not help a
# wire that a strong driver already drives.
set slew_nets [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] } {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if { $pin ne "NULL" && $pin ne "" && [get_property $pin slew_max] > $target } {
        lappend far [list $iterm $pin]
      }
    }
  }
  if { $driver ne "" && [llength $far] > 0 } {
    dict set slew_nets [$net getName] [list $driver $far]
  }
}
set slew_buffers 0
dict for {net_name item} $slew_nets {
  lassign $item driver far
  set box [[$driver getInst] getBBox]
  set dx [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  set dy [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  set sx 0.0
  set sy 0.0
  set loads {}
  foreach load $far {
    lassign $load iterm pin
    set box [[$iterm getInst] getBBox]
    set sx [expr { $sx + ([$box xMin] + [$box xMax]) / 2.0 }]
    set sy [expr { $sy + ([$box yMin] + [$box yMax]) / 2.0 }]
    lappend loads $pin
  }
  set mx [expr { ($dx + $sx / [llength $far]) / 2.0 / $units }]
  set my [expr { ($dy + $sy / [llength $far]) / 2.0 / $units }]
  set worst 0.0
  foreach load $far {
    set worst [expr { max($worst, [get_property [lindex $load 1] slew_max]) }]
  }
  puts [format "eco_final: %s, %d pins over %.0f ps (worst %.1f ps), buffered at (%.1f, %.1f) halfway from its driver" \
          $net_name [llength $far] $target $worst $mx $my]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $loads -location [list $mx $my] \
    -buffer_name eco_final_slew_$slew_buffers -net_name eco_final_slew_net_$slew_buffers
  incr slew_buffers
}
puts "eco_final: $slew_buffers long nets buffered halfway"

# Repair setup, then hold, with small margins
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_MARGIN) -verbose
report_tns
report_worst_slack -max
report_worst_slack -min
foreach name $moved_registers {
  puts [format "eco_final: %s now at %.1f ps, %.1f ps from the mean" $name [eco_late_arrival $name/CLK] \
          [expr { [eco_late_arrival $name/CLK] - $mean }]]
}

# Legalize with every unchanged cell held
source $::env(TOP_FLOW_DIR)/eco_legalize.tcl
eco_legalize $masters

# Drop the wires of every net whose pins changed; the router draws them again
set dropped 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  if { [dict exists $net_pins $name] && [dict get $net_pins $name] eq [eco_net_pins $net] } {
    continue
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    incr added
  } elseif { [dict get $masters $name] ne [[$inst getMaster] getName] } {
    incr changed
  }
}
puts "eco_final: $added cells added, $changed resized, $removed removed, wires of $dropped nets dropped"

# Route only when wires were dropped (Vt swaps keep every wire), in a
# session of its own (eco_route.tcl). On r18 this round's route of 9 nets
# stopped at a pin of a kept net without an access point (DRT-1231), as the
# first round's routes of part of the layout had; after such a stop the
# wires of every signal net are dropped and a second route draws them, and
# after a second stop a third draws the clock nets too.
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
source $::env(TOP_FLOW_DIR)/eco_route.tcl
if { $dropped > 0 } {
  eco_route eco_final 3 {} "" all
} else {
  puts "eco_final: no wire dropped, so the layout is not routed again"
  eco_finish
}
puts "eco_final: done"
