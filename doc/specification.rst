Neva-FEP specification
======================

Neva-FEP is the front-end processor of an X-ray CCD camera. It reads the
eight outputs of four two-output CCDs through one multiplexed ADC port,
drives the CCDs' 12 clock phases from a programmable sequencer, turns the
samples into corrected pixels, finds X-ray events and sends each event as a
24-byte packet on an 8-bit port. The host configures it over SPI.

The chip is a full chip on IHP SG13G2 with a 115 MHz core clock, and a
140 MHz grade of the same layout. It is one
flat level, ``neva_fep``, which holds the pad ring and the core
``fep_core``: 69 pads, 13 SRAM macros and about 26,500 standard cells.
What a board, a host and a receiver see at the pads and registers is fixed
in the Neva-FEP interface, and the ports between units in Neva-FEP units
and internal interfaces. This page explains how the design meets them and
derives its sizes, clocks, budgets and margins.

This page describes release 2.1.1. It is release 2.0, the low-power respin
of release 1.1, signed off at 115 and 140 MHz on one layout, with hand-off
views for each grade. It has the function and the pads of 1.1 and clocks
most of its registers through clock gates (section Clock gating). What
changed from release to release is under Releases.

Data flow
---------

The front-end board digitizes the eight CCD outputs at 12.5 MS/s each and
multiplexes them onto the ADC port, one sample per ``adc_clk`` cycle. In
the ``adc_clk`` domain, ``adc_rx`` captures the samples at the pads, numbers
their channels from ``adc_sync`` and writes them into an 8-entry ingress
FIFO built from flip-flops. Everything after that runs on ``clk``.

``ingress`` reads one sample per cycle, attaches the tag of the current
sequencer step (baseline, signal or discard, delayed by ``TAG_DELAY``),
inserts the pixel, row and frame marks as cycles of their own, and
broadcasts the stream to the lanes. Each lane keeps only its own channels.
The lanes hand finished events to the ``packetizer``, which merges them
round robin into the event FIFO. ``evt_tx`` reads whole events from the
FIFO, appends the CRC and sends one byte per ``evt_clk`` period.

The ``sequencer`` walks its 32-step table and drives the 12 CCD phases from
registers on ``ccd_clk``. The same table produces the tags and marks, so
the CCD timing and the meaning of each sample come from one place.

``spi_if`` runs on ``spi_sck``. It passes each complete word to ``regs``,
which holds the register file, the sequencer and hot-pixel tables, the
pipeline reset control and the SPI side of the bias maps. ``mbist`` tests
all 13 SRAMs through their BIST ports.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ``adc_rx``
     - adc_clk
     - capture at the pads, channel count, ingress FIFO write side
   * - ``ingress``
     - clk
     - FIFO read side, tags and marks, row, column and frame counters
   * - ``sequencer``
     - clk, ccd_clk
     - table walk, loop counters, pixel stretch, ``frame_sync`` wait,
       tag delay, phase registers
   * - ``lane`` x LANES
     - clk
     - CDS, mean, correction, neighborhood, detection, for 8 / LANES
       channels
   * - ``bias_map`` x 4
     - clk
     - bias SRAM of two channels, arbiter between lanes and SPI
   * - ``packetizer``
     - clk
     - round robin over the lanes, FIFO writes, drops
   * - ``evt_tx``
     - clk, evt_clk
     - FIFO reads, CRC, byte registers on evt_clk
   * - ``spi_if``
     - spi_sck
     - SPI frame, shift registers
   * - ``regs``
     - clk
     - registers, tables, SPI crossing, pipeline reset, hot-pixel compare
   * - ``mbist``
     - clk
     - March C- on every SRAM
   * - ``clock_divider``
     - clk
     - evt_clk and ccd_clk, with their test muxes

LANES is the sizing parameter of ``fep_core``. Four lanes were planned, and
2, 4 and 8 are legal. The trial synthesis set it to the value whose cell
count is nearest 33,000: 31,196 cells at two lanes, 40,341 at four and
59,872 at eight, so the chip has two lanes. Lane k owns channels 4k to
4k+3, their four line buffers and bias maps 2k and 2k+1. Every bus between
units is registered at both ends, because the units sit far apart in the
floorplan.

Lane pipeline
-------------

A lane handles its channels interleaved. Its stages are:

1. **CDS accumulate.** Each sample is added to its channel's baseline or
   signal sum (20 bits) and its count (5 bits) in one cycle. This loop,
   with its channel select, stays in one cycle and is not pipelined, so
   it is one of the paths to watch at 115 MHz. A count stops at 16, so
   the sum never exceeds 16 x 65,535 = 1,048,560, which fits 20 bits.
   At the pixel mark the sums and counts move to a second bank and the
   accumulators clear, so the next pixel accumulates while the last one
   is finished.
2. **Mean and difference.** Each mean is the sum times ``R[n]`` from a
   16-entry table, shifted down by 21 with rounding. The 20 x 22-bit
   product is pipelined over two or three stages in one multiplier that
   the lane's channels share. The pixel is the baseline mean minus the
   signal mean. A count of 0 makes the pixel invalid.
3. **Correction.** The pixel minus the column's bias minus the channel's
   overscan mean of the previous row, saturated to 16 bits. A bad-column
   flag or a hot-pixel hit masks the pixel to 0.
4. **Neighborhood.** The line buffer word at column c holds pixels
   (r-2, c) and (r-1, c). The lane reads it, writes back (r-1, c) and
   (r, c), and shifts a 3x3 window whose center is (r-1, c-1).
5. **Detection and hand-off.** The center is tested against the event
   rules, the split pattern is formed, and the event is held as six 32-bit
   words. Only a 32-bit bus per lane converges on the packetizer.

The arithmetic of every stage is defined in the Neva-FEP interface,
section Processing, and the reference model follows it bit for bit.

At a pixel mark a lane has one pixel per channel to finish, and all of
them must be done before the next mark. At the shortest pixel of 36
``ccd_clk`` periods (144 clk) the lane's shared multiplier and bias port
therefore have 144 / C = 18 x LANES cycles for each channel, 36 at two
lanes. The stages are pipelined, and each channel starts in its own slot
of 18 x LANES cycles after the mark, so the last channel is finished about
12 cycles into the last slot, well before the next mark, and the
packetizer has a whole slot to take one channel's event before the next
can be found. The lane asserts in simulation that no mark
arrives while a pixel is unfinished and that no event is found while its
last event is still pending.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - ADC input
     - 100 MS/s
     - 8 channels x 12.5 MS/s, one sample per 10 ns ``adc_clk`` period
   * - Ingress spare cycles
     - 1.2 per sample set
     - 8 samples arrive in 80 ns = 9.2 clk, and each step with marks
       takes one cycle, at most three per pixel. The 8-entry ingress FIFO
       takes up to five one-period mark steps in a row (7 entries at most
       in the ingress bench). Longer runs must average two periods a step
       at 115 MHz, while at 140 MHz (11.2 clk a set) one-period mark steps
       can follow each other without limit
   * - Lane input
     - 100 / LANES MS/s
     - 50 MS/s at two lanes, never more than one sample per clk
   * - Pixel time
     - 1,280 ns
     - 16 samples at 12.5 MS/s = 36.8 ``ccd_clk`` periods = 147.2 clk
   * - Pixel rate
     - 6.25 Mpixel/s
     - 8 channels / 1.28 us
   * - Lane time per channel
     - 18 x LANES clk
     - 144 clk at the shortest pixel (36 periods), shared by 8 / LANES
       channels
   * - Packetizer load
     - 48 of 144 clk
     - at most 8 events of 6 words per pixel, one word per clk
   * - Event output
     - one per 48 clk
     - 24 bytes x 2 clk per ``evt_clk`` period, 2.40 M events/s
   * - Event FIFO
     - 85 events
     - 512 words / 6 words per event

