# Routing congestion heat map of the globally routed database. The heat
# map draws the global router's own usage, which a database read from disk
# does not hold, so the database's nets are routed again here with the
# flow's layers and arguments.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
gui::show "source $::env(PICTURE_VIEW)" false
