Neva-FEP interface
==================

This page gives what a board, a host and a receiver see of Neva-FEP at its
pads and registers. It is complete enough to write a testbench from. Sizes
and rates are derived in the Neva-FEP specification.

Releases 1.0, 1.1, 2.0, 2.1, 2.1.1, 2.1.2, 2.2 and 2.3 have the same pads,
pad positions and registers, and behave alike apart from the SRAMs in scan
test (section Test mode) and three points of processing. Releases 2.2 and
2.3 do as this page says for the order of marks of steps that begin while
one sample set is read (section Tags and marks), and for the row and
column of an event center at row 1023 or column 511 and beyond (section
Row, column and frame numbers). Earlier releases take such marks in one
cycle, which can lose a row or a column step, and report such a center one
row or column back. Release 2.3 alone uses a hot-pixel entry that is
written while in use as one word (section Shared resources). Earlier
releases can, for one clk cycle, mask a pixel on the new entry's channel
at the old entry's row and column. ``ID`` reads the same value in all of
them. Since release 2.1 the same chip is also signed off with a 140 MHz
core clock (level ``neva_fep140``), where ``evt_clk`` and ``ccd_clk``
follow at 70 and 35 MHz. Clock rates on this page are those of the 115 MHz grade
(``neva_fep2``), and the Neva-FEP specification, section Clocks, gives
those of the other grade.

Pads
----

Every signal pad is a kit I/O cell. Inputs are ``sg13g2_IOPadIn``, outputs
``sg13g2_IOPadOut16mA``. The board drives inputs with the strength of a
``sg13g2_buf_4`` and loads every output with 10 pF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Clock
     - Function
   * - ``clk``
     - in
     - north
     - own
     - core clock, 115 MHz
   * - ``ccd_clk``
     - out
     - north
     - own
     - forwarded phase clock, clk / 4 (28.75 MHz)
   * - ``ccd_phase[11:0]``
     - out
     - north
     - ccd_clk
     - CCD clock phases, from the sequencer table
   * - ``adc_clk``
     - in
     - south
     - own
     - ADC port clock, 100 MHz, asynchronous to clk
   * - ``adc_sync``
     - in
     - south
     - adc_clk
     - high with the sample of channel 0
   * - ``adc_data[15:0]``
     - in
     - south
     - adc_clk
     - sample, unsigned; scan inputs 0 to 7 in test mode
   * - ``evt_clk``
     - out
     - south
     - own
     - forwarded event clock, clk / 2 (57.5 MHz)
   * - ``evt_valid``
     - out
     - south
     - evt_clk
     - high for every byte of a packet
   * - ``evt_data[7:0]``
     - out
     - south
     - evt_clk
     - packet byte; scan outputs 0 to 7 in test mode
   * - ``spi_sck``
     - in
     - west
     - own
     - SPI clock, up to 10 MHz, mode 0
   * - ``spi_cs_n``
     - in
     - west
     - spi_sck
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - west
     - spi_sck
     - SPI data in
   * - ``spi_miso``
     - out
     - west
     - spi_sck
     - SPI data out, 0 outside a read
   * - ``rst_n``
     - in
     - west
     - none
     - chip reset, active low, asynchronous
   * - ``test_mode``
     - in
     - west
     - none
     - 1 for scan test, 0 in use
   * - ``scan_en``
     - in
     - west
     - none
     - scan shift enable; 0 in use, because it holds every SRAM enable low
       and opens every clock gate
   * - ``frame_sync``
     - in
     - east
     - none
     - frame start request, asynchronous
   * - ``overflow``
     - out
     - east
     - none
     - event loss flag, asynchronous to the board

The pad list with every pad's place is in the Neva-FEP floorplan, section
Pads.

Port timing
~~~~~~~~~~~

All delays are at the pads, against the port's own clock at its pad.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
   * - ADC
     - ``adc_sync`` and ``adc_data`` valid from 4.5 ns to 11.0 ns after the
       rising edge of ``adc_clk`` (input delay 1.0 ns min, 4.5 ns max)
   * - Event
     - ``evt_valid`` and ``evt_data`` change after the rising edge of
       ``evt_clk`` and are valid 7.0 ns before the next one; the receiver
       samples on the rising edge
   * - CCD
     - ``ccd_phase`` changes after the rising edge of ``ccd_clk`` and is
       valid 14 ns before the next one
   * - SPI
     - ``spi_cs_n`` and ``spi_mosi`` are sampled on the rising edge of
       ``spi_sck`` (input delay 45 ns); ``spi_miso`` changes after the rising
       edge and is valid 40 ns before the next rising edge, so the host
       samples it on the rising edge as in mode 0
   * - Scan shift
     - every port at 20% of the 40 ns shift period, against ``clk``

