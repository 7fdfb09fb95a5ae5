// Unit testbench of the bank arbiter and six bank pipelines with the SRAM model.
`timescale 1ns/1ps

module mos_bank_tb;
  import mos_pkg::*;

  localparam realtime HALF = 6.6665;
  localparam int RANDOM_CYCLES = 20000;
  localparam int POOL = 12;               // accumulated words per bank

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #(HALF) clk = ~clk;

  // DUT SIGNALS
  logic                       ingest_valid = 1'b0;
  logic                       ingest_first = 1'b0;
  logic [2:0]                 ingest_real_bank = '0;
  logic [8:0]                 ingest_real_address = '0;
  logic [31:0]                ingest_real_data = '0;
  logic                       ingest_imaginary_valid = 1'b0;
  logic [2:0]                 ingest_imaginary_bank = '0;
  logic [8:0]                 ingest_imaginary_address = '0;
  logic [31:0]                ingest_imaginary_data = '0;
  logic                       write_valid = 1'b0;
  logic                       write_ready;
  logic [3:0]                 write_slot = '0;
  logic [6:0]                 write_index = '0;
  logic [23:0]                write_data = '0;
  logic                       smooth_valid = 1'b0;
  logic                       smooth_ready;
  logic [BANKS-1:0]           smooth_mask = '0;
  logic [BANKS*9-1:0]         smooth_address = '0;
  logic [SMOOTH_TAG_BITS-1:0] smooth_tag = '0;
  logic                       smooth_answer_valid;
  logic [SMOOTH_TAG_BITS-1:0] smooth_answer_tag;
  logic [BANKS*32-1:0]        smooth_answer_words;
  logic                       read_valid = 1'b0;
  logic                       read_ready;
  logic [3:0]                 read_slot = '0;
  logic [6:0]                 read_index = '0;
  logic                       read_answer_valid;
  logic [23:0]                read_answer_data;
  logic [BANKS-1:0]           bank_valid;
  logic [BANKS*2-1:0]         bank_kind;
  logic [BANKS*9-1:0]         bank_address;
  logic [BANKS*32-1:0]        bank_data;
  logic [BANKS*32-1:0]        bank_read_words;

  mos_bank_arbiter u_arbiter (.*);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    mos_bank u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_mode       (1'b0),
      .command_valid   (bank_valid[bank]),
      .command_kind    (bank_kind[2*bank +: 2]),
      .command_address (bank_address[9*bank +: 9]),
      .command_data    (bank_data[32*bank +: 32]),
      .read_word       (bank_read_words[32*bank +: 32])
    );
  end

  // REFERENCE
  logic [31:0] accumulated [BANKS][POOL];
  bit          started [BANKS][POOL];
  logic [23:0] results [SLOTS][72];
  bit          written [SLOTS][72];
  int          errors = 0;
  int          checks = 0;
  int          cycle = 0;
  logic [BANKS-1:0] ingest_age [3];
  logic [31:0]      smooth_expect [$];
  logic [BANKS-1:0] smooth_expect_mask [$];
  logic [SMOOTH_TAG_BITS-1:0] smooth_expect_tag [$];
  logic [23:0]      stream_expect [$];

  function automatic logic [8:0] pool_address(input int slot, input int word);
    return slot_base(4'(slot)) + 9'(word);
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors < 10) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // ANSWER CHECKS
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && smooth_answer_valid) begin
      if (smooth_expect_tag.size() == 0) begin
        fail("unexpected smoothing answer");
      end else begin
        logic [BANKS-1:0] mask;
        logic [SMOOTH_TAG_BITS-1:0] tag;
        mask = smooth_expect_mask.pop_front();
        tag = smooth_expect_tag.pop_front();
        if (tag !== smooth_answer_tag) fail("smoothing tag out of order");
        for (int bank = 0; bank < BANKS; bank++) begin
          if (mask[bank]) begin
            logic [31:0] want;
            want = smooth_expect.pop_front();
            checks++;
            if (smooth_answer_words[32*bank +: 32] !== want) begin
              fail($sformatf("smoothing bank %0d read %h, expected %h", bank,
                             smooth_answer_words[32*bank +: 32], want));
            end
          end
        end
      end
    end
    if (rst_n && read_answer_valid) begin
      if (stream_expect.size() == 0) begin
        fail("unexpected streamer answer");
      end else begin
        logic [23:0] want;
        want = stream_expect.pop_front();
        checks++;
        if (read_answer_data !== want) fail($sformatf("streamer read %h, expected %h", read_answer_data, want));
      end
    end
  end

  // STIMULUS HELPERS
  // Requests are driven just after a rising edge and their grants sampled at
  // the falling edge that follows.
  task automatic step();
    @(negedge clk);
    if (write_valid && write_ready) begin
      results[write_slot][write_index] = write_data;
      written[write_slot][write_index] = 1'b1;
    end
    if (smooth_valid && smooth_ready) begin
      smooth_expect_mask.push_back(smooth_mask);
      smooth_expect_tag.push_back(smooth_tag);
      for (int bank = 0; bank < BANKS; bank++) begin
        if (smooth_mask[bank]) begin
          smooth_expect.push_back(smooth_reference(bank, smooth_address[9*bank +: 9]));
        end
      end
    end
    if (read_valid && read_ready) begin
      stream_expect.push_back(results[read_slot][read_index]);
    end
    ingest_age[2] = ingest_age[1];
    ingest_age[1] = ingest_age[0];
    ingest_age[0] = '0;
    if (ingest_valid) ingest_age[0][ingest_real_bank] = 1'b1;
    if (ingest_imaginary_valid) ingest_age[0][ingest_imaginary_bank] = 1'b1;
    @(posedge clk);
    #1;
  endtask

  // Reads of the pool see the reference only once the bench has let the
  // accumulates drain, which the random phase makes sure of.
  function automatic logic [31:0] smooth_reference(input int bank, input logic [8:0] address);
    for (int word = 0; word < POOL; word++) begin
      if (address == pool_address(0, word)) return accumulated[bank][word];
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int index = 0; index < 72; index++) begin
        if (result_bank(7'(index)) == 3'(bank) &&
            address == slot_base(4'(slot)) + 9'(result_offset(7'(index)))) begin
          return {{8{results[slot][index][23]}}, results[slot][index]};
        end
      end
    end
    return 'x;
  endfunction

  task automatic accumulate(input int bank, input int word, input logic [31:0] value, input bit first);
    ingest_valid = 1'b1;
    ingest_first = first;
    ingest_real_bank = 3'(bank);
    ingest_real_address = pool_address(0, word);
    ingest_real_data = value;
    if (first) begin
      accumulated[bank][word] = value;
    end else begin
      accumulated[bank][word] = accumulated[bank][word] + value;
    end
    started[bank][word] = 1'b1;
  endtask

  task automatic idle_ingest();
    ingest_valid = 1'b0;
    ingest_imaginary_valid = 1'b0;
  endtask

  task automatic drain(input int cycles);
    idle_ingest();
    write_valid = 1'b0;
    smooth_valid = 1'b0;
    read_valid = 1'b0;
    repeat (cycles) step();
  endtask

  task automatic read_pool();
    for (int word = 0; word < POOL; word++) begin
      smooth_valid = 1'b1;
      smooth_mask = '1;
      smooth_tag = SMOOTH_TAG_BITS'(word);
      for (int bank = 0; bank < BANKS; bank++) smooth_address[9*bank +: 9] = pool_address(0, word);
      do step(); while (!smooth_ready_seen());
    end
    smooth_valid = 1'b0;
    drain(8);
  endtask

  bit smooth_granted_last;
  function automatic bit smooth_ready_seen();
    return smooth_granted_last;
  endfunction

  always @(posedge clk) smooth_granted_last <= smooth_valid & smooth_ready;

  // SEQUENCE
  initial begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int word = 0; word < POOL; word++) begin
        accumulated[bank][word] = '0;
        started[bank][word] = 1'b0;
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int index = 0; index < 72; index++) begin
        results[slot][index] = '0;
        written[slot][index] = 1'b0;
      end
    end
    ingest_age[0] = '0;
    ingest_age[1] = '0;
    ingest_age[2] = '0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    @(posedge clk);
    #1;

    // FORWARDING: one word updated at distances 1, 2 and 4, and around another word
    accumulate(2, 3, 32'd5, 1'b1);
    step();
    accumulate(2, 3, 32'd7, 1'b0);
    step();
    accumulate(2, 3, 32'd11, 1'b0);
    step();
    idle_ingest();
    repeat (3) step();
    accumulate(2, 3, 32'hFFFF_FFF0, 1'b0);
    step();
    idle_ingest();
    step();
    accumulate(2, 3, 32'd1000, 1'b0);
    step();
    idle_ingest();
    step();
    accumulate(2, 4, 32'd9, 1'b1);
    step();
    idle_ingest();
    step();
    accumulate(2, 3, 32'd3, 1'b0);
    step();
    drain(8);
    read_pool();
    if (accumulated[2][3] !== 32'd1010) fail("directed reference sum");

    // RANDOM TRAFFIC
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int word = 0; word < POOL; word++) begin
        accumulate(bank, word, $urandom, 1'b1);
        step();
        idle_ingest();
        step();
        step();
        step();
      end
    end
    for (int count = 0; count < RANDOM_CYCLES; count++) begin
      logic [BANKS-1:0] open;
      int first_bank;
      int second_bank;
      // ingest: up to two banks that have no write-back due
      idle_ingest();
      open = ~ingest_age[2];
      if ($urandom_range(0, 3) != 0) begin
        first_bank = $urandom_range(0, BANKS - 1);
        if (open[first_bank]) begin
          accumulate(first_bank, $urandom_range(0, POOL - 1), $urandom, 1'b0);
          second_bank = $urandom_range(0, BANKS - 1);
          if (open[second_bank] && second_bank != first_bank && $urandom_range(0, 1)) begin
            int word;
            word = $urandom_range(0, POOL - 1);
            ingest_imaginary_valid = 1'b1;
            ingest_imaginary_bank = 3'(second_bank);
            ingest_imaginary_address = pool_address(0, word);
            ingest_imaginary_data = $urandom;
            accumulated[second_bank][word] = accumulated[second_bank][word] + ingest_imaginary_data;
          end
        end
      end
      // result write-back holds its request until taken
      if (!write_valid || write_ready_seen) begin
        write_valid = $urandom_range(0, 2) == 0;
        write_slot = 4'($urandom_range(0, SLOTS - 1));
        write_index = 7'($urandom_range(0, 71));
        write_data = 24'($urandom);
      end
      // smoothing reads of result words only, while the pool is being accumulated
      if (!smooth_valid || smooth_granted_last) begin
        smooth_valid = $urandom_range(0, 2) == 0;
        smooth_mask = 6'($urandom);
        smooth_tag = SMOOTH_TAG_BITS'($urandom);
        for (int bank = 0; bank < BANKS; bank++) begin
          int index;
          int slot;
          slot = $urandom_range(0, SLOTS - 1);
          index = bank + 6 * $urandom_range(0, 11);
          smooth_address[9*bank +: 9] = slot_base(4'(slot)) + 9'(result_offset(7'(index)));
        end
      end
      if (!read_valid || read_granted_last) begin
        read_valid = $urandom_range(0, 1) == 0;
        read_slot = 4'($urandom_range(0, SLOTS - 1));
        read_index = 7'($urandom_range(0, 71));
      end
      step();
    end
    drain(10);
    read_pool();
    drain(10);
    if (smooth_expect.size() != 0 || stream_expect.size() != 0) fail("answers missing");
    $display("checks %0d errors %0d", checks, errors);
    if (errors == 0 && checks > 1000) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

  bit write_ready_seen;
  bit read_granted_last;
  always @(posedge clk) begin
    write_ready_seen <= write_valid & write_ready;
    read_granted_last <= read_valid & read_ready;
  end

endmodule
