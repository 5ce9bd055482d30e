// ACK/NACK entries and descriptor lookups
module ctrl_ack_engine
  import tridacna_pkg::*;
#(
  parameter int CLASSES = 8
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                check_rst_n,
  input  logic                                chains_ready,

  // registered ACK/NACK
  input  logic                                ack_valid,
  input  logic [31:0]                         ack_data,

  // class windows
  input  logic [CLASSES-1:0][SEQ_BITS-1:0]    ack_seq,
  input  logic [CLASSES-1:0][7:0]             desc_limit,

  // descriptor reads, both granted or neither
  output logic                                lookup_req,
  output logic [6:0]                          lookup_read,
  output logic [6:0][2:0]                     lookup_port,
  output logic [6:0][6:0]                     lookup_row,
  input  logic [7:0]                          port_free,
  output logic                                lookup_grant,
  input  logic [7:0][63:0]                    port_data,
  input  logic [7:0][1:0]                     port_source,
  input  logic [7:0][63:0]                    port_pins,
  input  logic [1:0][63:0]                    forward_data,

  // loop cycle
  output logic                                loop_valid,
  output logic                                loop_nack,
  output logic [SEQ_BITS-1:0]                 loop_seq,
  output logic [2:0][CLASSES-1:0]             loop_select,
  output logic [CLASSES-1:0]                  lookup_select,
  output logic [2:0]                          lookup_class,
  output logic [7:0]                          lookup_rel_seq,
  output logic [7:0]                          lookup_rel_end,
  output logic [7:0]                          lookup_seq_low,
  output logic [7:0]                          lookup_end_low,
  output logic [7:0]                          loop_rel_seq,
  output logic [7:0]                          loop_rel_end,
  output logic                                loop_far,
  output logic [SEQ_BITS-1:0]                 loop_next_seq,
  output logic                                loop_desc_valid,
  output logic [63:0]                         loop_desc,
  output logic                                loop_length_valid,
  output logic [13:0]                         loop_length,
  output logic [4:0]                          loop_more_valid,
  output logic [4:0][13:0]                    loop_more_length,
  input  logic                                loop_apply,
  input  logic                                loop_drop,
  output logic                                loop_busy,
  output logic [2:0]                          loop_class,

  output logic                                ack_dropped
);

  logic [CLASSES-1:0]                entry_valid;
  logic [CLASSES-1:0]                entry_flight;
  logic [CLASSES-1:0]                entry_nack;
  logic [CLASSES-1:0][SEQ_BITS-1:0]  entry_seq;
  logic [CLASSES-1:0][6:0]           entry_end_low;
  logic [CLASSES-1:0][6:0]           next_end_low;
  logic [6:0]                        arrival_end_low;
  logic [6:0]                        stage2_end_low;
  logic [CLASSES-1:0]                next_valid;
  logic [CLASSES-1:0]                next_nack;
  logic [CLASSES-1:0][SEQ_BITS-1:0]  next_seq_q;

  logic [1:0]                        kind;
  logic [2:0]                        in_class;
  logic [SEQ_BITS-1:0]               in_seq;
  logic                              in_nack;
  logic                              in_known;
  logic                              in_take;
  logic                              direct;
  logic                              arrival_valid;
  logic [2:0]                        arrival_class;
  logic                              arrival_nack;
  logic [SEQ_BITS-1:0]               arrival_seq;
  logic                              arrival_drop;

  logic [2:0]                        rotate;
  logic                              pick_valid;
  logic [2:0]                        pick;
  logic [CLASSES-1:0]                pick_hot;

  logic [2:0]                        issue_class;
  logic                              issue_nack;
  logic [SEQ_BITS-1:0]               issue_seq;
  logic                              issued;
  logic [SEQ_BITS-1:0]               stage1_oldest;
  logic [7:0]                        stage1_described;

  logic                              stage1_valid;
  logic [2:0]                        stage1_class;
  logic                              stage1_nack;
  logic [SEQ_BITS-1:0]               stage1_seq;
  logic [6:0]                        stage1_read;
  logic [6:0]                        stage1_asked;
  logic [6:0][2:0]                   stage1_port;
  logic [SEQ_BITS-1:0]               stage1_ahead;
  logic [7:0]                        stage1_rel;
  logic [7:0]                        stage1_end_low;
  logic [CLASSES-1:0]                stage1_select;
  logic                              stage2_valid;
  logic [2:0]                        stage2_class;
  logic [2:0][CLASSES-1:0]           stage2_select;
  logic [7:0]                        stage2_rel;
  logic [7:0]                        stage2_rel_end;
  logic                              stage2_far;
  logic [SEQ_BITS-1:0]               stage2_next_seq;
  logic                              stage2_nack;
  logic [SEQ_BITS-1:0]               stage2_seq;
  logic [6:0]                        stage2_read;
  logic [6:0][2:0]                   stage2_port;
  logic                              loop_hold;

  logic [3:0]                        drops_pending;
  logic [2:0]                        drops_new;
  logic [4:0]                        drop_flags;
  logic                              drop_in;
  logic                              drop_held;
  logic                              issued_direct;
  logic                              pick_issued;
  logic                              rush;
  logic                              rush_ok;
  logic [CLASSES-1:0]                rush_class_ok;
  logic                              rush_beats_arrival;
  logic                              rush_beats_lookup;
  logic                              rush_beats_loop;
  logic                              arrival_issued;
  logic                              accepted_in;
  logic                              rush_issued;
  logic                              stage1_rushed;
  logic [SEQ_BITS-1:0]               stage1_base;
  logic [7:0]                        stage1_count;
  logic                              stage1_passed;
  logic                              drop_waiting;
  logic                              drop_killed;
  logic                              arrival_beats_waiting;
  logic                              arrival_beats_held;
  logic                              waiting_beats_held;

  // decide whether a newer ACK/NACK supersedes an older one of its class
  function automatic logic supersedes(input logic new_nack, input logic [SEQ_BITS-1:0] new_seq, input logic [SEQ_BITS-1:0] old_seq);
    logic [SEQ_BITS-1:0] ahead;
    ahead = new_seq - old_seq;
    return ((ahead != '0) && !ahead[SEQ_BITS-1]) || ((ahead == '0) && !new_nack);
  endfunction

  // decode the registered ACK/NACK
  assign kind = ack_data[31:30];
  assign in_class = ack_data[18:16];
  assign in_seq = ack_data[SEQ_BITS-1:0];
  assign in_nack = (kind == KIND_NACK);
  assign in_known = ((kind == KIND_ACK) || (kind == KIND_NACK)) && (32'(in_class) < CLASSES);
  assign in_take = ack_valid && chains_ready;

  // the entry in the loop cycle
  assign loop_busy = stage2_valid;
  assign loop_class = stage2_class;
  assign loop_nack = stage2_nack;
  assign loop_seq = stage2_seq;
  assign loop_select = stage2_select;
  assign lookup_select = stage1_select;
  assign lookup_class = stage1_class;
  assign lookup_rel_seq = stage1_rel;
  assign lookup_rel_end = stage1_rel - {7'd0, stage1_nack};
  assign lookup_seq_low = stage1_seq[7:0];
  assign lookup_end_low = stage1_end_low;
  assign loop_rel_seq = stage2_rel;
  assign loop_rel_end = stage2_rel_end;
  assign loop_far = stage2_far;
  assign loop_next_seq = stage2_next_seq;
  assign loop_desc_valid = stage2_read[0];
  assign loop_desc = (port_source[stage2_port[0]] == 2'd0) ? port_data[stage2_port[0]] :
                     (port_source[stage2_port[0]] == 2'd1) ? port_pins[stage2_port[0]] : forward_data[port_source[stage2_port[0]][0]];
  assign loop_length_valid = stage2_read[1];
  assign loop_length = (port_source[stage2_port[1]] == 2'd0) ? port_data[stage2_port[1]][13:0] :
                       (port_source[stage2_port[1]] == 2'd1) ? port_pins[stage2_port[1]][13:0] : forward_data[port_source[stage2_port[1]][0]][13:0];
  for (genvar more = 0; more < 5; more++) begin : g_more
    assign loop_more_valid[more] = stage2_read[more + 2];
    assign loop_more_length[more] = (port_source[stage2_port[more + 2]] == 2'd0) ? port_data[stage2_port[more + 2]][13:0] :
                                    (port_source[stage2_port[more + 2]] == 2'd1) ? port_pins[stage2_port[more + 2]][13:0] :
                                    forward_data[port_source[stage2_port[more + 2]][0]][13:0];
  end
  assign loop_hold = stage2_valid && !loop_apply && !loop_drop;
  assign loop_valid = stage2_valid;

  // pick a waiting entry in turn, one-hot, from the class after the last one picked
  always_comb begin
    logic [CLASSES-1:0] ready;
    logic               earlier;
    ready = entry_valid & ~entry_flight;
    pick_valid = |ready;
    pick = '0;
    for (int index = 0; index < CLASSES; index++) begin
      // no ready entry from the turn up to this one
      earlier = 1'b0;
      for (int step = 1; step < CLASSES; step++) begin
        for (int turn = 0; turn < CLASSES; turn++) begin
          if ((rotate == 3'(turn)) && (step <= ((index - turn + CLASSES) % CLASSES)) && ready[(index - step + CLASSES) % CLASSES]) begin
            earlier = 1'b1;
          end
        end
      end
      pick_hot[index] = ready[index] && !earlier;
      if (pick_hot[index]) begin
        pick = pick | 3'(index);
      end
    end
  end

  // A NACK goes to its lookup as it arrives, ahead of the turn, so that a replay behind a stream
  // of ACKs of its class keeps the 13-cycle bound. Its reads are made at once. It goes on when
  // it is later than each entry of its class that it would end: the waiting entry, the arrival,
  // the lookup that is one cycle old and the entry in the loop. Each is compared on its own,
  // since "later" modulo 2^16 is not transitive and one summary of the class would let a far
  // stray sequence rank the others. A NACK that goes on counts those it ends as dropped.
  // Otherwise it waits like any arrival, and the turn it took is lost for one cycle.
  assign rush = in_take && in_known && in_nack;

  // compare with every class's waiting entry, so that the late class only selects
  always_comb begin
    for (int index = 0; index < CLASSES; index++) begin
      rush_class_ok[index] = !entry_valid[index] || supersedes(1'b1, in_seq, entry_seq[index]);
    end
  end

  assign rush_beats_arrival = !(arrival_valid && (arrival_class == in_class)) || supersedes(1'b1, in_seq, arrival_seq);
  assign rush_beats_lookup = !(stage1_valid && (stage1_class == in_class)) || supersedes(1'b1, in_seq, stage1_seq);
  assign rush_beats_loop = !(stage2_valid && (stage2_class == in_class)) || supersedes(1'b1, in_seq, stage2_seq);
  assign rush_ok = rush_class_ok[in_class] && rush_beats_arrival && rush_beats_lookup && rush_beats_loop;

  // send an arriving ACK/NACK straight to its lookup when nothing of its class waits
  assign direct = in_take && in_known && !entry_valid[in_class] && !entry_flight[in_class] && !(arrival_valid && (arrival_class == in_class)) && !pick_valid;

  // read the range end's descriptor and, for a NACK, the replayed frame's length in the other SRAM
  // Both reads are made whether or not the descriptors are written yet; the loop takes only
  // those that were written when the reads were made.
  // A waiting entry keeps the low bits of its range end, so that its lookup needs no
  // subtraction after the pick.
  always_comb begin
    logic [6:0] end_low;
    issue_class = (pick_valid && !rush) ? pick : in_class;
    issue_nack = (pick_valid && !rush) ? (|(pick_hot & entry_nack)) : in_nack;
    issue_seq = in_seq;
    end_low = in_nack ? (in_seq[6:0] - 7'd1) : in_seq[6:0];
    if (pick_valid && !rush) begin
      issue_seq = '0;
      end_low = '0;
      for (int index = 0; index < CLASSES; index++) begin
        if (pick_hot[index]) begin
          issue_seq = issue_seq | entry_seq[index];
          end_low = end_low | entry_end_low[index];
        end
      end
    end
    lookup_req = pick_valid || direct || rush;
    lookup_read[1:0] = {issue_nack, 1'b1};
    lookup_port[0] = issue_class ^ end_low[2:0];
    lookup_row[0] = {end_low[2:0], end_low[6:3]};
    lookup_port[1] = issue_class ^ issue_seq[2:0];
    lookup_row[1] = {issue_seq[2:0], issue_seq[6:3]};

    // A waiting NACK also reads the lengths of the five frames after the replayed one from the
    // ports that are free, so that the replay runs on while the read sequencer's own lookups
    // start. An arriving NACK goes without them, which keeps them off the path from the port.
    for (int more = 1; more <= 5; more++) begin
      logic [6:0] more_seq;
      more_seq = issue_seq[6:0] + 7'(more);
      lookup_port[more + 1] = issue_class ^ more_seq[2:0];
      lookup_row[more + 1] = {more_seq[2:0], more_seq[6:3]};
      lookup_read[more + 1] = issue_nack && port_free[issue_class ^ more_seq[2:0]];
    end
  end

  // take both SRAMs or neither
  always_comb begin
    logic [2:0] end_port;
    logic [2:0] seq_port;
    end_port = issue_class ^ (issue_seq[2:0] - 3'd1);
    seq_port = issue_class ^ issue_seq[2:0];
    if (rush) begin
      lookup_grant = port_free[end_port] && port_free[seq_port];
    end else if (pick_valid) begin
      // judge each waiting entry's ports beside the pick
      lookup_grant = 1'b0;
      for (int index = 0; index < CLASSES; index++) begin
        logic [2:0] entry_end_port;
        logic [2:0] entry_seq_port;
        entry_end_port = 3'(index) ^ entry_end_low[index][2:0];
        entry_seq_port = 3'(index) ^ entry_seq[index][2:0];
        if (pick_hot[index] && port_free[entry_end_port] && (!entry_nack[index] || port_free[entry_seq_port])) begin
          lookup_grant = 1'b1;
        end
      end
    end else begin
      lookup_grant = direct && (in_nack ? (port_free[end_port] && port_free[seq_port]) : port_free[seq_port]);
    end
  end

  assign issued = lookup_req && lookup_grant;
  assign pick_issued = pick_valid && !rush && issued;
  assign arrival_issued = issued && (rush || !pick_valid);
  assign rush_issued = rush && issued && rush_ok;
  assign accepted_in = arrival_issued && (rush_ok || direct);

  // Judge which descriptors were written when the reads were made, from the class's window
  // as it stood then, and place the sequence number in that window. Only the loop of the
  // class changes its oldest unacknowledged frame, and the class's previous loop is done by
  // the issue. An ACK/NACK in the window lies at most 2^7 frames past the oldest
  // unacknowledged one, so the low 8 bits suffice; one outside the window is dropped in the
  // loop whatever these say.
  // The place in the window is taken in the lookup cycle from registers, since the class of
  // an arriving ACK/NACK comes late from the port.
  always_ff @(posedge clk) begin
    stage1_oldest <= ack_seq[issue_class];
    stage1_end_low <= issue_seq[7:0] - {7'd0, issue_nack};
    stage1_described <= desc_limit[issue_class];
  end

  // A NACK that goes on in the loop cycle of its own class takes the class's oldest frame in
  // its lookup stage, after that loop.
  always_ff @(posedge clk) begin
    stage1_rushed <= rush_issued && stage2_valid && (stage2_class == in_class);
  end

  assign stage1_base = stage1_rushed ? ack_seq[stage1_class] : stage1_oldest;
  assign stage1_ahead = stage1_seq - stage1_base;
  assign stage1_rel = stage1_ahead[7:0];

  // The loop that a NACK meets in its class can free frames without descriptors, so that the
  // new oldest frame lies one or two past the count taken a cycle earlier. None of its reads is
  // then written. The difference is checked beside the comparisons, against the window, and
  // gates only their results.
  always_comb begin
    logic [7:0] range_end;
    stage1_count = stage1_described - stage1_base[7:0];
    stage1_passed = stage1_count > 8'(WINDOW);
    range_end = (stage1_nack ? (stage1_seq[7:0] - 8'd1) : stage1_seq[7:0]) - stage1_base[7:0];
    stage1_read[0] = !stage1_passed && !(stage1_nack && (stage1_seq[7:0] == stage1_base[7:0])) && (range_end < stage1_count);
    stage1_read[1] = !stage1_passed && stage1_nack && ((stage1_seq[7:0] - stage1_base[7:0]) < stage1_count);
    for (int more = 1; more <= 5; more++) begin
      stage1_read[more + 1] = !stage1_passed && stage1_nack && stage1_asked[more + 1] &&
                              ((stage1_seq[7:0] + 8'(more) - stage1_base[7:0]) < stage1_count);
    end
  end

  // register an ACK/NACK that waits, and judge it against its class's entry in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
      arrival_drop <= 1'b0;
    end else begin
      arrival_valid <= in_take && in_known && !accepted_in;
      arrival_drop <= in_take && !in_known;
    end
  end

  always_ff @(posedge clk) begin
    arrival_class <= in_class;
    arrival_nack <= in_nack;
    arrival_seq <= in_seq;
    arrival_end_low <= in_nack ? (in_seq[6:0] - 7'd1) : in_seq[6:0];
  end

  assign issued_direct = accepted_in;

  // keep one waiting entry a class behind the one in the lookup, the latest of the waiting
  // one, the arrival and the one the loop holds back
  always_comb begin
    logic       keep_waiting;
    logic       arrival_here;
    logic       held_here;
    logic [2:0] held_class;
    next_valid = entry_valid;
    next_nack = entry_nack;
    next_seq_q = entry_seq;
    next_end_low = entry_end_low;
    drop_in = arrival_drop;
    drop_held = 1'b0;
    drop_waiting = 1'b0;
    drop_killed = 1'b0;
    if (pick_issued) begin
      next_valid[pick] = 1'b0;
    end
    held_class = stage2_class;
    for (int index = 0; index < CLASSES; index++) begin
      keep_waiting = entry_valid[index] && !(pick_issued && pick_hot[index]);
      arrival_here = arrival_valid && (arrival_class == 3'(index));
      held_here = loop_hold && (held_class == 3'(index));
      if (rush_issued && (in_class == 3'(index))) begin
        // the NACK replaces the rest of its class
        next_valid[index] = 1'b0;
        drop_waiting = keep_waiting;
        drop_in = drop_in || arrival_here;
        drop_held = drop_held || held_here;
        drop_killed = stage1_valid && (stage1_class == 3'(index));
      end else if (arrival_here && held_here) begin
        if (keep_waiting) begin
          // three of one class: keep the latest, count the two others
          drop_in = 1'b1;
          drop_held = 1'b1;
          if (arrival_beats_waiting && arrival_beats_held) begin
            next_nack[index] = arrival_nack;
            next_seq_q[index] = arrival_seq;
            next_end_low[index] = arrival_end_low;
          end else if (arrival_beats_waiting || !waiting_beats_held) begin
            next_nack[index] = stage2_nack;
            next_seq_q[index] = stage2_seq;
            next_end_low[index] = stage2_end_low;
          end
        end else begin
          next_valid[index] = 1'b1;
          if (arrival_beats_held) begin
            drop_held = 1'b1;
            next_nack[index] = arrival_nack;
            next_seq_q[index] = arrival_seq;
            next_end_low[index] = arrival_end_low;
          end else begin
            drop_in = 1'b1;
            next_nack[index] = stage2_nack;
            next_seq_q[index] = stage2_seq;
            next_end_low[index] = stage2_end_low;
          end
        end
      end else if (arrival_here) begin
        next_valid[index] = 1'b1;
        if (!keep_waiting || arrival_beats_waiting) begin
          drop_in = keep_waiting;
          next_nack[index] = arrival_nack;
          next_seq_q[index] = arrival_seq;
          next_end_low[index] = arrival_end_low;
        end else begin
          drop_in = 1'b1;
        end
      end else if (held_here) begin
        next_valid[index] = 1'b1;
        if (!keep_waiting) begin
          next_nack[index] = stage2_nack;
          next_seq_q[index] = stage2_seq;
          next_end_low[index] = stage2_end_low;
        end else if (!waiting_beats_held) begin
          drop_held = 1'b1;
          next_nack[index] = stage2_nack;
          next_seq_q[index] = stage2_seq;
          next_end_low[index] = stage2_end_low;
        end else begin
          drop_held = 1'b1;
        end
      end
    end
  end

  // compare the three candidates of a class in parallel
  assign arrival_beats_waiting = supersedes(arrival_nack, arrival_seq, entry_seq[arrival_class]);
  assign arrival_beats_held = supersedes(arrival_nack, arrival_seq, stage2_seq);
  assign waiting_beats_held = supersedes(entry_nack[stage2_class], entry_seq[stage2_class], stage2_seq);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_flight <= '0;
    end else begin
      entry_valid <= next_valid;
      if (stage2_valid) begin
        entry_flight[stage2_class] <= 1'b0;
      end
      if (pick_issued || accepted_in) begin
        entry_flight[issue_class] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_nack <= next_nack;
    entry_seq <= next_seq_q;
    entry_end_low <= next_end_low;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate <= '0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      if (pick_issued) begin
        rotate <= 3'((32'(pick) + 1) % CLASSES);
      end
      stage1_valid <= pick_issued || accepted_in;
      stage2_valid <= stage1_valid && !(rush_issued && (stage1_class == in_class));
    end
  end

  always_ff @(posedge clk) begin
    stage1_class <= issue_class;
    for (int index = 0; index < CLASSES; index++) begin
      stage1_select[index] <= (issue_class == 3'(index));
    end
    stage1_nack <= issue_nack;
    stage1_seq <= issue_seq;
    stage1_port <= lookup_port;
    stage1_asked <= lookup_read;
    stage2_class <= stage1_class;
    for (int copy = 0; copy < 3; copy++) begin
      for (int index = 0; index < CLASSES; index++) begin
        stage2_select[copy][index] <= (stage1_class == 3'(index));
      end
    end
    stage2_rel <= stage1_rel;
    stage2_rel_end <= lookup_rel_end;
    stage2_far <= (stage1_ahead[SEQ_BITS-1:8] != '0);
    stage2_next_seq <= stage1_nack ? stage1_seq : (stage1_seq + 16'd1);
    stage2_nack <= stage1_nack;
    stage2_seq <= stage1_seq;
    stage2_end_low <= stage1_nack ? (stage1_seq[6:0] - 7'd1) : stage1_seq[6:0];
    stage2_read <= stage1_read;
    stage2_port <= stage1_port;
  end


  // pulse once for each ACK/NACK dropped or replaced
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_flags <= '0;
    end else begin
      drop_flags <= {drop_killed, drop_waiting, drop_in, drop_held, stage2_valid && loop_drop};
    end
  end

  assign drops_new = 3'(drop_flags[4]) + 3'(drop_flags[3]) + 3'(drop_flags[2]) + 3'(drop_flags[1]) + 3'(drop_flags[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drops_pending <= '0;
      ack_dropped <= 1'b0;
    end else begin
      ack_dropped <= (drops_pending != '0) || (drops_new != '0);
      drops_pending <= drops_pending + {1'b0, drops_new} - {3'b000, (drops_pending != '0) || (drops_new != '0)};
    end
  end

  // check that drops never pile up and that a class has one lookup at a time
  drops_bounded : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) drops_pending < 4'd12);
  for (genvar index = 0; index < CLASSES; index++) begin : g_check
    end_low_kept : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !entry_valid[index] || (entry_end_low[index] == (entry_nack[index] ? (entry_seq[index][6:0] - 7'd1) : entry_seq[index][6:0])));
  end
  oldest_kept : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !stage1_valid || (stage1_base == ack_seq[stage1_class]));
  passed_when_rushed : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !(stage1_valid && stage1_passed) || (stage1_rushed && (desc_limit[stage1_class] == stage1_base[7:0])));
  one_lookup_a_class : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !(pick_issued || accepted_in) || !entry_flight[issue_class] || rush_issued);

endmodule
