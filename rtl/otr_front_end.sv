// Quota check, bank hash, read split, credits and dispatch of upstream requests.
module otr_front_end #(
  parameter int BANKS = 8,
  parameter int AR_QUEUE = 8,
  parameter int AW_QUEUE = 8,
  parameter int W_QUEUE = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // UPSTREAM REGISTERS
  input  logic             ar_valid,
  output logic             ar_take,
  input  logic [10:0]      ar_id,
  input  logic [2:0]       ar_bank,      // hashed from ar_id by the upstream port
  input  logic [39:0]      ar_addr,
  input  logic [7:0]       ar_len,
  input  logic [2:0]       ar_size,
  input  logic [1:0]       ar_burst,
  input  logic [3:0]       ar_cache,
  input  logic [2:0]       ar_prot,
  input  logic [3:0]       ar_qos,
  input  logic             aw_valid,
  output logic             aw_take,
  input  logic [10:0]      aw_id,
  input  logic [2:0]       aw_bank,      // hashed from aw_id by the upstream port
  input  logic [39:0]      aw_addr,
  input  logic [7:0]       aw_len,
  input  logic [2:0]       aw_size,
  input  logic [1:0]       aw_burst,
  input  logic [3:0]       aw_cache,
  input  logic [2:0]       aw_prot,
  input  logic [3:0]       aw_qos,
  input  logic             w_valid,
  output logic             w_take,
  input  logic [255:0]     w_data,
  input  logic [31:0]      w_strb,
  input  logic             w_last,

  // CREDIT RETURNS
  input  logic [BANKS-1:0] bank_ar_credit,
  input  logic [BANKS-1:0] bank_aw_credit,
  input  logic             ar_queue_pop,
  input  logic             aw_queue_pop,
  input  logic             w_queue_pop,
  input  logic             r_done_valid,
  input  logic [5:0]       r_done_master,
  input  logic             b_done_valid,
  input  logic [5:0]       b_done_master,

  // QUOTA TABLE
  input  logic             adjust_valid,
  input  logic [5:0]       adjust_master,
  input  logic [10:0]      adjust_read,
  input  logic [10:0]      adjust_write,
  input  logic [5:0]       query_master,
  output logic [10:0]      query_read,
  output logic [10:0]      query_write,

  // DISPATCH REGISTERS
  output logic             dispatch_ar_valid,
  output logic [2:0]       dispatch_ar_bank,
  output logic [10:0]      dispatch_ar_id,
  output logic             dispatch_ar_len,
  output logic             dispatch_ar_final,
  output logic [39:0]      dispatch_ar_addr,
  output logic [2:0]       dispatch_ar_size,
  output logic [1:0]       dispatch_ar_burst,
  output logic [3:0]       dispatch_ar_cache,
  output logic [2:0]       dispatch_ar_prot,
  output logic [3:0]       dispatch_ar_qos,
  output logic             dispatch_aw_valid,
  output logic [2:0]       dispatch_aw_bank,
  output logic [10:0]      dispatch_aw_id,
  output logic [39:0]      dispatch_aw_addr,
  output logic [7:0]       dispatch_aw_len,
  output logic [2:0]       dispatch_aw_size,
  output logic [1:0]       dispatch_aw_burst,
  output logic [3:0]       dispatch_aw_cache,
  output logic [2:0]       dispatch_aw_prot,
  output logic [3:0]       dispatch_aw_qos,
  output logic             dispatch_w_valid,
  output logic [255:0]     dispatch_w_data,
  output logic [31:0]      dispatch_w_strb,
  output logic             dispatch_w_last
);

  localparam int LIMIT = 64 * BANKS;
  localparam logic [1:0] BURST_FIXED = 2'b00;
  localparam logic [1:0] BURST_INCR = 2'b01;
  localparam logic [1:0] BURST_WRAP = 2'b10;

  logic [5:0]  ar_master;
  logic [5:0]  aw_master;

  assign ar_master = ar_id[10:5];
  assign aw_master = aw_id[10:5];

  // RECEIVED DONE PULSES
  logic       r_done_q;
  logic       b_done_q;
  logic [5:0] r_done_master_q;
  logic [5:0] b_done_master_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_done_q <= 1'b0;
      b_done_q <= 1'b0;
      r_done_master_q <= '0;
      b_done_master_q <= '0;
    end else begin
      r_done_q <= r_done_valid;
      b_done_q <= b_done_valid;
      r_done_master_q <= r_done_master;
      b_done_master_q <= b_done_master;
    end
  end

  // READ SPLIT
  logic        ar_busy;            // first piece of the head read has left
  logic [7:0]  ar_remaining;       // beats still to dispatch less one, while busy
  logic [11:0] ar_base;            // low address of the last piece, aligned for INCR
  logic [8:0]  ar_step;            // address step from piece to piece
  logic [11:0] ar_keep;            // address bits that the step may change
  logic [7:0]  ar_left;            // beats left less one
  logic        ar_wrap_split;
  logic        ar_piece_pair;
  logic        ar_piece_final;
  logic [11:0] ar_following;
  logic [11:0] ar_low;
  logic [11:0] ar_size_mask;
  logic [1:0]  ar_piece_burst;

  assign ar_left = ar_busy ? ar_remaining : ar_len;
  assign ar_wrap_split = (ar_burst == BURST_WRAP) && (ar_len > 8'd1);
  assign ar_piece_pair = !ar_wrap_split && (ar_left != 8'd0);
  assign ar_piece_final = ar_piece_pair ? (ar_left == 8'd1) : (ar_left == 8'd0);
  assign ar_piece_burst = ar_wrap_split ? BURST_INCR : ar_burst;

  // An INCR burst never crosses 4 KB, so only the low 12 bits of a piece address
  // move. The step and the wrap mask are set from the first piece, so that later
  // pieces need one short addition.
  assign ar_size_mask = (12'd1 << ar_size) - 12'd1;
  assign ar_following = (ar_base & ~ar_keep) | ((ar_base + {3'd0, ar_step}) & ar_keep);
  assign ar_low = ar_busy ? ar_following : ar_addr[11:0];

  // CREDITS
  logic [7:0] ar_tag_available;
  logic [7:0] aw_tag_available;
  logic       ar_room;
  logic       aw_room;
  logic       w_room;
  logic       ar_fire;
  logic       aw_fire;
  logic       w_fire;

  for (genvar b = 0; b < 8; b++) begin : gen_tag_credit
    if (b < BANKS) begin : gen_present
      otr_credit_counter #(
        .WIDTH   (7),
        .INITIAL (64)
      ) u_ar_tags (
        .clk       (clk),
        .rst_n     (rst_n),
        .take      (ar_fire && (ar_bank == 3'(b))),
        .give      (bank_ar_credit[b]),
        .available (ar_tag_available[b])
      );

      otr_credit_counter #(
        .WIDTH   (7),
        .INITIAL (64)
      ) u_aw_tags (
        .clk       (clk),
        .rst_n     (rst_n),
        .take      (aw_fire && (aw_bank == 3'(b))),
        .give      (bank_aw_credit[b]),
        .available (aw_tag_available[b])
      );
    end else begin : gen_absent
      assign ar_tag_available[b] = 1'b0;
      assign aw_tag_available[b] = 1'b0;
    end
  end

  otr_credit_counter #(
    .WIDTH   ($clog2(AR_QUEUE) + 1),
    .INITIAL (AR_QUEUE)
  ) u_ar_room (
    .clk       (clk),
    .rst_n     (rst_n),
    .take      (ar_fire),
    .give      (ar_queue_pop),
    .available (ar_room)
  );

  otr_credit_counter #(
    .WIDTH   ($clog2(AW_QUEUE) + 1),
    .INITIAL (AW_QUEUE)
  ) u_aw_room (
    .clk       (clk),
    .rst_n     (rst_n),
    .take      (aw_fire),
    .give      (aw_queue_pop),
    .available (aw_room)
  );

  otr_credit_counter #(
    .WIDTH   ($clog2(W_QUEUE) + 1),
    .INITIAL (W_QUEUE)
  ) u_w_room (
    .clk       (clk),
    .rst_n     (rst_n),
    .take      (w_fire),
    .give      (w_queue_pop),
    .available (w_room)
  );

  // HEADROOM
  logic [63:0] read_positive;
  logic [63:0] write_positive;
  logic [10:0] read_headroom [64];
  logic [10:0] write_headroom [64];
  logic        change_read_phase;  // value read
  logic        change_sum_phase;   // sum formed
  logic        change_hold;
  logic        change_load;
  logic [63:0] change_hit;         // one-hot master of the change
  logic [5:0]  change_master;
  logic [10:0] change_read_difference;
  logic [10:0] change_write_difference;
  logic        change_read_give;   // give of the master missed by the counter
  logic        change_write_give;
  logic [10:0] change_read_held;
  logic [10:0] change_write_held;
  logic [10:0] change_read_value;
  logic [10:0] change_write_value;
  logic [10:0] change_read_value_up;
  logic [10:0] change_write_value_up;
  logic        change_block;

  for (genvar m = 0; m < 64; m++) begin : gen_master
    otr_headroom_counter #(
      .INITIAL (LIMIT)
    ) u_read (
      .clk        (clk),
      .rst_n      (rst_n),
      .take       (ar_fire && !ar_busy && (ar_master == 6'(m))),
      .give       (r_done_q && (r_done_master_q == 6'(m))),
      .hold       (change_hit[m] && change_hold),
      .load       (change_hit[m] && change_load),
      .load_value (change_read_value),
      .load_value_up (change_read_value_up),
      .value      (read_headroom[m]),
      .positive   (read_positive[m])
    );

    otr_headroom_counter #(
      .INITIAL (LIMIT)
    ) u_write (
      .clk        (clk),
      .rst_n      (rst_n),
      .take       (aw_fire && (aw_master == 6'(m))),
      .give       (b_done_q && (b_done_master_q == 6'(m))),
      .hold       (change_hit[m] && change_hold),
      .load       (change_hit[m] && change_load),
      .load_value (change_write_value),
      .load_value_up (change_write_value_up),
      .value      (write_headroom[m]),
      .positive   (write_positive[m])
    );
  end

  assign query_read = read_headroom[query_master];
  assign query_write = write_headroom[query_master];

  // LIMIT CHANGE
  // A change of limit adds its difference to one master's headroom in four
  // steps: the arrival, which holds dispatch, two cycles in which the counter
  // holds while its value is read and summed here with the difference and the
  // gives it missed, and the load of the sum. The quota table keeps the query
  // on the changed master, so the value is read through the query.
  assign change_hold = change_read_phase || change_sum_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      change_read_phase <= 1'b0;
      change_sum_phase <= 1'b0;
      change_load <= 1'b0;
      change_hit <= '0;
      change_master <= '0;
      change_read_difference <= '0;
      change_write_difference <= '0;
      change_read_give <= 1'b0;
      change_write_give <= 1'b0;
      change_read_held <= '0;
      change_write_held <= '0;
      change_read_value <= '0;
      change_write_value <= '0;
      change_read_value_up <= '0;
      change_write_value_up <= '0;
    end else begin
      change_read_phase <= adjust_valid;
      change_sum_phase <= change_read_phase;
      change_load <= change_sum_phase;
      if (adjust_valid) begin
        change_hit <= 64'd1 << adjust_master;
        change_master <= adjust_master;
        change_read_difference <= adjust_read;
        change_write_difference <= adjust_write;
      end
      change_read_give <= r_done_q && (r_done_master_q == (adjust_valid ? adjust_master : change_master));
      change_write_give <= b_done_q && (b_done_master_q == (adjust_valid ? adjust_master : change_master));
      change_read_held <= query_read + {10'd0, change_read_give};
      change_write_held <= query_write + {10'd0, change_write_give};
      change_read_value <= change_read_held + change_read_difference + {10'd0, change_read_give};
      change_write_value <= change_write_held + change_write_difference + {10'd0, change_write_give};
      change_read_value_up <= change_read_held + change_read_difference + {10'd0, change_read_give} + 11'd1;
      change_write_value_up <= change_write_held + change_write_difference + {10'd0, change_write_give} + 11'd1;
    end
  end

  // Checks start after a reset of four cycles, since flops may power up at random.
  logic [2:0] reset_cycles;

  initial begin
    reset_cycles = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (reset_cycles < 3'd4) begin
        reset_cycles <= reset_cycles + 3'd1;
      end
    end else if (reset_cycles < 3'd4) begin
      reset_cycles <= '0;
    end else begin
      assert (!(adjust_valid && (change_hold || change_load))) else $error("limit change during a limit change");
      assert (!(change_read_phase && query_master != change_master)) else $error("limit change read another master");
    end
  end

  // DISPATCH DECISION
  assign change_block = adjust_valid || change_hold;
  // Nothing is dispatched from the arrival of a limit change until its load, so
  // that no take is pending while the counter holds.
  assign ar_fire = ar_valid && !change_block && ar_tag_available[ar_bank] && ar_room && (ar_busy || read_positive[ar_master]);
  assign aw_fire = aw_valid && !change_block && aw_tag_available[aw_bank] && aw_room && write_positive[aw_master];
  assign ar_take = ar_fire && ar_piece_final;
  assign aw_take = aw_fire;

  // SPLIT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_busy <= 1'b0;
      ar_remaining <= '0;
      ar_base <= '0;
      ar_step <= '0;
      ar_keep <= '0;
    end else if (ar_fire) begin
      ar_busy <= !ar_piece_final;
      ar_remaining <= ar_left - (ar_piece_pair ? 8'd2 : 8'd1);
      if (ar_busy) begin
        ar_base <= ar_following;
      end else begin
        case (ar_burst)
          BURST_FIXED: begin
            ar_base <= ar_addr[11:0];
            ar_step <= '0;
            ar_keep <= '1;
          end
          BURST_WRAP: begin
            ar_base <= ar_addr[11:0];
            ar_step <= 9'd1 << ar_size;
            ar_keep <= ({4'd0, ar_len} << ar_size) | ar_size_mask;
          end
          default: begin
            ar_base <= ar_addr[11:0] & ~ar_size_mask;
            ar_step <= 9'd2 << ar_size;
            ar_keep <= '1;
          end
        endcase
      end
    end
  end

  // W GATE
  logic w_allowed;

  assign w_fire = w_valid && w_allowed && w_room;
  assign w_take = w_fire;

  otr_burst_gate u_burst_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .open    (aw_fire),
    .close   (w_fire && w_last),
    .allowed (w_allowed)
  );

  // DISPATCH REGISTERS
  logic ar_clk;
  logic aw_clk;
  logic w_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_ar_valid <= 1'b0;
      dispatch_aw_valid <= 1'b0;
      dispatch_w_valid <= 1'b0;
    end else begin
      dispatch_ar_valid <= ar_fire;
      dispatch_aw_valid <= aw_fire;
      dispatch_w_valid <= w_fire;
    end
  end

  otr_clock_gate u_ar_gate (
    .clk       (clk),
    .enable    (ar_fire),
    .scan_en   (scan_en),
    .gated_clk (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    dispatch_ar_bank <= ar_bank;
    dispatch_ar_id <= ar_id;
    dispatch_ar_len <= ar_piece_pair;
    dispatch_ar_final <= ar_piece_final;
    dispatch_ar_addr <= {ar_addr[39:12], ar_low};
    dispatch_ar_size <= ar_size;
    dispatch_ar_burst <= ar_piece_burst;
    dispatch_ar_cache <= ar_cache;
    dispatch_ar_prot <= ar_prot;
    dispatch_ar_qos <= ar_qos;
  end

  otr_clock_gate u_aw_gate (
    .clk       (clk),
    .enable    (aw_fire),
    .scan_en   (scan_en),
    .gated_clk (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    dispatch_aw_bank <= aw_bank;
    dispatch_aw_id <= aw_id;
    dispatch_aw_addr <= aw_addr;
    dispatch_aw_len <= aw_len;
    dispatch_aw_size <= aw_size;
    dispatch_aw_burst <= aw_burst;
    dispatch_aw_cache <= aw_cache;
    dispatch_aw_prot <= aw_prot;
    dispatch_aw_qos <= aw_qos;
  end

  otr_clock_gate u_w_gate (
    .clk       (clk),
    .enable    (w_fire),
    .scan_en   (scan_en),
    .gated_clk (w_clk)
  );

  always_ff @(posedge w_clk) begin
    dispatch_w_data <= w_data;
    dispatch_w_strb <= w_strb;
    dispatch_w_last <= w_last;
  end

endmodule
