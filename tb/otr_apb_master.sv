`timescale 1ns / 1ps

module otr_apb_master
  import otr_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  bit     junk_in_apb_reset;
  longint transfers;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    junk_in_apb_reset = 1'b0;
    transfers = 0;
  end

  // The master shares presetn, so a transfer in flight is dropped.
  always @(negedge presetn) begin
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  end

  // A selected access phase held through reset must not be answered
  always @(posedge pclk) begin
    if (!presetn) begin
      apb_psel <= junk_in_apb_reset;
      apb_penable <= junk_in_apb_reset;
      apb_pwrite <= 1'b0;
      apb_paddr <= ADDR_LIMIT;
    end
  end

  // Starts at once, so a call right after an edge has its setup phase at the next edge.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error, output bit completed);
    int waited;
    completed = 1'b0;
    error = 1'b0;
    read_data = '0;
    if (!presetn)
      return;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? data : 32'(random32());
    @(posedge pclk);
    if (!presetn)
      return;
    apb_penable <= 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (!presetn)
        return;
      if (apb_pready) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        completed = 1'b1;
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        transfers++;
        return;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB transfer to %h never answered", address));
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        return;
      end
    end
  endtask

endmodule
