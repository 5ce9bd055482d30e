// AXI4-Lite slave
module top_axi_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // register file access
  output logic        write_enable,
  output logic [11:0] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_error,
  output logic [11:0] read_address,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic write_ready;
  logic write_taken;
  logic write_response;
  logic read_ready;
  logic read_enable;
  logic read_response;

  // take a write when address and data are both offered
  // Ready is raised for one cycle after both valids are seen, so it never
  // depends on a valid in the same cycle. The response waits one cycle after the write,
  // so that the core has used the new EXPRESS and FRAG_SIZE for 2 cycles of clk before
  // the master sees it.
  assign write_enable = s_axi_awvalid & s_axi_wvalid & write_ready;
  assign write_address = s_axi_awaddr;
  assign write_data = s_axi_wdata;
  assign write_strobe = s_axi_wstrb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      write_taken <= 1'b0;
      write_response <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else begin
      write_ready <= s_axi_awvalid & s_axi_wvalid & ~write_ready & ~write_taken & ~write_response;
      write_taken <= write_enable;
      if (write_enable) begin
        s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
      end
      if (write_taken) begin
        write_response <= 1'b1;
      end else if (s_axi_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  // take a read when no read response is waiting
  assign read_enable = s_axi_arvalid & read_ready;
  assign read_address = s_axi_araddr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      read_response <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= '0;
    end else begin
      read_ready <= s_axi_arvalid & ~read_ready & ~read_response;
      if (read_enable) begin
        read_response <= 1'b1;
        s_axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
        s_axi_rdata <= read_data;
      end else if (s_axi_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  // hold ready and valid low from the reset's assertion
  // axi_clk stops while both resets are asserted, and the registers alone could keep
  // their last values. The synchronized reset falls without a clock and masks them.
  assign s_axi_awready = write_ready & rst_n;
  assign s_axi_wready = write_ready & rst_n;
  assign s_axi_bvalid = write_response & rst_n;
  assign s_axi_arready = read_ready & rst_n;
  assign s_axi_rvalid = read_response & rst_n;

endmodule
