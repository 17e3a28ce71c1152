// Write scheduler of the GRF. Each of the four write sources (FPU, EM and
// message queue heads, r0 buffer) targets one macro, and the writes of the
// next cycle are planned into registers, one source per macro with rotating
// priority. A planned write is dropped and planned again when the thread's
// sequencer reads that macro (a read-modify-write read: any macro of the
// thread) in the same cycle. A write that is dropped after a cycle or more at
// the head of its queue holds its thread's grant in that cycle, so the retry
// meets no new read.

module tcu_write_sched
  import tcu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,

  // write sources
  input  logic [WRITE_SOURCES-1:0]              head_valid,
  input  write_head_t [WRITE_SOURCES-1:0]       head,
  input  logic [WRITE_SOURCES-1:0]              next_valid,
  input  write_head_t [WRITE_SOURCES-1:0]       next,
  output logic [WRITE_SOURCES-1:0]              pop,

  // reads of this cycle
  input  logic [NUM_THREADS-1:0]                rd_even,
  input  logic [NUM_THREADS-1:0]                rd_odd,

  // bank write commands
  output logic [NUM_THREADS-1:0][1:0]           wr_even_kind,
  output logic [NUM_THREADS-1:0][1:0]           wr_odd_kind,
  output logic [NUM_THREADS-1:0][1:0]           wr_even_src,
  output logic [NUM_THREADS-1:0][1:0]           wr_odd_src,
  output logic [NUM_THREADS-1:0][5:0]           wr_even_addr,
  output logic [NUM_THREADS-1:0][5:0]           wr_odd_addr,

  // completions and holds
  output logic [NUM_THREADS-1:0][INFLIGHT-1:0]  tag_free,
  output logic [NUM_THREADS-1:0][TOKENS-1:0]    token_free,
  output logic [NUM_THREADS-1:0]                r0_done,
  output logic [NUM_THREADS-1:0]                write_stall,
  output logic [NUM_THREADS-1:0]                write_hold,
  output logic [NUM_THREADS-1:0]                rmw_hold
);

  logic [WRITE_SOURCES-1:0]            plan_valid;
  logic [WRITE_SOURCES-1:0][1:0]       plan_kind;
  write_head_t [WRITE_SOURCES-1:0]     plan_head;
  logic [NUM_THREADS-1:0][1:0]         even_kind;
  logic [NUM_THREADS-1:0][1:0]         odd_kind;
  logic [1:0]                          rotate;
  logic [WRITE_SOURCES-1:0][1:0]       waited;

  logic [WRITE_SOURCES-1:0]            execute;
  logic [WRITE_SOURCES-1:0]            rmw_follow;
  logic [WRITE_SOURCES-1:0]            candidate_valid;
  write_head_t [WRITE_SOURCES-1:0]     candidate;
  logic [WRITE_SOURCES-1:0][1:0]       candidate_kind;
  logic [WRITE_SOURCES-1:0]            needs_macro;
  logic [WRITE_SOURCES-1:0]            grant;
  logic [NUM_THREADS-1:0][1:0]         even_kind_next;
  logic [NUM_THREADS-1:0][1:0]         odd_kind_next;
  logic [NUM_THREADS-1:0][1:0]         even_src_next;
  logic [NUM_THREADS-1:0][1:0]         odd_src_next;
  logic [NUM_THREADS-1:0][5:0]         even_addr_next;
  logic [NUM_THREADS-1:0][5:0]         odd_addr_next;
  logic [NUM_THREADS-1:0]              write_stall_next;
  logic [NUM_THREADS-1:0]              rmw_hold_next;

  // planned writes that go ahead
  always_comb begin
    for (int s = 0; s < WRITE_SOURCES; s++) begin
      logic read_same;
      logic read_any;
      read_same = plan_head[s].grf_register[0] ? rd_odd[plan_head[s].thread] : rd_even[plan_head[s].thread];
      read_any  = rd_odd[plan_head[s].thread] | rd_even[plan_head[s].thread];
      case (plan_kind[s])
        WRITE_FULL:     execute[s] = plan_valid[s] & ~read_same;
        WRITE_RMW_READ: execute[s] = plan_valid[s] & ~read_any;
        default:        execute[s] = plan_valid[s];
      endcase
      pop[s]        = execute[s] & (plan_kind[s] != WRITE_RMW_READ);
      rmw_follow[s] = execute[s] & (plan_kind[s] == WRITE_RMW_READ);
    end
  end

  // candidates for the next cycle
  always_comb begin
    for (int s = 0; s < WRITE_SOURCES; s++) begin
      candidate_valid[s] = rmw_follow[s] | (pop[s] ? next_valid[s] : head_valid[s]);
      candidate[s]       = pop[s] ? next[s] : head[s];
      if (rmw_follow[s])
        candidate_kind[s] = WRITE_RMW_WRITE;
      else if (candidate[s].empty)
        candidate_kind[s] = WRITE_IDLE;
      else if (candidate[s].full)
        candidate_kind[s] = WRITE_FULL;
      else
        candidate_kind[s] = WRITE_RMW_READ;
      needs_macro[s] = candidate_valid[s] & (candidate_kind[s] != WRITE_IDLE);
    end
  end

  // One source per macro. The write half of a read-modify-write always wins,
  // then the rotating order decides.
  always_comb begin
    for (int s = 0; s < WRITE_SOURCES; s++) begin
      logic blocked;
      blocked = 1'b0;
      for (int other = 0; other < WRITE_SOURCES; other++) begin
        logic same_macro;
        logic ahead;
        same_macro = needs_macro[s] & needs_macro[other]
                   & (candidate[s].thread == candidate[other].thread)
                   & (candidate[s].grf_register[0] == candidate[other].grf_register[0]);
        ahead = rmw_follow[other]
              | (~rmw_follow[s] & (2'(other - int'(rotate)) < 2'(s - int'(rotate))));
        if (other != s && same_macro && ahead)
          blocked = 1'b1;
      end
      grant[s] = candidate_valid[s] & ~blocked;
    end
  end

  // per macro commands
  always_comb begin
    for (int t = 0; t < NUM_THREADS; t++) begin
      even_kind_next[t]   = WRITE_IDLE;
      odd_kind_next[t]    = WRITE_IDLE;
      even_src_next[t]    = '0;
      odd_src_next[t]     = '0;
      even_addr_next[t]   = '0;
      odd_addr_next[t]    = '0;
      for (int s = 0; s < WRITE_SOURCES; s++) begin
        if (grant[s] && needs_macro[s] && candidate[s].thread == THREAD_BITS'(t)) begin
          if (candidate[s].grf_register[0]) begin
            odd_kind_next[t]    = candidate_kind[s];
            odd_src_next[t]     = 2'(s);
            odd_addr_next[t]    = candidate[s].grf_register[6:1];
          end else begin
            even_kind_next[t]   = candidate_kind[s];
            even_src_next[t]    = 2'(s);
            even_addr_next[t]   = candidate[s].grf_register[6:1];
          end
        end
      end
    end
  end

  // holds toward the issue side
  always_comb begin
    for (int t = 0; t < NUM_THREADS; t++) begin
      write_stall_next[t] = 1'b0;
      rmw_hold_next[t]    = 1'b0;
      for (int s = 0; s < WRITE_SOURCES; s++) begin
        if (head_valid[s] && !pop[s] && waited[s] == 2'd3 && head[s].thread == THREAD_BITS'(t))
          write_stall_next[t] = 1'b1;
        if (grant[s] && candidate_kind[s] == WRITE_RMW_READ && candidate[s].thread == THREAD_BITS'(t))
          rmw_hold_next[t] = 1'b1;
      end
    end
  end

  // plan registers
  always_ff @(posedge clk) begin
    if (rst) begin
      plan_valid  <= '0;
      even_kind   <= '0;
      odd_kind    <= '0;
      rotate      <= '0;
      waited      <= '0;
      write_stall <= '0;
      rmw_hold    <= '0;
    end else begin
      plan_valid  <= grant;
      even_kind   <= even_kind_next;
      odd_kind    <= odd_kind_next;
      rotate      <= rotate + 1'b1;
      write_stall <= write_stall_next;
      rmw_hold    <= rmw_hold_next;
      for (int s = 0; s < WRITE_SOURCES; s++) begin
        if (pop[s] || !head_valid[s])
          waited[s] <= '0;
        else if (waited[s] != 2'd3)
          waited[s] <= waited[s] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    plan_kind    <= candidate_kind;
    plan_head    <= candidate;
    wr_even_src  <= even_src_next;
    wr_odd_src   <= odd_src_next;
    wr_even_addr <= even_addr_next;
    wr_odd_addr  <= odd_addr_next;
  end

  // Drop a planned write that meets a read of its thread. A write whose beat was already at its
  // queue head in the cycle before (waited not cleared by a pop) holds the thread's grant when
  // it is dropped. The hold is a few gates after registers, well ahead of
  // the scoreboard's overlap check on the grant path.
  always_comb begin
    for (int t = 0; t < NUM_THREADS; t++) begin
      logic even_drop;
      logic odd_drop;
      even_drop = (even_kind[t] == WRITE_FULL && rd_even[t])
                || (even_kind[t] == WRITE_RMW_READ && (rd_even[t] || rd_odd[t]));
      odd_drop  = (odd_kind[t] == WRITE_FULL && rd_odd[t])
                || (odd_kind[t] == WRITE_RMW_READ && (rd_even[t] || rd_odd[t]));
      wr_even_kind[t] = even_drop ? WRITE_IDLE : even_kind[t];
      wr_odd_kind[t]  = odd_drop ? WRITE_IDLE : odd_kind[t];
      write_hold[t]   = (even_drop & |waited[wr_even_src[t]]) | (odd_drop & |waited[wr_odd_src[t]]);
    end
  end

  // completions
  always_comb begin
    for (int t = 0; t < NUM_THREADS; t++) begin
      logic [INFLIGHT-1:0] tags;
      logic [TOKENS-1:0]   tokens;
      for (int tag = 0; tag < INFLIGHT; tag++)
        tags[tag] = (pop[SOURCE_FPU] & plan_head[SOURCE_FPU].last
                     & (plan_head[SOURCE_FPU].thread == THREAD_BITS'(t))
                     & (plan_head[SOURCE_FPU].id == 4'(tag)))
                  | (pop[SOURCE_EM] & plan_head[SOURCE_EM].last
                     & (plan_head[SOURCE_EM].thread == THREAD_BITS'(t))
                     & (plan_head[SOURCE_EM].id == 4'(tag)));
      for (int token = 0; token < TOKENS; token++)
        tokens[token] = pop[SOURCE_MSG] & plan_head[SOURCE_MSG].last
                      & (plan_head[SOURCE_MSG].thread == THREAD_BITS'(t))
                      & (plan_head[SOURCE_MSG].id == 4'(token));
      tag_free[t]   = tags;
      token_free[t] = tokens;
      r0_done[t]    = pop[SOURCE_R0] & (plan_head[SOURCE_R0].thread == THREAD_BITS'(t));
    end
  end

endmodule
