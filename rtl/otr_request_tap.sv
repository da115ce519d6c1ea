// Request register of one bank pair on the spine.
module otr_request_tap #(
  parameter int PAIR = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  // SPINE
  input  logic        ar_valid,
  input  logic [2:0]  ar_bank,
  input  logic [10:0] ar_id,
  input  logic        ar_len,
  input  logic        ar_final,
  input  logic        aw_valid,
  input  logic [2:0]  aw_bank,
  input  logic [10:0] aw_id,

  // BANKS OF THE PAIR
  output logic [1:0]  bank_ar_req_valid,
  output logic [10:0] bank_ar_req_id,
  output logic        bank_ar_req_len,
  output logic        bank_ar_req_final,
  output logic [1:0]  bank_aw_req_valid,
  output logic [10:0] bank_aw_req_id
);

  logic ar_hit;
  logic aw_hit;

  assign ar_hit = ar_valid && (ar_bank[2:1] == 2'(PAIR));
  assign aw_hit = aw_valid && (aw_bank[2:1] == 2'(PAIR));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ar_req_valid <= '0;
      bank_aw_req_valid <= '0;
    end else begin
      bank_ar_req_valid <= {ar_hit && ar_bank[0], ar_hit && !ar_bank[0]};
      bank_aw_req_valid <= {aw_hit && aw_bank[0], aw_hit && !aw_bank[0]};
    end
  end

  // Payload is reset as well so that no unknown ID reaches a bank's tail table.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ar_req_id <= '0;
      bank_ar_req_len <= 1'b0;
      bank_ar_req_final <= 1'b0;
    end else if (ar_hit) begin
      bank_ar_req_id <= ar_id;
      bank_ar_req_len <= ar_len;
      bank_ar_req_final <= ar_final;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_aw_req_id <= '0;
    end else if (aw_hit) begin
      bank_aw_req_id <= aw_id;
    end
  end

endmodule
