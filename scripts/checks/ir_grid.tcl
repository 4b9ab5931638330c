# Static drop of one rail with the slices' current at their via landings

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net_name $::env(IR_NET)
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  error "ir_grid: no net $net_name"
}

# Take supply, power and layer ohms from signoff's script of this rail
set handle [open $::env(IR_POWER)]
namespace eval ::so {}
while {[gets $handle line] >= 0} {
  if {[regexp {^set ::so::(volts|watts|ohms) } $line]} {
    eval $line
  }
}
close $handle
foreach name {volts watts ohms} {
  if {![info exists ::so::$name]} {
    error "ir_grid: $::env(IR_POWER) sets no ::so::$name"
  }
}
dict for {layer ohms} $::so::ohms {
  set found [$tech findLayer $layer]
  if {$found ne "NULL"} {
    $found setResistance $ohms
  }
}
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $::so::volts }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}
puts "SUPPLY $::so::volts"

# Set the power of every instance but the slices
set slice_master $::env(IR_SLICE_MASTER)
set scene [sta::cmd_scene]
set slices {}
set top_watts 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set watts 0.0
  if {[dict exists $::so::watts $name]} {
    set watts [dict get $::so::watts $name]
  }
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slices [list $inst $watts]
    set watts 0.0
  } else {
    set top_watts [expr {$top_watts + $watts}]
  }
  psm::set_inst_power $inst $scene $watts
}
if {![llength $slices]} {
  error "ir_grid: no instance of $slice_master"
}
puts "TOP_POWER $top_watts"

# Count the powered instances that this layout lacks
set names {}
foreach inst [$block getInsts] {
  dict set names [string map {\\ {}} [$inst getName]] 1
}
set missing 0
set example ""
dict for {name watts} $::so::watts {
  if {![dict exists $names $name]} {
    incr missing
    set example $name
  }
}
puts "UNMATCHED $missing $example"

# Collect the via landings on the slices' pin layer
set pin_layer $::env(IR_PIN_LAYER)
set landings {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} {
      continue
    }
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
      set via [$box getTechVia]
    }
    if {[[$via getBottomLayer] getName] ne $pin_layer} {
      continue
    }
    lassign [$box getViaXY] x y
    foreach shape [$via getBoxes] {
      if {[[$shape getTechLayer] getName] eq $pin_layer} {
        lappend landings [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
          [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
      }
    }
  }
}

# Map a master's rectangle into the block by the instance's orientation
proc place_rect {inst rect} {
  lassign [$inst getOrigin] origin_x origin_y
  set points {}
  foreach {x y} [list [lindex $rect 0] [lindex $rect 1] [lindex $rect 2] [lindex $rect 3]] {
    switch [$inst getOrient] {
      R0 { lappend points $x $y }
      R90 { lappend points [expr {-$y}] $x }
      R180 { lappend points [expr {-$x}] [expr {-$y}] }
      R270 { lappend points $y [expr {-$x}] }
      MY { lappend points [expr {-$x}] $y }
      MX { lappend points $x [expr {-$y}] }
      MXR90 { lappend points $y $x }
      MYR90 { lappend points [expr {-$y}] [expr {-$x}] }
    }
  }
  lassign $points x1 y1 x2 y2
  return [list [expr {min($x1, $x2) + $origin_x}] [expr {min($y1, $y2) + $origin_y}] \
    [expr {max($x1, $x2) + $origin_x}] [expr {max($y1, $y2) + $origin_y}]]
}

