module tyr_apb (
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         core_rst_n,

  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [15:0]  paddr,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  output logic         core_req,
  output logic         core_write,
  output logic [11:0]  core_addr,
  output logic [31:0]  core_wdata,
  input  logic         core_ack,
  input  logic [31:0]  core_rdata,
  input  logic         core_slverr,

  output logic [255:0] key,
  output logic [95:0]  nonce
);

  localparam logic [7:0] REVISION = 8'd3;
  localparam logic [31:0] ID_BASE = 32'h5459_0000 + 32'(256 * tyr_pkg::LANES);

  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        ack_sync;

  logic [13:0] word;
  logic        low_page;
  logic        is_id;
  logic        is_key;
  logic        is_nonce;
  logic        is_core_rw;
  logic        is_core_ro;
  logic        is_core_wo;
  logic        is_local;
  logic        is_core;
  logic        bad_access;
  logic [31:0] local_rdata;
  logic [7:0]  revision;

  logic        finish;
  logic        finish_error;
  logic [31:0] finish_rdata;

  tyr_sync u_ack_sync (
    .clk (pclk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  tyr_revision #(
    .VALUE (REVISION)
  ) u_revision (
    .revision (revision)
  );

  // address map
  assign word = paddr[15:2];
  assign low_page = word[13:5] == '0;
  assign is_id = word == 14'd0;
  assign is_key = low_page && word[4:0] >= 5'd4 && word[4:0] <= 5'd11;
  assign is_nonce = low_page && word[4:0] >= 5'd12 && word[4:0] <= 5'd14;
  assign is_core_ro = low_page && (word[4:0] == 5'd1 || (word[4:0] >= 5'd25 && word[4:0] <= 5'd30));
  assign is_core_wo = low_page && (word[4:0] == 5'd15 || word[4:0] == 5'd24);
  assign is_core_rw = (low_page && (word[4:0] == 5'd2 || (word[4:0] >= 5'd16 && word[4:0] <= 5'd23)))
                   || paddr[15:12] == 4'h1
                   || paddr[15:12] == 4'h2;
  assign is_local = is_id || is_key || is_nonce;
  assign is_core = is_core_ro || is_core_wo || is_core_rw;

  // alignment, strobes, unlisted addresses and writes to read-only registers
  assign bad_access = paddr[1:0] != 2'b00
                   || (pwrite && pstrb != 4'hf)
                   || !(is_local || is_core)
                   || (pwrite && (is_id || is_core_ro));

  always_comb begin
    local_rdata = '0;
    if (is_id)
      local_rdata = {ID_BASE[31:8], revision};
    for (int i = 0; i < 3; i++)
      if (is_nonce && word[1:0] == 2'(i))
        local_rdata = nonce[95 - 32 * i -: 32];
  end

  // response of this cycle
  always_comb begin
    finish = 1'b0;
    finish_error = 1'b0;
    finish_rdata = '0;
    case (state)
      IDLE: begin
        if (psel) begin
          if (bad_access || (is_core && !core_rst_n)) begin
            finish = 1'b1;
            finish_error = 1'b1;
          end else if (is_local) begin
            finish = 1'b1;
            finish_rdata = local_rdata;
          end
        end
      end
      START: begin
        if (!core_rst_n) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end
      end
      WAIT: begin
        if (!core_rst_n) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end else if (ack_sync) begin
          finish = 1'b1;
          finish_error = core_slverr;
          finish_rdata = core_rdata;
        end
      end
      default: begin
      end
    endcase
  end

  // transfer state
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= IDLE;
      core_req <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      if (finish) begin
        state <= RESPOND;
        core_req <= 1'b0;
        pready <= 1'b1;
        pslverr <= finish_error;
        prdata <= finish_rdata;
      end else begin
        case (state)
          IDLE: begin
            if (psel)
              state <= START;
          end
          START: begin
            if (!ack_sync) begin
              state <= WAIT;
              core_req <= 1'b1;
            end
          end
          RESPOND: begin
            if (psel && penable) begin
              state <= IDLE;
              pready <= 1'b0;
              pslverr <= 1'b0;
              prdata <= '0;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // request held for the core
  always_ff @(posedge pclk) begin
    if (state == IDLE && psel) begin
      core_write <= pwrite;
      core_addr <= paddr[13:2];
      core_wdata <= pwdata;
    end
  end

  // key and nonce holding registers
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      key <= '0;
      nonce <= '0;
    end else if (state == IDLE && psel && pwrite && !bad_access) begin
      for (int i = 0; i < 8; i++)
        if (is_key && word[4:0] == 5'(4 + i))
          key[255 - 32 * i -: 32] <= pwdata;
      for (int i = 0; i < 3; i++)
        if (is_nonce && word[4:0] == 5'(12 + i))
          nonce[95 - 32 * i -: 32] <= pwdata;
    end
  end

endmodule