No whole number of ``ccd_clk`` periods makes a 1,280 ns pixel. A 37-period
pixel gives only 6.216 Mpixel/s, and a 36-period one catches 15 sample
sets in some pixels. The sequencer therefore stretches a step by one
period whenever its fractional accumulator overflows. With a 36-period
pixel, ``STRETCH.add`` = 4 and ``STRETCH.modulus`` = 5, the pixels after
``seq_run`` is set last 36, 37, 37, 37, 37 periods and then repeat, which
averages 184 / 5 = 36.8 periods. The lanes are budgeted for the 36-period
pixel, so stretching only adds slack.

A window timed in ``ccd_clk`` periods is asynchronous to the samples. A
window of 148 clk (1,287 ns) covers 16.09 sample periods, so about one
pixel in eleven catches 17 samples. The count limit of 16 keeps those
pixels exact.

The flood workload is the peak load. All channels run at 16 samples per
pixel, every pixel is a candidate and all 13 SRAMs are accessed at every
pixel. With every interior pixel an event, the lanes produce up to
6.25 M events/s against the port's 2.40 M. The FIFO then gains about
3.85 M events/s, fills in about 22 us, and from then on whole events are
dropped, counted in ``DROP_COUNT`` and flagged on ``overflow``.

The testbench's workload run measures the two throughput goals on the
flood:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured as
   * - ``pixel_rate_mpix``
     - at least 6.25
     - pixels finished per microsecond over whole stretch patterns
   * - ``event_cycles``
     - at most 48
     - clk cycles between packet starts while the FIFO is saturated

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - func, bist at 115 MHz
     - func, bist at 140 MHz
     - shift
   * - ``clk``
     - pad ``clk``, north
     - 8.6955 ns
     - 7.1427 ns
     - 40 ns (25 MHz)
   * - ``adc_clk``
     - pad ``adc_clk``, south, asynchronous
     - 10 ns
     - 10 ns
     - clk through ``clock_mux``
   * - ``spi_sck``
     - pad ``spi_sck``, west, asynchronous
     - 100 ns
     - 100 ns
     - clk through ``clock_mux``
   * - ``evt_clk``
     - clk / 2 in ``clock_divider``, forwarded on pad ``evt_clk``
     - 17.391 ns
     - 14.2854 ns
     - clk through ``clock_mux``
   * - ``ccd_clk``
     - clk / 4 in ``clock_divider``, forwarded on pad ``ccd_clk``
     - 34.782 ns
     - 28.5708 ns
     - clk through ``clock_mux``

The two speed grades share one layout and one set of constraints, whose
one variable is the core period (section Release 2.1). The limits are
8.696 and 7.143 ns for ``clk``, 17.391 and 14.286 ns for ``evt_clk`` and
34.783 and 28.572 ns for ``ccd_clk``.

The hand-off constraints are written for each level with its core period
and crossing bound as numbers, and each file must define exactly the
clocks below for its mode, with the period and the rising and falling
edges given here in ns. Every maximum delay in them is the crossing bound
of the level (section Clock-domain crossings).

.. list-table:: Clocks of the hand-off constraints by level
   :header-rows: 1

   * - Clock
     - Modes
     - ``neva_fep2``
     - ``neva_fep140``
   * - ``clk``
     - func, bist
     - 8.6955 (0, 4.34775)
     - 7.1427 (0, 3.57135)
   * - ``clk``
     - shift
     - 40 (0, 20)
     - 40 (0, 20)
   * - ``adc_clk``
     - func, bist
     - 10 (0, 5)
     - 10 (0, 5)
   * - ``spi_sck``
     - func, bist
     - 100 (0, 50)
     - 100 (0, 50)
   * - ``evt_clk``
     - func, bist
     - 17.391 (0, 8.6955)
     - 14.2854 (0, 7.1427)
   * - ``ccd_clk``
     - func, bist
     - 34.782 (0, 17.391)
     - 28.5708 (0, 14.2854)
   * - ``evt_clk_out``
     - func, bist
     - 17.391 (0, 8.6955)
     - 14.2854 (0, 7.1427)
   * - ``ccd_clk_out``
     - func, bist
     - 34.782 (0, 17.391)
     - 28.5708 (0, 14.2854)
   * - crossing bound
     - func, shift, bist
     - 8.696
     - 7.143
   * - ``BIST_EN`` bound
     - bist
     - 7.695
     - 6.143

``evt_clk_out`` and ``ccd_clk_out`` are the forwarded clocks at the
``evt_clk`` and ``ccd_clk`` pads. In ``shift`` the tester's ``clk`` is the
only clock. Every maximum delay is the crossing bound, except the one to
the SRAMs' ``BIST_EN`` pins in ``bist`` (section Timing exceptions).

Uncertainty is 0.25 ns for setup and 0.05 ns for hold on every clock.
Setup and hold are signed off at the slow corner (slow_1p08V_125C) and
the fast corner (fast_1p32V_m40C), with 5% OCV and extracted parasitics.

Each port's registers run on the clock that the port is budgeted against.
The event byte registers are clocked by ``evt_clk`` and the CCD phase
registers by ``ccd_clk``, so a divided port never pairs a ``clk`` launch
with a divided capture edge. Each divided clock is made by a divider
register and passes through a ``clock_mux`` that selects ``clk`` in test
mode. The generated clock is defined at that mux output, and again on the
output pad, where the forwarded clock is the reference for the port's
budget. Transfers from ``clk`` into ``evt_clk`` and ``ccd_clk`` are
synchronous and timed as such. The logic on ``clk`` knows which cycle ends
on a divided rising edge from the ``evt_phase`` and ``ccd_phase_enable``
pulses of ``clock_divider``.

``adc_clk`` and ``spi_sck`` each pass through a ``clock_mux`` as well, so
in test mode the whole chip runs on ``clk``.

Clock gating
------------

The kit has no flop with an enable pin. Synthesis builds a register that
loads only under a condition from a plain scan flop and a feedback mux,
and that flop is clocked in each cycle whether it loads or not. In
release 1.1 about half of the 7,178 registers were built this way, and in
the flood the clock network and the clock pins of the registers took about
23 mW of the 35.5 mW core (run record Power of release 1.1 by group, unit
and enable bank). Release 2.0 moves the enables of most of these registers
from the D pin to the clock.

