// Acknowledge loop of the class in the loop cycle
module ctrl_loop
  import tridacna_pkg::*;
#(
  parameter int CLASSES = 8
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   check_rst_n,

  // entry in the loop cycle and its descriptors
  input  logic                                   loop_valid,
  input  logic [2:0]                             loop_class,
  input  logic [2:0][CLASSES-1:0]                loop_select,
  input  logic [CLASSES-1:0]                     lookup_select,
  input  logic [2:0]                             lookup_class,
  input  logic [7:0]                             lookup_rel_seq,
  input  logic [7:0]                             lookup_rel_end,
  input  logic [7:0]                             lookup_seq_low,
  input  logic [7:0]                             lookup_end_low,
  input  logic                                   loop_nack,
  input  logic [7:0]                             loop_rel_seq,
  input  logic [7:0]                             loop_rel_end,
  input  logic                                   loop_far,
  input  logic [SEQ_BITS-1:0]                    loop_next_seq,
  input  logic                                   loop_desc_valid,
  input  logic [63:0]                            loop_desc,
  input  logic                                   loop_length_valid,
  input  logic [13:0]                            loop_length,
  output logic                                   loop_apply,
  output logic                                   loop_drop,

  // class state
  input  logic [CLASSES-1:0][SEQ_BITS-1:0]       ack_seq,

  // class state, and the state after the cycle's cell of its class
  input  logic [CLASSES-1:0][7:0]                desc_limit,
  input  logic [CLASSES-1:0][9:0]                run_count,
  input  logic [CLASSES-1:0][1:0]                young_valid,
  input  logic [CLASSES-1:0][1:0]                young_ended,
  input  logic [CLASSES-1:0][1:0]                young_after,
  input  logic [CLASSES-1:0][1:0][13:0]          young_length,
  input  logic [CLASSES-1:0][1:0][PTR_BITS-1:0]  young_last0,
  input  logic [CLASSES-1:0][1:0][PTR_BITS-1:0]  young_last1,
  input  logic [CLASSES-1:0][1:0][PTR_BITS-1:0]  young_next0,
  input  logic [CLASSES-1:0][1:0][9:0]           young_run_end,
  input  logic [CLASSES-1:0][1:0]                oldest_valid,
  input  logic [CLASSES-1:0][1:0][PTR_BITS-1:0]  oldest_cell,
  input  logic [CLASSES-1:0][9:0]                oldest_run,
  input  logic [9:0]                             cell_run_after,
  input  logic                                   cell_completes,
  input  logic [1:0]                             cell_young_valid,
  input  logic [1:0]                             cell_young_ended,
  input  logic [1:0]                             cell_young_after,
  input  logic [1:0][13:0]                       cell_young_length,
  input  logic [1:0][PTR_BITS-1:0]               cell_young_last0,
  input  logic [1:0][PTR_BITS-1:0]               cell_young_last1,
  input  logic [1:0][PTR_BITS-1:0]               cell_young_next0,
  input  logic [1:0][9:0]                        cell_young_run_end,
  input  logic [1:0]                             cell_oldest_valid,
  input  logic [1:0][PTR_BITS-1:0]               cell_oldest_cell,
  input  logic [9:0]                             cell_oldest_run,
  input  logic [1:0]                             cell_young_take_next0,
  input  logic [1:0]                             cell_young_take_last1,
  input  logic [1:0]                             cell_oldest_take,

  // egress state
  input  logic [CLASSES-1:0][7:0]                sent_limit,
  input  logic [CLASSES-1:0]                     busy,
  input  logic [CLASSES-1:0][7:0]                busy_seq,

  // ingress cell of this cycle
  input  logic                                   cell_valid,
  input  logic [2:0]                             cell_class,
  input  logic [PTR_BITS-1:0]                    cell_ptr,

  // splice onto a free chain
  input  logic                                   splice_room,
  input  logic                                   wait_room,
  output logic                                   splice_go,
  output logic                                   splice_wait,
  output logic                                   splice_first_two,
  output logic [PTR_BITS-1:0]                    splice_first0,
  output logic [PTR_BITS-1:0]                    splice_first1,
  output logic [PTR_BITS-1:0]                    splice_last0,
  output logic [PTR_BITS-1:0]                    splice_last1,
  output logic [9:0]                             splice_cells,

  // class state after the splice
  output logic                                   splice_young,
  output logic                                   splice_end_slot,
  output logic [SEQ_BITS-1:0]                    splice_seq,
  output logic [1:0]                             splice_next_valid,
  output logic [1:0][PTR_BITS-1:0]               splice_next,
  output logic [9:0]                             splice_run_end,

  // send position after the loop
  output logic                                   cmd_valid,
  output logic                                   cmd_rewind,
  output logic [2:0]                             cmd_class,
  output logic [7:0]                             cmd_ack_low,
  output logic [7:0]                             cmd_bound_rel,
  output logic [SEQ_BITS-1:0]                    cmd_seq,
  output logic [1:0]                             cmd_known,
  output logic [PTR_BITS-1:0]                    cmd_first0,
  output logic [PTR_BITS-1:0]                    cmd_first1,
  output logic [9:0]                             cmd_unsent,
  output logic                                   cmd_length_valid,
  output logic [13:0]                            cmd_length
);

  typedef struct packed {
    logic [9:0]               run;
    logic [1:0]               young_valid;
    logic [1:0]               young_ended;
    logic [1:0]               young_after;
    logic [1:0][13:0]         young_length;
    logic [1:0][PTR_BITS-1:0] young_last0;
    logic [1:0][PTR_BITS-1:0] young_last1;
    logic [1:0][PTR_BITS-1:0] young_next0;
    logic [1:0][9:0]          young_run_end;
    logic [1:0]               oldest_valid;
    logic [1:0][PTR_BITS-1:0] oldest;
    logic [9:0]               oldest_run;
  } copy_state_t;

  copy_state_t         copy_now;
  copy_state_t         copy_cell;
  logic [7:0]          copy_ack;
  logic [7:0]          copy_described;
  logic                copy_completes;
  logic                copy_here;
  logic [1:0]          copy_take_next0;
  logic [1:0]          copy_take_last1;
  logic [1:0]          copy_take_oldest;

  // state of the looping class
  logic [7:0]               class_ack;
  logic [9:0]               class_run;
  logic [1:0]               class_young_valid;
  logic [1:0]               class_young_ended;
  logic [1:0]               class_young_after;
  logic [1:0][13:0]         class_young_length;
  logic [1:0][PTR_BITS-1:0] class_young_last0;
  logic [1:0][PTR_BITS-1:0] class_young_last1;
  logic [1:0][PTR_BITS-1:0] class_young_next0;
  logic [1:0][9:0]          class_young_run_end;
  logic [1:0]               class_oldest_valid;
  logic [1:0][PTR_BITS-1:0] class_oldest;
  logic [9:0]               class_oldest_run;
  logic [9:0]               class_oldest_run_next;
  logic [7:0]               class_sent_limit;
  logic                     class_busy;
  logic [7:0]               class_busy_seq;
  logic                     class_cell;

  logic [7:0]          rel_limit;
  logic [7:0]          rel_busy;
  logic [7:0]          rel_end;
  logic                in_window;
  logic                frees;
  logic                end_described;
  logic                end_described_copy;
  logic                end_near;
  logic                end_slot;
  logic                end_slot_copy;
  logic                seq_described;
  logic                seq_near;
  logic                seq_slot;
  logic                source_ok;
  logic                source_young;
  logic [PTR_BITS-1:0] range_last0;
  logic [PTR_BITS-1:0] range_last1;
  logic                range_next0_valid;
  logic                range_next1_valid;
  logic [PTR_BITS-1:0] range_next0;
  logic [PTR_BITS-1:0] range_next1;
  logic [9:0]          range_run_end;
  logic                rule_wait;
  logic                length_ok;
  logic                known_conflict;
  logic [9:0]          cmd_count;
  logic                hold;

  // Copy the state of the class whose descriptors are being read, as it stands after that
  // cycle, so that the loop cycle starts from registers. Only the loop of that class changes
  // its oldest unacknowledged frame. The copy is taken without and with the cycle's cell,
  // and the cell, which comes late, chooses between them last.
  always_comb begin
    copy_now = '0;
    copy_ack = '0;
    copy_described = '0;
    copy_cell.run = cell_run_after;
    copy_cell.young_valid = cell_young_valid;
    copy_cell.young_ended = cell_young_ended;
    copy_cell.young_after = cell_young_after;
    copy_cell.young_length = cell_young_length;
    copy_cell.young_last0 = cell_young_last0;
    copy_cell.young_last1 = cell_young_last1;
    copy_cell.young_next0 = cell_young_next0;
    copy_cell.young_run_end = cell_young_run_end;
    copy_cell.oldest_valid = cell_oldest_valid;
    copy_cell.oldest = cell_oldest_cell;
    copy_cell.oldest_run = cell_oldest_run;
    copy_completes = cell_completes;
    copy_take_next0 = cell_young_take_next0;
    copy_take_last1 = cell_young_take_last1;
    copy_take_oldest = cell_oldest_take;
    for (int index = 0; index < CLASSES; index++) begin
      if (lookup_select[index]) begin
        copy_ack = copy_ack | ack_seq[index][7:0];
        copy_described = copy_described | desc_limit[index];
        copy_now.run = copy_now.run | run_count[index];
        copy_now.young_valid = copy_now.young_valid | young_valid[index];
        copy_now.young_ended = copy_now.young_ended | young_ended[index];
        copy_now.young_after = copy_now.young_after | young_after[index];
        copy_now.young_length = copy_now.young_length | young_length[index];
        copy_now.young_last0 = copy_now.young_last0 | young_last0[index];
        copy_now.young_last1 = copy_now.young_last1 | young_last1[index];
        copy_now.young_next0 = copy_now.young_next0 | young_next0[index];
        copy_now.young_run_end = copy_now.young_run_end | young_run_end[index];
        copy_now.oldest_valid = copy_now.oldest_valid | oldest_valid[index];
        copy_now.oldest = copy_now.oldest | oldest_cell[index];
        copy_now.oldest_run = copy_now.oldest_run | oldest_run[index];
      end
    end
    copy_here = cell_valid && (cell_class == lookup_class);
  end

  // place the range end and the replayed frame against the class's newest descriptor, which
  // moves on by one when the cell completes a descriptor
  always_ff @(posedge clk) begin
    logic [7:0] described;
    logic [7:0] end_offset;
    logic [7:0] seq_offset;
    logic       completed;
    copy_state_t copy;
    described = copy_described - copy_ack;
    end_offset = lookup_end_low - copy_described;
    seq_offset = lookup_seq_low - copy_described;
    completed = copy_here && copy_completes;
    copy = copy_here ? copy_cell : copy_now;
    for (int slot = 0; slot < 2; slot++) begin
      if (copy_here && copy_take_next0[slot]) begin
        copy.young_next0[slot] = cell_ptr;
      end
      if (copy_here && copy_take_last1[slot]) begin
        copy.young_last1[slot] = cell_ptr;
      end
      if (copy_here && copy_take_oldest[slot]) begin
        copy.oldest[slot] = cell_ptr;
      end
    end
    class_ack <= copy_ack;
    class_run <= copy.run;
    class_young_valid <= copy.young_valid;
    class_young_ended <= copy.young_ended;
    class_young_after <= copy.young_after;
    class_young_length <= copy.young_length;
    class_young_last0 <= copy.young_last0;
    class_young_last1 <= copy.young_last1;
    class_young_next0 <= copy.young_next0;
    class_young_run_end <= copy.young_run_end;
    class_oldest_valid <= copy.oldest_valid;
    class_oldest <= copy.oldest;
    class_oldest_run <= copy.oldest_run;
    class_oldest_run_next <= copy_here ? (copy_cell.oldest_run + 10'd1) : (copy_now.oldest_run + 10'd1);
    end_described <= completed ? (lookup_rel_end <= described) : (lookup_rel_end < described);
    end_described_copy <= completed ? (lookup_rel_end <= described) : (lookup_rel_end < described);
    end_near <= completed ? ((end_offset == 8'd1) || (end_offset == 8'd2)) : ((end_offset == 8'd0) || (end_offset == 8'd1));
    end_slot <= end_offset[0] ^ completed;
    end_slot_copy <= end_offset[0] ^ completed;
    seq_described <= completed ? (lookup_rel_seq <= described) : (lookup_rel_seq < described);
    seq_near <= completed ? ((seq_offset == 8'd1) || (seq_offset == 8'd2)) : ((seq_offset == 8'd0) || (seq_offset == 8'd1));
    seq_slot <= seq_offset[0] ^ completed;
  end

  // select the egress state of the looping class
  always_comb begin
    class_sent_limit = '0;
    class_busy = 1'b0;
    class_busy_seq = '0;
    for (int index = 0; index < CLASSES; index++) begin
      if (loop_select[0][index]) begin
        class_sent_limit = class_sent_limit | sent_limit[index];
      end
      if (loop_select[1][index]) begin
        class_busy = class_busy | busy[index];
        class_busy_seq = class_busy_seq | busy_seq[index];
      end
    end
  end

  assign class_cell = cell_valid && (cell_class == loop_class);

  // judge the acknowledge against the window
  // Every sequence number of a class that is compared here lies within 2^7 of its oldest
  // unacknowledged frame once the entry is known to be in the window, so the low 8 bits of
  // the differences suffice; loop_far marks an entry 2^8 or more past the oldest.
  assign rel_limit = class_sent_limit - class_ack;
  assign rel_busy = class_busy_seq - class_ack;
  assign in_window = !loop_far && (loop_nack ? (loop_rel_seq <= rel_limit) : (loop_rel_seq < rel_limit));
  assign frees = !loop_nack || (loop_rel_seq != 8'd0);
  assign rel_end = loop_rel_end;

  // take the range end from its descriptor or from the newest frames
  // one copy of the judgement drives the multiplexers of the range's cells
  always_comb begin
    source_young = !end_described;
    source_ok = source_young ? (class_young_valid[end_slot] && class_young_ended[end_slot] && end_near) : loop_desc_valid;
  end

  always_comb begin
    range_last0 = loop_desc[23:14];
    range_last1 = loop_desc[33:24];
    range_next0_valid = 1'b1;
    range_next0 = loop_desc[43:34];
    range_next1_valid = 1'b1;
    range_next1 = loop_desc[53:44];
    range_run_end = loop_desc[63:54];
    if (!end_described_copy) begin
      range_last0 = class_young_last0[end_slot_copy];
      range_last1 = class_young_last1[end_slot_copy];
      range_next0_valid = class_young_after[end_slot];
      range_next0 = class_young_next0[end_slot_copy];
      range_next1_valid = 1'b0;
      range_next1 = '0;
      range_run_end = class_young_run_end[end_slot_copy];
    end
  end

  // let a splice over a frame on the egress wait for that frame's last read
  // The ACK/NACK itself takes effect now, and the send position follows as a rewind to
  // the new oldest frame, which the read sequencer applies at the end of the class's frame.
  assign rule_wait = class_busy && (rel_busy <= rel_end);

  // find the replayed frame's length
  // An ACK's rewind gives none, and the read sequencer looks that frame's length up again.
  always_comb begin
    cmd_length_valid = 1'b0;
    cmd_length = loop_length;
    length_ok = 1'b1;
    if (loop_nack && seq_described) begin
      cmd_length_valid = loop_length_valid;
      length_ok = loop_length_valid;
    end else if (loop_nack && seq_near && class_young_valid[seq_slot]) begin
      cmd_length_valid = class_young_ended[seq_slot];
      cmd_length = class_young_length[seq_slot];
    end
  end

  // give the new send position
  always_comb begin
    cmd_valid = loop_apply;
    cmd_rewind = loop_nack || (frees && rule_wait);
    cmd_class = loop_class;
    cmd_ack_low = class_ack;
    cmd_bound_rel = loop_rel_seq;
    cmd_seq = loop_next_seq;
    if (frees) begin
      cmd_first0 = range_next0;
      cmd_first1 = range_next1;
      cmd_known = range_next0_valid ? (range_next1_valid ? 2'd2 : 2'd1) : 2'd0;
      cmd_count = range_run_end;
    end else begin
      cmd_first0 = class_oldest[0];
      cmd_first1 = class_oldest[1];
      cmd_known = class_oldest_valid[0] ? (class_oldest_valid[1] ? 2'd2 : 2'd1) : 2'd0;
      cmd_count = class_oldest_valid[0] ? class_oldest_run : class_run;
    end
    cmd_unsent = class_run - cmd_count;
  end

  // hold while an append of this class changes the chain's short end
  assign known_conflict = class_cell && ((cmd_known != 2'd2) || (frees && source_young));

  assign hold = (frees && (!source_ok || (rule_wait ? !wait_room : !splice_room))) || (loop_nack && !length_ok) || known_conflict;
  assign loop_drop = loop_valid && !in_window;
  assign loop_apply = loop_valid && in_window && !hold;

  // splice the acknowledged range
  assign splice_go = loop_apply && frees;
  assign splice_wait = rule_wait;
  assign splice_cells = range_run_end - class_oldest_run;
  assign splice_first_two = (range_run_end != class_oldest_run_next);
  assign splice_first0 = class_oldest[0];
  assign splice_first1 = class_oldest[1];
  assign splice_last0 = range_last0;
  assign splice_last1 = range_last1;

  // move the class to the frame after the range
  assign splice_young = source_young;
  assign splice_end_slot = end_slot;
  assign splice_seq = loop_next_seq;
  assign splice_next_valid = {range_next1_valid, range_next0_valid};
  assign splice_next = {range_next1, range_next0};
  assign splice_run_end = range_run_end;

  // check the splice
  splice_has_cells : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !splice_go || (class_oldest_valid[0] && (!splice_first_two || class_oldest_valid[1]) && (splice_cells != 10'd0)));

endmodule
