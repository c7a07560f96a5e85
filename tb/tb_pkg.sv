`timescale 1ns/1ps

package tb_pkg;

  // frame geometry
  localparam int WORDS_PER_ROW   = 239;
  localparam int WORDS_PER_FRAME = 956;
  localparam int PAYLOAD_WORDS   = 952;
  localparam int GMP_P           = 952;
  localparam int SLICES          = 4;
  localparam int SLOTS           = 80;
  localparam int OMFI_FRAMES     = 20;

  // bench limits
  localparam int CLIENT_IDS = 16;
  localparam int MULTIFRAMES = 512;
  localparam int PLANS      = 8;
  localparam int EPOCHS     = 64;
  localparam int HISTORY    = 32;
  localparam int MAX_PRINTED_ERRORS = 40;

  // register map
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CONTROL       = 12'h001;
  localparam logic [11:0] ADDR_ALARM_FRAMES  = 12'h002;
  localparam logic [11:0] ADDR_STATUS        = 12'h003;
  localparam logic [11:0] ADDR_ALARM         = 12'h004;
  localparam logic [11:0] ADDR_SKEW          = 12'h005;
  localparam logic [11:0] ADDR_BIP_COUNT     = 12'h008;
  localparam logic [11:0] ADDR_OH_CTRL       = 12'h00C;
  localparam logic [11:0] ADDR_OH_DATA       = 12'h010;
  localparam logic [11:0] ADDR_CLIENT_CTRL   = 12'h020;
  localparam logic [11:0] ADDR_CLIENT_STATUS = 12'h030;
  localparam logic [11:0] ADDR_SLOTMAP       = 12'h040;
  localparam logic [11:0] ADDR_MSI           = 12'h090;
  localparam logic [31:0] ID_VALUE           = 32'h4C474D58;
  localparam int ALARM_FRAMES_RESET          = 2584;

  // status and alarm bits
  localparam int BIT_ALIGNED         = 12;
  localparam int BIT_DESKEW_OVERFLOW = 12;
  localparam int BIT_REALIGN         = 13;
  localparam int BIT_JC_CRC          = 14;

  // minimum reset lengths in ns
  localparam real RX_RESET_NS   = 40.0;
  localparam real CORE_RESET_NS = 80.0;
  localparam real REG_RESET_NS  = 40.0;

  // word markers
  localparam logic [3:0] MARK_DATA       = 4'hD;
  localparam logic [3:0] MARK_STUFF      = 4'h5;
  localparam logic [3:0] MARK_UNASSIGNED = 4'hA;

  // error count and report
  int error_count = 0;
  string test_name = "";

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_PRINTED_ERRORS) begin
      $display("BENCH FAIL %0.3f ns [%s] %s", $realtime, test_name, message);
    end
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

  // random numbers, own generator so that every simulator draws the same
  logic [31:0] random_state = 32'h1234_5678;

  function automatic void seed_random(int seed);
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    void'(draw());
    void'(draw());
  endfunction

  function automatic logic [31:0] draw();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic int draw_below(int limit);
    return int'(draw() % 32'(limit));
  endfunction

  // mixing function for payload checks and filler
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = x ^ (x >> 30);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 27);
    x = x * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 31);
    return x;
  endfunction

  // frame synchronous scrambler, keystream for every byte position of a frame
  logic [127:0] keystream [WORDS_PER_FRAME];

  function automatic void build_keystream();
    logic [15:0] state;
    logic [127:0] word;
    int bit_index;
    state = 16'hFFFF;
    /* verilator unroll_disable */
    for (int w = 0; w < WORDS_PER_FRAME; w++) begin
      word = '0;
      /* verilator unroll_disable */
      for (int b = 0; b < 128; b++) begin
        bit_index = 128 * w + b;
        if (bit_index >= 48) begin
          word[127 - b] = state[15];
          state = {state[14:0], state[0] ^ state[2] ^ state[11] ^ state[15]};
        end
      end
      keystream[w] = word;
    end
  endfunction

  // justification control
  function automatic logic [7:0] crc8(logic [15:0] value);
    logic [7:0] crc;
    logic feedback;
    crc = '0;
    /* verilator unroll_disable */
    for (int b = 15; b >= 0; b--) begin
      feedback = crc[7] ^ value[b];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 8'h0D;
      end
    end
    return crc;
  endfunction

  function automatic logic [23:0] jc_bytes(int cm, logic ii, logic di, logic bad_crc);
    logic [9:0] c;
    logic [7:0] jc1;
    logic [7:0] jc2;
    logic [7:0] jc3;
    c = 10'(cm);
    jc1 = c[9:2];
    jc2 = {c[1:0], 4'b0000, ii, di};
    jc3 = crc8({jc1, jc2});
    if (bad_crc) begin
      jc3 = jc3 ^ 8'h24;
    end
    return {jc1, jc2, jc3};
  endfunction

  // gmp decision for word j (1 to 952) of a multiframe
  function automatic bit gmp_data(int j, int cm);
    return ((j * cm) % GMP_P) < cm;
  endfunction

  // data words before gmp word j of a multiframe
  function automatic int gmp_data_before(int j, int cm);
    return ((j - 1) * cm) / GMP_P;
  endfunction

  // payload words
  function automatic logic [47:0] data_check(int client, int multiframe, int index, int serial);
    logic [63:0] x;
    x = {8'(client), 24'(multiframe), 32'(index)} ^ mix64({32'(serial), 32'h5EED_C0DE});
    return mix64(x)[47:0];
  endfunction

  function automatic logic [127:0] data_word(int client, int multiframe, int index, int serial);
    return {MARK_DATA, 4'(client), 16'(multiframe), 24'(index), 32'(serial),
            data_check(client, multiframe, index, serial)};
  endfunction

  function automatic logic [127:0] stuff_word(int client, int multiframe, int gmp_word, int rank);
    logic [63:0] x;
    x = mix64({8'(client), 16'(multiframe), 16'(gmp_word), 8'(rank), 16'h57FF});
    return {MARK_STUFF, 4'(client), 16'(multiframe), 16'(gmp_word), 8'(rank), 16'hFFFF, x};
  endfunction

  function automatic logic [127:0] unassigned_word(int slot, int multiframe, int round);
    logic [63:0] x;
    x = mix64({8'(slot), 16'(multiframe), 16'(round), 24'hA55A00});
    return {MARK_UNASSIGNED, 4'h0, 8'(slot), 16'(multiframe), 16'(round), 16'h0, x};
  endfunction

  // overhead filler bytes, different in every frame
  function automatic logic [7:0] overhead_fill(int slice, int frame, int row, int column);
    return mix64({8'(slice), 32'(frame), 8'(row), 8'(column), 8'h0F})[7:0];
  endfunction

  function automatic logic [7:0] msi_byte(int slot, bit in_use);
    return {in_use, 7'(slot)};
  endfunction

  // line plan: which client each slot carries, per multiframe
  int plan_slot [PLANS][SLOTS];
  int plan_ts [PLANS][CLIENT_IDS];
  int plan_rank [PLANS][SLOTS];
  int plan_first [PLANS][CLIENT_IDS];
  int plan_of_multiframe [MULTIFRAMES];

  // justification control sent in each multiframe, and the Cm that the mapper uses
  int jc_value [CLIENT_IDS][MULTIFRAMES];
  bit jc_bad [CLIENT_IDS][MULTIFRAMES];
  bit jc_ii [CLIENT_IDS][MULTIFRAMES];
  bit jc_di [CLIENT_IDS][MULTIFRAMES];
  int cm_initial [CLIENT_IDS];
  int cm_used [CLIENT_IDS][MULTIFRAMES];
  int serial_base [CLIENT_IDS][MULTIFRAMES];

  function automatic void clear_plan(int plan);
    /* verilator unroll_disable */
    for (int e = 0; e < SLOTS; e++) begin
      plan_slot[plan][e] = -1;
    end
  endfunction

  function automatic void use_plan_from(int multiframe, int plan);
    /* verilator unroll_disable */
    for (int m = multiframe; m < MULTIFRAMES; m++) begin
      plan_of_multiframe[m] = plan;
    end
  endfunction

  function automatic void set_cm_from(int client, int multiframe, int cm);
    /* verilator unroll_disable */
    for (int m = multiframe; m < MULTIFRAMES; m++) begin
      jc_value[client][m] = cm;
      jc_bad[client][m] = 0;
    end
    if (multiframe == 0) begin
      cm_initial[client] = cm;
    end
  endfunction

  // slot order of a client: slot within the slice first, slice second
  function automatic int slot_order(int slot);
    return (slot % 20) * 4 + slot / 20;
  endfunction

  function automatic void commit_plan();
    int order;
    int best;
    bit accept;
    /* verilator unroll_disable */
    for (int p = 0; p < PLANS; p++) begin
      /* verilator unroll_disable */
      for (int c = 0; c < CLIENT_IDS; c++) begin
        plan_ts[p][c] = 0;
        plan_first[p][c] = -1;
      end
      /* verilator unroll_disable */
      for (int position = 0; position < SLOTS; position++) begin
        /* verilator unroll_disable */
        for (int e = 0; e < SLOTS; e++) begin
          if (slot_order(e) == position && plan_slot[p][e] >= 0) begin
            plan_rank[p][e] = plan_ts[p][plan_slot[p][e]];
            if (plan_ts[p][plan_slot[p][e]] == 0) begin
              plan_first[p][plan_slot[p][e]] = e;
            end
            plan_ts[p][plan_slot[p][e]]++;
          end
        end
      end
    end
    /* verilator unroll_disable */
    for (int c = 0; c < CLIENT_IDS; c++) begin
      cm_used[c][0] = cm_initial[c];
      serial_base[c][0] = 0;
      /* verilator unroll_disable */
      for (int m = 0; m + 1 < MULTIFRAMES; m++) begin
        accept = !jc_bad[c][m] && jc_value[c][m] <= GMP_P;
        cm_used[c][m + 1] = accept ? jc_value[c][m] : cm_used[c][m];
        serial_base[c][m + 1] = serial_base[c][m] + plan_ts[plan_of_multiframe[m]][c] * cm_used[c][m];
      end
    end
  endfunction

  function automatic int words_in_multiframe(int client, int multiframe);
    return plan_ts[plan_of_multiframe[multiframe]][client] * cm_used[client][multiframe];
  endfunction

  function automatic bit jc_accepted(int client, int multiframe);
    return !jc_bad[client][multiframe] && jc_value[client][multiframe] <= GMP_P;
  endfunction

  // frame numbering: epochs of MFAS and OMFI that the line jumps between
  int epoch_count = 1;
  int epoch_frame [EPOCHS];
  int epoch_omfi_count [EPOCHS];
  int epoch_mfas [EPOCHS];

  function automatic int epoch_of(int frame);
    int e;
    e = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < epoch_count; i++) begin
      if (epoch_frame[i] <= frame) begin
        e = i;
      end
    end
    return e;
  endfunction

  function automatic int omfi_count(int frame);
    int e;
    e = epoch_of(frame);
    return epoch_omfi_count[e] + frame - epoch_frame[e];
  endfunction

  function automatic int frame_omfi(int frame);
    return omfi_count(frame) % OMFI_FRAMES;
  endfunction

  function automatic int frame_multiframe(int frame);
    return omfi_count(frame) / OMFI_FRAMES;
  endfunction

  function automatic int frame_mfas(int frame);
    int e;
    e = epoch_of(frame);
    return (epoch_mfas[e] + frame - epoch_frame[e]) % 256;
  endfunction

  function automatic void start_line(int mfas, int omfi);
    epoch_count = 1;
    epoch_frame[0] = 0;
    epoch_mfas[0] = mfas;
    epoch_omfi_count[0] = OMFI_FRAMES + omfi;
  endfunction

  // from the given frame on, MFAS restarts at mfas; OMFI runs on, or restarts at omfi when omfi >= 0
  function automatic void jump_line(int frame, int mfas, int omfi);
    epoch_frame[epoch_count] = frame;
    epoch_mfas[epoch_count] = mfas;
    if (omfi < 0) begin
      epoch_omfi_count[epoch_count] = omfi_count(frame);
    end else begin
      epoch_omfi_count[epoch_count] = OMFI_FRAMES * (frame_multiframe(frame - 1) + 1) + omfi;
    end
    epoch_count++;
  endfunction

  // slice sources, indexed by slice
  bit  source_run [SLICES];
  real source_start_ns [SLICES];
  int  source_rate_numerator [SLICES];
  int  source_rate_denominator [SLICES];
  int  source_offset [SLICES];
  int  source_slip_bytes [SLICES];
  int  source_gap_cycles [SLICES];
  bit  source_garbage [SLICES];
  bit  source_mfas_stuck [SLICES];
  int  source_bip_from [SLICES];
  int  source_bip_to [SLICES];
  logic [7:0] source_bip_mask [SLICES];
  int  source_frame [SLICES];
  real source_mfas0_ns [SLICES];
  int  source_mfas0_frame [SLICES];

  function automatic void reset_sources();
    /* verilator unroll_disable */
    for (int s = 0; s < SLICES; s++) begin
      source_run[s] = 0;
      source_start_ns[s] = 0.0;
      source_rate_numerator[s] = 1;
      source_rate_denominator[s] = 1;
      source_offset[s] = 0;
      source_slip_bytes[s] = 0;
      source_gap_cycles[s] = 0;
      source_garbage[s] = 0;
      source_mfas_stuck[s] = 0;
      source_bip_from[s] = -1;
      source_bip_to[s] = -1;
      source_bip_mask[s] = 8'h00;
      source_frame[s] = -1;
      source_mfas0_ns[s] = 0.0;
      source_mfas0_frame[s] = -1;
    end
  endfunction

  function automatic int popcount8(logic [7:0] value);
    int n;
    n = 0;
    /* verilator unroll_disable */
    for (int b = 0; b < 8; b++) begin
      n += int'(value[b]);
    end
    return n;
  endfunction

  function automatic void init();
    build_keystream();
    reset_sources();
    /* verilator unroll_disable */
    for (int p = 0; p < PLANS; p++) begin
      clear_plan(p);
    end
    use_plan_from(0, 0);
    /* verilator unroll_disable */
    for (int c = 0; c < CLIENT_IDS; c++) begin
      cm_initial[c] = 0;
      /* verilator unroll_disable */
      for (int m = 0; m < MULTIFRAMES; m++) begin
        jc_value[c][m] = 0;
        jc_bad[c][m] = 0;
        jc_ii[c][m] = 0;
        jc_di[c][m] = 0;
      end
    end
    start_line(250, 14);
    commit_plan();
  endfunction

  // port latency of the last slice's words
  localparam string PORT_LATENCY_FIGURE = "port_latency_ns";
  localparam int    TOP_LATENCY_LIMIT   = 10;
  localparam int    WRITE_RX_EDGES      = 7;
  localparam int    CROSSING_CORE_EDGES = 4;
  localparam int    LATENCY_FRAMES      = 4;
  localparam int    LATENCY_SERIALS     = 4096;
  localparam int    EDGE_HISTORY        = 512;
  localparam real   POSITION_WINDOW_NS  = 500.0;
  localparam real   SLIP_SETTLE_NS      = 12000.0;

  // each frame position of a slice, by frame modulo LATENCY_FRAMES: the rx_clk edges that sampled the
  // port word with its first byte and the port word after it (-1 until sampled)
  int  port_frame [SLICES][LATENCY_FRAMES][WORDS_PER_FRAME];
  int  port_mfas [SLICES][LATENCY_FRAMES][WORDS_PER_FRAME];
  real port_first_ns [SLICES][LATENCY_FRAMES][WORDS_PER_FRAME];
  int  port_first_edge [SLICES][LATENCY_FRAMES][WORDS_PER_FRAME];
  int  port_next_edge [SLICES][LATENCY_FRAMES][WORDS_PER_FRAME];

  // rising edges of the receive clocks, and the last slip of each slice
  int  port_edges [SLICES];
  real port_edge_ns [SLICES][EDGE_HISTORY];
  real port_slip_ns [SLICES];

  // slice, frame and word of each data word sent, by client and serial modulo LATENCY_SERIALS
  int  sent_serial [CLIENT_IDS][LATENCY_SERIALS];
  int  sent_slice [CLIENT_IDS][LATENCY_SERIALS];
  int  sent_frame [CLIENT_IDS][LATENCY_SERIALS];
  int  sent_word [CLIENT_IDS][LATENCY_SERIALS];

  // each source clears its own slice's records and a quarter of the clients'
  function automatic void clear_port_records(int slice);
    port_edges[slice] = 0;
    port_slip_ns[slice] = -1.0e9;
    /* verilator unroll_disable */
    for (int row = 0; row < LATENCY_FRAMES; row++) begin
      /* verilator unroll_disable */
      for (int word = 0; word < WORDS_PER_FRAME; word++) begin
        port_frame[slice][row][word] = -1;
        port_next_edge[slice][row][word] = -1;
      end
    end
    /* verilator unroll_disable */
    for (int client = slice; client < CLIENT_IDS; client += SLICES) begin
      /* verilator unroll_disable */
      for (int entry = 0; entry < LATENCY_SERIALS; entry++) begin
        sent_serial[client][entry] = -1;
      end
    end
  endfunction

  // the frame word is written into the slice FIFO WRITE_RX_EDGES edges after its next port word
  function automatic bit port_written(int slice, int row, int word);
    int edge_number;
    if (port_next_edge[slice][row][word] < 0) begin
      return 0;
    end
    edge_number = port_next_edge[slice][row][word] + WRITE_RX_EDGES;
    return edge_number <= port_edges[slice] && port_edges[slice] - edge_number < EDGE_HISTORY;
  endfunction

  function automatic real port_write_ns(int slice, int row, int word);
    return port_edge_ns[slice][(port_next_edge[slice][row][word] + WRITE_RX_EDGES) % EDGE_HISTORY];
  endfunction

endpackage
