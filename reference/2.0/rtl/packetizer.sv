// Generated from commit d01d133 by scripts/reference_2_0.sh, not to be edited
// Round-robin merge of the lanes' events into the event FIFO. A granted
// lane is popped six times in a row; the words go into the FIFO when six
// words were free at the grant, otherwise the event is dropped whole. The
// committed write pointer moves only after the sixth word is written.
module packetizer #(
    parameter int LANES = 2
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             pipe_rst_n,
    input  logic             fifo_rst_n,
    input  logic             scan_en,

    input  logic [LANES-1:0] event_pending,
    input  logic [31:0]      event_word [LANES],
    output logic [LANES-1:0] event_pop,

    output logic             fifo_wen,
    output logic [8:0]       fifo_waddr,
    output logic [31:0]      fifo_wdata,
    output logic [9:0]       fifo_wptr,
    input  logic [9:0]       fifo_rptr,

    output logic             drop_pulse
);

    localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

    typedef logic [LANE_BITS-1:0] lane_t;

    // Input registers
    logic [LANES-1:0] pending;
    logic [9:0]       read_pointer;

    always_ff @(posedge clk or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            pending      <= '0;
            read_pointer <= '0;
        end else begin
            pending      <= event_pending;
            read_pointer <= fifo_rptr;
        end
    end

    // Next lane after the last grant
    lane_t last_grant;
    lane_t next_grant;
    logic  any_pending;

    always_comb begin
        next_grant  = last_grant;
        any_pending = 1'b0;
        for (int step = LANES; step >= 1; step--) begin
            if (pending[last_grant + lane_t'(step)]) begin
                next_grant  = last_grant + lane_t'(step);
                any_pending = 1'b1;
            end
        end
    end

    // Grant, six pops, then two idle cycles so that the lane's pending
    // flag has fallen in our input register before the next choice
    logic [3:0] busy_count;
    logic       keep;
    lane_t      grant;
    logic [9:0] used_words;

    assign used_words = fifo_wptr - read_pointer;

    always_ff @(posedge clk or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            keep       <= 1'b0;
            grant      <= '0;
            last_grant <= lane_t'(LANES - 1);
            event_pop  <= '0;
            drop_pulse <= 1'b0;
        end else if (busy_count == 4'd0) begin
            drop_pulse <= 1'b0;
            if (any_pending) begin
                keep       <= used_words <= 10'd506;
                grant      <= next_grant;
                last_grant <= next_grant;
                event_pop  <= LANES'(1) << next_grant;
            end
        end else begin
            drop_pulse <= busy_count == 4'd8 && !keep;
            if (busy_count == 4'd3) begin
                event_pop <= '0;
            end
        end
    end

    // Busy count
    logic busy_update;
    logic busy_clk;

    assign busy_update = busy_count != 4'd0 || any_pending;

    clock_gate u_gate_busy (
        .clk         (clk),
        .enable      (busy_update),
        .test_enable (scan_en),
        .gated_clk   (busy_clk)
    );

    always_ff @(posedge busy_clk or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            busy_count <= '0;
        end else if (busy_count == 4'd0) begin
            busy_count <= 4'd8;
        end else begin
            busy_count <= busy_count - 4'd1;
        end
    end

    // FIFO write, one cycle behind each pop
    logic [8:0] next_address;
    logic [2:0] word_count;

    logic address_update;
    logic address_clk;

    assign address_update = busy_count == 4'd0 || |event_pop;

    clock_gate u_gate_address (
        .clk         (clk),
        .enable      (address_update),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            next_address <= '0;
        end else if (busy_count == 4'd0) begin
            next_address <= fifo_wptr[8:0];
        end else begin
            next_address <= next_address + 9'd1;
        end
    end

    always_ff @(posedge clk or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            fifo_wen     <= 1'b0;
            fifo_waddr   <= '0;
            fifo_wdata   <= '0;
            word_count   <= '0;
        end else begin
            fifo_wen   <= (|event_pop) && keep;
            fifo_waddr <= next_address;
            fifo_wdata <= event_word[grant];
            if (fifo_wen) begin
                word_count <= (word_count == 3'd5) ? 3'd0 : word_count + 3'd1;
            end
        end
    end

    // Committed write pointer, cleared only with the FIFO
    logic pointer_update;
    logic pointer_clk;

    assign pointer_update = !fifo_rst_n || (fifo_wen && word_count == 3'd5);

    clock_gate u_gate_pointer (
        .clk         (clk),
        .enable      (pointer_update),
        .test_enable (scan_en),
        .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_wptr <= '0;
        end else if (!fifo_rst_n) begin
            fifo_wptr <= '0;
        end else begin
            fifo_wptr <= fifo_wptr + 10'd6;
        end
    end

endmodule
