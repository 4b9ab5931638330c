# After the clock tree

# Clock the SRAMs from a small tree of their own on the clock port's net,
# beside the register tree: one buffer at the clock pin and one beside each
# SRAM clock pin. The SRAMs then see the clock earlier than the registers,
# which gives their data and address pins the margin that their 50 ps hold
# time needs. It costs only the paths into the SRAMs, which have several
# hundred ps of setup slack.
set block [ord::get_db_block]
set port_net [[$block findBTerm core_clk] getNet]
set core [$block getCoreArea]

# The buffer and its output net need different names, because SPEF would
# read a node of the net as a pin of the buffer.
proc clock_buffer { name master input x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# Put the first buffer beside the clock pin, so that the port's own net stays
# short, and collect the SRAMs
set port_box [[$block findBTerm core_clk] getBBox]
set root_x [$port_box xMin]
set root_y [expr { [$core yMax] - 1000 }]
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend srams $inst
  }
}
set sram_root [clock_buffer sram_clock BUFx12f_ASAP7_75t_L $port_net $root_x $root_y]

set index 0
foreach inst $srams {
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set leaf [clock_buffer sram_clock_$index BUFx6f_ASAP7_75t_L $sram_root [$box xMin] [$box yMin]]
  $pin connect $leaf
  puts "post_cts: [$inst getName] clocked by sram_clock_$index"
  incr index
}
global_connect

# Re-read the constraints with the tree built, so that the port budgets count
# from the mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Buffer long clock wires. The reset-only registers sit along the SRAM
# columns, far apart, and the tree gave a few of them one leaf net whose slew
# broke the 60 ps clock slew limit at TT.
repair_clock_nets -max_wire_length 40
detailed_placement
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(COMMON_SCRIPTS)/block_report.tcl
set slvt_share [report_vt_share]
report_stage_timing slow $::env(REPORTS_DIR)/4_cts_paths.rpt
report_clock_latency -scenes slow
