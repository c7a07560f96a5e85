diff -ruN a/tb/lagos_dmx_tb.sv b/tb/lagos_dmx_tb.sv
--- a/tb/lagos_dmx_tb.sv
+++ b/tb/lagos_dmx_tb.sv
@@ -2340,6 +2340,12 @@
     if (part == "all" || part == "eco3") begin
       crossings_eco3();
     end
+    if (part == "all") begin
+      restart_bench();
+    end
+    if (part == "all" || part == "eco4") begin
+      run_rx_restart_core_reset();
+    end
   endtask
 
   // ECO 3's runs in turn, each from all resets, since the bench keeps twelve runs
@@ -2359,6 +2365,10 @@
   `include "run_eco3_bip.svh"
   `include "run_eco3_msi.svh"
 
+  // ECO 4: a run for each repair of release 1.6
+  `include "run_eco4_msi.svh"
+  `include "run_eco4_restart.svh"
+
   // the test sequence
   initial begin
     void'($value$plusargs("test=%s", test));
@@ -2384,6 +2394,7 @@
     case (test)
       "workload", "skew", "live_add", "jc_first_slot": watchdog_ns = 300000.0;
       "crossings": watchdog_ns = 1500000.0;
+      "omfi", "msi_phase_change": watchdog_ns = 1500000.0;
       default: watchdog_ns = 600000.0;
     endcase
     clocks_running = 1;
@@ -2396,7 +2407,11 @@
       "service": run_service();
       "regs": run_regs();
       "gmp": run_gmp();
-      "omfi": run_omfi();
+      "omfi": begin
+        run_omfi();
+        restart_bench();
+        run_msi_phase_change();
+      end
       "resets": run_resets();
       "live_add": run_live_add();
       "jc_reject": run_jc_reject();
@@ -2406,6 +2421,8 @@
       "stale_snapshot": run_stale_snapshot();
       "bip_disabled": run_bip_disabled();
       "msi_mfas_error": run_msi_mfas_error();
+      "msi_phase_change": run_msi_phase_change();
+      "rx_restart_core_reset": run_rx_restart_core_reset();
       default: fail($sformatf("no run named %s", test));
     endcase
     read_final_status();
