diff -ruN a/tb/lagos_dmx_tb.sv b/tb/lagos_dmx_tb.sv
--- a/tb/lagos_dmx_tb.sv
+++ b/tb/lagos_dmx_tb.sv
@@ -2334,8 +2334,31 @@
     if (part == "all" || part == "concurrency") begin
       crossings_concurrency();
     end
+    if (part == "all") begin
+      restart_bench();
+    end
+    if (part == "all" || part == "eco3") begin
+      crossings_eco3();
+    end
   endtask
 
+  // ECO 3's runs in turn, each from all resets, since the bench keeps twelve runs
+  task automatic crossings_eco3();
+    run_jc_first_slot();
+    restart_bench();
+    run_stale_snapshot();
+    restart_bench();
+    run_bip_disabled();
+    restart_bench();
+    run_msi_mfas_error();
+  endtask
+
+  // ECO 3: a run for each repair of release 1.5
+  `include "run_eco3_first_slot.svh"
+  `include "run_eco3_snapshot.svh"
+  `include "run_eco3_bip.svh"
+  `include "run_eco3_msi.svh"
+
   // the test sequence
   initial begin
     void'($value$plusargs("test=%s", test));
@@ -2359,8 +2382,8 @@
       rx_phase_ns[k] = real'(draw_below(1176)) / 1000.0;
     end
     case (test)
-      "workload", "skew", "live_add": watchdog_ns = 300000.0;
-      "crossings": watchdog_ns = 900000.0;
+      "workload", "skew", "live_add", "jc_first_slot": watchdog_ns = 300000.0;
+      "crossings": watchdog_ns = 1500000.0;
       default: watchdog_ns = 600000.0;
     endcase
     clocks_running = 1;
@@ -2379,6 +2402,10 @@
       "jc_reject": run_jc_reject();
       "jc_reject_hold": run_jc_reject_hold();
       "crossings": run_crossings();
+      "jc_first_slot": run_jc_first_slot();
+      "stale_snapshot": run_stale_snapshot();
+      "bip_disabled": run_bip_disabled();
+      "msi_mfas_error": run_msi_mfas_error();
       default: fail($sformatf("no run named %s", test));
     endcase
     read_final_status();
diff -ruN a/tb/run_concurrency.svh b/tb/run_concurrency.svh
--- a/tb/run_concurrency.svh
+++ b/tb/run_concurrency.svh
@@ -604,7 +604,8 @@
   endtask
 
   // datapath in service or not, from the BIP-8 errors that it counts
-  task automatic expect_bip_counted(bit counted, string what);
+  // bip-8 errors of a slice in service count whatever DP_ENABLE, and the quiet lanes show the datapath's state
+  task automatic expect_bip_counted(string what);
     logic [31:0] value;
     int from;
     read_register(ADDR_BIP_COUNT, value);
@@ -614,9 +615,9 @@
     source_bip_to[0] = from + 1;
     wait_frame(from + 4);
     read_register(ADDR_BIP_COUNT, value);
