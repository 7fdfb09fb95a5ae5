`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;

  logic         clk = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         snap_ready;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         res_last;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         irq;

  always #(PERIOD_NS / 2) clk = ~clk;

  // Shift mode throughout: both resets held off, and every functional input at 0.
  mos dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .axi_clk_en    (1'b0),
    .axi_rst_n     (1'b1),
    .snap_valid    (1'b0),
    .snap_ready    (snap_ready),
    .snap_data     (128'd0),
    .snap_last     (1'b0),
    .snap_tag      (16'd0),
    .res_valid     (res_valid),
    .res_ready     (1'b0),
    .res_data      (res_data),
    .res_last      (res_last),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .frame_sync    (1'b0),
    .irq           (irq),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHAIN TABLE
  // One line a chain: its length, its inversion parity and the scan_in it starts from.
  int length [CHAINS];
  int parity [CHAINS];
  int head [CHAINS];
  int longest;

  initial begin
    string table_file;
    int handle;
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "SCAN FAIL: no +chains=FILE");
    end
    handle = $fopen(table_file, "r");
    if (handle == 0) begin
      $fatal(1, "SCAN FAIL: cannot read %s", table_file);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(handle, "%d %d %d", length[chain], parity[chain], head[chain]) != 3) begin
        $fatal(1, "SCAN FAIL: %s has no line for chain %0d", table_file, chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    $fclose(handle);
  end

  // PATTERNS
  // A 31-bit LFSR a chain, seeded apart, so that a bit that crosses into another chain is seen.
  logic [30:0] lfsr [CHAINS];
  logic sent [CHAINS][$];

  function automatic logic [30:0] advance(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // SHIFT AND COMPARE
  // The bench drives at the falling edge and samples just before it, so scan_out at shift m
  // holds the bit sent at shift m - length. The clock starts high, so no edge comes before the
  // first bit, and scan_out must still hold the last flop's unknown start at shift length - 1.
  int early;
  int errors;
  int unknowns;
  int compared [CHAINS];

  initial begin
    int cycles;
    logic expected;
    early = 0;
    errors = 0;
    unknowns = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'h1357_9bdf ^ (31'h0249_2481 * (chain + 1));
      compared[chain] = 0;
    end
    #1;
    cycles = 2 * longest + 8;

    for (int shift = 0; shift < cycles; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift == length[chain] - 1 && !$isunknown(scan_out[chain])) begin
          $display("scan_out[%0d] known at shift %0d, before the chain is full", chain, shift);
          early++;
        end
        if (shift >= length[chain]) begin
          expected = sent[chain][shift - length[chain]] ^ parity[chain][0];
          if ($isunknown(scan_out[chain])) begin
            if (unknowns < 10) begin
              $display("unknown scan_out[%0d] at shift %0d", chain, shift);
            end
            unknowns++;
          end else if (scan_out[chain] !== expected) begin
            if (errors < 10) begin
              $display("scan_out[%0d] at shift %0d: %b, expected %b", chain, shift, scan_out[chain], expected);
            end
            errors++;
          end
          compared[chain]++;
        end
        lfsr[chain] = advance(lfsr[chain]);
        sent[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d from scan_in[%0d], %0d bits compared", chain, length[chain], head[chain], compared[chain]);
    end
    if (errors == 0 && unknowns == 0 && early == 0) begin
      $display("SCAN PASS: %0d chains, %0d shifts at %0.1f ns", CHAINS, cycles, PERIOD_NS);
    end else begin
      $error("SCAN FAIL: %0d wrong, %0d unknown and %0d early bits at scan_out", errors, unknowns, early);
    end
    $finish;
  end

endmodule
