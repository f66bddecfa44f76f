// Processing lane for C = 8 / LANES channels. Samples are summed per
// channel in a one-cycle loop, and at each pixel mark the sums move to a
// second bank so that the next pixel can accumulate at once. The finished
// channels then go one after another through a shared pipeline: means from
// one multiplier, correction, line buffer read-modify-write, the 3x3 window
// and detection. A found event is held and handed out as six words.
module lane #(
    parameter  int LANES      = 2,
    parameter  int LANE_INDEX = 0,
    localparam int CHANNELS   = 8 / LANES,
    localparam int BIAS_PORTS = (CHANNELS >= 2) ? CHANNELS / 2 : 1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pipe_rst_n,
    input  logic        scan_en,

    input  logic        in_sample_valid,
    input  logic [2:0]  in_channel,
    input  logic [15:0] in_sample,
    input  logic [1:0]  in_tag,
    input  logic        in_pixel_mark,
    input  logic        in_row_mark,
    input  logic        in_frame_mark,
    input  logic [8:0]  in_column,
    input  logic [9:0]  in_row,
    input  logic [1:0]  in_frame,
    input  logic [7:0]  in_hot,

    input  logic [14:0] event_threshold,
    input  logic [15:0] split_threshold,
    input  logic [8:0]  overscan_start,
    input  logic [2:0]  overscan_log2,
    input  logic        overscan_enable,

    output logic [BIAS_PORTS-1:0] bias_req,
    output logic [8:0]            bias_column [BIAS_PORTS],
    input  logic [31:0]           bias_word [BIAS_PORTS],

    output logic        event_pending,
    output logic [31:0] event_word,
    input  logic        event_pop,

    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [8:0]  bist_addr,
    input  logic        bist_data,
    input  logic        bist_check,
    input  logic        bist_expect,
    input  logic        bist_clear,
    output logic [CHANNELS-1:0] bist_fail
);

    localparam int CHANNEL_BITS  = (CHANNELS > 1) ? $clog2(CHANNELS) : 1;
    localparam int FIRST_CHANNEL = LANE_INDEX * CHANNELS;

    // A channel leaves the last stage 9 cycles after its launch, and the
    // first launch is 1 cycle after the mark. Each channel gets a slot of
    // 18 x LANES cycles, so the C slots fill the 144-cycle shortest pixel and
    // the packetizer has a whole slot to take one event before the next.
    localparam int SPACING = 18 * LANES;
    localparam int LAST    = 8;

    typedef logic [CHANNEL_BITS-1:0] channel_t;

    function automatic logic [21:0] reciprocal(input logic [4:0] count);
        case (count)
            5'd1:    reciprocal = 22'd2097152;
            5'd2:    reciprocal = 22'd1048576;
            5'd3:    reciprocal = 22'd699051;
            5'd4:    reciprocal = 22'd524288;
            5'd5:    reciprocal = 22'd419430;
            5'd6:    reciprocal = 22'd349525;
            5'd7:    reciprocal = 22'd299593;
            5'd8:    reciprocal = 22'd262144;
            5'd9:    reciprocal = 22'd233017;
            5'd10:   reciprocal = 22'd209715;
            5'd11:   reciprocal = 22'd190650;
            5'd12:   reciprocal = 22'd174763;
            5'd13:   reciprocal = 22'd161319;
            5'd14:   reciprocal = 22'd149797;
            5'd15:   reciprocal = 22'd139810;
            5'd16:   reciprocal = 22'd131072;
            default: reciprocal = 22'd0;
        endcase
    endfunction

    // Input registers
    logic        sample_valid;
    logic [2:0]  sample_channel;
    logic [15:0] sample;
    logic [1:0]  sample_tag;
    logic        pixel_mark;
    logic        row_mark;
    logic        frame_mark;
    logic [8:0]  mark_column;
    logic [9:0]  mark_row;
    logic [1:0]  mark_frame;
    logic [7:0]  mark_hot;

    always_ff @(posedge clk or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            sample_valid   <= 1'b0;
            sample_channel <= '0;
            sample         <= '0;
            sample_tag     <= '0;
            pixel_mark     <= 1'b0;
            row_mark       <= 1'b0;
            frame_mark     <= 1'b0;
            mark_column    <= '0;
            mark_row       <= '0;
            mark_frame     <= '0;
            mark_hot       <= '0;
        end else begin
            sample_valid   <= in_sample_valid;
            sample_channel <= in_channel;
            sample         <= in_sample;
            sample_tag     <= in_tag;
            pixel_mark     <= in_pixel_mark;
            row_mark       <= in_row_mark;
            frame_mark     <= in_frame_mark;
            mark_column    <= in_column;
            mark_row       <= in_row;
            mark_frame     <= in_frame;
            mark_hot       <= in_hot;
        end
    end

    logic any_mark;

    assign any_mark = pixel_mark | row_mark | frame_mark;

    // Pixel position, held while the pixel is finished
    logic [8:0] pixel_column;
    logic [8:0] center_column;
    logic [9:0] center_row;
    logic [1:0] pixel_frame;
    logic       center_allowed;
    logic       overscan_column;
    logic [9:0] overscan_offset;
    logic       overscan_reached;
    logic [8:0] overscan_window;

    // Overscan window tested on the column's offset from its start, so that no
    // sum comes before the compare
    assign overscan_offset  = {1'b0, mark_column} - {1'b0, overscan_start};
    assign overscan_reached = !overscan_offset[9];
    assign overscan_window  = 9'h1ff << overscan_log2;

    // Pixel mark clock, also for the bias columns and the finished banks
    logic pixel_clock;

    clock_gate u_pixel_gate (
        .clk         (clk),
        .enable      (pixel_mark),
        .test_enable (scan_en),
        .gated_clk   (pixel_clock)
    );

    // Ingress numbers every row from 1023 on as 1023, and every column from
    // 511 on as 511. A pixel past them is marked here: a row mark on row 1023
    // or a pixel mark on column 511 starts one, and the center one row or
    // column back then saturates by itself.
    logic row_past;
    logic column_past;

    always_ff @(posedge clk or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            row_past    <= 1'b0;
            column_past <= 1'b0;
        end else if (frame_mark) begin
            row_past    <= 1'b0;
            column_past <= 1'b0;
        end else if (row_mark) begin
            row_past    <= row_past | mark_row == 10'd1023;
            column_past <= 1'b0;
        end else if (pixel_mark) begin
            column_past <= column_past | mark_column == 9'd511;
        end
    end

    always_ff @(posedge pixel_clock or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            pixel_column    <= '0;
            center_column   <= '0;
            center_row      <= '0;
            pixel_frame     <= '0;
            center_allowed  <= 1'b0;
            overscan_column <= 1'b0;
        end else begin
            pixel_column    <= mark_column;
            center_column   <= column_past ? 9'd511 : mark_column - 9'd1;
            center_row      <= row_past ? 10'd1023 : mark_row - 10'd1;
            pixel_frame     <= mark_frame;
            center_allowed  <= mark_row >= 10'd2 && mark_column >= 9'd2 && !(overscan_enable && overscan_reached);
            overscan_column <= overscan_enable && overscan_reached && (overscan_offset[8:0] & overscan_window) == 9'd0;
        end
    end

    // Channel schedule
    logic     launching;
    channel_t next_channel;
    logic [7:0] spacing_count;
    logic     launch_valid;
    channel_t launch_channel;
    logic [LAST:1] stage_valid;
    channel_t stage_channel [1:LAST];
    logic     pipeline_active;
    logic     launch_due;
    logic     schedule_load;
    logic     schedule_clock;

    assign launch_due    = launching && spacing_count == 8'd0;
    assign schedule_load = pixel_mark | launch_due;

    always_ff @(posedge clk or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            spacing_count <= '0;
            launch_valid  <= 1'b0;
        end else if (pixel_mark || launch_due) begin
            spacing_count <= 8'(SPACING - 1);
            launch_valid  <= 1'b1;
        end else begin
            spacing_count <= spacing_count - {7'd0, launching};
            launch_valid  <= 1'b0;
        end
    end

    clock_gate u_schedule_gate (
        .clk         (clk),
        .enable      (schedule_load),
        .test_enable (scan_en),
        .gated_clk   (schedule_clock)
    );

    always_ff @(posedge schedule_clock or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            launching      <= 1'b0;
            next_channel   <= '0;
            launch_channel <= '0;
        end else if (pixel_mark) begin
            launching      <= CHANNELS > 1;
            next_channel   <= channel_t'(1);
            launch_channel <= '0;
        end else begin
            launching      <= next_channel != channel_t'(CHANNELS - 1);
            next_channel   <= next_channel + channel_t'(1);
            launch_channel <= next_channel;
        end
    end

    always_ff @(posedge clk or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            stage_valid <= '0;
            for (int s = 1; s <= LAST; s++) begin
                stage_channel[s] <= '0;
            end
        end else begin
            stage_valid <= {stage_valid[LAST-1:1], launch_valid};
            stage_channel[1] <= launch_channel;
            for (int s = 2; s <= LAST; s++) begin
                stage_channel[s] <= stage_channel[s-1];
            end
        end
    end

    assign pipeline_active = launching | launch_valid | (|stage_valid);

    // Row and frame marks wait for the pixel in flight
    logic row_pending;
    logic frame_pending;
    logic row_update;
    logic frame_update;

    assign frame_update = frame_pending & !pipeline_active;
    assign row_update   = row_pending & !pipeline_active;

    always_ff @(posedge clk or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            row_pending   <= 1'b0;
            frame_pending <= 1'b0;
        end else begin
            row_pending   <= row_mark | (row_pending & pipeline_active);
            frame_pending <= frame_mark | (frame_pending & pipeline_active);
        end
    end

    // Bias reads, one word per map and pixel
    logic bias_wait_1;
    logic bias_wait_2;
    logic bias_capture;
    logic [31:0] bias_hold [BIAS_PORTS];
    logic        bias_clock;

    always_ff @(posedge clk or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            bias_req     <= '0;
            bias_wait_1  <= 1'b0;
            bias_wait_2  <= 1'b0;
            bias_capture <= 1'b0;
        end else begin
            bias_req     <= {BIAS_PORTS{pixel_mark}};
            bias_wait_1  <= bias_req[0];
            bias_wait_2  <= bias_wait_1;
            bias_capture <= bias_wait_2;
        end
    end

    always_ff @(posedge pixel_clock or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            for (int p = 0; p < BIAS_PORTS; p++) begin
                bias_column[p] <= '0;
            end
        end else begin
            for (int p = 0; p < BIAS_PORTS; p++) begin
                bias_column[p] <= mark_column;
            end
        end
    end

    clock_gate u_bias_gate (
        .clk         (clk),
        .enable      (bias_capture),
        .test_enable (scan_en),
        .gated_clk   (bias_clock)
    );

    always_ff @(posedge bias_clock or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            for (int p = 0; p < BIAS_PORTS; p++) begin
                bias_hold[p] <= '0;
            end
        end else begin
            for (int p = 0; p < BIAS_PORTS; p++) begin
                bias_hold[p] <= bias_word[p];
            end
        end
    end

    // Per-channel state
    logic [19:0] bank_baseline_sum [CHANNELS];
    logic [4:0]  bank_baseline_count [CHANNELS];
    logic [19:0] bank_signal_sum [CHANNELS];
    logic [4:0]  bank_signal_count [CHANNELS];
    logic        bank_hot [CHANNELS];
    logic [15:0] bank_bias [CHANNELS];
    logic [16:0] overscan_mean [CHANNELS];
    logic [47:0] window_west [CHANNELS];
    logic [47:0] window_center [CHANNELS];
    logic [31:0] line_dout [CHANNELS];

    logic [LAST:1] stage_channel_hit [CHANNELS];
    logic [16:0] difference;
    logic        correct_counts_valid;
    logic [31:0] line_word;
    logic [15:0] pixel;
    logic [CHANNELS-1:0] line_men;
    logic [CHANNELS-1:0] line_wen;
    logic [CHANNELS-1:0] line_ren;
    logic [8:0]  line_addr;
    logic [31:0] line_din;

    // Overscan level clock, shared by the channels
    logic level_load;
    logic level_clock;

    assign level_load = frame_update | row_update;

    clock_gate u_level_gate (
        .clk         (clk),
        .enable      (level_load),
        .test_enable (scan_en),
        .gated_clk   (level_clock)
    );

    for (genvar j = 0; j < CHANNELS; j++) begin : g_channel
        logic        hit;
        logic        add_baseline;
        logic        add_signal;
        logic        baseline_load;
        logic        signal_load;
        logic        overscan_load;
        logic        baseline_clock;
        logic        signal_clock;
        logic        overscan_clock;
        logic        window_clock;
        logic [19:0] baseline_sum;
        logic [4:0]  baseline_count;
        logic [19:0] signal_sum;
        logic [4:0]  signal_count;
        logic [19:0] done_baseline_sum;
        logic [4:0]  done_baseline_count;
        logic [19:0] done_signal_sum;
        logic [4:0]  done_signal_count;
        logic        done_hot;
        logic [23:0] overscan_sum;
        logic [8:0]  overscan_seen;
        logic [16:0] overscan_level;
        logic [16:0] overscan_shifted;
        logic        overscan_round;
        logic [16:0] overscan_rounded;
        logic [47:0] west;
        logic [47:0] center;

        for (genvar s = 1; s <= LAST; s++) begin : g_hit
            assign stage_channel_hit[j][s] = stage_valid[s] && stage_channel[s] == channel_t'(j);
        end

        // Accumulate, one cycle
        assign hit          = sample_valid && sample_channel == 3'(FIRST_CHANNEL + j);
        assign add_baseline = hit && sample_tag == 2'd1 && !baseline_count[4];
        assign add_signal   = hit && sample_tag == 2'd2 && !signal_count[4];

        assign baseline_load = add_baseline | any_mark;
        assign signal_load   = add_signal | any_mark;

        clock_gate u_baseline_gate (
            .clk         (clk),
            .enable      (baseline_load),
            .test_enable (scan_en),
            .gated_clk   (baseline_clock)
        );

        always_ff @(posedge baseline_clock or negedge pipe_rst_n) begin
            if (!pipe_rst_n) begin
                baseline_sum   <= '0;
                baseline_count <= '0;
            end else if (any_mark) begin
                baseline_sum   <= '0;
                baseline_count <= '0;
            end else begin
                baseline_sum   <= baseline_sum + {4'd0, sample};
                baseline_count <= baseline_count + 5'd1;
            end
        end

        clock_gate u_signal_gate (
            .clk         (clk),
            .enable      (signal_load),
            .test_enable (scan_en),
            .gated_clk   (signal_clock)
        );

        always_ff @(posedge signal_clock or negedge pipe_rst_n) begin
            if (!pipe_rst_n) begin
                signal_sum   <= '0;
                signal_count <= '0;
            end else if (any_mark) begin
                signal_sum   <= '0;
                signal_count <= '0;
            end else begin
                signal_sum   <= signal_sum + {4'd0, sample};
                signal_count <= signal_count + 5'd1;
            end
        end

        // Finished bank
        always_ff @(posedge pixel_clock or negedge pipe_rst_n) begin
            if (!pipe_rst_n) begin
                done_baseline_sum   <= '0;
                done_baseline_count <= '0;
                done_signal_sum     <= '0;
                done_signal_count   <= '0;
                done_hot            <= 1'b0;
            end else begin
                done_baseline_sum   <= baseline_sum;
                done_baseline_count <= baseline_count;
                done_signal_sum     <= signal_sum;
                done_signal_count   <= signal_count;
                done_hot            <= mark_hot[FIRST_CHANNEL + j];
            end
        end

        assign bank_baseline_sum[j]   = done_baseline_sum;
        assign bank_baseline_count[j] = done_baseline_count;
        assign bank_signal_sum[j]     = done_signal_sum;
        assign bank_signal_count[j]   = done_signal_count;
        assign bank_hot[j]            = done_hot;

        // Bias half of this channel
        if (CHANNELS >= 2) begin : g_bias_pair
            assign bank_bias[j] = bias_hold[j / 2][16 * (j % 2) +: 16];
        end else begin : g_bias_shared
            assign bank_bias[j] = bias_hold[0][16 * (LANE_INDEX % 2) +: 16];
        end

        // Overscan mean of the previous row, rounded half up: shifted first,
        // then the bit below the cut added. The shift is at most 7 and only 17
        // bits are kept, so the sign fill of the 24-bit sum never reaches them
        // and a logical shift gives the same bits.
        assign overscan_shifted = 17'(overscan_sum >> overscan_log2);
        assign overscan_round   = overscan_log2 != 3'd0 && overscan_sum[overscan_log2 - 3'd1];
        assign overscan_rounded = overscan_shifted + {16'd0, overscan_round};

        assign overscan_load = frame_update | row_update | (stage_channel_hit[j][5] & overscan_column);

        clock_gate u_overscan_gate (
            .clk         (clk),
            .enable      (overscan_load),
            .test_enable (scan_en),
            .gated_clk   (overscan_clock)
        );

        always_ff @(posedge overscan_clock or negedge pipe_rst_n) begin
            if (!pipe_rst_n) begin
                overscan_sum  <= '0;
                overscan_seen <= '0;
            end else if (frame_update || row_update) begin
                overscan_sum  <= '0;
                overscan_seen <= '0;
            end else begin
                // The count check of the channel comes late, so it selects after the add
                overscan_sum  <= correct_counts_valid ? overscan_sum + {{7{difference[16]}}, difference} : overscan_sum;
                overscan_seen <= overscan_seen + 9'd1;
            end
        end

        always_ff @(posedge level_clock or negedge pipe_rst_n) begin
            if (!pipe_rst_n) begin
                overscan_level <= '0;
            end else if (frame_update) begin
                overscan_level <= '0;
            end else if (overscan_enable && overscan_seen == (9'd1 << overscan_log2)) begin
                overscan_level <= overscan_rounded;
            end else begin
                overscan_level <= '0;
            end
        end

        assign overscan_mean[j] = overscan_level;

        // Window columns c-2 and c-1, top row first
        clock_gate u_window_gate (
            .clk         (clk),
            .enable      (stage_channel_hit[j][7]),
            .test_enable (scan_en),
            .gated_clk   (window_clock)
        );

        always_ff @(posedge window_clock or negedge pipe_rst_n) begin
            if (!pipe_rst_n) begin
                west   <= '0;
                center <= '0;
            end else begin
                west   <= center;
                center <= {line_word, pixel};
            end
        end

        assign window_west[j]   = west;
        assign window_center[j] = center;

        // Line buffer, word c holds {(r-2, c), (r-1, c)}
        sram_1p u_lb (
            .clk         (clk),
            .rst_n       (rst_n),
            .scan_en     (scan_en),
            .men         (line_men[j]),
            .wen         (line_wen[j]),
            .ren         (line_ren[j]),
            .addr        (line_addr),
            .din         (line_din),
            .dout        (line_dout[j]),
            .bist_en     (bist_en),
            .bist_men    (bist_men),
            .bist_wen    (bist_wen),
            .bist_ren    (bist_ren),
            .bist_addr   (bist_addr),
            .bist_data   (bist_data),
            .bist_check  (bist_check),
            .bist_expect (bist_expect),
            .bist_clear  (bist_clear),
            .bist_fail   (bist_fail[j])
        );
    end

    // Channel selects
    logic [19:0] launch_baseline_sum;
    logic [4:0]  launch_baseline_count;
    logic [19:0] second_signal_sum;
    logic [4:0]  second_signal_count;
    logic        correct_hot;
    logic [15:0] correct_bias;
    logic [16:0] correct_overscan;
    logic [31:0] selected_line_dout;
    logic [47:0] selected_west;
    logic [47:0] selected_center;

    always_comb begin
        launch_baseline_sum   = '0;
        launch_baseline_count = '0;
        second_signal_sum     = '0;
        second_signal_count   = '0;
        correct_counts_valid  = 1'b0;
        correct_hot           = 1'b0;
        correct_bias          = '0;
        correct_overscan      = '0;
        selected_line_dout    = '0;
        selected_west         = '0;
        selected_center       = '0;
        for (int k = 0; k < CHANNELS; k++) begin
            if (launch_channel == channel_t'(k)) begin
                launch_baseline_sum   = bank_baseline_sum[k];
                launch_baseline_count = bank_baseline_count[k];
            end
            if (stage_channel[1] == channel_t'(k)) begin
                second_signal_sum   = bank_signal_sum[k];
                second_signal_count = bank_signal_count[k];
            end
            if (stage_channel[3] == channel_t'(k)) begin
                selected_line_dout = line_dout[k];
            end
            if (stage_channel[5] == channel_t'(k)) begin
                correct_counts_valid = bank_baseline_count[k] != 5'd0 && bank_signal_count[k] != 5'd0;
                correct_hot          = bank_hot[k];
                correct_bias         = bank_bias[k];
                correct_overscan     = overscan_mean[k];
            end
            if (stage_channel[7] == channel_t'(k)) begin
                selected_west   = window_west[k];
                selected_center = window_center[k];
            end
        end
    end

    // Means, one multiplier in two stages
    logic [19:0] multiplicand;
    logic [21:0] multiplier;
    logic [27:0] product_low;
    logic [27:0] product_middle;
    logic [25:0] product_high;
    logic [36:0] product;
    logic [15:0] mean;
    logic [15:0] baseline_mean;
    logic        operand_load;
    logic        operand_clock;

    assign operand_load = launch_valid | stage_valid[1];

    clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (operand_load),
        .test_enable (scan_en),
        .gated_clk   (operand_clock)
    );

    always_ff @(posedge operand_clock or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            multiplicand <= '0;
            multiplier   <= '0;
        end else if (launch_valid) begin
            multiplicand <= launch_baseline_sum;
            multiplier   <= reciprocal(launch_baseline_count);
        end else begin
            multiplicand <= second_signal_sum;
            multiplier   <= reciprocal(second_signal_count);
        end
    end

    always_ff @(posedge clk or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            product_low    <= '0;
            product_middle <= '0;
            product_high   <= '0;
            mean           <= '0;
        end else begin
            product_low    <= {8'd0, multiplicand} * {20'd0, multiplier[7:0]};
            product_middle <= {8'd0, multiplicand} * {20'd0, multiplier[15:8]};
            product_high   <= {6'd0, multiplicand} * {20'd0, multiplier[21:16]};
            mean           <= product[36:21];
        end
    end

    // Rounded product, where the mean never exceeds 16 bits
    assign product = {product_high[20:0], 16'd0} + {1'b0, product_middle, 8'd0} + {9'd0, product_low} + 37'h0000100000;

    // Difference
    logic stage3_clock;
    logic stage4_clock;

    clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (stage_valid[3]),
        .test_enable (scan_en),
        .gated_clk   (stage3_clock)
    );

    always_ff @(posedge stage3_clock or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            baseline_mean <= '0;
            line_word     <= '0;
        end else begin
            baseline_mean <= mean;
            line_word     <= selected_line_dout;
        end
    end

    clock_gate u_stage4_gate (
        .clk         (clk),
        .enable      (stage_valid[4]),
        .test_enable (scan_en),
        .gated_clk   (stage4_clock)
    );

    always_ff @(posedge stage4_clock or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            difference <= '0;
        end else begin
            difference <= {1'b0, baseline_mean} - {1'b0, mean};
        end
    end

    // Correction
    logic [18:0] corrected;
    logic        zero_pixel;
    logic [15:0] saturated;
    logic        stage5_clock;
    logic        stage6_clock;

    clock_gate u_stage5_gate (
        .clk         (clk),
        .enable      (stage_valid[5]),
        .test_enable (scan_en),
        .gated_clk   (stage5_clock)
    );

    always_ff @(posedge stage5_clock or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            corrected  <= '0;
            zero_pixel <= 1'b0;
        end else begin
            corrected  <= {{2{difference[16]}}, difference} - {{4{correct_bias[14]}}, correct_bias[14:0]} - {{2{correct_overscan[16]}}, correct_overscan};
            zero_pixel <= !correct_counts_valid || correct_bias[15] || correct_hot;
        end
    end

    always_comb begin
        if (corrected[18:15] == 4'b0000 || corrected[18:15] == 4'b1111) begin
            saturated = corrected[15:0];
        end else if (corrected[18]) begin
            saturated = 16'h8000;
        end else begin
            saturated = 16'h7fff;
        end
    end

    clock_gate u_stage6_gate (
        .clk         (clk),
        .enable      (stage_valid[6]),
        .test_enable (scan_en),
        .gated_clk   (stage6_clock)
    );

    always_ff @(posedge stage6_clock or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            pixel <= '0;
        end else begin
            pixel <= zero_pixel ? 16'd0 : saturated;
        end
    end

    // Line buffer access
    logic stage7_clock;

    clock_gate u_stage7_gate (
        .clk         (clk),
        .enable      (stage_valid[7]),
        .test_enable (scan_en),
        .gated_clk   (stage7_clock)
    );

    always_ff @(posedge clk or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            line_men  <= '0;
            line_wen  <= '0;
            line_ren  <= '0;
            line_addr <= '0;
        end else begin
            for (int k = 0; k < CHANNELS; k++) begin
                line_ren[k] <= launch_valid && launch_channel == channel_t'(k);
                line_wen[k] <= stage_channel_hit[k][7];
                line_men[k] <= (launch_valid && launch_channel == channel_t'(k)) || stage_channel_hit[k][7];
            end
            line_addr <= pixel_column;
        end
    end

    always_ff @(posedge stage7_clock or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            line_din <= '0;
        end else begin
            line_din <= {line_word[15:0], pixel};
        end
    end

    // Window, NW to SE
    logic signed [15:0] neighbor [8];
    logic signed [15:0] center_pixel;
    logic [7:0]  not_smaller;
    logic [7:0]  split;
    logic        above_threshold;

    assign neighbor[0]  = selected_west[47:32];
    assign neighbor[1]  = selected_center[47:32];
    assign neighbor[2]  = line_word[31:16];
    assign neighbor[3]  = selected_west[31:16];
    assign neighbor[4]  = line_word[15:0];
    assign neighbor[5]  = selected_west[15:0];
    assign neighbor[6]  = selected_center[15:0];
    assign neighbor[7]  = pixel;
    assign center_pixel = selected_center[31:16];

    always_ff @(posedge stage7_clock or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            not_smaller     <= '0;
            split           <= '0;
            above_threshold <= 1'b0;
        end else begin
            for (int n = 0; n < 8; n++) begin
                not_smaller[7-n] <= center_pixel >= neighbor[n];
                split[7-n]       <= neighbor[n] > $signed(split_threshold);
            end
            above_threshold <= center_pixel > $signed({1'b0, event_threshold});
        end
    end

    // Event hand-off
    logic        event_detected;
    logic [2:0]  pop_count;
    logic        buffer_free;
    logic [31:0] event_buffer [1:5];
    channel_t    detected_channel;
    logic        buffer_load;
    logic        word_load;
    logic        buffer_clock;
    logic        word_clock;

    assign detected_channel = stage_channel[8];
    assign event_detected   = stage_valid[8] && (&not_smaller) && above_threshold && center_allowed;
    assign buffer_free      = !event_pending || (event_pop && pop_count == 3'd5);
    assign buffer_load      = (stage_valid[7] && buffer_free) || (event_pending && event_pop);
    assign word_load        = (event_pending && event_pop) || (event_detected && !event_pending);

    clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (buffer_load),
        .test_enable (scan_en),
        .gated_clk   (buffer_clock)
    );

    always_ff @(posedge buffer_clock or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            for (int w = 1; w <= 5; w++) begin
                event_buffer[w] <= '0;
            end
        end else if (stage_valid[7] && buffer_free) begin
            event_buffer[1] <= {neighbor[0], neighbor[1]};
            event_buffer[2] <= {neighbor[2], neighbor[3]};
            event_buffer[3] <= {center_pixel, neighbor[4]};
            event_buffer[4] <= {neighbor[5], neighbor[6]};
            event_buffer[5] <= {neighbor[7], 16'h0000};
        end else begin
            for (int w = 1; w <= 4; w++) begin
                event_buffer[w] <= event_buffer[w+1];
            end
            event_buffer[5] <= '0;
        end
    end

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_load),
        .test_enable (scan_en),
        .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            event_word <= '0;
            pop_count  <= '0;
        end else if (event_pending && event_pop) begin
            event_word <= event_buffer[1];
            pop_count  <= pop_count + 3'd1;
        end else begin
            event_word <= {pixel_frame, 3'(FIRST_CHANNEL + int'(detected_channel)), center_row, center_column, split};
            pop_count  <= '0;
        end
    end

    // The pending flag keeps its mux on clk. On the gated clock it would set
    // itself in every cycle of scan shift, and the simulated packetizer would
    // then hand the serializer packets faster than it can take them.
    always_ff @(posedge clk or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            event_pending <= 1'b0;
        end else if (event_pending && event_pop) begin
            event_pending <= pop_count != 3'd5;
        end else if (event_detected && !event_pending) begin
            event_pending <= 1'b1;
        end
    end

    // Schedule checks
    // Scan shift opens every clock gate, so from the first shift edge until the
    // next pipeline reset the state follows no pixel, in capture cycles too, and
    // is not checked.
`ifndef SYNTHESIS
    bit shifted;

    always @(posedge clk or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            shifted <= 1'b0;
        end else if (scan_en === 1'b1) begin
            shifted <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (pipe_rst_n && scan_en === 1'b0 && !shifted) begin
            assert (!(pixel_mark === 1'b1 && pipeline_active === 1'b1))
                else $error("lane %0d: pixel mark before the previous pixel is finished", LANE_INDEX);
            assert (!(event_detected === 1'b1 && event_pending === 1'b1))
                else $error("lane %0d: event found while the previous one is pending", LANE_INDEX);
        end
    end
`endif

endmodule
