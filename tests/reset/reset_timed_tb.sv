// Timed reset of the chip netlist from an all-X start, releases swept across the clock periods
`timescale 1ns / 1ps

module reset_timed_tb;

  localparam realtime ADC_PERIOD = 10.0;
  localparam realtime SPI_HALF = 50.0;
  localparam realtime RESET_LENGTH = 100.0;
  localparam realtime SWEEP_STEP = 0.05;
  localparam realtime SAMPLE_STEP = 0.5;
  localparam realtime SOFT_SETTLE = 1000.0;
  // The clocks start once rst_n has cleared the netlist, because the kit's
  // data checks ignore RESET_B and would flag the X values settling at power-up.
  localparam realtime CLOCK_START = 50.0;
  localparam int CLOCK_START_CYCLES = 8;
  localparam int COUNT_CYCLES = 32;
  localparam int MAX_REPORTS = 4;
  localparam logic [14:0] CTRL_ADDRESS = 15'h0001;

  logic clk = 1'b0;
  logic adc_clk = 1'b0;
  logic spi_sck = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic adc_sync = 1'b0;
  logic frame_sync = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic [15:0] adc_data = '0;

  wire ccd_clk, evt_clk, evt_valid, overflow, spi_miso;
  wire [11:0] ccd_phase;
  wire [7:0] evt_data;

  neva_fep dut (.*);

  `include "sequential_outputs.svh"

  real clk_period = 8.6955;
  string sweeps = "clk,adc,soft";

  // clocks
  initial begin
    #(CLOCK_START);
    forever #(clk_period / 2) clk = ~clk;
  end

  // adc_clk parks low while adc_free is 0 and starts again with a rising
  // edge in the time step that sets it, so that only low phases are stretched
  bit adc_free = 1'b1;
  bit adc_parked = 1'b0;

  initial begin
    #(CLOCK_START + 1.3);
    forever begin
      if (!adc_free) begin
        adc_parked = 1'b1;
        wait (adc_free);
        adc_parked = 1'b0;
      end
      adc_clk = 1'b1;
      #(ADC_PERIOD / 2);
      adc_clk = 1'b0;
      #(ADC_PERIOD / 2);
    end
  end

  int errors = 0;
  int reports[string];

  task automatic fail(string name, string message);
    errors++;
    if (!reports.exists(name)) reports[name] = 0;
    reports[name]++;
    if (reports[name] <= MAX_REPORTS) $display("at %0.3f ns, %s: %s", $realtime, name, message);
  endtask

  // outputs, and their values in reset
  task automatic check_outputs(bit in_reset, bit clocks_started);
    logic [31:0] values[string];
    logic [31:0] reset_values[string];
    values = '{"evt_valid": evt_valid, "evt_data": evt_data, "spi_miso": spi_miso,
               "overflow": overflow, "ccd_phase": ccd_phase, "evt_clk": evt_clk, "ccd_clk": ccd_clk};
    reset_values = '{"evt_valid": 0, "evt_data": 0, "spi_miso": 0, "overflow": 0,
                     "ccd_phase": 0, "evt_clk": 0, "ccd_clk": 0};
    foreach (values[name]) begin
      if (!clocks_started && !in_reset && name inside {"evt_clk", "ccd_clk"}) continue;
      if ($isunknown(values[name]))
        fail(name, $sformatf("%h %s", values[name], in_reset ? "in reset" : "after reset"));
      else if (in_reset && values[name] !== reset_values[name])
        fail(name, $sformatf("%h in reset, expected %h", values[name], reset_values[name]));
    end
  endtask

  bit watching = 1'b0;
  bit in_reset = 1'b0;
  bit clocks_on = 1'b0;

  always begin
    #(SAMPLE_STEP);
    if (watching) check_outputs(in_reset, clocks_on);
  end

  // Registers of the netlist. Those that load a memory's read data every
  // cycle hold its unwritten words after the release, so they are checked in
  // reset only and counted after it.
  int register_checks = 0;
  int memory_data_unknown = 0;
  logic [REGISTER_COUNT-1:0] memory_data_mask = '0;

  initial
    foreach (MEMORY_DATA[i]) if (MEMORY_DATA[i] >= 0) memory_data_mask[MEMORY_DATA[i]] = 1'b1;

  task automatic check_registers(string label, bit reset_only);
    logic [REGISTER_COUNT-1:0] values;
    int count;
    string names;
    values = register_values();
    register_checks++;
    if (!$isunknown(values)) return;
    count = 0;
    names = "";
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      if (!$isunknown(values[i])) continue;
      if (memory_data_mask[i] && !reset_only) begin
        memory_data_unknown++;
        continue;
      end
      count++;
      if (count <= MAX_REPORTS) names = {names, " ", REGISTER_NAMES[i]};
    end
    if (count > 0)
      fail("registers", $sformatf("%s, %0d of %0d unknown:%s", label, count, REGISTER_COUNT, names));
  endtask

  // release offsets at the flops of the reset synchronizers
  realtime last_clock[SYNC_COUNT];
  realtime last_release[SYNC_COUNT];
  realtime after_edge[SYNC_COUNT];
  realtime before_edge[SYNC_COUNT];
  bit release_seen[SYNC_COUNT];
  bit waiting_edge[SYNC_COUNT];

  for (genvar i = 0; i < SYNC_COUNT; i++) begin : g_sync
    initial last_clock[i] = -1.0;

    always @(posedge sync_clock[i]) begin
      last_clock[i] = $realtime;
      if (waiting_edge[i]) begin
        before_edge[i] = $realtime - last_release[i];
        waiting_edge[i] = 1'b0;
      end
    end

    always @(posedge sync_reset[i]) begin
      last_release[i] = $realtime;
      after_edge[i] = last_clock[i] < 0 ? -1.0 : $realtime - last_clock[i];
      release_seen[i] = 1'b1;
      waiting_edge[i] = 1'b1;
    end
  end

  // Every change of a reset source goes to the log, so that a timing check
  // on a register can be set against the state of its own reset.
  for (genvar i = 0; i < RESET_ROOT_COUNT; i++) begin : g_root
    always @(reset_root[i])
      $display("reset source %s %s at %0.3f ns", RESET_ROOT_NAMES[i],
               reset_root[i] === 1'b1 ? "released" : "asserted", $realtime);
  end

  function automatic string pin_offsets(int flop);
    if (flop < 0 || !release_seen[flop] || after_edge[flop] < 0 || waiting_edge[flop]) return "";
    return $sformatf(", %0.3f ns after and %0.3f ns before the clock edge at %s",
                     after_edge[flop], before_edge[flop], SYNC_NAMES[flop]);
  endfunction

  function automatic int sync_index(string name);
    for (int i = 0; i < SYNC_COUNT; i++)
      if (SYNC_NAMES[i].substr(0, name.len() - 1) == name) return i;
    return -1;
  endfunction

  function automatic int root_index(string name);
    for (int i = 0; i < RESET_ROOT_COUNT; i++)
      if (RESET_ROOT_NAMES[i].substr(0, name.len() - 1) == name) return i;
    return -1;
  endfunction

  function automatic bit selected(string name);
    for (int i = 0; i + name.len() <= sweeps.len(); i++)
      if (sweeps.substr(i, i + name.len() - 1) == name) return 1'b1;
    return 1'b0;
  endfunction

  // Offsets of one sweep at one flop, checked to cover the period without a
  // gap wider than one step
  realtime offsets[$];
  realtime closest_before;
  realtime closest_after;

  task automatic start_sweep();
    offsets.delete();
    closest_before = 1.0e9;
    closest_after = 1.0e9;
  endtask

  task automatic take_offset(int flop, string label);
    if (flop < 0 || !release_seen[flop] || after_edge[flop] < 0) begin
      fail("release", $sformatf("%s: no release seen at %s", label, flop < 0 ? "?" : SYNC_NAMES[flop]));
      return;
    end
    offsets.push_back(after_edge[flop]);
    if (after_edge[flop] < closest_after) closest_after = after_edge[flop];
    if (!waiting_edge[flop] && before_edge[flop] < closest_before) closest_before = before_edge[flop];
  endtask

  task automatic end_sweep(string sweep, int flop, realtime period);
    realtime gap;
    realtime widest;
    if (flop < 0 || offsets.size() == 0) return;
    offsets.sort();
    widest = offsets[0] + period - offsets[$];
    for (int i = 1; i < offsets.size(); i++) begin
      gap = offsets[i] - offsets[i - 1];
      if (gap > widest) widest = gap;
    end
    $display("sweep %s: %0d releases at %s, %0.3f to %0.3f ns after its clock edge, closest %0.3f ns after and %0.3f ns before an edge, widest gap %0.3f ns",
             sweep, offsets.size(), SYNC_NAMES[flop], offsets[0], offsets[$], closest_after, closest_before, widest);
    if (widest > SWEEP_STEP + 0.002)
      fail("sweep", $sformatf("%s: offsets leave a gap of %0.3f ns", sweep, widest));
  endtask

  // divided clocks, counted at the pads
  int clk_edges = 0;
  int evt_edges = 0;
  int ccd_edges = 0;
  bit counting = 1'b0;
  always @(posedge clk) if (counting) clk_edges++;
  always @(posedge evt_clk) if (counting) evt_edges++;
  always @(posedge ccd_clk) if (counting) ccd_edges++;

  task automatic count_clocks(string label);
    repeat (CLOCK_START_CYCLES) @(posedge clk);
    clocks_on = 1'b1;
    clk_edges = 0;
    evt_edges = 0;
    ccd_edges = 0;
    counting = 1'b1;
    repeat (COUNT_CYCLES) @(posedge clk);
    #(SAMPLE_STEP);
    counting = 1'b0;
    if (evt_edges < clk_edges / 2 - 1 || evt_edges > clk_edges / 2 + 1)
      fail("evt_clk", $sformatf("%s: %0d rising edges for %0d of clk", label, evt_edges, clk_edges));
    if (ccd_edges < clk_edges / 4 - 1 || ccd_edges > clk_edges / 4 + 1)
      fail("ccd_clk", $sformatf("%s: %0d rising edges for %0d of clk", label, ccd_edges, clk_edges));
  endtask

  // One rst_n pulse, released at offset after a rising edge of clk or
  // adc_clk. It is asserted 1 ns after a falling edge of clk, so that no
  // divided clock pulse is cut below half a clk period.
  bit first_pulse = 1'b1;
  realtime released;
  int clk_flop;
  int adc_flop;
  int pipe_root;

  task automatic reset_pulse(string sweep, int step, realtime offset);
    string label;
    label = $sformatf("rst_n %s step %0d", sweep, step);
    if (!first_pulse) begin
      @(negedge clk);
      #1.0;
      rst_n = 1'b0;
    end
    first_pulse = 1'b0;
    clocks_on = 1'b0;
    for (int i = 0; i < SYNC_COUNT; i++) release_seen[i] = 1'b0;
    #(RESET_LENGTH / 2);
    in_reset = 1'b1;
    watching = 1'b1;
    #(RESET_LENGTH / 2);
    check_registers({label, " in reset"}, 1'b1);

    if (sweep == "clk") @(posedge clk);
    else @(posedge adc_clk);
    #(offset);
    in_reset = 1'b0;
    rst_n = 1'b1;
    released = $realtime;

    count_clocks(label);
    $display("%s released at %0.3f ns, %0.3f ns after %s%s", label, released, offset, sweep, pin_offsets(clk_flop));
    check_registers(label, 1'b0);
  endtask

  // SPI write of one word at 10 MHz, from the current time step
  task automatic spi_write(logic [14:0] address, logic [31:0] data);
    logic [55:0] frame;
    frame = {1'b0, address, 8'h00, data};
    spi_cs_n = 1'b0;
    for (int index = 55; index >= 0; index--) begin
      spi_mosi = frame[index];
      #(SPI_HALF);
      spi_sck = 1'b1;
      #(SPI_HALF);
      spi_sck = 1'b0;
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  // One soft reset, set and cleared over SPI. adc_clk is restarted phase
  // after the clk edge that starts the clearing frame, so the release, which
  // follows a fixed number of clk cycles later, moves by one step against
  // adc_clk from one step to the next.
  task automatic soft_reset(int step, realtime phase, int flop);
    string label;
    label = $sformatf("soft reset step %0d", step);
    spi_write(CTRL_ADDRESS, 32'h1);
    #(SOFT_SETTLE);
    if (flop >= 0 && sync_reset[flop] !== 1'b0)
      fail("soft reset", $sformatf("%s: %s reset %b after the set", label, SYNC_NAMES[flop], sync_reset[flop]));
    if (pipe_root >= 0 && reset_root[pipe_root] !== 1'b0)
      fail("soft reset", $sformatf("%s: pipeline reset %b after the set", label, reset_root[pipe_root]));
    check_registers({label, " set"}, 1'b0);

    adc_free = 1'b0;
    wait (adc_parked);
    @(posedge clk);
    fork
      begin
        #(phase);
        adc_free = 1'b1;
      end
    join_none
    for (int i = 0; i < SYNC_COUNT; i++) release_seen[i] = 1'b0;
    spi_write(CTRL_ADDRESS, 32'h0);
    #(SOFT_SETTLE);
    if (flop >= 0)
      $display("%s released at %0.3f ns, adc_clk restarted %0.3f ns after clk%s", label, last_release[flop], phase,
               pin_offsets(flop));
    if (pipe_root >= 0 && reset_root[pipe_root] !== 1'b1)
      fail("soft reset", $sformatf("%s: pipeline reset %b after the release", label, reset_root[pipe_root]));
    check_registers(label, 1'b0);
  endtask

  initial begin
    int steps;

    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("sweeps=%s", sweeps));
    clk_flop = sync_index("u_core.u_clk_reset.stage1");
    adc_flop = sync_index("u_core.u_adc_reset.stage1");
    pipe_root = root_index("u_core.u_regs.pipe_rst_n");
    if (adc_flop < 0 || clk_flop < 0 || pipe_root < 0)
      fail("setup", "a reset synchronizer or the pipeline reset is missing from the register list");
    $display("clk period %0.4f ns, adc_clk %0.1f ns, sweeps %s, step %0.3f ns, %0d register outputs",
             clk_period, ADC_PERIOD, sweeps, SWEEP_STEP, REGISTER_COUNT);

    // rst_n across clk, the first pulse from the all-X start
    if (selected("clk")) begin
      steps = $rtoi($ceil(clk_period / SWEEP_STEP));
      start_sweep();
      for (int step = 0; step < steps; step++) begin
        reset_pulse("clk", step, step * SWEEP_STEP);
        take_offset(clk_flop, $sformatf("rst_n clk step %0d", step));
      end
      end_sweep("rst_n clk", clk_flop, clk_period);
    end

    // rst_n across adc_clk
    if (selected("adc")) begin
      steps = $rtoi($ceil(ADC_PERIOD / SWEEP_STEP));
      for (int step = 0; step < steps; step++) reset_pulse("adc_clk", step, step * SWEEP_STEP);
    end

    // soft reset across adc_clk
    if (selected("soft")) begin
      if (first_pulse) reset_pulse("clk", 0, 0.0);
      #(SOFT_SETTLE);
      steps = $rtoi($ceil(ADC_PERIOD / SWEEP_STEP));
      start_sweep();
      for (int step = 0; step < steps; step++) begin
        soft_reset(step, step * SWEEP_STEP, adc_flop);
        take_offset(adc_flop, $sformatf("soft reset step %0d", step));
      end
      end_sweep("soft reset", adc_flop, ADC_PERIOD);
    end
    watching = 1'b0;

    begin
      int memory_bits[MEMORY_COUNT];
      int unknown_memories;
      memory_unknown(memory_bits);
      unknown_memories = 0;
      foreach (memory_bits[i]) if (memory_bits[i] > 0) unknown_memories++;
      $display("registers checked %0d times, %0d unknown bits of memory read data after releases, memory outputs with unknown bits at the end: %0d of %0d",
               register_checks, memory_data_unknown, unknown_memories, MEMORY_COUNT);
    end
    foreach (reports[name]) $display("errors on %s: %0d", name, reports[name]);
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $error("%0d reset errors", errors);
      $display("RESET FAIL");
    end
    $finish;
  end

endmodule
