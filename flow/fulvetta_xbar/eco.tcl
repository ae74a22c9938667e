# Fulvetta-XBAR top repair on the routed wires

set ::clock_tree_built 1
source $::env(TOP_DIR)/settings.tcl
source $::env(TOP_DIR)/route_settings.tcl
source $::env(TOP_DIR)/eco_settings.tcl

# extract the routed wires in a session of their own
set spef_base $::env(TOP_BUILD)/5_2_route
exec env EXTRACT_DB=$::env(TOP_BUILD)/5_2_route.odb EXTRACT_SPEF=$spef_base \
  openroad -exit -no_init -threads $::env(THREADS) $::env(TOP_DIR)/../common/extract.tcl \
  > $::env(TOP_BUILD)/logs/5_2_eco_extract.log 2>@1

set stage_input $::env(TOP_BUILD)/5_2_route.odb
source $::env(TOP_DIR)/open.tcl
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $htree_layers

# The detailed router routes a net without wires along its guides, which the global route stage
# left in the database. Without them it routes the whole top again, so the stage stops.
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
puts "eco: $guided nets carry global route guides"
if {$guided == 0} {
  error "the routed database carries no global route guides"
}
# The repairs estimate the nets that they make or change from placement. Without a source the
# resizer timed them with wire load models, that is with no wire at all (EST-0027 in run
# fulvetta_xbar_eco). The source is set without an estimate, so the extracted parasitics stay on
# every other net; estimate_parasitics -placement before the SPEF made the resizer stop on the
# nets that the clock steps below change (EST-0104, inconsistent parasitics state). On a copy
# of the routed top this way gave the same slacks before repair as the SPEF alone.
foreach corner {slow fast} {
  read_spef -corner $corner ${spef_base}_$corner.spef
}
est::set_parasitics_src placement
report_stage_timing $::env(TOP_BUILD)/reports/5_2_eco_before.rpt "routed, before repair"

# note every instance and the pins of every net as they stand
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# repair slew, capacitance, setup and hold on the extracted wires
# Nets that the repairs make or change get placement estimates until they are routed again.
# Buffer removal, gate cloning and pin swaps are left out, since they change the pins of nets
# whose cells stay as they are.
set eco_slew_margin 20
set eco_cap_margin 20
set eco_hold_margin 0.05
global_route -start_incremental

# size up clock drivers with slow edges
# Leaf chains end on a clkbuf_2, and some tree buffers drive long leaf wires, which left 131
# register clock pins over 150 ps of slew at tt on the routed wires. A driver whose loads see more
# than the limit below at ss moves up one size, or has its leaf split at full size, twice at most.
set clock_sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Split a leaf whose driver is at full size: the sinks of the far half of its box get a copy of
# the driver at their centroid, fed from the driver's own input. The H-tree above the taps is
# left whole. A clkbuf_16 that drove 21
# registers over a detoured leaf wire gave them up to 0.89 ns of slew at ss.
set split_count 0
proc split_leaf {net driver} {
  global block split_count
  if {[string match htree_* [$driver getName]]} {
    return 0
  }
  # A copy fed from an H-tree net would change that net's pins and have it routed again.
  set input [[$driver findITerm A] getNet]
  if {$input eq "NULL" || [$input getNonDefaultRule] ne "NULL"} {
    return 0
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $x $y $iterm]
  }
  if {[llength $loads] < 4} {
    return 0
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  lassign [$driver getLocation] driver_x driver_y
  set driver_side [expr {$index == 0 ? $driver_x : $driver_y}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set median [lindex [lindex $high 0] $index]
  set far [expr {$driver_side < $median ? $high : $low}]
  incr split_count
  set copy [odb::dbInst_create $block [$driver getMaster] eco_clock_split_$split_count]
  set sum_x 0
  set sum_y 0
  foreach load $far {
    incr sum_x [lindex $load 0]
    incr sum_y [lindex $load 1]
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block eco_clock_split_${split_count}_clk]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm X] connect $copy_net
  foreach load $far {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $copy_net
  }
  return 1
}