A bank is a group of registers that load under one condition, the
asynchronous reset left aside. The rule is:

- A bank of 4 bits or more is clocked through a ``clock_gate`` (one
  ``sg13g2_slgcp_1``), whose enable is the bank's whole load condition as
  the 1.1 RTL wrote it.
- A bank of fewer bits keeps its feedback mux.
- A register that loads in each cycle has nothing to gate and stays on
  the clock.

The power record found 400 enable banks in the 1.1 netlist and derived
from the Liberty the width at which a gate saves more energy than it
costs. At the low load duty of most banks two registers already pay for
a gate. The single registers that this rule would gate save 0.04 mW
together, and the banks of two and three registers 0.25 mW, so the floor
of 4 bits gives up little and saves the area, enable timing and scan
wiring of many small gates. The gates of each unit are listed in Neva-FEP
units and internal interfaces, section Clock gates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - clock gates
     - 68
     - 162
   * - enable flops in the lanes, with a feedback mux
     - 2,222
     - 2
   * - registers
     - 7,178
     - 7,178
   * - cells after synthesis
     - 31,452
     - 26,502
   * - ``a22oi`` cells after synthesis
     - 5,961
     - 3,753

No register was added, removed or renamed, so the scan chains, the
register map and the equivalence with 1.1 pair up register for register.

An enable that drove a mux select now has to reach the gate's latch,
which sits earlier on the clock path than the registers it feeds. We
estimated that this costs 0.5 to 0.8 ns on an enable path at the slow
corner, less than the +1.08 ns by which 1.1 met 115 MHz on its worst
path.

Every gate takes ``scan_en`` as its test enable, and none takes
``test_mode``. In scan shift (``scan_en`` at 1) all gates are open, so
all flops shift. In capture (``scan_en`` at 0) each gate follows its
functional enable, so a bank whose enable is 0 holds as its mux did in
1.1, and scan tests the enable logic like any other logic. A gate on
``test_mode`` instead would load its bank on each capture edge and leave
its enable untested. In 2.0 ``fep_core`` also passes ``scan_en`` to
``adc_rx``, ``ingress``, ``packetizer`` and ``spi_if``, which had no gate
in 1.1. The lanes, bias maps, ``regs``, ``sequencer``, ``evt_tx`` and
``mbist`` had the port already.

An open gate in shift also changes what the RTL does there, since a
gated bank then loads in each cycle. Two places had to allow for it:

- ``event_pending`` of each lane has the load condition of the lane's
  event word and was gated with it at first. With its gate open in shift
  the flag set itself in each cycle of the testbench's ``test_mode``
  run, the packetizer popped a packet every 8 cycles and the event
  transmitter failed its check. The bench of 1.1 is locked for 2.0, so
  the flag keeps its mux on ``clk``. These are the 2 enable flops left in
  the lanes.
- The check in ``evt_tx`` that a packet word is fetched in time, like the
  lane's schedule checks, is off from the first shift edge until the next
  reset, because its state then follows no packet, in capture cycles too.

In each channel the accumulator gate of 1.1 became two, one for the
baseline sums and one for the signal sums. The overscan registers were
one bank in 1.1 and are two in 2.0, because the level does not load on an
overscan column: ``overscan_sum`` and ``overscan_seen`` on a gate of each
channel, and ``overscan_level`` on one gate for the lane. Both enables
keep ``frame_update``, which clears the bank when a frame mark comes
without a row mark. Without it the first row of the next frame would be
corrected with the old mean, which no bench run looks at, and the
equivalence run with 1.1 is seen to fail on that change
(Neva-FEP verification, section Equivalence with release 1.1).

Data gating, holding an operand register while its unit is idle, was
considered for the multiplier, the accumulators and the neighborhood
compare. It changes the value of a register, which the equivalence run
with 1.1 fails because it pairs registers by name, and the power record
found no case where it would pay without such a change.
Release 2.0 therefore has no data gating and no enable that exists for
power alone. Every gate enable is a load condition of 1.1.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Use
     - Case values
     - Clocks
     - SRAM enables
   * - ``func``
     - normal operation
     - ``test_mode`` = 0, ``scan_en`` = 0, SRAM ``BIST_EN`` pins 0
     - as in the table above
     - as the logic drives them
   * - ``shift``
     - scan shift and capture
     - ``test_mode`` = 1, ``scan_en`` free
     - every clock is clk at 40 ns
     - low while ``scan_en`` is 1, as the captured state drives them while
       it is 0
   * - ``bist``
     - memory BIST
     - ``test_mode`` = 0, ``scan_en`` = 0, none on ``BIST_EN``
     - as in ``func``
     - as the logic and ``mbist`` drive them

The ``bist`` mode sets no value on the ``BIST_EN`` pins. The macros'
timing views give ``BIST_EN`` no arc and no condition, so the functional
and the BIST pins are timed alike whatever it holds. For the same reason
``BIST_EN`` is no timing endpoint, and the path from the ``bist_en``
register of ``mbist`` to the 14 pins is timed only by its own maximum
delay in ``bist`` mode, one clk period less 1 ns, at both corners and both
grades (section Timing exceptions).

Every SRAM enable passes through a gate that holds it low while
``scan_en`` is 1 (section Memories). In ``func`` and ``bist`` ``scan_en``
is 0, so these gates pass the enables and every clock gate follows its
functional enable. ``shift`` leaves ``scan_en`` free, so it also times the
paths from the ``scan_en`` pad to the SRAM enable pins and to the test
enable pins of the 162 clock gates, for setup against the 40 ns tester
clock at the slow corner and for hold at the fast corner. Release 1.0 had
no SRAM enable gates, and in shift its enables followed the scan data in
the enable registers.

Clock-domain crossings
----------------------

Every crossing and every asynchronous input is bounded by a maximum delay
of one clk period (8.696 ns at 115 MHz, 7.143 ns at 140 MHz) from launch
to the first capturing flop. Hold is not checked across them. The
synchronizers are ``sync_2ff`` instances.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Scheme
   * - ingress FIFO write pointer
     - adc_clk to clk
     - Gray code through ``sync_2ff``
   * - ingress FIFO read pointer
     - clk to adc_clk
     - Gray code through ``sync_2ff``
   * - ingress FIFO entries
     - adc_clk to clk
     - written before the pointer that covers them moves, read only after
       it arrives
   * - SPI write and read request
     - spi_sck to clk
     - toggle through ``sync_2ff``, address and data held until the next
       word
   * - SPI read data
     - clk to spi_sck
     - held stable from the clk read until ``spi_if`` shifts it out (at
       least 8 ``spi_sck`` periods later)
   * - soft reset request
     - clk to adc_clk
     - ``reset_sync`` in adc_clk
   * - soft reset acknowledge
     - adc_clk to clk
     - ``sync_2ff``
   * - ``frame_sync``
     - pad to clk
     - ``sync_2ff``
   * - ``rst_n``
     - pad to every domain
     - asynchronous assertion, release through ``reset_sync`` in clk,
       adc_clk, evt_clk and ccd_clk
   * - SPI frame clear
     - ``rst_n``, ``spi_cs_n`` to spi_sck
     - asynchronous clear, recovery checked against ``spi_sck``

