`timescale 1ns/1ps

module tyr_idle_window;

  longint cycle = 0;
  longint from_cycle = 0;
  longint cycles = 0;
  string vcd_file = "idle.vcd";
  bit survey = 1'b0;
  bit dumping = 1'b0;
  bit done = 1'b0;
  int faults = 0;
  realtime start_time = 0.0;
  realtime end_time = 0.0;
  int pclk_edges = 0;
  int tck_edges = 0;

  longint last_ifft_cycle = 0;
  longint last_desc_cycle = 0;
  longint apb_from [$];
  longint apb_to [$];
  bit apb_open = 1'b0;

  initial begin
    void'($value$plusargs("idle_from=%d", from_cycle));
    void'($value$plusargs("idle_cycles=%d", cycles));
    void'($value$plusargs("idle_vcd=%s", vcd_file));
    survey = $test$plusargs("idle_survey");
    if (!survey && (from_cycle <= 0 || cycles <= 0))
      $fatal(1, "idle window: give +idle_from and +idle_cycles, or +idle_survey");
  end

  function automatic void fault(string what);
    faults++;
    if (faults <= 10)
      $display("idle window: FAULT at cycle %0d: %s", cycle, what);
  endfunction

  // inputs and handshakes that must rest for the window to be idle
  function automatic void check_quiet();
    if (tyr_tb.bus.apb_psel !== 1'b0 || tyr_tb.bus.apb_penable !== 1'b0)
      fault("APB access");
    if (tyr_tb.bus.desc_valid !== 1'b0)
      fault("desc_valid high");
    if (tyr_tb.bus.desc_ready !== 1'b1)
      fault("desc_ready not high, so a descriptor is in flight");
    if (tyr_tb.bus.ifft_valid !== 8'h00)
      fault($sformatf("ifft valid %b", tyr_tb.bus.ifft_valid));
    if (tyr_tb.bus.rst_n !== 1'b1 || tyr_tb.bus.presetn !== 1'b1 || tyr_tb.bus.trst_n !== 1'b1)
      fault("a reset is asserted");
  endfunction

  always @(posedge tyr_tb.bus.clk) begin
    cycle++;
    if (tyr_tb.bus.ifft_valid !== 8'h00)
      last_ifft_cycle = cycle;
    if (tyr_tb.bus.desc_valid === 1'b1)
      last_desc_cycle = cycle;
    if (tyr_tb.bus.apb_psel === 1'b1 && !apb_open) begin
      apb_from.push_back(cycle);
      apb_open = 1'b1;
    end else if (tyr_tb.bus.apb_psel !== 1'b1 && apb_open) begin
      apb_to.push_back(cycle);
      apb_open = 1'b0;
    end

    if (!survey && cycle >= from_cycle && cycle <= from_cycle + cycles)
      check_quiet();

    // a quarter period after the edge, where nothing switches. Only the nets
    // of the top and of the partitions are dumped: with every cell's ports
    // the simulator takes seconds a cycle.
    if (!survey && cycle == from_cycle) begin
      #(tyr_tb.clk_period / 4.0);
      start_time = $realtime;
      $dumpfile(vcd_file);
      $dumpvars(1, tyr_tb.dut);
      $dumpvars(1, tyr_tb.dut.u_part0);
      $dumpvars(1, tyr_tb.dut.u_part1);
      $dumpvars(1, tyr_tb.dut.u_part2);
      $dumpvars(1, tyr_tb.dut.u_part3);
      dumping = 1'b1;
    end
    if (!survey && cycle == from_cycle + cycles) begin
      #(tyr_tb.clk_period / 4.0);
      end_time = $realtime;
      $dumpflush;
      $dumpoff;
      dumping = 1'b0;
      done = 1'b1;
    end
  end

  // bus toggles by the valid flag of the cycle that they lead into, over the
  // whole run; BC_VALID is tyr_pkg's at six lanes
  localparam int BC_VALID = 132;
  logic [BC_VALID-1:0] bc_before = '0;
  logic [127:0] ifft_before = '0;
  longint bc_cycles [2] = '{0, 0};
  longint bc_toggles [2] = '{0, 0};
  longint ifft_cycles [2] = '{0, 0};
  longint ifft_toggles [2] = '{0, 0};

  always @(negedge tyr_tb.bus.clk) begin
    logic [139:0] bc_now;
    logic valid;
    bc_now = tyr_tb.dut.u_part0.bc_data;
    if (!$isunknown(bc_now[BC_VALID:0]) && !$isunknown(bc_before)) begin
      valid = bc_now[BC_VALID];
      bc_cycles[valid]++;
      bc_toggles[valid] += $countones(bc_now[BC_VALID-1:0] ^ bc_before);
    end
    bc_before = bc_now[BC_VALID-1:0];
    if (!$isunknown(tyr_tb.bus.ifft_data[0]) && !$isunknown(ifft_before) && !$isunknown(tyr_tb.bus.ifft_valid[0])) begin
      valid = tyr_tb.bus.ifft_valid[0];
      ifft_cycles[valid]++;
      ifft_toggles[valid] += $countones(tyr_tb.bus.ifft_data[0] ^ ifft_before);
    end
    ifft_before = tyr_tb.bus.ifft_data[0];
  end

  always @(posedge tyr_tb.bus.pclk)
    if (dumping)
      pclk_edges++;

  always @(posedge tyr_tb.bus.tck)
    if (dumping)
      tck_edges++;

  // +idle_survey lists the APB accesses after the last IFFT word, from which
  // a window is chosen
  final begin
    $display("bus u_part0.bc_data[131:0]: %0d valid and %0d other cycles, %0d toggles into valid cycles, %0d into other cycles",
             bc_cycles[1], bc_cycles[0], bc_toggles[1], bc_toggles[0]);
    $display("bus ifft0_data: %0d valid and %0d other cycles, %0d toggles into valid cycles, %0d into other cycles",
             ifft_cycles[1], ifft_cycles[0], ifft_toggles[1], ifft_toggles[0]);
    if (survey) begin
      $display("idle survey: run ended at cycle %0d, last IFFT valid at cycle %0d, last desc_valid at cycle %0d",
               cycle, last_ifft_cycle, last_desc_cycle);
      foreach (apb_from[i])
        if (apb_from[i] > last_ifft_cycle)
          $display("idle survey: APB access from cycle %0d to %0d", apb_from[i], i < apb_to.size() ? apb_to[i] : cycle);
    end else if (!done) begin
      $display("idle window: FAULT: the run ended at cycle %0d, before the window's end at cycle %0d",
               cycle, from_cycle + cycles);
    end else if (faults > 0) begin
      $display("idle window: FAULT: %0d faults in cycles %0d to %0d", faults, from_cycle, from_cycle + cycles);
    end else begin
      $display("idle window: quiet from cycle %0d to %0d, %0d cycles, %.4f ns to %.4f ns, %0d pclk and %0d tck rising edges",
               from_cycle, from_cycle + cycles, cycles, start_time, end_time, pclk_edges, tck_edges);
    end
  end

endmodule

// bound in, since the bench may not change
bind tyr_tb tyr_idle_window u_idle_window ();
