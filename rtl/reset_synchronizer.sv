// Reset synchronizer
module reset_synchronizer (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic first_qn;

  // clear the first stage while the reset is asserted
  // The kit's flop has QN only. The first stage is therefore cleared and the second
  // set, so that sync_rst_n is low during the reset and the stages join without an inverter.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (async_rst_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  // set the second stage while the reset is asserted
  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (async_rst_n),
    .QN     (sync_rst_n)
  );

endmodule
