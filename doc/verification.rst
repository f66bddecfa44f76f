Neva-FEP verification
=====================

Neva-FEP is verified at its pads by one self-checking testbench,
``neva_fep_tb``, written from the Neva-FEP interface alone. It plays the
front-end board, the SPI host and the event receiver, and compares every
packet with a reference model, ``fep_model``. Nothing in the bench looks
inside the chip, so the same bench runs on the RTL and on every netlist.
A second, smaller bench checks the lane's arithmetic on its own (see Lane
bench below).

Release 2.0 was verified with the bench of release 1.1, which was locked
for 2.0. It differs from the bench of 1.0 in three runs, ``test_mode``,
``resets`` and ``marks``, as their rows under Runs give, and did not change
during the power work, so that work could not change what is tested. All
12 runs pass on the 2.0 RTL. Since then the bench in ``tb/`` has taken the
read index check at the end of ``flood36`` and derives its timing from the
clock period, for the 140 MHz speed grade (section Timing derived from the
clock period). At 115 MHz it drives every pin as the locked bench did, apart
from the added end of ``flood36``. What 2.0 adds is checked beside the bench:
an equivalence run of the 2.0 RTL against the 1.1 RTL, a capture through
the clock gates in the scan shift simulation, and the power-grid check's
handling of gated clocks (sections Equivalence with release 1.1 and Checks
beside the bench).

Testbench
---------

The bench has six parts, all in ``tb/``.

Clocks
  ``clk`` runs at the period that sign-off passes as ``+period_ns``
  (8.696 ns). ``adc_clk`` runs 0.13% to 0.39% slow of 100 MHz, depending on
  the seed, so its phase against ``clk`` drifts through every value during a
  run. ``+adc_ppm=N`` sets the offset instead, in parts per million, and a
  negative value makes the clock faster than 100 MHz.

Board
  The board model watches ``ccd_phase`` and produces the eight CCD outputs.
  A channel shows its pixel's baseline level while phase bit 0 is high and
  its signal level while bit 1 is high, and random values at all other
  times. The board sees ``ccd_phase`` late by ``TAG_DELAY`` minus the
  nominal tag delay (14 clk cycles at 115 MHz), so that its latency follows
  the register. Bits 2, 3 and 4 step
  the board's column, row and frame the same way the pixel, row and frame
  marks step the chip's. The eight channels are
  sampled together at the start of each sample set and sent during the next
  one, with ``adc_data`` changing 1.0 to 4.5 ns after ``adc_clk`` rises.
  In the processing run one ``adc_sync`` in 16 is left out. A window level
  can also swing, one sample set above it and the next below it, as
  described under Board timing and tag delay.

SRAM models
  Both macros are simulated by the project's own models, which read and
  write as the kit's functional models do, and which are also given to
  sign-off for the netlists. ``+sram_faultN=FRAGMENT:ADDRESS:BIT:VALUE``
  sticks one bit of one word at VALUE in every macro whose hierarchical
  name contains FRAGMENT, from the end of the BIST run before the Nth to
  the end of the Nth. The name is compared without backslashes and spaces,
  so ``g_bias[2]`` finds the same macro in the RTL and in a flat netlist.
  A read of that word returns the stuck bit, and a write that also reads
  returns the written word, as the kit's model does. A BIST run counts only
  once ``BIST_EN`` has been high for 4,096 cycles, so that a random start
  state that sets it before reset counts for nothing. ``make sram-models``
  runs each model beside the kit's on the same random pins and finds no
  difference, and the ``bist`` run passes on the final netlist with the
  kit's models (section Timed simulation).

SPI host
  Mode 0 at 10 MHz. ``spi_mosi`` and ``spi_cs_n`` change on the falling
  edge, ``spi_miso`` is sampled just before the rising edge and must be 0
  outside the data words of a read, and ``spi_cs_n`` stays high for the
  minimum of 200 ns between frames. A frame can be cut after any bit, or
  have its last edge held until a chosen byte of a packet is on the event
  port.

Event receiver
  It samples ``evt_valid`` and ``evt_data`` on the rising edge of
  ``evt_clk``, counts 24 bytes from the first valid byte after idle, fails
  on ``evt_valid`` low inside a packet, checks the CRC and compares the
  packet with the head of the model's list for its channel. Where drops are
  expected it may skip entries of that list, and the skipped and missing
  events must then equal ``DROP_COUNT``.

Sequencer check
  On each falling edge of ``ccd_clk`` the bench compares ``ccd_phase`` with
  the model's walk of the table: step order, loops, durations and the
  stretch. A step that ends a frame may hold for any time while
  ``CTRL.wait_sync`` is 1. Every step carries its own number in phase bits
  10 to 6, so that no two steps in a row look alike.

The reference model follows the processing rules of the Neva-FEP interface,
section Processing, bit for bit: CDS means with ``R[n]``, the difference,
overscan mean, bias, masking, saturation, the 3x3 event rule, the split
pattern, packet bytes and the CRC-16. It also walks the sequencer table.
At time 0 of every run it checks itself against the CRC check value 0x29B1,
against ``R[1]``, ``R[3]`` and ``R[16]``, and against a worked 4x4 example
of one event whose 24 bytes were computed by hand.

Board timing and tag delay
--------------------------

A phase change reaches the first channel 0 sample that it affects 83 to
163 ns later at the ADC port (up to one set of 80 ns to the next sample and
hold, one set to send it). We set ``TAG_DELAY`` to 14 clk cycles (122 ns),
the middle of that range. Each tagged window is framed by two discard
periods (70 ns) on each side during which the board already or still shows
the window's level, so a tagged sample never catches a level change as long
as the chip's own latency from the pad to its ingress stays within about
60 ns of what the tag delay assumes.

The count of a window cannot be forced at the pads, since ``adc_clk`` is
asynchronous, but whether it is 0 decides validity, and the tables make it
either certainly 0 or certainly 1 or more. Only the least count is known:
a 12-period window (417 ns) holds 5 or 6 sample sets of 80 ns, and a
window of 37 periods or more holds at least 16, so its count is exactly 16.

The samples of a window therefore differ only in a way that leaves the
mean at the window's level for every count that the window can have. The
board adds a swing to the level in one sample set and subtracts it in the
next. An even count then sums to exactly count times the level, and an odd
count is off by one swing, which rounds away while the swing is less than
half the count. The bench checks this for every pixel when it builds the
image, for both parities and every count from the least one to 16, and
lowers the swing until it holds. The processing and marks runs use a swing
of 2 in the 12-period windows (least count 5) and up to 20,000 in the
37-period and 46-period windows of the second processing frame, where the
count is always 16 and any swing is exact. The one- and two-set windows
keep a flat level. Windows with arbitrary samples and every count from 0
to 20 are left to the lane bench.

The marks run sets ``TAG_DELAY`` to other values, up to the largest (63
cycles, 548 ns). The board then delays its view of the phases by the
difference, 7 cycles (61 ns) for a tag delay of 21 for example, so the
margins above stay the same. Tags and marks then also pass the taps and
stages of the delay line that 14 cycles never use. Since 1.1 the marks runs
narrow the guards to one period and add 39 ns to the board's latency, for
the reason given in their row under Runs.

Sequencer tables
----------------

Both tables start a frame with a frame mark (step 0) and end it with a step
that waits for ``frame_sync``, so the bench starts every frame itself.

.. list-table::
   :header-rows: 1

   * - Table
     - Row
     - Pixel
   * - flood
     - one pixel loop, then a row mark
     - 36 periods: 12-period baseline and signal windows with two guard
       periods on each side, a transfer step that takes the stretch, and a
       pixel-mark step
   * - directed
     - pixel loop A, a pixel with a baseline window only, pixel loop B, a
       pixel with a signal window only, then a row mark
     - as in the flood, with per-frame window lengths (3, 12, 37 or 46
       periods); short windows are padded to 36 periods

The two single-window pixels give every row of the directed table two
invalid columns, one inside the image and one at its end. Every other pixel
lasts at least 36 periods at 115 MHz, the shortest pixel the lanes are
budgeted for. The single-window pixels are shorter, 34 periods (136 clk
cycles) at 115 MHz and 42 periods (168 clk cycles) at 140 MHz. The runs
pass with them, but no run shows a valid pixel shorter than 36 periods.

