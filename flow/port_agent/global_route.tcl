# Port agent global route

set ::clock_tree_built 1
set input_stage 4_cts
source $::env(PORT_AGENT_FLOW_DIR)/open.tcl
source $flow_dir/route_settings.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# take the tree's non-default rules off
# With them, repair_design stopped on a gated clock net with a heap underflow in the router's 3D
# maze search (GRT-0183).
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# route
# The adjustments are set here and not before placement, because the placer reads them too
# and would inflate the cells.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
lassign [worst_slacks] setup hold
puts [format "global route: setup %.3f ns, hold %.3f ns before repair" $setup $hold]

# The incremental routes after each repair stopped on congestion (GRT-0232) near the crossbar
# pins once the write-data buffer fix had added its cells, although the full route had left no
# overflow. They may leave some, which detailed routing clears, and each congestion report shows it.
set incremental_args [list -congestion_iterations $congestion_iterations -allow_congestion]

# repair slew and capacitance on routed wires
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$incremental_args -congestion_report_file $build_dir/reports/5_1_congestion_design.rpt

# repair setup and hold on routed wires
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$incremental_args -congestion_report_file $build_dir/reports/5_1_congestion_timing.rpt

# repair antennas
# Release the port nets first, because a pin buffer's input may need a diode. Timing repair is
# over by now.
foreach bterm [[ord::get_db_block] getBTerms] {
  [$bterm getNet] setDoNotTouch 0
}
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose

# repair the slew and capacitance that the diodes broke
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$incremental_args -congestion_report_file $build_dir/reports/5_1_congestion_antennas.rpt
check_antennas -report_file $build_dir/reports/5_1_antennas.rpt

# report
estimate_parasitics -global_routing
set report_file $build_dir/reports/5_1_grt_timing.rpt
sta::redirect_file_begin $report_file
puts "port_agent timing after global route, wires estimated from the routes"
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
puts "global route: report in $report_file"

# gate detailed routing
# global_route stops with an error on overflow, so only timing is left to judge here.
lassign [worst_slacks] setup hold
if {$setup < $route_setup_limit || $hold < $route_hold_limit} {
  error [format "timing too far off for detailed routing (setup %.3f ns, hold %.3f ns)" $setup $hold]
}

global_connect
check_supply_pins
write_guides $build_dir/5_1_grt.guide
write_db $build_dir/5_1_grt.odb
