// Flags any control output of otr_top that is X or Z once its reset has been applied and released.
module otr_xcheck (
  input logic        clk,
  input logic        rst_n,
  input logic        pclk,
  input logic        presetn,
  input logic [11:0] core_controls,  // clk domain, order of CORE_NAMES
  input logic [1:0]  apb_controls    // pclk domain, order of APB_NAMES
);

  localparam string CORE_NAMES [12] = '{
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "s_axi_rlast",
    "m_axi_awvalid", "m_axi_wvalid", "m_axi_wlast", "m_axi_bready", "m_axi_arvalid", "m_axi_rready"};
  localparam string APB_NAMES [2] = '{"apb_pready", "apb_pslverr"};
  localparam int REPORT_LIMIT = 20;

  // RESET SEEN
  // A domain is armed at the first release that follows a low reset.
  logic core_reset_seen = 1'b0;
  logic apb_reset_seen  = 1'b0;
  logic core_armed      = 1'b0;
  logic apb_armed       = 1'b0;

  always @(rst_n) begin
    if (rst_n === 1'b0) core_reset_seen = 1'b1;
    if (rst_n === 1'b1 && core_reset_seen) core_armed = 1'b1;
  end

  always @(presetn) begin
    if (presetn === 1'b0) apb_reset_seen = 1'b1;
    if (presetn === 1'b1 && apb_reset_seen) apb_armed = 1'b1;
  end

  // SAMPLING
  // Outputs are sampled at the falling edge, clear of the rising edge that moves them.
  // Counts and the first and last unknown sample are kept per output, in cycles since arming.
  localparam int OUTPUTS = 14;
  localparam string NAMES [OUTPUTS] = {CORE_NAMES, APB_NAMES};
  longint core_samples = 0;
  longint apb_samples  = 0;
  longint unknowns     = 0;
  longint unknown_count [OUTPUTS];
  longint first_unknown [OUTPUTS];
  longint last_unknown  [OUTPUTS];

  initial
    for (int i = 0; i < OUTPUTS; i++) unknown_count[i] = 0;

  function automatic void note(int index, logic value, longint sample);
    if (!$isunknown(value)) return;
    if (unknown_count[index] == 0) first_unknown[index] = sample;
    last_unknown[index] = sample;
    unknown_count[index]++;
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $error("XCHECK %s is %b in cycle %0d after release", NAMES[index], value, sample);
  endfunction

  always @(negedge clk) begin
    if (core_armed) begin
      core_samples++;
      for (int i = 0; i < 12; i++) note(i, core_controls[11 - i], core_samples);
    end
  end

  always @(negedge pclk) begin
    if (apb_armed) begin
      apb_samples++;
      for (int i = 0; i < 2; i++) note(12 + i, apb_controls[1 - i], apb_samples);
    end
  end

  // SUMMARY
  final begin
    for (int i = 0; i < OUTPUTS; i++)
      if (unknown_count[i] > 0)
        $display("XCHECK %s unknown in %0d samples, cycles %0d to %0d", NAMES[i], unknown_count[i],
                 first_unknown[i], last_unknown[i]);
    $display("XCHECK core_samples %0d apb_samples %0d unknowns %0d", core_samples, apb_samples, unknowns);
    if (core_samples == 0 || apb_samples == 0)
      $error("XCHECK a reset was never applied and released, nothing was checked");
  end

endmodule
