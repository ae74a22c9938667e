# Port agent floorplan

source $::env(PORT_AGENT_FLOW_DIR)/settings.tcl
read_technology
read_corners
read_verilog $build_dir/1_synth.v
link_design port_agent
read_sdc $::env(PORT_AGENT_SDC_FILE)
set_parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# swap flops for scan flops
# Each flop takes the scan flop of the same kind and drive (dfrtp_1 to sdfrtp_1, edfxtp_1 to
# sedfxtp_1) under its own name. scan_replace picks the larger flops with a second output, and the
# chains are stitched by place after global placement.
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?)(df\w+)_(\d+)$} $master_name -> enable kind drive]} {
    continue
  }
  set scan_master [$db findMaster sky130_fd_sc_hd__s${enable}${kind}_$drive]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $name ($master_name)"
  }
  $inst rename "${name}.unscanned"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# report the expected utilization of the fixed outline
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set die_width $outline_width
set die_height $outline_height
puts [format "floorplan: %.0f um2 of cells after scan, outline %.2f x %.2f um, %.1f%% expected at the end against %.0f%%" \
  $cell_area $die_width $die_height [expr {100.0 * $cell_area * $later_growth / ($die_width * $die_height)}] \
  [expr {100.0 * $final_utilization}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
make_platform_tracks

# sort ports by side
set core_pins {}
set xbar_pins {}
set test_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match core_* $name]} {
    lappend core_pins $name
  } elseif {[string match xbar_* $name]} {
    lappend xbar_pins $name
  } elseif {$name ne "clk"} {
    lappend test_pins $name
  }
}
set core_pins [lsort -dictionary $core_pins]
set xbar_pins [lsort -dictionary $xbar_pins]
set test_pins [lsort -dictionary $test_pins]
puts "pins: [llength $core_pins] core side, [llength $xbar_pins] crossbar side, [llength $test_pins] test and reset, clk"

# Place pins in order along a vertical edge, from a start height upward or downward.
proc place_edge_pins {pins x start direction pitch} {
  global edge_layer edge_pin_size
  set y $start
  foreach pin $pins {
    place_pin -pin_name $pin -layer $edge_layer -location [list $x $y] -pin_size $edge_pin_size -force_to_die_boundary
    set y [expr {$y + $direction * $pitch}]
  }
}

# place core pins on the west edge
# Spread them over the whole edge in whole pairs of tracks.
set edge_tracks [expr {int(($die_height - 2 * $edge_offset) / $edge_pitch)}]
set core_step [expr {max(1, $edge_tracks / [llength $core_pins])}]
set core_span [expr {([llength $core_pins] - 1) * $core_step}]
set core_start [expr {$edge_offset + (($edge_tracks - $core_span) / 2) * $edge_pitch}]
place_edge_pins $core_pins 0 $core_start 1 [expr {$core_step * $edge_pitch}]

# place the clock pin at the middle of the east edge
set middle_track [expr {round(($die_height / 2 - $edge_offset) / $edge_pitch)}]
set clock_y [expr {$edge_offset + $middle_track * $edge_pitch}]
place_pin -pin_name clk -layer $edge_layer -location [list $die_width $clock_y] -pin_size $edge_pin_size -force_to_die_boundary

# place test and reset pins just above the clock
place_edge_pins $test_pins $die_width [expr {$clock_y + 2 * $edge_pitch}] 1 $edge_pitch

# place crossbar pins on the lower half of the east edge
# Fill the east edge downward from below the clock, then the south edge westward from the corner.
set lower_tracks [expr {$middle_track - 1}]
set east_pins [lrange $xbar_pins 0 [expr {$lower_tracks - 1}]]
set south_pins [lrange $xbar_pins $lower_tracks end]
place_edge_pins $east_pins $die_width [expr {$clock_y - 2 * $edge_pitch}] -1 $edge_pitch
set x [expr {$overflow_offset + floor(($die_width - $core_margin_x - $overflow_offset) / $overflow_pitch) * $overflow_pitch}]
foreach pin $south_pins {
  place_pin -pin_name $pin -layer $overflow_layer -location [list $x 0] -pin_size $overflow_pin_size -force_to_die_boundary
  set x [expr {$x - $overflow_pitch}]
}
puts "pins: [llength $east_pins] crossbar pins on the east edge, [llength $south_pins] on the south edge"

# insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell

write_db $build_dir/2_1_floorplan.odb
