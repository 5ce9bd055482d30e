// Register clock divider
module clock_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic axi_clk,
  output logic axi_phase
);

  logic toggle;
  logic phase_copy;

  // toggle every cycle of clk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= ~toggle;
    end
  end

  // keep a copy of the toggle for the north output
  // The copy is loaded like the toggle and must stay a register of its own, so the
  // gate's enable and the output pin are never one net.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_copy <= 1'b0;
    end else begin
      phase_copy <= ~toggle;
    end
  end

  assign axi_phase = phase_copy;

  // pass every other high phase of clk
  clock_gate u_gate (
    .clk         (clk),
    .enable      (toggle),
    .test_enable (test_mode),
    .gated_clk   (axi_clk)
  );

endmodule
