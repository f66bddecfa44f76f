// Generated from commit d01d133 by scripts/reference_2_0.sh, not to be edited
// Clock select, one kit cell
module clock_mux (
    input  logic clk_func,
    input  logic clk_test,
    input  logic select,
    output logic clk_out
);

    sg13g2_mux2_1 u_mux (
        .X  (clk_out),
        .A0 (clk_func),
        .A1 (clk_test),
        .S  (select)
    );

endmodule
