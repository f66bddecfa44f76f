// SRAM port accesses in the activity window, bound into the macro models

// The first span with BIST_EN high on any macro, so that a first run can find
// the window of one whole March pass
package sram_access_window;
  int bist_ports_on = 0;
  realtime bist_from = -1.0;
  realtime bist_to = -1.0;
  bit window_printed = 1'b0;
  bit stop_set = 1'b0;
endpackage

module sram_port_access #(
  parameter string PORT = "A"
) (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren,
  input logic bist_clk,
  input logic bist_en,
  input logic bist_men,
  input logic bist_wen,
  input logic bist_ren
);
  import sram_access_window::*;

  realtime from_ns = 0.0;
  realtime to_ns = 1.0e15;
  longint unsigned counts[2][8];
  longint unsigned unknown = 0;
  bit bist_on = 1'b0;

  initial begin
    void'($value$plusargs("activity_from_ns=%f", from_ns));
    void'($value$plusargs("activity_to_ns=%f", to_ns));
    foreach (counts[mode, state]) counts[mode][state] = 0;
  end

  // With +activity_stop the run ends with the window, so that the activity
  // file ends there too.
  initial
    if (!stop_set && $test$plusargs("activity_stop")) begin
      stop_set = 1'b1;
      #(to_ns - $realtime);
      $finish;
    end

  function automatic bit inside_window();
    return $realtime >= from_ns && $realtime < to_ns;
  endfunction

  // Clock edges by the state of MEN, WEN and REN on the pins the macro takes,
  // the BIST pins while BIST_EN is high. The index holds MEN, WEN, REN from
  // the high bit down.
  always @(posedge clk)
    if (bist_en !== 1'b1 && inside_window()) begin
      if ($isunknown({bist_en, men, wen, ren})) unknown++;
      else counts[0][{men, wen, ren}]++;
    end

  always @(posedge bist_clk)
    if (bist_en === 1'b1 && inside_window()) begin
      if ($isunknown({bist_men, bist_wen, bist_ren})) unknown++;
      else counts[1][{bist_men, bist_wen, bist_ren}]++;
    end

  always @(bist_en)
    if ((bist_en === 1'b1) != bist_on) begin
      bist_on = bist_en === 1'b1;
      if (bist_on) begin
        if (bist_ports_on == 0 && bist_from < 0) bist_from = $realtime;
        bist_ports_on++;
      end else begin
        bist_ports_on--;
        if (bist_ports_on == 0 && bist_from >= 0 && bist_to < 0) bist_to = $realtime;
      end
    end

  final begin
    for (int mode = 0; mode < 2; mode++)
      for (int state = 0; state < 8; state++)
        if (counts[mode][state] != 0)
          $display("ACTIVITY sram %m port %s pins %s men %0d wen %0d ren %0d cycles %0d", PORT,
                   mode ? "bist" : "main", state[2], state[1], state[0], counts[mode][state]);
    if (unknown != 0) $display("ACTIVITY sram %m port %s unknown %0d", PORT, unknown);
    if (!window_printed && bist_to >= 0) begin
      window_printed = 1'b1;
      $display("ACTIVITY bist_window %.3f %.3f", bist_from, bist_to);
    end
  end
endmodule

bind RM_IHPSG13_1P_512x32_c2_bm_bist sram_port_access #(.PORT("A")) u_access_a (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN),
  .bist_clk(A_BIST_CLK), .bist_en(A_BIST_EN),
  .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist sram_port_access #(.PORT("A")) u_access_a (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN),
  .bist_clk(A_BIST_CLK), .bist_en(A_BIST_EN),
  .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist sram_port_access #(.PORT("B")) u_access_b (
  .clk(B_CLK), .men(B_MEN), .wen(B_WEN), .ren(B_REN),
  .bist_clk(B_BIST_CLK), .bist_en(B_BIST_EN),
  .bist_men(B_BIST_MEN), .bist_wen(B_BIST_WEN), .bist_ren(B_BIST_REN)
);