# Find the landings on each slice's pin shapes
set jobs {}
set sizes {}
foreach entry $slices {
  lassign $entry inst watts
  set term [[$inst getMaster] findMTerm $net_name]
  if {$term eq "NULL"} {
    error "ir_grid: [$inst getName] has no pin $net_name"
  }
  set strips {}
  foreach pin [$term getMPins] {
    foreach shape [$pin getGeometry] {
      if {[[$shape getTechLayer] getName] eq $pin_layer} {
        lappend strips [place_rect $inst [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
    }
  }
  set sinks {}
  foreach strip $strips {
    lassign $strip sx1 sy1 sx2 sy2
    foreach landing $landings {
      lassign $landing lx1 ly1 lx2 ly2
      set x1 [expr {max($sx1, $lx1)}]
      set y1 [expr {max($sy1, $ly1)}]
      set x2 [expr {min($sx2, $lx2)}]
      set y2 [expr {min($sy2, $ly2)}]
      if {$x2 > $x1 && $y2 > $y1} {
        lappend sinks [list $x1 $y1 $x2 $y2]
        dict set sizes "[expr {$x2 - $x1}] [expr {$y2 - $y1}]" 1
      }
    }
  }
  if {![llength $sinks]} {
    error "ir_grid: no via lands on the $net_name pins of [$inst getName]"
  }
  lappend jobs [list $inst $watts [llength $strips] $sinks]
}

# Write a sink master for each landing size
# The masters come in through LEF, because the timing network does not see
# masters made with odb after the database is read, and the solver then crashes.
set lef_path $::env(IR_SINK_LEF)
set handle [open $lef_path w]
puts $handle "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS"
set use [expr {$net_name eq "VSS" ? "GROUND" : "POWER"}]
foreach size [dict keys $sizes] {
  lassign $size width height
  set w [expr {$width / double($dbu)}]
  set h [expr {$height / double($dbu)}]
  puts $handle "MACRO ir_sink_${net_name}_${width}x${height}\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $w BY $h ;"
  puts $handle "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
  puts $handle "      LAYER $pin_layer ;\n        RECT 0 0 $w $h ;"
  puts $handle "    END\n  END $net_name\nEND ir_sink_${net_name}_${width}x${height}"
}
puts $handle "END LIBRARY"
close $handle
read_lef -library $lef_path

# Spread each slice's power evenly over its landings
set scale $::env(IR_SLICE_SCALE)
foreach job $jobs {
  lassign $job inst watts strips sinks
  set name [$inst getName]
  set each [expr {$watts * $scale / [llength $sinks]}]
  set index 0
  foreach sink $sinks {
    lassign $sink x1 y1 x2 y2
    set master [[ord::get_db] findMaster "ir_sink_${net_name}_[expr {$x2 - $x1}]x[expr {$y2 - $y1}]"]
    set sink_inst [odb::dbInst_create $block $master "ir_sink_${name}_$index"]
    $sink_inst setLocation $x1 $y1
    $sink_inst setOrient R0
    $sink_inst setPlacementStatus FIRM
    [$sink_inst findITerm $net_name] connect $net
    psm::set_inst_power $sink_inst $scene $each
    incr index
  }
  puts "SLICE $name $strips [llength $sinks] [expr {$watts * $scale}]"
}

# Feed the rail at the given points only
# Each point becomes a square as wide as the wire under it. The rail's own
# pins would feed it everywhere, so they are turned into plain wires first.
set wires {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} {
      dict lappend wires [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {min([$box getDX], [$box getDY])}]]
    }
  }
}
set sources {}
set handle [open $::env(IR_SOURCES)]
while {[gets $handle line] >= 0} {
  if {[llength $line] != 3} {
    continue
  }
  lassign $line layer_name x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set best ""
  if {[dict exists $wires $layer_name]} {
    foreach strap [dict get $wires $layer_name] {
      lassign $strap x1 y1 x2 y2 width
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2 && ($best eq "" || $width > $best)} {
        set best $width
      }
    }
  }
  if {$best eq ""} {
    set place "[expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
    error "ir_grid: source $layer_name $place lies on no $net_name wire"
  }
  set half [expr {$best / 2}]
  lappend sources [list $layer_name [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
}
close $handle
if {![llength $sources]} {
  error "ir_grid: no sources for $net_name"
}
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net ir_source]
}
set pin [odb::dbBPin_create $port]
foreach source $sources {
  lassign $source layer_name x1 y1 x2 y2
  odb::dbBox_create $pin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
  puts "SOURCE $layer_name $x1 $y1 $x2 $y2"
}
$pin setPlacementStatus FIRM

# Solve
analyze_power_grid -net $net_name -voltage_file $::env(IR_VOLTAGES)
puts "END"
