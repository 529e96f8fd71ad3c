module tyr_bist_ctrl (
  input  logic                            clk,
  input  logic                            rst_n,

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
  output logic [tyr_pkg::ALL_MACROS-1:0]  fail,
  output logic [15:0]                     cycles,

  output logic [tyr_pkg::ALL_MACROS+3:0]  tap_status,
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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      running <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
      mode <= 1'b0;
      start <= 1'b0;
      fail <= '0;
      cycles <= '0;
    end else begin
      start <= 1'b0;
      if (running && cycles != 16'hffff)
        cycles <= cycles + 16'd1;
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
            fail <= '0;
            cycles <= '0;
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
          fail <= engine_fail;
        end
      endcase
    end
  end

  assign status = {|fail, refused, done, running};

  // status to the tap, held while its toggle crosses
  tyr_sync u_tap_status_ack_sync (
    .clk (clk),
    .d   (tap_status_ack),
    .q   (tap_status_ack_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_status <= '0;
      tap_status_toggle <= 1'b0;
    end else if (tap_status_ack_sync == tap_status_toggle) begin
      tap_status <= {fail, status};
      tap_status_toggle <= !tap_status_toggle;
    end
  end

endmodule
