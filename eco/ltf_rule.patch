diff --git a/rtl/tyr_apb.sv b/rtl/tyr_apb.sv
index cef217f..661ea75 100644
--- a/rtl/tyr_apb.sv
+++ b/rtl/tyr_apb.sv
@@ -25,7 +25,7 @@ module tyr_apb (
   output logic [95:0]  nonce
 );
 
-  localparam logic [7:0] REVISION = 8'd2;
+  localparam logic [7:0] REVISION = 8'd3;
   localparam logic [31:0] ID_BASE = 32'h5459_0000 + 32'(256 * tyr_pkg::LANES);
 
   typedef enum logic [1:0] {
diff --git a/rtl/tyr_core_regs.sv b/rtl/tyr_core_regs.sv
index c96b5bc..999c21c 100644
--- a/rtl/tyr_core_regs.sv
+++ b/rtl/tyr_core_regs.sv
@@ -20,6 +20,7 @@ module tyr_core_regs (
   input  logic                            ndp_busy,
   input  logic                            err_bw,
   input  logic                            err_nokey,
+  input  logic                            err_ltf,
   input  logic [15:0]                     symbol_cycles,
 
   input  logic                            key_busy,
@@ -68,7 +69,7 @@ module tyr_core_regs (
   logic        write;
   logic [11:0] addr;
   logic [31:0] wdata;
-  logic [1:0]  error;
+  logic [2:0]  error;
 
   logic        is_status;
   logic        is_error;
@@ -130,7 +131,7 @@ module tyr_core_regs (
     if (is_status)
       register_rdata = {28'd0, bist_status[0], key_busy, key_loaded, ndp_busy};
     if (is_error)
-      register_rdata = {30'd0, error};
+      register_rdata = {29'd0, error};
     if (is_csd)
       register_rdata = {22'd0, csd_step[addr[2:0]]};
     if (is_bist_status)
@@ -265,9 +266,9 @@ module tyr_core_regs (
       csd_step <= '0;
     end else begin
       if (state == DECIDE && write && is_error)
-        error <= (error & ~wdata[1:0]) | {err_nokey, err_bw};
+        error <= (error & ~wdata[2:0]) | {err_ltf, err_nokey, err_bw};
       else
-        error <= error | {err_nokey, err_bw};
+        error <= error | {err_ltf, err_nokey, err_bw};
       if (state == DECIDE && write && is_csd && !refuse)
         csd_step[addr[2:0]] <= wdata[9:0];
     end
diff --git a/rtl/tyr_sequencer.sv b/rtl/tyr_sequencer.sv
index 1ad63ce..ffa990a 100644
--- a/rtl/tyr_sequencer.sv
+++ b/rtl/tyr_sequencer.sv
@@ -19,6 +19,7 @@ module tyr_sequencer
   output logic                 credits_full,
   output logic                 err_bw,
   output logic                 err_nokey,
+  output logic                 err_ltf,
   output logic [15:0]          symbol_cycles,
 
   output logic                 ks_start,
@@ -78,6 +79,7 @@ module tyr_sequencer
   logic            start;
   logic            bad_bw;
   logic            no_key;
+  logic            few_ltf;
   logic [4:0]      gap_count;
   logic [12:0]     last_tone;
   logic [2:0]      symbol;
@@ -102,6 +104,12 @@ module tyr_sequencer
     desc_held <= {desc_data[63:16], desc_data[10:0]};
   end
 
+  // the LTF count is compared as the descriptor arrives, which keeps the
+  // comparison off the path from the held descriptor to the start
+  always_ff @(posedge clk) begin
+    few_ltf <= desc_data[8:6] < desc_data[5:3];
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n)
       pending <= 1'b0;
@@ -111,7 +119,7 @@ module tyr_sequencer
 
   assign bad_bw = desc_held[2:0] > 3'd4;
   assign no_key = desc_held[9] && !key_loaded;
-  assign start = pending && !bad_bw && !no_key;
+  assign start = pending && !bad_bw && !no_key && !few_ltf;
 
   always_ff @(posedge clk) begin
     if (pending) begin
@@ -130,10 +138,12 @@ module tyr_sequencer
       desc_ready <= 1'b0;
       err_bw <= 1'b0;
       err_nokey <= 1'b0;
+      err_ltf <= 1'b0;
     end else begin
       desc_ready <= state == IDLE && !start && !accept && !builder_busy && !hold && !key_busy && !bist_busy;
       err_bw <= pending && bad_bw;
       err_nokey <= pending && no_key && !bad_bw;
+      err_ltf <= pending && few_ltf && !bad_bw && !no_key;
     end
   end
 
diff --git a/rtl/tyr_snd.sv b/rtl/tyr_snd.sv
index 1e7a961..80a5482 100644
--- a/rtl/tyr_snd.sv
+++ b/rtl/tyr_snd.sv
@@ -91,6 +91,7 @@ module tyr_snd
   logic             credits_full;
   logic             err_bw;
   logic             err_nokey;
+  logic             err_ltf;
   logic [15:0]      symbol_cycles;
   logic [7:0][9:0]  csd_step;
 
@@ -292,6 +293,7 @@ module tyr_snd
     .ndp_busy      (ndp_busy),
     .err_bw        (err_bw),
     .err_nokey     (err_nokey),
+    .err_ltf       (err_ltf),
     .symbol_cycles (symbol_cycles),
     .key_busy      (key_busy),
     .key_loaded    (key_loaded),
@@ -408,6 +410,7 @@ module tyr_snd
     .credits_full     (credits_full),
     .err_bw           (err_bw),
     .err_nokey        (err_nokey),
+    .err_ltf          (err_ltf),
     .symbol_cycles    (symbol_cycles),
     .ks_start         (ks_start),
     .ks_ctr           (ks_ctr),
