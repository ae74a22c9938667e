# Fulvetta-XBAR top: second repair round, on the ECO stage's own routed wires
#
# The ECO stage (eco.tcl) repairs on the wires of the detailed route and times the nets that it
# makes or changes on placement estimates. Its sign-off in run fulvetta_xbar_gfix4 found what those
# estimates missed: setup -0.0075 ns at ss on one endpoint, 4 register clock pins at 153 ps of slew
# at tt, 50 pins over the 0.5 ns slew limit at ss on nets that the ECO had made, and one H-tree net
# (htree_sram_0_lo_clk1_1_clk) that the ECO's antenna rounds left in two pieces while the router
# counted no violation. This stage extracts the ECO's database, repairs again on those wires, with
# limits below the sign-off's, routes the nets that it changes, and checks every net's connectivity
# on the written database in a session of its own (open_check.py), routing each open net again.
# The procedures below repeat those of eco.tcl, which keeps its own copies so that this stage can
# change without a rerun of the ECO stage.

set ::clock_tree_built 1
source $::env(TOP_DIR)/settings.tcl
source $::env(TOP_DIR)/route_settings.tcl
source $::env(TOP_DIR)/eco_settings.tcl

# settings of this round
# Clock pins: 150 ps at tt is the limit. Run fulvetta_xbar_gfix4's ECO sized up drivers whose loads
# saw more than 0.20 ns at ss on the extracted wires, and the sign-off still read 153 ps at tt on
# u_ordering_point/in_line[77]/CLK, whose clkbuf_8 (leaf_delay_93) it had left, so the limit here
# is lower.
set eco2_clock_slew_limit 0.17
# Signal nets whose loads see more slew than this at ss are split by a chain of buffers.
set eco2_split_slew 0.45
# Repair margins: these nets are timed on extracted wires, except those that this round changes.
# The slew margin is the ECO stage's (eco.tcl says why), so that this round does not take up the
# nets between 0.40 and 0.45 ns at ss that the ECO stage leaves on purpose.
set eco2_slew_margin 10
set eco2_cap_margin 20
set eco2_setup_margin 0.05
set eco2_hold_margin 0.05
# Rounds of the connectivity check and the reroute of open nets.
set eco2_open_rounds 3

set input_db $::env(TOP_BUILD)/5_2_eco.odb
set output_db $::env(TOP_BUILD)/5_2_eco2.odb

# extract the ECO's wires in a session of their own
set spef_base $::env(TOP_BUILD)/5_2_eco
exec env EXTRACT_DB=$input_db EXTRACT_SPEF=$spef_base \
  openroad -exit -no_init -threads $::env(THREADS) $::env(TOP_DIR)/../common/extract.tcl \
  > $::env(TOP_BUILD)/logs/5_2_eco2_extract.log 2>@1

# connectivity of a written database, in a session of its own
proc open_nets {db report} {
  exec env CHECK_DB=$db CHECK_REPORT=$report openroad -python -no_init -exit \
    $::env(TOP_DIR)/open_check.py > [file rootname $report].log 2>@1
  if {![file exists $report]} {
    error "eco2: the connectivity check wrote no report $report"
  }
  set names {}
  set summary 0
  set fh [open $report]
  while {[gets $fh line] >= 0} {
    if {[regexp {^open (\S+) } $line -> name]} {
      lappend names $name
    } elseif {[regexp {^open_check: (\d+) of (\d+) signal nets open$} $line -> count total]} {
      set summary 1
      if {$count != [llength $names]} {
        close $fh
        error "eco2: $report counts $count open nets and lists [llength $names]"
      }
    } else {
      close $fh
      error "eco2: unparsed line in $report: $line"
    }
  }
  close $fh
  if {!$summary} {
    error "eco2: $report has no summary line"
  }
  return $names
}
set input_opens [open_nets $input_db $::env(TOP_BUILD)/reports/5_2_eco2_open_input.rpt]
puts "eco2: [llength $input_opens] open nets in the ECO's database: [join $input_opens {, }]"

