// ACK/NACK entries and descriptor lookups
module ctrl_ack_engine
  import tridacna_pkg::*;
#(
  parameter int CLASSES = 8
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                chains_ready,

  // registered ACK/NACK
  input  logic                                ack_valid,
  input  logic [31:0]                         ack_data,

  // class windows
  input  logic [CLASSES-1:0][SEQ_BITS-1:0]    ack_seq,
  input  logic [CLASSES-1:0][SEQ_BITS-1:0]    desc_limit,

  // descriptor reads, both granted or neither
  output logic                                lookup_req,
  output logic [1:0]                          lookup_read,
  output logic [1:0][2:0]                     lookup_port,
  output logic [1:0][6:0]                     lookup_row,
  input  logic                                lookup_grant,
  input  logic [7:0][63:0]                    port_data,

  // loop cycle
  output logic [CLASSES-1:0]                  loop_valid,
  output logic                                loop_nack,
  output logic [SEQ_BITS-1:0]                 loop_seq,
  output logic                                loop_desc_valid,
  output logic [63:0]                         loop_desc,
  output logic                                loop_length_valid,
  output logic [13:0]                         loop_length,
  input  logic                                loop_apply,
  input  logic                                loop_drop,
  output logic                                loop_busy,
  output logic [2:0]                          loop_class,

  output logic                                ack_dropped
);

  logic [CLASSES-1:0]                entry_valid;
  logic [CLASSES-1:0]                entry_flight;
  logic [CLASSES-1:0]                entry_nack;
  logic [CLASSES-1:0][SEQ_BITS-1:0]  entry_seq;
  logic [CLASSES-1:0]                avail_valid;
  logic [CLASSES-1:0]                avail_nack;
  logic [CLASSES-1:0][SEQ_BITS-1:0]  avail_seq;
  logic [CLASSES-1:0]                next_valid;
  logic [CLASSES-1:0]                next_nack;
  logic [CLASSES-1:0][SEQ_BITS-1:0]  next_seq_q;

  logic [1:0]                        kind;
  logic [2:0]                        in_class;
  logic [SEQ_BITS-1:0]               in_seq;
  logic                              in_nack;
  logic                              in_known;
  logic                              in_take;

  logic [2:0]                        rotate;
  logic                              pick_valid;
  logic [2:0]                        pick;
  logic                              picked;

  logic                              stage1_valid;
  logic [2:0]                        stage1_class;
  logic                              stage1_nack;
  logic [SEQ_BITS-1:0]               stage1_seq;
  logic [1:0]                        stage1_read;
  logic [1:0][2:0]                   stage1_port;
  logic                              stage2_valid;
  logic [2:0]                        stage2_class;
  logic                              stage2_nack;
  logic [SEQ_BITS-1:0]               stage2_seq;
  logic [1:0]                        stage2_read;
  logic [1:0][2:0]                   stage2_port;
  logic                              loop_hold;

  logic [3:0]                        drops_pending;
  logic [1:0]                        drops_new;
  logic [2:0]                        drop_flags;
  logic                              drop_in;
  logic                              drop_held;

  // decide whether a newer ACK/NACK supersedes an older one of its class
  function automatic logic supersedes(input logic new_nack, input logic [SEQ_BITS-1:0] new_seq, input logic [SEQ_BITS-1:0] old_seq);
    logic [SEQ_BITS-1:0] ahead;
    ahead = new_seq - old_seq;
    return ((ahead != '0) && !ahead[SEQ_BITS-1]) || ((ahead == '0) && !new_nack);
  endfunction

  // decode the registered ACK/NACK
  assign kind = ack_data[31:30];
  assign in_class = ack_data[18:16];
  assign in_seq = ack_data[SEQ_BITS-1:0];
  assign in_nack = (kind == KIND_NACK);
  assign in_known = ((kind == KIND_ACK) || (kind == KIND_NACK)) && (32'(in_class) < CLASSES);
  assign in_take = ack_valid && chains_ready;

  // the entry in the loop cycle
  assign loop_busy = stage2_valid;
  assign loop_class = stage2_class;
  assign loop_nack = stage2_nack;
  assign loop_seq = stage2_seq;
  assign loop_desc_valid = stage2_read[0];
  assign loop_desc = port_data[stage2_port[0]];
  assign loop_length_valid = stage2_read[1];
  assign loop_length = port_data[stage2_port[1]][13:0];
  assign loop_hold = stage2_valid && !loop_apply && !loop_drop;

  always_comb begin
    loop_valid = '0;
    if (stage2_valid) begin
      loop_valid[stage2_class] = 1'b1;
    end
  end

  // keep one waiting entry a class behind the one in the lookup
  always_comb begin
    avail_valid = entry_valid;
    avail_nack = entry_nack;
    avail_seq = entry_seq;
    drop_in = 1'b0;
    if (in_take) begin
      if (!in_known) begin
        drop_in = 1'b1;
      end else if (!avail_valid[in_class] || supersedes(in_nack, in_seq, avail_seq[in_class])) begin
        drop_in = avail_valid[in_class];
        avail_valid[in_class] = 1'b1;
        avail_nack[in_class] = in_nack;
        avail_seq[in_class] = in_seq;
      end else begin
        drop_in = 1'b1;
      end
    end
  end

  // take the picked entry into the lookup and put a held one back
  always_comb begin
    next_valid = avail_valid;
    next_nack = avail_nack;
    next_seq_q = avail_seq;
    drop_held = 1'b0;
    if (picked) begin
      next_valid[pick] = 1'b0;
    end
    if (loop_hold) begin
      if (!next_valid[stage2_class]) begin
        next_valid[stage2_class] = 1'b1;
        next_nack[stage2_class] = stage2_nack;
        next_seq_q[stage2_class] = stage2_seq;
      end else if (!supersedes(next_nack[stage2_class], next_seq_q[stage2_class], stage2_seq)) begin
        drop_held = 1'b1;
        next_nack[stage2_class] = stage2_nack;
        next_seq_q[stage2_class] = stage2_seq;
      end else begin
        drop_held = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_flight <= '0;
    end else begin
      entry_valid <= next_valid;
      if (stage2_valid) begin
        entry_flight[stage2_class] <= 1'b0;
      end
      if (picked) begin
        entry_flight[pick] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_nack <= next_nack;
    entry_seq <= next_seq_q;
  end

  // pick a waiting entry in turn
  always_comb begin
    logic [2:0] candidate;
    pick_valid = 1'b0;
    pick = rotate;
    for (int step = CLASSES - 1; step >= 0; step--) begin
      candidate = 3'((32'(rotate) + step) % CLASSES);
      if (avail_valid[candidate] && !entry_flight[candidate]) begin
        pick_valid = 1'b1;
        pick = candidate;
      end
    end
  end

  // read the range end's descriptor and the replayed frame's length
  always_comb begin
    logic [SEQ_BITS-1:0] seq;
    logic [SEQ_BITS-1:0] end_seq;
    logic [SEQ_BITS-1:0] rel_described;
    seq = avail_seq[pick];
    end_seq = avail_nack[pick] ? (seq - 16'd1) : seq;
    rel_described = desc_limit[pick] - ack_seq[pick];
    lookup_req = pick_valid;
    lookup_read[0] = !(avail_nack[pick] && (seq == ack_seq[pick])) && ((end_seq - ack_seq[pick]) < rel_described);
    lookup_port[0] = pick ^ {2'b00, end_seq[0]};
    lookup_row[0] = {end_seq[0], end_seq[6:1]};
    lookup_read[1] = avail_nack[pick] && ((seq - ack_seq[pick]) < rel_described);
    lookup_port[1] = pick ^ {2'b00, seq[0]};
    lookup_row[1] = {seq[0], seq[6:1]};
  end

  assign picked = lookup_req && lookup_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate <= '0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      if (lookup_req && lookup_grant) begin
        rotate <= 3'((32'(pick) + 1) % CLASSES);
      end
      stage1_valid <= lookup_req && lookup_grant;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_class <= pick;
    stage1_nack <= avail_nack[pick];
    stage1_seq <= avail_seq[pick];
    stage1_read <= lookup_read;
    stage1_port <= lookup_port;
    stage2_class <= stage1_class;
    stage2_nack <= stage1_nack;
    stage2_seq <= stage1_seq;
    stage2_read <= stage1_read;
    stage2_port <= stage1_port;
  end

  // pulse once for each ACK/NACK dropped or replaced
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_flags <= '0;
    end else begin
      drop_flags <= {drop_in, drop_held, stage2_valid && loop_drop};
    end
  end

  assign drops_new = {1'b0, drop_flags[2]} + {1'b0, drop_flags[1]} + {1'b0, drop_flags[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drops_pending <= '0;
      ack_dropped <= 1'b0;
    end else begin
      ack_dropped <= (drops_pending != '0) || (drops_new != '0);
      drops_pending <= drops_pending + {2'b00, drops_new} - {3'b000, (drops_pending != '0) || (drops_new != '0)};
    end
  end

  // check that drops never pile up
  drops_bounded : assert property (@(posedge clk) disable iff (!rst_n) drops_pending < 4'd12);

endmodule