In the marks run the last pixel-mark step, the row-mark step and the step
that ends the frame last one period each. With ``CTRL.wait_sync`` at 0 the
next frame mark then comes three periods (12 clk cycles) after the last
pixel mark of a frame, while the lanes are still finishing that pixel. The
gap from the last pixel mark of a row to the first of the next row stays at
36 periods. Since 1.1 the marks run's pixels also have guards of one period
instead of two on each side of a window, and the transfer step takes the
four periods so freed, so a pixel still lasts 36 periods.

Timing derived from the clock period
------------------------------------

The 140 MHz speed grade runs ``clk`` at 7.1427 ns instead of 8.6955 ns,
with the same RTL, the same ADC port and the same board. The bench
therefore takes every length that depends on ``clk`` from ``+period_ns``.
A few quantities are fixed in ns by the board, the ADC and the pixel rate,
and at time 0 the bench turns them into clk cycles and ``ccd_clk``
periods. A length that must last at least so long is rounded up, the pixel
is rounded down so that the rate stays at 6.25 Mpixel/s or more, and a
length that nothing bounds goes to the nearest period. Each conversion
allows 10\ :sup:`-6` of a period for rounding error. At 8.6955 ns the bench
computes exactly the values that the locked bench had as constants, and the
other sections of this page give the values at 115 MHz.

.. list-table:: Sources in ns
   :header-rows: 1

   * - Source
     - Value
     - Origin
   * - board latency
     - 123 ns
     - middle of the 83 to 163 ns from a phase change to the first channel 0
       sample that it affects (section Board timing and tag delay)
   * - sample latency
     - 100 ns
     - ten ``adc_clk`` periods from sample and hold to the ingress FIFO: the
       set is sent one set later, captured one period after that and
       written in the next
   * - sample set
     - 80.32 ns
     - eight ``adc_clk`` periods at the slowest clock of the runs (0.4% slow)
   * - five pixels
     - 6,400 ns
     - one stretch pattern of five pixels at 6.25 Mpixel/s
   * - short steps
     - 70 ns
     - mark, hold and shortest transfer steps, whose length no rule bounds
   * - frame and row steps
     - 140 ns
     - longer than a set and a clk cycle, so that each empty row of the
       processing run brings its row mark to ingress in a set of its own
   * - single windows
     - 140 ns
     - the one window of a single-window pixel, which holds one or two sets

The tag path is ``TAG_DELAY`` + 4 clk cycles from a phase change to
ingress (the delay line, its three capture cycles and the output register),
and the channel 0 sample of a set is read two or three cycles after its
FIFO write. A set therefore takes the tag of the phases ``TAG_DELAY`` + 2
to ``TAG_DELAY`` + 3 clk cycles less 100 ns before the board sampled it,
39 to 48 ns at 115 MHz and 36 to 43 ns at 140 MHz. Guards cover the longer
lag with 5 ns to spare. The marks run delays the board by the shorter lag,
taken to whole ns, which keeps the 39 ns of the locked bench.

.. list-table:: Settings that depend on the clock period
   :header-rows: 1

   * - Setting
     - Rule
     - 8.6955 ns
     - 7.1427 ns
     - Holds while
   * - nominal ``TAG_DELAY``
     - 123 ns in clk cycles, to the nearest
     - 14
     - 17
     - the marks run's steps above it fit the 6-bit field
   * - ``TAG_DELAY`` of the marks run
     - nominal + 7 and 63 (seed 1), nominal + 26 and nominal + 38 (seed 2)
     - 21, 63, 40, 52
     - 24, 63, 43, 55
     - nominal + 38 stays below 63, so from 5.02 ns up
   * - board lag of the marks run
     - (``TAG_DELAY`` + 2) clk cycles less 100 ns, to whole ns
     - 39 ns
     - 36 ns
     - one-period guards pass with the lag moved by -30 to +30 ns at
       115 MHz and by -25 to +20 ns at 140 MHz
   * - guard
     - at least the longer lag and 5 ns, in ``ccd_clk`` periods
     - 2 (70 ns)
     - 2 (57 ns)
     - it fits the pixel (see transfer)
   * - pixel and stretch
     - 6,400 ns in whole periods, divided by 5 for the pixel, the remainder
       as ``STRETCH.add`` over modulus 5
     - 184 periods, 36 and add 4
     - 224 periods, 44 and add 4
     - the pixel keeps the lanes' 144 clk cycles, so up to 8.888 ns. The
       remainder is always below the modulus.
   * - window
     - at least 5 sets
     - 12 (417 ns)
     - 15 (429 ns)
     - swing 2 stays exact for every count from 5
   * - long window, processing frame 1
     - at least 16 sets
     - 37
     - 45
     - its count is always 16
   * - full window, processing frame 1
     - 20 sets of 80 ns, to the nearest period
     - 46
     - 56
     - at most 128 periods, so from 3.113 ns up
   * - short window, processing frame 2
     - at least 1 set
     - 3
     - 3
     - it holds at most two sets while ``ccd_clk`` is shorter than 79 ns
   * - frame step of the read index check
     - at least 17 sets, the 16 of the ramp and one to spare
     - 40
     - 48
     - at most 128 periods
   * - single window
     - 140 ns, to the nearest period
     - 4
     - 5
     -
   * - mark, hold and shortest transfer steps
     - 70 ns, to the nearest period
     - 2
     - 2
     -
   * - frame and row steps, empty rows
     - 140 ns, to the nearest period, the empty row as that less one and a
       one-period loop step
     - 4 (3 + 1)
     - 5 (4 + 1)
     - an empty row lasts longer than a set and a clk cycle
   * - transfer
     - the pixel less the mark step, four guards and both windows, and at
       least a short step
     - 2
     - 4
     - mark step, guards and windows leave room for it
   * - pad of a single-window pixel
     - the pixel less two mark steps, a guard and the single window
     - 26
     - 33
     -
   * - BIST of the ``bist`` run
     - 5,120 clk cycles
     - 44.5 us
     - 36.6 us
     - it outlasts the 31.6 us from ``bist_start`` to the ``STATUS`` read
       of the seventh SPI frame, so from 6.172 ns up
   * - clear of ``overflow`` in ``flood36``
     - written from column 4 to 8 of a row, once ``overflow`` is set
     - at once (column 7)
     - column 4 of the next row
     - see below

Waits that count clk cycles keep their counts, because the chip counts
them: the 48 clk cycles of a packet in ``soft_reset_in_packet``, the clk
offsets of the reset crossings, the ``test_mode`` pulse of 40 cycles
(below the 56 at which the SPI frame logic completes a word), the scan
shift of 400 cycles and the BIST limits of 5,120 cycles. Waits and
watchdogs in ns stay in ns, because frames, SPI frames and sample sets
last the same time at every period.

The derivation holds for clk periods from 6.172 to 8.888 ns. Above
8.888 ns five pixels in 6,400 ns give less than 36 periods a pixel, below
the lanes' 144 clk cycles, so the chip cannot reach 6.25 Mpixel/s. Below
6.172 ns BIST ends before the ``bist`` run has made its seven SPI frames
during it. Looser bounds lie below, at 5.02 ns for the marks run's tag
delays and at 3.113 ns for the 128 periods of a step. The bench checks
each bound at time 0 and stops with ``BENCH FAIL`` outside the range, for
example at 6.17 ns::

    BENCH FAIL 0.0 ns: period_ns 6.1700: BIST takes 31.59 us, less than the 31.60 us of SPI frames that the bist run makes during it

Two checks of the locked bench depended on the period by chance and were
changed without any change at 8.6955 ns. The ``flood36`` run cleared
``overflow`` at the first drop of a frame and expected a drop within the
next 2 us. Below 6.67 ns that first drop comes late in a row, and the clear
falls on the next row's first pixels, which find no event while the port
drains the FIFO. The run now clears from column 4 to 8 of a row, which is
where the first drop comes at 8.6955 ns. The check that ``spi_miso`` is 0
between frames sampled both pins on the clk edge itself, and at 8.0 ns
an edge fell in the same instant as the rise of ``spi_cs_n``. It now
samples them just before the edge, as the event receiver does.