set stage_input $input_db
source $::env(TOP_DIR)/open.tcl
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $htree_layers

set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
puts "eco2: $guided nets carry global route guides"
if {$guided == 0} {
  error "the ECO's database carries no global route guides"
}
foreach corner {slow fast} {
  read_spef -corner $corner ${spef_base}_$corner.spef
}
est::set_parasitics_src placement
report_stage_timing $::env(TOP_BUILD)/reports/5_2_eco2_before.rpt "ECO routed, before the second round"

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
proc iterm_slew {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    return 0.0
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    return 0.0
  }
  return $slew
}
proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc point_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

global_route -start_incremental

# clock drivers with slow edges
# As in the ECO stage: a driver whose register loads see more than the limit at ss moves up one
# size, or, at full size, has the far half of its leaf moved to a copy of itself at their centroid,
# fed from its own input. The H-tree's cells keep their sizes.
set clock_sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set split_count 0
proc split_leaf {net driver} {
  global block split_count
  if {[string match htree_* [$driver getName]]} {
    return 0
  }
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
  set copy [odb::dbInst_create $block [$driver getMaster] eco2_clock_split_$split_count]
  set sum_x 0
  set sum_y 0
  foreach load $far {
    incr sum_x [lindex $load 0]
    incr sum_y [lindex $load 1]
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block eco2_clock_split_${split_count}_clk]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input
  [$copy findITerm X] connect $copy_net
  foreach load $far {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $copy_net
  }
  return 1
}
set split_nets [dict create]
for {set round 1} {$round <= 2} {incr round} {
  set resized 0
  set split 0
  set stuck {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set register_worst 0.0
    set worst_pin ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match *df* [[[$iterm getInst] getMaster] getName]]} {
        set slew [iterm_slew $iterm]
        if {$slew > $register_worst} {
          set register_worst $slew
          set worst_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    if {$register_worst <= $eco2_clock_slew_limit} {
      continue
    }
    set inst [$driver getInst]
    set size [lsearch $clock_sizes [[$inst getMaster] getName]]
    if {[string match htree_* [$inst getName]]} {
      lappend stuck [format "%s (%s, %.3f ns at %s)" [$inst getName] [[$inst getMaster] getName] $register_worst $worst_pin]
    } elseif {$size >= 0 && $size < [llength $clock_sizes] - 1} {
      replace_cell [get_cells [$inst getName]] [lindex $clock_sizes [expr {$size + 1}]]
      puts [format "eco2: clock driver %s sized up to %s, %.3f ns at ss at %s" [$inst getName] \
        [lindex $clock_sizes [expr {$size + 1}]] $register_worst $worst_pin]
      incr resized
    } elseif {$size == [llength $clock_sizes] - 1 && ![dict exists $split_nets [$net getName]]
              && [split_leaf $net $inst]} {
      dict set split_nets [$net getName] 1
      puts [format "eco2: leaf %s of %s split, %.3f ns at ss at %s" [$net getName] [$inst getName] $register_worst $worst_pin]
      incr split
    } else {
      lappend stuck [format "%s (%s, %.3f ns at %s)" [$inst getName] [[$inst getMaster] getName] $register_worst $worst_pin]
    }
  }
  puts "eco2: clock round $round, $resized drivers sized up, $split leaves split, [llength $stuck] over the limit left"
  foreach line $stuck {
    puts "eco2:   left: $line"
  }
  if {!$resized && !$split} {
    break
  }
}

