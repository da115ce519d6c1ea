// Joins returned tags with the spine payload and drives the downstream AR, AW and W channels.
module otr_merge #(
  parameter int BANKS = 8,
  parameter int AR_QUEUE = 8,
  parameter int AW_QUEUE = 8,
  parameter int W_QUEUE = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // SPINE PAYLOAD
  input  logic                   ar_valid,
  input  logic [2:0]             ar_bank,
  input  logic                   ar_len,
  input  logic [39:0]            ar_addr,
  input  logic [2:0]             ar_size,
  input  logic [1:0]             ar_burst,
  input  logic [3:0]             ar_cache,
  input  logic [2:0]             ar_prot,
  input  logic [3:0]             ar_qos,
  input  logic                   aw_valid,
  input  logic [2:0]             aw_bank,
  input  logic [39:0]            aw_addr,
  input  logic [7:0]             aw_len,
  input  logic [2:0]             aw_size,
  input  logic [1:0]             aw_burst,
  input  logic [3:0]             aw_cache,
  input  logic [2:0]             aw_prot,
  input  logic [3:0]             aw_qos,
  input  logic                   w_valid,
  input  logic [255:0]           w_data,
  input  logic [31:0]            w_strb,
  input  logic                   w_last,

  // PAIR TAG TAPS
  input  logic [(BANKS+1)/2-1:0] pair_ar_tag_valid,
  input  logic [6*((BANKS+1)/2)-1:0] pair_ar_tag,
  input  logic [(BANKS+1)/2-1:0] pair_aw_tag_valid,
  input  logic [6*((BANKS+1)/2)-1:0] pair_aw_tag,

  // CREDITS TO THE FRONT END
  output logic                   ar_pop,
  output logic                   aw_pop,
  output logic                   w_pop,

  // DOWNSTREAM
  output logic                   m_axi_arvalid,
  input  logic                   m_axi_arready,
  output logic [8:0]             m_axi_arid,
  output logic [39:0]            m_axi_araddr,
  output logic [7:0]             m_axi_arlen,
  output logic [2:0]             m_axi_arsize,
  output logic [1:0]             m_axi_arburst,
  output logic                   m_axi_arlock,
  output logic [3:0]             m_axi_arcache,
  output logic [2:0]             m_axi_arprot,
  output logic [3:0]             m_axi_arqos,
  output logic                   m_axi_awvalid,
  input  logic                   m_axi_awready,
  output logic [8:0]             m_axi_awid,
  output logic [39:0]            m_axi_awaddr,
  output logic [7:0]             m_axi_awlen,
  output logic [2:0]             m_axi_awsize,
  output logic [1:0]             m_axi_awburst,
  output logic                   m_axi_awlock,
  output logic [3:0]             m_axi_awcache,
  output logic [2:0]             m_axi_awprot,
  output logic [3:0]             m_axi_awqos,
  output logic                   m_axi_wvalid,
  input  logic                   m_axi_wready,
  output logic [255:0]           m_axi_wdata,
  output logic [31:0]            m_axi_wstrb,
  output logic                   m_axi_wlast
);

  localparam int PAIRS = (BANKS + 1) / 2;
  localparam int AR_WIDTH = 3 + 1 + 40 + 3 + 2 + 4 + 3 + 4;
  localparam int AW_WIDTH = 3 + 40 + 8 + 3 + 2 + 4 + 3 + 4;
  localparam int W_WIDTH = 256 + 32 + 1;

  // TAG MERGE
  logic       ar_tag_valid;
  logic       aw_tag_valid;
  logic [5:0] ar_tag;
  logic [5:0] aw_tag;

  // The taps hold a tag at zero when it is not valid, so an OR merges them.
  always_comb begin
    ar_tag = '0;
    aw_tag = '0;
    for (int p = 0; p < PAIRS; p++) begin
      ar_tag = ar_tag | pair_ar_tag[6*p +: 6];
      aw_tag = aw_tag | pair_aw_tag[6*p +: 6];
    end
  end

  assign ar_tag_valid = |pair_ar_tag_valid;
  assign aw_tag_valid = |pair_aw_tag_valid;

  // AR QUEUE
  logic [AR_WIDTH-1:0] ar_out;
  logic [5:0]          ar_out_tag;
  logic [2:0]          ar_out_bank;
  logic                ar_out_len;

  otr_merge_queue #(
    .WIDTH (AR_WIDTH),
    .DEPTH (AR_QUEUE)
  ) u_ar_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (ar_valid),
    .in_data   ({ar_bank, ar_len, ar_addr, ar_size, ar_burst, ar_cache, ar_prot, ar_qos}),
    .tag_valid (ar_tag_valid),
    .tag       (ar_tag),
    .out_valid (m_axi_arvalid),
    .out_ready (m_axi_arready),
    .out_tag   (ar_out_tag),
    .out_data  (ar_out),
    .pop       (ar_pop)
  );

  assign {ar_out_bank, ar_out_len, m_axi_araddr, m_axi_arsize, m_axi_arburst, m_axi_arcache, m_axi_arprot, m_axi_arqos} = ar_out;
  assign m_axi_arid = {ar_out_bank, ar_out_tag};
  assign m_axi_arlen = {7'd0, ar_out_len};
  assign m_axi_arlock = 1'b0;

  // AW QUEUE
  logic [AW_WIDTH-1:0] aw_out;
  logic [5:0]          aw_out_tag;
  logic [2:0]          aw_out_bank;

  otr_merge_queue #(
    .WIDTH (AW_WIDTH),
    .DEPTH (AW_QUEUE)
  ) u_aw_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (aw_valid),
    .in_data   ({aw_bank, aw_addr, aw_len, aw_size, aw_burst, aw_cache, aw_prot, aw_qos}),
    .tag_valid (aw_tag_valid),
    .tag       (aw_tag),
    .out_valid (m_axi_awvalid),
    .out_ready (m_axi_awready),
    .out_tag   (aw_out_tag),
    .out_data  (aw_out),
    .pop       (aw_pop)
  );

  assign {aw_out_bank, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awcache, m_axi_awprot, m_axi_awqos} = aw_out;
  assign m_axi_awid = {aw_out_bank, aw_out_tag};
  assign m_axi_awlock = 1'b0;

  // W QUEUE
  logic [W_WIDTH-1:0] w_out;

  otr_data_fifo #(
    .WIDTH (W_WIDTH),
    .DEPTH (W_QUEUE)
  ) u_w_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (w_valid),
    .in_data   ({w_data, w_strb, w_last}),
    .out_valid (m_axi_wvalid),
    .out_ready (m_axi_wready),
    .out_data  (w_out),
    .pop       (w_pop)
  );

  logic w_out_last;

  // Last is qualified by valid, since the queue's data registers have no reset.
  assign {m_axi_wdata, m_axi_wstrb, w_out_last} = w_out;
  assign m_axi_wlast = w_out_last && m_axi_wvalid;

endmodule
