include = "signoff/fulvetta_xbar.limits.toml"
design = "design.json"
patience = 10

[files]
synth = "build/fulvetta_xbar/1_synth.v"
odb = "build/fulvetta_xbar/6_final.odb"
gds = "build/fulvetta_xbar/6_final.gds"

# Each met5 strap is fed at both of its ends, 10 um in from the strap's end, where a grid
# outside the die can join it. Inside the die nothing can reach met5 from above.
[power]
sources.VPWR = [
  ["met5", 15.52, 32.64], ["met5", 2423.40, 32.64], ["met5", 15.52, 59.84], ["met5", 2423.40, 59.84],
  ["met5", 15.52, 87.04], ["met5", 2423.40, 87.04], ["met5", 15.52, 114.24], ["met5", 2423.40, 114.24],
  ["met5", 15.52, 141.44], ["met5", 2423.40, 141.44], ["met5", 15.52, 168.64], ["met5", 2423.40, 168.64],
  ["met5", 15.52, 195.84], ["met5", 2423.40, 195.84], ["met5", 15.52, 223.04], ["met5", 2423.40, 223.04],
  ["met5", 15.52, 250.24], ["met5", 2423.40, 250.24], ["met5", 15.52, 277.44], ["met5", 2423.40, 277.44],
  ["met5", 15.52, 304.64], ["met5", 2423.40, 304.64], ["met5", 15.52, 331.84], ["met5", 2423.40, 331.84],
  ["met5", 15.52, 359.04], ["met5", 2423.40, 359.04], ["met5", 15.52, 386.24], ["met5", 2423.40, 386.24],
  ["met5", 15.52, 413.44], ["met5", 2423.40, 413.44], ["met5", 15.52, 440.64], ["met5", 2423.40, 440.64],
  ["met5", 15.52, 467.84], ["met5", 2423.40, 467.84], ["met5", 15.52, 495.04], ["met5", 2423.40, 495.04],
  ["met5", 15.52, 522.24], ["met5", 2423.40, 522.24], ["met5", 15.52, 549.44], ["met5", 2423.40, 549.44],
  ["met5", 15.52, 576.64], ["met5", 2423.40, 576.64], ["met5", 15.52, 603.84], ["met5", 2423.40, 603.84],
  ["met5", 15.52, 631.04], ["met5", 2423.40, 631.04], ["met5", 15.52, 658.24], ["met5", 2423.40, 658.24],
  ["met5", 15.52, 685.44], ["met5", 2423.40, 685.44], ["met5", 15.52, 712.64], ["met5", 2423.40, 712.64],
  ["met5", 15.52, 739.84], ["met5", 2423.40, 739.84], ["met5", 15.52, 767.04], ["met5", 2423.40, 767.04],
  ["met5", 15.52, 794.24], ["met5", 2423.40, 794.24], ["met5", 15.52, 821.44], ["met5", 2423.40, 821.44],
  ["met5", 15.52, 848.64], ["met5", 2423.40, 848.64], ["met5", 15.52, 875.84], ["met5", 2423.40, 875.84],
  ["met5", 15.52, 903.04], ["met5", 2423.40, 903.04], ["met5", 15.52, 930.24], ["met5", 2423.40, 930.24],
  ["met5", 15.52, 957.44], ["met5", 2423.40, 957.44], ["met5", 15.52, 984.64], ["met5", 2423.40, 984.64],
  ["met5", 15.52, 1011.84], ["met5", 2423.40, 1011.84], ["met5", 15.52, 1039.04], ["met5", 2423.40, 1039.04],
  ["met5", 15.52, 1066.24], ["met5", 2423.40, 1066.24], ["met5", 15.52, 1093.44], ["met5", 2423.40, 1093.44],
  ["met5", 15.52, 1120.64], ["met5", 2423.40, 1120.64], ["met5", 15.52, 1147.84], ["met5", 2423.40, 1147.84],
  ["met5", 15.52, 1175.04], ["met5", 2423.40, 1175.04], ["met5", 15.52, 1202.24], ["met5", 2423.40, 1202.24],
  ["met5", 15.52, 1229.44], ["met5", 2423.40, 1229.44], ["met5", 15.52, 1256.64], ["met5", 2423.40, 1256.64],
  ["met5", 15.52, 1283.84], ["met5", 2423.40, 1283.84], ["met5", 15.52, 1311.04], ["met5", 2423.40, 1311.04],
  ["met5", 15.52, 1338.24], ["met5", 2423.40, 1338.24], ["met5", 15.52, 1365.44], ["met5", 2423.40, 1365.44],
  ["met5", 15.52, 1392.64], ["met5", 2423.40, 1392.64], ["met5", 15.52, 1419.84], ["met5", 2423.40, 1419.84],
  ["met5", 15.52, 1447.04], ["met5", 2423.40, 1447.04], ["met5", 15.52, 1474.24], ["met5", 2423.40, 1474.24],
  ["met5", 15.52, 1501.44], ["met5", 2423.40, 1501.44], ["met5", 15.52, 1528.64], ["met5", 2423.40, 1528.64],
  ["met5", 15.52, 1555.84], ["met5", 2423.40, 1555.84], ["met5", 15.52, 1583.04], ["met5", 2423.40, 1583.04],
  ["met5", 15.52, 1610.24], ["met5", 2423.40, 1610.24], ["met5", 15.52, 1637.44], ["met5", 2423.40, 1637.44],
  ["met5", 15.52, 1664.64], ["met5", 2423.40, 1664.64], ["met5", 15.52, 1691.84], ["met5", 2423.40, 1691.84],
  ["met5", 15.52, 1719.04], ["met5", 2423.40, 1719.04], ["met5", 15.52, 1746.24], ["met5", 2423.40, 1746.24],
  ["met5", 15.52, 1773.44], ["met5", 2423.40, 1773.44], ["met5", 15.52, 1800.64], ["met5", 2423.40, 1800.64],
  ["met5", 15.52, 1827.84], ["met5", 2423.40, 1827.84], ["met5", 15.52, 1855.04], ["met5", 2423.40, 1855.04],
  ["met5", 15.52, 1882.24], ["met5", 2423.40, 1882.24], ["met5", 15.52, 1909.44], ["met5", 2423.40, 1909.44],
  ["met5", 15.52, 1936.64], ["met5", 2423.40, 1936.64], ["met5", 15.52, 1963.84], ["met5", 2423.40, 1963.84],
  ["met5", 15.52, 1991.04], ["met5", 2423.40, 1991.04], ["met5", 15.52, 2018.24], ["met5", 2423.40, 2018.24],
  ["met5", 15.52, 2045.44], ["met5", 2423.40, 2045.44], ["met5", 15.52, 2072.64], ["met5", 2423.40, 2072.64],
  ["met5", 15.52, 2099.84], ["met5", 2423.40, 2099.84], ["met5", 15.52, 2127.04], ["met5", 2423.40, 2127.04],
  ["met5", 15.52, 2154.24], ["met5", 2423.40, 2154.24], ["met5", 15.52, 2181.44], ["met5", 2423.40, 2181.44],
  ["met5", 15.52, 2208.64], ["met5", 2423.40, 2208.64],
]
sources.VGND = [
  ["met5", 15.52, 19.04], ["met5", 2423.40, 19.04], ["met5", 15.52, 46.24], ["met5", 2423.40, 46.24],
  ["met5", 15.52, 73.44], ["met5", 2423.40, 73.44], ["met5", 15.52, 100.64], ["met5", 2423.40, 100.64],
  ["met5", 15.52, 127.84], ["met5", 2423.40, 127.84], ["met5", 15.52, 155.04], ["met5", 2423.40, 155.04],
  ["met5", 15.52, 182.24], ["met5", 2423.40, 182.24], ["met5", 15.52, 209.44], ["met5", 2423.40, 209.44],
  ["met5", 15.52, 236.64], ["met5", 2423.40, 236.64], ["met5", 15.52, 263.84], ["met5", 2423.40, 263.84],
  ["met5", 15.52, 291.04], ["met5", 2423.40, 291.04], ["met5", 15.52, 318.24], ["met5", 2423.40, 318.24],
  ["met5", 15.52, 345.44], ["met5", 2423.40, 345.44], ["met5", 15.52, 372.64], ["met5", 2423.40, 372.64],
  ["met5", 15.52, 399.84], ["met5", 2423.40, 399.84], ["met5", 15.52, 427.04], ["met5", 2423.40, 427.04],
  ["met5", 15.52, 454.24], ["met5", 2423.40, 454.24], ["met5", 15.52, 481.44], ["met5", 2423.40, 481.44],
  ["met5", 15.52, 508.64], ["met5", 2423.40, 508.64], ["met5", 15.52, 535.84], ["met5", 2423.40, 535.84],
  ["met5", 15.52, 563.04], ["met5", 2423.40, 563.04], ["met5", 15.52, 590.24], ["met5", 2423.40, 590.24],
  ["met5", 15.52, 617.44], ["met5", 2423.40, 617.44], ["met5", 15.52, 644.64], ["met5", 2423.40, 644.64],
  ["met5", 15.52, 671.84], ["met5", 2423.40, 671.84], ["met5", 15.52, 699.04], ["met5", 2423.40, 699.04],
  ["met5", 15.52, 726.24], ["met5", 2423.40, 726.24], ["met5", 15.52, 753.44], ["met5", 2423.40, 753.44],
  ["met5", 15.52, 780.64], ["met5", 2423.40, 780.64], ["met5", 15.52, 807.84], ["met5", 2423.40, 807.84],
  ["met5", 15.52, 835.04], ["met5", 2423.40, 835.04], ["met5", 15.52, 862.24], ["met5", 2423.40, 862.24],
  ["met5", 15.52, 889.44], ["met5", 2423.40, 889.44], ["met5", 15.52, 916.64], ["met5", 2423.40, 916.64],
  ["met5", 15.52, 943.84], ["met5", 2423.40, 943.84], ["met5", 15.52, 971.04], ["met5", 2423.40, 971.04],
  ["met5", 15.52, 998.24], ["met5", 2423.40, 998.24], ["met5", 15.52, 1025.44], ["met5", 2423.40, 1025.44],
  ["met5", 15.52, 1052.64], ["met5", 2423.40, 1052.64], ["met5", 15.52, 1079.84], ["met5", 2423.40, 1079.84],
  ["met5", 15.52, 1107.04], ["met5", 2423.40, 1107.04], ["met5", 15.52, 1134.24], ["met5", 2423.40, 1134.24],
  ["met5", 15.52, 1161.44], ["met5", 2423.40, 1161.44], ["met5", 15.52, 1188.64], ["met5", 2423.40, 1188.64],
  ["met5", 15.52, 1215.84], ["met5", 2423.40, 1215.84], ["met5", 15.52, 1243.04], ["met5", 2423.40, 1243.04],
  ["met5", 15.52, 1270.24], ["met5", 2423.40, 1270.24], ["met5", 15.52, 1297.44], ["met5", 2423.40, 1297.44],
  ["met5", 15.52, 1324.64], ["met5", 2423.40, 1324.64], ["met5", 15.52, 1351.84], ["met5", 2423.40, 1351.84],
  ["met5", 15.52, 1379.04], ["met5", 2423.40, 1379.04], ["met5", 15.52, 1406.24], ["met5", 2423.40, 1406.24],
  ["met5", 15.52, 1433.44], ["met5", 2423.40, 1433.44], ["met5", 15.52, 1460.64], ["met5", 2423.40, 1460.64],
  ["met5", 15.52, 1487.84], ["met5", 2423.40, 1487.84], ["met5", 15.52, 1515.04], ["met5", 2423.40, 1515.04],
  ["met5", 15.52, 1542.24], ["met5", 2423.40, 1542.24], ["met5", 15.52, 1569.44], ["met5", 2423.40, 1569.44],
  ["met5", 15.52, 1596.64], ["met5", 2423.40, 1596.64], ["met5", 15.52, 1623.84], ["met5", 2423.40, 1623.84],
  ["met5", 15.52, 1651.04], ["met5", 2423.40, 1651.04], ["met5", 15.52, 1678.24], ["met5", 2423.40, 1678.24],
  ["met5", 15.52, 1705.44], ["met5", 2423.40, 1705.44], ["met5", 15.52, 1732.64], ["met5", 2423.40, 1732.64],
  ["met5", 15.52, 1759.84], ["met5", 2423.40, 1759.84], ["met5", 15.52, 1787.04], ["met5", 2423.40, 1787.04],
  ["met5", 15.52, 1814.24], ["met5", 2423.40, 1814.24], ["met5", 15.52, 1841.44], ["met5", 2423.40, 1841.44],
  ["met5", 15.52, 1868.64], ["met5", 2423.40, 1868.64], ["met5", 15.52, 1895.84], ["met5", 2423.40, 1895.84],
  ["met5", 15.52, 1923.04], ["met5", 2423.40, 1923.04], ["met5", 15.52, 1950.24], ["met5", 2423.40, 1950.24],
  ["met5", 15.52, 1977.44], ["met5", 2423.40, 1977.44], ["met5", 15.52, 2004.64], ["met5", 2423.40, 2004.64],
  ["met5", 15.52, 2031.84], ["met5", 2423.40, 2031.84], ["met5", 15.52, 2059.04], ["met5", 2423.40, 2059.04],
  ["met5", 15.52, 2086.24], ["met5", 2423.40, 2086.24], ["met5", 15.52, 2113.44], ["met5", 2423.40, 2113.44],
  ["met5", 15.52, 2140.64], ["met5", 2423.40, 2140.64], ["met5", 15.52, 2167.84], ["met5", 2423.40, 2167.84],
  ["met5", 15.52, 2195.04], ["met5", 2423.40, 2195.04],
]

