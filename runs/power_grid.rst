Power grid: static drop and current density
============================================

The core grid is analysed on the routed layout (``final.def`` with
``final_fast.spef``) at the fast corner (fast_1p32V_m40C, 1.32 V) for the
three workloads that can set the peak: the flood, scan shift and memory
BIST. The switching activity of every workload comes from a zero-delay
simulation of the final netlist, and the SRAM power from the access counts
of the same run. The flood is also simulated with the delays of the fast
corner, and its timed activity is checked as a fourth workload (run record
Glitch power of the flood). Every instance power is multiplied by 1.25 before the
analysis, so the voltages and currents are those at 1.25 times each
workload's power. Each rail may then drop 2% of 1.32 V, and each supply
wire and via may carry 70% of the technology LEF's ``DCCURRENTDENSITY
AVERAGE`` (mA per um of width for wires, mA per cut for vias). Every
workload is held to these limits, and the check names the one that draws
the most as the peak.

The check runs at each speed grade, 140 MHz first and then 115 MHz, in
``build/power/140`` and ``build/power/115``. The flood and BIST run clk at
the period of the grade's design file (``design_140.json`` or
``design.json``), and scan shift runs at the 25 MHz of the shift
constraints in both.

.. code-block:: sh

   make check-power-grid                          # layout in build/layout, both grades
   make check-power-grid POWER_GRADES=140         # the fast grade alone
   make check-power-grid LAYOUT_DIR=build/other   # any routed layout
   make check-power-grid POWER_SDF=other_fast.sdf # the timed flood with another SDF than the views'

The target never starts the layout flow. For each grade it checks that the
layout's files are there, starts the four simulations when they are
missing or older than the netlist, the grade's design file or the SDF, and
then runs the grid analysis of the four workloads side by side. The three
zero-delay simulations of a grade take under 40 s on one thread each, side
by side, and the timed flood, which waits for the zero-delay flood's window,
9 to 16 minutes. Each grade ends with a ``run:`` line naming the grade, the
commit and the checksums of ``final.def`` and the SDF. The commands that run
the simulator are kept with the other tool rules.

Nothing may fall back to the 115 MHz period. ``scripts/activity_run.py``
measures the period of clk in each activity file from its toggle count and
fails unless it is within 0.5% of the grade's (of the shift constraints' for
scan shift), since a period given elsewhere on the simulator's command line
would win over the grade's. The analysis then fails unless its
constraints, which take ``CORE_PERIOD_NS`` from the grade, run clk at the
simulated period. The flood compares its clock network only with a sign-off
run of the same ``final.def`` and design file (``SIGNOFF_POWER_DIR_115``,
``SIGNOFF_POWER_DIR_140``), and a grade's folder must be named by the clock
of its design file in MHz. Each of these was seen to fail (run record Power
of release 2.1, section Checks of the checks).

How the activity is measured
----------------------------

``scripts/activity_run.py`` runs the simulator on ``final.v`` from an all-X
start with the kit's cell models, the project's SRAM models and no timing.
The simulator writes a SAIF file over a window that each workload defines:

.. list-table::
   :header-rows: 1

   * - Workload
     - Bench
     - clk
     - Window
   * - flood
     - main testbench, ``+test=workload``
     - the grade's
     - ``flood_start_ns`` to ``flood_end_ns`` as the run prints them
   * - scan shift
     - ``tests/activity/scan_activity_tb.sv``, test mode, ``scan_en`` high
     - 25 MHz
     - the second pass of the longest chain, after one pass has filled every chain
   * - memory BIST
     - main testbench, ``+test=bist +seed=1``
     - the grade's
     - the first span in which any SRAM has ``BIST_EN`` high, one whole March C- pass of all 13

The bench prints its flood window only at the end of the run, so the flood
and BIST runs are simulated twice. The first run must end in ``BENCH PASS``
and gives the window. The second writes the activity from the window's start
and is stopped at its end by ``tests/activity/sram_access.sv``, a harness
that is bound into the two SRAM models. The bench itself writes no file.
Scan shift is run once with random fill and once with the 0011 flush, and
the run that toggles more nets is kept. The two differ by 0.03%.

The simulator writes nets only, but the power analysis reads activity by
instance pin, so the script copies each net's record to every cell pin that
the netlist puts on the net (``activity.saif``; the simulator's own file is
kept as ``nets.saif``). Instance names go in without escapes, since the
analysis finds no instance whose name holds an escaped dot. Every cell pin
of the netlist lies on a simulated net. The analysis then annotates 96.3%
of the cell pins from the file, which is above the 95% that sign-off asks
for its own power. The other 3.7% (about 5,440 pins) are the pins of the
clock network. The analysis always gives them the activity of the clock
definitions, whatever the file says, so gated clock branches are counted as
running. The check fails below 95%.

