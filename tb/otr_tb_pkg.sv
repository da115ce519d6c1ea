`timescale 1ns / 1ps

package otr_tb_pkg;

  // DESIGN CONSTANTS
  localparam int BANKS = 8;
  localparam int MASTERS = 64;
  localparam int TAGS = 64;
  localparam int IDS = 2048;
  localparam logic [31:0] LIMIT_RESET = 32'h0200_0200;
  localparam int LIMIT_RESET_FIELD = 64 * BANKS;

  // Reset lengths at their minimum (core in clk cycles, APB in pclk cycles)
  int core_reset_cycles = 8;
  int apb_reset_cycles = 4;

  // APB register map
  localparam logic [11:0] ADDR_STATUS = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_STRAY_R = 12'h008;
  localparam logic [11:0] ADDR_STRAY_B = 12'h00C;
  localparam logic [11:0] ADDR_LIMIT = 12'h100;
  localparam logic [11:0] ADDR_OCCUPANCY = 12'h200;

  localparam logic [1:0] BURST_FIXED = 2'd0;
  localparam logic [1:0] BURST_INCR = 2'd1;
  localparam logic [1:0] BURST_WRAP = 2'd2;

  typedef struct packed {
    logic [10:0] id;
    logic [39:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic        lock;
    logic [3:0]  cache;
    logic [2:0]  prot;
    logic [3:0]  qos;
  } request_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  strb;
    logic         last;
  } write_beat_t;

  // CLOCK COUNTS
  longint cycle = 0;
  longint pclk_cycle = 0;

  // ERROR REPORTING
  int error_count = 0;
  int error_limit = 12;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0t ns (cycle %0d): %s", $realtime, cycle, message);
    $error("%s", message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: stopping after %0d errors", error_count);
      $finish;
    end
  endfunction

  // RANDOM NUMBERS
  // A local generator keeps a seed reproducible across simulators.
  logic [31:0] random_state = 32'h2545_f491;

  function automatic void seed_random(int unsigned seed);
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0)
      random_state = 32'h1;
    repeat (8)
      void'(random32());
  endfunction

  function automatic logic [31:0] random32();
    logic [31:0] x;
    x = random_state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state = x;
    return x;
  endfunction

  function automatic int random_below(int n);
    if (n <= 1)
      return 0;
    return int'(random32() % n);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32 * i +: 32] = random32();
    return value;
  endfunction

  // ID HASH
  function automatic logic [2:0] bank_of(logic [10:0] id);
    logic [2:0] hash;
    hash = id[2:0] ^ id[5:3] ^ id[8:6];
    return 3'(int'(hash) % BANKS);
  endfunction

  function automatic logic [5:0] master_of(logic [10:0] id);
    return id[10:5];
  endfunction

  // Any ID of master m that lands in bank b (ID[4:3] chosen by the caller)
  function automatic logic [10:0] id_for(int master, int bank, int low);
    logic [10:0] id;
    id[10:5] = master[5:0];
    id[4:3] = low[1:0];
    id[2:0] = 3'(bank) ^ id[5:3] ^ id[8:6];
    return id;
  endfunction

  // READ SPLIT
  function automatic int piece_count(request_t request);
    int beats;
    beats = int'(request.len) + 1;
    if (beats <= 2)
      return 1;
    if (request.burst == BURST_WRAP)
      return beats;
    return (beats + 1) / 2;
  endfunction

  function automatic request_t piece_of(request_t request, int k);
    request_t piece;
    int beats;
    logic [39:0] step;
    logic [39:0] aligned;
    logic [39:0] wrap_bytes;
    logic [39:0] base;
    piece = request;
    piece.lock = 1'b0;
    beats = int'(request.len) + 1;
    step = 40'd1 << request.size;
    aligned = request.addr & ~(step - 40'd1);
    if (beats <= 2)
      return piece;
    case (request.burst)
      BURST_INCR: begin
        piece.addr = (k == 0) ? request.addr : aligned + 40'(2 * k) * step;
        piece.len = (beats - 2 * k >= 2) ? 8'd1 : 8'd0;
      end
      BURST_FIXED: begin
        piece.addr = request.addr;
        piece.len = (beats - 2 * k >= 2) ? 8'd1 : 8'd0;
      end
      default: begin
        wrap_bytes = 40'(beats) * step;
        base = request.addr & ~(wrap_bytes - 40'd1);
        piece.addr = base + ((aligned - base + 40'(k) * step) % wrap_bytes);
        piece.len = 8'd0;
        piece.burst = BURST_INCR;
      end
    endcase
    return piece;
  endfunction

  // REQUEST BUILDERS
  function automatic request_t make_request(logic [10:0] id, logic [7:0] len, logic [2:0] size,
                                            logic [1:0] burst);
    request_t request;
    int beats;
    int bytes;
    logic [39:0] page;
    logic [39:0] offset;
    beats = int'(len) + 1;
    bytes = beats << size;
    request.id = id;
    request.len = len;
    request.size = size;
    request.burst = burst;
    request.lock = 1'b0;
    request.cache = 4'(random32());
    request.prot = 3'(random32());
    request.qos = 4'(random32());
    page = {28'(random32()), 12'h000};
    if (burst == BURST_WRAP) begin
      offset = 40'(random_below(4096 / bytes)) * 40'(bytes);
      offset += 40'(random_below(beats)) << size;
    end else if (burst == BURST_FIXED) begin
      offset = 40'(random_below(4096 >> size)) << size;
    end else begin
      offset = 40'(random_below(4096 - bytes + 1));
      if (chance(70))
        offset = offset & ~((40'd1 << size) - 40'd1);
    end
    request.addr = page | offset;
    return request;
  endfunction

  // Legal random request of moderate length
  function automatic request_t random_request(logic [10:0] id, int long_percent);
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
    int pick;
    size = chance(80) ? 3'd5 : 3'(random_below(6));
    pick = random_below(100);
    if (pick < 10)
      burst = BURST_FIXED;
    else if (pick < 20)
      burst = BURST_WRAP;
    else
      burst = BURST_INCR;
    if (chance(long_percent)) begin
      case (burst)
        BURST_WRAP: len = 8'((2 << random_below(4)) - 1);
        BURST_FIXED: len = 8'(random_range(2, 15));
        default: len = 8'(random_range(2, 15));
      endcase
    end else begin
      len = 8'(random_below(2));
      if (burst == BURST_WRAP)
        len = 8'd1;
    end
    return make_request(id, len, size, burst);
  endfunction

  // UPSTREAM MASTER MAILBOX AND KNOBS
  request_t upstream_ar_queue[$];
  request_t upstream_aw_queue[$];
  write_beat_t upstream_w_queue[$];
  int ar_valid_percent = 100;
  int aw_valid_percent = 100;
  int w_valid_percent = 100;
  int r_ready_percent = 100;
  int b_ready_percent = 100;
  bit junk_in_reset = 1'b0;

  function automatic void push_read(request_t request);
    upstream_ar_queue.push_back(request);
  endfunction

  function automatic void push_write(request_t request);
    write_beat_t beat;
    int beats;
    beats = int'(request.len) + 1;
    upstream_aw_queue.push_back(request);
    for (int i = 0; i < beats; i++) begin
      beat.data = random_data();
      beat.strb = chance(70) ? 32'hffff_ffff : random32();
      beat.last = (i == beats - 1);
      upstream_w_queue.push_back(beat);
    end
  endfunction

  // MEMORY MODEL KNOBS
  int mem_ar_ready_percent = 100;
  int mem_aw_ready_percent = 100;
  int mem_w_ready_percent = 100;
  int mem_delay_min = 2;
  int mem_delay_max = 30;
  int mem_spacing_min = 0;
  int mem_spacing_max = 0;
  int mem_error_percent = 50;           // SLVERR or DECERR per beat and per B
  bit mem_in_order = 1'b0;
  bit mem_newest_first = 1'b0;
  bit mem_swap_pairs = 1'b0;            // pairs of consecutive reads, and of writes, answered later one first
  int mem_swap_gap = 2;                 // idle cycles between the later one's last response and the earlier one's
  int mem_withheld_tag = -1;            // tag number held back in every bank, -1 for none
  bit mem_hold_reads = 1'b0;
  bit mem_hold_writes = 1'b0;
  int mem_read_release = 0;
  int mem_write_release = 0;
  bit mem_exokay_on_lock = 1'b1;
  bit mem_junk_in_reset = 1'b0;
  logic [8:0] stray_r_queue[$];
  logic [8:0] stray_b_queue[$];
  int mem_release_stray_cycles = 0;     // stray R and B offered every other cycle for this long after rst_n rises
  bit mem_release_strays_busy = 1'b0;
  int release_stray_r_taken = 0;
  int release_stray_b_taken = 0;
  int mem_open_reads = 0;
  int mem_open_writes = 0;

  // PREDICTOR STATE VISIBLE TO TESTS
  int open_reads = 0;
  int open_writes = 0;
  int read_seen[MASTERS];
  int read_done[MASTERS];
  int write_seen[MASTERS];
  int write_done[MASTERS];
  longint count_ar = 0;
  longint count_aw = 0;
  longint count_w = 0;
  longint count_r = 0;
  longint count_b = 0;
  longint count_m_r = 0;
  longint count_m_b = 0;
  int stray_r_sent = 0;
  int stray_b_sent = 0;
  bit core_known_ready = 1'b0;
  longint core_reset_fall_pclk = 0;
  longint last_activity = 0;
  int max_release_wait = 0;
  int max_r_turn_wait = 0;
  int max_b_turn_wait = 0;
  int turn_wait_limit = 0;               // fail above this, 0 for no limit
  int max_read_tags_open = 0;
  int max_write_tags_open = 0;
  bit check_lock_okay = 1'b0;
  int read_tag_uses[BANKS * TAGS];       // tags issued at m_axi since the start, by bank and tag
  int write_tag_uses[BANKS * TAGS];

  // Latency records, per bank
  bit latency_enable = 1'b0;
  int request_latency_max[BANKS];
  int release_latency_max[BANKS];
  int request_latency_seen[BANKS];
  int release_latency_seen[BANKS];

  // Limits as the predictor knows them
  int limit_read[MASTERS];
  int limit_write[MASTERS];
  int limit_read_alt[MASTERS];
  int limit_write_alt[MASTERS];
  bit limit_unsure[MASTERS];

  function automatic void reset_limits();
    for (int m = 0; m < MASTERS; m++) begin
      limit_read[m] = LIMIT_RESET_FIELD;
      limit_write[m] = LIMIT_RESET_FIELD;
      limit_read_alt[m] = LIMIT_RESET_FIELD;
      limit_write_alt[m] = LIMIT_RESET_FIELD;
      limit_unsure[m] = 1'b0;
    end
  endfunction

  function automatic logic [31:0] limit_word(int read_limit, int write_limit);
    return {6'd0, 10'(write_limit), 6'd0, 10'(read_limit)};
  endfunction

endpackage
