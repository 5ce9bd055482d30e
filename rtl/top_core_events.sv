// Core event counters
module top_core_events
  import tridacna_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              divider_rst_n,

  input  logic [SLICES-1:0] ecc_single,
  input  logic [SLICES-1:0] ecc_double,
  input  logic              ack_dropped,
  input  logic              inject_taken,

  output logic [31:0]       ecc_single_count,
  output logic [31:0]       ecc_double_count,
  output logic [31:0]       ack_dropped_count,
  output logic              inject_taken_toggle
);

  logic [SLICES-1:0] single_events;
  logic [SLICES-1:0] double_events;
  logic              dropped_event;
  logic [2:0]        single_sum;
  logic [2:0]        double_sum;

  // register the events from the partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      single_events <= '0;
      double_events <= '0;
      dropped_event <= 1'b0;
    end else begin
      single_events <= ecc_single;
      double_events <= ecc_double;
      dropped_event <= ack_dropped;
    end
  end

  // add the cells of one cycle
  always_comb begin
    single_sum = '0;
    double_sum = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      single_sum = single_sum + {2'b0, single_events[slice]};
      double_sum = double_sum + {2'b0, double_events[slice]};
    end
  end

  top_event_counter #(
    .INCREMENT_BITS (3)
  ) u_ecc_single (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (single_sum),
    .count     (ecc_single_count)
  );

  top_event_counter #(
    .INCREMENT_BITS (3)
  ) u_ecc_double (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (double_sum),
    .count     (ecc_double_count)
  );

  top_event_counter #(
    .INCREMENT_BITS (1)
  ) u_ack_dropped (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (dropped_event),
    .count     (ack_dropped_count)
  );

  // toggle on each injection that the controller takes
  // The pulse lasts one cycle of clk and may fall between edges of axi_clk, so the
  // register file compares this toggle with its own copy instead of sampling the pulse.
  // Only the reset of both domains clears it, because the register file keeps its copy
  // through a core reset.
  always_ff @(posedge clk) begin
    if (!divider_rst_n) begin
      inject_taken_toggle <= 1'b0;
    end else begin
      inject_taken_toggle <= inject_taken_toggle ^ inject_taken;
    end
  end

endmodule
