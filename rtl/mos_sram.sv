// One 512x32 SRAM bank used through its read-write port only.
module mos_sram (
  input  logic        clk,
  input  logic        select,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // Port 1 is never used. It is held deselected on the same clock, and every
  // write covers the whole word.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~select),
    .web0   (~write),
    .wmask0 (4'hF),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (read_data),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

endmodule