How the power is set
--------------------

Cell power comes from the timing view with the extracted parasitics and the
simulated activity. The clock network share is the timing view's own clock
group, the clock tree buffers and clock gates.

The SRAM Liberty is kept out of the timing view, and
``scripts/activity_sram.py`` computes each macro's power from the harness'
counts. For every rising clock edge in the window the harness notes MEN, WEN
and REN of the port (of its BIST pins while ``BIST_EN`` is high). Each edge
is charged the clock pin's ``internal_power`` whose ``when`` holds, from the
fast-corner Liberty. For example, a write costs 54.86 pJ, a read 45.36 pJ
and both 56.61 pJ. Toggles of the macro's input pins add their own energy,
counted from the simulated nets at the larger of each pin's two ``when``
variants. Leakage is added from ``cell_leakage_power``. The input pin
energy is under 0.1 mW in every workload. That figure left out the
address, data and byte-mask buses, whose direction the kit's Liberty gives
on the bus, which the script did not read until 2.0 (run record Power of
release 2.0, section Not done or weak).

The grid solver adds the timing view's own instance power to the power that
it is given. After the cell powers are taken, the check sets every pin idle
and slows every clock to a period of 1 s, and what the timing view still
gives an instance (2.3 to 7.9 mW in all, on pins that the idle setting does
not reach, such as clock nets on which the constraints define no clock) is
taken off that instance's power. The density
script then checks that the solver's total equals what it was given.

The pad cells' power is taken in the same session, with the simulated
activity and the board's loads of the constraints, and written to
``pads.tsv`` in the format of sign-off's ``instances.tsv``. It stays out of
the grid model and goes into the table by supply (``make
power-supplies``).

Results
-------

The tables below are of the 1.0 layout at 115 MHz. The 2.0 layout's
figures are in the run record Power of release 2.0, and those of both
grades in the run record Power of release 2.1.

Run for every table below: commit 3105be1 with the changes of this record
in the tree, layout ``build/layout/final.def`` with sha256 19173c639471aa20
(the layout with spare cells), activity from its ``final.v`` (sha256
3c797d959a63). Voltages, currents and shares are at 1.25 x, places are
(x, y) in um. The drop is the worst cell supply pin of the rail, and the
current is the worst segment of each layer or via class.

The check was run again on the release layout (commit 7ad28d8, ``final.def``
sha256 6aaf545d…, the spare cells with the new port-net extraction), in
``make signoff`` of the recorded sign-off run's build. Every power there is
within 0.01 mW of the tables below (flood 37.87 mW, shift 38.34 mW, BIST
110.21 mW), the worst drops of both rails are the same, and so is each
workload's worst current density (24.3%, 10.6%, 29.1%). Other shares moved
a little (shift, VSS Metal1: 9.0% against 9.2%); they were not compared one
by one.

Scan shift draws 38.34 mW, 1.2% more than the flood, so scan shift is the
peak. The flood has the larger drop. Every figure passes with room.

.. list-table:: Flood, 115 MHz, 301,313 to 637,633 ns
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - Power: cells 35.85 mW, of it clock network 12.02 mW, SRAMs 2.03 mW
     - total 37.88 mW
     - at 1.25 x 47.35 mW
   * - Drop, worst pin
     - 3.93 mV = 0.30% at ``_29122_`` (1642, 510)
     - 3.92 mV = 0.30% at ``FILLER_227_2013`` (1328, 1225)
   * - Metal1
     - 19.3% at (1667, 510)
     - 24.3% at (1683, 514)
   * - Via1
     - 2.7% at (1680, 510)
     - 2.7% at (1688, 514)
   * - Metal2
     - 0.7% at (349, 1047)
     - 0.5% at (3059, 1520)
   * - Via2
     - 2.7% at (1680, 510)
     - 2.7% at (1688, 514)
   * - Metal3
     - 0.2% at (349, 1047)
     - 0.1% at (3062, 1520)
   * - Via3
     - 2.7% at (1680, 510)
     - 2.7% at (1688, 514)
   * - Metal4
     - 2.4% at (1976, 1629)
     - 2.4% at (1781, 1621)
   * - Via4
     - 2.7% at (1680, 510)
     - 2.7% at (1688, 514)
   * - Metal5
     - 2.3% at (1877, 1719)
     - 3.5% at (2085, 1711)
   * - TopVia1
     - 3.1% at (1978, 1719)
     - 4.5% at (2088, 1711)
   * - TopMetal1
     - 3.1% at (3049, 1153)
     - 2.7% at (2087, 1753)
   * - TopVia2
     - 0.7% at (1979, 1732)
     - 1.1% at (336, 1178)
   * - TopMetal2
     - 2.6% at (296, 1045)
     - 2.9% at (315, 1183)

