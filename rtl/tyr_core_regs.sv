module tyr_core_regs (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            apb_req,
  input  logic                            apb_write,
  input  logic [11:0]                     apb_addr,
  input  logic [31:0]                     apb_wdata,
  input  logic [255:0]                    apb_key,
  input  logic [95:0]                     apb_nonce,
  output logic                            apb_ack,
  output logic [31:0]                     apb_rdata,
  output logic                            apb_slverr,
  output logic                            apb_busy,

  input  logic                            desc_valid,
  input  logic                            desc_ready,
  output logic                            hold,

  input  logic                            ndp_busy,
  input  logic                            err_bw,
  input  logic                            err_nokey,
  input  logic                            err_ltf,
  input  logic [15:0]                     symbol_cycles,

  input  logic                            key_busy,
  input  logic                            key_loaded,
  output logic                            key_load,
  // slices of one bank run on separate gated clocks
  // verilator lint_off MULTIDRIVEN
  output logic [255:0]                    key,
  output logic [95:0]                     nonce,
  // verilator lint_on MULTIDRIVEN

  input  logic                            bist_hold,
  input  logic [3:0]                      bist_status,
  input  logic [tyr_pkg::ALL_MACROS-1:0]  bist_fail,
  input  logic [15:0]                     bist_cycles,
  output logic                            bist_start,

  output logic                            tbl_req,
  output logic                            tbl_write,
  output logic                            tbl_sel,
  output logic [8:0]                      tbl_index,
  output logic [31:0]                     tbl_wdata,
  input  logic                            tbl_done,
  input  logic [31:0]                     tbl_rdata,

  output logic                            coef_req,
  output logic [1:0]                      coef_part,
  output logic                            coef_write,
  output logic [7:0]                      coef_addr,
  output logic [19:0]                     coef_wdata,
  input  logic                            coef_done,
  input  logic [19:0]                     coef_rdata,

  // verilator lint_off MULTIDRIVEN
  output logic [7:0][9:0]                 csd_step
  // verilator lint_on MULTIDRIVEN
);

  typedef enum logic [1:0] {
    IDLE,
    DECIDE,
    MEMORY,
    ACK
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        desc_taken;
  logic        dropped;
  logic        abandon;
  logic        write;
  logic [11:0] addr;
  logic [31:0] wdata;
  logic [2:0]  error;

  logic        is_status;
  logic        is_error;
  logic        is_key_load;
  logic        is_csd;
  logic        is_bist_ctrl;
  logic        is_bist_status;
  logic        is_bist_fail;
  logic        is_bist_cycles;
  logic        is_symbol_cycles;
  logic        is_table;
  logic        is_coef;
  logic        is_memory;
  logic        refuse;
  logic        load_now;
  logic [31:0] register_rdata;
  logic [31:0] memory_rdata;
  logic        take;
  logic        answer;
  logic        answer_memory;
  logic        response_enable;
  logic        response_clk;
  logic [31:0] response_rdata;
  logic        response_slverr;
  logic        request_clk;
  logic        key_enable;
  logic [255:0] key_next;
  logic [95:0] nonce_next;
  logic        csd_write;
  logic [9:0]  csd_next;

  tyr_sync u_req_sync (
    .clk (clk),
    .d   (apb_req),
    .q   (req_sync)
  );

  // a descriptor taken while a request arrives goes first
  always_ff @(posedge clk) begin
    if (!rst_n)
      desc_taken <= 1'b0;
    else
      desc_taken <= desc_valid && desc_ready;
  end

  // word address decode
  assign is_status = addr == 12'd1;
  assign is_error = addr == 12'd2;
  assign is_key_load = addr == 12'd15;
  assign is_csd = addr[11:3] == 9'd2;
  assign is_bist_ctrl = addr == 12'd24;
  assign is_bist_status = addr == 12'd25;
  assign is_bist_fail = addr >= 12'd26 && addr <= 12'd28;
  assign is_bist_cycles = addr == 12'd29;
  assign is_symbol_cycles = addr == 12'd30;
  assign is_table = addr[11:10] == 2'b01;
  assign is_coef = addr[11:10] == 2'b10;
  assign is_memory = is_table || is_coef;

  // refusals
  always_comb begin
    if (write)
      refuse = (is_memory || is_csd || is_key_load) && (ndp_busy || desc_taken || key_busy || bist_hold);
    else
      refuse = is_memory && (ndp_busy || desc_taken || bist_hold);
  end

  assign load_now = state == DECIDE && !refuse && write && is_key_load && wdata[0];

  always_comb begin
    register_rdata = '0;
    if (is_status)
      register_rdata = {28'd0, bist_status[0], key_busy, key_loaded, ndp_busy};
    if (is_error)
      register_rdata = {29'd0, error};
    if (is_csd)
      register_rdata = {22'd0, csd_step[addr[2:0]]};
    if (is_bist_status)
      register_rdata = {28'd0, bist_status};
    if (is_bist_fail && addr[1:0] == 2'd2)
      register_rdata = bist_fail[31:0];
    if (is_bist_fail && addr[1:0] == 2'd3)
      register_rdata = bist_fail[63:32];
    if (is_bist_fail && addr[1:0] == 2'd0)
      register_rdata = 32'(bist_fail[tyr_pkg::ALL_MACROS-1:64]);
    if (is_bist_cycles)
      register_rdata = {16'd0, bist_cycles};
    if (is_symbol_cycles)
      register_rdata = {16'd0, symbol_cycles};
  end

  always_comb begin
    if (write)
      memory_rdata = '0;
    else if (is_table)
      memory_rdata = tbl_rdata;
    else
      memory_rdata = {6'd0, coef_rdata[19:10], 6'd0, coef_rdata[9:0]};
  end

  // A request dropped by a pclk reset still completes here, but is not acknowledged, so
  // that a later request never takes its answer.
  always_ff @(posedge clk) begin
    if (!rst_n)
      dropped <= 1'b0;
    else if (state == IDLE)
      dropped <= 1'b0;
    else if (!req_sync)
      dropped <= 1'b1;
  end

  assign abandon = dropped || !req_sync;

  // request handling
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      apb_ack <= 1'b0;
      tbl_req <= 1'b0;
      coef_req <= 1'b0;
      bist_start <= 1'b0;
      key_load <= 1'b0;
    end else begin
      tbl_req <= 1'b0;
      coef_req <= 1'b0;
      bist_start <= 1'b0;
      key_load <= load_now;
      case (state)
        IDLE: begin
          if (req_sync)
            state <= DECIDE;
        end
        DECIDE: begin
          if (refuse) begin
            state <= abandon ? IDLE : ACK;
            apb_ack <= !abandon;
          end else if (is_memory) begin
            state <= MEMORY;
            tbl_req <= is_table;
            coef_req <= is_coef;
          end else begin
            state <= abandon ? IDLE : ACK;
            apb_ack <= !abandon;
            bist_start <= write && is_bist_ctrl && wdata[0];
          end
        end
        MEMORY: begin
          if (tbl_done || coef_done) begin
            state <= abandon ? IDLE : ACK;
            apb_ack <= !abandon;
          end
        end
        default: begin
          if (!req_sync) begin
            state <= IDLE;
            apb_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // response, held for the pclk domain until the request falls
  assign answer = state == DECIDE && (refuse || !is_memory);
  assign answer_memory = state == MEMORY && (tbl_done || coef_done);
  assign response_enable = !rst_n || answer || answer_memory;

  always_comb begin
    response_rdata = '0;
    response_slverr = 1'b0;
    if (!rst_n) begin
      response_rdata = '0;
    end else if (answer && refuse) begin
      response_slverr = 1'b1;
    end else if (answer) begin
      response_rdata = write ? '0 : register_rdata;
    end else begin
      response_rdata = memory_rdata;
    end
  end

  tyr_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_enable),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    apb_rdata <= response_rdata;
    apb_slverr <= response_slverr;
  end

  // request taken from the pclk domain, held there until the acknowledge
  assign take = state == IDLE && req_sync;

  tyr_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write <= apb_write;
    addr <= apb_addr;
    wdata <= apb_wdata;
  end

  // Key and nonce are taken in the decision cycle, within five core cycles of the request
  // rising. A pclk reset clears the holding registers one pclk period (seven core cycles)
  // after that at the earliest.
  assign key_enable = !rst_n || load_now;
  assign key_next = rst_n ? apb_key : '0;
  assign nonce_next = rst_n ? apb_nonce : '0;

  for (genvar s = 0; s < 4; s++) begin : g_key
    logic slice_clk;

    tyr_clock_gate u_gate (
      .clk         (clk),
      .enable      (key_enable),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      key[64*s +: 64] <= key_next[64*s +: 64];
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_nonce
    logic slice_clk;

    tyr_clock_gate u_gate (
      .clk         (clk),
      .enable      (key_enable),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      nonce[48*s +: 48] <= nonce_next[48*s +: 48];
    end
  end

  // memory access
  assign tbl_write = write;
  assign tbl_sel = addr[9];
  assign tbl_index = addr[8:0];
  assign tbl_wdata = wdata;
  assign coef_part = addr[9:8];
  assign coef_write = write;
  assign coef_addr = addr[7:0];
  assign coef_wdata = {wdata[25:16], wdata[9:0]};

  // registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      error <= '0;
    else if (state == DECIDE && write && is_error)
      error <= (error & ~wdata[2:0]) | {err_ltf, err_nokey, err_bw};
    else
      error <= error | {err_ltf, err_nokey, err_bw};
  end

  // CSD steps, one gate per stream
  // A step is written one cycle after the decision, from a registered flag, because the
  // refusal logic is too deep for a gate enable. Address and data still hold then, and
  // no NDP can start before the request has ended.
  always_ff @(posedge clk) begin
    if (!rst_n)
      csd_write <= 1'b0;
    else
      csd_write <= state == DECIDE && write && is_csd && !refuse;
  end

  assign csd_next = rst_n ? wdata[9:0] : '0;

  for (genvar s = 0; s < 8; s++) begin : g_csd
    logic enable;
    logic stream_clk;

    assign enable = !rst_n || (csd_write && addr[2:0] == 3'(s));

    tyr_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (stream_clk)
    );

    always_ff @(posedge stream_clk) begin
      csd_step[s] <= csd_next;
    end
  end

  // descriptors wait while a request is in the core
  assign apb_busy = req_sync || state != IDLE;
  assign hold = apb_busy || key_busy || bist_hold;

endmodule
