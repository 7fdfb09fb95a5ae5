// Fixed-priority arbiter of the six banks, with the command and answer registers on the logic side.
module mos_bank_arbiter
  import mos_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            ingest_valid,
  input  logic                            ingest_first,
  input  logic [2:0]                      ingest_real_bank,
  input  logic [8:0]                      ingest_real_address,
  input  logic [31:0]                     ingest_real_data,
  input  logic                            ingest_imaginary_valid,
  input  logic [2:0]                      ingest_imaginary_bank,
  input  logic [8:0]                      ingest_imaginary_address,
  input  logic [31:0]                     ingest_imaginary_data,
  input  logic                            write_valid,
  output logic                            write_ready,
  input  logic [3:0]                      write_slot,
  input  logic [6:0]                      write_index,
  input  logic [23:0]                     write_data,
  input  logic                            smooth_valid,
  output logic                            smooth_ready,
  input  logic [BANKS-1:0]                smooth_mask,
  input  logic [BANKS*9-1:0]              smooth_address,
  input  logic [SMOOTH_TAG_BITS-1:0]      smooth_tag,
  output logic                            smooth_answer_valid,
  output logic [SMOOTH_TAG_BITS-1:0]      smooth_answer_tag,
  output logic [BANKS*32-1:0]             smooth_answer_words,
  input  logic                            read_valid,
  output logic                            read_ready,
  input  logic [3:0]                      read_slot,
  input  logic [6:0]                      read_index,
  output logic                            read_answer_valid,
  output logic [23:0]                     read_answer_data,
  output logic [BANKS-1:0]                bank_valid,
  output logic [BANKS*2-1:0]              bank_kind,
  output logic [BANKS*9-1:0]              bank_address,
  output logic [BANKS*32-1:0]             bank_data,
  input  logic [BANKS*32-1:0]             bank_read_words
);

  // BANKS IN USE THIS CYCLE
  // An accumulate granted three cycles ago writes its sum in the macro cycle
  // that a grant now would use, so its bank is closed to every requester.
  logic [BANKS-1:0] ingest_history [3];
  logic [BANKS-1:0] real_one_hot;
  logic [BANKS-1:0] imaginary_one_hot;
  logic [BANKS-1:0] ingest_banks;
  logic [BANKS-1:0] write_one_hot;
  logic [BANKS-1:0] read_one_hot;
  logic [BANKS-1:0] after_ingest;
  logic [BANKS-1:0] after_write;
  logic [BANKS-1:0] after_smooth;
  logic             write_grant;
  logic             smooth_grant;
  logic             read_grant;

  assign real_one_hot = ingest_valid ? BANKS'(1) << ingest_real_bank : '0;
  assign imaginary_one_hot = ingest_imaginary_valid ? BANKS'(1) << ingest_imaginary_bank : '0;
  assign ingest_banks = real_one_hot | imaginary_one_hot;
  assign write_one_hot = BANKS'(1) << result_bank(write_index);
  assign read_one_hot = BANKS'(1) << result_bank(read_index);

  // FIXED PRIORITY
  assign after_ingest = ingest_history[2] | ingest_banks;
  assign write_grant = write_valid & ~|(after_ingest & write_one_hot);
  assign after_write = after_ingest | (write_grant ? write_one_hot : '0);
  assign smooth_grant = smooth_valid & ~|(after_write & smooth_mask);
  assign after_smooth = after_write | (smooth_grant ? smooth_mask : '0);
  assign read_grant = read_valid & ~|(after_smooth & read_one_hot);

  assign write_ready = write_grant;
  assign smooth_ready = smooth_grant;
  assign read_ready = read_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingest_history[0] <= '0;
      ingest_history[1] <= '0;
      ingest_history[2] <= '0;
    end else begin
      ingest_history[0] <= ingest_banks;
      ingest_history[1] <= ingest_history[0];
      ingest_history[2] <= ingest_history[1];
    end
  end

  // COMMAND REGISTERS
  logic [8:0]  write_address;
  logic [8:0]  read_address;
  logic [31:0] write_word;

  assign write_address = slot_base(write_slot) + 9'(result_offset(write_index));
  assign read_address = slot_base(read_slot) + 9'(result_offset(read_index));
  assign write_word = {{8{write_data[23]}}, write_data};

  logic [BANKS-1:0] read_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_valid <= '0;
    end else begin
      bank_valid <= ingest_banks | (write_grant ? write_one_hot : '0) | (smooth_grant ? smooth_mask : '0)
                    | (read_grant ? read_one_hot : '0);
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_issued[bank] = (smooth_grant & smooth_mask[bank]) | (read_grant & read_one_hot[bank]);
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (real_one_hot[bank]) begin
        bank_kind[2*bank +: 2] <= ingest_first ? KIND_FIRST : KIND_ACCUMULATE;
        bank_address[9*bank +: 9] <= ingest_real_address;
        bank_data[32*bank +: 32] <= ingest_real_data;
      end else if (imaginary_one_hot[bank]) begin
        bank_kind[2*bank +: 2] <= ingest_first ? KIND_FIRST : KIND_ACCUMULATE;
        bank_address[9*bank +: 9] <= ingest_imaginary_address;
        bank_data[32*bank +: 32] <= ingest_imaginary_data;
      end else if (write_grant && write_one_hot[bank]) begin
        bank_kind[2*bank +: 2] <= KIND_WRITE;
        bank_address[9*bank +: 9] <= write_address;
        bank_data[32*bank +: 32] <= write_word;
      end else if (smooth_grant && smooth_mask[bank]) begin
        bank_kind[2*bank +: 2] <= KIND_READ;
        bank_address[9*bank +: 9] <= smooth_address[9*bank +: 9];
      end else begin
        bank_kind[2*bank +: 2] <= KIND_READ;
        bank_address[9*bank +: 9] <= read_address;
      end
    end
  end

  // ANSWERS
  // A read granted in cycle c is taken by the macro at edge c+2, held beside
  // it from edge c+3 and registered here at edge c+4.
  logic [BANKS-1:0]           read_delay [3];
  logic [3:0]                 smooth_delay;
  logic [SMOOTH_TAG_BITS-1:0] smooth_tag_delay [4];
  logic [3:0]                 stream_delay;
  logic [2:0]                 stream_bank_delay [4];
  logic [31:0]                answer_word [BANKS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay[0] <= '0;
      read_delay[1] <= '0;
      read_delay[2] <= '0;
      smooth_delay <= '0;
      stream_delay <= '0;
    end else begin
      read_delay[0] <= read_issued;
      read_delay[1] <= read_delay[0];
      read_delay[2] <= read_delay[1];
      smooth_delay <= {smooth_delay[2:0], smooth_grant};
      stream_delay <= {stream_delay[2:0], read_grant};
    end
  end

  always_ff @(posedge clk) begin
    smooth_tag_delay[0] <= smooth_tag;
    stream_bank_delay[0] <= result_bank(read_index);
    for (int stage = 1; stage < 4; stage++) begin
      smooth_tag_delay[stage] <= smooth_tag_delay[stage-1];
      stream_bank_delay[stage] <= stream_bank_delay[stage-1];
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (read_delay[2][bank]) begin
        answer_word[bank] <= bank_read_words[32*bank +: 32];
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      smooth_answer_words[32*bank +: 32] = answer_word[bank];
    end
  end

  assign smooth_answer_valid = smooth_delay[3];
  assign smooth_answer_tag = smooth_tag_delay[3];
  assign read_answer_valid = stream_delay[3];
  assign read_answer_data = answer_word[(stream_bank_delay[3] > 3'(BANKS - 1)) ? 3'(BANKS - 1)
                                                                              : stream_bank_delay[3]][23:0];

  // CHECKS
  // The ingest order never meets a write-back cycle of its own accumulates.
  // Before the first reset the pin can be high over registers that no reset
  // has reached, so a check passes while its own operands are unknown.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($isunknown({ingest_banks, ingest_history[2]}) || ~|(ingest_banks & ingest_history[2]));
      assert ($isunknown({real_one_hot, imaginary_one_hot}) || ~|(real_one_hot & imaginary_one_hot));
    end
  end

endmodule
