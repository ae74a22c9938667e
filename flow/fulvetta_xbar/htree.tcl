# Fulvetta-XBAR top clock H-tree

source $::env(TOP_DIR)/settings.tcl
source $::env(TOP_DIR)/route_settings.tcl
set stage_input $::env(TOP_BUILD)/3_3_scan.odb
source $::env(TOP_DIR)/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(TOP_BUILD)/reports/4_1_htree.rpt w]

proc note {text} {
  global report
  puts "htree: $text"
  puts $report $text
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Return the center of a box in microns.
proc box_center {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# find the clock pin, partition pins, SRAM pins and the keep-out
set clk_bterm [$block findBTerm clk]
set clk_net [$clk_bterm getNet]
lassign [box_center [$clk_bterm getBBox]] pin_x pin_y
set partition_pins [dict create]
set srams {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "port_agent"} {
    dict set partition_pins [$inst getName] [$inst findITerm clk]
  } elseif {[string match sky130_sram_* $master_name]} {
    lappend srams $inst
  }
}
if {[dict size $partition_pins] != 4} {
  error "expected four partitions, found [dict keys $partition_pins]"
}
set keepout {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    set keepout [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
if {$keepout eq ""} {
  error "no keep-out blockage in the database"
}
note [format "clk pin at %.2f %.2f um, keep-out %s" $pin_x $pin_y [lmap value $keepout {format %.2f $value}]]

# Return a point moved out of the keep-out, to the nearer of its south, west and east sides.
proc clear_of_keepout {x y} {
  global keepout
  lassign $keepout x0 y0 x1 y1
  if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
    return [list $x $y]
  }
  set moves [list [list [expr {$y - $y0}] $x [expr {$y0 - 5}]] \
    [list [expr {$x - $x0}] [expr {$x0 - 5}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 5}] $y]]
  return [lrange [lindex [lsort -real -index 0 $moves] 0] 1 2]
}

# Create a clock buffer at a point, driven from a net, and return its output net.
proc add_buffer {name x y input_net master_name} {
  global block db dbu
  lassign [clear_of_keepout $x $y] x y
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block "${name}_clk"]
  $output_net setSigType CLOCK
  [$inst findITerm X] connect $output_net
  return $output_net
}

