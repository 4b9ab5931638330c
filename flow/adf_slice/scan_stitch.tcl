# Scan chains

source $::env(SCAN_SCRIPTS)/stitch_chains.tcl
set chains [stitch_scan_chains core_clk {0 1}]
check_scan_chains {0 1} $chains

# Record the chains for the shift simulation
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach chain $chains index {0 1} {
  puts $chain_file "chain $index [llength $chain]"
  foreach name $chain {
    puts $chain_file "  $name"
  }
}
close $chain_file
