# Fulvetta-XBAR top global route

set ::clock_tree_built 1
source $::env(TOP_DIR)/settings.tcl
source $::env(TOP_DIR)/route_settings.tcl
set stage_input $::env(TOP_BUILD)/4_cts.odb
source $::env(TOP_DIR)/open.tcl
set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# give the macros' input pins a gate area
# Only pins without an antenna model of their own get one. The same value stands in the
# run-time LEF copies that sign-off reads.
set protected 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock]} {
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {![$mterm hasDefaultAntennaModel]} {
        [$mterm createDefaultAntennaModel] addGateAreaEntry $macro_gate_area
        incr protected
      }
    }
  }
}
puts "global route: gate area $macro_gate_area um2 on $protected macro input pins"

# check the keep-out's obstructions
# They come from the power grid stage and bar every net but the supplies on li1 to met5.
set keepout_layers {}
foreach obstruction [$block getObstructions] {
  if {[$obstruction isExceptPGNetsObstruction]} {
    lappend keepout_layers [[[$obstruction getBBox] getTechLayer] getName]
  }
}
puts "global route: keep-out obstructions on [lsort $keepout_layers]"
foreach layer_name {met1 met2 met3 met4 met5} {
  if {$layer_name ni $keepout_layers} {
    error "the keep-out has no obstruction on $layer_name"
  }
}

# take the tree builder's rules off
# The tree stage no longer asks for them, and a database from before still carries them. They
# double the spacing on every layer, which costs two tracks on met1, met3 and met5, and with
# them repair_design stopped on a tree's root net with a heap underflow in the router's 3D maze
# search (GRT-0183).
set ruled 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [string match CTS_NDR_* [$rule getName]]} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "global route: tree builder's rules taken off $ruled nets"

# Return the nets from the clk port through the H-tree to the taps.
proc htree_nets {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm clk] getNet]]
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match htree_* [[$driver getInst] getName]]} {
      lappend nets $net
    }
  }
  return $nets
}

# give the H-tree its rule
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set rule [$block findNonDefaultRule $htree_rule]
if {$rule eq "NULL"} {
  set rule [odb::dbTechNonDefaultRule_create $block $htree_rule]
  # The rule names every routing layer. One that named met4 and met5 alone stopped the router on
  # a segmentation fault in its parasitics estimate.
  foreach layer_name {met1 met2 met3 met4 met5} {
    set layer [$tech findLayer $layer_name]
    set layer_rule [odb::dbTechLayerRule_create $rule $layer]
    if {$layer_name eq "met4"} {
      $layer_rule setWidth [expr {round($htree_met4_width * $dbu)}]
      $layer_rule setSpacing [expr {round($htree_met4_spacing * $dbu)}]
    } else {
      $layer_rule setWidth [$layer getWidth]
      $layer_rule setSpacing [$layer getSpacing]
    }
  }
}
set tree_nets [htree_nets]
foreach net $tree_nets {
  $net setNonDefaultRule $rule
}
puts "global route: rule $htree_rule on [llength $tree_nets] H-tree nets"

