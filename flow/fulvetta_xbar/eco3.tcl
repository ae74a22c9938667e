# Fulvetta-XBAR top: third repair round, repeaters along the routed wires of the nets with slow edges
#
# The second round (eco2.tcl) split a long net by a chain of buffers on the straight line from its
# driver to its farthest load. The sign-off of run fulvetta_xbar_r2a still found 11 pins over the
# 0.5 ns slew limit at ss, on three nets, each routed round a macro or far off its straight line:
#   - eco2_split_8_net, 0.560 ns at u_tagram1_lo/place25360/A and its 7 diodes: the chain point
#     fell inside SRAM u_tagram1_lo and the buffer was legalized to the macro's south edge, while
#     its load stood at the north edge; the wire ran 908 um round the macro's west side, 453 um of
#     it on met1.
#   - eco_split_90_net, 0.502 ns at eco2_split_12/A: the same at the same macro's east side.
#   - htree_reg_south_0_clk, 0.513 ns at htree_delay_1/A: the H-tree path from the south-west hub
#     to the south corridor's register tap, one clkbuf_16 driving 1,580 um of wire, 44% longer
#     than its straight path, where the router took the met4 tracks beside the hub's column.
# This stage extracts the second round's database, finds every pin above eco3_slew at ss, and
# puts repeaters on its net at equal steps along the net's own routed wire (route_points.py, in
# a session of its own), each moved off any macro along that wire, so that each repeater stands
# where the wire already goes. Each load goes to the nearest repeater. An H-tree net's repeaters
# are H-tree buffers, their nets keep the H-tree's routing rule, and each takes one of the tree
# stage's fine delay cells out of its tap's path, so that the tap stays near its balanced time.
# A net shorter than a step gets a larger driver instead. It then routes the changed
# nets and checks the written database as the second round does. The procedures below repeat
# those of eco2.tcl, which keeps its own copies so that this stage can change without a rerun of
# the earlier rounds.

set ::clock_tree_built 1
source $::env(TOP_DIR)/settings.tcl
source $::env(TOP_DIR)/route_settings.tcl
source $::env(TOP_DIR)/eco_settings.tcl

# settings of this round
# A pin above this slew at ss on the stage's own extraction gets its net repeated: the sign-off's
# 0.5 ns less 10%, as the second round's split.
set eco3_slew 0.45
# Longest step along the routed wire between repeaters of a signal net. In run fulvetta_xbar_r2a
# nets of about 450 um of route with one buf_8 stayed below 0.45 ns at ss.
set eco3_step 300.0
# Longest step for an H-tree net: the H-tree's repeaters stand at most htree_segment apart on
# the planned path, and the path that failed ran 1,580 um on its route.
set eco3_clock_step 800.0
# Rounds of the connectivity check and the reroute of open nets.
set eco3_open_rounds 3

set input_db $::env(TOP_BUILD)/5_2_eco2.odb
set output_db $::env(TOP_BUILD)/5_2_eco3.odb

# extract the second round's wires in a session of their own
set spef_base $::env(TOP_BUILD)/5_2_eco2
exec env EXTRACT_DB=$input_db EXTRACT_SPEF=$spef_base \
  openroad -exit -no_init -threads $::env(THREADS) $::env(TOP_DIR)/../common/extract.tcl \
  > $::env(TOP_BUILD)/logs/5_2_eco3_extract.log 2>@1

# connectivity of a written database, in a session of its own
proc open_nets {db report} {
  exec env CHECK_DB=$db CHECK_REPORT=$report openroad -python -no_init -exit \
    $::env(TOP_DIR)/open_check.py > [file rootname $report].log 2>@1
  if {![file exists $report]} {
    error "eco3: the connectivity check wrote no report $report"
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
        error "eco3: $report counts $count open nets and lists [llength $names]"
      }
    } else {
      close $fh
      error "eco3: unparsed line in $report: $line"
    }
  }
  close $fh
  if {!$summary} {
    error "eco3: $report has no summary line"
  }
  return $names
}
set input_opens [open_nets $input_db $::env(TOP_BUILD)/reports/5_2_eco3_open_input.rpt]
puts "eco3: [llength $input_opens] open nets in the second round's database: [join $input_opens {, }]"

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
puts "eco3: $guided nets carry global route guides"
if {$guided == 0} {
  error "the second round's database carries no global route guides"
}
foreach corner {slow fast} {
  read_spef -corner $corner ${spef_base}_$corner.spef
}
est::set_parasitics_src placement
report_stage_timing $::env(TOP_BUILD)/reports/5_2_eco3_before.rpt "second round routed, before the third"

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
set dbu [$block getDbUnitsPerMicron]

