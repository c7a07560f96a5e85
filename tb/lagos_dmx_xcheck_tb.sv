`timescale 1ns/1ps

module lagos_dmx_xcheck_tb;

  import tb_pkg::*;

  // clocks and resets
  logic       core_clk = 1'b0;
  logic       reg_clk = 1'b0;
  logic [3:0] rx_clk = 4'b0000;
  logic       core_rst_n = 1'b0;
  logic       reg_rst_n = 1'b0;
  logic [3:0] rx_rst_n = 4'b0000;
  real        core_high_ns = 0.470;
  real        core_low_ns = 0.471;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period) && period > 0.5 && period < 2.0) begin
      core_high_ns = real'(int'(period * 500.0)) / 1000.0;
      core_low_ns = period - core_high_ns;
    end
    #0.213;
    forever begin
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
      #(core_low_ns);
    end
  end

  initial begin
    #3.1;
    forever begin
      reg_clk = 1'b1;
      #4.0;
      reg_clk = 1'b0;
      #4.0;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_rx_clock
    initial begin
      #(0.1 + 0.27 * k);
      forever begin
        rx_clk[k] = 1'b1;
        #0.588;
        rx_clk[k] = 1'b0;
        #0.588;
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

  // control outputs must be known once reset has acted; data must be 0 on an idle lane
  bit  checking = 0;
  int  unknown_cycles = 0;
  real first_unknown_ns = -1.0;
  string first_unknown = "";

  function automatic void unknown_seen(string what);
    unknown_cycles++;
    if (first_unknown_ns < 0.0) begin
      first_unknown_ns = $realtime;
      first_unknown = what;
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      for (int lane = 0; lane < 4; lane++) begin
        if ($isunknown(cl_valid[lane]) || $isunknown(cl_id[lane])) begin
          unknown_seen($sformatf("cl_valid%0d %b, cl_id%0d %b", lane, cl_valid[lane], lane, cl_id[lane]));
        end else if (!cl_valid[lane] && cl_data[lane] !== '0) begin
          unknown_seen($sformatf("cl_data%0d is %h with cl_valid%0d low", lane, cl_data[lane], lane));
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (checking && $isunknown(reg_ack)) begin
      unknown_seen($sformatf("reg_ack %b", reg_ack));
    end
  end

  // all resets together at their minimum lengths
  task automatic reset_all();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    rx_rst_n = 4'b0000;
    fork
      begin
        #(RX_RESET_NS);
        rx_rst_n = 4'b1111;
      end
      begin
        #(CORE_RESET_NS);
        core_rst_n = 1'b1;
      end
      begin
        #(REG_RESET_NS);
        reg_rst_n = 1'b1;
      end
    join
  endtask

  task automatic reset_receive_sides();
    rx_rst_n = 4'b0000;
    #(RX_RESET_NS);
    rx_rst_n = 4'b1111;
  endtask

  task automatic report(string what);
    if (unknown_cycles != 0) begin
      fail($sformatf("%s: %0d unknown or non-zero samples, the first at %0.3f ns: %s", what, unknown_cycles,
                     first_unknown_ns, first_unknown));
    end
    unknown_cycles = 0;
    first_unknown_ns = -1.0;
  endtask

  initial begin
    test_name = "x_after_reset";
    init();
    for (int s = 0; s < SLICES; s++) begin
      source_offset[s] = 3 * s + 1;
      source_start_ns[s] = 10.0 * s;
      source_run[s] = 1;
    end

    // from an unknown start, checked once the resets have passed their synchronizers
    fork
      reset_all();
      begin
        #(REG_RESET_NS - 8.0);
        checking = 1;
        u_host.checking = 1;
      end
    join
    #(2000.0);
    report("after all resets from an unknown start");

    // each service setting, with the receive resets and then all resets at their minimum lengths
    for (int setting = 0; setting < 4; setting++) begin
      u_host.write(ADDR_CONTROL, {29'h0, 2'(setting), 1'b1});
      #(1500.0);
      report($sformatf("SERVICE %0d", setting));
      reset_receive_sides();
      #(1500.0);
      report($sformatf("receive resets in SERVICE %0d", setting));
      reset_all();
      #(1000.0);
      report($sformatf("all resets after SERVICE %0d", setting));
    end

    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL %0d errors", error_count);
    end
  end

  initial begin
    #(100000.0);
    $fatal(1, "BENCH FAIL watchdog");
  end

endmodule
