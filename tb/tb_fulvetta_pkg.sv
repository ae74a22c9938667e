// Fulvetta-XBAR bench package
package tb_fulvetta_pkg;

  // Request, snoop and answer codes
  localparam logic [1:0] OP_READ_SHARED = 2'd0;
  localparam logic [1:0] OP_READ_UNIQUE = 2'd1;
  localparam logic [1:0] OP_WRITEBACK = 2'd2;

  localparam logic [1:0] ANSWER_MISS = 2'd0;
  localparam logic [1:0] ANSWER_SHARED = 2'd1;
  localparam logic [1:0] ANSWER_DIRTY = 2'd2;

  localparam int RESPONSE_CREDITS = 8;
  localparam int RETURN_LINES = 5;
  localparam int WBUF_LINES = 4;

  typedef enum logic [2:0] {
    STATE_I,
    STATE_S,
    STATE_E,
    STATE_O,
    STATE_M
  } line_state_t;

  typedef enum int {
    CODE_CLEAN,
    CODE_CORRECTED,
    CODE_UNCORRECTABLE
  } code_outcome_t;

  typedef enum int {
    CMD_READ_SHARED,
    CMD_READ_UNIQUE,
    CMD_WRITE,
    CMD_EVICT,
    CMD_FLUSH
  } command_kind_t;

  typedef struct {
    command_kind_t kind;
    longint line;
  } command_t;

  // Run state shared by every model
  longint cycle = 0;
  bit failed = 0;
  bit measure_latency = 0;
  int snoop_latency_worst = 0;
  int return_latency_worst = 0;
  int return_latency_count = 0;
  int snoop_latency_count = 0;
  longint last_progress_cycle = 0;

  // Print a progress line
  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // Stop the run on a failed check
  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
    failed = 1;
    $finish;
  endfunction

  // ---------------------------------------------------------------------
  // Data code
  // ---------------------------------------------------------------------

  logic [63:0] check_mask [7];
  int syndrome_data_bit [128];
  bit code_tables_ready = 0;

  // Build the column masks once
  function automatic void build_code_tables();
    int value;
    int bit_index;
    if (code_tables_ready)
      return;
    for (int j = 0; j < 7; j++)
      check_mask[j] = '0;
    for (int s = 0; s < 128; s++)
      syndrome_data_bit[s] = -1;
    value = 3;
    bit_index = 0;
    while (bit_index < 64) begin
      if ((value & (value - 1)) != 0) begin
        for (int j = 0; j < 7; j++)
          if (value[j])
            check_mask[j][bit_index] = 1'b1;
        syndrome_data_bit[value] = bit_index;
        bit_index++;
      end
      value++;
    end
    code_tables_ready = 1;
  endfunction

  function automatic logic [7:0] check_byte(logic [63:0] data);
    logic [7:0] code;
    build_code_tables();
    for (int j = 0; j < 7; j++)
      code[j] = ^(data & check_mask[j]);
    code[7] = (^data) ^ (^code[6:0]);
    return code;
  endfunction

  function automatic logic [71:0] encode(logic [63:0] data);
    return {check_byte(data), data};
  endfunction

  function automatic logic [71:0] poison(logic [63:0] data);
    return {check_byte(data) ^ 8'hFF, data};
  endfunction

  function automatic bit is_poisoned(logic [71:0] beat);
    return beat[71:64] == (check_byte(beat[63:0]) ^ 8'hFF);
  endfunction

  function automatic code_outcome_t decode(logic [71:0] beat, output logic [71:0] corrected);
    logic [7:0] expected;
    logic [6:0] syndrome;
    logic parity;
    logic [63:0] data;
    expected = check_byte(beat[63:0]);
    syndrome = beat[70:64] ^ expected[6:0];
    parity = ^beat;
    data = beat[63:0];
    corrected = beat;
    if (!parity && syndrome == 0)
      return CODE_CLEAN;
    if (!parity)
      return CODE_UNCORRECTABLE;
    if (syndrome == 0 || (syndrome & (syndrome - 1)) == 0) begin
      corrected = encode(data);
      return CODE_CORRECTED;
    end
    if (syndrome_data_bit[syndrome] >= 0) begin
      data[syndrome_data_bit[syndrome]] = ~data[syndrome_data_bit[syndrome]];
      corrected = encode(data);
      return CODE_CORRECTED;
    end
    return CODE_UNCORRECTABLE;
  endfunction

  // Flip one or two distinct random bits of a beat
  function automatic logic [71:0] flip_bits(logic [71:0] beat, int count);
    int first;
    int second;
    first = int'($urandom_range(71, 0));
    beat[first] = ~beat[first];
    if (count > 1) begin
      second = (first + 1 + int'($urandom_range(70, 0))) % 72;
      beat[second] = ~beat[second];
    end
    return beat;
  endfunction

  // Flip one bit at a given position, or random bits for a negative one
  function automatic logic [71:0] flip_at(logic [71:0] beat, int count, int position);
    if (count != 1 || position < 0)
      return flip_bits(beat, count);
    beat[position] = ~beat[position];
    return beat;
  endfunction

  // What a port agent forwards for a beat that it received
  function automatic logic [71:0] agent_output(logic [71:0] beat);
    logic [71:0] corrected;
    if (decode(beat, corrected) == CODE_UNCORRECTABLE)
      return is_poisoned(beat) ? beat : poison(beat[63:0]);
    return corrected;
  endfunction

  // ---------------------------------------------------------------------
  // Line values
  // ---------------------------------------------------------------------

  // Every word carries its line, its beat and the serial of the write that
  // made it, so a misrouted or stale copy shows in the data itself.
  bit random_words = 0;

  function automatic logic [63:0] make_word(longint line, int beat, int serial, logic [15:0] noise);
    logic [26:0] line_bits;
    logic [1:0] beat_bits;
    logic [18:0] serial_bits;
    line_bits = line[26:0];
    beat_bits = beat[1:0];
    serial_bits = serial[18:0];
    return {line_bits, beat_bits, serial_bits, noise};
  endfunction

  function automatic logic [15:0] mix16(longint line, int beat);
    logic [31:0] value;
    value = line[31:0] * 32'h9E37_79B1 + beat * 32'h85EB_CA6B + 32'h1234_5678;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    return value[31:16] ^ value[15:0];
  endfunction

  function automatic logic [287:0] initial_line(longint line);
    logic [287:0] value;
    for (int b = 0; b < 4; b++)
      value[72*b +: 72] = encode(make_word(line, b, 0, mix16(line, b)));
    return value;
  endfunction

  function automatic string line_text(longint line);
    return $sformatf("line %07h", line[26:0]);
  endfunction

  // ---------------------------------------------------------------------
  // Memory of both targets
  // ---------------------------------------------------------------------

  logic [287:0] memory_line [longint];

  function automatic logic [287:0] memory_read(longint line);
    if (memory_line.exists(line))
      return memory_line[line];
    return initial_line(line);
  endfunction

  // ---------------------------------------------------------------------
  // Golden coherent model
  // ---------------------------------------------------------------------

  logic [287:0] latest_value [longint];
  int serial_count = 0;

  // Mirror of every core's line states, keyed by line * 4 + core
  line_state_t mirror_state [longint];
  bit mirror_wbuf [longint];

  // Read beats that a target corrupted, keyed by line * 4 + beat
  logic [71:0] target_flipped [longint];

  // Stored beats with one more bit flipped, keyed by line * 4 + beat. The
  // code leaves 16 of the 72 positions undefined, so those beats are only
  // counted.
  logic [71:0] memory_flipped [longint];
  longint memory_flipped_flagged = 0;
  longint memory_flipped_read = 0;

  // Reads taken on req and not yet finished, keyed by line * 4 + core
  logic [1:0] pending_read [longint];

  // Snoops seen per line since its last read finished: bits 3:0 SnoopShared
  // and bits 7:4 SnoopUnique, one bit per core
  logic [7:0] snoop_record [longint];
  longint snoops_checked = 0;
  longint snoop_sets_checked = 0;

  // WriteBacks sent on req, keyed by line * 4 + core: 1 while the core still
  // owns the data, 2 once a SnoopUnique took it
  int writeback_state [longint];
  longint target_writes_checked = 0;
  longint owner_checks = 0;

  function automatic logic [287:0] golden_latest(longint line);
    if (latest_value.exists(line))
      return latest_value[line];
    return memory_read(line);
  endfunction

  // Make the next value of a line that a core writes
  function automatic logic [287:0] golden_new_version(longint line);
    logic [287:0] value;
    logic [63:0] word;
    serial_count++;
    for (int b = 0; b < 4; b++) begin
      if (random_words)
        word = {$urandom, $urandom};
      else
        word = make_word(line, b, serial_count, 16'($urandom));
      value[72*b +: 72] = encode(word);
    end
    latest_value[line] = value;
    return value;
  endfunction

  function automatic void golden_set_beat(longint line, int beat, logic [71:0] value);
    logic [287:0] whole;
    whole = golden_latest(line);
    whole[72*beat +: 72] = value;
    latest_value[line] = whole;
  endfunction

  // Take memory as the truth after a reset of the clk domain
  function automatic void golden_resync_all();
    foreach (latest_value[line])
      latest_value[line] = memory_read(line);
    mirror_state.delete();
    mirror_wbuf.delete();
    target_flipped.delete();
    pending_read.delete();
    snoop_record.delete();
    writeback_state.delete();
  endfunction

  function automatic line_state_t mirror_get(longint line, int core);
    if (mirror_state.exists(line * 4 + core))
      return mirror_state[line * 4 + core];
    return STATE_I;
  endfunction

  function automatic bit mirror_wbuf_get(longint line, int core);
    return mirror_wbuf.exists(line * 4 + core) && mirror_wbuf[line * 4 + core];
  endfunction

  function automatic void mirror_set(longint line, int core, line_state_t state);
    if (state == STATE_I)
      mirror_state.delete(line * 4 + core);
    else
      mirror_state[line * 4 + core] = state;
  endfunction

  function automatic void mirror_set_wbuf(longint line, int core, bit active);
    if (!active)
      mirror_wbuf.delete(line * 4 + core);
    else
      mirror_wbuf[line * 4 + core] = 1;
  endfunction

  // Check single ownership of one line across the four cores
  function automatic void check_line_invariant(longint line);
    int owners;
    int exclusive;
    int holders;
    int buffered;
    line_state_t state;
    owners = 0;
    exclusive = 0;
    holders = 0;
    buffered = 0;
    owner_checks++;
    for (int c = 0; c < 4; c++) begin
      state = mirror_get(line, c);
      if (state == STATE_M || state == STATE_O)
        owners++;
      if (mirror_wbuf_get(line, c)) begin
        owners++;
        buffered++;
      end
      if (state == STATE_M || state == STATE_E)
        exclusive++;
      if (state != STATE_I)
        holders++;
    end
    if (owners > 1)
      fail($sformatf("single owner: %s has %0d dirty owners", line_text(line), owners));
    if (exclusive > 0 && holders > 1)
      fail($sformatf("single owner: %s is held exclusive while %0d copies exist", line_text(line), holders));
    if (exclusive > 0 && buffered > 0)
      fail($sformatf("single owner: %s is held exclusive while a write-back buffer still owns it",
                     line_text(line)));
  endfunction

  // Check a snoop against the reads that other cores have outstanding
  function automatic void check_snoop(int core, longint line, bit unique_snoop);
    bit matched;
    bit any;
    logic [1:0] wanted;
    wanted = unique_snoop ? 2'd1 : 2'd0;
    matched = 0;
    any = 0;
    for (int c = 0; c < 4; c++) begin
      if (c == core || !pending_read.exists(line * 4 + c))
        continue;
      any = 1;
      if (pending_read[line * 4 + c] == wanted)
        matched = 1;
    end
    if (!any)
      fail($sformatf("core %0d got a snoop for %s, which no other core has requested", core, line_text(line)));
    if (!matched)
      fail($sformatf("core %0d got %s for %s, but no other core has that read outstanding", core,
                     unique_snoop ? "SnoopUnique" : "SnoopShared", line_text(line)));
    if (!snoop_record.exists(line))
      snoop_record[line] = '0;
    snoop_record[line][core + (unique_snoop ? 4 : 0)] = 1'b1;
    snoops_checked++;
  endfunction

  // Check that every other core was snooped once with the read's opcode
  function automatic void check_snoop_set(int core, longint line, logic [1:0] opcode);
    logic [7:0] expected;
    logic [7:0] seen;
    expected = '0;
    for (int c = 0; c < 4; c++)
      if (c != core)
        expected[c + (opcode == 2'd1 ? 4 : 0)] = 1'b1;
    seen = snoop_record.exists(line) ? snoop_record[line] : '0;
    if (seen != expected)
      fail($sformatf("core %0d %s %s: snoops seen 0x%02h, expected 0x%02h (low nibble SnoopShared)", core,
                     opcode == 2'd1 ? "ReadUnique" : "ReadShared", line_text(line), seen, expected));
    snoop_record.delete(line);
    pending_read.delete(line * 4 + core);
    snoop_sets_checked++;
  endfunction

  // A target write must come from a WriteBack whose data no SnoopUnique took
  function automatic void check_target_write(int target, longint line, logic [287:0] data);
    bit live;
    live = 0;
    for (int c = 0; c < 4; c++)
      if (writeback_state.exists(line * 4 + c) && writeback_state[line * 4 + c] == 1)
        live = 1;
    if (!live)
      fail($sformatf("target %0d wrote %s, but every WriteBack of it outstanding was taken by a SnoopUnique",
                     target, line_text(line)));
    if (data != golden_latest(line))
      fail($sformatf("target %0d wrote %s with data that is not the latest value", target, line_text(line)));
    target_writes_checked++;
  endfunction

  // ---------------------------------------------------------------------
  // Target window
  // ---------------------------------------------------------------------

  logic [31:0] window_mask = 32'hF000_0000;
  logic [31:0] window_match = 32'h8000_0000;
  bit window_alternate = 0;
  logic [31:0] alternate_mask = 32'hF000_0000;
  logic [31:0] alternate_match = 32'h8000_0000;

  function automatic int route(longint line, logic [31:0] mask, logic [31:0] match);
    logic [31:0] address;
    address = {line[26:0], 5'b0};
    return ((address & mask) == (match & mask)) ? 1 : 0;
  endfunction

  function automatic int target_of(longint line);
    return route(line, window_mask, window_match);
  endfunction

  function automatic bit route_allowed(longint line, int target);
    if (route(line, window_mask, window_match) == target)
      return 1;
    return window_alternate && route(line, alternate_mask, alternate_match) == target;
  endfunction

  // ---------------------------------------------------------------------
  // Core model controls and counters
  // ---------------------------------------------------------------------

  int answer_time [4] = '{3, 3, 3, 3};
  bit answer_time_random [4] = '{default: 0};
  int snoop_ready_percent [4] = '{100, 100, 100, 100};
  int response_ready_percent [4] = '{100, 100, 100, 100};
  int wdat_gap_percent [4] = '{default: 0};
  int srsp_gap_percent [4] = '{default: 0};
  int writeback_delay_max [4] = '{default: 0};
  bit hold_writebacks [4] = '{default: 0};

  // Keep a core's cached lines over rst_n, as a core outside that reset does
  bit keep_lines_over_reset [4] = '{default: 0};

  // WriteBack lines whose beats a core may still start, or -1 for no limit
  int wdat_lines_allowed [4] = '{-1, -1, -1, -1};

  // Hold each eviction until a SnoopUnique takes it, then send its WriteBack
  // this many cycles after the answer's first beat
  bit writeback_wait_snoop [4] = '{default: 0};
  int writeback_answer_offset [4] = '{default: 0};

  // Streams: 0 off, 1 alternate targets, 2 target 0 only, 3 target 1 only
  int stream_mode [4] = '{default: 0};
  longint stream_next [4][2] = '{default: '{0, 0}};
  int stream_limit [4] = '{8, 8, 8, 8};

  bit random_traffic [4] = '{default: 0};
  int random_rate_percent [4] = '{30, 30, 30, 30};
  longint random_lines [$];

  command_t commands [4][$];

  int wdat_inject_count [4] = '{default: 0};
  int wdat_inject_bits [4] = '{default: 0};
  int srsp_inject_count [4] = '{default: 0};
  int srsp_inject_bits [4] = '{default: 0};
  int srsp_inject_position [4] = '{-1, -1, -1, -1};

  int outstanding_reads [4] = '{default: 0};
  int outstanding_total [4] = '{default: 0};
  int wbuf_used [4] = '{default: 0};
  int requests_waiting [4] = '{default: 0};
  longint beats_taken [4] = '{default: 0};
  longint responses_done [4] = '{default: 0};
  longint snoops_taken [4] = '{default: 0};
  longint error_beats [4] = '{default: 0};
  longint lost_requests [4] = '{default: 0};

  // Snoop queue use: the most snoops held unanswered, and the opcodes seen at
  // each queue entry, numbered from the last reset
  int snoops_held_max [4] = '{default: 0};
  bit snoop_entry_seen [4][8][2];
  bit record_snoop_entries = 0;

  // Coverage of the protocol cases
  longint answers_miss = 0;
  longint answers_shared = 0;
  longint answers_dirty = 0;
  longint answers_wbuf = 0;
  longint dropped_writebacks = 0;
  longint owned_upgrades = 0;
  longint dirty_uniques = 0;
  longint shared_reads = 0;
  longint answers_after_beats = 0;

  // Cycles of the first and last beats of each core's latest Dirty answer at its pins
  longint dirty_answer_first [4] = '{default: 0};
  longint dirty_answer_last [4] = '{default: 0};

  // A read that must never be answered (tag entry with a double error)
  longint expect_lost_line = -1;

  function automatic void push_command(int core, command_kind_t kind, longint line);
    command_t command;
    command.kind = kind;
    command.line = line;
    commands[core].push_back(command);
  endfunction

  function automatic bit core_idle(int core);
    return commands[core].size() == 0 && outstanding_total[core] == 0 && wbuf_used[core] == 0
           && requests_waiting[core] == 0;
  endfunction

  // ---------------------------------------------------------------------
  // Target model controls and counters
  // ---------------------------------------------------------------------

  int target_request_credits [2] = '{8, 8};
  int target_write_credits [2] = '{16, 16};
  int target_latency [2] = '{16, 16};
  int target_credit_delay [2] = '{default: 0};
  bit target_random_order [2] = '{default: 0};
  bit target_pause [2] = '{default: 0};
  int target_inject_count [2] = '{default: 0};
  int target_inject_bits [2] = '{default: 0};
  int target_inject_position [2] = '{-1, -1};
  bit target_hold_completions [2] = '{default: 0};

  // Read lines whose responses both targets hold until the bench deletes them
  bit target_held_lines [longint];

  longint target_stall_cycles [2] = '{default: 0};

  // While the bench watches a target, the target model times every response
  // credit against the beat that it returns (credits come back in beat order)
  bit target_credit_watch [2] = '{default: 0};
  int target_credit_delay_min [2] = '{default: 0};
  int target_credit_delay_max [2] = '{default: 0};
  int target_credit_count [2] = '{default: 0};
  int target_watched_beats [2] = '{default: 0};
  longint target_watch_first_beat [2] = '{default: 0};
  longint target_watch_last_beat [2] = '{default: 0};
  longint target_reads [2] = '{default: 0};
  longint target_writes [2] = '{default: 0};
  int target_outstanding [2] = '{default: 0};
  int target_last_read_tag [2] = '{-1, -1};
  int target_last_write_tag [2] = '{-1, -1};
  longint target_last_read_line [2] = '{default: 0};

  // ---------------------------------------------------------------------
  // Latency records
  // ---------------------------------------------------------------------

  longint request_take_cycle [longint];
  longint first_beat_cycle [longint];

  function automatic void record_snoop_latency(int latency);
    snoop_latency_count++;
    if (latency > snoop_latency_worst)
      snoop_latency_worst = latency;
  endfunction

  function automatic void record_return_latency(int latency);
    return_latency_count++;
    if (latency > return_latency_worst)
      return_latency_worst = latency;
  endfunction

endpackage
