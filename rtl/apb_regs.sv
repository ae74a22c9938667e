// APB register block

module apb_regs
  import xbar_pkg::*;
(
  input  logic              pclk,
  input  logic              prst_n,

  input  logic              psel,
  input  logic              penable,
  input  logic              pwrite,
  input  logic [7:0]        paddr,
  input  logic [31:0]       pwdata,
  output logic [31:0]       prdata,
  output logic              pready,
  output logic              pslverr,
  output logic              irq_corrected,
  output logic              irq_fatal,

  // configuration copy toward the clk domain
  output logic              send,
  output logic [31:0]       send_slot_table,
  output logic [LINE_W-1:0] send_win_mask,
  output logic [LINE_W-1:0] send_win_match,
  output logic              send_inject_write,
  output logic [2:0]        send_inject,
  output logic [3:0]        send_clear_status,
  output logic              send_clear_corrected,
  output logic              send_clear_uncorrected,
  input  logic              copy_busy,
  input  logic              copy_ready,
  input  logic              copy_reset,

  // snapshot from the clk domain
  input  logic              snapshot_valid,
  input  logic              snapshot_cfg_valid,
  input  logic [31:0]       snapshot_slot_table,
  input  logic [LINE_W-1:0] snapshot_win_mask,
  input  logic [LINE_W-1:0] snapshot_win_match,
  input  logic [2:0]        snapshot_inject,
  input  logic [3:0]        snapshot_status,
  input  logic [15:0]       snapshot_corrected_count,
  input  logic [15:0]       snapshot_uncorrected_count,
  input  logic [2:0]        snapshot_data_error,
  input  logic [9:0]        snapshot_tag_error
);

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_SLOT_TABLE = 6'h01;
  localparam logic [5:0] ADDR_WIN_MASK = 6'h02;
  localparam logic [5:0] ADDR_WIN_MATCH = 6'h03;
  localparam logic [5:0] ADDR_CONFIG_STATUS = 6'h04;
  localparam logic [5:0] ADDR_ERR_STATUS = 6'h08;
  localparam logic [5:0] ADDR_IRQ_ENABLE = 6'h09;
  localparam logic [5:0] ADDR_CORR_COUNT = 6'h0a;
  localparam logic [5:0] ADDR_UNCORR_COUNT = 6'h0b;
  localparam logic [5:0] ADDR_DATA_ERROR = 6'h0c;
  localparam logic [5:0] ADDR_TAG_ERROR = 6'h0d;
  localparam logic [5:0] ADDR_ERR_INJECT = 6'h0e;

  localparam logic [31:0] ID_VALUE = 32'h5842_0001;
  localparam logic [31:0] SLOT_TABLE_RESET = 32'he4e4_e4e4;
  localparam logic [LINE_W-1:0] WIN_MASK_RESET = 27'h780_0000;
  localparam logic [LINE_W-1:0] WIN_MATCH_RESET = 27'h400_0000;

  logic [5:0]        word;
  logic              mapped;
  logic [31:0]       read_value;
  logic              complete;
  logic              write;
  logic              config_write;
  logic              copy_write;
  logic              status_write;
  logic              corrected_write;
  logic              uncorrected_write;
  logic              inject_write;
  logic              send_pending;
  logic              send_pending_next;
  logic              copy_reset_seen;
  logic              copy_reset_end;
  logic              reloading;
  logic              snapshot_current;
  logic              snapshot_apply;
  logic              cfg_held;

  logic [31:0]       slot_table;
  logic [LINE_W-1:0] win_mask;
  logic [LINE_W-1:0] win_match;
  logic [2:0]        inject;
  logic [3:0]        irq_enable;
  logic [3:0]        status_view;
  logic [15:0]       corrected_view;
  logic [15:0]       uncorrected_view;
  logic [2:0]        data_error_view;
  logic [9:0]        tag_error_view;

  // decode the word address
  assign word = paddr[7:2];

  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (word)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_SLOT_TABLE: read_value = slot_table;
      ADDR_WIN_MASK: read_value = {win_mask, 5'd0};
      ADDR_WIN_MATCH: read_value = {win_match, 5'd0};
      ADDR_CONFIG_STATUS: read_value = {30'd0, send_pending || copy_busy || copy_reset || copy_reset_seen,
                                        cfg_held};
      ADDR_ERR_STATUS: read_value = {28'd0, status_view};
      ADDR_IRQ_ENABLE: read_value = {28'd0, irq_enable};
      ADDR_CORR_COUNT: read_value = {16'd0, corrected_view};
      ADDR_UNCORR_COUNT: read_value = {16'd0, uncorrected_view};
      ADDR_DATA_ERROR: read_value = {23'd0, data_error_view[2], 6'd0, data_error_view[1:0]};
      ADDR_TAG_ERROR: read_value = {15'd0, tag_error_view[9], 7'd0, tag_error_view[8:0]};
      ADDR_ERR_INJECT: read_value = {29'd0, inject};
      default: mapped = 1'b0;
    endcase
  end

  // Answer from registers one cycle after the setup phase, so the access
  // phase needs no wait state and no input reaches an output directly.
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= psel && !pready && !reloading;
      pslverr <= psel && !pready && !reloading && !mapped;
      prdata <= psel && !pready && !reloading && !pwrite ? read_value : 32'd0;
    end
  end

  // classify the completed write
  assign complete = psel && penable && pready;
  assign write = complete && pwrite && mapped;
  assign config_write = write && (word == ADDR_SLOT_TABLE || word == ADDR_WIN_MASK
                                  || word == ADDR_WIN_MATCH || word == ADDR_ERR_INJECT);
  assign status_write = write && word == ADDR_ERR_STATUS;
  assign corrected_write = write && word == ADDR_CORR_COUNT;
  assign uncorrected_write = write && word == ADDR_UNCORR_COUNT;
  assign inject_write = write && word == ADDR_ERR_INJECT;
  assign copy_write = config_write || status_write || corrected_write || uncorrected_write;

  // A snapshot counts only if no copy was pending or in flight from its
  // request to its arrival, so it shows the effect of every finished copy.
  assign snapshot_apply = snapshot_valid && snapshot_current;

  // start a copy when the last one has landed
  // While the copy's pclk end is in reset, a send copies only the status
  // clears, so an invalid snapshot starts no send then. When the end leaves
  // reset, send the configuration at once rather than wait for a snapshot
  // to show it invalid.
  assign send = send_pending && copy_ready;
  assign copy_reset_end = copy_reset_seen && !copy_reset;
  assign send_pending_next = copy_write || (send_pending && !send)
                             || (snapshot_apply && !snapshot_cfg_valid && !copy_reset)
                             || (copy_reset_end && !reloading);

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      send_pending <= 1'b0;
      snapshot_current <= 1'b1;
      copy_reset_seen <= 1'b0;
    end else begin
      send_pending <= send_pending_next;
      copy_reset_seen <= copy_reset;
      snapshot_current <= (snapshot_valid || snapshot_current) && !send_pending && !send_pending_next
                          && !copy_busy;
    end
  end

  // one-shot fields of the copy
  // An arm that rst_n catches before it has been sent is dropped.
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      send_inject_write <= 1'b0;
      send_clear_status <= '0;
      send_clear_corrected <= 1'b0;
      send_clear_uncorrected <= 1'b0;
    end else begin
      send_inject_write <= (inject_write || (send_inject_write && !send)) && !copy_reset;
      send_clear_status <= (status_write ? pwdata[3:0] : 4'd0) | (send ? 4'd0 : send_clear_status);
      send_clear_corrected <= corrected_write || (send_clear_corrected && !send);
      send_clear_uncorrected <= uncorrected_write || (send_clear_uncorrected && !send);
    end
  end

  assign send_slot_table = slot_table;
  assign send_win_mask = win_mask;
  assign send_win_match = win_match;
  assign send_inject = inject;

  // After presetn, wait for a snapshot and take back the configuration
  // that the clk domain still uses.
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      reloading <= 1'b1;
    end else if (snapshot_apply) begin
      reloading <= 1'b0;
    end
  end

  // configuration registers
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      slot_table <= SLOT_TABLE_RESET;
      win_mask <= WIN_MASK_RESET;
      win_match <= WIN_MATCH_RESET;
      inject <= '0;
    end else if (reloading) begin
      if (snapshot_apply && snapshot_cfg_valid) begin
        slot_table <= snapshot_slot_table;
        win_mask <= snapshot_win_mask;
        win_match <= snapshot_win_match;
        inject <= snapshot_inject;
      end
    end else begin
      if (write && word == ADDR_SLOT_TABLE) begin
        slot_table <= pwdata;
      end
      if (write && word == ADDR_WIN_MASK) begin
        win_mask <= pwdata[31:5];
      end
      if (write && word == ADDR_WIN_MATCH) begin
        win_match <= pwdata[31:5];
      end
      if (inject_write) begin
        inject <= pwdata[2:0];
      end else if (snapshot_apply && !snapshot_inject[0]) begin
        inject[0] <= 1'b0;
      end
    end
  end

  // configuration held by the clk domain
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      cfg_held <= 1'b0;
    end else if (config_write || copy_reset) begin
      cfg_held <= 1'b0;
    end else if (snapshot_apply) begin
      cfg_held <= snapshot_cfg_valid;
    end
  end

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      irq_enable <= '0;
    end else if (write && word == ADDR_IRQ_ENABLE) begin
      irq_enable <= pwdata[3:0];
    end
  end

  // Clear the shown status at the write, since the clk domain
  // clears its own copy only when the next copy lands.
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      status_view <= '0;
      corrected_view <= '0;
      uncorrected_view <= '0;
      data_error_view <= '0;
      tag_error_view <= '0;
    end else begin
      if (snapshot_apply) begin
        status_view <= snapshot_status & ~(status_write ? pwdata[3:0] : 4'd0);
        corrected_view <= corrected_write ? 16'd0 : snapshot_corrected_count;
        uncorrected_view <= uncorrected_write ? 16'd0 : snapshot_uncorrected_count;
        data_error_view <= snapshot_data_error;
        tag_error_view <= snapshot_tag_error;
      end else begin
        if (status_write) begin
          status_view <= status_view & ~pwdata[3:0];
        end
        if (corrected_write) begin
          corrected_view <= '0;
        end
        if (uncorrected_write) begin
          uncorrected_view <= '0;
        end
      end
    end
  end

  // interrupts
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      irq_corrected <= 1'b0;
      irq_fatal <= 1'b0;
    end else begin
      irq_corrected <= |(status_view & irq_enable & 4'b0101);
      irq_fatal <= |(status_view & irq_enable & 4'b1010);
    end
  end

endmodule
