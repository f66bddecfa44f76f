Power of release 2.1 at both speed grades
=========================================

Release 2.1 signs one layout off at 115 MHz (``neva_fep2``, 8.6955 ns) and
at 140 MHz (``neva_fep140``, 7.1427 ns). The pixel rate is 6.25 Mpixel/s in
both, so the datapath does the same work in every microsecond, and what
grows with the clock is what runs on every cycle: the clock network, the
register clock pins, the SRAM accesses of BIST and the event port with its
forwarded clocks.

The figures are of the 2.1 layout (commit 00c8719, RTL of 17c4437,
``final.def`` 5c69589a…). Sign-off's power of both grades comes from the
recorded runs of commit d95673e (run record Sign-off runs, section Release
2.1, recorded runs), and the own check and the table by supply ran right
after them in the same ``make signoff-run``. The check and its scripts
were first tried on the 2.0 layout (``final.def`` 7a0b1023…), whose
figures are given where they differ.

Sign-off at both grades
-----------------------

.. list-table:: Flood at the fast corner, sign-off, 2.1 layout (mW)
   :header-rows: 1

   * - Figure
     - 115 MHz
     - 140 MHz
     - Ratio
   * - clock network
     - 7.03
     - 8.41
     - 1.20
   * - sequential
     - 11.12
     - 12.96
     - 1.17
   * - combinational
     - 1.45
     - 1.51
     - 1.04
   * - SRAM
     - 0.24
     - 0.27
     - 1.08
   * - core
     - 19.85
     - 23.14
     - 1.17
   * - pads
     - 28.32
     - 33.70
     - 1.19
   * - total (``power_mw``)
     - 48.17
     - 56.84
     - 1.18
   * - goal
     - at most 57.5, pass
     - at most 63.8, pass
     -

The clock ratio is 1.217. The clock network and the event pads come close
to it, while the combinational logic, which follows the pixels, hardly
moves. The power check ran the workload with clk at each grade's period
over the same window (301,313 to 637,533 ns), because the bench takes the
window in ns. On the 2.0 layout, ``signoff run signoff/neva_fep140.toml
--only bench,placement,power,goals`` had read 56.48 mW at 140 MHz: ``power``
runs alone, but ``goals`` then finds no pixel rate, event cycles or die
area and fails, so ``bench`` and ``placement`` are the fewest checks that
let it judge. The 2.1 layout draws 0.29 mW more at 115 MHz and 0.36 mW
more at 140 MHz than the 2.0 layout did, nearly all of it in the clock
network.

Own power-grid check at both grades
-----------------------------------

``make check-power-grid`` runs the grades of ``POWER_GRADES`` (140 and
115) one after the other, each in ``build/power/MHZ`` (run record Power
grid: static drop and current density). At 140 MHz the flood and BIST run
clk at 7.1427 ns, scan shift stays at the tester's 40 ns, and the
constraints of the analysis take ``CORE_PERIOD_NS=7.1427``. The simulations
of a grade take under 40 s, one thread each, with the three workloads side
by side, and the three grid analyses about 3 minutes. The clock network of
the flood is 8.799 mW at 140 MHz against sign-off's 8.405 mW (+4.7%) and
7.361 mW against 7.032 mW at 115 MHz (+4.7%), inside the 8% margin, so both
grades name their peak:

.. code-block:: text

   peak 140 MHz: BIST (flood 25.684 mW, scan shift 31.494 mW, BIST 120.497 mW, each checked at 1.25 x)
   peak 115 MHz: BIST (flood 22.130 mW, scan shift 31.494 mW, BIST 99.087 mW, each checked at 1.25 x)

