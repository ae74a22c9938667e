# Fulvetta-XBAR top detailed route

set ::clock_tree_built 1
source $::env(TOP_DIR)/settings.tcl
source $::env(TOP_DIR)/route_settings.tcl
set stage_input $::env(TOP_BUILD)/5_1_grt.odb
source $::env(TOP_DIR)/open.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $htree_layers
read_guides $::env(TOP_BUILD)/5_1_grt.guide

# route
set route_args [list -output_drc $::env(TOP_BUILD)/reports/5_2_route_drc.rpt \
  -droute_end_iter $route_end_iteration -verbose 1]
detailed_route {*}$route_args

# repair the antennas that the router left
# The router keeps its routes within this session, so a second detailed_route after the repair
# starts from them and mends the diodes' surroundings: on the partition the round after 5 diodes
# began at 505 violations, against 11,119 for the first route, and ended clean in under 5 minutes.
# A detailed route of the top in a session of its own (the ECO stage) routes it all again.
set round 0
while {[check_antennas -report_file $::env(TOP_BUILD)/reports/5_2_antennas_before_[expr {$round + 1}].rpt] > 0
       && $round < $route_antenna_rounds} {
  incr round
  puts "detail route: antenna round $round"
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  detailed_route {*}$route_args
}

# count antennas left by the router
set antenna_nets [check_antennas -report_file $::env(TOP_BUILD)/reports/5_2_antennas.rpt]
puts "detail route: $antenna_nets nets break the antenna rule"

# count leftovers
# A routed database with violations still goes on to fill and the GDS, where sign-off's DRC
# judges it. The count goes to the log and the run record.
set drc_count [drt::detailed_route_num_drvs]
puts "detail route: $drc_count violations left, see $::env(TOP_BUILD)/reports/5_2_route_drc.rpt"

global_connect
check_supply_pins
write_db $::env(TOP_BUILD)/5_2_route.odb
