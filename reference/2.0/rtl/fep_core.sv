// Generated from commit d01d133 by scripts/reference_2_0.sh, not to be edited
// Neva-FEP core: every unit between the pads
module fep_core #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        adc_clk,
    input  logic        adc_sync,
    input  logic [15:0] adc_data,
    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        frame_sync,
    output logic        overflow,
    output logic        ccd_clk,
    output logic [11:0] ccd_phase,
    output logic        evt_clk,
    output logic        evt_valid,
    output logic [7:0]  evt_data,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int CHANNELS = 8 / LANES;
    localparam int BIAS_PORTS = CHANNELS >= 2 ? CHANNELS / 2 : 1;
    localparam int MAP_PORTS = LANES == 8 ? 2 : 1;

    // The layout flow stitches the scan chains between these ports
    assign scan_out = scan_in;

    // Port clocks, replaced by clk in test mode
    logic adc_clk_core;
    logic spi_sck_core;

    clock_mux u_adc_clk_mux (
        .clk_func (adc_clk),
        .clk_test (clk),
        .select   (test_mode),
        .clk_out  (adc_clk_core)
    );

    clock_mux u_spi_sck_mux (
        .clk_func (spi_sck),
        .clk_test (clk),
        .select   (test_mode),
        .clk_out  (spi_sck_core)
    );

    // Core clock reset and divided clocks
    logic clk_rst_n;
    logic evt_phase;
    logic ccd_phase_enable;

    reset_sync u_clk_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (clk_rst_n)
    );

    clock_divider u_clocks (
        .clk              (clk),
        .rst_n            (clk_rst_n),
        .test_mode        (test_mode),
        .evt_clk          (evt_clk),
        .ccd_clk          (ccd_clk),
        .evt_phase        (evt_phase),
        .ccd_phase_enable (ccd_phase_enable)
    );

    logic evt_rst_n;
    logic ccd_rst_n;

    reset_sync u_evt_reset (
        .clk       (evt_clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (evt_rst_n)
    );

    reset_sync u_ccd_reset (
        .clk       (ccd_clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (ccd_rst_n)
    );

    // Pipeline resets
    logic adc_reset_req;
    logic adc_reset_in;
    logic adc_rst_n;
    logic pipe_rst_n_reg;
    logic pipe_rst_n;

    // The request is left out in test mode, so the ADC domain clears from the pad alone
    test_mux u_adc_reset_bypass (
        .func_in (rst_n & ~adc_reset_req),
        .test_in (rst_n),
        .select  (test_mode),
        .out     (adc_reset_in)
    );

    test_mux u_pipe_reset_bypass (
        .func_in (pipe_rst_n_reg),
        .test_in (rst_n),
        .select  (test_mode),
        .out     (pipe_rst_n)
    );

    reset_sync u_adc_reset (
        .clk       (adc_clk_core),
        .rst_n     (adc_reset_in),
        .test_mode (test_mode),
        .rst_n_out (adc_rst_n)
    );

    // ADC capture and ingress
    logic [3:0]       fifo_write_gray;
    logic [3:0]       fifo_read_gray;
    logic [7:0][18:0] fifo_entries;
    logic             adc_running;

    adc_rx u_adc (
        .adc_clk      (adc_clk_core),
        .rst_n        (adc_rst_n),
        .scan_en      (scan_en),
        .adc_sync     (adc_sync),
        .adc_data     (adc_data),
        .read_gray    (fifo_read_gray),
        .write_gray   (fifo_write_gray),
        .fifo_entries (fifo_entries),
        .running      (adc_running)
    );

    logic [1:0]  seq_tag;
    logic        seq_pixel_mark;
    logic        seq_row_mark;
    logic        seq_frame_mark;
    logic [9:0]  position_row;
    logic [8:0]  position_column;
    logic [7:0]  hot;

    logic        stream_sample_valid;
    logic [2:0]  stream_channel;
    logic [15:0] stream_sample;
    logic [1:0]  stream_tag;
    logic        stream_pixel_mark;
    logic        stream_row_mark;
    logic        stream_frame_mark;
    logic [8:0]  stream_column;
    logic [9:0]  stream_row;
    logic [1:0]  stream_frame;
    logic [7:0]  stream_hot;

    ingress u_ingress (
        .clk              (clk),
        .rst_n            (pipe_rst_n),
        .scan_en          (scan_en),
        .write_gray       (fifo_write_gray),
        .fifo_entries     (fifo_entries),
        .read_gray        (fifo_read_gray),
        .seq_tag          (seq_tag),
        .seq_pixel_mark   (seq_pixel_mark),
        .seq_row_mark     (seq_row_mark),
        .seq_frame_mark   (seq_frame_mark),
        .position_row     (position_row),
        .position_column  (position_column),
        .hot              (hot),
        .out_sample_valid (stream_sample_valid),
        .out_channel      (stream_channel),
        .out_sample       (stream_sample),
        .out_tag          (stream_tag),
        .out_pixel_mark   (stream_pixel_mark),
        .out_row_mark     (stream_row_mark),
        .out_frame_mark   (stream_frame_mark),
        .out_column       (stream_column),
        .out_row          (stream_row),
        .out_frame        (stream_frame),
        .out_hot          (stream_hot)
    );

    // Sequencer
    logic        seq_run;
    logic        wait_sync;
    logic [8:0]  pixel_loop;
    logic [9:0]  row_loop;
    logic [7:0]  stretch_add;
    logic [7:0]  stretch_modulus;
    logic [5:0]  tag_delay;
    logic [4:0]  seq_index;
    logic [31:0] seq_entry;

    sequencer u_seq (
        .clk              (clk),
        .rst_n            (clk_rst_n),
        .scan_en          (scan_en),
        .ccd_clk          (ccd_clk),
        .ccd_rst_n        (ccd_rst_n),
        .ccd_phase_enable (ccd_phase_enable),
        .frame_sync       (frame_sync),
        .seq_run          (seq_run),
        .wait_sync        (wait_sync),
        .pixel_loop       (pixel_loop),
        .row_loop         (row_loop),
        .stretch_add      (stretch_add),
        .stretch_modulus  (stretch_modulus),
        .tag_delay        (tag_delay),
        .seq_index        (seq_index),
        .seq_entry        (seq_entry),
        .ccd_phase        (ccd_phase),
        .tag              (seq_tag),
        .pixel_mark       (seq_pixel_mark),
        .row_mark         (seq_row_mark),
        .frame_mark       (seq_frame_mark)
    );

    // Memory BIST bus
    logic       bist_start;
    logic       bist_busy;
    logic       bist_done;
    logic       bist_en;
    logic       bist_men;
    logic       bist_wen;
    logic       bist_ren;
    logic [8:0] bist_addr;
    logic       bist_data;
    logic       bist_check;
    logic       bist_expect;
    logic       bist_clear;
    logic [12:0] sram_fail;

    mbist u_mbist (
        .clk         (clk),
        .rst_n       (clk_rst_n),
        .scan_en     (scan_en),
        .bist_start  (bist_start),
        .bist_busy   (bist_busy),
        .bist_done   (bist_done),
        .bist_en     (bist_en),
        .bist_men_out(bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_check  (bist_check),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear)
    );

    // Lane configuration
    logic [14:0] event_threshold;
    logic [15:0] split_threshold;
    logic [8:0]  overscan_start;
    logic [2:0]  overscan_log2;
    logic        overscan_enable;

    // Bias map ports, by map and then by lane slot
    logic [MAP_PORTS-1:0] map_lane_req [4];
    logic [8:0]           map_lane_column [4][MAP_PORTS];
    logic [31:0]          map_lane_word [4];

    // Lanes
    logic [LANES-1:0] event_pending;
    logic [31:0]      event_word [LANES];
    logic [LANES-1:0] event_pop;

    for (genvar k = 0; k < LANES; k++) begin : g_lane
        logic [BIAS_PORTS-1:0] bias_req;
        logic [8:0]            bias_column [BIAS_PORTS];
        logic [31:0]           bias_word [BIAS_PORTS];
        logic [CHANNELS-1:0]   lane_fail;

        lane #(
            .LANES      (LANES),
            .LANE_INDEX (k)
        ) u_lane (
            .clk             (clk),
            .rst_n           (clk_rst_n),
            .pipe_rst_n      (pipe_rst_n),
            .scan_en         (scan_en),
            .in_sample_valid (stream_sample_valid),
            .in_channel      (stream_channel),
            .in_sample       (stream_sample),
            .in_tag          (stream_tag),
            .in_pixel_mark   (stream_pixel_mark),
            .in_row_mark     (stream_row_mark),
            .in_frame_mark   (stream_frame_mark),
            .in_column       (stream_column),
            .in_row          (stream_row),
            .in_frame        (stream_frame),
            .in_hot          (stream_hot),
            .event_threshold (event_threshold),
            .split_threshold (split_threshold),
            .overscan_start  (overscan_start),
            .overscan_log2   (overscan_log2),
            .overscan_enable (overscan_enable),
            .bias_req        (bias_req),
            .bias_column     (bias_column),
            .bias_word       (bias_word),
            .event_pending   (event_pending[k]),
            .event_word      (event_word[k]),
            .event_pop       (event_pop[k]),
            .bist_en         (bist_en),
            .bist_men        (bist_men),
            .bist_wen        (bist_wen),
            .bist_ren        (bist_ren),
            .bist_addr       (bist_addr),
            .bist_data       (bist_data),
            .bist_check      (bist_check),
            .bist_expect     (bist_expect),
            .bist_clear      (bist_clear),
            .bist_fail       (lane_fail)
        );

        assign sram_fail[k * CHANNELS +: CHANNELS] = lane_fail;

        // Map b serves channels 2b and 2b+1
        for (genvar p = 0; p < BIAS_PORTS; p++) begin : g_port
            localparam int MAP = CHANNELS >= 2 ? k * CHANNELS / 2 + p : k / 2;
            localparam int SLOT = CHANNELS >= 2 ? 0 : k % 2;

            assign map_lane_req[MAP][SLOT] = bias_req[p];
            assign map_lane_column[MAP][SLOT] = bias_column[p];
            assign bias_word[p] = map_lane_word[MAP];
        end
    end

    // Bias maps
    logic [3:0]       bias_spi_req;
    logic             bias_spi_write;
    logic [8:0]       bias_spi_column;
    logic [31:0]      bias_spi_wdata;
    logic [3:0]       bias_spi_ack;
    logic [3:0][31:0] bias_spi_rdata;

    for (genvar b = 0; b < 4; b++) begin : g_bias
        bias_map #(
            .PORTS (MAP_PORTS)
        ) u_bias (
            .clk         (clk),
            .rst_n       (clk_rst_n),
            .scan_en     (scan_en),
            .lane_req    (map_lane_req[b]),
            .lane_column (map_lane_column[b]),
            .lane_word   (map_lane_word[b]),
            .spi_req     (bias_spi_req[b]),
            .spi_write   (bias_spi_write),
            .spi_column  (bias_spi_column),
            .spi_wdata   (bias_spi_wdata),
            .spi_ack     (bias_spi_ack[b]),
            .spi_rdata   (bias_spi_rdata[b]),
            .bist_en     (bist_en),
            .bist_men    (bist_men),
            .bist_wen    (bist_wen),
            .bist_ren    (bist_ren),
            .bist_addr   (bist_addr),
            .bist_data   (bist_data),
            .bist_check  (bist_check),
            .bist_expect (bist_expect),
            .bist_clear  (bist_clear),
            .bist_fail   (sram_fail[8 + b])
        );
    end

    // Packetizer, event FIFO and transmitter
    logic        fifo_wen_a;
    logic [8:0]  fifo_addr_a;
    logic [31:0] fifo_din_a;
    logic        fifo_ren_b;
    logic [8:0]  fifo_addr_b;
    logic [31:0] fifo_dout_b;
    logic [9:0]  fifo_wptr;
    logic [9:0]  fifo_rptr;
    logic        fifo_rst_n;
    logic        drop_pulse;
    logic        packet_start;
    logic        evt_reset_req;
    logic        evt_reset_ack;

    packetizer #(
        .LANES (LANES)
    ) u_pack (
        .clk           (clk),
        .rst_n         (clk_rst_n),
        .pipe_rst_n    (pipe_rst_n),
        .fifo_rst_n    (fifo_rst_n),
        .scan_en       (scan_en),
        .event_pending (event_pending),
        .event_word    (event_word),
        .event_pop     (event_pop),
        .fifo_wen      (fifo_wen_a),
        .fifo_waddr    (fifo_addr_a),
        .fifo_wdata    (fifo_din_a),
        .fifo_wptr     (fifo_wptr),
        .fifo_rptr     (fifo_rptr),
        .drop_pulse    (drop_pulse)
    );

    sram_2p u_fifo (
        .clk         (clk),
        .rst_n       (clk_rst_n),
        .scan_en     (scan_en),
        .wen_a       (fifo_wen_a),
        .addr_a      (fifo_addr_a),
        .din_a       (fifo_din_a),
        .ren_b       (fifo_ren_b),
        .addr_b      (fifo_addr_b),
        .dout_b      (fifo_dout_b),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_check  (bist_check),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .bist_fail   (sram_fail[12])
    );

    evt_tx u_evt (
        .clk          (clk),
        .rst_n        (clk_rst_n),
        .evt_clk      (evt_clk),
        .evt_rst_n    (evt_rst_n),
        .scan_en      (scan_en),
        .evt_phase    (evt_phase),
        .fifo_ren     (fifo_ren_b),
        .fifo_raddr   (fifo_addr_b),
        .fifo_rdata   (fifo_dout_b),
        .fifo_wptr    (fifo_wptr),
        .fifo_rptr    (fifo_rptr),
        .reset_req    (evt_reset_req),
        .reset_ack    (evt_reset_ack),
        .fifo_rst_n   (fifo_rst_n),
        .packet_start (packet_start),
        .evt_valid    (evt_valid),
        .evt_data     (evt_data)
    );

    // SPI and registers
    logic        spi_request_toggle;
    logic        spi_request_write;
    logic [14:0] spi_request_address;
    logic [31:0] spi_request_wdata;
    logic [31:0] spi_read_data;

    spi_if u_spi (
        .spi_sck         (spi_sck_core),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (spi_miso),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .request_toggle  (spi_request_toggle),
        .request_write   (spi_request_write),
        .request_address (spi_request_address),
        .request_wdata   (spi_request_wdata),
        .read_data       (spi_read_data)
    );

    regs u_regs (
        .clk                 (clk),
        .rst_n               (clk_rst_n),
        .scan_en             (scan_en),
        .spi_request_toggle  (spi_request_toggle),
        .spi_request_write   (spi_request_write),
        .spi_request_address (spi_request_address),
        .spi_request_wdata   (spi_request_wdata),
        .spi_read_data       (spi_read_data),
        .adc_reset_req       (adc_reset_req),
        .adc_running         (adc_running),
        .evt_reset_req       (evt_reset_req),
        .evt_reset_ack       (evt_reset_ack),
        .pipe_rst_n          (pipe_rst_n_reg),
        .drop_pulse          (drop_pulse),
        .packet_start        (packet_start),
        .overflow            (overflow),
        .seq_run             (seq_run),
        .wait_sync           (wait_sync),
        .pixel_loop          (pixel_loop),
        .row_loop            (row_loop),
        .stretch_add         (stretch_add),
        .stretch_modulus     (stretch_modulus),
        .tag_delay           (tag_delay),
        .seq_index           (seq_index),
        .seq_entry           (seq_entry),
        .position_row        (position_row),
        .position_column     (position_column),
        .hot                 (hot),
        .event_threshold     (event_threshold),
        .split_threshold     (split_threshold),
        .overscan_start      (overscan_start),
        .overscan_log2       (overscan_log2),
        .overscan_enable     (overscan_enable),
        .bias_spi_req        (bias_spi_req),
        .bias_spi_write      (bias_spi_write),
        .bias_spi_column     (bias_spi_column),
        .bias_spi_wdata      (bias_spi_wdata),
        .bias_spi_ack        (bias_spi_ack),
        .bias_spi_rdata      (bias_spi_rdata),
        .bist_start          (bist_start),
        .bist_busy           (bist_busy),
        .bist_done           (bist_done),
        .bist_fail           (sram_fail)
    );

endmodule
