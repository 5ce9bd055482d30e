// Descriptor write buffer
module ctrl_desc_write #(
  parameter int PORTS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   check_rst_n,
  input  logic                   test_enable,

  // descriptor write, at most one a cycle
  input  logic                   write_valid,
  input  logic [2:0]             write_port,
  input  logic [6:0]             write_row,
  input  logic [63:0]            write_data,

  // port reads, granted while read_open is high
  output logic [PORTS-1:0]       read_open,
  input  logic [PORTS-1:0]       read_en,

  // writes to the SRAMs, each port's data at its pins in the next cycle
  output logic [PORTS-1:0]       issue,
  output logic [PORTS-1:0]       candidate,
  output logic [PORTS-1:0][6:0]  issue_row,
  output logic [PORTS-1:0][63:0] issue_data,

  // buffered writes, for forwarding to reads: each slot's port, row, data and whether it goes now
  output logic [1:0]             held_valid,
  output logic [1:0][2:0]        held_port,
  output logic [1:0][6:0]        held_row,
  output logic [1:0]             held_go,
  output logic [1:0][63:0]       forward_data
);

  logic [1:0]        slot_valid;
  logic [1:0][2:0]   slot_port;
  logic [1:0][6:0]   slot_row;
  logic [1:0][63:0]  slot_data;
  logic [1:0]        slot_go;
  logic              new_go;
  logic [1:0]        slot_load;
  logic [1:0]        slot_clk;

  assign held_valid = slot_valid;
  assign held_port = slot_port;
  assign held_row = slot_row;
  assign held_go = slot_go;
  assign forward_data = slot_data;

  // A write that finds its port read waits in a slot. A write that finds both slots taken
  // forces the first slot out by closing its port to reads.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      read_open[port] = !((&slot_valid) && write_valid && (slot_port[0] == 3'(port)));
    end
  end

  // mark the ports that a write may go to in this cycle, from the registers alone
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      candidate[port] = (slot_valid[0] && (slot_port[0] == 3'(port))) || (slot_valid[1] && (slot_port[1] == 3'(port))) ||
                        (write_valid && (write_port == 3'(port)));
    end
  end

  // Every port has its own write register, so each write whose port is not read goes, the
  // slots first: the waiting writes and the new one go in the same cycle when their ports
  // differ. Writes to one port keep their order, since a read of that port holds them all.
  always_comb begin
    slot_go[0] = slot_valid[0] && !read_en[slot_port[0]];
    slot_go[1] = slot_valid[1] && !read_en[slot_port[1]] && !(slot_go[0] && (slot_port[0] == slot_port[1]));
    new_go = write_valid && !read_en[write_port] && !(slot_go[0] && (slot_port[0] == write_port)) &&
             !(slot_go[1] && (slot_port[1] == write_port));
  end

  // Take each port's write from the registers alone: the first slot, then the second, then the
  // new write. A port that is not read takes its write, so its reads are the only late input.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      issue[port] = candidate[port] && !read_en[port];
      if (slot_valid[0] && (slot_port[0] == 3'(port))) begin
        issue_row[port] = slot_row[0];
        issue_data[port] = slot_data[0];
      end else if (slot_valid[1] && (slot_port[1] == 3'(port))) begin
        issue_row[port] = slot_row[1];
        issue_data[port] = slot_data[1];
      end else begin
        issue_row[port] = write_row;
        issue_data[port] = write_data;
      end
    end
  end

  // Copy every write into a slot chosen from the registers alone, so that the slots' clock
  // gates see no late enable: the first slot when it is empty or forced out, else the second.
  // The copy counts only when the write does not go at once.
  assign slot_load[0] = write_valid && (!slot_valid[0] || slot_valid[1]);
  assign slot_load[1] = write_valid && slot_valid[0] && !slot_valid[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~slot_go) | (slot_load & {2{!new_go}});
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load[slot]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      slot_port[slot] <= write_port;
      slot_row[slot] <= write_row;
      slot_data[slot] <= write_data;
    end
  end

  // check that each port's write is the one that goes
  for (genvar port = 0; port < PORTS; port++) begin : g_check
    issue_matches_go : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) issue[port] == ((slot_go[0] && (slot_port[0] == 3'(port))) || (slot_go[1] && (slot_port[1] == 3'(port))) || (new_go && (write_port == 3'(port)))));
  end

  // check that a write is copied only into a free slot
  write_kept : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !(write_valid && !new_go) || (|(slot_load & (~slot_valid | slot_go))));

endmodule
