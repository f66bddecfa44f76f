// Generated from commit d01d133 by scripts/reference_2_0.sh, not to be edited
// Test-mode select of a reset, one kit cell so that case analysis cuts it
module test_mux (
    input  logic func_in,
    input  logic test_in,
    input  logic select,
    output logic out
);

    sg13g2_mux2_1 u_mux (
        .X  (out),
        .A0 (func_in),
        .A1 (test_in),
        .S  (select)
    );

endmodule
