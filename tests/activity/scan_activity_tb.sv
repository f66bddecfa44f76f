// Scan shift of the stitched netlist at the tester clock, for switching activity
`timescale 1ns / 1ps

module scan_activity_tb;

  localparam int CHAINS = 8;

  logic clk = 1'b0;
  logic adc_clk = 1'b0;
  logic spi_sck = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic adc_sync = 1'b0;
  logic frame_sync = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic [15:0] adc_data = '0;

  wire ccd_clk, evt_clk, evt_valid, overflow, spi_miso;
  wire [11:0] ccd_phase;
  wire [7:0] evt_data;

  neva_fep dut (.*);

  real period_ns = 40.0;
  string pattern = "random";
  int length[CHAINS];
  int longest = 0;
  int unsigned state = 32'h1234_5678;

  // Rising edges at (k + 1/2) periods, so the window edges fall between them
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  function automatic int unsigned next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // 0011 repeated, each chain a quarter period later than the one before
  function automatic logic [CHAINS-1:0] shift_bits(int step);
    logic [CHAINS-1:0] bits;
    if (pattern == "random") return CHAINS'(next_random() >> 7);
    for (int chain = 0; chain < CHAINS; chain++) bits[chain] = ((step + chain) % 4) >= 2;
    return bits;
  endfunction

  // Fill every chain once, then shift the same pattern through a second time.
  // The activity window is the second pass: periods longest + 4 to 2 * longest + 4.
  initial begin
    void'($value$plusargs("pattern=%s", pattern));
    if (pattern != "random" && pattern != "flush") $fatal(1, "unknown pattern %s (random or flush)", pattern);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "no length for chain %0d (+length%0d=N)", chain, chain);
      if (length[chain] > longest) longest = length[chain];
    end
    adc_data[CHAINS-1:0] = shift_bits(0);
    for (int step = 1; step < 2 * longest + 4; step++) begin
      @(negedge clk);
      adc_data[CHAINS-1:0] = shift_bits(step);
    end
    @(negedge clk);
    $display("SHIFT %s, %0d periods of %.1f ns, window from %.1f to %.1f ns", pattern, 2 * longest + 4,
             period_ns, (longest + 4) * period_ns, (2 * longest + 4) * period_ns);
    $display("SHIFT PASS");
    $finish;
  end

endmodule
