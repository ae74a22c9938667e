// Fulvetta-XBAR testbench
module tb_fulvetta_xbar;
  import tb_fulvetta_pkg::*;

  // Register offsets
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SLOT_TABLE = 8'h04;
  localparam logic [7:0] REG_WIN_MASK = 8'h08;
  localparam logic [7:0] REG_WIN_MATCH = 8'h0C;
  localparam logic [7:0] REG_CONFIG_STATUS = 8'h10;
  localparam logic [7:0] REG_ERR_STATUS = 8'h20;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h24;
  localparam logic [7:0] REG_CORR_COUNT = 8'h28;
  localparam logic [7:0] REG_UNCORR_COUNT = 8'h2C;
  localparam logic [7:0] REG_DATA_ERROR = 8'h30;
  localparam logic [7:0] REG_TAG_ERROR = 8'h34;
  localparam logic [7:0] REG_ERR_INJECT = 8'h38;

  localparam logic [31:0] ID_VALUE = 32'h5842_0001;
  localparam logic [31:0] SLOT_TABLE_RESET = 32'hE4E4_E4E4;

  // Line bases, target 1 holding byte addresses 0x8xxx_xxxx under the reset window
  localparam longint TARGET0_LINES = 64'h000_1000;
  localparam longint TARGET1_LINES = 64'h400_1000;

  // Cycles from an eviction to a read of another line, so that the read is
  // granted on the edge after the WriteBack that waited for its four beats
  localparam int WRITEBACK_READ_GAP = 5;

  // Clocks and resets
  real period_ns = 12.5;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic presetn = 1;
  string test_name = "workload";
  longint cycle_limit = 60000;
  int reset_edges = 0;
  int release_edges = 3;
  int releases_checked = 0;
  int preset_edges = 0;
  bit clk_reset_seen = 0;
  bit apb_reset_seen = 0;
  int first_ready_edge [4];
  int first_credit_edge [2];

  // Test controls, low in every functional run
  logic scan_en = 0;
  logic test_mode = 0;
  bit test_mode_phase = 0;

  // Core channels
  logic        core_req_valid [4];
  logic        core_req_ready [4];
  logic [1:0]  core_req_opcode [4];
  logic [31:0] core_req_addr [4];
  logic [7:0]  core_req_id [4];
  logic        core_wdat_valid [4];
  logic        core_wdat_ready [4];
  logic [71:0] core_wdat_data [4];
  logic        core_snp_valid [4];
  logic        core_snp_ready [4];
  logic        core_snp_opcode [4];
  logic [26:0] core_snp_addr [4];
  logic        core_srsp_valid [4];
  logic        core_srsp_ready [4];
  logic [1:0]  core_srsp_resp [4];
  logic        core_srsp_wbuf [4];
  logic [71:0] core_srsp_data [4];
  logic        core_rsp_valid [4];
  logic        core_rsp_ready [4];
  logic [7:0]  core_rsp_id [4];
  logic        core_rsp_last [4];
  logic        core_rsp_shared [4];
  logic        core_rsp_dirty [4];
  logic        core_rsp_error [4];
  logic [71:0] core_rsp_data [4];

  // Target channels
  logic        tgt_req_valid [2];
  logic        tgt_req_write [2];
  logic [26:0] tgt_req_addr [2];
  logic [7:0]  tgt_req_tag [2];
  logic        tgt_req_credit [2];
  logic        tgt_wdat_valid [2];
  logic [7:0]  tgt_wdat_tag [2];
  logic        tgt_wdat_last [2];
  logic [71:0] tgt_wdat_data [2];
  logic        tgt_wdat_credit [2];
  logic        tgt_rsp_valid [2];
  logic [7:0]  tgt_rsp_tag [2];
  logic        tgt_rsp_last [2];
  logic [71:0] tgt_rsp_data [2];
  logic        tgt_rsp_credit [2];

  // APB, interrupts and test
  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [7:0]  apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq_corrected;
  logic        irq_fatal;
  logic [19:0] scan_out;
  bit          apb_lock = 0;
  bit          background_apb = 0;
  logic [31:0] saved_records [5];

  fulvetta_xbar dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(20'd0),
    .scan_out(scan_out),
    .core0_req_valid(core_req_valid[0]),
    .core0_req_ready(core_req_ready[0]),
    .core0_req_opcode(core_req_opcode[0]),
    .core0_req_addr(core_req_addr[0]),
    .core0_req_id(core_req_id[0]),
    .core0_wdat_valid(core_wdat_valid[0]),
    .core0_wdat_ready(core_wdat_ready[0]),
    .core0_wdat_data(core_wdat_data[0]),
    .core0_snp_valid(core_snp_valid[0]),
    .core0_snp_ready(core_snp_ready[0]),
    .core0_snp_opcode(core_snp_opcode[0]),
    .core0_snp_addr(core_snp_addr[0]),
    .core0_srsp_valid(core_srsp_valid[0]),
    .core0_srsp_ready(core_srsp_ready[0]),
    .core0_srsp_resp(core_srsp_resp[0]),
    .core0_srsp_wbuf(core_srsp_wbuf[0]),
    .core0_srsp_data(core_srsp_data[0]),
    .core0_rsp_valid(core_rsp_valid[0]),
    .core0_rsp_ready(core_rsp_ready[0]),
    .core0_rsp_id(core_rsp_id[0]),
    .core0_rsp_last(core_rsp_last[0]),
    .core0_rsp_shared(core_rsp_shared[0]),
    .core0_rsp_dirty(core_rsp_dirty[0]),
    .core0_rsp_error(core_rsp_error[0]),
    .core0_rsp_data(core_rsp_data[0]),
    .core1_req_valid(core_req_valid[1]),
    .core1_req_ready(core_req_ready[1]),
    .core1_req_opcode(core_req_opcode[1]),
    .core1_req_addr(core_req_addr[1]),
    .core1_req_id(core_req_id[1]),
    .core1_wdat_valid(core_wdat_valid[1]),
    .core1_wdat_ready(core_wdat_ready[1]),
    .core1_wdat_data(core_wdat_data[1]),
    .core1_snp_valid(core_snp_valid[1]),
    .core1_snp_ready(core_snp_ready[1]),
    .core1_snp_opcode(core_snp_opcode[1]),
    .core1_snp_addr(core_snp_addr[1]),
    .core1_srsp_valid(core_srsp_valid[1]),
    .core1_srsp_ready(core_srsp_ready[1]),
    .core1_srsp_resp(core_srsp_resp[1]),
    .core1_srsp_wbuf(core_srsp_wbuf[1]),
    .core1_srsp_data(core_srsp_data[1]),
    .core1_rsp_valid(core_rsp_valid[1]),
    .core1_rsp_ready(core_rsp_ready[1]),
    .core1_rsp_id(core_rsp_id[1]),
    .core1_rsp_last(core_rsp_last[1]),
    .core1_rsp_shared(core_rsp_shared[1]),
    .core1_rsp_dirty(core_rsp_dirty[1]),
    .core1_rsp_error(core_rsp_error[1]),
    .core1_rsp_data(core_rsp_data[1]),
    .core2_req_valid(core_req_valid[2]),
    .core2_req_ready(core_req_ready[2]),
    .core2_req_opcode(core_req_opcode[2]),
    .core2_req_addr(core_req_addr[2]),
    .core2_req_id(core_req_id[2]),
    .core2_wdat_valid(core_wdat_valid[2]),
    .core2_wdat_ready(core_wdat_ready[2]),
    .core2_wdat_data(core_wdat_data[2]),
    .core2_snp_valid(core_snp_valid[2]),
    .core2_snp_ready(core_snp_ready[2]),
    .core2_snp_opcode(core_snp_opcode[2]),
    .core2_snp_addr(core_snp_addr[2]),
    .core2_srsp_valid(core_srsp_valid[2]),
    .core2_srsp_ready(core_srsp_ready[2]),
    .core2_srsp_resp(core_srsp_resp[2]),
    .core2_srsp_wbuf(core_srsp_wbuf[2]),
    .core2_srsp_data(core_srsp_data[2]),
    .core2_rsp_valid(core_rsp_valid[2]),
    .core2_rsp_ready(core_rsp_ready[2]),
    .core2_rsp_id(core_rsp_id[2]),
    .core2_rsp_last(core_rsp_last[2]),
    .core2_rsp_shared(core_rsp_shared[2]),
    .core2_rsp_dirty(core_rsp_dirty[2]),
    .core2_rsp_error(core_rsp_error[2]),
    .core2_rsp_data(core_rsp_data[2]),
    .core3_req_valid(core_req_valid[3]),
    .core3_req_ready(core_req_ready[3]),
    .core3_req_opcode(core_req_opcode[3]),
    .core3_req_addr(core_req_addr[3]),
    .core3_req_id(core_req_id[3]),
    .core3_wdat_valid(core_wdat_valid[3]),
    .core3_wdat_ready(core_wdat_ready[3]),
    .core3_wdat_data(core_wdat_data[3]),
    .core3_snp_valid(core_snp_valid[3]),
    .core3_snp_ready(core_snp_ready[3]),
    .core3_snp_opcode(core_snp_opcode[3]),
    .core3_snp_addr(core_snp_addr[3]),
    .core3_srsp_valid(core_srsp_valid[3]),
    .core3_srsp_ready(core_srsp_ready[3]),
    .core3_srsp_resp(core_srsp_resp[3]),
    .core3_srsp_wbuf(core_srsp_wbuf[3]),
    .core3_srsp_data(core_srsp_data[3]),
    .core3_rsp_valid(core_rsp_valid[3]),
    .core3_rsp_ready(core_rsp_ready[3]),
    .core3_rsp_id(core_rsp_id[3]),
    .core3_rsp_last(core_rsp_last[3]),
    .core3_rsp_shared(core_rsp_shared[3]),
    .core3_rsp_dirty(core_rsp_dirty[3]),
    .core3_rsp_error(core_rsp_error[3]),
    .core3_rsp_data(core_rsp_data[3]),
    .tgt0_req_valid(tgt_req_valid[0]),
    .tgt0_req_write(tgt_req_write[0]),
    .tgt0_req_addr(tgt_req_addr[0]),
    .tgt0_req_tag(tgt_req_tag[0]),
    .tgt0_req_credit(tgt_req_credit[0]),
    .tgt0_wdat_valid(tgt_wdat_valid[0]),
    .tgt0_wdat_tag(tgt_wdat_tag[0]),
    .tgt0_wdat_last(tgt_wdat_last[0]),
    .tgt0_wdat_data(tgt_wdat_data[0]),
    .tgt0_wdat_credit(tgt_wdat_credit[0]),
    .tgt0_rsp_valid(tgt_rsp_valid[0]),
    .tgt0_rsp_tag(tgt_rsp_tag[0]),
    .tgt0_rsp_last(tgt_rsp_last[0]),
    .tgt0_rsp_data(tgt_rsp_data[0]),
    .tgt0_rsp_credit(tgt_rsp_credit[0]),
    .tgt1_req_valid(tgt_req_valid[1]),
    .tgt1_req_write(tgt_req_write[1]),
    .tgt1_req_addr(tgt_req_addr[1]),
    .tgt1_req_tag(tgt_req_tag[1]),
    .tgt1_req_credit(tgt_req_credit[1]),
    .tgt1_wdat_valid(tgt_wdat_valid[1]),
    .tgt1_wdat_tag(tgt_wdat_tag[1]),
    .tgt1_wdat_last(tgt_wdat_last[1]),
    .tgt1_wdat_data(tgt_wdat_data[1]),
    .tgt1_wdat_credit(tgt_wdat_credit[1]),
    .tgt1_rsp_valid(tgt_rsp_valid[1]),
    .tgt1_rsp_tag(tgt_rsp_tag[1]),
    .tgt1_rsp_last(tgt_rsp_last[1]),
    .tgt1_rsp_data(tgt_rsp_data[1]),
    .tgt1_rsp_credit(tgt_rsp_credit[1]),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq_corrected(irq_corrected),
    .irq_fatal(irq_fatal)
  );

  for (genvar i = 0; i < 4; i++) begin : g_core
    tb_core_model #(.INDEX(i)) u_core (
      .clk(clk),
      .rst_n(rst_n),
      .req_valid(core_req_valid[i]),
      .req_ready(core_req_ready[i]),
      .req_opcode(core_req_opcode[i]),
      .req_addr(core_req_addr[i]),
      .req_id(core_req_id[i]),
      .wdat_valid(core_wdat_valid[i]),
      .wdat_ready(core_wdat_ready[i]),
      .wdat_data(core_wdat_data[i]),
      .snp_valid(core_snp_valid[i]),
      .snp_ready(core_snp_ready[i]),
      .snp_opcode(core_snp_opcode[i]),
      .snp_addr(core_snp_addr[i]),
      .srsp_valid(core_srsp_valid[i]),
      .srsp_ready(core_srsp_ready[i]),
      .srsp_resp(core_srsp_resp[i]),
      .srsp_wbuf(core_srsp_wbuf[i]),
      .srsp_data(core_srsp_data[i]),
      .rsp_valid(core_rsp_valid[i]),
      .rsp_ready(core_rsp_ready[i]),
      .rsp_id(core_rsp_id[i]),
      .rsp_last(core_rsp_last[i]),
      .rsp_shared(core_rsp_shared[i]),
      .rsp_dirty(core_rsp_dirty[i]),
      .rsp_error(core_rsp_error[i]),
      .rsp_data(core_rsp_data[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_target
    tb_target_model #(.INDEX(i)) u_target (
      .clk(clk),
      .rst_n(rst_n),
      .req_valid(tgt_req_valid[i]),
      .req_write(tgt_req_write[i]),
      .req_addr(tgt_req_addr[i]),
      .req_tag(tgt_req_tag[i]),
      .req_credit(tgt_req_credit[i]),
      .wdat_valid(tgt_wdat_valid[i]),
      .wdat_tag(tgt_wdat_tag[i]),
      .wdat_last(tgt_wdat_last[i]),
      .wdat_data(tgt_wdat_data[i]),
      .wdat_credit(tgt_wdat_credit[i]),
      .rsp_valid(tgt_rsp_valid[i]),
      .rsp_tag(tgt_rsp_tag[i]),
      .rsp_last(tgt_rsp_last[i]),
      .rsp_data(tgt_rsp_data[i]),
      .rsp_credit(tgt_rsp_credit[i])
    );
  end

  // ---------------------------------------------------------------------
  // Clocks, cycle count and watchdog
  // ---------------------------------------------------------------------

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk period
  localparam real PCLK_NS = 40.0;

  // Start pclk 7.3 ns late so its edges walk across the clk edges
  initial begin
    #7.3;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // pclk edges, for bounds on register polls
  longint pclk_cycle = 0;

  always @(posedge pclk)
    pclk_cycle <= pclk_cycle + 1;

  // Time of the last rising clk edge, to place pclk edges against clk
  realtime last_clk_rise = 0;

  always @(posedge clk)
    last_clk_rise = $realtime;

  // Time of the last rising pclk edge, to place resets in the pclk period
  realtime last_pclk_rise = 0;

  always @(posedge pclk)
    last_pclk_rise = $realtime;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
    if (any_outstanding() && cycle - last_progress_cycle > 5000)
      fail("watchdog: no response beat for 5000 cycles with requests outstanding");
    if (!any_outstanding())
      last_progress_cycle <= cycle;
  end

  function automatic bit any_outstanding();
    for (int c = 0; c < 4; c++)
      if (outstanding_total[c] > 0)
        return 1;
    return 0;
  endfunction

  // ---------------------------------------------------------------------
  // Checks during and after reset
  // ---------------------------------------------------------------------

  function automatic bit clk_outputs_high();
    bit high;
    high = 0;
    for (int c = 0; c < 4; c++)
      high |= core_req_ready[c] | core_wdat_ready[c] | core_snp_valid[c] | core_srsp_ready[c]
              | core_rsp_valid[c];
    for (int t = 0; t < 2; t++)
      high |= tgt_req_valid[t] | tgt_wdat_valid[t] | tgt_rsp_credit[t];
    return high;
  endfunction

  function automatic bit clk_outputs_unknown();
    bit unknown;
    unknown = 0;
    for (int c = 0; c < 4; c++)
      unknown |= $isunknown({core_req_ready[c], core_wdat_ready[c], core_snp_valid[c], core_srsp_ready[c],
                             core_rsp_valid[c], core_rsp_last[c]});
    for (int t = 0; t < 2; t++)
      unknown |= $isunknown({tgt_req_valid[t], tgt_wdat_valid[t], tgt_wdat_last[t], tgt_rsp_credit[t]});
    return unknown;
  endfunction

  // Outputs are judged from the second edge of a reset, once the
  // synchronizers have passed it on
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges == 1) begin
        golden_resync_all();
        expect_lost_line = -1;
      end
      if (reset_edges > 1 && clk_outputs_high())
        fail("a ready, valid or credit output is high during rst_n");
      clk_reset_seen = 1;
    end else begin
      reset_edges = 0;
      if (clk_reset_seen && clk_outputs_unknown())
        fail("a control output is unknown after reset");
    end
  end

  // Every port refuses transfers for the first 2 clk cycles after rst_n
  // rises, while the synchronizers release. The edges count from the first
  // one after the rise, and each judges the cycle before it. With test_mode
  // high the synchronizers are passed, so the window does not apply.
  always @(posedge clk) begin
    if (!rst_n) begin
      release_edges = 0;
    end else if (release_edges < 3) begin
      release_edges++;
      if (!test_mode && release_edges <= 2 && clk_outputs_high())
        fail($sformatf("a ready, valid or credit output is high at edge %0d after rst_n rose", release_edges));
      if (!test_mode && release_edges == 2)
        releases_checked++;
    end
  end

  // Record the edge after rst_n rises at which each port first opens
  int opening_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      opening_edges = 0;
      first_ready_edge = '{-1, -1, -1, -1};
      first_credit_edge = '{-1, -1};
    end else if (opening_edges < 64) begin
      opening_edges++;
      for (int c = 0; c < 4; c++)
        if (first_ready_edge[c] < 0 && core_req_ready[c])
          first_ready_edge[c] = opening_edges;
      for (int t = 0; t < 2; t++)
        if (first_credit_edge[t] < 0 && tgt_rsp_credit[t])
          first_credit_edge[t] = opening_edges;
    end
  end

  // The flow times scan_en and test_mode as static in functional operation,
  // so any rise outside the test-mode release of reset_clk fails the run
  always @(scan_en or test_mode or posedge clk) begin
    if (scan_en !== 1'b0)
      fail("scan_en left 0 in a functional run");
    if (test_mode !== 1'b0 && !test_mode_phase)
      fail("test_mode left 0 in a functional run");
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      preset_edges++;
      if (preset_edges > 1 && apb_pready)
        fail("apb_pready is high during presetn");
      apb_reset_seen = 1;
    end else begin
      preset_edges = 0;
      if (apb_reset_seen && $isunknown({apb_pready, apb_pslverr, irq_corrected, irq_fatal}))
        fail("an APB or interrupt output is unknown after reset");
    end
  end

  // Print every transfer with +trace
  bit trace = 0;
  initial trace = $test$plusargs("trace");

  always @(posedge clk) begin
    if (trace && rst_n) begin
      for (int c = 0; c < 4; c++) begin
        if (core_req_valid[c] && core_req_ready[c])
          note($sformatf("core %0d req op %0d addr %08h id %0d", c, core_req_opcode[c], core_req_addr[c],
                         core_req_id[c]));
        if (core_wdat_valid[c] && core_wdat_ready[c])
          note($sformatf("core %0d wdat %018h", c, core_wdat_data[c]));
        if (core_snp_valid[c] && core_snp_ready[c])
          note($sformatf("core %0d snp op %0d line %07h", c, core_snp_opcode[c], core_snp_addr[c]));
        if (core_srsp_valid[c] && core_srsp_ready[c])
          note($sformatf("core %0d srsp resp %0d wbuf %0d data %018h", c, core_srsp_resp[c], core_srsp_wbuf[c],
                         core_srsp_data[c]));
        if (core_rsp_valid[c] && core_rsp_ready[c])
          note($sformatf("core %0d rsp id %0d last %0d shared %0d dirty %0d error %0d data %018h", c,
                         core_rsp_id[c], core_rsp_last[c], core_rsp_shared[c], core_rsp_dirty[c],
                         core_rsp_error[c], core_rsp_data[c]));
      end
      for (int t = 0; t < 2; t++) begin
        if (tgt_req_valid[t])
          note($sformatf("target %0d req write %0d line %07h tag %0d", t, tgt_req_write[t], tgt_req_addr[t],
                         tgt_req_tag[t]));
        if (tgt_wdat_valid[t])
          note($sformatf("target %0d wdat tag %0d last %0d data %018h", t, tgt_wdat_tag[t], tgt_wdat_last[t],
                         tgt_wdat_data[t]));
        if (tgt_rsp_valid[t])
          note($sformatf("target %0d rsp tag %0d last %0d data %018h", t, tgt_rsp_tag[t], tgt_rsp_last[t],
                         tgt_rsp_data[t]));
        if (tgt_req_credit[t] || tgt_wdat_credit[t] || tgt_rsp_credit[t])
          note($sformatf("target %0d credits req %0d wdat %0d rsp %0d", t, tgt_req_credit[t], tgt_wdat_credit[t],
                         tgt_rsp_credit[t]));
      end
    end
  end

  // ---------------------------------------------------------------------
  // Waiting
  // ---------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit all_idle();
    for (int c = 0; c < 4; c++)
      if (!core_idle(c))
        return 0;
    for (int t = 0; t < 2; t++)
      if (target_outstanding[t] > 0)
        return 0;
    return 1;
  endfunction

  function automatic void print_state();
    for (int c = 0; c < 4; c++)
      note($sformatf("core %0d: %0d commands, %0d outstanding, %0d in the write-back buffer, %0d requests waiting", c,
                     commands[c].size(), outstanding_total[c], wbuf_used[c], requests_waiting[c]));
    for (int t = 0; t < 2; t++)
      note($sformatf("target %0d: %0d outstanding", t, target_outstanding[t]));
  endfunction

  task automatic wait_idle(string what, int limit = 20000);
    longint start;
    start = cycle;
    while (!all_idle()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        print_state();
        fail($sformatf("%s: traffic did not drain in %0d cycles", what, limit));
      end
    end
    wait_cycles(4);
  endtask

  task automatic wait_core(int core, string what, int limit = 20000);
    longint start;
    start = cycle;
    while (!core_idle(core)) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("%s: core %0d did not finish in %0d cycles", what, core, limit));
    end
  endtask

  // Poll a core model's count until it reaches a value
  typedef enum {
    COUNT_WDAT_LINES,
    COUNT_WAITING,
    COUNT_WBUF
  } core_count_t;

  function automatic int core_count(core_count_t kind, int core);
    case (kind)
      COUNT_WDAT_LINES: return wdat_lines_allowed[core];
      COUNT_WAITING: return requests_waiting[core];
      default: return wbuf_used[core];
    endcase
  endfunction

  task automatic wait_count(string what, core_count_t kind, int core, int wanted, int limit = 500);
    longint start;
    start = cycle;
    while (core_count(kind, core) != wanted) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("%s: core %0d did not get there in %0d cycles", what, core, limit));
    end
  endtask

  task automatic stop_traffic();
    for (int c = 0; c < 4; c++) begin
      random_traffic[c] = 0;
      stream_mode[c] = 0;
    end
  endtask

  // ---------------------------------------------------------------------
  // APB driver
  // ---------------------------------------------------------------------

  // Drive one access with its setup phase at the current pclk edge
  task automatic apb_transfer(bit write, logic [7:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                              output bit slverr);
    int waited;
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > 300)
        fail($sformatf("APB access to 0x%02h did not complete", address));
    end while (!apb_pready);
    rdata = apb_prdata;
    slverr = apb_pslverr;
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  task automatic apb_access(bit write, logic [7:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit slverr);
    while (apb_lock)
      @(posedge pclk);
    apb_lock = 1;
    @(posedge pclk);
    apb_transfer(write, address, wdata, rdata, slverr);
    apb_lock = 0;
  endtask

  task automatic apb_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    apb_access(1, address, data, rdata, slverr);
    if (slverr)
      fail($sformatf("APB write to 0x%02h answered pslverr", address));
  endtask

  task automatic apb_read(logic [7:0] address, output logic [31:0] data);
    bit slverr;
    apb_access(0, address, '0, data, slverr);
    if (slverr)
      fail($sformatf("APB read of 0x%02h answered pslverr", address));
  endtask

  task automatic apb_expect(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // Poll until the clk domain holds the current configuration
  task automatic wait_config(string what);
    logic [31:0] status;
    for (int n = 0; n < 100; n++) begin
      apb_read(REG_CONFIG_STATUS, status);
      if (status[0] && !status[1])
        return;
    end
    fail($sformatf("%s: CONFIG_STATUS never showed the configuration copied", what));
  endtask

  // Wait long enough for status to reach the register block
  task automatic wait_status_copy();
    repeat (40) @(posedge pclk);
  endtask

  task automatic set_window(logic [31:0] mask, logic [31:0] match);
    alternate_mask = window_mask;
    alternate_match = window_match;
    window_alternate = 1;
    apb_write(REG_WIN_MASK, mask);
    apb_write(REG_WIN_MATCH, match);
    wait_config("window change");
    window_mask = mask;
    window_match = match;
    apb_expect(REG_WIN_MASK, {mask[31:5], 5'b0}, "window read-back");
    apb_expect(REG_WIN_MATCH, {match[31:5], 5'b0}, "window read-back");
    wait_cycles(20);
    window_alternate = 0;
    note($sformatf("window is mask 0x%08h match 0x%08h", mask, match));
  endtask

  task automatic set_slot_table(logic [31:0] table_value);
    apb_write(REG_SLOT_TABLE, table_value);
    wait_config("slot table change");
    apb_expect(REG_SLOT_TABLE, table_value, "slot table read-back");
    note($sformatf("slot table is 0x%08h", table_value));
  endtask

  // Read and write registers behind the traffic
  task automatic apb_background();
    logic [31:0] data;
    logic [31:0] enable;
    bit slverr;
    int accesses;
    accesses = 0;
    while (background_apb) begin
      apb_expect(REG_ID, ID_VALUE, "background ID");
      enable = 32'($urandom_range(15, 0));
      apb_write(REG_IRQ_ENABLE, enable);
      apb_expect(REG_IRQ_ENABLE, enable, "background IRQ_ENABLE");
      apb_write(REG_ID, 32'h1234_5678);
      apb_expect(REG_ID, ID_VALUE, "ID after a write");
      apb_access(0, 8'h40, '0, data, slverr);
      if (!slverr || data != 0)
        fail("unmapped offset 0x40 did not answer pslverr with zero data");
      apb_write(REG_SLOT_TABLE, SLOT_TABLE_RESET);
      apb_expect(REG_WIN_MASK, window_mask, "background WIN_MASK");
      accesses += 9;
      repeat (3) @(posedge pclk);
    end
    apb_write(REG_IRQ_ENABLE, 0);
    note($sformatf("background APB made %0d accesses", accesses));
  endtask

  // ---------------------------------------------------------------------
  // Reset sequences
  // ---------------------------------------------------------------------

  task automatic reset_both();
    #1.0;
    rst_n = 0;
    presetn = 0;
    wait_cycles(12);
    @(posedge pclk);
    presetn <= 1;
    @(posedge clk);
    rst_n <= 1;
    note("resets released");
  endtask

  // Pulse rst_n alone between clock edges, released at a fraction of the period
  task automatic pulse_clk_reset(int length, longint first_line = -1, int core = 0, real phase = 0.5);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    note("rst_n asserted");
    wait_cycles(length);

    // Queue the read before release so that it is presented in the first cycle
    if (first_line >= 0)
      push_command(core, CMD_READ_SHARED, first_line);
    @(posedge clk);
    #(period_ns * phase);
    rst_n = 1;
    note($sformatf("rst_n released at %0.2f of the period, ports must stay closed for 2 cycles", phase));
  endtask

  // ---------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------

  task automatic check_memory();
    int lines;
    for (int c = 0; c < 4; c++)
      push_command(c, CMD_FLUSH, 0);
    wait_idle("final write-back");
    lines = 0;
    foreach (latest_value[line]) begin
      if (memory_read(line) != latest_value[line])
        fail($sformatf("memory holds a stale or wrong copy of %s after the final write-back", line_text(line)));
      lines++;
    end
    note($sformatf("memory matches the golden copy on %0d written lines", lines));
  endtask

  // A section that recovers from a failed check records it here and goes on,
  // so that the later sections and checks still run. The run then fails at
  // its end with every recorded check.
  string late_failures [$];

  function automatic void fail_at_end(string reason);
    note({"check failed, recorded for the end of the run: ", reason});
    late_failures.push_back(reason);
  endfunction

  task automatic finish_run();
    string reasons;
    check_memory();
    for (int c = 0; c < 4; c++)
      note($sformatf("core %0d: %0d responses, %0d beats, %0d snoops, %0d poisoned beats", c,
                     responses_done[c], beats_taken[c], snoops_taken[c], error_beats[c]));
    for (int t = 0; t < 2; t++)
      note($sformatf("target %0d: %0d reads, %0d writes", t, target_reads[t], target_writes[t]));
    note($sformatf("answers: %0d Miss, %0d Shared, %0d Dirty, %0d Dirty from the write-back buffer", answers_miss,
                   answers_shared, answers_dirty, answers_wbuf));
    note($sformatf("%0d dropped WriteBacks, %0d ReadUnique from O, %0d ReadUnique with dirty data, %0d shared reads",
                   dropped_writebacks, owned_upgrades, dirty_uniques, shared_reads));
    note($sformatf("%0d snoops matched to an outstanding read, %0d reads with all three snoops, %0d single-owner checks",
                   snoops_checked, snoop_sets_checked, owner_checks));
    note($sformatf("%0d target writes from a live WriteBack with the latest data, %0d rst_n releases checked closed",
                   target_writes_checked, releases_checked));
    if (late_failures.size() > 0) begin
      reasons = late_failures[0];
      for (int k = 1; k < late_failures.size(); k++)
        reasons = {reasons, "; ", late_failures[k]};
      fail(reasons);
    end
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------
  // Test set-up before reset release
  // ---------------------------------------------------------------------

  task automatic configure_test();
    case (test_name)
      "latency", "sweep": cycle_limit = 30000;
      "credit": begin
        target_request_credits = '{2, 1};
        target_credit_delay[0] = 20;
        target_write_credits[0] = 4;
      end
      "drop": target_request_credits[1] = 4;
      "wrr": begin
        target_request_credits[1] = 1;
        target_credit_delay[1] = 6;
      end
      default: ;
    endcase
  endtask

  function automatic longint sum_beats();
    longint total;
    total = 0;
    for (int c = 0; c < 4; c++)
      total += beats_taken[c];
    return total;
  endfunction

  // ---------------------------------------------------------------------
  // workload
  // ---------------------------------------------------------------------

  function automatic bit slots_full();
    for (int c = 0; c < 4; c++)
      if (outstanding_reads[c] < RETURN_LINES)
        return 0;
    return 1;
  endfunction

  // A WriteBack and a read are the first two grants to target 1 after reset
  task automatic first_grants_after_reset();
    longint line;
    note("workload: the first two grants to target 1 after reset, a WriteBack and then a read of the next line");
    line = 64'h000_2000;
    push_command(0, CMD_WRITE, line);
    wait_idle("own the line");

    // Move only this line's 256-byte block to target 1, which has had no grant yet
    set_window(32'hFFFF_FF00, 32'h0004_0000);
    push_command(0, CMD_EVICT, line);
    wait_cycles(WRITEBACK_READ_GAP);
    push_command(1, CMD_READ_SHARED, line + 1);
    wait_idle("first grants");
    note($sformatf("target 1 took the WriteBack with tag %0d and the read with tag %0d", target_last_write_tag[1],
                   target_last_read_tag[1]));
    if (target_last_write_tag[1] == target_last_read_tag[1])
      fail("workload: the first WriteBack and read at target 1 share a tag");
    set_window(32'hF000_0000, 32'h8000_0000);
  endtask

  task automatic run_workload();
    longint start;
    longint beats;
    longint stall_start [2];
    longint snoop_start [4];
    int window;
    first_grants_after_reset();
    note("workload: four ports stream ReadShared alternating targets, target latency 16, APB behind");
    target_latency = '{16, 16};
    for (int c = 0; c < 4; c++) begin
      stream_next[c][0] = TARGET0_LINES + longint'(c) * 64'h10_0000;
      stream_next[c][1] = TARGET1_LINES + longint'(c) * 64'h10_0000;
      stream_mode[c] = 1;
    end
    background_apb = 1;
    fork
      apb_background();
    join_none

    // Note when every port first has all its read slots in use
    start = cycle;
    while (!slots_full()) begin
      @(posedge clk);
      if (cycle - start > 3000)
        fail("workload: the ports never had all their read slots in use");
    end
    note("every port has all its read slots in use, window starts");

    // Count from the first cycle with every slot in use, as the figure is defined.
    // The window is long because the pipeline fill of about 30 cycles falls inside it.
    window = 16000;
    beats = sum_beats();
    for (int t = 0; t < 2; t++)
      stall_start[t] = target_stall_cycles[t];
    for (int c = 0; c < 4; c++)
      snoop_start[c] = snoops_taken[c];
    for (int k = 0; k < window / 1000; k++) begin
      wait_cycles(1000);
      note($sformatf("window %0d of %0d cycles, %0d beats so far", (k + 1) * 1000, window,
                     sum_beats() - beats));
    end
    beats = sum_beats() - beats;
    $display("FIGURE sustained_beats_per_kcycle %0d", beats * 1000 / window);
    for (int t = 0; t < 2; t++)
      note($sformatf("target %0d stalled at a destination for %0d of %0d cycles", t,
                     target_stall_cycles[t] - stall_start[t], window));
    for (int c = 0; c < 4; c++)
      note($sformatf("port %0d took %0.3f snoops per cycle", c,
                     real'(snoops_taken[c] - snoop_start[c]) / real'(window)));
    stop_traffic();
    background_apb = 0;
    wait_idle("workload");
    while (apb_lock)
      @(posedge pclk);
  endtask

  // ---------------------------------------------------------------------
  // latency
  // ---------------------------------------------------------------------

  // Run one read alone and wait until the whole system is quiet
  task automatic lone_read(int core, command_kind_t kind, longint line);
    push_command(core, kind, line);
    wait_idle("lone read", 2000);
  endtask

  task automatic run_latency();
    int latencies [3] = '{4, 8, 16};
    longint line;
    int core;
    note("latency: reads one at a time, answers in 3 cycles, target latency 4, 8 and 16");
    measure_latency = 1;
    for (int n = 0; n < 36; n++) begin
      target_latency = '{latencies[n % 3], latencies[n % 3]};
      core = n % 4;
      line = ((n / 3) % 2 == 0 ? TARGET0_LINES : TARGET1_LINES) + 64'h100 + longint'(n);

      // Miss everywhere, then a Shared answer, then a ReadUnique over two copies
      lone_read(core, CMD_READ_SHARED, line);
      lone_read((core + 1) % 4, CMD_READ_SHARED, line);
      lone_read((core + 2) % 4, CMD_READ_UNIQUE, line);
    end
    measure_latency = 0;
    if (snoop_latency_count == 0 || return_latency_count == 0)
      fail("latency: no latency was measured");
    note($sformatf("%0d snoops and %0d returns measured", snoop_latency_count, return_latency_count));
    $display("FIGURE snoop_latency_cycles %0d", snoop_latency_worst);
    $display("FIGURE return_latency_cycles %0d", return_latency_worst);
    dirty_lane_trials();
  endtask

  // Each port has one inbound lane per target, which Dirty data of that
  // target's lines shares. Dirty data of a line of target t therefore never
  // takes the lane of the other target u: while it reaches a port, u's
  // returns to that port move at once, and every one of u's response
  // credits comes back after the same delay. One trial for each snooped
  // port and each target of the Dirty line, so that Dirty data sent on the
  // wrong lane fails whichever lane it takes.
  task automatic dirty_lane_trials();
    longint dirty_line;
    longint stream [$];
    longint start;
    longint snoops_before;
    longint dirty_before;
    int requester;
    int other;
    int trial;
    int delay;
    note("latency: Dirty data of one target's line reaches a port while the other target streams 4 lines to it");
    target_latency = '{4, 4};
    delay = -1;
    trial = 0;
    for (int snooped = 0; snooped < 4; snooped++) begin
      for (int t = 0; t < 2; t++) begin
        requester = (snooped + 1 + t) % 4;
        other = 1 - t;
        dirty_line = (t == 0 ? TARGET0_LINES : TARGET1_LINES) + 64'h600 + longint'(trial);
        push_command(snooped, CMD_WRITE, dirty_line);
        wait_idle("dirty lane: own the line");

        // Four reads of the other target, held there
        stream.delete();
        for (int k = 0; k < 4; k++) begin
          stream.push_back((other == 0 ? TARGET0_LINES : TARGET1_LINES) + 64'h640 + longint'(trial * 4 + k));
          target_held_lines[stream[k]] = 1;
          push_command(requester, CMD_READ_SHARED, stream[k]);
        end
        start = cycle;
        while (target_outstanding[other] < 4) begin
          @(posedge clk);
          if (cycle - start > 300)
            fail($sformatf("dirty lane: target %0d did not take the four reads of core %0d", other, requester));
        end
        wait_cycles(20);

        // Watch the other target, read the Dirty line, release the stream
        // when the snooped core takes its snoop
        target_credit_count[other] = 0;
        target_watched_beats[other] = 0;
        target_credit_watch[other] = 1;
        snoops_before = snoops_taken[snooped];
        dirty_before = answers_dirty;
        push_command(requester, CMD_READ_SHARED, dirty_line);
        start = cycle;
        while (snoops_taken[snooped] == snoops_before) begin
          @(posedge clk);
          if (cycle - start > 300)
            fail($sformatf("dirty lane: core %0d took no snoop for %s", snooped, line_text(dirty_line)));
        end
        foreach (stream[k])
          target_held_lines.delete(stream[k]);
        wait_idle("dirty lane trial", 2000);
        target_credit_watch[other] = 0;

        note($sformatf("Dirty line of target %0d from core %0d to core %0d, Dirty beats at cycles %0d to %0d, target %0d beats at %0d to %0d, credit delay %0d to %0d",
                       t, snooped, requester, dirty_answer_first[snooped], dirty_answer_last[snooped], other,
                       target_watch_first_beat[other], target_watch_last_beat[other],
                       target_credit_delay_min[other], target_credit_delay_max[other]));
        if (answers_dirty != dirty_before + 1)
          fail($sformatf("dirty lane: core %0d did not answer %s Dirty", snooped, line_text(dirty_line)));
        else if (target_watched_beats[other] != 16 || target_credit_count[other] != 16)
          fail($sformatf("dirty lane: target %0d sent %0d watched beats and got %0d credits back, not 16", other,
                         target_watched_beats[other], target_credit_count[other]));
        else if (dirty_answer_first[snooped] < target_watch_first_beat[other]
                 || dirty_answer_last[snooped] >= target_watch_last_beat[other])
          fail($sformatf("dirty lane: the Dirty answer of core %0d fell outside target %0d's stream", snooped,
                         other));
        else if (target_credit_delay_max[other] != target_credit_delay_min[other])
          fail($sformatf("dirty lane: a return of target %0d to port %0d waited behind Dirty data of target %0d's line (credit delay %0d to %0d cycles)",
                         other, requester, t, target_credit_delay_min[other], target_credit_delay_max[other]));
        else if (delay >= 0 && target_credit_delay_min[other] != delay)
          fail($sformatf("dirty lane: target %0d's credit delay was %0d cycles, %0d in the first trial", other,
                         target_credit_delay_min[other], delay));
        if (delay < 0)
          delay = target_credit_delay_min[other];

        // Leave every cache clean for the next trial
        foreach (stream[k])
          push_command(requester, CMD_EVICT, stream[k]);
        push_command(requester, CMD_EVICT, dirty_line);
        push_command(snooped, CMD_EVICT, dirty_line);
        wait_idle("dirty lane: evict");
        trial++;
      end
    end
    target_latency = '{16, 16};
    note($sformatf("in %0d trials no return waited behind Dirty data of the other target's line, credit delay %0d cycles",
                   trial, delay));
  endtask

  // ---------------------------------------------------------------------
  // sweep
  // ---------------------------------------------------------------------

  task automatic run_sweep();
    int latencies [9] = '{16, 12, 8, 6, 5, 4, 3, 2, 1};
    int misses;
    int bound;
    int base;
    longint line;
    note("sweep: target latency L from 16 to 1, answer time A from 1 to 8");
    note("bound checked: 8 + max(0, A + 1 - L) plus at most 2 cycles");
    measure_latency = 1;
    misses = 0;
    line = TARGET0_LINES + 64'h2000;
    for (int l = 0; l < 9; l++) begin
      for (int answer = 1; answer <= 8; answer++) begin
        target_latency = '{latencies[l], latencies[l]};
        answer_time = '{answer, answer, answer, answer};
        return_latency_worst = 0;
        for (int t = 0; t < 2; t++) begin
          lone_read((l + answer + t) % 4, CMD_READ_SHARED, line + (t == 1 ? TARGET1_LINES - TARGET0_LINES : 0));
          line++;
        end
        base = 8 + ((answer + 1 - latencies[l]) > 0 ? answer + 1 - latencies[l] : 0);
        bound = base + 2;
        note($sformatf("L %2d A %0d: return latency %0d, bound %0d", latencies[l], answer,
                       return_latency_worst, bound));
        if (return_latency_worst > bound)
          misses++;
      end
    end
    measure_latency = 0;
    answer_time = '{3, 3, 3, 3};
    if (misses > 0)
      fail($sformatf("sweep: %0d points exceed the general return-latency bound", misses));
  endtask

  // ---------------------------------------------------------------------
  // random
  // ---------------------------------------------------------------------

  task automatic run_random();
    note("random: four cores, all opcodes on 4 lines over both targets, back-pressure everywhere");
    random_lines = '{TARGET0_LINES + 1, TARGET0_LINES + 2, TARGET1_LINES + 1, TARGET1_LINES + 2};
    target_latency = '{12, 3};
    target_random_order = '{1, 1};
    target_credit_delay = '{2, 0};
    for (int c = 0; c < 4; c++) begin
      answer_time[c] = 4;
      answer_time_random[c] = 1;
      snoop_ready_percent[c] = 70;
      response_ready_percent[c] = 70;
      wdat_gap_percent[c] = 30;
      srsp_gap_percent[c] = 20;
      writeback_delay_max[c] = 30;
      random_rate_percent[c] = 30;
      random_traffic[c] = 1;
    end
    for (int k = 0; k < 8; k++) begin
      wait_cycles(1000);
      note($sformatf("random: %0d cycles, %0d beats", (k + 1) * 1000, sum_beats()));
    end

    // Slow answers against a fast target, on six lines
    note("random: answers up to 8 cycles, target latency 1 and 20, six lines");
    random_lines = '{TARGET0_LINES + 1, TARGET0_LINES + 2, TARGET0_LINES + 3, TARGET1_LINES + 1, TARGET1_LINES + 2,
                     TARGET1_LINES + 3};
    target_latency = '{20, 1};
    for (int c = 0; c < 4; c++) begin
      answer_time[c] = 8;
      snoop_ready_percent[c] = 50;
      response_ready_percent[c] = 90;
    end
    for (int k = 0; k < 6; k++) begin
      wait_cycles(1000);
      note($sformatf("random: %0d cycles, %0d beats", (k + 9) * 1000, sum_beats()));
    end
    stop_traffic();
    wait_idle("random");
    fill_snoop_queues();
    race_one_line();
    race_writeback();
    race_writeback_grant();
    response_order();
  endtask

  // Hold snp low at one port while the others read, so its queue fills
  task automatic fill_snoop_queues();
    longint line;
    command_kind_t kind;
    int missing;
    note("random: each port's snoop queue filled to 8 behind snp_ready low, SnoopShared round then SnoopUnique round");
    line = TARGET0_LINES + 64'h4000;
    for (int c = 0; c < 4; c++) begin
      answer_time[c] = 8;
      answer_time_random[c] = 0;
      snoop_ready_percent[c] = 100;
      response_ready_percent[c] = 100;
    end
    for (int port = 0; port < 4; port++) begin
      record_snoop_entries = 1;
      for (int round = 0; round < 2; round++) begin
        kind = round == 0 ? CMD_READ_SHARED : CMD_READ_UNIQUE;
        snoop_ready_percent[port] = 0;
        for (int k = 0; k < 8; k++) begin
          for (int c = 0; c < 4; c++) begin
            if (c == port)
              continue;
            push_command(c, kind, line + (k % 2 == 0 ? 0 : TARGET1_LINES - TARGET0_LINES));
            line++;
          end
        end
        wait_cycles(40);
        snoop_ready_percent[port] = round == 0 ? 100 : 60;
        wait_idle("snoop queue fill");
      end
      record_snoop_entries = 0;

      // Judge the fill and the opcodes seen at each queue entry
      missing = 0;
      for (int e = 0; e < 8; e++)
        for (int u = 0; u < 2; u++)
          if (!snoop_entry_seen[port][e][u])
            missing++;
      note($sformatf("port %0d held up to %0d snoops, %0d of 16 entry and opcode pairs not seen", port,
                     snoops_held_max[port], missing));
      if (snoops_held_max[port] < 8)
        fail($sformatf("random: port %0d never held 8 snoops", port));
      if (missing > 0)
        fail($sformatf("random: port %0d did not see both opcodes at every snoop queue entry", port));
      snoop_ready_percent[port] = 100;
    end
  endtask

  // Two or three cores request one fresh line a few cycles apart
  task automatic race_one_line();
    longint line;
    int iteration;
    int cores [3];
    command_kind_t kinds [3];
    note("random: two or three cores request one line 0 to 4 cycles apart, ReadShared and ReadUnique mixed");
    note("random: single owner checked at every response, so two grants of one line at once fail");
    for (int c = 0; c < 4; c++) begin
      answer_time[c] = 3;
      snoop_ready_percent[c] = 100;
    end
    target_latency = '{4, 4};
    line = TARGET1_LINES + 64'h4800;
    iteration = 0;
    for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
      for (int first = 0; first < 5; first++) begin
        for (int second = -1; second < 5; second += 2) begin
          for (int k = 0; k < 3; k++) begin
            cores[k] = (iteration + k) % 4;
            kinds[k] = ((iteration + repeat_count) >> k) % 2 == 1 ? CMD_READ_UNIQUE : CMD_READ_SHARED;
          end
          push_command(cores[0], kinds[0], line);
          wait_cycles(first);
          push_command(cores[1], kinds[1], line);
          if (second >= 0) begin
            wait_cycles(second);
            push_command(cores[2], kinds[2], line);
          end
          wait_idle("one-line race");
          line++;
          iteration++;
        end
      end
    end
    note($sformatf("random: %0d one-line races done", iteration));
  endtask

  // A read meets a WriteBack of the same line at the center
  task automatic race_writeback();
    longint line;
    longint wbuf_answers;
    int owner;
    int reader;
    note("random: a read and a WriteBack of one line reach the center within a few cycles of each other");
    note("random: a ReadShared granted after the WriteBack's beats left gets the newer data from the buffer (C10)");
    line = TARGET0_LINES + 64'h4A00;
    wbuf_answers = answers_after_beats;
    for (int offset = 1; offset < 8; offset++) begin
      for (int unique_read = 0; unique_read < 2; unique_read++) begin
        owner = offset % 4;
        reader = (offset + 1 + unique_read) % 4;
        push_command(owner, CMD_WRITE, line);
        wait_core(owner, "own the raced line");
        push_command(owner, CMD_EVICT, line);
        wait_cycles(offset);
        push_command(reader, unique_read ? CMD_READ_UNIQUE : CMD_READ_SHARED, line);
        wait_idle("read against WriteBack");
        line++;
      end
    end
    note($sformatf("random: %0d answers came from a write-back buffer line whose beats had all left",
                   answers_after_beats - wbuf_answers));
    if (answers_after_beats == wbuf_answers)
      fail("random: no read was answered from a written-back line before its completion");
  endtask

  // Release a WriteBack's beats and read its line from another core 0 to 14
  // cycles later, so that the read reaches the center around the WriteBack's
  // grant, from either write-data slot of every port. The target models fail
  // if the two are ever outstanding together.
  task automatic race_writeback_grant();
    longint line;
    longint earlier;
    longint dirty_before;
    int reader;
    int ahead;
    note("random: a read of a WriteBack's line 0 to 14 cycles after the WriteBack's beats leave the core");
    line = TARGET0_LINES + 64'h4C00;
    target_latency = '{16, 16};
    for (int c = 0; c < 4; c++) begin
      writeback_delay_max[c] = 0;
      wdat_gap_percent[c] = 0;
      srsp_gap_percent[c] = 0;
    end
    for (int owner = 0; owner < 4; owner++) begin
      for (int second = 0; second < 2; second++) begin
        ahead = 0;
        for (int offset = 0; offset < 15; offset++) begin
          reader = (owner + 1 + offset % 3) % 4;
          earlier = line + 1;
          push_command(owner, CMD_WRITE, line);
          if (second)
            push_command(owner, CMD_WRITE, earlier);
          wait_core(owner, "own the raced line");

          // With second set, an earlier WriteBack takes the other write-data slot
          wdat_lines_allowed[owner] = second;
          if (second)
            push_command(owner, CMD_EVICT, earlier);
          push_command(owner, CMD_EVICT, line);
          wait_count("evictions", COUNT_WBUF, owner, 1 + second);
          wait_cycles(1);
          wait_count("WriteBacks taken", COUNT_WAITING, owner, 0);
          wait_count("earlier WriteBack beats", COUNT_WDAT_LINES, owner, 0);
          wdat_lines_allowed[owner] = -1;
          wait_cycles(offset);
          dirty_before = answers_dirty;
          push_command(reader, CMD_READ_SHARED, line);
          wait_idle("read against a granted WriteBack");

          // A read granted first is answered Dirty from the write-back buffer
          if (answers_dirty > dirty_before)
            ahead++;
          line += 2;
        end
        note($sformatf("random: port %0d, WriteBack %0d of 2: %0d of 15 reads granted ahead of it", owner,
                       second + 1, ahead));
        if (ahead == 0 || ahead == 15)
          fail("random: the reads did not straddle the WriteBack's grant");
      end
    end
    target_latency = '{4, 4};
  endtask

  // Request IDs by line and response beat IDs at one core's pins
  int order_core = -1;
  int order_id [longint];
  int order_beats [$];

  always @(posedge clk) begin
    if (order_core >= 0 && rst_n) begin
      if (core_req_valid[order_core] && core_req_ready[order_core])
        order_id[longint'(core_req_addr[order_core][31:5])] = int'(core_req_id[order_core]);
      if (core_rsp_valid[order_core] && core_rsp_ready[order_core])
        order_beats.push_back(int'(core_rsp_id[order_core]));
    end
  end

  task automatic wait_responses(int core, longint wanted, string what, int limit = 300);
    longint start;
    start = cycle;
    while (responses_done[core] < wanted) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("random: core %0d %s: %0d of %0d responses in %0d cycles", core, what,
                       responses_done[core], wanted, limit));
    end
  endtask

  // Five reads fill a core's five read slots, and the targets hold each line
  // until it is released. Two reads are answered first and their slots freed.
  // Then, with rsp_ready low, the first read's response starts alone, and the
  // pair's lines come back on both lanes at once behind it, so both are ready
  // when it ends. Every choice of first read and pair is tried, and the beats
  // must come as three whole responses, the first read's, then the pair's.
  task automatic response_order_trials(int core, ref longint next_line);
    longint lines [5];
    longint done;
    longint start;
    int winner [5][5][5];
    int first_id;
    int pair_id [2];
    int trials;
    int fits;
    string order_text;

    order_core = core;
    trials = 0;
    for (int first = 0; first < 5; first++) begin
      for (int lower = 0; lower < 5; lower++) begin
        for (int upper = lower + 1; upper < 5; upper++) begin
          if (lower == first || upper == first)
            continue;

          // Issue the five reads behind held lines
          for (int k = 0; k < 5; k++) begin
            lines[k] = (k == upper ? TARGET1_LINES : TARGET0_LINES) + next_line;
            next_line++;
            target_held_lines[lines[k]] = 1;
            push_command(core, CMD_READ_SHARED, lines[k]);
          end
          start = cycle;
          while (outstanding_reads[core] < 5) begin
            @(posedge clk);
            if (cycle - start > 200)
              fail($sformatf("random: core %0d did not send five reads in 200 cycles", core));
          end

          // Answer the other two
          done = responses_done[core];
          for (int k = 0; k < 5; k++)
            if (k != first && k != lower && k != upper)
              target_held_lines.delete(lines[k]);
          wait_responses(core, done + 2, "other two reads");

          // Start the first response alone
          response_ready_percent[core] = 0;
          wait_cycles(2);
          order_beats.delete();
          first_id = order_id[lines[first]];
          target_held_lines.delete(lines[first]);
          start = cycle;
          while (!(core_rsp_valid[core] && int'(core_rsp_id[core]) == first_id)) begin
            @(posedge clk);
            if (cycle - start > 200)
              fail($sformatf("random: core %0d response id %0d did not start in 200 cycles", core, first_id));
          end

          // Return the pair behind it
          target_held_lines.delete(lines[lower]);
          target_held_lines.delete(lines[upper]);
          start = cycle;
          while (target_outstanding[0] > 0 || target_outstanding[1] > 0) begin
            @(posedge clk);
            if (cycle - start > 200)
              fail($sformatf("random: core %0d pair of reads not returned in 200 cycles", core));
          end
          wait_cycles(16);
          response_ready_percent[core] = 100;
          wait_responses(core, done + 5, "first read and pair");

          // Judge the beats
          pair_id = '{order_id[lines[lower]], order_id[lines[upper]]};
          if (order_beats.size() != 12) begin
            fail($sformatf("random: core %0d took %0d beats for three responses", core, order_beats.size()));
          end else begin
            for (int beat = 0; beat < 12; beat++)
              if (order_beats[beat] != order_beats[beat - beat % 4])
                fail($sformatf("random: core %0d response id %0d interleaves response id %0d", core,
                               order_beats[beat], order_beats[beat - beat % 4]));
            if (order_beats[0] != first_id)
              fail($sformatf("random: core %0d response id %0d came before id %0d, which had started", core,
                             order_beats[0], first_id));
            if (!((order_beats[4] == pair_id[0] && order_beats[8] == pair_id[1])
                  || (order_beats[4] == pair_id[1] && order_beats[8] == pair_id[0])))
              fail($sformatf("random: core %0d responses %0d and %0d after id %0d, expected ids %0d and %0d",
                             core, order_beats[4], order_beats[8], first_id, pair_id[0], pair_id[1]));
            winner[first][lower][upper] = order_beats[4] == pair_id[0] ? lower : upper;
          end
          trials++;

          wait_core(core, "response order trial");
          wait_cycles(16);
        end
      end
    end
    order_core = -1;

    // The documents leave open which free slot a read takes. Each trial
    // starts with every slot free and issues its reads in the same order, so
    // one cyclic order of the five reads must explain every trial.
    fits = 0;
    order_text = "";
    for (int second = 1; second < 5; second++)
      for (int third = 1; third < 5; third++)
        for (int fourth = 1; fourth < 5; fourth++)
          for (int fifth = 1; fifth < 5; fifth++) begin
            int order [5];
            int position [5];
            bit explained;
            order = '{0, second, third, fourth, fifth};
            if (second == third || second == fourth || second == fifth || third == fourth || third == fifth
                || fourth == fifth)
              continue;
            foreach (order[k])
              position[order[k]] = k;
            explained = 1;
            for (int first = 0; first < 5; first++)
              for (int lower = 0; lower < 5; lower++)
                for (int upper = lower + 1; upper < 5; upper++) begin
                  int lower_distance;
                  int upper_distance;
                  if (lower == first || upper == first)
                    continue;
                  lower_distance = (position[lower] - position[first] + 5) % 5;
                  upper_distance = (position[upper] - position[first] + 5) % 5;
                  if (winner[first][lower][upper] != (lower_distance < upper_distance ? lower : upper))
                    explained = 0;
                end
            if (explained) begin
              fits++;
              order_text = $sformatf("%0d %0d %0d %0d %0d", order[0], order[1], order[2], order[3], order[4]);
            end
          end
    if (fits == 0)
      fail($sformatf("random: core %0d response order in %0d trials fits no round-robin order of its read slots",
                     core, trials));
    else
      note($sformatf("random: core %0d, %0d trials of three whole responses, reads round-robin in the order %s",
                     core, trials, order_text));
  endtask

  // The order of responses that are ready together, at every port
  task automatic response_order();
    longint next_line;
    note("random: responses ready together after one that started alone, every slot pair behind every slot");
    target_latency = '{4, 4};
    target_random_order = '{0, 0};
    for (int c = 0; c < 4; c++) begin
      answer_time[c] = 3;
      answer_time_random[c] = 0;
      snoop_ready_percent[c] = 100;
      response_ready_percent[c] = 100;
    end
    next_line = 64'h4E00;
    for (int core = 0; core < 4; core++)
      response_order_trials(core, next_line);
  endtask

  // ---------------------------------------------------------------------
  // wb_order
  // ---------------------------------------------------------------------

  // Make a core own a set of lines, then evict them behind a hold
  task automatic own_and_hold(int core, longint lines [$]);
    foreach (lines[k])
      push_command(core, CMD_WRITE, lines[k]);
    wait_core(core, "own lines");
    hold_writebacks[core] = 1;
    foreach (lines[k])
      push_command(core, CMD_EVICT, lines[k]);
    wait_cycles(2);
  endtask

  task automatic release_holds();
    for (int c = 0; c < 4; c++)
      hold_writebacks[c] = 0;
  endtask

  task automatic read_back(int core, longint lines [$]);
    foreach (lines[k])
      push_command(core, CMD_READ_SHARED, lines[k]);
    wait_core(core, "read back");
    for (int k = 0; k < lines.size(); k++)
      push_command(core, CMD_EVICT, lines[k]);
    wait_core(core, "drop copies");
  endtask

  task automatic run_wb_order();
    longint first [$];
    longint second [$];
    longint line;
    note("wb_order: WriteBacks from ports 0 and 2 on consecutive grants to target 0");

    // Bubbles on wdat
    note("wb_order: with wdat bubbles");
    wdat_gap_percent = '{60, 0, 60, 0};
    for (int round = 0; round < 3; round++) begin
      first.delete();
      second.delete();
      for (int k = 0; k < 4; k++) begin
        first.push_back(TARGET0_LINES + 64'h300 + longint'(round * 8 + k));
        second.push_back(TARGET0_LINES + 64'h380 + longint'(round * 8 + k));
      end
      own_and_hold(0, first);
      own_and_hold(2, second);
      release_holds();
      wait_idle("wb_order bubbles");
      read_back(1, first);
      read_back(3, second);
    end
    wdat_gap_percent = '{0, 0, 0, 0};

    // One WriteBack cancelled between the others
    note("wb_order: with cancelled WriteBacks");
    first.delete();
    second.delete();
    for (int k = 0; k < 4; k++) begin
      first.push_back(TARGET0_LINES + 64'h400 + longint'(k));
      second.push_back(TARGET0_LINES + 64'h480 + longint'(k));
    end
    own_and_hold(0, first);
    own_and_hold(2, second);
    push_command(1, CMD_WRITE, first[1]);
    push_command(1, CMD_WRITE, first[3]);
    push_command(1, CMD_EVICT, first[1]);
    push_command(1, CMD_EVICT, first[3]);
    wait_core(1, "take lines from the write-back buffer");
    release_holds();
    wait_idle("wb_order cancel");
    read_back(3, first);
    read_back(3, second);

    // A Dirty transfer keeps port 0's source busy
    note("wb_order: with a slow Dirty transfer from port 0");
    first.delete();
    second.delete();
    for (int k = 0; k < 4; k++) begin
      first.push_back(TARGET0_LINES + 64'h500 + longint'(k));
      second.push_back(TARGET0_LINES + 64'h580 + longint'(k));
    end
    line = TARGET1_LINES + 64'h500;
    push_command(0, CMD_WRITE, line);
    wait_core(0, "own the snooped line");
    own_and_hold(0, first);
    own_and_hold(2, second);
    answer_time[0] = 6;
    srsp_gap_percent[0] = 70;
    push_command(3, CMD_READ_SHARED, line);
    wait_cycles(6);
    release_holds();
    wait_idle("wb_order dirty");
    answer_time[0] = 3;
    srsp_gap_percent[0] = 0;
    read_back(1, first);
    read_back(1, second);
    for (int c = 0; c < 4; c++)
      for (int early = 1; early <= 2; early++)
        beats_held_once(c, early);
    for (int c = 0; c < 4; c++)
      beats_behind_next(c);
  endtask

  // Send one or two WriteBacks whole, then take a WriteBack whose beats are
  // held until the core's next WriteBack has been taken behind it. Beats
  // must fill the older WriteBack's slot first.
  task automatic beats_held_once(int core, int early);
    longint lines [$];
    note($sformatf("wb_order: core %0d sends %0d WriteBacks whole, then holds one WriteBack's beats until the next is taken",
                   core, early));
    for (int k = 0; k < early + 2; k++)
      lines.push_back(TARGET0_LINES + 64'h5C0 + longint'(core * 32 + early * 8 + k));
    foreach (lines[k])
      push_command(core, CMD_WRITE, lines[k]);
    wait_core(core, "own lines");
    wdat_lines_allowed[core] = early;
    for (int k = 0; k < early; k++)
      push_command(core, CMD_EVICT, lines[k]);
    wait_count("whole WriteBacks' beats", COUNT_WDAT_LINES, core, 0, 200);
    push_command(core, CMD_EVICT, lines[early]);
    wait_cycles(2);
    wait_count("held WriteBack taken", COUNT_WAITING, core, 0);

    // Take the next WriteBack once only the held one is left
    wait_count("whole WriteBacks' completions", COUNT_WBUF, core, 1);
    push_command(core, CMD_EVICT, lines[early + 1]);
    wait_cycles(2);
    wait_count("next WriteBack taken", COUNT_WAITING, core, 0);
    wdat_lines_allowed[core] = -1;
    wait_idle("held WriteBack beats");
    read_back((core + 1) % 4, lines);
  endtask

  // Chain the case above: each WriteBack is taken while the one before it
  // still waits for its beats, so the oldest collecting line moves from slot
  // to slot at every step
  task automatic beats_behind_next(int core);
    longint lines [$];
    note($sformatf("wb_order: core %0d holds each WriteBack's beats until its next WriteBack is taken, six in a chain",
                   core));
    for (int k = 0; k < 6; k++)
      lines.push_back(TARGET0_LINES + 64'h5C0 + longint'(core * 32 + 24 + k));
    foreach (lines[k])
      push_command(core, CMD_WRITE, lines[k]);
    wait_core(core, "own lines");
    wdat_lines_allowed[core] = 1;
    push_command(core, CMD_EVICT, lines[0]);
    wait_count("first WriteBack beats", COUNT_WDAT_LINES, core, 0);
    push_command(core, CMD_EVICT, lines[1]);
    wait_cycles(2);
    wait_count("second WriteBack taken", COUNT_WAITING, core, 0);
    for (int n = 2; n < lines.size(); n++) begin
      wait_count("WriteBack completion", COUNT_WBUF, core, 1);
      push_command(core, CMD_EVICT, lines[n]);
      wait_cycles(2);
      wait_count("next WriteBack taken", COUNT_WAITING, core, 0);
      wdat_lines_allowed[core] = 1;
      wait_count("older WriteBack beats", COUNT_WDAT_LINES, core, 0);
    end
    wdat_lines_allowed[core] = -1;
    wait_idle("beats behind the next WriteBack");
    read_back((core + 1) % 4, lines);
  endtask

  // ---------------------------------------------------------------------
  // drop
  // ---------------------------------------------------------------------

  task automatic run_drop();
    longint held [$];
    longint line_a;
    longint line_b;
    longint line_x;
    logic [31:0] no_port0;
    longint batch [$];
    note("drop: flagged answers for WriteBacks in the agent and still at the core");
    line_a = TARGET0_LINES + 64'h600;
    line_b = TARGET0_LINES + 64'h601;
    line_x = TARGET1_LINES + 64'h600;
    held = '{line_a, line_b, line_x};
    own_and_hold(0, held);

    // Keep port 0 from being granted so its write-data slots stay full
    no_port0 = 0;
    for (int k = 0; k < 16; k++)
      no_port0[2*k +: 2] = 2'(1 + k % 3);
    set_slot_table(no_port0);
    hold_writebacks[0] = 0;
    wait_cycles(60);
    if (requests_waiting[0] > 0)
      note("the WriteBack of line X waits at core 0 with the write-data slots full");
    else
      note("core 0 had no WriteBack refused, so the record path was not exercised");

    // Core 1 takes A (in the agent) and X (at the core) from the write-back buffer
    push_command(1, CMD_WRITE, line_a);
    push_command(1, CMD_WRITE, line_x);
    push_command(1, CMD_EVICT, line_a);
    push_command(1, CMD_EVICT, line_x);
    wait_core(1, "take lines from the write-back buffer");
    set_slot_table(SLOT_TABLE_RESET);
    wait_idle("drop");
    if (memory_read(line_a) != golden_latest(line_a) || memory_read(line_x) != golden_latest(line_x))
      fail("a dropped WriteBack overwrote the newer copy in memory");
    if (memory_read(line_b) != golden_latest(line_b))
      fail("the WriteBack of line B did not reach memory");
    note("dropped WriteBacks left memory with core 1's copies");

    // Write the same lines back again with nothing dropped
    note("drop: re-read, modify and write back the same lines");
    for (int round = 0; round < 2; round++) begin
      push_command(0, CMD_WRITE, line_x);
      push_command(0, CMD_WRITE, line_a);
      push_command(0, CMD_EVICT, line_x);
      push_command(0, CMD_EVICT, line_a);
      wait_idle("stale record");
      if (memory_read(line_a) != golden_latest(line_a) || memory_read(line_x) != golden_latest(line_x))
        fail("a later WriteBack of a once-dropped line did not reach memory");
    end
    note("later WriteBacks reached memory");

    // More cancelled WriteBacks to target 1 than its 4 request credits
    note("drop: 12 cancelled WriteBacks to target 1, which offers 4 request credits");
    for (int round = 0; round < 3; round++) begin
      batch.delete();
      for (int k = 0; k < 4; k++)
        batch.push_back(TARGET1_LINES + 64'h700 + longint'(round * 4 + k));
      own_and_hold(2, batch);
      foreach (batch[k])
        push_command(3, CMD_READ_UNIQUE, batch[k]);
      wait_core(3, "take lines");
      release_holds();
      wait_idle("cancelled WriteBacks");
      note($sformatf("%0d cancelled WriteBacks done", (round + 1) * 4));
    end
    batch.delete();
    for (int k = 0; k < 12; k++)
      batch.push_back(TARGET1_LINES + 64'h700 + longint'(k));
    foreach (batch[k])
      push_command(3, CMD_EVICT, batch[k]);
    wait_idle("write back the taken lines");
    read_back(2, batch);
    drop_record_order();
    drop_held_completions();
    drop_answer_timing();
    cancel_under_stall();
  endtask

  // Fill the record with four flagged answers, then send the WriteBacks in
  // another order, so that every record entry meets both WriteBack slots
  task automatic drop_record_order();
    longint batch [$];
    longint order [$];
    int orders [2][4] = '{'{3, 2, 1, 0}, '{1, 0, 3, 2}};
    note("drop: four flagged answers fill the record, then their WriteBacks arrive reversed and pairwise swapped");
    for (int round = 0; round < 2; round++) begin
      batch.delete();
      order.delete();
      for (int k = 0; k < 4; k++)
        batch.push_back(TARGET1_LINES + 64'h710 + longint'(round * 4 + k));
      for (int k = 0; k < 4; k++)
        order.push_back(batch[orders[round][k]]);
      own_and_hold(2, order);
      foreach (batch[k])
        push_command(3, CMD_READ_UNIQUE, batch[k]);
      wait_core(3, "take lines");
      release_holds();
      wait_idle("record order");
      foreach (batch[k])
        push_command(3, CMD_EVICT, batch[k]);
      wait_idle("write back the record lines");
      foreach (batch[k])
        if (memory_read(batch[k]) != golden_latest(batch[k]))
          fail($sformatf("drop: %s does not hold core 3's copy after its WriteBack", line_text(batch[k])));
    end
    note("every WriteBack that met a record entry was cancelled");
  endtask

  // The message model's drop-record case, with completions held at the target
  task automatic drop_held_completions();
    longint line_a;
    longint line_b;
    longint line_x;
    note("drop: core 1 fills both write-data slots while target 0 holds its completions, then WriteBack X waits");
    line_a = TARGET0_LINES + 64'h680;
    line_b = TARGET0_LINES + 64'h681;
    line_x = TARGET0_LINES + 64'h682;
    push_command(1, CMD_WRITE, line_a);
    push_command(1, CMD_WRITE, line_b);
    push_command(1, CMD_WRITE, line_x);
    wait_core(1, "own A, B and X");
    target_hold_completions[0] = 1;
    push_command(1, CMD_EVICT, line_a);
    push_command(1, CMD_EVICT, line_b);
    wait_cycles(60);
    push_command(1, CMD_EVICT, line_x);
    wait_cycles(30);
    if (requests_waiting[1] == 0)
      fail("drop: WriteBack X was not refused with both write-data slots full");
    note("WriteBack X waits at core 1, core 2 takes X with ReadUnique and writes it back");
    push_command(2, CMD_WRITE, line_x);
    push_command(2, CMD_EVICT, line_x);
    for (int n = 0; n < 400 && memory_read(line_x) != golden_latest(line_x); n++)
      @(posedge clk);
    if (memory_read(line_x) != golden_latest(line_x))
      fail("drop: core 2's WriteBack of X did not reach target 0");

    // Release the completions so WriteBack X enters and is cancelled
    target_hold_completions[0] = 0;
    wait_idle("held completions");
    if (memory_read(line_x) != golden_latest(line_x))
      fail("drop: WriteBack X overwrote core 2's copy in memory");
    note("WriteBack X was cancelled and memory holds core 2's copy");
    push_command(1, CMD_WRITE, line_x);
    push_command(1, CMD_EVICT, line_x);
    wait_idle("second WriteBack X");
    if (memory_read(line_x) != golden_latest(line_x))
      fail("drop: the second WriteBack X from core 1 did not reach memory");
    note("the second WriteBack X from core 1 reached memory, so no record was left");
  endtask

  // Send the WriteBack around the first beat of its own flagged answer (C1)
  task automatic drop_answer_timing();
    longint line;
    note("drop: WriteBack sent 1 cycle before, with and 1 cycle after the first beat of its flagged answer (C1)");
    line = TARGET0_LINES + 64'h6A0;
    for (int round = 0; round < 3; round++) begin
      for (int offset = -1; offset <= 1; offset++) begin
        push_command(0, CMD_WRITE, line);
        wait_core(0, "own the line");
        writeback_wait_snoop[0] = 1;
        writeback_answer_offset[0] = offset;
        push_command(0, CMD_EVICT, line);
        wait_cycles(2);
        writeback_wait_snoop[0] = 0;
        push_command(1 + round, CMD_WRITE, line);
        push_command(1 + round, CMD_EVICT, line);
        wait_idle("WriteBack against its flagged answer");
        if (memory_read(line) != golden_latest(line))
          fail($sformatf("drop: with the WriteBack %0d cycles from the answer, memory lost the newer copy", offset));
        line++;
      end
    end
    note("the newer copy reached memory at every offset");
  endtask

  // Cancel beats reach target 0 while its returns stall behind Dirty data
  task automatic cancel_under_stall();
    longint held [$];
    longint dirty [$];
    int taken [4][2] = '{'{1, 2}, '{0, 1}, '{1, 3}, '{2, 3}};
    note("drop: consecutive cancels on target 0 while its returns to port 1 meet Dirty data on the same lane");
    target_latency[0] = 2;
    for (int round = 0; round < 4; round++) begin
      held.delete();
      dirty.delete();
      for (int k = 0; k < 4; k++)
        held.push_back(TARGET0_LINES + 64'h6C0 + longint'(round * 16 + k));
      for (int k = 0; k < 6; k++)
        dirty.push_back(TARGET0_LINES + 64'h6C8 + longint'(round * 16 + k));
      foreach (dirty[k])
        push_command(2, CMD_WRITE, dirty[k]);
      own_and_hold(0, held);
      wait_core(2, "own the Dirty lines");
      push_command(3, CMD_WRITE, held[taken[round][0]]);
      push_command(3, CMD_WRITE, held[taken[round][1]]);
      wait_core(3, "take two held lines");

      // Reads that draw Dirty data to port 1, then the WriteBacks with their cancels
      foreach (dirty[k])
        push_command(1, CMD_READ_SHARED, dirty[k]);
      wait_cycles(6 + round * 3);
      release_holds();
      wait_idle("cancels under stall");
      foreach (dirty[k]) begin
        push_command(1, CMD_EVICT, dirty[k]);
        push_command(2, CMD_EVICT, dirty[k]);
      end
      push_command(3, CMD_EVICT, held[taken[round][0]]);
      push_command(3, CMD_EVICT, held[taken[round][1]]);
      wait_idle("cancel round write-back");
    end
    target_latency[0] = 16;
    note("every cancelled WriteBack completed to its own core");
  endtask

  // ---------------------------------------------------------------------
  // owned
  // ---------------------------------------------------------------------

  task automatic run_owned();
    longint line;
    note("owned: a core in O issues ReadUnique and keeps its own data");
    for (int k = 0; k < 8; k++) begin
      line = (k % 2 == 0 ? TARGET0_LINES : TARGET1_LINES) + 64'h800 + longint'(k);
      push_command(0, CMD_WRITE, line);
      wait_idle("owned write");
      push_command(1, CMD_READ_SHARED, line);
      if (k % 4 >= 2)
        push_command(3, CMD_READ_SHARED, line);
      wait_idle("owned share");
      push_command(0, CMD_READ_UNIQUE, line);
      wait_idle("owned upgrade");
      push_command(0, CMD_WRITE, line);
      push_command(2, CMD_READ_SHARED, line);
      wait_idle("owned read back");
    end
  endtask

  // ---------------------------------------------------------------------
  // credit
  // ---------------------------------------------------------------------

  task automatic run_credit();
    longint start [4];
    note("credit: target 1 offers one request credit, four ports stream reads to it");
    target_latency = '{16, 4};
    for (int c = 0; c < 4; c++) begin
      stream_next[c][1] = TARGET1_LINES + 64'h1_0000 + longint'(c) * 64'h1000;
      stream_mode[c] = 3;
      start[c] = responses_done[c];
    end
    wait_cycles(3000);
    stop_traffic();
    wait_idle("credit");
    for (int c = 0; c < 4; c++) begin
      note($sformatf("port %0d: %0d reads", c, responses_done[c] - start[c]));
      if (responses_done[c] - start[c] < 10)
        fail($sformatf("credit: port %0d made too little progress", c));
    end
    credit_late_returns();
    credit_four_beats();
  endtask

  // Two request credits returned late, two ports streaming
  task automatic credit_late_returns();
    longint start [4];
    note("credit: target 0 announces 2 request credits and returns each 20 cycles late, ports 0 and 2 stream to it");
    for (int c = 0; c < 4; c += 2) begin
      stream_next[c][0] = TARGET0_LINES + 64'h3_0000 + longint'(c) * 64'h1000;
      stream_mode[c] = 2;
      start[c] = responses_done[c];
    end
    wait_cycles(800);
    stop_traffic();
    wait_idle("late credits");
    for (int c = 0; c < 4; c += 2) begin
      note($sformatf("port %0d: %0d reads", c, responses_done[c] - start[c]));
      if (responses_done[c] - start[c] < 10)
        fail($sformatf("credit: port %0d made too little progress on 2 late credits", c));
    end
  endtask

  // Exactly 4 write-beat credits, WriteBacks streaming with cancels (C5)
  task automatic credit_four_beats();
    longint held [$];
    longint writes;
    note("credit: target 0 announces exactly 4 write-beat credits, WriteBacks from every port stream to it with cancels");
    writes = target_writes[0];
    held.delete();
    for (int k = 0; k < 4; k++)
      held.push_back(TARGET0_LINES + 64'h3_8000 + longint'(k));
    own_and_hold(0, held);
    push_command(1, CMD_WRITE, held[1]);
    push_command(1, CMD_WRITE, held[2]);
    for (int c = 2; c < 4; c++)
      for (int k = 0; k < 4; k++)
        push_command(c, CMD_WRITE, TARGET0_LINES + 64'h3_8100 + longint'(c * 16 + k));
    wait_core(1, "take two held lines");
    wait_core(2, "own lines");
    wait_core(3, "own lines");
    release_holds();
    for (int c = 1; c < 4; c++)
      push_command(c, CMD_FLUSH, 0);
    wait_idle("four write-beat credits");
    note($sformatf("target 0 wrote %0d lines on 4 write-beat credits", target_writes[0] - writes));
    if (target_writes[0] - writes < 10)
      fail("credit: too few WriteBacks reached target 0 on 4 write-beat credits");
  endtask

  // ---------------------------------------------------------------------
  // reset_clk
  // ---------------------------------------------------------------------

  task automatic random_on(longint lines [$]);
    random_lines = lines;
    for (int c = 0; c < 3; c++) begin
      writeback_delay_max[c] = 10;
      random_rate_percent[c] = 40;
      random_traffic[c] = 1;
    end
  endtask

  task automatic wait_busy_targets(string what);
    longint start;
    start = cycle;
    while (!(target_outstanding[0] > 0 && target_outstanding[1] > 0 && (wbuf_used[0] + wbuf_used[1] + wbuf_used[2]) > 0)) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        note($sformatf("%s: targets were not both busy with write-backs pending", what));
        return;
      end
    end
  endtask

  task automatic run_reset_clk();
    longint lines [$];
    longint remapped;
    logic [31:0] status;
    real phase;
    note("reset_clk: rst_n alone in mid-traffic after the window moved");
    lines = '{TARGET0_LINES + 1, TARGET0_LINES + 2, TARGET1_LINES + 1, TARGET1_LINES + 2,
              64'h200_0100, 64'h200_0101};
    random_on(lines);
    stream_next[3][0] = TARGET0_LINES + 64'h2_0000;
    stream_next[3][1] = 64'h200_2000;
    wait_cycles(800);
    stop_traffic();
    wait_idle("reset_clk traffic");

    // Send byte addresses 0x4xxx_xxxx to target 1
    set_window(32'hF000_0000, 32'h4000_0000);
    remapped = 64'h200_3000;
    for (int pulse = 0; pulse < 3; pulse++) begin
      phase = pulse == 0 ? 0.5 : (pulse == 1 ? 0.1 : 0.9);
      random_on(lines);
      stream_mode[3] = 1;
      wait_cycles(100);
      wait_busy_targets("reset_clk");
      note($sformatf("outstanding before reset: target 0 %0d, target 1 %0d, write-back buffers %0d",
                     target_outstanding[0], target_outstanding[1], wbuf_used[0] + wbuf_used[1] + wbuf_used[2]));
      pulse_clk_reset(4 + pulse * 3, remapped + longint'(pulse), pulse, phase);
      wait_cycles(400);
      apb_read(REG_CONFIG_STATUS, status);
      if (!status[0])
        fail("CONFIG_STATUS does not show the copy 400 cycles after rst_n");
      apb_expect(REG_WIN_MASK, 32'hF000_0000, "window after rst_n");
      apb_expect(REG_WIN_MATCH, 32'h4000_0000, "window after rst_n");
      stop_traffic();
      wait_idle("reset_clk after release");
      for (int c = 0; c < 4; c++)
        note($sformatf("core %0d lost %0d requests to the reset so far", c, lost_requests[c]));
    end
    copy_after_reset_bound();
    drop_armed_injection();
    drop_arm_short_pulse();
    keep_clear_over_reset();
    keep_errors_over_reset();
    single_credit_after_reset();
    test_mode_release();
    held_reset_configuration();
    status_during_reset();
    clear_during_reset();
    copy_after_late_writes();
  endtask

  // First target request and snoops of one watched read, as edge times
  longint grant_watch_line = -1;
  realtime grant_request_time;
  realtime grant_snoop_time [4];

  always @(posedge clk) begin
    if (grant_watch_line >= 0 && rst_n) begin
      for (int t = 0; t < 2; t++)
        if (tgt_req_valid[t] && !tgt_req_write[t] && longint'(tgt_req_addr[t]) == grant_watch_line
            && grant_request_time < 0)
          grant_request_time = $realtime;
      for (int c = 0; c < 4; c++)
        if (core_snp_valid[c] && longint'(core_snp_addr[c]) == grant_watch_line && grant_snoop_time[c] < 0)
          grant_snoop_time[c] = $realtime;
    end
  end

  // After rst_n alone nothing is granted until the configuration has been
  // copied again, at most 16 pclk cycles after the rise. A read presented in
  // the first cycle after release waits for that copy, so its grant bounds
  // the copy at the pins: its snoops and its target request must come within
  // 16 pclk cycles of the rise plus the 8-cycle request-to-snoop pipeline.
  // The target request is also bounded from below by the earliest landing.
  // Eight pulses walk the rise across the pclk period.
  task automatic copy_after_reset_bound();
    longint line;
    int core;
    int target;
    real bound_ns;
    real landing_ns;
    real rise_phase;
    realtime rise;
    real request_ns;
    real snoop_ns;
    real worst_ns;
    realtime clk_before_rise;
    realtime toggle;
    real earliest_ns;
    real margin_ns;
    real least_margin_ns;
    int clk_edges;
    string problems;
    string failures;
    string early;
    note("reset_clk: a read sent in the first cycle after rst_n is granted within 16 pclk cycles of the rise");
    note("reset_clk: the same read is not granted before the copy's request has passed the clk synchronizer");
    stop_traffic();
    wait_idle("copy bound set-up");
    bound_ns = 16.0 * PCLK_NS + 8.0 * period_ns;
    landing_ns = 14.25 * PCLK_NS + 8.0 * period_ns;
    worst_ns = 0;
    least_margin_ns = 1.0e9;
    failures = "";
    early = "";
    for (int k = 0; k < 8; k++) begin
      target = k % 2;
      core = k % 4;
      line = (target == 0 ? TARGET0_LINES : 64'h200_0000) + 64'h3600 + longint'(k);
      wait_config("copy bound");

      // Pick the edge whose pulse rises in the next 5 ns of the pclk period.
      // pulse_clk_reset(2, ..., 0.3) rises 4.3 periods after that edge.
      do begin
        @(posedge clk);
        rise_phase = $realtime + 4.3 * period_ns - last_pclk_rise;
        rise_phase -= PCLK_NS * $floor(rise_phase / PCLK_NS);
      end while (int'($floor(rise_phase / 5.0)) != k);

      grant_watch_line = line;
      grant_request_time = -1;
      grant_snoop_time = '{-1, -1, -1, -1};
      pulse_clk_reset(2, line, core, 0.3);
      rise = $realtime;
      rise_phase = rise - last_pclk_rise;
      clk_before_rise = last_clk_rise;
      wait_core(core, "copy bound read");
      grant_watch_line = -1;

      // Judge the target request and the latest of the three snoops
      problems = "";
      snoop_ns = 0;
      for (int c = 0; c < 4; c++) begin
        if (c == core)
          continue;
        if (grant_snoop_time[c] < 0)
          problems = {problems, $sformatf(" core %0d was not snooped;", c)};
        else if (grant_snoop_time[c] - rise > snoop_ns)
          snoop_ns = grant_snoop_time[c] - rise;
      end
      request_ns = grant_request_time - rise;
      if (grant_request_time < 0)
        problems = {problems, $sformatf(" target %0d never saw the read;", target)};
      else if (request_ns > bound_ns)
        problems = {problems, $sformatf(" target request %0.2f ns after the rise;", request_ns)};
      if (snoop_ns > bound_ns)
        problems = {problems, $sformatf(" last snoop %0.2f ns after the rise;", snoop_ns)};
      if (request_ns > worst_ns)
        worst_ns = request_ns;
      if (snoop_ns > worst_ns)
        worst_ns = snoop_ns;
      note($sformatf("rise %0.2f ns after a pclk edge: target %0d request at %0.2f ns (%0.2f pclk cycles), %s",
                     rise_phase, target, request_ns, request_ns / PCLK_NS,
                     $sformatf("last snoop at %0.2f ns, bound %0.2f ns", snoop_ns, bound_ns)));
      if (problems != "")
        failures = {failures, $sformatf(" rise %0.2f ns into the pclk period:%s", rise_phase, problems)};

      // The copy's pclk end leaves reset at pclk edge 6 after the rise at the
      // earliest, u_copy_reset_sync passes that on at edge 8, copy_ready rises
      // at edge 9 and the send is at edge 10 (S), so copy_request toggles at
      // edge 13 (S+3) at the earliest. Its two-stage clk synchronizer passes
      // the toggle on at the second clk edge strictly after edge 13, and no
      // target request can be seen before that edge.
      toggle = rise - rise_phase + 13.0 * PCLK_NS;
      clk_edges = int'($floor((toggle - clk_before_rise) / period_ns)) + 2;
      earliest_ns = clk_before_rise + clk_edges * period_ns - rise;
      margin_ns = request_ns - earliest_ns;
      if (grant_request_time >= 0 && margin_ns < least_margin_ns)
        least_margin_ns = margin_ns;
      note($sformatf("rise %0.2f ns after a pclk edge: toggle at %0.2f ns, earliest request %0.2f ns, %s",
                     rise_phase, toggle - rise, earliest_ns,
                     $sformatf("measured %0.2f ns, margin %0.2f ns", request_ns, margin_ns)));
      if (grant_request_time >= 0 && margin_ns < -0.001)
        early = {early, $sformatf(" rise %0.2f ns into the pclk period: target %0d request at %0.2f ns, %s",
                                  rise_phase, target, request_ns,
                                  $sformatf("earliest %0.2f ns;", earliest_ns))};
    end
    note($sformatf("copy bound after rst_n: latest grant seen %0.2f ns (%0.2f pclk cycles) after the rise, %s",
                   worst_ns, worst_ns / PCLK_NS,
                   $sformatf("so the copy was in use within %0.2f pclk cycles",
                             (worst_ns - 8.0 * period_ns) / PCLK_NS)));
    if (worst_ns > landing_ns)
      note($sformatf("the latest grant is later than a landing at 14.25 pclk cycles plus the path (%0.2f ns)",
                     landing_ns));
    if (failures != "")
      fail_at_end({"reset_clk: a read after rst_n was not granted within 16 pclk cycles plus the request path;",
                   failures});
    note($sformatf("copy lower bound after rst_n: least margin %0.2f ns (%0.2f clk cycles)",
                   least_margin_ns, least_margin_ns / period_ns));
    if (early != "")
      fail_at_end({"reset_clk: a read after rst_n reached its target before the copy could have landed;", early});
  endtask

  // Release rst_n once with test_mode low and once with it high, from idle
  // and at the same phase. The synchronizers' two stages are passed in test
  // mode, so every port opens exactly 2 edges earlier.
  task automatic test_mode_release();
    int normal_ready [4];
    int normal_credit [2];
    note("reset_clk: rst_n released with test_mode high reaches the registers straight from the pin");
    stop_traffic();
    wait_idle("test-mode release");
    pulse_clk_reset(4, -1, 0, 0.5);
    wait_cycles(40);
    normal_ready = first_ready_edge;
    normal_credit = first_credit_edge;

    // Raise test_mode only while rst_n holds the clk domain
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    wait_cycles(2);
    test_mode_phase = 1;
    test_mode = 1;
    note("test_mode raised during rst_n");
    wait_cycles(2);
    @(posedge clk);
    #(period_ns * 0.5);
    rst_n = 1;
    note("rst_n released at 0.50 of the period with test_mode high");
    wait_cycles(40);
    for (int c = 0; c < 4; c++) begin
      note($sformatf("core %0d req_ready first high at edge %0d, %0d with test_mode low", c, first_ready_edge[c],
                     normal_ready[c]));
      if (normal_ready[c] < 0 || first_ready_edge[c] != normal_ready[c] - 2)
        fail($sformatf("reset_clk: core %0d req_ready opened at edge %0d in test mode, not 2 edges before %0d", c,
                       first_ready_edge[c], normal_ready[c]));
    end
    for (int t = 0; t < 2; t++) begin
      note($sformatf("target %0d first response credit at edge %0d, %0d with test_mode low", t, first_credit_edge[t],
                     normal_credit[t]));
      if (normal_credit[t] < 0 || first_credit_edge[t] != normal_credit[t] - 2)
        fail($sformatf("reset_clk: target %0d response credits started at edge %0d in test mode, not 2 edges before %0d",
                       t, first_credit_edge[t], normal_credit[t]));
    end

    // Lower test_mode again under rst_n and return to functional operation
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    wait_cycles(2);
    test_mode = 0;
    test_mode_phase = 0;
    note("test_mode lowered during rst_n");
    wait_cycles(2);
    @(posedge clk);
    #(period_ns * 0.5);
    rst_n = 1;
    wait_config("after the test-mode release");
  endtask

  // Read the error registers that must survive rst_n
  task automatic read_error_records(output logic [31:0] values [5]);
    logic [7:0] offsets [5] = '{REG_ERR_STATUS, REG_CORR_COUNT, REG_UNCORR_COUNT, REG_DATA_ERROR, REG_TAG_ERROR};
    for (int k = 0; k < 5; k++)
      apb_read(offsets[k], values[k]);
  endtask

  task automatic compare_error_records(logic [31:0] recorded [5], string what);
    logic [31:0] current [5];
    string names [5] = '{"ERR_STATUS", "CORR_COUNT", "UNCORR_COUNT", "DATA_ERROR", "TAG_ERROR"};
    read_error_records(current);
    for (int k = 0; k < 5; k++)
      if (current[k] !== recorded[k])
        fail($sformatf("%s: %s reads 0x%08h, 0x%08h before rst_n", what, names[k], current[k], recorded[k]));
  endtask

  // A write of 1 to ERR_STATUS bit 0 shortly before rst_n alone must still
  // clear the clk side's bit, because the status clear copy is not in the
  // rst_n domain. rst_n is pulsed for 3 clk cycles at 0 to 40 ns after the
  // write completes, and the bit must read 0 after two status copies.
  task automatic keep_clear_over_reset();
    int delays [4] = '{0, 10, 20, 40};
    longint line;
    logic [31:0] data;
    realtime p0;
    string what;
    string failed_delays;
    int failures;
    note("reset_clk: an ERR_STATUS clear written just before rst_n alone is not lost");
    stop_traffic();
    wait_idle("status clear set-up");
    failures = 0;
    failed_delays = "";
    for (int k = 0; k < $size(delays); k++) begin
      what = $sformatf("ERR_STATUS clear, rst_n %0d ns after P0", delays[k]);
      wait_config(what);

      // Record one corrected data error
      line = TARGET0_LINES + 64'h3700 + longint'(k);
      push_command(0, CMD_WRITE, line);
      wait_idle("status clear line");
      wdat_inject_count[0] = 1;
      wdat_inject_bits[0] = 1;
      push_command(0, CMD_EVICT, line);
      wait_idle("status clear error");
      wait_status_copy();
      expect_status(32'h1, 32'h1, {what, ", before the clear"});

      // Clear the bit and pulse rst_n
      apb_write(REG_ERR_STATUS, 32'h1);
      p0 = $realtime;
      if (delays[k] > 0)
        #(real'(delays[k]));
      rst_n = 0;
      #(3.0 * period_ns);
      rst_n = 1;
      note($sformatf("%s: P0 at %0.2f ns, rst_n low from %0.2f to %0.2f ns", what, p0, p0 + real'(delays[k]),
                     $realtime));
      wait_config(what);

      // Read the bit after each of two status copies
      for (int n = 0; n < 2; n++) begin
        wait_status_copy();
        apb_read(REG_ERR_STATUS, data);
        if (data[0])
          break;
      end
      if (data[0]) begin
        failures++;
        if (failed_delays != "")
          failed_delays = {failed_delays, ", "};
        failed_delays = {failed_delays, $sformatf("%0d", delays[k])};
        note($sformatf("%s: failed: ERR_STATUS reads 0x%0h after the reset", what, data));
        apb_write(REG_ERR_STATUS, 32'h1);
        wait_status_copy();
      end else begin
        note($sformatf("%s: ERR_STATUS bit 0 still reads 0 after two status copies", what));
      end
    end
    note($sformatf("status clear over rst_n: %0d of %0d phases failed", failures, $size(delays)));
    if (failures > 0)
      fail_at_end({"reset_clk: rst_n lost the ERR_STATUS clear written ", failed_delays, " ns before it fell"});
  endtask

  // Status, counters and TAG_ERROR recorded before rst_n read back unchanged (C3)
  task automatic keep_errors_over_reset();
    longint line;
    logic [31:0] recorded [5];
    note("reset_clk: error status, counters and TAG_ERROR recorded before rst_n read back unchanged after it (C3)");
    line = TARGET0_LINES + 64'h3000;
    push_command(0, CMD_WRITE, line);
    wait_idle("error setup");
    wdat_inject_count[0] = 1;
    wdat_inject_bits[0] = 1;
    push_command(0, CMD_EVICT, line);
    wait_idle("single wdat error");
    apb_write(REG_ERR_INJECT, 32'h7);
    wait_config("ERR_INJECT");
    line = 64'h200_3100;
    expect_lost_line = line;
    push_command(1, CMD_READ_SHARED, line);
    wait_cycles(300);
    wait_status_copy();
    read_error_records(recorded);
    note($sformatf("before rst_n: ERR_STATUS 0x%0h, CORR_COUNT %0d, UNCORR_COUNT %0d, TAG_ERROR 0x%05h", recorded[0],
                   recorded[1], recorded[2], recorded[4]));
    if (recorded[0][3:0] != 4'h9 || recorded[1] == 0 || recorded[2] == 0 || !recorded[4][16])
      fail("reset_clk: the corrected data error and the lost tag entry were not both recorded");
    pulse_clk_reset(5, -1, 0, 0.3);
    wait_config("after rst_n");
    wait_status_copy();
    compare_error_records(recorded, "reset_clk");
    note("the error records read back unchanged after rst_n");
    saved_records = recorded;
  endtask

  // Each target announces one request credit, at the 8th cycle after release (C6)
  task automatic single_credit_after_reset();
    longint reads [2];
    note("reset_clk: each target announces 1 request credit only, at the 8th cycle after rst_n rises (C6)");
    target_request_credits = '{1, 1};
    pulse_clk_reset(4, -1, 0, 0.7);
    wait_config("after rst_n");
    reads = '{target_reads[0], target_reads[1]};
    for (int c = 0; c < 4; c++) begin
      push_command(c, CMD_READ_SHARED, TARGET0_LINES + 64'h3100 + longint'(c));
      push_command(c, CMD_READ_SHARED, 64'h200_3200 + longint'(c));
    end
    wait_idle("single request credit");
    note($sformatf("after the single credit: target 0 took %0d reads, target 1 %0d", target_reads[0] - reads[0],
                   target_reads[1] - reads[1]));
    if (target_reads[0] - reads[0] != 4 || target_reads[1] - reads[1] != 4)
      fail("reset_clk: the reads did not all reach their targets on one request credit each");
    compare_error_records(saved_records, "reset_clk after a second rst_n");
    note("the error records are still unchanged after the second rst_n");
  endtask

  // An injection armed in ERR_INJECT and not yet applied is dropped by rst_n
  // alone, and bit 0 reads 0 once the next status copy has arrived. The arm's
  // write completes at the pclk edge P0, with no traffic to its target, and
  // rst_n falls at a delay swept over one pclk cycle after P0 and once 2 pclk
  // cycles after it. The window in use sends byte addresses 0x4xxx_xxxx to
  // target 1 and every other line to target 0.
  task automatic drop_armed_injection();
    int delays [9] = '{0, 3, 8, 13, 18, 23, 30, 38, 80};
    longint bases [2] = '{TARGET0_LINES + 64'h3400, 64'h200_3400};
    logic [31:0] data;
    string problems;
    string failed_delays [2];
    int failures;
    note("reset_clk: an injection armed in ERR_INJECT and not yet applied is dropped by rst_n alone");
    stop_traffic();
    wait_idle("armed injection set-up");
    wait_config("armed injection set-up");
    expect_status(32'h8, 32'h0, "reset_clk before the armed injections");
    apb_read(REG_TAG_ERROR, data);
    if (data[16])
      fail($sformatf("reset_clk: TAG_ERROR reads 0x%05h before the armed injections", data));
    apb_read(REG_ERR_INJECT, data);
    if (data[0])
      fail($sformatf("reset_clk: ERR_INJECT reads 0x%0h before the armed injections", data));
    failures = 0;
    failed_delays = '{"", ""};
    for (int target = 0; target < 2; target++) begin
      for (int k = 0; k < $size(delays); k++) begin
        armed_injection_phase(target, delays[k], bases[target] + longint'(k), 3.0 * period_ns, 0, problems);
        if (problems != "") begin
          failures++;
          failed_delays[target] = {failed_delays[target], failed_delays[target] == "" ? "" : ", ",
                                   $sformatf("%0d", delays[k])};
          armed_injection_recover(target, bases[target] + 64'h40 + longint'(k));
        end
      end
    end
    note($sformatf("armed injection over rst_n: %0d of %0d phases failed", failures, 2 * $size(delays)));
    if (failures > 0) begin
      problems = "";
      for (int target = 0; target < 2; target++)
        if (failed_delays[target] != "")
          problems = {problems, problems == "" ? "" : " and ",
                      $sformatf("target %0d at %s ns after P0", target, failed_delays[target])};
      fail_at_end({"reset_clk: rst_n did not drop the armed injection of ", problems});
    end
  endtask

  // The same drop for rst_n pulses shorter than one pclk period, 26 ns and
  // 33 ns, from 0 to 40 ns after P0. Each pulse still lasts 2 clk cycles, the
  // shortest rst_n allowed, and the core and target models reset only at a
  // clk edge. The last cases write the arm behind a copy of the window and
  // pulse rst_n 1 and 3 pclk cycles after P0, while the arm still waits for
  // that copy to finish.
  task automatic drop_arm_short_pulse();
    real widths [2] = '{26.0, 33.0};
    int delays [9] = '{0, 5, 10, 15, 20, 25, 30, 35, 40};
    int behind_delays [2] = '{40, 120};
    longint bases [2] = '{TARGET0_LINES + 64'h3500, 64'h200_3500};
    string problems;
    string failed_case;
    string failed_cases;
    int index;
    int failures;
    int cases;
    note("reset_clk: rst_n pulses shorter than a pclk period drop an ERR_INJECT arm too");
    stop_traffic();
    wait_idle("short pulse set-up");
    failures = 0;
    cases = 0;
    failed_cases = "";
    for (int target = 0; target < 2; target++) begin
      for (int w = 0; w < 2; w++) begin
        for (int k = 0; k < $size(delays) + $size(behind_delays); k++) begin
          index = w * 16 + k;
          if (k < $size(delays))
            armed_injection_phase(target, delays[k], bases[target] + longint'(index), widths[w], 0, problems);
          else
            armed_injection_phase(target, behind_delays[k - $size(delays)], bases[target] + longint'(index),
                                  widths[w], 1, problems);
          cases++;
          if (problems != "") begin
            failures++;
            if (k < $size(delays))
              failed_case = $sformatf("target %0d, %0.0f ns wide, %0d ns after P0", target, widths[w], delays[k]);
            else
              failed_case = $sformatf("target %0d, %0.0f ns wide, %0d ns after P0 behind a copy", target,
                                      widths[w], behind_delays[k - $size(delays)]);
            if (failed_cases != "")
              failed_cases = {failed_cases, "; "};
            failed_cases = {failed_cases, failed_case};
            armed_injection_recover(target, bases[target] + 64'h80 + longint'(index));
          end
        end
      end
    end
    note($sformatf("short rst_n pulses over an armed injection: %0d of %0d cases failed", failures, cases));
    if (failures > 0)
      fail_at_end({"reset_clk: a short rst_n pulse did not drop the armed injection of ", failed_cases});
  endtask

  // One phase: with the configuration in effect and the system idle, arm an
  // injection of two flipped bits for a target, pull rst_n low for low_ns at
  // a delay after P0, and check that the arm is gone. With behind_copy the
  // arm is written right after WIN_MASK is rewritten with its own value, so
  // that it waits in the register block behind that copy.
  // ERR_INJECT bit 0 is polled for 40 pclk cycles once CONFIG_STATUS shows
  // the copy, and core 0's read of a fresh line of the target must be
  // answered within 300 cycles, with no uncorrectable tag entry recorded.
  // The core model checks the read's data. Problems holds what failed, and is
  // empty when the phase passes.
  task automatic armed_injection_phase(int target, int delay, longint line, real low_ns, bit behind_copy,
                                      output string problems);
    string what;
    logic [31:0] data;
    logic [31:0] tag_before;
    longint start;
    longint answer_cycles;
    realtime p0;
    realtime p0_offset;
    what = $sformatf("target %0d, rst_n %0d ns after P0 for %0.1f ns", target, delay, low_ns);
    if (behind_copy)
      what = {what, ", arm behind a copy"};
    problems = "";
    wait_config(what);
    apb_read(REG_TAG_ERROR, tag_before);

    // apb_write returns at the edge at which the access phase completes
    if (behind_copy)
      apb_write(REG_WIN_MASK, window_mask);
    apb_write(REG_ERR_INJECT, target == 0 ? 32'h5 : 32'h7);
    p0 = $realtime;
    p0_offset = p0 - last_clk_rise;
    if (delay > 0)
      #(real'(delay));
    rst_n = 0;
    #(low_ns);
    rst_n = 1;
    note($sformatf("%s: P0 at %0.2f ns, %0.2f ns after a clk rise; rst_n low from %0.2f to %0.2f ns", what, p0,
                   p0_offset, p0 + real'(delay), $realtime));
    wait_config(what);

    start = pclk_cycle;
    apb_read(REG_ERR_INJECT, data);
    while (data[0] && pclk_cycle - start < 40)
      apb_read(REG_ERR_INJECT, data);
    if (data[0])
      problems = $sformatf("ERR_INJECT reads 0x%0h %0d pclk cycles after CONFIG_STATUS showed the copy", data,
                           pclk_cycle - start);

    start = cycle;
    push_command(0, CMD_READ_SHARED, line);
    while (!core_idle(0) && cycle - start < 300)
      @(posedge clk);
    answer_cycles = cycle - start;
    if (!core_idle(0))
      problems = {problems, problems == "" ? "" : ", ",
                  $sformatf("core 0 ReadShared %s got no response in 300 cycles", line_text(line))};

    wait_status_copy();
    apb_read(REG_ERR_STATUS, data);
    if (data[3])
      problems = {problems, problems == "" ? "" : ", ", $sformatf("ERR_STATUS reads 0x%0h", data)};
    apb_read(REG_TAG_ERROR, data);
    if (data != tag_before)
      problems = {problems, problems == "" ? "" : ", ",
                  $sformatf("TAG_ERROR reads 0x%05h, 0x%05h before the arm", data, tag_before)};
    if (problems == "")
      note($sformatf("%s: ERR_INJECT bit 0 cleared, the read answered in %0d cycles, no tag error", what,
                     answer_cycles));
    else
      note($sformatf("%s: failed: %s", what, problems));
  endtask

  // After a failed phase, reset the clk domain again to drop the lost read,
  // disarm ERR_INJECT if it still reads armed, and clear the tag status. A
  // probe read from core 1 must then be answered, or the sweep stops.
  task automatic armed_injection_recover(int target, longint probe);
    logic [31:0] data;
    longint start;
    pulse_clk_reset(4);
    wait_config("recovery from a failed phase");
    apb_read(REG_ERR_INJECT, data);
    if (data[0]) begin
      apb_write(REG_ERR_INJECT, 32'h0);
      wait_config("ERR_INJECT cleared");
    end
    apb_write(REG_ERR_STATUS, 32'h8);
    start = cycle;
    push_command(1, CMD_READ_SHARED, probe);
    while (!core_idle(1) && cycle - start < 300)
      @(posedge clk);
    if (!core_idle(1))
      fail($sformatf("reset_clk: core 1 ReadShared %s to target %0d got no response after a further rst_n",
                     line_text(probe), target));
    wait_status_copy();
    expect_status(32'h8, 32'h0, "reset_clk after the recovery from a failed phase");
    note($sformatf("recovered: core 1 read %s from target %0d with a clean tag entry", line_text(probe), target));
  endtask

  // Software configures the block over APB while rst_n holds the clk domain:
  // both resets fall together, presetn alone is released, and rst_n stays
  // low for over 200 pclk cycles while the registers are read and written.
  // Once more with an ERR_INJECT arm written shortly before rst_n rises.

  // The reload after presetn waits for one status snapshot, copied within 16
  // pclk cycles once the presetn synchronizer has released 2 edges after the
  // pin. The bound adds 2 edges for the load and the apb_pready flop. Every
  // other access has no wait states.
  localparam int RELOAD_WAIT_BOUND = 20;

  // The copy lands within 16 pclk cycles of the rise, the status copy reaches
  // the register block within 16 more, and a back-to-back poll adds up to 2.
  localparam real CONFIG_AFTER_RISE_BOUND = 34.0;

  int held_reload_wait = 0;
  int held_later_wait = 0;
  int held_waited_accesses = 0;
  real held_config_cycles = 0.0;

  // Append to a problem list
  function automatic void add_problem(inout string problems, input string text);
    problems = {problems, problems == "" ? "" : ", ", text};
  endfunction

  // Drive delay after pclk edges
  localparam real APB_DRIVE_NS = PCLK_NS / 8.0;

  // One access, started a drive delay after a pclk edge. Driven at the edge,
  // as apb_transfer drives them, the inputs reach the design's flops at that
  // same edge in simulation, and every access then shows one wait state, so
  // here inputs change off the edge and apb_pready is sampled mid-cycle. The
  // bus is left idle a drive delay after the completing edge, ready for the
  // next call. Waiting past the reload bound ends the run, since the bus
  // stays taken until the access completes.
  task automatic held_transfer(bit write, logic [7:0] address, logic [31:0] wdata, string what,
                               output logic [31:0] rdata, output bit slverr, output int waits);
    string access_kind;
    access_kind = "read";
    if (write)
      access_kind = "write";
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_penable = 1;
    waits = 0;
    @(negedge pclk);
    while (!apb_pready) begin
      waits++;
      if (waits > RELOAD_WAIT_BOUND)
        fail($sformatf("reset_clk: %s: an APB %s of 0x%02h waited more than %0d pclk cycles%s", what,
                       access_kind, address, RELOAD_WAIT_BOUND, rst_n ? "" : " with rst_n low"));
      @(negedge pclk);
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // Access after the reload
  task automatic held_access(bit write, logic [7:0] address, logic [31:0] wdata, string what,
                             output logic [31:0] rdata, output bit slverr);
    int waits;
    while (apb_lock)
      @(posedge pclk);
    apb_lock = 1;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    held_transfer(write, address, wdata, what, rdata, slverr, waits);
    apb_lock = 0;
    held_later_wait = max_int(held_later_wait, waits);
    if (waits > 0)
      held_waited_accesses++;
  endtask

  // Masked register compare
  task automatic held_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string name,
                             string what, output string problem);
    logic [31:0] data;
    bit slverr;
    held_access(0, address, '0, what, data, slverr);
    problem = "";
    if (slverr)
      problem = $sformatf("a read of %s answered pslverr", name);
    else if ((data & mask) !== (expected & mask))
      problem = $sformatf("%s reads 0x%08h, expected 0x%08h in bits 0x%08h", name, data, expected, mask);
  endtask

  // A read from core 2 that must reach the given target within 300 cycles.
  // A read left unanswered is cleared by a further rst_n.
  task automatic held_probe(longint line, int target, string what, inout string problems);
    longint reads [2];
    longint start;
    reads = target_reads;
    start = cycle;
    push_command(2, CMD_READ_SHARED, line);
    while (!core_idle(2) && cycle - start < 300)
      @(posedge clk);
    if (!core_idle(2)) begin
      add_problem(problems, $sformatf("core 2 ReadShared %s got no response in 300 cycles", line_text(line)));
      armed_injection_recover(target, line + 64'h40);
      return;
    end
    if (target_reads[target] != reads[target] + 1 || target_last_read_line[target] != line)
      add_problem(problems, $sformatf("%s did not reach target %0d", line_text(line), target));
    else
      note($sformatf("%s: %s reached target %0d in %0d cycles", what, line_text(line), target, cycle - start));
  endtask

  task automatic held_reset_phase(bit arm, logic [31:0] mask, logic [31:0] match, logic [31:0] slot_table,
                                  longint line_in, longint line_out);
    logic [7:0] reset_offsets [11] = '{REG_ID, REG_SLOT_TABLE, REG_WIN_MASK, REG_WIN_MATCH, REG_ERR_STATUS,
                                       REG_IRQ_ENABLE, REG_CORR_COUNT, REG_UNCORR_COUNT, REG_DATA_ERROR,
                                       REG_TAG_ERROR, REG_ERR_INJECT};
    logic [31:0] reset_values [11] = '{ID_VALUE, SLOT_TABLE_RESET, 32'hF000_0000, 32'h8000_0000, 0, 0, 0, 0, 0, 0,
                                       0};
    string reset_names [11] = '{"ID", "SLOT_TABLE", "WIN_MASK", "WIN_MATCH", "ERR_STATUS", "IRQ_ENABLE",
                                "CORR_COUNT", "UNCORR_COUNT", "DATA_ERROR", "TAG_ERROR", "ERR_INJECT"};
    logic [7:0] config_offsets [3] = '{REG_SLOT_TABLE, REG_WIN_MASK, REG_WIN_MATCH};
    string config_names [3] = '{"SLOT_TABLE", "WIN_MASK", "WIN_MATCH"};
    logic [31:0] config_values [3];
    logic [31:0] data;
    bit slverr;
    int waits;
    int accesses;
    realtime release_time;
    realtime rise;
    real status_cycles;
    longint start;
    string what;
    string problem;
    string problems;
    string loop_problem;

    what = arm ? "held rst_n with an ERR_INJECT arm" : "held rst_n";
    config_values = '{slot_table, mask, match};
    problems = "";
    held_waited_accesses = 0;
    stop_traffic();
    wait_idle(what);
    wait_config(what);

    // Both resets together
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    presetn = 0;
    note($sformatf("%s: rst_n and presetn asserted together", what));
    repeat (4) @(posedge pclk);

    // Release presetn, access at once
    while (apb_lock)
      @(posedge pclk);
    apb_lock = 1;
    presetn <= 1;
    release_time = $realtime;
    #(APB_DRIVE_NS);
    held_transfer(0, REG_ID, '0, what, data, slverr, waits);
    apb_lock = 0;
    held_reload_wait = max_int(held_reload_wait, waits);
    note($sformatf("%s: presetn released, the first access waited %0d pclk cycles for the reload (bound %0d)",
                   what, waits, RELOAD_WAIT_BOUND));
    if (slverr || data !== ID_VALUE)
      add_problem(problems, $sformatf("the first access after presetn read ID as 0x%08h", data));

    // Reset values after the reload
    for (int k = 0; k < $size(reset_offsets); k++) begin
      held_expect(reset_offsets[k], reset_values[k], '1, reset_names[k], what, problem);
      if (problem != "")
        add_problem(problems, {problem, " after the reload"});
    end
    held_expect(REG_CONFIG_STATUS, 32'h0, 32'h1, "CONFIG_STATUS", what, problem);
    if (problem != "")
      add_problem(problems, {problem, " after the reload"});

    // Configure during the hold
    for (int k = 0; k < 3; k++)
      held_access(1, config_offsets[k], config_values[k], what, data, slverr);
    for (int k = 0; k < 3; k++) begin
      held_expect(config_offsets[k], config_values[k], '1, config_names[k], what, problem);
      if (problem != "")
        add_problem(problems, {problem, " after the write"});
    end
    note($sformatf("%s: wrote SLOT_TABLE 0x%08h, WIN_MASK 0x%08h, WIN_MATCH 0x%08h", what, slot_table, mask,
                   match));

    // Read for at least 200 pclk cycles of the hold. CONFIG_STATUS bit 1 stays
    // high, since rst_n holds the copy of the writes.
    loop_problem = "";
    accesses = 0;
    while ($realtime - release_time < 200.0 * PCLK_NS) begin
      held_expect(REG_CONFIG_STATUS, 32'h2, 32'h3, "CONFIG_STATUS", what, problem);
      if (problem != "" && loop_problem == "")
        loop_problem = $sformatf("%s %0.0f pclk cycles after presetn", problem,
                                 ($realtime - release_time) / PCLK_NS);
      held_expect(config_offsets[accesses % 3], config_values[accesses % 3], '1, config_names[accesses % 3], what,
                  problem);
      if (problem != "" && loop_problem == "")
        loop_problem = $sformatf("%s %0.0f pclk cycles after presetn", problem,
                                 ($realtime - release_time) / PCLK_NS);
      accesses++;
    end
    if (loop_problem != "")
      add_problem(problems, loop_problem);

    // Arm a double-bit injection
    if (arm) begin
      held_access(1, REG_ERR_INJECT, 32'h7, what, data, slverr);
      held_access(0, REG_ERR_INJECT, '0, what, data, slverr);
      note($sformatf("%s: ERR_INJECT written 0x7 while rst_n is low, reads 0x%0h", what, data));
    end
    held_expect(REG_CONFIG_STATUS, 32'h2, 32'h3, "CONFIG_STATUS", what, problem);
    if (problem != "")
      add_problem(problems, {problem, " just before rst_n rose"});

    // Release rst_n
    @(posedge clk);
    #(period_ns * 0.5);
    rst_n = 1;
    rise = $realtime;
    note($sformatf("%s: rst_n released %0.1f pclk cycles after presetn, %0d reads in the hold loop", what,
                   (rise - release_time) / PCLK_NS, 2 * accesses));

    // Poll CONFIG_STATUS back to back
    while (apb_lock)
      @(posedge pclk);
    apb_lock = 1;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    do begin
      held_transfer(0, REG_CONFIG_STATUS, '0, what, data, slverr, waits);
      status_cycles = ($realtime - APB_DRIVE_NS - rise) / PCLK_NS;
    end while (!data[0] && status_cycles < 100.0);
    apb_lock = 0;
    if (!data[0])
      fail($sformatf("reset_clk: %s: CONFIG_STATUS bit 0 still reads 0 100 pclk cycles after rst_n rose", what));
    held_config_cycles = status_cycles > held_config_cycles ? status_cycles : held_config_cycles;
    note($sformatf("%s: CONFIG_STATUS bit 0 read 1 %0.2f pclk cycles after rst_n rose (bound %0.0f)", what,
                   status_cycles, CONFIG_AFTER_RISE_BOUND));
    if (status_cycles > CONFIG_AFTER_RISE_BOUND)
      add_problem(problems, $sformatf("CONFIG_STATUS bit 0 read 1 only %0.2f pclk cycles after rst_n rose",
                                      status_cycles));

    // Dropped arm
    if (arm) begin
      start = pclk_cycle;
      apb_read(REG_ERR_INJECT, data);
      while (data[0] && pclk_cycle - start < 40)
        apb_read(REG_ERR_INJECT, data);
      if (data[0])
        add_problem(problems, $sformatf("ERR_INJECT reads 0x%0h 40 pclk cycles after CONFIG_STATUS bit 0 rose",
                                        data));
      else
        note($sformatf("%s: ERR_INJECT reads 0x%0h, the arm was dropped", what, data));
    end

    // Routing by the written window
    window_mask = mask;
    window_match = match;
    alternate_mask = 32'hF000_0000;
    alternate_match = 32'h8000_0000;
    window_alternate = 1;
    held_probe(line_in, 1, what, problems);
    held_probe(line_out, 0, what, problems);
    window_alternate = 0;

    // No tag error
    if (arm) begin
      wait_status_copy();
      apb_read(REG_ERR_STATUS, data);
      if (data != 0)
        add_problem(problems, $sformatf("ERR_STATUS reads 0x%0h after the read of target 1", data));
      apb_read(REG_TAG_ERROR, data);
      if (data[16])
        add_problem(problems, $sformatf("TAG_ERROR reads 0x%05h after the read of target 1", data));
    end

    // Phase result
    if (held_waited_accesses > 0)
      add_problem(problems, $sformatf("%0d accesses after the reload had wait states", held_waited_accesses));
    if (problems == "") begin
      note($sformatf("%s: passed", what));
    end else begin
      note($sformatf("%s: failed: %s", what, problems));
      fail_at_end({"reset_clk: ", what, ": ", problems});
    end
  endtask

  task automatic held_reset_configuration();
    note("reset_clk: APB configures the block while rst_n holds the clk domain after presetn was released");
    held_reset_phase(0, 32'hE000_0000, 32'h6000_0000, 32'h1B1B_1B1B, 64'h300_A000, 64'h400_A000);
    held_reset_phase(1, 32'hF000_0000, 32'h2000_0000, 32'h4E4E_4E4E, 64'h100_A000, 64'h400_A001);
    note($sformatf("held rst_n: the reload access waited at most %0d pclk cycles (bound %0d), later accesses %0d (bound 0)",
                   held_reload_wait, RELOAD_WAIT_BOUND, held_later_wait));
    note($sformatf("held rst_n: CONFIG_STATUS bit 0 read 1 at most %0.2f pclk cycles after rst_n rose (bound %0.0f)",
                   held_config_cycles, CONFIG_AFTER_RISE_BOUND));

    // Configuration of the run
    apb_write(REG_ERR_INJECT, 32'h0);
    set_slot_table(SLOT_TABLE_RESET);
    set_window(32'hF000_0000, 32'h4000_0000);
  endtask

  // Wait for a core's next write beats to be taken
  task automatic wait_write_beats(int core, int count, string what);
    longint start;
    int beats;
    start = cycle;
    beats = 0;
    while (beats < count) begin
      @(posedge clk);
      if (core_wdat_valid[core] && core_wdat_ready[core])
        beats++;
      if (cycle - start > 500)
        fail($sformatf("reset_clk: %s: core %0d sent %0d of %0d write beats in 500 cycles", what, core, beats,
                       count));
    end
  endtask

  // Clear ERR_STATUS and CORR_COUNT with rst_n high and wait for the clear to land
  task automatic clear_error_counts(string what);
    logic [31:0] status;
    logic [31:0] count;
    apb_write(REG_ERR_STATUS, 32'hF);
    apb_write(REG_CORR_COUNT, 0);
    wait_status_copy();
    apb_read(REG_ERR_STATUS, status);
    apb_read(REG_CORR_COUNT, count);
    if (status != 0 || count != 0)
      fail($sformatf("reset_clk: %s: ERR_STATUS 0x%0h and CORR_COUNT %0d after the clear", what, status, count));
  endtask

  // The snapshot and its clk end are in the presetn domain, so status
  // recorded just before rst_n alone must reach the register block during
  // the reset. Core 0 writes back a line with one flipped bit in each beat,
  // and rst_n falls 1 to 12 clk cycles after the last beat is taken, for 60
  // pclk cycles. Events still queued in the agent at the fall are lost, so
  // the count may lie anywhere from 1 to 4, but the reads 24 pclk cycles
  // after the fall must equal those 60 pclk cycles after the rise.
  localparam real STATUS_READ_CYCLES = 24.0;

  // The clk side counts its last event within 3 clk cycles of the fall, the
  // snapshot brings it over within 16 pclk cycles, and a back-to-back poll
  // completes up to 2 pclk cycles after it is there.
  localparam real STATUS_MATCH_BOUND = 19.0;

  task automatic status_during_reset();
    longint line;
    logic [31:0] during_status;
    logic [31:0] during_count;
    logic [31:0] after_status;
    logic [31:0] after_count;
    logic [31:0] data;
    bit slverr;
    int waits;
    real poll_cycles [$];
    logic [31:0] poll_values [$];
    realtime fall;
    real during_cycles;
    real match_cycles;
    real miss_cycles;
    real worst_match;
    int lowest;
    int highest;
    int matched;
    string what;
    string problems;
    string failures;
    note("reset_clk: status recorded just before rst_n alone reads back during the reset as after it");
    stop_traffic();
    wait_idle("status during rst_n set-up");
    worst_match = 0;
    lowest = 5;
    highest = 0;
    matched = 0;
    failures = "";
    for (int delay = 1; delay <= 12; delay++) begin
      what = $sformatf("rst_n %0d clk cycles after the last beat", delay);
      wait_config(what);
      clear_error_counts(what);

      // Four corrected beats from core 0
      line = TARGET0_LINES + 64'h3800 + longint'(delay);
      push_command(0, CMD_WRITE, line);
      wait_idle(what);
      wdat_inject_count[0] = 4;
      wdat_inject_bits[0] = 1;
      push_command(0, CMD_EVICT, line);
      wait_write_beats(0, 4, what);
      if (wdat_inject_count[0] != 0)
        fail($sformatf("reset_clk: %s: %0d write beats went out without a flipped bit", what,
                       wdat_inject_count[0]));

      repeat (delay) @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 0;
      fall = $realtime;

      // Poll CORR_COUNT back to back until the reads at 24 pclk cycles
      poll_cycles.delete();
      poll_values.delete();
      while (apb_lock)
        @(posedge pclk);
      apb_lock = 1;
      @(posedge pclk);
      #(APB_DRIVE_NS);
      while ($realtime + 3.0 * PCLK_NS < fall + STATUS_READ_CYCLES * PCLK_NS) begin
        held_transfer(0, REG_CORR_COUNT, '0, what, data, slverr, waits);
        poll_cycles.push_back(($realtime - APB_DRIVE_NS - fall) / PCLK_NS);
        poll_values.push_back(data);
      end
      apb_lock = 0;
      while ($realtime + PCLK_NS < fall + STATUS_READ_CYCLES * PCLK_NS)
        @(posedge pclk);
      apb_read(REG_CORR_COUNT, during_count);
      during_cycles = ($realtime - fall) / PCLK_NS;
      apb_read(REG_ERR_STATUS, during_status);

      // Release after 60 pclk cycles, read again 60 pclk cycles later
      while ($realtime < fall + 60.0 * PCLK_NS)
        @(posedge clk);
      #(period_ns * 0.5);
      rst_n = 1;
      repeat (60) @(posedge pclk);
      apb_read(REG_CORR_COUNT, after_count);
      apb_read(REG_ERR_STATUS, after_status);

      // Find the first poll from which CORR_COUNT reads its final value
      match_cycles = -1;
      miss_cycles = 0;
      if (during_count == after_count) begin
        match_cycles = during_cycles;
        for (int k = poll_values.size() - 1; k >= 0; k--) begin
          if (poll_values[k] != after_count) begin
            miss_cycles = poll_cycles[k];
            break;
          end
          match_cycles = poll_cycles[k];
        end
        matched++;
        if (match_cycles > worst_match)
          worst_match = match_cycles;
      end

      problems = "";
      if (during_count != after_count)
        add_problem(problems, $sformatf("CORR_COUNT reads %0d during the reset and %0d after it", during_count,
                                        after_count));
      if (during_status != after_status)
        add_problem(problems, $sformatf("ERR_STATUS reads 0x%0h during the reset and 0x%0h after it",
                                        during_status, after_status));
      if (after_status != 32'h1)
        add_problem(problems, $sformatf("ERR_STATUS reads 0x%0h after the reset", after_status));
      if (during_count == after_count && match_cycles > STATUS_MATCH_BOUND)
        add_problem(problems, $sformatf("CORR_COUNT first read %0d only %0.2f pclk cycles after the fall",
                                        after_count, match_cycles));
      if (after_count < 1 || after_count > 4)
        add_problem(problems, $sformatf("CORR_COUNT reads %0d after four corrected beats", after_count));
      if (after_count >= 1 && after_count <= 4) begin
        lowest = min_int(lowest, int'(after_count));
        highest = max_int(highest, int'(after_count));
      end
      if (match_cycles >= 0)
        note($sformatf("%s: CORR_COUNT %0d, ERR_STATUS 0x%0h, final value first read %0.2f pclk cycles %s", what,
                       after_count, after_status, match_cycles,
                       $sformatf("after the fall, last other value %0.2f", miss_cycles)));
      if (problems != "") begin
        note($sformatf("%s: failed: %s", what, problems));
        failures = {failures, failures == "" ? "" : "; ", what, ": ", problems};
      end
    end
    note($sformatf("status during rst_n: %0d of 12 trials read the final values at %0.0f pclk cycles, %s", matched,
                   STATUS_READ_CYCLES, $sformatf("CORR_COUNT from %0d to %0d", lowest, highest)));
    note($sformatf("status during rst_n: the final CORR_COUNT was read at most %0.2f pclk cycles after the fall %s",
                   worst_match, $sformatf("(bound %0.0f)", STATUS_MATCH_BOUND)));
    if (failures != "")
      fail_at_end({"reset_clk: status recorded before rst_n did not read back during it; ", failures});
  endtask

  // A status clear written while rst_n holds the clk domain travels on the
  // status clear copy, which goes on during the reset and must land before
  // the release. Core 1 keeps a Modified line over the reset and writes it
  // back from the 10th clk edge after the rise, with one flipped bit in
  // each beat. The agent takes the beats before the configuration copy
  // allows any grant, so a clear still held back at the release erases them.
  task automatic clear_during_reset();
    longint line;
    logic [31:0] status;
    logic [31:0] count;
    realtime fall;
    realtime rise;
    real cleared;
    longint rise_cycle;
    int delay_max;
    string what;
    string problems;
    what = "status clear in rst_n";
    note("reset_clk: a status clear written during rst_n does not erase corrected beats after the release");
    stop_traffic();
    wait_idle(what);
    wait_config(what);
    clear_error_counts(what);
    problems = "";

    // Record one corrected beat
    line = TARGET0_LINES + 64'h3820;
    push_command(0, CMD_WRITE, line);
    wait_idle(what);
    wdat_inject_count[0] = 1;
    wdat_inject_bits[0] = 1;
    push_command(0, CMD_EVICT, line);
    wait_idle(what);
    wait_status_copy();
    apb_read(REG_ERR_STATUS, status);
    apb_read(REG_CORR_COUNT, count);
    if (status != 32'h1 || count != 1)
      fail($sformatf("reset_clk: %s: ERR_STATUS 0x%0h and CORR_COUNT %0d after one corrected beat", what, status,
                     count));

    // Own a line in core 1 and keep it over the reset
    line = TARGET0_LINES + 64'h3821;
    push_command(1, CMD_WRITE, line);
    wait_idle(what);
    keep_lines_over_reset[1] = 1;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    fall = $realtime;

    // Clear 20 pclk cycles after the fall
    while ($realtime + PCLK_NS < fall + 20.0 * PCLK_NS)
      @(posedge pclk);
    apb_write(REG_ERR_STATUS, 32'hF);
    apb_write(REG_CORR_COUNT, 0);
    cleared = ($realtime - fall) / PCLK_NS;
    apb_read(REG_ERR_STATUS, status);
    apb_read(REG_CORR_COUNT, count);
    note($sformatf("%s: cleared %0.1f pclk cycles after the fall, then ERR_STATUS 0x%0h, CORR_COUNT %0d", what,
                   cleared, status, count));
    if (status != 0 || count != 0)
      add_problem(problems, $sformatf("ERR_STATUS 0x%0h and CORR_COUNT %0d right after the clear", status, count));

    // Release after 100 pclk cycles
    while ($realtime < fall + 100.0 * PCLK_NS)
      @(posedge clk);
    #(period_ns * 0.5);
    rst_n = 1;
    rise = $realtime;
    rise_cycle = cycle;
    keep_lines_over_reset[1] = 0;

    // Write the line back from the 10th edge
    delay_max = writeback_delay_max[1];
    writeback_delay_max[1] = 0;
    wdat_inject_count[1] = 4;
    wdat_inject_bits[1] = 1;
    repeat (9) @(posedge clk);
    push_command(1, CMD_EVICT, line);
    wait_write_beats(1, 4, what);
    note($sformatf("%s: core 1 sent its last write beat %0d clk cycles (%0.2f pclk cycles) after the rise", what,
                   cycle - rise_cycle, ($realtime - rise) / PCLK_NS));
    wait_core(1, what);
    writeback_delay_max[1] = delay_max;
    if (wdat_inject_count[1] != 0)
      fail($sformatf("reset_clk: %s: core 1 sent %0d write beats fewer than four with a flipped bit", what,
                     wdat_inject_count[1]));

    repeat (80) @(posedge pclk);
    apb_read(REG_CORR_COUNT, count);
    apb_read(REG_ERR_STATUS, status);
    note($sformatf("%s: CORR_COUNT %0d and ERR_STATUS 0x%0h 80 pclk cycles after the WriteBack", what, count,
                   status));
    if (count != 4 || status != 32'h1)
      add_problem(problems, $sformatf("CORR_COUNT %0d and ERR_STATUS 0x%0h after four corrected beats", count,
                                      status));
    if (problems == "") begin
      note($sformatf("%s: passed", what));
    end else begin
      note($sformatf("%s: failed: %s", what, problems));
      fail_at_end({"reset_clk: ", what, ": ", problems});
    end
  endtask

  // Time the configuration copy after rst_n when software writes in the
  // last 12 pclk cycles of the reset, with edges counted as in
  // copy_after_reset_bound. A send at edge S holds copy_ready low until
  // S+6, also when the copy's pclk end drops its launch, so a write that
  // waits behind it is sent at S+7. Two writes back to back are sent 1 and
  // 6 edges after the second completes, and no write before the rise is
  // sent later than edge 7. A send at edge 5 or earlier is dropped, but it
  // moves the configuration send from edge 10 to edge 12, so the copy lands
  // 16.25 pclk cycles after the rise at the latest, against 14.25 with a
  // quiet APB.
  localparam real LATE_WRITE_LANDING = 16.25;

  // A send at edge 6 or 7 is taken as a copy of the current configuration
  // and lands earlier, but the configuration send then waits for it until
  // edge 17. That copy lands by 21.25 pclk cycles, and CONFIG_STATUS adds
  // the status copy and the poll as in CONFIG_AFTER_RISE_BOUND.
  localparam real LATE_WRITE_CONFIG_BOUND = 21.25 + 16.0 + 2.0;

  task automatic copy_after_late_writes();
    int delays [17] = '{6, 13, 21, 29, 37, 41, 43, 46, 57, 70, 85, 105, 145, 205, 285, 365, 445};
    string kinds [2] = '{"SLOT_TABLE", "ERR_STATUS and CORR_COUNT"};
    longint line;
    int core;
    int target;
    int index;
    int waits;
    bit slverr;
    logic [31:0] data;
    realtime written;
    realtime rise;
    real rise_phase;
    real bound_ns;
    real grant_ns;
    real status_cycles;
    real worst_grant [2];
    real worst_status [2];
    int worst_delay [2];
    string what;
    string failures;
    note("reset_clk: configuration copy after rst_n with APB writes in the last 12 pclk cycles of the reset");
    stop_traffic();
    wait_idle("late writes set-up");
    bound_ns = LATE_WRITE_LANDING * PCLK_NS + 8.0 * period_ns;
    worst_grant = '{0.0, 0.0};
    worst_status = '{0.0, 0.0};
    worst_delay = '{0, 0};
    failures = "";
    for (int kind = 0; kind < 2; kind++) begin
      for (int k = 0; k < $size(delays); k++) begin
        index = kind * 32 + k;
        target = index % 2;
        core = index % 4;
        line = (target == 0 ? TARGET0_LINES : 64'h200_0000) + 64'h3900 + longint'(index);
        what = $sformatf("%s written %0d ns before the rise", kinds[kind], delays[k]);
        wait_config(what);
        @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 0;
        repeat (20) @(posedge pclk);

        // Write back to back, then release at the delay after the last one
        while (apb_lock)
          @(posedge pclk);
        apb_lock = 1;
        @(posedge pclk);
        #(APB_DRIVE_NS);
        if (kind == 0) begin
          held_transfer(1, REG_SLOT_TABLE, SLOT_TABLE_RESET, what, data, slverr, waits);
        end else begin
          held_transfer(1, REG_ERR_STATUS, 32'hF, what, data, slverr, waits);
          held_transfer(1, REG_CORR_COUNT, 0, what, data, slverr, waits);
        end
        written = $realtime - APB_DRIVE_NS;
        #(written + real'(delays[k]) - $realtime);
        grant_watch_line = line;
        grant_request_time = -1;
        grant_snoop_time = '{-1, -1, -1, -1};
        push_command(core, CMD_READ_SHARED, line);
        rst_n = 1;
        rise = $realtime;
        rise_phase = rise - last_pclk_rise;

        // Poll CONFIG_STATUS back to back
        @(posedge pclk);
        #(APB_DRIVE_NS);
        do begin
          held_transfer(0, REG_CONFIG_STATUS, '0, what, data, slverr, waits);
          status_cycles = ($realtime - APB_DRIVE_NS - rise) / PCLK_NS;
        end while (!data[0] && status_cycles < 100.0);
        apb_lock = 0;
        wait_core(core, what);
        grant_watch_line = -1;

        // Take the later of the target request and the last snoop
        grant_ns = grant_request_time - rise;
        for (int c = 0; c < 4; c++)
          if (c != core && grant_snoop_time[c] - rise > grant_ns)
            grant_ns = grant_snoop_time[c] - rise;
        if (grant_request_time < 0 || !data[0]) begin
          failures = {failures, failures == "" ? "" : "; ",
                      $sformatf("%s: no grant or no CONFIG_STATUS bit 0", what)};
          continue;
        end
        note($sformatf("%s: rise %0.2f ns after a pclk edge, grant %0.2f ns (%0.2f pclk cycles), %s", what,
                       rise_phase, grant_ns, grant_ns / PCLK_NS,
                       $sformatf("CONFIG_STATUS bit 0 read 1 at %0.2f pclk cycles", status_cycles)));
        if (grant_ns > bound_ns)
          failures = {failures, failures == "" ? "" : "; ",
                      $sformatf("%s: granted %0.2f ns after the rise, bound %0.2f ns", what, grant_ns, bound_ns)};
        if (status_cycles > LATE_WRITE_CONFIG_BOUND)
          failures = {failures, failures == "" ? "" : "; ",
                      $sformatf("%s: CONFIG_STATUS bit 0 read 1 only %0.2f pclk cycles after the rise", what,
                                status_cycles)};
        if (grant_ns > worst_grant[kind]) begin
          worst_grant[kind] = grant_ns;
          worst_delay[kind] = delays[k];
        end
        if (status_cycles > worst_status[kind])
          worst_status[kind] = status_cycles;
      end
    end
    for (int kind = 0; kind < 2; kind++)
      note($sformatf("late %s writes: latest grant %0.2f ns (%0.2f pclk cycles) after the rise, written %0d ns %s",
                     kinds[kind], worst_grant[kind], worst_grant[kind] / PCLK_NS, worst_delay[kind],
                     $sformatf("before it, CONFIG_STATUS bit 0 at most %0.2f pclk cycles", worst_status[kind])));
    note($sformatf("late writes: bounds %0.2f ns for the grant (%0.2f pclk cycles and the request path), %s",
                   bound_ns, LATE_WRITE_LANDING, $sformatf("%0.2f pclk cycles for CONFIG_STATUS bit 0",
                                                           LATE_WRITE_CONFIG_BOUND)));
    if (failures != "")
      fail_at_end({"reset_clk: late writes in rst_n: ", failures});
  endtask

  // ---------------------------------------------------------------------
  // reset_apb
  // ---------------------------------------------------------------------

  task automatic run_reset_apb();
    longint lines [$];
    logic [31:0] mask_a;
    logic [31:0] mask_b;
    logic [31:0] old_mask;
    logic [31:0] new_mask;
    logic [31:0] data;
    bit slverr;
    int offsets [10] = '{0, 1, 2, 3, 4, 5, 7, 9, 12, 16};
    longint probe;
    longint beats;
    note("reset_apb: presetn alone in mid-traffic at each phase of a window copy");
    mask_a = 32'hF000_0000;
    mask_b = 32'hF800_0000;
    set_window(mask_a, 32'h4000_0000);
    apb_write(REG_IRQ_ENABLE, 32'h5);

    // Lines that route the same under both windows
    lines = '{TARGET0_LINES + 1, TARGET0_LINES + 2, 64'h200_0100, 64'h200_0101, 64'h200_0102};
    random_on(lines);
    probe = 64'h240_0000;
    for (int phase = 0; phase < 10; phase++) begin
      old_mask = window_mask;
      new_mask = (old_mask == mask_a) ? mask_b : mask_a;
      alternate_mask = new_mask;
      alternate_match = window_match;
      window_alternate = 1;
      beats = sum_beats();
      apb_write(REG_WIN_MASK, new_mask);
      repeat (offsets[phase]) @(posedge pclk);
      #13.0;
      presetn = 0;
      repeat (3) @(posedge pclk);

      // Release and start an access in the same pclk cycle
      while (apb_lock)
        @(posedge pclk);
      apb_lock = 1;
      presetn <= 1;
      apb_transfer(0, REG_WIN_MASK, '0, data, slverr);
      apb_lock = 0;
      if (slverr || (data != old_mask && data != new_mask))
        fail($sformatf("reset_apb: WIN_MASK reads 0x%08h after presetn, neither 0x%08h nor 0x%08h", data,
                       old_mask, new_mask));
      note($sformatf("presetn %0d pclk cycles after the write: WIN_MASK reads back the %s window", offsets[phase],
                     data == new_mask ? "new" : "old"));
      apb_expect(REG_WIN_MATCH, 32'h4000_0000, "WIN_MATCH after presetn");
      apb_expect(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after presetn");
      apb_expect(REG_ERR_STATUS, 0, "ERR_STATUS after presetn");
      wait_config("presetn");
      window_mask = data;
      window_alternate = 0;

      // Probe a line that the two windows send to different targets
      push_command(3, CMD_READ_SHARED, probe + longint'(phase));
      wait_core(3, "probe read");
      push_command(3, CMD_EVICT, probe + longint'(phase));
      if (sum_beats() == beats)
        fail("reset_apb: traffic stopped across presetn");
      apb_write(REG_IRQ_ENABLE, 32'h5);
    end
    stop_traffic();
    wait_idle("reset_apb");
    window_write_over_presetn();
    counting_start_after_presetn();
  endtask

  // A WIN_MATCH write followed by presetn alone 1 to 400 ns after the write
  // completes. The reload reads back the old match or the new one and no
  // other, and the clk side routes by the value read back: a line that it
  // sends to target 1 reaches target 1, and the other match's line reaches
  // target 0. The models accept either target during the probes, so that a
  // misroute is recorded here and the phases go on. The first phase starts
  // 1 ns after P0 so that presetn does not race the write's own edge.
  task automatic window_write_over_presetn();
    logic [31:0] match_values [2] = '{32'h4000_0000, 32'h5000_0000};
    longint probes [2] = '{64'h200_8000, 64'h280_8000};
    int delays [11] = '{1, 40, 80, 120, 160, 200, 240, 280, 320, 360, 400};
    logic [31:0] old_match;
    logic [31:0] new_match;
    logic [31:0] data;
    longint line;
    longint reads [2];
    realtime p0;
    int kept;
    int target;
    string what;
    string problems;
    string old_phases;
    string new_phases;
    string failures;
    note("reset_apb: presetn alone 1 to 400 ns after a WIN_MATCH write reloads the old or the new match");
    old_phases = "";
    new_phases = "";
    failures = "";
    for (int k = 0; k < $size(delays); k++) begin
      what = $sformatf("presetn %0d ns after the WIN_MATCH write", delays[k]);
      wait_config(what);
      old_match = window_match;
      new_match = old_match == match_values[0] ? match_values[1] : match_values[0];
      alternate_mask = window_mask;
      alternate_match = new_match;
      window_alternate = 1;

      // Write the new match and pull presetn low for 3 pclk cycles
      apb_write(REG_WIN_MATCH, new_match);
      p0 = $realtime;
      #(real'(delays[k]));
      presetn = 0;
      repeat (3) @(posedge pclk);
      presetn <= 1;
      apb_read(REG_WIN_MATCH, data);
      note($sformatf("%s: P0 at %0.2f ns, WIN_MATCH reads 0x%08h (old 0x%08h, new 0x%08h)", what, p0, data,
                     old_match, new_match));
      problems = "";
      if (data != old_match && data != new_match) begin
        problems = $sformatf(" WIN_MATCH reads 0x%08h;", data);
        apb_write(REG_WIN_MATCH, new_match);
        data = new_match;
      end else if (data == new_match) begin
        new_phases = {new_phases, $sformatf(" %0d", delays[k])};
      end else begin
        old_phases = {old_phases, $sformatf(" %0d", delays[k])};
      end
      wait_config(what);
      window_match = data;
      alternate_match = data == old_match ? new_match : old_match;

      // Read a line of each match from core 3
      kept = data == match_values[0] ? 0 : 1;
      for (int m = 0; m < 2; m++) begin
        line = probes[m] + longint'(k);
        target = m == kept ? 1 : 0;
        reads = target_reads;
        push_command(3, CMD_READ_SHARED, line);
        wait_core(3, "window probe");
        if (target_reads[target] != reads[target] + 1 || target_last_read_line[target] != line)
          problems = {problems, $sformatf(" %s did not reach target %0d;", line_text(line), target)};
      end
      window_alternate = 0;
      if (problems != "") begin
        note($sformatf("%s: failed:%s", what, problems));
        failures = {failures, $sformatf(" %s:%s", what, problems)};
      end else begin
        note($sformatf("%s: the %s match is in use, probes reached targets 1 and 0", what,
                       data == new_match ? "new" : "old"));
      end
    end
    if (old_phases == "")
      old_phases = " none";
    if (new_phases == "")
      new_phases = " none";
    note({"WIN_MATCH reads back the old match for presetn at", old_phases, " ns and the new one at", new_phases,
          " ns after the write"});
    if (failures != "")
      fail_at_end({"reset_apb: a WIN_MATCH write over presetn:", failures});

    // Return to the window of the run
    if (window_match != match_values[0])
      set_window(window_mask, match_values[0]);
  endtask

  // Cycles of core 0's write beats while a boundary trial records them
  bit record_wdat = 0;
  longint wdat_fire_cycles [$];

  always @(posedge clk)
    if (record_wdat && core_wdat_valid[0] && core_wdat_ready[0])
      wdat_fire_cycles.push_back(cycle);

  // One trial: a WriteBack whose four beats each carry a single error, with
  // presetn released a given number of cycles after the eviction. Narrow the
  // first beat offset (from the release) that the counters can still see.
  task automatic counting_trial(bit in_test_mode, int trial, int delay, inout int lowest, inout int highest,
                                output int first_beat);
    longint line;
    longint release_cycle;
    logic [31:0] count;
    int counted;
    line = TARGET0_LINES + 64'h5000 + longint'(trial) + (in_test_mode ? 64'h100 : 64'h0);
    push_command(0, CMD_WRITE, line);
    wait_idle("boundary line");
    @(posedge clk);
    #(period_ns * 0.3);
    presetn = 0;
    if (in_test_mode) begin
      test_mode_phase = 1;
      test_mode = 1;
    end
    wait_cycles(4);
    wdat_fire_cycles.delete();
    record_wdat = 1;
    wdat_inject_count[0] = 4;
    wdat_inject_bits[0] = 1;
    push_command(0, CMD_EVICT, line);
    wait_cycles(delay);
    #(period_ns * 0.5);
    presetn = 1;
    release_cycle = cycle;
    wait_idle("boundary WriteBack");
    record_wdat = 0;
    wait_status_copy();
    apb_read(REG_CORR_COUNT, count);

    // Lower test_mode again under presetn
    if (in_test_mode) begin
      @(posedge clk);
      #(period_ns * 0.3);
      presetn = 0;
      wait_cycles(4);
      test_mode = 0;
      test_mode_phase = 0;
      #(period_ns * 0.5);
      presetn = 1;
      wait_cycles(4);
    end
    if (wdat_fire_cycles.size() != 4)
      fail($sformatf("reset_apb: %0d write beats recorded in a boundary trial, not 4", wdat_fire_cycles.size()));
    counted = int'(count);
    if (counted > 4)
      fail($sformatf("reset_apb: CORR_COUNT reads %0d after four single errors", counted));

    // The counted beats are the last ones, from the boundary on
    if (counted < 4)
      lowest = max_int(lowest, int'(wdat_fire_cycles[3 - counted] - release_cycle) + 1);
    if (counted > 0)
      highest = min_int(highest, int'(wdat_fire_cycles[4 - counted] - release_cycle));
    first_beat = int'(wdat_fire_cycles[0] - release_cycle);
    note($sformatf("test_mode %0d, release %0d cycles after the eviction: beats at %0d to %0d from the release, %0d counted",
                   in_test_mode, delay, wdat_fire_cycles[0] - release_cycle, wdat_fire_cycles[3] - release_cycle,
                   counted));
  endtask

  function automatic int max_int(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic int min_int(int a, int b);
    return a < b ? a : b;
  endfunction

  // The error counters leave reset through their own two-stage synchronizer.
  // In test mode it is passed, so the first counted beat moves exactly 2
  // cycles earlier against the release of presetn.
  //
  // Core 0 holds each WriteBack a random 0 to 10 cycles (writeback_delay_max
  // from the reset_apb traffic), so the beat offsets of the 24 fixed delays
  // depend on the seed and can skip the boundary. Further trials run without
  // the hold, where the eviction-to-beat distance is fixed, and aim the four
  // beats at the offsets still undecided.
  task automatic counting_start_after_presetn();
    int lowest [2];
    int highest [2];
    int first_beat;
    int reach;
    int width;
    int aim;
    int delay;
    int extra;
    int hold;
    string trials;
    note("reset_apb: the error counters start 2 cycles earlier after presetn with test_mode high");
    for (int mode = 0; mode < 2; mode++) begin
      lowest[mode] = -1000;
      highest[mode] = 1000;

      // Fixed delays
      reach = 1000;
      for (int trial = 0; trial < 24; trial++) begin
        counting_trial(mode == 1, trial, trial, lowest[mode], highest[mode], first_beat);
        reach = min_int(reach, first_beat + trial);
      end
      note($sformatf("test_mode %0d: the first counted beat lies %0d to %0d cycles from the release", mode,
                     lowest[mode], highest[mode]));

      // Aimed trials while the boundary is undecided
      extra = 0;
      if (lowest[mode] < highest[mode]) begin
        note($sformatf("test_mode %0d: up to 16 further trials without the WriteBack hold aim beats between %0d and %0d",
                       mode, lowest[mode], highest[mode]));
        hold = writeback_delay_max[0];
        writeback_delay_max[0] = 0;
        while (lowest[mode] < highest[mode] && extra < 16) begin

          // Center the four beats on the undecided offsets
          width = highest[mode] - lowest[mode];
          aim = lowest[mode] + (width - 4) / 2;
          delay = max_int(0, min_int(48, reach - aim));
          counting_trial(mode == 1, 24 + extra, delay, lowest[mode], highest[mode], first_beat);
          reach = first_beat + delay;
          extra++;
        end
        writeback_delay_max[0] = hold;
        trials = extra == 1 ? "1 further trial" : $sformatf("%0d further trials", extra);
        note($sformatf("test_mode %0d: after %s the first counted beat lies %0d to %0d cycles from the release",
                       mode, trials, lowest[mode], highest[mode]));
      end
      if (lowest[mode] > highest[mode])
        fail($sformatf("reset_apb: the trials with test_mode %0d disagree on the first counted beat (%0d to %0d)",
                       mode, lowest[mode], highest[mode]));
      else if (lowest[mode] != highest[mode])
        fail($sformatf("reset_apb: the trials with test_mode %0d did not fix one first counted beat", mode));
    end
    if (lowest[1] != lowest[0] - 2)
      fail($sformatf("reset_apb: with test_mode high the first counted beat is at %0d, not 2 cycles before %0d",
                     lowest[1], lowest[0]));
  endtask

  // ---------------------------------------------------------------------
  // errors
  // ---------------------------------------------------------------------

  task automatic expect_status(logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    apb_read(REG_ERR_STATUS, data);
    if ((data & mask) != expected)
      fail($sformatf("%s: ERR_STATUS reads 0x%08h", what, data));
  endtask

  // Walk one flipped bit over all 72 positions on every inbound path
  task automatic sweep_single_errors();
    longint line;
    logic [31:0] data;
    note("errors: one flipped bit at each of the 72 positions of target 0 and target 1 read data, to every port");
    target_latency = '{4, 4};
    for (int port = 0; port < 4; port++) begin
      target_inject_count = '{72, 72};
      target_inject_bits = '{1, 1};
      target_inject_position = '{0, 0};
      for (int k = 0; k < 18; k++) begin
        push_command(port, CMD_READ_SHARED, TARGET0_LINES + 64'h1_8000 + longint'(port * 32 + k));
        push_command(port, CMD_READ_SHARED, TARGET1_LINES + 64'h1_8000 + longint'(port * 32 + k));
      end
      wait_idle("target data sweep");
      if (target_inject_count[0] != 0 || target_inject_count[1] != 0)
        fail($sformatf("errors: port %0d did not receive all 144 flipped target beats", port));
      note($sformatf("port %0d corrected all 72 positions from both targets", port));
    end
    target_inject_position = '{-1, -1};
    target_latency = '{16, 16};

    // Dirty answers from every core, read by the next core
    note("errors: one flipped bit at each of the 72 positions of Dirty answer data from every port");
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 18; k++)
        push_command(c, CMD_WRITE, (k % 2 == 0 ? TARGET0_LINES : TARGET1_LINES) + 64'h1_9000 + longint'(c * 32 + k));
    wait_idle("Dirty sweep setup");
    for (int c = 0; c < 4; c++) begin
      srsp_inject_count[c] = 72;
      srsp_inject_bits[c] = 1;
      srsp_inject_position[c] = 0;
      for (int k = 0; k < 18; k++)
        push_command((c + 1) % 4, CMD_READ_SHARED,
                     (k % 2 == 0 ? TARGET0_LINES : TARGET1_LINES) + 64'h1_9000 + longint'(c * 32 + k));
    end
    wait_idle("Dirty sweep");
    for (int c = 0; c < 4; c++) begin
      if (srsp_inject_count[c] != 0)
        fail($sformatf("errors: core %0d did not send all 72 flipped Dirty beats", c));
      srsp_inject_position[c] = -1;
    end
    note("every port corrected all 72 positions of Dirty data");

    // Count the corrections and clear them
    wait_status_copy();
    expect_status(32'hF, 32'h1, "after the single-error sweeps");

    // An agent forwards a corrected beat with its check byte regenerated, so
    // the requester's checker finds a Dirty beat clean and counts it no second time
    apb_read(REG_CORR_COUNT, data);
    note($sformatf("CORR_COUNT %0d after 864 swept single errors", data));
    if (data != 864)
      fail("CORR_COUNT does not count each swept single error exactly once");
    apb_expect(REG_UNCORR_COUNT, 0, "UNCORR_COUNT after the single-error sweeps");
    apb_write(REG_ERR_STATUS, 32'h1);
    apb_write(REG_CORR_COUNT, 0);
    wait_status_copy();
    expect_status(32'hF, 32'h0, "after clearing the sweeps");
  endtask

  // Flip one more stored bit of poisoned beats and read them back (C4)
  task automatic flip_stored_poison();
    longint line;
    logic [71:0] beat;
    logic [71:0] ignored;
    logic [287:0] stored;
    int position;
    int uncorrectable;
    note("errors: one more flipped bit in target memory at each of the 72 positions of stored poisoned beats (C4)");
    uncorrectable = 0;
    memory_flipped_read = 0;
    memory_flipped_flagged = 0;
    for (int k = 0; k < 18; k++) begin
      line = (k % 2 == 0 ? TARGET0_LINES : TARGET1_LINES) + 64'h1_0000 + longint'(k);
      stored = memory_read(line);
      for (int b = 0; b < 4; b++) begin
        position = k * 4 + b;
        beat = stored[72*b +: 72];
        if (!is_poisoned(beat))
          fail($sformatf("errors: stored beat %0d of %s is not poisoned", b, line_text(line)));
        beat[position] = ~beat[position];
        if (decode(beat, ignored) == CODE_UNCORRECTABLE)
          uncorrectable++;
        stored[72*b +: 72] = beat;
        memory_flipped[line * 4 + b] = beat;
      end
      memory_line[line] = stored;
      latest_value[line] = stored;
      push_command(k % 4, CMD_READ_SHARED, line);
      push_command(k % 4, CMD_EVICT, line);
    end
    wait_idle("flipped poison read-back");
    note($sformatf("%0d of 72 flipped poisoned beats came back with rsp_error, the code leaves %0d uncorrectable",
                   memory_flipped_flagged, uncorrectable));
    if (memory_flipped_read != 72)
      fail($sformatf("errors: %0d of 72 flipped poisoned beats were read back", memory_flipped_read));
    if (memory_flipped_flagged < 56)
      fail("errors: fewer than 56 of 72 flipped poisoned beats came back with rsp_error");

    // Clear the corrections that the other 16 positions may have caused
    wait_status_copy();
    apb_write(REG_ERR_STATUS, 32'h1);
    apb_write(REG_CORR_COUNT, 0);
    wait_status_copy();
  endtask

  task automatic run_errors();
    longint lines [$];
    longint line;
    logic [31:0] data;
    longint poisoned_words;
    int tag;
    note("errors: single and double errors on wdat, Dirty srsp, target rsp and a tag entry");
    random_words = 1;
    apb_write(REG_IRQ_ENABLE, 32'hF);

    // Single errors
    note("errors: single errors on every path");
    line = TARGET0_LINES + 64'hA00;
    push_command(0, CMD_WRITE, line);
    wait_idle("single setup");
    wdat_inject_count[0] = 4;
    wdat_inject_bits[0] = 1;
    push_command(0, CMD_EVICT, line);
    wait_idle("single wdat");
    lone_read(1, CMD_READ_SHARED, line);
    target_inject_count = '{2, 2};
    target_inject_bits = '{1, 1};
    lone_read(2, CMD_READ_SHARED, TARGET0_LINES + 64'hA01);
    lone_read(2, CMD_READ_SHARED, TARGET1_LINES + 64'hA01);
    line = TARGET1_LINES + 64'hA02;
    push_command(3, CMD_WRITE, line);
    wait_idle("single srsp setup");
    srsp_inject_count[3] = 4;
    srsp_inject_bits[3] = 1;
    lone_read(1, CMD_READ_SHARED, line);
    wait_status_copy();
    expect_status(32'hF, 32'h1, "after single errors");
    apb_read(REG_CORR_COUNT, data);
    note($sformatf("CORR_COUNT %0d after 12 single errors", data));
    if (data != 12)
      fail("CORR_COUNT does not count each injected single error exactly once");
    apb_expect(REG_UNCORR_COUNT, 0, "UNCORR_COUNT after single errors");
    if (!irq_corrected || irq_fatal)
      fail("irq_corrected should be high and irq_fatal low after single errors");
    apb_write(REG_IRQ_ENABLE, 32'hE);
    repeat (2) @(posedge pclk);
    if (irq_corrected)
      fail("irq_corrected is high with its enable cleared");
    apb_write(REG_IRQ_ENABLE, 32'hF);
    repeat (2) @(posedge pclk);
    if (!irq_corrected)
      fail("irq_corrected does not return when enabled again");
    apb_write(REG_ERR_STATUS, 32'h1);
    apb_write(REG_CORR_COUNT, 0);
    wait_status_copy();
    expect_status(32'hF, 32'h0, "after clearing");
    apb_expect(REG_CORR_COUNT, 0, "CORR_COUNT after clearing");
    if (irq_corrected)
      fail("irq_corrected stays high after its status was cleared");
    sweep_single_errors();

    // Double errors on write-back data, through memory and a second agent
    note("errors: double errors on 1024 write-back words, read back through another port");
    for (int c = 0; c < 4; c++) begin
      lines.delete();
      for (int k = 0; k < 64; k++)
        lines.push_back((k % 2 == 0 ? TARGET0_LINES : TARGET1_LINES) + 64'h1_0000 + longint'(c * 64 + k));
      foreach (lines[k])
        push_command(c, CMD_WRITE, lines[k]);
      foreach (lines[k])
        push_command(c, CMD_EVICT, lines[k]);
      wdat_inject_count[c] = 256;
      wdat_inject_bits[c] = 2;
    end
    wait_idle("double wdat");
    poisoned_words = 0;
    for (int c = 0; c < 4; c++) begin
      if (wdat_inject_count[c] != 0)
        fail("not every write-back beat was corrupted");
      poisoned_words += error_beats[(c + 1) % 4];
      for (int k = 0; k < 64; k++) begin
        line = (k % 2 == 0 ? TARGET0_LINES : TARGET1_LINES) + 64'h1_0000 + longint'(c * 64 + k);
        push_command((c + 1) % 4, CMD_READ_SHARED, line);
        push_command((c + 1) % 4, CMD_EVICT, line);
      end
    end
    wait_idle("poisoned read-back");
    poisoned_words = 0;
    for (int c = 0; c < 4; c++)
      poisoned_words += error_beats[c];
    note($sformatf("%0d poisoned words read back with rsp_error", poisoned_words));
    if (poisoned_words < 1024)
      fail("fewer poisoned words came back than were written");
    flip_stored_poison();

    // Double errors on Dirty data, written back again and read by a third port
    note("errors: double errors on Dirty answer data");
    line = TARGET0_LINES + 64'hA10;
    push_command(2, CMD_WRITE, line);
    wait_idle("double srsp setup");
    srsp_inject_count[2] = 4;
    srsp_inject_bits[2] = 2;
    lone_read(3, CMD_READ_UNIQUE, line);
    push_command(3, CMD_EVICT, line);
    wait_idle("double srsp write-back");
    lone_read(0, CMD_READ_SHARED, line);

    // Double errors from target 1, seen last by port 1
    note("errors: double errors on target 1 response beats");
    target_inject_count[1] = 4;
    target_inject_bits[1] = 2;
    lone_read(1, CMD_READ_SHARED, TARGET1_LINES + 64'hA11);
    wait_status_copy();
    expect_status(32'hF, 32'h2, "after double errors");
    apb_read(REG_UNCORR_COUNT, data);
    note($sformatf("UNCORR_COUNT %0d", data));
    if (data < 1024 + 8)
      fail("UNCORR_COUNT counts fewer events than double errors injected");
    apb_expect(REG_DATA_ERROR, 32'h101, "DATA_ERROR names port 1 last");
    if (!irq_fatal)
      fail("irq_fatal is low after uncorrectable errors");
    apb_write(REG_ERR_STATUS, 32'h2);
    apb_write(REG_UNCORR_COUNT, 0);
    wait_status_copy();
    expect_status(32'hF, 32'h0, "after clearing");
    apb_expect(REG_UNCORR_COUNT, 0, "UNCORR_COUNT after clearing");
    if (irq_fatal)
      fail("irq_fatal stays high after its status was cleared");

    // Tag entry with a single error on target 0
    note("errors: tag entry with one flipped bit on target 0");
    apb_write(REG_ERR_INJECT, 32'h1);
    wait_config("ERR_INJECT");
    lone_read(2, CMD_READ_SHARED, TARGET0_LINES + 64'hA20);
    apb_expect(REG_ERR_INJECT, 0, "ERR_INJECT after the entry was written");
    wait_status_copy();
    expect_status(32'hF, 32'h4, "after a corrected tag entry");
    apb_read(REG_CORR_COUNT, data);
    if (data != 1)
      fail($sformatf("CORR_COUNT reads %0d after one corrected tag entry", data));
    if (!irq_corrected)
      fail("irq_corrected is low after a corrected tag entry");
    apb_write(REG_ERR_STATUS, 32'h4);

    // Lose a read to a double error in its tag entry
    note("errors: tag entry with two flipped bits on target 1");
    apb_write(REG_ERR_INJECT, 32'h7);
    wait_config("ERR_INJECT");
    line = TARGET1_LINES + 64'hA21;
    expect_lost_line = line;
    push_command(0, CMD_READ_SHARED, line);
    wait_cycles(300);
    if (outstanding_total[0] != 1)
      fail("the read with a corrupted tag entry is not the one outstanding request");
    tag = target_last_read_tag[1];
    wait_status_copy();
    expect_status(32'hF, 32'h8, "after an uncorrectable tag entry");
    apb_expect(REG_TAG_ERROR, 32'h1_0100 | 32'(tag), "TAG_ERROR");
    apb_expect(REG_UNCORR_COUNT, 1, "UNCORR_COUNT after one uncorrectable tag entry");
    if (!irq_fatal)
      fail("irq_fatal is low after an uncorrectable tag entry");
    note("the read got no response, so the clk domain is reset");
    pulse_clk_reset(6);
    wait_config("after rst_n");
    expect_status(32'hF, 32'h8, "ERR_STATUS kept over rst_n");
    apb_expect(REG_TAG_ERROR, 32'h1_0100 | 32'(tag), "TAG_ERROR kept over rst_n");
    lone_read(0, CMD_READ_SHARED, TARGET1_LINES + 64'hA22);
    lone_read(1, CMD_READ_SHARED, TARGET0_LINES + 64'hA22);
    note("traffic runs again after the reset");
  endtask

  // ---------------------------------------------------------------------
  // wrr
  // ---------------------------------------------------------------------

  task automatic run_wrr();
    logic [31:0] weighted;
    logic [31:0] no_port3;
    longint start [4];
    longint total;
    real share;
    note("wrr: grant shares from the slot table under one request credit at target 1");
    target_latency = '{16, 2};
    weighted = 0;
    for (int k = 0; k < 16; k++)
      weighted[2*k +: 2] = (k < 13) ? 2'd0 : 2'(k - 12);
    set_slot_table(weighted);
    for (int c = 0; c < 4; c++) begin
      stream_next[c][1] = TARGET1_LINES + 64'h2_0000 + longint'(c) * 64'h1000;
      stream_mode[c] = 3;
    end
    wait_cycles(300);
    for (int c = 0; c < 4; c++)
      start[c] = responses_done[c];
    wait_cycles(3000);
    total = 0;
    for (int c = 0; c < 4; c++)
      total += responses_done[c] - start[c];
    for (int c = 0; c < 4; c++) begin
      share = real'(responses_done[c] - start[c]) / real'(total);
      note($sformatf("port %0d: %0d of %0d grants (%0.3f, table gives %0.3f)", c, responses_done[c] - start[c],
                     total, share, c == 0 ? 13.0 / 16.0 : 1.0 / 16.0));
      if (c == 0 && (share < 0.72 || share > 0.90))
        fail("wrr: port 0 share is far from 13 of 16 slots");
      if (c != 0 && (share < 0.03 || share > 0.10))
        fail($sformatf("wrr: port %0d share is far from 1 of 16 slots", c));
    end

    // A port with no slot is never granted
    no_port3 = 0;
    for (int k = 0; k < 16; k++)
      no_port3[2*k +: 2] = 2'(k % 3);
    set_slot_table(no_port3);
    wait_cycles(200);
    for (int c = 0; c < 4; c++)
      start[c] = responses_done[c];
    wait_cycles(1500);
    note($sformatf("without a slot, port 3 got %0d responses while ports 0 to 2 got %0d", responses_done[3] - start[3],
                   responses_done[0] + responses_done[1] + responses_done[2] - start[0] - start[1] - start[2]));
    if (responses_done[3] != start[3])
      fail("wrr: port 3 was granted with no slot in the table");
    stop_traffic();
    set_slot_table(SLOT_TABLE_RESET);
    wait_idle("wrr");
  endtask

  // ---------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    note($sformatf("test %s, clk period %0.2f ns", test_name, period_ns));
    configure_test();
    reset_both();
    wait_config("start");
    apb_expect(REG_ID, ID_VALUE, "ID");
    apb_expect(REG_SLOT_TABLE, SLOT_TABLE_RESET, "SLOT_TABLE reset value");
    apb_expect(REG_WIN_MASK, 32'hF000_0000, "WIN_MASK reset value");
    apb_expect(REG_WIN_MATCH, 32'h8000_0000, "WIN_MATCH reset value");
    note("configuration copied, traffic starts");
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "sweep": run_sweep();
      "random": run_random();
      "wb_order": run_wb_order();
      "drop": run_drop();
      "owned": run_owned();
      "credit": run_credit();
      "reset_clk": run_reset_clk();
      "reset_apb": run_reset_apb();
      "errors": run_errors();
      "wrr": run_wrr();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
