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
  input  logic [2:0]                   inject_word,
  input  logic [6:0]                   inject_bit,
  output logic [CELL_BITS-1:0]         store_data,
  output logic [WORDS*CHECK_BITS-1:0]  store_check
);

  logic                        data_clk;
  logic [CELL_BITS-1:0]        write_data;
  logic                        write_valid;
  logic [WORDS*CHECK_BITS-1:0] encoded_check;
  logic [2:0]                  position_word;
  logic [6:0]                  position_bit;
  logic [CODE_BITS-1:0]        first_bit;
  logic [CODE_BITS-1:0]        second_bit;
  logic [CODE_BITS-1:0]        code_flip;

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
      .check (encoded_check[CHECK_BITS*word +: CHECK_BITS])
    );
  end

  // hold the injection position from the register file
  // The copy follows the register one cycle later, in time for the first cell that the
  // register write can mark, and needs no reset because no cell is marked before it is set.
  always_ff @(posedge clk) begin
    position_word <= inject_word;
    position_bit <= inject_bit;
  end

  // decode the code bits to invert
  // A double error inverts the selected bit and the next one up, from check bit 7 back to
  // data bit 0. Positions 72 to 127 select no bit.
  for (genvar code_bit = 0; code_bit < CODE_BITS; code_bit++) begin : g_position
    assign first_bit[code_bit] = (position_bit == 7'(code_bit));
  end

  assign second_bit = {first_bit[CODE_BITS-2:0], first_bit[CODE_BITS-1]};
  assign code_flip = (first_bit & {CODE_BITS{|inject}}) | (second_bit & {CODE_BITS{inject[1]}});

  // invert them in the stored copy of the selected word
  for (genvar word = 0; word < WORDS; word++) begin : g_store
    logic [CODE_BITS-1:0] word_flip;

    assign word_flip = (position_word == 3'(word)) ? code_flip : '0;
    assign store_data[WORD_BITS*word +: WORD_BITS] = write_data[WORD_BITS*word +: WORD_BITS] ^ word_flip[WORD_BITS-1:0];
    assign store_check[CHECK_BITS*word +: CHECK_BITS] = encoded_check[CHECK_BITS*word +: CHECK_BITS] ^ word_flip[CODE_BITS-1:WORD_BITS];
  end

endmodule
