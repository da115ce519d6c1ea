`timescale 1ns / 1ps

// Port-level model of the bank that predicts and checks every output in every cycle.
module otr_bank_tb_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ar_req_valid,
  input  logic [10:0]  ar_req_id,
  input  logic         ar_req_len,
  input  logic         ar_req_final,
  input  logic         aw_req_valid,
  input  logic [10:0]  aw_req_id,
  input  logic         ar_tag_valid,
  input  logic [5:0]   ar_tag,
  input  logic         aw_tag_valid,
  input  logic [5:0]   aw_tag,
  input  logic         ar_credit,
  input  logic         aw_credit,
  input  logic         r_ret_valid,
  input  logic [5:0]   r_ret_tag,
  input  logic [255:0] r_ret_data,
  input  logic [1:0]   r_ret_resp,
  input  logic         b_ret_valid,
  input  logic [5:0]   b_ret_tag,
  input  logic [1:0]   b_ret_resp,
  input  logic         r_rsp_valid,
  input  logic [10:0]  r_rsp_id,
  input  logic [255:0] r_rsp_data,
  input  logic [1:0]   r_rsp_resp,
  input  logic         r_rsp_last,
  input  logic         r_rsp_credit,
  input  logic         b_rsp_valid,
  input  logic [10:0]  b_rsp_id,
  input  logic [1:0]   b_rsp_resp,
  input  logic         b_rsp_credit,
  input  logic         stray_r,
  input  logic         stray_b,
  input  logic         ready
);
  import otr_bank_tb_pkg::*;

  // TAG STATE
  bit           live [2][TAGS];
  longint       requested_in [2][TAGS];
  logic [10:0]  tag_id [2][TAGS];
  int           tag_beats [2][TAGS];
  bit           tag_final [2][TAGS];
  int           arrived [2][TAGS];
  int           released [2][TAGS];
  int           next_in_chain [2][TAGS];
  logic [255:0] beat_data [TAGS][2];
  logic [1:0]   beat_resp [2][TAGS][2];
  longint       beat_arrival [2][TAGS][2];
  longint       before_left [2][TAGS][2];   // cycle the response before it was on the output
  longint       before_arrival [2][TAGS][2];
  int           passed_over [2][TAGS][2];
  longint       beat_left [2][TAGS][2];
  bit           alone_at_earliest [2][TAGS][2];

  // SLOT CHAINS
  int           chain_head [2][SLOTS];
  int           chain_tail [2][SLOTS];
  longint       slot_last_left [2][SLOTS];
  longint       slot_last_arrival [2][SLOTS];

  // EXPECTED PULSES
  timed_tag_t   shows [2][$];
  longint       strays [2][$];

  // RESPONSE CREDITS
  longint       responses_sent [2];
  longint       credit_pulses [2];
  longint       pulses_by_cycle [2][8];   // running count of credit pulses, by cycle modulo 8

  // RUN STATE
  longint       now = 0;
  bit           reset_seen = 1'b0;
  bit           outputs_in_reset = 1'b0;
  bit           first_reset_cycle = 1'b0;
  int           high_edges = 0;
  bit           ready_expected = 1'b0;
  bit           checked_before = 1'b0;
  logic [255:0] previous_data = '0;
  logic [10:0]  previous_r_id = '0;
  logic [1:0]   previous_r_resp = '0;
  logic         previous_r_last = 1'b0;
  logic [10:0]  previous_b_id = '0;
  logic [1:0]   previous_b_resp = '0;

  // FIGURES AND COUNTS
  int           request_latency_max = 0;
  int           release_latency_max = 0;
  int           passed_over_max = 0;
  int           passed_over_run_max = 0;
  int           passed_over_bound = 260;   // 128 waiting, 130 arrivals, 2 empty cycles (the specification, section Bank ports)
  longint       tags_shown [2];
  longint       responses_checked [2];
  longint       strays_seen [2];
  longint       exact_releases [2];
  longint       second_cycle_releases [2];
  longint       arrival_releases [2];      // left three cycles after coming back
  longint       last_activity = 0;
  longint       tag_use [2][TAGS];
  longint       tag_frees [2][TAGS];

  initial begin
    reset_model();
    for (int k = 0; k < 2; k++) begin
      tags_shown[k] = 0;
      responses_checked[k] = 0;
      strays_seen[k] = 0;
      exact_releases[k] = 0;
      second_cycle_releases[k] = 0;
      arrival_releases[k] = 0;
      for (int t = 0; t < TAGS; t++) begin
        tag_use[k][t] = 0;
        tag_frees[k][t] = 0;
      end
    end
  end

  function automatic string kind_name(int kind);
    return (kind == READ) ? "read" : "write";
  endfunction

  // RESET
  function automatic void reset_model();
    for (int k = 0; k < 2; k++) begin
      for (int t = 0; t < TAGS; t++) begin
        live[k][t] = 1'b0;
        next_in_chain[k][t] = -1;
        arrived[k][t] = 0;
        released[k][t] = 0;
      end
      for (int s = 0; s < SLOTS; s++) begin
        chain_head[k][s] = -1;
        chain_tail[k][s] = -1;
        slot_last_left[k][s] = -1;
        slot_last_arrival[k][s] = -1;
      end
      shows[k].delete();
      strays[k].delete();
      responses_sent[k] = 0;
      credit_pulses[k] = 0;
      for (int i = 0; i < 8; i++)
        pulses_by_cycle[k][i] = 0;
    end
  endfunction

  // QUERIES FOR THE RUNS
  function automatic int open_count(int kind);
    int count;
    count = 0;
    for (int t = 0; t < TAGS; t++)
      count += live[kind][t];
    return count;
  endfunction

  function automatic int held_count(int kind);
    int count;
    count = 0;
    for (int t = 0; t < TAGS; t++)
      if (live[kind][t])
        count += arrived[kind][t] - released[kind][t];
    return count;
  endfunction

  function automatic int lowest_free(int kind);
    for (int t = 0; t < TAGS; t++)
      if (!live[kind][t])
        return t;
    return -1;
  endfunction

  function automatic bit credits_balanced();
    return responses_sent[READ] == credit_pulses[READ] && responses_sent[WRITE] == credit_pulses[WRITE];
  endfunction

  // Cycle at which a returned beat or B may leave, NEVER while the response before it waits.
  // One that came back before the response ahead of it, which then left on arrival, waits three
  // cycles after that one instead of one.
  function automatic longint earliest(int kind, int tag, int beat);
    longint arrival;
    longint previous;
    arrival = beat_arrival[kind][tag][beat];
    previous = before_left[kind][tag][beat];
    if (previous == NEVER)
      return NEVER;
    if (previous == before_arrival[kind][tag][beat] + 3 && arrival < before_arrival[kind][tag][beat])
      return previous + 3;
    if (previous + 1 > arrival + 3)
      return previous + 1;
    return arrival + 3;
  endfunction

  function automatic longint pulses_up_to(int kind, longint cycle_number);
    if (cycle_number < 0)
      return 0;
    return pulses_by_cycle[kind][cycle_number % 8];
  endfunction

  function automatic bit credit_allows(int kind, longint cycle_number);
    return responses_sent[kind] < BUFFER_ENTRIES + pulses_up_to(kind, cycle_number - 3);
  endfunction

  // REQUESTS
  function automatic void allocate(int kind, logic [10:0] id, logic len, logic final_piece);
    int tag;
    int slot;
    tag = lowest_free(kind);
    if (tag < 0) begin
      fail($sformatf("bench: %s request in cycle %0d with every tag open, outside the specification", kind_name(kind), now));
      return;
    end
    slot = int'(slot_of(id));
    live[kind][tag] = 1'b1;
    requested_in[kind][tag] = now;
    tag_id[kind][tag] = id;
    tag_beats[kind][tag] = (kind == READ && len) ? 2 : 1;
    tag_final[kind][tag] = (kind == READ) ? final_piece : 1'b0;
    arrived[kind][tag] = 0;
    released[kind][tag] = 0;
    next_in_chain[kind][tag] = -1;
    before_left[kind][tag][0] = NEVER;
    before_left[kind][tag][1] = NEVER;
    if (chain_head[kind][slot] < 0) begin
      chain_head[kind][slot] = tag;
      before_left[kind][tag][0] = slot_last_left[kind][slot];
      before_arrival[kind][tag][0] = slot_last_arrival[kind][slot];
    end else begin
      next_in_chain[kind][chain_tail[kind][slot]] = tag;
    end
    chain_tail[kind][slot] = tag;
    shows[kind].push_back('{due: now + 2, tag: 6'(tag), requested: now});
    tag_use[kind][tag]++;
  endfunction

  // RETURNS
  // A return is taken when ready is 1 and its tag is open in the next cycle (shown by then, so
  // requested at least one cycle before) and still owes a beat or a B. Anything else is stray.
  function automatic void take_return(int kind, logic [5:0] tag, logic [255:0] data, logic [1:0] resp);
    int beat;
    if (ready_expected && live[kind][tag] && requested_in[kind][tag] <= now - 1
        && arrived[kind][tag] < tag_beats[kind][tag]) begin
      beat = arrived[kind][tag];
      if (kind == READ)
        beat_data[tag][beat] = data;
      beat_resp[kind][tag][beat] = resp;
      beat_arrival[kind][tag][beat] = now;
      beat_left[kind][tag][beat] = NEVER;
      alone_at_earliest[kind][tag][beat] = 1'b0;
      passed_over[kind][tag][beat] = 0;
      arrived[kind][tag]++;
    end else begin
      strays[kind].push_back(now + 2);
    end
  endfunction

  // RESPONSES
  // Returns 1 when the response frees its tag
  function automatic bit take_response(int kind, logic [10:0] id, logic [255:0] data, logic [1:0] resp, logic last);
    int     slot;
    int     tag;
    int     beat;
    int     next;
    longint first_cycle;
    bit     expected_last;
    slot = int'(slot_of(id));
    tag = chain_head[kind][slot];
    responses_checked[kind]++;
    if (!credit_allows(kind, now))
      fail($sformatf("%s response in cycle %0d without a response credit (%0d sent, %0d credit pulses by cycle %0d)",
                     kind_name(kind), now, responses_sent[kind], pulses_up_to(kind, now - 3), now - 3));
    responses_sent[kind]++;
    if (tag < 0) begin
      fail($sformatf("%s response with ID %h in cycle %0d, but slot %h has nothing open", kind_name(kind), id, now, slot));
      return 1'b0;
    end
    beat = released[kind][tag];
    if (beat >= arrived[kind][tag]) begin
      fail($sformatf("%s response with ID %h in cycle %0d before beat %0d of tag %0d came back", kind_name(kind), id, now, beat, tag));
      return 1'b0;
    end
    if (id !== tag_id[kind][tag])
      fail($sformatf("%s response of tag %0d in cycle %0d has ID %h, expected %h", kind_name(kind), tag, now, id, tag_id[kind][tag]));
    if (kind == READ && data !== beat_data[tag][beat])
      fail($sformatf("read beat %0d of tag %0d in cycle %0d has data %h, expected %h", beat, tag, now, data, beat_data[tag][beat]));
    if (resp !== beat_resp[kind][tag][beat])
      fail($sformatf("%s response %0d of tag %0d in cycle %0d has response code %0d, expected %0d",
                     kind_name(kind), beat, tag, now, resp, beat_resp[kind][tag][beat]));
    expected_last = tag_final[kind][tag] && (beat == tag_beats[kind][tag] - 1);
    if (kind == READ && last !== expected_last)
      fail($sformatf("r_rsp_last is %b on beat %0d of tag %0d in cycle %0d, expected %b", last, beat, tag, now, expected_last));
    first_cycle = earliest(kind, tag, beat);
    if (now < first_cycle)
      fail($sformatf("%s response %0d of tag %0d left in cycle %0d, before its earliest cycle %0d (back in cycle %0d, %s %0d)",
                     kind_name(kind), beat, tag, now, first_cycle, beat_arrival[kind][tag][beat],
                     "the response before it out in cycle", before_left[kind][tag][beat]));
    if (passed_over[kind][tag][beat] > passed_over_max)
      passed_over_max = passed_over[kind][tag][beat];
    if (passed_over[kind][tag][beat] > passed_over_run_max)
      passed_over_run_max = passed_over[kind][tag][beat];
    beat_left[kind][tag][beat] = now;
    if (now == beat_arrival[kind][tag][beat] + 3)
      arrival_releases[kind]++;
    released[kind][tag]++;
    if (released[kind][tag] < tag_beats[kind][tag]) begin
      before_left[kind][tag][beat + 1] = now;
      before_arrival[kind][tag][beat + 1] = beat_arrival[kind][tag][beat];
      return 1'b0;
    end
    live[kind][tag] = 1'b0;
    tag_frees[kind][tag]++;
    slot_last_left[kind][slot] = now;
    slot_last_arrival[kind][slot] = beat_arrival[kind][tag][beat];
    next = next_in_chain[kind][tag];
    chain_head[kind][slot] = next;
    if (next < 0) begin
      chain_tail[kind][slot] = -1;
    end else begin
      before_left[kind][next][0] = now;
      before_arrival[kind][next][0] = beat_arrival[kind][tag][beat];
    end
    return 1'b1;
  endfunction

  function automatic bit leaves_on_arrival(int kind, int tag, int beat);
    return earliest(kind, tag, beat) == beat_arrival[kind][tag][beat] + 3;
  endfunction

  // Exact release and progress. A response whose earliest cycle is this one must leave now
  // when nothing else of its kind is waiting and a credit allows it. One whose earliest cycle
  // was x - 1 must be out by cycle x when credits allow in both cycles and its only rivals are
  // arrivals with earliest cycles of x - 1 or later. With a credit the bank must send
  // something while a response waits past its earliest cycle by two.
  function automatic void check_release(int kind, logic valid, logic [10:0] id);
    int     waiting_tags [$];
    longint waiting_cycles [$];
    int     overdue;
    int     output_tag;
    bit     allowed;
    bit     only_arrivals;
    longint first_cycle;
    int     tag;
    int     beat;
    overdue = 0;
    allowed = credit_allows(kind, now);
    output_tag = (valid === 1'b1) ? chain_head[kind][int'(slot_of(id))] : -1;
    for (int t = 0; t < TAGS; t++) begin
      if (live[kind][t] && released[kind][t] < arrived[kind][t]) begin
        first_cycle = earliest(kind, t, released[kind][t]);
        if (first_cycle <= now) begin
          waiting_tags.push_back(t);
          waiting_cycles.push_back(first_cycle);
        end
      end
    end

    foreach (waiting_tags[i]) begin
      tag = waiting_tags[i];
      beat = released[kind][tag];
      if (waiting_cycles[i] <= now - 2)
        overdue++;
      if (allowed && output_tag != tag) begin
        passed_over[kind][tag][beat]++;
        if (passed_over[kind][tag][beat] > passed_over_bound)
          fail($sformatf("%s response %0d of tag %0d passed over %0d times with a credit", kind_name(kind), beat, tag,
                         passed_over[kind][tag][beat]));
      end

      // rivals only arrivals whose earliest cycle is no sooner than its own
      only_arrivals = 1'b1;
      foreach (waiting_tags[j])
        if (j != i && !(leaves_on_arrival(kind, waiting_tags[j], released[kind][waiting_tags[j]])
                        && waiting_cycles[j] >= waiting_cycles[i]))
          only_arrivals = 1'b0;
      if (waiting_cycles[i] == now) begin
        alone_at_earliest[kind][tag][beat] = allowed && only_arrivals;
        if (allowed && waiting_tags.size() == 1) begin
          if (output_tag != tag) begin
            fail($sformatf("%s response %0d of tag %0d (back in cycle %0d) not on the output in cycle %0d, %s",
                           kind_name(kind), beat, tag, beat_arrival[kind][tag][beat], now,
                           "its earliest, with nothing else waiting"));
          end else begin
            exact_releases[kind]++;
            if (leaves_on_arrival(kind, tag, beat) && now - beat_arrival[kind][tag][beat] > release_latency_max)
              release_latency_max = int'(now - beat_arrival[kind][tag][beat]);
          end
        end
      end else if (waiting_cycles[i] == now - 1 && alone_at_earliest[kind][tag][beat] && allowed && only_arrivals) begin
        if (output_tag == tag)
          second_cycle_releases[kind]++;
        else
          fail($sformatf("%s response %0d of tag %0d (back in cycle %0d, earliest %0d) not on the output in cycle %0d, %s",
                       kind_name(kind), beat, tag, beat_arrival[kind][tag][beat], waiting_cycles[i], now,
                       "with only arrivals beside it"));
      end
    end

    if (allowed && overdue > 0 && valid !== 1'b1)
      fail($sformatf("no %s response in cycle %0d, with a credit and %0d responses waiting two cycles past their earliest",
                     kind_name(kind), now, overdue));
  endfunction

  // OUTPUT CHECKS
  task automatic check_reset_outputs();
    if (ar_tag_valid !== 1'b0 || ar_tag !== 6'd0 || aw_tag_valid !== 1'b0 || aw_tag !== 6'd0)
      fail($sformatf("tag outputs %b/%0d %b/%0d in reset cycle %0d", ar_tag_valid, ar_tag, aw_tag_valid, aw_tag, now));
    if (ar_credit !== 1'b0 || aw_credit !== 1'b0)
      fail($sformatf("request credit %b %b in reset cycle %0d", ar_credit, aw_credit, now));
    if (r_rsp_valid !== 1'b0 || r_rsp_id !== 11'd0 || r_rsp_resp !== 2'd0 || r_rsp_last !== 1'b0)
      fail($sformatf("read response outputs not 0 in reset cycle %0d", now));
    if (b_rsp_valid !== 1'b0 || b_rsp_id !== 11'd0 || b_rsp_resp !== 2'd0)
      fail($sformatf("write response outputs not 0 in reset cycle %0d", now));
    if (stray_r !== 1'b0 || stray_b !== 1'b0 || ready !== 1'b0)
      fail($sformatf("status outputs stray %b %b ready %b in reset cycle %0d", stray_r, stray_b, ready, now));
  endtask

  task automatic check_tag_output(int kind, logic valid, logic [5:0] tag);
    bit expected;
    timed_tag_t entry;
    expected = shows[kind].size() > 0 && shows[kind][0].due == now;
    if (!expected) begin
      if (valid !== 1'b0 || tag !== 6'd0)
        fail($sformatf("%s tag output %b/%0d in cycle %0d, expected none", kind_name(kind), valid, tag, now));
      return;
    end
    entry = shows[kind].pop_front();
    tags_shown[kind]++;
    if (valid !== 1'b1 || tag !== entry.tag)
      fail($sformatf("%s tag output %b/%0d in cycle %0d for the request of cycle %0d, expected tag %0d",
                     kind_name(kind), valid, tag, now, entry.requested, entry.tag));
    if (int'(now - entry.requested) > request_latency_max)
      request_latency_max = int'(now - entry.requested);
  endtask

  task automatic check_stray_output(int kind, logic pulse);
    bit expected;
    expected = strays[kind].size() > 0 && strays[kind][0] == now;
    if (expected)
      void'(strays[kind].pop_front());
    if (pulse !== expected)
      fail($sformatf("stray %s pulse %b in cycle %0d, expected %b", kind_name(kind), pulse, now, expected));
    if (pulse === 1'b1)
      strays_seen[kind]++;
  endtask

  task automatic check_outputs();
    bit freed;
    if (ready !== ready_expected)
      fail($sformatf("ready is %b in cycle %0d, expected %b (%0d edges since the reset)", ready, now, ready_expected, high_edges));
    check_tag_output(READ, ar_tag_valid, ar_tag);
    check_tag_output(WRITE, aw_tag_valid, aw_tag);
    check_stray_output(READ, stray_r);
    check_stray_output(WRITE, stray_b);

    // read responses
    check_release(READ, r_rsp_valid, r_rsp_id);
    freed = 1'b0;
    if (r_rsp_valid === 1'b1)
      freed = take_response(READ, r_rsp_id, r_rsp_data, r_rsp_resp, r_rsp_last);
    else if (r_rsp_valid !== 1'b0)
      fail($sformatf("r_rsp_valid unknown in cycle %0d", now));
    else if (r_rsp_id !== previous_r_id || r_rsp_resp !== previous_r_resp || r_rsp_last !== previous_r_last)
      fail($sformatf("read response payload changed without r_rsp_valid in cycle %0d", now));
    if (ar_credit !== freed)
      fail($sformatf("ar_credit is %b in cycle %0d, expected %b", ar_credit, now, freed));

    // write responses
    check_release(WRITE, b_rsp_valid, b_rsp_id);
    freed = 1'b0;
    if (b_rsp_valid === 1'b1)
      freed = take_response(WRITE, b_rsp_id, '0, b_rsp_resp, 1'b0);
    else if (b_rsp_valid !== 1'b0)
      fail($sformatf("b_rsp_valid unknown in cycle %0d", now));
    else if (b_rsp_id !== previous_b_id || b_rsp_resp !== previous_b_resp)
      fail($sformatf("write response payload changed without b_rsp_valid in cycle %0d", now));
    if (aw_credit !== freed)
      fail($sformatf("aw_credit is %b in cycle %0d, expected %b", aw_credit, now, freed));
  endtask

  // INPUTS OF THE CYCLE
  // Called only with rst_n at 1, so a return while ready is 0 is stray. Its pulse is dropped
  // with the model's state if rst_n is low at the next edge.
  task automatic take_inputs();
    if (r_rsp_credit === 1'b1)
      credit_pulses[READ]++;
    if (b_rsp_credit === 1'b1)
      credit_pulses[WRITE]++;
    if (ready_expected) begin
      if (ar_req_valid === 1'b1)
        allocate(READ, ar_req_id, ar_req_len, ar_req_final);
      if (aw_req_valid === 1'b1)
        allocate(WRITE, aw_req_id, 1'b0, 1'b0);
    end
    if (r_ret_valid === 1'b1)
      take_return(READ, r_ret_tag, r_ret_data, r_ret_resp);
    if (b_ret_valid === 1'b1)
      take_return(WRITE, b_ret_tag, '0, b_ret_resp);
  endtask

  // CYCLE STEP
  // At each edge the pins hold the values of cycle `now`, which are checked and then
  // taken as the bank's registers take them.
  always @(posedge clk) begin
    cycle = now;
    if (reset_seen) begin
      if (outputs_in_reset)
        check_reset_outputs();
      else
        check_outputs();
      if (checked_before && r_rsp_data !== previous_data && r_rsp_valid !== 1'b1 && !first_reset_cycle)
        fail($sformatf("r_rsp_data changed without r_rsp_valid in cycle %0d", now));
      checked_before = 1'b1;
    end
    if (ar_tag_valid === 1'b1 || aw_tag_valid === 1'b1 || r_rsp_valid === 1'b1 || b_rsp_valid === 1'b1
        || r_ret_valid === 1'b1 || b_ret_valid === 1'b1 || ar_req_valid === 1'b1 || aw_req_valid === 1'b1)
      last_activity = now;
    previous_data = r_rsp_data;
    previous_r_id = r_rsp_id;
    previous_r_resp = r_rsp_resp;
    previous_r_last = r_rsp_last;
    previous_b_id = b_rsp_id;
    previous_b_resp = b_rsp_resp;

    if (reset_seen && rst_n === 1'b1)
      take_inputs();
    for (int k = 0; k < 2; k++)
      pulses_by_cycle[k][now % 8] = credit_pulses[k];

    // the bank's registers take this cycle's pins
    first_reset_cycle = 1'b0;
    if (rst_n !== 1'b1) begin
      reset_model();
      first_reset_cycle = !outputs_in_reset;
      reset_seen = 1'b1;
      outputs_in_reset = 1'b1;
      high_edges = 0;
    end else begin
      outputs_in_reset = 1'b0;
      high_edges++;
    end
    ready_expected = reset_seen && high_edges >= SWEEP_CYCLES;
    now++;
  end

endmodule
