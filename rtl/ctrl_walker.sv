// Free chain walker
module ctrl_walker
  import tridacna_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // chain head after the build
  input  logic                     start,
  input  logic [PTR_BITS-1:0]      start_first,
  input  logic [PTR_BITS-1:0]      start_second,

  // tail pair of the chain
  input  logic [PTR_BITS-1:0]      tail_first,
  input  logic [PTR_BITS-1:0]      tail_second,

  // link read of the last known cell
  output logic                     read_req,
  output logic [PTR_BITS-1:0]      read_cell,
  input  logic                     read_grant,
  input  logic                     response_valid,
  input  logic [19:0]              response_data,

  // cells offered to pools that have room
  input  logic [SLICES-1:0]        pool_room,
  output logic [1:0]               offer_valid,
  output logic [1:0][PTR_BITS-1:0] offer_cell,
  input  logic [1:0]               offer_taken
);

  localparam int DEPTH = 6;

  logic [PTR_BITS-1:0] window [DEPTH];
  logic [2:0]          count;
  logic                pending;
  logic                arriving;
  logic [PTR_BITS-1:0] merged [DEPTH + 2];
  logic [2:0]          merged_count;
  logic [1:0]          taken_count;
  logic [PTR_BITS-1:0] last_cell;
  logic                last_free;
  logic [DEPTH+1:0]    handable;
  logic [2:0]          offer_index [2];
  logic [PTR_BITS-1:0] kept [DEPTH];

  // line up the window and the arriving pair
  always_comb begin
    for (int index = 0; index < DEPTH + 2; index++) begin
      merged[index] = '0;
    end
    for (int index = 0; index < DEPTH; index++) begin
      merged[index] = window[index];
    end
    merged_count = count;
    if (response_valid) begin
      merged[count] = response_data[9:0];
      merged[count + 3'd1] = response_data[19:10];
      merged_count = count + 3'd2;
    end
  end

  // offer the first two cells outside the tail pair whose pools have room, the last one once its word is being read
  always_comb begin
    logic [1:0] found;
    for (int index = 0; index < DEPTH + 2; index++) begin
      handable[index] = (3'(index) < merged_count) && (merged[index] != tail_first) && (merged[index] != tail_second) && pool_room[merged[index][PTR_BITS-1:INDEX_BITS]];
      if ((3'(index) == (merged_count - 3'd1)) && !pending) begin
        handable[index] = 1'b0;
      end
    end
    found = 2'd0;
    offer_valid = 2'b00;
    offer_index[0] = '0;
    offer_index[1] = '0;
    for (int index = 0; index < DEPTH + 2; index++) begin
      if (handable[index] && (found != 2'd2)) begin
        offer_valid[found[0]] = 1'b1;
        offer_index[found[0]] = 3'(index);
        found = found + 2'd1;
      end
    end
    offer_cell[0] = merged[offer_index[0]];
    offer_cell[1] = merged[offer_index[1]];
  end

  // close the gaps left by the cells taken
  always_comb begin
    logic [2:0] fill;
    for (int index = 0; index < DEPTH; index++) begin
      kept[index] = '0;
    end
    fill = '0;
    for (int index = 0; index < DEPTH + 2; index++) begin
      if ((3'(index) < merged_count) && !(offer_taken[0] && (offer_index[0] == 3'(index))) && !(offer_taken[1] && (offer_index[1] == 3'(index)))) begin
        if (fill < 3'(DEPTH)) begin
          kept[fill] = merged[index];
        end
        fill = fill + 3'd1;
      end
    end
  end

  assign taken_count = {1'b0, offer_taken[0]} + {1'b0, offer_taken[1]};

  // read the last known cell's word while it is not in the tail pair
  assign last_cell = (merged_count != '0) ? merged[merged_count - 3'd1] : '0;
  assign last_free = (merged_count != '0) && (last_cell != tail_first) && (last_cell != tail_second);
  assign read_req = last_free && !pending && (merged_count <= 3'(DEPTH - 2));
  assign read_cell = last_cell;

  always_ff @(posedge clk) begin
    if (start) begin
      window[0] <= start_first;
      window[1] <= start_second;
    end else begin
      for (int index = 0; index < DEPTH; index++) begin
        window[index] <= kept[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      pending <= 1'b0;
      arriving <= 1'b0;
    end else if (start) begin
      count <= 3'd2;
      pending <= 1'b0;
      arriving <= 1'b0;
    end else begin
      count <= merged_count - {1'b0, taken_count};
      pending <= read_req & read_grant;
      arriving <= pending;
    end
  end

  // check that data comes only for a read and the window never overflows
  data_expected : assert property (@(posedge clk) disable iff (!rst_n) response_valid == arriving);
  window_bounded : assert property (@(posedge clk) disable iff (!rst_n) merged_count <= 3'(DEPTH));
  taken_offered : assert property (@(posedge clk) disable iff (!rst_n) (offer_taken & ~offer_valid) == '0);
  tail_kept : assert property (@(posedge clk) disable iff (!rst_n) !(offer_taken[0] && ((offer_cell[0] == tail_first) || (offer_cell[0] == tail_second))) && !(offer_taken[1] && ((offer_cell[1] == tail_first) || (offer_cell[1] == tail_second))));

endmodule
