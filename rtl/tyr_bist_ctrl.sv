module tyr_bist_ctrl (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            apb_start,
  input  logic                            apb_busy,
  input  logic                            tap_req,
  output logic                            tap_ack,

  input  logic                            ndp_busy,
  input  logic                            key_busy,
  input  logic                            credits_full,
  output logic                            hold,

  output logic                            mode,
  output logic                            start,
  input  logic [4:0]                      engine_done,
  input  logic [tyr_pkg::ALL_MACROS-1:0]  engine_fail,

  output logic [3:0]                      status,
  // slices of one bank run on separate gated clocks
  // verilator lint_off MULTIDRIVEN
  output logic [tyr_pkg::ALL_MACROS-1:0]  fail,
  // verilator lint_on MULTIDRIVEN
  output logic [15:0]                     cycles,

  // verilator lint_off MULTIDRIVEN
  output logic [tyr_pkg::ALL_MACROS+3:0]  tap_status,
  // verilator lint_on MULTIDRIVEN
  output logic                            tap_status_toggle,
  input  logic                            tap_status_ack
);

  typedef enum logic [2:0] {
    IDLE,
    LAUNCH,
    CLEAR,
    RUN,
    FINISH
  } state_t;

  state_t state;
  logic   tap_req_sync;
  logic   request;
  logic   pending;
  logic   decide;
  logic   refuse;
  logic   running;
  logic   done;
  logic   refused;
  logic   tap_status_ack_sync;
  logic   launch;
  logic   finish;
  logic   count_enable;
  logic   cycles_clk;
  logic   fail_enable;
  logic   status_enable;
  logic [15:0]                     cycles_next;
  logic [tyr_pkg::ALL_MACROS-1:0]  fail_next;
  logic [tyr_pkg::ALL_MACROS+3:0]  status_next;

  // start requests from apb and from the tap
  tyr_sync u_tap_req_sync (
    .clk (clk),
    .d   (tap_req),
    .q   (tap_req_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      tap_ack <= 1'b0;
    else
      tap_ack <= tap_req_sync;
  end

  assign request = apb_start || (tap_req_sync && !tap_ack);

  // A start waits for any apb access in the core to end, so that it is never decided in
  // the same cycle as a key load or memory access. It is decided at least one cycle after
  // hold rose, so a descriptor taken meanwhile shows in ndp_busy.
  assign decide = pending && !apb_busy;
  assign refuse = ndp_busy || key_busy || !credits_full;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending <= 1'b0;
    else if (decide)
      pending <= 1'b0;
    else if (request && !running)
      pending <= 1'b1;
  end

  assign hold = request || pending || running;

  // run
  assign launch = state == IDLE && decide && !refuse;
  assign finish = !(state inside {IDLE, LAUNCH, CLEAR, RUN});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      running <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
      mode <= 1'b0;
      start <= 1'b0;
    end else begin
      start <= 1'b0;
      case (state)
        IDLE: begin
          if (decide && refuse) begin
            refused <= 1'b1;
          end else if (decide) begin
            state <= LAUNCH;
            running <= 1'b1;
            done <= 1'b0;
            refused <= 1'b0;
            mode <= 1'b1;
          end
        end
        LAUNCH: begin
          state <= CLEAR;
          start <= 1'b1;
        end
        CLEAR: begin
          if (engine_done == '0)
            state <= RUN;
        end
        RUN: begin
          if (&engine_done)
            state <= FINISH;
        end
        default: begin
          state <= IDLE;
          running <= 1'b0;
          done <= 1'b1;
          mode <= 1'b0;
        end
      endcase
    end
  end

  // run length, counted while running and cleared at the launch
  assign count_enable = !rst_n || launch || (running && cycles != 16'hffff);
  assign cycles_next = !rst_n || launch ? 16'd0 : cycles + 16'd1;

  tyr_clock_gate u_cycles_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (cycles_clk)
  );

  always_ff @(posedge cycles_clk) begin
    cycles <= cycles_next;
  end

  // fail bits, cleared at the launch and taken at the finish
  assign fail_enable = !rst_n || launch || finish;
  assign fail_next = rst_n && finish ? engine_fail : '0;

  for (genvar s = 0; s < 2; s++) begin : g_fail
    localparam int LOW = 64 * s;
    localparam int WIDTH = s == 0 ? 64 : tyr_pkg::ALL_MACROS - 64;
    logic slice_clk;

    tyr_clock_gate u_gate (
      .clk         (clk),
      .enable      (fail_enable),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      fail[LOW +: WIDTH] <= fail_next[LOW +: WIDTH];
    end
  end

  assign status = {|fail, refused, done, running};

  // status to the tap, held while its toggle crosses
  tyr_sync u_tap_status_ack_sync (
    .clk (clk),
    .d   (tap_status_ack),
    .q   (tap_status_ack_sync)
  );

  assign status_enable = !rst_n || tap_status_ack_sync == tap_status_toggle;
  assign status_next = rst_n ? {fail, status} : '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      tap_status_toggle <= 1'b0;
    else if (tap_status_ack_sync == tap_status_toggle)
      tap_status_toggle <= !tap_status_toggle;
  end

  for (genvar s = 0; s < 2; s++) begin : g_status
    localparam int LOW = 64 * s;
    localparam int WIDTH = s == 0 ? 64 : tyr_pkg::ALL_MACROS + 4 - 64;
    logic slice_clk;

    tyr_clock_gate u_gate (
      .clk         (clk),
      .enable      (status_enable),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      tap_status[LOW +: WIDTH] <= status_next[LOW +: WIDTH];
    end
  end

endmodule
