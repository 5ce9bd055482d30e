// Data SRAM request pipelines
module ctrl_request_pipe
  import tridacna_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          check_rst_n,

  // write of slot n, chosen in cycle n
  input  logic                          write_valid,
  input  logic [PTR_BITS-1:0]           write_ptr,
  input  logic [1:0]                    write_inject,

  // read for slot t + 4, chosen in cycle t
  input  logic                          read_valid,
  input  logic [PTR_BITS-1:0]           read_ptr,

  // reads for slots t to t + 3
  output logic [3:0]                    slot_read,
  output logic [1:0]                    next3_slice,

  // slice requests
  output logic [SLICES-1:0]             sl_dw_en,
  output logic [SLICES*INDEX_BITS-1:0]  sl_dw_index,
  output logic [SLICES*2-1:0]           sl_dw_inject,
  output logic [SLICES-1:0]             sl_dr_en,
  output logic [SLICES*INDEX_BITS-1:0]  sl_dr_index
);

  logic [SLICES-1:0]         write_stage_valid;
  logic [PTR_BITS-1:0]       write_stage_ptr [SLICES];
  logic [1:0]                write_stage_inject [SLICES];
  logic [3:0]                read_stage_valid;
  logic [PTR_BITS-1:0]       read_stage_ptr [4];

  // step the write one slice a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_stage_valid <= '0;
    end else begin
      write_stage_valid[0] <= write_valid;
      for (int stage = 1; stage < SLICES; stage++) begin
        write_stage_valid[stage] <= write_stage_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    write_stage_ptr[0] <= write_ptr;
    write_stage_inject[0] <= write_inject;
    for (int stage = 1; stage < SLICES; stage++) begin
      write_stage_ptr[stage] <= write_stage_ptr[stage - 1];
      write_stage_inject[stage] <= write_stage_inject[stage - 1];
    end
  end

  // drive each slice's write from its own register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sl_dw_en <= '0;
    end else begin
      sl_dw_en[0] <= write_valid && (write_ptr[PTR_BITS-1:INDEX_BITS] == 2'd0);
      for (int slice = 1; slice < SLICES; slice++) begin
        sl_dw_en[slice] <= write_stage_valid[slice - 1] && (write_stage_ptr[slice - 1][PTR_BITS-1:INDEX_BITS] == 2'(slice));
      end
    end
  end

  always_ff @(posedge clk) begin
    sl_dw_index[INDEX_BITS-1:0] <= write_ptr[INDEX_BITS-1:0];
    sl_dw_inject[1:0] <= write_inject;
    for (int slice = 1; slice < SLICES; slice++) begin
      sl_dw_index[slice*INDEX_BITS +: INDEX_BITS] <= write_stage_ptr[slice - 1][INDEX_BITS-1:0];
      sl_dw_inject[slice*2 +: 2] <= write_stage_inject[slice - 1];
    end
  end

  // step the read towards its slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage_valid <= '0;
    end else begin
      read_stage_valid[0] <= read_valid;
      for (int stage = 1; stage < 4; stage++) begin
        read_stage_valid[stage] <= read_stage_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_stage_ptr[0] <= read_ptr;
    for (int stage = 1; stage < 4; stage++) begin
      read_stage_ptr[stage] <= read_stage_ptr[stage - 1];
    end
  end

  // stage 0 holds the read for slot t + 3, stage 3 the one for slot t
  assign slot_read = {read_stage_valid[0], read_stage_valid[1], read_stage_valid[2], read_stage_valid[3]};
  assign next3_slice = read_stage_ptr[0][PTR_BITS-1:INDEX_BITS];

  // drive slice k's read in cycle m - 2 + k
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sl_dr_en <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        sl_dr_en[slice] <= read_stage_valid[slice] && (read_stage_ptr[slice][PTR_BITS-1:INDEX_BITS] == 2'(slice));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      sl_dr_index[slice*INDEX_BITS +: INDEX_BITS] <= read_stage_ptr[slice][INDEX_BITS-1:0];
    end
  end

  // check that a slice never gets a write and a read in one cycle
  apart : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) (sl_dw_en & sl_dr_en) == '0);

endmodule
