// Unit testbench of evt_tx: packets from a model of the packetizer, and scan tests with captures
`timescale 1ns / 10fs

module evt_tx_tb;

  localparam int MAX_REPORTED = 20;
  localparam int SCAN_TESTS = 24;
  localparam int PACKETS = 60;

  // An idle port starts a committed packet within 8 clk cycles
  localparam int START_CYCLES = 12;

  real clk_period;

  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;

  // Clocks and resets as the core makes them
  logic clk_rst_n;
  logic evt_clk;
  logic evt_rst_n;
  logic evt_phase;
  logic ccd_clk;
  logic ccd_phase_enable;

  reset_sync u_clk_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_rst_n)
  );

  clock_divider u_clocks (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .test_mode        (test_mode),
    .evt_clk          (evt_clk),
    .ccd_clk          (ccd_clk),
    .evt_phase        (evt_phase),
    .ccd_phase_enable (ccd_phase_enable)
  );

  reset_sync u_evt_reset (
    .clk       (evt_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (evt_rst_n)
  );

  // Event FIFO
  logic        fifo_wen;
  logic [8:0]  fifo_waddr;
  logic [31:0] fifo_wdata;
  logic        fifo_ren;
  logic [8:0]  fifo_raddr;
  logic [31:0] fifo_rdata;
  logic [9:0]  fifo_wptr;
  logic [9:0]  fifo_rptr;
  logic        fifo_rst_n;
  logic        fifo_bist_fail;

  sram_2p u_fifo (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .wen_a       (fifo_wen),
    .addr_a      (fifo_waddr),
    .din_a       (fifo_wdata),
    .ren_b       (fifo_ren),
    .addr_b      (fifo_raddr),
    .dout_b      (fifo_rdata),
    .bist_en     (1'b0),
    .bist_men    (1'b0),
    .bist_wen    (1'b0),
    .bist_ren    (1'b0),
    .bist_addr   (9'd0),
    .bist_data   (1'b0),
    .bist_check  (1'b0),
    .bist_expect (1'b0),
    .bist_clear  (1'b0),
    .bist_fail   (fifo_bist_fail)
  );

  logic       reset_req;
  logic       reset_ack;
  logic       packet_start;
  logic       evt_valid;
  logic [7:0] evt_data;

  evt_tx dut (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .evt_clk      (evt_clk),
    .evt_rst_n    (evt_rst_n),
    .scan_en      (scan_en),
    .evt_phase    (evt_phase),
    .fifo_ren     (fifo_ren),
    .fifo_raddr   (fifo_raddr),
    .fifo_rdata   (fifo_rdata),
    .fifo_wptr    (fifo_wptr),
    .fifo_rptr    (fifo_rptr),
    .reset_req    (reset_req),
    .reset_ack    (reset_ack),
    .fifo_rst_n   (fifo_rst_n),
    .packet_start (packet_start),
    .evt_valid    (evt_valid),
    .evt_data     (evt_data)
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
      $display("EVT_TX FAIL %.1f ns: %s", $realtime, message);
  endfunction

  initial begin
    #5.0e6;
    $display("EVT_TX FAIL watchdog expired");
    $fatal(1);
  end

  // CRC-16, polynomial 0x1021, from 0xffff, most significant bit first
  function automatic logic [15:0] crc_byte(logic [15:0] crc, logic [7:0] data);
    for (int index = 7; index >= 0; index--)
      crc = (crc[15] ^ data[index]) ? {crc[14:0], 1'b0} ^ 16'h1021 : {crc[14:0], 1'b0};
    return crc;
  endfunction

  int cycle;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ------------------------------------------------------ packetizer model

  // Events go into the FIFO as the packetizer writes them: a grant, six
  // words in six cycles with the committed pointer moved at the sixth, and
  // two idle cycles. The whole event is dropped when more than 506 words
  // were in use at its grant.
  logic [9:0] write_pointer;
  logic [9:0] read_pointer;

  logic [7:0] expected_bytes [$];
  int         committed_cycle [$];
  int         sent;
  int         dropped;

  assign fifo_wptr = write_pointer;

  always @(posedge clk)
    read_pointer <= fifo_rptr;

  task automatic send_event();
    logic [31:0] words [6];
    logic [15:0] crc;
    bit keep;

    for (int word = 0; word < 6; word++)
      words[word] = random_word();
    keep = 10'(write_pointer - read_pointer) <= 10'd506;
    @(negedge clk);
    for (int word = 0; word < 6; word++) begin
      fifo_wen = keep;
      fifo_waddr = write_pointer[8:0] + 9'(word);
      fifo_wdata = words[word];
      @(negedge clk);
    end
    fifo_wen = 0;
    if (!keep) begin
      dropped++;
      repeat (2) @(negedge clk);
      return;
    end

    // Bytes 22 and 23 carry the CRC in place of the last word's low half
    write_pointer = write_pointer + 10'd6;
    crc = 16'hffff;
    for (int index = 0; index < 22; index++) begin
      logic [7:0] data;
      data = words[index / 4][31 - 8 * (index % 4) -: 8];
      expected_bytes.push_back(data);
      crc = crc_byte(crc, data);
    end
    expected_bytes.push_back(crc[15:8]);
    expected_bytes.push_back(crc[7:0]);
    committed_cycle.push_back(cycle);
    sent++;
    repeat (2) @(negedge clk);
  endtask

  // ------------------------------------------------------------ event port

  // The port registers change on the rising edge of evt_clk, so each edge
  // sees the byte of the period before.
  bit         checking;
  logic [7:0] packet [$];
  int         received;
  int         starts;
  int         longest_wait;

  initial begin
    checking = 0;
    received = 0;
    starts = 0;
    longest_wait = 0;
  end

  always @(posedge evt_clk) begin
    if (!checking) begin
      packet.delete();
    end else if (evt_valid === 1'b1) begin
      packet.push_back(evt_data);
      if (packet.size() == 24)
        check_packet();
    end else if (evt_valid !== 1'b0) begin
      fail($sformatf("evt_valid is %b", evt_valid));
    end else if (packet.size() != 0) begin
      fail($sformatf("packet %0d broken off after %0d bytes", received, packet.size()));
      packet.delete();
    end else if (committed_cycle.size() != 0) begin
      int waiting;
      waiting = cycle - committed_cycle[0];
      if (waiting > longest_wait)
        longest_wait = waiting;
      if (waiting > START_CYCLES) begin
        fail($sformatf("port idle while packet %0d waits, committed %0d cycles ago", received, waiting));
        committed_cycle[0] = cycle;
      end
    end
  end

  task automatic check_packet();
    bit wrong;
    if (expected_bytes.size() < 24) begin
      fail($sformatf("packet %0d on the port was never sent", received));
      packet.delete();
      expected_bytes.delete();
      return;
    end
    wrong = 0;
    for (int index = 0; index < 24; index++) begin
      logic [7:0] expected;
      expected = expected_bytes.pop_front();
      if (packet[index] !== expected && !wrong) begin
        fail($sformatf("packet %0d byte %0d: %h, expected %h", received, index, packet[index], expected));
        wrong = 1;
      end
    end
    packet.delete();
    void'(committed_cycle.pop_front());
    received++;
  endtask

  always @(posedge clk)
    if (checking && packet_start === 1'b1)
      starts++;

  // -------------------------------------------------------------- stimulus

  // Events at the packetizer's shortest spacing of nine cycles or with
  // random gaps, some longer than a packet on the port. A burst fills the
  // FIFO until events are dropped.
  task automatic send_events(int count, bit burst);
    repeat (count) begin
      send_event();
      if (!burst)
        case (random_range(0, 3))
          0: ;
          1: repeat (random_range(1, 60)) @(negedge clk);
          default: repeat (random_range(40, 200)) @(negedge clk);
        endcase
    end
  endtask

  task automatic drain(string phase);
    int waited;
    waited = 0;
    while ((expected_bytes.size() != 0 || packet.size() != 0) && waited < 60000) begin
      @(negedge clk);
      waited++;
    end
    repeat (60) @(negedge clk);
    if (expected_bytes.size() != 0)
      fail($sformatf("%0d packets never came %s", expected_bytes.size() / 24, phase));
    if (starts != received)
      fail($sformatf("%0d packet starts for %0d packets %s", starts, received, phase));
  endtask

  // Random chain data in the packetizer's registers
  task automatic random_inputs();
    write_pointer = 10'(random_word());
    fifo_wen = 1'(random_word());
    fifo_waddr = 9'(random_word());
    fifo_wdata = random_word();
  endtask

  task automatic shift(int cycles);
    scan_en = 1;
    repeat (cycles) begin
      random_inputs();
      @(negedge clk);
    end
  endtask

  // Scan test after traffic: test mode, shift, one to four captures (scan_en
  // low for exactly one clk edge) between shifts of random length, then
  // reset while scan_en is still high
  int capture_count;

  task automatic scan_test();
    int captures;
    checking = 0;
    test_mode = 1;
    repeat (4) @(negedge clk);
    shift(random_range(100, 1000));

    captures = random_range(1, 4);
    repeat (captures) begin
      scan_en = 0;
      random_inputs();
      @(negedge clk);
      shift(random_range(1, 100));
    end
    capture_count += captures;

    rst_n = 0;
    @(negedge clk);
    scan_en = 0;
    test_mode = 0;
    write_pointer = 0;
    fifo_wen = 0;
    repeat (8) @(negedge clk);
    rst_n = 1;
    repeat (8) @(negedge clk);
    checking = 1;
  endtask

  initial begin
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    clk_period = 8.6955;
    void'($value$plusargs("period_ns=%f", clk_period));
    random_state = 32'h1B873593 ^ (seed * 32'h85EBCA6B);
    errors = 0;
    cycle = 0;
    sent = 0;
    dropped = 0;
    capture_count = 0;
    $display("evt_tx: clk %.4f ns, seed %0d", clk_period, seed);

    clk = 0;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
    join_none

    rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    reset_req = 0;
    write_pointer = 0;
    fifo_wen = 0;
    fifo_waddr = 0;
    fifo_wdata = 0;
    repeat (8) @(negedge clk);
    rst_n = 1;
    repeat (8) @(negedge clk);
    checking = 1;

    // Traffic, a burst past a full FIFO, and traffic after each scan test
    send_events(PACKETS, 0);
    send_events(150, 1);
    drain("after the burst");
    for (int test = 1; test <= SCAN_TESTS; test++) begin
      scan_test();
      send_events(PACKETS / 4, 0);
      drain($sformatf("after scan test %0d", test));
    end
    if (received != sent)
      fail($sformatf("%0d packets sent, %0d received", sent, received));
    $display("evt_tx: %0d packets sent, %0d dropped with the FIFO full, %0d captures in %0d scan tests, %0d errors",
             sent, dropped, capture_count, SCAN_TESTS, errors);
    $display("evt_tx: an idle port saw a packet wait at most %0d cycles after its commit", longest_wait);
    if (dropped == 0)
      fail("the burst dropped no event");
    if (errors == 0)
      $display("EVT_TX PASS");
    else begin
      $display("EVT_TX FAIL %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