ADC port
--------

The front-end board multiplexes the eight CCD outputs onto ``adc_data``,
one 16-bit unsigned sample per ``adc_clk`` cycle, channel 0 first.
``adc_sync`` is high with every channel 0 sample. The chip counts channels
from ``adc_sync``: the sample after a channel 0 sample is channel 1, and so
on up to 7. A sample set is the eight samples from channel 0 to channel 7.
A missing ``adc_sync`` lets the count wrap from 7 to 0 by itself, and an
early one restarts it at 0.

While the pipeline is in reset the port accepts nothing. Samples are
dropped, not queued.

Event port
----------

An event leaves as a packet of 24 bytes, one byte per ``evt_clk`` period,
with ``evt_valid`` high for all 24 and low between packets. ``evt_valid``
is never low inside a packet, except when ``rst_n`` is asserted. Packets
can follow back to back, so a receiver counts 24 bytes from the first valid
byte after idle, then continues with the next valid byte. At 57.5 MHz a
packet takes 48 clk cycles, so the port carries 2.40 M events/s.

Bytes are sent most significant byte first, and within the packet:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Content
   * - 0 to 2
     - ``{frame[1:0], channel[2:0], row[9:0], column[8:0]}`` of the center
   * - 3
     - split pattern ``{NW, N, NE, W, E, SW, S, SE}``, bit 7 first
   * - 4 to 21
     - the nine pixels of the 3x3 neighborhood, 16-bit two's complement,
       NW, N, NE, W, center, E, SW, S, SE
   * - 22 and 23
     - CRC-16 over bytes 0 to 21

The CRC uses the polynomial x^16+x^12+x^5+1 (0x1021), starts at 0xFFFF,
processes each byte most significant bit first, is not reflected and has no
final XOR. The ASCII string "123456789" gives 0x29B1.

North is row r-1 (the earlier row) and west is column c-1 (the earlier
column).

CCD port
--------

``ccd_phase[11:0]`` carries bits 11 to 0 of the current sequencer step.
The bits change only on a rising edge of ``ccd_clk``. During ``rst_n`` they
hold the phases of step 0. While the sequencer is stopped they follow the
current entry of step 0, so a write to ``SEQ_STEP[0]`` shows on the pins
within 12 clk cycles (three ``ccd_clk`` periods) of the word's last bit.

Status pins
-----------

``frame_sync`` is synchronized to clk by two flip-flops. A rising edge
starts a frame when the sequencer waits for one (``CTRL.wait_sync``). The
wait begins one clk cycle before the last period of the end-of-frame step
(``loop`` 3) starts on ``ccd_phase``, and a rising edge that comes before
the wait has begun is ignored. A high or low time must last at least three
clk cycles (26 ns) to be seen.

``overflow`` is the ``STATUS.overflow`` bit: it rises when the first whole
event is dropped and stays high until the host clears it or a soft reset
starts.

SPI
---

The host is an SPI master in mode 0 (clock idle low, data sampled on the
rising edge). A frame starts when ``spi_cs_n`` falls and ends when it rises.
All fields are sent most significant bit first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - ``read``: 1 for a read, 0 for a write
   * - 1 to 15
     - register address ``[14:0]``
   * - 16 to 23
     - turnaround byte; the host sends zeros, the chip ignores them
   * - 24 to 55
     - data word at the address
   * - 56 to 87, ...
     - further data words at the address plus 1, plus 2, ..., with 0x7FFF
       followed by 0x0000 in reads and writes alike

A write takes effect when the 32nd bit of a word has been received; a frame
that ends earlier leaves that word unwritten and keeps the words before it.
A read returns on ``spi_miso`` the word at the address, then at the next
addresses for as long as the host clocks. The chip samples the register
when the address is complete (bit 15) for the first word, and when the
first bit of the word before it is sent for each further word. ``spi_miso``
is 0 outside the data words of a read. ``spi_sck`` must be low when
``spi_cs_n`` falls and rises, and ``spi_cs_n`` must stay high for at least
200 ns between frames.

Writes to a read-only address and to an address that is not in the map are
ignored. Reads of an address that is not in the map return 0.

Register map
------------