[[mode]]
name = "func"
sdc = ["constraints/fulvetta_xbar_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fulvetta_xbar_shift.sdc"]

# The routing stage gives every input pin of the SRAM a gate area of 0.06 um2, and this run-time
# copy of its LEF carries the same value. The partition's abstract carries the gate and diffusion
# areas that each of its pins reaches inside it.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/fulvetta_xbar/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "port_agent"
lef = "build/port_agent/port_agent.lef"
gds = "build/port_agent/6_final.gds"
lib = { slow = "build/port_agent/port_agent_slow.lib", fast = "build/port_agent/port_agent_fast.lib", typical = "build/port_agent/port_agent_typical.lib" }

# The SRAM view limits input slew on these pins to 0.04 ns, which no cell meets. The SDC holds
# every net to 0.5 ns instead.
[[timing.macro_pin]]
name = ["u_tagram*/u_macro/addr0*", "u_tagram*/u_macro/addr1*", "u_tagram*/u_macro/wmask0*"]
reason = "the typical-only SRAM view sets a 0.04 ns slew limit that no sky130hd driver meets"

# The top's own chains are stitched after placement on scan_in and scan_out bits 16 to 19, which
# the RTL leaves unread and tied low. Bits 0 to 15 run through the partitions as in the RTL.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after placement and stitched by place, selected by scan_en"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the byte offset within a 32-bit register; every APB access is a whole word, so the register block decodes apb_paddr[7:2], as the port table states"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_port0.rst_n", "u_port1.rst_n", "u_port2.rst_n", "u_port3.rst_n"]
modes = ["func"]
reason = "the chip's reset pin into each partition, which releases it through its own two-stage reset synchronizer; the partition's own sign-off checks that crossing"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.copy_request", "u_config_sync.copy_seen", "u_config_sync.clear_request", "u_config_sync.clear_seen",
        "u_config_sync.snapshot_request", "u_config_sync.snapshot_seen"]
