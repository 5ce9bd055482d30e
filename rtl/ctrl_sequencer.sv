// Read sequencer and egress decision
module ctrl_sequencer
  import tridacna_pkg::*;
#(
  parameter int CLASSES = 8
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   chains_ready,

  // configuration and credits
  input  logic [7:0]                             cfg_express,
  input  logic [1:0]                             cfg_add_frag,
  input  logic [5:0]                             cfg_credits,
  input  logic                                   credit_return,

  // ingress cell of this slot and its bank
  input  logic                                   cell_valid,
  input  logic                                   cell_sop,
  input  logic                                   cell_eop,
  input  logic [5:0]                             cell_bytes,
  input  logic [2:0]                             cell_class,
  input  logic [PTR_BITS-1:0]                    cell_ptr,
  input  logic [SEQ_BITS-1:0]                    cell_seq,

  // class chains
  input  logic [CLASSES-1:0][9:0]                run_count,
  input  logic [CLASSES-1:0]                     tail_valid,
  input  logic [CLASSES-1:0][PTR_BITS-1:0]       tail_ptr,
  input  logic [CLASSES-1:0][SEQ_BITS-1:0]       desc_limit,
  input  logic [CLASSES-1:0][1:0]                young_valid,
  input  logic [CLASSES-1:0][1:0]                young_ended,
  input  logic [CLASSES-1:0][1:0][7:0]           young_cells,
  input  logic [CLASSES-1:0][1:0][13:0]          young_length,
  input  logic [CLASSES-1:0]                     desc_write,
  input  logic [CLASSES-1:0][SEQ_BITS-1:0]       desc_seq,
  input  logic [CLASSES-1:0][13:0]               desc_length,

  // acknowledge loop
  input  logic                                   loop_busy,
  input  logic [2:0]                             loop_class,
  input  logic                                   loop_nack,
  input  logic [SEQ_BITS-1:0]                    loop_seq,
  input  logic                                   cmd_valid,
  input  logic [2:0]                             cmd_class,
  input  logic                                   cmd_rewind,
  input  logic [SEQ_BITS-1:0]                    cmd_ack_seq,
  input  logic [SEQ_BITS-1:0]                    cmd_bound,
  input  logic [SEQ_BITS-1:0]                    cmd_seq,
  input  logic [1:0]                             cmd_known,
  input  logic [PTR_BITS-1:0]                    cmd_first0,
  input  logic [PTR_BITS-1:0]                    cmd_first1,
  input  logic [9:0]                             cmd_count,
  input  logic                                   cmd_length_valid,
  input  logic [13:0]                            cmd_length,
  output logic [CLASSES-1:0]                     busy,
  output logic [CLASSES-1:0][SEQ_BITS-1:0]       busy_seq,
  output logic [CLASSES-1:0][SEQ_BITS-1:0]       sent_limit,

  // link chase
  output logic                                   chase_req,
  output logic [PTR_BITS-1:0]                    chase_ptr,
  input  logic                                   chase_grant,
  input  logic                                   chase_response_valid,
  input  logic [19:0]                            chase_response_data,

  // descriptor length lookups
  output logic                                   length_req,
  output logic [2:0]                             length_port,
  output logic [6:0]                             length_row,
  input  logic                                   length_grant,
  input  logic [7:0][63:0]                       port_data,

  // banks
  input  logic [SLICES-1:0]                      read_allowed,
  input  logic                                   writes_possible,
  input  logic [3:0]                             slot_read,

  // read request and bypass decision
  output logic                                   read_valid,
  output logic [PTR_BITS-1:0]                    read_ptr,

  // egress command
  output logic                                   eg_valid,
  output logic                                   eg_from_buffer,
  output logic                                   eg_sop,
  output logic                                   eg_eop,
  output logic [5:0]                             eg_bytes,
  output logic [2:0]                             eg_class,
  output logic [SEQ_BITS-1:0]                    eg_seq,
  output logic                                   eg_replay,
  output logic                                   eg_preempt,
  output logic                                   eg_frag_start,
  output logic                                   eg_frag_end,
  output logic [1:0]                             eg_frag_count
);

  typedef struct packed {
    logic                sop;
    logic                eop;
    logic [5:0]          bytes;
    logic [2:0]          cls;
    logic [SEQ_BITS-1:0] seq;
    logic                replay;
    logic                preempt;
    logic                frag_start;
    logic                frag_end;
    logic [1:0]          frag_count;
    logic                last_read;
    logic                express_start;
  } meta_t;

  typedef struct packed {
    logic  valid;
    logic  from_buffer;
    meta_t meta;
  } command_t;

  localparam int META_DEPTH = 5;
  localparam int LENGTHS = 3;
  localparam logic [1:0] KNOWN_NONE = 2'd0;
  localparam logic [1:0] KNOWN_ONE = 2'd1;
  localparam logic [1:0] KNOWN_TWO = 2'd2;
  localparam logic [1:0] KNOWN_ANCHOR = 2'd3;

  // send positions by class
  logic [PTR_BITS-1:0]  position_first [CLASSES];
  logic [PTR_BITS-1:0]  position_second [CLASSES];
  logic [1:0]           position_known [CLASSES];
  logic [SEQ_BITS-1:0]  position_seq [CLASSES];
  logic [9:0]           sent_count [CLASSES];
  logic [SEQ_BITS-1:0]  limit [CLASSES];
  logic [CLASSES-1:0]   fill_pending;
  logic [LENGTHS-1:0]   length_valid [CLASSES];
  logic [13:0]          length_value [CLASSES][LENGTHS];

  // rewinds waiting for the end of the class's frame on the egress
  logic [CLASSES-1:0]   rewind_valid;
  logic [PTR_BITS-1:0]  rewind_first [CLASSES];
  logic [PTR_BITS-1:0]  rewind_second [CLASSES];
  logic [1:0]           rewind_known [CLASSES];
  logic [SEQ_BITS-1:0]  rewind_seq [CLASSES];
  logic [9:0]           rewind_count [CLASSES];
  logic [CLASSES-1:0]   rewind_length_valid;
  logic [13:0]          rewind_length [CLASSES];

  // pointer window of the class being read
  logic                 window_valid;
  logic [2:0]           window_class;
  logic [PTR_BITS-1:0]  window_cell [4];
  logic [2:0]           window_count;
  logic                 window_anchor_valid;
  logic [PTR_BITS-1:0]  window_anchor;
  logic [9:0]           window_unsent;

  // link chase in flight
  logic                 chase1_valid;
  logic                 chase1_live;
  logic [2:0]           chase1_class;
  logic                 chase2_valid;
  logic                 chase2_live;
  logic [2:0]           chase2_class;

  // length lookups in flight
  logic                 look_wait1;
  logic                 look_wait2;
  logic [2:0]           look_class1;
  logic [2:0]           look_class2;
  logic [SEQ_BITS-1:0]  look_seq1;
  logic [SEQ_BITS-1:0]  look_seq2;
  logic [2:0]           look_port1;
  logic [2:0]           look_port2;
  logic [2:0]           look_rotate;

  // frame on the read track
  logic                 reading_active;
  logic [2:0]           reading_class;
  logic [SEQ_BITS-1:0]  reading_seq;
  logic [7:0]           reading_cell;
  logic                 reading_length_known;
  logic [13:0]          reading_length;
  logic                 reading_replay;
  logic                 reading_preempt;
  logic [1:0]           reading_frag_count;
  logic [7:0]           reading_frag_cells;
  logic [1:0]           reading_add_frag;

  // suspended frame
  logic                 suspended_valid;
  logic [2:0]           suspended_class;
  logic [SEQ_BITS-1:0]  suspended_seq;
  logic [7:0]           suspended_cell;
  logic                 suspended_length_known;
  logic [13:0]          suspended_length;
  logic                 suspended_replay;
  logic [1:0]           suspended_frag_count;
  logic [1:0]           suspended_add_frag;

  // egress track and bypassed frame
  logic                 track_read;
  logic                 bypass_active;
  logic [2:0]           bypass_class;
  logic [SEQ_BITS-1:0]  bypass_seq;
  logic [7:0]           bypass_cells;
  logic                 bypass_preempt;
  logic [1:0]           bypass_add_frag;
  logic                 bypass_run;

  // read-ahead behind a bypassed frame and its discard
  logic                 ahead_active;
  logic                 ahead_done;
  logic [9:0]           saved_sent;
  logic [SEQ_BITS-1:0]  saved_seq;
  logic [SEQ_BITS-1:0]  saved_limit;
  logic [LENGTHS-1:0]   saved_length_valid;
  logic [13:0]          saved_length_value [LENGTHS];
  logic [2:0]           discard_count;

  // egress buffer, command metadata and credits
  logic [2:0]           buffered;
  meta_t                meta_fifo [META_DEPTH];
  logic [2:0]           meta_count;
  command_t             stage [4];
  logic signed [9:0]    credit;
  logic                 ready_seen;

  // class counts
  logic [9:0]           unsent [CLASSES];
  logic [CLASSES-1:0]   waiting;
  logic [CLASSES-1:0]   replaying;
  logic [2:0]           outstanding;
  logic                 available;
  logic signed [9:0]    room;
  logic                 any_waiting;

  // egress decision
  logic                 do_discard;
  logic                 do_pop;
  logic                 do_bypass;
  logic                 bypass_start;
  logic                 cut_bypass;
  logic                 fail_bypass;
  logic                 commit;
  logic                 track_next;
  logic                 new_frame_ok;
  logic [13:0]          cell_length;
  logic                 cell_rest_ok;

  // frame selection
  logic                 ahead_mode;
  logic                 select_valid;
  logic [2:0]           select_class;
  logic                 select_resume;
  logic                 express_valid;
  logic [2:0]           express_class;

  // read decision
  logic                 chase_arrive;
  logic                 fill_arrive;
  logic [PTR_BITS-1:0]  own_cell [6];
  logic [2:0]           own_count;
  logic                 frame_valid;
  logic [2:0]           frame_class;
  logic                 frame_new;
  logic                 frame_resume;
  logic                 frame_cut;
  logic                 cut_now;
  logic                 frame_switch;
  logic                 frame_go;
  logic                 switch_block;
  logic [9:0]           old_beyond;
  logic                 old_chase_out;
  logic [SEQ_BITS-1:0]  frame_seq;
  logic [7:0]           frame_cell;
  logic                 frame_length_known;
  logic [13:0]          frame_length;
  logic                 frame_young;
  logic                 frame_young_slot;
  logic                 frame_replay;
  logic                 frame_preempt;
  logic [1:0]           frame_frag_count;
  logic [7:0]           frame_frag_cells;
  logic [1:0]           frame_add_frag;
  logic                 frame_frag_start;
  logic                 frame_ready;
  logic [PTR_BITS-1:0]  source_cell [6];
  logic [2:0]           source_count;
  logic [9:0]           source_unsent;
  logic                 source_anchor_valid;
  logic [PTR_BITS-1:0]  source_anchor;
  logic                 source_chase_out;
  logic [2:0]           source_class;
  logic [9:0]           source_beyond;
  logic                 tail_take;
  logic                 cut_legal;
  logic                 patchable;
  logic                 credit_ok;
  logic                 read_go;
  logic                 cell_last;
  logic [5:0]           cell_out_bytes;
  meta_t                read_meta;
  logic                 frame_end;

  // window after the read
  logic [2:0]           next_window_class;
  logic                 next_window_valid;
  logic [PTR_BITS-1:0]  rest_cell [6];
  logic [2:0]           rest_count;
  logic [9:0]           rest_unsent;
  logic [9:0]           beyond;
  logic                 rest_anchor_valid;
  logic [PTR_BITS-1:0]  rest_anchor;
  logic                 append_here;

  // length lookup choice
  logic                 look_go;
  logic [2:0]           look_class;
  logic [SEQ_BITS-1:0]  look_seq;
  logic                 look_arrive;
  logic [13:0]          look_length;

  // egress command and credits
  command_t             slot_command;
  meta_t                bypass_meta;
  logic signed [9:0]    credit_next;
  logic [5:0]           credit_load;
  logic                 fail_discard;

  // position changes and frame ends
  logic                 reading_live_known;
  logic [13:0]          reading_live_length;
  logic                 cmd_here;
  logic                 cmd_apply;
  logic                 cmd_defer;
  logic                 cmd_moves;
  logic                 rewind_apply_now;
  logic [2:0]           end_class;
  logic                 end_now;

  // window write-back and cached lengths
  logic [2:0]           old_class;
  logic                 write_back;
  logic [PTR_BITS-1:0]  leave_first;
  logic [PTR_BITS-1:0]  leave_second;
  logic [1:0]           leave_known;
  logic                 leave_fill;
  logic [SEQ_BITS-1:0]  position_seq_next [CLASSES];
  logic [CLASSES-1:0]   length_shift;
  logic [CLASSES-1:0]   length_reset;
  logic [CLASSES-1:0]   length_reset_valid;
  logic [13:0]          length_reset_value [CLASSES];
  logic [SEQ_BITS-1:0]  desc_offset [CLASSES];
  logic [SEQ_BITS-1:0]  look_offset [CLASSES];

  // derived counts

  always_comb begin
    for (int index = 0; index < CLASSES; index++) begin
      logic [SEQ_BITS-1:0] ahead;
      unsent[index] = run_count[index] - sent_count[index];
      waiting[index] = (unsent[index] != '0);
      ahead = limit[index] - position_seq[index];
      replaying[index] = (ahead != '0) && !ahead[SEQ_BITS-1];
    end
    any_waiting = |waiting;
    outstanding = buffered + {2'b0, slot_read[0]} + {2'b0, slot_read[1]} + {2'b0, slot_read[2]} + {2'b0, slot_read[3]};
    available = (buffered != '0) || slot_read[0];
    room = credit + $signed({7'd0, outstanding});
  end

  // egress decision for this slot

  assign cell_length = (cell_bytes == '0) ? 14'd64 : {8'd0, cell_bytes};
  assign cell_rest_ok = !cell_eop || (cell_length >= 14'd60);

  always_comb begin
    new_frame_ok = cell_valid && cell_sop && !waiting[cell_class] && !busy[cell_class] && (credit > 0) && !suspended_valid;
    if (!bypass_run) begin
      new_frame_ok = new_frame_ok && (outstanding == '0) && !any_waiting && !ahead_active && !reading_active;
    end
  end

  always_comb begin
    do_discard = 1'b0;
    do_pop = 1'b0;
    do_bypass = 1'b0;
    bypass_start = 1'b0;
    cut_bypass = 1'b0;
    fail_bypass = 1'b0;
    commit = 1'b0;
    track_next = track_read;
    if (!chains_ready) begin
      track_next = 1'b0;
    end else if (discard_count != '0) begin
      do_discard = available;
    end else if (!track_read) begin
      if (bypass_active) begin
        if (cell_valid) begin
          if (bypass_preempt && available && meta_fifo[0].express_start && bypass_run && (bypass_cells >= {6'd0, bypass_add_frag} + 8'd1) && cell_rest_ok && (room > 0)) begin
            cut_bypass = 1'b1;
            do_pop = 1'b1;
            commit = 1'b1;
            track_next = 1'b1;
          end else if (room > 0) begin
            do_bypass = 1'b1;
          end else begin
            fail_bypass = 1'b1;
            track_next = 1'b1;
          end
        end
      end else if (available && (room > 0)) begin
        do_pop = 1'b1;
        commit = 1'b1;
        track_next = 1'b1;
      end else if (new_frame_ok) begin
        do_bypass = 1'b1;
        bypass_start = 1'b1;
      end
    end else begin
      if (available && (room > 0)) begin
        do_pop = 1'b1;
      end else if ((outstanding == '0) && !reading_active && !suspended_valid && !any_waiting) begin
        track_next = 1'b0;
        if (new_frame_ok) begin
          do_bypass = 1'b1;
          bypass_start = 1'b1;
        end
      end
    end
  end

  // frame selection on the read track

  assign ahead_mode = !track_next;

  always_comb begin
    logic [CLASSES-1:0] eligible;
    logic               found_replay;
    logic               found_express;
    logic               found_other;
    logic [2:0]         replay_class;
    logic [2:0]         express_any;
    logic [2:0]         other_class;
    for (int index = 0; index < CLASSES; index++) begin
      eligible[index] = waiting[index] && !(suspended_valid && (suspended_class == 3'(index))) && !(bypass_active && (bypass_class == 3'(index))) && !(reading_active && (reading_class == 3'(index)));
    end
    found_replay = 1'b0;
    found_express = 1'b0;
    found_other = 1'b0;
    replay_class = '0;
    express_any = '0;
    other_class = '0;
    for (int index = CLASSES - 1; index >= 0; index--) begin
      if (eligible[index] && cfg_express[index] && replaying[index]) begin
        found_replay = 1'b1;
        replay_class = 3'(index);
      end
      if (eligible[index] && cfg_express[index]) begin
        found_express = 1'b1;
        express_any = 3'(index);
      end
      if (eligible[index]) begin
        found_other = 1'b1;
        other_class = 3'(index);
      end
    end
    express_valid = found_replay || found_express;
    express_class = found_replay ? replay_class : express_any;
    select_resume = 1'b0;
    if (express_valid) begin
      select_valid = 1'b1;
      select_class = express_class;
    end else if (suspended_valid) begin
      select_valid = 1'b1;
      select_class = suspended_class;
      select_resume = 1'b1;
    end else begin
      select_valid = found_other;
      select_class = other_class;
    end
  end

  // pointer windows

  assign chase_arrive = chase2_valid && chase2_live && chase_response_valid;
  assign fill_arrive = chase_arrive && fill_pending[chase2_class];

  // line up the window with an arriving chase
  always_comb begin
    for (int index = 0; index < 6; index++) begin
      own_cell[index] = '0;
    end
    for (int index = 0; index < 4; index++) begin
      own_cell[index] = window_cell[index];
    end
    own_count = window_count;
    if (chase_arrive && !fill_pending[chase2_class] && window_valid && (chase2_class == window_class)) begin
      own_cell[window_count] = chase_response_data[9:0];
      own_cell[window_count + 3'd1] = chase_response_data[19:10];
      own_count = window_count + 3'd2;
    end
  end

  // read decision for slot t + 4

  // the frame's length from its descriptor or from its class's newest frames
  function automatic logic [7:0] cells_of(input logic [13:0] length);
    logic [14:0] rounded;
    rounded = {1'b0, length} + 15'd63;
    return rounded[13:6];
  endfunction

  always_comb begin
    patchable = 1'b0;
    for (int index = 0; index < META_DEPTH; index++) begin
      if ((3'(index) < meta_count) && meta_fifo[index].last_read) begin
        patchable = 1'b1;
      end
    end
    for (int index = 0; index < 3; index++) begin
      if (stage[index].meta.last_read) begin
        patchable = 1'b1;
      end
    end
  end

  always_comb begin
    logic [SEQ_BITS-1:0] young_offset;
    logic [13:0]         sent_bytes;
    logic                remaining_ok;
    logic [SEQ_BITS-1:0] reading_offset;
    logic [2:0]          start_class;

    start_class = select_class;
    frame_valid = 1'b0;
    frame_class = reading_class;
    frame_new = 1'b0;
    frame_resume = 1'b0;
    frame_cut = 1'b0;
    frame_seq = reading_seq;
    frame_cell = reading_cell;
    frame_length_known = reading_length_known;
    frame_length = reading_length;
    frame_replay = reading_replay;
    frame_preempt = reading_preempt;
    frame_frag_count = reading_frag_count;
    frame_frag_cells = reading_frag_cells;
    frame_add_frag = reading_add_frag;
    frame_frag_start = 1'b0;
    cut_legal = 1'b0;

    // judge a cut of the preemptable frame on the read track
    reading_offset = reading_seq - desc_limit[reading_class];
    sent_bytes = {reading_cell[7:0], 6'd0};
    remaining_ok = 1'b0;
    if (reading_length_known) begin
      remaining_ok = reading_length >= (sent_bytes + 14'd60);
    end else if ((reading_offset <= 16'd1) && young_valid[reading_class][reading_offset[0]]) begin
      if (young_ended[reading_class][reading_offset[0]]) begin
        remaining_ok = young_length[reading_class][reading_offset[0]] >= (sent_bytes + 14'd60);
      end else begin
        remaining_ok = young_cells[reading_class][reading_offset[0]] > reading_cell;
      end
    end
    cut_legal = reading_active && reading_preempt && !suspended_valid && express_valid && !ahead_mode && !ahead_active && patchable && remaining_ok && (reading_frag_cells >= ({6'd0, reading_add_frag} + 8'd1));

    if (reading_active && !cut_legal) begin
      frame_valid = 1'b1;
    end else if (ahead_mode && ahead_active && !((select_class == reading_class) && !select_resume && select_valid && !rewind_valid[reading_class])) begin
      frame_valid = 1'b0;
    end else if (cut_legal || (!reading_active && select_valid)) begin
      frame_valid = 1'b1;
      frame_cut = cut_legal;
      start_class = cut_legal ? express_class : select_class;
      frame_class = start_class;
      if (!cut_legal && select_resume) begin
        frame_resume = 1'b1;
        frame_seq = suspended_seq;
        frame_cell = suspended_cell;
        frame_length_known = suspended_length_known;
        frame_length = suspended_length;
        frame_replay = suspended_replay;
        frame_preempt = 1'b1;
        frame_frag_count = suspended_frag_count;
        frame_frag_cells = 8'd0;
        frame_add_frag = suspended_add_frag;
        frame_frag_start = 1'b1;
      end else begin
        frame_new = 1'b1;
        frame_seq = position_seq[start_class];
        frame_cell = 8'd0;
        frame_length_known = length_valid[start_class][0];
        frame_length = length_value[start_class][0];
        frame_replay = replaying[start_class];
        frame_preempt = !cfg_express[start_class];
        frame_frag_count = 2'd0;
        frame_frag_cells = 8'd0;
        frame_add_frag = cfg_add_frag;
        frame_frag_start = 1'b0;
      end
    end

    // follow a frame that has no descriptor yet
    young_offset = frame_seq - desc_limit[frame_class];
    frame_young = (young_offset <= 16'd1) && young_valid[frame_class][young_offset[0]];
    frame_young_slot = young_offset[0];
    if (frame_young && young_ended[frame_class][frame_young_slot] && !frame_length_known) begin
      frame_length_known = 1'b1;
      frame_length = young_length[frame_class][frame_young_slot];
    end
    frame_ready = frame_length_known || frame_young;
  end

  // choose where the frame's cells come from
  always_comb begin
    logic [1:0] known;
    known = position_known[frame_class];
    old_chase_out = chase1_valid && chase1_live && (chase1_class == window_class) && !fill_pending[chase1_class];
    old_beyond = window_unsent - {7'd0, own_count} - (old_chase_out ? 10'd2 : 10'd0);

    // keep the window until its class's first unsent cell is known or on its way
    switch_block = frame_valid && window_valid && (window_class != frame_class) && (own_count == '0) && (old_beyond >= 10'd2) && !old_chase_out;
    frame_go = frame_valid && !switch_block;
    frame_switch = frame_go && !(window_valid && (window_class == frame_class));
    for (int index = 0; index < 6; index++) begin
      source_cell[index] = own_cell[index];
    end
    source_count = own_count;
    source_unsent = window_unsent;
    source_anchor_valid = window_anchor_valid;
    source_anchor = window_anchor;
    source_chase_out = old_chase_out;
    if (frame_switch) begin
      known = position_known[frame_class];
      for (int index = 0; index < 6; index++) begin
        source_cell[index] = '0;
      end
      source_count = '0;
      source_anchor_valid = 1'b0;
      source_anchor = position_first[frame_class];
      source_unsent = unsent[frame_class];
      source_chase_out = chase1_valid && chase1_live && (chase1_class == frame_class) && fill_pending[frame_class];
      if (known == KNOWN_ANCHOR) begin
        source_anchor_valid = 1'b1;
      end else if (known != KNOWN_NONE) begin
        source_cell[0] = position_first[frame_class];
        source_cell[1] = position_second[frame_class];
        source_count = (known == KNOWN_TWO) ? 3'd2 : 3'd1;
        source_anchor = position_first[frame_class];
      end
      if (fill_arrive && (chase2_class == frame_class)) begin
        source_cell[source_count] = chase_response_data[9:0];
        source_cell[source_count + 3'd1] = chase_response_data[19:10];
        source_count = source_count + 3'd2;
      end
      if ({7'd0, source_count} > source_unsent) begin
        source_count = source_unsent[2:0];
      end
    end

    // take the newest cell straight from the class's tail
    source_class = frame_switch ? frame_class : window_class;
    source_beyond = source_unsent - {7'd0, source_count} - (source_chase_out ? 10'd2 : 10'd0);
    tail_take = (frame_switch || window_valid) && (source_beyond == 10'd1) && !source_chase_out && (source_count < 3'd4) && tail_valid[source_class];
    if (tail_take) begin
      source_cell[source_count] = tail_ptr[source_class];
      source_count = source_count + 3'd1;
    end
  end

  // read the frame's next cell when everything is in hand
  // keep a credit for the ingress cell whether or not it is bypassed
  assign credit_ok = (credit - $signed({9'd0, cell_valid})) > 0;

  always_comb begin
    logic                loop_clash;
    logic [SEQ_BITS-1:0] ahead_of_loop;
    ahead_of_loop = loop_seq - frame_seq;
    loop_clash = loop_busy && (loop_class == frame_class) && frame_new && (loop_nack || !ahead_of_loop[SEQ_BITS-1]);
    read_go = chains_ready && frame_go && frame_ready && (source_count != '0) && credit_ok && !fail_bypass && (discard_count == '0) && !loop_clash;
    read_go = read_go && ((outstanding - {2'b0, do_pop | do_discard}) < 3'd4);
    read_go = read_go && (read_allowed[source_cell[0][PTR_BITS-1:INDEX_BITS]] || !writes_possible);
    read_go = read_go && !(commit && ahead_done && rewind_valid[reading_class]);
    if (ahead_mode && !ahead_active && !frame_new) begin
      read_go = 1'b0;
    end
  end

  assign read_valid = read_go;
  assign read_ptr = source_cell[0];

  // describe the cell for the egress
  always_comb begin
    if (frame_length_known) begin
      cell_last = (frame_cell == (cells_of(frame_length) - 8'd1));
      cell_out_bytes = frame_length[5:0];
    end else begin
      cell_last = frame_young && young_ended[frame_class][frame_young_slot] && (frame_cell == (young_cells[frame_class][frame_young_slot] - 8'd1));
      cell_out_bytes = young_length[frame_class][frame_young_slot][5:0];
    end
    read_meta.sop = (frame_cell == 8'd0);
    read_meta.eop = cell_last;
    read_meta.bytes = cell_last ? cell_out_bytes : 6'd0;
    read_meta.cls = frame_class;
    read_meta.seq = frame_seq;
    read_meta.replay = frame_replay;
    read_meta.preempt = frame_preempt;
    read_meta.frag_start = frame_frag_start;
    read_meta.frag_end = 1'b0;
    read_meta.frag_count = frame_preempt ? frame_frag_count : 2'd0;
    read_meta.last_read = 1'b1;
    read_meta.express_start = !frame_preempt && (frame_cell == 8'd0);
  end

  assign frame_end = read_go && cell_last;
  assign cut_now = frame_cut && read_go;

  // window after the read

  assign next_window_class = frame_go ? frame_class : window_class;
  assign next_window_valid = frame_go || window_valid;
  assign append_here = cell_valid && !do_bypass && (cell_class == next_window_class);

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      rest_cell[index] = '0;
    end
    if (read_go) begin
      for (int index = 0; index < 5; index++) begin
        rest_cell[index] = source_cell[index + 1];
      end
      rest_count = source_count - 3'd1;
      rest_unsent = source_unsent - 10'd1;
      rest_anchor_valid = 1'b1;
      rest_anchor = source_cell[0];
    end else begin
      for (int index = 0; index < 6; index++) begin
        rest_cell[index] = source_cell[index];
      end
      rest_count = source_count;
      rest_unsent = source_unsent;
      rest_anchor_valid = source_anchor_valid;
      rest_anchor = source_anchor;
    end
  end

  // chase the last known cell's word whether or not a cell is read, to keep the loop short
  always_comb begin
    beyond = source_unsent - {7'd0, source_count} - (source_chase_out ? 10'd2 : 10'd0);
    chase_req = next_window_valid && (beyond >= 10'd2) && !source_chase_out && (source_count <= 3'd2) && ((source_count != '0) || source_anchor_valid);
    if (source_count != '0) begin
      chase_ptr = source_cell[source_count - 3'd1];
    end else begin
      chase_ptr = source_anchor;
    end
  end

  // descriptor length lookups

  function automatic logic described(input logic [SEQ_BITS-1:0] seq, input logic [SEQ_BITS-1:0] limit_seq);
    logic [SEQ_BITS-1:0] ahead;
    ahead = limit_seq - seq;
    return (ahead != '0) && !ahead[SEQ_BITS-1];
  endfunction

  function automatic logic in_flight(input logic [2:0] cls, input logic [SEQ_BITS-1:0] seq);
    return (look_wait1 && (look_class1 == cls) && (look_seq1 == seq)) || (look_wait2 && (look_class2 == cls) && (look_seq2 == seq));
  endfunction

  // look up waiting classes' next frames, nearest first and the window class first
  always_comb begin
    logic               found;
    logic [2:0]         candidate;
    logic [SEQ_BITS-1:0] wanted;
    found = 1'b0;
    look_class = window_class;
    look_seq = position_seq[window_class];
    candidate = look_rotate;
    wanted = position_seq[window_class];
    for (int depth = 0; depth < LENGTHS; depth++) begin
      wanted = position_seq[window_class] + 16'(depth);
      if (!found && window_valid && waiting[window_class] && !length_valid[window_class][depth] && described(wanted, desc_limit[window_class]) && !in_flight(window_class, wanted)) begin
        found = 1'b1;
        look_class = window_class;
        look_seq = wanted;
      end
      for (int step = 0; step < CLASSES; step++) begin
        candidate = 3'((32'(look_rotate) + step) % CLASSES);
        wanted = position_seq[candidate] + 16'(depth);
        if (!found && waiting[candidate] && !length_valid[candidate][depth] && described(wanted, desc_limit[candidate]) && !in_flight(candidate, wanted)) begin
          found = 1'b1;
          look_class = candidate;
          look_seq = wanted;
        end
      end
    end
    look_go = found;
    length_req = look_go;
    length_port = look_class ^ {2'b00, look_seq[0]};
    length_row = {look_seq[0], look_seq[6:1]};
  end

  assign look_arrive = look_wait2;
  assign look_length = port_data[look_port2][13:0];

  // busy frames for the acknowledge loop

  always_comb begin
    for (int index = 0; index < CLASSES; index++) begin
      busy[index] = 1'b0;
      busy_seq[index] = reading_seq;
      if ((reading_active || ahead_active) && (reading_class == 3'(index))) begin
        busy[index] = 1'b1;
        busy_seq[index] = reading_seq;
      end
      if (suspended_valid && (suspended_class == 3'(index))) begin
        busy[index] = 1'b1;
        busy_seq[index] = suspended_seq;
      end
      if (bypass_active && (bypass_class == 3'(index))) begin
        busy[index] = 1'b1;
        busy_seq[index] = bypass_seq;
      end
      sent_limit[index] = limit[index];
    end
  end

  // egress command

  always_comb begin
    bypass_meta.sop = cell_sop;
    bypass_meta.eop = cell_eop;
    bypass_meta.bytes = cell_eop ? cell_bytes : 6'd0;
    bypass_meta.cls = cell_class;
    bypass_meta.seq = cell_seq;
    bypass_meta.replay = 1'b0;
    bypass_meta.preempt = bypass_start ? !cfg_express[cell_class] : bypass_preempt;
    bypass_meta.frag_start = 1'b0;
    bypass_meta.frag_end = 1'b0;
    bypass_meta.frag_count = 2'd0;
    bypass_meta.last_read = 1'b0;
    bypass_meta.express_start = 1'b0;
    slot_command.valid = do_bypass || do_pop;
    slot_command.from_buffer = do_pop || do_discard;
    slot_command.meta = do_bypass ? bypass_meta : meta_fifo[0];
    if (do_pop && cut_now && meta_fifo[0].last_read) begin
      slot_command.meta.frag_end = 1'b1;
    end
    if (read_go) begin
      slot_command.meta.last_read = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        stage[index] <= '0;
      end
    end else begin
      stage[0] <= slot_command;
      for (int index = 1; index < 4; index++) begin
        stage[index] <= stage[index - 1];
        if (read_go) begin
          stage[index].meta.last_read <= 1'b0;
        end
        if (cut_now && stage[index - 1].meta.last_read) begin
          stage[index].meta.frag_end <= 1'b1;
        end
      end
      if (cut_bypass) begin
        stage[1].meta.frag_end <= 1'b1;
      end
    end
  end

  assign eg_valid = stage[3].valid;
  assign eg_from_buffer = stage[3].from_buffer;
  assign eg_sop = stage[3].meta.sop;
  assign eg_eop = stage[3].meta.eop;
  assign eg_bytes = stage[3].meta.bytes;
  assign eg_class = stage[3].meta.cls;
  assign eg_seq = stage[3].meta.seq;
  assign eg_replay = stage[3].meta.replay;
  assign eg_preempt = stage[3].meta.preempt;
  assign eg_frag_start = stage[3].meta.frag_start;
  assign eg_frag_end = stage[3].meta.frag_end;
  assign eg_frag_count = stage[3].meta.frag_count;

  // metadata of committed reads, in buffer order

  always_ff @(posedge clk) begin
    logic [2:0] fill;
    meta_t      shifted [META_DEPTH];
    for (int index = 0; index < META_DEPTH; index++) begin
      shifted[index] = meta_fifo[index];
    end
    fill = meta_count;
    if (do_pop || do_discard) begin
      for (int index = 0; index < META_DEPTH - 1; index++) begin
        shifted[index] = meta_fifo[index + 1];
      end
      fill = meta_count - 3'd1;
    end
    for (int index = 0; index < META_DEPTH; index++) begin
      if (cut_now && shifted[index].last_read && (3'(index) < fill)) begin
        shifted[index].frag_end = 1'b1;
      end
      if (read_go) begin
        shifted[index].last_read = 1'b0;
      end
    end
    if (read_go) begin
      shifted[fill] = read_meta;
      fill = fill + 3'd1;
    end
    for (int index = 0; index < META_DEPTH; index++) begin
      meta_fifo[index] <= rst_n ? shifted[index] : '0;
    end
    if (!rst_n) begin
      meta_count <= '0;
    end else begin
      meta_count <= fill;
    end
  end

  // buffer occupancy and credits

  assign credit_load = (cfg_credits < 6'd8) ? 6'd8 : ((cfg_credits > 6'd32) ? 6'd32 : cfg_credits);

  always_comb begin
    credit_next = credit;
    if (chains_ready && ready_seen && credit_return && (credit < 10'sd255)) begin
      credit_next = credit_next + 10'sd1;
    end
    if (do_bypass) begin
      credit_next = credit_next - 10'sd1;
    end
    if (read_go) begin
      credit_next = credit_next - 10'sd1;
    end
    if (fail_bypass) begin
      credit_next = credit_next + $signed({7'd0, outstanding});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
      ready_seen <= 1'b0;
      buffered <= '0;
    end else begin
      ready_seen <= chains_ready;
      if (chains_ready && !ready_seen) begin
        credit <= $signed({4'd0, credit_load});
      end else begin
        credit <= credit_next;
      end
      buffered <= buffered + {2'b0, slot_read[0]} - {2'b0, do_pop | do_discard};
    end
  end

  // egress track, bypassed frame, suspension and read-ahead

  assign fail_discard = fail_bypass && ((outstanding != '0) || ahead_active);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_read <= 1'b0;
      bypass_active <= 1'b0;
      bypass_run <= 1'b0;
      discard_count <= '0;
      ahead_active <= 1'b0;
      ahead_done <= 1'b0;
      suspended_valid <= 1'b0;
    end else begin
      track_read <= track_next;
      bypass_run <= do_bypass;

      // follow the bypassed frame
      if (bypass_start) begin
        bypass_active <= !cell_eop;
      end else if (do_bypass && cell_eop) begin
        bypass_active <= 1'b0;
      end else if (cut_bypass || fail_bypass) begin
        bypass_active <= 1'b0;
      end

      // drop the read-ahead behind a bypassed frame that lost its credit
      if (fail_discard) begin
        discard_count <= outstanding;
      end else if (do_discard) begin
        discard_count <= discard_count - 3'd1;
      end

      if (fail_discard || commit) begin
        ahead_active <= 1'b0;
        ahead_done <= 1'b0;
      end else if (ahead_mode && read_go) begin
        ahead_active <= 1'b1;
        ahead_done <= frame_end;
      end

      // suspend a preemptable frame at a cut
      if (cut_bypass || cut_now) begin
        suspended_valid <= 1'b1;
      end else if (frame_resume && read_go) begin
        suspended_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_class <= '0;
      bypass_seq <= '0;
      bypass_cells <= '0;
      bypass_preempt <= 1'b0;
      bypass_add_frag <= '0;
    end else if (bypass_start) begin
      bypass_class <= cell_class;
      bypass_seq <= cell_seq;
      bypass_cells <= 8'd1;
      bypass_preempt <= !cfg_express[cell_class];
      bypass_add_frag <= cfg_add_frag;
    end else if (do_bypass) begin
      bypass_cells <= bypass_cells + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      suspended_class <= '0;
      suspended_seq <= '0;
      suspended_cell <= '0;
      suspended_length_known <= 1'b0;
      suspended_length <= '0;
      suspended_replay <= 1'b0;
      suspended_frag_count <= '0;
      suspended_add_frag <= '0;
    end else if (cut_bypass) begin
      suspended_class <= bypass_class;
      suspended_seq <= bypass_seq;
      suspended_cell <= bypass_cells;
      suspended_length_known <= cell_eop;
      suspended_length <= {bypass_cells[7:0], 6'd0} + cell_length;
      suspended_replay <= 1'b0;
      suspended_frag_count <= 2'd1;
      suspended_add_frag <= bypass_add_frag;
    end else if (cut_now) begin
      suspended_class <= reading_class;
      suspended_seq <= reading_seq;
      suspended_cell <= reading_cell;
      suspended_length_known <= reading_live_known;
      suspended_length <= reading_live_length;
      suspended_replay <= reading_replay;
      suspended_frag_count <= reading_frag_count + 2'd1;
      suspended_add_frag <= reading_add_frag;
    end else if (suspended_valid && !suspended_length_known && desc_write[suspended_class] && (desc_seq[suspended_class] == suspended_seq)) begin
      suspended_length_known <= 1'b1;
      suspended_length <= desc_length[suspended_class];
    end else if (suspended_valid && !suspended_length_known) begin
      if (((suspended_seq - desc_limit[suspended_class]) <= 16'd1) && young_valid[suspended_class][suspended_seq[0] ^ desc_limit[suspended_class][0]] && young_ended[suspended_class][suspended_seq[0] ^ desc_limit[suspended_class][0]]) begin
        suspended_length_known <= 1'b1;
        suspended_length <= young_length[suspended_class][suspended_seq[0] ^ desc_limit[suspended_class][0]];
      end
    end
  end

  // keep the read-ahead class's counts from the read-ahead's start
  always_ff @(posedge clk) begin
    if (ahead_mode && read_go && !ahead_active) begin
      saved_sent <= sent_count[frame_class];
      saved_seq <= position_seq[frame_class];
      saved_limit <= limit[frame_class];
      saved_length_valid <= length_valid[frame_class];
      for (int depth = 0; depth < LENGTHS; depth++) begin
        saved_length_value[depth] <= length_value[frame_class][depth];
      end
    end
  end

  // frame on the read track

  // take the frame's length as soon as its last cell has arrived
  always_comb begin
    logic [SEQ_BITS-1:0] offset;
    offset = reading_seq - desc_limit[reading_class];
    reading_live_known = reading_length_known;
    reading_live_length = reading_length;
    if (!reading_length_known && (offset <= 16'd1) && young_valid[reading_class][offset[0]] && young_ended[reading_class][offset[0]]) begin
      reading_live_known = 1'b1;
      reading_live_length = young_length[reading_class][offset[0]];
    end
    if (!reading_length_known && desc_write[reading_class] && (desc_seq[reading_class] == reading_seq)) begin
      reading_live_known = 1'b1;
      reading_live_length = desc_length[reading_class];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_active <= 1'b0;
    end else if (fail_bypass) begin
      reading_active <= 1'b1;
    end else if (read_go) begin
      reading_active <= !cell_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_class <= '0;
      reading_seq <= '0;
      reading_cell <= '0;
      reading_length_known <= 1'b0;
      reading_length <= '0;
      reading_replay <= 1'b0;
      reading_preempt <= 1'b0;
      reading_frag_count <= '0;
      reading_frag_cells <= '0;
      reading_add_frag <= '0;
    end else if (fail_bypass) begin
      reading_class <= bypass_class;
      reading_seq <= bypass_seq;
      reading_cell <= bypass_cells;
      reading_length_known <= cell_eop;
      reading_length <= {bypass_cells[7:0], 6'd0} + cell_length;
      reading_replay <= 1'b0;
      reading_preempt <= bypass_preempt;
      reading_frag_count <= 2'd0;
      reading_frag_cells <= bypass_cells;
      reading_add_frag <= bypass_add_frag;
    end else if (read_go) begin
      reading_class <= frame_class;
      reading_seq <= frame_seq;
      reading_cell <= frame_cell + 8'd1;
      reading_length_known <= frame_length_known;
      reading_length <= frame_length;
      reading_replay <= frame_replay;
      reading_preempt <= frame_preempt;
      reading_frag_count <= frame_frag_count;
      reading_frag_cells <= frame_frag_cells + 8'd1;
      reading_add_frag <= frame_add_frag;
      if (!frame_length_known && desc_write[frame_class] && (desc_seq[frame_class] == frame_seq)) begin
        reading_length_known <= 1'b1;
        reading_length <= desc_length[frame_class];
      end
    end else if (reading_active) begin
      reading_length_known <= reading_live_known;
      reading_length <= reading_live_length;
    end
  end

  // window registers and chase tracking

  // apply a position change now or at the end of the class's frame
  always_comb begin
    logic [SEQ_BITS-1:0] rel_pos;
    logic [SEQ_BITS-1:0] rel_bound;
    cmd_here = cmd_valid;
    cmd_defer = cmd_here && cmd_rewind && (busy[cmd_class] || (bypass_start && (cell_class == cmd_class)));
    rel_pos = position_seq[cmd_class] - cmd_ack_seq;
    rel_bound = cmd_bound - cmd_ack_seq;
    cmd_moves = cmd_here && !cmd_rewind && !busy[cmd_class] && (rel_pos <= rel_bound) && !(bypass_start && (cell_class == cmd_class));
    cmd_apply = (cmd_here && cmd_rewind && !cmd_defer) || cmd_moves;
  end

  // end of a class's frame on the egress
  always_comb begin
    end_now = 1'b0;
    end_class = reading_class;
    if (frame_end && !ahead_mode) begin
      end_now = 1'b1;
      end_class = frame_class;
    end else if (commit && ahead_done) begin
      end_now = 1'b1;
      end_class = reading_class;
    end else if (do_bypass && cell_eop) begin
      end_now = 1'b1;
      end_class = cell_class;
    end
    rewind_apply_now = end_now && rewind_valid[end_class];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      chase1_valid <= 1'b0;
      chase2_valid <= 1'b0;
    end else begin
      window_valid <= next_window_valid;
      if (fail_discard) begin
        window_valid <= 1'b0;
      end
      if (cmd_apply && (cmd_class == next_window_class)) begin
        window_valid <= 1'b0;
      end
      if (rewind_apply_now && (end_class == next_window_class)) begin
        window_valid <= 1'b0;
      end
      chase1_valid <= chase_req && chase_grant;
      chase2_valid <= chase1_valid;
    end
  end

  // drop chase data for a window that was reloaded or a fill that was overtaken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chase1_class <= '0;
      chase1_live <= 1'b0;
      chase2_class <= '0;
      chase2_live <= 1'b0;
    end else begin
      chase1_class <= next_window_class;
      chase1_live <= !(fail_discard || (cmd_apply && (cmd_class == next_window_class)) || (rewind_apply_now && (end_class == next_window_class)));
      chase2_class <= chase1_class;
      chase2_live <= chase1_live;
      if ((fail_discard && !fill_pending[chase1_class]) || (cmd_apply && (cmd_class == chase1_class)) || (rewind_apply_now && (end_class == chase1_class))) begin
        chase2_live <= 1'b0;
      end
      if (write_back && (chase1_class == old_class) && (own_count >= 3'd2)) begin
        chase2_live <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      window_cell[index] <= rest_cell[index];
    end
    window_anchor <= rest_anchor;
    if (do_bypass && (cell_class == next_window_class)) begin
      window_anchor <= cell_ptr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_class <= '0;
      window_count <= '0;
      window_anchor_valid <= 1'b0;
      window_unsent <= '0;
    end else begin
      window_class <= next_window_class;
      window_count <= rest_count;
      window_anchor_valid <= rest_anchor_valid || (do_bypass && (cell_class == next_window_class));
      window_unsent <= rest_unsent + {9'd0, append_here};
    end
  end

  // send positions by class

  // the window's first unsent cells as its class leaves it
  always_comb begin
    logic [PTR_BITS-1:0] cells [2];
    logic [1:0]          count;
    cells[0] = own_cell[0];
    cells[1] = own_cell[1];
    count = (own_count >= 3'd2) ? 2'd2 : own_count[1:0];
    if ((count != 2'd2) && !old_chase_out && (old_beyond == 10'd1)) begin
      cells[count[0]] = tail_ptr[window_class];
      count = count + 2'd1;
    end
    if ((count != 2'd2) && cell_valid && !do_bypass && (cell_class == window_class) && ({8'd0, count} == window_unsent)) begin
      cells[count[0]] = cell_ptr;
      count = count + 2'd1;
    end
    leave_first = cells[0];
    leave_second = cells[1];
    leave_known = count;
    leave_fill = 1'b0;
    if ((count == 2'd0) && old_chase_out) begin
      leave_first = window_anchor;
      leave_known = KNOWN_ANCHOR;
      leave_fill = 1'b1;
    end else if ((count == 2'd1) && old_chase_out) begin
      leave_fill = 1'b1;
    end
  end

  assign old_class = window_class;
  assign write_back = frame_switch && window_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < CLASSES; index++) begin
        position_known[index] <= KNOWN_NONE;
        sent_count[index] <= '0;
        limit[index] <= '0;
      end
      fill_pending <= '0;
      rewind_valid <= '0;
    end else begin
      for (int index = 0; index < CLASSES; index++) begin
        // fill the first unsent cells as cells arrive
        if (cell_valid && !do_bypass && (cell_class == 3'(index)) && !(window_valid && (window_class == 3'(index)))) begin
          if (unsent[index] == '0) begin
            position_first[index] <= cell_ptr;
            position_known[index] <= KNOWN_ONE;
          end else if ((unsent[index] == 10'd1) && (position_known[index] == KNOWN_ONE)) begin
            position_second[index] <= cell_ptr;
            position_known[index] <= KNOWN_TWO;
          end
        end

        // count cells sent by bypass
        if (do_bypass && (cell_class == 3'(index))) begin
          position_known[index] <= KNOWN_NONE;
          sent_count[index] <= sent_count[index] + 10'd1;
          if (cell_sop && (cell_seq == limit[index])) begin
            limit[index] <= cell_seq + 16'd1;
          end
        end
      end

      // take a chase that was in flight when its class left the window
      if (fill_arrive) begin
        fill_pending[chase2_class] <= 1'b0;
        if (position_known[chase2_class] == KNOWN_ANCHOR) begin
          position_first[chase2_class] <= chase_response_data[9:0];
          position_second[chase2_class] <= chase_response_data[19:10];
          position_known[chase2_class] <= KNOWN_TWO;
        end else if (position_known[chase2_class] == KNOWN_ONE) begin
          position_second[chase2_class] <= chase_response_data[9:0];
          position_known[chase2_class] <= KNOWN_TWO;
        end
      end
      if (frame_switch && fill_pending[frame_class]) begin
        fill_pending[frame_class] <= 1'b0;
      end

      // write the window back when another class takes it
      if (write_back) begin
        position_first[old_class] <= leave_first;
        position_second[old_class] <= leave_second;
        position_known[old_class] <= leave_known;
        fill_pending[old_class] <= leave_fill;
      end

      // keep the read-ahead's class as it was until the egress takes it
      if (ahead_mode && read_go && frame_new && !ahead_active && !write_back && window_valid) begin
        position_first[frame_class] <= leave_first;
        position_second[frame_class] <= leave_second;
        position_known[frame_class] <= leave_known;
        fill_pending[frame_class] <= leave_fill;
      end

      // count cells read
      if (read_go) begin
        sent_count[frame_class] <= sent_count[frame_class] + 10'd1;
        if (frame_new && (frame_seq == limit[frame_class])) begin
          limit[frame_class] <= frame_seq + 16'd1;
        end
      end

      // restore the read-ahead's class when its cells are dropped
      if (fail_discard && ahead_active) begin
        sent_count[reading_class] <= saved_sent;
        limit[reading_class] <= saved_limit;
      end

      // apply a pending rewind at the end of the class's frame
      if (rewind_apply_now) begin
        rewind_valid[end_class] <= 1'b0;
        position_first[end_class] <= rewind_first[end_class];
        position_second[end_class] <= rewind_second[end_class];
        position_known[end_class] <= rewind_known[end_class];
        sent_count[end_class] <= rewind_count[end_class];
        fill_pending[end_class] <= 1'b0;
      end

      // move the position for an ACK past it or a NACK
      if (cmd_apply) begin
        position_first[cmd_class] <= cmd_first0;
        position_second[cmd_class] <= cmd_first1;
        position_known[cmd_class] <= cmd_known;
        sent_count[cmd_class] <= cmd_count;
        fill_pending[cmd_class] <= 1'b0;
      end

      // keep a rewind for a class with a frame on the egress
      if (cmd_defer) begin
        rewind_valid[cmd_class] <= 1'b1;
      end else if (cmd_here && !cmd_rewind && rewind_valid[cmd_class] && ((rewind_seq[cmd_class] - cmd_ack_seq) <= (cmd_bound - cmd_ack_seq))) begin
        rewind_valid[cmd_class] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [SEQ_BITS-1:0] rel_rewind;
    rel_rewind = rewind_seq[cmd_class] - cmd_ack_seq;
    if (cmd_defer || (cmd_here && !cmd_rewind && rewind_valid[cmd_class] && (rel_rewind <= (cmd_bound - cmd_ack_seq)))) begin
      rewind_first[cmd_class] <= cmd_first0;
      rewind_second[cmd_class] <= cmd_first1;
      rewind_known[cmd_class] <= cmd_known;
      rewind_seq[cmd_class] <= cmd_seq;
      rewind_count[cmd_class] <= cmd_count;
      rewind_length_valid[cmd_class] <= cmd_rewind && cmd_length_valid;
      rewind_length[cmd_class] <= cmd_length;
    end
    if (cmd_defer && desc_write[cmd_class] && (desc_seq[cmd_class] == cmd_seq)) begin
      rewind_length_valid[cmd_class] <= 1'b1;
      rewind_length[cmd_class] <= desc_length[cmd_class];
    end
  end

  // frame at each class's send position and its cached lengths

  always_comb begin
    for (int index = 0; index < CLASSES; index++) begin
      position_seq_next[index] = position_seq[index];
      length_shift[index] = 1'b0;
      length_reset[index] = 1'b0;
      length_reset_valid[index] = 1'b0;
      length_reset_value[index] = cmd_length;
      if (do_bypass && (cell_class == 3'(index))) begin
        position_seq_next[index] = cell_eop ? (cell_seq + 16'd1) : cell_seq;
        length_shift[index] = cell_eop;
      end
    end
    if (read_go && cell_last) begin
      position_seq_next[frame_class] = frame_seq + 16'd1;
      length_shift[frame_class] = 1'b1;
    end
    if (fail_discard && ahead_active) begin
      position_seq_next[reading_class] = saved_seq;
      length_reset[reading_class] = 1'b1;
      length_reset_valid[reading_class] = saved_length_valid[0];
      length_reset_value[reading_class] = saved_length_value[0];
    end
    if (rewind_apply_now) begin
      position_seq_next[end_class] = rewind_seq[end_class];
      length_reset[end_class] = 1'b1;
      length_reset_valid[end_class] = rewind_length_valid[end_class];
      length_reset_value[end_class] = rewind_length[end_class];
    end
    if (cmd_apply) begin
      position_seq_next[cmd_class] = cmd_seq;
      length_reset[cmd_class] = 1'b1;
      length_reset_valid[cmd_class] = cmd_rewind && cmd_length_valid;
      length_reset_value[cmd_class] = cmd_length;
    end
  end

  // place arriving lengths by their distance from the current send position
  always_comb begin
    for (int index = 0; index < CLASSES; index++) begin
      desc_offset[index] = desc_seq[index] - position_seq[index];
      look_offset[index] = look_seq2 - position_seq[index];
    end
  end

  // cache the lengths of the next frames as descriptors are written or read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < CLASSES; index++) begin
        position_seq[index] <= '0;
        length_valid[index] <= '0;
      end
    end else begin
      for (int index = 0; index < CLASSES; index++) begin
        position_seq[index] <= position_seq_next[index];
        if (length_reset[index]) begin
          length_valid[index] <= {{(LENGTHS-1){1'b0}}, length_reset_valid[index]};
          length_value[index][0] <= length_reset_value[index];
        end else if (length_shift[index]) begin
          for (int depth = 0; depth < LENGTHS - 1; depth++) begin
            length_valid[index][depth] <= length_valid[index][depth + 1];
            length_value[index][depth] <= length_value[index][depth + 1];
          end
          length_valid[index][LENGTHS-1] <= 1'b0;
        end
        if (fail_discard && ahead_active && (reading_class == 3'(index))) begin
          length_valid[index] <= saved_length_valid;
          for (int depth = 0; depth < LENGTHS; depth++) begin
            length_value[index][depth] <= saved_length_value[depth];
          end
        end
        for (int depth = 0; depth < LENGTHS; depth++) begin
          if (!length_reset[index] && desc_write[index] && (desc_offset[index] == (16'(depth) + {15'd0, length_shift[index]}))) begin
            length_valid[index][depth] <= 1'b1;
            length_value[index][depth] <= desc_length[index];
          end
          if (!length_reset[index] && look_arrive && (look_class2 == 3'(index)) && (look_offset[index] == (16'(depth) + {15'd0, length_shift[index]}))) begin
            length_valid[index][depth] <= 1'b1;
            length_value[index][depth] <= look_length;
          end
        end
      end
    end
  end

  // length lookup tracking

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_wait1 <= 1'b0;
      look_wait2 <= 1'b0;
      look_rotate <= '0;
    end else begin
      look_wait1 <= look_go && length_grant;
      look_wait2 <= look_wait1;
      if (look_go && length_grant) begin
        look_rotate <= 3'((32'(look_class) + 1) % CLASSES);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_class1 <= '0;
      look_seq1 <= '0;
      look_port1 <= '0;
      look_class2 <= '0;
      look_seq2 <= '0;
      look_port2 <= '0;
    end else begin
      look_class1 <= look_class;
    look_seq1 <= look_seq;
    look_port1 <= length_port;
      look_class2 <= look_class1;
      look_seq2 <= look_seq1;
      look_port2 <= look_port1;
    end
  end

  // checks

  buffer_bounded : assert property (@(posedge clk) disable iff (!rst_n) (buffered + {2'b0, slot_read[0]}) <= 3'd5 && buffered <= 3'd4);
  pop_only_available : assert property (@(posedge clk) disable iff (!rst_n) !(do_pop || do_discard) || available);
  meta_matches_reads : assert property (@(posedge clk) disable iff (!rst_n) meta_count == outstanding);
  outstanding_bounded : assert property (@(posedge clk) disable iff (!rst_n) outstanding <= 3'd4);
  window_bounded : assert property (@(posedge clk) disable iff (!rst_n) rest_count <= 3'd4);
  one_cut_at_a_time : assert property (@(posedge clk) disable iff (!rst_n) !(cut_bypass || cut_now) || !suspended_valid);
  cell_known : assert property (@(posedge clk) disable iff (!rst_n) !(frame_go && (source_unsent != '0) && (source_count == '0) && !source_anchor_valid && !source_chase_out && !fill_pending[frame_class]) || (source_unsent == 10'd1));

endmodule
