# Fulvetta-XBAR top settings from the clock tree on

set scan_flop_pattern {sky130_fd_sc_hd__s*df*}

# H-tree
# At ss a clkbuf_16 costs about 0.3 ns a stage whatever its wire. Repeaters every 300 um put the
# partition taps at 3.43 ns, so the tree takes as few stages as its slew allows. With a repeater
# every 1,200 um, the routed top of run fulvetta_xbar_eco2 had 0.589 ns of slew at ss at the end of
# the trunk (1,105 um apart, 1,387 um of global route, driven from the root alone) and 0.607 and
# 0.612 ns at the ends of the two paths to the south SRAMs' clk1 taps (1,238 and 1,249 um apart,
# 1,497 and 2,153 um of route), against the 0.5 ns limit; no path under 1,000 um apart broke it.
# Paths longer than 1,000 um now get a repeater every 1,000 um or less, evenly spaced, the trunk
# too. Partition taps sit 10 um inside the spine from the partition's clk pin, and SRAM taps 8 um
# outside the macro edge nearest the clock pin, among the edges with at least
# sram_tap_clearance of core beyond them. The south SRAMs' bottom edges lie 51.8 um from the die
# edge, and the route to a clk1 tap below one of them ran around the macro's far side and back
# along that strip (2,153 um for 1,249 um apart, above); their clk1 taps now go beside the macro's
# edge on the spine, 29 um from the pin.
set htree_buffer sky130_fd_sc_hd__clkbuf_16
set htree_segment 1000.0
# The global router's G-cell (its GCELLGRID step), on which the H-tree's horizontal runs are laid.
set htree_gcell 6.9
set partition_tap_offset 10.0
set sram_tap_offset 8.0
set sram_tap_clearance 60.0
set reg_tap_sinks 800
set south_band_height 200.0

# clock tree below the taps
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_cluster_size 20
set clock_cluster_diameter 60
# The tree builder does not hold its leaves to that diameter (on the placement at d3035e3, 14 of
# 91 register leaves spanned 190 to 366 um), so the tree stage splits every leaf whose registers
# span more than this half-perimeter. On that placement the split made 19 leaf drivers and left
# every register leaf within the bound, for 24 ps of setup at ss after the tree's repair.
set leaf_span_limit 150.0

# tap balancing
# The taps and leaves are balanced on placement wires, and the top's leaves grow on their routes:
# on the routed top at d3035e3 the top's register mean came 0.253 ns after the partitions' at ss
# and 0.113 ns at ff, against 0.05 ns. The top's register and gate taps therefore aim this much
# ahead of the partitions' register arrival (late arrivals, as the balancing measures them). The
# SRAM taps, whose clock pins sit 8 um from their taps, aim at it. With 0.20 ns the routed top of
# run fulvetta_xbar_release (a60dcf2) had its register mean 0.173 ns before the partitions' at ss
# and 0.033 ns before at ff, so the leaves grew by about 0.03 ns on their routes at ss, not 0.20.
# With 0.05 ns the routed top of run fulvetta_xbar_eco2, after the ECO stage's clock driver sizing,
# had its register mean 0.054 ns after the partitions' at ss and 0.047 ns after at ff. Between the
# two runs the offset moved 1.51 times the aim at ss and 0.53 times at ff, so an aim of 0.10 ns
# puts them at about -0.02 ns at ss and +0.02 ns at ff, the least for the worse of the two.
set route_allowance 0.10
# The delay cells go in ahead of a tap buffer, so each drives a single input.
set delay_cell sky130_fd_sc_hd__clkdlybuf4s50_1
set fine_delay_cell sky130_fd_sc_hd__clkbuf_2
set balance_rounds 6

# A clkbuf_2 that drives a leaf's registers added 0.33 ns to a leaf of a few registers and 0.47
# ns to one of 20 at ss on placement wires, against 0.26 ns when it drives one buffer. A leaf is
# delayed only when it is early by at least 70% of that last cell, so that it is never pushed
# far past the target.
set leaf_rounds 3
set leaf_driver_delay 0.30
set leaf_driver_load_delay 0.0085
set leaf_threshold 0.7

# repair after the tree
set setup_margin 0.05
set hold_margin 0.10

# Keep slew and capacitance 30% inside the limits on routed wires, so that incremental routes
# after each repair do not put nets back over the limits. A slew margin of 50% stopped the first
# repair at global route on a stack overflow (about 35,000 nested calls of OpenSTA's levelizer
# under repair_design's repeater sizing), on the tree databases of d3035e3 and of this tree stage
# alike, where 30% ran through.
set slew_margin 30
set cap_margin 30

# H-tree routing
# The H-tree from the clk pin to the taps gets a rule of its own, 0.6 um on met4 and met5 at its
# 1.6 um minimum, and the router's clock layer range is met4 to met5. Each of its wires fits one
# track, because the router's 3D search stops on a net that costs more tracks than a G-cell has
# free (GRT-0183), and a 6.9 um G-cell holds two met5 tracks, of which the 0.15 adjustment leaves
# one. A 0.8 um met4 rule at 0.8 um spacing takes two tracks and left overflow after 108 extra
# iterations. The clock layer range holds every clock net above the leaves, so the upper levels
# of the trees below the taps move up as well.
set htree_rule htree_clock
set htree_layers met4-met5
set htree_met4_width 0.6
set htree_met4_spacing 0.3

