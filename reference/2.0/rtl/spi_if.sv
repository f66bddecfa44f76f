// Generated from commit d01d133 by scripts/reference_2_0.sh, not to be edited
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
    input  logic        scan_en,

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
    logic read_word;
    logic write_word;

    assign address_last = ~header_done & header_count == 5'd15;
    assign header_last = ~header_done & header_count == 5'd23;
    assign word_last = header_done & word_bit == 5'd31;

    // Edge at which a word's first bit is launched on spi_miso
    assign word_start = header_last | word_last;

    assign read_word = read_frame & word_start;
    assign write_word = ~read_frame & word_last;

    always_ff @(posedge spi_sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            header_done <= 1'b0;
            read_frame <= 1'b0;
            shift_in <= '0;
            shift_out <= '0;
        end else begin
            shift_in <= {shift_in[29:0], spi_mosi};

            if (header_last) begin
                header_done <= 1'b1;
            end

            if (!header_done && header_count == 5'd0) begin
                read_frame <= spi_mosi;
            end

            if (read_word) begin
                shift_out <= read_data;
            end else begin
                shift_out <= {shift_out[30:0], 1'b0};
            end
        end
    end

    // Header and word bit counters
    logic header_clk;
    logic word_clk;

    clock_gate u_gate_header (
        .clk         (spi_sck),
        .enable      (~header_done),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            header_count <= 5'd0;
        end else begin
            header_count <= header_count + 5'd1;
        end
    end

    clock_gate u_gate_word (
        .clk         (spi_sck),
        .enable      (header_done),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            word_bit <= 5'd0;
        end else begin
            word_bit <= word_bit + 5'd1;
        end
    end

    // Word address
    logic address_load;
    logic address_clk;

    assign address_load = address_last | read_word | write_word;

    clock_gate u_gate_address (
        .clk         (spi_sck),
        .enable      (address_load),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            address <= '0;
        end else if (address_last) begin
            address <= {shift_in[13:0], spi_mosi};
        end else begin
            address <= address + 15'd1;
        end
    end

    assign spi_miso = shift_out[31];

    // Requests to clk, kept through the end of the frame
    logic request_load;
    logic request_clk;
    logic wdata_clk;

    assign request_load = (address_last & read_frame) | read_word | write_word;

    clock_gate u_gate_request (
        .clk         (spi_sck),
        .enable      (request_load),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_toggle <= 1'b0;
            request_write <= 1'b0;
            request_address <= '0;
        end else if (address_last && read_frame) begin
            request_toggle <= ~request_toggle;
            request_write <= 1'b0;
            request_address <= {shift_in[13:0], spi_mosi};
        end else if (read_word) begin
            request_toggle <= ~request_toggle;
            request_write <= 1'b0;
            request_address <= address + 15'd1;
        end else begin
            request_toggle <= ~request_toggle;
            request_write <= 1'b1;
            request_address <= address;
        end
    end

    clock_gate u_gate_wdata (
        .clk         (spi_sck),
        .enable      (write_word),
        .test_enable (scan_en),
        .gated_clk   (wdata_clk)
    );

    always_ff @(posedge wdata_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_wdata <= '0;
        end else begin
            request_wdata <= {shift_in, spi_mosi};
        end
    end

endmodule
