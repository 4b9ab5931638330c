# Slice core size

# The core holds the SRAMs in two columns along its west and east edges and
# the logic between them and in a band above them. Its area comes from the
# starting utilization with every flop already counted as a scan flop, its
# height from the aspect ratio of the slice slots at the top level.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set utilization [expr { $::env(CORE_UTILIZATION) / 100.0 }]
set aspect $::env(CORE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)

# Add up cells and macros
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
set macro_heights {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { [regexp {^DFFHQNx\d+_ASAP7_75t_} $master_name] } {
    set master [$db findMaster [string map {DFFHQN SDFH} $master_name]]
  }
  set width [expr { double([$master getWidth]) / $dbu }]
  set height [expr { double([$master getHeight]) / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $width * $height }]
    set macro_width [expr { max($macro_width, $width) }]
    lappend macro_heights $height
  } else {
    set cell_area [expr { $cell_area + $width * $height }]
  }
}

# Split the macros into two columns of equal height, tallest first, with
# the 1.08 um gap between stacked macros that the macro placement leaves
set columns {0.0 0.0}
foreach height [lsort -real -decreasing $macro_heights] {
  set shorter [expr { [lindex $columns 0] <= [lindex $columns 1] ? 0 : 1 }]
  lset columns $shorter [expr { [lindex $columns $shorter] + $height + 1.08 }]
}
set column_height [tcl::mathfunc::max {*}$columns]

# Size the core and keep a logic channel between the columns
set core_area [expr { ($cell_area + $macro_area) / $utilization }]
set core_width [expr { sqrt($core_area / $aspect) }]
set channel_min 20.0
if { $core_width < 2 * $macro_width + $channel_min } {
  set core_width [expr { 2 * $macro_width + $channel_min }]
}
set core_height [expr { $core_area / $core_width }]

# Snap to whole site groups and row pairs, so that copies stay on the grid
set width_step 0.432
set height_step 2.16
set core_width [expr { ceil($core_width / $width_step) * $width_step }]
set core_height [expr { ceil($core_height / $height_step) * $height_step }]
if { $core_height < $column_height + 20.0 } {
  error "core_size: core height $core_height leaves no logic band above the SRAM columns"
}

set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
unset ::env(CORE_UTILIZATION)

puts [format "core_size: cells %.0f um2 with scan flops, macros %.0f um2" $cell_area $macro_area]
puts [format "core_size: core %.3f x %.3f um at %.0f%%, SRAM columns %.1f um tall" \
  $core_width $core_height [expr { 100 * $utilization }] $column_height]
