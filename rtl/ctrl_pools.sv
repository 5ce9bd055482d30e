// Free index pools and bank choice
module ctrl_pools
  import tridacna_pkg::*;
#(
  parameter int CLASSES = 8
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // cells offered by the two walkers
  input  logic [1:0][1:0]                     offer_valid,
  input  logic [1:0][1:0][PTR_BITS-1:0]       offer_cell,
  output logic [1:0][1:0]                     offer_taken,

  // bank choice for the ingress cell
  input  logic                                choose,
  input  logic [2:0]                          choose_class,
  input  logic                                exclude_valid,
  input  logic [1:0]                          exclude_slice,
  output logic [1:0]                          chosen_slice,
  output logic [INDEX_BITS-1:0]               chosen_index,

  // pool levels
  output logic [SLICES-1:0]                   pool_room,
  output logic [SLICES-1:0]                   read_allowed,
  output logic                                pools_primed
);

  localparam int DEPTH = 8;

  logic [INDEX_BITS-1:0] entry [SLICES][DEPTH];
  logic [2:0]            head [SLICES];
  logic [SLICES-1:0][3:0] count;
  logic [1:0]            preference [CLASSES];

  logic [SLICES-1:0][1:0] push_count;
  logic                   chosen_valid;
  logic [SLICES-1:0]      eligible;
  logic [1:0]             start;
  logic [SLICES-1:0]      pop;
  logic [5:0]             total;

  // accept offers while a pool has room
  always_comb begin
    logic [SLICES-1:0][3:0] room;
    logic [1:0]             slice;
    for (int pool = 0; pool < SLICES; pool++) begin
      room[pool] = 4'(DEPTH) - count[pool];
      push_count[pool] = 2'd0;
    end
    offer_taken = '0;
    for (int walker = 0; walker < 2; walker++) begin
      for (int position = 0; position < 2; position++) begin
        slice = offer_cell[walker][position][PTR_BITS-1:INDEX_BITS];
        if (offer_valid[walker][position] && (room[slice] != '0) && (push_count[slice] != 2'd2)) begin
          offer_taken[walker][position] = 1'b1;
          room[slice] = room[slice] - 4'd1;
          push_count[slice] = push_count[slice] + 2'd1;
        end
      end
    end
  end

  // choose the first open slice from the class's preference
  always_comb begin
    for (int pool = 0; pool < SLICES; pool++) begin
      eligible[pool] = (count[pool] != '0) && !(exclude_valid && (exclude_slice == 2'(pool)));
    end
  end

  assign start = preference[choose_class];

  always_comb begin
    logic [1:0] candidate;
    chosen_valid = 1'b0;
    chosen_slice = start;
    for (int step = 3; step >= 0; step--) begin
      candidate = start + 2'(step);
      if (eligible[candidate]) begin
        chosen_valid = 1'b1;
        chosen_slice = candidate;
      end
    end
  end

  assign chosen_index = entry[chosen_slice][head[chosen_slice]];

  always_comb begin
    for (int pool = 0; pool < SLICES; pool++) begin
      pop[pool] = choose && chosen_valid && (chosen_slice == 2'(pool));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        preference[class_index] <= 2'(class_index);
      end
    end else if (choose && chosen_valid) begin
      preference[choose_class] <= chosen_slice + 2'd1;
    end
  end

  // store accepted offers behind the pool's tail
  always_ff @(posedge clk) begin
    logic [2:0] tail;
    for (int pool = 0; pool < SLICES; pool++) begin
      tail = head[pool] + count[pool][2:0];
      for (int walker = 0; walker < 2; walker++) begin
        for (int position = 0; position < 2; position++) begin
          if (offer_taken[walker][position] && (offer_cell[walker][position][PTR_BITS-1:INDEX_BITS] == 2'(pool))) begin
            entry[pool][tail] <= offer_cell[walker][position][INDEX_BITS-1:0];
            tail = tail + 3'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int pool = 0; pool < SLICES; pool++) begin
        head[pool] <= '0;
        count[pool] <= '0;
      end
    end else begin
      for (int pool = 0; pool < SLICES; pool++) begin
        head[pool] <= head[pool] + {2'b0, pop[pool]};
        count[pool] <= count[pool] + {2'b0, push_count[pool]} - {3'b0, pop[pool]};
      end
    end
  end

  // report levels for the read sequencer and the start-up
  always_comb begin
    total = '0;
    pools_primed = 1'b1;
    for (int pool = 0; pool < SLICES; pool++) begin
      total = total + {2'b0, count[pool]};
      if (count[pool] < 4'(DEPTH - 2)) begin
        pools_primed = 1'b0;
      end
    end
    for (int pool = 0; pool < SLICES; pool++) begin
      read_allowed[pool] = (total - {2'b0, count[pool]}) >= 6'd2;
      pool_room[pool] = (count[pool] != 4'(DEPTH));
    end
  end

  // check that every ingress cell finds a bank and no pool overflows
  bank_found : assert property (@(posedge clk) disable iff (!rst_n) !choose || chosen_valid);
  pools_bounded : assert property (@(posedge clk) disable iff (!rst_n) (count[0] <= 4'(DEPTH)) && (count[1] <= 4'(DEPTH)) && (count[2] <= 4'(DEPTH)) && (count[3] <= 4'(DEPTH)));

endmodule
