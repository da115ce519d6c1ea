// Count of open write bursts that allows W beats only behind an accepted AW.
module otr_burst_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic open,
  input  logic close,
  output logic allowed
);

  logic       opened;
  logic       closed;
  logic       up;
  logic       down;
  logic [9:0] count;
  logic       count_zero;
  logic       count_one;
  logic       count_two;
  logic       above_zero;        // count after the registered events > 0
  logic       above_one;         // count after the registered events > 1

  // Both events come late in the cycle, so they are registered and counted one
  // cycle later. The allowance is a flop: a new close is taken into account at
  // once by asking for more than one open burst, and a new open is left out,
  // which only delays W by a cycle.
  assign up = opened && !closed;
  assign down = closed && !opened;
  assign count_zero = (count == 10'd0);
  assign count_one = (count == 10'd1);
  assign count_two = (count == 10'd2);

  always_comb begin
    if (up) begin
      above_zero = 1'b1;
      above_one = !count_zero;
    end else if (down) begin
      above_zero = !count_zero && !count_one;
      above_one = !count_zero && !count_one && !count_two;
    end else begin
      above_zero = !count_zero;
      above_one = !count_zero && !count_one;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opened <= 1'b0;
      closed <= 1'b0;
      count <= '0;
      allowed <= 1'b0;
    end else begin
      opened <= open;
      closed <= close;
      if (up) begin
        count <= count + 10'd1;
      end else if (down) begin
        count <= count - 10'd1;
      end
      allowed <= close ? above_one : above_zero;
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
      assert (!(close && !allowed)) else $error("burst closed without an open burst");
    end
  end

endmodule