.. list-table:: Core power at 1.0 x, drop and worst current density at 1.25 x, 2.1 layout
   :header-rows: 1

   * - Workload
     - Core power (SRAMs)
     - Drop VDD / VSS
     - Worst density VDD / VSS
   * - flood, 140 MHz
     - 25.68 mW (2.31)
     - 4.37 / 2.98 mV (0.33% / 0.23%)
     - 26.7% / 21.6% (Metal1)
   * - scan shift, 25 MHz
     - 31.49 mW (1.96)
     - 2.27 / 1.78 mV (0.17% / 0.13%)
     - 9.7% / 9.4% (Metal1)
   * - BIST, 140 MHz (the peak)
     - 120.50 mW (98.91)
     - 10.67 / 7.78 mV (0.81% / 0.59%)
     - 32.1% / 26.3% (Metal1)
   * - flood, 115 MHz
     - 22.13 mW (2.09)
     - 3.67 / 2.51 mV (0.28% / 0.19%)
     - 22.0% / 17.8% (Metal1)
   * - BIST, 115 MHz (the peak)
     - 99.09 mW (81.24)
     - 8.77 / 6.39 mV (0.66% / 0.48%)
     - 26.4% / 21.6% (Metal1)

The limits are 2% of 1.32 V and 70% of the LEF's DC limit. At the 140 MHz
peak, 150.6 mW at 1.25 x, the worst VDD pin is ``FILLER_194_2029`` at
(1334.4, 1100.0) um, beside the clock tree's trunk buffers in the middle of
the core, and the worst VSS pin the bias RAM
``u_core.g_bias[0].u_bias.u_ram.u_ram`` at (999.8, 1630.3). The worst
segment is a VDD Metal1 rail at (353.7, 1047.1), beside the west VDD stub,
with 0.141 mA over 0.44 um. On the 2.0 layout the same workloads read at
most 0.75% of drop and 31.4% of the DC limit (BIST at 140 MHz) and 16.5% in
the flood, whose worst rail now lies by the trunk of the 2.1 clock tree at
(1278.2, 1100.0). Scan shift is the same run at both grades, so its figures
repeat.

The BIST window is the span with ``BIST_EN`` high, one March pass of 5,123
cycles (36.59 us at 140 MHz and 44.55 us at 115 MHz). The SRAM energy of a
pass is the same at both grades, so its power grows with the clock, 81.24
to 98.91 mW. The plan expected about 112 mW at 140 MHz by scaling the 2.0
figure from before the SRAM bus pins were counted (92.41 mW, run record
Power of release 2.0, section Not done or weak). Scaled from 99.09 mW it is
the measured 120.5 mW.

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

.. list-table:: Power and current by supply, fast corner, 2.1 layout
   :header-rows: 1

   * - Workload
     - Source
     - VDD
     - IOVDD
     - Total
   * - flood, 115 MHz
     - sign-off
     - 19.95 mW, 15.11 mA
     - 28.22 mW, 7.84 mA
     - 48.17 mW
   * - flood, 115 MHz
     - own check
     - 22.24 mW, 16.85 mA
     - 30.75 mW, 8.54 mA
     - 52.99 mW
   * - BIST, 115 MHz
     - own check
     - 99.19 mW, 75.15 mA
     - 13.94 mW, 3.87 mA
     - 113.13 mW
   * - flood, 140 MHz
     - sign-off
     - 23.25 mW, 17.61 mA
     - 33.59 mW, 9.33 mA
     - 56.84 mW
   * - flood, 140 MHz
     - own check
     - 25.80 mW, 19.54 mA
     - 36.59 mW, 10.16 mA
     - 62.39 mW
   * - BIST, 140 MHz
     - own check
     - 120.61 mW, 91.37 mA
     - 16.96 mW, 4.71 mA
     - 137.57 mW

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
sign-off's at 140 MHz (36.69 against 33.70 mW), because its parasitics give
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

- The sign-off target runs ``neva_fep2`` and then ``neva_fep140`` before
  the own checks, and ``check-power-grid`` fails a grade without that
  grade's sign-off folder, because it names no peak that it has not
  compared with sign-off.
- The bench's 1 ps precision rounds the half period, so the simulations
  clock at 8.6960 and 7.1420 ns where the grades ask 8.6955 and 7.1427 ns.
  The checks allow 0.5%. Sign-off reports its own run at the grade's period.
- The pad split at one slew and load is an estimate, and the check's pad
  figures carry the bond pad capacitance that sign-off leaves out. Neither
  was compared with a measurement.
- Activity is zero-delay, so glitch power is left out here and in sign-off.
