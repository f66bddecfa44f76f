// Generated from commit d01d133 by scripts/reference_2_0.sh, not to be edited
// March C- on all 13 SRAMs at once, through their wrappers' BIST ports.
// The elements {up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0}
// run one operation per cycle on a broadcast bus, and each wrapper compares
// its own read data two cycles after the read. BIST_EN changes only with
// MEN and BIST_MEN low in the cycles on both sides of the change.
module mbist (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,

    input  logic       bist_start,
    output logic       bist_busy,
    output logic       bist_done,

    output logic       bist_en,
    output logic       bist_men_out,
    output logic       bist_wen,
    output logic       bist_ren,
    output logic [8:0] bist_addr,
    output logic       bist_data,
    output logic       bist_check,
    output logic       bist_expect,
    output logic       bist_clear
);

    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_CLEAR,
        STATE_MARCH,
        STATE_DRAIN,
        STATE_DISABLE
    } state_t;

    state_t state;

    assign bist_busy = state != STATE_IDLE;

    // Clock gate, open from the start until the done pulse has gone
    logic bist_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (bist_start | bist_busy | bist_done),
        .test_enable (scan_en),
        .gated_clk   (bist_clk)
    );

    // March position
    logic [2:0] element;
    logic [8:0] address;
    logic       second;

    logic       down;
    logic       two_operations;
    logic       operation_write;
    logic       operation_data;
    logic       element_end;
    logic       march_end;

    assign down = element == 3'd3 || element == 3'd4;
    assign two_operations = element != 3'd0 && element != 3'd5;
    assign operation_write = element == 3'd0 || second;
    assign element_end = (~two_operations | second) & (down ? address == 9'd0 : address == 9'd511);
    assign march_end = element == 3'd5 && element_end;

    always_comb begin
        case (element)
            3'd1: operation_data = second;
            3'd2: operation_data = ~second;
            3'd3: operation_data = second;
            3'd4: operation_data = ~second;
            default: operation_data = 1'b0;
        endcase
    end

    logic [1:0] drain_count;
    logic       check_delay;
    logic       expect_delay;
    logic       bist_men;

    // Memory enable to the wrappers, low in scan shift
    assign bist_men_out = bist_men & ~scan_en;

    always_ff @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            element <= 3'd0;
            second <= 1'b0;
            drain_count <= 2'd0;
            bist_done <= 1'b0;
            bist_en <= 1'b0;
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            bist_clear <= 1'b0;
        end else begin
            bist_done <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (bist_start) begin
                        state <= STATE_CLEAR;
                        bist_clear <= 1'b1;
                    end
                end

                // BIST_EN rises after a cycle with MEN low, and MEN stays low
                // for the first cycle of the march state
                STATE_CLEAR: begin
                    state <= STATE_MARCH;
                    bist_clear <= 1'b0;
                    bist_en <= 1'b1;
                    element <= 3'd0;
                    second <= 1'b0;
                end

                STATE_MARCH: begin
                    bist_men <= 1'b1;
                    bist_wen <= operation_write;
                    bist_ren <= ~operation_write;

                    if (two_operations && !second) begin
                        second <= 1'b1;
                    end else begin
                        second <= 1'b0;
                        if (element_end) begin
                            element <= element + 3'd1;
                        end
                    end

                    if (march_end) begin
                        state <= STATE_DRAIN;
                        drain_count <= 2'd0;
                    end
                end

                // Let the last compare finish, then drop BIST_EN
                STATE_DRAIN: begin
                    bist_men <= 1'b0;
                    bist_wen <= 1'b0;
                    bist_ren <= 1'b0;
                    drain_count <= drain_count + 2'd1;
                    if (drain_count == 2'd2) begin
                        state <= STATE_DISABLE;
                        bist_en <= 1'b0;
                    end
                end

                STATE_DISABLE: begin
                    state <= STATE_IDLE;
                    bist_done <= 1'b1;
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // March address
    logic address_update;
    logic address_clk;

    assign address_update = state == STATE_CLEAR || (state == STATE_MARCH && !(two_operations && !second));

    clock_gate u_gate_address (
        .clk         (clk),
        .enable      (address_update),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
        if (!rst_n) begin
            address <= 9'd0;
        end else if (state == STATE_CLEAR) begin
            address <= 9'd0;
        end else if (element_end) begin
            address <= element == 3'd2 || element == 3'd3 ? 9'd511 : 9'd0;
        end else if (down) begin
            address <= address - 9'd1;
        end else begin
            address <= address + 9'd1;
        end
    end

    // Operation address and data to the wrappers
    logic operation_issue;
    logic operation_clk;

    assign operation_issue = state == STATE_MARCH;

    clock_gate u_gate_operation (
        .clk         (clk),
        .enable      (operation_issue),
        .test_enable (scan_en),
        .gated_clk   (operation_clk)
    );

    always_ff @(posedge operation_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_addr <= 9'd0;
            bist_data <= 1'b0;
        end else begin
            bist_addr <= address;
            bist_data <= operation_data;
        end
    end

    // Compare strobe, two cycles after each read
    always_ff @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            check_delay <= 1'b0;
            expect_delay <= 1'b0;
            bist_check <= 1'b0;
            bist_expect <= 1'b0;
        end else begin
            check_delay <= bist_men & bist_ren;
            expect_delay <= bist_data;
            bist_check <= check_delay;
            bist_expect <= expect_delay;
        end
    end

endmodule
