# Fulvetta-XBAR top ECO settings
# They stand apart from route_settings.tcl, so that a change here reruns the ECO stage alone.

# Clock pins may see 150 ps of slew at tt, which is about 0.2 ns at ss.
set eco_clock_slew_limit 0.20

# Useful skew in the ECO: leaves that capture endpoints below this setup slack at ss are delayed
# by one clock buffer where their registers' launch and hold slack allow. At ff the buffer's delay
# is taken as this fraction of its delay at ss (1.652 against 4.384 ns of clock arrival in the
# sign-off of run fulvetta_xbar_release).
set eco_skew_slack -0.01
set eco_skew_cell sky130_fd_sc_hd__clkbuf_2
set eco_skew_fast_ratio 0.40
set eco_skew_setup_margin 0.10
set eco_skew_hold_margin 0.08

# Antenna repair after the ECO's route, in its session, where the router keeps its routes and
# routes only the nets that the diodes touch. The detailed route stage takes up to three rounds.
set eco_antenna_rounds 3

# Setup margin of the ECO's timing repair. It times the nets that it changes on placement
# estimates: in run fulvetta_xbar_eco2 its repair ended at +0.052 ns at ss on them, and the
# extracted wires of the same database gave -0.118 ns.
set eco_setup_margin 0.20

# A buffered constant is split to tie cells at its loads when a load sees more slew than this at
# ss, the SDC's 0.5 ns less 20%.
set eco_tie_slew 0.40

# A signal net whose loads see more slew than this at ss on the extracted wires gets a buffer
# halfway to its far loads, before repair_design. The resizer judges a net by its Steiner tree,
# and in run fulvetta_xbar_eco2 48 of the 81 slew misses lay on nets whose routes ran longer than
# that tree or carried diodes (0.52 to 0.70 ns at ss before and after its repair); the others lay
# on two buffered constants and on the H-tree.
set eco_split_slew 0.45
set eco_split_buffer sky130_fd_sc_hd__buf_8
# Longest step between the buffers of a split net, from the driver toward its farthest load.
set eco_split_length 400.0

# Rounds of the check of the routed wires against the H-tree's, each of which routes again the
# nets that meet an H-tree wire and stops holding the H-tree nets that they met.
set eco_check_rounds 3

# Hold the H-tree's wires as special wires while the changed nets are routed (1), or route them
# as nets with their rule, which the router may move (0). Held, the router crossed or came too
# near the held wires in runs fulvetta_xbar_eco5, fulvetta_xbar_tree2 and fulvetta_xbar_eco6
# (runs/closure_eco_hold.rst): it reads a special wire as a fixed shape with the layer's own
# spacing and, at the south-east SRAM's clk1 tap, routed along held met1 to met3 wires. Routed
# as nets with their rule, the router keeps the rule's spacing against every net it moves.
set eco_hold_htree 0
