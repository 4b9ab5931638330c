# Slew repair of the ECO revision on its routed layout

# eco_function.tcl buffers the register taps whose global-route slew is
# highest while the cell budget lasts, and swaps the driver of a net still
# over ECO_SLEW_TARGET ps after the route to SLVT. Neither looks at the routed
# result against the limit: on run r12, job_qn_13's net read 345.9 ps on the
# global route, 371.6 ps routed and 328.2 ps after the swap, against the
# specification's 320 ps at SS.
#
# This stage times the routed layout on the final report's extraction of it
# (RESULTS_DIR/6_final.spef) and, for each net with a cell pin over ECO_SLEW_TARGET ps, puts a
# buffer at its driver that takes the patch's loads (cells eco_function_* and
# spare_*), so that the register drives only its base loads again, as in the
# base. A driver that the ECO script swapped to SLVT goes back to its base
# master (ECO_COUNT_LOG, the eco_count.py log of this layout against the
# base, lists it as resized), which takes that cell off the count. A net that
# can't be buffered so (no patch load, or a driver that is a slice, a port or
# a patch cell) is left if it stays within ECO_SLEW_LIMIT ps, the
# specification's limit, and fails the stage if not; so does a plan that
# would take the cells changed (ECO_CELLS_CHANGED, from the same log) past
# ECO_CELL_LIMIT. With no pin over the target the layout is written
# unchanged. Otherwise the buffers are legalized with every other cell held,
# the wires of the changed nets and of the nets of cells within ECO_HALO um
# of a buffer are dropped (a clock net never is), and those nets are routed
# again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(TOP_FLOW_DIR)/eco_legalize.tcl

foreach name {ECO_SLEW_TARGET ECO_SLEW_LIMIT ECO_CELL_LIMIT ECO_CELLS_CHANGED ECO_HALO ECO_KEEP_SLACK} {
  if { ![info exists ::env($name)] || ![string is double -strict $::env($name)] } {
    error "eco_slew: $name is not set to a number"
  }
}
set target $::env(ECO_SLEW_TARGET)
set limit $::env(ECO_SLEW_LIMIT)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set halo [expr { round($::env(ECO_HALO) * $units) }]
set keep_slack $::env(ECO_KEEP_SLACK)

# Base masters of the cells that the layout resized, from the count's log
# ("eco-count:   NAME OLD NEW" under "eco-count: resized: N"); split, not
# list parsing, keeps the backslashes of escaped names
set base_masters [dict create]
set stream [open $::env(ECO_COUNT_LOG)]
set section ""
foreach line [split [read $stream] "\n"] {
  if { [regexp {^eco-count: (added|removed|resized|moved): \d+$} $line -> kind] } {
    set section $kind
    continue
  }
  if { $section eq "resized" && [string match "eco-count:   *" $line] } {
    set fields [regexp -all -inline {\S+} [string range $line 11 end]]
    if { [llength $fields] != 3 } {
      close $stream
      error "eco_slew: unparsed line in $::env(ECO_COUNT_LOG): $line"
    }
    dict set base_masters [lindex $fields 0] [lindex $fields 1]
    continue
  }
  if { ![string match "eco-count:   *" $line] } {
    set section ""
  }
}
close $stream

estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/6_final.spef

proc eco_patch_cell { inst } {
  set name [$inst getName]
  return [expr { [string match {eco_function_*} $name] || [string match {spare_*} $name] }]
}

# worst slew of a net's cell pins (a slice's pins left out), and that pin
proc eco_net_slew { net } {
  set worst 0.0
  set worst_pin ""
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if { $pin eq "" || $pin eq "NULL" } {
      error "eco_slew: STA has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set slew [expr { [get_property $pin slew_max] }]
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}

set over {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND CLOCK} } {
    continue
  }
  lassign [eco_net_slew $net] worst worst_pin
  if { $worst > $target } {
    lappend over [list $net $worst $worst_pin]
  }
}
puts "eco_slew: [llength $over] nets with a cell pin over $target ps"

