diff -ruN a/rtl/dmx_datapath.sv b/rtl/dmx_datapath.sv
--- a/rtl/dmx_datapath.sv
+++ b/rtl/dmx_datapath.sv
@@ -11,6 +11,10 @@
   input  logic                      rst_crossbar,
   input  logic                      rst_demapper,
 
+  // ungated core clock and the register block's reset, for the bip-8 counts
+  input  logic                      core_clk,
+  input  logic                      core_rst,
+
   // service
   input  logic                      dp_run,
   input  logic [3:0]                slice_in_service,
@@ -58,12 +62,15 @@
   logic [1:0]       read_row;
   logic             read_frame_start;
   logic             read_mark;
+  logic             read_mfas_mark;
   logic [4*128-1:0] read_data;
   logic             restart;
 
   dmx_deskew u_deskew (
     .clk              (clk_deskew),
     .rst              (rst_deskew),
+    .core_clk         (core_clk),
+    .core_rst         (core_rst),
     .dp_run           (dp_run),
     .slice_in_service (slice_in_service),
     .slice_rx_reset   (slice_rx_reset),
@@ -80,6 +87,7 @@
     .read_row         (read_row),
     .read_frame_start (read_frame_start),
     .read_mark        (read_mark),
+    .read_mfas_mark   (read_mfas_mark),
     .read_data        (read_data),
     .restart          (restart),
     .aligned          (aligned),
@@ -95,12 +103,13 @@
   logic       slot_payload;
   logic       slot_overhead;
   logic [1:0] slot_row;
-  logic       slot_frame_start;
   logic       slot_mark;
   logic       slot_round_start;
   logic [4:0] slot;
   logic [4:0] omfi;
   logic       omfi_locked;
+  logic [7:0] mfas;
+  logic       mfas_locked;
 
   dmx_slot_counter u_slot_counter (
     .clk              (clk_deskew),
@@ -111,16 +120,18 @@
     .read_row         (read_row),
     .read_frame_start (read_frame_start),
     .read_mark        (read_mark),
+    .read_mfas_mark   (read_mfas_mark),
     .slot_valid       (slot_valid),
     .slot_payload     (slot_payload),
     .slot_overhead    (slot_overhead),
     .slot_row         (slot_row),
-    .slot_frame_start (slot_frame_start),
     .slot_mark        (slot_mark),
     .slot_round_start (slot_round_start),
     .slot             (slot),
     .omfi             (omfi),
-    .omfi_locked      (omfi_locked)
+    .omfi_locked      (omfi_locked),
+    .mfas             (mfas),
+    .mfas_locked      (mfas_locked)
   );
 
   // overhead of the aligned stream
@@ -136,8 +147,9 @@
     .slot_valid       (slot_valid),
     .slot_overhead    (slot_overhead),
     .slot_row         (slot_row),
-    .slot_frame_start (slot_frame_start),
     .omfi_locked      (omfi_locked),
+    .mfas             (mfas),
+    .mfas_locked      (mfas_locked),
     .jc1              (jc1),
     .jc2              (jc2),
     .jc3              (jc3),
diff -ruN a/rtl/dmx_deskew.sv b/rtl/dmx_deskew.sv
--- a/rtl/dmx_deskew.sv
+++ b/rtl/dmx_deskew.sv
@@ -2,6 +2,10 @@
   input  logic           clk,
   input  logic           rst,
 
+  // ungated, for the bip-8 counts
+  input  logic           core_clk,
+  input  logic           core_rst,
+
   input  logic           dp_run,
   input  logic [3:0]     slice_in_service,
   input  logic [3:0]     slice_rx_reset,
@@ -24,6 +28,7 @@
   output logic [1:0]     read_row,
   output logic           read_frame_start,
   output logic           read_mark,
+  output logic           read_mfas_mark,
   output logic [4*128-1:0] read_data,
   output logic           restart,
 
@@ -48,7 +53,6 @@
   logic [3:0]   input_mfas0;
   logic         input_omfi0;
   logic [3:0]   input_oof;
-  logic [3:0]   input_bip [4];
   logic [3:0]   service;
 
   always_ff @(posedge clk) begin
@@ -56,7 +60,6 @@
       if (sl_valid[s]) begin
         input_data[s] <= sl_data[128*s +: 128];
       end
-      input_bip[s] <= sl_bip[4*s +: 4];
     end
     input_fs    <= sl_fs;
     input_mfas0 <= sl_mfas0;
@@ -74,19 +77,26 @@
     end
   end
 
-  always_comb begin
-    for (int s = 0; s < 4; s++) begin
-      bip_errors[4*s +: 4] = input_bip[s];
+  // bip-8 counts on the ungated clock and the register block's reset, so
+  // that they run while the datapath is held, drains or restarts
+  always_ff @(posedge core_clk) begin
+    if (core_rst) begin
+      bip_valid <= '0;
+    end else begin
+      bip_valid <= sl_valid & sl_fs & slice_in_service;
     end
   end
 
-  assign bip_valid = input_valid & input_fs;
+  always_ff @(posedge core_clk) begin
+    bip_errors <= sl_bip;
+  end
 
   // write side
   logic [7:0] write_address [4];
   logic [7:0] frame_address [4];
   logic [3:0] frame_pending;
   logic       frame_omfi0;
+  logic       frame_mfas0;
   logic [3:0] start_word;
   logic [3:0] hit;
   logic       read_enable;
@@ -97,6 +107,7 @@
     if (rst) begin
       frame_pending <= '0;
       frame_omfi0   <= 1'b0;
+      frame_mfas0   <= 1'b0;
       for (int s = 0; s < 4; s++) begin
         write_address[s] <= '0;
         frame_address[s] <= '0;
@@ -115,6 +126,7 @@
       end
       if (input_valid[0] && input_fs[0]) begin
         frame_omfi0 <= input_omfi0;
+        frame_mfas0 <= input_mfas0[0];
       end
     end
   end
@@ -244,10 +256,12 @@
       mismatch_seen <= 1'b0;
       read_valid    <= '0;
       read_mark     <= 1'b0;
+      read_mfas_mark <= 1'b0;
     end else begin
       mismatch_seen <= mismatch;
       read_valid    <= (read_enable && !restart) ? service : 4'h0;
       read_mark     <= read_enable && !restart && !mismatch && frame_expected && hit[0] && frame_omfi0;
+      read_mfas_mark <= read_enable && !restart && !mismatch && frame_expected && hit[0] && frame_mfas0;
     end
   end
 
diff -ruN a/rtl/dmx_gmp.sv b/rtl/dmx_gmp.sv
--- a/rtl/dmx_gmp.sv
+++ b/rtl/dmx_gmp.sv
@@ -91,13 +91,56 @@
   always_ff @(posedge clk) begin
     if (step[0]) begin
       for (int s = 0; s < 4; s++) begin
-        slice_good[s]  <= (jc_crc({jc1[8*s +: 8], jc2[8*s +: 8]}) == jc3[8*s +: 8]) && (slice_cm[s] <= PERIOD);
+        slice_good[s] <= (jc_crc({jc1[8*s +: 8], jc2[8*s +: 8]}) == jc3[8*s +: 8]) && (slice_cm[s] <= PERIOD);
+      end
+    end
+  end
+
+  // the map is sampled a cycle ahead of the JC check, so that the first slot
+  // check of slice 0 starts from a register as well
+  always_ff @(posedge clk) begin
+    if (jc_ready) begin
+      for (int s = 0; s < 4; s++) begin
         slice_entry[s] <= slice_map[s][omfi] & {service[s], 4'hF};
       end
     end
   end
 
-  // one slice a step, in slice order, so a client takes its first slot
+  // a slot takes the JC only when no slot ahead of it in (k, s) order of the
+  // present map names its client, because a map write may come after the
+  // first slot has passed. each slice is checked in the step before its take.
+  logic [3:0] check_client;
+  logic [3:0] ahead_slice;
+  logic       ahead_hit;
+  logic       take_first;
+
+  always_ff @(posedge clk) begin
+    if (jc_ready) begin
+      check_client <= slice_map[0][omfi][3:0];
+    end else begin
+      check_client <= step[0] ? slice_entry[1][3:0] : step[1] ? slice_entry[2][3:0] : slice_entry[3][3:0];
+    end
+  end
+
+  assign ahead_slice = {1'b0, step[3], step[3] | step[2], step[3] | step[2] | step[1]};
+
+  always_comb begin
+    ahead_hit = 1'b0;
+    for (int s = 0; s < 4; s++) begin
+      for (int k = 0; k < SLOTS_PER_SLICE; k++) begin
+        if (slice_map[s][k][4] && service[s] && (slice_map[s][k][3:0] == check_client) &&
+            ((5'(k) < omfi) || ((5'(k) == omfi) && ahead_slice[s]))) begin
+          ahead_hit = 1'b1;
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    take_first <= !ahead_hit;
+  end
+
+  // one slice a step, in slice order
   logic [3:0] step_slice;
   logic [9:0] take_cm;
   logic       take_ii;
@@ -136,7 +179,7 @@
 
   always_comb begin
     for (int c = 0; c < NUM_CLIENTS; c++) begin
-      take[c] = take_entry[4] && (take_entry[3:0] == 4'(c)) && !seen[c];
+      take[c] = take_entry[4] && (take_entry[3:0] == 4'(c)) && take_first && !seen[c];
     end
   end
 
diff -ruN a/rtl/dmx_overhead.sv b/rtl/dmx_overhead.sv
--- a/rtl/dmx_overhead.sv
+++ b/rtl/dmx_overhead.sv
@@ -6,8 +6,9 @@
   input  logic [3:0]       slot_valid,
   input  logic             slot_overhead,
   input  logic [1:0]       slot_row,
-  input  logic             slot_frame_start,
   input  logic             omfi_locked,
+  input  logic [7:0]       mfas,
+  input  logic             mfas_locked,
 
   output logic [4*8-1:0]   jc1,
   output logic [4*8-1:0]   jc2,
@@ -19,11 +20,9 @@
   import lagos_pkg::*;
 
   // byte b of a word lies in bits 127-8b:120-8b
-  localparam int MFAS_BIT = 127 - 8 * 6;
   localparam int PSI_BIT  = 127 - 8 * 14;
   localparam int JC_BIT   = 127 - 8 * 15;
 
-  logic [7:0] mfas;
   logic [3:0] row_word [4];
 
   always_comb begin
@@ -34,15 +33,11 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      mfas     <= '0;
       jc1      <= '0;
       jc2      <= '0;
       jc3      <= '0;
       jc_ready <= 1'b0;
     end else begin
-      if (slot_valid[0] && slot_frame_start) begin
-        mfas <= read_data[MFAS_BIT -: 8];
-      end
       for (int s = 0; s < 4; s++) begin
         if (row_word[0][s]) begin
           jc1[8*s +: 8] <= read_data[128*s + JC_BIT -: 8];
@@ -58,12 +53,13 @@
     end
   end
 
-  // msi of slot 20 s + k from psi byte 2 + k
+  // msi of slot 20 s + k from psi byte 2 + k. the slot follows the locked mfas
+  // count, because one errored mfas byte would file psi bytes under another slot.
   logic [SLOTS_PER_SLICE-1:0] msi_frame;
 
   always_comb begin
     for (int k = 0; k < SLOTS_PER_SLICE; k++) begin
-      msi_frame[k] = mfas == 8'(k + 2);
+      msi_frame[k] = mfas_locked && mfas == 8'(k + 2);
     end
   end
 
diff -ruN a/rtl/dmx_regs.sv b/rtl/dmx_regs.sv
--- a/rtl/dmx_regs.sv
+++ b/rtl/dmx_regs.sv
@@ -232,29 +232,48 @@
 
   // overhead snapshot
   logic [1:0]  oh_slice;
+  logic [3:0]  oh_write;
+  logic [3:0]  oh_follow;
+  logic [3:0]  oh_written;
   logic [3:0]  oh_acknowledge_q;
   logic [31:0] oh_word;
   logic        oh_busy;
 
+  always_comb begin
+    for (int k = 0; k < 4; k++) begin
+      oh_write[k] = write && hit_oh_ctrl && access_data[1:0] == 2'(k);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
-      oh_slice   <= 2'd0;
-      oh_request <= 4'd0;
+      oh_slice <= 2'd0;
     end else if (write && hit_oh_ctrl) begin
-      oh_slice                     <= access_data[1:0];
-      oh_request[access_data[1:0]] <= ~oh_request[access_data[1:0]];
+      oh_slice <= access_data[1:0];
     end
   end
 
+  // After a core reset the request is the acknowledge, toggled by each write
+  // since the reset, until the slice's receive side is seen out of reset. The
+  // toggles then agree even where the slice's clock stopped through the reset
+  // and its acknowledge kept its value or was cleared once the clock ran again.
   always_ff @(posedge clk) begin
     if (rst) begin
-      oh_acknowledge_q <= 4'd0;
+      oh_follow  <= 4'hF;
+      oh_written <= 4'h0;
+      oh_request <= oh_acknowledge_q;
     end else begin
-      oh_acknowledge_q <= oh_acknowledge;
+      oh_follow  <= oh_follow & rx_reset_q;
+      oh_written <= oh_written ^ (oh_write & oh_follow);
+      oh_request <= (oh_follow & (oh_acknowledge_q ^ oh_written ^ oh_write)) | (~oh_follow & (oh_request ^ oh_write));
     end
   end
 
   always_ff @(posedge clk) begin
+    oh_acknowledge_q <= oh_acknowledge;
+  end
+
+  always_ff @(posedge clk) begin
     oh_word <= oh_data[32*oh_slice +: 32];
   end
 
diff -ruN a/rtl/dmx_slot_counter.sv b/rtl/dmx_slot_counter.sv
--- a/rtl/dmx_slot_counter.sv
+++ b/rtl/dmx_slot_counter.sv
@@ -8,17 +8,19 @@
   input  logic [1:0] read_row,
   input  logic       read_frame_start,
   input  logic       read_mark,
+  input  logic       read_mfas_mark,
 
   output logic [3:0] slot_valid,
   output logic       slot_payload,
   output logic       slot_overhead,
   output logic [1:0] slot_row,
-  output logic       slot_frame_start,
   output logic       slot_mark,
   output logic       slot_round_start,
   output logic [4:0] slot,
   output logic [4:0] omfi,
-  output logic       omfi_locked
+  output logic       omfi_locked,
+  output logic [7:0] mfas,
+  output logic       mfas_locked
 );
 
   import lagos_pkg::*;
@@ -39,6 +41,7 @@
       slot_mark        <= 1'b0;
       slot_round_start <= 1'b0;
       omfi_locked      <= 1'b0;
+      mfas_locked      <= 1'b0;
     end else begin
       slot_valid       <= restart ? 4'h0 : read_valid;
       slot_mark        <= word_valid && read_mark;
@@ -48,6 +51,11 @@
       end else if (word_valid && read_mark) begin
         omfi_locked <= 1'b1;
       end
+      if (restart) begin
+        mfas_locked <= 1'b0;
+      end else if (word_valid && read_mfas_mark) begin
+        mfas_locked <= 1'b1;
+      end
     end
   end
 
@@ -72,12 +80,20 @@
     end
   end
 
+  // mfas count, loaded at the mfas 0 mark
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      mfas <= '0;
+    end else if (word_valid && read_frame_start) begin
+      mfas <= read_mfas_mark ? 8'd0 : mfas + 8'd1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (word_valid) begin
       slot_payload     <= !read_overhead;
       slot_overhead    <= read_overhead;
       slot_row         <= read_row;
-      slot_frame_start <= read_frame_start;
     end
   end
 
diff -ruN a/rtl/lagos_dmx.sv b/rtl/lagos_dmx.sv
--- a/rtl/lagos_dmx.sv
+++ b/rtl/lagos_dmx.sv
@@ -256,6 +256,8 @@
     .rst_deskew       (rst_deskew),
     .rst_crossbar     (rst_crossbar),
     .rst_demapper     (rst_demapper),
+    .core_clk         (core_clk),
+    .core_rst         (core_rst),
     .dp_run           (dp_run),
     .slice_in_service (slice_in_service),
     .slice_rx_reset   (st_rx_reset),
diff -ruN a/rtl/lagos_slice.sv b/rtl/lagos_slice.sv
--- a/rtl/lagos_slice.sv
+++ b/rtl/lagos_slice.sv
@@ -48,20 +48,22 @@
   logic rx_gated_clk;
   logic receive_reset;
   logic write_reset;
+  logic snapshot_reset;
   logic read_reset;
 
   slice_reset u_reset (
-    .rx_clk        (rx_clk),
-    .rx_rst_n      (rx_rst_n),
-    .core_clk      (core_clk),
-    .core_rst_n    (core_rst_n),
-    .cf_hold       (cf_hold),
-    .scan_en       (scan_en),
-    .rx_gated_clk  (rx_gated_clk),
-    .receive_reset (receive_reset),
-    .write_reset   (write_reset),
-    .read_reset    (read_reset),
-    .st_rx_reset   (st_rx_reset)
+    .rx_clk         (rx_clk),
+    .rx_rst_n       (rx_rst_n),
+    .core_clk       (core_clk),
+    .core_rst_n     (core_rst_n),
+    .cf_hold        (cf_hold),
+    .scan_en        (scan_en),
+    .rx_gated_clk   (rx_gated_clk),
+    .receive_reset  (receive_reset),
+    .write_reset    (write_reset),
+    .snapshot_reset (snapshot_reset),
+    .read_reset     (read_reset),
+    .st_rx_reset    (st_rx_reset)
   );
 
   // quasi-static, sampled through a synchronizer
@@ -188,19 +190,20 @@
 
   // overhead snapshot
   slice_overhead u_overhead (
-    .rx_clk        (rx_gated_clk),
-    .rx_reset      (receive_reset),
-    .word_data     (plain_data),
-    .word_valid    (plain_valid),
-    .word_start    (plain_start),
-    .word_overhead (plain_overhead),
-    .word_row      (plain_row),
-    .word_locked   (plain_locked),
-    .core_clk      (core_clk),
-    .request       (cf_oh_req),
-    .select        (cf_oh_sel),
-    .acknowledge   (st_oh_ack),
-    .snapshot_word (st_oh_data)
+    .rx_clk         (rx_gated_clk),
+    .rx_reset       (receive_reset),
+    .snapshot_reset (snapshot_reset),
+    .word_data      (plain_data),
+    .word_valid     (plain_valid),
+    .word_start     (plain_start),
+    .word_overhead  (plain_overhead),
+    .word_row       (plain_row),
+    .word_locked    (plain_locked),
+    .core_clk       (core_clk),
+    .request        (cf_oh_req),
+    .select         (cf_oh_sel),
+    .acknowledge    (st_oh_ack),
+    .snapshot_word  (st_oh_data)
   );
 
   // r7 to c2: crossing into core_clk
diff -ruN a/rtl/slice_overhead.sv b/rtl/slice_overhead.sv
--- a/rtl/slice_overhead.sv
+++ b/rtl/slice_overhead.sv
@@ -1,6 +1,7 @@
 module slice_overhead (
   input  logic         rx_clk,
   input  logic         rx_reset,
+  input  logic         snapshot_reset,
 
   // r6 word
   input  logic [127:0] word_data,
@@ -59,9 +60,11 @@
   );
 
   // a request is served at the start of the frame after a complete one,
-  // while frame_rows still holds all four rows of it
+  // while frame_rows still holds all four rows of it. Only the core reset
+  // clears the acknowledge, so a receive reset or hold keeps a pending
+  // request, which is served once the slice has a whole frame in frame again.
   always_ff @(posedge rx_clk) begin
-    if (rx_reset) begin
+    if (snapshot_reset) begin
       acknowledge_rx <= 1'b0;
     end else if (frame_complete) begin
       acknowledge_rx <= request_rx;
@@ -69,7 +72,7 @@
   end
 
   always_ff @(posedge rx_clk) begin
-    if (frame_complete && request_rx != acknowledge_rx) begin
+    if (frame_complete && request_rx != acknowledge_rx && !snapshot_reset) begin
       snapshot <= frame_rows;
     end
   end
diff -ruN a/rtl/slice_reset.sv b/rtl/slice_reset.sv
--- a/rtl/slice_reset.sv
+++ b/rtl/slice_reset.sv
@@ -9,6 +9,7 @@
   output logic rx_gated_clk,
   output logic receive_reset,
   output logic write_reset,
+  output logic snapshot_reset,
   output logic read_reset,
   output logic st_rx_reset
 );
@@ -81,10 +82,11 @@
     end
   end
 
-  // receive side and fifo write side
+  // receive side, fifo write side and snapshot handshake
   always_ff @(posedge rx_gated_clk) begin
-    receive_reset <= rx_reset_rx | hold_rx;
-    write_reset   <= rx_reset_rx | hold_rx | core_reset_rx;
+    receive_reset  <= rx_reset_rx | hold_rx;
+    write_reset    <= rx_reset_rx | hold_rx | core_reset_rx;
+    snapshot_reset <= core_reset_rx;
   end
 
   // core side, the fifo read side waits for the write side's reset to end