Addresses are word addresses. Fields not listed read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4E460001
     - chip identity and revision
   * - 0x0001
     - ``CTRL``
     - RW
     - 0x00000001
     - [0] ``soft_reset``, [1] ``seq_run``, [2] ``wait_sync``
   * - 0x0002
     - ``COMMAND``
     - WO
     - 
     - [0] ``bist_start``, [1] ``clear_status``; each bit acts when written
       as 1, reads 0. With both bits in one word, ``clear_status`` acts
       first, so a refused ``bist_start`` leaves ``refused`` set.
   * - 0x0003
     - ``STATUS``
     - RO
     - 0x00000001
     - [0] ``pipe_reset``, [1] ``bist_busy``, [2] ``bist_done``,
       [3] ``bist_fail``, [4] ``refused``, [5] ``overflow``
   * - 0x0004
     - ``BIST_RESULT``
     - RO
     - 0
     - [12:0] one fail bit for each SRAM, see below
   * - 0x0005
     - ``DROP_COUNT``
     - RO
     - 0
     - [31:0] whole events dropped, wraps at 2^32
   * - 0x0006
     - ``EVENT_COUNT``
     - RO
     - 0
     - [31:0] packets started on the event port, wraps at 2^32
   * - 0x0008
     - ``EVENT_THRESHOLD``
     - RW
     - 0x00000100
     - [14:0] event threshold, unsigned
   * - 0x0009
     - ``SPLIT_THRESHOLD``
     - RW
     - 0x00000040
     - [15:0] split threshold, two's complement
   * - 0x000A
     - ``OVERSCAN``
     - RW
     - 0
     - [8:0] ``start`` column, [18:16] ``log2_length`` (1 to 128
       columns), [24] ``enable``
   * - 0x000B
     - ``PIXEL_LOOP``
     - RW
     - 0
     - [8:0] pixel loop count minus 1
   * - 0x000C
     - ``ROW_LOOP``
     - RW
     - 0
     - [9:0] row loop count minus 1
   * - 0x000D
     - ``STRETCH``
     - RW
     - 0
     - [7:0] ``add``, [15:8] ``modulus``
   * - 0x000E
     - ``TAG_DELAY``
     - RW
     - 0
     - [5:0] delay of tags and marks, in clk cycles
   * - 0x0010 to 0x001F
     - ``HOT_PIXEL[0..15]``
     - RW
     - 0
     - [8:0] column, [18:9] row, [21:19] channel, [31] ``valid``
   * - 0x0020 to 0x003F
     - ``SEQ_STEP[0..31]``
     - RW
     - 0
     - sequencer step, see below
   * - 0x1000 to 0x17FF
     - ``BIAS[map][column]``
     - RW
     - none
     - address bits [10:9] select the map, [8:0] the column; [15] flag and
       [14:0] bias of the even channel, [31] flag and [30:16] bias of the
       odd channel

``STATUS.pipe_reset`` is 1 while the processing pipeline is held in reset.
``clear_status`` clears ``refused``, ``overflow`` and ``bist_done``; the
pin ``overflow`` follows.

BIST result bits: [7:0] line buffers of channels 7 to 0, [11:8] bias maps 3
to 0, [12] the event FIFO.

Bias map entries are not reset. Map b serves channels 2b and 2b+1. The
bias is 15-bit two's complement, and a flag of 1 marks the column of that
channel bad.

Sequencer step
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [11:0]
     - ``phases``
     - values of ``ccd_phase[11:0]`` during the step
   * - [13:12]
     - ``tag``
     - 0 discard, 1 baseline, 2 signal, 3 discard
   * - [14]
     - ``pixel_mark``
     - the pixel ends where the step starts
   * - [15]
     - ``row_mark``
     - a row starts where the step starts
   * - [16]
     - ``frame_mark``
     - a frame starts where the step starts
   * - [17]
     - ``stretch``
     - the step may be stretched by one period
   * - [24:18]
     - ``duration``
     - length minus 1, in ccd_clk periods (1 to 128)
   * - [29:25]
     - ``target``
     - step to jump to
   * - [31:30]
     - ``loop``
     - 0 next step, 1 pixel loop, 2 row loop, 3 end of frame

The sequencer stands at step 0 while ``CTRL.seq_run`` is 0. When it is set,
the sequencer runs the table from step 0, whose first period begins on
``ccd_phase`` within 13 clk cycles of the last bit of the ``CTRL`` write.
At the end of each step it goes on as ``loop`` says:

