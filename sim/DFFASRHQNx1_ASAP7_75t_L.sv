// Simulation model of the kit's flip-flop with asynchronous set and reset, inverted output
module DFFASRHQNx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);

  // A two-state simulator sees no falling edge on a pin that is low from time zero, so the
  // value forced by set or reset is kept by a latch, and the flop's own value takes over
  // only at the first clock edge with both pins high.
  logic clocked;
  logic forced;
  logic from_clock;

  always_ff @(posedge CLK) begin
    if (SETN && RESETN) begin
      clocked <= ~D;
    end
  end

  // set wins when both are low, as in the kit's Liberty
  always_latch begin
    if (!SETN) begin
      forced = 1'b0;
    end else if (!RESETN) begin
      forced = 1'b1;
    end
  end

  always_ff @(posedge CLK or negedge SETN or negedge RESETN) begin
    if (!SETN || !RESETN) begin
      from_clock <= 1'b0;
    end else begin
      from_clock <= 1'b1;
    end
  end

  assign QN = !SETN ? 1'b0 : !RESETN ? 1'b1 : from_clock ? clocked : forced;

endmodule
