// Generated from commit d01d133 by scripts/reference_2_0.sh, not to be edited
// Divided clocks evt_clk = clk / 2 and ccd_clk = clk / 4, with test muxes
module clock_divider (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic evt_clk,
    output logic ccd_clk,
    output logic evt_phase,
    output logic ccd_phase_enable
);

    logic [1:0] divider_reg;
    logic [1:0] phase_reg;

    // The logic reads a copy of the count, so the divider flops drive
    // nothing but the clock muxes.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divider_reg <= 2'd0;
            phase_reg <= 2'd0;
        end else begin
            divider_reg <= divider_reg + 2'd1;
            phase_reg <= phase_reg + 2'd1;
        end
    end

    // Last clk cycle before a rising edge
    assign evt_phase = ~phase_reg[0];
    assign ccd_phase_enable = ~phase_reg[1] & phase_reg[0];

    // Generated clocks are defined on these mux outputs
    clock_mux u_evt_mux (
        .clk_func (divider_reg[0]),
        .clk_test (clk),
        .select   (test_mode),
        .clk_out  (evt_clk)
    );

    clock_mux u_ccd_mux (
        .clk_func (divider_reg[1]),
        .clk_test (clk),
        .select   (test_mode),
        .clk_out  (ccd_clk)
    );

endmodule
