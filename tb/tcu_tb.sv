// Self-checking top-level testbench of the TCU
module tcu_tb;
  import tcu_model_pkg::*;
  import tcu_tb_pkg::*;

`ifndef TCU_NUM_THREADS
`define TCU_NUM_THREADS 6
`endif
  localparam int NUM_THREADS = `TCU_NUM_THREADS;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_POLICY = 12'h004;
  localparam logic [11:0] ADDR_HALT = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00c;
  localparam logic [11:0] ADDR_IDLE = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h020;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int STATUS_IDLE = 1;
  localparam int STATUS_ACTIVE = 2;
  localparam int STATUS_HALTED = 4;
  localparam int STATUS_DRAINED = 8;
  localparam int STATUS_ERROR = 16;

  real period_ns = 1.176;
  real scan_period_ns = 10.0;
  logic clk = 0;
  bit clk_stop = 0;
  bit scan_clk_on = 0;

  // inputs
  logic rst_n = 0;
  logic axi_rst_n = 0;
  logic scan_clk = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic fetch_req_ready = 0;
  logic fetch_valid = 0;
  logic [2:0] fetch_thread = '0;
  logic [127:0] fetch_data = '0;
  logic dispatch_valid = 0;
  logic [2:0] dispatch_thread = '0;
  logic [255:0] dispatch_data = '0;
  logic fpu_op_credit = 0;
  logic em_op_credit = 0;
  logic fpu_wb_valid = 0;
  logic [255:0] fpu_wb_data = '0;
  logic [2:0] fpu_wb_thread = '0;
  logic [6:0] fpu_wb_reg = '0;
  logic [31:0] fpu_wb_be = '0;
  logic [2:0] fpu_wb_tag = '0;
  logic fpu_wb_last = 0;
  logic em_wb_valid = 0;
  logic [255:0] em_wb_data = '0;
  logic [2:0] em_wb_thread = '0;
  logic [6:0] em_wb_reg = '0;
  logic [31:0] em_wb_be = '0;
  logic [2:0] em_wb_tag = '0;
  logic em_wb_last = 0;
  logic send_credit = 0;
  logic msg_valid = 0;
  logic [255:0] msg_data = '0;
  logic [2:0] msg_thread = '0;
  logic [3:0] msg_token = '0;
  logic [6:0] msg_reg = '0;
  logic [31:0] msg_be = '0;
  logic msg_last = 0;
  logic branch_ready = 0;
  logic axi_clk_en = 0;
  logic s_axi_awvalid = 0;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bready = 0;
  logic s_axi_arvalid = 0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rready = 0;

  // outputs
  logic [15:0] scan_out;
  logic fetch_req_valid;
  logic [2:0] fetch_req_thread;
  logic fetch_ready;
  logic dispatch_ready;
  logic [NUM_THREADS-1:0] dispatch_idle;
  logic fpu_op_valid;
  logic [511:0] fpu_op_data;
  logic [63:0] fpu_op_ctrl;
  logic em_op_valid;
  logic [511:0] em_op_data;
  logic [63:0] em_op_ctrl;
  logic send_valid;
  logic [255:0] send_data;
  logic [63:0] send_desc;
  logic [2:0] send_thread;
  logic [3:0] send_token;
  logic send_last;
  logic msg_credit;
  logic branch_valid;
  logic [127:0] branch_inst;
  logic [2:0] branch_thread;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  tcu dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fetch_req_valid(fetch_req_valid),
    .fetch_req_ready(fetch_req_ready),
    .fetch_req_thread(fetch_req_thread),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_thread(fetch_thread),
    .fetch_data(fetch_data),
    .dispatch_valid(dispatch_valid),
    .dispatch_ready(dispatch_ready),
    .dispatch_thread(dispatch_thread),
    .dispatch_data(dispatch_data),
    .dispatch_idle(dispatch_idle),
    .fpu_op_valid(fpu_op_valid),
    .fpu_op_data(fpu_op_data),
    .fpu_op_ctrl(fpu_op_ctrl),
    .fpu_op_credit(fpu_op_credit),
    .em_op_valid(em_op_valid),
    .em_op_data(em_op_data),
    .em_op_ctrl(em_op_ctrl),
    .em_op_credit(em_op_credit),
    .fpu_wb_valid(fpu_wb_valid),
    .fpu_wb_data(fpu_wb_data),
    .fpu_wb_thread(fpu_wb_thread),
    .fpu_wb_reg(fpu_wb_reg),
    .fpu_wb_be(fpu_wb_be),
    .fpu_wb_tag(fpu_wb_tag),
    .fpu_wb_last(fpu_wb_last),
    .em_wb_valid(em_wb_valid),
    .em_wb_data(em_wb_data),
    .em_wb_thread(em_wb_thread),
    .em_wb_reg(em_wb_reg),
    .em_wb_be(em_wb_be),
    .em_wb_tag(em_wb_tag),
    .em_wb_last(em_wb_last),
    .send_valid(send_valid),
    .send_data(send_data),
    .send_desc(send_desc),
    .send_thread(send_thread),
    .send_token(send_token),
    .send_last(send_last),
    .send_credit(send_credit),
    .msg_valid(msg_valid),
    .msg_data(msg_data),
    .msg_thread(msg_thread),
    .msg_token(msg_token),
    .msg_reg(msg_reg),
    .msg_be(msg_be),
    .msg_last(msg_last),
    .msg_credit(msg_credit),
    .branch_valid(branch_valid),
    .branch_ready(branch_ready),
    .branch_inst(branch_inst),
    .branch_thread(branch_thread),
    .axi_clk_en(axi_clk_en),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  tcu_env env;
  string test;
  int seed;
  int max_cycles = 40000;
  real window_start_ns, window_end_ns;

  // Clocks. A stopped core clock stays high, and scan_clk runs only in the scan clock test.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    while (!(clk_stop && clk))
      #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    wait (scan_clk_on);
    forever #(scan_period_ns / 2.0) scan_clk = ~scan_clk;
  end

  // The clock that the block runs on. It starts low like the others, so that no edge is seen at time zero.
  logic bench_clk = 0;
  always_comb bench_clk = test_mode ? scan_clk : clk;

  // The bench samples every output in the middle of the cycle and checks the cycle there.
  always @(negedge bench_clk) begin
    env.o_fetch_req_valid = fetch_req_valid;
    env.o_fetch_req_thread = fetch_req_thread;
    env.o_fetch_ready = fetch_ready;
    env.o_dispatch_ready = dispatch_ready;
    env.o_dispatch_idle = 8'(dispatch_idle);
    env.o_op_valid[0] = fpu_op_valid;
    env.o_op_data[0] = fpu_op_data;
    env.o_op_ctrl[0] = fpu_op_ctrl;
    env.o_op_valid[1] = em_op_valid;
    env.o_op_data[1] = em_op_data;
    env.o_op_ctrl[1] = em_op_ctrl;
    env.o_send_valid = send_valid;
    env.o_send_data = send_data;
    env.o_send_desc = send_desc;
    env.o_send_thread = send_thread;
    env.o_send_token = send_token;
    env.o_send_last = send_last;
    env.o_msg_credit = msg_credit;
    env.o_branch_valid = branch_valid;
    env.o_branch_inst = branch_inst;
    env.o_branch_thread = branch_thread;
    env.o_awready = s_axi_awready;
    env.o_wready = s_axi_wready;
    env.o_bvalid = s_axi_bvalid;
    env.o_bresp = s_axi_bresp;
    env.o_arready = s_axi_arready;
    env.o_rvalid = s_axi_rvalid;
    env.o_rdata = s_axi_rdata;
    env.o_rresp = s_axi_rresp;
    // operand and payload data are not defined while their valid output is low
    env.o_unknown = $isunknown({fetch_req_valid, fetch_req_thread, fetch_ready, dispatch_ready, dispatch_idle,
                                fpu_op_valid, fpu_op_valid ? fpu_op_data : '0, fpu_op_ctrl,
                                em_op_valid, em_op_valid ? em_op_data : '0, em_op_ctrl,
                                send_valid, send_valid ? send_data : '0, send_desc, send_thread, send_token, send_last,
                                msg_credit, branch_valid, branch_inst, branch_thread, s_axi_awready, s_axi_wready,
                                s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata,
                                s_axi_rresp});
    env.step();
    if (env.window_start >= 0 && env.cyc == env.window_start)
      window_start_ns = $realtime;
    if (env.window_end >= 0 && env.cyc == env.window_end)
      window_end_ns = $realtime;
    if (env.cyc > max_cycles)
      env.fail($sformatf("watchdog: test %s still running after %0d cycles", test, max_cycles));
  end

  // Inputs change a quarter period after the edge, as from the neighbours' registers.
  always @(posedge bench_clk) begin
    #((test_mode ? scan_period_ns : period_ns) / 4.0);
    rst_n = env.i_rst_n;
    axi_rst_n = env.i_axi_rst_n;
    axi_clk_en = env.i_axi_clk_en;
    fetch_req_ready = env.i_fetch_req_ready;
    fetch_valid = env.i_fetch_valid;
    fetch_thread = env.i_fetch_thread;
    fetch_data = env.i_fetch_data;
    dispatch_valid = env.i_dispatch_valid;
    dispatch_thread = env.i_dispatch_thread;
    dispatch_data = env.i_dispatch_data;
    fpu_op_credit = env.i_op_credit[0];
    em_op_credit = env.i_op_credit[1];
    fpu_wb_valid = env.i_wb_valid[0];
    fpu_wb_data = env.i_wb_data[0];
    fpu_wb_thread = env.i_wb_thread[0];
    fpu_wb_reg = env.i_wb_reg[0];
    fpu_wb_be = env.i_wb_be[0];
    fpu_wb_tag = env.i_wb_tag[0];
    fpu_wb_last = env.i_wb_last[0];
    em_wb_valid = env.i_wb_valid[1];
    em_wb_data = env.i_wb_data[1];
    em_wb_thread = env.i_wb_thread[1];
    em_wb_reg = env.i_wb_reg[1];
    em_wb_be = env.i_wb_be[1];
    em_wb_tag = env.i_wb_tag[1];
    em_wb_last = env.i_wb_last[1];
    send_credit = env.i_send_credit;
    msg_valid = env.i_msg_valid;
    msg_data = env.i_msg_data;
    msg_thread = env.i_msg_thread;
    msg_token = env.i_msg_token;
    msg_reg = env.i_msg_reg;
    msg_be = env.i_msg_be;
    msg_last = env.i_msg_last;
    branch_ready = env.i_branch_ready;
    s_axi_awvalid = env.i_awvalid;
    s_axi_awaddr = env.i_awaddr;
    s_axi_wvalid = env.i_wvalid;
    s_axi_wdata = env.i_wdata;
    s_axi_wstrb = env.i_wstrb;
    s_axi_bready = env.i_bready;
    s_axi_arvalid = env.i_arvalid;
    s_axi_araddr = env.i_araddr;
    s_axi_rready = env.i_rready;
  end

  // Sequence helpers: they run at the rising edge, between two checked cycles

  task automatic cycles(int count);
    repeat (count) @(posedge bench_clk);
  endtask

  task automatic wait_for(string what, int limit, ref bit flag);
    int start = env.cyc;
    while (!flag) begin
      @(posedge bench_clk);
      if (env.cyc - start > limit)
        env.fail($sformatf("timed out waiting for %s", what));
    end
  endtask

  task automatic start_up();
    cycles(3);
    env.request_core_release = 1;
    env.request_axi_release = 1;
    while (!env.axi_live)
      @(posedge bench_clk);
  endtask

  task automatic wait_quiet(int limit = 30000);
    int start = env.cyc;
    do
      @(posedge bench_clk);
    while (!env.quiet() && env.cyc - start < limit);
    if (!env.quiet())
      env.fail("threads did not finish");
  endtask

  task automatic wait_thread_end(int t, int limit = 20000);
    int start = env.cyc;
    while (env.busy[t] || env.dispatch_pending(t)) begin
      @(posedge bench_clk);
      if (env.cyc - start > limit)
        env.fail($sformatf("thread %0d did not end", t));
    end
  endtask

  task automatic wait_running(int t, int limit = 200);
    int start = env.cyc;
    while (!env.busy[t]) begin
      @(posedge bench_clk);
      if (env.cyc - start > limit)
        env.fail($sformatf("thread %0d was not dispatched", t));
    end
  endtask

  task automatic wait_seen(inst_rec r, int limit = 5000);
    int start = env.cyc;
    while (r.beats_seen < r.inst.beats()) begin
      @(posedge bench_clk);
      if (env.cyc - start > limit)
        env.fail($sformatf("%s never reached its port", r.name()));
    end
  endtask

  task automatic axi_run(axi_op op, int limit = 400);
    int start = env.cyc;
    env.axi_q.push_back(op);
    while (!((!op.is_write || op.write_done) && (!op.is_read || op.read_done)) && !op.abandoned) begin
      @(posedge bench_clk);
      if (env.cyc - start > limit)
        env.fail("AXI access timed out");
    end
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, output logic [1:0] resp);
    axi_op op = new();
    op.is_write = 1;
    op.waddr = addr;
    op.wdata = data;
    op.wstrb = strb;
    axi_run(op);
    resp = op.bresp;
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    axi_op op = new();
    op.is_read = 1;
    op.raddr = addr;
    axi_run(op);
    data = op.rdata;
    resp = op.rresp;
  endtask

  task automatic expect_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, logic [1:0] resp);
    logic [1:0] got;
    axi_write(addr, data, strb, got);
    if (got != resp)
      env.fail($sformatf("write of %h to %h with strobes %b answered %0d, expected %0d", data, addr, strb,
                         got, resp));
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] value, logic [31:0] mask = '1,
                             logic [1:0] resp = OKAY);
    logic [31:0] data;
    logic [1:0] got;
    axi_read(addr, data, got);
    if (got != resp || (data & mask) != (value & mask))
      env.fail($sformatf("read of %h gave %h (%0d), expected %h mask %h (%0d)", addr, data, got, value, mask,
                         resp));
  endtask

  function automatic logic [11:0] status_addr(int t);
    return ADDR_STATUS + 12'(4 * t);
  endfunction

  function automatic logic [31:0] all_threads();
    return (32'd1 << NUM_THREADS) - 1;
  endfunction

  task automatic set_halt(logic [31:0] value);
    expect_write(ADDR_HALT, value, 4'b0001, OKAY);
  endtask

  // Workload: issue rates over a steady window in which every thread runs one long program, once under
  // oldest first (the reset value) and once under round robin after a core reset. Each figure is the worse
  // of the two, rounded down, so that a pipe short of one instruction every two cycles never reads 500.
  // Round robin keeps all threads at the same pace, so a program needs about 1 / NUM_THREADS of the
  // cycles; under oldest first the oldest thread issues every second cycle and needs half of them
  // (+body=N sets both, +policy=N measures one policy only). The issue-rate input first runs a short
  // register setup in every slot, and its warm-up starts when the last measured program is dispatched.
  function automatic int per_kcycle(int count, int window);
    return count * 1000 / window;
  endfunction

  task automatic measure_workload(string kind, int policy, int warmup, int window, int fetch_min,
                                  int fetch_max, output int counts[4]);
    int body = (warmup + window + 600) * 11 / (policy == 0 ? 20 : 10 * NUM_THREADS);
    void'($value$plusargs("body=%d", body));
    if (kind == "rate") begin
      rate_source source = new(body);
      env.source = source;
    end else begin
      workload_source source = new(body);
      env.source = source;
    end
    if (policy == 0)
      expect_read(ADDR_POLICY, 0);
    else
      expect_write(ADDR_POLICY, policy, 4'b0001, OKAY);
    env.fetch_delay_min = fetch_min;
    env.fetch_delay_max = fetch_max;
    env.auto_limit = kind == "rate" ? 2 * NUM_THREADS : NUM_THREADS;
    env.dispatched_count = 0;
    env.ended_programs = 0;
    foreach (env.window_count[p])
      env.window_count[p] = 0;
    env.window_two_reads = kind == "rate";
    env.auto_dispatch = 1;

    if (kind == "rate") begin
      while (env.dispatched_count < env.auto_limit)
        @(posedge bench_clk);
      env.ended_programs = 0;
    end
    env.window_start = env.cyc + warmup;
    env.window_end = env.window_start + window;
    while (env.cyc <= env.window_end)
      @(posedge bench_clk);
    if (env.ended_programs > 0)
      env.fail($sformatf("a %s program ended inside the window under policy %0d", kind, policy));
    if (kind == "rate")
      for (int p = PIPE_FPU; p <= PIPE_EM; p++)
        if (2 * env.window_count[p] > window)
          env.fail($sformatf("%0d %s instructions in the %0d cycles of the rate window under policy %0d, more than one every two cycles",
                             env.window_count[p], p == PIPE_FPU ? "FPU" : "EM", window, policy));
    wait_quiet(kind == "rate" ? 300000 : 30000);
    env.auto_dispatch = 0;
    env.window_two_reads = 0;
    counts = env.window_count;
    $display("%s, policy %0d: %0d FPU, %0d EM, %0d sends, %0d branches in %0d cycles", kind, policy, counts[0],
             counts[1], counts[2], counts[3], window);
  endtask

  task automatic measure_policies(string kind, int warmup, int window, int fetch_min, int fetch_max);
    int only = -1;
    int counts[4];
    int worst[4];
    bit first = 1;
    real start_ns, end_ns;
    void'($value$plusargs("policy=%d", only));
    start_up();
    for (int policy = 0; policy < 2; policy++) begin
      if (only >= 0 && policy != only)
        continue;
      if (!first) begin
        env.request_core_reset = 1;
        cycles(6);
        env.request_core_release = 1;
        while (!env.core_live)
          @(posedge bench_clk);
      end
      measure_workload(kind, policy, warmup, window, fetch_min, fetch_max, counts);
      if (first) begin
        worst = counts;
        start_ns = window_start_ns;
        end_ns = window_end_ns;
      end
      foreach (worst[p])
        if (counts[p] < worst[p])
          worst[p] = counts[p];
      first = 0;
    end
    $display("FIGURE fpu_issue_per_kcycle %0d", per_kcycle(worst[PIPE_FPU], window));
    $display("FIGURE em_issue_per_kcycle %0d", per_kcycle(worst[PIPE_EM], window));
    $display("FIGURE send_issue_per_kcycle %0d", per_kcycle(worst[PIPE_SEND], window));
    $display("FIGURE branch_issue_per_kcycle %0d", per_kcycle(worst[PIPE_BRANCH], window));
    $display("FIGURE workload_start_ns %0d", int'(start_ns));
    $display("FIGURE workload_end_ns %0d", int'(end_ns));
    $display("FIGURE cycles %0d", env.cyc);
  endtask

  // The front end answers every fetch in the next cycle, so that the figures are the block's own.
  task automatic test_workload();
    if (!$test$plusargs("max_cycles="))
      max_cycles = 80000;
    measure_policies("workload", 1000, 2400, 1, 1);
  endtask

  // Issue-rate input: sends and branches at random places, fetch answers after one or two cycles
  // (+fetch_min and +fetch_max narrow the range) and a window of 8,000 cycles after 400 of warm-up
  task automatic test_rate();
    int fetch_min = 1;
    int fetch_max = 2;
    void'($value$plusargs("fetch_min=%d", fetch_min));
    void'($value$plusargs("fetch_max=%d", fetch_max));
    if (!$test$plusargs("max_cycles="))
      max_cycles = 400000;
    measure_policies("rate", 400, 8000, fetch_min, fetch_max);
  endtask

  // Latency: the last condition that an instruction waits for is credit, so a single credit pulse in
  // cycle x makes it ready in cycle x + 2, as the ports show. The latency is from that ready cycle to the
  // cycle in which its last beat is in the port register.
  typedef struct {
    int pipe;
    int kind;
    int expected;
  } latency_case_t;

  // Fillers from first_filler up to the measured instruction r take all credit of pipe p but one short of
  // the need of r; then one pulse makes r ready. A held result of the thread (lone) can be let go four
  // cycles before that pulse, with the pulse in a cycle equal to phase modulo 4.
  task automatic measure_latency(prog_builder b, int first_filler, inst_rec r, int need, output int latency,
                                 input inst_rec lone = null, input int phase = 0);
    int p = r.inst.pipe;
    int x, ready, last_beat, unissued, available, to_release;
    for (int k = 0; k < first_filler; k++)
      wait_seen(b.p.recs[k]);
    cycles(12);
    // some fillers may already have used spare credit
    unissued = 0;
    for (int k = first_filler; k < r.seq; k++)
      if (!b.p.recs[k].seen)
        unissued++;
    available = OP_CREDITS - env.beats_issued[p] + env.pulses[p];
    to_release = need - 1 + unissued - available;
    if (to_release < 0 || to_release > env.credit_owed[p])
      env.fail($sformatf("%s cannot be measured: %0d credits available", r.name(), available));
    env.release_credits(p, to_release);
    for (int k = first_filler; k < r.seq; k++)
      wait_seen(b.p.recs[k]);
    cycles(24);
    if (r.seen)
      env.fail($sformatf("%s issued without credit for all its beats", r.name()));
    // While the held result returns, the idle dispatch port names its thread: the block must ignore the
    // payload of a port whose valid is low, so no write of that thread may wait for it.
    if (lone != null) begin
      env.idle_dispatch_thread = lone.thread;
      while ((env.cyc + 5) % 4 != phase)
        @(posedge bench_clk);
      env.release_rec(lone);
      cycles(4);
    end
    x = env.cyc + 1;
    env.release_credits(p, 1);
    wait_seen(r, 100);
    ready = x + CREDIT_TO_ISSUE;
    env.idle_dispatch_thread = -1;
    if (lone != null && lone.ret_cycle != x - 4)
      env.fail($sformatf("%s returned in cycle %0d, not four cycles before the credit pulse in %0d", lone.name(),
                         lone.ret_cycle, x));
    if (r.issue != ready)
      env.fail($sformatf("%s ready in cycle %0d but issued in cycle %0d", r.name(), ready, r.issue));
    last_beat = (p == PIPE_SEND) ? r.issue + READ_TO_PORT + r.inst.msg_len :
                                   beat_cycle(r.inst, r.issue, r.inst.beats() - 1);
    latency = last_beat - ready;
  endtask

  function automatic void add_fillers(prog_builder b, int p, int count);
    for (int k = 0; k < count; k++) begin
      if (p == PIPE_SEND)
        void'(b.send(2 + k % 30, 1, 0, 0, rnd(0, 15)));
      else
        void'(b.alu_compact(p, rnd(0, 62), 2, 3, 2, 40 + k % 16, 2 + 2 * (k % 2), 3 + 2 * (k % 2)));
    end
  endfunction

  task automatic test_latency();
    prog_builder b;
    latency_case_t cases[$];
    inst_rec measured[$];
    int first_filler[$];
    int needs[$];
    int worst = 0;
    start_up();
    for (int p = 0; p < 3; p++)
      env.credit_hold[p] = 1;

    b = new(0, "latency");
    b.init_pairs(2, 16);
    // compact SIMD8 cases on both pipes: one, two and three sources over both banks
    for (int p = 0; p < 2; p++)
      for (int kind = 0; kind < 10; kind++)
        cases.push_back('{p, kind, 0});
    // wider cases from the table: four registers in two one-bank beats, and five registers
    cases.push_back('{0, 10, 7});
    cases.push_back('{1, 11, 8});
    // sends of one to four and eight registers
    cases.push_back('{2, 1, 4});
    cases.push_back('{2, 2, 5});
    cases.push_back('{2, 3, 6});
    cases.push_back('{2, 4, 7});
    cases.push_back('{2, 8, 11});

    foreach (cases[j]) begin
      int p = cases[j].pipe;
      int need;
      inst_rec r;
      first_filler.push_back(b.p.recs.size());
      need = (p == PIPE_SEND) ? cases[j].kind : (cases[j].kind <= 5 ? 1 : (cases[j].kind <= 10 ? 2 : 3));
      needs.push_back(need);
      add_fillers(b, p, OP_CREDITS + 1 - need);
      case (p == PIPE_SEND ? -1 : cases[j].kind)
        0: r = b.alu_compact(p, 1, 1, 3, 2, 60, 10);
        1: r = b.alu_compact(p, 2, 1, 3, 2, 61, 11);
        2: r = b.alu_compact(p, 3, 2, 3, 2, 62, 12, 13);
        3: r = b.alu_compact(p, 4, 2, 3, 2, 63, 15, 14);
        4: r = b.alu_compact(p, 5, 2, 3, 2, 60, 16, 18);
        5: r = b.alu_compact(p, 6, 2, 3, 2, 61, 17, 19);
        6: r = b.alu_compact(p, 7, 3, 3, 2, 62, 20, 21, 22);
        7: r = b.alu_compact(p, 8, 3, 3, 2, 63, 23, 24, 25);
        8: r = b.alu_compact(p, 9, 3, 3, 2, 60, 26, 28, 29);
        9: r = b.alu_compact(p, 10, 3, 3, 2, 61, 27, 29, 30);
        // r10, r12:r13, r15: beats (r10, r12) and (r13, r15)
        10: r = b.alu_full(p, 11, 3, 3, 2, dst_region(62, 0, 1), region(10, 0, 4, 3, 1), region(12, 0, 5, 3, 2),
                           region(15, 0, 4, 3, 1));
        // r10, r12:r13, r15:r16: beats (r10, r12), (r13, r15) and (r16)
        11: r = b.alu_full(p, 12, 3, 3, 2, dst_region(63, 0, 1), region(10, 0, 4, 3, 1), region(12, 0, 5, 3, 2),
                           region(15, 0, 5, 3, 2));
        default: r = b.send(2, cases[j].kind, 0, 0, rnd(0, 15));
      endcase
      measured.push_back(r);
    end
    void'(b.send(0, 1, 0, 0, 0, 0, 1));
    env.dispatch(b.finish());

    foreach (cases[j]) begin
      int latency;
      measure_latency(b, first_filler[j], measured[j], needs[j], latency);
      if (cases[j].expected > 0 && latency != cases[j].expected)
        env.fail($sformatf("%s took %0d cycles from ready to its last beat, %0d expected", measured[j].name(),
                           latency, cases[j].expected));
      if (latency > worst)
        worst = latency;
      $display("latency: pipe %0d case %0d, %0d registers: %0d cycles", cases[j].pipe, cases[j].kind,
               cases[j].pipe == PIPE_SEND ? measured[j].inst.msg_len : measured[j].inst.op_reg.size(), latency);
    end
    for (int p = 0; p < 3; p++)
      env.release_credits(p, env.credit_owed[p]);
    wait_quiet();

    // On every thread: three sources just below the destinations of four EM results held in flight in
    // entries 0 to 3. The scoreboard must see that the spans only touch.
    // A held FPU result to an even register returns alone while the thread waits for credit. Nothing else
    // uses that memory then, so the write must not wait and cannot hold the thread in its ready cycle. The
    // credit pulse falls in each phase of four cycles over the threads, because the block may rotate the
    // priority of its write sources from cycle to cycle.
    for (int t = 0; t < NUM_THREADS; t++) begin
      int beside[4] = '{11, 14, 15, 19};
      int defined_regs[7] = '{2, 3, 4, 5, 10, 13, 18};
      int latency, first;
      inst_rec r, lone;
      env.latency_min[PIPE_EM] = 400;
      env.latency_max[PIPE_EM] = 400;
      b = new(t, "beside results in flight");
      foreach (beside[k])
        void'(b.alu_compact(PIPE_EM, 20 + k, 1, 3, 2, beside[k], 0));
      for (int k = 0; k < 7; k++)
        void'(b.alu_full(PIPE_FPU, 30 + k, 1, 3, 2, dst_region(defined_regs[k], 0, 1), region(0, 0, 0, 3, 0)));
      lone = b.alu_compact(PIPE_FPU, 40, 1, 3, 2, 58, 2);
      lone.hold = 1;
      first = b.p.recs.size();
      add_fillers(b, PIPE_FPU, OP_CREDITS - 1);
      r = b.alu_compact(PIPE_FPU, 13, 3, 3, 2, 60, 10, 13, 18);
      void'(b.send(58, 1, 0, 0, 0));
      void'(b.send(60, 1, 0, 0, 0, 0, 1));
      env.dispatch(b.finish());
      measure_latency(b, first, r, 2, latency, lone, t % 4);
      if (latency != 5)
        env.fail($sformatf("%s took %0d cycles from ready to its last beat, 5 expected", r.name(), latency));
      if (latency > worst)
        worst = latency;
      env.latency_min[PIPE_EM] = 4;
      env.latency_max[PIPE_EM] = 8;
      env.release_results(PIPE_EM);
      for (int p = 0; p < 3; p++)
        env.release_credits(p, env.credit_owed[p]);
      wait_quiet();
    end
    $display("FIGURE operand_latency_cycles %0d", worst);
  endtask

  // Register map, strobes, responses and the core-side effects of the registers
  task automatic test_axi();
    logic [11:0] unmapped[8] = '{12'h014, 12'h018, 12'h01c, 12'h040, 12'h044, 12'h100, 12'h7fc, 12'hffc};
    int lags[5] = '{-1, 1, 2, 3, 4};
    int writes;
    prog_builder b;
    logic [31:0] data;
    logic [1:0] resp;
    axi_op op;
    start_up();

    // reset values and the map
    expect_read(ADDR_ID, 32'h5443_5500 | NUM_THREADS);
    expect_read(ADDR_POLICY, 0);
    expect_read(ADDR_HALT, 0);
    expect_read(ADDR_ERROR, 0);
    expect_read(ADDR_IDLE, all_threads());
    for (int t = 0; t < NUM_THREADS; t++)
      expect_read(status_addr(t), STATUS_IDLE | STATUS_DRAINED);
    expect_read(status_addr(NUM_THREADS), 0, '1, SLVERR);
    foreach (unmapped[k])
      expect_read(unmapped[k], 0, '1, SLVERR);

    // read-write registers and strobes
    expect_write(ADDR_POLICY, 1, 4'b1111, OKAY);
    expect_read(ADDR_POLICY, 1);
    expect_write(ADDR_POLICY, 32'hffff_fffe, 4'b1111, OKAY);
    expect_read(ADDR_POLICY, 0);
    expect_write(ADDR_POLICY, 1, 4'b0000, OKAY);
    expect_read(ADDR_POLICY, 0);
    expect_write(ADDR_POLICY, 1, 4'b1110, OKAY);
    expect_read(ADDR_POLICY, 0);
    expect_write(ADDR_POLICY, 1, 4'b0001, OKAY);
    expect_read(ADDR_POLICY, 1);
    expect_write(ADDR_POLICY | 12'h3, 0, 4'b0001, OKAY);
    expect_read(ADDR_POLICY | 12'h2, 0);
    expect_write(ADDR_HALT, 32'hffff_ffff, 4'b1111, OKAY);
    expect_read(ADDR_HALT, all_threads());
    expect_write(ADDR_HALT, 0, 4'b1110, OKAY);
    expect_read(ADDR_HALT | 12'h1, all_threads());
    expect_write(ADDR_HALT, 32'h0000_0005, 4'b0001, OKAY);
    expect_read(ADDR_HALT, 5);
    expect_write(ADDR_HALT, 0, 4'b0001, OKAY);
    expect_write(ADDR_ERROR, 32'hffff_ffff, 4'b1111, OKAY);
    expect_read(ADDR_ERROR, 0);

    // read-only and unmapped writes change nothing
    expect_write(ADDR_POLICY, 1, 4'b0001, OKAY);
    expect_write(ADDR_HALT, 2, 4'b0001, OKAY);
    expect_write(ADDR_ID, 0, 4'b1111, SLVERR);
    expect_write(ADDR_IDLE, 0, 4'b1111, SLVERR);
    expect_write(status_addr(0), 0, 4'b1111, SLVERR);
    expect_write(status_addr(NUM_THREADS - 1), 32'hffff_ffff, 4'b1111, SLVERR);
    expect_write(status_addr(NUM_THREADS), 32'hffff_ffff, 4'b1111, SLVERR);
    expect_write(12'h014, 32'hffff_ffff, 4'b1111, SLVERR);
    expect_write(12'hffc, 32'hffff_ffff, 4'b1111, SLVERR);
    expect_read(ADDR_ID, 32'h5443_5500 | NUM_THREADS);
    expect_read(ADDR_POLICY, 1);
    expect_read(ADDR_HALT, 2);
    expect_read(ADDR_IDLE, all_threads());
    expect_read(status_addr(0), STATUS_IDLE | STATUS_DRAINED);

    // a write and a read of one register at one edge: the read returns the old value
    op = new();
    op.is_write = 1;
    op.is_read = 1;
    op.waddr = ADDR_POLICY;
    op.raddr = ADDR_POLICY;
    op.wdata = 0;
    op.wstrb = 4'b1111;
    axi_run(op);
    if (op.rdata != 1 || op.rresp != OKAY || op.bresp != OKAY)
      env.fail($sformatf("read beside a write of POLICY gave %h", op.rdata));
    expect_read(ADDR_POLICY, 0);
    op = new();
    op.is_write = 1;
    op.is_read = 1;
    op.waddr = ADDR_HALT;
    op.raddr = ADDR_HALT;
    op.wdata = 0;
    op.wstrb = 4'b0001;
    axi_run(op);
    if (op.rdata != 2)
      env.fail($sformatf("read beside a write of HALT gave %h", op.rdata));
    expect_read(ADDR_HALT, 0);

    // address and data transfers at different edges, either one first
    foreach (lags[k]) begin
      op = new();
      op.is_write = 1;
      op.waddr = ADDR_HALT;
      op.wdata = 32'(k + 1);
      op.wstrb = 4'b0001;
      op.w_lag = lags[k];
      writes = env.axi_writes;
      axi_run(op);
      if (op.bresp != OKAY || env.axi_writes != writes + 1)
        env.fail($sformatf("write of HALT with wvalid %0d cycles after awvalid answered %0d", lags[k], op.bresp));
      expect_read(ADDR_HALT, 32'(k + 1) & all_threads());
    end
    set_halt(0);

    // a stuck-high axi_clk_en still gives axi_clk at half the core rate, in phase with the EU clock
    env.hold_axi_clk_en_high = 1;
    cycles(6);
    for (int k = 0; k < 4; k++) begin
      expect_write(ADDR_POLICY, k % 2, 4'b0001, OKAY);
      expect_read(ADDR_POLICY, k % 2);
      expect_read(ADDR_ID, 32'h5443_5500 | NUM_THREADS);
    end
    env.hold_axi_clk_en_high = 0;
    cycles(6);

    test_error_register();
    test_halt();
    test_policy(1);
    test_policy(0);
    test_policy_switch();
    wait_quiet();
    expect_read(ADDR_IDLE, all_threads());
    expect_read(ADDR_ERROR, 0);
  endtask

  // Bad dispatch, error bit, STATUS and W1C
  task automatic test_error_register();
    prog_builder b;
    int t = 2 % NUM_THREADS;
    b = new(t, "error");
    b.init_pairs(2, 4);
    for (int k = 0; k < 60; k++)
      void'(b.alu_compact(k % 2, k, 2, 3, 2, 20 + k % 8, 2 + 2 * (k % 4), 3 + 2 * (k % 4)));
    void'(b.send(2, 2, 0, 0, 1, 0, 1));
    env.dispatch(b.finish());
    wait_running(t);
    cycles(4);
    // a dispatch to the busy slot is taken and dropped
    begin
      prog_builder other = new(t, "dropped");
      void'(other.send(0, 1, 0, 0, 0, 0, 1));
      env.dispatch(other.finish(), 0, 1);
    end
    cycles(20);
    if (env.dispatch_pending(t))
      env.fail("dispatch to a busy slot was not taken");
    expect_read(ADDR_ERROR, 1 << t);
    expect_read(status_addr(t), STATUS_ACTIVE | STATUS_ERROR, STATUS_IDLE | STATUS_ACTIVE | STATUS_ERROR);
    expect_write(ADDR_ERROR, 0, 4'b1111, OKAY);
    expect_read(ADDR_ERROR, 1 << t);
    expect_write(ADDR_ERROR, 1 << t, 4'b0000, OKAY);
    expect_read(ADDR_ERROR, 1 << t);
    expect_write(ADDR_ERROR, ~(32'd1 << t), 4'b1111, OKAY);
    expect_read(ADDR_ERROR, 1 << t);
    expect_write(ADDR_ERROR, 1 << t, 4'b0001, OKAY);
    expect_read(ADDR_ERROR, 0);
    expect_read(status_addr(t), STATUS_ACTIVE, STATUS_IDLE | STATUS_ACTIVE | STATUS_ERROR);
    wait_thread_end(t);
    cycles(4);
    expect_read(status_addr(t), STATUS_IDLE | STATUS_DRAINED);
    expect_read(ADDR_IDLE, all_threads());
  endtask

  // HALT stops issue at an instruction boundary; the bench's issue check holds the exact window.
  task automatic test_halt();
    prog_builder b;
    int t = 1;
    int u = 4 % NUM_THREADS;
    b = new(t, "halt");
    b.init_pairs(2, 4);
    for (int k = 0; k < 240; k++)
      void'(b.alu_compact(k % 2, k % 60, 2, 3, 2, 20 + k % 16, 2 + 2 * (k % 4), 3 + 2 * (k % 4)));
    void'(b.send(20, 8, 0, 0, 1, 0, 1));
    env.dispatch(b.finish());
    begin
      random_source other = new(40, 60);
      env.dispatch(other.next(u));
    end
    wait_running(t);
    cycles(30);
    for (int round = 0; round < 6; round++) begin
      int issued_before;
      cycles(rnd(3, 11));
      set_halt(1 << t);
      cycles(30);
      issued_before = env.issue_count[0] + env.issue_count[1];
      expect_read(status_addr(t), STATUS_ACTIVE | STATUS_HALTED | STATUS_DRAINED);
      expect_read(ADDR_HALT, 1 << t);
      expect_read(ADDR_IDLE, 0, 1 << t);
      if (!env.busy[t])
        env.fail("halted thread ended");
      set_halt(0);
      cycles(20);
      if (env.thread_last[t] == null || env.cyc - env.thread_last[t].issue > 24)
        env.fail("thread did not resume after HALT was cleared");
      expect_read(status_addr(t), STATUS_ACTIVE, STATUS_ACTIVE | STATUS_HALTED | STATUS_IDLE);
    end
    wait_thread_end(t);
    wait_thread_end(u);
  endtask

  // Arbitration: two threads wait for FPU credit; single credits then decide the order.
  task automatic test_policy(int policy);
    prog_builder b;
    thread_program pa, pb, pc;
    int a = 1, c = 3 % NUM_THREADS, d = 5 % NUM_THREADS;
    int order[$];
    int expected[$];
    expect_write(ADDR_POLICY, policy, 4'b1111, OKAY);
    set_halt((1 << a) | (1 << c));
    env.credit_hold[0] = 1;
    cycles(10);
    env.release_credits(0, env.credit_owed[0]);
    for (int k = 0; k < 3; k++) begin
      int t = (k == 0) ? a : (k == 1 ? c : d);
      b = new(t, $sformatf("policy %0d", k));
      for (int n = 0; n < (k == 2 ? 11 : 6); n++)
        void'(b.alu_compact(PIPE_FPU, n, 1, 3, 2, 10 + n, 0));
      void'(b.send(0, 1, 0, 0, 0, 0, 1));
      env.dispatch(b.finish());
      wait_running(t);
      cycles(8);
    end
    // the third thread leaves one credit
    cycles(40);
    if (OP_CREDITS - env.beats_issued[0] + env.pulses[0] != 1)
      env.fail($sformatf("%0d FPU credits left after the filler thread, one expected",
                         OP_CREDITS - env.beats_issued[0] + env.pulses[0]));
    // c issues once, then a issues once, so that a issued last
    set_halt(1 << a);
    cycles(20);
    set_halt(1 << c);
    env.release_credits(0, 1);
    cycles(20);
    set_halt(0);
    cycles(20);
    for (int k = 0; k < 4; k++) begin
      int issued_before = env.issue_count[0];
      env.release_credits(0, 1);
      while (env.issue_count[0] == issued_before)
        @(posedge bench_clk);
      order.push_back(env.pipe_last[0].thread);
      cycles(12);
    end
    if (policy == 1)
      expected = '{c, a, c, a};
    else
      expected = '{a, a, a, a};
    if (order != expected)
      env.fail($sformatf("policy %0d gave the order %p, expected %p", policy, order, expected));
    env.credit_hold[0] = 0;
    env.release_credits(0, env.credit_owed[0]);
    wait_quiet();
    expect_write(ADDR_POLICY, 0, 4'b1111, OKAY);
  endtask

  // POLICY switch: thread 1 is dispatched ahead of thread 0 and then issues sends alone, so it is the older
  // thread by dispatch and the one that issued last. Both then wait halted with a send at the head, and at
  // the HALT release the send pipe must follow the order of the policy just written, in both directions.
  task automatic test_policy_switch();
    int first = 1, second = 0;
    int both = (1 << first) | (1 << second);
    for (int new_policy = 0; new_policy < 2; new_policy++) begin
      int old_policy = 1 - new_policy;
      int expected = (new_policy == 0) ? first : second;
      int issued_before, release_cycle;
      inst_rec r;

      // dispatch, first then second
      set_halt(both);
      for (int k = 0; k < 2; k++) begin
        int t = (k == 0) ? first : second;
        prog_builder b = new(t, $sformatf("policy switch %0d", k));
        for (int n = 0; n < 60; n++)
          void'(b.send(0, 1, 0, 0, n % 16));
        void'(b.send(0, 1, 0, 0, 0, 0, 1));
        env.dispatch(b.finish());
        wait_running(t);
        cycles(3);
      end

      // the first thread issues alone under the old policy
      expect_write(ADDR_POLICY, old_policy, 4'b0001, OKAY);
      issued_before = env.issue_count[PIPE_SEND];
      set_halt(1 << second);
      while (env.issue_count[PIPE_SEND] < issued_before + 4)
        @(posedge bench_clk);
      set_halt(both);
      cycles(10);

      // switch, then release both
      expect_write(ADDR_POLICY, new_policy, 4'b0001, OKAY);
      issued_before = env.issue_count[PIPE_SEND];
      set_halt(0);
      release_cycle = env.halt_until[first][$];
      while (env.issue_count[PIPE_SEND] == issued_before) begin
        @(posedge bench_clk);
        if (env.cyc > release_cycle + 40)
          env.fail("no send issued after the HALT release");
      end
      r = env.pipe_last[PIPE_SEND];
      if (r.issue != release_cycle || r.thread != expected)
        env.fail($sformatf("policy %0d after policy %0d: the send pipe granted thread %0d in cycle %0d, expected thread %0d in cycle %0d",
                           new_policy, old_policy, r.thread, r.issue, expected, release_cycle));
      wait_thread_end(first);
      wait_thread_end(second);
    end
    wait_quiet();
    expect_write(ADDR_POLICY, 0, 4'b0001, OKAY);
  endtask

  // Thread life: double dispatch, slow fetch at the end of a thread, branches held at the port, long
  // responses and illegal instructions
  task automatic test_threads();
    prog_builder b;
    logic [31:0] errors = 0;
    start_up();

    // back-to-back dispatches to one slot: the second is dropped and sets the error bit
    b = new(0, "double dispatch");
    void'(b.send(0, 1, 0, 0, 3));
    b.init_pairs(2, 2);
    void'(b.alu_compact(PIPE_FPU, 1, 2, 3, 2, 10, 0, 3));
    void'(b.send(2, 4, 0, 0, 4, 0, 1));
    env.dispatch(b.finish(), 1);
    wait_running(0);
    cycles(10);
    expect_read(ADDR_ERROR, 1);
    expect_read(status_addr(0), STATUS_ACTIVE | STATUS_ERROR, STATUS_IDLE | STATUS_ACTIVE | STATUS_ERROR);
    wait_thread_end(0);
    cycles(2);
    expect_read(status_addr(0), STATUS_IDLE | STATUS_DRAINED | STATUS_ERROR);
    expect_write(ADDR_ERROR, 1, 4'b0001, OKAY);
    expect_read(status_addr(0), STATUS_IDLE | STATUS_DRAINED);

    // end of thread with a slow fetch word outstanding, then the slot again
    for (int round = 0; round < 2; round++) begin
      b = new(1, "slow fetch");
      if (round == 1) begin
        b.init_pairs(2, 1);
        void'(b.send(2, 2, 100, 2, 7, 0, 1));
      end else begin
        void'(b.send(0, 1, 0, 0, 7, 0, 1));
      end
      env.fetch_delay_next[1] = '{1, 45, 45, 45};
      env.dispatch(b.finish());
      wait_running(1);
      wait_thread_end(1);
      env.fetch_delay_next[1].delete();
      begin
        random_source source = new(10, 20);
        env.dispatch(source.next(1));
      end
      wait_running(1);
      wait_thread_end(1);
    end

    // Every slot again as soon as it ends, behind an end-of-thread send of eight registers, with a next
    // program that reads r0 first
    env.fetch_delay_max = 1;
    for (int round = 0; round < 3; round++)
      for (int t = 0; t < NUM_THREADS; t++) begin
        b = new(t, "dispatch behind the end");
        b.init_pairs(2, 4);
        void'(b.send(2, 8, 0, 0, rnd(0, 15), 0, 1));
        env.dispatch(b.finish());
      end
    wait_quiet();

    // two threads branch while the front end holds branch_ready low; slow fetch words keep requests
    // outstanding when a branch reaches the port
    env.branch_delay = 9;
    env.fetch_delay_min = 5;
    env.fetch_delay_max = 9;
    for (int k = 0; k < 2; k++) begin
      int t = 2 + k;
      env.fetch_with_branch[t] = 1;
      b = new(t, "branches");
      b.init_pairs(2, 2);
      for (int n = 0; n < 6; n++) begin
        void'(b.alu_compact(n % 2, n, 2, 3, 2, 20 + n, 2, 3));
        void'(b.branch());
        void'(b.alu_compact(n % 2, n, 1, 3, 2, 30 + n, 4));
        if (n == 3)
          void'(b.branch());
      end
      void'(b.send(20, 6, 0, 0, 1, 0, 1));
      env.dispatch(b.finish());
    end
    wait_thread_end(2);
    wait_thread_end(3);
    if (env.fetch_at_transfer == 0)
      env.fail("no fetch word returned in a branch transfer cycle");
    env.branch_delay = 0;
    env.fetch_delay_min = 1;
    env.fetch_delay_max = 4;
    env.fetch_with_branch[2] = 0;
    env.fetch_with_branch[3] = 0;

    // longest legal response, then a response of nine beats
    b = new(4 % NUM_THREADS, "long response");
    b.init_pairs(2, 2);
    void'(b.send(2, 4, 96, 8, 5, 0));
    void'(b.alu_compact(PIPE_EM, 3, 2, 3, 2, 10, 97, 103, 0, 5));
    void'(b.send(96, 8, 104, 8, 6, 0));
    void'(b.send(10, 1, 0, 0, 0, 0, 0, 6));
    void'(b.send(104, 8, 0, 0, 1));
    b.illegal_full(encode_send(1, 0, 0, 0, 0, 0, 7, 2, 1, 112, 9, 16'd0, rnd64()));
    env.dispatch(b.finish());
    wait_thread_end(4 % NUM_THREADS);
    errors |= 1 << (4 % NUM_THREADS);

    // illegal encodings, one program each, spread over the slots
    for (int kind = 0; kind < 19; kind++) begin
      int t = kind % NUM_THREADS;
      wait_thread_end(t);
      b = new(t, $sformatf("illegal %0d", kind));
      b.init_pairs(2, 2);
      void'(b.alu_compact(PIPE_FPU, 1, 2, 3, 2, 10, 2, 3));
      void'(b.alu_compact(PIPE_EM, 2, 3, 3, 2, 11, 4, 5, 2));
      case (kind)
        0: b.illegal_compact(encode_compact(PIPE_FPU, 1, 2, 0, 0, 5, 0, 12, 2, 3, 0, 0));
        1: b.illegal_compact(encode_compact(PIPE_EM, 1, 2, 0, 0, 6, 0, 12, 2, 3, 0, 0));
        2: b.illegal_full(encode_alu(PIPE_FPU, 1, 1, 0, 0, 7, 0, dst_region(12, 0, 1), region(2, 0, 4, 3, 1), 0, 0, 0));
        // width 8 above an execution size of 4
        3: b.illegal_full(encode_alu(PIPE_FPU, 1, 1, 0, 0, 2, 2, dst_region(12, 0, 1), region(2, 0, 3, 3, 1), 0, 0, 0));
        // a source of 64 bytes from byte 4 covers three registers
        4: b.illegal_full(encode_alu(PIPE_EM, 1, 1, 0, 0, 4, 2, dst_region(12, 0, 1), region(2, 4, 5, 4, 1), 0, 0, 0));
        // a destination of 64 bytes from byte 8 covers three registers
        5: b.illegal_full(encode_alu(PIPE_FPU, 1, 1, 0, 0, 4, 2, dst_region(12, 8, 1), region(2, 0, 0, 4, 0), 0, 0, 0));
        // compact SIMD16 of 8-byte elements covers four registers
        6: b.illegal_compact(encode_compact(PIPE_FPU, 1, 1, 0, 0, 4, 3, 12, 2, 0, 0, 0));
        7: b.illegal_full(encode_send(1, 0, 0, 0, 0, 0, 1, 2, 0, 0, 0, 16'd0, rnd64()));
        8: b.illegal_full(encode_send(1, 0, 0, 0, 0, 0, 1, 2, 9, 0, 0, 16'd0, rnd64()));
        9: b.illegal_full(encode_send(1, 0, 0, 0, 0, 0, 1, 2, 1, 100, 12, 16'd0, rnd64()));
        10: b.illegal_full(encode_send(1, 0, 0, 0, 0, 0, 1, 125, 4, 0, 0, 16'd0, rnd64()));
        11: b.illegal_full(encode_send(1, 0, 0, 0, 0, 0, 1, 2, 1, 124, 5, 16'd0, rnd64()));
        12: b.illegal_compact(encode_compact(PIPE_SEND, 1, 1, 0, 0, 3, 2, 12, 2, 0, 0, 0));
        13: b.illegal_compact(encode_compact(PIPE_BRANCH, 1, 1, 0, 0, 3, 2, 12, 2, 0, 0, 0));
        14: b.illegal_full(encode_alu(PIPE_FPU, 1, 2, 0, 0, 3, 2, dst_region(12, 0, 1), region(2, 0, 4, 3, 1),
                                      region(3, 0, 7, 3, 1), 0, 0));
        15: b.illegal_full(encode_alu(PIPE_EM, 1, 3, 0, 0, 3, 2, dst_region(12, 0, 1), region(2, 0, 4, 3, 1),
                                      region(3, 0, 4, 3, 1), region(4, 0, 4, 5, 1), 0));
        // past the end of the register file
        16: b.illegal_full(encode_alu(PIPE_FPU, 1, 1, 0, 0, 3, 2, dst_region(12, 0, 1), region(127, 16, 4, 3, 1), 0, 0, 0));
        // the second instruction of a compact word; the first still executes
        17: begin
          void'(b.alu_compact(PIPE_FPU, 9, 1, 3, 2, 13, 2));
          b.illegal_compact(encode_compact(PIPE_EM, 1, 1, 0, 0, 7, 2, 12, 2, 0, 0, 0));
        end
        // sources above srcs are ignored, even with reserved encodings: this one is legal
        default: begin
          void'(b.alu_full(PIPE_FPU, 3, 1, 3, 2, dst_region(14, 0, 1), region(2, 0, 4, 3, 1), region(3, 0, 7, 7, 1),
                           region(4, 0, 7, 6, 3)));
          void'(b.send(10, 2, 0, 0, 2, 0, 1));
        end
      endcase
      env.dispatch(b.finish());
      wait_running(t);
      if (kind != 18)
        errors |= 1 << t;
    end
    wait_quiet();
    cycles(4);
    expect_read(ADDR_ERROR, errors);
    for (int t = 0; t < NUM_THREADS; t++)
      expect_read(status_addr(t), STATUS_IDLE | STATUS_DRAINED | (errors[t] ? STATUS_ERROR : 0));
    expect_write(ADDR_ERROR, errors, 4'b0001, OKAY);
    expect_read(ADDR_ERROR, 0);
  endtask

  // Two threads at a time run span layouts k and k + 2, whose held results fit the return queues together
  // with room for the readers. The results are released entry by entry, the first entry before the readers
  // beside the spans, and the readers of each entry wait at the head for some cycles before its release.
  task automatic span_sweep();
    span_program sp[2];
    for (int pair = 0; 2 * pair < NUM_THREADS; pair++)
      for (int round = 0; round < SPAN_LAYOUTS; round++) begin
        int count = 2 * pair + 1 < NUM_THREADS ? 2 : 1;
        for (int k = 0; k < count; k++) begin
          sp[k] = new(2 * pair + k, (round + 2 * k) % SPAN_LAYOUTS);
          env.dispatch(sp[k].prog);
        end
        for (int k = 0; k < count; k++)
          foreach (sp[k].held[e]) begin
            wait_seen(sp[k].held[e], 3000);
            if (sp[k].held[e].tag != e)
              env.fail($sformatf("%s took tag %0d with all lower entries held", sp[k].held[e].name(),
                                 sp[k].held[e].tag));
          end
        cycles(12);
        for (int k = 0; k < count; k++)
          env.release_rec(sp[k].held[sp[k].released_first]);
        for (int k = 0; k < count; k++)
          foreach (sp[k].beside[j]) begin
            int start = env.cyc;
            while (!sp[k].beside[j].seen) begin
              @(posedge bench_clk);
              if (env.cyc - start > 600)
                env.fail($sformatf("%s, which reads beside the spans in flight, did not issue",
                                   sp[k].beside[j].name()));
            end
          end
        for (int e = 0; e < INFLIGHT; e++) begin
          cycles(24);
          for (int k = 0; k < count; k++)
            if (e != sp[k].released_first)
              env.release_rec(sp[k].held[e]);
        end
        for (int j = 0; j < 4; j++) begin
          for (int k = 0; k < count; k++)
            wait_seen(sp[k].token_send[j], 3000);
          cycles(10);
          for (int k = 0; k < count; k++)
            env.release_rec(sp[k].token_send[j]);
        end
        wait_quiet();
      end
  endtask

  // Scoreboard, tags, operand banks and partial writes
  task automatic test_hazards();
    prog_builder b;
    start_up();

    // every entry of every thread, and every token
    env.latency_min[PIPE_EM] = 1;
    env.latency_max[PIPE_EM] = 4;
    span_sweep();
    env.latency_min[PIPE_EM] = 4;
    env.latency_max[PIPE_EM] = 8;

    // slow returns in any order on every thread: all eight in-flight entries fill, with independent results
    // beside reads and rewrites of results still in flight; tags, queue room and the scoreboard
    env.latency_min[PIPE_FPU] = 20;
    env.latency_max[PIPE_FPU] = 45;
    env.latency_min[PIPE_EM] = 20;
    env.latency_max[PIPE_EM] = 45;
    for (int t = 0; t < NUM_THREADS; t++) begin
      b = new(t, "slow returns");
      b.init_pairs(2, 4);
      b.init_pairs(20, 5);
      for (int k = 0; k < 40; k++) begin
        int src = (k % 4 == 3) ? 20 + (k - 3) % 9 : 2 + 2 * (k % 4);
        void'(b.alu_compact(t % 2 == 0 ? k % 2 : PIPE_FPU, k, 2, 3, 2, 20 + k % 9, src, 3 + 2 * (k % 3)));
      end
      void'(b.send(20, 8, 0, 0, 1));
      void'(b.send(28, 1, 0, 0, 1, 0, 1));
      env.dispatch(b.finish());
    end
    wait_quiet();
    env.latency_min[PIPE_FPU] = 1;
    env.latency_max[PIPE_FPU] = 3;
    env.latency_min[PIPE_EM] = 4;
    env.latency_max[PIPE_EM] = 8;

    // dependent chains on every thread, with whole and four-byte destinations, and reads right after the
    // last response beat
    for (int round = 0; round < 3; round++) begin
      env.rsp_delay_min = 1 + 4 * round;
      env.rsp_delay_max = 2 + 4 * round;
      for (int t = 0; t < NUM_THREADS; t++) begin
        int last;
        b = new(t, "chains");
        // the first instruction reads r0
        void'(b.alu_compact((t + round) % 2, 1, 1, 3, 2, 2, 0));
        b.init_pairs(4, 2);
        b.init_pairs(10, 6);
        last = 2;
        for (int k = 0; k < 24; k++) begin
          int dst = 10 + (k % 12);
          logic [13:0] dst_field;
          case ((k + t) % 3)
            0: dst_field = dst_region(dst, 0, 1);
            1: dst_field = dst_region(dst, 0, 0);
            default: dst_field = dst_region(dst, 28, 0);
          endcase
          void'(b.alu_full((k + t) % 2, k, 2, 3, 2, dst_field, region(last, 0, 4, 3, 1), region(5, 0, 4, 3, 1)));
          last = dst;
          if (k % 6 == 2) begin
            // a fast FPU result over the same bytes as a slower EM one must land second
            void'(b.alu_full(PIPE_EM, k, 1, 3, 2, k % 12 == 2 ? dst_region(70, 0, 1) : dst_region(70, 0, 0),
                             region(4, 0, 4, 3, 1)));
            void'(b.alu_full(PIPE_FPU, k, 1, 3, 2, dst_region(70, 0, 0), region(6, 0, 4, 3, 1)));
          end
          if (k % 6 == 5) begin
            int token = rnd(0, 15);
            void'(b.send(last, 1, 100, 2, token, k == 5 ? 0 : k % 3));
            // a second send with the same token waits for the first response
            void'(b.send(5, 1, 100, 2, token, 2));
            void'(b.alu_compact(k % 2, k, 2, 3, 2, 30 + (k / 6) % 4, 100, 101, 0, token));
            last = 30 + (k / 6) % 4;
          end
        end
        void'(b.send(10, 8, 0, 0, 1));
        void'(b.send(18, 4, 0, 0, 1));
        void'(b.send(70, 1, 0, 0, 1));
        void'(b.send(30, 4, 0, 0, 1, 0, 1));
        env.dispatch(b.finish());
      end
      wait_quiet();
    end

    // mixed banks from two threads on one pipe
    for (int t = 0; t < 3; t++) begin
      b = new(t, "banks");
      b.init_pairs(2, 8);
      for (int k = 0; k < 60; k++) begin
        int srcs = rnd(1, 3);
        void'(b.alu_compact(t == 2 ? PIPE_EM : PIPE_FPU, k, srcs, 3, 2, 40 + k % 16, rnd(2, 17), rnd(2, 17),
                            rnd(2, 17)));
      end
      void'(b.send(40, 8, 0, 0, 1));
      void'(b.send(48, 8, 0, 0, 1, 0, 1));
      env.dispatch(b.finish());
    end
    wait_quiet();

    // partial writes beside operand reads of the same memory
    for (int round = 0; round < 2; round++) begin
      env.rsp_delay_min = 1;
      env.rsp_delay_max = 6;
      for (int t = 0; t < 2; t++) begin
        b = new(3 + t, "partial writes");
        b.init_pairs(2, 29);
        void'(b.send(2, 1, 96, 8, 3, 0));
        for (int k = 0; k < 80; k++) begin
          case (k % 4)
            // 16 bytes of 2-byte elements into an even register
            0: void'(b.alu_compact(PIPE_FPU, k, 1, 3, 1, 2 * (20 + k % 10), 2 * (1 + k % 5)));
            // elements at a stride of two from byte 4
            1: void'(b.alu_full(PIPE_EM, k, 1, 2, 2, dst_region(2 * (20 + k % 10) + 1, 4, 2), region(3, 0, 2, 2, 1)));
            2: void'(b.alu_compact(PIPE_FPU, k, 2, 3, 2, 2 + 2 * (k % 5), 2 * (1 + (k + 1) % 5), 2 * (1 + (k + 3) % 5)));
            default: void'(b.alu_compact(PIPE_EM, k, 1, 3, 2, 3 + 2 * (k % 5), 2 * (1 + (k + 2) % 5)));
          endcase
        end
        void'(b.send(40, 8, 96, 8, 3, 1 + t));
        void'(b.send(48, 8, 0, 0, 1, 0, 0, 3));
        void'(b.send(96, 8, 0, 0, 1));
        void'(b.send(2, 8, 0, 0, 1, 0, 1));
        env.dispatch(b.finish());
      end
      wait_quiet();
    end
  endtask

  // The directed runs below start the block unless an earlier part of the same run has.
  task automatic bring_up();
    if (!env.axi_live)
      start_up();
  endtask

  // Legal words that no program of these runs contains: behind a branch or an end of thread they must never
  // issue, and any beat or message of theirs fails the port checks.
  function automatic logic [127:0] shadow_word(int kind);
    case (kind % 4)
      0: return encode_alu(PIPE_FPU, 63, 1, 1'b0, 0, 3, 2, dst_region(10, 0, 1), region(2, 0, 4, 3, 1), '0, '0, '0);
      1: return compact_word(encode_compact(PIPE_FPU, 63, 1, 1'b0, 0, 3, 2, 10, 2, 0, 0, '0),
                             encode_compact(PIPE_EM, 63, 1, 1'b0, 0, 3, 2, 11, 3, 0, 0, '0), 1'b1);
      2: return encode_send(63, 1'b0, 0, 0, 0, 1'b0, 9, 2, 2, 100, 2, '0, descriptor(100, 2, 0, 51'h1a5a5));
      default: return encode_send(63, 1'b0, 0, 0, 0, 1'b1, 0, 2, 1, 0, 0, '0, descriptor(0, 0, 0, 51'h2a5a5));
    endcase
  endfunction

  // A word fetched right behind a branch or an end-of-thread send must not issue, from the grant up to and
  // including the branch transfer, however long the front end holds branch_ready low. Each branch waits at
  // the head for a token, and the slow front end has both words requested, so the word behind it is in the
  // buffer at the grant. The end of thread then drains for 40 cycles behind a held result. In the first
  // round it goes without waiting, so the word behind it arrives while the thread drains.
  task automatic test_branch_shadow();
    inst_rec branches[$];
    inst_rec eots[$];
    inst_rec held[$];
    int threads = 3;
    int late;
    bring_up();
    env.fetch_delay_min = 6;
    env.fetch_delay_max = 6;
    for (int round = 0; round < 3; round++) begin
      env.branch_delay = (round == 1) ? 40 : (round == 2 ? 3 : 0);
      branches.delete();
      eots.delete();
      held.delete();
      late = 0;
      for (int t = 0; t < threads; t++) begin
        prog_builder b = new(t, "branch shadow");
        b.init_pairs(2, 4);
        for (int n = 0; n < 4; n++) begin
          void'(b.send(2 + n, 1, 96 + n, 1, n, n % 3));
          b.shadow_words.push_back(shadow_word(n + t + round));
          branches.push_back(b.branch(n));
          if (n % 2 == 0)
            void'(b.alu_full(PIPE_FPU, n, 2, 3, 2, dst_region(20 + n, 0, 1), region(2, 0, 4, 3, 1),
                             region(5, 0, 4, 3, 1)));
          else
            void'(b.alu_compact(PIPE_EM, n, 2, 3, 2, 20 + n, 4, 7));
        end
        held.push_back(b.alu_compact(PIPE_EM, 9, 1, 3, 2, 30, 4));
        held[$].hold = 1;
        void'(b.send(6, 1, 104, 1, 5, 0));
        b.shadow_words.push_back(shadow_word(t + round + 2));
        if (round == 0)
          eots.push_back(b.send(2, 4, 0, 0, 6, 0, 1));
        else
          eots.push_back(b.send(20, 4, 0, 0, 6, 0, 1, 5));
        env.dispatch(b.finish());
      end
      foreach (eots[t]) begin
        wait_seen(eots[t], 3000);
        cycles(40);
        if (!env.busy[t])
          env.fail($sformatf("thread %0d ended with a result held", t));
        env.release_rec(held[t]);
      end
      for (int t = 0; t < threads; t++)
        wait_thread_end(t);
      foreach (branches[k]) begin
        inst_rec r = branches[k];
        int behind = r.word_addr + 1;
        if (!r.owner.answered.exists(behind) || r.owner.answered[behind] >= r.issue)
          env.fail($sformatf("%s: the word behind it was not in the buffer at its grant in cycle %0d", r.name(),
                             r.issue));
        if (round == 1 && r.transfer_cycle - r.issue < 40)
          env.fail($sformatf("%s was taken %0d cycles after its grant", r.name(), r.transfer_cycle - r.issue));
      end
      foreach (eots[k]) begin
        inst_rec r = eots[k];
        int behind = r.word_addr + 1;
        if (!r.owner.answered.exists(behind))
          env.fail($sformatf("%s: the word behind it was never fetched", r.name()));
        if (round > 0 && r.owner.answered[behind] >= r.issue)
          env.fail($sformatf("%s: the word behind it was not in the buffer at its grant in cycle %0d", r.name(),
                             r.issue));
        if (r.owner.answered[behind] >= r.issue)
          late++;
      end
      if (round == 0 && late == 0)
        env.fail("no word arrived behind an end of thread after its grant");
      $display("branch shadow: round %0d, %0d branches and %0d ends with a word behind them, %0d arriving after the grant",
               round, branches.size(), eots.size(), late);
    end
    env.branch_delay = 0;
    env.fetch_delay_min = 1;
    env.fetch_delay_max = 4;
  endtask

  // The oldest thread has an eight-beat response at its head while every other thread keeps loading one beat
  // at a time under slow responses. The long load must go as soon as its token is back, and the responses
  // in flight are bounded by the tokens, not by the message return queue.
  task automatic test_msg_return();
    prog_builder b;
    inst_rec gate, long_load;
    inst_rec last_short[$];
    int latest = -1;
    bring_up();
    env.rsp_delay_min = 40;
    env.rsp_delay_max = 60;
    env.rsp_outstanding_max = 0;
    b = new(0, "long load");
    b.init_pairs(2, 2);
    gate = b.send(2, 1, 100, 1, 0, 0);
    long_load = b.send(3, 2, 104, 8, 1, 0, 0, 0);
    void'(b.alu_compact(PIPE_FPU, 1, 2, 3, 2, 20, 104, 111, 0, 1));
    void'(b.send(20, 1, 0, 0, 2, 0, 1));
    env.dispatch(b.finish());
    wait_running(0);
    for (int t = 1; t < NUM_THREADS; t++) begin
      b = new(t, "short loads");
      b.init_pairs(2, 2);
      for (int k = 0; k < 150; k++)
        void'(b.send(2 + k % 4, 1, 64 + k % 16, 1, k % 16, k % 3));
      last_short.push_back(b.send(2, 1, 0, 0, 0, 0, 1));
      env.dispatch(b.finish());
    end
    wait_seen(long_load, 8000);
    foreach (last_short[k])
      wait_seen(last_short[k], 8000);
    foreach (last_short[k])
      if (last_short[k].issue > latest)
        latest = last_short[k].issue;
    $display("msg return: token back in cycle %0d, long load issued in cycle %0d, last short load in %0d, %0d responses in flight at most",
             gate.ret_cycle, long_load.issue, latest, env.rsp_outstanding_max);
    if (long_load.issue > gate.ret_cycle + 40)
      env.fail($sformatf("%s issued %0d cycles after the response it waited for", long_load.name(),
                         long_load.issue - gate.ret_cycle));
    if (latest < long_load.issue + 100)
      env.fail("the other threads stopped loading before the long load issued");
    if (env.rsp_outstanding_max <= MSG_QUEUE_DEPTH)
      env.fail($sformatf("at most %0d responses in flight, no more than the %0d-beat message queue",
                         env.rsp_outstanding_max, MSG_QUEUE_DEPTH));
    wait_quiet();
    env.rsp_delay_min = 2;
    env.rsp_delay_max = 12;
  endtask

  // Partial writes return while two threads alternate on the FPU read chain with three-source instructions,
  // and a third thread reads on the EM chain. Every beat is checked in its cycle, so a read that slips behind
  // a read-modify-write, or two threads on one chain, fails the beat check.
  task automatic test_partial_reads();
    bring_up();
    env.latency_min[PIPE_FPU] = 1;
    env.latency_max[PIPE_FPU] = 3;
    env.latency_min[PIPE_EM] = 1;
    env.latency_max[PIPE_EM] = 5;
    for (int round = 0; round < 2; round++) begin
      for (int t = 0; t < 3; t++) begin
        prog_builder b = new(t, "partial reads");
        b.init_pairs(2, 10);
        b.init_pairs(40, 8);
        for (int k = 0; k < 120; k++) begin
          int pipe = (t == 1) ? PIPE_FPU : (t == 2 ? PIPE_EM : (k % 3 == 2 ? PIPE_EM : PIPE_FPU));
          int s0 = 2 + (3 * k + t + round) % 20;
          int s1 = 2 + (7 * k + 1 + t) % 20;
          int s2 = 2 + (5 * k + 2 + round) % 20;
          // 16 bytes of 2-byte elements, so every result is a read-modify-write, in both memories
          if (k % 5 == 4)
            void'(b.alu_full(pipe, k % 60, 3, 3, 1, dst_region(40 + k % 16, 8 * (k % 3), 1), region(s0, 0, 4, 3, 1),
                             region(s1, 0, 4, 3, 1), region(s2, 0, 4, 3, 1)));
          else
            void'(b.alu_compact(pipe, k % 60, 3, 3, 1, 40 + k % 16, s0, s1, s2));
        end
        void'(b.send(40, 8, 0, 0, 1));
        void'(b.send(48, 8, 0, 0, 1, 0, 1));
        env.dispatch(b.finish());
      end
      wait_quiet();
    end
    env.latency_min[PIPE_FPU] = 1;
    env.latency_max[PIPE_FPU] = 3;
    env.latency_min[PIPE_EM] = 4;
    env.latency_max[PIPE_EM] = 8;
  endtask

  // Branches with fetch requests outstanding at the transfer, some taken in the transfer cycle itself. The
  // front end answers those requests from the new path or with random words, and the target's first word
  // must still execute, so it must come from the first request taken after the transfer.
  task automatic test_stale_fetch();
    int stale_before;
    bring_up();
    env.fetch_delay_min = 2;
    env.fetch_delay_max = 12;
    env.fetch_ready_percent = 60;
    for (int mode = 1; mode <= 2; mode++) begin
      env.stale_mode = mode;
      stale_before = env.stale_answers;
      for (int t = 0; t < NUM_THREADS; t++) begin
        prog_builder b = new(t, "stale fetch");
        b.init_pairs(2, 4);
        for (int n = 0; n < 12; n++) begin
          void'(b.alu_compact(n % 2, n, 2, 3, 2, 20 + n % 8, 2, 3));
          void'(b.branch());
          if ((n + t) % 2 == 0) begin
            void'(b.alu_full(PIPE_FPU, 40 + n, 2, 3, 2, dst_region(30 + n % 8, 0, 1), region(4, 0, 4, 3, 1),
                             region(7, 0, 4, 3, 1)));
          end else begin
            void'(b.alu_compact(PIPE_EM, 40 + n, 1, 3, 2, 30 + n % 8, 5));
            void'(b.alu_compact(PIPE_FPU, 50 + n, 1, 3, 2, 38, 6));
          end
        end
        void'(b.send(20, 8, 0, 0, 1));
        void'(b.send(30, 8, 0, 0, 1, 0, 1));
        env.dispatch(b.finish());
      end
      wait_quiet();
      $display("stale fetch: mode %0d, %0d answers to requests taken up to a transfer", mode,
               env.stale_answers - stale_before);
      if (env.stale_answers == stale_before)
        env.fail("no fetch request was outstanding at a branch transfer");
    end
    if (env.stale_at_transfer == 0)
      env.fail("no fetch request was taken in a branch transfer cycle");
    $display("stale fetch: %0d requests taken in a transfer cycle", env.stale_at_transfer);
    env.stale_mode = 0;
    env.fetch_delay_min = 1;
    env.fetch_delay_max = 4;
    env.fetch_ready_percent = 100;
  endtask

  // The four runs above in one
  task automatic test_issue_rules();
    test_branch_shadow();
    wait_quiet();
    test_stale_fetch();
    test_partial_reads();
    test_msg_return();
  endtask

  // Random programs on every slot, with random front-end, neighbour and AXI timing
  task automatic test_random();
    random_source source = new(30, 90);
    int policy = 0;
    int programs = 30;
    logic [31:0] data;
    logic [1:0] resp;
    void'($value$plusargs("policy=%d", policy));
    void'($value$plusargs("programs=%d", programs));
    start_up();
    if (policy != 0)
      expect_write(ADDR_POLICY, policy, 4'b0001, OKAY);
    env.fetch_delay_min = 1;
    env.fetch_delay_max = 9;
    env.fetch_ready_percent = 70;
    env.branch_ready_percent = 60;
    env.credit_delay_min[0] = 1;
    env.credit_delay_max[0] = 4;
    env.credit_delay_min[1] = 1;
    env.credit_delay_max[1] = 4;
    env.credit_delay_min[2] = 1;
    env.credit_delay_max[2] = 4;
    env.rsp_delay_min = 1;
    env.rsp_delay_max = 20;
    // one thread at a time gets slow results, so that its eight entries fill while the others keep the
    // return queues moving
    env.slow_latency = 40;
    env.rsp_gap_percent = 20;
    env.bready_percent = 70;
    env.rready_percent = 70;
    env.source = source;
    env.auto_limit = programs;
    env.auto_dispatch = 1;
    while (env.dispatched_count < programs || !env.quiet()) begin
      int t = rnd(0, NUM_THREADS);
      int start = env.cyc;
      // a register read is compared with the threads only when no thread started or ended around it
      if (t < NUM_THREADS) begin
        axi_read(status_addr(t), data, resp);
        if (resp != OKAY || data[0] == data[1] || data[2] || data[31:5] != 0)
          env.fail($sformatf("STATUS[%0d] read %h (%0d)", t, data, resp));
        if (env.last_busy_change < start - 2 && data[0] != !env.busy[t])
          env.fail($sformatf("STATUS[%0d] read %h with the thread %0s", t, data, env.busy[t] ? "busy" : "idle"));
      end else begin
        axi_read(ADDR_IDLE, data, resp);
        if (resp != OKAY || (env.last_busy_change < start - 2 && data != env.idle_mask()))
          env.fail($sformatf("IDLE read %h, threads idle %h", data, env.idle_mask()));
        expect_read(ADDR_ID, 32'h5443_5500 | NUM_THREADS);
        expect_read(ADDR_POLICY, policy);
      end
      cycles(rnd(1, 30));
      env.slow_thread = env.cyc / 400 % NUM_THREADS;
      if (env.cyc > max_cycles - 2000)
        env.fail("random run too long");
    end
    env.auto_dispatch = 0;
    wait_quiet();
    expect_read(ADDR_ERROR, 0);
    expect_read(ADDR_IDLE, all_threads());
  endtask

  // Core reset alone in mid-traffic, including one that falls one core cycle before an AXI edge with a
  // write waiting, which is then taken and refused; accesses in the first cycle after the release
  task automatic test_reset_core();
    random_source source = new(30, 80);
    prog_builder b;
    axi_op op;
    int spare = NUM_THREADS - 1;
    start_up();
    env.source = source;
    env.auto_mask[spare] = 0;
    env.auto_dispatch = 1;

    for (int round = 0; round < 3; round++) begin
      cycles(300 + 150 * round);
      // registers away from their reset values
      expect_write(ADDR_POLICY, 1, 4'b0001, OKAY);
      expect_write(ADDR_HALT, 1 << spare, 4'b0001, OKAY);

      if (round == 0) begin
        // the write is on the port in cycle n0 and would transfer at the EU edge that starts n0 + 2
        op = new();
        op.is_write = 1;
        op.waddr = ADDR_POLICY;
        op.wdata = 0;
        op.wstrb = 4'b0001;
        env.axi_q.push_back(op);
        while (!op.started)
          @(posedge bench_clk);
        // the request is taken in cycle n0, so the pin falls in cycle n0 + 1, before the edge of n0 + 2
        if (env.cyc != op.start_cycle || env.cyc % 2 != 0)
          env.fail("AXI write did not start at an EU edge");
      end else begin
        cycles(rnd(0, 1));
      end
      env.junk_returns = 1;
      env.request_core_reset = 1;
      cycles(2);
      if (round == 0) begin
        // the port closes only at the edge after the logic reset, so the write goes and is answered SLVERR
        if (!op.write_taken)
          env.fail("AXI write on the port before the core logic reset was not taken");
        while (!op.write_done)
          @(posedge bench_clk);
        if (op.bresp != SLVERR || !op.discarded)
          env.fail($sformatf("AXI write refused by the core reset answered %0d", op.bresp));
      end
      env.auto_dispatch = 0;
      cycles(rnd(4, 12));
      env.junk_returns = 0;

      // first cycle after the release: a dispatch and an AXI read are waiting
      b = new(0, "after reset");
      for (int k = 0; k < 14; k++)
        void'(b.alu_compact(PIPE_FPU, k, 1, 3, 2, 10 + k, 0));
      void'(b.send(10, 8, 0, 0, 1, 0, 1));
      env.credit_hold[0] = 1;
      op = new();
      op.is_read = 1;
      op.raddr = ADDR_POLICY;
      env.dispatch(b.finish());
      env.axi_q.push_back(op);
      env.request_core_release = 1;
      while (!env.core_live)
        @(posedge bench_clk);
      wait_running(0, 3);
      while (!op.read_done)
        @(posedge bench_clk);
      if (op.rdata != 0 || op.rresp != OKAY)
        env.fail($sformatf("POLICY read %h after the core reset", op.rdata));
      expect_read(ADDR_HALT, 0);
      expect_read(ADDR_ERROR, 0);
      // credits are back to OP_CREDITS: exactly twelve one-beat instructions go
      cycles(60);
      if (env.beats_issued[0] != OP_CREDITS)
        env.fail($sformatf("%0d FPU beats issued after the core reset, %0d credits expected",
                           env.beats_issued[0], OP_CREDITS));
      env.credit_hold[0] = 0;
      env.release_credits(0, env.credit_owed[0]);
      env.auto_dispatch = 1;
    end
    cycles(300);
    env.auto_dispatch = 0;
    wait_quiet();
  endtask

  // AXI reset alone: threads go on, registers keep their values, the transfer in progress is abandoned
  task automatic test_reset_axi();
    random_source source = new(30, 80);
    axi_op op, pending;
    int spare = NUM_THREADS - 1;
    int issued_before;
    start_up();
    env.source = source;
    env.auto_mask[spare] = 0;
    env.auto_dispatch = 1;
    cycles(200);
    expect_write(ADDR_POLICY, 1, 4'b0001, OKAY);
    expect_write(ADDR_HALT, 1 << spare, 4'b0001, OKAY);

    for (int round = 0; round < 4; round++) begin
      // a response left waiting: a read in rounds 0 and 2, a write in rounds 1 and 3
      op = new();
      if (round % 2 == 0) begin
        op.is_read = 1;
        op.raddr = status_addr(round);
        env.rready_percent = 0;
      end else begin
        op.is_write = 1;
        op.waddr = ADDR_HALT;
        op.wdata = (1 << spare) | (round == 3 ? 1 : 0);
        op.wstrb = 4'b0001;
        env.bready_percent = 0;
      end
      env.axi_q.push_back(op);
      while (!env.bvalid_seen && !env.rvalid_seen)
        @(posedge bench_clk);
      cycles(rnd(1, 6));
      if (round >= 2) begin
        // with axi_clk stopped the ready outputs must still fall
        env.hold_axi_clk_en_low = 1;
        cycles(3);
      end
      issued_before = env.issue_count[0] + env.issue_count[1] + env.issue_count[2];
      env.request_axi_reset = 1;
      cycles(rnd(20, 30));
      if (round >= 2)
        env.request_axi_release = 1;
      cycles(4);
      if (env.issue_count[0] + env.issue_count[1] + env.issue_count[2] == issued_before)
        env.fail("threads stopped during the AXI reset");
      env.hold_axi_clk_en_low = 0;
      if (round < 2)
        env.request_axi_release = 1;
      env.rready_percent = 100;
      env.bready_percent = 100;
      pending = op;
      // first AXI cycle after the release
      op = new();
      op.is_read = 1;
      op.raddr = ADDR_POLICY;
      env.axi_q.push_back(op);
      while (!env.axi_live)
        @(posedge bench_clk);
      while (!op.read_done)
        @(posedge bench_clk);
      if (op.rdata != 1)
        env.fail($sformatf("POLICY read %h after the AXI reset", op.rdata));
      if (!pending.abandoned || pending.read_done || pending.write_done)
        env.fail("AXI access in progress was not abandoned");
      expect_read(ADDR_HALT, (1 << spare) | (round == 3 ? 1 : 0));
      if (round == 3) begin
        set_halt(1 << spare);
      end
    end
    env.auto_dispatch = 0;
    wait_quiet();
    set_halt(0);
  endtask

  // Transfers across a reset of one domain alone. A core reset leaves a waiting response on the port
  // until the master takes it, holds new transfers back and refuses with SLVERR a write that reaches its
  // register in reset. A write that an AXI reset interrupts lands whole or not at all.
  task automatic test_reset_transfers();
    axi_op op, late;
    logic [31:0] halt_now, halt_next;
    int transfer_edge, edges_before_commit, refused, answered, landed, lost;
    bit lands;
    start_up();
    expect_write(ADDR_POLICY, 1, 4'b0001, OKAY);

    // a write response, then a read response, waiting through a core reset
    for (int kind = 0; kind < 2; kind++) begin
      op = new();
      if (kind == 0) begin
        op.is_write = 1;
        op.waddr = ADDR_HALT;
        op.wdata = 1;
        op.wstrb = 4'b0001;
        env.bready_percent = 0;
      end else begin
        op.is_read = 1;
        op.raddr = ADDR_POLICY;
        env.rready_percent = 0;
      end
      env.axi_q.push_back(op);
      while (!env.bvalid_seen && !env.rvalid_seen)
        @(posedge bench_clk);
      env.request_core_reset = 1;
      cycles(12);
      // queued in the reset, so it must wait for the release
      late = new();
      late.is_read = 1;
      late.raddr = ADDR_HALT;
      env.axi_q.push_back(late);
      env.bready_percent = 100;
      env.rready_percent = 100;
      cycles(8);
      if (kind == 0 && (!op.write_done || op.bresp != OKAY))
        env.fail("write response waiting at a core reset was not delivered in the reset");
      if (kind == 1 && (!op.read_done || op.rresp != OKAY || op.rdata != 1))
        env.fail($sformatf("read response waiting at a core reset gave %h (%0d)", op.rdata, op.rresp));
      if (late.read_taken)
        env.fail("AXI read taken in a core reset");
      env.request_core_release = 1;
      while (!late.read_done)
        @(posedge bench_clk);
      if (late.rdata != 0 || late.rresp != OKAY)
        env.fail($sformatf("HALT read %h after the core reset", late.rdata));
      expect_read(ADDR_POLICY, 0);
      expect_write(ADDR_POLICY, 1, 4'b0001, OKAY);
    end

    // a core reset whose pin falls d cycles after a write to HALT is on the port
    refused = 0;
    answered = 0;
    for (int d = 0; d < 12; d++) begin
      op = new();
      op.is_write = 1;
      op.waddr = ADDR_HALT;
      op.wdata = 32'h3;
      op.wstrb = 4'b0001;
      env.axi_q.push_back(op);
      while (!op.started)
        @(posedge bench_clk);
      while (env.cyc < op.start_cycle + d)
        @(posedge bench_clk);
      env.request_core_reset = 1;
      while (!op.write_done)
        @(posedge bench_clk);
      if (op.bresp != (op.discarded ? SLVERR : OKAY))
        env.fail($sformatf("write %0d cycles before a core reset answered %0d", d, op.bresp));
      if (op.discarded)
        refused++;
      else
        answered++;
      cycles(10);
      env.request_core_release = 1;
      while (!env.core_live)
        @(posedge bench_clk);
      expect_read(ADDR_HALT, 0);
    end
    if (refused == 0 || answered == 0)
      env.fail($sformatf("core reset phases gave %0d refused and %0d answered writes", refused, answered));

    // an AXI reset whose pin falls d cycles after the transfer of a write to HALT
    landed = 0;
    lost = 0;
    halt_now = 0;
    for (int d = 0; d < 2 * AXI_WRITE_EDGES + 2; d++) begin
      halt_next = halt_now ^ all_threads();
      op = new();
      op.is_write = 1;
      op.waddr = ADDR_HALT;
      op.wdata = halt_next;
      op.wstrb = 4'b0001;
      env.axi_q.push_back(op);
      while (!op.started)
        @(posedge bench_clk);
      // the port is open, so the transfer is at the EU edge after the request
      transfer_edge = op.start_cycle + 2;
      while (env.cyc < transfer_edge + d - 1)
        @(posedge bench_clk);
      env.request_axi_reset = 1;
      // The write lands unless the logic reset, RESET_ASSERT_EDGES axi_clk edges after the pin falls in
      // cycle transfer_edge + d, comes at or before the register's edge.
      edges_before_commit = 0;
      for (int c = transfer_edge + d + 1; c < transfer_edge + 2 * AXI_WRITE_EDGES; c++)
        if ((c - transfer_edge) % 2 == 0)
          edges_before_commit++;
      lands = edges_before_commit < RESET_ASSERT_EDGES;
      cycles(20);
      env.request_axi_release = 1;
      while (!env.axi_live)
        @(posedge bench_clk);
      if (!op.write_taken)
        env.fail("write before the AXI reset was not taken");
      expect_read(ADDR_HALT, lands ? halt_next : halt_now);
      if (lands) begin
        halt_now = halt_next;
        landed++;
      end else begin
        lost++;
      end
    end
    if (landed == 0 || lost == 0)
      env.fail($sformatf("AXI reset phases gave %0d landed and %0d lost writes", landed, lost));
    set_halt(0);
    $display("reset transfers: %0d writes refused and %0d answered across core resets, %0d landed and %0d lost across AXI resets",
             refused, answered, landed, lost);
  endtask

  // Test mode with scan_en low on a running block: after a functional reset and some traffic the core
  // clock stops high, test_mode rises and scan_clk at 100 MHz clocks every register. The port checks go
  // on in scan_clk cycles.
  task automatic test_scan_clock();
    random_source source = new(15, 30);
    int issued_before, requests_before;
    start_up();
    env.source = source;
    env.auto_limit = NUM_THREADS + 4;
    env.auto_dispatch = 1;
    cycles(120);

    // With clk high and scan_clk low the select change gives only a falling edge.
    clk_stop = 1;
    @(posedge clk);
    #(period_ns);
    test_mode = 1;
    #(scan_period_ns / 2.0);
    scan_clk_on = 1;
    issued_before = env.issue_count[0] + env.issue_count[1] + env.issue_count[2];
    requests_before = env.fetch_requests;
    cycles(150);
    if (env.issue_count[0] + env.issue_count[1] + env.issue_count[2] == issued_before)
      env.fail("no instruction issued on scan_clk");
    if (env.fetch_requests == requests_before)
      env.fail("no fetch request on scan_clk");
    wait_quiet();
    $display("scan clock: %0d instructions and %0d fetch requests after the switch",
             env.issue_count[0] + env.issue_count[1] + env.issue_count[2] - issued_before,
             env.fetch_requests - requests_before);
  endtask

  initial begin
    env = new(NUM_THREADS);
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
      env.seed_noise(seed);
    end
    void'($value$plusargs("max_cycles=%d", max_cycles));
    env.trace = $test$plusargs("trace");
    env.axi_clk_en_early = $test$plusargs("axi_clk_en_early");
    case (test)
      "workload": test_workload();
      "rate": test_rate();
      "latency": test_latency();
      "axi": test_axi();
      "threads": test_threads();
      "hazards": test_hazards();
      "random": test_random();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_transfers": test_reset_transfers();
      "scan_clock": test_scan_clock();
      "branch_shadow": test_branch_shadow();
      "msg_return": test_msg_return();
      "partial_reads": test_partial_reads();
      "stale_fetch": test_stale_fetch();
      "issue_rules": test_issue_rules();
      default: env.fail($sformatf("unknown test %s", test));
    endcase
    $display("test %s: %0d cycles, %0d FPU, %0d EM, %0d sends, %0d branches, %0d AXI writes, %0d AXI reads",
             test, env.cyc, env.issue_count[0], env.issue_count[1], env.issue_count[2], env.issue_count[3],
             env.axi_writes, env.axi_reads);
    $display("BENCH PASS");
    $finish;
  end

endmodule