# A split net keeps its old parasitics until it is routed again, so it is split once only.
set split_nets [dict create]
for {set round 1} {$round <= 2} {incr round} {
  set resized 0
  set split 0
  set stuck 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set worst 0.0
    set register_worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} {
          set slew [get_property $pin slew_max]
          set worst [expr {max($worst, $slew)}]
          if {[string match *df* [[[$iterm getInst] getMaster] getName]]} {
            set register_worst [expr {max($register_worst, $slew)}]
          }
        }
      }
    }
    if {$worst <= $eco_clock_slew_limit} {
      continue
    }
    set inst [$driver getInst]
    # The H-tree's buffers and delay cells are balanced against each other and keep their sizes.
    if {[string match htree_* [$inst getName]]} {
      incr stuck
      continue
    }
    set size [lsearch $clock_sizes [[$inst getMaster] getName]]
    if {$size >= 0 && $size < [llength $clock_sizes] - 1} {
      replace_cell [get_cells [$inst getName]] [lindex $clock_sizes [expr {$size + 1}]]
      incr resized
    } elseif {$size == [llength $clock_sizes] - 1 && $register_worst > $eco_clock_slew_limit
              && ![dict exists $split_nets [$net getName]] && [split_leaf $net $inst]} {
      dict set split_nets [$net getName] 1
      incr split
    } else {
      incr stuck
    }
  }
  puts "eco: clock round $round, $resized drivers sized up, $split leaves split, $stuck over the limit left"
  if {!$resized && !$split} {
    break
  }
}

# delay registers that capture setup misses (useful skew)
# A register that captures a setup miss gets a clkbuf_2 of its own (one for the misses of each
# leaf, at their centroid) where that keeps its clock no later than the top's latest register,
# every path that it launches keeps the setup margin, and every path that it captures keeps the
# hold margin, after the buffer's delay. The delay is estimated as in the tree stage, at ss, and at
# ff as eco_skew_fast_ratio of it. On the global routes of run fulvetta_xbar_eco the worst miss,
# 30 levels from the configuration's slot table to the ordering point's snoop address, came from
# registers whose mean clock arrivals lie together (4.708 and 4.779 ns, late); the 0.38 ns between
# the launch and the early capture clock in its report is the 5% derate on the clock paths below
# their common point. Most such registers are refused by the first condition there.
proc pin_slack {pin_name min_max} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    return 1e9
  }
  set slack [get_property $pin [expr {$min_max eq "max" ? "slack_max" : "slack_min"}]]
  if {![string is double -strict $slack]} {
    return 1e9
  }
  return $slack
}
proc clock_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set found ""
  if {$pin eq "NULL" || $pin eq ""} {
    return $found
  }
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set time [sta::time_sta_ui [[$paths next] arrival]]
      if {$found eq "" || $time > $found} {
        set found $time
      }
    }
  }
  return $found
}
sta::worst_slack_cmd max
set latest 0.0
foreach inst [$block getInsts] {
  if {[string match $scan_flop_pattern [[$inst getMaster] getName]]} {
    set time [clock_arrival [$inst findITerm CLK]]
    if {$time ne ""} {
      set latest [expr {max($latest, $time)}]
    }
  }
}
# The registers that capture the misses are gathered by leaf, and each passes or fails the
# checks on its own, so that the buffer delays only them and not the rest of their leaf.
set candidates [dict create]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $eco_skew_slack] {
  # The database escapes the brackets of register names, so the instance is found by object.
  set inst [sta::sta_to_db_inst [[$path_end pin] instance]]
  if {$inst eq "NULL" || ![string match $scan_flop_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  # Registers on an H-tree net are left, so that the H-tree keeps its pins and wires.
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] eq "NULL"} {
    dict lappend candidates [$net getName] $clock_pin
  }
}
set skew_count 0
set skew_refused 0
set skew_registers 0
dict for {leaf_name clock_pins} $candidates {
  set net [$block findNet $leaf_name]
  set sinks {}
  foreach iterm [lsort -unique $clock_pins] {
    set inst [$iterm getInst]
    set time [clock_arrival $iterm]
    set launch_slack 1e9
    set hold_slack 1e9
    foreach other [$inst getITerms] {
      set name "[$inst getName]/[[$other getMTerm] getName]"
      if {[$other getSigType] in {POWER GROUND} || [[$other getMTerm] getName] eq "CLK" || [$other getNet] eq "NULL"} {
        continue
      }
      if {[$other isOutputSignal]} {
        set launch_slack [expr {min($launch_slack, [pin_slack $name max])}]
      } else {
        set hold_slack [expr {min($hold_slack, [pin_slack $name min])}]
      }
    }
    lappend sinks [list $iterm $time $launch_slack $hold_slack]
  }
  # Each register that fails a check is let go, and the delay is estimated again for the rest.
  while {[llength $sinks]} {
    set delay [expr {$leaf_driver_delay + $leaf_driver_load_delay * [llength $sinks]}]
    set fast_delay [expr {$eco_skew_fast_ratio * $delay}]
    set kept {}
    foreach sink $sinks {
      lassign $sink iterm time launch_slack hold_slack
      if {$time eq "" || $time + $delay > $latest || $launch_slack < $delay + $eco_skew_setup_margin
          || $hold_slack < $fast_delay + $eco_skew_hold_margin} {
        puts [format "eco: %s refused: arrival %s + %.3f ns against %.3f, launch slack %.3f, hold slack %.3f ns" \
          [[$iterm getInst] getName] $time $delay $latest $launch_slack $hold_slack]
        incr skew_refused
      } else {
        lappend kept $sink
      }
    }
    if {[llength $kept] == [llength $sinks]} {
      break
    }
    set sinks $kept
  }
  if {![llength $sinks]} {
    continue
  }
  set x_sum 0
  set y_sum 0
  foreach sink $sinks {
    lassign [[[lindex $sink 0] getInst] getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  incr skew_count
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $eco_skew_cell] eco_skew_$skew_count]
  $cell setLocation [expr {$x_sum / [llength $sinks]}] [expr {$y_sum / [llength $sinks]}]
  $cell setPlacementStatus PLACED
  set skew_net [odb::dbNet_create $block eco_skew_${skew_count}_clk]
  $skew_net setSigType CLOCK
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $skew_net
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $skew_net
  }
  incr skew_registers [llength $sinks]
  puts [format "eco: %d registers of leaf %s delayed by about %.3f ns" [llength $sinks] $leaf_name $delay]
}
puts "eco: $skew_registers registers under $skew_count new clock buffers, $skew_refused refused"

