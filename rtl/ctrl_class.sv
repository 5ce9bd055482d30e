// Class chain, newest frames and acknowledge loop of one class
module ctrl_class
  import tridacna_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  // ingress cell of this class
  input  logic                     cell_valid,
  input  logic                     cell_sop,
  input  logic                     cell_eop,
  input  logic [5:0]               cell_bytes,
  input  logic [PTR_BITS-1:0]      cell_ptr,

  // link word written by the append
  output logic                     append_valid,
  output logic [PTR_BITS-1:0]      append_ptr,
  output logic [19:0]              append_word,

  // chain and sequence state
  output logic [SEQ_BITS-1:0]      next_seq,
  output logic [SEQ_BITS-1:0]      frame_seq,
  output logic [SEQ_BITS-1:0]      ack_seq,
  output logic [SEQ_BITS-1:0]      desc_limit,
  output logic [9:0]               run_count,
  output logic                     tail_valid,
  output logic [PTR_BITS-1:0]      tail_ptr,

  // frames without a descriptor, oldest first
  output logic [1:0]               young_valid,
  output logic [1:0]               young_ended,
  output logic [1:0][7:0]          young_cells,
  output logic [1:0][13:0]         young_length,

  // descriptor write
  output logic                     desc_write,
  output logic [SEQ_BITS-1:0]      desc_seq,
  output logic [63:0]              desc_data,

  // acknowledge loop
  input  logic                     loop_valid,
  input  logic                     loop_nack,
  input  logic [SEQ_BITS-1:0]      loop_seq,
  input  logic                     loop_desc_valid,
  input  logic [63:0]              loop_desc,
  input  logic                     loop_length_valid,
  input  logic [13:0]              loop_length,
  input  logic [SEQ_BITS-1:0]      sent_limit,
  input  logic                     busy,
  input  logic [SEQ_BITS-1:0]      busy_seq,
  input  logic                     splice_room,
  output logic                     loop_apply,
  output logic                     loop_drop,

  // splice onto a free chain
  output logic                     splice_go,
  output logic                     splice_first_two,
  output logic [PTR_BITS-1:0]      splice_first0,
  output logic [PTR_BITS-1:0]      splice_first1,
  output logic [PTR_BITS-1:0]      splice_last0,
  output logic [PTR_BITS-1:0]      splice_last1,
  output logic [9:0]               splice_cells,

  // send position after the loop
  output logic [SEQ_BITS-1:0]      cmd_bound,
  output logic [SEQ_BITS-1:0]      cmd_seq,
  output logic [1:0]               cmd_known,
  output logic [PTR_BITS-1:0]      cmd_first0,
  output logic [PTR_BITS-1:0]      cmd_first1,
  output logic [9:0]               cmd_count,
  output logic                     cmd_length_valid,
  output logic [13:0]              cmd_length
);

  typedef struct packed {
    logic                valid;
    logic                ended;
    logic                after;
    logic [7:0]          cells;
    logic [13:0]         length;
    logic                last0_valid;
    logic [PTR_BITS-1:0] last0;
    logic [PTR_BITS-1:0] last1;
    logic [PTR_BITS-1:0] next0;
    logic [9:0]          run_end;
  } young_t;

  young_t              young [2];
  young_t              young_next [2];
  logic [SEQ_BITS-1:0] next_seq_q;
  logic [SEQ_BITS-1:0] frame_seq_q;
  logic [SEQ_BITS-1:0] ack_seq_q;
  logic [SEQ_BITS-1:0] desc_limit_q;
  logic [9:0]          run_q;
  logic                tail0_valid;
  logic                tail1_valid;
  logic [PTR_BITS-1:0] tail0;
  logic [PTR_BITS-1:0] tail1;
  logic                oldest0_valid;
  logic                oldest1_valid;
  logic [PTR_BITS-1:0] oldest0;
  logic [PTR_BITS-1:0] oldest1;
  logic [9:0]          oldest_run;
  logic                oldest_load;
  logic                oldest_clk;

  logic [13:0]         cell_length;
  logic                complete;
  logic [SEQ_BITS-1:0] rel_seq;
  logic [SEQ_BITS-1:0] rel_limit;
  logic [SEQ_BITS-1:0] rel_described;
  logic                in_window;
  logic                frees;
  logic [SEQ_BITS-1:0] end_seq;
  logic [SEQ_BITS-1:0] rel_end;
  logic                end_described;
  logic                end_slot;
  logic                source_ok;
  logic                source_young;
  logic [PTR_BITS-1:0] range_last0;
  logic [PTR_BITS-1:0] range_last1;
  logic                range_next0_valid;
  logic                range_next1_valid;
  logic [PTR_BITS-1:0] range_next0;
  logic [PTR_BITS-1:0] range_next1;
  logic [9:0]          range_run_end;
  logic                rule_hold;
  logic                length_ok;
  logic                known_conflict;
  logic                hold;

  assign next_seq = next_seq_q;
  assign frame_seq = frame_seq_q;
  assign ack_seq = ack_seq_q;
  assign desc_limit = desc_limit_q;
  assign run_count = run_q;
  assign tail_valid = tail1_valid;
  assign tail_ptr = tail1;

  for (genvar slot = 0; slot < 2; slot++) begin : g_young_out
    assign young_valid[slot] = young[slot].valid;
    assign young_ended[slot] = young[slot].ended;
    assign young_cells[slot] = young[slot].cells;
    assign young_length[slot] = young[slot].length;
  end

  assign cell_length = (cell_bytes == '0) ? 14'd64 : {8'd0, cell_bytes};

  // link the cell behind the tail pair
  assign append_valid = cell_valid & tail0_valid;
  assign append_ptr = tail0;
  assign append_word = {cell_ptr, tail1};

  // complete the older frame's descriptor at the second cell after it
  assign complete = cell_valid && young[0].valid && young[0].ended && young[0].after;
  assign desc_write = complete;
  assign desc_seq = desc_limit_q;
  assign desc_data = {young[0].run_end, cell_ptr, young[0].next0, young[0].last1, young[0].last0, young[0].length};

  // judge the acknowledge against the window
  assign rel_seq = loop_seq - ack_seq_q;
  assign rel_limit = sent_limit - ack_seq_q;
  assign rel_described = desc_limit_q - ack_seq_q;
  assign in_window = loop_nack ? (rel_seq <= rel_limit) : (rel_seq < rel_limit);
  assign frees = !loop_nack || (loop_seq != ack_seq_q);
  assign end_seq = loop_nack ? (loop_seq - 16'd1) : loop_seq;
  assign rel_end = end_seq - ack_seq_q;
  assign end_described = rel_end < rel_described;
  assign end_slot = end_seq[0] ^ desc_limit_q[0];

  // take the range end from its descriptor or from the newest frames
  always_comb begin
    source_young = !end_described;
    source_ok = loop_desc_valid;
    range_last0 = loop_desc[23:14];
    range_last1 = loop_desc[33:24];
    range_next0_valid = 1'b1;
    range_next0 = loop_desc[43:34];
    range_next1_valid = 1'b1;
    range_next1 = loop_desc[53:44];
    range_run_end = loop_desc[63:54];
    if (source_young) begin
      source_ok = young[end_slot].valid && young[end_slot].ended && ((end_seq - desc_limit_q) <= 16'd1);
      range_last0 = young[end_slot].last0;
      range_last1 = young[end_slot].last1;
      range_next0_valid = young[end_slot].after;
      range_next0 = young[end_slot].next0;
      range_next1_valid = 1'b0;
      range_next1 = '0;
      range_run_end = young[end_slot].run_end;
    end
  end

  // hold a splice over a frame on the egress
  assign rule_hold = busy && ((busy_seq - ack_seq_q) <= rel_end);

  // find the replayed frame's length
  always_comb begin
    logic [SEQ_BITS-1:0] rel_nack;
    logic [SEQ_BITS-1:0] slot_offset;
    rel_nack = loop_seq - ack_seq_q;
    slot_offset = loop_seq - desc_limit_q;
    cmd_length_valid = 1'b0;
    cmd_length = loop_length;
    length_ok = 1'b1;
    if (rel_nack < rel_described) begin
      cmd_length_valid = loop_length_valid;
      length_ok = loop_length_valid;
    end else if ((slot_offset <= 16'd1) && young[slot_offset[0]].valid) begin
      cmd_length_valid = young[slot_offset[0]].ended;
      cmd_length = young[slot_offset[0]].length;
    end
  end

  // give the new send position
  always_comb begin
    cmd_bound = loop_seq;
    if (frees) begin
      cmd_seq = end_seq + 16'd1;
      cmd_first0 = range_next0;
      cmd_first1 = range_next1;
      cmd_known = range_next0_valid ? (range_next1_valid ? 2'd2 : 2'd1) : 2'd0;
      cmd_count = range_run_end;
    end else begin
      cmd_seq = loop_seq;
      cmd_first0 = oldest0;
      cmd_first1 = oldest1;
      cmd_known = oldest0_valid ? (oldest1_valid ? 2'd2 : 2'd1) : 2'd0;
      cmd_count = oldest0_valid ? oldest_run : run_q;
    end
  end

  // hold while an append of this class changes the chain's short end
  assign known_conflict = cell_valid && ((cmd_known != 2'd2) || (frees && source_young));

  assign hold = (frees && (!source_ok || rule_hold || !splice_room)) || (loop_nack && !length_ok) || known_conflict;
  assign loop_drop = loop_valid && !in_window;
  assign loop_apply = loop_valid && in_window && !hold;

  // splice the acknowledged range
  assign splice_go = loop_apply && frees;
  assign splice_cells = range_run_end - oldest_run;
  assign splice_first_two = (splice_cells != 10'd1);
  assign splice_first0 = oldest0;
  assign splice_first1 = oldest1;
  assign splice_last0 = range_last0;
  assign splice_last1 = range_last1;

  // follow the ingress frames and their descriptors
  always_comb begin
    young_t fresh;
    young_next[0] = young[0];
    young_next[1] = young[1];
    fresh = '0;
    if (cell_valid) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (young[slot].valid && young[slot].ended && !young[slot].after) begin
          young_next[slot].after = 1'b1;
          young_next[slot].next0 = cell_ptr;
        end
      end
      if (!cell_sop) begin
        for (int slot = 1; slot >= 0; slot--) begin
          if (young[slot].valid && !young[slot].ended && !((slot == 0) && young[1].valid)) begin
            young_next[slot].cells = young[slot].cells + 8'd1;
            young_next[slot].length = young[slot].length + (cell_eop ? cell_length : 14'd64);
            if (cell_eop) begin
              young_next[slot].ended = 1'b1;
              young_next[slot].last0_valid = tail1_valid;
              young_next[slot].last0 = tail1;
              young_next[slot].last1 = cell_ptr;
              young_next[slot].run_end = run_q + 10'd1;
            end
          end
        end
      end
      if (complete) begin
        young_next[0] = young_next[1];
        young_next[1] = '0;
      end
      if (cell_sop) begin
        fresh.valid = 1'b1;
        fresh.ended = cell_eop;
        fresh.cells = 8'd1;
        fresh.length = cell_eop ? cell_length : 14'd64;
        fresh.last0_valid = tail1_valid;
        fresh.last0 = tail1;
        fresh.last1 = cell_ptr;
        fresh.run_end = run_q + 10'd1;
        if (young_next[0].valid) begin
          young_next[1] = fresh;
        end else begin
          young_next[0] = fresh;
        end
      end
    end
    if (splice_go && source_young) begin
      if (end_slot == 1'b0) begin
        young_next[0] = young[1];
        young_next[1] = '0;
      end else begin
        young_next[0] = '0;
        young_next[1] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      young[0] <= '0;
      young[1] <= '0;
    end else begin
      young[0] <= young_next[0];
      young[1] <= young_next[1];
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
        frame_seq_q <= next_seq_q;
      end
      if (cell_valid) begin
        run_q <= run_q + 10'd1;
      end
      if (splice_go && source_young) begin
        desc_limit_q <= end_seq + 16'd1;
      end else if (complete) begin
        desc_limit_q <= desc_limit_q + 16'd1;
      end
    end
  end

  // move the tail pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail0_valid <= 1'b0;
      tail1_valid <= 1'b0;
    end else if (cell_valid) begin
      tail0_valid <= tail1_valid;
      tail1_valid <= 1'b1;
    end else if (splice_go && source_young) begin
      tail0_valid <= 1'b0;
      tail1_valid <= range_next0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cell_valid) begin
      tail0 <= tail1;
      tail1 <= cell_ptr;
    end
  end

  // keep the oldest frame's first cells, loaded at appends and splices
  assign oldest_load = splice_go || (cell_valid && !(oldest0_valid && oldest1_valid));

  clock_gate u_oldest_gate (
    .clk         (clk),
    .enable      (oldest_load),
    .test_enable (test_enable),
    .gated_clk   (oldest_clk)
  );

  always_ff @(posedge oldest_clk) begin
    if (splice_go) begin
      oldest0 <= range_next0;
      oldest1 <= range_next1;
      oldest_run <= range_run_end;
    end else if (!oldest0_valid) begin
      oldest0 <= cell_ptr;
      oldest_run <= run_q;
    end else begin
      oldest1 <= cell_ptr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest0_valid <= 1'b0;
      oldest1_valid <= 1'b0;
      ack_seq_q <= '0;
    end else if (splice_go) begin
      oldest0_valid <= range_next0_valid;
      oldest1_valid <= range_next1_valid;
      ack_seq_q <= end_seq + 16'd1;
    end else if (cell_valid) begin
      oldest0_valid <= 1'b1;
      oldest1_valid <= oldest0_valid;
    end
  end

  // check the chain bookkeeping
  oldest_behind_run : assert property (@(posedge clk) disable iff (!rst_n) !(!oldest0_valid && (run_q != 10'd0)) || (oldest_run == run_q));
  splice_has_cells : assert property (@(posedge clk) disable iff (!rst_n) !splice_go || (oldest0_valid && (!splice_first_two || oldest1_valid) && (splice_cells != 10'd0)));
  young_room : assert property (@(posedge clk) disable iff (!rst_n) !(cell_valid && cell_sop) || !(young_valid[0] && young_valid[1] && !complete));

endmodule
