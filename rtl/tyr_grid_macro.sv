module tyr_grid_macro (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  tyr_pkg::bist_bus_t bist,
  input  logic               port_enable,
  input  logic               write_req,
  input  logic [7:0]         write_addr,
  input  logic [127:0]       write_data,
  input  logic               read_req,
  input  logic [7:0]         read_addr,
  output logic [127:0]       rdata,
  output logic               bist_fail
);

  logic         port_ce;
  logic         port_we;
  logic [7:0]   port_addr;
  logic         mem_ce;
  logic         mem_we;
  logic [7:0]   mem_addr;
  logic [127:0] mem_wdata;
  logic [127:0] mem_rdata;

  // port registers; the writer and the reader never use one buffer at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ce <= 1'b0;
      port_we <= 1'b0;
    end else begin
      port_ce <= write_req || read_req;
      port_we <= write_req;
    end
  end

  // port_enable covers every access of this buffer, a group's writes and
  // the reads while the buffer is full
  logic addr_clk;

  tyr_clock_gate u_addr_gate (
    .clk         (clk),
    .enable      (port_enable),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    port_addr <= write_req ? write_addr : read_addr;
  end

  tyr_bist_collar #(
    .WIDTH (128),
    .ABITS (8)
  ) u_collar (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .bist    (bist),
    .f_ce    (port_ce),
    .f_we    (port_we),
    .f_addr  (port_addr),
    .f_wdata (write_data),
    .f_rdata (rdata),
    .m_ce    (mem_ce),
    .m_we    (mem_we),
    .m_addr  (mem_addr),
    .m_wdata (mem_wdata),
    .m_rdata (mem_rdata),
    .fail    (bist_fail)
  );

  tyr_sram_256x128 u_mem (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mem_ce),
    .we      (mem_we),
    .addr    (mem_addr),
    .wdata   (mem_wdata),
    .rdata   (mem_rdata)
  );

endmodule
