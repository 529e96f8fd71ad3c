module tyr_snd
  import tyr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         tck,
  input  logic         trst_n,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,

  output logic         ifft0_valid,
  input  logic         ifft0_ready,
  output logic [127:0] ifft0_data,
  output logic         ifft0_last,
  output logic         ifft1_valid,
  input  logic         ifft1_ready,
  output logic [127:0] ifft1_data,
  output logic         ifft1_last,
  output logic         ifft2_valid,
  input  logic         ifft2_ready,
  output logic [127:0] ifft2_data,
  output logic         ifft2_last,
  output logic         ifft3_valid,
  input  logic         ifft3_ready,
  output logic [127:0] ifft3_data,
  output logic         ifft3_last,
  output logic         ifft4_valid,
  input  logic         ifft4_ready,
  output logic [127:0] ifft4_data,
  output logic         ifft4_last,
  output logic         ifft5_valid,
  input  logic         ifft5_ready,
  output logic [127:0] ifft5_data,
  output logic         ifft5_last,
  output logic         ifft6_valid,
  input  logic         ifft6_ready,
  output logic [127:0] ifft6_data,
  output logic         ifft6_last,
  output logic         ifft7_valid,
  input  logic         ifft7_ready,
  output logic [127:0] ifft7_data,
  output logic         ifft7_last,

  input  logic [63:0]  scan_in,
  output logic [63:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // resets
  logic core_rst_n;
  logic apb_rst_n;
  logic tap_rst_n;
  logic core_rst_pclk_n;
  logic port_rst_n;
  logic core_rst_tck_n;

  // apb handshake
  logic         apb_req;
  logic         apb_write;
  logic [11:0]  apb_addr;
  logic [31:0]  apb_wdata;
  logic         apb_ack;
  logic [31:0]  apb_rdata;
  logic         apb_slverr;
  logic         apb_busy;
  logic [255:0] apb_key;
  logic [95:0]  apb_nonce;

  // core control
  logic             hold;
  logic             ndp_busy;
  logic             credits_full;
  logic             err_bw;
  logic             err_nokey;
  logic             err_ltf;
  logic [15:0]      symbol_cycles;
  logic [7:0][9:0]  csd_step;

  // keys
  logic               key_load;
  logic [255:0]       key;
  logic [95:0]        nonce;
  logic [14:0][127:0] round_key;
  logic               key_busy;
  logic               key_loaded;

  // keystream
  logic               ks_start;
  logic [31:0]        ks_ctr;
  logic               ks_stop;
  logic               ks_take;
  logic [3*LANES-1:0] ks_bits;
  logic               ks_avail;

  // sequencer to builder
  logic               step_data;
  logic               step_header;
  logic               step_prime;
  logic               step_first;
  logic               step_last;
  logic [2:0]         step_stream;
  logic               step_last_stream;
  logic [2:0]         step_symbol;
  logic [12:0]        step_tone;
  logic [3*LANES-1:0] step_keys;
  logic               builder_busy;
  logic [2:0]         ndp_bw;
  logic [2:0]         ndp_nss;
  logic [2:0]         ndp_nltf;
  logic               ndp_secure;
  logic               ndp_smooth;
  logic [15:0]        ndp_punct;
  logic [BC_BITS-1:0] bc_data;

  // table and coefficient access
  logic        tbl_req;
  logic        tbl_write;
  logic        tbl_sel;
  logic [8:0]  tbl_index;
  logic [31:0] tbl_wdata;
  logic        tbl_done;
  logic [31:0] tbl_rdata;
  logic        coef_req;
  logic [1:0]  coef_part;
  logic        coef_write;
  logic [7:0]  coef_addr;
  logic [19:0] coef_wdata;
  logic        coef_done;
  logic [19:0] coef_rdata;

  // bist
  logic                   bist_hold;
  logic                   bist_apb_start;
  logic                   bist_mode;
  logic                   bist_start;
  logic [3:0]             bist_status;
  logic [ALL_MACROS-1:0]  bist_fail;
  logic [15:0]            bist_cycles;
  logic [ALL_MACROS-1:0]  engine_fail;
  logic [4:0]             engine_done;
  bist_bus_t              engine_bus;
  bist_bus_t              top_bist_bus;
  logic                   top_bist_busy;
  logic                   top_bist_done;
  logic [1:0]             table_fail;
  logic                   buffer_fail;
  logic                   tap_bist_req;
  logic                   tap_bist_ack;
  logic [ALL_MACROS+3:0]  tap_status;
  logic                   tap_status_toggle;
  logic                   tap_status_ack;

  // arms to the partitions
  logic                   arm_a_rst_n;
  logic                   arm_b_rst_n;
  logic [BC_BITS-1:0]     arm_a_bc_data;
  logic [BC_BITS-1:0]     arm_b_bc_data;
  logic                   arm_a_cfg_write;
  logic [7:0]             arm_a_cfg_addr;
  logic [19:0]            arm_a_cfg_wdata;
  logic                   arm_b_cfg_write;
  logic [7:0]             arm_b_cfg_addr;
  logic [19:0]            arm_b_cfg_wdata;
  logic                   arm_a_bist_mode;
  logic                   arm_a_bist_start;
  logic                   arm_b_bist_mode;
  logic                   arm_b_bist_start;
  logic [3:0]             part_cfg_valid;
  logic [3:0]             part_cfg_done;
  logic [3:0][19:0]       part_cfg_rdata;
  logic [3:0]             part_credit;
  logic [3:0]             credit;
  logic [3:0]             part_bist_done;
  logic [3:0][16:0]       part_bist_fail;
  logic [3:0]             bist_done;
  logic [3:0][16:0]       bist_part_fail;
  logic [3:0][11:0]       part_scan_out;

  // reset synchronizers
  tyr_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  // a copy of its own for desc_ready, whose fall would otherwise run through
  // the core reset's buffer tree
  tyr_reset_sync u_core_reset_port (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (port_rst_n)
  );

  tyr_reset_sync u_apb_reset (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

  tyr_reset_sync u_tap_reset (
    .clk       (tck),
    .arst_n    (trst_n),
    .test_mode (test_mode),
    .rst_n     (tap_rst_n)
  );

  tyr_reset_sync u_core_reset_pclk (
    .clk       (pclk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_pclk_n)
  );

  tyr_reset_sync u_core_reset_tck (
    .clk       (tck),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_tck_n)
  );

  // apb slave, pclk domain
  tyr_apb u_apb (
    .pclk        (pclk),
    .rst_n       (apb_rst_n),
    .core_rst_n  (core_rst_pclk_n),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .paddr       (apb_paddr),
    .pwdata      (apb_pwdata),
    .pstrb       (apb_pstrb),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .core_req    (apb_req),
    .core_write  (apb_write),
    .core_addr   (apb_addr),
    .core_wdata  (apb_wdata),
    .core_ack    (apb_ack),
    .core_rdata  (apb_rdata),
    .core_slverr (apb_slverr),
    .key         (apb_key),
    .nonce       (apb_nonce)
  );

  // tap, tck domain
  tyr_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .rst_n         (tap_rst_n),
    .core_rst_n    (core_rst_tck_n),
    .test_mode     (test_mode),
    .tms           (tap_tms),
    .tdi           (tap_tdi),
    .tdo           (tap_tdo),
    .bist_req      (tap_bist_req),
    .bist_ack      (tap_bist_ack),
    .bist_status   (tap_status),
    .status_toggle (tap_status_toggle),
    .status_ack    (tap_status_ack)
  );

  // core registers
  tyr_core_regs u_core_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .apb_req       (apb_req),
    .apb_write     (apb_write),
    .apb_addr      (apb_addr),
    .apb_wdata     (apb_wdata),
    .apb_key       (apb_key),
    .apb_nonce     (apb_nonce),
    .apb_ack       (apb_ack),
    .apb_rdata     (apb_rdata),
    .apb_slverr    (apb_slverr),
    .apb_busy      (apb_busy),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .hold          (hold),
    .ndp_busy      (ndp_busy),
    .err_bw        (err_bw),
    .err_nokey     (err_nokey),
    .err_ltf       (err_ltf),
    .symbol_cycles (symbol_cycles),
    .key_busy      (key_busy),
    .key_loaded    (key_loaded),
    .key_load      (key_load),
    .key           (key),
    .nonce         (nonce),
    .bist_hold     (bist_hold),
    .bist_status   (bist_status),
    .bist_fail     (bist_fail),
    .bist_cycles   (bist_cycles),
    .bist_start    (bist_apb_start),
    .tbl_req       (tbl_req),
    .tbl_write     (tbl_write),
    .tbl_sel       (tbl_sel),
    .tbl_index     (tbl_index),
    .tbl_wdata     (tbl_wdata),
    .tbl_done      (tbl_done),
    .tbl_rdata     (tbl_rdata),
    .coef_req      (coef_req),
    .coef_part     (coef_part),
    .coef_write    (coef_write),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .coef_done     (coef_done),
    .coef_rdata    (coef_rdata),
    .csd_step      (csd_step)
  );

  // memory bist
  tyr_bist_ctrl u_bist_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .apb_start         (bist_apb_start),
    .apb_busy          (apb_busy),
    .tap_req           (tap_bist_req),
    .tap_ack           (tap_bist_ack),
    .ndp_busy          (ndp_busy),
    .key_busy          (key_busy),
    .credits_full      (credits_full),
    .hold              (bist_hold),
    .mode              (bist_mode),
    .start             (bist_start),
    .engine_done       (engine_done),
    .engine_fail       (engine_fail),
    .status            (bist_status),
    .fail              (bist_fail),
    .cycles            (bist_cycles),
    .tap_status        (tap_status),
    .tap_status_toggle (tap_status_toggle),
    .tap_status_ack    (tap_status_ack)
  );

  tyr_bist_engine #(
    .DEPTH (256)
  ) u_bist_engine (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .start   (bist_start),
    .bus     (engine_bus),
    .busy    (top_bist_busy),
    .done    (top_bist_done)
  );

  // the mode select comes from one flop, as in the partitions, for case analysis
  always_comb begin
    top_bist_bus = engine_bus;
    top_bist_bus.mode = bist_mode;
  end

  assign engine_done = {bist_done, top_bist_done};
  assign engine_fail = {bist_part_fail, buffer_fail, table_fail};

  // keys and keystream
  tyr_key_expand u_key_expand (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .load       (key_load),
    .key        (key),
    .round_key  (round_key),
    .busy       (key_busy),
    .key_loaded (key_loaded)
  );

  tyr_keystream u_keystream (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .round_key (round_key),
    .start     (ks_start),
    .nonce     (nonce),
    .ctr       (ks_ctr),
    .stop      (ks_stop),
    .take      (ks_take),
    .bits      (ks_bits),
    .avail     (ks_avail),
    .bist      (top_bist_bus),
    .bist_fail (buffer_fail)
  );

  // descriptor intake and walk
  tyr_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (port_rst_n),
    .scan_en          (scan_en),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .hold             (hold),
    .key_busy         (key_busy),
    .key_loaded       (key_loaded),
    .bist_busy        (bist_hold),
    .builder_busy     (builder_busy),
    .credit           (credit),
    .ndp_busy         (ndp_busy),
    .credits_full     (credits_full),
    .err_bw           (err_bw),
    .err_nokey        (err_nokey),
    .err_ltf          (err_ltf),
    .symbol_cycles    (symbol_cycles),
    .ks_start         (ks_start),
    .ks_ctr           (ks_ctr),
    .ks_stop          (ks_stop),
    .ks_take          (ks_take),
    .ks_bits          (ks_bits),
    .ks_avail         (ks_avail),
    .step_data        (step_data),
    .step_header      (step_header),
    .step_prime       (step_prime),
    .step_first       (step_first),
    .step_last        (step_last),
    .step_stream      (step_stream),
    .step_last_stream (step_last_stream),
    .step_symbol      (step_symbol),
    .step_tone        (step_tone),
    .step_keys        (step_keys),
    .ndp_bw           (ndp_bw),
    .ndp_nss          (ndp_nss),
    .ndp_nltf         (ndp_nltf),
    .ndp_secure       (ndp_secure),
    .ndp_smooth       (ndp_smooth),
    .ndp_punct        (ndp_punct)
  );

  tyr_builder u_builder (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .step_data        (step_data),
    .step_header      (step_header),
    .step_prime       (step_prime),
    .step_first       (step_first),
    .step_last        (step_last),
    .step_stream      (step_stream),
    .step_last_stream (step_last_stream),
    .step_symbol      (step_symbol),
    .step_tone        (step_tone),
    .step_keys        (step_keys),
    .busy             (builder_busy),
    .ndp_bw           (ndp_bw),
    .ndp_nss          (ndp_nss),
    .ndp_nltf         (ndp_nltf),
    .ndp_smooth       (ndp_smooth),
    .ndp_punct        (ndp_punct),
    .csd_step         (csd_step),
    .bc_data          (bc_data),
    .tbl_req          (tbl_req),
    .tbl_write        (tbl_write),
    .tbl_sel          (tbl_sel),
    .tbl_index        (tbl_index),
    .tbl_wdata        (tbl_wdata),
    .tbl_done         (tbl_done),
    .tbl_rdata        (tbl_rdata),
    .bist             (top_bist_bus),
    .bist_fail        (table_fail)
  );

  // fan-out to the two arms
  tyr_fanout u_fanout (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .bc_data          (bc_data),
    .arm_a_bc_data    (arm_a_bc_data),
    .arm_b_bc_data    (arm_b_bc_data),
    .arm_a_rst_n      (arm_a_rst_n),
    .arm_b_rst_n      (arm_b_rst_n),
    .coef_req         (coef_req),
    .coef_part        (coef_part),
    .coef_write       (coef_write),
    .coef_addr        (coef_addr),
    .coef_wdata       (coef_wdata),
    .coef_done        (coef_done),
    .coef_rdata       (coef_rdata),
    .part_cfg_valid   (part_cfg_valid),
    .arm_a_cfg_write  (arm_a_cfg_write),
    .arm_a_cfg_addr   (arm_a_cfg_addr),
    .arm_a_cfg_wdata  (arm_a_cfg_wdata),
    .arm_b_cfg_write  (arm_b_cfg_write),
    .arm_b_cfg_addr   (arm_b_cfg_addr),
    .arm_b_cfg_wdata  (arm_b_cfg_wdata),
    .part_cfg_done    (part_cfg_done),
    .part_cfg_rdata   (part_cfg_rdata),
    .part_credit      (part_credit),
    .credit           (credit),
    .bist_mode        (bist_mode),
    .bist_start       (bist_start),
    .arm_a_bist_mode  (arm_a_bist_mode),
    .arm_a_bist_start (arm_a_bist_start),
    .arm_b_bist_mode  (arm_b_bist_mode),
    .arm_b_bist_start (arm_b_bist_start),
    .part_bist_done   (part_bist_done),
    .part_bist_fail   (part_bist_fail),
    .bist_done        (bist_done),
    .bist_fail        (bist_part_fail)
  );

  // partitions, P0 and P1 on the horizontal arm, P2 and P3 on the vertical arm
  tyr_part u_part0 (
    .clk         (clk),
    .rst_n       (arm_a_rst_n),
    .bc_data     (arm_a_bc_data),
    .bc_credit   (part_credit[0]),
    .cfg_valid   (part_cfg_valid[0]),
    .cfg_write   (arm_a_cfg_write),
    .cfg_addr    (arm_a_cfg_addr),
    .cfg_wdata   (arm_a_cfg_wdata),
    .cfg_done    (part_cfg_done[0]),
    .cfg_rdata   (part_cfg_rdata[0]),
    .bist_mode   (arm_a_bist_mode),
    .bist_start  (arm_a_bist_start),
    .bist_done   (part_bist_done[0]),
    .bist_fail   (part_bist_fail[0]),
    .ifft0_valid (ifft0_valid),
    .ifft0_ready (ifft0_ready),
    .ifft0_data  (ifft0_data),
    .ifft0_last  (ifft0_last),
    .ifft1_valid (ifft1_valid),
    .ifft1_ready (ifft1_ready),
    .ifft1_data  (ifft1_data),
    .ifft1_last  (ifft1_last),
    .scan_in     (scan_in[11:0]),
    .scan_out    (part_scan_out[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode)
  );

  tyr_part u_part1 (
    .clk         (clk),
    .rst_n       (arm_a_rst_n),
    .bc_data     (arm_a_bc_data),
    .bc_credit   (part_credit[1]),
    .cfg_valid   (part_cfg_valid[1]),
    .cfg_write   (arm_a_cfg_write),
    .cfg_addr    (arm_a_cfg_addr),
    .cfg_wdata   (arm_a_cfg_wdata),
    .cfg_done    (part_cfg_done[1]),
    .cfg_rdata   (part_cfg_rdata[1]),
    .bist_mode   (arm_a_bist_mode),
    .bist_start  (arm_a_bist_start),
    .bist_done   (part_bist_done[1]),
    .bist_fail   (part_bist_fail[1]),
    .ifft0_valid (ifft2_valid),
    .ifft0_ready (ifft2_ready),
    .ifft0_data  (ifft2_data),
    .ifft0_last  (ifft2_last),
    .ifft1_valid (ifft3_valid),
    .ifft1_ready (ifft3_ready),
    .ifft1_data  (ifft3_data),
    .ifft1_last  (ifft3_last),
    .scan_in     (scan_in[23:12]),
    .scan_out    (part_scan_out[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode)
  );

  tyr_part u_part2 (
    .clk         (clk),
    .rst_n       (arm_b_rst_n),
    .bc_data     (arm_b_bc_data),
    .bc_credit   (part_credit[2]),
    .cfg_valid   (part_cfg_valid[2]),
    .cfg_write   (arm_b_cfg_write),
    .cfg_addr    (arm_b_cfg_addr),
    .cfg_wdata   (arm_b_cfg_wdata),
    .cfg_done    (part_cfg_done[2]),
    .cfg_rdata   (part_cfg_rdata[2]),
    .bist_mode   (arm_b_bist_mode),
    .bist_start  (arm_b_bist_start),
    .bist_done   (part_bist_done[2]),
    .bist_fail   (part_bist_fail[2]),
    .ifft0_valid (ifft4_valid),
    .ifft0_ready (ifft4_ready),
    .ifft0_data  (ifft4_data),
    .ifft0_last  (ifft4_last),
    .ifft1_valid (ifft5_valid),
    .ifft1_ready (ifft5_ready),
    .ifft1_data  (ifft5_data),
    .ifft1_last  (ifft5_last),
    .scan_in     (scan_in[35:24]),
    .scan_out    (part_scan_out[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode)
  );

  tyr_part u_part3 (
    .clk         (clk),
    .rst_n       (arm_b_rst_n),
    .bc_data     (arm_b_bc_data),
    .bc_credit   (part_credit[3]),
    .cfg_valid   (part_cfg_valid[3]),
    .cfg_write   (arm_b_cfg_write),
    .cfg_addr    (arm_b_cfg_addr),
    .cfg_wdata   (arm_b_cfg_wdata),
    .cfg_done    (part_cfg_done[3]),
    .cfg_rdata   (part_cfg_rdata[3]),
    .bist_mode   (arm_b_bist_mode),
    .bist_start  (arm_b_bist_start),
    .bist_done   (part_bist_done[3]),
    .bist_fail   (part_bist_fail[3]),
    .ifft0_valid (ifft6_valid),
    .ifft0_ready (ifft6_ready),
    .ifft0_data  (ifft6_data),
    .ifft0_last  (ifft6_last),
    .ifft1_valid (ifft7_valid),
    .ifft1_ready (ifft7_ready),
    .ifft1_data  (ifft7_data),
    .ifft1_last  (ifft7_last),
    .scan_in     (scan_in[47:36]),
    .scan_out    (part_scan_out[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
