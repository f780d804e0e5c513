source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, the average of all layers.
# The tree is routed from M4 up, so its wires are priced as M5 (19 ohm/um).
set_wire_rc -clock -layer M5
