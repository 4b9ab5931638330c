# Supply vias at the notch

# Where the M9 straps end at the notch, pdngen leaves M8-M9 via arrays over
# a trimmed M8 strap that covers only part of them (V8.AUX.1, 281 markers on
# run r3). Each supply via between M8 and M9 that does not lie wholly inside
# an M8 shape and an M9 shape of its net is removed.
proc remove_partial_grid_vias { } {
  set removed 0
  foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    set shapes [dict create M8 {} M9 {}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] } {
          set layer [[$box getTechLayer] getName]
          if { [dict exists $shapes $layer] } {
            dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] } {
          continue
        }
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        if { [[$via getBottomLayer] getName] ne "M8" } {
          continue
        }
        set inside 1
        foreach layer {M8 M9} {
          set covered 0
          foreach shape [dict get $shapes $layer] {
            lassign $shape x0 y0 x1 y1
            if { $x0 <= [$box xMin] && $y0 <= [$box yMin] && $x1 >= [$box xMax] && $y1 >= [$box yMax] } {
              set covered 1
              break
            }
          }
          set inside [expr { $inside && $covered }]
        }
        if { !$inside } {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  utl::info FLW 30 "removed $removed M8-M9 supply vias that M8 and M9 do not both cover"
}
