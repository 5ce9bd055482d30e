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
  input  logic [SLICES-1:0] link_parity_error,
  input  logic              link_parity_clear,
  input  logic              parity_inject_taken,

  output logic [31:0]       ecc_single_count,
  output logic [31:0]       ecc_double_count,
  output logic [31:0]       ack_dropped_count,
  output logic              inject_taken_toggle,
  output logic [15:0]       link_parity_count,
  output logic              link_parity_sticky,
  output logic              parity_inject_taken_toggle
);

  logic [SLICES-1:0] single_events;
  logic [SLICES-1:0] double_events;
  logic              dropped_event;
  logic [2:0]        single_sum;
  logic [2:0]        double_sum;
  logic [SLICES-1:0] parity_events;
  logic [2:0]        parity_sum;
  logic [16:0]       parity_total;
  logic              parity_clear_seen;
  logic              parity_clear_pulse;

  // register the events from the partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      single_events <= '0;
      double_events <= '0;
      dropped_event <= 1'b0;
      parity_events <= '0;
    end else begin
      single_events <= ecc_single;
      double_events <= ecc_double;
      dropped_event <= ack_dropped;
      parity_events <= link_parity_error;
    end
  end

  // add the cells of one cycle
  always_comb begin
    single_sum = '0;
    double_sum = '0;
    parity_sum = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      single_sum = single_sum + {2'b0, single_events[slice]};
      double_sum = double_sum + {2'b0, double_events[slice]};
      parity_sum = parity_sum + {2'b0, parity_events[slice]};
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

  // count link parity errors, holding at the largest count
  assign parity_total = {1'b0, link_parity_count} + 17'(parity_sum);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_parity_count <= '0;
    end else if (parity_total[16]) begin
      link_parity_count <= '1;
    end else begin
      link_parity_count <= parity_total[15:0];
    end
  end

  // keep the error flag until a write clears it
  // The register file's clear lasts one cycle of axi_clk, two of clk, so only its first
  // cycle clears the flag, and an error in the second cycle is kept. An error in the
  // cycle of the clear wins.
  assign parity_clear_pulse = link_parity_clear & ~parity_clear_seen;

  always_ff @(posedge clk) begin
    parity_clear_seen <= link_parity_clear;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_parity_sticky <= 1'b0;
    end else if (parity_sum != '0) begin
      link_parity_sticky <= 1'b1;
    end else if (parity_clear_pulse) begin
      link_parity_sticky <= 1'b0;
    end
  end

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

  always_ff @(posedge clk) begin
    if (!divider_rst_n) begin
      parity_inject_taken_toggle <= 1'b0;
    end else begin
      parity_inject_taken_toggle <= parity_inject_taken_toggle ^ parity_inject_taken;
    end
  end

endmodule
