// Dispatch payload waiting for its write to r0 of the new thread. Its registers
// take the port's data, so they run on the ungated clock. While the buffer is
// empty they follow the port every cycle, and they hold while it is full: the
// data is read only while full, and a take comes only while empty, so the
// cycle of the take loads the taken payload. The load enable is thus the
// buffer's own full flag, not the take, which came from dispatch_valid through
// the thread match and fanned out to every bit after the port's budget
// (design review DR-24: the worst setup endpoints after the tree in runs r14
// and r18).

module tcu_r0_buffer
  import tcu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                   take,
  input  logic [THREAD_BITS-1:0] take_thread,
  input  logic [GRF_WIDTH-1:0]   take_data,

  output logic                   full,
  output logic [THREAD_BITS-1:0] thread,
  output logic [GRF_WIDTH-1:0]   data,
  input  logic                   pop
);

  always_ff @(posedge clk) begin
    if (rst)
      full <= 1'b0;
    else if (take)
      full <= 1'b1;
    else if (pop)
      full <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!full) begin
      thread <= take_thread;
      data   <= take_data;
    end
  end

endmodule