``make bench-compare`` shows it run by run. It binds a pad-level trace into
the bench (``tests/bench_compare``): every SPI frame with its address and
data, so every register write and sequencer table word, every packet with
its CRC, the ADC stimulus and the ``ccd_phase`` changes as running CRCs,
and the ``FIGURE`` lines. At 8.6955 ns all 12 runs of ``tb/`` are equal to
those of the 2.0 bench with the read index check applied
(``tests/bench_compare/ingress_read_reset.patch``), with and without their
times. Against the 2.0 bench alone, 11 runs are equal and ``flood36`` is
equal up to the 2.0 run's end at 779 us, after which the read index check
follows (run record Sign-off runs, section Bench of release 2.1). A copy
of the bench with one ADC sample flipped makes that run alone differ
(``make bench-compare-fault``). All 12 runs pass at 8.6955 and 7.1427 ns
in Verilator and in the four-state simulator, and in Verilator at 8.0 and
7.5 ns and at 16 more periods from 6.172 to 8.888 ns. ``flood36`` passed
at every 0.01 ns from 6.172 to 8.882 ns with the first count of the read
index check (652), and with 649 at the nine periods of the sweep below.

.. list-table:: Flood figures
   :header-rows: 1

   * - Figure
     - 8.6955 ns
     - 7.1427 ns
   * - ``pixel_rate_mpix`` (workload)
     - 6.2501
     - 6.2501
   * - ``event_cycles`` (workload)
     - 48.00
     - 48.00
   * - pixel period (workload)
     - 1279.98 ns
     - 1279.97 ns
   * - pixel rate of ``flood36``
     - 6.3890
     - 6.3638

The read index check is not derived. It goes back into soft reset 649
``adc_clk`` cycles after leaving it. A surviving read index shows only when
that count lies a few cycles past a multiple of the 16 FIFO positions, and
the window moves and narrows with the clk period: with the mutant planted
by hand, 8 to 15 past at 8.6955 ns, 6 to 9 past at 7.1427 ns, 7 to 9 past
at 7.3 ns and 9 to 12 past at 7.8 ns, in a sweep of counts 636 to 668 at
nine periods from 6.8 to 8.88 ns. Nine past (649) is the one count inside
the window at every swept period, and the unchanged RTL passes at all of
them. It sits at the window's edge at 7.1427, 7.3 and 7.8 ns. The count
first written for this check, 652, misses the mutant below 7.8 ns.

Runs
----

Each run starts with the chip in an unknown state, asserts ``rst_n`` for
its minimum of 100 ns and writes ``EVENT_THRESHOLD`` in the first SPI frame,
100 ns after release, then reads it back.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Covers
   * - ``+test=workload``
     - The flood: 16 x 8 frames, all 8 channels at 16 sample sets per pixel,
       36-period pixels stretched by add 4 modulus 5, a flat image above
       threshold so that every center is an event, and column biases that
       the board adds back. The FIFO fills, whole events are dropped, and
       sent plus dropped events must equal the model's count. Checks
       ``DROP_COUNT``, ``EVENT_COUNT``, ``overflow`` and its clearing between
       frames. Prints ``FIGURE pixel_rate_mpix`` and ``FIGURE event_cycles``.
       It is also the activity for power.
     - R7
   * - ``+test=spi +seed=1``
     - Reset value of every register, read-back of every RW register by
       single and burst accesses, CTRL kept in soft reset, the stopped
       sequencer showing step 0, bias words at both ends of each map and a
       burst across map boundaries, writes to read-only and unmapped
       addresses (also the aliases 0x3000, 0x4008 and 0x2020), frames cut in
       the address, in a data word and in the second word of a burst, a cut
       read, and a whole frame sent during ``rst_n``.
     - R1
   * - ``+test=processing +seed=1``, ``+seed=2 +adc_ppm=-4000``
     - Five directed frames against the model, the second run with
       ``adc_clk`` 0.4% fast, and with window levels that swing from set to
       set as described above: 12-period windows with
       overscan over two columns and a constant offset (the model must
       return the same image for every row after the first), bad-column
       flags and hot pixels, one of them not valid; 148-clk and 20-set
       windows at full scale (counts over 16) with saturated differences;
       windows of one or two sets with random overscan values, an invalid
       overscan column and a negative split threshold; centers exactly at
       and one above the threshold, plateaus and a single overscan column;
       a fifth frame that wraps the frame number to 0. Events at the first
       and last rows and columns. Sequencer table, thresholds and hot
       pixels are rewritten while the sequencer holds between frames. Last,
       after ``rst_n``, a frame of 1,024 empty rows and three rows of six
       pixels: the pixel rows are all row 1023, and the events of the
       middle row must give row 1023. The line buffers still hold the rows
       of the frame before, so the threshold (20,000) lies above every
       pixel of that frame and of the first pixel row, and the board's row
       phase stays high through the empty rows, so that the model sees
       them as one.
     - R6
   * - ``+test=bist +seed=1``
     - ``bist_start`` written mid-packet in traffic is refused and no packet
       changes. Under soft reset BIST runs 5,120 cycles with
       ``BIST_RESULT`` 0, bias reads return 0 and bias writes are dropped
       with ``refused`` set, a second ``bist_start`` is refused, and every
       bias word reads 0 afterwards. The maps are reloaded and a frame is
       compared with the model. Then soft reset is released during BIST:
       the pipeline stays in reset until BIST ends and then runs on the
       cleared maps.
     - R3
   * - ``+test=bist_faults`` with ``+sram_fault2`` to ``+sram_fault4``
       and ``+bist_result2`` to ``+bist_result4``
     - Five BIST runs under soft reset. Runs 1 and 5 find good memories.
       Run 2 has word 300 bit 4 of the line buffer of channel 4 stuck at 0,
       run 3 word 17 bit 30 of bias map 2 stuck at 1, and run 4 word 511
       bit 0 of the event FIFO stuck at 1. After each run ``bist_busy`` is
       0, ``bist_done`` 1, ``pipe_reset`` 1, ``bist_fail`` is set exactly
       when a fault was planted, and ``BIST_RESULT`` holds exactly the
       faulted macro's bit (0x10, 0x400, 0x1000) and nothing else.
       ``clear_status`` clears ``bist_done``. The maps are then reloaded
       and a frame is compared with the model. The run fails unless some of
       its BIST runs expect a fault and some do not.
     - R3
   * - ``+test=resets +seed=1``, ``+seed=2``
     - Soft reset set in twelve packet trains, with its last SPI edge at a
       chosen byte and clk offset of a packet, the odd bytes with seed 1 and
       the even ones with seed 2, so the two runs meet all 24: the packet in
       flight ends
       whole with its own data and CRC, no packet starts after it, and
       ``EVENT_COUNT``, ``DROP_COUNT`` and ``overflow`` are 0. Soft reset
       released in the middle of a frame: nothing of that frame is
       reported and the next frame is frame 0. An SPI frame cut by
       ``spi_cs_n`` in traffic. ``rst_n`` for 100 ns in mid-packet, with the
       ports checked every 3 ns while it is low, register reset values and
       bias maps kept after it. ``rst_n`` for 100 ns in each cycle of the
       three crossings, each time from a chip just out of reset: in each
       half clk cycle from 0 to 3.5 after an ``adc_clk`` edge while samples
       cross the ingress FIFO, in each clk cycle from 0 to 5 after the last
       SPI edge of the write that sets ``soft_reset``, and in each clk cycle
       from 0 to 15 after the write that clears it, while the reset
       acknowledge runs. Seed 1 takes the even points and seed 2 the odd
       ones. After each, ``CTRL``, ``STATUS``, ``EVENT_THRESHOLD``,
       ``EVENT_COUNT`` and a sequencer step read their reset values. Soft
       reset, an SPI frame and ``rst_n`` together, and full recovery after
       each group. Since 1.1 the run ends with a ``test_mode`` pulse of 40 clk
       cycles while ``rst_n`` is high and the pipeline idle. ``STATUS`` and
       ``EVENT_COUNT`` must read as before, and the next frame must come out
       as the model gives (Neva-FEP interface, section Test mode). The pulse
       lasts less than 56 clk cycles, so the SPI frame logic, which takes
       ``spi_mosi`` on every ``clk`` edge in test mode, completes no word.
     - R5, R1
   * - ``+test=test_mode +seed=1``
     - ``test_mode`` raised in traffic at most 20 ns before ``rst_n`` falls
       for 100 ns. While it is low the ports are checked every 3 ns:
       ``evt_valid``, ``spi_miso``, ``overflow`` and ``ccd_phase`` 0, and
       ``evt_data`` 0. The interface gives ``evt_data`` both a reset value
       and the scan outputs in test mode, so ``adc_data`` is held at 0,
       which makes the two agree. ``test_mode`` falls 60 ns into the reset,
       and from then on ``ccd_clk`` and ``evt_clk`` must be stopped low as
       well. After release every register reads its reset
       value, the bias maps are kept, and a frame is compared with the
       model. Since 1.1 a scan shift follows. The sequencer is stopped, a
       known pattern is written over SPI into columns 0 to 31 of all four
       bias maps, and ``test_mode`` and ``scan_en`` are held high for 400 clk
       cycles with random data on ``adc_data`` and ``adc_sync``, the scan
       inputs. ``rst_n`` falls while ``scan_en`` is still high, and
       ``scan_en`` and ``test_mode`` fall during the reset, because a
       capture cycle from the shifted state could write a map through its
       functional port. The maps are then read back over SPI, and every map
       with a changed word is one failure.
     - R2
   * - ``+test=flood36``
     - The flood at 36-period pixels without stretch, where no pixel may be
       lost. ``clear_status`` with no drop pending clears ``overflow`` and
       keeps ``DROP_COUNT``; during drops ``overflow`` is set again at once;
       soft reset clears ``DROP_COUNT``, ``EVENT_COUNT`` and the pin. The
       run then leaves soft reset with the sequencer stopped and goes back
       in 649 ``adc_clk`` cycles later, so that the ingress read index stands
       off zero, and starts a 3 x 3 frame at once. The frame step is the
       baseline window of pixel (0, 0) and carries a ramp of 16 levels, so a
       read index that survived the reset moves that pixel and the packet of
       the event at (1, 1).
     - R7
   * - ``+test=marks +seed=1``, ``+seed=2 +adc_ppm=4000``
     - The second run with ``adc_clk`` 0.4% slow. Two groups of three
       frames that run back to back, each group at its
       own ``TAG_DELAY`` (21 and 63 with seed 1, 40 and 52 with seed 2).
       Overscan over columns 6 and 7 carries a constant offset of 1500 to
       2500, so the first row of every frame must keep the offset (overscan
       mean 0) and every later row must lose it. Every channel has a hit on
       row 1, whose north neighbours show the first row. Between frame
       marks the host reads bias words in bursts of four and compares them
       with what it loaded, so that its accesses meet the lanes' bias reads.
       Since 1.1 the windows have guards of one period (about 35 ns) on each
       side, and the board's latency is 39 ns longer. With ``TAG_DELAY`` at
       14 cycles each sample set takes the tag of the phases about 39 ns
       before the board sampled it. The two-period guards hid that offset,
       but with one-period guards it made the correct RTL fail, so the
       board now follows the phases that much later. The correct RTL then
       passes with the tag moment moved by about -30 to +30 ns, and a move
       of 60 ns either way fails both runs.
     - none

