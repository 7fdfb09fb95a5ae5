// Behavioural model of the 256x32 SRAM macro (1 KB) for simulation: the ports of the macro's LEF and
// Liberty views (8-bit addresses on both ports) with the behaviour of the project's 512x32 model.
`timescale 1ns/1ps

module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  inout         vccd1,
  inout         vssd1,
`endif
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);

  // The macro registers its inputs at the rising edge and accesses the array
  // in the low half of the cycle. Read data is unknown from shortly after the
  // rising edge until a few ns after the falling edge, as in the kit's model.
  parameter real ACCESS_NS = 3.0;
  parameter real HOLD_NS = 1.0;

  reg [31:0] memory [0:255];

  reg        port0_select;
  reg        port0_write;
  reg [3:0]  port0_mask;
  reg [7:0]  port0_address;
  reg [31:0] port0_data;
  reg [31:0] port0_out;
  reg        port1_select;
  reg [7:0]  port1_address;
  reg [31:0] port1_out;

  assign dout0 = port0_out;
  assign dout1 = port1_out;

  // INPUT REGISTERS
  always @(posedge clk0) begin
    port0_select <= ~csb0;
    port0_write <= ~web0;
    port0_mask <= wmask0;
    port0_address <= addr0;
    port0_data <= din0;
  end

  always @(posedge clk1) begin
    port1_select <= ~csb1;
    port1_address <= addr1;
  end

  // OUTPUTS GO UNKNOWN AFTER EACH RISING EDGE
  always @(posedge clk0) begin
    #(HOLD_NS);
    port0_out = 32'bx;
  end

  always @(posedge clk1) begin
    #(HOLD_NS);
    port1_out = 32'bx;
  end

  // PORT 0 ACCESS
  always @(negedge clk0) begin
    if (port0_select && port0_write) begin
      if (port0_mask[0]) memory[port0_address][7:0] = port0_data[7:0];
      if (port0_mask[1]) memory[port0_address][15:8] = port0_data[15:8];
      if (port0_mask[2]) memory[port0_address][23:16] = port0_data[23:16];
      if (port0_mask[3]) memory[port0_address][31:24] = port0_data[31:24];
    end
    if (port0_select && !port0_write) begin
      port0_out <= #(ACCESS_NS) memory[port0_address];
    end
  end

  // PORT 1 ACCESS (read only)
  always @(negedge clk1) begin
    if (port1_select) begin
      port1_out <= #(ACCESS_NS) memory[port1_address];
    end
  end

endmodule