The SPI frame logic has no synchronizer, because ``spi_sck`` runs only
inside a frame. It is held clear while ``rst_n`` is low or ``spi_cs_n`` is
high, and released when ``spi_cs_n`` falls. With the 45 ns input delay of
``spi_cs_n`` that release has 55 ns of recovery before the next rising edge
of ``spi_sck``. ``test_mode`` and ``scan_en`` are static in ``func`` and
``bist``.

Timing exceptions
-----------------

The constraints hold 31 exceptions. Twelve pairs bound a path at one clk
period (8.696 or 7.143 ns by grade, clock latency ignored) and drop its
hold check, one maximum delay bounds the path to the SRAMs' ``BIST_EN``
pins, and six case values fix the test pins. There is no multicycle path, clock group or
disabled arc. The constraints are the same in 2.0. The endpoint counts
below are those of a signed-off 1.x layout (``final.def`` with SHA-256
f05ad894…), generated by ``scripts/exception_count.tcl``, which gives the
counts of any layout the same way. It times each mode at the slow corner
and counts the endpoints that a path matching the exception's own
``-from``, ``-to`` and ``-through`` reaches, or for a case value the
endpoints held at a constant. Both lines of a pair match the same
endpoints. Over the three modes the path exceptions match 29,930 endpoints
of the 75,619 timed (22,793 in ``func``, 30,033 in ``shift`` and 22,793 in
``bist``), the same figures that sign-off records.

.. list-table::
   :header-rows: 1

   * - Lines
     - Modes
     - Covers
     - Endpoints
     - Shown safe by
   * - ``func.sdc`` 4, ``bist.sdc`` 6, ``shift.sdc`` 6
     - all
     - ``test_mode`` at 0, or at 1 in ``shift``, which sets every clock mux
       and reset bypass
     - none held
     - the state of the pin in use and under test (Neva-FEP interface,
       section Pads), each mode timed in full
   * - ``func.sdc`` 5, ``bist.sdc`` 7
     - func, bist
     - ``scan_en`` at 0, which holds every scan enable and the test enable
       of every clock gate
     - 7,178 held
     - ``shift`` leaves ``scan_en`` free and times every path it enables
   * - ``func.sdc`` 8
     - func
     - the ``BIST_EN`` pins of the 13 SRAMs at 0
     - none held
     - the macro views give ``BIST_EN`` no timing arc, so the value changes
       no path, and ``bist`` leaves the pins free
   * - ``bist.sdc`` 17
     - bist
     - ``bist_en`` register of ``mbist`` to the ``BIST_EN`` pins of the 13
       SRAMs, at most one clk period less 1 ns (7.695 or 6.143 ns by grade),
       clock latency ignored
     - 14
     - ``mbist`` keeps the cycles on both sides of a change free of
       accesses (section Memories), so a change must arrive before the
       macros' next clock edge, which is up to 0.75 ns early, with 0.25 ns
       of uncertainty. The pins have no check of their own, so the bound
       takes no check away, and no hold bound is needed, because the
       macros' clock comes before the register's
   * - ``asynchronous.sdc`` 4, 5
     - all
     - ``frame_sync`` pad into its synchronizer
     - 2
     - ``sync_2ff`` ``u_seq.u_frame_sync``, and the synchronizer crossing
       entry for ``frame_sync`` in the sign-off configuration
   * - ``asynchronous.sdc`` 8, 9
     - all
     - ``STATUS.overflow`` register to the ``overflow`` pad
     - 1
     - the board reads the pin as a level, without a clock (Neva-FEP
       interface, section Pads)
   * - ``mission.sdc`` 69, 70
     - func, bist
     - ``rst_n`` pad to the reset synchronizers, the test bypass muxes and
       the clears of the SPI logic
     - 155
     - ``reset_sync`` in clk, adc_clk, evt_clk and ccd_clk, and the reset
       and SPI frame entries for ``rst_n``
   * - ``mission.sdc`` 79, 80
     - func, bist
     - ingress FIFO write pointer, adc_clk to clk
     - 4
     - Gray code into ``sync_2ff`` ``u_ingress.u_write_sync``, synchronizer
       entry for ``u_core.u_adc.write_gray``
   * - ``mission.sdc`` 85, 86
     - func, bist
     - ingress FIFO entries, adc_clk to clk
     - 61
     - qualified entry for ``u_core.u_adc.fifo_entries``, read only once the
       synchronized write pointer covers them
   * - ``mission.sdc`` 90, 91
     - func, bist
     - ingress FIFO read pointer, clk to adc_clk
     - 4
     - Gray code into ``sync_2ff`` ``u_adc.u_read_sync``, synchronizer entry
       for ``u_core.u_ingress.read_gray``
   * - ``mission.sdc`` 97, 98
     - func, bist
     - soft reset into the adc_clk ``reset_sync`` and clears
     - 2
     - ``reset_sync`` ``u_adc_reset``, reset entry for
       ``u_core.u_regs.reset_released``
   * - ``mission.sdc`` 102, 103
     - func, bist
     - soft reset acknowledge, adc_clk to clk
     - 1
     - ``sync_2ff`` ``u_regs.u_adc_ack_sync``, synchronizer entry for
       ``u_core.u_adc.running``
   * - ``mission.sdc`` 107, 108
     - func, bist
     - SPI request toggle, spi_sck to clk
     - 1
     - ``sync_2ff`` ``u_regs.u_request_sync``, synchronizer entry for
       ``u_core.u_spi.request_toggle``
   * - ``mission.sdc`` 113, 114
     - func, bist
     - SPI request address, data and write flag, spi_sck to clk
     - 48
     - qualified entry for the request registers, held for the rest of the
       word and taken one clk cycle after the synchronized toggle
   * - ``mission.sdc`` 119, 120
     - func, bist
     - register read data into the SPI shift register, clk to spi_sck
     - 32
     - the entry for ``u_core.u_regs.spi_read_data``, which sign-off takes
       on its reason (data held from the read until ``spi_sck`` loads it at
       least eight periods later), and the bench's register read checks
   * - ``mission.sdc`` 133, 134
     - func, bist
     - every scan link into an ``SCD`` pin
     - 7,170, of them 7,158 within one clock
     - the equivalence check of the routed netlist with the RTL, with
       ``scan_en`` and ``test_mode`` at 0, and the ``shift`` mode's timing
       of all 7,178 links with hold

The synchronizer, qualified, reset and other entries are the crossing
entries of the sign-off configuration, and its crossing check finds no
crossing without one in any mode.

The scan links are the only paths within one clock whose check an
exception relaxes. The ``BIST_EN`` bound is also within clk, but it bounds
pins that would otherwise go untimed. Every other path exception joins two
clocks, or a pin and a clock, so no path within one clock falls under a
max-delay or false path without a proof. The equivalence check proves that ``SCD`` never reaches ``Q`` while
``scan_en`` is 0, so the bound and the dropped hold check in ``func`` and
``bist`` cover paths that carry no function there. In ``shift``, which does
not read these two lines, the same links are timed against the 40 ns tester
clock. In the sign-off run their worst hold slack was +0.412 ns at the slow
corner and +0.123 ns at the fast corner. The eight links that are not
matched start the chains at the ``adc_data`` pads and stay ordinary adc_clk
paths.

