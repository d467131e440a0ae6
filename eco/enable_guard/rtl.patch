--- a/rtl/tsc_cfg_decode.sv
+++ b/rtl/tsc_cfg_decode.sv
@@ -53,6 +53,7 @@
   logic [4:0]  width2;
   logic        widths_legal;
   logic        disable_legal;
+  logic        enable_any;
   logic        allowed;
 
   // Config target 3 reads the registers back (interface, "Configuration
@@ -80,12 +81,15 @@
     end
   end
 
+  // refuse a write that leaves no slice enabled
+  assign enable_any = |value[NUM_SLICES-1:0];
+
   // check the write against its rule
   always_comb begin
     case (target)
       CFG_WIDTHS: allowed = widths_legal & all_idle;
       CFG_SPILL_BASE: allowed = all_idle;
-      CFG_ENABLES: allowed = disable_legal;
+      CFG_ENABLES: allowed = disable_legal & enable_any;
       default: allowed = 1'b0;
     endcase
   end
