// Generated from commit d01d133 by scripts/reference_2_0.sh, not to be edited
// Reset synchronizer: asserted at once, released after two clock edges
module reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_n_out
);

    logic stage1_reg;
    logic stage2_reg;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_reg <= 1'b0;
            stage2_reg <= 1'b0;
        end else begin
            stage1_reg <= 1'b1;
            stage2_reg <= stage1_reg;
        end
    end

    // Scan shifts through these flops, so test mode takes the clear from
    // the input directly and no shifted 0 can clear the domain.
    test_mux u_bypass (
        .func_in (stage2_reg),
        .test_in (rst_n),
        .select  (test_mode),
        .out     (rst_n_out)
    );

endmodule