Resets
------

The resets, their scope at the ports and their minimum lengths are given in
the Neva-FEP interface, section Resets. Inside the chip they act as follows.

.. list-table::
   :header-rows: 1

   * - Domain
     - ``rst_n``
     - ``CTRL.soft_reset``
     - ``spi_cs_n`` high
   * - clk: registers, tables, sequencer, mbist
     - cleared
     - kept
     - kept
   * - clk: ``DROP_COUNT``, ``EVENT_COUNT``, ``overflow``
     - cleared
     - cleared
     - kept
   * - clk: ingress, lanes, packetizer
     - cleared
     - cleared
     - kept
   * - clk and evt_clk: evt_tx, event FIFO pointers
     - cleared
     - cleared at the next packet boundary
     - kept
   * - adc_clk: adc_rx
     - cleared
     - cleared through ``reset_sync``
     - kept
   * - ccd_clk: phase registers
     - cleared
     - kept
     - kept
   * - spi_sck: frame logic
     - cleared
     - kept
     - cleared
   * - SPI request toggle and held data
     - cleared
     - kept
     - kept

``rst_n`` is asserted asynchronously everywhere, so its length matters only
for the pad, the reset tree and the clock dividers. Its 100 ns minimum
covers eleven clk and ten ``adc_clk`` periods. The release passes through
``reset_sync`` in each domain. The SPI side needs no clock to leave reset,
so the first frame after ``rst_n`` works.

The soft reset has no minimum length, because ``regs`` holds the pipeline
reset ``pipe_rst_n`` until both handshakes have ended: ``adc_rx`` has
acknowledged through ``sync_2ff`` (about 2 ``adc_clk`` and 3 clk cycles),
and ``evt_tx`` has reached a packet boundary and cleared the FIFO pointers
(at most 48 clk for the packet in flight). In practice the host cannot
make it shorter than two SPI frames, 5.8 us at 10 MHz. The event FIFO
pointers are cleared only by ``evt_tx`` at the packet boundary, so a
packet is never read from a FIFO that has been cleared under it. After
release, ``ingress`` discards every sample and mark until the next frame
mark, while the sequencer has run on through the reset. A frame that was
cut by the reset therefore gives no events with wrong coordinates.

The pipeline is also held in reset while BIST runs, whatever ``soft_reset``
says, and bias accesses from SPI are refused during BIST. BIST starts only
from a pipeline reset. Even a burst that writes ``CTRL`` and then
``COMMAND`` leaves 32 ``spi_sck`` periods (3.2 us) between the two writes,
far more than the 48 clk of a packet in flight, so BIST never overwrites
the FIFO under a packet that is still being sent.

The ``spi_cs_n`` high time of 200 ns is two ``spi_sck`` periods at
10 MHz. The frame clear itself is asynchronous and needs far less, and the
time also lets ``regs`` take the last word of a frame (three clk cycles)
before the next frame begins.

In test mode every asynchronous clear comes straight from the ``rst_n``
pad. This bypasses ``reset_sync`` and the ``spi_cs_n`` clear, so no shifted
value can clear a domain during shift. The tester holds ``rst_n`` high
during shift.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Count
     - Macro
     - Size (um)
   * - line buffer, one per channel
     - 8
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
   * - bias map, channels 2b and 2b+1
     - 4
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
   * - event FIFO, port A write, port B read
     - 1
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77

The 13 macros cover 1.107 mm2. Each has its signal pins on one long edge
and blocks Metal1 to Metal4. Their instance paths are given in Neva-FEP
units and internal interfaces, section Hierarchy. ``A_DLY`` and ``B_DLY``
are tied to 1, the bit masks to all ones, and the BIST clock pins take
``clk``.

At the slow corner read data leaves the macro 6.4 to 6.7 ns (1P) or 6.45
to 6.86 ns (2P) after its clock. With 5% OCV on 6.86 ns (0.34 ns), 0.25 ns
of uncertainty and a flop setup of about 0.2 ns, about 1 ns of the
8.696 ns period is left. That is why read data goes from the macro pins
straight into a flop placed next to them, with no logic between. The
macro's clock may be advanced by useful skew if the routed read paths need
it. Its input pins need less than 1 ns of setup but up to 0.85 ns of hold
at the slow corner, so an earlier macro clock costs little and helps hold
on the inputs.

The datasheet forbids any access in the cycle before and after a change of
``BIST_EN``. ``mbist`` keeps ``MEN`` and ``BIST_MEN`` low for one cycle on
each side of every change, so the change must reach every macro before
the macro's next clock edge. A maximum delay in ``bist`` mode holds that
path (section Timing exceptions), since the macro views give ``BIST_EN``
no check. The March C- run takes 5,120 access cycles plus
these guard cycles and the two-cycle compare at the end, about 45 us.

A bias map serves two channels and the SPI, and its arbiter gives the
lanes priority (Neva-FEP units and internal interfaces, section Bias map).
At the flood each map sees two lane reads per pixel (four at
LANES = 8), so the SPI waits at most a few cycles.

In scan shift the memory enables are driven from scan flops, so without a
gate the chain data would reach every ``MEN`` and ``BIST_MEN`` pin. Each
enable is therefore gated with ``scan_en`` at the last point before the
macros:

- ``sram_1p`` drives ``A_MEN`` with ``men & ~scan_en``, in the 8 line
  buffers and the 4 bias maps.
- ``sram_2p`` drives ``A_MEN`` with ``wen_a & ~scan_en`` and ``B_MEN`` with
  ``ren_b & ~scan_en``. ``A_WEN`` and ``B_REN`` share those nets and stay
  ungated.
- ``mbist`` gates its ``bist_men`` register once, at its output port
  ``bist_men_out``, which feeds the 12 ``A_BIST_MEN`` pins and the two AND
  gates of the FIFO's BIST enables. Inside ``mbist`` the register is used
  as before.

These 15 gates cover all 28 enable pins. ``scan_en`` reaches the wrappers
as a port, from ``fep_core`` through ``lane`` and ``bias_map``. Write and
read enables, addresses and data are not gated, because a macro ignores
them while its enable is low.

In shift, with ``scan_en`` at 1, every macro therefore sees its enables
low and neither reads nor writes, while its other inputs still move with
the scan data. In capture (``scan_en`` 0, ``test_mode`` 1) the gates pass
the enables as the captured state drives them, so a capture cycle can
read or write any macro. Release 1.0 gated no enable, and release 1.1 added
these gates to the 1.0 layout in metal (section Releases). In 2.0 they are
part of the RTL and are synthesized with the rest.

Floorplan
---------

The die width is set by the south pad row, which carries the ADC and event
ports in the previous camera chip's pin order, so the front-end board can
be reused. The core height followed from 52% core utilization in release
1.0, counted as standard cells (no fill or decap) plus macros over the core
area. The Neva-FEP floorplan derives the die and core sizes, gives the pad
order and places the macros.