- 0: to the next step (step 31 is followed by step 0).
- 1: if the pixel counter is below ``PIXEL_LOOP``, it adds one and jumps to
  ``target``; otherwise it clears the counter and goes to the next step.
- 2: the same with the row counter and ``ROW_LOOP``.
- 3: to ``target``, and if ``CTRL.wait_sync`` is 1, it first holds the
  step's phases until a rising edge of ``frame_sync``. The target step then
  begins on ``ccd_phase`` within 10 clk cycles of the edge.

Each time a step with ``stretch`` set starts, the stretch accumulator adds
``STRETCH.add``. If the sum reaches ``STRETCH.modulus`` or more, the
modulus is subtracted and the step lasts one period longer. With add 4 and
modulus 5, four pixels of every five get the extra period, so a 36-period
pixel averages 36.8 periods (1,280 ns). A modulus of 0 turns stretching
off. Clearing ``seq_run`` stops the table at the end of the current step,
returns it to step 0 and clears the counters and the accumulator. During a
``frame_sync`` wait, clearing ``seq_run`` returns the table to step 0 at
once, and step 0 is on ``ccd_phase`` within 13 clk cycles of the last bit
of the write. Clearing ``wait_sync`` does not end the wait.

Tags and marks
~~~~~~~~~~~~~~

The tag of the current step and its marks are delayed by ``TAG_DELAY`` clk
cycles, to match the board's latency from a phase change to the sample at
the ADC port. A sample set takes the delayed tag that is current when its
channel 0 sample is read from the ingress FIFO. A mark applies between the
sample sets before and after it. Marks of different steps apply in the
order of the steps, also when several steps of one period begin while one
sample set is read. Each step with marks takes one clk cycle of the sample
stream, so at 115 MHz no more than five steps with marks may follow each
other at one period each, and a longer run of them must average two periods
a step, or the ingress FIFO overflows and samples are lost. At 140 MHz
one-period steps with marks may follow each other without limit. The marks
of one step apply together, and a pixel mark then ends its pixel before a
row or frame mark of the same step starts a row or frame.

Processing
----------

Each channel is processed alone. The following rules define every output
value; the reference model follows them bit for bit.

Correlated double sampling
~~~~~~~~~~~~~~~~~~~~~~~~~~

For each channel the baseline samples and the signal samples of a pixel
are summed separately. Each count stops at 16: later samples with that tag
in the same pixel are not added. At the pixel mark the pixel is finished:

- A mean is ``(sum * R[n] + 2^20) >> 21``, where ``n`` is the count and
  ``R[n] = round(2^21 / n)``, rounded half up (``R[1] = 2097152``,
  ``R[3] = 699051``, ``R[16] = 131072``). For equal samples it is exact.
- The difference is ``baseline mean - signal mean``, 17-bit two's
  complement.
- If either count is 0 the pixel is invalid. It is stored as 0 and is never
  an event center.

A row mark and a frame mark clear the sums without finishing a pixel.

Row, column and frame numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The column of a pixel is the number of pixel marks since the last row or
frame mark, counted from 0. The row is the number of row marks since the
last frame mark, counted from 0. The frame number is the number of frame
marks since the pipeline left reset, minus one, modulo 4, so the first frame
after a reset is frame 0. Column and row numbers saturate at 511 and
1023, for the pixels and for the event centers alike, so a center at row
1023 or later is reported at row 1023.

Overscan and correction
~~~~~~~~~~~~~~~~~~~~~~~

With ``OVERSCAN.enable`` set, columns ``start`` to ``start + 2^log2_length
- 1`` are overscan. The overscan mean of a row is the mean of the
*differences* (before any bias or overscan subtraction) of the valid pixels
in those columns: ``(sum + 2^(L-1)) >>> L`` for ``L = log2_length`` (the
sum itself for L = 0), where an invalid pixel adds 0. The mean is taken at
the row mark that ends the row and is used for the whole next row of that
channel. It is 0 for the first row of a frame, for a row before which the
overscan columns were not all seen, and when overscan is disabled.

The corrected pixel is ``difference - bias - overscan mean``, saturated to
the 16-bit two's complement range. The bias is that of the pixel's channel
and column. The host loads bias maps with the column-to-column offsets
only, because the common offset is removed by the overscan mean.

A pixel is masked when its column's flag is set in the bias map of its
channel, or when a valid ``HOT_PIXEL`` entry matches its channel, row and
column. A masked pixel is stored as 0.

Events
~~~~~~

