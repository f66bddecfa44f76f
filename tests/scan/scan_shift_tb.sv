// Scan shift and capture of the stitched netlist in test mode
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_REPORTS = 4;
  localparam int MAX_STEPS = 4096;

  logic clk = 1'b0;
  logic adc_clk = 1'b0;
  logic spi_sck = 1'b0;
  logic rst_n = 1'b0;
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

  // Shift clock of shift_ns. With at_speed set before a rising edge, that
  // cycle lasts capture_ns, so the next rising edge follows at speed.
  realtime shift_ns = 10.0;
  realtime capture_ns = 0.0;
  realtime enable_settle_ns = 0.0;
  bit at_speed = 1'b0;

  task automatic run_clock();
    realtime half = shift_ns / 2;
    forever begin
      #(half) clk = 1'b1;
      half = at_speed ? capture_ns / 2 : shift_ns / 2;
      at_speed = 1'b0;
      #(half) clk = 1'b0;
    end
  endtask

  int length[CHAINS];
  int longest;
  int errors = 0;
  int chain_errors[CHAINS];
  int ones[CHAINS];
  string unload[CHAINS];

  // Capture pattern from the script, one word a shift, bit n for chain n
  logic [CHAINS-1:0] load_words[MAX_STEPS];
  string load_file;

  // Clock gate pins and bank flops at the capture edge, generated per netlist
  scan_capture_probes probes ();

  // 0011 repeated, each chain a quarter period later than the one before,
  // so that two chain ends swapped at the test muxes do not look alike
  function automatic logic flush_bit(int chain, int step);
    return ((step + chain) % 4) >= 2;
  endfunction

  function automatic string list(int values[CHAINS]);
    string text = "";
    foreach (values[index]) text = {text, index ? " " : "", $sformatf("%0d", values[index])};
    return text;
  endfunction

  task automatic fail(int chain, string message);
    errors++;
    chain_errors[chain]++;
    if (chain_errors[chain] <= MAX_REPORTS) $display("chain %0d: %s", chain, message);
  endtask

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "no length for chain %0d (+length%0d=N)", chain, chain);
      if (length[chain] > longest) longest = length[chain];
      chain_errors[chain] = 0;
    end
    $display("chain lengths %s", list(length));
    if (longest > MAX_STEPS) $fatal(1, "chains of %0d flops, at most %0d", longest, MAX_STEPS);
    if (!$value$plusargs("load=%s", load_file)) $fatal(1, "no capture pattern (+load=FILE)");
    $readmemb(load_file, load_words);
    if ($isunknown(load_words[longest-1])) $fatal(1, "%s holds fewer than %0d words", load_file, longest);
    void'($value$plusargs("shift_ns=%f", shift_ns));
    void'($value$plusargs("capture_ns=%f", capture_ns));
    void'($value$plusargs("enable_settle_ns=%f", enable_settle_ns));
    if (shift_ns < 2.0) $fatal(1, "shift period of %0.3f ns", shift_ns);
    $display("shift period %0.4f ns, %s, SRAM enables counted from %0.4f ns after scan_en rises",
             shift_ns, capture_ns > 0 ? $sformatf("second capture %0.4f ns after the first", capture_ns)
                                      : "one capture", enable_settle_ns);
    fork run_clock(); join_none

    // Reset with the clock running, released on a falling edge
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    $display("TIMED rst_n released at %0.5f ns", $realtime);

    // Fill every chain with zeros. Inputs change on the falling edge and
    // outputs are read there too, half a period after the shift.
    for (int step = 0; step < longest + 4; step++) begin
      @(negedge clk);
      adc_data[CHAINS-1:0] = '0;
    end

    // Flush: after k shifts a chain of length L shows the bit it took in at shift k - L
    for (int step = 0; step <= longest + 16; step++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        expected = step >= length[chain] ? flush_bit(chain, step - length[chain]) : 1'b0;
        if (evt_data[chain] !== expected)
          fail(chain, $sformatf("after %0d flush shifts evt_data is %b, expected %b",
                                step, evt_data[chain], expected));
      end
      for (int chain = 0; chain < CHAINS; chain++) adc_data[chain] = flush_bit(chain, step);
    end

    // Load the capture pattern
    for (int step = 0; step < longest; step++) begin
      @(negedge clk);
      adc_data[CHAINS-1:0] = load_words[step];
    end

    // One capture with the functional inputs at known values. The gate pins
    // and bank flops are read 1 ns before the edge, and the latches just
    // before the clock falls again, when every gate has seen the edge.
    @(negedge clk);
    scan_en = 1'b0;
    adc_data = 16'h5a3c;
    adc_sync = 1'b1;
    frame_sync = 1'b1;
    spi_mosi = 1'b1;
    #(shift_ns / 2 - 1.0) probes.before_edge();
    at_speed = capture_ns > 0;
    @(posedge clk);
    $display("capture edge at %0.5f ns", $realtime);
    #((capture_ns > 0 ? capture_ns : shift_ns) / 2 - 0.001) probes.after_edge();

    // A timed run captures a second time at the grade's period. scan_en stays
    // low for both edges, because its tree takes longer than that period.
    // This edge reaches the flops while their data still settle, so each pin
    // is read at its own clock edge.
    if (capture_ns > 0) begin
      @(negedge clk);
      #(capture_ns / 2 - 1.0) probes.arm_at_speed();
      @(posedge clk);
      $display("capture edge at %0.5f ns", $realtime);
      #(shift_ns / 2 - 0.001) probes.after_at_speed();
    end
    @(negedge clk);
    scan_en = 1'b1;
    adc_data = '0;

    // Unload: no X or Z may leave any chain
    ones = '{default: 0};
    for (int step = 0; step < longest; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ($isunknown(evt_data[chain]))
          fail(chain, $sformatf("unload shift %0d: evt_data is %b", step, evt_data[chain]));
        if (step < length[chain]) begin
          ones[chain] += evt_data[chain] === 1'b1;
          unload[chain] = {unload[chain], $sformatf("%b", evt_data[chain])};
        end
      end
      @(negedge clk);
    end
    $display("captured ones by chain %s", list(ones));
    for (int chain = 0; chain < CHAINS; chain++) $display("unload %0d %s", chain, unload[chain]);

    $display("errors by chain %s", list(chain_errors));
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("%0d scan errors", errors);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
