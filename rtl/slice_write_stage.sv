// Bank slice write stage
module slice_write_stage
  import tridacna_pkg::*;
  import slice_ecc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,

  input  logic                         wr_in_valid,
  input  logic [CELL_BITS-1:0]         wr_in_data,
  output logic                         wr_out_valid,
  output logic [CELL_BITS-1:0]         wr_out_data,

  input  logic [1:0]                   inject,
  output logic [CELL_BITS-1:0]         store_data,
  output logic [WORDS*CHECK_BITS-1:0]  store_check
);

  logic                 data_clk;
  logic [CELL_BITS-1:0] write_data;
  logic                 write_valid;

  // register the write bus at the west edge
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (wr_in_valid),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= wr_in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= wr_in_valid;
    end
  end

  assign wr_out_valid = write_valid;
  assign wr_out_data = write_data;

  // encode the check byte of each word
  for (genvar word = 0; word < WORDS; word++) begin : g_word
    slice_ecc_encode u_encode (
      .data  (write_data[WORD_BITS*word +: WORD_BITS]),
      .check (store_check[CHECK_BITS*word +: CHECK_BITS])
    );
  end

  // invert data bit 0, and bit 1 for a double error, in the stored copy
  assign store_data[CELL_BITS-1:2] = write_data[CELL_BITS-1:2];
  assign store_data[1] = write_data[1] ^ inject[1];
  assign store_data[0] = write_data[0] ^ (|inject);

endmodule
