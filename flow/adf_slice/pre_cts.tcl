# Before the clock tree

# Estimate clock wires as M5, where the tree's trunks run. The platform's
# default clock resistance is that of a much thinner layer.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net, so that the tree builder does
# not balance them against the gated registers. They get their own buffer at
# the root after the tree is built.
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    [$inst findITerm clk] disconnect
    puts "pre_cts: [$inst getName] clock detached"
  }
}
