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
# The slew margin puts the repair's limit at 0.45 ns at ss, where the split of long nets below
# begins. Every net that the repair judges has extracted wires, and the nets that the ECO makes
# are judged again on their own extracted wires by the second round. With 20% (0.40 ns), run
# fulvetta_xbar_copy_e's repair read 487 slew violations, resized 338 cells and buffered 158 nets,
# most of them in the data crossbar south of the die center; its route began at 22,796 violations,
# 7,097 of the 10,369 of its second iteration lay in one 200 um square there, and it stood at 11
# from its 31st iteration to its 38th, five hours in. With 10% the same database gave 29 slew
# violations, 22 cells resized and 432 nets to route instead of 1,311.
set eco_slew_margin 10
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

# slew of a pin at ss, as the extracted wires give it, or 0 without one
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

# a diode beside each pin that breaks the antenna rule on the routed wires
# The repair adds no diode to a net that has one (GRT-0243), and a wire on a lower layer can
# still reach a gate before the layer that joins the diode is made: in runs fulvetta_xbar_eco and
# fulvetta_xbar_eco2 one net kept 603 against 400 on met1 at u_ordering_point/snp_addr[76]/D
# through the detailed route's and the ECO's three repair rounds. Each pin that the checker names
# on the routed database gets a diode of its own beside its cell, and its net is routed again with
# the others below.
set pin_report $::env(TOP_BUILD)/reports/5_2_eco_antennas_routed.rpt
set routed_antennas [check_antennas -report_file $pin_report]
set violated [dict create]
if {$routed_antennas > 0} {
  set handle [open $pin_report r]
  set pin_name ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*Net:} $line]} {
      set pin_name ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin_name $name
    } elseif {[string match *VIOLATED* $line] && $pin_name ne ""} {
      dict set violated $pin_name 1
    }
  }
  close $handle
  if {![dict size $violated]} {
    error "check_antennas found $routed_antennas nets and $pin_report names no violated pin"
  }
}
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_count 0
foreach pin_name [dict keys $violated] {
  # The report escapes the brackets of register names, as the database does.
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "antenna pin $pin_name not found"
  }
  incr diode_count
  set diode [odb::dbInst_create $block $diode_master eco_diode_$diode_count]
  $diode setLocation {*}[[$iterm getInst] getLocation]
  $diode setPlacementStatus PLACED
  [$diode findITerm DIODE] connect [$iterm getNet]
  puts "eco: diode eco_diode_$diode_count beside $pin_name"
}
puts "eco: $routed_antennas nets break the antenna rule on the routed wires, $diode_count diodes placed"

