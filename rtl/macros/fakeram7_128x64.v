// Behavioural model of the descriptor SRAM fakeram7_128x64
module fakeram7_128x64 (
   output [63:0]  rd_out,
   input  [6:0]   addr_in,
   input          we_in,
   input  [63:0]  wd_in,
   input          clk,
   input          ce_in
);

   sram_array #(
      .WORDS        (128),
      .BITS         (64),
      .ADDRESS_BITS (7)
   ) u_array (
      .rd_out  (rd_out),
      .addr_in (addr_in),
      .we_in   (we_in),
      .wd_in   (wd_in),
      .clk     (clk),
      .ce_in   (ce_in)
   );

endmodule