# G-cell rows with room on met5
# The global router lays a horizontal run in the G-cell row of its ends and gives it met5 only
# where every G-cell of that row has a free met5 track after the layer adjustment. The met5
# straps (1.6 um every 13.6 um) leave 0, 1 or 2 free tracks in a 6.9 um row, and with the 0.15
# adjustment only a row with 2 keeps one: in run fulvetta_xbar_gfix the first route laid the
# east arm (its end in a row with no free track), the gated and register paths from rows with 0
# and both south SRAM clk0 paths (rows with 1) on met3, 3,788 um of the H-tree in all
# (runs/closure_htree_layers.rst). So each horizontal run of the tree lies on the centre line of
# the nearest row with at least two free met5 tracks, read from the straps and the track grid.
proc met5_rows {} {
  global block dbu htree_gcell
  set layer [[ord::get_db_tech] findLayer met5]
  set half_width [expr {[$layer getWidth] / 2.0}]
  set spacing [$layer getSpacing]
  set die [$block getDieArea]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [$box getTechLayer] eq $layer && [$box getDX] > [$die dx] / 2} {
          lappend straps [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  if {![llength $straps]} {
    error "no met5 strap across the die"
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "no met5 track grid"
  }
  set gcell [expr {round($htree_gcell * $dbu)}]
  set free [dict create]
  foreach track [$grid getGridY] {
    set blocked 0
    foreach strap $straps {
      lassign $strap low high
      if {$track - $half_width - $spacing < $high && $track + $half_width + $spacing > $low} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      dict incr free [expr {$track / $gcell}]
    }
  }
  set rows {}
  dict for {row count} $free {
    if {$count >= 2} {
      lappend rows $row
    }
  }
  return $rows
}
set met5_good_rows {}
# Return the centre line, in um, of the row with room on met5 nearest to a height in um.
proc met5_row_y {y} {
  global met5_good_rows htree_gcell
  if {![llength $met5_good_rows]} {
    set met5_good_rows [met5_rows]
  }
  set best ""
  foreach row $met5_good_rows {
    set centre [expr {($row + 0.5) * $htree_gcell}]
    if {$best eq "" || abs($centre - $y) < abs($best - $y)} {
      set best $centre
    }
  }
  return $best
}

# Lay repeaters from one point to another, first along y (met4) to the row with room on met5
# nearest the end point, then along x on that row (met5), then along y to the end point, one
# about every segment and the last at the end point. Return the last buffer's output net.
set buffer_count 0
proc add_path {name from to input_net} {
  global htree_segment htree_buffer buffer_count htree_gcell
  lassign $from x0 y0
  lassign $to x1 y1
  # A run shorter than two G-cells stays at the end point's height.
  set row_y $y1
  if {abs($x1 - $x0) >= 2 * $htree_gcell} {
    set row_y [met5_row_y $y1]
  }
  set rise [expr {abs($row_y - $y0)}]
  set run [expr {abs($x1 - $x0)}]
  set drop [expr {abs($y1 - $row_y)}]
  set length [expr {$rise + $run + $drop}]
  set count [expr {max(1, int(ceil($length / $htree_segment - 0.05)))}]
  set net $input_net
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {$length * $index / $count}]
    if {$distance <= $rise} {
      set x $x0
      set y [expr {$y0 + ($row_y > $y0 ? 1 : -1) * $distance}]
    } elseif {$distance <= $rise + $run} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($distance - $rise)}]
      set y $row_y
    } else {
      set x $x1
      set y [expr {$row_y + ($y1 > $row_y ? 1 : -1) * ($distance - $rise - $run)}]
    }
    set net [add_buffer "${name}_$index" $x $y $net $htree_buffer]
    incr buffer_count
  }
  return $net
}

# collect the top's own sinks
# Everything on the clk port's net but the partitions is a top sink: flops, clock gates and the
# SRAM clock pins.
set flop_sinks {}
set gate_sinks {}
set sram_sinks {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "port_agent"} {
    continue
  } elseif {[string match sky130_sram_* $master_name]} {
    lappend sram_sinks $iterm
  } elseif {[string match *dlclkp* $master_name]} {
    lappend gate_sinks $iterm
  } elseif {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
    lappend flop_sinks $iterm
  }
}
note "top sinks on clk: [llength $flop_sinks] registers, [llength $gate_sinks] clock gates, [llength $sram_sinks] SRAM clock pins"

# place the tree's nodes
# The trunk runs north from the pin to the middle height of the partition pins, the arms run
# west and east to the partitions' inner edges, and the branches north and south to each clk pin.
set pin_points [dict create]
set pin_ys {}
dict for {name iterm} $partition_pins {
  dict set pin_points $name [box_center [$iterm getBBox]]
  lappend pin_ys [lindex [dict get $pin_points $name] 1]
}
# The arms run west and east at the centre height, on the row with room on met5 nearest to it.
set center_y [met5_row_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2.0}]]
set center [list $pin_x $center_y]

# root and trunk
set root_net [add_buffer htree_root $pin_x [expr {$pin_y + 3.0}] $clk_net $htree_buffer]
incr buffer_count
foreach iterm [$clk_net getITerms] {
  if {[[$iterm getInst] getName] ne "htree_root"} {
    $iterm disconnect
  }
}
note [format "trunk from %.2f %.2f to %.2f %.2f um" $pin_x $pin_y $pin_x $center_y]