# global route
# The layer adjustments are those of the floorplan's corridor arithmetic (settings.tcl). A run
# with met2 at 0.3 was stopped with overflow left after 20 extra iterations, and with these values
# the overflow was gone after 19.
set congestion_iterations 100

# The incremental routes after each repair may leave a little overflow, which detailed routing
# clears and each congestion report shows. Legalizing 1,200 repair and hold buffers moved cells
# all over the top, and the first incremental route without a bound was still in the maze router
# after 45 minutes.
set incremental_congestion_iterations 20

# antennas
# The SRAM LEF and the partition abstract carry no antenna values, so every input pin of both
# gets this gate area in the database and in the run-time LEF copies that sign-off reads.
set macro_gate_area 0.06
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30

# Antennas are repaired on the global routes after each repair round, where diodes can still
# move, and on the detailed wires in the detailed route's own session. Before the partition's abstract carried its pins' gate and
# diffusion areas and every port had a buffer, one round on the global routes found 2,582
# violations and put in 4,336 diodes, and the reroute around them stalled.
set route_antenna_iterations 5

# Repair at global route works on the routes' own parasitics, which read within a few tens of
# picoseconds of the extracted wires, so its margins are small.
set route_setup_margin 0.05
set route_hold_margin 0.08

# Stop before detailed routing when global routing leaves more than this on the table. The
# repairs here see their own new cells on placement wires, and the routes read worse once those
# are routed: after two rounds that each reported no setup miss, the global routes read -0.489 ns
# of setup at ss on the ordering point's busy vector and -0.227 ns of hold at ff on three scan
# inputs. The ECO stage repairs both on the extracted wires, so detailed routing starts from up to
# these figures.
set route_setup_limit -0.60
set route_hold_limit -0.30

# detailed route
# Two rounds of antenna repair follow the detailed route in its own session. Before the global
# routes were repaired, 8,961 diodes put in after the detailed route left the router unconverged
# after 55 minutes; the routed top at d3035e3 left 277 nets, for which two rounds are planned.
set route_end_iteration 64
# Two rounds left 6 nets on the routed top of run fulvetta_xbar_release (228, then 26, then 6).
set route_antenna_rounds 3

# fill
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Report clock latency and skew at the register clock pins, corner by corner.
proc report_clock_tree_figures {title} {
  puts "clock tree $title"
  foreach corner {slow fast} {
    puts "corner $corner"
    report_clock_latency -scenes $corner -digits 3
    report_clock_skew -setup -scenes $corner -digits 3
  }
}

# Return the worst setup and hold slack over both corners, in ns.
proc worst_slacks {} {
  return [list [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
}

# Return the worst slack of one corner, in ns.
proc corner_slack {corner min_max} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $min_max] * 1e9}]
}

# Write a timing report for a stage, and print each corner's worst slacks.
proc report_stage_timing {path title} {
  sta::redirect_file_begin $path
  puts "fulvetta_xbar $title"
  report_design_area
  foreach corner {slow fast} {
    puts [format "corner %s: setup %.3f ns (TNS %.3f ns), hold %.3f ns (TNS %.3f ns)" $corner \
      [corner_slack $corner max] [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max] * 1e9}] \
      [corner_slack $corner min] [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min] * 1e9}]]
  }
  report_clock_tree_figures $title
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3
  report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 3
  report_checks -path_delay min -scenes fast -group_path_count 20 -format end -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
  foreach corner {slow fast} {
    puts [format "%s, %s: setup %.3f ns, hold %.3f ns" $title $corner [corner_slack $corner max] [corner_slack $corner min]]
  }
}

# Fail on an unconstrained endpoint. Without the partition's timing view its pins have no arcs,
# so an endpoint fed only from a partition is counted apart, as in the placed timing stage.
proc check_top_constrained {} {
  set unconstrained [lrange [lindex [sta::check_timing_cmd 0 0 0 0 1 0 0] 0] 1 end]
  set partition_fed 0
  set bounded 0
  set faults {}
  foreach name $unconstrained {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports $name]
    }
    # An endpoint reached only from an asynchronous reset pin has no clocked path, and its one
    # bound is the pin's set_max_delay, which check_timing does not count.
    if {[llength [find_timing_paths -to $pin -path_delay max]]} {
      incr bounded
      continue
    }
    set outside 0
    set starts [get_fanin -to $pin -startpoints_only -flat]
    foreach start $starts {
      set inst [$start instance]
      if {$inst eq "NULL" || [get_property $inst ref_name] ne "port_agent"} {
        incr outside
      }
    }
    if {$::env(TOP_PARTITION_LIBS) eq "" && [llength $starts] && !$outside} {
      incr partition_fed
    } else {
      lappend faults $name
    }
  }
  puts "check: [llength $faults] unconstrained endpoints, $partition_fed fed only by a partition without a timing view, $bounded bounded by set_max_delay alone"
  if {[llength $faults]} {
    error "[llength $faults] unconstrained endpoints, the first [lindex $faults 0]"
  }
}