.. list-table:: Scan shift, 25 MHz, random fill, 36,080 to 72,000 ns
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - Power: cells 30.56 mW, of it clock network 5.76 mW, SRAMs 7.78 mW
     - total 38.34 mW
     - at 1.25 x 47.93 mW
   * - Drop, worst pin
     - 3.01 mV = 0.23% at ``_28903_`` (1756, 715)
     - 2.52 mV = 0.19% at ``FILLER_227_2013`` (1328, 1225)
   * - Metal1
     - 10.6% at (2670, 1516)
     - 9.2% at (787, 726)
   * - Via1
     - 1.2% at (1680, 1531)
     - 1.5% at (1687, 1527)
   * - Metal2
     - 0.7% at (349, 1047)
     - 0.4% at (3059, 1520)
   * - Via2
     - 1.2% at (1680, 1531)
     - 1.5% at (1688, 1527)
   * - Metal3
     - 0.1% at (349, 1047)
     - 0.1% at (3062, 1520)
   * - Via3
     - 1.2% at (1680, 1531)
     - 1.5% at (1688, 1527)
   * - Metal4
     - 2.1% at (1976, 1629)
     - 2.1% at (2085, 1630)
   * - Via4
     - 1.2% at (1680, 1531)
     - 1.5% at (1688, 1527)
   * - Metal5
     - 2.1% at (1877, 1719)
     - 3.2% at (2085, 1711)
   * - TopVia1
     - 2.8% at (1978, 1719)
     - 4.0% at (2088, 1711)
   * - TopMetal1
     - 2.7% at (3049, 1153)
     - 2.4% at (2087, 1753)
   * - TopVia2
     - 0.6% at (1979, 1732)
     - 0.9% at (336, 1178)
   * - TopMetal2
     - 2.2% at (296, 1045)
     - 2.5% at (315, 1183)

.. list-table:: Memory BIST, 115 MHz, 347,611 to 392,160 ns
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - Power: cells 35.26 mW, of it clock network 11.86 mW, SRAMs 74.96 mW
     - total 110.22 mW
     - at 1.25 x 137.77 mW
   * - Drop, worst pin
     - 8.92 mV = 0.68% at ``FILLER_304_1353`` (1010, 1516)
     - 7.53 mV = 0.57% at ``FILLER_227_2013`` (1328, 1225)
   * - Metal1
     - 29.1% at (354, 1047)
     - 24.3% at (1669, 514)
   * - Via1
     - 2.7% at (1680, 510)
     - 3.0% at (1687, 1527)
   * - Metal2
     - 2.1% at (349, 1047)
     - 1.2% at (334, 1187)
   * - Via2
     - 2.7% at (1680, 510)
     - 3.0% at (1688, 1527)
   * - Metal3
     - 0.5% at (349, 1047)
     - 0.3% at (334, 1187)
   * - Via3
     - 2.7% at (1680, 510)
     - 3.0% at (1688, 1527)
   * - Metal4
     - 7.2% at (1976, 1629)
     - 8.1% at (2085, 1630)
   * - Via4
     - 2.7% at (1680, 510)
     - 3.0% at (1688, 1527)
   * - Metal5
     - 7.5% at (1877, 1719)
     - 11.3% at (2085, 1711)
   * - TopVia1
     - 10.0% at (1978, 1719)
     - 14.3% at (2088, 1711)
   * - TopMetal1
     - 8.8% at (3049, 1153)
     - 8.3% at (2087, 1753)
   * - TopVia2
     - 2.1% at (1979, 1732)
     - 3.0% at (336, 1178)
   * - TopMetal2
     - 7.4% at (296, 1045)
     - 8.8% at (2077, 1752)

In shift the SRAMs draw 7.8 mW. The chains load random bits into the flops
that drive the memory enables, so the macros are read and written on about
40% of the shift cycles (5,376 enabled cycles of 14 ports in 898 cycles). In BIST every macro runs 2,560 writes and 2,560 reads in the
5,123 cycles of the window, 5.76 mW a 1P macro and 5.80 mW the 2P FIFO.

