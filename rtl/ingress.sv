// Read side of the ingress FIFO and the sample stream to the lanes.
// We read one sample per cycle, give each sample set the delayed tag that
// is current when its channel 0 sample is read, and put the sequencer's
// marks into the stream between sample sets: the marks of one step in a
// cycle of their own, the steps in the order they began.
// Column, row and frame counters follow the marks. After the pipeline
// reset, samples and marks are dropped until the first frame mark.
module ingress (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic [3:0]       write_gray,
    input  logic [7:0][18:0] fifo_entries,
    output logic [3:0]       read_gray,

    input  logic [1:0]       seq_tag,
    input  logic             seq_pixel_mark,
    input  logic             seq_row_mark,
    input  logic             seq_frame_mark,

    output logic [9:0]       position_row,
    output logic [8:0]       position_column,
    input  logic [7:0]       hot,

    output logic             out_sample_valid,
    output logic [2:0]       out_channel,
    output logic [15:0]      out_sample,
    output logic [1:0]       out_tag,
    output logic             out_pixel_mark,
    output logic             out_row_mark,
    output logic             out_frame_mark,
    output logic [8:0]       out_column,
    output logic [9:0]       out_row,
    output logic [1:0]       out_frame,
    output logic [7:0]       out_hot
);

    // Write pointer into clk
    logic [3:0] write_gray_sync;

    sync_2ff #(
        .WIDTH (4)
    ) u_write_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (write_gray),
        .sync_out (write_gray_sync)
    );

    // FIFO head
    logic [3:0]  read_binary;
    logic [3:0]  read_binary_next;
    logic        empty;
    logic [18:0] head;
    logic [2:0]  head_channel;

    assign empty = read_gray == write_gray_sync;
    assign head = fifo_entries[read_binary[2:0]];
    assign head_channel = head[18:16];
    assign read_binary_next = read_binary + 4'd1;

    // Pending marks: a queue of steps, one entry for the marks of each step,
    // the oldest at entry 0. A set takes 9.2 clk and a step at least 4, so
    // at most three steps begin while one set is read and the queue never
    // holds more than MARK_DEPTH. Were it full, a new step's marks would
    // join the newest entry.
    localparam int MARK_DEPTH = 4;

    logic [MARK_DEPTH-1:0][2:0] mark_queue;
    logic [MARK_DEPTH-1:0]      mark_queued;
    logic [2:0] arriving;
    logic pending_pixel;
    logic pending_row;
    logic pending_frame;
    logic pending_any;
    logic in_set;
    logic set_boundary;
    logic emit_mark;
    logic read_sample;

    assign arriving = {seq_frame_mark, seq_row_mark, seq_pixel_mark};
    assign pending_pixel = mark_queue[0][0];
    assign pending_row = mark_queue[0][1];
    assign pending_frame = mark_queue[0][2];
    assign pending_any = mark_queued[0];

    // A mark waits for the end of the set being read. An early channel 0
    // at the head also ends a set.
    assign set_boundary = empty ? ~in_set : head_channel == 3'd0;
    assign emit_mark = pending_any & set_boundary;
    assign read_sample = ~empty & ~emit_mark;

    // The entry that was emitted leaves, the others move down one place, and
    // a step that begins takes the first free place.
    logic [MARK_DEPTH-1:0][2:0] queue_kept;
    logic [MARK_DEPTH-1:0]      queued_kept;
    logic [MARK_DEPTH-1:0][2:0] queue_next;
    logic [MARK_DEPTH-1:0]      queued_next;
    logic                       mark_placed;

    always_comb begin
        if (emit_mark) begin
            queue_kept = {3'd0, mark_queue[MARK_DEPTH-1:1]};
            queued_kept = {1'b0, mark_queued[MARK_DEPTH-1:1]};
        end else begin
            queue_kept = mark_queue;
            queued_kept = mark_queued;
        end
        queue_next = queue_kept;
        queued_next = queued_kept;
        mark_placed = 1'b0;
        if (arriving != 3'd0) begin
            for (int i = 0; i < MARK_DEPTH; i++) begin
                if (!mark_placed && !queued_kept[i]) begin
                    queue_next[i] = arriving;
                    queued_next[i] = 1'b1;
                    mark_placed = 1'b1;
                end
            end
            if (!mark_placed) begin
                queue_next[MARK_DEPTH-1] = queue_kept[MARK_DEPTH-1] | arriving;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mark_queue <= '0;
            mark_queued <= '0;
        end else begin
            mark_queue <= queue_next;
            mark_queued <= queued_next;
        end
    end

    logic read_clk;

    clock_gate u_gate_read (
        .clk         (clk),
        .enable      (read_sample),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_binary <= 4'd0;
            read_gray <= 4'd0;
            in_set <= 1'b0;
        end else begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ (read_binary_next >> 1);
            in_set <= head_channel != 3'd7;
        end
    end

    // Tag of the set
    logic [1:0] set_tag;
    logic [1:0] sample_tag;

    assign sample_tag = head_channel == 3'd0 ? seq_tag : set_tag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            set_tag <= 2'd0;
        end else if (read_sample && head_channel == 3'd0) begin
            set_tag <= seq_tag;
        end
    end

    // Discard until a frame mark
    logic armed;
    logic pass_mark;
    logic pass_sample;

    assign pass_mark = emit_mark & (armed | pending_frame);
    assign pass_sample = read_sample & armed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
        end else if (emit_mark && pending_frame) begin
            armed <= 1'b1;
        end
    end

    // Position counters
    logic [8:0] column;
    logic [9:0] row;
    logic [1:0] frame_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_count <= 2'd0;
        end else if (pass_mark && pending_frame) begin
            frame_count <= frame_count + 2'd1;
        end
    end

    logic column_update;
    logic row_update;
    logic column_clk;
    logic row_clk;

    assign column_update = pass_mark & (pending_frame | pending_row | column != 9'd511);
    assign row_update = pass_mark & (pending_frame | (pending_row & row != 10'd1023));

    clock_gate u_gate_column (
        .clk         (clk),
        .enable      (column_update),
        .test_enable (scan_en),
        .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk or negedge rst_n) begin
        if (!rst_n) begin
            column <= 9'd0;
        end else if (pending_frame || pending_row) begin
            column <= 9'd0;
        end else begin
            column <= column + 9'd1;
        end
    end

    clock_gate u_gate_row (
        .clk         (clk),
        .enable      (row_update),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
        if (!rst_n) begin
            row <= 10'd0;
        end else if (pending_frame) begin
            row <= 10'd0;
        end else begin
            row <= row + 10'd1;
        end
    end

    assign position_row = row;
    assign position_column = column;

    // Output stream
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_sample_valid <= 1'b0;
            out_channel <= 3'd0;
            out_sample <= 16'd0;
            out_tag <= 2'd0;
            out_pixel_mark <= 1'b0;
            out_row_mark <= 1'b0;
            out_frame_mark <= 1'b0;
            out_column <= 9'd0;
            out_row <= 10'd0;
            out_frame <= 2'd0;
            out_hot <= 8'd0;
        end else begin
            out_sample_valid <= pass_sample;
            out_channel <= head_channel;
            out_sample <= head[15:0];
            out_tag <= sample_tag;
            out_pixel_mark <= pass_mark & pending_pixel;
            out_row_mark <= pass_mark & pending_row;
            out_frame_mark <= pass_mark & pending_frame;
            out_column <= column;
            out_row <= row;
            // The count starts at 0, so the first frame after reset is frame 0
            out_frame <= frame_count - 2'd1;
            out_hot <= hot;
        end
    end

endmodule
