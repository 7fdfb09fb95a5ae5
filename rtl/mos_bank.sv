// Bank-side pipeline of one SRAM: read capture and the read-modify-write adder.
module mos_bank
  import mos_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        command_valid,
  input  logic [1:0]  command_kind,
  input  logic [8:0]  command_address,
  input  logic [31:0] command_data,
  output logic [31:0] read_word
);

  // PIPELINE STATE
  // Stage 1 is the cycle after the macro took the command, stage 2 holds the
  // read word, stage 3 the sum being written and stage 4 the word written in
  // the cycle before.
  logic        stage1_read;
  logic        stage1_valid;
  logic        stage1_first;
  logic [8:0]  stage1_address;
  logic [31:0] stage1_addend;
  logic        stage2_valid;
  logic        stage2_first;
  logic        stage2_from3;
  logic        stage2_from4;
  logic [8:0]  stage2_address;
  logic [31:0] stage2_addend;
  logic        stage3_valid;
  logic [8:0]  stage3_address;
  logic [31:0] stage3_sum;
  logic [31:0] stage4_sum;
  logic [31:0] macro_data;

  // CLOCK GATE
  logic pipeline_clk;
  logic pipeline_enable;

  assign pipeline_enable = command_valid | stage1_valid | stage1_read | stage2_valid | stage3_valid;

  mos_clock_gate u_gate (
    .clk       (clk),
    .enable    (pipeline_enable),
    .test_mode (test_mode),
    .gated_clk (pipeline_clk)
  );

  // MACRO PORT
  // The write of an accumulate owns the macro three cycles after its read;
  // the arbiter gives that cycle to nobody else.
  logic        macro_select;
  logic        macro_write;
  logic [8:0]  macro_address;
  logic [31:0] macro_write_data;
  logic        command_reads;
  logic        command_writes;

  assign command_reads = command_valid & ((command_kind == KIND_READ) | (command_kind == KIND_ACCUMULATE));
  assign command_writes = command_valid & (command_kind == KIND_WRITE);
  assign macro_select = stage3_valid | command_reads | command_writes;
  assign macro_write = stage3_valid | command_writes;
  assign macro_address = stage3_valid ? stage3_address : command_address;
  assign macro_write_data = stage3_valid ? stage3_sum : command_data;

  mos_sram u_sram (
    .clk        (clk),
    .select     (macro_select),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (macro_data)
  );

  // CONTROL
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_read <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_read <= command_reads;
      stage1_valid <= command_valid & command_kind[1];
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // DATA
  // The forwarding matches are taken a stage early, so the adder path holds
  // only a mux.
  logic [31:0] old_word;

  always_comb begin
    if (stage2_first) begin
      old_word = 32'd0;
    end else if (stage2_from3) begin
      old_word = stage3_sum;
    end else if (stage2_from4) begin
      old_word = stage4_sum;
    end else begin
      old_word = read_word;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    stage1_first <= command_kind == KIND_FIRST;
    stage1_address <= command_address;
    stage1_addend <= command_data;
    stage2_first <= stage1_first;
    stage2_from3 <= stage2_valid & (stage2_address == stage1_address);
    stage2_from4 <= stage3_valid & (stage3_address == stage1_address);
    stage2_address <= stage1_address;
    stage2_addend <= stage1_addend;
    stage3_address <= stage2_address;
    stage3_sum <= old_word + stage2_addend;
    stage4_sum <= stage3_sum;
    if (stage1_read) begin
      read_word <= macro_data;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && stage3_valid) begin
      assert (!command_valid);
    end
  end

endmodule
