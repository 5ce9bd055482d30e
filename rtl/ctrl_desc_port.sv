// Descriptor SRAM port
module ctrl_desc_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        check_rst_n,
  input  logic        test_enable,

  // read or write at the SRAM pins in the next cycle
  input  logic        read_en,
  input  logic [6:0]  read_row,
  input  logic        write_en,
  input  logic        write_candidate,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data,

  // buffered writes of this port and whether they go to the pins now
  input  logic [1:0]       held,
  input  logic [1:0][6:0]  held_row,
  input  logic [1:0]       held_go,

  // read data two cycles after the read, where a buffered descriptor replaces it, and the
  // data at the write pins, which replaces it when the source is the pins
  output logic [63:0] read_data,
  output logic [1:0]  read_source,
  output logic [63:0] pins_data
);

  localparam logic [1:0] SOURCE_SRAM = 2'd0;
  localparam logic [1:0] SOURCE_PINS = 2'd1;

  logic        sram_ce;
  logic        sram_we;
  logic [6:0]  sram_addr;
  logic [1:0]  source;
  logic [63:0] write_pins;
  logic        write_clk;

  // register the access at the SRAM pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= read_en | write_candidate;
      sram_we <= write_candidate && !read_en;
    end
  end

  always_ff @(posedge clk) begin
    sram_addr <= read_en ? read_row : write_row;
  end

  // The port's own write register holds a written descriptor in the cycle after its write, when
  // the SRAM takes it and a read of its row at the pins takes it from here. It loads whenever a
  // write may go to this port, so that its clock gate's enable comes from registers and not
  // from this cycle's reads.
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_candidate),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_pins <= write_data;
  end

  assign pins_data = write_pins;

  sram_128x64 u_sram (
    .clk     (clk),
    .ce_in   (sram_ce),
    .we_in   (sram_we),
    .addr_in (sram_addr),
    .wd_in   (write_pins),
    .rd_out  (read_data)
  );

  // A read at the SRAM pins of a row with a buffered write takes the buffered descriptor in
  // the next cycle: from the pins' data if the write goes now, else from its slot.
  always_comb begin
    source = SOURCE_SRAM;
    if (sram_ce && !sram_we) begin
      for (int slot = 1; slot >= 0; slot--) begin
        if (held[slot] && (held_row[slot] == sram_addr)) begin
          source = held_go[slot] ? SOURCE_PINS : 2'(slot + 2);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_source <= SOURCE_SRAM;
    end else begin
      read_source <= source;
    end
  end

  // check that a write never meets a read
  write_alone : assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n) !(read_en && write_en));

endmodule
