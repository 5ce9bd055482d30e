// Control outputs with reset
module xprop_small (clk, rst_n, s_axi_aresetn, data_in, in_ready, out_valid, s_axi_rvalid, data_out);
  input clk;
  input rst_n;
  input s_axi_aresetn;
  input data_in;
  output in_ready;
  output out_valid;
  output s_axi_rvalid;
  output [1:0] data_out;
  wire valid_next;
  wire valid_n;
  wire ready_n;
  wire rvalid_next;
  wire rvalid_n;
  wire data_n;

  AND2x2_ASAP7_75t_R valid_gate (.Y(valid_next), .A(rst_n), .B(data_in));
  DFFHQNx1_ASAP7_75t_R valid_flop (.QN(valid_n), .D(valid_next), .CLK(clk));
  INVx1_ASAP7_75t_R valid_out (.Y(out_valid), .A(valid_n));
  DFFHQNx1_ASAP7_75t_R ready_flop (.QN(ready_n), .D(rst_n), .CLK(clk));
  INVx1_ASAP7_75t_R ready_out (.Y(in_ready), .A(ready_n));
  AND2x2_ASAP7_75t_R rvalid_gate (.Y(rvalid_next), .A(s_axi_aresetn), .B(data_in));
  DFFHQNx1_ASAP7_75t_R rvalid_flop (.QN(rvalid_n), .D(rvalid_next), .CLK(clk));
  INVx1_ASAP7_75t_R rvalid_out (.Y(s_axi_rvalid), .A(rvalid_n));
  DFFHQNx1_ASAP7_75t_R data_flop (.QN(data_n), .D(data_n), .CLK(clk));
  assign data_out[0] = data_n;
  assign data_out[1] = data_n;
endmodule
