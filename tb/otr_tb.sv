`timescale 1ns / 1ps

module otr_tb;
  import otr_tb_pkg::*;

  // CLOCKS AND RESETS
  real  period_ns;
  real  pclk_period_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    pclk_period_ns = 5.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk starts off phase so that its edges drift against clk
  initial begin
    pclk = 1'b0;
    #1.37;
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  // DUT SIGNALS
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [10:0]  s_axi_awid;
  logic [39:0]  s_axi_awaddr;
  logic [7:0]   s_axi_awlen;
  logic [2:0]   s_axi_awsize;
  logic [1:0]   s_axi_awburst;
  logic         s_axi_awlock;
  logic [3:0]   s_axi_awcache;
  logic [2:0]   s_axi_awprot;
  logic [3:0]   s_axi_awqos;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [255:0] s_axi_wdata;
  logic [31:0]  s_axi_wstrb;
  logic         s_axi_wlast;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [10:0]  s_axi_bid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [10:0]  s_axi_arid;
  logic [39:0]  s_axi_araddr;
  logic [7:0]   s_axi_arlen;
  logic [2:0]   s_axi_arsize;
  logic [1:0]   s_axi_arburst;
  logic         s_axi_arlock;
  logic [3:0]   s_axi_arcache;
  logic [2:0]   s_axi_arprot;
  logic [3:0]   s_axi_arqos;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [10:0]  s_axi_rid;
  logic [255:0] s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rlast;

  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [8:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awlock;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic [3:0]   m_axi_awqos;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [8:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [8:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arlock;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic [3:0]   m_axi_arqos;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [8:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;

  logic [399:0] cpu_sb_in;
  logic [399:0] cpu_sb_out;
  logic [399:0] cpu_nb_in;
  logic [399:0] cpu_nb_out;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic [95:0]  scan_out;

  // DESIGN UNDER TEST
  otr_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awid    (s_axi_awid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awlen   (s_axi_awlen),
    .s_axi_awsize  (s_axi_awsize),
    .s_axi_awburst (s_axi_awburst),
    .s_axi_awlock  (s_axi_awlock),
    .s_axi_awcache (s_axi_awcache),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awqos   (s_axi_awqos),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wlast   (s_axi_wlast),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bid     (s_axi_bid),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_arid    (s_axi_arid),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arlen   (s_axi_arlen),
    .s_axi_arsize  (s_axi_arsize),
    .s_axi_arburst (s_axi_arburst),
    .s_axi_arlock  (s_axi_arlock),
    .s_axi_arcache (s_axi_arcache),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arqos   (s_axi_arqos),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rid     (s_axi_rid),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rlast   (s_axi_rlast),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awlock  (m_axi_awlock),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_awqos   (m_axi_awqos),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arlock  (m_axi_arlock),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arqos   (m_axi_arqos),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .cpu_sb_in     (cpu_sb_in),
    .cpu_sb_out    (cpu_sb_out),
    .cpu_nb_in     (cpu_nb_in),
    .cpu_nb_out    (cpu_nb_out),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (96'd0),
    .scan_out      (scan_out)
  );

  // BENCH COMPONENTS
  otr_upstream_master u_upstream (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awid    (s_axi_awid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awlen   (s_axi_awlen),
    .s_axi_awsize  (s_axi_awsize),
    .s_axi_awburst (s_axi_awburst),
    .s_axi_awlock  (s_axi_awlock),
    .s_axi_awcache (s_axi_awcache),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awqos   (s_axi_awqos),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wlast   (s_axi_wlast),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_arid    (s_axi_arid),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arlen   (s_axi_arlen),
    .s_axi_arsize  (s_axi_arsize),
    .s_axi_arburst (s_axi_arburst),
    .s_axi_arlock  (s_axi_arlock),
    .s_axi_arcache (s_axi_arcache),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arqos   (s_axi_arqos),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready)
  );

  otr_memory_model u_memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awlock  (m_axi_awlock),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arlock  (m_axi_arlock),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast)
  );

  otr_apb_master u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  otr_reference_model u_model (.*);

  // CPU PASS-THROUGH BUS
  logic [399:0] sb_sampled_1;
  logic [399:0] sb_sampled_2;
  logic [399:0] nb_sampled_1;
  logic [399:0] nb_sampled_2;
  int           cpu_edges;

  function automatic logic [399:0] random_bus();
    logic [399:0] value;
    for (int i = 0; i < 13; i++)
      value[32 * i +: 32] = random32();
    return value;
  endfunction

  initial begin
    cpu_sb_in = '0;
    cpu_nb_in = '0;
    cpu_edges = 0;
  end

  always @(posedge clk) begin
    if (cpu_edges >= 3) begin
      if (cpu_sb_out !== sb_sampled_2)
        fail($sformatf("cpu_sb_out is not cpu_sb_in of two cycles before (bits %h)", cpu_sb_out ^ sb_sampled_2));
      if (cpu_nb_out !== nb_sampled_2)
        fail($sformatf("cpu_nb_out is not cpu_nb_in of two cycles before (bits %h)", cpu_nb_out ^ nb_sampled_2));
    end
    sb_sampled_2 = sb_sampled_1;
    sb_sampled_1 = cpu_sb_in;
    nb_sampled_2 = nb_sampled_1;
    nb_sampled_1 = cpu_nb_in;
    cpu_edges++;
    cpu_sb_in <= random_bus();
    cpu_nb_in <= random_bus();
  end

  // WATCHDOGS
  longint watchdog_cycles;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      $finish;
    end
    if (rst_n && (open_reads + open_writes > 0) && !mem_hold_reads && !mem_hold_writes
        && cycle - last_activity > 3000) begin
      fail($sformatf("no handshake for 3000 cycles with %0d reads and %0d writes open", open_reads, open_writes));
      $finish;
    end
  end

  // RESETS
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
  end

  // Edge times, to keep reset edges clear of both clocks
  realtime last_clk_rise;
  realtime last_pclk_rise;

  always @(posedge clk)
    last_clk_rise = $realtime;

  always @(posedge pclk)
    last_pclk_rise = $realtime;

  function automatic bit clear_of_edges();
    real since_clk;
    real since_pclk;
    since_clk = $realtime - last_clk_rise;
    since_pclk = $realtime - last_pclk_rise;
    return since_clk > 0.1 && period_ns - since_clk > 0.1 && since_pclk > 0.1 && pclk_period_ns - since_pclk > 0.1;
  endfunction

  // A reset edge on a clock edge would be a race in the simulator, so it is moved off both.
  task automatic mid_cycle_delay();
    @(posedge clk);
    #(period_ns * (0.2 + 0.006 * random_below(100)));
    while (!clear_of_edges())
      #(period_ns * 0.15);
  endtask

  task automatic core_reset_pulse();
    mid_cycle_delay();
    rst_n = 1'b0;
    #(period_ns * (core_reset_cycles + 0.1));
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse();
    #(pclk_period_ns * (0.2 + 0.006 * random_below(100)));
    while (!clear_of_edges())
      #(period_ns * 0.15);
    presetn = 1'b0;
    #(pclk_period_ns * (apb_reset_cycles + 0.1));
    presetn = 1'b1;
  endtask

  // Both resets fall together and each is held for its own minimum.
  task automatic both_reset_pulse();
    mid_cycle_delay();
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        #(period_ns * (core_reset_cycles + 0.1));
        rst_n = 1'b1;
      end
      begin
        #(pclk_period_ns * (apb_reset_cycles + 0.1));
        presetn = 1'b1;
      end
    join
  endtask

  // APB HELPERS
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit completed;
    u_apb.access(1'b0, address, 32'd0, data, error, completed);
    if (!completed)
      fail($sformatf("APB read of %h cut short", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    bit completed;
    u_apb.access(1'b1, address, data, unused, error, completed);
    if (!completed)
      fail($sformatf("APB write of %h cut short", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input bit expected_error);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (error !== expected_error)
      fail($sformatf("APB read of %h: PSLVERR %b, expected %b", address, error, expected_error));
    else if (!error && data !== expected)
      fail($sformatf("APB read of %h: %h, expected %h", address, data, expected));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input bit expected_error);
    bit error;
    apb_write(address, data, error);
    if (error !== expected_error)
      fail($sformatf("APB write of %h to %h: PSLVERR %b, expected %b", data, address, error, expected_error));
  endtask

  // A STATUS read just after a core reset falls can still show the old core_ready.
  task automatic wait_core_ready();
    logic [31:0] data;
    bit error;
    while (pclk_cycle <= core_reset_fall_pclk + 5)
      @(posedge pclk);
    for (int i = 0; i < 200; i++) begin
      apb_read(ADDR_STATUS, data, error);
      if (data[0] === 1'b1)
        return;
    end
    fail("STATUS never showed core_ready");
  endtask

  function automatic logic [31:0] occupancy_word(int master);
    return {5'd0, 11'(write_seen[master] - write_done[master]), 5'd0, 11'(read_seen[master] - read_done[master])};
  endfunction

  task automatic expect_occupancy(int master);
    expect_read(ADDR_OCCUPANCY + 12'(4 * master), occupancy_word(master), 1'b0);
  endtask

  task automatic set_limit(int master, int read_limit, int write_limit);
    expect_write(ADDR_LIMIT + 12'(4 * master), limit_word(read_limit, write_limit), 1'b0);
  endtask

  // Register map outside the limits
  task automatic check_register_map();
    expect_read(ADDR_CONFIG, 32'(BANKS), 1'b0);
    expect_read(ADDR_STATUS, 32'd1, 1'b0);
    expect_read(12'h010, 32'd0, 1'b1);
    expect_read(12'h0fc, 32'd0, 1'b1);
    expect_read(12'h102, 32'd0, 1'b1);
    expect_read(12'h300, 32'd0, 1'b1);
    expect_read(12'hffc, 32'd0, 1'b1);
    expect_write(ADDR_STATUS, 32'd0, 1'b1);
    expect_write(ADDR_CONFIG, 32'd4, 1'b1);
    expect_write(ADDR_STRAY_R, 32'd0, 1'b1);
    expect_write(ADDR_STRAY_B, 32'd0, 1'b1);
    expect_write(ADDR_OCCUPANCY + 12'h010, 32'd0, 1'b1);
    expect_write(12'h104 + 12'h002, 32'h0001_0001, 1'b1);
    expect_write(12'h400, 32'h0001_0001, 1'b1);
    expect_read(ADDR_CONFIG, 32'(BANKS), 1'b0);
  endtask

  // TRAFFIC
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit drained();
    return upstream_ar_queue.size() == 0 && upstream_aw_queue.size() == 0 && upstream_w_queue.size() == 0
           && !s_axi_arvalid && !s_axi_awvalid && !s_axi_wvalid && open_reads == 0 && open_writes == 0
           && mem_open_reads == 0 && mem_open_writes == 0;
  endfunction

  task automatic wait_drain(int limit);
    longint start;
    start = cycle;
    while (!drained() && cycle - start < limit)
      @(posedge clk);
    if (!drained())
      fail($sformatf("traffic not drained after %0d cycles: %0d reads and %0d writes open, %0d and %0d at the controller",
                     limit, open_reads, open_writes, mem_open_reads, mem_open_writes));
    wait_cycles(4);
  endtask

  function automatic logic [10:0] random_id();
    return 11'(random32());
  endfunction

  task automatic queue_random_traffic(int reads, int writes, int long_percent, logic [10:0] ids[$]);
    int total;
    total = reads + writes;
    for (int i = 0; i < total; i++) begin
      logic [10:0] id;
      id = (ids.size() > 0) ? ids[random_below(ids.size())] : random_id();
      if (i < reads)
        push_read(random_request(id, long_percent));
      if (i < writes)
        push_write(random_request(11'(id ^ 11'h400), long_percent));
    end
  endtask

  task automatic random_stalls(int percent);
    ar_valid_percent = percent;
    aw_valid_percent = percent;
    w_valid_percent = percent;
    r_ready_percent = percent;
    b_ready_percent = percent;
    mem_ar_ready_percent = percent;
    mem_aw_ready_percent = percent;
    mem_w_ready_percent = percent;
  endtask

  // Power-on reset: both resets together at their minimum length, then the sweep
  task automatic power_on();
    wait_cycles(1);
    both_reset_pulse();
    wait_core_ready();
  endtask

  // After a drain every master's open count must read 0 in both directions
  task automatic check_every_occupancy();
    for (int m = 0; m < MASTERS; m++)
      expect_read(ADDR_OCCUPANCY + 12'(4 * m), 32'd0, 1'b0);
  endtask

  task automatic end_checks();
    expect_read(ADDR_STRAY_R, 32'(stray_r_sent), 1'b0);
    expect_read(ADDR_STRAY_B, 32'(stray_b_sent), 1'b0);
    for (int i = 0; i < 6; i++)
      expect_occupancy(random_below(MASTERS));
  endtask

  // TAG REUSE
  // The controller holds every answer until each bank of the mask has all its tags open, so
  // the tags are taken in one sweep and each tag number carries a request of the kind given.
  task automatic fill_every_tag(logic [BANKS-1:0] banks, bit split_reads);
    int          bank_count;
    longint      start;
    request_t    request;
    logic [10:0] ids[BANKS][$];
    bank_count = 0;
    for (int b = 0; b < BANKS; b++) begin
      if (banks[b]) begin
        bank_count++;
        for (int i = 0; i < 4; i++)
          ids[b].push_back(id_for(random_below(MASTERS), b, i));
      end
    end
    mem_hold_reads = 1'b1;
    mem_hold_writes = 1'b1;
    mem_read_release = 0;
    mem_write_release = 0;
    for (int b = 0; b < BANKS; b++) begin
      if (banks[b] && split_reads) begin
        // One read of 64 two-beat pieces: only the piece on the last tag is final
        request = make_request(ids[b][0], 8'd127, 3'd5, BURST_INCR);
        request.addr[11:0] = 12'h000;
        push_read(request);
      end
    end
    for (int i = 0; i < TAGS; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (banks[b]) begin
          if (!split_reads)
            push_read(make_request(ids[b][random_below(4)], 8'(random_below(2)), 3'd5, BURST_INCR));
          push_write(make_request(ids[b][random_below(4)], 8'(random_below(3)), 3'd5, BURST_INCR));
        end
      end
    end
    start = cycle;
    while ((mem_open_reads < TAGS * bank_count || mem_open_writes < TAGS * bank_count) && cycle - start < 4000)
      @(posedge clk);
    if (mem_open_reads != TAGS * bank_count || mem_open_writes != TAGS * bank_count)
      fail($sformatf("bench: %0d reads and %0d writes open at the controller, expected %0d of each",
                     mem_open_reads, mem_open_writes, TAGS * bank_count));
    mem_hold_reads = 1'b0;
    mem_hold_writes = 1'b0;
    wait_drain(8000);
  endtask

  // Tags whose number has bit 1 set go to ID p and the others to ID q, in every bank. Every
  // answer but that of tag 0, the head of q, comes back, so p's tags are freed while q's
  // responses wait. New requests then take p's tags, and each allocation must leave the state
  // of q's waiting tags alone.
  task automatic reuse_beside_waiting();
    logic [10:0] p[BANKS];
    logic [10:0] q[BANKS];
    logic [10:0] r[BANKS];
    longint      start;
    for (int b = 0; b < BANKS; b++) begin
      p[b] = id_for(3 * b, b, 0);
      q[b] = id_for(3 * b + 1, b, 1);
      r[b] = id_for(3 * b + 2, b, 2);
    end
    mem_hold_reads = 1'b1;
    mem_hold_writes = 1'b1;
    mem_read_release = 0;
    mem_write_release = 0;
    for (int t = 0; t < TAGS; t++) begin
      for (int b = 0; b < BANKS; b++) begin
        push_read(make_request(t[1] ? p[b] : q[b], 8'd1, 3'd5, BURST_INCR));
        push_write(make_request(t[1] ? p[b] : q[b], 8'd0, 3'd5, BURST_INCR));
      end
    end
    start = cycle;
    while ((mem_open_reads < TAGS * BANKS || mem_open_writes < TAGS * BANKS) && cycle - start < 4000)
      @(posedge clk);
    mem_withheld_tag = 0;
    mem_hold_reads = 1'b0;
    mem_hold_writes = 1'b0;
    start = cycle;
    while ((open_reads > TAGS / 2 * BANKS || open_writes > TAGS / 2 * BANKS || mem_open_reads > BANKS
            || mem_open_writes > BANKS) && cycle - start < 4000)
      @(posedge clk);
    if (open_reads != TAGS / 2 * BANKS || open_writes != TAGS / 2 * BANKS || mem_open_reads != BANKS
        || mem_open_writes != BANKS)
      fail($sformatf("bench: %0d reads and %0d writes open with the heads of q held back, expected %0d",
                     open_reads, open_writes, TAGS / 2 * BANKS));
    mem_hold_reads = 1'b1;
    mem_hold_writes = 1'b1;
    for (int i = 0; i < TAGS / 2; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        push_read(make_request(r[b], 8'd1, 3'd5, BURST_INCR));
        push_write(make_request(r[b], 8'd0, 3'd5, BURST_INCR));
      end
    end
    start = cycle;
    while ((mem_open_reads < (TAGS / 2 + 1) * BANKS || mem_open_writes < (TAGS / 2 + 1) * BANKS)
           && cycle - start < 4000)
      @(posedge clk);
    mem_hold_reads = 1'b0;
    mem_hold_writes = 1'b0;
    wait_cycles(300);
    mem_withheld_tag = -1;
    wait_drain(8000);
  endtask

  // Every tag number of every bank must have carried at least the given number of requests.
  task automatic check_tag_uses(int minimum);
    int read_least;
    int write_least;
    read_least = read_tag_uses[0];
    write_least = write_tag_uses[0];
    for (int i = 0; i < BANKS * TAGS; i++) begin
      if (read_tag_uses[i] < read_least)
        read_least = read_tag_uses[i];
      if (write_tag_uses[i] < write_least)
        write_least = write_tag_uses[i];
    end
    $display("otr_tb: every read tag used at least %0d times and every write tag %0d times", read_least,
             write_least);
    if (read_least < minimum || write_least < minimum)
      fail($sformatf("bench: some tag was used fewer than %0d times", minimum));
  endtask

  // Deep chains in one bank after another: six IDs per bank in three sibling pairs, answers
  // late and in random order, so most responses wait behind their chain and tags are reused.
  task automatic deep_chains(int reads_per_bank, int writes_per_bank);
    logic [10:0] ids[$];
    logic [10:0] id;
    mem_delay_min = 20;
    mem_delay_max = 250;
    for (int b = 0; b < BANKS; b++) begin
      ids.delete();
      for (int i = 0; i < 3; i++) begin
        id = id_for(random_below(MASTERS), b, random_below(4));
        id[3] = 1'b0;
        id[2:0] = bank_of(id) ^ 3'(b) ^ id[2:0];
        ids.push_back(id);
        ids.push_back(id ^ 11'h009);
      end
      for (int i = 0; i < reads_per_bank || i < writes_per_bank; i++) begin
        if (i < reads_per_bank)
          push_read(random_request(ids[random_below(ids.size())], 15));
        if (i < writes_per_bank)
          push_write(random_request(ids[random_below(ids.size())], 15));
      end
    end
    wait_drain(12000);
  endtask

  // RANDOM
  task automatic test_random();
    logic [10:0] pool[$];
    logic [31:0] data;
    bit          error;
    int          bank;
    power_on();
    random_stalls(70);
    mem_delay_min = 1;
    mem_delay_max = 40;
    for (int i = 0; i < 40; i++)
      pool.push_back(random_id());
    queue_random_traffic(120, 120, 10, pool);
    pool.delete();
    queue_random_traffic(80, 80, 10, pool);
    wait_cycles(300);
    for (int i = 0; i < 4; i++)
      apb_read(ADDR_OCCUPANCY + 12'(4 * random_below(MASTERS)), data, error);
    wait_drain(8000);

    // Slow upstream ready fills the response buffers
    r_ready_percent = 15;
    b_ready_percent = 15;
    mem_delay_max = 10;
    queue_random_traffic(60, 60, 10, pool);
    wait_drain(8000);

    // One bank with a slow controller runs out of tags
    random_stalls(90);
    mem_delay_min = 100;
    mem_delay_max = 160;
    bank = random_below(BANKS);
    for (int i = 0; i < 24; i++)
      pool.push_back(id_for(random_below(MASTERS), bank, random_below(4)));
    queue_random_traffic(110, 110, 0, pool);
    wait_drain(8000);
    $display("otr_tb: at most %0d read and %0d write tags open in one bank", max_read_tags_open,
             max_write_tags_open);
    if (max_read_tags_open < TAGS || max_write_tags_open < TAGS)
      fail("bench: the tag-exhaustion phase never filled a bank");

    // W offered long before its AW
    random_stalls(90);
    aw_valid_percent = 15;
    mem_delay_min = 1;
    mem_delay_max = 20;
    queue_random_traffic(0, 60, 10, pool);
    wait_drain(8000);

    // Slow controller ready fills the merge queues
    pool.delete();
    random_stalls(85);
    mem_ar_ready_percent = 20;
    mem_aw_ready_percent = 20;
    mem_w_ready_percent = 30;
    mem_delay_min = 1;
    mem_delay_max = 20;
    queue_random_traffic(60, 60, 10, pool);
    wait_drain(8000);
    check_register_map();
    check_every_occupancy();
    end_checks();
  endtask

  // MODEL COUNTEREXAMPLES
  // Counterexample 1: IDs a, b, a of sibling slots reach one bank on consecutive cycles and the
  // controller answers the newest first. The third request reads the row on the edge that
  // writes it, so only a row bypass links it behind the first.
  task automatic sibling_bypass_sequence(logic [10:0] a, logic [10:0] b, bit write);
    longint accepted[$];
    longint seen;
    longint start;
    mem_delay_min = 1;
    mem_delay_max = 1;
    mem_hold_reads = !write;
    mem_hold_writes = write;
    mem_read_release = 0;
    mem_write_release = 0;
    mem_newest_first = 1'b1;
    seen = write ? count_aw : count_ar;
    if (write) begin
      push_write(make_request(a, 8'd0, 3'd5, BURST_INCR));
      push_write(make_request(b, 8'd0, 3'd5, BURST_INCR));
      push_write(make_request(a, 8'd0, 3'd5, BURST_INCR));
    end else begin
      push_read(make_request(a, 8'd0, 3'd5, BURST_INCR));
      push_read(make_request(b, 8'd0, 3'd5, BURST_INCR));
      push_read(make_request(a, 8'd0, 3'd5, BURST_INCR));
    end
    start = cycle;
    while (accepted.size() < 3 && cycle - start < 200) begin
      @(posedge clk);
      #0.01;
      while ((write ? count_aw : count_ar) > seen) begin
        accepted.push_back(cycle);
        seen++;
      end
    end
    if (accepted.size() != 3 || accepted[2] - accepted[0] != 2)
      fail("bench: the three requests of the bypass sequence were not accepted on consecutive cycles");
    start = cycle;
    while ((write ? mem_open_writes : mem_open_reads) < 3 && cycle - start < 200)
      @(posedge clk);
    mem_hold_reads = 1'b0;
    mem_hold_writes = 1'b0;
    wait_drain(400);
    mem_newest_first = 1'b0;
  endtask

  // Counterexample 2: the second request of an ID links in the cycle in which the only beat of
  // the first is picked. The gap sweeps the round trip so that one case meets that edge.
  task automatic same_edge_free_sweep(bit write);
    logic [10:0] id;
    mem_in_order = 1'b1;
    mem_delay_min = 4;
    mem_delay_max = 4;
    for (int gap = 0; gap <= 24; gap++) begin
      id = random_id();
      if (write)
        push_write(make_request(id, 8'd0, 3'd5, BURST_INCR));
      else
        push_read(make_request(id, 8'd0, 3'd5, BURST_INCR));
      wait_cycles(gap);
      if (write)
        push_write(make_request(id, 8'd0, 3'd5, BURST_INCR));
      else
        push_read(make_request(id, 8'd0, 3'd5, BURST_INCR));
      wait_drain(400);
    end
    mem_in_order = 1'b0;
  endtask

  // ORDERING
  // Sibling slots 2k and 2k+1 differ in ID[3]; flipping ID[0] as well keeps the bank.
  task automatic test_ordering();
    logic [10:0] id;
    logic [10:0] sibling;
    request_t    request;
    power_on();
    random_stalls(100);

    // The model's two counterexamples, first with IDs 0x000 and 0x009, then a sibling pair in every bank
    sibling_bypass_sequence(11'h000, 11'h009, 1'b0);
    sibling_bypass_sequence(11'h000, 11'h009, 1'b1);
    for (int b = 0; b < BANKS; b++) begin
      id = id_for(random_below(MASTERS), b, random_below(4));
      id[3] = 1'b0;
      id[2:0] = bank_of(id) ^ 3'(b) ^ id[2:0];
      sibling_bypass_sequence(id, id ^ 11'h009, 1'b0);
      sibling_bypass_sequence(id ^ 11'h009, id, 1'b1);
    end
    same_edge_free_sweep(1'b0);
    same_edge_free_sweep(1'b1);
    // Every credit came back: bank 0 can open all its tags again
    fill_every_tag(8'h01, 1'b0);
    mem_delay_min = 1;
    mem_delay_max = 60;

    // Back-to-back requests of one ID, reads and writes to one address
    id = random_id();
    request = make_request(id, 8'd0, 3'd5, BURST_INCR);
    for (int i = 0; i < 24; i++) begin
      request.len = 8'(random_below(2));
      push_read(request);
      push_write(request);
    end
    wait_drain(4000);

    // Sibling slots on consecutive cycles in every bank
    for (int round = 0; round < 3; round++) begin
      for (int b = 0; b < BANKS; b++) begin
        id = id_for(random_below(MASTERS), b, random_below(4));
        id[3] = 1'b0;
        id[2:0] = bank_of(id) ^ 3'(b) ^ id[2:0];
        sibling = id ^ 11'h009;
        if (bank_of(id) != 3'(b) || bank_of(sibling) != 3'(b) || id[10:4] != sibling[10:4])
          fail("bench: sibling IDs built wrong");
        for (int i = 0; i < 6; i++) begin
          push_read(random_request(id, 5));
          push_read(random_request(sibling, 5));
          push_write(random_request(id, 5));
          push_write(random_request(sibling, 5));
        end
      end
      wait_drain(6000);
    end

    // Long reads of sibling IDs, split into linked pieces, with short ones in between
    random_stalls(100);
    for (int b = 0; b < BANKS; b += 3) begin
      id = id_for(random_below(MASTERS), b, random_below(4));
      id[3] = 1'b0;
      id[2:0] = bank_of(id) ^ 3'(b) ^ id[2:0];
      sibling = id ^ 11'h009;
      for (int i = 0; i < 4; i++) begin
        push_read(make_request(id, 8'(random_range(2, 9)), 3'd5, BURST_INCR));
        push_read(make_request(sibling, 8'(random_below(2)), 3'd5, BURST_INCR));
        push_read(make_request(sibling, 8'(random_range(2, 9)), 3'd5, BURST_INCR));
        push_read(make_request(id, 8'(random_below(2)), 3'd5, BURST_INCR));
      end
    end
    wait_drain(6000);

    // Same ID, overlapping addresses, with stalls on every channel
    random_stalls(60);
    for (int i = 0; i < 4; i++) begin
      id = random_id();
      request = make_request(id, 8'd1, 3'd5, BURST_INCR);
      for (int j = 0; j < 8; j++) begin
        push_write(request);
        push_read(request);
      end
    end
    wait_drain(6000);

    // Deep chains that fill each bank in turn and reuse its tags
    random_stalls(100);
    r_ready_percent = 90;
    b_ready_percent = 90;
    deep_chains(100, 100);
    check_every_occupancy();
    end_checks();
  endtask

  // QUOTA
  task automatic test_quota();
    int          master;
    logic [10:0] ids[$];
    logic [31:0] data;
    bit          error;
    power_on();
    random_stalls(100);
    mem_delay_min = 2;
    mem_delay_max = 10;
    master = 5;
    for (int i = 0; i < 12; i++)
      ids.push_back(id_for(master, i % BANKS, i / BANKS));

    // Reads at, above and below the limit with the controller holding its answers
    mem_hold_reads = 1'b1;
    mem_read_release = 0;
    set_limit(master, 4, 3);
    expect_read(ADDR_LIMIT + 12'(4 * master), limit_word(4, 3), 1'b0);
    for (int i = 0; i < 6; i++)
      push_read(make_request(ids[i], 8'd0, 3'd5, BURST_INCR));
    push_read(make_request(id_for(9, 1, 0), 8'd0, 3'd5, BURST_INCR));
    wait_cycles(150);
    if (read_seen[master] != 4)
      fail($sformatf("master %0d at read limit 4 has %0d reads forwarded", master, read_seen[master]));
    expect_occupancy(master);
    set_limit(master, 6, 3);
    wait_cycles(100);
    if (read_seen[master] != 6)
      fail($sformatf("master %0d with read limit raised to 6 has %0d reads forwarded", master, read_seen[master]));
    expect_occupancy(master);
    set_limit(master, 2, 3);
    expect_occupancy(master);
    for (int i = 6; i < 9; i++)
      push_read(make_request(ids[i], 8'd1, 3'd5, BURST_INCR));
    wait_cycles(100);
    if (read_seen[master] != 6)
      fail($sformatf("master %0d over its lowered limit forwarded a read (%0d)", master, read_seen[master]));
    for (int i = 0; i < 8; i++) begin
      mem_read_release = 1;
      wait_cycles(60);
      expect_occupancy(master);
    end
    mem_hold_reads = 1'b0;
    wait_drain(3000);
    expect_occupancy(master);

    // Writes the same way
    mem_hold_writes = 1'b1;
    mem_write_release = 0;
    set_limit(master, 512, 3);
    for (int i = 0; i < 5; i++)
      push_write(make_request(ids[i], 8'(random_below(4)), 3'd5, BURST_INCR));
    wait_cycles(150);
    if (write_seen[master] != 3)
      fail($sformatf("master %0d at write limit 3 has %0d writes forwarded", master, write_seen[master]));
    expect_occupancy(master);
    set_limit(master, 512, 4);
    wait_cycles(100);
    if (write_seen[master] != 4)
      fail($sformatf("master %0d with write limit raised to 4 has %0d writes forwarded", master, write_seen[master]));
    set_limit(master, 512, 1);
    expect_occupancy(master);
    for (int i = 0; i < 6; i++) begin
      mem_write_release = 1;
      wait_cycles(60);
      expect_occupancy(master);
    end
    mem_hold_writes = 1'b0;
    wait_drain(3000);

    // A zero field is refused and changes nothing
    set_limit(master, 7, 9);
    expect_write(ADDR_LIMIT + 12'(4 * master), limit_word(0, 5), 1'b1);
    expect_write(ADDR_LIMIT + 12'(4 * master), limit_word(5, 0), 1'b1);
    expect_write(ADDR_LIMIT + 12'(4 * master), 32'd0, 1'b1);
    expect_read(ADDR_LIMIT + 12'(4 * master), limit_word(7, 9), 1'b0);
    expect_occupancy(master);
    expect_write(ADDR_LIMIT + 12'(4 * 63), 32'hffff_ffff, 1'b0);
    expect_read(ADDR_LIMIT + 12'(4 * 63), limit_word(1023, 1023), 1'b0);
    expect_read(ADDR_LIMIT, LIMIT_RESET, 1'b0);
    check_register_map();

    // Limit changes during random traffic from four masters
    random_stalls(80);
    mem_delay_min = 1;
    mem_delay_max = 30;
    ids.delete();
    for (int m = 1; m <= 4; m++)
      for (int i = 0; i < 6; i++)
        ids.push_back(id_for(m, random_below(BANKS), random_below(4)));
    for (int m = 1; m <= 4; m++)
      set_limit(m, 1 + random_below(3), 1 + random_below(3));
    queue_random_traffic(120, 0, 10, ids);
    for (int i = 0; i < 120; i++)
      push_write(random_request(ids[random_below(ids.size())], 10));
    for (int step = 0; step < 16; step++) begin
      int m;
      m = 1 + random_below(4);
      set_limit(m, 1 + random_below(8), 1 + random_below(8));
      apb_read(ADDR_OCCUPANCY + 12'(4 * m), data, error);
      wait_cycles(40 + random_below(80));
    end
    for (int m = 1; m <= 4; m++)
      set_limit(m, 512, 512);
    wait_drain(8000);
    for (int m = 0; m <= 5; m++)
      expect_occupancy(m);
    end_checks();
  endtask

  // APB RESET
  task automatic interrupted_transfer(int edges, bit write, int master, logic [31:0] value, bit hold_select);
    logic [31:0] data;
    bit error;
    bit completed;
    u_apb.junk_in_apb_reset = hold_select;
    fork
      u_apb.access(write, ADDR_LIMIT + 12'(4 * master), value, data, error, completed);
      begin
        repeat (edges) @(posedge pclk);
        apb_reset_pulse();
      end
    join
    u_apb.junk_in_apb_reset = 1'b0;
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    bit          error;
    int          refused;
    int          length;
    longint      start;
    int          master;
    logic [10:0] pool[$];

    // Core register access during the sweep, then in the first cycle core_ready is seen
    wait_cycles(1);
    both_reset_pulse();
    @(posedge pclk);
    apb_read(ADDR_STATUS, data, error);
    if (error || data !== 32'd0)
      fail($sformatf("STATUS right after both resets read %h (PSLVERR %b), expected 0", data, error));
    expect_write(ADDR_LIMIT + 12'(4 * 3), limit_word(33, 44), 1'b1);
    expect_read(ADDR_LIMIT + 12'(4 * 3), 32'd0, 1'b1);
    refused = 0;
    forever begin
      apb_write(ADDR_LIMIT + 12'(4 * 3), limit_word(33, 44), error);
      if (!error)
        break;
      refused++;
      if (refused > 200) begin
        fail("LIMIT write never accepted after the sweep");
        break;
      end
    end
    $display("otr_tb: %0d LIMIT writes refused during the sweep", refused);
    expect_read(ADDR_LIMIT + 12'(4 * 3), limit_word(33, 44), 1'b0);
    expect_occupancy(3);
    expect_read(ADDR_LIMIT, LIMIT_RESET, 1'b0);
    expect_read(ADDR_LIMIT + 12'(4 * 2), LIMIT_RESET, 1'b0);
    expect_read(ADDR_STATUS, 32'd1, 1'b0);
    wait_core_ready();
    apb_read(ADDR_CONFIG, data, error);

    // Background traffic keeps the core busy through every APB reset
    random_stalls(80);
    mem_delay_min = 1;
    mem_delay_max = 30;
    // Masters 10 to 25 read and 42 to 57 write, so master 7's occupancy stays exact
    for (int i = 0; i < 24; i++)
      pool.push_back(id_for(10 + random_below(16), random_below(BANKS), random_below(4)));
    queue_random_traffic(150, 150, 10, pool);

    // Length of one handshake
    start = pclk_cycle;
    set_limit(7, 100, 200);
    length = int'(pclk_cycle - start);
    $display("otr_tb: a LIMIT write takes %0d pclk cycles", length);

    // presetn in each cycle of one handshake, on a write and on a read
    master = 7;
    for (int edges = 0; edges <= length + 1; edges++) begin
      for (int write = 1; write >= 0; write--) begin
        interrupted_transfer(edges, write[0], master, limit_word(100 + edges, 300 - edges), edges[0]);
        // First cycle after the reset: PSLVERR allowed while the APB side refills core_ready
        apb_read(ADDR_LIMIT + 12'(4 * master), data, error);
        wait_core_ready();
        apb_read(ADDR_LIMIT + 12'(4 * master), data, error);
        if (error)
          fail("LIMIT read refused after STATUS showed core_ready");
        expect_read(ADDR_LIMIT + 12'(4 * master), data, 1'b0);
        expect_occupancy(master);
        expect_read(ADDR_LIMIT, LIMIT_RESET, 1'b0);
      end
    end

    // An access in the first cycle after a plain APB reset
    apb_reset_pulse();
    apb_read(ADDR_STATUS, data, error);
    wait_core_ready();
    expect_read(ADDR_CONFIG, 32'(BANKS), 1'b0);
    wait_drain(8000);
    expect_read(ADDR_LIMIT, LIMIT_RESET, 1'b0);
    expect_read(ADDR_LIMIT + 12'(4 * 3), limit_word(33, 44), 1'b0);
    end_checks();
  endtask

  // CORE RESET
  task automatic first_cycle_requests();
    logic [10:0] id;
    id = random_id();
    push_read(make_request(id, 8'd1, 3'd5, BURST_INCR));
    push_write(make_request(id, 8'd0, 3'd5, BURST_INCR));
  endtask

  task automatic core_reset_in_traffic();
    longint rise;
    junk_in_reset = 1'b1;
    mem_junk_in_reset = 1'b1;
    core_reset_pulse();
    // rst_n is high again; queue the first-cycle requests before the next edge
    rise = cycle;
    first_cycle_requests();
    junk_in_reset = 1'b0;
    mem_junk_in_reset = 1'b0;
    while (count_ar == 0 && cycle - rise < 400)
      @(posedge clk);
    if (count_ar == 0)
      fail("read presented in the first cycle after a core reset never accepted");
    else if (cycle - rise > 258)
      fail($sformatf("first read after a core reset accepted %0d cycles after release, over 256", cycle - rise));
  endtask

  // A request at each stage of its path to the tag return, then a response at each stage from
  // m_axi to s_axi, when rst_n falls. Nothing of it may appear afterwards, and the bank must
  // still open all its tags.
  task automatic reset_around_tags();
    logic [10:0] id;
    longint      seen;
    int          bank;
    bank = random_below(BANKS);
    random_stalls(100);
    for (int offset = 0; offset <= 9; offset++) begin
      id = id_for(random_below(MASTERS), bank, random_below(4));
      mem_delay_min = 30;
      mem_delay_max = 30;
      seen = count_ar;
      push_read(make_request(id, 8'd1, 3'd5, BURST_INCR));
      push_write(make_request(id, 8'd0, 3'd5, BURST_INCR));
      while (count_ar == seen)
        @(posedge clk);
      repeat (offset) @(posedge clk);
      core_reset_pulse();
    end
    for (int offset = 0; offset <= 8; offset++) begin
      id = id_for(random_below(MASTERS), bank, random_below(4));
      mem_delay_min = 2;
      mem_delay_max = 2;
      seen = count_m_r;
      push_read(make_request(id, 8'd0, 3'd5, BURST_INCR));
      push_write(make_request(id, 8'd0, 3'd5, BURST_INCR));
      while (count_m_r == seen)
        @(posedge clk);
      repeat (offset) @(posedge clk);
      core_reset_pulse();
    end
    wait_core_ready();
    mem_delay_min = 1;
    mem_delay_max = 30;
    fill_every_tag(8'(1 << bank), 1'b0);
  endtask

  task automatic test_core_reset();
    logic [10:0] pool[$];
    logic [31:0] data;
    bit          error;
    int          length;
    longint      start;
    power_on();
    random_stalls(75);
    mem_delay_min = 1;
    mem_delay_max = 30;
    for (int i = 0; i < 30; i++)
      pool.push_back(random_id());
    set_limit(2, 10, 11);

    // rst_n alone in the middle of traffic, twice
    for (int round = 0; round < 2; round++) begin
      queue_random_traffic(200, 200, 10, pool);
      wait_cycles(300 + random_below(300));
      fork
        core_reset_in_traffic();
        begin
          @(negedge rst_n);
          @(posedge pclk);
          apb_read(ADDR_STATUS, data, error);
          apb_read(ADDR_STATUS, data, error);
          if (data !== 32'd0)
            fail($sformatf("STATUS read %h during the sweep", data));
          expect_read(ADDR_LIMIT + 12'(4 * 2), 32'd0, 1'b1);
        end
      join
      queue_random_traffic(40, 40, 10, pool);
      wait_drain(8000);
      wait_core_ready();
      expect_read(ADDR_LIMIT + 12'(4 * 2), LIMIT_RESET, 1'b0);
      end_checks();
    end

    // rst_n in each pclk cycle of one handshake, on a write and on a read
    start = pclk_cycle;
    set_limit(4, 20, 30);
    length = int'(pclk_cycle - start);
    for (int edges = 0; edges <= length + 1; edges++) begin
      for (int write = 1; write >= 0; write--) begin
        bit completed;
        logic [31:0] value;
        value = limit_word(40 + edges, 50 + edges);
        fork
          u_apb.access(write[0], ADDR_LIMIT + 12'(4 * 4), value, data, error, completed);
          begin
            repeat (edges) @(posedge pclk);
            core_reset_pulse();
          end
        join
        if (!completed)
          fail("APB transfer that met a core reset was never answered");
        wait_core_ready();
        apb_read(ADDR_LIMIT + 12'(4 * 4), data, error);
        expect_read(ADDR_LIMIT, LIMIT_RESET, 1'b0);
        expect_occupancy(4);
        set_limit(4, 20, 30);
      end
    end

    // rst_n in each clk cycle of one write handshake, and of a read in every third
    start = cycle;
    set_limit(4, 20, 30);
    length = int'(cycle - start);
    for (int offset = 0; offset <= length + 2; offset++) begin
      for (int write = 1; write >= 0; write--) begin
        bit completed;
        logic [31:0] value;
        if (!write && offset % 3 != 0)
          continue;
        value = limit_word(100 + offset, 200 + offset);
        fork
          u_apb.access(write[0], ADDR_LIMIT + 12'(4 * 4), value, data, error, completed);
          begin
            repeat (offset) @(posedge clk);
            core_reset_pulse();
          end
        join
        if (!completed)
          fail("APB transfer that met a core reset was never answered");
        wait_core_ready();
        apb_read(ADDR_LIMIT + 12'(4 * 4), data, error);
        expect_read(ADDR_LIMIT, LIMIT_RESET, 1'b0);
        expect_occupancy(4);
        set_limit(4, 20, 30);
      end
    end

    // rst_n in each cycle around the tag return of a request and around the release of its response
    reset_around_tags();

    // Stray R and B to tags of a bank that has nothing open, while the other banks carry traffic
    begin
      logic [8:0]  tags[$];
      logic [10:0] other_banks[$];
      int          idle_bank;
      idle_bank = random_below(BANKS);
      for (int i = 0; i < 30; i++)
        other_banks.push_back(id_for(random_below(MASTERS), (idle_bank + 1 + random_below(BANKS - 1)) % BANKS,
                                     random_below(4)));
      queue_random_traffic(80, 80, 10, other_banks);
      wait_cycles(100);
      for (int i = 0; i < 4; i++)
        tags.push_back({3'(idle_bank), 6'(random32())});
      stray_r_queue.push_back(tags[0]);
      stray_r_queue.push_back(tags[1]);
      stray_r_queue.push_back(tags[1]);
      stray_b_queue.push_back(tags[2]);
      stray_b_queue.push_back(tags[3]);
      wait_drain(6000);
      expect_read(ADDR_STRAY_R, 32'd3, 1'b0);
      expect_read(ADDR_STRAY_B, 32'd2, 1'b0);
      if (stray_r_sent != 3 || stray_b_sent != 2)
        fail("bench: stray responses not sent as planned");
      // The stray tags still work afterwards
      queue_random_traffic(60, 60, 10, pool);
      wait_drain(6000);
      end_checks();
    end

    // rst_n falls while stray R and B arrive in every cycle, so the counters must read 0 after the sweep
    for (int i = 0; i < 120; i++) begin
      stray_r_queue.push_back(9'(random32()));
      stray_b_queue.push_back(9'(random32()));
    end
    wait_cycles(40 + random_below(20));
    core_reset_pulse();
    wait_core_ready();
    expect_read(ADDR_STRAY_R, 32'd0, 1'b0);
    expect_read(ADDR_STRAY_B, 32'd0, 1'b0);
    stray_r_queue.push_back(9'(random32()));
    stray_b_queue.push_back(9'(random32()));
    stray_b_queue.push_back(9'(random32()));
    wait_cycles(20);
    expect_read(ADDR_STRAY_R, 32'd1, 1'b0);
    expect_read(ADDR_STRAY_B, 32'd2, 1'b0);
    if (stray_r_sent != 1 || stray_b_sent != 2)
      fail("bench: stray responses not sent as planned");

    // A reset with the banks idle, then an access in its first cycle
    core_reset_in_traffic();
    wait_drain(3000);
    wait_core_ready();
    end_checks();
  endtask

  // BOTH RESETS
  task automatic both_reset_in_traffic();
    longint rise;
    logic [31:0] data;
    bit error;
    junk_in_reset = 1'b1;
    mem_junk_in_reset = 1'b1;
    u_apb.junk_in_apb_reset = 1'b1;
    both_reset_pulse();
    rise = cycle;
    first_cycle_requests();
    junk_in_reset = 1'b0;
    mem_junk_in_reset = 1'b0;
    u_apb.junk_in_apb_reset = 1'b0;
    @(posedge pclk);
    apb_read(ADDR_STATUS, data, error);
    if (error || data !== 32'd0)
      fail($sformatf("STATUS in the first cycle after both resets read %h (PSLVERR %b)", data, error));
    expect_read(ADDR_OCCUPANCY, 32'd0, 1'b1);
    while (count_ar == 0 && cycle - rise < 400)
      @(posedge clk);
    if (count_ar == 0)
      fail("read presented in the first cycle after both resets never accepted");
  endtask

  task automatic test_reset_both();
    logic [10:0] pool[$];
    // From the random start state straight into a minimum-length reset of both domains
    both_reset_in_traffic();
    wait_core_ready();
    wait_drain(2000);
    random_stalls(75);
    mem_delay_min = 1;
    mem_delay_max = 30;
    for (int i = 0; i < 30; i++)
      pool.push_back(random_id());
    for (int round = 0; round < 2; round++) begin
      set_limit(1, 3, 4);
      queue_random_traffic(150, 150, 10, pool);
      wait_cycles(200 + random_below(400));
      both_reset_in_traffic();
      queue_random_traffic(40, 40, 10, pool);
      wait_drain(8000);
      wait_core_ready();
      expect_read(ADDR_LIMIT + 12'(4 * 1), LIMIT_RESET, 1'b0);
      end_checks();
    end
  endtask

  // EXCLUSIVE
  task automatic test_exclusive();
    request_t    request;
    logic [10:0] id;
    power_on();
    random_stalls(80);
    mem_delay_min = 1;
    mem_delay_max = 20;
    mem_exokay_on_lock = 1'b1;
    mem_error_percent = 0;
    check_lock_okay = 1'b1;
    for (int i = 0; i < 40; i++) begin
      id = random_id();
      request = make_request(id, 8'(random_below(2)), 3'd5, BURST_INCR);
      request.addr[5:0] = 6'd0;
      request.lock = 1'b1;
      push_read(request);
      push_write(request);
      if (chance(50)) begin
        push_read(random_request(random_id(), 10));
        push_write(random_request(random_id(), 10));
      end
    end
    wait_drain(6000);
    end_checks();
  endtask

  // SPACED BEATS
  task automatic test_spaced();
    longint start_cycle;
    longint start_beats;
    real    rate;
    power_on();
    random_stalls(100);
    mem_delay_min = 2;
    mem_delay_max = 8;
    mem_spacing_min = 40;
    mem_spacing_max = 90;
    max_release_wait = 0;
    // Every ID used once, so every read is a chain head
    for (int i = 0; i < 400; i++) begin
      logic [10:0] id;
      id = 11'(i * 5 + 3);
      push_read(make_request(id, 8'(i % 4 == 3 ? 0 : 1), 3'd5, BURST_INCR));
    end
    wait_cycles(100);
    start_cycle = cycle;
    start_beats = count_r;
    wait_cycles(300);
    rate = real'(count_r - start_beats) / real'(cycle - start_cycle);
    $display("otr_tb: spaced two-beat reads, R beats per cycle %0.3f", rate);
    wait_drain(6000);
    $display("otr_tb: longest wait of a head beat for release %0d cycles", max_release_wait);
    if (max_release_wait > 20)
      fail($sformatf("a chain head's beat waited %0d cycles for release", max_release_wait));

    // Two-beat reads streamed to the last pair alone and then to one of its banks alone must keep R at
    // one beat per cycle. Of the 600 beats of each, the first 100 and the last 200 are left out of the
    // window, so start-up and drain fall outside it.
    mem_spacing_min = 0;
    mem_spacing_max = 0;
    for (int scope = 0; scope < 2; scope++) begin
      string scope_name;
      bit    ready_low;
      scope_name = (scope == 0) ? "banks 6 and 7 alone" : "bank 7 alone";
      for (int i = 0; i < 300; i++)
        push_read(make_request(id_for(i % MASTERS, (scope == 0) ? 6 + i % 2 : 7, (i / MASTERS) % 4), 8'd1, 3'd5,
                               BURST_INCR));
      start_cycle = cycle;
      start_beats = count_r;
      while (count_r - start_beats < 100 && cycle - start_cycle < 1000)
        @(posedge clk);

      start_cycle = cycle;
      start_beats = count_r;
      ready_low = 1'b0;
      while (count_r - start_beats < 300 && cycle - start_cycle < 1000) begin
        @(posedge clk);
        if (!s_axi_rready)
          ready_low = 1'b1;
      end
      rate = real'(count_r - start_beats) / real'(cycle - start_cycle);
      $display("otr_tb: two-beat reads to %s, R beats per cycle %0.3f (%0d beats in %0d cycles)", scope_name, rate,
               count_r - start_beats, cycle - start_cycle);
      if (ready_low)
        fail($sformatf("s_axi_rready dropped during the rate window of %s", scope_name));
      if (count_r - start_beats < 300 || rate < 0.98)
        fail($sformatf("two-beat reads to %s released %0.3f R beats per cycle, below 0.98", scope_name, rate));
      wait_drain(3000);
    end
    check_every_occupancy();
    end_checks();
  endtask

  // LONG BURSTS
  task automatic test_bursts();
    request_t request;
    power_on();
    random_stalls(85);
    mem_delay_min = 1;
    mem_delay_max = 25;
    for (int i = 0; i < 10; i++) begin
      push_read(make_request(random_id(), 8'(random_range(2, 15)), 3'(random_range(3, 5)), BURST_INCR));
      push_read(make_request(random_id(), 8'(random_range(2, 15)), 3'(random_range(0, 5)), BURST_FIXED));
      push_read(make_request(random_id(), 8'((4 << random_below(3)) - 1), 3'(random_range(2, 5)), BURST_WRAP));
      push_read(make_request(random_id(), 8'd1, 3'd5, BURST_WRAP));
      push_write(make_request(random_id(), 8'd3, 3'd5, BURST_INCR));
      push_write(make_request(random_id(), 8'd15, 3'd5, BURST_INCR));
      push_write(make_request(random_id(), 8'(random_range(2, 15)), 3'(random_below(6)), BURST_FIXED));
      push_write(make_request(random_id(), 8'((2 << random_below(4)) - 1), 3'd5, BURST_WRAP));
    end
    // Two reads of 64 pieces each in one bank, more than its 64 read tags
    request = make_request(id_for(random_below(MASTERS), 3, 0), 8'd127, 3'd5, BURST_INCR);
    request.addr[11:0] = 12'h000;
    push_read(request);
    push_read(make_request(id_for(random_below(MASTERS), 3, 1), 8'd1, 3'd5, BURST_INCR));
    request = make_request(id_for(random_below(MASTERS), 3, 2), 8'd127, 3'd5, BURST_INCR);
    request.addr[11:0] = 12'h000;
    push_read(request);
    request = make_request(random_id(), 8'd255, 3'd4, BURST_INCR);
    request.addr[11:0] = 12'h000;
    push_read(request);
    request = make_request(random_id(), 8'd255, 3'd4, BURST_INCR);
    request.addr[11:0] = 12'h000;
    push_write(request);
    request = make_request(random_id(), 8'd127, 3'd5, BURST_INCR);
    request.addr[11:0] = 12'h000;
    push_write(request);
    wait_drain(10000);

    // Every tag of every bank twice: single-piece reads, each final, then reads of 64 pieces,
    // of which only the last is final, with the controller answering in random order
    random_stalls(100);
    mem_delay_min = 1;
    mem_delay_max = 40;
    fill_every_tag(8'hff, 1'b0);
    fill_every_tag(8'hff, 1'b1);
    reuse_beside_waiting();
    fill_every_tag(8'hff, 1'b1);
    check_tag_uses(3);
    check_every_occupancy();
    end_checks();
  endtask

  // CPU BUS
  task automatic test_cpu_bus();
    logic [10:0] any_id[$];
    power_on();
    random_stalls(90);
    queue_random_traffic(40, 40, 0, any_id);
    wait_cycles(200);
    // The bus has no reset and keeps flowing through one
    core_reset_pulse();
    wait_cycles(300);
    wait_core_ready();
    queue_random_traffic(40, 40, 0, any_id);
    wait_drain(3000);
    if (cpu_edges < 500)
      fail("cpu bus checked for too few cycles");
    end_checks();
  endtask

  // SUSTAINED WORKLOAD
  task automatic test_workload();
    longint start_cycle;
    longint start_ar;
    longint start_aw;
    longint start_r;
    longint start_w;
    longint window;
    real    ar_rate;
    real    aw_rate;
    real    r_rate;
    real    w_rate;
    power_on();
    random_stalls(100);
    mem_in_order = 1'b1;
    mem_delay_min = 8;
    mem_delay_max = 8;
    for (int i = 0; i < 1500; i++) begin
      push_read(make_request(random_id(), 8'd0, 3'd5, BURST_INCR));
      push_write(make_request(random_id(), 8'd0, 3'd5, BURST_INCR));
    end
    wait_cycles(250);
    start_cycle = cycle;
    start_ar = count_ar;
    start_aw = count_aw;
    start_r = count_r;
    start_w = count_w;
    wait_cycles(1000);
    window = cycle - start_cycle;
    ar_rate = real'(count_ar - start_ar) / real'(window);
    aw_rate = real'(count_aw - start_aw) / real'(window);
    r_rate = real'(count_r - start_r) / real'(window);
    w_rate = real'(count_w - start_w) / real'(window);
    $display("FIGURE ar_per_cycle %0.3f", ar_rate);
    $display("FIGURE aw_per_cycle %0.3f", aw_rate);
    $display("FIGURE read_beats_per_cycle %0.3f", r_rate);
    $display("FIGURE write_beats_per_cycle %0.3f", w_rate);
    if (ar_rate < 0.98 || aw_rate < 0.98 || r_rate < 0.98 || w_rate < 0.98)
      fail("sustained rate below 0.98 per cycle");
    wait_drain(4000);
    end_checks();
  endtask

  // HELD RESPONSES AGAINST A STREAM
  // One bank gets 48 requests of as many IDs and then two of each of four more IDs, reads and
  // writes alike. The controller holds every answer until all are open and then answers newest
  // first, one per cycle: the second requests of the four chains wait in the bank, their heads
  // free them, and the 48 heads that follow stream through the same bank. Every response must
  // still leave soon after its turn.
  task automatic held_turns(int bank, int limit);
    logic [10:0] ids[$];
    longint      start;
    int          requests;
    requests = 56;
    for (int i = 0; i < 52; i++)
      ids.push_back(id_for(i, bank, random_below(4)));
    mem_hold_reads = 1'b1;
    mem_hold_writes = 1'b1;
    mem_read_release = 0;
    mem_write_release = 0;
    mem_delay_min = 1;
    mem_delay_max = 1;
    for (int i = 0; i < requests; i++) begin
      push_read(make_request(ids[i < 52 ? i : i - 4], 8'd0, 3'd5, BURST_INCR));
      push_write(make_request(ids[i < 52 ? i : i - 4], 8'd0, 3'd5, BURST_INCR));
    end
    start = cycle;
    while ((mem_open_reads < requests || mem_open_writes < requests) && cycle - start < 2000)
      @(posedge clk);
    if (mem_open_reads != requests || mem_open_writes != requests)
      fail($sformatf("bench: %0d reads and %0d writes open at the controller, expected %0d of each", mem_open_reads,
                     mem_open_writes, requests));
    turn_wait_limit = limit;
    mem_newest_first = 1'b1;
    mem_read_release = requests;
    mem_write_release = requests;
    wait_drain(2000);
    turn_wait_limit = 0;
    mem_newest_first = 1'b0;
    mem_hold_reads = 1'b0;
    mem_hold_writes = 1'b0;
  endtask

  // LATENCY
  task automatic test_latency();
    int request_max;
    int release_max;
    power_on();
    random_stalls(100);
    mem_delay_min = 3;
    mem_delay_max = 3;
    latency_enable = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 3; i++) begin
        logic [10:0] id;
        id = id_for(random_below(MASTERS), b, random_below(4));
        push_read(make_request(id, 8'(i == 2 ? 1 : 0), 3'd5, BURST_INCR));
        wait_drain(200);
        wait_cycles(10);
        push_write(make_request(id, 8'd0, 3'd5, BURST_INCR));
        wait_drain(200);
        wait_cycles(10);
      end
    end
    latency_enable = 1'b0;
    request_max = 0;
    release_max = 0;
    for (int b = 0; b < BANKS; b++) begin
      $display("bank %0d request_latency_cycles %0d release_latency_cycles %0d", b, request_latency_max[b],
               release_latency_max[b]);
      if (request_latency_seen[b] == 0 || release_latency_seen[b] == 0)
        fail($sformatf("no latency measured for bank %0d", b));
      if (request_latency_max[b] > request_max)
        request_max = request_latency_max[b];
      if (release_latency_max[b] > release_max)
        release_max = release_latency_max[b];
    end
    $display("FIGURE request_latency_max_cycles %0d", request_max);
    $display("FIGURE release_latency_max_cycles %0d", release_max);
    if (request_max > 7 || release_max > 7)
      fail("latency over 7 cycles");

    // Held responses must not starve behind a stream
    max_r_turn_wait = 0;
    max_b_turn_wait = 0;
    for (int b = 0; b < BANKS; b++)
      held_turns(b, 24);
    $display("otr_tb: held responses against a stream, longest wait after the turn %0d cycles for R and %0d for B",
             max_r_turn_wait, max_b_turn_wait);
    end_checks();
  endtask

  // SINGLE ID
  // Keeps requests of one ID queued, so that its valid never drops, for the given number of cycles.
  task automatic offer_one_id(logic [10:0] id, bit write, logic [7:0] len, int cycles);
    repeat (cycles) begin
      while ((write ? upstream_aw_queue.size() : upstream_ar_queue.size()) < 4) begin
        if (write)
          push_write(make_request(id, len, 3'd5, BURST_INCR));
        else
          push_read(make_request(id, len, 3'd5, BURST_INCR));
      end
      @(posedge clk);
    end
  endtask

  // The rate of R beats or B at s_axi over 3,000 cycles, after 600 cycles of one ID's back-to-back requests
  task automatic one_id_rate(logic [10:0] id, bit write, logic [7:0] len, string figure, string what);
    longint start_cycle;
    longint start_count;
    real    rate;
    string  unit;
    int     gaps;
    unit = write ? "B" : "R beats";
    gaps = 0;
    fork
      offer_one_id(id, write, len, 3600);
      begin
        wait_cycles(600);
        start_cycle = cycle;
        start_count = write ? count_b : count_r;
        repeat (3000) begin
          @(posedge clk);
          if (write ? !(s_axi_awvalid && s_axi_wvalid && s_axi_bready) : !(s_axi_arvalid && s_axi_rready))
            gaps++;
        end
        rate = real'((write ? count_b : count_r) - start_count) / real'(cycle - start_cycle);
      end
    join
    $display("FIGURE %s %0.3f", figure, rate);
    if (gaps > 0)
      fail($sformatf("bench: a valid or ready of ID %h was low in %0d cycles of the window", id, gaps));
    if (rate < 0.98)
      fail($sformatf("ID %h alone with %s: %0.3f %s per cycle at s_axi, below 0.98", id, what, rate, unit));
    wait_drain(4000);
  endtask

  // The same stream with the controller answering the later of each two consecutive requests first and
  // the earlier one a few cycles after. No rate is given for this pattern, so only R beats or B must flow.
  task automatic swapped_id_rate(logic [10:0] id, bit write, string figure, string what);
    longint start_cycle;
    longint start_count;
    longint count;
    real    rate;
    int     gaps;
    gaps = 0;
    // Two idle cycles before each earlier response match the bank's three-cycle wait for the later one,
    // so every earlier response finds its chain empty and leaves on arrival.
    mem_swap_pairs = 1'b1;
    mem_swap_gap = 2;
    fork
      offer_one_id(id, write, write ? 8'd0 : 8'd1, 3600);
      begin
        wait_cycles(600);
        start_cycle = cycle;
        start_count = write ? count_b : count_r;
        repeat (3000) begin
          @(posedge clk);
          if (write ? !(s_axi_awvalid && s_axi_wvalid && s_axi_bready) : !(s_axi_arvalid && s_axi_rready))
            gaps++;
        end
        count = (write ? count_b : count_r) - start_count;
        rate = real'(count) / real'(cycle - start_cycle);
      end
    join
    $display("FIGURE %s %0.3f", figure, rate);
    if (gaps > 0)
      fail($sformatf("bench: a valid or ready of ID %h was low in %0d cycles of the window", id, gaps));
    if (count == 0)
      fail($sformatf("ID %h alone with %s answered in swapped pairs: nothing at s_axi in 3000 cycles", id, what));
    wait_drain(4000);
    mem_swap_pairs = 1'b0;
  endtask

  task automatic test_single_id();
    logic [10:0] id;
    power_on();
    random_stalls(100);
    mem_in_order = 1'b1;
    mem_delay_min = 6;
    mem_delay_max = 6;
    id = 11'h6e4;
    one_id_rate(id, 1'b0, 8'd1, "single_id_read_beats_per_cycle", "two-beat reads");
    one_id_rate(id, 1'b0, 8'd15, "single_id_long_read_beats_per_cycle", "16-beat reads");
    one_id_rate(id, 1'b1, 8'd0, "single_id_b_per_cycle", "single-beat writes");
    swapped_id_rate(id, 1'b0, "single_id_swapped_read_beats_per_cycle", "two-beat reads");
    swapped_id_rate(id, 1'b1, "single_id_swapped_b_per_cycle", "single-beat writes");
    mem_in_order = 1'b0;
    end_checks();
  endtask

  // SINGLE ID IN EVERY BANK
  // The rate of R beats or B at s_axi over 400 cycles, after 200 cycles of one ID's back-to-back
  // two-beat reads or one-beat writes
  task automatic bank_id_rate(int bank, logic [10:0] id, bit write, output real rate);
    longint start_cycle;
    longint start_count;
    int     gaps;
    gaps = 0;
    fork
      offer_one_id(id, write, write ? 8'd0 : 8'd1, 600);
      begin
        wait_cycles(200);
        start_cycle = cycle;
        start_count = write ? count_b : count_r;
        repeat (400) begin
          @(posedge clk);
          if (write ? !(s_axi_awvalid && s_axi_wvalid && s_axi_bready) : !(s_axi_arvalid && s_axi_rready))
            gaps++;
        end
        rate = real'((write ? count_b : count_r) - start_count) / real'(cycle - start_cycle);
      end
    join
    if (gaps > 0)
      fail($sformatf("bench: a valid or ready of ID %h in bank %0d was low in %0d cycles of the window", id, bank,
                     gaps));
    wait_drain(4000);
  endtask

  task automatic test_single_id_banks();
    real lowest;
    mem_in_order = 1'b1;
    mem_delay_min = 6;
    mem_delay_max = 6;
    lowest = 0.0;
    for (int b = 0; b < BANKS; b++) begin
      logic [10:0] id;
      real         r_rate;
      real         b_rate;
      id = id_for(random_below(MASTERS), b, random_below(4));
      if (int'(bank_of(id)) != b)
        fail($sformatf("bench: ID %h hashes to bank %0d, not %0d", id, bank_of(id), b));
      bank_id_rate(b, id, 1'b0, r_rate);
      bank_id_rate(b, id, 1'b1, b_rate);
      $display("bank %0d id %h single_id_read_beats_per_cycle %0.3f single_id_b_per_cycle %0.3f", b, id, r_rate,
               b_rate);
      if (r_rate < 0.98)
        fail($sformatf("bank %0d: ID %h alone with two-beat reads, %0.3f R beats per cycle at s_axi, below 0.98", b,
                       id, r_rate));
      if (b_rate < 0.98)
        fail($sformatf("bank %0d: ID %h alone with single-beat writes, %0.3f B per cycle at s_axi, below 0.98", b,
                       id, b_rate));
      if (b == 0 || r_rate < lowest)
        lowest = r_rate;
      if (b_rate < lowest)
        lowest = b_rate;
    end
    $display("FIGURE single_id_bank_min_per_cycle %0.3f", lowest);
    mem_in_order = 1'b0;
    end_checks();
  endtask

  // HELD CHAIN FLUSH
  // One ID's 24 requests held by the controller until all are open, then answered newest first at one
  // per cycle, so that every response but the first waits in the bank. The rate counts from the third R
  // beat or the second B, after the first hand-over.
  task automatic held_chain_rate(int bank, logic [10:0] id, bit write, int requests, output real rate);
    longint start;
    longint first_cycle;
    longint last_cycle;
    longint base;
    mem_hold_reads = !write;
    mem_hold_writes = write;
    mem_read_release = 0;
    mem_write_release = 0;
    mem_delay_min = 1;
    mem_delay_max = 1;
    for (int i = 0; i < requests; i++) begin
      if (write)
        push_write(make_request(id, 8'd0, 3'd5, BURST_INCR));
      else
        push_read(make_request(id, 8'd1, 3'd5, BURST_INCR));
    end
    start = cycle;
    while ((write ? mem_open_writes : mem_open_reads) < requests && cycle - start < 2000)
      @(posedge clk);
    base = write ? count_b : count_r;
    mem_newest_first = 1'b1;
    if (write)
      mem_write_release = requests;
    else
      mem_read_release = requests;
    start = cycle;
    first_cycle = -1;
    last_cycle = -1;
    while ((write ? count_b : count_r) - base < (write ? requests : 2 * requests) && cycle - start < 2000) begin
      @(posedge clk);
      if (first_cycle < 0 && (write ? count_b : count_r) > base + (write ? 1 : 2))
        first_cycle = cycle;
    end
    last_cycle = cycle;
    rate = real'((write ? requests : 2 * requests) - (write ? 2 : 3)) / real'(last_cycle - first_cycle);
    wait_drain(2000);
    mem_newest_first = 1'b0;
    mem_hold_reads = 1'b0;
    mem_hold_writes = 1'b0;
  endtask

  task automatic test_held_chains();
    real lowest;
    lowest = 1.0;
    for (int b = 0; b < BANKS; b++) begin
      logic [10:0] id;
      real r_rate;
      real b_rate;
      id = id_for(random_below(MASTERS), b, random_below(4));
      held_chain_rate(b, id, 1'b0, 24, r_rate);
      held_chain_rate(b, id, 1'b1, 24, b_rate);
      $display("bank %0d id %h held_chain_read_beats_per_cycle %0.3f held_chain_b_per_cycle %0.3f", b, id, r_rate,
               b_rate);
      if (r_rate < 0.98 || b_rate < 0.98)
        fail($sformatf("held chain of ID %h in bank %0d: %0.3f R beats and %0.3f B per cycle, below 0.98", id, b,
                       r_rate, b_rate));
      lowest = (r_rate < lowest) ? r_rate : lowest;
      lowest = (b_rate < lowest) ? b_rate : lowest;
    end
    $display("FIGURE held_chain_min_per_cycle %0.3f", lowest);
  endtask

  // STRAYS DURING THE SWEEP
  // From the release of rst_n the controller model offers a stray R and B every other cycle
  // for 300 cycles. Nothing is open, so every one taken at m_axi must be counted.
  task automatic release_strays(string after);
    while (mem_release_strays_busy)
      @(posedge clk);
    mem_release_stray_cycles = 0;
    wait_core_ready();
    $display("otr_tb: after %s, %0d stray R beats and %0d stray B taken at m_axi", after, release_stray_r_taken,
             release_stray_b_taken);
    if (release_stray_r_taken < 140 || release_stray_b_taken < 140)
      fail($sformatf("only %0d stray R beats and %0d stray B taken at m_axi in the 300 cycles after %s",
                     release_stray_r_taken, release_stray_b_taken, after));
    if (stray_r_sent != release_stray_r_taken || stray_b_sent != release_stray_b_taken)
      fail($sformatf("bench: %0d stray R and %0d stray B taken, the model counted %0d and %0d", release_stray_r_taken,
                     release_stray_b_taken, stray_r_sent, stray_b_sent));
    expect_read(ADDR_STRAY_R, 32'(release_stray_r_taken), 1'b0);
    expect_read(ADDR_STRAY_B, 32'(release_stray_b_taken), 1'b0);
  endtask

  task automatic test_sweep_strays();
    logic [10:0] any_id[$];
    mem_release_stray_cycles = 300;
    power_on();
    release_strays("the power-on reset");

    // rst_n alone at its minimum length with the core idle
    random_stalls(100);
    mem_release_stray_cycles = 300;
    core_reset_pulse();
    release_strays("a core reset");

    // The strays changed no chain or credit
    random_stalls(80);
    mem_delay_min = 1;
    mem_delay_max = 30;
    queue_random_traffic(60, 60, 10, any_id);
    wait_drain(6000);
    end_checks();
  endtask

  // RUN SELECTION
  string test_name;
  int    seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);
    if ($value$plusargs("core_reset_cycles=%d", core_reset_cycles))
      $display("otr_tb: rst_n held for %0d clk cycles", core_reset_cycles);
    if ($value$plusargs("apb_reset_cycles=%d", apb_reset_cycles))
      $display("otr_tb: presetn held for %0d pclk cycles", apb_reset_cycles);
    watchdog_cycles = 60000;
    $display("otr_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "random": test_random();
      "ordering": test_ordering();
      "quota": test_quota();
      "apb_reset": test_apb_reset();
      "core_reset": begin
        test_core_reset();
        test_sweep_strays();
      end
      "reset_both": test_reset_both();
      "exclusive": test_exclusive();
      "spaced": begin
        test_spaced();
        test_single_id();
        test_single_id_banks();
        test_held_chains();
      end
      "bursts": test_bursts();
      "cpu_bus": test_cpu_bus();
      "workload": test_workload();
      "latency": test_latency();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("otr_tb: %0d cycles, %0d reads, %0d writes, %0d R beats, %0d W beats", cycle, count_ar, count_aw,
             count_r, count_w);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish(0);
  end

endmodule
