// Configuration and status copy between clocks

module config_sync
  import xbar_pkg::*;
(
  input  logic              pclk,
  input  logic              prst_n,
  input  logic              copy_rst_n,
  input  logic              clk,
  input  logic              rst_n,
  input  logic              status_rst_n,
  input  logic              scan_en,

  // configuration from the register block
  input  logic              send,
  input  logic [31:0]       send_slot_table,
  input  logic [LINE_W-1:0] send_win_mask,
  input  logic [LINE_W-1:0] send_win_match,
  input  logic              send_inject_write,
  input  logic [2:0]        send_inject,
  input  logic [3:0]        send_clear_status,
  input  logic              send_clear_corrected,
  input  logic              send_clear_uncorrected,
  output logic              copy_busy,
  output logic              copy_ready,
  output logic              copy_reset,

  // snapshot to the register block
  output logic              snapshot_valid,
  output logic              snapshot_cfg_valid,
  output logic [31:0]       snapshot_slot_table,
  output logic [LINE_W-1:0] snapshot_win_mask,
  output logic [LINE_W-1:0] snapshot_win_match,
  output logic [2:0]        snapshot_inject,
  output logic [3:0]        snapshot_status,
  output logic [15:0]       snapshot_corrected_count,
  output logic [15:0]       snapshot_uncorrected_count,
  output logic [2:0]        snapshot_data_error,
  output logic [9:0]        snapshot_tag_error,

  // configuration copy in the clk domain
  output logic              cfg_valid,
  output logic [31:0]       cfg_slot_table,
  output logic [LINE_W-1:0] cfg_win_mask,
  output logic [LINE_W-1:0] cfg_win_match,
  output logic              inject_arm,
  output logic              inject_target,
  output logic              inject_double,
  input  logic              inject_done,

  // status clears and status in the clk domain
  output logic              clear_valid,
  output logic [3:0]        clear_status,
  output logic              clear_corrected,
  output logic              clear_uncorrected,
  input  logic [3:0]        status,
  input  logic [15:0]       corrected_count,
  input  logic [15:0]       uncorrected_count,
  input  logic [2:0]        data_error,
  input  logic [9:0]        tag_error
);

  localparam int COPY_W = 32 + 2 * LINE_W + 1 + 3;
  localparam int CLEAR_W = 4 + 2;
  localparam int SNAPSHOT_W = 1 + 32 + 2 * LINE_W + 3 + 4 + 16 + 16 + 3 + 10;
  localparam int LAUNCH_CYCLES = 5;

  logic                     held_clock;
  logic                     copy_launch;
  logic [LAUNCH_CYCLES-1:0] launch_wait;
  logic                     launch_copy_side;
  logic                     copy_request;
  logic                     copy_ack_pclk;
  logic                     copy_pending;
  logic                     copy_pending_pclk;
  logic                     copy_request_clk;
  logic                     copy_seen;
  logic                     copy_land;
  logic [COPY_W-1:0]        copy_hold;
  logic [31:0]              copy_slot_table;
  logic [LINE_W-1:0]        copy_win_mask;
  logic [LINE_W-1:0]        copy_win_match;
  logic                     copy_inject_write;
  logic [2:0]               copy_inject;

  logic                     clear_request;
  logic                     clear_ack_pclk;
  logic                     clear_request_clk;
  logic                     clear_seen;
  logic [CLEAR_W-1:0]       clear_hold;

  logic                     snapshot_request;
  logic                     snapshot_started;
  logic                     snapshot_ack_pclk;
  logic                     snapshot_request_clk;
  logic                     snapshot_seen;
  logic                     snapshot_load;
  logic                     snapshot_clock;
  logic [SNAPSHOT_W-1:0]    snapshot_hold;

  // The configuration copy has both ends in the rst_n domain (copy_rst_n on
  // pclk, rst_n on clk). The status clear copy and the snapshot have both ends
  // in the presetn domain. The two domains meet only through sync_2ff and the
  // held words.

  // hold both copies' words
  // The held words have no reset. send comes from two flops that presetn
  // clears, so a presetn edge can mix them only at a send, and it then clears
  // the launch before the copy's pclk end takes it.
  clock_gate u_held_clock_gate (
    .clk    (pclk),
    .enable (send),
    .scan_en(scan_en),
    .gclk   (held_clock)
  );

  // Drop the arm in the register block's last cycles before it sees the reset.
  always_ff @(posedge held_clock) begin
    copy_hold <= {send_slot_table, send_win_mask, send_win_match, send_inject_write && !copy_reset, send_inject};
    clear_hold <= {send_clear_status, send_clear_corrected, send_clear_uncorrected};
  end

  // launch both copies one pclk cycle after the words are held
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      launch_wait <= '0;
    end else begin
      launch_wait <= {launch_wait[LAUNCH_CYCLES-2:0], send};
    end
  end

  assign copy_launch = launch_wait[0];

  // pclk side of the configuration copy, in the rst_n domain
  sync_2ff u_launch_sync (
    .clk  (pclk),
    .rst_n(copy_rst_n),
    .d    (copy_launch),
    .q    (launch_copy_side)
  );

  always_ff @(posedge pclk or negedge copy_rst_n) begin
    if (!copy_rst_n) begin
      copy_request <= 1'b0;
    end else if (launch_copy_side) begin
      copy_request <= !copy_request;
    end
  end

  sync_2ff u_copy_ack_sync (
    .clk  (pclk),
    .rst_n(copy_rst_n),
    .d    (copy_seen),
    .q    (copy_ack_pclk)
  );

  assign copy_pending = copy_request != copy_ack_pclk;

  // Bring the copy's state and its reset back into the presetn domain. The
  // launch is counted until its request shows in copy_pending_pclk.
  sync_2ff u_copy_pending_sync (
    .clk  (pclk),
    .rst_n(prst_n),
    .d    (copy_pending),
    .q    (copy_pending_pclk)
  );

  sync_2ff u_copy_reset_sync (
    .clk  (pclk),
    .rst_n(prst_n),
    .d    (!copy_rst_n),
    .q    (copy_reset)
  );

  // clk side of the configuration copy
  sync_2ff u_copy_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (copy_request),
    .q    (copy_request_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_seen <= 1'b0;
    end else begin
      copy_seen <= copy_request_clk;
    end
  end

  assign copy_land = copy_request_clk != copy_seen;
  assign {copy_slot_table, copy_win_mask, copy_win_match, copy_inject_write, copy_inject} = copy_hold;

  // Only the valid and arm bits are reset. The snapshot can then take the
  // copy at any edge of an rst_n assertion and still get a whole one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else if (copy_land) begin
      cfg_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_land) begin
      cfg_slot_table <= copy_slot_table;
      cfg_win_mask <= copy_win_mask;
      cfg_win_match <= copy_win_match;
      {inject_double, inject_target} <= copy_inject[2:1];
    end
  end

  // Arm only from a written command, so a later copy cannot repeat an injection.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_arm <= 1'b0;
    end else if (copy_land && copy_inject_write) begin
      inject_arm <= copy_inject[0];
    end else if (inject_done) begin
      inject_arm <= 1'b0;
    end
  end

  // status clear copy, both ends in the presetn domain
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      clear_request <= 1'b0;
    end else if (copy_launch) begin
      clear_request <= !clear_request;
    end
  end

  sync_2ff u_clear_ack_sync (
    .clk  (pclk),
    .rst_n(prst_n),
    .d    (clear_seen),
    .q    (clear_ack_pclk)
  );

  sync_2ff u_clear_request_sync (
    .clk  (clk),
    .rst_n(status_rst_n),
    .d    (clear_request),
    .q    (clear_request_clk)
  );

  always_ff @(posedge clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= clear_request_clk;
    end
  end

  assign clear_valid = clear_request_clk != clear_seen;
  assign {clear_status, clear_corrected, clear_uncorrected} = clear_hold;

  assign copy_busy = launch_wait != '0 || copy_pending_pclk || clear_request != clear_ack_pclk;

  // Give send from flops that presetn clears, so its assertion can only
  // close the held words' clock gate and never opens it. The copy's reset
  // does not hold a send: the copy's pclk end drops the launch while it is in
  // reset, and the status clear copy goes on.
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      copy_ready <= 1'b0;
    end else begin
      copy_ready <= !send && !copy_busy;
    end
  end

  // clk side of the snapshot
  sync_2ff u_snapshot_request_sync (
    .clk  (clk),
    .rst_n(status_rst_n),
    .d    (snapshot_request),
    .q    (snapshot_request_clk)
  );

  always_ff @(posedge clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      snapshot_seen <= 1'b0;
    end else begin
      snapshot_seen <= snapshot_request_clk;
    end
  end

  assign snapshot_load = snapshot_request_clk != snapshot_seen;

  clock_gate u_snapshot_clock_gate (
    .clk    (clk),
    .enable (snapshot_load),
    .scan_en(scan_en),
    .gclk   (snapshot_clock)
  );

  // A presetn edge can leave this word mixed, but the pclk side is reset by
  // the same edge and asks for a new snapshot before it reads one.
  always_ff @(posedge snapshot_clock) begin
    snapshot_hold <= {cfg_valid, cfg_slot_table, cfg_win_mask, cfg_win_match,
                      inject_double, inject_target, inject_arm,
                      status, corrected_count, uncorrected_count, data_error, tag_error};
  end

  // pclk side of the snapshot
  sync_2ff u_snapshot_ack_sync (
    .clk  (pclk),
    .rst_n(prst_n),
    .d    (snapshot_seen),
    .q    (snapshot_ack_pclk)
  );

  // Ask for the next snapshot as soon as the previous one has arrived.
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      snapshot_request <= 1'b0;
      snapshot_started <= 1'b0;
    end else if (snapshot_ack_pclk == snapshot_request) begin
      snapshot_request <= !snapshot_request;
      snapshot_started <= 1'b1;
    end
  end

  assign snapshot_valid = snapshot_started && snapshot_ack_pclk == snapshot_request;
  assign {snapshot_cfg_valid, snapshot_slot_table, snapshot_win_mask, snapshot_win_match, snapshot_inject,
          snapshot_status, snapshot_corrected_count, snapshot_uncorrected_count, snapshot_data_error,
          snapshot_tag_error} = snapshot_hold;

endmodule
