// Link SRAM port of one slice
module ctrl_link_port
  import tridacna_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // free chain build
  input  logic                        build_en,
  input  logic [INDEX_BITS-1:0]       build_addr,
  input  logic [20:0]                 build_data,

  // reads by priority
  input  logic                        chase_req,
  input  logic [INDEX_BITS-1:0]       chase_addr,
  input  logic [1:0]                  walk_req,
  input  logic [1:0][INDEX_BITS-1:0]  walk_addr,
  output logic                        chase_grant,
  output logic [1:0]                  walk_grant,

  // queued writes
  input  logic                        append_push,
  input  logic [INDEX_BITS-1:0]       append_addr,
  input  logic [20:0]                 append_data,
  input  logic [1:0]                  splice_push,
  input  logic [1:0][INDEX_BITS-1:0]  splice_addr,
  input  logic [1:0][20:0]            splice_data,
  output logic [2:0]                  queue_count,

  // read data two cycles after the grant
  output logic                        response_chase,
  output logic [1:0]                  response_walk,
  output logic [19:0]                 response_data,

  // link SRAM pins
  output logic                        lk_en,
  output logic                        lk_we,
  output logic [INDEX_BITS-1:0]       lk_addr,
  output logic [31:0]                 lk_wdata,
  input  logic [31:0]                 lk_rdata
);

  localparam int DEPTH = 4;

  logic [INDEX_BITS-1:0] queue_addr [DEPTH];
  logic [20:0]           queue_data [DEPTH];
  logic [2:0]            count;
  logic [INDEX_BITS-1:0] next_addr [DEPTH];
  logic [20:0]           next_data [DEPTH];
  logic [2:0]            next_count;

  logic                  full;
  logic                  write_head;
  logic                  read_any;
  logic [INDEX_BITS-1:0] read_addr;
  logic                  forward_hit;
  logic [20:0]           forward_data;

  logic                  stage1_chase;
  logic [1:0]            stage1_walk;
  logic                  stage2_chase;
  logic [1:0]            stage2_walk;
  logic                  stage2_hit;
  logic [20:0]           stage2_data;
  logic [20:0]           word;

  assign queue_count = count;
  assign full = (count == 3'(DEPTH));

  // grant the port
  always_comb begin
    chase_grant = 1'b0;
    walk_grant = 2'b00;
    write_head = 1'b0;
    if (!build_en) begin
      if (full) begin
        write_head = 1'b1;
      end else if (chase_req) begin
        chase_grant = 1'b1;
      end else if (walk_req[0]) begin
        walk_grant[0] = 1'b1;
      end else if (walk_req[1]) begin
        walk_grant[1] = 1'b1;
      end else if (count != '0) begin
        write_head = 1'b1;
      end
    end
  end

  assign read_any = chase_grant | (|walk_grant);

  always_comb begin
    if (chase_grant) begin
      read_addr = chase_addr;
    end else if (walk_grant[0]) begin
      read_addr = walk_addr[0];
    end else begin
      read_addr = walk_addr[1];
    end
  end

  // shift out the written head and append the new words
  always_comb begin
    logic [2:0] fill;
    for (int index = 0; index < DEPTH; index++) begin
      next_addr[index] = queue_addr[index];
      next_data[index] = queue_data[index];
    end
    fill = count;
    if (write_head) begin
      for (int index = 0; index < DEPTH - 1; index++) begin
        next_addr[index] = queue_addr[index + 1];
        next_data[index] = queue_data[index + 1];
      end
      fill = count - 3'd1;
    end
    if (append_push) begin
      next_addr[fill[1:0]] = append_addr;
      next_data[fill[1:0]] = append_data;
      fill = fill + 3'd1;
    end
    for (int index = 0; index < 2; index++) begin
      if (splice_push[index]) begin
        next_addr[fill[1:0]] = splice_addr[index];
        next_data[fill[1:0]] = splice_data[index];
        fill = fill + 3'd1;
      end
    end
    next_count = fill;
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      queue_addr[index] <= next_addr[index];
      queue_data[index] <= next_data[index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= next_count;
    end
  end

  // register the request at the SRAM pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_en <= 1'b0;
      lk_we <= 1'b0;
    end else begin
      lk_en <= build_en | write_head | read_any;
      lk_we <= build_en | write_head;
    end
  end

  always_ff @(posedge clk) begin
    if (build_en) begin
      lk_addr <= build_addr;
      lk_wdata <= {11'b0, build_data};
    end else if (write_head) begin
      lk_addr <= queue_addr[0];
      lk_wdata <= {11'b0, queue_data[0]};
    end else if (read_any) begin
      lk_addr <= read_addr;
    end
  end

  // forward the newest queued word of the address read at the SRAM pins
  always_comb begin
    forward_hit = 1'b0;
    forward_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if ((3'(index) < count) && (queue_addr[index] == lk_addr)) begin
        forward_hit = 1'b1;
        forward_data = queue_data[index];
      end
    end
  end

  // carry the read's owner and forwarded word to the data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_chase <= 1'b0;
      stage1_walk <= 2'b00;
      stage2_chase <= 1'b0;
      stage2_walk <= 2'b00;
    end else begin
      stage1_chase <= chase_grant;
      stage1_walk <= walk_grant;
      stage2_chase <= stage1_chase;
      stage2_walk <= stage1_walk;
    end
  end

  always_ff @(posedge clk) begin
    stage2_hit <= forward_hit;
    stage2_data <= forward_data;
  end

  assign word = stage2_hit ? stage2_data : lk_rdata[20:0];
  assign response_chase = stage2_chase;
  assign response_walk = stage2_walk;
  assign response_data = word[19:0];

  // check the queue bound and the word parity
  queue_bounded : assert property (@(posedge clk) disable iff (!rst_n) next_count <= 3'(DEPTH));
  read_parity : assert property (@(posedge clk) disable iff (!rst_n) !(stage2_chase || (|stage2_walk)) || (^word == 1'b0));

endmodule
