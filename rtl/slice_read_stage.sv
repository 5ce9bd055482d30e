// Bank slice check, correct and merge stages
module slice_read_stage
  import tridacna_pkg::*;
  import slice_ecc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,

  input  logic                         read_request,
  input  logic [CELL_BITS-1:0]         load_data,
  input  logic [WORDS*CHECK_BITS-1:0]  load_check,

  input  logic                         rd_in_valid,
  input  logic [CELL_BITS-1:0]         rd_in_data,
  input  logic                         rd_in_error,
  output logic                         rd_out_valid,
  output logic [CELL_BITS-1:0]         rd_out_data,
  output logic                         rd_out_error,

  output logic                         ecc_single,
  output logic                         ecc_double
);

  logic                            load_valid;
  logic                            check_clk;
  logic                            check_valid;
  logic [CELL_BITS-1:0]            check_data;
  logic [WORDS*CHECK_BITS-1:0]     load_syndrome;
  logic [WORDS*CHECK_BITS-1:0]     check_syndrome;
  logic [CELL_BITS-1:0]            corrected_data;
  logic [WORDS-1:0]                word_corrected;
  logic [WORDS-1:0]                word_uncorrectable;
  logic                            merge_enable;
  logic                            merge_clk;

  // track the read through the SRAM and the check stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      load_valid <= read_request;
      check_valid <= load_valid;
    end
  end

  // compute the syndrome of each word
  for (genvar word = 0; word < WORDS; word++) begin : g_syndrome
    logic [CHECK_BITS-1:0] expected;

    slice_ecc_encode u_encode (
      .data  (load_data[WORD_BITS*word +: WORD_BITS]),
      .check (expected)
    );

    assign load_syndrome[CHECK_BITS*word +: CHECK_BITS] = expected ^ load_check[CHECK_BITS*word +: CHECK_BITS];
  end

  // register the raw cell with its syndromes
  clock_gate u_check_gate (
    .clk         (clk),
    .enable      (load_valid),
    .test_enable (test_enable),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_data <= load_data;
    check_syndrome <= load_syndrome;
  end

  // correct each word
  for (genvar word = 0; word < WORDS; word++) begin : g_correct
    slice_ecc_correct u_correct (
      .data           (check_data[WORD_BITS*word +: WORD_BITS]),
      .syndrome       (check_syndrome[CHECK_BITS*word +: CHECK_BITS]),
      .corrected_data (corrected_data[WORD_BITS*word +: WORD_BITS]),
      .corrected      (word_corrected[word]),
      .uncorrectable  (word_uncorrectable[word])
    );
  end

  // merge the corrected cell into the read stream
  assign merge_enable = check_valid | rd_in_valid;

  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_enable),
    .test_enable (test_enable),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    if (check_valid) begin
      rd_out_data <= corrected_data;
    end else begin
      rd_out_data <= rd_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_out_valid <= 1'b0;
      rd_out_error <= 1'b0;
      ecc_single <= 1'b0;
      ecc_double <= 1'b0;
    end else begin
      rd_out_valid <= merge_enable;
      rd_out_error <= check_valid ? (|word_uncorrectable) : rd_in_error;
      ecc_single <= check_valid & (|word_corrected);
      ecc_double <= check_valid & (|word_uncorrectable);
    end
  end

  // check that the stream slot is free for this slice's cell
  stream_slot_free : assert property (@(posedge clk) disable iff (!rst_n) !(check_valid && rd_in_valid));

endmodule
