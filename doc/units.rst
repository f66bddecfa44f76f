Neva-FEP units and internal interfaces
======================================

The chip is one flat level, ``neva_fep``, which holds ``pad_ring`` and the
core ``fep_core``. This page fixes the ports between units so that each unit
can be written and tested alone. Behaviour at the pads and registers is given in the Neva-FEP
interface. ``LANES`` (2, 4 or 8, default 2) is a parameter of
``fep_core``; ``C = 8 / LANES`` channels go to each lane, and lane k owns
channels ``k*C`` to ``k*C+C-1``.

All buses between units are registered at both ends. Every flip-flop has an
asynchronous active-low clear (``rst_n`` ports below are the synchronized
clears of the unit's domain), so that every flop maps to a scan flop with
reset. Unless stated otherwise a unit runs on ``clk``.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Notes
   * - ``u_pads``
     - ``pad_ring``
     - 69 pads, test muxes on ``evt_data``
   * - ``u_core``
     - ``fep_core``
     - everything else
   * - ``u_core.u_adc``
     - ``adc_rx``
     - adc_clk domain, ingress FIFO write side and storage
   * - ``u_core.u_ingress``
     - ``ingress``
     - FIFO read side, tags, marks, position counters
   * - ``u_core.u_seq``
     - ``sequencer``
     - table walk in clk, phase registers on ccd_clk
   * - ``u_core.g_lane[k].u_lane``
     - ``lane``
     - holds its C line buffers ``g_channel[j].u_lb`` (``sram_1p``)
   * - ``u_core.g_bias[b].u_bias``
     - ``bias_map``
     - arbiter and ``sram_1p`` ``u_ram`` for channels 2b and 2b+1
   * - ``u_core.u_pack``
     - ``packetizer``
     - round robin, event FIFO write side, drop count
   * - ``u_core.u_fifo``
     - ``sram_2p``
     - event FIFO, port A write, port B read
   * - ``u_core.u_evt``
     - ``evt_tx``
     - FIFO read side, CRC, byte registers on evt_clk
   * - ``u_core.u_spi``
     - ``spi_if``
     - spi_sck domain
   * - ``u_core.u_regs``
     - ``regs``
     - register file, SPI crossing, tables, pipeline reset control
   * - ``u_core.u_mbist``
     - ``mbist``
     - March C- on every SRAM's BIST port
   * - ``u_core.u_clocks``
     - ``clock_divider``
     - evt_clk and ccd_clk, with test muxes
   * - various
     - ``clock_gate``, ``clock_mux``, ``sync_2ff``, ``reset_sync``
     - wrappers

SRAM macro instances therefore have these paths, which the floorplan finds
by query: ``u_core.g_lane[k].u_lane.g_channel[j].u_lb.u_ram`` (8 line buffers),
``u_core.g_bias[b].u_bias.u_ram.u_ram`` (4 bias maps) and
``u_core.u_fifo.u_ram`` (event FIFO).

Wrappers
--------

``sram_1p`` (RM_IHPSG13_1P_512x32_c2_bm_bist)::

    input  clk, rst_n
    input  men, wen, ren          // functional access, one cycle
    input  [8:0]  addr
    input  [31:0] din
    output [31:0] dout            // registered at the pins, valid from the
                                  // second cycle after the read cycle,
                                  // held until the next read
    input  bist_en, bist_men, bist_wen, bist_ren
    input  [8:0] bist_addr
    input  bist_data              // write data bit, repeated to 32 bits
    input  bist_check             // compare dout with bist_expect this cycle
    input  bist_expect            // expected bit, repeated to 32 bits
    input  bist_clear             // clears the fail flag
    output bist_fail              // sticky

Read data goes from the macro's ``A_DOUT`` straight into the ``dout``
register with no logic between. The BIST compare reads that register, so
``bist_check`` is asserted two cycles after the BIST read cycle. ``A_BM``
and ``A_BIST_BM`` are all ones, ``A_DLY`` is 1, ``A_BIST_CLK`` is clk.

``sram_2p`` (RM_IHPSG13_2P_512x32_c2_bm_bist) has port A for writes
(``wen_a``, ``[8:0] addr_a``, ``[31:0] din_a``) and port B for reads
(``ren_b``, ``[8:0] addr_b``, ``[31:0] dout_b``), with ``clk`` and
``rst_n`` as in ``sram_1p``. Each port's memory enable is its write or
read enable. One set of BIST inputs, as in ``sram_1p``, drives port A for
writes and port B for reads, and there is one fail flag.

Every wrapper register, the fail flag included, is cleared by the clk
domain reset and never by the pipeline reset, because BIST runs while the
pipeline is held in reset.

Since release 1.1 both wrappers also take ``input scan_en``. It holds the
macro's ``A_MEN`` (and the FIFO's ``B_MEN``) low while it is 1, so that
scan shift neither reads nor writes a macro. ``lane`` and ``bias_map``
pass it on from their own ``scan_en`` port. ``mbist`` gates its
``bist_men`` register once for every wrapper: its output port is
``bist_men_out``, which is ``bist_men`` while ``scan_en`` is 0 and 0 while
it is 1, and ``fep_core`` connects it to the wrappers' ``bist_men``. In
release 1.0 the enables took no part in scan.

