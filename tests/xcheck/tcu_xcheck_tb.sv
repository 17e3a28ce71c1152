// Four-state reset run: every control output must be 0 or 1 in the cycles after reset, and the
// logic resets behind the synchronizers change only at edges of their clocks
`timescale 1ns/1ps

module tcu_xcheck_tb;
  import tcu_pkg::*;

  localparam real PERIOD_NS    = 1.176;
  localparam int  RESET_CYCLES = 8;
  localparam int  CHECK_CYCLES = 50;
  localparam int  PULSE_CYCLES = 12;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         scan_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         fetch_req_valid;
  logic         fetch_req_ready = 1'b1;
  logic [2:0]   fetch_req_thread;
  logic         fetch_valid = 1'b0;
  logic         fetch_ready;
  logic [2:0]   fetch_thread = '0;
  logic [127:0] fetch_data = '0;

  logic         dispatch_valid = 1'b0;
  logic         dispatch_ready;
  logic [2:0]   dispatch_thread = '0;
  logic [255:0] dispatch_data = '0;
  logic [NUM_THREADS-1:0] dispatch_idle;

  logic         fpu_op_valid;
  logic [511:0] fpu_op_data;
  logic [63:0]  fpu_op_ctrl;
  logic         fpu_op_credit = 1'b0;
  logic         em_op_valid;
  logic [511:0] em_op_data;
  logic [63:0]  em_op_ctrl;
  logic         em_op_credit = 1'b0;

  logic         fpu_wb_valid = 1'b0;
  logic [255:0] fpu_wb_data = '0;
  logic [2:0]   fpu_wb_thread = '0;
  logic [6:0]   fpu_wb_reg = '0;
  logic [31:0]  fpu_wb_be = '0;
  logic [2:0]   fpu_wb_tag = '0;
  logic         fpu_wb_last = 1'b0;
  logic         em_wb_valid = 1'b0;
  logic [255:0] em_wb_data = '0;
  logic [2:0]   em_wb_thread = '0;
  logic [6:0]   em_wb_reg = '0;
  logic [31:0]  em_wb_be = '0;
  logic [2:0]   em_wb_tag = '0;
  logic         em_wb_last = 1'b0;

  logic         send_valid;
  logic [255:0] send_data;
  logic [63:0]  send_desc;
  logic [2:0]   send_thread;
  logic [3:0]   send_token;
  logic         send_last;
  logic         send_credit = 1'b0;
  logic         msg_valid = 1'b0;
  logic [255:0] msg_data = '0;
  logic [2:0]   msg_thread = '0;
  logic [3:0]   msg_token = '0;
  logic [6:0]   msg_reg = '0;
  logic [31:0]  msg_be = '0;
  logic         msg_last = 1'b0;
  logic         msg_credit;

  logic         branch_valid;
  logic         branch_ready = 1'b1;
  logic [127:0] branch_inst;
  logic [2:0]   branch_thread;

  logic         axi_clk_en = 1'b0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  // An added port must be declared here, or the implicit connection stops the build.
  tcu dut (.*);

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // EU clock phase, high in every other core cycle
  always @(posedge clk) begin
    axi_clk_en <= #0.1 ~axi_clk_en;
  end

  // unknown samples per port, in the order the ports are checked
  localparam int MAX_PORTS = 64;

  string port_name [MAX_PORTS];
  int    unknown_cycles [MAX_PORTS];
  int    first_unknown [MAX_PORTS];
  int    port_count;
  int    port_index;

  task automatic check_port(input string name, input logic parity, input int cycle);
    port_name[port_index] = name;
    if (parity === 1'bx) begin
      if (unknown_cycles[port_index] == 0) begin
        first_unknown[port_index] = cycle;
      end
      unknown_cycles[port_index]++;
    end
    port_index++;
  endtask

  // Icarus misreports $isunknown on concatenations of scalars, so each port is reduced on its own.
  // A Z bit also reduces to X.
  `define CHECK_PORT(port) check_port(`"port`", ^port, cycle);

  // Every output is listed except the payloads fpu_op_data, em_op_data, send_data, branch_inst,
  // s_axi_rdata, s_axi_rresp and s_axi_bresp, which are not defined while their valid is low.
  task automatic check_outputs(input int cycle);
    port_index = 0;
    `CHECK_PORT(scan_out)
    `CHECK_PORT(fetch_req_valid)
    `CHECK_PORT(fetch_req_thread)
    `CHECK_PORT(fetch_ready)
    `CHECK_PORT(dispatch_ready)
    `CHECK_PORT(dispatch_idle)
    `CHECK_PORT(fpu_op_valid)
    `CHECK_PORT(fpu_op_ctrl)
    `CHECK_PORT(em_op_valid)
    `CHECK_PORT(em_op_ctrl)
    `CHECK_PORT(send_valid)
    `CHECK_PORT(send_desc)
    `CHECK_PORT(send_thread)
    `CHECK_PORT(send_token)
    `CHECK_PORT(send_last)
    `CHECK_PORT(msg_credit)
    `CHECK_PORT(branch_valid)
    `CHECK_PORT(branch_thread)
    `CHECK_PORT(s_axi_awready)
    `CHECK_PORT(s_axi_wready)
    `CHECK_PORT(s_axi_bvalid)
    `CHECK_PORT(s_axi_arready)
    `CHECK_PORT(s_axi_rvalid)
    port_count = port_index;
  endtask

  // Logic reset changes away from a clock edge. The synchronous resets of the registers behind
  // the synchronizers sample these nets at the edge, so a change between edges is a race.
  realtime core_edge_time = -1.0;
  realtime axi_edge_time = -1.0;
  bit      edge_check = 1'b0;
  int      reset_changes;
  int      reset_races;

  always @(posedge dut.core_clk) core_edge_time = $realtime;
  always @(posedge dut.axi_clk) axi_edge_time = $realtime;

  always @(dut.rst) begin
    if (edge_check) begin
      reset_changes++;
      if ($realtime != core_edge_time) begin
        $display("XCHECK core logic reset changed at %0.3f ns, between clk edges", $realtime);
        reset_races++;
      end
    end
  end

  always @(dut.axi_rst) begin
    if (edge_check) begin
      reset_changes++;
      if ($realtime != axi_edge_time) begin
        $display("XCHECK AXI logic reset changed at %0.3f ns, between axi_clk edges", $realtime);
        reset_races++;
      end
    end
  end

  // One pin low for a while, falling and rising a quarter period after a clk edge
  task automatic pulse_reset(input bit core);
    @(posedge clk);
    #(PERIOD_NS / 4.0);
    if (core) rst_n = 1'b0; else axi_rst_n = 1'b0;
    repeat (PULSE_CYCLES) @(posedge clk);
    #(PERIOD_NS / 4.0);
    if (core) rst_n = 1'b1; else axi_rst_n = 1'b1;
    repeat (PULSE_CYCLES) @(posedge clk);
  endtask

  initial begin
    int failed_ports;

    repeat (RESET_CYCLES) @(posedge clk);

    // release away from the clock edge
    #(PERIOD_NS / 4.0);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // sample in the middle of each cycle
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs(cycle);
    end

    // the AXI reset alone, the core reset alone, then both
    edge_check = 1'b1;
    pulse_reset(1'b0);
    pulse_reset(1'b1);
    fork
      pulse_reset(1'b0);
      pulse_reset(1'b1);
    join
    edge_check = 1'b0;

    failed_ports = 0;
    for (int index = 0; index < port_count; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("XCHECK unknown %s in %0d of %0d cycles, first in cycle %0d after release",
                 port_name[index], unknown_cycles[index], CHECK_CYCLES, first_unknown[index]);
        failed_ports++;
      end
    end

    if (reset_changes < 8) begin
      $display("XCHECK FAIL: only %0d logic reset changes seen in the reset pulses", reset_changes);
      $fatal(1);
    end
    if (failed_ports == 0 && reset_races == 0) begin
      $display("XCHECK PASS: %0d control outputs known in each of %0d cycles after reset, %0d logic reset changes all at clock edges",
               port_count, CHECK_CYCLES, reset_changes);
      $finish;
    end
    if (failed_ports != 0) begin
      $display("XCHECK FAIL: %0d of %0d control outputs unknown after reset", failed_ports, port_count);
    end
    if (reset_races != 0) begin
      $display("XCHECK FAIL: %0d of %0d logic reset changes between clock edges", reset_races, reset_changes);
    end
    $fatal(1);
  end

  initial begin
    #(PERIOD_NS * (RESET_CYCLES + CHECK_CYCLES + 6 * PULSE_CYCLES + 30));
    $display("XCHECK FAIL: time-out");
    $fatal(1);
  end

endmodule
