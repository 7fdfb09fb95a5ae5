// Shared sizes, bank command kinds and the word map of the six banks.
package mos_pkg;

  localparam int SLOTS = 12;
  localparam int BANKS = 6;
  localparam int SLOT_WORDS = 42;
  localparam int RESULT_OFFSET = 30;
  localparam int SMOOTH_STEPS = 132;
  localparam int TRACE_STEPS = 8;
  localparam int SMOOTH_TAG_BITS = 13;

  // BANK COMMAND KINDS
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_ACCUMULATE = 2'd2;
  localparam logic [1:0] KIND_FIRST = 2'd3;

  // SLOT BASE
  function automatic logic [8:0] slot_base(input logic [3:0] slot);
    return 9'(slot * SLOT_WORDS);
  endfunction

  // COVARIANCE WORDS
  // Word (i, d, part) holds C[i][i + d], real or imaginary part. Along one
  // diagonal the bank steps by one with i, so any five neighbours sit in five
  // banks. The two parts of a product sit two banks apart, and lag bit 1
  // alternates the bank parity of successive products in lag-major order.
  function automatic logic [2:0] modulo6(input logic [3:0] value);
    if (value >= 4'd12) begin
      return 3'(value - 4'd12);
    end
    if (value >= 4'd6) begin
      return 3'(value - 4'd6);
    end
    return value[2:0];
  endfunction

  function automatic logic [2:0] covariance_bank(input logic [3:0] row, input logic [2:0] lag,
                                                 input logic part);
    return modulo6(row + {3'd0, lag[1]} + {2'd0, part, 1'b0});
  endfunction

  function automatic logic [4:0] covariance_offset(input logic [3:0] row, input logic [2:0] lag,
                                                   input logic part);
    logic [3:0] diagonal;
    diagonal = {1'b0, lag} + (part ? 4'd7 : 4'd0);
    return {diagonal, row >= 4'd6};
  endfunction

  // RESULT WORDS
  function automatic logic [2:0] result_bank(input logic [6:0] index);
    return 3'(index % 7'd6);
  endfunction

  function automatic logic [5:0] result_offset(input logic [6:0] index);
    return 6'(RESULT_OFFSET) + 6'(index / 7'd6);
  endfunction

  // SMOOTHING SCHEDULE
  // One step reads one forward-sum part, F[a][b] real or imaginary, a <= b.
  // Steps 0 to 7 sum the trace. The rest take the T entries in load order,
  // each as the distinct F parts that make it up, with a coefficient of
  // +-1 or +-2 (T is twice the sum).
  // Bits: 11 diagonal entry ends, 10 entry ends, 9 entry starts, 8 coefficient
  // 2, 7 negative, 6 imaginary, 5:3 a, 2:0 b.
  localparam logic [11:0] SMOOTH_SCHEDULE [SMOOTH_STEPS] = '{
    12'h200, 12'h009, 12'h012, 12'h01b, 12'h024, 12'h02d, 12'h036, 12'h43f,
    12'h200, 12'h03f, 12'hd07, 12'h201, 12'h037, 12'h006, 12'h40f, 12'h202,
    12'h02f, 12'h005, 12'h417, 12'h203, 12'h027, 12'h004, 12'h41f, 12'h747,
    12'h2c1, 12'h0f7, 12'h04f, 12'h446, 12'h2c2, 12'h0ef, 12'h057, 12'h445,
    12'h2c3, 12'h0e7, 12'h05f, 12'h444, 12'h209, 12'h036, 12'hd0e, 12'h20a,
    12'h02e, 12'h00d, 12'h416, 12'h20b, 12'h026, 12'h00c, 12'h41e, 12'h241,
    12'h077, 12'h046, 12'h44f, 12'h74e, 12'h2ca, 12'h0ee, 12'h056, 12'h44d,
    12'h2cb, 12'h0e6, 12'h05e, 12'h44c, 12'h212, 12'h02d, 12'hd15, 12'h213,
    12'h025, 12'h014, 12'h41d, 12'h242, 12'h06f, 12'h045, 12'h457, 12'h24a,
    12'h06e, 12'h04d, 12'h456, 12'h755, 12'h2d3, 12'h0e5, 12'h05d, 12'h454,
    12'h21b, 12'h024, 12'hd1c, 12'h243, 12'h067, 12'h044, 12'h45f, 12'h24b,
    12'h066, 12'h04c, 12'h45e, 12'h253, 12'h065, 12'h054, 12'h45d, 12'h75c,
    12'h200, 12'h03f, 12'hd87, 12'h201, 12'h037, 12'h086, 12'h48f, 12'h202,
    12'h02f, 12'h085, 12'h497, 12'h203, 12'h027, 12'h084, 12'h49f, 12'h209,
    12'h036, 12'hd8e, 12'h20a, 12'h02e, 12'h08d, 12'h496, 12'h20b, 12'h026,
    12'h08c, 12'h49e, 12'h212, 12'h02d, 12'hd95, 12'h213, 12'h025, 12'h094,
    12'h49d, 12'h21b, 12'h024, 12'hd9c
  };

endpackage
