# Flat timing in one mode and corner

# Read the corner's libraries
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Link the top over the block netlists
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# Find the block copies
set blocks {}
if {$::env(FLAT_BLOCK) ne ""} {
  set blocks [get_cells -quiet -filter "ref_name == $::env(FLAT_BLOCK)" *]
}
puts "BLOCKS [llength $blocks] [lsort [lmap block $blocks {get_full_name $block}]]"
foreach block $blocks {
  puts "BLOCK [get_full_name $block] [llength [get_cells [get_full_name $block]/*]]"
}

# Read the top's parasitics first, then each copy's. A copy's networks are
# joined to the top's at the block pins, which needs the top's read first.
read_spef $::env(FLAT_SPEF)
foreach block $blocks {
  read_spef -path [get_full_name $block] $::env(FLAT_BLOCK_SPEF)
}

# Count the port budgets from the level's own registers, as signoff does with
# the blocks as Liberty views and the SRAMs as macros. In sta the SDC's helper
# would take every register of the flat netlist, the SRAMs too, so its
# register list is narrowed each time that the SDC sources the helper.
set sram_cells {fakeram_256x64 fakeram_256x128}
set block_prefixes [lmap block $blocks {string cat [get_full_name $block] /}]
proc narrow_clock_arrival {args} {
  if {[info commands ::clock_arrival::latencies] eq ""
      || [string match *every_latency* [info body ::clock_arrival::latencies]]} {
    return
  }
  if {[info commands ::clock_arrival::every_latency] ne ""} {
    rename ::clock_arrival::every_latency {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::every_latency
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [every_latency $skip] {
      dict for {pin corners} $pins {
        set name [sta::get_full_name $pin]
        set inside 0
        foreach prefix $::block_prefixes {
          if {[string first $prefix $name] == 0} {
            set inside 1
          }
        }
        if {!$inside} {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
  proc ::clock_arrival::macros {} {
    return $::sram_cells
  }
}
trace add execution source leave narrow_clock_arrival

# Read the mode as after the clock tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
trace remove execution source leave narrow_clock_arrival
if {[info commands ::clock_arrival::measure] ne "" && [info commands ::clock_arrival::every_latency] eq ""} {
  error "the SDC's clock arrival helper has no register list to narrow"
}
foreach name [lsort [array names ::clock_arrival::chosen]] {
  puts "REFERENCE [join [split $name ,]]"
}

# The SRAM views are typical only, so their delays get 10% instead of 5%,
# as in the block's own constraints, which the top's do not repeat.
foreach macro $sram_cells {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells] > 0} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}

# Sort unannotated drivers into dangling outputs and real nets
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
    set section [expr {$partial eq "" ? "unannotated" : "partial"}]
    puts "ANNOTATION $section $count"
  } elseif {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    set loads 0
    if {$net ne "" && $net ne "NULL"} {
      set loads [llength [sta::net_load_pins $net]]
    }
    puts "UNANNOTATED $section $name $loads"
  }
}

# Summary of every check, in ps
foreach side {max min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts "SLACK $side $worst $total [sta::endpoint_violation_count $side]"
}

# Clock arrival at every register, from its clock's rising edge
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set clocks [get_property $pin clocks]
  set names [join [lsort [lmap clock $clocks {get_name $clock}]] ,]
  set early none
  set late none
  set min_rise [get_property $pin arrival_min_rise]
  set max_rise [get_property $pin arrival_max_rise]
  if {[llength $clocks] == 1 && $min_rise ne "" && $max_rise ne ""} {
    set edge [sta::time_sta_ui [[lindex $clocks 0] time rise]]
    set early [expr {$min_rise - $edge}]
    set late [expr {$max_rise - $edge}]
  }
  puts "REGISTER [expr {$names eq "" ? "none" : $names}] [get_full_name $pin] [get_property $cell ref_name] $early $late"
}

# Slew at every leaf pin that carries a clock. The loads of a clock port take
# their slew from the SDC's driving cell, so they are marked apart.
set boundary {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_ports -quiet [get_full_name $source]] eq ""} {
      continue
    }
    set net [get_nets -quiet [get_full_name $source]]
    if {$net ne ""} {
      foreach load [sta::net_load_pins $net] {
        dict set boundary [get_full_name $load] 1
      }
    }
  }
}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || [llength [get_property $pin clocks]] == 0} {
    continue
  }
  set direction [get_property $pin direction]
  if {$direction ne "input" && $direction ne "output"} {
    continue
  }
  set name [get_full_name $pin]
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    set slew none
  }
  set cell [get_cells -of_objects $pin]
  puts "TREE $name [get_property $cell ref_name] $direction $slew [dict exists $boundary $name]"
}

# Worst paths of each group, into the report
set report $::env(FLAT_REPORT)
set paths $::env(FLAT_PATHS)
set block_cells {}
foreach block $blocks {
  lappend block_cells {*}[get_cells [get_full_name $block]/*]
}
set groups [list all {}]
if {[llength $blocks] > 0} {
  set top_cells [get_cells -quiet -filter "ref_name != $::env(FLAT_BLOCK)" *]
  lappend groups \
    into_block [list -from [concat $top_cells [all_inputs]] -to $block_cells] \
    out_of_block [list -from $block_cells -to [concat $top_cells [all_outputs]]] \
    inside_block [list -from $block_cells -to $block_cells]
}
set fields {-fields {slew cap input_pins fanout} -digits 1}
foreach {group filter} $groups {
  foreach side {max min} {
    set handle [open $report a]
    puts $handle "GROUP $group $side"
    close $handle
    report_checks -path_delay $side -group_path_count $paths -endpoint_path_count 1 -sort_by_slack \
      {*}$fields {*}$filter >> $report
  }
}
puts "END"
