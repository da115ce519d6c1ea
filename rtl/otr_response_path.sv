// Return of read beats and write responses from the controller to the banks and upstream.
module otr_response_path #(
  parameter int BANKS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // CONTROLLER R AND B
  input  logic                 m_axi_rvalid,
  input  logic [8:0]           m_axi_rid,
  input  logic [255:0]         m_axi_rdata,
  input  logic [1:0]           m_axi_rresp,
  input  logic                 m_axi_rlast,
  output logic                 m_axi_rready,
  input  logic                 m_axi_bvalid,
  input  logic [8:0]           m_axi_bid,
  input  logic [1:0]           m_axi_bresp,
  output logic                 m_axi_bready,

  // BANK RETURNS
  output logic [BANKS-1:0]     bank_r_ret_valid,
  output logic [6*BANKS-1:0]   bank_r_ret_tag,
  output logic [256*BANKS-1:0] bank_r_ret_data,
  output logic [2*BANKS-1:0]   bank_r_ret_resp,
  output logic [BANKS-1:0]     bank_b_ret_valid,
  output logic [6*BANKS-1:0]   bank_b_ret_tag,
  output logic [2*BANKS-1:0]   bank_b_ret_resp,

  // BANK RESPONSES
  input  logic [BANKS-1:0]     bank_r_rsp_valid,
  input  logic [11*BANKS-1:0]  bank_r_rsp_id,
  input  logic [256*BANKS-1:0] bank_r_rsp_data,
  input  logic [2*BANKS-1:0]   bank_r_rsp_resp,
  input  logic [BANKS-1:0]     bank_r_rsp_last,
  output logic [BANKS-1:0]     bank_r_rsp_credit,
  input  logic [BANKS-1:0]     bank_b_rsp_valid,
  input  logic [11*BANKS-1:0]  bank_b_rsp_id,
  input  logic [2*BANKS-1:0]   bank_b_rsp_resp,
  output logic [BANKS-1:0]     bank_b_rsp_credit,

  // UPSTREAM R AND B
  output logic                 s_axi_rvalid,
  output logic [10:0]          s_axi_rid,
  output logic [255:0]         s_axi_rdata,
  output logic [1:0]           s_axi_rresp,
  output logic                 s_axi_rlast,
  input  logic                 s_axi_rready,
  output logic                 s_axi_bvalid,
  output logic [10:0]          s_axi_bid,
  output logic [1:0]           s_axi_bresp,
  input  logic                 s_axi_bready,

  // COMPLETIONS AND STRAYS
  output logic                 r_done_valid,
  output logic [5:0]           r_done_master,
  output logic                 b_done_valid,
  output logic [5:0]           b_done_master,
  output logic                 r_stray_nobank,
  output logic                 b_stray_nobank
);

  localparam int PAIRS = (BANKS + 1) / 2;
  localparam int SLOTS = 2 * PAIRS;
  localparam int ARBITER_DEPTH = 2;

  // CONTROLLER READY
  // The banks can store every beat, so ready only waits for reset to end.
  logic ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  // The top masks these with its south reset, so no reset gate crosses the spine here.
  assign m_axi_rready = ready;
  assign m_axi_bready = ready;

  // CONTROLLER INPUT REGISTERS
  logic         r_valid;
  logic [8:0]   r_id;
  logic [255:0] r_data;
  logic [1:0]   r_resp;
  logic         b_valid;
  logic [8:0]   b_id;
  logic [1:0]   b_resp;
  logic         r_accept;
  logic         b_accept;
  logic         r_clk;
  logic         b_clk;

  assign r_accept = m_axi_rvalid && m_axi_rready;
  assign b_accept = m_axi_bvalid && m_axi_bready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      r_valid <= r_accept;
      b_valid <= b_accept;
    end
  end

  otr_clock_gate u_r_gate (
    .clk       (clk),
    .enable    (r_accept),
    .scan_en   (scan_en),
    .gated_clk (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_id <= m_axi_rid;
    r_data <= m_axi_rdata;
    r_resp <= m_axi_rresp;
  end

  otr_clock_gate u_b_gate (
    .clk       (clk),
    .enable    (b_accept),
    .scan_en   (scan_en),
    .gated_clk (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_id <= m_axi_bid;
    b_resp <= m_axi_bresp;
  end

  // RLAST is not needed because each bank keeps the length of its own pieces.
  logic unused_rlast;

  assign unused_rlast = m_axi_rlast;

  // STRAY BEATS
  logic r_stray;
  logic b_stray;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_stray <= 1'b0;
      b_stray <= 1'b0;
    end else begin
      r_stray <= r_valid && ({1'b0, r_id[8:6]} >= 4'(BANKS));
      b_stray <= b_valid && ({1'b0, b_id[8:6]} >= 4'(BANKS));
    end
  end

  assign r_stray_nobank = r_stray && rst_n;
  assign b_stray_nobank = b_stray && rst_n;

  // PAIR TAPS
  logic [SLOTS-1:0]     r_ret_valid;
  logic [SLOTS-1:0]     b_ret_valid;
  logic [SLOTS-1:0]     r_rsp_valid;
  logic [11*SLOTS-1:0]  r_rsp_id;
  logic [256*SLOTS-1:0] r_rsp_data;
  logic [2*SLOTS-1:0]   r_rsp_resp;
  logic [SLOTS-1:0]     r_rsp_last;
  logic [SLOTS-1:0]     r_rsp_credit;
  logic [SLOTS-1:0]     b_rsp_valid;
  logic [11*SLOTS-1:0]  b_rsp_id;
  logic [2*SLOTS-1:0]   b_rsp_resp;
  logic [SLOTS-1:0]     b_rsp_credit;
  logic [PAIRS-1:0]     tap_r_valid;
  logic [PAIRS*270-1:0] tap_r_data;
  logic [PAIRS-1:0]     tap_r_credit;
  logic [PAIRS-1:0]     tap_b_valid;
  logic [PAIRS*13-1:0]  tap_b_data;
  logic [PAIRS-1:0]     tap_b_credit;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic [5:0]   r_ret_tag;
    logic [255:0] r_ret_data;
    logic [1:0]   r_ret_resp;
    logic [5:0]   b_ret_tag;
    logic [1:0]   b_ret_resp;

    otr_return_tap #(
      .PAIR  (p),
      .BANKS (BANKS)
    ) u_return_tap (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .r_valid          (r_valid),
      .r_id             (r_id),
      .r_data           (r_data),
      .r_resp           (r_resp),
      .b_valid          (b_valid),
      .b_id             (b_id),
      .b_resp           (b_resp),
      .bank_r_ret_valid (r_ret_valid[2*p +: 2]),
      .bank_r_ret_tag   (r_ret_tag),
      .bank_r_ret_data  (r_ret_data),
      .bank_r_ret_resp  (r_ret_resp),
      .bank_b_ret_valid (b_ret_valid[2*p +: 2]),
      .bank_b_ret_tag   (b_ret_tag),
      .bank_b_ret_resp  (b_ret_resp)
    );

    otr_response_tap #(
      .ARBITER_DEPTH (ARBITER_DEPTH)
    ) u_response_tap (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .bank_r_rsp_valid  (r_rsp_valid[2*p +: 2]),
      .bank_r_rsp_id     (r_rsp_id[22*p +: 22]),
      .bank_r_rsp_data   (r_rsp_data[512*p +: 512]),
      .bank_r_rsp_resp   (r_rsp_resp[4*p +: 4]),
      .bank_r_rsp_last   (r_rsp_last[2*p +: 2]),
      .bank_r_rsp_credit (r_rsp_credit[2*p +: 2]),
      .bank_b_rsp_valid  (b_rsp_valid[2*p +: 2]),
      .bank_b_rsp_id     (b_rsp_id[22*p +: 22]),
      .bank_b_rsp_resp   (b_rsp_resp[4*p +: 4]),
      .bank_b_rsp_credit (b_rsp_credit[2*p +: 2]),
      .r_valid           (tap_r_valid[p]),
      .r_data            (tap_r_data[270*p +: 270]),
      .r_credit          (tap_r_credit[p]),
      .b_valid           (tap_b_valid[p]),
      .b_data            (tap_b_data[13*p +: 13]),
      .b_credit          (tap_b_credit[p])
    );

    // BANK PORTS
    for (genvar i = 0; i < 2; i++) begin : g_bank
      localparam int BANK = 2 * p + i;

      if (BANK < BANKS) begin : g_present
        assign bank_r_ret_valid[BANK] = r_ret_valid[BANK] && rst_n;
        assign bank_r_ret_tag[6*BANK +: 6] = r_ret_tag;
        assign bank_r_ret_data[256*BANK +: 256] = r_ret_data;
        assign bank_r_ret_resp[2*BANK +: 2] = r_ret_resp;
        assign bank_b_ret_valid[BANK] = b_ret_valid[BANK] && rst_n;
        assign bank_b_ret_tag[6*BANK +: 6] = b_ret_tag;
        assign bank_b_ret_resp[2*BANK +: 2] = b_ret_resp;
        assign r_rsp_valid[BANK] = bank_r_rsp_valid[BANK];
        assign r_rsp_id[11*BANK +: 11] = bank_r_rsp_id[11*BANK +: 11];
        assign r_rsp_data[256*BANK +: 256] = bank_r_rsp_data[256*BANK +: 256];
        assign r_rsp_resp[2*BANK +: 2] = bank_r_rsp_resp[2*BANK +: 2];
        assign r_rsp_last[BANK] = bank_r_rsp_last[BANK];
        assign bank_r_rsp_credit[BANK] = r_rsp_credit[BANK] && rst_n;
        assign b_rsp_valid[BANK] = bank_b_rsp_valid[BANK];
        assign b_rsp_id[11*BANK +: 11] = bank_b_rsp_id[11*BANK +: 11];
        assign b_rsp_resp[2*BANK +: 2] = bank_b_rsp_resp[2*BANK +: 2];
        assign bank_b_rsp_credit[BANK] = b_rsp_credit[BANK] && rst_n;
      end else begin : g_absent
        assign r_rsp_valid[BANK] = 1'b0;
        assign r_rsp_id[11*BANK +: 11] = '0;
        assign r_rsp_data[256*BANK +: 256] = '0;
        assign r_rsp_resp[2*BANK +: 2] = '0;
        assign r_rsp_last[BANK] = 1'b0;
        assign b_rsp_valid[BANK] = 1'b0;
        assign b_rsp_id[11*BANK +: 11] = '0;
        assign b_rsp_resp[2*BANK +: 2] = '0;
      end
    end
  end

  // UPSTREAM ARBITER
  otr_response_arbiter #(
    .PAIRS (PAIRS),
    .DEPTH (ARBITER_DEPTH)
  ) u_arbiter (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .tap_r_valid   (tap_r_valid),
    .tap_r_data    (tap_r_data),
    .tap_r_credit  (tap_r_credit),
    .tap_b_valid   (tap_b_valid),
    .tap_b_data    (tap_b_data),
    .tap_b_credit  (tap_b_credit),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rid     (s_axi_rid),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rlast   (s_axi_rlast),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bid     (s_axi_bid),
    .s_axi_bresp   (s_axi_bresp),
    .r_done_valid  (r_done_valid),
    .r_done_master (r_done_master),
    .b_done_valid  (b_done_valid),
    .b_done_master (b_done_master)
  );

endmodule