The worst Metal1 rails in the flood lie in the south half of the core,
beside the via stacks at x = 1680 um, where a clock tree leaf
(``clkbuf_7_29__f_u_core_u_ingress_u_write_sync_clk``) sits with the
worst VDD pin. In BIST the worst VDD rail is again the one beside the west
VDD stub, inside the ring.

Against the estimate
--------------------

The figures before this record took one guessed toggle rate for every net
(0.2 flood, 0.5 shift, 0.05 BIST) on the layout before the spare cells.
They are no longer results, and stand here only to show the change:

.. list-table::
   :header-rows: 1

   * - Workload
     - Power, estimate
     - Power, measured
     - Drop VDD / VSS at 1.25 x, estimate
     - Drop VDD / VSS at 1.25 x, measured
     - Worst share, estimate
     - Worst share, measured
   * - flood
     - 100.3 mW
     - 37.88 mW
     - 9.4 / 8.0 mV
     - 3.93 / 3.92 mV
     - 38.7% (Metal1)
     - 24.3% (Metal1)
   * - scan shift
     - 32.0 mW
     - 38.34 mW
     - 3.0 / 2.5 mV
     - 3.01 / 2.52 mV
     - 11.3% (Metal1)
     - 10.6% (Metal1)
   * - memory BIST
     - 154.9 mW
     - 110.22 mW
     - 12.6 / 10.2 mV
     - 8.92 / 7.53 mV
     - 41.9% (Metal1)
     - 29.1% (Metal1)

The flood estimate was high because 0.2 toggles a cycle on every net is far
above what the datapath does (the simulated flood toggles 112 million times
over 38,700 clk cycles on 49,000 nets, 0.06 a net and cycle, clocks
included). The SRAM estimate of 0.1 access a port and cycle was also high,
since the lane buffers see about 510 accesses in the window. Shift was low
because the estimate gave the SRAMs no accesses in shift. Its cell power
(32.0 mW) is close to the measured 30.56 mW. BIST keeps most of its SRAM power (74.96 mW against
91.2 mW), since the estimate counted the FIFO with both ports busy every
cycle.

Correlation with sign-off
-------------------------

Sign-off's power and drop checks (``--only power,ir``) were run on the same
layout (sha256 19173c639471aa20), with their own activity from the flood of
the same bench. At 1.0 x:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - This check
     - Difference
   * - flood window
     - 301,313 to 637,533 ns
     - 301,313 to 637,633 ns
     - 100 ns, 0.03%
   * - sequential and combinational cells
     - 23.73 mW
     - 23.83 mW
     - +0.4%
   * - clock network
     - 11.56 mW
     - 12.02 mW
     - +4.0%
   * - SRAMs
     - 0.24 mW
     - 2.03 mW
     - x 8.3
   * - core total (sign-off also reports 28.32 mW in the pads, 63.86 mW in all)
     - 35.54 mW
     - 37.88 mW
     - +6.6%
   * - worst VDD drop
     - 2.96 mV at (1816, 987)
     - 3.14 mV at (1642, 510)
     - 2.95 mV at sign-off's power
   * - worst VSS drop
     - 3.27 mV at (1345, 1225)
     - 3.13 mV at (1328, 1225)
     - 2.94 mV at sign-off's power

The cells agree within 0.4%. The window differs by one polling step of the
bench, since sign-off takes the window that the bench prints in its own
simulation of the RTL. The clock network is 4% higher here because the
analysis gives clock network pins the clock definitions' activity, while
sign-off counts them from its own simulation, so a gated branch is idle
there when its gate is shut.

The SRAMs differ most. Sign-off gives the macros to the timing view, which
weighs each ``when`` of the clock pin by the product of the pins' duty
cycles, as if MEN, WEN and REN were independent. On the FIFO's write port of
this layout, MEN and WEN are one net, so the chance that both are high is
the duty cycle itself and not its square. The other ports behave alike.
MEN and REN are one net on the FIFO's read port, and in the flood MEN is
high exactly when REN is on the bias map RAMs and exactly when WEN or REN is
on the line buffers. Counting the enabled edges, as here, gives the
Liberty's energy for every access. From 1.1 on, MEN is the write or read
enable gated by ``scan_en``, a net of its own that still equals the enable
at every edge of the flood. The edge counts of 2.0, and the weighting worked through to
sign-off's macro figure, are in the run record Power of release 2.0, section
SRAM power against sign-off.

