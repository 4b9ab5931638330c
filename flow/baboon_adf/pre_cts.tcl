# Before the clock tree

# Estimate clock wires as M6, where the flow routes them, in place of the
# platform's default clock resistance
set_wire_rc -clock -layer M6
