// Replay controller
module replay_ctrl
  import tridacna_pkg::*;
#(
  parameter int CLASSES = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [CTRL_CHAINS-1:0]       scan_in,
  output logic [CTRL_CHAINS-1:0]       scan_out,

  // ingress cell in the west input register (slot n)
  input  logic                         ing_valid,
  input  logic                         ing_sop,
  input  logic                         ing_eop,
  input  logic [5:0]                   ing_bytes,
  input  logic [2:0]                   ing_class,
  output logic                         ing_grant,

  // registered ACK/NACK
  input  logic                         ack_valid,
  input  logic [31:0]                  ack_data,

  // registered credit return
  input  logic                         credit_return,

  // configuration, core domain
  input  logic [7:0]                   cfg_express,
  input  logic [1:0]                   cfg_add_frag,
  input  logic [5:0]                   cfg_credits,
  input  logic                         cfg_inject_valid,
  input  logic [1:0]                   cfg_inject_kind,
  output logic                         cfg_inject_taken,
  input  logic                         cfg_parity_inject_valid,
  output logic                         cfg_parity_inject_taken,

  // status and events
  output logic                         chains_ready,
  output logic                         ack_dropped,
  output logic [10:0]                  free_cells,
  output logic [SLICES-1:0]            lk_parity_error,

  // data requests, slice k in bits of slice k
  output logic [SLICES-1:0]            sl_dw_en,
  output logic [SLICES*INDEX_BITS-1:0] sl_dw_index,
  output logic [SLICES*2-1:0]          sl_dw_inject,
  output logic [SLICES-1:0]            sl_dr_en,
  output logic [SLICES*INDEX_BITS-1:0] sl_dr_index,

  // link memory ports
  output logic [SLICES-1:0]            sl_lk_en,
  output logic [SLICES-1:0]            sl_lk_we,
  output logic [SLICES*INDEX_BITS-1:0] sl_lk_addr,
  output logic [SLICES*32-1:0]         sl_lk_wdata,
  input  logic [SLICES*32-1:0]         sl_lk_rdata,

  // egress command, aligned with the streams at the east mux
  output logic                         eg_valid,
  output logic                         eg_from_buffer,
  output logic                         eg_sop,
  output logic                         eg_eop,
  output logic [5:0]                   eg_bytes,
  output logic [2:0]                   eg_class,
  output logic [SEQ_BITS-1:0]          eg_seq,
  output logic                         eg_replay,
  output logic                         eg_preempt,
  output logic                         eg_frag_start,
  output logic                         eg_frag_end,
  output logic [1:0]                   eg_frag_count,
  output logic                         eg_line,
  output logic [2:0]                   eg_lag
);

  localparam int PORTS = 8;

  logic                                  test_enable;

  // reset copies
  logic [CLASSES-1:0]                    class_rst_n;
  logic [PORTS-1:0]                      port_rst_n;
  logic [SLICES-1:0]                     slice_rst_n;
  logic [1:0]                            walker_rst_n;
  logic                                  free_rst_n;
  logic                                  pools_rst_n;
  logic                                  ack_rst_n;
  logic                                  sequencer_rst_n;
  logic                                  request_rst_n;
  logic                                  glue_rst_n;

  // chains, walkers and pools
  logic                                  build_en;
  logic [INDEX_BITS-1:0]                 build_addr;
  logic [SLICES-1:0][20:0]               build_data;
  logic                                  built;
  logic                                  walkers_started;
  logic                                  walker_start;
  logic                                  ready_q;
  logic [1:0][PTR_BITS-1:0]              tail_first;
  logic [1:0][PTR_BITS-1:0]              tail_second;
  logic [1:0]                            walk_req;
  logic [1:0][PTR_BITS-1:0]              walk_cell;
  logic [1:0]                            walk_grant;
  logic [1:0]                            walk_response_valid;
  logic [1:0][19:0]                      walk_response_data;
  logic [1:0]                            offer_valid;
  logic [1:0][PTR_BITS-1:0]              offer_cell;
  logic [SLICES-1:0]                     pool_room;
  logic [SLICES-1:0]                     read_allowed;
  logic                                  pools_primed;
  logic                                  walk_first;
  logic                                  reads_held;
  logic [1:0]                            bank_slice;
  logic [INDEX_BITS-1:0]                 bank_index;
  logic [PTR_BITS-1:0]                   cell_ptr;

  // link ports
  logic [SLICES-1:0]                     lk_chase_req;
  logic [SLICES-1:0]                     lk_chase_grant;
  logic [SLICES-1:0][1:0]                lk_walk_req;
  logic [SLICES-1:0][1:0]                lk_walk_grant;
  logic [SLICES-1:0]                     lk_append_push;
  logic [SLICES-1:0][2:0]                lk_queue_count;
  logic [SLICES-1:0]                     lk_response_chase;
  logic [SLICES-1:0][1:0]                lk_response_walk;
  logic [SLICES-1:0][19:0]               lk_response_data;
  logic [SLICES-1:0][1:0]                splice_push;
  logic [SLICES-1:0][1:0][INDEX_BITS-1:0] splice_addr;
  logic [SLICES-1:0][1:0][20:0]          splice_data;
  logic                                  append_q_valid;
  logic [PTR_BITS-1:0]                   append_q_ptr;
  logic [19:0]                           append_q_word;
  logic [20:0]                           append_q_data;
  logic                                  parity_inject_armed;
  logic                                  parity_inject_take;

  // classes
  logic [CLASSES-1:0]                    class_cell;
  logic                                  append_valid;
  logic [PTR_BITS-1:0]                   append_ptr;
  logic [19:0]                           append_word;
  logic [CLASSES-1:0][SEQ_BITS-1:0]      next_seq;
  logic [CLASSES-1:0][7:0]               frame_seq;
  logic [CLASSES-1:0][SEQ_BITS-1:0]      ack_seq;
  logic [CLASSES-1:0][7:0]               desc_limit;
  logic [CLASSES-1:0][9:0]               run_count;
  logic [CLASSES-1:0][1:0]               tail_valid;
  logic [CLASSES-1:0][1:0][PTR_BITS-1:0] tail_cell;
  logic [CLASSES-1:0]                    tail_valid_last;
  logic [CLASSES-1:0][PTR_BITS-1:0]      tail_last;
  logic [CLASSES-1:0][1:0]               young_valid;
  logic [CLASSES-1:0][1:0]               young_ended;
  logic [CLASSES-1:0][1:0]               young_after;
  logic [CLASSES-1:0][1:0][13:0]         young_length;
  logic [CLASSES-1:0][1:0][PTR_BITS-1:0] young_last0;
  logic [CLASSES-1:0][1:0][PTR_BITS-1:0] young_last1;
  logic [CLASSES-1:0][1:0][PTR_BITS-1:0] young_next0;
  logic [CLASSES-1:0][1:0][9:0]          young_run_end;
  logic [CLASSES-1:0][1:0]               oldest_valid;
  logic [CLASSES-1:0][1:0][PTR_BITS-1:0] oldest_cell;
  logic [CLASSES-1:0][9:0]               oldest_run;
  logic [CLASSES-1:0][9:0]               run_after;
  logic [9:0]                            cell_run_after;
  logic                                  cell_completes;
  logic [1:0]                            cell_young_valid;
  logic [1:0]                            cell_young_ended;
  logic [1:0]                            cell_young_after;
  logic [1:0][13:0]                      cell_young_length;
  logic [1:0][PTR_BITS-1:0]              cell_young_last0;
  logic [1:0][PTR_BITS-1:0]              cell_young_last1;
  logic [1:0][PTR_BITS-1:0]              cell_young_next0;
  logic [1:0][9:0]                       cell_young_run_end;
  logic [1:0]                            cell_oldest_valid;
  logic [1:0][PTR_BITS-1:0]              cell_oldest_cell;
  logic [9:0]                            cell_oldest_run;
  logic [1:0]                            cell_young_take_next0;
  logic [1:0]                            cell_young_take_last1;
  logic [1:0]                            cell_oldest_take;
  logic [1:0][PTR_BITS-1:0]              load_young_last1;
  logic [1:0][PTR_BITS-1:0]              load_young_next0;
  logic [1:0][PTR_BITS-1:0]              load_oldest_cell;
  logic [CLASSES-1:0]                    lookup_select;
  logic [2:0]                            lookup_class;
  logic [7:0]                            lookup_rel_seq;
  logic [7:0]                            lookup_rel_end;
  logic [7:0]                            lookup_seq_low;
  logic [7:0]                            lookup_end_low;
  logic                                  desc_write;
  logic [2:0]                            desc_class;
  logic [7:0]                            desc_seq;
  logic [63:0]                           desc_data;
  logic [CLASSES-1:0]                    busy;
  logic [CLASSES-1:0][7:0]               busy_seq;
  logic [CLASSES-1:0][7:0]               sent_limit;
  logic [7:0]                            cell_seq;

  // acknowledge loop
  logic                                  lookup_req;
  logic [6:0]                            lookup_read;
  logic [6:0][2:0]                       lookup_port;
  logic [6:0][6:0]                       lookup_row;
  logic [4:0]                            loop_more_valid;
  logic [4:0][13:0]                      loop_more_length;
  logic                                  lookup_grant;
  logic                                  loop_valid;
  logic                                  loop_nack;
  logic [SEQ_BITS-1:0]                   loop_seq;
  logic                                  loop_desc_valid;
  logic [63:0]                           loop_desc;
  logic                                  loop_length_valid;
  logic [13:0]                           loop_length;
  logic                                  loop_apply;
  logic                                  loop_drop;
  logic                                  loop_busy;
  logic [2:0]                            loop_class;
  logic                                  splice_room;
  logic                                  wait_room;
  logic                                  splice_wait;
  logic                                  splice_release;
  logic                                  freed_valid;
  logic [9:0]                            freed_cells;
  logic                                  splice_go;
  logic                                  splice_first_two;
  logic [PTR_BITS-1:0]                   splice_first0;
  logic [PTR_BITS-1:0]                   splice_first1;
  logic [PTR_BITS-1:0]                   splice_last0;
  logic [PTR_BITS-1:0]                   splice_last1;
  logic [9:0]                            splice_cells;
  logic                                  splice_young;
  logic                                  splice_end_slot;
  logic [SEQ_BITS-1:0]                   splice_seq;
  logic [1:0]                            splice_next_valid;
  logic [1:0][PTR_BITS-1:0]              splice_next;
  logic [9:0]                            splice_run_end;
  logic                                  cmd_valid;
  logic                                  cmd_rewind;
  logic [2:0]                            cmd_class;
  logic [7:0]                            cmd_ack_low;
  logic [7:0]                            cmd_bound_rel;
  logic [2:0][CLASSES-1:0]               loop_select;
  logic [7:0]                            loop_rel_seq;
  logic [7:0]                            loop_rel_end;
  logic                                  loop_far;
  logic [SEQ_BITS-1:0]                   loop_next_seq;
  logic [SEQ_BITS-1:0]                   cmd_seq;
  logic [1:0]                            cmd_known;
  logic [PTR_BITS-1:0]                   cmd_first0;
  logic [PTR_BITS-1:0]                   cmd_first1;
  logic [9:0]                            cmd_unsent;
  logic                                  cmd_length_valid;
  logic [13:0]                           cmd_length;

  // descriptor ports
  logic [PORTS-1:0]                      port_write;
  logic [PORTS-1:0]                      port_candidate;
  logic [PORTS-1:0][6:0]                 port_write_row;
  logic [PORTS-1:0][63:0]                port_write_data;
  logic [PORTS-1:0][63:0]                port_pins;
  logic [1:0]                            held_valid;
  logic [1:0][2:0]                       held_port;
  logic [1:0][6:0]                       held_row;
  logic [1:0]                            held_go;
  logic [1:0][63:0]                      forward_data;
  logic [PORTS-1:0][1:0]                 port_source;
  logic                                  write_valid_q;
  logic [2:0]                            write_port_q;
  logic [2:0]                            write_class_q;
  logic [7:0]                            write_seq_q;
  logic [6:0]                            write_row_q;
  logic [63:0]                           write_data_q;
  logic [PORTS-1:0]                      port_open;
  logic [PORTS-1:0]                      port_read;
  logic [PORTS-1:0][6:0]                 port_read_row;
  logic [PORTS-1:0][63:0]                port_data;
  logic                                  length_req;
  logic [2:0]                            length_port;
  logic [6:0]                            length_row;
  logic                                  length_grant;
  logic                                  spare_req;
  logic [2:0]                            spare_port;
  logic [6:0]                            spare_row;
  logic                                  spare_grant;

  // sequencer, requests and admission
  logic                                  chase_req;
  logic [PTR_BITS-1:0]                   chase_ptr;
  logic                                  chase_landing;
  logic [SLICES-1:0]                     chase_landing_slice;
  logic [INDEX_BITS-1:0]                 chase_landing_index;
  logic [1:0]                            walk_follow;
  logic [1:0][SLICES-1:0]                walk_landing_slice;
  logic [1:0][INDEX_BITS-1:0]            walk_landing_index;
  logic                                  chase_grant;
  logic                                  chase_response_valid;
  logic [19:0]                           chase_response_data;
  logic                                  read_valid;
  logic [PTR_BITS-1:0]                   read_ptr;
  logic [3:0]                            slot_read;
  logic [1:0]                            next3_slice;
  logic                                  frames_open;
  logic                                  inject_armed;
  logic                                  inject_take;
  logic [1:0]                            cell_inject;

  assign test_enable = scan_en | test_mode;
  assign scan_out = '0;

  // copy the core reset, one register for each group of flops
  // A registered copy reaches the controller's thousands of flops within a cycle. The flops
  // behind chains_ready, ing_grant and the inject takes keep the port, so that these outputs
  // follow the reset as the interface times them; every other flop is reset one cycle later.
  // The checks in the groups also take the port reset, since a copy holds its power-up value
  // until the first edge.
  always_ff @(posedge clk) begin
    class_rst_n <= {CLASSES{rst_n}};
    port_rst_n <= {PORTS{rst_n}};
    slice_rst_n <= {SLICES{rst_n}};
    walker_rst_n <= {2{rst_n}};
    free_rst_n <= rst_n;
    pools_rst_n <= rst_n;
    ack_rst_n <= rst_n;
    sequencer_rst_n <= rst_n;
    request_rst_n <= rst_n;
    glue_rst_n <= rst_n;
  end

  // free chains after reset

  ctrl_free_chains #(
    .CLASSES (CLASSES)
  ) u_free (
    .clk              (clk),
    .rst_n            (free_rst_n),
    .check_rst_n      (rst_n),
    .build_en         (build_en),
    .build_addr       (build_addr),
    .build_data       (build_data),
    .built            (built),
    .splice_first_two (splice_first_two),
    .splice_first0    (splice_first0),
    .splice_first1    (splice_first1),
    .splice_last0     (splice_last0),
    .splice_last1     (splice_last1),
    .splice_cells     (splice_cells),
    .queue_count      (lk_queue_count),
    .append_push      (lk_append_push),
    .splice_room      (splice_room),
    .splice_go        (splice_go),
    .splice_wait      (splice_wait),
    .wait_class       (loop_class),
    .wait_ack_low     (cmd_ack_low),
    .wait_rel_end     (loop_rel_end),
    .busy             (busy),
    .busy_seq         (busy_seq),
    .wait_room        (wait_room),
    .wait_release     (splice_release),
    .freed_valid      (freed_valid),
    .freed_cells      (freed_cells),
    .splice_push      (splice_push),
    .splice_addr      (splice_addr),
    .splice_data      (splice_data),
    .handed           (offer_valid),
    .tail_first       (tail_first),
    .tail_second      (tail_second)
  );

  // start the walkers once the chains are built, then wait for primed pools
  assign walker_start = built && !walkers_started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walkers_started <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (built) begin
        walkers_started <= 1'b1;
      end
      if (walkers_started && pools_primed) begin
        ready_q <= 1'b1;
      end
    end
  end

  assign chains_ready = ready_q;

  for (genvar walker = 0; walker < 2; walker++) begin : g_walker
    ctrl_walker u_walker (
      .clk          (clk),
      .rst_n        (walker_rst_n[walker]),
      .check_rst_n  (rst_n),
      .start        (walker_start),
      .start_first  ({2'd0, 8'(walker)}),
      .start_second ({2'd1, 8'(walker)}),
      .tail_first   (tail_first[walker]),
      .tail_second  (tail_second[walker]),
      .read_req     (walk_req[walker]),
      .read_cell    (walk_cell[walker]),
      .read_follow  (walk_follow[walker]),
      .read_grant   (walk_grant[walker]),
      .response_valid    (walk_response_valid[walker]),
      .response_data     (walk_response_data[walker]),
      .pool_room    (pool_room),
      .offer_valid  (offer_valid[walker]),
      .offer_cell   (offer_cell[walker])
    );
  end

  // bank choice for the ingress cell

  ctrl_pools #(
    .CLASSES (CLASSES)
  ) u_pools (
    .clk           (clk),
    .rst_n         (pools_rst_n),
    .check_rst_n   (rst_n),
    .offer_valid   (offer_valid),
    .offer_cell    (offer_cell),
    .choose        (ing_valid),
    .choose_class  (ing_class),
    .exclude_valid (slot_read[3]),
    .exclude_slice (next3_slice),
    .chosen_slice  (bank_slice),
    .chosen_index  (bank_index),
    .pool_room     (pool_room),
    .read_allowed  (read_allowed),
    .pools_primed    (pools_primed),
    .walk_first      (walk_first),
    .reads_held      (reads_held)
  );

  assign cell_ptr = {bank_slice, bank_index};

  // link SRAM ports

  // register the append's link word on its way to the queue
  always_ff @(posedge clk) begin
    if (!glue_rst_n) begin
      append_q_valid <= 1'b0;
    end else begin
      append_q_valid <= append_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (append_valid) begin
      append_q_ptr <= append_ptr;
      append_q_word <= append_word;
    end
  end

  // invert the parity of the next appended word, once for each register write
  assign parity_inject_take = append_q_valid && cfg_parity_inject_valid && parity_inject_armed;
  assign append_q_data = {(^append_q_word) ^ parity_inject_take, append_q_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_inject_armed <= 1'b1;
      cfg_parity_inject_taken <= 1'b0;
    end else begin
      cfg_parity_inject_taken <= parity_inject_take;
      if (parity_inject_take) begin
        parity_inject_armed <= 1'b0;
      end else if (!cfg_parity_inject_valid) begin
        parity_inject_armed <= 1'b1;
      end
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_link
    assign lk_chase_req[slice] = chase_req && (chase_landing ? chase_landing_slice[slice] : (chase_ptr[PTR_BITS-1:INDEX_BITS] == 2'(slice)));
    assign lk_append_push[slice] = append_q_valid && (append_q_ptr[PTR_BITS-1:INDEX_BITS] == 2'(slice));
    for (genvar walker = 0; walker < 2; walker++) begin : g_walk
      assign lk_walk_req[slice][walker] = walk_req[walker] && (walk_follow[walker] ? walk_landing_slice[walker][slice] : (walk_cell[walker][PTR_BITS-1:INDEX_BITS] == 2'(slice)));
    end

    ctrl_link_port u_port (
      .clk          (clk),
      .rst_n        (slice_rst_n[slice]),
      .check_rst_n  (rst_n),
      .build_en     (build_en),
      .build_addr   (build_addr),
      .build_data   (build_data[slice]),
      .chase_req    (lk_chase_req[slice]),
      .chase_addr   (chase_landing ? chase_landing_index : chase_ptr[INDEX_BITS-1:0]),
      .walk_req     (lk_walk_req[slice]),
      .walk_addr    ({walk_follow[1] ? walk_landing_index[1] : walk_cell[1][INDEX_BITS-1:0], walk_follow[0] ? walk_landing_index[0] : walk_cell[0][INDEX_BITS-1:0]}),
      .walk_first   (walk_first),
      .chase_grant  (lk_chase_grant[slice]),
      .walk_grant   (lk_walk_grant[slice]),
      .append_push  (lk_append_push[slice]),
      .append_addr  (append_q_ptr[INDEX_BITS-1:0]),
      .append_data  (append_q_data),
      .splice_push  (splice_push[slice]),
      .splice_addr  (splice_addr[slice]),
      .splice_data  (splice_data[slice]),
      .queue_count  (lk_queue_count[slice]),
      .response_chase    (lk_response_chase[slice]),
      .response_walk     (lk_response_walk[slice]),
      .response_data     (lk_response_data[slice]),
      .parity_error      (lk_parity_error[slice]),
      .lk_en        (sl_lk_en[slice]),
      .lk_we        (sl_lk_we[slice]),
      .lk_addr      (sl_lk_addr[slice*INDEX_BITS +: INDEX_BITS]),
      .lk_wdata     (sl_lk_wdata[slice*32 +: 32]),
      .lk_rdata     (sl_lk_rdata[slice*32 +: 32])
    );
  end

  // A read that follows a pair landing now takes the pair's second cell straight from the
  // slices' data, which comes late in the cycle: each slice's word is decoded on its own and
  // the results are joined last.
  always_comb begin
    chase_landing_slice = '0;
    chase_landing_index = '0;
    walk_landing_slice = '0;
    walk_landing_index = '0;
    for (int source = 0; source < SLICES; source++) begin
      for (int target = 0; target < SLICES; target++) begin
        if (lk_response_chase[source] && (lk_response_data[source][19:18] == 2'(target))) begin
          chase_landing_slice[target] = 1'b1;
        end
        for (int walker = 0; walker < 2; walker++) begin
          if (lk_response_walk[source][walker] && (lk_response_data[source][19:18] == 2'(target))) begin
            walk_landing_slice[walker][target] = 1'b1;
          end
        end
      end
      if (lk_response_chase[source]) begin
        chase_landing_index = chase_landing_index | lk_response_data[source][17:10];
      end
      for (int walker = 0; walker < 2; walker++) begin
        if (lk_response_walk[source][walker]) begin
          walk_landing_index[walker] = walk_landing_index[walker] | lk_response_data[source][17:10];
        end
      end
    end
  end

  // route read data back to the chase and the walkers
  always_comb begin
    chase_grant = |lk_chase_grant;
    chase_response_valid = |lk_response_chase;
    chase_response_data = '0;
    walk_grant = '0;
    walk_response_valid = '0;
    walk_response_data = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (lk_response_chase[slice]) begin
        chase_response_data = lk_response_data[slice];
      end
      for (int walker = 0; walker < 2; walker++) begin
        walk_grant[walker] = walk_grant[walker] | lk_walk_grant[slice][walker];
        if (lk_response_walk[slice][walker]) begin
          walk_response_valid[walker] = 1'b1;
          walk_response_data[walker] = lk_response_data[slice];
        end
      end
    end
  end

  // classes

  // follow the ingress cell's class once, and keep the result in that class's registers
  ctrl_ingress #(
    .CLASSES (CLASSES)
  ) u_ingress (
    .cell_valid            (ing_valid),
    .cell_hot              (class_cell),
    .cell_sop              (ing_sop),
    .cell_eop              (ing_eop),
    .cell_bytes            (ing_bytes),
    .cell_ptr              (cell_ptr),
    .next_seq              (next_seq),
    .frame_seq             (frame_seq),
    .desc_limit            (desc_limit),
    .run_count             (run_count),
    .run_after             (run_after),
    .tail_valid            (tail_valid),
    .tail_cell             (tail_cell),
    .young_valid           (young_valid),
    .young_ended           (young_ended),
    .young_after           (young_after),
    .young_length          (young_length),
    .young_last0           (young_last0),
    .young_last1           (young_last1),
    .young_next0           (young_next0),
    .young_run_end         (young_run_end),
    .oldest_valid          (oldest_valid),
    .oldest_cell           (oldest_cell),
    .oldest_run            (oldest_run),
    .cell_seq              (cell_seq),
    .cell_run_after        (cell_run_after),
    .append_valid          (append_valid),
    .append_ptr            (append_ptr),
    .append_word           (append_word),
    .desc_write            (desc_write),
    .desc_class            (desc_class),
    .desc_seq              (desc_seq),
    .desc_data             (desc_data),
    .cell_completes        (cell_completes),
    .cell_young_valid      (cell_young_valid),
    .cell_young_ended      (cell_young_ended),
    .cell_young_after      (cell_young_after),
    .cell_young_length     (cell_young_length),
    .cell_young_last0      (cell_young_last0),
    .cell_young_last1      (cell_young_last1),
    .cell_young_next0      (cell_young_next0),
    .cell_young_run_end    (cell_young_run_end),
    .cell_young_take_next0 (cell_young_take_next0),
    .cell_young_take_last1 (cell_young_take_last1),
    .cell_oldest_take      (cell_oldest_take),
    .cell_oldest_valid     (cell_oldest_valid),
    .cell_oldest_cell      (cell_oldest_cell),
    .cell_oldest_run       (cell_oldest_run),
    .load_young_last1      (load_young_last1),
    .load_young_next0      (load_young_next0),
    .load_oldest_cell      (load_oldest_cell)
  );

  for (genvar index = 0; index < CLASSES; index++) begin : g_class
    assign class_cell[index] = ing_valid && (ing_class == 3'(index));
    assign tail_valid_last[index] = tail_valid[index][1];
    assign tail_last[index] = tail_cell[index][1];

    ctrl_class u_class (
      .clk                   (clk),
      .rst_n                 (class_rst_n[index]),
      .check_rst_n           (rst_n),
      .cell_valid            (class_cell[index]),
      .cell_sop              (ing_sop),
      .cell_ptr              (cell_ptr),
      .cell_completes        (cell_completes),
      .cell_young_valid      (cell_young_valid),
      .cell_young_ended      (cell_young_ended),
      .cell_young_after      (cell_young_after),
      .cell_young_length     (cell_young_length),
      .cell_young_last0      (cell_young_last0),
      .cell_young_last1      (load_young_last1),
      .cell_young_next0      (load_young_next0),
      .cell_young_run_end    (cell_young_run_end),
      .cell_oldest_valid     (cell_oldest_valid),
      .cell_oldest_cell      (load_oldest_cell),
      .cell_oldest_run       (cell_oldest_run),
      .next_seq              (next_seq[index]),
      .frame_seq             (frame_seq[index]),
      .ack_seq               (ack_seq[index]),
      .desc_limit            (desc_limit[index]),
      .run_count             (run_count[index]),
      .run_after             (run_after[index]),
      .tail_valid            (tail_valid[index]),
      .tail_cell             (tail_cell[index]),
      .young_valid           (young_valid[index]),
      .young_ended           (young_ended[index]),
      .young_after           (young_after[index]),
      .young_length          (young_length[index]),
      .young_last0           (young_last0[index]),
      .young_last1           (young_last1[index]),
      .young_next0           (young_next0[index]),
      .young_run_end         (young_run_end[index]),
      .oldest_valid          (oldest_valid[index]),
      .oldest_cell           (oldest_cell[index]),
      .oldest_run            (oldest_run[index]),
      .splice                (splice_go && (loop_class == 3'(index))),
      .splice_young          (splice_young),
      .splice_wait           (splice_wait),
      .splice_release        (splice_release),
      .splice_end_slot       (splice_end_slot),
      .splice_seq            (splice_seq),
      .splice_next_valid     (splice_next_valid),
      .splice_next           (splice_next),
      .splice_run_end        (splice_run_end)
    );
  end

  // acknowledge loop of the class in the loop cycle
  ctrl_loop #(
    .CLASSES (CLASSES)
  ) u_loop (
    .clk               (clk),
    .rst_n             (ack_rst_n),
    .check_rst_n       (rst_n),
    .loop_valid        (loop_valid),
    .loop_class        (loop_class),
    .loop_select       (loop_select),
    .lookup_select     (lookup_select),
    .lookup_class      (lookup_class),
    .lookup_rel_seq    (lookup_rel_seq),
    .lookup_rel_end    (lookup_rel_end),
    .lookup_seq_low    (lookup_seq_low),
    .lookup_end_low    (lookup_end_low),
    .loop_nack         (loop_nack),
    .loop_rel_seq      (loop_rel_seq),
    .loop_rel_end      (loop_rel_end),
    .loop_far          (loop_far),
    .loop_next_seq     (loop_next_seq),
    .loop_desc_valid   (loop_desc_valid),
    .loop_desc         (loop_desc),
    .loop_length_valid (loop_length_valid),
    .loop_length       (loop_length),
    .loop_apply        (loop_apply),
    .loop_drop         (loop_drop),
    .ack_seq           (ack_seq),
    .desc_limit        (desc_limit),
    .run_count         (run_count),
    .young_valid       (young_valid),
    .young_ended       (young_ended),
    .young_after       (young_after),
    .young_length      (young_length),
    .young_last0       (young_last0),
    .young_last1       (young_last1),
    .young_next0       (young_next0),
    .young_run_end     (young_run_end),
    .oldest_valid      (oldest_valid),
    .oldest_cell       (oldest_cell),
    .oldest_run        (oldest_run),
    .cell_run_after    (cell_run_after),
    .cell_completes    (cell_completes),
    .cell_young_valid  (cell_young_valid),
    .cell_young_ended  (cell_young_ended),
    .cell_young_after  (cell_young_after),
    .cell_young_length (cell_young_length),
    .cell_young_last0  (cell_young_last0),
    .cell_young_last1  (cell_young_last1),
    .cell_young_next0  (cell_young_next0),
    .cell_young_run_end (cell_young_run_end),
    .cell_oldest_valid (cell_oldest_valid),
    .cell_oldest_cell  (cell_oldest_cell),
    .cell_oldest_run   (cell_oldest_run),
    .cell_young_take_next0 (cell_young_take_next0),
    .cell_young_take_last1 (cell_young_take_last1),
    .cell_oldest_take  (cell_oldest_take),
    .sent_limit        (sent_limit),
    .busy              (busy),
    .busy_seq          (busy_seq),
    .cell_valid        (ing_valid),
    .cell_class        (ing_class),
    .cell_ptr          (cell_ptr),
    .splice_room       (splice_room),
    .wait_room         (wait_room),
    .splice_go         (splice_go),
    .splice_wait       (splice_wait),
    .splice_first_two  (splice_first_two),
    .splice_first0     (splice_first0),
    .splice_first1     (splice_first1),
    .splice_last0      (splice_last0),
    .splice_last1      (splice_last1),
    .splice_cells      (splice_cells),
    .splice_young      (splice_young),
    .splice_end_slot   (splice_end_slot),
    .splice_seq        (splice_seq),
    .splice_next_valid (splice_next_valid),
    .splice_next       (splice_next),
    .splice_run_end    (splice_run_end),
    .cmd_valid         (cmd_valid),
    .cmd_rewind        (cmd_rewind),
    .cmd_class         (cmd_class),
    .cmd_ack_low       (cmd_ack_low),
    .cmd_bound_rel     (cmd_bound_rel),
    .cmd_seq           (cmd_seq),
    .cmd_known         (cmd_known),
    .cmd_first0        (cmd_first0),
    .cmd_first1        (cmd_first1),
    .cmd_unsent        (cmd_unsent),
    .cmd_length_valid  (cmd_length_valid),
    .cmd_length        (cmd_length)
  );

  // ACK/NACK entries and lookups

  ctrl_ack_engine #(
    .CLASSES (CLASSES)
  ) u_ack (
    .clk               (clk),
    .rst_n             (ack_rst_n),
    .check_rst_n       (rst_n),
    .chains_ready      (ready_q),
    .ack_valid         (ack_valid),
    .ack_data          (ack_data),
    .ack_seq           (ack_seq),
    .desc_limit        (desc_limit),
    .lookup_req        (lookup_req),
    .lookup_read       (lookup_read),
    .lookup_port       (lookup_port),
    .lookup_row        (lookup_row),
    .port_free         (port_open),
    .lookup_grant      (lookup_grant),
    .port_data         (port_data),
    .port_source       (port_source),
    .port_pins         (port_pins),
    .forward_data      (forward_data),
    .loop_valid        (loop_valid),
    .loop_nack         (loop_nack),
    .loop_seq          (loop_seq),
    .loop_select       (loop_select),
    .lookup_select     (lookup_select),
    .lookup_class      (lookup_class),
    .lookup_rel_seq    (lookup_rel_seq),
    .lookup_rel_end    (lookup_rel_end),
    .lookup_seq_low    (lookup_seq_low),
    .lookup_end_low    (lookup_end_low),
    .loop_rel_seq      (loop_rel_seq),
    .loop_rel_end      (loop_rel_end),
    .loop_far          (loop_far),
    .loop_next_seq     (loop_next_seq),
    .loop_desc_valid   (loop_desc_valid),
    .loop_desc         (loop_desc),
    .loop_length_valid (loop_length_valid),
    .loop_length       (loop_length),
    .loop_more_valid   (loop_more_valid),
    .loop_more_length  (loop_more_length),
    .loop_apply        (loop_apply),
    .loop_drop         (loop_drop),
    .loop_busy         (loop_busy),
    .loop_class        (loop_class),
    .ack_dropped       (ack_dropped)
  );

  // descriptor SRAMs

  // register the descriptor write, at most one a cycle, on its way to its SRAM
  always_ff @(posedge clk) begin
    if (!glue_rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= desc_write;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_write) begin
      write_port_q <= desc_class ^ desc_seq[2:0];
      write_class_q <= desc_class;
      write_seq_q <= desc_seq;
      write_row_q <= {desc_seq[2:0], desc_seq[6:3]};
      write_data_q <= desc_data;
    end
  end

  // give reads to the acknowledge lookup first, then to the sequencer's spare and new lookups
  // The sequencer's choice of a length comes late in the cycle, so it takes what the
  // acknowledge lookup leaves.
  always_comb begin
    port_read = '0;
    port_read_row = '0;
    for (int index = 0; index < 7; index++) begin
      if (lookup_grant && lookup_read[index]) begin
        port_read[lookup_port[index]] = 1'b1;
        port_read_row[lookup_port[index]] = lookup_row[index];
      end
    end
    spare_grant = spare_req && port_open[spare_port] && !port_read[spare_port];
    if (spare_grant) begin
      port_read[spare_port] = 1'b1;
      port_read_row[spare_port] = spare_row;
    end
    length_grant = length_req && port_open[length_port] && !port_read[length_port];
    if (length_grant) begin
      port_read[length_port] = 1'b1;
      port_read_row[length_port] = length_row;
    end
  end

  ctrl_desc_write #(
    .PORTS (PORTS)
  ) u_desc_write (
    .clk         (clk),
    .rst_n       (glue_rst_n),
    .check_rst_n (rst_n),
    .test_enable (test_enable),
    .write_valid (write_valid_q),
    .write_port  (write_port_q),
    .write_row   (write_row_q),
    .write_data  (write_data_q),
    .read_open   (port_open),
    .read_en     (port_read),
    .issue       (port_write),
    .candidate   (port_candidate),
    .issue_row   (port_write_row),
    .issue_data  (port_write_data),
    .held_valid  (held_valid),
    .held_port   (held_port),
    .held_row    (held_row),
    .held_go     (held_go),
    .forward_data (forward_data)
  );

  for (genvar port = 0; port < PORTS; port++) begin : g_desc
    ctrl_desc_port u_port (
      .clk        (clk),
      .rst_n      (port_rst_n[port]),
      .check_rst_n (rst_n),
      .test_enable (test_enable),
      .read_en    (port_read[port]),
      .read_row   (port_read_row[port]),
      .write_en   (port_write[port]),
      .write_candidate (port_candidate[port]),
      .write_row  (port_write_row[port]),
      .write_data (port_write_data[port]),
      .held       ({held_valid[1] && (held_port[1] == 3'(port)), held_valid[0] && (held_port[0] == 3'(port))}),
      .held_row   (held_row),
      .held_go    (held_go),
      .read_data  (port_data[port]),
      .read_source (port_source[port]),
      .pins_data  (port_pins[port])
    );
  end

  // admission

  ctrl_admission #(
    .CLASSES (CLASSES)
  ) u_admission (
    .clk          (clk),
    .rst_n        (rst_n),
    .chains_ready (ready_q),
    .reads_held   (reads_held),
    .cell_valid   (ing_valid),
    .cell_sop     (ing_sop),
    .cell_eop     (ing_eop),
    .splice_go    (freed_valid),
    .splice_cells (freed_cells),
    .next_seq     (next_seq),
    .ack_seq      (ack_seq),
    .ing_grant    (ing_grant),
    .frames_open  (frames_open),
    .free_cells   (free_cells)
  );

  // read sequencer and egress

  ctrl_sequencer #(
    .CLASSES (CLASSES)
  ) u_sequencer (
    .clk              (clk),
    .rst_n            (sequencer_rst_n),
    .check_rst_n      (rst_n),
    .chains_ready     (ready_q),
    .cfg_express      (cfg_express),
    .cfg_add_frag     (cfg_add_frag),
    .cfg_credits      (cfg_credits),
    .credit_return    (credit_return),
    .cell_valid       (ing_valid),
    .cell_sop         (ing_sop),
    .cell_eop         (ing_eop),
    .cell_bytes       (ing_bytes),
    .cell_class       (ing_class),
    .cell_ptr         (cell_ptr),
    .cell_seq         (cell_seq),
    .cell_hot         (class_cell),
    .class_next_seq   (next_seq),
    .class_frame_seq  (frame_seq),
    .run_count        (run_count),
    .tail_valid       (tail_valid_last),
    .tail_ptr         (tail_last),
    .desc_limit       (desc_limit),
    .ack_seq          (ack_seq),
    .oldest_valid     (oldest_valid),
    .oldest_cell      (oldest_cell),
    .oldest_run       (oldest_run),
    .young_valid      (young_valid),
    .young_ended      (young_ended),
    .young_length     (young_length),
    .written_valid    (write_valid_q),
    .written_class    (write_class_q),
    .written_seq      (write_seq_q),
    .written_length   (write_data_q[13:0]),
    .loop_busy        (loop_busy),
    .loop_class       (loop_class),
    .loop_nack        (loop_nack),
    .loop_seq         (loop_seq),
    .cmd_valid        (cmd_valid),
    .cmd_class        (cmd_class),
    .cmd_select       (loop_select[2]),
    .cmd_rewind       (cmd_rewind),
    .cmd_ack_low      (cmd_ack_low),
    .cmd_bound_rel    (cmd_bound_rel),
    .cmd_seq          (cmd_seq),
    .cmd_known        (cmd_known),
    .cmd_first0       (cmd_first0),
    .cmd_first1       (cmd_first1),
    .cmd_unsent       (cmd_unsent),
    .cmd_length_valid (cmd_length_valid),
    .cmd_length       (cmd_length),
    .cmd_more_valid   (loop_more_valid),
    .cmd_more_length  (loop_more_length),
    .busy             (busy),
    .busy_seq         (busy_seq),
    .sent_limit       (sent_limit),
    .chase_req        (chase_req),
    .chase_ptr        (chase_ptr),
    .chase_landing    (chase_landing),
    .chase_grant      (chase_grant),
    .chase_response_valid  (chase_response_valid),
    .chase_response_data   (chase_response_data),
    .length_req       (length_req),
    .length_port      (length_port),
    .length_row       (length_row),
    .spare_req        (spare_req),
    .spare_port       (spare_port),
    .spare_row        (spare_row),
    .spare_grant      (spare_grant),
    .length_grant     (length_grant),
    .port_data        (port_data),
    .port_source      (port_source),
    .port_pins        (port_pins),
    .forward_data     (forward_data),
    .read_allowed     (read_allowed),
    .writes_possible  (frames_open),
    .slot_read        (slot_read),
    .read_valid       (read_valid),
    .read_ptr         (read_ptr),
    .eg_valid         (eg_valid),
    .eg_from_buffer   (eg_from_buffer),
    .eg_sop           (eg_sop),
    .eg_eop           (eg_eop),
    .eg_bytes         (eg_bytes),
    .eg_class         (eg_class),
    .eg_seq           (eg_seq),
    .eg_replay        (eg_replay),
    .eg_preempt       (eg_preempt),
    .eg_frag_start    (eg_frag_start),
    .eg_frag_end      (eg_frag_end),
    .eg_frag_count    (eg_frag_count),
    .eg_line          (eg_line),
    .eg_lag           (eg_lag)
  );

  // slice requests and error injection

  // inject into the next cell written, once for each register write
  assign inject_take = ing_valid && cfg_inject_valid && inject_armed;
  assign cell_inject = inject_take ? cfg_inject_kind : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed <= 1'b1;
      cfg_inject_taken <= 1'b0;
    end else begin
      cfg_inject_taken <= inject_take;
      if (inject_take) begin
        inject_armed <= 1'b0;
      end else if (!cfg_inject_valid) begin
        inject_armed <= 1'b1;
      end
    end
  end

  ctrl_request_pipe u_requests (
    .clk          (clk),
    .rst_n        (request_rst_n),
    .check_rst_n  (rst_n),
    .write_valid  (ing_valid),
    .write_ptr    (cell_ptr),
    .write_inject (cell_inject),
    .read_valid   (read_valid),
    .read_ptr     (read_ptr),
    .slot_read    (slot_read),
    .next3_slice  (next3_slice),
    .sl_dw_en     (sl_dw_en),
    .sl_dw_index  (sl_dw_index),
    .sl_dw_inject (sl_dw_inject),
    .sl_dr_en     (sl_dr_en),
    .sl_dr_index  (sl_dr_index)
  );

endmodule
