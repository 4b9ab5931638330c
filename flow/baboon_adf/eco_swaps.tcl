# Vt swaps of the ECO revision on its routed layout

# eco_function.tcl lists the cells to swap (RESULTS_DIR/eco_function_swaps.txt:
# an instance and its new master a line) after it has written the layout,
# since the extraction that times them drops the router's patches from the
# wires. Each new master is the SLVT flavor of the old one and shares its
# layout, so that no wire changes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block [ord::get_db_block]
set stream [open $::env(RESULTS_DIR)/eco_function_swaps.txt]
set lines [split [read $stream] "\n"]
close $stream
set swapped 0
foreach line $lines {
  if { [string trim $line] eq "" } {
    continue
  }
  # split, not list parsing, keeps the backslashes of escaped names
  set fields [split [string trim $line] " "]
  if { [llength $fields] != 2 } {
    error "eco_swaps: unparsed line: $line"
  }
  set name [lindex $fields 0]
  set master_name [lindex $fields 1]
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if { $inst eq "NULL" || $master eq "NULL" } {
    error "eco_swaps: no instance $name or no master $master_name"
  }
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} old_footprint
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} new_footprint
  if { $old_footprint ne $new_footprint } {
    error "eco_swaps: $name is [[$inst getMaster] getName], whose layout $master_name does not share"
  }
  puts "eco_swaps: $name [[$inst getMaster] getName] to $master_name"
  $inst swapMaster $master
  incr swapped
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco_swaps: $swapped cells swapped"
puts "eco_swaps: done"
