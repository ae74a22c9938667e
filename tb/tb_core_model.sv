// Core model
module tb_core_model
  import tb_fulvetta_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        req_valid,
  input  logic        req_ready,
  output logic [1:0]  req_opcode,
  output logic [31:0] req_addr,
  output logic [7:0]  req_id,
  output logic        wdat_valid,
  input  logic        wdat_ready,
  output logic [71:0] wdat_data,
  input  logic        snp_valid,
  output logic        snp_ready,
  input  logic        snp_opcode,
  input  logic [26:0] snp_addr,
  output logic        srsp_valid,
  input  logic        srsp_ready,
  output logic [1:0]  srsp_resp,
  output logic        srsp_wbuf,
  output logic [71:0] srsp_data,
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [7:0]  rsp_id,
  input  logic        rsp_last,
  input  logic        rsp_shared,
  input  logic        rsp_dirty,
  input  logic        rsp_error,
  input  logic [71:0] rsp_data
);

  typedef struct {
    line_state_t state;
    logic [287:0] data;
  } cache_line_t;

  typedef struct {
    longint line;
    logic [287:0] data;
    bit taken;
    bit requested;
    bit beats_sent;
    longint ready_cycle;
  } wbuf_entry_t;

  typedef struct {
    logic [1:0] opcode;
    longint line;
    logic [7:0] id;
  } request_t;

  typedef struct {
    logic [1:0] opcode;
    longint line;
    bit write_after;
    bit stream;
    bit taken;
    bit first_seen;
    int beats;
    logic [287:0] data;
    logic [3:0] errors;
    bit shared;
    bit dirty;
  } outstanding_t;

  typedef struct {
    longint line;
    logic [287:0] data;
  } writeback_t;

  typedef struct {
    bit unique_snoop;
    longint line;
    longint due_cycle;
  } snoop_t;

  cache_line_t cache [longint];
  wbuf_entry_t wbuf [$];
  outstanding_t outstanding [int];
  bit line_busy [longint];
  request_t request_queue [$];
  writeback_t wdat_queue [$];
  snoop_t snoop_queue [$];

  bit req_active = 0;
  request_t req_current;
  bit wdat_active = 0;
  int wdat_beat = 0;
  logic [71:0] wdat_beat_value;
  bit snp_ready_now = 0;
  bit rsp_ready_now = 0;
  bit snp_valid_seen = 0;
  bit answer_active = 0;
  int answer_beat = 0;
  int answer_beats = 0;
  logic [1:0] answer_resp;
  bit answer_wbuf = 0;
  logic [287:0] answer_data;
  bit answer_present = 0;
  int response_id = 0;
  int next_id = 0;
  int stream_target = 0;
  int snoop_serial = 0;

  // An eviction that waits for a SnoopUnique before its WriteBack is sent
  localparam longint WAIT_FOR_SNOOP = 64'h7FFF_FFFF_FFFF_FFFF;

  // Helpers
  function automatic bit percent(int value);
    return int'($urandom_range(99, 0)) < value;
  endfunction

  function automatic line_state_t state_of(longint line);
    if (cache.exists(line))
      return cache[line].state;
    return STATE_I;
  endfunction

  function automatic void set_line(longint line, line_state_t state, logic [287:0] data, bit track);
    if (state == STATE_I)
      cache.delete(line);
    else begin
      cache[line].state = state;
      cache[line].data = data;
    end
    if (track)
      mirror_set(line, INDEX, state);
  endfunction

  function automatic bit busy(longint line);
    return line_busy.exists(line) && line_busy[line];
  endfunction

  function automatic int allocate_id();
    while (outstanding.exists(next_id))
      next_id = (next_id + 1) % 256;
    return next_id;
  endfunction

  function automatic int wbuf_find(longint line);
    foreach (wbuf[k])
      if (wbuf[k].line == line)
        return k;
    return -1;
  endfunction

  // Issue a read for a line
  function automatic void issue_read(longint line, logic [1:0] opcode, bit write_after, bit stream);
    request_t request;
    outstanding_t entry;
    int id;
    id = allocate_id();
    entry.opcode = opcode;
    entry.line = line;
    entry.write_after = write_after;
    entry.stream = stream;
    entry.taken = 0;
    entry.first_seen = 0;
    entry.beats = 0;
    entry.data = '0;
    entry.errors = '0;
    entry.shared = 0;
    entry.dirty = 0;
    outstanding[id] = entry;
    line_busy[line] = 1;
    request.opcode = opcode;
    request.line = line;
    request.id = 8'(id);
    request_queue.push_back(request);
    next_id = (id + 1) % 256;
  endfunction

  // Write a new value into a line held M or E
  function automatic void write_line(longint line);
    logic [287:0] value;
    value = golden_new_version(line);
    set_line(line, STATE_M, value, 1);
    check_line_invariant(line);
  endfunction

  // Move a dirty line into the write-back buffer
  function automatic void evict_line(longint line);
    wbuf_entry_t entry;
    line_state_t state;
    state = state_of(line);
    if (state == STATE_M || state == STATE_O) begin
      entry.line = line;
      entry.data = cache[line].data;
      entry.taken = 0;
      entry.requested = 0;
      entry.beats_sent = 0;
      entry.ready_cycle = cycle + longint'($urandom_range(writeback_delay_max[INDEX], 0));
      if (writeback_wait_snoop[INDEX])
        entry.ready_cycle = WAIT_FOR_SNOOP;
      wbuf.push_back(entry);
      line_busy[line] = 1;
      mirror_set_wbuf(line, INDEX, 1);
    end
    set_line(line, STATE_I, '0, 1);
  endfunction

  // Answer state for one snoop
  function automatic void start_answer(snoop_t snoop);
    int slot;
    line_state_t state;
    answer_wbuf = 0;
    answer_data = '0;
    slot = wbuf_find(snoop.line);
    state = state_of(snoop.line);
    if (slot >= 0 && !wbuf[slot].taken) begin
      answer_resp = ANSWER_DIRTY | 2'($urandom_range(1, 0));
      answer_data = wbuf[slot].data;
      if (wbuf[slot].beats_sent)
        answers_after_beats++;
      if (snoop.unique_snoop) begin
        answer_wbuf = 1;
        wbuf[slot].taken = 1;
        mirror_set_wbuf(snoop.line, INDEX, 0);
        if (wbuf[slot].requested)
          writeback_state[snoop.line * 4 + INDEX] = 2;
      end
    end else if (state == STATE_M || state == STATE_O) begin
      answer_resp = ANSWER_DIRTY | 2'($urandom_range(1, 0));
      answer_data = cache[snoop.line].data;
      set_line(snoop.line, snoop.unique_snoop ? STATE_I : STATE_O, answer_data, 1);
    end else if (state == STATE_E || state == STATE_S) begin
      answer_resp = ANSWER_SHARED;
      set_line(snoop.line, snoop.unique_snoop ? STATE_I : STATE_S, cache[snoop.line].data, 1);
    end else begin
      answer_resp = ANSWER_MISS;
    end
    if (answer_wbuf)
      answers_wbuf++;
    else if (answer_resp[1])
      answers_dirty++;
    else if (answer_resp == ANSWER_SHARED)
      answers_shared++;
    else
      answers_miss++;
    answer_beats = answer_resp[1] ? 4 : 1;
    answer_beat = 0;
    answer_active = 1;
    answer_present = 0;

    // Corrupt Dirty data on command
    if (answer_resp[1] && srsp_inject_count[INDEX] > 0
        && (srsp_inject_bits[INDEX] == 1 || snoop.unique_snoop)) begin
      for (int b = 0; b < 4; b++) begin
        if (srsp_inject_count[INDEX] > 0) begin
          answer_data[72*b +: 72] = flip_at(answer_data[72*b +: 72], srsp_inject_bits[INDEX],
                                            srsp_inject_position[INDEX]);
          if (srsp_inject_position[INDEX] >= 0)
            srsp_inject_position[INDEX] = (srsp_inject_position[INDEX] + 1) % 72;
          if (srsp_inject_bits[INDEX] > 1)
            golden_set_beat(snoop.line, b, agent_output(answer_data[72*b +: 72]));
          srsp_inject_count[INDEX]--;
        end
      end
    end
  endfunction

  // Check that other cores gave the line up as the response says
  function automatic void check_others(longint line, bit unique_read, bit shared);
    line_state_t state;
    for (int c = 0; c < 4; c++) begin
      if (c == INDEX)
        continue;
      state = mirror_get(line, c);
      if (unique_read && (state != STATE_I || mirror_wbuf_get(line, c)))
        fail($sformatf("core %0d ReadUnique %s done while core %0d still holds it", INDEX,
                       line_text(line), c));
      if (!unique_read && (state == STATE_M || state == STATE_E))
        fail($sformatf("core %0d ReadShared %s done while core %0d holds it exclusive", INDEX,
                       line_text(line), c));
      if (!unique_read && !shared && (state != STATE_I || mirror_wbuf_get(line, c)))
        fail($sformatf("core %0d ReadShared %s answered unshared while core %0d holds it", INDEX,
                       line_text(line), c));
    end
  endfunction

  // Finish a read when its last beat is in
  function automatic void finish_read(int id);
    outstanding_t entry;
    logic [287:0] expected;
    logic [287:0] keep;
    line_state_t held_state;
    line_state_t new_state;
    longint line;
    entry = outstanding[id];
    line = entry.line;
    held_state = state_of(line);
    check_snoop_set(INDEX, line, entry.opcode);
    if (entry.opcode == OP_READ_SHARED && entry.dirty)
      fail($sformatf("core %0d ReadShared %s has rsp_dirty", INDEX, line_text(line)));
    if (entry.opcode == OP_READ_UNIQUE && entry.shared)
      fail($sformatf("core %0d ReadUnique %s has rsp_shared", INDEX, line_text(line)));

    // Keep an O copy, whose response must equal memory
    keep = entry.data;
    if (entry.opcode == OP_READ_UNIQUE && !entry.dirty && held_state == STATE_O) begin
      expected = memory_read(line);
      if (entry.data != expected)
        fail($sformatf("core %0d ReadUnique from O %s: response is not memory's copy", INDEX,
                       line_text(line)));
      keep = cache[line].data;
      expected = keep;
      if (keep != golden_latest(line))
        fail($sformatf("core %0d holds %s in O with data that is not the latest", INDEX,
                       line_text(line)));
    end else begin
      expected = golden_latest(line);
      for (int b = 0; b < 4; b++) begin
        if (target_flipped.exists(line * 4 + b) && !entry.dirty) begin
          expected[72*b +: 72] = agent_output(target_flipped[line * 4 + b]);
          target_flipped.delete(line * 4 + b);
        end
      end

      // Take a stored beat with one more flip as read, but count its flag
      for (int b = 0; b < 4; b++) begin
        if (memory_flipped.exists(line * 4 + b) && !entry.dirty) begin
          logic [71:0] stored;
          logic [71:0] ignored;
          stored = memory_flipped[line * 4 + b];
          memory_flipped_read++;
          if (entry.errors[b])
            memory_flipped_flagged++;
          if (decode(stored, ignored) == CODE_UNCORRECTABLE) begin
            if (!entry.errors[b])
              fail($sformatf("core %0d %s beat %0d: a poisoned beat with one more flip came back without rsp_error",
                             INDEX, line_text(line), b));
            expected[72*b +: 72] = agent_output(stored);
          end else begin
            expected[72*b +: 72] = entry.data[72*b +: 72];
          end
          memory_flipped.delete(line * 4 + b);
        end
      end
      if (entry.data != expected) begin
        for (int b = 0; b < 4; b++)
          if (entry.data[72*b +: 72] != expected[72*b +: 72])
            note($sformatf("core %0d beat %0d got %018h expected %018h", INDEX, b,
                           entry.data[72*b +: 72], expected[72*b +: 72]));
        fail($sformatf("core %0d %s %s id %0d: data is not the latest value", INDEX,
                       entry.opcode == OP_READ_SHARED ? "ReadShared" : "ReadUnique", line_text(line),
                       id));
      end
    end

    // Check the error flags against the data
    for (int b = 0; b < 4; b++)
      if (entry.errors[b] != is_poisoned(expected[72*b +: 72]))
        fail($sformatf("core %0d %s beat %0d: rsp_error %0b for a %s beat", INDEX, line_text(line), b,
                       entry.errors[b], is_poisoned(expected[72*b +: 72]) ? "poisoned" : "clean"));

    // Install the line
    if (entry.opcode == OP_READ_UNIQUE && held_state == STATE_O && !entry.dirty)
      owned_upgrades++;
    if (entry.opcode == OP_READ_UNIQUE && entry.dirty)
      dirty_uniques++;
    if (entry.opcode == OP_READ_SHARED && entry.shared)
      shared_reads++;
    if (entry.opcode == OP_READ_SHARED)
      new_state = entry.shared ? STATE_S : STATE_E;
    else
      new_state = (entry.dirty || held_state == STATE_O) ? STATE_M : STATE_E;
    outstanding.delete(id);
    line_busy[line] = 0;
    if (entry.stream) begin
      set_line(line, STATE_I, '0, 0);
    end else begin
      set_line(line, new_state, keep, 1);
      check_others(line, entry.opcode == OP_READ_UNIQUE, entry.shared);
      check_line_invariant(line);
      if (entry.write_after)
        write_line(line);
    end
  endfunction

  // Take one response beat
  function automatic void take_response_beat();
    outstanding_t entry;
    logic [71:0] corrected;
    code_outcome_t outcome;
    int id;
    id = int'(rsp_id);
    if (response_id >= 0 && response_id != id)
      fail($sformatf("core %0d response id %0d interleaves response id %0d", INDEX, id, response_id));
    if (!outstanding.exists(id) || !outstanding[id].taken)
      fail($sformatf("core %0d response with id %0d that is not outstanding", INDEX, id));
    entry = outstanding[id];
    beats_taken[INDEX]++;
    last_progress_cycle = cycle;

    // WriteBack completion
    if (entry.opcode == OP_WRITEBACK) begin
      if (!rsp_last || rsp_data != '0 || rsp_shared || rsp_dirty || rsp_error)
        fail($sformatf("core %0d WriteBack %s completion is not one clean zero beat", INDEX,
                       line_text(entry.line)));
      foreach (wbuf[k])
        if (wbuf[k].line == entry.line) begin
          if (wbuf[k].taken)
            dropped_writebacks++;
          writeback_state.delete(entry.line * 4 + INDEX);
          mirror_set_wbuf(entry.line, INDEX, 0);
          wbuf.delete(k);
          break;
        end
      outstanding.delete(id);
      line_busy[entry.line] = 0;
      responses_done[INDEX]++;
      response_id = -1;
      return;
    end

    // Read beat
    if (entry.line == expect_lost_line)
      fail($sformatf("core %0d got a response for %s whose tag entry was uncorrectable", INDEX,
                     line_text(entry.line)));
    if (entry.beats > 0 && (rsp_shared != entry.shared || rsp_dirty != entry.dirty))
      fail($sformatf("core %0d response flags change within id %0d", INDEX, id));
    outcome = decode(rsp_data, corrected);
    if (rsp_error && outcome != CODE_UNCORRECTABLE)
      fail($sformatf("core %0d rsp_error on a beat that decodes %s", INDEX, outcome.name()));
    if (!rsp_error && outcome != CODE_CLEAN)
      fail($sformatf("core %0d beat without rsp_error decodes %s", INDEX, outcome.name()));
    if (rsp_error)
      error_beats[INDEX]++;
    entry.data[72*entry.beats +: 72] = rsp_data;
    entry.errors[entry.beats] = rsp_error;
    entry.shared = rsp_shared;
    entry.dirty = rsp_dirty;
    entry.beats++;
    if (rsp_last != (entry.beats == 4))
      fail($sformatf("core %0d rsp_last %0b on beat %0d of id %0d", INDEX, rsp_last, entry.beats, id));
    outstanding[id] = entry;
    response_id = rsp_last ? -1 : id;
    if (rsp_last) begin
      responses_done[INDEX]++;
      finish_read(id);
    end
  endfunction

  // Pick random work on the shared lines
  function automatic void random_step();
    longint line;
    line_state_t state;
    int choice;
    if (random_lines.size() == 0 || request_queue.size() > 1 || !percent(random_rate_percent[INDEX]))
      return;
    line = random_lines[$urandom_range(random_lines.size() - 1, 0)];
    if (busy(line))
      return;
    state = state_of(line);
    choice = int'($urandom_range(99, 0));
    if (choice < 25) begin
      if (state == STATE_I)
        issue_read(line, OP_READ_SHARED, 0, 0);
    end else if (choice < 40) begin
      if (state != STATE_M && state != STATE_E)
        issue_read(line, OP_READ_UNIQUE, 0, 0);
    end else if (choice < 70) begin
      if (state == STATE_M || state == STATE_E)
        write_line(line);
      else
        issue_read(line, OP_READ_UNIQUE, 1, 0);
    end else begin
      if (state == STATE_I)
        return;
      if ((state == STATE_M || state == STATE_O) && wbuf.size() >= WBUF_LINES)
        return;
      evict_line(line);
    end
  endfunction

  // Run the head of the command queue when its line allows
  function automatic void command_step();
    command_t command;
    line_state_t state;
    if (commands[INDEX].size() == 0)
      return;
    command = commands[INDEX][0];
    if (command.kind == CMD_FLUSH) begin
      void'(commands[INDEX].pop_front());
      foreach (cache[line])
        push_command(INDEX, CMD_EVICT, line);
      return;
    end
    if (busy(command.line))
      return;
    state = state_of(command.line);
    case (command.kind)
      CMD_READ_SHARED: begin
        if (state == STATE_I)
          issue_read(command.line, OP_READ_SHARED, 0, 0);
      end
      CMD_READ_UNIQUE: begin
        if (state != STATE_M && state != STATE_E)
          issue_read(command.line, OP_READ_UNIQUE, 0, 0);
      end
      CMD_WRITE: begin
        if (state == STATE_M || state == STATE_E)
          write_line(command.line);
        else
          issue_read(command.line, OP_READ_UNIQUE, 1, 0);
      end
      CMD_EVICT: begin
        if ((state == STATE_M || state == STATE_O) && wbuf.size() >= WBUF_LINES)
          return;
        evict_line(command.line);
      end
      default: ;
    endcase
    void'(commands[INDEX].pop_front());
  endfunction

  // Keep a stream of reads going
  function automatic void stream_step();
    longint line;
    if (stream_mode[INDEX] == 0 || request_queue.size() > 0)
      return;
    if (outstanding.size() >= stream_limit[INDEX])
      return;
    if (stream_mode[INDEX] == 2)
      stream_target = 0;
    else if (stream_mode[INDEX] == 3)
      stream_target = 1;
    line = stream_next[INDEX][stream_target];
    stream_next[INDEX][stream_target]++;
    issue_read(line, OP_READ_SHARED, 0, 1);
    stream_target = 1 - stream_target;
  endfunction

  // Hand WriteBacks whose delay is over to the request channel
  function automatic void writeback_step();
    request_t request;
    outstanding_t entry;
    int id;
    if (hold_writebacks[INDEX])
      return;
    foreach (wbuf[k]) begin
      if (wbuf[k].requested || cycle < wbuf[k].ready_cycle)
        continue;
      id = allocate_id();
      entry.opcode = OP_WRITEBACK;
      entry.line = wbuf[k].line;
      entry.write_after = 0;
      entry.stream = 0;
      entry.taken = 0;
      entry.first_seen = 0;
      entry.beats = 0;
      entry.data = wbuf[k].data;
      entry.errors = '0;
      entry.shared = 0;
      entry.dirty = 0;
      outstanding[id] = entry;
      request.opcode = OP_WRITEBACK | 2'($urandom_range(1, 0));
      request.line = wbuf[k].line;
      request.id = 8'(id);
      request_queue.push_back(request);
      wbuf[k].requested = 1;
      writeback_state[wbuf[k].line * 4 + INDEX] = wbuf[k].taken ? 2 : 1;
      next_id = (id + 1) % 256;
      return;
    end
  endfunction

  function automatic void clear_all();
    if (outstanding.size() > 0)
      lost_requests[INDEX] += outstanding.size();
    if (!keep_lines_over_reset[INDEX])
      cache.delete();
    wbuf.delete();
    outstanding.delete();
    line_busy.delete();
    request_queue.delete();
    wdat_queue.delete();
    snoop_queue.delete();
    req_active = 0;
    wdat_active = 0;
    wdat_beat = 0;
    answer_active = 0;
    answer_present = 0;
    snp_valid_seen = 0;
    response_id = -1;
    snp_ready_now = 0;
    rsp_ready_now = 0;
    snoop_serial = 0;
  endfunction

  initial begin
    clear_all();
    next_id = 0;
    stream_target = INDEX % 2;
    req_valid = 0;
    req_opcode = '0;
    req_addr = '0;
    req_id = '0;
    wdat_valid = 0;
    wdat_data = '0;
    snp_ready = 0;
    srsp_valid = 0;
    srsp_resp = '0;
    srsp_wbuf = 0;
    srsp_data = '0;
    rsp_ready = 0;
  end

  always @(posedge clk) begin
    bit req_fire;
    bit wdat_fire;
    bit snp_fire;
    bit srsp_fire;
    bit rsp_fire;
    snoop_t snoop;
    writeback_t writeback;
    longint line;
    int reads;

    if (!rst_n) begin
      clear_all();

      // Publish kept lines at every reset edge, because the bench takes
      // memory as the latest copy at the first one
      if (keep_lines_over_reset[INDEX])
        foreach (cache[kept]) begin
          if (cache[kept].state == STATE_M || cache[kept].state == STATE_O)
            latest_value[kept] = cache[kept].data;
          mirror_set(kept, INDEX, cache[kept].state);
        end
      req_valid <= 0;
      wdat_valid <= 0;
      snp_ready <= 0;
      srsp_valid <= 0;
      rsp_ready <= 0;
    end else begin
      req_fire = req_active && req_ready;
      wdat_fire = wdat_active && wdat_ready;
      snp_fire = snp_valid && snp_ready_now;
      srsp_fire = answer_present && srsp_ready;
      rsp_fire = rsp_valid && rsp_ready_now;

      // Measure return latency on the first valid beat
      if (rsp_valid && outstanding.exists(int'(rsp_id))) begin
        if (!outstanding[int'(rsp_id)].first_seen && outstanding[int'(rsp_id)].opcode != OP_WRITEBACK) begin
          outstanding[int'(rsp_id)].first_seen = 1;
          line = outstanding[int'(rsp_id)].line;
          if (measure_latency && first_beat_cycle.exists(line)) begin
            record_return_latency(int'(cycle - first_beat_cycle[line]));
            first_beat_cycle.delete(line);
          end
        end
      end

      // Take response beats
      if (rsp_fire)
        take_response_beat();

      // Request taken
      if (req_fire) begin
        if (outstanding.exists(int'(req_current.id))) begin
          outstanding[int'(req_current.id)].taken = 1;
          if (req_current.opcode[1]) begin
            writeback.line = req_current.line;
            writeback.data = outstanding[int'(req_current.id)].data;
            wdat_queue.push_back(writeback);
          end
          else begin
            pending_read[req_current.line * 4 + INDEX] = req_current.opcode;
            if (measure_latency)
              request_take_cycle[req_current.line] = cycle;
          end
        end
        req_active = 0;
      end

      // Write beat taken
      if (wdat_fire) begin
        wdat_beat++;
        wdat_active = 0;
        if (wdat_beat == 4) begin
          wdat_beat = 0;
          if (wdat_lines_allowed[INDEX] > 0)
            wdat_lines_allowed[INDEX]--;
          writeback = wdat_queue.pop_front();
          foreach (wbuf[k])
            if (wbuf[k].line == writeback.line)
              wbuf[k].beats_sent = 1;
        end
      end

      // Snoop latency and snoop taken
      if (snp_valid && !snp_valid_seen) begin
        snp_valid_seen = 1;
        line = longint'(snp_addr);
        if (measure_latency && request_take_cycle.exists(line))
          record_snoop_latency(int'(cycle - request_take_cycle[line]));
      end
      if (snp_fire) begin
        snp_valid_seen = 0;
        snoop.unique_snoop = snp_opcode;
        snoop.line = longint'(snp_addr);
        snoop.due_cycle = cycle - 1 + (answer_time_random[INDEX]
                                       ? longint'($urandom_range(answer_time[INDEX], 1))
                                       : longint'(answer_time[INDEX]));
        if (response_id >= 0 && outstanding.exists(response_id))
          if (outstanding[response_id].line == snoop.line)
            fail($sformatf("core %0d snooped for %s in the middle of its own response", INDEX,
                           line_text(snoop.line)));
        check_snoop(INDEX, snoop.line, snoop.unique_snoop);

        // Time a held WriteBack against the first beat of this answer
        if (snoop.unique_snoop)
          foreach (wbuf[k])
            if (wbuf[k].line == snoop.line && wbuf[k].ready_cycle == WAIT_FOR_SNOOP)
              wbuf[k].ready_cycle = snoop.due_cycle + longint'(writeback_answer_offset[INDEX]);

        if (record_snoop_entries)
          snoop_entry_seen[INDEX][snoop_serial % 8][snoop.unique_snoop] = 1;
        snoop_serial++;
        snoop_queue.push_back(snoop);
        snoops_taken[INDEX]++;
      end

      // Answer beat taken
      if (srsp_fire) begin
        if (answer_resp[1]) begin
          if (answer_beat == 0)
            dirty_answer_first[INDEX] = cycle;
          dirty_answer_last[INDEX] = cycle;
        end
        answer_beat++;
        answer_present = 0;
        if (answer_beat == answer_beats)
          answer_active = 0;
      end

      // Track how many snoops the agent holds for this core
      if (snoop_queue.size() + (answer_active ? 1 : 0) > snoops_held_max[INDEX])
        snoops_held_max[INDEX] = snoop_queue.size() + (answer_active ? 1 : 0);

      // Start the next answer when it is due
      if (!answer_active && snoop_queue.size() > 0 && cycle >= snoop_queue[0].due_cycle)
        start_answer(snoop_queue.pop_front());

      // Local work
      command_step();
      if (random_traffic[INDEX])
        random_step();
      stream_step();
      writeback_step();

      // Drive the request channel
      if (!req_active && request_queue.size() > 0) begin
        req_current = request_queue.pop_front();
        req_active = 1;
      end
      req_valid <= req_active;
      if (req_active) begin
        req_opcode <= req_current.opcode;
        req_addr <= {req_current.line[26:0], 5'($urandom)};
        req_id <= req_current.id;
      end

      // Drive the write-data channel
      if (!wdat_active && wdat_queue.size() > 0 && wdat_lines_allowed[INDEX] != 0
          && !percent(wdat_gap_percent[INDEX])) begin
        wdat_beat_value = wdat_queue[0].data[72*wdat_beat +: 72];
        if (wdat_inject_count[INDEX] > 0) begin
          wdat_beat_value = flip_bits(wdat_beat_value, wdat_inject_bits[INDEX]);
          wdat_inject_count[INDEX]--;
          if (wdat_inject_bits[INDEX] > 1)
            golden_set_beat(wdat_queue[0].line, wdat_beat, agent_output(wdat_beat_value));
        end
        wdat_active = 1;
      end
      wdat_valid <= wdat_active;
      if (wdat_active)
        wdat_data <= wdat_beat_value;

      // Drive the answer channel
      if (answer_active && !answer_present && !(answer_beat > 0 && percent(srsp_gap_percent[INDEX])))
        answer_present = 1;
      srsp_valid <= answer_present;
      if (answer_present) begin
        srsp_resp <= answer_resp;
        srsp_wbuf <= answer_wbuf;
        srsp_data <= answer_resp[1] ? answer_data[72*answer_beat +: 72] : 72'($urandom);
      end

      // Ready signals
      snp_ready_now = percent(snoop_ready_percent[INDEX]);
      rsp_ready_now = percent(response_ready_percent[INDEX]);
      snp_ready <= snp_ready_now;
      rsp_ready <= rsp_ready_now;

      // Publish counts
      reads = 0;
      foreach (outstanding[id])
        if (outstanding[id].opcode != OP_WRITEBACK && outstanding[id].taken)
          reads++;
      outstanding_reads[INDEX] = reads;
    end
    outstanding_total[INDEX] = outstanding.size();
    wbuf_used[INDEX] = wbuf.size();
    requests_waiting[INDEX] = request_queue.size() + (req_active ? 1 : 0);
  end

endmodule