The drop scales with the power, so at sign-off's power the VDD drop here
is within 1% of sign-off's, at a different pin of nearly the same
voltage. The VSS drop is 10% lower here, at the same place. On the north
and south edges the VSS feeds are TopMetal1 pins. Sign-off feeds each as a
20 um box on that layer, while this check gives the solver a point and a
size. We have not verified that this is the cause.

Before the solver fix above, this check gave a drop of 5.77 mV (VDD) at
peak on this layout, nearly twice sign-off's. With the power given at
essentially zero, the solver still showed 3.14 mV from the timing view's own
power, which it had been adding on top.

Where the current enters
------------------------

Current enters where a grid wire or via of the net overlaps the core supply
pin of a ``sg13g2_IOPadVdd`` or ``sg13g2_IOPadVss`` cell. The script writes
these points into ``NET.vsrc`` and fails when fewer than five pads are
found. The pads, bond pads and the ports on them are taken off VDD and VSS
for the analysis, so the pad ring bus is not part of the model. Each net
enters at its own five pads and nowhere else:

.. list-table::
   :header-rows: 1

   * - Pad
     - VDD (TopMetal2, x, y in um)
     - VSS (x, y in um)
   * - south, west pair
     - 849, 289
     - 930, 309 (TopMetal1)
   * - south, east pair
     - 2466, 289
     - 2550, 309 (TopMetal1)
   * - west
     - 289, 1045
     - 309, 1182.655 (TopMetal2)
   * - east
     - 3111, 1168
     - 3091, 1412.655 (TopMetal2)
   * - north
     - 1929, 1801
     - 2074, 1781 (TopMetal1)

These are also the feed points of the sign-off drop check. The stubs are
placed by the grid script, so the points hold for the current floorplan
(die 3400 x 2090 um) and move with a new pad order or die.

Grid fix
--------

An earlier routed layout (die 3400 x 2040 um) failed the estimate in BIST,
with a VDD Metal1 rail at 84.9% of the DC limit between the east VDD ring
and the outermost TopMetal1 strap. The grid generator had trimmed most
TopMetal2 straps back to the outermost TopMetal1 strap instead of running
them to the ring, so the current of the east pad crossed 62 um of Metal1
rails. The grid script now carries every TopMetal2 and TopMetal1 strap on to
the outer edge of both sides of its own ring, and draws a TopMetal2 stub
from each east and west VDD pad onto the VDD ring. The same estimate then
gave 38.6% on that die. These shares came from the guessed toggle rates and
only compared the two grids.

Checks of the checks
--------------------

Each check was seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - no activity file (``ACTIVITY_FILE`` naming a missing file)
     - ``power_grid_check: no activity file for flood (...)``, exit 1
   * - activity read under the wrong scope (``neva_fep_tb/nothing``)
     - ``0.00% of the cell pins annotated, under 95%``, exit 1
   * - SRAM counts without the FIFO
     - ``activity_sram: no access counts for u_core.u_fifo.u_ram``, exit 1
   * - simulator tick given as 1 fs instead of 10 fs
     - ``random.saif spans 0.000 ns, the window 35920.000 ns``, exit 1
   * - power table 10% below what the solver took
     - ``flood grid analysis took [47.4, 47.4] mW, we gave 42.61 mW``, exit 1
   * - ``POWER_SCALE=3``, on the estimate
     - VDD drop 34.8 mV = 2.64%, FAIL, exit 1
   * - DEF with every Metal5 strap narrowed from 2 to 0.3 um, on the estimate
     - Metal5 116.7% (VSS) and 71.8% (VDD) of the limit, FAIL, exit 1

The last two rows were run with the earlier estimate and not repeated. One
make run also lost its activity files, which make removed as intermediate
files, and each workload then failed with ``no activity file``. The rule
now keeps them.

Open points
-----------

- The clock network is counted from the clock definitions, which errs high
  by about 0.5 mW in the flood.
- Only the flood is simulated with delays. Scan shift and BIST keep their
  zero-delay activity, and sign-off's power is zero-delay too.
- The macros' Liberty is the kit's fast view at -55 C, and its energies are
  taken as they stand.
- The VSS drop differs from sign-off's by 10%, as above.
- The density check does not judge segments that lie on no grid shape (295
  Metal1 segments on VDD, none above 0.03 mA, and one TopVia2 at the east
  VDD ring with 0.10 mA in BIST).
- A changed bench re-runs the simulations, and a changed check script does
  not, since the activity does not depend on it.
