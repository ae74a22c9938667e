name,figure,value
fulvetta_xbar,bench_return_latency_cycles,8
fulvetta_xbar,bench_snoop_latency_cycles,8
fulvetta_xbar,bench_sustained_beats_per_kcycle,1996
fulvetta_xbar,cell_area_um2,646767
fulvetta_xbar,core_area_um2,5.35571e+06
fulvetta_xbar,die_area_um2,5.4066e+06
fulvetta_xbar,excepted_endpoints,5126
fulvetta_xbar,exceptions,10
fulvetta_xbar,hold_slack_ns,0.060117
fulvetta_xbar,max_delays_ns,12.5
fulvetta_xbar,period_ns,12.5
fulvetta_xbar,power_mw,171.41
fulvetta_xbar,setup_slack_ns,0.052696
fulvetta_xbar,synth_cells,37591
fulvetta_xbar,timed_endpoints,51209
fulvetta_xbar,wire_length_um,3.93978e+06
port_agent,bench_return_latency_cycles,8
port_agent,bench_snoop_latency_cycles,8
port_agent,bench_sustained_beats_per_kcycle,1996
port_agent,cell_area_um2,243091
port_agent,core_area_um2,524523
port_agent,die_area_um2,541800
port_agent,excepted_endpoints,1296
port_agent,exceptions,6
port_agent,hold_slack_ns,0.098862
port_agent,max_delays_ns,12.5
port_agent,period_ns,12.5
port_agent,power_mw,17.4999
port_agent,setup_slack_ns,1.26068
port_agent,synth_cells,18686
port_agent,timed_endpoints,24111
port_agent,wire_length_um,1.08336e+06
