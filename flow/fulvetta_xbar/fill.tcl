# Fulvetta-XBAR top fill

set ::clock_tree_built 1
source $::env(TOP_DIR)/settings.tcl
source $::env(TOP_DIR)/route_settings.tcl
set stage_input $::env(TOP_BUILD)/5_2_eco3.odb
source $::env(TOP_DIR)/open.tcl

# The H-tree's wires stand as the ECO stages left them. That stage gives every held H-tree net its
# wire from the detailed route back, shape for shape, and routes again only those that it no
# longer holds; a put-back here of the detailed route's wire of every H-tree net with unchanged
# pins laid two rerouted nets of run fulvetta_xbar_tree2 back across the signal nets on their old
# tracks.
set block [ord::get_db_block]

# fill empty sites
# Only plain fill cells go in after routing, because decap cells bring shapes that the routed
# wires were never checked against.
filler_placement $fill_cells
check_placement -verbose

global_connect
check_supply_pins
write_db $::env(TOP_BUILD)/5_3_fill.odb
