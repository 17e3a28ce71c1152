// State of one thread slot. A dispatch starts the thread, and its end of thread or an illegal
// instruction at the head makes it end: it issues nothing more, and its idle bit rises once
// its results, tokens, reads and fetch words are all done. Words still owed by the front end
// are counted as live or discarded, and a branch transfer empties the buffer and turns every
// word still owed into a discard.
module tcu_thread_ctrl (
  input  logic       clk,
  input  logic       rst,

  // dispatch
  input  logic       dispatch_take,
  input  logic       dispatch_drop,
  input  logic       r0_done,

  // issue
  input  logic       head_illegal,
  input  logic       eot_grant,
  input  logic       branch_grant,
  input  logic       branch_done,
  input  logic       halt,
  input  logic       error_clear,

  // fetch
  input  logic       request_pending,
  input  logic       request_taken,
  input  logic       word_return,
  input  logic [1:0] words,
  input  logic       stop,

  // drain
  input  logic       scoreboard_empty,
  input  logic       reads_done,
  input  logic       reading,

  output logic       idle,
  output logic       issue_enable,
  output logic       flush,
  output logic       fetch_want,
  output logic       word_drop,
  output logic       error,
  output logic [4:0] status
);

  logic       ending;
  logic       r0_pending;
  logic       branch_pending;
  logic [1:0] live;
  logic [1:0] discard;

  logic       illegal_stop;
  logic       drained;
  logic       finish;
  logic [1:0] live_left;
  logic [1:0] discard_left;
  logic       word_kept;
  logic       word_discarded;

  // issue
  assign issue_enable = ~idle & ~ending & ~branch_pending & ~r0_pending & ~halt;
  assign illegal_stop = head_illegal & issue_enable;
  assign flush        = branch_done | eot_grant | illegal_stop;

  // A request raised before the thread began to end must still be taken and its word
  // returned before the slot goes idle, or the word would reach the next thread in the slot.
  assign drained = scoreboard_empty & (live == 2'd0) & (discard == 2'd0) & ~r0_pending;
  assign finish  = ending & drained & reads_done & ~request_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle           <= 1'b1;
      ending         <= 1'b0;
      r0_pending     <= 1'b0;
      branch_pending <= 1'b0;
    end else if (dispatch_take) begin
      idle           <= 1'b0;
      ending         <= 1'b0;
      r0_pending     <= 1'b1;
      branch_pending <= 1'b0;
    end else begin
      if (finish) begin
        idle   <= 1'b1;
        ending <= 1'b0;
      end else if (eot_grant || illegal_stop) begin
        ending <= 1'b1;
      end
      if (r0_done)
        r0_pending <= 1'b0;
      if (branch_grant)
        branch_pending <= 1'b1;
      else if (branch_done)
        branch_pending <= 1'b0;
    end
  end

  // A new error wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (rst)
      error <= 1'b0;
    else if (illegal_stop || dispatch_drop)
      error <= 1'b1;
    else if (error_clear)
      error <= 1'b0;
  end

  // fetch words owed
  assign word_drop      = idle | ending | (discard != 2'd0);
  assign word_discarded = word_return & (discard != 2'd0);
  assign word_kept      = word_return & (discard == 2'd0);
  assign live_left      = live - 2'(word_kept);
  assign discard_left   = discard - 2'(word_discarded);

  always_ff @(posedge clk) begin
    if (rst || dispatch_take) begin
      live    <= '0;
      discard <= '0;
    end else if (branch_done) begin
      live    <= '0;
      discard <= discard_left + live_left + 2'(request_taken);
    end else begin
      live    <= live_left + 2'(request_taken);
      discard <= discard_left;
    end
  end

  // The first request of the target is chosen in the transfer cycle, so it is taken in the
  // first cycle after the transfer.
  assign fetch_want = ~idle & ~ending & ~stop
                    & (branch_pending ? branch_done : ((3'(words) + 3'(live)) <= 3'd1));

  // idle, active, halted, drained, error
  assign status = {error, drained, halt & ~reading, ~idle, idle};

endmodule
