# Fulvetta-XBAR top settings

# die
set die_aspect 1.1
set site_width 0.46
set row_height 2.72
set core_inset_x [expr {12 * $site_width}]
set core_inset_y [expr {2 * $row_height}]

# Leave a strip between the die edge and each partition for the input buffers of the core
# ports. It must be wider than 14 um, or its rows get no taps.
set edge_strip 20.24

# channels
set partition_channel 40.8
set macro_channel 40.0
set pin_channel 40.0

# keep-out of the dose and process monitor
set keepout_size 150.0
set keepout_clearance 40.0

# The SRAMs route best with their top edge 0.8 um above a multiple of 6.9 um.
set sram_grid 6.9
set sram_grid_offset 0.8

# routing layers
set min_routing_layer met1
set max_routing_layer met5
set min_clock_layer met3

# routing resources used by the corridor arithmetic and by global routing
set met2_pitch 0.46
set met4_pitch 0.92
set met1_adjustment 0.5
set met2_adjustment 0.2
set met3_adjustment 0.2
set met4_adjustment 0.2
set met5_adjustment 0.15
set corridor_track_use 0.6
set trunk_width 4.0

# power grid
set met4_strap_width 1.6
set met4_strap_pitch 27.14
set met5_strap_width 1.6
set met5_strap_pitch 27.2
set strap_spacing 0.3

# placement
# The spine's cells stood in heaps of 50 to 73% around its middle at 0.55, with its mean at 16.8%.
# At 0.40, on the same synthesis and partition views, the first global route took 49 s against
# 6 min 28 s, both repair rounds and antenna repairs ended in 13 minutes with no antenna net left,
# and the routes read -0.294 ns of setup at ss and +0.063 ns of hold at ff after repair, where the
# run at 0.55 read -0.535 ns and -0.376 ns after its first round and was still in its second after
# 40 minutes.
set place_density 0.40
set timing_reweight_overflow 30
set timing_nets_percentage 5
