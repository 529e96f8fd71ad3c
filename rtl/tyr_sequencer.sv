module tyr_sequencer
  import tyr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,
  input  logic                 scan_en,

  input  logic                 desc_valid,
  output logic                 desc_ready,
  input  logic [63:0]          desc_data,

  input  logic                 hold,
  input  logic                 key_busy,
  input  logic                 key_loaded,
  input  logic                 bist_busy,
  input  logic                 builder_busy,
  input  logic [3:0]           credit,

  output logic                 ndp_busy,
  output logic                 credits_full,
  output logic                 err_bw,
  output logic                 err_nokey,
  output logic                 err_ltf,
  output logic [15:0]          symbol_cycles,

  output logic                 ks_start,
  output logic [31:0]          ks_ctr,
  output logic                 ks_stop,
  output logic                 ks_take,
  input  logic [3*LANES-1:0]   ks_bits,
  input  logic                 ks_avail,

  output logic                 step_data,
  output logic                 step_header,
  output logic                 step_prime,
  output logic                 step_first,
  output logic                 step_last,
  output logic [2:0]           step_stream,
  output logic                 step_last_stream,
  output logic [2:0]           step_symbol,
  output logic [12:0]          step_tone,
  output logic [3*LANES-1:0]   step_keys,

  output logic [2:0]           ndp_bw,
  output logic [2:0]           ndp_nss,
  output logic [2:0]           ndp_nltf,
  output logic                 ndp_secure,
  output logic                 ndp_smooth,
  output logic [15:0]          ndp_punct
);

  localparam int HEADER_GAP = 16;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    GAP,
    PRIME,
    WAIT,
    RUN
  } state_t;

  // start tone of the last group of a bandwidth
  function automatic logic [12:0] last_group_tone(int bw);
    int tones;
    tones = 256 << bw;
    return 13'(LANES * ((tones + LANES - 1) / LANES - 1));
  endfunction

  localparam logic [12:0] LAST_TONE_20 = last_group_tone(0);
  localparam logic [12:0] LAST_TONE_40 = last_group_tone(1);
  localparam logic [12:0] LAST_TONE_80 = last_group_tone(2);
  localparam logic [12:0] LAST_TONE_160 = last_group_tone(3);
  localparam logic [12:0] LAST_TONE_320 = last_group_tone(4);

  state_t          state;
  logic            port_ready;
  logic            accept;
  logic            pending;
  logic [58:0]     desc_held;
  logic            start;
  logic            bad_bw;
  logic            no_key;
  logic            few_ltf;
  logic [4:0]      gap_count;
  logic [12:0]     last_tone;
  logic [2:0]      symbol;
  logic [12:0]     tone;
  logic [2:0]      stream;
  logic            last_group;
  logic            last_stream;
  logic            stall;
  logic            issue;
  logic [3:0][1:0] credits;
  logic            credits_ready;
  logic            symbol_start;
  logic [15:0]     symbol_count;
  logic            port_clk;
  logic            ndp_clk;
  logic            walking;
  logic            step_clk;

  // descriptor intake
  // desc_ready falls with the port's copy of the core reset, which is asserted
  // asynchronously, and not at the next edge, because a descriptor taken at that
  // edge would be lost in the reset. port_ready stays low until the core reset is
  // released, so the copies may release in either order.
  assign desc_ready = port_ready && port_rst_n;
  assign accept = desc_valid && desc_ready;

  // The port register takes desc_data in every cycle that desc_ready is high, and a
  // transfer only sets the pending flag, so the port's short input budget reaches a
  // few flops. The descriptor is judged and copied in the next cycle. The gate follows
  // port_ready, the register behind desc_ready, because an enable from the port would
  // have no time left.
  tyr_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_ready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  // the LTF count is compared as the descriptor arrives, which keeps the
  // comparison off the path from the held descriptor to the start
  always_ff @(posedge port_clk) begin
    desc_held <= {desc_data[63:16], desc_data[10:0]};
    few_ltf <= desc_data[8:6] < desc_data[5:3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending <= 1'b0;
    else
      pending <= accept;
  end

  assign bad_bw = desc_held[2:0] > 3'd4;
  assign no_key = desc_held[9] && !key_loaded;
  assign start = pending && !bad_bw && !no_key && !few_ltf;

  // NDP fields
  tyr_clock_gate u_ndp_gate (
    .clk         (clk),
    .enable      (pending),
    .test_enable (scan_en),
    .gated_clk   (ndp_clk)
  );

  always_ff @(posedge ndp_clk) begin
    ndp_bw <= desc_held[2:0];
    ndp_nss <= desc_held[5:3];
    ndp_nltf <= desc_held[8:6];
    ndp_secure <= desc_held[9];
    ndp_smooth <= desc_held[10];
    ndp_punct <= desc_held[26:11];
    ks_ctr <= desc_held[58:27];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
      err_bw <= 1'b0;
      err_nokey <= 1'b0;
      err_ltf <= 1'b0;
    end else begin
      port_ready <= state == IDLE && !start && !accept && !builder_busy && !hold && !key_busy && !bist_busy;
      err_bw <= pending && bad_bw;
      err_nokey <= pending && no_key && !bad_bw;
      err_ltf <= pending && few_ltf && !bad_bw && !no_key;
    end
  end

  // walk
  assign last_group = tone == last_tone;
  assign last_stream = stream == ndp_nss;
  assign stall = ndp_secure && !ks_avail;
  assign issue = state == RUN && !stall;
  assign credits_ready = credits[0] != 2'd0 && credits[1] != 2'd0 && credits[2] != 2'd0 && credits[3] != 2'd0;
  assign symbol_start = state == WAIT && credits_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ks_start <= 1'b0;
      ks_stop <= 1'b0;
    end else begin
      ks_start <= 1'b0;
      ks_stop <= 1'b0;
      unique case (state)
        IDLE: begin
          if (start) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          ks_start <= ndp_secure;
          state <= GAP;
        end
        GAP: begin
          if (gap_count == 5'(HEADER_GAP - 1)) begin
            state <= PRIME;
          end
        end
        PRIME: begin
          state <= WAIT;
        end
        WAIT: begin
          if (credits_ready) begin
            state <= RUN;
          end
        end
        default: begin
          if (issue && last_stream && last_group) begin
            if (symbol == ndp_nltf) begin
              ks_stop <= ndp_secure;
              state <= IDLE;
            end else begin
              state <= PRIME;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == HEADER) begin
      gap_count <= 5'd0;
      symbol <= 3'd0;
      unique case (ndp_bw)
        3'd0: last_tone <= LAST_TONE_20;
        3'd1: last_tone <= LAST_TONE_40;
        3'd2: last_tone <= LAST_TONE_80;
        3'd3: last_tone <= LAST_TONE_160;
        default: last_tone <= LAST_TONE_320;
      endcase
    end else if (state == GAP) begin
      gap_count <= gap_count + 5'd1;
    end

    if (state == PRIME) begin
      tone <= 13'd0;
      stream <= 3'd0;
    end else if (issue) begin
      if (last_stream) begin
        stream <= 3'd0;
        if (last_group) begin
          symbol <= symbol + 3'd1;
        end else begin
          tone <= tone + 13'(LANES);
        end
      end else begin
        stream <= stream + 3'd1;
      end
    end
  end

  assign ks_take = issue && ndp_secure;

  // step register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_data <= 1'b0;
      step_header <= 1'b0;
      step_prime <= 1'b0;
    end else begin
      step_data <= issue;
      step_header <= state == HEADER;
      step_prime <= state == PRIME;
    end
  end

  // The builder reads these only with step_data, so they load in every RUN cycle and
  // a stalled cycle's value goes unused.
  assign walking = state == RUN;

  tyr_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (walking),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_first <= tone == 13'd0 && stream == 3'd0;
    step_last <= last_group && last_stream;
    step_stream <= stream;
    step_last_stream <= last_stream;
    step_symbol <= symbol;
    step_tone <= tone;
    step_keys <= ndp_secure ? ks_bits : '0;
  end

  // credits, one counter per partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= {4{2'd2}};
    end else begin
      for (int p = 0; p < 4; p++) begin
        credits[p] <= credits[p] - 2'(symbol_start) + 2'(credit[p]);
      end
    end
  end

  assign credits_full = credits == {4{2'd2}};

  // cycles between the first words of consecutive symbols
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_count <= 16'd0;
      symbol_cycles <= 16'd0;
    end else if (issue && tone == 13'd0 && stream == 3'd0) begin
      symbol_count <= 16'd1;
      if (symbol != 3'd0) begin
        symbol_cycles <= symbol_count;
      end
    end else if (symbol_count != 16'hFFFF) begin
      symbol_count <= symbol_count + 16'd1;
    end
  end

  // a descriptor taken in the last cycle counts as running, for the refusals of the
  // register block and the BIST controller
  assign ndp_busy = state != IDLE || start || builder_busy;

endmodule