# buffer long signal nets along the way to their farthest load
# As in the ECO stage: a chain of buffers at steps of at most eco_split_length from the driver to
# the farthest load, each load (diodes too) on the net of the nearest point of the chain. Here
# the nets that the ECO made are judged on their own routed wires.
set split_master [[ord::get_db] findMaster $eco_split_buffer]
set dbu [$block getDbUnitsPerMicron]
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL" || [llength [$net getBTerms]]
      || [$net isDoNotTouch]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [iterm_slew $iterm])}]
    }
  }
  if {$worst > $eco2_split_slew} {
    lappend long_nets [list $net $worst]
  }
}
set long_count 0
set long_buffers 0
foreach entry $long_nets {
  lassign $entry net worst
  set origin [iterm_point [$net getFirstOutput]]
  set loads {}
  set far_point $origin
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set point [iterm_point $iterm]
      lappend loads [list $point $iterm]
      if {[point_distance $origin $point] > [point_distance $origin $far_point]} {
        set far_point $point
      }
    }
  }
  set length [expr {[point_distance $origin $far_point] / double($dbu)}]
  set steps [expr {max(2, int(ceil($length / $eco_split_length)))}]
  set points [list $origin]
  for {set step 1} {$step < $steps} {incr step} {
    lappend points [list \
      [expr {[lindex $origin 0] + round(([lindex $far_point 0] - [lindex $origin 0]) * $step / double($steps))}] \
      [expr {[lindex $origin 1] + round(([lindex $far_point 1] - [lindex $origin 1]) * $step / double($steps))}]]
  }
  set groups [lrepeat [llength $points] {}]
  foreach load $loads {
    lassign $load point iterm
    set best 0
    for {set index 1} {$index < [llength $points]} {incr index} {
      if {[point_distance $point [lindex $points $index]] < [point_distance $point [lindex $points $best]]} {
        set best $index
      }
    }
    lset groups $best [concat [lindex $groups $best] [list $iterm]]
  }
  set last 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    if {[llength [lindex $groups $index]]} {
      set last $index
    }
  }
  if {$last == 0} {
    puts [format "eco2: %s (%.3f ns at ss, %.0f um to its farthest load) has every load nearest its driver, left" \
      [$net getName] $worst $length]
    continue
  }
  incr long_count
  set stage_net $net
  for {set index 1} {$index <= $last} {incr index} {
    incr long_buffers
    set buffer [odb::dbInst_create $block $split_master eco2_split_$long_buffers]
    $buffer setLocation {*}[lindex $points $index]
    $buffer setPlacementStatus PLACED
    set next_net [odb::dbNet_create $block eco2_split_${long_buffers}_net]
    [$buffer findITerm A] connect $stage_net
    [$buffer findITerm X] connect $next_net
    foreach iterm [lindex $groups $index] {
      $iterm disconnect
      $iterm connect $next_net
    }
    set stage_net $next_net
  }
  puts [format "eco2: %s (%.3f ns at ss, %.0f um to its farthest load) split by %d buffers, %d of %d loads behind them" \
    [$net getName] $worst $length $last [expr {[llength $loads] - [llength [lindex $groups 0]]}] [llength $loads]]
}
puts "eco2: $long_count long signal nets split by $long_buffers buffers"

# repair the rest on the extracted wires
repair_design -slew_margin $eco2_slew_margin -cap_margin $eco2_cap_margin
repair_timing -setup -setup_margin $eco2_setup_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $eco2_hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# legalize only what the repairs made or resized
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

