Neva-FEP integration notes
==========================

Neva-FEP is delivered as a finished chip on IHP SG13G2, a single flat
level ``neva_fep`` of 3,400 x 2,090 um with its pad ring, seal ring and
metal fill. It runs on a 115 MHz core clock (``clk``), takes samples from
a 100 MHz ADC port, drives the CCD clock phases and sends events on a
forwarded-clock byte port. Release 2.1 also runs it at 140 MHz, on the same
die. A host configures it over SPI. These notes are
for the team that bonds it into a package and puts it on the camera's
front-end board, and for the team that tests it. What the chip does at its
pads and registers is in the Neva-FEP interface, and why it is built that
way is in the Neva-FEP specification.

The notes describe release 2.3, the low-power respin of release 1.1
(release 2.0) signed off at two speed grades on one layout, with hand-off
views for each grade and delay views for timed simulation (section
Hand-off views). Release 2.3 is a new layout in the floorplan of 2.1, and
its processing differs from earlier releases in three points, the order of
marks of one-period steps, the row and column of event centers past row
1023 or column 511, and a hot-pixel entry rewritten while in use, which
it takes as one word (Neva-FEP interface, opening section). At 115 MHz it
is a drop-in replacement for a 1.x chip. The die, pad cells, pad order,
bond pad positions, registers and board timing are those of 1.x, so the
package, the board and the host software stay as they are. At 140 MHz the
board's event receiver takes a 70 MHz forwarded clock, its CCD drivers a
35 MHz one, and the host programs the sequencer table and the tag delay
for the shorter period (Neva-FEP specification, section Programming for
the clock period). ``ID`` reads 0x4E460001 in every release and grade and
does not tell them apart. Only the core differs from 1.x, and with it the
power and the behaviour of the SRAMs in scan test.

Supplies and pads
-----------------

The chip has 69 pads: 51 signal pads (26 inputs, 25 outputs), five core
supply pairs and four I/O supply pairs. Every signal pad is a kit I/O cell
that takes both supplies. The order of every pad on its edge is fixed in
the Neva-FEP floorplan, section Pads. The south row keeps the pin order of
the previous camera chip, so the existing front-end board fits.

.. list-table::
   :header-rows: 1

   * - Supply
     - Nominal
     - Characterized range
     - Pads
   * - core ``VDD``, ``VSS``
     - 1.2 V
     - 1.08 to 1.32 V
     - 5 pairs: 2 on the south edge, 1 on each other edge
   * - I/O ``IOVDD``, ``IOVSS``
     - 3.3 V
     - 3.0 to 3.6 V
     - 4 pairs, 1 on each edge

The two pads of a pair stand side by side, VDD or IOVDD first in the
edge's order (west to east on the south and north edges, south to north on
the west and east edges). Bond pads are 70 x 70 um, and their centers lie
105 um inside the die edge. The centers of the supply pads are:

.. list-table::
   :header-rows: 1

   * - Edge
     - Positions
     - Pads
     - Bond pad centers x, y (um)
   * - south
     - 7, 8
     - VDD, VSS
     - (849, 105), (930, 105)
   * - south
     - 21, 22
     - IOVDD, IOVSS
     - (1983, 105), (2064, 105)
   * - south
     - 27, 28
     - VDD, VSS
     - (2469, 105), (2550, 105)
   * - north
     - 1, 2
     - IOVDD, IOVSS
     - (399, 1985), (552, 1985)
   * - north
     - 11, 12
     - VDD, VSS
     - (1929, 1985), (2082, 1985)
   * - west
     - 1, 2
     - IOVDD, IOVSS
     - (105, 390), (105, 521)
   * - west
     - 6, 7
     - VDD, VSS
     - (105, 1045), (105, 1176)
   * - east
     - 1, 2
     - IOVDD, IOVSS
     - (3295, 442), (3295, 683)
   * - east
     - 4, 5
     - VDD, VSS
     - (3295, 1165), (3295, 1406)

The pad list view gives the same for every pad. Every core supply pad must
be bonded, because the core grid is designed for current entering at all
five pairs. We sized the grid for a peak of 100 mW at 1.32 V, about 76 mA
a rail (Neva-FEP specification, section Power grid). Release 2.0 keeps
that grid.

At 115 MHz the chip must draw at most 57.5 mW in the flood at the fast
corner, pads included, against 63.85 mW for 1.1. The 28.3 mW of the pads
are set by the board's loads and stay, so the core may draw at most
29.2 mW. Release 2.3 draws 48.49 mW in the flood at 115 MHz, 20.17 mW of it
in the core and 28.31 mW in the pads, and 57.23 mW at 140 MHz (23.54 and
33.70 mW), against a goal of 63.8 mW for that grade (sign-off, recorded
runs). Sign-off weighs the SRAMs' accesses as if their enables were
independent; charged at their full energy, the SRAMs add about 1.8 mW, so
a board should allow about 50 mW at 115 MHz (run record Power of release
2.0, section SRAM power against sign-off). The core alone, from zero-delay
simulations of the 2.3 final netlist at the fast corner, with drop and
current density at 1.25 times each workload's power (own power-grid check
of the recorded runs, run record Sign-off runs, section Release 2.3,
recorded runs):

