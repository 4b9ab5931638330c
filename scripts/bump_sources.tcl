# Supply bump feed points for signoff's IR drop check

# Prints the [power] sources of signoff/baboon_adf.toml for the bump arrays of
# the integration notes: each rail on a 50 um grid, VSS offset by 25 um from
# VDD. A bump lands on the nearest M9 strap of its rail, and bumps over the
# notch or off every strap are left out.
# Usage: openroad -no_init -exit scripts/bump_sources.tcl with ODB set to a
# database of the top that has its power grid.

set pitch 50.0
set offsets {VDD 25.0 VSS 50.0}
set reach 5.4

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

foreach {name offset} $offsets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "bump_sources: no net $name"
  }

  # Collect the rail's M9 straps
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  if {![llength $straps]} {
    error "bump_sources: $name has no M9 straps"
  }

  # Land each bump on the nearest strap that spans it
  set points {}
  for {set x $offset} {$x < $width} {set x [expr {$x + $pitch}]} {
    for {set y $offset} {$y < $height} {set y [expr {$y + $pitch}]} {
      set best ""
      foreach strap $straps {
        lassign $strap strap_x low high
        set distance [expr {abs($strap_x - $x)}]
        if {$y >= $low + 1.0 && $y <= $high - 1.0 && $distance <= $reach} {
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $strap_x]
          }
        }
      }
      if {$best ne ""} {
        lappend points [format {["M9", %.3f, %.3f]} [lindex $best 1] $y]
      }
    }
  }
  puts "sources.$name = \[[join $points {, }]\]"
  puts stderr "bump_sources: $name, [llength $points] bumps"
}
