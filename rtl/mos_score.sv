// Eigenvalue floor, fixed-point logarithms, means and the MDL or AIC argmin over orders 0 to 7.
module mos_score (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            eig_valid,
  input  logic [23:0]     eig_data,
  input  logic [23:0]     trace,
  input  logic            criterion,
  input  logic [4:0]      floor_shift,
  input  logic [8*32-1:0] offsets,
  output logic            criterion_held,
  output logic            done,
  output logic [3:0]      count,
  output logic            clamp
);

  // CLOCK GATE
  // Control flops run on clk; the datapath runs on score_clk, which is open
  // from the first eigenvalue until done.
  logic active;
  logic gate_enable;
  logic score_clk;

  assign gate_enable = eig_valid | active;

  mos_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gated_clk (score_clk)
  );

  // SETTINGS
  // The criterion, floor shift and offsets are taken at the detection's first
  // eigenvalue and held until its next first eigenvalue, so that a change of
  // the set during scoring, a register-port reset among them, does not reach
  // it. The first eigenvalue's floor takes the floor shift as it is taken.
  logic               input_valid;
  logic [2:0]         arrival_index;
  logic               settings_take;
  logic               held_criterion;
  logic [4:0]         held_floor_shift;
  logic [8*32-1:0]    held_offsets;
  logic [4:0]         floor_shift_used;

  assign settings_take = eig_valid & (arrival_index == 3'd0);
  assign floor_shift_used = settings_take ? floor_shift : held_floor_shift;
  assign criterion_held = held_criterion;

  always_ff @(posedge score_clk) begin
    if (settings_take) begin
      held_criterion <= criterion;
      held_floor_shift <= floor_shift;
      held_offsets <= offsets;
    end
  end

  // INPUT AND FLOOR
  logic [2:0]         input_index;
  logic [23:0]        input_value;
  logic signed [23:0] trace_shifted;
  logic [22:0]        floor_next;
  logic [22:0]        floor_value;
  logic               below_floor;
  logic [22:0]        floored_next;
  logic               clamp_any;

  assign trace_shifted = $signed(trace) >>> floor_shift_used;
  assign floor_next = (trace_shifted < 24'sd1) ? 23'd1 : trace_shifted[22:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      arrival_index <= 3'd0;
    end else begin
      input_valid <= eig_valid;
      if (eig_valid) begin
        arrival_index <= arrival_index + 3'd1;
      end
    end
  end

  always_ff @(posedge score_clk) begin
    floor_value <= floor_next;
    if (eig_valid) begin
      input_value <= eig_data;
      input_index <= arrival_index;
    end
  end

  assign below_floor = $signed(input_value) < $signed({1'b0, floor_value});
  assign floored_next = below_floor ? floor_value : input_value[22:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_any <= 1'b0;
    end else if (input_valid) begin
      clamp_any <= ((input_index != 3'd0) & clamp_any) | below_floor;
    end
  end

  // LOG2 PIPELINE
  // Six stages: input, leading one, normalise, table, interpolation product,
  // sum. The arrivals and the means never meet at the input.
  logic        quotient_ready;
  logic [25:0] divider_bits;
  logic        log_in_valid;
  logic        log_in_mean;
  logic [2:0]  log_in_index;
  logic [22:0] log_in_value;
  logic [4:0]  leading_next;
  logic        log_one_valid;
  logic        log_one_mean;
  logic [2:0]  log_one_index;
  logic [22:0] log_one_value;
  logic [4:0]  log_one_position;
  logic [22:0] normalised;
  logic        log_two_valid;
  logic        log_two_mean;
  logic [2:0]  log_two_index;
  logic [4:0]  log_two_position;
  logic [5:0]  log_two_segment;
  logic [9:0]  log_two_fraction;
  logic [14:0] log_entry;
  logic        log_three_valid;
  logic        log_three_mean;
  logic [2:0]  log_three_index;
  logic [4:0]  log_three_position;
  logic [9:0]  log_three_base;
  logic [4:0]  log_three_step;
  logic [9:0]  log_three_fraction;
  logic        log_four_valid;
  logic        log_four_mean;
  logic [2:0]  log_four_index;
  logic [14:0] log_four_base;
  logic [14:0] log_four_product;
  logic        log_out_valid;
  logic        log_out_mean;
  logic [2:0]  log_out_index;
  logic [14:0] log_out_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_in_valid <= 1'b0;
      log_one_valid <= 1'b0;
      log_two_valid <= 1'b0;
      log_three_valid <= 1'b0;
      log_four_valid <= 1'b0;
      log_out_valid <= 1'b0;
    end else begin
      log_in_valid <= input_valid | quotient_ready;
      log_one_valid <= log_in_valid;
      log_two_valid <= log_one_valid;
      log_three_valid <= log_two_valid;
      log_four_valid <= log_three_valid;
      log_out_valid <= log_four_valid;
    end
  end

  always_comb begin
    leading_next = 5'd0;
    for (int i = 1; i < 23; i++) begin
      if (log_in_value[i]) begin
        leading_next = 5'(i);
      end
    end
  end

  // The value is shifted up until its leading one sits at bit 22; the 16 bits
  // below it are the fraction of the plan's m, truncated as its right shift is.
  assign normalised = log_one_value << (5'd22 - log_one_position);

  always_comb begin
    case (log_two_segment)
      6'd0: log_entry = {10'd0, 5'd23};
      6'd1: log_entry = {10'd23, 5'd22};
      6'd2: log_entry = {10'd45, 5'd23};
      6'd3: log_entry = {10'd68, 5'd22};
      6'd4: log_entry = {10'd90, 5'd21};
      6'd5: log_entry = {10'd111, 5'd21};
      6'd6: log_entry = {10'd132, 5'd21};
      6'd7: log_entry = {10'd153, 5'd21};
      6'd8: log_entry = {10'd174, 5'd20};
      6'd9: log_entry = {10'd194, 5'd20};
      6'd10: log_entry = {10'd214, 5'd20};
      6'd11: log_entry = {10'd234, 5'd20};
      6'd12: log_entry = {10'd254, 5'd19};
      6'd13: log_entry = {10'd273, 5'd19};
      6'd14: log_entry = {10'd292, 5'd19};
      6'd15: log_entry = {10'd311, 5'd19};
      6'd16: log_entry = {10'd330, 5'd18};
      6'd17: log_entry = {10'd348, 5'd18};
      6'd18: log_entry = {10'd366, 5'd18};
      6'd19: log_entry = {10'd384, 5'd18};
      6'd20: log_entry = {10'd402, 5'd17};
      6'd21: log_entry = {10'd419, 5'd17};
      6'd22: log_entry = {10'd436, 5'd18};
      6'd23: log_entry = {10'd454, 5'd16};
      6'd24: log_entry = {10'd470, 5'd17};
      6'd25: log_entry = {10'd487, 5'd17};
      6'd26: log_entry = {10'd504, 5'd16};
      6'd27: log_entry = {10'd520, 5'd16};
      6'd28: log_entry = {10'd536, 5'd16};
      6'd29: log_entry = {10'd552, 5'd16};
      6'd30: log_entry = {10'd568, 5'd16};
      6'd31: log_entry = {10'd584, 5'd15};
      6'd32: log_entry = {10'd599, 5'd15};
      6'd33: log_entry = {10'd614, 5'd15};
      6'd34: log_entry = {10'd629, 5'd15};
      6'd35: log_entry = {10'd644, 5'd15};
      6'd36: log_entry = {10'd659, 5'd15};
      6'd37: log_entry = {10'd674, 5'd15};
      6'd38: log_entry = {10'd689, 5'd14};
      6'd39: log_entry = {10'd703, 5'd14};
      6'd40: log_entry = {10'd717, 5'd14};
      6'd41: log_entry = {10'd731, 5'd14};
      6'd42: log_entry = {10'd745, 5'd14};
      6'd43: log_entry = {10'd759, 5'd14};
      6'd44: log_entry = {10'd773, 5'd14};
      6'd45: log_entry = {10'd787, 5'd13};
      6'd46: log_entry = {10'd800, 5'd13};
      6'd47: log_entry = {10'd813, 5'd14};
      6'd48: log_entry = {10'd827, 5'd13};
      6'd49: log_entry = {10'd840, 5'd13};
      6'd50: log_entry = {10'd853, 5'd13};
      6'd51: log_entry = {10'd866, 5'd13};
      6'd52: log_entry = {10'd879, 5'd12};
      6'd53: log_entry = {10'd891, 5'd13};
      6'd54: log_entry = {10'd904, 5'd12};
      6'd55: log_entry = {10'd916, 5'd13};
      6'd56: log_entry = {10'd929, 5'd12};
      6'd57: log_entry = {10'd941, 5'd12};
      6'd58: log_entry = {10'd953, 5'd12};
      6'd59: log_entry = {10'd965, 5'd12};
      6'd60: log_entry = {10'd977, 5'd12};
      6'd61: log_entry = {10'd989, 5'd12};
      6'd62: log_entry = {10'd1001, 5'd11};
      6'd63: log_entry = {10'd1012, 5'd12};
    endcase
  end

  always_ff @(posedge score_clk) begin
    log_in_mean <= quotient_ready;
    log_in_index <= input_index;
    log_in_value <= quotient_ready ? divider_bits[22:0] : floored_next;

    log_one_mean <= log_in_mean;
    log_one_index <= log_in_index;
    log_one_value <= log_in_value;
    log_one_position <= leading_next;

    log_two_mean <= log_one_mean;
    log_two_index <= log_one_index;
    log_two_position <= log_one_position;
    log_two_segment <= normalised[21:16];
    log_two_fraction <= normalised[15:6];

    log_three_mean <= log_two_mean;
    log_three_index <= log_two_index;
    log_three_position <= log_two_position;
    log_three_base <= log_entry[14:5];
    log_three_step <= log_entry[4:0];
    log_three_fraction <= log_two_fraction;

    log_four_mean <= log_three_mean;
    log_four_index <= log_three_index;
    log_four_base <= {log_three_position, log_three_base};
    log_four_product <= 15'(log_three_step * log_three_fraction);

    log_out_mean <= log_four_mean;
    log_out_index <= log_four_index;
    log_out_value <= log_four_base + ((log_four_product + 15'd512) >> 10);
  end

  // STORE OF FLOORED VALUES AND THEIR LOGS
  logic [7:0][22:0] floored;
  logic [7:0][14:0] value_log;

  always_ff @(posedge score_clk) begin
    if (input_valid) begin
      floored[input_index] <= floored_next;
    end
    if (log_out_valid && !log_out_mean) begin
      value_log[log_out_index] <= log_out_value;
    end
  end

  // SEQUENCE OF ORDERS
  // Orders run from k = 7 down to 0, so the tail sums grow by one value per
  // order and a later order wins a tie by replacing on equal scores.
  logic        scoring;
  logic [2:0]  load_k;
  logic        divider_busy;
  logic [3:0]  divider_count;
  logic        divider_load;
  logic [25:0] tail_sum;
  logic [25:0] tail_sum_next;
  logic [17:0] log_sum;
  logic [17:0] log_sum_next;

  assign divider_load = scoring & (~divider_busy | quotient_ready);
  assign quotient_ready = divider_busy & (divider_count == 4'd13);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scoring <= 1'b0;
      load_k <= 3'd7;
      divider_busy <= 1'b0;
      divider_count <= 4'd0;
    end else begin
      if (log_out_valid && !log_out_mean && log_out_index == 3'd7) begin
        scoring <= 1'b1;
      end else if (divider_load && load_k == 3'd0) begin
        scoring <= 1'b0;
      end
      if (divider_load) begin
        load_k <= load_k - 3'd1;
      end
      if (divider_load) begin
        divider_busy <= 1'b1;
        divider_count <= 4'd0;
      end else if (quotient_ready) begin
        divider_busy <= 1'b0;
      end else if (divider_busy) begin
        divider_count <= divider_count + 4'd1;
      end
    end
  end

  assign tail_sum_next = ((load_k == 3'd7) ? 26'd0 : tail_sum) + 26'(floored[load_k]);
  assign log_sum_next = ((load_k == 3'd7) ? 18'd0 : log_sum) + 18'(value_log[load_k]);

  // DIVIDER
  // Restoring division by 8 - k, two quotient bits a cycle over 26 dividend
  // bits. The remainder stays below the divisor, so three bits hold it.
  logic [3:0]  divisor;
  logic [2:0]  remainder;
  logic [2:0]  divider_k;
  logic [17:0] divider_log_sum;
  logic [3:0]  first_trial;
  logic        first_bit;
  logic [2:0]  first_rest;
  logic [3:0]  second_trial;
  logic        second_bit;
  logic [2:0]  second_rest;

  assign first_trial = {remainder, divider_bits[25]};
  assign first_bit = first_trial >= divisor;
  assign first_rest = first_bit ? 3'(first_trial - divisor) : first_trial[2:0];
  assign second_trial = {first_rest, divider_bits[24]};
  assign second_bit = second_trial >= divisor;
  assign second_rest = second_bit ? 3'(second_trial - divisor) : second_trial[2:0];

  always_ff @(posedge score_clk) begin
    if (divider_load) begin
      tail_sum <= tail_sum_next;
      log_sum <= log_sum_next;
      divider_bits <= tail_sum_next;
      remainder <= 3'd0;
      divisor <= 4'd8 - {1'b0, load_k};
      divider_k <= load_k;
      divider_log_sum <= log_sum_next;
    end else if (divider_busy && !quotient_ready) begin
      divider_bits <= {divider_bits[23:0], first_bit, second_bit};
      remainder <= second_rest;
    end
  end

  // The mean's log leaves the pipeline six cycles after the quotient, well
  // before the next quotient, so one record per order is enough. The weight
  // 8 - k is the divisor itself.
  logic [2:0]  record_k;
  logic [3:0]  record_weight;
  logic [17:0] record_log_sum;

  always_ff @(posedge score_clk) begin
    if (quotient_ready) begin
      record_k <= divider_k;
      record_weight <= divisor;
      record_log_sum <= divider_log_sum;
    end
  end

  // CRITERION, OFFSET AND ARGMIN
  logic               tail_one_valid;
  logic               tail_two_valid;
  logic               tail_three_valid;
  logic               score_valid;
  logic [2:0]         tail_one_k;
  logic [17:0]        tail_one_product;
  logic [17:0]        tail_one_log_sum;
  logic [2:0]         tail_two_k;
  logic signed [18:0] spread;
  logic [2:0]         tail_three_k;
  logic signed [23:0] criterion_value;
  logic signed [23:0] criterion_next;
  logic [17:0]        penalty;
  logic [2:0]         score_k;
  logic signed [33:0] score_value;
  logic signed [31:0] offset_selected;
  logic signed [33:0] best_score;
  logic [2:0]         best_k;
  logic               final_order;
  logic               replace;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_one_valid <= 1'b0;
      tail_two_valid <= 1'b0;
      tail_three_valid <= 1'b0;
      score_valid <= 1'b0;
    end else begin
      tail_one_valid <= log_out_valid & log_out_mean;
      tail_two_valid <= tail_one_valid;
      tail_three_valid <= tail_two_valid;
      score_valid <= tail_three_valid;
    end
  end

  // 1536 k (16 - k) for MDL and round(2048 k (16 - k) / ln 2) for AIC
  always_comb begin
    case ({held_criterion, tail_two_k})
      4'b0_000: penalty = 18'd0;
      4'b0_001: penalty = 18'd23040;
      4'b0_010: penalty = 18'd43008;
      4'b0_011: penalty = 18'd59904;
      4'b0_100: penalty = 18'd73728;
      4'b0_101: penalty = 18'd84480;
      4'b0_110: penalty = 18'd92160;
      4'b0_111: penalty = 18'd96768;
      4'b1_000: penalty = 18'd0;
      4'b1_001: penalty = 18'd44320;
      4'b1_010: penalty = 18'd82730;
      4'b1_011: penalty = 18'd115231;
      4'b1_100: penalty = 18'd141823;
      4'b1_101: penalty = 18'd162505;
      4'b1_110: penalty = 18'd177278;
      default: penalty = 18'd186142;
    endcase
  end

  assign criterion_next = (held_criterion ? (24'(spread) <<< 4) : (24'(spread) <<< 3)) + $signed({6'd0, penalty});
  logic [7:0][31:0] offset_words;

  assign offset_words = held_offsets;
  assign offset_selected = offset_words[tail_three_k];

  always_ff @(posedge score_clk) begin
    tail_one_k <= record_k;
    tail_one_product <= 18'(log_out_value * record_weight);
    tail_one_log_sum <= record_log_sum;

    tail_two_k <= tail_one_k;
    spread <= $signed({1'b0, tail_one_product}) - $signed({1'b0, tail_one_log_sum});

    tail_three_k <= tail_two_k;
    criterion_value <= criterion_next;

    score_k <= tail_three_k;
    score_value <= 34'(criterion_value) + 34'(offset_selected);
  end

  assign final_order = score_k == 3'd0;
  assign replace = (score_k == 3'd7) || (score_value <= best_score);

  always_ff @(posedge score_clk) begin
    if (score_valid && replace) begin
      best_score <= score_value;
      best_k <= score_k;
    end
  end

  // OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
      count <= 4'd0;
      clamp <= 1'b0;
    end else begin
      done <= score_valid & final_order;
      if (eig_valid) begin
        active <= 1'b1;
      end else if (score_valid && final_order) begin
        active <= 1'b0;
      end
      if (score_valid && final_order) begin
        count <= {1'b0, replace ? 3'd0 : best_k};
        clamp <= clamp_any;
      end
    end
  end

  // CHECKS
  // Before the first reset the pin can be high over registers that no reset
  // has reached, so a check passes while its own operands are unknown.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($isunknown({eig_valid, scoring, divider_busy}) || !(eig_valid && (scoring || divider_busy)));
      assert ($isunknown({input_valid, quotient_ready}) || !(input_valid && quotient_ready));
    end
  end

endmodule
