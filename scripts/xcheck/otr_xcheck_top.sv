// Runs the top-level testbench with the X monitor on the design's control outputs.
module otr_xcheck_top;

  otr_tb bench ();

  otr_xcheck monitor (
    .clk           (bench.dut.clk),
    .rst_n         (bench.dut.rst_n),
    .pclk          (bench.dut.pclk),
    .presetn       (bench.dut.presetn),
    .core_controls ({bench.dut.s_axi_awready, bench.dut.s_axi_wready, bench.dut.s_axi_bvalid,
                     bench.dut.s_axi_arready, bench.dut.s_axi_rvalid, bench.dut.s_axi_rlast,
                     bench.dut.m_axi_awvalid, bench.dut.m_axi_wvalid, bench.dut.m_axi_wlast,
                     bench.dut.m_axi_bready, bench.dut.m_axi_arvalid, bench.dut.m_axi_rready}),
    .apb_controls  ({bench.dut.apb_pready, bench.dut.apb_pslverr})
  );

endmodule
