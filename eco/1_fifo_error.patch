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
diff -ru a/tb/lumi_model_pkg.sv b/tb/lumi_model_pkg.sv
--- a/tb/lumi_model_pkg.sv
+++ b/tb/lumi_model_pkg.sv
@@ -47,12 +47,13 @@
   localparam int QUAD_WINDOW_SIZE   = 'h4000;
 
   // REVISION
-  // A metal-only revision changes the low byte without an RTL change, so a run of such a chip gives it as
+  // The low byte is drawn in metal, so a run of another metal-only revision of the chip gives it as
   // +metal_revision=N.
-  localparam logic [7:0] BASE_REVISION = 8'd1;
+  localparam logic [7:0] BASE_REVISION  = 8'd1;
+  localparam logic [7:0] METAL_REVISION = 8'd1;
 
   function automatic logic [7:0] metal_revision();
-    int unsigned value = 0;
+    int unsigned value = METAL_REVISION;
     void'($value$plusargs("metal_revision=%d", value));
     return 8'(value);
   endfunction
@@ -68,6 +69,7 @@
   localparam int FLAG_STALE_RELEASE = 3;
   localparam int FLAG_BUS_ERROR     = 4;
   localparam int FLAG_BLOCKED_READ  = 5;
+  localparam int FLAG_FIFO_ERROR    = 6;
 
   // CONTROL VALUES AND STATUS BITS
   localparam logic [31:0] CONTROL_DP_RESET   = 32'h1;
@@ -363,7 +365,7 @@
     bit          dp_reset;
     bit          link_reset;
     bit          run;
-    logic [5:0]  flags;
+    logic [6:0]  flags;
     logic [5:0]  irq_enable;
     int unsigned bunch_offset;
     int unsigned period_orbits;
@@ -473,7 +475,7 @@
     endfunction
 
     function bit irq();
-      return |(flags & irq_enable);
+      return |(flags[5:0] & irq_enable);
     endfunction
 
     function void cycle();
@@ -510,6 +512,7 @@
     // FIFO overflow or underflow
     function void link_fault();
       link_error();
+      flags[FLAG_FIFO_ERROR] = 1;
     endfunction
 
     // Period numbers run from 1 to 65,535 and start again at 1
@@ -655,7 +658,7 @@
           return RESP_OKAY;
         end
         FLAGS: begin
-          flags &= ~data[5:0];
+          flags &= ~data[6:0];
           return RESP_OKAY;
         end
         IRQ_ENABLE: begin
diff -ru a/tb/lumi_top_tb.sv b/tb/lumi_top_tb.sv
--- a/tb/lumi_top_tb.sv
+++ b/tb/lumi_top_tb.sv
@@ -16,11 +16,15 @@
   localparam int  RELEASE_GUARD  = 10;         // crossings written this soon after a link reset ends are not modelled
   localparam int  MAX_SLOTS      = 160;
   localparam int  MAX_BURST      = 16;
+  localparam real PAUSE_NS       = 60.0;       // adc_clk pause that underflows the FIFO
 
   // STATUS bits that the model times exactly; the others are checked where they cannot be changing
   localparam logic [31:0] STATUS_STABLE = 32'h0000_0043;
   localparam logic [31:0] CLEAR_BITS    = (1 << STATUS_CLEAR_BUSY) | (1 << STATUS_CLEAN);
 
+  // FLAGS bits that a FIFO overflow or underflow sets
+  localparam logic [31:0] FAULT_FLAGS   = (1 << FLAG_FIFO_ERROR) | (1 << FLAG_LINK_ERROR);
+
   localparam int EVENT_WRITE = 0;
   localparam int EVENT_READ  = 1;
   localparam int EVENT_FAULT = 2;
@@ -167,6 +171,7 @@
   real          adc_fast_ns = 0.0;
   int           adc_run_length = 0;                // runs of this many crossings 2 and 3 cycles apart
   longint       adc_stop_index = -1;               // adc_clk stays low after the falling edge of this crossing
+  longint       adc_pause_index = -1;              // crossing after which adc_clk pauses for PAUSE_NS
   bit           adc_stopped = 0;
 
   function automatic logic [7:0] encode_charge(int charge);
@@ -642,6 +647,8 @@
       #(settle_delay(1.0, 5.0, source_random));
       adc_level = adc_rise_pins(codes);
       adc_orbit = orbit_bits[1];
