// Bank slice SEC-DED code
package slice_ecc_pkg;

  localparam int WORD_BITS  = 64;
  localparam int CHECK_BITS = 8;
  localparam int CODE_BITS  = WORD_BITS + CHECK_BITS;
  localparam int WORDS      = 8;

  // build the Hsiao columns of the data bits
  // Bits 0 to 55 take the 56 columns of weight 3 in ascending order, and bits 56 to 63
  // take the rotations of 8'h1F, so every check bit covers 26 data bits.
  function automatic logic [WORD_BITS*CHECK_BITS-1:0] column_table();
    logic [CHECK_BITS-1:0] value;
    int data_bit;
    data_bit = 0;
    column_table = '0;
    for (int high = 2; high < CHECK_BITS; high++) begin
      for (int middle = 1; middle < high; middle++) begin
        for (int low = 0; low < middle; low++) begin
          value = '0;
          value[high] = 1'b1;
          value[middle] = 1'b1;
          value[low] = 1'b1;
          column_table[CHECK_BITS*data_bit +: CHECK_BITS] = value;
          data_bit++;
        end
      end
    end
    value = 8'h1F;
    for (int rotation = 0; rotation < CHECK_BITS; rotation++) begin
      column_table[CHECK_BITS*data_bit +: CHECK_BITS] = value;
      value = {value[CHECK_BITS-2:0], value[CHECK_BITS-1]};
      data_bit++;
    end
  endfunction

  localparam logic [WORD_BITS*CHECK_BITS-1:0] COLUMNS = column_table();

  // gather the data bits that each check bit covers
  function automatic logic [CHECK_BITS*WORD_BITS-1:0] row_table();
    row_table = '0;
    for (int check_bit = 0; check_bit < CHECK_BITS; check_bit++) begin
      for (int data_bit = 0; data_bit < WORD_BITS; data_bit++) begin
        row_table[WORD_BITS*check_bit + data_bit] = COLUMNS[CHECK_BITS*data_bit + check_bit];
      end
    end
  endfunction

  localparam logic [CHECK_BITS*WORD_BITS-1:0] ROWS = row_table();

endpackage
