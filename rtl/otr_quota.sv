// Quota limit table with its reset sweep and the APB limit and occupancy operations.
module otr_quota #(
  parameter int BANKS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        sweep_done,

  // APB OPERATION
  input  logic        op_valid,
  input  logic        op_limit,          // LIMIT register, otherwise OCCUPANCY
  input  logic [5:0]  op_master,
  input  logic        op_write,
  input  logic [9:0]  op_read_limit,
  input  logic [9:0]  op_write_limit,
  output logic        op_done,
  output logic [26:0] op_rdata,          // LIMIT or OCCUPANCY layout
  output logic        op_error,

  // HEADROOM
  output logic [5:0]  query_master,
  input  logic [10:0] query_read,
  input  logic [10:0] query_write,
  output logic        adjust_valid,
  output logic [5:0]  adjust_master,
  output logic [10:0] adjust_read,
  output logic [10:0] adjust_write
);

  localparam logic [9:0] LIMIT = 10'(64 * BANKS);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    CAPTURE,
    APPLY
  } state_t;

  state_t      state;
  logic [6:0]  sweep_row;
  logic        limit_register;
  logic        op_is_write;
  logic [9:0]  new_read;
  logic [9:0]  new_write;
  logic [9:0]  old_read;
  logic [9:0]  old_write;
  logic        table_read_enable;
  // Rows hold the two limits in the LIMIT register's layout, other bits stay 0.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] table_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        table_write_enable;
  logic [5:0]  table_write_address;
  logic [9:0]  table_write_read_limit;
  logic [9:0]  table_write_write_limit;
  logic [10:0] rdata_read;         // low field of the answer
  logic [10:0] rdata_write;        // high field of the answer
  logic [10:0] read_headroom;      // captured while the table is read
  logic [10:0] write_headroom;
  logic [10:0] read_occupancy;
  logic [10:0] write_occupancy;
  logic        write_refused;

  assign read_occupancy = {1'b0, old_read} - read_headroom;
  assign write_occupancy = {1'b0, old_write} - write_headroom;
  assign write_refused = !limit_register || (new_read == '0) || (new_write == '0);

  // SWEEP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_row <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_row <= sweep_row + 7'd1;
      sweep_done <= sweep_row[6];
    end
  end

  // OPERATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      op_done <= 1'b0;
      op_error <= 1'b0;
      rdata_read <= '0;
      rdata_write <= '0;
      adjust_valid <= 1'b0;
      table_read_enable <= 1'b0;
      table_write_enable <= 1'b0;
      query_master <= '0;
      adjust_master <= '0;
      adjust_read <= '0;
      adjust_write <= '0;
      limit_register <= 1'b0;
      op_is_write <= 1'b0;
      new_read <= '0;
      new_write <= '0;
      old_read <= '0;
      old_write <= '0;
      read_headroom <= '0;
      write_headroom <= '0;
      table_write_address <= '0;
      table_write_read_limit <= '0;
      table_write_write_limit <= '0;
    end else begin
      op_done <= 1'b0;
      adjust_valid <= 1'b0;
      table_read_enable <= 1'b0;
      table_write_enable <= !sweep_row[6];
      table_write_address <= sweep_row[5:0];
      table_write_read_limit <= LIMIT;
      table_write_write_limit <= LIMIT;
      case (state)
        IDLE: begin
          if (op_valid && sweep_done) begin
            state <= ISSUE;
            query_master <= op_master;
            limit_register <= op_limit;
            op_is_write <= op_write;
            new_read <= op_read_limit;
            new_write <= op_write_limit;
            table_read_enable <= 1'b1;
          end
        end
        ISSUE: begin
          state <= CAPTURE;
        end
        CAPTURE: begin
          state <= APPLY;
          old_read <= table_read_data[9:0];
          old_write <= table_read_data[25:16];
          read_headroom <= query_read;
          write_headroom <= query_write;
        end
        default: begin
          state <= IDLE;
          op_done <= 1'b1;
          op_error <= 1'b0;
          if (op_is_write) begin
            rdata_read <= '0;
            rdata_write <= '0;
            op_error <= write_refused;
            if (!write_refused) begin
              table_write_enable <= 1'b1;
              table_write_address <= query_master;
              table_write_read_limit <= new_read;
              table_write_write_limit <= new_write;
              adjust_valid <= 1'b1;
              adjust_master <= query_master;
              adjust_read <= {1'b0, new_read} - {1'b0, old_read};
              adjust_write <= {1'b0, new_write} - {1'b0, old_write};
            end
          end else if (limit_register) begin
            rdata_read <= {1'b0, old_read};
            rdata_write <= {1'b0, old_write};
          end else begin
            rdata_read <= read_occupancy;
            rdata_write <= write_occupancy;
          end
        end
      endcase
    end
  end

  assign op_rdata = {rdata_write, 5'd0, rdata_read};

  // LIMIT TABLE
  // The table is read at the query master, which holds for the whole operation.
  otr_sram_64x64 u_table (
    .clk           (clk),
    .read_enable   (table_read_enable),
    .read_address  (query_master),
    .read_data     (table_read_data),
    .write_enable  (table_write_enable),
    .write_address (table_write_address),
    .write_data    ({38'd0, table_write_write_limit, 6'd0, table_write_read_limit}),
    .write_mask    ({64{1'b1}})
  );

endmodule
