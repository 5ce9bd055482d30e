// Tridacna-RB shared sizes and codes
package tridacna_pkg;

  // storage sizes
  localparam int SLICES      = 4;
  localparam int SLICE_CELLS = 256;
  localparam int CELLS       = SLICES * SLICE_CELLS;
  localparam int INDEX_BITS  = 8;
  localparam int PTR_BITS    = 10;
  localparam int CELL_BITS   = 512;
  localparam int CELL_BYTES  = 64;
  localparam int MAX_FRAME_CELLS = 144;

  // per-class sequence space and descriptor window
  localparam int SEQ_BITS    = 16;
  localparam int WINDOW      = 128;

  // scan chains by level
  localparam int SLICE_CHAINS = 8;
  localparam int CTRL_CHAINS  = 32;
  localparam int TOP_CHAINS   = 19;
  localparam int ALL_CHAINS   = TOP_CHAINS + SLICES * SLICE_CHAINS + CTRL_CHAINS;

  // ACK/NACK kinds in ack_data[31:30]
  localparam logic [1:0] KIND_ACK  = 2'b01;
  localparam logic [1:0] KIND_NACK = 2'b10;

endpackage
