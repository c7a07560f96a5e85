module dmx_lanes (
  input  logic             clk,
  input  logic             rst,

  input  logic [4*128-1:0] crossbar_data,
  input  logic [3:0]       crossbar_valid,
  input  logic [4*4-1:0]   crossbar_client,

  output logic [4*128-1:0] cl_data,
  output logic [3:0]       cl_valid,
  output logic [4*4-1:0]   cl_id,

  // read cycle of each word, for the latency check alone
  input  logic [4*16-1:0]  crossbar_stamp,
  output logic [4*16-1:0]  cl_stamp
);

  // lane of each word: the number of words kept ahead of it
  localparam int SELECTS = 10;

  // select bit of word s on a lane at or below s
  function automatic int select_bit(int lane, int s);
    return 4 * lane - (lane * (lane - 1)) / 2 + s - lane;
  endfunction

  logic [1:0]         rank [4];
  logic [SELECTS-1:0] select_next;
  logic [3:0]         lane_id_next [4];

  always_comb begin
    rank[0] = 2'd0;
    rank[1] = 2'(crossbar_valid[0]);
    rank[2] = 2'(crossbar_valid[0]) + 2'(crossbar_valid[1]);
    rank[3] = 2'(crossbar_valid[0]) + 2'(crossbar_valid[1]) + 2'(crossbar_valid[2]);
    for (int lane = 0; lane < 4; lane++) begin
      lane_id_next[lane] = '0;
      for (int s = lane; s < 4; s++) begin
        select_next[select_bit(lane, s)] = crossbar_valid[s] && (rank[s] == 2'(lane));
        if (select_next[select_bit(lane, s)]) begin
          lane_id_next[lane] = lane_id_next[lane] | crossbar_client[4*s +: 4];
        end
      end
    end
  end

  // demapper register and lane selects
  logic [127:0]       demap_data [4];
  logic [15:0]        demap_stamp [4];
  logic [SELECTS-1:0] select;
  logic [3:0]         lane_id [4];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (crossbar_valid[s]) begin
        demap_data[s]  <= crossbar_data[128*s +: 128];
        demap_stamp[s] <= crossbar_stamp[16*s +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        lane_id[lane] <= '0;
      end
    end else begin
      select <= select_next;
      for (int lane = 0; lane < 4; lane++) begin
        lane_id[lane] <= lane_id_next[lane];
      end
    end
  end

  // compact onto lanes, zero where no word is selected
  logic [127:0] lane_data [4];
  logic [15:0]  lane_stamp [4];
  logic [3:0]   lane_valid;
  logic [3:0]   lane_client [4];
  logic [127:0] compact [4];
  logic [15:0]  compact_stamp [4];
  logic [3:0]   compact_valid;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      compact[lane]       = '0;
      compact_stamp[lane] = '0;
      compact_valid[lane] = 1'b0;
      for (int s = lane; s < 4; s++) begin
        compact[lane]       = compact[lane] | (demap_data[s] & {128{select[select_bit(lane, s)]}});
        compact_stamp[lane] = compact_stamp[lane] | (demap_stamp[s] & {16{select[select_bit(lane, s)]}});
        compact_valid[lane] = compact_valid[lane] | select[select_bit(lane, s)];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_data[lane]  <= compact[lane];
      lane_stamp[lane] <= compact_stamp[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        lane_client[lane] <= '0;
      end
    end else begin
      lane_valid <= compact_valid;
      for (int lane = 0; lane < 4; lane++) begin
        lane_client[lane] <= lane_id[lane];
      end
    end
  end

  // client lane register. the data is cleared with the valid, so an idle lane
  // is zero from the first cycle of a reset on.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rst || !lane_valid[lane]) begin
        cl_data[128*lane +: 128] <= '0;
      end else begin
        cl_data[128*lane +: 128] <= lane_data[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      cl_stamp[16*lane +: 16] <= lane_stamp[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cl_valid <= '0;
      cl_id    <= '0;
    end else begin
      cl_valid <= lane_valid;
      for (int lane = 0; lane < 4; lane++) begin
        cl_id[4*lane +: 4] <= lane_client[lane];
      end
    end
  end

endmodule