.. list-table::
   :header-rows: 1

   * - Workload
     - Core power
     - Drop VDD / VSS at 1.25 x
     - Worst current density at 1.25 x
   * - flood, 115 MHz
     - 22.5 mW (SRAMs 2.1 mW)
     - 2.93 / 2.53 mV (0.22%)
     - 15.6% (Metal1, VSS)
   * - flood, 140 MHz
     - 26.1 mW (SRAMs 2.3 mW)
     - 3.50 / 3.03 mV (0.26%)
     - 19.0% (Metal1, VSS)
   * - scan shift, 25 MHz
     - 32.0 mW (SRAMs 2.0 mW)
     - 2.10 / 1.85 mV (0.16%)
     - 8.5% (Metal1, VDD)
   * - memory BIST, 115 MHz
     - 99.4 mW (SRAMs 81.2 mW)
     - 8.35 / 6.47 mV (0.63%)
     - 26.3% (Metal1, VDD)
   * - memory BIST, 140 MHz (the peak)
     - 120.9 mW (SRAMs 98.9 mW)
     - 10.17 / 7.87 mV (0.77%)
     - 32.0% (Metal1, VDD)

These figures count the power of the SRAMs' address, data and byte-mask
pins, which the 1.1 figures below leave out (about 1.8 mW in scan shift
and 6.3 mW in BIST on the 2.0 layout). Counted the same way, 1.1 would
draw about 32.7 mW in shift and 116.5 mW in BIST, estimated by adding the
2.0 figures for those pins. A board that budgets its core supply for 1.x
needs no change for the 115 MHz grade: each workload draws less than in
1.1. The 140 MHz grade draws more in BIST (below).

For reference, the core of release 1.1 draws the following at the fast
corner (1.32 V, -40 C), from zero-delay simulations of the final netlist,
with drop and current density at 1.25 times each workload's power (run
record Power grid on the 1.1 layout). Each rail may drop 2% (26.4 mV), and
each supply wire and via may carry 70% of the technology LEF's DC
limit.

.. list-table::
   :header-rows: 1

   * - Workload
     - Core power
     - Drop VDD / VSS at 1.25 x
     - Worst current density at 1.25 x
   * - flood, 115 MHz (the peak)
     - 37.9 mW (SRAMs 2.0 mW)
     - 3.93 / 3.92 mV (0.30%)
     - 24.3% (Metal1, VSS)
   * - scan shift, 25 MHz
     - 30.9 mW (SRAMs 0.26 mW)
     - 2.51 / 2.15 mV (0.19%)
     - 9.8% (Metal1, VDD)
   * - memory BIST, 115 MHz
     - 110.2 mW (SRAMs 75.0 mW)
     - 8.92 / 7.53 mV (0.68%)
     - 29.1% (Metal1, VDD)

BIST draws the most, for the 45 us of a March pass, since every macro is
accessed in each cycle. Of the other two loads the flood drew more in 1.1.
In release 1.0 scan shift drew 38.3 mW, 1.2% more than the flood, because
shift read and wrote the SRAMs at random (section Scan test). In 2.0 the
clock gates lower the flood, while shift keeps all gates open, so shift
may again draw more than the flood. The grid is sized for BIST, which drew
about three times either of them in 1.1. The pads draw from their own
supplies and are not in these figures (sign-off puts 28.3 mW in the pads
during the flood).

Release 2.1 adds a 140 MHz grade of the same chip (Neva-FEP specification,
section Release 2.1). A 1.x board's supplies were sized for the 115 MHz
grade. The fast grade draws more IOVDD current than a 1.x chip in the
flood, because the forwarded clocks and the event data toggle at a rate set
by the core clock into the board's 10 pF on each pad, and more core current
in BIST. These notes make no claim that a 1.x board can supply the fast
grade. Each supply's power and current at the fast corner (VDD 1.32 V,
IOVDD 3.6 V) is given below, for the 2.3 layout (``make power-supplies``
after the own power-grid check of the recorded runs).

.. list-table::
   :header-rows: 1

   * - Workload
     - Core ``VDD``
     - Pad ``IOVDD``
     - Source
   * - flood, 115 MHz
     - 20.3 mW, 15.4 mA
     - 28.2 mW, 7.8 mA
     - sign-off
   * - flood, 140 MHz
     - 23.6 mW, 17.9 mA
     - 33.6 mW, 9.3 mA
     - sign-off
   * - memory BIST, 115 MHz
     - 99.5 mW, 75.4 mA
     - 13.9 mW, 3.9 mA
     - netlist simulation
   * - memory BIST, 140 MHz
     - 121.0 mW, 91.7 mA
     - 17.0 mW, 4.7 mA
     - netlist simulation

