// Issue side of the TCU. Each cycle every thread's head instruction is checked against its
// scoreboard, its pipe's credits, return-queue room and read slot, and its thread state, and
// the arbiter grants at most one ready thread per pipe. Every term of the check but the write
// hold is held in a register that already counts the grants and frees of the cycle before, so
// the check and the grant close in one cycle. The write hold is a few gates after registers.
// The data side registers the grant (issue_valid, issue_thread, issue_info) at the end of the
// cycle, and the thread's reads start in the next one.
module tcu_issue
  import tcu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  // fetch
  output logic                                 fetch_req_valid,
  input  logic                                 fetch_req_ready,
  output logic [THREAD_BITS-1:0]               fetch_req_thread,
  input  logic                                 fetch_valid,
  output logic                                 fetch_ready,
  input  logic [THREAD_BITS-1:0]               fetch_thread,
  input  logic [127:0]                         fetch_data,

  // dispatch
  input  logic                                 dispatch_valid,
  output logic                                 dispatch_ready,
  input  logic [THREAD_BITS-1:0]               dispatch_thread,
  output logic [NUM_THREADS-1:0]               dispatch_idle,
  output logic                                 dispatch_take,
  output logic [THREAD_BITS-1:0]               dispatch_take_thread,

  // branch
  output logic                                 branch_valid,
  input  logic                                 branch_ready,
  output logic [127:0]                         branch_inst,
  output logic [THREAD_BITS-1:0]               branch_thread,

  // operand bus credits
  input  logic                                 fpu_op_credit,
  input  logic                                 em_op_credit,
  input  logic                                 send_credit,

  // grants to the data side
  output logic [2:0]                           issue_valid,
  output logic [2:0][THREAD_BITS-1:0]          issue_thread,
  output issue_t [2:0]                         issue_info,

  // from the data side
  input  logic [NUM_THREADS-1:0][INFLIGHT-1:0] tag_free,
  input  logic [NUM_THREADS-1:0][TOKENS-1:0]   token_free,
  input  logic [NUM_THREADS-1:0]               r0_done,
  input  logic                                 r0_buffer_full,
  input  logic [1:0]                           queue_pop,
  input  logic [NUM_THREADS-1:0]               write_stall,
  input  logic [NUM_THREADS-1:0]               write_hold,
  input  logic [NUM_THREADS-1:0]               rmw_hold,

  // configuration and status
  input  logic                                 policy,
  input  logic [NUM_THREADS-1:0]               halt,
  input  logic [NUM_THREADS-1:0]               error_clear,
  output logic [NUM_THREADS-1:0]               error,
  output logic [NUM_THREADS-1:0][4:0]          status
);

  // FPU, EM and send carry operands, credits and a return queue
  localparam int OPERAND_PIPES = 3;

  // fetch and decode
  logic [NUM_THREADS-1:0]                 fetch_want;
  logic [NUM_THREADS-1:0]                 word_drop;
  logic [NUM_THREADS-1:0]                 request_pending;
  logic [NUM_THREADS-1:0]                 request_taken;
  logic [NUM_THREADS-1:0]                 word_return;
  logic [NUM_THREADS-1:0]                 word_write;
  logic [127:0]                           word;
  decoded_t                               first_decoded;
  decoded_t                               second_decoded;

  // dispatch
  logic                                   dispatch_fire;
  logic [NUM_THREADS-1:0]                 thread_take;
  logic [NUM_THREADS-1:0]                 thread_drop;

  // threads
  logic [NUM_THREADS-1:0]                 head_valid;
  decoded_t [NUM_THREADS-1:0]             head;
  logic [NUM_THREADS-1:0][TOKEN_BITS-1:0] head_wait_token;
  logic [NUM_THREADS-1:0][TOKEN_BITS-1:0] head_token;
  logic [NUM_THREADS-1:0][127:0]          head_word;
  issue_t [NUM_THREADS-1:0]               alu_info;
  issue_t [NUM_THREADS-1:0]               send_info;
  logic [NUM_THREADS-1:0][1:0]            words;
  logic [NUM_THREADS-1:0]                 word_end;
  logic [NUM_THREADS-1:0][1:0]            words_after;
  logic [NUM_THREADS-1:0]                 stop;
  logic [NUM_THREADS-1:0]                 hazard;
  logic [NUM_THREADS-1:0]                 entry_free;
  logic [NUM_THREADS-1:0][TAG_BITS-1:0]   tag;
  logic [NUM_THREADS-1:0]                 wait_blocked;
  logic [NUM_THREADS-1:0]                 token_blocked;
  logic [NUM_THREADS-1:0]                 scoreboard_empty;
  logic [NUM_THREADS-1:0]                 idle;
  logic [NUM_THREADS-1:0]                 issue_enable;
  logic [NUM_THREADS-1:0]                 flush;
  logic [NUM_THREADS-1:0]                 thread_free;
  logic [NUM_THREADS-1:0]                 reading;
  logic [NUM_THREADS-1:0]                 branch_done;

  // pipes
  logic [OPERAND_PIPES-1:0][3:0]          credits;
  logic [1:0][3:0]                        room;
  logic [OPERAND_PIPES-1:0]               pipe_free;
  logic [OPERAND_PIPES-1:0]               pipe_start;
  logic                                   branch_empty;

  // check and grant
  logic [NUM_THREADS-1:0]                 ready;
  logic [3:0][NUM_THREADS-1:0]            request;
  logic [3:0][NUM_THREADS-1:0]            grant;
  logic [NUM_THREADS-1:0]                 granted;

  // each thread's share of a grant, zero unless granted
  logic [3:0]                             beats_grant [OPERAND_PIPES][NUM_THREADS];
  logic [3:0]                             results_grant [2][NUM_THREADS];
  logic [3:0]                             cycles_grant [OPERAND_PIPES][NUM_THREADS];
  logic [THREAD_BITS-1:0]                 thread_grant [OPERAND_PIPES][NUM_THREADS];
  issue_t                                 info_grant [OPERAND_PIPES][NUM_THREADS];

  // fetch ports
  tcu_fetch u_fetch (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .fetch_req_valid  (fetch_req_valid),
    .fetch_req_ready  (fetch_req_ready),
    .fetch_req_thread (fetch_req_thread),
    .fetch_valid      (fetch_valid),
    .fetch_ready      (fetch_ready),
    .fetch_thread     (fetch_thread),
    .fetch_data       (fetch_data),
    .want             (fetch_want),
    .drop             (word_drop),
    .request_pending  (request_pending),
    .request_taken    (request_taken),
    .word_return      (word_return),
    .word_write       (word_write),
    .word             (word)
  );

  // decode at the port register, shared by all threads
  tcu_decode #(
    .COMPACT_ONLY (1'b0)
  ) u_decode_first (
    .inst    (word[F_SRC2_LO+SRC_FIELD-1:0]),
    .decoded (first_decoded)
  );

  tcu_decode #(
    .COMPACT_ONLY (1'b1)
  ) u_decode_second (
    .inst    ({{(F_SRC2_LO + SRC_FIELD - 64){1'b0}}, word[127:64]}),
    .decoded (second_decoded)
  );

  // dispatch port
  assign dispatch_ready       = ~r0_buffer_full;
  assign dispatch_fire        = dispatch_valid & ~r0_buffer_full & ~rst;
  assign dispatch_take        = |thread_take;
  assign dispatch_take_thread = dispatch_thread;
  assign dispatch_idle        = idle;

  always_comb begin
    for (int t = 0; t < NUM_THREADS; t++) begin
      thread_take[t] = dispatch_fire && (dispatch_thread == THREAD_BITS'(t)) && idle[t];
      thread_drop[t] = dispatch_fire && (dispatch_thread == THREAD_BITS'(t)) && !idle[t];
    end
  end

  // threads
  for (genvar t = 0; t < NUM_THREADS; t++) begin : g_thread
    tcu_ibuf u_ibuf (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .write           (word_write[t]),
      .word            (word),
      .first_decoded   (first_decoded),
      .second_decoded  (second_decoded),
      .pop             (granted[t]),
      .flush           (flush[t]),
      .head_valid      (head_valid[t]),
      .head            (head[t]),
      .head_wait_token (head_wait_token[t]),
      .head_token      (head_token[t]),
      .head_word       (head_word[t]),
      .alu_info        (alu_info[t]),
      .send_info       (send_info[t]),
      .words           (words[t]),
      .word_end        (word_end[t]),
      .stop            (stop[t])
    );

    tcu_scoreboard u_scoreboard (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .span_valid      (head[t].span_valid),
      .span_first      (head[t].span_first),
      .span_last       (head[t].span_last),
      .wait_en         (head[t].wait_en),
      .wait_token      (head_wait_token[t]),
      .token_use       (head[t].token_use),
      .token           (head_token[t]),
      .alu_grant       (grant[PIPE_FPU][t] | grant[PIPE_EM][t]),
      .send_grant      (grant[PIPE_SEND][t]),
      .tag_free        (tag_free[t]),
      .token_free      (token_free[t]),
      .hazard          (hazard[t]),
      .entry_free      (entry_free[t]),
      .tag             (tag[t]),
      .wait_blocked    (wait_blocked[t]),
      .token_blocked   (token_blocked[t]),
      .empty           (scoreboard_empty[t])
    );

    tcu_thread_ctrl u_thread_ctrl (
      .clk              (clk),
      .rst              (rst),
      .dispatch_take    (thread_take[t]),
      .dispatch_drop    (thread_drop[t]),
      .r0_done          (r0_done[t]),
      .head_illegal     (head_valid[t] & head[t].illegal),
      .eot_grant        (grant[PIPE_SEND][t] & head[t].eot),
      .branch_grant     (grant[PIPE_BRANCH][t]),
      .branch_done      (branch_done[t]),
      .halt             (halt[t]),
      .error_clear      (error_clear[t]),
      .request_pending  (request_pending[t]),
      .request_taken    (request_taken[t]),
      .word_return      (word_return[t]),
      .words            (words_after[t]),
      .stop             (stop[t]),
      .scoreboard_empty (scoreboard_empty[t]),
      .reads_done       (thread_free[t]),
      .reading          (reading[t]),
      .idle             (idle[t]),
      .issue_enable     (issue_enable[t]),
      .flush            (flush[t]),
      .fetch_want       (fetch_want[t]),
      .word_drop        (word_drop[t]),
      .error            (error[t]),
      .status           (status[t])
    );

    // ready terms
    logic [OPERAND_PIPES-1:0] operand_ok;
    logic                     pipe_ok;
    issue_t                   alu_tagged;

    // The message return bus has its own credits, so a send reserves no queue room.
    for (genvar p = 0; p < OPERAND_PIPES; p++) begin : g_operand
      if (p == int'(PIPE_SEND)) begin : g_send
        assign operand_ok[p] = (credits[p] >= head[t].beats) & pipe_free[p];
      end else begin : g_alu
        assign operand_ok[p] = (credits[p] >= head[t].beats)
                             & (room[p] >= head[t].result_beats)
                             & pipe_free[p];
      end
    end

    always_comb begin
      case (head[t].pipe)
        PIPE_FPU:  pipe_ok = operand_ok[PIPE_FPU] & entry_free[t];
        PIPE_EM:   pipe_ok = operand_ok[PIPE_EM] & entry_free[t];
        PIPE_SEND: pipe_ok = operand_ok[PIPE_SEND];
        default:   pipe_ok = branch_empty;
      endcase
    end

    // A branch reads no register, so it goes during the thread's reads and write holds.
    assign ready[t] = head_valid[t] & ~head[t].illegal & issue_enable[t]
                    & ((head[t].pipe == PIPE_BRANCH)
                       | (~write_stall[t] & ~write_hold[t] & ~rmw_hold[t] & thread_free[t]))
                    & ~wait_blocked[t] & ~token_blocked[t] & pipe_ok
                    & ~hazard[t];

    for (genvar p = 0; p < 4; p++) begin : g_request
      assign request[p][t] = ready[t] && (head[t].pipe == 2'(p));
    end

    assign granted[t] = grant[0][t] | grant[1][t] | grant[2][t] | grant[3][t];

    // The word that this grant empties already counts as room, so that its refill is requested
    // in the next cycle.
    assign words_after[t] = words[t] - 2'(granted[t] & word_end[t]);

    // share of each pipe's grant
    always_comb begin
      alu_tagged     = alu_info[t];
      alu_tagged.tag = tag[t];
    end

    for (genvar p = 0; p < OPERAND_PIPES; p++) begin : g_share
      assign beats_grant[p][t]   = grant[p][t] ? head[t].beats : 4'd0;
      assign cycles_grant[p][t]  = grant[p][t] ? head[t].read_cycles : 4'd0;
      assign thread_grant[p][t]  = grant[p][t] ? THREAD_BITS'(t) : '0;
      if (p == int'(PIPE_SEND)) begin : g_send
        assign info_grant[p][t] = grant[p][t] ? send_info[t] : '0;
      end else begin : g_alu
        assign info_grant[p][t]    = grant[p][t] ? alu_tagged : '0;
        assign results_grant[p][t] = grant[p][t] ? head[t].result_beats : 4'd0;
      end
    end

    // Reads of the thread's operand sequencer. The counter holds the read cycles still to
    // come after this one, so the next grant is allowed once it is zero. A branch leaves it
    // running.
    logic [3:0] reads_left;
    logic       reads_free;
    logic       reads_busy;

    always_ff @(posedge clk) begin
      if (rst) begin
        reads_left <= '0;
        reads_free <= 1'b1;
        reads_busy <= 1'b0;
      end else if (granted[t] && !grant[PIPE_BRANCH][t]) begin
        reads_left <= (head[t].read_cycles == 4'd0) ? 4'd0 : head[t].read_cycles - 4'd1;
        reads_free <= head[t].read_cycles <= 4'd1;
        reads_busy <= head[t].read_cycles != 4'd0;
      end else begin
        reads_left <= (reads_left == 4'd0) ? 4'd0 : reads_left - 4'd1;
        reads_free <= reads_left <= 4'd1;
        reads_busy <= reads_left != 4'd0;
      end
    end

    assign thread_free[t] = reads_free;
    assign reading[t]     = reads_busy;
  end

  tcu_arbiter u_arbiter (
    .clk             (clk),
    .rst             (rst),
    .policy          (policy),
    .request         (request),
    .dispatch        (dispatch_take),
    .dispatch_thread (dispatch_thread),
    .grant           (grant)
  );

  // operand pipes
  for (genvar p = 0; p < OPERAND_PIPES; p++) begin : g_pipe
    logic                   credit_pin;
    logic                   credit_in;
    logic [3:0]             credit_count;
    logic [3:0]             reads_left;
    logic                   reads_free;
    logic [3:0]             beats_taken;
    logic [3:0]             cycles_taken;
    logic [THREAD_BITS-1:0] thread_taken;
    issue_t                 info_taken;

    if (p == int'(PIPE_FPU)) begin : g_fpu
      assign credit_pin = fpu_op_credit;
    end else if (p == int'(PIPE_EM)) begin : g_em
      assign credit_pin = em_op_credit;
    end else begin : g_send
      assign credit_pin = send_credit;
    end

    // the granted thread's share
    always_comb begin
      beats_taken   = '0;
      cycles_taken  = '0;
      thread_taken  = '0;
      info_taken    = '0;
      for (int t = 0; t < NUM_THREADS; t++) begin
        beats_taken   = beats_taken | beats_grant[p][t];
        cycles_taken  = cycles_taken | cycles_grant[p][t];
        thread_taken  = thread_taken | thread_grant[p][t];
        info_taken    = info_taken | info_grant[p][t];
      end
    end

    assign pipe_start[p]   = |grant[p];
    assign issue_valid[p]  = pipe_start[p];
    assign issue_thread[p] = thread_taken;
    assign issue_info[p]   = info_taken;

    // Credit pulses are registered at the port and counted in the next cycle. The reads
    // counter works as the thread's does, for the pipe's operand bus.
    always_ff @(posedge clk) begin
      if (rst) begin
        credit_in    <= 1'b0;
        credit_count <= 4'(OP_CREDITS);
        reads_left   <= '0;
        reads_free   <= 1'b1;
      end else begin
        credit_in    <= credit_pin;
        credit_count <= credit_count + 4'(credit_in) - beats_taken;
        if (pipe_start[p]) begin
          reads_left <= (cycles_taken == 4'd0) ? 4'd0 : cycles_taken - 4'd1;
          reads_free <= cycles_taken <= 4'd1;
        end else begin
          reads_left <= (reads_left == 4'd0) ? 4'd0 : reads_left - 4'd1;
          reads_free <= reads_left <= 4'd1;
        end
      end
    end

    assign credits[p]   = credit_count;
    assign pipe_free[p] = reads_free;
  end

  // Room in the FPU and EM return queues, taken at the grant and given back as each beat is
  // written to the GRF
  for (genvar p = 0; p < 2; p++) begin : g_room
    localparam logic [3:0] QUEUE_DEPTH = (p == int'(PIPE_FPU)) ? 4'(FPU_QUEUE_DEPTH) : 4'(EM_QUEUE_DEPTH);

    logic [3:0] room_count;
    logic [3:0] results_taken;

    always_comb begin
      results_taken = '0;
      for (int t = 0; t < NUM_THREADS; t++)
        results_taken = results_taken | results_grant[p][t];
    end

    always_ff @(posedge clk) begin
      if (rst)
        room_count <= QUEUE_DEPTH;
      else
        room_count <= room_count + 4'(queue_pop[p]) - results_taken;
    end

    assign room[p] = room_count;
  end

  // branch port
  tcu_branch_port u_branch_port (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .grant         (grant[PIPE_BRANCH]),
    .inst          (head_word),
    .branch_valid  (branch_valid),
    .branch_ready  (branch_ready),
    .branch_inst   (branch_inst),
    .branch_thread (branch_thread),
    .empty         (branch_empty),
    .done          (branch_done)
  );

endmodule
