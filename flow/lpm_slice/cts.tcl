# CLOCK WIRES
# The tree runs on M4 and M5, so its wires are priced at M5 rather than at the platform's
# average clock wire, which is more than twice as resistive.
set_wire_rc -clock -layer M5
