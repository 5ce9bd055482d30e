// West ingress
module top_ingress
  import tridacna_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 chains_ready,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [CELL_BITS-1:0] in_data,
  input  logic                 in_sop,
  input  logic                 in_eop,
  input  logic [5:0]           in_bytes,
  input  logic [2:0]           in_class,

  input  logic                 grant,

  output logic                 cell_valid,
  output logic [CELL_BITS-1:0] cell_data,
  output logic                 cell_sop,
  output logic                 cell_eop,
  output logic [5:0]           cell_bytes,
  output logic [2:0]           cell_class
);

  logic       handshake;
  logic       cell_clk;
  logic       frame_open;
  logic       frame_open_next;
  logic       ready;

  assign handshake = in_valid & in_ready;

  // register the accepted cell
  clock_gate u_cell_gate (
    .clk         (clk),
    .enable      (handshake),
    .test_enable (test_enable),
    .gated_clk   (cell_clk)
  );

  always_ff @(posedge cell_clk) begin
    cell_data <= in_data;
    cell_sop <= in_sop;
    cell_eop <= in_eop;
    cell_bytes <= in_bytes;
    cell_class <= in_class;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
    end else begin
      cell_valid <= handshake;
    end
  end

  // follow the frame on the port
  assign frame_open_next = handshake ? ~in_eop : frame_open;

  // open for a first cell only in the cycle after a permission
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      ready <= 1'b0;
    end else begin
      frame_open <= frame_open_next;
      ready <= chains_ready & (frame_open_next | grant);
    end
  end

  // drop ready from the reset's assertion, which the synchronizer passes on at once
  assign in_ready = ready & rst_n;

endmodule
