// Newest frames and chain end of the ingress cell's class
module ctrl_ingress
  import tridacna_pkg::*;
#(
  parameter int CLASSES = 8
) (
  // ingress cell and its class, one-hot
  input  logic                                   cell_valid,
  input  logic [CLASSES-1:0]                     cell_hot,
  input  logic                                   cell_sop,
  input  logic                                   cell_eop,
  input  logic [5:0]                             cell_bytes,
  input  logic [PTR_BITS-1:0]                    cell_ptr,

  // class state
  input  logic [CLASSES-1:0][SEQ_BITS-1:0]       next_seq,
  input  logic [CLASSES-1:0][7:0]                frame_seq,
  input  logic [CLASSES-1:0][7:0]                desc_limit,
  input  logic [CLASSES-1:0][9:0]                run_count,
  input  logic [CLASSES-1:0][9:0]                run_after,
  input  logic [CLASSES-1:0][1:0]                tail_valid,
  input  logic [CLASSES-1:0][1:0][PTR_BITS-1:0]  tail_cell,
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

  // sequence numbers of the cell's class
  output logic [7:0]                             cell_seq,
  output logic [9:0]                             cell_run_after,

  // link word written by the append
  output logic                                   append_valid,
  output logic [PTR_BITS-1:0]                    append_ptr,
  output logic [19:0]                            append_word,

  // descriptor completed by the cell
  output logic                                   desc_write,
  output logic [2:0]                             desc_class,
  output logic [7:0]                             desc_seq,
  output logic [63:0]                            desc_data,

  // the class's state after the cell, with the cell's pointer marked where it lands
  output logic                                   cell_completes,
  output logic [1:0]                             cell_young_valid,
  output logic [1:0]                             cell_young_ended,
  output logic [1:0]                             cell_young_after,
  output logic [1:0][13:0]                       cell_young_length,
  output logic [1:0][PTR_BITS-1:0]               cell_young_last0,
  output logic [1:0][PTR_BITS-1:0]               cell_young_last1,
  output logic [1:0][PTR_BITS-1:0]               cell_young_next0,
  output logic [1:0][9:0]                        cell_young_run_end,
  output logic [1:0]                             cell_young_take_next0,
  output logic [1:0]                             cell_young_take_last1,
  output logic [1:0]                             cell_oldest_take,
  output logic [1:0]                             cell_oldest_valid,
  output logic [1:0][PTR_BITS-1:0]               cell_oldest_cell,
  output logic [9:0]                             cell_oldest_run,

  // and with the pointer written, for the class's registers
  output logic [1:0][PTR_BITS-1:0]               load_young_last1,
  output logic [1:0][PTR_BITS-1:0]               load_young_next0,
  output logic [1:0][PTR_BITS-1:0]               load_oldest_cell
);

  typedef struct packed {
    logic                valid;
    logic                ended;
    logic                after;
    logic [13:0]         length;
    logic [PTR_BITS-1:0] last0;
    logic [PTR_BITS-1:0] last1;
    logic [PTR_BITS-1:0] next0;
    logic [9:0]          run_end;
  } young_t;

  young_t              young [2];
  young_t              young_cell [2];
  logic [SEQ_BITS-1:0] class_next;
  logic [7:0]          class_frame;
  logic [7:0]          class_limit;
  logic [9:0]          class_run;
  logic [9:0]          class_run_after;
  logic [1:0]          class_tail_valid;
  logic [1:0][PTR_BITS-1:0] class_tail;
  logic [1:0]          class_oldest_valid;
  logic [1:0][PTR_BITS-1:0] class_oldest;
  logic [9:0]          class_oldest_run;
  logic [2:0]          class_number;
  logic [1:0][13:0]    grown;
  logic [1:0]          take_next0;
  logic [1:0]          take_last1;
  logic [13:0]         cell_length;

  // select the state of the cell's class
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      young[slot] = '0;
    end
    class_next = '0;
    class_frame = '0;
    class_limit = '0;
    class_run = '0;
    class_run_after = '0;
    class_tail_valid = '0;
    class_tail = '0;
    class_oldest_valid = '0;
    class_oldest = '0;
    class_oldest_run = '0;
    class_number = '0;
    for (int index = 0; index < CLASSES; index++) begin
      if (cell_hot[index]) begin
        for (int slot = 0; slot < 2; slot++) begin
          young[slot].valid = young[slot].valid | young_valid[index][slot];
          young[slot].ended = young[slot].ended | young_ended[index][slot];
          young[slot].after = young[slot].after | young_after[index][slot];
          young[slot].length = young[slot].length | young_length[index][slot];
          young[slot].last0 = young[slot].last0 | young_last0[index][slot];
          young[slot].last1 = young[slot].last1 | young_last1[index][slot];
          young[slot].next0 = young[slot].next0 | young_next0[index][slot];
          young[slot].run_end = young[slot].run_end | young_run_end[index][slot];
        end
        class_next = class_next | next_seq[index];
        class_frame = class_frame | frame_seq[index];
        class_limit = class_limit | desc_limit[index];
        class_run = class_run | run_count[index];
        class_run_after = class_run_after | run_after[index];
        class_tail_valid = class_tail_valid | tail_valid[index];
        class_tail = class_tail | tail_cell[index];
        class_oldest_valid = class_oldest_valid | oldest_valid[index];
        class_oldest = class_oldest | oldest_cell[index];
        class_oldest_run = class_oldest_run | oldest_run[index];
        class_number = class_number | 3'(index);
      end
    end
  end

  // number the cell's frame and count its cells
  assign cell_seq = cell_sop ? class_next[7:0] : class_frame;
  assign cell_run_after = class_run_after;
  assign cell_length = (cell_bytes == '0) ? 14'd64 : {8'd0, cell_bytes};

  // link the cell behind the tail pair
  assign append_valid = cell_valid && class_tail_valid[0];
  assign append_ptr = class_tail[0];
  assign append_word = {cell_ptr, class_tail[1]};

  // complete the older frame's descriptor at the second cell after it
  assign cell_completes = young[0].valid && young[0].ended && young[0].after;
  assign desc_write = cell_valid && cell_completes;
  assign desc_class = class_number;
  assign desc_seq = class_limit;
  assign desc_data = {young[0].run_end, cell_ptr, young[0].next0, young[0].last1, young[0].last0, young[0].length};

  // grow a frame that is still arriving by a cell: its length is a whole number of cells
  // until its last cell, which adds the cell's bytes
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      grown[slot] = {young[slot].length[13:6] + 8'd1, 6'd0};
      if (cell_eop && (cell_bytes != '0)) begin
        grown[slot] = {young[slot].length[13:6], cell_bytes};
      end
    end
  end

  // follow the ingress frames and their descriptors
  // The cell's own pointer is marked where it lands rather than written, so that the loop's
  // copy takes it, the latest of these signals, in its last multiplexer.
  always_comb begin
    young_t fresh;
    young_cell[0] = young[0];
    young_cell[1] = young[1];
    take_next0 = 2'b00;
    take_last1 = 2'b00;
    fresh = '0;
    for (int slot = 0; slot < 2; slot++) begin
      if (young[slot].valid && young[slot].ended && !young[slot].after) begin
        young_cell[slot].after = 1'b1;
        young_cell[slot].next0 = '0;
        take_next0[slot] = 1'b1;
      end
    end
    if (!cell_sop) begin
      for (int slot = 1; slot >= 0; slot--) begin
        if (young[slot].valid && !young[slot].ended && !((slot == 0) && young[1].valid)) begin
          young_cell[slot].length = grown[slot];
          if (cell_eop) begin
            young_cell[slot].ended = 1'b1;
            young_cell[slot].last0 = class_tail[1];
            young_cell[slot].last1 = '0;
            take_last1[slot] = 1'b1;
            young_cell[slot].run_end = cell_run_after;
          end
        end
      end
    end
    if (cell_completes) begin
      young_cell[0] = young_cell[1];
      young_cell[1] = '0;
      take_next0 = {1'b0, take_next0[1]};
      take_last1 = {1'b0, take_last1[1]};
    end
    if (cell_sop) begin
      fresh.valid = 1'b1;
      fresh.ended = cell_eop;
      fresh.length = cell_eop ? cell_length : 14'd64;
      fresh.last0 = class_tail[1];
      fresh.run_end = cell_run_after;
      if (young_cell[0].valid) begin
        young_cell[1] = fresh;
        take_next0[1] = 1'b0;
        take_last1[1] = 1'b1;
      end else begin
        young_cell[0] = fresh;
        take_next0[0] = 1'b0;
        take_last1[0] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      cell_young_valid[slot] = young_cell[slot].valid;
      cell_young_ended[slot] = young_cell[slot].ended;
      cell_young_after[slot] = young_cell[slot].after;
      cell_young_length[slot] = young_cell[slot].length;
      cell_young_last0[slot] = young_cell[slot].last0;
      cell_young_last1[slot] = young_cell[slot].last1;
      cell_young_next0[slot] = young_cell[slot].next0;
      cell_young_run_end[slot] = young_cell[slot].run_end;
      load_young_last1[slot] = take_last1[slot] ? cell_ptr : young_cell[slot].last1;
      load_young_next0[slot] = take_next0[slot] ? cell_ptr : young_cell[slot].next0;
    end
    cell_young_take_next0 = take_next0;
    cell_young_take_last1 = take_last1;
  end

  // keep the oldest frame's first cells, loaded at appends
  always_comb begin
    cell_oldest_valid = class_oldest_valid;
    cell_oldest_cell = class_oldest;
    cell_oldest_run = class_oldest_run;
    cell_oldest_take = 2'b00;
    if (!class_oldest_valid[0]) begin
      cell_oldest_valid = 2'b01;
      cell_oldest_cell[0] = '0;
      cell_oldest_take[0] = 1'b1;
      cell_oldest_run = class_run;
    end else if (!class_oldest_valid[1]) begin
      cell_oldest_valid = 2'b11;
      cell_oldest_cell[1] = '0;
      cell_oldest_take[1] = 1'b1;
    end
    for (int slot = 0; slot < 2; slot++) begin
      load_oldest_cell[slot] = cell_oldest_take[slot] ? cell_ptr : cell_oldest_cell[slot];
    end
  end

endmodule
