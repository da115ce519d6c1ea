// Round-robin pick over the 64 tags of one bank.
module otr_bank_round_robin (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] request,
  input  logic        advance,
  output logic        grant_valid,
  output logic [5:0]  grant_index
);

  logic [5:0]  last_index;
  logic [63:0] above_last;
  logic [63:0] request_above;
  logic [5:0]  lowest_above;
  logic [5:0]  lowest_any;

  // TAGS AFTER THE LAST GRANT
  always_comb begin
    for (int t = 0; t < 64; t++) begin
      above_last[t] = 6'(t) > last_index;
    end
  end

  assign request_above = request & above_last;

  // LOWEST REQUEST
  always_comb begin
    lowest_above = 6'd0;
    lowest_any = 6'd0;
    for (int t = 63; t >= 0; t--) begin
      if (request_above[t]) begin
        lowest_above = 6'(t);
      end
      if (request[t]) begin
        lowest_any = 6'(t);
      end
    end
  end

  assign grant_valid = |request;
  assign grant_index = (|request_above) ? lowest_above : lowest_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_index <= 6'd63;
    end else if (advance) begin
      last_index <= grant_index;
    end
  end

endmodule
