# Top outline and slots

namespace eval outline {
  # ASAP7 rows are 0.27 um high and sites 0.054 um wide, so 0.54 suits both
  variable grid 0.54
  variable margin 1.08
  variable channel 10.8
  variable ingress_strip 8.1
  variable register_strip 8.1
  variable verdict_strip 8.1
}

proc outline::snap_up {value} {
  variable grid
  return [format %.3f [expr {ceil($value / $grid - 1e-9) * $grid}]]
}

proc outline::snap_down {value} {
  variable grid
  return [format %.3f [expr {floor($value / $grid + 1e-9) * $grid}]]
}

proc outline::read_slice_size {lef_file} {
  set channel_id [open $lef_file r]
  set text [read $channel_id]
  close $channel_id
  if {![regexp {MACRO\s+adf_slice\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "outline: no SIZE for MACRO adf_slice in $lef_file"
  }
  return [list $width $height]
}

# Derive Q from the slice's size. Six slots across the bottom band put the
# L's inner corner in the channel east of the top region, and the northwest
# quarter must hold a slice, half a channel and the register strip.
proc outline::compute {lef_file} {
  variable margin
  variable channel
  variable ingress_strip
  variable register_strip
  variable slice_width
  variable slice_height
  variable slot_pitch
  variable x0
  variable quarter

  lassign [read_slice_size $lef_file] slice_width slice_height
  set slot_pitch [snap_up [expr {$slice_width + $channel}]]
  set x0 [snap_up [expr {$margin + $ingress_strip}]]
  set by_width [expr {$x0 + 2 * $slot_pitch + $slice_width + $channel / 2.0}]
  set by_height [expr {$margin + $register_strip + $slice_height + $channel / 2.0}]
  set quarter [snap_up [expr {max($by_width, $by_height)}]]
  return $quarter
}

# Lower left corners of the slots, west to east. Bottom band slots 0 to 5
# (slot 2 is the top region) end half a channel below the band boundary, and
# the northwest slots 0 to 2 start half a channel above it.
proc outline::bottom_slot {index} {
  variable x0
  variable slot_pitch
  variable quarter
  variable channel
  variable slice_height
  set y [snap_down [expr {$quarter - $channel / 2.0 - $slice_height}]]
  return [list [format %.3f [expr {$x0 + $index * $slot_pitch}]] $y]
}

proc outline::northwest_slot {index} {
  variable x0
  variable slot_pitch
  variable quarter
  variable channel
  return [list [format %.3f [expr {$x0 + $index * $slot_pitch}]] [snap_up [expr {$quarter + $channel / 2.0}]]]
}

# Port register strips: name, box {x1 y1 x2 y2} and the flop name patterns.
# Ingress registers run along the west edge of the southwest quarter,
# adf_regport along the north edge of the northwest quarter and the verdict
# output registers along the south edge below the top region. The ready flops
# of the ingress ports stay with the reorder buffers, whose counts they follow.
proc outline::strips {} {
  variable margin
  variable quarter
  variable channel
  variable slice_width
  variable register_strip
  variable verdict_strip
  set band_top [format %.3f [expr {$quarter - $channel / 2.0}]]
  set far [format %.3f [expr {2 * $quarter - $margin}]]
  lassign [bottom_slot 0] first_slot_x
  lassign [bottom_slot 2] top_region_x
  return [list \
    ingress_strip [list $margin $margin [format %.3f [expr {$first_slot_x - $margin}]] $band_top] \
      {u_ingress*.port_*} \
    register_strip [list $margin [format %.3f [expr {$far - $register_strip}]] $band_top $far] \
      {u_regport.*} \
    verdict_strip [list $top_region_x $margin [format %.3f [expr {$top_region_x + $slice_width}]] [format %.3f [expr {$margin + $verdict_strip}]]] \
      {u_rob*.vrd_*}]
}

proc outline::die_area {} {
  variable quarter
  set side [format %.3f [expr {2 * $quarter}]]
  return [list 0 0 $side $side]
}

proc outline::core_area {} {
  variable quarter
  variable margin
  set far [format %.3f [expr {2 * $quarter - $margin}]]
  return [list $margin $margin $far $far]
}

# Print die, core or quarter for config.mk when run by tclsh
if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  lassign $argv what lef_file
  outline::compute $lef_file
  switch -- $what {
    die { puts [outline::die_area] }
    core { puts [outline::core_area] }
    quarter { puts $outline::quarter }
    default { error "outline.tcl: die, core or quarter" }
  }
}