Release 2.0 keeps the die, core, pad ring and macro placement of 1.x, so
that it can replace a 1.x chip on the same board. Its netlist is smaller,
so its utilization in that core is lower. It is reported and not restored
by padding.

The macros stand in two rows. The north row (orientation R0, pins facing
south) holds the six SRAMs of lanes 0 and 1 as two groups of three, each
group the two line buffers and the bias map of one lane, with a gap at the
middle for the core clock and the CCD bus. The south row (orientation MX,
pins facing north) holds those of lanes 2 and 3 in the same way, with a
middle gap that carries the sample bus north and the event FIFO's read
data south. Between the rows, lanes 0 and 1 sit under the north row and
lanes 2 and 3 over the south row, each beside its own macros. The event
FIFO and the packetizer are at the center, ``ingress`` at the south gap,
the ``sequencer`` at the north gap, and ``spi_if``, ``regs`` and ``mbist``
to the west. ADC capture and the ``evt_tx`` output stage sit in the south
pad band above their pads.

Lane buses cross the macro rows only on Metal5 and TopMetal1, where they
share tracks with the grid straps over the macros. All seven metals are
used. Signals route up to TopMetal1, and TopMetal2 carries supply only.

Power grid
----------

Core supply enters at five VDD/VSS pad pairs: two in the south row and one
on each other edge. A core ring on TopMetal1 and TopMetal2 joins them.
TopMetal2 and TopMetal1 straps cross the core, Metal5 straps run across
each SRAM's Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``), and
Metal1 rails feed the rows. TopMetal2 lines wider than 5 um keep 5 um from
a neighbor that runs beside them for more than 50 um (the kit's rule
TM2.bR), in the ring as well as the straps. The Neva-FEP floorplan gives
the strap widths and pitches.

The targets are stated at 1.25 times peak power. Both drop and current are
linear in the load, so we check them at the measured peak with the margin
taken out:

.. list-table::
   :header-rows: 1

   * - Target
     - At 1.25 x peak
     - At the measured peak
   * - static IR drop, each rail
     - 2% of the supply
     - 2% / 1.25 = 1.6%, 21 mV of 1.32 V
   * - current density, every core supply wire and via
     - 70% of the LEF DC limit
     - 70% / 1.25 = 56%

Both are taken at the fast corner (fast_1p32V_m40C), which draws 12 to 18%
more current than the typical one, and the drop is a share of that
corner's 1.32 V. The limits are absolute, so a grid sized at the typical
corner would miss them at the fast one.

Peak power is the largest of three loads: the flood workload, scan shift
and memory BIST. BIST is likely the largest. Our first estimate is
13 macros x 39 pJ per access x 115 MHz = 58 mW in the SRAMs alone, against
a few mW of SRAM power in the flood, because the flood reaches each macro
a few times per pixel while BIST accesses all 13 in every cycle. The
macro datasheet gives 56.6 pJ per access at its fast corner, which raises
the BIST figure to about 85 mW, so we size the grid for 100 mW. That load
sits on the macro rows, so the Metal5 straps and via stacks over each SRAM
are checked first. Sign-off runs the IR analysis on the flood activity.
The project's own scripts run the same analysis and the current-density
check on the shift and BIST activity, with the same limits.

Clock gating changes the order of the two smaller loads. In 1.1 the flood
drew more than scan shift. In 2.0 the gates cut the clock power of the
flood, while in shift all gates are open and all flops are clocked as
before, so shift can become the larger of the two. The project's check
therefore takes the activity below each clock gate from the simulation,
and names the peak only after its clock network figure for the flood has
been compared with sign-off's (Neva-FEP verification, section Checks
beside the bench). The grid itself is unchanged, and 1.1 stayed far
inside both limits in shift and BIST (0.19% and 9.8% in shift, 0.68% and
29.1% in BIST, at 1.25 times).

The chip is one flat level, so the whole IR budget belongs to it and there
is no hierarchy to time flat.

Test
----

Every flop is a scan flop with asynchronous clear (the ``sg13g2_sdfrbp``
family), in eight balanced chains. Chain i runs from ``adc_data[i]`` to
``evt_data[i]``, where the test mux in ``pad_ring`` puts its scan output
in test mode. The 7,187 flops of release 2.3 make chains of 898 or 899,
and a full load takes 899 shift clocks, 35.96 us at 25 MHz. The layout
flow stitches the chains by location after the first global placement,
ordered by clock domain, so no lockup latch should be needed. Any that is placed is listed
in the run record. A chain never ends on the first stage of a
synchronizer.

In test mode all five clocks are ``clk`` through the clock muxes, and every
asynchronous clear comes from the ``rst_n`` pad. The 162 clock gates take
their test enable from ``scan_en`` (section Clock gating). In shift they
are all open, so all gated flops shift, and in capture each follows the
enable that its logic computes from the loaded state.

A scan shift simulation of the stitched netlist runs a 0011 flush pattern
through all eight chains and then one capture through the clock gates:

1. The chains are loaded with random bits. From the loaded bits and the
   kit's cell functions the simulation computes the enable of each gate
   whose enable logic reaches only chain flops.
2. ``scan_en`` falls for one clock edge with ``test_mode`` high, and the
   chains are then shifted out.
3. Each flop below a closed gate must shift out the bit it was loaded
   with, and each flop below an open gate the D value it captured. The
   pattern must close at least one gate whose bank would otherwise have
   changed, or the hold is not shown and the run fails.

``make scan-sim-final`` runs this on the final netlist and again on a copy
in which the test enable of one closed gate is tied high
(``SCAN_FAULT=SCE``). That copy must fail, since its bank then loads in
capture. On the 1.1 final netlist the pattern closed 61 of the 68 gates,
with 2,592 flops checked.

``mbist`` runs the March C- test on all 13 SRAMs at once and reports done
and a fail bit for each. BIST must pass in simulation on the final
netlist.

Shift keeps the contents of every SRAM since release 1.1, because all
enables are low while ``scan_en`` is 1 (section Memories). The line
buffers, bias maps and event FIFO hold through shift what they held before
it, and only a capture cycle can change them. In release 1.0 shift
overwrote them. The scan shift simulation also counts the edges on all 28
enable pins while ``scan_en`` is 1 and fails on any edge or unknown value.
It leaves out the simulation step in which ``scan_en`` rises, because at
zero delay a gated enable falls in that same step.

Host procedures
---------------

Power-up
~~~~~~~~

1. Apply the core and I/O supplies with ``rst_n`` low, ``test_mode`` and
   ``scan_en`` low, and ``clk`` and ``adc_clk`` running.
2. Hold ``rst_n`` low for at least 100 ns, then release it.
3. Wait 100 ns and read ``ID`` (0x4E460001) to check the SPI link. The
   chip comes up with ``CTRL.soft_reset`` set and the sequencer stopped.

Loading the configuration
~~~~~~~~~~~~~~~~~~~~~~~~~