# take the wires off every net whose pins changed or moved, and off each open net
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
foreach name $input_opens {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco2: open net $name is not in the database"
  }
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  if {[$net getNonDefaultRule] ne "NULL"} {
    puts "eco2: H-tree net $name routed again with its rule"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco2: [dict size $touched] nets rerouted around $changed_cells new, resized or moved cells"
global_route -end_incremental -congestion_report_file $::env(TOP_BUILD)/reports/5_2_eco2_congestion.rpt

# route the changed nets, with the ECO stage's antenna rounds
set route_args [list -output_drc $::env(TOP_BUILD)/reports/5_2_eco2_drc.rpt \
  -droute_end_iter $route_end_iteration -verbose 1]
detailed_route {*}$route_args
set round 0
while {[check_antennas] > 0 && $round < $eco_antenna_rounds} {
  incr round
  puts "eco2: antenna round $round"
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  detailed_route {*}$route_args
}

# check the written database: the router's checker against H-tree wires, and connectivity
# Each signal net that meets an H-tree wire, and each open net, is routed again, for at most
# eco_check_rounds and eco2_open_rounds rounds; what is left is listed and the sign-off judges it.
set htree_names [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set htree_names [$net getName] 1
  }
}
proc htree_conflicts {check_db report} {
  global htree_names block
  exec env CHECK_DB=$check_db CHECK_REPORT=$report openroad -exit -no_init -threads $::env(THREADS) \
    $::env(TOP_DIR)/route_check.tcl > [file rootname $report].log 2>@1
  if {![file exists $report]} {
    error "eco2: the check wrote no report $report"
  }
  set conflicts {}
  set srcs {}
  set fh [open $report]
  while {[gets $fh line] >= 0} {
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      set srcs {}
    } elseif {[regexp {^\s+srcs:(.*)$} $line -> names]} {
      set srcs [regexp -all -inline {\S+} $names]
    } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                 $line -> x1 y1 x2 y2 layer]} {
      set htree {}
      set others {}
      foreach src $srcs {
        if {![string match net:* $src]} {
          continue
        }
        set name [string range $src 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
          close $fh
          error "eco2: net $name of $report is not in the database"
        }
        if {[dict exists $htree_names [$net getName]]} {
          lappend htree $net
        } else {
          lappend others $net
        }
      }
      if {[llength $htree] && [llength $others]} {
        lappend conflicts [list $type $layer $x1 $y1 $htree $others]
      }
    } elseif {[string trim $line] ne ""} {
      close $fh
      error "eco2: unparsed line in $report: $line"
    }
  }
  close $fh
  return $conflicts
}
set check_round 0
set rounds [expr {max($eco_check_rounds, $eco2_open_rounds)}]
while {1} {
  set check_db $::env(TOP_BUILD)/5_2_eco2_check.odb
  write_db $check_db
  set conflicts [htree_conflicts $check_db $::env(TOP_BUILD)/reports/5_2_eco2_check_$check_round.rpt]
  set opens [open_nets $check_db $::env(TOP_BUILD)/reports/5_2_eco2_open_$check_round.rpt]
  file delete $check_db
  puts "eco2: check $check_round, [llength $conflicts] violations between H-tree wires and other nets, [llength $opens] open nets"
  foreach conflict $conflicts {
    lassign $conflict type layer x y htree others
    set names {}
    foreach net [concat $htree $others] {
      lappend names [$net getName]
    }
    puts "eco2:   $type on $layer at ($x, $y) um: [join $names {, }]"
  }
  foreach name $opens {
    puts "eco2:   open: $name"
  }
  if {([llength $conflicts] == 0 && [llength $opens] == 0) || $check_round >= $rounds} {
    break
  }
  incr check_round
  set rerouted [dict create]
  foreach conflict $conflicts {
    foreach net [lindex $conflict 5] {
      dict set rerouted [$net getName] $net
    }
  }
  foreach name $opens {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco2: open net $name is not in the database"
    }
    dict set rerouted [$net getName] $net
  }
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco2: check round $check_round, [dict size $rerouted] nets routed again"
  detailed_route {*}$route_args
  if {[check_antennas] > 0} {
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
    detailed_route {*}$route_args
  }
}
set antenna_nets [check_antennas -report_file $::env(TOP_BUILD)/reports/5_2_eco2_antennas.rpt]
set drc_count [drt::detailed_route_num_drvs]
puts "eco2: $antenna_nets nets break the antenna rule, $drc_count routing violations, [llength $opens] open nets left"

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] signal nets have no wires after the second round's route, the first [lindex $unrouted 0]"
}

global_connect
check_supply_pins
write_db $output_db
