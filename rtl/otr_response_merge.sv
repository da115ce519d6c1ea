// Round-robin merge of credited response streams into one output register.
module otr_response_merge #(
  parameter int INPUTS = 2,
  parameter int DEPTH  = 4,
  parameter int WIDTH  = 270
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [INPUTS-1:0]       in_valid,
  input  logic [INPUTS*WIDTH-1:0] in_data,
  output logic [INPUTS-1:0]       in_credit,  // one pulse per freed entry
  input  logic                    out_space,  // output register may load at this edge
  output logic                    out_load,
  output logic [WIDTH-1:0]        out_data
);

  logic [INPUTS-1:0] buffer_empty;
  logic [WIDTH-1:0]  head_data [INPUTS];
  logic [INPUTS-1:0] taken;
  logic              all_empty;

  // BUFFERS WITH BYPASS
  for (genvar i = 0; i < INPUTS; i++) begin : g_input
    logic             push;
    logic             pop;

    assign pop = taken[i] && !buffer_empty[i];
    assign push = in_valid[i] && !(taken[i] && buffer_empty[i]);

    otr_response_buffer #(
      .DEPTH (DEPTH),
      .WIDTH (WIDTH)
    ) u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (push),
      .push_data (in_data[i*WIDTH +: WIDTH]),
      .pop       (pop),
      .empty     (buffer_empty[i]),
      .head_data (head_data[i])
    );
  end

  assign all_empty = &buffer_empty;

  // ROUND ROBIN
  // Buffered beats go first, and an arriving beat bypasses only when every buffer is
  // empty. The choice between the two comes from registered state, so the late valids
  // from the spine pass only two gates before the grant. The order after each winner
  // is kept as a registered mask per input.
  logic [INPUTS-1:0] ahead [INPUTS];     // inputs served before input i
  logic [INPUTS-1:0] next_ahead [INPUTS];
  logic [INPUTS-1:0] buffered_grant;
  logic [INPUTS-1:0] bypass_grant;
  logic [INPUTS-1:0] grant;

  for (genvar i = 0; i < INPUTS; i++) begin : g_grant
    assign buffered_grant[i] = !buffer_empty[i] && ((~buffer_empty & ahead[i]) == '0);
    assign bypass_grant[i] = in_valid[i] && ((in_valid & ahead[i]) == '0);
  end

  assign grant = all_empty ? bypass_grant : buffered_grant;
  assign out_load = out_space && (!all_empty || (in_valid != '0));
  assign taken = out_load ? grant : '0;

  // Input m is ahead of input i when it comes first counting on from the winner j.
  function automatic logic is_ahead(int m, int i, int j);
    int distance_m;
    int distance_i;
    distance_m = (m - j + INPUTS) % INPUTS;
    distance_i = (i - j + INPUTS) % INPUTS;
    if (distance_m == 0) begin
      distance_m = INPUTS;
    end
    if (distance_i == 0) begin
      distance_i = INPUTS;
    end
    return distance_m < distance_i;
  endfunction

  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      next_ahead[i] = out_load ? '0 : ahead[i];
      for (int j = 0; j < INPUTS; j++) begin
        for (int m = 0; m < INPUTS; m++) begin
          if (out_load && grant[j] && is_ahead(m, i, j)) begin
            next_ahead[i][m] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < INPUTS; i++) begin
        ahead[i] <= INPUTS'((1 << i) - 1);
      end
    end else begin
      for (int i = 0; i < INPUTS; i++) begin
        ahead[i] <= next_ahead[i];
      end
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= '0;
    end else begin
      in_credit <= taken;
    end
  end

  // OUTPUT REGISTER
  logic [WIDTH-1:0] selected;
  logic             output_clk;

  // The bypass and buffer selects are split on registered state, so the late bypass
  // data meets one AND-OR.
  logic [WIDTH-1:0] bypass_selected;
  logic [WIDTH-1:0] buffered_selected;

  always_comb begin
    bypass_selected = '0;
    buffered_selected = '0;
    for (int i = 0; i < INPUTS; i++) begin
      bypass_selected = bypass_selected | (in_data[i*WIDTH +: WIDTH] & {WIDTH{bypass_grant[i]}});
      buffered_selected = buffered_selected | (head_data[i] & {WIDTH{buffered_grant[i]}});
    end
  end

  assign selected = all_empty ? bypass_selected : buffered_selected;

  otr_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= selected;
  end

endmodule
