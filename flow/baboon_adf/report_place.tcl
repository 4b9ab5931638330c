# Placed top summary

source $::env(REPO_DIR)/flow/common/block_report.tcl

# Connect the supply pins of the buffers that placement and repair added.
# The stock flow ties them only at a later stage, so the placed database
# would show them on no supply net.
global_connect

# Time the placed top as sign-off will, with scan_en held low
set ::env(ADF_SCAN_EN_FREE) 0
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

report_core_utilization
set slvt_share [report_vt_share]
report_stage_timing slow $::env(REPORTS_DIR)/3_placed_paths.rpt
if {$slvt_share > 28.0} {
  utl::warn FLW 8 [format "SLVT share %.1f%% is over the limit of 28%%" $slvt_share]
}
