`timescale 1ns / 1ps

// Bank testbench: the top's request, return and response-buffer sides around one otr_bank.
module otr_bank_tb;
  import otr_bank_tb_pkg::*;

  // CLOCK
  real  period_ns = 0.909;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DESIGN SIGNALS
  logic         rst_n = 1'b0;
  logic [7:0]   scan_out;
  logic         ar_req_valid = 1'b0;
  logic [10:0]  ar_req_id = '0;
  logic         ar_req_len = 1'b0;
  logic         ar_req_final = 1'b0;
  logic         aw_req_valid = 1'b0;
  logic [10:0]  aw_req_id = '0;
  logic         ar_tag_valid;
  logic [5:0]   ar_tag;
  logic         aw_tag_valid;
  logic [5:0]   aw_tag;
  logic         ar_credit;
  logic         aw_credit;
  logic         r_ret_valid = 1'b0;
  logic [5:0]   r_ret_tag = '0;
  logic [255:0] r_ret_data = '0;
  logic [1:0]   r_ret_resp = '0;
  logic         b_ret_valid = 1'b0;
  logic [5:0]   b_ret_tag = '0;
  logic [1:0]   b_ret_resp = '0;
  logic         r_rsp_valid;
  logic [10:0]  r_rsp_id;
  logic [255:0] r_rsp_data;
  logic [1:0]   r_rsp_resp;
  logic         r_rsp_last;
  logic         r_rsp_credit = 1'b0;
  logic         b_rsp_valid;
  logic [10:0]  b_rsp_id;
  logic [1:0]   b_rsp_resp;
  logic         b_rsp_credit = 1'b0;
  logic         stray_r;
  logic         stray_b;
  logic         ready;

  // DESIGN UNDER TEST
  otr_bank dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out),
    .ar_req_valid (ar_req_valid),
    .ar_req_id    (ar_req_id),
    .ar_req_len   (ar_req_len),
    .ar_req_final (ar_req_final),
    .aw_req_valid (aw_req_valid),
    .aw_req_id    (aw_req_id),
    .ar_tag_valid (ar_tag_valid),
    .ar_tag       (ar_tag),
    .aw_tag_valid (aw_tag_valid),
    .aw_tag       (aw_tag),
    .ar_credit    (ar_credit),
    .aw_credit    (aw_credit),
    .r_ret_valid  (r_ret_valid),
    .r_ret_tag    (r_ret_tag),
    .r_ret_data   (r_ret_data),
    .r_ret_resp   (r_ret_resp),
    .b_ret_valid  (b_ret_valid),
    .b_ret_tag    (b_ret_tag),
    .b_ret_resp   (b_ret_resp),
    .r_rsp_valid  (r_rsp_valid),
    .r_rsp_id     (r_rsp_id),
    .r_rsp_data   (r_rsp_data),
    .r_rsp_resp   (r_rsp_resp),
    .r_rsp_last   (r_rsp_last),
    .r_rsp_credit (r_rsp_credit),
    .b_rsp_valid  (b_rsp_valid),
    .b_rsp_id     (b_rsp_id),
    .b_rsp_resp   (b_rsp_resp),
    .b_rsp_credit (b_rsp_credit),
    .stray_r      (stray_r),
    .stray_b      (stray_b),
    .ready        (ready)
  );

  // MODEL AND CHECKS
  otr_bank_tb_model u_model (
    .clk          (clk),
    .rst_n        (rst_n),
    .ar_req_valid (ar_req_valid),
    .ar_req_id    (ar_req_id),
    .ar_req_len   (ar_req_len),
    .ar_req_final (ar_req_final),
    .aw_req_valid (aw_req_valid),
    .aw_req_id    (aw_req_id),
    .ar_tag_valid (ar_tag_valid),
    .ar_tag       (ar_tag),
    .aw_tag_valid (aw_tag_valid),
    .aw_tag       (aw_tag),
    .ar_credit    (ar_credit),
    .aw_credit    (aw_credit),
    .r_ret_valid  (r_ret_valid),
    .r_ret_tag    (r_ret_tag),
    .r_ret_data   (r_ret_data),
    .r_ret_resp   (r_ret_resp),
    .b_ret_valid  (b_ret_valid),
    .b_ret_tag    (b_ret_tag),
    .b_ret_resp   (b_ret_resp),
    .r_rsp_valid  (r_rsp_valid),
    .r_rsp_id     (r_rsp_id),
    .r_rsp_data   (r_rsp_data),
    .r_rsp_resp   (r_rsp_resp),
    .r_rsp_last   (r_rsp_last),
    .r_rsp_credit (r_rsp_credit),
    .b_rsp_valid  (b_rsp_valid),
    .b_rsp_id     (b_rsp_id),
    .b_rsp_resp   (b_rsp_resp),
    .b_rsp_credit (b_rsp_credit),
    .stray_r      (stray_r),
    .stray_b      (stray_b),
    .ready        (ready)
  );

  // KNOBS
  bit     request_hold [2];
  int     request_idle_percent = 0;
  int     two_beat_percent = 50;
  bit     answer_hold [2];
  int     answer_delay_min = 1;
  int     answer_delay_max = 20;
  int     beat_gap_min = 0;
  int     beat_gap_max = 4;
  int     buffer_delay_min [2];
  int     buffer_delay_max [2];
  bit     buffer_hold [2];                   // entries stay in the response buffer and return no credit
  bit     credit_junk_in_reset = 1'b0;
  bit     junk_while_not_ready = 1'b0;       // valid requests and returns while ready is 0, which the bank ignores

  // TOP STATE
  longint           now = 0;
  bit               top_reset_seen = 1'b0;
  int               top_high_edges = 0;
  bit               ready_next = 1'b0;
  longint           ready_from = NEVER;
  longint           reset_from = 0;
  longint           reset_until = 8;
  request_t         request_queue [2][$];
  request_t         sent_requests [2][$];
  int               credits [2];
  longint           last_request [2];
  scripted_return_t script [2][$];
  longint           last_scripted [2];
  bit               controller_owes [2][TAGS];
  int               controller_beats [2][TAGS];
  int               controller_answered [2][TAGS];
  longint           controller_answer_at [2][TAGS];
  longint           buffer_leave [2][$];
  longint           sweep_returns [2];        // returns driven with rst_n at 1 and ready at 0

  initial begin
    for (int k = 0; k < 2; k++) begin
      request_hold[k] = 1'b0;
      answer_hold[k] = 1'b0;
      buffer_delay_min[k] = 0;
      buffer_delay_max[k] = 2;
      buffer_hold[k] = 1'b0;
      sweep_returns[k] = 0;
    end
    reset_top();
  end

  function automatic void reset_top();
    for (int k = 0; k < 2; k++) begin
      credits[k] = TAGS;
      sent_requests[k].delete();
      buffer_leave[k].delete();
      last_request[k] = -1000;
      last_scripted[k] = -1000;
      for (int t = 0; t < TAGS; t++)
        controller_owes[k][t] = 1'b0;
    end
  endfunction

  // TOP REGISTERS
  // The taps, the credit counters, the controller and the response buffers take the
  // bank's outputs at the same edge as the bank takes its inputs, and share its reset.
  task automatic take_tag(int kind, logic valid, logic [5:0] tag);
    request_t request;
    if (valid !== 1'b1)
      return;
    if (sent_requests[kind].size() == 0) begin
      fail($sformatf("tag %0d shown in cycle %0d with no request waiting for one", tag, now));
      return;
    end
    request = sent_requests[kind].pop_front();
    controller_owes[kind][tag] = 1'b1;
    controller_beats[kind][tag] = (kind == READ && request.len) ? 2 : 1;
    controller_answered[kind][tag] = 0;
    controller_answer_at[kind][tag] = now + 1 + random_range(answer_delay_min, answer_delay_max);
  endtask

  task automatic take_response(int kind, logic valid);
    longint leave;
    if (valid !== 1'b1)
      return;
    leave = now + 1 + random_range(buffer_delay_min[kind], buffer_delay_max[kind]);
    if (buffer_leave[kind].size() > 0 && leave < buffer_leave[kind][$])
      leave = buffer_leave[kind][$];
    buffer_leave[kind].push_back(leave);
    if (buffer_leave[kind].size() > BUFFER_ENTRIES)
      fail($sformatf("%0d entries in the %s response buffer in cycle %0d", buffer_leave[kind].size(),
                     kind == READ ? "read" : "write", now));
  endtask

  // DRIVERS
  task automatic drive_request(int kind, longint drive_cycle);
    request_t request;
    bit       send;
    send = !request_hold[kind] && request_queue[kind].size() > 0 && credits[kind] > 0 && ready_next
           && drive_cycle - last_request[kind] >= longint'(request_queue[kind][0].spacing)
           && !chance(request_idle_percent);
    if (send) begin
      request = request_queue[kind].pop_front();
      credits[kind]--;
      last_request[kind] = drive_cycle;
      sent_requests[kind].push_back(request);
    end else begin
      request = '0;
      request.id = 11'(random32());
      request.len = 1'(random32());
      request.final_piece = 1'(random32());
      send = junk_while_not_ready && !ready_next;
    end
    if (kind == READ) begin
      ar_req_valid <= send;
      ar_req_id <= request.id;
      ar_req_len <= request.len;
      ar_req_final <= request.final_piece;
    end else begin
      aw_req_valid <= send;
      aw_req_id <= request.id;
    end
  endtask

  function automatic int pick_answer(int kind, longint drive_cycle);
    int candidates[$];
    for (int t = 0; t < TAGS; t++)
      if (controller_owes[kind][t] && controller_answered[kind][t] < controller_beats[kind][t]
          && controller_answer_at[kind][t] <= drive_cycle)
        candidates.push_back(t);
    if (candidates.size() == 0)
      return -1;
    return candidates[random_below(candidates.size())];
  endfunction

  task automatic drive_return(int kind, longint drive_cycle, logic rst_n_next);
    scripted_return_t entry;
    int               tag;
    bit               send;
    logic [255:0]     data;
    logic [1:0]       resp;
    send = 1'b0;
    tag = int'(random32() % TAGS);
    if (script[kind].size() > 0 && drive_cycle - last_scripted[kind] >= longint'(script[kind][0].spacing)) begin
      entry = script[kind].pop_front();
      last_scripted[kind] = drive_cycle;
      tag = int'(entry.tag);
      send = 1'b1;
      if (!entry.stray) begin
        if (!controller_owes[kind][tag] || controller_answered[kind][tag] >= controller_beats[kind][tag])
          fail($sformatf("bench: scripted answer in cycle %0d to tag %0d, which the controller does not owe", drive_cycle, tag));
        else
          note_answer(kind, tag, drive_cycle);
      end
    end else if (junk_while_not_ready && !ready_next) begin
      send = 1'b1;
    end else if (!answer_hold[kind]) begin
      tag = pick_answer(kind, drive_cycle);
      if (tag >= 0) begin
        send = 1'b1;
        note_answer(kind, tag, drive_cycle);
      end else begin
        tag = int'(random32() % TAGS);
      end
    end
    if (send && rst_n_next && !ready_next)
      sweep_returns[kind]++;
    data = random_data();
    resp = 2'(random32());
    if (kind == READ) begin
      r_ret_valid <= send;
      r_ret_tag <= 6'(tag);
      r_ret_data <= data;
      r_ret_resp <= resp;
    end else begin
      b_ret_valid <= send;
      b_ret_tag <= 6'(tag);
      b_ret_resp <= resp;
    end
  endtask

  function automatic void note_answer(int kind, int tag, longint drive_cycle);
    controller_answered[kind][tag]++;
    controller_answer_at[kind][tag] = drive_cycle + 1 + random_range(beat_gap_min, beat_gap_max);
    if (controller_answered[kind][tag] >= controller_beats[kind][tag])
      controller_owes[kind][tag] = 1'b0;
  endfunction

  task automatic drive_buffer_credit(int kind, longint drive_cycle, logic rst_n_next);
    bit pulse;
    pulse = 1'b0;
    if (!buffer_hold[kind] && buffer_leave[kind].size() > 0 && buffer_leave[kind][0] <= drive_cycle) begin
      void'(buffer_leave[kind].pop_front());
      pulse = 1'b1;
    end else if (!rst_n_next && credit_junk_in_reset) begin
      pulse = 1'b1;
    end
    if (kind == READ)
      r_rsp_credit <= pulse;
    else
      b_rsp_credit <= pulse;
  endtask

  // CYCLE STEP
  // The pins hold cycle `now` at this edge; the drivers set them for cycle now + 1.
  always @(posedge clk) begin
    logic rst_n_next;
    if (rst_n !== 1'b1) begin
      reset_top();
      top_reset_seen = 1'b1;
      top_high_edges = 0;
    end else begin
      take_tag(READ, ar_tag_valid, ar_tag);
      take_tag(WRITE, aw_tag_valid, aw_tag);
      take_response(READ, r_rsp_valid);
      take_response(WRITE, b_rsp_valid);
      if (ar_credit === 1'b1)
        credits[READ]++;
      if (aw_credit === 1'b1)
        credits[WRITE]++;
      top_high_edges++;
    end
    ready_next = top_reset_seen && top_high_edges >= SWEEP_CYCLES;
    if (ready_next && ready_from == NEVER)
      ready_from = now + 1;

    rst_n_next = !(now + 1 >= reset_from && now + 1 < reset_until);
    if (!rst_n_next)
      ready_from = NEVER;
    rst_n <= rst_n_next;
    drive_request(READ, now + 1);
    drive_request(WRITE, now + 1);
    drive_return(READ, now + 1, rst_n_next);
    drive_return(WRITE, now + 1, rst_n_next);
    drive_buffer_credit(READ, now + 1, rst_n_next);
    drive_buffer_credit(WRITE, now + 1, rst_n_next);
    now++;
  end

  // RUN HELPERS
  // Runs act between edges, so the next edge sees what they queue.
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ready();
    while (now < reset_until || !ready_next)
      @(negedge clk);
  endtask

  function automatic request_t make_request(logic [10:0] id, logic len, logic final_piece, int spacing);
    request_t request;
    request.id = id;
    request.len = len;
    request.final_piece = final_piece;
    request.spacing = 16'(spacing < 1 ? 1 : spacing);
    return request;
  endfunction

  task automatic push_read(logic [10:0] id, logic len, logic final_piece, int spacing = 1);
    request_queue[READ].push_back(make_request(id, len, final_piece, spacing));
  endtask

  task automatic push_write(logic [10:0] id, int spacing = 1);
    request_queue[WRITE].push_back(make_request(id, 1'b0, 1'b0, spacing));
  endtask

  task automatic answer(int kind, int tag, int spacing = 1);
    script[kind].push_back('{tag: 6'(tag), stray: 1'b0, spacing: 16'(spacing)});
  endtask

  task automatic send_stray(int kind, int tag, int spacing = 1);
    script[kind].push_back('{tag: 6'(tag), stray: 1'b1, spacing: 16'(spacing)});
  endtask

  task automatic wait_requests_sent(int limit = 20000);
    longint start;
    start = now;
    while ((request_queue[READ].size() > 0 || request_queue[WRITE].size() > 0) && now - start < limit)
      @(negedge clk);
    if (request_queue[READ].size() > 0 || request_queue[WRITE].size() > 0)
      fail($sformatf("bench: %0d reads and %0d writes still queued after %0d cycles", request_queue[READ].size(),
                     request_queue[WRITE].size(), limit));
  endtask

  task automatic wait_script_sent(int limit = 20000);
    longint start;
    start = now;
    while ((script[READ].size() > 0 || script[WRITE].size() > 0) && now - start < limit)
      @(negedge clk);
    if (script[READ].size() > 0 || script[WRITE].size() > 0)
      fail($sformatf("bench: scripted returns still queued after %0d cycles", limit));
  endtask

  // Tags shown for every request sent, so the open counts are final
  task automatic wait_tags_shown();
    while (request_queue[READ].size() > 0 || request_queue[WRITE].size() > 0
           || sent_requests[READ].size() > 0 || sent_requests[WRITE].size() > 0)
      @(negedge clk);
  endtask

  function automatic bit drained();
    return request_queue[READ].size() == 0 && request_queue[WRITE].size() == 0
           && sent_requests[READ].size() == 0 && sent_requests[WRITE].size() == 0
           && script[READ].size() == 0 && script[WRITE].size() == 0
           && u_model.open_count(READ) == 0 && u_model.open_count(WRITE) == 0
           && buffer_leave[READ].size() == 0 && buffer_leave[WRITE].size() == 0
           && credits[READ] == TAGS && credits[WRITE] == TAGS && u_model.credits_balanced();
  endfunction

  task automatic drain(int limit = 20000);
    longint start;
    answer_hold[READ] = 1'b0;
    answer_hold[WRITE] = 1'b0;
    request_hold[READ] = 1'b0;
    request_hold[WRITE] = 1'b0;
    buffer_hold[READ] = 1'b0;
    buffer_hold[WRITE] = 1'b0;
    start = now;
    while (!drained() && now - start < limit)
      @(negedge clk);
    wait_cycles(6);
    if (!drained())
      fail($sformatf("not drained after %0d cycles: %0d reads and %0d writes open, credits %0d and %0d",
                     limit, u_model.open_count(READ), u_model.open_count(WRITE), credits[READ], credits[WRITE]));
  endtask

  // Reset falling after `delay` further cycles and low for `length` cycles
  task automatic reset_pulse(int length, int delay = 0);
    reset_from = now + 1 + delay;
    reset_until = reset_from + length;
  endtask

  // WATCHDOG
  longint watchdog_cycles = 60000;

  always @(negedge clk) begin
    if (now > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      $finish;
    end
    if (u_model.open_count(READ) + u_model.open_count(WRITE) > 0 && !answer_hold[READ] && !answer_hold[WRITE]
        && now - u_model.last_activity > 2000) begin
      fail($sformatf("watchdog: nothing moved for 2000 cycles with %0d reads and %0d writes open",
                     u_model.open_count(READ), u_model.open_count(WRITE)));
      $finish;
    end
  end

  // RUN HELPERS FOR IDS AND TIMING
  function automatic logic [10:0] id_in_slot(int slot, int low);
    return {8'(slot), 3'(low)};
  endfunction

  function automatic logic [10:0] random_id();
    return 11'(random32());
  endfunction

  // Distinct random slots, for requests that must each open their own chain
  function automatic void distinct_slots(int count, output int slots[$]);
    bit used [SLOTS];
    int slot;
    slots.delete();
    for (int s = 0; s < SLOTS; s++)
      used[s] = 1'b0;
    while (slots.size() < count) begin
      slot = random_below(SLOTS);
      if (!used[slot]) begin
        used[slot] = 1'b1;
        slots.push_back(slot);
      end
    end
  endfunction

  // Returns between edges of cycle `target` - 1, so that what is queued now is driven in `target`
  task automatic wait_until(longint target);
    if (now >= target)
      fail($sformatf("bench: cycle %0d already passed (now %0d)", target, now));
    while (now < target - 1)
      @(negedge clk);
  endtask

  task automatic wait_open(int reads, int writes, int limit = 5000);
    longint start;
    start = now;
    while ((u_model.open_count(READ) != reads || u_model.open_count(WRITE) != writes
            || sent_requests[READ].size() > 0 || sent_requests[WRITE].size() > 0) && now - start < limit)
      @(negedge clk);
    if (u_model.open_count(READ) != reads || u_model.open_count(WRITE) != writes)
      fail($sformatf("bench: %0d reads and %0d writes open, expected %0d and %0d", u_model.open_count(READ),
                     u_model.open_count(WRITE), reads, writes));
  endtask

  // Waits for the next free of a tag of each kind, which must come after the call
  task automatic wait_both_free(int tag, int limit = 2000);
    longint start;
    longint read_frees;
    longint write_frees;
    start = now;
    read_frees = u_model.tag_frees[READ][tag];
    write_frees = u_model.tag_frees[WRITE][tag];
    while ((u_model.tag_frees[READ][tag] == read_frees || u_model.tag_frees[WRITE][tag] == write_frees)
           && now - start < limit)
      @(negedge clk);
    if (u_model.tag_frees[READ][tag] == read_frees || u_model.tag_frees[WRITE][tag] == write_frees)
      fail($sformatf("bench: read or write tag %0d not freed within %0d cycles", tag, limit));
  endtask

  task automatic expect_left(int kind, int tag, int beat, longint leave);
    if (u_model.beat_left[kind][tag][beat] != leave)
      fail($sformatf("%s response %0d of tag %0d left in cycle %0d, expected %0d", kind == READ ? "read" : "write",
                     beat, tag, u_model.beat_left[kind][tag][beat], leave));
  endtask

  task automatic hold_answers();
    answer_hold[READ] = 1'b1;
    answer_hold[WRITE] = 1'b1;
  endtask

  task automatic prompt_buffers();
    for (int k = 0; k < 2; k++) begin
      buffer_delay_min[k] = 0;
      buffer_delay_max[k] = 0;
    end
  endtask

  task automatic set_buffer_delay(int low, int high);
    for (int k = 0; k < 2; k++) begin
      buffer_delay_min[k] = low;
      buffer_delay_max[k] = high;
    end
  endtask

  // RANDOM TRAFFIC
  // Part of the IDs come from a small pool of shared and sibling slots, so that chains form.
  logic [10:0] id_pool [$];

  task automatic fill_id_pool(int count);
    int slot;
    id_pool.delete();
    while (id_pool.size() < count) begin
      slot = random_below(SLOTS);
      id_pool.push_back(id_in_slot(slot, random_below(8)));
      id_pool.push_back(id_in_slot(slot ^ 1, random_below(8)));
      id_pool.push_back(id_in_slot(slot, random_below(8)));
    end
  endtask

  function automatic logic [10:0] traffic_id(int pool_percent);
    if (id_pool.size() > 0 && chance(pool_percent))
      return id_pool[random_below(id_pool.size())];
    return random_id();
  endfunction

  task automatic queue_traffic(int reads, int writes, int pool_percent);
    int total;
    total = (reads > writes) ? reads : writes;
    for (int i = 0; i < total; i++) begin
      if (i < reads)
        push_read(traffic_id(pool_percent), 1'(chance(two_beat_percent)), 1'(random32()));
      if (i < writes)
        push_write(traffic_id(pool_percent));
    end
  endtask

  task automatic run_random(int variant);
    fill_id_pool(variant == 0 ? 12 : 4);

    // mixed traffic, prompt buffers
    request_idle_percent = 30;
    answer_delay_min = 1;
    answer_delay_max = variant == 0 ? 30 : 80;
    beat_gap_min = 0;
    beat_gap_max = 6;
    two_beat_percent = variant == 0 ? 50 : 85;
    set_buffer_delay(0, 3);
    queue_traffic(900, 900, variant == 0 ? 50 : 80);
    wait_requests_sent();

    // slow buffers, so responses wait for credits
    set_buffer_delay(4, 40);
    request_idle_percent = 0;
    answer_delay_max = 10;
    queue_traffic(500, 500, 50);
    wait_requests_sent();

    // answers held until many are open, then let go at once
    set_buffer_delay(0, 2);
    for (int round = 0; round < 6; round++) begin
      hold_answers();
      queue_traffic(random_range(20, 64), random_range(20, 64), 60);
      wait_cycles(random_range(60, 200));
      answer_hold[READ] = 1'b0;
      answer_hold[WRITE] = 1'b0;
      wait_cycles(random_range(10, 80));
    end
    wait_requests_sent();

    // IDs over all 11 bits
    request_idle_percent = 10;
    answer_delay_max = 40;
    set_buffer_delay(0, 6);
    queue_traffic(600, 600, 0);
    wait_requests_sent();
    drain();
  endtask

  // ORDERING
  // Requests of one slot, or of the two slots of one tail-table row, on consecutive cycles
  task automatic back_to_back(int count, int slot, bit siblings, bit newest_first);
    int tags [2][$];
    hold_answers();
    for (int i = 0; i < count; i++) begin
      int this_slot;
      this_slot = (siblings && i % 2 == 1) ? slot ^ 1 : slot;
      push_read(id_in_slot(this_slot, random_below(8)), 1'(random32()), 1'(random32()));
      push_write(id_in_slot(this_slot, random_below(8)));
    end
    wait_requests_sent();
    wait_tags_shown();
    for (int k = 0; k < 2; k++) begin
      tags[k].delete();
      for (int t = 0; t < TAGS; t++)
        if (controller_owes[k][t])
          tags[k].push_back(t);
      if (newest_first)
        tags[k].reverse();
      else
        tags[k] = shuffled(tags[k]);
      foreach (tags[k][i]) begin
        answer(k, tags[k][i], 1 + random_below(3));
        if (controller_beats[k][tags[k][i]] == 2)
          answer(k, tags[k][i], 1 + random_below(3));
      end
    end
    wait_script_sent();
    drain();
  endtask

  // One open tag of a slot is released in cycle `release_cycle`; a second request of the slot, or
  // of its sibling, arrives at `release_cycle` + offset and is answered at `release_cycle` + answer_offset.
  task automatic link_race(int slot, bit sibling, int offset, int answer_offset, bit two_beats);
    int     first_tag;
    int     second_tag;
    longint answer_cycle;
    longint release_cycle;
    longint request_cycle;
    logic [10:0] second_id;
    hold_answers();
    first_tag = u_model.lowest_free(READ);
    push_read(id_in_slot(slot, random_below(8)), 1'b0, 1'b1);
    push_write(id_in_slot(slot, random_below(8)));
    wait_requests_sent();
    wait_tags_shown();
    answer_cycle = now + 8;
    release_cycle = answer_cycle + 3;
    request_cycle = release_cycle + offset;
    second_id = id_in_slot(sibling ? slot ^ 1 : slot, random_below(8));
    if (request_cycle < answer_cycle) begin
      wait_until(request_cycle);
      push_read(second_id, 1'(two_beats), 1'b1);
      push_write(second_id);
      wait_until(answer_cycle);
      answer(READ, first_tag);
      answer(WRITE, first_tag);
    end else begin
      wait_until(answer_cycle);
      answer(READ, first_tag);
      answer(WRITE, first_tag);
      wait_until(request_cycle);
      push_read(second_id, 1'(two_beats), 1'b1);
      push_write(second_id);
    end
    wait_tags_shown();
    if (now < release_cycle + 2)
      wait_until(release_cycle + 2);
    expect_left(READ, first_tag, 0, release_cycle);
    expect_left(WRITE, first_tag, 0, release_cycle);
    second_tag = -1;
    for (int t = 0; t < TAGS; t++)
      if (controller_owes[READ][t])
        second_tag = t;
    if (second_tag < 0 || !controller_owes[WRITE][second_tag]) begin
      fail("bench: second request of the race not held by the controller");
      drain();
      return;
    end
    if (release_cycle + answer_offset > now) begin
      wait_until(release_cycle + answer_offset);
    end
    answer(READ, second_tag);
    answer(WRITE, second_tag);
    if (two_beats)
      answer(READ, second_tag, 1 + random_below(3));
    wait_script_sent();
    drain();
  endtask

  // Deep chains of a few IDs answered out of order, pieces of one upstream read linked in order
  task automatic deep_chains();
    int slot;
    int tags [$];
    set_buffer_delay(0, 2);
    for (int round = 0; round < 4; round++) begin
      hold_answers();
      slot = random_below(SLOTS);
      for (int i = 0; i < 60; i++) begin
        int pick;
        pick = random_below(3);
        push_read(id_in_slot(pick == 2 ? slot ^ 1 : slot, pick), 1'(chance(70)), 1'(i % 4 == 3));
        push_write(id_in_slot(pick == 2 ? slot ^ 1 : slot, pick));
      end
      wait_requests_sent();
      wait_tags_shown();
      for (int k = 0; k < 2; k++) begin
        tags.delete();
        for (int t = 0; t < TAGS; t++)
          if (controller_owes[k][t])
            tags.push_back(t);
        if (round % 2 == 0)
          tags.reverse();
        else
          tags = shuffled(tags);
        foreach (tags[i]) begin
          answer(k, tags[i], 1);
          if (controller_beats[k][tags[i]] == 2)
            answer(k, tags[i], 1 + random_below(2));
        end
      end
      wait_script_sent();
      drain();
    end
  endtask

  // A tail entry left by a freed tag that now belongs to another slot must not link
  task automatic stale_tail();
    int slot_a;
    int slot_b;
    int tag;
    slot_a = random_below(SLOTS);
    slot_b = (slot_a + 17) % SLOTS;
    hold_answers();
    tag = u_model.lowest_free(READ);
    push_read(id_in_slot(slot_a, 1), 1'b0, 1'b1);
    push_write(id_in_slot(slot_a, 1));
    wait_requests_sent();
    wait_tags_shown();
    answer(READ, tag);
    answer(WRITE, tag);
    wait_both_free(tag);
    push_read(id_in_slot(slot_b, 2), 1'b0, 1'b1);
    push_write(id_in_slot(slot_b, 2));
    push_read(id_in_slot(slot_a, 3), 1'b1, 1'b1, 2);
    push_write(id_in_slot(slot_a, 3), 2);
    wait_requests_sent();
    wait_tags_shown();
    // the first of these holds the stale tag; the later request of slot_a must not wait for it
    answer(READ, tag + 1);
    answer(READ, tag + 1);
    answer(WRITE, tag + 1);
    wait_both_free(tag + 1);
    if (!u_model.live[READ][tag] || !u_model.live[WRITE][tag])
      fail("bench: stale-tail case lost its held tag");
    drain();
  endtask

  task automatic run_ordering();
    int slot;
    prompt_buffers();
    for (int count = 2; count <= 9; count++) begin
      slot = random_below(SLOTS);
      back_to_back(count, slot, 1'b0, 1'b1);
      back_to_back(count, slot, 1'b1, 1'b1);
      back_to_back(count, random_below(SLOTS), 1'b1, 1'b0);
    end
    for (int offset = -5; offset <= 5; offset++) begin
      for (int answer_offset = -4; answer_offset <= 4; answer_offset++) begin
        slot = random_below(SLOTS);
        link_race(slot, 1'b0, offset, offset + 3 + answer_offset, answer_offset % 2 == 0);
      end
      link_race(random_below(SLOTS), 1'b1, offset, offset + 4, 1'b1);
    end
    stale_tail();
    deep_chains();
    stale_tail();
  endtask

  // FULL TABLES
  // A random tag below `count` that heads its chain in both kinds; tag 0 always does
  function automatic int random_head(int count);
    int tag;
    for (int attempt = 0; attempt < 200; attempt++) begin
      tag = random_below(count);
      if (u_model.chain_head[READ][int'(slot_of(u_model.tag_id[READ][tag]))] == tag
          && u_model.chain_head[WRITE][int'(slot_of(u_model.tag_id[WRITE][tag]))] == tag)
        return tag;
    end
    return 0;
  endfunction

  task automatic run_full();
    int     tag;
    longint release_cycle;
    set_buffer_delay(0, 1);
    for (int round = 0; round < 4; round++) begin
      hold_answers();
      two_beat_percent = round * 33;
      fill_id_pool(round == 3 ? 2 : 10);
      queue_traffic(TAGS + 6, TAGS + 6, round == 2 ? 100 : 50);
      wait_open(TAGS, TAGS);

      // credits spent: the top sends nothing more
      wait_cycles(40);
      if (request_queue[READ].size() != 6 || request_queue[WRITE].size() != 6 || credits[READ] != 0 || credits[WRITE] != 0)
        fail($sformatf("bench: with every tag open %0d reads and %0d writes still queued, credits %0d and %0d",
                       request_queue[READ].size(), request_queue[WRITE].size(), credits[READ], credits[WRITE]));

      // one tag of each kind freed: the next request takes exactly that tag
      tag = random_head(TAGS);
      answer(READ, tag);
      if (controller_beats[READ][tag] == 2)
        answer(READ, tag);
      answer(WRITE, tag);
      wait_both_free(tag);
      wait_open(TAGS, TAGS);
      if (!u_model.live[READ][tag] || !u_model.live[WRITE][tag])
        fail($sformatf("bench: freed tag %0d not taken again by the waiting request", tag));
      drain();
    end

    // 63 open and one credit in hand: a request in the cycle of a credit pulse takes the freed tag
    two_beat_percent = 0;
    for (int offset = -1; offset <= 1; offset++) begin
      hold_answers();
      fill_id_pool(10);
      queue_traffic(TAGS - 1, TAGS - 1, 0);
      wait_open(TAGS - 1, TAGS - 1);
      tag = random_head(TAGS - 1);
      answer(READ, tag);
      answer(WRITE, tag);
      if (controller_beats[READ][tag] == 2)
        fail("bench: expected single-beat pieces");
      release_cycle = now + 1 + 3;
      wait_until(release_cycle + offset);
      push_read(random_id(), 1'b0, 1'b1);
      push_write(random_id());
      wait_requests_sent();
      wait_tags_shown();
      expect_left(READ, tag, 0, release_cycle);
      if (u_model.live[READ][tag] != (offset >= 0) || u_model.live[READ][TAGS - 1] != (offset < 0))
        fail($sformatf("the request %0d cycles from the credit pulse of tag %0d took the wrong tag", offset, tag));
      drain();
    end

    // all 64 of each kind in one slot, then in a sibling pair, answered newest first
    for (int pair = 0; pair < 2; pair++) begin
      int slot;
      int tags [$];
      hold_answers();
      slot = random_below(SLOTS);
      for (int i = 0; i < TAGS; i++) begin
        push_read(id_in_slot(pair && i % 2 ? slot ^ 1 : slot, random_below(8)), 1'(chance(50)), 1'(chance(50)));
        push_write(id_in_slot(pair && i % 2 ? slot ^ 1 : slot, random_below(8)));
      end
      wait_open(TAGS, TAGS);
      for (int k = 0; k < 2; k++) begin
        for (int t = TAGS - 1; t >= 0; t--) begin
          answer(k, t, 1);
          if (controller_beats[k][t] == 2)
            answer(k, t, 1);
        end
      end
      wait_script_sent();
      drain();
    end

    round_robin_lap();
  endtask

  // ROUND ROBIN LAP
  // The given one-beat tags leave on arrival into the read buffer, which keeps them, so the bank
  // has no read credit until buffer_hold is cleared.
  task automatic fill_read_buffer(int tags [$]);
    buffer_hold[READ] = 1'b1;
    foreach (tags[i])
      answer(READ, tags[i]);
    wait_script_sent();
    wait_cycles(6);
    if (buffer_leave[READ].size() != BUFFER_ENTRIES)
      fail($sformatf("bench: %0d entries held in the read buffer, expected %0d", buffer_leave[READ].size(),
                     BUFFER_ENTRIES));
  endtask

  // A held two-beat tag is picked alone, and at its grant its beat 1 contests the round robin's
  // pick of one of two held single tags. Contests go to each side in turn, so a round that the
  // beat 1 wins is followed by one that the pick must win, and the next contest is the follower's.
  task automatic prime_follow_turn();
    int slots [$];
    int fillers [$];
    int first;
    for (int round = 0; round < 2; round++) begin
      hold_answers();
      prompt_buffers();
      distinct_slots(3 + BUFFER_ENTRIES, slots);
      first = u_model.lowest_free(READ);
      push_read(id_in_slot(slots[0], random_below(8)), 1'b1, 1'b1);
      for (int i = 1; i < slots.size(); i++)
        push_read(id_in_slot(slots[i], random_below(8)), 1'b0, 1'b1);
      wait_open(slots.size(), 0);
      fillers.delete();
      for (int i = 3; i < slots.size(); i++)
        fillers.push_back(first + i);
      fill_read_buffer(fillers);

      // the two-beat tag first, so that it is the pick
      answer(READ, first);
      answer(READ, first);
      wait_script_sent();
      wait_cycles(4);
      answer(READ, first + 1);
      answer(READ, first + 2);
      wait_script_sent();
      wait_cycles(4);
      buffer_hold[READ] = 1'b0;
      drain();
      if (u_model.beat_left[READ][first][1] != u_model.beat_left[READ][first][0] + 1)
        return;
      if (round == 1)
        fail("beat 1 of a picked two-beat tag won two contests in a row against the round robin's pick");
    end
  endtask

  // Tag 63's read waits for a whole lap of the round robin while the other tags and a stream of
  // arrivals go first. Four reads fill the read buffer, so nothing more leaves, and tags 0 to 63
  // then open in order. Tags 0 to 62 are two-beat pieces in four chains of interleaved tags. With
  // the first contest the follower's, each pick's beat 1 wins its contest and the next tag of its
  // chain loses the following one, so that tag waits for its turn in tag order. Tag 0 is held alone
  // first, so the lap starts after it. Once credits flow one a cycle, one-beat reads in free slots
  // of their own are requested and answered as fast as tags come free. An arrival can only win
  // every other contest with the held grants, and each loser waits for the round robin behind tag
  // 63 with its tag, so the free tags limit the arrivals ahead of tag 63.
  localparam int LAP_CHAINS = 4;
  localparam longint LAP_LIMIT = 3000;

  task automatic round_robin_lap();
    int     slots [$];
    int     fillers [$];
    int     watched;
    int     first_arrival_slot;
    int     next_slot;
    int     slot;
    int     delay_min;
    int     delay_max;
    bit     final_piece;
    longint frees;
    longint start;
    longint responses_before;
    longint arrivals_before;
    longint ahead;
    longint arrivals_ahead;
    prime_follow_turn();
    hold_answers();
    prompt_buffers();
    for (int s = 0; s < SLOTS; s++)
      slots.push_back(s);
    slots = shuffled(slots);
    watched = TAGS - 1;
    if (u_model.open_count(READ) != 0)
      fail("bench: read tags open before the round robin lap");

    // the buffer fills, then tags 0 to 63 open in order
    for (int t = 0; t < BUFFER_ENTRIES; t++) begin
      push_read(id_in_slot(slots[LAP_CHAINS + 1 + t], random_below(8)), 1'b0, 1'b1);
      fillers.push_back(t);
    end
    wait_open(BUFFER_ENTRIES, 0);
    fill_read_buffer(fillers);
    for (int t = 0; t < TAGS; t++) begin
      if (t == watched)
        push_read(id_in_slot(slots[LAP_CHAINS], random_below(8)), 1'b0, 1'b1);
      else begin
        final_piece = 1'(random32());
        push_read(id_in_slot(slots[t % LAP_CHAINS], random_below(8)), 1'b1, final_piece);
      end
    end
    wait_open(TAGS, 0);

    // tag 0 becomes the pick, then every other beat is held
    answer(READ, 0);
    answer(READ, 0);
    wait_script_sent();
    wait_cycles(4);
    for (int t = 1; t < TAGS; t++)
      repeat (controller_beats[READ][t])
        answer(READ, t);
    wait_script_sent();
    wait_cycles(4);
    if (u_model.held_count(READ) != 2 * TAGS - 1)
      fail($sformatf("bench: %0d read beats held before the lap, expected %0d", u_model.held_count(READ),
                     2 * TAGS - 1));

    // arrivals queued from the first cycle, credits one a cycle from the fourth
    delay_min = answer_delay_min;
    delay_max = answer_delay_max;
    answer_delay_min = 0;
    answer_delay_max = 0;
    answer_hold[READ] = 1'b0;
    frees = u_model.tag_frees[READ][watched];
    u_model.passed_over_max = 0;
    responses_before = u_model.responses_checked[READ];
    arrivals_before = u_model.arrival_releases[READ];
    first_arrival_slot = LAP_CHAINS + 1 + BUFFER_ENTRIES;
    next_slot = first_arrival_slot;
    start = now;
    while (u_model.tag_frees[READ][watched] == frees && now - start < LAP_LIMIT) begin
      ahead = u_model.responses_checked[READ] - responses_before;
      arrivals_ahead = u_model.arrival_releases[READ] - arrivals_before;
      if (request_queue[READ].size() < 2) begin
        do begin
          slot = slots[next_slot];
          next_slot = (next_slot + 1 == SLOTS) ? first_arrival_slot : next_slot + 1;
        end while (u_model.chain_head[READ][slot] >= 0);
        push_read(id_in_slot(slot, random_below(8)), 1'b0, 1'b1);
      end
      if (now - start == 3)
        buffer_hold[READ] = 1'b0;
      @(negedge clk);
    end
    request_queue[READ].delete();
    if (u_model.tag_frees[READ][watched] == frees)
      fail($sformatf("bench: read tag %0d not freed within %0d cycles of the lap", watched, LAP_LIMIT));
    $display("round robin lap: read tag %0d passed over %0d cycles with a credit, ahead of it %0d waiting, %0d arrivals",
             watched, u_model.passed_over[READ][watched][0], ahead - arrivals_ahead, arrivals_ahead);
    drain();
    $display("FIGURE round_robin_wait_max_cycles %0d", u_model.passed_over_max);
    answer_delay_min = delay_min;
    answer_delay_max = delay_max;
  endtask

  // EVERY TAG NUMBER
  // Tags 0 to n open, and tag n answered while nothing else is held, so it leaves alone.
  task automatic run_tags();
    int     slots [$];
    longint answer_cycle;
    prompt_buffers();
    for (int n = 0; n < TAGS; n++) begin
      hold_answers();
      distinct_slots(2 * (n + 1), slots);
      for (int i = 0; i <= n; i++) begin
        push_read(id_in_slot(slots[i], random_below(8)), 1'(random32()), 1'(random32()));
        push_write(id_in_slot(slots[n + 1 + i], random_below(8)));
      end
      wait_open(n + 1, n + 1);
      for (int t = 0; t <= n; t++)
        if (!controller_owes[READ][t] || !controller_owes[WRITE][t])
          fail($sformatf("tags 0 to %0d not all given for %0d requests", n, n + 1));
      answer_cycle = now + 1;
      answer(READ, n);
      if (controller_beats[READ][n] == 2)
        answer(READ, n);
      answer(WRITE, n);
      wait_both_free(n);
      expect_left(READ, n, 0, answer_cycle + 3);
      if (u_model.tag_beats[READ][n] == 2)
        expect_left(READ, n, 1, answer_cycle + 4);
      expect_left(WRITE, n, 0, answer_cycle + 3);
      answer_delay_min = 1;
      answer_delay_max = 8;
      drain();
    end
  endtask

  // STRAY RETURNS
  task automatic run_stray();
    int     tag;
    longint release_cycle;
    longint start;
    longint sweep_before [2];
    longint strays_before [2];
    prompt_buffers();

    // tags never given since the reset
    for (int t = 0; t < TAGS; t++) begin
      send_stray(READ, t, 1 + random_below(2));
      send_stray(WRITE, TAGS - 1 - t, 1 + random_below(2));
    end
    wait_script_sent();
    wait_cycles(4);
    if (u_model.strays_seen[READ] != TAGS || u_model.strays_seen[WRITE] != TAGS)
      fail($sformatf("%0d and %0d stray pulses for 64 returns of each kind to tags never given", u_model.strays_seen[READ],
                     u_model.strays_seen[WRITE]));

    // freed tags
    queue_traffic(20, 20, 0);
    wait_requests_sent();
    drain();
    for (int t = 0; t < 24; t++) begin
      send_stray(READ, random_below(TAGS));
      send_stray(WRITE, random_below(TAGS));
    end
    wait_script_sent();
    drain();

    // beats beyond a piece's length and a second B, held behind an unanswered head
    for (int round = 0; round < 4; round++) begin
      int slot;
      slot = random_below(SLOTS);
      hold_answers();
      tag = u_model.lowest_free(READ);
      push_read(id_in_slot(slot, 0), 1'b0, 1'b1);
      push_read(id_in_slot(slot, 1), 1'(round % 2), 1'b1);
      push_write(id_in_slot(slot, 0));
      push_write(id_in_slot(slot, 1));
      wait_open(2, 2);
      answer(READ, tag + 1);
      if (round % 2)
        answer(READ, tag + 1);
      answer(WRITE, tag + 1);
      send_stray(READ, tag + 1, 1 + round);
      send_stray(WRITE, tag + 1, 1 + round);
      wait_script_sent();
      wait_cycles(6);
      answer(READ, tag);
      answer(WRITE, tag);
      wait_script_sent();
      drain();
    end

    // returns around the free and the reuse of one tag
    for (int offset = 1; offset <= 6; offset++) begin
      hold_answers();
      tag = u_model.lowest_free(READ);
      push_read(random_id(), 1'b0, 1'b1);
      push_write(random_id());
      wait_open(1, 1);
      release_cycle = now + 1 + 3;
      answer(READ, tag);
      answer(WRITE, tag);
      // a new request in the cycle of the credit pulse takes the same tag, shown 2 cycles later
      if (offset < 3) begin
        wait_until(release_cycle - 3 + offset);
        send_stray(READ, tag);
        send_stray(WRITE, tag);
        wait_until(release_cycle);
        push_read(random_id(), 1'b0, 1'b1);
        push_write(random_id());
      end else begin
        wait_until(release_cycle);
        push_read(random_id(), 1'b0, 1'b1);
        push_write(random_id());
        if (offset > 3)
          wait_until(release_cycle - 3 + offset);
        send_stray(READ, tag);
        send_stray(WRITE, tag);
      end
      wait_script_sent();
      wait_tags_shown();
      wait_cycles(4);
      if (u_model.tag_use[READ][tag] < 2 || (offset <= 3 && !u_model.live[READ][tag]))
        fail("bench: the request in the cycle of the credit pulse did not take the freed tag");
      answer_hold[READ] = 1'b0;
      answer_hold[WRITE] = 1'b0;
      // the return at release_cycle + 1 was the new owner's answer, so the controller's own is stray
      drain();
    end

    // returns in the two cycles before a reset, in the cycle it falls, and during the sweep
    for (int round = 0; round < 3; round++) begin
      hold_answers();
      queue_traffic(12, 12, 0);
      wait_open(12, 12);
      start = now + 4;
      wait_until(start);
      for (int i = 0; i < 3; i++) begin
        send_stray(READ, i == 2 ? random_below(TAGS) : random_below(12));
        send_stray(WRITE, i == 2 ? random_below(TAGS) : 12 + random_below(TAGS - 12));
      end
      reset_pulse(round == 0 ? 1 : 8, 2);
      junk_while_not_ready = 1'b1;
      credit_junk_in_reset = 1'b1;
      for (int k = 0; k < 2; k++)
        sweep_before[k] = sweep_returns[k];

      // a return in every cycle of the sweep, each one stray
      wait_until(reset_until + 1);
      for (int k = 0; k < 2; k++)
        strays_before[k] = u_model.strays_seen[k];
      wait_ready();
      junk_while_not_ready = 1'b0;
      credit_junk_in_reset = 1'b0;

      // the discarded tags are stray after the sweep
      for (int t = 0; t < 12; t++) begin
        send_stray(READ, t);
        send_stray(WRITE, t);
      end
      wait_script_sent();
      wait_cycles(4);
      for (int k = 0; k < 2; k++) begin
        if (sweep_returns[k] - sweep_before[k] != SWEEP_CYCLES)
          fail($sformatf("bench: %0d %s returns in the sweep, expected one in each of its %0d cycles",
                         sweep_returns[k] - sweep_before[k], u_model.kind_name(k), SWEEP_CYCLES));
        if (u_model.strays_seen[k] - strays_before[k] != sweep_returns[k] - sweep_before[k] + 12)
          fail($sformatf("%0d stray %s pulses for %0d returns in the sweep and 12 to discarded tags",
                         u_model.strays_seen[k] - strays_before[k], u_model.kind_name(k),
                         sweep_returns[k] - sweep_before[k]));
      end
      drain();
    end
  endtask

  // RESETS ALONE
  // A reset of the bank's minimum length (one cycle) lands in traffic; the first cycle after it
  // and the first cycle that ready allows each carry a request and a return.
  task automatic check_first_access(longint ready_cycle);
    if (u_model.tag_use[READ][0] == 0 || u_model.requested_in[READ][0] != ready_cycle
        || u_model.requested_in[WRITE][0] != ready_cycle)
      fail($sformatf("the requests of the first ready cycle %0d did not take tag 0 (read from %0d, write from %0d)",
                     ready_cycle, u_model.requested_in[READ][0], u_model.requested_in[WRITE][0]));
  endtask

  task automatic reset_in_traffic(int length, bit in_sweep);
    longint fall;
    longint rise;
    longint strays_before [2];
    fall = now + 4;
    rise = fall + length;
    reset_from = fall;
    reset_until = rise;
    credit_junk_in_reset = 1'b1;
    junk_while_not_ready = 1'b1;

    // returns in the two cycles before the fall and in the cycle of the fall
    wait_until(fall - 2);
    for (int i = 0; i < 3; i++) begin
      send_stray(READ, random_below(TAGS));
      send_stray(WRITE, random_below(TAGS));
    end

    // requests in the cycle before the fall and in the cycle of the fall
    wait_until(fall - 1);
    for (int i = 0; i < 2; i++) begin
      request_queue[READ].push_front(make_request(random_id(), 1'(random32()), 1'b1, 1));
      request_queue[WRITE].push_front(make_request(random_id(), 1'b0, 1'b0, 1));
    end
    wait_until(fall + 1);
    if (last_request[READ] != fall && credits[READ] > 0)
      fail("bench: no request in the cycle of the reset fall");

    if (in_sweep) begin
      // a second reset in the middle of the sweep starts it again
      wait_until(rise + 40);
      fall = now + 1;
      rise = fall + length;
      reset_from = fall;
      reset_until = rise;
    end

    // the first cycle that ready allows takes a request of each kind and a stray return of each kind
    wait_until(rise + SWEEP_CYCLES);
    credit_junk_in_reset = 1'b0;
    junk_while_not_ready = 1'b0;
    request_queue[READ].push_front(make_request(random_id(), 1'(random32()), 1'b1, 1));
    request_queue[WRITE].push_front(make_request(random_id(), 1'b0, 1'b0, 1));
    send_stray(READ, 1 + random_below(TAGS - 1));
    send_stray(WRITE, 1 + random_below(TAGS - 1));

    // The junk returns of the sweep's last cycles are stray too, so the count starts once
    // their pulses are out and before the pulse of the first ready cycle's return.
    wait_until(rise + SWEEP_CYCLES + 3);
    strays_before[READ] = u_model.strays_seen[READ];
    strays_before[WRITE] = u_model.strays_seen[WRITE];
    wait_cycles(1);
    if (ready_from != rise + SWEEP_CYCLES)
      fail($sformatf("bench: ready expected from cycle %0d, predicted %0d", rise + SWEEP_CYCLES, ready_from));
    check_first_access(rise + SWEEP_CYCLES);
    if (u_model.strays_seen[READ] != strays_before[READ] + 1 || u_model.strays_seen[WRITE] != strays_before[WRITE] + 1)
      fail("a return in the first ready cycle to a tag discarded by the reset was not stray");
  endtask

  task automatic run_reset();
    fill_id_pool(10);
    request_idle_percent = 0;
    answer_delay_max = 40;
    set_buffer_delay(0, 4);
    for (int round = 0; round < 8; round++) begin
      if (round % 2)
        hold_answers();
      queue_traffic(random_range(30, 60), random_range(30, 60), 50);
      wait_cycles(random_range(20, 160));
      reset_in_traffic(round < 6 ? 1 : 8, round == 5 || round == 7);
      answer_hold[READ] = 1'b0;
      answer_hold[WRITE] = 1'b0;
      request_queue[READ].delete();
      request_queue[WRITE].delete();
      wait_cycles(random_range(0, 3));
    end
    queue_traffic(100, 100, 50);
    wait_requests_sent();
    drain();
  endtask

  // A held response whose earliest cycle comes while other chain heads arrive one a cycle. The
  // stream's earliest cycles start `offset` cycles from the held one's.
  task automatic stream_against_held(int heads, int offset);
    int     slots [$];
    int     held;
    longint answer_cycle;
    longint stream_start;
    hold_answers();
    prompt_buffers();
    distinct_slots(heads + 1, slots);
    push_read(id_in_slot(slots[0], 0), 1'b0, 1'b1);
    push_write(id_in_slot(slots[0], 0));
    push_read(id_in_slot(slots[0], 1), 1'(random32()), 1'b1);
    push_write(id_in_slot(slots[0], 1));
    for (int i = 1; i <= heads; i++) begin
      push_read(id_in_slot(slots[i], random_below(8)), 1'b0, 1'(random32()));
      push_write(id_in_slot(slots[i], random_below(8)));
    end
    wait_open(heads + 2, heads + 2);
    held = u_model.lowest_free(READ) - heads - 1;

    // the second request of the first slot comes back early and waits for its turn
    answer(READ, held);
    if (controller_beats[READ][held] == 2)
      answer(READ, held);
    answer(WRITE, held);
    wait_script_sent();
    wait_cycles(4);

    // Its head leaves at answer_cycle + 3, so the held one's earliest is answer_cycle + 4. The
    // head's answer is an arrival too, and takes its cycle within a stream that starts before it.
    answer_cycle = now + 4;
    stream_start = answer_cycle + 1 + offset;
    if (stream_start < answer_cycle) begin
      wait_until(stream_start);
      for (int i = 1; i <= heads; i++) begin
        if (stream_start + i - 1 == answer_cycle) begin
          answer(READ, held - 1);
          answer(WRITE, held - 1);
        end
        answer(READ, held + i);
        answer(WRITE, held + i);
      end
    end else begin
      wait_until(answer_cycle);
      answer(READ, held - 1);
      answer(WRITE, held - 1);
      answer(READ, held + 1, stream_start > answer_cycle ? int'(stream_start - answer_cycle) : 1);
      answer(WRITE, held + 1, stream_start > answer_cycle ? int'(stream_start - answer_cycle) : 1);
      for (int i = 2; i <= heads; i++) begin
        answer(READ, held + i);
        answer(WRITE, held + i);
      end
    end
    wait_script_sent();
    if (u_model.beat_left[READ][held - 1][0] != answer_cycle + 3 || u_model.beat_left[WRITE][held - 1][0] != answer_cycle + 3)
      fail($sformatf("head of the held response answered in cycle %0d left in cycles %0d and %0d", answer_cycle,
                     u_model.beat_left[READ][held - 1][0], u_model.beat_left[WRITE][held - 1][0]));
    drain();
  endtask

  // One slot's read chain of two-beat and one-beat pieces and its write chain come back while
  // their heads are held. Once the heads are answered, the responses that waited behind them
  // must leave one a cycle.
  localparam int CHAIN_PIECES = 20;

  task automatic chain_stream();
    int     slot;
    int     lengths [$];
    int     chain [2][$];
    int     answers [$];
    int     tag;
    int     count;
    longint answer_cycle;
    longint expected;
    longint first_left [2];
    longint last_left [2];
    string  gap [2];
    real    rate;
    hold_answers();
    prompt_buffers();
    slot = random_below(SLOTS);
    for (int i = 0; i < 2 * CHAIN_PIECES; i++)
      lengths.push_back(i < CHAIN_PIECES);
    lengths = shuffled(lengths);
    lengths.push_front(random_below(2));
    foreach (lengths[i])
      push_read(id_in_slot(slot, random_below(8)), 1'(lengths[i]), 1'(random32()));
    for (int i = 0; i <= CHAIN_PIECES; i++)
      push_write(id_in_slot(slot, random_below(8)));
    wait_open(2 * CHAIN_PIECES + 1, CHAIN_PIECES + 1);

    // tags in chain order
    for (int k = 0; k < 2; k++) begin
      tag = u_model.chain_head[k][slot];
      while (tag >= 0) begin
        chain[k].push_back(tag);
        tag = u_model.next_in_chain[k][tag];
      end
    end
    if (chain[READ].size() != 2 * CHAIN_PIECES + 1 || chain[WRITE].size() != CHAIN_PIECES + 1) begin
      fail($sformatf("bench: chains of %0d reads and %0d writes in slot %h", chain[READ].size(), chain[WRITE].size(), slot));
      drain();
      return;
    end

    // every beat behind the heads, in random order
    for (int k = 0; k < 2; k++) begin
      answers.delete();
      for (int i = 1; i < chain[k].size(); i++)
        repeat (controller_beats[k][chain[k][i]])
          answers.push_back(chain[k][i]);
      answers = shuffled(answers);
      foreach (answers[i])
        answer(k, answers[i]);
    end
    wait_script_sent();
    wait_cycles(4);
    if (u_model.held_count(READ) != 3 * CHAIN_PIECES || u_model.held_count(WRITE) != CHAIN_PIECES)
      fail($sformatf("bench: %0d read beats and %0d Bs held behind the chain heads", u_model.held_count(READ),
                     u_model.held_count(WRITE)));

    // the heads, with every response credit back within a cycle
    answer_cycle = now + 1;
    for (int k = 0; k < 2; k++)
      repeat (controller_beats[k][chain[k][0]])
        answer(k, chain[k][0]);
    drain();
    if (u_model.beat_left[READ][chain[READ][0]][0] != answer_cycle + 3
        || u_model.beat_left[WRITE][chain[WRITE][0]][0] != answer_cycle + 3)
      fail($sformatf("chain heads answered in cycle %0d left in cycles %0d and %0d", answer_cycle,
                     u_model.beat_left[READ][chain[READ][0]][0], u_model.beat_left[WRITE][chain[WRITE][0]][0]));

    // The first held response leaves at the earliest cycle that the model checks; every later
    // one must follow in the next cycle.
    for (int k = 0; k < 2; k++) begin
      count = 0;
      gap[k] = "";
      first_left[k] = u_model.beat_left[k][chain[k][1]][0];
      expected = first_left[k];
      for (int i = 1; i < chain[k].size(); i++) begin
        for (int beat = 0; beat < u_model.tag_beats[k][chain[k][i]]; beat++) begin
          last_left[k] = u_model.beat_left[k][chain[k][i]][beat];
          if (last_left[k] != expected && gap[k] == "")
            gap[k] = $sformatf("held response %0d of the %s chain (tag %0d, beat %0d) left in cycle %0d, expected %0d",
                               count, u_model.kind_name(k), chain[k][i], beat, last_left[k], expected);
          expected = last_left[k] + 1;
          count++;
        end
      end
      rate = real'(count) / real'(last_left[k] - first_left[k] + 1);
      $display("FIGURE chain_responses_per_cycle_%s %0.4f", k == READ ? "r" : "b", rate);
    end
    for (int k = 0; k < 2; k++)
      if (gap[k] != "")
        fail(gap[k]);
  endtask

  // One slot's chain and single tags of other slots, each behind a head of its own slot, come back
  // before their heads. Once the round robin has picked a waiting response of the chain, the next
  // one takes turns with the round robin pick, so at most one other response leaves between them.
  // The ports do not show which picks were the round robin's, so only certain ones are judged: a
  // chain response after one that left on arrival in its earliest cycle, or after at least two
  // other waiting responses. Gaps in which an arrival left are skipped, as arrivals take turns too.
  localparam int TURN_FOLLOWERS = 12;      // chain tags behind the head
  localparam int TURN_OTHERS = 24;
  localparam int TURN_ROUNDS = 16;
  localparam int TURN_PICKS_MIN = 160;     // waiting responses of each kind picked while both sides waited

  longint turn_picks [2];
  longint turn_chain_picks [2];
  int     turn_gaps [2];

  // `spread` other tags are requested before each tag of the chain, so the round robin meets
  // other responses between two of the chain's
  task automatic turns_round(int spread);
    int     slots [$];
    int     followers [$];
    int     lengths [$];
    int     chain [2][$];
    int     heads [2][$];
    int     others [2][$];
    int     answers [$];
    int     tag;
    int     other;
    int     held;
    bit     single;
    int     response_tag [$];
    int     response_beat [$];
    bit     in_chain [$];
    bit     arrival [$];
    longint earliest_cycle [$];
    longint left [$];
    int     by_cycle [longint];
    int     current;
    int     previous;
    bit     picked;
    int     waiting_between;
    bit     arrival_between;
    bit     chain_waits;
    bit     others_wait;
    int     gaps;
    longint picks;
    longint chain_picks;
    string  error [2];
    hold_answers();
    prompt_buffers();
    distinct_slots(TURN_OTHERS + 1, slots);

    // heads, then the tags behind them
    push_read(id_in_slot(slots[0], random_below(8)), 1'(random32()), 1'(random32()));
    push_write(id_in_slot(slots[0], random_below(8)));
    for (int i = 1; i <= TURN_OTHERS; i++) begin
      push_read(id_in_slot(slots[i], random_below(8)), 1'b0, 1'(random32()));
      push_write(id_in_slot(slots[i], random_below(8)));
    end
    other = 1;
    while (followers.size() < TURN_FOLLOWERS + TURN_OTHERS) begin
      for (int n = 0; n < spread && other <= TURN_OTHERS; n++) begin
        followers.push_back(other);
        other++;
      end
      if (followers.size() - other + 1 < TURN_FOLLOWERS)
        followers.push_back(0);
    end
    for (int i = 0; i < TURN_FOLLOWERS; i++)
      lengths.push_back(i % 2);
    lengths = shuffled(lengths);
    foreach (followers[i]) begin
      if (followers[i] == 0)
        push_read(id_in_slot(slots[0], random_below(8)), 1'(lengths.pop_front()), 1'(random32()));
      else
        push_read(id_in_slot(slots[followers[i]], random_below(8)), 1'b0, 1'(random32()));
      push_write(id_in_slot(slots[followers[i]], random_below(8)));
    end
    wait_open(TURN_FOLLOWERS + 1 + 2 * TURN_OTHERS, TURN_FOLLOWERS + 1 + 2 * TURN_OTHERS);

    // tags in chain order
    single = 1'b1;
    for (int k = 0; k < 2; k++) begin
      tag = u_model.chain_head[k][slots[0]];
      while (tag >= 0) begin
        chain[k].push_back(tag);
        tag = u_model.next_in_chain[k][tag];
      end
      for (int i = 1; i <= TURN_OTHERS; i++) begin
        tag = u_model.chain_head[k][slots[i]];
        heads[k].push_back(tag);
        others[k].push_back(tag < 0 ? -1 : u_model.next_in_chain[k][tag]);
      end
      foreach (others[k][i])
        if (others[k][i] < 0 || u_model.next_in_chain[k][others[k][i]] >= 0)
          single = 1'b0;
      if (chain[k].size() != TURN_FOLLOWERS + 1 || !single) begin
        fail($sformatf("bench: %s chain of %0d tags in slot %h, or another slot without exactly two", u_model.kind_name(k),
                       chain[k].size(), slots[0]));
        drain();
        return;
      end
    end

    // every response behind the heads, in random order
    for (int k = 0; k < 2; k++) begin
      answers.delete();
      for (int i = 1; i <= TURN_FOLLOWERS; i++)
        repeat (controller_beats[k][chain[k][i]])
          answers.push_back(chain[k][i]);
      foreach (others[k][i])
        answers.push_back(others[k][i]);
      answers = shuffled(answers);
      foreach (answers[i])
        answer(k, answers[i]);
    end
    wait_script_sent();
    wait_cycles(4);
    for (int k = 0; k < 2; k++) begin
      held = TURN_OTHERS;
      for (int i = 1; i <= TURN_FOLLOWERS; i++)
        held += controller_beats[k][chain[k][i]];
      if (u_model.held_count(k) != held)
        fail($sformatf("bench: %0d %s responses held behind the heads, expected %0d", u_model.held_count(k),
                       u_model.kind_name(k), held));
    end

    // the chain's head, then the other heads, with every response credit back within a cycle
    for (int k = 0; k < 2; k++) begin
      repeat (controller_beats[k][chain[k][0]])
        answer(k, chain[k][0]);
      answers = shuffled(heads[k]);
      foreach (answers[i])
        answer(k, answers[i]);
    end
    drain();

    for (int k = 0; k < 2; k++) begin
      // every response of the round
      response_tag.delete();
      response_beat.delete();
      in_chain.delete();
      for (int i = 0; i < TURN_OTHERS; i++) begin
        response_tag.push_back(heads[k][i]);
        response_tag.push_back(others[k][i]);
      end
      repeat (response_tag.size()) begin
        response_beat.push_back(0);
        in_chain.push_back(1'b0);
      end
      foreach (chain[k][i])
        for (int beat = 0; beat < u_model.tag_beats[k][chain[k][i]]; beat++) begin
          response_tag.push_back(chain[k][i]);
          response_beat.push_back(beat);
          in_chain.push_back(1'b1);
        end
      arrival.delete();
      earliest_cycle.delete();
      left.delete();
      by_cycle.delete();
      foreach (response_tag[i]) begin
        arrival.push_back(u_model.leaves_on_arrival(k, response_tag[i], response_beat[i]));
        earliest_cycle.push_back(u_model.earliest(k, response_tag[i], response_beat[i]));
        left.push_back(u_model.beat_left[k][response_tag[i]][response_beat[i]]);
        by_cycle[left[i]] = i;
      end

      // turns after a certain round robin pick of the chain
      previous = -1;
      picked = 1'b0;
      waiting_between = 0;
      arrival_between = 1'b0;
      gaps = 0;
      error[k] = "";
      foreach (by_cycle[c]) begin
        current = by_cycle[c];
        if (!in_chain[current]) begin
          if (arrival[current])
            arrival_between = 1'b1;
          else
            waiting_between++;
          continue;
        end
        if (previous >= 0 && !arrival[current]) begin
          if (picked && !arrival_between && earliest_cycle[current] == left[previous] + 1) begin
            gaps++;
            if (waiting_between > 1 && error[k] == "")
              error[k] = $sformatf("%0d other %s responses left between the chain's in cycles %0d and %0d (slot %h), %s",
                                   waiting_between, u_model.kind_name(k), left[previous], c, slots[0],
                                   "the first picked by the round robin");
          end
          picked = (arrival[previous] && left[previous] == earliest_cycle[previous])
                   || (waiting_between >= 2 && !arrival_between);
        end else begin
          picked = 1'b0;
        end
        previous = current;
        waiting_between = 0;
        arrival_between = 1'b0;
      end

      // share of the waiting responses picked while both the chain and the others had one
      picks = 0;
      chain_picks = 0;
      foreach (by_cycle[c]) begin
        if (arrival[by_cycle[c]])
          continue;
        chain_waits = 1'b0;
        others_wait = 1'b0;
        foreach (response_tag[j])
          if (!arrival[j] && earliest_cycle[j] <= c && left[j] >= c) begin
            if (in_chain[j])
              chain_waits = 1'b1;
            else
              others_wait = 1'b1;
          end
        if (chain_waits && others_wait) begin
          picks++;
          chain_picks += in_chain[by_cycle[c]];
        end
      end
      turn_picks[k] += picks;
      turn_chain_picks[k] += chain_picks;
      turn_gaps[k] += gaps;
    end
    for (int k = 0; k < 2; k++)
      if (error[k] != "")
        fail(error[k]);
  endtask

  task automatic chain_turns();
    real share;
    for (int k = 0; k < 2; k++) begin
      turn_picks[k] = 0;
      turn_chain_picks[k] = 0;
      turn_gaps[k] = 0;
    end
    for (int round = 0; round < TURN_ROUNDS; round++)
      turns_round(2 + round % 2);
    for (int k = 0; k < 2; k++) begin
      share = turn_picks[k] > 0 ? real'(turn_chain_picks[k]) / real'(turn_picks[k]) : 0.0;
      $display("FIGURE chain_share_%s %0.4f", k == READ ? "r" : "b", share);
      $display("chain turns, %s: %0d of %0d waiting responses from the chain while both waited, %0d gaps judged",
               u_model.kind_name(k), turn_chain_picks[k], turn_picks[k], turn_gaps[k]);
      if (turn_picks[k] < TURN_PICKS_MIN)
        fail($sformatf("bench: %0d waiting %s responses left while the chain and the others both waited, expected at least %0d",
                       turn_picks[k], u_model.kind_name(k), TURN_PICKS_MIN));
    end
  endtask

  // LATENCY
  task automatic run_latency();
    int     tag;
    int     write_tag;
    longint answer_cycle;
    prompt_buffers();
    for (int i = 0; i < 160; i++) begin
      hold_answers();
      tag = u_model.lowest_free(READ);
      write_tag = u_model.lowest_free(WRITE);
      push_read(random_id(), 1'(random32()), 1'(random32()));
      push_write(random_id());
      wait_tags_shown();
      wait_cycles(random_below(6));
      answer_cycle = now + 1;
      answer(READ, tag);
      if (controller_beats[READ][tag] == 2)
        answer(READ, tag, i % 3 == 0 ? 1 + random_below(8) : 1);
      answer(WRITE, write_tag, 1 + random_below(3));
      wait_script_sent();
      wait_cycles(10);
      if (u_model.beat_left[READ][tag][0] != answer_cycle + 3)
        fail($sformatf("uncontended read beat returned in cycle %0d left in cycle %0d", answer_cycle,
                       u_model.beat_left[READ][tag][0]));
      wait_cycles(random_below(4));
    end
    $display("FIGURE request_latency_max_cycles %0d", u_model.request_latency_max);
    $display("FIGURE release_latency_max_cycles %0d", u_model.release_latency_max);
    if (u_model.request_latency_max != 2 || u_model.release_latency_max != 3)
      fail($sformatf("bank latency %0d and %0d cycles, the bank's share is 2 and 3", u_model.request_latency_max,
                     u_model.release_latency_max));
    if (u_model.request_latency_max > 7 || u_model.release_latency_max > 7)
      fail("latency over 7 cycles");

    // contention: many responses wait for slow buffers, then compete
    u_model.passed_over_max = 0;
    fill_id_pool(16);
    for (int round = 0; round < 6; round++) begin
      hold_answers();
      set_buffer_delay(round * 4, round * 8);
      queue_traffic(TAGS, TAGS, 40);
      wait_open(TAGS, TAGS);
      answer_delay_min = 1;
      answer_delay_max = 6;
      beat_gap_min = 0;
      beat_gap_max = 2;
      drain();
    end
    for (int offset = -3; offset <= 3; offset++)
      for (int round = 0; round < 3; round++)
        stream_against_held(8 + 4 * round, offset);
    $display("FIGURE contention_wait_max_cycles %0d", u_model.passed_over_max);
    chain_stream();
    chain_turns();
  endtask

  // RESPONSE CREDITS
  task automatic run_credits();
    int delays [8] = '{0, 1, 2, 3, 5, 8, 20, 60};
    fill_id_pool(12);
    answer_delay_min = 1;
    answer_delay_max = 6;
    two_beat_percent = 60;
    foreach (delays[i]) begin
      set_buffer_delay(delays[i], delays[i]);
      queue_traffic(120, 120, 30);
      wait_requests_sent();
      drain();
    end
    set_buffer_delay(0, 100);
    queue_traffic(200, 200, 30);
    wait_requests_sent();
    drain();

    // after a reset with junk credit pulses, four responses of each kind and no more
    hold_answers();
    queue_traffic(20, 20, 0);
    wait_open(20, 20);
    credit_junk_in_reset = 1'b1;
    reset_pulse(8, 0);
    wait_ready();
    credit_junk_in_reset = 1'b0;
    set_buffer_delay(300, 300);
    two_beat_percent = 0;
    queue_traffic(12, 12, 0);
    wait_open(12, 12);
    answer_hold[READ] = 1'b0;
    answer_hold[WRITE] = 1'b0;
    wait_cycles(120);
    if (u_model.responses_sent[READ] != BUFFER_ENTRIES || u_model.responses_sent[WRITE] != BUFFER_ENTRIES)
      fail($sformatf("%0d read and %0d write responses sent with four credits after a reset", u_model.responses_sent[READ],
                     u_model.responses_sent[WRITE]));
    drain(3000);
    set_buffer_delay(0, 2);
  endtask

  // SUSTAINED WORKLOAD
  // One bank's share of the top's workload: one request of each kind every 8 cycles at a
  // random place in each 8-cycle frame, single beats, short controller delay, prompt buffers.
  localparam int WORKLOAD_WARMUP = 400;
  localparam int WORKLOAD_WINDOW = 8000;
  localparam real WORKLOAD_RATE = 0.125;
  localparam real WORKLOAD_TOLERANCE = 0.02;     // relative

  longint window_start = NEVER;
  longint window_end = NEVER;
  longint window_counts [4];

  initial
    for (int i = 0; i < 4; i++)
      window_counts[i] = 0;

  always @(posedge clk) begin
    if (now >= window_start && now < window_end && rst_n === 1'b1) begin
      window_counts[0] += (ar_req_valid === 1'b1);
      window_counts[1] += (aw_req_valid === 1'b1);
      window_counts[2] += (r_rsp_valid === 1'b1);
      window_counts[3] += (b_rsp_valid === 1'b1);
    end
  end

  task automatic check_rate(string name, longint count);
    real rate;
    rate = real'(count) / real'(WORKLOAD_WINDOW);
    $display("FIGURE %s %0.4f", name, rate);
    if (rate < WORKLOAD_RATE * (1.0 - WORKLOAD_TOLERANCE) || rate > WORKLOAD_RATE * (1.0 + WORKLOAD_TOLERANCE))
      fail($sformatf("%s %0.4f, expected %0.3f within %0.0f%%", name, rate, WORKLOAD_RATE, WORKLOAD_TOLERANCE * 100.0));
  endtask

  task automatic run_workload();
    int frames;
    int previous [2];
    int target;
    answer_delay_min = 1;
    answer_delay_max = 4;
    beat_gap_min = 0;
    beat_gap_max = 0;
    set_buffer_delay(0, 1);
    request_idle_percent = 0;
    frames = (WORKLOAD_WARMUP + WORKLOAD_WINDOW) / 8 + 50;
    previous[READ] = 0;
    previous[WRITE] = 0;
    for (int f = 1; f <= frames; f++) begin
      target = 8 * f + random_below(8);
      push_read(random_id(), 1'b0, 1'b1, target - previous[READ]);
      previous[READ] = target;
      target = 8 * f + random_below(8);
      push_write(random_id(), target - previous[WRITE]);
      previous[WRITE] = target;
    end
    window_start = now + WORKLOAD_WARMUP;
    window_end = window_start + WORKLOAD_WINDOW;
    wait_requests_sent(frames * 8 + 100);
    drain();
    check_rate("ar_per_cycle", window_counts[0]);
    check_rate("aw_per_cycle", window_counts[1]);
    check_rate("read_beats_per_cycle", window_counts[2]);
    check_rate("write_responses_per_cycle", window_counts[3]);
    // cycle k starts at edge k, half a period after k periods
    $display("FIGURE workload_window_start_ns %0.1f", (real'(window_start) - 0.5) * period_ns);
    $display("FIGURE workload_window_end_ns %0.1f", (real'(window_end) - 0.5) * period_ns);
  endtask

  task automatic finish_run();
    $display("tags shown: %0d reads, %0d writes; responses %0d reads, %0d writes; strays %0d, %0d",
             u_model.tags_shown[READ], u_model.tags_shown[WRITE], u_model.responses_checked[READ],
             u_model.responses_checked[WRITE], u_model.strays_seen[READ], u_model.strays_seen[WRITE]);
    $display("releases at the earliest cycle %0d, %0d; one cycle after it behind an arrival %0d, %0d",
             u_model.exact_releases[READ], u_model.exact_releases[WRITE], u_model.second_cycle_releases[READ],
             u_model.second_cycle_releases[WRITE]);
    $display("waiting responses passed over at most %0d cycles with a credit", u_model.passed_over_run_max);
    $display("FIGURE cycles %0d", now);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // RUN SELECTION
  string test_name;
  int    seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);
    if (test_name == "reset") begin
      reset_until = 1;
      junk_while_not_ready = 1'b1;
    end
    $display("run %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns);
    wait_ready();
    junk_while_not_ready = 1'b0;
    case (test_name)
      "random": run_random(seed % 2);
      "ordering": run_ordering();
      "full": run_full();
      "tags": run_tags();
      "stray": run_stray();
      "reset": run_reset();
      "latency": run_latency();
      "credits": run_credits();
      "workload": run_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    finish_run();
  end

endmodule
