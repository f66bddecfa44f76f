// Pad-level trace of the testbench, for comparing one bench version with another.
`timescale 1ns / 10fs

module trace_monitor #(
  parameter int FRAME_PHASE = 4,
  parameter int ADC_INTERVAL = 4096
) (
  input logic rst_n,
  input logic test_mode,
  input logic scan_en,
  input logic frame_sync,
  input logic overflow,
  input logic adc_clk,
  input logic adc_sync,
  input logic [15:0] adc_data,
  input logic spi_sck,
  input logic spi_cs_n,
  input logic spi_mosi,
  input logic spi_miso,
  input logic [11:0] ccd_phase,
  input logic evt_clk,
  input logic evt_valid,
  input logic [7:0] evt_data
);

  localparam int MAX_FRAME_BITS = 24 + 32 * 128;
  localparam int PACKET_BYTES = 24;

  // Every line starts with TRACE and the time. Fields that depend only on
  // timing start with @, so that a comparison can drop them together with
  // the time.
  function automatic string stamp();
    return $sformatf("TRACE @%.5f", $realtime);
  endfunction

  function automatic longint unsigned ticks();
    return longint'($realtime * 1.0e5);
  endfunction

  // CRC-32 (0x04C11DB7, not reflected), most significant bit first
  function automatic bit [31:0] crc32(bit [31:0] crc, bit [63:0] data, int width);
    for (int index = width - 1; index >= 0; index--)
      crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ data[index]) ? 32'h04C11DB7 : 32'h0);
    return crc;
  endfunction

  // The packet CRC of the event port
  function automatic bit [15:0] crc16(bit [15:0] crc, bit [7:0] data);
    for (int index = 7; index >= 0; index--)
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ data[index]) ? 16'h1021 : 16'h0);
    return crc;
  endfunction

  // ---- pins ----
  always @(rst_n) $display("%s pin rst_n %b", stamp(), rst_n);
  always @(test_mode) $display("%s pin test_mode %b", stamp(), test_mode);
  always @(scan_en) $display("%s pin scan_en %b", stamp(), scan_en);
  always @(frame_sync) $display("%s pin frame_sync %b", stamp(), frame_sync);
  always @(overflow) $display("%s pin overflow %b", stamp(), overflow);

  // ---- SPI frames ----
  clocking spi_port @(posedge spi_sck);
    default input #1step;
    input spi_cs_n, spi_mosi, spi_miso;
  endclocking

  bit mosi_bits [MAX_FRAME_BITS];
  bit miso_bits [MAX_FRAME_BITS];
  int frame_bits = 0;
  int spi_frames = 0;

  always @(spi_port) begin
    if (spi_port.spi_cs_n === 1'b0) begin
      if (frame_bits < MAX_FRAME_BITS) begin
        mosi_bits[frame_bits] = spi_port.spi_mosi === 1'b1;
        miso_bits[frame_bits] = spi_port.spi_miso === 1'b1;
      end
      frame_bits++;
    end
  end

  function automatic bit [31:0] field(bit lane, int first, int width);
    bit [31:0] value = 0;
    for (int index = first; index < first + width; index++)
      value = {value[30:0], lane ? miso_bits[index] : mosi_bits[index]};
    return value;
  endfunction

  // A write shows the words on spi_mosi, a read those on spi_miso. Bits on
  // the other line where the interface wants zeros are shown as a CRC.
  function automatic string frame_text();
    string text;
    bit read;
    int stored;
    bit [31:0] stray;
    bit any_stray;
    stored = frame_bits < MAX_FRAME_BITS ? frame_bits : MAX_FRAME_BITS;
    read = mosi_bits[0];
    if (stored < 16)
      return $sformatf("spi short %0d %h", frame_bits, field(0, 0, stored));
    text = $sformatf("%04h bits %0d", field(0, 1, 15), frame_bits);
    text = read ? {"spi read ", text} : {"spi write ", text};
    for (int first = 24; first < stored; first += 32) begin
      int width = stored - first < 32 ? stored - first : 32;
      if (width == 32)
        text = {text, $sformatf(" %08h", field(read, first, 32))};
      else
        text = {text, $sformatf(" +%0d:%h", width, field(read, first, width))};
    end
    stray = 32'hFFFFFFFF;
    any_stray = 0;
    for (int index = 0; index < stored; index++) begin
      bit mosi = (index >= 16 && (index < 24 || read)) && mosi_bits[index];
      bit miso = (index < 24 || !read) && miso_bits[index];
      stray = crc32(stray, {62'd0, mosi, miso}, 2);
      any_stray |= mosi | miso;
    end
    if (any_stray)
      text = {text, $sformatf(" stray %08h", stray)};
    return text;
  endfunction

  always @(negedge spi_cs_n) frame_bits = 0;

  always @(posedge spi_cs_n) begin
    if (frame_bits > 0) begin
      $display("%s %s", stamp(), frame_text());
      spi_frames++;
    end
    frame_bits = 0;
  end

  // ---- event packets ----
  clocking event_port @(posedge evt_clk);
    default input #1step;
    input evt_valid, evt_data;
  endclocking

  bit [7:0] packet [PACKET_BYTES];
  int packet_index = 0;
  int packets = 0;
  int fragments = 0;

  function automatic string packet_hex(int count);
    string text = "";
    for (int index = 0; index < count; index++)
      text = {text, $sformatf("%02h", packet[index])};
    return text;
  endfunction

  function automatic string packet_check();
    bit [15:0] crc = 16'hFFFF;
    for (int index = 0; index < PACKET_BYTES - 2; index++)
      crc = crc16(crc, packet[index]);
    if (crc == {packet[PACKET_BYTES - 2], packet[PACKET_BYTES - 1]})
      return "crc_ok";
    return "crc_bad";
  endfunction

  always @(event_port) begin
    if (event_port.evt_valid === 1'b1) begin
      packet[packet_index] = event_port.evt_data;
      packet_index++;
      if (packet_index == PACKET_BYTES) begin
        $display("%s packet %s %s", stamp(), packet_hex(PACKET_BYTES), packet_check());
        packets++;
        packet_index = 0;
      end
    end else if (packet_index > 0) begin
      $display("%s fragment %0d %s", stamp(), packet_index, packet_hex(packet_index));
      fragments++;
      packet_index = 0;
    end
  end

  // ---- CCD phases ----
  // Each change is counted and folded into a CRC, which is shown at each
  // rise of the frame phase bit that the board follows.
  int phase_changes = 0;
  bit [31:0] phase_crc = 32'hFFFFFFFF;
  bit [31:0] phase_timing = 32'hFFFFFFFF;
  logic [11:0] last_phase = 0;
  int frame_marks = 0;

  always @(ccd_phase) begin
    phase_changes++;
    phase_crc = crc32(phase_crc, {52'd0, ccd_phase}, 12);
    phase_timing = crc32(phase_timing, ticks(), 64);
    if (ccd_phase[FRAME_PHASE] === 1'b1 && last_phase[FRAME_PHASE] !== 1'b1) begin
      frame_marks++;
      $display("%s ccd %0d %08h @%08h", stamp(), phase_changes, phase_crc, phase_timing);
    end
    last_phase = ccd_phase;
  end

  // ---- ADC stimulus ----
  // Samples are taken as the chip sees them, just before each rising edge
  // of adc_clk. The times of every change of adc_sync and adc_data go into
  // a CRC of their own.
  clocking adc_port @(posedge adc_clk);
    default input #1step;
    input adc_sync, adc_data;
  endclocking

  int adc_samples = 0;
  bit [31:0] adc_crc = 32'hFFFFFFFF;
  bit [31:0] adc_timing = 32'hFFFFFFFF;

  function automatic bit [63:0] adc_change();
    longint unsigned now = ticks();
    return {now[46:0], adc_sync === 1'b1, adc_data};
  endfunction

  always @(adc_sync or adc_data)
    adc_timing = crc32(adc_timing, adc_change(), 64);

  always @(adc_port) begin
    adc_crc = crc32(adc_crc, {47'd0, adc_port.adc_sync === 1'b1, adc_port.adc_data}, 17);
    adc_samples++;
    if (adc_samples % ADC_INTERVAL == 0)
      $display("%s adc %0d %08h @%08h", stamp(), adc_samples, adc_crc, adc_timing);
  end

  final begin
    if (packet_index > 0)
      $display("%s fragment %0d %s", stamp(), packet_index, packet_hex(packet_index));
    $display("%s ccd %0d %08h @%08h", stamp(), phase_changes, phase_crc, phase_timing);
    $display("%s adc %0d %08h @%08h", stamp(), adc_samples, adc_crc, adc_timing);
    $display("%s end spi %0d packets %0d fragments %0d adc %0d ccd %0d marks %0d", stamp(), spi_frames,
             packets, fragments, adc_samples, phase_changes, frame_marks);
  end

endmodule