The pads' switching on the board's loads is drawn from IOVDD, and their
internal power was split between the supplies by the kit's Liberty, which
puts 99.7% of an output pad's on IOVDD and all of an input pad's on VDD.
Sign-off measures the flood only, so the BIST rows come from the netlist
simulation of the power-grid check. In BIST the forwarded clocks
``evt_clk`` and ``ccd_clk`` keep running, and they draw nearly all of the
IOVDD power. A board should allow for two further margins. Charged at their
full energy, the SRAMs add about 1.8 mW at 115 MHz and 2.0 mW at 140 MHz to
the flood's VDD. The same simulation also gives the flood's pads about 9%
more than sign-off does (36.6 against 33.6 mW of IOVDD at 140 MHz), because
it counts the bond pads' own capacitance on top of the 10 pF.

Against release 1.1, which drew 28.3 mW in its pads in the flood and
110.2 mW in the core in BIST (about 116.5 mW with the SRAM bus pins
counted), the 140 MHz grade draws 19% more IOVDD current in the flood and
91.7 mA of VDD in BIST instead of 83.5 mA. The core grid still passes at
1.25 times the 140 MHz BIST power, with a drop of 0.77% and at most 32.0%
of the DC limit in any supply wire or via.

Power-up and reset
------------------

The Neva-FEP specification gives no order between the core and the I/O
supply, only that ``rst_n`` is low while they ramp. The host then brings
the chip up as follows:

1. Apply both supplies with ``rst_n``, ``test_mode`` and ``scan_en`` low,
   and with ``clk`` and ``adc_clk`` running.
2. Once both supplies are within range, hold ``rst_n`` low for at least
   100 ns more, then release it.
3. Wait 100 ns and read ``ID`` over SPI. It must read 0x4E460001.

