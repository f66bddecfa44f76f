// SPI slave in mode 0: frame decode, read data shift-out and the request
// crossing into clk.
// Every register of the frame is cleared while spi_cs_n is high, because
// spi_sck runs only inside a frame and cannot clock a reset synchronizer.
// Each word becomes a request: the held address, data and direction change
// together with a toggle that regs synchronizes. A read is requested when
// its address is complete, or when the word before it starts to go out, so
// the data is back long before its first bit is due.
module spi_if (
    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    input  logic        rst_n,
    input  logic        test_mode,

    output logic        request_toggle,
    output logic        request_write,
    output logic [14:0] request_address,
    output logic [31:0] request_wdata,
    input  logic [31:0] read_data
);

    // Frame clear; scan shift keeps only the chip reset
    logic frame_rst_n;

    test_mux u_frame_reset_bypass (
        .func_in (rst_n & ~spi_cs_n),
        .test_in (rst_n),
        .select  (test_mode),
        .out     (frame_rst_n)
    );

    // Frame position
    logic [4:0]  header_count;
    logic        header_done;
    logic [4:0]  word_bit;
    logic        read_frame;
    logic [30:0] shift_in;
    logic [14:0] address;
    logic [31:0] shift_out;

    logic address_last;
    logic header_last;
    logic word_last;
    logic word_start;

    assign address_last = ~header_done & header_count == 5'd15;
    assign header_last = ~header_done & header_count == 5'd23;
    assign word_last = header_done & word_bit == 5'd31;

    // Edge at which a word's first bit is launched on spi_miso
    assign word_start = header_last | word_last;

    always_ff @(posedge spi_sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            header_count <= 5'd0;
            header_done <= 1'b0;
            word_bit <= 5'd0;
            read_frame <= 1'b0;
            shift_in <= '0;
            address <= '0;
            shift_out <= '0;
        end else begin
            shift_in <= {shift_in[29:0], spi_mosi};

            if (!header_done) begin
                header_count <= header_count + 5'd1;
            end
            if (header_last) begin
                header_done <= 1'b1;
            end
            if (header_done) begin
                word_bit <= word_bit + 5'd1;
            end

            if (!header_done && header_count == 5'd0) begin
                read_frame <= spi_mosi;
            end

            if (address_last) begin
                address <= {shift_in[13:0], spi_mosi};
            end else if ((read_frame && word_start) || (!read_frame && word_last)) begin
                address <= address + 15'd1;
            end

            if (read_frame && word_start) begin
                shift_out <= read_data;
            end else begin
                shift_out <= {shift_out[30:0], 1'b0};
            end
        end
    end

    assign spi_miso = shift_out[31];

    // Requests to clk, kept through the end of the frame
    always_ff @(posedge spi_sck or negedge rst_n) begin
        if (!rst_n) begin
            request_toggle <= 1'b0;
            request_write <= 1'b0;
            request_address <= '0;
            request_wdata <= '0;
        end else if (address_last && read_frame) begin
            request_toggle <= ~request_toggle;
            request_write <= 1'b0;
            request_address <= {shift_in[13:0], spi_mosi};
        end else if (read_frame && word_start) begin
            request_toggle <= ~request_toggle;
            request_write <= 1'b0;
            request_address <= address + 15'd1;
        end else if (!read_frame && word_last) begin
            request_toggle <= ~request_toggle;
            request_write <= 1'b1;
            request_address <= address;
            request_wdata <= {shift_in, spi_mosi};
        end
    end

endmodule
