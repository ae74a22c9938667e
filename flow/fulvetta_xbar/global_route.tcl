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

# hold the H-tree's cells in place
# The legalisation in each repair round below moved PLACED H-tree buffers, and the incremental
# route then routed their nets again on met1 to met3 (runs/closure_htree_layers.rst). Cells
# FIRM (FIXED in DEF) keep their places, so that the first route's H-tree guides can be put back.
# The cells that the H-tree drives, the roots of the register trees below the taps among them,
# are held too, since a moved load pin changes its net as a moved driver does. The antenna repair
# sets the cells whose gates it protects back to PLACED once it has placed its diodes (in run
# fulvetta_xbar_gfix 32 H-tree nets had moved pins at the end of the stage), so the cells are held
# again after each repair. A FIRM cell keeps its place but not its orientation: in a scratch
# build of the tree at c2c90c5, htree_trunk_1 went from R180 back to MX in this
# stage, which moved its input pin by 8.7 um, so each held cell also gets its first orientation
# and place back, and the cells are held once more ahead of the guides.
set htree_orients [dict create]
proc fix_htree_cells {} {
  global tree_nets htree_orients
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match htree_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  foreach net $tree_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $::antenna_diode} {
        lappend cells $inst
      }
    }
  }
  set fixed 0
  foreach inst $cells {
    set name [$inst getName]
    set placement [list [$inst getOrient] {*}[$inst getLocation]]
    if {![dict exists $htree_orients $name]} {
      dict set htree_orients $name $placement
    } elseif {$placement ne [dict get $htree_orients $name]} {
      # setOrient keeps the origin and moves the cell's box, so the location is set after it.
      lassign [dict get $htree_orients $name] orient x y
      $inst setOrient $orient
      $inst setLocation $x $y
      incr fixed
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
  return $fixed
}
set fixed_cells [fix_htree_cells]
puts "global route: $fixed_cells H-tree cells and H-tree loads fixed"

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
# the Manhattan distances from its driver to its loads. The report is written after the first
# route and again once the first route's H-tree segments are put back, ahead of the guides.
# Returns the segment lines of each H-tree net and the length of its wire off met4 and met5.
proc report_htree_routes {report_path} {
  global tree_nets
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set segment_file $::env(TOP_BUILD)/5_1_grt_segments.txt
  write_global_route_segments $segment_file
  set handle [open $segment_file r]
  set lengths [dict create]
  set segments [dict create]
  while {[gets $handle line] >= 0} {
    if {[llength $line] == 1 && $line ni {( )}} {
      set net_name $line
      dict set segments $net_name {}
    } elseif {[llength $line] == 6} {
      dict lappend segments $net_name $line
      if {[lindex $line 2] eq [lindex $line 5]} {
        lassign $line x0 y0 layer_name x1 y1
        set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
        if {[dict exists $lengths $net_name $layer_name]} {
          set length [expr {$length + [dict get $lengths $net_name $layer_name]}]
        }
        dict set lengths $net_name $layer_name $length
      }
    } elseif {$line ni {( )}} {
      close $handle
      error "unknown line in the router's segments: $line"
    }
  }
  close $handle
  file delete $segment_file
  set report [open $report_path w]
  puts $report [format "%-28s %-16s %9s %9s %9s" net layers "route um" "off um" "dist um"]
  set off_length 0.0
  set off_nets 0
  set layer_sums [dict create]
  set tree_segments [dict create]
  foreach net $tree_nets {
    set net_name [$net getName]
    if {![dict exists $segments $net_name]} {
      close $report
      error "the router has no route for the H-tree net $net_name"
    }
    dict set tree_segments $net_name [dict get $segments $net_name]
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
    if {[dict exists $lengths $net_name]} {
      set net_lengths [dict get $lengths $net_name]
    }
    set net_off 0.0
    dict for {layer_name length} $net_lengths {
      if {![dict exists $layer_sums $layer_name]} {
        dict set layer_sums $layer_name 0.0
      }
      dict set layer_sums $layer_name [expr {[dict get $layer_sums $layer_name] + $length}]
      if {$layer_name ni {met4 met5}} {
        set net_off [expr {$net_off + $length}]
      }
    }
    if {$net_off > 0.0} {
      incr off_nets
    }
    set off_length [expr {$off_length + $net_off}]
    puts $report [format "%-28s %-16s %9.1f %9.1f %9.1f" $net_name [join [lsort [dict keys $net_lengths]] ,] \
      [tcl::mathop::+ 0.0 {*}[dict values $net_lengths]] $net_off $distance]
  }
  set sums {}
  foreach layer_name [lsort [dict keys $layer_sums]] {
    lappend sums [format "%s %.0f um" $layer_name [dict get $layer_sums $layer_name]]
  }
  puts $report "total: [join $sums {, }]; $off_nets nets with [format %.0f $off_length] um off met4 and met5"
  close $report
  puts "global route: [llength $tree_nets] H-tree nets, [join $sums {, }]; $off_nets nets with\
    [format %.0f $off_length] um off met4 and met5, see [file tail $report_path]"
  return $tree_segments
}

# Return each H-tree net's pins, with their places, so that a net whose pins the repairs changed
# is known.
proc htree_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $x $y]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

