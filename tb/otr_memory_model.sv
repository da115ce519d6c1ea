`timescale 1ns / 1ps

module otr_memory_model
  import otr_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         m_axi_awvalid,
  output logic         m_axi_awready,
  input  logic [8:0]   m_axi_awid,
  input  logic [7:0]   m_axi_awlen,
  input  logic         m_axi_awlock,
  input  logic         m_axi_wvalid,
  output logic         m_axi_wready,
  input  logic         m_axi_wlast,
  output logic         m_axi_bvalid,
  input  logic         m_axi_bready,
  output logic [8:0]   m_axi_bid,
  output logic [1:0]   m_axi_bresp,
  input  logic         m_axi_arvalid,
  output logic         m_axi_arready,
  input  logic [8:0]   m_axi_arid,
  input  logic [7:0]   m_axi_arlen,
  input  logic         m_axi_arlock,
  output logic         m_axi_rvalid,
  input  logic         m_axi_rready,
  output logic [8:0]   m_axi_rid,
  output logic [255:0] m_axi_rdata,
  output logic [1:0]   m_axi_rresp,
  output logic         m_axi_rlast
);

  typedef struct {
    logic [8:0] id;
    int         beats;
    int         sent;
    longint     ready_at;
    bit         lock;
    bit         started;
    bit         behind;                 // earlier read of a swapped pair, waits for its partner
  } read_job_t;

  typedef struct {
    logic [8:0] id;
    int         beats;
    bit         lock;
  } write_job_t;

  typedef struct {
    logic [8:0] id;
    longint     ready_at;
    bit         lock;
    bit         behind;
  } response_job_t;

  read_job_t     reads[$];
  write_job_t    writes[$];
  int            w_bursts[$];
  int            w_burst_beats;
  response_job_t responses[$];
  int            r_current;
  bit            r_current_stray;
  bit            b_current_stray;
  longint        now;
  bit            junk_shown;
  int            release_edge;          // edges since rst_n rose while release strays are offered, -1 when idle
  bit            swap_read_open;        // the next read completes a pair
  logic [8:0]    swap_read_id;
  bit            swap_write_open;
  logic [8:0]    swap_write_id;

  initial begin
    m_axi_arready = 1'b0;
    m_axi_awready = 1'b0;
    m_axi_wready = 1'b0;
    m_axi_rvalid = 1'b0;
    m_axi_bvalid = 1'b0;
    m_axi_rid = '0;
    m_axi_rdata = '0;
    m_axi_rresp = '0;
    m_axi_rlast = 1'b0;
    m_axi_bid = '0;
    m_axi_bresp = '0;
    now = 0;
    junk_shown = 1'b0;
    release_edge = -1;
    clear();
  end

  function automatic void clear();
    reads.delete();
    writes.delete();
    w_bursts.delete();
    responses.delete();
    w_burst_beats = 0;
    r_current = -1;
    r_current_stray = 1'b0;
    b_current_stray = 1'b0;
    swap_read_open = 1'b0;
    swap_write_open = 1'b0;
    mem_open_reads = 0;
    mem_open_writes = 0;
  endfunction

  // The controller's AXI interface shares the core reset.
  always @(negedge rst_n) begin
    clear();
    stray_r_queue.delete();
    stray_b_queue.delete();
  end

  function automatic longint response_time();
    return now + longint'(random_range(mem_delay_min, mem_delay_max));
  endfunction

  function automatic logic [1:0] response_code(bit lock);
    if (lock && mem_exokay_on_lock)
      return 2'b01;
    if (chance(mem_error_percent))
      return chance(50) ? 2'b10 : 2'b11;
    return 2'b00;
  endfunction

  // Stray responses carry any code, since they must be dropped whatever they say
  function automatic logic [1:0] stray_code();
    return 2'(random_below(4));
  endfunction

  // With swapped pairs an in-order controller answers strictly in queue order.
  function automatic int pick_read();
    int candidates[$];
    foreach (reads[i]) begin
      if (reads[i].ready_at <= now && !reads[i].behind
          && (reads[i].started || int'(reads[i].id[5:0]) != mem_withheld_tag)) begin
        if (reads[i].started || !mem_hold_reads || mem_read_release > 0)
          candidates.push_back(i);
        if (mem_in_order)
          break;
      end else if (mem_in_order && mem_swap_pairs) begin
        break;
      end
    end
    if (candidates.size() == 0)
      return -1;
    if (mem_newest_first)
      return candidates[candidates.size() - 1];
    return candidates[random_below(candidates.size())];
  endfunction

  function automatic int pick_response();
    int candidates[$];
    foreach (responses[i]) begin
      if (responses[i].ready_at <= now && !responses[i].behind && (!mem_hold_writes || mem_write_release > 0)
          && int'(responses[i].id[5:0]) != mem_withheld_tag) begin
        candidates.push_back(i);
        if (mem_in_order)
          break;
      end else if (mem_in_order && mem_swap_pairs) begin
        break;
      end
    end
    if (candidates.size() == 0)
      return -1;
    if (mem_newest_first)
      return candidates[candidates.size() - 1];
    return candidates[random_below(candidates.size())];
  endfunction

  always @(posedge clk) begin
    read_job_t     read_job;
    write_job_t    write_job;
    response_job_t response;
    int            pick;
    int            burst;
    bit            r_waiting;
    bit            b_waiting;
    bit            offer;
    now++;
    if (!rst_n) begin
      m_axi_arready <= mem_junk_in_reset ? chance(50) : 1'b0;
      m_axi_awready <= mem_junk_in_reset ? chance(50) : 1'b0;
      m_axi_wready <= mem_junk_in_reset ? chance(50) : 1'b0;
      m_axi_rvalid <= mem_junk_in_reset ? chance(60) : 1'b0;
      m_axi_rid <= 9'(random32());
      m_axi_rdata <= random_data();
      m_axi_rlast <= 1'b1;
      m_axi_bvalid <= mem_junk_in_reset ? chance(60) : 1'b0;
      m_axi_bid <= 9'(random32());
      r_current = -1;
      r_current_stray = 1'b0;
      b_current_stray = 1'b0;
      junk_shown = 1'b1;
      release_edge = -1;
      if (mem_release_stray_cycles > 0) begin
        release_edge = 0;
        mem_release_strays_busy = 1'b1;
        release_stray_r_taken = 0;
        release_stray_b_taken = 0;
      end
    end else if (release_edge >= 0) begin
      // STRAYS FROM THE RELEASE
      // A new R and B start on every other edge from the first one with rst_n high. The core's
      // readies rise a few cycles later, so an offer is held until it is taken.
      r_waiting = m_axi_rvalid && !m_axi_rready;
      b_waiting = m_axi_bvalid && !m_axi_bready;
      if (m_axi_rvalid && m_axi_rready)
        release_stray_r_taken++;
      if (m_axi_bvalid && m_axi_bready)
        release_stray_b_taken++;
      offer = release_edge % 2 == 0 && release_edge < mem_release_stray_cycles;
      if (!r_waiting) begin
        m_axi_rvalid <= offer;
        m_axi_rid <= 9'(random32());
        m_axi_rdata <= random_data();
        m_axi_rresp <= stray_code();
        m_axi_rlast <= 1'b1;
      end
      if (!b_waiting) begin
        m_axi_bvalid <= offer;
        m_axi_bid <= 9'(random32());
        m_axi_bresp <= stray_code();
      end
      m_axi_arready <= 1'b0;
      m_axi_awready <= 1'b0;
      m_axi_wready <= 1'b0;
      junk_shown = 1'b0;
      release_edge++;
      if (release_edge >= mem_release_stray_cycles && !r_waiting && !b_waiting && !offer) begin
        release_edge = -1;
        mem_release_strays_busy = 1'b0;
      end
    end else if (junk_shown) begin
      // Junk from the reset leaves at the first edge after it
      m_axi_rvalid <= 1'b0;
      m_axi_bvalid <= 1'b0;
      m_axi_arready <= 1'b0;
      m_axi_awready <= 1'b0;
      m_axi_wready <= 1'b0;
      junk_shown = 1'b0;
    end else begin
      // REQUESTS
      if (m_axi_arvalid && m_axi_arready) begin
        read_job.id = m_axi_arid;
        read_job.beats = int'(m_axi_arlen) + 1;
        read_job.sent = 0;
        read_job.ready_at = response_time();
        read_job.lock = m_axi_arlock;
        read_job.started = 1'b0;
        read_job.behind = 1'b0;

        // Swapped pair: the later read goes ahead of the earlier one unless that one has begun
        if (mem_swap_pairs && swap_read_open && reads.size() > 0 && reads[$].id == swap_read_id
            && !reads[$].started) begin
          reads[$].behind = 1'b1;
          reads.insert(reads.size() - 1, read_job);
        end else begin
          reads.push_back(read_job);
        end
        swap_read_open = mem_swap_pairs && !swap_read_open;
        swap_read_id = read_job.id;
        mem_open_reads++;
      end
      if (m_axi_awvalid && m_axi_awready) begin
        write_job.id = m_axi_awid;
        write_job.beats = int'(m_axi_awlen) + 1;
        write_job.lock = m_axi_awlock;
        writes.push_back(write_job);
        mem_open_writes++;
      end
      if (m_axi_wvalid && m_axi_wready) begin
        w_burst_beats++;
        if (m_axi_wlast) begin
          w_bursts.push_back(w_burst_beats);
          w_burst_beats = 0;
        end
      end
      while (writes.size() > 0 && w_bursts.size() > 0) begin
        write_job = writes.pop_front();
        burst = w_bursts.pop_front();
        if (burst != write_job.beats)
          fail($sformatf("m_axi W burst of %0d beats for AW %h of %0d beats", burst, write_job.id, write_job.beats));
        response.id = write_job.id;
        response.ready_at = response_time();
        response.lock = write_job.lock;
        response.behind = 1'b0;
        if (mem_swap_pairs && swap_write_open && responses.size() > 0 && responses[$].id == swap_write_id) begin
          responses[$].behind = 1'b1;
          responses.insert(responses.size() - 1, response);
        end else begin
          responses.push_back(response);
        end
        swap_write_open = mem_swap_pairs && !swap_write_open;
        swap_write_id = response.id;
      end
      m_axi_arready <= chance(mem_ar_ready_percent);
      m_axi_awready <= chance(mem_aw_ready_percent);
      m_axi_wready <= chance(mem_w_ready_percent);

      // READ DATA
      if (m_axi_rvalid && m_axi_rready) begin
        if (!r_current_stray && r_current >= 0) begin
          reads[r_current].sent++;
          if (reads[r_current].sent == reads[r_current].beats) begin
            reads.delete(r_current);
            mem_open_reads--;
            // The earlier read of a swapped pair sits right behind its partner
            if (r_current < reads.size() && reads[r_current].behind) begin
              reads[r_current].behind = 1'b0;
              reads[r_current].ready_at = now + longint'(mem_swap_gap);
            end
          end else if (mem_spacing_max > 0) begin
            reads[r_current].ready_at = now + longint'(random_range(mem_spacing_min, mem_spacing_max));
          end
        end
        r_current = -1;
        r_current_stray = 1'b0;
      end
      if (!m_axi_rvalid || m_axi_rready) begin
        pick = pick_read();
        if (stray_r_queue.size() > 0) begin
          m_axi_rvalid <= 1'b1;
          m_axi_rid <= stray_r_queue.pop_front();
          m_axi_rdata <= random_data();
          m_axi_rresp <= stray_code();
          m_axi_rlast <= 1'b1;
          r_current_stray = 1'b1;
        end else if (pick >= 0) begin
          if (!reads[pick].started) begin
            reads[pick].started = 1'b1;
            if (mem_hold_reads)
              mem_read_release--;
          end
          m_axi_rvalid <= 1'b1;
          m_axi_rid <= reads[pick].id;
          m_axi_rdata <= random_data();
          m_axi_rresp <= response_code(reads[pick].lock);
          m_axi_rlast <= (reads[pick].sent == reads[pick].beats - 1);
          r_current = pick;
        end else begin
          m_axi_rvalid <= 1'b0;
        end
      end

      // WRITE RESPONSES
      if (m_axi_bvalid && m_axi_bready) begin
        if (!b_current_stray)
          mem_open_writes--;
        b_current_stray = 1'b0;
      end
      if (!m_axi_bvalid || m_axi_bready) begin
        pick = pick_response();
        if (stray_b_queue.size() > 0) begin
          m_axi_bvalid <= 1'b1;
          m_axi_bid <= stray_b_queue.pop_front();
          m_axi_bresp <= stray_code();
          b_current_stray = 1'b1;
        end else if (pick >= 0) begin
          if (mem_hold_writes)
            mem_write_release--;
          m_axi_bvalid <= 1'b1;
          m_axi_bid <= responses[pick].id;
          m_axi_bresp <= response_code(responses[pick].lock);
          responses.delete(pick);
          if (pick < responses.size() && responses[pick].behind) begin
            responses[pick].behind = 1'b0;
            responses[pick].ready_at = now + 1 + longint'(mem_swap_gap);
          end
        end else begin
          m_axi_bvalid <= 1'b0;
        end
      end
    end
  end

endmodule