The remaining findings are covered elsewhere: R2 also by the scan shift
simulation, R4 by placed timing at the ports, R8 and R9 by the power-grid
runs.

Lane bench
----------

``tests/lane/lane_tb.sv`` instantiates ``lane`` alone (``LANES`` = 2, lane
1, channels 4 to 7) and plays the ingress stream, the bias maps and the
packetizer around it. ``make lane-bench`` builds it in Verilator in about
half a minute and runs it in about two seconds, and it passes when its last
line is ``LANE PASS``.

Four frames of 6 rows by 12 columns are sent. Every cycle carries a sample
of another channel than the cycle before, or a mark, or now and then an
invalid cycle, so the one-cycle accumulate loop changes channel in every
cycle, and samples sit right before and after each pixel mark. The other
lane's channels carry real tags and the lane's own channels also carry
discard tags, all of which must be ignored. The baseline count of a window
steps through 0 to 20 and the signal count is random in 0 to 20. A
window's samples are all 65535, all 0, one random level, or random, and
biases of -16384 and 16383, flags and hot pixels come in at random. Samples
sent before a row mark must be cleared by it.

The bench computes every pixel as the Neva-FEP interface, section
Processing, defines it, from the first 16 samples of each window in the
order sent: ``R[n] = round(2^21 / n)``, the mean
``(sum * R[n] + 2^20) >> 21``, the difference, the bias, saturation to 16 bits, and 0 for an
invalid or masked pixel. It finds the events by the 3x3 rule and compares
each event's six words with the lane's. All expected events must arrive,
and every window count from 0 to 20 must have been shown by some event.
With the reciprocal truncated instead of rounded, a change made by hand to
a copy of the bench, it reports 17 wrong words and ends with ``LANE
FAIL``.

A fifth frame runs past both saturation points of the Neva-FEP interface,
section Row, column and frame numbers. It has 1027 rows. The first 1020
hold no pixel, and the last seven hold 518 pixels each, with one to four
equal samples in each window, so every mean is exact. The pixels are small
random values except for peaks of 30000 in columns 509 to 514 and in the
last column of every row, and one more peak a row in columns 100 to 118.
Centers must be found in rows 1021 to 1025 and columns 509 to 513. A center
reads its true row up to 1022 and 1023 beyond, and its true column up to
510 and 511 beyond. From column 511 on the line buffer address stays at
511, so the window there no longer holds the rows above, and the bench
forms it as the lane does. The first two pixel rows run with the threshold
at 32767, because the line buffers still hold earlier frames' rows there. A
frame of 6 by 12 follows and must number its rows from 0 again.

Six scan tests follow, each with the pipeline out of reset. A test shifts
for 100 to 1,000 cycles with ``scan_en`` at 1, random inputs, random pops
and a mark in nearly every cycle. It then takes one to four captures, each
with ``scan_en`` at 0 for exactly one clk edge and followed by 1 to 100
more shift cycles, and asserts the pipeline reset while ``scan_en`` is
still 1. Four frames of 6 by 12 must pass after each test. A capture loads
the lane from the state that shift left, which follows no pixel, so the
lane's schedule checks must stay quiet from the first shift edge until the
pipeline reset. Verilator stops at the first ``$error``, so a check that
fires ends the run.

``make lane-bench-capture-fault`` runs seeds 1 to 4 on a copy of the lane
whose checks are held off only while ``scan_en`` is 1, as in release 2.2
(``tests/lane/checks_in_capture.patch``), and passes only when every seed
stops on one of the schedule checks. Each stops at a capture edge. CI runs
the target.

On a copy of the lane that takes the center from the saturated
numbers of ingress and runs its checks in shift, the bench reports wrong
first words for the centers from row 1023 or column 511 on, which read 1022
or 510, and then stops in scan shift on "pixel mark before the previous
pixel is finished". ``make lane-bench-fault`` runs the bench on a copy of
the lane whose pixel mark never sets the column flag
(``tests/lane/column_past_stuck.patch``, sign-off's mutant 90 of the
control draw, which the top-level testbench cannot see because its rows
are at most 16 columns long), and passes only when the bench fails on a
first event word. CI runs it.

Ingress bench
-------------

``tests/ingress/ingress_tb.sv`` instantiates ``ingress`` alone between a
model of the ADC side, written as ``adc_rx`` writes the FIFO (Gray write
pointer, a free-running ``adc_clk`` of 10 ns with a random phase and up to
4,000 ppm of offset), and the sequencer's marks, sent as one-clk pulses at
the start of steps on a grid of four clk cycles. ``make ingress-bench``
runs it at both core periods with four seeds, in about half a minute with
the Verilator build, and each run must end with ``INGRESS PASS``.

Each run sends 64 short frames, a reset, one row of 517 pixels, one frame
of 1,027 rows and six more short frames. Steps of one period with marks
fall within sample sets and between them at random phases, among them a
frame mark followed by a row mark, a row mark followed by an empty pixel,
and a frame mark followed by a pixel mark, each at least once within one
gap between sets and once across two. The bench checks that every sample
passes once and in order, that the marks of each step leave together in a
cycle of their own and the steps in the order they began, that each mark
lies between the sets before and after it, the column, row and frame
numbers with their saturation at 511 and 1023, the tag of each set, and
that nothing passes before the first frame mark after a reset. Every run
also sends five one-period mark steps in a row (frame, row, pixel, row and
the next frame), which at 115 MHz fill at most 7 of the FIFO's 8 entries.
At most three steps were seen waiting in the mark queue of four.

