# Port agent flow settings

set flow_dir $::env(PORT_AGENT_FLOW_DIR)
set build_dir $::env(PORT_AGENT_BUILD_DIR)
source $flow_dir/../common/platform.tcl
source $flow_dir/../common/checks.tcl

# floorplan
# The outline was sized for 50% utilization at the end of the flow, from the scan netlist of RTL
# b80745f and a growth of 1.30 over it (about 3% of taps, 7% of placement repair and 18% of tree,
# hold and routing repair), in the shape of 436 x 940 um. The top is floorplanned around it, so
# it now stays fixed, and the final utilization is checked against 50% on the routed partition.
set final_utilization 0.50
set later_growth 1.30
set outline_width 500.48
set outline_height 1082.56
set core_margin_x [expr {12 * $site_width}]
set core_margin_y [expr {2 * $row_height}]

# pins
# Pins take every other track: met3 on the west and east edges, met2 on the south edge where the
# crossbar pins overflow the lower half of the east edge.
set edge_layer met3
set edge_pitch 1.36
set edge_offset 0.34
set edge_pin_size {0.8 0.3}
set overflow_layer met2
set overflow_pitch 0.92
set overflow_offset 0.23
set overflow_pin_size {0.14 0.5}

# power grid
set rail_width 0.48
set strap_width 1.6
set strap_pitch 27.14
set strap_offset 13.57

# routing layers
set min_routing_layer met1
set max_routing_layer met4
set min_clock_layer met3

# placement
set place_density 0.55
set tap_distance 14

# scan
set scan_chains 4
set scan_flop_pattern {sky130_fd_sc_hd__s*df*}