# give the far loads of a buffered constant tie cells of their own
# A tie cell that drives a buffer makes a constant net that the resizer leaves alone, however long
# it is: in run fulvetta_xbar_eco2 the target ports' ret_kind[0] and ret_kind[2] (a conb_1 through
# a buf_4 to the four destinations' lane arbiters, 0.3 pF of wire) were all 13 slew misses at tt
# and all 5 at ff (1.33 ns at ss). The load nearest the buffer stays on it, each other load gets
# a conb_1 at its pin, and each diode on the net goes to the net of the load nearest it. No cell
# is removed: in run fulvetta_xbar_eco3, which removed the buffers, diodes and a tie cell here,
# the antenna repair after the route stopped on a segmentation fault in dbInst::getBBox.
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set tie_count 0
set tie_nets 0
set constant_buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sky130_fd_sc_hd__buf_* $master] && ![string match sky130_fd_sc_hd__clkbuf_* $master]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [$output getSigType] eq "CLOCK"} {
    continue
  }
  set tie_iterm [$input getFirstOutput]
  if {$tie_iterm eq "NULL" || [[[$tie_iterm getInst] getMaster] getName] ne "sky130_fd_sc_hd__conb_1"
      || [llength [$output getBTerms]] || [$inst isDoNotTouch] || [$output isDoNotTouch]} {
    continue
  }
  set worst 0.0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [iterm_slew $iterm])}]
    }
  }
  if {$worst > $eco_tie_slew} {
    lappend constant_buffers [$inst getName]
  }
}
foreach name $constant_buffers {
  set inst [$block findInst $name]
  set output [[$inst findITerm X] getNet]
  set tie_iterm [[[$inst findITerm A] getNet] getFirstOutput]
  set tie_pin [[$tie_iterm getMTerm] getName]
  set origin [iterm_point [$inst findITerm X]]
  set loads {}
  set diodes {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getName] eq $antenna_diode} {
      lappend diodes $iterm
    } else {
      lappend loads [list [point_distance $origin [iterm_point $iterm]] $iterm]
    }
  }
  set loads [lmap load [lsort -integer -index 0 $loads] {lindex $load 1}]
  set anchors [list [list [iterm_point [lindex $loads 0]] $output]]
  foreach iterm [lrange $loads 1 end] {
    incr tie_count
    set point [iterm_point $iterm]
    set tie [odb::dbInst_create $block $tie_master eco_tie_$tie_count]
    $tie setLocation {*}$point
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block eco_tie_${tie_count}_net]
    [$tie findITerm $tie_pin] connect $tie_net
    $iterm disconnect
    $iterm connect $tie_net
    lappend anchors [list $point $tie_net]
  }
  foreach iterm $diodes {
    set point [iterm_point $iterm]
    set best [lindex $anchors 0]
    foreach anchor $anchors {
      if {[point_distance $point [lindex $anchor 0]] < [point_distance $point [lindex $best 0]]} {
        set best $anchor
      }
    }
    if {[lindex $best 1] ne $output} {
      $iterm disconnect
      $iterm connect [lindex $best 1]
    }
  }
  puts "eco: constant net [$output getName] from [[$tie_iterm getInst] getName]/$tie_pin split to [llength $anchors] nets"
  incr tie_nets
}
puts "eco: $tie_nets buffered constant nets split, $tie_count tie cells placed"

# buffer long signal nets every eco_split_length along the way to their farthest load
# In runs fulvetta_xbar_eco5, fulvetta_xbar_tree2 and fulvetta_xbar_eco6 a long net got one buffer
# halfway from its driver to the centroid of its far half of loads, and 46 pins still broke the
# slew limit at ss in run fulvetta_xbar_eco6, on such split nets (eco_split_76_net,
# eco_split_82_net) and SRAM address and data nets. Now a net gets a chain of buffers at even
# steps of at most eco_split_length from its driver toward its farthest load, and each load
# (diodes too) joins the net of the nearest point of the chain, the driver included. Chain points
# beyond the last one with a load are left out.
set split_master [[ord::get_db] findMaster $eco_split_buffer]
set dbu [$block getDbUnitsPerMicron]
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL" || [llength [$net getBTerms]]
      || [$net isDoNotTouch] || ![dict exists $pins_before [$net getName]]
      || [dict get $pins_before [$net getName]] ne [net_pins $net]} {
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
  if {$worst > $eco_split_slew} {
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
    continue
  }
  incr long_count
  set stage_net $net
  for {set index 1} {$index <= $last} {incr index} {
    incr long_buffers
    set buffer [odb::dbInst_create $block $split_master eco_split_$long_buffers]
    $buffer setLocation {*}[lindex $points $index]
    $buffer setPlacementStatus PLACED
    set next_net [odb::dbNet_create $block eco_split_${long_buffers}_net]
    [$buffer findITerm A] connect $stage_net
    [$buffer findITerm X] connect $next_net
    foreach iterm [lindex $groups $index] {
      $iterm disconnect
      $iterm connect $next_net
    }
    set stage_net $next_net
  }
  puts [format "eco: %s (%.3f ns at ss, %.0f um to its farthest load) split by %d buffers, %d of %d loads behind them" \
    [$net getName] $worst $length $last [expr {[llength $loads] - [llength [lindex $groups 0]]}] [llength $loads]]
}
puts "eco: $long_count long signal nets split by $long_buffers buffers"

