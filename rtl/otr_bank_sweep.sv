// Post-reset sweep that writes every row of the bank tables once.
module otr_bank_sweep (
  input  logic       clk,
  input  logic       rst_n,
  output logic       active,
  output logic [6:0] row,
  output logic       ready
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row <= 7'd0;
      ready <= 1'b0;
    end else if (!ready) begin
      row <= row + 7'd1;
      if (row == 7'd127) begin
        ready <= 1'b1;
      end
    end
  end

  assign active = !ready;

endmodule
