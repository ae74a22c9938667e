include = "signoff/port_agent.limits.toml"
design = "designs/port_agent.json"
patience = 4

[files]
synth = "build/port_agent/1_synth.v"
odb = "build/port_agent/6_final.odb"
gds = "build/port_agent/6_final.gds"

# The top's bench, which tests the partition where it stands, holds the tag SRAMs. The kit's
# model serves them.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# The partition's own bench drives its pins and checks every request on xbar_req against the
# request that the core sent with that ID, which the top's pins cannot show.
[[extra_bench]]
top = "tb_port_agent"
files = ["tb/tb_fulvetta_pkg.sv", "tb/tb_port_agent.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

[[mode]]
name = "func"
sdc = ["constraints/port_agent_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/port_agent_shift.sdc"]

# Partition budgets: the core side carries the top's 5.0 ns plus 0.5 ns for its
# pin buffer and wire; the crossbar side follows from the longest placed wire
# (see the partition placement record).
[[timing.port]]
name = ["core_*"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = ["xbar_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 1.9]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = ["clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# The chains are stitched after global placement: scan_in is unread and scan_out tied low in
# the RTL, and every flop's SCD and SCE are wired in the layout. test_mode is in the RTL and is
# not held, so equivalence covers its reset bypass too.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains stitched by place after global placement, selected by scan_en"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip's rst_n pin, asserted asynchronously and released through the partition's own two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode passes rst_n around the reset synchronizer to every register, so the resets are held from the pin while the chains shift"

[[allow]]
what = "unread_input"
names = ["core_req_addr[0]", "core_req_addr[1]", "core_req_addr[2]", "core_req_addr[3]", "core_req_addr[4]"]
reason = "the byte offset within a 32-byte line, which the agent never reads because it keeps only the line address core_req_addr[31:5]"