-    if (value != (counted ? 32'd2 : 32'd0)) begin
-      fail($sformatf("%s: BIP_COUNT0 is %0d after two errored frames, %0d expected with the datapath %s", what, value,
-                     counted ? 2 : 0, counted ? "in service" : "out of service"));
+    if (value != 32'd2) begin
+      fail($sformatf("%s: BIP_COUNT0 is %0d after two errored frames, 2 expected whatever DP_ENABLE", what,
+                     value));
     end
   endtask
 
@@ -836,13 +837,13 @@
     expect_register(ADDR_ALARM, 32'h2000, 32'h2000, "REALIGN after DP_ENABLE cleared and set");
     source_garbage[2] = 1;
     oof_frame = newest_frame() + 8;
-    expect_bip_counted(1'b1, "DP_ENABLE set again within the drain");
+    expect_bip_counted("DP_ENABLE set again within the drain");
     expect_alarm_change(2, 1'b1, oof_frame, "slice 2 out of frame");
     oof_frame = newest_frame();
     write_register(ADDR_CONTROL, 32'h0);
     wait_ns(200.0);
     control_burst(3'b001, 3'b000, 16, "DP_ENABLE cleared again within the wake-up");
-    expect_bip_counted(1'b0, "DP_ENABLE cleared again within the wake-up");
+    expect_bip_counted("DP_ENABLE cleared again within the wake-up");
     control_burst(3'b010, 3'b000, 16, "SERVICE back to OTUC4 while slice 3 leaves");
     wait_ns(300.0);
     expect_register(ADDR_STATUS, 32'h000F_0000, 32'h0000_0000, "RX_RESET after slice 3 left and re-entered");
diff -ruN a/tb/run_crossings_resets.svh b/tb/run_crossings_resets.svh
--- a/tb/run_crossings_resets.svh
+++ b/tb/run_crossings_resets.svh
@@ -582,18 +582,26 @@
                      frame));
     end
 
-    // OH_CTRL write held through core_rst_n: the reset clears the request, the second access raises it to the
-    // slice's acknowledge, and the write withdraws its own request again
+    // OH_CTRL write held through core_rst_n: the reset clears both toggles. The write is then performed once
+    // after the reset, a new request that the slice serves with a later frame, or twice, and withdraws itself
     wait_after_frame_start(slice);
     held_request(1'b1, ADDR_OH_CTRL, 32'(slice), 1'b1, "OH_CTRL write held through core_rst_n", value);
-    expect_register(ADDR_OH_CTRL, 32'h8000_0003, 32'(slice), "OH_CTRL after a write held through core_rst_n");
+    read_register(ADDR_OH_CTRL, value);
+    if ((value & 32'h7FFF_FFFF) != 32'(slice)) begin
+      fail($sformatf("OH_CTRL after a write held through core_rst_n reads 0x%08h, expected SLICE %0d", value, slice));
+    end
     wait_frame(oldest_frame() + 2);
     expect_register(ADDR_OH_CTRL, 32'h8000_0003, 32'(slice), "OH_CTRL two frames after a write held through core_rst_n");
     read_whole_snapshot(slice, snapshot, frame);
-    if (snapshot !== snapshot_older) begin
-      fail($sformatf("OH_CTRL write held through core_rst_n: a new snapshot (frame %0d) was taken, expected the request withdrawn",
+    if (value[31] && snapshot === snapshot_older) begin
+      fail("OH_CTRL write held through core_rst_n: BUSY read 1 after it, but OH_DATA holds the older snapshot");
+    end
+    if (!value[31] && snapshot !== snapshot_older) begin
+      fail($sformatf("OH_CTRL write held through core_rst_n: BUSY read 0 after it, but a new snapshot (frame %0d) was taken",
                      frame));
     end
+    note($sformatf("OH_CTRL write held through core_rst_n: %s", value[31] ? "served once after the reset" :
+                   "performed twice after the reset, withdrawn"));
 
     // ALARM_FRAMES write held through core_rst_n: the second access writes it again after the reset
     held_request(1'b1, ADDR_ALARM_FRAMES, 32'd99, 1'b1, "ALARM_FRAMES write held through core_rst_n", value);
diff -ruN a/tb/run_eco3_bip.svh b/tb/run_eco3_bip.svh
--- a/tb/run_eco3_bip.svh
+++ b/tb/run_eco3_bip.svh
@@ -0,0 +1,110 @@
+  // ECO 3: BIP_COUNT while the datapath is out of service, wakes and restarts
+
+  // 1 to 8 errored bits a frame, 23 errors on slice 0 in the first part
+  localparam int BIP_FRAMES = 6;
+
+  function automatic logic [7:0] bip_error_mask(int pattern, int index);
+    logic [7:0] masks [4][BIP_FRAMES];
+    masks = '{'{8'h10, 8'hFF, 8'h92, 8'h5B, 8'h81, 8'h3C},
+              '{8'h7F, 8'h02, 8'h24, 8'hE7, 8'h38, 8'hFF},
+              '{8'h01, 8'h02, 8'h04, 8'h08, 8'h40, 8'h80},
+              '{8'hF0, 8'h0F, 8'h33, 8'hCC, 8'h55, 8'hAA}};
+    return masks[pattern][index];
+  endfunction
+
+  // each frame's masks are set while the frame before it is sent
+  task automatic send_bip_errors(int from, int part, output int sent [4]);
+    logic [7:0] mask;
+    foreach (sent[s]) begin
+      sent[s] = 0;
+    end
+    /* verilator unroll_disable */
+    for (int i = 0; i < BIP_FRAMES; i++) begin
+      wait_frame(from + i - 1);
+      if (newest_frame() >= from + i) begin
+        fail($sformatf("errored frame %0d already started, the bench set its BIP-8 errors late", from + i));
+      end
+      /* verilator unroll_disable */
+      for (int s = 0; s < SLICES; s++) begin
+        mask = bip_error_mask((s + part) % SLICES, i);
+        source_bip_mask[s] = mask;
+        source_bip_from[s] = from + i;
+        source_bip_to[s] = from + i;
+        sent[s] += popcount8(mask);
+      end
+    end
+    wait_frame(from + BIP_FRAMES);
+    /* verilator unroll_disable */
+    for (int s = 0; s < SLICES; s++) begin
+      source_bip_from[s] = -1;
+      source_bip_to[s] = -1;
+    end
+  endtask
+
+  task automatic expect_bip_counts(int sent [4], string what);
+    int counts [4];
+    read_bip_counts(counts);
+    foreach (counts[s]) begin
+      if (counts[s] != sent[s]) begin
+        fail($sformatf("%s: BIP_COUNT%0d reads %0d, %0d BIP-8 errors were sent in %0d frames (BIP_COUNT<k>)", what, s,
+                       counts[s], sent[s], BIP_FRAMES));
+      end
+    end
+  endtask
+
+  task automatic run_bip_disabled();
+    real skew [4];
+    int none [4];
+    int sent [4];
+    int from;
+    int align;
+    int writes;
+    none = '{0, 0, 0, 0};
+    clients_on_line = '0;
+    small_skews(skew, 20.0);
+    assert_all_resets(100.0, 100.0, 100.0);
+    start_checking();
+    start_line_traffic(skew, 1'b0);
+    wait_frame(4);
+    expect_register(ADDR_CONTROL, 32'h7, 32'h0, "CONTROL before the errored frames");
+    expect_register(ADDR_STATUS, 32'h000F_100F, 32'h0, "STATUS with every slice in frame and DP_ENABLE 0");
+    expect_bip_counts(none, "no errors sent");
+
+    // datapath out of service
+    from = newest_frame() + 2;
+    send_bip_errors(from, 0, sent);
+    expect_bip_counts(sent, "DP_ENABLE 0 since the reset");
+
+    // DP_ENABLE set in the second errored frame, alignment in the fifth
+    align = jump_to_mfas0(0);
+    from = align - 4;
+    fork
+      send_bip_errors(from, 1, sent);
+      begin
+        wait_frame(from + 1);
+        set_control(0, 1'b1);
+      end
+    join
+    expect_bip_counts(sent, "DP_ENABLE set and alignment");
+    wait_aligned("alignment after DP_ENABLE was set", 2);
+    write_register(ADDR_ALARM, 32'hFFFF_FFFF);
+
+    // DP_ENABLE toggled through every errored frame, so that frame starts meet the drain, the reset and the wake-up
+    from = newest_frame() + 2;
+    writes = 0;
+    fork
+      send_bip_errors(from, 2, sent);
+      begin
+        wait_frame(from - 1);
+        while (oldest_frame() < from + BIP_FRAMES) begin
+          set_control(0, writes % 2 == 1);
+          writes++;
+        end
+        set_control(0, 1'b1);
+      end
+    join
+    note($sformatf("DP_ENABLE written %0d times across the errored frames", writes + 1));
+    expect_bip_counts(sent, "datapath restarting");
+    expect_alarm_bit(BIT_REALIGN, 1'b1, "DP_ENABLE toggled while aligned");
+    expect_bip_counts(none, "no errors sent after the restarts");
+  endtask
diff -ruN a/tb/run_eco3_first_slot.svh b/tb/run_eco3_first_slot.svh
--- a/tb/run_eco3_first_slot.svh
+++ b/tb/run_eco3_first_slot.svh
@@ -0,0 +1,108 @@
+  // client status as the register reads it
+  function automatic logic [31:0] client_status_value(int cm, bit valid, bit active, bit ii, bit di);
+    return {12'h0, di, ii, active, valid, 6'h0, 10'(cm)};
+  endfunction
+
+  task automatic expect_client_status(int client, logic [31:0] expected, string what);
+    logic [31:0] value;
+    read_register(ADDR_CLIENT_STATUS + 12'(client), value);
+    if (value != expected) begin
+      fail($sformatf("%s: CLIENT_STATUS%0d reads 0x%08h (Cm %0d, CM_VALID %0d, ACTIVE %0d, II %0d, DI %0d), expected 0x%08h (Cm %0d, CM_VALID %0d, ACTIVE %0d, II %0d, DI %0d)",
+                     what, client, value, value[9:0], value[16], value[17], value[18], value[19], expected,
+                     expected[9:0], expected[16], expected[17], expected[18], expected[19]));
+    end
+  endtask
+
+  // slots of the far end: client 15 on slots 2 and 35, client 14 on slots 12 and 55, and slot 64 ahead of
+  // them for client 14 from multiframe 3 on. The other slots of these clients carry JC sets of other Cm values
+  // with a correct CRC.
+  localparam int FIRST_SLOT_WRITE_MULTIFRAME = 3;
+  localparam int FIRST_SLOT_WRITE_OMFI = 8;
+
+  function automatic void first_slot_plan();
+    clear_plan(0);
+    /* verilator unroll_disable */
+    for (int e = 1; e < SLOTS; e += 4) begin
+      plan_slot[0][e] = (e / 4) % 6;
+    end
+    plan_slot[0][2] = 15;
+    plan_slot[0][35] = 15;
+    plan_slot[0][12] = 14;
+    plan_slot[0][55] = 14;
+    /* verilator unroll_disable */
+    for (int e = 0; e < SLOTS; e++) begin
+      plan_slot[1][e] = plan_slot[0][e];
+    end
+    plan_slot[1][64] = 14;
+    use_plan_from(0, 0);
+    use_plan_from(FIRST_SLOT_WRITE_MULTIFRAME, 1);
+    near_full_rates(0);
+    set_cm_from(15, 0, 526);
+    set_cm_from(14, 0, 300);
+    set_cm_from(14, FIRST_SLOT_WRITE_MULTIFRAME, 640);
+    set_cm_from(14, FIRST_SLOT_WRITE_MULTIFRAME + 1, 700);
+    commit_plan();
+    clients_on_line = 16'h003F;
+  endfunction
+
+  // slots mapped in mid-multiframe behind the first slot's JC: client 15 added, client 14 given a slot ahead
+  task automatic run_jc_first_slot();
+    real skew [4];
+    int write_frame;
+    int next;
+    first_slot_plan();
+    small_skews(skew, 30.0);
+    assert_all_resets(100.0, 100.0, 100.0);
+    start_checking();
+    configure_and_start(ALARM_FRAMES_RESET, skew, 1'b0, 16'h403F, 16'h003F);
+    next = FIRST_SLOT_WRITE_MULTIFRAME + 1;
+
+    // client 14 mapped and disabled, its JC taken from slot 12
+    wait_frame(first_frame_of(FIRST_SLOT_WRITE_MULTIFRAME) + 1);
+    expect_client_status(14, client_status_value(300, 1'b1, 1'b0, jc_ii[14][2], jc_di[14][2]),
+                         "client 14 before the writes");
+    expect_client_status(15, 32'h0, "client 15 before the writes");
+
+    // writes in the frame with OMFI 8, after slots 2 and 64 and before slots 12 and 35
+    write_frame = first_frame_of(FIRST_SLOT_WRITE_MULTIFRAME) + FIRST_SLOT_WRITE_OMFI;
+    wait_frame(write_frame);
+    note($sformatf("SLOTMAP of slots 2, 35 and 64 and ENABLE of client 15 written in frame %0d (OMFI %0d)",
+                   write_frame, frame_omfi(write_frame)));
+    u_monitor.expect_start(15, next + 1, next + 1);
+    starts_before[15] = u_monitor.starts[15];
+    expected_start[15] = next + 1;
+    write_register(ADDR_SLOTMAP + 12'd2, 32'h1F);
+    write_register(ADDR_SLOTMAP + 12'd35, 32'h1F);
+    write_register(ADDR_CLIENT_CTRL + 12'd15, 32'h1);
+    write_register(ADDR_SLOTMAP + 12'd64, 32'h1E);
+    slotmap_written[2] = 5'h1F;
+    slotmap_written[35] = 5'h1F;
+    slotmap_written[64] = 5'h1E;
+    clients_enabled[15] = 1'b1;
+    clients_on_line[15] = 1'b1;
+    if (newest_frame() >= write_frame + 3) begin
+      fail($sformatf("writes of frame %0d ended in frame %0d, too near slot 12's JC", write_frame, newest_frame()));
+    end
+
+    // no JC taken for either client in that multiframe: II and DI follow a take at once, CM at the mark
+    wait_frame(write_frame + 9);
+    expect_client_status(15, 32'h0, "client 15 after the JC check of slot 35 (k 15, slice 1), which is not its first slot, so its JC set must not be taken");
+    expect_client_status(14, client_status_value(300, 1'b1, 1'b0, jc_ii[14][2], jc_di[14][2]),
+                         "client 14 after the JC check of slot 12 (k 12, slice 0), no longer its first slot once slot 64 was mapped, so its JC set must not be taken");
+    wait_frame(first_frame_of(next) + 1);
+    expect_client_status(15, 32'h0, "client 15 at the first OMFI 0 mark after its slots were mapped in mid-multiframe, slot 35 is not its first slot");
+    expect_client_status(14, client_status_value(300, 1'b1, 1'b0, jc_ii[14][2], jc_di[14][2]),
+                         "client 14 at the first OMFI 0 mark after slot 64 was mapped ahead of slot 12 in mid-multiframe, slot 12 is no longer its first slot");
+
+    // both take the JC of their first slot a multiframe later
+    wait_frame(first_frame_of(next + 1) + 1);
+    expect_client_status(15, client_status_value(526, 1'b1, 1'b1, jc_ii[15][next], jc_di[15][next]),
+                         "client 15 a multiframe later, JC of slot 2");
+    expect_client_status(14, client_status_value(700, 1'b1, 1'b0, jc_ii[14][next], jc_di[14][next]),
+                         "client 14 a multiframe later, JC of slot 64");
+    wait_frame(first_frame_of(next + 2) + 2);
+    check_started(16'h8000, "client 15 mapped in mid-multiframe");
+    if (u_monitor.complete_multiframes[15] < 1) begin
+      fail("client 15 has no whole multiframe with Cm 526");
+    end
+  endtask
diff -ruN a/tb/run_eco3_msi.svh b/tb/run_eco3_msi.svh
--- a/tb/run_eco3_msi.svh
+++ b/tb/run_eco3_msi.svh
@@ -0,0 +1,119 @@
+  // overhead columns
+  localparam int MFAS_COLUMN = 6;
+  localparam int PSI_COLUMN  = 14;
+
+  // psi bytes 2 to 21 sent in one mfas cycle, and the msi read after the cycle before
+  logic [7:0] cycle_psi [SLICES][22];
+  logic [7:0] msi_before [SLOTS];
+
+  function automatic int frame_of_mfas(int from, int mfas);
+    int f;
+    f = from;
+    while (frame_mfas(f) != mfas) begin
+      f++;
+    end
+    return f;
+  endfunction
+
+  // psi bytes of the line's plan, then the patched ones
+  function automatic void sent_psi(int base);
+    int frame;
+    int slot;
+    /* verilator unroll_disable */
+    for (int s = 0; s < SLICES; s++) begin
+      /* verilator unroll_disable */
+      for (int m = 2; m < 22; m++) begin
+        frame = base + m;
+        slot = 20 * s + m - 2;
+        cycle_psi[s][m] = msi_byte(slot, plan_slot[plan_of_multiframe[frame_multiframe(frame)]][slot] >= 0);
+      end
+      /* verilator unroll_disable */
+      for (int i = 0; i < source_patch_count[s]; i++) begin
+        frame = source_patch_frame[s][i];
+        if (source_patch_row[s][i] == 3 && source_patch_column[s][i] == PSI_COLUMN && frame >= base + 2 &&
+            frame < base + 22) begin
+          cycle_psi[s][frame - base] = source_patch_byte[s][i];
+        end
+      end
+    end
+  endfunction
+
+  // every msi against psi byte 2 + k of its slice, naming the byte that was taken instead
+  task automatic check_msi(string what);
+    logic [31:0] value;
+    logic [7:0] expected;
+    int slice;
+    int slot;
+    string taken;
+    string bytes;
+    /* verilator unroll_disable */
+    for (int e = 0; e < SLOTS; e++) begin
+      read_register(ADDR_MSI + 12'(e), value);
+      slice = e / 20;
+      slot = e % 20;
+      expected = cycle_psi[slice][slot + 2];
+      if (value[7:0] !== expected) begin
+        taken = "";
+        if (value[7:0] === msi_before[e]) begin
+          taken = ", its value from the cycle before";
+        end
+        bytes = "";
+        /* verilator unroll_disable */
+        for (int m = 2; m < 22; m++) begin
+          if (m != slot + 2 && value[7:0] === cycle_psi[slice][m]) begin
+            bytes = bytes == "" ? $sformatf("%0d", m) : $sformatf("%s or %0d", bytes, m);
+          end
+        end
+        if (bytes != "") begin
+          taken = $sformatf("%s, PSI byte %s of slice %0d", taken, bytes, slice);
+        end
+        fail($sformatf("%s: MSI%0d reads 0x%02h%s, expected 0x%02h, PSI byte %0d of slice %0d (Register map)", what,
+                       e, value[7:0], taken, expected, slot + 2, slice));
+      end
+      msi_before[e] = value[7:0];
+    end
+  endtask
+
+  // errored mfas bytes of slice 0 in a locked multiframe
+  task automatic run_msi_mfas_error();
+    real skew [4];
+    int first;
+    int second;
+    int position [3];
+    logic [7:0] psi [3];
+    workload_plan();
+    small_skews(skew, 20.0);
+    first = frame_of_mfas(0, 0);
+    second = first + 256;
+
+    // first cycle: psi byte 5 of slice 0 is 0x40
+    patch_overhead(0, first + 5, 3, PSI_COLUMN, 8'h40);
+
+    // second cycle: slice 0 sends mfas 0x69 and 13 in its frames of mfas 5 and 16, and psi bytes 5, 13 and 16
+    // change on every slice
+    patch_overhead(0, second + 5, 0, MFAS_COLUMN, 8'h69);
+    patch_overhead(0, second + 16, 0, MFAS_COLUMN, 8'd13);
+    position = '{5, 13, 16};
+    psi = '{8'h1A, 8'h02, 8'hFB};
+    /* verilator unroll_disable */
+    for (int s = 0; s < SLICES; s++) begin
+      /* verilator unroll_disable */
+      for (int i = 0; i < 3; i++) begin
+        patch_overhead(s, second + position[i], 3, PSI_COLUMN, psi[i] ^ 8'(32 * s));
+      end
+    end
+
+    bring_up(ALARM_FRAMES_RESET, skew, 1'b0);
+    /* verilator unroll_disable */
+    for (int e = 0; e < SLOTS; e++) begin
+      msi_before[e] = 8'h00;
+    end
+    wait_frame(first + 24);
+    sent_psi(first);
+    check_msi("first MFAS cycle after alignment");
+
+    wait_frame(second + 24);
+    sent_psi(second);
+    check_msi("after the MFAS cycle in which slice 0 sent MFAS 0x69 and 13 in its frames of MFAS 5 and 16");
+    check_alarms_clear("errored MFAS bytes of slice 0");
+  endtask
diff -ruN a/tb/run_eco3_snapshot.svh b/tb/run_eco3_snapshot.svh
--- a/tb/run_eco3_snapshot.svh
+++ b/tb/run_eco3_snapshot.svh
@@ -0,0 +1,137 @@
+  // ECO 3: a snapshot requested after a reset, a hold or a stopped receive clock
+
+  // from all resets, one snapshot of each given slice leaves both of its toggles at 1
+  task automatic stale_bring_up(logic [3:0] slices, string what);
+    real skew [4];
+    workload_plan();
+    assert_all_resets(100.0, 100.0, 100.0);
+    reset_sources();
+    lane_rules_only();
+    u_monitor.set_quiet(0, "");
+    start_checking();
+    small_skews(skew, 20.0);
+    start_line_traffic(skew, 1'b0);
+    wait_frame(3);
+    /* verilator unroll_disable */
+    for (int s = 0; s < SLICES; s++) begin
+      if (slices[s]) begin
+        poll_slice_framed(s, 3, what);
+        check_overhead_snapshot(s);
+      end
+    end
+  endtask
+
+  // BUSY must read 1 at once after the write
+  task automatic stale_request(int slice, string what);
+    logic [31:0] value;
+    write_register(ADDR_OH_CTRL, 32'(slice));
+    read_register(ADDR_OH_CTRL, value);
+    if (value != (32'h8000_0000 | 32'(slice))) begin
+      fail($sformatf("%s: OH_CTRL reads 0x%08h at once after the write, expected 0x%08h (BUSY 1 until slice %0d serves the request)",
+                     what, value, 32'h8000_0000 | 32'(slice), slice));
+    end
+  endtask
+
+  task automatic stale_expect_busy(int slice, string what);
+    logic [31:0] value;
+    read_register(ADDR_OH_CTRL, value);
+    if (value != (32'h8000_0000 | 32'(slice))) begin
+      fail($sformatf("%s: OH_CTRL reads 0x%08h, expected 0x%08h while slice %0d cannot serve the request", what, value,
+                     32'h8000_0000 | 32'(slice), slice));
+    end
+  endtask
+
+  // BUSY clears within the given frames, and OH_DATA then holds exactly a frame sent from the earliest one on
+  task automatic stale_expect_served(int slice, int earliest, int frames, string what);
+    logic [31:0] value;
+    logic [511:0] snapshot;
+    int frame;
+    value = 32'h8000_0000;
+    while (value[31] && source_frame[slice] <= earliest + frames) begin
+      read_register(ADDR_OH_CTRL, value);
+    end
+    if (value[31]) begin
+      fail($sformatf("%s: BUSY of slice %0d still set %0d frames after frame %0d", what, slice, frames, earliest));
+      return;
+    end
+    read_whole_snapshot(slice, snapshot, frame);
+    if (frame < 0) begin
+      fail($sformatf("%s: OH_DATA of slice %0d matches no frame sent: %0h", what, slice, snapshot));
+    end else if (frame < earliest || frame > earliest + frames) begin
+      fail($sformatf("%s: OH_DATA of slice %0d holds frame %0d (MFAS 0x%02h, OH_DATA1 0x%08h), expected frame %0d (MFAS 0x%02h) to %0d, a stale snapshot",
+                     what, slice, frame, 8'(frame_mfas(frame)), snapshot[479:448], earliest, 8'(frame_mfas(earliest)),
+                     earliest + frames));
+    end else begin
+      note($sformatf("%s: slice %0d served with frame %0d (MFAS 0x%02h), earliest %0d", what, slice, frame,
+                     8'(frame_mfas(frame)), earliest));
+    end
+  endtask
+
+  task automatic run_stale_snapshot();
+    string what;
+    int earliest;
+
+    // core_rst_n near a frame start of slice 1, seven frames after its snapshot
+    what = "OH_CTRL after core_rst_n";
+    stale_bring_up(4'b0110, what);
+    wait_frame(source_frame[1] + 7);
+    wait_after_frame_start(1);
+    pulse_core_reset(CORE_RESET_NS);
+    wait_ns(150.0);
+    earliest = source_frame[1];
+    stale_request(1, what);
+    stale_expect_served(1, earliest, 1, what);
+
+    // rx_rst_n1 with SLICE on slice 2
+    restart_bench();
+    what = "OH_CTRL after rx_rst_n1";
+    stale_bring_up(4'b0110, what);
+    wait_frame(source_frame[1] + 7);
+    wait_after_frame_start(1);
+    pulse_rx_reset(1, RX_RESET_NS);
+    wait_ns(150.0);
+    earliest = source_frame[1];
+    stale_request(1, what);
+    stale_expect_served(1, earliest, 4, what);
+
+    // slice 3 out of service (SERVICE 2) and back
+    restart_bench();
+    what = "OH_CTRL for slice 3 out of service";
+    stale_bring_up(4'b1000, what);
+    set_control(2, 1'b0);
+    wait_ns(200.0);
+    stale_request(3, what);
+    wait_frame(source_frame[3] + 1);
+    stale_expect_busy(3, what);
+    set_control(0, 1'b0);
+    earliest = source_frame[3];
+    stale_expect_served(3, earliest, 4, what);
+
+    // rx_clk1 stopped in service and started again
+    restart_bench();
+    what = "OH_CTRL for slice 1 with rx_clk1 stopped";
+    stale_bring_up(4'b0010, what);
+    stop_rx_clock(1, what);
+    wait_ns(200.0);
+    stale_request(1, what);
+    wait_ns(RX_STOP_FRAME_NS);
+    stale_expect_busy(1, what);
+    start_rx_clock(1, what);
+    earliest = source_frame[0];
+    stale_expect_served(1, earliest, 4, what);
+
+    // core_rst_n while rx_clk1 is stopped, the write before it starts again
+    restart_bench();
+    what = "OH_CTRL after core_rst_n with rx_clk1 stopped";
+    stale_bring_up(4'b0010, what);
+    stop_rx_clock(1, what);
+    wait_ns(200.0);
+    pulse_core_reset(CORE_RESET_NS);
+    wait_ns(150.0);
+    stale_request(1, what);
+    wait_ns(RX_STOP_FRAME_NS);
+    stale_expect_busy(1, what);
+    start_rx_clock(1, what);
+    earliest = source_frame[0];
+    stale_expect_served(1, earliest, 4, what);
+  endtask
diff -ruN a/tb/tb_pkg.sv b/tb/tb_pkg.sv
--- a/tb/tb_pkg.sv
+++ b/tb/tb_pkg.sv
@@ -369,6 +369,28 @@
   real source_mfas0_ns [SLICES];
   int  source_mfas0_frame [SLICES];
 
+  // overhead bytes sent in place of the line's in chosen frames
+  localparam int PATCHES = 16;
+  int         source_patch_count [SLICES];
+  int         source_patch_frame [SLICES][PATCHES];
+  int         source_patch_row [SLICES][PATCHES];
+  int         source_patch_column [SLICES][PATCHES];
+  logic [7:0] source_patch_byte [SLICES][PATCHES];
+
+  function automatic void patch_overhead(int slice, int frame, int row, int column, logic [7:0] value);
+    int i;
+    i = source_patch_count[slice];
+    if (i == PATCHES) begin
+      fail($sformatf("slice %0d: more overhead patches than the bench holds", slice));
+      return;
+    end
+    source_patch_frame[slice][i] = frame;
+    source_patch_row[slice][i] = row;
+    source_patch_column[slice][i] = column;
+    source_patch_byte[slice][i] = value;
+    source_patch_count[slice] = i + 1;
+  endfunction
+
   function automatic void reset_sources();
     /* verilator unroll_disable */
     for (int s = 0; s < SLICES; s++) begin
@@ -387,6 +409,7 @@
       source_frame[s] = -1;
       source_mfas0_ns[s] = 0.0;
       source_mfas0_frame[s] = -1;
+      source_patch_count[s] = 0;
     end
   endfunction
 
diff -ruN a/tb/tb_slice_source.sv b/tb/tb_slice_source.sv
--- a/tb/tb_slice_source.sv
+++ b/tb/tb_slice_source.sv
@@ -125,6 +125,12 @@
       value[15:8] = psi_byte(frame_mfas_value);
       value[7:0] = 8'(frame_omfi_value);
     end
+    /* verilator unroll_disable */
+    for (int i = 0; i < source_patch_count[SLICE]; i++) begin
+      if (source_patch_frame[SLICE][i] == frame && source_patch_row[SLICE][i] == row) begin
+        value[127 - 8 * source_patch_column[SLICE][i] -: 8] = source_patch_byte[SLICE][i];
+      end
+    end
     return value;
   endfunction
 
