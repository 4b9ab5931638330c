# Abstract views of a level

# Write the LEF and the Liberty view of one corner (VIEW_CORNER: slow, fast or
# typ) of DESIGN_NAME into VIEW_DIR, from a database of the flow (VIEW_SOURCE,
# by default 3_place) and the functional SDC (VIEW_SDC). Each corner needs a
# session of its own, because with several corners loaded every view gets the
# slow clock-to-output. The SDC's set_driving_cell lines are left out, since
# write_timing_model would otherwise count the driver into every arc.

source $::env(PLATFORM_TCL)

set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set source [expr { [info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "3_place" }]
set views $::env(VIEW_DIR)
file mkdir $views

# Read the corner's libraries only
set library_lists { slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typ TC_NLDM_LIB_FILES }
if { ![dict exists $library_lists $corner] } {
  error "write_views: VIEW_CORNER must be slow, fast or typ, not $corner"
}
set libraries $::env([dict get $library_lists $corner])
if { [info exists ::env(VIEW_MACRO_LIBS)] } {
  lappend libraries {*}[string map [list @ $corner] $::env(VIEW_MACRO_LIBS)]
} else {
  lappend libraries {*}$::env(ADDITIONAL_LIBS)
}
define_corners $corner
foreach library $libraries {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/$source.odb

# Constrain without the input drivers
set sdc_in [open $::env(VIEW_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set view_sdc $views/${design}_$corner.sdc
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
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# Obstruct only the L of a top with a notch (VIEW_NOTCH, the side of the
# quarter left free), so that the block beside it can be placed in the notch
if { [info exists ::env(VIEW_NOTCH)] } {
  set quarter $::env(VIEW_NOTCH)
  set stream [open $views/$design.lef]
  set text [read $stream]
  close $stream
  if { ![regexp {RECT\s+0 0 (\S+) (\S+) ;} $text whole width height] } {
    error "write_views: no obstruction over the whole die in $views/$design.lef"
  }
  set text [string map [list $whole "RECT  0 0 $width $quarter ;\n     RECT  0 $quarter $quarter $height ;"] $text]
  set stream [open $views/$design.lef w]
  puts -nonewline $stream $text
  close $stream
}
puts "write_views: $views/${design}_$corner.lib and $design.lef from $source"
