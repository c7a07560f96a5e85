`timescale 1ns/1ps

module tb_slice_source #(
  parameter int SLICE = 0
) (
  input  logic         rx_clk,
  output logic [127:0] rx_data,
  output logic         rx_valid
);

  import tb_pkg::*;

  // generator position
  int frame = 0;
  int word = 0;
  int frame_omfi_value = 0;
  int frame_multiframe_value = 0;
  int frame_mfas_value = 0;
  int frame_plan = 0;

  // bip-8 over the opu area of the last frames
  logic [7:0] bip_running = 8'h00;
  logic [7:0] bip_of_frame [4];

  // overhead sent, for snapshot checks
  logic [127:0] overhead_history [HISTORY][4];
  int overhead_frame [HISTORY];

  // byte stream between the frame and the input words
  logic [511:0] stream = '0;
  int stream_bytes = 0;
  int rate_accumulator = 0;
  bit started = 0;
  logic [31:0] junk_state = 32'h0;

  initial begin
    rx_data = '0;
    rx_valid = 1'b0;
    for (int i = 0; i < 4; i++) begin
      bip_of_frame[i] = 8'h00;
    end
    for (int i = 0; i < HISTORY; i++) begin
      overhead_frame[i] = -1;
      for (int r = 0; r < 4; r++) begin
        overhead_history[i][r] = '0;
      end
    end
    clear_port_records(SLICE);
  end

  function automatic logic [31:0] junk();
    junk_state = junk_state ^ (junk_state << 13);
    junk_state = junk_state ^ (junk_state >> 17);
    junk_state = junk_state ^ (junk_state << 5);
    return junk_state;
  endfunction

  function automatic logic [127:0] junk_word();
    return {junk(), junk(), junk(), junk()};
  endfunction

  function automatic logic [7:0] fold_bytes(logic [127:0] value);
    logic [7:0] x;
    x = 8'h00;
    for (int i = 0; i < 16; i++) begin
      x = x ^ value[8 * i +: 8];
    end
    return x;
  endfunction

  function automatic logic [7:0] psi_byte(int mfas);
    int slot;
    if (mfas == 0) begin
      return 8'h22;
    end
    if (mfas == 1) begin
      return 8'h00;
    end
    if (mfas >= 2 && mfas < 22) begin
      slot = 20 * SLICE + mfas - 2;
      return msi_byte(slot, plan_slot[frame_plan][slot] >= 0);
    end
    return overhead_fill(SLICE, 255, 3, mfas);
  endfunction

  // justification control of the slot whose tributary slot overhead this frame carries
  function automatic logic [23:0] tributary_overhead();
    int slot;
    int client;
    int decoy;
    slot = 20 * SLICE + frame_omfi_value;
    client = plan_slot[frame_plan][slot];
    if (client >= 0 && plan_first[frame_plan][client] == slot) begin
      return jc_bytes(jc_value[client][frame_multiframe_value], jc_ii[client][frame_multiframe_value],
                      jc_di[client][frame_multiframe_value], jc_bad[client][frame_multiframe_value]);
    end
    // other slots carry a well-formed control with another Cm, so that taking it would show
    decoy = (37 * slot + 101 * frame_multiframe_value) % 900 + 11;
    return jc_bytes(decoy, 1'b1, 1'b0, 1'b0);
  endfunction

  function automatic logic [127:0] overhead_word(int row);
    logic [127:0] value;
    logic [23:0] jc;
    for (int column = 0; column < 16; column++) begin
      value[127 - 8 * column -: 8] = overhead_fill(SLICE, frame, row, column);
    end
    jc = tributary_overhead();
    if (row == 0) begin
      value[127:80] = 48'hF6F6_F628_2828;
      value[79:72] = 8'(frame_mfas_value);
      if (source_mfas_stuck[SLICE]) begin
        value[79:72] = 8'h5A;
      end
      value[63:56] = bip_of_frame[(frame + 2) % 4];
      if (frame >= source_bip_from[SLICE] && frame <= source_bip_to[SLICE]) begin
        value[63:56] = value[63:56] ^ source_bip_mask[SLICE];
      end
      value[7:0] = jc[23:16];
    end else if (row == 1) begin
      value[7:0] = jc[15:8];
    end else if (row == 2) begin
      value[7:0] = jc[7:0];
    end else begin
      value[15:8] = psi_byte(frame_mfas_value);
      value[7:0] = 8'(frame_omfi_value);
    end
    return value;
  endfunction

  function automatic logic [127:0] payload_word(int position);
    int slot_count;
    int slot;
    int round;
    int client;
    int cm;
    int index;
    slot_count = PAYLOAD_WORDS * frame_omfi_value + position;
    slot = 20 * SLICE + slot_count % 20;
    round = slot_count / 20;
    client = plan_slot[frame_plan][slot];
    if (client < 0) begin
      return unassigned_word(slot, frame_multiframe_value, round);
    end
    cm = cm_used[client][frame_multiframe_value];
    if (!gmp_data(round + 1, cm)) begin
      return stuff_word(client, frame_multiframe_value, round + 1, plan_rank[frame_plan][slot]);
    end
    index = plan_ts[frame_plan][client] * gmp_data_before(round + 1, cm) + plan_rank[frame_plan][slot];
    return data_word(client, frame_multiframe_value, index, serial_base[client][frame_multiframe_value] + index);
  endfunction

  // frame words by the stream byte that holds their first byte, then by the port word that sent it
  int queued_frame [8];
  int queued_word [8];
  int queued_mfas [8];
  int queued_byte [8];
  int queued_count = 0;
  int sent_now_frame [8];
  int sent_now_word [8];
  int sent_now_mfas [8];
  int sent_now_count = 0;
  int sampled_row [8];
  int sampled_word [8];
  int sampled_count = 0;

  function automatic void track_frame_word(logic [127:0] plain, int index);
    int client;
    int serial;
    int entry;
    if (queued_count == 8) begin
      fail($sformatf("slice %0d: more frame words in the stream than the latency bookkeeping holds", SLICE));
      queued_count = 0;
    end
    queued_frame[queued_count] = frame;
    queued_word[queued_count] = index;
    queued_mfas[queued_count] = frame_mfas_value;
    queued_byte[queued_count] = stream_bytes;
    queued_count++;
    if (index % WORDS_PER_ROW != 0 && plain[127:124] == MARK_DATA) begin
      client = int'(plain[123:120]);
      serial = int'(plain[79:48]);
      entry = serial % LATENCY_SERIALS;
      sent_serial[client][entry] = serial;
      sent_slice[client][entry] = SLICE;
      sent_frame[client][entry] = frame;
      sent_word[client][entry] = index;
    end
  endfunction

  // a slip moves the words behind it forward; a word whose first byte is dropped starts in the next port word
  function automatic void slip_frame_words(int bytes);
    for (int i = 0; i < queued_count; i++) begin
      queued_byte[i] = queued_byte[i] > bytes ? queued_byte[i] - bytes : 0;
    end
    port_slip_ns[SLICE] = $realtime;
  endfunction

  // words starting in the first 16 bytes leave in this port word, also when junk replaces it
  function automatic void send_frame_words();
    int kept;
    kept = 0;
    for (int i = 0; i < queued_count; i++) begin
      if (queued_byte[i] < 16) begin
        sent_now_frame[sent_now_count] = queued_frame[i];
        sent_now_word[sent_now_count] = queued_word[i];
        sent_now_mfas[sent_now_count] = queued_mfas[i];
        sent_now_count++;
      end else begin
        queued_frame[kept] = queued_frame[i];
        queued_word[kept] = queued_word[i];
        queued_mfas[kept] = queued_mfas[i];
        queued_byte[kept] = queued_byte[i] - 16;
        kept++;
      end
    end
    queued_count = kept;
  endfunction

  // the design samples rx_data at the rising edge after the source drives it
  always @(posedge rx_clk) begin
    int row;
    port_edges[SLICE]++;
    port_edge_ns[SLICE][port_edges[SLICE] % EDGE_HISTORY] = $realtime;
    if (rx_valid === 1'b1) begin
      for (int i = 0; i < sampled_count; i++) begin
        port_next_edge[SLICE][sampled_row[i]][sampled_word[i]] = port_edges[SLICE];
      end
      for (int i = 0; i < sent_now_count; i++) begin
        row = sent_now_frame[i] % LATENCY_FRAMES;
        port_frame[SLICE][row][sent_now_word[i]] = sent_now_frame[i];
        port_mfas[SLICE][row][sent_now_word[i]] = sent_now_mfas[i];
        port_first_ns[SLICE][row][sent_now_word[i]] = $realtime;
        port_first_edge[SLICE][row][sent_now_word[i]] = port_edges[SLICE];
        port_next_edge[SLICE][row][sent_now_word[i]] = -1;
        sampled_row[i] = row;
        sampled_word[i] = sent_now_word[i];
      end
      sampled_count = sent_now_count;
      sent_now_count = 0;
    end
  end

  // back to frame 0 with no history, as at the start of a run
  function automatic void rewind();
    frame = 0;
    word = 0;
    started = 0;
    stream = '0;
    stream_bytes = 0;
    rate_accumulator = 0;
    bip_running = 8'h00;
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      bip_of_frame[i] = 8'h00;
    end
    /* verilator unroll_disable */
    for (int i = 0; i < HISTORY; i++) begin
      overhead_frame[i] = -1;
    end
    queued_count = 0;
    sent_now_count = 0;
    sampled_count = 0;
    clear_port_records(SLICE);
  endfunction

  // words that the line sends while the receive clock is stopped are lost: no port latency is kept for
  // them, and the words behind them are counted as after a slip
  bit skipping = 0;

  int skip_count = 0;
  event skip_request;

  // the source's own process makes the lost words, so that the generator is built once
  initial begin
    forever begin
      @(skip_request);
      skipping = 1;
      repeat (skip_count) begin
        void'(next_frame_word());
      end
      skipping = 0;
      port_slip_ns[SLICE] = $realtime;
      skip_count = 0;
    end
  end

  task automatic skip_words(int count);
    skip_count = count;
    -> skip_request;
    wait (skip_count == 0);
  endtask

  // next frame word, scrambled, with the bookkeeping of its frame
  function automatic logic [127:0] next_frame_word();
    logic [127:0] plain;
    int index;
    int row;
    int column;
    if (word == 0) begin
      frame_omfi_value = frame_omfi(frame);
      frame_multiframe_value = frame_multiframe(frame);
      frame_mfas_value = frame_mfas(frame);
      if (frame_multiframe_value >= MULTIFRAMES - 1) begin
        fail($sformatf("slice %0d: the run is longer than the bench's %0d multiframes", SLICE, MULTIFRAMES));
        frame_multiframe_value = MULTIFRAMES - 2;
      end
      frame_plan = plan_of_multiframe[frame_multiframe_value];
      source_frame[SLICE] = frame;
      if (frame_mfas_value == 0) begin
        source_mfas0_ns[SLICE] = $realtime;
        source_mfas0_frame[SLICE] = frame;
      end
      overhead_frame[frame % HISTORY] = frame;
    end
    index = word;
    row = index / WORDS_PER_ROW;
    column = index % WORDS_PER_ROW;
    if (column == 0) begin
      plain = overhead_word(row);
      overhead_history[frame % HISTORY][row] = plain;
      bip_running = bip_running ^ plain[15:8] ^ plain[7:0];
    end else begin
      plain = payload_word(238 * row + column - 1);
      bip_running = bip_running ^ fold_bytes(plain);
    end
    if (!skipping) begin
      track_frame_word(plain, index);
    end
    word++;
    if (word == WORDS_PER_FRAME) begin
      bip_of_frame[frame % 4] = bip_running;
      bip_running = 8'h00;
      word = 0;
      frame++;
    end
    return plain ^ keystream[index];
  endfunction

  // input cycles
  always @(negedge rx_clk) begin
    logic take;
    logic [127:0] out;
    take = 1'b0;
    if (source_run[SLICE] && $realtime >= source_start_ns[SLICE]) begin
      if (!started) begin
        started = 1;
        junk_state = 32'hC0FF_EE00 + 32'(SLICE) * 32'h0101_0101 + draw();
        stream_bytes = source_offset[SLICE];
        stream = {junk_word(), 384'h0};
      end
      rate_accumulator += source_rate_numerator[SLICE];
      if (rate_accumulator >= source_rate_denominator[SLICE]) begin
        rate_accumulator -= source_rate_denominator[SLICE];
        take = 1'b1;
      end
      if (source_gap_cycles[SLICE] > 0) begin
        source_gap_cycles[SLICE]--;
        take = 1'b0;
      end
    end
    if (take) begin
      while (stream_bytes < 16 + source_slip_bytes[SLICE]) begin
        stream[511 - 8 * stream_bytes -: 128] = next_frame_word();
        stream_bytes += 16;
      end
      if (source_slip_bytes[SLICE] > 0) begin
        stream = stream << (8 * source_slip_bytes[SLICE]);
        stream_bytes -= source_slip_bytes[SLICE];
        slip_frame_words(source_slip_bytes[SLICE]);
        source_slip_bytes[SLICE] = 0;
      end
      out = stream[511 -: 128];
      stream = stream << 128;
      stream_bytes -= 16;
      send_frame_words();
      if (source_garbage[SLICE]) begin
        out = junk_word();
      end
      rx_data <= out;
      rx_valid <= 1'b1;
    end else begin
      rx_data <= started ? junk_word() : '0;
      rx_valid <= 1'b0;
    end
  end

  // overhead of a sent frame with the given MFAS and OMFI, as 64 bytes in the order of the snapshot
  function automatic bit find_overhead(int mfas, int omfi, output logic [511:0] bytes, output int found_frame);
    int f;
    /* verilator unroll_disable */
    for (int i = 0; i < HISTORY; i++) begin
      f = overhead_frame[i];
      if (f >= 0 && frame_omfi(f) == omfi && 8'(frame_mfas(f)) == 8'(mfas)) begin
        bytes = {overhead_history[i][0], overhead_history[i][1], overhead_history[i][2], overhead_history[i][3]};
        found_frame = f;
        return 1;
      end
    end
    bytes = '0;
    found_frame = -1;
    return 0;
  endfunction

endmodule