# repair the rest
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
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

# hold the H-tree's wires as special wires while the changed nets are routed
# The router reads every net's wires, also those that it keeps, and moves a kept net to make room
# for a changed one: in run fulvetta_xbar_eco2 it moved 7 H-tree nets, and the fill's put-back of
# the detailed route's wire of one of them, htree_reg_sw1_0_clk, met a rerouted net on met4 at
# 0.3 um spacing. A special net is not routed, and its wires stand as fixed shapes. So for each
# route below, every H-tree net that keeps its rule (its pins unchanged) is made special, with
# each segment and via of its wire as a special box, and its global route guides go, since the
# router stops on the guides of a special net (DRT-0218); afterwards the special boxes go and the
# net gets back its wire from the detailed route's database, shape for shape. The router's own
# pin access then stopped on a segmentation fault in dbITerm::setAccessPoint as it wrote back,
# so the access points are made by pin_access while no net is special, and the router reads them
# (-no_pin_access). On a copy of the routed top, with one signal net's wire taken off, this way
# routed it again with 7 neighbours moved and every H-tree wire as it was.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set via_box [$via getBBox]
        lappend shapes [list via $via [expr {[$shape xMin] - [$via_box xMin]}] [expr {[$shape yMin] - [$via_box yMin]}]]
      } else {
        lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}
# Every H-tree net is held, also one whose wire the repairs took off: in run fulvetta_xbar_tree2
# the global route's incremental update took the wires off htree_reg_sw2_0_clk and
# htree_reg_se0_0_clk, whose pins stayed as they were, so they were left out of the hold and
# routed again; the fill stage then put back their old wires, across the signal nets that the
# router had moved onto their tracks (50 of the 77 shorts in that run's sign-off).
set held {}
set htree_names [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend held $net
    dict set htree_names [$net getName] 1
  }
}
set route_db ""
if {$eco_hold_htree} {
  set route_db [odb::dbDatabase_create]
  odb::read_db $route_db $::env(TOP_BUILD)/5_2_route.odb
  set route_block [[$route_db getChip] getBlock]
  foreach net $held {
    set route_net [$route_block findNet [$net getName]]
    if {$route_net eq "NULL" || [$route_net getWire] eq "NULL"} {
      error "H-tree net [$net getName] has no wire in the detailed route's database"
    }
  }
} else {
  set held {}
  puts "eco: the H-tree nets are routed as nets with their rule, not held"
}
proc hold_htree {} {
  global held route_block
  # A net that the antenna repair gave a diode is routed again as a plain net, and named.
  set kept {}
  foreach net $held {
    if {[net_pins $net] ne [net_pins [$route_block findNet [$net getName]]]} {
      puts "eco: H-tree net [$net getName] has new pins, routed again without its rule"
      $net setNonDefaultRule NULL
      # The antenna repair may have taken its wire off already (run fulvetta_xbar_eco4).
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    } else {
      lappend kept $net
    }
  }
  set held $kept
  set boxes 0
  foreach net $held {
    # The held wire is always the detailed route's, whatever the repairs did to the net's wire.
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    [odb::dbWire_create $net] append [[$route_block findNet [$net getName]] getWire]
    set shapes [wire_shapes [$net getWire]]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        odb::dbSBox_create $swire {*}[lrange $shape 1 3] NONE
      } else {
        odb::dbSBox_create $swire {*}[lrange $shape 1 5] NONE
      }
    }
    incr boxes [llength $shapes]
    odb::dbWire_destroy [$net getWire]
    $net clearGuides
    $net setSpecial
  }
  puts "eco: [llength $held] H-tree nets held as $boxes special boxes"
}
proc release_htree {} {
  global held route_block
  foreach net $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    # The router writes a wire for a special net too, from the boxes that it held.
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    [odb::dbWire_create $net] append [[$route_block findNet [$net getName]] getWire]
  }
  puts "eco: [llength $held] H-tree wires given back"
}
proc route_changed {} {
  global route_args eco_hold_htree
  if {$eco_hold_htree} {
    pin_access
    hold_htree
    detailed_route {*}$route_args -no_pin_access
    release_htree
  } else {
    detailed_route {*}$route_args
  }
}

