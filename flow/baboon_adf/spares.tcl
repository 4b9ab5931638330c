# Spare cells beside adf_issue and adf_maint

# Two hundred gates of the kinds an issue-loop change needs beside adf_issue,
# and eighty beside adf_maint's drain-point registers, all in LVT. In the ECO
# revision's trial on run r2, gates taken from beside adf_issue sat 140 um from
# adf_maint and missed setup. Run r4 centred the second group on all of
# adf_maint's flops, 160 um from the point registers, where its command
# registers pulled it. No spare flop is made, since a dont_touch flop stops
# the clock tree builder (ODB-0370).
set spare_groups {
  {u_issue.*} {
    INVx1_ASAP7_75t_L 40
    NAND2x1_ASAP7_75t_L 30
    NOR2x1_ASAP7_75t_L 30
    AND2x2_ASAP7_75t_L 20
    OR2x2_ASAP7_75t_L 20
    XOR2x1_ASAP7_75t_L 15
    AO21x1_ASAP7_75t_L 15
    OA21x2_ASAP7_75t_L 15
    BUFx2_ASAP7_75t_L 15
  }
  {u_maint.point* u_maint.drained*} {
    INVx1_ASAP7_75t_L 16
    NAND2x1_ASAP7_75t_L 12
    NOR2x1_ASAP7_75t_L 12
    AND2x2_ASAP7_75t_L 8
    OR2x2_ASAP7_75t_L 8
    XOR2x1_ASAP7_75t_L 8
    AO21x1_ASAP7_75t_L 6
    OA21x2_ASAP7_75t_L 6
    BUFx2_ASAP7_75t_L 4
  }
}
set spares_per_tie 10

set db [ord::get_db]
set block [ord::get_db_block]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set step [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
set side 15
set index 0
set tie_nets {}
set spares {}

foreach {patterns spare_mix} $spare_groups {
  # Find the centre of the placed flops that the patterns name
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [$inst getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} continue
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} {
    utl::error FLW 6 "spares: no flop matches $patterns"
  }
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]

  # Create the spares in a small square around that centre, inputs tied low
  set first $index
  foreach {cell_name total} $spare_mix {
    set master [$db findMaster $cell_name]
    for {set copy 0} {$copy < $total} {incr copy} {
      set offset [expr {$index - $first}]
      set x [expr {$centre_x + ($offset % $side - $side / 2) * $step}]
      set y [expr {$centre_y + ($offset / $side - $side / 2) * $step}]
      if {$index % $spares_per_tie == 0} {
        set tie_number [expr {$index / $spares_per_tie}]
        set tie [odb::dbInst_create $block $tie_master spare_tie_$tie_number]
        set tie_net [odb::dbNet_create $block spare_tie_net_$tie_number]
        odb::dbITerm_connect [$tie findITerm L] $tie_net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend spares $tie
        lappend tie_nets $tie_net
      }
      set inst [odb::dbInst_create $block $master spare_$index]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          odb::dbITerm_connect $iterm $tie_net
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend spares $inst
      incr index
    }
  }
  utl::info FLW 7 "spares: [expr {$index - $first}] gates around $patterns at ([expr {$centre_x / 1000.0}], [expr {$centre_y / 1000.0}])"
}

# Connect the supplies first, since global_connect skips dont_touch cells
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach tie_net $tie_nets {
  $tie_net setDoNotTouch 1
}
