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
 
@@ -333,6 +335,7 @@
     .slot_trace      (stream_trace),
     .slot_clamp      (stream_clamp),
     .slot_criterion  (stream_criterion),
+    .max_sources     (max_sources),
     .slot_done       (stream_done),
     .read_valid      (read_valid),
     .read_ready      (read_ready),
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
 
+  // RESULT LIMIT
+  // The field lives in spare reset flops, which clear to zero, so they hold
+  // its complement and the reset value 7 reads back.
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
diff -ru a/rtl/mos_stream.sv b/rtl/mos_stream.sv
--- a/rtl/mos_stream.sv
+++ b/rtl/mos_stream.sv
@@ -11,6 +11,7 @@
   input  logic [23:0] slot_trace,
   input  logic        slot_clamp,
   input  logic        slot_criterion,
+  input  logic [2:0]  max_sources,
   output logic        slot_done,
   output logic        read_valid,
   input  logic        read_ready,
@@ -40,6 +41,22 @@
     .gated_clk (stream_clk)
   );
 
+  // SOURCE LIMIT
+  // The limit is taken in every idle cycle and held while a result is sent,
+  // so the header and the beat count of one result use the same value.
+  logic [2:0] source_limit;
+  logic [2:0] limit;
+  logic [2:0] count;
+
+  always_ff @(posedge clk) begin
+    if (!busy) begin
+      source_limit <= max_sources;
+    end
+  end
+
+  assign limit = busy ? source_limit : max_sources;
+  assign count = (limit < slot_count[2:0]) ? limit : slot_count[2:0];
+
   // RESULT CONTROL
   // A new result waits for the cycle after slot_done, when the slot record
   // has moved on to the next slot.
@@ -53,7 +70,7 @@
   assign start = slot_valid & ~busy & ~slot_done;
   assign beat_taken = res_valid & res_ready;
   assign last_taken = beat_taken & res_last;
-  assign last_beat = 6'd4 + {1'b0, slot_count[2:0], 2'b00};
+  assign last_beat = 6'd4 + {1'b0, count, 2'b00};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -85,7 +102,7 @@
   logic       issue;
   logic       pop;
 
-  assign request_last = {1'b0, slot_count[2:0], 3'b111};
+  assign request_last = {1'b0, count, 3'b111};
   assign request_free = ~read_valid | read_ready;
   assign issue = busy & request_pending & request_free & (reserved != 4'(DEPTH));
 
@@ -153,7 +170,7 @@
   logic        beat_free;
 
   assign header = {sequence_number, slot_trace, 2'b00, slot_criterion, slot_clamp, slot_exponent,
-                   slot_count, slot_tag};
+                   1'b0, count, slot_tag};
   assign low_word = buffer[{pair_pointer, 1'b0}];
   assign high_word = buffer[{pair_pointer, 1'b1}];
   assign beat_free = ~res_valid | res_ready;
