module tyr_coef_store (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  tyr_pkg::bist_bus_t bist,
  output logic               bist_fail,
  input  logic               load_all,
  input  logic               swap,
  input  logic [3:0]         next_sub,
  input  logic [2:0]         stream,
  output logic [39:0]        cur_coef,
  output logic [39:0]        next_coef,
  input  logic               cfg_valid,
  input  logic               cfg_write,
  input  logic [7:0]         cfg_addr,
  input  logic [19:0]        cfg_wdata,
  output logic               cfg_done,
  output logic [19:0]        cfg_rdata
);

  localparam logic [1:0] KIND_CUR = 2'd0;
  localparam logic [1:0] KIND_NEXT = 2'd1;
  localparam logic [1:0] KIND_CFG = 2'd2;

  localparam logic [1:0] CFG_IDLE = 2'd0;
  localparam logic [1:0] CFG_READ = 2'd1;
  localparam logic [1:0] CFG_WAIT = 2'd2;
  localparam logic [1:0] CFG_WRITE = 2'd3;

  logic [39:0] cur [8];
  logic [39:0] next [8];

  logic       fill_active;
  logic       fill_to_next;
  logic       fill_then_next;
  logic [3:0] fill_sub;
  logic [3:0] fill_next_sub;
  logic [2:0] fill_stream;

  logic [1:0]  cfg_state;
  logic        cfg_is_write;
  logic [6:0]  cfg_word;
  logic        cfg_chain;
  logic [19:0] cfg_data;
  logic [63:0] cfg_merged;

  logic        port_ce;
  logic        port_we;
  logic [6:0]  port_addr;
  logic [63:0] port_wdata;
  logic [63:0] port_rdata;

  logic       access_valid;
  logic [1:0] access_kind;
  logic [2:0] access_stream;
  logic       data_valid;
  logic [1:0] data_kind;
  logic [2:0] data_stream;

  logic       issue_fill;
  logic       issue_cfg_read;
  logic       issue_cfg_write;

  // subchannel fill sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      fill_to_next <= 1'b0;
      fill_then_next <= 1'b0;
      fill_sub <= '0;
      fill_next_sub <= '0;
      fill_stream <= '0;
    end else if (load_all) begin
      fill_active <= 1'b1;
      fill_to_next <= 1'b0;
      fill_then_next <= 1'b1;
      fill_sub <= '0;
      fill_next_sub <= next_sub;
      fill_stream <= '0;
    end else if (swap) begin
      fill_active <= 1'b1;
      fill_to_next <= 1'b1;
      fill_then_next <= 1'b0;
      fill_sub <= next_sub;
      fill_stream <= '0;
    end else if (fill_active) begin
      fill_stream <= fill_stream + 1'b1;
      if (fill_stream == 3'd7) begin
        if (fill_then_next) begin
          fill_to_next <= 1'b1;
          fill_then_next <= 1'b0;
          fill_sub <= fill_next_sub;
        end else begin
          fill_active <= 1'b0;
        end
      end
    end
  end

  // configuration access, a read-modify-write for writes
  assign issue_fill = fill_active;
  assign issue_cfg_read = !fill_active && cfg_state == CFG_READ;
  assign issue_cfg_write = !fill_active && cfg_state == CFG_WRITE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_state <= CFG_IDLE;
      cfg_done <= 1'b0;
    end else begin
      cfg_done <= 1'b0;
      case (cfg_state)
        CFG_IDLE: begin
          if (cfg_valid) begin
            cfg_state <= CFG_READ;
          end
        end
        CFG_READ: begin
          if (issue_cfg_read) begin
            cfg_state <= CFG_WAIT;
          end
        end
        CFG_WAIT: begin
          if (data_valid && data_kind == KIND_CFG) begin
            if (cfg_is_write) begin
              cfg_state <= CFG_WRITE;
            end else begin
              cfg_state <= CFG_IDLE;
              cfg_done <= 1'b1;
            end
          end
        end
        default: begin
          if (issue_cfg_write) begin
            cfg_state <= CFG_IDLE;
            cfg_done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_state == CFG_IDLE && cfg_valid) begin
      cfg_is_write <= cfg_write;
      cfg_word <= cfg_addr[7:1];
      cfg_chain <= cfg_addr[0];
      cfg_data <= cfg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid && data_kind == KIND_CFG) begin
      cfg_merged <= port_rdata;
      if (cfg_chain) begin
        cfg_merged[39:20] <= cfg_data;
        cfg_rdata <= cfg_is_write ? '0 : port_rdata[39:20];
      end else begin
        cfg_merged[19:0] <= cfg_data;
        cfg_rdata <= cfg_is_write ? '0 : port_rdata[19:0];
      end
    end
  end

  // memory port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ce <= 1'b0;
      port_we <= 1'b0;
    end else begin
      port_ce <= issue_fill || issue_cfg_read || issue_cfg_write;
      port_we <= !issue_fill && issue_cfg_write;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_fill) begin
      port_addr <= {fill_sub, fill_stream};
    end else begin
      port_addr <= cfg_word;
    end
    port_wdata <= cfg_merged;
  end

  // read data returns two cycles after the issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      access_valid <= issue_fill || issue_cfg_read;
      data_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_fill) begin
      access_kind <= fill_to_next ? KIND_NEXT : KIND_CUR;
    end else begin
      access_kind <= KIND_CFG;
    end
    access_stream <= fill_stream;
    data_kind <= access_kind;
    data_stream <= access_stream;
  end

  // current and next subchannel words of every stream
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (data_valid && data_kind == KIND_CUR && data_stream == 3'(s)) begin
        cur[s] <= port_rdata[39:0];
      end else if (swap) begin
        cur[s] <= next[s];
      end
      if (data_valid && data_kind == KIND_NEXT && data_stream == 3'(s)) begin
        next[s] <= port_rdata[39:0];
      end
    end
  end

  assign cur_coef = cur[stream];
  assign next_coef = next[stream];

  // coefficient macro
  logic        mem_ce;
  logic        mem_we;
  logic [6:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;

  tyr_bist_collar #(
    .WIDTH (64),
    .ABITS (7)
  ) u_collar (
    .clk     (clk),
    .rst_n   (rst_n),
    .bist    (bist),
    .f_ce    (port_ce),
    .f_we    (port_we),
    .f_addr  (port_addr),
    .f_wdata (port_wdata),
    .f_rdata (port_rdata),
    .m_ce    (mem_ce),
    .m_we    (mem_we),
    .m_addr  (mem_addr),
    .m_wdata (mem_wdata),
    .m_rdata (mem_rdata),
    .fail    (bist_fail)
  );

  tyr_sram_128x64 u_mem (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mem_ce),
    .we      (mem_we),
    .addr    (mem_addr),
    .wdata   (mem_wdata),
    .rdata   (mem_rdata)
  );

endmodule
