  // last rising edges, to place a raw reset between the edges of two clocks
  real crossing_core_edge_ns = 0.0;
  real crossing_rx_edge_ns [4];

  // these watchers run in the crossings run alone, since a process on every clock edge slows every run
  initial begin
    wait (clocks_running);
    if (test == "crossings") begin
      forever begin
        @(posedge core_clk);
        crossing_core_edge_ns = $realtime;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_crossing_rx_edge
    initial begin
      wait (clocks_running);
      if (test == "crossings") begin
        forever begin
          @(posedge rx_clk[k]);
          crossing_rx_edge_ns[k] = $realtime;
        end
      end
    end
  end

  function automatic real core_period_ns();
    return core_high_ns + core_low_ns;
  endfunction

  function automatic real rx_period_ns();
    return 2.0 * rx_half_ns;
  endfunction

  // first edge of a clock strictly after the given time
  function automatic real edge_after(real last_edge, real period, real after);
    real edge_time;
    edge_time = last_edge;
    while (edge_time <= after + 0.0005) begin
      edge_time += period;
    end
    return edge_time;
  endfunction

  // midpoint of the index-th gap between rising edges of rx_clk<k> and core_clk after an rx_clk<k> edge at
  // start, over four rx_clk cycles; coincident edges leave no gap, so found is 0 past the last one
  function automatic real gap_midpoint(int slice, real start, int index, output bit found);
    real rx_next;
    real core_next;
    real previous;
    real next;
    real stop;
    int gap;
    rx_next = start + rx_period_ns();
    core_next = edge_after(crossing_core_edge_ns, core_period_ns(), start);
    stop = start + 4.0 * rx_period_ns() + 0.0005;
    previous = start;
    gap = 0;
    found = 0;
    while (previous < stop - 0.001) begin
      if (rx_next <= core_next) begin
        next = rx_next;
        rx_next += rx_period_ns();
      end else begin
        next = core_next;
        core_next += core_period_ns();
      end
      if (next > stop) begin
        next = stop;
      end
      if (next - previous > 0.002) begin
        if (gap == index) begin
          found = 1;
          return 0.5 * (previous + next);
        end
        gap++;
      end
      previous = next;
    end
    return start;
  endfunction

  task automatic wait_until_ns(real when);
    if (when > $realtime) begin
      #(when - $realtime);
    end
  endtask

  task automatic poll_slice_framed(int slice, int frames, string what);
    logic [31:0] value;
    int limit;
    limit = oldest_frame() + frames;
    forever begin
      read_register(ADDR_STATUS, value);
      if (!value[slice] && !value[16 + slice] && !value[4 + slice]) begin
        return;
      end
      if (oldest_frame() > limit) begin
        fail($sformatf("%s: slice %0d not back in frame within %0d frames, STATUS 0x%08h (Framing, Resets)", what,
                       slice, frames, value));
        return;
      end
    end
  endtask

  function automatic longint lane_word_total();
    longint total;
    total = 0;
    /* verilator unroll_disable */
    for (int c = 0; c < CLIENT_IDS; c++) begin
      total += u_monitor.words[c];
    end
    return total;
  endfunction

  // slice fifo: resets over a word's crossing from rx_clk<k> to core_clk

  // The write side takes a raw reset 3 rx_clk edges after the edge that first samples it (two synchronizer
  // flops and the reset register), the read side 3 core_clk edges after its own first sampling edge. Every
  // rx_clk edge writes a word, and 4 rx_clk cycles (4.704 ns) are 5 core_clk cycles to within 1 ps, which is
  // also about the time a word takes from its write to its read. Each step asserts the raw reset midway
  // between two neighbouring rising edges of the two clocks within such a span, so that both synchronized
  // resets land on their own combination of write and read edges, about one step per core_clk half cycle.
  task automatic fifo_step(bit core, int slice, int index, logic [CLIENT_IDS-1:0] clients, ref int steps);
    real when;
    real start;
    bit found;
    logic [31:0] value;
    string what;
    @(posedge rx_clk[slice]);
    start = $realtime;
    when = gap_midpoint(slice, start, index, found);
    if (!found) begin
      return;
    end
    what = $sformatf("%s step %0d on slice %0d", core ? "core_rst_n" : $sformatf("rx_rst_n%0d", slice), index, slice);
    wait_until_ns(when);
    note($sformatf("%s: asserted %0.3f ns after an rx_clk%0d edge, %0.3f ns after a core_clk edge", what,
                   $realtime - start, slice, $realtime - crossing_core_edge_ns));
    steps++;
    if (core) begin
      pulse_core_reset(CORE_RESET_NS);
      first_access_after_reset(what);

      // the receive sides keep their framing, every register is back at its reset value
      expect_register(ADDR_STATUS, 32'h000F_1FFF, 32'h0, $sformatf("%s: STATUS (Resets, core_rst_n)", what));
      expect_register(ADDR_CONTROL, 32'h7, 32'h0, $sformatf("%s: CONTROL (Resets, core_rst_n)", what));
      program_slotmap(0, clients);
      set_clients(clients);
      set_control(0, 1'b1);
    end else begin
      rx_rst_n[slice] = 1'b0;
      #(RX_RESET_NS);
      rx_rst_n[slice] = 1'b1;
      first_access_after_reset(what);
      read_register(ADDR_STATUS, value);
      if (!value[slice] || value[BIT_ALIGNED] || (value[3:0] & ~(4'b0001 << slice)) != 4'h0) begin
        fail($sformatf("%s: STATUS 0x%08h just after the reset, expected slice %0d alone out of frame and not ALIGNED (Resets)",
                       what, value, slice));
      end
      poll_slice_framed(slice, 4, what);
    end
  endtask

  task automatic crossings_fifo_resets();
    real skew [4];
    real distance;
    real best;
    int slices [2];
    int steps;
    int align;
    longint words_before;
    logic [CLIENT_IDS-1:0] clients;
    logic [31:0] value;

    // the two slices whose receive clocks lie furthest apart in phase
    best = -1.0;
    /* verilator unroll_disable */
    for (int a = 0; a < SLICES; a++) begin
      /* verilator unroll_disable */
      for (int b = a + 1; b < SLICES; b++) begin
        distance = rx_phase_ns[a] > rx_phase_ns[b] ? rx_phase_ns[a] - rx_phase_ns[b] : rx_phase_ns[b] - rx_phase_ns[a];
        if (rx_period_ns() - distance < distance) begin
          distance = rx_period_ns() - distance;
        end
        if (distance > best) begin
          best = distance;
          slices = '{a, b};
        end
      end
    end
    note($sformatf("fifo_resets: slices %0d and %0d, rx_clk phases %0.3f and %0.3f ns (%0.3f ns apart)", slices[0],
                   slices[1], rx_phase_ns[slices[0]], rx_phase_ns[slices[1]], best));
    if (best < 0.2) begin
      fail($sformatf("fifo_resets: the receive clocks of seed %0d lie within %0.3f ns of each other", seed, best));
    end

    // two clients on the swept slices keep the reconfiguration after core_rst_n short
    clear_plan(0);
    plan_slot[0][20 * slices[0] + 3] = 0;
    plan_slot[0][20 * slices[1] + 3] = 0;
    plan_slot[0][20 * slices[0] + 12] = 1;
    plan_slot[0][20 * slices[1] + 17] = 1;
    use_plan_from(0, 0);
    near_full_rates(0);
    commit_plan();
    clients = 16'h0003;
    clients_on_line = clients;

    assert_all_resets(100.0, 100.0, 100.0);
    reset_sources();
    lane_rules_only();
    u_monitor.set_quiet(0, "");
    start_checking();
    program_slotmap(0, clients);
    set_clients(clients);
    set_control(0, 1'b1);
    small_skews(skew, 20.0);
    start_line_traffic(skew, 1'b0);

    // no MFAS 0 until the line jumps to one, so nothing aligns between the steps
    start_line(100, 14);
    wait_frame(3);
    /* verilator unroll_disable */
    for (int s = 0; s < SLICES; s++) begin
      poll_slice_framed(s, 3, "fifo_resets bring-up");
    end
    log_resets = 0;

    // core_rst_n: every client is idle, so any word on a lane fails
    steps = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < 2; i++) begin
      /* verilator unroll_disable */
      for (int index = 0; index < 10; index++) begin
        fifo_step(1'b1, slices[i], index, clients, steps);
      end
    end
    note($sformatf("fifo_resets: core_rst_n swept in %0d steps over the crossings of slices %0d and %0d", steps,
                   slices[0], slices[1]));
    write_register(ADDR_ALARM, 32'hFFFF_FFFF);
    words_before = lane_word_total();
    align = jump_to_mfas0(0);
    finish_alignment(align, clients, "after the core_rst_n sweep", 0);
    if (lane_word_total() == words_before) begin
      fail("fifo_resets: no client word after the core_rst_n sweep");
    end

    // rx_rst_n: the first step cuts running clients, the others find the datapath unaligned
    allow_gaps(clients);
    steps = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < 2; i++) begin
      /* verilator unroll_disable */
      for (int index = 0; index < 10; index++) begin
        fifo_step(1'b0, slices[i], index, clients, steps);
        if (steps == 1) begin
          expect_alarm_bit(BIT_REALIGN, 1'b1, "fifo_resets: first rx_rst_n step with clients running");
          lane_rules_only();
        end
      end
    end
    note($sformatf("fifo_resets: rx_rst_n swept in %0d steps over the crossings of slices %0d and %0d", steps,
                   slices[0], slices[1]));
    read_register(ADDR_STATUS, value);
    if (value[3:0] != 4'h0 || value[7:4] != 4'h0 || value[19:16] != 4'h0) begin
      fail($sformatf("fifo_resets: STATUS 0x%08h after the rx_rst_n sweep, expected every slice in frame", value));
    end
    words_before = lane_word_total();
    align = jump_to_mfas0(0);
    finish_alignment(align, clients, "after the rx_rst_n sweep", 0);
    if (lane_word_total() == words_before) begin
      fail("fifo_resets: no client word after the rx_rst_n sweep");
    end
    log_resets = 1;
    allow_gaps(clients);
  endtask

  // overhead snapshot: resets over the request and acknowledge toggles

  logic [511:0] snapshot_older;
  int snapshot_older_frame;
  int snapshot_outcomes [2][2][2];

  task automatic read_whole_snapshot(int slice, output logic [511:0] snapshot, output int frame);
    logic [31:0] value;
    logic [511:0] sent;
    bit known;
    /* verilator unroll_disable */
    for (int w = 0; w < 16; w++) begin
      read_register(ADDR_OH_DATA + 12'(w), value);
      snapshot[511 - 32 * w -: 32] = value;
    end
    case (slice)
      0: known = u_source0.find_overhead(int'(snapshot[463:456]), int'(snapshot[7:0]), sent, frame);
      1: known = u_source1.find_overhead(int'(snapshot[463:456]), int'(snapshot[7:0]), sent, frame);
      2: known = u_source2.find_overhead(int'(snapshot[463:456]), int'(snapshot[7:0]), sent, frame);
      default: known = u_source3.find_overhead(int'(snapshot[463:456]), int'(snapshot[7:0]), sent, frame);
    endcase
    if (!known || snapshot !== sent) begin
      frame = -1;
    end
  endtask

  // a snapshot taken with no reset, which the next step's OH_DATA is compared with
  task automatic take_snapshot(int slice, string what);
    check_overhead_snapshot(slice);
    read_whole_snapshot(slice, snapshot_older, snapshot_older_frame);
    if (snapshot_older_frame < 0) begin
      fail($sformatf("%s: OH_DATA of slice %0d matches no frame sent", what, slice));
    end
  endtask

  // One step: an OH_CTRL write, and a reset whose synchronized edge lands at the given edge of the request's
  // toggle (the register's toggle edge on core_clk, or the first rx_clk edge that samples it) or of the
  // acknowledge's toggle (the rx_clk edge that takes the snapshot, or the first core_clk edge after it).
  task automatic snapshot_step(bit core, bit acknowledge, int slice, int landing);
    real when;
    real edge_time;
    real toggle;
    real served;
    real reset_ns;
    int frame;
    int limit;
    bit busy_seen;
    bit busy_first;
    bit fresh;
    logic [31:0] value;
    logic [511:0] snapshot;
    string what;
    what = $sformatf("%s on the %s toggle, landing %0d", core ? "core_rst_n" : $sformatf("rx_rst_n%0d", slice),
                     acknowledge ? "acknowledge" : "request", landing);
    if (acknowledge) begin
      write_register(ADDR_OH_CTRL, 32'(slice));

      // The slice serves the request with the frame start that follows, whose word 0 enters at an
      // rx_clk edge and reaches the snapshot register 8 edges later (input register, aligner, descrambler).
      frame = source_frame[slice];
      do begin
        @(posedge rx_clk[slice]);
      end while (source_frame[slice] == frame);
      served = $realtime + 8.0 * rx_period_ns();
      if (core) begin
        edge_time = edge_after(crossing_core_edge_ns, core_period_ns(), served);
        when = edge_time + (real'(landing) - 2.5) * core_period_ns();
      end else begin
        when = served + (real'(landing) - 3.5) * rx_period_ns();
      end
      wait_until_ns(when);
      if (core) begin
        pulse_core_reset(CORE_RESET_NS);
      end else begin
        pulse_rx_reset(slice, RX_RESET_NS);
      end
    end else begin
      fork
        write_register(ADDR_OH_CTRL, 32'(slice));
        begin

          // the port toggles its request at the second reg_clk edge that sees reg_req, the core side takes it
          // two core_clk edges later, and the register toggles five edges after that
          @(posedge reg_req);
          @(posedge reg_clk);
          @(posedge reg_clk);
          edge_time = edge_after(crossing_core_edge_ns, core_period_ns(), $realtime) + core_period_ns();
          toggle = edge_time + 5.0 * core_period_ns();
          if (core) begin
            when = toggle + (real'(landing) - 2.5) * core_period_ns();
          end else begin
            edge_time = edge_after(crossing_rx_edge_ns[slice], rx_period_ns(), toggle);
            when = edge_time + (real'(landing) - 3.5) * rx_period_ns();
          end
          wait_until_ns(when);
          if (core) begin
            pulse_core_reset(CORE_RESET_NS);
          end else begin
            pulse_rx_reset(slice, RX_RESET_NS);
          end
        end
      join
    end
    reset_ns = $realtime;
    first_access_after_reset(what);

    // BUSY clears once the slice is in frame again and has served or dropped the request
    limit = oldest_frame() + (core ? 3 : 6);
    busy_seen = 0;
    forever begin
      read_register(ADDR_OH_CTRL, value);
      if (!busy_seen) begin
        busy_first = value[31];
      end
      busy_seen |= value[31];
      if (!value[31]) begin
        break;
      end
      if (oldest_frame() > limit) begin
        fail($sformatf("%s: BUSY still set %0.1f ns after the reset, OH_CTRL 0x%08h (Resets and transfers)", what,
                       $realtime - reset_ns, value));
        break;
      end
    end
    if (value[1:0] != 2'(slice)) begin
      fail($sformatf("%s: OH_CTRL 0x%08h, expected SLICE %0d", what, value, slice));
    end

    // OH_DATA holds the older snapshot or a whole newer one
    read_whole_snapshot(slice, snapshot, frame);
    fresh = snapshot !== snapshot_older;
    if (fresh && (frame < 0 || frame <= snapshot_older_frame)) begin
      fail($sformatf("%s: OH_DATA is neither the older snapshot (frame %0d) nor a whole newer frame: %0h", what,
                     snapshot_older_frame, snapshot));
    end
    if (busy_seen && !fresh) begin
      fail($sformatf("%s: BUSY was set after the reset and cleared with no new snapshot (Resets and transfers)", what));
    end
    snapshot_outcomes[int'(core)][int'(busy_first)][int'(fresh)]++;
    note($sformatf("%s: BUSY %0d after the reset, clear %0.1f ns after it, OH_DATA %s", what, busy_first,
                   $realtime - reset_ns, fresh ? $sformatf("new (frame %0d)", frame) : "older"));
    if (fresh) begin
      snapshot_older = snapshot;
      snapshot_older_frame = frame;
    end
  endtask

  task automatic crossings_snapshot_resets();
    real skew [4];
    int slice;
    slice = 0;
    /* verilator unroll_disable */
    for (int c = 0; c < 2; c++) begin
      /* verilator unroll_disable */
      for (int b = 0; b < 2; b++) begin
        /* verilator unroll_disable */
        for (int f = 0; f < 2; f++) begin
          snapshot_outcomes[c][b][f] = 0;
        end
      end
    end
    workload_plan();
    assert_all_resets(100.0, 100.0, 100.0);
    reset_sources();
    lane_rules_only();
    u_monitor.set_quiet(0, "");
    start_checking();
    small_skews(skew, 20.0);
    start_line_traffic(skew, 1'b0);
    wait_frame(3);
    poll_slice_framed(slice, 3, "snapshot_resets bring-up");

    // two snapshots leave the request and the acknowledge at 0, so the next write raises both
    take_snapshot(slice, "snapshot_resets bring-up");
    take_snapshot(slice, "snapshot_resets bring-up");

    // acknowledge toggle: core_rst_n from the edge before the first synchronizer flop to BUSY, then
    // rx_rst_n around the edge that takes the snapshot
    log_resets = 0;
    /* verilator unroll_disable */
    for (int landing = -1; landing <= 3; landing++) begin
      snapshot_step(1'b1, 1'b1, slice, landing);
    end
    /* verilator unroll_disable */
    for (int landing = -1; landing <= 2; landing++) begin
      snapshot_step(1'b0, 1'b1, slice, landing);
    end

    // request toggle: core_rst_n from before the access to after the rx side has sampled the toggle, then
    // rx_rst_n on the two rx_clk edges of its synchronizer
    /* verilator unroll_disable */
    for (int landing = -2; landing <= 3; landing++) begin
      snapshot_step(1'b1, 1'b0, slice, landing);
    end
    /* verilator unroll_disable */
    for (int landing = 0; landing <= 1; landing++) begin
      snapshot_step(1'b0, 1'b0, slice, landing);
    end
    log_resets = 1;
    /* verilator unroll_disable */
    for (int c = 0; c < 2; c++) begin
      note($sformatf("snapshot_resets: %s steps, BUSY 0 after the reset: %0d older and %0d new; BUSY 1: %0d older and %0d new",
                     c ? "core_rst_n" : "rx_rst_n", snapshot_outcomes[c][0][0], snapshot_outcomes[c][0][1],
                     snapshot_outcomes[c][1][0], snapshot_outcomes[c][1][1]));
    end
    take_snapshot(slice, "snapshot_resets end");
  endtask

  // register requests held high through a reset

  // The reset is asserted half a core_clk cycle after the access edge (five core_clk edges after the core side
  // takes the request), so the access is performed and its acknowledge, due 4 reg_clk edges later, is lost.
  task automatic reset_after_access(bit core);
    real edge_time;
    @(posedge reg_req);
    @(posedge reg_clk);
    @(posedge reg_clk);
    edge_time = edge_after(crossing_core_edge_ns, core_period_ns(), $realtime) + core_period_ns();
    wait_until_ns(edge_time + 5.5 * core_period_ns());
    if (core) begin
      pulse_core_reset(CORE_RESET_NS);
    end else begin
      pulse_reg_reset(REG_RESET_NS);
    end
  endtask

  task automatic held_request(bit write, logic [11:0] address, logic [31:0] data, bit core, string what,
                              output logic [31:0] read_data);
    real acknowledged;
    real release_ns;
    fork
      u_host.held_transfer(write, address, data, read_data, acknowledged);
      reset_after_access(core);
    join
    release_ns = core ? u_host.core_release_ns : u_host.reg_release_ns;

    // The port takes the held request 96 to 104 ns after the release (2 synchronizer cycles, 10 settle cycles),
    // as at the second edge of a new request, so reg_ack follows 3 or 4 cycles later, one more for a late
    // synchronizer. The host sees it at the falling edge after that.
    if (acknowledged - release_ns < 96.0 + 3.5 * 8.0 || acknowledged - release_ns > 104.0 + 5.5 * 8.0) begin
      fail($sformatf("%s: reg_ack of the held request seen %0.1f ns after the reset ended, expected %0.1f to %0.1f (Resets)",
                     what, acknowledged - release_ns, 96.0 + 3.5 * 8.0, 104.0 + 5.5 * 8.0));
    end
    note($sformatf("%s: reg_ack %0.1f ns after the reset ended, read data 0x%08h", what, acknowledged - release_ns,
                   read_data));
  endtask

  task automatic wait_after_frame_start(int slice);
    int frame;
    frame = source_frame[slice];
    do begin
      @(posedge rx_clk[slice]);
    end while (source_frame[slice] == frame);
    wait_ns(20.0);
  endtask

  task automatic crossings_held_request();
    real skew [4];
    int slice;
    int from;
    logic [31:0] value;
    logic [511:0] snapshot;
    int frame;
    slice = 1;
    workload_plan();
    assert_all_resets(100.0, 100.0, 100.0);
    reset_sources();
    lane_rules_only();
    u_monitor.set_quiet(0, "");
    start_checking();
    set_control(0, 1'b1);
    small_skews(skew, 20.0);
    start_line_traffic(skew, 1'b0);
    wait_frame(3);
    poll_slice_framed(slice, 3, "held_request bring-up");

    // BIP_COUNT read held through reg_rst_n: the first access clears 16 errors, the second returns the rest
    read_register(ADDR_BIP_COUNT + 12'(slice), value);
    from = newest_frame() + 2;
    source_bip_mask[slice] = 8'hFF;
    source_bip_from[slice] = from;
    source_bip_to[slice] = from + 1;
    wait_frame(from + 5);
    log_resets = 0;
    held_request(1'b0, ADDR_BIP_COUNT + 12'(slice), 32'h0, 1'b0, "BIP_COUNT read held through reg_rst_n", value);
    if (value != 32'h0) begin
      fail($sformatf("BIP_COUNT read held through reg_rst_n returned %0d, expected 0 after the first access cleared the 16 errors (Resets and transfers)",
                     value));
    end
    expect_register(ADDR_BIP_COUNT + 12'(slice), 32'hFFFF_FFFF, 32'h0,
                    "BIP_COUNT after a read held through reg_rst_n (the 16 errors are not returned)");

    // OH_CTRL write held through reg_rst_n: performed twice, so its request is withdrawn
    take_snapshot(slice, "held_request");
    wait_after_frame_start(slice);
    held_request(1'b1, ADDR_OH_CTRL, 32'(slice), 1'b0, "OH_CTRL write held through reg_rst_n", value);
    expect_register(ADDR_OH_CTRL, 32'h8000_0003, 32'(slice), "OH_CTRL after a write held through reg_rst_n");
    wait_frame(oldest_frame() + 2);
    expect_register(ADDR_OH_CTRL, 32'h8000_0003, 32'(slice), "OH_CTRL two frames after a write held through reg_rst_n");
    read_whole_snapshot(slice, snapshot, frame);
    if (snapshot !== snapshot_older) begin
      fail($sformatf("OH_CTRL write held through reg_rst_n: a new snapshot (frame %0d) was taken, expected the request withdrawn",
                     frame));
    end

    // OH_CTRL write held through core_rst_n: the reset clears the request, the second access raises it to the
    // slice's acknowledge, and the write withdraws its own request again
    wait_after_frame_start(slice);
    held_request(1'b1, ADDR_OH_CTRL, 32'(slice), 1'b1, "OH_CTRL write held through core_rst_n", value);
    expect_register(ADDR_OH_CTRL, 32'h8000_0003, 32'(slice), "OH_CTRL after a write held through core_rst_n");
    wait_frame(oldest_frame() + 2);
    expect_register(ADDR_OH_CTRL, 32'h8000_0003, 32'(slice), "OH_CTRL two frames after a write held through core_rst_n");
    read_whole_snapshot(slice, snapshot, frame);
    if (snapshot !== snapshot_older) begin
      fail($sformatf("OH_CTRL write held through core_rst_n: a new snapshot (frame %0d) was taken, expected the request withdrawn",
                     frame));
    end

    // ALARM_FRAMES write held through core_rst_n: the second access writes it again after the reset
    held_request(1'b1, ADDR_ALARM_FRAMES, 32'd99, 1'b1, "ALARM_FRAMES write held through core_rst_n", value);
    expect_register(ADDR_ALARM_FRAMES, 32'hFFF, 32'd99, "ALARM_FRAMES after a write held through core_rst_n");
    log_resets = 1;

    // a normal snapshot still follows
    take_snapshot(slice, "held_request end");
    source_bip_from[slice] = -1;
    source_bip_to[slice] = -1;
  endtask
