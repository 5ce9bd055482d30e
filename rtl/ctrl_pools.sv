// Free index pools and bank choice
module ctrl_pools
  import tridacna_pkg::*;
#(
  parameter int CLASSES = 8
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                check_rst_n,

  // cells handed out by the two walkers
  input  logic [1:0]                          offer_valid,
  input  logic [1:0][PTR_BITS-1:0]            offer_cell,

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
  output logic                                pools_primed,
  output logic                                walk_first,
  output logic                                reads_held
);

  localparam int DEPTH = 8;
  localparam logic [5:0] LOW_STOCK = 6'(SLICES * DEPTH / 2);

  logic [INDEX_BITS-1:0] entry [SLICES][DEPTH];
  logic [2:0]            head [SLICES];
  logic [SLICES-1:0][3:0] count;
  logic [1:0]            preference [CLASSES];

  logic [SLICES-1:0][1:0] push;
  logic                   chosen_valid;
  logic [SLICES-1:0]      eligible;
  logic [INDEX_BITS-1:0]  head_index [SLICES];
  logic [CLASSES-1:0]     class_valid;
  logic [1:0]             class_slice [CLASSES];
  logic [SLICES-1:0]      pop;
  logic [5:0]             total;

  // take the cells handed out, one from each walker, into their pools
  always_comb begin
    for (int pool = 0; pool < SLICES; pool++) begin
      for (int walker = 0; walker < 2; walker++) begin
        push[pool][walker] = offer_valid[walker] && (offer_cell[walker][PTR_BITS-1:INDEX_BITS] == 2'(pool));
      end
    end
  end

  // choose the first open slice from each class's preference ahead of the ingress class
  always_comb begin
    for (int pool = 0; pool < SLICES; pool++) begin
      eligible[pool] = (count[pool] != '0) && !(exclude_valid && (exclude_slice == 2'(pool)));
      head_index[pool] = entry[pool][head[pool]];
    end
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      logic [1:0] candidate;
      class_valid[class_index] = 1'b0;
      class_slice[class_index] = preference[class_index];
      for (int step = 3; step >= 0; step--) begin
        candidate = preference[class_index] + 2'(step);
        if (eligible[candidate]) begin
          class_valid[class_index] = 1'b1;
          class_slice[class_index] = candidate;
        end
      end
    end
  end

  assign chosen_valid = class_valid[choose_class];
  assign chosen_slice = class_slice[choose_class];
  assign chosen_index = head_index[chosen_slice];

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

  // store the cells behind the pool's tail
  always_ff @(posedge clk) begin
    logic [2:0] tail;
    for (int pool = 0; pool < SLICES; pool++) begin
      tail = head[pool] + count[pool][2:0];
      if (push[pool][0]) begin
        entry[pool][tail] <= offer_cell[0][INDEX_BITS-1:0];
        tail = tail + 3'd1;
      end
      if (push[pool][1]) begin
        entry[pool][tail] <= offer_cell[1][INDEX_BITS-1:0];
      end
    end
  end

  // count the pushes and the pop, which follows the ingress and comes last
  always_ff @(posedge clk) begin
    logic [3:0] pushed;
    if (!rst_n) begin
      for (int pool = 0; pool < SLICES; pool++) begin
        head[pool] <= '0;
        count[pool] <= '0;
      end
    end else begin
      for (int pool = 0; pool < SLICES; pool++) begin
        pushed = count[pool] + {3'b0, push[pool][0]} + {3'b0, push[pool][1]};
        head[pool] <= head[pool] + {2'b0, pop[pool]};
        count[pool] <= pop[pool] ? (pushed - 4'd1) : pushed;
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
      // keep room for a cell from each walker
      pool_room[pool] = (count[pool] <= 4'(DEPTH - 2));
    end
  end

  // put the walkers' reads ahead of the chase reads while the pools run low
  // One walker reads two cells every two cycles, exactly what a frame takes, so a read that
  // waits for a chase is a pointer that the pools never get back while only one chain holds
  // free cells.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_first <= 1'b0;
    end else begin
      walk_first <= total < LOW_STOCK;
    end
  end

  // flag pools under which the read sequencer holds some slice's reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_held <= 1'b0;
    end else begin
      reads_held <= !(&read_allowed);
    end
  end

  // check that every ingress cell finds a bank and no pool overflows
  bank_found : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !choose || chosen_valid);
  pools_bounded : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) (count[0] <= 4'(DEPTH)) && (count[1] <= 4'(DEPTH)) && (count[2] <= 4'(DEPTH)) && (count[3] <= 4'(DEPTH)));

endmodule
