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
      assert (count <= 3'd4);
      assert (!take || available);
    end
  end

endmodule
