// East egress unit
module top_egress
  import tridacna_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 chains_ready,

  // streams from the east slice
  input  logic                 bypass_valid,
  input  logic [CELL_BITS-1:0] bypass_data,
  input  logic                 read_valid,
  input  logic [CELL_BITS-1:0] read_data,
  input  logic                 read_error,

  // egress command
  input  logic                 eg_valid,
  input  logic                 eg_from_buffer,
  input  logic                 eg_sop,
  input  logic                 eg_eop,
  input  logic [5:0]           eg_bytes,
  input  logic [2:0]           eg_class,
  input  logic [SEQ_BITS-1:0]  eg_seq,
  input  logic                 eg_replay,
  input  logic                 eg_preempt,
  input  logic                 eg_frag_start,
  input  logic                 eg_frag_end,
  input  logic [1:0]           eg_frag_count,
  input  logic                 eg_line,
  input  logic [2:0]           eg_lag,

  output logic                 out_valid,
  output logic [CELL_BITS-1:0] out_data,
  output logic                 out_sop,
  output logic                 out_eop,
  output logic [5:0]           out_bytes,
  output logic [2:0]           out_class,
  output logic [SEQ_BITS-1:0]  out_seq,
  output logic                 out_replay,
  output logic                 out_preempt,
  output logic                 out_frag_start,
  output logic                 out_frag_end,
  output logic [1:0]           out_frag_count,
  output logic                 out_error,
  output logic                 out_reset,

  output logic                 suspended
);

  localparam int DEPTH = 4;
  localparam int LINE = 4;

  logic [CELL_BITS-1:0] entry_data [DEPTH];
  logic [DEPTH-1:0]     entry_error;
  logic [DEPTH-1:0]     entry_clk;
  logic [1:0]           head;
  logic [1:0]           tail;
  logic [2:0]           count;
  logic                 empty;
  logic                 take;
  logic                 direct;
  logic                 push;
  logic                 pop;
  logic [CELL_BITS-1:0] buffer_data;
  logic                 buffer_error;
  logic [CELL_BITS-1:0] chosen_data;
  logic                 chosen_error;
  logic                 out_clk;
  logic                 line_clk;
  logic [CELL_BITS-1:0] line_data [LINE];
  logic [CELL_BITS-1:0] lagged_data;
  logic                 sending;

  // decide where the read cell goes
  // A buffer command without eg_valid drops the head: the controller discards read-ahead
  // cells when a bypassed frame stalls on credits ahead of them.
  assign empty = (count == '0);
  assign take = eg_from_buffer;
  assign direct = take & empty;
  assign push = read_valid & ~direct;
  assign pop = take & ~empty;

  // store read cells ahead of their slots
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (tail == index)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[index])
    );

    logic [CELL_BITS-1:0] data;
    logic                 error;

    always_ff @(posedge entry_clk[index]) begin
      data <= read_data;
      error <= read_error;
    end

    assign entry_data[index] = data;
    assign entry_error[index] = error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head + {1'b0, pop};
      tail <= tail + {1'b0, push};
      count <= count + {2'b0, push} - {2'b0, pop};
    end
  end

  // hold the bypass cells that wait in the line
  // A command with eg_line shifts its slot's bypass cell into the line, and a bypass command
  // with a lag of k above 0 sends the line's k-th newest cell instead of the slot's cell.
  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (eg_line & bypass_valid),
    .test_enable (test_enable),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_data[0] <= bypass_data;
    for (int index = 1; index < LINE; index++) begin
      line_data[index] <= line_data[index - 1];
    end
  end

  always_comb begin
    lagged_data = bypass_data;
    for (int index = 0; index < LINE; index++) begin
      if (eg_lag == 3'(index + 1)) begin
        lagged_data = line_data[index];
      end
    end
  end

  // choose the bypass cell, the buffer's head or the arriving read cell
  assign buffer_data = empty ? read_data : entry_data[head];
  assign buffer_error = empty ? read_error : entry_error[head];
  assign chosen_data = eg_from_buffer ? buffer_data : lagged_data;
  assign chosen_error = eg_from_buffer & buffer_error;

  // register the cell at the east edge
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (eg_valid),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= chosen_data;
    out_error <= chosen_error;
    out_sop <= eg_sop;
    out_eop <= eg_eop;
    out_bytes <= eg_bytes;
    out_class <= eg_class;
    out_seq <= eg_seq;
    out_replay <= eg_replay;
    out_preempt <= eg_preempt;
    out_frag_start <= eg_frag_start;
    out_frag_end <= eg_frag_end;
    out_frag_count <= eg_frag_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      out_reset <= 1'b1;
      suspended <= 1'b0;
    end else begin
      sending <= eg_valid;
      out_reset <= ~chains_ready;
      if (eg_valid & eg_frag_end) begin
        suspended <= 1'b1;
      end else if (eg_valid & eg_frag_start) begin
        suspended <= 1'b0;
      end
    end
  end

  // check the read-ahead buffer's bounds
  buffer_not_overrun : assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && (count == 3'(DEPTH))));
  buffer_not_underrun : assert property (@(posedge clk) disable iff (!rst_n) !(direct && !read_valid));

  // check the lag against the line
  lag_in_line : assert property (@(posedge clk) disable iff (!rst_n) !(eg_valid && !eg_from_buffer && (eg_lag > 3'(LINE))));
  line_present : assert property (@(posedge clk) disable iff (!rst_n) !(eg_line && !bypass_valid));

  // check that a bypass decision finds the ingress cell
  bypass_present : assert property (@(posedge clk) disable iff (!rst_n) !(eg_valid && !eg_from_buffer && (eg_lag == 3'd0) && !bypass_valid));

  // drop the cell from the reset's assertion, which the synchronizer passes on at once
  assign out_valid = sending & rst_n;

endmodule
