// Tag allocation and per-ID linking for the read or the write direction.
module otr_bank_tag_chain #(
  parameter bit READ = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sweep_active,
  input  logic [6:0]  sweep_row,
  input  logic        ready,
  input  logic        pin_valid,
  input  logic [10:0] pin_id,
  input  logic        pin_len,
  input  logic        pin_final,
  input  logic        release_valid,      // tag freed at the next edge
  input  logic [5:0]  release_tag,
  input  logic        table_read_enable,
  input  logic [5:0]  table_read_tag,
  output logic [10:0] table_id,
  output logic        table_final,
  output logic        tag_valid,
  output logic [5:0]  tag,
  output logic        credit,
  output logic [63:0] live,
  output logic [63:0] head,
  output logic [63:0] next_valid,
  output logic [63:0][5:0] next_tag,
  output logic        successor_valid,    // head from the next edge
  output logic [5:0]  successor_tag,
  output logic [63:0] tag_len,
  output logic        allocate_valid,     // free_tag taken at the next edge
  output logic [5:0]  allocate_tag
);

  // INPUT REGISTERS
  logic        request_valid;
  logic [10:0] request_id;
  logic        request_len;
  logic        request_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= pin_valid & ready;
    end
  end

  always_ff @(posedge clk) begin
    if (pin_valid) begin
      request_id <= pin_id;
    end
  end

  if (READ) begin : piece_inputs
    always_ff @(posedge clk) begin
      if (pin_valid) begin
        request_len <= pin_len;
        request_final <= pin_final;
      end
    end
  end else begin : no_piece_inputs
    assign request_len = 1'b0;
    assign request_final = 1'b0;
  end

  // PER-TAG STATE
  logic [7:0]       slot [64];
  logic [5:0]       free_tag;           // pre-allocated tag

  // TAIL TABLE
  // Two slots per row, tag in bits [5:0] of each 32-bit half.
  logic        tail_read_enable;
  logic [63:0] tail_row;
  logic        tail_write_enable;
  logic [6:0]  tail_write_address;
  logic [63:0] tail_write_data;
  logic [63:0] tail_write_mask;

  assign tail_read_enable = pin_valid & ready;
  assign tail_write_enable = request_valid | sweep_active;
  assign tail_write_address = sweep_active ? sweep_row : request_id[10:4];
  assign tail_write_data = sweep_active ? 64'd0 : {26'd0, free_tag, 26'd0, free_tag};
  assign tail_write_mask = sweep_active ? {64{1'b1}} : {{32{request_id[3]}}, {32{!request_id[3]}}};

  otr_sram_128x64 u_tail_table (
    .clk           (clk),
    .read_enable   (tail_read_enable),
    .read_address  (pin_id[10:4]),
    .read_data     (tail_row),
    .write_enable  (tail_write_enable),
    .write_address (tail_write_address),
    .write_data    (tail_write_data),
    .write_mask    (tail_write_mask)
  );

  // ROW BYPASS
  // A request to the row written on the same edge as its read takes the row from here,
  // because the macro returns unknown data for that read. The row compare runs beside the macro read.
  logic        bypass_select;
  logic [11:0] bypass_row;
  logic [11:0] macro_row;
  logic [11:0] row_view;
  logic [11:0] written_row;
  logic [5:0]  bypass_tail;
  logic [5:0]  macro_tail;
  logic [5:0]  tail_tag;

  assign macro_row = {tail_row[37:32], tail_row[5:0]};
  assign row_view = bypass_select ? bypass_row : macro_row;
  assign written_row = request_id[3] ? {free_tag, row_view[5:0]} : {row_view[11:6], free_tag};

  logic [6:0] previous_row;

  always_ff @(posedge clk) begin
    if (request_valid) begin
      previous_row <= request_id[10:4];
      bypass_row <= written_row;
    end
  end

  // The tag output register doubles as the valid of the previous request.
  assign bypass_select = tag_valid && previous_row == request_id[10:4];

  // TAIL TAG
  assign bypass_tail = request_id[3] ? bypass_row[11:6] : bypass_row[5:0];
  assign macro_tail = request_id[3] ? tail_row[37:32] : tail_row[5:0];
  assign tail_tag = bypass_select ? bypass_tail : macro_tail;

  // CHAIN CANDIDATES
  // Computed from flops during the tail read so that only one bit select follows the macro.
  logic [63:0] release_onehot;
  logic [63:0] allocate_onehot;
  logic [63:0] candidate;
  logic        chain_open;

  always_comb begin
    for (int t = 0; t < 64; t++) begin
      release_onehot[t] = release_valid && release_tag == 6'(t);
      allocate_onehot[t] = request_valid && free_tag == 6'(t);
      candidate[t] = live[t] && !release_onehot[t] && slot[t] == request_id[10:3];
    end
  end

  assign chain_open = candidate[tail_tag];

  // LINK
  // The tail's own candidate bit sets its link, which keeps the bit select off that path.
  logic [63:0] tail_onehot;

  always_comb begin
    for (int t = 0; t < 64; t++) begin
      tail_onehot[t] = tail_tag == 6'(t);
    end
  end

  assign successor_valid = release_valid & next_valid[release_tag];
  assign successor_tag = next_tag[release_tag];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= 64'd0;
      head <= 64'd0;
      next_valid <= 64'd0;
    end else begin
      for (int t = 0; t < 64; t++) begin
        if (allocate_onehot[t]) begin
          live[t] <= 1'b1;
          head[t] <= !chain_open;
          next_valid[t] <= 1'b0;
        end else begin
          if (release_onehot[t]) begin
            live[t] <= 1'b0;
            head[t] <= 1'b0;
          end else if (successor_valid && successor_tag == 6'(t)) begin
            head[t] <= 1'b1;
          end
          if (request_valid && candidate[t] && tail_onehot[t]) begin
            next_valid[t] <= 1'b1;
          end
        end
      end
    end
  end

  // The pointer of a tag without a successor can be written whatever the open test says.
  always_ff @(posedge clk) begin
    for (int t = 0; t < 64; t++) begin
      if (request_valid && tail_onehot[t] && !next_valid[t]) begin
        next_tag[t] <= free_tag;
      end
      if (allocate_onehot[t]) begin
        slot[t] <= request_id[10:3];
      end
    end
  end

  // PIECE LENGTH
  // The final flag is read from the tag table with the ID.
  if (READ) begin : piece_flags
    always_ff @(posedge clk) begin
      for (int t = 0; t < 64; t++) begin
        if (allocate_onehot[t]) begin
          tag_len[t] <= request_len;
        end
      end
    end
  end else begin : no_piece_flags
    assign tag_len = 64'd0;
  end

  // PRE-ALLOCATION
  logic [63:0] free_tags;
  logic [5:0]  next_free_tag;

  assign free_tags = ~live & ~allocate_onehot;

  always_comb begin
    next_free_tag = 6'd0;
    for (int t = 63; t >= 0; t--) begin
      if (free_tags[t]) begin
        next_free_tag = 6'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_tag <= 6'd0;
    end else begin
      free_tag <= next_free_tag;
    end
  end

  assign allocate_valid = request_valid;
  assign allocate_tag = free_tag;

  // TAG TABLE
  logic        table_write_enable;
  logic [5:0]  table_write_address;
  logic [63:0] table_write_data;
  logic [63:0] table_row;

  assign table_write_enable = request_valid | sweep_active;
  assign table_write_address = sweep_active ? sweep_row[5:0] : free_tag;
  assign table_write_data = sweep_active ? 64'd0 : {51'd0, request_final, request_len, request_id};

  otr_sram_64x64 u_tag_table (
    .clk           (clk),
    .read_enable   (table_read_enable),
    .read_address  (table_read_tag),
    .read_data     (table_row),
    .write_enable  (table_write_enable),
    .write_address (table_write_address),
    .write_data    (table_write_data),
    .write_mask    ({64{1'b1}})
  );

  assign table_id = table_row[10:0];
  assign table_final = table_row[12];

  // TAG OUTPUT AND CREDIT
  // The tag is zero while not valid, because the top merges the banks' tags with an OR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag <= 6'd0;
      credit <= 1'b0;
    end else begin
      tag_valid <= request_valid;
      tag <= request_valid ? free_tag : 6'd0;
      credit <= release_valid;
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
      assert (!request_valid || !live[free_tag]);
      assert (!release_valid || live[release_tag]);
    end
  end

endmodule
