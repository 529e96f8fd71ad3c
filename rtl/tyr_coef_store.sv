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
  output logic               current_bank,
  output logic [1:0][39:0]   bank_coef,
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

  // two banks of eight stream words, one current and one next. a swap
  // exchanges their roles instead of copying the words.
  logic [39:0] coef [2][8];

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
  logic       data_bank;
  logic       cfg_return;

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

  assign cfg_return = data_valid && data_kind == KIND_CFG;

  logic merged_clk;
  logic rdata_clk;

  tyr_clock_gate u_merged_gate (
    .clk         (clk),
    .enable      (cfg_return),
    .test_enable (scan_en),
    .gated_clk   (merged_clk)
  );

  always_ff @(posedge merged_clk) begin
    cfg_merged <= port_rdata;
    if (cfg_chain) begin
      cfg_merged[39:20] <= cfg_data;
    end else begin
      cfg_merged[19:0] <= cfg_data;
    end
  end

  tyr_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (cfg_return),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (cfg_chain) begin
      cfg_rdata <= cfg_is_write ? '0 : port_rdata[39:20];
    end else begin
      cfg_rdata <= cfg_is_write ? '0 : port_rdata[19:0];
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

  // the write data changes only while a write waits to issue
  logic wdata_clk;

  tyr_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (cfg_state == CFG_WRITE),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    port_wdata <= cfg_merged;
  end

  // address and kind of an issue
  logic issue_clk;

  tyr_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (fill_active || cfg_state == CFG_READ || cfg_state == CFG_WRITE),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (issue_fill) begin
      port_addr <= {fill_sub, fill_stream};
      access_kind <= fill_to_next ? KIND_NEXT : KIND_CUR;
    end else begin
      port_addr <= cfg_word;
      access_kind <= KIND_CFG;
    end
    access_stream <= fill_stream;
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

  // the bank that a returning word goes to, as current in its data cycle
  logic data_clk;

  tyr_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_kind <= access_kind;
    data_stream <= access_stream;
    data_bank <= (access_kind == KIND_NEXT) ^ current_bank ^ swap;
  end

  // bank roles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_bank <= 1'b0;
    end else if (swap) begin
      current_bank <= !current_bank;
    end
  end

  // stream words, one gate each
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar s = 0; s < 8; s++) begin : g_stream
      logic word_clk;

      tyr_clock_gate u_gate (
        .clk         (clk),
        .enable      (data_valid && data_kind != KIND_CFG && data_bank == 1'(b) && data_stream == 3'(s)),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      logic [39:0] word;

      always_ff @(posedge word_clk) begin
        word <= port_rdata[39:0];
      end

      assign coef[b][s] = word;
    end

    assign bank_coef[b] = coef[b][stream];
  end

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
    .scan_en (scan_en),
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