diff -ruN a/tb/run_eco4_msi.svh b/tb/run_eco4_msi.svh
--- a/tb/run_eco4_msi.svh
+++ b/tb/run_eco4_msi.svh
@@ -0,0 +1,152 @@
+  // ECO 4: MSI capture across a change of the far end's multiframe phase
+
+  // first change at the frame that would carry MFAS 120, the second where the new count is 4
+  localparam int PHASE_FIRST_MFAS  = 120;
+  localparam int PHASE_FIRST_STEP  = 77;
+  localparam int PHASE_SECOND_MFAS = 4;
+  localparam int PHASE_SECOND_STEP = 2;
+
+  // psi byte of each mfas on each slice, as the line sends it at the time of a check
+  logic [7:0] phase_psi [SLICES][256];
+
+  // psi bytes 2 to 21 from sent_psi, the fixed bytes of mfas 0 and 1, and the filler of the others
+  function automatic void phase_psi_table();
+    /* verilator unroll_disable */
+    for (int s = 0; s < SLICES; s++) begin
+      /* verilator unroll_disable */
+      for (int m = 0; m < 256; m++) begin
+        if (m == 0) begin
+          phase_psi[s][m] = 8'h22;
+        end else if (m == 1) begin
+          phase_psi[s][m] = 8'h00;
+        end else if (m < 22) begin
+          phase_psi[s][m] = cycle_psi[s][m];
+        end else begin
+          phase_psi[s][m] = overhead_fill(s, 255, 3, m);
+        end
+      end
+    end
+  endfunction
+
+  // every msi against psi byte 2 + k of its slice, naming each mfas whose psi byte matches the value read
+  task automatic check_msi_phase(string what);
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
+      expected = phase_psi[slice][slot + 2];
+      if (value[7:0] !== expected) begin
+        taken = "";
+        if (value[7:0] === msi_before[e]) begin
+          taken = ", its value at the read before";
+        end
+        bytes = "";
+        /* verilator unroll_disable */
+        for (int m = 0; m < 256; m++) begin
+          if (m != slot + 2 && value[7:0] === phase_psi[slice][m]) begin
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
+  // frame starts stay in place while the far end's mfas jumps, so the slices stay aligned and each frame
+  // carries the psi byte of its own mfas
+  task automatic run_msi_phase_change();
+    real skew [4];
+    int first;
+    int change;
+    int phase_zero;
+    int second;
+    int from;
+    logic [7:0] psi_five [4];
+    logic [7:0] psi_sixteen [4];
+    logic [7:0] psi_sixteen_late [4];
+    workload_plan();
+    small_skews(skew, 20.0);
+    bring_up(ALARM_FRAMES_RESET, skew, 1'b0);
+    /* verilator unroll_disable */
+    for (int e = 0; e < SLOTS; e++) begin
+      msi_before[e] = 8'h00;
+    end
+
+    // every msi captured in the first multiframe after alignment
+    first = frame_of_mfas(0, 0);
+    wait_frame(first + 24);
+    sent_psi(first);
+    phase_psi_table();
+    check_msi_phase("first MFAS cycle after alignment");
+
+    // both phase changes and the new psi bytes 5 and 16 are set before any source reaches them
+    change = frame_of_mfas(first, PHASE_FIRST_MFAS);
+    if (newest_frame() + 2 >= change) begin
+      fail($sformatf("the sources reached frame %0d before the bench set the phase change at frame %0d",
+                     newest_frame(), change));
+    end
+    jump_line(change, PHASE_FIRST_MFAS - PHASE_FIRST_STEP, -1);
+    phase_zero = frame_of_mfas(change, 0);
+    second = frame_of_mfas(phase_zero + 22, PHASE_SECOND_MFAS);
+    jump_line(second, PHASE_SECOND_MFAS - PHASE_SECOND_STEP, -1);
+    /* verilator unroll_disable */
+    for (int s = 0; s < SLICES; s++) begin
+      psi_five[s] = 8'hE0 + 8'(s);
+      psi_sixteen[s] = 8'h6A + 8'(s);
+      psi_sixteen_late[s] = 8'h93 + 8'(s);
+    end
+    from = change + 8;
+    /* verilator unroll_disable */
+    for (int f = from; f < second + 24; f++) begin
+      /* verilator unroll_disable */
+      for (int s = 0; s < SLICES; s++) begin
+        if (frame_mfas(f) == 5) begin
+          patch_overhead(s, f, 3, PSI_COLUMN, psi_five[s]);
+        end
+        if (frame_mfas(f) == 16) begin
+          patch_overhead(s, f, 3, PSI_COLUMN, f < second ? psi_sixteen[s] : psi_sixteen_late[s]);
+        end
+      end
+    end
+    note($sformatf("MFAS %0d from frame %0d, MFAS 0 of the new phase at frame %0d, PSI bytes 5 and 16 new from frame %0d, MFAS %0d from frame %0d",
+                   frame_mfas(change), change, phase_zero, from, frame_mfas(second), second));
+
+    // first change: 77 lower from the frame that would carry mfas 120
+    wait_frame(change + 10);
+    check_alarms_clear("10 frames after the far end's MFAS fell by 77");
+    wait_frame(change + 165);
+    check_msi_phase("165 frames after the far end's MFAS fell by 77 at MFAS 120");
+    check_alarms_clear("165 frames after the far end's MFAS fell by 77");
+
+    // only the slots of psi bytes 5 and 16 take new values once the new phase has passed mfas 2 to 21
+    wait_frame(phase_zero + 24);
+    sent_psi(phase_zero);
+    phase_psi_table();
+    check_msi_phase("after MFAS 2 to 21 of the new phase, with new PSI bytes 5 and 16");
+    check_alarms_clear("after MFAS 2 to 21 of the new phase");
+
+    // second change: the frames that still run on the old count carry other slots' psi bytes
+    wait_frame(second + 10);
+    check_msi_phase($sformatf("10 frames after the far end's MFAS fell by %0d at MFAS %0d", PHASE_SECOND_STEP,
+                              PHASE_SECOND_MFAS));
+    // the second phase locks in its seventh frame, so its mfas 16, ahead of its next mfas 0, brings a newer psi
+    // byte 16
+    wait_frame(second + 24);
+    sent_psi(second - PHASE_SECOND_STEP);
+    phase_psi_table();
+    check_msi_phase($sformatf("after MFAS 9 to 21 of the phase that began %0d lower at MFAS %0d, with a newer PSI byte 16",
+                              PHASE_SECOND_STEP, PHASE_SECOND_MFAS));
+    check_alarms_clear("after the second phase change");
+  endtask
diff -ruN a/tb/run_eco4_restart.svh b/tb/run_eco4_restart.svh
--- a/tb/run_eco4_restart.svh
+++ b/tb/run_eco4_restart.svh
@@ -0,0 +1,237 @@
+  // ECO 4: a receive clock that runs again while core_rst_n is asserted
+
+  // a slice reset by the hold when its clock runs finds a FAS and confirms it a frame later, so it cannot read
+  // in frame sooner than a frame after the restart and must within 2. The margin covers the hold's own cycles
+  // and the delay from STATUS to the port's sample of a read.
+  localparam real RESTART_WATCH_NS = 5000.0;
+  localparam real RESTART_MARGIN_NS = 100.0;
+  localparam real RESTART_POLL_NS = 150.0;
+  localparam int  RESTART_BIP_FRAMES = 4;
+
+  // the stop, the restart and the release are placed by their times from the assertion of core_rst_n, and
+  // a negative stop time falls before it
+  task automatic restart_through_reset(int slice, real stop_ns, real start_ns, real reset_ns, output real restarted,
+                                       output real released, input string what);
+    real asserted;
+    asserted = $realtime + (stop_ns < 0.0 ? -stop_ns : 0.0);
+    fork
+      begin
+        wait_ns(asserted - $realtime);
+        pulse_core_reset(reset_ns);
+      end
+      begin
+        wait_ns(asserted + stop_ns - $realtime);
+        stop_rx_clock(slice, what);
+        wait_ns(asserted + start_ns - $realtime);
+        start_rx_clock(slice, what);
+      end
+    join
+    restarted = asserted + start_ns;
+    released = asserted + reset_ns;
+    note($sformatf("%s: rx_clk%0d stopped %0.1f ns and started %0.1f ns from the assertion of core_rst_n, released after %0.1f ns",
+                   what, slice, stop_ns, start_ns, reset_ns));
+  endtask
+
+  // STATUS and BIP_COUNT<slice> polled from the first access after core_rst_n
+  task automatic restart_watch(int slice, real restarted, real released, string what);
+    logic [31:0] value;
+    logic [31:0] running_mask;
+    logic [3:0] running;
+    real watch_end;
+    real request;
+    real placed;
+    real framed;
+    real last_held;
+    real earliest;
+    real latest;
+    int reads;
+    int errors;
+    bit held;
+    bit reported_running;
+    bit reported_early;
+    bit reported_late;
+    bit reported_again;
+    running = 4'hF & ~(4'h1 << slice);
+    running_mask = {12'h0, running, 3'b000, 1'b1, running, running, running};
+    earliest = restarted + RX_STOP_FRAME_NS - RESTART_MARGIN_NS;
+    latest = restarted + 2.0 * RX_STOP_FRAME_NS + RESTART_MARGIN_NS;
+    watch_end = (restarted > released ? restarted : released) + RESTART_WATCH_NS;
+    framed = -1.0;
+    last_held = -1.0;
+    reads = 0;
+    errors = 0;
+    reported_running = 0;
+    reported_early = 0;
+    reported_late = 0;
+    reported_again = 0;
+    while ($realtime < watch_end) begin
+      read_register(ADDR_STATUS, value);
+      request = watch_request_ns;
+      reads++;
+      held = value[slice] || value[16 + slice];
+
+      // slices whose clocks ran keep their framing, and the datapath is out of service
+      if ((value & running_mask) != 32'h0 && !reported_running) begin
+        reported_running = 1;
+        fail($sformatf("%s: STATUS reads 0x%08h %0.1f ns after core_rst_n ended, expected OOF, LOF, LOM and RX_RESET clear for slices %b, whose receive clocks ran through the reset, and ALIGNED clear (Resets)",
+                       what, value, request - released, running));
+      end
+
+      // the slice whose clock ran again: out of frame from the restart until it frames from OOF
+      if (reads == 1) begin
+        note($sformatf("%s: first STATUS read after core_rst_n, requested %0.1f ns after the release and %0.1f ns after the restart, reads 0x%08h",
+                       what, request - released, request - restarted, value));
+        if (!held) begin
+          reported_early = 1;
+          fail($sformatf("%s: STATUS reads 0x%08h in the first read after core_rst_n, slice %0d in frame with RX_RESET 0, expected its OOF or RX_RESET bit set from the restart until it frames again from OOF (Stopped receive clocks)",
+                         what, value, slice));
+        end
+      end else if (!held && framed < 0.0 && request < earliest && !reported_early) begin
+        reported_early = 1;
+        fail($sformatf("%s: STATUS reads 0x%08h %0.1f ns after rx_clk%0d ran again, slice %0d in frame sooner than the frame that framing from OOF takes, expected its OOF bit set (Stopped receive clocks, Framing)",
+                       what, value, request - restarted, slice, slice));
+      end
+      if (held && framed < 0.0 && request > latest && !reported_late) begin
+        reported_late = 1;
+        fail($sformatf("%s: STATUS reads 0x%08h %0.1f ns (%0.2f frames) after rx_clk%0d ran again, slice %0d still out of frame or in reset, expected in frame within 2 frames (Stopped receive clocks, Framing)",
+                       what, value, request - restarted, (request - restarted) / RX_STOP_FRAME_NS, slice, slice));
+      end
+      if (held && framed >= 0.0 && !reported_again) begin
+        reported_again = 1;
+        fail($sformatf("%s: STATUS reads 0x%08h %0.1f ns after rx_clk%0d ran again, slice %0d out of frame again after it read in frame %0.1f ns after the restart (Framing)",
+                       what, value, request - restarted, slice, slice, framed - restarted));
+      end
+      if (!held && framed < 0.0) begin
+        framed = request;
+      end
+      if (held && framed < 0.0) begin
+        last_held = request;
+      end
+
+      // one STATUS read is placed just before the earliest framing and one just after the latest
+      placed = -1.0;
+      if ($realtime < earliest - 20.0 && $realtime + 2.0 * RESTART_POLL_NS > earliest - 20.0) begin
+        placed = earliest - 20.0;
+      end
+      if ($realtime < latest && $realtime + 2.0 * RESTART_POLL_NS > latest) begin
+        placed = latest;
+      end
+
+      // the line sends no BIP-8 errors
+      if (placed < 0.0 || placed - $realtime > 100.0) begin
+        read_register(ADDR_BIP_COUNT + 12'(slice), value);
+        if (value != 32'h0) begin
+          errors += int'(value);
+          fail($sformatf("%s: BIP_COUNT%0d reads %0d %0.1f ns after rx_clk%0d ran again, expected 0 since the line sends no BIP-8 errors and the slice must check no frame at its position from before the stop (Stopped receive clocks, Frame format at the slice input)",
+                         what, slice, value, watch_request_ns - restarted, slice));
+        end
+      end
+      if (placed < 0.0) begin
+        wait_ns(RESTART_POLL_NS);
+      end else if (placed > $realtime) begin
+        wait_ns(placed - $realtime);
+      end
+    end
+    if (framed >= 0.0 && last_held >= 0.0) begin
+      note($sformatf("%s: %0d STATUS reads, slice %0d read out of frame or in reset up to %0.1f ns (%0.2f frames) and in frame from %0.1f ns (%0.2f frames) after the restart, %0d BIP-8 errors counted",
+                     what, reads, slice, last_held - restarted, (last_held - restarted) / RX_STOP_FRAME_NS,
+                     framed - restarted, (framed - restarted) / RX_STOP_FRAME_NS, errors));
+    end else if (framed < 0.0 && !reported_late) begin
+      fail($sformatf("%s: slice %0d never read in frame in %0d STATUS reads up to %0.1f ns after rx_clk%0d ran again, expected in frame within 2 frames (Stopped receive clocks, Framing)",
+                     what, slice, reads, $realtime - restarted, slice));
+    end
+
+    // ALARM restarted with core_rst_n, so only the restarted slice has been out of frame since
+    read_register(ADDR_ALARM, value);
+    if (value[3:0] != (4'h1 << slice)) begin
+      fail($sformatf("%s: ALARM reads 0x%08h after the restart, expected the OOF bit of slice %0d alone set, since that slice is reset and frames from OOF and the others keep framing (Resets, Stopped receive clocks)",
+                     what, value, slice));
+    end
+  endtask
+
+  // BIP_COUNT of every slice over the next frames, with no errors on the line
+  task automatic restart_bip_frames(int slice, real restarted, string what);
+    int counts [4];
+    int totals [4];
+    int last;
+    totals = '{0, 0, 0, 0};
+    last = oldest_frame() + RESTART_BIP_FRAMES;
+    while (oldest_frame() < last) begin
+      wait_frame(oldest_frame() + 1);
+      read_bip_counts(counts);
+      foreach (counts[s]) begin
+        totals[s] += counts[s];
+      end
+    end
+    foreach (totals[s]) begin
+      if (totals[s] != 0) begin
+        fail($sformatf("%s: BIP_COUNT%0d reads add up to %0d over %0d frames up to %0.1f ns after rx_clk%0d ran again, expected 0 since the line sends no BIP-8 errors (Stopped receive clocks, Frame format at the slice input)",
+                       what, s, totals[s], RESTART_BIP_FRAMES, $realtime - restarted, slice));
+      end
+    end
+  endtask
+
+  // the datapath after core_rst_n, with the clients given, and its new alignment
+  task automatic restart_realign(logic [CLIENT_IDS-1:0] clients, string what);
+    logic [31:0] value;
+    int align;
+    write_register(ADDR_ALARM, 32'hFFFF_FFFF);
+    program_slotmap(0, clients);
+    set_clients(clients);
+    set_control(0, 1'b1);
+    align = jump_to_mfas0(0);
+    finish_alignment(align, clients, what, 0);
+    check_skew_register(4'hF, 1.0, what);
+    read_register(ADDR_STATUS, value);
+    if ((value & 32'h000F_1FFF) != 32'h0000_1000) begin
+      fail($sformatf("%s: STATUS reads 0x%08h after the new alignment, expected 0x00001000, ALIGNED with every slice in frame and out of reset (Deskew and alignment)",
+                     what, value));
+    end
+    read_register(ADDR_ALARM, value);
+    if (value[14:0] != 15'h0) begin
+      fail($sformatf("%s: ALARM reads 0x%08h after the new alignment, expected 0 (Deskew and alignment)", what, value));
+    end
+  endtask
+
+  task automatic restart_case(int slice, real stop_ns, real start_ns, real reset_ns, logic [CLIENT_IDS-1:0] clients,
+                              string what);
+    real restarted;
+    real released;
+    allow_gaps(clients_on_line);
+    write_register(ADDR_ALARM, 32'hFFFF_FFFF);
+
+    // the seed places the restart anywhere in the frame
+    wait_ns(RX_STOP_FRAME_NS * real'(draw_below(1000)) / 1000.0);
+    restart_through_reset(slice, stop_ns, start_ns, reset_ns, restarted, released, what);
+    lane_rules_only();
+    restart_watch(slice, restarted, released, what);
+    restart_bip_frames(slice, restarted, what);
+    restart_realign(clients, what);
+  endtask
+
+  task automatic run_rx_restart_core_reset();
+    real skew [4];
+    logic [31:0] value;
+    logic [CLIENT_IDS-1:0] clients;
+
+    // SERVICE 0 and DP_ENABLE 1, aligned, with no client until the first restart
+    service_plan();
+    clients = clients_on_line;
+    small_skews(skew, 20.0);
+    rx_stop_rewind_sources();
+    assert_all_resets(100.0, 100.0, 100.0);
+    rx_stop_clear_scoreboard();
+    start_checking();
+    configure_and_start(ALARM_FRAMES_RESET, skew, 1'b0, '0, '0);
+    read_register(ADDR_STATUS, value);
+    check_status_bits(value, "restart through core_rst_n, bring-up");
+
+    // rx_clk1 stops 676 ns before core_rst_n and runs again 302 ns into its 604 ns
+    restart_case(1, -676.0, 302.0, 604.0, clients, "rx_clk1 stopped before core_rst_n and started during it");
+
+    // rx_clk2 stops 400 ns into a reset of 1000 ns and runs 300 ns later
+    restart_case(2, 400.0, 700.0, 1000.0, '0, "rx_clk2 stopped and started during core_rst_n");
+
+    // rx_clk3 stops 300 ns into a reset of 1000 ns and runs 8 ns after the release
+    restart_case(3, 300.0, 1008.0, 1000.0, '0, "rx_clk3 stopped during core_rst_n and started after it");
+  endtask
