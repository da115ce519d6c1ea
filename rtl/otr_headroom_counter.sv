// Signed headroom of one master in one direction, with a registered check for room.
module otr_headroom_counter #(
  parameter int INITIAL = 512
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        take,
  input  logic        give,
  input  logic        hold,
  input  logic        load,
  input  logic [10:0] load_value,
  input  logic [10:0] load_value_up,   // load_value + 1
  output logic [10:0] value,
  output logic        positive
);

  logic        take_q;
  logic        give_q;
  logic        up;
  logic        down;
  logic        above_zero;       // value > 0
  logic        above_one;        // value > 1
  logic        value_negative;
  logic        value_zero;
  logic        value_one;
  logic        value_two;
  logic [10:0] value_up;
  logic [10:0] value_down;

  // Take and give are applied one cycle late so that the sum starts from flops.
  // The pending take is accounted for in the check by asking for more than one.
  // While a limit change is worked out centrally the value holds and its gives
  // are counted there, then the new value is loaded. The check reads no room
  // from the hold until the flags are formed again from the loaded value.
  assign positive = take_q ? above_one : above_zero;
  assign up = give_q && !take_q && !hold;
  assign down = take_q && !give_q && !hold;
  assign value_negative = value[10];
  assign value_zero = (value == 11'd0);
  assign value_one = (value == 11'd1);
  assign value_two = (value == 11'd2);
  assign value_up = value + 11'd1;
  assign value_down = value - 11'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q <= 1'b0;
      give_q <= 1'b0;
      value <= 11'(INITIAL);
      above_zero <= (INITIAL > 0);
      above_one <= (INITIAL > 1);
    end else begin
      take_q <= take;
      give_q <= give;
      // The loaded value comes with its increment ready, so the load select
      // follows the counter's own adder instead of feeding it.
      if (load) begin
        value <= up ? load_value_up : load_value;
      end else if (up) begin
        value <= value_up;
      end else if (down) begin
        value <= value_down;
      end
      if (hold || load) begin
        above_zero <= 1'b0;
        above_one <= 1'b0;
      end else if (up) begin
        above_zero <= !value_negative;
        above_one <= !value_negative && !value_zero;
      end else if (down) begin
        above_zero <= !value_negative && !value_zero && !value_one;
        above_one <= !value_negative && !value_zero && !value_one && !value_two;
      end else begin
        above_zero <= !value_negative && !value_zero;
        above_one <= !value_negative && !value_zero && !value_one;
      end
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
      assert (!((hold || load) && take_q)) else $error("headroom change met a pending take");
    end
  end

endmodule
