# Slice clock balance report

# Clock arrival at a pin for one corner, midway between its early and late
# paths, in the session's time unit
proc pin_clock_arrival { pin_name corner } {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) } [$path tag] -> path_corner] && $path_corner eq $corner } {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if { $times eq {} } {
    return ""
  }
  return [expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 }]
}

# Shortest and longest clock tree path (rise) of the slice view at one corner
proc slice_insertion { corner } {
  set library [file join $::env(SLICE_VIEWS) adf_slice_$corner.lib]
  set stream [open $library]
  set text [read $stream]
  close $stream
  set values {}
  foreach kind {min max} {
    if { ![regexp "${kind}_clock_tree_path;\[^\}\]*values\\(\"(\[-0-9.\]+)\"\\)" $text -> value] } {
      error "no ${kind}_clock_tree_path in $library"
    }
    lappend values $value
  }
  return $values
}

# Print, at each corner, the slices' clock pins against the core clock's mean
# arrival at the top registers. A balanced slice has pin arrival plus insertion
# close to the register mean.
proc report_slice_clocks { {corners {slow fast}} } {
  sta::worst_slack_cmd max
  foreach corner $corners {
    lassign [slice_insertion $corner] shortest longest
    set register_mean [mean_clock_arrival core_clk $corner]
    puts [format "slice clocks %s: register mean %.1f ps, slice insertion %.1f .. %.1f ps" \
      $corner $register_mean $shortest $longest]
    set slices {}
    foreach cell [get_cells -filter "ref_name == adf_slice" *] {
      lappend slices [get_full_name $cell]
    }
    foreach inst [lsort $slices] {
      set arrival [pin_clock_arrival $inst/core_clk $corner]
      if { $arrival eq "" } {
        error "no clock arrives at $inst/core_clk at $corner"
      }
      set offset [expr { $arrival + $longest - $register_mean }]
      puts [format "  %-10s pin %6.1f ps, pin + longest insertion - register mean %+6.1f ps" \
        $inst $arrival $offset]
    }
  }
}
