// Write response hold and in-order release per ID.
module otr_bank_write_response (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready,
  input  logic        b_ret_valid,
  input  logic [5:0]  b_ret_tag,
  input  logic [1:0]  b_ret_resp,
  input  logic [63:0] live,
  input  logic [63:0] head,
  input  logic [63:0] next_valid,
  input  logic [63:0][5:0] next_tag,
  input  logic        successor_valid,    // head from the next edge
  input  logic [5:0]  successor_tag,
  input  logic        allocate_valid,
  input  logic [5:0]  allocate_tag,
  output logic        table_read_enable,
  output logic [5:0]  table_read_tag,
  input  logic [10:0] table_id,
  output logic        release_valid,      // tag freed at the next edge
  output logic [5:0]  release_tag,
  output logic        b_rsp_valid,
  output logic [10:0] b_rsp_id,
  output logic [1:0]  b_rsp_resp,
  input  logic        b_rsp_credit,
  output logic        stray
);

  // RETURN REGISTER
  // A return met before the sweep has ended is dropped as stray.
  logic       return_valid;
  logic       return_ignored;
  logic [5:0] return_tag;
  logic [1:0] return_resp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_ignored <= 1'b0;
    end else begin
      return_valid <= b_ret_valid & ready;
      return_ignored <= b_ret_valid & !ready;
    end
  end

  always_ff @(posedge clk) begin
    if (b_ret_valid) begin
      return_tag <= b_ret_tag;
      return_resp <= b_ret_resp;
    end
  end

  // RESPONSE STATE
  logic [63:0] arrived;
  logic [63:0] released;
  logic [1:0]  resp [64];

  // ARRIVING RESPONSE
  // The next tag of one being freed is a head from the next edge, so its B may already go.
  logic accept;
  logic direct_wanted;

  assign accept = return_valid & live[return_tag] & !arrived[return_tag];
  assign direct_wanted = accept & (head[return_tag] | (successor_valid & successor_tag == return_tag));

  // HELD RESPONSE CANDIDATE
  // Chosen a cycle ahead and kept until released, so the release pick only sees flops. The B of
  // the next tag of a granted candidate is loaded at the grant when it is back or being stored,
  // ahead of its head flag, so one chain sends a B a cycle. That takes turns with the round
  // robin pick, so a long chain cannot hold the others back.
  logic [63:0] held_ready;
  logic [63:0] candidate_onehot;
  logic [63:0] pick_request;
  logic        pick_any;
  logic [5:0]  pick_index;
  logic        candidate_load;
  logic        candidate_valid;
  logic [5:0]  candidate_tag;
  logic        grant_held;
  logic [5:0]  chain_next;
  logic        follow_valid;
  logic        take_follow;
  logic        prefer_pick;

  assign held_ready = head & arrived & ~released;

  always_comb begin
    for (int t = 0; t < 64; t++) begin
      candidate_onehot[t] = candidate_tag == 6'(t);
    end
  end

  assign pick_request = held_ready & ~(candidate_onehot & {64{candidate_valid}});
  assign candidate_load = !candidate_valid | grant_held;

  // chain follow
  assign chain_next = next_tag[candidate_tag];
  assign follow_valid = grant_held & next_valid[candidate_tag] & (arrived[chain_next] | (accept & return_tag == chain_next));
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
      candidate_tag <= chain_next;
    end else if (candidate_load) begin
      candidate_tag <= pick_index;
    end
  end

  // RELEASE PICK
  logic        credit_available;
  logic        prefer_held;
  logic        grant_direct;
  logic        grant;
  logic [63:0] return_onehot;

  assign grant_direct = credit_available & direct_wanted & (!candidate_valid | !prefer_held);
  assign grant_held = credit_available & candidate_valid & !grant_direct;
  assign grant = grant_direct | grant_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_held <= 1'b0;
    end else if (direct_wanted && candidate_valid && credit_available) begin
      prefer_held <= grant_direct;
    end
  end

  otr_bank_credit u_credit (
    .clk       (clk),
    .rst_n     (rst_n),
    .take      (grant),
    .give      (b_rsp_credit),
    .available (credit_available)
  );

  // STATE UPDATE
  always_comb begin
    for (int t = 0; t < 64; t++) begin
      return_onehot[t] = return_tag == 6'(t);
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 64; t++) begin
      if (allocate_valid && allocate_tag == 6'(t)) begin
        arrived[t] <= 1'b0;
        released[t] <= 1'b0;
      end else begin
        if (accept && return_onehot[t]) begin
          arrived[t] <= 1'b1;
        end
        if ((grant_direct && return_onehot[t]) || (grant_held && candidate_onehot[t])) begin
          released[t] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 64; t++) begin
      if (accept && !grant_direct && return_onehot[t]) begin
        resp[t] <= return_resp;
      end
    end
  end

  assign table_read_enable = grant;
  assign table_read_tag = grant_direct ? return_tag : candidate_tag;

  // PICK REGISTER
  logic       pick_valid;
  logic [1:0] pick_resp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      stray <= 1'b0;
    end else begin
      pick_valid <= grant;
      stray <= (return_valid & !accept) | return_ignored;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      pick_resp <= grant_direct ? return_resp : resp[candidate_tag];
      release_tag <= grant_direct ? return_tag : candidate_tag;
    end
  end

  // Every B ends its tag.
  assign release_valid = pick_valid;

  // B OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_rsp_valid <= 1'b0;
      b_rsp_id <= 11'd0;
      b_rsp_resp <= 2'd0;
    end else begin
      b_rsp_valid <= pick_valid;
      if (pick_valid) begin
        b_rsp_id <= table_id;
        b_rsp_resp <= pick_resp;
      end
    end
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
      assert (!allocate_valid || !(accept && return_tag == allocate_tag));
      assert (!candidate_valid || held_ready[candidate_tag] || (successor_valid && successor_tag == candidate_tag));
    end
  end

endmodule
