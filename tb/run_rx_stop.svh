  // stopped receive clocks
  localparam real RX_STOP_FRAME_NS = 956.0 * 1.176;
  localparam int  RX_STOP_ACK_CYCLES = 6;

  // the line's multiframe start is moved to where a slice restarted with the jump is locked again:
  // 5 frames to lose frame, 2 to frame and 2 to lock the multiframe, with margin
  localparam int  RX_STOP_JUMP_FRAMES = 12;

  real rx_stop_ns [4];
  int  rx_stop_slowest_ack;
  int  rx_stop_accesses;

  // a clock that a run stops is low from the end of its current cycle
  task automatic stop_rx_clock(int slice, string what);
    note($sformatf("%s: rx_clk%0d stopped", what, slice));
    rx_clock_stopped[slice] = 1;
    rx_stop_ns[slice] = $realtime;
    wait_ns(2.0 * rx_half_ns);
  endtask

  // the line runs on while a receive clock is stopped, so the source drops the words of that time
  // before the clock restarts. without that the slice would lag the others by the whole stop.
  task automatic start_rx_clock(int slice, string what);
    int words;
    words = int'(($realtime - rx_stop_ns[slice]) / (2.0 * rx_half_ns));
    case (slice)
      0: u_source0.skip_words(words);
      1: u_source1.skip_words(words);
      2: u_source2.skip_words(words);
      default: u_source3.skip_words(words);
    endcase
    rx_clock_stopped[slice] = 0;
    note($sformatf("%s: rx_clk%0d restarted after %0.1f ns, %0d words of the line lost", what, slice,
                   $realtime - rx_stop_ns[slice], words));
  endtask

  // sources restart at frame 0 with empty history, so that the bring-up aligns at frame 6
  function automatic void rx_stop_rewind_sources();
    reset_sources();
    u_source0.rewind();
    u_source1.rewind();
    u_source2.rewind();
    u_source3.rewind();
  endfunction

  function automatic void rx_stop_clear_scoreboard();
    /* verilator unroll_disable */
    for (int c = 0; c < CLIENT_IDS; c++) begin
      u_monitor.expect_none(c);
      u_monitor.corrupt_until_ns[c] = -1.0;
      u_monitor.must_restart[c] = 0;
      u_monitor.stop_multiframe[c] = -1;
      u_monitor.last_serial[c] = -1;
      u_monitor.last_multiframe[c] = -1;
      u_monitor.multiframe_words[c] = 0;
      u_monitor.multiframe_whole[c] = 0;
    end
    u_monitor.set_quiet(0, "");
  endfunction

  // register accesses that must not wait on a stopped clock
  function automatic void rx_stop_check_ack(logic [11:0] address, string what);
    rx_stop_accesses++;
    if (u_host.last_ack_cycles > rx_stop_slowest_ack) begin
      rx_stop_slowest_ack = u_host.last_ack_cycles;
    end
    if (u_host.last_ack_cycles > RX_STOP_ACK_CYCLES) begin
      fail($sformatf("%s: access to 0x%03h acknowledged after %0d reg_clk cycles, more than %0d (Register port)", what,
                     address, u_host.last_ack_cycles, RX_STOP_ACK_CYCLES));
    end
  endfunction

  task automatic rx_stop_read(logic [11:0] address, output logic [31:0] value, input string what);
    read_register(address, value);
    rx_stop_check_ack(address, what);
  endtask

  task automatic rx_stop_write(logic [11:0] address, logic [31:0] value, string what);
    write_register(address, value);
    rx_stop_check_ack(address, what);
  endtask

  task automatic rx_stop_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] wanted, string what);
    logic [31:0] value;
    rx_stop_read(address, value, what);
    if ((value & mask) != (wanted & mask)) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, value, wanted, mask));
    end
  endtask

  // OOF, LOF and LOM of a slice whose receive clock is stopped are not defined, so they are masked
  function automatic logic [31:0] rx_stop_status_mask(logic [3:0] running);
    return {12'h0, 4'hF, 3'b000, 1'b1, running, running, running};
  endfunction

  function automatic logic [31:0] rx_stop_alarm_mask(logic [3:0] running);
    return {17'h0, 3'b111, 1'b0, running, running, running};
  endfunction

  // at_ns is negative when the bit never took the value
  task automatic rx_stop_wait_status(int position, bit wanted, real limit_ns, output real at_ns);
    logic [31:0] value;
    real deadline;
    deadline = $realtime + limit_ns;
    at_ns = -1.0;
    while ($realtime < deadline) begin
      rx_stop_read(ADDR_STATUS, value, "STATUS poll");
      if (value[position] == wanted) begin
        at_ns = $realtime;
        return;
      end
    end
  endtask

  // BUSY of a slice whose clock is stopped follows the request toggle alone
  task automatic rx_stop_check_busy(int slice, string what);
    logic [31:0] first;
    logic [31:0] later;
    logic [31:0] second;
    logic [31:0] value;
    rx_stop_write(ADDR_OH_CTRL, 32'(slice), what);
    rx_stop_read(ADDR_OH_CTRL, first, what);
    /* verilator unroll_disable */
    for (int w = 0; w < 4; w++) begin
      rx_stop_read(ADDR_OH_DATA + 12'(w), value, what);
    end
    wait_ns(500.0);
    rx_stop_read(ADDR_OH_CTRL, later, what);
    rx_stop_write(ADDR_OH_CTRL, 32'(slice), what);
    rx_stop_read(ADDR_OH_CTRL, second, what);
    if (first[1:0] != 2'(slice) || second[1:0] != 2'(slice)) begin
      fail($sformatf("%s: OH_CTRL reads 0x%08h and 0x%08h after writes selecting slice %0d", what, first, second, slice));
    end
    if (later[31] != first[31]) begin
      fail($sformatf("%s: BUSY of slice %0d changed from %0d to %0d with its rx_clk stopped", what, slice, first[31],
                     later[31]));
    end
    if (second[31] == first[31]) begin
      fail($sformatf("%s: BUSY of slice %0d is %0d after both writes, the second write must toggle it back", what, slice,
                     first[31]));
    end
    note($sformatf("%s: BUSY of stopped slice %0d read %0d after one write and %0d after the next", what, slice,
                   first[31], second[31]));
  endtask

  // service from reset with the other slices' clocks stopped before the reset
  task automatic rx_stop_from_reset(int new_service, logic [3:0] stopped, logic [CLIENT_IDS-1:0] clients, bit count_errors,
                                    string what);
    real skew [4];
    logic [31:0] value;
    logic [3:0] running;
    logic [7:0] masks [4];
    int counts [4];
    int totals [4];
    int from;
    running = ~stopped;
    /* verilator unroll_disable */
    for (int s = 0; s < SLICES; s++) begin
      rx_clock_stopped[s] = stopped[s];
    end
    service_plan();
    clients_on_line = clients;
    small_skews(skew, 20.0);
    rx_stop_rewind_sources();
    wait_ns(2.0 * rx_half_ns);
    note($sformatf("%s: rx_clk stopped on slices %b since before the resets", what, stopped));
    assert_all_resets(100.0, 100.0, 100.0);
    rx_stop_clear_scoreboard();
    start_checking();
    program_slotmap(0, clients);
    set_clients(clients);
    set_control(new_service, 1'b1);
    start_line_traffic(skew, 1'b0);
    /* verilator unroll_disable */
    for (int s = 0; s < SLICES; s++) begin
      if (stopped[s]) begin
        source_run[s] = 0;
      end
    end
    finish_alignment(6, clients, what, 0);
    write_register(ADDR_ALARM, 32'hFFFF_FFFF);

    // the slices in service read as with every clock running
    rx_stop_expect(ADDR_STATUS, rx_stop_status_mask(running), {12'h0, stopped, 3'b000, 1'b1, 12'h000}, what);
    rx_stop_expect(ADDR_ALARM, rx_stop_alarm_mask(running), 32'h0, what);
    check_skew_register(running, 1.0, what);
    rx_stop_read(ADDR_SKEW, value, what);
    /* verilator unroll_disable */
    for (int s = 0; s < SLICES; s++) begin
      if (stopped[s] && value[8 * s +: 8] != 8'h00) begin
        fail($sformatf("%s: SKEW 0x%08h, slice %0d is out of service and must read 0", what, value, s));
      end
    end
    rx_stop_expect(ADDR_CONTROL, 32'h7, {29'h0, 2'(new_service), 1'b1}, what);

    // overhead snapshots: the stopped slices take none, a slice in service still serves its own
    if (!count_errors) begin
      /* verilator unroll_disable */
      for (int s = 0; s < SLICES; s++) begin
        if (stopped[s]) begin
          rx_stop_check_busy(s, what);
        end
      end
      check_overhead_snapshot(1);
      check_client_status(clients, what);
    end

    // bip-8 errors on the slices in service, none counted on the others
    masks = '{8'h01, 8'h81, 8'hFF, 8'h0F};
    from = newest_frame() + 1;
    /* verilator unroll_disable */
    for (int s = 0; s < SLICES; s++) begin
      totals[s] = 0;
      if (count_errors) begin
        source_bip_mask[s] = masks[s];
        source_bip_from[s] = from;
        source_bip_to[s] = from;
      end
    end
    read_bip_counts(counts);
    while (count_errors && oldest_frame() < from + 3) begin
      read_bip_counts(counts);
      foreach (counts[s]) begin
        totals[s] += counts[s];
      end
    end
    read_bip_counts(counts);
    /* verilator unroll_disable */
    for (int s = 0; s < SLICES; s++) begin
      totals[s] += counts[s];
      if (totals[s] != (count_errors && running[s] ? popcount8(masks[s]) : 0)) begin
        fail($sformatf("%s: BIP_COUNT reads of slice %0d add up to %0d, %0d errors were sent to it", what, s, totals[s],
                       count_errors && running[s] ? popcount8(masks[s]) : 0));
      end
    end
    rx_stop_expect(ADDR_ALARM, rx_stop_alarm_mask(running), 32'h0, $sformatf("%s, after the checks", what));
    rx_stop_expect(ADDR_STATUS, rx_stop_status_mask(running), {12'h0, stopped, 3'b000, 1'b1, 12'h000},
                  $sformatf("%s, after the checks", what));
  endtask

  // a slice leaves service, its clock stops and restarts, and it returns
  task automatic rx_stop_after_leaving(int slice, logic [CLIENT_IDS-1:0] staying, string what);
    logic [CLIENT_IDS-1:0] clients;
    logic [31:0] value;
    real returned;
    real framed;
    real served;
    int align;
    clients = clients_on_line;
    allow_gaps(clients);
    set_clients(staying);
    set_control(2, 1'b1);
    wait_ns(200.0);
    /* verilator unroll_disable */
    for (int c = 0; c < CLIENT_IDS; c++) begin
      if (clients[c] && !staying[c]) begin
        u_monitor.expect_none(c);
      end
    end
    rx_stop_expect(ADDR_STATUS, 32'h000F_0000, 32'h0000_0000 | (32'h1 << (16 + slice)) | 32'h0008_0000, what);
    stop_rx_clock(slice, what);

    // a snapshot requested while the slice is out of service waits for it
    rx_stop_write(ADDR_OH_CTRL, 32'(slice), what);
    wait_ns(800.0);
    rx_stop_expect(ADDR_OH_CTRL, 32'h8000_0003, 32'h8000_0000 | 32'(slice), $sformatf("%s, BUSY while stopped", what));
    start_rx_clock(slice, what);
    wait_ns(100.0);
    set_clients(clients);
    set_control(1, 1'b1);
    returned = $realtime;
    wait_ns(100.0);

    // the hold reset the receive side while its clock ran, so it restarts from OOF
    rx_stop_expect(ADDR_STATUS, 32'h000F_0000 | (32'h1 << slice), 32'h0008_0000 | (32'h1 << slice),
                  $sformatf("%s, returned", what));
    rx_stop_wait_status(slice, 1'b0, 3.0 * RX_STOP_FRAME_NS, framed);
    if (framed < 0.0) begin
      fail($sformatf("%s: slice %0d not in frame within 3 frames of its return (Framing)", what, slice));
    end else begin
      note($sformatf("%s: slice %0d in frame %0.1f ns after its return", what, slice, framed - returned));
    end

    // the pending snapshot is served once the slice is in frame
    served = -1.0;
    while ($realtime < returned + 6.0 * RX_STOP_FRAME_NS) begin
      rx_stop_read(ADDR_OH_CTRL, value, what);
      if (!value[31]) begin
        served = $realtime;
        break;
      end
    end
    if (served < 0.0) begin
      fail($sformatf("%s: BUSY of slice %0d still set 6 frames after its return", what, slice));
    end else begin
      note($sformatf("%s: BUSY of slice %0d cleared %0.1f ns after its return", what, slice, served - returned));
    end

    // the datapath realigns with the slice at the next common multiframe start
    align = jump_to_mfas0(0);
    void'(expect_alignment(align, clients));
    wait_frame(align + 1);
    wait_aligned(what, 4);
    expect_alarm_bit(BIT_REALIGN, 1'b1, what);
    check_skew_register(~4'b1000, 1.0, what);
  endtask

  // a slice in service loses its clock, leaves service and returns before the clock restarts
  task automatic rx_stop_before_leaving(int slice, logic [CLIENT_IDS-1:0] staying, string what);
    logic [CLIENT_IDS-1:0] clients;
    logic [3:0] running;
    real restarted;
    real lost;
    real framed;
    int align;
    clients = clients_on_line;
    running = 4'b0111;
    allow_gaps(clients);
    stop_rx_clock(slice, what);

    // reading stops on the others' overflow, and the stopped slice shows the state it stopped in
    wait_ns(600.0);
    rx_stop_expect(ADDR_STATUS, rx_stop_status_mask(running), 32'h0008_0000, $sformatf("%s, in service", what));
    rx_stop_expect(ADDR_ALARM, rx_stop_alarm_mask(running), 32'h0000_3000, $sformatf("%s, in service", what));
    rx_stop_write(ADDR_ALARM, 32'hFFFF_FFFF, what);

    set_clients(staying);
    set_control(2, 1'b1);
    wait_ns(200.0);
    /* verilator unroll_disable */
    for (int c = 0; c < CLIENT_IDS; c++) begin
      if (clients[c] && !staying[c]) begin
        u_monitor.expect_none(c);
      end
    end
    rx_stop_expect(ADDR_STATUS, 32'h000F_0000, (32'h1 << (16 + slice)) | 32'h0008_0000, $sformatf("%s, left", what));
    set_clients(clients);
    set_control(1, 1'b1);
    wait_ns(200.0);

    // the hold never reached the stopped receive side: the slice is neither held nor restarted from OOF
    rx_stop_expect(ADDR_STATUS, rx_stop_status_mask(running), 32'h0008_0000, $sformatf("%s, returned while stopped", what));
    if ($realtime < rx_stop_ns[slice] + 1.4 * RX_STOP_FRAME_NS) begin
      wait_ns(rx_stop_ns[slice] + 1.4 * RX_STOP_FRAME_NS - $realtime);
    end
    start_rx_clock(slice, what);
    restarted = $realtime;
    align = jump_to_mfas0(0, RX_STOP_JUMP_FRAMES);

    // it keeps its old frame position until five FAS are missed, and then frames again
    rx_stop_wait_status(slice, 1'b1, 7.0 * RX_STOP_FRAME_NS, lost);
    rx_stop_wait_status(slice, 1'b0, 3.0 * RX_STOP_FRAME_NS, framed);
    rx_stop_check_reframe(slice, restarted, lost, framed, what);
    rx_stop_expect(ADDR_STATUS, 32'h0000_0FF0 & rx_stop_status_mask(running), 32'h0, $sformatf("%s, LOF and LOM", what));
    void'(expect_alignment(align, clients));
    wait_frame(align + 1);
    wait_aligned(what, 4);
    check_skew_register(running, 1.0, what);
  endtask

  function automatic void rx_stop_check_reframe(int slice, real restarted, real lost, real framed, string what);
    if (lost < 0.0) begin
      fail($sformatf("%s: slice %0d not out of frame within 7 frames of the restart (Framing)", what, slice));
    end else if (lost - restarted < 3.9 * RX_STOP_FRAME_NS || lost - restarted > 5.2 * RX_STOP_FRAME_NS) begin
      fail($sformatf("%s: slice %0d out of frame %0.1f ns after the restart, expected 4 to 5 frames (Framing)", what,
                     slice, lost - restarted));
    end else if (framed < 0.0) begin
      fail($sformatf("%s: slice %0d not in frame within 3 frames of OOF (Framing)", what, slice));
    end else begin
      note($sformatf("%s: slice %0d out of frame %0.1f ns after the restart and in frame %0.1f ns later", what, slice,
                     lost - restarted, framed - lost));
    end
  endfunction

  // a slice in service loses its clock for a few frames
  task automatic rx_stop_in_service(int slice, string what);
    logic [CLIENT_IDS-1:0] clients;
    logic [3:0] running;
    real restarted;
    real lost;
    real framed;
    int align;
    clients = clients_on_line;
    running = 4'b0111;
    allow_gaps(clients);
    rx_stop_write(ADDR_ALARM, 32'hFFFF_FFFF, what);
    stop_rx_clock(slice, what);
    wait_ns(600.0);
    rx_stop_expect(ADDR_STATUS, rx_stop_status_mask(running), 32'h0008_0000, what);
    rx_stop_expect(ADDR_ALARM, rx_stop_alarm_mask(running), 32'h0000_3000, what);
    rx_stop_write(ADDR_ALARM, 32'hFFFF_FFFF, what);
    if ($realtime < rx_stop_ns[slice] + 2.5 * RX_STOP_FRAME_NS) begin
      wait_ns(rx_stop_ns[slice] + 2.5 * RX_STOP_FRAME_NS - $realtime);
    end
    rx_stop_expect(ADDR_STATUS, rx_stop_status_mask(running), 32'h0008_0000, $sformatf("%s, before the restart", what));
    rx_stop_expect(ADDR_ALARM, rx_stop_alarm_mask(running), 32'h0, $sformatf("%s, before the restart", what));
    start_rx_clock(slice, what);
    restarted = $realtime;
    align = jump_to_mfas0(0, RX_STOP_JUMP_FRAMES);
    rx_stop_wait_status(slice, 1'b1, 7.0 * RX_STOP_FRAME_NS, lost);
    rx_stop_wait_status(slice, 1'b0, 3.0 * RX_STOP_FRAME_NS, framed);
    rx_stop_check_reframe(slice, restarted, lost, framed, what);
    rx_stop_expect(ADDR_ALARM, rx_stop_alarm_mask(running), (32'h1 << slice), $sformatf("%s, after the restart", what));
    rx_stop_write(ADDR_ALARM, 32'hFFFF_FFFF, what);

    // clients flow again after the next common multiframe start
    finish_alignment(align, clients, what, 0);
    rx_stop_expect(ADDR_STATUS, rx_stop_status_mask(running), 32'h0008_1000, $sformatf("%s, realigned", what));
    rx_stop_expect(ADDR_ALARM, rx_stop_alarm_mask(running), 32'h0, $sformatf("%s, realigned", what));
  endtask

  task automatic crossings_rx_stop();
    real started;
    started = $realtime;
    rx_stop_slowest_ack = 0;
    rx_stop_accesses = 0;
    rx_stop_from_reset(2, 4'b1100, 16'h0007, 1'b0, "OTUC2, rx_clk2 and rx_clk3 stopped");
    rx_stop_from_reset(1, 4'b1000, 16'h001F, 1'b1, "OTUC3, rx_clk3 stopped");
    rx_stop_after_leaving(2, 16'h0007, "rx_clk2 stopped out of service");
    rx_stop_before_leaving(2, 16'h0007, "rx_clk2 stopped in service, restarted after its return");
    rx_stop_in_service(1, "rx_clk1 stopped in service");
    allow_gaps(clients_on_line);
    /* verilator unroll_disable */
    for (int s = 0; s < SLICES; s++) begin
      rx_clock_stopped[s] = 0;
    end
    note($sformatf("rx_stop: %0.1f us, %0d timed accesses, slowest acknowledge after %0d reg_clk cycles",
                   ($realtime - started) / 1000.0, rx_stop_accesses, rx_stop_slowest_ack));
  endtask
