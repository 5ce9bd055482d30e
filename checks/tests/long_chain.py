#!/usr/bin/env python3
# One scan chain of a given length

import sys

length = int(sys.argv[1])
print("// One scan chain")
print("module scan_long (clk, scan_en, test_mode, scan_in, scan_out);")
print("  input clk;\n  input scan_en;\n  input test_mode;\n  input [0:0] scan_in;\n  output [0:0] scan_out;")
for index in range(length):
    print(f"  wire q{index};")
for index in range(length):
    previous = "scan_in[0]" if index == 0 else f"q{index - 1}"
    print(f"  SDFHx1_ASAP7_75t_R flop{index} (.CLK(clk), .QN(q{index}), .D(1'b0), .SE(scan_en), .SI({previous}));")
print(f"  assign scan_out[0] = q{length - 1};")
print("endmodule")
