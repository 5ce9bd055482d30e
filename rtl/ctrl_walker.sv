// Free chain walker
module ctrl_walker
  import tridacna_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     check_rst_n,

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
  output logic                     read_follow,
  input  logic                     read_grant,
  input  logic                     response_valid,
  input  logic [19:0]              response_data,

  // a cell handed to its pool, which has room for it
  input  logic [SLICES-1:0]        pool_room,
  output logic                     offer_valid,
  output logic [PTR_BITS-1:0]      offer_cell
);

  localparam int DEPTH = 6;

  logic [PTR_BITS-1:0] window [DEPTH];
  logic [2:0]          count;
  logic                pending;
  logic                pending_bad;
  logic                arriving;
  logic                arriving_bad;
  logic                pair_valid;
  logic [19:0]         pair;
  logic                arrival;
  logic                follow;
  logic                follow_bad;
  logic                word_read;
  logic [PTR_BITS-1:0] merged [DEPTH + 2];
  logic [2:0]          merged_count;
  logic [PTR_BITS-1:0] last_cell;
  logic                last_free;
  logic [DEPTH+1:0]    handable;
  logic [2:0]          offer_index;
  logic [PTR_BITS-1:0] kept [DEPTH];

  // The link SRAM's data comes late in the cycle, so an arriving pair is registered before
  // it joins the window. Only its second cell is used at once, as the address of the next
  // read, which keeps the walk at two cycles for two cells. That read is made before its cell
  // is checked against the tail pair; if the cell was in the tail pair, its data is dropped
  // and the word is read again from the window.
  assign arrival = response_valid && !arriving_bad;

  always_ff @(posedge clk) begin
    pair <= response_data;
  end

  // line up the window and the registered pair
  always_comb begin
    for (int index = 0; index < DEPTH + 2; index++) begin
      merged[index] = '0;
    end
    for (int index = 0; index < DEPTH; index++) begin
      merged[index] = window[index];
    end
    merged_count = count;
    if (pair_valid) begin
      merged[count] = pair[9:0];
      merged[count + 3'd1] = pair[19:10];
      merged_count = count + 3'd2;
    end
  end

  // hand out the first cell outside the tail pair whose pool has room, the last one once
  // its word is being read; a pool takes every cell handed to it
  assign word_read = (pending && !pending_bad) || (arriving && !arriving_bad);

  // judge the window's and the pair's cells before lining them up
  always_comb begin
    logic [DEPTH-1:0]    window_ok;
    logic [1:0]          pair_ok;
    logic [PTR_BITS-1:0] pair_cell;
    for (int index = 0; index < DEPTH; index++) begin
      window_ok[index] = (window[index] != tail_first) && (window[index] != tail_second) && pool_room[window[index][PTR_BITS-1:INDEX_BITS]];
    end
    for (int index = 0; index < 2; index++) begin
      pair_cell = pair[index*PTR_BITS +: PTR_BITS];
      pair_ok[index] = (pair_cell != tail_first) && (pair_cell != tail_second) && pool_room[pair_cell[PTR_BITS-1:INDEX_BITS]];
    end
    for (int index = 0; index < DEPTH + 2; index++) begin
      if (3'(index) < count) begin
        handable[index] = (index < DEPTH) ? window_ok[index % DEPTH] : 1'b0;
      end else if (pair_valid && (3'(index) == count)) begin
        handable[index] = pair_ok[0];
      end else if (pair_valid && (3'(index) == (count + 3'd1))) begin
        handable[index] = pair_ok[1];
      end else begin
        handable[index] = 1'b0;
      end
      if ((3'(index) == (merged_count - 3'd1)) && !word_read) begin
        handable[index] = 1'b0;
      end
    end
    offer_valid = 1'b0;
    offer_index = '0;
    for (int index = DEPTH + 1; index >= 0; index--) begin
      if (handable[index]) begin
        offer_valid = 1'b1;
        offer_index = 3'(index);
      end
    end
    offer_cell = merged[offer_index];
  end

  // close the gap left by the cell handed out
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      kept[index] = (offer_valid && (3'(index) >= offer_index)) ? merged[index + 1] : merged[index];
    end
  end

  // read the arriving pair's second cell's word at once while the window has room for it,
  // else the last known cell's word once it is outside the tail pair
  assign last_cell = (merged_count != '0) ? merged[merged_count - 3'd1] : '0;
  assign last_free = (merged_count != '0) && (last_cell != tail_first) && (last_cell != tail_second);
  assign follow = arrival && (merged_count <= 3'(DEPTH - 4));
  assign follow_bad = (response_data[19:10] == tail_first) || (response_data[19:10] == tail_second);

  // a read that follows the landing pair takes its address from the slices' data, which the
  // controller joins to the request
  assign read_follow = follow;
  assign read_req = follow || (last_free && !pending && !arriving && (merged_count <= 3'(DEPTH - 2)));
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
      pending_bad <= 1'b0;
      arriving <= 1'b0;
      arriving_bad <= 1'b0;
      pair_valid <= 1'b0;
    end else if (start) begin
      count <= 3'd2;
      pending <= 1'b0;
      pending_bad <= 1'b0;
      arriving <= 1'b0;
      arriving_bad <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      count <= merged_count - {2'b0, offer_valid};
      pending <= read_req & read_grant;
      pending_bad <= follow && follow_bad && read_grant;
      arriving <= pending;
      arriving_bad <= pending_bad;
      pair_valid <= arrival;
    end
  end

  // check that data comes only for a read and the window never overflows
  data_expected : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) response_valid == arriving);
  window_bounded : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) merged_count <= 3'(DEPTH));
  tail_kept : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !(offer_valid && ((offer_cell == tail_first) || (offer_cell == tail_second))));

endmodule
