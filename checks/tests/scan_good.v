// Two scan chains
module scan_small (clk, rst_n, scan_en, test_mode, data_in, data_out, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input data_in;
  output data_out;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire q0;
  wire q1;
  wire q1_buffered;
  wire q2;
  wire q3;
  wire q3_inverted;
  wire q4;
  wire q5;

  SDFHx1_ASAP7_75t_R first (.CLK(clk), .QN(q0), .D(data_in), .SE(scan_en), .SI(scan_in[0]));
  SDFHx1_ASAP7_75t_R second (.CLK(clk), .QN(q1), .D(q0), .SE(scan_en), .SI(q0));
  BUFx2_ASAP7_75t_R buffer (.Y(q1_buffered), .A(q1));
  SDFHx1_ASAP7_75t_R third (.CLK(clk), .QN(q2), .D(q1), .SE(scan_en), .SI(q1_buffered));
  SDFLx1_ASAP7_75t_R falling (.CLK(clk), .QN(q3), .D(q2), .SE(scan_en), .SI(scan_in[1]));
  INVx1_ASAP7_75t_R inverter (.Y(q3_inverted), .A(q3));
  SDFHx1_ASAP7_75t_R fifth (.CLK(clk), .QN(q4), .D(q3), .SE(scan_en), .SI(q3_inverted));
  SDFHx1_ASAP7_75t_R sixth (.CLK(clk), .QN(q5), .D(q4), .SE(scan_en), .SI(q4));
  assign data_out = q5;
  assign scan_out[0] = q2;
  assign scan_out[1] = q5;
endmodule