# repair the rest
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# legalize only what the repairs made or resized
# Every other cell is locked, so that the routed wires around it stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# take the wires off every net whose pins changed or moved
set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $touched $name]
      && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
# An H-tree net that the repairs touched anyway is routed again as a plain net, and named.
dict for {name net} $touched {
  if {[$net getNonDefaultRule] ne "NULL"} {
    puts "eco: H-tree net $name routed again without its rule"
    $net setNonDefaultRule NULL
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted around $changed_cells new, resized or moved cells"
global_route -end_incremental -congestion_report_file $::env(TOP_BUILD)/reports/5_2_eco_congestion.rpt

# give the H-tree's rule a layer rule on li1
# The router writes every net back, those that it kept as well, and writes the H-tree nets' pin
# connections on li1 with their rule's layer rule there, which the rule from the global route
# stage lacks: on a copy of the routed top, an incremental route of one plain net stopped on a
# segmentation fault in odb::dbWireEncoder::newPath, as the stage did in run fulvetta_xbar_eco,
# and ended clean with a li1 layer rule of the layer's own width and spacing.
set tech [ord::get_db_tech]
foreach rule [$block getNonDefaultRules] {
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$rule getLayerRule $layer] eq "NULL"} {
      set layer_rule [odb::dbTechLayerRule_create $rule $layer]
      $layer_rule setWidth [$layer getWidth]
      $layer_rule setSpacing [$layer getSpacing]
      puts "eco: rule [$rule getName] gets a layer rule on [$layer getName]"
    }
  }
}

# route the changed nets
set route_args [list -output_drc $::env(TOP_BUILD)/reports/5_2_eco_drc.rpt \
  -droute_end_iter $route_end_iteration -verbose 1]
detailed_route {*}$route_args
set round 0
while {[check_antennas] > 0 && $round < $eco_antenna_rounds} {
  incr round
  puts "eco: antenna round $round"
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  detailed_route {*}$route_args
}
set antenna_nets [check_antennas -report_file $::env(TOP_BUILD)/reports/5_2_eco_antennas.rpt]
set drc_count [drt::detailed_route_num_drvs]
puts "eco: $antenna_nets nets break the antenna rule, $drc_count routing violations left"

# every connected signal net has wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] signal nets have no wires after the ECO route, the first [lindex $unrouted 0]"
}

global_connect
check_supply_pins
write_db $::env(TOP_BUILD)/5_2_eco.odb