# center drivers
# The trunk ends in three buffers side by side, one for each arm and one for the top's hubs. A
# single buffer there carried 0.36 pF and gave a 0.54 ns slew, over the 0.5 ns limit.
# A trunk longer than a segment gets its repeaters evenly spaced, so that the last drives the same
# length as the others.
set trunk_length [expr {$center_y - $pin_y - 3.0}]
set trunk_count [expr {max(1, int(ceil($trunk_length / $htree_segment - 0.05)))}]
if {$trunk_count > 1} {
  set trunk_end [expr {$pin_y + 3.0 + $trunk_length * ($trunk_count - 1) / $trunk_count}]
  set trunk_net [add_path htree_trunk [list $pin_x [expr {$pin_y + 3.0}]] [list $pin_x $trunk_end] $root_net]
  note [format "trunk in %d segments of %.0f um" $trunk_count [expr {$trunk_length / $trunk_count}]]
} else {
  set trunk_net $root_net
}
set center_nets [dict create]
foreach {branch offset} {west -6.0 east 6.0 top 0.0} {
  dict set center_nets $branch [add_buffer htree_center_$branch [expr {$pin_x + $offset}] $center_y $trunk_net $htree_buffer]
  incr buffer_count
}

# arms and branches to the partitions
# Each arm ends in a buffer beside the partitions' inner edges, which drives the branches north
# and south to a buffer beside each clk pin. The global router counts a net that ends on the
# partition's clk pin as a leaf and gives it the signal layers, so the branches end on buffers
# and only the short net from that buffer to the pin is a leaf.
set taps [dict create]
foreach side {west east} {
  set side_pins {}
  dict for {name point} $pin_points {
    if {($side eq "west") == ([lindex $point 0] < $pin_x)} {
      lappend side_pins $name
    }
  }
  set pin_x_side [lindex [dict get $pin_points [lindex $side_pins 0]] 0]
  set arm_x [expr {$side eq "west" ? $pin_x_side + $partition_tap_offset : $pin_x_side - $partition_tap_offset}]
  set branch_net [add_path htree_$side $center [list $arm_x $center_y] [dict get $center_nets $side]]
  $branch_net rename htree_branch_$side
  note [format "%s arm to %.2f %.2f um" $side $arm_x $center_y]
  foreach name $side_pins {
    lassign [dict get $pin_points $name] x y
    set port [string map {u_ {}} $name]
    set tap_net [add_buffer htree_pin_$port $arm_x $y $branch_net $htree_buffer]
    incr buffer_count
    $tap_net rename htree_tap_$port
    [dict get $partition_pins $name] connect $tap_net
    dict set taps $port [list partition [$tap_net getName] 1]
    note [format "branch from %.2f %.2f to %s/clk at %.2f %.2f um, %.0f um" $arm_x $center_y $name $x $y [expr {abs($y - $center_y) + abs($x - $arm_x)}]]
  }
}

