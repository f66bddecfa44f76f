// Lane-level testbench of the arithmetic, the saturated numbering and scan test
`timescale 1ns / 1ps

module lane_tb;

  localparam int LANES = 2;
  localparam int LANE_INDEX = 1;
  localparam int CHANNELS = 8 / LANES;
  localparam int FIRST_CHANNEL = LANE_INDEX * CHANNELS;
  localparam int ROWS = 6;
  localparam int COLUMNS = 12;
  localparam int FRAMES = 4;
  localparam int MAX_STREAM = 512;

  // Frame past both saturation points
  localparam int TALL_ROWS = 1027;
  localparam int FIRST_WIDE_ROW = 1020;
  localparam int WIDE_COLUMNS = 518;
  localparam int PEAK = 30000;

  localparam int SCAN_TESTS = 6;

  // The lane finishes a pixel in 4 x 36 launch cycles plus its 9 stages
  localparam int PIXEL_CYCLES = 160;

  logic clk;
  logic rst_n;
  logic pipe_rst_n;
  logic scan_en;

  logic        in_sample_valid;
  logic [2:0]  in_channel;
  logic [15:0] in_sample;
  logic [1:0]  in_tag;
  logic        in_pixel_mark;
  logic        in_row_mark;
  logic        in_frame_mark;
  logic [8:0]  in_column;
  logic [9:0]  in_row;
  logic [1:0]  in_frame;
  logic [7:0]  in_hot;

  logic [14:0] event_threshold;
  logic [15:0] split_threshold;

  logic [1:0]  bias_req;
  logic [8:0]  bias_column [2];
  logic [31:0] bias_word [2];

  logic        event_pending;
  logic [31:0] event_word;
  logic        event_pop;
  logic [CHANNELS-1:0] bist_fail;

  lane #(
    .LANES      (LANES),
    .LANE_INDEX (LANE_INDEX)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pipe_rst_n      (pipe_rst_n),
    .scan_en         (scan_en),
    .in_sample_valid (in_sample_valid),
    .in_channel      (in_channel),
    .in_sample       (in_sample),
    .in_tag          (in_tag),
    .in_pixel_mark   (in_pixel_mark),
    .in_row_mark     (in_row_mark),
    .in_frame_mark   (in_frame_mark),
    .in_column       (in_column),
    .in_row          (in_row),
    .in_frame        (in_frame),
    .in_hot          (in_hot),
    .event_threshold (event_threshold),
    .split_threshold (split_threshold),
    .overscan_start  (9'd0),
    .overscan_log2   (3'd0),
    .overscan_enable (1'b0),
    .bias_req        (bias_req),
    .bias_column     (bias_column),
    .bias_word       (bias_word),
    .event_pending   (event_pending),
    .event_word      (event_word),
    .event_pop       (event_pop),
    .bist_en         (1'b0),
    .bist_men        (1'b0),
    .bist_wen        (1'b0),
    .bist_ren        (1'b0),
    .bist_addr       (9'd0),
    .bist_data       (1'b0),
    .bist_check      (1'b0),
    .bist_expect     (1'b0),
    .bist_clear      (1'b0),
    .bist_fail       (bist_fail)
  );

  int errors;
  int max_reports;
  int capture_count;
  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= max_reports)
      $display("LANE FAIL %.1f ns: %s", $realtime, message);
  endtask

  initial begin
    clk = 0;
    forever #4.348 clk = ~clk;
  end

  initial begin
    #1.0e7;
    fail("watchdog expired");
    $display("LANE FAIL %0d errors", errors);
    $finish;
  end

  // ------------------------------------------------- expected arithmetic

  // Interface, Correlated double sampling: R[n] = round(2^21 / n), half up,
  // and a mean of (sum * R[n] + 2^20) >> 21.
  function automatic longint reciprocal(int count);
    return ((longint'(1) << 22) + count) / (2 * count);
  endfunction

  function automatic int mean(int sum, int count);
    return int'((longint'(sum) * reciprocal(count) + (longint'(1) << 20)) >>> 21);
  endfunction

  function automatic int saturate16(int value);
    return value > 32767 ? 32767 : value < -32768 ? -32768 : value;
  endfunction

  // Bias maps of the lane's channels: [15] flag, [14:0] bias
  logic [15:0] bias_entry [CHANNELS][COLUMNS];

  for (genvar p = 0; p < 2; p++) begin : g_bias
    assign bias_word[p] = bias_column[p] < COLUMNS ?
        {bias_entry[2 * p + 1][bias_column[p]], bias_entry[2 * p][bias_column[p]]} : 32'd0;
  end

  int pixel [CHANNELS][ROWS][COLUMNS];
  int pixel_baseline_count [CHANNELS][ROWS][COLUMNS];
  int pixel_signal_count [CHANNELS][ROWS][COLUMNS];
  bit pixel_seen [CHANNELS][ROWS][COLUMNS];

  // expected events, one list for each channel
  logic [31:0] expected_words [CHANNELS][$];
  int expected_events;
  int received_events;

  function automatic void push_event(int frame, int channel, int row, int column, int window [9]);
    logic [7:0] split;
    int index;
    split = 0;
    index = 7;
    for (int position = 0; position < 9; position++)
      if (position != 4) begin
        split[index] = window[position] > int'($signed(split_threshold));
        index--;
      end
    expected_words[channel].push_back({frame[1:0], 3'(FIRST_CHANNEL + channel), row[9:0], column[8:0], split});
    expected_words[channel].push_back({window[0][15:0], window[1][15:0]});
    expected_words[channel].push_back({window[2][15:0], window[3][15:0]});
    expected_words[channel].push_back({window[4][15:0], window[5][15:0]});
    expected_words[channel].push_back({window[6][15:0], window[7][15:0]});
    expected_words[channel].push_back({window[8][15:0], 16'h0000});
    expected_events++;
  endfunction

  function automatic void expect_event(int frame, int channel, int row, int column);
    int center;
    int window [9];
    int index;
    center = pixel[channel][row][column];
    if (row < 1 || column < 1 || center <= int'(event_threshold))
      return;
    index = 0;
    for (int dr = -1; dr <= 1; dr++)
      for (int dc = -1; dc <= 1; dc++) begin
        window[index] = pixel[channel][row + dr][column + dc];
        if (window[index] > center)
          return;
        index++;
      end
    push_event(frame, channel, row, column, window);
  endfunction

  // Window as the lane forms it, for the frame past saturation. The line
  // buffer is addressed by the column number, which stops at 511, so from
  // column 511 on its words no longer hold the rows above. Below that this
  // is the window of the interface. Centers are numbered as ingress numbers
  // rows and columns, saturating at 1023 and 511.
  int line_older [CHANNELS][512];
  int line_newer [CHANNELS][512];
  int window_west [CHANNELS][3];
  int window_middle [CHANNELS][3];

  // Centers found in rows 1021 to 1025 and columns 509 to 513
  bit row_found [5];
  bit column_found [5];
  bit corner_found;

  function automatic void finish_pixel(int frame, int channel, int row, int column, int value);
    int address;
    int east [3];
    int window [9];
    bit found;

    address = column > 511 ? 511 : column;
    east[0] = line_older[channel][address];
    east[1] = line_newer[channel][address];
    east[2] = value;
    for (int level = 0; level < 3; level++) begin
      window[3 * level] = window_west[channel][level];
      window[3 * level + 1] = window_middle[channel][level];
      window[3 * level + 2] = east[level];
    end

    found = row >= 2 && column >= 2 && window[4] > int'(event_threshold);
    for (int position = 0; position < 9; position++)
      if (window[position] > window[4])
        found = 0;
    if (found) begin
      push_event(frame, channel, row - 1 > 1023 ? 1023 : row - 1, column - 1 > 511 ? 511 : column - 1, window);
      if (row - 1 >= 1021 && row - 1 <= 1025)
        row_found[row - 1 - 1021] = 1;
      if (column - 1 >= 509 && column - 1 <= 513)
        column_found[column - 1 - 509] = 1;
      if (row - 1 >= 1023 && column - 1 >= 511)
        corner_found = 1;
    end

    line_older[channel][address] = line_newer[channel][address];
    line_newer[channel][address] = value;
    for (int level = 0; level < 3; level++) begin
      window_west[channel][level] = window_middle[channel][level];
      window_middle[channel][level] = east[level];
    end
  endfunction

  // --------------------------------------------------------- event port

  // Pops as the packetizer does: six pops in a row, then two idle cycles
  logic        pending_seen;
  int          busy;
  logic [31:0] packet [6];
  int          packet_words;
  bit          scan_phase;

  initial begin
    event_pop = 0;
    pending_seen = 0;
    busy = 0;
    packet_words = 0;
    scan_phase = 0;
  end

  task automatic check_packet();
    int channel;
    channel = int'(packet[0][29:27]) - FIRST_CHANNEL;
    received_events++;
    if (channel < 0 || channel >= CHANNELS) begin
      fail($sformatf("event of channel %0d, not one of this lane's", packet[0][29:27]));
      return;
    end
    if (expected_words[channel].size() < 6) begin
      fail($sformatf("unexpected event %h %h %h %h %h %h", packet[0], packet[1], packet[2], packet[3],
                     packet[4], packet[5]));
      return;
    end
    for (int word = 0; word < 6; word++) begin
      logic [31:0] expected;
      expected = expected_words[channel].pop_front();
      if (packet[word] !== expected)
        fail($sformatf("channel %0d row %0d column %0d word %0d: %h, expected %h", FIRST_CHANNEL + channel,
                       packet[0][26:17], packet[0][16:8], word, packet[word], expected));
    end

    // pixels shown by this event
    for (int dr = -1; dr <= 1; dr++)
      for (int dc = -1; dc <= 1; dc++) begin
        int row;
        int column;
        row = int'(packet[0][26:17]) + dr;
        column = int'(packet[0][16:8]) + dc;
        if (row >= 0 && row < ROWS && column >= 0 && column < COLUMNS)
          pixel_seen[channel][row][column] = 1;
      end
  endtask

  // Pops are random in scan shift and nothing is taken
  always @(posedge clk) begin
    if (scan_phase) begin
      event_pop <= scan_en && random_word() % 2 == 1;
      busy <= 0;
      packet_words = 0;
      pending_seen <= 0;
    end else begin
      if (event_pop) begin
        packet[packet_words] = event_word;
        packet_words++;
        if (packet_words == 6) begin
          check_packet();
          packet_words = 0;
        end
      end
      if (busy == 0) begin
        if (pending_seen) begin
          busy <= 8;
          event_pop <= 1;
        end
      end else begin
        busy <= busy - 1;
        if (busy == 3)
          event_pop <= 0;
      end
      pending_seen <= event_pending;
    end
  end

  // ------------------------------------------------------------ stimulus

  logic [2:0]  stream_channel [MAX_STREAM];
  logic [1:0]  stream_tag [MAX_STREAM];
  logic [15:0] stream_value [MAX_STREAM];
  bit          stream_valid [MAX_STREAM];
  int          stream_length;

  task automatic idle();
    in_sample_valid = 0;
    in_pixel_mark = 0;
    in_row_mark = 0;
    in_frame_mark = 0;
    in_tag = random_range(0, 3);
    in_channel = random_range(0, 7);
    in_sample = random_word();
  endtask

  task automatic next_cycle();
    @(negedge clk);
    idle();
  endtask

  task automatic send_stream();
    for (int index = 0; index < stream_length; index++) begin
      in_sample_valid = stream_valid[index];
      in_channel = stream_channel[index];
      in_tag = stream_tag[index];
      in_sample = stream_value[index];
      @(negedge clk);
      idle();
    end
  endtask

  // A window's samples: random, all full scale, all zero, or one level
  function automatic int window_value(int style, int level);
    case (style)
      0: return 65535;
      1: return 0;
      2: return level;
      default: return random_range(0, 65535);
    endcase
  endfunction

  // Appends one sample, never on the channel of the one before
  function automatic void append(int channel, int tag, int value, bit valid);
    stream_channel[stream_length] = 3'(channel);
    stream_tag[stream_length] = 2'(tag);
    stream_value[stream_length] = 16'(value);
    stream_valid[stream_length] = valid;
    stream_length++;
  endfunction

  int pending_channel [$];
  int pending_tag [$];
  int pending_value [$];

  // Shuffles the pending samples into the stream so that the channel
  // changes in every cycle; others' channels and discard tags fill in.
  function automatic void shuffle_into_stream();
    int last_channel;
    last_channel = -1;
    while (pending_channel.size() != 0) begin
      int pick;
      int tries;
      pick = random_range(0, pending_channel.size() - 1);
      tries = 0;
      while (FIRST_CHANNEL + pending_channel[pick] == last_channel && tries < 8) begin
        pick = random_range(0, pending_channel.size() - 1);
        tries++;
      end
      if (FIRST_CHANNEL + pending_channel[pick] == last_channel) begin
        int other;
        other = (last_channel + random_range(1, 7)) % 8;
        if (other >= FIRST_CHANNEL && other < FIRST_CHANNEL + CHANNELS)
          append(other, random_range(0, 1) ? 0 : 3, random_word(), 1);
        else
          append(other, random_range(1, 2), random_word(), 1);
        last_channel = other;
        continue;
      end
      append(FIRST_CHANNEL + pending_channel[pick], pending_tag[pick], pending_value[pick], 1);
      last_channel = FIRST_CHANNEL + pending_channel[pick];
      pending_channel.delete(pick);
      pending_tag.delete(pick);
      pending_value.delete(pick);
      if (random_range(0, 9) == 0)
        append(random_range(0, 7), random_range(0, 3), random_word(), 0);
    end
  endfunction

  int window_index;

  // Samples of pixel (row, column) of every channel, and its expected value
  // from the first 16 samples of each window in stream order
  function automatic void build_pixel(int row, int column, logic [7:0] hot);
    int counts [CHANNELS][2];
    int sums [CHANNELS][2];

    stream_length = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      counts[channel][0] = (window_index * 8) % 21;
      counts[channel][1] = random_range(0, 20);
      window_index++;
      for (int kind = 0; kind < 2; kind++) begin
        int style;
        int level;
        style = random_range(0, 5);
        level = random_range(0, 65535);
        for (int sample = 0; sample < counts[channel][kind]; sample++) begin
          pending_channel.push_back(channel);
          pending_tag.push_back(kind + 1);
          pending_value.push_back(window_value(style, level));
        end
      end

      // discard tags on our own channels
      for (int extra = 0; extra < 3; extra++) begin
        pending_channel.push_back(channel);
        pending_tag.push_back(random_range(0, 1) ? 0 : 3);
        pending_value.push_back(random_word());
      end
    end
    shuffle_into_stream();

    // the other lane's channels, with real tags
    for (int extra = 0; extra < 12; extra++)
      append(random_range(0, FIRST_CHANNEL - 1), random_range(1, 2), random_word(), 1);

    for (int channel = 0; channel < CHANNELS; channel++) begin
      int taken [2];
      taken[0] = 0;
      taken[1] = 0;
      sums[channel][0] = 0;
      sums[channel][1] = 0;
      for (int index = 0; index < stream_length; index++)
        if (stream_valid[index] && stream_channel[index] == 3'(FIRST_CHANNEL + channel) &&
            (stream_tag[index] == 1 || stream_tag[index] == 2)) begin
          int kind;
          kind = stream_tag[index] - 1;
          if (taken[kind] < 16) begin
            sums[channel][kind] += stream_value[index];
            taken[kind]++;
          end
        end

      pixel_baseline_count[channel][row][column] = counts[channel][0];
      pixel_signal_count[channel][row][column] = counts[channel][1];
      if (taken[0] == 0 || taken[1] == 0 || bias_entry[channel][column][15] || hot[FIRST_CHANNEL + channel]) begin
        pixel[channel][row][column] = 0;
      end else begin
        int bias;
        bias = int'($signed(bias_entry[channel][column][14:0]));
        pixel[channel][row][column] = saturate16(mean(sums[channel][0], taken[0]) -
                                                 mean(sums[channel][1], taken[1]) - bias);
      end
    end
  endfunction

  task automatic pixel_mark(int frame, int row, int column, logic [7:0] hot);
    in_pixel_mark = 1;
    in_column = 9'(column);
    in_row = 10'(row);
    in_frame = 2'(frame);
    in_hot = hot;
    @(negedge clk);
    idle();
  endtask

  task automatic run_frame(int frame);
    int mark_cycle;
    in_frame_mark = 1;
    @(negedge clk);
    idle();
    for (int row = 0; row < ROWS; row++) begin
      if (row > 0) begin
        // samples before the row mark are cleared by it
        build_pixel(row, 0, 0);
        stream_length = stream_length > 20 ? 20 : stream_length;
        send_stream();
        in_row_mark = 1;
        @(negedge clk);
        idle();
      end
      for (int column = 0; column < COLUMNS; column++) begin
        logic [7:0] hot;
        hot = random_range(0, 15) == 0 ? 8'(1 << random_range(0, 7)) : 8'd0;
        build_pixel(row, column, hot);
        send_stream();
        while ($realtime - last_mark_time < PIXEL_CYCLES * 8.696)
          next_cycle();
        last_mark_time = $realtime;
        pixel_mark(frame, row, column, hot);
        if (row >= 2 && column >= 2)
          for (int channel = 0; channel < CHANNELS; channel++)
            expect_event(frame, channel, row - 1, column - 1);
      end
    end
    for (int cycle = 0; cycle < PIXEL_CYCLES; cycle++)
      next_cycle();
  endtask

  real last_mark_time;

  // Samples of a pixel whose channels read the target values, equal within
  // each window so that every mean is exact
  int target [CHANNELS];
  bit target_valid [CHANNELS];
  int finished [CHANNELS];

  function automatic void build_level_pixel(int column, logic [7:0] hot);
    stream_length = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      int bias;
      bit masked;
      int difference;
      int signal;

      finished[channel] = 0;
      if (!target_valid[channel])
        continue;
      bias = column < COLUMNS ? int'($signed(bias_entry[channel][column][14:0])) : 0;
      masked = (column < COLUMNS && bias_entry[channel][column][15]) || hot[FIRST_CHANNEL + channel];
      difference = target[channel] + bias;
      signal = random_range(difference < 0 ? -difference : 0, difference > 0 ? 65535 - difference : 65535);
      repeat (random_range(1, 4)) begin
        pending_channel.push_back(channel);
        pending_tag.push_back(1);
        pending_value.push_back(signal + difference);
      end
      repeat (random_range(1, 4)) begin
        pending_channel.push_back(channel);
        pending_tag.push_back(2);
        pending_value.push_back(signal);
      end
      finished[channel] = masked ? 0 : target[channel];
    end
    shuffle_into_stream();
  endfunction

  // Empty rows up to FIRST_WIDE_ROW, then rows of WIDE_COLUMNS pixels. The
  // pixels are small but for peaks at the columns of interest and at the end
  // of each row, so that centers are found there whatever the line buffer
  // holds past column 511.
  task automatic run_saturation_frame(int frame);
    int threshold;
    threshold = event_threshold;
    for (int index = 0; index < 5; index++) begin
      row_found[index] = 0;
      column_found[index] = 0;
    end
    corner_found = 0;

    in_frame_mark = 1;
    @(negedge clk);
    idle();
    for (int row = 0; row < TALL_ROWS; row++) begin
      if (row > 0) begin
        repeat (random_range(4, 20))
          next_cycle();
        in_row_mark = 1;
        in_row = row - 1 > 1023 ? 10'd1023 : 10'(row - 1);
        in_column = row - 1 >= FIRST_WIDE_ROW ? 9'd511 : 9'd0;
        @(negedge clk);
        idle();
      end
      if (row < FIRST_WIDE_ROW)
        continue;

      for (int column = 0; column < WIDE_COLUMNS; column++) begin
        logic [7:0] hot;
        bit peak;
        peak = column == 100 + 3 * (row - FIRST_WIDE_ROW) || (column >= 509 && column <= 514) ||
               column == WIDE_COLUMNS - 1;
        for (int channel = 0; channel < CHANNELS; channel++) begin
          target_valid[channel] = peak || random_range(0, 15) != 0;
          target[channel] = peak ? PEAK : random_range(-3000, 3000);
        end
        hot = random_range(0, 15) == 0 ? 8'(1 << random_range(0, 7)) : 8'd0;
        build_level_pixel(column, hot);
        send_stream();
        while ($realtime - last_mark_time < PIXEL_CYCLES * 8.696)
          next_cycle();
        last_mark_time = $realtime;

        // The line buffers still hold the rows of earlier frames, so no
        // center may be found in the first two rows. The threshold changes
        // only here, where the previous pixel has left the pipeline.
        event_threshold = row < FIRST_WIDE_ROW + 2 ? 15'h7fff : 15'(threshold);
        pixel_mark(frame, row > 1023 ? 1023 : row, column > 511 ? 511 : column, hot);
        for (int channel = 0; channel < CHANNELS; channel++)
          finish_pixel(frame, channel, row, column, finished[channel]);
      end
    end
    for (int cycle = 0; cycle < PIXEL_CYCLES; cycle++)
      next_cycle();

    for (int index = 0; index < 5; index++) begin
      if (!row_found[index])
        fail($sformatf("no center found in row %0d", 1021 + index));
      if (!column_found[index])
        fail($sformatf("no center found in column %0d", 509 + index));
    end
    if (!corner_found)
      fail("no center found from row 1023 and column 511 on");
  endtask

  // Random inputs, with a mark in nearly every cycle
  task automatic random_inputs();
    {in_frame_mark, in_row_mark, in_pixel_mark} = 3'(random_word());
    in_sample_valid = 1'(random_word());
    in_channel = 3'(random_word());
    in_tag = 2'(random_word());
    in_sample = 16'(random_word());
    in_column = 9'(random_word());
    in_row = 10'(random_word());
    in_frame = 2'(random_word());
    in_hot = 8'(random_word());
    event_threshold = 15'(random_word());
    split_threshold = 16'(random_word());
  endtask

  task automatic shift(int cycles);
    scan_en = 1;
    repeat (cycles) begin
      random_inputs();
      @(negedge clk);
    end
  endtask

  // Scan test with the pipeline out of reset. Shift opens every clock gate,
  // and one to four captures (scan_en low for exactly one clk edge) come
  // between shifts of random length, as a tester runs them. Each capture
  // loads the lane from the state that shift left.
  task automatic scan_test();
    int threshold;
    int split;
    int captures;
    threshold = event_threshold;
    split = split_threshold;
    scan_phase = 1;
    @(negedge clk);
    shift(random_range(100, 1000));

    captures = random_range(1, 4);
    repeat (captures) begin
      scan_en = 0;
      random_inputs();
      @(negedge clk);
      shift(random_range(1, 100));
    end
    capture_count += captures;

    // Reset comes while scan_en is still high
    pipe_rst_n = 0;
    idle();
    @(negedge clk);
    scan_en = 0;
    event_threshold = 15'(threshold);
    split_threshold = 16'(split);
    repeat (4) @(negedge clk);
    pipe_rst_n = 1;
    repeat (4) @(negedge clk);
    scan_phase = 0;
    repeat (4) @(negedge clk);
  endtask

  task automatic check_drained(string phase);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (expected_words[channel].size() != 0) begin
        fail($sformatf("channel %0d: %0d expected events never came %s", FIRST_CHANNEL + channel,
                       expected_words[channel].size() / 6, phase));
        expected_words[channel].delete();
      end
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    max_reports = 20;
    void'($value$plusargs("max_reports=%d", max_reports));
    random_state = 32'h1B873593 ^ (seed * 32'h85EBCA6B);
    errors = 0;
    expected_events = 0;
    received_events = 0;
    window_index = 0;
    last_mark_time = 0;
    event_threshold = 15'(random_range(0, 200));
    split_threshold = 16'(random_range(-300, 300));
    foreach (pixel_seen[channel, row, column])
      pixel_seen[channel][row][column] = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int column = 0; column < COLUMNS; column++)
        bias_entry[channel][column] = {random_range(0, 19) == 0, 15'(random_range(0, 3) == 0 ?
                                       (random_range(0, 1) ? 16383 : -16384) : random_range(-400, 400))};

    rst_n = 0;
    pipe_rst_n = 0;
    scan_en = 0;
    idle();
    in_column = 0;
    in_row = 0;
    in_frame = 0;
    in_hot = 0;
    repeat (4) @(negedge clk);
    rst_n = 1;
    pipe_rst_n = 1;
    repeat (4) @(negedge clk);

    for (int frame = 0; frame < FRAMES; frame++)
      run_frame(frame);

    // Saturated numbering, then a frame that counts from row 0 again
    run_saturation_frame(FRAMES);
    run_frame(FRAMES + 1);
    repeat (100) @(negedge clk);
    check_drained("before scan shift");

    // Frames again after each scan test and its pipeline reset
    capture_count = 0;
    for (int test = 1; test <= SCAN_TESTS; test++) begin
      scan_test();
      for (int frame = 0; frame < FRAMES; frame++)
        run_frame(frame);
      repeat (100) @(negedge clk);
      check_drained($sformatf("after scan test %0d", test));
    end

    coverage_check();
    $display("lane %0d: %0d events expected, %0d received, %0d captures in %0d scan tests, %0d errors",
             LANE_INDEX, expected_events, received_events, capture_count, SCAN_TESTS, errors);
    if (errors == 0)
      $display("LANE PASS");
    else
      $display("LANE FAIL %0d errors", errors);
    $finish;
  end

  // Every window count from 0 to 20 must have been shown in some event
  task automatic coverage_check();
    bit baseline_shown [21];
    bit signal_shown [21];
    int shown;
    shown = 0;
    for (int count = 0; count <= 20; count++) begin
      baseline_shown[count] = 0;
      signal_shown[count] = 0;
    end
    foreach (pixel_seen[channel, row, column])
      if (pixel_seen[channel][row][column]) begin
        shown++;
        baseline_shown[pixel_baseline_count[channel][row][column]] = 1;
        signal_shown[pixel_signal_count[channel][row][column]] = 1;
      end
    for (int count = 0; count <= 20; count++)
      if (!baseline_shown[count] || !signal_shown[count])
        fail($sformatf("no event showed a pixel with a window count of %0d", count));
    $display("%0d of %0d pixels shown in events", shown, CHANNELS * ROWS * COLUMNS);
  endtask

endmodule
