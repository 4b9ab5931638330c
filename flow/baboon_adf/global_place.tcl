# After global placement

# Stitch the top's own chains by location: three on the core clock, one on the
# register clock. Chains 0 to 15 belong to the slices.
source $::env(REPO_DIR)/flow/scan/stitch_chains.tcl
set core_chains [stitch_scan_chains core_clk {16 17 18}]
set register_chains [stitch_scan_chains reg_clk {19}]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach chain [concat $core_chains $register_chains] {
  puts $chain_file $chain
}
close $chain_file

# Release the port registers that strips.tcl held in their strips, so that
# legalization and repair can move them by a few sites. Fences of either kind
# made the detailed placer give up on neighbours (DPL-0036).
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 9 "released $released port registers from their strips"

source $::env(TOP_FLOW_DIR)/spares.tcl