Pixels are taken in a 3x3 window of rows r-2 to r and columns c-2 to c,
centered on (r-1, c-1), as pixel (r, c) is finished. The center is an event
when all of these hold:

- it is above ``EVENT_THRESHOLD`` (strictly greater, as a signed value),
- it is greater than or equal to each of its eight neighbors,
- its row is 1 or more and its column is 1 or more,
- the window lies inside the image: the columns c-2 to c are below
  ``OVERSCAN.start`` when overscan is enabled, and pixel (r, c) exists (so
  the last row and the last column of the frame are never centers).

Masked and invalid pixels are 0 and are also 0 as neighbors, so with a
threshold of 0 or more they are never centers. The split pattern has a 1
for each neighbor strictly greater than ``SPLIT_THRESHOLD``.

Event FIFO and overflow
~~~~~~~~~~~~~~~~~~~~~~~

Lanes hand finished events to the packetizer, which takes them round robin
and writes each into the event FIFO as six 32-bit words. The FIFO holds 85
events. When a lane's event finds fewer than six free words, the whole event
is dropped, ``DROP_COUNT`` adds one and ``overflow`` is set. Which lane's
events are dropped while the FIFO is full is not defined, and the lanes
need not get equal shares of the port. In the flood workload (Neva-FEP
specification, section Throughput), once the FIFO has filled, channels 4
to 7 get about half as many packets as channels 0 to 3. A packet is
started only when all six of its words are in the FIFO, and it is sent
whole.

Events of one channel leave in the order in which they were found. Events
of different lanes found close together can leave in either order.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Scope
     - Minimum length
     - Ports meanwhile
   * - ``rst_n`` low
     - every flip-flop of every clock domain, registers to their reset
       values
     - 100 ns
     - ``evt_valid``, ``evt_data``, ``spi_miso``, ``overflow`` 0;
       ``ccd_clk`` and ``evt_clk`` stopped low; ``ccd_phase`` 0; ADC and SPI
       accept nothing
   * - ``CTRL.soft_reset`` = 1
     - the processing pipeline: ADC capture, ingress, lanes, packetizer,
       event FIFO, event transmitter, ``DROP_COUNT``, ``EVENT_COUNT``,
       ``overflow``; registers, tables, bias maps and the sequencer keep
       running
     - none; the chip holds the pipeline until its own handshakes end
     - ADC samples dropped; ``evt_valid`` 0 once the packet in flight has
       ended
   * - ``spi_cs_n`` high
     - the SPI frame logic
     - 200 ns
     - ``spi_miso`` 0

After ``rst_n`` rises, clk-domain logic leaves reset within 3 clk cycles,
the ADC domain within 3 adc_clk cycles and the divided clocks start within
6 clk cycles. An SPI frame may start 100 ns after ``rst_n`` rises, and the
first frame works.

``CTRL.soft_reset`` is 1 after ``rst_n``. When the host sets it:

1. ADC capture stops at once and the lanes, ingress and packetizer clear.
2. The event transmitter finishes the packet in flight with its own data,
   then clears the event FIFO. A packet whose first byte leaves within
   7 clk cycles of the last bit of the ``CTRL`` write can still be the
   packet in flight, and it is sent whole. No later packet from before the
   reset starts.
3. The pipeline stays in reset (``STATUS.pipe_reset`` = 1) while the bit is
   1, while BIST runs, and until both the ADC side and the event side have
   acknowledged their reset.
4. After release, ingress discards every sample and mark until the next
   frame mark, so no event is reported from a partial frame.

Memory BIST
-----------

Writing ``COMMAND.bist_start`` while ``STATUS.pipe_reset`` is 1 and no BIST
runs starts a March C- test on all 13 SRAMs at once: {up w0; up r0 w1;
up r1 w0; down r0 w1; down r1 w0; up r0}, with data words 0x00000000 and
0xFFFFFFFF, 5,120 clk cycles. ``bist_busy`` is 1 for 5,125 clk cycles, the
5,120 of the test with one cycle before it and four after it. At the end
``bist_done`` is set, ``BIST_RESULT`` holds a fail bit for each SRAM and
``bist_fail`` is their OR. Writing ``bist_start`` at any other time sets
``refused`` and changes nothing.

