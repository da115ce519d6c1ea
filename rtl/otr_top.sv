// Top level of the outstanding-transaction regulator.
module otr_top #(
  parameter int BANKS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // UPSTREAM AW
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [10:0]  s_axi_awid,
  input  logic [39:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         s_axi_awlock,     // dropped, exclusives are not supported
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   s_axi_awcache,
  input  logic [2:0]   s_axi_awprot,
  input  logic [3:0]   s_axi_awqos,

  // UPSTREAM W
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [255:0] s_axi_wdata,
  input  logic [31:0]  s_axi_wstrb,
  input  logic         s_axi_wlast,

  // UPSTREAM B
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [10:0]  s_axi_bid,
  output logic [1:0]   s_axi_bresp,

  // UPSTREAM AR
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [10:0]  s_axi_arid,
  input  logic [39:0]  s_axi_araddr,
  input  logic [7:0]   s_axi_arlen,
  input  logic [2:0]   s_axi_arsize,
  input  logic [1:0]   s_axi_arburst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         s_axi_arlock,     // dropped, exclusives are not supported
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   s_axi_arcache,
  input  logic [2:0]   s_axi_arprot,
  input  logic [3:0]   s_axi_arqos,

  // UPSTREAM R
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [10:0]  s_axi_rid,
  output logic [255:0] s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rlast,

  // DOWNSTREAM AW
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [8:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awlock,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic [3:0]   m_axi_awqos,

  // DOWNSTREAM W
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,

  // DOWNSTREAM B
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [8:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,

  // DOWNSTREAM AR
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [8:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arlock,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic [3:0]   m_axi_arqos,

  // DOWNSTREAM R
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [8:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // CPU PASS-THROUGH
  input  logic [399:0] cpu_sb_in,
  output logic [399:0] cpu_sb_out,
  input  logic [399:0] cpu_nb_in,
  output logic [399:0] cpu_nb_out,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]  scan_in,            // top chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [95:0]  scan_out
);

  localparam int PAIRS = (BANKS + 1) / 2;
  localparam int AR_QUEUE = 8;     // covers the seven-cycle credit loop of the merge
  localparam int AW_QUEUE = 8;
  localparam int W_QUEUE = 4;      // covers the four-cycle credit loop of W

  // RESETS
  // The synchronized core reset masks the port handshakes at once and reaches
  // the functional flops through one register stage per region. The south end
  // has its own synchronizer because its ports lie a spine length away.
  logic             core_rst_n;
  logic             south_core_rst_n;
  logic             apb_rst_n;
  logic             north_rst_n;     // upstream port, front end, quota, APB core side, responses
  logic             south_rst_n;     // merge
  logic [PAIRS-1:0] pair_rst_n;      // taps and banks of each pair

  otr_reset_sync u_reset_sync_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  otr_reset_sync u_reset_sync_south (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (south_core_rst_n)
  );

  otr_reset_sync u_reset_sync_apb (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n)
  );

  always_ff @(posedge clk) begin
    north_rst_n <= core_rst_n;
    south_rst_n <= south_core_rst_n;
    pair_rst_n <= {PAIRS{core_rst_n}};
  end

  // CORE READY
  logic             core_ready;
  logic             quota_sweep_done;
  logic [PAIRS-1:0] pair_ready;

  always_ff @(posedge clk) begin
    if (!north_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= quota_sweep_done && (&pair_ready);
    end
  end

  // UPSTREAM PORT
  logic         up_ar_valid;
  logic         up_ar_take;
  logic [10:0]  up_ar_id;
  logic [2:0]   up_ar_bank;
  logic [39:0]  up_ar_addr;
  logic [7:0]   up_ar_len;
  logic [2:0]   up_ar_size;
  logic [1:0]   up_ar_burst;
  logic [3:0]   up_ar_cache;
  logic [2:0]   up_ar_prot;
  logic [3:0]   up_ar_qos;
  logic         up_aw_valid;
  logic         up_aw_take;
  logic [10:0]  up_aw_id;
  logic [2:0]   up_aw_bank;
  logic [39:0]  up_aw_addr;
  logic [7:0]   up_aw_len;
  logic [2:0]   up_aw_size;
  logic [1:0]   up_aw_burst;
  logic [3:0]   up_aw_cache;
  logic [2:0]   up_aw_prot;
  logic [3:0]   up_aw_qos;
  logic         up_w_valid;
  logic         up_w_take;
  logic [255:0] up_w_data;
  logic [31:0]  up_w_strb;
  logic         up_w_last;

  otr_upstream_port #(
    .BANKS (BANKS)
  ) u_upstream_port (
    .clk           (clk),
    .rst_n         (north_rst_n),
    .port_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awid    (s_axi_awid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awlen   (s_axi_awlen),
    .s_axi_awsize  (s_axi_awsize),
    .s_axi_awburst (s_axi_awburst),
    .s_axi_awcache (s_axi_awcache),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awqos   (s_axi_awqos),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wlast   (s_axi_wlast),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_arid    (s_axi_arid),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arlen   (s_axi_arlen),
    .s_axi_arsize  (s_axi_arsize),
    .s_axi_arburst (s_axi_arburst),
    .s_axi_arcache (s_axi_arcache),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arqos   (s_axi_arqos),
    .aw_valid      (up_aw_valid),
    .aw_take       (up_aw_take),
    .aw_id         (up_aw_id),
    .aw_bank       (up_aw_bank),
    .aw_addr       (up_aw_addr),
    .aw_len        (up_aw_len),
    .aw_size       (up_aw_size),
    .aw_burst      (up_aw_burst),
    .aw_cache      (up_aw_cache),
    .aw_prot       (up_aw_prot),
    .aw_qos        (up_aw_qos),
    .w_valid       (up_w_valid),
    .w_take        (up_w_take),
    .w_data        (up_w_data),
    .w_strb        (up_w_strb),
    .w_last        (up_w_last),
    .ar_valid      (up_ar_valid),
    .ar_take       (up_ar_take),
    .ar_id         (up_ar_id),
    .ar_bank       (up_ar_bank),
    .ar_addr       (up_ar_addr),
    .ar_len        (up_ar_len),
    .ar_size       (up_ar_size),
    .ar_burst      (up_ar_burst),
    .ar_cache      (up_ar_cache),
    .ar_prot       (up_ar_prot),
    .ar_qos        (up_ar_qos)
  );

  // FRONT END
  logic             ar_queue_pop;
  logic             aw_queue_pop;
  logic             w_queue_pop;
  logic [BANKS-1:0] bank_ar_credit;
  logic [BANKS-1:0] bank_aw_credit;
  logic             r_done_valid;
  logic [5:0]       r_done_master;
  logic             b_done_valid;
  logic [5:0]       b_done_master;
  logic             adjust_valid;
  logic [5:0]       adjust_master;
  logic [10:0]      adjust_read;
  logic [10:0]      adjust_write;
  logic [5:0]       query_master;
  logic [10:0]      query_read;
  logic [10:0]      query_write;
  logic             dispatch_ar_valid;
  logic [2:0]       dispatch_ar_bank;
  logic [10:0]      dispatch_ar_id;
  logic             dispatch_ar_len;
  logic             dispatch_ar_final;
  logic [39:0]      dispatch_ar_addr;
  logic [2:0]       dispatch_ar_size;
  logic [1:0]       dispatch_ar_burst;
  logic [3:0]       dispatch_ar_cache;
  logic [2:0]       dispatch_ar_prot;
  logic [3:0]       dispatch_ar_qos;
  logic             dispatch_aw_valid;
  logic [2:0]       dispatch_aw_bank;
  logic [10:0]      dispatch_aw_id;
  logic [39:0]      dispatch_aw_addr;
  logic [7:0]       dispatch_aw_len;
  logic [2:0]       dispatch_aw_size;
  logic [1:0]       dispatch_aw_burst;
  logic [3:0]       dispatch_aw_cache;
  logic [2:0]       dispatch_aw_prot;
  logic [3:0]       dispatch_aw_qos;
  logic             dispatch_w_valid;
  logic [255:0]     dispatch_w_data;
  logic [31:0]      dispatch_w_strb;
  logic             dispatch_w_last;

  otr_front_end #(
    .BANKS    (BANKS),
    .AR_QUEUE (AR_QUEUE),
    .AW_QUEUE (AW_QUEUE),
    .W_QUEUE  (W_QUEUE)
  ) u_front_end (
    .clk               (clk),
    .rst_n             (north_rst_n),
    .scan_en           (scan_en),
    .ar_valid          (up_ar_valid),
    .ar_take           (up_ar_take),
    .ar_id             (up_ar_id),
    .ar_bank           (up_ar_bank),
    .ar_addr           (up_ar_addr),
    .ar_len            (up_ar_len),
    .ar_size           (up_ar_size),
    .ar_burst          (up_ar_burst),
    .ar_cache          (up_ar_cache),
    .ar_prot           (up_ar_prot),
    .ar_qos            (up_ar_qos),
    .aw_valid          (up_aw_valid),
    .aw_take           (up_aw_take),
    .aw_id             (up_aw_id),
    .aw_bank           (up_aw_bank),
    .aw_addr           (up_aw_addr),
    .aw_len            (up_aw_len),
    .aw_size           (up_aw_size),
    .aw_burst          (up_aw_burst),
    .aw_cache          (up_aw_cache),
    .aw_prot           (up_aw_prot),
    .aw_qos            (up_aw_qos),
    .w_valid           (up_w_valid),
    .w_take            (up_w_take),
    .w_data            (up_w_data),
    .w_strb            (up_w_strb),
    .w_last            (up_w_last),
    .bank_ar_credit    (bank_ar_credit),
    .bank_aw_credit    (bank_aw_credit),
    .ar_queue_pop      (ar_queue_pop),
    .aw_queue_pop      (aw_queue_pop),
    .w_queue_pop       (w_queue_pop),
    .r_done_valid      (r_done_valid),
    .r_done_master     (r_done_master),
    .b_done_valid      (b_done_valid),
    .b_done_master     (b_done_master),
    .adjust_valid      (adjust_valid),
    .adjust_master     (adjust_master),
    .adjust_read       (adjust_read),
    .adjust_write      (adjust_write),
    .query_master      (query_master),
    .query_read        (query_read),
    .query_write       (query_write),
    .dispatch_ar_valid (dispatch_ar_valid),
    .dispatch_ar_bank  (dispatch_ar_bank),
    .dispatch_ar_id    (dispatch_ar_id),
    .dispatch_ar_len   (dispatch_ar_len),
    .dispatch_ar_final (dispatch_ar_final),
    .dispatch_ar_addr  (dispatch_ar_addr),
    .dispatch_ar_size  (dispatch_ar_size),
    .dispatch_ar_burst (dispatch_ar_burst),
    .dispatch_ar_cache (dispatch_ar_cache),
    .dispatch_ar_prot  (dispatch_ar_prot),
    .dispatch_ar_qos   (dispatch_ar_qos),
    .dispatch_aw_valid (dispatch_aw_valid),
    .dispatch_aw_bank  (dispatch_aw_bank),
    .dispatch_aw_id    (dispatch_aw_id),
    .dispatch_aw_addr  (dispatch_aw_addr),
    .dispatch_aw_len   (dispatch_aw_len),
    .dispatch_aw_size  (dispatch_aw_size),
    .dispatch_aw_burst (dispatch_aw_burst),
    .dispatch_aw_cache (dispatch_aw_cache),
    .dispatch_aw_prot  (dispatch_aw_prot),
    .dispatch_aw_qos   (dispatch_aw_qos),
    .dispatch_w_valid  (dispatch_w_valid),
    .dispatch_w_data   (dispatch_w_data),
    .dispatch_w_strb   (dispatch_w_strb),
    .dispatch_w_last   (dispatch_w_last)
  );

  // QUOTA TABLE
  logic        quota_op_valid;
  logic        quota_op_limit;
  logic [5:0]  quota_op_master;
  logic        quota_op_write;
  logic [9:0]  quota_op_read_limit;
  logic [9:0]  quota_op_write_limit;
  logic        quota_op_done;
  logic [26:0] quota_op_rdata;
  logic        quota_op_error;

  otr_quota #(
    .BANKS (BANKS)
  ) u_quota (
    .clk            (clk),
    .rst_n          (north_rst_n),
    .sweep_done     (quota_sweep_done),
    .op_valid       (quota_op_valid),
    .op_limit       (quota_op_limit),
    .op_master      (quota_op_master),
    .op_write       (quota_op_write),
    .op_read_limit  (quota_op_read_limit),
    .op_write_limit (quota_op_write_limit),
    .op_done        (quota_op_done),
    .op_rdata       (quota_op_rdata),
    .op_error       (quota_op_error),
    .query_master   (query_master),
    .query_read     (query_read),
    .query_write    (query_write),
    .adjust_valid   (adjust_valid),
    .adjust_master  (adjust_master),
    .adjust_read    (adjust_read),
    .adjust_write   (adjust_write)
  );

  // BANKS AND PAIR TAPS
  logic [BANKS-1:0]     bank_r_ret_valid;
  logic [6*BANKS-1:0]   bank_r_ret_tag;
  logic [256*BANKS-1:0] bank_r_ret_data;
  logic [2*BANKS-1:0]   bank_r_ret_resp;
  logic [BANKS-1:0]     bank_b_ret_valid;
  logic [6*BANKS-1:0]   bank_b_ret_tag;
  logic [2*BANKS-1:0]   bank_b_ret_resp;
  logic [BANKS-1:0]     bank_r_rsp_valid;
  logic [11*BANKS-1:0]  bank_r_rsp_id;
  logic [256*BANKS-1:0] bank_r_rsp_data;
  logic [2*BANKS-1:0]   bank_r_rsp_resp;
  logic [BANKS-1:0]     bank_r_rsp_last;
  logic [BANKS-1:0]     bank_r_rsp_credit;
  logic [BANKS-1:0]     bank_b_rsp_valid;
  logic [11*BANKS-1:0]  bank_b_rsp_id;
  logic [2*BANKS-1:0]   bank_b_rsp_resp;
  logic [BANKS-1:0]     bank_b_rsp_credit;
  // With an odd bank count the last pair has one bank, and its second bit is left unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*PAIRS-1:0]   bank_ar_req_valid;
  logic [2*PAIRS-1:0]   bank_aw_req_valid;
  logic [2*PAIRS-1:0]   pair_ar_credit;
  logic [2*PAIRS-1:0]   pair_aw_credit;
  logic [2*PAIRS-1:0]   pair_stray_r;
  logic [2*PAIRS-1:0]   pair_stray_b;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11*PAIRS-1:0]  pair_ar_req_id;
  logic [PAIRS-1:0]     pair_ar_req_len;
  logic [PAIRS-1:0]     pair_ar_req_final;
  logic [11*PAIRS-1:0]  pair_aw_req_id;
  logic [2*PAIRS-1:0]   bank_ar_tag_valid;
  logic [12*PAIRS-1:0]  bank_ar_tag;
  logic [2*PAIRS-1:0]   bank_aw_tag_valid;
  logic [12*PAIRS-1:0]  bank_aw_tag;
  logic [2*PAIRS-1:0]   bank_ar_credit_out;
  logic [2*PAIRS-1:0]   bank_aw_credit_out;
  logic [2*PAIRS-1:0]   bank_stray_r;
  logic [2*PAIRS-1:0]   bank_stray_b;
  logic [2*PAIRS-1:0]   bank_ready;
  logic [PAIRS-1:0]     pair_ar_tag_valid;
  logic [6*PAIRS-1:0]   pair_ar_tag;
  logic [PAIRS-1:0]     pair_aw_tag_valid;
  logic [6*PAIRS-1:0]   pair_aw_tag;

  for (genvar p = 0; p < PAIRS; p++) begin : gen_pair
    otr_request_tap #(
      .PAIR (p)
    ) u_request_tap (
      .clk               (clk),
      .rst_n             (pair_rst_n[p]),
      .ar_valid          (dispatch_ar_valid),
      .ar_bank           (dispatch_ar_bank),
      .ar_id             (dispatch_ar_id),
      .ar_len            (dispatch_ar_len),
      .ar_final          (dispatch_ar_final),
      .aw_valid          (dispatch_aw_valid),
      .aw_bank           (dispatch_aw_bank),
      .aw_id             (dispatch_aw_id),
      .bank_ar_req_valid (bank_ar_req_valid[2*p +: 2]),
      .bank_ar_req_id    (pair_ar_req_id[11*p +: 11]),
      .bank_ar_req_len   (pair_ar_req_len[p]),
      .bank_ar_req_final (pair_ar_req_final[p]),
      .bank_aw_req_valid (bank_aw_req_valid[2*p +: 2]),
      .bank_aw_req_id    (pair_aw_req_id[11*p +: 11])
    );

    otr_tag_tap u_tag_tap (
      .clk               (clk),
      .rst_n             (pair_rst_n[p]),
      .bank_ar_tag_valid (bank_ar_tag_valid[2*p +: 2]),
      .bank_ar_tag       (bank_ar_tag[12*p +: 12]),
      .bank_aw_tag_valid (bank_aw_tag_valid[2*p +: 2]),
      .bank_aw_tag       (bank_aw_tag[12*p +: 12]),
      .bank_ar_credit    (bank_ar_credit_out[2*p +: 2]),
      .bank_aw_credit    (bank_aw_credit_out[2*p +: 2]),
      .bank_stray_r      (bank_stray_r[2*p +: 2]),
      .bank_stray_b      (bank_stray_b[2*p +: 2]),
      .bank_ready        (bank_ready[2*p +: 2]),
      .ar_tag_valid      (pair_ar_tag_valid[p]),
      .ar_tag            (pair_ar_tag[6*p +: 6]),
      .aw_tag_valid      (pair_aw_tag_valid[p]),
      .aw_tag            (pair_aw_tag[6*p +: 6]),
      .ar_credit         (pair_ar_credit[2*p +: 2]),
      .aw_credit         (pair_aw_credit[2*p +: 2]),
      .stray_r           (pair_stray_r[2*p +: 2]),
      .stray_b           (pair_stray_b[2*p +: 2]),
      .ready             (pair_ready[p])
    );
  end

  assign bank_ar_credit = pair_ar_credit[BANKS-1:0];
  assign bank_aw_credit = pair_aw_credit[BANKS-1:0];

  for (genvar b = 0; b < 2 * PAIRS; b++) begin : gen_bank
    if (b < BANKS) begin : gen_present
      otr_bank u_bank (
        .clk          (clk),
        .rst_n        (pair_rst_n[b/2]),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in[8*b +: 8]),
        .scan_out     (scan_out[8*b +: 8]),
        .ar_req_valid (bank_ar_req_valid[b]),
        .ar_req_id    (pair_ar_req_id[11*(b/2) +: 11]),
        .ar_req_len   (pair_ar_req_len[b/2]),
        .ar_req_final (pair_ar_req_final[b/2]),
        .aw_req_valid (bank_aw_req_valid[b]),
        .aw_req_id    (pair_aw_req_id[11*(b/2) +: 11]),
        .ar_tag_valid (bank_ar_tag_valid[b]),
        .ar_tag       (bank_ar_tag[6*b +: 6]),
        .aw_tag_valid (bank_aw_tag_valid[b]),
        .aw_tag       (bank_aw_tag[6*b +: 6]),
        .ar_credit    (bank_ar_credit_out[b]),
        .aw_credit    (bank_aw_credit_out[b]),
        .r_ret_valid  (bank_r_ret_valid[b]),
        .r_ret_tag    (bank_r_ret_tag[6*b +: 6]),
        .r_ret_data   (bank_r_ret_data[256*b +: 256]),
        .r_ret_resp   (bank_r_ret_resp[2*b +: 2]),
        .b_ret_valid  (bank_b_ret_valid[b]),
        .b_ret_tag    (bank_b_ret_tag[6*b +: 6]),
        .b_ret_resp   (bank_b_ret_resp[2*b +: 2]),
        .r_rsp_valid  (bank_r_rsp_valid[b]),
        .r_rsp_id     (bank_r_rsp_id[11*b +: 11]),
        .r_rsp_data   (bank_r_rsp_data[256*b +: 256]),
        .r_rsp_resp   (bank_r_rsp_resp[2*b +: 2]),
        .r_rsp_last   (bank_r_rsp_last[b]),
        .r_rsp_credit (bank_r_rsp_credit[b]),
        .b_rsp_valid  (bank_b_rsp_valid[b]),
        .b_rsp_id     (bank_b_rsp_id[11*b +: 11]),
        .b_rsp_resp   (bank_b_rsp_resp[2*b +: 2]),
        .b_rsp_credit (bank_b_rsp_credit[b]),
        .stray_r      (bank_stray_r[b]),
        .stray_b      (bank_stray_b[b]),
        .ready        (bank_ready[b])
      );
    end else begin : gen_absent
      assign bank_ar_tag_valid[b] = 1'b0;
      assign bank_ar_tag[6*b +: 6] = '0;
      assign bank_aw_tag_valid[b] = 1'b0;
      assign bank_aw_tag[6*b +: 6] = '0;
      assign bank_ar_credit_out[b] = 1'b0;
      assign bank_aw_credit_out[b] = 1'b0;
      assign bank_stray_r[b] = 1'b0;
      assign bank_stray_b[b] = 1'b0;
      assign bank_ready[b] = 1'b1;
      assign scan_out[8*b +: 8] = '0;
    end
  end

  for (genvar b = 2 * PAIRS; b < 8; b++) begin : gen_no_bank
    assign scan_out[8*b +: 8] = '0;
  end

  assign scan_out[95:64] = '0;

  // MERGE
  logic        merge_arvalid;
  logic        merge_awvalid;
  logic        merge_wvalid;

  otr_merge #(
    .BANKS    (BANKS),
    .AR_QUEUE (AR_QUEUE),
    .AW_QUEUE (AW_QUEUE),
    .W_QUEUE  (W_QUEUE)
  ) u_merge (
    .clk               (clk),
    .rst_n             (south_rst_n),
    .scan_en           (scan_en),
    .ar_valid          (dispatch_ar_valid),
    .ar_bank           (dispatch_ar_bank),
    .ar_len            (dispatch_ar_len),
    .ar_addr           (dispatch_ar_addr),
    .ar_size           (dispatch_ar_size),
    .ar_burst          (dispatch_ar_burst),
    .ar_cache          (dispatch_ar_cache),
    .ar_prot           (dispatch_ar_prot),
    .ar_qos            (dispatch_ar_qos),
    .aw_valid          (dispatch_aw_valid),
    .aw_bank           (dispatch_aw_bank),
    .aw_addr           (dispatch_aw_addr),
    .aw_len            (dispatch_aw_len),
    .aw_size           (dispatch_aw_size),
    .aw_burst          (dispatch_aw_burst),
    .aw_cache          (dispatch_aw_cache),
    .aw_prot           (dispatch_aw_prot),
    .aw_qos            (dispatch_aw_qos),
    .w_valid           (dispatch_w_valid),
    .w_data            (dispatch_w_data),
    .w_strb            (dispatch_w_strb),
    .w_last            (dispatch_w_last),
    .pair_ar_tag_valid (pair_ar_tag_valid),
    .pair_ar_tag       (pair_ar_tag),
    .pair_aw_tag_valid (pair_aw_tag_valid),
    .pair_aw_tag       (pair_aw_tag),
    .ar_pop            (ar_queue_pop),
    .aw_pop            (aw_queue_pop),
    .w_pop             (w_queue_pop),
    .m_axi_arvalid     (merge_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_arid        (m_axi_arid),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_arlock      (m_axi_arlock),
    .m_axi_arcache     (m_axi_arcache),
    .m_axi_arprot      (m_axi_arprot),
    .m_axi_arqos       (m_axi_arqos),
    .m_axi_awvalid     (merge_awvalid),
    .m_axi_awready     (m_axi_awready),
    .m_axi_awid        (m_axi_awid),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_awsize      (m_axi_awsize),
    .m_axi_awburst     (m_axi_awburst),
    .m_axi_awlock      (m_axi_awlock),
    .m_axi_awcache     (m_axi_awcache),
    .m_axi_awprot      (m_axi_awprot),
    .m_axi_awqos       (m_axi_awqos),
    .m_axi_wvalid      (merge_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast)
  );

  assign m_axi_arvalid = merge_arvalid && south_core_rst_n;
  assign m_axi_awvalid = merge_awvalid && south_core_rst_n;
  assign m_axi_wvalid = merge_wvalid && south_core_rst_n;

  // RESPONSE PATH
  logic response_rready;
  logic response_bready;
  logic response_rvalid;
  logic response_bvalid;
  logic r_stray_nobank;
  logic b_stray_nobank;

  otr_response_path #(
    .BANKS (BANKS)
  ) u_response_path (
    .clk               (clk),
    .rst_n             (north_rst_n),
    .scan_en           (scan_en),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .m_axi_rready      (response_rready),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bid         (m_axi_bid),
    .m_axi_bresp       (m_axi_bresp),
    .m_axi_bready      (response_bready),
    .bank_r_ret_valid  (bank_r_ret_valid),
    .bank_r_ret_tag    (bank_r_ret_tag),
    .bank_r_ret_data   (bank_r_ret_data),
    .bank_r_ret_resp   (bank_r_ret_resp),
    .bank_b_ret_valid  (bank_b_ret_valid),
    .bank_b_ret_tag    (bank_b_ret_tag),
    .bank_b_ret_resp   (bank_b_ret_resp),
    .bank_r_rsp_valid  (bank_r_rsp_valid),
    .bank_r_rsp_id     (bank_r_rsp_id),
    .bank_r_rsp_data   (bank_r_rsp_data),
    .bank_r_rsp_resp   (bank_r_rsp_resp),
    .bank_r_rsp_last   (bank_r_rsp_last),
    .bank_r_rsp_credit (bank_r_rsp_credit),
    .bank_b_rsp_valid  (bank_b_rsp_valid),
    .bank_b_rsp_id     (bank_b_rsp_id),
    .bank_b_rsp_resp   (bank_b_rsp_resp),
    .bank_b_rsp_credit (bank_b_rsp_credit),
    .s_axi_rvalid      (response_rvalid),
    .s_axi_rid         (s_axi_rid),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rlast       (s_axi_rlast),
    .s_axi_rready      (s_axi_rready),
    .s_axi_bvalid      (response_bvalid),
    .s_axi_bid         (s_axi_bid),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bready      (s_axi_bready),
    .r_done_valid      (r_done_valid),
    .r_done_master     (r_done_master),
    .b_done_valid      (b_done_valid),
    .b_done_master     (b_done_master),
    .r_stray_nobank    (r_stray_nobank),
    .b_stray_nobank    (b_stray_nobank)
  );

  assign m_axi_rready = response_rready && south_core_rst_n;
  assign m_axi_bready = response_bready && south_core_rst_n;
  assign s_axi_rvalid = response_rvalid && core_rst_n;
  assign s_axi_bvalid = response_bvalid && core_rst_n;

  // APB BLOCK
  otr_apb_block #(
    .BANKS         (BANKS),
    .STRAY_SOURCES (BANKS + 1)
  ) u_apb_block (
    .pclk                 (pclk),
    .presetn              (apb_rst_n),
    .clk                  (clk),
    .rst_n                (north_rst_n),
    .scan_en              (scan_en),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .core_ready           (core_ready),
    .stray_r_events       ({r_stray_nobank, pair_stray_r[BANKS-1:0]}),
    .stray_b_events       ({b_stray_nobank, pair_stray_b[BANKS-1:0]}),
    .quota_op_valid       (quota_op_valid),
    .quota_op_limit       (quota_op_limit),
    .quota_op_master      (quota_op_master),
    .quota_op_write       (quota_op_write),
    .quota_op_read_limit  (quota_op_read_limit),
    .quota_op_write_limit (quota_op_write_limit),
    .quota_op_done        (quota_op_done),
    .quota_op_rdata       (quota_op_rdata),
    .quota_op_error       (quota_op_error)
  );

  // CPU PASS-THROUGH
  logic [399:0] cpu_sb_middle;
  logic [399:0] cpu_nb_middle;

  otr_cpu_stage #(
    .WIDTH (400)
  ) u_cpu_sb_north (
    .clk (clk),
    .d   (cpu_sb_in),
    .q   (cpu_sb_middle)
  );

  otr_cpu_stage #(
    .WIDTH (400)
  ) u_cpu_sb_south (
    .clk (clk),
    .d   (cpu_sb_middle),
    .q   (cpu_sb_out)
  );

  otr_cpu_stage #(
    .WIDTH (400)
  ) u_cpu_nb_south (
    .clk (clk),
    .d   (cpu_nb_in),
    .q   (cpu_nb_middle)
  );

  otr_cpu_stage #(
    .WIDTH (400)
  ) u_cpu_nb_north (
    .clk (clk),
    .d   (cpu_nb_middle),
    .q   (cpu_nb_out)
  );

endmodule
