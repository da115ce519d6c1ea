// Tag, credit and status register of one bank pair on the spine.
module otr_tag_tap (
  input  logic        clk,
  input  logic        rst_n,

  // BANKS OF THE PAIR
  input  logic [1:0]  bank_ar_tag_valid,
  input  logic [11:0] bank_ar_tag,
  input  logic [1:0]  bank_aw_tag_valid,
  input  logic [11:0] bank_aw_tag,
  input  logic [1:0]  bank_ar_credit,
  input  logic [1:0]  bank_aw_credit,
  input  logic [1:0]  bank_stray_r,
  input  logic [1:0]  bank_stray_b,
  input  logic [1:0]  bank_ready,

  // SPINE
  output logic        ar_tag_valid,
  output logic [5:0]  ar_tag,
  output logic        aw_tag_valid,
  output logic [5:0]  aw_tag,
  output logic [1:0]  ar_credit,
  output logic [1:0]  aw_credit,
  output logic [1:0]  stray_r,
  output logic [1:0]  stray_b,
  output logic        ready
);

  // Every bank has the same depth, so at most one bank of the whole design
  // returns a tag in a cycle and a masked OR merges them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_tag_valid <= 1'b0;
      ar_tag <= '0;
      aw_tag_valid <= 1'b0;
      aw_tag <= '0;
      ar_credit <= '0;
      aw_credit <= '0;
      stray_r <= '0;
      stray_b <= '0;
      ready <= 1'b0;
    end else begin
      ar_tag_valid <= |bank_ar_tag_valid;
      ar_tag <= (bank_ar_tag[5:0] & {6{bank_ar_tag_valid[0]}}) | (bank_ar_tag[11:6] & {6{bank_ar_tag_valid[1]}});
      aw_tag_valid <= |bank_aw_tag_valid;
      aw_tag <= (bank_aw_tag[5:0] & {6{bank_aw_tag_valid[0]}}) | (bank_aw_tag[11:6] & {6{bank_aw_tag_valid[1]}});
      ar_credit <= bank_ar_credit;
      aw_credit <= bank_aw_credit;
      stray_r <= bank_stray_r;
      stray_b <= bank_stray_b;
      ready <= &bank_ready;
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
      assert (!(&bank_ar_tag_valid)) else $error("two read tags from one pair in a cycle");
      assert (!(&bank_aw_tag_valid)) else $error("two write tags from one pair in a cycle");
    end
  end

endmodule