With ``soft_reset`` still set, the host writes the thresholds, overscan,
loop, stretch and tag-delay registers (0x0008 to 0x000E), the hot-pixel
table and the sequencer table (0x0010 to 0x003F, one burst of 48 words),
and the bias maps (0x1000 to 0x17FF). A burst of all 2,048 bias words takes
about 6.6 ms at 10 MHz. The bias maps hold only the column-to-column
offsets of each channel, because the overscan mean removes the common
offset row by row.

Tables and bias maps can also be written while frames run. A new table
entry is used from the next pixel or step, and a bias write waits for a
free cycle of its map.

Starting frames
~~~~~~~~~~~~~~~

1. Write ``CTRL`` with ``soft_reset`` = 0 and ``seq_run`` = 0.
2. Read ``STATUS`` until ``pipe_reset`` is 0.
3. Write ``CTRL`` with ``seq_run`` = 1, and ``wait_sync`` = 1 if frames
   are to follow ``frame_sync``.

The table starts at step 0, which normally carries the frame mark, so the
first frame is complete and is numbered frame 0. If ``seq_run`` is set
before the pipeline has left reset, the frame mark can pass unseen, and
the first frame is then discarded.

Programming for the clock period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Step lengths count ``ccd_clk`` periods and ``TAG_DELAY`` counts clk
cycles, so the host derives both from the core period of its grade. The
board's latency from a phase change to the first affected sample sets
``TAG_DELAY``: its middle of 123 ns is 14 cycles at 115 MHz and 17 at
140 MHz. A window that must hold n sample sets lasts at least n x 80 ns,
rounded up to whole ``ccd_clk`` periods. For the full pixel rate, the host
takes 6,400 ns in whole periods (rounded down) for five pixels, uses a
fifth of it as the pixel and the rest as ``STRETCH.add`` with modulus 5.
The lanes need at least 36 periods (144 clk) a pixel, so this holds up to a
core period of 8.888 ns.

.. list-table:: Flood table of each grade
   :header-rows: 1

   * - Setting
     - 115 MHz
     - 140 MHz
   * - ``TAG_DELAY``
     - 14
     - 17
   * - pixel, ``STRETCH`` add and modulus
     - 36 periods, 4 and 5
     - 44 periods, 4 and 5
   * - baseline and signal windows
     - 12 periods each
     - 15 periods each
   * - guards around each window
     - 2 periods
     - 2 periods
   * - transfer step
     - 2 periods
     - 4 periods
   * - frame and row steps
     - 4 periods
     - 5 periods

Memory BIST
~~~~~~~~~~~

1. Set ``CTRL.soft_reset`` and wait until ``STATUS.pipe_reset`` is 1.
2. Write ``COMMAND.bist_start``.
3. Read ``STATUS`` until ``bist_busy`` is 0 and ``bist_done`` is 1, then
   read ``BIST_RESULT``. A nonzero result names the failed SRAMs.
4. Write ``COMMAND.clear_status`` and reload all four bias maps, because
   BIST has overwritten them. The line buffers and the event FIFO need no
   reload.
5. Start frames as above.

A ``bist_start`` while the pipeline runs, or a bias access during BIST, is
refused and sets ``STATUS.refused``.

Soft reset
~~~~~~~~~~

To restart processing without losing the configuration, the host sets
``CTRL.soft_reset`` and then clears it. It can keep ``seq_run`` set
throughout, because the sequencer runs on and the released pipeline waits
for the next frame mark. What the reset clears, and how the packet in
flight ends, is given in the Neva-FEP interface, section Resets.

Releases
--------

Release 2.3
~~~~~~~~~~~

Release 2.3 is a new layout of the floorplan of 2.1 and 2.2, with the same
flow and settings, of RTL that differs from 2.2 in two points:

- ``regs`` takes each hot-pixel entry's position match and channel from
  the same value of the entry, so a word written while the entry is in
  use can no longer mask a pixel that neither the old nor the new word
  names (Neva-FEP interface, section Shared resources). The compare keeps
  its latency of two cycles and has 8 flops where it had 16.
- The simulation checks of the lane and of ``evt_tx`` are held off from
  the first scan shift edge until the next reset, capture cycles
  included. This changes no netlist.

Release 2.2
~~~~~~~~~~~

Release 2.2 is a new layout of the floorplan of 2.1, with its pads, macro
places, power grid, clock branches and flow settings, of RTL that differs
from 2.1 in four points:

- Ingress sends the marks of each sequencer step in a cycle of its own and
  the steps in the order they began, from a queue of four steps, where
  earlier releases sent every pending mark in one cycle (section Data
  flow; Neva-FEP interface, section Tags and marks).
- The lane saturates an event center's row and column by itself, so a
  center from row 1023 or column 511 on reads 1023 or 511, where earlier
  releases reported it one row or column back.
- The lane's simulation checks are held off while ``scan_en`` is 1. This
  changes no netlist.
- The path from ``mbist`` to the ``BIST_EN`` pins carries its own maximum
  delay in ``bist`` mode (section Timing exceptions).

The SRAM clock branches tap only tree nets below the fanout limit of 8.
Each mark step costs one cycle of the ingress spare cycles (section
Throughput), so at 115 MHz runs of one-period mark steps are limited.

Release 2.1.2
~~~~~~~~~~~~~

Release 2.1.2 is the layout of release 2.1, unchanged, with delay views of
the routed chip and simulations of it with those delays. The router writes
an SDF for each corner (slow, typical and fast) from the final netlist, the
extracted SPEF, the corner's Liberty and the project's constraints, with
every arc that a simulation takes, and a project script edits it from a
table of rewrites, so that the kit's SRAM models read it as their specify
blocks are written. The final netlist runs with the kit's cell, pad and
SRAM models and their timing checks: memory BIST and a function run at
both grades, scan shift and capture, and the release of every reset
(Neva-FEP verification plan, section Timed simulation). A timing check
violation is allowed only at a check that the following table ties to a
crossing, and the run holds the assertion that the table names.

.. list-table::
   :header-rows: 1

   * - Checks
     - Flops
     - Crossing
     - Held by
   * - setup and hold of ``D``
     - the first flop of each ``sync_2ff`` (11)
     - FIFO pointers, SPI request, soft reset acknowledge, ``frame_sync``
     - the synchronizer's second flop
   * - recovery and removal of ``RESET_B``
     - both flops of each ``reset_sync`` (8)
     - ``rst_n``, soft reset request
     - the data checks of both flops, which stay on
   * - setup and hold of ``D``
     - ``u_ingress`` ``out_sample``, ``out_channel`` and ``out_tag`` (21)
     - ingress FIFO entries
     - ``out_sample_valid`` low in the cycle after a sample of changing
       data
   * - setup and hold of ``SCD``
     - every scan flop (7,178), in function and BIST modes only
     - scan links between clock domains
     - ``scan_en`` low from the release of ``rst_n`` on

