diff -ruN a/rtl/dmx_datapath.sv b/rtl/dmx_datapath.sv
--- a/rtl/dmx_datapath.sv
+++ b/rtl/dmx_datapath.sv
@@ -108,8 +108,7 @@
   logic [4:0] slot;
   logic [4:0] omfi;
   logic       omfi_locked;
-  logic [7:0] mfas;
-  logic       mfas_locked;
+  logic       slot_mfas_mark;
 
   dmx_slot_counter u_slot_counter (
     .clk              (clk_deskew),
@@ -130,8 +129,7 @@
     .slot             (slot),
     .omfi             (omfi),
     .omfi_locked      (omfi_locked),
-    .mfas             (mfas),
-    .mfas_locked      (mfas_locked)
+    .slot_mfas_mark   (slot_mfas_mark)
   );
 
   // overhead of the aligned stream
@@ -143,13 +141,13 @@
   dmx_overhead u_overhead (
     .clk              (clk_deskew),
     .rst              (rst_deskew),
+    .restart          (restart),
     .read_data        (read_data),
     .slot_valid       (slot_valid),
     .slot_overhead    (slot_overhead),
     .slot_row         (slot_row),
     .omfi_locked      (omfi_locked),
-    .mfas             (mfas),
-    .mfas_locked      (mfas_locked),
+    .slot_mfas_mark   (slot_mfas_mark),
     .jc1              (jc1),
     .jc2              (jc2),
     .jc3              (jc3),
diff -ruN a/rtl/dmx_overhead.sv b/rtl/dmx_overhead.sv
--- a/rtl/dmx_overhead.sv
+++ b/rtl/dmx_overhead.sv
@@ -1,14 +1,14 @@
 module dmx_overhead (
   input  logic             clk,
   input  logic             rst,
+  input  logic             restart,
 
   input  logic [4*128-1:0] read_data,
   input  logic [3:0]       slot_valid,
   input  logic             slot_overhead,
   input  logic [1:0]       slot_row,
   input  logic             omfi_locked,
-  input  logic [7:0]       mfas,
-  input  logic             mfas_locked,
+  input  logic             slot_mfas_mark,
 
   output logic [4*8-1:0]   jc1,
   output logic [4*8-1:0]   jc2,
@@ -20,6 +20,7 @@
   import lagos_pkg::*;
 
   // byte b of a word lies in bits 127-8b:120-8b
+  localparam int MFAS_BIT = 127 - 8 * 6;
   localparam int PSI_BIT  = 127 - 8 * 14;
   localparam int JC_BIT   = 127 - 8 * 15;
 
@@ -53,24 +54,146 @@
     end
   end
 
-  // msi of slot 20 s + k from psi byte 2 + k. the slot follows the locked mfas
-  // count, because one errored mfas byte would file psi bytes under another slot.
+  // multiframe of slice 0 in the aligned stream, by the partition's lock rule. while locked the count
+  // runs on, so one errored mfas byte moves no capture; the fifth errored byte in a row loses the lock,
+  // and two bytes in sequence lock it again at the received phase. slice 0's mfas 0 mark, which its
+  // partition sends only while locked, sets the lock at count 0.
+  logic       mfas_tick;
+  logic [7:0] mfas_received;
+  logic [7:0] mfas_expected;
+  logic       mfas_in_sequence;
+  logic       mfas_marked;
+  logic       mfas_locked;
+  logic       mfas_hit;
+  logic [2:0] mfas_misses;
+  logic       mfas_locked_next;
+  logic       mfas_hit_next;
+  logic [2:0] mfas_misses_next;
+  logic [7:0] mfas_count;
+
+  assign mfas_tick        = row_word[0][0];
+  assign mfas_received    = read_data[MFAS_BIT -: 8];
+  assign mfas_in_sequence = mfas_received == mfas_expected;
+  assign mfas_marked      = slot_mfas_mark && !(mfas_locked && mfas_expected == 8'd0);
+  assign mfas_count       = mfas_marked ? 8'd0 : mfas_expected;
+
+  always_comb begin
+    mfas_locked_next = mfas_locked;
+    mfas_hit_next    = mfas_hit;
+    mfas_misses_next = mfas_misses;
+    if (mfas_marked) begin
+      mfas_locked_next = 1'b1;
+      mfas_hit_next    = 1'b1;
+      mfas_misses_next = 3'd0;
+    end else if (mfas_locked) begin
+      if (mfas_in_sequence) begin
+        mfas_misses_next = 3'd0;
+      end else if (mfas_misses == 3'd4) begin
+        mfas_locked_next = 1'b0;
+        mfas_hit_next    = 1'b0;
+      end else begin
+        mfas_misses_next = mfas_misses + 3'd1;
+      end
+    end else begin
+      if (!mfas_in_sequence) begin
+        mfas_hit_next = 1'b0;
+      end else if (mfas_hit) begin
+        mfas_locked_next = 1'b1;
+        mfas_misses_next = 3'd0;
+      end else begin
+        mfas_hit_next = 1'b1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst || restart) begin
+      mfas_locked <= 1'b0;
+      mfas_hit    <= 1'b0;
+      mfas_misses <= 3'd0;
+    end else if (mfas_tick) begin
+      mfas_locked <= mfas_locked_next;
+      mfas_hit    <= mfas_hit_next;
+      mfas_misses <= mfas_misses_next;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      mfas_expected <= 8'd0;
+    end else if (mfas_tick) begin
+      mfas_expected <= mfas_locked_next ? mfas_count + 8'd1 : mfas_received + 8'd1;
+    end
+  end
+
+  // the frame's count, whether the frame is locked, and whether its own mfas byte agrees
+  logic       frame_locked;
+  logic [7:0] frame_count;
+  logic       frame_agrees;
+
+  always_ff @(posedge clk) begin
+    if (rst || restart) begin
+      frame_locked <= 1'b0;
+      frame_agrees <= 1'b0;
+    end else if (mfas_tick) begin
+      frame_locked <= mfas_locked_next;
+      frame_agrees <= mfas_received == mfas_count;
+    end
+    if (mfas_tick) begin
+      frame_count <= mfas_count;
+    end
+  end
+
+  // msi of slot 20 s + k from psi byte 2 + k, taken in the locked frame whose count is 2 + k and kept
+  // only if that frame's own mfas byte or the next frame's agrees with the count. one errored byte thus
+  // loses no capture, and the frames that still run on the old count after a change of the multiframe
+  // phase, whose bytes and the next ones all disagree, write no msi.
   logic [SLOTS_PER_SLICE-1:0] msi_frame;
+  logic [3:0]                 pending;
+  logic [4:0]                 pending_slot;
+  logic [4*8-1:0]             pending_psi;
+  logic                       pending_agrees;
+  logic                       pending_kept;
 
   always_comb begin
     for (int k = 0; k < SLOTS_PER_SLICE; k++) begin
-      msi_frame[k] = mfas_locked && mfas == 8'(k + 2);
+      msi_frame[k] = frame_locked && frame_count == 8'(k + 2);
     end
   end
 
   always_ff @(posedge clk) begin
+    if (rst || restart || mfas_tick) begin
+      pending <= 4'h0;
+    end else if (msi_frame != '0) begin
+      pending <= pending | row_word[3];
+    end
     if (rst) begin
-      msi <= '0;
+      pending_agrees <= 1'b0;
     end else begin
+      pending_agrees <= frame_agrees;
+    end
+    for (int k = 0; k < SLOTS_PER_SLICE; k++) begin
+      if (msi_frame[k]) begin
+        pending_slot <= 5'(k);
+      end
+    end
+    for (int s = 0; s < 4; s++) begin
+      if (row_word[3][s]) begin
+        pending_psi[8*s +: 8] <= read_data[128*s + PSI_BIT -: 8];
+      end
+    end
+  end
+
+  assign pending_kept = mfas_tick && (pending_agrees || mfas_in_sequence);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      msi <= '0;
+    end else if (pending_kept) begin
       for (int s = 0; s < 4; s++) begin
         for (int k = 0; k < SLOTS_PER_SLICE; k++) begin
-          if (row_word[3][s] && msi_frame[k]) begin
-            msi[8*(SLOTS_PER_SLICE*s + k) +: 8] <= read_data[128*s + PSI_BIT -: 8];
+          if (pending[s] && pending_slot == 5'(k)) begin
+            msi[8*(SLOTS_PER_SLICE*s + k) +: 8] <= pending_psi[8*s +: 8];
           end
         end
       end
diff -ruN a/rtl/dmx_slot_counter.sv b/rtl/dmx_slot_counter.sv
--- a/rtl/dmx_slot_counter.sv
+++ b/rtl/dmx_slot_counter.sv
@@ -19,8 +19,7 @@
   output logic [4:0] slot,
   output logic [4:0] omfi,
   output logic       omfi_locked,
-  output logic [7:0] mfas,
-  output logic       mfas_locked
+  output logic       slot_mfas_mark
 );
 
   import lagos_pkg::*;
@@ -41,21 +40,17 @@
       slot_mark        <= 1'b0;
       slot_round_start <= 1'b0;
       omfi_locked      <= 1'b0;
-      mfas_locked      <= 1'b0;
+      slot_mfas_mark   <= 1'b0;
     end else begin
       slot_valid       <= restart ? 4'h0 : read_valid;
       slot_mark        <= word_valid && read_mark;
+      slot_mfas_mark   <= word_valid && read_mfas_mark;
       slot_round_start <= payload && (slot_next == '0);
       if (restart) begin
         omfi_locked <= 1'b0;
       end else if (word_valid && read_mark) begin
         omfi_locked <= 1'b1;
       end
-      if (restart) begin
-        mfas_locked <= 1'b0;
-      end else if (word_valid && read_mfas_mark) begin
-        mfas_locked <= 1'b1;
-      end
     end
   end
 
@@ -80,15 +75,6 @@
     end
   end
 
-  // mfas count, loaded at the mfas 0 mark
-  always_ff @(posedge clk) begin
-    if (rst) begin
-      mfas <= '0;
-    end else if (word_valid && read_frame_start) begin
-      mfas <= read_mfas_mark ? 8'd0 : mfas + 8'd1;
-    end
-  end
-
   always_ff @(posedge clk) begin
     if (word_valid) begin
       slot_payload     <= !read_overhead;
diff -ruN a/rtl/slice_reset.sv b/rtl/slice_reset.sv
--- a/rtl/slice_reset.sv
+++ b/rtl/slice_reset.sv
@@ -40,11 +40,11 @@
     .q   (hold_rx)
   );
 
-  // receive clock monitor divider
+  // receive clock monitor divider. it runs through a core reset, so that a stop during one is seen
   logic rx_divider;
 
   always_ff @(posedge rx_clk) begin
-    rx_divider <= ~(rx_reset_rx | core_reset_rx | rx_divider);
+    rx_divider <= ~(rx_reset_rx | rx_divider);
   end
 
   // enable = reset | ~hold | hold changed | open_count != 0, where the count keeps
@@ -112,7 +112,16 @@
     .q   (write_reset_core)
   );
 
-  // clock loss after 16 core cycles without a divider change
+  logic receive_reset_core;
+
+  lagos_sync u_receive_reset_sync (
+    .clk (core_clk),
+    .d   (receive_reset),
+    .q   (receive_reset_core)
+  );
+
+  // clock loss after 16 core cycles without a divider change. a core reset does not clear the count,
+  // so a stop before or during the reset is kept
   logic       divider_core;
   logic       divider_last;
   logic [4:0] stop_count;
@@ -128,7 +137,7 @@
 
   always_ff @(posedge core_clk) begin
     divider_last <= divider_core;
-    if (cf_hold || core_reset_core || rx_reset_core || (divider_core != divider_last)) begin
+    if (cf_hold || rx_reset_core || (divider_core != divider_last)) begin
       stop_count <= 5'd0;
     end else if (!clock_lost) begin
       stop_count <= stop_count + 5'd1;
@@ -152,16 +161,30 @@
     end
   end
 
+  // receive-side reset owed after a lost clock: set while the clock is lost, kept through a core reset,
+  // and cleared once the receive side's reset is seen on core_clk or by the receive reset, which
+  // reaches the receive side itself once the clock runs
+  logic restart_owed;
+
+  always_ff @(posedge core_clk) begin
+    if (clock_lost) begin
+      restart_owed <= 1'b1;
+    end else if (rx_reset_core || receive_reset_core) begin
+      restart_owed <= 1'b0;
+    end
+  end
+
   // with the clock running the write side's reset still shows a cycle after the synchronized resets
-  // fall and clears the flag, so a plain reset raises no hold
+  // fall and clears the flag, so a plain reset raises no hold. a lost clock requests the hold through
+  // any reset, so the receive side is reset when the clock runs again.
   always_ff @(posedge core_clk) begin
     resets_last  <= resets_core;
-    hold_request <= cf_hold | (reset_owed & ~resets_core & ~resets_last);
+    hold_request <= cf_hold | restart_owed | (reset_owed & ~resets_core & ~resets_last);
   end
 
   always_ff @(posedge core_clk) begin
-    read_reset  <= core_reset_core | cf_hold | rx_reset_core | write_reset_core | reset_owed;
-    st_rx_reset <= cf_hold | rx_reset_core | write_reset_core | reset_owed;
+    read_reset  <= core_reset_core | cf_hold | rx_reset_core | write_reset_core | reset_owed | restart_owed;
+    st_rx_reset <= cf_hold | rx_reset_core | write_reset_core | reset_owed | restart_owed;
   end
 
 endmodule
