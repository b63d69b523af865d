--- a/rtl/wbe_regs.sv
+++ b/rtl/wbe_regs.sv
@@ -115,7 +115,9 @@
   // SETTINGS
 
   logic        irq_enable;
+  logic        irq_enable_frame;
   logic        axi_error_flag;
+  logic        frame_flag;
   logic [23:0] band_cycles;
   logic [23:0] band_cycles_max;
   logic [23:0] fill_count;
@@ -125,15 +127,17 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      cfg_enable    <= 1'b0;
-      irq_enable    <= 1'b0;
-      cfg_face_size <= 4'd9;
+      cfg_enable       <= 1'b0;
+      irq_enable       <= 1'b0;
+      irq_enable_frame <= 1'b0;
+      cfg_face_size    <= 4'd9;
     end else begin
       if (store & select_ctrl) begin
         cfg_enable <= req_wdata[0];
       end
       if (store & select_irq_enable) begin
-        irq_enable <= req_wdata[8];
+        irq_enable       <= req_wdata[8];
+        irq_enable_frame <= req_wdata[9];
       end
       if (store & select_face_size) begin
         cfg_face_size <= req_wdata[3:0];
@@ -214,12 +218,23 @@
     end
   end
 
+  // Set in the cycle in which FRAME_COUNT advances
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      frame_flag <= 1'b0;
+    end else if (frame_start) begin
+      frame_flag <= 1'b1;
+    end else if (store & select_status & req_wdata[9]) begin
+      frame_flag <= 1'b0;
+    end
+  end
+
   // Registered, as it crosses into the APB clock
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= axi_error_flag & irq_enable;
+      irq <= (axi_error_flag & irq_enable) | (frame_flag & irq_enable_frame);
     end
   end
 
@@ -319,8 +334,8 @@
     end else begin
       case (word)
         5'd0:    read_value[0]     = cfg_enable;
-        5'd1:    read_value        = {23'd0, axi_error_flag, 7'd0, busy};
-        5'd2:    read_value[8]     = irq_enable;
+        5'd1:    read_value        = {22'd0, frame_flag, axi_error_flag, 7'd0, busy};
+        5'd2:    read_value[9:8]   = {irq_enable_frame, irq_enable};
         5'd3:    read_value        = {6'd0, cfg_frame_h, 5'd0, cfg_frame_w};
         5'd4:    read_value[31:10] = cfg_grid_base;
         5'd5:    read_value[3:0]   = cfg_face_size;
