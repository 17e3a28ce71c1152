// Operand sequencer of one thread. An issued instruction's registers are read
// two to a beat (one a beat for a send): a beat with one even and one odd
// register takes one cycle, one with two registers of the same parity takes
// two. The read commands of each cycle are registered, so the macro pins see
// no logic from the grant.

module tcu_operand_seq
  import tcu_pkg::*;
#(
  parameter int THREAD = 0
) (
  input  logic                        clk,
  input  logic                        rst,

  // issue, one pipe per thread at most
  input  logic [2:0]                  issue_valid,
  input  logic [2:0][THREAD_BITS-1:0] issue_thread,
  input  issue_t [2:0]                issue_info,

  // reads of this cycle
  output logic                        rd_even,
  output logic [5:0]                  rd_even_addr,
  output logic                        rd_odd,
  output logic [5:0]                  rd_odd_addr,
  output logic [2:0]                  route_even,
  output logic [2:0]                  route_odd,
  output read_step_t                  step
);

  // instruction under way
  // Synthesis would recode this as a one-hot state machine, and the sign-off comparison
  // with the RTL then fails on it, so it keeps its binary encoding.
  (* fsm_encoding = "none" *)
  logic [1:0]                pipe;
  logic [5:0][REG_BITS-1:0]  regs;
  logic [3:0]                remaining;
  logic                      second;
  logic [1:0]                beat;

  logic [2:0]                start_pipe;
  logic                      start;
  logic                      active;
  logic [1:0]                pipe_now;
  logic [5:0][REG_BITS-1:0]  regs_now;
  logic [3:0]                remaining_now;
  logic                      second_now;
  logic [1:0]                beat_now;

  logic                      read_first;
  logic                      read_second;
  logic                      first_slot1;
  logic                      pair;
  logic [2:0]                route_slot0;
  logic [2:0]                route_slot1;
  logic [1:0]                advance;

  logic                      rd_even_next;
  logic [5:0]                rd_even_addr_next;
  logic                      rd_odd_next;
  logic [5:0]                rd_odd_addr_next;
  logic [2:0]                route_even_next;
  logic [2:0]                route_odd_next;
  read_step_t                step_next;
  logic [5:0][REG_BITS-1:0]  regs_next;
  logic [3:0]                remaining_next;
  logic                      second_next;
  logic [1:0]                beat_next;

  // new instruction or the rest of the current one
  always_comb begin
    for (int p = 0; p < 3; p++)
      start_pipe[p] = issue_valid[p] & (issue_thread[p] == THREAD_BITS'(THREAD));
    start         = |start_pipe;
    pipe_now      = pipe;
    regs_now      = regs;
    remaining_now = remaining;
    second_now    = second;
    beat_now      = beat;
    for (int p = 0; p < 3; p++) begin
      if (start_pipe[p]) begin
        pipe_now      = 2'(p);
        regs_now      = issue_info[p].regs;
        remaining_now = issue_info[p].nregs;
        second_now    = 1'b0;
        beat_now      = 2'd0;
      end
    end
    active = start | (remaining != 4'd0);
  end

  // the read of this step
  always_comb begin
    pair        = (pipe_now != PIPE_SEND) & ~second_now & (remaining_now > 4'd1)
                & (regs_now[0][0] != regs_now[1][0]);
    route_slot0 = (pipe_now == PIPE_FPU) ? ROUTE_FPU_SLOT0
                : (pipe_now == PIPE_EM)  ? ROUTE_EM_SLOT0
                :                          ROUTE_SEND;
    route_slot1 = (pipe_now == PIPE_FPU) ? ROUTE_FPU_SLOT1 : ROUTE_EM_SLOT1;

    step_next       = '0;
    step_next.valid = active;
    step_next.pipe  = pipe_now;
    step_next.beat  = beat_now;
    step_next.last  = remaining_now <= (pair ? 4'd2 : 4'd1);

    if (pipe_now == PIPE_SEND) begin
      // one register a beat, consecutive from msg_reg
      read_first         = 1'b1;
      read_second        = 1'b0;
      first_slot1        = 1'b0;
      advance            = 2'd1;
      step_next.first    = 1'b1;
      step_next.complete = 1'b1;
      step_next.slot0    = 1'b1;
    end else if (second_now) begin
      // slot 1 of a beat whose registers share a macro
      read_first         = 1'b1;
      read_second        = 1'b0;
      first_slot1        = 1'b1;
      advance            = 2'd1;
      step_next.complete = 1'b1;
      step_next.slot0    = 1'b1;
      step_next.slot1    = 1'b1;
    end else begin
      read_first         = remaining_now != 4'd0;
      read_second        = pair;
      first_slot1        = 1'b0;
      advance            = pair ? 2'd2 : 2'd1;
      step_next.first    = 1'b1;
      step_next.complete = (remaining_now <= 4'd1) | pair;
      step_next.slot0    = remaining_now != 4'd0;
      step_next.slot1    = pair;
    end

    rd_even_next      = 1'b0;
    rd_odd_next       = 1'b0;
    rd_even_addr_next = regs_now[0][6:1];
    rd_odd_addr_next  = regs_now[0][6:1];
    route_even_next   = ROUTE_NONE;
    route_odd_next    = ROUTE_NONE;
    if (active && read_first) begin
      if (regs_now[0][0]) begin
        rd_odd_next    = 1'b1;
        route_odd_next = first_slot1 ? route_slot1 : route_slot0;
      end else begin
        rd_even_next    = 1'b1;
        route_even_next = first_slot1 ? route_slot1 : route_slot0;
      end
    end
    if (active && read_second) begin
      if (regs_now[1][0]) begin
        rd_odd_next      = 1'b1;
        rd_odd_addr_next = regs_now[1][6:1];
        route_odd_next   = route_slot1;
      end else begin
        rd_even_next      = 1'b1;
        rd_even_addr_next = regs_now[1][6:1];
        route_even_next   = route_slot1;
      end
    end

    if (!active)
      step_next = '0;
  end

  // what is left after this step
  always_comb begin
    regs_next      = regs_now;
    remaining_next = '0;
    second_next    = 1'b0;
    beat_next      = beat_now;
    if (active && remaining_now != 4'd0) begin
      remaining_next = remaining_now - 4'(advance);
      if (pipe_now == PIPE_SEND)
        regs_next[0] = regs_now[0] + 1'b1;
      else if (advance == 2'd2)
        regs_next = regs_now >> (2 * REG_BITS);
      else
        regs_next = regs_now >> REG_BITS;
      second_next = ~step_next.complete;
      if (step_next.complete)
        beat_next = beat_now + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining  <= '0;
      rd_even    <= 1'b0;
      rd_odd     <= 1'b0;
      route_even <= ROUTE_NONE;
      route_odd  <= ROUTE_NONE;
      step       <= '0;
    end else begin
      remaining  <= remaining_next;
      rd_even    <= rd_even_next;
      rd_odd     <= rd_odd_next;
      route_even <= route_even_next;
      route_odd  <= route_odd_next;
      step       <= step_next;
    end
  end

  always_ff @(posedge clk) begin
    pipe         <= pipe_now;
    regs         <= regs_next;
    second       <= second_next;
    beat         <= beat_next;
    rd_even_addr <= rd_even_addr_next;
    rd_odd_addr  <= rd_odd_addr_next;
  end

endmodule
