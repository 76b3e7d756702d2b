diff --git a/rtl/almere_dei.sv b/rtl/almere_dei.sv
index b2f62f6..2a3d6a5 100644
--- a/rtl/almere_dei.sv
+++ b/rtl/almere_dei.sv
@@ -48,6 +48,7 @@ module almere_dei (
   logic [9:0]  cfg_lines;
   logic [3:0]  cfg_consist;
   logic [2:0]  cfg_mshift;
+  logic [15:0] cfg_cut_threshold;
 
   // input video
   logic        cap_valid;
@@ -380,6 +381,7 @@ module almere_dei (
     .clk       (clk_core),
     .rst_n     (rst_dp_n),
     .cfg_lines (cfg_lines),
+    .cfg_cut_threshold (cfg_cut_threshold),
     .flush     (in_flush),
     .pix_valid (edi_valid),
     .pix_x     (edi_x),
@@ -520,7 +522,8 @@ module almere_dei (
     .video_reset    (video_reset),
     .cfg_lines      (cfg_lines),
     .cfg_consist    (cfg_consist),
-    .cfg_mshift     (cfg_mshift)
+    .cfg_mshift     (cfg_mshift),
+    .cfg_cut_threshold (cfg_cut_threshold)
   );
 
 endmodule
diff --git a/rtl/motion_history.sv b/rtl/motion_history.sv
index a13e948..0214714 100644
--- a/rtl/motion_history.sv
+++ b/rtl/motion_history.sv
@@ -3,11 +3,13 @@
 // into their bank, the other bank is written back and loaded with the word after next. A block row's
 // first line keeps its block maxima in spare words, and its second line reads them back and writes the
 // new history. We read a line's first two words at the end of the line before, so a line whose number
-// does not follow the previous one takes no part in the history.
+// does not follow the previous one takes no part in the history. We also sum the motion of the field's
+// history lines, and a field whose total exceeds CUT_THRESHOLD leaves the clear flag set for the next field.
 module motion_history (
   input  logic        clk,
   input  logic        rst_n,
   input  logic [9:0]  cfg_lines,
+  input  logic [15:0] cfg_cut_threshold,
   input  logic        flush,
 
   input  logic        pix_valid,
@@ -91,6 +93,12 @@ module motion_history (
   logic [3:0]  merged;
   logic [3:0]  blk_new;
 
+  // field motion total
+  logic [23:0] motion_total;
+  logic [24:0] total_sum;
+  logic [23:0] total_next;
+  logic        scene_cut;
+
   logic        op_write;
   logic        op_read;
   logic        op_part;
@@ -180,6 +188,21 @@ module motion_history (
     end
   end
 
+  // field motion total, compared as it takes the last pixel of the field
+  assign total_sum  = {1'b0, motion_total} + {21'd0, lp};
+  assign total_next = total_sum[24] ? '1 : total_sum[23:0];
+  assign scene_cut  = total_next[23:8] > cfg_cut_threshold;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      motion_total <= '0;
+    end else if (pix_valid && pix_sol && pix_line == '0) begin
+      motion_total <= '0;
+    end else if (lp_valid && cur_part) begin
+      motion_total <= total_next;
+    end
+  end
+
   // the prefetch for the line after this one
   assign next_sum      = {1'b0, cur_k} + {10'd0, cur_fld} + 11'd1;
   assign next_in_range = next_sum >= 11'd2 && next_sum <= {1'b0, cfg_lines} + 11'd1;
@@ -200,7 +223,7 @@ module motion_history (
         // A complete field writes words 0 to this line's last word of every block row. Words past them keep
         // older history, which counts only if a complete field wrote it since the clear flag was last set.
         if (cur_part && cur_final && field_ok) begin
-          clear <= 1'b0;
+          clear <= scene_cut;
           if (clear || x9[10:7] > hist_top) begin
             hist_top <= x9[10:7];
           end
diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index c1d2a13..612591f 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -22,11 +22,12 @@ module reg_file (
   output logic        video_reset,
   output logic [9:0]  cfg_lines,
   output logic [3:0]  cfg_consist,
-  output logic [2:0]  cfg_mshift
+  output logic [2:0]  cfg_mshift,
+  output logic [15:0] cfg_cut_threshold
 );
 
   localparam logic [15:0] CHIP_ID = 16'hde15;
-  localparam logic [7:0]  REVISION = 8'h30;
+  localparam logic [7:0]  REVISION = 8'h31;
 
   logic [1:0]  toggle_s;
   logic        wr_toggle_q;
@@ -71,6 +72,7 @@ module reg_file (
       cfg_lines   <= 10'd540;
       cfg_consist <= 4'd2;
       cfg_mshift  <= 3'd2;
+      cfg_cut_threshold <= 16'hffff;
       spi_rdata   <= '0;
     end else begin
       wr_toggle_q <= toggle_s[1];
@@ -85,6 +87,7 @@ module reg_file (
           7'h02: cfg_lines   <= {spi_wdata[9:1], 1'b0};
           7'h03: cfg_consist <= spi_wdata[3:0];
           7'h04: cfg_mshift  <= spi_wdata[2:0];
+          7'h08: cfg_cut_threshold <= spi_wdata;
           default: ;
         endcase
       end
@@ -104,6 +107,7 @@ module reg_file (
       7'h05:   read_value = {13'd0, hist_clear, video_in_reset_s, !dp_rst_n};
       7'h06:   read_value = {4'd0, line_cycles};
       7'h07:   read_value = field_count;
+      7'h08:   read_value = cfg_cut_threshold;
       7'h09:   read_value = {8'd0, revision};
       default: read_value = '0;
     endcase
diff --git a/tb/almere_dei_tb.sv b/tb/almere_dei_tb.sv
index 4109838..be9b623 100644
--- a/tb/almere_dei_tb.sv
+++ b/tb/almere_dei_tb.sv
@@ -1,4 +1,4 @@
-// Self-checking testbench of almere_dei against the vectors of tests/cases/make_cases.py
+// Self-checking testbench of almere_dei against the vectors in tests/cases/
 `timescale 1ns / 1ps
 
 module almere_dei_tb;
@@ -32,9 +32,11 @@ module almere_dei_tb;
   localparam logic [6:0] RegStatus = 7'h05;
   localparam logic [6:0] RegLineCycles = 7'h06;
   localparam logic [6:0] RegFieldCount = 7'h07;
+  localparam logic [6:0] RegCutThreshold = 7'h08;
   localparam logic [6:0] RegRevision = 7'h09;
   localparam logic [15:0] IdValue = 16'hDE15;
-  localparam logic [15:0] RevisionValue = 16'h0030;
+  localparam logic [15:0] RevisionValue = 16'h0031;
+  localparam logic [15:0] CutThresholdReset = 16'hFFFF;
 
   // input line kinds
   localparam int KindBlank = 0;
@@ -152,6 +154,7 @@ module almere_dei_tb;
   // register shadow
   logic [15:0] shadow_consist;
   logic [15:0] shadow_motion;
+  logic [15:0] shadow_cut_threshold;
 
   // check accounting
   int pixel_checks;
@@ -332,6 +335,7 @@ module almere_dei_tb;
     line_length = word(3);
     shadow_consist = 16'(word(4));
     shadow_motion = 16'(word(5));
+    shadow_cut_threshold = CutThresholdReset;
     field_count = word(6);
     event_count = word(7);
     lead_lines = word(8);
@@ -900,6 +904,12 @@ module almere_dei_tb;
     check_read(RegConsist, shadow_consist, 16'h000F, label);
     check_read(RegMotion, shadow_motion, 16'h0007, label);
     check_read(RegControl, 16'h0000, 16'h0003, label);
+
+    // only cases that program CUT_THRESHOLD spend the frames, so the others keep their schedule
+    if (shadow_cut_threshold != CutThresholdReset) begin
+      spi_write(RegCutThreshold, shadow_cut_threshold);
+      check_read(RegCutThreshold, shadow_cut_threshold, 16'hFFFF, label);
+    end
   endtask
 
   // events
@@ -1022,6 +1032,7 @@ module almere_dei_tb;
         spi_write(7'(a), 16'(b));
         if (7'(a) == RegConsist) shadow_consist = 16'(b);
         if (7'(a) == RegMotion) shadow_motion = 16'(b);
+        if (7'(a) == RegCutThreshold) shadow_cut_threshold = 16'(b);
         check_read(7'(a), 16'(b), register_mask(7'(a)), label);
       end
 
@@ -1072,7 +1083,7 @@ module almere_dei_tb;
   task automatic spi_suite(input string label);
     logic [63:0] in_bits;
     logic [15:0] data;
-    logic [6:0] unused[4] = '{7'h08, 7'h0F, 7'h2A, 7'h7F};
+    logic [6:0] unused[4] = '{7'h0A, 7'h0F, 7'h2A, 7'h7F};
     resets_applied++;
     hold_domains();
     check_read(RegControl, 16'h0003, 16'h0003, "CONTROL");
@@ -1083,6 +1094,7 @@ module almere_dei_tb;
     check_read(RegRevision, RevisionValue, 16'hFFFF, "REVISION");
     spi_write(RegRevision, ~RevisionValue);
     check_read(RegRevision, RevisionValue, 16'hFFFF, "REVISION after a write");
+    check_read(RegCutThreshold, CutThresholdReset, 16'hFFFF, "CUT_THRESHOLD");
 
     // read-write registers
     for (int i = 0; i < 2; i++) begin
@@ -1094,6 +1106,8 @@ module almere_dei_tb;
       check_read(RegConsist, ~pattern, 16'h000F, "CONSIST pattern");
       spi_write(RegMotion, pattern ^ 16'h0001);
       check_read(RegMotion, pattern ^ 16'h0001, 16'h0007, "MOTION pattern");
+      spi_write(RegCutThreshold, pattern);
+      check_read(RegCutThreshold, pattern, 16'hFFFF, "CUT_THRESHOLD pattern");
     end
     spi_write(RegFieldLines, 16'hFFFF);
     check_read(RegFieldLines, 16'h03FE, 16'h03FF, "FIELD_LINES all ones");
@@ -1134,6 +1148,7 @@ module almere_dei_tb;
     spi_write(RegFieldLines, 16'(field_lines));
     spi_write(RegConsist, shadow_consist);
     spi_write(RegMotion, shadow_motion);
+    spi_write(RegCutThreshold, shadow_cut_threshold);
     check_read(RegFieldLines, 16'(field_lines), 16'h03FF, "FIELD_LINES restored");
     spi_write(RegControl, 16'h0000);
     reset_end(1'b1, 1'b1, write_land_edge);
@@ -1161,6 +1176,7 @@ module almere_dei_tb;
     check_read(RegMotion, 16'd2, 16'hFFFF, "MOTION after rst_n inside a frame");
     check_read(RegConsist, 16'd2, 16'hFFFF, "CONSIST after rst_n inside a frame");
     check_read(RegControl, 16'd0, 16'hFFFF, "CONTROL after rst_n inside a frame");
+    check_read(RegCutThreshold, CutThresholdReset, 16'hFFFF, "CUT_THRESHOLD after rst_n inside a frame");
     program_registers(1'b0, {label, " rst_n inside a frame"});
     $display("[%0t] rst_n inside a read frame checked (%s)", $time, label);
   endtask
diff --git a/tb/runs.txt b/tb/runs.txt
index b86bde4..f1149ca 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -5,7 +5,7 @@
 +test=reset_core
 +test=reset_video
 +test=reset_chip
-+test=cut_field
++test=scene_cut
 +test=video_after_core
 +test=reset_sweep_a
 +test=reset_sweep_b
