# Fulvetta-XBAR top fill

set ::clock_tree_built 1
source $::env(TOP_DIR)/settings.tcl
source $::env(TOP_DIR)/route_settings.tcl
set stage_input $::env(TOP_BUILD)/5_2_eco.odb
source $::env(TOP_DIR)/open.tcl

# put back the H-tree's wires as the detailed route stage wrote them
# The ECO stage's router writes every net back, also those that it kept, and it does not know
# which of a kept H-tree net's segments narrow to the default width near a pin: on a copy of the
# routed top it widened such met4 segments on 8 of the 146 H-tree nets from 0.3 to 0.6 um after
# its checks. A net whose vias and segments are as the detailed route left them, with other
# widths alone, gets its wire back from the detailed route's database, shape for shape. A net
# that the router moved keeps the ECO's wire: in run fulvetta_xbar_eco2 the router had moved
# htree_reg_sw1_0_clk off its met4 trunk to make room, and putting the trunk back gave the one
# met4 spacing miss of that run's sign-off.
set list_file $::env(TOP_BUILD)/reports/5_3_htree_restore.txt
exec openroad -python -exit -no_init $::env(TOP_DIR)/htree_wires.py $::env(TOP_BUILD)/5_2_route.odb \
  $::env(TOP_BUILD)/5_2_eco.odb $list_file >@ stdout 2>@ stderr
set handle [open $list_file r]
set names [split [string trim [read $handle]] "\n"]
close $handle
set block [ord::get_db_block]
set route_db [odb::dbDatabase_create]
odb::read_db $route_db $::env(TOP_BUILD)/5_2_route.odb
set route_block [[$route_db getChip] getBlock]
set restored 0
foreach name $names {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  set route_net [$route_block findNet $name]
  if {$net eq "NULL" || $route_net eq "NULL"} {
    error "H-tree net $name not found in both databases"
  }
  odb::dbWire_destroy [$net getWire]
  [odb::dbWire_create $net] append [$route_net getWire]
  incr restored
}
puts "fill: $restored H-tree wires put back from the detailed route"
odb::dbDatabase_destroy $route_db

# fill empty sites
# Only plain fill cells go in after routing, because decap cells bring shapes that the routed
# wires were never checked against.
filler_placement $fill_cells
check_placement -verbose

global_connect
check_supply_pins
write_db $::env(TOP_BUILD)/5_3_fill.odb