# Plan a buffer for each such net
set plans {}
set reverted 0
foreach entry $over {
  lassign $entry net worst worst_pin
  set driver "NULL"
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [eco_patch_cell [$iterm getInst]] } {
      lappend loads $iterm
    }
  }
  set cause ""
  if { $driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] || [eco_patch_cell [$driver getInst]] } {
    set cause "whose driver is not a base cell"
  } elseif { [llength $loads] == 0 } {
    set cause "which has no patch load"
  }
  if { $cause ne "" } {
    set text [format "%s reads %.1f ps on net %s, %s" $worst_pin $worst [$net getName] $cause]
    if { $worst > $limit } {
      error "eco_slew: $text, over the limit of $limit ps"
    }
    puts "eco_slew: $text; left, since it is within the limit of $limit ps"
    continue
  }
  set inst [$driver getInst]
  if { [dict exists $base_masters [$inst getName]] } {
    set base [dict get $base_masters [$inst getName]]
    regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} now_footprint
    regsub {_ASAP7_75t_(R|L|SL)$} $base {} base_footprint
    if { $now_footprint eq $base_footprint } {
      puts "eco_slew: [$inst getName] back from [[$inst getMaster] getName] to its base master $base"
      $inst swapMaster [[ord::get_db] findMaster $base]
      incr reverted
    }
  }
  puts [format "eco_slew: %s at %.1f ps on net %s, %d patch loads to a buffer at %s" \
          $worst_pin $worst [$net getName] [llength $loads] [$inst getName]]
  lappend plans [list $net $driver $loads]
}
set changed [expr { $::env(ECO_CELLS_CHANGED) + [llength $plans] - $reverted }]
if { $changed > $::env(ECO_CELL_LIMIT) } {
  error "eco_slew: [llength $plans] buffers would take the changed cells to $changed, over $::env(ECO_CELL_LIMIT)"
}

if { [llength $plans] > 0 } {
  # Insert the buffers, and legalize them with every other cell held
  remove_fillers
  set masters [dict create]
  set locations [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
  }
  set buffers {}
  set changed_nets [dict create]
  set index 0
  foreach plan $plans {
    lassign $plan net driver loads
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] eco_slew_tap_$index]
    set box [[$driver getInst] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block eco_slew_tap_net_$index]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    dict set changed_nets [$net getName] $net
    dict set changed_nets [$output getName] $output
    lappend buffers $buffer
    incr index
  }
  eco_legalize $masters
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation] } {
      lappend moved $inst
    }
  }
  if { [llength $moved] > 0 } {
    error "eco_slew: legalization changed [llength $moved] held cells"
  }

  # Drop the wires of the changed nets and of the signal nets of every cell
  # within the halo of a buffer, which may have lost its pin access, but for
  # a net whose driver has less than ECO_KEEP_SLACK ps of setup slack, as in
  # the ECO script (a redrawn wire cost 17.6 ps on run r8); the route's retry
  # below handles a pin that then has no access point
  set boxes {}
  set kept [dict create]
  foreach buffer $buffers {
    set box [$buffer getBBox]
    lappend boxes [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
                        [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set near 0
    foreach zone $boxes {
      lassign $zone x0 y0 x1 y1
      if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
        set near 1
      }
    }
    if { !$near } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $changed_nets [$net getName]] } {
        continue
      }
      set driver "NULL"
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] } {
          set driver $other
        }
      }
      if { $driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock] } {
        set pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        if { [get_property $pin slack_max] < $keep_slack } {
          dict set kept [$net getName] 1
          continue
        }
      }
      dict set changed_nets [$net getName] $net
    }
  }
  set dropped 0
  dict for {name net} $changed_nets {
    if { [$net getSigType] eq "CLOCK" } {
      error "eco_slew: clock net $name is on a changed cell"
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  puts "eco_slew: [llength $buffers] buffers placed, wires of $dropped nets dropped: [lsort [dict keys $changed_nets]];\
    [dict size $kept] nets beside them with less than $keep_slack ps of setup slack kept: [lsort [dict keys $kept]]"

  # Route the dropped nets in sessions of their own (eco_route.tcl), at most
  # three times; where a route stops at a cell, its nets but the clock's are
  # dropped too. The route's session fills the rows, connects the supplies
  # and writes the layout.
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  source $::env(TOP_FLOW_DIR)/eco_route.tcl
  eco_route eco_slew 3 CLOCK
} else {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
puts "eco_slew: [llength $plans] nets buffered, $reverted drivers back to their base master, $changed cells changed"
puts "eco_slew: done"
