// Bank slice
module bank_slice
  import tridacna_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [SLICE_CHAINS-1:0]      scan_in,
  output logic [SLICE_CHAINS-1:0]      scan_out,

  // write bus, west in and east out
  input  logic                         wr_in_valid,
  input  logic [CELL_BITS-1:0]         wr_in_data,
  output logic                         wr_out_valid,
  output logic [CELL_BITS-1:0]         wr_out_data,

  // read stream, west in and east out
  input  logic                         rd_in_valid,
  input  logic [CELL_BITS-1:0]         rd_in_data,
  input  logic                         rd_in_error,
  output logic                         rd_out_valid,
  output logic [CELL_BITS-1:0]         rd_out_data,
  output logic                         rd_out_error,

  // data write and read requests, north
  input  logic                         dw_en,
  input  logic [INDEX_BITS-1:0]        dw_index,
  input  logic [1:0]                   dw_inject,
  input  logic                         dr_en,
  input  logic [INDEX_BITS-1:0]        dr_index,

  // link memory port, north, straight to the memory pins
  input  logic                         lk_en,
  input  logic                         lk_we,
  input  logic [INDEX_BITS-1:0]        lk_addr,
  input  logic [31:0]                  lk_wdata,
  output logic [31:0]                  lk_rdata,

  // correction events, north
  output logic                         ecc_single,
  output logic                         ecc_double,

  // injection position from the register file, north
  input  logic [2:0]                   cfg_inject_word,
  input  logic [6:0]                   cfg_inject_bit
);

  logic [CELL_BITS-1:0]                  store_data;
  logic [63:0]                           store_check;
  logic [CELL_BITS-1:0]                  load_data;
  logic [63:0]                           load_check;
  logic                                  data_enable;
  logic [INDEX_BITS-1:0]                 data_address;
  logic                                  gate_test_enable;

  // tie off the chains until they are stitched
  assign scan_out = '0;

  // open the clock gates in both test modes
  assign gate_test_enable = scan_en | test_mode;

  // register the write bus and encode the cell
  slice_write_stage u_write (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (gate_test_enable),
    .wr_in_valid  (wr_in_valid),
    .wr_in_data   (wr_in_data),
    .wr_out_valid (wr_out_valid),
    .wr_out_data  (wr_out_data),
    .inject       (dw_inject),
    .inject_word  (cfg_inject_word),
    .inject_bit   (cfg_inject_bit),
    .store_data   (store_data),
    .store_check  (store_check)
  );

  // address the data and check SRAMs
  assign data_enable = dw_en | dr_en;
  assign data_address = dw_en ? dw_index : dr_index;

  sram_256x128 u_data0 (
    .clk        (clk),
    .enable     (data_enable),
    .write      (dw_en),
    .address    (data_address),
    .write_data (store_data[127:0]),
    .read_data  (load_data[127:0])
  );

  sram_256x128 u_data1 (
    .clk        (clk),
    .enable     (data_enable),
    .write      (dw_en),
    .address    (data_address),
    .write_data (store_data[255:128]),
    .read_data  (load_data[255:128])
  );

  sram_256x128 u_data2 (
    .clk        (clk),
    .enable     (data_enable),
    .write      (dw_en),
    .address    (data_address),
    .write_data (store_data[383:256]),
    .read_data  (load_data[383:256])
  );

  sram_256x128 u_data3 (
    .clk        (clk),
    .enable     (data_enable),
    .write      (dw_en),
    .address    (data_address),
    .write_data (store_data[511:384]),
    .read_data  (load_data[511:384])
  );

  sram_256x64 u_check (
    .clk        (clk),
    .enable     (data_enable),
    .write      (dw_en),
    .address    (data_address),
    .write_data (store_check),
    .read_data  (load_check)
  );

  // check that a read and a write never meet
  read_write_apart : assert property (@(posedge clk) disable iff (!rst_n) !(dw_en && dr_en));

  // check, correct and merge the read cell
  slice_read_stage u_read (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (gate_test_enable),
    .read_request (dr_en),
    .load_data    (load_data),
    .load_check   (load_check),
    .rd_in_valid  (rd_in_valid),
    .rd_in_data   (rd_in_data),
    .rd_in_error  (rd_in_error),
    .rd_out_valid (rd_out_valid),
    .rd_out_data  (rd_out_data),
    .rd_out_error (rd_out_error),
    .ecc_single   (ecc_single),
    .ecc_double   (ecc_double)
  );

  // connect the link SRAM straight to the north pins
  sram_256x32 u_link (
    .clk        (clk),
    .enable     (lk_en),
    .write      (lk_we),
    .address    (lk_addr),
    .write_data (lk_wdata),
    .read_data  (lk_rdata)
  );

endmodule
