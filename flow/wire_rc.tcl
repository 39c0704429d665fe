# LAYER AND WIRE VALUES
# The platform prices clock wires at about 51 ohm/um, while the tree runs on
# M4 and M5 (19 ohm/um on M5), so clock wires are estimated as M5.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
