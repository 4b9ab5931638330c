# Slice abstract views

# Write the slice's LEF and the Liberty view of one corner (VIEW_CORNER:
# slow, fast or typ) from a database of the slice flow (VIEW_SOURCE, by
# default 3_place). Each corner needs a session of its own, because with
# several corners loaded every view gets the slow clock-to-output. The
# constraints are the functional ones without set_driving_cell, which
# write_timing_model would otherwise count into every arc.

source $::env(PLATFORM_TCL)

set corner $::env(VIEW_CORNER)
set source [expr { [info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "3_place" }]
set views $::env(SLICE_VIEWS)
file mkdir $views

# Read the corner's libraries only
set library_lists { slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typ TC_NLDM_LIB_FILES }
if { ![dict exists $library_lists $corner] } {
  error "write_views: VIEW_CORNER must be slow, fast or typ, not $corner"
}
define_corners $corner
foreach library [concat $::env([dict get $library_lists $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/$source.odb

# Constrain without the input drivers
set sdc_in [open $::env(SLICE_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set view_sdc $views/adf_slice_$corner.sdc
set sdc_out [open $view_sdc w]
foreach line [split $sdc_text "\n"] {
  if { ![string match "set_driving_cell *" [string trimleft $line]] } {
    puts $sdc_out $line
  }
}
close $sdc_out

# Parasitics: extracted after routing, estimated before
set stage [string index $source 0]
if { $stage >= 4 } {
  set ::clock_tree_built 1
}
read_sdc $view_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
}
if { [file exists $::env(RESULTS_DIR)/$source.spef] } {
  read_spef $::env(RESULTS_DIR)/$source.spef
} else {
  estimate_parasitics -placement
}

# Write the views
write_timing_model -library_name adf_slice_$corner -cell_name adf_slice $views/adf_slice_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/adf_slice.lef
puts "write_views: $views/adf_slice_$corner.lib and adf_slice.lef from $source"
