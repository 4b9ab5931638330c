# Setup repair of the ECO revision on its routed layout, by Vt swaps

# The ECO's route redraws nets beside the patch, so a base path can end a few
# ps short of its target although the patch's own timing met on the global
# route (run r9: -5.9 ps from u_maint.command_op[2] to u_issue.hold[13]).
# This stage swaps cells of the worst setup paths to their SLVT flavor,
# which shares the layout, so that no wire changes and the final report's
# extraction of the same layout (RESULTS_DIR/6_final.spef) stays valid; the
# session reads it and extracts nothing, so the layout that it writes keeps
# the router's wires as they are.
#
# A swap is kept where it raises the worst setup slack most and leaves the
# worst hold slack no lower than before the stage. Swaps stop once the worst
# setup slack reaches ECO_SETUP_MARGIN ps, or when the cells changed against
# the base would pass ECO_CELL_LIMIT: ECO_CELLS_CHANGED gives the count
# before this stage (scripts/checks/eco_count.py), and each swap counts as
# one more.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

foreach name {ECO_SETUP_MARGIN ECO_CELL_LIMIT ECO_CELLS_CHANGED ECO_SLEW_LIMIT} {
  if { ![info exists ::env($name)] || ![string is double -strict $::env($name)] } {
    error "eco_timing: $name is not set to a number"
  }
}
set margin $::env(ECO_SETUP_MARGIN)
set budget [expr { $::env(ECO_CELL_LIMIT) - $::env(ECO_CELLS_CHANGED) }]

estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/6_final.spef

# slacks in ps, as get_property gives them with the kit's Liberty units
proc eco_worst { kind } {
  return [expr { [sta::worst_slack_cmd $kind] * 1e12 }]
}

proc eco_slvt_master { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || ![regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL} fast] } {
    return ""
  }
  if { [[ord::get_db] findMaster $fast] eq "NULL" } {
    return ""
  }
  return $fast
}

# the cells whose output lies on a path within 0.5 ps of the worst setup slack
# A cell that drives a clock net is left out, because the ECO keeps the clock
# tree: on run r14 the stage swapped three clock buffers to SLVT.
proc eco_worst_path_cells { worst } {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [eco_slvt_master $inst] eq "" } {
      continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
        set clock 1
      }
    }
    if { $clock } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if { $pin ne "" && $pin ne "NULL" && [get_property $pin slack_max] < $worst + 0.5 } {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

set setup_start [eco_worst max]
set hold_floor [eco_worst min]
puts [format "eco_timing: worst setup slack %.1f ps, worst hold slack %.1f ps, %d swaps at most" \
        $setup_start $hold_floor $budget]

set list [open $::env(RESULTS_DIR)/eco_timing_swaps.txt w]
set swaps 0
while { [eco_worst max] < $margin } {
  set worst [eco_worst max]
  if { $swaps >= $budget } {
    puts [format "eco_timing: %.1f ps left, since the cell limit is reached" $worst]
    break
  }
  set best ""
  set best_setup $worst
  foreach inst [eco_worst_path_cells $worst] {
    set old [[$inst getMaster] getName]
    replace_cell [$inst getName] [eco_slvt_master $inst]
    set setup [eco_worst max]
    set hold [eco_worst min]
    replace_cell [$inst getName] $old
    if { $hold >= $hold_floor && $setup > $best_setup + 0.1 } {
      set best $inst
      set best_setup $setup
    }
  }
  if { $best eq "" } {
    puts [format "eco_timing: %.1f ps left, since no swap on the worst paths raises it" $worst]
    break
  }
  set old [[$best getMaster] getName]
  set fast [eco_slvt_master $best]
  replace_cell [$best getName] $fast
  puts $list "[$best getName] $fast"
  incr swaps
  puts [format "eco_timing: %s swapped from %s to %s, worst setup slack %.1f to %.1f ps" \
          [$best getName] $old $fast $worst [eco_worst max]]
}
close $list

report_worst_slack -max
report_worst_slack -min

# Slew of every cell pin against ECO_SLEW_LIMIT, the slices' pins left out
# (signoff judges those with one corner loaded); a pin over it fails the stage
set over 0
set worst_slew 0.0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [sta::find_pin $name]
    if { $pin eq "" || $pin eq "NULL" } {
      error "eco_timing: STA has no pin $name"
    }
    set slew [get_property $pin slew_max]
    set worst_slew [expr { max($worst_slew, $slew) }]
    if { $slew > $::env(ECO_SLEW_LIMIT) } {
      puts [format "eco_timing: %s slew %.1f ps, over %s ps" $name $slew $::env(ECO_SLEW_LIMIT)]
      incr over
    }
  }
}
puts [format "eco_timing: worst cell pin slew %.1f ps, %d pins over %s ps" $worst_slew $over $::env(ECO_SLEW_LIMIT)]
if { $over > 0 } {
  error "eco_timing: $over cell pins over the slew limit"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts [format "eco_timing: %d cells swapped, worst setup slack %.1f ps, worst hold slack %.1f ps" $swaps \
        [eco_worst max] [eco_worst min]]
puts "eco_timing: done"
