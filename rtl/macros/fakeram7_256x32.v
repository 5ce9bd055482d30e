// Behavioural model of the fakeram7_256x32 SRAM
module fakeram7_256x32 (
   output [31:0]  rd_out,
   input  [7:0]   addr_in,
   input          we_in,
   input  [31:0]  wd_in,
   input          clk,
   input          ce_in
);

   sram_array #(
      .WORDS        (256),
      .BITS         (32),
      .ADDRESS_BITS (8)
   ) u_array (
      .rd_out  (rd_out),
      .addr_in (addr_in),
      .we_in   (we_in),
      .wd_in   (wd_in),
      .clk     (clk),
      .ce_in   (ce_in)
   );

endmodule
