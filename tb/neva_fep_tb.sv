// Neva-FEP top-level testbench: board, host and event receiver at the pads.
`timescale 1ns / 1ps

module neva_fep_tb;

  // ccd_phase bits that the board model reads
  localparam int P_BASE = 0;
  localparam int P_SIG = 1;
  localparam int P_PIX = 2;
  localparam int P_ROW = 3;
  localparam int P_FRAME = 4;
  localparam int P_HOLD = 5;

  // requests to the image and model process
  localparam int DO_NOISE = 1;
  localparam int DO_HITS = 2;
  localparam int DO_HIT = 3;
  localparam int DO_IMAGE = 4;
  localparam int DO_BIAS = 5;
  localparam int DO_INVALID = 6;
  localparam int DO_TRAFFIC = 7;
  localparam int DO_FRAME = 8;
  localparam int DO_VALID = 9;

  // register map
  localparam int A_ID = 'h0000;
  localparam int A_CTRL = 'h0001;
  localparam int A_COMMAND = 'h0002;
  localparam int A_STATUS = 'h0003;
  localparam int A_BIST_RESULT = 'h0004;
  localparam int A_DROP_COUNT = 'h0005;
  localparam int A_EVENT_COUNT = 'h0006;
  localparam int A_EVENT_THRESHOLD = 'h0008;
  localparam int A_SPLIT_THRESHOLD = 'h0009;
  localparam int A_OVERSCAN = 'h000A;
  localparam int A_PIXEL_LOOP = 'h000B;
  localparam int A_ROW_LOOP = 'h000C;
  localparam int A_STRETCH = 'h000D;
  localparam int A_TAG_DELAY = 'h000E;
  localparam int A_HOT_PIXEL = 'h0010;
  localparam int A_SEQ_STEP = 'h0020;
  localparam int A_BIAS = 'h1000;

  localparam int S_PIPE_RESET = 0;
  localparam int S_BIST_BUSY = 1;
  localparam int S_BIST_DONE = 2;
  localparam int S_BIST_FAIL = 3;
  localparam int S_REFUSED = 4;
  localparam int S_OVERFLOW = 5;

  // Timing sources, from which the tag delays, lags and step lengths are
  // derived for the clk period at time 0
  localparam real BOARD_LATENCY_NS = 123.0;   // middle of the board's 83 to 163 ns
  localparam real SAMPLE_LATENCY_NS = 100.0;  // sample and hold to the ingress FIFO, ten adc_clk periods
  localparam real SET_NS = 80.32;             // eight adc_clk periods at the slowest clock of the runs
  localparam real FIVE_PIXELS_NS = 6400.0;    // five pixels at 6.25 Mpixel/s
  localparam real STEP_NS = 70.0;             // mark, hold and shortest transfer steps, free of any bound
  localparam real ROW_STEP_NS = 140.0;        // frame and row steps, longer than a set and a clk cycle
  localparam real SINGLE_WINDOW_NS = 140.0;   // one window of a single-window pixel, one or two sets
  localparam real BIST_ACCESS_NS = 31600.0;   // bist run, bist_start to the STATUS read of its seventh frame
  localparam int STRETCH_MODULUS = 5;         // pixels in one stretch pattern
  localparam int LANE_CYCLES = 144;           // the lanes' slots between two pixel marks
  localparam int BIST_CYCLES = 5120;
  localparam int MARKS_TAG_REACH = 38;        // marks run, largest tag delay step above the nominal one

  // Scan shift of the test_mode run: its clk cycles and the words of each map
  localparam int SHIFT_CYCLES = 400, SHIFT_COLUMNS = 32;

  // adc_clk cycles from leaving soft reset to going back in read_index_reset.
  // A stale read index shows in frame 0 only when the count lies a few cycles
  // past a multiple of the 16 FIFO positions, and that window moves and
  // narrows with the clk period (8 to 15 past at 8.6955 ns, 6 to 9 at
  // 7.1427 ns, 9 to 12 at 7.8 ns, measured on the 2.0 RTL). Nine past is
  // inside it at every period from 6.8 to 8.88 ns.
  localparam int READ_INDEX_CYCLES = 16 * 40 + 9;

  localparam real SPI_HALF = 50.0;
  localparam int TAG_DISCARD = 0;
  localparam int TAG_BASELINE = 1;
  localparam int TAG_SIGNAL = 2;

  // pads
  logic clk;
  logic adc_clk;
  logic adc_sync;
  logic [15:0] adc_data;
  logic spi_sck;
  logic spi_cs_n;
  logic spi_mosi;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic frame_sync;
  wire ccd_clk;
  wire [11:0] ccd_phase;
  wire evt_clk;
  wire evt_valid;
  wire [7:0] evt_data;
  wire spi_miso;
  wire overflow;

  neva_fep dut (
    .clk(clk),
    .ccd_clk(ccd_clk),
    .ccd_phase(ccd_phase),
    .adc_clk(adc_clk),
    .adc_sync(adc_sync),
    .adc_data(adc_data),
    .evt_clk(evt_clk),
    .evt_valid(evt_valid),
    .evt_data(evt_data),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .frame_sync(frame_sync),
    .overflow(overflow)
  );

  // run control
  string test_name;
  int unsigned random_state;
  int unsigned board_state;
  int seed;
  int error_count;
  real clk_period;
  real adc_period;
  real watchdog_ns;
  bit receiver_on;
  int packets_received;
  int tag_delay;

  // ccd_clk periods, clk cycles and ns derived from clk_period
  real ccd_period;
  int tag_delay_nominal;
  real board_lag;
  int pixel_periods;
  int pixel_stretch;
  int guard_periods;
  int window_periods;
  int long_window_periods;
  int full_window_periods;
  int short_window_periods;
  int single_window_periods;
  int ramp_window_periods;
  int step_periods;
  int row_periods;

  // Lengths in ns to whole ccd_clk periods. The tolerance keeps a length
  // that is an exact multiple from being moved by rounding error.
  function automatic int periods_covering(real ns);
    return int'($ceil(ns / ccd_period - 1.0e-6));
  endfunction

  function automatic int periods_within(real ns);
    return int'($floor(ns / ccd_period + 1.0e-6));
  endfunction

  function automatic int periods_nearest(real ns);
    return int'($floor(ns / ccd_period + 0.5));
  endfunction

  // A sample set takes the tag of the phases between TAG_DELAY + 2 and
  // TAG_DELAY + 3 clk cycles, less SAMPLE_LATENCY_NS, before the board
  // sampled it. Guards cover the longest lag with 5 ns to spare, and the
  // marks run delays the board by the shortest, taken to whole ns, which
  // keeps the 39 ns of the 115 MHz runs.
  function automatic void derive_timing();
    int five_pixels;
    ccd_period = 4.0 * clk_period;

    // tags and guards
    tag_delay_nominal = int'($floor(BOARD_LATENCY_NS / clk_period + 0.5));
    board_lag = $floor((tag_delay_nominal + 2) * clk_period - SAMPLE_LATENCY_NS + 0.5);
    guard_periods = periods_covering((tag_delay_nominal + 3) * clk_period - SAMPLE_LATENCY_NS + 5.0);

    // pixel and stretch
    five_pixels = periods_within(FIVE_PIXELS_NS);
    pixel_periods = five_pixels / STRETCH_MODULUS;
    pixel_stretch = five_pixels % STRETCH_MODULUS;

    // windows of at least 5, 16, 17 and 1 sets, and of 20 sets
    window_periods = periods_covering(5 * SET_NS);
    long_window_periods = periods_covering(16 * SET_NS);
    ramp_window_periods = periods_covering(17 * SET_NS);
    short_window_periods = periods_covering(SET_NS);
    full_window_periods = periods_nearest(20 * 80.0);

    // other steps
    single_window_periods = periods_nearest(SINGLE_WINDOW_NS);
    step_periods = periods_nearest(STEP_NS);
    row_periods = periods_nearest(ROW_STEP_NS);
  endfunction

  // The derived timing holds for clk periods from 6.172 to 8.888 ns. Outside
  // that range the run stops at once, with each bound that failed.
  task automatic check_period();
    int faults;
    faults = error_count;
    if (4 * pixel_periods < LANE_CYCLES)
      fail($sformatf("period_ns %.4f: five pixels in %.0f ns leave %0d clk cycles a pixel, %s %0d",
                     clk_period, FIVE_PIXELS_NS, 4 * pixel_periods, "fewer than the lanes'", LANE_CYCLES));
    if (2 * step_periods + 4 * guard_periods + 2 * window_periods > pixel_periods)
      fail($sformatf("period_ns %.4f: windows, guards and mark step take %0d periods, %s %0d-period pixel",
                     clk_period, step_periods + 4 * guard_periods + 2 * window_periods,
                     "leaving no transfer step in a", pixel_periods));
    if (full_window_periods > 128)
      fail($sformatf("period_ns %.4f: a window of 20 sets takes %0d periods, more than the 128 of a step",
                     clk_period, full_window_periods));
    if (tag_delay_nominal + MARKS_TAG_REACH >= 63)
      fail($sformatf("period_ns %.4f: tag delay %0d leaves the marks run no room below the 63 cycles of TAG_DELAY",
                     clk_period, tag_delay_nominal));
    if (BIST_CYCLES * clk_period < BIST_ACCESS_NS)
      fail($sformatf("period_ns %.4f: BIST takes %.2f us, less than the %.2f us of SPI frames %s",
                     clk_period, BIST_CYCLES * clk_period / 1000.0, BIST_ACCESS_NS / 1000.0,
                     "that the bist run makes during it"));
    if (error_count != faults)
      finish_run();
  endtask

  initial begin
    clk = 0;
    adc_clk = 0;
    adc_sync = 0;
    adc_data = 0;
    spi_sck = 0;
    spi_cs_n = 1;
    spi_mosi = 0;
    rst_n = 1;
    test_mode = 0;
    scan_en = 0;
    frame_sync = 0;
    error_count = 0;
    receiver_on = 0;
    clk_period = 8.696;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    derive_timing();
    check_period();
    tag_delay = tag_delay_nominal;
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    board_state = 32'h2545F491 ^ (seed * 32'h27D4EB2F);
    if (random_state == 0)
      random_state = 1;
    if (board_state == 0)
      board_state = 1;
  end

  // event receiver state
  fep_model::packet_t rx_packet;
  int rx_index;
  int rx_last_index;
  int rx_byte_count;
  int packets_mark;
  int packets_skipped;
  bit allow_drops;
  real last_start_time;
  real last_measured_start;
  bit last_start_measured;
  real measured_time;
  int measured_intervals;
  bit measure_starts;

  initial begin
    rx_packet = 0;
    rx_index = 0;
    rx_last_index = 0;
    rx_byte_count = 0;
    packets_received = 0;
    packets_mark = 0;
    packets_skipped = 0;
    allow_drops = 0;
    last_start_time = 0;
    last_measured_start = 0;
    last_start_measured = 0;
    measured_time = 0;
    measured_intervals = 0;
    measure_starts = 0;
  end

  // random numbers, the same in every simulator
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // The board draws from its own sequence, so that the images of a seed do
  // not depend on how a simulator orders the processes.
  function automatic int unsigned board_random();
    board_state ^= board_state << 13;
    board_state ^= board_state >> 17;
    board_state ^= board_state << 5;
    return board_state;
  endfunction

  task automatic fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL %.1f ns: %s", $realtime, message);
  endtask

  task automatic finish_run();
    $display("%s: %0d packets, %0d errors, %.1f us", test_name, packets_received, error_count,
             $realtime / 1000.0);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish(0);
  endtask

  initial begin
    watchdog_ns = 6.0e6;
    #1;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail("watchdog expired");
    finish_run();
  end

  // clocks
  initial begin
    #1;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // 0.13% to 0.39% slow by default; +adc_ppm sets the offset from 100 MHz
  // instead, negative for a faster clock.
  initial begin
    int adc_ppm;
    #1;
    adc_period = 10.0 + 0.013 * (1 + seed % 3);
    if ($value$plusargs("adc_ppm=%d", adc_ppm))
      adc_period = 10.0 * (1.0 + adc_ppm / 1.0e6);
    $display("adc_clk period %.4f ns", adc_period);
    #(0.37 * seed);
    forever #(adc_period / 2.0) adc_clk = ~adc_clk;
  end

  // ---------------------------------------------------------------- board

  int board_row;
  int board_column;
  logic [11:0] board_last_phase;
  logic [15:0] set_sampled [8];
  logic [15:0] set_sent [8];
  int adc_slot;
  bit adc_skip_syncs;
  bit board_quiet;
  bit board_off;
  bit set_parity;
  int set_count;

  // Each window level alternates by this much above and below it from one
  // sample set to the next.
  int baseline_swing [8][fep_model::MAX_ROWS][fep_model::MAX_COLUMNS];
  int signal_swing [8][fep_model::MAX_ROWS][fep_model::MAX_COLUMNS];

  // A ramp adds (2n - 15) times its value to a baseline level in set n of
  // every 16. Any 16 sets in a row then average to the level, but not when a
  // sample among them is repeated or lost.
  int baseline_ramp [8][fep_model::MAX_ROWS][fep_model::MAX_COLUMNS];

  initial begin
    board_row = 0;
    board_column = 0;
    board_last_phase = 0;
    adc_slot = 0;
    adc_skip_syncs = 0;
    board_quiet = 0;
    board_off = 0;
    set_parity = 0;
    set_count = 0;
    foreach (baseline_swing[channel, row, column]) begin
      baseline_swing[channel][row][column] = 0;
      signal_swing[channel][row][column] = 0;
      baseline_ramp[channel][row][column] = 0;
    end
    for (int channel = 0; channel < fep_model::channel_count; channel++) begin
      set_sampled[channel] = 0;
      set_sent[channel] = 0;
    end
  end

  // The board sees ccd_phase board_delay late, so that its latency follows
  // TAG_DELAY. Changes are kept in order and taken up at each set start.
  real board_delay;
  logic [11:0] board_phase;
  logic [11:0] phase_history [64];
  real history_time [64];
  int history_in;
  int history_out;

  initial begin
    board_delay = 0;
    board_phase = 0;
    history_in = 0;
    history_out = 0;
  end

  always @(ccd_phase) begin
    phase_history[history_in % 64] = ccd_phase;
    history_time[history_in % 64] = $realtime;
    history_in++;
  end

  function automatic bit phase_rose(int index);
    return board_phase[index] === 1'b1 && board_last_phase[index] !== 1'b1;
  endfunction

  function automatic void board_follow();
    while (history_out != history_in && history_time[history_out % 64] <= $realtime - board_delay) begin
      board_phase = phase_history[history_out % 64];
      history_out++;
      if (phase_rose(P_FRAME)) begin
        board_row = 0;
        board_column = 0;
      end
      if (phase_rose(P_ROW)) begin
        board_row++;
        board_column = 0;
      end
      if (phase_rose(P_PIX))
        board_column++;
      board_last_phase = board_phase;
    end
  endfunction

  function automatic logic [15:0] ccd_level(int channel);
    if (board_row < fep_model::row_limit && board_column < fep_model::column_limit) begin
      if (board_phase[P_BASE] === 1'b1)
        return 16'(fep_model::baseline_level[channel][board_row][board_column] +
                   (set_parity ? 1 : -1) * baseline_swing[channel][board_row][board_column] +
                   (2 * (set_count % 16) - 15) * baseline_ramp[channel][board_row][board_column]);
      if (board_phase[P_SIG] === 1'b1)
        return 16'(fep_model::signal_level[channel][board_row][board_column] +
                   (set_parity ? 1 : -1) * signal_swing[channel][board_row][board_column]);
    end
    return board_random() % 65536;
  endfunction

  // Every channel is held at the start of a set and sent during the next one.
  always @(posedge adc_clk) begin
    real delay;
    bit sync;
    if (adc_slot == 0) begin
      board_follow();
      set_parity = !set_parity;
      set_count++;
      for (int channel = 0; channel < fep_model::channel_count; channel++) begin
        set_sent[channel] = set_sampled[channel];
        set_sampled[channel] = ccd_level(channel);
      end
    end
    sync = adc_slot == 0 && !(adc_skip_syncs && board_random() % 16 == 0);
    delay = 1.0 + 0.1 * (board_random() % 36);
    #(delay);
    if (!board_off) begin
      adc_data = board_quiet ? 16'd0 : set_sent[adc_slot];
      adc_sync = sync && !board_quiet;
    end
    adc_slot = (adc_slot + 1) % 8;
  end

  // ------------------------------------------------------------- sequencer

  function automatic logic [31:0] step_entry(int index, int phase_bits, int tag, bit pixel_mark,
                                             bit row_mark, bit frame_mark, bit stretch,
                                             int periods, int target, int loop_kind);
    logic [31:0] entry;
    entry = 0;
    entry[5:0] = phase_bits[5:0];
    entry[10:6] = index[4:0];
    entry[13:12] = tag[1:0];
    entry[14] = pixel_mark;
    entry[15] = row_mark;
    entry[16] = frame_mark;
    entry[17] = stretch;
    entry[24:18] = periods[6:0] - 7'd1;
    entry[29:25] = target[4:0];
    entry[31:30] = loop_kind[1:0];
    return entry;
  endfunction

  // Pixel body of eight steps. The board shows a level for guard_periods
  // before and after each tagged window unless told otherwise, so that no
  // tagged sample catches a level change whatever the ADC phase. The
  // transfer step pads short windows to pixel_periods, the shortest pixel.
  function automatic void pixel_body(int first, int baseline_periods, int signal_periods, int guards = -1);
    int transfer_periods;
    if (guards < 0)
      guards = guard_periods;
    transfer_periods = pixel_periods - step_periods - 4 * guards - baseline_periods - signal_periods;
    if (transfer_periods < step_periods)
      transfer_periods = step_periods;
    fep_model::seq_table[first] = step_entry(first, 1 << P_BASE, TAG_DISCARD, 0, 0, 0, 0, guards, 0, 0);
    fep_model::seq_table[first + 1] = step_entry(first + 1, 1 << P_BASE, TAG_BASELINE, 0, 0, 0, 0,
                                                 baseline_periods, 0, 0);
    fep_model::seq_table[first + 2] = step_entry(first + 2, 1 << P_BASE, TAG_DISCARD, 0, 0, 0, 0, guards, 0, 0);
    fep_model::seq_table[first + 3] = step_entry(first + 3, 0, TAG_DISCARD, 0, 0, 0, 1, transfer_periods, 0, 0);
    fep_model::seq_table[first + 4] = step_entry(first + 4, 1 << P_SIG, TAG_DISCARD, 0, 0, 0, 0, guards, 0, 0);
    fep_model::seq_table[first + 5] = step_entry(first + 5, 1 << P_SIG, TAG_SIGNAL, 0, 0, 0, 0,
                                                 signal_periods, 0, 0);
    fep_model::seq_table[first + 6] = step_entry(first + 6, 1 << P_SIG, TAG_DISCARD, 0, 0, 0, 0, guards, 0, 0);
    fep_model::seq_table[first + 7] = step_entry(first + 7, 1 << P_PIX, TAG_DISCARD, 1, 0, 0, 0, step_periods,
                                                 first, 1);
  endfunction

  // flood table, steps 0 to 10
  function automatic void flood_table();
    for (int step = 0; step < fep_model::step_count; step++)
      fep_model::seq_table[step] = 0;
    fep_model::seq_table[0] = step_entry(0, 1 << P_FRAME, TAG_DISCARD, 0, 0, 1, 0, row_periods, 0, 0);
    pixel_body(1, window_periods, window_periods);
    fep_model::seq_table[9] = step_entry(9, 1 << P_ROW, TAG_DISCARD, 0, 1, 0, 0, row_periods, 1, 2);
    fep_model::seq_table[10] = step_entry(10, 1 << P_HOLD, TAG_DISCARD, 0, 0, 0, 0, step_periods, 0, 3);
  endfunction

  // Directed table, steps 0 to 26: two pixel loops, a pixel with a baseline
  // window only after the first and one with a signal window only after the
  // second, so that each row has two invalid columns.
  function automatic void directed_table(int window_a_baseline, int window_a_signal,
                                         int window_b_baseline, int window_b_signal,
                                         int single_window);
    int pad;
    pad = pixel_periods - 2 * step_periods - guard_periods - single_window;
    for (int step = 0; step < fep_model::step_count; step++)
      fep_model::seq_table[step] = 0;
    fep_model::seq_table[0] = step_entry(0, 1 << P_FRAME, TAG_DISCARD, 0, 0, 1, 0, row_periods, 0, 0);
    pixel_body(1, window_a_baseline, window_a_signal);
    fep_model::seq_table[9] = step_entry(9, 1 << P_BASE, TAG_DISCARD, 0, 0, 0, 0, pad, 0, 0);
    fep_model::seq_table[10] = step_entry(10, 1 << P_BASE, TAG_BASELINE, 0, 0, 0, 0, single_window, 0, 0);
    fep_model::seq_table[11] = step_entry(11, 1 << P_BASE, TAG_DISCARD, 0, 0, 0, 0, guard_periods, 0, 0);
    fep_model::seq_table[12] = step_entry(12, 1 << P_PIX, TAG_DISCARD, 1, 0, 0, 0, step_periods, 0, 0);
    pixel_body(13, window_b_baseline, window_b_signal);
    fep_model::seq_table[21] = step_entry(21, 1 << P_SIG, TAG_DISCARD, 0, 0, 0, 0, pad, 0, 0);
    fep_model::seq_table[22] = step_entry(22, 1 << P_SIG, TAG_SIGNAL, 0, 0, 0, 0, single_window, 0, 0);
    fep_model::seq_table[23] = step_entry(23, 1 << P_SIG, TAG_DISCARD, 0, 0, 0, 0, guard_periods, 0, 0);
    fep_model::seq_table[24] = step_entry(24, 1 << P_PIX, TAG_DISCARD, 1, 0, 0, 0, step_periods, 0, 0);
    fep_model::seq_table[25] = step_entry(25, 1 << P_ROW, TAG_DISCARD, 0, 1, 0, 0, row_periods, 1, 2);
    fep_model::seq_table[26] = step_entry(26, 1 << P_HOLD, TAG_DISCARD, 0, 0, 0, 0, step_periods, 0, 3);
  endfunction

  // phase checker, run against the model's walk of the table
  bit seq_check_on;
  bit seq_hold_allowed;
  bit seq_holding;
  int seq_length;
  int seq_run_count;
  int frame_ends;
  int frame_starts;
  real last_pixel_time;
  bit pixel_time_valid;
  real group_time;
  int group_count;
  real rate_time;
  int rate_pixels;

  initial begin
    seq_check_on = 0;
    seq_hold_allowed = 0;
    seq_holding = 0;
    seq_length = 0;
    seq_run_count = 0;
    frame_ends = 0;
    frame_starts = 0;
    last_pixel_time = 0;
    pixel_time_valid = 0;
    group_time = 0;
    group_count = 0;
    rate_time = 0;
    rate_pixels = 0;
  end

  function automatic void seq_check_start();
    fep_model::seq_reset();
    seq_length = fep_model::step_length(0);
    seq_hold_allowed = 1;
    seq_holding = 0;
    seq_run_count = 0;
    pixel_time_valid = 0;
    seq_check_on = 1;
  endfunction

  // pixel periods over whole groups of five inside a row
  function automatic void pixel_started(logic [11:0] phase);
    if (phase[P_PIX]) begin
      if (pixel_time_valid) begin
        group_time += $realtime - last_pixel_time;
        group_count++;
        if (group_count == 5) begin
          rate_time += group_time;
          rate_pixels += 5;
          group_time = 0;
          group_count = 0;
        end
      end
      last_pixel_time = $realtime;
      pixel_time_valid = 1;
    end else if (phase[P_ROW] || phase[P_FRAME]) begin
      pixel_time_valid = 0;
      group_time = 0;
      group_count = 0;
    end
  endfunction

  always @(negedge ccd_clk) begin
    if (seq_check_on && rst_n === 1'b1) begin
      logic [11:0] expected_phase;
      int step;
      expected_phase = fep_model::seq_table[fep_model::seq_step][11:0];
      if (ccd_phase === expected_phase) begin
        seq_run_count++;
        if (!seq_hold_allowed && seq_run_count > seq_length) begin
          fail($sformatf("sequencer step %0d lasted over %0d periods", fep_model::seq_step, seq_length));
          seq_check_on = 0;
        end
        if (seq_hold_allowed && !seq_holding && seq_run_count >= seq_length && fep_model::seq_step != 0) begin
          seq_holding = 1;
          frame_ends++;
        end
      end else begin
        if (seq_run_count < seq_length) begin
          fail($sformatf("sequencer step %0d lasted %0d periods, expected %0d", fep_model::seq_step,
                         seq_run_count, seq_length));
          seq_check_on = 0;
        end
        step = fep_model::seq_next();
        seq_length = fep_model::step_length(step);
        seq_hold_allowed = fep_model::step_holds(step);
        seq_holding = 0;
        seq_run_count = 1;
        if (step == 0)
          frame_starts++;
        if (ccd_phase !== fep_model::seq_table[step][11:0]) begin
          fail($sformatf("ccd_phase %h, expected step %0d phases %h", ccd_phase, step,
                         fep_model::seq_table[step][11:0]));
          seq_check_on = 0;
        end
        pixel_started(ccd_phase);
      end
    end
  end

  // ------------------------------------------------------------------ SPI

  logic [31:0] spi_words [64];
  logic [31:0] spi_read_words [64];
  real spi_idle_from;
  int spi_hold_byte;
  real spi_hold_delay;
  real spi_hold_until;
  real spi_last_edge;

  initial begin
    spi_idle_from = 0;
    spi_hold_byte = -1;
    spi_hold_delay = 0;
    spi_hold_until = -1;
    spi_last_edge = 0;
  end

  // returns in the clk cycle in which that byte of a packet was received
  task automatic wait_in_packet(int byte_index);
    real deadline;
    int count;
    deadline = $realtime + 200000.0;
    count = rx_byte_count;
    while (!(rx_byte_count != count && rx_last_index == byte_index) && $realtime < deadline) begin
      count = rx_byte_count;
      @(posedge clk);
    end
    if ($realtime >= deadline)
      fail($sformatf("no packet in flight to meet at byte %0d", byte_index));
  endtask

  task automatic hold_for_byte();
    wait_in_packet(spi_hold_byte);
    #(spi_hold_delay);
  endtask

  task automatic hold_until();
    if ($realtime < spi_hold_until)
      #(spi_hold_until - $realtime);
    @(negedge clk);
  endtask

  function automatic logic spi_frame_bit(bit read, int address, int index);
    if (index == 0)
      return read;
    if (index < 16)
      return address[15 - index];
    if (index < 24 || read)
      return 1'b0;
    return spi_words[(index - 24) / 32][31 - (index - 24) % 32];
  endfunction

  // One frame at 10 MHz. stop_bits >= 0 raises spi_cs_n after that many
  // bits. With spi_hold_byte >= 0 the last rising edge waits until that byte
  // of a packet is being received, plus spi_hold_delay. With spi_hold_until
  // >= 0 it waits until that time and then for a falling clk edge, so that
  // the crossing into clk takes the same cycles in every frame. Frames run
  // in one host process, so that the simulator does not copy the frame code
  // into every caller.
  bit spi_request;
  bit spi_request_read;
  int spi_request_address;
  int spi_request_count;
  int spi_request_stop;

  initial begin
    spi_request = 0;
    spi_request_read = 0;
    spi_request_address = 0;
    spi_request_count = 0;
    spi_request_stop = -1;
    forever begin
      int total;
      logic miso;
      bit read;
      int address;
      wait (spi_request);
      read = spi_request_read;
      address = spi_request_address;
      total = 24 + 32 * spi_request_count;
      if (spi_request_stop >= 0 && spi_request_stop < total)
        total = spi_request_stop;
      if ($realtime < spi_idle_from + 200.0)
        #(spi_idle_from + 200.0 - $realtime);
      spi_cs_n = 0;
      spi_mosi = spi_frame_bit(read, address, 0);
      #(SPI_HALF);
      for (int index = 0; index < total; index++) begin
        if (index == total - 1 && spi_hold_byte >= 0)
          hold_for_byte();
        if (index == total - 1 && spi_hold_until >= 0)
          hold_until();
        miso = spi_miso;
        spi_last_edge = $realtime;
        if (read && index >= 24)
          spi_read_words[(index - 24) / 32][31 - (index - 24) % 32] = miso;
        else if (miso !== 1'b0)
          fail($sformatf("spi_miso %b at bit %0d of a frame to %h", miso, index, address));
        spi_sck = 1;
        #(SPI_HALF);
        spi_sck = 0;
        if (index + 1 < total) begin
          spi_mosi = spi_frame_bit(read, address, index + 1);
          #(SPI_HALF);
        end
      end
      spi_cs_n = 1;
      spi_mosi = 0;
      spi_idle_from = $realtime;
      spi_hold_byte = -1;
      spi_hold_delay = 0;
      spi_hold_until = -1;
      spi_request = 0;
    end
  end

  // spi_miso between frames. Both pins are sampled just before the clk
  // edge, because at a period that divides the SPI timing a clk edge can
  // fall in the same instant as the rise of spi_cs_n, which clears spi_miso.
  bit miso_reported;

  initial
    miso_reported = 0;

  clocking host_port @(posedge clk);
    default input #1step;
    input spi_cs_n;
    input spi_miso;
  endclocking

  always @(host_port) begin
    if (receiver_on && rst_n === 1'b1 && host_port.spi_cs_n === 1'b1 && host_port.spi_miso !== 1'b0 &&
        !miso_reported) begin
      fail($sformatf("spi_miso %b while spi_cs_n is high", host_port.spi_miso));
      miso_reported = 1;
    end
  end

  task automatic spi_transfer(bit read, int address, int count, int stop_bits);
    spi_request_read = read;
    spi_request_address = address;
    spi_request_count = count;
    spi_request_stop = stop_bits;
    spi_request = 1;
    wait (!spi_request);
  endtask

  task automatic write_register(int address, logic [31:0] value);
    spi_words[0] = value;
    spi_transfer(0, address, 1, -1);
  endtask

  task automatic read_register(int address, output logic [31:0] value);
    spi_transfer(1, address, 1, -1);
    value = spi_read_words[0];
  endtask

  task automatic check_register(int address, logic [31:0] expected, string name);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s at %h reads %h, expected %h", name, address, value, expected));
  endtask

  task automatic check_status(logic [5:0] expected, logic [5:0] care, string when);
    logic [31:0] value;
    read_register(A_STATUS, value);
    if ((value[5:0] & care) !== (expected & care) || value[31:6] !== 0)
      fail($sformatf("STATUS %h %s, expected %b in bits %b", value, when, expected, care));
  endtask

  task automatic set_control(bit soft_reset, bit seq_run, bit wait_sync);
    fep_model::wait_sync = wait_sync;
    write_register(A_CTRL, {29'd0, wait_sync, seq_run, soft_reset});
    if (soft_reset)
      packets_mark = packets_received + (rx_index != 0 ? 1 : 0);
  endtask

  task automatic load_bias(int columns);
    for (int map = 0; map < fep_model::map_count; map++) begin
      for (int column = 0; column < columns; column++)
        spi_words[column] = fep_model::bias_word[map][column];
      spi_transfer(0, A_BIAS + 512 * map, columns, -1);
    end
  endtask

  task automatic check_bias(int columns);
    for (int map = 0; map < fep_model::map_count; map++) begin
      spi_transfer(1, A_BIAS + 512 * map, columns, -1);
      for (int column = 0; column < columns; column++)
        if (spi_read_words[column] !== fep_model::bias_word[map][column])
          fail($sformatf("bias map %0d column %0d reads %h, expected %h", map, column,
                         spi_read_words[column], fep_model::bias_word[map][column]));
    end
  endtask

  task automatic load_table(int first, int count);
    for (int step = 0; step < count; step++)
      spi_words[step] = fep_model::seq_table[first + step];
    spi_transfer(0, A_SEQ_STEP + first, count, -1);
  endtask

  task automatic load_hot_pixels();
    for (int entry = 0; entry < fep_model::hot_count; entry++)
      spi_words[entry] = fep_model::hot_pixel[entry];
    spi_transfer(0, A_HOT_PIXEL, 16, -1);
  endtask

  // EVENT_THRESHOLD to TAG_DELAY in one burst
  task automatic load_settings();
    spi_words[0] = fep_model::event_threshold;
    spi_words[1] = fep_model::split_threshold & 'hFFFF;
    spi_words[2] = {7'd0, fep_model::overscan_enable, 5'd0, 3'(fep_model::overscan_log2),
                    7'd0, 9'(fep_model::overscan_start)};
    spi_words[3] = fep_model::pixel_loop;
    spi_words[4] = fep_model::row_loop;
    spi_words[5] = {16'd0, 8'(fep_model::stretch_modulus), 8'(fep_model::stretch_add)};
    spi_words[6] = tag_delay;
    spi_transfer(0, A_EVENT_THRESHOLD, 7, -1);
  endtask

  // ----------------------------------------------------------- event port

  clocking event_port @(posedge evt_clk);
    default input #1step;
    input evt_valid;
    input evt_data;
  endclocking

  function automatic string packet_text(fep_model::packet_t packet);
    return $sformatf("frame %0d channel %0d row %0d column %0d: %h", packet[191:190], packet[189:187],
                     packet[186:177], packet[176:168], packet);
  endfunction

  task automatic take_packet(fep_model::packet_t packet);
    int channel;
    int found;
    packets_received++;
    if (fep_model::packet_crc(packet) !== packet[15:0])
      fail($sformatf("CRC %h, expected %h in %s", packet[15:0], fep_model::packet_crc(packet),
                     packet_text(packet)));
    channel = packet[189:187];
    found = -1;
    for (int index = fep_model::expected_head[channel]; index < fep_model::expected_tail[channel]; index++) begin
      if (fep_model::expected[channel][index % fep_model::QUEUE_DEPTH] === packet) begin
        found = index;
        break;
      end
      if (!allow_drops)
        break;
    end
    if (found < 0) begin
      if (fep_model::expected_head[channel] < fep_model::expected_tail[channel])
        fail($sformatf("packet %s, expected %s", packet_text(packet),
                       packet_text(fep_model::expected[channel][fep_model::expected_head[channel] %
                                                                fep_model::QUEUE_DEPTH])));
      else
        fail($sformatf("unexpected packet %s", packet_text(packet)));
    end else begin
      packets_skipped += found - fep_model::expected_head[channel];
      fep_model::expected_head[channel] = found + 1;
    end
  endtask

  always @(event_port) begin
    if (receiver_on && rst_n === 1'b1) begin
      if (event_port.evt_valid === 1'b1) begin
        if (rx_index == 0) begin
          last_start_time = $realtime;
          if (measure_starts) begin
            if (last_start_measured) begin
              measured_time += $realtime - last_measured_start;
              measured_intervals++;
            end
            last_measured_start = $realtime;
          end
          last_start_measured = measure_starts;
        end
        rx_packet[191 - 8 * rx_index -: 8] = event_port.evt_data;
        rx_last_index = rx_index;
        rx_byte_count++;
        rx_index++;
        if (rx_index == 24) begin
          take_packet(rx_packet);
          rx_index = 0;
        end
      end else if (event_port.evt_valid === 1'b0) begin
        if (rx_index != 0)
          fail($sformatf("evt_valid fell after %0d bytes of a packet", rx_index));
        rx_index = 0;
      end else
        fail("evt_valid unknown");
    end
  end

  // ------------------------------------------------------------- resets

  task automatic check_reset_outputs();
    if (evt_valid !== 1'b0 || evt_data !== 8'd0 || spi_miso !== 1'b0 || overflow !== 1'b0 ||
        ccd_phase !== 12'd0 || ccd_clk !== 1'b0 || evt_clk !== 1'b0)
      fail($sformatf("during rst_n: evt_valid %b evt_data %h spi_miso %b overflow %b ccd_phase %h ccd_clk %b evt_clk %b",
                     evt_valid, evt_data, spi_miso, overflow, ccd_phase, ccd_clk, evt_clk));
  endtask

  // rst_n low for length ns; the first SPI frame may start 100 ns after release
  task automatic chip_reset(real length);
    real remaining;
    rst_n = 0;
    rx_index = 0;
    seq_check_on = 0;
    #1;
    remaining = length - 1.0;
    while (remaining > 3.0) begin
      check_reset_outputs();
      #3.0;
      remaining -= 3.0;
    end
    #(remaining);
    rst_n = 1;
    receiver_on = 1;
    packets_mark = packets_received;
    fep_model::clear_expected();
    #100.0;
    spi_idle_from = 0;
  endtask

  // --------------------------------------------------------------- frames

  int model_frame;
  int frame_columns;
  int frame_rows;

  initial begin
    model_frame = 0;
    frame_columns = 0;
    frame_rows = 0;
  end

  task automatic wait_holding();
    real deadline;
    deadline = $realtime + 1.0e6;
    while (!seq_holding && $realtime < deadline)
      #20;
    if (!seq_holding)
      fail("timeout waiting for the sequencer to hold");
  endtask

  // Starts the table's next frame: from the stopped sequencer, or with a
  // frame_sync pulse while it holds at the end of the last one.
  task automatic start_frame(bit first);
    work(DO_FRAME, model_frame);
    model_frame = (model_frame + 1) % 4;
    if (first) begin
      seq_check_start();
      set_control(0, 1, 1);
    end else begin
      wait_holding();
      frame_sync = 1;
      #60;
      frame_sync = 0;
      #60;
      while (seq_holding && seq_check_on)
        #20;
    end
  endtask

  task automatic wait_frame_end(int ends_before);
    real deadline;
    deadline = $realtime + 1.0e6;
    while (frame_ends <= ends_before && $realtime < deadline)
      #50;
    if (frame_ends <= ends_before)
      fail("timeout waiting for the end of a frame");
  endtask

  // waits until every expected packet has arrived or the port has been idle for idle_ns
  task automatic drain(real idle_ns);
    real deadline;
    deadline = $realtime + 200000.0;
    while ($realtime < deadline) begin
      if (fep_model::expected_pending() == 0 && rx_index == 0 && evt_valid !== 1'b1)
        break;
      if (allow_drops && $realtime - last_start_time > idle_ns)
        break;
      #100;
    end
    #(idle_ns);
    if (rx_index != 0)
      fail("a packet was left unfinished");
    if (!allow_drops && fep_model::expected_pending() != 0)
      fail($sformatf("%0d expected packets never arrived", fep_model::expected_pending()));
  endtask

  // ---------------------------------------------------------------- images

  // fills one frame from a wanted corrected image, adding each column's bias
  // and an offset, which the overscan columns carry alone
  int wanted [8][fep_model::MAX_ROWS][fep_model::MAX_COLUMNS];

  // A window's count is not known at the pads, only its least value, so a
  // swing is kept only where the mean of every count from that value to 16
  // is still the level, whichever parity the window starts on.
  int window_swing;
  int window_min_count;

  initial begin
    window_swing = 0;
    window_min_count = 16;
  end

  function automatic bit swing_exact(int level, int swing);
    for (int count = window_min_count; count <= 16; count++)
      for (int sign = -1; sign <= 1; sign += 2)
        if (fep_model::cds_mean(count * level + (count % 2) * sign * swing, count) != level)
          return 0;
    return 1;
  endfunction

  function automatic int level_swing(int level);
    int swing;
    swing = window_swing;
    if (swing > level)
      swing = level;
    if (swing > 65535 - level)
      swing = 65535 - level;
    while (swing > 0 && !swing_exact(level, swing))
      swing--;
    return swing;
  endfunction

  function automatic void set_pixel(int channel, int row, int column, int difference, int baseline);
    int signal;
    signal = baseline - difference;
    if (signal < 0) begin
      baseline -= signal;
      signal = 0;
    end
    if (signal > 65535) begin
      baseline -= signal - 65535;
      signal = 65535;
    end
    if (baseline > 65535) begin
      signal -= baseline - 65535;
      baseline = 65535;
    end
    fep_model::baseline_level[channel][row][column] = baseline;
    fep_model::signal_level[channel][row][column] = signal;
    baseline_swing[channel][row][column] = level_swing(baseline);
    signal_swing[channel][row][column] = level_swing(signal);
  endfunction

  function automatic void build_image(int offset, int baseline_low, int baseline_high);
    fep_model::rows = frame_rows;
    fep_model::columns = frame_columns;
    for (int channel = 0; channel < fep_model::channel_count; channel++)
      for (int row = 0; row < frame_rows; row++)
        for (int column = 0; column < frame_columns; column++) begin
          int difference;
          bit overscan;
          overscan = fep_model::overscan_enable && column >= fep_model::overscan_start &&
                     column < fep_model::overscan_start + (1 << fep_model::overscan_log2);
          difference = overscan ? offset : wanted[channel][row][column] + offset +
                                           fep_model::column_bias(channel, column);
          if (difference > 65535)
            difference = 65535;
          if (difference < -65535)
            difference = -65535;
          set_pixel(channel, row, column, difference, random_range(baseline_low, baseline_high));
        end
  endfunction

  function automatic void random_bias(int columns, int range, int flags);
    for (int map = 0; map < fep_model::map_count; map++)
      for (int column = 0; column < fep_model::map_columns; column++)
        fep_model::bias_word[map][column] = 0;
    for (int map = 0; map < fep_model::map_count; map++)
      for (int column = 0; column < columns; column++) begin
        int even;
        int odd;
        even = random_range(-range, range);
        odd = random_range(-range, range);
        fep_model::bias_word[map][column] = {1'b0, odd[14:0], 1'b0, even[14:0]};
      end
    for (int flag = 0; flag < flags; flag++)
      fep_model::bias_word[random_range(0, 3)][random_range(0, columns - 1)][random_range(0, 1) ? 31 : 15] = 1;
  endfunction

  function automatic void noise_image(int low, int high);
    for (int channel = 0; channel < fep_model::channel_count; channel++)
      for (int row = 0; row < fep_model::row_limit; row++)
        for (int column = 0; column < fep_model::column_limit; column++)
          wanted[channel][row][column] = random_range(low, high);
  endfunction

  function automatic void add_hit(int channel, int row, int column, int peak);
    for (int dr = -1; dr <= 1; dr++)
      for (int dc = -1; dc <= 1; dc++)
        if (row + dr >= 0 && column + dc >= 0 && row + dr < fep_model::MAX_ROWS &&
            column + dc < fep_model::MAX_COLUMNS)
          wanted[channel][row + dr][column + dc] += (dr == 0 && dc == 0) ? peak :
              (dr == 0 || dc == 0) ? peak / random_range(3, 12) : peak / random_range(10, 40);
  endfunction

  function automatic void random_hits(int count, int low, int high);
    for (int hit = 0; hit < count; hit++)
      add_hit(random_range(0, 7), random_range(0, frame_rows - 1), random_range(0, frame_columns - 1),
              random_range(low, high));
  endfunction

  function automatic void mark_invalid_columns();
    for (int channel = 0; channel < fep_model::channel_count; channel++)
      for (int row = 0; row < fep_model::row_limit; row++)
        for (int column = 0; column < fep_model::column_limit; column++)
          fep_model::pixel_valid[channel][row][column] =
              column != fep_model::pixel_loop + 1 && column != frame_columns - 1;
  endfunction

  function automatic void mark_all_valid();
    for (int channel = 0; channel < fep_model::channel_count; channel++)
      for (int row = 0; row < fep_model::row_limit; row++)
        for (int column = 0; column < fep_model::column_limit; column++)
          fep_model::pixel_valid[channel][row][column] = 1;
  endfunction

  function automatic logic [31:0] hot_entry(int channel, int row, int column, bit valid);
    return {valid, 9'd0, channel[2:0], row[9:0], column[8:0]};
  endfunction

  // small directed frame with many events, for the BIST and reset runs
  // A flat image makes every center an event, so packets leave in trains.
  function automatic void traffic_image();
    noise_image(600, 600);
    random_hits(20, 400, 5000);
    mark_invalid_columns();
    build_image(0, 20000, 40000);
  endfunction

  // Image and model work runs in one process, so that the simulator does
  // not copy the loops into every caller.
  int work_request;
  int work_argument [4];

  initial begin
    work_request = 0;
    foreach (work_argument[index])
      work_argument[index] = 0;
    forever begin
      wait (work_request != 0);
      case (work_request)
        DO_NOISE: noise_image(work_argument[0], work_argument[1]);
        DO_HITS: random_hits(work_argument[0], work_argument[1], work_argument[2]);
        DO_HIT: add_hit(work_argument[0], work_argument[1], work_argument[2], work_argument[3]);
        DO_IMAGE: build_image(work_argument[0], work_argument[1], work_argument[2]);
        DO_BIAS: random_bias(work_argument[0], work_argument[1], work_argument[2]);
        DO_INVALID: mark_invalid_columns();
        DO_VALID: mark_all_valid();
        DO_TRAFFIC: traffic_image();
        DO_FRAME: void'(fep_model::build_frame(work_argument[0]));
        default: fail($sformatf("unknown work request %0d", work_request));
      endcase
      work_request = 0;
    end
  end

  task automatic work(int request, int argument0 = 0, int argument1 = 0, int argument2 = 0, int argument3 = 0);
    work_argument[0] = argument0;
    work_argument[1] = argument1;
    work_argument[2] = argument2;
    work_argument[3] = argument3;
    work_request = request;
    wait (work_request == 0);
  endtask

  // ------------------------------------------------------------ bring-up

  // Reset from whatever state the chip powered up in, then the first SPI
  // frame straight after release writes EVENT_THRESHOLD and reads it back.
  task automatic power_up();
    logic [31:0] value;
    fep_model::clear_configuration();
    fep_model::clear_expected();
    #(20 + random_range(0, 200));
    chip_reset(100.0);
    fep_model::event_threshold = 'h1234;
    write_register(A_EVENT_THRESHOLD, 'h1234);
    read_register(A_EVENT_THRESHOLD, value);
    if (value !== 'h1234)
      fail($sformatf("first frame after rst_n: EVENT_THRESHOLD reads %h, expected 00001234", value));
  endtask

  // ------------------------------------------------------------------ tests

  // Flood: every pixel of a flat image is an event, far more than the port
  // carries. The stream is measured only from the first drop of a frame to
  // its end, when the FIFO is known to be full.
  task automatic test_flood(int frames, bit stretch);
    logic [31:0] drop_count;
    logic [31:0] event_count;
    logic [31:0] status;
    real pixel_rate;
    real event_cycles;
    real flood_start;
    real flood_end;

    power_up();
    frame_columns = 16;
    frame_rows = 8;
    fep_model::pixel_loop = frame_columns - 1;
    fep_model::row_loop = frame_rows - 1;
    fep_model::stretch_add = stretch ? pixel_stretch : 0;
    fep_model::stretch_modulus = stretch ? STRETCH_MODULUS : 0;
    fep_model::event_threshold = 'h100;
    fep_model::split_threshold = 'h40;
    flood_table();
    work(DO_BIAS, frame_columns, 2000, 0);
    for (int channel = 0; channel < fep_model::channel_count; channel++)
      for (int row = 0; row < frame_rows; row++)
        for (int column = 0; column < frame_columns; column++)
          wanted[channel][row][column] = 1200 + 100 * channel;
    work(DO_VALID);
    work(DO_IMAGE, 0, 20000, 40000);

    load_settings();
    load_table(0, 11);
    load_bias(frame_columns);
    set_control(0, 0, 1);
    check_status(6'b000000, 6'b111111, "after release");

    allow_drops = 1;
    flood_start = $realtime;
    for (int frame = 0; frame < frames; frame++) begin
      int ends_before;
      ends_before = frame_ends;
      start_frame(frame == 0);
      if (frame > 0) begin
        write_register(A_COMMAND, 32'h2);
        #100;
        if (overflow !== 1'b0)
          fail("overflow still high after clear_status while nothing is dropped");
      end
      while (frame_ends <= ends_before && $realtime < watchdog_ns) begin
        if (overflow === 1'b1)
          measure_starts = 1;
        #100;
      end
      measure_starts = 0;
    end
    flood_end = $realtime;
    drain(3000.0);

    read_register(A_DROP_COUNT, drop_count);
    read_register(A_EVENT_COUNT, event_count);
    read_register(A_STATUS, status);
    $display("flood: %0d events expected, %0d sent, %0d dropped, %0d skipped in the stream",
             fep_model::expected_total, packets_received, drop_count, packets_skipped);
    if (event_count !== packets_received - packets_mark)
      fail($sformatf("EVENT_COUNT %0d, %0d packets received", event_count, packets_received - packets_mark));
    if (drop_count == 0)
      fail("the flood dropped nothing, so the FIFO never filled");
    if (status[S_OVERFLOW] !== 1'b1 || overflow !== 1'b1)
      fail($sformatf("after drops STATUS %h, overflow pin %b", status, overflow));

    if (packets_received + drop_count != fep_model::expected_total)
      fail($sformatf("%0d sent and %0d dropped, the model found %0d events", packets_received,
                     drop_count, fep_model::expected_total));
    else if (rate_pixels == 0 || measured_intervals < 10)
      fail("no saturated stretch to measure");
    else begin
      pixel_rate = 8.0 * rate_pixels / (rate_time / 1000.0);
      event_cycles = measured_time / measured_intervals / clk_period;
      $display("pixel period %.2f ns over %0d pixels, %0d packet intervals measured",
               rate_time / rate_pixels, rate_pixels, measured_intervals);
      if (test_name == "workload") begin
        $display("FIGURE pixel_rate_mpix %.4f", pixel_rate);
        $display("FIGURE event_cycles %.2f", event_cycles);
        $display("FIGURE flood_start_ns %.0f", flood_start);
        $display("FIGURE flood_end_ns %.0f", flood_end);
      end else
        $display("pixel rate %.4f Mpixel/s, %.2f clk cycles a packet", pixel_rate, event_cycles);
    end
  endtask

  // the flood without stretch, then overflow and its clearing
  task automatic test_flood36();
    logic [31:0] drop_count;
    logic [31:0] value;
    int ends_before;

    test_flood(1, 0);
    read_register(A_DROP_COUNT, drop_count);

    // clear_status with no drop pending
    write_register(A_COMMAND, 32'h2);
    #100;
    if (overflow !== 1'b0)
      fail("overflow pin still high after clear_status");
    check_status(6'b000000, 6'b111111, "after clear_status");
    check_register(A_DROP_COUNT, drop_count, "DROP_COUNT after clear_status");

    // clear_status while events are still dropped. The clear is written
    // from column 4 to 8 of a row, so that it takes effect while every pixel
    // drops events. The first two pixels of a row find none, and at short clk
    // periods the port drains the FIFO meanwhile.
    ends_before = frame_ends;
    start_frame(0);
    while (!(overflow === 1'b1 && board_column >= 4 && board_column <= 8) && frame_ends <= ends_before)
      #100;
    write_register(A_COMMAND, 32'h2);
    read_register(A_STATUS, value);
    if (value[S_OVERFLOW] !== 1'b1 || overflow !== 1'b1)
      fail($sformatf("overflow not set again by drops after clear_status: STATUS %h pin %b", value, overflow));
    wait_frame_end(ends_before);
    drain(3000.0);

    // soft reset clears the counters and the flag
    set_control(1, 1, 1);
    #1000;
    if (overflow !== 1'b0)
      fail("overflow pin high in soft reset");
    check_register(A_DROP_COUNT, 0, "DROP_COUNT in soft reset");
    check_register(A_EVENT_COUNT, 0, "EVENT_COUNT in soft reset");
    check_status(6'b000001, 6'b111111, "in soft reset");

    read_index_reset();
  endtask

  // A pipeline reset must clear the read index of the ingress FIFO along
  // with its write side. We leave soft reset with the sequencer stopped and
  // go back READ_INDEX_CYCLES adc_clk cycles later, so that the index stands
  // a few entries past the one the writer restarts at. Had the index kept
  // that value, the next release would read stale entries for some 80 clk
  // cycles, taking one set twice and losing about one set. That release
  // starts frame 0, whose frame step is also the baseline window of pixel
  // (0, 0). The frame mark reaches ingress about 20 clk cycles after the
  // release, and the first 16 sets of the window carry a ramp. A sample
  // repeated or lost among them moves the mean of pixel (0, 0), and with it
  // the packet of the event at (1, 1).
  task automatic read_index_reset();
    seq_check_on = 0;
    allow_drops = 0;
    fep_model::clear_expected();

    // 3 x 3 pixels of the flood table, after a frame step that holds the 16
    // sets of the ramp and one to spare
    frame_columns = 3;
    frame_rows = 3;
    fep_model::pixel_loop = frame_columns - 1;
    fep_model::row_loop = frame_rows - 1;
    fep_model::seq_table[0] = step_entry(0, 1 << P_FRAME | 1 << P_BASE, TAG_BASELINE, 0, 0, 1, 0,
                                         ramp_window_periods, 0, 0);
    for (int channel = 0; channel < fep_model::channel_count; channel++) begin
      for (int row = 0; row < frame_rows; row++)
        for (int column = 0; column < frame_columns; column++)
          wanted[channel][row][column] = 600;
      wanted[channel][1][1] = 3000;
    end
    work(DO_VALID);
    window_swing = 0;
    work(DO_IMAGE, 0, 20000, 45000);
    for (int channel = 0; channel < fep_model::channel_count; channel++)
      baseline_ramp[channel][0][0] = 1000;
    spi_words[0] = fep_model::pixel_loop;
    spi_words[1] = fep_model::row_loop;
    spi_transfer(0, A_PIXEL_LOOP, 2, -1);
    load_table(0, 1);

    // out of soft reset with the sequencer stopped, and back in
    spi_hold_until = 0;
    set_control(0, 0, 1);
    spi_hold_until = spi_last_edge + READ_INDEX_CYCLES * adc_period;
    set_control(1, 0, 1);

    // out again, straight into frame 0
    model_frame = 0;
    start_frame(1);
    wait_holding();
    drain(2000.0);
    check_register(A_EVENT_COUNT, packets_received - packets_mark, "EVENT_COUNT after the read index reset");
  endtask

  // --------------------------------------------------------------- SPI run

  task automatic test_spi();
    logic [31:0] value;
    logic [31:0] written [16];
    logic [31:0] masks [7];
    int address;

    power_up();

    // reset values, in one burst
    spi_transfer(1, A_ID, 15, -1);
    for (int index = 0; index < 15; index++) begin
      logic [31:0] expected;
      case (index)
        A_ID: expected = 32'h4E460001;
        A_CTRL: expected = 32'h1;
        A_STATUS: expected = 32'h1;
        A_EVENT_THRESHOLD: expected = 32'h1234;
        A_SPLIT_THRESHOLD: expected = 32'h40;
        default: expected = 0;
      endcase
      if (spi_read_words[index] !== expected)
        fail($sformatf("register %h reads %h after rst_n, expected %h", index, spi_read_words[index], expected));
    end
    spi_transfer(1, A_HOT_PIXEL, 48, -1);
    for (int index = 0; index < 3 * fep_model::hot_count; index++)
      if (spi_read_words[index] !== 0)
        fail($sformatf("register %h reads %h after rst_n, expected 0", A_HOT_PIXEL + index, spi_read_words[index]));

    // settings: single writes, burst read
    masks[0] = 32'h0000_7FFF;
    masks[1] = 32'h0000_FFFF;
    masks[2] = 32'h0107_01FF;
    masks[3] = 32'h0000_01FF;
    masks[4] = 32'h0000_03FF;
    masks[5] = 32'h0000_FFFF;
    masks[6] = 32'h0000_003F;
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 7; index++) begin
        written[index] = (round == 0) ? 32'hFFFF_FFFF : random_word();
        write_register(A_EVENT_THRESHOLD + index, written[index]);
      end
      spi_transfer(1, A_EVENT_THRESHOLD, 7, -1);
      for (int index = 0; index < 7; index++)
        if (spi_read_words[index] !== (written[index] & masks[index]))
          fail($sformatf("register %h reads %h after writing %h", A_EVENT_THRESHOLD + index,
                         spi_read_words[index], written[index]));
    end

    // settings: burst write, single reads
    for (int index = 0; index < 7; index++) begin
      written[index] = random_word();
      spi_words[index] = written[index];
    end
    spi_transfer(0, A_EVENT_THRESHOLD, 7, -1);
    for (int index = 0; index < 7; index++)
      check_register(A_EVENT_THRESHOLD + index, written[index] & masks[index], "setting after a burst");

    // CTRL, kept in soft reset except once
    foreach (written[index])
      written[index] = 0;
    written[0] = 32'h7;
    written[1] = 32'hFFFF_FFF9;
    written[2] = 32'h3;
    written[3] = 32'h0;
    written[4] = 32'h5;
    written[5] = 32'h1;
    for (int index = 0; index < 6; index++) begin
      write_register(A_CTRL, written[index]);
      check_register(A_CTRL, written[index] & 32'h7, "CTRL");
    end
    check_status(6'b000001, 6'b111111, "in soft reset");

    // hot-pixel table
    for (int entry = 0; entry < fep_model::hot_count; entry++) begin
      written[entry] = random_word();
      spi_words[entry] = written[entry];
    end
    spi_transfer(0, A_HOT_PIXEL, 16, -1);
    spi_transfer(1, A_HOT_PIXEL, 16, -1);
    for (int entry = 0; entry < fep_model::hot_count; entry++)
      if (spi_read_words[entry] !== (written[entry] & 32'h803F_FFFF))
        fail($sformatf("HOT_PIXEL[%0d] reads %h after writing %h", entry, spi_read_words[entry], written[entry]));

    // sequencer table, stopped: ccd_phase shows step 0
    for (int step = 0; step < fep_model::step_count; step++) begin
      fep_model::seq_table[step] = random_word();
      spi_words[step] = fep_model::seq_table[step];
    end
    spi_transfer(0, A_SEQ_STEP, 32, -1);
    spi_transfer(1, A_SEQ_STEP, 32, -1);
    for (int step = 0; step < fep_model::step_count; step++)
      if (spi_read_words[step] !== fep_model::seq_table[step])
        fail($sformatf("SEQ_STEP[%0d] reads %h, expected %h", step, spi_read_words[step], fep_model::seq_table[step]));
    #500;
    if (ccd_phase !== fep_model::seq_table[0][11:0])
      fail($sformatf("stopped sequencer shows %h, step 0 has %h", ccd_phase, fep_model::seq_table[0][11:0]));
    write_register(A_SEQ_STEP + 0, 32'h0000_0A5C);
    #500;
    if (ccd_phase !== 12'hA5C)
      fail($sformatf("stopped sequencer shows %h after step 0 was rewritten, expected a5c", ccd_phase));

    // bias words at both ends of each map
    for (int map = 0; map < fep_model::map_count; map++) begin
      for (int column = 0; column < 4; column++) begin
        fep_model::bias_word[map][column] = random_word();
        fep_model::bias_word[map][508 + column] = random_word();
      end
      for (int column = 0; column < 4; column++)
        spi_words[column] = fep_model::bias_word[map][column];
      spi_transfer(0, A_BIAS + 512 * map, 4, -1);
      for (int column = 0; column < 4; column++)
        spi_words[column] = fep_model::bias_word[map][508 + column];
      spi_transfer(0, A_BIAS + 512 * map + 508, 4, -1);
    end
    for (int map = 0; map < fep_model::map_count; map++) begin
      spi_transfer(1, A_BIAS + 512 * map + 508, 8, -1);
      for (int column = 0; column < 8; column++) begin
        logic [31:0] expected;
        expected = (column < 4) ? fep_model::bias_word[map][508 + column] :
                   (map < 3) ? fep_model::bias_word[map + 1][column - 4] : 32'h0;
        if (spi_read_words[column] !== expected)
          fail($sformatf("burst read at bias %h word %0d: %h, expected %h", 512 * map + 508, column,
                         spi_read_words[column], expected));
      end
    end

    // read-only and unmapped addresses
    write_register(A_ID, 32'h0);
    write_register(A_STATUS, 32'hFFFF_FFFF);
    write_register(A_BIST_RESULT, 32'hFFFF_FFFF);
    write_register(A_DROP_COUNT, 32'h1234_5678);
    write_register(A_EVENT_COUNT, 32'h1234_5678);
    write_register(A_COMMAND, 32'h2);
    spi_transfer(1, A_ID, 8, -1);
    if (spi_read_words[0] !== 32'h4E460001 || spi_read_words[2] !== 0 || spi_read_words[3] !== 32'h1 ||
        spi_read_words[4] !== 0 || spi_read_words[5] !== 0 || spi_read_words[6] !== 0 || spi_read_words[7] !== 0)
      fail($sformatf("read-only registers changed by writes: %h %h %h %h %h %h %h", spi_read_words[0],
                     spi_read_words[2], spi_read_words[3], spi_read_words[4], spi_read_words[5],
                     spi_read_words[6], spi_read_words[7]));
    read_register(A_EVENT_THRESHOLD, value);
    foreach (written[index])
      written[index] = 0;
    written[0] = 'h0007;
    written[1] = 'h000F;
    written[2] = 'h0040;
    written[3] = 'h0FFF;
    written[4] = 'h1800;
    written[5] = 'h3000;
    written[6] = 'h4008;
    written[7] = 'h7FFF;
    written[8] = 'h2020;
    for (int index = 0; index < 9; index++)
      write_register(written[index], 32'hFFFF_FFFF);
    for (int index = 0; index < 9; index++)
      check_register(written[index], 0, "unmapped address");
    check_register(A_EVENT_THRESHOLD, value, "EVENT_THRESHOLD after writes to aliases");
    check_register(A_SEQ_STEP, 32'h0000_0A5C, "SEQ_STEP[0] after writes to aliases");
    check_register(A_BIAS, fep_model::bias_word[0][0], "bias word 0 after writes to aliases");

    // aborted frames
    write_register(A_EVENT_THRESHOLD, 32'h0000_0111);
    spi_words[0] = 32'h0000_0222;
    spi_transfer(0, A_EVENT_THRESHOLD, 1, 24 + 31);
    check_register(A_EVENT_THRESHOLD, 32'h111, "EVENT_THRESHOLD after a frame cut at bit 31");
    spi_transfer(0, A_EVENT_THRESHOLD, 1, 10);
    check_register(A_EVENT_THRESHOLD, 32'h111, "EVENT_THRESHOLD after a frame cut in the address");
    write_register(A_SPLIT_THRESHOLD, 32'h0000_0333);
    spi_words[0] = 32'h0000_0444;
    spi_words[1] = 32'h0000_0555;
    spi_transfer(0, A_EVENT_THRESHOLD, 2, 24 + 32 + 17);
    check_register(A_EVENT_THRESHOLD, 32'h444, "first word of a cut burst");
    check_register(A_SPLIT_THRESHOLD, 32'h333, "second word of a cut burst");
    spi_transfer(1, A_EVENT_THRESHOLD, 1, 24 + 12);
    #50;
    if (spi_miso !== 1'b0)
      fail("spi_miso not 0 after a read was cut");
    check_register(A_EVENT_THRESHOLD, 32'h444, "EVENT_THRESHOLD after a cut read");

    // an SPI frame during rst_n writes nothing
    rst_n = 0;
    write_register(A_EVENT_THRESHOLD, 32'h0000_0777);
    #200;
    rst_n = 1;
    #100;
    spi_idle_from = 0;
    check_register(A_EVENT_THRESHOLD, 32'h100, "EVENT_THRESHOLD after a write during rst_n");
    check_register(A_SEQ_STEP, 32'h0, "SEQ_STEP[0] after rst_n");
    check_register(A_BIAS + 1, fep_model::bias_word[0][1], "bias word 1 after rst_n");
  endtask

  // directed table with loops of k pixels, so 2k + 2 columns a row
  task automatic directed_frame(int loop_pixels, int rows, int window_a_baseline, int window_a_signal,
                                int window_b_baseline, int window_b_signal, int single_window);
    frame_columns = 2 * loop_pixels + 2;
    frame_rows = rows;
    fep_model::pixel_loop = loop_pixels - 1;
    fep_model::row_loop = rows - 1;
    directed_table(window_a_baseline, window_a_signal, window_b_baseline, window_b_signal, single_window);
  endtask

  // --------------------------------------------------------- processing run

  task automatic check_offset_removed(int offset);
    // rows after the first carry no offset once the overscan mean has taken it
    for (int channel = 0; channel < fep_model::channel_count; channel++)
      for (int row = 1; row < frame_rows; row++)
        for (int column = 0; column < fep_model::overscan_start; column++)
          if (fep_model::pixel_valid[channel][row][column] && !fep_model::column_flag(channel, column) &&
              !fep_model::hot_match(channel, row, column) &&
              fep_model::corrected[channel][row][column] != fep_model::saturate16(wanted[channel][row][column]))
            fail($sformatf("model: offset %0d left in channel %0d row %0d column %0d", offset, channel, row, column));
  endtask

  task automatic test_processing();
    int offset;
    int found;

    power_up();
    adc_skip_syncs = 1;
    fep_model::stretch_add = pixel_stretch;
    fep_model::stretch_modulus = STRETCH_MODULUS;

    // frame 0: 16-sample windows, overscan over columns 11 and 12 with a
    // constant offset, bad columns and hot pixels
    directed_frame(6, 6, window_periods, window_periods, window_periods, window_periods, single_window_periods);
    work(DO_BIAS, frame_columns, 300, 0);
    fep_model::bias_word[2][5][15] = 1;
    fep_model::bias_word[1][9][31] = 1;
    fep_model::overscan_enable = 1;
    fep_model::overscan_start = 11;
    fep_model::overscan_log2 = 1;
    fep_model::event_threshold = 'h100;
    fep_model::split_threshold = 'h40;
    work(DO_NOISE, -20, 40);
    work(DO_HITS, 30, 300, 3000);
    work(DO_HIT, 0, 0, 3, 2000);
    work(DO_HIT, 0, frame_rows - 1, 4, 2000);
    work(DO_HIT, 0, 2, 0, 2000);
    work(DO_HIT, 0, 3, frame_columns - 1, 2000);
    work(DO_HIT, 0, 1, 1, 1500);
    work(DO_HIT, 3, 2, 3, 2500);
    work(DO_HIT, 5, 3, 8, 2500);
    work(DO_HIT, 6, 4, 9, 2500);
    fep_model::hot_pixel[0] = hot_entry(3, 2, 3, 1);
    fep_model::hot_pixel[5] = hot_entry(5, 3, 8, 0);
    fep_model::hot_pixel[15] = hot_entry(2, 4, 9, 1);
    offset = random_range(1500, 2500);
    work(DO_INVALID);
    window_swing = 2;
    window_min_count = 5;
    work(DO_IMAGE, offset, 20000, 40000);

    load_settings();
    load_table(0, 27);
    load_bias(frame_columns);
    load_hot_pixels();
    set_control(0, 0, 1);
    check_status(6'b000000, 6'b111111, "after release");
    start_frame(1);
    check_offset_removed(offset);
    $display("frame 0: %0d events", fep_model::expected_total);

    // frame 1: 16-set and 20-set windows at full scale
    wait_holding();
    directed_frame(3, 5, long_window_periods, full_window_periods, full_window_periods, long_window_periods,
                   single_window_periods);
    fep_model::overscan_enable = 0;
    work(DO_NOISE, -100, 100);
    for (int channel = 0; channel < fep_model::channel_count; channel++) begin
      wanted[channel][2][1] = 30000;
      wanted[channel][3][5] = -40000;
      wanted[channel][1][5] = 65535;
    end
    work(DO_HITS, 12, 1000, 20000);
    work(DO_INVALID);
    window_swing = 20000;
    window_min_count = 16;
    work(DO_IMAGE, 0, 65535, 65535);
    for (int channel = 0; channel < fep_model::channel_count; channel++) begin
      set_pixel(channel, 1, 2, 0, 65535);
      set_pixel(channel, 2, 2, 65535, 65535);
      set_pixel(channel, 3, 1, -65535, 0);
    end
    load_settings();
    load_table(1, 24);
    found = fep_model::expected_total;
    start_frame(0);
    $display("frame 1: %0d events", fep_model::expected_total - found);

    // frame 2: windows of one or two sets, random overscan values with an
    // invalid overscan column, negative split threshold
    wait_holding();
    directed_frame(6, 6, short_window_periods, short_window_periods, short_window_periods, short_window_periods,
                   short_window_periods);
    fep_model::overscan_enable = 1;
    fep_model::overscan_start = 12;
    fep_model::overscan_log2 = 1;
    fep_model::event_threshold = 20;
    fep_model::split_threshold = -5;
    work(DO_NOISE, -40, 40);
    work(DO_HITS, 10, 100, 900);
    work(DO_INVALID);
    window_swing = 0;
    work(DO_IMAGE, 0, 10000, 50000);
    for (int channel = 0; channel < fep_model::channel_count; channel++)
      for (int row = 0; row < frame_rows; row++)
        set_pixel(channel, row, 12, random_range(-700, 700), random_range(10000, 50000));
    load_settings();
    load_table(1, 24);
    found = fep_model::expected_total;
    start_frame(0);
    $display("frame 2: %0d events", fep_model::expected_total - found);

    // frame 3: threshold edges, plateaus, a single overscan column
    wait_holding();
    directed_frame(6, 6, window_periods, window_periods, window_periods, window_periods, single_window_periods);
    fep_model::overscan_start = 12;
    fep_model::overscan_log2 = 0;
    fep_model::event_threshold = 500;
    fep_model::split_threshold = 499;
    work(DO_NOISE, 0, 60);
    for (int channel = 0; channel < fep_model::channel_count; channel++) begin
      wanted[channel][1][2] = 500;
      wanted[channel][3][2] = 501;
      wanted[channel][2][8] = 800;
      wanted[channel][2][9] = 800;
      wanted[channel][4][4] = 700;
      wanted[channel][4][5] = 499;
      wanted[channel][3][5] = 500;
    end
    fep_model::hot_pixel[0] = hot_entry(1, 3, 2, 1);
    fep_model::hot_pixel[5] = hot_entry(6, 2, 9, 1);
    fep_model::hot_pixel[15] = 0;
    work(DO_INVALID);
    window_swing = 2;
    window_min_count = 5;
    work(DO_IMAGE, random_range(-300, 300), 20000, 40000);
    load_settings();
    load_table(1, 24);
    load_hot_pixels();
    found = fep_model::expected_total;
    start_frame(0);
    $display("frame 3: %0d events", fep_model::expected_total - found);

    // frame 4: frame number wraps to 0
    wait_holding();
    fep_model::event_threshold = 'h100;
    fep_model::split_threshold = 'h40;
    fep_model::overscan_enable = 0;
    work(DO_NOISE, -20, 40);
    work(DO_HITS, 30, 300, 6000);
    work(DO_INVALID);
    work(DO_IMAGE, 0, 20000, 40000);
    load_settings();
    found = fep_model::expected_total;
    start_frame(0);
    $display("frame 4: %0d events", fep_model::expected_total - found);
    wait_holding();
    drain(2000.0);
    check_register(A_EVENT_COUNT, packets_received - packets_mark, "EVENT_COUNT");
    check_register(A_DROP_COUNT, 0, "DROP_COUNT");

    saturated_rows_frame();
  endtask

  // A frame of 1024 empty rows and then three rows of six pixels, so that
  // the pixel rows are all row 1023. The line buffers still hold the last
  // frame's rows, so the threshold is set above every pixel of that frame
  // and of the first pixel row, and the only centers are in the middle
  // row, which is also numbered 1023. The board counts one row for all the
  // empty ones, since its row phase stays high through them.
  task automatic saturated_rows_frame();
    int found;
    int tail [8];

    chip_reset(100.0);
    model_frame = 0;
    frame_columns = 6;
    frame_rows = 4;
    fep_model::pixel_loop = frame_columns - 1;
    fep_model::row_loop = 1023;
    fep_model::stretch_add = 0;
    fep_model::stretch_modulus = 0;
    fep_model::overscan_enable = 0;
    fep_model::event_threshold = 20000;
    fep_model::split_threshold = 9000;
    for (int entry = 0; entry < fep_model::hot_count; entry++)
      fep_model::hot_pixel[entry] = 0;
    for (int step = 0; step < fep_model::step_count; step++)
      fep_model::seq_table[step] = 0;
    fep_model::seq_table[0] = step_entry(0, 1 << P_FRAME, TAG_DISCARD, 0, 0, 1, 0, row_periods, 0, 0);
    fep_model::seq_table[1] = step_entry(1, 1 << P_ROW, TAG_DISCARD, 0, 1, 0, 0, row_periods - 1, 0, 0);
    fep_model::seq_table[2] = step_entry(2, 1 << P_ROW, TAG_DISCARD, 0, 0, 0, 0, 1, 1, 2);
    pixel_body(3, window_periods, window_periods);
    fep_model::seq_table[11] = step_entry(11, 1 << P_ROW, TAG_DISCARD, 0, 1, 0, 0, row_periods, 0, 0);
    pixel_body(12, window_periods, window_periods);
    fep_model::seq_table[20] = step_entry(20, 1 << P_ROW, TAG_DISCARD, 0, 1, 0, 0, row_periods, 0, 0);
    pixel_body(21, window_periods, window_periods);
    fep_model::seq_table[29] = step_entry(29, 1 << P_HOLD, TAG_DISCARD, 0, 0, 0, 0, step_periods, 0, 3);

    // board rows 1 to 3 are the pixel rows; row 0 is never shown
    work(DO_NOISE, -20, 40);
    for (int channel = 0; channel < fep_model::channel_count; channel++) begin
      wanted[channel][2][random_range(1, 2)] = random_range(22000, 30000);
      wanted[channel][2][4] = random_range(22000, 30000);
    end
    work(DO_VALID);
    window_swing = 2;
    window_min_count = 5;
    work(DO_IMAGE, 0, 20000, 40000);

    load_settings();
    load_table(0, 30);
    set_control(0, 0, 1);
    check_status(6'b000000, 6'b111111, "after release for the saturated rows");
    for (int channel = 0; channel < fep_model::channel_count; channel++)
      tail[channel] = fep_model::expected_tail[channel];
    found = fep_model::expected_total;
    start_frame(1);
    for (int channel = 0; channel < fep_model::channel_count; channel++)
      for (int index = tail[channel]; index < fep_model::expected_tail[channel]; index++) begin
        fep_model::packet_t packet;
        packet = fep_model::expected[channel][index % fep_model::QUEUE_DEPTH];
        if (packet[186:177] != 2)
          fail($sformatf("model: saturated frame has a center on row %0d", packet[186:177]));
        packet[186:177] = 10'd1023;
        packet[15:0] = fep_model::packet_crc(packet);
        fep_model::expected[channel][index % fep_model::QUEUE_DEPTH] = packet;
      end
    $display("saturated rows: %0d events", fep_model::expected_total - found);
    if (fep_model::expected_total == found)
      fail("saturated rows: no event to show the row number");
    wait_holding();
    drain(2000.0);
    check_register(A_EVENT_COUNT, packets_received - packets_mark, "EVENT_COUNT after the saturated rows");
  endtask

  // ---------------------------------------------------------- frame helpers

  task automatic traffic_setup(int loop_pixels, int rows);
    directed_frame(loop_pixels, rows, window_periods, window_periods, window_periods, window_periods,
                   single_window_periods);
    work(DO_BIAS, frame_columns, 300, 2);
    fep_model::event_threshold = 'h100;
    fep_model::split_threshold = 'h40;
    fep_model::stretch_add = pixel_stretch;
    fep_model::stretch_modulus = STRETCH_MODULUS;
    load_settings();
    load_table(0, 27);
    load_bias(frame_columns);
  endtask

  task automatic wait_pipe_reset(bit level);
    logic [31:0] value;
    for (int poll = 0; poll < 20; poll++) begin
      read_register(A_STATUS, value);
      if (value[S_PIPE_RESET] === level)
        return;
    end
    fail($sformatf("STATUS.pipe_reset never became %0d", level));
  endtask

  // -------------------------------------------------------------- BIST run

  // Polls STATUS, so the end is seen within one SPI frame of 5.6 us.
  task automatic wait_bist_done(real started);
    logic [31:0] value;
    real length;
    real limit;
    limit = BIST_CYCLES * clk_period;
    read_register(A_STATUS, value);
    while (value[S_BIST_BUSY] === 1'b1 && $realtime < started + 4.0 * limit)
      read_register(A_STATUS, value);
    length = $realtime - started;
    $display("BIST busy for %.1f us by STATUS polling, 5120 clk cycles are %.2f us", length / 1000.0, limit / 1000.0);
    if (value[S_BIST_DONE] !== 1'b1 || value[S_BIST_BUSY] !== 1'b0)
      fail($sformatf("BIST did not finish: STATUS %h", value));
    else if (value[S_BIST_FAIL] !== 1'b0)
      fail($sformatf("BIST failed: STATUS %h", value));
    else if (length < limit - 1000.0 || length > limit + 12000.0)
      fail($sformatf("BIST took about %.1f us, 5120 clk cycles are %.1f us", length / 1000.0, limit / 1000.0));
    check_register(A_BIST_RESULT, 0, "BIST_RESULT");
  endtask

  task automatic test_bist();
    logic [31:0] value;
    real started;
    int ends_before;

    power_up();
    traffic_setup(3, 5);
    work(DO_TRAFFIC);
    set_control(0, 0, 1);
    wait_pipe_reset(0);

    // refused while the pipeline runs, mid-packet
    ends_before = frame_ends;
    start_frame(1);
    spi_hold_byte = 11;
    write_register(A_COMMAND, 32'h1);
    check_status(6'b010000, 6'b111111, "after bist_start in traffic");
    wait_frame_end(ends_before);
    drain(2000.0);
    write_register(A_COMMAND, 32'h2);
    check_status(6'b000000, 6'b111111, "after clear_status");
    check_register(A_BIST_RESULT, 0, "BIST_RESULT after a refused start");

    // BIST under soft reset
    set_control(1, 1, 1);
    wait_pipe_reset(1);
    // Every access below must fall within BIST, whose 5120 clk cycles last
    // about eight SPI frames at 115 MHz. The seventh frame reads STATUS
    // BIST_ACCESS_NS after bist_start, which bounds the clk period.
    write_register(A_COMMAND, 32'h1);
    started = spi_last_edge;
    write_register(A_COMMAND, 32'h1);
    check_status(6'b010011, 6'b111111, "after bist_start during BIST");
    write_register(A_COMMAND, 32'h2);
    write_register(A_BIAS + 5, 32'hDEAD_BEEF);
    read_register(A_BIAS + 3, value);
    if (value !== 0)
      fail($sformatf("bias read during BIST returned %h", value));
    check_status(6'b010011, 6'b111111, "after bias accesses during BIST");
    wait_bist_done(started);
    check_status(6'b010101, 6'b111111, "after BIST");

    // BIST leaves every bias word 0
    for (int map = 0; map < fep_model::map_count; map++) begin
      spi_transfer(1, A_BIAS + 512 * map, frame_columns, -1);
      for (int column = 0; column < frame_columns; column++)
        if (spi_read_words[column] !== 0)
          fail($sformatf("bias map %0d column %0d reads %h after BIST", map, column, spi_read_words[column]));
    end

    // reload, release and compare
    load_bias(frame_columns);
    check_bias(frame_columns);
    write_register(A_COMMAND, 32'h2);
    check_status(6'b000001, 6'b111111, "after clear_status in soft reset");
    set_control(0, 1, 1);
    wait_pipe_reset(0);
    model_frame = 0;
    work(DO_TRAFFIC);
    ends_before = frame_ends;
    start_frame(0);
    wait_frame_end(ends_before);
    drain(2000.0);

    // soft reset released during BIST: held until BIST ends
    set_control(1, 1, 1);
    wait_pipe_reset(1);
    check_register(A_EVENT_COUNT, 0, "EVENT_COUNT in soft reset");
    write_register(A_COMMAND, 32'h1);
    started = spi_last_edge;
    set_control(0, 1, 1);
    check_status(6'b000011, 6'b111111, "with soft_reset cleared during BIST");
    wait_bist_done(started);
    check_status(6'b000100, 6'b111111, "after BIST with soft_reset cleared");

    // the pipeline now runs on the zeroed bias maps
    for (int map = 0; map < fep_model::map_count; map++)
      for (int column = 0; column < fep_model::map_columns; column++)
        fep_model::bias_word[map][column] = 0;
    model_frame = 0;
    work(DO_TRAFFIC);
    ends_before = frame_ends;
    start_frame(0);
    wait_frame_end(ends_before);
    drain(2000.0);
    check_register(A_EVENT_COUNT, packets_received - packets_mark, "EVENT_COUNT after BIST");
  endtask

  // The SRAM models plant a stuck bit in BIST run N when +sram_faultN names
  // a macro, and +bist_resultN gives the BIST_RESULT that the interface then
  // calls for, in hex. A BIST run without it must read 0.
  task automatic test_bist_faults();
    logic [31:0] expected [6];
    logic [31:0] value;
    real started;
    real limit;
    int faulty;

    faulty = 0;
    for (int run = 1; run <= 5; run++) begin
      expected[run] = 0;
      case (run)
        1: void'($value$plusargs("bist_result1=%h", expected[run]));
        2: void'($value$plusargs("bist_result2=%h", expected[run]));
        3: void'($value$plusargs("bist_result3=%h", expected[run]));
        4: void'($value$plusargs("bist_result4=%h", expected[run]));
        default: void'($value$plusargs("bist_result5=%h", expected[run]));
      endcase
      if (expected[run] != 0)
        faulty++;
    end
    if (faulty == 0 || faulty == 5)
      fail("bist_faults needs +bist_resultN for some runs and not for others");

    power_up();
    traffic_setup(3, 5);
    limit = BIST_CYCLES * clk_period;
    for (int run = 1; run <= 5; run++) begin
      write_register(A_COMMAND, 32'h1);
      started = spi_last_edge;
      read_register(A_STATUS, value);
      while (value[S_BIST_BUSY] === 1'b1 && $realtime < started + 4.0 * limit)
        read_register(A_STATUS, value);
      if ($realtime - started < limit - 1000.0)
        fail($sformatf("BIST run %0d ended after %.1f us", run, ($realtime - started) / 1000.0));
      check_status({2'b00, expected[run] != 0, 3'b101}, 6'b111111, $sformatf("after BIST run %0d", run));
      check_register(A_BIST_RESULT, expected[run], $sformatf("BIST_RESULT of run %0d", run));
      write_register(A_COMMAND, 32'h2);
      check_status(6'b000001, 6'b110111, $sformatf("after clear_status in BIST run %0d", run));
      $display("BIST run %0d: BIST_RESULT %h", run, expected[run]);
    end

    // the chip works on after the last, clean, run
    load_bias(frame_columns);
    set_control(0, 0, 1);
    wait_pipe_reset(0);
    model_frame = 0;
    work(DO_TRAFFIC);
    start_frame(1);
    wait_holding();
    drain(2000.0);
    check_register(A_EVENT_COUNT, packets_received - packets_mark, "EVENT_COUNT after the BIST runs");
  endtask

  // ------------------------------------------------------------- reset run

  // Soft reset with its last SPI edge at a chosen byte of a packet in flight.
  // The packet must finish whole with its own data, and no other may start.
  task automatic soft_reset_in_packet(int byte_index, int offset_cycles);
    real written;
    int received;
    real deadline;

    // let the FIFO fill with part of the frame first
    received = packets_received + random_range(2, 12);
    deadline = $realtime + 100000.0;
    while (packets_received < received && $realtime < deadline)
      #100;
    spi_hold_byte = byte_index;
    spi_hold_delay = offset_cycles * clk_period;
    fep_model::wait_sync = 1;
    write_register(A_CTRL, 32'h7);
    written = spi_last_edge;
    packets_mark = packets_received + (rx_index != 0 ? 1 : 0);
    #(48 * clk_period + 200.0);
    if (rx_index != 0)
      fail("a packet was still in flight 48 clk cycles after soft reset");
    fep_model::clear_expected();
    received = packets_received;
    #(5000.0);
    if (packets_received != received || rx_index != 0)
      fail($sformatf("a packet started %.1f ns after soft reset", last_start_time - written));
    if (overflow !== 1'b0)
      fail("overflow pin high in soft reset");
  endtask

  // Writes CTRL and lets rst_n fall cycles_after clk cycles after the
  // frame's last rising spi_sck edge, before spi_cs_n rises.
  task automatic reset_after_write(logic [31:0] value, int cycles_after);
    spi_words[0] = value;
    spi_request_read = 0;
    spi_request_address = A_CTRL;
    spi_request_count = 1;
    spi_request_stop = -1;
    spi_request = 1;
    @(negedge spi_cs_n);
    #(SPI_HALF + 55 * 2 * SPI_HALF + cycles_after * clk_period + 0.1);
    chip_reset(100.0);
    wait (!spi_request);
  endtask

  task automatic check_fresh_chip(string when);
    check_register(A_CTRL, 32'h1, {"CTRL ", when});
    check_status(6'b000001, 6'b111111, when);
    check_register(A_EVENT_THRESHOLD, 32'h100, {"EVENT_THRESHOLD ", when});
    check_register(A_EVENT_COUNT, 0, {"EVENT_COUNT ", when});
    check_register(A_SEQ_STEP + 1, 0, {"SEQ_STEP[1] ", when});
  endtask

  // Reloads what rst_n cleared and starts a traffic frame
  task automatic restart_traffic();
    fep_model::event_threshold = 'h100;
    load_settings();
    load_table(0, 27);
    set_control(0, 0, 1);
    wait_pipe_reset(0);
    model_frame = 0;
    work(DO_TRAFFIC);
    start_frame(1);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int ends_before;
    int cycles;

    cycles = 12;
    void'($value$plusargs("cycles=%d", cycles));
    power_up();
    traffic_setup(3, 5);
    set_control(0, 0, 1);
    wait_pipe_reset(0);
    work(DO_TRAFFIC);
    start_frame(1);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      int byte_index;
      int offset;
      // odd bytes with seed 1, even ones with seed 2
      byte_index = (2 * cycle + seed) % 24;
      offset = (cycle / 2 + seed) % 2;

      // soft reset at a chosen byte of a packet
      soft_reset_in_packet(byte_index, offset);
      $display("soft reset %0d at byte %0d plus %0d clk: %0d packets so far", cycle, byte_index, offset,
               packets_received);
      check_status(6'b000001, 6'b110001, "in soft reset");
      check_register(A_EVENT_COUNT, 0, "EVENT_COUNT in soft reset");
      check_register(A_DROP_COUNT, 0, "DROP_COUNT in soft reset");

      // the frame in which the pipeline leaves reset is not reported
      wait_holding();
      ends_before = frame_ends;
      frame_sync = 1;
      #60;
      frame_sync = 0;
      #(random_range(1000, 6000));
      set_control(0, 1, 1);
      model_frame = 0;
      wait_frame_end(ends_before);
      #2000;

      // the next one is frame 0
      work(DO_TRAFFIC);
      start_frame(0);
    end

    // an SPI frame cut by spi_cs_n in traffic changes nothing
    read_register(A_EVENT_THRESHOLD, value);
    spi_hold_byte = 5;
    spi_words[0] = 32'h0000_0001;
    spi_transfer(0, A_EVENT_THRESHOLD, 1, 24 + 30);
    check_register(A_EVENT_THRESHOLD, value, "EVENT_THRESHOLD after a cut frame in traffic");

    // rst_n at its minimum length in mid-packet
    wait_in_packet(9);
    chip_reset(100.0);
    check_register(A_CTRL, 32'h1, "CTRL after rst_n in traffic");
    check_status(6'b000001, 6'b111111, "after rst_n in traffic");
    check_register(A_EVENT_COUNT, 0, "EVENT_COUNT after rst_n");
    check_register(A_SEQ_STEP + 1, 0, "SEQ_STEP[1] after rst_n");
    check_bias(frame_columns);

    // back to traffic; bias maps kept their contents
    load_settings();
    load_table(0, 27);
    set_control(0, 0, 1);
    wait_pipe_reset(0);
    model_frame = 0;
    work(DO_TRAFFIC);
    start_frame(1);
    wait_holding();
    drain(2000.0);

    // rst_n in each half clk cycle of the ingress FIFO's pointer crossing,
    // from an adc_clk edge. Each point starts from a fresh chip whose
    // pipeline has just left soft reset, so that samples cross all the time.
    chip_reset(100.0);
    for (int point = 0; point < 4; point++) begin
      int half_cycles;
      half_cycles = 2 * point + 1 - seed % 2;
      set_control(0, 0, 1);
      wait_pipe_reset(0);
      #(random_range(0, 1000));
      @(posedge adc_clk);
      #(half_cycles * clk_period / 2.0 + 0.1);
      chip_reset(100.0);
      check_fresh_chip($sformatf("after rst_n %0d half cycles after adc_clk", half_cycles));
    end

    // soft reset and rst_n together: rst_n in each clk cycle of the request
    // crossing of the CTRL write that sets soft_reset
    for (int point = 0; point < 3; point++) begin
      int cycles_after;
      cycles_after = 2 * point + 1 - seed % 2;
      set_control(0, 0, 1);
      wait_pipe_reset(0);
      #(random_range(0, 1000));
      reset_after_write(32'h7, cycles_after);
      check_fresh_chip($sformatf("after rst_n %0d cycles after setting soft_reset", cycles_after));
    end

    // rst_n in each clk cycle of the reset acknowledge after soft_reset clears
    for (int point = 0; point < 8; point++) begin
      int cycles_after;
      cycles_after = 2 * point + 1 - seed % 2;
      #(random_range(0, 1000));
      reset_after_write(32'h4, cycles_after);
      check_fresh_chip($sformatf("after rst_n %0d cycles after clearing soft_reset", cycles_after));
    end
    restart_traffic();
    wait_holding();
    drain(2000.0);

    // resets together: soft reset set, then rst_n cutting an SPI frame
    work(DO_TRAFFIC);
    start_frame(0);
    spi_hold_byte = 3;
    write_register(A_CTRL, 32'h7);
    #(random_range(0, 400));
    spi_cs_n = 0;
    #(SPI_HALF);
    for (int index = 0; index < 20; index++) begin
      spi_mosi = random_word() % 2;
      spi_sck = 1;
      #(SPI_HALF);
      spi_sck = 0;
      #(SPI_HALF);
    end
    rst_n = 0;
    #40;
    spi_cs_n = 1;
    spi_mosi = 0;
    chip_reset(100.0);
    check_register(A_EVENT_THRESHOLD, 32'h100, "EVENT_THRESHOLD after rst_n with everything in reset");
    check_status(6'b000001, 6'b111111, "after both resets");
    check_register(A_EVENT_COUNT, 0, "EVENT_COUNT after both resets");

    // the chip recovers fully
    fep_model::event_threshold = 'h100;
    load_settings();
    load_table(0, 27);
    set_control(0, 0, 1);
    wait_pipe_reset(0);
    model_frame = 0;
    work(DO_TRAFFIC);
    start_frame(1);
    wait_holding();
    drain(2000.0);
    check_register(A_EVENT_COUNT, packets_received - packets_mark, "EVENT_COUNT after recovery");

    // A test_mode pulse with rst_n high and the pipeline idle clears nothing.
    // It stays under 56 clk cycles with spi_mosi low, so that the SPI frame
    // logic, which runs on clk in test mode, completes no word.
    read_register(A_STATUS, value);
    @(negedge clk);
    test_mode = 1;
    repeat (40)
      @(negedge clk);
    test_mode = 0;

    // Hold spi_cs_n high for a while after test_mode falls, because only
    // then does the frame logic clear. A frame started in the same instant
    // would go on from the bits taken in test mode in one simulator and
    // start clean in another.
    spi_idle_from = $realtime;
    check_status(value[5:0], 6'b111111, "after a test_mode pulse");
    check_register(A_EVENT_COUNT, packets_received - packets_mark, "EVENT_COUNT after a test_mode pulse");

    // and the next frame is processed as before
    work(DO_TRAFFIC);
    start_frame(0);
    wait_holding();
    drain(2000.0);
    check_register(A_EVENT_COUNT, packets_received - packets_mark, "EVENT_COUNT after test mode");
  endtask

  // ------------------------------------------------------------- marks run

  // Waits for the frame mark that brings frame_starts to target, reading bias
  // words meanwhile, so that SPI accesses meet the lanes' own bias reads.
  task automatic wait_frame_start(int target);
    real deadline;
    int burst;
    deadline = $realtime + 1.0e6;
    burst = 0;
    while (frame_starts < target && $realtime < deadline) begin
      int map;
      int first;
      map = (burst + seed) % fep_model::map_count;
      first = random_range(0, frame_columns - 4);
      spi_transfer(1, A_BIAS + 512 * map + first, 4, -1);
      for (int column = 0; column < 4; column++)
        if (spi_read_words[column] !== fep_model::bias_word[map][first + column])
          fail($sformatf("bias map %0d column %0d reads %h in traffic, expected %h", map, first + column,
                         spi_read_words[column], fep_model::bias_word[map][first + column]));
      burst++;
    end
    if (frame_starts < target)
      fail("timeout waiting for a frame mark");
  endtask

  // Frames run back to back, so that each frame mark follows the last pixel
  // mark of the frame before by three periods, while the lanes still finish
  // that pixel. Overscan takes a constant offset, and the first row of every
  // frame must still be corrected with an overscan mean of 0, which shows in
  // the north neighbours of events on row 1. Each group of frames runs at
  // another TAG_DELAY, with the board's latency moved to match.
  task automatic test_marks();
    int delays [2];
    int frames;
    int starts;
    int offset;

    power_up();
    frames = 3;

    // tag delays above the nominal one, up to the largest of the field
    delays[0] = tag_delay_nominal + ((seed % 2) ? 7 : 26);
    delays[1] = (seed % 2) ? 63 : tag_delay_nominal + MARKS_TAG_REACH;
    fep_model::stretch_add = pixel_stretch;
    fep_model::stretch_modulus = STRETCH_MODULUS;
    directed_frame(4, 5, window_periods, window_periods, window_periods, window_periods, single_window_periods);

    // Guards of one period on each side of a window. With the board's
    // latency centered below, a tag moment 60 ns off lets a set sampled at
    // another level into the window.
    pixel_body(1, window_periods, window_periods, 1);
    pixel_body(13, window_periods, window_periods, 1);
    fep_model::seq_table[24] = step_entry(24, 1 << P_PIX, TAG_DISCARD, 1, 0, 0, 0, 1, 0, 0);
    fep_model::seq_table[25] = step_entry(25, 1 << P_ROW, TAG_DISCARD, 0, 1, 0, 0, 1, 1, 2);
    fep_model::seq_table[26] = step_entry(26, 1 << P_HOLD, TAG_DISCARD, 0, 0, 0, 0, 1, 0, 3);
    fep_model::overscan_enable = 1;
    fep_model::overscan_start = 6;
    fep_model::overscan_log2 = 1;
    fep_model::event_threshold = 'h100;
    fep_model::split_threshold = 'h40;
    load_table(0, 27);

    for (int group = 0; group < 2; group++) begin
      tag_delay = delays[group];
      work(DO_BIAS, frame_columns, 300, 0);
      work(DO_NOISE, -20, 40);
      work(DO_HITS, 12, 300, 3000);
      for (int channel = 0; channel < fep_model::channel_count; channel++)
        work(DO_HIT, channel, 1, random_range(1, 3), random_range(4000, 6000));
      offset = random_range(1500, 2500);
      work(DO_INVALID);
      window_swing = 2;
      window_min_count = 5;
      work(DO_IMAGE, offset, 20000, 40000);
      load_settings();
      load_bias(frame_columns);
      // The board follows the phases later by the tag delay above the
      // nominal one and by board_lag, so that its latency is centered.
      board_delay = (tag_delay - tag_delay_nominal) * clk_period + board_lag;
      for (int frame = 0; frame < frames; frame++) begin
        work(DO_FRAME, model_frame);
        model_frame = (model_frame + 1) % 4;
      end
      check_offset_removed(offset);

      // start without a hold at the frame ends
      if (group == 0) begin
        set_control(0, 0, 1);
        check_status(6'b000000, 6'b111111, "after release");
        seq_check_start();
        set_control(0, 1, 0);
        starts = frame_starts;
      end else begin
        starts = frame_starts + 1;
        frame_sync = 1;
        #60;
        frame_sync = 0;
        wait_frame_start(starts);
        set_control(0, 1, 0);
      end

      // hold again at the end of the group's last frame
      wait_frame_start(starts + frames - 1);
      set_control(0, 1, 1);
      wait_holding();
      drain(2000.0);
      $display("TAG_DELAY %0d: %0d frames back to back, %0d packets so far", tag_delay, frames,
               packets_received);
    end
    check_register(A_EVENT_COUNT, packets_received - packets_mark, "EVENT_COUNT");
    check_register(A_DROP_COUNT, 0, "DROP_COUNT");
  endtask

  // ------------------------------------------------------------ test mode

  // Bias map word written before the scan shift of the test_mode run
  function automatic logic [31:0] shift_pattern(int map, int column);
    logic [15:0] half;
    half = {3'b101, 2'(map), 2'b01, 9'(column)};
    return {half, ~half};
  endfunction

  // The interface gives the reset values of the ports and registers, and in
  // test mode the scan outputs on evt_data. The bench enters test mode in
  // traffic with adc_data at 0, so that the scan path carries 0 as well, and
  // leaves it while rst_n is still low, as a tester does. ccd_clk and evt_clk
  // carry clk in test mode and are checked only once test_mode is 0.
  task automatic test_test_mode();
    logic [31:0] value;
    real remaining;

    power_up();
    traffic_setup(3, 5);
    set_control(0, 0, 1);
    wait_pipe_reset(0);
    work(DO_TRAFFIC);
    start_frame(1);
    wait_in_packet(random_range(0, 23));

    board_quiet = 1;
    receiver_on = 0;
    seq_check_on = 0;
    #(random_range(0, 20));
    test_mode = 1;
    #(random_range(1, 20));
    rst_n = 0;
    rx_index = 0;
    #1;
    remaining = 99.0;
    while (remaining > 3.0) begin
      if (evt_valid !== 1'b0 || evt_data !== 8'd0 || spi_miso !== 1'b0 || overflow !== 1'b0 ||
          ccd_phase !== 12'd0)
        fail($sformatf("during rst_n in test mode: evt_valid %b evt_data %h spi_miso %b overflow %b ccd_phase %h",
                       evt_valid, evt_data, spi_miso, overflow, ccd_phase));
      if (!test_mode)
        check_reset_outputs();
      if (remaining < 40.0)
        test_mode = 0;
      #3.0;
      remaining -= 3.0;
    end
    #(remaining);
    rst_n = 1;
    board_quiet = 0;
    receiver_on = 1;
    packets_mark = packets_received;
    fep_model::clear_expected();
    #100.0;
    spi_idle_from = 0;

    // every register at its reset value, bias maps kept
    spi_transfer(1, A_ID, 15, -1);
    for (int index = 0; index < 15; index++) begin
      logic [31:0] expected;
      case (index)
        A_ID: expected = 32'h4E460001;
        A_CTRL: expected = 32'h1;
        A_STATUS: expected = 32'h1;
        A_EVENT_THRESHOLD: expected = 32'h100;
        A_SPLIT_THRESHOLD: expected = 32'h40;
        default: expected = 0;
      endcase
      if (spi_read_words[index] !== expected)
        fail($sformatf("register %h reads %h after rst_n in test mode, expected %h", index,
                       spi_read_words[index], expected));
    end
    spi_transfer(1, A_HOT_PIXEL, 48, -1);
    for (int index = 0; index < 3 * fep_model::hot_count; index++)
      if (spi_read_words[index] !== 0)
        fail($sformatf("register %h reads %h after rst_n in test mode, expected 0", A_HOT_PIXEL + index,
                       spi_read_words[index]));
    check_bias(frame_columns);

    // and the chip runs again
    load_settings();
    load_table(0, 27);
    set_control(0, 0, 1);
    wait_pipe_reset(0);
    model_frame = 0;
    work(DO_TRAFFIC);
    start_frame(1);
    wait_holding();
    drain(2000.0);
    read_register(A_EVENT_COUNT, value);
    if (value !== packets_received - packets_mark || value == 0)
      fail($sformatf("EVENT_COUNT %0d after test mode, %0d packets received", value,
                     packets_received - packets_mark));

    // Scan shift must leave the bias maps as written. The shift ends with
    // rst_n asserted while scan_en is still high, because a capture cycle
    // from the shifted state could write a map through the functional port.
    seq_check_on = 0;
    set_control(0, 0, 0);
    for (int map = 0; map < fep_model::map_count; map++) begin
      for (int column = 0; column < SHIFT_COLUMNS; column++)
        spi_words[column] = shift_pattern(map, column);
      spi_transfer(0, A_BIAS + 512 * map, SHIFT_COLUMNS, -1);
    end

    receiver_on = 0;
    board_off = 1;
    @(negedge clk);
    test_mode = 1;
    @(negedge clk);
    scan_en = 1;
    repeat (SHIFT_CYCLES) begin
      @(negedge clk);
      {adc_sync, adc_data} = 17'(random_word());
    end
    rst_n = 0;
    rx_index = 0;
    #(40.0);
    scan_en = 0;
    adc_sync = 0;
    adc_data = 0;
    #(20.0);
    test_mode = 0;
    #(40.0);
    rst_n = 1;
    board_off = 0;
    receiver_on = 1;
    #100.0;
    spi_idle_from = 0;

    for (int map = 0; map < fep_model::map_count; map++) begin
      int changed;
      int first;
      changed = 0;
      first = -1;
      spi_transfer(1, A_BIAS + 512 * map, SHIFT_COLUMNS, -1);
      for (int column = 0; column < SHIFT_COLUMNS; column++)
        if (spi_read_words[column] !== shift_pattern(map, column)) begin
          changed++;
          if (first < 0)
            first = column;
        end
      if (changed != 0)
        fail($sformatf("bias map %0d: %0d of %0d words changed in scan shift, column %0d reads %h, written %h",
                       map, changed, SHIFT_COLUMNS, first, spi_read_words[first], shift_pattern(map, first)));
    end
  endtask

  initial begin
    #2;
    packets_mark = 0;
    case (test_name)
      "workload":
        test_flood(2, 1);
      "flood36":
        test_flood36();
      "spi":
        test_spi();
      "processing":
        test_processing();
      "bist":
        test_bist();
      "resets":
        test_resets();
      "marks":
        test_marks();
      "bist_faults":
        test_bist_faults();
      "test_mode":
        test_test_mode();
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    int errors;
    errors = fep_model::self_check();
    if (errors != 0) begin
      error_count += errors;
    end
  end

endmodule