# route the changed nets
set route_args [list -output_drc $::env(TOP_BUILD)/reports/5_2_eco_drc.rpt \
  -droute_end_iter $route_end_iteration -verbose 1]
route_changed
set round 0
while {[check_antennas] > 0 && $round < $eco_antenna_rounds} {
  incr round
  puts "eco: antenna round $round"
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  route_changed
}

# check the routed wires against the H-tree's
# The router does not always keep off held wires: in run fulvetta_xbar_tree2 it routed 7 signal
# nets across the met1 to met3 wires of three held nets at the south-east SRAM's clk1 tap
# (htree_sram_0_hi_clk1_1_clk, htree_delay_22_clk, htree_tap_sram_0_hi_clk1) and counted no
# violation. The router's own check, run in this session after its route, read 0 such
# violations in run fulvetta_xbar_eco6, whose sign-off found 21 short markers there; on the
# written database, in a session of its own, the same check found them. So the database is
# written and checked in a session of its own (route_check.tcl). Each signal net that meets an
# H-tree wire is routed again, and a held H-tree net that it met is no longer held, so that the
# router sees it as a routed net and may move either. The rounds end when no such violation is
# left; what is left after the last round is listed in the log and in the report, and the
# sign-off's routing check judges it.
proc htree_conflicts {report} {
  global htree_names block
  set check_db $::env(TOP_BUILD)/5_2_eco_check.odb
  write_db $check_db
  exec env CHECK_DB=$check_db CHECK_REPORT=$report openroad -exit -no_init -threads $::env(THREADS) \
    $::env(TOP_DIR)/route_check.tcl > [file rootname $report].log 2>@1
  file delete $check_db
  if {![file exists $report]} {
    error "eco: the check wrote no report $report"
  }
  set conflicts {}
  set srcs {}
  set type ""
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
          error "eco: net $name of $report is not in the database"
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
      error "eco: unparsed line in $report: $line"
    }
  }
  close $fh
  return $conflicts
}
set check_round 0
while {1} {
  set conflicts [htree_conflicts $::env(TOP_BUILD)/reports/5_2_eco_check_$check_round.rpt]
  puts "eco: check $check_round, [llength $conflicts] violations between H-tree wires and other nets"
  foreach conflict $conflicts {
    lassign $conflict type layer x y htree others
    set names {}
    foreach net [concat $htree $others] {
      lappend names [$net getName]
    }
    puts "eco:   $type on $layer at ($x, $y) um: [join $names {, }]"
  }
  if {[llength $conflicts] == 0 || $check_round >= $eco_check_rounds} {
    break
  }
  incr check_round
  set unheld [dict create]
  set rerouted [dict create]
  foreach conflict $conflicts {
    foreach net [lindex $conflict 4] {
      dict set unheld [$net getName] $net
    }
    foreach net [lindex $conflict 5] {
      dict set rerouted [$net getName] $net
    }
  }
  set kept {}
  foreach net $held {
    if {![dict exists $unheld [$net getName]]} {
      lappend kept $net
    }
  }
  set held $kept
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: check round $check_round, [dict size $rerouted] nets routed again, [dict size $unheld] H-tree nets no longer held: [join [dict keys $unheld] {, }]"
  route_changed
  if {[check_antennas] > 0} {
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
    route_changed
  }
}
if {$route_db ne ""} {
  odb::dbDatabase_destroy $route_db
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