# route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $htree_layers
foreach {layer adjustment} [list met1 $met1_adjustment met2 $met2_adjustment met3 $met3_adjustment \
    met4 $met4_adjustment met5 $met5_adjustment] {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $::env(TOP_BUILD)/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing $::env(TOP_BUILD)/reports/5_1_grt_before_repair.rpt "global route, before repair"

# report the H-tree's routes
# Each net's length on each layer is read from the router's segments and set against the sum of
# the Manhattan distances from its driver to its loads. The clock layer range does not hold under
# congestion, and runs on met3 are counted in the log.
set segment_file $::env(TOP_BUILD)/5_1_grt_segments.txt
write_global_route_segments $segment_file
set handle [open $segment_file r]
set lengths [dict create]
while {[gets $handle line] >= 0} {
  if {[llength $line] == 1 && $line ni {( )}} {
    set net_name $line
  } elseif {[llength $line] == 6 && [lindex $line 2] eq [lindex $line 5]} {
    lassign $line x0 y0 layer_name x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {[dict exists $lengths $net_name $layer_name]} {
      set length [expr {$length + [dict get $lengths $net_name $layer_name]}]
    }
    dict set lengths $net_name $layer_name $length
  }
}
close $handle
file delete $segment_file
set report [open $::env(TOP_BUILD)/reports/5_1_htree_routes.rpt w]
puts $report [format "%-28s %-16s %9s %9s" net layers "route um" "dist um"]
set off_layers 0
foreach net $tree_nets {
  set driver_point {}
  set load_points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set driver_point [list $x $y]
    } else {
      lappend load_points [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set driver_point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign $driver_point x0 y0
  set distance 0.0
  foreach point $load_points {
    lassign $point x y
    set distance [expr {$distance + (abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
  }
  set net_lengths {}
  if {[dict exists $lengths [$net getName]]} {
    set net_lengths [dict get $lengths [$net getName]]
  }
  set layers [lsort [dict keys $net_lengths]]
  # A tap net that ends on a partition or SRAM clock pin is a leaf to the router, which gives it
  # the signal layers. Such a stub is let through up to 50 um.
  set stub [expr {$distance < 50.0}]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      set stub 0
    }
  }
  foreach layer_name $layers {
    if {$layer_name ni {met4 met5} && !$stub} {
      incr off_layers
    }
  }
  puts $report [format "%-28s %-16s %9.1f %9.1f" [$net getName] [join $layers ,] \
    [tcl::mathop::+ 0.0 {*}[dict values $net_lengths]] $distance]
}
close $report
puts "global route: [llength $tree_nets] H-tree nets, $off_layers layers off met4 and met5, see 5_1_htree_routes.rpt"

# repair on the routes' parasitics
# The routes read far worse than the placement wires that the tree's repair saw (3,869 slew misses
# at first), because long nets detour around the partitions and SRAMs. With the routes as the
# parasitics source, every repeater sends the router over the whole grid again, and repair_design
# had not finished its first pass after 16 minutes. The routes' parasitics are therefore written
# out (one file a corner) and read back over placement estimates, so that the repairs see the
# routed wires of every net they do not touch, and placement wires for the nets they make. The
# incremental route starts first, so that the router records every net the repairs create. A
# second round sees the routes of the first round's repairs and of the moved cells, and repairs
# slew and capacitance on them too, since a second round without it left 369 slew misses.
set route_repair_rounds 2
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  set spef_base $::env(TOP_BUILD)/5_1_grt_routes_$round
  estimate_parasitics -global_routing -spef_file $spef_base.spef
  global_route -start_incremental
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner ${spef_base}_$corner.spef
  }
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -skip_pin_swap -skip_buffer_removal
  repair_timing -hold -hold_margin $route_hold_margin -skip_buffer_removal
  detailed_placement
  global_route -end_incremental -congestion_iterations $incremental_congestion_iterations -allow_congestion \
    -congestion_report_file $::env(TOP_BUILD)/reports/5_1_congestion_repair_$round.rpt
  estimate_parasitics -global_routing
  lassign [worst_slacks] setup hold
  puts [format "global route: repair round %d, setup %.3f ns, hold %.3f ns" $round $setup $hold]

  # repair antennas on the global routes
  # Diodes and layer changes go in while the routes can still move. The first repair comes ahead
  # of the last round, so that its slew repair sees the diodes' load and the detours of the nets
  # rerouted around them: at d3035e3 the repair came after both rounds, and the routed top had
  # 1,912 slew misses at ss, the worst of 4.96 ns beside a diode, against 746 in a run without
  # diodes. The last repair mends what the last round's new nets break.
  set antenna_nets [check_antennas -report_file $::env(TOP_BUILD)/reports/5_1_antennas_before_$round.rpt]
  puts "global route: round $round, $antenna_nets nets break the antenna rule before repair"
  repair_antennas $antenna_diode -iterations $route_antenna_iterations -ratio_margin $antenna_margin -allow_congestion
}
set antenna_nets [check_antennas -report_file $::env(TOP_BUILD)/reports/5_1_antennas.rpt]
puts "global route: $antenna_nets nets break the antenna rule after repair"

# report
estimate_parasitics -global_routing
report_stage_timing $::env(TOP_BUILD)/reports/5_1_grt_timing.rpt "after global route"

# gate detailed routing
# global_route stops with an error on overflow, so only timing is left to judge here.
# Keep the routed database and guides of a stopped run, so that its paths and wires can be read.
lassign [worst_slacks] setup hold
if {$setup < $route_setup_limit || $hold < $route_hold_limit} {
  write_guides $::env(TOP_BUILD)/5_1_grt_stopped.guide
  write_db $::env(TOP_BUILD)/5_1_grt_stopped.odb
  error [format "timing too far off for detailed routing (setup %.3f ns, hold %.3f ns)" $setup $hold]
}

global_connect
check_supply_pins
write_guides $::env(TOP_BUILD)/5_1_grt.guide
write_db $::env(TOP_BUILD)/5_1_grt.odb
