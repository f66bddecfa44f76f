diff --git a/rtl/bias_map.sv b/rtl/bias_map.sv
index 39809ed..3fe84c8 100644
--- a/rtl/bias_map.sv
+++ b/rtl/bias_map.sv
@@ -7,6 +7,7 @@ module bias_map #(
 ) (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        scan_en,
 
     input  logic [PORTS-1:0] lane_req,
     input  logic [8:0]       lane_column [PORTS],
@@ -93,6 +94,7 @@ module bias_map #(
     sram_1p u_ram (
         .clk         (clk),
         .rst_n       (rst_n),
+        .scan_en     (scan_en),
         .men         (lane_read | spi_grant),
         .wen         (spi_grant & spi_pending_write),
         .ren         (lane_read | (spi_grant & !spi_pending_write)),
diff --git a/rtl/fep_core.sv b/rtl/fep_core.sv
index c82e09a..4753d24 100644
--- a/rtl/fep_core.sv
+++ b/rtl/fep_core.sv
@@ -238,7 +238,7 @@ module fep_core #(
         .bist_busy   (bist_busy),
         .bist_done   (bist_done),
         .bist_en     (bist_en),
-        .bist_men    (bist_men),
+        .bist_men_out(bist_men),
         .bist_wen    (bist_wen),
         .bist_ren    (bist_ren),
         .bist_addr   (bist_addr),
@@ -340,6 +340,7 @@ module fep_core #(
         ) u_bias (
             .clk         (clk),
             .rst_n       (clk_rst_n),
+            .scan_en     (scan_en),
             .lane_req    (map_lane_req[b]),
             .lane_column (map_lane_column[b]),
             .lane_word   (map_lane_word[b]),
@@ -398,6 +399,7 @@ module fep_core #(
     sram_2p u_fifo (
         .clk         (clk),
         .rst_n       (clk_rst_n),
+        .scan_en     (scan_en),
         .wen_a       (fifo_wen_a),
         .addr_a      (fifo_addr_a),
         .din_a       (fifo_din_a),
diff --git a/rtl/lane.sv b/rtl/lane.sv
index c344418..d442877 100644
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -433,6 +433,7 @@ module lane #(
         sram_1p u_lb (
             .clk         (clk),
             .rst_n       (rst_n),
+            .scan_en     (scan_en),
             .men         (line_men[j]),
             .wen         (line_wen[j]),
             .ren         (line_ren[j]),
diff --git a/rtl/mbist.sv b/rtl/mbist.sv
index b6b8193..15911d8 100644
--- a/rtl/mbist.sv
+++ b/rtl/mbist.sv
@@ -13,7 +13,7 @@ module mbist (
     output logic       bist_done,
 
     output logic       bist_en,
-    output logic       bist_men,
+    output logic       bist_men_out,
     output logic       bist_wen,
     output logic       bist_ren,
     output logic [8:0] bist_addr,
@@ -76,6 +76,10 @@ module mbist (
     logic [1:0] drain_count;
     logic       check_delay;
     logic       expect_delay;
+    logic       bist_men;
+
+    // Memory enable to the wrappers, low in scan shift
+    assign bist_men_out = bist_men & ~scan_en;
 
     always_ff @(posedge bist_clk or negedge rst_n) begin
         if (!rst_n) begin
diff --git a/rtl/sram_1p.sv b/rtl/sram_1p.sv
index e27abe0..2bb73be 100644
--- a/rtl/sram_1p.sv
+++ b/rtl/sram_1p.sv
@@ -2,6 +2,7 @@
 module sram_1p (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        scan_en,
 
     input  logic        men,
     input  logic        wen,
@@ -24,9 +25,12 @@ module sram_1p (
 
     logic [31:0] ram_dout;
 
+    // Shift fills the enable registers with chain data, so A_MEN is held low
+    // while scan_en is high and the array keeps its words. mbist gates
+    // bist_men the same way.
     RM_IHPSG13_1P_512x32_c2_bm_bist u_ram (
         .A_CLK       (clk),
-        .A_MEN       (men),
+        .A_MEN       (men & ~scan_en),
         .A_WEN       (wen),
         .A_REN       (ren),
         .A_ADDR      (addr),
diff --git a/rtl/sram_2p.sv b/rtl/sram_2p.sv
index 83a449b..fc6e0a5 100644
--- a/rtl/sram_2p.sv
+++ b/rtl/sram_2p.sv
@@ -2,6 +2,7 @@
 module sram_2p (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        scan_en,
 
     input  logic        wen_a,
     input  logic [8:0]  addr_a,
@@ -26,9 +27,11 @@ module sram_2p (
     logic [31:0] ram_dout_a;
     logic [31:0] ram_dout_b;
 
+    // Both memory enables are held low in scan shift, as in sram_1p. The
+    // write and read enables that share their nets stay as they are.
     RM_IHPSG13_2P_512x32_c2_bm_bist u_ram (
         .A_CLK       (clk),
-        .A_MEN       (wen_a),
+        .A_MEN       (wen_a & ~scan_en),
         .A_WEN       (wen_a),
         .A_REN       (1'b0),
         .A_ADDR      (addr_a),
@@ -45,7 +48,7 @@ module sram_2p (
         .A_BIST_DIN  ({32{bist_data}}),
         .A_BIST_BM   ({32{1'b1}}),
         .B_CLK       (clk),
-        .B_MEN       (ren_b),
+        .B_MEN       (ren_b & ~scan_en),
         .B_WEN       (1'b0),
         .B_REN       (ren_b),
         .B_ADDR      (addr_b),
