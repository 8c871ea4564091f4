diff -ru a/rtl/top/lumi_core.v b/rtl/top/lumi_core.v
--- a/rtl/top/lumi_core.v
+++ b/rtl/top/lumi_core.v
@@ -174,7 +174,8 @@
         .info_orbits     (info_orbits),
         .info_link_error (info_link_error),
         .bunch           (bunch),
-        .flag_set        ({blocked_read, bus_error && axi_phase, stale_release, link_error, overrun, period_ready}),
+        .flag_set        ({link_fault, blocked_read, bus_error && axi_phase, stale_release, link_error, overrun,
+                          period_ready}),
         .irq             (irq)
     );
 
diff -ru a/rtl/top/lumi_core_regs.v b/rtl/top/lumi_core_regs.v
--- a/rtl/top/lumi_core_regs.v
+++ b/rtl/top/lumi_core_regs.v
@@ -47,7 +47,7 @@
     input  wire [11:0] bunch,
 
     // FLAG EVENTS
-    input  wire [5:0]  flag_set,
+    input  wire [6:0]  flag_set,
     output reg         irq
 );
 
@@ -75,13 +75,13 @@
     // cells, so that software can tell a metal-only change of the chip.
     localparam [7:0] BASE_REVISION = 8'd1;
 
-    reg  [5:0]  flags;
+    reg  [6:0]  flags;
     reg  [5:0]  irq_enable;
     reg  [31:0] scratch;
     wire [7:0]  metal_revision;
 
     lumi_metal_revision #(
-        .VALUE (8'd0)
+        .VALUE (8'd1)
     ) u_metal_revision (
         .revision (metal_revision)
     );
@@ -176,16 +176,17 @@
     assign release_number = s_reg_wdata[15:0];
 
     // FLAGS AND INTERRUPT
-    // A flag set by hardware in the cycle of a clearing write stays set.
-    wire [5:0]  flag_clear = (write_commit && (write_index == FLAGS)) ? s_reg_wdata[5:0] : 6'd0;
+    // A flag set by hardware in the cycle of a clearing write stays set. FIFO_ERROR (bit 6) has no enable of its
+    // own, since LINK_ERROR is set in the same cycle and carries the interrupt.
+    wire [6:0]  flag_clear = (write_commit && (write_index == FLAGS)) ? s_reg_wdata[6:0] : 7'd0;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            flags <= 6'd0;
+            flags <= 7'd0;
             irq <= 1'b0;
         end else begin
             flags <= (flags & ~flag_clear) | flag_set;
-            irq <= |(flags & irq_enable);
+            irq <= |(flags[5:0] & irq_enable);
         end
     end
 
@@ -200,7 +201,7 @@
             CONTROL:       read_value = {29'd0, run, link_reset, dp_reset};
             STATUS:        read_value = {25'd0, active_buffer, inactive_clean, init_done, clear_busy, link_up,
                                          accumulating, locked};
-            FLAGS:         read_value = {26'd0, flags};
+            FLAGS:         read_value = {25'd0, flags};
             IRQ_ENABLE:    read_value = {26'd0, irq_enable};
             BUNCH_OFFSET:  read_value = {20'd0, bunch_offset};
             PERIOD_ORBITS: read_value = {19'd0, period_orbits};
