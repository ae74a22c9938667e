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
