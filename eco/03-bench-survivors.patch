diff --git a/tb/neva_fep_tb.sv b/tb/neva_fep_tb.sv
index 247916d..bd064b2 100644
--- a/tb/neva_fep_tb.sv
+++ b/tb/neva_fep_tb.sv
@@ -377,23 +377,27 @@ module neva_fep_tb;
   endfunction
 
   // Pixel body of eight steps. The board shows a level for two periods
-  // before and after each tagged window, so that no tagged sample catches a
-  // level change whatever the ADC phase. Short windows are padded to the
-  // shortest pixel, 36 periods, which the lanes are budgeted for.
-  function automatic void pixel_body(int first, int baseline_periods, int signal_periods);
+  // before and after each tagged window unless told otherwise, so that no
+  // tagged sample catches a level change whatever the ADC phase. Short
+  // windows are padded to the shortest pixel, 36 periods, which the lanes are
+  // budgeted for.
+  function automatic void pixel_body(int first, int baseline_periods, int signal_periods,
+                                     int guard_periods = 2);
     int transfer_periods;
-    transfer_periods = 26 - baseline_periods - signal_periods;
+    transfer_periods = 34 - 4 * guard_periods - baseline_periods - signal_periods;
     if (transfer_periods < 2)
       transfer_periods = 2;
-    fep_model::seq_table[first] = step_entry(first, 1 << P_BASE, TAG_DISCARD, 0, 0, 0, 0, 2, 0, 0);
+    fep_model::seq_table[first] = step_entry(first, 1 << P_BASE, TAG_DISCARD, 0, 0, 0, 0, guard_periods, 0, 0);
     fep_model::seq_table[first + 1] = step_entry(first + 1, 1 << P_BASE, TAG_BASELINE, 0, 0, 0, 0,
                                                  baseline_periods, 0, 0);
-    fep_model::seq_table[first + 2] = step_entry(first + 2, 1 << P_BASE, TAG_DISCARD, 0, 0, 0, 0, 2, 0, 0);
+    fep_model::seq_table[first + 2] = step_entry(first + 2, 1 << P_BASE, TAG_DISCARD, 0, 0, 0, 0, guard_periods,
+                                                 0, 0);
     fep_model::seq_table[first + 3] = step_entry(first + 3, 0, TAG_DISCARD, 0, 0, 0, 1, transfer_periods, 0, 0);
-    fep_model::seq_table[first + 4] = step_entry(first + 4, 1 << P_SIG, TAG_DISCARD, 0, 0, 0, 0, 2, 0, 0);
+    fep_model::seq_table[first + 4] = step_entry(first + 4, 1 << P_SIG, TAG_DISCARD, 0, 0, 0, 0, guard_periods, 0, 0);
     fep_model::seq_table[first + 5] = step_entry(first + 5, 1 << P_SIG, TAG_SIGNAL, 0, 0, 0, 0,
                                                  signal_periods, 0, 0);
-    fep_model::seq_table[first + 6] = step_entry(first + 6, 1 << P_SIG, TAG_DISCARD, 0, 0, 0, 0, 2, 0, 0);
+    fep_model::seq_table[first + 6] = step_entry(first + 6, 1 << P_SIG, TAG_DISCARD, 0, 0, 0, 0, guard_periods,
+                                                 0, 0);
     fep_model::seq_table[first + 7] = step_entry(first + 7, 1 << P_PIX, TAG_DISCARD, 1, 0, 0, 0, 2,
                                                  first, 1);
   endfunction
@@ -2074,6 +2078,31 @@ module neva_fep_tb;
     wait_holding();
     drain(2000.0);
     check_register(A_EVENT_COUNT, packets_received - packets_mark, "EVENT_COUNT after recovery");
+
+    // A test_mode pulse with rst_n high and the pipeline idle clears nothing.
+    // It stays under 56 clk cycles with spi_mosi low, so that the SPI frame
+    // logic, which runs on clk in test mode, completes no word.
+    read_register(A_STATUS, value);
+    @(negedge clk);
+    test_mode = 1;
+    repeat (40)
+      @(negedge clk);
+    test_mode = 0;
+
+    // Hold spi_cs_n high for a while after test_mode falls, because only
+    // then does the frame logic clear. A frame started in the same instant
+    // would go on from the bits taken in test mode in one simulator and
+    // start clean in another.
+    spi_idle_from = $realtime;
+    check_status(value[5:0], 6'b111111, "after a test_mode pulse");
+    check_register(A_EVENT_COUNT, packets_received - packets_mark, "EVENT_COUNT after a test_mode pulse");
+
+    // and the next frame is processed as before
+    work(DO_TRAFFIC);
+    start_frame(0);
+    wait_holding();
+    drain(2000.0);
+    check_register(A_EVENT_COUNT, packets_received - packets_mark, "EVENT_COUNT after test mode");
   endtask
 
   // ------------------------------------------------------------- marks run
@@ -2120,6 +2149,12 @@ module neva_fep_tb;
     fep_model::stretch_add = 4;
     fep_model::stretch_modulus = 5;
     directed_frame(4, 5, 12, 12, 12, 12, 4);
+
+    // Guards of one period, about 35 ns on each side of a window. With the
+    // board's latency centered below, a tag moment 60 ns off lets a set
+    // sampled at another level into the window.
+    pixel_body(1, 12, 12, 1);
+    pixel_body(13, 12, 12, 1);
     fep_model::seq_table[24] = step_entry(24, 1 << P_PIX, TAG_DISCARD, 1, 0, 0, 0, 1, 0, 0);
     fep_model::seq_table[25] = step_entry(25, 1 << P_ROW, TAG_DISCARD, 0, 1, 0, 0, 1, 1, 2);
     fep_model::seq_table[26] = step_entry(26, 1 << P_HOLD, TAG_DISCARD, 0, 0, 0, 0, 1, 0, 3);
@@ -2144,7 +2179,9 @@ module neva_fep_tb;
       work(DO_IMAGE, offset, 20000, 40000);
       load_settings();
       load_bias(frame_columns);
-      board_delay = (tag_delay - TAG_DELAY_CYCLES) * clk_period;
+      // TAG_DELAY_CYCLES gives each set the tag of the phases 39 ns before
+      // the board sampled it, so here the board follows them that much later.
+      board_delay = (tag_delay - TAG_DELAY_CYCLES) * clk_period + 39.0;
       for (int frame = 0; frame < frames; frame++) begin
         work(DO_FRAME, model_frame);
         model_frame = (model_frame + 1) % 4;
