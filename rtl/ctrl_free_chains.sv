// Free chain build and acknowledge splices
module ctrl_free_chains
  import tridacna_pkg::*;
#(
  parameter int CLASSES = 8
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                check_rst_n,

  // chain build after reset
  output logic                                build_en,
  output logic [INDEX_BITS-1:0]               build_addr,
  output logic [SLICES-1:0][20:0]             build_data,
  output logic                                built,

  // splice from the acknowledge loop
  input  logic                                splice_first_two,
  input  logic [PTR_BITS-1:0]                 splice_first0,
  input  logic [PTR_BITS-1:0]                 splice_first1,
  input  logic [PTR_BITS-1:0]                 splice_last0,
  input  logic [PTR_BITS-1:0]                 splice_last1,
  input  logic [9:0]                          splice_cells,
  input  logic [SLICES-1:0][2:0]              queue_count,
  input  logic [SLICES-1:0]                   append_push,
  output logic                                splice_room,
  input  logic                                splice_go,

  // a splice that waits for the last read of a frame in its range
  input  logic                                splice_wait,
  input  logic [2:0]                          wait_class,
  input  logic [7:0]                          wait_ack_low,
  input  logic [7:0]                          wait_rel_end,
  input  logic [CLASSES-1:0]                  busy,
  input  logic [CLASSES-1:0][7:0]             busy_seq,
  output logic                                wait_room,
  output logic                                wait_release,

  output logic                                freed_valid,
  output logic [9:0]                          freed_cells,
  output logic [SLICES-1:0][1:0]              splice_push,
  output logic [SLICES-1:0][1:0][INDEX_BITS-1:0] splice_addr,
  output logic [SLICES-1:0][1:0][20:0]        splice_data,

  // cells handed to the pools by each walker
  input  logic [1:0]                          handed,

  // tail pairs for the walkers
  output logic [1:0][PTR_BITS-1:0]            tail_first,
  output logic [1:0][PTR_BITS-1:0]            tail_second
);

  logic [INDEX_BITS:0]   build_step;
  logic                  chain_select;
  logic [1:0][10:0]      chain_cells;
  logic [1:0]            handed_q;
  logic [PTR_BITS-1:0]   target_first;
  logic [PTR_BITS-1:0]   target_second;
  logic [1:0]            slice_first;
  logic [1:0]            slice_second;
  logic [19:0]           word_first;
  logic [19:0]           word_second;
  logic [SLICES-1:0][2:0] words;
  logic [SLICES-1:0][2:0] pending_words;
  logic [PTR_BITS-1:0]   next_first;
  logic [PTR_BITS-1:0]   next_second;
  logic                  queue_room;
  logic                  release_go;
  logic                  waiting_valid;
  logic [2:0]            waiting_class;
  logic [7:0]            waiting_ack_low;
  logic [7:0]            waiting_rel_end;
  logic                  waiting_two;
  logic [PTR_BITS-1:0]   waiting_first0;
  logic [PTR_BITS-1:0]   waiting_first1;
  logic [PTR_BITS-1:0]   waiting_last0;
  logic [PTR_BITS-1:0]   waiting_last1;
  logic [9:0]            waiting_cells;
  logic                  waiting_busy;
  logic                  pending_valid;
  logic                  pending_chain;
  logic                  pending_two;
  logic [PTR_BITS-1:0]   pending_first0;
  logic [PTR_BITS-1:0]   pending_first1;
  logic [PTR_BITS-1:0]   pending_last0;
  logic [PTR_BITS-1:0]   pending_last1;
  logic [9:0]            pending_cells;

  // write one word in every slice each cycle
  assign build_en = ~build_step[INDEX_BITS];
  assign build_addr = build_step[INDEX_BITS-1:0];
  assign built = build_step[INDEX_BITS];

  always_comb begin
    logic [INDEX_BITS-1:0] index;
    logic [INDEX_BITS-1:0] index_next;
    logic [PTR_BITS-1:0]   next0;
    logic [PTR_BITS-1:0]   next1;
    index = build_step[INDEX_BITS-1:0];
    index_next = index + 8'd2;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (slice < 3) begin
        next0 = {2'(slice + 1), index};
      end else begin
        next0 = {2'd0, index_next};
      end
      if (slice < 2) begin
        next1 = {2'(slice + 2), index};
      end else if (slice == 2) begin
        next1 = {2'd0, index_next};
      end else begin
        next1 = {2'd1, index_next};
      end
      build_data[slice] = {^{next1, next0}, next1, next0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_step <= '0;
    end else if (build_en) begin
      build_step <= build_step + 1'b1;
    end
  end

  // check room in the queues of the chosen chain's tail pair
  // splice onto the free chain that had fewer cells in the last cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_select <= 1'b0;
    end else begin
      chain_select <= (chain_cells[1] < chain_cells[0]);
    end
  end

  // A splice in the cycle after another one goes onto the tail pair that the other one
  // leaves, and its words queue behind the other one's words.
  always_comb begin
    next_first = tail_first[chain_select];
    next_second = tail_second[chain_select];
    if (pending_valid && (pending_chain == chain_select)) begin
      next_first = pending_two ? pending_last0 : target_second;
      next_second = pending_two ? pending_last1 : pending_first0;
    end
  end

  assign slice_first = next_first[PTR_BITS-1:INDEX_BITS];
  assign slice_second = next_second[PTR_BITS-1:INDEX_BITS];

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      pending_words[slice] = {2'd0, append_push[slice]} + {2'd0, splice_push[slice][0]} + {2'd0, splice_push[slice][1]};
      words[slice] = 3'd0;
      if (slice_first == 2'(slice)) begin
        words[slice] = words[slice] + 3'd1;
      end
      // count the second word whether or not the splice writes it, so that the room does not
      // wait for the splice's length
      if (slice_second == 2'(slice)) begin
        words[slice] = words[slice] + 3'd1;
      end
    end
  end

  // keep an entry free for the next cycle's append, even if no queued word is written
  always_comb begin
    queue_room = built;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (({1'b0, queue_count[slice]} + {1'b0, pending_words[slice]} + {1'b0, words[slice]}) > 4'd3) begin
        queue_room = 1'b0;
      end
    end
  end

  // release the waiting splice once no frame of its range is on the egress, ahead of the loop
  always_comb begin
    logic       class_busy;
    logic [7:0] class_seq;
    class_busy = 1'b0;
    class_seq = '0;
    for (int index = 0; index < CLASSES; index++) begin
      if (waiting_class == 3'(index)) begin
        class_busy = busy[index];
        class_seq = busy_seq[index];
      end
    end
    waiting_busy = class_busy && ((class_seq - waiting_ack_low) <= waiting_rel_end);
  end

  assign release_go = waiting_valid && !waiting_busy && queue_room;
  assign splice_room = queue_room && !release_go;
  assign wait_room = !waiting_valid;
  assign wait_release = release_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
    end else begin
      waiting_valid <= (waiting_valid && !release_go) || (splice_go && splice_wait);
    end
  end

  always_ff @(posedge clk) begin
    if (splice_go && splice_wait) begin
      waiting_class <= wait_class;
      waiting_ack_low <= wait_ack_low;
      waiting_rel_end <= wait_rel_end;
      waiting_two <= splice_first_two;
      waiting_first0 <= splice_first0;
      waiting_first1 <= splice_first1;
      waiting_last0 <= splice_last0;
      waiting_last1 <= splice_last1;
      waiting_cells <= splice_cells;
    end
  end

  // register the splice and write its words in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= release_go || (splice_go && !splice_wait);
    end
  end

  // the splice's cells are taken in every cycle and count only when it goes
  always_ff @(posedge clk) begin
    pending_chain <= chain_select;
    if (release_go) begin
      pending_two <= waiting_two;
      pending_first0 <= waiting_first0;
      pending_first1 <= waiting_first1;
      pending_last0 <= waiting_last0;
      pending_last1 <= waiting_last1;
      pending_cells <= waiting_cells;
    end else begin
      pending_two <= splice_first_two;
      pending_first0 <= splice_first0;
      pending_first1 <= splice_first1;
      pending_last0 <= splice_last0;
      pending_last1 <= splice_last1;
      pending_cells <= splice_cells;
    end
  end

  // give the freed cells to the admission as the splice writes its words
  assign freed_valid = pending_valid;
  assign freed_cells = pending_cells;

  assign target_first = tail_first[pending_chain];
  assign target_second = tail_second[pending_chain];
  assign word_first = {pending_first0, target_second};
  assign word_second = {pending_first1, pending_first0};

  always_comb begin
    logic [1:0] first_slice;
    logic [1:0] second_slice;
    first_slice = target_first[PTR_BITS-1:INDEX_BITS];
    second_slice = target_second[PTR_BITS-1:INDEX_BITS];
    splice_push = '0;
    splice_addr = '0;
    splice_data = '0;
    if (pending_valid) begin
      splice_push[first_slice][0] = 1'b1;
      splice_addr[first_slice][0] = target_first[INDEX_BITS-1:0];
      splice_data[first_slice][0] = {^word_first, word_first};
      if (pending_two) begin
        if (second_slice == first_slice) begin
          splice_push[second_slice][1] = 1'b1;
          splice_addr[second_slice][1] = target_second[INDEX_BITS-1:0];
          splice_data[second_slice][1] = {^word_second, word_second};
        end else begin
          splice_push[second_slice][0] = 1'b1;
          splice_addr[second_slice][0] = target_second[INDEX_BITS-1:0];
          splice_data[second_slice][0] = {^word_second, word_second};
        end
      end
    end
  end

  // count the cells on each chain
  // The cells handed out are known late, so they are taken off a cycle later; the count only
  // chooses the chain of the next splice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handed_q <= '0;
      chain_cells[0] <= 11'(CELLS / 2);
      chain_cells[1] <= 11'(CELLS / 2);
    end else begin
      handed_q <= handed;
      for (int chain = 0; chain < 2; chain++) begin
        chain_cells[chain] <= chain_cells[chain] + ((pending_valid && (pending_chain == chain[0])) ? {1'b0, pending_cells} : 11'd0) - {10'd0, handed_q[chain]};
      end
    end
  end

  // move the tail pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_first[0] <= {2'd2, 8'd254};
      tail_second[0] <= {2'd3, 8'd254};
      tail_first[1] <= {2'd2, 8'd255};
      tail_second[1] <= {2'd3, 8'd255};
    end else if (pending_valid) begin
      if (pending_two) begin
        tail_first[pending_chain] <= pending_last0;
        tail_second[pending_chain] <= pending_last1;
      end else begin
        tail_first[pending_chain] <= target_second;
        tail_second[pending_chain] <= pending_first0;
      end
    end
  end

  // check that splices wait for the build and for queue room, and that one splice waits at a time
  splice_after_build : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !(splice_go && !splice_wait) || (built && splice_room));
  one_splice_waits : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !(splice_go && splice_wait) || !waiting_valid);

endmodule
