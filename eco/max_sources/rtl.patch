diff -ru a/rtl/mos.sv b/rtl/mos.sv
--- a/rtl/mos.sv
+++ b/rtl/mos.sv
@@ -83,6 +83,7 @@
   logic [1:0]       set_criterion;
   logic [2*5-1:0]   set_floor_shift;
   logic [2*8*32-1:0] set_offsets;
+  logic [2:0]       max_sources;
 
   mos_regs u_regs (
     .clk                (clk),
@@ -121,6 +122,7 @@
     .set_criterion      (set_criterion),
     .set_floor_shift    (set_floor_shift),
     .set_offsets        (set_offsets),
+    .max_sources        (max_sources),
     .irq                (irq)
   );
 
@@ -210,6 +212,7 @@
     .results_done     (results_done),
     .score_done       (score_done),
     .score_count      (score_count[2:0]),
+    .max_sources      (max_sources),
     .score_clamp      (score_clamp),
     .score_criterion  (score_criterion),
     .stream_valid     (stream_valid),
diff -ru a/rtl/mos_regs.sv b/rtl/mos_regs.sv
--- a/rtl/mos_regs.sv
+++ b/rtl/mos_regs.sv
@@ -36,10 +36,11 @@
   output logic [1:0]        set_criterion,
   output logic [2*5-1:0]    set_floor_shift,
   output logic [2*8*32-1:0] set_offsets,
+  output logic [2:0]        max_sources,
   output logic              irq
 );
 
-  localparam logic [31:0] IDENTITY = 32'h4D4F5301;
+  localparam logic [31:0] IDENTITY = 32'h4D4F5302;
   localparam logic [4:0]  FLOOR_SHIFT_RESET = 5'd16;
   localparam logic [1:0]  RESPONSE_OKAY = 2'b00;
   localparam logic [1:0]  RESPONSE_SLVERR = 2'b10;
@@ -54,11 +55,12 @@
   localparam logic [9:0] INDEX_ROT_MAX       = 10'h006;
   localparam logic [9:0] INDEX_COUNTS        = 10'h007;
   localparam logic [9:0] INDEX_ACTIVE_CONFIG = 10'h008;
+  localparam logic [9:0] INDEX_MAX_SOURCES   = 10'h009;
   localparam logic [6:0] BLOCK_OFFSET        = 7'h02;  // 0x040 to 0x05C
   localparam logic [6:0] BLOCK_ACTIVE_OFFSET = 7'h03;  // 0x060 to 0x07C
 
   function automatic logic register_mapped(input logic [9:0] index);
-    register_mapped = (index[9:5] == 5'd0) && (index[4] || (index[3:0] <= 4'd8));
+    register_mapped = (index[9:5] == 5'd0) && (index[4] || (index[3:0] <= 4'd9));
   endfunction
 
   // WRITE CHANNELS
@@ -229,6 +231,21 @@
     end
   end
 
+  // SOURCE LIMIT
+  // The field is held in spare reset flops, which clear to zero, so they hold
+  // its complement and read back 7 after reset.
+  logic [2:0] max_sources_n;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      max_sources_n <= 3'b000;
+    end else if (core_write && write_index == INDEX_MAX_SOURCES) begin
+      max_sources_n <= ~write_data[2:0];
+    end
+  end
+
+  assign max_sources = ~max_sources_n;
+
   // INTERRUPTS AND COUNTERS
   logic [3:0]  irq_status;
   logic [3:0]  irq_set;
@@ -311,6 +328,9 @@
         read_value[12:8] = current_floor_shift;
         read_value[16] = set_current;
       end
+      INDEX_MAX_SOURCES: begin
+        read_value[2:0] = max_sources;
+      end
       default: begin
         if (read_index[9:3] == BLOCK_OFFSET) begin
           read_value = shadow_offset[read_index[2:0]];
diff -ru a/rtl/mos_slots.sv b/rtl/mos_slots.sv
--- a/rtl/mos_slots.sv
+++ b/rtl/mos_slots.sv
@@ -21,6 +21,7 @@
   input  logic        results_done,
   input  logic        score_done,
   input  logic [2:0]  score_count,
+  input  logic [2:0]  max_sources,
   input  logic        score_clamp,
   input  logic        score_criterion,
   output logic        stream_valid,
@@ -127,6 +128,12 @@
   end
 
   // RECORDS
+  // The source count is limited as it is recorded, so that a result's header
+  // and its beats agree whatever is written to the limit later.
+  logic [2:0]  recorded_count;
+
+  assign recorded_count = (max_sources < score_count) ? max_sources : score_count;
+
   logic        record_clk;
   logic [15:0] record_tag [SLOTS];
   logic [5:0]  record_exponent [SLOTS];
@@ -151,7 +158,7 @@
       record_trace[solve_pointer] <= smooth_trace;
     end
     if (score_done) begin
-      record_count[solve_pointer] <= score_count;
+      record_count[solve_pointer] <= recorded_count;
       record_clamp[solve_pointer] <= score_clamp;
       record_criterion[solve_pointer] <= score_criterion;
     end
