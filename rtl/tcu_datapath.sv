// Data side of the TCU: the return queues and the r0 buffer with their write
// scheduler, one operand sequencer per thread, and the staging and port
// registers of the FPU, EM and send buses. The GRF banks sit outside, on the
// command buses and read chains below, so that they can be placed per thread.

module tcu_datapath
  import tcu_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,

  // issue
  input  logic [2:0]                              issue_valid,
  input  logic [2:0][THREAD_BITS-1:0]             issue_thread,
  input  issue_t [2:0]                            issue_info,
  input  logic                                    dispatch_take,
  input  logic [THREAD_BITS-1:0]                  dispatch_take_thread,
  input  logic [GRF_WIDTH-1:0]                    dispatch_data,

  // completions and holds toward the issue side
  output logic [NUM_THREADS-1:0][INFLIGHT-1:0]    tag_free,
  output logic [NUM_THREADS-1:0][TOKENS-1:0]      token_free,
  output logic [NUM_THREADS-1:0]                  r0_done,
  output logic                                    r0_buffer_full,
  output logic [1:0]                              queue_pop,
  output logic [NUM_THREADS-1:0]                  write_stall,
  output logic [NUM_THREADS-1:0]                  write_hold,
  output logic [NUM_THREADS-1:0]                  rmw_hold,

  // FPU and EM operands
  output logic                                    fpu_op_valid,
  output logic [2*GRF_WIDTH-1:0]                  fpu_op_data,
  output logic [63:0]                             fpu_op_ctrl,
  output logic                                    em_op_valid,
  output logic [2*GRF_WIDTH-1:0]                  em_op_data,
  output logic [63:0]                             em_op_ctrl,

  // FPU and EM writebacks
  input  logic                                    fpu_wb_valid,
  input  logic [GRF_WIDTH-1:0]                    fpu_wb_data,
  input  logic [THREAD_BITS-1:0]                  fpu_wb_thread,
  input  logic [REG_BITS-1:0]                     fpu_wb_reg,
  input  logic [BE_BITS-1:0]                      fpu_wb_be,
  input  logic [TAG_BITS-1:0]                     fpu_wb_tag,
  input  logic                                    fpu_wb_last,
  input  logic                                    em_wb_valid,
  input  logic [GRF_WIDTH-1:0]                    em_wb_data,
  input  logic [THREAD_BITS-1:0]                  em_wb_thread,
  input  logic [REG_BITS-1:0]                     em_wb_reg,
  input  logic [BE_BITS-1:0]                      em_wb_be,
  input  logic [TAG_BITS-1:0]                     em_wb_tag,
  input  logic                                    em_wb_last,

  // send and message return
  output logic                                    send_valid,
  output logic [GRF_WIDTH-1:0]                    send_data,
  output logic [63:0]                             send_desc,
  output logic [THREAD_BITS-1:0]                  send_thread,
  output logic [TOKEN_BITS-1:0]                   send_token,
  output logic                                    send_last,
  input  logic                                    msg_valid,
  input  logic [GRF_WIDTH-1:0]                    msg_data,
  input  logic [THREAD_BITS-1:0]                  msg_thread,
  input  logic [TOKEN_BITS-1:0]                   msg_token,
  input  logic [REG_BITS-1:0]                     msg_reg,
  input  logic [BE_BITS-1:0]                      msg_be,
  input  logic                                    msg_last,
  output logic                                    msg_credit,

  // GRF bank commands, one set per thread
  output logic [NUM_THREADS-1:0]                  rd_even,
  output logic [NUM_THREADS-1:0][5:0]             rd_even_addr,
  output logic [NUM_THREADS-1:0]                  rd_odd,
  output logic [NUM_THREADS-1:0][5:0]             rd_odd_addr,
  output logic [NUM_THREADS-1:0][2:0]             route_even,
  output logic [NUM_THREADS-1:0][2:0]             route_odd,
  output logic [NUM_THREADS-1:0][1:0]             wr_even_kind,
  output logic [NUM_THREADS-1:0][1:0]             wr_odd_kind,
  output logic [NUM_THREADS-1:0][1:0]             wr_even_src,
  output logic [NUM_THREADS-1:0][1:0]             wr_odd_src,
  output logic [NUM_THREADS-1:0][5:0]             wr_even_addr,
  output logic [NUM_THREADS-1:0][5:0]             wr_odd_addr,
  output logic [WRITE_SOURCES-1:0][GRF_WIDTH-1:0] head_data,
  output logic [WRITE_SOURCES-1:0][BE_BITS-1:0]   head_be,

  // read chains after the last bank
  input  logic [2*GRF_WIDTH-1:0]                  chain_fpu,
  input  logic [2*GRF_WIDTH-1:0]                  chain_em,
  input  logic [GRF_WIDTH-1:0]                    chain_send
);

  logic [WRITE_SOURCES-1:0]        head_valid;
  write_head_t [WRITE_SOURCES-1:0] head;
  logic [WRITE_SOURCES-1:0]        next_valid;
  write_head_t [WRITE_SOURCES-1:0] next;
  logic [WRITE_SOURCES-1:0]        pop;
  logic [THREAD_BITS-1:0]          r0_thread;

  read_step_t [NUM_THREADS-1:0]    thread_step;
  read_step_t [2:0]                pipe_step;
  logic [1:0][63:0]                op_ctrl;
  logic [71:0]                     send_ctrl;
  logic [71:0]                     send_port_ctrl;

  // return queues
  tcu_wb_queue #(
    .DEPTH   (FPU_QUEUE_DEPTH),
    .ID_BITS (TAG_BITS)
  ) u_fpu_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (fpu_wb_valid),
    .in_data    (fpu_wb_data),
    .in_thread  (fpu_wb_thread),
    .in_reg     (fpu_wb_reg),
    .in_be      (fpu_wb_be),
    .in_id      (fpu_wb_tag),
    .in_last    (fpu_wb_last),
    .head_valid (head_valid[SOURCE_FPU]),
    .head       (head[SOURCE_FPU]),
    .head_data  (head_data[SOURCE_FPU]),
    .head_be    (head_be[SOURCE_FPU]),
    .next_valid (next_valid[SOURCE_FPU]),
    .next       (next[SOURCE_FPU]),
    .pop        (pop[SOURCE_FPU])
  );

  tcu_wb_queue #(
    .DEPTH   (EM_QUEUE_DEPTH),
    .ID_BITS (TAG_BITS)
  ) u_em_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (em_wb_valid),
    .in_data    (em_wb_data),
    .in_thread  (em_wb_thread),
    .in_reg     (em_wb_reg),
    .in_be      (em_wb_be),
    .in_id      (em_wb_tag),
    .in_last    (em_wb_last),
    .head_valid (head_valid[SOURCE_EM]),
    .head       (head[SOURCE_EM]),
    .head_data  (head_data[SOURCE_EM]),
    .head_be    (head_be[SOURCE_EM]),
    .next_valid (next_valid[SOURCE_EM]),
    .next       (next[SOURCE_EM]),
    .pop        (pop[SOURCE_EM])
  );

  tcu_wb_queue #(
    .DEPTH   (MSG_QUEUE_DEPTH),
    .ID_BITS (TOKEN_BITS)
  ) u_msg_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (msg_valid),
    .in_data    (msg_data),
    .in_thread  (msg_thread),
    .in_reg     (msg_reg),
    .in_be      (msg_be),
    .in_id      (msg_token),
    .in_last    (msg_last),
    .head_valid (head_valid[SOURCE_MSG]),
    .head       (head[SOURCE_MSG]),
    .head_data  (head_data[SOURCE_MSG]),
    .head_be    (head_be[SOURCE_MSG]),
    .next_valid (next_valid[SOURCE_MSG]),
    .next       (next[SOURCE_MSG]),
    .pop        (pop[SOURCE_MSG])
  );

  // dispatch payload, a full write of r0
  tcu_r0_buffer u_r0_buffer (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .take        (dispatch_take),
    .take_thread (dispatch_take_thread),
    .take_data   (dispatch_data),
    .full        (r0_buffer_full),
    .thread      (r0_thread),
    .data        (head_data[SOURCE_R0]),
    .pop         (pop[SOURCE_R0])
  );

  // r0 buffer as a write source, always a full write of r0
  assign head_valid[SOURCE_R0] = r0_buffer_full;
  assign head[SOURCE_R0]       = {r0_thread, 7'd0, 1'b1, 1'b0, 1'b0, 4'd0};
  assign head_be[SOURCE_R0]    = '1;
  assign next_valid[SOURCE_R0] = 1'b0;
  assign next[SOURCE_R0]       = '0;

  // GRF writes
  tcu_write_sched u_write_sched (
    .clk          (clk),
    .rst          (rst),
    .head_valid   (head_valid),
    .head         (head),
    .next_valid   (next_valid),
    .next         (next),
    .pop          (pop),
    .rd_even      (rd_even),
    .rd_odd       (rd_odd),
    .wr_even_kind (wr_even_kind),
    .wr_odd_kind  (wr_odd_kind),
    .wr_even_src  (wr_even_src),
    .wr_odd_src   (wr_odd_src),
    .wr_even_addr (wr_even_addr),
    .wr_odd_addr  (wr_odd_addr),
    .tag_free     (tag_free),
    .token_free   (token_free),
    .r0_done      (r0_done),
    .write_stall  (write_stall),
    .write_hold   (write_hold),
    .rmw_hold     (rmw_hold)
  );

  assign queue_pop = {pop[SOURCE_EM], pop[SOURCE_FPU]};

  // One credit to the fabric for each beat that leaves the message queue
  always_ff @(posedge clk) begin
    if (rst)
      msg_credit <= 1'b0;
    else
      msg_credit <= pop[SOURCE_MSG];
  end

  // operand reads
  for (genvar t = 0; t < NUM_THREADS; t++) begin : g_sequencer
    tcu_operand_seq #(
      .THREAD (t)
    ) u_operand_seq (
      .clk          (clk),
      .rst          (rst),
      .issue_valid  (issue_valid),
      .issue_thread (issue_thread),
      .issue_info   (issue_info),
      .rd_even      (rd_even[t]),
      .rd_even_addr (rd_even_addr[t]),
      .rd_odd       (rd_odd[t]),
      .rd_odd_addr  (rd_odd_addr[t]),
      .route_even   (route_even[t]),
      .route_odd    (route_odd[t]),
      .step         (thread_step[t])
    );
  end

  // at most one thread reads for a pipe in a cycle
  always_comb begin
    pipe_step = '0;
    for (int p = 0; p < 3; p++) begin
      for (int t = 0; t < NUM_THREADS; t++) begin
        if (thread_step[t].valid && thread_step[t].pipe == 2'(p))
          pipe_step[p] = pipe_step[p] | thread_step[t];
      end
    end
  end

  // FPU and EM operand buses
  for (genvar p = 0; p < 2; p++) begin : g_op_bus
    logic                   instruction_clk;
    logic [THREAD_BITS-1:0] thread;
    logic [TAG_BITS-1:0]    tag;
    logic [5:0]             opcode;
    logic [2:0]             exec;
    logic [1:0]             elem;
    logic [13:0]            dst;
    logic [2:0][12:0]       region;
    logic [5:0][1:0]        reg_src;
    logic [1:0]             slot0_src;
    logic [1:0]             slot1_src;
    logic [12:0]            region0;
    logic [12:0]            region1;

    // the instruction whose reads are under way
    tcu_clock_gate u_instruction_gate (
      .clk         (clk),
      .enable      (issue_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (instruction_clk)
    );

    always_ff @(posedge instruction_clk) begin
      thread  <= issue_thread[p];
      tag     <= issue_info[p].tag;
      opcode  <= issue_info[p].opcode;
      exec    <= issue_info[p].exec;
      elem    <= issue_info[p].elem;
      dst     <= issue_info[p].dst;
      region  <= issue_info[p].region;
      reg_src <= issue_info[p].reg_src;
    end

    // control word of the beat
    always_comb begin
      slot0_src = 2'd0;
      slot1_src = 2'd0;
      case (pipe_step[p].beat)
        2'd0: begin
          slot0_src = reg_src[0];
          slot1_src = reg_src[1];
        end
        2'd1: begin
          slot0_src = reg_src[2];
          slot1_src = reg_src[3];
        end
        default: begin
          slot0_src = reg_src[4];
          slot1_src = reg_src[5];
        end
      endcase
      if (!pipe_step[p].slot0)
        slot0_src = 2'd0;
      if (!pipe_step[p].slot1)
        slot1_src = 2'd0;
      region0 = (slot0_src == 2'd0) ? 13'd0 : region[slot0_src - 2'd1];
      region1 = (slot1_src == 2'd0) ? 13'd0 : region[slot1_src - 2'd1];

      op_ctrl[p]                             = '0;
      op_ctrl[p][K_THREAD_LO +: THREAD_BITS] = thread;
      op_ctrl[p][K_TAG_LO +: TAG_BITS]       = tag;
      op_ctrl[p][K_OPCODE_LO +: 6]           = opcode;
      op_ctrl[p][K_EXEC_LO +: 3]             = exec;
      op_ctrl[p][K_ELEM_LO +: 2]             = elem;
      op_ctrl[p][K_LAST]                     = pipe_step[p].last;
      op_ctrl[p][K_SLOT0_LO +: 2]            = slot0_src;
      op_ctrl[p][K_SLOT1_LO +: 2]            = slot1_src;
      op_ctrl[p][K_DST_LO +: DST_FIELD]      = dst;
      op_ctrl[p][K_REGION0_LO +: 13]         = region0;
      op_ctrl[p][K_REGION1_LO +: 13]         = region1;
      op_ctrl[p][K_BEAT_LO +: 2]             = pipe_step[p].beat;
    end
  end

  tcu_op_stage #(
    .SLOTS     (2),
    .CTRL_BITS (64)
  ) u_fpu_stage (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .first     (pipe_step[PIPE_FPU].first),
    .complete  (pipe_step[PIPE_FPU].complete),
    .ctrl      (op_ctrl[PIPE_FPU]),
    .chain     (chain_fpu),
    .out_valid (fpu_op_valid),
    .out_data  (fpu_op_data),
    .out_ctrl  (fpu_op_ctrl)
  );

  tcu_op_stage #(
    .SLOTS     (2),
    .CTRL_BITS (64)
  ) u_em_stage (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .first     (pipe_step[PIPE_EM].first),
    .complete  (pipe_step[PIPE_EM].complete),
    .ctrl      (op_ctrl[PIPE_EM]),
    .chain     (chain_em),
    .out_valid (em_op_valid),
    .out_data  (em_op_data),
    .out_ctrl  (em_op_ctrl)
  );

  // send bus
  logic                   send_instruction_clk;
  logic [THREAD_BITS-1:0] send_instruction_thread;
  logic [TOKEN_BITS-1:0]  send_instruction_token;
  logic [63:0]            send_instruction_desc;

  tcu_clock_gate u_send_instruction_gate (
    .clk         (clk),
    .enable      (issue_valid[PIPE_SEND]),
    .test_enable (scan_en),
    .gated_clk   (send_instruction_clk)
  );

  always_ff @(posedge send_instruction_clk) begin
    send_instruction_thread <= issue_thread[PIPE_SEND];
    send_instruction_token  <= issue_info[PIPE_SEND].token;
    send_instruction_desc   <= issue_info[PIPE_SEND].desc;
  end

  assign send_ctrl = {pipe_step[PIPE_SEND].last, send_instruction_token, send_instruction_thread, send_instruction_desc};

  tcu_op_stage #(
    .SLOTS     (1),
    .CTRL_BITS (72)
  ) u_send_stage (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .first     (pipe_step[PIPE_SEND].first),
    .complete  (pipe_step[PIPE_SEND].complete),
    .ctrl      (send_ctrl),
    .chain     (chain_send),
    .out_valid (send_valid),
    .out_data  (send_data),
    .out_ctrl  (send_port_ctrl)
  );

  assign {send_last, send_token, send_thread, send_desc} = send_port_ctrl;

endmodule
