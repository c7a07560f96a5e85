module dmx_crossbar #(
  parameter int NUM_CLIENTS = 16
) (
  input  logic             clk,
  input  logic             rst,

  input  logic [4*128-1:0] read_data,
  input  logic [3:0]       slot_valid,
  input  logic             slot_payload,
  input  logic [4:0]       slot,
  input  logic             omfi_locked,

  input  logic [80*5-1:0]  slotmap,
  input  logic [15:0]      client_pass,

  output logic [4*128-1:0] crossbar_data,
  output logic [3:0]       crossbar_valid,
  output logic [4*4-1:0]   crossbar_client,

  // read cycle of each word, for the latency check alone
  input  logic [4*16-1:0]  read_stamp,
  output logic [4*16-1:0]  crossbar_stamp
);

  import lagos_pkg::*;

  localparam logic [15:0] CLIENT_EXISTS = 16'((17'd1 << NUM_CLIENTS) - 17'd1);

  // transport register and slot map lookup
  logic [127:0] transport_data [4];
  logic [15:0]  transport_stamp [4];
  logic [4:0]   entry [4];
  logic [3:0]   assigned;
  logic [3:0]   client [4];

  // slot map of each slice, padded to 32 entries
  logic [4:0] slice_map [4][32];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 32; k++) begin
        slice_map[s][k] = (k < SLOTS_PER_SLICE) ? slotmap[5*(SLOTS_PER_SLICE*s + k) +: 5] : 5'd0;
      end
      entry[s] = slice_map[s][slot];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (slot_valid[s]) begin
        transport_data[s]  <= read_data[128*s +: 128];
        transport_stamp[s] <= read_stamp[16*s +: 16];
        client[s]          <= entry[s][3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      assigned <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        assigned[s] <= slot_valid[s] && slot_payload && omfi_locked && entry[s][4] && CLIENT_EXISTS[entry[s][3:0]];
      end
    end
  end

  // client words that are active and carry data in this round
  logic [127:0] steer_data [4];
  logic [15:0]  steer_stamp [4];
  logic [3:0]   steer_client [4];
  logic [3:0]   steer_pass;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (assigned[s]) begin
        steer_data[s]   <= transport_data[s];
        steer_stamp[s]  <= transport_stamp[s];
        steer_client[s] <= client[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      steer_pass <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        steer_pass[s] <= assigned[s] && client_pass[client[s]];
      end
    end
  end

  // crossbar output register
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (steer_pass[s]) begin
        crossbar_data[128*s +: 128] <= steer_data[s];
        crossbar_stamp[16*s +: 16]  <= steer_stamp[s];
        crossbar_client[4*s +: 4]   <= steer_client[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      crossbar_valid <= '0;
    end else begin
      crossbar_valid <= steer_pass;
    end
  end

endmodule
