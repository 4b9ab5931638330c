# Clock tree figures in one mode and corner

if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
} else {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# Read the mode's constraints as after the tree
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Parasitics from SPEF, else from placement
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  puts "PARASITICS spef"
} else {
  estimate_parasitics -placement
  puts "PARASITICS placement"
}

# Skew and insertion delay
puts "REPORT skew_setup"
report_clock_skew -setup -digits 2
puts "REPORT skew_hold"
report_clock_skew -hold -digits 2
puts "REPORT latency"
report_clock_latency -clocks $::env(CHECK_CLOCK) -digits 2
puts "REPORT end"

# Walk each tree from its port and read the slew at every pin
proc leaf_cell {cell} {
  set master [get_property $cell ref_name]
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
    return 1
  }
  return [[[ord::get_db] findMaster $master] isBlock]
}

proc report_pin {pin root} {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    set slew none
  }
  set cell [get_cells -of_objects $pin]
  puts "PIN $root [get_property $pin full_name] [get_property $cell ref_name] [get_property $pin direction] $slew"
}

foreach root $::env(CHECK_ROOTS) {
  set port [get_ports -quiet $root]
  if {$port eq ""} {
    puts "ROOT $root missing"
    continue
  }
  puts "ROOT $root [get_property $port slew_max]"
  set queue [get_nets -quiet $root]
  foreach pin [get_pins -quiet -of_objects $queue] {
    puts "LOAD $root [get_property $pin full_name]"
  }
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [get_property $net full_name]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      report_pin $pin $root
      set cell [get_cells -of_objects $pin]
      if {[leaf_cell $cell]} {
        continue
      }
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        report_pin $output $root
        set next [get_nets -quiet -of_objects $output]
        if {$next ne "" && $next ne "NULL"} {
          lappend queue $next
        }
      }
    }
  }
}
puts "END"