# top taps
# The top's registers and clock gates are split by quadrant around the tree's center, each group
# with a tap at its centroid. Each SRAM clock pin gets a tap just outside its macro. A hub buffer
# beside the center feeds the taps of each quadrant, each path starting with a buffer beside its
# hub so that the hub drives no long wire. The clock tree stage balances the taps.
set hubs [dict create]
foreach quadrant {nw ne sw se} {
  set hub_x [expr {$pin_x + ([string index $quadrant 1] eq "e" ? 20.0 : -20.0)}]
  set hub_y [expr {$center_y + ([string index $quadrant 0] eq "n" ? 20.0 : -20.0)}]
  dict set hubs $quadrant [list $hub_x $hub_y [add_buffer htree_hub_$quadrant $hub_x $hub_y [dict get $center_nets top] $htree_buffer]]
  incr buffer_count
}
# The registers in the south corridor, the target ports' port registers among them, get a tap of
# their own. In a quadrant's tap they hung at the far end of a tree that reached down from the
# quadrant's centroid, and arrived 1.1 ns after the mean on the routed wires.
set groups [dict create]
foreach {kind sinks} [list reg $flop_sinks gate $gate_sinks] {
  foreach iterm $sinks {
    lassign [box_center [$iterm getBBox]] x y
    if {$kind eq "reg" && $y < $south_band_height} {
      dict lappend groups reg_south $iterm
      continue
    }
    set quadrant [expr {$y >= $center_y ? "n" : "s"}][expr {$x >= $pin_x ? "e" : "w"}]
    dict lappend groups ${kind}_$quadrant $iterm
  }
}
# Split a quadrant's registers into taps of at most about reg_tap_sinks, cut along x, so that
# the trees below the taps stay shallow.
foreach group [dict keys $groups] {
  set sinks [dict get $groups $group]
  set parts [expr {int(ceil(double([llength $sinks]) / $reg_tap_sinks))}]
  if {$parts < 2} {
    continue
  }
  set keyed [lmap iterm $sinks {list [lindex [box_center [$iterm getBBox]] 0] $iterm}]
  set ordered [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
  set size [expr {int(ceil(double([llength $ordered]) / $parts))}]
  dict unset groups $group
  for {set part 0} {$part < $parts} {incr part} {
    dict set groups ${group}$part [lrange $ordered [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
  }
}
# An edge with less than sram_tap_clearance of core beyond it is left out (route_settings.tcl).
set core [$block getCoreArea]
foreach iterm $sram_sinks {
  set inst [$iterm getInst]
  set macro [$inst getBBox]
  lassign [box_center [$iterm getBBox]] x y
  set edges {}
  foreach {distance tap_x tap_y clearance} [list \
      [expr {$y - [microns [$macro yMin]]}] $x [expr {[microns [$macro yMin]] - $sram_tap_offset}] \
        [microns [expr {[$macro yMin] - [$core yMin]}]] \
      [expr {[microns [$macro yMax]] - $y}] $x [expr {[microns [$macro yMax]] + $sram_tap_offset}] \
        [microns [expr {[$core yMax] - [$macro yMax]}]] \
      [expr {$x - [microns [$macro xMin]]}] [expr {[microns [$macro xMin]] - $sram_tap_offset}] $y \
        [microns [expr {[$macro xMin] - [$core xMin]}]] \
      [expr {[microns [$macro xMax]] - $x}] [expr {[microns [$macro xMax]] + $sram_tap_offset}] $y \
        [microns [expr {[$core xMax] - [$macro xMax]}]]] {
    if {$clearance >= $sram_tap_clearance} {
      lappend edges [list $distance $tap_x $tap_y]
    }
  }
  if {![llength $edges]} {
    error "no edge of [$inst getName] has $sram_tap_clearance um of core beyond it"
  }
  lassign [lrange [lindex [lsort -real -index 0 $edges] 0] 1 2] tap_x tap_y
  set half [lindex [split [$inst getName] /] 0]
  set group "sram_[string map {u_tagram {}} $half]_[[$iterm getMTerm] getName]"
  dict set groups $group [list $iterm]
  dict set group_points $group [list $tap_x $tap_y]
}
dict for {group sinks} $groups {
  if {[dict exists $group_points $group]} {
    lassign [dict get $group_points $group] x y
  } else {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
      lassign [box_center [$iterm getBBox]] sink_x sink_y
      set sum_x [expr {$sum_x + $sink_x}]
      set sum_y [expr {$sum_y + $sink_y}]
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
  }
  set quadrant [expr {$y >= $center_y ? "n" : "s"}][expr {$x >= $pin_x ? "e" : "w"}]
  lassign [dict get $hubs $quadrant] hub_x hub_y hub_net
  set start_net [add_buffer htree_${group}_0 $hub_x $hub_y $hub_net $htree_buffer]
  incr buffer_count
  set tap_net [add_path htree_$group [list $hub_x $hub_y] [list $x $y] $start_net]
  $tap_net rename htree_tap_$group
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap_net
  }
  dict set taps $group [list [lindex [split $group _] 0] [$tap_net getName] [llength $sinks]]
  note [format "tap %s at %.2f %.2f um, %d sinks" $group $x $y [llength $sinks]]
}

# check that nothing else is left on the clk port's net
set left [llength [$clk_net getITerms]]
if {$left != 1} {
  error "clk still reaches $left pins beside the root buffer"
}
note "$buffer_count tree buffers, [dict size $taps] taps"

# write the tap list for the clock tree stage
set tap_file [open $::env(TOP_BUILD)/reports/4_1_taps.txt w]
dict for {name fields} $taps {
  puts $tap_file "$name $fields"
}
close $tap_file
close $report

# legalize the new buffers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

write_db $::env(TOP_BUILD)/4_1_htree.odb
