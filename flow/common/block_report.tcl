# Stage summary for either level

# Count the logic cells by threshold flavor. Taps, fillers and decaps are
# physical only and stay out of the count.
proc report_vt_share { } {
  set counts [dict create L 0 R 0 SL 0 other 0]
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    set name [$master getName]
    if { [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
      continue
    }
    if { [regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor] } {
      dict incr counts $flavor
    } else {
      dict incr counts other
    }
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
  set total [expr { [dict get $counts L] + [dict get $counts R] + [dict get $counts SL] + [dict get $counts other] }]
  puts [format "cells: %d logic cells, %.0f um2" $total $area]
  foreach flavor {L R SL} label {LVT RVT SLVT} {
    set count [dict get $counts $flavor]
    puts [format "cells: %-4s %6d  %5.1f%%" $label $count [expr { 100.0 * $count / max($total, 1) }]]
  }
  return [expr { 100.0 * [dict get $counts SL] / max($total, 1) }]
}

# Core utilization with cells, taps and macros over the core area
proc report_core_utilization { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [regexp {^(FILLER|DECAP)} [$master getName]] } {
      continue
    }
    set used [expr { $used + double([$master getWidth]) * [$master getHeight] }]
  }
  set core_area [expr { double([$core dx]) * [$core dy] }]
  puts [format "utilization: %.1f%% of a %.1f x %.1f um core" [expr { 100.0 * $used / $core_area }] \
    [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
}

# Setup and hold at each corner, and the worst setup paths at the slow one
proc report_stage_timing { slow_corner report_file } {
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    puts [format "timing: %-5s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %6.1f ps" $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  report_checks -path_delay max -scenes $slow_corner -group_path_count 20 \
    -fields {slew cap fanout} -digits 1 -format full_clock_expanded > $report_file
}