Both clocks must run when ``rst_n`` rises, because each domain leaves reset
through a synchronizer on its own clock. The clk logic is out of reset
within 3 clk cycles, the ADC side within 3 ``adc_clk`` cycles, and
``evt_clk`` and ``ccd_clk`` start within 6 clk cycles. The SPI side needs
no clock, so the first frame 100 ns after the release works. The chip then
holds its processing pipeline in soft reset, with the sequencer stopped.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` low
     - 100 ns
     - Every flop is cleared and the registers take their reset values.
       ``evt_clk`` and ``ccd_clk`` stop low, and ``evt_valid``,
       ``evt_data``, ``spi_miso``, ``overflow`` and ``ccd_phase`` are 0.
   * - ``CTRL.soft_reset`` = 1
     - none
     - The processing pipeline, ``DROP_COUNT``, ``EVENT_COUNT`` and
       ``overflow`` are cleared. The configuration and the sequencer keep
       running.
   * - ``spi_cs_n`` high
     - 200 ns between frames
     - The SPI frame logic is cleared.

The soft reset needs no minimum because the chip holds the pipeline in
reset until the ADC side has acknowledged and the event transmitter has
finished the packet in flight (at most 48 clk cycles). ``STATUS.pipe_reset``
shows when that is over.

Programming over SPI
--------------------

The host is an SPI master in mode 0 at up to 10 MHz. A frame is a read
bit, a 15-bit word address, a turnaround byte of zeros, and then 32-bit data
words at the address and the ones after it, all most significant bit
first. A write takes effect when the 32nd bit of a word has arrived. For
example, writing 0x00000002 to ``CTRL`` (address 0x0001) is the 56-bit frame
0x000100 00000002, and reading ``ID`` sends 0x800000 and clocks 32 more
bits in on ``spi_miso``. A single-word frame takes 5.6 us at 10 MHz.

The configuration is loaded with ``CTRL.soft_reset`` still set, in this
order:

1. The thresholds, overscan, loop, stretch and tag-delay registers, 0x0008
   to 0x000E. ``TAG_DELAY`` is the board's latency from a phase change on
   ``ccd_phase`` to the matching sample at the ADC port, in clk cycles,
   and must be measured on the board.
2. The hot-pixel table and the sequencer table, 0x0010 to 0x003F, as one
   burst of 48 words (156 us).
3. The four bias maps, 0x1000 to 0x17FF, which hold the column-to-column
   offsets of each channel. One burst of all 2,048 words takes about
   6.6 ms.

Tables and bias maps can also be written while frames run. The Neva-FEP
interface, section Shared resources, gives the first pixel or step that
uses a new table entry, and a bias write waits for a free cycle of its
map.

Starting frames
---------------

1. Write ``CTRL`` = 0x00000000, which clears ``soft_reset`` and leaves
   ``seq_run`` at 0.
2. Read ``STATUS`` until ``pipe_reset`` (bit 0) is 0.
3. Write ``CTRL`` = 0x00000002 to run the sequencer freely, or 0x00000006
   to have each frame wait for a rising edge on ``frame_sync``.

The table starts at step 0, which normally carries the frame mark, so the
first frame is complete and is numbered frame 0. If ``seq_run`` is set
before the pipeline has left reset, the frame mark can pass unseen and
the first frame is discarded. To restart processing without losing the
configuration, the host writes ``CTRL`` with ``soft_reset`` set and then
clears it again, and can keep ``seq_run`` set throughout.

Memory BIST
-----------

BIST runs a March C- test on all 13 SRAMs at once, in normal mode at the
full clock, with no tester. The host runs it over SPI:

1. Write ``CTRL`` = 0x00000001 (soft reset) and read ``STATUS`` until
   ``pipe_reset`` is 1.
2. Write ``COMMAND`` (0x0002) = 0x00000001, which is ``bist_start``.
3. Read ``STATUS`` until ``bist_busy`` (bit 1) is 0 and ``bist_done``
   (bit 2) is 1. ``bist_fail`` (bit 3) is then the OR of the fail bits in
   ``BIST_RESULT`` (0x0004): bits 7 to 0 for the line buffers of channels
   7 to 0, bits 11 to 8 for bias maps 3 to 0 and bit 12 for the event FIFO.
4. Write ``COMMAND`` = 0x00000002 (``clear_status``) and reload all four
   bias maps, which BIST has overwritten.
5. Start frames as above.

The March pass is {up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
up r0} over the 512 words of every macro, ten operations a word, so it
takes 5,120 clk cycles, 44.52 us at 115 MHz (8.6955 ns). One cycle of set-up
before it and four cycles after it, to finish the last compare and drop the
macros' ``BIST_EN``, make ``bist_busy`` last 5,125 cycles (44.56 us). A
host that polls ``STATUS`` at 10 MHz therefore sees the end on about the
eighth read. A ``bist_start`` while the pipeline runs is refused and sets
``STATUS.refused``, as does any bias map access during BIST.

Board timing
------------

The board drives every input with the strength of an ``sg13g2_buf_4`` and
loads every output with 10 pF. All budgets are at the pads, against the
port's own clock at its pad, and were closed with these loads (Neva-FEP
interface, section Port timing). A board that loads an output more heavily
or drives an input more slowly is outside them. The budgets are the same
at both grades, and each level's constraints view holds its own clocks.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Budget at the pads
   * - ``clk``
     - 115 MHz (8.6955 ns), or 140 MHz (7.1427 ns) for ``neva_fep140``
     - core clock from the board
   * - ``adc_sync``, ``adc_data[15:0]``
     - ``adc_clk``, 100 MHz, asynchronous to clk
     - the ADC changes them 1.0 to 4.5 ns after the rising edge of
       ``adc_clk``, so they are valid from 4.5 to 11.0 ns
   * - ``evt_valid``, ``evt_data[7:0]``
     - ``evt_clk``, 57.5 MHz (17.391 ns) or 70 MHz (14.2854 ns),
       forwarded
     - they change after the rising edge of ``evt_clk`` and are valid
       7.0 ns before the next one, where the receiver samples them
   * - ``ccd_phase[11:0]``
     - ``ccd_clk``, 28.75 MHz (34.782 ns) or 35 MHz (28.5708 ns),
       forwarded
     - they change after the rising edge of ``ccd_clk`` and are valid
       14 ns before the next one
   * - ``spi_cs_n``, ``spi_mosi``
     - ``spi_sck``, up to 10 MHz
     - they settle within 45 ns after a rising edge of ``spi_sck`` and are
       sampled on the next one
   * - ``spi_miso``
     - ``spi_sck``
     - it changes after a rising edge and is valid 40 ns before the next,
       so the host samples it on the rising edge
   * - ``frame_sync``
     - none
     - high and low times of at least three clk cycles (26 ns)
   * - ``overflow``
     - none
     - a level, asynchronous to every board clock
   * - ``rst_n``
     - none
     - asynchronous, low for at least 100 ns
   * - ``test_mode``, ``scan_en``
     - none
     - tied low on the camera board

The forwarded clocks leave through the same pad type as their data, so the
receiver and the CCD clock drivers should see clock and data over traces
of matched length. Note that a mode 0 master that changes ``spi_mosi`` and
``spi_cs_n`` on the falling edge of ``spi_sck`` settles 50 ns after the
rising edge at 10 MHz, which is outside the 45 ns budget. The capture path
inside the chip is short, so such a master still has tens of ns of setup,
but that case was not signed off. At 9 MHz or less the falling edge comes
at least 55 ns before the next rising edge, which is the time that the
signed-off budget leaves the chip.

Scan test
---------

Every flop is a scan flop on one of eight chains. Chain i enters at
``adc_data[i]`` and leaves at ``evt_data[i]``, and the chains hold 898 or
899 flops, 7,187 in all. The tester sets up the chip as follows:

.. list-table::
   :header-rows: 1

   * - Pin
     - Value
   * - ``test_mode``
     - 1, static
   * - ``rst_n``
     - 1 through shift and capture
   * - ``scan_en``
     - 1 to shift, 0 to capture
   * - ``clk``
     - shift clock of 25 MHz at most (40 ns), flops on the rising edge
   * - ``adc_data[7:0]``
     - scan inputs of chains 7 to 0
   * - ``evt_data[7:0]``
     - scan outputs of chains 7 to 0

In test mode every clock inside the chip, ``adc_clk``, ``spi_sck``,
``evt_clk`` and ``ccd_clk`` included, is ``clk`` through a clock mux, and
every asynchronous clear comes straight from ``rst_n``. The clock gates
take their test enable from ``scan_en``, so every gated flop shifts. In
capture each gate follows its functional enable, and a register whose
enable is 0 keeps its value, as in 1.x. The tester drives only ``clk`` as a
clock, and the forwarded clock pads carry it. The other inputs
(``adc_clk``, ``adc_sync``, ``adc_data``, ``spi_sck``, ``spi_cs_n``,
``spi_mosi``, ``scan_en``, ``rst_n``) are data then, applied within 8 ns
after the rising edge of ``clk``. The outputs change after that edge and
are valid 8 ns before the next one.

Since release 1.1 every SRAM enable is held low while ``scan_en`` is 1, so
shift neither reads nor writes a macro, and the line buffers, bias maps and
event FIFO keep their contents through it. Capture can still change them.
With ``scan_en`` at 0 the macros are driven from the captured state as in
use, so each capture cycle may read or write any of them. A test after
which the chip must keep its bias maps asserts ``rst_n`` before ``scan_en``
falls, so that no capture cycle starts from a shifted state. Release 1.0
has no such gates. Its shift reads and writes the macros at random, so
after scan test of a 1.0 chip the host reloads the bias maps, as after BIST
(Neva-FEP interface, section Test mode).

A full load or unload of the longest chain takes 899 shift clocks, 35.96 us
at 25 MHz. The scan description view lists each chain's flops in shift
order. The chains of 2.0 are stitched by location in its own layout, so
their order is not that of 1.x, and a scan test of a 2.0 chip must take
its chains from the 2.0 view. Releases 2.2 and 2.3 have layouts of their
own too, so their chains differ from those of 2.1 and from each other in
order and length, and a scan test takes them from the view of the chip's
own release.

Hand-off views
--------------

``make`` builds the layout of release 2.3 and its views in
``build/views/``, with views for each speed grade and delay views for
timed simulation. One layout serves both grades, so the layout,
abstract, netlist, parasitics, delays, pad list and scan description are
one set. The constraints and timing models are
written for each level and named by it: ``neva_fep2`` is the 115 MHz grade
(core clock 8.6955 ns) and ``neva_fep140`` the 140 MHz grade (7.1427 ns).
Each file is also a make target of its own, for example ``make
build/views/neva_fep140_func.sdc``. A view that fails its check is not
written, and make stops there. ``build/views/release`` is make's record of
the release name and the levels' periods, not a view.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Grade
     - Corner or mode
     - Content
   * - layout
     - ``neva_fep.gds``
     - both
     - 
     - the whole chip with seal ring and metal fill, merged with the kit's
       pad, standard cell and SRAM layouts
   * - abstract
     - ``neva_fep.lef``
     - both
     - 
     - die outline, pad pins and obstructions
   * - netlist
     - ``neva_fep.v``
     - both
     - 
     - the final gate netlist with scan chains, pads and SRAMs, without
       bond pads, corner cells, I/O fillers and the core's fill and decap
       cells
   * - parasitics
     - ``neva_fep_slow.spef``, ``neva_fep_typ.spef``, ``neva_fep_fast.spef``
     - both
     - the three corners
     - extracted from the routed layout
   * - delays
     - ``neva_fep_slow.sdf``, ``neva_fep_typ.sdf``, ``neva_fep_fast.sdf``
     - both
     - slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
     - cell, pad, SRAM and interconnect delays and timing checks, edited
       for the kit's SRAM simulation models, see below
   * - constraints
     - ``neva_fep2_func.sdc``, ``neva_fep2_shift.sdc``,
       ``neva_fep2_bist.sdc``
     - 115 MHz
     - func, shift, bist
     - each mode's constraints as sign-off reads them at 8.6955 ns, with
       clocks propagated
   * - constraints
     - ``neva_fep140_func.sdc``, ``neva_fep140_shift.sdc``,
       ``neva_fep140_bist.sdc``
     - 140 MHz
     - func, shift, bist
     - the same at 7.1427 ns
   * - timing
     - ``neva_fep2_slow.lib``, ``neva_fep2_typ.lib``,
       ``neva_fep2_fast.lib``
     - 115 MHz
     - slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
     - a timing model of the chip in function mode, written from
       ``neva_fep2_func.sdc``
   * - timing
     - ``neva_fep140_slow.lib``, ``neva_fep140_typ.lib``,
       ``neva_fep140_fast.lib``
     - 140 MHz
     - slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
     - the same, written from ``neva_fep140_func.sdc``
   * - pad list
     - ``neva_fep_pads.csv``
     - both
     - 
     - one row a pad, see below
   * - scan description
     - ``neva_fep_scan.txt``
     - both
     - shift
     - test mode settings, shift clock and each chain's flops, see below

Every SDC and Liberty file opens with a comment that names the release, the
level and the mode or corner. The SDC files are plain SDC. The core period
and the crossing bound stand in them as numbers, the divided and forwarded
clocks follow from ``clk`` by their ratios, and the files read no
environment variable, hold no condition and source no other file. They are
written from the project's constraints, which stay one set with the core
period as their one variable, by running those at the level's period
(``scripts/grade_sdc.tcl``). The two levels' files of a mode differ only
in these numbers. In ``shift`` the tester's clock is 40 ns at both grades,
so there only the crossing bound differs.

``make check-views`` reads each of the six SDC files with the final netlist
in the timer and holds every clock's period and edges, and every maximum
delay, to the values of its level in the Neva-FEP specification (section
Clocks). It fails on any difference, on a missing or unexpected clock and
on a file without a maximum delay. ``make check-views-fault`` runs it on a
copy of ``neva_fep140_func.sdc`` with the 115 MHz core period and passes
only when that copy fails. Both run in ``make signoff``.

The SDF files are written by the timer from the final netlist, the
corner's extraction and Liberty, and the project's constraints, which add
the board's driving cell on the inputs and its 10 pF on the outputs. They
hold every arc of every cell, including the reset and test mux arcs that
the constraints leave unused. Each is then edited for the kit's SRAM
models, whose specify blocks time ``DOUT`` from the BIST clock pin as well
and condition their checks differently from the Liberty (run record Timed
simulations of release 2.1.2, section SDF rewrites). Each opens with a
comment naming the release and corner. They carry no derate and no clock
uncertainty, so a simulation with them shows the nominal corner, and they
are meant for the kit's models as they stand: read with another model of
the SRAMs they may leave its paths at their defaults. The fast file takes
the SRAMs' -55 C Liberty, as the fast timing views do.

The chip's timing model hardly depends on the core period. The function
mode views of the 2.1 layout were written at 8.6955 and 7.1427 ns and
compared arc by arc at each corner. The slow views were equal byte for
byte. In the typical and fast views every setup, hold, clock-to-output
and clock tree arc was equal, and only values of ``clk`` itself differed,
by 0.00001 ns in their last printed digit: the minimum pulse width at one
slew in both views, and the minimum period in the fast view. We still write one
set a grade, so that each timing view comes from its own grade's
constraints and names its grade. A view written from the level's plain
SDC file equals, byte for byte, the one written from the project's
constraints at the same period.

The views of earlier releases come from their release commit. ``make
release-build VERSION=2.1`` exports commit 405a8c6, whose views are one
set named ``neva_fep_*`` and written at 7.1427 ns, and ``VERSION=2.0``
exports commit b508794, whose views are at 8.6955 ns. ``make
release-build VERSION=1.1`` exports commit 172f076 into
``build/release-1.1/src`` and runs its ``make`` there, which builds the
1.0 layout and views in ``build/release-1.1/src/build/views/`` and the 1.1
ECO layout and views in ``build/release-1.1/src/build/eco/views/``. Every
``final.def`` must equal the recorded one (run record Earlier releases
rebuilt).

Only one corner is loaded in the session of each timing view. With several
loaded, the fast view would take the slow corner's clock-to-output and
hide hold misses at the next level. The kit's extraction rules hold a
single model, so the three SPEF files are one extraction, and sign-off
applies its own RC spread at each corner.

The pad list has one row for each of the 69 pads, by edge and in the order
of the floorplan:

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``edge``, ``position``
     - edge of the die, and place from 1 (west to east on the south and
       north edges, south to north on the west and east edges)
   * - ``pad``
     - the port on the pad, or ``vdd``, ``vss``, ``iovdd``, ``iovss``
   * - ``instance``, ``cell``
     - the pad cell in the netlist and its kit cell
   * - ``supply``
     - the supply net of a supply pad, ``-`` for a signal pad
   * - ``bond_x_um``, ``bond_y_um``
     - center of the bond pad, from the die's lower left corner

It is read from the final layout's DEF and held to the pad tables of the
Neva-FEP floorplan and interface: the edge and order of every pad, the
frozen positions of the south row, the count of 69, the 81 um pitch of
the south row, each cell against the port's direction or the supply, and
each bond pad on its pad's net, on the pad cell's axis between the cell and
the die edge. Any difference fails the build of the view, and it was seen
to fail on a floorplan with ``adc_clk`` and ``adc_sync`` swapped and on a
layout with ``adc_data[0]`` and ``adc_data[1]`` swapped.

For 2.0 the pad ring must also equal that of 1.1. ``make check-pins``
reads the die outline, pads, bond pads, corner cells, I/O fillers and
top-level pins from the layout's ``final.def`` and compares each one's
cell, layer, position, orientation and shape with ``doc/pads_1_1.csv``. That
list was written from the 1.1 ``final.def`` by ``scripts/pad_compare.py
--write`` and names its command and the layout's checksum on its first
line. The check was seen to fail on a layout with one pad moved by one I/O
site.

The scan description opens with the values that set up the test and then
gives each chain:

.. code-block:: text

   test_mode 1
   scan_en 1 shift, 0 capture
   rst_n 1
   shift_clock clk port clk period_ns 40 edge rising
   chains 8

   chain 0 scan_in adc_data[0] scan_out evt_data[0] length 899
   1 u_core.u_adc.capture_data[0]$_DFF_PN0_ sg13g2_sdfrbpq_1
   ...

Position 1 is the flop next to the scan input. Each chain is traced in the
final netlist link by link, from the scan input pad through any buffers to
the first flop, from each flop to the next, and through the test mux to the
scan output pad. The trace also checks that every flop's scan enable comes
from ``scan_en`` with one polarity, that its clock reaches the ``clk`` pad
in test mode, and that the test muxes pass the chains when ``test_mode``
is 1. The shift period and ``test_mode`` value come from the shift
constraints and are held to the Neva-FEP interface. The view fails on a
chain list whose order differs from the netlist, which was seen with two
flops of chain 0 swapped.

Make targets
------------

``make`` builds the layout and every view above from a checkout with the
installed tools, and ``make signoff`` then runs the sign-off command on
both levels and every own check. Each step and check is also a target of
its own. Results go to ``build/``, which is not part of the repository.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``synth``
     - gate netlist ``build/synth/neva_fep.v``
   * - ``place``, ``cts``, ``route``, ``eco``, ``finish``
     - one database a stage in ``build/layout/``
   * - ``gds``
     - ``final.gds`` with seal ring and fill
   * - ``views``
     - hand-off views in ``build/views/``: GDS, LEF, netlist, SPEF at
       three corners, pad list and scan description for both grades, and
       for each level (``neva_fep2``, ``neva_fep140``) plain SDC of each
       mode and Liberty at three corners, and SDF at three corners for
       timed simulation
   * - ``check-views``, ``check-views-fault``
     - every level's SDC read with the final netlist in the timer, its
       clocks and crossing bound held to the specification; the same on a
       copy with the other grade's period, which must fail
   * - ``bench``, ``bench-verilator``, ``lane-bench``
     - the testbench runs on the RTL in the simulator and in Verilator
       (``BENCH_PERIOD=7.1427`` for the fast grade), and the lane-level
       bench
   * - ``ingress-bench``, ``ingress-bench-fault``,
       ``ingress-bench-reset-fault``, ``lane-bench-fault``,
       ``lane-bench-capture-fault``
     - the unit bench of ingress at both core periods, the same on a copy
       whose ingress emits the marks of several steps together and on one
       whose mark queue is never reset, and the lane bench on a copy whose
       column flag is never set and on one whose schedule checks run in
       capture cycles, each of which must fail
   * - ``regs-bench``, ``regs-bench-fault``
     - the unit bench of the hot-pixel compare in regs at both core
       periods, and the same on a copy with the compare of release 2.2,
       which must fail
   * - ``evt-tx-bench``, ``evt-tx-bench-fault``
     - the unit bench of the event transmitter, and the same on a copy
       whose word check runs in capture cycles, which must fail
   * - ``bench-compare``, ``bench-compare-fault``
     - every bench run at 8.6955 ns against the 2.0 bench with the read
       index check, pad by pad, and the same on a bench with one planted
       change
   * - ``check-design-140``
     - ``design_140.json`` against ``design.json`` with the core clock at
       7.1427 ns
   * - ``sram-enable-power``
     - SRAM enable counts of the flood, and the macros' power counted and
       weighted by independent duty cycles
   * - ``equivalence-1.1``, ``equivalence-2.0`` and their ``-fault``
       twins
     - the RTL against release 1.1 or 2.0, and the same jobs on a
       deliberate bug
   * - ``equivalence``
     - a netlist of the flow against the RTL (``EQ_NETLIST``, the
       synthesis netlist by default)
   * - ``check-power-grid``, ``power-supplies``, ``power-record``
     - IR drop and current density from simulated activity at both grades;
       power and current by supply; flood power by group and unit and the
       enable banks, from a sign-off run
   * - ``check-pins``, ``check-clocks``, ``check-clocks-fault``,
       ``scan-sim-final``
     - pad ring against 1.1; clock and reset trees and the SRAM clock pins;
       the same report on a copy with one BIST clock pin on the late
       branch, which must fail; scan flush and gated capture of the final
       netlist
   * - ``check-annotation``, ``timed-bist``, ``timed-function``,
       ``reset-timed``, ``scan-timed`` and the fault twins
       ``check-annotation-fault``, ``timed-bist-fault``,
       ``timed-function-fault``, ``timed-ingress-fault``,
       ``timed-held-fault``, ``reset-timed-fault``, ``timed-reader-fault``
     - the SDF of each corner held to the netlist and the kit's models;
       the final netlist simulated with its delays and the kit's models:
       BIST, the workload run, the reset releases and scan, each with its
       violations held to ``tests/timed/exempt.tsv``
   * - ``timed-ntc``, ``timed-ntc-fault``
     - one macro of each kind alone with its SDF entries, each address
       bit and ``DIN[0]`` moved just inside and just outside its setup and
       hold window; the simulator must flag every change inside a window.
       The same run with the timing checks off, which must fail
   * - ``sram-models``, ``sram-models-fault``, ``bist-kit-models``
     - the project's SRAM models against the kit's, and BIST on the final
       netlist with the kit's models
   * - ``check-clocks-cut-fault``
     - the clock report on a copy with one register's clock pin cut, which
       must fail
   * - ``check-antenna-strict``
     - the kit's antenna deck made stricter at run time, on the final GDS
   * - ``release-build``
     - an earlier release rebuilt from its commit (Neva-FEP releases,
       section Rebuilding a release)
   * - ``signoff``
     - sign-off and every own check (``SIGNOFF_FLAGS=--release`` or
       ``--record`` for a run of record)
   * - ``ci``
     - what CI runs: no placeholder left in the README, ``doc/`` and
       ``runs/`` (``check-placeholders`` and its fault twin), the SRAM
       model test and its fault twin, function
       checks of ``neva_fep2``, ``lock``, ``design`` and ``bench`` of
       ``neva_fep140``, lane bench, equivalence with 1.1 and 2.0 and their
       fault runs, flow to placement with scan flush and capture,
       equivalence of the placed netlist, early sign-off, floorplan check

``scripts/timing_classes.py RUN`` gives the worst slack by path class of a
sign-off run folder.

Known limits
------------

- The kit characterizes the SRAMs at -55 C rather than -40 C for the fast
  corner, so hold and power figures at the fast corner rest on the SRAMs'
  -55 C view. The SRAM views are the kit's abstract models, and figures
  that rest on them are estimates.
- Since release 2.1.2 memory BIST, a function run, scan shift and
  capture and the reset release are also simulated with the SDF of the
  slow and fast corners and the kit's models (run record Timed simulations
  of release 2.1.2). These runs have no derate and no clock uncertainty,
  and their timing checks count from the first release of ``rst_n``, so
  static timing stays the margin. The scan runs keep the bench's SRAM
  stand-ins, so SRAM timing in shift is not simulated. At the slow corner
  the simulator cannot meet the negative setup limits of the SRAM address
  pins with one delay for both edges, and takes them as 0, so those checks
  are stricter than the SDF (run record Timed simulations of release 2.1.2,
  section Negative timing checks of the SRAMs). The project's SRAM
  models, which the zero-delay runs use, gave the same outputs as the
  kit's on random stimulus (run record SRAM models against the kit's).
- The IR drop and current density figures rest on zero-delay activity,
  and since release 2.1.2 the flood is also simulated with the fast
  corner's delays: its glitches add 0.66 mW (3.0%) to the core at 115 MHz
  and 0.72 mW (2.8%) at 140 MHz, and the drop by at most 0.07 mV (run
  record Glitch power of the flood). Scan shift and BIST stay zero-delay,
  and a glitch counts as a full swing. Above the clock gates the clock pins take the
  clock definitions' activity, and below them the simulated one, which the
  check requires of every pin there. The check's SRAM power in the flood
  (2.1 mW at 115 MHz) is far above sign-off's macro power (0.24 mW),
  because sign-off weighs each access as if the SRAM enables were
  independent (run record Power of release 2.0, section SRAM power against
  sign-off). Only the check's clock network is compared with sign-off's.
- The split of the pads' internal power between VDD and IOVDD is read from
  the Liberty at one slew and load, and the BIST supply figures rest on the
  project's own simulation. Neither was measured on a board.
- The timing views model function mode only, with the board's driver and
  load from the constraints. The model writer leaves out path exceptions
  given with ``-through`` or ``-to``, so the views can be tighter than the
  chip.
- No order between the core and I/O supplies has been analyzed or
  simulated. The only requirement is ``rst_n`` low during the ramp.
- The hand-off has no scan test patterns. The chains are checked by a
  flush and capture simulation of the final netlist, and no fault coverage
  has been computed. Since 1.1 the testbench's ``test_mode`` run also
  shifts the chains of the netlist for 400 cycles and reads the bias maps
  back. It passed on both 1.1 netlists in sign-off's gate simulation and
  failed on the 1.0 final netlist. On the 2.0 netlists it runs in the same
  gate simulation (run record Sign-off runs, section Release 2.0).
- SRAM contents are kept through shift only. A capture cycle can read or
  write any macro, and no capture from a shifted state has been simulated
  with the macros' contents checked. A 1.0 chip loses them in shift as
  well.
- In shift the macros' write and read enables, addresses and data still
  follow the scan data. The macros ignore them while their enables are
  low, but a clock edge with a write or read enable high still costs some
  energy, 0.26 mW for all 13 macros in shift.
- A release run of sign-off leaves the kit's extra DRC rules out above
  10,000 cells. They are run to the end on each release layout on their
  own (run record The kit's extra DRC rules).
- The event port carries fewer events than a flood image produces. A dense
  image fills the event FIFO, and whole events are then dropped and
  counted in ``DROP_COUNT``.
- Events of different lanes found close together can leave in either
  order. Events of one channel keep their order.
- The line buffers hold 512 columns per channel.
