module tyr_sram_128x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [6:0]   addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic mem_clk;

  // the macro's Liberty charges power on every edge, so its clock stops when idle
  tyr_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (mem_clk)
  );

  fakeram7_128x64 u_mem (
    .clk     (mem_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
