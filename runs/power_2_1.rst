Power of release 2.1 at both speed grades
=========================================

Release 2.1 signs one layout off at 115 MHz (``neva_fep2``, 8.6955 ns) and
at 140 MHz (``neva_fep140``, 7.1427 ns). The pixel rate is 6.25 Mpixel/s in
both, so the datapath does the same work in every microsecond, and what
grows with the clock is what runs on every cycle: the clock network, the
register clock pins, the SRAM accesses of BIST and the event port with its
forwarded clocks. Every figure here is of the 2.0 layout, which the 2.1
layout will replace. The same targets are to be run again on that layout
(section Running it on a new layout).

The figures were made on the 2.0 layout as the main build holds it,
``final.def`` sha256 7a0b1023…, ``final.v`` dd28e73c…, ``final_fast.spef``
0f43aa4e…, copied into ``build/layout`` of a clone at commit b16a26b with
the changes of this record in the tree. Sign-off's 115 MHz power is that of
the full sign-off of ``neva_fep2`` at commit 9c1b408 on the same
``final.def`` (run record Sign-off runs, section Release 2.0 with the bench
of 2.1). Its power folder, ``report.json`` and ``activity.tcl`` were copied
into ``build/signoff/neva_fep2``.

Sign-off at both grades
-----------------------

The 140 MHz figures come from::

    signoff run signoff/neva_fep140.toml --only bench,placement,power,goals -j 4 --out build/signoff/power140

``power`` runs alone (``--only power``, 5 min 7 s), but ``goals`` then
finds no pixel rate, event cycles or die area and fails. ``bench`` gives the
first two and ``placement`` the area, so those are the fewest checks that
let ``goals`` judge. The run ended in ``SIGNOFF PARTIAL neva_fep140 (not
signed off): 4 passed`` after 5 min 14 s. Its power check ran the workload
with clk at 7.1427 ns over the same window as at 115 MHz (301,313 to
637,533 ns), because the bench takes the window in ns.

.. list-table:: Flood at the fast corner, sign-off, 2.0 layout (mW)
   :header-rows: 1

   * - Figure
     - 115 MHz
     - 140 MHz
     - Ratio
   * - clock network
     - 6.80
     - 8.12
     - 1.19
   * - sequential
     - 11.08
     - 12.92
     - 1.17
   * - combinational
     - 1.44
     - 1.49
     - 1.03
   * - SRAM
     - 0.24
     - 0.27
     - 1.08
   * - core
     - 19.57
     - 22.79
     - 1.16
   * - pads
     - 28.31
     - 33.69
     - 1.19
   * - total (``power_mw``)
     - 47.88
     - 56.48
     - 1.18
   * - goal
     - at most 57.5, pass
     - at most 63.8, pass
     -

The clock ratio is 1.217. The clock network and the event pads come close
to it, while the combinational logic, which follows the pixels, hardly
moves. The four goals of ``neva_fep140`` pass: 6.2501 Mpixel/s, 48 clk a
packet, a die of 7.106e+06 um2 and 56.483 mW. Those of ``neva_fep2`` passed
in its full run.

Own power-grid check at both grades
-----------------------------------

``make check-power-grid`` now runs the grades of ``POWER_GRADES`` (140 and
115) one after the other, each in ``build/power/MHZ`` (run record Power
grid: static drop and current density). At 140 MHz the flood and BIST run
clk at 7.1427 ns, scan shift stays at the tester's 40 ns, and the
constraints of the analysis take ``CORE_PERIOD_NS=7.1427``. We ran it as::

    make check-power-grid SIGNOFF_POWER_DIR_140=build/signoff/power140/power

It passed in 6 min 58 s for both grades, 3 min 25 s of it for 140 MHz. The
simulations of a grade took under 40 s, one thread each, with the three
workloads side by side, and the three grid analyses about 3 minutes. The
clock network of the flood is 8.453 mW at 140 MHz against sign-off's
8.118 mW (+4.1%) and 7.083 mW against 6.800 mW at 115 MHz (+4.2%), inside
the 8% margin, so both grades name their peak:

.. code-block:: text

   peak 140 MHz: BIST (flood 25.263 mW, scan shift 31.577 mW, BIST 120.004 mW, each checked at 1.25 x)
   peak 115 MHz: BIST (flood 21.791 mW, scan shift 31.577 mW, BIST 98.686 mW, each checked at 1.25 x)

