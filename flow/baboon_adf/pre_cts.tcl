# Before the clock tree

# Estimate clock wires as M5, where the trunks run, in place of the
# platform's default clock resistance
set_wire_rc -clock -layer M5
