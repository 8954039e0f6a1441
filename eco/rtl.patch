--- a/rtl/mbrec.sv
+++ b/rtl/mbrec.sv
@@ -111,6 +111,9 @@
   logic       pic_start;
   logic [17:0] pic_beats;
   logic       pic_done;
+  logic       pic_offset_load;
+  logic [4:0] pic_alpha_offset;
+  logic [4:0] pic_beta_offset;
 
   mbrec_seq u_seq (
     .clk              (clk),
@@ -134,6 +137,9 @@
     .pic_start        (pic_start),
     .pic_beats        (pic_beats),
     .pic_done         (pic_done),
+    .pic_offset_load  (pic_offset_load),
+    .pic_alpha_offset (pic_alpha_offset),
+    .pic_beta_offset  (pic_beta_offset),
     .cfg_valid        (cfg_valid),
     .cfg_enable       (cfg_enable),
     .cfg_deblock_off  (cfg_deblock_off),
@@ -383,6 +389,9 @@
   mbrec_dbk_threshold u_threshold (
     .clk           (clk),
     .rst_n         (core_rst_n),
+    .offset_load   (pic_offset_load),
+    .alpha_offset  (pic_alpha_offset),
+    .beta_offset   (pic_beta_offset),
     .thr_valid     (thr_valid),
     .thr_qp_p      (thr_qp_p),
     .thr_qp_q      (thr_qp_q),
--- a/rtl/mbrec_dbk_threshold.sv
+++ b/rtl/mbrec_dbk_threshold.sv
@@ -2,6 +2,9 @@
 module mbrec_dbk_threshold (
   input  logic       clk,
   input  logic       rst_n,
+  input  logic       offset_load,
+  input  logic [4:0] alpha_offset,
+  input  logic [4:0] beta_offset,
   input  logic       thr_valid,
   input  logic [5:0] thr_qp_p,
   input  logic [5:0] thr_qp_q,
@@ -33,22 +36,57 @@
      5,  5,  5,  6,  6,  6,  7,  7,  7,  7,  8,  8,  8,  9,  9,  9
   };
 
+  // PICTURE OFFSETS
+  // Loaded from the PIC word. No picture is then in deblocking, because the
+  // PIC word waits until the previous picture has left the unit.
+  logic signed [4:0] offset_alpha;
+  logic signed [4:0] offset_beta;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      offset_alpha <= 5'sd0;
+      offset_beta  <= 5'sd0;
+    end else if (offset_load) begin
+      offset_alpha <= alpha_offset;
+      offset_beta  <= beta_offset;
+    end
+  end
+
   // INDEX
-  // The alpha and beta indexes are equal in this revision but stay separate
-  // registers, because each will get its own offset ahead of the clip.
-  logic [6:0] qp_average;
-  logic [5:0] index_next;
-  logic [5:0] index_alpha;
-  logic [5:0] index_beta;
-  logic       index_valid;
+  logic [6:0]        qp_average;
+  logic signed [7:0] sum_alpha;
+  logic signed [7:0] sum_beta;
+  logic [5:0]        index_alpha_next;
+  logic [5:0]        index_beta_next;
+  logic [5:0]        index_alpha;
+  logic [5:0]        index_beta;
+  logic              index_valid;
 
   assign qp_average = ({1'b0, thr_qp_p} + {1'b0, thr_qp_q} + 7'd1) >> 1;
-  assign index_next = (qp_average > 7'd63) ? 6'd63 : qp_average[5:0];
+  assign sum_alpha  = $signed({1'b0, qp_average}) + $signed({{3{offset_alpha[4]}}, offset_alpha});
+  assign sum_beta   = $signed({1'b0, qp_average}) + $signed({{3{offset_beta[4]}}, offset_beta});
+
+  always_comb begin
+    if (sum_alpha < 0) begin
+      index_alpha_next = 6'd0;
+    end else if (sum_alpha > 63) begin
+      index_alpha_next = 6'd63;
+    end else begin
+      index_alpha_next = sum_alpha[5:0];
+    end
+    if (sum_beta < 0) begin
+      index_beta_next = 6'd0;
+    end else if (sum_beta > 63) begin
+      index_beta_next = 6'd63;
+    end else begin
+      index_beta_next = sum_beta[5:0];
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (thr_valid) begin
-      index_alpha <= index_next;
-      index_beta  <= index_next;
+      index_alpha <= index_alpha_next;
+      index_beta  <= index_beta_next;
     end
   end
 
--- a/rtl/mbrec_seq.sv
+++ b/rtl/mbrec_seq.sv
@@ -29,6 +29,9 @@
   output logic        pic_start,
   output logic [17:0] pic_beats,
   input  logic        pic_done,
+  output logic        pic_offset_load,
+  output logic [4:0]  pic_alpha_offset,
+  output logic [4:0]  pic_beta_offset,
 
   // CONFIGURATION AND STATUS
   input  logic        cfg_valid,
@@ -427,6 +430,14 @@
 
   assign stat_busy = pic_open;
 
+  // DEBLOCKING OFFSETS
+  // The PIC word is in the input register while it is decoded, and the
+  // threshold unit takes the offsets from there. A held PIC word is always
+  // consumed in its first cycle, so the load needs no more of the decoder.
+  assign pic_offset_load  = param_full && is_pic;
+  assign pic_alpha_offset = param_data_q[13:9];
+  assign pic_beta_offset  = param_data_q[8:4];
+
   // COMMAND QUEUE
   // One queue of macroblock commands with a read pointer for each of
   // reconstruction, intra prediction and deblocking. An entry is free once
