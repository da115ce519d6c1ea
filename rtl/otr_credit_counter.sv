// Credit counter with a registered flag for at least one credit left.
module otr_credit_counter #(
  parameter int WIDTH = 7,
  parameter int INITIAL = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic take,
  input  logic give,
  output logic available
);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_kept;
  logic [WIDTH-1:0] count_taken;

  // Both results are formed from flops, and the late take only selects.
  assign count_kept = count + {{(WIDTH-1){1'b0}}, give};
  assign count_taken = give ? count : count - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= WIDTH'(INITIAL);
      available <= (INITIAL != 0);
    end else if (take) begin
      count <= count_taken;
      available <= (count_taken != '0);
    end else begin
      count <= count_kept;
      available <= (count_kept != '0);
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
      assert (!(take && !available)) else $error("credit taken without credit");
      assert (!(give && !take && count == WIDTH'(INITIAL))) else $error("credit returned beyond its initial count");
    end
  end

endmodule
