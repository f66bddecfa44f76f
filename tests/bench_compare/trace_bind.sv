// Pad trace attached to the testbench, which stays as it is
bind neva_fep_tb trace_monitor trace (
  .rst_n(rst_n),
  .test_mode(test_mode),
  .scan_en(scan_en),
  .frame_sync(frame_sync),
  .overflow(overflow),
  .adc_clk(adc_clk),
  .adc_sync(adc_sync),
  .adc_data(adc_data),
  .spi_sck(spi_sck),
  .spi_cs_n(spi_cs_n),
  .spi_mosi(spi_mosi),
  .spi_miso(spi_miso),
  .ccd_phase(ccd_phase),
  .evt_clk(evt_clk),
  .evt_valid(evt_valid),
  .evt_data(evt_data)
);
