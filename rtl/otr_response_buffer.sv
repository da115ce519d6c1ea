// Small response FIFO with one clock-gated register per entry.
module otr_response_buffer #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 270
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0]   count;
  logic               empty_flag;
  logic [WIDTH-1:0]   entry [DEPTH];

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      empty_flag <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
        empty_flag <= 1'b0;
      end else if (pop && !push) begin
        count <= count - 1'b1;
        empty_flag <= (count == (POINTER+1)'(1));
      end
    end
  end

  assign empty = empty_flag;

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic write_enable;
    logic entry_clk;

    assign write_enable = push && (write_pointer == POINTER'(i));

    otr_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  assign head_data = entry[read_pointer];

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
      assert (!(push && !pop && count == (POINTER+1)'(DEPTH))) else $error("response buffer overflow");
      assert (!(pop && empty)) else $error("response buffer underflow");
    end
  end

endmodule
