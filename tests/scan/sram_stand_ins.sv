// SRAM macros for the scan test: read data held at 0, enable edges counted
// The memories are tested by BIST, not by the chains. The kit's models read X
// from unwritten words, which the capture would load into the chains.

// Edges of one enable pin while the bench holds scan_en high. Counting
// starts enable_settle_ns after scan_en rises, because a gated enable falls
// that much later: the largest delay from scan_en to an enable pin, or, at
// zero delay, the one time step in which scan_en rises. Clock edges that find
// the enable unknown are counted apart.
module sram_enable_edges #(
    parameter string PIN = "A_MEN"
) (
    input clk,
    input enable
);
  int unsigned edges = 0;
  int unsigned unknown = 0;
  realtime scan_since = 0.0;
  logic last = 1'bx;

  always @(scan_shift_tb.scan_en)
    if (scan_shift_tb.scan_en === 1'b1) scan_since = $realtime;

  function automatic bit counting();
    return scan_shift_tb.scan_en === 1'b1 && $realtime > scan_since + scan_shift_tb.enable_settle_ns;
  endfunction

  always @(enable) begin
    if (counting() && !$isunknown(last) && !$isunknown(enable) && enable !== last)
      edges++;
    if (!$isunknown(enable)) last = enable;
  end

  always @(posedge clk)
    if (counting() && $isunknown(enable)) unknown++;

  final $display("SRAM_ENABLE %m pin %s edges %0d unknown %0d", PIN, edges, unknown);
endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM
);
  assign A_DOUT = '0;

  sram_enable_edges #(.PIN("A_MEN")) u_a_men (.clk(A_CLK), .enable(A_MEN));
  sram_enable_edges #(.PIN("A_BIST_MEN")) u_a_bist_men (.clk(A_BIST_CLK), .enable(A_BIST_MEN));
endmodule

module RM_IHPSG13_2P_512x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM,
    input         B_CLK,
    input         B_MEN,
    input         B_WEN,
    input         B_REN,
    input  [8:0]  B_ADDR,
    input  [31:0] B_DIN,
    input         B_DLY,
    output [31:0] B_DOUT,
    input  [31:0] B_BM,
    input         B_BIST_CLK,
    input         B_BIST_EN,
    input         B_BIST_MEN,
    input         B_BIST_WEN,
    input         B_BIST_REN,
    input  [8:0]  B_BIST_ADDR,
    input  [31:0] B_BIST_DIN,
    input  [31:0] B_BIST_BM
);
  assign A_DOUT = '0;
  assign B_DOUT = '0;

  sram_enable_edges #(.PIN("A_MEN")) u_a_men (.clk(A_CLK), .enable(A_MEN));
  sram_enable_edges #(.PIN("B_MEN")) u_b_men (.clk(B_CLK), .enable(B_MEN));
  sram_enable_edges #(.PIN("A_BIST_MEN")) u_a_bist_men (.clk(A_BIST_CLK), .enable(A_BIST_MEN));
  sram_enable_edges #(.PIN("B_BIST_MEN")) u_b_bist_men (.clk(B_BIST_CLK), .enable(B_BIST_MEN));
endmodule
