// Frame start permission
module ctrl_admission
  import tridacna_pkg::*;
#(
  parameter int CLASSES = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              chains_ready,
  input  logic                              reads_held,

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

  localparam logic [10:0] USABLE = 11'(CELLS - 4);

  // A permission of cycle t lets a first cell in at t + 2. The cells taken at t - 1, t and t + 1
  // are not yet in the free count, and next_seq counts a frame only after the controller sees
  // its first cell, so room is kept for three unseen cells and frames besides the new frame.
  localparam int          UNSEEN = 3;
  localparam logic [10:0] START_CELLS = 11'(MAX_FRAME_CELLS + UNSEEN);
  localparam logic [7:0]  START_HELD = 8'(WINDOW - UNSEEN - 1);

  logic       in_frame;
  logic       ingress_idle;
  logic       room;
  logic       rooms;
  logic       grant;
  logic [1:0] permitted;

  // follow the frame at the ingress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
    end else if (cell_valid) begin
      in_frame <= !cell_eop;
    end
  end

  // note an ingress that lets a permitted slot pass without a cell
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_idle <= 1'b0;
    end else if (cell_valid) begin
      ingress_idle <= 1'b0;
    end else if (permitted[1]) begin
      ingress_idle <= 1'b1;
    end
  end

  // count the cells that are not stored
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_cells <= USABLE;
    end else begin
      free_cells <= free_cells - {10'd0, cell_valid} + (splice_go ? {1'b0, splice_cells} : 11'd0);
    end
  end

  // find room in every class window; a class holds at most the window, so the low 8 bits of
  // its count suffice
  always_comb begin
    logic [7:0] held;
    rooms = 1'b1;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      held = next_seq[class_index][7:0] - ack_seq[class_index][7:0];
      if (held > START_HELD) begin
        rooms = 1'b0;
      end
    end
  end

  // permit a frame start two cycles later
  // While the pools hold back some slice's reads and the ingress leaves its permissions
  // unused, permit a start only once the last permission has expired, so that those reads go
  // in every fourth cycle. The walkers may be waiting for an ingress cell to empty a full
  // pool, so they cannot free the reads themselves.
  assign room = free_cells >= START_CELLS;
  assign grant = chains_ready && room && rooms
                 && !(reads_held && ingress_idle && !in_frame && (ing_grant || (permitted != '0)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_grant <= 1'b0;
      permitted <= '0;
    end else begin
      ing_grant <= grant;
      permitted <= {permitted[0], ing_grant};
    end
  end

  // keep writes possible until the last permission's first cell is seen
  assign frames_open = in_frame || ing_grant || (permitted != '0);

  // check the free count and the frame starts
  // A first cell reaches the controller three cycles after its permission, and every cell
  // taken before it is counted by then.
  free_bounded : assert property (@(posedge clk) disable iff (!rst_n) free_cells <= USABLE);
  first_cell_permitted : assert property (@(posedge clk) disable iff (!rst_n)
    !(cell_valid && cell_sop) || permitted[1]);
  first_cell_room : assert property (@(posedge clk) disable iff (!rst_n)
    !(cell_valid && cell_sop) || (free_cells >= 11'(MAX_FRAME_CELLS)));

endmodule
