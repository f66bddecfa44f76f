// Unit testbench of ingress: sample order, mark order and placement, numbering
`timescale 1ns / 10fs

module ingress_tb;

  localparam int MAX_REPORTED = 30;
  localparam int COLUMN_LIMIT = 511;
  localparam int ROW_LIMIT = 1023;

  localparam logic [2:0] PIXEL = 3'b001;
  localparam logic [2:0] ROW = 3'b010;
  localparam logic [2:0] FRAME = 3'b100;

  real clk_period;
  real adc_period;

  logic clk;
  logic rst_n;
  logic adc_clk;
  logic adc_rst_n;

  logic [3:0]       write_gray;
  logic [7:0][18:0] fifo_entries;
  logic [3:0]       read_gray;

  logic [1:0] seq_tag;
  logic       seq_pixel_mark;
  logic       seq_row_mark;
  logic       seq_frame_mark;

  logic [9:0]  position_row;
  logic [8:0]  position_column;

  logic        out_sample_valid;
  logic [2:0]  out_channel;
  logic [15:0] out_sample;
  logic [1:0]  out_tag;
  logic        out_pixel_mark;
  logic        out_row_mark;
  logic        out_frame_mark;
  logic [8:0]  out_column;
  logic [9:0]  out_row;
  logic [1:0]  out_frame;
  logic [7:0]  out_hot;

  ingress dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .write_gray       (write_gray),
    .fifo_entries     (fifo_entries),
    .read_gray        (read_gray),
    .seq_tag          (seq_tag),
    .seq_pixel_mark   (seq_pixel_mark),
    .seq_row_mark     (seq_row_mark),
    .seq_frame_mark   (seq_frame_mark),
    .position_row     (position_row),
    .position_column  (position_column),
    .hot              (8'd0),
    .out_sample_valid (out_sample_valid),
    .out_channel      (out_channel),
    .out_sample       (out_sample),
    .out_tag          (out_tag),
    .out_pixel_mark   (out_pixel_mark),
    .out_row_mark     (out_row_mark),
    .out_frame_mark   (out_frame_mark),
    .out_column       (out_column),
    .out_row          (out_row),
    .out_frame        (out_frame),
    .out_hot          (out_hot)
  );

  int errors;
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

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTED)
      $display("INGRESS FAIL %.1f ns: %s", $realtime, message);
  endfunction

  function automatic string mark_name(logic [2:0] marks);
    string name;
    name = "";
    if (marks[2])
      name = "frame";
    if (marks[1])
      name = name == "" ? "row" : {name, "+row"};
    if (marks[0])
      name = name == "" ? "pixel" : {name, "+pixel"};
    return name == "" ? "none" : name;
  endfunction

  function automatic logic [3:0] gray(logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] binary_of(logic [3:0] code);
    logic [3:0] binary;
    binary[3] = code[3];
    for (int bit_index = 2; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index + 1] ^ code[bit_index];
    return binary;
  endfunction

  initial begin
    #5.0e6;
    $display("INGRESS FAIL watchdog expired");
    $fatal(1);
  end

  // ---------------------------------------------------------- epoch state

  // An epoch runs from one pipeline reset to the next, and its entries and
  // steps are numbered from 0.
  typedef struct {
    logic [2:0] marks;
    int         edge_index;
    int         periods;
    real        time_ns;
  } step_t;

  step_t       steps [$];
  int          step_entry [$];   // first entry after the step's marks; -1 not yet known, -2 not passed, -3 dropped
  int          steps_taken;
  int          next_step;
  int          first_step;

  logic [2:0]  entry_channel [$];
  logic [15:0] entry_sample [$];
  int          entry_set [$];    // channel 0 entry that starts the entry's set, -1 before the first
  int          read_edge [$];
  logic [3:0]  last_read_gray;
  int          last_set_read;

  bit          armed;
  int          next_entry;
  int          first_entry;
  int          column_number;
  int          row_number;
  int          frame_marks;

  int          edge_count;
  bit          edge_live;
  logic [1:0]  tag_at [int];

  int          board_count;
  int          set_start;

  // run totals
  int          passed_samples;
  int          passed_steps;
  int          drops;
  int          fill_most;
  real         fill_most_time;
  int          backlog_most;
  int          backlog_most_times;
  string       backlog_most_steps;
  real         backlog_most_time;
  int          within_set;
  int          between_sets;
  int          pair_same [string];
  int          pair_apart [string];
  int          run_count [int];
  string       fault_pairs [3] = '{"frame then row", "row then pixel", "frame then pixel"};

  function automatic void open_epoch();
    steps.delete();
    step_entry.delete();
    steps_taken = 0;
    next_step = 0;
    first_step = -1;
    entry_channel.delete();
    entry_sample.delete();
    entry_set.delete();
    read_edge.delete();
    last_read_gray = 4'd0;
    last_set_read = -100;
    armed = 0;
    next_entry = -1;
    first_entry = -1;
    column_number = 0;
    row_number = 0;
    frame_marks = 0;
    board_count = 0;
    set_start = -1;
  endfunction

  // ------------------------------------------------------------ ADC side

  // The board sends channels 0 to 7 one per adc_clk period, with adc_sync
  // on channel 0. The write side follows adc_rx: pad registers, the channel
  // count from the captured sync, and a write of {channel, sample} unless
  // the FIFO looks full through the synchronized read pointer.
  int          board_channel;
  logic        board_sync;
  logic [15:0] board_data;
  logic [15:0] board_salt;

  logic        capture_sync;
  logic [15:0] capture_data;
  logic        running;
  logic [2:0]  adc_channel;
  logic [3:0]  write_binary;
  logic [3:0]  read_gray_meta;
  logic [3:0]  read_gray_sync;

  // Sample values do not repeat within 65536 samples, so a passed sample names its entry
  always @(negedge adc_clk) begin
    board_channel = (board_channel + 1) % 8;
    board_sync = board_channel == 0;
    board_data = 16'(board_count * 40503) ^ board_salt;
    board_count++;
  end

  always @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      capture_sync <= 1'b0;
      capture_data <= 16'd0;
      running <= 1'b0;
      adc_channel <= 3'd0;
      write_binary <= 4'd0;
      write_gray <= 4'd0;
      read_gray_meta <= 4'd0;
      read_gray_sync <= 4'd0;
      fifo_entries <= '0;
    end else begin
      logic [2:0] channel_next;
      logic [3:0] fill;
      logic full;

      capture_sync <= board_sync;
      capture_data <= board_data;
      running <= 1'b1;
      read_gray_meta <= read_gray;
      read_gray_sync <= read_gray_meta;

      channel_next = capture_sync ? 3'd0 : adc_channel + 3'd1;
      if (running)
        adc_channel <= channel_next;

      fill = write_binary - binary_of(read_gray_sync);
      if (int'(fill) > fill_most) begin
        fill_most = int'(fill);
        fill_most_time = $realtime;
      end
      full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
      if (running && full) begin
        drops++;
        fail($sformatf("FIFO full, sample of channel %0d dropped", channel_next));
      end else if (running) begin
        fifo_entries[write_binary[2:0]] <= {channel_next, capture_data};
        write_binary <= write_binary + 4'd1;
        write_gray <= gray(write_binary + 4'd1);
        if (channel_next == 3'd0)
          set_start = entry_sample.size();
        entry_channel.push_back(channel_next);
        entry_sample.push_back(capture_data);
        entry_set.push_back(set_start);
      end
    end
  end

  // ------------------------------------------------------------- monitor

  always @(posedge clk) begin
    edge_count++;
    edge_live = rst_n;
    tag_at[edge_count] = seq_tag;
  end

  // Observed after each edge, at the falling edge that follows it
  always @(negedge clk) begin
    if (rst_n && edge_live) begin
      check_free_entries();
      observe_read();
      while (steps_taken < steps.size() && steps[steps_taken].edge_index <= edge_count)
        steps_taken++;
      observe_output();
      if (armed)
        observe_backlog();
    end
  end

  // A free entry of the mark queue holds 0. No output shows a free entry,
  // so this is the bench's one look inside ingress. A copy of ingress
  // without the queue is built with NO_MARK_QUEUE.
  function automatic void check_free_entries();
`ifndef NO_MARK_QUEUE
    for (int index = 0; index < 4; index++)
      if (!dut.mark_queued[index] && dut.mark_queue[index] !== 3'd0)
        fail($sformatf("free mark queue entry %0d holds %b", index, dut.mark_queue[index]));
`endif
  endfunction

  function automatic void observe_read();
    if (read_gray == last_read_gray)
      return;
    if (read_gray != gray(4'(read_edge.size() + 1)))
      fail($sformatf("read pointer moved from %h to %h", last_read_gray, read_gray));
    read_edge.push_back(edge_count);
    if (read_edge.size() > entry_sample.size())
      fail($sformatf("entry %0d read before it was written", read_edge.size() - 1));
    else if (entry_channel[read_edge.size() - 1] == 3'd0)
      last_set_read = edge_count;
    last_read_gray = read_gray;
  endfunction

  function automatic void observe_output();
    logic [2:0] marks;
    marks = {out_frame_mark, out_row_mark, out_pixel_mark};
    if (marks != 3'd0 && out_sample_valid)
      fail($sformatf("%s marks and a sample in one cycle", mark_name(marks)));
    if (marks != 3'd0)
      mark_cycle(marks);
    if (out_sample_valid)
      sample_cycle();
  endfunction

  function automatic string step_text(int index);
    string text;
    text = $sformatf("%s step %0d at %.1f ns (%0d period", mark_name(steps[index].marks), index,
                     steps[index].time_ns, steps[index].periods);
    if (steps[index].periods != 1)
      text = {text, "s"};
    return {text, ")"};
  endfunction

  function automatic void observe_backlog();
    int waiting;
    waiting = steps_taken - next_step;
    if (waiting > backlog_most) begin
      backlog_most = waiting;
      backlog_most_times = 0;
      backlog_most_time = $realtime;
      backlog_most_steps = mark_name(steps[next_step].marks);
      for (int index = next_step + 1; index < steps_taken; index++)
        backlog_most_steps = {backlog_most_steps, ", ", mark_name(steps[index].marks)};
    end
    if (waiting == backlog_most)
      backlog_most_times++;
  endfunction

  // Numbers go with a mark as they stand before it: the finished pixel, the
  // row or frame that ends. A row or frame mark in the step of a pixel mark
  // acts after it.
  function automatic void apply_marks(logic [2:0] marks);
    if (marks[2]) begin
      frame_marks++;
      row_number = 0;
      column_number = 0;
    end else if (marks[1]) begin
      row_number = row_number == ROW_LIMIT ? ROW_LIMIT : row_number + 1;
      column_number = 0;
    end else if (marks[0]) begin
      column_number = column_number == COLUMN_LIMIT ? COLUMN_LIMIT : column_number + 1;
    end
  endfunction

  function automatic void mark_cycle(logic [2:0] marks);
    int group;
    logic [2:0] merged;

    // marks before the first frame mark are dropped
    if (!armed) begin
      while (next_step < steps_taken && !steps[next_step].marks[2]) begin
        step_entry[next_step] = -3;
        next_step++;
      end
      if (!marks[2] || next_step == steps_taken) begin
        fail($sformatf("%s marks passed before the first frame mark", mark_name(marks)));
        return;
      end
    end
    if (next_step == steps_taken) begin
      fail($sformatf("%s marks passed with no step waiting", mark_name(marks)));
      return;
    end

    group = 1;
    merged = steps[next_step].marks;
    if (marks != merged) begin
      group = 0;
      for (int count = 2; count <= 4 && next_step + count <= steps_taken; count++) begin
        merged |= steps[next_step + count - 1].marks;
        if (merged == marks && group == 0)
          group = count;
      end
      if (group != 0) begin
        string names;
        names = step_text(next_step);
        for (int index = next_step + 1; index < next_step + group; index++)
          names = {names, " and ", step_text(index)};
        fail({names, " left in one cycle"});
      end else
        fail($sformatf("%s marks passed, expected those of %s", mark_name(marks), step_text(next_step)));
      group = group == 0 ? 1 : group;
    end

    if (armed && (int'(out_column) != column_number || int'(out_row) != row_number ||
                  int'(out_frame) != (frame_marks + 3) % 4))
      fail($sformatf("%s: column %0d row %0d frame %0d, expected column %0d row %0d frame %0d",
                     step_text(next_step), out_column, out_row, out_frame, column_number, row_number,
                     (frame_marks + 3) % 4));

    if (!armed) begin
      armed = 1;
      first_step = next_step;
    end
    for (int index = next_step; index < next_step + group; index++) begin
      apply_marks(steps[index].marks);
      step_entry[index] = next_entry;
    end
    next_step += group;
    passed_steps += group;
  endfunction

  // Entry of a passed sample among the last reads
  function automatic int find_entry(logic [2:0] channel, logic [15:0] sample);
    for (int entry = read_edge.size() - 1; entry >= 0 && entry >= read_edge.size() - 64; entry--)
      if (entry_channel[entry] == channel && entry_sample[entry] == sample)
        return entry;
    return -1;
  endfunction

  function automatic void sample_cycle();
    int entry;
    logic [1:0] expected_tag;

    if (!armed) begin
      fail($sformatf("channel %0d sample %h passed before the first frame mark", out_channel, out_sample));
      return;
    end
    if (next_entry < 0) begin
      next_entry = find_entry(out_channel, out_sample);
      if (next_entry < 0) begin
        fail($sformatf("channel %0d sample %h was never read from the FIFO", out_channel, out_sample));
        return;
      end
      first_entry = next_entry;
      for (int index = first_step; index < next_step; index++)
        if (step_entry[index] == -1)
          step_entry[index] = next_entry;
    end

    entry = next_entry;
    if (entry >= entry_sample.size() || entry_sample[entry] != out_sample ||
        entry_channel[entry] != out_channel) begin
      int found;
      found = find_entry(out_channel, out_sample);
      if (found >= 0) begin
        if (found < entry)
          fail($sformatf("entry %0d passed again after entry %0d", found, entry - 1));
        else
          fail($sformatf("entries %0d to %0d never passed", entry, found - 1));
        entry = found;
      end else begin
        fail($sformatf("channel %0d sample %h passed, expected entry %0d", out_channel, out_sample, entry));
      end
    end

    // tag current at the read of the set's channel 0 sample
    if (entry < entry_set.size() && entry_set[entry] >= 0 && entry_set[entry] < read_edge.size()) begin
      expected_tag = tag_at[read_edge[entry_set[entry]]];
      if (out_tag != expected_tag)
        fail($sformatf("entry %0d of channel %0d has tag %0d, expected %0d", entry, out_channel, out_tag,
                       expected_tag));
    end
    next_entry = entry + 1;
    passed_samples++;
  endfunction

  // ----------------------------------------------------- end of an epoch

  // A mark goes after every set whose channel 0 sample was read before the
  // edge that took it, and before every set read after that edge. A set
  // read at that very edge may go on either side.
  function automatic void check_placement(int index);
    int entry;
    int edge_index;
    entry = step_entry[index];
    edge_index = steps[index].edge_index;
    if (entry < read_edge.size()) begin
      if (entry_channel[entry] != 3'd0)
        fail($sformatf("%s placed inside a set, before entry %0d of channel %0d", step_text(index), entry,
                       entry_channel[entry]));
      else if (read_edge[entry] < edge_index)
        fail($sformatf("%s placed before a set read %0d cycles ahead of it", step_text(index),
                       edge_index - read_edge[entry]));
    end
    if (entry > 0 && entry_set[entry - 1] >= 0 && read_edge[entry_set[entry - 1]] > edge_index)
      fail($sformatf("%s placed after a set read %0d cycles later", step_text(index),
                     read_edge[entry_set[entry - 1]] - edge_index));
  endfunction

  // Coverage: one-period steps that arrive while a set is read and between
  // sets, and back-to-back pairs of steps that meet in one gap or not.
  function automatic void count_coverage(int index);
    int entry;
    int length;
    string pair;
    entry = step_entry[index];
    if (index == first_step || steps[index].edge_index - steps[index - 1].edge_index != 4) begin
      length = 1;
      while (index + length < steps.size() && step_entry[index + length] >= 0 &&
             steps[index + length].edge_index - steps[index + length - 1].edge_index == 4)
        length++;
      if (length > 1)
        run_count[length] = run_count.exists(length) ? run_count[length] + 1 : 1;
    end
    if (steps[index].periods == 1 && entry > 0 && entry - 1 < read_edge.size()) begin
      if (read_edge[entry - 1] >= steps[index].edge_index)
        within_set++;
      else
        between_sets++;
    end
    if (index + 1 < steps.size() && step_entry[index + 1] >= 0 &&
        steps[index + 1].edge_index - steps[index].edge_index == 4) begin
      pair = {mark_name(steps[index].marks), " then ", mark_name(steps[index + 1].marks)};
      if (step_entry[index + 1] == entry)
        pair_same[pair] = pair_same.exists(pair) ? pair_same[pair] + 1 : 1;
      else
        pair_apart[pair] = pair_apart.exists(pair) ? pair_apart[pair] + 1 : 1;
    end
  endfunction

  // Steps and reads older than settle cycles must have passed
  function automatic void close_epoch(int settle);
    int due;
    int missing;
    if (!armed) begin
      fail("no frame mark passed in this epoch");
      return;
    end
    missing = 0;
    for (int index = first_step; index < steps.size(); index++) begin
      if (step_entry[index] == -2 && steps[index].edge_index <= edge_count - settle) begin
        missing++;
        if (missing <= 4)
          fail($sformatf("%s never passed", step_text(index)));
      end else if (step_entry[index] >= 0) begin
        check_placement(index);
        count_coverage(index);
      end
    end
    due = 0;
    foreach (read_edge[entry])
      if (read_edge[entry] <= edge_count - settle && entry >= first_entry)
        due++;
    if (first_entry < 0)
      fail("no sample passed in this epoch");
    else if (next_entry - first_entry < due)
      fail($sformatf("%0d samples read from the FIFO never passed", due - (next_entry - first_entry)));
  endfunction

  // ----------------------------------------------------- sequencer steps

  logic [2:0] step_carried;

  // One step of the table: its marks for one cycle at its start, its tag for
  // all of it, and four clk cycles for every ccd_clk period
  task automatic step(int periods, logic [2:0] marks, int tag);
    seq_frame_mark = marks[2];
    seq_row_mark = marks[1];
    seq_pixel_mark = marks[0];
    seq_tag = 2'(tag);
    if (marks != 3'd0) begin
      steps.push_back('{marks, edge_count + 1, periods, $realtime});
      step_entry.push_back(-2);
    end
    @(negedge clk);
    seq_frame_mark = 0;
    seq_row_mark = 0;
    seq_pixel_mark = 0;
    repeat (4 * periods - 1) @(negedge clk);
  endtask

  // Windows of a pixel without its pixel-mark step: guards, baseline, signal, transfer
  task automatic pixel_body(int periods);
    int guard;
    guard = random_range(1, 2);
    step(guard, 0, 0);
    step(12, 0, 1);
    step(guard, 0, 3);
    step(12, 0, 2);
    step(guard, 0, 0);
    step(periods - 3 * guard - 24, 0, random_range(0, 1) ? 0 : 3);
  endtask

  // One-period idle steps until the next step begins early in the set being
  // read, so that it and a step one period later wait in the same gap, or
  // in the last cycles of the set, so that the later one comes after the
  // next set's channel 0 sample is read. Sets begin at least 79.6 ns apart.
  task automatic align_to_set(bit late);
    int set_cycles;
    int low;
    int high;
    int offset;
    set_cycles = int'($floor(79.6 / clk_period));
    low = late ? set_cycles - 2 : 0;
    high = late ? set_cycles - 1 : 3;
    for (int tries = 0; tries < 24; tries++) begin
      offset = edge_count + 1 - last_set_read;
      if (offset >= low && offset <= high)
        return;
      step(1, 3'd0, 0);
    end
  endtask

  // Random steps without a frame mark, dropped after a reset
  task automatic stray_steps(int count);
    for (int index = 0; index < count; index++) begin
      logic [2:0] marks;
      case (random_range(0, 3))
        0: marks = PIXEL;
        1: marks = ROW;
        2: marks = PIXEL | ROW;
        default: marks = 3'd0;
      endcase
      step(random_range(2, 12), marks, random_range(0, 3));
    end
  endtask

  // A small frame. It starts with one of:
  //   0  a frame-mark step alone
  //   1  a one-period frame mark, then a row mark (row 0 empty)
  //   2  a one-period frame mark, then a pixel mark (empty pixel at column 0)
  //   3  one-period frame, row and pixel marks
  //   4  one-period frame, row, pixel and row marks, and no more: the next
  //      frame mark makes five back-to-back mark steps
  // A row ends with its last pixel mark and a row mark, with the row mark in
  // the pixel mark's step, or with a one-period row mark and a one-period
  // pixel mark after the lanes' 36 periods. The frame ends as the next start
  // allows: pixel marks stay 36 periods apart and no pixel has more than
  // three mark cycles.
  task automatic small_frame(int start, logic [2:0] carried, int next_start);
    int rows;
    rows = random_range(1, 2);
    if (start != 0 && carried == 3'd0)
      align_to_set(random_range(0, 1));
    case (start)
      1: begin
        step(1, FRAME | carried, random_range(0, 3));
        step(random_range(1, 12), ROW, 0);
      end
      2: begin
        step(1, FRAME | carried, random_range(0, 3));
        step(random_range(1, 3), PIXEL, 0);
      end
      3: begin
        step(1, FRAME | carried, random_range(0, 3));
        step(1, ROW, 0);
        step(1, PIXEL, 0);
      end
      4: begin
        step(1, FRAME | carried, random_range(0, 3));
        step(1, ROW, 0);
        step(1, PIXEL, 0);
        step(1, ROW, 0);
        step_carried = 3'd0;
        return;
      end
      default: step(random_range(1, 8), FRAME | carried, random_range(0, 3));
    endcase

    for (int row = 0; row < rows; row++) begin
      int columns;
      columns = random_range(1, 3);
      for (int column = 0; column < columns; column++) begin
        pixel_body(random_range(35, 36));
        if (column < columns - 1)
          step(1, PIXEL, 0);
        else if (row < rows - 1)
          case (random_range(0, 2))
            0: begin
              step(random_range(1, 3), PIXEL, 0);
              step(random_range(1, 12), ROW, 0);
            end
            1: begin
              step(1, PIXEL, 0);
              step(random_range(35, 38), 0, 0);
              align_to_set(random_range(0, 1));
              step(1, ROW, 0);
              step(1, PIXEL, 0);
            end
            default: step(random_range(1, 3), PIXEL | ROW, 0);
          endcase
      end
    end

    step_carried = 3'd0;
    case (next_start)
      0: case (random_range(0, 3))
        0: begin
          step(1, PIXEL, 0);
          step(1, ROW, 0);
          step(random_range(1, 20), 0, 0);
        end
        1: begin
          step(1, PIXEL, 0);
          step(1, ROW, 0);
        end
        2: begin
          step(1, PIXEL, 0);
          step(random_range(1, 20), 0, 0);
        end
        default: step_carried = PIXEL;
      endcase
      1: if (random_range(0, 1)) begin
        step(1, PIXEL, 0);
        step(random_range(1, 20), 0, 0);
      end else begin
        step_carried = PIXEL;
      end
      2: begin
        step(1, PIXEL, 0);
        if (random_range(0, 1))
          step(1, ROW, 0);
        step(random_range(35, 40), 0, 0);
      end
      default: begin
        step(1, PIXEL, 0);
        step(random_range(35, 40), 0, 0);
      end
    endcase
  endtask

  task automatic small_frames(int count);
    int start;
    int next_start;
    step_carried = 3'd0;
    next_start = 0;
    for (int frame = 0; frame < count; frame++) begin
      start = next_start;
      next_start = start == 4 ? 0 : random_range(0, 4);
      small_frame(start, step_carried, next_start);
    end
    if (step_carried != 3'd0)
      step(random_range(1, 8), FRAME | step_carried, 0);
  endtask

  // One row of more than 512 pixels, then a few in the next row
  task automatic wide_frame();
    step(2, FRAME, 0);
    for (int column = 0; column < COLUMN_LIMIT + 6; column++) begin
      pixel_body(random_range(35, 36));
      step(1, PIXEL, 0);
    end
    step(1, ROW, 0);
    for (int column = 0; column < 3; column++) begin
      pixel_body(35);
      step(1, PIXEL, 0);
    end
    step(1, ROW, 0);
    step(4, 3'd0, 0);
  endtask

  // More than 1024 rows, mostly empty, with a pixel now and then. An empty
  // row is at least one sample set long.
  task automatic tall_frame();
    step(2, FRAME, 0);
    for (int row = 0; row < ROW_LIMIT + 4; row++) begin
      if (row % 97 == 0 || row >= ROW_LIMIT - 3) begin
        pixel_body(35);
        step(1, PIXEL, 0);
      end
      step(random_range(3, 4), ROW, 0);
    end
    step(4, 3'd0, 0);
  endtask

  // Stress beyond the budget (+burst=N): N back-to-back one-period pixel
  // marks, to find where the sample FIFO overflows
  task automatic burst_row(int count);
    for (int index = 0; index < count; index++)
      step(1, PIXEL, 0);
    step(40, 3'd0, 0);
  endtask

  // ------------------------------------------------------------ resets

  // Assert both resets just after a falling edge, once that edge's outputs
  // are observed, then release the ADC side first as the chip does.
  task automatic pipeline_reset(int settle);
    @(negedge clk);
    #0.5;
    if (settle >= 0)
      close_epoch(settle);
    rst_n = 0;
    adc_rst_n = 0;
    open_epoch();
    repeat (random_range(4, 20)) @(negedge clk);
    adc_rst_n = 1;
    repeat (random_range(2, 4)) @(negedge clk);
    rst_n = 1;
    repeat (random_range(1, 4)) @(negedge clk);
  endtask

  // ------------------------------------------------------------------ run

  initial begin
    int seed;
    int adc_ppm;
    int burst;
    real adc_phase;

    seed = 1;
    clk_period = 8.6955;
    burst = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("burst=%d", burst));
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    void'(random_word());
    adc_ppm = random_range(-4000, 4000);
    void'($value$plusargs("adc_ppm=%d", adc_ppm));
    adc_period = 10.0 * (1.0 + adc_ppm / 1.0e6);
    adc_phase = random_range(0, 9999) / 1000.0;
    board_salt = 16'(random_word());
    board_channel = random_range(0, 7);

    errors = 0;
    passed_samples = 0;
    passed_steps = 0;
    drops = 0;
    fill_most = 0;
    backlog_most = 0;
    backlog_most_times = 0;
    backlog_most_steps = "";
    backlog_most_time = 0;
    within_set = 0;
    between_sets = 0;
    edge_count = 0;
    edge_live = 0;

    clk = 0;
    adc_clk = 0;
    rst_n = 0;
    adc_rst_n = 0;
    seq_tag = 0;
    seq_pixel_mark = 0;
    seq_row_mark = 0;
    seq_frame_mark = 0;
    open_epoch();
    $display("ingress: clk %.4f ns, adc_clk %.4f ns (%0d ppm), seed %0d", clk_period, adc_period, adc_ppm, seed);

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(adc_phase);
        forever #(adc_period / 2.0) adc_clk = ~adc_clk;
      end
    join_none

    // first epoch: small frames, with a reset while marks wait
    pipeline_reset(-1);
    stray_steps(random_range(4, 12));
    small_frames(64);
    step(random_range(36, 40), 3'd0, 0);
    if (burst > 0)
      burst_row(burst);
    step(1, PIXEL, 0);
    step(1, ROW, 0);
    repeat (random_range(0, 6)) @(negedge clk);
    pipeline_reset(64);

    // second epoch: column and row saturation
    stray_steps(random_range(4, 12));
    wide_frame();
    tall_frame();
    small_frames(6);
    step(100, 3'd0, 0);
    pipeline_reset(2);

    report();
    $finish;
  end

  task automatic report();
    string runs;
    $display("ingress: %0d samples and %0d mark steps passed, %0d samples dropped by a full FIFO",
             passed_samples, passed_steps, drops);
    $display("mark backlog: at most %0d steps waiting (%s, first at %.1f ns, %0d cycles in all)", backlog_most,
             backlog_most_steps, backlog_most_time, backlog_most_times);
    $display("FIFO: at most %0d of 8 entries filled as the write side sees it, first at %.1f ns", fill_most,
             fill_most_time);
    $display("one-period mark steps: %0d arrived while a set was read, %0d between sets", within_set,
             between_sets);
    runs = "";
    foreach (run_count[length])
      runs = {runs, $sformatf(" %0d of %0d", run_count[length], length)};
    $display("runs of back-to-back mark steps:%s", runs);
    foreach (pair_same[pair])
      if (!pair_apart.exists(pair))
        pair_apart[pair] = 0;
    foreach (pair_apart[pair]) begin
      if (!pair_same.exists(pair))
        pair_same[pair] = 0;
      $display("back-to-back %s: %0d in one gap between sets, %0d in different gaps", pair, pair_same[pair],
               pair_apart[pair]);
    end

    if (within_set == 0 || between_sets == 0)
      fail("one-period mark steps did not arrive both while a set was read and between sets");
    foreach (fault_pairs[index])
      if (!pair_same.exists(fault_pairs[index]) || pair_same[fault_pairs[index]] == 0 ||
          pair_apart[fault_pairs[index]] == 0)
        fail($sformatf("back-to-back %s steps not seen both in one gap and in two", fault_pairs[index]));

    if (errors == 0)
      $display("INGRESS PASS");
    else begin
      $display("INGRESS FAIL %0d errors", errors);
      $fatal(1);
    end
  endtask

endmodule
