# Strap widths and via cut counts of one supply net

read_db $::env(IR_DB)
set block [ord::get_db_block]
set net [$block findNet $::env(IR_NET)]
if {$net eq "NULL"} {
  error "ir_shapes: no net $::env(IR_NET)"
}

# Count the cuts of each via once
set counted {}
proc via_cuts {via} {
  global counted
  set name [$via getName]
  if {![dict exists $counted $name]} {
    set count 0
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getType] eq "CUT"} {
        incr count
      }
    }
    dict set counted $name $count
  }
  return [dict get $counted $name]
}

# Print straps by layer, width and direction, and every via
set straps {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set cut ""
      foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getType] eq "CUT"} {
          set cut [[$shape getTechLayer] getName]
          break
        }
      }
      puts "VIA $cut [$box xMin] [$box yMin] [$box xMax] [$box yMax] [via_cuts $via]"
    } else {
      set horizontal [expr {[$box getDX] >= [$box getDY]}]
      set width [expr {$horizontal ? [$box getDY] : [$box getDX]}]
      dict incr straps "[[$box getTechLayer] getName] $width [expr {$horizontal ? "H" : "V"}]"
    }
  }
}
dict for {strap count} $straps {
  puts "STRAP $strap $count"
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts "LAYER [$layer getName] [$layer getWidth] [expr {[$layer getDirection] eq "HORIZONTAL" ? "H" : "V"}]"
  }
}
puts "END"
