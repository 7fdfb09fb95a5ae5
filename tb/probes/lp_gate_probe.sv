`timescale 1ns/1ps

module lp_gate_probe;
  import mos_pkg::*;

  localparam real PERIOD_NS = 13.333;
  localparam real GUARD_NS = 0.05;
  localparam real DRIVE_NS = 1.0;
  localparam real SCRAMBLE_NS = 1.2;
  localparam real GATE_LOOK_NS = 0.5;
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  AXI_RESET_CYCLES = 4;
  localparam int  IDLE_GAP = 100;
  localparam int  RESULT_WAIT = 9000;
  localparam int  CYCLE_LIMIT = 60000;
  localparam int  GATES = 40;
  localparam int  RECORD = 12;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_COUNTS = 12'h01C;
  localparam logic [11:0] ADDR_ACTIVE_CONFIG = 12'h020;
  localparam logic [11:0] ADDR_MAX_SOURCES = 12'h024;
  localparam logic [11:0] ADDR_OFFSET = 12'h040;
  localparam logic [11:0] ADDR_ACTIVE_OFFSET = 12'h060;
  localparam logic [31:0] ID_VALUE = 32'h4D4F_5302;
  localparam logic [4:0]  FLOOR_SHIFT_RESET = 5'd16;
  localparam logic [1:0]  OKAY = 2'b00;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_clk_en = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         snap_valid = 1'b0;
  logic         snap_ready;
  logic [127:0] snap_data = '0;
  logic         snap_last = 1'b0;
  logic [15:0]  snap_tag = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [63:0]  res_data;
  logic         res_last;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic         frame_sync = 1'b0;
  logic         irq;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  mos dut (.*);

  // RUN STATE
  longint cycle = 0;
  int     errors = 0;
  string  phase = "reset";
  bit     monitors_on = 1'b0;
  bit     axi_phase_held = 1'b0;
  bit     snap_busy = 1'b0;
  bit     axi_busy = 1'b0;
  bit     fill = 1'b0;
  int     results_since_core_reset = 0;
  int     results_counted = 0;
  int     drops_counted = 0;

  task automatic report_error(input string message);
    errors++;
    if (errors <= 20) $error("lp_probe: %s: %s", phase, message);
  endtask

  // CLOCK AND SAMPLES
  // Samples are taken just before each core edge and inputs change just after it.
  logic s_axi_edge;
  logic s_snap_ready;
  logic s_awready;
  logic s_wready;
  logic s_bvalid;
  logic [1:0] s_bresp;
  logic s_arready;
  logic s_rvalid;
  logic [31:0] s_rdata;
  logic [1:0] s_rresp;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0) clk = 1'b0;
      #(PERIOD_NS / 2.0 - GUARD_NS);
      s_axi_edge = axi_clk_en;
      s_snap_ready = snap_ready;
      s_awready = s_axi_awready;
      s_wready = s_axi_wready;
      s_bvalid = s_axi_bvalid;
      s_bresp = s_axi_bresp;
      s_arready = s_axi_arready;
      s_rvalid = s_axi_rvalid;
      s_rdata = s_axi_rdata;
      s_rresp = s_axi_rresp;
      #(GUARD_NS) clk = 1'b1;
    end
  end

  // The AXI4-Lite phase is high in the core cycle that ends at each even core edge.
  always @(posedge clk) begin
    cycle++;
    #(DRIVE_NS);
    axi_clk_en = (cycle % 2 == 1) | axi_phase_held;
    if (cycle > CYCLE_LIMIT) begin
      report_error($sformatf("still running after %0d core cycles", CYCLE_LIMIT));
      finish_run();
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic wait_axi_edge();
    do begin
      @(posedge clk);
    end while (s_axi_edge !== 1'b1);
    #(DRIVE_NS);
  endtask

  // Inputs that carry no transfer take random values in every cycle, so a gate that follows data
  // rather than a handshake opens, and a flop that takes an edge changes.
  always @(posedge clk) begin
    #(SCRAMBLE_NS);
    res_ready = ($urandom % 4) != 0;
    if (!snap_busy) begin
      snap_data = {$urandom, $urandom, $urandom, $urandom};
      snap_tag = 16'($urandom);
      snap_last = 1'($urandom);
    end
    if (!axi_busy) begin
      s_axi_awaddr = 12'($urandom);
      s_axi_wdata = $urandom;
      s_axi_wstrb = 4'($urandom);
      s_axi_araddr = 12'($urandom);
      s_axi_bready = 1'($urandom);
      s_axi_rready = 1'($urandom);
    end
  end

  // GATES
  // Each new gate's output, and the flops behind it padded to one width.
  wire [GATES-1:0] gated;
  wire [261:0]     behind [GATES];
  string           gate_name [GATES];
  int              pulses [GATES];

  wire [127:0] buffer_beat [2][3];
  wire [2:0]   buffer_snapshot [2];
  wire [3:0]   buffer_slot [2];
  wire [1:0]   command_kind [BANKS];
  wire [8:0]   command_address [BANKS];
  wire [31:0]  command_data [BANKS];
  wire [31:0]  answer_word [BANKS];
  wire [31:0]  read_word [BANKS];
  wire         macro_clk0 [BANKS];
  wire         macro_clk1 [BANKS];
  wire         macro_csb0 [BANKS];
  wire         set_criterion [2];
  wire [4:0]   set_floor_shift [2];
  wire [255:0] set_offsets [2];
  wire [31:0]  offset_word [8];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_view
    assign gated[bank] = dut.g_bank[bank].u_bank.u_macro_gate.gated_clk;
    assign gated[12 + bank] = dut.u_arbiter.g_command[bank].u_gate.gated_clk;
    assign gated[18 + bank] = dut.u_arbiter.g_answer[bank].u_gate.gated_clk;
    assign macro_clk0[bank] = dut.g_bank[bank].u_bank.u_sram.u_macro.clk0;
    assign macro_clk1[bank] = dut.g_bank[bank].u_bank.u_sram.u_macro.clk1;
    assign macro_csb0[bank] = dut.g_bank[bank].u_bank.u_sram.u_macro.csb0;
    assign command_kind[bank] = dut.u_arbiter.g_command[bank].kind;
    assign command_address[bank] = dut.u_arbiter.g_command[bank].address;
    assign command_data[bank] = dut.u_arbiter.g_command[bank].data;
    assign answer_word[bank] = dut.u_arbiter.g_answer[bank].word;
    assign read_word[bank] = dut.g_bank[bank].u_bank.read_word;
    assign behind[bank] = 262'({dut.g_bank[bank].u_bank.u_sram.u_macro.port0_select,
                                dut.g_bank[bank].u_bank.u_sram.u_macro.port0_write,
                                dut.g_bank[bank].u_bank.u_sram.u_macro.port0_mask,
                                dut.g_bank[bank].u_bank.u_sram.u_macro.port0_address,
                                dut.g_bank[bank].u_bank.u_sram.u_macro.port0_data});
    assign behind[12 + bank] = 262'({command_kind[bank], command_address[bank], command_data[bank]});
    assign behind[18 + bank] = 262'(answer_word[bank]);
  end

  for (genvar select = 0; select < 2; select++) begin : g_buffer_view
    assign buffer_snapshot[select] = dut.u_cmac.g_buffer[select].snapshot_number;
    assign buffer_slot[select] = dut.u_cmac.g_buffer[select].slot;
    for (genvar position = 0; position < 3; position++) begin : g_beat_view
      assign gated[6 + 3 * select + position] = dut.u_cmac.g_buffer[select].g_beat[position].u_gate.gated_clk;
      assign buffer_beat[select][position] = dut.u_cmac.g_buffer[select].g_beat[position].data;
      if (position == 2) begin : g_last
        assign behind[6 + 3 * select + position] = 262'({buffer_snapshot[select], buffer_slot[select],
                                                         buffer_beat[select][position]});
      end else begin : g_other
        assign behind[6 + 3 * select + position] = 262'(buffer_beat[select][position]);
      end
    end
  end

  assign gated[24] = dut.u_arbiter.u_delay_gate.gated_clk;
  assign behind[24] = 262'({dut.u_arbiter.smooth_tag_delay[3], dut.u_arbiter.smooth_tag_delay[2],
                            dut.u_arbiter.smooth_tag_delay[1], dut.u_arbiter.smooth_tag_delay[0],
                            dut.u_arbiter.stream_bank_delay[3], dut.u_arbiter.stream_bank_delay[2],
                            dut.u_arbiter.stream_bank_delay[1], dut.u_arbiter.stream_bank_delay[0]});

  for (genvar set = 0; set < 2; set++) begin : g_set_view
    assign gated[25 + set] = dut.u_regs.g_set[set].u_gate.gated_clk;
    assign set_criterion[set] = dut.u_regs.g_set[set].criterion;
    assign set_floor_shift[set] = dut.u_regs.g_set[set].floor_shift;
    assign set_offsets[set] = dut.u_regs.g_set[set].offsets;
    assign behind[25 + set] = {set_criterion[set], set_floor_shift[set], set_offsets[set]};
  end

  for (genvar k = 0; k < 8; k++) begin : g_offset_view
    assign gated[27 + k] = dut.u_regs.g_offset[k].u_gate.gated_clk;
    assign offset_word[k] = dut.u_regs.g_offset[k].word;
    assign behind[27 + k] = 262'(offset_word[k]);
  end

  assign gated[35] = dut.u_regs.u_address_gate.gated_clk;
  assign behind[35] = 262'(dut.u_regs.write_index);
  assign gated[36] = dut.u_regs.u_data_gate.gated_clk;
  assign behind[36] = 262'({dut.u_regs.write_data, dut.u_regs.write_strobe});
  assign gated[37] = dut.u_regs.u_read_gate.gated_clk;
  assign behind[37] = 262'({s_axi_rresp, s_axi_rdata});
  assign gated[38] = dut.u_regs.u_results_gate.gated_clk;
  assign behind[38] = 262'(dut.u_regs.results_sent);
  assign gated[39] = dut.u_regs.u_dropped_gate.gated_clk;
  assign behind[39] = 262'(dut.u_regs.detections_dropped);

  initial begin
    for (int bank = 0; bank < BANKS; bank++) begin
      gate_name[bank] = $sformatf("g_bank[%0d].u_bank.u_macro_gate", bank);
      gate_name[12 + bank] = $sformatf("u_arbiter.g_command[%0d].u_gate", bank);
      gate_name[18 + bank] = $sformatf("u_arbiter.g_answer[%0d].u_gate", bank);
    end
    for (int select = 0; select < 2; select++) begin
      for (int position = 0; position < 3; position++) begin
        gate_name[6 + 3 * select + position] = $sformatf("u_cmac.g_buffer[%0d].g_beat[%0d].u_gate", select, position);
      end
      gate_name[25 + select] = $sformatf("u_regs.g_set[%0d].u_gate", select);
    end
    for (int k = 0; k < 8; k++) gate_name[27 + k] = $sformatf("u_regs.g_offset[%0d].u_gate", k);
    gate_name[24] = "u_arbiter.u_delay_gate";
    gate_name[35] = "u_regs.u_address_gate";
    gate_name[36] = "u_regs.u_data_gate";
    gate_name[37] = "u_regs.u_read_gate";
    gate_name[38] = "u_regs.u_results_gate";
    gate_name[39] = "u_regs.u_dropped_gate";
  end

  for (genvar gate = 0; gate < GATES; gate++) begin : g_count
    always @(posedge gated[gate]) pulses[gate]++;
  end

  task automatic clear_pulses();
    foreach (pulses[gate]) pulses[gate] = 0;
  endtask

  // Every gate but those named in expected_mask gives no pulse; those give exactly the count given.
  task automatic check_pulses(input string what, input int cycles, input logic [GATES-1:0] expected_mask = '0,
                              input int expected = 0);
    int quiet = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      int want = expected_mask[gate] ? expected : 0;
      if (pulses[gate] != want) begin
        report_error($sformatf("%s gave %0d pulses in %0d cycles %s, expected %0d", gate_name[gate], pulses[gate],
                               cycles, what, want));
      end else if (want == 0) begin
        quiet++;
      end
    end
    if (expected_mask == '0) begin
      $display("lp_probe %s: %0d cycles %s, no pulse on any of the %0d gates", phase, cycles, what, quiet);
    end else begin
      $display("lp_probe %s: %0d cycles %s, %0d gates without a pulse, %0d gates with %0d each", phase, cycles, what,
               quiet, $countones(expected_mask), expected);
    end
  endtask

  // No traffic: the block is idle, the scrambler moves every data input and frame_sync pulses
  // with no commit armed.
  task automatic idle_window(input int cycles);
    clear_pulses();
    for (int count = 0; count < cycles; count++) begin
      frame_sync = (count % 64) == 32;
      wait_cycles(1);
    end
    frame_sync = 1'b0;
    check_pulses("idle", cycles);
  endtask

  // MACRO CLOCKS
  // Port 0's clock must pass exactly the edges at which the macro is selected, and port 1's stays low.
  int macro_edges = 0;
  int low_clk1_cycles = 0;

  always @(posedge clk) begin
    logic [BANKS-1:0] selected;
    logic [BANKS-1:0] unknown;
    if (monitors_on && !test_mode) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        selected[bank] = macro_csb0[bank] === 1'b0;
        unknown[bank] = $isunknown(macro_csb0[bank]);
      end
      #(GATE_LOOK_NS);
      for (int bank = 0; bank < BANKS; bank++) begin
        if (unknown[bank]) report_error($sformatf("bank %0d csb0 unknown at core edge %0d", bank, cycle));
        if (macro_clk0[bank] !== selected[bank]) begin
          report_error($sformatf("bank %0d clk0 is %b after core edge %0d, selected %b", bank, macro_clk0[bank],
                                 cycle, selected[bank]));
        end else if (selected[bank]) begin
          macro_edges++;
        end
      end
    end
  end

  always @(posedge clk) begin
    bit low = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (macro_clk1[bank] !== 1'b0) begin
        report_error($sformatf("bank %0d clk1 is %b at core edge %0d", bank, macro_clk1[bank], cycle));
        low = 1'b0;
      end
    end
    if (low) low_clk1_cycles++;
  end

  // BANK COMMANDS
  // A request granted in a cycle must be in the bank's command registers in the next cycle. The
  // expected command follows the fixed priority: ingest, result write-back, smoothing, streamer.
  logic [BANKS-1:0] expect_valid = '0;
  logic [1:0]       expect_kind [BANKS];
  logic [8:0]       expect_address [BANKS];
  logic [31:0]      expect_data [BANKS];
  bit               expect_data_used [BANKS];
  longint           last_command [BANKS];
  int               commands_checked = 0;
  int               first_commands = 0;

  function automatic string kind_name(input logic [1:0] kind);
    case (kind)
      KIND_READ: return "read";
      KIND_WRITE: return "write";
      KIND_ACCUMULATE: return "accumulate";
      KIND_FIRST: return "first accumulate";
      default: return "unknown";
    endcase
  endfunction

  always @(posedge clk) begin
    if (monitors_on && !test_mode) begin

      // CHECK LAST CYCLE'S REQUESTS
      for (int bank = 0; bank < BANKS; bank++) begin
        if (expect_valid[bank]) begin
          commands_checked++;
          if (dut.bank_valid[bank] !== 1'b1 || command_kind[bank] !== expect_kind[bank]
              || command_address[bank] !== expect_address[bank]
              || (expect_data_used[bank] && command_data[bank] !== expect_data[bank])) begin
            report_error($sformatf({"bank %0d command registers in cycle %0d after a request: valid %b kind %b ",
                                    "address %h data %h, requested %s to %h data %h"},
                                   bank, cycle, dut.bank_valid[bank], command_kind[bank], command_address[bank],
                                   command_data[bank], kind_name(expect_kind[bank]), expect_address[bank],
                                   expect_data[bank]));
          end else if (cycle - last_command[bank] > IDLE_GAP) begin
            first_commands++;
            $display("lp_probe %s: bank %0d first command after %0d idle cycles, %s to %h, in its registers",
                     phase, bank, cycle - last_command[bank] - 1, kind_name(expect_kind[bank]), expect_address[bank]);
          end
          last_command[bank] = cycle;
        end else if (dut.bank_valid[bank] !== 1'b0) begin
          report_error($sformatf("bank %0d valid %b in cycle %0d with no request granted", bank, dut.bank_valid[bank],
                                 cycle));
        end
      end

      // THIS CYCLE'S REQUESTS
      expect_valid = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        expect_data_used[bank] = 1'b1;
        if (dut.u_arbiter.ingest_valid && dut.u_arbiter.ingest_real_bank == 3'(bank)) begin
          expect_valid[bank] = 1'b1;
          expect_kind[bank] = dut.u_arbiter.ingest_first ? KIND_FIRST : KIND_ACCUMULATE;
          expect_address[bank] = dut.u_arbiter.ingest_real_address;
          expect_data[bank] = dut.u_arbiter.ingest_real_data;
        end else if (dut.u_arbiter.ingest_imaginary_valid && dut.u_arbiter.ingest_imaginary_bank == 3'(bank)) begin
          expect_valid[bank] = 1'b1;
          expect_kind[bank] = dut.u_arbiter.ingest_first ? KIND_FIRST : KIND_ACCUMULATE;
          expect_address[bank] = dut.u_arbiter.ingest_imaginary_address;
          expect_data[bank] = dut.u_arbiter.ingest_imaginary_data;
        end else if (dut.u_arbiter.write_valid && dut.u_arbiter.write_ready
                     && result_bank(dut.u_arbiter.write_index) == 3'(bank)) begin
          expect_valid[bank] = 1'b1;
          expect_kind[bank] = KIND_WRITE;
          expect_address[bank] = slot_base(dut.u_arbiter.write_slot) + 9'(result_offset(dut.u_arbiter.write_index));
          expect_data[bank] = {{8{dut.u_arbiter.write_data[23]}}, dut.u_arbiter.write_data};
        end else if (dut.u_arbiter.smooth_valid && dut.u_arbiter.smooth_ready && dut.u_arbiter.smooth_mask[bank]) begin
          expect_valid[bank] = 1'b1;
          expect_kind[bank] = KIND_READ;
          expect_address[bank] = dut.u_arbiter.smooth_address[9 * bank +: 9];
          expect_data_used[bank] = 1'b0;
        end else if (dut.u_arbiter.read_valid && dut.u_arbiter.read_ready
                     && result_bank(dut.u_arbiter.read_index) == 3'(bank)) begin
          expect_valid[bank] = 1'b1;
          expect_kind[bank] = KIND_READ;
          expect_address[bank] = slot_base(dut.u_arbiter.read_slot) + 9'(result_offset(dut.u_arbiter.read_index));
          expect_data_used[bank] = 1'b0;
        end
      end
    end else begin
      expect_valid = '0;
    end
  end

  // READ ANSWERS
  // A read granted in cycle c is in its bank's answer register in cycle c + 4, with its tag or
  // bank in the delay lines beside it.
  logic [BANKS-1:0]           issued [4];
  bit                         smooth_issued [4];
  logic [SMOOTH_TAG_BITS-1:0] smooth_issued_tag [4];
  bit                         stream_issued [4];
  int                         stream_issued_bank [4];
  logic [31:0]                read_word_before [BANKS];
  int                         answers_checked = 0;

  always @(posedge clk) begin
    if (monitors_on && !test_mode) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (issued[3][bank]) begin
          answers_checked++;
          if (answer_word[bank] !== read_word_before[bank]) begin
            report_error($sformatf("bank %0d answer register in cycle %0d holds %h, read word was %h", bank, cycle,
                                   answer_word[bank], read_word_before[bank]));
          end
        end
      end
      if (smooth_issued[3] && (dut.u_arbiter.smooth_answer_valid !== 1'b1
                               || dut.u_arbiter.smooth_answer_tag !== smooth_issued_tag[3])) begin
        report_error($sformatf("smoothing answer in cycle %0d: valid %b tag %h, read with tag %h", cycle,
                               dut.u_arbiter.smooth_answer_valid, dut.u_arbiter.smooth_answer_tag,
                               smooth_issued_tag[3]));
      end
      if (stream_issued[3] && (dut.u_arbiter.read_answer_valid !== 1'b1
                               || dut.u_arbiter.read_answer_data !== answer_word[stream_issued_bank[3]][23:0])) begin
        report_error($sformatf("streamer answer in cycle %0d: valid %b data %h, bank %0d answered %h", cycle,
                               dut.u_arbiter.read_answer_valid, dut.u_arbiter.read_answer_data,
                               stream_issued_bank[3], answer_word[stream_issued_bank[3]][23:0]));
      end
      for (int stage = 3; stage > 0; stage--) begin
        issued[stage] = issued[stage - 1];
        smooth_issued[stage] = smooth_issued[stage - 1];
        smooth_issued_tag[stage] = smooth_issued_tag[stage - 1];
        stream_issued[stage] = stream_issued[stage - 1];
        stream_issued_bank[stage] = stream_issued_bank[stage - 1];
      end
      smooth_issued[0] = dut.u_arbiter.smooth_valid && dut.u_arbiter.smooth_ready;
      smooth_issued_tag[0] = dut.u_arbiter.smooth_tag;
      stream_issued[0] = dut.u_arbiter.read_valid && dut.u_arbiter.read_ready;
      stream_issued_bank[0] = int'(result_bank(dut.u_arbiter.read_index));
      issued[0] = (smooth_issued[0] ? dut.u_arbiter.smooth_mask : '0)
                  | (stream_issued[0] ? BANKS'(1) << stream_issued_bank[0] : '0);
      foreach (read_word_before[bank]) read_word_before[bank] = read_word[bank];
    end else begin
      foreach (issued[stage]) begin
        issued[stage] = '0;
        smooth_issued[stage] = 1'b0;
        stream_issued[stage] = 1'b0;
      end
    end
  end

  // RESULTS
  logic [63:0] result_beats [$];

  always @(posedge clk) begin
    if (monitors_on && res_valid === 1'b1 && res_ready === 1'b1) result_beats.push_back(res_data);
  end

  // VECTORS
  logic [127:0] detection_word [0:8191];
  logic [63:0]  result_word [0:16383];

  // SNAPSHOT STREAM
  // Each kept beat must be in the buffer that the plan gives it (snapshots alternate between the
  // two, from buffer 0 after the core reset) at the edge that takes it, with the snapshot number
  // and slot on the snapshot's last beat.
  int     beats_checked = 0;
  longint offered;

  task automatic check_beat(input int beat, input logic [127:0] sent, input int detection);
    int position = beat % 3;
    beats_checked++;
    if (buffer_beat[fill][position] !== sent) begin
      report_error($sformatf("snapshot beat %0d of detection %0d not in buffer %0d position %0d: holds %h, sent %h",
                             beat, detection, fill, position, buffer_beat[fill][position], sent));
    end
    if (beat == 0) begin
      $display("lp_probe %s: first beat offered after core edge %0d, taken at core edge %0d, in buffer %0d position 0",
               phase, offered, cycle, fill);
    end
    if (position == 2) begin
      if (buffer_snapshot[fill] !== 3'(beat / 3) || buffer_slot[fill] !== dut.u_cmac.detection_slot) begin
        report_error($sformatf("snapshot %0d of detection %0d: buffer %0d holds snapshot %0d slot %0d, slot taken %0d",
                               beat / 3, detection, fill, buffer_snapshot[fill], buffer_slot[fill],
                               dut.u_cmac.detection_slot));
      end
      fill = ~fill;
    end
  endtask

  // A framed detection is 24 beats with snap_last on the 24th; a short one ends early with snap_last
  // and is dropped, so its beats are not looked for.
  task automatic send_detection(input int record, input logic [15:0] tag, input int beats, input int detection);
    offered = cycle;
    snap_busy = 1'b1;
    for (int beat = 0; beat < beats; beat++) begin
      logic [127:0] word = detection_word[record * 32 + 1 + beat];
      snap_valid = 1'b1;
      snap_data = word;
      snap_last = beat == beats - 1;
      snap_tag = tag;
      do begin
        @(posedge clk);
      end while (s_snap_ready !== 1'b1);
      #(DRIVE_NS);
      if (beats == 24) check_beat(beat, word, detection);
    end
    snap_valid = 1'b0;
    snap_last = 1'b0;
    snap_busy = 1'b0;
  endtask

  // The result must be the model's, with the tag sent and the count of results since the core reset.
  task automatic check_result(input int record, input logic [15:0] tag);
    int     beats = 5 + 4 * int'(result_word[record * 64][19:16]);
    longint start = cycle;
    while (result_beats.size() < beats && cycle - start < RESULT_WAIT) wait_cycles(1);
    if (result_beats.size() != beats) begin
      report_error($sformatf("record %0d: %0d result beats within %0d cycles, expected %0d", record,
                             result_beats.size(), RESULT_WAIT, beats));
      finish_run();
    end
    for (int beat = 0; beat < beats; beat++) begin
      logic [63:0] want = result_word[record * 64 + beat];
      if (beat == 0) begin
        want[15:0] = tag;
        want[63:56] = 8'(results_since_core_reset);
      end
      if (result_beats[beat] !== want) begin
        report_error($sformatf("record %0d result beat %0d: %h, expected %h", record, beat, result_beats[beat], want));
      end
    end
    $display("lp_probe %s: result of record %0d, %0d beats as the model's, the last %0d cycles after the last %s",
             phase, record, beats, cycle - start, "snapshot beat");
    result_beats.delete();
    results_since_core_reset++;
    results_counted++;
  endtask

  // REGISTER PORT
  // The probe's copy of the registers behind the new gates.
  logic [31:0] shadow_offset [8];
  logic        shadow_criterion;
  logic [4:0]  shadow_floor_shift;
  logic        model_criterion [2];
  logic [4:0]  model_floor_shift [2];
  logic [31:0] model_offset [2][8];
  bit          model_current;

  task automatic model_register_reset();
    foreach (shadow_offset[k]) shadow_offset[k] = '0;
    shadow_criterion = 1'b0;
    shadow_floor_shift = FLOOR_SHIFT_RESET;
    for (int set = 0; set < 2; set++) begin
      model_criterion[set] = 1'b0;
      model_floor_shift[set] = FLOOR_SHIFT_RESET;
      foreach (shadow_offset[k]) model_offset[set][k] = '0;
    end
    model_current = 1'b0;
    results_counted = 0;
    drops_counted = 0;
  endtask

  task automatic check_register_flops(input string what);
    int wrong = 0;
    for (int k = 0; k < 8; k++) begin
      if (offset_word[k] !== shadow_offset[k]) begin
        report_error($sformatf("%s: OFFSET%0d flops hold %h, expected %h", what, k, offset_word[k], shadow_offset[k]));
        wrong++;
      end
    end
    for (int set = 0; set < 2; set++) begin
      logic [255:0] want;
      for (int k = 0; k < 8; k++) want[32 * k +: 32] = model_offset[set][k];
      if (set_criterion[set] !== model_criterion[set] || set_floor_shift[set] !== model_floor_shift[set]
          || set_offsets[set] !== want) begin
        report_error($sformatf("%s: set %0d flops hold criterion %b floor shift %0d offsets %h, expected %b %0d %h",
                               what, set, set_criterion[set], set_floor_shift[set], set_offsets[set], model_criterion[set],
                               model_floor_shift[set], want));
        wrong++;
      end
    end
    if (dut.u_regs.results_sent !== 16'(results_counted) || dut.u_regs.detections_dropped !== 16'(drops_counted)) begin
      report_error($sformatf("%s: counters hold %0d results and %0d drops, expected %0d and %0d", what,
                             dut.u_regs.results_sent, dut.u_regs.detections_dropped, results_counted, drops_counted));
      wrong++;
    end
    if (wrong == 0) $display("lp_probe %s: %s, offset, set and counter flops as expected", phase, what);
  endtask

  // The holding registers are looked at just after the edge that takes the address or the data.
  longint address_taken;
  longint data_taken;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    bit         address_done = 1'b0;
    bit         data_done = 1'b0;
    logic [1:0] response;
    longint     start = cycle;
    axi_busy = 1'b1;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    forever begin
      wait_axi_edge();
      if (s_axi_awvalid && s_awready === 1'b1) begin
        address_done = 1'b1;
        address_taken = cycle;
        s_axi_awvalid = 1'b0;
        if (dut.u_regs.write_index !== address[11:2]) begin
          report_error($sformatf("write to %h: address register holds index %h after the take", address,
                                 dut.u_regs.write_index));
        end
      end
      if (s_axi_wvalid && s_wready === 1'b1) begin
        data_done = 1'b1;
        data_taken = cycle;
        s_axi_wvalid = 1'b0;
        if (dut.u_regs.write_data !== data || dut.u_regs.write_strobe !== strobe) begin
          report_error($sformatf("write to %h: data registers hold %h strobe %b after the take, sent %h %b", address,
                                 dut.u_regs.write_data, dut.u_regs.write_strobe, data, strobe));
        end
      end
      if (address_done && data_done && s_bvalid === 1'b1) begin
        response = s_bresp;
        break;
      end
      if (cycle - start > 200) begin
        report_error($sformatf("write to %h not answered", address));
        break;
      end
    end
    s_axi_bready = 1'b0;
    axi_busy = 1'b0;
    if (response !== OKAY) report_error($sformatf("write to %h answered %b", address, response));

    // The probe's copy follows the interface's fields and byte enables.
    if (address[11:5] == ADDR_OFFSET[11:5]) begin
      for (int b = 0; b < 4; b++) begin
        if (strobe[b]) shadow_offset[address[4:2]][8 * b +: 8] = data[8 * b +: 8];
      end
    end
    if (address[11:2] == ADDR_CONFIG[11:2]) begin
      if (strobe[0]) shadow_criterion = data[0];
      if (strobe[1]) shadow_floor_shift = data[12:8];
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    bit     address_done = 1'b0;
    longint start = cycle;
    axi_busy = 1'b1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    data = 'x;
    forever begin
      wait_axi_edge();
      if (address_done && s_rvalid === 1'b1) begin
        data = s_rdata;
        if (s_rresp !== OKAY) report_error($sformatf("read of %h answered %b", address, s_rresp));
        break;
      end
      if (s_axi_arvalid && s_arready === 1'b1) begin
        address_done = 1'b1;
        s_axi_arvalid = 1'b0;
      end
      if (cycle - start > 200) begin
        report_error($sformatf("read of %h not answered", address));
        break;
      end
    end
    s_axi_rready = 1'b0;
    axi_busy = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] want, input string name);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== want) report_error($sformatf("%s (%h) reads %h, expected %h", name, address, data, want));
  endtask

  task automatic expect_register_values(input string what);
    int errors_before = errors;
    expect_read(ADDR_ACTIVE_CONFIG, {15'd0, model_current, 3'd0, model_floor_shift[model_current], 7'd0,
                                     model_criterion[model_current]}, "ACTIVE_CONFIG");
    for (int k = 0; k < 8; k++) begin
      expect_read(ADDR_OFFSET + 12'(4 * k), shadow_offset[k], $sformatf("OFFSET%0d", k));
      expect_read(ADDR_ACTIVE_OFFSET + 12'(4 * k), model_offset[model_current][k], $sformatf("ACTIVE_OFFSET%0d", k));
    end
    expect_read(ADDR_COUNTS, {16'(drops_counted), 16'(results_counted)}, "COUNTS");
    if (errors == errors_before) begin
      $display("lp_probe %s: %s read through the register port: OFFSET0-7, ACTIVE_OFFSET0-7, ACTIVE_CONFIG, COUNTS",
               phase, what);
    end
  endtask

  // A commit is armed and applied at the next frame event; the set that is not current fills.
  task automatic commit();
    bit other = ~model_current;
    axi_write(ADDR_COMMIT, 32'h1);
    wait_cycles(6);
    if (set_offsets[other] !== {model_offset[other][7], model_offset[other][6], model_offset[other][5],
                                model_offset[other][4], model_offset[other][3], model_offset[other][2],
                                model_offset[other][1], model_offset[other][0]}) begin
      report_error($sformatf("set %0d changed before the frame event", other));
    end
    frame_sync = 1'b1;
    wait_cycles(1);
    frame_sync = 1'b0;
    wait_cycles(4);
    model_current = other;
    model_criterion[other] = shadow_criterion;
    model_floor_shift[other] = shadow_floor_shift;
    foreach (shadow_offset[k]) model_offset[other][k] = shadow_offset[k];
    check_register_flops($sformatf("commit filled set %0d", other));
  endtask

  // RESETS
  task automatic core_reset();
    rst_n = 1'b0;
    wait_cycles(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    fill = 1'b0;
    results_since_core_reset = 0;
  endtask

  task automatic register_port_reset();
    axi_rst_n = 1'b0;
    repeat (AXI_RESET_CYCLES) wait_axi_edge();
    axi_rst_n = 1'b1;
    model_register_reset();
  endtask

  // The read data and response change only at a read's take, so until the first read after a
  // reset they keep their reset values at the port.
  task automatic check_read_port(input string when);
    if (s_axi_rdata !== 32'd0 || s_axi_rresp !== OKAY) begin
      report_error($sformatf("read data %h and response %b at the port %s, expected their reset values", s_axi_rdata,
                             s_axi_rresp, when));
    end
  endtask

  // CAPTURE AND SHIFT
  logic [261:0] held [GATES];

  task automatic keep_gated_state();
    foreach (held[gate]) held[gate] = behind[gate];
  endtask

  task automatic check_gated_state(input string what);
    int changed = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      if (behind[gate] !== held[gate]) begin
        report_error($sformatf("flops behind %s changed %s", gate_name[gate], what));
        changed++;
      end
    end
    if (changed == 0) $display("lp_probe %s: the flops behind all %0d gates held %s", phase, GATES, what);
  endtask

  task automatic capture_window(input int cycles);
    keep_gated_state();
    clear_pulses();
    wait_cycles(cycles);
    check_pulses("in capture", cycles);
    check_gated_state("in capture");
  endtask

  // SUMMARY
  task automatic finish_run();
    $display("lp_probe summary: %s", $sformatf({"%0d core cycles (clk1 of every macro low in %0d), %0d snapshot beats, ",
             "%0d bank commands (%0d first after idle), %0d read answers, %0d selected macro edges checked, %0d errors"},
             cycle, low_clk1_cycles, beats_checked, commands_checked, first_commands, answers_checked, macro_edges,
             errors));
    if (errors == 0) begin
      $display("LP PROBE PASS");
    end else begin
      $error("LP PROBE FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // SEQUENCE
  initial begin
    string  cases_dir;
    longint start;
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    $readmemh({cases_dir, "/detections.hex"}, detection_word);
    $readmemh({cases_dir, "/results.hex"}, result_word);
    // The record must be at the reset settings: MDL, floor shift 16 and every offset 0.
    if ($isunknown(detection_word[RECORD * 32 + 24]) || $isunknown(result_word[RECORD * 64])
        || detection_word[RECORD * 32][16] !== 1'b0 || detection_word[RECORD * 32][28:24] !== FLOOR_SHIFT_RESET
        || detection_word[RECORD * 32 + 25] !== '0 || detection_word[RECORD * 32 + 26] !== '0) begin
      report_error($sformatf("record %0d of %s missing or not at the default settings", RECORD, cases_dir));
      finish_run();
    end
    model_register_reset();

    // Both resets low from time 0 for their minimum lengths.
    fork
      begin
        wait_cycles(CORE_RESET_CYCLES);
        rst_n = 1'b1;
      end
      begin
        repeat (AXI_RESET_CYCLES) wait_axi_edge();
        axi_rst_n = 1'b1;
      end
    join
    wait_cycles(6);
    phase = "resets from time 0";
    check_register_flops("reset values");
    check_read_port("after the resets");
    monitors_on = 1'b1;
    idle_window(400);

    phase = "first read after idle";
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_register_values("reset values");
    idle_window(300);

    phase = "first beat after idle";
    send_detection(RECORD, 16'hA001, 24, 1);
    check_result(RECORD, 16'hA001);
    expect_read(ADDR_COUNTS, {16'(drops_counted), 16'(results_counted)}, "COUNTS");
    idle_window(300);

    phase = "dropped detection after idle";
    send_detection(RECORD, 16'hA002, 2, 2);
    drops_counted++;
    wait_cycles(4);
    expect_read(ADDR_COUNTS, {16'(drops_counted), 16'(results_counted)}, "COUNTS");
    idle_window(300);

    phase = "first write after idle";
    axi_write(ADDR_OFFSET + 12'h14, 32'h8123_4567);
    check_register_flops("after the first write");
    for (int k = 0; k < 8; k++) axi_write(ADDR_OFFSET + 12'(4 * k), (32'h1111_1111 * (k + 1)) ^ 32'h8000_0000);
    axi_write(ADDR_OFFSET + 12'h1C, 32'hFFFF_FFFF, 4'b0101);
    axi_write(ADDR_CONFIG, 32'h0000_0901);
    check_register_flops("after the writes");
    expect_register_values("after the writes");
    idle_window(300);

    phase = "first commit after idle";
    commit();
    expect_register_values("after the commit");
    idle_window(300);

    phase = "second commit after idle";
    axi_write(ADDR_OFFSET + 12'h08, 32'h0BAD_F00D);
    axi_write(ADDR_CONFIG, 32'h0000_0C00, 4'b0010);
    commit();
    expect_register_values("after the commit");
    idle_window(300);

    // The port is left without a request for six AXI4-Lite edges after the register-port reset, with
    // an unmapped read address on it. The first access is then a read of a register that is not
    // zero, so that a read gate that stays shut cannot pass on the read data's reset value.
    phase = "register-port reset";
    register_port_reset();
    check_register_flops("reset values");
    check_read_port("at the reset's release");
    axi_busy = 1'b1;
    s_axi_araddr = 12'h028;
    repeat (6) wait_axi_edge();
    axi_busy = 1'b0;
    check_register_flops("reset values six AXI4-Lite edges after the reset");
    check_read_port("six AXI4-Lite edges after the reset");
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_MAX_SOURCES, 32'd7, "MAX_SOURCES");
    expect_register_values("reset values");
    idle_window(300);

    // The core reset keeps the registers. A beat is offered from the cycle in which rst_n rises.
    phase = "first beat after the core reset";
    core_reset();
    send_detection(RECORD, 16'hA003, 24, 3);
    check_result(RECORD, 16'hA003);
    expect_register_values("after the core reset");
    idle_window(300);

    // A write offered in the cycle in which axi_rst_n rises, then a commit.
    phase = "first write after the register-port reset";
    register_port_reset();
    start = cycle;
    axi_write(ADDR_OFFSET + 12'h0C, 32'h7EDC_BA98);
    $display("lp_probe %s: write offered after core edge %0d, address and data taken at core edges %0d and %0d", phase,
             start, address_taken, data_taken);
    check_register_flops("after the first write");
    expect_register_values("after the first write");
    commit();
    expect_register_values("after the commit");
    idle_window(300);

    // In capture a new gate follows its enable and in shift it is open, whatever the enable.
    phase = "capture";
    axi_phase_held = 1'b1;
    wait_cycles(2);
    test_mode = 1'b1;
    wait_cycles(2);
    capture_window(40);
    clear_pulses();
    start = cycle;
    axi_write(ADDR_OFFSET + 12'h18, 32'h5A5A_0FF0);
    wait_cycles(2);
    check_pulses("in capture around one write to OFFSET6", int'(cycle - start),
                 (GATES'(1) << 33) | (GATES'(1) << 35) | (GATES'(1) << 36), 1);
    check_register_flops("after the write in capture");
    phase = "shift";
    scan_en = 1'b1;
    clear_pulses();
    wait_cycles(16);
    scan_en = 1'b0;
    check_pulses("in shift", 16, '1, 16);
    phase = "capture after shift";
    wait_cycles(1);
    capture_window(40);
    test_mode = 1'b0;
    axi_phase_held = 1'b0;
    wait_cycles(4);

    finish_run();
  end

endmodule
