# SRAM columns

# Ways 0 to 2 stand in the west column, the bitmap and way 3 in the east
# column, both from the bottom of the core up, with way 0 and the bitmap next
# to the logic band above them. All SRAM pins are on the macro's left edge, so
# the west column is mirrored to face its pins east, into the logic between
# the columns. Stacked SRAMs keep a gap, because the lowest data output pin
# sits 48 nm above the macro's edge, too close to the obstruction of an
# abutting macro below for the router.

set block [ord::get_db_block]
set core [$block getCoreArea]

# Find the SRAMs
set ways {}
set bitmaps {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend ways [$inst getName] }
    fakeram_256x128 { lappend bitmaps [$inst getName] }
  }
}
set ways [lsort -dictionary $ways]
if { [llength $ways] != 4 || [llength $bitmaps] != 1 } {
  error "macro_place: expected 4 ways and 1 bitmap, found [llength $ways] and [llength $bitmaps]"
}

# Stack one column from the bottom of the core
proc place_column { names x orientation } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr { round(1.08 * $dbu) }]
  set y [[$block getCoreArea] yMin]
  foreach name $names {
    set location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    place_macro -macro_name $name -orientation $orientation -location $location
    puts "macro_place: $name at $location $orientation"
    set y [expr { $y + [[[$block findInst $name] getMaster] getHeight] + $gap }]
  }
}

set macro_width [[[$block findInst [lindex $ways 0]] getMaster] getWidth]
place_column [lreverse [lrange $ways 0 2]] [$core xMin] MY
place_column [list [lindex $ways 3] [lindex $bitmaps 0]] [expr { [$core xMax] - $macro_width }] R0
