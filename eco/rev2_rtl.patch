--- a/rtl/rdc_regs.sv
+++ b/rtl/rdc_regs.sv
@@ -39,7 +39,7 @@
     localparam logic [7:0] ADDR_STATUS   = 8'h04;
     localparam logic [7:0] ADDR_OVERFLOW = 8'h05;
 
-    localparam logic [15:0] ID_VALUE = {8'hC1, 4'h1, 4'(NUM_TAPS)};
+    localparam logic [15:0] ID_VALUE = {8'hC1, 4'h2, 4'(NUM_TAPS)};
 
     // ------------------------------------------------------------------------
     // Held set
@@ -131,7 +131,7 @@
             ADDR_CTRL:     read_data = {13'd0, held_ctrl};
             ADDR_CLIP:     read_data = {9'd0, held_clip};
             ADDR_STEP:     read_data = {10'd0, held_train_shift, 2'd0, held_mu};
-            ADDR_STATUS:   read_data = {13'd0, ch_stalled, config_synced, ~ch_up};
+            ADDR_STATUS:   read_data = {12'd0, overflow_count != 16'd0, ch_stalled, config_synced, ~ch_up};
             ADDR_OVERFLOW: read_data = overflow_count;
             default:       read_data = 16'd0;
         endcase