# nets with slow edges
# Every net with an input pin above eco3_slew at ss, except a port's net (its port buffer stays
# as placed) and a constant's net, each of which is listed and left to the sign-off.
set slow_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set worst 0.0
  set worst_pin ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [iterm_slew $iterm]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$worst <= $eco3_slew} {
    continue
  }
  if {[llength [$net getBTerms]] || [[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
    puts [format "eco3: %s (%.3f ns at ss at %s) drives a port or is a constant, left" [$net getName] $worst $worst_pin]
    continue
  }
  lappend slow_nets [list $net $worst $worst_pin]
}
puts "eco3: [llength $slow_nets] nets with a pin above $eco3_slew ns at ss"

# repeater points along each net's routed wire, from the second round's database as written
set request $::env(TOP_BUILD)/reports/5_2_eco3_points_request.txt
set points_report $::env(TOP_BUILD)/reports/5_2_eco3_points.rpt
set fh [open $request w]
foreach entry $slow_nets {
  set net [lindex $entry 0]
  puts $fh "[$net getName] [expr {[$net getNonDefaultRule] ne "NULL" ? $eco3_clock_step : $eco3_step}]"
}
close $fh
file delete $points_report
if {[llength $slow_nets]} {
  exec env CHECK_DB=$input_db POINTS_REQUEST=$request POINTS_REPORT=$points_report \
    openroad -python -no_init -exit $::env(TOP_DIR)/route_points.py \
    > [file rootname $points_report].log 2>@1
  if {![file exists $points_report]} {
    error "eco3: route_points.py wrote no report $points_report"
  }
}
set net_points [dict create]
if {[llength $slow_nets]} {
  set summary 0
  set fh [open $points_report]
  while {[gets $fh line] >= 0} {
    if {[regexp {^points (\S+) ([0-9.]+) (\S+) (\d+) ([-0-9 ]+)$} $line -> name length far count coordinates]} {
      set coordinates [regexp -all -inline {\S+} $coordinates]
      if {[llength $coordinates] != 2 * $count} {
        close $fh
        error "eco3: $points_report gives $count points and [llength $coordinates] coordinates for $name"
      }
      set points {}
      foreach {x y} $coordinates {
        lappend points [list $x $y]
      }
      dict set net_points $name [list $length $far $points]
    } elseif {[regexp {^route_points: (\d+) nets$} $line -> count]} {
      set summary 1
      if {$count != [dict size $net_points]} {
        close $fh
        error "eco3: $points_report counts $count nets and lists [dict size $net_points]"
      }
    } else {
      close $fh
      error "eco3: unparsed line in $points_report: $line"
    }
  }
  close $fh
  if {!$summary} {
    error "eco3: $points_report has no summary line"
  }
}

# a chain of repeaters through the points, each load on the net of the nearest point
set signal_master [[ord::get_db] findMaster $eco_split_buffer]
set clock_master [[ord::get_db] findMaster $htree_buffer]
set repeated 0
set repeaters 0
set resized 0
# the next larger drive of a cell's family in the library, or ""
proc larger_master {master_name} {
  if {![regexp {^(.*)_(\d+)$} $master_name -> base size]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^[string map {. \\.} $base]_(\\d+)\$" [$master getName] -> other]
          && $other > $size && ($best eq "" || $other < $best_size)} {
        set best [$master getName]
        set best_size $other
      }
    }
  }
  return $best
}
foreach entry $slow_nets {
  lassign $entry net worst worst_pin
  set name [$net getName]
  if {![dict exists $net_points $name]} {
    error "eco3: no repeater points for $name"
  }
  lassign [dict get $net_points $name] length far points
  set rule [$net getNonDefaultRule]
  # A net shorter than a step is slow at its driver, not on its wire: in the scratch run of this
  # stage on run fulvetta_xbar_r2a's database, u_target_port1/_0674_ had 24 um of route and
  # 0.484 ns at ss, from an a21oi_1, and a repeater would only have moved the slow edge to its own
  # input. Its driver moves up one size instead.
  if {$length < $eco3_step && $rule eq "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    set larger [larger_master [[$inst getMaster] getName]]
    if {$larger eq ""} {
      puts [format "eco3: %s (%.3f ns at ss at %s, %.0f um of route) has a driver %s of the largest size, left" \
        $name $worst $worst_pin $length [[$inst getMaster] getName]]
    } else {
      puts [format "eco3: %s (%.3f ns at ss at %s, %.0f um of route): driver %s sized up from %s to %s" \
        $name $worst $worst_pin $length [$inst getName] [[$inst getMaster] getName] $larger]
      replace_cell [get_cells [$inst getName]] $larger
      incr resized
    }
    continue
  }
  set origin [iterm_point [$net getFirstOutput]]
  set all_points [concat [list $origin] $points]
  set groups [lrepeat [llength $all_points] {}]
  set load_count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr load_count
    set point [iterm_point $iterm]
    set best 0
    for {set index 1} {$index < [llength $all_points]} {incr index} {
      if {[point_distance $point [lindex $all_points $index]] < [point_distance $point [lindex $all_points $best]]} {
        set best $index
      }
    }
    lset groups $best [concat [lindex $groups $best] [list $iterm]]
  }
  set last 0
  for {set index 1} {$index < [llength $all_points]} {incr index} {
    if {[llength [lindex $groups $index]]} {
      set last $index
    }
  }
  if {$last == 0} {
    puts [format "eco3: %s (%.3f ns at ss at %s, %.0f um of route) has every load nearest its driver, left" \
      $name $worst $worst_pin $length]
    continue
  }
  incr repeated
  set stage_net $net
  for {set index 1} {$index <= $last} {incr index} {
    incr repeaters
    if {$rule ne "NULL"} {
      set buffer [odb::dbInst_create $block $clock_master htree_eco3_$repeaters]
      set next_net [odb::dbNet_create $block htree_eco3_${repeaters}_clk]
      $next_net setSigType CLOCK
      $next_net setNonDefaultRule $rule
    } else {
      set buffer [odb::dbInst_create $block $signal_master eco3_repeater_$repeaters]
      set next_net [odb::dbNet_create $block eco3_repeater_${repeaters}_net]
      if {[$net getSigType] eq "CLOCK"} {
        $next_net setSigType CLOCK
      }
    }
    # centre the cell on the point; the legalizer moves it to the nearest free site
    set master [$buffer getMaster]
    lassign [lindex $all_points $index] x y
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $stage_net
    [$buffer findITerm X] connect $next_net
    foreach iterm [lindex $groups $index] {
      $iterm disconnect
      $iterm connect $next_net
    }
    set stage_net $next_net
  }
  # An H-tree repeater makes its tap later. In run fulvetta_xbar_r3, which had no such step, the
  # repeater on htree_reg_south_0_clk made the south corridor's register tap 0.258 ns later at
  # ss, and setup from that tap to the sw2 tap fell from +0.165 to -0.096 ns. The tree stage
  # balanced each tap with a chain of delay cells ahead of its tap buffer, the fine ones
  # (fine_delay_cell, a clkbuf_2) giving 0.175 to 0.222 ns each at ss in that run, so each H-tree
  # repeater takes one fine delay cell out of the same path, the one nearest the tap.
  if {$rule ne "NULL"} {
    for {set count 0} {$count < $last} {incr count} {
      set fine {}
      set walk $stage_net
      while {1} {
        set sinks {}
        foreach iterm [$walk getITerms] {
          if {[$iterm isInputSignal]} {
            lappend sinks $iterm
          }
        }
        if {[llength $sinks] != 1} {
          break
        }
        set inst [[lindex $sinks 0] getInst]
        if {![string match htree_delay_* [$inst getName]]} {
          break
        }
        if {[[$inst getMaster] getName] eq $fine_delay_cell} {
          set fine $inst
        }
        set walk [[$inst findITerm X] getNet]
      }
      if {$fine eq {}} {
        puts "eco3: no fine delay cell left behind the repeaters of $name"
        break
      }
      set fine_name [$fine getName]
      set fine_in [[$fine findITerm A] getNet]
      set fine_out [[$fine findITerm X] getNet]
      foreach iterm [$fine_out getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $fine_in
        }
      }
      odb::dbInst_destroy $fine
      odb::dbNet_destroy $fine_out
      puts "eco3: delay cell $fine_name ($fine_delay_cell) taken out of the path of $name"
    }
  }
  set placed {}
  foreach point [lrange $all_points 1 $last] {
    lappend placed [format "(%.1f, %.1f)" [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
  }
  puts [format "eco3: %s (%.3f ns at ss at %s, %.0f um of route to %s) repeated by %d %s at %s, %d of %d loads behind them" \
    $name $worst $worst_pin $length $far $last [expr {$rule ne "NULL" ? $htree_buffer : $eco_split_buffer}] \
    [join $placed {, }] [expr {$load_count - [llength [lindex $groups 0]]}] $load_count]
}
puts "eco3: $repeated nets repeated by $repeaters repeaters, $resized drivers sized up"

# legalize only the repeaters and the resized drivers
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
# the repeaters' nets on placement estimates, the rest on the extracted wires
report_stage_timing $::env(TOP_BUILD)/reports/5_2_eco3_repeated.rpt "third round, repeaters placed"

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
    error "eco3: open net $name is not in the database"
  }
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  if {[$net getNonDefaultRule] ne "NULL"} {
    puts "eco3: H-tree net $name routed again with its rule"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco3: [dict size $touched] nets rerouted around $changed_cells new, resized or moved cells"
global_route -end_incremental -congestion_report_file $::env(TOP_BUILD)/reports/5_2_eco3_congestion.rpt

# route the changed nets, with the ECO stage's antenna rounds
set route_args [list -output_drc $::env(TOP_BUILD)/reports/5_2_eco3_drc.rpt \
  -droute_end_iter $route_end_iteration -verbose 1]
detailed_route {*}$route_args
set round 0
while {[check_antennas] > 0 && $round < $eco_antenna_rounds} {
  incr round
  puts "eco3: antenna round $round"
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  detailed_route {*}$route_args
}

# check the written database: the router's checker against H-tree wires, and connectivity
# Each signal net that meets an H-tree wire, and each open net, is routed again, for at most
# eco_check_rounds and eco3_open_rounds rounds; what is left is listed and the sign-off judges it.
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
    error "eco3: the check wrote no report $report"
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
          error "eco3: net $name of $report is not in the database"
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
      error "eco3: unparsed line in $report: $line"
    }
  }
  close $fh
  return $conflicts
}
set check_round 0
set rounds [expr {max($eco_check_rounds, $eco3_open_rounds)}]
while {1} {
  set check_db $::env(TOP_BUILD)/5_2_eco3_check.odb
  write_db $check_db
  set conflicts [htree_conflicts $check_db $::env(TOP_BUILD)/reports/5_2_eco3_check_$check_round.rpt]
  set opens [open_nets $check_db $::env(TOP_BUILD)/reports/5_2_eco3_open_$check_round.rpt]
  file delete $check_db
  puts "eco3: check $check_round, [llength $conflicts] violations between H-tree wires and other nets, [llength $opens] open nets"
  foreach conflict $conflicts {
    lassign $conflict type layer x y htree others
    set names {}
    foreach net [concat $htree $others] {
      lappend names [$net getName]
    }
    puts "eco3:   $type on $layer at ($x, $y) um: [join $names {, }]"
  }
  foreach name $opens {
    puts "eco3:   open: $name"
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
      error "eco3: open net $name is not in the database"
    }
    dict set rerouted [$net getName] $net
  }
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco3: check round $check_round, [dict size $rerouted] nets routed again"
  detailed_route {*}$route_args
  if {[check_antennas] > 0} {
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
    detailed_route {*}$route_args
  }
}
set antenna_nets [check_antennas -report_file $::env(TOP_BUILD)/reports/5_2_eco3_antennas.rpt]
set drc_count [drt::detailed_route_num_drvs]
puts "eco3: $antenna_nets nets break the antenna rule, $drc_count routing violations, [llength $opens] open nets left"

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] signal nets have no wires after the third round's route, the first [lindex $unrouted 0]"
}

global_connect
check_supply_pins
write_db $output_db

