--- a/rtl/tsc_pkg.sv
+++ b/rtl/tsc_pkg.sv
@@ -49,6 +49,7 @@
   localparam logic [1:0] CFG_WIDTHS = 2'd0;
   localparam logic [1:0] CFG_SPILL_BASE = 2'd1;
   localparam logic [1:0] CFG_ENABLES = 2'd2;
+  localparam logic [1:0] CFG_READ = 2'd3;
 
   // reset values of the config registers
   localparam logic [14:0] WIDTHS_RESET = {5'd20, 5'd12, 5'd6};
--- a/rtl/tsc_cfg_decode.sv
+++ b/rtl/tsc_cfg_decode.sv
@@ -54,6 +54,9 @@
   logic        widths_legal;
   logic        disable_legal;
   logic        allowed;
+  logic        read_legal;
+  logic [55:0] read_word;
+  logic [7:0]  read_byte;
 
   assign all_drained = &slice_drained;
   assign all_idle = &slice_idle;
@@ -82,6 +85,27 @@
     endcase
   end
 
+  // The registers read as one word, width table lowest, and a read returns
+  // the byte that value bits 2:0 select. Select 7 is refused.
+  assign read_legal = target == CFG_READ && value[2:0] != 3'd7;
+  assign read_word = 56'({enables, spill_base[L1_ADDR_BITS-1:5], widths});
+
+  always_comb begin
+    read_byte = 8'd0;
+    if (target == CFG_READ) begin
+      case (value[2:0])
+        3'd0: read_byte = read_word[7:0];
+        3'd1: read_byte = read_word[15:8];
+        3'd2: read_byte = read_word[23:16];
+        3'd3: read_byte = read_word[31:24];
+        3'd4: read_byte = read_word[39:32];
+        3'd5: read_byte = read_word[47:40];
+        3'd6: read_byte = read_word[55:48];
+        default: read_byte = 8'd0;
+      endcase
+    end
+  end
+
   // sequence one config op
   always_ff @(posedge clk) begin
     if (!rst_local_n) begin
@@ -106,7 +130,7 @@
             drained_count <= drained_count + 3'd1;
           end else begin
             state <= STATE_ANSWER;
-            write_done <= allowed;
+            write_done <= allowed | read_legal;
             if (allowed && target == CFG_WIDTHS) begin
               widths <= value[WIDTH_TABLE_BITS-1:0];
             end
@@ -143,6 +167,6 @@
 
   assign busy = state != STATE_IDLE;
   assign answer_valid = state == STATE_ANSWER;
-  assign answer_data = {STATUS_CONFIG, 9'd0, 26'd0, target, write_done};
+  assign answer_data = {STATUS_CONFIG, 9'd0, 18'd0, read_byte, target, write_done};
 
 endmodule
