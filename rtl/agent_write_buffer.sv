// Port agent write-data buffer

module agent_write_buffer
  import xbar_pkg::ID_W, xbar_pkg::LINE_W, xbar_pkg::SLOT_W, xbar_pkg::BEAT_W;
#(
  parameter int RETURN_LINES = xbar_pkg::RETURN_LINES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   request_valid,
  input  logic                   request_write,
  input  logic [LINE_W-1:0]      request_line,
  input  logic [SLOT_W-1:0]      request_slot,
  input  logic [1:0][ID_W-1:0]   slot_id,

  input  logic                   wdat_valid,
  output logic                   wdat_ready,
  input  logic [BEAT_W-1:0]      wdat_data,

  output logic                   push_valid,
  output logic [LINE_W-1:0]      push_line,
  output logic [ID_W-1:0]        push_id,
  output logic [SLOT_W-1:0]      push_slot,

  input  logic                   flag_valid,
  input  logic [LINE_W-1:0]      flag_line,

  input  logic [1:0]             pull_valid,
  input  logic [1:0][SLOT_W-1:0] pull_slot,
  output logic [1:0]             pull_pending,
  output logic [1:0]             pull_target,
  output logic [1:0]             dropped,
  input  logic                   line_select,
  input  logic [1:0]             line_beat,
  output logic [BEAT_W-1:0]      line_data,
  input  logic [1:0]             line_sent,

  input  logic [1:0]             completion,
  output logic [1:0]             completion_ready,
  input  logic [1:0]             pushed_last,
  input  logic [1:0]             taken_last,
  input  logic [1:0]             retired,
  output logic [1:0]             finish,

  output logic                   error_corrected,
  output logic                   error_uncorrectable
);

  logic [1:0]                   open;
  logic [1:0]                   fresh;
  logic [1:0]                   collecting;
  logic                         oldest;
  logic                         fill;
  logic [1:0][1:0]              beat_count;
  logic [1:0][LINE_W-1:0]       line;
  logic [1:0]                   complete;
  logic [1:0]                   responded;
  logic [1:0]                   taken;
  logic [1:0]                   mark;
  logic [1:0]                   allocate;
  logic                         consume;
  logic [BEAT_W-1:0]            checked;
  logic                         corrected;
  logic                         uncorrectable;
  logic [1:0]                   line_clock;
  logic [1:0][3:0][BEAT_W-1:0]  storage;

  // open a slot from the input register
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      allocate[w] = request_valid && request_write && request_slot == SLOT_W'(RETURN_LINES + w);
    end
  end

  // Beats arrive in the order of the WriteBack requests. The oldest pointer
  // names the slot that opened first while both collect.
  assign fill = collecting[oldest] ? oldest : !oldest;
  assign wdat_ready = collecting != 2'b00;
  assign consume = wdat_valid && wdat_ready;

  // check each beat from the core
  agent_secded_check u_check (
    .beat_in      (wdat_data),
    .beat_out     (checked),
    .corrected    (corrected),
    .uncorrectable(uncorrectable)
  );

  // queue the request with the last beat
  assign push_valid = consume && beat_count[fill] == 2'd3;
  assign push_line = line[fill];
  assign push_id = slot_id[fill];
  assign push_slot = SLOT_W'(RETURN_LINES) + SLOT_W'(fill);

  // store lines on gated clocks
  for (genvar w = 0; w < 2; w++) begin : g_line
    clock_gate u_clock_gate (
      .clk    (clk),
      .enable (consume && fill == 1'(w)),
      .scan_en(scan_en),
      .gclk   (line_clock[w])
    );

    logic [3:0][BEAT_W-1:0] stored;

    always_ff @(posedge line_clock[w]) begin
      for (int b = 0; b < 4; b++) begin
        if (beat_count[w] == 2'(b)) begin
          stored[b] <= checked;
        end
      end
    end

    assign storage[w] = stored;
  end

  assign line_data = storage[line_select][line_beat];

  // mark dropped WriteBacks
  agent_drop_record u_drop_record (
    .clk           (clk),
    .rst_n         (rst_n),
    .flag_valid    (flag_valid),
    .flag_line     (flag_line),
    .writeback_open(open),
    .writeback_new (fresh),
    .writeback_line(line),
    .writeback_mark(mark)
  );

  // track each slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= '0;
      fresh <= '0;
      collecting <= '0;
      oldest <= 1'b0;
      beat_count <= '0;
      dropped <= '0;
      pull_pending <= '0;
      pull_target <= '0;
      complete <= '0;
      responded <= '0;
      taken <= '0;
    end else begin
      fresh <= allocate;
      // A slot taken while the other still collects queues behind it, so the
      // collecting slot becomes the oldest.
      if (allocate != 2'b00) begin
        oldest <= (collecting == 2'b00) ? allocate[1] : !allocate[1];
      end
      for (int w = 0; w < 2; w++) begin
        if (allocate[w]) begin
          open[w] <= 1'b1;
          collecting[w] <= 1'b1;
          beat_count[w] <= '0;
          dropped[w] <= 1'b0;
          complete[w] <= 1'b0;
          responded[w] <= 1'b0;
          taken[w] <= 1'b0;
        end else begin
          if (retired[w]) begin
            open[w] <= 1'b0;
          end
          if (consume && fill == 1'(w)) begin
            beat_count[w] <= beat_count[w] + 2'd1;
            if (beat_count[w] == 2'd3) begin
              collecting[w] <= 1'b0;
            end
          end
          if (mark[w]) begin
            dropped[w] <= 1'b1;
          end
          if (completion[w]) begin
            complete[w] <= 1'b1;
          end
          if (pushed_last[w]) begin
            responded[w] <= 1'b1;
          end
          if (taken_last[w]) begin
            taken[w] <= 1'b1;
          end
        end
        for (int t = 0; t < 2; t++) begin
          if (pull_valid[t] && pull_slot[t] == SLOT_W'(RETURN_LINES + w)) begin
            pull_pending[w] <= 1'b1;
            pull_target[w] <= 1'(t);
          end
        end
        if (line_sent[w]) begin
          pull_pending[w] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      if (allocate[w]) begin
        line[w] <= request_line;
      end
    end
  end

  assign completion_ready = open & complete & ~responded;
  assign finish = open & taken;

  // register error events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_corrected <= 1'b0;
      error_uncorrectable <= 1'b0;
    end else begin
      error_corrected <= consume && corrected;
      error_uncorrectable <= consume && uncorrectable;
    end
  end

endmodule
