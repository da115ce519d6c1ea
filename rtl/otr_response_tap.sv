// Response buffers and 2:1 merge for the two banks of one pair.
module otr_response_tap #(
  parameter int ARBITER_DEPTH = 2
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // BANK READ RESPONSES
  input  logic [1:0]    bank_r_rsp_valid,
  input  logic [21:0]   bank_r_rsp_id,
  input  logic [511:0]  bank_r_rsp_data,
  input  logic [3:0]    bank_r_rsp_resp,
  input  logic [1:0]    bank_r_rsp_last,
  output logic [1:0]    bank_r_rsp_credit,

  // BANK WRITE RESPONSES
  input  logic [1:0]    bank_b_rsp_valid,
  input  logic [21:0]   bank_b_rsp_id,
  input  logic [3:0]    bank_b_rsp_resp,
  output logic [1:0]    bank_b_rsp_credit,

  // TO THE ARBITER
  output logic          r_valid,
  output logic [269:0]  r_data,   // {id, resp, last, data}
  input  logic          r_credit,
  output logic          b_valid,
  output logic [12:0]   b_data,   // {id, resp}
  input  logic          b_credit
);

  localparam int COUNT = $clog2(ARBITER_DEPTH + 1);

  // PAYLOADS
  logic [539:0] r_in_data;
  logic [25:0]  b_in_data;

  for (genvar i = 0; i < 2; i++) begin : g_bank
    assign r_in_data[i*270 +: 270] = {bank_r_rsp_id[i*11 +: 11], bank_r_rsp_resp[i*2 +: 2], bank_r_rsp_last[i], bank_r_rsp_data[i*256 +: 256]};
    assign b_in_data[i*13 +: 13] = {bank_b_rsp_id[i*11 +: 11], bank_b_rsp_resp[i*2 +: 2]};
  end

  // READ MERGE
  // An arbiter credit is spent in the cycle it arrives, so two arbiter entries keep one pair at full rate.
  logic [COUNT-1:0] r_credits;
  logic             r_space;
  logic             r_load;

  assign r_space = (r_credits != '0) || r_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= r_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_credits <= COUNT'(ARBITER_DEPTH);
    end else if (r_load && !r_credit) begin
      r_credits <= r_credits - 1'b1;
    end else if (r_credit && !r_load) begin
      r_credits <= r_credits + 1'b1;
    end
  end

  otr_response_merge #(
    .INPUTS (2),
    .DEPTH  (4),
    .WIDTH  (270)
  ) u_r_merge (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (bank_r_rsp_valid),
    .in_data   (r_in_data),
    .in_credit (bank_r_rsp_credit),
    .out_space (r_space),
    .out_load  (r_load),
    .out_data  (r_data)
  );

  // WRITE MERGE
  logic [COUNT-1:0] b_credits;
  logic             b_space;
  logic             b_load;

  assign b_space = (b_credits != '0) || b_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= b_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_credits <= COUNT'(ARBITER_DEPTH);
    end else if (b_load && !b_credit) begin
      b_credits <= b_credits - 1'b1;
    end else if (b_credit && !b_load) begin
      b_credits <= b_credits + 1'b1;
    end
  end

  otr_response_merge #(
    .INPUTS (2),
    .DEPTH  (4),
    .WIDTH  (13)
  ) u_b_merge (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (bank_b_rsp_valid),
    .in_data   (b_in_data),
    .in_credit (bank_b_rsp_credit),
    .out_space (b_space),
    .out_load  (b_load),
    .out_data  (b_data)
  );

endmodule
