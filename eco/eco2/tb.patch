diff -ruN a/tb/lagos_dmx_tb.sv b/tb/lagos_dmx_tb.sv
--- a/tb/lagos_dmx_tb.sv
+++ b/tb/lagos_dmx_tb.sv
@@ -269,6 +269,107 @@
     reg_rst_n = 1'b1;
   endtask
 
+  // no false loss: every STATUS read at the port must find RX_RESET clear for each slice in service with its
+  // clock running, unless the read began during a reset, SERVICE change or stop of that slice or within
+  // 200 ns after it. once a read after such an event has found the bit clear, every later read must too.
+  localparam real RX_EVENT_SETTLE_NS = 200.0;
+
+  real         rx_event_ns [4] = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9};
+  bit          rx_reset_seen_clear [4];
+  logic [3:0]  port_service = 4'hF;
+  bit          watch_open = 0;
+  bit          watch_write = 0;
+  logic [11:0] watch_address = '0;
+  logic [31:0] watch_data = '0;
+  real         watch_request_ns = 0.0;
+  bit          watch_ack_before = 0;
+  int          status_reads = 0;
+  int          status_judged = 0;
+  int          status_slice_samples = 0;
+
+  function automatic logic [3:0] slices_in_service(logic [1:0] setting);
+    case (setting)
+      2'd0: return 4'b1111;
+      2'd1: return 4'b0111;
+      default: return 4'b0011;
+    endcase
+  endfunction
+
+  function automatic void mark_rx_event(logic [3:0] slices);
+    /* verilator unroll_disable */
+    for (int k = 0; k < SLICES; k++) begin
+      if (slices[k]) begin
+        rx_event_ns[k] = $realtime;
+        rx_reset_seen_clear[k] = 0;
+      end
+    end
+  endfunction
+
+  for (genvar k = 0; k < 4; k++) begin : g_rx_event
+    always @(edge rx_rst_n[k] or edge core_rst_n or edge rx_clock_stopped[k]) begin
+      rx_event_ns[k] = $realtime;
+      rx_reset_seen_clear[k] = 0;
+    end
+  end
+
+  function automatic void judge_rx_reset(logic [31:0] status);
+    bit judged;
+    bit quiet;
+    judged = 0;
+    status_reads++;
+    /* verilator unroll_disable */
+    for (int k = 0; k < SLICES; k++) begin
+      quiet = port_service[k] && !rx_clock_stopped[k] && rx_rst_n[k] === 1'b1 && core_rst_n === 1'b1 &&
+              rx_event_ns[k] < watch_request_ns;
+      if (!quiet) begin
+        continue;
+      end
+      if (watch_request_ns - rx_event_ns[k] > RX_EVENT_SETTLE_NS || rx_reset_seen_clear[k]) begin
+        judged = 1;
+        status_slice_samples++;
+        if (status[16 + k]) begin
+          fail($sformatf("STATUS 0x%08h: RX_RESET of slice %0d set in service with its clock running, %0.1f ns after its last reset, SERVICE change or stop (false loss)",
+                         status, k, watch_request_ns - rx_event_ns[k]));
+        end
+      end
+      if (!status[16 + k]) begin
+        rx_reset_seen_clear[k] = 1;
+      end
+    end
+    status_judged += int'(judged);
+  endfunction
+
+  // the transfer as the port samples it, with the time of that sample
+  always @(posedge reg_clk) begin
+    if (reg_req !== 1'b1) begin
+      watch_open = 0;
+    end else if (!watch_open) begin
+      watch_open = 1;
+      watch_write = reg_we;
+      watch_address = reg_addr;
+      watch_data = reg_wdata;
+      watch_request_ns = $realtime;
+      if (reg_we && reg_addr == ADDR_CONTROL) begin
+        mark_rx_event(port_service ^ slices_in_service(reg_wdata[2:1]));
+      end
+    end
+  end
+
+  always @(negedge reg_clk) begin
+    if (core_rst_n !== 1'b1) begin
+      port_service = 4'hF;
+    end else if (reg_ack === 1'b1 && !watch_ack_before && watch_open) begin
+      if (watch_write && watch_address == ADDR_CONTROL) begin
+        mark_rx_event(port_service ^ slices_in_service(watch_data[2:1]));
+        port_service = slices_in_service(watch_data[2:1]);
+      end
+      if (!watch_write && watch_address == ADDR_STATUS) begin
+        judge_rx_reset(reg_rdata);
+      end
+    end
+    watch_ack_before = reg_ack === 1'b1;
+  end
+
   // sources
   function automatic int newest_frame();
     int f;
@@ -2224,6 +2325,9 @@
     if (part == "all" || part == "rx_stop") begin
       crossings_rx_stop();
     end
+    if (part == "rx_stop_core_reset" || part == "rx_stop_leaving_step") begin
+      crossings_rx_stop_alone(part);
+    end
     if (part == "all") begin
       restart_bench();
     end
@@ -2277,11 +2381,20 @@
       "crossings": run_crossings();
       default: fail($sformatf("no run named %s", test));
     endcase
+    read_final_status();
     finish_run();
   end
 
+  task automatic read_final_status();
+    logic [31:0] value;
+    read_register(ADDR_STATUS, value);
+    note($sformatf("final STATUS 0x%08h", value));
+  endtask
+
   task automatic finish_run();
     $display("FIGURE cycles %0d", u_monitor.cycle);
+    note($sformatf("RX_RESET in service: %0d STATUS reads, %0d judged for at least one slice, %0d slice samples judged",
+                   status_reads, status_judged, status_slice_samples));
     u_monitor.report_port_latency();
     /* verilator unroll_disable */
     for (int c = 0; c < CLIENT_IDS; c++) begin
diff -ruN a/tb/lagos_slice_tb.sv b/tb/lagos_slice_tb.sv
--- a/tb/lagos_slice_tb.sv
+++ b/tb/lagos_slice_tb.sv
@@ -0,0 +1,978 @@
+`timescale 1ns/1ps
+
+module lagos_slice_tb;
+
+  localparam int WORDS_PER_FRAME = 956;
+  localparam int RING            = 8192;
+  localparam int GRACE_CYCLES    = 8;
+  localparam int FRESH_WORDS     = 64;
+  localparam int MAX_PRINTED     = 8;
+  localparam real RX_RESET_NS    = 40.0;
+  localparam real CORE_RESET_NS  = 80.0;
+  localparam real LOSS_REPORT_NS = 30.0;
+  localparam real SETTLE_NS      = 400.0;
+  localparam real WATCHDOG_NS    = 250000.0;
+
+  // a slice carries 822.3 million words a second on an 850 MHz clock
+  localparam int RATE_NUMERATOR   = 8223;
+  localparam int RATE_DENOMINATOR = 8500;
+
+  typedef enum int {
+    UNKNOWN,
+    PLAIN,
+    KEYED,
+    START_KEYED
+  } origin_kind_t;
+
+  real core_period_ns = 0.941;
+  real rx_period_ns   = 1.176;
+  real rx_phase_ns    = 0.3;
+  real frame_ns;
+  real grace_ns;
+  int  seed           = 1;
+  string test_name    = "all";
+
+  logic core_clk   = 1'b0;
+  logic rx_clk     = 1'b0;
+  logic core_rst_n = 1'b0;
+  logic rx_rst_n   = 1'b0;
+
+  // partition ports
+  logic [127:0] rx_data  = '0;
+  logic         rx_valid = 1'b0;
+  logic [8:0]   scan_out;
+  logic         core_gated;
+  logic [127:0] sl_data;
+  logic         sl_valid;
+  logic         sl_fs;
+  logic         sl_mfas0;
+  logic         sl_omfi0;
+  logic         sl_oof;
+  logic [3:0]   sl_bip;
+  logic         st_rx_reset;
+  logic         st_oof;
+  logic         st_lof;
+  logic         st_lom;
+  logic         st_oh_ack;
+  logic [31:0]  st_oh_data;
+  logic         cf_hold = 1'b0;
+
+  lagos_slice dut (
+    .rx_clk          (rx_clk),
+    .rx_rst_n        (rx_rst_n),
+    .rx_data         (rx_data),
+    .rx_valid        (rx_valid),
+    .scan_en         (1'b0),
+    .scan_in         (9'd0),
+    .scan_out        (scan_out),
+    .core_clk        (core_gated),
+    .core_rst_n      (core_rst_n),
+    .sl_data         (sl_data),
+    .sl_valid        (sl_valid),
+    .sl_fs           (sl_fs),
+    .sl_mfas0        (sl_mfas0),
+    .sl_omfi0        (sl_omfi0),
+    .sl_oof          (sl_oof),
+    .sl_bip          (sl_bip),
+    .st_rx_reset     (st_rx_reset),
+    .st_oof          (st_oof),
+    .st_lof          (st_lof),
+    .st_lom          (st_lom),
+    .st_oh_ack       (st_oh_ack),
+    .st_oh_data      (st_oh_data),
+    .cf_hold         (cf_hold),
+    .cf_alarm_frames (12'd2584),
+    .cf_oh_req       (1'b0),
+    .cf_oh_sel       (4'd0)
+  );
+
+  // failures and notes
+  int failures = 0;
+  int scenario_failures = 0;
+
+  function automatic void fail(string message);
+    failures++;
+    if (failures - scenario_failures <= MAX_PRINTED) begin
+      $display("FAIL %0.3f ns [%s] %s", $realtime, test_name, message);
+    end
+  endfunction
+
+  function automatic void note(string message);
+    $display("%0.3f ns [%s] %s", $realtime, test_name, message);
+  endfunction
+
+  // top around the partition
+
+  // the top's service register, written on core_clk
+  logic service = 1'b1;
+
+  typedef enum logic [1:0] {
+    IN_SERVICE,
+    LEAVING,
+    OUT_OF_SERVICE,
+    ENTERING
+  } step_t;
+
+  logic [1:0] top_reset_sync = 2'b00;
+  logic       top_reset;
+  step_t      step           = IN_SERVICE;
+  step_t      step_next;
+  logic [3:0] step_count     = 4'd0;
+  logic [2:0] open_count     = 3'd0;
+  logic       gate_enable    = 1'b1;
+  logic       gate_latched   = 1'b1;
+
+  always_ff @(posedge core_clk) begin
+    top_reset_sync <= {top_reset_sync[0], core_rst_n};
+  end
+
+  assign top_reset = ~top_reset_sync[1];
+
+  always_comb begin
+    step_next = step;
+    case (step)
+      IN_SERVICE: begin
+        if (!service) begin
+          step_next = LEAVING;
+        end
+      end
+      LEAVING: begin
+        if (step_count == 4'd15) begin
+          step_next = service ? ENTERING : OUT_OF_SERVICE;
+        end
+      end
+      OUT_OF_SERVICE: begin
+        if (service) begin
+          step_next = ENTERING;
+        end
+      end
+      default: begin
+        if (step_count == 4'd15) begin
+          step_next = service ? IN_SERVICE : OUT_OF_SERVICE;
+        end
+      end
+    endcase
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (top_reset) begin
+      step        <= IN_SERVICE;
+      step_count  <= 4'd0;
+      cf_hold     <= 1'b0;
+      open_count  <= 3'd7;
+      gate_enable <= 1'b1;
+    end else begin
+      step <= step_next;
+      if (step_next != step) begin
+        step_count <= 4'd0;
+      end else if (step == LEAVING || step == ENTERING) begin
+        step_count <= step_count + 4'd1;
+      end
+      cf_hold <= step_next != IN_SERVICE;
+      if (open_count != 3'd0) begin
+        open_count <= open_count - 3'd1;
+      end
+      gate_enable <= (open_count != 3'd0) | (step_next != OUT_OF_SERVICE);
+    end
+  end
+
+  // slice clock gate
+  always_latch begin
+    if (!core_clk) begin
+      gate_latched = gate_enable;
+    end
+  end
+
+  assign core_gated = core_clk & gate_latched;
+
+  // line words
+
+  logic [127:0] frame_key [WORDS_PER_FRAME];
+  logic [127:0] start_key;
+  logic [111:0] start_syndrome;
+
+  function automatic void build_frame_key();
+    logic [15:0] state;
+    state = 16'hFFFF;
+    /* verilator unroll_disable */
+    for (int w = 0; w < WORDS_PER_FRAME; w++) begin
+      frame_key[w] = '0;
+      /* verilator unroll_disable */
+      for (int b = 0; b < 128; b++) begin
+        if (128 * w + b >= 48) begin
+          frame_key[w][127 - b] = state[15];
+          state = {state[14:0], state[0] ^ state[2] ^ state[11] ^ state[15]};
+        end
+      end
+    end
+    start_key = frame_key[0];
+  endfunction
+
+  // every 128-bit window of the scrambler's sequence has a zero syndrome, whatever its phase
+  function automatic logic [111:0] syndrome(logic [127:0] value);
+    logic [127:0] sum;
+    sum = value ^ (value >> 1) ^ (value >> 3) ^ (value >> 12) ^ (value >> 16);
+    return sum[111:0];
+  endfunction
+
+  function automatic longint unsigned fold(logic [111:0] value);
+    return longint'(value[63:0] ^ {16'h0, value[111:64]});
+  endfunction
+
+  function automatic logic [63:0] mix64(logic [63:0] value);
+    logic [63:0] x;
+    x = value;
+    x = x ^ (x >> 30);
+    x = x * 64'hBF58_476D_1CE4_E5B9;
+    x = x ^ (x >> 27);
+    x = x * 64'h94D0_49BB_1331_11EB;
+    x = x ^ (x >> 31);
+    return x;
+  endfunction
+
+  // epochs
+  int  epoch = 1;
+  real epoch_start_ns [int];
+  int  fresh_in_frame = 0;
+  bit  settled = 1'b0;
+
+  function automatic void bump(string reason);
+    note($sformatf("epoch %0d: %s", epoch + 1, reason));
+    epoch++;
+    epoch_start_ns[epoch] = $realtime;
+    fresh_in_frame = 0;
+    settled = 1'b0;
+  endfunction
+
+  // words sent, by port word number
+  logic [127:0] ring_line  [RING];
+  logic [127:0] ring_plain [RING];
+  int           ring_epoch [RING];
+  int           ring_index [RING];
+  int           syndrome_port [longint unsigned];
+
+  int port_index = 1;
+  int frame_position = 0;
+  int frame_count = 0;
+  int rate_accumulator = 0;
+  logic [63:0] junk_state = 64'h0;
+
+  function automatic logic [127:0] plain_word(int index, int position, int frame_number);
+    logic [127:0] value;
+    logic [63:0]  high;
+    logic [63:0]  low;
+    high  = mix64({32'(epoch), 32'(index)});
+    low   = mix64({32'(index), 32'(epoch)} ^ 64'h5A5A_0F0F_3C3C_9696);
+    value = {high, low[63:40], 8'(epoch), 32'(index)};
+    if (position == 0) begin
+      value[127:72] = {48'hF6F6_F628_2828, 8'(frame_number)};
+    end
+    return value;
+  endfunction
+
+  function automatic void record_word(logic [127:0] line, logic [127:0] plain);
+    int slot;
+    longint unsigned key;
+    slot = port_index % RING;
+    if (ring_index[slot] != 0) begin
+      key = fold(syndrome(ring_line[slot]));
+      if (syndrome_port.exists(key) && syndrome_port[key] == ring_index[slot]) begin
+        syndrome_port.delete(key);
+      end
+    end
+    ring_line[slot]  = line;
+    ring_plain[slot] = plain;
+    ring_epoch[slot] = epoch;
+    ring_index[slot] = port_index;
+    syndrome_port[fold(syndrome(line))] = port_index;
+  endfunction
+
+  function automatic void drive_word();
+    logic [127:0] plain;
+    logic [127:0] line;
+    rate_accumulator += RATE_NUMERATOR;
+    if (rate_accumulator >= RATE_DENOMINATOR) begin
+      rate_accumulator -= RATE_DENOMINATOR;
+      plain = plain_word(port_index, frame_position, frame_count);
+      line  = plain ^ frame_key[frame_position];
+      record_word(line, plain);
+      rx_data  = line;
+      rx_valid = 1'b1;
+      port_index++;
+      frame_position++;
+      if (frame_position == WORDS_PER_FRAME) begin
+        frame_position = 0;
+        frame_count++;
+      end
+    end else begin
+      junk_state = mix64(junk_state + 64'h9E37_79B9_7F4A_7C15);
+      rx_data    = {junk_state, ~junk_state};
+      rx_valid   = 1'b0;
+    end
+  endfunction
+
+  // the line goes on while the receive clock is stopped, so its words are lost
+  function automatic void skip_lost_words(real stopped_ns);
+    int lost;
+    lost = int'(stopped_ns / rx_period_ns * real'(RATE_NUMERATOR) / real'(RATE_DENOMINATOR));
+    frame_count += (frame_position + lost) / WORDS_PER_FRAME;
+    frame_position = (frame_position + lost) % WORDS_PER_FRAME;
+  endfunction
+
+  // clocks
+  bit  rx_running = 1'b1;
+  bit  rx_stopped = 1'b0;
+  real stop_ns = 0.0;
+  real restart_ns = 0.0;
+  real restart_delay_ns = 0.0;
+  logic [31:0] draw_state = 32'h1234_5679;
+
+  function automatic int draw_below(int limit);
+    draw_state = draw_state ^ (draw_state << 13);
+    draw_state = draw_state ^ (draw_state >> 17);
+    draw_state = draw_state ^ (draw_state << 5);
+    return int'(draw_state % 32'(limit));
+  endfunction
+
+  initial begin
+    forever begin
+      #(core_period_ns / 2.0);
+      core_clk = ~core_clk;
+    end
+  end
+
+  // a restart begins with a full low phase, so that no receive period is shorter than the core's
+  initial begin
+    #(rx_phase_ns);
+    forever begin
+      drive_word();
+      #(rx_period_ns / 2.0);
+      if (!rx_running) begin
+        stop_ns    = $realtime;
+        rx_stopped = 1'b1;
+        wait (rx_running);
+        #(restart_delay_ns);
+        skip_lost_words($realtime - stop_ns);
+        drive_word();
+        restart_ns = $realtime;
+        rx_stopped = 1'b0;
+        #(rx_period_ns / 2.0);
+      end
+      rx_clk = 1'b1;
+      #(rx_period_ns / 2.0);
+      rx_clk = 1'b0;
+    end
+  end
+
+  // scenario counters
+  string scenario = "";
+  int    checked = 0;
+  int    in_frame_words = 0;
+  int    out_of_frame_words = 0;
+  int    stale_words = 0;
+  int    repeated_words = 0;
+  int    unknown_words = 0;
+  int    garbled_in_frame = 0;
+  int    words_in_reset = 0;
+  int    gap_words = 0;
+  int    false_losses = 0;
+  int    last_index = 0;
+  int    total_checked = 0;
+  int    total_stale = 0;
+  bit    checking = 1'b0;
+
+  // output words, seen on the partition's own clock
+
+  function automatic void check_word(logic [127:0] word, logic out_of_frame);
+    origin_kind_t kind;
+    int           index;
+    int           slot;
+    int           tag_index;
+    int           origin_epoch;
+    logic [111:0] word_syndrome;
+    longint unsigned key;
+
+    kind      = UNKNOWN;
+    index     = 0;
+    tag_index = int'(word[31:0]);
+    slot      = tag_index % RING;
+    if (tag_index > 0 && ring_index[slot] == tag_index && ring_plain[slot] == word) begin
+      kind  = PLAIN;
+      index = tag_index;
+    end else begin
+      word_syndrome = syndrome(word);
+      key = fold(word_syndrome);
+      if (syndrome_port.exists(key)) begin
+        index = syndrome_port[key];
+        if (syndrome(word ^ ring_line[index % RING]) == '0) begin
+          kind = KEYED;
+        end
+      end
+      key = fold(word_syndrome ^ start_syndrome);
+      if (kind == UNKNOWN && syndrome_port.exists(key)) begin
+        index = syndrome_port[key];
+        if ((word ^ ring_line[index % RING]) == start_key) begin
+          kind = START_KEYED;
+        end
+      end
+    end
+
+    checked++;
+    total_checked++;
+    if (out_of_frame) begin
+      out_of_frame_words++;
+    end else begin
+      in_frame_words++;
+    end
+
+    if (kind == UNKNOWN) begin
+      unknown_words++;
+      fail($sformatf("%s: word %h matches no word sent", scenario, word));
+      return;
+    end
+
+    slot = index % RING;
+    origin_epoch = ring_epoch[slot];
+
+    if (!out_of_frame && kind != PLAIN) begin
+      garbled_in_frame++;
+      fail($sformatf("%s: in-frame word from port word %0d (epoch %0d) is not the word sent", scenario, index, origin_epoch));
+    end
+
+    if (origin_epoch < epoch && $realtime > epoch_start_ns[origin_epoch + 1] + grace_ns) begin
+      stale_words++;
+      total_stale++;
+      fail($sformatf("%s: stale word, port word %0d of epoch %0d, %0.1f ns after epoch %0d began",
+                     scenario, index, origin_epoch, $realtime - epoch_start_ns[origin_epoch + 1], origin_epoch + 1));
+    end
+
+    if (index <= last_index) begin
+      repeated_words++;
+      fail($sformatf("%s: port word %0d after port word %0d, repeated or out of order", scenario, index, last_index));
+    end else begin
+      if (settled && index != last_index + 1) begin
+        gap_words++;
+        fail($sformatf("%s: port words %0d to %0d lost in steady traffic", scenario, last_index + 1, index - 1));
+      end
+      last_index = index;
+    end
+
+    if (kind == PLAIN && !out_of_frame && origin_epoch == epoch) begin
+      fresh_in_frame++;
+    end
+  endfunction
+
+  // the read side must give no word once a hold or a reset has had time to reach it
+  real quiet_from_ns = 0.0;
+  bit  holding = 1'b0;
+
+  always @(posedge core_clk) begin
+    if ((cf_hold || !core_rst_n || !rx_rst_n) && !holding) begin
+      quiet_from_ns = $realtime + grace_ns;
+    end
+    holding <= cf_hold || !core_rst_n || !rx_rst_n;
+  end
+
+  always @(posedge core_gated) begin
+    if (checking) begin
+      if (sl_valid === 1'b1) begin
+        check_word(sl_data, sl_oof);
+        if ((cf_hold || !core_rst_n || !rx_rst_n) && holding && $realtime > quiet_from_ns) begin
+          words_in_reset++;
+          fail($sformatf("%s: a word left the slice while it was held or in reset", scenario));
+        end
+      end else if (sl_valid !== 1'b0) begin
+        fail($sformatf("%s: sl_valid is %b", scenario, sl_valid));
+      end
+      if (settled && st_rx_reset !== 1'b0) begin
+        false_losses++;
+        fail($sformatf("%s: RX_RESET set with the clock running and no reset or hold", scenario));
+      end
+    end
+  end
+
+  // steps
+  task automatic cycles(int count);
+    repeat (count) @(posedge core_clk);
+  endtask
+
+  task automatic stop_clock();
+    rx_running = 1'b0;
+    wait (rx_stopped);
+    bump("receive clock stopped");
+  endtask
+
+  // the restart falls anywhere in a core cycle
+  task automatic start_clock();
+    restart_delay_ns = real'(draw_below(1000)) / 1000.0;
+    rx_running = 1'b1;
+    wait (!rx_stopped);
+  endtask
+
+  task automatic leave_begin();
+    @(posedge core_clk);
+    service <= 1'b0;
+    wait (cf_hold === 1'b1);
+    bump("slice leaves service");
+  endtask
+
+  task automatic wait_out();
+    wait (step == OUT_OF_SERVICE);
+    cycles(4);
+  endtask
+
+  task automatic enter_begin();
+    @(posedge core_clk);
+    service <= 1'b1;
+    wait (step == ENTERING);
+  endtask
+
+  task automatic wait_in();
+    wait (cf_hold === 1'b0);
+  endtask
+
+  task automatic core_reset_begin();
+    core_rst_n = 1'b0;
+    bump("core_rst_n");
+  endtask
+
+  task automatic rx_reset_begin();
+    rx_rst_n = 1'b0;
+    bump("rx_rst_n");
+  endtask
+
+  task automatic rx_reset_pulse();
+    rx_reset_begin();
+    #(RX_RESET_NS);
+    rx_rst_n = 1'b1;
+  endtask
+
+  // a stop in service must show as RX_RESET within 30 ns
+  task automatic expect_loss_report();
+    while (st_rx_reset !== 1'b1 && $realtime - stop_ns < LOSS_REPORT_NS + 2.0) begin
+      @(posedge core_clk);
+    end
+    if (st_rx_reset === 1'b1 && $realtime - stop_ns <= LOSS_REPORT_NS + 1.2) begin
+      note($sformatf("%s: RX_RESET set %0.1f ns after the clock stopped", scenario, $realtime - stop_ns));
+    end else begin
+      fail($sformatf("%s: RX_RESET not set within %0.0f ns of the clock stopping in service", scenario, LOSS_REPORT_NS));
+    end
+  endtask
+
+  task automatic wait_framed(real limit_ns, output bit framed, output real taken_ns);
+    real start;
+    start = $realtime;
+    while (fresh_in_frame < FRESH_WORDS && $realtime - start < limit_ns) begin
+      @(posedge core_clk);
+    end
+    framed   = fresh_in_frame >= FRESH_WORDS;
+    taken_ns = $realtime - start;
+  endtask
+
+  // the slice must frame again from fresh words alone, else it is reset with its clock running
+  // so that the next scenario starts clean
+  task automatic recover();
+    bit  framed;
+    real taken_ns;
+    wait_framed(3.0 * frame_ns, framed, taken_ns);
+    if (framed) begin
+      note($sformatf("%s: %0d fresh in-frame words %0.0f ns after the last step", scenario, FRESH_WORDS, taken_ns));
+    end else begin
+      fail($sformatf("%s: no fresh in-frame words within 3 frames of the last step", scenario));
+      rx_reset_pulse();
+      wait_framed(3.0 * frame_ns, framed, taken_ns);
+      if (!framed) begin
+        fail($sformatf("%s: no framing after an rx_rst_n pulse either", scenario));
+      end
+    end
+    if (framed) begin
+      settled = 1'b1;
+      #(SETTLE_NS);
+      if (st_oof !== 1'b0 || st_rx_reset !== 1'b0) begin
+        fail($sformatf("%s: settled with OOF %b and RX_RESET %b", scenario, st_oof, st_rx_reset));
+      end
+    end
+  endtask
+
+  task automatic begin_scenario(string name);
+    scenario           = name;
+    scenario_failures  = failures;
+    checked            = 0;
+    in_frame_words     = 0;
+    out_of_frame_words = 0;
+    stale_words        = 0;
+    repeated_words     = 0;
+    unknown_words      = 0;
+    garbled_in_frame   = 0;
+    words_in_reset     = 0;
+    gap_words          = 0;
+    false_losses       = 0;
+    note($sformatf("scenario %s", name));
+  endtask
+
+  task automatic end_scenario();
+    $display("SCENARIO %s: %0d words checked (%0d in frame, %0d out of frame), %0d stale, %0d repeated or out of order, %0d unknown, %0d garbled in frame, %0d while held or in reset, %0d lost in steady traffic, %0d false losses, %0d failures",
+             scenario, checked, in_frame_words, out_of_frame_words, stale_words, repeated_words, unknown_words,
+             garbled_in_frame, words_in_reset, gap_words, false_losses, failures - scenario_failures);
+  endtask
+
+  // scenarios
+
+  task automatic run_v6();
+    begin_scenario("v6");
+    stop_clock();
+    expect_loss_report();
+    cycles(20);
+    leave_begin();
+    wait_out();
+    cycles(20);
+    enter_begin();
+    wait_in();
+    cycles(100);
+    start_clock();
+    recover();
+    end_scenario();
+  endtask
+
+  task automatic run_core_reset();
+    begin_scenario("core_reset_after_stop");
+    stop_clock();
+    cycles(10);
+    core_reset_begin();
+    #(CORE_RESET_NS);
+    core_rst_n = 1'b1;
+    cycles(60);
+    start_clock();
+    recover();
+    end_scenario();
+
+    // the write side has taken the reset before its clock stops
+    begin_scenario("core_reset_before_stop");
+    core_reset_begin();
+    #(20.0);
+    stop_clock();
+    #(CORE_RESET_NS - 20.0);
+    core_rst_n = 1'b1;
+    cycles(60);
+    start_clock();
+    recover();
+    end_scenario();
+  endtask
+
+  task automatic run_rx_reset();
+    begin_scenario("rx_reset_after_stop");
+    stop_clock();
+    cycles(10);
+    rx_reset_begin();
+    #(RX_RESET_NS);
+    rx_rst_n = 1'b1;
+    cycles(60);
+    start_clock();
+    recover();
+    end_scenario();
+
+    begin_scenario("rx_reset_before_stop");
+    rx_reset_begin();
+    #(15.0);
+    stop_clock();
+    #(RX_RESET_NS - 15.0);
+    rx_rst_n = 1'b1;
+    cycles(60);
+    start_clock();
+    recover();
+    end_scenario();
+  endtask
+
+  task automatic run_stop();
+    begin_scenario("stop");
+    stop_clock();
+    expect_loss_report();
+    cycles(100);
+    start_clock();
+    recover();
+    end_scenario();
+  endtask
+
+  task automatic run_edges();
+    begin_scenario("stop_before_leaving_restart_out");
+    stop_clock();
+    cycles(2);
+    leave_begin();
+    wait_out();
+    cycles(10);
+    start_clock();
+    cycles(40);
+    enter_begin();
+    wait_in();
+    recover();
+    end_scenario();
+
+    begin_scenario("stop_before_leaving_return_stopped");
+    stop_clock();
+    cycles(2);
+    leave_begin();
+    wait_out();
+    enter_begin();
+    wait_in();
+    cycles(40);
+    start_clock();
+    recover();
+    end_scenario();
+
+    begin_scenario("stop_as_hold_rises_restart_out");
+    leave_begin();
+    stop_clock();
+    wait_out();
+    start_clock();
+    cycles(40);
+    enter_begin();
+    wait_in();
+    recover();
+    end_scenario();
+
+    begin_scenario("stop_as_hold_rises_return_stopped");
+    leave_begin();
+    stop_clock();
+    wait_out();
+    enter_begin();
+    wait_in();
+    cycles(40);
+    start_clock();
+    recover();
+    end_scenario();
+
+    begin_scenario("stop_after_hold_restart_entering");
+    leave_begin();
+    cycles(10);
+    stop_clock();
+    wait_out();
+    enter_begin();
+    cycles(8);
+    start_clock();
+    wait_in();
+    recover();
+    end_scenario();
+
+    begin_scenario("stop_before_hold_falls");
+    leave_begin();
+    wait_out();
+    cycles(20);
+    enter_begin();
+    cycles(12);
+    stop_clock();
+    wait_in();
+    cycles(40);
+    start_clock();
+    recover();
+    end_scenario();
+
+    begin_scenario("stop_after_hold_falls");
+    leave_begin();
+    wait_out();
+    enter_begin();
+    wait_in();
+    cycles(2);
+    stop_clock();
+    cycles(40);
+    start_clock();
+    recover();
+    end_scenario();
+
+    begin_scenario("stopped_out_restart_before_hold_falls");
+    leave_begin();
+    wait_out();
+    cycles(10);
+    stop_clock();
+    cycles(30);
+    enter_begin();
+    cycles(13);
+    start_clock();
+    wait_in();
+    recover();
+    end_scenario();
+
+    begin_scenario("stopped_out_restart_after_hold_falls");
+    leave_begin();
+    wait_out();
+    stop_clock();
+    enter_begin();
+    wait_in();
+    cycles(1);
+    start_clock();
+    recover();
+    end_scenario();
+  endtask
+
+  // resets with the clock running, released over a core cycle; core_rst_n alone keeps the framing state
+  task automatic run_resets_running();
+    for (int step = 0; step < 8; step++) begin
+      begin_scenario($sformatf("core_reset_running_%0d", step));
+      cycles(3);
+      #(real'(step) * core_period_ns / 8.0);
+      core_reset_begin();
+      #(CORE_RESET_NS);
+      core_rst_n = 1'b1;
+      recover();
+      if (out_of_frame_words != 0) begin
+        fail($sformatf("%s: %0d out-of-frame words after core_rst_n alone", scenario, out_of_frame_words));
+      end
+      end_scenario();
+    end
+    for (int step = 0; step < 4; step++) begin
+      begin_scenario($sformatf("rx_reset_running_%0d", step));
+      cycles(3);
+      #(real'(step) * core_period_ns / 4.0);
+      rx_reset_pulse();
+      recover();
+      end_scenario();
+    end
+  endtask
+
+  // the stop stepped over the cycles around the hold's rise, returning with the clock running or stopped
+  task automatic run_leaving_sweep();
+    for (int offset = -4; offset <= 10; offset++) begin
+      for (int stopped = 0; stopped < 2; stopped++) begin
+        begin_scenario($sformatf("leaving_stop_%0d_return_%s", offset, stopped ? "stopped" : "running"));
+        if (offset < 0) begin
+          stop_clock();
+          cycles(-offset);
+          leave_begin();
+        end else begin
+          leave_begin();
+          cycles(offset);
+          stop_clock();
+        end
+        wait_out();
+        if (stopped) begin
+          enter_begin();
+          wait_in();
+          cycles(30);
+          start_clock();
+        end else begin
+          cycles(draw_below(20));
+          start_clock();
+          cycles(draw_below(40));
+          enter_begin();
+          wait_in();
+        end
+        recover();
+        end_scenario();
+      end
+    end
+  endtask
+
+  // the stop stepped over the cycles around the hold's fall
+  task automatic run_entering_sweep();
+    for (int offset = -8; offset <= 8; offset++) begin
+      begin_scenario($sformatf("entering_stop_%0d", offset));
+      leave_begin();
+      wait_out();
+      cycles(10);
+      enter_begin();
+      if (offset < 0) begin
+        cycles(16 + offset);
+        stop_clock();
+        wait_in();
+      end else begin
+        wait_in();
+        cycles(offset);
+        stop_clock();
+      end
+      cycles(40);
+      start_clock();
+      recover();
+      end_scenario();
+    end
+  endtask
+
+  // run
+  initial begin
+    real period;
+    bit  framed;
+    real taken_ns;
+
+    if ($value$plusargs("period_ns=%f", period)) begin
+      core_period_ns = period;
+    end
+    if ($value$plusargs("seed=%d", seed)) begin
+      rx_phase_ns = real'((seed * 337) % 1176) / 1000.0;
+      draw_state  = 32'h1234_5679 ^ 32'(seed * 7919);
+    end
+    void'($value$plusargs("test=%s", test_name));
+    frame_ns = real'(WORDS_PER_FRAME) * rx_period_ns * real'(RATE_DENOMINATOR) / real'(RATE_NUMERATOR);
+    grace_ns = real'(GRACE_CYCLES) * core_period_ns;
+    if (rx_period_ns <= core_period_ns) begin
+      fail("the receive period must be longer than the core period");
+    end
+    build_frame_key();
+    /* verilator unroll_disable */
+    for (int i = 0; i < RING; i++) begin
+      ring_index[i] = 0;
+      ring_epoch[i] = 0;
+      ring_line[i]  = '0;
+      ring_plain[i] = '0;
+    end
+    start_syndrome = syndrome(start_key);
+    epoch_start_ns[1] = 0.0;
+
+    // bring-up, both resets together
+    #(CORE_RESET_NS + 20.0);
+    core_rst_n = 1'b1;
+    rx_rst_n   = 1'b1;
+    checking   = 1'b1;
+    begin_scenario("bring_up");
+    wait_framed(3.0 * frame_ns, framed, taken_ns);
+    if (!framed) begin
+      fail("the slice did not frame after bring-up");
+    end else begin
+      note($sformatf("framed %0.0f ns after the resets", taken_ns));
+      settled = 1'b1;
+      #(SETTLE_NS);
+    end
+    end_scenario();
+
+    case (test_name)
+      "v6": run_v6();
+      "core_reset": run_core_reset();
+      "rx_reset": run_rx_reset();
+      "stop": run_stop();
+      "edges": run_edges();
+      "resets": run_resets_running();
+      "sweep": begin
+        run_leaving_sweep();
+        run_entering_sweep();
+      end
+      "all": begin
+        run_v6();
+        run_core_reset();
+        run_rx_reset();
+        run_stop();
+        run_edges();
+        run_resets_running();
+        run_leaving_sweep();
+        run_entering_sweep();
+      end
+      default: fail($sformatf("no scenario named %s", test_name));
+    endcase
+    finish_run();
+  end
+
+  task automatic finish_run();
+    $display("FIGURE cycles %0d", int'($realtime / core_period_ns));
+    note($sformatf("%0d words checked in all, %0d stale, %0d failures", total_checked, total_stale, failures));
+    if (failures == 0) begin
+      $display("BENCH PASS");
+      $finish;
+    end else begin
+      $error("BENCH FAIL %0d failures in run %s", failures, test_name);
+      $finish;
+    end
+  endtask
+
+  initial begin
+    #(WATCHDOG_NS);
+    fail("watchdog: the run did not finish");
+    finish_run();
+  end
+
+endmodule
diff -ruN a/tb/run_rx_stop.svh b/tb/run_rx_stop.svh
--- a/tb/run_rx_stop.svh
+++ b/tb/run_rx_stop.svh
@@ -1,10 +1,9 @@
   // stopped receive clocks
   localparam real RX_STOP_FRAME_NS = 956.0 * 1.176;
   localparam int  RX_STOP_ACK_CYCLES = 6;
-
-  // the line's multiframe start is moved to where a slice restarted with the jump is locked again:
-  // 5 frames to lose frame, 2 to frame and 2 to lock the multiframe, with margin
-  localparam int  RX_STOP_JUMP_FRAMES = 12;
+  localparam real RX_STOP_LOSS_NS = 30.0;
+  localparam real RX_STOP_CLEAR_NS = 1000.0;
+  localparam int  RX_STOP_ALARM_FILL = 254;
 
   real rx_stop_ns [4];
   int  rx_stop_slowest_ack;
@@ -94,7 +93,7 @@
   endfunction
 
   function automatic logic [31:0] rx_stop_alarm_mask(logic [3:0] running);
-    return {17'h0, 3'b111, 1'b0, running, running, running};
+    return {17'h0, 3'b111, running, running, running};
   endfunction
 
   // at_ns is negative when the bit never took the value
@@ -305,24 +304,116 @@
     check_skew_register(~4'b1000, 1.0, what);
   endtask
 
-  // a slice in service loses its clock, leaves service and returns before the clock restarts
+  // words by which the leading slice in service led the last one at the last alignment
+  task automatic rx_stop_largest_lead(logic [3:0] running, output int lead, input string what);
+    logic [31:0] value;
+    rx_stop_read(ADDR_SKEW, value, what);
+    lead = 0;
+    /* verilator unroll_disable */
+    for (int s = 0; s < SLICES; s++) begin
+      if (running[s] && int'(value[8 * s +: 8]) > lead) begin
+        lead = int'(value[8 * s +: 8]);
+      end
+    end
+  endtask
+
+  // STATUS polled from a stop in service. The port samples a read some cycles after its request, so a read
+  // requested 30 ns after the stop or later must find RX_RESET set.
+  task automatic rx_stop_watch_loss(int slice, logic [3:0] running, int lead, string what);
+    logic [31:0] value;
+    real clear_request;
+    real set_request;
+    real set_ack;
+    int clear_reads;
+    int words;
+    clear_request = -1.0;
+    clear_reads = 0;
+    set_request = -1.0;
+    set_ack = -1.0;
+    while ($realtime < rx_stop_ns[slice] + 10.0 * RX_STOP_LOSS_NS) begin
+      rx_stop_read(ADDR_STATUS, value, what);
+      if (value[16 + slice]) begin
+        set_request = watch_request_ns;
+        set_ack = $realtime;
+        break;
+      end
+      clear_request = watch_request_ns;
+      clear_reads++;
+      if (clear_request >= rx_stop_ns[slice] + RX_STOP_LOSS_NS) begin
+        fail($sformatf("%s: RX_RESET of slice %0d clear in a read requested %0.1f ns after the stop, expected set within %0.1f ns (Stopped receive clock)",
+                       what, slice, clear_request - rx_stop_ns[slice], RX_STOP_LOSS_NS));
+      end
+    end
+    if (set_ack < 0.0) begin
+      fail($sformatf("%s: RX_RESET of slice %0d not set within %0.1f ns of the stop (Stopped receive clock)", what, slice,
+                     10.0 * RX_STOP_LOSS_NS));
+      return;
+    end
+    note($sformatf("%s: RX_RESET of slice %0d set in a read requested %0.1f ns and acknowledged %0.1f ns after the stop, after %0d reads that found it clear",
+                   what, slice, set_request - rx_stop_ns[slice], set_ack - rx_stop_ns[slice], clear_reads));
+
+    // the deskew restarts on RX_RESET, and a buffer overflows only if it already held more than the alarm fill
+    rx_stop_expect(ADDR_STATUS, 32'h0000_1000, 32'h0, $sformatf("%s, ALIGNED after the loss", what));
+    words = int'((set_ack - rx_stop_ns[slice]) / (2.0 * rx_half_ns)) + 1;
+    rx_stop_read(ADDR_ALARM, value, what);
+    if (!value[BIT_REALIGN]) begin
+      fail($sformatf("%s: ALARM 0x%08h after the loss, REALIGN expected (Stopped receive clock)", what, value));
+    end
+    if (value[BIT_DESKEW_OVERFLOW] && lead + words + 2 <= RX_STOP_ALARM_FILL) begin
+      fail($sformatf("%s: ALARM 0x%08h, DESKEW_OVERFLOW set although no buffer held more than %0d words (lead %0d, %0d words to the loss) (Stopped receive clock)",
+                     what, value, RX_STOP_ALARM_FILL, lead, words));
+    end
+    note($sformatf("%s: ALARM 0x%08h acknowledged %0.1f ns after the stop, REALIGN %0d, DESKEW_OVERFLOW %0d (lead %0d words)",
+                   what, value, $realtime - rx_stop_ns[slice], value[BIT_REALIGN], value[BIT_DESKEW_OVERFLOW], lead));
+    rx_stop_write(ADDR_ALARM, 32'hFFFF_FFFF, what);
+  endtask
+
+  // the hold request resets a slice in service whose clock runs again, with no rx_rst_n pulse
+  task automatic rx_stop_recover(int slice, real from_ns, string what);
+    logic [31:0] value;
+    real cleared;
+    real framed;
+    cleared = -1.0;
+    while ($realtime < from_ns + RX_STOP_CLEAR_NS) begin
+      rx_stop_read(ADDR_STATUS, value, what);
+      if (!value[16 + slice]) begin
+        cleared = $realtime;
+        break;
+      end
+    end
+    if (cleared < 0.0) begin
+      fail($sformatf("%s: RX_RESET of slice %0d still set %0.1f ns after its clock ran in service (Stopped receive clock)",
+                     what, slice, RX_STOP_CLEAR_NS));
+      return;
+    end
+    if (!value[slice]) begin
+      fail($sformatf("%s: STATUS 0x%08h, slice %0d in frame as RX_RESET cleared, expected a restart from OOF (Stopped receive clock)",
+                     what, value, slice));
+    end
+    rx_stop_wait_status(slice, 1'b0, 2.0 * RX_STOP_FRAME_NS, framed);
+    if (framed < 0.0) begin
+      fail($sformatf("%s: slice %0d not in frame within 2 frames of RX_RESET clearing (Framing)", what, slice));
+    end else begin
+      note($sformatf("%s: RX_RESET of slice %0d read clear %0.1f ns after its clock ran in service, in frame %0.1f ns (%0.2f frames) later",
+                     what, slice, cleared - from_ns, framed - cleared, (framed - cleared) / RX_STOP_FRAME_NS));
+    end
+  endtask
+
+  // V6's order: a slice in service loses its clock, leaves service, returns while stopped and is restarted
+  // with no rx_rst_n pulse
   task automatic rx_stop_before_leaving(int slice, logic [CLIENT_IDS-1:0] staying, string what);
     logic [CLIENT_IDS-1:0] clients;
     logic [3:0] running;
     real restarted;
-    real lost;
-    real framed;
+    int lead;
     int align;
     clients = clients_on_line;
-    running = 4'b0111;
+    running = 4'b0111 & ~(4'b0001 << slice);
     allow_gaps(clients);
-    stop_rx_clock(slice, what);
-
-    // reading stops on the others' overflow, and the stopped slice shows the state it stopped in
-    wait_ns(600.0);
-    rx_stop_expect(ADDR_STATUS, rx_stop_status_mask(running), 32'h0008_0000, $sformatf("%s, in service", what));
-    rx_stop_expect(ADDR_ALARM, rx_stop_alarm_mask(running), 32'h0000_3000, $sformatf("%s, in service", what));
+    rx_stop_largest_lead(running, lead, what);
     rx_stop_write(ADDR_ALARM, 32'hFFFF_FFFF, what);
+    stop_rx_clock(slice, what);
+    rx_stop_watch_loss(slice, running, lead, $sformatf("%s, in service", what));
 
     set_clients(staying);
     set_control(2, 1'b1);
@@ -338,75 +429,136 @@
     set_control(1, 1'b1);
     wait_ns(200.0);
 
-    // the hold never reached the stopped receive side: the slice is neither held nor restarted from OOF
-    rx_stop_expect(ADDR_STATUS, rx_stop_status_mask(running), 32'h0008_0000, $sformatf("%s, returned while stopped", what));
+    // returned while stopped, the slice stays held until its clock runs
+    rx_stop_expect(ADDR_STATUS, rx_stop_status_mask(running), (32'h1 << (16 + slice)) | 32'h0008_0000,
+                  $sformatf("%s, returned while stopped", what));
     if ($realtime < rx_stop_ns[slice] + 1.4 * RX_STOP_FRAME_NS) begin
       wait_ns(rx_stop_ns[slice] + 1.4 * RX_STOP_FRAME_NS - $realtime);
     end
+    rx_stop_expect(ADDR_STATUS, rx_stop_status_mask(running), (32'h1 << (16 + slice)) | 32'h0008_0000,
+                  $sformatf("%s, before the restart", what));
     start_rx_clock(slice, what);
     restarted = $realtime;
-    align = jump_to_mfas0(0, RX_STOP_JUMP_FRAMES);
+    align = jump_to_mfas0(0);
+    rx_stop_recover(slice, restarted, what);
 
-    // it keeps its old frame position until five FAS are missed, and then frames again
-    rx_stop_wait_status(slice, 1'b1, 7.0 * RX_STOP_FRAME_NS, lost);
-    rx_stop_wait_status(slice, 1'b0, 3.0 * RX_STOP_FRAME_NS, framed);
-    rx_stop_check_reframe(slice, restarted, lost, framed, what);
-    rx_stop_expect(ADDR_STATUS, 32'h0000_0FF0 & rx_stop_status_mask(running), 32'h0, $sformatf("%s, LOF and LOM", what));
-    void'(expect_alignment(align, clients));
-    wait_frame(align + 1);
-    wait_aligned(what, 4);
-    check_skew_register(running, 1.0, what);
+    // every client word is checked from the new alignment on
+    finish_alignment(align, clients, what, 0);
+    check_skew_register(4'b0111, 1.0, what);
+    rx_stop_expect(ADDR_STATUS, rx_stop_status_mask(4'b0111), 32'h0008_1000, $sformatf("%s, realigned", what));
   endtask
 
-  function automatic void rx_stop_check_reframe(int slice, real restarted, real lost, real framed, string what);
-    if (lost < 0.0) begin
-      fail($sformatf("%s: slice %0d not out of frame within 7 frames of the restart (Framing)", what, slice));
-    end else if (lost - restarted < 3.9 * RX_STOP_FRAME_NS || lost - restarted > 5.2 * RX_STOP_FRAME_NS) begin
-      fail($sformatf("%s: slice %0d out of frame %0.1f ns after the restart, expected 4 to 5 frames (Framing)", what,
-                     slice, lost - restarted));
-    end else if (framed < 0.0) begin
-      fail($sformatf("%s: slice %0d not in frame within 3 frames of OOF (Framing)", what, slice));
-    end else begin
-      note($sformatf("%s: slice %0d out of frame %0.1f ns after the restart and in frame %0.1f ns later", what, slice,
-                     lost - restarted, framed - lost));
-    end
-  endfunction
-
   // a slice in service loses its clock for a few frames
   task automatic rx_stop_in_service(int slice, string what);
     logic [CLIENT_IDS-1:0] clients;
     logic [3:0] running;
     real restarted;
-    real lost;
-    real framed;
+    int lead;
     int align;
     clients = clients_on_line;
-    running = 4'b0111;
+    running = 4'b0111 & ~(4'b0001 << slice);
     allow_gaps(clients);
+    rx_stop_largest_lead(running, lead, what);
     rx_stop_write(ADDR_ALARM, 32'hFFFF_FFFF, what);
     stop_rx_clock(slice, what);
-    wait_ns(600.0);
-    rx_stop_expect(ADDR_STATUS, rx_stop_status_mask(running), 32'h0008_0000, what);
-    rx_stop_expect(ADDR_ALARM, rx_stop_alarm_mask(running), 32'h0000_3000, what);
-    rx_stop_write(ADDR_ALARM, 32'hFFFF_FFFF, what);
+    rx_stop_watch_loss(slice, running, lead, what);
     if ($realtime < rx_stop_ns[slice] + 2.5 * RX_STOP_FRAME_NS) begin
       wait_ns(rx_stop_ns[slice] + 2.5 * RX_STOP_FRAME_NS - $realtime);
     end
-    rx_stop_expect(ADDR_STATUS, rx_stop_status_mask(running), 32'h0008_0000, $sformatf("%s, before the restart", what));
+    rx_stop_expect(ADDR_STATUS, rx_stop_status_mask(running), (32'h1 << (16 + slice)) | 32'h0008_0000,
+                  $sformatf("%s, before the restart", what));
     rx_stop_expect(ADDR_ALARM, rx_stop_alarm_mask(running), 32'h0, $sformatf("%s, before the restart", what));
     start_rx_clock(slice, what);
     restarted = $realtime;
-    align = jump_to_mfas0(0, RX_STOP_JUMP_FRAMES);
-    rx_stop_wait_status(slice, 1'b1, 7.0 * RX_STOP_FRAME_NS, lost);
-    rx_stop_wait_status(slice, 1'b0, 3.0 * RX_STOP_FRAME_NS, framed);
-    rx_stop_check_reframe(slice, restarted, lost, framed, what);
-    rx_stop_expect(ADDR_ALARM, rx_stop_alarm_mask(running), (32'h1 << slice), $sformatf("%s, after the restart", what));
+    align = jump_to_mfas0(0);
+    rx_stop_recover(slice, restarted, what);
+    rx_stop_expect(ADDR_ALARM, rx_stop_alarm_mask(4'b0111), (32'h1 << slice), $sformatf("%s, after the restart", what));
     rx_stop_write(ADDR_ALARM, 32'hFFFF_FFFF, what);
 
     // clients flow again after the next common multiframe start
     finish_alignment(align, clients, what, 0);
-    rx_stop_expect(ADDR_STATUS, rx_stop_status_mask(running), 32'h0008_1000, $sformatf("%s, realigned", what));
-    rx_stop_expect(ADDR_ALARM, rx_stop_alarm_mask(running), 32'h0, $sformatf("%s, realigned", what));
+    rx_stop_expect(ADDR_STATUS, rx_stop_status_mask(4'b0111), 32'h0008_1000, $sformatf("%s, realigned", what));
+    rx_stop_expect(ADDR_ALARM, rx_stop_alarm_mask(4'b0111), 32'h0, $sformatf("%s, realigned", what));
+  endtask
+
+  // core_rst_n with one clock stopped in service: the running slices keep framing, and the stopped one is held
+  // until its clock runs
+  task automatic rx_stop_core_reset(int slice, string what);
+    logic [CLIENT_IDS-1:0] clients;
+    logic [3:0] running;
+    logic [3:0] stopped;
+    real restarted;
+    int align;
+    clients = clients_on_line;
+    running = 4'b0111 & ~(4'b0001 << slice);
+    stopped = ~running;
+    allow_gaps(clients);
+    stop_rx_clock(slice, what);
+    wait_ns(100.0);
+    pulse_core_reset(CORE_RESET_NS);
+
+    // first access after the reset: SERVICE is back at OTUC4, so slice 3 is in service with its clock stopped
+    expect_register(ADDR_STATUS, rx_stop_status_mask(running), {12'h0, stopped, 16'h0000},
+                    $sformatf("%s, first read after core_rst_n", what));
+    rx_stop_expect(ADDR_CONTROL, 32'h7, 32'h0, $sformatf("%s, CONTROL after core_rst_n", what));
+    program_slotmap(0, clients);
+    set_clients(clients);
+    set_control(1, 1'b1);
+
+    // ALARM restarted from the levels, so no OOF of a running slice since the reset
+    wait_ns(RX_STOP_FRAME_NS);
+    rx_stop_expect(ADDR_ALARM, {20'h0, running, running, running}, 32'h0, $sformatf("%s, ALARM a frame after core_rst_n", what));
+    rx_stop_expect(ADDR_STATUS, rx_stop_status_mask(running), {12'h0, stopped, 16'h0000},
+                  $sformatf("%s, held a frame after core_rst_n", what));
+    start_rx_clock(slice, what);
+    restarted = $realtime;
+    align = jump_to_mfas0(0);
+    rx_stop_recover(slice, restarted, what);
+    finish_alignment(align, clients, what, 0);
+    rx_stop_expect(ADDR_STATUS, rx_stop_status_mask(4'b0111), 32'h0008_1000, $sformatf("%s, realigned", what));
+  endtask
+
+  // the clock stops as the slice leaves service and runs again while it is out. The stop is placed at three
+  // times after the request of the CONTROL write, around the leaving step.
+  task automatic rx_stop_leaving_step(int slice, logic [CLIENT_IDS-1:0] staying, string what);
+    logic [CLIENT_IDS-1:0] clients;
+    real returned;
+    int align;
+    string step_what;
+    clients = clients_on_line;
+    /* verilator unroll_disable */
+    for (int step = 0; step < 3; step++) begin
+      step_what = $sformatf("%s, stop %0d ns after the request", what, 8 + 8 * step);
+      allow_gaps(clients);
+      set_clients(staying);
+      fork
+        set_control(2, 1'b1);
+        begin
+          @(posedge reg_req);
+          wait_ns(real'(8 + 8 * step));
+          stop_rx_clock(slice, step_what);
+        end
+      join
+      wait_ns(200.0);
+      /* verilator unroll_disable */
+      for (int c = 0; c < CLIENT_IDS; c++) begin
+        if (clients[c] && !staying[c]) begin
+          u_monitor.expect_none(c);
+        end
+      end
+      rx_stop_expect(ADDR_STATUS, 32'h000F_0000, (32'h1 << (16 + slice)) | 32'h0008_0000, $sformatf("%s, left", step_what));
+      start_rx_clock(slice, step_what);
+      wait_ns(200.0);
+
+      // returned with the clock running: RX_RESET clears once, and every later read finds it clear
+      set_clients(clients);
+      set_control(1, 1'b1);
+      returned = $realtime;
+      align = jump_to_mfas0(0);
+      rx_stop_recover(slice, returned, step_what);
+      finish_alignment(align, clients, step_what, 0);
+    end
+    rx_stop_expect(ADDR_STATUS, rx_stop_status_mask(4'b0111), 32'h0008_1000, $sformatf("%s, realigned", what));
   endtask
 
   task automatic crossings_rx_stop();
@@ -419,6 +571,27 @@
     rx_stop_after_leaving(2, 16'h0007, "rx_clk2 stopped out of service");
     rx_stop_before_leaving(2, 16'h0007, "rx_clk2 stopped in service, restarted after its return");
     rx_stop_in_service(1, "rx_clk1 stopped in service");
+    rx_stop_core_reset(1, "rx_clk1 stopped through core_rst_n");
+    rx_stop_leaving_step(2, 16'h0007, "rx_clk2 stopped in the leaving step");
+    rx_stop_end(started);
+  endtask
+
+  // the new cases alone, each after its own bring-up
+  task automatic crossings_rx_stop_alone(string part);
+    real started;
+    started = $realtime;
+    rx_stop_slowest_ack = 0;
+    rx_stop_accesses = 0;
+    rx_stop_from_reset(1, 4'b1000, 16'h001F, 1'b0, "OTUC3, rx_clk3 stopped");
+    if (part == "rx_stop_core_reset") begin
+      rx_stop_core_reset(1, "rx_clk1 stopped through core_rst_n");
+    end else begin
+      rx_stop_leaving_step(2, 16'h0007, "rx_clk2 stopped in the leaving step");
+    end
+    rx_stop_end(started);
+  endtask
+
+  task automatic rx_stop_end(real started);
     allow_gaps(clients_on_line);
     /* verilator unroll_disable */
     for (int s = 0; s < SLICES; s++) begin
