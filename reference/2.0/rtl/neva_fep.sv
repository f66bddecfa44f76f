// Generated from commit d01d133 by scripts/reference_2_0.sh, not to be edited
// Neva-FEP chip: pad ring and core
module neva_fep #(
    parameter int LANES = 2
) (
    input  logic        clk,
    output logic        ccd_clk,
    output logic [11:0] ccd_phase,
    input  logic        adc_clk,
    input  logic        adc_sync,
    input  logic [15:0] adc_data,
    output logic        evt_clk,
    output logic        evt_valid,
    output logic [7:0]  evt_data,
    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        frame_sync,
    output logic        overflow
);

    logic        core_clk;
    logic        core_ccd_clk;
    logic [11:0] core_ccd_phase;
    logic        core_adc_clk;
    logic        core_adc_sync;
    logic [15:0] core_adc_data;
    logic        core_evt_clk;
    logic        core_evt_valid;
    logic [7:0]  core_evt_data;
    logic        core_spi_sck;
    logic        core_spi_cs_n;
    logic        core_spi_mosi;
    logic        core_spi_miso;
    logic        core_rst_n;
    logic        core_test_mode;
    logic        core_scan_en;
    logic        core_frame_sync;
    logic        core_overflow;
    logic [7:0]  core_scan_in;
    logic [7:0]  core_scan_out;

    pad_ring u_pads (
        .clk             (clk),
        .ccd_clk         (ccd_clk),
        .ccd_phase       (ccd_phase),
        .adc_clk         (adc_clk),
        .adc_sync        (adc_sync),
        .adc_data        (adc_data),
        .evt_clk         (evt_clk),
        .evt_valid       (evt_valid),
        .evt_data        (evt_data),
        .spi_sck         (spi_sck),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (spi_miso),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .frame_sync      (frame_sync),
        .overflow        (overflow),
        .core_clk        (core_clk),
        .core_ccd_clk    (core_ccd_clk),
        .core_ccd_phase  (core_ccd_phase),
        .core_adc_clk    (core_adc_clk),
        .core_adc_sync   (core_adc_sync),
        .core_adc_data   (core_adc_data),
        .core_evt_clk    (core_evt_clk),
        .core_evt_valid  (core_evt_valid),
        .core_evt_data   (core_evt_data),
        .core_spi_sck    (core_spi_sck),
        .core_spi_cs_n   (core_spi_cs_n),
        .core_spi_mosi   (core_spi_mosi),
        .core_spi_miso   (core_spi_miso),
        .core_rst_n      (core_rst_n),
        .core_test_mode  (core_test_mode),
        .core_scan_en    (core_scan_en),
        .core_frame_sync (core_frame_sync),
        .core_overflow   (core_overflow),
        .core_scan_in    (core_scan_in),
        .core_scan_out   (core_scan_out)
    );

    fep_core #(
        .LANES (LANES)
    ) u_core (
        .clk        (core_clk),
        .adc_clk    (core_adc_clk),
        .adc_sync   (core_adc_sync),
        .adc_data   (core_adc_data),
        .spi_sck    (core_spi_sck),
        .spi_cs_n   (core_spi_cs_n),
        .spi_mosi   (core_spi_mosi),
        .spi_miso   (core_spi_miso),
        .rst_n      (core_rst_n),
        .test_mode  (core_test_mode),
        .scan_en    (core_scan_en),
        .frame_sync (core_frame_sync),
        .overflow   (core_overflow),
        .ccd_clk    (core_ccd_clk),
        .ccd_phase  (core_ccd_phase),
        .evt_clk    (core_evt_clk),
        .evt_valid  (core_evt_valid),
        .evt_data   (core_evt_data),
        .scan_in    (core_scan_in),
        .scan_out   (core_scan_out)
    );

endmodule
