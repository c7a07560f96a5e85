module dmx_datapath #(
  parameter int NUM_CLIENTS = 16
) (
  // region clocks, all from core_clk
  input  logic                      clk_deskew,
  input  logic                      clk_crossbar,
  input  logic                      clk_demapper,

  // region resets, synchronous to core_clk; held while the datapath is out of service
  input  logic                      rst_deskew,
  input  logic                      rst_crossbar,
  input  logic                      rst_demapper,

  // service
  input  logic                      dp_run,
  input  logic [3:0]                slice_in_service,
  input  logic [3:0]                slice_rx_reset,
  input  logic [3:0]                slice_oof,

  // slice streams, from the partitions' east pins
  input  logic [4*128-1:0]          sl_data,
  input  logic [3:0]                sl_valid,
  input  logic [3:0]                sl_fs,
  input  logic [3:0]                sl_mfas0,
  input  logic [3:0]                sl_omfi0,
  input  logic [3:0]                sl_oof,
  input  logic [4*4-1:0]            sl_bip,

  // configuration from the register block
  input  logic [80*5-1:0]           slotmap,
  input  logic [NUM_CLIENTS-1:0]    client_enable,

  // status to the register block
  output logic                      aligned,
  output logic                      deskew_overflow,
  output logic                      realign,
  output logic                      jc_crc_error,
  output logic [4*8-1:0]            skew,
  output logic [3:0]                bip_valid,
  output logic [4*4-1:0]            bip_errors,
  output logic [NUM_CLIENTS*10-1:0] client_cm,
  output logic [NUM_CLIENTS-1:0]    client_cm_valid,
  output logic [NUM_CLIENTS-1:0]    client_active,
  output logic [NUM_CLIENTS-1:0]    client_ii,
  output logic [NUM_CLIENTS-1:0]    client_di,
  output logic [80*8-1:0]           msi,

  // client lanes, T9 at the east pins
  output logic [4*128-1:0]          cl_data,
  output logic [3:0]                cl_valid,
  output logic [4*4-1:0]            cl_id
);

  // deskew, T0 to T3
  logic [3:0]       read_valid;
  logic             read_overhead;
  logic [1:0]       read_row;
  logic             read_frame_start;
  logic             read_mark;
  logic [4*128-1:0] read_data;
  logic             restart;

  dmx_deskew u_deskew (
    .clk              (clk_deskew),
    .rst              (rst_deskew),
    .dp_run           (dp_run),
    .slice_in_service (slice_in_service),
    .slice_rx_reset   (slice_rx_reset),
    .slice_oof        (slice_oof),
    .sl_data          (sl_data),
    .sl_valid         (sl_valid),
    .sl_fs            (sl_fs),
    .sl_mfas0         (sl_mfas0),
    .sl_omfi0         (sl_omfi0),
    .sl_oof           (sl_oof),
    .sl_bip           (sl_bip),
    .read_valid       (read_valid),
    .read_overhead    (read_overhead),
    .read_row         (read_row),
    .read_frame_start (read_frame_start),
    .read_mark        (read_mark),
    .read_data        (read_data),
    .restart          (restart),
    .aligned          (aligned),
    .deskew_overflow  (deskew_overflow),
    .realign          (realign),
    .skew             (skew),
    .bip_valid        (bip_valid),
    .bip_errors       (bip_errors)
  );

  // slot position of each word read
  logic [3:0] slot_valid;
  logic       slot_payload;
  logic       slot_overhead;
  logic [1:0] slot_row;
  logic       slot_frame_start;
  logic       slot_mark;
  logic       slot_round_start;
  logic [4:0] slot;
  logic [4:0] omfi;
  logic       omfi_locked;

  dmx_slot_counter u_slot_counter (
    .clk              (clk_deskew),
    .rst              (rst_deskew),
    .restart          (restart),
    .read_valid       (read_valid),
    .read_overhead    (read_overhead),
    .read_row         (read_row),
    .read_frame_start (read_frame_start),
    .read_mark        (read_mark),
    .slot_valid       (slot_valid),
    .slot_payload     (slot_payload),
    .slot_overhead    (slot_overhead),
    .slot_row         (slot_row),
    .slot_frame_start (slot_frame_start),
    .slot_mark        (slot_mark),
    .slot_round_start (slot_round_start),
    .slot             (slot),
    .omfi             (omfi),
    .omfi_locked      (omfi_locked)
  );

  // overhead of the aligned stream
  logic [4*8-1:0] jc1;
  logic [4*8-1:0] jc2;
  logic [4*8-1:0] jc3;
  logic           jc_ready;

  dmx_overhead u_overhead (
    .clk              (clk_deskew),
    .rst              (rst_deskew),
    .read_data        (read_data),
    .slot_valid       (slot_valid),
    .slot_overhead    (slot_overhead),
    .slot_row         (slot_row),
    .slot_frame_start (slot_frame_start),
    .omfi_locked      (omfi_locked),
    .jc1              (jc1),
    .jc2              (jc2),
    .jc3              (jc3),
    .jc_ready         (jc_ready),
    .msi              (msi)
  );

  // client contexts
  logic [15:0] client_pass;

  dmx_gmp #(
    .NUM_CLIENTS (NUM_CLIENTS)
  ) u_gmp (
    .clk              (clk_demapper),
    .rst              (rst_demapper),
    .restart          (restart),
    .aligned          (aligned),
    .slot_mark        (slot_mark),
    .slot_round_start (slot_round_start),
    .omfi             (omfi),
    .service          (slice_in_service),
    .jc1              (jc1),
    .jc2              (jc2),
    .jc3              (jc3),
    .jc_ready         (jc_ready),
    .slotmap          (slotmap),
    .client_enable    (client_enable),
    .client_pass      (client_pass),
    .jc_crc_error     (jc_crc_error),
    .client_cm        (client_cm),
    .client_cm_valid  (client_cm_valid),
    .client_active    (client_active),
    .client_ii        (client_ii),
    .client_di        (client_di)
  );

  // read cycle of each word, carried beside it for the latency check. the
  // check's own state is two-state, so it starts at zero with no reset and
  // lasts over the region resets of a run.
  bit   [15:0]     cycle;
  logic [4*16-1:0] read_stamp;
  logic [4*16-1:0] crossbar_stamp;
  logic [4*16-1:0] cl_stamp;

  always_ff @(posedge clk_deskew) begin
    cycle <= cycle + 16'd1;
  end

  // read_valid comes a cycle after the read
  always_ff @(posedge clk_deskew) begin
    for (int s = 0; s < 4; s++) begin
      if (read_valid[s]) begin
        read_stamp[16*s +: 16] <= cycle - 16'd1;
      end
    end
  end

  // crossbar, T4 to T6
  logic [4*128-1:0] crossbar_data;
  logic [3:0]       crossbar_valid;
  logic [4*4-1:0]   crossbar_client;

  dmx_crossbar #(
    .NUM_CLIENTS (NUM_CLIENTS)
  ) u_crossbar (
    .clk             (clk_crossbar),
    .rst             (rst_crossbar),
    .read_data       (read_data),
    .slot_valid      (slot_valid),
    .slot_payload    (slot_payload),
    .slot            (slot),
    .omfi_locked     (omfi_locked),
    .slotmap         (slotmap),
    .client_pass     (client_pass),
    .crossbar_data   (crossbar_data),
    .crossbar_valid  (crossbar_valid),
    .crossbar_client (crossbar_client),
    .read_stamp      (read_stamp),
    .crossbar_stamp  (crossbar_stamp)
  );

  // demapper lanes, T7 to T9
  dmx_lanes u_lanes (
    .clk             (clk_demapper),
    .rst             (rst_demapper),
    .crossbar_data   (crossbar_data),
    .crossbar_valid  (crossbar_valid),
    .crossbar_client (crossbar_client),
    .cl_data         (cl_data),
    .cl_valid        (cl_valid),
    .cl_id           (cl_id),
    .crossbar_stamp  (crossbar_stamp),
    .cl_stamp        (cl_stamp)
  );

  // latency check. a word is counted from T0 as if its deskew wait were the
  // shortest, in which the last slice's word is read in the cycle after its
  // T0 cycle. the stamps reach only this check, so synthesis removes them.
  localparam logic [15:0] LATENCY_LIMIT = 16'd10;
  localparam logic [15:0] T0_TO_READ    = 16'd1;

  logic [15:0] latency [4];
  logic [15:0] latency_cycle;
  bit   [15:0] latency_most;
  bit          lane_word_seen;

  always_comb begin
    latency_cycle = '0;
    for (int lane = 0; lane < 4; lane++) begin
      latency[lane] = cycle - cl_stamp[16*lane +: 16] + T0_TO_READ;
      if (cl_valid[lane] && latency[lane] > latency_cycle) begin
        latency_cycle = latency[lane];
      end
    end
  end

  // nothing is judged before the demapper's reset has acted: from a random start its valid flags and
  // the reset itself mean nothing until the reset has been held for four edges in a row
  bit [2:0] reset_edges = '0;
  bit       armed = 1'b0;

  always_ff @(posedge clk_demapper) begin
    if (!rst_demapper) begin
      reset_edges <= '0;
    end else if (reset_edges != 3'd4) begin
      reset_edges <= reset_edges + 3'd1;
    end
    if (reset_edges == 3'd4) begin
      armed <= 1'b1;
    end
  end

  // the figure is printed each time the largest latency grows
  always_ff @(posedge clk_demapper) begin
    if (rst_demapper || !armed) begin
      latency_most <= '0;
    end else if (latency_cycle > latency_most) begin
      latency_most <= latency_cycle;
      assert (latency_cycle <= LATENCY_LIMIT)
        $display("FIGURE latency_cycles %0d", latency_cycle);
      else
        $error("latency of %0d core cycles from T0 to the lane output, above the limit of %0d", latency_cycle, LATENCY_LIMIT);
    end
  end

  // a run whose lanes carried words must have measured one
  always_ff @(posedge clk_demapper) begin
    if (rst_demapper || !armed) begin
      lane_word_seen <= 1'b0;
    end else if (cl_valid != '0) begin
      lane_word_seen <= 1'b1;
    end
  end

  final begin
    assert (!lane_word_seen || latency_most != '0)
      else $error("words reached the lanes, but no latency was measured");
  end

endmodule
