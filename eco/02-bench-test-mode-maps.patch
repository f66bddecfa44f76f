diff --git a/tb/neva_fep_tb.sv b/tb/neva_fep_tb.sv
index e459f47..247916d 100644
--- a/tb/neva_fep_tb.sv
+++ b/tb/neva_fep_tb.sv
@@ -53,6 +53,9 @@ module neva_fep_tb;
   // later), so the tags are delayed by 14 clk cycles, about 122 ns.
   localparam int TAG_DELAY_CYCLES = 14;
 
+  // Scan shift of the test_mode run: its clk cycles and the words of each map
+  localparam int SHIFT_CYCLES = 400, SHIFT_COLUMNS = 32;
+
   localparam real SPI_HALF = 50.0;
   localparam int TAG_DISCARD = 0;
   localparam int TAG_BASELINE = 1;
@@ -248,6 +251,7 @@ module neva_fep_tb;
   int adc_slot;
   bit adc_skip_syncs;
   bit board_quiet;
+  bit board_off;
   bit set_parity;
 
   // Each window level alternates by this much above and below it from one
@@ -262,6 +266,7 @@ module neva_fep_tb;
     adc_slot = 0;
     adc_skip_syncs = 0;
     board_quiet = 0;
+    board_off = 0;
     set_parity = 0;
     foreach (baseline_swing[channel, row, column]) begin
       baseline_swing[channel][row][column] = 0;
@@ -344,8 +349,10 @@ module neva_fep_tb;
     sync = adc_slot == 0 && !(adc_skip_syncs && board_random() % 16 == 0);
     delay = 1.0 + 0.1 * (board_random() % 36);
     #(delay);
-    adc_data = board_quiet ? 16'd0 : set_sent[adc_slot];
-    adc_sync = sync && !board_quiet;
+    if (!board_off) begin
+      adc_data = board_quiet ? 16'd0 : set_sent[adc_slot];
+      adc_sync = sync && !board_quiet;
+    end
     adc_slot = (adc_slot + 1) % 8;
   end
 
@@ -2174,6 +2181,13 @@ module neva_fep_tb;
 
   // ------------------------------------------------------------ test mode
 
+  // Bias map word written before the scan shift of the test_mode run
+  function automatic logic [31:0] shift_pattern(int map, int column);
+    logic [15:0] half;
+    half = {3'b101, 2'(map), 2'b01, 9'(column)};
+    return {half, ~half};
+  endfunction
+
   // The interface gives the reset values of the ports and registers, and in
   // test mode the scan outputs on evt_data. The bench enters test mode in
   // traffic with adc_data at 0, so that the scan path carries 0 as well, and
@@ -2259,6 +2273,59 @@ module neva_fep_tb;
     if (value !== packets_received - packets_mark || value == 0)
       fail($sformatf("EVENT_COUNT %0d after test mode, %0d packets received", value,
                      packets_received - packets_mark));
+
+    // Scan shift must leave the bias maps as written. The shift ends with
+    // rst_n asserted while scan_en is still high, because a capture cycle
+    // from the shifted state could write a map through the functional port.
+    seq_check_on = 0;
+    set_control(0, 0, 0);
+    for (int map = 0; map < fep_model::map_count; map++) begin
+      for (int column = 0; column < SHIFT_COLUMNS; column++)
+        spi_words[column] = shift_pattern(map, column);
+      spi_transfer(0, A_BIAS + 512 * map, SHIFT_COLUMNS, -1);
+    end
+
+    receiver_on = 0;
+    board_off = 1;
+    @(negedge clk);
+    test_mode = 1;
+    @(negedge clk);
+    scan_en = 1;
+    repeat (SHIFT_CYCLES) begin
+      @(negedge clk);
+      {adc_sync, adc_data} = 17'(random_word());
+    end
+    rst_n = 0;
+    rx_index = 0;
+    #(40.0);
+    scan_en = 0;
+    adc_sync = 0;
+    adc_data = 0;
+    #(20.0);
+    test_mode = 0;
+    #(40.0);
+    rst_n = 1;
+    board_off = 0;
+    receiver_on = 1;
+    #100.0;
+    spi_idle_from = 0;
+
+    for (int map = 0; map < fep_model::map_count; map++) begin
+      int changed;
+      int first;
+      changed = 0;
+      first = -1;
+      spi_transfer(1, A_BIAS + 512 * map, SHIFT_COLUMNS, -1);
+      for (int column = 0; column < SHIFT_COLUMNS; column++)
+        if (spi_read_words[column] !== shift_pattern(map, column)) begin
+          changed++;
+          if (first < 0)
+            first = column;
+        end
+      if (changed != 0)
+        fail($sformatf("bias map %0d: %0d of %0d words changed in scan shift, column %0d reads %h, written %h",
+                       map, changed, SHIFT_COLUMNS, first, spi_read_words[first], shift_pattern(map, first)));
+    end
   endtask
 
   initial begin
