# Fulvetta-XBAR top timing setup

source $::env(TOP_DIR)/../common/platform.tcl
source $::env(TOP_DIR)/../common/checks.tcl

# corners
# The SRAMs have a typical view only, which stands in at both corners and is derated by the
# SDC. The partition's views are read when the partition flow has written them, one file a
# corner. Without them the partition is a black box and only the top's own paths are timed.
set slow_views [list $::env(TOP_SRAM_LIB)]
set fast_views [list $::env(TOP_SRAM_LIB_FAST)]
if {$::env(TOP_PARTITION_LIBS) ne ""} {
  lassign $::env(TOP_PARTITION_LIBS) partition_slow partition_fast
  lappend slow_views $partition_slow
  lappend fast_views $partition_fast
}
read_corners $slow_views $fast_views

read_db $stage_input
read_sdc $::env(TOP_SDC)
set_parasitics

# Keep the repairs off the gates that synthesis leaves out (config.mk).
set_dont_use {
  sky130_fd_sc_hd__a2111oi_* sky130_fd_sc_hd__o41ai_* sky130_fd_sc_hd__nor4_* sky130_fd_sc_hd__nor4b_*
  sky130_fd_sc_hd__nor4bb_* sky130_fd_sc_hd__o311ai_* sky130_fd_sc_hd__a311oi_*
}
