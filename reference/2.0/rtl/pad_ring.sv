// Generated from commit d01d133 by scripts/reference_2_0.sh, not to be edited
// The 69 pads of the chip and the scan test muxes on the event pads
module pad_ring (
    // Pads, as nets because the kit's models declare the pad pins inout
    input  wire         clk,
    output wire         ccd_clk,
    output wire  [11:0] ccd_phase,
    input  wire         adc_clk,
    input  wire         adc_sync,
    input  wire  [15:0] adc_data,
    output wire         evt_clk,
    output wire         evt_valid,
    output wire  [7:0]  evt_data,
    input  wire         spi_sck,
    input  wire         spi_cs_n,
    input  wire         spi_mosi,
    output wire         spi_miso,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire         frame_sync,
    output wire         overflow,

    // Core side
    output logic        core_clk,
    input  logic        core_ccd_clk,
    input  logic [11:0] core_ccd_phase,
    output logic        core_adc_clk,
    output logic        core_adc_sync,
    output logic [15:0] core_adc_data,
    input  logic        core_evt_clk,
    input  logic        core_evt_valid,
    input  logic [7:0]  core_evt_data,
    output logic        core_spi_sck,
    output logic        core_spi_cs_n,
    output logic        core_spi_mosi,
    input  logic        core_spi_miso,
    output logic        core_rst_n,
    output logic        core_test_mode,
    output logic        core_scan_en,
    output logic        core_frame_sync,
    input  logic        core_overflow,
    output logic [7:0]  core_scan_in,
    input  logic [7:0]  core_scan_out
);

    // Scan chains enter on adc_data[7:0] and leave on evt_data[7:0]
    logic [7:0] evt_data_out;

    assign core_scan_in = core_adc_data[7:0];
    assign evt_data_out = core_test_mode ? core_scan_out : core_evt_data;

    // Supply pins of the pad cells are joined by abutment in the ring and
    // are left out here.
    // Inputs
    sg13g2_IOPadIn u_pad_clk (
        .pad   (clk),
        .p2c   (core_clk)
    );

    sg13g2_IOPadIn u_pad_adc_clk (
        .pad   (adc_clk),
        .p2c   (core_adc_clk)
    );

    sg13g2_IOPadIn u_pad_adc_sync (
        .pad   (adc_sync),
        .p2c   (core_adc_sync)
    );

    sg13g2_IOPadIn u_pad_adc_data_0 (
        .pad   (adc_data[0]),
        .p2c   (core_adc_data[0])
    );

    sg13g2_IOPadIn u_pad_adc_data_1 (
        .pad   (adc_data[1]),
        .p2c   (core_adc_data[1])
    );

    sg13g2_IOPadIn u_pad_adc_data_2 (
        .pad   (adc_data[2]),
        .p2c   (core_adc_data[2])
    );

    sg13g2_IOPadIn u_pad_adc_data_3 (
        .pad   (adc_data[3]),
        .p2c   (core_adc_data[3])
    );

    sg13g2_IOPadIn u_pad_adc_data_4 (
        .pad   (adc_data[4]),
        .p2c   (core_adc_data[4])
    );

    sg13g2_IOPadIn u_pad_adc_data_5 (
        .pad   (adc_data[5]),
        .p2c   (core_adc_data[5])
    );

    sg13g2_IOPadIn u_pad_adc_data_6 (
        .pad   (adc_data[6]),
        .p2c   (core_adc_data[6])
    );

    sg13g2_IOPadIn u_pad_adc_data_7 (
        .pad   (adc_data[7]),
        .p2c   (core_adc_data[7])
    );

    sg13g2_IOPadIn u_pad_adc_data_8 (
        .pad   (adc_data[8]),
        .p2c   (core_adc_data[8])
    );

    sg13g2_IOPadIn u_pad_adc_data_9 (
        .pad   (adc_data[9]),
        .p2c   (core_adc_data[9])
    );

    sg13g2_IOPadIn u_pad_adc_data_10 (
        .pad   (adc_data[10]),
        .p2c   (core_adc_data[10])
    );

    sg13g2_IOPadIn u_pad_adc_data_11 (
        .pad   (adc_data[11]),
        .p2c   (core_adc_data[11])
    );

    sg13g2_IOPadIn u_pad_adc_data_12 (
        .pad   (adc_data[12]),
        .p2c   (core_adc_data[12])
    );

    sg13g2_IOPadIn u_pad_adc_data_13 (
        .pad   (adc_data[13]),
        .p2c   (core_adc_data[13])
    );

    sg13g2_IOPadIn u_pad_adc_data_14 (
        .pad   (adc_data[14]),
        .p2c   (core_adc_data[14])
    );

    sg13g2_IOPadIn u_pad_adc_data_15 (
        .pad   (adc_data[15]),
        .p2c   (core_adc_data[15])
    );

    sg13g2_IOPadIn u_pad_spi_sck (
        .pad   (spi_sck),
        .p2c   (core_spi_sck)
    );

    sg13g2_IOPadIn u_pad_spi_cs_n (
        .pad   (spi_cs_n),
        .p2c   (core_spi_cs_n)
    );

    sg13g2_IOPadIn u_pad_spi_mosi (
        .pad   (spi_mosi),
        .p2c   (core_spi_mosi)
    );

    sg13g2_IOPadIn u_pad_rst_n (
        .pad   (rst_n),
        .p2c   (core_rst_n)
    );

    sg13g2_IOPadIn u_pad_test_mode (
        .pad   (test_mode),
        .p2c   (core_test_mode)
    );

    sg13g2_IOPadIn u_pad_scan_en (
        .pad   (scan_en),
        .p2c   (core_scan_en)
    );

    sg13g2_IOPadIn u_pad_frame_sync (
        .pad   (frame_sync),
        .p2c   (core_frame_sync)
    );

    // Outputs
    sg13g2_IOPadOut16mA u_pad_ccd_clk (
        .pad   (ccd_clk),
        .c2p   (core_ccd_clk)
    );

    sg13g2_IOPadOut16mA u_pad_ccd_phase_0 (
        .pad   (ccd_phase[0]),
        .c2p   (core_ccd_phase[0])
    );

    sg13g2_IOPadOut16mA u_pad_ccd_phase_1 (
        .pad   (ccd_phase[1]),
        .c2p   (core_ccd_phase[1])
    );

    sg13g2_IOPadOut16mA u_pad_ccd_phase_2 (
        .pad   (ccd_phase[2]),
        .c2p   (core_ccd_phase[2])
    );

    sg13g2_IOPadOut16mA u_pad_ccd_phase_3 (
        .pad   (ccd_phase[3]),
        .c2p   (core_ccd_phase[3])
    );

    sg13g2_IOPadOut16mA u_pad_ccd_phase_4 (
        .pad   (ccd_phase[4]),
        .c2p   (core_ccd_phase[4])
    );

    sg13g2_IOPadOut16mA u_pad_ccd_phase_5 (
        .pad   (ccd_phase[5]),
        .c2p   (core_ccd_phase[5])
    );

    sg13g2_IOPadOut16mA u_pad_ccd_phase_6 (
        .pad   (ccd_phase[6]),
        .c2p   (core_ccd_phase[6])
    );

    sg13g2_IOPadOut16mA u_pad_ccd_phase_7 (
        .pad   (ccd_phase[7]),
        .c2p   (core_ccd_phase[7])
    );

    sg13g2_IOPadOut16mA u_pad_ccd_phase_8 (
        .pad   (ccd_phase[8]),
        .c2p   (core_ccd_phase[8])
    );

    sg13g2_IOPadOut16mA u_pad_ccd_phase_9 (
        .pad   (ccd_phase[9]),
        .c2p   (core_ccd_phase[9])
    );

    sg13g2_IOPadOut16mA u_pad_ccd_phase_10 (
        .pad   (ccd_phase[10]),
        .c2p   (core_ccd_phase[10])
    );

    sg13g2_IOPadOut16mA u_pad_ccd_phase_11 (
        .pad   (ccd_phase[11]),
        .c2p   (core_ccd_phase[11])
    );

    sg13g2_IOPadOut16mA u_pad_evt_clk (
        .pad   (evt_clk),
        .c2p   (core_evt_clk)
    );

    sg13g2_IOPadOut16mA u_pad_evt_valid (
        .pad   (evt_valid),
        .c2p   (core_evt_valid)
    );

    sg13g2_IOPadOut16mA u_pad_evt_data_0 (
        .pad   (evt_data[0]),
        .c2p   (evt_data_out[0])
    );

    sg13g2_IOPadOut16mA u_pad_evt_data_1 (
        .pad   (evt_data[1]),
        .c2p   (evt_data_out[1])
    );

    sg13g2_IOPadOut16mA u_pad_evt_data_2 (
        .pad   (evt_data[2]),
        .c2p   (evt_data_out[2])
    );

    sg13g2_IOPadOut16mA u_pad_evt_data_3 (
        .pad   (evt_data[3]),
        .c2p   (evt_data_out[3])
    );

    sg13g2_IOPadOut16mA u_pad_evt_data_4 (
        .pad   (evt_data[4]),
        .c2p   (evt_data_out[4])
    );

    sg13g2_IOPadOut16mA u_pad_evt_data_5 (
        .pad   (evt_data[5]),
        .c2p   (evt_data_out[5])
    );

    sg13g2_IOPadOut16mA u_pad_evt_data_6 (
        .pad   (evt_data[6]),
        .c2p   (evt_data_out[6])
    );

    sg13g2_IOPadOut16mA u_pad_evt_data_7 (
        .pad   (evt_data[7]),
        .c2p   (evt_data_out[7])
    );

    sg13g2_IOPadOut16mA u_pad_spi_miso (
        .pad   (spi_miso),
        .c2p   (core_spi_miso)
    );

    sg13g2_IOPadOut16mA u_pad_overflow (
        .pad   (overflow),
        .c2p   (core_overflow)
    );

    // Core supply
    sg13g2_IOPadVdd u_pad_vdd_south_0 ();

    sg13g2_IOPadVss u_pad_vss_south_0 ();

    sg13g2_IOPadVdd u_pad_vdd_south_1 ();

    sg13g2_IOPadVss u_pad_vss_south_1 ();

    sg13g2_IOPadVdd u_pad_vdd_north_0 ();

    sg13g2_IOPadVss u_pad_vss_north_0 ();

    sg13g2_IOPadVdd u_pad_vdd_east_0 ();

    sg13g2_IOPadVss u_pad_vss_east_0 ();

    sg13g2_IOPadVdd u_pad_vdd_west_0 ();

    sg13g2_IOPadVss u_pad_vss_west_0 ();

    // I/O supply
    sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();

    sg13g2_IOPadIOVss u_pad_iovss_south_0 ();

    sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();

    sg13g2_IOPadIOVss u_pad_iovss_north_0 ();

    sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();

    sg13g2_IOPadIOVss u_pad_iovss_east_0 ();

    sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();

    sg13g2_IOPadIOVss u_pad_iovss_west_0 ();

endmodule
