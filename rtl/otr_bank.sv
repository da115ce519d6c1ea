// Bank partition: read and write tag chains with in-order response release.
module otr_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         ar_req_valid,
  input  logic [10:0]  ar_req_id,
  input  logic         ar_req_len,
  input  logic         ar_req_final,
  input  logic         aw_req_valid,
  input  logic [10:0]  aw_req_id,
  output logic         ar_tag_valid,
  output logic [5:0]   ar_tag,
  output logic         aw_tag_valid,
  output logic [5:0]   aw_tag,
  output logic         ar_credit,
  output logic         aw_credit,
  input  logic         r_ret_valid,
  input  logic [5:0]   r_ret_tag,
  input  logic [255:0] r_ret_data,
  input  logic [1:0]   r_ret_resp,
  input  logic         b_ret_valid,
  input  logic [5:0]   b_ret_tag,
  input  logic [1:0]   b_ret_resp,
  output logic         r_rsp_valid,
  output logic [10:0]  r_rsp_id,
  output logic [255:0] r_rsp_data,
  output logic [1:0]   r_rsp_resp,
  output logic         r_rsp_last,
  input  logic         r_rsp_credit,
  output logic         b_rsp_valid,
  output logic [10:0]  b_rsp_id,
  output logic [1:0]   b_rsp_resp,
  input  logic         b_rsp_credit,
  output logic         stray_r,
  output logic         stray_b,
  output logic         ready
);

  // Scan chains are stitched after placement.
  assign scan_out = 8'd0;

  // TABLE SWEEP
  logic       sweep_active;
  logic [6:0] sweep_row;

  otr_bank_sweep u_sweep (
    .clk    (clk),
    .rst_n  (rst_n),
    .active (sweep_active),
    .row    (sweep_row),
    .ready  (ready)
  );

  // READ CHAIN
  logic [63:0] read_live;
  logic [63:0] read_head;
  logic [63:0] read_next_valid;
  logic [63:0][5:0] read_next_tag;
  logic        read_successor_valid;
  logic [5:0]  read_successor_tag;
  logic [63:0] read_len;
  logic        read_allocate_valid;
  logic [5:0]  read_allocate_tag;
  logic        read_release_valid;
  logic [5:0]  read_release_tag;
  logic        read_table_enable;
  logic [5:0]  read_table_tag;
  logic [10:0] read_table_id;
  logic        read_table_final;

  otr_bank_tag_chain #(
    .READ (1'b1)
  ) u_read_chain (
    .clk               (clk),
    .rst_n             (rst_n),
    .sweep_active      (sweep_active),
    .sweep_row         (sweep_row),
    .ready             (ready),
    .pin_valid         (ar_req_valid),
    .pin_id            (ar_req_id),
    .pin_len           (ar_req_len),
    .pin_final         (ar_req_final),
    .release_valid     (read_release_valid),
    .release_tag       (read_release_tag),
    .table_read_enable (read_table_enable),
    .table_read_tag    (read_table_tag),
    .table_id          (read_table_id),
    .table_final       (read_table_final),
    .tag_valid         (ar_tag_valid),
    .tag               (ar_tag),
    .credit            (ar_credit),
    .live              (read_live),
    .head              (read_head),
    .next_valid        (read_next_valid),
    .next_tag          (read_next_tag),
    .successor_valid   (read_successor_valid),
    .successor_tag     (read_successor_tag),
    .tag_len           (read_len),
    .allocate_valid    (read_allocate_valid),
    .allocate_tag      (read_allocate_tag)
  );

  // WRITE CHAIN
  logic [63:0] write_live;
  logic [63:0] write_head;
  logic [63:0] write_next_valid;
  logic [63:0][5:0] write_next_tag;
  logic        write_successor_valid;
  logic [5:0]  write_successor_tag;
  logic        write_allocate_valid;
  logic [5:0]  write_allocate_tag;
  logic        write_release_valid;
  logic [5:0]  write_release_tag;
  logic        write_table_enable;
  logic [5:0]  write_table_tag;
  logic [10:0] write_table_id;

  otr_bank_tag_chain #(
    .READ (1'b0)
  ) u_write_chain (
    .clk               (clk),
    .rst_n             (rst_n),
    .sweep_active      (sweep_active),
    .sweep_row         (sweep_row),
    .ready             (ready),
    .pin_valid         (aw_req_valid),
    .pin_id            (aw_req_id),
    .pin_len           (1'b0),
    .pin_final         (1'b0),
    .release_valid     (write_release_valid),
    .release_tag       (write_release_tag),
    .table_read_enable (write_table_enable),
    .table_read_tag    (write_table_tag),
    .table_id          (write_table_id),
    .table_final       (),
    .tag_valid         (aw_tag_valid),
    .tag               (aw_tag),
    .credit            (aw_credit),
    .live              (write_live),
    .head              (write_head),
    .next_valid        (write_next_valid),
    .next_tag          (write_next_tag),
    .successor_valid   (write_successor_valid),
    .successor_tag     (write_successor_tag),
    .tag_len           (),
    .allocate_valid    (write_allocate_valid),
    .allocate_tag      (write_allocate_tag)
  );

  // READ BUFFER
  otr_bank_read_buffer u_read_buffer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .ready             (ready),
    .r_ret_valid       (r_ret_valid),
    .r_ret_tag         (r_ret_tag),
    .r_ret_data        (r_ret_data),
    .r_ret_resp        (r_ret_resp),
    .live              (read_live),
    .head              (read_head),
    .next_valid        (read_next_valid),
    .next_tag          (read_next_tag),
    .successor_valid   (read_successor_valid),
    .successor_tag     (read_successor_tag),
    .tag_len           (read_len),
    .allocate_valid    (read_allocate_valid),
    .allocate_tag      (read_allocate_tag),
    .table_read_enable (read_table_enable),
    .table_read_tag    (read_table_tag),
    .table_id          (read_table_id),
    .table_final       (read_table_final),
    .release_valid     (read_release_valid),
    .release_tag       (read_release_tag),
    .r_rsp_valid       (r_rsp_valid),
    .r_rsp_id          (r_rsp_id),
    .r_rsp_data        (r_rsp_data),
    .r_rsp_resp        (r_rsp_resp),
    .r_rsp_last        (r_rsp_last),
    .r_rsp_credit      (r_rsp_credit),
    .stray             (stray_r)
  );

  // WRITE RESPONSE
  otr_bank_write_response u_write_response (
    .clk               (clk),
    .rst_n             (rst_n),
    .ready             (ready),
    .b_ret_valid       (b_ret_valid),
    .b_ret_tag         (b_ret_tag),
    .b_ret_resp        (b_ret_resp),
    .live              (write_live),
    .head              (write_head),
    .next_valid        (write_next_valid),
    .next_tag          (write_next_tag),
    .successor_valid   (write_successor_valid),
    .successor_tag     (write_successor_tag),
    .allocate_valid    (write_allocate_valid),
    .allocate_tag      (write_allocate_tag),
    .table_read_enable (write_table_enable),
    .table_read_tag    (write_table_tag),
    .table_id          (write_table_id),
    .release_valid     (write_release_valid),
    .release_tag       (write_release_tag),
    .b_rsp_valid       (b_rsp_valid),
    .b_rsp_id          (b_rsp_id),
    .b_rsp_resp        (b_rsp_resp),
    .b_rsp_credit      (b_rsp_credit),
    .stray             (stray_b)
  );

endmodule
