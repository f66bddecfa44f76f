// Register file, SPI crossing, sequencer and hot-pixel tables, bias map
// access and pipeline reset control.
// A request from spi_if is taken when its synchronized toggle changes, and
// is decoded one cycle later. Writes load the tables and configuration
// through clock gates, and reads go through two register stages into a
// holding register that spi_if samples in its own clock. The pipeline reset
// is a four-phase handshake with the ADC side and the event transmitter.
module regs (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    // SPI
    input  logic             spi_request_toggle,
    input  logic             spi_request_write,
    input  logic [14:0]      spi_request_address,
    input  logic [31:0]      spi_request_wdata,
    output logic [31:0]      spi_read_data,

    // Pipeline reset
    output logic             adc_reset_req,
    input  logic             adc_running,
    output logic             evt_reset_req,
    input  logic             evt_reset_ack,
    output logic             pipe_rst_n,

    // Event counters
    input  logic             drop_pulse,
    input  logic             packet_start,
    output logic             overflow,

    // Sequencer
    output logic             seq_run,
    output logic             wait_sync,
    output logic [8:0]       pixel_loop,
    output logic [9:0]       row_loop,
    output logic [7:0]       stretch_add,
    output logic [7:0]       stretch_modulus,
    output logic [5:0]       tag_delay,
    input  logic [4:0]       seq_index,
    output logic [31:0]      seq_entry,

    // Hot pixels
    input  logic [9:0]       position_row,
    input  logic [8:0]       position_column,
    output logic [7:0]       hot,

    // Lane configuration
    output logic [14:0]      event_threshold,
    output logic [15:0]      split_threshold,
    output logic [8:0]       overscan_start,
    output logic [2:0]       overscan_log2,
    output logic             overscan_enable,

    // Bias maps
    output logic [3:0]       bias_spi_req,
    output logic             bias_spi_write,
    output logic [8:0]       bias_spi_column,
    output logic [31:0]      bias_spi_wdata,
    input  logic [3:0]       bias_spi_ack,
    input  logic [3:0][31:0] bias_spi_rdata,

    // Memory BIST
    output logic             bist_start,
    input  logic             bist_busy,
    input  logic             bist_done,
    input  logic [12:0]      bist_fail
);

    localparam logic [31:0] ID_VALUE = 32'h4E46_0001;

    // Registers whose reset value is not 0 are stored XORed with it, so
    // every flop still clears to 0.
    localparam logic [2:0]  CTRL_RESET = 3'b001;
    localparam logic [14:0] EVENT_THRESHOLD_RESET = 15'h0100;
    localparam logic [15:0] SPLIT_THRESHOLD_RESET = 16'h0040;

    // Request crossing
    logic request_sync;
    logic request_seen;
    logic request_pulse;

    sync_2ff #(
        .WIDTH (1)
    ) u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (spi_request_toggle),
        .sync_out (request_sync)
    );

    assign request_pulse = request_sync ^ request_seen;

    logic        access_valid;
    logic        access_write;
    logic [14:0] access_address;
    logic [31:0] access_wdata;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen <= 1'b0;
            access_valid <= 1'b0;
        end else begin
            request_seen <= request_sync;
            access_valid <= request_pulse;
        end
    end

    // Request capture
    logic access_clk;

    clock_gate u_gate_access (
        .clk         (clk),
        .enable      (request_pulse),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            access_write <= 1'b0;
            access_address <= '0;
            access_wdata <= '0;
        end else begin
            access_write <= spi_request_write;
            access_address <= spi_request_address;
            access_wdata <= spi_request_wdata;
        end
    end

    // Address decode
    logic write_access;
    logic read_access;
    logic select_ctrl;
    logic select_command;
    logic select_event_threshold;
    logic select_split_threshold;
    logic select_overscan;
    logic select_pixel_loop;
    logic select_row_loop;
    logic select_stretch;
    logic select_tag_delay;
    logic select_hot;
    logic select_step;
    logic select_bias;

    assign write_access = access_valid & access_write;
    assign read_access = access_valid & ~access_write;
    assign select_ctrl = access_address == 15'h0001;
    assign select_command = access_address == 15'h0002;
    assign select_event_threshold = access_address == 15'h0008;
    assign select_split_threshold = access_address == 15'h0009;
    assign select_overscan = access_address == 15'h000A;
    assign select_pixel_loop = access_address == 15'h000B;
    assign select_row_loop = access_address == 15'h000C;
    assign select_stretch = access_address == 15'h000D;
    assign select_tag_delay = access_address == 15'h000E;
    assign select_hot = access_address[14:4] == 11'h001;
    assign select_step = access_address[14:5] == 10'h001;
    assign select_bias = access_address[14:11] == 4'h2;

    // Configuration registers, one clock gate per word. The control word is
    // three bits and keeps its load mux.
    logic [2:0]  ctrl_stored;
    logic [14:0] event_threshold_stored;
    logic [15:0] split_threshold_stored;
    logic [24:0] overscan;
    logic [15:0] stretch;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_stored <= '0;
        end else if (write_access && select_ctrl) begin
            ctrl_stored <= access_wdata[2:0] ^ CTRL_RESET;
        end
    end

    // Event threshold
    logic event_threshold_load;
    logic event_threshold_clk;

    assign event_threshold_load = write_access & select_event_threshold;

    clock_gate u_gate_event_threshold (
        .clk         (clk),
        .enable      (event_threshold_load),
        .test_enable (scan_en),
        .gated_clk   (event_threshold_clk)
    );

    always_ff @(posedge event_threshold_clk or negedge rst_n) begin
        if (!rst_n) begin
            event_threshold_stored <= '0;
        end else begin
            event_threshold_stored <= access_wdata[14:0] ^ EVENT_THRESHOLD_RESET;
        end
    end

    // Split threshold
    logic split_threshold_load;
    logic split_threshold_clk;

    assign split_threshold_load = write_access & select_split_threshold;

    clock_gate u_gate_split_threshold (
        .clk         (clk),
        .enable      (split_threshold_load),
        .test_enable (scan_en),
        .gated_clk   (split_threshold_clk)
    );

    always_ff @(posedge split_threshold_clk or negedge rst_n) begin
        if (!rst_n) begin
            split_threshold_stored <= '0;
        end else begin
            split_threshold_stored <= access_wdata[15:0] ^ SPLIT_THRESHOLD_RESET;
        end
    end

    // Overscan
    logic overscan_load;
    logic overscan_clk;

    assign overscan_load = write_access & select_overscan;

    clock_gate u_gate_overscan (
        .clk         (clk),
        .enable      (overscan_load),
        .test_enable (scan_en),
        .gated_clk   (overscan_clk)
    );

    always_ff @(posedge overscan_clk or negedge rst_n) begin
        if (!rst_n) begin
            overscan <= '0;
        end else begin
            overscan <= access_wdata[24:0] & 25'h10701FF;
        end
    end

    // Pixel loop
    logic pixel_loop_load;
    logic pixel_loop_clk;

    assign pixel_loop_load = write_access & select_pixel_loop;

    clock_gate u_gate_pixel_loop (
        .clk         (clk),
        .enable      (pixel_loop_load),
        .test_enable (scan_en),
        .gated_clk   (pixel_loop_clk)
    );

    always_ff @(posedge pixel_loop_clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_loop <= '0;
        end else begin
            pixel_loop <= access_wdata[8:0];
        end
    end

    // Row loop
    logic row_loop_load;
    logic row_loop_clk;

    assign row_loop_load = write_access & select_row_loop;

    clock_gate u_gate_row_loop (
        .clk         (clk),
        .enable      (row_loop_load),
        .test_enable (scan_en),
        .gated_clk   (row_loop_clk)
    );

    always_ff @(posedge row_loop_clk or negedge rst_n) begin
        if (!rst_n) begin
            row_loop <= '0;
        end else begin
            row_loop <= access_wdata[9:0];
        end
    end

    // Stretch
    logic stretch_load;
    logic stretch_clk;

    assign stretch_load = write_access & select_stretch;

    clock_gate u_gate_stretch (
        .clk         (clk),
        .enable      (stretch_load),
        .test_enable (scan_en),
        .gated_clk   (stretch_clk)
    );

    always_ff @(posedge stretch_clk or negedge rst_n) begin
        if (!rst_n) begin
            stretch <= '0;
        end else begin
            stretch <= access_wdata[15:0];
        end
    end

    // Tag delay
    logic tag_delay_load;
    logic tag_delay_clk;

    assign tag_delay_load = write_access & select_tag_delay;

    clock_gate u_gate_tag_delay (
        .clk         (clk),
        .enable      (tag_delay_load),
        .test_enable (scan_en),
        .gated_clk   (tag_delay_clk)
    );

    always_ff @(posedge tag_delay_clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_delay <= '0;
        end else begin
            tag_delay <= access_wdata[5:0];
        end
    end

    logic [2:0] ctrl;
    logic       soft_reset;

    assign ctrl = ctrl_stored ^ CTRL_RESET;
    assign soft_reset = ctrl[0];
    assign seq_run = ctrl[1];
    assign wait_sync = ctrl[2];
    assign event_threshold = event_threshold_stored ^ EVENT_THRESHOLD_RESET;
    assign split_threshold = split_threshold_stored ^ SPLIT_THRESHOLD_RESET;
    assign overscan_start = overscan[8:0];
    assign overscan_log2 = overscan[18:16];
    assign overscan_enable = overscan[24];
    assign stretch_add = stretch[7:0];
    assign stretch_modulus = stretch[15:8];

    // Sequencer table, one clock gate per step
    logic [31:0] step_table [32];

    for (genvar i = 0; i < 32; i++) begin : g_step
        logic        step_clk;
        logic [31:0] entry;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (write_access & select_step & access_address[4:0] == 5'(i)),
            .test_enable (scan_en),
            .gated_clk   (step_clk)
        );

        always_ff @(posedge step_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry <= '0;
            end else begin
                entry <= access_wdata;
            end
        end

        assign step_table[i] = entry;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_entry <= '0;
        end else begin
            seq_entry <= step_table[seq_index];
        end
    end

    // Hot-pixel table, {valid, channel, row, column}
    logic [22:0] hot_table [16];

    for (genvar i = 0; i < 16; i++) begin : g_hot
        logic        hot_clk;
        logic [22:0] entry;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (write_access & select_hot & access_address[3:0] == 4'(i)),
            .test_enable (scan_en),
            .gated_clk   (hot_clk)
        );

        always_ff @(posedge hot_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry <= '0;
            end else begin
                entry <= {access_wdata[31], access_wdata[21:0]};
            end
        end

        assign hot_table[i] = entry;
    end

    // Hot-pixel compare
    // Position and channel are taken from the entry in the same cycle. A word
    // written between a registered match and its channel decode would mask the
    // new channel at the old position.
    logic [7:0] hot_next;

    always_comb begin
        hot_next = '0;
        for (int i = 0; i < 16; i++) begin
            if (hot_table[i][22] && hot_table[i][18:0] == {position_row, position_column}) begin
                hot_next[hot_table[i][21:19]] = 1'b1;
            end
        end
    end

    logic [7:0] hot_found;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hot_found <= '0;
            hot       <= '0;
        end else begin
            hot_found <= hot_next;
            hot       <= hot_found;
        end
    end

    // Pipeline reset handshake
    logic adc_running_sync;
    logic reset_released;
    logic reset_request;

    sync_2ff #(
        .WIDTH (1)
    ) u_adc_ack_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (adc_running),
        .sync_out (adc_running_sync)
    );

    assign reset_request = soft_reset | bist_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_released <= 1'b0;
            pipe_rst_n <= 1'b0;
        end else begin
            if (reset_request) begin
                reset_released <= 1'b0;
            end else if (!adc_running_sync && evt_reset_ack) begin
                reset_released <= 1'b1;
            end
            pipe_rst_n <= reset_released & ~reset_request & adc_running_sync & ~evt_reset_ack;
        end
    end

    assign adc_reset_req = ~reset_released;
    assign evt_reset_req = ~reset_released;

    // Commands and status
    logic        start_accepted;
    logic        start_refused;
    logic        bias_refused;
    logic        clear_status;
    logic        refused;
    logic        status_bist_done;
    logic [12:0] bist_result;
    logic [31:0] drop_count;
    logic [31:0] event_count;

    assign clear_status = write_access & select_command & access_wdata[1];
    assign start_accepted = write_access & select_command & access_wdata[0] & ~pipe_rst_n & ~bist_busy;
    assign start_refused = write_access & select_command & access_wdata[0] & ~start_accepted;
    assign bias_refused = access_valid & select_bias & bist_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_start <= 1'b0;
            refused <= 1'b0;
            status_bist_done <= 1'b0;
            overflow <= 1'b0;
        end else begin
            bist_start <= start_accepted;

            if (start_refused || bias_refused) begin
                refused <= 1'b1;
            end else if (clear_status) begin
                refused <= 1'b0;
            end

            if (bist_done) begin
                status_bist_done <= 1'b1;
            end else if (clear_status || start_accepted) begin
                status_bist_done <= 1'b0;
            end

            if (!pipe_rst_n) begin
                overflow <= 1'b0;
            end else begin
                if (drop_pulse) begin
                    overflow <= 1'b1;
                end else if (clear_status) begin
                    overflow <= 1'b0;
                end
            end
        end
    end

    // BIST result
    logic result_clk;

    clock_gate u_gate_result (
        .clk         (clk),
        .enable      (bist_done),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_result <= '0;
        end else begin
            bist_result <= bist_fail;
        end
    end

    // Drop counter
    logic drop_count_load;
    logic drop_count_clk;

    assign drop_count_load = ~pipe_rst_n | drop_pulse;

    clock_gate u_gate_drop_count (
        .clk         (clk),
        .enable      (drop_count_load),
        .test_enable (scan_en),
        .gated_clk   (drop_count_clk)
    );

    always_ff @(posedge drop_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_count <= '0;
        end else if (!pipe_rst_n) begin
            drop_count <= '0;
        end else begin
            drop_count <= drop_count + 32'd1;
        end
    end

    // Event counter
    logic event_count_load;
    logic event_count_clk;

    assign event_count_load = ~pipe_rst_n | packet_start;

    clock_gate u_gate_event_count (
        .clk         (clk),
        .enable      (event_count_load),
        .test_enable (scan_en),
        .gated_clk   (event_count_clk)
    );

    always_ff @(posedge event_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            event_count <= '0;
        end else if (!pipe_rst_n) begin
            event_count <= '0;
        end else begin
            event_count <= event_count + 32'd1;
        end
    end

    // Bias map access, one request pulse and then a wait for the acknowledge
    logic       bias_active;
    logic [3:0] bias_select;
    logic       bias_done;

    assign bias_done = bias_active & |(bias_spi_ack & bias_select);

    logic bias_start;
    logic bias_clk;

    assign bias_start = access_valid & select_bias & ~bist_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bias_active <= 1'b0;
            bias_spi_req <= '0;
        end else if (bias_start) begin
            bias_active <= 1'b1;
            bias_spi_req <= 4'b0001 << access_address[10:9];
        end else begin
            bias_spi_req <= '0;
            if (bias_done) begin
                bias_active <= 1'b0;
            end
        end
    end

    clock_gate u_gate_bias (
        .clk         (clk),
        .enable      (bias_start),
        .test_enable (scan_en),
        .gated_clk   (bias_clk)
    );

    always_ff @(posedge bias_clk or negedge rst_n) begin
        if (!rst_n) begin
            bias_select <= '0;
            bias_spi_write <= 1'b0;
            bias_spi_column <= '0;
            bias_spi_wdata <= '0;
        end else begin
            bias_select <= 4'b0001 << access_address[10:9];
            bias_spi_write <= access_write;
            bias_spi_column <= access_address[8:0];
            bias_spi_wdata <= access_wdata;
        end
    end

    logic [31:0] bias_read_word;

    always_comb begin
        bias_read_word = '0;
        for (int b = 0; b < 4; b++) begin
            if (bias_select[b]) begin
                bias_read_word = bias_read_word | bias_spi_rdata[b];
            end
        end
    end

    // Read, first stage by group
    logic        read_stage;
    logic        read_from_step;
    logic        read_from_hot;
    logic [31:0] read_step_word;
    logic [31:0] read_hot_word;
    logic [31:0] read_misc_word;
    logic [31:0] misc_word;
    logic [22:0] hot_entry;

    assign hot_entry = hot_table[access_address[3:0]];

    always_comb begin
        misc_word = '0;
        case (access_address)
            15'h0000: misc_word = ID_VALUE;
            15'h0001: misc_word = {29'd0, ctrl};
            15'h0003: misc_word = {26'd0, overflow, refused, |bist_result, status_bist_done, bist_busy, ~pipe_rst_n};
            15'h0004: misc_word = {19'd0, bist_result};
            15'h0005: misc_word = drop_count;
            15'h0006: misc_word = event_count;
            15'h0008: misc_word = {17'd0, event_threshold};
            15'h0009: misc_word = {16'd0, split_threshold};
            15'h000A: misc_word = {7'd0, overscan};
            15'h000B: misc_word = {23'd0, pixel_loop};
            15'h000C: misc_word = {22'd0, row_loop};
            15'h000D: misc_word = {16'd0, stretch};
            15'h000E: misc_word = {26'd0, tag_delay};
            default: misc_word = '0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_stage <= 1'b0;
        end else begin
            read_stage <= read_access & ~select_bias;
        end
    end

    logic read_clk;

    clock_gate u_gate_read (
        .clk         (clk),
        .enable      (read_access),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_from_step <= 1'b0;
            read_from_hot <= 1'b0;
            read_step_word <= '0;
            read_hot_word <= '0;
            read_misc_word <= '0;
        end else begin
            read_from_step <= select_step;
            read_from_hot <= select_hot;
            read_step_word <= step_table[access_address[4:0]];
            read_hot_word <= {hot_entry[22], 9'd0, hot_entry[21:0]};
            read_misc_word <= misc_word;
        end
    end

    // Read, second stage into the word that spi_if samples
    logic read_refused;
    logic read_data_load;
    logic read_data_clk;

    assign read_refused = read_access & select_bias & bist_busy;
    assign read_data_load = read_stage | read_refused | (bias_done & ~bias_spi_write);

    clock_gate u_gate_read_data (
        .clk         (clk),
        .enable      (read_data_load),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always_ff @(posedge read_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            spi_read_data <= '0;
        end else if (read_stage) begin
            if (read_from_step) begin
                spi_read_data <= read_step_word;
            end else if (read_from_hot) begin
                spi_read_data <= read_hot_word;
            end else begin
                spi_read_data <= read_misc_word;
            end
        end else if (read_refused) begin
            spi_read_data <= '0;
        end else begin
            spi_read_data <= bias_read_word;
        end
    end

endmodule
