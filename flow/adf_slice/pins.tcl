# Slice pins

# Every signal pin sits on the north edge above the logic band, on M5 between
# the supply straps, which end at the core boundary. West to east: requests,
# then clock, reset and scan, then responses. A copy mirrored about the
# horizontal axis has them on its south edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Order the pins along the edge
proc bus_pins { block pattern } {
  set names {}
  foreach bterm [$block getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

set order {}
foreach pattern {
  req_data* req_tag* req_set* req_way* req_op* req_valid
  core_rst_n core_clk scan_en scan_in* scan_out*
  rsp_valid rsp_maint rsp_tag* rsp_verdict* rsp_corrected rsp_uncorrectable
} {
  lappend order {*}[bus_pins $block $pattern]
}
if { [llength $order] != [llength [$block getBTerms]] } {
  error "pins: [llength [$block getBTerms]] ports, [llength $order] placed by the pin order"
}

# Spread them over the edge on the M5 tracks, 2 um clear of the corners
set track_pitch 48
set track_offset 12
set count [llength $order]
set low [expr { [$core xMin] + 2 * $dbu }]
set high [expr { [$core xMax] - 2 * $dbu }]
set step [expr { ($high - $low) / $count / $track_pitch * $track_pitch }]
if { $step < 2 * $track_pitch } {
  error "pins: $count pins do not fit the north edge"
}
set y [expr { double([$die yMax]) / $dbu }]
set index 0
foreach name $order {
  set x [expr { $low + $index * $step + $step / 2 }]
  set x [expr { (($x - $track_offset) / $track_pitch) * $track_pitch + $track_offset }]
  place_pin -pin_name $name -layer M5 -location [list [expr { double($x) / $dbu }] $y] \
    -pin_size {0.024 0.240} -force_to_die_boundary
  incr index
}
puts "pins: $count pins on the north edge, [expr { double($step) / $dbu }] um apart"
