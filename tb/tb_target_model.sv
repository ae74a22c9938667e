// Target model
module tb_target_model
  import tb_fulvetta_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [26:0] req_addr,
  input  logic [7:0]  req_tag,
  output logic        req_credit,
  input  logic        wdat_valid,
  input  logic [7:0]  wdat_tag,
  input  logic        wdat_last,
  input  logic [71:0] wdat_data,
  output logic        wdat_credit,
  output logic        rsp_valid,
  output logic [7:0]  rsp_tag,
  output logic        rsp_last,
  output logic [71:0] rsp_data,
  input  logic        rsp_credit
);

  // Credit pulses are held back this long after rst_n is released, because
  // the crossbar's own reset synchronizer may still hold its counters clear.
  localparam int STARTUP_CYCLES = 8;

  typedef struct {
    logic [7:0] tag;
    bit write;
    longint line;
    longint ready_cycle;
  } response_t;

  longint input_queue [$];
  bit tag_busy [256];
  bit line_outstanding [longint];
  bit tag_write [256];
  longint tag_line [256];
  logic [7:0] write_request_tags [$];
  response_t responses [$];

  bit line_open = 0;
  logic [7:0] line_tag;
  int line_beats = 0;
  logic [287:0] line_data;

  bit sending = 0;
  response_t current;
  int send_beat = 0;
  logic [287:0] send_data;

  int request_balance = 0;
  int write_balance = 0;
  int response_balance = 0;
  int request_announce = 0;
  int write_announce = 0;
  int request_return = 0;
  int write_return = 0;
  int startup = 0;

  // Send cycles of the watched beats whose credits have not come back
  longint watch_sent [$];

  function automatic void clear_all();
    input_queue.delete();
    line_outstanding.delete();
    foreach (tag_busy[t]) begin
      tag_busy[t] = 0;
      tag_write[t] = 0;
    end
    write_request_tags.delete();
    responses.delete();
    line_open = 0;
    line_beats = 0;
    sending = 0;
    send_beat = 0;
    request_balance = 0;
    write_balance = 0;
    response_balance = 0;
    request_announce = 0;
    write_announce = 0;
    request_return = 0;
    write_return = 0;
    startup = STARTUP_CYCLES;
    target_outstanding[INDEX] = 0;
  endfunction

  function automatic string name();
    return $sformatf("target %0d", INDEX);
  endfunction

  // Take one request
  function automatic void take_request();
    longint line;
    response_t response;
    line = longint'(req_addr);
    if (request_balance <= 0)
      fail($sformatf("%s request without a request credit (tag %0d)", name(), req_tag));
    request_balance--;
    if (!route_allowed(line, INDEX))
      fail($sformatf("%s got %s, which the window sends to target %0d", name(), line_text(line),
                     target_of(line)));
    if (tag_busy[req_tag])
      fail($sformatf("%s tag %0d reissued while outstanding", name(), req_tag));

    // The center grants no request for a line while another one for it is
    // outstanding, so the target never holds two requests for one line
    if (line_outstanding.exists(line))
      fail($sformatf("%s got a request (write %0b) for %s while another one for it is outstanding", name(),
                     req_write, line_text(line)));
    line_outstanding[line] = 1;
    tag_busy[req_tag] = 1;
    tag_write[req_tag] = req_write;
    tag_line[req_tag] = line;
    target_outstanding[INDEX]++;
    input_queue.push_back(cycle + longint'(target_credit_delay[INDEX]));
    if (req_write) begin
      write_request_tags.push_back(req_tag);
      target_writes[INDEX]++;
      target_last_write_tag[INDEX] = int'(req_tag);
    end else begin
      response.tag = req_tag;
      response.write = 0;
      response.line = line;
      response.ready_cycle = cycle + longint'(target_latency[INDEX]) - 1;
      responses.push_back(response);
      target_reads[INDEX]++;
      target_last_read_tag[INDEX] = int'(req_tag);
      target_last_read_line[INDEX] = line;
    end
  endfunction

  // Take one write beat
  function automatic void take_write_beat();
    logic [7:0] tag;
    response_t response;
    if (write_balance <= 0)
      fail($sformatf("%s write beat without a write credit", name()));
    write_balance--;
    write_return++;
    if (!line_open) begin
      if (write_request_tags.size() == 0)
        fail($sformatf("%s write beat with tag %0d before its write command", name(), wdat_tag));
      if (write_request_tags[0] != wdat_tag)
        fail($sformatf("%s write line with tag %0d while tag %0d is next in command order", name(),
                       wdat_tag, write_request_tags[0]));
      line_open = 1;
      line_tag = wdat_tag;
      line_beats = 0;
    end else if (wdat_tag != line_tag) begin
      fail($sformatf("%s write beat with tag %0d inside the line of tag %0d", name(), wdat_tag, line_tag));
    end
    line_data[72*line_beats +: 72] = wdat_data;
    line_beats++;
    if (wdat_last != (line_beats == 4))
      fail($sformatf("%s wdat_last %0b on beat %0d of tag %0d", name(), wdat_last, line_beats, line_tag));
    if (line_beats == 4) begin
      tag = write_request_tags.pop_front();
      check_target_write(INDEX, tag_line[tag], line_data);
      memory_line[tag_line[tag]] = line_data;
      response.tag = tag;
      response.write = 1;
      response.line = tag_line[tag];
      response.ready_cycle = cycle;
      responses.push_back(response);
      line_open = 0;
    end
  endfunction

  // Choose a response that is due and has credits
  function automatic int choose_response();
    int due [$];
    bit stalled;
    stalled = 0;
    foreach (responses[k]) begin
      if (responses[k].ready_cycle > cycle)
        continue;
      if (responses[k].write && target_hold_completions[INDEX])
        continue;
      if (!responses[k].write && target_held_lines.exists(responses[k].line))
        continue;
      if (response_balance < (responses[k].write ? 1 : 4)) begin
        stalled = 1;
        continue;
      end
      due.push_back(k);
      if (!target_random_order[INDEX])
        break;
    end
    if (due.size() == 0) begin
      if (stalled)
        target_stall_cycles[INDEX]++;
      return -1;
    end
    return due[$urandom_range(due.size() - 1, 0)];
  endfunction

  initial begin
    clear_all();
    req_credit = 0;
    wdat_credit = 0;
    rsp_valid = 0;
    rsp_tag = '0;
    rsp_last = 0;
    rsp_data = '0;
  end

  always @(posedge clk) begin
    int pick;
    int delay;
    logic [71:0] beat;
    if (!rst_n) begin
      clear_all();
      req_credit <= 0;
      wdat_credit <= 0;
      rsp_valid <= 0;
    end else begin
      // Announce credits once the crossbar is out of reset
      if (startup > 0) begin
        startup--;
        if (startup == 0) begin
          request_announce = target_request_credits[INDEX];
          write_announce = target_write_credits[INDEX];
        end
      end

      // Incoming transfers
      if (!target_credit_watch[INDEX])
        watch_sent.delete();
      if (rsp_credit && target_credit_watch[INDEX]) begin
        if (watch_sent.size() == 0)
          fail($sformatf("%s got a response credit for no watched beat", name()));
        else begin
          delay = int'(cycle - watch_sent.pop_front());
          if (target_credit_count[INDEX] == 0 || delay < target_credit_delay_min[INDEX])
            target_credit_delay_min[INDEX] = delay;
          if (target_credit_count[INDEX] == 0 || delay > target_credit_delay_max[INDEX])
            target_credit_delay_max[INDEX] = delay;
          target_credit_count[INDEX]++;
        end
      end
      if (rsp_credit) begin
        response_balance++;
        if (response_balance > RESPONSE_CREDITS)
          fail($sformatf("%s holds %0d response credits, more than %0d", name(), response_balance,
                         RESPONSE_CREDITS));
      end
      if (req_valid)
        take_request();
      if (wdat_valid)
        take_write_beat();

      // Move requests into the target queue and return their credits
      if (!target_pause[INDEX] && input_queue.size() > 0 && input_queue[0] <= cycle) begin
        void'(input_queue.pop_front());
        request_return++;
      end

      // Send responses, reads as four beats back to back
      if (!sending && !target_pause[INDEX]) begin
        pick = choose_response();
        if (pick >= 0) begin
          current = responses[pick];
          responses.delete(pick);
          sending = 1;
          send_beat = 0;
          if (!current.write) begin
            send_data = memory_read(current.line);
            if (measure_latency)
              first_beat_cycle[current.line] = cycle + 1;
          end
        end
      end
      if (sending) begin
        if (current.write) begin
          beat = '0;
        end else begin
          beat = send_data[72*send_beat +: 72];
          if (target_inject_count[INDEX] > 0) begin
            beat = flip_at(beat, target_inject_bits[INDEX], target_inject_position[INDEX]);
            if (target_inject_position[INDEX] >= 0)
              target_inject_position[INDEX] = (target_inject_position[INDEX] + 1) % 72;
            target_flipped[current.line * 4 + send_beat] = beat;
            target_inject_count[INDEX]--;
          end
        end
        if (target_credit_watch[INDEX]) begin
          if (target_watched_beats[INDEX] == 0)
            target_watch_first_beat[INDEX] = cycle;
          target_watch_last_beat[INDEX] = cycle;
          target_watched_beats[INDEX]++;
          watch_sent.push_back(cycle);
        end
        rsp_valid <= 1;
        rsp_tag <= current.tag;
        rsp_data <= beat;
        response_balance--;
        send_beat++;
        if (current.write || send_beat == 4) begin
          rsp_last <= 1;
          sending = 0;
          tag_busy[current.tag] = 0;
          line_outstanding.delete(current.line);
          target_outstanding[INDEX]--;
        end else begin
          rsp_last <= 0;
        end
      end else begin
        rsp_valid <= 0;
        rsp_last <= 0;
      end

      // Credit pulses
      if (request_announce > 0 || request_return > 0) begin
        if (request_announce > 0)
          request_announce--;
        else
          request_return--;
        request_balance++;
        req_credit <= 1;
      end else begin
        req_credit <= 0;
      end
      if (write_announce > 0 || write_return > 0) begin
        if (write_announce > 0)
          write_announce--;
        else
          write_return--;
        write_balance++;
        wdat_credit <= 1;
      end else begin
        wdat_credit <= 0;
      end
    end
  end

endmodule
