// Tridacna-RB replay buffer top
module tridacna_rb
  import tridacna_pkg::*;
(
  // clock, resets and test, north
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    s_axi_aresetn,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [ALL_CHAINS-1:0]   scan_in,
  output logic [ALL_CHAINS-1:0]   scan_out,
  output logic                    axi_phase,

  // cells in, west
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [CELL_BITS-1:0]    in_data,
  input  logic                    in_sop,
  input  logic                    in_eop,
  input  logic [5:0]              in_bytes,
  input  logic [2:0]              in_class,

  // cells out, east
  output logic                    out_valid,
  input  logic                    out_credit,
  output logic [CELL_BITS-1:0]    out_data,
  output logic                    out_sop,
  output logic                    out_eop,
  output logic [5:0]              out_bytes,
  output logic [2:0]              out_class,
  output logic [SEQ_BITS-1:0]     out_seq,
  output logic                    out_replay,
  output logic                    out_preempt,
  output logic                    out_frag_start,
  output logic                    out_frag_end,
  output logic [1:0]              out_frag_count,
  output logic                    out_error,
  output logic                    out_reset,

  // ACK/NACK, north
  input  logic                    ack_valid,
  input  logic [31:0]             ack_data,

  // AXI4-Lite register slave, north, on axi_clk
  input  logic                    s_axi_awvalid,
  output logic                    s_axi_awready,
  input  logic [11:0]             s_axi_awaddr,
  input  logic                    s_axi_wvalid,
  output logic                    s_axi_wready,
  input  logic [31:0]             s_axi_wdata,
  input  logic [3:0]              s_axi_wstrb,
  output logic                    s_axi_bvalid,
  input  logic                    s_axi_bready,
  output logic [1:0]              s_axi_bresp,
  input  logic                    s_axi_arvalid,
  output logic                    s_axi_arready,
  input  logic [11:0]             s_axi_araddr,
  output logic                    s_axi_rvalid,
  input  logic                    s_axi_rready,
  output logic [31:0]             s_axi_rdata,
  output logic [1:0]              s_axi_rresp
);

  // clocks and resets
  logic                         axi_clk;
  logic                         core_rst_n;
  logic                         axi_rst_n;
  logic                         divider_rst_n;
  logic                         both_resets_n;
  logic                         gate_test_enable;

  // west input register
  logic                         cell_valid;
  logic [CELL_BITS-1:0]         cell_data;
  logic                         cell_sop;
  logic                         cell_eop;
  logic [5:0]                   cell_bytes;
  logic [2:0]                   cell_class;

  // north input registers
  logic                         ack_valid_q;
  logic [31:0]                  ack_data_q;
  logic                         credit_q;

  // controller
  logic                         ing_grant;
  logic [7:0]                   cfg_express;
  logic [1:0]                   cfg_add_frag;
  logic [5:0]                   cfg_credits;
  logic                         cfg_inject_valid;
  logic [1:0]                   cfg_inject_kind;
  logic                         cfg_inject_taken;
  logic                         cfg_parity_inject_valid;
  logic                         cfg_parity_inject_taken;
  logic [2:0]                   cfg_inject_word;
  logic [6:0]                   cfg_inject_bit;
  logic                         chains_ready;
  logic                         ack_dropped;
  logic [SLICES-1:0]            lk_parity_error;
  logic [SLICES-1:0]            sl_dw_en;
  logic [SLICES*INDEX_BITS-1:0] sl_dw_index;
  logic [SLICES*2-1:0]          sl_dw_inject;
  logic [SLICES-1:0]            sl_dr_en;
  logic [SLICES*INDEX_BITS-1:0] sl_dr_index;
  logic [SLICES-1:0]            sl_lk_en;
  logic [SLICES-1:0]            sl_lk_we;
  logic [SLICES*INDEX_BITS-1:0] sl_lk_addr;
  logic [SLICES*32-1:0]         sl_lk_wdata;
  logic [SLICES*32-1:0]         sl_lk_rdata;
  logic                         eg_valid;
  logic                         eg_from_buffer;
  logic                         eg_sop;
  logic                         eg_eop;
  logic [5:0]                   eg_bytes;
  logic [2:0]                   eg_class;
  logic [SEQ_BITS-1:0]          eg_seq;
  logic                         eg_replay;
  logic                         eg_preempt;
  logic                         eg_frag_start;
  logic                         eg_frag_end;
  logic [1:0]                   eg_frag_count;
  logic                         eg_line;
  logic [2:0]                   eg_lag;

  // slice row
  logic [SLICES-1:0]            slice_wr_valid;
  logic [CELL_BITS-1:0]         slice_wr_data [SLICES];
  logic [SLICES-1:0]            slice_rd_valid;
  logic [CELL_BITS-1:0]         slice_rd_data [SLICES];
  logic [SLICES-1:0]            slice_rd_error;
  logic [SLICES-1:0]            slice_ecc_single;
  logic [SLICES-1:0]            slice_ecc_double;

  // status and registers
  logic                         suspended;
  logic                         core_ready;
  logic [31:0]                  ecc_single_count;
  logic [31:0]                  ecc_double_count;
  logic [31:0]                  ack_dropped_count;
  logic                         inject_taken_toggle;
  logic [15:0]                  link_parity_count;
  logic                         link_parity_sticky;
  logic                         link_parity_clear;
  logic                         parity_inject_taken_toggle;
  logic [10:0]                  free_cells;
  logic                         write_enable;
  logic [11:0]                  write_address;
  logic [31:0]                  write_data;
  logic [3:0]                   write_strobe;
  logic                         write_error;
  logic [11:0]                  read_address;
  logic [31:0]                  read_data;
  logic                         read_error;

  // tie off the top's own chains until they are stitched
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // open the clock gates in both test modes
  assign gate_test_enable = scan_en | test_mode;

  // synchronize the core reset
  reset_synchronizer u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  // clear the divider only while both resets are asserted
  assign both_resets_n = rst_n | s_axi_aresetn;

  reset_synchronizer u_divider_reset (
    .clk         (clk),
    .async_rst_n (both_resets_n),
    .sync_rst_n  (divider_rst_n)
  );

  // divide clk for the register file
  clock_divider u_clock_divider (
    .clk       (clk),
    .rst_n     (divider_rst_n),
    .test_mode (test_mode),
    .axi_clk   (axi_clk),
    .axi_phase (axi_phase)
  );

  // synchronize the AXI reset
  reset_synchronizer u_axi_reset (
    .clk         (axi_clk),
    .async_rst_n (s_axi_aresetn),
    .sync_rst_n  (axi_rst_n)
  );

  // take cells at the west port
  top_ingress u_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_enable  (gate_test_enable),
    .chains_ready (chains_ready),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_sop       (in_sop),
    .in_eop       (in_eop),
    .in_bytes     (in_bytes),
    .in_class     (in_class),
    .grant        (ing_grant),
    .cell_valid   (cell_valid),
    .cell_data    (cell_data),
    .cell_sop     (cell_sop),
    .cell_eop     (cell_eop),
    .cell_bytes   (cell_bytes),
    .cell_class   (cell_class)
  );

  // register ACK/NACK and credit returns
  // Both are dropped in a cycle with out_reset high. A credit then stands for an old cell, and
  // the controller takes ACK/NACKs from a cycle before out_reset falls.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ack_valid_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      ack_valid_q <= ack_valid & ~out_reset;
      credit_q <= out_credit & ~out_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (ack_valid) begin
      ack_data_q <= ack_data;
    end
  end

  // run the replay controller
  replay_ctrl u_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[TOP_CHAINS+SLICE_CHAINS*SLICES +: CTRL_CHAINS]),
    .scan_out         (scan_out[TOP_CHAINS+SLICE_CHAINS*SLICES +: CTRL_CHAINS]),
    .ing_valid        (cell_valid),
    .ing_sop          (cell_sop),
    .ing_eop          (cell_eop),
    .ing_bytes        (cell_bytes),
    .ing_class        (cell_class),
    .ing_grant        (ing_grant),
    .ack_valid        (ack_valid_q),
    .ack_data         (ack_data_q),
    .credit_return    (credit_q),
    .cfg_express      (cfg_express),
    .cfg_add_frag     (cfg_add_frag),
    .cfg_credits      (cfg_credits),
    .cfg_inject_valid (cfg_inject_valid),
    .cfg_inject_kind  (cfg_inject_kind),
    .cfg_inject_taken (cfg_inject_taken),
    .cfg_parity_inject_valid (cfg_parity_inject_valid),
    .cfg_parity_inject_taken (cfg_parity_inject_taken),
    .chains_ready     (chains_ready),
    .ack_dropped      (ack_dropped),
    .free_cells       (free_cells),
    .lk_parity_error  (lk_parity_error),
    .sl_dw_en         (sl_dw_en),
    .sl_dw_index      (sl_dw_index),
    .sl_dw_inject     (sl_dw_inject),
    .sl_dr_en         (sl_dr_en),
    .sl_dr_index      (sl_dr_index),
    .sl_lk_en         (sl_lk_en),
    .sl_lk_we         (sl_lk_we),
    .sl_lk_addr       (sl_lk_addr),
    .sl_lk_wdata      (sl_lk_wdata),
    .sl_lk_rdata      (sl_lk_rdata),
    .eg_valid         (eg_valid),
    .eg_from_buffer   (eg_from_buffer),
    .eg_sop           (eg_sop),
    .eg_eop           (eg_eop),
    .eg_bytes         (eg_bytes),
    .eg_class         (eg_class),
    .eg_seq           (eg_seq),
    .eg_replay        (eg_replay),
    .eg_preempt       (eg_preempt),
    .eg_frag_start    (eg_frag_start),
    .eg_frag_end      (eg_frag_end),
    .eg_frag_count    (eg_frag_count),
    .eg_line          (eg_line),
    .eg_lag           (eg_lag)
  );

  // chain the slices from west to east

  bank_slice u_slice0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_CHAINS+SLICE_CHAINS*0 +: SLICE_CHAINS]),
    .scan_out     (scan_out[TOP_CHAINS+SLICE_CHAINS*0 +: SLICE_CHAINS]),
    .wr_in_valid  (cell_valid),
    .wr_in_data   (cell_data),
    .wr_out_valid (slice_wr_valid[0]),
    .wr_out_data  (slice_wr_data[0]),
    .rd_in_valid  (1'b0),
    .rd_in_data   ('0),
    .rd_in_error  (1'b0),
    .rd_out_valid (slice_rd_valid[0]),
    .rd_out_data  (slice_rd_data[0]),
    .rd_out_error (slice_rd_error[0]),
    .dw_en        (sl_dw_en[0]),
    .dw_index     (sl_dw_index[INDEX_BITS*0 +: INDEX_BITS]),
    .dw_inject    (sl_dw_inject[2*0 +: 2]),
    .dr_en        (sl_dr_en[0]),
    .dr_index     (sl_dr_index[INDEX_BITS*0 +: INDEX_BITS]),
    .lk_en        (sl_lk_en[0]),
    .lk_we        (sl_lk_we[0]),
    .lk_addr      (sl_lk_addr[INDEX_BITS*0 +: INDEX_BITS]),
    .lk_wdata     (sl_lk_wdata[32*0 +: 32]),
    .lk_rdata     (sl_lk_rdata[32*0 +: 32]),
    .ecc_single   (slice_ecc_single[0]),
    .ecc_double   (slice_ecc_double[0]),
    .cfg_inject_word (cfg_inject_word),
    .cfg_inject_bit  (cfg_inject_bit)
  );

  bank_slice u_slice1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_CHAINS+SLICE_CHAINS*1 +: SLICE_CHAINS]),
    .scan_out     (scan_out[TOP_CHAINS+SLICE_CHAINS*1 +: SLICE_CHAINS]),
    .wr_in_valid  (slice_wr_valid[0]),
    .wr_in_data   (slice_wr_data[0]),
    .wr_out_valid (slice_wr_valid[1]),
    .wr_out_data  (slice_wr_data[1]),
    .rd_in_valid  (slice_rd_valid[0]),
    .rd_in_data   (slice_rd_data[0]),
    .rd_in_error  (slice_rd_error[0]),
    .rd_out_valid (slice_rd_valid[1]),
    .rd_out_data  (slice_rd_data[1]),
    .rd_out_error (slice_rd_error[1]),
    .dw_en        (sl_dw_en[1]),
    .dw_index     (sl_dw_index[INDEX_BITS*1 +: INDEX_BITS]),
    .dw_inject    (sl_dw_inject[2*1 +: 2]),
    .dr_en        (sl_dr_en[1]),
    .dr_index     (sl_dr_index[INDEX_BITS*1 +: INDEX_BITS]),
    .lk_en        (sl_lk_en[1]),
    .lk_we        (sl_lk_we[1]),
    .lk_addr      (sl_lk_addr[INDEX_BITS*1 +: INDEX_BITS]),
    .lk_wdata     (sl_lk_wdata[32*1 +: 32]),
    .lk_rdata     (sl_lk_rdata[32*1 +: 32]),
    .ecc_single   (slice_ecc_single[1]),
    .ecc_double   (slice_ecc_double[1]),
    .cfg_inject_word (cfg_inject_word),
    .cfg_inject_bit  (cfg_inject_bit)
  );

  bank_slice u_slice2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_CHAINS+SLICE_CHAINS*2 +: SLICE_CHAINS]),
    .scan_out     (scan_out[TOP_CHAINS+SLICE_CHAINS*2 +: SLICE_CHAINS]),
    .wr_in_valid  (slice_wr_valid[1]),
    .wr_in_data   (slice_wr_data[1]),
    .wr_out_valid (slice_wr_valid[2]),
    .wr_out_data  (slice_wr_data[2]),
    .rd_in_valid  (slice_rd_valid[1]),
    .rd_in_data   (slice_rd_data[1]),
    .rd_in_error  (slice_rd_error[1]),
    .rd_out_valid (slice_rd_valid[2]),
    .rd_out_data  (slice_rd_data[2]),
    .rd_out_error (slice_rd_error[2]),
    .dw_en        (sl_dw_en[2]),
    .dw_index     (sl_dw_index[INDEX_BITS*2 +: INDEX_BITS]),
    .dw_inject    (sl_dw_inject[2*2 +: 2]),
    .dr_en        (sl_dr_en[2]),
    .dr_index     (sl_dr_index[INDEX_BITS*2 +: INDEX_BITS]),
    .lk_en        (sl_lk_en[2]),
    .lk_we        (sl_lk_we[2]),
    .lk_addr      (sl_lk_addr[INDEX_BITS*2 +: INDEX_BITS]),
    .lk_wdata     (sl_lk_wdata[32*2 +: 32]),
    .lk_rdata     (sl_lk_rdata[32*2 +: 32]),
    .ecc_single   (slice_ecc_single[2]),
    .ecc_double   (slice_ecc_double[2]),
    .cfg_inject_word (cfg_inject_word),
    .cfg_inject_bit  (cfg_inject_bit)
  );

  bank_slice u_slice3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_CHAINS+SLICE_CHAINS*3 +: SLICE_CHAINS]),
    .scan_out     (scan_out[TOP_CHAINS+SLICE_CHAINS*3 +: SLICE_CHAINS]),
    .wr_in_valid  (slice_wr_valid[2]),
    .wr_in_data   (slice_wr_data[2]),
    .wr_out_valid (slice_wr_valid[3]),
    .wr_out_data  (slice_wr_data[3]),
    .rd_in_valid  (slice_rd_valid[2]),
    .rd_in_data   (slice_rd_data[2]),
    .rd_in_error  (slice_rd_error[2]),
    .rd_out_valid (slice_rd_valid[3]),
    .rd_out_data  (slice_rd_data[3]),
    .rd_out_error (slice_rd_error[3]),
    .dw_en        (sl_dw_en[3]),
    .dw_index     (sl_dw_index[INDEX_BITS*3 +: INDEX_BITS]),
    .dw_inject    (sl_dw_inject[2*3 +: 2]),
    .dr_en        (sl_dr_en[3]),
    .dr_index     (sl_dr_index[INDEX_BITS*3 +: INDEX_BITS]),
    .lk_en        (sl_lk_en[3]),
    .lk_we        (sl_lk_we[3]),
    .lk_addr      (sl_lk_addr[INDEX_BITS*3 +: INDEX_BITS]),
    .lk_wdata     (sl_lk_wdata[32*3 +: 32]),
    .lk_rdata     (sl_lk_rdata[32*3 +: 32]),
    .ecc_single   (slice_ecc_single[3]),
    .ecc_double   (slice_ecc_double[3]),
    .cfg_inject_word (cfg_inject_word),
    .cfg_inject_bit  (cfg_inject_bit)
  );

  // send cells at the east port
  top_egress u_egress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (gate_test_enable),
    .chains_ready   (chains_ready),
    .bypass_valid   (slice_wr_valid[SLICES-1]),
    .bypass_data    (slice_wr_data[SLICES-1]),
    .read_valid     (slice_rd_valid[SLICES-1]),
    .read_data      (slice_rd_data[SLICES-1]),
    .read_error     (slice_rd_error[SLICES-1]),
    .eg_valid       (eg_valid),
    .eg_from_buffer (eg_from_buffer),
    .eg_sop         (eg_sop),
    .eg_eop         (eg_eop),
    .eg_bytes       (eg_bytes),
    .eg_class       (eg_class),
    .eg_seq         (eg_seq),
    .eg_replay      (eg_replay),
    .eg_preempt     (eg_preempt),
    .eg_frag_start  (eg_frag_start),
    .eg_frag_end    (eg_frag_end),
    .eg_frag_count  (eg_frag_count),
    .eg_line        (eg_line),
    .eg_lag         (eg_lag),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_sop        (out_sop),
    .out_eop        (out_eop),
    .out_bytes      (out_bytes),
    .out_class      (out_class),
    .out_seq        (out_seq),
    .out_replay     (out_replay),
    .out_preempt    (out_preempt),
    .out_frag_start (out_frag_start),
    .out_frag_end   (out_frag_end),
    .out_frag_count (out_frag_count),
    .out_error      (out_error),
    .out_reset      (out_reset),
    .suspended      (suspended)
  );

  // count core events
  top_core_events u_events (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .divider_rst_n       (divider_rst_n),
    .ecc_single          (slice_ecc_single),
    .ecc_double          (slice_ecc_double),
    .ack_dropped         (ack_dropped),
    .inject_taken        (cfg_inject_taken),
    .link_parity_error   (lk_parity_error),
    .link_parity_clear   (link_parity_clear),
    .parity_inject_taken (cfg_parity_inject_taken),
    .ecc_single_count    (ecc_single_count),
    .ecc_double_count    (ecc_double_count),
    .ack_dropped_count   (ack_dropped_count),
    .inject_taken_toggle (inject_taken_toggle),
    .link_parity_count   (link_parity_count),
    .link_parity_sticky  (link_parity_sticky),
    .parity_inject_taken_toggle (parity_inject_taken_toggle)
  );

  // serve the registers on axi_clk
  assign core_ready = ~out_reset;

  top_axi_slave u_axi (
    .clk           (axi_clk),
    .rst_n         (axi_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_error   (write_error),
    .read_address  (read_address),
    .read_data     (read_data),
    .read_error    (read_error)
  );

  top_register_file u_registers (
    .clk                 (axi_clk),
    .rst_n               (axi_rst_n),
    .write_enable        (write_enable),
    .write_address       (write_address),
    .write_data          (write_data),
    .write_strobe        (write_strobe),
    .write_error         (write_error),
    .read_address        (read_address),
    .read_data           (read_data),
    .read_error          (read_error),
    .core_ready          (core_ready),
    .suspended           (suspended),
    .ecc_single_count    (ecc_single_count),
    .ecc_double_count    (ecc_double_count),
    .ack_dropped_count   (ack_dropped_count),
    .inject_taken_toggle (inject_taken_toggle),
    .free_cells          (free_cells),
    .link_parity_count   (link_parity_count),
    .link_parity_sticky  (link_parity_sticky),
    .parity_inject_taken_toggle (parity_inject_taken_toggle),
    .cfg_express         (cfg_express),
    .cfg_add_frag        (cfg_add_frag),
    .cfg_credits         (cfg_credits),
    .cfg_inject_valid    (cfg_inject_valid),
    .cfg_inject_kind     (cfg_inject_kind),
    .cfg_parity_inject_valid (cfg_parity_inject_valid),
    .link_parity_clear   (link_parity_clear),
    .cfg_inject_word     (cfg_inject_word),
    .cfg_inject_bit      (cfg_inject_bit)
  );

endmodule
