// Cyclic Jacobi eigensolver: six sweeps of 28 rotations, then a stable sort and the result words.
module mos_jacobi #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        load_valid,
  output logic        load_ready,
  input  logic [23:0] load_data,
  input  logic        load_last,
  output logic        result_valid,
  input  logic        result_ready,
  output logic [6:0]  result_index,
  output logic [23:0] result_data,
  output logic        result_last,
  output logic        busy,
  output logic [7:0]  rotation_max,
  input  logic        rotation_max_clear
);

  localparam int   IssueCycles = 14 / LANES;
  localparam int   IssueStep   = 18;           // steps after the pivot read
  localparam int   Tag         = 15;           // entry a, entry b, last pair
  localparam int   Depth       = 4;            // result queue
  localparam int   Words       = 72;
  localparam logic [6:0] NoEntry = 7'd127;

  // Off-diagonal entry of A[a][b]: four entries a group, each group a perfect matching of the
  // indices 0 to 7 (index 7 with m, and m - t with m + t modulo 7).
  function automatic logic [4:0] edge_of(input int first, input int second);
    int low;
    int high;
    int matching;
    int offset;
    low  = (first < second) ? first : second;
    high = (first < second) ? second : first;
    if (high == 7) begin
      matching = low;
      offset   = 0;
    end else begin
      matching = ((low + high) * 4) % 7;
      offset   = (low - matching + 7) % 7;
      offset   = (offset > 3) ? 7 - offset : offset;
    end
    return 5'(4 * matching + offset);
  endfunction

  function automatic logic [63:0][4:0] edge_table();
    for (int a = 0; a < 8; a++) begin
      for (int b = 0; b < 8; b++) begin
        edge_table[8*a+b] = (a == b) ? 5'd0 : edge_of(a, b);
      end
    end
  endfunction

  localparam logic [63:0][4:0] EdgeTable = edge_table();

  typedef enum logic [1:0] {
    Idle,
    Solve,
    Sort,
    Output
  } state_t;

  state_t state;

  // LOAD
  logic       load_accept;
  logic [2:0] load_row;
  logic [2:0] load_column;
  logic       load_write;
  logic       load_write_last;
  logic [6:0] load_write_entry;
  logic [23:0] load_write_data;

  assign load_ready  = (state == Idle);
  assign load_accept = load_valid && load_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_row        <= '0;
      load_column     <= '0;
      load_write      <= 1'b0;
      load_write_last <= 1'b0;
    end else begin
      load_write      <= load_accept;
      load_write_last <= load_accept && load_last;
      if (load_accept) begin
        if (load_last) begin
          load_row    <= '0;
          load_column <= '0;
        end else if (load_column == 3'd7) begin
          load_row    <= load_row + 3'd1;
          load_column <= load_row + 3'd1;
        end else begin
          load_column <= load_column + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_accept) begin
      load_write_data  <= load_data;
      load_write_entry <= (load_row == load_column) ? 7'd28 + 7'(load_row)
                                                    : 7'(EdgeTable[{load_row, load_column}]);
    end
  end

  // SWEEP ORDER
  logic       rotation_request;
  logic       pivot_read;
  logic       in_rotation;
  logic [5:0] step;
  logic [2:0] pivot_p;
  logic [2:0] pivot_q;
  logic [2:0] sweep;
  logic       rotation_end;
  logic       solve_end;

  assign pivot_read = rotation_request;
  assign solve_end  = rotation_end && (sweep == 3'd5) && (pivot_p == 3'd6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation_request <= 1'b0;
      in_rotation      <= 1'b0;
      step             <= '0;
      pivot_p          <= 3'd0;
      pivot_q          <= 3'd1;
      sweep            <= '0;
    end else begin
      rotation_request <= load_write_last || (rotation_end && !solve_end);
      if (pivot_read) begin
        in_rotation <= 1'b1;
        step        <= 6'd1;
      end else if (rotation_end) begin
        in_rotation <= 1'b0;
      end else if (in_rotation) begin
        step <= step + 6'd1;
      end
      if (rotation_end) begin
        if (pivot_q != 3'd7) begin
          pivot_q <= pivot_q + 3'd1;
        end else if (pivot_p != 3'd6) begin
          pivot_p <= pivot_p + 3'd1;
          pivot_q <= pivot_p + 3'd2;
        end else begin
          pivot_p <= 3'd0;
          pivot_q <= 3'd1;
          sweep   <= (sweep == 3'd5) ? 3'd0 : sweep + 3'd1;
        end
      end
    end
  end

  // PAIR ISSUE
  // Slot s of a rotation is A's pair at the s-th row other than p and q for s below 6,
  // else V's pair at row s - 6. Lane l takes slots l, l + LANES and so on.
  logic                          issue;
  logic [3:0]                    issue_cycle;
  logic [LANES-1:0][Tag-1:0]     issue_tag;
  logic                          read_valid;
  logic [LANES-1:0][Tag-1:0]     read_tag;
  logic                          operand_valid;
  logic [LANES-1:0][Tag-1:0]     operand_tag;
  logic [LANES-1:0][6:0]         read_entry_a;
  logic [LANES-1:0][6:0]         read_entry_b;

  assign issue       = in_rotation && (step >= 6'(IssueStep))
                    && (step < 6'(IssueStep + IssueCycles));
  assign issue_cycle = 4'(step - 6'(IssueStep));

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [3:0] slot;
      logic [2:0] row;
      logic [2:0] row_past_p;
      slot       = 4'(LANES * int'(issue_cycle) + l);
      row_past_p = 3'(slot) + 3'(slot >= 4'(pivot_p));
      row        = row_past_p + 3'(row_past_p >= pivot_q);
      if (slot < 4'd6) begin
        issue_tag[l][13:7] = 7'(EdgeTable[{row, pivot_p}]);
        issue_tag[l][6:0]  = 7'(EdgeTable[{row, pivot_q}]);
      end else begin
        issue_tag[l][13:7] = 7'd36 + {1'b0, pivot_p, 3'(slot - 4'd6)};
        issue_tag[l][6:0]  = 7'd36 + {1'b0, pivot_q, 3'(slot - 4'd6)};
      end
      issue_tag[l][14] = (slot == 4'd13);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      operand_valid <= 1'b0;
    end else begin
      read_valid    <= issue;
      operand_valid <= read_valid;
    end
  end

  // RESULT READ ADDRESSES
  logic [6:0]       output_issue_index;
  logic             output_issue;
  logic [7:0][2:0]  order;
  logic [2:0]       output_column;
  logic [6:0]       output_entry;
  logic [2:0]       output_pivot;

  assign output_column = order[3'((output_issue_index - 7'd8) >> 3)];
  assign output_entry  = 7'd36 + {1'b0, output_column, output_issue_index[2:0]};

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (issue) begin
        read_tag[l]     <= issue_tag[l];
        read_entry_a[l] <= issue_tag[l][13:7];
        read_entry_b[l] <= issue_tag[l][6:0];
      end else if (output_issue && l == 0) begin
        read_entry_a[l] <= output_entry;
        read_entry_b[l] <= output_entry;
        output_pivot    <= order[output_issue_index[2:0]];
      end
      operand_tag[l] <= read_tag[l];
    end
  end

  // ANGLE UNIT
  logic [23:0]        app;
  logic [23:0]        aqq;
  logic [23:0]        apq;
  logic               cordic_start;
  logic signed [17:0] cosine;
  logic signed [17:0] sine;
  logic               diagonal_write;
  logic [23:0]        diagonal_p;
  logic [23:0]        diagonal_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_start <= 1'b0;
    end else begin
      cordic_start <= pivot_read;
    end
  end

  mos_cordic u_cordic (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (cordic_start),
    .app            (app),
    .aqq            (aqq),
    .apq            (apq),
    .cosine         (cosine),
    .sine           (sine),
    .diagonal_valid (diagonal_write),
    .diagonal_p     (diagonal_p),
    .diagonal_q     (diagonal_q)
  );

  // ROTATION LANES
  logic [LANES-1:0][23:0]    read_data_a;
  logic [LANES-1:0][23:0]    read_data_b;
  logic [LANES-1:0]          lane_valid;
  logic [LANES-1:0][Tag-1:0] lane_tag;
  logic [LANES-1:0][23:0]    lane_a;
  logic [LANES-1:0][23:0]    lane_b;
  logic [LANES-1:0]          lane_last;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    mos_rotation_lane #(
      .TAG (Tag)
    ) u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .valid_in  (operand_valid),
      .tag_in    (operand_tag[l]),
      .a         (read_data_a[l]),
      .b         (read_data_b[l]),
      .cosine    (cosine),
      .sine      (sine),
      .valid_out (lane_valid[l]),
      .tag_out   (lane_tag[l]),
      .a_out     (lane_a[l]),
      .b_out     (lane_b[l])
    );

    assign lane_last[l] = lane_valid[l] && lane_tag[l][14];
  end

  assign rotation_end = |lane_last;

  // WORKING ARRAY
  // Loads use side a of lane 0, which is idle while the array is loaded.
  logic [LANES-1:0]       write_valid;
  logic [LANES-1:0][6:0]  write_entry_a;
  logic [LANES-1:0][6:0]  write_entry_b;
  logic [LANES-1:0][23:0] write_data_a;
  logic [2:0]             array_pivot_p;
  logic [7:0][23:0]       diagonal;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      write_valid[l]   = lane_valid[l];
      write_entry_a[l] = lane_tag[l][13:7];
      write_entry_b[l] = lane_tag[l][6:0];
      write_data_a[l]  = lane_a[l];
    end
    if (load_write) begin
      write_valid[0]   = 1'b1;
      write_entry_a[0] = load_write_entry;
      write_entry_b[0] = NoEntry;
      write_data_a[0]  = load_write_data;
    end
  end

  assign array_pivot_p = (state == Output) ? output_pivot : pivot_p;

  mos_work_array #(
    .LANES (LANES)
  ) u_array (
    .clk            (clk),
    .test_mode      (test_mode),
    .identity       (load_write_last),
    .write_valid    (write_valid),
    .write_entry_a  (write_entry_a),
    .write_entry_b  (write_entry_b),
    .write_data_a   (write_data_a),
    .write_data_b   (lane_b),
    .diagonal_write (diagonal_write),
    .pivot_p        (array_pivot_p),
    .pivot_q        (pivot_q),
    .pivot_entry    (EdgeTable[{pivot_p, pivot_q}]),
    .diagonal_p     (diagonal_p),
    .diagonal_q     (diagonal_q),
    .app            (app),
    .aqq            (aqq),
    .apq            (apq),
    .read_entry_a   (read_entry_a),
    .read_entry_b   (read_entry_b),
    .read_data_a    (read_data_a),
    .read_data_b    (read_data_b),
    .diagonal       (diagonal)
  );

  // ROTATION MONITOR
  // Cycles from the pivot read to the last write back, both counted. A clear in the cycle
  // a rotation ends wins over that rotation.
  logic [7:0] rotation_cycles;
  logic [7:0] rotation_length;

  assign rotation_length = rotation_cycles + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation_cycles <= '0;
      rotation_max    <= '0;
    end else begin
      if (pivot_read) begin
        rotation_cycles <= 8'd1;
      end else if (in_rotation) begin
        rotation_cycles <= rotation_length;
      end
      if (rotation_max_clear) begin
        rotation_max <= '0;
      end else if (rotation_end && rotation_length > rotation_max) begin
        rotation_max <= rotation_length;
      end
    end
  end

  // SORT
  // One eigenvalue a cycle is ranked against all eight: its rank is the number of larger
  // values plus the number of equal values at lower indexes.
  logic [2:0]         sort_index;
  logic signed [23:0] candidate;
  logic [3:0]         rank;

  assign candidate = diagonal[sort_index];

  always_comb begin
    rank = '0;
    for (int i = 0; i < 8; i++) begin
      if (signed'(diagonal[i]) > candidate
          || (diagonal[i] == candidate && 3'(i) < sort_index)) begin
        rank = rank + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == Sort) begin
      order[rank[2:0]] <= sort_index;
    end
  end

  // RESULT QUEUE
  // Reads go out while the queue and the reads in flight leave room for their answers, which
  // come back two cycles later.
  logic [1:0]                  flight_valid;
  logic [1:0]                  flight_value;
  logic [1:0][6:0]             flight_index;
  logic [2:0]                  flight_count;
  logic [2:0]                  queue_count;
  logic [Depth-1:0][23:0]      queue_data;
  logic [Depth-1:0][6:0]       queue_index;
  logic                        pop;
  logic                        push;
  logic [23:0]                 push_data;

  assign flight_count = 3'(flight_valid[0]) + 3'(flight_valid[1]);
  assign pop          = result_valid && result_ready;
  assign push         = flight_valid[1];
  assign push_data    = flight_value[1] ? app : read_data_a[0];
  assign output_issue = (state == Output) && (output_issue_index != 7'(Words))
                     && (queue_count - 3'(pop) + flight_count < 3'(Depth));

  assign result_valid = (queue_count != 3'd0);
  assign result_data  = queue_data[0];
  assign result_index = queue_index[0];
  assign result_last  = (queue_index[0] == 7'(Words - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
      queue_count  <= '0;
    end else begin
      flight_valid <= {flight_valid[0], output_issue};
      queue_count  <= queue_count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    flight_value <= {flight_value[0], (output_issue_index < 7'd8)};
    flight_index <= {flight_index[0], output_issue_index};
    for (int i = 0; i < Depth; i++) begin
      logic [2:0] slot_after_pop;
      slot_after_pop = queue_count - 3'(pop);
      if (pop && i < Depth - 1) begin
        queue_data[i]  <= queue_data[i+1];
        queue_index[i] <= queue_index[i+1];
      end
      if (push && 3'(i) == slot_after_pop) begin
        queue_data[i]  <= push_data;
        queue_index[i] <= flight_index[1];
      end
    end
  end

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= Idle;
      sort_index         <= '0;
      output_issue_index <= '0;
      busy               <= 1'b0;
    end else begin
      case (state)
        Idle: begin
          if (load_accept && load_last) begin
            state <= Solve;
          end
        end
        Solve: begin
          if (solve_end) begin
            state <= Sort;
          end
        end
        Sort: begin
          sort_index <= sort_index + 3'd1;
          if (sort_index == 3'd7) begin
            state <= Output;
          end
        end
        default: begin
          if (output_issue) begin
            output_issue_index <= output_issue_index + 7'd1;
          end
          if (pop && result_last) begin
            state              <= Idle;
            output_issue_index <= '0;
          end
        end
      endcase
      if (load_accept) begin
        busy <= 1'b1;
      end else if (pop && result_last) begin
        busy <= 1'b0;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (state == Output) begin
      assert (!(push && queue_count - 3'(pop) == 3'(Depth)));
    end
    if (state == Solve && rotation_end) begin
      assert (rotation_length <= 8'd44);
    end
  end

endmodule
