// Unit testbench of regs: the hot-pixel compare while an entry in use is rewritten
`timescale 1ns / 10fs

module regs_tb;

  localparam int MAX_REPORTED = 30;
  localparam int ROWS = 8;
  localparam int COLUMNS = 5;
  localparam int WINDOW = 20;
  localparam int LEAD = 32;
  localparam int TAIL = 32;
  localparam int RANDOM_PAIRS = 3;
  localparam int STATIC_ENTRIES = 4;
  localparam logic [14:0] HOT_ADDRESS = 15'h0010;
  localparam logic [18:0] END_POSITION = {10'(ROWS - 1), 9'(COLUMNS)};

  real clk_period;

  logic clk;
  logic rst_n;

  logic        spi_request_toggle;
  logic        spi_request_write;
  logic [14:0] spi_request_address;
  logic [31:0] spi_request_wdata;
  logic [9:0]  position_row;
  logic [8:0]  position_column;
  logic [7:0]  hot;

  regs dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .spi_request_toggle  (spi_request_toggle),
    .spi_request_write   (spi_request_write),
    .spi_request_address (spi_request_address),
    .spi_request_wdata   (spi_request_wdata),
    .spi_read_data       (),
    .adc_reset_req       (),
    .adc_running         (1'b0),
    .evt_reset_req       (),
    .evt_reset_ack       (1'b0),
    .pipe_rst_n          (),
    .drop_pulse          (1'b0),
    .packet_start        (1'b0),
    .overflow            (),
    .seq_run             (),
    .wait_sync           (),
    .pixel_loop          (),
    .row_loop            (),
    .stretch_add         (),
    .stretch_modulus     (),
    .tag_delay           (),
    .seq_index           (5'd0),
    .seq_entry           (),
    .position_row        (position_row),
    .position_column     (position_column),
    .hot                 (hot),
    .event_threshold     (),
    .split_threshold     (),
    .overscan_start      (),
    .overscan_log2       (),
    .overscan_enable     (),
    .bias_spi_req        (),
    .bias_spi_write      (),
    .bias_spi_column     (),
    .bias_spi_wdata      (),
    .bias_spi_ack        (4'd0),
    .bias_spi_rdata      ('0),
    .bist_start          (),
    .bist_busy           (1'b0),
    .bist_done           (1'b0),
    .bist_fail           (13'd0)
  );

  int errors;
  int unsigned random_state;
  string frame_label;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTED)
      $display("REGS FAIL %.1f ns: %s%s", $realtime, message, frame_label);
  endfunction

  // Entries as regs stores them, {valid, channel, row, column}
  function automatic logic [22:0] entry_value(int channel, int row, int column);
    return {1'b1, 3'(channel), 10'(row), 9'(column)};
  endfunction

  function automatic string entry_text(logic [22:0] value);
    string text;
    text = $sformatf("channel %0d row %0d column %0d", value[21:19], value[18:9], value[8:0]);
    return value[22] ? text : {"invalid ", text};
  endfunction

  function automatic string offset_text(int offset);
    return offset > 0 ? $sformatf("+%0d", offset) : $sformatf("%0d", offset);
  endfunction

  function automatic bit names(logic [22:0] value, logic [18:0] position);
    return value[22] && value[18:0] == position;
  endfunction

  function automatic logic [18:0] random_position();
    return {10'(random_range(0, ROWS - 1)), 9'(random_range(0, COLUMNS - 1))};
  endfunction

  initial begin
    #5.0e7;
    $display("REGS FAIL watchdog expired");
    $fatal(1);
  end

  // ------------------------------------------------------------- monitor

  // The driver counts edges. After edge n the monitor keeps the position
  // and the table as regs will sample them at edge n + 1, four edges deep.
  int          edge_count;
  int          recorded;
  int          last_edge;
  logic [18:0] position_at [4];
  logic [22:0] table_at [4][16];

  int          moving_index;
  int          landing_edge;
  logic [22:0] landed_value;

  int          checked_cycles;
  int          masked_bits;

  always @(negedge clk) begin
    if (!rst_n)
      recorded = 0;
    else begin
      if (recorded > 0 && edge_count != last_edge + 1)
        fail($sformatf("monitor saw edge %0d after edge %0d", edge_count, last_edge));
      last_edge = edge_count;
      position_at[edge_count % 4] = {position_row, position_column};
      for (int index = 0; index < 16; index++)
        table_at[edge_count % 4][index] = dut.hot_table[index];
      if (recorded > 0 &&
          table_at[edge_count % 4][moving_index] != table_at[(edge_count + 3) % 4][moving_index]) begin
        landing_edge = edge_count;
        landed_value = table_at[edge_count % 4][moving_index];
      end
      recorded++;
      if (recorded >= 4)
        check_hot();
    end
  end

  // hot after edge n belongs to the position after edge n - 2. A channel may
  // be masked when an entry names it at that position in any value it held
  // after edges n - 3 to n - 1, and must be masked when an entry held the
  // same such value through all three.
  function automatic void check_hot();
    logic [18:0] position;
    logic [7:0]  allowed;
    logic [7:0]  required;
    position = position_at[(edge_count + 2) % 4];
    allowed = '0;
    required = '0;
    for (int index = 0; index < 16; index++) begin
      logic [22:0] earlier;
      logic [22:0] sampled;
      logic [22:0] later;
      earlier = table_at[(edge_count + 1) % 4][index];
      sampled = table_at[(edge_count + 2) % 4][index];
      later = table_at[(edge_count + 3) % 4][index];
      if (names(earlier, position))
        allowed[earlier[21:19]] = 1'b1;
      if (names(sampled, position))
        allowed[sampled[21:19]] = 1'b1;
      if (names(later, position))
        allowed[later[21:19]] = 1'b1;
      if (names(sampled, position) && earlier == sampled && later == sampled)
        required[sampled[21:19]] = 1'b1;
    end

    checked_cycles++;
    masked_bits += $countones(hot & required);
    for (int channel = 0; channel < 8; channel++) begin
      if (hot[channel] && !allowed[channel])
        fail($sformatf("channel %0d masked at row %0d column %0d, which no entry names", channel,
                       position[18:9], position[8:0]));
      if (required[channel] && !hot[channel])
        fail($sformatf("channel %0d at row %0d column %0d not masked", channel, position[18:9], position[8:0]));
    end
  endfunction

  // -------------------------------------------------------------- driver

  // Position changes shortly after an edge, as the counters of ingress do.
  // The delay keeps the change clear of the edge that regs samples it at.
  task automatic tick(logic [18:0] position);
    @(posedge clk);
    edge_count++;
    #(clk_period / 10.0);
    {position_row, position_column} = position;
  endtask

  // A request as spi_if makes it: the word first, then the toggle, here at a
  // random point of the first half of the cycle. The simulator lost the
  // monitor's falling edge when the toggle changed at that very time, so the
  // toggle stays clear of it.
  task automatic tick_request(logic [18:0] position, int index, logic [22:0] value);
    tick(position);
    #(clk_period * random_range(0, 30) / 100.0);
    spi_request_write = 1'b1;
    spi_request_address = HOT_ADDRESS + 15'(index);
    spi_request_wdata = {value[22], 9'(random_word()), value[21:0]};
    spi_request_toggle = ~spi_request_toggle;
  endtask

  task automatic write_entry(int index, logic [22:0] value);
    tick_request(END_POSITION, index, value);
    repeat (7) tick(END_POSITION);
  endtask

  int latency;

  // Edges from the one after which the toggle changes to the one that loads the entry
  task automatic measure_latency();
    int request_edge;
    moving_index = 0;
    landing_edge = -1;
    tick_request(END_POSITION, 0, entry_value(1, 2, 3));
    request_edge = edge_count;
    repeat (10) tick(END_POSITION);
    latency = landing_edge - request_edge;
    if (landing_edge < 0 || latency < 3 || latency > 6)
      fail($sformatf("first write took %0d cycles to reach its entry", latency));
    if (landed_value != entry_value(1, 2, 3))
      fail($sformatf("first write left %s", entry_text(landed_value)));
    write_entry(0, '0);
  endtask

  // ------------------------------------------------------------- frames

  // Positions after each edge of a frame, with LEAD cycles of the previous
  // frame's end before it and TAIL cycles after it. A pixel lasts tens of
  // cycles with a few cycles of spread, as marks leave ingress between
  // sample sets. A row ends on a pixel mark with the row mark in its step, or
  // on a pixel mark and a row mark some periods later, which shows column
  // COLUMNS for a while. The frame ends on its last pixel mark.
  logic [18:0] schedule [$];

  function automatic void build_frame();
    int pixel_cycles;
    schedule.delete();
    repeat (LEAD) schedule.push_back(END_POSITION);
    pixel_cycles = random_range(12, 40);
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < COLUMNS; column++)
        repeat (pixel_cycles + random_range(-4, 4)) schedule.push_back({10'(row), 9'(column)});
      if (row < ROWS - 1 && random_range(0, 1))
        repeat (4 * random_range(1, 6)) schedule.push_back({10'(row), 9'(COLUMNS)});
    end
    repeat (TAIL) schedule.push_back(END_POSITION);
  endfunction

  // Every offset of a scenario
  int covered [2][2 * WINDOW];
  int missed [2][2 * WINDOW];

  // One frame whose write moves entry index from old_value to new_value,
  // landing offset edges after the position comes to (or leaves) the old
  // entry's pixel. The old entry is written back after the frame.
  task automatic sweep_frame(int index, logic [22:0] old_value, logic [22:0] new_value, bit leaving, int offset);
    int enter;
    int leave;
    int target;
    int start_edge;
    int errors_before;

    build_frame();
    enter = LEAD;
    while (schedule[enter] != old_value[18:0])
      enter++;
    leave = enter;
    while (schedule[leave] == old_value[18:0])
      leave++;
    target = (leaving ? leave : enter) + offset;

    frame_label = $sformatf(" (entry %0d to %s at %s from %s the old pixel)", index, entry_text(new_value),
                            offset_text(offset), leaving ? "leaving" : "entering");
    if (dut.hot_table[index] != old_value)
      fail($sformatf("entry %0d holds %s before the frame", index, entry_text(dut.hot_table[index])));
    errors_before = errors;
    moving_index = index;
    landing_edge = -1;
    start_edge = edge_count + 1;
    foreach (schedule[cycle])
      if (cycle == target - latency)
        tick_request(schedule[cycle], index, new_value);
      else
        tick(schedule[cycle]);

    if (landing_edge < 0)
      fail("the write never reached its entry");
    else if (landing_edge - start_edge != target)
      fail({"the write reached its entry at ", offset_text(landing_edge - start_edge - (leaving ? leave : enter))});
    else if (landed_value != new_value)
      fail($sformatf("the write left %s", entry_text(landed_value)));
    else
      covered[leaving][offset + WINDOW]++;

    write_entry(index, old_value);
    if (errors > errors_before)
      missed[leaving][offset + WINDOW]++;
    frame_label = "";
  endtask

  // Offsets that saw a miss, as a count and the first and last
  function automatic string missed_text(bit leaving);
    int count;
    int first;
    int last;
    count = 0;
    for (int slot = 0; slot < 2 * WINDOW; slot++)
      if (missed[leaving][slot] > 0) begin
        if (count == 0)
          first = slot - WINDOW;
        last = slot - WINDOW;
        count++;
      end
    if (count == 0)
      return "none";
    return $sformatf("%0d (%s to %s)", count, offset_text(first), offset_text(last));
  endfunction

  // The moving entry, STATIC_ENTRIES valid entries elsewhere in the frame
  // that must mask their pixels all along, and an invalid entry on the new
  // channel at the old pixel. The other entries are cleared.
  int scenarios;
  int offsets_covered;
  int offsets_missed;

  task automatic scenario(int index, logic [22:0] old_value, logic [22:0] new_value);
    int masked_before;
    int others [$];
    int covered_count;

    for (int entry = 0; entry < 16; entry++)
      if (entry != index)
        others.push_back(entry);
    others.shuffle();
    for (int entry = 0; entry < 16; entry++)
      write_entry(entry, '0);
    for (int count = 0; count < STATIC_ENTRIES; count++) begin
      logic [18:0] position;
      do
        position = random_position();
      while (position == old_value[18:0] || position == new_value[18:0]);
      write_entry(others[count], {1'b1, 3'(random_range(0, 7)), position});
    end
    write_entry(others[STATIC_ENTRIES], {1'b0, new_value[21:19], old_value[18:0]});
    write_entry(index, old_value);

    masked_before = masked_bits;
    foreach (covered[leaving, slot]) begin
      covered[leaving][slot] = 0;
      missed[leaving][slot] = 0;
    end
    for (int leaving = 0; leaving < 2; leaving++)
      for (int offset = -WINDOW; offset < WINDOW; offset++)
        sweep_frame(index, old_value, new_value, leaving, offset);

    covered_count = 0;
    foreach (covered[leaving, slot])
      covered_count += covered[leaving][slot] > 0;
    offsets_covered += covered_count;
    foreach (missed[leaving, slot])
      offsets_missed += missed[leaving][slot] > 0;
    scenarios++;
    $display("entry %0d, %s to %s: %0d of %0d offsets, misses entering %s, leaving %s, %0d required masks", index,
             entry_text(old_value), entry_text(new_value), covered_count, 4 * WINDOW, missed_text(0),
             missed_text(1), masked_bits - masked_before);
    if (covered_count != 4 * WINDOW)
      fail($sformatf("entry %0d: %0d offsets not covered", index, 4 * WINDOW - covered_count));
    if (masked_bits == masked_before)
      fail($sformatf("entry %0d: no pixel was masked", index));
  endtask

  // ------------------------------------------------------------------ run

  initial begin
    int seed;

    seed = 1;
    clk_period = 8.6955;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    void'(random_word());

    errors = 0;
    frame_label = "";
    edge_count = 0;
    recorded = 0;
    moving_index = 0;
    checked_cycles = 0;
    masked_bits = 0;
    scenarios = 0;
    offsets_covered = 0;
    offsets_missed = 0;

    clk = 0;
    rst_n = 0;
    spi_request_toggle = 0;
    spi_request_write = 0;
    spi_request_address = '0;
    spi_request_wdata = '0;
    position_row = '0;
    position_column = '0;

    fork
      forever #(clk_period / 2.0) clk = ~clk;
    join_none

    repeat (random_range(3, 8)) tick(END_POSITION);
    #(clk_period / 4.0);
    rst_n = 1;
    repeat (4) tick(END_POSITION);
    measure_latency();
    $display("regs: clk %.4f ns, seed %0d, %0d cycles from request toggle to entry", clk_period, seed, latency);

    // the field case, both ways, then random pairs
    scenario(15, entry_value(6, 5, 3), entry_value(4, 7, 3));
    scenario(15, entry_value(4, 7, 3), entry_value(6, 5, 3));
    for (int pair = 0; pair < RANDOM_PAIRS; pair++) begin
      int index;
      int old_channel;
      int new_channel;
      logic [18:0] old_position;
      logic [18:0] new_position;
      index = random_range(0, 15);
      old_channel = random_range(0, 7);
      new_channel = (old_channel + random_range(1, 7)) % 8;
      old_position = random_position();
      do
        new_position = random_position();
      while (new_position == old_position);
      scenario(index, {1'b1, 3'(old_channel), old_position}, {1'b1, 3'(new_channel), new_position});
      scenario(index, {1'b1, 3'(new_channel), new_position}, {1'b1, 3'(old_channel), old_position});
    end

    $display("regs: %0d cycles checked, %0d required masks seen, %0d offsets in %0d scenarios, %0d with a miss",
             checked_cycles, masked_bits, offsets_covered, scenarios, offsets_missed);
    if (errors == 0)
      $display("REGS PASS");
    else begin
      $display("REGS FAIL %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
