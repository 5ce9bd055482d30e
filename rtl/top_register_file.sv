// Register file
module top_register_file (
  input  logic        clk,
  input  logic        rst_n,

  // access from the AXI4-Lite slave
  input  logic        write_enable,
  input  logic [11:0] write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  output logic        write_error,
  input  logic [11:0] read_address,
  output logic [31:0] read_data,
  output logic        read_error,

  // core status and counters, clk domain
  input  logic        core_ready,
  input  logic        suspended,
  input  logic [31:0] ecc_single_count,
  input  logic [31:0] ecc_double_count,
  input  logic [31:0] ack_dropped_count,
  input  logic        inject_taken_toggle,
  input  logic [10:0] free_cells,
  input  logic [15:0] link_parity_count,
  input  logic        link_parity_sticky,
  input  logic        parity_inject_taken_toggle,

  // configuration to the controller
  output logic [7:0]  cfg_express,
  output logic [1:0]  cfg_add_frag,
  output logic [5:0]  cfg_credits,
  output logic        cfg_inject_valid,
  output logic [1:0]  cfg_inject_kind,
  output logic        cfg_parity_inject_valid,
  output logic        link_parity_clear,

  // injection position to the slices
  output logic [2:0]  cfg_inject_word,
  output logic [6:0]  cfg_inject_bit
);

  // register addresses
  localparam logic [11:0] ADDRESS_ID          = 12'h000;
  localparam logic [11:0] ADDRESS_CREDITS     = 12'h004;
  localparam logic [11:0] ADDRESS_EXPRESS     = 12'h008;
  localparam logic [11:0] ADDRESS_FRAG_SIZE   = 12'h00C;
  localparam logic [11:0] ADDRESS_INJECT      = 12'h010;
  localparam logic [11:0] ADDRESS_STATUS      = 12'h014;
  localparam logic [11:0] ADDRESS_ECC_SINGLE  = 12'h018;
  localparam logic [11:0] ADDRESS_ECC_DOUBLE  = 12'h01C;
  localparam logic [11:0] ADDRESS_ACK_DROPPED = 12'h020;
  localparam logic [11:0] ADDRESS_FREE_CELLS  = 12'h024;
  localparam logic [11:0] ADDRESS_LINK_PARITY = 12'h028;

  localparam logic [31:0] BLOCK_ID        = 32'h5452_4230;
  localparam logic [5:0]  CREDITS_RESET   = 6'd16;
  localparam logic [5:0]  CREDITS_MINIMUM = 6'd8;
  localparam logic [5:0]  CREDITS_MAXIMUM = 6'd32;

  logic [5:0] credits;
  logic [7:0] express;
  logic [1:0] add_frag;
  logic [1:0] inject;
  logic       inject_seen;
  logic       inject_used;
  logic       parity_inject;
  logic       parity_inject_seen;
  logic       parity_inject_used;
  logic       parity_write;
  logic [2:0] inject_word;
  logic [6:0] inject_bit;
  logic [5:0] credits_written;
  logic       write_low_byte;

  // reject addresses past the last register and those between words
  assign write_error = (write_address > ADDRESS_LINK_PARITY) | (write_address[1:0] != 2'b00);
  assign read_error = (read_address > ADDRESS_LINK_PARITY) | (read_address[1:0] != 2'b00);

  // clamp a credit count into its range
  always_comb begin
    if (write_data[5:0] < CREDITS_MINIMUM) begin
      credits_written = CREDITS_MINIMUM;
    end else if (write_data[5:0] > CREDITS_MAXIMUM) begin
      credits_written = CREDITS_MAXIMUM;
    end else begin
      credits_written = write_data[5:0];
    end
  end

  // write the configuration registers
  assign write_low_byte = write_enable & write_strobe[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDITS_RESET;
      express <= '0;
      add_frag <= '0;
    end else begin
      if (write_low_byte && (write_address == ADDRESS_CREDITS)) begin
        credits <= credits_written;
      end
      if (write_low_byte && (write_address == ADDRESS_EXPRESS)) begin
        express <= write_data[7:0];
      end
      if (write_low_byte && (write_address == ADDRESS_FRAG_SIZE)) begin
        add_frag <= write_data[1:0];
      end
    end
  end

  // hold an injection until the controller takes it
  // The controller's take flips inject_taken_toggle. Its copy here follows at the next
  // edge of axi_clk and clears the request, and the request to the core is masked while
  // the two differ, so a request is never taken twice. A write in the same cycle wins.
  assign inject_used = (inject_taken_toggle != inject_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject <= '0;
      inject_seen <= inject_taken_toggle;
    end else begin
      inject_seen <= inject_taken_toggle;
      if (write_low_byte && (write_address == ADDRESS_INJECT)) begin
        inject <= write_data[1:0];
      end else if (inject_used) begin
        inject <= '0;
      end
    end
  end

  // hold a link parity injection until the controller takes it, as above
  assign parity_write = write_low_byte && (write_address == ADDRESS_LINK_PARITY);
  assign parity_inject_used = (parity_inject_taken_toggle != parity_inject_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_inject <= 1'b0;
      parity_inject_seen <= parity_inject_taken_toggle;
    end else begin
      parity_inject_seen <= parity_inject_taken_toggle;
      if (parity_write) begin
        parity_inject <= write_data[0];
      end else if (parity_inject_used) begin
        parity_inject <= 1'b0;
      end
    end
  end

  // hold the injection position, which a take leaves as written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_word <= '0;
      inject_bit <= '0;
    end else begin
      if (write_enable && write_strobe[1] && (write_address == ADDRESS_INJECT)) begin
        inject_word <= write_data[10:8];
      end
      if (write_enable && write_strobe[2] && (write_address == ADDRESS_INJECT)) begin
        inject_bit <= write_data[22:16];
      end
    end
  end

  // clear the link parity flag for one cycle on a write of 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_parity_clear <= 1'b0;
    end else begin
      link_parity_clear <= parity_write && write_data[1];
    end
  end

  // drive the configuration
  assign cfg_credits = credits;
  assign cfg_express = express;
  assign cfg_add_frag = add_frag;
  assign cfg_inject_valid = (inject != '0) & ~inject_used;
  assign cfg_inject_kind = inject;
  assign cfg_parity_inject_valid = parity_inject & ~parity_inject_used;
  assign cfg_inject_word = inject_word;
  assign cfg_inject_bit = inject_bit;

  // select the read data
  always_comb begin
    case (read_address)
      ADDRESS_ID:          read_data = BLOCK_ID;
      ADDRESS_CREDITS:     read_data = {26'b0, credits};
      ADDRESS_EXPRESS:     read_data = {24'b0, express};
      ADDRESS_FRAG_SIZE:   read_data = {30'b0, add_frag};
      ADDRESS_INJECT:      read_data = {9'b0, inject_bit, 5'b0, inject_word, 6'b0, inject};
      ADDRESS_STATUS:      read_data = {30'b0, suspended, core_ready};
      ADDRESS_ECC_SINGLE:  read_data = ecc_single_count;
      ADDRESS_ECC_DOUBLE:  read_data = ecc_double_count;
      ADDRESS_ACK_DROPPED: read_data = ack_dropped_count;
      ADDRESS_FREE_CELLS:  read_data = {21'b0, free_cells};
      ADDRESS_LINK_PARITY: read_data = {link_parity_count, 14'b0, link_parity_sticky, parity_inject};
      default:             read_data = '0;
    endcase
  end

endmodule
