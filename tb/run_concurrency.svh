  // slice FIFO: a word finds the FIFO full only if rx_clk<k> is as fast as core_clk, so every receive clock
  // period is held to be longer than the core_clk period, in every run. One word per rx_clk edge at most is
  // the rx_valid rule, and it holds while rx_valid<k> is 0 or 1 at each edge.
  real fifo_core_edge_ns = -1.0;
  real fifo_core_period_ns = 0.0;
  real fifo_rx_edge_ns [4] = '{-1.0, -1.0, -1.0, -1.0};

  always @(posedge core_clk) begin
    if (fifo_core_edge_ns >= 0.0) begin
      fifo_core_period_ns = $realtime - fifo_core_edge_ns;
    end
    fifo_core_edge_ns = $realtime;
  end

  for (genvar k = 0; k < 4; k++) begin : g_fifo_rate
    always @(posedge rx_clk[k]) begin
      if (fifo_rx_edge_ns[k] >= 0.0 && fifo_core_period_ns > 0.0) begin
        assert ($realtime - fifo_rx_edge_ns[k] > fifo_core_period_ns)
        else $error("rx_clk%0d period of %0.3f ns is not longer than the core_clk period of %0.3f ns, so slice FIFO %0d can fill (Slice FIFO full)",
                    k, $realtime - fifo_rx_edge_ns[k], fifo_core_period_ns, k);
      end
      if (rx_rst_n[k] === 1'b1) begin
        assert (!$isunknown(rx_valid[k]))
        else $error("rx_valid%0d is unknown at an rx_clk%0d edge", k, k);
      end
      fifo_rx_edge_ns[k] = $realtime;
    end
  end

  // port timing of the sweeps, in ps
  longint sweep_request_ps = 0;
  longint sweep_negedge_ps = 0;
  longint sweep_core_edge_ps = -1;
  longint sweep_rx_edge_ps [4] = '{-1, -1, -1, -1};
  int     sweep_watch_slice = -1;
  int     sweep_watch_position = -1;
  longint sweep_watch_ps = -1;

  localparam longint RX_PERIOD_PS = 1176;
  localparam longint REG_PERIOD_PS = 8000;

  // the time is taken into a real first, since the simulator gives $realtime in whole ns inside an integer cast
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic int stream_position(int slice);
    case (slice)
      0: return u_source0.frame * WORDS_PER_FRAME + u_source0.word;
      1: return u_source1.frame * WORDS_PER_FRAME + u_source1.word;
      2: return u_source2.frame * WORDS_PER_FRAME + u_source2.word;
      default: return u_source3.frame * WORDS_PER_FRAME + u_source3.word;
    endcase
  endfunction

  // the sweeps' watchers run in the crossings run alone
  initial begin
    wait (clocks_running);
    if (test == "crossings") begin
      forever begin
        @(posedge reg_req);
        sweep_request_ps = now_ps();
      end
    end
  end

  initial begin
    wait (clocks_running);
    if (test == "crossings") begin
      forever begin
        @(negedge reg_clk);
        sweep_negedge_ps = now_ps();
      end
    end
  end

  initial begin
    wait (clocks_running);
    if (test == "crossings") begin
      forever begin
        @(posedge core_clk);
        if (sweep_core_edge_ps < 0) begin
          sweep_core_edge_ps = now_ps();
        end
      end
    end
  end

  // the rx_clk edge that takes the input word in which the watched frame word was generated
  for (genvar k = 0; k < 4; k++) begin : g_sweep_watch
    initial begin
      wait (clocks_running);
      if (test == "crossings") begin
        forever begin
          @(posedge rx_clk[k]);
          sweep_rx_edge_ps[k] = now_ps();
          if (sweep_watch_slice == k && sweep_watch_ps < 0 && stream_position(k) > sweep_watch_position) begin
            sweep_watch_ps = now_ps();
          end
        end
      end
    end
  end

  function automatic longint core_period_ps();
    return longint'(fifo_core_period_ns * 1000.0);
  endfunction

  function automatic longint floor_div(longint value, longint divisor);
    if (value >= 0) begin
      return value / divisor;
    end
    return -((divisor - 1 - value) / divisor);
  endfunction

  // core_clk edges before a time, from a fixed edge
  function automatic longint core_edges_before(longint time_ps);
    longint period;
    period = core_period_ps();
    return (time_ps - sweep_core_edge_ps + period - 1) / period;
  endfunction

  // the port takes the request at the second reg_clk rising edge after reg_req rises on a falling edge, and the
  // core side counts from the first core_clk edge at or after it; the lag runs from the word's rx_clk edge to
  // that core_clk edge
  function automatic longint access_lag(longint request_ps, longint word_ps);
    return sweep_core_edge_ps + core_edges_before(request_ps + 3 * REG_PERIOD_PS / 2) * core_period_ps() - word_ps;
  endfunction

  task automatic wait_rx_edge(int slice);
    case (slice)
      0: @(posedge rx_clk[0]);
      1: @(posedge rx_clk[1]);
      2: @(posedge rx_clk[2]);
      default: @(posedge rx_clk[3]);
    endcase
  endtask

  function automatic void hold_slices(int cycles);
    /* verilator unroll_disable */
    for (int s = 0; s < SLICES; s++) begin
      source_gap_cycles[s] = cycles;
    end
  endfunction

  localparam longint NO_LAG = 64'sd1000000000;

  // hold and request for the access lag nearest the aim. The request is put half a core_clk cycle ahead of the
  // access edge, so that no reg_clk edge meets a core_clk edge.
  function automatic void choose_aimed_request(int ahead, longint aim_lag_ps, output longint first_ps,
                                               output longint edge_ps, output int hold);
    longint period;
    longint word_at_ps;
    longint access_ps;
    longint request_at_ps;
    longint miss_ps;
    longint best_ps;
    period = core_period_ps();
    first_ps = sweep_negedge_ps;
    while (first_ps < now_ps() + 1000) begin
      first_ps += REG_PERIOD_PS;
    end
    best_ps = -1;
    hold = 0;
    edge_ps = first_ps + 2 * REG_PERIOD_PS;
    /* verilator unroll_disable */
    for (int h = 0; h < 8; h++) begin
      word_at_ps = now_ps() + longint'(ahead + h) * RX_PERIOD_PS;
      access_ps = sweep_core_edge_ps +
                  floor_div(word_at_ps + aim_lag_ps - sweep_core_edge_ps + period / 2, period) * period;
      request_at_ps = access_ps - 3 * REG_PERIOD_PS / 2 - period / 2;
      miss_ps = access_ps - word_at_ps - aim_lag_ps;
      if (miss_ps < 0) begin
        miss_ps = -miss_ps;
      end
      if (request_at_ps >= first_ps + 2 * REG_PERIOD_PS && (best_ps < 0 || miss_ps < best_ps)) begin
        best_ps = miss_ps;
        hold = h;
        edge_ps = request_at_ps;
      end
    end
    if (best_ps < 0) begin
      fail($sformatf("aimed transfer: the word %0d rx_clk cycles ahead leaves no time for a lag of %0d ps", ahead,
                     aim_lag_ps));
    end
  endfunction

  // a transfer whose request rises about offset_ns after the rx_clk edge that takes frame word position of the
  // slice; a reg_clk falling edge gives the coarse step, and every slice is held back up to seven rx_clk cycles
  // for the rest, so that the skew between them stays. It is called well ahead of the word. Aimed at a lag, it
  // stretches one high phase of reg_clk, so that a falling edge comes at any picosecond.
  task automatic placed_transfer(int slice, int position, real offset_ns, bit write, logic [11:0] address,
                                 logic [31:0] data, output logic [31:0] read_data, output longint request_ps,
                                 output longint word_ps, input longint aim_lag_ps = NO_LAG);
    longint edge_ps;
    longint base_ps;
    longint first_ps;
    longint stretch_ps;
    longint word_predicted_ps;
    int hold;
    int ahead;
    bit lost;
    wait_rx_edge(slice);
    ahead = position + 1 - stream_position(slice);
    if (aim_lag_ps == NO_LAG) begin
      base_ps = now_ps() + longint'(ahead) * RX_PERIOD_PS + longint'(offset_ns * 1000.0);
      edge_ps = sweep_negedge_ps;
      while (edge_ps < base_ps || edge_ps < now_ps() + 2 * REG_PERIOD_PS) begin
        edge_ps += REG_PERIOD_PS;
      end
      hold = int'(real'(edge_ps - base_ps) / real'(RX_PERIOD_PS));
      if (hold > 7) begin
        hold = 7;
      end
    end else begin
      choose_aimed_request(ahead, aim_lag_ps, first_ps, edge_ps, hold);
    end
    word_predicted_ps = now_ps() + longint'(ahead + hold) * RX_PERIOD_PS;
    hold_slices(hold);
    sweep_watch_ps = -1;
    sweep_watch_position = position;
    sweep_watch_slice = slice;

    // stretch
    if (aim_lag_ps != NO_LAG) begin
      stretch_ps = (edge_ps - first_ps) % REG_PERIOD_PS;
      #(real'(first_ps + 1000 - now_ps()) / 1000.0);
      reg_half_ns = 4.0 + real'(stretch_ps) / 1000.0;
      #4.0;
      reg_half_ns = 4.0;
    end

    #(real'(edge_ps - REG_PERIOD_PS - now_ps()) / 1000.0 + 0.1);
    u_host.transfer(write, address, data, read_data, lost);
    if (lost) begin
      fail($sformatf("placed transfer to 0x%03h lost", address));
    end
    request_ps = sweep_request_ps;
    if (request_ps != edge_ps) begin
      fail($sformatf("placed transfer rose at %0d ps, not at the falling edge at %0d ps", request_ps, edge_ps));
    end
    while (sweep_watch_ps < 0) begin
      wait_rx_edge(slice);
    end
    word_ps = sweep_watch_ps;
    sweep_watch_slice = -1;
    if (word_ps != word_predicted_ps) begin
      fail($sformatf("slice %0d took word %0d at %0d ps, the placement expected %0d ps", slice, position, word_ps,
                     word_predicted_ps));
    end
  endtask

  // ALARM written with 1 in the raise cycle. JC_CRC is raised once in each frame whose JC check rejects a client,
  // ten core_clk cycles after the deskew reads row 2's overhead word, and slice 3 lags so that its words pace
  // every read. A write returns ALARM as it was in its own access cycle, so bit 14 of the returned value is 1 when
  // the raise came before the access, and a read after the write shows whether the bit survived.
  localparam int ALARM_TRIALS = 13;
  localparam int JC_WORD = 2 * WORDS_PER_ROW;
  localparam longint SEARCH_LOW_PS = -18000;
  localparam longint SEARCH_HIGH_PS = 58000;

  int     trial_count = 0;
  longint trial_request_ps [ALARM_TRIALS];
  longint trial_word_ps [ALARM_TRIALS];
  longint trial_lag_ps [ALARM_TRIALS];
  bit     trial_returned [ALARM_TRIALS];
  bit     trial_left [ALARM_TRIALS];

  // a write finds JC_CRC set when its lag reaches the raise lag, which lies above the longest lag that found the
  // bit clear and at most at the shortest that found it set. The raise lag stands for the FIFO write delay and the
  // core_clk edge that takes the word, which the bench does not see.
  longint raise_low_ps = -NO_LAG;
  longint raise_high_ps = NO_LAG;

  function automatic void fit_raise();
    raise_low_ps = -NO_LAG;
    raise_high_ps = NO_LAG;
    /* verilator unroll_disable */
    for (int i = 0; i < trial_count; i++) begin
      if (trial_returned[i] && trial_lag_ps[i] < raise_high_ps) begin
        raise_high_ps = trial_lag_ps[i];
      end
      if (!trial_returned[i] && trial_lag_ps[i] > raise_low_ps) begin
        raise_low_ps = trial_lag_ps[i];
      end
    end
  endfunction

  function automatic bit raise_bracketed();
    return raise_low_ps > -NO_LAG && raise_high_ps < NO_LAG && raise_low_ps < raise_high_ps;
  endfunction

  // cycles of an access from the raise cycle (0), the same for every raise lag within the bounds, or -99
  function automatic int raise_cycle(longint lag_ps);
    longint period;
    longint first;
    longint last;
    if (!raise_bracketed()) begin
      return -99;
    end
    period = core_period_ps();
    first = floor_div(lag_ps - raise_low_ps - 1, period) + 1;
    last = floor_div(lag_ps - raise_high_ps, period) + 1;
    return first == last ? int'(first) : -99;
  endfunction

  function automatic bit raise_frame(int frame);
    int multiframe;
    int plan;
    multiframe = frame_multiframe(frame);
    plan = plan_of_multiframe[multiframe];
    /* verilator unroll_disable */
    for (int c = 0; c < CLIENT_IDS; c++) begin
      if (plan_first[plan][c] >= 0 && plan_first[plan][c] % 20 == frame_omfi(frame) && !jc_accepted(c, multiframe) &&
          slotmap_written[plan_first[plan][c]][4]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic alarm_raise_sweep(int first_frame, int last_frame);
    logic [31:0] value;
    logic [31:0] left;
    longint request_ps;
    longint word_ps;
    longint period;
    longint lower_ps;
    longint upper_ps;
    longint target_ps;
    longint step_ps;
    real offset;
    int cycle;
    int early;
    int same_cycle;
    int late;
    int spread;
    period = core_period_ps();
    spread = 0;
    trial_count = 0;
    fit_raise();
    write_register(ADDR_ALARM, 32'h4000);
    /* verilator unroll_disable */
    for (int frame = first_frame; frame <= last_frame && trial_count < ALARM_TRIALS; frame++) begin
      if (!raise_frame(frame)) begin
        continue;
      end
      while (stream_position(3) < frame * WORDS_PER_FRAME + 2) begin
        wait_rx_edge(3);
      end
      if (stream_position(3) > frame * WORDS_PER_FRAME + 200) begin
        note($sformatf("ALARM sweep: frame %0d already under way, skipped", frame));
        continue;
      end

      // halve the lags between the writes that found the bit clear and set, then place the last four half a
      // cycle and one and a half cycles to each side
      lower_ps = raise_low_ps > SEARCH_LOW_PS ? raise_low_ps : SEARCH_LOW_PS;
      upper_ps = raise_high_ps < SEARCH_HIGH_PS ? raise_high_ps : SEARCH_HIGH_PS;
      if (upper_ps - lower_ps > period / 4 && ALARM_TRIALS - trial_count > 4) begin
        target_ps = (lower_ps + upper_ps) / 2;
      end else begin
        step_ps = longint'(spread / 2) * period + period / 2;
        target_ps = (lower_ps + upper_ps) / 2 + (spread % 2 == 0 ? -step_ps : step_ps);
        spread++;
      end
      placed_transfer(3, frame * WORDS_PER_FRAME + JC_WORD, 0.0, 1'b1, ADDR_ALARM, 32'h4000, value, request_ps,
                      word_ps, target_ps);
      wait_ns(200.0);
      read_register(ADDR_ALARM, left);
      write_register(ADDR_ALARM, 32'h4000);
      trial_request_ps[trial_count] = request_ps;
      trial_word_ps[trial_count] = word_ps;
      trial_lag_ps[trial_count] = access_lag(request_ps, word_ps);
      trial_returned[trial_count] = value[BIT_JC_CRC];
      trial_left[trial_count] = left[BIT_JC_CRC];
      trial_count++;
      fit_raise();
    end

    // every trial against the raise cycle
    if (!raise_bracketed()) begin
      fail($sformatf("ALARM sweep: the %0d trials do not bound one raise lag (clear up to %0d ps, set from %0d ps)",
                     trial_count, raise_low_ps, raise_high_ps));
    end
    early = 0;
    same_cycle = 0;
    late = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < trial_count; i++) begin
      cycle = raise_cycle(trial_lag_ps[i]);
      offset = real'(trial_request_ps[i] - trial_word_ps[i]) / 1000.0;
      if (trial_returned[i] && trial_left[i]) begin
        fail($sformatf("ALARM sweep: JC_CRC still set after a W1C write that found it set (request %0.3f ns after the word)",
                       offset));
      end
      if (!trial_returned[i] && !trial_left[i]) begin
        fail($sformatf("ALARM sweep: JC_CRC lost, neither set at the write nor after it, access %0d cycles from the raise (request %0.3f ns after the word)",
                       cycle, offset));
      end
      if (cycle == -99) begin
        note($sformatf("ALARM trial %0d: %0.3f ns, lag %0d ps, returned %0d, left %0d, cycle not fixed by the bounds", i,
                       offset, trial_lag_ps[i], trial_returned[i], trial_left[i]));
      end else begin
        note($sformatf("ALARM trial %0d: %0.3f ns, lag %0d ps, access %0d cycles from the raise (%s), returned %0d, left %0d",
                       i, offset, trial_lag_ps[i], cycle, cycle < 0 ? "before" : cycle == 0 ? "same cycle" : "after",
                       trial_returned[i], trial_left[i]));
        if (cycle < 0) begin
          early++;
        end else if (cycle == 0) begin
          same_cycle++;
        end else begin
          late++;
        end
      end
    end
    note($sformatf("ALARM sweep: %0d trials, raise lag above %0d ps and at most %0d ps, %0d before the raise, %0d in its cycle, %0d after",
                   trial_count, raise_low_ps, raise_high_ps, early, same_cycle, late));
    if (early == 0 || same_cycle == 0 || late == 0) begin
      fail($sformatf("ALARM sweep: the W1C write did not reach each side of the raise and its cycle (%0d before, %0d same, %0d after)",
                     early, same_cycle, late));
    end
  endtask

  // overhead snapshot
  task automatic read_snapshot(int slice, output logic [511:0] snapshot, output bit sent_match, output int found);
    logic [31:0] value;
    logic [511:0] sent;
    bit known;
    /* verilator unroll_disable */
    for (int w = 0; w < 16; w++) begin
      read_register(ADDR_OH_DATA + 12'(w), value);
      snapshot[511 - 32 * w -: 32] = value;
    end
    case (slice)
      0: known = u_source0.find_overhead(int'(snapshot[511 - 48 -: 8]), int'(snapshot[7:0]), sent, found);
      1: known = u_source1.find_overhead(int'(snapshot[511 - 48 -: 8]), int'(snapshot[7:0]), sent, found);
      2: known = u_source2.find_overhead(int'(snapshot[511 - 48 -: 8]), int'(snapshot[7:0]), sent, found);
      default: known = u_source3.find_overhead(int'(snapshot[511 - 48 -: 8]), int'(snapshot[7:0]), sent, found);
    endcase
    sent_match = known && snapshot === sent;
  endtask

  task automatic wait_not_busy(int slice, real limit_ns, string what, output bit cleared);
    logic [31:0] value;
    real deadline_ns;
    deadline_ns = $realtime + limit_ns;
    do begin
      read_register(ADDR_OH_CTRL, value);
    end while (value[31] && $realtime < deadline_ns);
    cleared = !value[31];
    if (!cleared) begin
      fail($sformatf("%s: OH_CTRL still BUSY %0.0f ns after the last write", what, limit_ns));
    end else if (value[1:0] != 2'(slice)) begin
      fail($sformatf("%s: OH_CTRL reads 0x%08h, SLICE %0d expected", what, value, slice));
    end
  endtask


  task automatic write_returning(logic [11:0] address, logic [31:0] data, output logic [31:0] previous);
    bit lost;
    u_host.transfer(1'b1, address, data, previous, lost);
    if (lost) begin
      fail($sformatf("write of 0x%03h lost", address));
    end
  endtask

  // OH_CTRL written again for the same slice while BUSY: the request toggles back, and either the older snapshot
  // stays or a further one follows. Placed, the second write comes near the frame start at which slice 0 serves
  // the first.
  int snapshots_kept = 0;
  int snapshots_followed = 0;

  task automatic snapshot_written_twice(ref logic [511:0] older, input bit placed, input real offset_ns,
                                        input string what);
    logic [31:0] value;
    logic [511:0] snapshot;
    longint request_ps;
    longint word_ps;
    bit cleared;
    bit sent_match;
    int found;
    int frame;
    frame = u_source0.frame;
    if (placed) begin
      while (stream_position(0) < frame * WORDS_PER_FRAME + 2) begin
        wait_rx_edge(0);
      end
      write_register(ADDR_OH_CTRL, 32'd0);
      placed_transfer(0, (frame + 1) * WORDS_PER_FRAME, offset_ns, 1'b1, ADDR_OH_CTRL, 32'd0, value, request_ps,
                      word_ps);
    end else begin
      write_register(ADDR_OH_CTRL, 32'd0);
      write_returning(ADDR_OH_CTRL, 32'd0, value);
    end
    wait_not_busy(0, 3000.0, what, cleared);
    read_snapshot(0, snapshot, sent_match, found);
    if (snapshot === older) begin
      snapshots_kept++;
      note($sformatf("%s: second write found BUSY %0d, no new snapshot, the older one stays", what, value[31]));
    end else if (sent_match && found >= frame) begin
      snapshots_followed++;
      note($sformatf("%s: second write found BUSY %0d, a further snapshot of frame %0d followed", what, value[31],
                     found));
    end else begin
      fail($sformatf("%s: OH_DATA is neither the older snapshot nor a frame that slice 0 sent since (frame %0d): %0h",
                     what, found, snapshot));
    end
    if (!value[31]) begin
      note($sformatf("%s: BUSY was already 0 at the second write", what));
    end
    older = snapshot;
  endtask

  // OH_CTRL written for another slice while BUSY: BUSY and OH_DATA follow the new slice, and the first request
  // completes on its own, so that a later write for it starts a new snapshot instead of toggling back
  task automatic snapshot_other_slice();
    logic [31:0] value;
    logic [511:0] snapshot;
    bit cleared;
    bit sent_match;
    int found;
    int frame;
    frame = u_source2.frame + 1;
    while (stream_position(2) < frame * WORDS_PER_FRAME + 2) begin
      wait_rx_edge(2);
    end
    write_register(ADDR_OH_CTRL, 32'd2);
    write_returning(ADDR_OH_CTRL, 32'd3, value);
    if (!value[31] || value[1:0] != 2'd2) begin
      fail($sformatf("OH_CTRL read 0x%08h at the write for slice 3, BUSY for slice 2 expected", value));
    end
    frame = u_source2.frame;
    wait_not_busy(3, 3000.0, "slice 3 after slice 2", cleared);
    read_snapshot(3, snapshot, sent_match, found);
    if (!sent_match) begin
      fail($sformatf("OH_DATA after a write for slice 3 over a busy slice 2 is not a frame of slice 3: %0h", snapshot));
    end

    // slice 2 has served its request by two frame starts later; write it just after a frame start
    wait_frame(frame + 2);
    frame = u_source2.frame + 1;
    while (stream_position(2) < frame * WORDS_PER_FRAME + 2) begin
      wait_rx_edge(2);
    end
    write_returning(ADDR_OH_CTRL, 32'd2, value);
    read_register(ADDR_OH_CTRL, value);
    if (!value[31]) begin
      fail($sformatf("OH_CTRL reads 0x%08h after a new write for slice 2: its first request had not completed on its own",
                     value));
    end
    wait_not_busy(2, 3000.0, "slice 2 again", cleared);
    read_snapshot(2, snapshot, sent_match, found);
    if (!sent_match || found < frame) begin
      fail($sformatf("OH_DATA of slice 2 is not a frame sent after the last write (frame %0d, from %0d): %0h", found,
                     frame, snapshot));
    end
  endtask

  // ALARM_FRAMES written while a slice counts: the status bit then changes once, by the new count at the latest
  task automatic expect_alarm_change(int bit_index, bit wanted, int deadline_frame, string what);
    logic [31:0] value;
    do begin
      read_register(ADDR_STATUS, value);
    end while (value[bit_index] != wanted && oldest_frame() <= deadline_frame);
    if (value[bit_index] != wanted) begin
      fail($sformatf("%s: STATUS bit %0d still %0d at frame %0d, after the new ALARM_FRAMES count (STATUS 0x%08h)", what,
                     bit_index, !wanted, deadline_frame, value));
    end else begin
      note($sformatf("%s: STATUS bit %0d became %0d in frame %0d, deadline %0d", what, bit_index, wanted,
                     newest_frame(), deadline_frame));
    end
  endtask

  task automatic expect_status_bit(int bit_index, bit wanted, string what);
    logic [31:0] value;
    read_register(ADDR_STATUS, value);
    if (value[bit_index] != wanted) begin
      fail($sformatf("%s: STATUS 0x%08h, bit %0d expected %0d", what, value, bit_index, wanted));
    end
  endtask

  // two CONTROL writes with reg_clk raised to 2 GHz, the only way the second one reaches the port within the
  // 16 or 32 cycle sequence of the first: at 125 MHz the accesses lie at least 7 reg_clk cycles apart
  task automatic control_burst(logic [2:0] first, logic [2:0] second, int within_cycles, string what);
    longint first_ps;
    real cycles;
    reg_half_ns = 0.25;
    wait_ns(10.0);
    write_register(ADDR_CONTROL, {29'h0, first});
    first_ps = sweep_request_ps;
    write_register(ADDR_CONTROL, {29'h0, second});
    cycles = real'(sweep_request_ps - first_ps) / 1000.0 / fifo_core_period_ns;
    reg_half_ns = 4.0;
    wait_ns(20.0);
    note($sformatf("%s: CONTROL 0x%0h then 0x%0h, requests %0.1f core_clk cycles apart", what, first, second, cycles));
    if (cycles > real'(within_cycles) - 1.5) begin
      fail($sformatf("%s: the second write came %0.1f cycles after the first, not within the %0d-cycle sequence", what,
                     cycles, within_cycles));
    end
    service = int'(second[2:1]);
  endtask

  // datapath in service or not, from the BIP-8 errors that it counts
  task automatic expect_bip_counted(bit counted, string what);
    logic [31:0] value;
    int from;
    read_register(ADDR_BIP_COUNT, value);
    from = newest_frame() + 2;
    source_bip_mask[0] = 8'h01;
    source_bip_from[0] = from;
    source_bip_to[0] = from + 1;
    wait_frame(from + 4);
    read_register(ADDR_BIP_COUNT, value);
    if (value != (counted ? 32'd2 : 32'd0)) begin
      fail($sformatf("%s: BIP_COUNT0 is %0d after two errored frames, %0d expected with the datapath %s", what, value,
                     counted ? 2 : 0, counted ? "in service" : "out of service"));
    end
  endtask

  // concurrency plan: client c (0 to 12) has its first slot at k = c of slice 0 and the slots after it on the
  // diagonal, and clients 0 to 11 share the slots of k 13 to 19, so that the JC checks of frames with OMFI 0 to
  // 12 each take one client
  localparam int SLOTMAP_MOVED = 35;
  localparam int SLOTMAP_CLEARED = 57;

  function automatic void concurrency_plan();
    int c;
    clear_plan(0);
    /* verilator unroll_disable */
    for (int s = 0; s < SLICES; s++) begin
      /* verilator unroll_disable */
      for (int k = 0; k < 20; k++) begin
        c = k <= 12 ? k - s : (k + 5 * s) % 12;
        if (c >= 0) begin
          plan_slot[0][20 * s + k] = c;
        end
      end
    end
    /* verilator unroll_disable */
    for (int e = 0; e < SLOTS; e++) begin
      plan_slot[1][e] = plan_slot[0][e];
    end
    plan_slot[1][SLOTMAP_MOVED] = 2;
    plan_slot[1][SLOTMAP_CLEARED] = -1;
    use_plan_from(0, 0);
    use_plan_from(5, 1);
    near_full_rates(0);
    /* verilator unroll_disable */
    for (int client = 0; client <= 12; client++) begin
      jc_bad[client][3] = 1;
    end
    set_cm_from(8, 4, 90);
    set_cm_from(2, 4, 90);
    set_cm_from(3, 4, 90);
    commit_plan();
    clients_on_line = 16'h0FFF;
  endfunction

  function automatic void restart_sources();
    reset_sources();
    u_source0.rewind();
    u_source1.rewind();
    u_source2.rewind();
    u_source3.rewind();
  endfunction

  function automatic void restart_monitor();
    /* verilator unroll_disable */
    for (int c = 0; c < CLIENT_IDS; c++) begin
      u_monitor.expect_none(c);
      u_monitor.corrupt_until_ns[c] = -1.0;
      u_monitor.must_restart[c] = 0;
      u_monitor.stop_multiframe[c] = -1;
    end
    u_monitor.set_quiet(0, "");
  endfunction

  task automatic crossings_concurrency();
    real skew [4];
    logic [511:0] older;
    logic [31:0] value;
    bit sent_match;
    int found;
    int stuck_frame;
    int unlock_frame;
    int count;
    int latest;
    int mark_frame;
    int cycle;
    longint aim_ps;
    longint lag_ps;
    real deadline_ns;
    longint request_ps;
    longint word_ps;
    int garbage_before [CLIENT_IDS];
    int oof_frame;

    // bring-up with slice 3 lagging the others by about 17 words
    /* verilator unroll_disable */
    for (int s = 0; s < SLICES; s++) begin
      rx_clock_stopped[s] = 0;
    end
    restart_sources();
    restart_monitor();
    snapshots_kept = 0;
    snapshots_followed = 0;
    trial_count = 0;
    fit_raise();
    omfi_marks_from = 0;
    reg_half_ns = 4.0;
    concurrency_plan();
    skew = '{0.0, 2.0, 4.0, 20.0};
    assert_all_resets(100.0, 100.0, 100.0);
    start_checking();
    program_slotmap(0, 16'h1FFF);
    set_clients(16'h0FFF);
    set_control(0, 1'b1);
    start_line_traffic(skew, 1'b0);
    latest = expect_alignment(6, 16'h0FFF);
    wait_frame(7);
    wait_aligned("concurrency bring-up", 4);
    write_register(ADDR_ALARM, 32'hFFFF_FFFF);

    // the multiframe of slice 1 unlocks while the snapshots are taken
    stuck_frame = newest_frame() + 1;
    source_mfas_stuck[1] = 1;

    // OH_CTRL while BUSY: the same slice at once, near the serving frame start, and another slice
    write_register(ADDR_OH_CTRL, 32'd0);
    wait_not_busy(0, 3000.0, "first snapshot of slice 0", sent_match);
    read_snapshot(0, older, sent_match, found);
    if (!sent_match) begin
      fail($sformatf("first snapshot of slice 0 sent_match no sent frame: %0h", older));
    end
    snapshot_written_twice(older, 1'b0, 0.0, "OH_CTRL slice 0 written twice at once");
    snapshot_other_slice();

    // ALARM_FRAMES lowered while slice 1 counts its unlocked multiframe
    unlock_frame = stuck_frame + 5;
    wait_frame(unlock_frame + 1);
    expect_status_bit(9, 1'b0, "LOM of slice 1 before ALARM_FRAMES is lowered");
    count = newest_frame() - unlock_frame;
    write_register(ADDR_ALARM_FRAMES, 32'(count + 3));
    expect_alarm_change(9, 1'b1, unlock_frame + count + 3 + 2, "ALARM_FRAMES lowered while slice 1 counts LOM");
    /* verilator unroll_disable */
    for (int s = 0; s < SLICES; s++) begin
      if (s != 1) begin
        expect_status_bit(8 + s, 1'b0, $sformatf("LOM of slice %0d with ALARM_FRAMES lowered", s));
      end
    end

    // and raised again while the multiframe counts its lock, from the third locked frame
    source_mfas_stuck[1] = 0;
    unlock_frame = newest_frame() + 2;
    wait_frame(unlock_frame + 1);
    write_register(ADDR_ALARM_FRAMES, 32'd4);

    // the same slice written again near the frame start at which slice 0 serves the first request
    snapshot_written_twice(older, 1'b1, -12.0, "OH_CTRL slice 0 second write 12 ns before the frame start");
    snapshot_written_twice(older, 1'b1, -7.0, "OH_CTRL slice 0 second write 7 ns before the frame start");
    note($sformatf("OH_CTRL written twice: %0d times the older snapshot stayed, %0d times a further one followed",
                   snapshots_kept, snapshots_followed));
    expect_alarm_change(9, 1'b0, unlock_frame + 4 + 2, "ALARM_FRAMES written while slice 1 counts the lock");
    write_register(ADDR_ALARM_FRAMES, ALARM_FRAMES_RESET);

    // clients start at multiframe 3, where every JC is rejected: the W1C write of JC_CRC across its raise
    alarm_raise_sweep(first_frame_of(3), first_frame_of(3) + 12);
    check_started(16'h0FFF, "concurrency clients");

    // ENABLE of client 12 written in the core_clk cycle of the OMFI 0 mark of multiframe 4: it starts at 5. The
    // mark comes eight cycles earlier after its word than the raise after row 2's overhead word, so every raise
    // lag within the bounds puts a lag from the upper bound less nine cycles to the lower bound less eight in the
    // mark's cycle.
    mark_frame = first_frame_of(4);
    while (stream_position(3) < (mark_frame - 1) * WORDS_PER_FRAME + 2) begin
      wait_rx_edge(3);
    end
    u_monitor.expect_start(12, 5, 5);
    starts_before[12] = u_monitor.starts[12];
    expected_start[12] = 5;
    aim_ps = raise_bracketed() ? (raise_low_ps + raise_high_ps) / 2 - 17 * core_period_ps() / 2 : SEARCH_LOW_PS;
    placed_transfer(3, mark_frame * WORDS_PER_FRAME, 0.0, 1'b1, ADDR_CLIENT_CTRL + 12'd12, 32'h1, value, request_ps,
                    word_ps, aim_ps);
    clients_enabled[12] = 1'b1;
    clients_on_line[12] = 1'b1;
    lag_ps = access_lag(request_ps, word_ps);
    cycle = raise_cycle(lag_ps + 8 * core_period_ps());
    note($sformatf("ENABLE of client 12 written with a lag of %0d ps (%0d to %0d ps in the mark's cycle), %0d cycles from the OMFI 0 mark of multiframe 4",
                   lag_ps, raise_high_ps - 9 * core_period_ps(), raise_low_ps - 8 * core_period_ps(), cycle));
    if (cycle == -99) begin
      fail($sformatf("ENABLE write: its cycle from the mark is not fixed, lag %0d ps against a raise lag above %0d ps and at most %0d ps",
                     lag_ps, raise_low_ps, raise_high_ps));
    end else if (cycle != 0) begin
      fail($sformatf("ENABLE write placed %0d cycles from the mark's cycle, not in it", cycle));
    end

    // SLOTMAP: a slot of client 8 moved to client 2, and a slot of client 3 cleared, inside multiframe 4
    wait_frame(mark_frame + 2);
    /* verilator unroll_disable */
    for (int c = 0; c < CLIENT_IDS; c++) begin
      garbage_before[c] = u_monitor.garbage_words[c];
    end
    deadline_ns = $realtime + real'(first_frame_of(5) * WORDS_PER_FRAME - stream_position(3)) * 2.0 * rx_half_ns + 150.0;
    u_monitor.allow_corrupt(8, deadline_ns);
    u_monitor.allow_corrupt(2, deadline_ns);
    u_monitor.allow_corrupt(3, deadline_ns);
    write_register(ADDR_SLOTMAP + 12'(SLOTMAP_MOVED), 32'h12);
    write_register(ADDR_SLOTMAP + 12'(SLOTMAP_CLEARED), 32'h00);
    slotmap_written[SLOTMAP_MOVED] = 5'h12;
    slotmap_written[SLOTMAP_CLEARED] = 5'h00;
    wait_frame(mark_frame + 6);
    if (u_monitor.garbage_words[2] == garbage_before[2]) begin
      fail("client 2 got no word of client 8's moved slot after the SLOTMAP write");
    end
    wait_frame(first_frame_of(5) + 2);
    check_started(16'h1000, "ENABLE written in the mark's cycle");
    foreach (garbage_before[c]) begin
      if (c == 2 || c == 3 || c == 8) begin
        if (u_monitor.start_multiframe[c] != 5 || u_monitor.last_multiframe[c] != 5) begin
          fail($sformatf("client %0d did not restart cleanly at multiframe 5 after the SLOTMAP write (restart %0d, now %0d)",
                         c, u_monitor.start_multiframe[c], u_monitor.last_multiframe[c]));
        end
        note($sformatf("SLOTMAP: client %0d had %0d words in the undefined window, %0d of them not its own", c,
                       u_monitor.corrupt_words[c], u_monitor.garbage_words[c]));
      end
    end

    // CONTROL written within the sequence of the write before, with slice 2 unframed for the LOF count
    allow_gaps(clients_on_line);
    control_burst(3'b000, 3'b001, 32, "DP_ENABLE set again within the drain");
    u_monitor.set_quiet(1, "after the datapath lost its alignment (Service and datapath)");
    expect_register(ADDR_CONTROL, 32'h7, 32'h1, "CONTROL after DP_ENABLE set within the drain");
    expect_register(ADDR_ALARM, 32'h2000, 32'h2000, "REALIGN after DP_ENABLE cleared and set");
    source_garbage[2] = 1;
    oof_frame = newest_frame() + 8;
    expect_bip_counted(1'b1, "DP_ENABLE set again within the drain");
    expect_alarm_change(2, 1'b1, oof_frame, "slice 2 out of frame");
    oof_frame = newest_frame();
    write_register(ADDR_CONTROL, 32'h0);
    wait_ns(200.0);
    control_burst(3'b001, 3'b000, 16, "DP_ENABLE cleared again within the wake-up");
    expect_bip_counted(1'b0, "DP_ENABLE cleared again within the wake-up");
    control_burst(3'b010, 3'b000, 16, "SERVICE back to OTUC4 while slice 3 leaves");
    wait_ns(300.0);
    expect_register(ADDR_STATUS, 32'h000F_0000, 32'h0000_0000, "RX_RESET after slice 3 left and re-entered");
    write_register(ADDR_CONTROL, 32'h2);
    wait_ns(300.0);
    control_burst(3'b000, 3'b010, 16, "SERVICE back to OTUC3 while slice 3 enters");
    wait_ns(300.0);
    expect_register(ADDR_STATUS, 32'h000F_0000, 32'h0008_0000, "RX_RESET after slice 3 entered and left");
    set_control(0, 1'b0);

    // ALARM_FRAMES lowered while slice 2 counts OOF towards LOF
    expect_status_bit(6, 1'b0, "LOF of slice 2 before ALARM_FRAMES is lowered");
    count = newest_frame() - oof_frame;
    write_register(ADDR_ALARM_FRAMES, 32'(count + 3));
    expect_alarm_change(6, 1'b1, oof_frame + count + 3 + 2, "ALARM_FRAMES lowered while slice 2 counts LOF");
    write_register(ADDR_ALARM_FRAMES, ALARM_FRAMES_RESET);
    source_garbage[2] = 0;
    restart_monitor();
  endtask
