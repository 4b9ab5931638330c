# Top synthesis

# Read the stock script
set stock [open $::env(SCRIPTS_DIR)/synth.tcl]
set script [read $stock]
close $stock

# Map the issue window's busy counts to flops ahead of the coarse passes
# Left as a memory, memory_share and opt_mem_widen fold busy_count's eight
# word writes into one wide word, and its flops come out named [bit][slice]
# instead of the RTL's [slice][bit]. The rtl check then pairs them with the
# wrong RTL registers.
set anchor "hierarchy -check -top \$::env(DESIGN_NAME)\n"
set at [string first $anchor $script [string first read_checkpoint $script]]
if { $at < 0 } {
  error "synth.tcl: no hierarchy step after read_checkpoint in $::env(SCRIPTS_DIR)/synth.tcl"
}
set at [expr { $at + [string length $anchor] }]
set script "[string range $script 0 [expr { $at - 1 }]]memory_collect\nmemory_map\n[string range $script $at end]"

eval $script
