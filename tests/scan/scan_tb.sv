`timescale 1ns/1ps

module scan_tb;

  `include "scan_chains.svh"

  function automatic int longest_delay();
    longest_delay = 0;
    foreach (SCAN_DELAY[chain])
      longest_delay = SCAN_DELAY[chain] > longest_delay ? SCAN_DELAY[chain] : longest_delay;
  endfunction

  localparam int LONGEST = longest_delay();
  localparam int SPAN = LONGEST + 16;
  localparam int CYCLES = 4 * SPAN;

  // tester timing in ns
  localparam realtime CORE_PERIOD = 0.709;
  localparam realtime CORE_HIGH = 0.354;
  localparam realtime SHIFT_PERIOD = 10.0;
  localparam realtime SCAN_BUDGET = 4.0;
  localparam realtime DRIVE_DELAY = 2.0;
  localparam int CAPTURE_EDGES = 2;

  // every clock is driven from clk, so they stay in phase
  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b1;
  logic strobe = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  logic sent [SCAN_CHAINS][CYCLES];
  logic seen [SCAN_CHAINS][CYCLES];

  scan_timing_check timing (.clk(clk), .scan_en(scan_en), .strobe(strobe));

`ifdef SCAN_TOP
  tyr_snd dut (
    .clk(clk), .rst_n(1'b1), .pclk(clk), .presetn(1'b1), .tck(clk), .trst_n(1'b1),
    .desc_valid(1'b0), .desc_ready(), .desc_data('0),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr('0), .apb_pwdata('0),
    .apb_pstrb('0), .apb_pprot('0), .apb_prdata(), .apb_pready(), .apb_pslverr(),
    .tap_tms(1'b1), .tap_tdi(1'b0), .tap_tdo(),
    .ifft0_valid(), .ifft0_ready(1'b0), .ifft0_data(), .ifft0_last(),
    .ifft1_valid(), .ifft1_ready(1'b0), .ifft1_data(), .ifft1_last(),
    .ifft2_valid(), .ifft2_ready(1'b0), .ifft2_data(), .ifft2_last(),
    .ifft3_valid(), .ifft3_ready(1'b0), .ifft3_data(), .ifft3_last(),
    .ifft4_valid(), .ifft4_ready(1'b0), .ifft4_data(), .ifft4_last(),
    .ifft5_valid(), .ifft5_ready(1'b0), .ifft5_data(), .ifft5_last(),
    .ifft6_valid(), .ifft6_ready(1'b0), .ifft6_data(), .ifft6_last(),
    .ifft7_valid(), .ifft7_ready(1'b0), .ifft7_data(), .ifft7_last(),
    .scan_in(scan_in), .scan_out(scan_out), .scan_en(scan_en), .test_mode(test_mode)
  );
`else
  tyr_part dut (
    .clk(clk), .rst_n(1'b1), .bc_data('0), .bc_credit(),
    .cfg_valid(1'b0), .cfg_write(1'b0), .cfg_addr('0), .cfg_wdata('0), .cfg_done(), .cfg_rdata(),
    .bist_mode(1'b0), .bist_start(1'b0), .bist_done(), .bist_fail(),
    .ifft0_valid(), .ifft0_ready(1'b0), .ifft0_data(), .ifft0_last(),
    .ifft1_valid(), .ifft1_ready(1'b0), .ifft1_data(), .ifft1_last(),
    .scan_in(scan_in), .scan_out(scan_out), .scan_en(scan_en), .test_mode(test_mode)
  );
`endif

  // 0011 first, then a single one in zeros, then a sequence of the chain's own
  function automatic void make_pattern();
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      logic [31:0] lfsr = 32'h1 + chain * 32'h9e37_79b9;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < SPAN)
          sent[chain][cycle] = cycle[1];
        else if (cycle < 2 * SPAN)
          sent[chain][cycle] = cycle == SPAN + 8 + chain % 8;
        else begin
          lfsr = {lfsr[30:0], 1'b0} ^ (lfsr[31] ? 32'h04c1_1db7 : 32'h0);
          sent[chain][cycle] = lfsr[0];
        end
      end
    end
  endfunction

  // the delay and polarity for which the whole output follows the input
  function automatic void measure(int chain, output int delay, output int invert);
    delay = -1;
    invert = -1;
    for (int shift = 0; shift < CYCLES && delay < 0; shift++)
      for (int polarity = 0; polarity < 2 && delay < 0; polarity++) begin
        bit same = 1'b1;
        for (int cycle = shift; cycle < CYCLES && same; cycle++)
          same = seen[chain][cycle] === (sent[chain][cycle - shift] ^ polarity[0]);
        if (same) begin
          delay = shift;
          invert = polarity;
        end
      end
  endfunction

  task automatic wait_until(realtime moment);
    if (moment < $realtime)
      $fatal(1, "scan: tester event at %0.3f ns is already past at %0.3f ns", moment, $realtime);
    #(moment - $realtime);
  endtask

  task automatic pulse_strobe();
    strobe = 1'b1;
    #0.1;
    strobe = 1'b0;
  endtask

  initial begin
    int failures;
    int capture_gap_ps;
    realtime capture_gap;
    realtime capture_edge;
    realtime first_shift;
    realtime shift_edge;
    failures = 0;
    make_pattern();

    // one shift period from the last capture edge to the first shift edge
    capture_gap = SHIFT_PERIOD;
    if ($value$plusargs("capture_gap_ps=%d", capture_gap_ps))
      capture_gap = capture_gap_ps / 1000.0;

    // capture at the core period with scan_en low
    for (int pulse = 0; pulse < CAPTURE_EDGES; pulse++) begin
      capture_edge = SHIFT_PERIOD + pulse * CORE_PERIOD;
      wait_until(capture_edge);
      clk = 1'b1;
      wait_until(capture_edge + CORE_HIGH);
      clk = 1'b0;
    end
    wait_until(capture_edge + DRIVE_DELAY);
    scan_en = 1'b1;

    // this strobe is the one that the multicycle on scan_out serves. the
    // chains start unknown, so the tester masks its response.
    first_shift = capture_edge + capture_gap;
    wait_until(first_shift - SCAN_BUDGET);
    pulse_strobe();

    // scan_in is driven after each shift edge, scan_out is strobed 4 ns before the next
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      shift_edge = first_shift + cycle * SHIFT_PERIOD;
      wait_until(shift_edge);
      clk = 1'b1;
      wait_until(shift_edge + DRIVE_DELAY);
      for (int chain = 0; chain < SCAN_CHAINS; chain++)
        scan_in[chain] = sent[chain][cycle];
      wait_until(shift_edge + SHIFT_PERIOD / 2);
      clk = 1'b0;
      wait_until(shift_edge + SHIFT_PERIOD - SCAN_BUDGET);
      for (int chain = 0; chain < SCAN_CHAINS; chain++)
        seen[chain][cycle] = scan_out[chain];
      pulse_strobe();
    end

    timing.report();
    if (timing.capture_strobes == 0)
      $error("scan timing: no strobe follows a capture edge");

    $display("chain flops delay_expected delay_seen invert_expected invert_seen result");
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      int delay, invert;
      bit pass;
      measure(chain, delay, invert);
      pass = delay == SCAN_DELAY[chain] && invert == SCAN_INVERT[chain];
      failures += !pass;
      $display("%0d %0d %0d %0d %0d %0d %s", chain, SCAN_FLOPS[chain], SCAN_DELAY[chain], delay,
               SCAN_INVERT[chain], invert, pass ? "pass" : "FAIL");
    end
    if (failures)
      $error("scan: %0d of %0d chains fail", failures, SCAN_CHAINS);
    else
      $display("scan: all %0d chains pass", SCAN_CHAINS);
    $finish;
  end

endmodule
