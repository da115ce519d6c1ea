`timescale 1ns / 1ps

package otr_bank_tb_pkg;

  // BANK CONSTANTS
  localparam int TAGS = 64;
  localparam int BUFFER_ENTRIES = 4;
  localparam int SLOTS = 256;
  localparam int READ = 0;
  localparam int WRITE = 1;
  localparam int SWEEP_CYCLES = 128;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // A request as the top's request tap presents it
  typedef struct packed {
    logic [10:0] id;
    logic        len;           // 0 for one beat, 1 for two
    logic        final_piece;
    logic [15:0] spacing;       // cycles after the previous request of its kind, at least 1
  } request_t;

  // A return as the top's return tap presents it
  typedef struct packed {
    logic [5:0]  tag;
    logic        stray;         // sent as given, outside the controller's bookkeeping
    logic [15:0] spacing;       // cycles after the previous scripted return of its kind
  } scripted_return_t;

  typedef struct packed {
    longint     due;
    logic [5:0] tag;
    longint     requested;
  } timed_tag_t;

  // CYCLE COUNT
  longint cycle = 0;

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
  // A local generator keeps each seed's stimulus the same in RTL and netlist runs.
  logic [31:0] random_state = 32'h6a09_e667;

  function automatic logic [31:0] random32();
    logic [31:0] x;
    x = random_state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state = x;
    return x;
  endfunction

  function automatic void seed_random(int unsigned seed);
    random_state = 32'h6a09_e667 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0)
      random_state = 32'h1;
    repeat (8)
      void'(random32());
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

  // Shuffled with the bench's own generator, so a seed gives the same order in every simulation
  typedef int int_queue_t[$];

  function automatic int_queue_t shuffled(int_queue_t list);
    int_queue_t result;
    int other;
    int value;
    result = list;
    for (int i = result.size() - 1; i > 0; i--) begin
      other = random_below(i + 1);
      value = result[i];
      result[i] = result[other];
      result[other] = value;
    end
    return result;
  endfunction

  function automatic logic [7:0] slot_of(logic [10:0] id);
    return id[10:3];
  endfunction

endpackage
