// Round-robin merge of the pair taps onto the upstream R and B channels.
module otr_response_arbiter #(
  parameter int PAIRS = 4,
  parameter int DEPTH = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // FROM THE PAIR TAPS
  input  logic [PAIRS-1:0]     tap_r_valid,
  input  logic [PAIRS*270-1:0] tap_r_data,
  output logic [PAIRS-1:0]     tap_r_credit,
  input  logic [PAIRS-1:0]     tap_b_valid,
  input  logic [PAIRS*13-1:0]  tap_b_data,
  output logic [PAIRS-1:0]     tap_b_credit,

  // UPSTREAM R
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready,
  output logic [10:0]          s_axi_rid,
  output logic [255:0]         s_axi_rdata,
  output logic [1:0]           s_axi_rresp,
  output logic                 s_axi_rlast,

  // UPSTREAM B
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,
  output logic [10:0]          s_axi_bid,
  output logic [1:0]           s_axi_bresp,

  // COMPLETIONS
  output logic                 r_done_valid,
  output logic [5:0]           r_done_master,
  output logic                 b_done_valid,
  output logic [5:0]           b_done_master
);

  // READ CHANNEL
  logic         r_valid;
  logic [269:0] r_data;
  logic         r_space;
  logic         r_load;
  logic         r_handshake;

  assign r_space = !r_valid || s_axi_rready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else if (r_load) begin
      r_valid <= 1'b1;
    end else if (s_axi_rready) begin
      r_valid <= 1'b0;
    end
  end

  otr_response_merge #(
    .INPUTS (PAIRS),
    .DEPTH  (DEPTH),
    .WIDTH  (270)
  ) u_r_merge (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (tap_r_valid),
    .in_data   (tap_r_data),
    .in_credit (tap_r_credit),
    .out_space (r_space),
    .out_load  (r_load),
    .out_data  (r_data)
  );

  logic r_last;

  // Valid is masked so that nothing is offered from the first cycle of reset.
  assign s_axi_rvalid = r_valid && rst_n;
  // Last is qualified by valid, since the merge's data registers have no reset.
  assign {s_axi_rid, s_axi_rresp, r_last, s_axi_rdata} = r_data;
  assign s_axi_rlast = r_last && s_axi_rvalid;
  assign r_handshake = s_axi_rvalid && s_axi_rready;

  // WRITE CHANNEL
  logic        b_valid;
  logic [12:0] b_data;
  logic        b_space;
  logic        b_load;
  logic        b_handshake;

  assign b_space = !b_valid || s_axi_bready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else if (b_load) begin
      b_valid <= 1'b1;
    end else if (s_axi_bready) begin
      b_valid <= 1'b0;
    end
  end

  otr_response_merge #(
    .INPUTS (PAIRS),
    .DEPTH  (DEPTH),
    .WIDTH  (13)
  ) u_b_merge (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (tap_b_valid),
    .in_data   (tap_b_data),
    .in_credit (tap_b_credit),
    .out_space (b_space),
    .out_load  (b_load),
    .out_data  (b_data)
  );

  assign s_axi_bvalid = b_valid && rst_n;
  assign {s_axi_bid, s_axi_bresp} = b_data;
  assign b_handshake = s_axi_bvalid && s_axi_bready;

  // DONE PULSES
  logic r_done;
  logic b_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_done <= 1'b0;
      b_done <= 1'b0;
    end else begin
      r_done <= r_handshake && s_axi_rlast;
      b_done <= b_handshake;
    end
  end

  assign r_done_valid = r_done && rst_n;
  assign b_done_valid = b_done && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_done_master <= '0;
      b_done_master <= '0;
    end else begin
      if (r_handshake) begin
        r_done_master <= s_axi_rid[10:5];
      end
      if (b_handshake) begin
        b_done_master <= s_axi_bid[10:5];
      end
    end
  end

endmodule
