`timescale 1ns/1ps

module tb_reg_host (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  import tb_pkg::*;

  localparam int TIMEOUT_CYCLES = 400;

  // an acknowledge may still be seen this long after a reset is asserted: two synchronizer flops and the register
  localparam real ACK_GRACE_NS = 3 * 8.0 + 1.0;

  bit checking = 0;
  bit trace = 0;
  int reset_events = 0;
  real core_assert_ns = -1.0e9;
  real core_release_ns = -1.0e9;
  real reg_assert_ns = -1.0e9;
  real reg_release_ns = -1.0e9;
  logic ack_before = 1'b0;
  int transfers = 0;
  int last_transfer_cycles = 0;
  int last_ack_cycles = 0;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // reset history
  always @(negedge core_rst_n) begin
    core_assert_ns = $realtime;
    reset_events++;
  end

  always @(posedge core_rst_n) begin
    core_release_ns = $realtime;
  end

  always @(negedge reg_rst_n) begin
    reg_assert_ns = $realtime;
    reset_events++;
  end

  always @(posedge reg_rst_n) begin
    reg_release_ns = $realtime;
  end

  function automatic bit in_reset_window();
    real now;
    now = $realtime;
    if (core_rst_n === 1'b0 && now - core_assert_ns > ACK_GRACE_NS) begin
      return 1;
    end
    if (reg_rst_n === 1'b0 && now - reg_assert_ns > ACK_GRACE_NS) begin
      return 1;
    end
    if (core_rst_n === 1'b1 && now - core_release_ns < CORE_RESET_NS) begin
      return 1;
    end
    if (reg_rst_n === 1'b1 && now - reg_release_ns < REG_RESET_NS) begin
      return 1;
    end
    return 0;
  endfunction

  // within the grace after a reset was asserted, when an acknowledge already under way may still come out
  function automatic bit after_reset_assertion();
    return $realtime - core_assert_ns <= ACK_GRACE_NS || $realtime - reg_assert_ns <= ACK_GRACE_NS;
  endfunction

  function automatic bit in_reset();
    return core_rst_n !== 1'b1 || reg_rst_n !== 1'b1;
  endfunction

  // the request as the design saw it at its edge, since the host changes it at the falling edge
  logic req_at_edge = 1'b0;

  always @(posedge reg_clk) begin
    req_at_edge = reg_req;
  end

  // handshake rules
  always @(negedge reg_clk) begin
    if (checking) begin
      if ($isunknown(reg_ack)) begin
        fail("reg_ack is unknown");
      end else begin
        if (reg_ack && !ack_before && !req_at_edge && !after_reset_assertion()) begin
          fail($sformatf("reg_ack rose while reg_req was low (Register port): reg_rst_n released %0.1f ns and core_rst_n %0.1f ns before",
                         $realtime - reg_release_ns, $realtime - core_release_ns));
        end
        if (reg_ack && in_reset_window()) begin
          fail("reg_ack is high in reset or within the minimum reset length after it (Register port)");
        end
      end
    end
    ack_before = reg_ack;
  end

  // one transfer; lost is set when a reset cut it off, and the host then waits until reg_ack is low
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit lost);
    int cycles;
    int events;
    lost = 0;
    read_data = '0;
    cycles = 0;
    @(negedge reg_clk);
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      if (++cycles > TIMEOUT_CYCLES) begin
        fail($sformatf("reg_ack stays high before a transfer to 0x%03h", address));
        return;
      end
    end
    events = reset_events;
    if (trace) begin
      $display("%0.3f ns register %s 0x%03h 0x%08h requested", $realtime, write ? "write" : "read", address, data);
    end
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    cycles = 0;
    forever begin
      @(negedge reg_clk);
      cycles++;
      if (reset_events != events) begin
        lost = 1;
        break;
      end
      if (reg_ack === 1'b1) begin
        break;
      end
      if (cycles > TIMEOUT_CYCLES) begin
        fail($sformatf("no reg_ack within %0d reg_clk cycles for a %s of 0x%03h", TIMEOUT_CYCLES,
                       write ? "write" : "read", address));
        reg_req <= 1'b0;
        return;
      end
    end
    last_ack_cycles = cycles;
    read_data = reg_rdata;
    if (trace) begin
      $display("%0.3f ns register %s after %0d cycles, read data 0x%08h", $realtime, lost ? "transfer lost" : "acknowledge",
               cycles, reg_rdata);
    end
    reg_req <= 1'b0;
    reg_we <= 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      if (++cycles > TIMEOUT_CYCLES) begin
        fail($sformatf("reg_ack stays high after a transfer to 0x%03h", address));
        return;
      end
    end
    last_transfer_cycles = last_ack_cycles + cycles;
    transfers++;
  endtask

  // a request held high through any reset until an acknowledge comes out of reset
  task automatic held_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                               output logic [31:0] read_data, output real ack_ns);
    int cycles;
    read_data = '0;
    ack_ns = -1.0;
    @(negedge reg_clk);
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
    end
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    cycles = 0;
    forever begin
      @(negedge reg_clk);
      cycles++;
      if (reg_ack === 1'b1 && !in_reset()) begin
        break;
      end
      if (cycles > TIMEOUT_CYCLES) begin
        fail($sformatf("no reg_ack within %0d reg_clk cycles for a %s of 0x%03h held through a reset", TIMEOUT_CYCLES,
                       write ? "write" : "read", address));
        reg_req <= 1'b0;
        return;
      end
    end
    ack_ns = $realtime;
    read_data = reg_rdata;
    reg_req <= 1'b0;
    reg_we <= 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      if (++cycles > TIMEOUT_CYCLES) begin
        fail($sformatf("reg_ack stays high after a transfer to 0x%03h held through a reset", address));
        return;
      end
    end
    transfers++;
  endtask

  // waits until every reset is released and its window has passed
  task automatic wait_out_of_reset();
    @(negedge reg_clk);
    while (in_reset() || $realtime - core_release_ns < CORE_RESET_NS || $realtime - reg_release_ns < REG_RESET_NS) begin
      @(negedge reg_clk);
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit lost;
    if (in_reset()) begin
      wait_out_of_reset();
    end
    /* verilator unroll_disable */
    for (int attempt = 0; attempt < 20; attempt++) begin
      transfer(1'b1, address, data, unused, lost);
      if (!lost) begin
        return;
      end
      wait_out_of_reset();
    end
    fail($sformatf("write of 0x%03h lost to resets 20 times", address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit lost;
    if (in_reset()) begin
      wait_out_of_reset();
    end
    /* verilator unroll_disable */
    for (int attempt = 0; attempt < 20; attempt++) begin
      transfer(1'b0, address, 32'h0, data, lost);
      if (!lost) begin
        return;
      end
      wait_out_of_reset();
    end
    fail($sformatf("read of 0x%03h lost to resets 20 times", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, value, mask));
    end
  endtask

endmodule
