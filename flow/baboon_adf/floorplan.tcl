# Top floorplan

source $::env(TOP_FLOW_DIR)/outline.tcl
outline::compute $::env(SLICE_LEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set quarter [expr {round($outline::quarter * $dbu)}]
set far_edge [expr {2 * $quarter}]

# Cut the rows back to the L. Rows that reach into the northeast quarter
# end at its west edge, and rows that start inside it are removed.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $quarter || [$box xMax] <= $quarter} continue
  set name [$row getName]
  set site [$row getSite]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($quarter - $origin_x) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $spacing
  }
}

# Reserve the receive packet buffer's quarter for placement and every routing layer
odb::dbBlockage_create $block $quarter $quarter $far_edge $far_edge
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $quarter $quarter $far_edge $far_edge
  }
}

# Swap every flop for its scan twin, with SE on scan_en
source $::env(REPO_DIR)/flow/scan/replace_flops.tcl
replace_scan_flops scan_en

# Time the slices as the built tree will clock them. Their registers are
# balanced with the top's, so their clock pins lead by the view's insertion.
# Placement then sees the request paths' real budget. The post-tree hook
# removes this latency again.
source $::env(TOP_FLOW_DIR)/clock_report.tcl
set_clock_latency -[lindex [slice_insertion slow] 1] [get_pins u_slice*/core_clk]
