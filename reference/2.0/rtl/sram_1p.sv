// Generated from commit d01d133 by scripts/reference_2_0.sh, not to be edited
// Single-port 512x32 SRAM with registered read data and BIST compare
module sram_1p (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [8:0]  addr,
    input  logic [31:0] din,
    output logic [31:0] dout,

    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [8:0]  bist_addr,
    input  logic        bist_data,
    input  logic        bist_check,
    input  logic        bist_expect,
    input  logic        bist_clear,
    output logic        bist_fail
);

    logic [31:0] ram_dout;

    // Shift fills the enable registers with chain data, so A_MEN is held low
    // while scan_en is high and the array keeps its words. mbist gates
    // bist_men the same way.
    RM_IHPSG13_1P_512x32_c2_bm_bist u_ram (
        .A_CLK       (clk),
        .A_MEN       (men & ~scan_en),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (ram_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  ({32{bist_data}}),
        .A_BIST_BM   ({32{1'b1}})
    );

    // The macro holds A_DOUT between reads, so this register loads every
    // cycle and nothing sits between the pins and its D inputs.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dout <= '0;
        end else begin
            dout <= ram_dout;
        end
    end

    // BIST compare
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail <= 1'b0;
        end else if (bist_clear) begin
            bist_fail <= 1'b0;
        end else if (bist_check && dout != {32{bist_expect}}) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
