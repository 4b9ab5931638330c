# Slice placement

source $::env(TOP_FLOW_DIR)/outline.tcl
outline::compute $::env(SLICE_LEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the slice's pin edge from the mean position of its signal pins
set master [[ord::get_db] findMaster adf_slice]
set sum_x 0.0
set sum_y 0.0
set count 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set box [$mterm getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  incr count
}
set offset_x [expr {$sum_x / $count / [$master getWidth] - 0.5}]
set offset_y [expr {$sum_y / $count / [$master getHeight] - 0.5}]
if {abs($offset_y) >= abs($offset_x)} {
  set pin_edge [expr {$offset_y > 0 ? "north" : "south"}]
} else {
  set pin_edge [expr {$offset_x > 0 ? "east" : "west"}]
}
utl::info FLW 3 "slice pins on its $pin_edge edge"

# Orient each copy so that its pins face the band boundary, or the top region
switch $pin_edge {
  north { set orient {bottom_west R0 bottom_east R0 northwest MX} }
  south { set orient {bottom_west MX bottom_east MX northwest R0} }
  east  { set orient {bottom_west R0 bottom_east MY northwest R0} }
  west  { set orient {bottom_west MY bottom_east R0 northwest MY} }
}
set slots {
  u_slice0 {bottom 0 bottom_west}
  u_slice1 {bottom 1 bottom_west}
  u_slice2 {bottom 3 bottom_east}
  u_slice3 {bottom 4 bottom_east}
  u_slice4 {bottom 5 bottom_east}
  u_slice5 {northwest 0 northwest}
  u_slice6 {northwest 1 northwest}
  u_slice7 {northwest 2 northwest}
}

# Place every copy on its slot and fix it there
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "adf_slice"} continue
  set name [$inst getName]
  if {![dict exists $slots $name]} {
    utl::error FLW 4 "slice instance $name has no slot"
  }
  lassign [dict get $slots $name] band index side
  set location [outline::${band}_slot $index]
  place_macro -macro_name $name -location $location -orientation [dict get $orient $side]
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 8} {
  utl::error FLW 5 "placed $placed slices, expected 8"
}
