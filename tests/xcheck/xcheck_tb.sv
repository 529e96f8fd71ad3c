`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD = 0.709;
  localparam int CHECK_CYCLES = 4000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;

  wire desc_ready;
  wire [31:0] apb_prdata;
  wire apb_pready, apb_pslverr, tap_tdo;
  wire [7:0] ifft_valid, ifft_last;
  wire [127:0] ifft_data [8];

  // asynchronous clocks at their own periods and phases
  always #(CLK_PERIOD / 2.0) clk = ~clk;
  initial begin
    #1.3;
    forever #2.5 pclk = ~pclk;
  end
  initial begin
    #3.7;
    forever #10.0 tck = ~tck;
  end

  tyr_snd dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn), .tck(tck), .trst_n(trst_n),
    .desc_valid(1'b0), .desc_ready(desc_ready), .desc_data('0),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(1'b0), .apb_paddr(apb_paddr),
    .apb_pwdata('0), .apb_pstrb('0), .apb_pprot('0),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .tap_tms(tap_tms), .tap_tdi(tap_tdi), .tap_tdo(tap_tdo),
    .ifft0_valid(ifft_valid[0]), .ifft0_ready(1'b1), .ifft0_data(ifft_data[0]), .ifft0_last(ifft_last[0]),
    .ifft1_valid(ifft_valid[1]), .ifft1_ready(1'b1), .ifft1_data(ifft_data[1]), .ifft1_last(ifft_last[1]),
    .ifft2_valid(ifft_valid[2]), .ifft2_ready(1'b1), .ifft2_data(ifft_data[2]), .ifft2_last(ifft_last[2]),
    .ifft3_valid(ifft_valid[3]), .ifft3_ready(1'b1), .ifft3_data(ifft_data[3]), .ifft3_last(ifft_last[3]),
    .ifft4_valid(ifft_valid[4]), .ifft4_ready(1'b1), .ifft4_data(ifft_data[4]), .ifft4_last(ifft_last[4]),
    .ifft5_valid(ifft_valid[5]), .ifft5_ready(1'b1), .ifft5_data(ifft_data[5]), .ifft5_last(ifft_last[5]),
    .ifft6_valid(ifft_valid[6]), .ifft6_ready(1'b1), .ifft6_data(ifft_data[6]), .ifft6_last(ifft_last[6]),
    .ifft7_valid(ifft_valid[7]), .ifft7_ready(1'b1), .ifft7_data(ifft_data[7]), .ifft7_last(ifft_last[7]),
    .scan_in('0), .scan_out(), .scan_en(1'b0), .test_mode(1'b0)
  );

  // minimum reset lengths, each counted in its own clock
  initial begin
    repeat (64) @(posedge clk);
    #0.1 rst_n = 1'b1;
  end
  initial begin
    repeat (4) @(posedge pclk);
    #0.5 presetn = 1'b1;
  end
  initial begin
    #20.0 trst_n = 1'b1;
  end

  // every input holds a known value, so an unknown output comes from state
  logic checking = 1'b0;
  int unknown = 0;

  task automatic report(string name, logic [7:0] value, string clock);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20)
        $display("%t: %s is %b at %s", $realtime, name, value, clock);
    end
  endtask

  always @(posedge clk)
    if (checking) begin
      report("desc_ready", desc_ready, "clk");
      report("ifft_valid[7:0]", ifft_valid, "clk");
      report("ifft_last[7:0]", ifft_last, "clk");
    end
  always @(posedge pclk)
    if (checking) begin
      report("apb_pready", apb_pready, "pclk");
      report("apb_pslverr", apb_pslverr, "pclk");
    end
  always @(posedge tck)
    if (checking)
      report("tap_tdo", tap_tdo, "tck");

  task automatic apb_read(logic [15:0] address, output logic [31:0] data);
    @(posedge pclk);
    #0.5;
    apb_psel = 1'b1;
    apb_paddr = address;
    @(posedge pclk);
    #0.5 apb_penable = 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1 && apb_pready !== 1'bx);
    data = apb_prdata;
    #0.5;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic tap_step(logic tms, logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  initial begin
    #100000;
    $error("xcheck: bench timed out");
    $finish;
  end

  initial begin
    logic [31:0] id, status, idcode;
    logic tdo;

    wait (rst_n && presetn && trst_n);
    checking = 1'b1;
    $display("%t: resets released, checking", $realtime);

    // core-side APB targets answer once the pclk copy of the core reset is released
    repeat (8) @(posedge pclk);
    apb_read(16'h0000, id);
    apb_read(16'h0004, status);
    $display("ID %h STATUS %h", id, status);

    // Test-Logic-Reset to Shift-DR, IDCODE out
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      tap_step(bit_index == 31, 1'b0, tdo);
      idcode[bit_index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    $display("IDCODE %h", idcode);

    repeat (CHECK_CYCLES) @(posedge clk);
    if (unknown)
      $error("xcheck: %0d unknown control outputs after reset", unknown);
    else
      $display("xcheck: no unknown control output in %0d clk cycles after reset", CHECK_CYCLES);
    $finish;
  end

endmodule
