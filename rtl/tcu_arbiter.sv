// Thread arbiter: an oldest-first selection for each of the four pipes over one of two age
// matrices. The dispatch order (policy 0) moves a thread behind the others at its dispatch, and the
// issue order (policy 1, round robin) also at each of its grants. Both are updated in every cycle
// whatever the policy, so a POLICY write only switches the matrix that the selections read. A
// thread requests one pipe at most, so it never gets two grants in a cycle.
module tcu_arbiter
  import tcu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        policy,
  input  logic [3:0][NUM_THREADS-1:0] request,
  input  logic                        dispatch,
  input  logic [THREAD_BITS-1:0]      dispatch_thread,
  output logic [3:0][NUM_THREADS-1:0] grant
);

  localparam int PAIRS = NUM_THREADS * (NUM_THREADS - 1) / 2;

  logic [PAIRS-1:0]                        dispatch_order;
  logic [PAIRS-1:0]                        dispatch_order_next;
  logic [PAIRS-1:0]                        issue_order;
  logic [PAIRS-1:0]                        issue_order_next;
  logic [PAIRS-1:0]                        order;
  logic [NUM_THREADS-1:0][NUM_THREADS-1:0] older_than;
  logic [NUM_THREADS-1:0]                  granted;
  logic [NUM_THREADS-1:0]                  dispatched;

  // one order bit per pair i < j, set while thread i is older than thread j
  for (genvar i = 0; i < NUM_THREADS; i++) begin : g_row
    for (genvar j = 0; j < NUM_THREADS; j++) begin : g_column
      if (i < j) begin : g_upper
        localparam int PAIR = i * NUM_THREADS - i * (i + 1) / 2 + (j - i - 1);

        assign older_than[j][i] = order[PAIR];
        assign older_than[i][j] = ~order[PAIR];

        // A dispatched thread goes last of all in both orders.
        assign dispatch_order_next[PAIR] = dispatched[j] ? 1'b1
                                         : dispatched[i] ? 1'b0
                                         :                 dispatch_order[PAIR];

        // Granted threads go behind the rest and keep their order among themselves.
        assign issue_order_next[PAIR] = dispatched[j]               ? 1'b1
                                      : dispatched[i]               ? 1'b0
                                      : (granted[j] && !granted[i]) ? 1'b1
                                      : (granted[i] && !granted[j]) ? 1'b0
                                      :                               issue_order[PAIR];
      end else if (i == j) begin : g_diagonal
        assign older_than[i][j] = 1'b0;
      end
    end
  end

  // Both inputs of this mux are flops, so it settles long before the requests and adds nothing
  // to the grant loop.
  assign order = policy ? issue_order : dispatch_order;

  // oldest requester of each pipe
  for (genvar p = 0; p < 4; p++) begin : g_pipe
    for (genvar t = 0; t < NUM_THREADS; t++) begin : g_thread
      assign grant[p][t] = request[p][t] & ~|(request[p] & older_than[t]);
    end
  end

  for (genvar t = 0; t < NUM_THREADS; t++) begin : g_thread
    assign granted[t]    = grant[0][t] | grant[1][t] | grant[2][t] | grant[3][t];
    assign dispatched[t] = dispatch && (dispatch_thread == THREAD_BITS'(t));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dispatch_order <= '1;
      issue_order    <= '1;
    end else begin
      dispatch_order <= dispatch_order_next;
      issue_order    <= issue_order_next;
    end
  end

endmodule
