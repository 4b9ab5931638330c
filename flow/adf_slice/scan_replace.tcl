# Scan flops

source $::env(SCAN_SCRIPTS)/replace_flops.tcl
replace_scan_flops scan_en
