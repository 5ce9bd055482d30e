// Read sequencer and egress decision
module ctrl_sequencer
  import tridacna_pkg::*;
#(
  parameter int CLASSES = 8
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   check_rst_n,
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
  input  logic [7:0]                             cell_seq,
  input  logic [CLASSES-1:0]                     cell_hot,

  // sequence numbers at the ingress by class
  input  logic [CLASSES-1:0][SEQ_BITS-1:0]       class_next_seq,
  input  logic [CLASSES-1:0][7:0]                class_frame_seq,

  // class chains
  input  logic [CLASSES-1:0][9:0]                run_count,
  input  logic [CLASSES-1:0]                     tail_valid,
  input  logic [CLASSES-1:0][PTR_BITS-1:0]       tail_ptr,
  input  logic [CLASSES-1:0][7:0]                desc_limit,
  input  logic [CLASSES-1:0][SEQ_BITS-1:0]       ack_seq,
  input  logic [CLASSES-1:0][1:0]                oldest_valid,
  input  logic [CLASSES-1:0][1:0][PTR_BITS-1:0]  oldest_cell,
  input  logic [CLASSES-1:0][9:0]                oldest_run,
  input  logic [CLASSES-1:0][1:0]                young_valid,
  input  logic [CLASSES-1:0][1:0]                young_ended,
  input  logic [CLASSES-1:0][1:0][13:0]          young_length,
  input  logic                                   written_valid,
  input  logic [2:0]                             written_class,
  input  logic [7:0]                             written_seq,
  input  logic [13:0]                            written_length,

  // acknowledge loop
  input  logic                                   loop_busy,
  input  logic [2:0]                             loop_class,
  input  logic                                   loop_nack,
  input  logic [SEQ_BITS-1:0]                    loop_seq,
  input  logic                                   cmd_valid,
  input  logic [2:0]                             cmd_class,
  input  logic [CLASSES-1:0]                     cmd_select,
  input  logic                                   cmd_rewind,
  input  logic [7:0]                             cmd_ack_low,
  input  logic [7:0]                             cmd_bound_rel,
  input  logic [SEQ_BITS-1:0]                    cmd_seq,
  input  logic [1:0]                             cmd_known,
  input  logic [PTR_BITS-1:0]                    cmd_first0,
  input  logic [PTR_BITS-1:0]                    cmd_first1,
  input  logic [9:0]                             cmd_unsent,
  input  logic                                   cmd_length_valid,
  input  logic [13:0]                            cmd_length,
  input  logic [4:0]                             cmd_more_valid,
  input  logic [4:0][13:0]                       cmd_more_length,
  output logic [CLASSES-1:0]                     busy,
  output logic [CLASSES-1:0][7:0]             busy_seq,
  output logic [CLASSES-1:0][7:0]             sent_limit,

  // link chase
  output logic                                   chase_req,
  output logic [PTR_BITS-1:0]                    chase_ptr,
  output logic                                   chase_landing,
  input  logic                                   chase_grant,
  input  logic                                   chase_response_valid,
  input  logic [19:0]                            chase_response_data,

  // descriptor length lookups
  output logic                                   length_req,
  output logic [2:0]                             length_port,
  output logic [6:0]                             length_row,
  input  logic                                   length_grant,
  output logic                                   spare_req,
  output logic [2:0]                             spare_port,
  output logic [6:0]                             spare_row,
  input  logic                                   spare_grant,
  input  logic [7:0][63:0]                       port_data,
  input  logic [7:0][1:0]                        port_source,
  input  logic [7:0][63:0]                       port_pins,
  input  logic [1:0][63:0]                       forward_data,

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
  output logic [1:0]                             eg_frag_count,
  output logic                                   eg_line,
  output logic [2:0]                             eg_lag
);

  typedef struct packed {
    logic                sop;
    logic                eop;
    logic [5:0]          bytes;
    logic [2:0]          cls;
    logic [7:0]         seq;
    logic                replay;
    logic                preempt;
    logic                frag_start;
    logic                frag_end;
    logic [1:0]          frag_count;
    logic                last_read;
    logic                express_start;
  } meta_t;

  typedef struct packed {
    logic                sop;
    logic                eop;
    logic [5:0]          bytes;
    logic [2:0]          cls;
    logic [7:0]          seq;
    logic                preempt;
    logic                frag_start;
    logic [1:0]          frag_count;
  } line_t;

  typedef struct packed {
    logic       valid;
    logic       from_buffer;
    logic       line;
    logic [2:0] lag;
    meta_t      meta;
  } command_t;

  typedef struct packed {
    logic [7:0][PTR_BITS-1:0] cells;
    logic [2:0]               count;
    logic [9:0]               unsent;
    logic                     anchor_valid;
    logic [PTR_BITS-1:0]      anchor;
    logic                     chase_out;
    logic                     fresh;
    logic [PTR_BITS-1:0]      bank_cell;
    logic                     tail;
    logic                     chase;
    logic [PTR_BITS-1:0]      chase_cell;
  } source_t;

  // what a read decision needs of one class, gathered so that a one-hot choice can select it
  typedef struct packed {
    logic [PTR_BITS-1:0] first;
    logic [PTR_BITS-1:0] second;
    logic [1:0]          known;
    logic [9:0]          unsent;
    logic [2:0]          near;
    logic                waiting;
    logic                chase_out;
    logic                filling;
    logic                tail_valid;
    logic [PTR_BITS-1:0] tail;
  } class_cells_t;

  typedef struct packed {
    logic [7:0]         limit;
    logic [7:0]         seq;
    logic [7:0]          described;
    logic                replay;
    logic                express;
    logic                rewind;
    logic                length_valid;
    logic [13:0]         length;
    logic [1:0]          young_at;
    logic [1:0]          young_valid;
    logic [1:0]          young_ended;
    logic [1:0][13:0]    young_length;
  } class_frame_t;

  localparam int META_DEPTH = 5;
  localparam int LINE = 4;
  localparam logic [1:0] PICK_GO = 2'd0;
  localparam logic [1:0] PICK_CUT = 2'd1;
  localparam logic [1:0] PICK_CHOSEN = 2'd2;
  localparam int LENGTHS = 6;
  localparam int DEPTH_BITS = $clog2(LENGTHS + 1);
  localparam logic [DEPTH_BITS-1:0] LOOK_NONE = '1;
  localparam logic [1:0] KNOWN_NONE = 2'd0;
  localparam logic [1:0] KNOWN_ONE = 2'd1;
  localparam logic [1:0] KNOWN_TWO = 2'd2;
  localparam logic [1:0] KNOWN_ANCHOR = 2'd3;

  // send positions by class
  logic [PTR_BITS-1:0]  position_first [CLASSES];
  logic [PTR_BITS-1:0]  position_second [CLASSES];
  logic [1:0]           position_known [CLASSES];
  logic [7:0]          position_seq [CLASSES];
  logic [9:0]           unsent_q [CLASSES];
  logic [9:0]           unsent_next [CLASSES];
  logic [2:0]           unsent_near [CLASSES];
  logic [2:0]           unsent_near_next [CLASSES];
  logic [7:0]          limit [CLASSES];
  logic [CLASSES-1:0]   fill_pending;
  logic [LENGTHS-1:0]   length_valid [CLASSES];
  logic [13:0]          length_value [CLASSES][LENGTHS];

  // rewinds waiting for the end of the class's frame on the egress
  logic [CLASSES-1:0]   rewind_valid;
  logic [1:0]           rewind_known [CLASSES];

  // lengths of waiting rewinds' NACKs, two slots for all classes
  localparam int KEPT = 2;
  logic [KEPT-1:0]      kept_take;
  logic [KEPT-1:0]      kept_valid;
  logic [KEPT-1:0]      kept_held;
  logic [KEPT-1:0]      kept_same;
  logic [2:0]           kept_class [KEPT];
  logic [7:0]           kept_seq [KEPT];
  logic [KEPT-1:0]      kept_length_valid;
  logic [13:0]          kept_length [KEPT];
  logic [4:0]           kept_more_valid [KEPT];
  logic [4:0][13:0]     kept_more_length [KEPT];
  logic [CLASSES-1:0]   kept_use;
  logic [CLASSES-1:0]   kept_second;
  logic [13:0]          kept_length_of [CLASSES];
  logic                 kept_length_valid_of [CLASSES];
  logic [4:0]           kept_more_valid_of [CLASSES];
  logic [4:0][13:0]     kept_more_length_of [CLASSES];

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
  typedef struct packed {
    logic [2:0]            cls;
    logic [7:0]            seq;
    logic [2:0]            port;
    logic [6:0]            row;
    logic [CLASSES-1:0]    hot;
    logic [DEPTH_BITS-1:0] depth;
  } lookup_t;

  lookup_t              request_chosen;
  lookup_t              request_kept;
  lookup_t              request;
  lookup_t              request_moved;
  lookup_t              spare_kept;
  lookup_t              spare;
  lookup_t              spare_moved;
  logic                 spare_taken;
  logic [CLASSES-1:0]   trail_hot [4];
  logic [DEPTH_BITS-1:0] trail_depth [4];
  logic                 look_request;
  logic                 look_retry;
  logic                 look_hold;
  logic [2:0]           look_request_class;
  logic [7:0]           look_request_seq;
  logic [2:0]           look_request_port;
  logic                 look_wait1;
  logic                 look_wait2;
  logic [2:0]           look_class1;
  logic [2:0]           look_class2;
  logic [7:0]           look_seq1;
  logic [7:0]           look_seq2;
  logic [2:0]           look_port1;
  logic [2:0]           look_port2;
  logic                 spare_take;
  logic [2:0]           spare_class;
  logic [7:0]           spare_seq;
  logic                 spare_wait1;
  logic                 spare_wait2;
  logic [2:0]           spare_class1;
  logic [2:0]           spare_class2;
  logic [7:0]           spare_seq1;
  logic [7:0]           spare_seq2;
  logic [2:0]           spare_port1;
  logic [2:0]           spare_port2;

  // frame on the read track
  logic                 reading_active;
  logic [2:0]           reading_class;
  logic [7:0]          reading_seq;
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
  logic [7:0]          suspended_seq;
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
  logic [7:0]          bypass_seq;
  logic [7:0]           bypass_cells;
  logic [7:0]           bypass_frag_cells;
  logic [1:0]           bypass_frag_count;
  logic                 bypass_preempt;
  logic [1:0]           bypass_add_frag;
  logic                 bypass_run;

  // read-ahead behind a bypassed frame and its discard
  logic                 ahead_active;
  logic                 ahead_done;
  logic [7:0]          saved_seq;
  logic [7:0]          saved_limit;
  logic [2:0]           discard_count;
  logic                 ahead_follow;
  logic                 ahead_express;

  // egress buffer, command metadata and credits
  logic [2:0]           buffered;
  meta_t                meta_fifo [META_DEPTH];
  logic [2:0]           meta_count;
  command_t             stage [4];
  logic [SEQ_BITS-1:0]  eg_seq_q;
  logic signed [9:0]    credit;
  logic                 ready_seen;

  // bypass cells waiting in the egress unit's line
  line_t                line_cell [LINE];
  line_t                lagged_cell;
  logic [2:0]           lag;
  logic [2:0]           lag_next;
  logic                 line_wait;
  logic                 line_wait_next;
  logic [2:0]           line_ahead;
  logic                 line_clear;
  logic                 line_clear_next;

  // class counts
  logic [9:0]           unsent [CLASSES];
  logic [CLASSES-1:0]   waiting;
  logic [CLASSES-1:0]   replaying;
  logic [CLASSES-1:0]   replay_run;
  logic [CLASSES-1:0]   idle_class;
  logic [2:0]           outstanding;
  logic                 available;
  logic                 room_ok;
  logic                 credit_ok;
  logic                 any_waiting;
  logic                 rest_idle;
  logic                 pop_sure;

  // egress decision
  logic                 do_discard;
  logic                 do_pop;
  logic                 do_bypass;
  logic                 bypass_start;
  logic                 cut_bypass;
  logic                 fail_bypass;
  logic                 commit;
  logic                 pop_commit;
  logic                 behind_commit;
  logic                 track_next;
  logic                 new_frame_ok;
  logic                 bypass_going;
  logic                 bypass_cut_ready;
  logic                 pop_now;
  logic                 start_open;
  logic                 bypass_now;
  logic                 line_open;
  logic                 line_fits;
  logic                 line_behind;
  logic                 line_cut;
  logic                 line_new;
  logic                 line_start;
  logic                 line_going;
  logic                 line_push;
  logic                 lag_send;
  logic                 send_now;
  logic                 send_bypass;
  logic [13:0]          cell_length;
  logic                 cell_rest_ok;

  // frame selection a cycle ahead
  logic [7:0]           express_q;
  logic [8:0]           choice_busy;
  logic [8:0]           choice_end;
  logic [8:0]           choice_held;
  logic [8:0]           choice_cut_end;
  logic [8:0]           choice_bypass_cut;
  logic                 next_valid_q;
  logic [2:0]           next_class_q;
  logic                 next_resume_q;
  logic                 next_express_valid_q;
  logic [2:0]           next_express_class_q;
  logic                 reading_active_next;
  logic                 select_valid;
  logic [2:0]           select_class;
  logic                 select_resume;
  logic                 express_valid;
  logic [2:0]           express_class;
  logic                 ahead_mode;
  logic                 take_ingress;

  // frames that may be read in this cycle
  logic                 go_known;
  logic [13:0]          go_length;
  logic                 go_young;
  logic                 go_young_slot;
  logic                 cut_known;
  logic [13:0]          cut_length;
  logic                 cut_young;
  logic                 cut_young_slot;
  logic                 new_known;
  logic [13:0]          new_length;
  logic                 new_young;
  logic                 new_young_slot;
  logic                 resume_known;
  logic [13:0]          resume_length;
  logic                 resume_young;
  logic                 resume_young_slot;

  // read decision
  logic [1:0]           frame_pick;
  logic [CLASSES-1:0]   frame_hot;
  logic [CLASSES-1:0]   frame_read;
  logic [7:0]          position_seq_after [CLASSES];
  class_cells_t [CLASSES-1:0] cells_view;
  class_frame_t [CLASSES-1:0] frame_view;
  class_cells_t         pick_cells [3];
  class_frame_t         pick_frame [3];
  logic [CLASSES-1:0]   reading_hot;
  logic [CLASSES-1:0]   express_hot [2];
  logic [CLASSES-1:0]   select_next_hot;
  logic [CLASSES-1:0]   reading_next_hot;
  logic [CLASSES-1:0]   main_hot [2];
  logic                 chosen_valid;
  logic                 switch_held;
  logic [3:0]           pick_go;
  logic [1:0]           at_young [CLASSES];
  logic [7:0]          reading_seq_before;
  logic                 go_last;
  logic                 cut_last;
  logic                 new_last;
  logic                 resume_last;
  logic                 suspended_slot;
  logic                 suspended_young;
  logic [2:0]           pick_class [4];
  logic [3:0]           pick_switch;
  logic [3:0]           pick_ok;
  source_t              pick_source [4];
  source_t              window_source;
  source_t              source;
  logic                 chase_arrive;
  logic                 fill_arrive;
  logic                 own_arrive;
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
  logic [7:0]          frame_seq;
  logic [7:0]           frame_cell;
  logic                 frame_length_known;
  logic [13:0]          frame_length;
  logic                 frame_replay;
  logic                 frame_preempt;
  logic [1:0]           frame_frag_count;
  logic [7:0]           frame_frag_cells;
  logic [1:0]           frame_add_frag;
  logic                 frame_frag_start;
  logic [PTR_BITS-1:0]  source_cell [6];
  logic [2:0]           source_count;
  logic [9:0]           source_unsent;
  logic                 source_anchor_valid;
  logic [PTR_BITS-1:0]  source_anchor;
  logic                 source_chase_out;
  logic                 cut_legal;
  logic                 cut_clash;
  logic                 new_clash;
  logic                 patchable;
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
  logic                 rest_anchor_valid;
  logic [PTR_BITS-1:0]  rest_anchor;
  logic                 append_here;

  // length lookup choice
  logic                 look_go;
  logic [LENGTHS-1:0]   look_wanted [CLASSES];
  logic [LENGTHS-1:0]   lookable [CLASSES];
  logic [LENGTHS-1:0]   lookable_next [CLASSES];
  logic [CLASSES-1:0]   lookable_known;
  logic [CLASSES-1:0]   lookable_known_next;
  logic [CLASSES-1:0]   next_hot;
  logic [CLASSES-1:0]   rotate_hot;
  logic [CLASSES-1:0]   look_hot;
  logic [DEPTH_BITS-1:0] look_depth;
  logic [CLASSES-1:0]   flight_hot [6];
  logic [DEPTH_BITS-1:0] flight_depth [6];
  logic [5:0]           flight_valid;
  logic [2:0]           look_class;
  logic [7:0]           look_seq;
  logic                 look_arrive;
  logic [13:0]          look_length;
  logic                 spare_arrive;
  logic [13:0]          spare_length;
  logic [LENGTHS:0]     written_at [CLASSES];
  logic [LENGTHS:0]     look_at [CLASSES];
  logic [LENGTHS:0]     spare_at [CLASSES];
  logic [LENGTHS:0]     placed_valid [CLASSES];
  logic [13:0]          placed_value [CLASSES][LENGTHS+1];

  // egress command and credits
  command_t             slot_command;
  meta_t                bypass_meta;
  meta_t                lagged_meta;
  logic signed [9:0]    credit_next;
  logic [5:0]           credit_load;
  logic                 fail_discard;

  // position changes and frame ends
  logic                 reading_live_known;
  logic [13:0]          reading_live_length;
  logic                 cmd_here;
  logic                 cmd_apply;
  logic                 cmd_defer;
  logic                 cmd_keep;
  logic                 cmd_moves;
  logic [CLASSES-1:0]   cmd_hit;
  logic [CLASSES-1:0]   end_here;
  logic [CLASSES-1:0]   rewind_apply;
  logic [CLASSES-1:0]   rewind_command;
  logic [CLASSES-1:0]   rewind_from_cmd;
  logic                 cmd_in_range;
  logic                 saved_freed;
  logic [CLASSES-1:0]   discard_rewind;
  logic [7:0]           rewind_seq [CLASSES];
  logic [9:0]           rewind_unsent [CLASSES];
  logic [9:0]           rewind_unsent_in [CLASSES];
  logic [PTR_BITS-1:0]  rewind_first [CLASSES];
  logic [PTR_BITS-1:0]  rewind_second [CLASSES];
  logic [1:0]           rewind_position_known [CLASSES];
  logic                 rewind_window;
  logic                 rewind_chase;
  logic [CLASSES-1:0]   next_window_hot;
  logic [CLASSES-1:0]   window_hot;
  logic [CLASSES-1:0]   chase1_hot;

  // window write-back and cached lengths
  logic [2:0]           old_class;
  logic                 write_back;
  logic                 keep_ahead;
  logic [CLASSES-1:0]   first_load;
  logic [CLASSES-1:0]   second_load;
  logic [CLASSES-1:0]   fill_first;
  logic [CLASSES-1:0]   stored_hot;
  logic [CLASSES-1:0]   stored_fill;
  logic [PTR_BITS-1:0]  stored_ptr;
  logic [CLASSES-1:0]   fill_second;
  logic [CLASSES-1:0]   leave_landing_first;
  logic [CLASSES-1:0]   leave_landing_second;
  logic [CLASSES-1:0]   landing_second;
  logic [PTR_BITS-1:0]  first_source [CLASSES];
  logic [PTR_BITS-1:0]  second_source [CLASSES];
  logic [PTR_BITS-1:0]  leave_first;
  logic [PTR_BITS-1:0]  leave_second;
  logic [1:0]           leave_known;
  logic                 leave_fill;
  logic [7:0]          position_seq_next [CLASSES];
  logic [CLASSES-1:0]   length_shift;
  logic [CLASSES-1:0]   length_reset;
  logic [CLASSES-1:0]   length_reset_valid;
  logic [4:0]           length_reset_more [CLASSES];
  logic [13:0]          length_reset_value [CLASSES];

  // Sequence numbers of one class that are compared here all lie between its oldest
  // unacknowledged frame and two frames past its newest descriptor, less than 2^7 apart,
  // so their differences are taken on the low 8 bits.
  function automatic logic [7:0] seq_offset(input logic [7:0] later, input logic [7:0] earlier);
    return later[7:0] - earlier[7:0];
  endfunction

  // derived counts

  always_comb begin
    for (int index = 0; index < CLASSES; index++) begin
      unsent[index] = unsent_q[index];
      waiting[index] = (unsent[index] != '0);
      replaying[index] = (limit[index][7:0] != position_seq[index][7:0]);
      idle_class[index] = !waiting[index] && !busy[index];
    end
    any_waiting = |waiting;
    outstanding = buffered + {2'b0, slot_read[0]} + {2'b0, slot_read[1]} + {2'b0, slot_read[2]} + {2'b0, slot_read[3]};
    available = (buffered != '0) || slot_read[0];
    room_ok = (credit + $signed({7'd0, outstanding})) > 0;
    rest_idle = (outstanding == '0) && !any_waiting && !ahead_active && !reading_active;
  end

  // egress decision for this slot

  assign cell_length = (cell_bytes == '0) ? 14'd64 : {8'd0, cell_bytes};
  assign cell_rest_ok = !cell_eop || (cell_length >= 14'd60);

  // Judge the slot from the registers first, then take the ingress cell in the last gates,
  // because the cell's fields arrive late in the cycle.
  always_comb begin
    logic idle_track;
    // bypassed frame under way on the bypass track
    bypass_going = chains_ready && (discard_count == '0) && !track_read && bypass_active;
    bypass_cut_ready = bypass_preempt && available && meta_fifo[0].express_start && bypass_run && (bypass_frag_cells >= {6'd0, bypass_add_frag} + 8'd1) && room_ok && (lag == '0);
    // read cells that the egress takes now, once the line is empty or while it waits behind them
    pop_now = chains_ready && (discard_count == '0) && available && room_ok && (track_read || !bypass_active) && line_clear;
    // a new frame that the ingress may bypass
    idle_track = track_read && (outstanding == '0) && !reading_active && !suspended_valid && !any_waiting;
    start_open = chains_ready && (discard_count == '0) && !(available && room_ok) && ((!track_read && !bypass_active) || idle_track);
    start_open = start_open && (credit > 0) && !suspended_valid && (bypass_run || rest_idle);
  end

  assign new_frame_ok = cell_sop && (|(cell_hot & idle_class));
  assign cut_bypass = bypass_going && cell_valid && bypass_cut_ready && cell_rest_ok;
  assign fail_bypass = bypass_going && cell_valid && !room_ok;
  assign bypass_now = (bypass_going && cell_valid && room_ok && !(bypass_cut_ready && cell_rest_ok)) || (start_open && new_frame_ok);
  assign do_pop = pop_now || cut_bypass;
  assign do_discard = chains_ready && (discard_count != '0) && available;

  // Switch to a finished read-ahead as soon as the bypassed frame's last cell is in the line, so
  // that the line's cells and then the buffer's leave while the read port goes on with the next
  // frame. This commit comes from registers alone.
  assign behind_commit = chains_ready && (discard_count == '0) && (lag != '0) && !line_wait && !bypass_active && !track_read && available && ahead_done;
  assign pop_commit = (pop_now && !track_read) || cut_bypass;
  assign commit = pop_commit || behind_commit;

  // open the line at a commit to a short read-ahead or at a frame end on the read track
  // The ingress cells of the slots that the committed cells take would reach the egress from
  // their banks only 5 slots later, so a new frame that starts in the commit's slot and the
  // cells behind it wait in the line instead, and the bypass track lags by the line's count.
  // The line opens only when the committed reads reach the egress in consecutive slots and
  // the line can take a cell for each of them and for the cells already in it, so that no cell
  // of a frame in the line is left to its bank.
  always_comb begin
    logic [2:0] by_first;
    logic [2:0] by_second;
    logic [2:0] by_third;
    by_first = buffered + {2'b0, slot_read[0]};
    by_second = by_first + {2'b0, slot_read[1]};
    by_third = by_second + {2'b0, slot_read[2]};
    line_fits = ((by_first != '0) || (slot_read[3:1] == '0)) && ((by_second >= 3'd2) || (slot_read[3:2] == '0)) && ((by_third >= 3'd3) || !slot_read[3]);
  end

  // A new frame that starts behind a lagged frame's last line cells enters the line as well,
  // and the old cells leave first, then the buffer's, then the new ones.
  assign line_behind = behind_commit && !any_waiting && !suspended_valid && !reading_active && line_fits && (({1'b0, lag} + {1'b0, outstanding}) <= 4'(LINE))
                       && (credit > $signed({7'd0, lag})) && cell_valid && new_frame_ok;

  // A cut of the bypassed frame by a finished express read-ahead takes the cut frame's rest into
  // the line in the same way, from the cell of the cut's slot on, and the frame is not suspended.
  assign line_cut = cut_bypass && ahead_done && (credit > 0) && !any_waiting && !reading_active && line_fits;

  assign line_new = (pop_now && (lag == '0) && (credit > 0) && cell_valid && new_frame_ok && !any_waiting && !suspended_valid && !reading_active && line_fits
                     && ((ahead_done && !track_read) || (track_read && (rewind_valid == '0))))
                    || line_behind;
  assign line_open = line_new || line_cut;
  assign line_start = line_new || (line_wait && !bypass_active && cell_valid && new_frame_ok && (bypass_run || !any_waiting) && !suspended_valid && (lag < 3'(LINE)));
  assign line_going = line_wait && bypass_active && cell_valid && (lag < 3'(LINE));

  // send the slot's cell at once or a line cell at the lag
  assign bypass_start = (start_open && new_frame_ok) || line_start;
  assign do_bypass = bypass_now || line_start || line_going || line_cut;
  assign send_now = bypass_now && (lag == '0);
  assign line_push = do_bypass && !send_now;
  assign lag_send = (lag != '0) && (!line_wait || (line_ahead != '0)) && chains_ready && (discard_count == '0) && room_ok;
  assign send_bypass = send_now || lag_send;

  always_comb begin
    lag_next = lag + {2'b0, line_push} - {2'b0, lag_send};
    line_wait_next = (line_open || line_wait) && (outstanding != {2'b0, do_pop});
    if (!chains_ready) begin
      lag_next = '0;
      line_wait_next = 1'b0;
    end
  end

  // keep the buffer's pop gate in a register, so that the line count stays off the pop
  always_comb begin
    logic ahead_gone;
    ahead_gone = line_behind ? (lag == 3'd1) : ((line_ahead == '0) || (lag_send && (line_ahead == 3'd1)));
    line_clear_next = (lag_next == '0) || (line_wait_next && ahead_gone) || !chains_ready;
  end

  always_comb begin
    track_next = track_read;
    if (!chains_ready) begin
      track_next = 1'b0;
    end else if (discard_count != '0) begin
      track_next = track_read;
    end else if (!track_read) begin
      track_next = commit || fail_bypass;
    end else if (!(available && room_ok) && (outstanding == '0) && !reading_active && !suspended_valid && !any_waiting) begin
      track_next = 1'b0;
    end
    // return to the bypass track when the buffer ahead of the line has drained
    if ((line_open || line_wait) && !line_wait_next) begin
      track_next = 1'b0;
    end
  end

  // a pop that this slot makes whatever the ingress cell
  always_comb begin
    pop_sure = 1'b0;
    if (chains_ready) begin
      if (discard_count != '0) begin
        pop_sure = available;
      end else if ((track_read || !bypass_active) && line_clear) begin
        pop_sure = available && room_ok;
      end
    end
  end

  // frame selection a cycle ahead

  // choose the frame for the next cycle from this cycle's registers, in three versions for
  // the class read now: its frame ends with this read, it goes on, or the read is held
  function automatic logic [8:0] choose(input logic [CLASSES-1:0] eligible, input logic [CLASSES-1:0] express, input logic [CLASSES-1:0] replay,
                                        input logic resume_valid, input logic [2:0] resume_class);
    logic       found_replay;
    logic       found_express;
    logic       found_other;
    logic [2:0] replay_class;
    logic [2:0] express_any;
    logic [2:0] other_class;
    logic       found_any;
    logic [2:0] chosen_class;
    logic       chosen_resume;
    found_replay = 1'b0;
    found_express = 1'b0;
    found_other = 1'b0;
    replay_class = '0;
    express_any = '0;
    other_class = '0;
    for (int index = CLASSES - 1; index >= 0; index--) begin
      if (eligible[index] && express[index] && replay[index]) begin
        found_replay = 1'b1;
        replay_class = 3'(index);
      end
      if (eligible[index] && express[index]) begin
        found_express = 1'b1;
        express_any = 3'(index);
      end
      if (eligible[index]) begin
        found_other = 1'b1;
        other_class = 3'(index);
      end
    end
    chosen_resume = 1'b0;
    if (found_replay || found_express) begin
      found_any = 1'b1;
      chosen_class = found_replay ? replay_class : express_any;
    end else if (resume_valid) begin
      found_any = 1'b1;
      chosen_class = resume_class;
      chosen_resume = 1'b1;
    end else begin
      found_any = found_other;
      chosen_class = other_class;
    end
    return {found_replay || found_express, found_replay ? replay_class : express_any, found_any, chosen_resume, chosen_class};
  endfunction

  always_comb begin
    logic [CLASSES-1:0] common;
    logic [CLASSES-1:0] more;
    logic [CLASSES-1:0] replay_now;
    logic [CLASSES-1:0] active_mask;
    logic [CLASSES-1:0] cut_mask;
    logic [CLASSES-1:0] reading_mask;
    logic [2:0]         active_class;
    logic               resume_kept;
    active_class = reading_active ? reading_class : next_class_q;
    resume_kept = suspended_valid && !(!reading_active && next_valid_q && next_resume_q);
    for (int index = 0; index < CLASSES; index++) begin
      // count a NACK in the loop as a replay, so that it is chosen as soon as it applies
      common[index] = waiting[index] || (loop_busy && loop_nack && (loop_class == 3'(index)));
      common[index] = common[index] && !(suspended_valid && (suspended_class == 3'(index))) && !(bypass_active && (bypass_class == 3'(index)));
      more[index] = (unsent[index] > 10'd1) || (loop_busy && loop_nack && (loop_class == 3'(index)));
      replay_now[index] = replaying[index] || replay_run[index] || (loop_busy && loop_nack && (loop_class == 3'(index)));
      active_mask[index] = (active_class == 3'(index)) && (reading_active || next_valid_q);
      cut_mask[index] = (next_express_class_q == 3'(index));
      reading_mask[index] = reading_active && (reading_class == 3'(index));
    end
    choice_busy = choose(common & ~active_mask, express_q[CLASSES-1:0], replay_now, resume_kept, suspended_class);
    choice_end = choose((common & ~active_mask) | (common & more & active_mask), express_q[CLASSES-1:0], replay_now, resume_kept, suspended_class);
    choice_held = choose(common, express_q[CLASSES-1:0], replay_now, suspended_valid, suspended_class);
    // a cut whose express frame ends at once leaves the cut frame to resume
    choice_cut_end = choose((common & ~cut_mask & ~reading_mask) | (common & more & cut_mask), express_q[CLASSES-1:0], replay_now, 1'b1, reading_class);
    // so does a cut of the bypassed frame in the cycle of the read-ahead's last read
    choice_bypass_cut = choose((common & ~active_mask) | (common & more & active_mask), express_q[CLASSES-1:0], replay_now, 1'b1, bypass_class);
  end

  // A first cell that goes to its bank in this slot is not yet in its class's counts, so with
  // nothing else to choose the choice takes its class at the last multiplexer, and the read of
  // the next cycle takes the cell from its class's tail. A bypassed cell chosen this way finds
  // its class not waiting and costs only the slot that the choice would have cost anyway. A
  // waiting rewind can apply at a frame end in this slot, so it keeps the choice as it is, to
  // leave the replay its place in the order of service.
  assign take_ingress = cell_valid && cell_sop && !(|rewind_valid);

  // Keep the class of the replayed frame that started last, until a frame of another class
  // starts, so that its never-sent frames keep the replay's rank also when a choice is made
  // again after the replay's last read.
  always_ff @(posedge clk) begin
    logic [CLASSES-1:0] kept;
    kept = (do_bypass && cell_sop) ? (replay_run & cell_hot) : replay_run;
    if (!rst_n) begin
      replay_run <= '0;
    end else if (read_go && (frame_pick != PICK_GO)) begin
      replay_run <= frame_replay ? frame_hot : (kept & frame_hot);
    end else begin
      replay_run <= kept;
    end
  end

  // EXPRESS decides the order and the cuts from a copy one cycle old, and each frame's mark
  // from the register itself
  always_ff @(posedge clk) begin
    express_q <= cfg_express;
  end

  always_ff @(posedge clk) begin
    logic [8:0] choice;
    if (frame_end) begin
      choice = frame_cut ? choice_cut_end : (cut_bypass ? choice_bypass_cut : choice_end);
    end else if (reading_active_next) begin
      choice = choice_busy;
    end else begin
      choice = choice_held;
    end
    if (!choice[4] && take_ingress) begin
      choice[4:0] = {2'b10, cell_class};
    end
    if (!rst_n) begin
      next_valid_q <= 1'b0;
      next_express_valid_q <= 1'b0;
    end else begin
      next_valid_q <= choice[4];
      next_express_valid_q <= choice[8];
    end
    next_class_q <= choice[2:0];
    next_resume_q <= choice[3];
    next_express_class_q <= choice[7:5];
    next_hot <= select_next_hot;
    for (int copy = 0; copy < 2; copy++) begin
      for (int index = 0; index < CLASSES; index++) begin
        express_hot[copy][index] <= (choice[7:5] == 3'(index));
      end
    end
  end

  // the class chosen for the next cycle, one-hot
  always_comb begin
    logic [2:0] chosen;
    logic       found;
    if (frame_end) begin
      chosen = frame_cut ? choice_cut_end[2:0] : (cut_bypass ? choice_bypass_cut[2:0] : choice_end[2:0]);
      found = frame_cut ? choice_cut_end[4] : (cut_bypass ? choice_bypass_cut[4] : choice_end[4]);
    end else if (reading_active_next) begin
      chosen = choice_busy[2:0];
      found = choice_busy[4];
    end else begin
      chosen = choice_held[2:0];
      found = choice_held[4];
    end
    for (int index = 0; index < CLASSES; index++) begin
      select_next_hot[index] = (chosen == 3'(index));
    end
    if (!found && take_ingress) begin
      select_next_hot = cell_hot;
    end
  end

  // take the chosen frames when they still may start
  always_comb begin
    logic [2:0] express_pick;
    express_pick = next_express_class_q;
    express_valid = next_express_valid_q && pick_frame[PICK_CUT].express && pick_cells[PICK_CUT].waiting && !(suspended_valid && (suspended_class == express_pick)) && !(bypass_active && (bypass_class == express_pick)) && !(reading_active && (reading_class == express_pick));
    express_class = express_pick;
    select_class = next_class_q;
    select_resume = next_resume_q;
    if (next_resume_q) begin
      select_valid = next_valid_q && suspended_valid && (suspended_class == next_class_q);
    end else begin
      select_valid = next_valid_q && pick_cells[PICK_CHOSEN].waiting && !(suspended_valid && ((suspended_class == next_class_q) || !pick_frame[PICK_CHOSEN].express)) && !(bypass_active && (bypass_class == next_class_q)) && !(reading_active && (reading_class == next_class_q));
    end
  end

  // Reads count as read-ahead while the egress is on its bypass track at the start of the
  // cycle. In the cycle that moves it to the read track, the read-ahead rules hold one cycle
  // longer and its frame ends are taken from the commit.
  assign ahead_mode = !track_read;

  // pointer windows

  assign chase_arrive = chase2_valid && chase2_live && chase_response_valid;
  assign fill_arrive = chase_arrive && fill_pending[chase2_class];
  assign own_arrive = chase_arrive && !fill_pending[chase2_class] && window_valid && (chase2_class == window_class);

  // line up the window with an arriving chase
  always_comb begin
    for (int index = 0; index < 6; index++) begin
      own_cell[index] = '0;
    end
    for (int index = 0; index < 4; index++) begin
      own_cell[index] = window_cell[index];
    end
    own_count = window_count;
    if (own_arrive) begin
      own_cell[window_count] = chase_response_data[9:0];
      own_cell[window_count + 3'd1] = chase_response_data[19:10];
      own_count = window_count + 3'd2;
    end
  end

  // read decision for slot t + 4

  // gather each class's state for the read decision
  always_comb begin
    for (int index = 0; index < CLASSES; index++) begin
      cells_view[index].first = position_first[index];
      cells_view[index].second = position_second[index];
      cells_view[index].known = position_known[index];
      cells_view[index].unsent = unsent[index];
      cells_view[index].near = unsent_near[index];
      cells_view[index].waiting = (unsent_near[index] != '0);
      cells_view[index].chase_out = chase1_valid && chase1_live && (chase1_class == 3'(index)) && fill_pending[index];
      cells_view[index].filling = fill_arrive && (chase2_class == 3'(index));
      cells_view[index].tail_valid = tail_valid[index];
      cells_view[index].tail = tail_ptr[index];
      frame_view[index].limit = limit[index];
      frame_view[index].seq = position_seq[index];
      frame_view[index].described = desc_limit[index];
      frame_view[index].replay = replaying[index];
      frame_view[index].express = express_q[index];
      frame_view[index].rewind = rewind_valid[index];
      // a descriptor written in the last cycle is in the cache from the next one
      if (written_valid && (written_class == 3'(index)) && (written_seq[6:0] == position_seq[index][6:0])) begin
        frame_view[index].length_valid = 1'b1;
        frame_view[index].length = written_length;
      end else begin
        frame_view[index].length_valid = length_valid[index][0];
        frame_view[index].length = length_value[index][0];
      end
      frame_view[index].young_at = at_young[index];
      frame_view[index].young_valid = young_valid[index];
      frame_view[index].young_ended = young_ended[index];
      frame_view[index].young_length = young_length[index];
    end
  end

  // Select the three classes that may be read from registered one-hot copies of their
  // numbers, because a class number fans out to every per-class register that it selects.
  function automatic class_cells_t cells_of(input logic [CLASSES-1:0] hot, input class_cells_t [CLASSES-1:0] views);
    class_cells_t result;
    result = '0;
    for (int index = 0; index < CLASSES; index++) begin
      if (hot[index]) begin
        result = result | views[index];
      end
    end
    return result;
  endfunction

  function automatic class_frame_t frame_of(input logic [CLASSES-1:0] hot, input class_frame_t [CLASSES-1:0] views);
    class_frame_t result;
    result = '0;
    for (int index = 0; index < CLASSES; index++) begin
      if (hot[index]) begin
        result = result | views[index];
      end
    end
    return result;
  endfunction

  // The frame on the read track and the chosen new frame are never judged in the same cycle,
  // so they share one selection: the reading class while a frame is read, else the chosen one.
  always_comb begin
    pick_cells[PICK_GO] = cells_of(main_hot[0], cells_view);
    pick_cells[PICK_CUT] = cells_of(express_hot[0], cells_view);
    pick_cells[PICK_CHOSEN] = pick_cells[PICK_GO];
    pick_frame[PICK_GO] = frame_of(main_hot[1], frame_view);
    pick_frame[PICK_CUT] = frame_of(express_hot[1], frame_view);
    pick_frame[PICK_CHOSEN] = pick_frame[PICK_GO];
  end

  // judge the frames that may be read from their registers
  // The frame at a class's send position has no descriptor yet when it is the first or the
  // second frame past the class's newest descriptor.
  always_comb begin
    for (int index = 0; index < CLASSES; index++) begin
      at_young[index][0] = (position_seq[index] == desc_limit[index]) && young_valid[index][0];
      at_young[index][1] = (position_seq[index] == (desc_limit[index] + 8'd1)) && young_valid[index][1];
    end
  end

  function automatic logic last_of(input logic [7:0] cell_number, input logic [13:0] length);
    return (length[13:6] == cell_number) ? (length[5:0] != '0) : ((length[13:6] == (cell_number + 8'd1)) && (length[5:0] == '0));
  endfunction

  always_comb begin
    // frame on the read track
    go_young_slot = (pick_frame[PICK_GO].described == reading_seq_before[7:0]);
    go_young = pick_frame[PICK_GO].young_valid[go_young_slot] && (go_young_slot || (pick_frame[PICK_GO].described == reading_seq[7:0]));
    go_known = reading_length_known;
    go_length = reading_length;
    if (go_young && pick_frame[PICK_GO].young_ended[go_young_slot] && !reading_length_known) begin
      go_known = 1'b1;
      go_length = pick_frame[PICK_GO].young_length[go_young_slot];
    end
    go_last = go_known && last_of(reading_cell, go_length);

    // express frame that may cut it
    cut_young_slot = pick_frame[PICK_CUT].young_at[1];
    cut_young = |pick_frame[PICK_CUT].young_at;
    cut_known = pick_frame[PICK_CUT].length_valid;
    cut_length = pick_frame[PICK_CUT].length;
    if (cut_young && pick_frame[PICK_CUT].young_ended[cut_young_slot] && !cut_known) begin
      cut_known = 1'b1;
      cut_length = pick_frame[PICK_CUT].young_length[cut_young_slot];
    end
    cut_last = cut_known && last_of(8'd0, cut_length);

    // chosen new frame
    new_young_slot = pick_frame[PICK_CHOSEN].young_at[1];
    new_young = |pick_frame[PICK_CHOSEN].young_at;
    new_known = pick_frame[PICK_CHOSEN].length_valid;
    new_length = pick_frame[PICK_CHOSEN].length;
    if (new_young && pick_frame[PICK_CHOSEN].young_ended[new_young_slot] && !new_known) begin
      new_known = 1'b1;
      new_length = pick_frame[PICK_CHOSEN].young_length[new_young_slot];
    end
    new_last = new_known && last_of(8'd0, new_length);

    // suspended frame, which is the chosen class's frame at its send position when it resumes
    resume_young_slot = pick_frame[PICK_CHOSEN].young_at[1];
    resume_young = |pick_frame[PICK_CHOSEN].young_at;
    resume_known = suspended_length_known;
    resume_length = suspended_length;
    if (resume_young && pick_frame[PICK_CHOSEN].young_ended[resume_young_slot] && !resume_known) begin
      resume_known = 1'b1;
      resume_length = pick_frame[PICK_CHOSEN].young_length[resume_young_slot];
    end
    resume_last = resume_known && last_of(suspended_cell, resume_length);
  end

  // A cut puts frag_end on the newest read, which is then the cell that leaves right before it:
  // the egress pipeline keeps last_read only on a read's command that leaves with no bypassed
  // cell sent behind it, and commands in the buffer leave after every bypassed cell sent so far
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

  // hold a new frame of the class in the acknowledge loop unless the loop's ACK ends before it
  always_comb begin
    logic [7:0] cut_ahead;
    logic [7:0] new_ahead;
    cut_ahead = seq_offset(loop_seq[7:0], pick_frame[PICK_CUT].seq);
    new_ahead = seq_offset(loop_seq[7:0], pick_frame[PICK_CHOSEN].seq);
    cut_clash = loop_busy && (loop_class == express_class) && (loop_nack || !cut_ahead[7]);
    new_clash = loop_busy && (loop_class == select_class) && (loop_nack || !new_ahead[7]);
  end

  // judge a cut of the preemptable frame on the read track
  // The frame's length is taken from its register, which learns it a cycle after its last
  // cell arrives, so a frame is not cut before its length is known. The cut also waits for
  // the express frame's first length, and the frame on the read track goes on meanwhile, so
  // that a lookup never stops the read port.
  always_comb begin
    logic remaining_ok;
    remaining_ok = reading_length_known && ((reading_length[13:6] > reading_cell) || ((reading_length[13:6] == reading_cell) && (reading_length[5:0] >= 6'd60)));
    cut_legal = reading_active && reading_preempt && !suspended_valid && express_valid && !ahead_mode && !ahead_active && patchable && remaining_ok && (reading_frag_cells >= ({6'd0, reading_add_frag} + 8'd1)) && (lag == '0)
                && (cut_known || cut_young) && !cut_clash;
  end

  // take the frame on the read track, a cut, the chosen new frame or the resume
  always_comb begin
    chosen_valid = !reading_active && select_valid;
    if (ahead_mode && ahead_active && !((select_class == reading_class) && !select_resume && !(|(rewind_valid & reading_hot)))) begin
      chosen_valid = 1'b0;
    end
    frame_valid = reading_active || chosen_valid;
    if (reading_active) begin
      frame_pick = cut_legal ? PICK_CUT : PICK_GO;
    end else begin
      frame_pick = PICK_CHOSEN;
    end
    frame_cut = reading_active && cut_legal;
    frame_resume = !reading_active && select_resume;
    frame_new = frame_cut || (!reading_active && !select_resume);
  end

  // the picked frame's class, one-hot
  always_comb begin
    frame_hot = (frame_pick == PICK_CUT) ? express_hot[1] : main_hot[1];
  end

  // describe the picked frame
  always_comb begin
    frame_class = reading_class;
    frame_seq = reading_seq;
    frame_cell = reading_cell;
    frame_length_known = go_known;
    frame_length = go_length;
    frame_replay = reading_replay;
    frame_preempt = ahead_follow ? !ahead_express : reading_preempt;
    frame_frag_count = reading_frag_count;
    frame_frag_cells = reading_frag_cells;
    frame_add_frag = ahead_follow ? cfg_add_frag : reading_add_frag;
    frame_frag_start = 1'b0;
    if (frame_pick == PICK_CUT) begin
      frame_class = express_class;
      frame_seq = pick_frame[PICK_CUT].seq;
      frame_cell = 8'd0;
      frame_length_known = cut_known;
      frame_length = cut_length;
      frame_replay = pick_frame[PICK_CUT].replay;
      frame_preempt = 1'b0;
      frame_frag_count = 2'd0;
      frame_frag_cells = 8'd0;
      frame_add_frag = cfg_add_frag;
    end else if (frame_pick == PICK_CHOSEN) begin
      frame_class = select_class;
      if (select_resume) begin
        frame_seq = suspended_seq;
        frame_cell = suspended_cell;
        frame_length_known = resume_known;
        frame_length = resume_length;
        frame_replay = suspended_replay;
        frame_preempt = 1'b1;
        frame_frag_count = suspended_frag_count;
        frame_frag_cells = 8'd0;
        frame_add_frag = suspended_add_frag;
        frame_frag_start = 1'b1;
      end else begin
        frame_seq = pick_frame[PICK_CHOSEN].seq;
        frame_cell = 8'd0;
        frame_length_known = new_known;
        frame_length = new_length;
        frame_replay = pick_frame[PICK_CHOSEN].replay;
        // A frame that starts while another is cut was chosen as express; it keeps that
        // mark even if EXPRESS changes in this very cycle.
        frame_preempt = !suspended_valid && !cfg_express[select_class];
        frame_frag_count = 2'd0;
        frame_frag_cells = 8'd0;
        frame_add_frag = cfg_add_frag;
      end
    end
  end

  // cells of each frame that may be read, from the window or from its class's send position

  // The chase's cell is taken from the cells known before any arrival, since a chase is
  // made from arriving cells only when they land in an empty window, from the slices' data.
  function automatic source_t finish_source(input source_t start, input logic tail_ok, input logic [PTR_BITS-1:0] tail_cell, input logic next_valid,
                                            input logic arriving, input logic [PTR_BITS-1:0] last_known);
    source_t    result;
    logic [9:0] beyond_now;
    result = start;
    beyond_now = start.unsent - {7'd0, start.count} - (start.chase_out ? 10'd2 : 10'd0);
    // take the newest cell straight from the class's tail
    result.tail = (beyond_now == 10'd1) && !start.chase_out && (start.count < 3'd4) && tail_ok;
    if (result.tail) begin
      result.cells[start.count] = tail_cell;
      result.count = start.count + 3'd1;
      if (start.count == '0) begin
        result.bank_cell = tail_cell;
      end
    end
    // chase the last known cell's word whether or not a cell is read, to keep the loop short
    beyond_now = result.unsent - {7'd0, result.count} - (result.chase_out ? 10'd2 : 10'd0);
    result.chase = next_valid && (beyond_now >= 10'd2) && !result.chase_out && (result.count <= 3'd2) && ((result.count != '0) || result.anchor_valid);
    result.chase_cell = result.tail ? tail_cell : last_known;
    // a chase from a pair landing in an empty window follows the pair's second cell
    if (arriving) begin
      result.chase_cell = '0;
    end
    return result;
  endfunction

  always_comb begin
    source_t start;
    old_chase_out = chase1_valid && chase1_live && (chase1_class == window_class) && !fill_pending[chase1_class];
    old_beyond = window_unsent - {7'd0, own_count} - (old_chase_out ? 10'd2 : 10'd0);

    // the window as it stands
    start = '0;
    for (int index = 0; index < 6; index++) begin
      start.cells[index] = own_cell[index];
    end
    start.count = own_count;
    start.unsent = window_unsent;
    start.anchor_valid = window_anchor_valid;
    start.anchor = window_anchor;
    start.chase_out = old_chase_out;
    start.fresh = own_arrive && (window_count == '0);
    start.bank_cell = window_cell[0];
    window_source = finish_source(start, window_valid && tail_valid[window_class], tail_ptr[window_class], window_valid,
                                  own_arrive, (window_count != '0) ? window_cell[2'(window_count - 3'd1)] : window_anchor);

    // each picked class's send position
    pick_class[PICK_GO] = reading_class;
    pick_class[PICK_CUT] = express_class;
    pick_class[PICK_CHOSEN] = select_class;
    pick_class[3] = select_class;
    for (int pick = 0; pick < 2; pick++) begin
      class_cells_t        view;
      logic [PTR_BITS-1:0] last_known;
      view = pick_cells[pick];
      last_known = ((view.known == KNOWN_TWO) && (view.near >= 3'd2)) ? view.second : view.first;
      pick_switch[pick] = !(window_valid && (window_class == pick_class[pick]));
      start = '0;
      start.anchor = view.first;
      start.unsent = {7'd0, view.near};
      start.chase_out = view.chase_out;
      if (view.known == KNOWN_ANCHOR) begin
        start.anchor_valid = 1'b1;
      end else if (view.known != KNOWN_NONE) begin
        start.cells[0] = view.first;
        start.cells[1] = view.second;
        start.count = (view.known == KNOWN_TWO) ? 3'd2 : 3'd1;
      end
      start.bank_cell = view.first;
      if (view.filling) begin
        start.fresh = (start.count == '0);
        start.cells[start.count] = chase_response_data[9:0];
        start.cells[start.count + 3'd1] = chase_response_data[19:10];
        start.count = start.count + 3'd2;
      end
      if ({7'd0, start.count} > start.unsent) begin
        start.count = start.unsent[2:0];
      end
      pick_source[pick] = finish_source(start, view.tail_valid, view.tail, 1'b1, view.filling, last_known);
      pick_source[pick].unsent = view.unsent;
    end
    pick_switch[PICK_CHOSEN] = !(window_valid && (window_class == select_class));
    pick_source[PICK_CHOSEN] = pick_source[PICK_GO];
    pick_switch[3] = pick_switch[PICK_CHOSEN];
    pick_source[3] = pick_source[PICK_CHOSEN];
  end

  // judge each picked frame's read as if it went
  always_comb begin
    for (int pick = 0; pick < 3; pick++) begin
      source_t candidate;
      logic    bank_ok;
      candidate = pick_switch[pick] ? pick_source[pick] : window_source;
      // A cell that arrives from a chase in this cycle is checked against every slice, so
      // that its pointer stays off the path of the decision.
      if (candidate.fresh) begin
        bank_ok = (&read_allowed) || !writes_possible;
      end else begin
        bank_ok = read_allowed[candidate.bank_cell[PTR_BITS-1:INDEX_BITS]] || !writes_possible;
      end
      pick_ok[pick] = (candidate.count != '0) && bank_ok;
    end
    pick_ok[PICK_GO] = pick_ok[PICK_GO] && (go_known || go_young);
    pick_ok[PICK_CUT] = pick_ok[PICK_CUT] && (cut_known || cut_young) && !cut_clash;
    if (select_resume) begin
      pick_ok[PICK_CHOSEN] = pick_ok[PICK_CHOSEN] && (resume_known || resume_young);
    end else begin
      pick_ok[PICK_CHOSEN] = pick_ok[PICK_CHOSEN] && (new_known || new_young) && !new_clash;
    end
    pick_ok[3] = 1'b0;
  end

  // keep the window until its class's first unsent cell is known or on its way
  assign switch_held = window_valid && (own_count == '0) && (old_beyond >= 10'd2) && !old_chase_out;

  always_comb begin
    for (int pick = 0; pick < 4; pick++) begin
      pick_go[pick] = pick_ok[pick] && !(switch_held && pick_switch[pick]);
    end
  end

  assign switch_block = frame_valid && switch_held && pick_switch[frame_pick];
  assign frame_go = frame_valid && !switch_block;
  assign frame_switch = frame_go && pick_switch[frame_pick];
  assign source = frame_switch ? pick_source[frame_pick] : window_source;

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      source_cell[index] = source.cells[index];
    end
  end

  assign source_count = source.count;
  assign source_unsent = source.unsent;
  assign source_anchor_valid = source.anchor_valid;
  assign source_anchor = source.anchor;
  assign source_chase_out = source.chase_out;

  // read the frame's next cell when everything is in hand
  // keep a credit for the ingress cell whether or not it is bypassed
  assign credit_ok = (credit > 10'sd1) || ((credit > 10'sd0) && !cell_valid && (lag == '0));

  always_comb begin
    logic common;
    logic picked_go;
    common = chains_ready && credit_ok && !fail_bypass && (discard_count == '0);
    // a cut of the bypassed frame pops the buffer in this slot
    common = common && ((outstanding < 3'd4) || pop_sure || cut_bypass);
    common = common && !(commit && ahead_done && (|(rewind_valid & reading_hot)));
    // read nothing while the buffer drains ahead of the line
    common = common && !line_wait;
    if (reading_active) begin
      picked_go = cut_legal ? pick_go[PICK_CUT] : (pick_go[PICK_GO] && !(ahead_mode && !ahead_active));
    end else begin
      picked_go = chosen_valid && pick_go[PICK_CHOSEN] && !(ahead_mode && !ahead_active && select_resume);
    end
    read_go = common && picked_go;
  end

  assign read_valid = read_go;
  assign read_ptr = source_cell[0];

  // describe the cell for the egress
  always_comb begin
    case (frame_pick)
      PICK_CUT:    cell_last = cut_last;
      PICK_CHOSEN: cell_last = select_resume ? resume_last : new_last;
      default:     cell_last = go_last;
    endcase
    cell_out_bytes = frame_length[5:0];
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

  // A cut chases the express frame's second cell in its first cycle, since the cut and the
  // read after it use up the two cells that its class holds.
  always_comb begin
    source_t go_chase;
    source_t cut_chase;
    source_t chosen_chase;
    go_chase = (pick_switch[PICK_GO] && !switch_held) ? pick_source[PICK_GO] : window_source;
    cut_chase = (pick_switch[PICK_CUT] && !switch_held) ? pick_source[PICK_CUT] : window_source;
    chosen_chase = (chosen_valid && pick_switch[PICK_CHOSEN] && !switch_held) ? pick_source[PICK_CHOSEN] : window_source;
    if (reading_active) begin
      chase_req = cut_legal ? cut_chase.chase : go_chase.chase;
      chase_ptr = cut_legal ? cut_chase.chase_cell : go_chase.chase_cell;
      chase_landing = cut_legal ? cut_chase.fresh : go_chase.fresh;
    end else begin
      chase_req = chosen_chase.chase;
      chase_ptr = chosen_chase.chase_cell;
      chase_landing = chosen_chase.fresh;
    end
    // a chase that follows a pair landing now takes the pair's second cell, which the
    // controller joins to the request from the slices' data

  end

  // descriptor length lookups

  // Judge which of each class's next frames have descriptors a cycle ahead, for the send
  // position that the class takes at the clock edge, so that the choice starts from registers.
  // The count of descriptors is then a cycle old, which only holds a lookup back by a cycle.
  // After a restore, a rewind or a position move no lookup is made for one cycle, which keeps
  // their late choice off a subtraction. A bypass, whose position move is not followed here,
  // leaves its class with no unsent cell in the next cycle, so no lookup either.
  function automatic logic [LENGTHS-1:0] described_from(input logic [7:0] limit_seq, input logic [7:0] seq, input int step);
    logic [7:0]         ahead;
    logic [LENGTHS-1:0] result;
    ahead = limit_seq - seq;
    for (int depth = 0; depth < LENGTHS; depth++) begin
      result[depth] = (ahead > 8'(depth + step)) && (ahead <= 8'(WINDOW + step));
    end
    return result;
  endfunction

  always_comb begin
    for (int index = 0; index < CLASSES; index++) begin
      lookable_next[index] = described_from(desc_limit[index], position_seq[index], 0);
      lookable_known_next[index] = 1'b1;
      if (frame_read[index] && cell_last) begin
        lookable_next[index] = described_from(desc_limit[index], position_seq[index], 1);
        lookable_known_next[index] = 1'b1;
      end
      if (fail_discard && ahead_active && reading_hot[index]) begin
        lookable_known_next[index] = 1'b0;
      end
      if (rewind_apply[index] || cmd_hit[index]) begin
        lookable_known_next[index] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookable_known <= '0;
    end else begin
      lookable_known <= lookable_known_next;
    end
    for (int index = 0; index < CLASSES; index++) begin
      lookable[index] <= lookable_next[index];
    end
  end

  // judge each class's lookups from its registers, leaving out the lookups in flight
  always_comb begin
    for (int index = 0; index < CLASSES; index++) begin
      for (int depth = 0; depth < LENGTHS; depth++) begin
        look_wanted[index][depth] = waiting[index] && !length_valid[index][depth] && lookable_known[index] && lookable[index][depth];
        for (int flight = 0; flight < 6; flight++) begin
          if (flight_valid[flight] && flight_hot[flight][index] && (flight_depth[flight] == DEPTH_BITS'(depth))) begin
            look_wanted[index][depth] = 1'b0;
          end
        end
      end
    end
  end

  // look up the next frames of the window's class, of the class chosen next and of one
  // class in turn, nearest first
  always_comb begin
    logic [CLASSES-1:0] candidate [3];
    logic [CLASSES-1:0] wanted;
    logic [7:0]         chosen_seq;
    candidate[0] = window_valid ? window_hot : '0;
    candidate[1] = (next_valid_q && !next_resume_q) ? next_hot : '0;
    candidate[2] = rotate_hot;
    look_go = 1'b0;
    look_hot = window_hot;
    look_depth = '0;
    for (int depth = LENGTHS - 1; depth >= 0; depth--) begin
      for (int index = 2; index >= 0; index--) begin
        for (int class_index = 0; class_index < CLASSES; class_index++) begin
          wanted[class_index] = look_wanted[class_index][depth];
        end
        if (|(candidate[index] & wanted)) begin
          look_go = 1'b1;
          look_hot = candidate[index];
          look_depth = DEPTH_BITS'(depth);
        end
      end
    end
    look_class = '0;
    chosen_seq = '0;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      if (look_hot[class_index]) begin
        look_class = look_class | 3'(class_index);
        chosen_seq = chosen_seq | position_seq[class_index];
      end
    end
    look_seq = chosen_seq + 8'(look_depth);
  end

  // Request the lookup chosen in the last cycle, so that the choice stays off the path to the
  // descriptor SRAMs' pins. A request that is not granted moves to the spare lane, which asks
  // again in the next cycles beside the next choice, so that a lookup lost to an ACK's read is
  // made up at once. With the spare lane taken, the request is kept for one more cycle.
  assign spare_take = look_request && !length_grant && (!spare_req || spare_grant);
  assign look_hold = look_request && !length_grant && !spare_take && !look_retry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_req <= 1'b0;
    end else begin
      spare_req <= spare_take || (spare_req && !spare_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_request <= 1'b0;
      look_retry <= 1'b0;
    end else begin
      look_request <= look_go || look_hold;
      look_retry <= look_hold;
    end
  end

  assign look_request_class = request.cls;
  assign look_request_seq = request.seq;
  assign look_request_port = request.port;
  assign length_req = look_request;
  assign length_port = request.port;
  assign length_row = request.row;

  assign spare_class = spare.cls;
  assign spare_seq = spare.seq;
  assign spare_port = spare.port;
  assign spare_row = spare.row;

  assign look_arrive = look_wait2;
  assign spare_arrive = spare_wait2;
  assign spare_length = (port_source[spare_port2] == 2'd0) ? port_data[spare_port2][13:0] :
                        (port_source[spare_port2] == 2'd1) ? port_pins[spare_port2][13:0] : forward_data[port_source[spare_port2][0]][13:0];
  assign look_length = (port_source[look_port2] == 2'd0) ? port_data[look_port2][13:0] :
                       (port_source[look_port2] == 2'd1) ? port_pins[look_port2][13:0] : forward_data[port_source[look_port2][0]][13:0];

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
    bypass_meta.frag_start = line_cut;
    bypass_meta.frag_end = 1'b0;
    bypass_meta.frag_count = (bypass_start || !bypass_preempt) ? 2'd0 : (bypass_frag_count + {1'b0, line_cut});
    bypass_meta.last_read = 1'b0;
    bypass_meta.express_start = 1'b0;
    slot_command.valid = send_bypass || do_pop;
    slot_command.from_buffer = do_pop || do_discard;
    slot_command.line = line_push;
    slot_command.lag = lag;
    if (send_now) begin
      slot_command.meta = bypass_meta;
    end else if (lag_send) begin
      slot_command.meta = lagged_meta;
    end else begin
      slot_command.meta = meta_fifo[0];
    end
    if (do_pop && cut_now && meta_fifo[0].last_read) begin
      slot_command.meta.frag_end = 1'b1;
    end
    // a dropped or unsent command never leaves, so it carries no last_read
    if (read_go || !do_pop) begin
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
        // a bypassed cell sent behind a read leaves between it and any later cut
        if (read_go || send_bypass) begin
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
  assign eg_seq = eg_seq_q;
  assign eg_replay = stage[3].meta.replay;
  assign eg_preempt = stage[3].meta.preempt;
  assign eg_frag_start = stage[3].meta.frag_start;
  assign eg_frag_end = stage[3].meta.frag_end;
  assign eg_frag_count = stage[3].meta.frag_count;
  assign eg_line = stage[3].line;
  assign eg_lag = stage[3].lag;

  // cells waiting in the line

  always_comb begin
    lagged_cell = line_cell[0];
    for (int index = 1; index < LINE; index++) begin
      if (lag == 3'(index + 1)) begin
        lagged_cell = line_cell[index];
      end
    end
    lagged_meta = '0;
    lagged_meta.sop = lagged_cell.sop;
    lagged_meta.eop = lagged_cell.eop;
    lagged_meta.bytes = lagged_cell.bytes;
    lagged_meta.cls = lagged_cell.cls;
    lagged_meta.seq = lagged_cell.seq;
    lagged_meta.preempt = lagged_cell.preempt;
    lagged_meta.frag_start = lagged_cell.frag_start;
    lagged_meta.frag_count = lagged_cell.frag_count;
  end

  always_ff @(posedge clk) begin
    if (line_push) begin
      line_cell[0].sop <= bypass_meta.sop;
      line_cell[0].eop <= bypass_meta.eop;
      line_cell[0].bytes <= bypass_meta.bytes;
      line_cell[0].cls <= bypass_meta.cls;
      line_cell[0].seq <= bypass_meta.seq;
      line_cell[0].preempt <= bypass_meta.preempt;
      line_cell[0].frag_start <= bypass_meta.frag_start;
      line_cell[0].frag_count <= bypass_meta.frag_count;
      for (int index = 1; index < LINE; index++) begin
        line_cell[index] <= line_cell[index - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lag <= '0;
      line_wait <= 1'b0;
      line_ahead <= '0;
      line_clear <= 1'b1;
    end else begin
      lag <= lag_next;
      line_wait <= line_wait_next;
      line_clear <= line_clear_next;
      if (!chains_ready) begin
        line_ahead <= '0;
      end else if (line_behind) begin
        line_ahead <= lag - 3'd1;
      end else if (lag_send && (line_ahead != '0)) begin
        line_ahead <= line_ahead - 3'd1;
      end
    end
  end

  // The commands carry the low 8 bits of the sequence number, and the last stage takes the
  // upper bits from its class's next one: a frame on the egress lies less than 2^8 frames
  // behind it.
  always_ff @(posedge clk) begin
    logic [SEQ_BITS-1:0] next;
    next = class_next_seq[stage[2].meta.cls];
    eg_seq_q <= {next[SEQ_BITS-1:8] - {7'd0, (stage[2].meta.seq > next[7:0])}, stage[2].meta.seq};
  end

  // metadata of committed reads, in buffer order

  // Read-ahead cells take EXPRESS and FRAG_SIZE anew in every cycle until the egress switches
  // to them, because they can wait behind a bypassed frame of up to 144 cells. Their frame's
  // rank is fixed from the cycle of that switch, so a cut of the bypassed frame and the cells
  // that leave agree. All of them belong to the reading class.
  assign ahead_follow = !track_read && ahead_active && !do_pop && !fail_bypass;
  assign ahead_express = |(reading_hot & cfg_express);

  always_ff @(posedge clk) begin
    logic [2:0] fill;
    meta_t      shifted [META_DEPTH];
    for (int index = 0; index < META_DEPTH; index++) begin
      shifted[index] = meta_fifo[index];
      if (ahead_follow) begin
        shifted[index].preempt = !ahead_express;
        shifted[index].express_start = meta_fifo[index].sop && ahead_express;
      end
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

  // count the slot's credit changes from sums made ahead of the late signals: the returned
  // credit, the bypass and the read each take one multiplexer at the end
  always_comb begin
    logic signed [9:0] base;
    logic signed [9:0] step [4];
    logic              returned;
    base = fail_bypass ? (credit + $signed({7'd0, outstanding})) : credit;
    returned = chains_ready && ready_seen && credit_return && (credit < 10'sd255);
    for (int index = 0; index < 4; index++) begin
      step[index] = credit + 10'(index) - 10'sd2;
    end
    // a failed bypass neither bypasses nor reads
    if (fail_bypass) begin
      credit_next = returned ? (base + 10'sd1) : base;
    end else begin
      case ({send_bypass, read_go})
        2'b00:   credit_next = returned ? step[3] : step[2];
        2'b11:   credit_next = returned ? step[1] : step[0];
        default: credit_next = returned ? step[2] : step[1];
      endcase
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
      end else if ((cut_bypass && !line_cut) || fail_bypass) begin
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
      if ((cut_bypass && !line_cut) || cut_now) begin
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
      bypass_frag_cells <= '0;
      bypass_frag_count <= '0;
      bypass_preempt <= 1'b0;
      bypass_add_frag <= '0;
    end else if (bypass_start) begin
      bypass_class <= cell_class;
      bypass_seq <= cell_seq;
      bypass_cells <= 8'd1;
      bypass_frag_cells <= 8'd1;
      bypass_frag_count <= 2'd0;
      bypass_preempt <= !cfg_express[cell_class];
      bypass_add_frag <= cfg_add_frag;
    end else if (line_cut) begin
      bypass_cells <= bypass_cells + 8'd1;
      bypass_frag_cells <= 8'd1;
      bypass_frag_count <= bypass_frag_count + 2'd1;
    end else if (do_bypass) begin
      bypass_cells <= bypass_cells + 8'd1;
      bypass_frag_cells <= bypass_frag_cells + 8'd1;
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
      suspended_frag_count <= bypass_frag_count + 2'd1;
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
    end else if (suspended_valid && !suspended_length_known) begin
      if (suspended_young && young_ended[suspended_class][suspended_slot]) begin
        suspended_length_known <= 1'b1;
        suspended_length <= young_length[suspended_class][suspended_slot];
      end
    end
  end

  // learn the suspended frame's length when its last cell arrives
  assign suspended_slot = at_young[suspended_class][1];
  assign suspended_young = |at_young[suspended_class];

  // keep the read-ahead class's counts from the read-ahead's start
  // A read-ahead always starts the chosen new frame, so its class's counts are followed until
  // the read-ahead is active.
  // The cached lengths are dropped at a restore and looked up again.
  always_ff @(posedge clk) begin
    if (!ahead_active) begin
      saved_seq <= pick_frame[PICK_CHOSEN].seq;
      saved_limit <= pick_frame[PICK_CHOSEN].limit;
    end
  end

  // frame on the read track

  // take the frame's length as soon as its last cell has arrived
  always_comb begin
    reading_live_known = go_known;
    reading_live_length = go_length;
  end

  always_comb begin
    reading_active_next = reading_active;
    if (fail_bypass) begin
      reading_active_next = 1'b1;
    end else if (read_go) begin
      reading_active_next = !cell_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_active <= 1'b0;
    end else begin
      reading_active <= reading_active_next;
    end
  end

  // keep one-hot copies of the reading class and of the class judged next beside them
  always_comb begin
    reading_next_hot = reading_hot;
    if (fail_bypass) begin
      for (int index = 0; index < CLASSES; index++) begin
        reading_next_hot[index] = (bypass_class == 3'(index));
      end
    end else if (read_go) begin
      for (int index = 0; index < CLASSES; index++) begin
        reading_next_hot[index] = (frame_class == 3'(index));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_hot <= CLASSES'(1);
      for (int copy = 0; copy < 2; copy++) begin
        main_hot[copy] <= CLASSES'(1);
      end
    end else begin
      reading_hot <= reading_next_hot;
      for (int copy = 0; copy < 2; copy++) begin
        main_hot[copy] <= reading_active_next ? reading_next_hot : select_next_hot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_class <= '0;
      reading_seq <= '0;
      reading_seq_before <= '1;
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
      reading_seq_before <= bypass_seq - 8'd1;
      reading_cell <= bypass_cells;
      reading_length_known <= cell_eop;
      reading_length <= {bypass_cells[7:0], 6'd0} + cell_length;
      reading_replay <= 1'b0;
      reading_preempt <= bypass_preempt;
      reading_frag_count <= bypass_frag_count;
      reading_frag_cells <= bypass_frag_cells;
      reading_add_frag <= bypass_add_frag;
    end else if (read_go) begin
      reading_class <= frame_class;
      reading_seq <= frame_seq;
      reading_seq_before <= frame_seq - 8'd1;
      reading_cell <= frame_cell + 8'd1;
      reading_length_known <= frame_length_known;
      reading_length <= frame_length;
      reading_replay <= frame_replay;
      reading_preempt <= frame_preempt;
      reading_frag_count <= frame_frag_count;
      reading_frag_cells <= frame_frag_cells + 8'd1;
      reading_add_frag <= frame_add_frag;
    end else begin
      if (reading_active) begin
        reading_length_known <= reading_live_known;
        reading_length <= reading_live_length;
      end
      if (ahead_follow) begin
        reading_preempt <= !ahead_express;
        reading_add_frag <= cfg_add_frag;
      end
    end
  end

  // window registers and chase tracking

  // apply a position change now or at the end of the class's frame
  always_comb begin
    logic [7:0] rel_pos;
    logic       cmd_busy;
    logic       cmd_starts;
    cmd_here = cmd_valid;
    cmd_busy = |(busy & cmd_select);
    cmd_starts = bypass_start && (|(cell_hot & cmd_select));
    cmd_defer = cmd_here && cmd_rewind && (cmd_busy || cmd_starts);
    rel_pos = position_seq[cmd_class][7:0] - cmd_ack_low;
    cmd_moves = cmd_here && !cmd_rewind && !cmd_busy && (rel_pos <= cmd_bound_rel) && !cmd_starts;
    cmd_apply = (cmd_here && cmd_rewind && !cmd_defer) || cmd_moves;
    // An ACK's rewind is kept, or applied at a frame end in its own cycle, only while the send
    // position lies in its range. A read that the sequencer has started past it, as a read-ahead
    // that is not yet committed or a frame whose first read is made now, stays as it is.
    cmd_in_range = loop_nack || (rel_pos <= cmd_bound_rel);
    cmd_keep = cmd_defer && cmd_in_range;
    for (int index = 0; index < CLASSES; index++) begin
      cmd_hit[index] = cmd_apply && cmd_select[index];
      rewind_command[index] = cmd_here && cmd_rewind && cmd_in_range && cmd_select[index];
      rewind_from_cmd[index] = cmd_here && cmd_select[index];
    end
  end

  // A dropped read-ahead whose frame an ACK has freed, before or in this cycle, goes back to the
  // class's oldest unacknowledged frame as a rewind, since its saved position lies on freed cells.
  always_comb begin
    logic [7:0] saved_rel;
    saved_rel = saved_seq - cmd_ack_low;
    saved_freed = seq_offset(saved_seq, ack_seq[reading_class][7:0])[7]
                  || (cmd_here && !loop_nack && (|(cmd_select & reading_hot)) && (saved_rel <= cmd_bound_rel));
    for (int index = 0; index < CLASSES; index++) begin
      discard_rewind[index] = fail_discard && ahead_active && reading_hot[index] && saved_freed;
    end
  end

  // end of a class's frame on the egress, where its waiting rewind applies
  always_comb begin
    for (int index = 0; index < CLASSES; index++) begin
      end_here[index] = (frame_end && (!ahead_mode || commit) && frame_hot[index]) || (commit && ahead_done && reading_hot[index]) || (do_bypass && cell_eop && cell_hot[index]);
      rewind_apply[index] = (end_here[index] && (rewind_valid[index] || rewind_command[index])) || discard_rewind[index];
    end
    rewind_window = |(rewind_apply & next_window_hot);
    rewind_chase = |(rewind_apply & chase1_hot);
  end

  assign next_window_hot = frame_go ? frame_hot : window_hot;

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
      if (|(cmd_hit & next_window_hot)) begin
        window_valid <= 1'b0;
      end
      if (rewind_window) begin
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
      chase1_hot <= CLASSES'(1);
      chase1_live <= 1'b0;
      chase2_class <= '0;
      chase2_live <= 1'b0;
    end else begin
      chase1_class <= next_window_class;
      chase1_hot <= next_window_hot;
      chase1_live <= !(fail_discard || (|(cmd_hit & next_window_hot)) || rewind_window);
      chase2_class <= chase1_class;
      chase2_live <= chase1_live;
      if ((fail_discard && !fill_pending[chase1_class]) || (|(cmd_hit & chase1_hot)) || rewind_chase) begin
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
      window_hot <= CLASSES'(1);
      window_count <= '0;
      window_anchor_valid <= 1'b0;
      window_unsent <= '0;
    end else begin
      window_class <= next_window_class;
      window_hot <= next_window_hot;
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
    // a chase landing in a window of fewer than two cells is written back as it lands
    cells[0] = window_cell[0];
    cells[1] = window_cell[1];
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
        limit[index] <= '0;
      end
      fill_pending <= '0;
      rewind_valid <= '0;
    end else begin
      for (int index = 0; index < CLASSES; index++) begin
        // fill the first unsent cells from the cell stored in the last cycle
        if (stored_fill[index] && (unsent[index] == 10'd1)) begin
          position_known[index] <= KNOWN_ONE;
        end else if (stored_fill[index] && (unsent[index] == 10'd2) && (position_known[index] == KNOWN_ONE)) begin
          position_known[index] <= KNOWN_TWO;
        end

        // count cells sent by bypass
        if (do_bypass && cell_hot[index]) begin
          position_known[index] <= KNOWN_NONE;
          if (cell_sop && (class_next_seq[index][7:0] == limit[index])) begin
            limit[index] <= class_next_seq[index][7:0] + 8'd1;
          end
        end
      end

      // take a chase that was in flight when its class left the window
      if (fill_arrive) begin
        fill_pending[chase2_class] <= 1'b0;
        if ((position_known[chase2_class] == KNOWN_ANCHOR) || (position_known[chase2_class] == KNOWN_ONE)) begin
          position_known[chase2_class] <= KNOWN_TWO;
        end
      end
      if (frame_switch && fill_pending[frame_class]) begin
        fill_pending[frame_class] <= 1'b0;
      end

      // write the window back when another class takes it
      if (write_back) begin
        position_known[old_class] <= leave_known;
        fill_pending[old_class] <= leave_fill;
      end

      // keep the read-ahead's class as it was until the egress takes it
      if (keep_ahead) begin
        position_known[frame_class] <= leave_known;
        fill_pending[frame_class] <= leave_fill;
      end

      // count cells read
      // A frame is always read from its class's send position, so the frame after it is the
      // class's next one.
      for (int index = 0; index < CLASSES; index++) begin
        if (frame_read[index]) begin
          if (frame_new && !replaying[index]) begin
            limit[index] <= position_seq_after[index];
          end
        end
      end

      // restore the read-ahead's class when its cells are dropped
      if (fail_discard && ahead_active) begin
        limit[reading_class] <= saved_limit;
      end

      // apply a pending rewind at the end of the class's frame
      for (int index = 0; index < CLASSES; index++) begin
        if (rewind_apply[index]) begin
          rewind_valid[index] <= 1'b0;
          position_known[index] <= rewind_position_known[index];
          fill_pending[index] <= 1'b0;
        end
      end

      // move the position for an ACK past it or a NACK
      for (int index = 0; index < CLASSES; index++) begin
        if (cmd_hit[index]) begin
          position_known[index] <= cmd_known;
          fill_pending[index] <= 1'b0;
        end
      end

      // keep a rewind for a class with a frame on the egress
      for (int index = 0; index < CLASSES; index++) begin
        if (cmd_keep && cmd_select[index] && !rewind_apply[index]) begin
          rewind_valid[index] <= 1'b1;
        end
      end
    end
  end

  // The read decision compares a class's unsent cells only with counts of up to six, so a copy
  // that stops at 7 keeps the wide count and its subtractions off the decision's path.
  function automatic logic [2:0] near_of(input logic [9:0] count);
    return (count > 10'd7) ? 3'd7 : count[2:0];
  endfunction

  // count each class's unsent cells: an ingress cell that is not bypassed adds one and a read
  // takes one; a restore gives back the dropped reads, all of the read-ahead's class; a rewind
  // or a position move counts from the new position's cell, the latest rule last, and these
  // three count the cycle's cell as unsent even when it is bypassed
  always_comb begin
    logic [9:0] cmd_unsent_in;
    logic [9:0] restored;
    cmd_unsent_in = cmd_unsent + 10'd1;
    restored = '0;
    for (int index = 0; index < CLASSES; index++) begin
      if (reading_hot[index]) begin
        restored = restored | unsent_q[index];
      end
    end
    restored = restored + {7'd0, outstanding};
    for (int index = 0; index < CLASSES; index++) begin
      logic       cell_in;
      logic [9:0] held;
      cell_in = cell_hot[index] && !do_bypass;
      held = run_count[index] - oldest_run[index];
      rewind_unsent[index] = rewind_from_cmd[index] ? cmd_unsent : held;
      rewind_unsent_in[index] = rewind_from_cmd[index] ? cmd_unsent_in : (held + 10'd1);
      unsent_next[index] = unsent_q[index];
      unsent_near_next[index] = unsent_near[index];
      if (fail_discard && ahead_active && reading_hot[index]) begin
        unsent_next[index] = cell_hot[index] ? (restored + 10'd1) : restored;
        unsent_near_next[index] = cell_hot[index] ? near_of(restored + 10'd1) : near_of(restored);
      end else if (frame_read[index] && !cell_in) begin
        unsent_next[index] = unsent_q[index] - 10'd1;
        unsent_near_next[index] = near_of(unsent_q[index] - 10'd1);
      end else if (!frame_read[index] && cell_in) begin
        unsent_next[index] = unsent_q[index] + 10'd1;
        unsent_near_next[index] = near_of(unsent_q[index] + 10'd1);
      end
      if (rewind_apply[index]) begin
        unsent_next[index] = cell_hot[index] ? rewind_unsent_in[index] : rewind_unsent[index];
        unsent_near_next[index] = cell_hot[index] ? near_of(rewind_unsent_in[index]) : near_of(rewind_unsent[index]);
      end
      if (cmd_hit[index]) begin
        unsent_next[index] = cell_hot[index] ? cmd_unsent_in : cmd_unsent;
        unsent_near_next[index] = cell_hot[index] ? near_of(cmd_unsent_in) : near_of(cmd_unsent);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < CLASSES; index++) begin
      if (!rst_n) begin
        unsent_q[index] <= '0;
        unsent_near[index] <= '0;
      end else begin
        unsent_q[index] <= unsent_next[index];
        unsent_near[index] <= unsent_near_next[index];
      end
    end
  end

  // A class out of the window takes a stored cell as one of its first unsent cells in the
  // cycle after the cell arrives, when its count of unsent cells includes it. Until then its
  // newest cell is taken from its tail.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_hot <= '0;
    end else begin
      stored_hot <= do_bypass ? '0 : cell_hot;
    end
    stored_ptr <= cell_ptr;
  end

  always_comb begin
    for (int index = 0; index < CLASSES; index++) begin
      stored_fill[index] = stored_hot[index] && !(window_valid && (window_class == 3'(index)));
    end
  end

  // load the first unsent cells, the latest rule first; a fill's cells come late from the
  // link SRAM and pass only the last multiplexer
  assign keep_ahead = ahead_mode && read_go && frame_new && !ahead_active && !write_back && window_valid;

  always_comb begin
    for (int index = 0; index < CLASSES; index++) begin
      logic owned;
      logic cell_here;
      owned = 1'b1;
      first_load[index] = 1'b1;
      second_load[index] = 1'b1;
      first_source[index] = stored_ptr;
      second_source[index] = stored_ptr;
      fill_first[index] = 1'b0;
      fill_second[index] = 1'b0;
      leave_landing_first[index] = 1'b0;
      leave_landing_second[index] = 1'b0;
      cell_here = stored_fill[index];
      if (cmd_hit[index]) begin
        first_source[index] = cmd_first0;
        second_source[index] = cmd_first1;
      end else if (rewind_apply[index]) begin
        first_source[index] = rewind_first[index];
        second_source[index] = rewind_second[index];
      end else if ((keep_ahead && (frame_class == 3'(index))) || (write_back && (old_class == 3'(index)))) begin
        first_source[index] = leave_first;
        second_source[index] = leave_second;
        // the window's first cells are those of a chase landing now
        leave_landing_first[index] = own_arrive && (window_count == '0);
        leave_landing_second[index] = own_arrive && (window_count <= 3'd1);
      end else begin
        owned = 1'b0;
        first_load[index] = cell_here && (unsent[index] == 10'd1);
        second_load[index] = cell_here && (unsent[index] == 10'd2) && (position_known[index] == KNOWN_ONE);
      end
      landing_second[index] = leave_landing_second[index] ? (window_count == '0) : (position_known[index] == KNOWN_ANCHOR);
      if (!owned && fill_arrive && (chase2_class == 3'(index))) begin
        fill_first[index] = (position_known[index] == KNOWN_ANCHOR);
        fill_second[index] = (position_known[index] == KNOWN_ANCHOR) || (position_known[index] == KNOWN_ONE);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < CLASSES; index++) begin
      if (fill_first[index] || leave_landing_first[index]) begin
        position_first[index] <= chase_response_data[9:0];
      end else if (first_load[index]) begin
        position_first[index] <= first_source[index];
      end
      if (fill_second[index] || leave_landing_second[index]) begin
        position_second[index] <= landing_second[index] ? chase_response_data[19:10] : chase_response_data[9:0];
      end else if (second_load[index]) begin
        position_second[index] <= second_source[index];
      end
    end
  end

  // A waiting rewind goes back to the class's oldest unacknowledged frame, which every later
  // ACK or NACK of the class moves on with it, so the class's own registers describe it. Its
  // cached lengths are those that its NACK read, while the kept slot holds them, and are
  // otherwise looked up again.
  // A rewind that applies in the loop cycle of an ACK or NACK of its class takes the command's
  // position, since the class's registers take the command only at the clock edge. An ACK whose
  // move is refused for the frame on the egress still gives the new oldest frame there, and its
  // splice frees the old one in this cycle.
  // A rewind that applies at once overrides these values.
  always_comb begin
    for (int index = 0; index < CLASSES; index++) begin
      rewind_known[index] = oldest_valid[index][0] ? (oldest_valid[index][1] ? KNOWN_TWO : KNOWN_ONE) : KNOWN_NONE;
      rewind_seq[index] = rewind_from_cmd[index] ? cmd_seq[7:0] : ack_seq[index][7:0];
      rewind_first[index] = rewind_from_cmd[index] ? cmd_first0 : oldest_cell[index][0];
      rewind_second[index] = rewind_from_cmd[index] ? cmd_first1 : oldest_cell[index][1];
      rewind_position_known[index] = rewind_from_cmd[index] ? cmd_known : rewind_known[index];
    end
  end

  // NACK lengths for waiting rewinds
  // A slot takes the lengths of a NACK in the loop's second stage, with an enable from the
  // loop's registers only, so the acknowledge decision stays off its inputs. A slot is held
  // while its class waits with a rewind. A NACK goes to the slot of its own class if one holds
  // it, else to the first slot not held, so two classes can wait with their lengths at once.
  // A slot is freed a cycle after its rewind applies, from the class's own register, which
  // keeps the read decision off it. The rewind takes the lengths only if their sequence number
  // is still the class's oldest, because a later ACK or NACK of the class moves the rewind on.
  always_comb begin
    for (int slot = 0; slot < KEPT; slot++) begin
      kept_held[slot] = kept_valid[slot] && rewind_valid[kept_class[slot]];
      kept_same[slot] = kept_valid[slot] && (kept_class[slot] == loop_class);
    end
    kept_take = '0;
    if (loop_busy && loop_nack) begin
      if (kept_same[0]) begin
        kept_take[0] = 1'b1;
      end else if (kept_same[1]) begin
        kept_take[1] = 1'b1;
      end else if (!kept_held[0]) begin
        kept_take[0] = 1'b1;
      end else if (!kept_held[1]) begin
        kept_take[1] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < KEPT; slot++) begin
      if (!rst_n) begin
        kept_valid[slot] <= 1'b0;
      end else if (kept_take[slot]) begin
        kept_valid[slot] <= 1'b1;
      end else if (!rewind_valid[kept_class[slot]]) begin
        kept_valid[slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < KEPT; slot++) begin
      if (kept_take[slot]) begin
        kept_class[slot] <= loop_class;
        kept_seq[slot] <= cmd_seq[7:0];
        kept_length_valid[slot] <= cmd_length_valid;
        kept_length[slot] <= cmd_length;
        kept_more_valid[slot] <= cmd_more_valid;
        kept_more_length[slot] <= cmd_more_length;
      end
    end
  end

  // pick each class's slot
  always_comb begin
    for (int index = 0; index < CLASSES; index++) begin
      logic first_hit;
      logic second_hit;
      first_hit = kept_valid[0] && (kept_class[0] == 3'(index)) && (kept_seq[0] == ack_seq[index][7:0]);
      second_hit = kept_valid[1] && (kept_class[1] == 3'(index)) && (kept_seq[1] == ack_seq[index][7:0]);
      kept_use[index] = rewind_valid[index] && (first_hit || second_hit);
      kept_second[index] = !first_hit;
      kept_length_of[index] = kept_second[index] ? kept_length[1] : kept_length[0];
      kept_length_valid_of[index] = kept_second[index] ? kept_length_valid[1] : kept_length_valid[0];
      kept_more_valid_of[index] = kept_second[index] ? kept_more_valid[1] : kept_more_valid[0];
      kept_more_length_of[index] = kept_second[index] ? kept_more_length[1] : kept_more_length[0];
    end
  end

  // frame at each class's send position and its cached lengths

  always_comb begin
    for (int index = 0; index < CLASSES; index++) begin
      frame_read[index] = read_go && frame_hot[index];
      position_seq_after[index] = position_seq[index] + 8'd1;
    end
  end

  always_comb begin
    for (int index = 0; index < CLASSES; index++) begin
      position_seq_next[index] = position_seq[index];
      length_shift[index] = 1'b0;
      length_reset[index] = 1'b0;
      length_reset_valid[index] = 1'b0;
      length_reset_more[index] = '0;
      length_reset_value[index] = kept_use[index] ? kept_length_of[index] : cmd_length;
      if (do_bypass && cell_hot[index]) begin
        if (cell_eop) begin
          position_seq_next[index] = cell_sop ? (class_next_seq[index][7:0] + 8'd1) : class_next_seq[index][7:0];
        end else begin
          position_seq_next[index] = cell_sop ? class_next_seq[index][7:0] : class_frame_seq[index];
        end
        length_shift[index] = cell_eop;
      end
    end
    for (int index = 0; index < CLASSES; index++) begin
      if (frame_read[index] && cell_last) begin
        position_seq_next[index] = position_seq_after[index];
        length_shift[index] = 1'b1;
      end
    end
    if (fail_discard && ahead_active) begin
      position_seq_next[reading_class] = saved_seq;
      length_reset[reading_class] = 1'b1;
      length_reset_valid[reading_class] = 1'b0;
    end
    for (int index = 0; index < CLASSES; index++) begin
      if (rewind_apply[index]) begin
        position_seq_next[index] = rewind_seq[index];
        length_reset[index] = 1'b1;
        if (rewind_from_cmd[index]) begin
          length_reset_valid[index] = cmd_length_valid && !kept_use[index];
          length_reset_more[index] = (cmd_length_valid && !kept_use[index]) ? cmd_more_valid : '0;
        end else begin
          length_reset_valid[index] = kept_use[index] && kept_length_valid_of[index];
          length_reset_more[index] = (kept_use[index] && kept_length_valid_of[index]) ? kept_more_valid_of[index] : '0;
        end
      end
    end
    for (int index = 0; index < CLASSES; index++) begin
      if (cmd_hit[index]) begin
        position_seq_next[index] = cmd_seq[7:0];
        length_reset[index] = 1'b1;
        length_reset_valid[index] = cmd_rewind && cmd_length_valid && !kept_use[index];
        length_reset_more[index] = (cmd_rewind && cmd_length_valid && !kept_use[index]) ? cmd_more_valid : '0;
      end
    end
  end

  // place a descriptor written in the last cycle or read now by its distance from the send
  // position, for the position as it is and as it moves on by one frame in this cycle; a
  // written descriptor lies from three frames behind the send position to 127 ahead, so 7 bits
  // tell the nearest apart
  always_comb begin
    logic [6:0] written_offset;
    logic [7:0] look_offset;
    logic [7:0] spare_offset;
    written_offset = written_seq[6:0] - position_seq[written_class][6:0];
    look_offset = look_seq2 - position_seq[look_class2];
    spare_offset = spare_seq2 - position_seq[spare_class2];
    for (int index = 0; index < CLASSES; index++) begin
      for (int depth = 0; depth <= LENGTHS; depth++) begin
        written_at[index][depth] = written_valid && (written_class == 3'(index)) && (written_offset == 7'(depth));
        look_at[index][depth] = look_arrive && (look_class2 == 3'(index)) && (look_offset == 8'(depth));
        spare_at[index][depth] = spare_arrive && (spare_class2 == 3'(index)) && (spare_offset == 8'(depth));
      end
    end
  end

  // Place each arriving length on the cache as it stands, one entry past its last one included,
  // so that a shift or a reset, which come late from the read decision, only pick among the
  // results at the last multiplexer. An entry past the last keeps the last entry's length.
  always_comb begin
    for (int index = 0; index < CLASSES; index++) begin
      for (int depth = 0; depth < LENGTHS; depth++) begin
        placed_valid[index][depth] = length_valid[index][depth];
        placed_value[index][depth] = length_value[index][depth];
      end
      placed_valid[index][LENGTHS] = 1'b0;
      placed_value[index][LENGTHS] = length_value[index][LENGTHS-1];
      for (int depth = 0; depth <= LENGTHS; depth++) begin
        if (written_at[index][depth]) begin
          placed_valid[index][depth] = 1'b1;
          placed_value[index][depth] = written_length;
        end
        if (look_at[index][depth]) begin
          placed_valid[index][depth] = 1'b1;
          placed_value[index][depth] = look_length;
        end
        if (spare_at[index][depth]) begin
          placed_valid[index][depth] = 1'b1;
          placed_value[index][depth] = spare_length;
        end
      end
    end
  end

  // cache the lengths of the next frames as descriptors are written or read, placed by
  // their distance from the current send position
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
          length_valid[index] <= {{(LENGTHS-6){1'b0}}, length_reset_more[index], length_reset_valid[index]};
          length_value[index][0] <= length_reset_value[index];
          for (int more = 0; more < 5; more++) begin
            length_value[index][more + 1] <= kept_use[index] ? kept_more_length_of[index][more] : cmd_more_length[more];
          end
        end else if (length_shift[index]) begin
          length_valid[index] <= placed_valid[index][LENGTHS:1];
          for (int depth = 0; depth < LENGTHS; depth++) begin
            length_value[index][depth] <= placed_value[index][depth + 1];
          end
        end else begin
          length_valid[index] <= placed_valid[index][LENGTHS-1:0];
          for (int depth = 0; depth < LENGTHS; depth++) begin
            length_value[index][depth] <= placed_value[index][depth];
          end
        end
      end
    end
  end

  // length lookup tracking

  // Follow each lookup in flight by its depth in its class's cache, as the send position moves
  // on; a cache reset leaves it at no depth, and its length is then placed by its sequence
  // number alone when it arrives.
  function automatic logic [DEPTH_BITS-1:0] moved(input logic [DEPTH_BITS-1:0] depth, input logic shift, input logic reset);
    logic [DEPTH_BITS-1:0] result;
    result = depth;
    if (reset || (shift && (depth == '0))) begin
      result = LOOK_NONE;
    end else if (shift && (depth != LOOK_NONE)) begin
      result = depth - DEPTH_BITS'(1);
    end
    return result;
  endfunction

  // Register the request chosen now and the request as it stands, and pick between them a
  // cycle later by look_retry, which is the hold registered. A hold or a spare take comes late
  // from the ACK's reads of the descriptor SRAMs, so each reaches one register this way rather
  // than every field of a request. A spare take copies the request as it stands.
  always_comb begin
    request = look_retry ? request_kept : request_chosen;
    request_moved = request;
    request_moved.depth = moved(request.depth, |(request.hot & length_shift), |(request.hot & length_reset));
    spare = spare_taken ? request_kept : spare_kept;
    spare_moved = spare;
    spare_moved.depth = moved(spare.depth, |(spare.hot & length_shift), |(spare.hot & length_reset));
  end

  always_ff @(posedge clk) begin
    request_chosen.cls <= look_class;
    request_chosen.seq <= look_seq;
    request_chosen.port <= look_class ^ look_seq[2:0];
    request_chosen.row <= {look_seq[2:0], look_seq[6:3]};
    request_chosen.hot <= look_hot;
    request_chosen.depth <= moved(look_depth, |(look_hot & length_shift), |(look_hot & length_reset));
    request_kept <= request_moved;
    spare_kept <= spare_moved;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_taken <= 1'b0;
    end else begin
      spare_taken <= spare_take;
    end
  end

  // follow the lookups granted one and two cycles ago
  always_ff @(posedge clk) begin
    for (int step = 0; step < 2; step++) begin
      trail_hot[step] <= flight_hot[step];
      trail_depth[step] <= moved(flight_depth[step], |(flight_hot[step] & length_shift), |(flight_hot[step] & length_reset));
      trail_hot[step + 2] <= flight_hot[step + 3];
      trail_depth[step + 2] <= moved(flight_depth[step + 3], |(flight_hot[step + 3] & length_shift), |(flight_hot[step + 3] & length_reset));
    end
  end

  always_comb begin
    flight_hot[0] = request.hot;
    flight_depth[0] = request.depth;
    flight_hot[3] = spare.hot;
    flight_depth[3] = spare.depth;
    for (int step = 0; step < 2; step++) begin
      flight_hot[step + 1] = trail_hot[step];
      flight_depth[step + 1] = trail_depth[step];
      flight_hot[step + 4] = trail_hot[step + 2];
      flight_depth[step + 4] = trail_depth[step + 2];
    end
  end

  assign flight_valid = {spare_wait2, spare_wait1, spare_req, look_wait2, look_wait1, look_request};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_wait1 <= 1'b0;
      look_wait2 <= 1'b0;
      spare_wait1 <= 1'b0;
      spare_wait2 <= 1'b0;
      rotate_hot <= CLASSES'(1);
    end else begin
      look_wait1 <= look_request && length_grant;
      look_wait2 <= look_wait1;
      spare_wait1 <= spare_req && spare_grant;
      spare_wait2 <= spare_wait1;
      rotate_hot <= {rotate_hot[CLASSES-2:0], rotate_hot[CLASSES-1]};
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
      look_class1 <= look_request_class;
      look_seq1 <= look_request_seq;
      look_port1 <= look_request_port;
      look_class2 <= look_class1;
      look_seq2 <= look_seq1;
      look_port2 <= look_port1;
    end
  end

  always_ff @(posedge clk) begin
    spare_class1 <= spare_class;
    spare_seq1 <= spare_seq;
    spare_port1 <= spare_port;
    spare_class2 <= spare_class1;
    spare_seq2 <= spare_seq1;
    spare_port2 <= spare_port1;
  end

  // checks

  buffer_bounded : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) (buffered + {2'b0, slot_read[0]}) <= 3'd5 && buffered <= 3'd4);
  pop_only_available : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !(do_pop || do_discard) || available);
  meta_matches_reads : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) meta_count == outstanding);
  outstanding_bounded : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) outstanding <= 3'd4);
  window_bounded : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) rest_count <= 3'd4);
  one_cut_at_a_time : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !(cut_bypass || cut_now) || !suspended_valid);
  cell_known : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !(frame_go && (source_unsent != '0) && (source_count == '0) && !source_anchor_valid && !source_chase_out && !fill_pending[frame_class]) || (source_unsent == 10'd1));
  suspended_at_position : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !suspended_valid || (suspended_seq == position_seq[suspended_class]));
  egress_near_ingress : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !stage[2].valid || ((class_next_seq[stage[2].meta.cls][7:0] - stage[2].meta.seq) <= 8'd160));
  read_at_position : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !read_go || (frame_seq == position_seq[frame_class]));
  window_chase_known : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !(window_source.chase && own_arrive) || window_source.fresh);
  go_chase_known : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !(pick_source[PICK_GO].chase && pick_cells[PICK_GO].filling) || pick_source[PICK_GO].fresh);
  spare_depth_kept : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !(spare_wait1 && (flight_depth[4] != LOOK_NONE)) || ((spare_seq1 - position_seq[spare_class1]) == 8'(flight_depth[4])));
  flight_depth_kept : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !(look_wait1 && (flight_depth[1] != LOOK_NONE)) || ((look_seq1 - position_seq[look_class1]) == 8'(flight_depth[1])));
  read_in_window : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !(read_go && (frame_cell == 8'd0)) || !seq_offset(frame_seq, ack_seq[frame_class][7:0])[7]);
  lag_bounded : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) lag <= 3'(LINE));
  line_frame_whole : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !(line_wait && bypass_active && cell_valid && (lag == 3'(LINE))));
  line_before_buffer : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !((lag != '0) && (!line_wait || (line_ahead != '0)) && do_pop));
  line_clear_kept : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) line_clear == ((lag == '0) || (line_wait && (line_ahead == '0))));
  line_ahead_sent : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !((line_ahead != '0) && !lag_send));
  line_cell_kept : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !(((lag != '0) || line_wait) && bypass_active && cell_valid && !line_push && !fail_bypass));
  pop_sure_pops : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !pop_sure || do_pop || do_discard);

endmodule
