`timescale 1ns/1ps

module lagos_dmx_tb;

  import tb_pkg::*;

  // clocks and resets
  logic       core_clk = 1'b0;
  logic       reg_clk = 1'b0;
  logic [3:0] rx_clk = 4'b0000;
  logic       core_rst_n = 1'b0;
  logic       reg_rst_n = 1'b0;
  logic [3:0] rx_rst_n = 4'b0000;
  bit         clocks_running = 0;
  real        core_high_ns = 0.470;
  real        core_low_ns = 0.471;
  real        rx_half_ns = 0.588;
  real        reg_half_ns = 4.0;
  real        core_phase_ns = 0.0;
  real        rx_phase_ns [4];
  real        reg_phase_ns = 0.0;

  initial begin
    wait (clocks_running);
    #(core_phase_ns);
    forever begin
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
      #(core_low_ns);
    end
  end

  initial begin
    wait (clocks_running);
    #(reg_phase_ns);
    forever begin
      reg_clk = 1'b1;
      #(reg_half_ns);
      reg_clk = 1'b0;
      #(reg_half_ns);
    end
  end

  // a receive clock that a run stops stays low from its next rising edge until the run starts it again
  bit         rx_clock_stopped [4];

  for (genvar k = 0; k < 4; k++) begin : g_rx_clock
    initial begin
      wait (clocks_running);
      #(rx_phase_ns[k]);
      forever begin
        if (rx_clock_stopped[k]) begin
          wait (!rx_clock_stopped[k]);
        end
        rx_clk[k] = 1'b1;
        #(rx_half_ns);
        rx_clk[k] = 1'b0;
        #(rx_half_ns);
      end
    end
  end

  // design
  logic [127:0] rx_data [4];
  logic [3:0]   rx_valid;
  logic [127:0] cl_data [4];
  logic [3:0]   cl_valid;
  logic [3:0]   cl_id [4];
  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [51:0]  scan_out;

  lagos_dmx dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rx_clk0    (rx_clk[0]),
    .rx_rst_n0  (rx_rst_n[0]),
    .rx_data0   (rx_data[0]),
    .rx_valid0  (rx_valid[0]),
    .rx_clk1    (rx_clk[1]),
    .rx_rst_n1  (rx_rst_n[1]),
    .rx_data1   (rx_data[1]),
    .rx_valid1  (rx_valid[1]),
    .rx_clk2    (rx_clk[2]),
    .rx_rst_n2  (rx_rst_n[2]),
    .rx_data2   (rx_data[2]),
    .rx_valid2  (rx_valid[2]),
    .rx_clk3    (rx_clk[3]),
    .rx_rst_n3  (rx_rst_n[3]),
    .rx_data3   (rx_data[3]),
    .rx_valid3  (rx_valid[3]),
    .cl_data0   (cl_data[0]),
    .cl_valid0  (cl_valid[0]),
    .cl_id0     (cl_id[0]),
    .cl_data1   (cl_data[1]),
    .cl_valid1  (cl_valid[1]),
    .cl_id1     (cl_id[1]),
    .cl_data2   (cl_data[2]),
    .cl_valid2  (cl_valid[2]),
    .cl_id2     (cl_id[2]),
    .cl_data3   (cl_data[3]),
    .cl_valid3  (cl_valid[3]),
    .cl_id3     (cl_id[3]),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (52'h0),
    .scan_out   (scan_out)
  );

  // bus models
  tb_slice_source #(.SLICE(0)) u_source0 (.rx_clk(rx_clk[0]), .rx_data(rx_data[0]), .rx_valid(rx_valid[0]));
  tb_slice_source #(.SLICE(1)) u_source1 (.rx_clk(rx_clk[1]), .rx_data(rx_data[1]), .rx_valid(rx_valid[1]));
  tb_slice_source #(.SLICE(2)) u_source2 (.rx_clk(rx_clk[2]), .rx_data(rx_data[2]), .rx_valid(rx_valid[2]));
  tb_slice_source #(.SLICE(3)) u_source3 (.rx_clk(rx_clk[3]), .rx_data(rx_data[3]), .rx_valid(rx_valid[3]));

  tb_reg_host u_host (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .core_rst_n (core_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  tb_lane_monitor u_monitor (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cl_data0   (cl_data[0]),
    .cl_valid0  (cl_valid[0]),
    .cl_id0     (cl_id[0]),
    .cl_data1   (cl_data[1]),
    .cl_valid1  (cl_valid[1]),
    .cl_id1     (cl_id[1]),
    .cl_data2   (cl_data[2]),
    .cl_valid2  (cl_valid[2]),
    .cl_id2     (cl_id[2]),
    .cl_data3   (cl_data[3]),
    .cl_valid3  (cl_valid[3]),
    .cl_id3     (cl_id[3])
  );

  // run settings
  string test = "workload";
  int    seed = 1;
  real   watchdog_ns = 600000.0;

  // shadow of what software has written
  logic [4:0] slotmap_written [SLOTS];
  logic [CLIENT_IDS-1:0] clients_enabled = '0;
  int         service = 0;
  logic [CLIENT_IDS-1:0] clients_on_line = '0;

  // registers
  task automatic write_register(logic [11:0] address, logic [31:0] data);
    u_host.write(address, data);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    u_host.read(address, data);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    u_host.expect_read(address, mask, value, what);
  endtask

  // the simulator inlines every task and function into the test process, where unrolled loops made
  // over 100 MB of C++ for the crossings run, so the test process's loops are kept rolled
  function automatic void forget_configuration();
    /* verilator unroll_disable */
    for (int e = 0; e < SLOTS; e++) begin
      slotmap_written[e] = 5'h00;
    end
    clients_enabled = '0;
    service = 0;
  endfunction

  task automatic program_slotmap(int plan, logic [CLIENT_IDS-1:0] clients);
    logic [4:0] value;
    /* verilator unroll_disable */
    for (int e = 0; e < SLOTS; e++) begin
      value = 5'h00;
      if (plan_slot[plan][e] >= 0 && clients[plan_slot[plan][e]]) begin
        value = {1'b1, 4'(plan_slot[plan][e])};
      end
      if (value != slotmap_written[e]) begin
        write_register(ADDR_SLOTMAP + 12'(e), {27'h0, value});
        slotmap_written[e] = value;
      end
    end
  endtask

  task automatic set_clients(logic [CLIENT_IDS-1:0] mask);
    /* verilator unroll_disable */
    for (int c = 0; c < CLIENT_IDS; c++) begin
      if (mask[c] != clients_enabled[c]) begin
        write_register(ADDR_CLIENT_CTRL + 12'(c), {31'h0, mask[c]});
      end
    end
    clients_enabled = mask;
  endtask

  task automatic set_control(int new_service, bit datapath);
    write_register(ADDR_CONTROL, {29'h0, 2'(new_service), datapath});
    service = new_service;
  endtask

  // resets
  bit log_resets = 1;

  task automatic assert_all_resets(real rx_ns, real core_ns, real reg_ns);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    rx_rst_n = 4'b0000;
    fork
      begin
        #(rx_ns);
        rx_rst_n = 4'b1111;
      end
      begin
        #(core_ns);
        core_rst_n = 1'b1;
      end
      begin
        #(reg_ns);
        reg_rst_n = 1'b1;
      end
    join
    forget_configuration();
  endtask

  task automatic pulse_rx_reset(int slice, real length_ns);
    note($sformatf("rx_rst_n%0d asserted for %0.1f ns", slice, length_ns));
    rx_rst_n[slice] = 1'b0;
    #(length_ns);
    rx_rst_n[slice] = 1'b1;
  endtask

  task automatic pulse_core_reset(real length_ns);
    if (log_resets) begin
      note($sformatf("core_rst_n asserted for %0.1f ns", length_ns));
    end
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
    forget_configuration();
  endtask

  task automatic pulse_reg_reset(real length_ns);
    if (log_resets) begin
      note($sformatf("reg_rst_n asserted for %0.1f ns", length_ns));
    end
    reg_rst_n = 1'b0;
    #(length_ns);
    reg_rst_n = 1'b1;
  endtask

  // sources
  function automatic int newest_frame();
    int f;
    f = -1;
    /* verilator unroll_disable */
    for (int s = 0; s < SLICES; s++) begin
      if (source_run[s] && source_frame[s] > f) begin
        f = source_frame[s];
      end
    end
    return f;
  endfunction

  function automatic int oldest_frame();
    int f;
    f = 1 << 30;
    /* verilator unroll_disable */
    for (int s = 0; s < SLICES; s++) begin
      if (source_run[s] && source_frame[s] < f) begin
        f = source_frame[s];
      end
    end
    return f;
  endfunction

  task automatic wait_frame(int frame);
    while (oldest_frame() < frame) begin
      @(negedge reg_clk);
    end
  endtask

  task automatic wait_ns(real length);
    #(length);
  endtask

  // byte offsets of the slices: over the ten runs every slice frames at each of these, and every
  // three neighbouring offsets hold one of them, so each byte of the FAS search window finds a frame
  function automatic int run_number();
    case (test)
      "workload": return 0;
      "skew": return seed == 2 ? 2 : 1;
      "realign": return 3;
      "service": return 4;
      "regs": return 5;
      "gmp": return 6;
      "omfi": return 7;
      "resets": return 8;
      default: return 9;
    endcase
  endfunction

  function automatic int byte_offset(int slice);
    int offsets [10];
    offsets = '{0, 2, 5, 8, 11, 14, 15, 3, 7, 12};
    return offsets[(run_number() + 3 * slice) % 10];
  endfunction

  // starts the line on every slice, each after its own skew
  task automatic start_line_traffic(real skew_ns [4], bit otuc_rate);
    start_line(250, 14);
    /* verilator unroll_disable */
    for (int s = 0; s < SLICES; s++) begin
      source_offset[s] = byte_offset(s);
      source_rate_numerator[s] = otuc_rate ? 8223 : 1;
      source_rate_denominator[s] = otuc_rate ? 8500 : 1;
      source_start_ns[s] = $realtime + 20.0 + skew_ns[s];
      source_run[s] = 1;
    end
  endtask

  function automatic logic [CLIENT_IDS-1:0] clients_on_slices(int plan, logic [3:0] slices);
    logic [CLIENT_IDS-1:0] mask;
    mask = '0;
    /* verilator unroll_disable */
    for (int e = 0; e < SLOTS; e++) begin
      if (plan_slot[plan][e] >= 0 && plan_slot[plan][e] < CLIENT_IDS && slices[e / 20]) begin
        mask[plan_slot[plan][e]] = 1'b1;
      end
    end
    return mask;
  endfunction

  // client expectations after an alignment at the given frame (MFAS 0)
  int expected_start [CLIENT_IDS];
  int starts_before [CLIENT_IDS];

  function automatic int first_frame_of(int multiframe);
    int f;
    f = 0;
    while (frame_multiframe(f) < multiframe || frame_omfi(f) != 0) begin
      f++;
    end
    return f;
  endfunction

  // first frame with an OMFI 0 mark after the last restart of the line's count
  int omfi_marks_from = 0;

  function automatic int start_after_alignment(int client, int align_frame);
    int m;
    m = frame_multiframe(align_frame) + (frame_omfi(align_frame) == 0 && align_frame >= omfi_marks_from ? 1 : 2);
    while (!jc_accepted(client, m - 1) && m < MULTIFRAMES - 2) begin
      m++;
    end
    while (words_in_multiframe(client, m) == 0 && m < MULTIFRAMES - 2) begin
      m++;
    end
    return m;
  endfunction

  // frame that carries the first data word of a client in a multiframe
  function automatic int first_word_frame(int client, int multiframe);
    int cm;
    int j;
    int k;
    cm = cm_used[client][multiframe];
    j = 1;
    while (j < GMP_P && !gmp_data(j, cm)) begin
      j++;
    end
    k = plan_first[plan_of_multiframe[multiframe]][client] % 20;
    return first_frame_of(multiframe) + (20 * (j - 1) + k) / PAYLOAD_WORDS;
  endfunction

  function automatic int expect_alignment(int align_frame, logic [CLIENT_IDS-1:0] clients);
    int latest;
    latest = -1;
    /* verilator unroll_disable */
    for (int c = 0; c < CLIENT_IDS; c++) begin
      if (clients[c]) begin
        expected_start[c] = start_after_alignment(c, align_frame);
        starts_before[c] = u_monitor.starts[c];
        u_monitor.expect_start(c, expected_start[c], expected_start[c]);
        if (first_word_frame(c, expected_start[c]) > latest) begin
          latest = first_word_frame(c, expected_start[c]);
        end
      end
    end
    return latest;
  endfunction

  // a client that is late is given one more multiframe, so that the report says where it started
  task automatic check_started(logic [CLIENT_IDS-1:0] clients, string what);
    logic [CLIENT_IDS-1:0] late;
    int latest;
    late = '0;
    latest = -1;
    /* verilator unroll_disable */
    for (int c = 0; c < CLIENT_IDS; c++) begin
      if (clients[c] && u_monitor.starts[c] == starts_before[c]) begin
        late[c] = 1'b1;
        u_monitor.expect_start(c, expected_start[c] + 1, expected_start[c] + 1);
        if (first_word_frame(c, expected_start[c] + 1) > latest) begin
          latest = first_word_frame(c, expected_start[c] + 1);
        end
      end
    end
    if (late == '0) begin
      return;
    end
    wait_frame(latest + 2);
    /* verilator unroll_disable */
    for (int c = 0; c < CLIENT_IDS; c++) begin
      if (late[c]) begin
        if (u_monitor.starts[c] == starts_before[c]) begin
          fail($sformatf("%s: client %0d did not start at multiframe %0d, nor one later (Client start)", what, c,
                         expected_start[c]));
        end else begin
          fail($sformatf("%s: client %0d started at multiframe %0d, one late, expected %0d (Client start)", what, c,
                         u_monitor.start_multiframe[c], expected_start[c]));
        end
      end
    end
  endtask

  function automatic void allow_gaps(logic [CLIENT_IDS-1:0] clients);
    /* verilator unroll_disable */
    for (int c = 0; c < CLIENT_IDS; c++) begin
      if (clients[c]) begin
        u_monitor.allow_gap(c);
      end
    end
  endfunction

  // all slices restart MFAS so that MFAS 0 comes eight frames on, with the given OMFI there (or OMFI running on)
  // The restart costs every slice its MFAS and OMFI lock, lost after five frames and locked again two frames later,
  // so MFAS 0 is placed where the OMFI 0 mark is given again.
  localparam int JUMP_FRAMES = 8;

  function automatic int jump_to_mfas0(int omfi_phase, int frames = JUMP_FRAMES);
    int jump;
    jump = newest_frame() + 2;
    jump_line(jump, 256 - frames, omfi_phase >= 0 ? (omfi_phase + OMFI_FRAMES - frames) % OMFI_FRAMES : -1);
    if (frame_omfi(jump) != (frame_omfi(jump - 1) + 1) % OMFI_FRAMES) begin
      omfi_marks_from = jump + 7;
    end
    return jump + frames;
  endfunction

  task automatic wait_aligned(string what, int frames);
    logic [31:0] status;
    int limit;
    limit = oldest_frame() + frames;
    forever begin
      read_register(ADDR_STATUS, status);
      if (status[BIT_ALIGNED]) begin
        return;
      end
      if (oldest_frame() > limit) begin
        fail($sformatf("%s: not ALIGNED within %0d frames, STATUS 0x%08h (Deskew and alignment)", what, frames, status));
        return;
      end
      wait_ns(200.0);
    end
  endtask

  // waits for the clients' start after an alignment and checks that each one started
  task automatic finish_alignment(int align_frame, logic [CLIENT_IDS-1:0] clients, string what, int extra_frames);
    int latest;
    latest = expect_alignment(align_frame, clients);
    note($sformatf("%s: alignment at frame %0d (multiframe %0d, OMFI %0d), clients %b start by frame %0d", what,
                   align_frame, frame_multiframe(align_frame), frame_omfi(align_frame), clients, latest));
    wait_frame(align_frame + 1);
    wait_aligned(what, 4);
    wait_frame(latest + 2 + extra_frames);
    check_started(clients, what);
  endtask

  // line plans
  function automatic void spread_plan(int plan, int counts [CLIENT_IDS]);
    int order [SLOTS];
    int swap;
    int other;
    int next;
    /* verilator unroll_disable */
    for (int e = 0; e < SLOTS; e++) begin
      order[e] = e;
    end
    /* verilator unroll_disable */
    for (int e = SLOTS - 1; e > 0; e--) begin
      other = draw_below(e + 1);
      swap = order[e];
      order[e] = order[other];
      order[other] = swap;
    end
    clear_plan(plan);
    next = 0;
    /* verilator unroll_disable */
    for (int c = 0; c < CLIENT_IDS; c++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < counts[c] && next < SLOTS; i++) begin
        plan_slot[plan][order[next]] = c;
        next++;
      end
    end
  endfunction

  function automatic void near_full_rates(int first_multiframe);
    /* verilator unroll_disable */
    for (int c = 0; c < CLIENT_IDS; c++) begin
      cm_initial[c] = 952;
      /* verilator unroll_disable */
      for (int m = first_multiframe; m < MULTIFRAMES; m++) begin
        jc_value[c][m] = 952 - (3 * c + 5 * m) % 11;
        jc_bad[c][m] = 0;
        jc_ii[c][m] = ((c + m) % 3) == 0;
        jc_di[c][m] = ((c + m) % 4) == 1;
      end
    end
  endfunction

  function automatic void workload_plan();
    int counts [CLIENT_IDS];
    counts = '{12, 10, 8, 7, 6, 6, 5, 5, 4, 4, 3, 3, 2, 2, 2, 1};
    spread_plan(0, counts);
    use_plan_from(0, 0);
    near_full_rates(0);
    commit_plan();
    clients_on_line = 16'hFFFF;
  endfunction

  function automatic void small_skews(ref real skew_ns [4], input real largest);
    /* verilator unroll_disable */
    for (int s = 0; s < SLICES; s++) begin
      skew_ns[s] = largest * real'(draw_below(1001)) / 1000.0;
    end
  endfunction

  // common bring-up: configure, start the line, align at frame 6 and start the clients at multiframe 3
  task automatic configure_and_start(int alarm_frames, real skew_ns [4], bit otuc_rate, logic [CLIENT_IDS-1:0] mapped,
                                     logic [CLIENT_IDS-1:0] enabled);
    if (alarm_frames != ALARM_FRAMES_RESET) begin
      write_register(ADDR_ALARM_FRAMES, 32'(alarm_frames));
    end
    program_slotmap(0, mapped);
    set_clients(enabled);
    set_control(0, 1'b1);
    start_line_traffic(skew_ns, otuc_rate);
    finish_alignment(6, enabled, "bring-up", 0);
    write_register(ADDR_ALARM, 32'hFFFF_FFFF);
  endtask

  task automatic bring_up(int alarm_frames, real skew_ns [4], bit otuc_rate);
    assert_all_resets(100.0, 100.0, 100.0);
    start_checking();
    configure_and_start(alarm_frames, skew_ns, otuc_rate, clients_on_line, clients_on_line);
  endtask

  task automatic start_checking();
    u_host.checking = 1;
    u_monitor.checking = 1;
    u_host.wait_out_of_reset();
  endtask

  function automatic void lane_rules_only();
    /* verilator unroll_disable */
    for (int c = 0; c < CLIENT_IDS; c++) begin
      u_monitor.expect_none(c);
    end
  endfunction

  // runs
  task automatic run_workload();
    real skew [4];
    real bits;
    real elapsed;
    real gbps;
    workload_plan();
    small_skews(skew, 20.0);
    bring_up(ALARM_FRAMES_RESET, skew, 1'b0);
    wait_frame(first_frame_of(5) + 1);
    /* verilator unroll_disable */
    for (int c = 0; c < CLIENT_IDS; c++) begin
      if (u_monitor.complete_multiframes[c] < 2) begin
        fail($sformatf("client %0d completed %0d multiframes, expected 2 (multiframes 3 and 4)", c,
                       u_monitor.complete_multiframes[c]));
      end
    end
    if (u_monitor.multiframe_start_ns[0][3] > 0.0 && u_monitor.multiframe_start_ns[0][5] > 0.0) begin
      elapsed = u_monitor.multiframe_start_ns[0][5] - u_monitor.multiframe_start_ns[0][3];
      bits = 2.0 * 20.0 * 956.0 * 4.0 * 128.0;
      gbps = bits / elapsed;
      $display("FIGURE line_gbps %0.1f", gbps);
      if (gbps < 421.0) begin
        fail($sformatf("line rate %0.1f Gb/s is below 421", gbps));
      end
    end else begin
      fail("no line rate: client 0 has not started multiframes 3 and 5");
    end
    check_alarms_clear("workload");
  endtask

  function automatic void check_status_bits(logic [31:0] status, string what);
    if (status[3:0] != 4'h0 || status[7:4] != 4'h0 || status[11:8] != 4'h0 || !status[BIT_ALIGNED] ||
        status[19:16] != 4'h0) begin
      fail($sformatf("%s: STATUS 0x%08h, expected ALIGNED and no OOF, LOF, LOM or slice in reset", what, status));
    end
  endfunction

  task automatic check_alarms_clear(string what);
    logic [31:0] value;
    read_register(ADDR_ALARM, value);
    if (value[14:0] != 15'h0) begin
      fail($sformatf("%s: ALARM 0x%08h after it was cleared at alignment, expected 0", what, value));
    end
    read_register(ADDR_STATUS, value);
    check_status_bits(value, what);
  endtask

  task automatic run_skew();
    real skew [4];
    real total;
    int order [4];
    int swap;
    int other;
    int lagging;
    int gap_cycles;
    logic [31:0] value;
    workload_plan();
    total = (seed % 2 == 1) ? 300.0 : 290.0 + real'(draw_below(1001)) / 100.0;
    /* verilator unroll_disable */
    for (int s = 0; s < 4; s++) begin
      order[s] = s;
    end
    /* verilator unroll_disable */
    for (int s = 3; s > 0; s--) begin
      other = draw_below(s + 1);
      swap = order[s];
      order[s] = order[other];
      order[other] = swap;
    end
    skew[order[0]] = 0.0;
    skew[order[1]] = total;
    skew[order[2]] = total * real'(draw_below(1001)) / 1000.0;
    skew[order[3]] = total * real'(draw_below(1001)) / 1000.0;
    lagging = order[1];
    note($sformatf("skew %0.2f ns, slice %0d is first and slice %0d last, offsets %0.2f %0.2f %0.2f %0.2f", total,
                   order[0], lagging, skew[0], skew[1], skew[2], skew[3]));
    bring_up(ALARM_FRAMES_RESET, skew, 1'b1);

    check_skew_register(4'hF, 8223.0 / 8500.0, "skew");
    wait_frame(first_frame_of(4) + 1);
    /* verilator unroll_disable */
    for (int c = 0; c < CLIENT_IDS; c++) begin
      if (u_monitor.complete_multiframes[c] < 1) begin
        fail($sformatf("client %0d has no complete multiframe at %0.1f ns of skew", c, total));
      end
    end
    check_alarms_clear("skew");

    // slow the last slice to 310 ns behind the first
    gap_cycles = int'((310.0 - total) / (2.0 * rx_half_ns) + 0.999);
    note($sformatf("slice %0d held back %0d cycles to 310 ns of skew", lagging, gap_cycles));
    allow_gaps(clients_on_line);
    source_gap_cycles[lagging] = gap_cycles;
    wait_frame(oldest_frame() + 2);
    read_register(ADDR_ALARM, value);
    if (!value[BIT_DESKEW_OVERFLOW]) begin
      fail($sformatf("310 ns of skew: DESKEW_OVERFLOW not raised, ALARM 0x%08h (Deskew and alignment)", value));
    end
  endtask

  task automatic run_realign();
    real skew [4];
    logic [31:0] value;
    logic [CLIENT_IDS-1:0] on_slice;
    int align;
    real frame_ns;
    workload_plan();
    small_skews(skew, 30.0);
    bring_up(7, skew, 1'b0);
    frame_ns = 956.0 * 2.0 * rx_half_ns;

    // one word lost on slice 1
    wait_frame(first_frame_of(3) + 4);
    on_slice = clients_on_slices(0, 4'b0010);
    /* verilator unroll_disable */
    for (int c = 0; c < CLIENT_IDS; c++) begin
      if (on_slice[c]) begin
        u_monitor.allow_corrupt(c, $realtime + 6.0 * frame_ns + 500.0);
      end else begin
        u_monitor.allow_gap(c);
      end
    end
    source_slip_bytes[1] = 16;
    note("slice 1 loses one word");
    wait_frame(oldest_frame() + 8);
    expect_status_slice_framed(1, "word loss");
    align = jump_to_mfas0(0);
    finish_alignment(align, clients_on_line, "word loss", 1);
    expect_alarm_bit(BIT_REALIGN, 1'b1, "word loss");

    // three bytes slip on slice 1
    /* verilator unroll_disable */
    for (int c = 0; c < CLIENT_IDS; c++) begin
      if (on_slice[c]) begin
        u_monitor.allow_corrupt(c, $realtime + 6.0 * frame_ns + 500.0);
      end else begin
        u_monitor.allow_gap(c);
      end
    end
    source_slip_bytes[1] = 3;
    note("slice 1 slips three bytes");
    wait_frame(oldest_frame() + 8);
    expect_status_slice_framed(1, "byte slip");
    align = jump_to_mfas0(12);
    finish_alignment(align, clients_on_line, "byte slip", 1);
    expect_alarm_bit(BIT_REALIGN, 1'b1, "byte slip");

    // every slice carries unframed data for fifteen frames, long enough for LOF
    /* verilator unroll_disable */
    for (int c = 0; c < CLIENT_IDS; c++) begin
      u_monitor.allow_corrupt(c, $realtime + 6.0 * frame_ns + 500.0);
    end
    /* verilator unroll_disable */
    for (int s = 0; s < SLICES; s++) begin
      source_garbage[s] = 1;
    end
    note("every slice sends unframed data");
    poll_status(oldest_frame() + 15);
    read_register(ADDR_STATUS, value);
    if (value[3:0] != 4'hF || value[7:4] != 4'hF || value[BIT_ALIGNED]) begin
      fail($sformatf("unframed slices: STATUS 0x%08h, expected OOF and LOF of every slice and not ALIGNED", value));
    end
    /* verilator unroll_disable */
    for (int s = 0; s < SLICES; s++) begin
      check_alarm_delay(status_set_ns[s], status_set_ns[4 + s], 7, $sformatf("LOF of slice %0d after OOF", s));
    end

    // framing resumes, and the first FAS found is lost again by a slip before it is confirmed
    /* verilator unroll_disable */
    for (int s = 0; s < SLICES; s++) begin
      source_garbage[s] = 0;
    end
    fork
      poll_status(oldest_frame() + 14);
      begin
        wait_frame(oldest_frame() + 1);
        wait_ns(0.5 * frame_ns);
        /* verilator unroll_disable */
        for (int s = 0; s < SLICES; s++) begin
          source_slip_bytes[s] = 5;
        end
      end
    join
    /* verilator unroll_disable */
    for (int s = 0; s < SLICES; s++) begin
      check_alarm_delay(status_clear_ns[s], status_clear_ns[4 + s], 7, $sformatf("LOF of slice %0d cleared after IF", s));
    end
    expect_status_slice_framed(2, "unframed data");

    // the new alignment starts at OMFI 7
    align = jump_to_mfas0(7);
    finish_alignment(align, clients_on_line, "unframed data", 1);
    expect_alarm_bit(BIT_REALIGN, 1'b1, "unframed data");
    read_register(ADDR_STATUS, value);
    if (value[6]) begin
      fail($sformatf("LOF of slice 2 has not cleared after seven frames in frame, STATUS 0x%08h", value));
    end
  endtask

  // first reads of each STATUS bit as 1 and as 0, polled until the given frame
  real status_set_ns [32];
  real status_clear_ns [32];
  real status_poll_ns;

  task automatic poll_status(int frame);
    logic [31:0] value;
    real last_ns;
    /* verilator unroll_disable */
    for (int b = 0; b < 32; b++) begin
      status_set_ns[b] = -1.0;
      status_clear_ns[b] = -1.0;
    end
    status_poll_ns = 0.0;
    last_ns = $realtime;
    while (oldest_frame() < frame) begin
      read_register(ADDR_STATUS, value);
      if ($realtime - last_ns > status_poll_ns) begin
        status_poll_ns = $realtime - last_ns;
      end
      last_ns = $realtime;
      /* verilator unroll_disable */
      for (int b = 0; b < 32; b++) begin
        if (value[b] && status_set_ns[b] < 0.0) begin
          status_set_ns[b] = $realtime;
        end
        if (!value[b] && status_clear_ns[b] < 0.0) begin
          status_clear_ns[b] = $realtime;
        end
      end
    end
  endtask

  // an alarm that follows another after the given frame periods, at one word in every cycle
  function automatic void check_alarm_delay(real from_ns, real to_ns, int frames, string what);
    real expected;
    real tolerance;
    expected = real'(frames * WORDS_PER_FRAME) * 2.0 * rx_half_ns;
    tolerance = 2.0 * status_poll_ns + 20.0;
    if (from_ns < 0.0 || to_ns < 0.0) begin
      fail($sformatf("%s: not seen while STATUS was polled (Framing)", what));
    end else if (to_ns - from_ns < expected - tolerance || to_ns - from_ns > expected + tolerance) begin
      fail($sformatf("%s: %0.1f ns, expected %0d frame periods of %0d words, %0.1f ns within %0.1f (Framing)", what,
                     to_ns - from_ns, frames, WORDS_PER_FRAME, expected, tolerance));
    end else begin
      note($sformatf("%s: %0.1f ns, STATUS polled every %0.1f ns or less", what, to_ns - from_ns, status_poll_ns));
    end
  endfunction

  task automatic expect_status_slice_framed(int slice, string what);
    logic [31:0] value;
    read_register(ADDR_STATUS, value);
    if (value[slice]) begin
      fail($sformatf("%s: slice %0d still out of frame, STATUS 0x%08h (Framing)", what, slice, value));
    end
  endtask

  task automatic expect_alarm_bit(int position, bit wanted, string what);
    logic [31:0] value;
    read_register(ADDR_ALARM, value);
    if (value[position] != wanted) begin
      fail($sformatf("%s: ALARM bit %0d is %0d, expected %0d (ALARM 0x%08h)", what, position, value[position], wanted,
                     value));
    end
    write_register(ADDR_ALARM, 32'hFFFF_FFFF);
  endtask

  // skew register against the words that each slice was ahead at the last MFAS 0
  task automatic check_skew_register(logic [3:0] in_service, real rate, string what);
    logic [31:0] value;
    int last;
    int reported;
    int ahead;
    last = -1;
    /* verilator unroll_disable */
    for (int s = 0; s < SLICES; s++) begin
      if (in_service[s] && (last < 0 || source_mfas0_ns[s] > source_mfas0_ns[last])) begin
        last = s;
      end
    end
    read_register(ADDR_SKEW, value);
    /* verilator unroll_disable */
    for (int s = 0; s < SLICES; s++) begin
      if (in_service[s]) begin
        reported = int'(value[8 * s +: 8]);
        ahead = int'((source_mfas0_ns[last] - source_mfas0_ns[s]) / (2.0 * rx_half_ns) * rate + 0.5);
        if (source_mfas0_frame[s] != source_mfas0_frame[last]) begin
          fail($sformatf("%s: the sources' last MFAS 0 frames differ, %0d and %0d", what, source_mfas0_frame[s],
                         source_mfas0_frame[last]));
        end
        if (reported < ahead - 3 || reported > ahead + 3) begin
          fail($sformatf("%s: SKEW of slice %0d is %0d words, the slice led slice %0d by %0d (SKEW register)", what, s,
                         reported, last, ahead));
        end
      end
    end
  endtask

  // service changes
  function automatic void service_plan();
    int order [SLOTS];
    int counts [8];
    int next;
    int swap;
    int other;
    counts = '{14, 14, 12, 12, 8, 10, 6, 4};
    /* verilator unroll_disable */
    for (int e = 0; e < SLOTS; e++) begin
      order[e] = e;
    end
    /* verilator unroll_disable */
    for (int band = 0; band < 3; band++) begin
      int low;
      int size;
      low = band == 0 ? 0 : band == 1 ? 40 : 60;
      size = band == 0 ? 40 : 20;
      /* verilator unroll_disable */
      for (int e = size - 1; e > 0; e--) begin
        other = draw_below(e + 1);
        swap = order[low + e];
        order[low + e] = order[low + other];
        order[low + other] = swap;
      end
    end
    clear_plan(0);
    next = 0;
    /* verilator unroll_disable */
    for (int c = 0; c < 8; c++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < counts[c]; i++) begin
        plan_slot[0][order[next]] = c;
        next++;
      end
    end
    use_plan_from(0, 0);
    near_full_rates(0);
    commit_plan();
    clients_on_line = 16'h00FF;
  endfunction

  task automatic clear_datapath(string what);
    real acknowledged;
    real last;
    allow_gaps(clients_on_line);
    write_register(ADDR_CONTROL, {29'h0, 2'(service), 1'b0});
    acknowledged = $realtime - real'(u_host.last_transfer_cycles - u_host.last_ack_cycles) * 2.0 * reg_half_ns;
    wait_ns(200.0);
    last = u_monitor.last_valid_ns;
    note($sformatf("%s: DP_ENABLE cleared, the last cl_valid came %0.1f ns before the acknowledge", what,
                   acknowledged - last));
    if (last > acknowledged + 12.0 * (core_high_ns + core_low_ns)) begin
      fail($sformatf("%s: cl_valid seen %0.1f ns after the acknowledge of the DP_ENABLE clear, more than 12 cycles (Service and datapath)",
                     what, last - acknowledged));
    end
    u_monitor.set_quiet(1, "after DP_ENABLE was cleared (Service and datapath)");
  endtask

  task automatic run_service();
    real skew [4];
    int align;
    logic [31:0] value;
    service_plan();
    small_skews(skew, 20.0);
    bring_up(ALARM_FRAMES_RESET, skew, 1'b0);
    wait_frame(first_frame_of(3) + 3);

    // datapath out of service and back, first with no MFAS 0 on slice 3, so the other starts find no partner
    clear_datapath("datapath");
    wait_ns(1000.0);
    u_monitor.set_quiet(0, "");
    source_mfas_stuck[3] = 1;
    write_register(ADDR_ALARM, 32'hFFFF_FFFF);
    set_control(0, 1'b1);
    align = jump_to_mfas0(0);
    wait_frame(align + 2);
    expect_register(ADDR_STATUS, 32'h0000_1000, 32'h0, "ALIGNED with no MFAS 0 on slice 3 (Deskew and alignment)");
    expect_register(ADDR_ALARM, 32'h7FFF, 32'h0, "ALARM with no MFAS 0 on slice 3 (Deskew and alignment)");
    source_mfas_stuck[3] = 0;
    align = jump_to_mfas0(0);
    finish_alignment(align, clients_on_line, "datapath back in service", 2);

    // OTUC3: the clients of slice 3 are disabled first
    allow_gaps(clients_on_line);
    set_clients(16'h001F);
    set_control(1, 1'b1);
    wait_ns(200.0);
    /* verilator unroll_disable */
    for (int c = 5; c < 8; c++) begin
      u_monitor.expect_none(c);
    end
    align = jump_to_mfas0(0);
    finish_alignment(align, 16'h001F, "OTUC3", 2);
    read_register(ADDR_STATUS, value);
    if (value[19:16] != 4'b1000) begin
      fail($sformatf("OTUC3: STATUS 0x%08h, expected slice 3 alone held in reset (bits 19:16)", value));
    end

    // slice 3 reset while out of service, then OTUC4 again
    allow_gaps(16'h001F);
    pulse_rx_reset(3, RX_RESET_NS);
    wait_frame(oldest_frame() + 2);
    set_clients(16'h00FF);
    set_control(0, 1'b1);
    align = jump_to_mfas0(0);
    finish_alignment(align, 16'h00FF, "OTUC4 after OTUC3", 2);

    // OTUC2 with slices 2 and 3 idle
    allow_gaps(clients_on_line);
    set_clients(16'h0007);
    set_control(2, 1'b1);
    source_run[2] = 0;
    source_run[3] = 0;
    wait_ns(200.0);
    /* verilator unroll_disable */
    for (int c = 3; c < 8; c++) begin
      u_monitor.expect_none(c);
    end
    align = jump_to_mfas0(0);
    finish_alignment(align, 16'h0007, "OTUC2", 2);
    read_register(ADDR_STATUS, value);
    if (value[19:16] != 4'b1100 || !value[BIT_ALIGNED]) begin
      fail($sformatf("OTUC2: STATUS 0x%08h, expected ALIGNED and slices 2 and 3 held in reset", value));
    end
  endtask

  // register block
  task automatic check_client_status(logic [CLIENT_IDS-1:0] clients, string what);
    logic [31:0] value;
    int omfi_before;
    int omfi_after;
    int multiframe;
    int k;
    int jc_multiframe;
    /* verilator unroll_disable */
    for (int c = 0; c < CLIENT_IDS; c++) begin
      if (clients[c]) begin
        omfi_before = frame_omfi(oldest_frame());
        multiframe = frame_multiframe(oldest_frame());
        read_register(ADDR_CLIENT_STATUS + 12'(c), value);
        omfi_after = frame_omfi(newest_frame());
        if (omfi_before < 2 || omfi_after > 18 || omfi_after < omfi_before) begin
          continue;
        end
        if (int'(value[9:0]) != cm_used[c][multiframe] || !value[16] || !value[17]) begin
          fail($sformatf("%s: CLIENT_STATUS of client %0d is 0x%08h, expected Cm %0d, CM_VALID and ACTIVE", what, c,
                         value, cm_used[c][multiframe]));
        end
        k = plan_first[plan_of_multiframe[multiframe]][c] % 20;
        jc_multiframe = -1;
        if (k < omfi_before - 1) begin
          jc_multiframe = multiframe;
        end else if (k > omfi_after) begin
          jc_multiframe = multiframe - 1;
        end
        while (jc_multiframe >= 0 && !jc_accepted(c, jc_multiframe)) begin
          jc_multiframe--;
        end
        if (jc_multiframe >= 0 && (value[18] != jc_ii[c][jc_multiframe] || value[19] != jc_di[c][jc_multiframe])) begin
          fail($sformatf("%s: CLIENT_STATUS of client %0d is 0x%08h, II %0d and DI %0d expected from multiframe %0d",
                         what, c, value, jc_ii[c][jc_multiframe], jc_di[c][jc_multiframe], jc_multiframe));
        end
      end
    end
  endtask

  task automatic check_overhead_snapshot(int slice);
    logic [31:0] value;
    logic [511:0] snapshot;
    logic [511:0] sent;
    int found;
    bit known;
    int polls;
    write_register(ADDR_OH_CTRL, 32'(slice));
    polls = 0;
    do begin
      read_register(ADDR_OH_CTRL, value);
      polls++;
    end while (value[31] && polls < 200);
    if (value[31] || value[1:0] != 2'(slice)) begin
      fail($sformatf("OH_CTRL reads 0x%08h after a snapshot of slice %0d was started", value, slice));
      return;
    end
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
    if (!known) begin
      fail($sformatf("overhead snapshot of slice %0d matches no recent frame (MFAS %0d, OMFI %0d): %0h", slice,
                     snapshot[511 - 48 -: 8], snapshot[7:0], snapshot));
    end else if (snapshot !== sent) begin
      fail($sformatf("overhead snapshot of slice %0d differs from frame %0d as sent: got %0h, sent %0h", slice, found,
                     snapshot, sent));
    end
  endtask

  task automatic check_unlisted_addresses();
    logic [11:0] addresses [12];
    addresses = '{12'h006, 12'h007, 12'h00D, 12'h00E, 12'h00F, 12'h0E0, 12'h0FF, 12'h100, 12'h3A5, 12'h800, 12'hC00,
                  12'hFFF};
    foreach (addresses[i]) begin
      expect_register(addresses[i], 32'hFFFF_FFFF, 32'h0, "unlisted address");
      write_register(addresses[i], 32'hFFFF_FFFF);
      expect_register(addresses[i], 32'hFFFF_FFFF, 32'h0, "unlisted address after a write");
    end
  endtask

  task automatic check_reset_values();
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_register(ADDR_CONTROL, 32'h7, 32'h0, "CONTROL reset value");
    expect_register(ADDR_ALARM_FRAMES, 32'hFFF, 32'(ALARM_FRAMES_RESET), "ALARM_FRAMES reset value");
    expect_register(ADDR_OH_CTRL, 32'h3, 32'h0, "OH_CTRL reset value");
    /* verilator unroll_disable */
    for (int c = 0; c < CLIENT_IDS; c++) begin
      expect_register(ADDR_CLIENT_CTRL + 12'(c), 32'h1, 32'h0, "CLIENT_CTRL reset value");
    end
    /* verilator unroll_disable */
    for (int e = 0; e < SLOTS; e++) begin
      expect_register(ADDR_SLOTMAP + 12'(e), 32'h1F, 32'h0, "SLOTMAP reset value");
    end
  endtask

  task automatic read_bip_counts(output int counts [4]);
    logic [31:0] value;
    /* verilator unroll_disable */
    for (int s = 0; s < SLICES; s++) begin
      read_register(ADDR_BIP_COUNT + 12'(s), value);
      counts[s] = int'(value);
    end
  endtask

  task automatic run_regs();
    real skew [4];
    logic [31:0] value;
    logic [7:0] masks [4];
    int counts [4];
    int totals [4];
    int from;
    workload_plan();
    small_skews(skew, 25.0);
    assert_all_resets(100.0, 100.0, 100.0);
    start_checking();

    // registers with the datapath out of service
    check_reset_values();
    check_unlisted_addresses();
    /* verilator unroll_disable */
    for (int e = 0; e < SLOTS; e++) begin
      write_register(ADDR_SLOTMAP + 12'(e), {27'h0, e % 3 == 0, 4'(e % 16)});
    end
    /* verilator unroll_disable */
    for (int c = 0; c < CLIENT_IDS; c++) begin
      write_register(ADDR_CLIENT_CTRL + 12'(c), 32'h1);
    end
    write_register(ADDR_ALARM_FRAMES, 32'hFFFF_F123);
    /* verilator unroll_disable */
    for (int e = 0; e < SLOTS; e++) begin
      expect_register(ADDR_SLOTMAP + 12'(e), 32'h1F, {27'h0, e % 3 == 0, 4'(e % 16)}, "SLOTMAP read back");
      slotmap_written[e] = {e % 3 == 0, 4'(e % 16)};
    end
    /* verilator unroll_disable */
    for (int c = 0; c < CLIENT_IDS; c++) begin
      expect_register(ADDR_CLIENT_CTRL + 12'(c), 32'h1, 32'h1, "CLIENT_CTRL read back");
    end
    clients_enabled = 16'hFFFF;
    expect_register(ADDR_ALARM_FRAMES, 32'hFFF, 32'h123, "ALARM_FRAMES read back");
    configure_and_start(8, skew, 1'b0, clients_on_line, clients_on_line);
    /* verilator unroll_disable */
    for (int e = 0; e < SLOTS; e++) begin
      expect_register(ADDR_SLOTMAP + 12'(e), 32'h1F, {27'h0, slotmap_written[e]}, "SLOTMAP in service");
    end
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID in service");
    read_register(ADDR_STATUS, value);
    check_status_bits(value, "aligned");
    check_skew_register(4'hF, 1.0, "small skew");
    check_client_status(clients_on_line, "running clients");

    // received MSI, captured at MFAS 2 to 21 of the aligned stream
    wait_frame(6 + 24);
    /* verilator unroll_disable */
    for (int e = 0; e < SLOTS; e++) begin
      expect_register(ADDR_MSI + 12'(e), 32'hFF, {24'h0, msi_byte(e, plan_slot[0][e] >= 0)}, "MSI");
    end
    /* verilator unroll_disable */
    for (int s = 0; s < SLICES; s++) begin
      check_overhead_snapshot(s);
    end

    // BIP-8 counts, read while they count
    read_bip_counts(counts);
    wait_frame(oldest_frame() + 3);
    read_bip_counts(counts);
    foreach (counts[s]) begin
      if (counts[s] != 0) begin
        fail($sformatf("BIP_COUNT of slice %0d is %0d with no errors sent", s, counts[s]));
      end
    end
    masks = '{8'h01, 8'h81, 8'hFF, 8'h0F};
    from = newest_frame() + 2;
    /* verilator unroll_disable */
    for (int s = 0; s < SLICES; s++) begin
      source_bip_mask[s] = masks[s];
      source_bip_from[s] = from;
      source_bip_to[s] = from + 9;
      totals[s] = 0;
    end
    while (oldest_frame() < from + 13) begin
      read_bip_counts(counts);
      foreach (counts[s]) begin
        totals[s] += counts[s];
      end
    end
    read_bip_counts(counts);
    foreach (counts[s]) begin
      totals[s] += counts[s];
      if (totals[s] != 10 * popcount8(masks[s])) begin
        fail($sformatf("BIP_COUNT reads of slice %0d add up to %0d, %0d errors were sent (RC rule)", s, totals[s],
                       10 * popcount8(masks[s])));
      end
    end

    // loss of multiframe on every slice with the datapath running on
    expect_register(ADDR_ALARM, 32'h7FFF, 32'h0, "ALARM with clean traffic");
    /* verilator unroll_disable */
    for (int s = 0; s < SLICES; s++) begin
      source_mfas_stuck[s] = 1;
    end
    wait_frame(oldest_frame() + 16);
    expect_register(ADDR_STATUS, 32'h0000_1FFF, 32'h0000_1F00, "STATUS with LOM on every slice");
    write_register(ADDR_ALARM, 32'h0);
    expect_register(ADDR_ALARM, 32'h7FFF, 32'h0000_0F00, "ALARM LOM after writing 0");
    write_register(ADDR_ALARM, 32'h0000_0200);
    expect_register(ADDR_ALARM, 32'h7FFF, 32'h0000_0F00, "ALARM LOM cleared while LOM holds (W1C rule)");
    /* verilator unroll_disable */
    for (int s = 0; s < SLICES; s++) begin
      source_mfas_stuck[s] = 0;
    end
    wait_frame(oldest_frame() + 12);
    expect_register(ADDR_STATUS, 32'h0000_1FFF, 32'h0000_1000, "STATUS after the multiframe locked again");
    write_register(ADDR_ALARM, 32'h0000_0F00);
    expect_register(ADDR_ALARM, 32'h7FFF, 32'h0, "ALARM after clearing LOM");

    // loss of frame on slice 2 ends the run
    /* verilator unroll_disable */
    for (int c = 0; c < CLIENT_IDS; c++) begin
      if (clients_on_slices(0, 4'b0100)[c]) begin
        u_monitor.allow_corrupt(c, $realtime + 6.0 * 956.0 * 2.0 * rx_half_ns + 500.0);
      end else begin
        u_monitor.allow_gap(c);
      end
    end
    source_garbage[2] = 1;
    wait_frame(oldest_frame() + 15);
    expect_register(ADDR_STATUS, 32'h0000_1FFF, 32'h0000_0044, "STATUS with slice 2 out of frame");
    write_register(ADDR_ALARM, 32'h0000_0004);
    expect_register(ADDR_ALARM, 32'h3FFF, 32'h0000_2044, "ALARM with slice 2 out of frame, OOF written");
  endtask

  // gmp
  task automatic run_gmp();
    real skew [4];
    int align;
    int jump;
    int next;
    logic [31:0] value;
    clear_plan(0);
    plan_slot[0][5] = 0;
    plan_slot[0][57] = 1;
    plan_slot[0][7] = 2;
    plan_slot[0][67] = 2;
    plan_slot[0][30] = 3;
    plan_slot[0][72] = 3;
    use_plan_from(0, 0);
    /* verilator unroll_disable */
    for (int c = 0; c < 4; c++) begin
      set_cm_from(c, 0, 500);
    end
    set_cm_from(0, 2, 952);
    set_cm_from(0, 3, 0);
    set_cm_from(0, 4, 1);
    set_cm_from(1, 2, 951);
    set_cm_from(1, 3, 1);
    set_cm_from(1, 4, 3);
    set_cm_from(2, 2, 475);
    set_cm_from(2, 4, 477);
    jc_value[2][3] = 100;
    jc_bad[2][3] = 1;
    set_cm_from(3, 2, 477);
    set_cm_from(3, 3, 3);
    set_cm_from(3, 5, 952);
    jc_value[3][4] = 1000;
    /* verilator unroll_disable */
    for (int c = 0; c < 4; c++) begin
      /* verilator unroll_disable */
      for (int m = 0; m < MULTIFRAMES; m++) begin
        jc_ii[c][m] = ((c + m) % 2) == 0;
        jc_di[c][m] = ((c + m) % 3) == 0;
      end
    end
    commit_plan();
    clients_on_line = 16'h000F;
    small_skews(skew, 40.0);

    // slice 1 lags slice 0 here, unlike the other runs
    if (skew[1] < skew[0]) begin
      skew[1] = skew[0] + 5.0;
    end
    bring_up(ALARM_FRAMES_RESET, skew, 1'b1);

    // a bad CRC in multiframe 3, an oversized Cm in multiframe 4
    wait_frame(first_frame_of(3) + 9);
    read_register(ADDR_ALARM, value);
    if (!value[BIT_JC_CRC]) begin
      fail($sformatf("JC_CRC not raised after a JC with a bad CRC, ALARM 0x%08h", value));
    end
    write_register(ADDR_ALARM, 32'hFFFF_FFFF);
    wait_frame(first_frame_of(4) + 8);
    expect_register(ADDR_ALARM, 32'h7FFF, 32'h0, "ALARM after good JC sets");
    wait_frame(first_frame_of(4) + 12);
    check_client_status(16'h000F, "gmp clients");
    wait_frame(first_frame_of(5) + 2);
    // a correct CRC with Cm above 952 is rejected and raises JC_CRC as well
    expect_register(ADDR_ALARM, 32'h7FFF, 32'h4000, "ALARM after a JC with Cm above 952 and a good CRC (JC_CRC)");
    /* verilator unroll_disable */
    for (int c = 0; c < 4; c++) begin
      if (u_monitor.last_multiframe[c] <= 4) begin
        u_monitor.check_last_multiframe(c);
      end
    end

    // one client on all 80 slots
    clear_datapath("single client");
    /* verilator unroll_disable */
    for (int c = 0; c < 4; c++) begin
      u_monitor.expect_none(c);
    end
    u_monitor.set_quiet(0, "");
    set_clients(16'h0000);
    clear_plan(1);
    /* verilator unroll_disable */
    for (int e = 0; e < SLOTS; e++) begin
      plan_slot[1][e] = 13;
    end
    program_slotmap(1, 16'h2000);
    set_clients(16'h2000);
    clients_on_line = 16'h2000;
    set_control(0, 1'b1);
    align = jump_to_mfas0(0);
    jump = align - JUMP_FRAMES;
    next = frame_multiframe(jump);
    use_plan_from(next, 1);
    set_cm_from(13, next, 951);
    set_cm_from(13, next + 2, 952);
    commit_plan();
    finish_alignment(align, 16'h2000, "one client on 80 slots", 0);
    wait_frame(first_frame_of(u_monitor.last_multiframe[13] + 1) + 2);
    if (u_monitor.complete_multiframes[13] < 1) begin
      fail("the client on 80 slots has no whole multiframe");
    end
  endtask

  // OMFI phases at MFAS 0
  task automatic run_omfi();
    real skew [4];
    int align;
    int phases [4];
    workload_plan();
    small_skews(skew, 40.0);
    bring_up(ALARM_FRAMES_RESET, skew, 1'b1);
    wait_frame(first_frame_of(3) + 1);
    phases = '{16, 12, 8, 4};
    foreach (phases[i]) begin
      clear_datapath($sformatf("OMFI %0d", phases[i]));
      u_monitor.set_quiet(0, "");
      set_control(0, 1'b1);
      align = jump_to_mfas0(phases[i]);
      finish_alignment(align, clients_on_line, $sformatf("OMFI %0d at MFAS 0", phases[i]), 1);
    end

    // MFAS 0 six frames after the restart, where OMFI 0 comes without its lock and gives no mark
    clear_datapath("OMFI 0 before its lock");
    u_monitor.set_quiet(0, "");
    set_control(0, 1'b1);
    align = jump_to_mfas0(0, 6);
    finish_alignment(align, clients_on_line, "OMFI 0 at MFAS 0 before the OMFI lock (Framing)", 1);
  endtask

  // resets
  task automatic first_access_after_reset(string what);
    logic [31:0] value;
    read_register(ADDR_ID, value);
    if (value != ID_VALUE) begin
      fail($sformatf("%s: first read after the reset gave 0x%08h, not the ID", what, value));
    end
  endtask

  task automatic sweep_reset_over_transfer(bit core);
    logic [31:0] data;
    bit lost;
    int length;
    int steps;
    int value;
    int lost_count;
    lost_count = 0;
    write_register(ADDR_ALARM_FRAMES, 32'd77);
    length = u_host.last_transfer_cycles;
    steps = 2 * (length + 2);
    log_resets = 0;
    /* verilator unroll_disable */
    for (int step = 0; step < steps; step++) begin
      value = 100 + step;
      fork
        u_host.transfer(1'b1, ADDR_ALARM_FRAMES, 32'(value), data, lost);
        begin
          @(posedge reg_req);
          #(real'(step) * reg_half_ns + 1.0);
          if (core) begin
            pulse_core_reset(CORE_RESET_NS);
          end else begin
            pulse_reg_reset(REG_RESET_NS);
          end
        end
      join
      lost_count += int'(lost);
      u_host.wait_out_of_reset();
      if (core) begin
        expect_register(ADDR_ALARM_FRAMES, 32'hFFF, 32'(ALARM_FRAMES_RESET), "ALARM_FRAMES after core_rst_n");
      end
      write_register(ADDR_ALARM_FRAMES, 32'(value));
      expect_register(ADDR_ALARM_FRAMES, 32'hFFF, 32'(value),
                      $sformatf("write repeated after %s at half cycle %0d of a transfer",
                                core ? "core_rst_n" : "reg_rst_n", step));
    end
    log_resets = 1;
    note($sformatf("%s swept over %0d half cycles of a %0d-cycle transfer, %0d transfers lost and repeated",
                   core ? "core_rst_n" : "reg_rst_n", steps, length, lost_count));
  endtask

  task automatic run_resets();
    real skew [4];
    int align;
    logic [31:0] value;
    workload_plan();
    small_skews(skew, 30.0);

    // all resets together at their minimum length, then an access at once
    #(50.0);
    assert_all_resets(RX_RESET_NS, CORE_RESET_NS, REG_RESET_NS);
    u_host.checking = 1;
    u_monitor.checking = 1;
    first_access_after_reset("all resets");

    // each reset of the register port at every point of a transfer
    sweep_reset_over_transfer(1'b0);
    sweep_reset_over_transfer(1'b1);
    forget_configuration();
    write_register(ADDR_ALARM_FRAMES, ALARM_FRAMES_RESET);
    configure_and_start(ALARM_FRAMES_RESET, skew, 1'b0, clients_on_line, clients_on_line);
    wait_frame(first_frame_of(3) + 2);

    // register port reset alone: traffic goes on
    pulse_reg_reset(REG_RESET_NS);
    first_access_after_reset("reg_rst_n");
    wait_frame(oldest_frame() + 1);
    read_register(ADDR_STATUS, value);
    check_status_bits(value, "after reg_rst_n");

    // each receive reset alone, slice 0 also long enough to be seen in STATUS
    allow_gaps(clients_on_line);
    note("rx_rst_n0 asserted for 2000.0 ns");
    rx_rst_n[0] = 1'b0;
    wait_ns(2000.0);
    read_register(ADDR_STATUS, value);
    if (!value[16] || value[BIT_ALIGNED]) begin
      fail($sformatf("STATUS 0x%08h during rx_rst_n0, expected slice 0 in reset and not ALIGNED", value));
    end
    rx_rst_n[0] = 1'b1;
    first_access_after_reset("rx_rst_n0");
    /* verilator unroll_disable */
    for (int s = 0; s < SLICES; s++) begin
      wait_frame(oldest_frame() + 3);
      pulse_rx_reset(s, RX_RESET_NS);
      first_access_after_reset($sformatf("rx_rst_n%0d", s));
      read_register(ADDR_STATUS, value);
      if (!value[s]) begin
        fail($sformatf("STATUS 0x%08h just after rx_rst_n%0d, expected slice %0d out of frame (Framing)", value, s, s));
      end
    end
    wait_frame(oldest_frame() + 4);
    read_register(ADDR_STATUS, value);
    if (value[3:0] != 4'h0 || value[19:16] != 4'h0) begin
      fail($sformatf("STATUS 0x%08h after the receive resets, expected every slice in frame and out of reset", value));
    end
    align = jump_to_mfas0(0);
    finish_alignment(align, clients_on_line, "after the receive resets", 2);

    // core reset alone in mid-traffic
    allow_gaps(clients_on_line);
    pulse_core_reset(CORE_RESET_NS);
    first_access_after_reset("core_rst_n");
    expect_register(ADDR_CONTROL, 32'h7, 32'h0, "CONTROL after core_rst_n");
    expect_register(ADDR_SLOTMAP + 12'd17, 32'h1F, 32'h0, "SLOTMAP after core_rst_n");
    program_slotmap(0, clients_on_line);
    set_clients(clients_on_line);
    set_control(0, 1'b1);
    align = jump_to_mfas0(0);
    finish_alignment(align, clients_on_line, "after core_rst_n", 2);
  endtask

  // a client added and one removed while the others run
  task automatic run_live_add();
    real skew [4];
    int counts [CLIENT_IDS];
    int start;
    counts = '{20, 16, 12, 10, 6, 5, 3, 8, 0, 0, 0, 0, 0, 0, 0, 0};
    spread_plan(0, counts);
    use_plan_from(0, 0);
    near_full_rates(0);
    commit_plan();
    clients_on_line = 16'h00FF;
    small_skews(skew, 30.0);
    assert_all_resets(100.0, 100.0, 100.0);
    start_checking();
    configure_and_start(ALARM_FRAMES_RESET, skew, 1'b0, 16'h007F, 16'h007F);

    // client 7 on 8 slots: map while disabled, then enable
    wait_frame(first_frame_of(3) + 2);
    program_slotmap(0, 16'h00FF);
    wait_frame(first_frame_of(4) + 8);
    start = frame_multiframe(newest_frame()) + 1;
    u_monitor.expect_start(7, start, start);
    starts_before[7] = u_monitor.starts[7];
    expected_start[7] = start;
    set_clients(16'h00FF);

    // client 3 disabled, then unmapped
    wait_frame(first_frame_of(start) + 8);
    u_monitor.expect_stop(3, start + 1);
    set_clients(16'h00F7);
    wait_frame(first_frame_of(start + 1) + 2);
    check_started(16'h0080, "client added");
    if (u_monitor.last_multiframe[3] != start) begin
      fail($sformatf("disabled client 3 last delivered multiframe %0d, expected %0d", u_monitor.last_multiframe[3],
                     start));
    end
    u_monitor.check_last_multiframe(3);
    u_monitor.expect_none(3);
    program_slotmap(0, 16'h00F7);
    wait_frame(first_frame_of(start + 1) + 6);
    if (u_monitor.complete_multiframes[7] < 1) begin
      fail("client 7 has no whole multiframe after it was added");
    end
  endtask

  // golden tables of the reference model
  logic [127:0] model_keystream [WORDS_PER_FRAME];
  logic [23:0]  model_jc [56];
  logic [967:0] model_gmp [9];

  task automatic check_model_tables();
    int jc_cm [14];
    int gmp_cm [9];
    int line;
    int mismatches;
    jc_cm = '{0, 1, 2, 3, 341, 475, 476, 477, 682, 900, 951, 952, 953, 1023};
    gmp_cm = '{0, 1, 2, 475, 476, 500, 900, 951, 952};
    $readmemh("tests/cases/keystream.hex", model_keystream);
    $readmemh("tests/cases/jc_crc.hex", model_jc);
    $readmemh("tests/cases/gmp_decisions.hex", model_gmp);
    mismatches = 0;
    /* verilator unroll_disable */
    for (int w = 0; w < WORDS_PER_FRAME; w++) begin
      if (model_keystream[w] !== keystream[w]) begin
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("keystream differs from the model's in %0d of 956 words", mismatches));
    end
    line = 0;
    foreach (jc_cm[i]) begin
      /* verilator unroll_disable */
      for (int ii = 0; ii < 2; ii++) begin
        /* verilator unroll_disable */
        for (int di = 0; di < 2; di++) begin
          if (model_jc[line] !== jc_bytes(jc_cm[i], 1'(ii), 1'(di), 1'b0)) begin
            fail($sformatf("JC of Cm %0d, II %0d, DI %0d is %06h, the model has %06h", jc_cm[i], ii, di,
                           jc_bytes(jc_cm[i], 1'(ii), 1'(di), 1'b0), model_jc[line]));
          end
          line++;
        end
      end
    end
    foreach (gmp_cm[i]) begin
      if (model_gmp[i][967:952] !== 16'(gmp_cm[i])) begin
        fail($sformatf("gmp table line %0d holds Cm %0d, expected %0d", i, model_gmp[i][967:952], gmp_cm[i]));
      end
      /* verilator unroll_disable */
      for (int j = 1; j <= GMP_P; j++) begin
        if (model_gmp[i][GMP_P - j] !== gmp_data(j, gmp_cm[i])) begin
          fail($sformatf("gmp decision of word %0d at Cm %0d differs from the model", j, gmp_cm[i]));
          break;
        end
      end
    end
  endtask

  // resets over the transfers between clocks, stopped receive clocks and concurrent requests: each part
  // is a task of its own file, and +part=NAME runs one of them alone
  `include "run_crossings_resets.svh"
  `include "run_rx_stop.svh"
  `include "run_concurrency.svh"

  // between parts: the line stops, the bench's tables, sources and monitor start again as at the start of
  // a run, and each part then brings the design up from its own resets
  task automatic restart_bench();
    reset_sources();
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) begin
      rx_clock_stopped[k] = 0;
    end
    #(100.0);
    init();
    u_source0.rewind();
    u_source1.rewind();
    u_source2.rewind();
    u_source3.rewind();
    rx_stop_clear_scoreboard();
    forget_configuration();
    omfi_marks_from = 0;
  endtask

  task automatic run_crossings();
    string part;
    part = "all";
    void'($value$plusargs("part=%s", part));
    if (part == "all" || part == "fifo_resets") begin
      crossings_fifo_resets();
    end
    if (part == "all" || part == "snapshot_resets") begin
      crossings_snapshot_resets();
    end
    if (part == "all" || part == "held_request") begin
      crossings_held_request();
    end
    if (part == "all") begin
      restart_bench();
    end
    if (part == "all" || part == "rx_stop") begin
      crossings_rx_stop();
    end
    if (part == "all") begin
      restart_bench();
    end
    if (part == "all" || part == "concurrency") begin
      crossings_concurrency();
    end
  endtask

  // the test sequence
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    begin
      real period;
      if ($value$plusargs("period_ns=%f", period) && period > 0.5 && period < 2.0) begin
        core_high_ns = real'(int'(period * 500.0)) / 1000.0;
        core_low_ns = period - core_high_ns;
      end
    end
    test_name = test;
    u_host.trace = $test$plusargs("trace_registers");
    seed_random(seed);
    init();
    forget_configuration();
    core_phase_ns = real'(draw_below(941)) / 1000.0;
    reg_phase_ns = real'(draw_below(8000)) / 1000.0;
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) begin
      rx_phase_ns[k] = real'(draw_below(1176)) / 1000.0;
    end
    case (test)
      "workload", "skew", "live_add": watchdog_ns = 300000.0;
      "crossings": watchdog_ns = 900000.0;
      default: watchdog_ns = 600000.0;
    endcase
    clocks_running = 1;
    note($sformatf("seed %0d", seed));
    check_model_tables();
    case (test)
      "workload": run_workload();
      "skew": run_skew();
      "realign": run_realign();
      "service": run_service();
      "regs": run_regs();
      "gmp": run_gmp();
      "omfi": run_omfi();
      "resets": run_resets();
      "live_add": run_live_add();
      "crossings": run_crossings();
      default: fail($sformatf("no run named %s", test));
    endcase
    finish_run();
  end

  task automatic finish_run();
    $display("FIGURE cycles %0d", u_monitor.cycle);
    u_monitor.report_port_latency();
    /* verilator unroll_disable */
    for (int c = 0; c < CLIENT_IDS; c++) begin
      if (u_monitor.words[c] > 0 || u_monitor.error_words[c] > 0) begin
        note($sformatf("client %0d: %0d words, %0d starts, %0d whole multiframes, %0d words in corrupt windows of which %0d corrupt",
                       c, u_monitor.words[c], u_monitor.starts[c], u_monitor.complete_multiframes[c],
                       u_monitor.corrupt_words[c], u_monitor.garbage_words[c]));
      end
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL %0d errors in run %s", error_count, test);
    end
  endtask

  // watchdog
  initial begin
    wait (clocks_running);
    #(watchdog_ns);
    fail("watchdog: the run did not finish");
    finish_run();
  end

endmodule
