// Frame admission grants
module ctrl_admission
  import tridacna_pkg::*;
#(
  parameter int CLASSES = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              chains_ready,

  // ingress cells
  input  logic                              cell_valid,
  input  logic                              cell_sop,
  input  logic                              cell_eop,

  // cells freed by splices
  input  logic                              splice_go,
  input  logic [9:0]                        splice_cells,

  // descriptor windows
  input  logic [CLASSES-1:0][SEQ_BITS-1:0]  next_seq,
  input  logic [CLASSES-1:0][SEQ_BITS-1:0]  ack_seq,

  output logic                              ing_grant,
  output logic                              frames_open,
  output logic [10:0]                       free_cells
);

  localparam logic [10:0] RESERVE = 11'(MAX_FRAME_CELLS);
  localparam logic [10:0] USABLE = 11'(CELLS - 4);

  logic [10:0] spare;
  logic [1:0]  granted;
  logic [7:0]  frame_cells;
  logic [7:0]  cells_now;
  logic        rooms;
  logic        room_whole;
  logic        room_first;
  logic        room_after;
  logic        room;
  logic        grant;
  logic [1:0]  granted_after;
  logic        in_frame;
  logic        frame_ends;
  logic [10:0] unused_after;
  logic [10:0] returned;

  // count the frame's cells to return its unused reserve
  assign cells_now = cell_sop ? 8'd1 : (frame_cells + 8'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_cells <= '0;
    end else if (cell_valid) begin
      frame_cells <= cells_now;
    end
  end

  // follow the frame at the ingress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
    end else if (cell_valid) begin
      in_frame <= !cell_eop;
    end
  end

  assign frames_open = in_frame || (granted != '0);

  // leave room for one more frame in every class window; a class holds at most the window,
  // so the low 8 bits of its count suffice
  always_comb begin
    logic [7:0] held;
    rooms = 1'b1;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      held = next_seq[class_index][7:0] - ack_seq[class_index][7:0];
      if (({1'b0, held} + {7'd0, granted}) > 9'(WINDOW - 1)) begin
        rooms = 1'b0;
      end
    end
  end

  // give the unused reserve of a frame back in the cycle of its last cell
  assign frame_ends = cell_valid && cell_eop;
  assign unused_after = RESERVE - 11'd1 - {3'd0, frame_cells};
  assign returned = !frame_ends ? 11'd0 : (cell_sop ? RESERVE - 11'd1 : unused_after);

  // find room for a whole frame, with the reserve that a last cell returns
  // Compare the spare before the ingress cell is known and let the cell only select the
  // result, to keep the path from the cell to the grant short. With a last cell,
  // spare + returned >= 144 is the same as spare >= cells_now.
  assign room_whole = spare >= RESERVE;
  assign room_first = spare != '0;
  assign room_after = spare > {3'd0, frame_cells};
  assign room = !frame_ends ? room_whole : (cell_sop ? room_first : room_after);

  // grant one frame start a cycle, at most three outstanding
  assign granted_after = granted - {1'b0, cell_valid & cell_sop};
  assign grant = chains_ready && !((granted == 2'd3) && !(cell_valid && cell_sop)) && room && rooms;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= '0;
      spare <= USABLE;
      ing_grant <= 1'b0;
    end else begin
      granted <= granted_after + {1'b0, grant};
      spare <= spare - (grant ? RESERVE : 11'd0) + returned + (splice_go ? {1'b0, splice_cells} : 11'd0);
      ing_grant <= grant;
    end
  end

  // count the cells that are not stored
  // Reserved cells of granted frames still count as free, so a cell leaves the count when it
  // enters and comes back with the splice that frees it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_cells <= USABLE;
    end else begin
      free_cells <= free_cells - {10'd0, cell_valid} + (splice_go ? {1'b0, splice_cells} : 11'd0);
    end
  end

  // check the reserve and the grants
  free_bounded : assert property (@(posedge clk) disable iff (!rst_n) free_cells <= USABLE);
  spare_bounded : assert property (@(posedge clk) disable iff (!rst_n) spare <= USABLE);
  first_cell_granted : assert property (@(posedge clk) disable iff (!rst_n) !(cell_valid && cell_sop) || (granted != '0));

  // check that the spare is the free cells less the open and granted frames' reserves
  // Every open or granted frame then has room for all of its cells, and the grant never
  // takes the spare below zero.
  spare_exact : assert property (@(posedge clk) disable iff (!rst_n)
    12'(free_cells) == 12'(spare) + (in_frame ? 12'(RESERVE) - 12'(frame_cells) : 12'd0) + 12'(RESERVE) * 12'(granted));
  grant_covered : assert property (@(posedge clk) disable iff (!rst_n)
    !grant || (12'(spare) + 12'(returned) >= 12'(RESERVE)));

endmodule
