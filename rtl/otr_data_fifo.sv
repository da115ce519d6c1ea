// Credit-fed FIFO with a registered output and a registered pop pulse.
module otr_data_fifo #(
  parameter int WIDTH = 289,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             pop
);

  localparam int POINTER = $clog2(DEPTH);

  logic [POINTER:0]   write_pointer;
  logic [POINTER:0]   read_pointer;
  logic [WIDTH-1:0]   entry [DEPTH];
  logic               empty;
  logic               move;
  logic               out_clk;

  assign empty = (write_pointer == read_pointer);
  assign move = (!out_valid || out_ready) && !empty;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      out_valid <= 1'b0;
      pop <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (move) begin
        read_pointer <= read_pointer + 1'b1;
      end
      out_valid <= move || (out_valid && !out_ready);
      pop <= move;
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    otr_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_valid && (write_pointer[POINTER-1:0] == POINTER'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= in_data;
    end

    assign entry[i] = stored;
  end

  // OUTPUT REGISTER
  otr_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (move),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= entry[read_pointer[POINTER-1:0]];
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
      assert (!(in_valid && (write_pointer - read_pointer) == (POINTER+1)'(DEPTH))) else $error("data FIFO overflow");
    end
  end

endmodule
