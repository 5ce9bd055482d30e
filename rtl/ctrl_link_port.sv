// Link SRAM port of one slice
module ctrl_link_port
  import tridacna_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        check_rst_n,

  // free chain build
  input  logic                        build_en,
  input  logic [INDEX_BITS-1:0]       build_addr,
  input  logic [20:0]                 build_data,

  // reads by priority
  input  logic                        chase_req,
  input  logic [INDEX_BITS-1:0]       chase_addr,
  input  logic [1:0]                  walk_req,
  input  logic [1:0][INDEX_BITS-1:0]  walk_addr,
  input  logic                        walk_first,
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

  // SRAM word read with odd parity, two cycles after the data
  output logic                        parity_error,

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
  logic [1:0]            head;
  logic [2:0]            count;
  logic [2:0]            next_count;
  logic [2:0]            pushed_count;

  logic                  full;
  logic                  reads_open;
  logic                  chase_first;
  logic                  head_free;
  logic                  head_forced;
  logic [2:0]            count_free;
  logic [2:0]            count_forced;
  logic                  write_head;
  logic                  read_any;
  logic                  other_en;
  logic                  other_we;
  logic [INDEX_BITS-1:0] other_addr;
  logic [INDEX_BITS-1:0] read_addr;
  logic                  forward_hit;
  logic [19:0]           forward_data;

  logic                  stage1_chase;
  logic [1:0]            stage1_walk;
  logic                  stage2_chase;
  logic [1:0]            stage2_walk;
  logic                  stage2_hit;
  logic [19:0]           stage2_data;
  logic [19:0]           word;
  logic                  check_valid;
  logic [20:0]           check_word;

  assign queue_count = count;
  assign full = (count == 3'(DEPTH));

  // grant the port: the chase first, unless the queue is full, then the walkers, then a
  // queued write; the chase's request comes last in the cycle and decides last
  // While the pools run low the walkers go ahead of the chase, from a registered flag, so
  // that the walkers' grants see the chase's request through one more gate only.
  assign reads_open = !build_en && !full;
  assign chase_first = chase_req && !(walk_first && (|walk_req));
  assign chase_grant = chase_first && reads_open;
  assign walk_grant[0] = walk_req[0] && (walk_first || !chase_req) && reads_open;
  assign walk_grant[1] = walk_req[1] && !walk_req[0] && (walk_first || !chase_req) && reads_open;
  assign read_any = chase_grant | (|walk_grant);

  // the head's write when the port is free of reads, and when a read takes it
  assign head_free = !build_en && (count != '0);
  assign head_forced = !build_en && full;
  assign write_head = (chase_req || (|walk_req)) ? head_forced : head_free;

  // Writes wait in a ring, so that the grant, which follows late read requests, moves only
  // the head and the count. New words go behind the words already queued.
  always_ff @(posedge clk) begin
    logic [1:0] tail;
    tail = head + count[1:0];
    if (append_push) begin
      queue_addr[tail] <= append_addr;
      queue_data[tail] <= append_data;
      tail = tail + 2'd1;
    end
    for (int index = 0; index < 2; index++) begin
      if (splice_push[index]) begin
        queue_addr[tail] <= splice_addr[index];
        queue_data[tail] <= splice_data[index];
        tail = tail + 2'd1;
      end
    end
  end

  // count the pushes first, the write of the head last, because the grant comes late
  assign pushed_count = count + {2'd0, append_push} + {2'd0, splice_push[0]} + {2'd0, splice_push[1]};
  assign count_free = head_free ? (pushed_count - 3'd1) : pushed_count;
  assign count_forced = head_forced ? (pushed_count - 3'd1) : pushed_count;
  assign next_count = (chase_req || (|walk_req)) ? count_forced : count_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
    end else begin
      if (chase_req || (|walk_req)) begin
        head <= head + {1'b0, head_forced};
      end else begin
        head <= head + {1'b0, head_free};
      end
      count <= next_count;
    end
  end

  // register the request at the SRAM pins
  // The read requests follow the slices' data late in the cycle, so the write or build is
  // judged without them and the requests choose last.
  always_comb begin
    other_en = build_en || (count != '0);
    other_we = build_en || (count != '0);
    other_addr = build_en ? build_addr : queue_addr[head];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_en <= 1'b0;
      lk_we <= 1'b0;
    end else begin
      lk_en <= (reads_open && (chase_req || (|walk_req))) || other_en;
      lk_we <= (reads_open && (chase_req || (|walk_req))) ? 1'b0 : other_we;
    end
  end

  // keep a copy of the address for the forwarding compare, so that the pins' register
  // drives the pins alone
  // An idle port takes the head's address, which it doesn't use, so that the address
  // registers need no enable, which the chase's late request would pass through.
  always_ff @(posedge clk) begin
    if (reads_open && chase_first) begin
      lk_addr <= chase_addr;
      read_addr <= chase_addr;
    end else if (reads_open && walk_req[0]) begin
      lk_addr <= walk_addr[0];
      read_addr <= walk_addr[0];
    end else if (reads_open && walk_req[1]) begin
      lk_addr <= walk_addr[1];
      read_addr <= walk_addr[1];
    end else begin
      lk_addr <= other_addr;
      read_addr <= other_addr;
    end
    if (build_en) begin
      lk_wdata <= {11'b0, build_data};
    end else begin
      lk_wdata <= {11'b0, queue_data[head]};
    end
  end

  // forward the newest queued word of the address read at the SRAM pins
  always_comb begin
    logic [1:0] slot;
    forward_hit = 1'b0;
    forward_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      slot = head + 2'(index);
      if ((3'(index) < count) && (queue_addr[slot] == read_addr)) begin
        forward_hit = 1'b1;
        forward_data = queue_data[slot][19:0];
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

  assign word = stage2_hit ? stage2_data : lk_rdata[19:0];
  assign response_chase = stage2_chase;
  assign response_walk = stage2_walk;
  assign response_data = word;

  // check the parity of each word that the SRAM returns
  // The word is registered straight from the pins and checked a cycle later, because the
  // link loop from these pins to the address registers has no slack for a parity tree. A
  // forwarded read is not checked, since its word never left the queue.
  always_ff @(posedge clk) begin
    check_word <= lk_rdata[20:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      check_valid <= (stage2_chase || (|stage2_walk)) && !stage2_hit;
      parity_error <= check_valid && (^check_word);
    end
  end

  // check the queue bound
  queue_bounded : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) next_count <= 3'(DEPTH));

endmodule
