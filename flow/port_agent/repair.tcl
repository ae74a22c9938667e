# Port agent placement repair

set input_stage 3_2_scan
source $::env(PORT_AGENT_FLOW_DIR)/open.tcl

# buffer ports
# A buffer at every port gives the top a known pin load and drive. Outputs get buf_8, because
# the wire from a far register ends on that buffer's gate, and buf_2's gate was too small for
# the antenna rule on 800 um of met4 even with eleven diodes.
buffer_ports -inputs -buffer_cell sky130_fd_sc_hd__buf_2
buffer_ports -outputs -buffer_cell sky130_fd_sc_hd__buf_8

# Keep every port net between its pin and its buffer untouched. Hold repair put delay cells on
# crossbar pin nets up to 44 um from the pin, where the wire has no diffusion to drain it.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$bterm getName] eq "clk"} continue
  $net setDoNotTouch 1
  incr kept
}
puts "repair: $kept port nets kept untouched"
estimate_parasitics -placement

# repair slew, capacitance and fanout
repair_design

# repair setup
repair_timing -setup -repair_tns 100

report_worst_slack -max -digits 3
report_tns -digits 3
write_db $build_dir/3_3_repair.odb
