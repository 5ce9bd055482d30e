// Behavioural array of the SRAM models
module sram_array #(
   parameter WORDS = 256,
   parameter BITS = 128,
   parameter ADDRESS_BITS = 8
) (
   output reg [BITS-1:0]       rd_out,
   input  [ADDRESS_BITS-1:0]   addr_in,
   input                       we_in,
   input  [BITS-1:0]           wd_in,
   input                       clk,
   input                       ce_in
);

   reg [BITS-1:0] mem [0:WORDS-1];

   // write or read one word a cycle
   // A write leaves rd_out as it was, and so does a cycle with ce_in low.
   always @(posedge clk) begin
      if (ce_in) begin
         if (we_in) begin
            mem[addr_in] <= wd_in;
         end else begin
            rd_out <= mem[addr_in];
         end
      end
   end

endmodule