+      if (crossing_codes.size() - 1 == adc_pause_index)
+        adc_extra_delay = PAUSE_NS;
       if (adc_extra_delay > 0.0)
         adc_gap_index = crossing_codes.size() - 1;
       edge_time += half + adc_extra_delay;
@@ -897,6 +904,13 @@
   always @(posedge irq)
     irq_rise_cycle = core_cycle;
 
+  // irq must not rise while this is set
+  bit irq_quiet = 0;
+
+  always @(posedge irq)
+    if (irq_quiet)
+      fail("irq rose from FIFO_ERROR, which has no enable");
+
   always @(negedge adc_clk)
     last_fall_time = $realtime;
 
@@ -1142,7 +1156,7 @@
     // SEQUENCE HELPERS
     // Start a frame so that the bus access of the given bit lands the given cycles after crossing index is
     // popped: bit 63 is the word of a one-word write, bit 31 the first word of a read
-    task wait_frame_for(longint index, int cycles_after, int bit_index = 63);
+    task wait_frame_for(longint index, real cycles_after, int bit_index = 63);
       real frame_ns = CS_LEAD_NS + 10.0 + real'(bit_index) * 2.0 * SCK_HALF_NS + AXI_LATENCY * period_ns;
       real target = crossing_time(index) + (POP_LATENCY + cycles_after) * period_ns - frame_ns;
       wait_until_time(target);
@@ -1276,6 +1290,72 @@
       check_register(STATUS, "STATUS after the release", STATUS_STABLE);
     endtask
 
