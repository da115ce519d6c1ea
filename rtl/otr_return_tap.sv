// Return registers for the two banks of one pair.
module otr_return_tap #(
  parameter int PAIR  = 0,
  parameter int BANKS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // RISING BEATS
  input  logic         r_valid,
  input  logic [8:0]   r_id,
  input  logic [255:0] r_data,
  input  logic [1:0]   r_resp,
  input  logic         b_valid,
  input  logic [8:0]   b_id,
  input  logic [1:0]   b_resp,

  // TO THE BANKS
  output logic [1:0]   bank_r_ret_valid,
  output logic [5:0]   bank_r_ret_tag,
  output logic [255:0] bank_r_ret_data,
  output logic [1:0]   bank_r_ret_resp,
  output logic [1:0]   bank_b_ret_valid,
  output logic [5:0]   bank_b_ret_tag,
  output logic [1:0]   bank_b_ret_resp
);

  // BANK DECODE
  logic [1:0] r_hit;
  logic [1:0] b_hit;

  for (genvar i = 0; i < 2; i++) begin : g_bank
    localparam int BANK = 2 * PAIR + i;

    if (BANK < BANKS) begin : g_present
      assign r_hit[i] = r_valid && (r_id[8:6] == 3'(BANK));
      assign b_hit[i] = b_valid && (b_id[8:6] == 3'(BANK));
    end else begin : g_absent
      assign r_hit[i] = 1'b0;
      assign b_hit[i] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_r_ret_valid <= '0;
      bank_b_ret_valid <= '0;
    end else begin
      bank_r_ret_valid <= r_hit;
      bank_b_ret_valid <= b_hit;
    end
  end

  // READ PAYLOAD
  // Both banks of the pair share one payload register and see it under their own valid.
  logic r_clk;

  otr_clock_gate u_r_gate (
    .clk       (clk),
    .enable    (r_hit != '0),
    .scan_en   (scan_en),
    .gated_clk (r_clk)
  );

  always_ff @(posedge r_clk) begin
    bank_r_ret_tag <= r_id[5:0];
    bank_r_ret_data <= r_data;
    bank_r_ret_resp <= r_resp;
  end

  // WRITE PAYLOAD
  logic b_clk;

  otr_clock_gate u_b_gate (
    .clk       (clk),
    .enable    (b_hit != '0),
    .scan_en   (scan_en),
    .gated_clk (b_clk)
  );

  always_ff @(posedge b_clk) begin
    bank_b_ret_tag <= b_id[5:0];
    bank_b_ret_resp <= b_resp;
  end

endmodule
