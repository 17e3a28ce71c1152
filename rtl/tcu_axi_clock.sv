// AXI4-Lite clock, gated from clk on the phase of the EU's 425 MHz clock
module tcu_axi_clock (
  input  logic clk,
  input  logic rst,
  input  logic axi_clk_en,
  input  logic scan_en,
  output logic axi_clk,
  output logic axi_phase
);

  logic enable_q;
  logic last_phase;

  // The pin is high in the cycle that starts at an EU edge. Its registered copy is high in
  // the next cycle, and the gate passes the edge that ends that cycle, which is the EU's
  // next edge, so axi_clk rises together with the EU clock.
  always_ff @(posedge clk) begin
    enable_q <= axi_clk_en;
  end

  // guard against two edges in a row
  assign axi_phase = enable_q & ~last_phase;

  // In reset the guard copies the registered pin. That still never passes two edges in a row,
  // keeps axi_clk running through a core reset for the AXI slave and its synchronizer, and
  // settles from any power-up state.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_phase <= enable_q;
    end else begin
      last_phase <= axi_phase;
    end
  end

  tcu_clock_gate u_gate (
    .clk         (clk),
    .enable      (axi_phase),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

endmodule
