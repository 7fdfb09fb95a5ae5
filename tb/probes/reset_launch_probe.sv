module reset_launch_probe (
  input  logic       clk,
  input  logic       port_rst_n,          // the register port's synchronised reset
  input  logic       irq,
  input  logic       irq_next,
  input  logic [1:0] set_criterion,
  input  logic [1:0] set_criterion_next,
  input  logic [9:0] set_floor_shift,
  input  logic [9:0] set_floor_shift_next
);

  localparam int WATCHED = 13;

  // Each register's value, its next state and its reset value, bit by bit, in one vector.
  logic [WATCHED-1:0] now;
  logic [WATCHED-1:0] next;
  logic [WATCHED-1:0] reset_value;
  string              names [WATCHED];

  assign now = {set_floor_shift, set_criterion, irq};
  assign next = {set_floor_shift_next, set_criterion_next, irq_next};
  assign reset_value = {5'd16, 5'd16, 2'b00, 1'b0};

  initial begin
    names[0] = "u_regs.irq";
    for (int k = 0; k < 2; k++) names[1 + k] = $sformatf("u_regs.set_criterion[%0d]", k);
    for (int k = 0; k < 10; k++) names[3 + k] = $sformatf("u_regs.set_floor_shift[%0d]", k);
  end

  // EXCUSED REGISTERS
  // The registers that the clear-arc report excuses, comma-separated. Each must never launch a transition.
  bit excused [WATCHED];

  initial begin
    string list;
    string name;
    if ($value$plusargs("excused=%s", list)) begin
      list = {list, ","};
      name = "";
      for (int i = 0; i < list.len(); i++) begin
        if (list[i] != ",") begin
          name = {name, string'(list[i])};
          continue;
        end
        if (name != "") begin
          automatic bit found = 1'b0;
          for (int k = 0; k < WATCHED; k++) begin
            if (names[k] == name) begin
              excused[k] = 1'b1;
              found = 1'b1;
            end
          end
          if (!found) $error("reset_launch: excused register %s is not watched, so nothing shows that it launches no transition", name);
        end
        name = "";
      end
    end
  end

  // ASSERTIONS OF THE RESET
  // Values are sampled just before each edge. The synchronised reset falls at an edge, and the tree's clear
  // reaches the flops well after it, so each flop first takes its next state at that edge and the clear or
  // preset arc then moves it from there to its reset value. That move is a launch.
  int         assertions = 0;
  int         launches [WATCHED];
  int         held_off = 0;
  logic       previous_reset = 1'b0;
  logic [WATCHED-1:0] previous_next;

  always @(posedge clk) begin
    if (previous_reset === 1'b1 && port_rst_n === 1'b0) begin
      assertions++;
      for (int k = 0; k < WATCHED; k++) begin
        if (previous_next[k] !== reset_value[k]) begin
          launches[k]++;
          if (excused[k]) $error("reset_launch: %s launched a transition at the reset's assertion at %0t", names[k], $time);
        end
      end
    end

    // Nothing may load a watched register while the reset is held, so each leaves the reset at its reset value.
    if (port_rst_n === 1'b0 && now !== reset_value) begin
      held_off++;
      $error("reset_launch: register off its reset value while the reset is held at %0t (%b, reset %b)", $time, now,
             reset_value);
    end
    previous_reset = port_rst_n;
    previous_next = next;
  end

  // SUMMARY
  final begin
    automatic int launching = 0;
    for (int k = 0; k < WATCHED; k++) begin
      $display("reset_launch %s assertions %0d launches %0d%s", names[k], assertions, launches[k],
               excused[k] ? " (excused)" : "");
      if (launches[k] > 0) launching++;
    end
    if (assertions == 0) $error("reset_launch: no assertion of the register port's reset seen");
    $display("reset_launch_summary assertions %0d registers %0d launching %0d held_off %0d", assertions, WATCHED,
             launching, held_off);
  end

endmodule

bind mos_regs reset_launch_probe u_reset_launch_probe (
  .clk                  (clk),
  .port_rst_n           (rst_n),
  .irq                  (irq),
  .irq_next             (|(irq_status & irq_enable)),
  .set_criterion        (set_criterion),
  .set_criterion_next   (commit_apply ? (set_other ? {config_criterion, set_criterion[0]}
                                                   : {set_criterion[1], config_criterion}) : set_criterion),
  .set_floor_shift      (set_floor_shift),
  .set_floor_shift_next (commit_apply ? (set_other ? {config_floor_shift, set_floor_shift[4:0]}
                                                   : {set_floor_shift[9:5], config_floor_shift}) : set_floor_shift)
);
