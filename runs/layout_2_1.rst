Layout of release 2.1
=====================

Release 2.1 signs off one layout at 115 and 140 MHz. The flow now
synthesizes and lays out at the fast grade (``FLOW_PERIOD_NS`` = 7.1427 ns),
with the die, pad ring, macro placement, power grid, spare clusters and
scan chains of 2.0. Two things changed: the SRAM clock pins hang on
branches of their own that clock each macro early by a planned offset
(floorplan document, section SRAM clock offsets), and three lane
expressions are rewritten with the same registers (specification, section
Release 2.1). The figures below are of the layout of commit 00c8719 (RTL of 17c4437)
(``final.def`` 5c69589a…), made with ``make`` at eight threads, unless a
row names another run.

Where the time went at 140 MHz
------------------------------

A timing run of the 2.0 release layout at 7.1427 ns (sign-off's timing
check with the 140 MHz constraints) failed 416 endpoints in the SRAM read
data and 107 in the lane arithmetic:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst slack (ns)
     - Endpoints below 0
   * - FIFO port B read data
     - -0.482
     - 32
   * - bias map read data
     - -0.389
     - 128
   * - line buffer read data
     - -0.312
     - 256
   * - ``overscan_column`` from the config registers
     - -0.532
     - 2
   * - ``overscan_sum`` from the finished counts
     - -0.356
     - 40
   * - ``overscan_level`` from the config registers
     - -0.280
     - 31
   * - ``product_middle``, ``product_low``, ``product_high``
     - -0.294, -0.189, -0.106
     - 24
   * - ``corrected``
     - -0.029
     - 5

The 2.0 netlist was synthesized for 8.6955 ns. The same RTL synthesized and
laid out at 7.1427 ns met every lane path in the flow (+0.045 ns on
``overscan_sum``, extracted), and left only the 416 SRAM endpoints, at
-0.513 (FIFO), -0.290 (bias) and -0.276 ns (line buffers): nothing lies
between a macro's output pins and its capture register, so repair cannot
help there.

SRAM clock branches
-------------------

The first layout with the branches (2.0 RTL) reached +0.194 ns of setup and
+0.142 ns of hold in the flow, and sign-off's timing check read +0.215 and
+0.129 ns at 140 MHz, +1.768 and +0.129 ns at 115 MHz. It closed on the
first attempt, with the offsets as planned.

In the clock tree stage the branches land within 35 ps of their aim, timed
with placement estimates. On the routed chip the register tree comes out
later against the branches than it was estimated, and the built offsets
exceed the plan by 0.09 to 0.27 ns. The clock report of the final layout
(``make check-clocks``, slow corner):

.. list-table::
   :header-rows: 1

   * - Macro class
     - Planned (ns)
     - Built, slow corner (ns)
     - Built, fast corner (ns)
     - Worst read slack, 140 MHz (ns)
   * - FIFO, ports A and B
     - 0.65
     - 0.741 to 0.743
     - 0.314 to 0.315
     - +0.253
   * - bias maps
     - 0.55
     - 0.589 to 0.697
     - 0.250 to 0.296
     - +0.289
   * - line buffers
     - 0.45
     - 0.537 to 0.632
     - 0.218 to 0.265
     - +0.183

The read slacks are sign-off's (timing check of ``neva_fep140`` on this
layout); the offsets are the clock report's, mean arrival at the read data
registers minus arrival at the port's functional clock pin (for the FIFO's
port A, the registers that launch its inputs).

Every port's functional and BIST pins hang on one net and read 0.0 ps
apart at both corners. The larger offsets cost the SRAM inputs, which keep
+2.435 ns of setup (functional pins) and +1.112 ns (BIST pins, from
``mbist``) at 140 MHz.

Lane expressions
----------------

The three rewritten expressions (overscan column, sum and mean) took 141
cells off the synthesized netlist at 7.1427 ns. Synthesis spends most of
the freed time on smaller adders, so the gain in slack is small and noisy
from run to run: on the routed chip the lane arithmetic class moved from
+0.274 to +0.362 ns in sign-off's check at 140 MHz. The mean of the
overscan still has 1.7 to 2.1 ns of its path in the buffer tree that
carries ``log2_length`` from ``u_regs`` to all eight channels. A local copy
of that field would shorten it, but it is a new register and is not made.

Registers of a clock gate grouped
---------------------------------

The clock tree of 2.0 has more wire than that of 1.1 (227 mm against
204 mm), because the registers of one gate lie up to 1,300 um apart: the
pixel gate of each lane drives 254 registers over 1,390 x 413 um, the
finished banks of four channels that sit beside their line buffers. A run
pulled the registers of every gate within 150 um of their median after
global placement (``REGISTER_GROUP_RADIUS=150``, 1,706 registers moved)
on the 2.0 RTL with the SRAM branches, against the same flow without it:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 release, 115 MHz
     - 2.0 RTL, 2.1 flow
     - the same, registers grouped
     - 2.1 release
   * - clk tree buffers
     - 1,745
     - 1,792
     - 1,594
     - 1,671
   * - clk tree wire
     - 227.1 mm
     - 241.6 mm
     - 213.4 mm
     - 242.3 mm
   * - clk network capacitance (wire and pins)
     - 61.74 pF
     - 63.33 pF
     - 60.87 pF
     - 62.93 pF
   * - clk network C V\ :sup:`2` f, every gate open
     - 12.37 mW at 115 MHz
     - 15.45 mW at 140 MHz
     - 14.85 mW at 140 MHz
     - 15.35 mW at 140 MHz
   * - clk insertion, slow corner, mean
     - 2.289 ns
     - 2.294 ns
     - 2.476 ns
     - 2.242 ns
   * - sign-off flood power, 140 MHz
     - 56.48 mW
     - 56.87 mW
     - 56.90 mW
     - 56.84 mW
   * - sign-off setup slack, 140 MHz
     - -0.482 ns
     - +0.215 ns
     - +0.143 ns
     - +0.183 ns

The sign-off figures of the 2.1 release column are those of the recorded
run of commit d95673e (run record Sign-off runs, section Release 2.1,
recorded runs).

Grouping took 12% of the wire and 11% of the buffers off the tree, but the
registers moved away from the logic around them, the tree grew one level
deeper (0.18 ns more insertion) and setup lost 0.07 ns. Sign-off's flood
power, which counts each gated branch only while its gate is open, did not
fall. The grouping is therefore not kept, and the flow leaves it off. The 2.1 release
tree has 15.2 mm more wire than 2.0's and 1.2 pF more. It holds the 13 SRAM
branches and was built for the faster clock; how the difference splits
between the two was not measured.

Not done
--------

- The offsets are planned and reported, but nothing fails when a built
  offset differs from the plan. Only the 20 ps rule between a port's two
  clock pins fails the clock report.
- The register grouping was tried at one radius.
