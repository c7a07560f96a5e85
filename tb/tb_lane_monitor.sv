`timescale 1ns/1ps

module tb_lane_monitor (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic [127:0] cl_data0,
  input logic         cl_valid0,
  input logic [3:0]   cl_id0,
  input logic [127:0] cl_data1,
  input logic         cl_valid1,
  input logic [3:0]   cl_id1,
  input logic [127:0] cl_data2,
  input logic         cl_valid2,
  input logic [3:0]   cl_id2,
  input logic [127:0] cl_data3,
  input logic         cl_valid3,
  input logic [3:0]   cl_id3
);

  import tb_pkg::*;

  // cl_valid may still be high this many cycles after core_rst_n is asserted (synchronizer and register)
  localparam int RESET_GRACE_CYCLES = 4;

  bit  checking = 0;
  longint cycle = 0;
  longint valid_cycles = 0;
  longint lane_words = 0;
  real last_valid_ns = -1.0;
  int  reset_cycles = 0;
  bit  quiet = 0;
  string quiet_reason = "";

  // per client scoreboard
  bit  expected [CLIENT_IDS];
  bit  running [CLIENT_IDS];
  bit  restart_allowed [CLIENT_IDS];
  int  start_low [CLIENT_IDS];
  int  start_high [CLIENT_IDS];
  real corrupt_until_ns [CLIENT_IDS];
  bit  must_restart [CLIENT_IDS];
  int  stop_multiframe [CLIENT_IDS];
  int  last_serial [CLIENT_IDS];
  int  last_multiframe [CLIENT_IDS];
  int  multiframe_words [CLIENT_IDS];
  bit  multiframe_whole [CLIENT_IDS];
  int  words [CLIENT_IDS];
  int  starts [CLIENT_IDS];
  int  corrupt_words [CLIENT_IDS];
  int  complete_multiframes [CLIENT_IDS];
  int  first_multiframe [CLIENT_IDS];
  int  start_multiframe [CLIENT_IDS];
  real multiframe_start_ns [CLIENT_IDS][MULTIFRAMES];
  int  error_words [CLIENT_IDS];
  int  garbage_words [CLIENT_IDS];

  initial begin
    for (int c = 0; c < CLIENT_IDS; c++) begin
      expected[c] = 0;
      running[c] = 0;
      restart_allowed[c] = 0;
      start_low[c] = -1;
      start_high[c] = -1;
      corrupt_until_ns[c] = -1.0;
      must_restart[c] = 0;
      stop_multiframe[c] = -1;
      last_serial[c] = -1;
      last_multiframe[c] = -1;
      multiframe_words[c] = 0;
      multiframe_whole[c] = 0;
      words[c] = 0;
      starts[c] = 0;
      corrupt_words[c] = 0;
      complete_multiframes[c] = 0;
      first_multiframe[c] = -1;
      start_multiframe[c] = -1;
      error_words[c] = 0;
      garbage_words[c] = 0;
      for (int m = 0; m < MULTIFRAMES; m++) begin
        multiframe_start_ns[c][m] = -1.0;
      end
    end
  end

  // expectations set by the test
  function automatic void expect_start(int client, int low, int high);
    expected[client] = 1;
    restart_allowed[client] = 1;
    start_low[client] = low;
    start_high[client] = high;
    stop_multiframe[client] = -1;
  endfunction

  function automatic void allow_gap(int client);
    if (expected[client]) begin
      restart_allowed[client] = 1;
      start_low[client] = -1;
      start_high[client] = -1;
    end
  endfunction

  function automatic void allow_corrupt(int client, real until_ns);
    if (expected[client]) begin
      corrupt_until_ns[client] = until_ns;
      restart_allowed[client] = 1;
      start_low[client] = -1;
      start_high[client] = -1;
    end
  endfunction

  function automatic void expect_stop(int client, int multiframe);
    stop_multiframe[client] = multiframe;
  endfunction

  function automatic void expect_none(int client);
    expected[client] = 0;
    running[client] = 0;
    restart_allowed[client] = 0;
  endfunction

  function automatic void set_quiet(bit on, string reason);
    quiet = on;
    quiet_reason = reason;
  endfunction

  function automatic string client_text(int client);
    return $sformatf("client %0d", client);
  endfunction

  // one word of the lanes
  function automatic void take_word(int lane, logic [3:0] id, logic [127:0] value);
    int client;
    int multiframe;
    int index;
    int serial;
    int owner;
    bit restart;
    client = int'(id);
    lane_words++;
    if (corrupt_until_ns[client] >= 0.0) begin
      if ($realtime < corrupt_until_ns[client]) begin
        corrupt_words[client]++;
        if (value[127:124] != MARK_DATA || int'(value[123:120]) != client ||
            value[47:0] != data_check(int'(value[123:120]), int'(value[119:104]), int'(value[103:80]), int'(value[79:48]))) begin
          garbage_words[client]++;
        end
        return;
      end
      corrupt_until_ns[client] = -1.0;
      must_restart[client] = 1;
    end
    if (!expected[client]) begin
      error_words[client]++;
      fail($sformatf("lane %0d: word for %s, which must carry nothing now (Client start, Register map): 0x%032h",
                     lane, client_text(client), value));
      return;
    end
    if (value[127:124] != MARK_DATA) begin
      error_words[client]++;
      fail($sformatf("lane %0d: %s got a %s word (Tributary slots, GMP): 0x%032h", lane, client_text(client),
                     value[127:124] == MARK_STUFF ? "stuff" :
                     value[127:124] == MARK_UNASSIGNED ? "unassigned slot" : "corrupt or overhead", value));
      return;
    end
    owner = int'(value[123:120]);
    multiframe = int'(value[119:104]);
    index = int'(value[103:80]);
    serial = int'(value[79:48]);
    if (value[47:0] != data_check(owner, multiframe, index, serial)) begin
      error_words[client]++;
      fail($sformatf("lane %0d: %s got a corrupted word (Byte and bit order, descrambling): 0x%032h", lane,
                     client_text(client), value));
      return;
    end
    if (owner != client) begin
      error_words[client]++;
      fail($sformatf("lane %0d: word %0d of client %0d (multiframe %0d) delivered with cl_id %0d", lane, serial,
                     owner, multiframe, client));
      return;
    end
    if (stop_multiframe[client] >= 0 && multiframe >= stop_multiframe[client]) begin
      error_words[client]++;
      fail($sformatf("lane %0d: %s word %0d of multiframe %0d after it was disabled to stop at multiframe %0d",
                     lane, client_text(client), serial, multiframe, stop_multiframe[client]));
      return;
    end
    restart = !running[client] || must_restart[client] || serial != last_serial[client] + 1;
    if (restart) begin
      if (running[client] && !restart_allowed[client]) begin
        error_words[client]++;
        fail($sformatf("lane %0d: %s word %0d (multiframe %0d) follows word %0d: %s", lane, client_text(client),
                       serial, multiframe, last_serial[client],
                       serial > last_serial[client] ? "words lost" : "word repeated or out of order"));
      end else if (!restart_allowed[client]) begin
        error_words[client]++;
        fail($sformatf("lane %0d: %s started unexpectedly with word %0d of multiframe %0d", lane,
                       client_text(client), serial, multiframe));
      end else begin
        if (index != 0) begin
          error_words[client]++;
          fail($sformatf("lane %0d: %s starts inside multiframe %0d with its data word %0d, not at an OMFI 0 mark (Client start)",
                         lane, client_text(client), multiframe, index));
        end
        if (running[client] && serial <= last_serial[client]) begin
          error_words[client]++;
          fail($sformatf("lane %0d: %s restarts with stale word %0d after word %0d", lane, client_text(client),
                         serial, last_serial[client]));
        end
        if (start_low[client] >= 0 && (multiframe < start_low[client] || multiframe > start_high[client])) begin
          error_words[client]++;
          fail($sformatf("lane %0d: %s starts at multiframe %0d, expected %0d%s (Client start)", lane,
                         client_text(client), multiframe, start_low[client],
                         start_high[client] != start_low[client] ? $sformatf(" to %0d", start_high[client]) : ""));
        end
        starts[client]++;
        start_multiframe[client] = multiframe;
        if (first_multiframe[client] < 0) begin
          first_multiframe[client] = multiframe;
        end
      end
      running[client] = 1;
      must_restart[client] = 0;
      restart_allowed[client] = 0;
      start_low[client] = -1;
      start_high[client] = -1;
      multiframe_whole[client] = index == 0;
      last_multiframe[client] = multiframe;
      multiframe_words[client] = 0;
    end
    if (multiframe != last_multiframe[client]) begin
      close_multiframe(client);
      multiframe_whole[client] = index == 0;
      last_multiframe[client] = multiframe;
      multiframe_words[client] = 0;
    end
    if (index == 0) begin
      multiframe_start_ns[client][multiframe] = $realtime;
    end
    multiframe_words[client]++;
    last_serial[client] = serial;
    words[client]++;
  endfunction

  // a multiframe of the client has ended: its word count must be ts x Cm
  function automatic void close_multiframe(int client);
    int wanted;
    if (last_multiframe[client] < 0 || !multiframe_whole[client]) begin
      return;
    end
    wanted = words_in_multiframe(client, last_multiframe[client]);
    if (multiframe_words[client] != wanted) begin
      fail($sformatf("%s: %0d words in multiframe %0d, expected ts x Cm = %0d (GMP)", client_text(client),
                     multiframe_words[client], last_multiframe[client], wanted));
    end else begin
      complete_multiframes[client]++;
    end
  endfunction

  // the last multiframe received is whole, for a client that has stopped
  function automatic void check_last_multiframe(int client);
    int wanted;
    wanted = words_in_multiframe(client, last_multiframe[client]);
    if (!multiframe_whole[client] || multiframe_words[client] != wanted) begin
      fail($sformatf("%s stopped inside multiframe %0d after %0d of %0d words (Register map, ENABLE)",
                     client_text(client), last_multiframe[client], multiframe_words[client], wanted));
    end
  endfunction

  // lanes
  always @(negedge core_clk) begin
    logic [3:0] valid;
    logic [127:0] data [4];
    logic [3:0] id [4];
    cycle++;
    valid = {cl_valid3, cl_valid2, cl_valid1, cl_valid0};
    data[0] = cl_data0;
    data[1] = cl_data1;
    data[2] = cl_data2;
    data[3] = cl_data3;
    id[0] = cl_id0;
    id[1] = cl_id1;
    id[2] = cl_id2;
    id[3] = cl_id3;
    reset_cycles = core_rst_n === 1'b0 ? reset_cycles + 1 : 0;
    if (checking) begin
      if ($isunknown(valid) || $isunknown({id[0], id[1], id[2], id[3]})) begin
        fail($sformatf("cl_valid or cl_id is unknown: valid %b", valid));
      end else begin
        if (!(valid inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111})) begin
          fail($sformatf("cl_valid is %b, words must take lanes 0 to n-1 (Client lanes)", valid));
        end
        if (valid != 0 && reset_cycles > RESET_GRACE_CYCLES) begin
          fail($sformatf("cl_valid %b while core_rst_n is asserted (Resets)", valid));
        end
        if (valid != 0 && quiet) begin
          fail($sformatf("cl_valid %b %s", valid, quiet_reason));
        end
        for (int lane = 0; lane < 4; lane++) begin
          if (!valid[lane] && (data[lane] !== '0 || id[lane] !== '0)) begin
            fail($sformatf("lane %0d: cl_data or cl_id is not 0 while cl_valid is low (Client lanes): id %h data %h",
                           lane, id[lane], data[lane]));
          end
        end
        if (valid != 0) begin
          valid_cycles++;
          last_valid_ns = $realtime;
        end
        for (int lane = 0; lane < 4; lane++) begin
          if (valid[lane]) begin
            take_word(lane, id[lane], data[lane]);
          end
        end
      end
    end
  end

  // port latency: for each data word of the slice that arrives last at its frame position, from the
  // rx_clk edge that samples its first byte to the core_clk edge that puts it on a lane
  int  core_edges = 0;
  real core_edge_ns [EDGE_HISTORY];
  int  port_latency_words = 0;
  int  port_latency_candidates = 0;
  int  port_latency_idle = 0;
  real port_latency_least_ns = 0.0;
  real port_latency_most_ns = 0.0;
  real crossing_least_ns = 0.0;
  real crossing_most_ns = 0.0;
  int  partition_least = 0;
  int  partition_most = 0;
  int  top_least = 0;
  int  top_most = 0;
  real core_period_ns = 0.0;

  always @(posedge core_clk) begin
    core_edges++;
    core_edge_ns[core_edges % EDGE_HISTORY] = $realtime;
  end

  function automatic int position_row(int slice, int word, int mfas, real first_ns);
    for (int row = 0; row < LATENCY_FRAMES; row++) begin
      if (port_frame[slice][row][word] >= 0 && port_mfas[slice][row][word] == mfas &&
          port_first_ns[slice][row][word] > first_ns - POSITION_WINDOW_NS &&
          port_first_ns[slice][row][word] < first_ns + POSITION_WINDOW_NS) begin
        return row;
      end
    end
    return -1;
  endfunction

  function automatic void measure_port_latency(int lane, logic [127:0] value);
    int client;
    int serial;
    int entry;
    int slice;
    int frame;
    int word;
    int row;
    int other_row;
    int edge_number;
    int edges;
    int partition;
    int top;
    real first_ns;
    real write_ns;
    real lane_ns;
    real latency_ns;
    real start_ns;
    if (value[127:124] != MARK_DATA ||
        value[47:0] != data_check(int'(value[123:120]), int'(value[119:104]), int'(value[103:80]), int'(value[79:48]))) begin
      return;
    end
    client = int'(value[123:120]);
    serial = int'(value[79:48]);
    entry = serial % LATENCY_SERIALS;
    if (sent_serial[client][entry] != serial) begin
      return;
    end
    slice = sent_slice[client][entry];
    frame = sent_frame[client][entry];
    word = sent_word[client][entry];
    row = frame % LATENCY_FRAMES;
    lane_ns = core_edge_ns[core_edges % EDGE_HISTORY];
    first_ns = port_first_ns[slice][row][word];
    if (port_frame[slice][row][word] != frame || !port_written(slice, row, word) ||
        lane_ns - first_ns > POSITION_WINDOW_NS) begin
      return;
    end
    port_latency_candidates++;

    // a slip moves a slice's words against the design's frame positions until it has framed again
    for (int s = 0; s < SLICES; s++) begin
      if (port_slip_ns[s] > first_ns - SLIP_SETTLE_NS && port_slip_ns[s] <= lane_ns) begin
        return;
      end
    end

    // the word counts when no other slice's word of the same position was written into its FIFO later
    write_ns = port_write_ns(slice, row, word);
    for (int s = 0; s < SLICES; s++) begin
      if (s != slice) begin
        other_row = position_row(s, word, port_mfas[slice][row][word], first_ns);
        if (other_row >= 0) begin
          if (!port_written(s, other_row, word) || port_write_ns(s, other_row, word) > write_ns) begin
            return;
          end
        end
      end
    end

    // core_clk edges after the FIFO write, up to the lane edge; T0 is the CROSSING_CORE_EDGES-th of them
    edges = 0;
    edge_number = core_edges;
    while (edges < EDGE_HISTORY - 1 && core_edge_ns[edge_number % EDGE_HISTORY] > write_ns + 0.0001) begin
      edges++;
      edge_number--;
    end
    top = edges - CROSSING_CORE_EDGES;
    start_ns = core_edge_ns[(edge_number + CROSSING_CORE_EDGES) % EDGE_HISTORY];
    partition = port_next_edge[slice][row][word] - port_first_edge[slice][row][word] + WRITE_RX_EDGES;
    latency_ns = lane_ns - first_ns;
    core_period_ns = core_edge_ns[core_edges % EDGE_HISTORY] - core_edge_ns[(core_edges - 1) % EDGE_HISTORY];
    if (port_latency_words == 0 || latency_ns < port_latency_least_ns) begin
      port_latency_least_ns = latency_ns;
    end
    if (port_latency_words == 0 || latency_ns > port_latency_most_ns) begin
      port_latency_most_ns = latency_ns;
    end
    if (port_latency_words == 0 || start_ns - write_ns < crossing_least_ns) begin
      crossing_least_ns = start_ns - write_ns;
    end
    if (port_latency_words == 0 || start_ns - write_ns > crossing_most_ns) begin
      crossing_most_ns = start_ns - write_ns;
    end
    if (port_latency_words == 0 || partition < partition_least) begin
      partition_least = partition;
    end
    if (port_latency_words == 0 || partition > partition_most) begin
      partition_most = partition;
    end
    if (port_latency_words == 0 || top < top_least) begin
      top_least = top;
    end
    if (port_latency_words == 0 || top > top_most) begin
      top_most = top;
    end
    if (partition > WRITE_RX_EDGES + 1) begin
      port_latency_idle++;
    end
    port_latency_words++;
    if (top > TOP_LATENCY_LIMIT) begin
      fail($sformatf("lane %0d: word %0d of client %0d from slice %0d took %0d core cycles from T0 to the lane (%0.3f ns from rx_data%0d), above the limit of %0d (Latency)",
                     lane, serial, client, slice, top, latency_ns, slice, TOP_LATENCY_LIMIT));
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      if (cl_valid0 === 1'b1) begin
        measure_port_latency(0, cl_data0);
      end
      if (cl_valid1 === 1'b1) begin
        measure_port_latency(1, cl_data1);
      end
      if (cl_valid2 === 1'b1) begin
        measure_port_latency(2, cl_data2);
      end
      if (cl_valid3 === 1'b1) begin
        measure_port_latency(3, cl_data3);
      end
    end
  end

  function automatic void report_port_latency();
    if (port_latency_words == 0) begin
      if (port_latency_candidates > 0) begin
        fail("words reached the lanes, but none of the last slice was measured from the ports");
      end else begin
        note("port latency: no data word reached the lanes");
      end
      return;
    end
    $display("FIGURE %s %0.3f", PORT_LATENCY_FIGURE, port_latency_most_ns);
    note($sformatf("port latency of %0d words of the last slice: %0.3f to %0.3f ns (%0.2f to %0.2f core cycles); partition %0d to %0d rx cycles (%0d words after an idle rx cycle), crossing %0.3f to %0.3f ns, top share %0d to %0d core cycles, limit %0d",
                   port_latency_words, port_latency_least_ns, port_latency_most_ns,
                   port_latency_least_ns / core_period_ns, port_latency_most_ns / core_period_ns,
                   partition_least, partition_most, port_latency_idle, crossing_least_ns, crossing_most_ns,
                   top_least, top_most, TOP_LATENCY_LIMIT));
  endfunction

endmodule
