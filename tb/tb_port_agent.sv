// Port agent partition testbench
module tb_port_agent;
  import tb_fulvetta_pkg::*;

  localparam int SLOTS = RETURN_LINES + 2;
  localparam int REQUESTS = 2000;
  localparam int LINE_POOL = 64;

  real period_ns = 12.5;
  logic clk = 0;
  logic rst_n = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [3:0] scan_out;
  longint cycle_limit = 150000;
  int seed = 1;

  // Core side
  logic        core_req_valid = 0;
  logic        core_req_ready;
  logic [1:0]  core_req_opcode = '0;
  logic [31:0] core_req_addr = '0;
  logic [7:0]  core_req_id = '0;
  logic        core_wdat_valid = 0;
  logic        core_wdat_ready;
  logic [71:0] core_wdat_data = '0;
  logic        core_snp_valid;
  logic        core_snp_ready = 1;
  logic        core_snp_opcode;
  logic [26:0] core_snp_addr;
  logic        core_srsp_valid = 0;
  logic        core_srsp_ready;
  logic        core_rsp_valid;
  logic        core_rsp_ready = 0;
  logic [7:0]  core_rsp_id;
  logic        core_rsp_last;
  logic        core_rsp_shared;
  logic        core_rsp_dirty;
  logic        core_rsp_error;
  logic [71:0] core_rsp_data;

  // Crossbar side, partition to center
  logic        xbar_req_valid;
  logic [1:0]  xbar_req_opcode;
  logic [26:0] xbar_req_addr;
  logic [7:0]  xbar_req_id;
  logic [2:0]  xbar_req_slot;
  logic        xbar_srsp_valid;
  logic [1:0]  xbar_srsp_resp;
  logic [1:0]  xbar_srsp_port;
  logic [2:0]  xbar_srsp_slot;
  logic        xbar_snp_credit;
  logic        xbar_retire_valid;
  logic [2:0]  xbar_retire_slot;
  logic        xbar_wdat_valid;
  logic        xbar_wdat_to_port;
  logic [1:0]  xbar_wdat_dest;
  logic        xbar_wdat_lane;
  logic [2:0]  xbar_wdat_slot;
  logic [1:0]  xbar_wdat_beat;
  logic        xbar_wdat_cancel;
  logic [71:0] xbar_wdat_data;
  logic        xbar_err_corrected;
  logic        xbar_err_uncorrected;

  // Crossbar side, center to partition
  logic        xbar_grant = 0;
  logic        sans_valid [3] = '{0, 0, 0};
  logic [1:0]  sans_resp [3] = '{ANSWER_MISS, ANSWER_MISS, ANSWER_MISS};
  logic [2:0]  sans_slot [3] = '{0, 0, 0};
  logic        pull_valid [2] = '{0, 0};
  logic [2:0]  pull_slot [2] = '{0, 0};
  logic        xbar_wdat_credit = 0;
  logic        lane_valid [2] = '{0, 0};
  logic [1:0]  lane_kind [2] = '{0, 0};
  logic [2:0]  lane_slot [2] = '{0, 0};
  logic [1:0]  lane_beat [2] = '{0, 0};
  logic [71:0] lane_data [2] = '{'0, '0};

  port_agent dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .core_req_valid(core_req_valid),
    .core_req_ready(core_req_ready),
    .core_req_opcode(core_req_opcode),
    .core_req_addr(core_req_addr),
    .core_req_id(core_req_id),
    .core_wdat_valid(core_wdat_valid),
    .core_wdat_ready(core_wdat_ready),
    .core_wdat_data(core_wdat_data),
    .core_snp_valid(core_snp_valid),
    .core_snp_ready(core_snp_ready),
    .core_snp_opcode(core_snp_opcode),
    .core_snp_addr(core_snp_addr),
    .core_srsp_valid(core_srsp_valid),
    .core_srsp_ready(core_srsp_ready),
    .core_srsp_resp(2'd0),
    .core_srsp_wbuf(1'b0),
    .core_srsp_data(72'd0),
    .core_rsp_valid(core_rsp_valid),
    .core_rsp_ready(core_rsp_ready),
    .core_rsp_id(core_rsp_id),
    .core_rsp_last(core_rsp_last),
    .core_rsp_shared(core_rsp_shared),
    .core_rsp_dirty(core_rsp_dirty),
    .core_rsp_error(core_rsp_error),
    .core_rsp_data(core_rsp_data),
    .xbar_req_valid(xbar_req_valid),
    .xbar_req_opcode(xbar_req_opcode),
    .xbar_req_addr(xbar_req_addr),
    .xbar_req_id(xbar_req_id),
    .xbar_req_slot(xbar_req_slot),
    .xbar_srsp_valid(xbar_srsp_valid),
    .xbar_srsp_resp(xbar_srsp_resp),
    .xbar_srsp_port(xbar_srsp_port),
    .xbar_srsp_slot(xbar_srsp_slot),
    .xbar_snp_credit(xbar_snp_credit),
    .xbar_retire_valid(xbar_retire_valid),
    .xbar_retire_slot(xbar_retire_slot),
    .xbar_wdat_valid(xbar_wdat_valid),
    .xbar_wdat_to_port(xbar_wdat_to_port),
    .xbar_wdat_dest(xbar_wdat_dest),
    .xbar_wdat_lane(xbar_wdat_lane),
    .xbar_wdat_slot(xbar_wdat_slot),
    .xbar_wdat_beat(xbar_wdat_beat),
    .xbar_wdat_cancel(xbar_wdat_cancel),
    .xbar_wdat_data(xbar_wdat_data),
    .xbar_err_corrected(xbar_err_corrected),
    .xbar_err_uncorrected(xbar_err_uncorrected),
    .xbar_grant(xbar_grant),
    .xbar_snp_valid(1'b0),
    .xbar_snp_opcode(1'b0),
    .xbar_snp_addr(27'd0),
    .xbar_snp_port(2'd0),
    .xbar_snp_slot(3'd0),
    .xbar_snp_target(1'b0),
    .xbar_sans0_valid(sans_valid[0]),
    .xbar_sans0_resp(sans_resp[0]),
    .xbar_sans0_slot(sans_slot[0]),
    .xbar_sans1_valid(sans_valid[1]),
    .xbar_sans1_resp(sans_resp[1]),
    .xbar_sans1_slot(sans_slot[1]),
    .xbar_sans2_valid(sans_valid[2]),
    .xbar_sans2_resp(sans_resp[2]),
    .xbar_sans2_slot(sans_slot[2]),
    .xbar_pull0_valid(pull_valid[0]),
    .xbar_pull0_slot(pull_slot[0]),
    .xbar_pull1_valid(pull_valid[1]),
    .xbar_pull1_slot(pull_slot[1]),
    .xbar_wdat_credit(xbar_wdat_credit),
    .xbar_lane0_valid(lane_valid[0]),
    .xbar_lane0_kind(lane_kind[0]),
    .xbar_lane0_slot(lane_slot[0]),
    .xbar_lane0_beat(lane_beat[0]),
    .xbar_lane0_data(lane_data[0]),
    .xbar_lane1_valid(lane_valid[1]),
    .xbar_lane1_kind(lane_kind[1]),
    .xbar_lane1_slot(lane_slot[1]),
    .xbar_lane1_beat(lane_beat[1]),
    .xbar_lane1_data(lane_data[1])
  );

  // Requests the core has sent, by ID
  typedef struct {
    logic [1:0] opcode;
    longint line;
    bit sent;
    int slot;
    int target;
    int beats_written;
    int beats_taken;
    logic [71:0] data [4];
  } request_t;

  request_t requests [int];
  bit line_busy [LINE_POOL];
  int wdat_order [$];
  int slot_owner [SLOTS];
  bit slot_done [SLOTS];

  // Center-side traffic, each item due at a cycle
  typedef struct {
    longint due;
    logic [1:0] kind;
    int slot;
    int beat;
    logic [71:0] data;
  } beat_item_t;

  longint grant_due [$];
  int grant_slot [$];
  beat_item_t lane_queue [2][$];
  beat_item_t answer_queue [$];
  beat_item_t pull_queue [2][$];
  longint wdat_credit_due [$];

  int request_credits = 0;
  int data_credits = 0;
  int snoop_credits = 0;
  int issued = 0;
  int completed = 0;
  int retired = 0;
  int reads_sent = 0;
  int writebacks_sent = 0;
  int announce_grants = 2;
  int announce_data = 4;
  int rsp_current = -1;
  longint release_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > cycle_limit) begin
      print_state();
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
    end
  end

  // Print the pin traffic with +trace
  bit trace = 0;
  initial trace = $test$plusargs("trace");

  always @(posedge clk)
    if (trace && rst_n) begin
      if (core_req_valid && core_req_ready)
        note($sformatf("core req op %0d line %07h id %0d", core_req_opcode, core_req_addr[31:5], core_req_id));
      if (xbar_req_valid)
        note($sformatf("xbar req op %0d line %07h id %0d slot %0d", xbar_req_opcode, xbar_req_addr, xbar_req_id,
                       xbar_req_slot));
      if (xbar_grant)
        note("grant");
      for (int k = 0; k < 3; k++)
        if (sans_valid[k])
          note($sformatf("answer lane %0d slot %0d", k, sans_slot[k]));
      for (int t = 0; t < 2; t++)
        if (lane_valid[t])
          note($sformatf("lane %0d kind %0d slot %0d beat %0d", t, lane_kind[t], lane_slot[t], lane_beat[t]));
      if (core_rsp_valid)
        note($sformatf("core rsp id %0d last %0d ready %0d", core_rsp_id, core_rsp_last, core_rsp_ready));
      if (xbar_retire_valid)
        note($sformatf("retire slot %0d", xbar_retire_slot));
    end

  // Report progress every 2000 cycles
  always @(posedge clk)
    if (cycle % 2000 == 1999)
      note($sformatf("%0d issued, %0d at the center, %0d completed, %0d retired", issued, reads_sent + writebacks_sent,
                     completed, retired));

  // Keep scan_en and test_mode low in functional operation
  always @(scan_en or test_mode or posedge clk)
    if (scan_en !== 1'b0 || test_mode !== 1'b0)
      fail("scan_en or test_mode left 0 in a functional run");

  function automatic void print_state();
    foreach (requests[id])
      note($sformatf("ID %0d: opcode %0d line %07h sent %0d slot %0d target %0d, %0d beats written, %0d beats taken", id,
                     requests[id].opcode, requests[id].line[26:0], requests[id].sent, requests[id].slot,
                     requests[id].target, requests[id].beats_written, requests[id].beats_taken));
    note($sformatf("request credits %0d, data credits %0d, %0d grants due, lanes %0d %0d, pulls %0d %0d", request_credits,
                   data_credits, grant_due.size(), lane_queue[0].size(), lane_queue[1].size(), pull_queue[0].size(),
                   pull_queue[1].size()));
  endfunction

  function automatic int free_id();
    int id;
    do id = int'($urandom_range(255, 0)); while (requests.exists(id));
    return id;
  endfunction

  function automatic logic [71:0] read_beat(longint line, int id, int beat);
    return encode(make_word(line, beat, id, mix16(line, beat + 4)));
  endfunction

  // Core: present a new request when the last one was taken
  task automatic core_request();
    int id;
    int pick;
    request_t entry;
    if (core_req_valid || issued >= REQUESTS || $urandom_range(3, 0) == 0)
      return;
    pick = int'($urandom_range(LINE_POOL - 1, 0));
    if (line_busy[pick])
      return;
    id = free_id();
    entry.opcode = 2'($urandom_range(3, 0));
    entry.line = 64'h100_0000 + longint'(pick) * 64'h111;
    entry.sent = 0;
    entry.slot = -1;
    entry.target = int'($urandom_range(1, 0));
    entry.beats_written = 0;
    entry.beats_taken = 0;
    for (int b = 0; b < 4; b++)
      entry.data[b] = encode(make_word(entry.line, b, id + 256, mix16(entry.line, b)));
    requests[id] = entry;
    line_busy[pick] = 1;
    core_req_valid <= 1;
    core_req_opcode <= entry.opcode;
    core_req_addr <= {entry.line[26:0], 5'($urandom_range(31, 0))};
    core_req_id <= 8'(id);
    issued++;
  endtask

  // Center: check each request against what the core sent (partition
  // interface, xbar_req_*), then grant it after a random wait
  task automatic center_request();
    int id;
    int slot;
    logic [1:0] expected;
    id = int'(xbar_req_id);
    slot = int'(xbar_req_slot);
    if (request_credits == 0)
      fail("xbar_req_valid without a request credit");
    request_credits--;
    if (!requests.exists(id))
      fail($sformatf("xbar_req carries ID %0d, which no outstanding request has (line %07h, slot %0d)", id,
                     xbar_req_addr, slot));
    if (requests[id].sent)
      fail($sformatf("the request with ID %0d left on xbar_req a second time", id));
    expected = requests[id].opcode[1] ? OP_WRITEBACK : requests[id].opcode;
    if (xbar_req_opcode != expected || xbar_req_addr != requests[id].line[26:0])
      fail($sformatf("xbar_req ID %0d carries opcode %0d line %07h, the core sent opcode %0d line %07h", id,
                     xbar_req_opcode, xbar_req_addr, requests[id].opcode, requests[id].line[26:0]));
    if (expected == OP_WRITEBACK && (slot < RETURN_LINES || slot >= SLOTS))
      fail($sformatf("WriteBack ID %0d left in slot %0d, not a WriteBack slot", id, slot));
    if (expected != OP_WRITEBACK && slot >= RETURN_LINES)
      fail($sformatf("read ID %0d left in slot %0d, not a read slot", id, slot));
    if (expected == OP_WRITEBACK && requests[id].beats_written < 4)
      fail($sformatf("WriteBack ID %0d left before its fourth beat was taken", id));
    if (slot_owner[slot] >= 0)
      fail($sformatf("slot %0d reused by ID %0d before its retire (held by ID %0d)", slot, id, slot_owner[slot]));
    requests[id].sent = 1;
    requests[id].slot = slot;
    slot_owner[slot] = id;
    slot_done[slot] = 0;
    grant_due.push_back(cycle + longint'($urandom_range(6, 1)));
    grant_slot.push_back(slot);
    if (expected == OP_WRITEBACK)
      writebacks_sent++;
    else
      reads_sent++;
  endtask

  // Center: answers, read beats and pulls follow the grant, as a snoop and
  // a target request do
  task automatic center_follow_grant(int slot);
    int id;
    id = slot_owner[slot];
    if (requests[id].opcode[1]) begin
      pull_queue[requests[id].target].push_back('{cycle + longint'($urandom_range(12, 2)), 2'd0, slot, 0, '0});
    end else begin
      for (int k = 0; k < 3; k++)
        answer_queue.push_back('{cycle + longint'($urandom_range(10, 4)), ANSWER_MISS, slot, k, '0});
      for (int b = 0; b < 4; b++)
        lane_queue[requests[id].target].push_back('{cycle + longint'($urandom_range(16, 6)), 2'd0, slot, b,
                                                   read_beat(requests[id].line, id, b)});
    end
  endtask

  // Center: take the outbound lane's write beats
  task automatic center_write_beat();
    int id;
    int slot;
    slot = int'(xbar_wdat_slot);
    if (data_credits == 0)
      fail("xbar_wdat_valid without a data credit");
    data_credits--;
    wdat_credit_due.push_back(cycle + longint'($urandom_range(5, 1)));
    if (xbar_wdat_to_port || xbar_wdat_cancel)
      fail("a Dirty or cancel beat left with no snoop in the run");
    id = slot < SLOTS ? slot_owner[slot] : -1;
    if (id < 0)
      fail($sformatf("write beat for slot %0d, which holds no WriteBack", slot));
    if (int'(xbar_wdat_dest[0]) != requests[id].target)
      fail($sformatf("write beat of slot %0d sent to target %0d, pulled by target %0d", slot, xbar_wdat_dest[0],
                     requests[id].target));
    if (int'(xbar_wdat_beat) != requests[id].beats_taken || xbar_wdat_data != requests[id].data[xbar_wdat_beat])
      fail($sformatf("write beat %0d of slot %0d is not beat %0d of its line", xbar_wdat_beat, slot,
                     requests[id].beats_taken));
    requests[id].beats_taken++;
    if (requests[id].beats_taken == 4)
      lane_queue[requests[id].target].push_back('{cycle + longint'($urandom_range(8, 2)), 2'd2, slot, 0, '0});
  endtask

  // Core: check a response beat
  task automatic core_response();
    int id;
    id = int'(core_rsp_id);
    if (!requests.exists(id) || !requests[id].sent)
      fail($sformatf("core_rsp carries ID %0d, which has no request at the center", id));
    if (rsp_current >= 0 && rsp_current != id)
      fail($sformatf("response of ID %0d started inside the response of ID %0d", id, rsp_current));
    if (core_rsp_error || core_rsp_shared || core_rsp_dirty)
      fail($sformatf("response of ID %0d has error, shared or dirty set with all answers Miss", id));
    if (requests[id].opcode[1]) begin
      if (!core_rsp_last || core_rsp_data != '0)
        fail($sformatf("WriteBack completion of ID %0d is not one zero beat", id));
      finish_request(id);
    end else begin
      if (core_rsp_data != read_beat(requests[id].line, id, requests[id].beats_taken))
        fail($sformatf("beat %0d of read ID %0d has the wrong data", requests[id].beats_taken, id));
      if (core_rsp_last != (requests[id].beats_taken == 3))
        fail($sformatf("rsp_last of read ID %0d is wrong on beat %0d", id, requests[id].beats_taken));
      requests[id].beats_taken++;
      rsp_current = id;
      if (core_rsp_last)
        finish_request(id);
    end
  endtask

  function automatic void finish_request(int id);
    int pick;
    pick = int'((requests[id].line - 64'h100_0000) / 64'h111);
    line_busy[pick] = 0;
    slot_done[requests[id].slot] = 1;
    requests.delete(id);
    rsp_current = -1;
    completed++;
  endfunction

  // Center: a retire frees a finished slot
  task automatic center_retire();
    int slot;
    slot = int'(xbar_retire_slot);
    if (slot >= SLOTS || slot_owner[slot] < 0)
      fail($sformatf("retire of slot %0d, which the center does not hold", slot));
    if (!slot_done[slot])
      fail($sformatf("slot %0d retired before its response was taken", slot));
    slot_owner[slot] = -1;
    retired++;
  endtask

  // Drive the center's pulses and lanes for the next cycle
  task automatic center_drive();
    bit grant;
    grant = 0;
    if (announce_grants > 0 && cycle - release_cycle >= 10) begin
      announce_grants--;
      grant = 1;
    end else if (grant_due.size() > 0 && grant_due[0] <= cycle) begin
      void'(grant_due.pop_front());
      center_follow_grant(grant_slot.pop_front());
      grant = 1;
    end
    xbar_grant <= grant;
    if (grant)
      request_credits++;

    xbar_wdat_credit <= 0;
    if (announce_data > 0 && cycle - release_cycle >= 10) begin
      announce_data--;
      xbar_wdat_credit <= 1;
      data_credits++;
    end else if (wdat_credit_due.size() > 0 && wdat_credit_due[0] <= cycle) begin
      void'(wdat_credit_due.pop_front());
      xbar_wdat_credit <= 1;
      data_credits++;
    end

    // Send the oldest due answer of each lane, in order within the lane
    for (int k = 0; k < 3; k++) begin
      sans_valid[k] <= 0;
      for (int n = 0; n < answer_queue.size(); n++) begin
        if (answer_queue[n].beat == k) begin
          if (answer_queue[n].due <= cycle) begin
            sans_valid[k] <= 1;
            sans_resp[k] <= answer_queue[n].kind;
            sans_slot[k] <= 3'(answer_queue[n].slot);
            answer_queue.delete(n);
          end
          break;
        end
      end
    end

    for (int t = 0; t < 2; t++) begin
      pull_valid[t] <= 0;
      if (pull_queue[t].size() > 0 && pull_queue[t][0].due <= cycle) begin
        pull_valid[t] <= 1;
        pull_slot[t] <= 3'(pull_queue[t][0].slot);
        void'(pull_queue[t].pop_front());
      end
      lane_valid[t] <= 0;
      if (lane_queue[t].size() > 0 && lane_queue[t][0].due <= cycle) begin
        lane_valid[t] <= 1;
        lane_kind[t] <= lane_queue[t][0].kind;
        lane_slot[t] <= 3'(lane_queue[t][0].slot);
        lane_beat[t] <= 2'(lane_queue[t][0].beat);
        lane_data[t] <= lane_queue[t][0].data;
        void'(lane_queue[t].pop_front());
      end
    end
  endtask

  // Core: send each WriteBack's beats after its request, with gaps
  task automatic core_write_data();
    int id;
    if (core_wdat_valid && core_wdat_ready) begin
      id = wdat_order[0];
      requests[id].beats_written++;
      if (requests[id].beats_written == 4)
        void'(wdat_order.pop_front());
    end
    core_wdat_valid <= 0;
    if (wdat_order.size() > 0 && $urandom_range(2, 0) != 0) begin
      id = wdat_order[0];
      core_wdat_valid <= 1;
      core_wdat_data <= requests[id].data[requests[id].beats_written];
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (core_req_valid && core_req_ready) begin
        if (core_req_opcode[1])
          wdat_order.push_back(int'(core_req_id));
        core_req_valid <= 0;
      end
      if (xbar_retire_valid)
        center_retire();
      if (xbar_req_valid)
        center_request();
      if (xbar_wdat_valid)
        center_write_beat();
      if (core_rsp_valid && core_rsp_ready)
        core_response();
      if (xbar_snp_credit)
        snoop_credits++;
      if (snoop_credits > 8)
        fail("more than 8 snoop credits announced");
      if (core_snp_valid || xbar_srsp_valid)
        fail("a snoop or snoop answer appeared with no snoop sent");
      if (xbar_err_corrected || xbar_err_uncorrected)
        fail("an error pulse left the agent with every beat clean");
      core_write_data();
      core_request();
      core_rsp_ready <= $urandom_range(4, 0) != 0;
      center_drive();
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    repeat (seed * 7) void'($urandom());
    for (int s = 0; s < SLOTS; s++)
      slot_owner[s] = -1;
    note($sformatf("port agent alone, seed %0d, %0d requests", seed, REQUESTS));
    repeat (4) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1;
    release_cycle = cycle;
    note("rst_n released");
    wait (completed == REQUESTS);
    repeat (100) @(posedge clk);
    note($sformatf("%0d reads and %0d WriteBacks checked at xbar_req, %0d responses, %0d retires, %0d snoop credits",
                   reads_sent, writebacks_sent, completed, retired, snoop_credits));
    if (retired != REQUESTS)
      fail($sformatf("%0d retires for %0d requests", retired, REQUESTS));
    if (snoop_credits != 8)
      fail($sformatf("%0d snoop credits announced, not 8", snoop_credits));
    if (request_credits != 2)
      fail($sformatf("%0d request credits held at the end, not 2", request_credits));
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
