diff -ru a/rtl/top/halimede_prc.sv b/rtl/top/halimede_prc.sv
--- a/rtl/top/halimede_prc.sv
+++ b/rtl/top/halimede_prc.sv
@@ -156,6 +156,7 @@
   logic                      seq_bypass;
   logic                      mbist_route;
   logic [7:0]                spatial_map;
+  logic [3:0]                chain_mute;
   logic                      block_open;
   logic                      active_bank;
   logic                      set_ready;
@@ -420,6 +421,7 @@
     .chain_last     (chain_last),
     .chain_kind     (chain_kind),
     .chain_ready    (chain_ready),
+    .chain_mute     (chain_mute),
     .status_clear   (status_clear),
     .drop_count     (drop_count),
     .overrun        (overrun),
@@ -514,6 +516,7 @@
     .alpha            (alpha),
     .out_shift        (out_shift),
     .spatial_map      (spatial_map),
+    .chain_mute       (chain_mute),
     .status_clear     (status_clear),
     .compute_start    (compute_start),
     .fb_errors        (fb_errors)
diff -ru a/rtl/top/prc_fb_parser.sv b/rtl/top/prc_fb_parser.sv
--- a/rtl/top/prc_fb_parser.sv
+++ b/rtl/top/prc_fb_parser.sv
@@ -4,6 +4,7 @@
 // 16 channel words in a 512-bit register, one clock-gated word at a time, and is written to the CSI store in the
 // cycle after its last word. Configuration writes and compute commands act when their last word arrives. A
 // packet of unknown type, unknown register or wrong length is counted once and dropped through its last word.
+// Release 1.1 adds CHAIN_MUTE at address 0x04, one bit per chain, written like the other registers.
 module prc_fb_parser (
   input  logic         clk_bb,
   input  logic         rst_bb_n,
@@ -24,6 +25,7 @@
   output logic [23:0]  alpha,
   output logic [3:0]   out_shift,
   output logic [7:0]   spatial_map,
+  output logic [3:0]   chain_mute,
   output logic         status_clear,
   output logic         compute_start,
   output logic [15:0]  fb_errors
@@ -75,6 +77,7 @@
   logic       select_shift;
   logic       select_map;
   logic       select_clear;
+  logic       select_mute;
   logic       config_done;
   logic       error;
 
@@ -83,7 +86,8 @@
   assign header_config = (state == HEADER) && (packet_type == TYPE_CONFIG) && !last;
   assign header_compute = (state == HEADER) && (packet_type == TYPE_COMPUTE) && last;
   assign record_done = (state == RECORD) && (word_index == 4'd15) && last;
-  assign config_done = (state == CONFIG) && last && (select_alpha || select_shift || select_map || select_clear);
+  assign config_done = (state == CONFIG) && last && (select_alpha || select_shift || select_map || select_clear ||
+                                                       select_mute);
 
   always_comb begin
     case (state)
@@ -139,6 +143,7 @@
       select_shift <= 1'b0;
       select_map <= 1'b0;
       select_clear <= 1'b0;
+      select_mute <= 1'b0;
     end else if (take && state == HEADER) begin
       if (header_csi) begin
         csi_wr_group <= word[7:0];
@@ -147,6 +152,7 @@
       select_shift <= (word[15:8] == 8'h01);
       select_map <= (word[15:8] == 8'h02);
       select_clear <= (word[15:8] == 8'h03);
+      select_mute <= (word[15:8] == 8'h04);
     end
   end
 
@@ -181,6 +187,7 @@
       alpha <= 24'h000100;
       out_shift <= 4'd1;
       spatial_map <= 8'hE4;
+      chain_mute <= 4'h0;
     end else begin
       csi_wr_valid <= take && record_done;
       status_clear <= take && config_done && select_clear;
@@ -196,6 +203,9 @@
       if (take && config_done && select_map) begin
         spatial_map <= word[7:0];
       end
+      if (take && config_done && select_mute) begin
+        chain_mute <= word[3:0];
+      end
     end
   end
 
diff -ru a/rtl/top/prc_gather.sv b/rtl/top/prc_gather.sv
--- a/rtl/top/prc_gather.sv
+++ b/rtl/top/prc_gather.sv
@@ -4,7 +4,9 @@
 // reaches a top register (edge LATENCY-1 for the results). The egress register (edge LATENCY) takes its control
 // from the pass-through line and its data from the line or, for functional beats, from the return registers,
 // where chain m's bin 4n+p is partition p's y[m]. A beat is always presented on time, and one presented while
-// its chain is not ready is counted as dropped.
+// its chain is not ready is counted as dropped. A muted chain presents zeros in every data bit of a whole block:
+// its CHAIN_MUTE bit is read with the block's first beat, as the egress register loads it, and held to the
+// block's last beat.
 module prc_gather
   import prc_pkg::*;
 (
@@ -36,6 +38,7 @@
   output logic [3:0]                chain_last,
   output logic [3:0][1:0]           chain_kind,
   input  logic [3:0]                chain_ready,
+  input  logic [3:0]                chain_mute,
 
   // status, BIST and scan
   input  logic                      status_clear,
@@ -128,6 +131,21 @@
   // Egress
   logic clear_q;
 
+  // Block framing as the egress sees it, as the ingress does: a beat starts a block if it is a first beat or no
+  // block is open.
+  logic open_q;
+  logic start;
+
+  assign start = line_first | ~open_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      open_q <= 1'b0;
+    end else if (line_valid) begin
+      open_q <= ~line_last;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       clear_q <= 1'b0;
@@ -147,6 +165,19 @@
     logic                 drop_q;
     logic [15:0]          count_q;
     logic                 overrun_q;
+    logic                 mute_q;
+    logic                 mute;
+
+    // Mute of the block: CHAIN_MUTE[m] at its first beat, held to its last
+    assign mute = start ? chain_mute[m] : mute_q;
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        mute_q <= 1'b0;
+      end else if (line_valid) begin
+        mute_q <= mute;
+      end
+    end
 
     // Bin 4n+p from partition p
     for (genvar p = 0; p < 4; p++) begin : bin
@@ -161,7 +192,7 @@
     );
 
     always_ff @(posedge egress_clk) begin
-      if (!rst_n) begin
+      if (!rst_n || mute) begin
         data_q <= '0;
       end else if (line_path) begin
         data_q <= line_data[m];
