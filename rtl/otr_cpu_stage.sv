// One register stage of the CPU pass-through bus.
module otr_cpu_stage #(
  parameter int WIDTH = 400
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
