`timescale 1ns / 1ps

module otr_upstream_master
  import otr_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         s_axi_awvalid,
  input  logic         s_axi_awready,
  output logic [10:0]  s_axi_awid,
  output logic [39:0]  s_axi_awaddr,
  output logic [7:0]   s_axi_awlen,
  output logic [2:0]   s_axi_awsize,
  output logic [1:0]   s_axi_awburst,
  output logic         s_axi_awlock,
  output logic [3:0]   s_axi_awcache,
  output logic [2:0]   s_axi_awprot,
  output logic [3:0]   s_axi_awqos,
  output logic         s_axi_wvalid,
  input  logic         s_axi_wready,
  output logic [255:0] s_axi_wdata,
  output logic [31:0]  s_axi_wstrb,
  output logic         s_axi_wlast,
  input  logic         s_axi_bvalid,
  output logic         s_axi_bready,
  output logic         s_axi_arvalid,
  input  logic         s_axi_arready,
  output logic [10:0]  s_axi_arid,
  output logic [39:0]  s_axi_araddr,
  output logic [7:0]   s_axi_arlen,
  output logic [2:0]   s_axi_arsize,
  output logic [1:0]   s_axi_arburst,
  output logic         s_axi_arlock,
  output logic [3:0]   s_axi_arcache,
  output logic [2:0]   s_axi_arprot,
  output logic [3:0]   s_axi_arqos,
  input  logic         s_axi_rvalid,
  output logic         s_axi_rready
);

  // Junk presented during reset is never a real transfer
  bit ar_real;
  bit aw_real;
  bit w_real;

  initial begin
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;
    {s_axi_arid, s_axi_araddr, s_axi_arlen, s_axi_arsize, s_axi_arburst, s_axi_arlock, s_axi_arcache, s_axi_arprot,
     s_axi_arqos} = '0;
    {s_axi_awid, s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst, s_axi_awlock, s_axi_awcache, s_axi_awprot,
     s_axi_awqos} = '0;
    {s_axi_wdata, s_axi_wstrb, s_axi_wlast} = '0;
    ar_real = 1'b0;
    aw_real = 1'b0;
    w_real = 1'b0;
  end

  // A core reset discards everything not yet sent
  always @(negedge rst_n) begin
    upstream_ar_queue.delete();
    upstream_aw_queue.delete();
    upstream_w_queue.delete();
  end

  function automatic request_t junk_request();
    request_t request;
    request = make_request(11'(random32()), 8'(random32()), 3'd5, BURST_INCR);
    return request;
  endfunction

  always @(posedge clk) begin
    request_t    request;
    write_beat_t beat;
    if (!rst_n) begin
      ar_real <= 1'b0;
      aw_real <= 1'b0;
      w_real <= 1'b0;
      if (junk_in_reset) begin
        request = junk_request();
        s_axi_arvalid <= chance(60);
        {s_axi_arid, s_axi_araddr, s_axi_arlen, s_axi_arsize, s_axi_arburst, s_axi_arlock, s_axi_arcache,
         s_axi_arprot, s_axi_arqos} <= request;
        request = junk_request();
        s_axi_awvalid <= chance(60);
        {s_axi_awid, s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst, s_axi_awlock, s_axi_awcache,
         s_axi_awprot, s_axi_awqos} <= request;
        s_axi_wvalid <= chance(60);
        s_axi_wdata <= random_data();
        s_axi_wstrb <= random32();
        s_axi_wlast <= chance(50);
        s_axi_rready <= chance(50);
        s_axi_bready <= chance(50);
      end else begin
        s_axi_arvalid <= 1'b0;
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        s_axi_rready <= 1'b0;
        s_axi_bready <= 1'b0;
      end
    end else begin
      // AR
      if (!s_axi_arvalid || s_axi_arready || !ar_real) begin
        if (upstream_ar_queue.size() > 0 && chance(ar_valid_percent)) begin
          request = upstream_ar_queue.pop_front();
          {s_axi_arid, s_axi_araddr, s_axi_arlen, s_axi_arsize, s_axi_arburst, s_axi_arlock, s_axi_arcache,
           s_axi_arprot, s_axi_arqos} <= request;
          s_axi_arvalid <= 1'b1;
          ar_real <= 1'b1;
        end else begin
          s_axi_arvalid <= 1'b0;
          ar_real <= 1'b0;
        end
      end

      // AW
      if (!s_axi_awvalid || s_axi_awready || !aw_real) begin
        if (upstream_aw_queue.size() > 0 && chance(aw_valid_percent)) begin
          request = upstream_aw_queue.pop_front();
          {s_axi_awid, s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst, s_axi_awlock, s_axi_awcache,
           s_axi_awprot, s_axi_awqos} <= request;
          s_axi_awvalid <= 1'b1;
          aw_real <= 1'b1;
        end else begin
          s_axi_awvalid <= 1'b0;
          aw_real <= 1'b0;
        end
      end

      // W
      if (!s_axi_wvalid || s_axi_wready || !w_real) begin
        if (upstream_w_queue.size() > 0 && chance(w_valid_percent)) begin
          beat = upstream_w_queue.pop_front();
          {s_axi_wdata, s_axi_wstrb, s_axi_wlast} <= beat;
          s_axi_wvalid <= 1'b1;
          w_real <= 1'b1;
        end else begin
          s_axi_wvalid <= 1'b0;
          w_real <= 1'b0;
        end
      end

      // R and B
      s_axi_rready <= chance(r_ready_percent);
      s_axi_bready <= chance(b_ready_percent);
    end
  end

endmodule