While BIST runs, the pipeline is held in reset whatever ``soft_reset`` says,
and SPI accesses to the bias maps are refused: a write is dropped, a read
returns 0, and ``refused`` is set. BIST overwrites every line buffer, bias
map and the event FIFO, so the host reloads the bias maps before it clears
``soft_reset``.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Meeting requests
     - Outcome
   * - SPI bias access and a lane's bias read in one cycle
     - the lane reads first and sees the old word; the SPI access follows
       within 4 clk cycles
   * - SPI write and read of one register in consecutive frames
     - in order: a read returns the last write
   * - SPI write to a hot-pixel entry in use
     - the new entry is used for every pixel whose pixel-mark step begins on
       ``ccd_phase`` after the word's last bit, the pixel in progress
       included. A pixel that ends up to ``TAG_DELAY`` plus 12 clk cycles
       earlier (13 at 140 MHz) can use either entry.
   * - SPI write to a sequencer entry in use
     - a step whose first period begins 9 clk cycles or more after the
       word's last bit uses the new entry, and an earlier step either entry,
       always whole
   * - two lanes with an event in one cycle
     - round robin; both are kept if the FIFO has room, and otherwise either
       can be dropped
   * - an event and a full FIFO
     - the event is dropped whole and counted
   * - ``bist_start`` with the pipeline running, or during BIST
     - refused, ``refused`` set, nothing else changes
   * - bias access during BIST
     - refused, ``refused`` set
   * - ``soft_reset`` in the middle of a packet
     - the packet is finished with its own data, then the FIFO is cleared
   * - ``clear_status`` and a new drop in one cycle
     - ``overflow`` stays set

Test mode
---------

``test_mode`` is 1 for scan test only. While it is 1, ``clk`` clocks every
flip-flop: ``adc_clk`` and ``spi_sck`` are replaced by ``clk`` inside the
chip, and ``ccd_clk`` and ``evt_clk`` carry ``clk``. The eight scan chains
enter on ``adc_data[7:0]`` and leave on ``evt_data[7:0]``. With ``scan_en``
at 1 they shift, and with ``scan_en`` at 0 every flip-flop takes its
functional input (capture). A register that loads only under a condition
keeps its value in a capture cycle in which the condition is false. In
release 2.0 most such registers are clocked through a clock gate, which
``scan_en`` opens in shift and which follows its enable in capture, so a
capture cycle leaves each register with the value it would have in 1.1.

Every reset follows ``rst_n`` directly in test mode, without the reset
synchronizers. ``rst_n`` low clears every flip-flop as in use. While
``rst_n`` is high, the ADC capture, the pipeline (ingress, lanes and
packetizer) and the SPI frame logic are out of reset whatever
``CTRL.soft_reset``, BIST and ``spi_cs_n`` say, and they run on ``clk``
from the state they are in. Test mode itself clears nothing. A pulse on
``test_mode`` with ``rst_n`` high and ``scan_en`` at 0 leaves the
registers, ``STATUS``, ``DROP_COUNT``, ``EVENT_COUNT`` and ``overflow`` as
they were, apart from what the pipeline does meanwhile, which is nothing
once the sequencer stands or holds and every event has been sent. When
``test_mode`` falls, the resets of use apply again at once, so with
``CTRL.soft_reset`` at 1 the ADC capture and the pipeline return to reset.

Because ``spi_cs_n`` no longer clears the SPI frame logic, that logic takes
``spi_mosi`` at every ``clk`` edge from the moment ``test_mode`` rises, as
in a frame. The first word is complete at the 56th edge, so a shorter pulse
with ``spi_mosi`` at 0 makes no register access and keeps ``spi_miso`` at 0.
When ``test_mode`` falls, ``spi_cs_n`` clears the frame logic again, so
``spi_cs_n`` must be high at that moment and stay high for 100 ns after
it, as after ``rst_n``. A frame that starts earlier continues from the bits
taken in test mode.

SRAMs in scan test
~~~~~~~~~~~~~~~~~~

Since release 1.1 every SRAM enable, ``A_MEN`` and ``B_MEN`` of the macros
and the BIST enables, is held low while ``scan_en`` is 1. Shift therefore
neither reads nor writes a macro, and the line buffers, bias maps and event
FIFO keep their contents through it. Capture is not covered: with
``scan_en`` at 0 the enable logic drives the macros from the captured
flip-flops as in use, so a capture cycle can read or write any macro. A
test that must keep the bias maps asserts ``rst_n`` before ``scan_en``
falls, so that no capture cycle starts from a shifted state.

Release 1.0 did not hold the enables. Scan data in the enable registers
drove them during shift, so the macros were read and written at random and
shift overwrote the line buffers, bias maps and event FIFO. After scan test
of a 1.0 chip the host reloads the bias maps.
