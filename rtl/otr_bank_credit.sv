// Response credit counter towards the top's four-entry buffer.
module otr_bank_credit (
  input  logic clk,
  input  logic rst_n,
  input  logic take,
  input  logic give,
  output logic available
);

  logic       give_registered;
  logic [2:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      give_registered <= 1'b0;
      count <= 3'd4;
    end else begin
      give_registered <= give;
      count <= count - {2'd0, take} + {2'd0, give_registered};
    end
  end

  // A returned credit can be spent in the cycle after its pulse, to keep the credit loop short.
  assign available = count != 3'd0 || give_registered;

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
      assert (count <= 3'd4);
      assert (!take || available);
    end
  end

endmodule
