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
# its checks, which saw them narrow. An H-tree net whose pins the ECO left as they were gets its
# wire back from the detailed route's database, shape for shape.
set block [ord::get_db_block]
set route_db [odb::dbDatabase_create]
odb::read_db $route_db $::env(TOP_BUILD)/5_2_route.odb
set route_block [[$route_db getChip] getBlock]
proc pin_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}
set restored 0
set kept 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set route_net [$route_block findNet [$net getName]]
  if {$route_net eq "NULL" || [$route_net getWire] eq "NULL" || [pin_names $net] ne [pin_names $route_net]} {
    incr kept
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  [odb::dbWire_create $net] append [$route_net getWire]
  incr restored
}
puts "fill: $restored H-tree wires put back from the detailed route, $kept H-tree nets with other pins kept"
odb::dbDatabase_destroy $route_db

# fill empty sites
# Only plain fill cells go in after routing, because decap cells bring shapes that the routed
# wires were never checked against.
filler_placement $fill_cells
check_placement -verbose

global_connect
check_supply_pins
write_db $::env(TOP_BUILD)/5_3_fill.odb
