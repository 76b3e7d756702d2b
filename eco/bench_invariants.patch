diff --git a/rtl/almere_dei.sv b/rtl/almere_dei.sv
index 2a3d6a5..ae472fe 100644
--- a/rtl/almere_dei.sv
+++ b/rtl/almere_dei.sv
@@ -259,6 +259,25 @@ module almere_dei (
     .rst_sync_n (rst_dp_n)
   );
 
+  // The hold follows vout_wr_stop but for the first cycle of CORE_RESET, and for a cycle or two when the
+  // two flush acknowledgements arrive apart after vin_clk stopped inside the handshake. The two cycles
+  // before are kept in flops of their own, since the reset check's simulator has no $past.
+  logic [1:0] hold_apart;
+
+  always_ff @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      hold_apart <= '0;
+    end else begin
+      hold_apart <= {hold_apart[0], (core_reset || vin_rd_stop) && !vout_wr_stop};
+    end
+  end
+
+  always_ff @(posedge clk_core) begin
+    if (rst_core_n && (core_reset || vin_rd_stop) && !vout_wr_stop) begin
+      assert (hold_apart != 2'b11) else $error("core datapath held apart from vout_wr_stop for three cycles");
+    end
+  end
+
   reset_sync u_vin_rst_sync (
     .clk        (clk_vin),
     .rst_n      (rst_pad_n),
diff --git a/rtl/edi/edi_window.sv b/rtl/edi/edi_window.sv
index 5600dff..6d3551e 100644
--- a/rtl/edi/edi_window.sv
+++ b/rtl/edi/edi_window.sv
@@ -165,6 +165,31 @@ module edi_window #(
 
   assign valid_w = valid_c & ~flush;
 
+  // chroma taps shifted in beyond the inner rows' reach
+  logic [CHROMA_TAPS-1:0] chroma_beyond;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      chroma_beyond <= '0;
+    end else if (shift) begin
+      chroma_beyond <= {chroma_beyond[CHROMA_TAPS-2:0], inner_pad};
+    end
+  end
+
+  // A pixel's chroma offset stays within its room, so no tap beyond the line end reaches an output.
+  always_ff @(posedge clk) begin
+    if (rst_n && valid_w && ctrl_w[CTRL_W-1]) begin
+      for (int i = 0; i < N_CHROMA; i++) begin
+        int offset;
+        offset = 2 * i - CHROMA_REACH;
+        if (offset <= int'(ctrl_w[ROOM_W-1:0]) && -offset <= int'(ctrl_w[ROOM_W-1:0])) begin
+          assert (!chroma_beyond[INNER_TOP - offset] && !chroma_beyond[INNER_TOP + offset])
+            else $error("chroma tap beyond the line end within a pixel's room");
+        end
+      end
+    end
+  end
+
   // cost terms for pixel x+2: tap OUTER_REACH-m of an outer row, INNER_TOP-m of an
   // inner row, holds pixel x+m
   for (genvar i = 0; i < N_DIR; i++) begin : g_terms
diff --git a/rtl/edi/line_store.sv b/rtl/edi/line_store.sv
index c7eaee3..b849938 100644
--- a/rtl/edi/line_store.sv
+++ b/rtl/edi/line_store.sv
@@ -162,6 +162,19 @@ module line_store #(
   assign padding = (pad_count != 5'd0);
   assign group_open = active & (phase != 2'd0);
 
+  // Every reset and flush is followed by a line start, and a pad entry still sees a word of its own line
+  // under the FIFO's read pointer.
+  always_ff @(posedge clk) begin
+    if (rst_n) begin
+      if (entry_valid && !entry_sol && !flush) begin
+        assert (active) else $error("line-store entry outside a line");
+      end
+      if (take && !start) begin
+        assert (entry_tail == tail) else $error("line-store entry or pad with the tail of another line");
+      end
+    end
+  end
+
   // SRAM schedule: reads on the first entry of a group, the live write on the last
   logic read_slot;
   logic read_row0;
diff --git a/rtl/vin_fifo.sv b/rtl/vin_fifo.sv
index 4983a2e..b015ae3 100644
--- a/rtl/vin_fifo.sv
+++ b/rtl/vin_fifo.sv
@@ -193,6 +193,14 @@ module vin_fifo (
     end
   end
 
+  // The read side counts entries through the synchroniser. The entry it takes must already be written,
+  // which is checked against the write pointer itself rather than its synchronised copy.
+  always_ff @(posedge rd_clk) begin
+    if (rd_en) begin
+      assert (5'(wr_ptr - rd_ptr) != 5'd0 && 5'(wr_ptr - rd_ptr) <= 5'd16) else $error("vin_fifo entry read before its write");
+    end
+  end
+
   // Flush check. A side that runs again after a flush must have seen the other side's pointer at 0 in
   // an earlier cycle, which leaves one cycle for a pointer bit that resolves late in its synchroniser.
   always_ff @(posedge wr_clk or negedge wr_rst_n) begin
diff --git a/rtl/vout_fifo.sv b/rtl/vout_fifo.sv
index 46608aa..08dde9a 100644
--- a/rtl/vout_fifo.sv
+++ b/rtl/vout_fifo.sv
@@ -120,6 +120,13 @@ module vout_fifo #(
     end
   end
 
+  // A flush comes with a core datapath reset or with in_flush, so the next pixel offered is a line start.
+  always_ff @(posedge wr_clk) begin
+    if (wr_run && wr_valid && !wr_open) begin
+      assert (wr_sol) else $error("vout_fifo offered a pixel ahead of the line start after a flush");
+    end
+  end
+
   // read side (vin)
   synchronizer #(.WIDTH(7)) u_wr_sync (
     .clk   (rd_clk),
diff --git a/rtl/vout_format.sv b/rtl/vout_format.sv
index 9cc2b35..4e56937 100644
--- a/rtl/vout_format.sv
+++ b/rtl/vout_format.sv
@@ -100,6 +100,13 @@ module vout_format (
     end
   end
 
+  // T >= W + 152 puts the next line start after the pair start, so the field bit holds while a pair waits.
+  always_ff @(posedge clk) begin
+    if (rst_n && pend && !start_q) begin
+      assert (fld_q == pend_fld) else $error("field bit changed while a line pair was pending");
+    end
+  end
+
   // line pair timing
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
