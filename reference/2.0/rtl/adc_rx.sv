// Generated from commit d01d133 by scripts/reference_2_0.sh, not to be edited
// ADC port capture and the write side of the ingress FIFO.
// We register adc_sync and adc_data at the pads, count channels from
// adc_sync and write {channel, sample} into an 8-entry flip-flop FIFO that
// ingress reads in clk. Pointers cross as Gray code. A sample that finds
// the FIFO full is dropped, and nothing is written while the domain is in reset.
module adc_rx (
    input  logic            adc_clk,
    input  logic            rst_n,
    input  logic            scan_en,
    input  logic            adc_sync,
    input  logic [15:0]     adc_data,
    input  logic [3:0]      read_gray,
    output logic [3:0]      write_gray,
    output logic [7:0][18:0] fifo_entries,
    output logic            running
);

    // Pad capture
    logic        capture_sync;
    logic [15:0] capture_data;

    always_ff @(posedge adc_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_sync <= 1'b0;
            capture_data <= '0;
            running <= 1'b0;
        end else begin
            capture_sync <= adc_sync;
            capture_data <= adc_data;
            running <= 1'b1;
        end
    end

    // Read pointer into adc_clk
    logic [3:0] read_gray_sync;

    sync_2ff #(
        .WIDTH (4)
    ) u_read_sync (
        .clk      (adc_clk),
        .rst_n    (rst_n),
        .async_in (read_gray),
        .sync_out (read_gray_sync)
    );

    // Channel count
    logic [2:0] channel;
    logic [2:0] channel_next;

    assign channel_next = capture_sync ? 3'd0 : channel + 3'd1;

    always_ff @(posedge adc_clk or negedge rst_n) begin
        if (!rst_n) begin
            channel <= 3'd0;
        end else if (running) begin
            channel <= channel_next;
        end
    end

    // FIFO write
    logic [3:0] write_binary;
    logic [3:0] write_binary_next;
    logic       full;
    logic       write_enable;

    assign full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
    assign write_enable = running & ~full;
    assign write_binary_next = write_binary + 4'd1;

    logic pointer_clk;

    clock_gate u_gate_pointer (
        .clk         (adc_clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_binary <= 4'd0;
            write_gray <= 4'd0;
        end else begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // FIFO entries, one clock gate each
    for (genvar i = 0; i < 8; i++) begin : g_entry
        logic entry_write;
        logic entry_clk;

        assign entry_write = write_enable & write_binary[2:0] == 3'(i);

        clock_gate u_gate (
            .clk         (adc_clk),
            .enable      (entry_write),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                fifo_entries[i] <= '0;
            end else begin
                fifo_entries[i] <= {channel_next, capture_data};
            end
        end
    end

endmodule
