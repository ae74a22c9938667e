// Behavioural model of the one kit cell that the RTL instantiates, the
// integrated clock gate, for the project's own bench builds
// (scripts/bench_faults.py). The sign-off's bench builds model the cell
// themselves. The latch is open while CLK is low and takes GATE or SCE, and
// GCLK is CLK and the latch.
module sky130_fd_sc_hd__sdlclkp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);
  logic enable;
  always_latch begin
    if (!CLK)
      enable = GATE | SCE;
  end
  assign GCLK = CLK & enable;
endmodule
