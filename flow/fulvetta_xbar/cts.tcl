# Fulvetta-XBAR top clock tree below the taps

source $::env(TOP_DIR)/settings.tcl
source $::env(TOP_DIR)/route_settings.tcl
set stage_input $::env(TOP_BUILD)/4_1_htree.odb
source $::env(TOP_DIR)/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(TOP_BUILD)/reports/4_2_cts.rpt w]

proc note {text} {
  global report
  puts "cts: $text"
  puts $report $text
}

# read the taps
set taps [dict create]
set tap_file [open $::env(TOP_BUILD)/reports/4_1_taps.txt r]
while {[gets $tap_file line] >= 0} {
  lassign $line name kind net_name sinks
  dict set taps $name [list $kind $net_name]
}
close $tap_file

# build the trees below the top's taps, the clock gates and pclk
# Only the listed nets get a tree, so the H-tree above the taps stays as it was built. Each gated
# clock is listed too, or its registers would hang on the gate unbuffered. The names go over as
# one plain string, since the tree builder splits them at spaces and reads Tcl's braces as part of
# a name.
set tree_nets {}
dict for {name fields} $taps {
  lassign $fields kind net_name
  if {$kind in {reg gate}} {
    lappend tree_nets $net_name
  }
}
foreach inst [$block getInsts] {
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets pclk
# The tree builder's own rule doubles the spacing on every layer and stopped the global router
# (GRT-0183), so it is left off. The H-tree gets its rule at global route.
note "building trees on [llength $tree_nets] nets"
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels -apply_ndr none
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# split long leaves
# The tree builder's sink clustering does not bound a leaf's span: on the routed top at d3035e3 it
# had given up to 21 registers one clkbuf_16 leaf over 380 to 400 um (half-perimeter of the
# sinks), which gave 872 ps of clock-pin slew at tt and spread target port 0's registers 1.155 ns
# from their mean at ss. A leaf whose registers span more than leaf_span_limit is cut in halves
# across its longer side, again until every part fits. Each part after the first gets a copy of
# the leaf's driver at its centroid, fed from the driver's own input, and the driver moves to the
# centroid of the part that it keeps. The leaf balancing below evens out the parts' arrivals.
proc leaf_span {loads} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
proc leaf_parts {loads limit} {
  lassign [leaf_span $loads] width height
  if {[llength $loads] < 2 || $width + $height <= $limit} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_parts [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [leaf_parts [lrange $sorted $half end] $limit]]
}
proc centroid {loads} {
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    incr sum_x [lindex $load 0]
    incr sum_y [lindex $load 1]
  }
  return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}
set span_limit [expr {round($leaf_span_limit * [$block getDbUnitsPerMicron])}]
set long_leaves {}
set mixed_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match htree_* [[$driver getInst] getName]]
      || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads {}
  set registers_only 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![string match $scan_flop_pattern [[[$iterm getInst] getMaster] getName]]} {
      set registers_only 0
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $x $y $iterm]
  }
  if {[llength $loads] < 2 || [tcl::mathop::+ {*}[leaf_span $loads]] <= $span_limit} {
    continue
  }
  if {$registers_only} {
    lappend long_leaves [list $net [$driver getInst] $loads]
  } else {
    incr mixed_leaves
  }
}
set split_count 0
foreach leaf $long_leaves {
  lassign $leaf net driver loads
  set parts [leaf_parts $loads $span_limit]
  lassign [centroid [lindex $parts 0]] x y
  $driver setLocation $x $y
  foreach part [lrange $parts 1 end] {
    incr split_count
    set copy [odb::dbInst_create $block [$driver getMaster] leaf_split_$split_count]
    lassign [centroid $part] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block leaf_split_${split_count}_clk]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm X] connect $copy_net
    foreach load $part {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
  }
}
note [format "%d leaves over %.0f um split, %d new leaf drivers; %d long clock nets that drive more than registers left whole" \
  [llength $long_leaves] $leaf_span_limit $split_count $mixed_leaves]
global_connect
detailed_placement
estimate_parasitics -placement