+    // FIFO_ERROR AGAINST A CLEARING WRITE
+    // A pause of adc_clk underflows the FIFO, which sets LINK_ERROR and FIFO_ERROR in the same cycle. A write that
+    // clears both is stepped by half a cycle through the cycles around the fault, so that some step meets it in its
+    // own cycle, where both must stay set. Every step must therefore read both flags alike. A write takes effect only
+    // at a clk_axi edge, every second core cycle, while the fault moves by half a core cycle from one crossing to the
+    // next, so the pause follows each crossing of four in turn at every write time. The chip holds DP_RESET and
+    // nothing else sets a flag, so with every enable but LINK_ERROR's irq must stay low.
+    task fifo_error_sweep();
+      localparam int STEPS = 24;
+      logic [31:0] value;
+      int          kept = 0;
+      string       outcomes = "";
+      clear_flags(32'h7F);
+      write_register(IRQ_ENABLE, ~(32'h1 << FLAG_LINK_ERROR));
+      read_register(IRQ_ENABLE, value, '1, "IRQ_ENABLE after a write of all but LINK_ERROR");
+      expect_value("IRQ_ENABLE after a write of all but LINK_ERROR", value, 32'h3B);
+      wait_cycles(4);
+      if (irq !== 1'b0)
+        fail("irq high with FLAGS clear");
+      irq_quiet = 1;
+
+      for (int step = 0; step < STEPS; step++) begin
+        longint pause = crossing_codes.size() + 320;
+        longint landing;
+        pause += (step - pause % 4 + 4) % 4;
+        adc_pause_index = pause;
+        wait_frame_for(pause, -7.5 + 0.5 * (step / 4));
+        write_register(FLAGS, FAULT_FLAGS);
+        wait_crossing(pause);
+        schedule_fault(crossing_cycle[pause] + POP_LATENCY + 4, SPREAD);
+        landing = spi_word_cycle[0] + AXI_LATENCY - crossing_cycle[pause] - POP_LATENCY;
+        read_register(FLAGS, value, '1, "FLAGS after a clearing write near a FIFO underflow");
+        checks++;
+        if ($isunknown(value & FAULT_FLAGS) || value[FLAG_FIFO_ERROR] != value[FLAG_LINK_ERROR])
+          fail($sformatf("FLAGS %h after a clearing write %0d cycles after the pop before a pause: %s", value, landing,
+                         "LINK_ERROR and FIFO_ERROR differ"));
+        if (value[FLAG_FIFO_ERROR] === 1'b1)
+          kept++;
+        outcomes = {outcomes, $sformatf(" %0d:%0d", landing, value[FLAG_FIFO_ERROR])};
+      end
+      adc_pause_index = -1;
+      $display("link: FIFO_ERROR after clearing writes, by cycle after the pop before the pause:%s", outcomes);
+      if (kept == 0 || kept == STEPS)
+        fail($sformatf("bench: %0d of %0d clearing writes left FIFO_ERROR set, the steps missed the fault", kept,
+                       STEPS));
+
+      // FIFO_ERROR alone, with every enable bit written
+      adc_pause_index = crossing_codes.size() + 20;
+      wait_crossing(adc_pause_index);
+      schedule_fault(crossing_cycle[adc_pause_index] + POP_LATENCY + 4, SPREAD);
+      wait_cycles(40);
+      adc_pause_index = -1;
+      read_register(FLAGS, value, '1, "FLAGS after a FIFO underflow");
+      expect_value("LINK_ERROR and FIFO_ERROR after a FIFO underflow", value, FAULT_FLAGS);
+      clear_flags(1 << FLAG_LINK_ERROR);
+      write_register(IRQ_ENABLE, 32'hFFFF_FFFF);
+      read_register(IRQ_ENABLE, value, '1, "IRQ_ENABLE after a write of ones");
+      expect_value("IRQ_ENABLE after a write of ones", value, 32'h3F);
+      wait_cycles(8);
+      read_register(FLAGS, value, '1, "FLAGS with FIFO_ERROR alone");
+      expect_value("FIFO_ERROR alone", value, 1 << FLAG_FIFO_ERROR);
+      irq_quiet = 0;
+      write_register(FLAGS, 1 << FLAG_FIFO_ERROR);
+      write_register(IRQ_ENABLE, irq_mask);
+    endtask
+
     // LINK RESETS
     // One reset cuts an accumulating orbit, the others fall in the same period while nothing accumulates, one of
     // them with the next marker still in the FIFO. The periods after them must be exact. Periods of 4 orbits
@@ -1286,9 +1366,12 @@
       longint reset_index;
       longint marker;
       int     step = 0;
-      watchdog_cycles = 130000;
+      logic [31:0] value;
+      watchdog_cycles = 180000;
       irq_mask = 1 << FLAG_PERIOD_READY;
-      start_chip(ORBITS, 0);
+      start_chip(ORBITS, 0, 1, 0);
+      fifo_error_sweep();
+      run_chip();
 
       reset_index = lock_index + 900 + host_random.range(0, 7);
       link_reset_near(reset_index, "accumulating");
@@ -1301,6 +1384,8 @@
           step++;
         end
       end
+      read_register(FLAGS, value, '1, "FLAGS after link resets");
+      expect_value("LINK_ERROR without FIFO_ERROR after link resets", value, 1 << FLAG_LINK_ERROR, FAULT_FLAGS);
 
       // Two FIFO overflows, each of 30 crossings 12 ns apart, which fill the FIFO about halfway through. The
       // second must be seen as well as the first. The data still meet the capture window at this rate, so no
@@ -1312,8 +1397,20 @@
         schedule_fault(crossing_cycle[crossing_codes.size() - 12] + POP_LATENCY, 2 * SPREAD);
         wait_cycles(40);
         check_register(STATUS, "LOCKED cleared by a FIFO overflow", STATUS_STABLE);
-        check_register(FLAGS, "LINK_ERROR after a FIFO overflow");
-        clear_flags(1 << FLAG_LINK_ERROR);
+        read_register(FLAGS, value, '1, "LINK_ERROR and FIFO_ERROR after a FIFO overflow");
+        expect_value("LINK_ERROR and FIFO_ERROR after a FIFO overflow", value, FAULT_FLAGS, FAULT_FLAGS);
+
+        // FIFO_ERROR is kept by a write of every other bit and cleared by a write of its own
+        if (i == 0) begin
+          clear_flags(~(32'h1 << FLAG_FIFO_ERROR));
+          read_register(FLAGS, value, '1, "FIFO_ERROR after a write of 0 to it");
+          expect_value("FIFO_ERROR kept by a write of 0 to it", value, 1 << FLAG_FIFO_ERROR, '1);
+          clear_flags(1 << FLAG_FIFO_ERROR);
+          read_register(FLAGS, value, '1, "FIFO_ERROR after a write of 1 to it");
+          expect_value("FIFO_ERROR cleared by a write of 1 to it", value, 0, '1);
+        end else begin
+          clear_flags(FAULT_FLAGS);
+        end
       end
 
       // the period with the resets
@@ -1503,6 +1600,7 @@
       clear_flags(1 << FLAG_BUS_ERROR);
       read_register(REVISION, value, '1, "REVISION");
       expect_value("REVISION", value, revision_value());
+      $display("FIGURE revision %0d", value);
       check_register(FLAGS, "no BUS_ERROR after a read of REVISION");
       write_register(REVISION, 32'hFFFF_FFFF);
       check_register(FLAGS, "BUS_ERROR after a write of ones to REVISION");
@@ -1773,7 +1871,7 @@
       read_register(STATUS, value, STATUS_STABLE, "LOCKED cleared by a wrong marker");
       expect_value("LOCKED and ACCUMULATING after a wrong marker", value, 0, LOCK_BITS);
       read_register(FLAGS, value, '1, "LINK_ERROR after a wrong marker");
-      expect_value("LINK_ERROR after a wrong marker", value, 1 << FLAG_LINK_ERROR, 1 << FLAG_LINK_ERROR);
+      expect_value("LINK_ERROR without FIFO_ERROR after a wrong marker", value, 1 << FLAG_LINK_ERROR, FAULT_FLAGS);
       adc_run_length = 0;
 
       // locked again at the next marker, but the open period accumulates nothing more
@@ -1821,7 +1919,7 @@
       read_register(STATUS, value, STATUS_STABLE, "LOCKED cleared by a missing marker");
       expect_value("LOCKED and ACCUMULATING after a missing marker", value, 0, LOCK_BITS);
       read_register(FLAGS, value, '1, "LINK_ERROR after a missing marker");
-      expect_value("LINK_ERROR after a missing marker", value, 1 << FLAG_LINK_ERROR, 1 << FLAG_LINK_ERROR);
+      expect_value("LINK_ERROR without FIFO_ERROR after a missing marker", value, 1 << FLAG_LINK_ERROR, FAULT_FLAGS);
       wait_crossing(missing + BUNCHES + 40);
       read_register(STATUS, value, STATUS_STABLE, "STATUS after the lock that follows a missing marker");
       expect_value("LOCKED after a missing marker", value, 1 << STATUS_LOCKED, 1 << STATUS_LOCKED);
@@ -1833,7 +1931,7 @@
       read_register(STATUS, value, STATUS_STABLE, "LOCKED cleared by a framing error");
       expect_value("LOCKED and ACCUMULATING after a framing error", value, 0, LOCK_BITS);
       read_register(FLAGS, value, '1, "LINK_ERROR after a framing error");
-      expect_value("LINK_ERROR after a framing error", value, 1 << FLAG_LINK_ERROR, 1 << FLAG_LINK_ERROR);
+      expect_value("LINK_ERROR without FIFO_ERROR after a framing error", value, 1 << FLAG_LINK_ERROR, FAULT_FLAGS);
     endtask
 
     // RESETS IN MID-TRAFFIC, AT THEIR SHORTEST, ALONE AND TOGETHER
@@ -1892,6 +1990,8 @@
 
       // everything comes back; a FIFO underflow then stops accumulation at once
       start_chip(2, 0, 0);
+      read_register(FLAGS, value, '1, "FLAGS before a FIFO underflow");
+      expect_value("FIFO_ERROR before a FIFO underflow", value, 0, 1 << FLAG_FIFO_ERROR);
       wait_crossing(lock_index + 1700);
       gap = adc_gap_index;
       adc_extra_delay = 60.0;
@@ -1899,11 +1999,18 @@
       schedule_fault(crossing_cycle[adc_gap_index] + POP_LATENCY + 4, SPREAD);
       wait_cycles(40);
       check_register(STATUS, "LOCKED cleared by a FIFO underflow", STATUS_STABLE);
+      read_register(FLAGS, value, '1, "FLAGS after a FIFO underflow");
+      expect_value("LINK_ERROR and FIFO_ERROR after a FIFO underflow", value, FAULT_FLAGS, FAULT_FLAGS);
       wait_period("PERIOD_READY after the resets");
       check_register(FLAGS, "FLAGS of the period after the resets");
       check_register(PERIOD_INFO, "PERIOD_INFO of the period after the resets");
       read_bunches(chip_bunch(adc_gap_index, lock_index) - 6, 12, "bunches around the underflow");
       read_histograms(0, "period after the resets", 0, 2);
+
+      // rst_n clears FIFO_ERROR
+      pulse_reset(100.0);
+      read_register(FLAGS, value, '1, "FLAGS after rst_n with FIFO_ERROR set");
+      expect_value("FLAGS after rst_n with FIFO_ERROR set", value, 0);
     endtask
 
     // PHASE TABLES
