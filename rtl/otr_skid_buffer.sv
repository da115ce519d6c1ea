// Two-entry skid register with a registered ready.
module otr_skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic             skid_valid;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             main_free;
  logic             main_load;
  logic             skid_load;
  logic             main_clk;
  logic             skid_clk;

  assign in_ready = !skid_valid;
  assign in_fire = in_valid && !skid_valid;
  assign main_free = !main_valid || out_ready;
  assign main_load = main_free && (skid_valid || in_fire);
  assign skid_load = in_fire && !main_free;

  // VALID FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_free) begin
      main_valid <= skid_valid || in_fire;
      skid_valid <= 1'b0;
    end else if (in_fire) begin
      skid_valid <= 1'b1;
    end
  end

  // DATA
  otr_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  otr_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