.. list-table:: Core power at 1.0 x, drop and worst current density at 1.25 x, 2.0 layout
   :header-rows: 1

   * - Workload
     - Core power (SRAMs)
     - Drop VDD / VSS
     - Worst density VDD / VSS
   * - flood, 140 MHz
     - 25.26 mW (2.31)
     - 3.30 / 2.75 mV (0.25% / 0.21%)
     - 16.5% / 14.4% (Metal1)
   * - scan shift, 25 MHz
     - 31.58 mW (1.94)
     - 2.09 / 1.77 mV (0.16% / 0.13%)
     - 6.9% / 7.0% (Metal1)
   * - BIST, 140 MHz (the peak)
     - 120.00 mW (98.91)
     - 9.94 / 7.61 mV (0.75% / 0.58%)
     - 31.4% / 17.5% (Metal1)
   * - flood, 115 MHz
     - 21.79 mW (2.09)
     - 2.77 / 2.30 mV (0.21% / 0.17%)
     - 13.6% / 11.9% (Metal1)
   * - BIST, 115 MHz (the peak)
     - 98.69 mW (81.24)
     - 8.16 / 6.25 mV (0.62% / 0.47%)
     - 25.8% / 14.4% (Metal1)

The limits are 2% of 1.32 V and 70% of the LEF's DC limit. At the 140 MHz
peak, 150.0 mW at 1.25 x, the worst VDD pin is ``FILLER_308_2886`` at
(1747.2, 1530.9) um and the worst VSS pin the bias RAM
``u_core.g_bias[0].u_bias.u_ram.u_ram`` at (999.8, 1630.3), as at 115 MHz.
The worst segment is a VDD Metal1 rail at (353.7, 1047.1), beside the west
VDD stub, with 0.138 mA over 0.44 um. Above Metal1 the largest share in
BIST at 140 MHz is 15.6% (TopVia1, VSS, at (2088.0, 1711.2) over the line
buffer of lane 0, channel 2), and
every other layer stays below 13%. Each share of BIST grew by the clock
ratio (25.8% to 31.4%). Scan shift is the same run at both grades, so its
figures repeat. The 115 MHz figures equal those of the 2.0 run in the run
record Sign-off runs to the last digit, so the change of the check moved
nothing at that grade.

The BIST window is the span with ``BIST_EN`` high, one March pass of 5,123
cycles (36.59 us at 140 MHz and 44.55 us at 115 MHz). The SRAM energy of a pass is the same at both grades,
so its power grows with the clock, 81.24 to 98.91 mW. The plan expected
about 112 mW at 140 MHz by scaling the 2.0 figure from before the SRAM bus
pins were counted (92.41 mW, run record Power of release 2.0, section Not
done or weak). Scaled from 98.69 mW it is the measured 120.0 mW.

The 115 MHz run stays in the check. Every figure at 140 MHz is at least the
115 MHz one, so the slow grade adds no limit that could fail alone, but its
figures are those of the drop-in part, which the integration notes give a
board, and they go into the table by supply below.

Power by supply
---------------

``make power-supplies`` writes ``build/power/supplies.tsv`` from sign-off's
power folder of each grade and the check's folders (run after the check,
with the same ``SIGNOFF_POWER_DIR_140``, in 2 s). The script
(``scripts/power_supplies.py``) first holds each input to the run: sign-off's
``report.json`` must list the ``final.def`` and the grade's design file, the
check's ``run.txt`` the same ``final.def``, and the check's flood and BIST
their clock at the design file's period. Currents are at the supplies of the
fast corner that sign-off uses, VDD 1.32 V and IOVDD 3.6 V.

.. list-table:: Power and current by supply, fast corner, 2.0 layout
   :header-rows: 1

   * - Workload
     - Source
     - VDD
     - IOVDD
     - Total
   * - flood, 115 MHz
     - sign-off
     - 19.66 mW, 14.89 mA
     - 28.22 mW, 7.84 mA
     - 47.88 mW
   * - flood, 115 MHz
     - own check
     - 21.89 mW, 16.58 mA
     - 30.75 mW, 8.54 mA
     - 52.63 mW
   * - BIST, 115 MHz
     - own check
     - 98.78 mW, 74.83 mA
     - 13.94 mW, 3.87 mA
     - 112.72 mW
   * - flood, 140 MHz
     - sign-off
     - 22.89 mW, 17.34 mA
     - 33.60 mW, 9.33 mA
     - 56.48 mW
   * - flood, 140 MHz
     - own check
     - 25.37 mW, 19.22 mA
     - 36.59 mW, 10.16 mA
     - 61.95 mW
   * - BIST, 140 MHz
     - own check
     - 120.10 mW, 90.99 mA
     - 16.96 mW, 4.71 mA
     - 137.06 mW