modes = ["func"]
reason = "toggle request and acknowledge of the configuration copy, the status clear copy and the status snapshot between pclk and clk, each through a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.copy_hold", "u_config_sync.clear_hold", "u_config_sync.snapshot_hold"]
modes = ["func"]
reason = "held configuration, status clear and status words, stable from before the request toggles until its acknowledge, and taken only on the synchronized request (copy_land, clear_valid) or after the synchronized acknowledge (snapshot_valid). Both ends of each handshake share one reset: rst_n for the configuration copy (through u_reset_sync_copy on pclk), presetn for the status clear copy and the snapshot. copy_hold and clear_hold are written one pclk edge before the launch, and their clock gate's enable is the AND of two flops that presetn clears, so a presetn edge can leave them mixed only at a send, whose launch it clears first. rst_n resets only cfg_valid and inject_arm of the fields that snapshot_hold takes, so a snapshot at an rst_n edge holds the copy in use or an invalid one; those two bits settle long before the pclk side reads them after two acknowledge stages"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "the chip's reset pins, asserted asynchronously and released through u_reset_sync_clk, u_reset_sync_copy (followed by u_reset_sync_copy_hold and u_reset_sync_copy_release), u_reset_sync_pclk and u_reset_sync_status. In the three handshakes of u_config_sync, logic that one pin resets reads logic that the other resets only through a sync_2ff (u_launch_sync, u_copy_pending_sync, u_copy_reset_sync and the handshakes' own) or as held data, so neither pin's assertion reaches a load enable there of logic that the other pin resets. A held word that a presetn edge leaves mixed is never launched, and one that snapshot_hold takes at an rst_n edge is whole or marked invalid"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode passes both reset pins around their synchronizers to every register, so the resets are held from the pins while the chains shift"
