`timescale 1ns/1ps

module bist_tb;

  localparam int MACROS = 71;
  localparam int CYCLE_LIMIT = 20000;
  localparam int STATUS_BITS = 75;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] BIST_CTRL = 16'h0060;
  localparam logic [15:0] BIST_STATUS = 16'h0064;
  localparam logic [15:0] BIST_FAIL0 = 16'h0068;
  localparam logic [15:0] BIST_CYCLES = 16'h0074;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;
  logic tck_running = 1'b1;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;

  wire desc_ready;
  wire [31:0] apb_prdata;
  wire apb_pready, apb_pslverr, tap_tdo;
  wire [7:0] ifft_valid, ifft_last;
  wire [127:0] ifft_data [8];

  // The core clock is high for 354 ps and low for 355 ps, so that its period
  // is exactly 709 ps at the 1 ps precision.
  initial forever begin
    #0.354 clk = 1'b1;
    #0.355 clk = 1'b0;
  end

  initial begin
    #1.3;
    forever #2.5 pclk = ~pclk;
  end

  // tck stops low while tck_running is clear
  initial begin
    #3.7;
    forever begin
      #10.0;
      if (tck_running || tck)
        tck = ~tck;
    end
  end

  tyr_snd dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn), .tck(tck), .trst_n(trst_n),
    .desc_valid(1'b0), .desc_ready(desc_ready), .desc_data('0),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_pstrb(apb_pstrb), .apb_pprot('0),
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

  // resets at their minimum lengths, each counted in its own clock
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

  // outputs before the first clock edge, unknown unless the start state is drawn
  initial begin
    #0.2;
    $display("start state: desc_ready %b ifft_valid %b ifft_last %b apb_pready %b tap_tdo %b",
             desc_ready, ifft_valid, ifft_last, apb_pready, tap_tdo);
  end

  int unsigned cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $error("bist: %s", message);
  endtask

  // expected fail bit, or none
  int expected = -1;
  logic [MACROS-1:0] expected_map = '0;

  function automatic string macro_name(int index);
    int slot;
    if (index == 0)
      return "base LTF table";
    if (index == 1)
      return "mask table";
    if (index == 2)
      return "generator buffer";
    slot = (index - 3) % 17;
    if (slot == 16)
      return $sformatf("partition %0d coefficients", (index - 3) / 17);
    return $sformatf("partition %0d chain %0d buffer %0d bank %0d", (index - 3) / 17, slot / 8, slot / 4 % 2, slot % 4);
  endfunction

  function automatic string fail_list(logic [MACROS-1:0] map);
    string text = "";
    if ($isunknown(map))
      return $sformatf("unknown (%b)", map);
    for (int index = 0; index < MACROS; index++)
      if (map[index])
        text = {text, text == "" ? "" : ", ", $sformatf("%0d (%s)", index, macro_name(index))};
    return text == "" ? "none" : text;
  endfunction

  // pass means done, no fail bit but the expected one, not refused
  task automatic check_status(string port, logic [3:0] status, logic [MACROS-1:0] map);
    logic [3:0] want;
    want = {expected >= 0, 1'b0, 1'b1, 1'b0};
    $display("%s: status running %b done %b refused %b any fail %b, fail bits %s", port,
             status[0], status[1], status[2], status[3], fail_list(map));
    if (status !== want)
      fail($sformatf("%s status %b, expected %b", port, status, want));
    if (map !== expected_map)
      fail($sformatf("%s names %s, expected %s", port, fail_list(map), fail_list(expected_map)));
  endtask

  // APB
  task automatic apb_access(logic write, logic [15:0] address, logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    int waits = 0;
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    apb_pstrb = write ? 4'b1111 : 4'b0000;
    @(posedge pclk);
    #1.0 apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
      if (++waits == 256) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    if (slverr !== 1'b0)
      fail($sformatf("APB access to %h ended with PSLVERR %b", address, slverr));
  endtask

  task automatic apb_read(logic [15:0] address, output logic [31:0] data);
    logic slverr;
    apb_access(1'b0, address, '0, data, slverr);
  endtask

  task automatic apb_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    logic slverr;
    apb_access(1'b1, address, data, ignored, slverr);
  endtask

  // TAP
  // Inputs change at the falling edge of tck, and TDO, which the TAP changes
  // there too, is sampled at the rising edge.
  task automatic tap_step(logic tms, logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_reset();
    logic tdo;
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // from Run-Test/Idle to Run-Test/Idle
  task automatic tap_instruction(logic [3:0] code);
    logic [3:0] captured;
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, code[index], tdo);
      captured[index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (captured !== 4'b0101)
      fail($sformatf("instruction register captured %b, expected 0101", captured));
  endtask

  // Shifts the first width bits of the selected data register. The core
  // cycle of the capture edge is returned, to time the status.
  task automatic tap_data(int width, logic [STATUS_BITS-1:0] data_in,
                          output logic [STATUS_BITS-1:0] data_out, output int unsigned captured_at);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    captured_at = cycle;
    for (int index = 0; index < width; index++) begin
      tap_step(index == width - 1, data_in[index], tdo);
      data_out[index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_idcode();
    logic [STATUS_BITS-1:0] data;
    int unsigned captured_at;
    tap_reset();
    tap_data(32, '0, data, captured_at);
    $display("IDCODE %h", data[31:0]);
    if (data[31:0] !== 32'h1000_5a53)
      fail($sformatf("IDCODE %h, expected 10005a53", data[31:0]));
  endtask

  task automatic tap_run();
    logic [STATUS_BITS-1:0] data;
    int unsigned start, captured_at, cycles;
    bit seen_running = 1'b0;

    tap_instruction(MBIST_STATUS);
    tap_data(STATUS_BITS, '0, data, captured_at);
    if (data !== '0)
      fail($sformatf("TAP status after reset %h, expected 0", data));

    tap_instruction(MBIST_CTRL);
    tap_data(1, 1'b1, data, captured_at);
    start = cycle;
    tap_instruction(MBIST_STATUS);

    // only the four status bits while polling
    do begin
      tap_data(4, '0, data, captured_at);
      seen_running |= data[0] === 1'b1;
      if (data[2] === 1'b1)
        break;
    end while (data[1] !== 1'b1 && captured_at - start <= CYCLE_LIMIT);
    cycles = captured_at - start;
    if (!seen_running)
      fail("TAP start never showed BIST running");
    if (data[1] !== 1'b1)
      fail($sformatf("TAP start: no done within %0d core cycles", CYCLE_LIMIT));

    tap_data(STATUS_BITS, '0, data, captured_at);
    check_status("TAP", data[3:0], data[74:4]);
    $display("FIGURE bist_cycles_tap %0d", cycles);
    if (cycles > CYCLE_LIMIT)
      fail($sformatf("TAP run took %0d core cycles", cycles));
  endtask

  task automatic apb_run(bit read_reset_status);
    logic [31:0] data, fail_words [3];
    int unsigned start, cycles;

    apb_read(ID, data);
    $display("ID %h", data);
    if (data[31:16] !== 16'h5459)
      fail($sformatf("ID %h", data));

    // the status after reset, unless the TAP has already read it
    if (read_reset_status) begin
      apb_read(BIST_STATUS, data);
      for (int index = 0; index < 3; index++)
        apb_read(BIST_FAIL0 + 16'(4 * index), fail_words[index]);
      if ({data, fail_words[2], fail_words[1], fail_words[0]} !== '0)
        fail($sformatf("BIST_STATUS %h, BIST_FAIL %h %h %h after reset, expected 0", data,
                       fail_words[2], fail_words[1], fail_words[0]));
    end else begin
      apb_read(BIST_CYCLES, data);
      $display("BIST_CYCLES after the TAP run %0d", data[15:0]);
    end

    start = cycle;
    apb_write(BIST_CTRL, 32'h1);
    apb_read(BIST_STATUS, data);
    if (data[3:0] !== 4'b0001)
      fail($sformatf("BIST_STATUS %h after the start, expected running alone", data));
    do
      apb_read(BIST_STATUS, data);
    while (data[1] !== 1'b1 && data[2] !== 1'b1 && cycle - start <= CYCLE_LIMIT);
    cycles = cycle - start;
    if (data[1] !== 1'b1)
      fail($sformatf("APB start: no done within %0d core cycles", CYCLE_LIMIT));
    if (data[31:4] !== '0)
      fail($sformatf("BIST_STATUS %h has reserved bits set", data));

    for (int index = 0; index < 3; index++)
      apb_read(BIST_FAIL0 + 16'(4 * index), fail_words[index]);
    if (fail_words[2][31:7] !== '0)
      fail($sformatf("BIST_FAIL2 %h has bits above 70 set", fail_words[2]));
    check_status("APB", data[3:0], {fail_words[2][6:0], fail_words[1], fail_words[0]});

    apb_read(BIST_CYCLES, data);
    $display("BIST_CYCLES %0d", data[15:0]);
    $display("FIGURE bist_cycles_apb %0d", cycles);
    if (cycles > CYCLE_LIMIT)
      fail($sformatf("APB run took %0d core cycles", cycles));
    if (data[15:0] > cycles)
      fail($sformatf("BIST_CYCLES %0d exceeds the %0d cycles seen at APB", data[15:0], cycles));
  endtask

  initial begin
    #2000000;
    fail("timed out");
    $finish;
  end

  // +apb_only runs BIST through APB alone, after an IDCODE read at the TAP,
  // and +tap_only runs it through the TAP alone, with APB idle throughout
  bit apb_only, tap_only;

  initial begin
    string text;
    $timeformat(-9, 1, " ns", 12);
    apb_only = $test$plusargs("apb_only");
    tap_only = $test$plusargs("tap_only");
    if (apb_only && tap_only)
      $fatal(1, "bist: +apb_only and +tap_only exclude each other");
    if ($value$plusargs("expect_fail=%s", text) && text != "none") begin
      expected = text.atoi();
      if (text != $sformatf("%0d", expected) || expected >= MACROS)
        $fatal(1, "bist: +expect_fail=%s is no fail bit", text);
      expected_map[expected] = 1'b1;
    end
    $display("expected fail bits: %s", fail_list(expected_map));

    wait (rst_n && presetn && trst_n);
    // the pclk copy of the core reset is released 2 pclk cycles after rst_n
    repeat (8) @(posedge pclk);

    // APB stays idle
    tap_idcode();
    if (!apb_only) begin
      $display("%t: BIST through the TAP", $realtime);
      tap_run();
    end

    // tck stays low
    if (!tap_only) begin
      @(negedge tck);
      tck_running = 1'b0;
      $display("%t: BIST through APB", $realtime);
      apb_run(apb_only);
    end

    if (errors)
      $display("bist: FAIL, %0d errors", errors);
    else
      $display("bist: pass");
    $finish;
  end

endmodule
