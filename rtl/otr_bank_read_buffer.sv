// Read beat store and in-order release per ID.
module otr_bank_read_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ready,
  input  logic         r_ret_valid,
  input  logic [5:0]   r_ret_tag,
  input  logic [255:0] r_ret_data,
  input  logic [1:0]   r_ret_resp,
  input  logic [63:0]  live,
  input  logic [63:0]  head,
  input  logic [63:0]  next_valid,
  input  logic [63:0][5:0] next_tag,
  input  logic         successor_valid,    // head from the next edge
  input  logic [5:0]   successor_tag,
  input  logic [63:0]  tag_len,
  input  logic         allocate_valid,
  input  logic [5:0]   allocate_tag,
  output logic         table_read_enable,
  output logic [5:0]   table_read_tag,
  input  logic [10:0]  table_id,
  input  logic         table_final,
  output logic         release_valid,      // tag freed at the next edge
  output logic [5:0]   release_tag,
  output logic         r_rsp_valid,
  output logic [10:0]  r_rsp_id,
  output logic [255:0] r_rsp_data,
  output logic [1:0]   r_rsp_resp,
  output logic         r_rsp_last,
  input  logic         r_rsp_credit,
  output logic         stray
);

  // RETURN REGISTER
  // A return met before the sweep has ended is dropped as stray.
  logic         return_valid;
  logic         return_ignored;
  logic [5:0]   return_tag;
  logic [1:0]   return_resp;
  logic [255:0] return_data;
  logic         return_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_ignored <= 1'b0;
    end else begin
      return_valid <= r_ret_valid & ready;
      return_ignored <= r_ret_valid & !ready;
    end
  end

  always_ff @(posedge clk) begin
    if (r_ret_valid) begin
      return_tag <= r_ret_tag;
      return_resp <= r_ret_resp;
    end
  end

  otr_clock_gate u_return_gate (
    .clk       (clk),
    .enable    (r_ret_valid),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data <= r_ret_data;
  end

  // BEAT STATE
  logic [63:0] arrived_0;
  logic [63:0] arrived_1;
  logic [63:0] released_0;
  logic [63:0] released_1;
  logic [1:0]  resp_0 [64];
  logic [1:0]  resp_1 [64];

  // ARRIVING BEAT
  // Beats of one tag come back in order, so the arrived flags give the beat number. The next tag
  // of one being freed is a head from the next edge, so its beat may already go.
  logic return_live;
  logic return_head;
  logic return_beat;
  logic return_full;
  logic accept;
  logic bypass_wanted;

  assign return_live = live[return_tag];
  assign return_head = head[return_tag] | (successor_valid & successor_tag == return_tag);
  assign return_beat = arrived_0[return_tag];
  assign return_full = tag_len[return_tag] ? arrived_1[return_tag] : arrived_0[return_tag];
  assign accept = return_valid & return_live & !return_full;
  assign bypass_wanted = accept & return_head & (!return_beat | released_0[return_tag]);

  // HELD BEAT CANDIDATE
  // The next held beat is chosen a cycle ahead and kept in a register until it is released,
  // so the release pick only sees flops. A candidate stays valid because only its own release
  // changes its tag's state. The beat after a granted candidate in its chain, beat 1 of its tag
  // or beat 0 of its tag's next, is loaded at the grant when it is back or being stored, ahead of
  // its head flag, so one chain sends a beat a cycle. That takes turns with the round robin pick,
  // so a long chain cannot hold the others back.
  logic [63:0] held_ready;
  logic [63:0] candidate_onehot;
  logic [63:0] pick_request;
  logic        pick_any;
  logic [5:0]  pick_index;
  logic        candidate_load;
  logic        candidate_valid;
  logic [5:0]  candidate_tag;
  logic        candidate_beat;
  logic        candidate_piece_end;
  logic [1:0]  candidate_resp;
  logic        grant_held;
  logic [5:0]  chain_next;
  logic        follow_beat_1;
  logic        follow_next;
  logic        follow_valid;
  logic        take_follow;
  logic        prefer_pick;

  always_comb begin
    for (int t = 0; t < 64; t++) begin
      held_ready[t] = head[t] && (released_0[t] ? (tag_len[t] && arrived_1[t] && !released_1[t]) : arrived_0[t]);
      candidate_onehot[t] = candidate_tag == 6'(t);
    end
  end

  assign pick_request = held_ready & ~(candidate_onehot & {64{candidate_valid}});
  assign candidate_load = !candidate_valid | grant_held;

  assign candidate_piece_end = candidate_beat | !tag_len[candidate_tag];
  assign candidate_resp = candidate_beat ? resp_1[candidate_tag] : resp_0[candidate_tag];

  // chain follow
  assign chain_next = next_tag[candidate_tag];
  assign follow_beat_1 = !candidate_piece_end & (arrived_1[candidate_tag] | (accept & return_tag == candidate_tag & return_beat));
  assign follow_next = candidate_piece_end & next_valid[candidate_tag] & (arrived_0[chain_next] | (accept & return_tag == chain_next & !return_beat));
  assign follow_valid = grant_held & (follow_beat_1 | follow_next);
  assign take_follow = follow_valid & (!pick_any | !prefer_pick);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_pick <= 1'b0;
    end else if (follow_valid && pick_any) begin
      prefer_pick <= take_follow;
    end
  end

  otr_bank_round_robin u_held_pick (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (pick_request),
    .advance     (candidate_load & pick_any & !take_follow),
    .grant_valid (pick_any),
    .grant_index (pick_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else if (candidate_load) begin
      candidate_valid <= pick_any | follow_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take_follow) begin
      candidate_tag <= follow_beat_1 ? candidate_tag : chain_next;
      candidate_beat <= follow_beat_1;
    end else if (candidate_load) begin
      candidate_tag <= pick_index;
      candidate_beat <= released_0[pick_index];
    end
  end

  // RELEASE PICK
  // Bypass and held beats take turns when both wait, so neither can starve the other.
  logic credit_available;
  logic prefer_held;
  logic grant_bypass;
  logic grant;
  logic store;
  logic bypass_piece_end;
  logic [63:0] return_onehot;

  assign grant_bypass = credit_available & bypass_wanted & (!candidate_valid | !prefer_held);
  assign grant_held = credit_available & candidate_valid & !grant_bypass;
  assign grant = grant_bypass | grant_held;
  assign store = accept & !grant_bypass;
  assign bypass_piece_end = return_beat | !tag_len[return_tag];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_held <= 1'b0;
    end else if (bypass_wanted && candidate_valid && credit_available) begin
      prefer_held <= grant_bypass;
    end
  end

  otr_bank_credit u_credit (
    .clk       (clk),
    .rst_n     (rst_n),
    .take      (grant),
    .give      (r_rsp_credit),
    .available (credit_available)
  );

  // STATE UPDATE
  // Decodes come from flops and the grants join them last.
  always_comb begin
    for (int t = 0; t < 64; t++) begin
      return_onehot[t] = return_tag == 6'(t);
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 64; t++) begin
      if (allocate_valid && allocate_tag == 6'(t)) begin
        arrived_0[t] <= 1'b0;
        arrived_1[t] <= 1'b0;
        released_0[t] <= 1'b0;
        released_1[t] <= 1'b0;
      end else begin
        if (accept && return_onehot[t]) begin
          if (return_beat) begin
            arrived_1[t] <= 1'b1;
          end else begin
            arrived_0[t] <= 1'b1;
          end
        end
        if ((grant_bypass && return_onehot[t] && !return_beat) || (grant_held && candidate_onehot[t] && !candidate_beat)) begin
          released_0[t] <= 1'b1;
        end
        if ((grant_bypass && return_onehot[t] && return_beat) || (grant_held && candidate_onehot[t] && candidate_beat)) begin
          released_1[t] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 64; t++) begin
      if (store && return_onehot[t]) begin
        if (return_beat) begin
          resp_1[t] <= return_resp;
        end else begin
          resp_0[t] <= return_resp;
        end
      end
    end
  end

  // DATA MACROS
  // Row {tag, beat}, 64 bits of the beat in each macro.
  logic [255:0] held_data;

  for (genvar lane = 0; lane < 4; lane++) begin : data_lane
    otr_sram_128x64 u_data (
      .clk           (clk),
      .read_enable   (grant_held),
      .read_address  ({candidate_tag, candidate_beat}),
      .read_data     (held_data[lane*64 +: 64]),
      .write_enable  (store),
      .write_address ({return_tag, return_beat}),
      .write_data    (return_data[lane*64 +: 64]),
      .write_mask    ({64{1'b1}})
    );
  end

  assign table_read_enable = grant;
  assign table_read_tag = grant_bypass ? return_tag : candidate_tag;

  // PICK REGISTER
  logic         pick_valid;
  logic         pick_from_bypass;
  logic [1:0]   pick_resp;
  logic [255:0] bypass_data;
  logic         bypass_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      release_valid <= 1'b0;
      stray <= 1'b0;
    end else begin
      pick_valid <= grant;
      release_valid <= grant_bypass ? bypass_piece_end : grant_held & candidate_piece_end;
      stray <= (return_valid & !accept) | return_ignored;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      pick_from_bypass <= grant_bypass;
      pick_resp <= grant_bypass ? return_resp : candidate_resp;
      release_tag <= grant_bypass ? return_tag : candidate_tag;
    end
  end

  otr_clock_gate u_bypass_gate (
    .clk       (clk),
    .enable    (grant_bypass),
    .scan_en   (scan_en),
    .gated_clk (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_data <= return_data;
  end

  // R OUTPUT REGISTER
  logic output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_rsp_valid <= 1'b0;
      r_rsp_id <= 11'd0;
      r_rsp_resp <= 2'd0;
      r_rsp_last <= 1'b0;
    end else begin
      r_rsp_valid <= pick_valid;
      if (pick_valid) begin
        r_rsp_id <= table_id;
        r_rsp_resp <= pick_resp;
        r_rsp_last <= release_valid & table_final;
      end
    end
  end

  otr_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (pick_valid),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    r_rsp_data <= pick_from_bypass ? bypass_data : held_data;
  end

  // CHECKS
  // Flops may power up at random, so checks start after the first reset cycle, the bank's minimum reset.
  logic checks_armed;

  initial begin
    checks_armed = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end else if (checks_armed) begin
      assert (!(store && grant_held) || {return_tag, return_beat} != {candidate_tag, candidate_beat});
      assert (!candidate_valid || held_ready[candidate_tag] || (successor_valid && successor_tag == candidate_tag));
      assert (!allocate_valid || !(accept && return_tag == allocate_tag));
    end
  end

endmodule