VDD holds every core cell and SRAM and the pads' share of VDD (about
0.09 mW). The pad cells' power was split as follows. Their switching power
is charged to the supply of the pin that drives the net. That is IOVDD for
the output pads, whose ``pad`` pin drives the board's 10 pF, and the timing
view already takes it at 3.6 V (9.07 mW for ``evt_clk`` at 140 MHz, which
is 10 pF x 3.6 V squared x 70 MHz). It is VDD for the input pads, whose
``p2c`` pin drives the core. The internal power of a pad holds no split by
supply in the instance powers, so it was split in the ratio of the
Liberty's ``internal_power`` tables for each ``related_pg_pin``, read at a
slew of 0.1 ns and, on the bond pad pin, 10 pF. This ratio is the estimate.
It gives the output pads' internal power 99.7% to IOVDD and the input pads'
all to VDD. Leakage goes by the Liberty's ``related_pg_pin`` and is below
0.1 uW. The whole estimated part is the 0.3% of the output pads' internal
power, about 0.01 mW at 140 MHz.

BIST has no sign-off figure, so both of its supplies come from the check's
own simulation. In BIST the data outputs are quiet, and the forwarded
clocks ``evt_clk`` and ``ccd_clk`` still run, which is 16.95 mW of the
pads' 17.06 mW at 140 MHz. The check's pad power in the flood is 8.9% above
sign-off's at 140 MHz (36.69 against 33.69 mW), because its parasitics give
each output pad's port net about 1.04 pF (the bond pad and its wire) on top
of the board's 10 pF, while sign-off's own extraction writes no net for the
ports. The check's IOVDD figures therefore err high, by about that much. Its
core figures in the flood are higher because it charges each SRAM access
the full energy of its Liberty (run record Power of release 2.0, section
SRAM power against sign-off).

The event and CCD pads take all but 0.08 mW of the pad power. In the flood
their 10 pF loads take 24.65 mW at 115 MHz and 29.35 mW at 140 MHz in
switching, and 28.23 and 33.61 mW with the pads' internal power, against the
plan's estimate of about 26 and 32 mW.

Running it on a new layout
--------------------------

Nothing here starts the layout flow. With ``final.def``, ``final.v``,
``final_fast.spef`` and ``scan_chains.txt`` of the new layout in
``LAYOUT_DIR``:

.. code-block:: sh

   signoff run signoff/neva_fep2.toml                   # or at least --only bench,placement,power,goals
   signoff run signoff/neva_fep140.toml --only bench,placement,power,goals
   make check-power-grid                                # both grades, sign-off's folders by default
   make power-supplies

The check and the table find sign-off's power in
``build/signoff/neva_fep2/power`` and ``build/signoff/neva_fep140/power``,
or where ``SIGNOFF_POWER_DIR_115`` and ``SIGNOFF_POWER_DIR_140`` point. The
simulations run again when ``final.v``, the scan chain list or the grade's
design file changes.

Checks of the checks
--------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - BIST at 140 MHz with ``+period_ns=8.6955`` added to the simulator's
       command, ahead of the grade's own
     - ``the bist run clocked clk at 8.6960 ns, not at 7.1427 ns``, exit 1
   * - the check's 140 MHz flood with ``CORE_PERIOD_NS`` unset
     - ``the constraints run clk at 8.6955 ns, the simulation at 7.1420 ns``,
       exit 1
   * - ``POWER_GRADE=140 POWER_DESIGN=design.json``
     - ``design.json runs clk at 8.6955 ns, not at 140 MHz``, exit 2
   * - the 140 MHz flood against the 115 MHz sign-off folder
     - ``sign-off's run in build/signoff/neva_fep2 was not of
       design_140.json``, exit 1
   * - ``power_supplies.py`` with the 140 MHz design file and sign-off folder
       but the 115 MHz check
     - ``the check's flood in build/power/115 ran clk at 8.6955 ns,
       design_140.json at 7.1427 ns``, exit 1

Not done or weak
----------------

- Every figure is of the 2.0 layout. The 2.1 layout, with skew on the SRAM
  clock pins, will need every run of this record again.
- ``make signoff-run`` signs off ``neva_fep2`` alone before the own checks,
  and ``check-power-grid`` fails its 140 MHz grade without a 140 MHz
  sign-off folder, because it names no peak that it has not compared with
  sign-off. The run of record must therefore run ``neva_fep140`` first.
- The bench's 1 ps precision rounds the half period, so the simulations
  clock at 8.6960 and 7.1420 ns where the grades ask 8.6955 and 7.1427 ns.
  The checks allow 0.5%. Sign-off reports its own run at the grade's period.
- The pad split at one slew and load is an estimate, and the check's pad
  figures carry the bond pad capacitance that sign-off leaves out. Neither
  was compared with a measurement.
- Activity is zero-delay, so glitch power is left out here and in sign-off.