Every register starts at a random value, and the bench also checks that a
free entry of the mark queue holds 0, its one look inside ingress, since
no output shows a free entry.

``make ingress-bench-fault`` runs the same seeds on a copy of the RTL with
``tests/ingress/pending_flags.patch`` applied, whose ingress keeps one
pending flag per kind of mark and emits them together. Every run must fail
by the bench's own checks. It does, with 176 to 417 errors a run, such as
a frame step and a row step that left in one cycle and the row that then
reads 0. ``make ingress-bench-reset-fault`` does the same with
``tests/ingress/queue_not_reset.patch``, whose queue entries are never
reset (sign-off's mutant 7 of the full draw, which no output can show),
and every run fails on a free entry that is not 0. CI runs all three
targets. The bench does not check ``out_hot`` or the position outputs to
``regs``, and holds ``scan_en`` at 0.

Regs bench
----------

``tests/regs/regs_tb.sv`` instantiates ``regs`` alone with a model of the
SPI request side and of the position counters of ingress, and checks the
hot-pixel compare while an entry in use is rewritten. ``make regs-bench``
builds it in Verilator in about 20 s and runs it at both core periods with
two seeds, about 4 s a run, and each run must end with ``REGS PASS``.
Because the RTL has no delays, both periods give the same results.

The position steps through frames of 8 rows by 5 columns as ingress moves
it at its marks. A pixel lasts 12 to 40 clk cycles, chosen once a frame,
with up to 4 cycles of spread, and some rows end with a row mark a few
periods after the last pixel mark, which shows column 5 for a while. Each
scenario moves one entry from an old word to a new one, both valid, with
another channel and another place. The first is the case seen in the
field, entry 15 from channel 6 at row 5, column 3 to channel 4 at row 7,
column 3. The second is the reverse, and three random pairs follow, each
both ways. Four other valid entries lie elsewhere in the frame, and an
invalid one names the new channel at the old place. The write is timed to
land in the entry at every offset from 20 cycles before to 19 cycles after
the cycle in which the position comes to the old entry's pixel, and the
same around the cycle in which it leaves, one frame per offset. The old
word is written back after each frame. That makes 640 frames and about
750,000 checked cycles a run.

In every cycle ``hot`` belongs to the position two cycles earlier. A
channel may be set only when an entry names it at that position in the
word that the entry held in that cycle or in the cycle before or after
it. It must be set when the entry held that word through all three
cycles, so a ``hot`` stuck at 0 fails too. The bench measures the request
latency (4 cycles from the toggle to the entry) and checks that each write
landed at its offset. To find that cycle it reads the table inside
``regs``, its one look inside.

``make regs-bench-fault`` runs the same on a copy of the RTL with
``tests/regs/registered_match.patch``, the compare of release 2.2, whose
registered match is decoded with the entry's channel of the next cycle.
Every run must fail by the bench's own checks, and each does, at 298 or
300 of its 640 offsets. A write that lands after the position has been
at the old pixel for a cycle or more, but not after it leaves, masks the
new channel at the old place (channel 4 at row 5, column 3 in the field
case). That is offsets from +1 on around the arrival and up to 0 around
the departure, fewer where a short pixel ends sooner. CI runs both
targets. The bench holds ``scan_en`` at 0 and ties off the pipeline reset,
the counters, the bias maps and BIST.

Event transmitter bench
-----------------------

``tests/evt_tx/evt_tx_tb.sv`` instantiates ``evt_tx`` with the event FIFO
(``sram_2p`` on the project's SRAM model), the core's clock divider and
reset synchronizers, and a model of the packetizer. The model writes the
six words of an event into the FIFO in six cycles, moves the committed
write pointer with the sixth and then waits two cycles, as ``packetizer``
does. It drops the whole event when more than 506 words were in use at
its grant. The words are random. ``make evt-tx-bench`` builds the bench in
Verilator in about 15 seconds and runs seeds 1 to 4, each in well under a
second. Each run must exit 0 with ``EVT_TX PASS`` as its last line.

A run sends 60 events with random gaps, from the packetizer's shortest
spacing of nine cycles to a few packet lengths. A burst of 150 events at
the shortest spacing follows, which fills the FIFO, and 37 or 38 of them
are dropped. Then come 24 scan tests. Each sets ``test_mode``, shifts for
100 to 1,000 cycles with random values in the packetizer's registers (the
committed write pointer and the FIFO write port), and takes one to four
captures as the lane bench does. It then asserts ``rst_n`` while
``scan_en`` is still 1, and 15 events must pass in function mode
afterwards.

The bench takes the bytes from the port on ``evt_clk`` and checks every
packet against the events sent. Bytes 0 to 21 must be the six words, most
significant byte first, and bytes 22 and 23 the CRC-16 of bytes 0 to 21
(polynomial 0x1021 from 0xFFFF). A packet must not break off, no port bit
may be X, every kept event must arrive in order, and ``packet_start`` must
pulse once for each packet. The port must also not stay idle while an
event committed more than 12 cycles earlier waits. An idle port was seen
to start a waiting packet at most 8 cycles after its commit.

``make evt-tx-bench-fault`` runs the same seeds on a copy whose check
that a packet word is fetched in time is held off only while ``scan_en``
is 1, as in release 2.2 (``tests/evt_tx/checks_in_capture.patch``). Every
run must stop on that check, and each stops at a capture edge. Three copies
changed by hand fail every seed on the bench's own checks: a CRC started
from 0xFFFE (byte 22), byte 20 taken from the shift word instead of the
last word (byte 20), and the first word of a packet fetched only once 12
words are committed (an idle port with a packet waiting). CI runs both
targets. ``reset_req`` is held at 0, so the flush
at a packet boundary and its acknowledge are not tested here.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic,
and the runs must catch 26 and 14 of them. The draw is made from the RTL
under test, so its numbers on the 2.0 RTL are not those of the 1.x draws
further down. On the 2.0 RTL the locked bench catches 30 of 30 and 19 of
20. Every clock gate enable of 2.0 is a load condition of 1.1, and no
enable exists for power alone, so a mutant of the gating logic changes
function that the bench already checks.

The one survivor is number 97 of the control set, ``read_binary`` of
``ingress`` never reset. The ingress read index then keeps its value
through a pipeline reset, and ``ingress`` reads stale entries until the
index lines up with the write side again. That happens
before the first frame mark after the reset, and ``ingress`` discards
every sample and mark until that mark (Neva-FEP specification, section
Resets), so no run of the locked bench sees a difference at the pads. The
control set passes its bar without it. The check that catches it was
written out as a patch while the bench was locked for 2.0
(``tests/bench_compare/ingress_read_reset.patch``, with the count now 649),
and the bench in ``tb/`` now ends ``flood36`` with it. With the mutant
planted by hand, ``flood36`` fails with 9 errors at 8.6955 ns and 5 at
7.1427 ns.

Sign-off's coverage check passes on the 2.0 RTL, with lines and branches
above 99% in the unit runs.

On the 1.1 RTL and bench the runs caught all 30 and all 20, and one more
mutant in each set was proved equivalent. The 1.0 bench caught 29 and 19.
Three mutants that once survived are caught by both: ``bist_wen`` stuck at
1 at the line buffer of channel 4, where every March read also writes and
returns the written word, and a March that only writes, both by
``bist_faults``, and a row counter that wraps instead of saturating at
1023, by the last frame of the processing runs. The two that survived 1.0
are caught by the runs that 1.1 extends:

.. list-table::
   :header-rows: 1

   * - Mutant of the 1.0 draw
     - Why the 1.0 bench missed it
     - Caught in 1.1
   * - 14: ``u_adc_reset_bypass`` input A1 stuck at 0, so that the ADC
       domain is held in reset whenever ``test_mode`` is 1
     - The bench raised ``test_mode`` only around a chip reset. While
       ``rst_n`` is low both versions clear the domain, and once
       ``test_mode`` is 0 the functional path decides. The two differ only
       while ``test_mode`` and ``rst_n`` are both high, which the interface
       did not define then (in the RTL the scan chains are a wire from
       ``adc_data`` to ``evt_data``).
     - The interface now gives what the chip does with ``test_mode`` and
       ``rst_n`` both high, and the ``resets`` runs end with a
       ``test_mode`` pulse in that state. The mutant fails both, for
       example ``EVENT_COUNT after a test_mode pulse reads 00000000,
       expected 00000022``. In sign-off's draw ``resets +seed=2`` catches
       it.
   * - 97: ``set_tag`` loaded on the reads of channels 1 to 7 instead of on
       channel 0
     - Channel k then takes the tag that was current when channel k-1 was
       read, at most 60 ns after channel 0, so near a tag change its window
       moves by up to one sample set. The tables held the board's level for
       two periods (70 ns) on each side of every window, so every set that
       moved in or out carried the window's level, no window lost its only
       set, and the means stayed exact.
     - The ``marks`` runs use one-period guards with the board's latency
       centered (Runs above), so a set sampled at another level enters a
       window. The mutant fails both, with 22 and 20 errors. In sign-off's
       draw ``marks +seed=1`` catches it.

A second draw with ``--seed 2`` on the 1.1 RTL, which sign-off does not
make, showed a weakness. The runs caught only 23 of its 30 (77%, below the
85% that sign-off asks), with two more proved equivalent and one set
aside, and the control logic passed with one survivor. None of the
survivors touched the SRAM enable gates. Four lay in the hot-pixel and
overscan logic, which suggests that those checks reach few channels. No
runs have been written for them:

.. list-table::
   :header-rows: 1

   * - Set
     - Survivor
   * - all
     - test enable ``SCE`` of a register file clock gate
       (``u_regs.g_step[19]``) stuck at 0
   * - all
     - bit 3 of the first stage of the ingress write-pointer synchronizer
       stuck at 1
   * - all
     - ``u_evt_reset.stage1_reg`` never reset
   * - all
     - ``overscan[24]`` stuck at 1 in the overscan condition of lane 0,
       channel 0
   * - all
     - ``done_hot`` of lane 1, channel 1 stuck at 0
   * - all
     - a ``hot_table`` bit stuck at 0 in the hot-pixel match
   * - all
     - a ``hot_next`` bit stuck at 0
   * - control
     - ``empty`` of ``ingress`` stuck at 0 in ``set_boundary``

Equivalence with release 1.1
----------------------------

The bench shows that 2.0 passes the same runs as 1.1, but not that a gate
enable has kept every term of its load condition. An enable that drops
one would show only where the bench does not look. For example, without
``frame_update`` in the overscan gate's enable, a frame mark that comes
without a row mark leaves the overscan sums of the last row, and the
first row of the next frame is corrected with an old mean. The sign-off
checks ``equiv`` and ``rtl`` compare the 2.0 netlists with the 2.0 RTL
only, so the project makes the comparison with 1.1 itself.

``make equivalence-1.1`` compares the RTL with the RTL of release 1.1 as
it was folded into the main line, which ``reference/1.1/rtl`` holds as
exported from commit 9260f8c. The function of the RTL differs from 1.1 in
three places:

- Ingress queues the marks of different sequencer steps (``MARK_DEPTH`` =
  4 entries) and emits one step's marks per cycle in the order the steps
  began. Release 1.1 holds one pending flag per kind of mark and emits all
  pending marks together.
- The lane saturates the event center's row and column by itself
  (``row_past`` and ``column_past``). Release 1.1 takes ``mark_row - 1``
  and ``mark_column - 1`` from the saturated numbers of ingress, so a
  center on row 1023 or later reads 1022.
- ``regs`` decodes each hot-pixel entry's channel in the cycle of its
  position match (``hot_found``). Release 1.1 registers the match
  (``hot_match``) and decodes it with the channel of the next cycle.

``tests/equivalence/function_changes_1_1.patch`` carries the three changes into
a copy of the 1.1 RTL in the build folder, in the RTL's own code and with
its register names, so that every register finds its partner. The patch
is applied without fuzz, and a hunk that does not apply fails the run. The
patched copy is the golden side, so the run proves everything but the three
changes equal to 1.1. The changes themselves are tested by the benches:
the saturated-rows frame at the end of the processing runs (section Runs),
the lane bench (section Lane bench), the unit bench of ingress (``make
ingress-bench``) and the regs bench (section Regs bench).

Registers are paired by name, ``scan_en`` and ``test_mode`` are held at 0,
and each clock gate is read as the enable of its bank. The checker takes no
word-level candidate, so each side also goes in as flat generic gates from
the first bit-level stage of synthesis, and three jobs make the chain:

.. list-table::
   :header-rows: 1

   * - Job
     - Golden
     - Candidate
   * - ``release_1_1``
     - patched 1.1 RTL reference
     - patched 1.1 generic gates
   * - ``rtl``
     - RTL reference
     - generic gates of the RTL
   * - ``releases``
     - patched 1.1 generic gates
     - generic gates of the RTL

The releases are compared gate against gate because the reference still
reads the low product bits of the lane multiplier in its word-level sum,
where the gates have dropped that read. Against a reference a real
difference then ends without an answer instead of as a difference. Every
job must end equal, and a job without an answer fails like a difference.
All three end equal, with 7,221 registers paired between the releases, in
about 24 s. Without the patch the ``releases`` job ends without an answer,
because the pending flags and match registers of 1.1 and the mark queue,
saturation flags and ``hot_found`` of the RTL find no partner. With the
patch of release 2.2, which lacks the hot-pixel change, the 2.0 run ends
without an answer on the 16 ``hot_match`` registers.

``make equivalence-1.1-fault`` applies
``tests/equivalence/overscan_gate_frame_update.patch`` to a copy of the
RTL, which drops ``frame_update`` from the overscan gate's enable, and
runs the same jobs on the copy against the same patched 1.1 RTL. Each side
must still equal its own reference, and the releases must differ. They do,
so the proof sees a lost enable term. CI runs both targets.

The comparison of the releases rests on synthesis's translation of each
RTL into bit-level gates, which only the two jobs within a release tie
back to the references. A fault in that translation that both jobs
missed would reach the comparison unseen. The three changes are compared
with themselves, so a fault within them is left to the benches, and any
other difference that a patch carried would be hidden the same way. The
patches are therefore kept to the three changes. Data gating would fail this run,
because holding an operand register changes a paired register, and
release 2.0 has none (Neva-FEP specification, section Clock gating).

Equivalence with release 2.0
----------------------------

Release 2.1 rewrites three lane expressions for the 140 MHz grade and
keeps every register. ``make equivalence-2.0`` runs the same three jobs
against the 2.0 RTL in ``reference/2.0/rtl``, which
``scripts/reference_2_0.sh`` writes from commit d01d133, with
``tests/equivalence/function_changes_2_0.patch`` applied to a copy. The
patch carries the same three changes, and the patched 2.0 ingress equals the
ingress of the RTL apart from its header line. All three jobs end equal,
with 7,221 registers paired between the releases, in about 18 s.
``make equivalence-2.0-fault`` runs them on a copy without the guard that
keeps the rounding of the overscan mean off for ``log2_length`` = 0, and the
releases differ in ``overscan_level``, as they must. CI runs both targets.

Timed simulation
----------------

From release 2.1.2 the final netlist is also simulated with its delays.
The router writes an SDF for each corner, and ``scripts/sdf_edit.py``
edits it by the table ``scripts/sdf_rewrites.tsv`` for the kit's SRAM
models: each macro port gets a read path from its BIST clock pin with the
values of its functional clock pin, since the kit's model times ``DOUT``
from both pins and the Liberty from one, and each SRAM check gets the
condition on its clock end that the model's specify block gives. The kit's
cell, pad and SRAM models are read where they lie, with their specify
blocks and timing checks. The simulator reports every violation without
turning it into X, and each run is judged by ``scripts/timed_check.py``
against ``tests/timed/exempt.tsv`` (Neva-FEP specification, section
Release 2.1.2). The list is held against the netlist, so a row that
matches another number of flops than it states fails. A violation is
taken at a pin by its limit, which must equal the SDF's value of one of
the flop's checks, and a limit that two pins share counts as exempt only
when both pins are.

Each run binds a monitor into the chip (``scripts/timed_monitor.py``). It
prints each release of ``rst_n``, from which the violations are counted,
checks that ``scan_en`` stays low from then on in function and BIST runs,
and watches the 21 ingress capture flops: a change of their ``D`` within
the widest setup time of the SDF before their clock is a sample of
changing data, and ``out_sample_valid`` must then be low at the next
falling edge of its clock.

The monitor also prints every change of each net on the flops' ``RESET_B``
pins. A setup or hold violation at the ``D``, ``SCD`` or ``SCE`` pin of a
flop whose ``RESET_B`` is low at the clock edge of the check is not
counted, because the flop's output stays at its reset value whatever its
data pins do. The net must have been low since the SDF's largest
interconnect delay to the pin (22 ps at most) before the edge. The kit's
flop models check their data pins without looking at ``RESET_B``, and an
asynchronous reset that arrives at any phase of its domain's clock
produces such violations. For example, when the ADC domain is reset after
a soft reset or BIST, one register's output falls just before a clock edge
of the next register, which is already held. These violations are listed
separately as held in reset, with their flops. Recovery and removal at
``RESET_B`` still count, and a run whose log has no ``RESET_B`` lines
fails. ``make timed-held-fault`` checks the 6.22 ns BIST run again with
every ``RESET_B`` net forced high in a copy of its log, where the three
violations held in reset must count again, and with the ``RESET_B`` lines
taken out, where the check must fail.

The bench's ``chip_reset`` checks the outputs 1 ns after ``rst_n`` falls,
which holds only at zero delay: from the X start of a run the outputs
reach their reset values up to 18.9 ns later at the slow corner, the
largest annotated delay from ``rst_n`` to an output. The timed runs
therefore use a copy of the bench with ``tests/timed/bench_delays.patch``
applied, which starts those checks after ``+reset_settle_ns``, and the run
sets it from the SDF with ``scripts/sdf_longest.py``. The locked bench
itself is not changed.

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
     - Seen to fail on
   * - ``make check-annotation``
     - For each corner's SDF, read on the netlist alone: every cell, path,
       check and interconnect applied, none unresolved or skipped (the 25
       wires from the output pads to the chip's ports, 1.6 ps each, are
       the only ones left, since the simulator puts no delay on the
       chip's own ports), no instance partly annotated or path at its
       default; every netlist instance whose model has paths or checks in
       the SDF once; and every SRAM's entries equal to its model's specify
       block, one per bit with the model's condition.
     - the slow SDF written without the first BIST read path of the table
       (``make check-annotation-fault``): 12 macros with 32 entries
       missing and the simulator's 12 path rows at their default
   * - ``make timed-bist``
     - The bench's ``bist`` run with the delays, at 8.6955 and 7.1427 ns,
       at the slow and fast corners, passes with no violation outside the
       list.
     - the same run at the slow corner with clk at 6.22 ns
       (``make timed-bist-fault``): it must fail, at the read data capture
       flops beside the macros and nowhere else
   * - ``make timed-function``
     - The ``workload`` run, which takes events through the packetizer to
       the port and checks their bytes and CRC, at 8.6955 and 7.1427 ns at
       the slow corner and at 8.6955 ns at the fast corner, passes with no
       violation outside the list.
     - the same run at the slow corner with clk at 6.22 ns
       (``make timed-function-fault``), which must fail at the read data
       capture flops alone, and the 115 MHz BIST run with
       ``out_sample_valid`` forced high in the cycle after the first
       sample of changing data (``make timed-ingress-fault``): the ingress
       monitor must fail
   * - ``make scan-timed``
     - The flush and gated capture of ``make scan-sim-final`` on the final
       netlist with the cells' timing checks and the SDF of the slow and
       fast corners, shifting at 40 ns. The first capture edge is followed
       by a second at the grade's period, 8.6955 or 7.1427 ns, with
       ``scan_en`` still low, and its banks are checked against the first
       edge's result. Enable edges count from the largest delay from
       ``scan_en`` to an enable pin in the SDF. The bench's SRAM stand-ins
       stay, so SRAM timing in shift is not covered (run record Timed scan
       flush and gated capture).
     - the same fault copy in each of the four runs; a second capture 4 ns
       after the first (one setup violation); enable edges counted from
       the step in which ``scan_en`` rises (21 edges)
   * - ``make reset-timed``
     - From an X start, the release of ``rst_n`` swept across a clk and an
       adc_clk period and that of the soft reset across an adc_clk period,
       in steps of 50 ps, at both grades and both corners: no output and no
       register X after any release, and no violation outside the list.
       Data checks of a register whose own reset was asserted over the
       whole check are left out.
     - copies with ``u_regs.ctrl_stored[1]`` never reset (X check) and
       with ``u_clk_reset`` bypassed (recovery at clk-domain registers)
       (``make reset-timed-fault``)
   * - ``make sram-models``
     - The project's model of each macro and the kit's, driven with the
       same random stimulus on every pin, give the same outputs in every
       cycle (run record SRAM models against the kit's).
     - a copy of the 1P model with one planted difference
       (``make sram-models-fault``)
   * - ``make bist-kit-models``
     - The bench's ``bist`` run on the final netlist with the kit's SRAM
       models, zero delay, at both grades.
     - the ``bist_faults`` run with the kit's models, which plant no fault
       (a trial, not a target)
   * - ``make timed-ntc``
     - One macro of each kind, alone with its SDF entries at the slow and
       the fast corner, with each address bit of every port and side and
       ``DIN[0]`` moved once in a read or write cycle, just inside and just
       outside each end of its setup-hold window. Every change inside a
       window is flagged, and every change outside one that is not flagged
       gives the old or new value as the window says. Changes flagged
       outside a window are counted as stricter (run record Timed
       simulations of release 2.1.2, section Negative timing checks of the
       SRAMs).
     - the same run with the timing checks off (``make timed-ntc-fault``),
       which must come out looser

The simulator's output is read by a reader in ``tools/``, which hands
the scripts the annotation summary as JSON and the violations as a table
with times in ns, and fails on any line that it cannot read. ``make
timed-reader-fault`` gives it copies of a real summary and report with
one section renamed, one row cut short and one row taken out, and passes
only when it refuses all three.

The window for the BIST failure was found with the router at the slow
corner without derate and clock uncertainty, which is how the simulation
times: the line buffer reads fail below 6.26 ns and the next class, the
lane products, below 6.17 ns.

Checks beside the bench
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
     - Seen to fail on
   * - ``make scan-sim-final``
     - The flush of all eight chains of the final netlist, no SRAM enable
       moving while ``scan_en`` is 1, and one capture through the clock
       gates in which each bank of a closed gate holds its loaded bits
       and each open one takes D (Neva-FEP specification, section Test).
       CI runs the same on the placed netlist.
     - a copy with the test enable of one closed gate tied high, which the
       target runs each time and which must fail
   * - ``make check-pins``
     - The die outline, pads, bond pads, corner cells, I/O fillers and
       pins of ``final.def`` equal those of the 1.1 layout in
       ``doc/pads_1_1.csv``.
     - a layout with one pad moved by one I/O site
   * - ``make check-power-grid``
     - Drop and current density of the flood, scan shift and BIST at 1.25
       times their power, and of the flood a second time with the fast
       corner's delays (run record Glitch power of the flood), at each speed grade (flood and BIST at the
       grade's period, shift at 25 MHz), with each pin below a clock gate
       carrying simulated activity, and the check's clock network for the
       flood within 8% of the grade's sign-off. The peak is named only
       after that comparison, and the check fails when it cannot compare,
       or when a simulation, the constraints or the sign-off run are not
       of the grade's period.
     - a copy of sign-off's power with every clock cell scaled by 0.8
       (30% off); a simulation at the other grade's period, the
       constraints without ``CORE_PERIOD_NS``, a design file of the wrong
       grade and the other grade's sign-off folder (run record Power of
       release 2.1, section Checks of the checks)
   * - ``make check-clocks``
     - For each clock of the routed chip, buffers, gates, levels, wire,
       capacitance, C V\ :sup:`2` f power, and insertion and skew at the
       slow and fast corners. It fails on a clock that is not propagated or
       has registers off its tree, and on a port register farther from the
       clock's mean arrival than the larger of 3% of the period and
       0.5 ns, and on any register, clock gate or macro clock pin that no
       clock of the mode reaches. It also fails on a macro port whose functional and BIST
       clock pins are more than 20 ps apart at either corner, or whose
       clock pin is missing, unconnected or without an arrival (Neva-FEP
       floorplan, section Clock trees).
     - a copy of the chip with one macro's BIST clock pin moved to another
       leaf (``make check-clocks-fault``, below), and a copy with the clock
       pin of ``u_regs.drop_count[12]`` cut from its net
       (``make check-clocks-cut-fault``), which fails on that pin alone in
       every mode
   * - ``make check-antenna-strict``
     - The kit's antenna deck made stricter at run time by
       ``scripts/antenna_strict.py`` (four edits, each of which must match
       the kit's deck once), run on the final GDS, with no marker allowed.
     - a copy of the kit's deck with one edited line changed (the script
       stops), and a report with one marker added (the count fails); not
       tried on a bad layout
   * - ``make check-views``
     - Each of the six hand-off SDC files (two levels, three modes) is
       read with the final netlist in the timer. Every clock's period and
       edges, and every maximum delay as the timer writes it back, equal
       the values of its level in the Neva-FEP specification (section
       Clocks). The check fails on a missing or unexpected clock, on no
       maximum delay, and on a line of the file that is not a plain SDC
       command. It also fails unless the timer writes back the same
       constraints from the file as from the project's constraints at the
       level's period.
     - a copy of ``neva_fep140_func.sdc`` with the 115 MHz core period
       (``make check-views-fault``, run in every sign-off run, must fail on
       ``clk`` and differ from the project's constraints), and a copy of
       ``neva_fep2_func.sdc`` with a condition and a variable added (both
       lines named)
   * - ``make check-placeholders``
     - No placeholder, a name in capitals between two at signs, is left in
       the README, ``doc/`` or ``runs/``. Run in CI.
     - a copy of the README with the placeholder ``FLOOD140`` added
       between its at signs (``make check-placeholders-fault``, run in CI)

The power-grid check walks from each gate's output through buffers and
inverters and fails if a pin there does not carry the simulation's
activity. Above the gates the clock definitions' activity stays. The
margin of 8% holds the difference in extraction, since the layout's
extraction is nominal and sign-off scales capacitance by 0.88 at the fast
corner, which accounts for up to 6.5%, and leaves the rest for the two
simulations. On the 1.1 layout the activity below the 68 gates was
already simulated, no figure moved, and the check's clock network read
4.0% above sign-off's (run record Power of release 1.1 by group, unit and
enable bank). Its result on the 2.0 layout, where far more of the clock
lies below the gates, is in the run record Power of release 2.0.

``make check-clocks-fault`` moves ``A_BIST_CLK`` of
``u_core.g_bias[1].u_bias.u_ram.u_ram`` to the leaf of the register tree
within 250 um whose registers are clocked farthest from its ``A_CLK``,
estimates the parasitics of the two nets whose pins changed, keeps the
extraction of all others, and passes only when the copy's report fails on
that port and on nothing the chip's own report passes. On the 2.0 layout
the pins of the copy are 77.0 ps apart at the slow corner and 41.1 ps at
the fast one. On the 2.1 layout the moved pin is left on the late branch:
its new leaf, 249 um away, clocks the registers at 2.294 ns against
1.651 ns at the macro's ``A_CLK``, and the copy's pins are 681.0 ps apart
at the slow corner and 274.0 ps at the fast one, while the chip's own
report has no failure (the recorded runs of commit d95673e). The target is one of the own checks of every sign-off run.

Figures
-------

``pixel_rate_mpix`` is measured from the pixel-mark phase bit on
``ccd_phase``: the bench sums the periods of whole groups of five pixels
inside each row, where the stretch pattern repeats, and multiplies the rate
by the 8 channels. It is printed only when every expected event was either
sent or counted as dropped. At 8.6955 ns a 36.8-period pixel takes
1279.98 ns and the figure is 6.2501, and at 7.1427 ns a 44.8-period pixel
takes 1279.97 ns and the figure is again 6.2501.

``event_cycles`` is the mean spacing of packet starts, in clk cycles, from
the first drop of a frame to the end of its last row, while the FIFO is
known to be full.

The run also prints ``flood_start_ns`` and ``flood_end_ns``, the start of
its first frame and the end of its last, as the window for power analysis.
Before it the bench only configures the chip over SPI. For 2.0 the
workload run and this window are named in the locked sign-off limits, and
the run's plusargs are those of 1.1, so the flood power that judges the
respin comes from the same activity as in 1.1.

Running the bench
-----------------

``make bench`` runs every run in the four-state simulator and
``make bench-verilator`` builds and runs the bench in Verilator, which
sign-off uses. Both print one line for each run with its time, and keep the
logs in ``build/bench/``. ``make lane-bench`` builds and runs the lane
bench, with its log in ``build/lane_bench/``, ``make ingress-bench`` the
ingress bench, ``make regs-bench`` the regs bench and ``make evt-tx-bench``
the event transmitter bench, each with its logs in a folder of its own
under ``build/``. CI runs all four after the sign-off command's function
checks. The commands of the top-level and lane benches are in ``tools/``,
and those of the other three in ``make/bench.mk``.

``tb/`` holds the bench of release 1.1, which is the 1.0 bench with both
bench patches of 1.1 applied, with the read index check and the timing
derived from the clock period,
together with the project's SRAM models and the reference model.
Sign-off's gate simulation runs every run on the synthesized and the final
netlist.

All twelve runs of the 1.0 bench together take about 16 ms of simulated
time and should stay under 40 s of wall time in Verilator, because the
gate simulations and the mutants repeat them many times. The 1.1 bench is
longer (the extended ``test_mode`` run and the check at the end of the
``resets`` runs), and on the 1.1 RTL it took about 40 s. On the 2.0 RTL
the twelve runs take 67 s in sign-off's bench check, because Verilator
treats the output of each of the 162 clock gates as a clock of its own,
against 68 in 1.1. Sign-off notes that the bench is over 40 s, which
makes gate simulation and mutants slow, and passes.

Not covered
-----------

- Column numbers saturating at 511 in the top-level bench, since its rows
  are at most 16 columns long. Row numbers saturate in the last frame of
  the processing runs, and the lane and ingress benches cover both.
- An early ``adc_sync`` (only missing ones are sent).
- The exact instant at which a read samples its register (bit 15).
- ``clear_status`` and a drop in the same cycle, which the pads cannot
  time; the run checks only that drops set ``overflow`` again.
- Capture from a shifted state. Since 1.1 the ``test_mode`` run shifts
  for 400 cycles, which on a netlist moves every chain, but it asserts
  ``rst_n`` before ``scan_en`` falls, so no capture cycle starts from the
  shifted state. Capture is left to the scan shift simulation, which takes
  one capture through the clock gates and checks the flops, with stand-ins
  for the SRAMs. Its capture judges only gates whose enable logic is fed
  by chain flops alone. In 1.0 the bench never raised ``scan_en``. The
  lane and event transmitter benches take captures from a shifted state
  on the RTL of those units alone (sections Lane bench and Event
  transmitter bench).
- The SRAM enable gates in the RTL. There the scan chains are a wire from
  ``adc_data`` to ``evt_data``, and with the sequencer stopped no SRAM is
  accessed during the shift, so the ``test_mode`` run passes on the RTL
  with or without the gates. Only the netlist runs show them, and a mutant
  of one would survive, since mutants run on the RTL.
- The RTL in scan shift. With ``scan_en`` at 1 all clock gates are open,
  so in the ``test_mode`` run the gated banks of the RTL load in each
  cycle and follow no packet. The check of ``evt_tx`` that a packet word is
  fetched in time is off meanwhile, and only the bias maps are compared
  afterwards.
- Test mode with ``rst_n`` high beyond the idle pulse of the ``resets``
  runs, for example with the pipeline running.
- Faults other than one stuck bit, and faults outside BIST. The stuck bits
  are planted in three of the 13 macros.
- An SPI bias access in the same cycle as a lane's bias read. The marks run
  makes such meetings likely but cannot time one.
