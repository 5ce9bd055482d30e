// Class chain and newest frames of one class
module ctrl_class
  import tridacna_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     check_rst_n,

  // ingress cell of this class and the class's state after it
  input  logic                     cell_valid,
  input  logic                     cell_sop,
  input  logic [PTR_BITS-1:0]      cell_ptr,
  input  logic                     cell_completes,
  input  logic [1:0]               cell_young_valid,
  input  logic [1:0]               cell_young_ended,
  input  logic [1:0]               cell_young_after,
  input  logic [1:0][13:0]         cell_young_length,
  input  logic [1:0][PTR_BITS-1:0] cell_young_last0,
  input  logic [1:0][PTR_BITS-1:0] cell_young_last1,
  input  logic [1:0][PTR_BITS-1:0] cell_young_next0,
  input  logic [1:0][9:0]          cell_young_run_end,
  input  logic [1:0]               cell_oldest_valid,
  input  logic [1:0][PTR_BITS-1:0] cell_oldest_cell,
  input  logic [9:0]               cell_oldest_run,

  // chain and sequence state
  output logic [SEQ_BITS-1:0]      next_seq,
  output logic [7:0]               frame_seq,
  output logic [SEQ_BITS-1:0]      ack_seq,
  output logic [7:0]               desc_limit,
  output logic [9:0]               run_count,
  output logic [9:0]               run_after,
  output logic [1:0]               tail_valid,
  output logic [1:0][PTR_BITS-1:0] tail_cell,

  // frames without a descriptor, oldest first
  output logic [1:0]               young_valid,
  output logic [1:0]               young_ended,
  output logic [1:0]               young_after,
  output logic [1:0][13:0]         young_length,
  output logic [1:0][PTR_BITS-1:0] young_last0,
  output logic [1:0][PTR_BITS-1:0] young_last1,
  output logic [1:0][PTR_BITS-1:0] young_next0,
  output logic [1:0][9:0]          young_run_end,

  // oldest unacknowledged frame's first cells
  output logic [1:0]               oldest_valid,
  output logic [1:0][PTR_BITS-1:0] oldest_cell,
  output logic [9:0]               oldest_run,

  // splice of an acknowledged range from the acknowledge loop
  input  logic                     splice,
  input  logic                     splice_young,
  input  logic                     splice_wait,
  input  logic                     splice_release,
  input  logic                     splice_end_slot,
  input  logic [SEQ_BITS-1:0]      splice_seq,
  input  logic [1:0]               splice_next_valid,
  input  logic [1:0][PTR_BITS-1:0] splice_next,
  input  logic [9:0]               splice_run_end
);

  logic [1:0]               young_valid_q;
  logic [1:0]               young_ended_q;
  logic [1:0]               young_after_q;
  logic [1:0][13:0]         young_length_q;
  logic [1:0][PTR_BITS-1:0] young_last0_q;
  logic [1:0][PTR_BITS-1:0] young_last1_q;
  logic [1:0][PTR_BITS-1:0] young_next0_q;
  logic [1:0][9:0]          young_run_end_q;
  logic [SEQ_BITS-1:0]      next_seq_q;
  logic [7:0]               frame_seq_q;
  logic [SEQ_BITS-1:0]      ack_seq_q;
  logic [7:0]               desc_limit_q;
  logic [9:0]               run_q;
  logic [1:0]               tail_valid_q;
  logic [1:0]               tail_seen_q;
  logic                     tail_keep;
  logic [1:0][PTR_BITS-1:0] tail_q;
  logic [1:0]               oldest_valid_q;
  logic [1:0][PTR_BITS-1:0] oldest_q;
  logic [9:0]               oldest_run_q;
  logic                     drop_young;

  assign next_seq = next_seq_q;
  assign frame_seq = frame_seq_q;
  assign ack_seq = ack_seq_q;
  assign desc_limit = desc_limit_q;
  assign run_count = run_q;
  assign run_after = run_q + 10'd1;
  assign tail_valid = tail_seen_q;
  assign tail_cell = tail_q;
  assign young_valid = young_valid_q;
  assign young_ended = young_ended_q;
  assign young_after = young_after_q;
  assign young_length = young_length_q;
  assign young_last0 = young_last0_q;
  assign young_last1 = young_last1_q;
  assign young_next0 = young_next0_q;
  assign young_run_end = young_run_end_q;
  assign oldest_valid = oldest_valid_q;
  assign oldest_cell = oldest_q;
  assign oldest_run = oldest_run_q;

  // an acknowledge splice that ends in the newest frames drops them; no cell arrives then
  assign drop_young = splice && splice_young;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      young_valid_q <= '0;
      young_ended_q <= '0;
      young_after_q <= '0;
    end else if (drop_young) begin
      young_valid_q <= {1'b0, !splice_end_slot && young_valid_q[1]};
      young_ended_q <= {1'b0, young_ended_q[1]};
      young_after_q <= {1'b0, young_after_q[1]};
    end else if (cell_valid) begin
      young_valid_q <= cell_young_valid;
      young_ended_q <= cell_young_ended;
      young_after_q <= cell_young_after;
    end
  end

  always_ff @(posedge clk) begin
    if (drop_young) begin
      young_length_q[0] <= young_length_q[1];
      young_last0_q[0] <= young_last0_q[1];
      young_last1_q[0] <= young_last1_q[1];
      young_next0_q[0] <= young_next0_q[1];
      young_run_end_q[0] <= young_run_end_q[1];
    end else if (cell_valid) begin
      young_length_q <= cell_young_length;
      young_last0_q <= cell_young_last0;
      young_last1_q <= cell_young_last1;
      young_next0_q <= cell_young_next0;
      young_run_end_q <= cell_young_run_end;
    end
  end

  // number frames and count cells
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_seq_q <= '0;
      frame_seq_q <= '0;
      run_q <= '0;
      desc_limit_q <= '0;
    end else begin
      if (cell_valid && cell_sop) begin
        next_seq_q <= next_seq_q + 16'd1;
        frame_seq_q <= next_seq_q[7:0];
      end
      if (cell_valid) begin
        run_q <= run_after;
      end
      if (drop_young) begin
        desc_limit_q <= splice_seq[7:0];
      end else if (cell_valid && cell_completes) begin
        desc_limit_q <= desc_limit_q + 8'd1;
      end
    end
  end

  // move the tail pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid_q <= '0;
    end else if (cell_valid) begin
      tail_valid_q <= {1'b1, tail_valid_q[1]};
    end else if (drop_young) begin
      tail_valid_q <= {splice_next_valid[0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (cell_valid) begin
      tail_q <= {cell_ptr, tail_q[1]};
    end
  end

  // keep a dropped tail pair for the read and the next append while its splice waits
  // A frame on the egress reads its last cell from the tail, and when the next cell arrives its
  // append writes the second-to-last cell's word, which that read may follow. The waiting splice
  // ends the hold on its release, before the free chain can write these words.
  assign tail_keep = splice_wait && !splice_next_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_seen_q <= '0;
    end else if (cell_valid) begin
      tail_seen_q <= {1'b1, tail_valid_q[1]};
    end else if (drop_young) begin
      tail_seen_q <= {splice_next_valid[0] || (tail_keep && tail_valid_q[1]), tail_keep && tail_valid_q[0]};
    end else if (splice_release) begin
      tail_seen_q <= tail_valid_q;
    end
  end

  // keep the oldest frame's first cells, loaded at appends and splices
  always_ff @(posedge clk) begin
    if (splice) begin
      oldest_q <= splice_next;
      oldest_run_q <= splice_run_end;
    end else if (cell_valid) begin
      oldest_q <= cell_oldest_cell;
      oldest_run_q <= cell_oldest_run;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_valid_q <= '0;
      ack_seq_q <= '0;
    end else if (splice) begin
      oldest_valid_q <= splice_next_valid;
      ack_seq_q <= splice_seq;
    end else if (cell_valid) begin
      oldest_valid_q <= cell_oldest_valid;
    end
  end

  // check the chain bookkeeping
  oldest_behind_run : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !(!oldest_valid_q[0] && (run_q != 10'd0)) || (oldest_run_q == run_q));
  splice_has_cells : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !splice || oldest_valid_q[0]);
  tail_seen_kept : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) (tail_valid_q == '0) || (tail_seen_q == tail_valid_q));
  splice_apart_from_cells : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !drop_young || !cell_valid);
  ack_within_descriptors : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) 8'(desc_limit_q - ack_seq_q[7:0]) <= 8'(WINDOW));
  young_room : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !(cell_valid && cell_sop) || !(young_valid_q[0] && young_valid_q[1] && !(young_after_q[0] && young_ended_q[0])));

endmodule
