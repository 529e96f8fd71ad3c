module tyr_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,

  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        bist_req,
  input  logic        bist_ack,
  input  logic [74:0] bist_status,
  input  logic        status_toggle,
  output logic        status_ack
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1000_5a53;

  state_t      state;
  state_t      next_state;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [74:0] dr_shift;
  logic        controller_clear_n;
  logic        request_clear_n;
  logic        ack_sync;
  logic        toggle_sync;
  logic [74:0] status_held;
  logic        start;

  // test mode blocks the asynchronous clears so that these flops stay in the chains
  assign controller_clear_n = trst_n | test_mode;
  assign request_clear_n = (rst_n & core_rst_n) | test_mode;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge controller_clear_n) begin
    if (!controller_clear_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR)
      ir_shift <= 4'b0101;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  always_ff @(posedge tck or negedge controller_clear_n) begin
    if (!controller_clear_n)
      instruction <= IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= IDCODE;
    else if (state == UPDATE_IR)
      instruction <= ir_shift;
  end

  // data registers share one shift register, tdi enters at the top of the selected length
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:       dr_shift <= 75'(IDCODE_VALUE);
        MBIST_STATUS: dr_shift <= status_held;
        default:      dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE:       dr_shift[31:0] <= {tdi, dr_shift[31:1]};
        MBIST_STATUS: dr_shift <= {tdi, dr_shift[74:1]};
        default:      dr_shift[0] <= tdi;
      endcase
    end
  end

  // tdo changes on the falling edge
  always_ff @(negedge tck) begin
    if (state == SHIFT_IR)
      tdo <= ir_shift[0];
    else if (state == SHIFT_DR)
      tdo <= dr_shift[0];
    else
      tdo <= 1'b0;
  end

  // bist start request to the core
  assign start = state == UPDATE_DR && instruction == MBIST_CTRL && dr_shift[0];

  tyr_sync u_ack_sync (
    .clk (tck),
    .d   (bist_ack),
    .q   (ack_sync)
  );

  always_ff @(posedge tck or negedge request_clear_n) begin
    if (!request_clear_n)
      bist_req <= 1'b0;
    else if (start)
      bist_req <= 1'b1;
    else if (ack_sync)
      bist_req <= 1'b0;
  end

  // bist status from the core, taken when its toggle changes
  tyr_sync u_toggle_sync (
    .clk (tck),
    .d   (status_toggle),
    .q   (toggle_sync)
  );

  always_ff @(posedge tck) begin
    if (!rst_n) begin
      status_ack <= 1'b0;
      status_held <= '0;
    end else if (toggle_sync != status_ack) begin
      status_ack <= toggle_sync;
      status_held <= bist_status;
    end
  end

endmodule