``clock_gate``: ``input clk, enable, test_enable; output gated_clk``; one
``sg13g2_slgcp_1``. Every instance takes ``scan_en`` as ``test_enable``
(section Clock gates).

``clock_mux``: ``input clk_func, clk_test, select; output clk_out``; one
``sg13g2_mux2_1``, ``select`` is ``test_mode``.

``sync_2ff``: ``parameter WIDTH; input clk, rst_n; input [WIDTH-1:0]
async_in; output [WIDTH-1:0] sync_out``; two flops per bit, named
``stage1_reg`` and ``stage2_reg``.

``reset_sync``: ``input clk, rst_n, test_mode; output rst_n_out``;
asserted at once, released after two clk edges; in test mode ``rst_n_out``
is the raw ``rst_n``.

Lane
----

``lane`` has the parameters ``LANES`` and ``LANE_INDEX`` (k) and these
clock and reset ports::

    input  clk
    input  rst_n                  // clk domain reset, for the line buffer wrappers
    input  pipe_rst_n             // pipeline reset, for everything else
    input  scan_en                // test_enable of the lane's clock gates

Input stream from ``ingress`` (registered at both ends, broadcast to all
lanes; a lane uses only its own channels' samples and hot bits)::

    input  in_sample_valid
    input  [2:0]  in_channel
    input  [15:0] in_sample
    input  [1:0]  in_tag          // 1 baseline, 2 signal, else discard
    input  in_pixel_mark          // never with in_sample_valid
    input  in_row_mark
    input  in_frame_mark
    input  [8:0]  in_column       // with in_pixel_mark: the finished pixel
    input  [9:0]  in_row
    input  [1:0]  in_frame
    input  [7:0]  in_hot          // with in_pixel_mark: hot-pixel match by channel

Configuration from ``regs`` (static while the pipeline runs)::

    input  [14:0] event_threshold
    input  [15:0] split_threshold
    input  [8:0]  overscan_start
    input  [2:0]  overscan_log2
    input  overscan_enable

Bias read ports, one for each of the lane's channels' maps (C/2 ports for
C of 2 or more, and for LANES = 8 one port on a map shared by two
lanes). With Q ports, port p reads the map of channels ``k*C+2p`` and
``k*C+2p+1``::

    output [Q-1:0] bias_req       // one cycle
    output [8:0]  bias_column [Q]
    input  [31:0] bias_word [Q]   // valid exactly 3 cycles after bias_req

The lane reads every map once per pixel, in the cycle after the pixel
mark, and takes the even or odd half of the word for each channel.

A row or frame mark that ends the same step as a pixel mark must come in
the same cycle as the pixel mark or after it, because the lane finishes
the pixel with the overscan mean of the row that the pixel mark ends.

Event output to ``packetizer``::

    output event_pending          // an event is held
    output [31:0] event_word      // current word, registered
    input  event_pop              // takes event_word; the next word follows
                                  // one cycle later; after the sixth pop
                                  // event_pending falls

Words: 0 = ``{frame, channel, row, column, split}``, 1 to 4 = pixel pairs
``{NW, N}``, ``{NE, W}``, ``{C, E}``, ``{SW, S}``, 5 = ``{SE, 16'h0000}``.

BIST ports of its line buffers are passed through: ``bist_*`` inputs as in
``sram_1p`` and ``output [C-1:0] bist_fail``.

A lane starts each channel's pixel in its own slot of 18 x LANES cycles
after the mark (36 at two lanes) and finishes it within that slot. It asserts, in simulation, that it never gets a pixel
mark while the previous one is unfinished and that an event never arrives
while ``event_pending`` is high.

Bias map
--------

``bias_map`` has the parameter ``PORTS`` (P), runs on ``clk`` with the clk
domain reset ``rst_n`` and holds one ``sram_1p`` and the arbiter between
the lanes' bias reads and the register file::

    input  [P-1:0] lane_req, [8:0] lane_column [P]      // P = 1, or 2 for LANES = 8
    output [31:0] lane_word                             // 3 cycles after lane_req
    input  spi_req, spi_write, [8:0] spi_column, [31:0] spi_wdata
    output spi_ack                                      // one cycle
    output [31:0] spi_rdata                             // with spi_ack

A lane request always wins the cycle. The SPI access takes the next free
cycle. With two ports both lanes ask in the same cycle for the same
column, so one read serves both (port 0 gives the column). The BIST ports
of ``u_ram`` are passed through as in ``sram_1p``.

Packetizer and event FIFO
-------------------------

``packetizer`` (parameter ``LANES``): ``input clk, rst_n, pipe_rst_n,
fifo_rst_n, scan_en; input [LANES-1:0] event_pending; input [31:0]
event_word [LANES]; output [LANES-1:0] event_pop``; drives FIFO port A
with ``output fifo_wen, [8:0] fifo_waddr, [31:0] fifo_wdata``;
``output [9:0] fifo_wptr`` (committed write pointer in words, modulo 1024,
moved by six after an event's sixth word), ``input [9:0] fifo_rptr``;
``output drop_pulse``. Its arbitration state is cleared by ``pipe_rst_n``.
``fifo_wptr`` is cleared by the clk domain reset ``rst_n`` and otherwise
only by ``fifo_rst_n`` from ``evt_tx``, which acts as a synchronous clear
so that no register output drives an asynchronous clear.

``evt_tx``: ``input clk, rst_n`` (clk domain reset, not the pipeline
reset), ``input evt_clk, evt_rst_n`` (evt_clk domain reset), ``input
scan_en``; drives FIFO port B with ``output fifo_ren, [8:0] fifo_raddr;
input [31:0] fifo_rdata``; ``input [9:0] fifo_wptr; output [9:0]
fifo_rptr``; ``output evt_valid, [7:0] evt_data`` from registers on
evt_clk; starts a packet only when six words are committed; reads the
six words, computes the CRC, and outputs one byte per evt_clk period on
registers clocked by ``evt_clk``. ``input evt_phase`` (1 in the clk cycle
whose closing edge is a rising edge of evt_clk, from ``clock_divider``).
Reset handshake: ``input reset_req``; at a packet boundary it clears its
read pointer and asserts ``fifo_rst_n`` low for one cycle, then holds
``reset_ack`` high while ``reset_req`` is high. ``output packet_start``
pulses once per packet for ``EVENT_COUNT``.

Registers and pipeline reset
----------------------------

``regs`` holds the pipeline reset control. The pipeline reset
``pipe_rst_n`` is low while ``soft_reset`` is 1, while ``bist_busy`` is 1,
and until both ``evt_tx`` and ``adc_rx`` have acknowledged and released
their reset. The ADC side takes ``adc_reset_req`` through ``reset_sync``
in adc_clk and acknowledges through ``sync_2ff``.

``regs`` also compares the pixel position from ``ingress`` with the 16
hot-pixel entries and returns ``hot[7:0]`` two cycles later. Each entry's
row, column and channel are taken in the same cycle and decoded into
``hot_found`` before the second register, so an entry that is rewritten
meanwhile acts as the old or the new word, never as a mix. The position is
stable for the whole pixel, so ``ingress`` samples ``hot`` at the pixel
mark.

Clock gates
-----------

Release 2.0 clocks each bank of 4 bits or more through a ``clock_gate``,
with the bank's whole load condition of 1.1 as ``enable`` and ``scan_en``
as ``test_enable`` (Neva-FEP specification, section Clock gating). A bank
is a group of registers that load under one condition, the asynchronous
clear left aside. A narrower bank keeps its feedback mux, and a register
that loads in each cycle stays on its clock. The chip has 162 gates,
against 68 in 1.1: 56 in the lanes and 106 in the other units.
``fep_core`` now also passes ``scan_en`` to ``adc_rx``, ``ingress``,
``packetizer`` and ``spi_if``, whose ports are otherwise those of 1.1.

The tables give each gate's instance in its unit, the registers below it,
their bits per instance at ``LANES`` = 2, and its enable. Gates marked 1.1
existed in 1.1 with the same enable. No register was added, removed or
renamed for the gates.

Lane
~~~~

Each lane has 12 lane-wide gates and four in each of its channels
(``g_channel[j]``), 28 in all. In 1.1 it had only the accumulator gate
and the window gate of each channel.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Bits
     - Enable
   * - ``u_pixel_gate``
     - ``pixel_column``, ``center_column``, ``center_row``,
       ``pixel_frame``, ``center_allowed``, ``overscan_column``,
       ``bias_column``, and the ``done_*`` sums, counts and hot bit of each
       channel
     - 50 + 4 x 51
     - ``pixel_mark``
   * - ``u_schedule_gate``
     - ``launching``, ``next_channel``, ``launch_channel``
     - 5
     - ``pixel_mark``, or ``launching`` with ``spacing_count`` at 0
   * - ``u_bias_gate``
     - ``bias_hold``
     - 64
     - ``bias_capture``
   * - ``u_operand_gate``
     - ``multiplicand``, ``multiplier``
     - 42
     - ``launch_valid | stage_valid[1]``
   * - ``u_stage3_gate``
     - ``baseline_mean``, ``line_word``
     - 48
     - ``stage_valid[3]``
   * - ``u_stage4_gate``
     - ``difference``
     - 17
     - ``stage_valid[4]``
   * - ``u_stage5_gate``
     - ``corrected``, ``zero_pixel``
     - 20
     - ``stage_valid[5]``
   * - ``u_stage6_gate``
     - ``pixel``
     - 16
     - ``stage_valid[6]``
   * - ``u_stage7_gate``
     - ``line_din``, ``not_smaller``, ``split``, ``above_threshold``
     - 49
     - ``stage_valid[7]``
   * - ``u_buffer_gate``
     - ``event_buffer``
     - 160
     - ``stage_valid[7]`` with the buffer free, or a pop of the pending
       event
   * - ``u_word_gate``
     - ``event_word``, ``pop_count``
     - 35
     - a pop of the pending event, or an event found with none pending
   * - ``u_level_gate``
     - ``overscan_level`` of each channel
     - 4 x 17
     - ``frame_update | row_update``
   * - ``g_channel[j].u_baseline_gate``
     - ``baseline_sum``, ``baseline_count``
     - 25
     - any mark, or a baseline sample of the channel
   * - ``g_channel[j].u_signal_gate``
     - ``signal_sum``, ``signal_count``
     - 25
     - any mark, or a signal sample of the channel
   * - ``g_channel[j].u_overscan_gate``
     - ``overscan_sum``, ``overscan_seen``
     - 33
     - ``frame_update``, ``row_update``, or the channel in stage 5 on an
       overscan column
   * - ``g_channel[j].u_window_gate`` (1.1)
     - ``west``, ``center``
     - 96
     - the channel in stage 7

``event_pending`` keeps its mux on ``clk``. It has the load condition of
``u_word_gate``, but with the gate open in scan shift it set itself in
each cycle of the RTL's ``test_mode`` run, the packetizer popped a
packet every 8 cycles, and ``evt_tx`` failed its check that each packet
word is fetched in time. ``event_word`` and
``pop_count`` stay gated. The packetizer pops the six words in
consecutive cycles, so an open gate can only reload the header word and a
zero count while an event waits for its first pop, and the packet keeps
its length. The input stream registers, ``stage_valid`` and the stage
channels, the multiplier's product registers, the line buffer controls
and the bias request registers load in each cycle and stay on ``clk``.

Register file
~~~~~~~~~~~~~

``u_gate_config`` of 1.1, which clocked all configuration registers with
a select mux for each word, is replaced by one gate for each word.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Bits
     - Enable
   * - ``u_gate_access``
     - ``access_write``, ``access_address``, ``access_wdata``
     - 48
     - ``request_pulse``
   * - ``u_gate_event_threshold``, ``u_gate_split_threshold``,
       ``u_gate_overscan``, ``u_gate_pixel_loop``, ``u_gate_row_loop``,
       ``u_gate_stretch``, ``u_gate_tag_delay``
     - the register of that name (``event_threshold_stored``,
       ``split_threshold_stored``, ``overscan``, ...)
     - 15, 16, 25, 9, 10, 16, 6
     - a write to that register
   * - ``g_step[i].u_gate`` (1.1)
     - ``entry`` of sequencer step i, 32 gates
     - 32
     - a write to ``SEQ_STEP[i]``
   * - ``g_hot[i].u_gate`` (1.1)
     - ``entry`` of hot-pixel entry i, 16 gates
     - 23
     - a write to ``HOT_PIXEL[i]``
   * - ``u_gate_result``
     - ``bist_result``
     - 13
     - ``bist_done``
   * - ``u_gate_drop_count``
     - ``drop_count``
     - 32
     - pipeline reset or ``drop_pulse``
   * - ``u_gate_event_count``
     - ``event_count``
     - 32
     - pipeline reset or ``packet_start``
   * - ``u_gate_bias``
     - ``bias_select``, ``bias_spi_write``, ``bias_spi_column``,
       ``bias_spi_wdata``
     - 46
     - ``bias_start``, an SPI bias access outside BIST
   * - ``u_gate_read``
     - ``read_from_step``, ``read_from_hot``, ``read_step_word``,
       ``read_hot_word``, ``read_misc_word``
     - 98
     - ``read_access``
   * - ``u_gate_read_data``
     - ``spi_read_data``
     - 32
     - ``read_stage``, a bias read refused during BIST, or a finished bias
       read

``ctrl_stored`` (3 bits) sat below ``u_gate_config`` in 1.1 and is now on
``clk`` with its mux. ``reset_released``, ``refused``,
``status_bist_done``, ``overflow`` and ``bias_active`` are single bits with
a mux.

Other units
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Gate
     - Registers
     - Bits
     - Enable
   * - ``bias_map`` (each of 4)
     - ``u_gate_request``
     - ``spi_pending_write``, ``spi_pending_column``, ``spi_pending_data``
     - 42
     - ``spi_req``
   * - 
     - ``u_gate_read``
     - ``spi_rdata``
     - 32
     - ``ack_wait_2``
   * - ``adc_rx`` (``adc_clk``)
     - ``u_gate_pointer``
     - ``write_binary``, ``write_gray``
     - 8
     - ``write_enable``
   * - 
     - ``g_entry[i].u_gate``, 8 gates
     - ``fifo_entries[i]``
     - 19
     - ``write_enable`` with the write pointer at entry i
   * - ``spi_if`` (``spi_sck``)
     - ``u_gate_header``
     - ``header_count``
     - 5
     - ``~header_done``
   * - 
     - ``u_gate_word``
     - ``word_bit``
     - 5
     - ``header_done``
   * - 
     - ``u_gate_address``
     - ``address``
     - 15
     - the last address bit, a read word starting or a written word ending
   * - 
     - ``u_gate_request``
     - ``request_toggle``, ``request_write``, ``request_address``
     - 17
     - the last address bit of a read, a read word starting or a written
       word ending
   * - 
     - ``u_gate_wdata``
     - ``request_wdata``
     - 32
     - a written word ending
   * - ``evt_tx``
     - ``u_address_gate``
     - ``fifo_raddr``
     - 9
     - ``fetch``
   * - 
     - ``u_pointer_gate``
     - ``fifo_rptr``, ``fetch_index``
     - 13
     - ``flush | fetch``
   * - 
     - ``u_word_gate``
     - ``next_word``
     - 32
     - ``fetch_wait_2`` outside a flush
   * - 
     - ``u_byte_gate`` (1.1)
     - ``byte_index``, and ``tx_valid`` with its mux
     - 5
     - an ``evt_clk`` tick with a byte to send
   * - 
     - ``u_data_gate``
     - ``tx_byte``
     - 8
     - a packet start, or a tick inside a packet
   * - 
     - ``u_shift_gate``
     - ``shift_word``, ``crc``
     - 40
     - a packet start, or a tick inside a packet before bytes 21 and 22
   * - ``packetizer``
     - ``u_gate_busy``
     - ``busy_count``
     - 4
     - ``busy_count`` not 0, or an event pending
   * - 
     - ``u_gate_address``
     - ``next_address``
     - 9
     - ``busy_count`` at 0, or a pop
   * - 
     - ``u_gate_pointer``
     - ``fifo_wptr``
     - 10
     - ``fifo_rst_n`` low, or the sixth word of an event written
   * - ``sequencer``
     - ``u_gate_step`` (1.1)
     - ``next_marks``, and ``waiting`` with its mux
     - 3
     - ``step_enable``
   * - 
     - ``u_gate_step_update``
     - ``running``, ``step``, ``next_phases``, ``next_tag``
     - 20
     - ``step_enable`` with a step loaded or the table stopping
   * - 
     - ``u_gate_target``
     - ``step_loop``, ``step_target``
     - 7
     - ``step_enable`` with a step loaded
   * - 
     - ``u_gate_remaining``
     - ``remaining``
     - 8
     - ``step_enable`` with a step loaded, the table stopping, or a step
       running on
   * - 
     - ``u_gate_pixel``, ``u_gate_row``, ``u_gate_stretch``
     - ``pixel_count``, ``row_count``, ``stretch_acc``
     - 9, 10, 8
     - ``step_enable`` with a step loaded that counts for it (the end of a
       pixel loop or a row loop, or a step with ``stretch``), or with the
       table stopping
   * - ``ingress``
     - ``u_gate_read``
     - ``read_binary``, ``read_gray``, ``in_set``
     - 9
     - ``read_sample``
   * - 
     - ``u_gate_column``
     - ``column``
     - 9
     - a passed mark that clears or steps the column
   * - 
     - ``u_gate_row``
     - ``row``
     - 10
     - a passed mark that clears or steps the row
   * - ``mbist``
     - ``u_gate`` (1.1)
     - ``bist_done``, ``check_delay``, ``expect_delay``, ``bist_check``,
       ``bist_expect``, and the state machine with a mux on each of its
       registers (``state``, ``element``, ``second``, ``drain_count``, the
       BIST enables and ``bist_clear``)
     - 5 + 14
     - ``bist_start | bist_busy | bist_done``
   * - 
     - ``u_gate_address``
     - ``address``
     - 9
     - the clear pass, or a March operation that moves the address
   * - 
     - ``u_gate_operation``
     - ``bist_addr``, ``bist_data``
     - 10
     - the March state

In 1.1 the step state of ``sequencer`` sat below ``u_gate_step`` with a
mux on each register, the ``evt_tx`` shift, CRC and byte registers below
``u_byte_gate``, and the ``mbist`` state machine below its one gate. The
banks below a gate of 1.1 that reach 4 bits now have gates of their own,
and the narrower ones keep their mux below the 1.1 gate. The banks that
keep a mux outside the lanes and ``regs`` are ``spi_pending`` of each
bias map, ``channel`` of ``adc_rx``, ``header_done`` and ``read_frame`` of
``spi_if``, ``next_valid`` of ``evt_tx``, ``keep``, ``grant``,
``last_grant``, ``event_pop`` and ``word_count`` of the packetizer,
``sync_seen`` and ``tag_now`` of the sequencer, and ``set_tag``, ``armed``
and ``frame_count`` of ``ingress``. ``keep``, ``grant`` and
``last_grant`` hold 3 bits at ``LANES`` = 2 and more at 4 or 8 lanes, where
they still keep their mux. Synchronizers are never gated.
