`timescale 1ns / 1ps

module otr_reference_model
  import otr_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         pclk,
  input logic         presetn,

  input logic         s_axi_awvalid,
  input logic         s_axi_awready,
  input logic [10:0]  s_axi_awid,
  input logic [39:0]  s_axi_awaddr,
  input logic [7:0]   s_axi_awlen,
  input logic [2:0]   s_axi_awsize,
  input logic [1:0]   s_axi_awburst,
  input logic         s_axi_awlock,
  input logic [3:0]   s_axi_awcache,
  input logic [2:0]   s_axi_awprot,
  input logic [3:0]   s_axi_awqos,
  input logic         s_axi_wvalid,
  input logic         s_axi_wready,
  input logic [255:0] s_axi_wdata,
  input logic [31:0]  s_axi_wstrb,
  input logic         s_axi_wlast,
  input logic         s_axi_bvalid,
  input logic         s_axi_bready,
  input logic [10:0]  s_axi_bid,
  input logic [1:0]   s_axi_bresp,
  input logic         s_axi_arvalid,
  input logic         s_axi_arready,
  input logic [10:0]  s_axi_arid,
  input logic [39:0]  s_axi_araddr,
  input logic [7:0]   s_axi_arlen,
  input logic [2:0]   s_axi_arsize,
  input logic [1:0]   s_axi_arburst,
  input logic         s_axi_arlock,
  input logic [3:0]   s_axi_arcache,
  input logic [2:0]   s_axi_arprot,
  input logic [3:0]   s_axi_arqos,
  input logic         s_axi_rvalid,
  input logic         s_axi_rready,
  input logic [10:0]  s_axi_rid,
  input logic [255:0] s_axi_rdata,
  input logic [1:0]   s_axi_rresp,
  input logic         s_axi_rlast,

  input logic         m_axi_awvalid,
  input logic         m_axi_awready,
  input logic [8:0]   m_axi_awid,
  input logic [39:0]  m_axi_awaddr,
  input logic [7:0]   m_axi_awlen,
  input logic [2:0]   m_axi_awsize,
  input logic [1:0]   m_axi_awburst,
  input logic         m_axi_awlock,
  input logic [3:0]   m_axi_awcache,
  input logic [2:0]   m_axi_awprot,
  input logic [3:0]   m_axi_awqos,
  input logic         m_axi_wvalid,
  input logic         m_axi_wready,
  input logic [255:0] m_axi_wdata,
  input logic [31:0]  m_axi_wstrb,
  input logic         m_axi_wlast,
  input logic         m_axi_bvalid,
  input logic         m_axi_bready,
  input logic [8:0]   m_axi_bid,
  input logic [1:0]   m_axi_bresp,
  input logic         m_axi_arvalid,
  input logic         m_axi_arready,
  input logic [8:0]   m_axi_arid,
  input logic [39:0]  m_axi_araddr,
  input logic [7:0]   m_axi_arlen,
  input logic [2:0]   m_axi_arsize,
  input logic [1:0]   m_axi_arburst,
  input logic         m_axi_arlock,
  input logic [3:0]   m_axi_arcache,
  input logic [2:0]   m_axi_arprot,
  input logic [3:0]   m_axi_arqos,
  input logic         m_axi_rvalid,
  input logic         m_axi_rready,
  input logic [8:0]   m_axi_rid,
  input logic [255:0] m_axi_rdata,
  input logic [1:0]   m_axi_rresp,
  input logic         m_axi_rlast,

  input logic         apb_psel,
  input logic         apb_penable,
  input logic         apb_pwrite,
  input logic [11:0]  apb_paddr,
  input logic [31:0]  apb_pwdata,
  input logic [31:0]  apb_prdata,
  input logic         apb_pready,
  input logic         apb_pslverr
);

  // RECORDS
  typedef struct {
    int       serial;
    request_t piece;
    bit       first;
    longint   accepted;
  } piece_t;

  typedef struct {
    int  serial;
    int  beat;
    bit  last;
    bit  lock;
  } beat_ref_t;

  typedef struct {
    int       serial;
    request_t request;
    longint   accepted;
  } write_t;

  typedef struct {
    longint start_cycle;
    longint end_cycle;
    int     old_read;
    int     old_write;
    int     new_read;
    int     new_write;
    bit     done;
  } limit_change_t;

  // READ STATE
  piece_t       expected_ar[$];
  beat_ref_t    expected_r[IDS][$];
  logic [255:0] beat_data[longint];
  logic [1:0]   beat_resp[longint];
  longint       beat_arrival[longint];
  bit           rtag_open[BANKS * TAGS];
  int           rtag_serial[BANKS * TAGS];
  int           rtag_beat[BANKS * TAGS];
  int           rtag_beats[BANKS * TAGS];
  int           next_piece;

  // WRITE STATE
  write_t       expected_aw[$];
  write_beat_t  expected_w[$];
  int           expected_b[IDS][$];
  logic [1:0]   b_resp[int];
  bit           write_lock[int];
  longint       b_arrival[int];
  bit           wtag_open[BANKS * TAGS];
  int           wtag_serial[BANKS * TAGS];
  int           next_write;
  int           w_credit;

  // LIMIT HISTORY
  limit_change_t limit_changes[MASTERS][$];

  // HANDSHAKE TRACKING
  longint ar_valid_since;
  longint aw_valid_since;
  longint r_valid_since;
  longint b_valid_since;
  longint r_left[IDS];                   // last R and B handshake of each ID upstream
  longint b_left[IDS];
  bit     in_reset_prev;
  longint reset_rise_cycle;
  int     core_reset_count;

  // Previous-cycle outputs for the AXI stability rule
  logic         prev_m_ar_wait;
  logic [73:0]  prev_m_ar;
  logic         prev_m_aw_wait;
  logic [73:0]  prev_m_aw;
  logic         prev_m_w_wait;
  logic [288:0] prev_m_w;
  logic         prev_s_r_wait;
  logic [269:0] prev_s_r;
  logic         prev_s_b_wait;
  logic [12:0]  prev_s_b;

  // Valid and handshake of the previous edge, to find the first edge of each valid
  logic ar_valid_q;
  logic aw_valid_q;
  logic r_valid_q;
  logic b_valid_q;
  logic ar_taken_q;
  logic aw_taken_q;
  logic r_taken_q;
  logic b_taken_q;

  // APB transfer in progress
  bit          apb_active;
  logic [11:0] apb_address;
  logic        apb_is_write;
  logic [31:0] apb_write_data;
  longint      apb_setup_pclk;
  bit          apb_strict;
  int          apb_core_resets;
  bit          apb_limit_change;
  int          apb_before_read;
  int          apb_before_write;
  longint      presetn_rise_pclk;
  bit          presetn_prev;

  initial begin
    clear_core_state();
    reset_limits();
    in_reset_prev = 1'b1;
    reset_rise_cycle = 0;
    core_reset_count = 0;
    for (int b = 0; b < BANKS; b++) begin
      request_latency_max[b] = 0;
      release_latency_max[b] = 0;
      request_latency_seen[b] = 0;
      release_latency_seen[b] = 0;
    end
  end

  function automatic void clear_core_state();
    expected_ar.delete();
    expected_aw.delete();
    expected_w.delete();
    for (int i = 0; i < IDS; i++) begin
      expected_r[i].delete();
      expected_b[i].delete();
    end
    beat_data.delete();
    beat_resp.delete();
    beat_arrival.delete();
    b_resp.delete();
    write_lock.delete();
    b_arrival.delete();
    for (int i = 0; i < IDS; i++) begin
      r_left[i] = 0;
      b_left[i] = 0;
    end
    for (int i = 0; i < BANKS * TAGS; i++) begin
      rtag_open[i] = 1'b0;
      rtag_serial[i] = 0;
      rtag_beat[i] = 0;
      rtag_beats[i] = 0;
      wtag_open[i] = 1'b0;
      wtag_serial[i] = 0;
    end
    for (int m = 0; m < MASTERS; m++) begin
      read_seen[m] = 0;
      read_done[m] = 0;
      write_seen[m] = 0;
      write_done[m] = 0;
      limit_changes[m].delete();
    end
    next_piece = 0;
    next_write = 0;
    w_credit = 0;
    open_reads = 0;
    open_writes = 0;
    stray_r_sent = 0;
    stray_b_sent = 0;
    prev_m_ar_wait = 1'b0;
    prev_m_aw_wait = 1'b0;
    prev_m_w_wait = 1'b0;
    prev_s_r_wait = 1'b0;
    prev_s_b_wait = 1'b0;
    ar_valid_since = 0;
    aw_valid_since = 0;
    r_valid_since = 0;
    b_valid_since = 0;
  endfunction

  // QUOTA
  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // Highest limit that may have been in force for a request accepted at the given cycle
  function automatic int allowed_limit(int master, bit write, longint accepted);
    int allowed;
    allowed = write ? limit_write[master] : limit_read[master];
    if (limit_unsure[master])
      allowed = max2(allowed, write ? limit_write_alt[master] : limit_read_alt[master]);
    for (int i = 0; i < limit_changes[master].size(); i++) begin
      if (!limit_changes[master][i].done || limit_changes[master][i].end_cycle >= accepted) begin
        if (write)
          allowed = max2(allowed, max2(limit_changes[master][i].old_write, limit_changes[master][i].new_write));
        else
          allowed = max2(allowed, max2(limit_changes[master][i].old_read, limit_changes[master][i].new_read));
      end
    end
    return allowed;
  endfunction

  function automatic void close_limit_changes(int master);
    for (int i = 0; i < limit_changes[master].size(); i++) begin
      if (!limit_changes[master][i].done) begin
        limit_changes[master][i].done = 1'b1;
        limit_changes[master][i].end_cycle = cycle;
      end
    end
  endfunction

  function automatic string request_text(request_t r);
    return $sformatf("id %h addr %h len %0d size %0d burst %0d lock %0d cache %h prot %h qos %h",
                     r.id, r.addr, r.len, r.size, r.burst, r.lock, r.cache, r.prot, r.qos);
  endfunction

  // CORE DOMAIN CHECKS
  always @(negedge rst_n) begin
    core_reset_count++;
    clear_core_state();
    reset_limits();
    core_known_ready = 1'b0;
    core_reset_fall_pclk = pclk_cycle;
    if (apb_active && apb_limit_change)
      reopen_limit_write();
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      if (cycle > 2)
        check_reset_outputs();
      in_reset_prev = 1'b1;
    end else begin
      if (in_reset_prev)
        reset_rise_cycle = cycle;
      in_reset_prev = 1'b0;
      check_sweep_readies();
      check_stability();
      monitor_upstream_ar();
      monitor_upstream_aw();
      monitor_upstream_w();
      monitor_down_ar();
      monitor_down_aw();
      monitor_down_w();
      monitor_down_r();
      monitor_down_b();
      monitor_upstream_r();
      monitor_upstream_b();
    end
    cycle++;
  end

  function automatic void check_reset_outputs();
    if (s_axi_arready !== 1'b0 || s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0)
      fail($sformatf("upstream ready during core reset (ar %b aw %b w %b)", s_axi_arready, s_axi_awready,
                     s_axi_wready));
    if (s_axi_rvalid !== 1'b0 || s_axi_bvalid !== 1'b0)
      fail($sformatf("upstream response valid during core reset (r %b b %b)", s_axi_rvalid, s_axi_bvalid));
    if (m_axi_arvalid !== 1'b0 || m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0)
      fail($sformatf("downstream valid during core reset (ar %b aw %b w %b)", m_axi_arvalid, m_axi_awvalid,
                     m_axi_wvalid));
    if (m_axi_rready !== 1'b0 || m_axi_bready !== 1'b0)
      fail($sformatf("downstream ready during core reset (r %b b %b)", m_axi_rready, m_axi_bready));
  endfunction

  // The sweep writes 128 rows after release, so no request can be taken before it ends.
  function automatic void check_sweep_readies();
    if (cycle - reset_rise_cycle < 128) begin
      if (s_axi_arready !== 1'b0 || s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0)
        fail($sformatf("upstream ready %0d cycles after core reset, inside the sweep",
                       cycle - reset_rise_cycle));
    end
  endfunction

  function automatic void check_stability();
    logic [73:0]  ar_now;
    logic [73:0]  aw_now;
    logic [288:0] w_now;
    logic [269:0] r_now;
    logic [12:0]  b_now;
    ar_now = {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arlock, m_axi_arcache,
              m_axi_arprot, m_axi_arqos};
    aw_now = {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awlock, m_axi_awcache,
              m_axi_awprot, m_axi_awqos};
    w_now = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};
    r_now = {s_axi_rid, s_axi_rdata, s_axi_rresp, s_axi_rlast};
    b_now = {s_axi_bid, s_axi_bresp};
    if (prev_m_ar_wait && (m_axi_arvalid !== 1'b1 || ar_now !== prev_m_ar))
      fail("m_axi AR dropped or changed before its handshake");
    if (prev_m_aw_wait && (m_axi_awvalid !== 1'b1 || aw_now !== prev_m_aw))
      fail("m_axi AW dropped or changed before its handshake");
    if (prev_m_w_wait && (m_axi_wvalid !== 1'b1 || w_now !== prev_m_w))
      fail("m_axi W dropped or changed before its handshake");
    if (prev_s_r_wait && (s_axi_rvalid !== 1'b1 || r_now !== prev_s_r))
      fail("s_axi R dropped or changed before its handshake");
    if (prev_s_b_wait && (s_axi_bvalid !== 1'b1 || b_now !== prev_s_b))
      fail("s_axi B dropped or changed before its handshake");
    prev_m_ar_wait = m_axi_arvalid === 1'b1 && m_axi_arready !== 1'b1;
    prev_m_aw_wait = m_axi_awvalid === 1'b1 && m_axi_awready !== 1'b1;
    prev_m_w_wait = m_axi_wvalid === 1'b1 && m_axi_wready !== 1'b1;
    prev_s_r_wait = s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1;
    prev_s_b_wait = s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1;
    prev_m_ar = ar_now;
    prev_m_aw = aw_now;
    prev_m_w = w_now;
    prev_s_r = r_now;
    prev_s_b = b_now;
    if ((m_axi_arvalid !== 1'b0 && m_axi_arvalid !== 1'b1) || (m_axi_awvalid !== 1'b0 && m_axi_awvalid !== 1'b1)
        || (m_axi_wvalid !== 1'b0 && m_axi_wvalid !== 1'b1) || (s_axi_rvalid !== 1'b0 && s_axi_rvalid !== 1'b1)
        || (s_axi_bvalid !== 1'b0 && s_axi_bvalid !== 1'b1) || (s_axi_arready !== 1'b0 && s_axi_arready !== 1'b1)
        || (s_axi_awready !== 1'b0 && s_axi_awready !== 1'b1) || (s_axi_wready !== 1'b0 && s_axi_wready !== 1'b1)
        || (m_axi_rready !== 1'b0 && m_axi_rready !== 1'b1) || (m_axi_bready !== 1'b0 && m_axi_bready !== 1'b1))
      fail("unknown value on an AXI valid or ready out of reset");
  endfunction

  function automatic void note_tags_open(int bank, bit write);
    int count;
    count = 0;
    for (int t = 0; t < TAGS; t++)
      count += write ? int'(wtag_open[bank * TAGS + t]) : int'(rtag_open[bank * TAGS + t]);
    if (write && count > max_write_tags_open)
      max_write_tags_open = count;
    if (!write && count > max_read_tags_open)
      max_read_tags_open = count;
  endfunction

  // UPSTREAM REQUESTS
  function automatic void monitor_upstream_ar();
    request_t  request;
    piece_t    piece;
    beat_ref_t beat;
    int        pieces;
    if (!(s_axi_arvalid && s_axi_arready))
      return;
    request = '{s_axi_arid, s_axi_araddr, s_axi_arlen, s_axi_arsize, s_axi_arburst, s_axi_arlock, s_axi_arcache,
                s_axi_arprot, s_axi_arqos};
    pieces = piece_count(request);
    for (int k = 0; k < pieces; k++) begin
      piece.serial = next_piece++;
      piece.piece = piece_of(request, k);
      piece.first = (k == 0);
      piece.accepted = cycle;
      expected_ar.push_back(piece);
      for (int b = 0; b <= int'(piece.piece.len); b++) begin
        beat.serial = piece.serial;
        beat.beat = b;
        beat.last = (k == pieces - 1) && (b == int'(piece.piece.len));
        beat.lock = request.lock;
        expected_r[request.id].push_back(beat);
      end
    end
    open_reads++;
    count_ar++;
    last_activity = cycle;
  endfunction

  function automatic void monitor_upstream_aw();
    write_t write;
    if (!(s_axi_awvalid && s_axi_awready))
      return;
    write.serial = next_write++;
    write.request = '{s_axi_awid, s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst, s_axi_awlock,
                      s_axi_awcache, s_axi_awprot, s_axi_awqos};
    write.accepted = cycle;
    expected_aw.push_back(write);
    expected_b[s_axi_awid].push_back(write.serial);
    write_lock[write.serial] = s_axi_awlock;
    w_credit += int'(s_axi_awlen) + 1;
    open_writes++;
    count_aw++;
    last_activity = cycle;
  endfunction

  function automatic void monitor_upstream_w();
    write_beat_t beat;
    if (!(s_axi_wvalid && s_axi_wready))
      return;
    if (w_credit <= 0)
      fail("s_axi W beat accepted without an accepted AW");
    else
      w_credit--;
    beat.data = s_axi_wdata;
    beat.strb = s_axi_wstrb;
    beat.last = s_axi_wlast;
    expected_w.push_back(beat);
    count_w++;
    last_activity = cycle;
  endfunction

  // DOWNSTREAM REQUESTS
  function automatic void monitor_down_ar();
    piece_t   piece;
    request_t seen;
    int       index;
    int       master;
    int       bank;
    int       latency;
    if (m_axi_arvalid && (!ar_valid_q || ar_taken_q))
      ar_valid_since = cycle;
    if (!(m_axi_arvalid && m_axi_arready))
      return;
    last_activity = cycle;
    if (expected_ar.size() == 0) begin
      fail($sformatf("m_axi AR %h with no read accepted upstream", m_axi_arid));
      return;
    end
    piece = expected_ar.pop_front();
    seen = '{piece.piece.id, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arlock, m_axi_arcache,
             m_axi_arprot, m_axi_arqos};
    bank = int'(bank_of(piece.piece.id));
    if (seen !== piece.piece)
      fail($sformatf("m_axi AR fields: expected %s, seen %s", request_text(piece.piece), request_text(seen)));
    if (int'(m_axi_arid[8:6]) != bank)
      fail($sformatf("m_axi AR for ID %h went to bank %0d, hash gives %0d", piece.piece.id, m_axi_arid[8:6], bank));
    index = int'(m_axi_arid);
    if (rtag_open[index])
      fail($sformatf("m_axi AR reuses read tag %h while it is open", m_axi_arid));
    rtag_open[index] = 1'b1;
    read_tag_uses[index]++;
    note_tags_open(index / TAGS, 1'b0);
    rtag_serial[index] = piece.serial;
    rtag_beat[index] = 0;
    rtag_beats[index] = int'(piece.piece.len) + 1;
    if (piece.first) begin
      master = int'(master_of(piece.piece.id));
      read_seen[master]++;
      if (read_seen[master] - read_done[master] > allowed_limit(master, 1'b0, piece.accepted))
        fail($sformatf("master %0d has %0d reads open at m_axi, read limit %0d", master,
                       read_seen[master] - read_done[master], allowed_limit(master, 1'b0, piece.accepted)));
      if (latency_enable) begin
        latency = int'(ar_valid_since - 1 - piece.accepted);
        request_latency_seen[bank]++;
        if (latency > request_latency_max[bank])
          request_latency_max[bank] = latency;
      end
    end
  endfunction

  function automatic void monitor_down_aw();
    write_t   write;
    request_t seen;
    int       index;
    int       master;
    int       bank;
    int       latency;
    if (m_axi_awvalid && (!aw_valid_q || aw_taken_q))
      aw_valid_since = cycle;
    if (!(m_axi_awvalid && m_axi_awready))
      return;
    last_activity = cycle;
    if (expected_aw.size() == 0) begin
      fail($sformatf("m_axi AW %h with no write accepted upstream", m_axi_awid));
      return;
    end
    write = expected_aw.pop_front();
    seen = '{write.request.id, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awlock,
             m_axi_awcache, m_axi_awprot, m_axi_awqos};
    write.request.lock = 1'b0;
    bank = int'(bank_of(write.request.id));
    if (seen !== write.request)
      fail($sformatf("m_axi AW fields: expected %s, seen %s", request_text(write.request), request_text(seen)));
    if (int'(m_axi_awid[8:6]) != bank)
      fail($sformatf("m_axi AW for ID %h went to bank %0d, hash gives %0d", write.request.id, m_axi_awid[8:6],
                     bank));
    index = int'(m_axi_awid);
    if (wtag_open[index])
      fail($sformatf("m_axi AW reuses write tag %h while it is open", m_axi_awid));
    wtag_open[index] = 1'b1;
    write_tag_uses[index]++;
    note_tags_open(index / TAGS, 1'b1);
    wtag_serial[index] = write.serial;
    master = int'(master_of(write.request.id));
    write_seen[master]++;
    if (write_seen[master] - write_done[master] > allowed_limit(master, 1'b1, write.accepted))
      fail($sformatf("master %0d has %0d writes open at m_axi, write limit %0d", master,
                     write_seen[master] - write_done[master], allowed_limit(master, 1'b1, write.accepted)));
    if (latency_enable) begin
      latency = int'(aw_valid_since - 1 - write.accepted);
      request_latency_seen[bank]++;
      if (latency > request_latency_max[bank])
        request_latency_max[bank] = latency;
    end
  endfunction

  function automatic void monitor_down_w();
    write_beat_t beat;
    if (!(m_axi_wvalid && m_axi_wready))
      return;
    last_activity = cycle;
    if (expected_w.size() == 0) begin
      fail("m_axi W beat that was never accepted upstream");
      return;
    end
    beat = expected_w.pop_front();
    if (m_axi_wdata !== beat.data || m_axi_wstrb !== beat.strb || m_axi_wlast !== beat.last)
      fail($sformatf("m_axi W beat: expected strb %h last %b data %h, seen strb %h last %b data %h", beat.strb,
                     beat.last, beat.data, m_axi_wstrb, m_axi_wlast, m_axi_wdata));
  endfunction

  // DOWNSTREAM RESPONSES
  function automatic void monitor_down_r();
    int     index;
    longint key;
    if (!(m_axi_rvalid && m_axi_rready))
      return;
    last_activity = cycle;
    count_m_r++;
    index = int'(m_axi_rid);
    if (!rtag_open[index]) begin
      if (stray_r_sent < 16'hffff)
        stray_r_sent++;
      return;
    end
    key = longint'(rtag_serial[index]) * 2 + rtag_beat[index];
    beat_data[key] = m_axi_rdata;
    beat_resp[key] = m_axi_rresp;
    beat_arrival[key] = cycle;
    rtag_beat[index]++;
    if (rtag_beat[index] == rtag_beats[index])
      rtag_open[index] = 1'b0;
  endfunction

  function automatic void monitor_down_b();
    int index;
    if (!(m_axi_bvalid && m_axi_bready))
      return;
    last_activity = cycle;
    count_m_b++;
    index = int'(m_axi_bid);
    if (!wtag_open[index]) begin
      if (stray_b_sent < 16'hffff)
        stray_b_sent++;
      return;
    end
    b_resp[wtag_serial[index]] = m_axi_bresp;
    b_arrival[wtag_serial[index]] = cycle;
    wtag_open[index] = 1'b0;
  endfunction

  // UPSTREAM RESPONSES
  function automatic longint max_cycle(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  // A response's turn comes when it is back at m_axi and the one before it of the same ID has left.
  function automatic void note_turn_wait(bit write, logic [10:0] id, longint wait_cycles);
    if (write && wait_cycles > max_b_turn_wait)
      max_b_turn_wait = int'(wait_cycles);
    if (!write && wait_cycles > max_r_turn_wait)
      max_r_turn_wait = int'(wait_cycles);
    if (turn_wait_limit > 0 && wait_cycles > turn_wait_limit)
      fail($sformatf("s_axi %s for ID %h left %0d cycles after its turn came, limit %0d", write ? "B" : "R", id,
                     wait_cycles, turn_wait_limit));
  endfunction

  function automatic void monitor_upstream_r();
    beat_ref_t beat;
    longint    key;
    int        wait_cycles;
    int        bank;
    if (s_axi_rvalid && (!r_valid_q || r_taken_q))
      r_valid_since = cycle;
    if (!(s_axi_rvalid && s_axi_rready))
      return;
    last_activity = cycle;
    count_r++;
    if (expected_r[s_axi_rid].size() == 0) begin
      fail($sformatf("s_axi R for ID %h, which has no open read", s_axi_rid));
      return;
    end
    beat = expected_r[s_axi_rid].pop_front();
    key = longint'(beat.serial) * 2 + beat.beat;
    if (!beat_data.exists(key)) begin
      fail($sformatf("s_axi R for ID %h released before its beat came back at m_axi", s_axi_rid));
    end else begin
      if (s_axi_rdata !== beat_data[key])
        fail($sformatf("s_axi R data for ID %h: expected %h, seen %h", s_axi_rid, beat_data[key], s_axi_rdata));
      if (s_axi_rresp !== beat_resp[key])
        fail($sformatf("s_axi RRESP for ID %h: expected %0d, seen %0d", s_axi_rid, beat_resp[key], s_axi_rresp));
      wait_cycles = int'(r_valid_since - 1 - beat_arrival[key]);
      if (wait_cycles > max_release_wait)
        max_release_wait = wait_cycles;
      note_turn_wait(1'b0, s_axi_rid, r_valid_since - 1 - max_cycle(beat_arrival[key], r_left[s_axi_rid]));
      if (latency_enable) begin
        bank = int'(bank_of(s_axi_rid));
        release_latency_seen[bank]++;
        if (wait_cycles > release_latency_max[bank])
          release_latency_max[bank] = wait_cycles;
      end
      beat_data.delete(key);
      beat_resp.delete(key);
      beat_arrival.delete(key);
    end
    if (s_axi_rlast !== beat.last)
      fail($sformatf("s_axi RLAST for ID %h: expected %b, seen %b", s_axi_rid, beat.last, s_axi_rlast));
    if (check_lock_okay && beat.lock && s_axi_rresp !== 2'b00)
      fail($sformatf("exclusive read of ID %h answered %0d, not OKAY", s_axi_rid, s_axi_rresp));
    r_left[s_axi_rid] = cycle;
    if (beat.last) begin
      read_done[master_of(s_axi_rid)]++;
      open_reads--;
    end
  endfunction

  function automatic void monitor_upstream_b();
    int serial;
    if (s_axi_bvalid && (!b_valid_q || b_taken_q))
      b_valid_since = cycle;
    if (!(s_axi_bvalid && s_axi_bready))
      return;
    last_activity = cycle;
    count_b++;
    if (expected_b[s_axi_bid].size() == 0) begin
      fail($sformatf("s_axi B for ID %h, which has no open write", s_axi_bid));
      return;
    end
    serial = expected_b[s_axi_bid].pop_front();
    if (!b_resp.exists(serial))
      fail($sformatf("s_axi B for ID %h released before its B came back at m_axi", s_axi_bid));
    else begin
      if (s_axi_bresp !== b_resp[serial])
        fail($sformatf("s_axi BRESP for ID %h: expected %0d, seen %0d", s_axi_bid, b_resp[serial], s_axi_bresp));
      note_turn_wait(1'b1, s_axi_bid, b_valid_since - 1 - max_cycle(b_arrival[serial], b_left[s_axi_bid]));
      b_resp.delete(serial);
      b_arrival.delete(serial);
    end
    if (check_lock_okay && write_lock[serial] && s_axi_bresp !== 2'b00)
      fail($sformatf("exclusive write of ID %h answered %0d, not OKAY", s_axi_bid, s_axi_bresp));
    write_lock.delete(serial);
    b_left[s_axi_bid] = cycle;
    write_done[master_of(s_axi_bid)]++;
    open_writes--;
  endfunction

  always @(posedge clk) begin
    ar_valid_q <= rst_n && m_axi_arvalid;
    aw_valid_q <= rst_n && m_axi_awvalid;
    r_valid_q <= rst_n && s_axi_rvalid;
    ar_taken_q <= m_axi_arvalid && m_axi_arready;
    aw_taken_q <= m_axi_awvalid && m_axi_awready;
    r_taken_q <= s_axi_rvalid && s_axi_rready;
    b_valid_q <= rst_n && s_axi_bvalid;
    b_taken_q <= s_axi_bvalid && s_axi_bready;
  end

  // APB DOMAIN CHECKS
  initial begin
    apb_active = 1'b0;
    presetn_prev = 1'b0;
    presetn_rise_pclk = 0;
  end

  always @(negedge presetn) begin
    if (apb_active && apb_limit_change)
      abandon_limit_write();
    apb_active = 1'b0;
    core_known_ready = 1'b0;
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      if (pclk_cycle > 2 && apb_pready !== 1'b0)
        fail("apb_pready high while presetn is applied");
      apb_active = 1'b0;
      presetn_prev = 1'b0;
    end else begin
      if (!presetn_prev)
        presetn_rise_pclk = pclk_cycle;
      presetn_prev = 1'b1;
      if (apb_psel && !apb_penable)
        apb_setup();
      else if (apb_psel && apb_penable && apb_active) begin
        if (apb_pready)
          apb_complete();
        // apb_setup_pclk is the edge that ends the setup cycle, so the edge that ends cycle 16 is 15 later
        else if (apb_strict && apb_core_resets == core_reset_count && rst_n && pclk_cycle - apb_setup_pclk >= 15)
          fail($sformatf("APB transfer to %h not answered within 16 pclk cycles", apb_address));
      end
    end
    pclk_cycle++;
  end

  function automatic bit legal_limit_write(logic [11:0] address, logic [31:0] data);
    return address[11:8] == 4'h1 && address[1:0] == 2'b00 && data[9:0] != 0 && data[25:16] != 0;
  endfunction

  function automatic void apb_setup();
    int master;
    limit_change_t change;
    apb_active = 1'b1;
    apb_address = apb_paddr;
    apb_is_write = apb_pwrite;
    apb_write_data = apb_pwdata;
    apb_setup_pclk = pclk_cycle;
    apb_strict = core_known_ready && rst_n;
    apb_core_resets = core_reset_count;
    apb_limit_change = apb_pwrite && legal_limit_write(apb_paddr, apb_pwdata);
    apb_before_read = limit_read[int'(apb_paddr[7:2])];
    apb_before_write = limit_write[int'(apb_paddr[7:2])];
    if (apb_limit_change) begin
      master = int'(apb_paddr[7:2]);
      change.start_cycle = cycle;
      change.end_cycle = 0;
      change.old_read = limit_unsure[master] ? max2(limit_read[master], limit_read_alt[master]) : limit_read[master];
      change.old_write = limit_unsure[master] ? max2(limit_write[master], limit_write_alt[master])
                                              : limit_write[master];
      change.new_read = int'(apb_pwdata[9:0]);
      change.new_write = int'(apb_pwdata[25:16]);
      change.done = 1'b0;
      limit_changes[master].push_back(change);
    end
  endfunction

  // A write in flight across a core reset may still be performed from the held request.
  function automatic void reopen_limit_write();
    int master;
    limit_change_t change;
    master = int'(apb_address[7:2]);
    change.start_cycle = cycle;
    change.end_cycle = 0;
    change.old_read = LIMIT_RESET_FIELD;
    change.old_write = LIMIT_RESET_FIELD;
    change.new_read = int'(apb_write_data[9:0]);
    change.new_write = int'(apb_write_data[25:16]);
    change.done = 1'b0;
    limit_changes[master].push_back(change);
  endfunction

  // A write cut by an APB reset may or may not have reached the core.
  function automatic void abandon_limit_write();
    int master;
    master = int'(apb_address[7:2]);
    if (!limit_unsure[master]) begin
      limit_read_alt[master] = limit_read[master];
      limit_write_alt[master] = limit_write[master];
    end
    limit_unsure[master] = 1'b1;
    limit_read[master] = int'(apb_write_data[9:0]);
    limit_write[master] = int'(apb_write_data[25:16]);
  endfunction

  function automatic void expect_error(string what);
    if (!apb_pslverr)
      fail($sformatf("APB %s at %h answered OKAY, PSLVERR expected", what, apb_address));
  endfunction

  function automatic void expect_okay(string what);
    if (apb_pslverr && apb_strict && apb_core_resets == core_reset_count)
      fail($sformatf("APB %s at %h answered PSLVERR with the core ready", what, apb_address));
  endfunction

  function automatic void apb_complete();
    int master;
    bit met_core_reset;
    bit in_sweep;
    apb_active = 1'b0;
    met_core_reset = apb_core_resets != core_reset_count || !rst_n;
    master = int'(apb_address[7:2]);
    // Set up after a core reset fell and answered before its sweep can have ended
    in_sweep = apb_setup_pclk > core_reset_fall_pclk && (!rst_n || cycle < reset_rise_cycle + 128);
    if (apb_address[1:0] != 2'b00) begin
      expect_error("unaligned access");
      return;
    end
    if (in_sweep && apb_address != ADDR_STATUS && !apb_pslverr)
      fail($sformatf("APB access to %h answered OKAY during a core reset or its sweep", apb_address));
    if (apb_address == ADDR_STATUS) begin
      if (apb_is_write) begin
        expect_error("write to STATUS");
      end else begin
        if (apb_pslverr)
          fail("APB STATUS read answered PSLVERR");
        if (apb_prdata[31:1] !== 0 || $isunknown(apb_prdata[0]))
          fail($sformatf("APB STATUS read %h", apb_prdata));
        if (in_sweep && apb_setup_pclk >= core_reset_fall_pclk + 3 && apb_prdata[0] !== 1'b0)
          fail("APB STATUS reads core_ready during a core reset or its sweep");
        // The APB side sees core_ready fall through its synchronizer, so a read set up within
        // four pclk cycles of a core reset may still show the old value.
        if (apb_prdata[0] === 1'b1 && rst_n && !met_core_reset && apb_setup_pclk > core_reset_fall_pclk + 4)
          core_known_ready = 1'b1;
      end
    end else if (apb_address == ADDR_CONFIG) begin
      if (apb_is_write)
        expect_error("write to CONFIG");
      else begin
        expect_okay("CONFIG read");
        if (!apb_pslverr && apb_prdata !== 32'(BANKS))
          fail($sformatf("APB CONFIG read %h, expected %h", apb_prdata, BANKS));
      end
    end else if (apb_address == ADDR_STRAY_R || apb_address == ADDR_STRAY_B) begin
      if (apb_is_write)
        expect_error("write to a stray counter");
      else begin
        expect_okay("stray counter read");
        if (!apb_pslverr && apb_prdata[31:16] !== 16'd0)
          fail($sformatf("APB stray counter read %h, upper bits set", apb_prdata));
      end
    end else if (apb_address[11:8] == 4'h1) begin
      if (apb_is_write) begin
        if (!apb_limit_change) begin
          expect_error("LIMIT write with a zero field");
        end else begin
          expect_okay("LIMIT write");
          close_limit_changes(master);
          if (!apb_pslverr) begin
            if (met_core_reset) begin
              limit_read_alt[master] = LIMIT_RESET_FIELD;
              limit_write_alt[master] = LIMIT_RESET_FIELD;
              limit_unsure[master] = 1'b1;
            end else
              limit_unsure[master] = 1'b0;
            limit_read[master] = int'(apb_write_data[9:0]);
            limit_write[master] = int'(apb_write_data[25:16]);
          end
        end
      end else begin
        expect_okay("LIMIT read");
        // A read answered just as a core reset falls may carry the value from before it
        if (!apb_pslverr && !(met_core_reset && apb_prdata[9:0] == 10'(apb_before_read)
                              && apb_prdata[25:16] == 10'(apb_before_write)))
          check_limit_read(master);
      end
    end else if (apb_address[11:8] == 4'h2) begin
      if (apb_is_write)
        expect_error("write to OCCUPANCY");
      else begin
        expect_okay("OCCUPANCY read");
        if (!apb_pslverr && (apb_prdata[31:27] !== 0 || apb_prdata[15:11] !== 0))
          fail($sformatf("APB OCCUPANCY read %h, reserved bits set", apb_prdata));
      end
    end else begin
      expect_error("access to an unmapped address");
    end
  endfunction

  function automatic void check_limit_read(int master);
    int read_value;
    int write_value;
    bit pending;
    read_value = int'(apb_prdata[9:0]);
    write_value = int'(apb_prdata[25:16]);
    if (apb_prdata[31:26] !== 0 || apb_prdata[15:10] !== 0)
      fail($sformatf("APB LIMIT[%0d] read %h, reserved bits set", master, apb_prdata));
    pending = 1'b0;
    for (int i = 0; i < limit_changes[master].size(); i++)
      if (!limit_changes[master][i].done)
        pending = 1'b1;
    if (read_value == limit_read[master] && write_value == limit_write[master]) begin
      limit_unsure[master] = 1'b0;
    end else if (limit_unsure[master] && read_value == limit_read_alt[master]
                 && write_value == limit_write_alt[master]) begin
      limit_read[master] = read_value;
      limit_write[master] = write_value;
      limit_unsure[master] = 1'b0;
    end else if (!pending) begin
      fail($sformatf("APB LIMIT[%0d] read %h, expected %h", master, apb_prdata,
                     limit_word(limit_read[master], limit_write[master])));
    end
    if (!pending)
      close_limit_changes(master);
  endfunction

endmodule
