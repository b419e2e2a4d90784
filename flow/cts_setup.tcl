# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5
# at 19 ohm/um. The stock figure would build the tree for far longer delays.
set_wire_rc -clock -layer M5
