run,commit,level,stage reached,WNS,TNS,hold,overflow,DRC count,area,note
port_agent_place,5649adf,port_agent,detailed placement,0.182,0,0.045,not run,not run,226735,RTL 9aed1db; ideal clocks; hold at ff; 43.1% utilization of 501.40 x 1082.56 um
return_lines,9aed1db,port_agent,synthesis,,,,,,,RETURN_LINES 4/5/6: 17267/18033/18677 cells against 15000; 5 kept for the workload goal (1727 at 4)
fulvetta_xbar_place_a,b46f5a0,fulvetta_xbar,detailed placement,-4.945,-2436.105,0.021,not run,not run,472845,SDC before 5649adf; presetn bound below its input delay stopped repair; ordering loop -4.382; flow of b46f5a0 without its region and with the default port buffer (clkdlybuf4s15_1)
fulvetta_xbar_place_region,b46f5a0,fulvetta_xbar,global placement,,,,,,,GPL-0301 on the ordering-point region (95% of it counted as fixed); region dropped
fulvetta_xbar_place_b,b46f5a0,fulvetta_xbar,detailed placement,-0.213,-1.746,0.021,not run,not run,482664,SDC e805f2e; wire-length placement; flow of b46f5a0 without its region
fulvetta_xbar_place_c,40111e9,fulvetta_xbar,global route,-0.009,-0.013,0.028,0,not run,,RTL before b80745f; timing-driven placement; corridor 88% of adjusted tracks
fulvetta_xbar_place_d,1d61bdf,fulvetta_xbar,global route,1.236,0,-0.026,0,not run,482239,RTL b80745f; ideal clocks; hold at ff; die 2438.92 x 2216.80 um; partition 500.48 x 1082.56 um; corridor 81% of adjusted tracks; 185 supply wires cross the keep-out
top_synth,b80745f,fulvetta_xbar,synthesis,,,,,,,37595 cells (4 SRAMs) against 17000; ordering point 13845 and data crossbar 11853
port_agent_route,32ba8eb,port_agent,final database and views,0.175,0,0.097,0,0,246028,RTL b80745f; extracted RC; setup at ss and hold at ff; 83 antenna nets after 1383 diodes; 47% utilization; skew 0.859 ns at ss; sign-off FAIL with antenna electrical clocks coverage and mutants pending
fulvetta_xbar_cts,4e5c85d,fulvetta_xbar,clock tree,0.208,0,0.088,not run,not run,,partition a black box; placement wires; H-tree 52 buffers and 24 taps; partition registers 3.962-3.968 ns and top taps 3.808-4.003 ns at ss; top registers 3.020-4.141 ns; 61 delay cells; 286 hold buffers
fulvetta_xbar_route_a,0685d28,fulvetta_xbar,global route,-2.267,-84.852,-0.147,0,not run,,partition views read; stopped at the timing gate; scan_en to partitions -2.267 (flow SDC at 12.5 ns); functional worst -0.807 from a 0.516 pF global-route detour; 1789 antenna nets before repair; 36.57% routing use
port_agent_mutants_a,797bf31,port_agent,bench coverage and mutants,,,,,,,signoff --only design/bench/coverage/mutants -j 4; mutants 28 of 30 (1 proved equivalent) and 18 of 20; survivors agent_drop_record.sv:42 agent_secded_check.sv:47 agent_request_queue.sv:84 agent_write_buffer.sv:149; lines 100% and branches 98.96%; 1996 beats per kcycle; snoop and return latency 8
fulvetta_xbar_mutants_a,797bf31,fulvetta_xbar,bench coverage and mutants,,,,,,,signoff --only lock/design/bench/coverage/mutants -j 4; mutants 29 of 30 and 17 of 20; survivors ordering_point.sv:239 ordering_point.sv:414 (two) reset_sync.sv:22; lines 100% and branches 98.81%; 1996 beats per kcycle; snoop and return latency 8
port_agent_mutants_b,69b5855,port_agent,bench coverage and mutants,,,,,,,new tests; mutants 30 of 30 (1 proved equivalent) and 19 of 20; survivor agent_request_queue.sv:84 (request ID reaches no pin of the top); lines 100% and branches 98.96%; 1996 beats per kcycle; snoop and return latency 8
fulvetta_xbar_mutants_b,69b5855,fulvetta_xbar,bench coverage and mutants,,,,,,,new tests; mutants 30 of 30 and 17 of 20; survivors ordering_point.sv:414 (two; request ID) reset_sync.sv:22 (status reset release); lines 100% and branches 98.81%; 1996 beats per kcycle; snoop and return latency 8
port_agent_mutants_c0,69b5855,port_agent,bench,,,,,,,working tree with the chained WriteBack case later committed as 45fced3; SIGNOFF FAIL as port_agent_mutants_c
port_agent_mutants_c,45fced3,port_agent,bench,,,,,,,SIGNOFF FAIL; run test=wb_order fails on the RTL (line 15db written with 15da's data); coverage and mutants not judged; 1996 beats per kcycle; snoop and return latency 8
port_agent_mutants_d,45fced3,port_agent,none,,,,,,,SIGNOFF ERROR; a trial tb/pending beside signoff/pending; removed
fulvetta_xbar_mutants_c,45fced3,fulvetta_xbar,bench,,,,,,,SIGNOFF FAIL; run test=wb_order fails on the RTL as at port_agent_mutants_c; coverage and mutants not judged; 1996 beats per kcycle; snoop and return latency 8
fulvetta_xbar_ci_coverage,45fced3,fulvetta_xbar,bench and coverage,,,,,,,command of the CI coverage step with --out build/verif/ci_coverage; 109 s; SIGNOFF FAIL on test=wb_order
fulvetta_xbar_ci_step,45fced3,fulvetta_xbar,bench and coverage,,,,,,,copy of the CI coverage step with the step summary of scripts/ci.sh before its commit; 117 s; the summary named the step as failed
port_agent_closure_a,8581981,port_agent,global route,,,,0,not run,,flow of 8581981 with the port nets still untouched at antenna repair; stopped by ODB-0373 (diode on xbar_lane0_data[29])
port_agent_closure_b,8581981,port_agent,global route,,,,GRT-0232,not run,,flow of 8581981 with two antenna rounds at global route; round 2 found 64 violations and added 165 diodes; incremental route stopped on congestion over 10 min into the stage
port_agent_closure,8581981,port_agent,final database and views,-0.134,-0.371,0.111,0,0,246563,RTL b80745f; extracted RC; setup at ss (flow SDC; only scan_en to SCE; sign-off +0.889) and hold at ff; 0 antenna nets after 736 diodes; port skew 0.143 ns at ss; clock slew 106 ps at tt; LEF unchanged; sign-off PASS
port_agent_mutants_e,3b59fda,port_agent,bench coverage and mutants,,,,,,,--out build/verif/fix_pa_mut; mutants 30 of 30 (1 proved equivalent) and 19 of 20; survivor agent_request_queue.sv:84; lines 100% branches 98.97%; 1996 beats per kcycle; latencies 8
fulvetta_xbar_mutants_d,3b59fda,fulvetta_xbar,bench coverage and mutants,,,,,,,--out build/verif/fix_top_mut; mutants 30 of 30 and 17 of 20; survivors ordering_point.sv:414 (two) and reset_sync.sv:22 (u_reset_sync_status); lines 100% branches 98.81%; 1996 beats per kcycle; latencies 8
port_agent_mutants_f,06dce32,port_agent,bench coverage and mutants,,,,,,,--out build/verif/tm_pa_mut; scan and test-mode monitor and rst_n test-mode release; 30 of 30 and 19 of 20; survivor agent_request_queue.sv:84; branches 99.49%; 1996; latencies 8
fulvetta_xbar_mutants_e,06dce32,fulvetta_xbar,bench coverage and mutants,,,,,,,--out build/verif/tm_top_mut; 30 of 30 and 17 of 20; survivors ordering_point.sv:414 (two) and reset_sync.sv:22; branches 99.01%; 1996; latencies 8
port_agent_mutants_g,44ea86b,port_agent,bench coverage and mutants,,,,,,,--out build/verif/final_pa_mut; 30 of 30 and 19 of 20; survivor agent_request_queue.sv:84 (caught by tb/tb_port_agent.sv run by hand); lines 100% branches 99.49%; 1996; latencies 8
fulvetta_xbar_mutants_f,44ea86b,fulvetta_xbar,bench coverage and mutants,,,,,,,--out build/verif/final_top_mut; 30 of 30 and 18 of 20; reset_sync.sv:22 caught by test=reset_apb; survivors ordering_point.sv:414 (two; the stored ID reaches no pin); lines 100% branches 99.01%; 1996; latencies 8
port_agent_mutants_h,895720c,port_agent,bench coverage and mutants,,,,,,,--out build/verif/extra_pa_mut with tb_port_agent as an extra bench (seeds 1 to 3); 30 of 30 and 20 of 20; no survivor; by the top's bench alone 100% and 95%; lines 100% branches 99.49%; 1996; latencies 8
port_agent_rtlfix_a,8ac9410,port_agent,views,,,,0,0,,outline derived from the grown cells came out 504.16 x 1088 um and the LEF no longer fitted the top; outline fixed at 500.48 x 1082.56 um
port_agent_rtlfix_b,68d3a88,port_agent,global route,,,,,,,repair_design stopped on GRT-0183 (heap underflow) on a gated clock net; non-default rules now taken off
port_agent_rtlfix_c,68d3a88,port_agent,global route,-0.271,,0.104,,,,incremental route after repair stopped on GRT-0232; incremental routes may now leave overflow
port_agent_rtlfix_d,68d3a88,port_agent,global route,,,,,,,repair_antennas stopped on GRT-0232 beside the crossbar pins; met1 and met3 adjustments lowered to 0.5 and 0.1
port_agent_rtlfix_e,e647d75,port_agent,sign-off,1.128,0,0.068,0,0,243230,SIGNOFF FAIL on clocks (3 port registers 0.631 ns late with 542 ps slew behind a clkdlybuf4s15_1) and on drc and lvs from a stale GDS that the makefile left in place
port_agent_rtlfix,f6cf6b5,port_agent,sign-off,1.128,0,0.068,0,0,243230,clkbuf_4 for branch registers; SIGNOFF OPEN with clocks slew 168 ps against 150 ps on 3 of 4006 pins listed in signoff/pending; 26 checks pass
fulvetta_xbar_grt_a,69e79ba,fulvetta_xbar,global route,-0.366,,-0.061,0,,,repair_design on global-route parasitics stopped on GRT-0183 on a tap net; non-default rules now taken off
fulvetta_xbar_grt_b,69e79ba,fulvetta_xbar,global route,-0.366,,-0.061,0,,,repair_design on global-route parasitics reran the router per repeater and was stopped after 12 minutes in its first pass
fulvetta_xbar_grt_c,55a51b9,fulvetta_xbar,global route,-0.536,-21.785,-0.393,0,,3580112,one repair round on route parasitics read back from SPEF; stopped at the gate
fulvetta_xbar_grt,55a51b9,fulvetta_xbar,global route,-0.288,-11.928,0.072,0,,3581441,two repair rounds; 369 slew misses and 1780 antenna nets left; 1216 s
fulvetta_xbar_drt_a,55a51b9,fulvetta_xbar,detailed route,,,,,0,,first route clean in 43 min; antenna round 1 put in 8961 diodes and its reroute still held 28636 violations after 55 min; stopped
fulvetta_xbar_signoff,55a51b9,fulvetta_xbar,sign-off,-1.043,-12.896,0.053,0,0,3581441,detailed route with antenna rounds cut to 0 (scratch copy of the stage); 2421 antenna nets; figures from the flow's extracted report; sign-off result in runs/fulvetta_xbar_signoff.rst
fulvetta_xbar_signoff_b,7aa3e4d,fulvetta_xbar,sign-off,-1.043,-13.17,-0.037,0,0,612140,second whole sign-off with the crossings and allow entries and the pending rows; 25 checks pass (drc and lvs among them); antenna slack clocks and levels open; electrical fails on 736 unbuffered input ports (listed since)
fulvetta_xbar_electrical,7d1c5ad,fulvetta_xbar,sign-off (electrical only),,,,,,,--only electrical after the port_buffers row was listed; OPEN
port_agent_centroid,43d27b8,port_agent,sign-off,1.300,0,0.088,0,0,243090,clkbuf_4 branch buffers at their registers' centroid; -0.1 ns minimum port delays; abstract with pin antenna data; SIGNOFF FAIL on record (1300 excepted endpoints against 1296 recorded) with clocks still open at 168.51 ps on the same 3 pins
port_agent_closure,ace54fa,port_agent,sign-off,1.261,0,0.099,0,0,243090,clkbuf_8 branch buffers at the centroid; SIGNOFF PASS (28 checks) with --record; worst clock-pin slew 106.7 ps at tt
fulvetta_xbar_closure_a,43d27b8,fulvetta_xbar,global route,-1.018,,-0.443,,,,port buffers and antenna repair at global route; first incremental route after the repairs still in the maze router after 45 minutes; stopped
fulvetta_xbar_fence,43d27b8,fulvetta_xbar,global route,-1.018,,-0.443,,,,lane regions without a group: placement identical to fulvetta_xbar_closure_a; stopped
fulvetta_xbar_eco_copy,d3035e3,fulvetta_xbar,ECO,-1.043,,-0.005,,,,ECO stage on a copy of the first routed top: 2364 nets rerouted; its detailed route began with 99431 violations after 20 minutes (a whole route); stopped
fulvetta_xbar_closure_grt,d3035e3,fulvetta_xbar,global route,-0.489,,-0.227,,,,H-tree rule and pin buffers; 1243 antenna nets before repair and 6 after (4349 diodes); stopped at the timing gate of -0.30/-0.10 and carried on
fulvetta_xbar_closure,d3035e3,fulvetta_xbar,sign-off,-1.267,40.62,-0.428,0,0,627870,detailed route 0 violations and 277 antenna nets; fill and final from the detailed route by hand; SIGNOFF OPEN (antenna; slew 1912 pins; capacitance 7 pins; setup; hold on one scan path; port skew 1.155 ns; clock slew 872 ps); DRC and LVS pass
fulvetta_xbar_closure_eco,27b1914,fulvetta_xbar,ECO,,,,,,,"ECO stage on fulvetta_xbar_closure's detailed route: repairs met setup +0.012 and hold +0.050 on their own view; detailed route 119503, 104369 and 100217 violations after three passes; stopped"
fulvetta_xbar_leaf_split,69ff2f5,fulvetta_xbar,global route,-0.738,,-0.221,0,,,tree stage splits 14 register leaves over 150 um (19 drivers); global route with a 50% slew margin stopped in the first repair_design on a stack overflow in OpenSTA's levelizer (before repair -0.738 ns setup at ss and -0.221 ns hold at ff)
fulvetta_xbar_margin50,69ff2f5,fulvetta_xbar,global route,,,,0,,,tree database of d3035e3 with the 50% slew margin: the same stack overflow in the first repair_design; margin back to 30%
fulvetta_xbar_margin30,7813e04,fulvetta_xbar,global route,-0.535,,-0.376,0,,,leaf split and 30% slew margin at placement density 0.55: first repair round -0.535 ns setup and -0.376 ns hold with 1236 antenna nets before repair; still in its second round after 40 minutes; stopped
fulvetta_xbar_density40,a60dcf2,fulvetta_xbar,global route,-0.294,,0.063,0,,,placement density 0.40 with the leaf split and route allowance: first global route 49 s (6 min 28 s at 0.55); both repair rounds and antenna repairs in 774 s; 1299 then 23 antenna nets before repair and 0 after
port_agent_release,a60dcf2,port_agent,sign-off,1.261,0,0.099,0,0,243090,make signoff from an empty build folder: partition stages to views in about 25 minutes; SIGNOFF PASS (28 checks)
fulvetta_xbar_release,a60dcf2,fulvetta_xbar,sign-off,-0.240,0.686,0.016,0,0,640220,make signoff from an empty build folder: global route 718 s (0 antenna nets after repair); detailed route 3200 s (0 violations; antenna rounds 228 then 26 then 6 nets); SIGNOFF FAIL (slack: setup 7 endpoints; electrical: slew 118 pins at ss; clocks: clock slew 309 ps on 29 pins; record; antenna open 6 nets); flat timing fails on setup at ss only; clock report fails on skew 0.766 ns and level offset 0.173 ns at ss
port_agent_eco,a118a4f,port_agent,sign-off,1.261,0,0.099,0,0,243090,stages of make signoff from an empty build folder; partition unchanged since a60dcf2; SIGNOFF PASS (29 checks)
fulvetta_xbar_eco,0197ff5,fulvetta_xbar,sign-off,-0.188,0.895,0.047,0,0,640870,"stages of make signoff from an empty build folder in parts (to the detailed route at a118a4f; ECO stage at c975174 stopped on a router segmentation fault after 75 min; fill to sign-off at 0197ff5 from the detailed route's database); tap aim 0.05 ns; global route -0.333 ns after repair; detailed route 7477 s (0 violations; antenna rounds 416 then 90 then 25 then 1 net); SIGNOFF FAIL (26 passed; record failed; open: slack 11 endpoints, electrical slew 145 pins at ss, clocks slew 237 ps on 16 pins, antenna 1 net)"
port_agent_eco2,a56e34d,port_agent,sign-off,1.261,0,0.099,0,0,243090,partition sign-off alone on the build folder of run port_agent_eco (inputs unchanged since a118a4f); SIGNOFF PASS (29 checks)
fulvetta_xbar_eco2,8016860,fulvetta_xbar,sign-off,-0.118,0.280,0.047,0,0,643664,"ECO stage at 8016860 in the chain on the detailed route of run fulvetta_xbar_eco (5310 s; 975 nets rerouted; route 7060 to 0 violations; antenna rounds 18 then 2 then 1 then 1 net); fill at be15838 put back 144 H-tree wires; SIGNOFF FAIL with --record (24 passed; failed: routing and drc on one met4 spacing miss made by the fill rule, clocks on a pending row with nothing under it; open: slack 4 endpoints, electrical slew 81 pins at ss, antenna 1 net); clock report fails on level offset 0.054 ns at ss"
fulvetta_xbar_eco3,5649e8f,fulvetta_xbar,ECO stage (stopped),,,,,,,"ECO stage with tie cells at buffered constants' loads, a diode beside the routed antenna pin and 0.20 ns setup margin: route reached 0 violations, then repair_antennas stopped on a segmentation fault in dbInst::getBBox; reverted at 43b6d28"
fulvetta_xbar_eco2b,20be578,fulvetta_xbar,sign-off,-0.122,,0.046,0,0,,"ECO database of run fulvetta_xbar_eco2 with the second fill rule (5 H-tree wires put back, 7 moved ones kept); SIGNOFF FAIL (23 passed; routing, drc, lvs and parasitics fail on htree_reg_sw1_0_clk, open, with a met4 minimum-area miss); rule reverted at a14a142"
fulvetta_xbar_eco4,4156164,fulvetta_xbar,ECO stage (stopped),,,,,,,"ECO changes on the detailed route of run fulvetta_xbar_eco, by hand in a second checkout: route with 146 H-tree nets held as special wires reached 0 violations; antenna round 1 stopped on a segmentation fault in odb::dbWire::destroy (an H-tree net whose wire the repair had taken off); fixed at d3dae5b"
fulvetta_xbar_eco5,d3dae5b,fulvetta_xbar,sign-off,,,0.043,,,,"ECO changes on the old tree (ECO 5740 s; 69 long nets and 2 constants split; route 8381 to 0; antenna 33 to 4 to 1 to 1); final stage +0.068 ns setup at ss; SIGNOFF FAIL (24 passed): setup met (slack fails only on its stale pending row), slew 66 pins at ss, antenna 1 net (eco_split_58_net at an SRAM din pin), routing 3 met1 shorts and 4 met4 spacing misses beside held H-tree wires, LVS on the short, DRC 2 m4.2"
fulvetta_xbar_tree2,d3dae5b,fulvetta_xbar,sign-off (not finished),0.033,,0.059,0,,,"tree at 168edbc (trunk repeater, south SRAM clk1 taps on the spine edges, tap aim 0.10 ns), ECO at d3dae5b; global route setup -0.276 ns; detailed route 9527 s, 0 violations, 0 antenna nets; ECO 12448 s, 91 long nets split, route 14538 to 0, antenna 46 to 0; WNS and hold are the final stage's on the extracted wires; sign-off not finished: setup met, antenna 0 nets, slew 53 pins at ss, routing 77 shorts and 1 spacing miss between held H-tree wires and signal nets routed across them; drc and lvs outstanding"
fulvetta_xbar_eco6,987ab4f,fulvetta_xbar,sign-off,0.032,,0.058,0,,,"ECO at 987ab4f on the detailed route of run fulvetta_xbar_tree2 (ECO 15988 s; 156 H-tree nets held; route 14703 to 0; antenna 52 to 6 to 0; the stage's check read 0 H-tree conflicts); WNS and hold are the final stage's on the extracted wires; SIGNOFF FAIL (no --record; 26 passed; failed routing and record, open drc, lvs and electrical): setup, hold, clocks and antenna pass, slew 46 pins at ss, routing 21 short markers (6 pairs) at the south-east SRAM's clk1 tap and 14 met4 spacing misses beside held H-tree wires, LVS 3 shorts, DRC 5 m4.2; sign-off hold +0.059 ns"
port_agent_gfix,2160049,port_agent,sign-off,1.261,0,0.099,0,0,243090,"partition rebuilt from an empty build folder (make port_agent-final port_agent-views, 4 threads a stage, 8 in the detailed route), then signoff run --record: SIGNOFF PASS (28 checks); every recorded figure equal to run port_agent_eco2's"
fulvetta_xbar_gfix,2160049,fulvetta_xbar,detailed route,,,,0,0,,"top rebuilt from an empty build folder on the partition of run port_agent_gfix; H-tree cells and loads FIRM through the global route stage, first route's H-tree guides put back on 124 of 156 nets; global route 679 s, setup -0.301 ns at ss, hold +0.058 ns at ff, 0 antenna nets; detailed route 3545 s, 0 violations, 0 antenna nets; H-tree on met1 to met3 2.8/7.1/20.3% (runs/closure_htree_layers.rst); its ECO stage (eco.tcl as at 2160049) by hand in a scratch folder (6 threads, 2662 s): 0 H-tree conflicts in the check, 0 antenna nets, final stage +0.006 ns setup at ss, 12 slew pins"
fulvetta_xbar_gfix4,e325a52,fulvetta_xbar,sign-off,-0.007,-0.007,0.058,0,0,645410,"make at e325a52 from the tree stage on (partition and top to scan as in run fulvetta_xbar_gfix; the stages from the tree on started again three times at c2c90c5, 0d8c885 and e325a52, each stopped within its global route or detailed route); global route 638 s (-0.345 ns setup at ss, all 155 H-tree nets on their first guides); detailed route 3051 s, 0 violations, 5 antenna nets; ECO 5060 s at 8 threads (H-tree not held; 98 long nets split by 99 buffers; route and 3 antenna rounds to 0 violations and 0 antenna nets; check in its own session 0 H-tree conflicts); signoff --record: SIGNOFF FAIL, 23 passed; failed routing, lvs and parasitics on one open (htree_sram_0_lo_clk1_1_clk), slack -0.0075 ns at ss on 1 endpoint, clocks 153 ps slew at tt on 4 pins, drc only on a stale pending row (0 m4.2 misses); open electrical (slew 50 pins at ss); no shorts and no spacing misses"
fulvetta_xbar_r2a,fc0a967,fulvetta_xbar,sign-off,0.053,0,0.060,0,0,,"make fulvetta_xbar-eco2 at fc0a967 on the build folder of run fulvetta_xbar_gfix4 (new stage 5_2_eco2, 5515 s at 8 threads beside another run's detailed route: input 1 open net, setup -0.009 ns at ss on the ECO's extracted wires; 4 clock drivers sized up, 9 leaves split, 12 long nets split, repair_design 60 resized and 20 buffers, 1 setup resize; 264 nets rerouted, 8181 to 0 violations, antenna 23 then 5 then 0 nets; 0 H-tree conflicts, 0 open nets), then fill, final, GDS and images by make; WNS and hold are the sign-off's; signoff run (no --record): SIGNOFF FAIL, 25 passed, every fail a pending row with nothing under it (routing and LVS opens, parasitics, setup, clock-pin slew); open electrical: slew 11 pins at ss, worst 0.560 ns; clock-pin slew 109.6 ps at tt; IR 0.310%; make -k checks: all pass (flat timing setup +0.053 ns at ss, hold +0.060 ns at ff)"
fulvetta_xbar_r2b,f7ba15f,fulvetta_xbar,sign-off,,,,0,0,,"as fulvetta_xbar_r2a with chain points over a macro left out (eco2 4922 s; 5 nets at u_tagram1_lo left unsplit; antenna rounds 20/79, 2/17, 1/12 nets/diodes, 1 net left); signoff run (no --record): SIGNOFF FAIL, 24 passed; antenna fails on net29982 at u_tagram1_lo din0[4] (44 diodes; 11154.53 against 10963.52 on met4); slew 7 pins at ss, worst 0.625 ns; reverted at 92441f1"
port_agent_clean_fc0a967,fc0a967,port_agent,sign-off,,,,0,0,,"make signoff in a fresh clone with an empty build folder; partition stages 1658 s; SIGNOFF PASS (28 checks)"
fulvetta_xbar_clean_fc0a967,fc0a967,fulvetta_xbar,ECO,,,,0,0,,"the same make signoff, top: global route 836 s, detailed route 3947 s, ECO 5300 s, whose log repeats run fulvetta_xbar_gfix4's ECO log line for line; the second round found the same open net in its input; stopped in the second round at the end of the pass (top sign-off, checks and views not reached)"
fulvetta_xbar_r3,8266bf9,fulvetta_xbar,sign-off (stopped),-0.096,-0.189,,0,0,,"the clean make signoff's clone (fc0a967, fresh clone, empty build folder): its second round run to the end at eeea608 (5888 s; eco2 lines identical to run fulvetta_xbar_r2a), then make fulvetta_xbar-final fulvetta_xbar-gds fulvetta_xbar-routed-image at 8266bf9 (new stage 5_2_eco3, 963 s: 4 nets above 0.45 ns at ss, 7 repeaters on 3 nets, 1 driver sized up, 14 nets rerouted, 1 antenna round, 0 violations, 0 open nets); signoff run --record stopped after routing: electrical passes (slew 0 pins; fail only on the emptied pending row), slack fails on setup func ss -0.096 ns, 2 endpoints (u_tag_table0/entry[6] to u_target_port0/ret_data[9] and [33]): the H-tree repeater made the south register tap 0.258 ns later; make -k checks stopped"
fulvetta_xbar_r3b,c6169b0,fulvetta_xbar,sign-off,0.053,0,0.060,0,0,646767,"the same clone: make fulvetta_xbar-final fulvetta_xbar-gds fulvetta_xbar-routed-image at c6169b0 (5_2_eco3 858 s: as in fulvetta_xbar_r3, and delay cell htree_delay_56 taken out of the south register tap's path; 15 nets rerouted, 0 violations, 0 antenna nets, 0 open nets); signoff run --record: SIGNOFF FAIL, 28 passed, the one fail the emptied pending slew row; slew 0 pins, worst 0.4345 ns at ss; setup +0.0527 ns at ss, hold +0.0601 ns at ff; clock-pin slew 109.55 ps at tt; IR 0.30961%; power 171.41 mW; DRC, LVS pass; make -k checks beside it: all pass (flat timing +0.053/+0.060 ns; clock report skew 0.516 ns, level offset 0.019/0.036 ns); make views: 24 views present"
fulvetta_xbar_r3c,ae07f72,fulvetta_xbar,sign-off,0.053,0,0.060,0,0,646767,"signoff run --record on run fulvetta_xbar_r3b's build folder from a clone at ae07f72 (signoff/pending empty): SIGNOFF PASS, 29 passed (lock N/A in the clone; signoff run --only lock in the working checkout passes for both levels); figures in runs/signoff.csv"
fulvetta_xbar_htree_alone,fc0a967,fulvetta_xbar,detailed route (scratch),,,,,0,,"scratch sessions at 4 threads on the clean build's 5_1_grt.odb with scratch copies of the route scripts (not in the repository): the H-tree nets routed alone on guides moved to met4 and met5 and widened by one G-cell leave 7.5% of the tree's wire off met4 and met5 (29% in the committed stage), 0 violations in 297 s; the full route with that tree held FIXED reached 0 violations (51:44) but its antenna repair stops on the held nets (ANT-0016); record runs/closure_htree_route_first.rst"
port_agent_clean_db0cf1a,db0cf1a,port_agent,sign-off,1.261,0,0.099,0,0,243091,"make signoff in a fresh clone with an empty build folder and HOME unset; partition to views 1721 s; its sign-off inside make signoff: 27 passed, LVS failed (magic exited with -11, since magic crashes when HOME is unset); signoff run --record and signoff run --release on the same build folder with HOME set, from the working checkout: SIGNOFF PASS (28 passed) and SIGNOFF PASS (29 passed); figures equal to runs/signoff.csv"
fulvetta_xbar_clean_db0cf1a,db0cf1a,fulvetta_xbar,sign-off,0.053,0,0.060,0,0,646767,"the same make signoff (db0cf1a, fresh clone, empty build folder, HOME unset), uninterrupted, 419 min in all: global route 1080 s, detailed route 3911 s, ECO 7497 s (scratch runs beside it), second round 6382 s, third round 899 s; every stage log equal to the clean run at fc0a967 and run fulvetta_xbar_r3b but for times; its sign-off: 29 passed, LVS failed (magic exited with -11, HOME unset); make -k checks: all pass (flat timing +0.053/+0.060 ns; clock report skew 0.516 ns, level offset 0.019/0.036 ns); make views: 24 views; signoff run --release on the same build folder with HOME set, from the working checkout: SIGNOFF PASS, 31 passed (lock and record pass; setup +0.052696 ns, hold +0.060117 ns, 171.41 mW)"
port_agent_clean_240ee69,240ee69,port_agent,sign-off,1.261,0,0.099,0,0,243091,"make signoff in a fresh clone of the release commit 240ee69 with no build folder and HOME unset; partition to views 1622 s; its sign-off inside make signoff: SIGNOFF PASS, 28 passed (lock N/A in the clone); signoff run --record on its results from the working checkout: SIGNOFF PASS, 28 passed, runs/signoff.csv unchanged; signoff run --release: SIGNOFF PASS, 29 passed"
fulvetta_xbar_clean_240ee69,240ee69,fulvetta_xbar,sign-off,0.053,0,0.060,0,0,646767,"the same make signoff, uninterrupted, 00:12 to 06:11 (6.0 h), exit 0: placement 428 s, global route 806 s, detailed route 4076 s, ECO 6218 s, second round 4800 s, third round 780 s; every stage log equal to run fulvetta_xbar_clean_db0cf1a but for times; its sign-off: SIGNOFF PASS, 30 passed (lock N/A in the clone), LVS and DRC pass; setup +0.052696 ns, hold +0.060117 ns, 171.41 mW; make -k checks: all pass (flat timing +0.053/+0.060 ns; clock report skew 0.516 ns, level offset 0.019/0.036 ns); make views: 24 views; signoff run --record on its results from the working checkout: SIGNOFF PASS, 30 passed, runs/signoff.csv unchanged; signoff run --release: SIGNOFF PASS, 31 passed"
fulvetta_xbar_mutants_copy_a,6109307,fulvetta_xbar,bench and mutants,,,,,,,"--out build/s_mut2, bench of 0c639fa; 28 of 30 and 18 of 20; new survivors reset_sync.sv:22 in u_reset_sync_copy (test_mode stuck at 1) and config_sync.sv:119 (the arm mask stuck at 1); ordering_point.sv:414 (two) as before; 1996; latencies 8"
fulvetta_xbar_mutants_copy_b,6109307,fulvetta_xbar,bench coverage and mutants,,,,,,,"--out build/s_mut4 (bench of 208d789) and build/s_cov2 (bench of 67c687f); 29 of 30 and 18 of 20; reset_sync.sv:22 in u_reset_sync_copy caught by the lower bound on the grant after rst_n; config_sync.sv:119 survives (the arm that it masks is launched into a pclk end still in reset); lines 100% branches 99.03%; 1996; latencies 8"
port_agent_copy_a,0c639fa,port_agent,sign-off,1.261,0,0.099,0,0,243091,"make signoff in a clone of 0c639fa with an empty build folder (HOME set); partition to views 1859 s of stages; its sign-off inside make signoff: SIGNOFF FAIL, 27 passed; gatesim failed in reset_apb from seed3 on both netlists (the bench's presetn counting sweep left one cycle undecided; fixed in the bench at 94a536a)"
fulvetta_xbar_copy_a,0c639fa,fulvetta_xbar,global route (stopped),-1.094,-143.012,0.069,0,not run,,"the same make signoff; synthesis with the repaired RTL, placement 485 s, tree and repair 140 s; global route stopped at its gate (setup -1.094 ns at ss against -0.60 ns): the ordering point's busy vector through 31 clkbuf_1 in a row behind an a2111oi_4, 2150 wire buffers in chains up to 31 long; record runs/config_copy_repair.rst"
fulvetta_xbar_copy_c,0c639fa,fulvetta_xbar,global route (scratch),-0.380,,0.066,0,not run,,"copy of copy_a's build; global_route.tcl with scratch lines (not committed) that hold repair_design and repair_timing off the output nets of 155 gates of the slow families; global route 871 s; 1 antenna net after repair"
fulvetta_xbar_copy_b,3ed50dd,fulvetta_xbar,ECO (stopped),-0.465,-7.110,0.027,0,0,,"copy of copy_a's build (partition stamps rewritten for the clone's path, files dated back); synthesis without the slow gate families (37216 cells); placement 542 s, worst slack +0.54 ns; tree repair +0.167 ns setup; global route 938 s, -0.371 ns setup at ss, +0.067 ns hold at ff, 0 antenna nets, longest wire-buffer chain 4; detailed route 5473 s, 0 violations, 5 antenna nets; routed wires before the ECO's repair -0.465 ns setup at ss and +0.027 ns hold at ff (the figures of this row); stopped in the ECO stage because the RTL changed (8b1f8b0, design review D12)"
port_agent_copy_b,3ed50dd,port_agent,sign-off,1.261,0,0.099,0,0,243091,"the partition's sign-off inside copy_b's make signoff, on copy_a's partition build: SIGNOFF PASS, 28 passed (lock N/A in the clone); power 17.492 mW (17.521 mW before, from the new bench's activity)"
port_agent_copy_b_record,cbfe532,port_agent,sign-off (record),1.261,0,0.099,0,0,243091,"signoff run --record from the working checkout on copy_b's partition build (build linked to it, HOME set, --out build/signoff_record/port_agent): SIGNOFF PASS, 28 passed (lock passes; record N/A, the figures written); runs/signoff.csv changes only the partition's power, 17.521 to 17.4923 mW, from the new bench's activity"
port_agent_mutants_copy_c,804c6b0,port_agent,bench and mutants,,,,,,,"signoff run signoff/port_agent.toml --only design,bench,mutants with the bench of 804c6b0 (the random run gains response-order trials): 30 of 30 and 20 of 20, no survivor (agent_response_send.sv:59 ahead[18], that is ahead[2][4], now caught); by the top's bench alone 96.7% and 95.0%; before, with the bench of 3ed50dd, 29 of 30 with that survivor"
fulvetta_xbar_mutants_copy_c,804c6b0,fulvetta_xbar,bench coverage and mutants,,,,,,,"--out build/s_mut5 and build/s_cov3: 29 of 30 and 18 of 20; survivors config_sync.sv:119 (arm mask, see runs/mutants.rst) and ordering_point.sv:414 (two); lines 100% branches 99.03%; 1996; latencies 8"
fulvetta_xbar_mutants_copy_d,bfe1861,fulvetta_xbar,bench coverage and mutants,,,,,,,"RTL of 8b1f8b0 with the bench of bfe1861, --out build/s_mut6 and build/s_cov4: 29 of 30 and 18 of 20; survivors config_sync.sv:119 (arm mask) and ordering_point.sv:414 (two); lines 100% branches 99.03%; 1996; latencies 8"
fulvetta_xbar_copy_d,8b1f8b0,fulvetta_xbar,detailed route (stopped),-0.359,,0.068,0,not run,,"make signoff of 8b1f8b0 in the clone of copy_b, from synthesis (37214 cells): placement 741 s, worst slack +0.37 ns; tree repair +0.157 ns setup; global route 1268 s, -0.359 ns setup at ss, +0.068 ns hold at ff, 1 antenna net (the figures of this row); the detailed route started at 16:53 and reached 0 violations at about 17:50; the run was stopped in its antenna rounds, before the routed database was written, and replaced by fulvetta_xbar_copy_e (215909d)"
status_old_1,8862db1,fulvetta_xbar,bench,,,,,,,"bench of 8862db1 on the config_sync.sv and apb_regs.sv of 8b1f8b0 (signoff run --only lock,design,bench): 15 of 16, reset_clk fails: status_during_reset 7 of 12 trials (stale CORR_COUNT and ERR_STATUS during rst_n) and clear_during_reset (CORR_COUNT 0, ERR_STATUS 0x0 after four corrected beats); copy_after_late_writes latest grant 615.95 ns"
status_new_1,8862db1,fulvetta_xbar,bench,,,,,,,"RTL of 215909d with the bench of 8862db1: 16 of 16; status_during_reset all 12 trials agree, final count read at most 8.87 pclk cycles after the fall; clear_during_reset 4 and 0x1; copy_after_late_writes latest grant 693.45 ns (17.34 pclk cycles with the request path) for a status clear pair 41 to 57 ns before the rise; record runs/config_copy_repair.rst"
fulvetta_xbar_mutants_copy_e,8862db1,fulvetta_xbar,bench coverage and mutants,,,,,,,"RTL of 215909d with the bench of 8862db1, --out s_mut7 and s_cov5 (-j 4): 29 of 30 and 18 of 20; survivors config_sync.sv:119 (arm mask, equivalent as before) and ordering_point.sv:414 (two); lines 100% branches 99.03%; 1996; latencies 8"
port_agent_copy_e,215909d,port_agent,sign-off,1.261,0,0.099,0,0,243091,"the partition's sign-off inside the make signoff of fulvetta_xbar_copy_e (clone of copy_b at 215909d, partition build of copy_a not rebuilt): SIGNOFF PASS, 28 passed (lock N/A in the clone)"
port_agent_8862,8862db1,port_agent,sign-off,1.261,0,0.099,0,0,243091,"signoff run signoff/port_agent.toml in the clone of copy_e at 7a28a4e (bench of 8862db1) on the same partition build, --out pa_signoff_8862, -j 4: SIGNOFF PASS, 28 passed; mutants 30 of 30 and 20 of 20, lines 100% branches 99.49%, power 17.49995 mW"
port_agent_8862_record,14df5ff,port_agent,sign-off (record),1.261,0,0.099,0,0,243091,"signoff run signoff/port_agent.toml --record from the working checkout (bench of 8862db1) with build linked to the build of run fulvetta_xbar_copy_e, HOME set, --out pa_record_8862, -j 4: SIGNOFF PASS, 28 passed (lock passes; record N/A, the figures written); runs/signoff.csv changes only the partition's power, 17.4923 to 17.4999 mW, from the new bench's activity"
fulvetta_xbar_copy_e,215909d,fulvetta_xbar,ECO (stopped),-0.244,,0.009,0,,,"make signoff of 215909d in the clone of copy_b (partition build of copy_a, not rebuilt), from synthesis: placement 501 s, worst slack +0.51 ns; tree repair +0.100 ns setup at ss; global route 887 s, -0.380 ns setup at ss, +0.056 ns hold at ff, 4 antenna nets; detailed route 4460 s, 0 violations, 3 antenna nets; routed wires before the ECO's repair -0.244 ns setup at ss and +0.009 ns hold at ff (the figures of this row); the ECO's route fell from 22796 violations to 1193 in 12 iterations, mostly met1 shorts in the crossbar south of the die center, and to 11 by the 31st, unchanged through the 38th; stopped there by the end of a session, before the stage wrote its database; continued from its routed database as fulvetta_xbar_copy_f; record runs/config_copy_repair.rst"
fulvetta_xbar_copy_e_cdc,ff209ad,fulvetta_xbar,crossings (scratch),,,,,,,signoff run --only crossings with a scratch copy of signoff/fulvetta_xbar.toml (outside the repository) that names copy_e's 5_2_route.odb: 7 of 7 items pass; does not count for sign-off
fulvetta_xbar_copy_e_eco_scratch,ff209ad,fulvetta_xbar,ECO (scratch),,,,,,,"scratch sessions outside the repository at 4 and 6 threads: eco.tcl cut before its route on copy_e's routed database and SPEF, then a detailed route of 3 iterations with a DRC report each (stopped in the third): 11868 and 10369 violations as in the stage; 8799 of 10369 in x 1000 to 1400 um, y 600 to 1000 um, with 46 new buf_8 split buffers, 1039 of the 2170 nets without wires and 49% cell area there"
fulvetta_xbar_copy_e_eco_margin,ff209ad,fulvetta_xbar,ECO (scratch),,,,,,,"scratch sessions outside the repository at 4 threads on copy_e's routed database and SPEF: eco.tcl cut before its route with one setting changed, then 2 iterations of a detailed route with a report each: no split (repair_design 534 slew violations, 1184 nets to route, 15451 and 5970 violations, 3416 of them in x 1100 to 1300 um, y 700 to 900 um); split from 0.50 ns (515, 1235 nets, 20202 after iteration 0, stopped); split from 0.50 ns and slew margin 10% (92, 380 nets, 5432 and 2263, 1590 there); split from 0.45 ns and margin 10% (29, 432 nets, stopped before its route, then run as the stage of fulvetta_xbar_copy_f); does not count for sign-off; record runs/config_copy_repair.rst"
fulvetta_xbar_copy_f,ec87b9e,fulvetta_xbar,ECO round 3 (stopped),0.090,,0.051,0,0,,"make signoff of ec87b9e in the clone of copy_e, from the ECO stage on copy_e's routed database: ECO 5230 s at 8 threads (111 long nets split by 114 buffers, repair_design 29 slew violations and 22 cells resized, 432 nets routed around 222 cells, 7128 to 0 violations in 22 iterations, antenna rounds 27 then 7 then 2 nets to 0, 0 H-tree conflicts; setup +0.090 ns at ss, hold +0.043 ns at ff on its extracted wires); second round 8548 s (23 clock leaves split, 20 long nets split by 24 buffers, 119 nets routed around 55 cells, 6751 to 0 violations in 20 iterations, antenna 11 then 4 nets to 0, 0 open nets; setup +0.090 ns at ss, hold +0.051 ns at ff on its extracted wires, the figures of this row); third round: 12 nets above 0.45 ns at ss, 15 repeaters on 9 nets, 2 drivers sized up, +0.001 ns setup at ss on estimates, 32 nets routed from 5337 violations to 1601 after 9 iterations and to 0 after 22, then antenna rounds, 2219 of 3216 after the second in x 1150 to 1250 um, y 750 to 850 um (scratch session); the run stopped in the third round's antenna rounds, before the stage wrote its database, and its build folder is no longer on the machine; repeated by fulvetta_xbar_clean_c48682c; record runs/config_copy_repair.rst"
port_agent_clean_c48682c,c48682c,port_agent,sign-off,1.261,0,0.099,0,0,243091,"make signoff in a clean clone of c48682c with an empty build folder: partition from synthesis (18686 cells) to views in about 1840 s, detailed route 1319 s; its sign-off inside make signoff: SIGNOFF PASS, 28 passed (lock N/A in the clone), setup 1.2607 ns, hold 0.0989 ns, 17.5 mW; record runs/config_copy_repair.rst"
fulvetta_xbar_clean_c48682c,c48682c,fulvetta_xbar,ECO round 2 (stopped),0.090,,0.043,0,0,,"the same make signoff: top synthesis, placement 521 s, tree and repair +0.100 ns setup at ss, global route 942 s (-0.380 ns setup at ss, +0.056 ns hold at ff, 4 antenna nets), detailed route 5054 s (0 violations, 3 antenna nets; -0.244 and +0.009 ns before repair), ECO 5647 s (432 nets routed, 7128 to 0 violations after the 21st iteration, antenna rounds to 0; +0.090 ns setup at ss and +0.043 ns hold at ff on its extracted wires, the figures of this row); every printed figure and route count equal to those of fulvetta_xbar_copy_e and _copy_f; second round from 18:05, 6751 to 0 violations after the 19th iteration, in its antenna rounds at 19:25; the run stopped before the second round wrote its database, and its build folder is no longer on the machine; record runs/config_copy_repair.rst"
bench_faults_lane,fa0c755,fulvetta_xbar,bench,,,,,,,"make bench-faults on the working tree before fa0c755 (the same files): latency run passes on the RTL (8 Dirty-lane trials, credit delay 5 cycles in each) and fails on rtl/ordering_point.sv:494 replaced by ';' in its second trial (credit delay 5 to 9 cycles); 2 min 41 s; record runs/mutants.rst"
bench_faults_unseen,fa0c755,fulvetta_xbar,bench,,,,,,,"make bench-faults-fail on the same tree: the script reports a changed comment as a miss and exits 1, as it must; 2 min 20 s; record runs/mutants.rst"
fulvetta_xbar_mutants_lane,fa0c755,fulvetta_xbar,function,,,,,,,"signoff run --only design,bench,coverage,mutants --out build/s_func on the same tree: bench 16 of 16, lines 100%, branches 99.03%, mutants 29 of 30 and 18 of 20 (survivors config_sync.sv:119 and ordering_point.sv:414 twice); record runs/mutants.rst"
port_agent_mutants_lane,fa0c755,port_agent,function,,,,,,,"signoff run signoff/port_agent.toml --only design,bench,coverage,mutants --out build/s_func_pa on the same tree: bench 15 of 15, lines 100%, branches 99.49%, mutants 30 of 30 and 20 of 20; record runs/mutants.rst"
port_agent_clean_29978a2,29978a2,port_agent,sign-off,1.261,0,0.099,0,0,243091,"make signoff in a clean clone of 29978a2 (stage inputs of c48682c) with an empty build folder: partition from synthesis (18686 cells) to views in 3141 s, detailed route 2248 s; its sign-off inside make signoff, with the bench of fa0c755: SIGNOFF PASS, 28 passed (lock N/A in the clone), bench 15 of 15, gate simulation 24 of 24, setup 1.2607 ns, hold 0.098862 ns, 17.5 mW; record runs/config_copy_repair.rst"
fulvetta_xbar_clean_29978a2,29978a2,fulvetta_xbar,ECO (stopped),-0.244,,0.009,0,0,,"the same make signoff: placement 778 s, tree and repair +0.100 ns setup at ss, global route 1566 s (-0.380 ns setup at ss, +0.056 ns hold at ff, 4 antenna nets), detailed route 7512 s (0 violations, 3 antenna nets; -0.244 ns setup at ss and +0.009 ns hold at ff before repair, the figures of this row); ECO route 7128 to 0 violations after the 21st iteration, then its first antenna round (51 found); second antenna round (10 found) at 80 violations after its 4th iteration when last read at 06:12, about 7200 s into the ECO stage; stopped soon after by the end of the session, before the ECO stage wrote its database; every printed figure and route count equal to those of fulvetta_xbar_clean_c48682c, each stage about 1.5 times as long; record runs/config_copy_repair.rst"
