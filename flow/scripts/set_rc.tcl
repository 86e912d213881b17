source $::env(PLATFORM_DIR)/setRC.tcl

# The stock clock estimate is 51 ohm/um, while the tree is routed on M5.
set_wire_rc -clock -layer M5
