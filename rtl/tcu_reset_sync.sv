// Reset synchronizer of one clock domain. The logic reset is asserted and released on clock
// edges, because it reaches the D inputs of synchronously reset registers. The port enable falls
// as soon as the pin falls, so that no port takes a transfer before the logic reset arrives or
// while the clock is stopped, and it rises with the logic reset's release.
module tcu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic port_enable
);

  logic first_release;
  logic held;
  logic held_sampled_n;
  logic logic_reset;

  // The kit flops have only QN. The first stage is set in reset and loads a zero, so its QN
  // rises at the first edge after release. The second stage is cleared in reset, so its QN is
  // high from the pin falling to the second edge after release.
  DFFASRHQNx1_ASAP7_75t_L u_first_stage (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (first_release)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second_stage (
    .CLK    (clk),
    .D      (first_release),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (held)
  );

  // Assertion synchronizer. The third stage may go metastable when the pin falls near an edge,
  // and the fourth gives it a cycle to settle. Two inversions make the fourth stage's QN the
  // active-high logic reset, asserted at the second or third edge after the pin falls and
  // released at the fourth edge after it rises.
  DFFHQNx1_ASAP7_75t_L u_third_stage (
    .CLK (clk),
    .D   (held),
    .QN  (held_sampled_n)
  );

  DFFHQNx1_ASAP7_75t_L u_fourth_stage (
    .CLK (clk),
    .D   (held_sampled_n),
    .QN  (logic_reset)
  );

  // test mode holds both outputs inactive so that scan shift is never reset
  assign rst_n_out   = ~logic_reset | test_mode;
  assign port_enable = ~(held | logic_reset) | test_mode;

endmodule
