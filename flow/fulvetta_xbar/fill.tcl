# Fulvetta-XBAR top fill

set ::clock_tree_built 1
source $::env(TOP_DIR)/settings.tcl
source $::env(TOP_DIR)/route_settings.tcl
set stage_input $::env(TOP_BUILD)/5_2_eco.odb
source $::env(TOP_DIR)/open.tcl

# fill empty sites
# Only plain fill cells go in after routing, because decap cells bring shapes that the routed
# wires were never checked against.
filler_placement $fill_cells
check_placement -verbose

global_connect
check_supply_pins
write_db $::env(TOP_BUILD)/5_3_fill.odb
