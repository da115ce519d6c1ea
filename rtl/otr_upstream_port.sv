// Upstream AXI input skid registers for AW, W and AR.
module otr_upstream_port #(
  parameter int BANKS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,         // synchronizer output, masks the readies at once
  input  logic         scan_en,
  input  logic         core_ready,

  // UPSTREAM AW
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [10:0]  s_axi_awid,
  input  logic [39:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,
  input  logic [3:0]   s_axi_awcache,
  input  logic [2:0]   s_axi_awprot,
  input  logic [3:0]   s_axi_awqos,

  // UPSTREAM W
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [255:0] s_axi_wdata,
  input  logic [31:0]  s_axi_wstrb,
  input  logic         s_axi_wlast,

  // UPSTREAM AR
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [10:0]  s_axi_arid,
  input  logic [39:0]  s_axi_araddr,
  input  logic [7:0]   s_axi_arlen,
  input  logic [2:0]   s_axi_arsize,
  input  logic [1:0]   s_axi_arburst,
  input  logic [3:0]   s_axi_arcache,
  input  logic [2:0]   s_axi_arprot,
  input  logic [3:0]   s_axi_arqos,

  // TO FRONT END
  output logic         aw_valid,
  input  logic         aw_take,
  output logic [10:0]  aw_id,
  output logic [2:0]   aw_bank,
  output logic [39:0]  aw_addr,
  output logic [7:0]   aw_len,
  output logic [2:0]   aw_size,
  output logic [1:0]   aw_burst,
  output logic [3:0]   aw_cache,
  output logic [2:0]   aw_prot,
  output logic [3:0]   aw_qos,
  output logic         w_valid,
  input  logic         w_take,
  output logic [255:0] w_data,
  output logic [31:0]  w_strb,
  output logic         w_last,
  output logic         ar_valid,
  input  logic         ar_take,
  output logic [10:0]  ar_id,
  output logic [2:0]   ar_bank,
  output logic [39:0]  ar_addr,
  output logic [7:0]   ar_len,
  output logic [2:0]   ar_size,
  output logic [1:0]   ar_burst,
  output logic [3:0]   ar_cache,
  output logic [2:0]   ar_prot,
  output logic [3:0]   ar_qos
);

  localparam int AW_WIDTH = 3 + 11 + 40 + 8 + 3 + 2 + 4 + 3 + 4;
  localparam int W_WIDTH = 256 + 32 + 1;

  logic                aw_room;
  logic                w_room;
  logic                ar_room;
  logic                aw_fire;
  logic                w_fire;
  logic                ar_fire;
  logic                w_allowed;
  logic [AW_WIDTH-1:0] aw_word;
  logic [AW_WIDTH-1:0] ar_word;
  logic [W_WIDTH-1:0]  w_word;

  // ID HASH
  // The bank is hashed ahead of the skid register, so the dispatch decision
  // starts from a registered bank number.
  function automatic logic [2:0] bank_of(input logic [8:0] id);
    logic [2:0] hash;
    hash = id[2:0] ^ id[5:3] ^ id[8:6];
    return 3'(32'(hash) % BANKS);
  endfunction

  // HANDSHAKES
  assign s_axi_awready = aw_room && core_ready && port_rst_n;
  assign s_axi_wready = w_room && w_allowed && core_ready && port_rst_n;
  assign s_axi_arready = ar_room && core_ready && port_rst_n;
  assign aw_fire = s_axi_awvalid && s_axi_awready;
  assign w_fire = s_axi_wvalid && s_axi_wready;
  assign ar_fire = s_axi_arvalid && s_axi_arready;

  // W GATE
  otr_burst_gate u_burst_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .open    (aw_fire),
    .close   (w_fire && s_axi_wlast),
    .allowed (w_allowed)
  );

  // AW SKID
  otr_skid_buffer #(
    .WIDTH (AW_WIDTH)
  ) u_aw_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (aw_fire),
    .in_ready  (aw_room),
    .in_data   ({bank_of(s_axi_awid[8:0]), s_axi_awid, s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst, s_axi_awcache, s_axi_awprot, s_axi_awqos}),
    .out_valid (aw_valid),
    .out_ready (aw_take),
    .out_data  (aw_word)
  );

  assign {aw_bank, aw_id, aw_addr, aw_len, aw_size, aw_burst, aw_cache, aw_prot, aw_qos} = aw_word;

  // W SKID
  otr_skid_buffer #(
    .WIDTH (W_WIDTH)
  ) u_w_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (w_fire),
    .in_ready  (w_room),
    .in_data   ({s_axi_wdata, s_axi_wstrb, s_axi_wlast}),
    .out_valid (w_valid),
    .out_ready (w_take),
    .out_data  (w_word)
  );

  assign {w_data, w_strb, w_last} = w_word;

  // AR SKID
  otr_skid_buffer #(
    .WIDTH (AW_WIDTH)
  ) u_ar_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (ar_fire),
    .in_ready  (ar_room),
    .in_data   ({bank_of(s_axi_arid[8:0]), s_axi_arid, s_axi_araddr, s_axi_arlen, s_axi_arsize, s_axi_arburst, s_axi_arcache, s_axi_arprot, s_axi_arqos}),
    .out_valid (ar_valid),
    .out_ready (ar_take),
    .out_data  (ar_word)
  );

  assign {ar_bank, ar_id, ar_addr, ar_len, ar_size, ar_burst, ar_cache, ar_prot, ar_qos} = ar_word;

endmodule
