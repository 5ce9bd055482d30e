// Behavioural model of the fakeram_256x128 SRAM
module fakeram_256x128 (
   output [127:0] rd_out,
   input  [7:0]   addr_in,
   input          we_in,
   input  [127:0] wd_in,
   input          clk,
   input          ce_in
);

   sram_array #(
      .WORDS        (256),
      .BITS         (128),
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