# Return the late arrival of a rising clk edge at an odb pin, in ns, over both corners.
proc late_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set found ""
  if {$pin eq "NULL" || $pin eq ""} {
    return $found
  }
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      set time [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || $time > $found} {
        set found $time
      }
    }
    $paths finish
  }
  return $found
}

# Return the tap above a clock pin, following buffers, inverters and clock gates up the tree.
proc tap_of {iterm} {
  global tap_by_net
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[dict exists $tap_by_net [$net getName]]} {
      return [dict get $tap_by_net [$net getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Return each tap's mean arrival at its loads: registers and SRAM clock pins for the top, the
# clk pin for a partition.
proc measure_taps {} {
  global block taps tap_by_net

  # Update timing first, because the path iterator reads arrivals as they stand.
  sta::worst_slack_cmd max
  set sums [dict create]
  set counts [dict create]
  dict for {name fields} $taps {
    lassign $fields kind net_name
    if {$kind eq "partition"} {
      set time [late_arrival [[$block findInst u_$name] findITerm clk]]
      if {$time eq ""} {
        error "no clock arrival at u_$name/clk"
      }
      dict set sums $name $time
      dict set counts $name 1
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match sky130_sram_* $master_name]} {
      set pins [list [$inst findITerm clk0] [$inst findITerm clk1]]
    } elseif {[string match $::scan_flop_pattern $master_name]} {
      set pins [list [$inst findITerm CLK]]
    } else {
      continue
    }
    foreach iterm $pins {
      set tap [tap_of $iterm]
      if {$tap eq ""} {
        continue
      }
      set time [late_arrival $iterm]
      if {$time eq ""} {
        continue
      }
      dict set sums $tap [expr {([dict exists $sums $tap] ? [dict get $sums $tap] : 0.0) + $time}]
      dict incr counts $tap
    }
  }
  set means [dict create]
  dict for {name total} $sums {
    dict set means $name [expr {$total / [dict get $counts $name]}]
  }
  return $means
}

# Insert a delay cell ahead of a tap buffer and return it.
set delay_count 0
proc delay_tap {tap_net_name master_name} {
  global block db delay_count
  set driver [[$block findNet $tap_net_name] getFirstOutput]
  set tap_buffer [$driver getInst]
  set input [$tap_buffer findITerm A]
  set upstream [$input getNet]
  incr delay_count
  set cell [odb::dbInst_create $block [$db findMaster $master_name] "htree_delay_$delay_count"]
  lassign [$tap_buffer getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block "htree_delay_${delay_count}_clk"]
  $net setSigType CLOCK
  $input disconnect
  [$cell findITerm A] connect $upstream
  [$cell findITerm X] connect $net
  $input connect $net
  return $cell
}

set tap_by_net [dict create]
dict for {name fields} $taps {
  dict set tap_by_net [lindex $fields 1] $name
}

# find the partitions' own insertion delay
# The partition's clock report gives the earliest and latest register arrival at the slow
# corner, and the middle of the two stands for its mean.
set partition_report $::env(TOP_PARTITION_CLOCK_REPORT)
if {![file isfile $partition_report]} {
  error "no partition clock report at '$partition_report'"
}
set handle [open $partition_report r]
set text [read $handle]
close $handle
if {![regexp {corner slow.*?rise -> rise.*?\n\s*([0-9.]+)\s+([0-9.]+)\s+latency} $text -> earliest latest]} {
  error "no slow-corner latency in $partition_report"
}
set partition_insertion [expr {($earliest + $latest) / 2.0}]
note [format "partition insertion %.3f ns (%.3f to %.3f) from %s" $partition_insertion $earliest $latest $partition_report]

# balance the taps
# The target is the later of the partitions' mean register arrival and the latest register tap
# as built, because delay cells can only make a tap later. It is set in the first round and
# kept. The top's register and gate taps, and their leaves, aim route_allowance ahead of it,
# since their leaves grow on their routes and the partitions' registers, timed on their own
# routed wires, do not. Every round measures the taps and puts delay cells ahead of the early ones. A partition
# counts with its own insertion delay, and each has a pin buffer of its own to delay.
set unit_delay [dict create $delay_cell 0.0 $fine_delay_cell 0.0]
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set means [measure_taps]
  set partition_times {}
  set register_times {}
  dict for {name fields} $taps {
    if {[lindex $fields 0] eq "partition"} {
      dict set means $name [expr {[dict get $means $name] + $partition_insertion}]
      lappend partition_times [dict get $means $name]
    } elseif {[lindex $fields 0] eq "reg" && [dict exists $means $name]} {
      lappend register_times [dict get $means $name]
    }
  }
  set partition_mean [expr {[tcl::mathop::+ {*}$partition_times] / [llength $partition_times]}]
  if {$round == 1} {
    set target [expr {max($partition_mean, [tcl::mathfunc::max {*}$register_times])}]
  }
  note [format "round %d: partition registers %.3f to %.3f ns, top register taps %.3f to %.3f ns, target %.3f ns" \
    $round [tcl::mathfunc::min {*}$partition_times] [tcl::mathfunc::max {*}$partition_times] \
    [tcl::mathfunc::min {*}$register_times] [tcl::mathfunc::max {*}$register_times] $target]
  set delayed_nets {}

  # Probe each cell's delay once, on a tap that needs at least that much.
  set inserted 0
  dict for {name fields} $taps {
    lassign $fields kind net_name
    if {![dict exists $means $name]} {
      note "  tap $name has no measured load"
      continue
    }
    set mean [dict get $means $name]
    set need [expr {$target - ($kind in {reg gate} ? $route_allowance : 0.0) - $mean}]
    set coarse [dict get $unit_delay $delay_cell]
    set fine [dict get $unit_delay $fine_delay_cell]
    set cells {}
    if {$net_name in $delayed_nets} {
      set cells {}
    } elseif {$coarse == 0.0 && $need > 1.2} {
      set cells [list $delay_cell]
    } elseif {$coarse > 0.0 && $need > 0.75 * $coarse} {
      set cells [lrepeat [expr {int(floor($need / $coarse + 0.25))}] $delay_cell]
    } elseif {$fine == 0.0 && $need > 0.08} {
      set cells [list $fine_delay_cell]
    } elseif {$fine > 0.0 && $need > 0.5 * $fine} {
      set cells [lrepeat [expr {int(floor($need / $fine + 0.4))}] $fine_delay_cell]
    }
    note [format "  tap %-14s %-9s mean %.3f ns, short by %+.3f ns, adds %d cells" $name $kind $mean $need [llength $cells]]
    if {[llength $cells]} {
      lappend delayed_nets $net_name
    }
    foreach master_name $cells {
      set cell [delay_tap $net_name $master_name]
      incr inserted
      if {[dict get $unit_delay $master_name] == 0.0} {
        dict set probes $master_name $cell
      }
    }
  }
  if {!$inserted} {
    break
  }
  detailed_placement
  estimate_parasitics -placement

  # read each new cell's delay from its first use
  if {[info exists probes]} {
    sta::worst_slack_cmd max
    dict for {master_name cell} $probes {
      set delay [expr {[late_arrival [$cell findITerm X]] - [late_arrival [$cell findITerm A]]}]
      dict set unit_delay $master_name $delay
      note [format "  %s delays %.3f ns" $master_name $delay]
    }
    unset probes
  }
}

# balance the leaves
# The tree builder gives some sinks of a tap one buffer level fewer than the rest, which spread
# the top's registers over 1.1 ns. Each round measures the mean arrival of the registers on every
# leaf net under the top's taps, and hangs the early ones on a chain of delay cells of their own.
# Only the registers move, because a buffer on the same net would carry its own leaves along.
# The chain ends on a fine cell, which drives the registers. A late leaf stays as it is.
proc measure_leaves {} {
  global block tap_by_net leaf_sinks
  sta::worst_slack_cmd max
  set sums [dict create]
  set leaf_sinks [dict create]
  foreach inst [$block getInsts] {
    if {![string match $::scan_flop_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [dict exists $tap_by_net [$net getName]] || [tap_of $clock_pin] eq ""} {
      continue
    }
    set time [late_arrival $clock_pin]
    if {$time eq ""} {
      continue
    }
    set leaf [$net getName]
    dict set sums $leaf [expr {([dict exists $sums $leaf] ? [dict get $sums $leaf] : 0.0) + $time}]
    dict lappend leaf_sinks $leaf $clock_pin
  }
  set means [dict create]
  dict for {leaf total} $sums {
    dict set means $leaf [expr {$total / [llength [dict get $leaf_sinks $leaf]]}]
  }
  return $means
}

proc delay_leaf {leaf_name master_names} {
  global block db delay_count leaf_sinks
  set sinks [dict get $leaf_sinks $leaf_name]
  set x_sum 0
  set y_sum 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  set x [expr {$x_sum / [llength $sinks]}]
  set y [expr {$y_sum / [llength $sinks]}]
  set upstream [$block findNet $leaf_name]
  foreach master_name $master_names {
    incr delay_count
    set cell [odb::dbInst_create $block [$db findMaster $master_name] "leaf_delay_$delay_count"]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block "leaf_delay_${delay_count}_clk"]
    $net setSigType CLOCK
    [$cell findITerm A] connect $upstream
    [$cell findITerm X] connect $net
    set upstream $net
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $upstream
  }
}

# Take the delays measured during tap balancing, or the values of the first run where a cell
# was not used there. A fine cell that drives a leaf's registers is slower than one that drives a
# single buffer, and the chain's last cell counts as such.
set fine [dict get $unit_delay $fine_delay_cell]
set coarse [dict get $unit_delay $delay_cell]
if {$fine == 0.0} {
  set fine 0.26
}
if {$coarse == 0.0} {
  set coarse 1.06
}
set leaf_cells 0
for {set round 1} {$round <= $leaf_rounds} {incr round} {
  set leaf_means [measure_leaves]
  set times [dict values $leaf_means]
  note [format "leaf round %d: %d leaves from %.3f to %.3f ns, target %.3f ns" $round [dict size $leaf_means] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $target]
  set inserted 0
  dict for {leaf mean} $leaf_means {
    set need [expr {$target - $route_allowance - $mean}]
    set sink_count [llength [dict get $leaf_sinks $leaf]]
    set last [expr {$leaf_driver_delay + $leaf_driver_load_delay * $sink_count}]
    if {$need < $leaf_threshold * $last} {
      continue
    }
    set rest [expr {$need - $last}]
    set coarse_count [expr {max(0, int(floor(($rest + 0.5 * $fine) / $coarse)))}]
    set fine_count [expr {max(0, int(round(($rest - $coarse_count * $coarse) / $fine)))}]
    set chain [concat [lrepeat $coarse_count $delay_cell] [lrepeat [expr {$fine_count + 1}] $fine_delay_cell]]
    delay_leaf $leaf $chain
    incr inserted [llength $chain]
  }
  note "  $inserted delay cells for early leaves"
  incr leaf_cells $inserted
  if {!$inserted} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
set leaf_means [measure_leaves]
set times [dict values $leaf_means]
note [format "leaves after balancing: %.3f to %.3f ns, %d delay cells" [tcl::mathfunc::min {*}$times] \
  [tcl::mathfunc::max {*}$times] $leaf_cells]

# report the balanced taps
set means [measure_taps]
dict for {name fields} $taps {
  if {[dict exists $means $name]} {
    set partition_part [expr {[lindex $fields 0] eq "partition" ? $partition_insertion : 0.0}]
    note [format "tap %-14s %-9s register arrival %.3f ns" $name [lindex $fields 0] [expr {[dict get $means $name] + $partition_part}]]
  }
}
note "$delay_count delay cells ahead of the taps"
close $report
report_clock_latency -digits 3
check_placement -verbose
global_connect
check_supply_pins

write_db $::env(TOP_BUILD)/4_2_cts.odb
