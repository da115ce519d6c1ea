// APB slave on pclk with a four-phase handshake into the core clock.
module otr_apb_block #(
  parameter int BANKS = 8,
  parameter int STRAY_SOURCES = 9
) (
  input  logic                     pclk,
  input  logic                     presetn,
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // APB
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [11:0]              apb_paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]              apb_pwdata,     // only the limit fields are written
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,

  // CORE STATUS
  input  logic                     core_ready,
  input  logic [STRAY_SOURCES-1:0] stray_r_events,
  input  logic [STRAY_SOURCES-1:0] stray_b_events,

  // QUOTA OPERATION
  output logic                     quota_op_valid,
  output logic                     quota_op_limit,
  output logic [5:0]               quota_op_master,
  output logic                     quota_op_write,
  output logic [9:0]               quota_op_read_limit,
  output logic [9:0]               quota_op_write_limit,
  input  logic                     quota_op_done,
  input  logic [26:0]              quota_op_rdata,
  input  logic                     quota_op_error
);

  // APB SIDE DECODE
  logic apb_access;
  logic address_status;
  logic address_config;
  logic address_stray_r;
  logic address_stray_b;
  logic address_limit;
  logic address_occupancy;
  logic address_core;
  logic transfer_refused;

  assign apb_access = apb_psel && apb_penable;
  assign address_status = (apb_paddr == 12'h000);
  assign address_config = (apb_paddr == 12'h004);
  assign address_stray_r = (apb_paddr == 12'h008);
  assign address_stray_b = (apb_paddr == 12'h00c);
  assign address_limit = (apb_paddr[11:8] == 4'h1) && (apb_paddr[1:0] == 2'b00);
  assign address_occupancy = (apb_paddr[11:8] == 4'h2) && (apb_paddr[1:0] == 2'b00);
  assign address_core = address_config || address_stray_r || address_stray_b || address_limit || address_occupancy;
  assign transfer_refused = !(address_status || address_core) || (apb_pwrite && !address_limit) || (apb_pwrite && ((apb_pwdata[9:0] == '0) || (apb_pwdata[25:16] == '0)));

  // CROSSINGS
  logic request;                   // pclk, level
  logic acknowledge;               // clk, level
  logic refusal;                   // clk, level
  logic request_seen;
  logic acknowledge_seen;
  logic refusal_seen;
  logic core_ready_seen;

  otr_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  otr_sync u_sync_acknowledge (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  otr_sync u_sync_refusal (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (refusal),
    .q     (refusal_seen)
  );

  otr_sync u_sync_core_ready (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_ready),
    .q     (core_ready_seen)
  );

  // APB SIDE
  logic        apb_busy;
  logic        apb_ready_q;
  logic        apb_error_q;
  logic        hold_load;
  logic        hold_clk;
  logic [11:0] hold_address;       // no reset, read by the core under request
  logic        hold_write;
  logic [9:0]  hold_read_limit;
  logic [9:0]  hold_write_limit;
  logic [26:0] result_data;        // clk side, no reset
  logic [26:0] apb_prdata_q;       // bits above 26 read 0
  logic        result_error;

  assign hold_load = !apb_busy && apb_access && !apb_ready_q && !address_status && !transfer_refused && core_ready_seen && !acknowledge_seen && !refusal_seen;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      apb_busy <= 1'b0;
      request <= 1'b0;
      apb_ready_q <= 1'b0;
      apb_error_q <= 1'b0;
    end else begin
      apb_ready_q <= 1'b0;
      if (!apb_busy) begin
        if (apb_access && !apb_ready_q) begin
          if (address_status) begin
            apb_ready_q <= 1'b1;
            apb_error_q <= apb_pwrite;
          end else if (transfer_refused || !core_ready_seen) begin
            apb_ready_q <= 1'b1;
            apb_error_q <= 1'b1;
          end else if (!acknowledge_seen && !refusal_seen) begin
            apb_busy <= 1'b1;
            request <= 1'b1;
          end
        end
      end else if (acknowledge_seen && core_ready_seen) begin
        apb_busy <= 1'b0;
        request <= 1'b0;
        apb_ready_q <= 1'b1;
        apb_error_q <= result_error;
      end else if (refusal_seen) begin
        apb_busy <= 1'b0;
        request <= 1'b0;
        apb_ready_q <= 1'b1;
        apb_error_q <= 1'b1;
      end
    end
  end

  // Read data is only looked at with PREADY, so it has no reset.
  always_ff @(posedge pclk) begin
    if (!apb_busy && apb_access && !apb_ready_q && address_status) begin
      apb_prdata_q <= {26'd0, core_ready_seen};
    end else if (apb_busy && acknowledge_seen && core_ready_seen) begin
      apb_prdata_q <= result_data;
    end
  end

  otr_clock_gate u_hold_gate (
    .clk       (pclk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_address <= apb_paddr;
    hold_write <= apb_pwrite;
    hold_read_limit <= apb_pwdata[9:0];
    hold_write_limit <= apb_pwdata[25:16];
  end

  assign apb_prdata = {5'd0, apb_prdata_q};
  assign apb_pready = apb_ready_q && presetn;
  assign apb_pslverr = apb_error_q && apb_ready_q && presetn;

  // STRAY COUNTERS
  logic [3:0]  stray_r_sum;
  logic [3:0]  stray_b_sum;
  logic [15:0] stray_r_count;
  logic [15:0] stray_b_count;
  logic [16:0] stray_r_total;
  logic [16:0] stray_b_total;

  assign stray_r_total = {1'b0, stray_r_count} + 17'(stray_r_sum);
  assign stray_b_total = {1'b0, stray_b_count} + 17'(stray_b_sum);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stray_r_sum <= '0;
      stray_b_sum <= '0;
      stray_r_count <= '0;
      stray_b_count <= '0;
    end else begin
      stray_r_sum <= 4'($countones(stray_r_events));
      stray_b_sum <= 4'($countones(stray_b_events));
      stray_r_count <= stray_r_total[16] ? 16'hffff : stray_r_total[15:0];
      stray_b_count <= stray_b_total[16] ? 16'hffff : stray_b_total[15:0];
    end
  end

  // CORE SIDE
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_WAIT,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic        result_load;
  logic        result_clk;
  logic [26:0] result_data_next;
  logic        result_error_next;
  logic [11:0] core_address;
  logic        core_write;
  logic [9:0]  core_read_limit;
  logic [9:0]  core_write_limit;
  logic        core_quota;

  assign core_quota = (core_address[11:8] == 4'h1) || (core_address[11:8] == 4'h2);

  // The result registers change only with an acknowledge that rises.
  always_comb begin
    result_load = 1'b0;
    result_data_next = '0;
    result_error_next = 1'b0;
    case (core_state)
      CORE_DECODE: begin
        if (!core_quota) begin
          result_load = 1'b1;
          case (core_address)
            12'h004: result_data_next = 27'(BANKS);
            12'h008: result_data_next = {11'd0, stray_r_count};
            12'h00c: result_data_next = {11'd0, stray_b_count};
            default: result_error_next = 1'b1;
          endcase
        end
      end
      CORE_WAIT: begin
        if (quota_op_done) begin
          result_load = 1'b1;
          result_data_next = quota_op_rdata;
          result_error_next = quota_op_error;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      acknowledge <= 1'b0;
      refusal <= 1'b0;
      quota_op_valid <= 1'b0;
    end else begin
      quota_op_valid <= 1'b0;
      case (core_state)
        // A request met before the sweep has ended is refused on a level of its own, and the
        // result registers are left alone. After a core reset the APB side may still be taking
        // them on the acknowledge that it saw before the reset.
        CORE_IDLE: begin
          if (request_seen) begin
            if (core_ready) begin
              core_state <= CORE_DECODE;
            end else begin
              core_state <= CORE_ACK;
              refusal <= 1'b1;
            end
          end
        end
        CORE_DECODE: begin
          if (core_quota) begin
            core_state <= CORE_WAIT;
            quota_op_valid <= 1'b1;
          end else begin
            core_state <= CORE_ACK;
            acknowledge <= 1'b1;
          end
        end
        CORE_WAIT: begin
          if (quota_op_done) begin
            core_state <= CORE_ACK;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            core_state <= CORE_IDLE;
            acknowledge <= 1'b0;
            refusal <= 1'b0;
          end
        end
      endcase
    end
  end

  // The core copies the held operation in the first cycle it sees the request.
  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && request_seen) begin
      core_address <= hold_address;
      core_write <= hold_write;
      core_read_limit <= hold_read_limit;
      core_write_limit <= hold_write_limit;
    end
  end

  assign quota_op_limit = (core_address[11:8] == 4'h1);
  assign quota_op_master = core_address[7:2];
  assign quota_op_write = core_write;
  assign quota_op_read_limit = core_read_limit;
  assign quota_op_write_limit = core_write_limit;

  otr_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_load & rst_n),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= result_data_next;
    result_error <= result_error_next;
  end

endmodule
