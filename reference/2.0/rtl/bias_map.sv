// Generated from commit d01d133 by scripts/reference_2_0.sh, not to be edited
// Bias map of two channels with its arbiter. A lane read always takes the
// cycle it asks for and its word comes back 3 cycles later. An SPI access
// waits for the next cycle without a lane read and is acknowledged when
// its read data is at the wrapper output.
module bias_map #(
    parameter int PORTS = 1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [PORTS-1:0] lane_req,
    input  logic [8:0]       lane_column [PORTS],
    output logic [31:0]      lane_word,

    input  logic        spi_req,
    input  logic        spi_write,
    input  logic [8:0]  spi_column,
    input  logic [31:0] spi_wdata,
    output logic        spi_ack,
    output logic [31:0] spi_rdata,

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

    // Lane request registers; with two ports both lanes ask for one column
    logic       lane_read;
    logic [8:0] lane_address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_read    <= 1'b0;
            lane_address <= '0;
        end else begin
            lane_read    <= |lane_req;
            lane_address <= lane_req[0] ? lane_column[0] : lane_column[PORTS-1];
        end
    end

    // SPI request, held until a free cycle
    logic        spi_pending;
    logic        spi_pending_write;
    logic [8:0]  spi_pending_column;
    logic [31:0] spi_pending_data;
    logic        spi_grant;

    assign spi_grant = spi_pending & !lane_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spi_pending <= 1'b0;
        end else if (spi_req) begin
            spi_pending <= 1'b1;
        end else if (spi_grant) begin
            spi_pending <= 1'b0;
        end
    end

    logic request_clk;

    clock_gate u_gate_request (
        .clk         (clk),
        .enable      (spi_req),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            spi_pending_write  <= 1'b0;
            spi_pending_column <= '0;
            spi_pending_data   <= '0;
        end else begin
            spi_pending_write  <= spi_write;
            spi_pending_column <= spi_column;
            spi_pending_data   <= spi_wdata;
        end
    end

    // Acknowledge when the read data is out
    logic ack_wait_1;
    logic ack_wait_2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_wait_1 <= 1'b0;
            ack_wait_2 <= 1'b0;
            spi_ack    <= 1'b0;
        end else begin
            ack_wait_1 <= spi_grant;
            ack_wait_2 <= ack_wait_1;
            spi_ack    <= ack_wait_2;
        end
    end

    logic read_clk;

    clock_gate u_gate_read (
        .clk         (clk),
        .enable      (ack_wait_2),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            spi_rdata <= '0;
        end else begin
            spi_rdata <= lane_word;
        end
    end

    sram_1p u_ram (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .men         (lane_read | spi_grant),
        .wen         (spi_grant & spi_pending_write),
        .ren         (lane_read | (spi_grant & !spi_pending_write)),
        .addr        (lane_read ? lane_address : spi_pending_column),
        .din         (spi_pending_data),
        .dout        (lane_word),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_check  (bist_check),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail)
    );

endmodule
