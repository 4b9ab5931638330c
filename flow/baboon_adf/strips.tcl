# Port register strips

source $::env(TOP_FLOW_DIR)/outline.tcl
outline::compute $::env(SLICE_LEF)

# Pre-place the port registers in their strips. A register with a pin on its
# D or Q net goes beside that pin, and the others are spread along the strip.
# They stay FIRM through global placement, since its fences diverge next to
# the slices (GPL-0304), and global_place.tcl releases them. This runs after
# tap insertion, because the macro placer refuses fixed cells (MPL-0050) and
# the row cutting around the slices leaves whole any row that holds one.
proc preplace_flops {name box patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
  set across_x [expr {$x2 - $x1 < $y2 - $y1}]
  set flops {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend flops $inst
        break
      }
    }
  }
  if {[llength $flops] == 0} {
    utl::error FLW 1 "strip $name: no flop matches $patterns"
  }
  set spread 0
  foreach inst $flops {
    set position ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {D Q QN}} continue
      foreach bterm [$net getBTerms] {
        set pin_box [$bterm getBBox]
        set position [expr {$across_x ? ([$pin_box yMin] + [$pin_box yMax]) / 2 : ([$pin_box xMin] + [$pin_box xMax]) / 2}]
      }
    }
    if {$position eq ""} {
      set fraction [expr {($spread + 0.5) / [llength $flops]}]
      set position [expr {$across_x ? $y1 + $fraction * ($y2 - $y1) : $x1 + $fraction * ($x2 - $x1)}]
      incr spread
    }
    if {$across_x} {
      set x [expr {($x1 + $x2) / 2}]
      set y [expr {max($y1, min($y2 - 270, round($position)))}]
    } else {
      set x [expr {max($x1, min($x2 - 2000, round($position)))}]
      set y [expr {($y1 + $y2) / 2}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  utl::info FLW 2 "strip $name: [llength $flops] flops pre-placed in $box"
}

foreach {name box patterns} [outline::strips] {
  if {$name in $::env(TOP_PORT_STRIPS)} {
    preplace_flops $name $box $patterns
  }
}
