// Event transmitter: reads packets from the event FIFO and sends them as 24
// bytes with a CRC-16 over bytes 0 to 21. Words are fetched one at a time
// ahead of the byte that needs them, so packets can follow back to back.
// Bytes change in the clk cycles that end on a falling edge of evt_clk and
// are taken into the port registers on its rising edge.
module evt_tx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        evt_clk,
    input  logic        evt_rst_n,
    input  logic        scan_en,
    input  logic        evt_phase,

    output logic        fifo_ren,
    output logic [8:0]  fifo_raddr,
    input  logic [31:0] fifo_rdata,
    input  logic [9:0]  fifo_wptr,
    output logic [9:0]  fifo_rptr,

    input  logic        reset_req,
    output logic        reset_ack,
    output logic        fifo_rst_n,
    output logic        packet_start,

    output logic        evt_valid,
    output logic [7:0]  evt_data
);

    function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic [7:0] data);
        logic [15:0] next;
        next = crc;
        for (int i = 7; i >= 0; i--) begin
            if (next[15] ^ data[i]) begin
                next = {next[14:0], 1'b0} ^ 16'h1021;
            end else begin
                next = {next[14:0], 1'b0};
            end
        end
        return next;
    endfunction

    // Input registers
    logic [9:0] write_pointer;
    logic       reset_request;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            reset_request <= 1'b0;
        end else begin
            write_pointer <= fifo_wptr;
            reset_request <= reset_req;
        end
    end

    // Serializer state, on the gated clock below
    logic        tx_valid;
    logic [7:0]  tx_byte;
    logic [4:0]  byte_index;
    logic [23:0] shift_word;
    logic [15:0] crc;

    logic        next_valid;
    logic [31:0] next_word;
    logic        tick;
    logic        at_boundary;
    logic        start;
    logic        word_boundary;
    logic        take_word;

    assign tick          = !evt_phase;
    assign at_boundary   = !tx_valid || byte_index == 5'd23;
    assign start         = tick && at_boundary && next_valid && !reset_request;
    assign word_boundary = byte_index == 5'd3 || byte_index == 5'd7 || byte_index == 5'd11 || byte_index == 5'd15 || byte_index == 5'd19;
    assign take_word     = start || (tick && tx_valid && word_boundary);

    // Flush at a packet boundary, then acknowledge
    logic flush;
    logic flushed;

    assign flush = reset_request && !tx_valid && !flushed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flushed    <= 1'b0;
            reset_ack  <= 1'b0;
            fifo_rst_n <= 1'b0;
        end else begin
            flushed    <= reset_request && (flushed || flush);
            reset_ack  <= reset_request && flushed;
            fifo_rst_n <= !flush;
        end
    end

    // Word fetch, one read in flight at a time
    logic [2:0] fetch_index;
    logic       fetch_wait_1;
    logic       fetch_wait_2;
    logic [9:0] committed;
    logic       fetch;

    assign committed = write_pointer - fifo_rptr;
    assign fetch     = !next_valid && !fifo_ren && !fetch_wait_1 && !fetch_wait_2 && !flush
                       && (fetch_index != 3'd0 || (committed >= 10'd6 && !reset_request));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_ren     <= 1'b0;
            fetch_wait_1 <= 1'b0;
            fetch_wait_2 <= 1'b0;
            next_valid   <= 1'b0;
        end else if (flush) begin
            fifo_ren     <= 1'b0;
            fetch_wait_1 <= 1'b0;
            fetch_wait_2 <= 1'b0;
            next_valid   <= 1'b0;
        end else begin
            fifo_ren     <= fetch;
            fetch_wait_1 <= fifo_ren;
            fetch_wait_2 <= fetch_wait_1;
            if (fetch_wait_2) begin
                next_valid <= 1'b1;
            end else if (take_word) begin
                next_valid <= 1'b0;
            end
        end
    end

    // Read address, read pointer and fetched word
    logic pointer_update;
    logic word_load;
    logic address_clk;
    logic pointer_clk;
    logic word_clk;

    assign pointer_update = flush | fetch;
    assign word_load      = ~flush & fetch_wait_2;

    clock_gate u_address_gate (
        .clk         (clk),
        .enable      (fetch),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_raddr <= '0;
        end else begin
            fifo_raddr <= fifo_rptr[8:0];
        end
    end

    clock_gate u_pointer_gate (
        .clk         (clk),
        .enable      (pointer_update),
        .test_enable (scan_en),
        .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_rptr   <= '0;
            fetch_index <= '0;
        end else if (flush) begin
            fifo_rptr   <= '0;
            fetch_index <= '0;
        end else begin
            fifo_rptr   <= fifo_rptr + 10'd1;
            fetch_index <= (fetch_index == 3'd5) ? 3'd0 : fetch_index + 3'd1;
        end
    end

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_load),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_word <= '0;
        end else begin
            next_word <= fifo_rdata;
        end
    end

    // Byte logic. The byte register and the shift word with its CRC have
    // gates of their own apart from the byte count: both hold at a boundary
    // without a start, and the shift word and CRC also hold while the two
    // CRC bytes go out.
    logic byte_clock;
    logic byte_load;
    logic shift_load;
    logic data_clock;
    logic shift_clock;

    assign byte_load  = start | (tick & !at_boundary);
    assign shift_load = start | (tick & !at_boundary & byte_index != 5'd21 & byte_index != 5'd22);

    clock_gate u_byte_gate (
        .clk         (clk),
        .enable      (tick & (tx_valid | next_valid)),
        .test_enable (scan_en),
        .gated_clk   (byte_clock)
    );

    always_ff @(posedge byte_clock or negedge rst_n) begin
        if (!rst_n) begin
            tx_valid   <= 1'b0;
            byte_index <= '0;
        end else if (at_boundary) begin
            tx_valid   <= start;
            byte_index <= '0;
        end else begin
            byte_index <= byte_index + 5'd1;
        end
    end

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (byte_load),
        .test_enable (scan_en),
        .gated_clk   (data_clock)
    );

    always_ff @(posedge data_clock or negedge rst_n) begin
        if (!rst_n) begin
            tx_byte <= '0;
        end else if (at_boundary) begin
            tx_byte <= next_word[31:24];
        end else if (byte_index == 5'd21) begin
            tx_byte <= crc[15:8];
        end else if (byte_index == 5'd22) begin
            tx_byte <= crc[7:0];
        end else if (word_boundary) begin
            tx_byte <= next_word[31:24];
        end else begin
            tx_byte <= shift_word[23:16];
        end
    end

    clock_gate u_shift_gate (
        .clk         (clk),
        .enable      (shift_load),
        .test_enable (scan_en),
        .gated_clk   (shift_clock)
    );

    always_ff @(posedge shift_clock or negedge rst_n) begin
        if (!rst_n) begin
            shift_word <= '0;
            crc        <= '0;
        end else if (at_boundary) begin
            shift_word <= next_word[23:0];
            crc        <= crc_step(16'hffff, next_word[31:24]);
        end else if (word_boundary) begin
            shift_word <= next_word[23:0];
            crc        <= crc_step(crc, next_word[31:24]);
        end else begin
            shift_word <= {shift_word[15:0], 8'h00};
            crc        <= crc_step(crc, shift_word[23:16]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_start <= 1'b0;
        end else begin
            packet_start <= start;
        end
    end

    // Port registers
    always_ff @(posedge evt_clk or negedge evt_rst_n) begin
        if (!evt_rst_n) begin
            evt_valid <= 1'b0;
            evt_data  <= '0;
        end else begin
            evt_valid <= tx_valid;
            evt_data  <= tx_byte;
        end
    end

    // Words must be fetched before the byte that needs them. Scan shift opens
    // every clock gate, so from the first shift edge until the next reset the
    // state follows no packet, in capture cycles too, and is not checked.
`ifndef SYNTHESIS
    bit shifted;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shifted <= 1'b0;
        end else if (scan_en === 1'b1) begin
            shifted <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst_n && scan_en === 1'b0 && !shifted) begin
            assert (!(take_word === 1'b1 && next_valid === 1'b0))
                else $error("evt_tx: packet word not fetched in time");
        end
    end
`endif

endmodule
