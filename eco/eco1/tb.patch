--- a/tb/lagos_dmx_tb.sv
+++ b/tb/lagos_dmx_tb.sv
@@ -1550,6 +1550,583 @@
     end
   endtask
 
+  // JC_REJECT no later than ALARM.JC_CRC at the register port, in every run: once ALARM has been read with
+  // JC_CRC set, a read of JC_REJECT must find one of the clients that the line rejected since JC_CRC was
+  // last cleared (any client, where the line rejected none), or software must have cleared JC_REJECT since
+  bit                    port_open = 0;
+  bit                    port_write = 0;
+  logic [11:0]           port_address = '0;
+  logic [31:0]           port_data = '0;
+  bit                    ack_before = 0;
+  bit                    jc_alarm_seen = 0;
+  int                    jc_alarm_from = 0;
+  logic [CLIENT_IDS-1:0] jc_alarm_clients = '0;
+  logic [CLIENT_IDS-1:0] jc_reject_cleared = '0;
+  int                    jc_order_checks = 0;
+
+  // clients whose JC the line rejects in the given frames
+  function automatic logic [CLIENT_IDS-1:0] rejected_in_frames(int first, int last);
+    logic [CLIENT_IDS-1:0] mask;
+    int multiframe;
+    int plan;
+    mask = '0;
+    /* verilator unroll_disable */
+    for (int f = first < 0 ? 0 : first; f <= last; f++) begin
+      multiframe = frame_multiframe(f);
+      if (multiframe >= MULTIFRAMES) begin
+        break;
+      end
+      plan = plan_of_multiframe[multiframe];
+      /* verilator unroll_disable */
+      for (int c = 0; c < CLIENT_IDS; c++) begin
+        if (plan_first[plan][c] >= 0 && plan_first[plan][c] % 20 == frame_omfi(f) && !jc_accepted(c, multiframe)) begin
+          mask[c] = 1'b1;
+        end
+      end
+    end
+    return mask;
+  endfunction
+
+  // the transfer as the port samples it, since the host drops reg_req and reg_we at the acknowledge
+  always @(posedge reg_clk) begin
+    if (reg_req !== 1'b1) begin
+      port_open = 0;
+    end else if (!port_open) begin
+      port_open = 1;
+      port_write = reg_we;
+      port_address = reg_addr;
+      port_data = reg_wdata;
+    end
+  end
+
+  always @(negedge reg_clk) begin
+    if (core_rst_n !== 1'b1) begin
+      jc_alarm_seen = 0;
+      jc_alarm_from = newest_frame() - 1;
+      jc_reject_cleared = '0;
+    end else if (reg_ack === 1'b1 && !ack_before && port_open) begin
+      if (port_address == ADDR_ALARM && port_write && port_data[BIT_JC_CRC]) begin
+        jc_alarm_seen = 0;
+        jc_alarm_from = newest_frame() - 1;
+        jc_reject_cleared = '0;
+      end
+      if (port_address == ADDR_ALARM && !port_write && reg_rdata[BIT_JC_CRC]) begin
+        jc_alarm_seen = 1;
+        jc_alarm_clients = rejected_in_frames(jc_alarm_from, newest_frame());
+        if (jc_alarm_clients == '0) begin
+          jc_alarm_clients = '1;
+        end
+      end
+      if (port_address == ADDR_JC_REJECT && jc_alarm_seen) begin
+        jc_order_checks++;
+        assert (((reg_rdata[15:0] | jc_reject_cleared) & jc_alarm_clients) != '0)
+        else begin
+          $error("JC_REJECT set later than ALARM.JC_CRC: 0x%08h read after the alarm, none of the clients 0x%04h",
+                 reg_rdata, jc_alarm_clients);
+          fail($sformatf("JC_REJECT reads 0x%08h after ALARM.JC_CRC was read, none of the rejected clients 0x%04h",
+                         reg_rdata, jc_alarm_clients));
+        end
+      end
+      if (port_address == ADDR_JC_REJECT && port_write) begin
+        jc_reject_cleared = jc_reject_cleared | port_data[15:0];
+      end
+    end
+    ack_before = reg_ack === 1'b1;
+  end
+
+  // JC_REJECT: three groups of four one-slot clients, each group with its JC on slices 0 to 3 of one
+  // frame, and four single clients
+  localparam int JC_GROUPS = 3;
+
+  function automatic int group_omfi(int group);
+    return 2 + 6 * group;
+  endfunction
+
+  function automatic logic [CLIENT_IDS-1:0] group_clients(int group);
+    return 16'h000F << (4 * group);
+  endfunction
+
+  function automatic void jc_reject_plan();
+    clear_plan(0);
+    /* verilator unroll_disable */
+    for (int g = 0; g < JC_GROUPS; g++) begin
+      /* verilator unroll_disable */
+      for (int s = 0; s < SLICES; s++) begin
+        plan_slot[0][20 * s + group_omfi(g)] = 4 * g + s;
+      end
+    end
+    plan_slot[0][7] = 12;
+    plan_slot[0][50] = 13;
+    plan_slot[0][65] = 14;
+    plan_slot[0][16] = 14;
+    plan_slot[0][57] = 14;
+    plan_slot[0][25] = 15;
+    use_plan_from(0, 0);
+    /* verilator unroll_disable */
+    for (int c = 0; c < CLIENT_IDS; c++) begin
+      set_cm_from(c, 0, 300 + 37 * c);
+      /* verilator unroll_disable */
+      for (int m = 0; m < MULTIFRAMES; m++) begin
+        jc_ii[c][m] = ((c + m) % 3) == 0;
+        jc_di[c][m] = ((c + m) % 4) == 1;
+      end
+    end
+
+    // multiframe 3: a bad CRC on client 15, Cm 952 on client 12 and Cm 953 on client 13, each with a
+    // correct CRC, and group 2 rejected; groups 0 and 1 are rejected from multiframe 4 on
+    jc_bad[15][3] = 1;
+    set_cm_from(12, 3, 952);
+    jc_value[13][3] = 953;
+    /* verilator unroll_disable */
+    for (int c = 0; c < 4 * JC_GROUPS; c++) begin
+      /* verilator unroll_disable */
+      for (int m = c < 8 ? 4 : 3; m < MULTIFRAMES; m++) begin
+        case (c % 4)
+          1: jc_value[c][m] = 953;
+          3: jc_value[c][m] = 1023;
+          default: jc_bad[c][m] = 1;
+        endcase
+      end
+    end
+    commit_plan();
+    clients_on_line = 16'hFFFF;
+  endfunction
+
+  // timing of register accesses against the stream
+  int  stream_frame = -1;
+  real stream_frame_ns = 0.0;
+  real reg_negedge_ns = 0.0;
+  real request_ns = 0.0;
+  real ack_ns = 0.0;
+
+  always @(posedge rx_clk[0]) begin
+    if (source_frame[0] != stream_frame) begin
+      stream_frame = source_frame[0];
+      stream_frame_ns = $realtime;
+    end
+  end
+
+  always @(negedge reg_clk) begin
+    reg_negedge_ns = $realtime;
+  end
+
+  always @(posedge reg_req) begin
+    request_ns = $realtime;
+  end
+
+  always @(posedge reg_ack) begin
+    ack_ns = $realtime;
+  end
+
+  task automatic frame_start(int frame, output real start_ns);
+    if (stream_frame >= frame) begin
+      fail($sformatf("frame %0d has already started on slice 0, at frame %0d", frame, stream_frame));
+    end
+    while (stream_frame < frame) begin
+      @(posedge rx_clk[0]);
+    end
+    start_ns = stream_frame_ns;
+  endtask
+
+  // raises reg_req at the first reg_clk falling edge at or after the given time
+  task automatic timed_transfer(bit write, logic [11:0] address, logic [31:0] data, real not_before_ns,
+                                output logic [31:0] read_data);
+    real edge_ns;
+    bit lost;
+    edge_ns = reg_negedge_ns;
+    while (edge_ns < not_before_ns - 0.001 || edge_ns < $realtime + 0.001) begin
+      edge_ns += 2.0 * reg_half_ns;
+    end
+    if (edge_ns - 2.0 * reg_half_ns + 0.1 > $realtime) begin
+      #(edge_ns - 2.0 * reg_half_ns + 0.1 - $realtime);
+    end
+    u_host.transfer(write, address, data, read_data, lost);
+    if (lost) begin
+      fail($sformatf("timed transfer to 0x%03h lost", address));
+    end
+  endtask
+
+  // JC check time: from slice 0's frame start to a request whose access falls in slice 0's check cycle.
+  // each access of JC_REJECT narrows it, with a cycle allowed either way for where the clock edges fall
+  real check_low_ns = 300.0;
+  real check_high_ns = 900.0;
+
+  function automatic int client_slice(int client);
+    return plan_first[0][client] / 20;
+  endfunction
+
+  function automatic void narrow_check_time(real offset_ns, logic [15:0] found, logic [CLIENT_IDS-1:0] clients);
+    real period;
+    real low;
+    real high;
+    period = core_high_ns + core_low_ns;
+    low = check_low_ns;
+    high = check_high_ns;
+    /* verilator unroll_disable */
+    for (int c = 0; c < CLIENT_IDS; c++) begin
+      if (clients[c] && found[c] && offset_ns - real'(client_slice(c)) * period < high) begin
+        high = offset_ns - real'(client_slice(c)) * period;
+      end
+      if (clients[c] && !found[c] && offset_ns - real'(client_slice(c) + 1) * period > low) begin
+        low = offset_ns - real'(client_slice(c) + 1) * period;
+      end
+    end
+    if (low < high) begin
+      check_low_ns = low;
+      check_high_ns = high;
+    end else begin
+      note($sformatf("JC check time: %0.2f ns outside %0.2f to %0.2f, the window is opened again", offset_ns,
+                     check_low_ns, check_high_ns));
+      check_low_ns = offset_ns - 5.0 * period;
+      check_high_ns = offset_ns + period;
+    end
+  endfunction
+
+  // reads JC_REJECT across the JC check of a frame until the clients' bits are set, the bits set before kept
+  task automatic watch_jc_check(int frame, logic [CLIENT_IDS-1:0] held, logic [CLIENT_IDS-1:0] clients, string what);
+    real start_ns;
+    real not_before;
+    logic [31:0] value;
+    int reads;
+    frame_start(frame, start_ns);
+    not_before = start_ns + check_low_ns - 64.0;
+    reads = 0;
+    do begin
+      timed_transfer(1'b0, ADDR_JC_REJECT, 32'h0, not_before, value);
+      reads++;
+      if (value[31:16] != 16'h0 || (value[15:0] & ~(held | clients)) != 16'h0 || (value[15:0] & held) != held) begin
+        fail($sformatf("%s: JC_REJECT reads 0x%08h in frame %0d, expected 0x%04h and bits of 0x%04h", what, value, frame,
+                       held, clients));
+      end
+      narrow_check_time(request_ns - start_ns, value[15:0], clients);
+      not_before = $realtime;
+    end while ((value[15:0] & clients) != clients && reads < 40);
+    if ((value[15:0] & clients) != clients) begin
+      fail($sformatf("%s: JC_REJECT reads 0x%08h, the bits 0x%04h are not set after frame %0d", what, value, clients,
+                     frame));
+    end
+    note($sformatf("%s: JC_REJECT set in frame %0d, after %0d reads; JC check %0.1f to %0.1f ns into the frame", what,
+                   frame, reads, check_low_ns, check_high_ns));
+  endtask
+
+  // alarm time: the latest offset into a frame at which an access found ALARM.JC_CRC clear, and the earliest
+  // at which one found it set
+  real alarm_low_ns = 0.0;
+  real alarm_high_ns = 0.0;
+
+  // reads ALARM from the time slice 0 sends JC3 (row 2's overhead word) until JC_CRC is set, and then
+  // JC_REJECT, as software would
+  task automatic watch_alarm(int frame, logic [CLIENT_IDS-1:0] expected, string what);
+    real start_ns;
+    real not_before;
+    logic [31:0] value;
+    int reads;
+    frame_start(frame, start_ns);
+    not_before = start_ns + real'(2 * WORDS_PER_ROW) * 2.0 * rx_half_ns;
+    reads = 0;
+    do begin
+      timed_transfer(1'b0, ADDR_ALARM, 32'h0, not_before, value);
+      reads++;
+      if (value[BIT_JC_CRC]) begin
+        alarm_high_ns = request_ns - start_ns;
+      end else begin
+        alarm_low_ns = request_ns - start_ns;
+      end
+      not_before = $realtime;
+    end while (!value[BIT_JC_CRC] && reads < 40);
+    if (!value[BIT_JC_CRC]) begin
+      fail($sformatf("%s: ALARM reads 0x%08h, JC_CRC not raised after frame %0d", what, value, frame));
+    end
+    read_register(ADDR_JC_REJECT, value);
+    if (value != {16'h0, expected}) begin
+      fail($sformatf("%s: JC_REJECT reads 0x%08h just after ALARM.JC_CRC was seen, expected 0x%04h", what, value,
+                     expected));
+    end
+    note($sformatf("%s: ALARM.JC_CRC seen in frame %0d after %0d reads, then JC_REJECT 0x%04h", what, frame, reads,
+                   value[15:0]));
+  endtask
+
+  // a transfer placed at the given offset into a frame, to within a fraction of a core_clk cycle: the request
+  // waits for a reg_clk falling edge, and the input of every slice is held back up to seven rx_clk cycles to
+  // make up the rest. The offset returned is the one reached, from the frame's start as held back.
+  task automatic jc_placed_transfer(int frame, real offset_ns, bit write, logic [11:0] address, logic [31:0] data,
+                                 output logic [31:0] read_data, output real placed_ns);
+    real start_ns;
+    real edge_ns;
+    int hold;
+    frame_start(frame, start_ns);
+    edge_ns = reg_negedge_ns;
+    while (edge_ns < start_ns + offset_ns) begin
+      edge_ns += 2.0 * reg_half_ns;
+    end
+    hold = int'((edge_ns - start_ns - offset_ns) / (2.0 * rx_half_ns) + 0.5);
+    /* verilator unroll_disable */
+    for (int s = 0; s < SLICES; s++) begin
+      source_gap_cycles[s] = hold;
+    end
+    timed_transfer(write, address, data, edge_ns, read_data);
+    placed_ns = request_ns - start_ns - real'(hold) * 2.0 * rx_half_ns;
+  endtask
+
+  // a clear of a group's bits timed onto its JC check. The write returns JC_REJECT as it was in the write's
+  // own cycle, and the demapper takes slices 0 to 3 in consecutive cycles, so when that holds the bits of
+  // slices 0 to k-1 alone (k of 1 to 3), the clear came in the cycle that set slice k's bit.
+  int set_over_clear_tries = 0;
+  int set_over_clear_hits = 0;
+
+  task automatic set_over_clear(int group, int frame);
+    logic [CLIENT_IDS-1:0] clients;
+    logic [31:0] held;
+    logic [31:0] left;
+    logic [15:0] earlier;
+    real placed;
+    int k;
+    clients = group_clients(group);
+    write_register(ADDR_JC_REJECT, {16'h0, clients});
+    jc_placed_transfer(frame, 0.5 * (check_low_ns + check_high_ns) + 2.0 * (core_high_ns + core_low_ns), 1'b1,
+                    ADDR_JC_REJECT, {16'h0, clients}, held, placed);
+    narrow_check_time(placed, held[15:0], clients);
+    read_register(ADDR_JC_REJECT, left);
+    set_over_clear_tries++;
+
+    // bits set in slice order, and every bit not yet set in the write's cycle left set
+    k = 0;
+    while (k < 4 && held[4 * group + k]) begin
+      k++;
+    end
+    earlier = 16'((1 << k) - 1) << (4 * group);
+    if ((held[15:0] & clients) != earlier) begin
+      fail($sformatf("group %0d: JC_REJECT was 0x%04h in the write's cycle, not the group's first slices in turn",
+                     group, held[15:0] & clients));
+    end
+    if ((left[15:0] & clients) != (clients & ~earlier)) begin
+      fail($sformatf("group %0d: JC_REJECT is 0x%04h after a clear in the cycle where it held 0x%04h, expected 0x%04h",
+                     group, left[15:0] & clients, held[15:0] & clients, clients & ~earlier));
+    end
+    if (k >= 1 && k <= 3) begin
+      set_over_clear_hits++;
+      note($sformatf("set over clear: the clear of group %0d came in the cycle that set client %0d (frame %0d), the bit stays: 0x%04h",
+                     group, 4 * group + k, frame, left[15:0] & clients));
+    end
+  endtask
+
+  // ALARM read at the middle of the alarm time, which it then narrows
+  task automatic probe_alarm(int group, int frame);
+    logic [31:0] value;
+    real placed;
+    write_register(ADDR_ALARM, 32'h4000);
+    jc_placed_transfer(frame, 0.5 * (alarm_low_ns + alarm_high_ns), 1'b0, ADDR_ALARM, 32'h0, value, placed);
+    if (value[BIT_JC_CRC]) begin
+      alarm_high_ns = placed;
+    end else begin
+      alarm_low_ns = placed;
+    end
+  endtask
+
+  // JC_REJECT read a cycle after the earliest access that found ALARM.JC_CRC set, so that the alarm reads set
+  // in any frame: every bit of the group must be set by then
+  task automatic check_bits_by_alarm(int group, int frame);
+    logic [31:0] value;
+    real placed;
+    real period;
+    period = core_high_ns + core_low_ns;
+    write_register(ADDR_JC_REJECT, {16'h0, group_clients(group)});
+    expect_register(ADDR_JC_REJECT, {16'h0, group_clients(group)}, 32'h0, "JC_REJECT cleared ahead of the group's check");
+    jc_placed_transfer(frame, alarm_high_ns + period, 1'b0, ADDR_JC_REJECT, 32'h0, value, placed);
+    assert ((value[15:0] & group_clients(group)) == group_clients(group))
+    else begin
+      $error("JC_REJECT set later than ALARM.JC_CRC: 0x%04h read %0.2f ns into frame %0d, the alarm reads set from %0.2f ns",
+             value[15:0], placed, frame, alarm_high_ns);
+      fail($sformatf("group %0d: JC_REJECT reads 0x%04h %0.2f ns into frame %0d, where ALARM.JC_CRC reads set from %0.2f ns",
+                     group, value[15:0], placed, frame, alarm_high_ns));
+    end
+    note($sformatf("group %0d: ALARM.JC_CRC set from %0.1f to %0.1f ns into the frame, %0.1f cycles after the JC check",
+                   group, alarm_low_ns, alarm_high_ns, (alarm_high_ns - 0.5 * (check_low_ns + check_high_ns)) / period));
+    note($sformatf("group %0d: JC_REJECT 0x%04h at %0.1f ns, a cycle after ALARM.JC_CRC reads set", group, value[15:0],
+                   placed));
+  endtask
+
+  `include "run_eco1_jc.svh"
+
+  // rejections, the write-one-clear rule, set over clear, and the order against ALARM.JC_CRC
+  task automatic run_jc_reject();
+    real skew [4];
+    int base;
+    int frame;
+    jc_reject_plan();
+    small_skews(skew, 20.0);
+    bring_up(ALARM_FRAMES_RESET, skew, 1'b0);
+    base = first_frame_of(3);
+    expect_register(ADDR_JC_REJECT, 32'hFFFF_FFFF, 32'h0, "JC_REJECT after every JC of multiframe 2 was accepted");
+
+    // a bad CRC on client 15, whose frame also carries client 14's correct JC on slice 3
+    watch_jc_check(base + 5, 16'h0000, 16'h8000, "bad CRC");
+    expect_register(ADDR_ALARM, 32'h7FFF, 32'h4000, "ALARM after a JC with a bad CRC (JC_CRC)");
+    expect_register(ADDR_JC_REJECT, 32'hFFFF_FFFF, 32'h8000, "JC_REJECT after a bad CRC on client 15");
+
+    // a correct CRC with Cm 952 is accepted, one with Cm 953 rejected. JC_CRC is cleared a frame after each
+    // rejection, so that the port check holds the next ALARM read to the next rejection alone.
+    wait_frame(base + 7);
+    write_register(ADDR_ALARM, 32'h4000);
+    wait_frame(base + 8);
+    expect_register(ADDR_ALARM, 32'h7FFF, 32'h0, "ALARM after Cm 952 with a correct CRC");
+    expect_register(ADDR_JC_REJECT, 32'hFFFF_FFFF, 32'h8000, "JC_REJECT after Cm 952 with a correct CRC on client 12");
+    watch_jc_check(base + 10, 16'h8000, 16'h2000, "Cm 953");
+    expect_register(ADDR_ALARM, 32'h7FFF, 32'h4000, "ALARM after Cm 953 with a correct CRC (JC_CRC)");
+    expect_register(ADDR_JC_REJECT, 32'hFFFF_FFFF, 32'hA000, "JC_REJECT after Cm 953 on client 13");
+    wait_frame(base + 12);
+    write_register(ADDR_ALARM, 32'h4000);
+
+    // four clients on slices 0 to 3, rejected in one frame
+    watch_alarm(base + group_omfi(2), 16'hAF00, "four slices in one frame");
+
+    // write one to clear: bit 15 and bits set, a bit of a client not rejected, and the unread bits 31:16
+    write_register(ADDR_JC_REJECT, 32'hFFFF_9A00);
+    expect_register(ADDR_JC_REJECT, 32'hFFFF_FFFF, 32'h2500, "JC_REJECT after clearing 0x9A00");
+    expect_register(ADDR_ALARM, 32'h7FFF, 32'h4000, "ALARM after a write of JC_REJECT");
+    write_register(ADDR_JC_REJECT, 32'h0);
+    write_register(ADDR_JC_REJECT, 32'hFFFF_0000);
+    expect_register(ADDR_JC_REJECT, 32'hFFFF_FFFF, 32'h2500, "JC_REJECT after writes of 0 to bits 15:0");
+    expect_register(ADDR_JC_REJECT, 32'hFFFF_FFFF, 32'h2500, "JC_REJECT read again");
+    write_register(ADDR_ALARM, 32'hFFFF_FFFF);
+    expect_register(ADDR_JC_REJECT, 32'hFFFF_FFFF, 32'h2500, "JC_REJECT after a write of every ALARM bit");
+
+    // no JC_CRC for the rest of the multiframe, whose JC sets are accepted
+    wait_frame(base + 19);
+    expect_register(ADDR_ALARM, 32'h7FFF, 32'h0, "ALARM to the end of multiframe 3, four rejections raised JC_CRC once");
+    write_register(ADDR_JC_REJECT, 32'h0000_FFFF);
+    expect_register(ADDR_JC_REJECT, 32'hFFFF_FFFF, 32'h0, "JC_REJECT after a write of bits 15:0");
+
+    // set over clear, on each group in multiframes 4 and 5
+    /* verilator unroll_disable */
+    for (int m = 4; m < 6; m++) begin
+      /* verilator unroll_disable */
+      for (int g = 0; g < JC_GROUPS; g++) begin
+        set_over_clear(g, first_frame_of(m) + group_omfi(g));
+      end
+    end
+    note($sformatf("set over clear: %0d of %0d clears came in the cycle of a set", set_over_clear_hits,
+                   set_over_clear_tries));
+    if (set_over_clear_hits == 0) begin
+      fail("set over clear: no clear came in the cycle of a set, so the rule was not tested");
+    end
+    expect_register(ADDR_ALARM, 32'h7FFF, 32'h4000, "ALARM after the rejections of multiframe 5");
+
+    // JC_REJECT no later than ALARM.JC_CRC, to the cycle: five reads of ALARM in multiframes 6 and 7 narrow
+    // the alarm time, and a read of JC_REJECT follows a cycle after it
+    /* verilator unroll_disable */
+    for (int i = 0; i < 2 * JC_GROUPS; i++) begin
+      frame = first_frame_of(6 + i / JC_GROUPS) + group_omfi(i % JC_GROUPS);
+      if (i < 2 * JC_GROUPS - 1) begin
+        probe_alarm(i % JC_GROUPS, frame);
+      end else begin
+        check_bits_by_alarm(i % JC_GROUPS, frame);
+      end
+    end
+    note($sformatf("JC_REJECT read %0d times after ALARM.JC_CRC was seen", jc_order_checks));
+
+    // JC takes at a loss of alignment on the same line, then the hold cases on a new line
+    eco1_jc_loss();
+    run_jc_reject_hold();
+  endtask
+
+  // the request rose in the first reg_clk cycle after core_rst_n ended, and was served after the settle time
+  task automatic expect_first_access(string what);
+    if (request_ns - u_host.core_release_ns > 2.0 * reg_half_ns) begin
+      fail($sformatf("%s: reg_req rose %0.1f ns after core_rst_n ended, not in the first reg_clk cycle", what,
+                     request_ns - u_host.core_release_ns));
+    end
+    if (ack_ns - u_host.core_release_ns < 96.0) begin
+      fail($sformatf("%s: reg_ack %0.1f ns after core_rst_n ended, within the port's 96 ns settle time (Resets)",
+                     what, ack_ns - u_host.core_release_ns));
+    end
+    note($sformatf("%s: requested %0.1f ns and acknowledged %0.1f ns after core_rst_n ended", what,
+                   request_ns - u_host.core_release_ns, ack_ns - u_host.core_release_ns));
+  endtask
+
+  // the sources start again from frame 0 and the lane monitor forgets its clients, for a second line in one run
+  task automatic restart_line();
+    /* verilator unroll_disable */
+    for (int s = 0; s < SLICES; s++) begin
+      source_run[s] = 0;
+    end
+    wait_ns(10.0);
+    u_source0.rewind();
+    u_source1.rewind();
+    u_source2.rewind();
+    u_source3.rewind();
+    reset_sources();
+    stream_frame = -1;
+    omfi_marks_from = 0;
+    /* verilator unroll_disable */
+    for (int c = 0; c < CLIENT_IDS; c++) begin
+      u_monitor.expect_none(c);
+    end
+  endtask
+
+  // what keeps JC_REJECT and what clears it
+  task automatic run_jc_reject_hold();
+    real skew [4];
+    logic [31:0] value;
+    logic [CLIENT_IDS-1:0] rejected;
+    restart_line();
+    jc_reject_plan();
+    /* verilator unroll_disable */
+    for (int c = 0; c < 8; c++) begin
+      set_cm_from(c, 4, 300 + 37 * c);
+    end
+    commit_plan();
+    small_skews(skew, 30.0);
+    assert_all_resets(100.0, 100.0, 100.0);
+    start_checking();
+
+    // a write of every bit in the first cycle after core_rst_n ends
+    pulse_core_reset(CORE_RESET_NS);
+    write_register(ADDR_JC_REJECT, 32'hFFFF_FFFF);
+    expect_first_access("write of JC_REJECT");
+    expect_register(ADDR_JC_REJECT, 32'hFFFF_FFFF, 32'h0, "JC_REJECT after a write in the first cycle after core_rst_n");
+    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write of JC_REJECT");
+    check_reset_values();
+
+    // the rejections of multiframe 3 are set as usual, and later ones set no other bit
+    configure_and_start(ALARM_FRAMES_RESET, skew, 1'b0, clients_on_line, clients_on_line);
+    rejected = rejected_in_frames(first_frame_of(3), first_frame_of(4) - 1);
+    wait_frame(first_frame_of(3) + 16);
+    expect_register(ADDR_JC_REJECT, 32'hFFFF_FFFF, {16'h0, rejected}, "JC_REJECT after the rejections of multiframe 3");
+
+    // a client disabled, the register port's reset and a loss of alignment keep the bits
+    u_monitor.expect_stop(15, 4);
+    set_clients(clients_on_line & ~16'h8000);
+    wait_frame(first_frame_of(4) + 1);
+    expect_register(ADDR_CLIENT_STATUS + 12'd15, 32'h0002_0000, 32'h0, "CLIENT_STATUS of client 15 after it was disabled");
+    expect_register(ADDR_JC_REJECT, 32'hFFFF_FFFF, {16'h0, rejected}, "JC_REJECT after client 15 was disabled");
+    if (u_monitor.last_multiframe[15] != 3) begin
+      fail($sformatf("disabled client 15 last delivered multiframe %0d, expected 3", u_monitor.last_multiframe[15]));
+    end
+    u_monitor.check_last_multiframe(15);
+    pulse_reg_reset(REG_RESET_NS);
+    expect_register(ADDR_JC_REJECT, 32'hFFFF_FFFF, {16'h0, rejected}, "JC_REJECT after reg_rst_n");
+    allow_gaps(clients_on_line);
+    pulse_rx_reset(1, RX_RESET_NS);
+    wait_ns(500.0);
+    expect_register(ADDR_STATUS, 32'h0000_1000, 32'h0, "STATUS after rx_rst_n1, alignment lost");
+    expect_register(ADDR_ALARM, 32'h0000_2000, 32'h0000_2000, "ALARM after rx_rst_n1 (REALIGN)");
+    expect_register(ADDR_JC_REJECT, 32'hFFFF_FFFF, {16'h0, rejected}, "JC_REJECT after a loss of alignment");
+
+    // the datapath out of service
+    clear_datapath("JC_REJECT");
+    wait_ns(500.0);
+    expect_register(ADDR_JC_REJECT, 32'hFFFF_FFFF, {16'h0, rejected}, "JC_REJECT with the datapath out of service");
+
+    // core_rst_n clears it, read in the first cycle after the reset ends
+    pulse_core_reset(CORE_RESET_NS);
+    read_register(ADDR_JC_REJECT, value);
+    expect_first_access("read of JC_REJECT");
+    if (value != 32'h0) begin
+      fail($sformatf("JC_REJECT reads 0x%08h in the first read after core_rst_n, expected 0", value));
+    end
+  endtask
+
   // golden tables of the reference model
   logic [127:0] model_keystream [WORDS_PER_FRAME];
   logic [23:0]  model_jc [56];
@@ -1695,6 +2272,8 @@
       "omfi": run_omfi();
       "resets": run_resets();
       "live_add": run_live_add();
+      "jc_reject": run_jc_reject();
+      "jc_reject_hold": run_jc_reject_hold();
       "crossings": run_crossings();
       default: fail($sformatf("no run named %s", test));
     endcase
--- a/tb/tb_pkg.sv
+++ b/tb/tb_pkg.sv
@@ -26,6 +26,7 @@
   localparam logic [11:0] ADDR_STATUS        = 12'h003;
   localparam logic [11:0] ADDR_ALARM         = 12'h004;
   localparam logic [11:0] ADDR_SKEW          = 12'h005;
+  localparam logic [11:0] ADDR_JC_REJECT     = 12'h006;
   localparam logic [11:0] ADDR_BIP_COUNT     = 12'h008;
   localparam logic [11:0] ADDR_OH_CTRL       = 12'h00C;
   localparam logic [11:0] ADDR_OH_DATA       = 12'h010;
--- a/tb/run_eco1_jc.svh
+++ b/tb/run_eco1_jc.svh
@@ -0,0 +1,267 @@
+  // frame starts and core_clk edges
+  int  slice_frame [SLICES];
+  real slice_frame_ns [SLICES];
+  real core_edge_ns = 0.0;
+
+  // in the run jc_reject alone, since a process on every clock edge slows every run
+  for (genvar k = 0; k < SLICES; k++) begin : g_slice_frame
+    initial begin
+      wait (clocks_running);
+      if (test == "jc_reject") begin
+        forever begin
+          @(posedge rx_clk[k]);
+          if (source_frame[k] != slice_frame[k]) begin
+            slice_frame[k] = source_frame[k];
+            slice_frame_ns[k] = $realtime;
+          end
+        end
+      end
+    end
+  end
+
+  initial begin
+    wait (clocks_running);
+    if (test == "jc_reject") begin
+      forever begin
+        @(posedge core_clk);
+        core_edge_ns = $realtime;
+      end
+    end
+  end
+
+  function automatic real core_period();
+    return core_high_ns + core_low_ns;
+  endfunction
+
+  function automatic real core_edge_after(real time_ns);
+    return core_edge_ns + core_period() * ($floor((time_ns - core_edge_ns) / core_period()) + 1.0);
+  endfunction
+
+  // The last slice's frame start paces the JC check. Slice 0's take comes a fixed number of core_clk cycles
+  // after the first edge that follows that frame start, or one cycle later where the edge follows it by less
+  // than a part of a cycle that the receive FIFO's crossing sets. The bench knows this phase but not that part,
+  // so an outcome 3 (slices 0 to 2 set) is taken as a loss in slice 3's take cycle only beside an outcome 4 one
+  // cycle later at no greater phase.
+  localparam int LOSS_ATTEMPTS = 5;
+  localparam int LOSS_SPACING  = JUMP_FRAMES + 4;
+
+  int  loss_count = 0;
+  int  loss_cycles [LOSS_ATTEMPTS];
+  real loss_phase [LOSS_ATTEMPTS];
+  int  loss_outcome [LOSS_ATTEMPTS];
+  int  loss_pair = -1;
+
+  // cycles from that edge to the middle of the cycle in which rx_rst_n falls: the other half of a pair where
+  // the phase allows, else a step from the last outcome
+  function automatic int next_loss_cycles(real phase, int first_guess, bit phase_falls);
+    int pick;
+    int target;
+    int last;
+    pick = -1;
+    /* verilator unroll_disable */
+    for (int i = 0; i < loss_count; i++) begin
+      if (loss_outcome[i] == 3 && phase <= loss_phase[i] && (pick < 0 || loss_cycles[i] > loss_cycles[pick])) begin
+        pick = i;
+      end
+    end
+    if (pick >= 0) begin
+      return loss_cycles[pick] + 1;
+    end
+    /* verilator unroll_disable */
+    for (int i = 0; i < loss_count; i++) begin
+      if (loss_outcome[i] == 4 && phase >= loss_phase[i] && (pick < 0 || loss_cycles[i] < loss_cycles[pick])) begin
+        pick = i;
+      end
+    end
+    if (pick >= 0) begin
+      return loss_cycles[pick] - 1;
+    end
+    target = phase_falls ? 3 : 4;
+    if (loss_count == 0) begin
+      return first_guess + target - 2;
+    end
+    last = loss_count - 1;
+    case (loss_outcome[last])
+      0: return loss_cycles[last] + 3;
+      4: return loss_cycles[last] - 1;
+      default: return loss_cycles[last] + target - loss_outcome[last];
+    endcase
+  endfunction
+
+  // a 3 whose loss fell in slice 3's take cycle, shown by a 4 one cycle later at no greater phase
+  function automatic int confirmed_pair();
+    /* verilator unroll_disable */
+    for (int a = 0; a < loss_count; a++) begin
+      /* verilator unroll_disable */
+      for (int b = 0; b < loss_count; b++) begin
+        if (loss_outcome[a] == 3 && loss_outcome[b] == 4 && loss_cycles[b] == loss_cycles[a] + 1 &&
+            loss_phase[b] <= loss_phase[a]) begin
+          return a;
+        end
+      end
+    end
+    return -1;
+  endfunction
+
+  // first and last frame starts
+  task automatic slices_in_frame(int frame, output int first, output int last, output int second_last);
+    bit waiting;
+    do begin
+      @(negedge core_clk);
+      waiting = 0;
+      /* verilator unroll_disable */
+      for (int s = 0; s < SLICES; s++) begin
+        if (slice_frame[s] < frame) begin
+          waiting = 1;
+        end
+      end
+    end while (waiting);
+    first = 0;
+    last = 0;
+    /* verilator unroll_disable */
+    for (int s = 0; s < SLICES; s++) begin
+      if (slice_frame[s] != frame) begin
+        fail($sformatf("slice %0d is at frame %0d while the others start frame %0d", s, slice_frame[s], frame));
+      end
+      if (slice_frame_ns[s] < slice_frame_ns[first]) begin
+        first = s;
+      end
+      if (slice_frame_ns[s] > slice_frame_ns[last]) begin
+        last = s;
+      end
+    end
+    second_last = first;
+    /* verilator unroll_disable */
+    for (int s = 0; s < SLICES; s++) begin
+      if (s != last && slice_frame_ns[s] > slice_frame_ns[second_last]) begin
+        second_last = s;
+      end
+    end
+  endtask
+
+  // rx_rst_n of the first slice onto group 0's JC check
+  task automatic loss_attempt(int frame, int first_guess, bit phase_falls);
+    int first;
+    int last;
+    int second_last;
+    real start_ns;
+    real edge_ns;
+    real phase;
+    real assert_ns;
+    int cycles;
+    int outcome;
+    logic [31:0] rejected;
+    logic [31:0] alarm;
+    logic [3:0] bits;
+
+    if (frame_omfi(frame) != group_omfi(0)) begin
+      fail($sformatf("loss attempt in frame %0d at OMFI %0d, not group 0's OMFI %0d", frame, frame_omfi(frame),
+                     group_omfi(0)));
+    end
+    slices_in_frame(frame, first, last, second_last);
+    start_ns = slice_frame_ns[last];
+    edge_ns = core_edge_after(start_ns);
+    phase = edge_ns - start_ns;
+    cycles = next_loss_cycles(phase, first_guess, phase_falls);
+    assert_ns = edge_ns + (real'(cycles) + 0.5) * core_period();
+    void'(jump_to_mfas0(0));
+    if (assert_ns < $realtime + 1.0) begin
+      fail($sformatf("loss attempt in frame %0d: rx_rst_n due at %0.3f ns, already past", frame, assert_ns));
+      return;
+    end
+    #(assert_ns - $realtime);
+    pulse_rx_reset(first, RX_RESET_NS);
+    wait_ns(200.0);
+
+    // outcome: slices taken before the loss
+    read_register(ADDR_JC_REJECT, rejected);
+    read_register(ADDR_ALARM, alarm);
+    bits = rejected[3:0];
+    outcome = -1;
+    case (bits)
+      4'b0000: outcome = 0;
+      4'b0001: outcome = 1;
+      4'b0011: outcome = 2;
+      4'b0111: outcome = 3;
+      4'b1111: outcome = 4;
+      default: outcome = -1;
+    endcase
+    if (rejected[31:4] != 28'h0 || outcome < 0) begin
+      fail($sformatf("loss in frame %0d: JC_REJECT reads 0x%08h, expected clients 0 to k-1 of slices 0 to k-1", frame,
+                     rejected));
+    end else if (outcome == 4 && !alarm[BIT_JC_CRC]) begin
+      fail($sformatf("loss in frame %0d: JC_REJECT 0x%04h without ALARM.JC_CRC, client 3's JC set taken in the cycle of the loss set its bit",
+                     frame, rejected[15:0]));
+    end else if (outcome < 4 && alarm[BIT_JC_CRC]) begin
+      fail($sformatf("loss in frame %0d: ALARM.JC_CRC set with JC_REJECT 0x%04h, the round went on after the loss",
+                     frame, rejected[15:0]));
+    end
+    if (!alarm[BIT_REALIGN]) begin
+      fail($sformatf("loss in frame %0d: ALARM 0x%08h without REALIGN after rx_rst_n%0d", frame, alarm, first));
+    end
+    note($sformatf("loss in frame %0d, rx_rst_n%0d %0d cycles after the edge %0.3f ns past slice %0d's frame start: JC_REJECT 0x%04h, ALARM.JC_CRC %0d",
+                   frame, first, cycles, phase, last, rejected[15:0], alarm[BIT_JC_CRC]));
+    if (loss_count < LOSS_ATTEMPTS) begin
+      loss_cycles[loss_count] = cycles;
+      loss_phase[loss_count] = phase;
+      loss_outcome[loss_count] = outcome < 0 ? 0 : outcome;
+      loss_count++;
+    end
+    write_register(ADDR_JC_REJECT, 32'h0000_FFFF);
+    write_register(ADDR_ALARM, 32'hFFFF_FFFF);
+  endtask
+
+  // JC takes at a loss of alignment
+  task automatic eco1_jc_loss();
+    int frame;
+    int first;
+    int last;
+    int second_last;
+    int first_guess;
+    real shift;
+    bit phase_falls;
+    int errors;
+
+    loss_count = 0;
+    loss_pair = -1;
+    allow_gaps(clients_on_line);
+    write_register(ADDR_JC_REJECT, 32'h0000_FFFF);
+    write_register(ADDR_ALARM, 32'hFFFF_FFFF);
+
+    // the last slice four words clear of the others, so that it alone paces the check
+    slices_in_frame(newest_frame(), first, last, second_last);
+    if (slice_frame_ns[last] - slice_frame_ns[second_last] < 8.0 * rx_half_ns) begin
+      source_gap_cycles[last] = 4;
+      note($sformatf("slice %0d held back four words behind slice %0d", last, second_last));
+    end
+
+    // rx_rst_n about 578 ns after the edge meets slice 2's take. Each attempt moves the phase by what the
+    // frames between attempts leave of a core_clk cycle.
+    first_guess = int'(578.0 / core_period() - 0.5);
+    shift = real'(LOSS_SPACING * WORDS_PER_FRAME) * 2.0 * rx_half_ns;
+    shift = shift - core_period() * $floor(shift / core_period());
+    phase_falls = shift < 0.5 * core_period();
+    frame = first_frame_of(frame_multiframe(newest_frame()) + 1) + group_omfi(0);
+
+    errors = error_count;
+    /* verilator unroll_disable */
+    for (int i = 0; i < LOSS_ATTEMPTS && loss_pair < 0 && error_count == errors; i++) begin
+      if (i > 0) begin
+        wait_frame(frame - 2);
+        wait_aligned($sformatf("alignment after loss attempt %0d", i), 4);
+      end
+      loss_attempt(frame, first_guess, phase_falls);
+      loss_pair = confirmed_pair();
+      frame += LOSS_SPACING;
+    end
+    if (error_count != errors) begin
+      return;
+    end
+    if (loss_pair < 0) begin
+      fail($sformatf("slice 3's JC take was not brought into the cycle of a loss of alignment in %0d attempts",
+                     loss_count));
+    end else begin
+      note($sformatf("loss of alignment in the cycle of slice 3's take: no bit for client 3 and no ALARM.JC_CRC, clients 0 to 2 set (%0d attempts)",
+                     loss_count));
+    end
+  endtask
