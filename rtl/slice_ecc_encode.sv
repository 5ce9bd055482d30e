// SEC-DED encoder of one word
module slice_ecc_encode
  import slice_ecc_pkg::*;
(
  input  logic [WORD_BITS-1:0]  data,
  output logic [CHECK_BITS-1:0] check
);

  // compute each check bit over its row
  for (genvar check_bit = 0; check_bit < CHECK_BITS; check_bit++) begin : g_check
    assign check[check_bit] = ^(data & ROWS[WORD_BITS*check_bit +: WORD_BITS]);
  end

endmodule
