// Generated from commit d01d133 by scripts/reference_2_0.sh, not to be edited
// Two-port 512x32 SRAM, port A writes and port B reads
module sram_2p (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        wen_a,
    input  logic [8:0]  addr_a,
    input  logic [31:0] din_a,

    input  logic        ren_b,
    input  logic [8:0]  addr_b,
    output logic [31:0] dout_b,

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

    logic [31:0] ram_dout_a;
    logic [31:0] ram_dout_b;

    // Both memory enables are held low in scan shift, as in sram_1p. The
    // write and read enables that share their nets stay as they are.
    RM_IHPSG13_2P_512x32_c2_bm_bist u_ram (
        .A_CLK       (clk),
        .A_MEN       (wen_a & ~scan_en),
        .A_WEN       (wen_a),
        .A_REN       (1'b0),
        .A_ADDR      (addr_a),
        .A_DIN       (din_a),
        .A_DLY       (1'b1),
        .A_DOUT      (ram_dout_a),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men & bist_wen),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  ({32{bist_data}}),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (ren_b & ~scan_en),
        .B_WEN       (1'b0),
        .B_REN       (ren_b),
        .B_ADDR      (addr_b),
        .B_DIN       ('0),
        .B_DLY       (1'b1),
        .B_DOUT      (ram_dout_b),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (bist_men & bist_ren),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (bist_ren),
        .B_BIST_ADDR (bist_addr),
        .B_BIST_DIN  ('0),
        .B_BIST_BM   ({32{1'b1}})
    );

    // Port B read data, straight from the pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dout_b <= '0;
        end else begin
            dout_b <= ram_dout_b;
        end
    end

    // BIST compare
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail <= 1'b0;
        end else if (bist_clear) begin
            bist_fail <= 1'b0;
        end else if (bist_check && dout_b != {32{bist_expect}}) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
