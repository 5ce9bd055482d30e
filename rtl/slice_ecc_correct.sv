// SEC-DED corrector of one word
module slice_ecc_correct
  import slice_ecc_pkg::*;
(
  input  logic [WORD_BITS-1:0]  data,
  input  logic [CHECK_BITS-1:0] syndrome,
  output logic [WORD_BITS-1:0]  corrected_data,
  output logic                  corrected,
  output logic                  uncorrectable
);

  logic [WORD_BITS-1:0] flip;
  logic                 check_bit_error;

  // locate a data bit in error
  for (genvar data_bit = 0; data_bit < WORD_BITS; data_bit++) begin : g_flip
    assign flip[data_bit] = (syndrome == COLUMNS[CHECK_BITS*data_bit +: CHECK_BITS]);
  end

  assign corrected_data = data ^ flip;

  // classify the syndrome
  // A syndrome that matches no column (three or more bits in error) counts as uncorrectable.
  assign check_bit_error = (syndrome != '0) & ((syndrome & (syndrome - 1'b1)) == '0);
  assign corrected = (|flip) | check_bit_error;
  assign uncorrectable = (syndrome != '0) & ~corrected;

endmodule
