// TCU: thread control and issue block of a GPU execution unit.
// Six barrel threads issue into the FPU, extended-math, send and branch pipes; each thread
// owns a 4 KB register file in two single-port macros. The issue side checks and grants,
// the data side reads operands, stages beats and writes results back.
module tcu
  import tcu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // west: fetch
  output logic         fetch_req_valid,
  input  logic         fetch_req_ready,
  output logic [2:0]   fetch_req_thread,
  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic [2:0]   fetch_thread,
  input  logic [127:0] fetch_data,

  // west: dispatch
  input  logic         dispatch_valid,
  output logic         dispatch_ready,
  input  logic [2:0]   dispatch_thread,
  input  logic [255:0] dispatch_data,
  output logic [NUM_THREADS-1:0] dispatch_idle,

  // east: FPU and EM operands
  output logic         fpu_op_valid,
  output logic [511:0] fpu_op_data,
  output logic [63:0]  fpu_op_ctrl,
  input  logic         fpu_op_credit,
  output logic         em_op_valid,
  output logic [511:0] em_op_data,
  output logic [63:0]  em_op_ctrl,
  input  logic         em_op_credit,

  // east: FPU and EM writeback
  input  logic         fpu_wb_valid,
  input  logic [255:0] fpu_wb_data,
  input  logic [2:0]   fpu_wb_thread,
  input  logic [6:0]   fpu_wb_reg,
  input  logic [31:0]  fpu_wb_be,
  input  logic [2:0]   fpu_wb_tag,
  input  logic         fpu_wb_last,
  input  logic         em_wb_valid,
  input  logic [255:0] em_wb_data,
  input  logic [2:0]   em_wb_thread,
  input  logic [6:0]   em_wb_reg,
  input  logic [31:0]  em_wb_be,
  input  logic [2:0]   em_wb_tag,
  input  logic         em_wb_last,

  // south: send and message return
  output logic         send_valid,
  output logic [255:0] send_data,
  output logic [63:0]  send_desc,
  output logic [2:0]   send_thread,
  output logic [3:0]   send_token,
  output logic         send_last,
  input  logic         send_credit,
  input  logic         msg_valid,
  input  logic [255:0] msg_data,
  input  logic [2:0]   msg_thread,
  input  logic [3:0]   msg_token,
  input  logic [6:0]   msg_reg,
  input  logic [31:0]  msg_be,
  input  logic         msg_last,
  output logic         msg_credit,

  // north: branch
  output logic         branch_valid,
  input  logic         branch_ready,
  output logic [127:0] branch_inst,
  output logic [2:0]   branch_thread,

  // north: AXI4-Lite
  input  logic         axi_clk_en,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  logic core_clk;
  logic core_rst_n;
  logic core_port_enable;
  logic rst;
  logic axi_clk;
  logic axi_phase;
  logic axi_side_rst_n;
  logic axi_port_enable;
  logic axi_rst;

  // clock root
  tcu_clock_mux u_clock_mux (
    .clk_a   (clk),
    .clk_b   (scan_clk),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  // resets
  tcu_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_in    (rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (core_rst_n),
    .port_enable (core_port_enable)
  );

  assign rst = ~core_rst_n;

  tcu_axi_clock u_axi_clock_gate (
    .clk        (core_clk),
    .rst        (rst),
    .axi_clk_en (axi_clk_en),
    .scan_en    (scan_en),
    .axi_clk    (axi_clk),
    .axi_phase  (axi_phase)
  );

  // The AXI master is not reset with the core, so the slave keeps its own reset and answers
  // through a core reset.
  tcu_reset_sync u_axi_reset_sync (
    .clk         (axi_clk),
    .rst_n_in    (axi_rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (axi_side_rst_n),
    .port_enable (axi_port_enable)
  );

  assign axi_rst = ~axi_side_rst_n;

  // AXI4-Lite and configuration
  logic                               cfg_write_valid;
  logic [11:0]                        cfg_write_addr;
  logic [31:0]                        cfg_write_data;
  logic [3:0]                         cfg_write_strobe;
  logic                               cfg_write_error;
  logic [11:0]                        cfg_read_addr;
  logic [31:0]                        cfg_read_data;
  logic                               cfg_read_error;
  logic                               policy;
  logic [NUM_THREADS-1:0]             halt;
  logic [NUM_THREADS-1:0]             error_clear;
  logic [NUM_THREADS-1:0]             thread_error;
  logic [NUM_THREADS-1:0][4:0]        thread_status;

  tcu_axi_slave u_axi_slave (
    .clk           (axi_clk),
    .rst           (axi_rst),
    .port_enable   (axi_port_enable),
    .core_reset    (rst),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .write_valid   (cfg_write_valid),
    .write_addr    (cfg_write_addr),
    .write_data    (cfg_write_data),
    .write_strobe  (cfg_write_strobe),
    .write_error   (cfg_write_error),
    .read_addr     (cfg_read_addr),
    .read_data     (cfg_read_data),
    .read_error    (cfg_read_error)
  );

  tcu_config u_config (
    .clk          (core_clk),
    .rst          (rst),
    .axi_phase    (axi_phase),
    .write_valid  (cfg_write_valid),
    .write_addr   (cfg_write_addr),
    .write_data   (cfg_write_data),
    .write_strobe (cfg_write_strobe),
    .write_error  (cfg_write_error),
    .read_addr    (cfg_read_addr),
    .read_data    (cfg_read_data),
    .read_error   (cfg_read_error),
    .policy       (policy),
    .halt         (halt),
    .error_clear  (error_clear),
    .error        (thread_error),
    .status       (thread_status)
  );

  // issue side
  logic                                 fetch_ready_q;
  logic                                 dispatch_ready_q;
  logic                                 dispatch_take;
  logic [THREAD_BITS-1:0]               dispatch_take_thread;
  logic [2:0]                           issue_valid;
  logic [2:0][THREAD_BITS-1:0]          issue_thread;
  issue_t [2:0]                         issue_info;
  logic [NUM_THREADS-1:0][INFLIGHT-1:0] tag_free;
  logic [NUM_THREADS-1:0][TOKENS-1:0]   token_free;
  logic [NUM_THREADS-1:0]               r0_done;
  logic                                 r0_buffer_full;
  logic [1:0]                           queue_pop;
  logic [NUM_THREADS-1:0]               write_stall;
  logic [NUM_THREADS-1:0]               write_hold;
  logic [NUM_THREADS-1:0]               rmw_hold;

  tcu_issue u_issue (
    .clk                  (core_clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .fetch_req_valid      (fetch_req_valid),
    .fetch_req_ready      (fetch_req_ready),
    .fetch_req_thread     (fetch_req_thread),
    .fetch_valid          (fetch_valid),
    .fetch_ready          (fetch_ready_q),
    .fetch_thread         (fetch_thread),
    .fetch_data           (fetch_data),
    .dispatch_valid       (dispatch_valid),
    .dispatch_ready       (dispatch_ready_q),
    .dispatch_thread      (dispatch_thread),
    .dispatch_idle        (dispatch_idle),
    .dispatch_take        (dispatch_take),
    .dispatch_take_thread (dispatch_take_thread),
    .branch_valid         (branch_valid),
    .branch_ready         (branch_ready),
    .branch_inst          (branch_inst),
    .branch_thread        (branch_thread),
    .fpu_op_credit        (fpu_op_credit),
    .em_op_credit         (em_op_credit),
    .send_credit          (send_credit),
    .issue_valid          (issue_valid),
    .issue_thread         (issue_thread),
    .issue_info           (issue_info),
    .tag_free             (tag_free),
    .token_free           (token_free),
    .r0_done              (r0_done),
    .r0_buffer_full       (r0_buffer_full),
    .queue_pop            (queue_pop),
    .write_stall          (write_stall),
    .write_hold           (write_hold),
    .rmw_hold             (rmw_hold),
    .policy               (policy),
    .halt                 (halt),
    .error_clear          (error_clear),
    .error                (thread_error),
    .status               (thread_status)
  );

  // No transfer completes between the reset pin falling and the logic reset.
  assign fetch_ready    = fetch_ready_q & core_port_enable;
  assign dispatch_ready = dispatch_ready_q & core_port_enable;

  // data side
  logic [NUM_THREADS-1:0]                  rd_even;
  logic [NUM_THREADS-1:0][5:0]             rd_even_addr;
  logic [NUM_THREADS-1:0]                  rd_odd;
  logic [NUM_THREADS-1:0][5:0]             rd_odd_addr;
  logic [NUM_THREADS-1:0][2:0]             route_even;
  logic [NUM_THREADS-1:0][2:0]             route_odd;
  logic [NUM_THREADS-1:0][1:0]             wr_even_kind;
  logic [NUM_THREADS-1:0][1:0]             wr_odd_kind;
  logic [NUM_THREADS-1:0][1:0]             wr_even_src;
  logic [NUM_THREADS-1:0][1:0]             wr_odd_src;
  logic [NUM_THREADS-1:0][5:0]             wr_even_addr;
  logic [NUM_THREADS-1:0][5:0]             wr_odd_addr;
  logic [WRITE_SOURCES-1:0][GRF_WIDTH-1:0] head_data;
  logic [WRITE_SOURCES-1:0][BE_BITS-1:0]   head_be;
  logic [NUM_THREADS:0][2*GRF_WIDTH-1:0]   chain_fpu /* verilator split_var */;
  logic [NUM_THREADS:0][2*GRF_WIDTH-1:0]   chain_em /* verilator split_var */;
  logic [NUM_THREADS:0][GRF_WIDTH-1:0]     chain_send /* verilator split_var */;

  tcu_datapath u_datapath (
    .clk                  (core_clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .issue_valid          (issue_valid),
    .issue_thread         (issue_thread),
    .issue_info           (issue_info),
    .dispatch_take        (dispatch_take),
    .dispatch_take_thread (dispatch_take_thread),
    .dispatch_data        (dispatch_data),
    .tag_free             (tag_free),
    .token_free           (token_free),
    .r0_done              (r0_done),
    .r0_buffer_full       (r0_buffer_full),
    .queue_pop            (queue_pop),
    .write_stall          (write_stall),
    .write_hold           (write_hold),
    .rmw_hold             (rmw_hold),
    .fpu_op_valid         (fpu_op_valid),
    .fpu_op_data          (fpu_op_data),
    .fpu_op_ctrl          (fpu_op_ctrl),
    .em_op_valid          (em_op_valid),
    .em_op_data           (em_op_data),
    .em_op_ctrl           (em_op_ctrl),
    .fpu_wb_valid         (fpu_wb_valid),
    .fpu_wb_data          (fpu_wb_data),
    .fpu_wb_thread        (fpu_wb_thread),
    .fpu_wb_reg           (fpu_wb_reg),
    .fpu_wb_be            (fpu_wb_be),
    .fpu_wb_tag           (fpu_wb_tag),
    .fpu_wb_last          (fpu_wb_last),
    .em_wb_valid          (em_wb_valid),
    .em_wb_data           (em_wb_data),
    .em_wb_thread         (em_wb_thread),
    .em_wb_reg            (em_wb_reg),
    .em_wb_be             (em_wb_be),
    .em_wb_tag            (em_wb_tag),
    .em_wb_last           (em_wb_last),
    .send_valid           (send_valid),
    .send_data            (send_data),
    .send_desc            (send_desc),
    .send_thread          (send_thread),
    .send_token           (send_token),
    .send_last            (send_last),
    .msg_valid            (msg_valid),
    .msg_data             (msg_data),
    .msg_thread           (msg_thread),
    .msg_token            (msg_token),
    .msg_reg              (msg_reg),
    .msg_be               (msg_be),
    .msg_last             (msg_last),
    .msg_credit           (msg_credit),
    .rd_even              (rd_even),
    .rd_even_addr         (rd_even_addr),
    .rd_odd               (rd_odd),
    .rd_odd_addr          (rd_odd_addr),
    .route_even           (route_even),
    .route_odd            (route_odd),
    .wr_even_kind         (wr_even_kind),
    .wr_odd_kind          (wr_odd_kind),
    .wr_even_src          (wr_even_src),
    .wr_odd_src           (wr_odd_src),
    .wr_even_addr         (wr_even_addr),
    .wr_odd_addr          (wr_odd_addr),
    .head_data            (head_data),
    .head_be              (head_be),
    .chain_fpu            (chain_fpu[NUM_THREADS]),
    .chain_em             (chain_em[NUM_THREADS]),
    .chain_send           (chain_send[NUM_THREADS])
  );

  // register file banks
  // Each read bus visits the banks in its own order, so that its last link sits beside its
  // pins: FPU ends at thread 3 (north-east), EM at thread 5 (south-east) and send at thread 2
  // (south-west). In thread order the FPU bus ended at thread 5 and ran back north beside the
  // east column, where the router left most of its markers (run r11). The links are ORs, so
  // the order does not change the result.
  localparam int WEST_THREADS = (NUM_THREADS + 1) / 2;

  function automatic int fpu_link(int thread);
    return thread < WEST_THREADS ? thread : NUM_THREADS - 1 - thread + WEST_THREADS;
  endfunction

  function automatic int em_link(int thread);
    return thread < WEST_THREADS ? WEST_THREADS - 1 - thread : thread;
  endfunction

  function automatic int send_link(int thread);
    return thread < WEST_THREADS ? NUM_THREADS - WEST_THREADS + thread : NUM_THREADS - 1 - thread;
  endfunction

  assign chain_fpu[0]  = '0;
  assign chain_em[0]   = '0;
  assign chain_send[0] = '0;

  for (genvar t = 0; t < NUM_THREADS; t++) begin : g_thread
    localparam int FPU_AT  = fpu_link(t);
    localparam int EM_AT   = em_link(t);
    localparam int SEND_AT = send_link(t);

    tcu_grf_bank u_grf_bank (
      .clk            (core_clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .rd_even        (rd_even[t]),
      .rd_even_addr   (rd_even_addr[t]),
      .rd_odd         (rd_odd[t]),
      .rd_odd_addr    (rd_odd_addr[t]),
      .route_even     (route_even[t]),
      .route_odd      (route_odd[t]),
      .wr_even_kind   (wr_even_kind[t]),
      .wr_odd_kind    (wr_odd_kind[t]),
      .wr_even_src    (wr_even_src[t]),
      .wr_odd_src     (wr_odd_src[t]),
      .wr_even_addr   (wr_even_addr[t]),
      .wr_odd_addr    (wr_odd_addr[t]),
      .head_data      (head_data),
      .head_be        (head_be),
      .chain_in_fpu   (chain_fpu[FPU_AT]),
      .chain_in_em    (chain_em[EM_AT]),
      .chain_in_send  (chain_send[SEND_AT]),
      .chain_out_fpu  (chain_fpu[FPU_AT+1]),
      .chain_out_em   (chain_em[EM_AT+1]),
      .chain_out_send (chain_send[SEND_AT+1])
    );
  end

  // scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
