// Working array of the eigensolver: A's upper triangle and V in flops, with pair and pivot ports.
module mos_work_array #(
  parameter int LANES = 1
) (
  input  logic                   clk,
  input  logic                   test_mode,
  input  logic                   identity,         // V becomes 2^22 I
  input  logic [LANES-1:0]       write_valid,
  input  logic [LANES-1:0][6:0]  write_entry_a,    // 127 writes nothing
  input  logic [LANES-1:0][6:0]  write_entry_b,
  input  logic [LANES-1:0][23:0] write_data_a,
  input  logic [LANES-1:0][23:0] write_data_b,
  input  logic                   diagonal_write,   // also clears apq
  input  logic [2:0]             pivot_p,
  input  logic [2:0]             pivot_q,
  input  logic [4:0]             pivot_entry,      // entry of apq
  input  logic [23:0]            diagonal_p,
  input  logic [23:0]            diagonal_q,
  output logic [23:0]            app,
  output logic [23:0]            aqq,
  output logic [23:0]            apq,
  input  logic [LANES-1:0][6:0]  read_entry_a,
  input  logic [LANES-1:0][6:0]  read_entry_b,
  output logic [LANES-1:0][23:0] read_data_a,
  output logic [LANES-1:0][23:0] read_data_b,
  output logic [7:0][23:0]       diagonal
);

  // Entries 0 to 27 hold the off-diagonal words of A, a group of four being one perfect
  // matching of the eight indices, so that the two words of a pair are never in one group.
  // Entries 28 to 35 hold the diagonal and entry 36 + 8 j + r holds V[r][j].
  localparam int Groups     = 25;
  localparam int Entries    = 4 * Groups;
  localparam int OffEnd     = 28;
  localparam int DiagonalEnd = 36;

  logic [Entries-1:0][23:0] entry;
  logic [Entries-1:0][23:0] entry_next;
  logic [Entries-1:0]       entry_write;
  logic [Groups-1:0]        group_write;
  logic [Groups-1:0]        group_clk;

  // WRITE SELECTION
  always_comb begin
    for (int e = 0; e < Entries; e++) begin
      entry_next[e]  = '0;
      entry_write[e] = 1'b0;
      if (e < OffEnd || e >= DiagonalEnd) begin
        for (int l = 0; l < LANES; l++) begin
          if (write_valid[l] && write_entry_a[l] == 7'(e)) begin
            entry_next[e]  = entry_next[e] | write_data_a[l];
            entry_write[e] = 1'b1;
          end
          if (write_valid[l] && write_entry_b[l] == 7'(e)) begin
            entry_next[e]  = entry_next[e] | write_data_b[l];
            entry_write[e] = 1'b1;
          end
        end
      end
      if (e < OffEnd) begin
        if (diagonal_write && pivot_entry == 5'(e)) begin
          entry_write[e] = 1'b1;
        end
      end else if (e < DiagonalEnd) begin
        // loads reach the diagonal through side a of lane 0
        if (write_valid[0] && write_entry_a[0] == 7'(e)) begin
          entry_next[e]  = entry_next[e] | write_data_a[0];
          entry_write[e] = 1'b1;
        end
        if (diagonal_write && pivot_p == 3'(e - OffEnd)) begin
          entry_next[e]  = entry_next[e] | diagonal_p;
          entry_write[e] = 1'b1;
        end
        if (diagonal_write && pivot_q == 3'(e - OffEnd)) begin
          entry_next[e]  = entry_next[e] | diagonal_q;
          entry_write[e] = 1'b1;
        end
      end else begin
        if (identity) begin
          entry_next[e]  = ((e - DiagonalEnd) % 9 == 0) ? 24'h400000 : 24'h000000;
          entry_write[e] = 1'b1;
        end
      end
    end
  end

  // GROUPS
  // One clock gate a group, open only in a cycle that writes it.
  for (genvar g = 0; g < Groups; g++) begin : gen_group
    assign group_write[g] = |entry_write[4*g +: 4];

    mos_clock_gate u_gate (
      .clk       (clk),
      .enable    (group_write[g]),
      .test_mode (test_mode),
      .gated_clk (group_clk[g])
    );

    logic [3:0][23:0] stored;

    always_ff @(posedge group_clk[g]) begin
      for (int i = 0; i < 4; i++) begin
        if (entry_write[4*g+i]) begin
          stored[i] <= entry_next[4*g+i];
        end
      end
    end

    assign entry[4*g +: 4] = stored;
  end

  // PAIR READS
  // A 4:1 level in each group, chosen by whichever side of the lane reads that group, then a
  // 25:1 level at the lane.
  // group numbers above 24 read zero
  logic [LANES-1:0][31:0][23:0] group_data;

  always_comb begin
    group_data = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int g = 0; g < Groups; g++) begin
        if (read_entry_a[l][6:2] == 5'(g)) begin
          group_data[l][g] = entry[4*g + int'(read_entry_a[l][1:0])];
        end else begin
          group_data[l][g] = entry[4*g + int'(read_entry_b[l][1:0])];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      read_data_a[l] <= group_data[l][read_entry_a[l][6:2]];
      read_data_b[l] <= group_data[l][read_entry_b[l][6:2]];
    end
  end

  // PIVOT READS
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      diagonal[j] = entry[OffEnd + j];
    end
  end

  always_ff @(posedge clk) begin
    app <= diagonal[pivot_p];
    aqq <= diagonal[pivot_q];
    apq <= entry[pivot_entry];
  end

endmodule
