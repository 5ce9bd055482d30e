// Event counter
module top_event_counter #(
  parameter int INCREMENT_BITS = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [INCREMENT_BITS-1:0] increment,
  output logic [31:0]               count
);

  localparam int SEGMENTS = 4;
  localparam int SEGMENT_BITS = 8;

  logic [SEGMENTS-1:0][SEGMENT_BITS-1:0] segment;
  logic [SEGMENTS-1:0][SEGMENT_BITS:0]   segment_sum;
  logic [SEGMENTS-2:0]                   carry;
  logic [SEGMENTS-2:0]                   carry_next;

  // add to the low byte and ripple each carry one byte a cycle
  // A 32-bit adder does not fit in one cycle of clk at the slow corner, so each
  // byte takes its carry from a register. While a carry is pending the bytes
  // disagree and count keeps its last value, so a read never sees a value that
  // the counter did not pass through.
  assign segment_sum[0] = {1'b0, segment[0]} + (SEGMENT_BITS+1)'(increment);

  for (genvar index = 1; index < SEGMENTS; index++) begin : g_segment
    assign segment_sum[index] = {1'b0, segment[index]} + (SEGMENT_BITS+1)'(carry[index-1]);
  end

  always_comb begin
    for (int index = 0; index < SEGMENTS - 1; index++) begin
      carry_next[index] = segment_sum[index][SEGMENT_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment <= '0;
      carry <= '0;
      count <= '0;
    end else begin
      for (int index = 0; index < SEGMENTS; index++) begin
        segment[index] <= segment_sum[index][SEGMENT_BITS-1:0];
      end
      carry <= carry_next;
      if (carry == '0) begin
        count <= segment;
      end
    end
  end

endmodule
