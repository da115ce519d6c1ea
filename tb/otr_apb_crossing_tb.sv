`timescale 1ns / 1ps

module otr_apb_crossing_tb;

  localparam int BANKS = 8;
  localparam int SWEEP_CYCLES = 128;
  localparam int QUOTA_CYCLES = 4;                   // as the quota's four states
  localparam logic [26:0] QUOTA_DATA = 27'h0200_0200;
  localparam real CLK_PERIOD_NS = 0.909;
  localparam real RESET_DELAY_NS = 3.5;
  localparam int CORE_RESET_CYCLES = 8;
  localparam longint AFTER_CAPTURE_PS = 100;
  localparam int TRANSFER_LIMIT = 400;

  localparam logic [11:0] ADDR_STATUS = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_STRAY_R = 12'h008;
  localparam logic [11:0] ADDR_LIMIT = 12'h100;
  localparam logic [11:0] ADDR_OCCUPANCY = 12'h200;

  // CLOCKS
  logic clk;
  logic pclk;
  bit   pclk_on;
  bit   pclk_stopped;
  real  pclk_period_ns;
  real  pclk_phase_ns;

  // Two half periods of 455 and 454 ps keep the period at exactly 909 ps.
  initial begin
    clk = 1'b0;
    forever begin
      #0.455 clk = 1'b1;
      #0.454 clk = 1'b0;
    end
  end

  // pclk restarts with its first rising edge a set phase after a clk rising edge
  initial begin
    pclk = 1'b0;
    pclk_stopped = 1'b1;
    forever begin
      wait (pclk_on);
      @(posedge clk);
      pclk_stopped = 1'b0;
      #(pclk_phase_ns);
      while (pclk_on) begin
        pclk = 1'b1;
        #(pclk_period_ns / 2.0);
        pclk = 1'b0;
        #(pclk_period_ns / 2.0);
      end
      pclk_stopped = 1'b1;
    end
  end

  // RESETS AS IN THE TOP
  logic rst_n;
  logic presetn;
  logic core_rst_n;
  logic apb_rst_n;
  logic north_rst_n;

  otr_reset_sync u_reset_sync_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  otr_reset_sync u_reset_sync_apb (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_mode (1'b0),
    .rst_n_out (apb_rst_n)
  );

  always_ff @(posedge clk) begin
    north_rst_n <= core_rst_n;
  end

  // CORE READY
  // The banks' 128-row sweep is the longer one, so it alone sets core_ready.
  logic [7:0] sweep_count;
  logic       core_ready;

  always_ff @(posedge clk) begin
    if (!north_rst_n) begin
      sweep_count <= '0;
      core_ready <= 1'b0;
    end else begin
      if (sweep_count != 8'(SWEEP_CYCLES))
        sweep_count <= sweep_count + 8'd1;
      core_ready <= (sweep_count == 8'(SWEEP_CYCLES));
    end
  end

  // QUOTA MODEL
  logic        quota_op_valid;
  logic        quota_op_limit;
  logic [5:0]  quota_op_master;
  logic        quota_op_write;
  logic [9:0]  quota_op_read_limit;
  logic [9:0]  quota_op_write_limit;
  logic        quota_op_done;
  logic [26:0] quota_op_rdata;
  logic        quota_op_error;
  int          quota_wait;

  always_ff @(posedge clk) begin
    if (!north_rst_n) begin
      quota_wait <= 0;
      quota_op_done <= 1'b0;
    end else begin
      quota_op_done <= 1'b0;
      if (quota_op_valid) begin
        quota_wait <= QUOTA_CYCLES;
      end else if (quota_wait > 1) begin
        quota_wait <= quota_wait - 1;
      end else if (quota_wait == 1) begin
        quota_wait <= 0;
        quota_op_done <= 1'b1;
      end
    end
  end

  assign quota_op_rdata = QUOTA_DATA;
  assign quota_op_error = 1'b0;

  // DESIGN UNDER TEST
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  otr_apb_block #(
    .BANKS         (BANKS),
    .STRAY_SOURCES (BANKS + 1)
  ) u_apb_block (
    .pclk                 (pclk),
    .presetn              (apb_rst_n),
    .clk                  (clk),
    .rst_n                (north_rst_n),
    .scan_en              (1'b0),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .core_ready           (core_ready),
    .stray_r_events       ('0),
    .stray_b_events       ('0),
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

  // RESULT LOADS AND CAPTURE EDGES
  // Times are kept in whole picoseconds so that the window bounds compare exactly.
  longint change_times[$];
  longint capture_times[$];
  string  capture_stages[$];
  string  stage;
  bit     read_done;
  int     error_count;

  // The time goes through a real variable, because Verilator gives 0 for $realtime * 1000.0.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  always @(u_apb_block.result_data or u_apb_block.result_error) begin
    change_times.push_back(now_ps());
  end

  // The APB side takes the result registers at this edge.
  always @(posedge pclk) begin
    if (u_apb_block.presetn && u_apb_block.apb_busy && u_apb_block.acknowledge_seen
        && u_apb_block.core_ready_seen) begin
      capture_times.push_back(now_ps());
      capture_stages.push_back(stage);
    end
  end

  function automatic void fail(string message);
    error_count++;
    $error("%s", message);
  endfunction

  // APB MASTER
  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // Called just after a pclk edge, so the setup phase is at the next edge.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error);
    int waited;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (!apb_pready && waited < TRANSFER_LIMIT);
    if (!apb_pready)
      fail($sformatf("transfer to %h not answered in %0d pclk cycles", address, TRANSFER_LIMIT));
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] read_data;
    bit          error;
    access(1'b0, address, '0, read_data, error);
    if (error || read_data !== expected)
      fail($sformatf("read of %h gave %h with PSLVERR %0d, expected %h with OKAY", address, read_data, error,
                     expected));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input bit expected_error);
    logic [31:0] read_data;
    bit          error;
    access(1'b1, address, data, read_data, error);
    if (error != expected_error)
      fail($sformatf("write of %h to %h gave PSLVERR %0d", data, address, error));
  endtask

  task automatic wait_core_ready();
    logic [31:0] read_data;
    bit          error;
    int          reads;
    reads = 0;
    do begin
      access(1'b0, ADDR_STATUS, '0, read_data, error);
      reads++;
    end while (!read_data[0] && reads < 100);
    if (!read_data[0])
      fail("STATUS never showed core_ready");
  endtask

  // RUN OF ONE PHASE
  real    periods[3] = '{8.0, 5.0, 40.0};
  int     phase_steps[3] = '{10, 20, 20};
  int     runs[3];
  int     failed_runs[3];
  string  failed_phases[3];
  longint earliest_ps[3];
  longint latest_ps[3];
  bit     window_hit[3];

  task automatic run_phase(int period_index, int phase_ps);
    real         period_ns;
    logic [31:0] read_data;
    bit          error;
    longint      reset_ps;
    longint      recovery_ps;
    longint      capture_ps;
    longint      load_ps;
    longint      difference;
    string       direction;
    int          errors_before;
    string       answer;
    string       outcome;

    // both resets, then pclk restarted at the new phase
    period_ns = periods[period_index];
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    pclk_on = 1'b0;
    wait (pclk_stopped);
    pclk_period_ns = period_ns;
    pclk_phase_ns = phase_ps / 1000.0;
    pclk_on = 1'b1;
    repeat (6) @(posedge pclk);
    change_times.delete();
    capture_times.delete();
    capture_stages.delete();
    errors_before = error_count;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    @(posedge pclk);
    stage = "sweep";
    wait_core_ready();

    // reads and writes without reset, each changing the result registers
    stage = "normal";
    expect_read(ADDR_CONFIG, 32'(BANKS));
    expect_read(ADDR_LIMIT, 32'(QUOTA_DATA));
    expect_read(ADDR_STRAY_R, '0);
    expect_write(ADDR_LIMIT + 12'h004, 32'h0010_0020, 1'b0);
    expect_read(ADDR_CONFIG, 32'(BANKS));
    expect_read(ADDR_OCCUPANCY + 12'h014, 32'(QUOTA_DATA));
    expect_write(ADDR_LIMIT + 12'h008, 32'h0010_0000, 1'b1);
    expect_read(ADDR_STRAY_R, '0);
    expect_write(ADDR_LIMIT + 12'h0fc, 32'h03ff_03ff, 1'b0);
    expect_read(ADDR_CONFIG, 32'(BANKS));

    // core reset 3.5 ns after the APB side first takes the acknowledge of a LIMIT[0] read
    stage = "reset";
    reset_ps = 0;
    read_done = 1'b0;
    fork
      begin
        @(posedge u_apb_block.u_sync_acknowledge.stage or posedge read_done);
        if (!read_done) begin
          #(RESET_DELAY_NS);
          reset_ps = now_ps();
          rst_n = 1'b0;
          #(CORE_RESET_CYCLES * CLK_PERIOD_NS);
          rst_n = 1'b1;
        end
      end
      begin
        access(1'b0, ADDR_LIMIT, '0, read_data, error);
        read_done = 1'b1;
      end
    join
    if (reset_ps == 0)
      fail("the acknowledge of the LIMIT[0] read never reached the APB side, so no core reset was applied");
    answer = error ? "PSLVERR" : "OKAY";
    if (!error && read_data !== 32'(QUOTA_DATA))
      fail($sformatf("read of LIMIT[0] across the core reset gave %h with OKAY", read_data));
    @(posedge pclk);

    // recovery
    stage = "after reset";
    wait_core_ready();
    recovery_ps = now_ps();
    expect_read(ADDR_LIMIT, 32'(QUOTA_DATA));
    expect_read(ADDR_CONFIG, 32'(BANKS));
    expect_write(ADDR_LIMIT, 32'h0001_0001, 1'b0);
    repeat (4) @(posedge pclk);

    // window check
    foreach (capture_times[c]) begin
      foreach (change_times[r]) begin
        difference = change_times[r] - capture_times[c];
        if (difference > -longint'(period_ns * 1000.0) && difference <= AFTER_CAPTURE_PS) begin
          direction = (difference < 0) ? "before" : "after";
          fail($sformatf("pclk %.1f ns phase %0d ps: result registers changed %0d ps %s the capture edge at %.3f ns %s",
                         period_ns, phase_ps, difference < 0 ? -difference : difference, direction,
                         capture_times[c] / 1000.0, $sformatf("(%s transfer)", capture_stages[c])));
          if (!window_hit[period_index] || earliest_ps[period_index] > difference)
            earliest_ps[period_index] = difference;
          if (!window_hit[period_index] || latest_ps[period_index] < difference)
            latest_ps[period_index] = difference;
          window_hit[period_index] = 1'b1;
        end
      end
    end

    // line per phase
    runs[period_index]++;
    outcome = "pass";
    if (error_count != errors_before) begin
      outcome = "FAIL";
      failed_runs[period_index]++;
      failed_phases[period_index] = {failed_phases[period_index], $sformatf(" %0d", phase_ps)};
    end
    capture_ps = -1;
    foreach (capture_times[c])
      if (capture_stages[c] == "reset")
        capture_ps = capture_times[c];
    load_ps = -1;
    foreach (change_times[r])
      if (load_ps < 0 && reset_ps != 0 && change_times[r] > reset_ps && change_times[r] < recovery_ps)
        load_ps = change_times[r];
    if (load_ps >= 0 && capture_ps >= 0)
      $display("RUN pclk %.1f ns phase %0d ps: reset read %s, load %0d ps from its capture edge, %s",
               period_ns, phase_ps, answer, load_ps - capture_ps, outcome);
    else
      $display("RUN pclk %.1f ns phase %0d ps: reset read %s, no load from it after the reset, %s",
               period_ns, phase_ps, answer, outcome);
  endtask

  // RUNS
  // +period_ns and +phase_ps narrow the sweep to one pclk period or one phase.
  real only_period;
  int  only_phase;
  int  total_runs;
  int  total_failed;

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    stage = "start";
    error_count = 0;
    if (!$value$plusargs("period_ns=%f", only_period))
      only_period = 0.0;
    if (!$value$plusargs("phase_ps=%d", only_phase))
      only_phase = -1;

    foreach (periods[p]) begin
      runs[p] = 0;
      failed_runs[p] = 0;
      failed_phases[p] = "";
      window_hit[p] = 1'b0;
      if (only_period == 0.0 || only_period == periods[p]) begin
        if (only_phase >= 0) begin
          run_phase(p, only_phase);
        end else begin
          for (int phase = 5; phase < 909; phase += phase_steps[p])
            run_phase(p, phase);
        end
      end
    end

    // summary
    total_runs = 0;
    total_failed = 0;
    foreach (periods[p]) begin
      total_runs += runs[p];
      total_failed += failed_runs[p];
      if (failed_runs[p] > 0)
        $display("SUMMARY pclk %.1f ns: %0d of %0d phases failed (ps)%s", periods[p], failed_runs[p], runs[p],
                 failed_phases[p]);
      else if (runs[p] > 0)
        $display("SUMMARY pclk %.1f ns: %0d phases passed", periods[p], runs[p]);
      if (window_hit[p])
        $display("SUMMARY pclk %.1f ns: result changes in the window from %0d to %0d ps after a capture edge",
                 periods[p], earliest_ps[p], latest_ps[p]);
    end
    if (total_runs == 0)
      fail("no run matched the plusargs");
    if (error_count == 0)
      $display("BENCH PASS: %0d runs", total_runs);
    else
      $display("BENCH FAIL: %0d of %0d runs failed, %0d errors", total_failed, total_runs, error_count);
    $finish;
  end

endmodule