The ingress registers load the FIFO head on every clk cycle, and while the
FIFO is empty the head is the entry that adc_clk is writing. The kit's scan
flops check ``SCD`` against the clock whatever ``SCE`` says, so a scan link
from another clock domain shows violations in function mode, where the
value is never taken. The kit's flop models also check ``D`` whatever
``RESET_B`` says, so the reset runs, which log every change of every reset
source, leave out a data check of a register whose own reset was asserted
over the whole check. Violations before the first release of ``rst_n``
are not counted, because the run starts from X and the chip has not yet
been reset. RTL, bench, layout and limits are those of 2.1, and the
hand-off views of 2.1.1 are written again with the release named.

Release 2.1.1
~~~~~~~~~~~~~

Release 2.1.1 is the layout of release 2.1, unchanged, with hand-off views
for each speed grade. The constraints of each level and mode are written
as plain SDC at the level's core period, with every clock and bound as a
number, and the timing models of each level and corner are written from
its function-mode file. The files are named by level (``neva_fep2_*`` and
``neva_fep140_*``), and each names its release, level and mode or corner
in its first line. The clocks and crossing bound of every file must be
those of the table Clocks of the hand-off constraints by level (section
Clocks). RTL, bench, layout and limits are those of 2.1.

Release 2.1
~~~~~~~~~~~

Release 2.1 is release 2.0 signed off at two speed grades on one layout:
``neva_fep2`` with the core clock at 8.6955 ns (115 MHz) and every target
of 1.x and 2.0, and ``neva_fep140`` at 7.1427 ns (140 MHz), where the event
port carries 2.92 M events/s instead of 2.40 M. ``evt_clk`` and ``ccd_clk``
follow the core clock (14.2854 and 28.5708 ns at 140 MHz). The ADC port,
SPI, the pads and the pixel rate of 6.25 Mpixel/s do not change. The
period is 7.1427 ns and not 7.1429 ns, so that four periods stay within
the ``ccd_clk`` limit of 28.572 ns and five flood pixels of 224 ``ccd_clk``
periods stay within 6,400 ns. Each grade has its own locked limits, its own
configuration and its own design file (``design_140.json`` is
``design.json`` with the core clock at 7.1427 ns), and the constraints of
both come from one set of SDC files whose one variable is the core period
(``CORE_PERIOD_NS``, the 115 MHz grade when unset). The 140 MHz grade
bounds crossings and asynchronous inputs at 7.143 ns, and its flood power
goal is at most 63.8 mW, core and pads together.

The testbench takes every length that depends on the core clock from the
period (Neva-FEP verification plan, section Timing derived from the clock
period), and at 8.6955 ns drives the pins exactly as the bench of 2.0 with
the read index check added. The bench is the first part of 2.1 and holds
for both grades.

The RTL of 2.1 differs from 2.0 in the form of three lane expressions, so
that less logic lies in their paths at 140 MHz. The overscan column is
found from the column's offset from ``start`` and a mask of the window,
the overscan sum selects after its adder, and the overscan mean is shifted
before the rounding bit is added. Every register, its width and its
next-state function stay as in 2.0, so no latency changes, and the
equivalence run against 2.0 proves it (Neva-FEP verification plan,
section Equivalence with release 2.0).

Synthesis and layout close at 7.1427 ns, and the 115 MHz grade signs off
the same layout. Each SRAM macro is clocked early by a planned offset for
its class, 0.65 ns for the FIFO, 0.55 ns for the bias maps and 0.45 ns for
the line buffers, because its read data reaches the capture register with
no logic in between (Neva-FEP floorplan, section SRAM clock offsets). Both
clock pins of a port, functional and BIST, take the same offset. The
latencies in clk cycles are those of 2.0 at both grades, and the host
programs the sequencer table and the tag delay for its grade (section
Programming for the clock period).

Release 2.0
~~~~~~~~~~~

Release 1.1 draws 63.85 mW in the flood at the fast corner, as sign-off
reports it: 28.32 mW in the pads, which the board's 10 pF loads at 3.3 V
set, and 35.53 mW in the core. Release 2.0 is a full-mask respin with the
function of 1.1 and every target of 1.x at 115 MHz, and it must draw at
most 57.5 mW in the same flood. The pads stay as they are, so the core may
draw at most 29.2 mW, 18% less than in 1.1. The bound is the goal
``power_mw`` in the locked sign-off limits of ``neva_fep2``. The same
locked file holds the limits of 1.x and the power workload and window
(the ``workload`` run from its ``flood_start_ns`` to its ``flood_end_ns``),
so the configuration cannot move the figure that judges the respin.

Release 2.0 is pin-compatible with 1.x and replaces a 1.x chip on the same
board. It keeps the die of 3,400 x 2,090 um, the pad cells, pad order and
pad positions, the port names and clocks, the SRAM macros and their
placement, the power grid, the spare-cell clusters and the scan
architecture of eight chains. ``make check-pins`` compares the pad ring
and pins of the final layout with those of the 1.1 layout. Only the core
changes:

- clock gates in place of most feedback muxes (section Clock gating),
- a placed buffer tree for each synchronized reset, in place of the
  chains that repair built on the reset nets of 1.x,
- a clock tree built around the gates, with the gates placed at the center
  of their registers and the clock wires on Metal4 and above.

The layout changes are described in the Neva-FEP floorplan. The figures
of the 2.0 layout (timing, power, IR drop, utilization, DRC) are given in
the README's table of targets against results, and in the run records
Power of release 2.0 and Sign-off runs, section Release 2.0. Release 2.0
is released only at SIGNOFF PASS of ``neva_fep2``, recorded once and then
run with ``--release`` from a fresh clone.

The RTL of 2.0 is frozen at commit d01d133, which added the clock gates.
Every RTL change from 1.1 has the power record of 1.1 as its reason (run
record Power of release 1.1 by group, unit and enable bank). A later
change to the RTL needs a reason of its own, from a run record, a review
or a failing test.

Release 1.1
~~~~~~~~~~~

Release 1.0 drove the SRAM enables with chain data during scan shift. The
macros were read and written at random, which made shift the chip's power
peak outside memory BIST (38.34 mW at the fast corner, 7.78 mW of it SRAM
accesses) and overwrote the line buffers, bias maps and event FIFO.
Release 1.1 holds every enable low while ``scan_en`` is 1 (section
Memories) and changes nothing else in the design. Shift then drew
30.88 mW, and the flood was the peak at 37.88 mW (run record Power grid on
the 1.1 layout).

The change was made as a metal-only ECO on the 1.0 layout. Each of the 15
gates was made of spare cells (Neva-FEP floorplan, section Spare cells),
only Metal2 to Metal4 with their fill and Via1 to Via3 changed, and 1.1
was signed off with its own configuration against the 1.0 database. The
run record Release 1.1 ECO gives the steps, the enable paths' timing and
the mask comparison. For 2.0 the change was folded into the RTL and the
bench at commit 9260f8c.

Release 1.1 is commit 172f076, and release 1.0 commit c2471d0. ``make
release-build VERSION=1.1`` exports commit 172f076 into a folder of its
own under ``build/`` and builds it there. That build makes the 1.0 layout
as the base of the ECO and then the 1.1 layout, and each ``final.def`` must
equal the recorded one (run record Earlier releases rebuilt).