set first_segments [report_htree_routes $::env(TOP_BUILD)/reports/5_1_htree_routes.rpt]
set first_pins [dict create]
foreach net $tree_nets {
  dict set first_pins [$net getName] [htree_pins $net]
}
write_guides $::env(TOP_BUILD)/5_1_grt_first.guide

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
  puts "global route: round $round, [fix_htree_cells] H-tree cells and loads held again or turned back after the antenna repair"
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

# Read a guide file into a dictionary of each net's guide lines.
proc read_guide_file {path} {
  set guides [dict create]
  set handle [open $path r]
  set net_name ""
  while {[gets $handle line] >= 0} {
    if {$line eq "("} {
      continue
    } elseif {$line eq ")"} {
      set net_name ""
    } elseif {$net_name eq "" && [llength $line] == 1} {
      set net_name $line
      dict set guides $net_name {}
    } elseif {$net_name ne "" && [llength $line] == 5} {
      dict lappend guides $net_name $line
    } else {
      close $handle
      error "unknown line in the guides $path: $line"
    }
  }
  close $handle
  return $guides
}

# put back the first route's H-tree guides
# The incremental routes of the repair rounds route an H-tree net again whenever its pins move or
# the repairs touch it, and then without the clock layer range: in run fulvetta_xbar_tree2 they
# took H-tree guides from met4 and met5 onto met1 to met3 (runs/closure_htree_layers.rst). The
# router's own read_global_route_segments cannot put back a few nets, since it replaces every
# net's route with those that it reads. So the guides are written after the first route and
# again now, and each H-tree net whose pins kept their places gets its first guides back in the
# file that the detailed route reads; a net with a new pin (a diode) keeps its new guides and is
# listed. The log gives the H-tree's guide length on each layer, summed over guide boxes along
# their long side, ahead of the detailed route.
puts "global route: [fix_htree_cells] H-tree cells and loads held again or turned back ahead of the guides"
check_placement -verbose
write_guides $::env(TOP_BUILD)/5_1_grt_repaired.guide
set first_guides [read_guide_file $::env(TOP_BUILD)/5_1_grt_first.guide]
set repaired_guides [read_guide_file $::env(TOP_BUILD)/5_1_grt_repaired.guide]
set restored 0
set with_diodes 0
set changed {}
set window [expr {2 * round($htree_gcell * $dbu)}]
foreach net $tree_nets {
  set net_name [$net getName]
  if {![dict exists $first_guides $net_name] || ![dict exists $repaired_guides $net_name]} {
    error "the H-tree net $net_name has no guides"
  }
  set first [dict get $first_pins $net_name]
  set now [htree_pins $net]
  if {$first eq $now} {
    dict set repaired_guides $net_name [dict get $first_guides $net_name]
    incr restored
    continue
  }
  # A net whose first pins all stand and whose new pins are all diodes, which the antenna repair
  # puts beside the gates that it protects, keeps its first guides and gains the repaired guide
  # boxes within two G-cells of each diode, which join the diode to them.
  set added {}
  set kept 1
  foreach pin $first {
    if {$pin ni $now} {
      set kept 0
    }
  }
  foreach pin $now {
    if {$pin ni $first} {
      set inst [$block findInst [lindex $pin 0]]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $antenna_diode} {
        set kept 0
      }
      lappend added $pin
    }
  }
  if {!$kept} {
    lappend changed $net_name
    continue
  }
  set guides [dict get $first_guides $net_name]
  foreach guide [dict get $repaired_guides $net_name] {
    lassign $guide x0 y0 x1 y1
    foreach pin $added {
      lassign $pin inst_name mterm_name x y
      if {$x0 <= $x + $window && $x1 >= $x - $window && $y0 <= $y + $window && $y1 >= $y - $window} {
        if {$guide ni $guides} {
          lappend guides $guide
        }
        break
      }
    }
  }
  dict set repaired_guides $net_name $guides
  incr with_diodes
}
set layer_sums [dict create]
foreach net $tree_nets {
  foreach guide [dict get $repaired_guides [$net getName]] {
    lassign $guide x0 y0 x1 y1 layer_name
    set dx [expr {abs($x1 - $x0)}]
    set dy [expr {abs($y1 - $y0)}]
    if {![dict exists $layer_sums $layer_name]} {
      dict set layer_sums $layer_name 0.0
    }
    dict set layer_sums $layer_name [expr {[dict get $layer_sums $layer_name] + (max($dx, $dy) - min($dx, $dy)) / double($dbu)}]
  }
}
set sums {}
foreach layer_name [lsort [dict keys $layer_sums]] {
  lappend sums [format "%s %.0f um" $layer_name [dict get $layer_sums $layer_name]]
}
puts "global route: first route's guides put back on $restored H-tree nets, and with the guides\
  to their new diodes on $with_diodes more; other pins changed on [llength $changed] nets: [lrange $changed 0 19]"
puts "global route: H-tree guides [join $sums {, }]"
set handle [open $::env(TOP_BUILD)/5_1_grt.guide w]
dict for {net_name guides} $repaired_guides {
  puts $handle $net_name
  puts $handle "("
  foreach guide $guides {
    puts $handle $guide
  }
  puts $handle ")"
}
close $handle

global_connect
check_supply_pins
write_db $::env(TOP_BUILD)/5_1_grt.odb
