// Descriptor SRAM port
module ctrl_desc_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // descriptor write
  input  logic        write_valid,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data,

  // read granted by the caller while read_open is high
  output logic        read_open,
  input  logic        read_en,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data
);

  logic        buffer_valid;
  logic [6:0]  buffer_row;
  logic [63:0] buffer_data;
  logic        buffer_load;
  logic        buffer_clk;
  logic [6:0]  load_row;
  logic [63:0] load_data;

  logic        forced;
  logic        write_now;
  logic [6:0]  write_now_row;
  logic [63:0] write_now_data;

  logic        sram_ce;
  logic        sram_we;
  logic [6:0]  sram_addr;
  logic [63:0] sram_wd;
  logic [63:0] sram_rd;

  logic        forward_hit;
  logic        stage2_hit;
  logic [63:0] stage2_data;

  // let reads go first unless a second write arrives
  assign forced = buffer_valid & write_valid;
  assign read_open = ~forced;

  always_comb begin
    write_now = 1'b0;
    write_now_row = buffer_row;
    write_now_data = buffer_data;
    buffer_load = 1'b0;
    load_row = write_row;
    load_data = write_data;
    if (forced) begin
      write_now = 1'b1;
      buffer_load = 1'b1;
    end else if (read_en) begin
      buffer_load = write_valid;
    end else if (buffer_valid) begin
      write_now = 1'b1;
    end else if (write_valid) begin
      write_now = 1'b1;
      write_now_row = write_row;
      write_now_data = write_data;
    end
  end

  // hold one descriptor behind a read
  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_load),
    .test_enable (test_enable),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_row <= load_row;
    buffer_data <= load_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
    end else if (buffer_load) begin
      buffer_valid <= 1'b1;
    end else if (write_now) begin
      buffer_valid <= 1'b0;
    end
  end

  // register the access at the SRAM pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= read_en | write_now;
      sram_we <= write_now & ~read_en;
    end
  end

  always_ff @(posedge clk) begin
    if (read_en) begin
      sram_addr <= read_row;
    end else if (write_now) begin
      sram_addr <= write_now_row;
      sram_wd <= write_now_data;
    end
  end

  sram_128x64 u_sram (
    .clk     (clk),
    .ce_in   (sram_ce),
    .we_in   (sram_we),
    .addr_in (sram_addr),
    .wd_in   (sram_wd),
    .rd_out  (sram_rd)
  );

  // forward a buffered descriptor to the read at the SRAM pins
  assign forward_hit = buffer_valid && sram_ce && !sram_we && (buffer_row == sram_addr);

  always_ff @(posedge clk) begin
    stage2_hit <= forward_hit;
    stage2_data <= buffer_data;
  end

  assign read_data = stage2_hit ? stage2_data : sram_rd;

  // check that a read is never granted against a forced write
  read_when_open : assert property (@(posedge clk) disable iff (!rst_n) !read_en || read_open);

endmodule
