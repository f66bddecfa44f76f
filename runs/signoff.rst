Sign-off runs
=============

The whole sign-off (``signoff run signoff/neva_fep.toml``, 8 cores) was run
three times on the routed chip. Each run reads the committed RTL, bench,
constraints and configuration and the layout that ``make`` built from them.

First run
---------

Layout of commit 27ab7af, with the GDS filled by the kit's metal fill alone.
It was stopped after 70 minutes in the kit's extra rules. Everything that
had finished passed except these::

    FAIL  routing      5 of 6 items passed
            fail top_layer: 51 nets above TopMetal1: adc_clk on TopMetal2 at
            1173.000 105.000 um, adc_data[0] on TopMetal2 at 1902.000 105.000 um ...
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught

and the fill, which had failed its own density check before the run (21
windows of 800 um under 25% on Metal2 to Metal5, the cell area between the
SRAM rows). The main deck found only the bond-pad markers that sign-off
does not count (Pad.fR); the extra rules found 3 Metal1 fill spacing
markers (M1Fil.b) of our own row fill.

Causes and fixes:

- The ports were placed on TopMetal2 of their bond pads, and sign-off
  counts ports in its top-layer rule. They now sit on TopMetal1 of the same
  bond pads, because TopMetal2 carries supply only.
- The mutation run used the bench before the ``marks`` runs were added.
  With them it catches 27 of 30.
- The fill now adds own squares on Metal1 to Metal5 wherever one fits at the
  kit's fill spacing, each square keeping half the spacing, which also
  removed the three M1Fil.b markers. The worst window is 28.7% (Metal2).
- The grid was also changed between the runs (every strap to both sides of
  its ring, each supply pad joined alone); see the power-grid record.

Second run
----------

Layout of commit e93cf08 with the fill of 5828ea5, 36 minutes, the kit's
extra rules left out as a release run does above 10,000 cells. Every check
passed but ``record``, which needs a row in ``runs/signoff.csv``::

    PASS  slack        63 of 63 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false
            note: not counted: 852 markers inside black boxes, where a bond pad
            meets its I/O cell (Pad.fR_M2, ... Pad.fR_TM2)
    PASS  lvs          25 of 25 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for neva_fep: run once with --record
    figures: power_mw=63.94 setup_slack_ns=1.0412 hold_slack_ns=0.12212
    SIGNOFF FAIL neva_fep (not signed off): 29 passed; failed: record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner, every mode
     - +1.041 ns (func and bist), +2.651 ns (shift)
   * - hold slack, fast corner
     - +0.122 ns
   * - clock skew, latency (worst clock)
     - 0.192 ns, 3.730 ns
   * - port registers from their clock's mean
     - 0.112 ns
   * - power, flood, fast corner
     - 63.9 mW (28.3 mW of it in the pads)
   * - static IR drop, flood, fast corner
     - 2.99 mV, 0.23%
   * - router violations, DRC markers counted
     - 0, 0
   * - utilization
     - 51.7%
   * - coverage, lines and branches
     - 98.4%, 95.9%
   * - mutants caught, all and control logic
     - 90%, 90%

Third run
---------

The same layout and sources (commit a82309f), run with ``--record``, 32
minutes. It wrote the 17 main figures to ``runs/signoff.csv`` and passed::

    PASS  slack        63 of 63 items passed, 252 s
    PASS  routing      6 of 6 items passed, 612 s
    PASS  ir           2 of 2 items passed, 1280 s
    PASS  gatesim      20 of 20 items passed, 1348 s
    PASS  mutants      2 of 2 items passed, 1518 s
    PASS  lvs          25 of 25 items passed, 1875 s
    PASS  drc          3 of 3 items passed, 1924 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS neva_fep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal the second run's.

Not checked by sign-off, and covered by the project's own checks
(``make signoff`` runs them after the command): scan shift through all
chains, the four-state reset simulation, clock insertion per clock, routed
utilization, the TopMetal2 spacing rule TM2.bR, and IR drop and current
density at 1.25 times peak for the flood, shift and BIST activity. The
kit's extra DRC rules were run only in the first run and not to the end.

Rebuild from a clean checkout
-----------------------------

``make all`` in a fresh clone of commit d2cdc37, with an empty build
folder and 8 threads, took 20 minutes from the RTL to the views. Its
``final.def`` and ``final.v`` equal those of the signed-off layout once the
tools' header lines are left out, and its GDS has the same size (the GDS
header holds the time it was written).

``make signoff`` in the same clone then ran the sign-off command and every
own check in 39 minutes: ``SIGNOFF PASS neva_fep: 29 passed`` (the lock
check was not applicable there, since the clone has no locked copy beside
it), TM2.bR 0 violations, clock report pass, utilization 51.7%, reset check
pass, scan shift pass on the final netlist, and IR drop at 1.25 x peak of
0.96% (BIST), 0.71% (flood) and 0.22% (shift) with current density within
its limit.

Fourth run (recorded), the release layout
-----------------------------------------

Layout of commit 7ad28d8, with the spare cells and the flow's new port-net
extraction, built by ``make`` in a fresh clone with an empty build folder
(15.5 minutes). ``signoff run signoff/neva_fep.toml --record`` took 28
minutes on 8 cores and wrote ``runs/signoff.csv``, committed as c2471d0. A
first try that gave ``--release`` and ``--record`` together stopped at once
(``SIGNOFF ERROR: CI and releases compare figures with the record``), so the
release run is a run of its own. The check lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    6 of 6 items passed, 38 s
    PASS  bench        17 of 17 items passed, 44 s
    PASS  placement    3 of 3 items passed, 67 s
    PASS  antenna      1 of 1 items passed, 67 s
    PASS  grid         11 of 11 items passed, 100 s
    PASS  parasitics   3 of 3 items passed, 134 s
    PASS  electrical   28 of 28 items passed, 139 s
    PASS  corners      15 of 15 items passed, 152 s
    PASS  slack        63 of 63 items passed, 154 s
    PASS  crossings    13 of 13 items passed, 168 s
    PASS  equiv        6 of 6 items passed, 171 s
    PASS  macros       11 of 11 items passed, 177 s
    PASS  coverage     3 of 3 items passed, 183 s
    PASS  constrained  26 of 26 items passed, 227 s
    PASS  clocks       33 of 33 items passed, 229 s
    PASS  exceptions   3 of 3 items passed, 231 s
    PASS  sdc          34 of 34 items passed, 238 s
    PASS  routing      6 of 6 items passed, 403 s
    PASS  power        5 of 5 items passed, 626 s
    PASS  mutants      2 of 2 items passed, 714 s
    PASS  gatesim      24 of 24 items passed, 727 s
    PASS  ir           2 of 2 items passed, 741 s
    PASS  rtl          7 of 7 items passed, 771 s
    PASS  lvs          25 of 25 items passed, 1315 s
    PASS  drc          3 of 3 items passed, 1684 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS neva_fep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Against the third run, setup slack rose from +1.041 to +1.082 ns and hold
fell from +0.122 to +0.118 ns, cell area rose by 4,661 um2 (spare cells)
and power fell from 63.94 to 63.85 mW. The own checks of ``make signoff``
on the same build all passed: TM2.bR 0 violations, clock report pass,
utilization 51.8%, reset check pass, scan shift pass on the final netlist,
and IR drop and current density from simulated activity within their
limits (flood 0.30%, shift 0.23%, BIST 0.68% at 1.25 x; worst density
29.1% on Metal1 in BIST). The kit's extra DRC rules ran to the end on the
same layout on their own (run record The kit's extra DRC rules).

Release 1.0
-----------

Commit c2471d0, in a fresh clone beside the locked limits, with an empty
build folder and 8 threads. ``make`` ran from 21:42:39 to 22:00:55 UTC
(18 minutes, synthesis to GDS and every hand-off view) and gave the same
``final.def`` (sha256 6aaf545d…) and ``final.v`` (e118b274…) as the
recorded run. Its GDS equals the one on which the extra DRC rules ran, time
stamps aside. ``make signoff SIGNOFF_FLAGS=--release`` then ran from
22:00:56 to 22:35:55 (35 minutes, the sign-off command and every own check)
and exited 0::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    6 of 6 items passed, 37 s
    PASS  placement    3 of 3 items passed, 49 s
    PASS  bench        17 of 17 items passed, 64 s
    PASS  antenna      1 of 1 items passed, 82 s
    PASS  grid         11 of 11 items passed, 121 s
    PASS  parasitics   3 of 3 items passed, 132 s
    PASS  electrical   28 of 28 items passed, 134 s
    PASS  slack        63 of 63 items passed, 145 s
    PASS  corners      15 of 15 items passed, 150 s
    PASS  crossings    13 of 13 items passed, 161 s
    PASS  equiv        6 of 6 items passed, 162 s
    PASS  macros       11 of 11 items passed, 171 s
    PASS  coverage     3 of 3 items passed, 172 s
    PASS  clocks       33 of 33 items passed, 225 s
    PASS  constrained  26 of 26 items passed, 226 s
    PASS  sdc          34 of 34 items passed, 226 s
    PASS  exceptions   3 of 3 items passed, 226 s
    PASS  routing      6 of 6 items passed, 377 s
    PASS  power        5 of 5 items passed, 614 s
    PASS  rtl          7 of 7 items passed, 714 s
    PASS  ir           2 of 2 items passed, 720 s
    PASS  gatesim      24 of 24 items passed, 720 s
    PASS  mutants      2 of 2 items passed, 755 s
    PASS  lvs          25 of 25 items passed, 1320 s
    PASS  drc          3 of 3 items passed, 1712 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS neva_fep: 30 passed; not applicable: frozen, rebuilt, levels, faults

The drc check noted ``the kit's extra rules were not run: this is a release
of over 10,000 cells``; they ran to the end on their own on this layout
(run record The kit's extra DRC rules). The figures equal the recorded
ones (``record`` passed): setup +1.082 ns, hold +0.118 ns, power 63.85 mW,
static drop 0.25%, utilization 51.8%, lines 98.8%, branches 96.9%, mutants
29 of 30 and 19 of 20.

The own checks after it all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - TopMetal2 spacing TM2.bR
     - 0 violations
   * - IR drop at 1.25 x, fast corner, simulated activity
     - flood 3.93 / 3.92 mV (0.30%), shift 3.01 / 2.52 mV (0.23%), BIST
       8.92 / 7.53 mV (0.68%), VDD / VSS, limit 2%
   * - power behind those drops
     - flood 37.87 mW, shift 38.34 mW (the peak), BIST 110.21 mW
   * - current density at 1.25 x
     - worst 24.3% flood, 10.6% shift, 29.1% BIST (Metal1), limit 70%
   * - clock report
     - pass
   * - utilization
     - 51.8% (50% to 54%)
   * - four-state reset of the final netlist
     - pass
   * - scan shift of the final netlist
     - pass, 8 chains of 897 to 898 flops

Release 1.1, recorded run
-------------------------

The 1.1 configuration ``neva_fep-eco`` (``signoff/neva_fep_eco.toml``) had
no rows in ``runs/signoff.csv``, and ``--record`` cannot be combined with
``--release``, so it was first run once with ``--record`` on the ECO layout
of commit 6227c9a (``final.def`` sha256 a92d3db4…), from 01:48 to 02:18
UTC, 8 cores, while the kit's extra DRC rules ran beside it::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  placement    3 of 3 items passed, 50 s
    PASS  bench        17 of 17 items passed, 55 s
    PASS  structure    6 of 6 items passed, 56 s
    PASS  antenna      1 of 1 items passed, 79 s
    PASS  grid         11 of 11 items passed, 140 s
    PASS  parasitics   3 of 3 items passed, 165 s
    PASS  electrical   28 of 28 items passed, 169 s
    PASS  corners      15 of 15 items passed, 184 s
    PASS  slack        63 of 63 items passed, 186 s
    PASS  crossings    13 of 13 items passed, 217 s
    PASS  equiv        6 of 6 items passed, 226 s
    PASS  macros       11 of 11 items passed, 267 s
    PASS  clocks       33 of 33 items passed, 290 s
    PASS  constrained  26 of 26 items passed, 290 s
    PASS  sdc          34 of 34 items passed, 291 s
    PASS  exceptions   3 of 3 items passed, 294 s
    PASS  frozen       13 of 13 items passed, 328 s
    PASS  coverage     3 of 3 items passed, 330 s
    PASS  routing      6 of 6 items passed, 498 s
    PASS  power        5 of 5 items passed, 772 s
    PASS  mutants      2 of 2 items passed, 846 s
    PASS  gatesim      24 of 24 items passed, 877 s
    PASS  ir           2 of 2 items passed, 877 s
    PASS  rtl          7 of 7 items passed, 918 s
    PASS  lvs          25 of 25 items passed, 1397 s
    PASS  drc          3 of 3 items passed, 1802 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS neva_fep-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures went into ``runs/signoff.csv`` (commit 24d7fb9). Against the
1.0 record: setup +1.0817 ns (+1.0818), hold +0.1211 ns (+0.1182, same
endpoint), power 63.85 mW (63.85), wire length 3,062,000 um (3,058,600),
synthesized cells 31,452 (31,364). ``frozen`` found no cell added,
removed, resized or moved and 74 nets rerouted. The own checks of the 1.1
layout ran in the release run below.

Release 1.1
-----------

Commit 172f076, in a fresh clone beside the locked limits, with an empty
build folder and 8 threads. ``make`` ran from 02:22:59 to 02:55:12 UTC
(32 minutes): it rebuilt the 1.0 layout with the same ``final.def``
(6aaf545d…) and ``final.v`` (e118b274…) as release 1.0, then the patched
copy and its synthesis, the ECO, its GDS and both sets of hand-off views.
The 1.1 ``final.def`` (a92d3db4…) and ``final.v`` (79c5f9fd…) equal those
of the recorded run, and its GDS equals the one on which the extra DRC
rules ran, time stamps aside. ``make signoff SIGNOFF_FLAGS=--release``
then ran from 03:02:00 to 03:41:00 (39 minutes, the sign-off command on
``neva_fep-eco`` and every own check on the 1.1 layout) and exited 0::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    6 of 6 items passed, 39 s
    PASS  placement    3 of 3 items passed, 53 s
    PASS  antenna      1 of 1 items passed, 82 s
    PASS  bench        17 of 17 items passed, 97 s
    PASS  grid         11 of 11 items passed, 118 s
    PASS  parasitics   3 of 3 items passed, 128 s
    PASS  electrical   28 of 28 items passed, 134 s
    PASS  corners      15 of 15 items passed, 143 s
    PASS  slack        63 of 63 items passed, 146 s
    PASS  crossings    13 of 13 items passed, 163 s
    PASS  equiv        6 of 6 items passed, 173 s
    PASS  macros       11 of 11 items passed, 219 s
    PASS  clocks       33 of 33 items passed, 235 s
    PASS  constrained  26 of 26 items passed, 236 s
    PASS  exceptions   3 of 3 items passed, 238 s
    PASS  sdc          34 of 34 items passed, 238 s
    PASS  frozen       13 of 13 items passed, 273 s
    PASS  coverage     3 of 3 items passed, 278 s
    PASS  routing      6 of 6 items passed, 436 s
    PASS  power        5 of 5 items passed, 726 s
    PASS  mutants      2 of 2 items passed, 818 s
    PASS  gatesim      24 of 24 items passed, 836 s
    PASS  ir           2 of 2 items passed, 839 s
    PASS  rtl          7 of 7 items passed, 848 s
    PASS  lvs          25 of 25 items passed, 1369 s
    PASS  drc          3 of 3 items passed, 1761 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS neva_fep-eco: 31 passed; not applicable: rebuilt, levels, faults

The drc check noted ``the kit's extra rules were not run: this is a release
of over 10,000 cells``; they ran to the end on their own on this layout
(run record The kit's extra DRC rules). ``record`` passed, so every figure
is within 2% of the recorded run: setup +1.082 ns, hold +0.121 ns, power
63.85 mW, static drop 0.25%.

The own checks after it all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - TopMetal2 spacing TM2.bR
     - 0 violations
   * - IR drop at 1.25 x, fast corner, simulated activity of the 1.1 final
       netlist
     - flood 3.93 / 3.92 mV (0.30%), shift 2.51 / 2.15 mV (0.19%), BIST
       8.92 / 7.53 mV (0.68%), VDD / VSS, limit 2%
   * - power behind those drops
     - flood 37.88 mW (the peak), shift 30.88 mW (SRAMs 0.26 mW), BIST
       110.21 mW
   * - current density at 1.25 x
     - worst 24.3% flood, 9.8% shift, 29.1% BIST (Metal1), limit 70%
   * - clock report
     - pass
   * - utilization
     - 51.8% (50% to 54%)
   * - four-state reset of the final netlist
     - pass
   * - scan shift of the final netlist, SRAM enables held
     - pass, 8 chains of 897 to 898 flops, 0 edges on all 28 enable pins
       while ``scan_en`` is high
   * - masks against 1.0
     - pass, 9 layers differ (Metal2 to Metal4, Via1 to Via3 and the fill
       of Metal2 to Metal4); the 26 layers held equal are equal

Release 2.0, recorded run
-------------------------

The 2.0 configuration ``neva_fep2`` (``signoff/neva_fep2.toml``, which
includes the locked ``signoff/neva_fep2.limits.toml`` with the flood
workload, its window and the goal ``power_mw`` at most 57.5) had no rows in
``runs/signoff.csv``. It was run with ``make signoff
SIGNOFF_FLAGS=--record`` on the layout of commit d61763e (``final.def``
sha256 7a0b1023…, GDS 35e58d7b…), the sign-off command from 07:17 to 07:50
UTC on 8 cores, while the kit's extra DRC rules ran beside it::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    6 of 6 items passed, 36 s
    PASS  placement    3 of 3 items passed, 38 s
    PASS  antenna      1 of 1 items passed, 57 s
    PASS  grid         11 of 11 items passed, 85 s
    PASS  bench        17 of 17 items passed, 111 s
    PASS  parasitics   3 of 3 items passed, 136 s
    PASS  electrical   28 of 28 items passed, 139 s
    PASS  corners      15 of 15 items passed, 152 s
    PASS  slack        63 of 63 items passed, 154 s
    PASS  crossings    13 of 13 items passed, 171 s
    PASS  macros       11 of 11 items passed, 174 s
    PASS  equiv        6 of 6 items passed, 181 s
    PASS  coverage     3 of 3 items passed, 182 s
    PASS  clocks       33 of 33 items passed, 232 s
    PASS  constrained  26 of 26 items passed, 232 s
    PASS  exceptions   3 of 3 items passed, 233 s
    PASS  sdc          34 of 34 items passed, 233 s
    PASS  routing      6 of 6 items passed, 567 s
    PASS  power        5 of 5 items passed, 686 s
    PASS  rtl          7 of 7 items passed, 851 s
    PASS  ir           2 of 2 items passed, 1264 s
    PASS  gatesim      24 of 24 items passed, 1308 s
    PASS  mutants      2 of 2 items passed, 1334 s
    PASS  lvs          25 of 25 items passed, 1773 s
    PASS  drc          3 of 3 items passed, 1955 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS neva_fep2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its 17 figures went into ``runs/signoff.csv`` (commit b508794): setup
+1.021 ns (1.1: +1.082), hold +0.126 ns (+0.121), power 47.88 mW (63.85),
synthesized cells 26,471 (31,452), wire length 2,843,000 um (3,062,000).
Static drop 0.16% in the flood (limit 1.6%), utilization 50.9%. ``bench``
noted that the twelve runs took 63 s in all, over the 40 s that keeps
``gatesim`` and ``mutants`` quick; both passed (1,308 s and 1,334 s
against 877 s and 846 s for 1.1). ``mutants`` caught 30 of 30 and 19 of 20
with one survivor, ``rtl/ingress.sv:101``, ``read_binary`` never reset
(verification plan, section Mutants, and the proposed bench change in
``tests/bench_proposals``). ``drc`` counted 0 markers with the main rules
and left out the 852 Pad.fR markers inside the pad cells, as before.

The own checks after it all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - TopMetal2 spacing TM2.bR
     - 0 violations
   * - power grid, 1.25 x, fast corner, simulated activity of the 2.0
       final netlist
     - clock network in the flood 7.08 mW against sign-off's 6.80 mW
       (+4.2%, margin 8%); peak scan shift 29.82 mW (flood 21.73, BIST
       92.41 beside them); worst drop 0.21% flood, 0.15% shift, 0.59%
       BIST; worst density 13.6%, 6.9%, 24.1% (run record Power of
       release 2.0)
   * - clock report
     - pass (run record Layout of release 2.0)
   * - utilization
     - 50.9%, at most 54%
   * - four-state reset of the final netlist
     - pass
   * - scan shift of the final netlist
     - pass, 8 chains of 897 to 898 flops, no SRAM enable edge while
       ``scan_en`` is high; capture with 138 of 162 gates closed by the
       chain state, 4,779 flops held (2,259 of them with other data at D),
       792 flops of 24 open gates took D; the copy with the test enable of
       ``u_pixel_gate`` tied high failed (127 hold errors), as it must
   * - pad ring and ports against 1.1
     - pass, 69 pads, 69 bond pads, 174 corner and filler cells, 55 pins
       with 69 ports equal to ``doc/pads_1_1.csv``

Release 2.0
-----------

Commit b508794, in a fresh clone beside the locked limits, with an empty
build folder and 8 threads. ``make`` ran from 07:57:06 to 08:12:46 UTC (16
minutes) and gave the same ``final.def`` (7a0b1023…) and ``final.v``
(dd28e73c…) as the recorded run, and a GDS equal to its GDS record by
record, time stamps aside (``scripts/gds_compare.py``). ``make signoff
SIGNOFF_FLAGS=--release`` then ran from 08:12:46 to 08:42:34 (30 minutes,
the sign-off command on ``neva_fep2`` and every own check) and exited 0,
while the kit's extra DRC rules and the stricter antenna deck ran beside it
on the recorded run's GDS::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    6 of 6 items passed, 28 s
    PASS  placement    3 of 3 items passed, 31 s
    PASS  antenna      1 of 1 items passed, 52 s
    PASS  grid         11 of 11 items passed, 64 s
    PASS  bench        17 of 17 items passed, 85 s
    PASS  equiv        6 of 6 items passed, 121 s
    PASS  crossings    13 of 13 items passed, 125 s
    PASS  parasitics   3 of 3 items passed, 128 s
    PASS  electrical   28 of 28 items passed, 130 s
    PASS  slack        63 of 63 items passed, 137 s
    PASS  corners      15 of 15 items passed, 137 s
    PASS  coverage     3 of 3 items passed, 140 s
    PASS  macros       11 of 11 items passed, 156 s
    PASS  constrained  26 of 26 items passed, 190 s
    PASS  clocks       33 of 33 items passed, 190 s
    PASS  sdc          34 of 34 items passed, 190 s
    PASS  exceptions   3 of 3 items passed, 190 s
    PASS  routing      6 of 6 items passed, 430 s
    PASS  power        5 of 5 items passed, 571 s
    PASS  rtl          7 of 7 items passed, 683 s
    PASS  ir           2 of 2 items passed, 871 s
    PASS  mutants      2 of 2 items passed, 973 s
    PASS  lvs          25 of 25 items passed, 1042 s
    PASS  gatesim      24 of 24 items passed, 1074 s
    PASS  drc          3 of 3 items passed, 1409 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS neva_fep2: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` passed, so every figure is within 2% of the recorded run: setup
+1.021 ns, hold +0.126 ns, power 47.88 mW, static drop 0.16%. ``bench``
noted that the runs took 49 s in all. ``drc`` left out the kit's extra
rules, as a release of over 10,000 cells does; they ran to the end on their
own (run record The kit's extra DRC rules). The own checks after it all
passed with the figures of the recorded run: TM2.bR 0 violations; the
grid check's clock network 7.08 mW against sign-off's 6.80 mW (+4.2%),
peak scan shift 29.82 mW, drops 0.21% flood, 0.15% shift, 0.59% BIST; clock
report pass; utilization 50.9%; reset pass; scan flush and gated capture
pass with the fault copy failing as it must; pad ring and ports equal to
1.1's.

Release 2.0 with the bench of 2.1
---------------------------------

The bench now derives its timing from the clock period (Neva-FEP
verification plan, section Timing derived from the clock period) and ends
``flood36`` with the read index check. The constraints take the core
period as their one variable, and the RTL and the layout are those of
release 2.0.

The constraint change at commit afbc262 made the flow run again from
synthesis (``make``, 8 threads, in the main build folder). It gave the same
synthesis netlist (3c0b6166…), ``final.def`` (7a0b1023…) and ``final.v``
(dd28e73c…) as release 2.0, and a GDS equal to the release run's record by
record, time stamps aside. The constraints as sign-off reads them at
8.6955 ns (``effective.sdc`` of every mode and corner) are equal to those
of the recorded 2.0 run, and at 7.1427 ns they differ only in the clock
period and the crossing bound of 7.143 ns. ``sdc``, ``constrained`` and
``exceptions`` pass for ``neva_fep140`` on the 2.0 layout.

``make bench-compare`` compares the pad-level trace of every run with the
2.0 bench's at 8.6955 ns:

.. list-table::
   :header-rows: 1

   * - Reference
     - Runs equal
     - Differences
   * - 2.0 bench with ``ingress_read_reset.patch``
     - 12 of 12, with and without times
     - none
   * - 2.0 bench as released
     - 11 of 12
     - ``flood36`` is equal up to the end of the 2.0 run at 779 us, where
       the read index check follows
   * - ``tb/`` with one ADC sample flipped (``make bench-compare-fault``)
     - 11 of 12
     - ``test=processing,seed=1`` at the changed sample, as planted

The counts of the equal comparison are 15 SPI frames and 748 packets for
``workload``, up to 207 SPI frames and 394 packets for ``resets``, and 69,512
to 303,698 ADC samples a run. At 7.1427 ns all 12 runs pass
(``make bench-verilator BENCH_PERIOD=7.1427``), with 6.2501 Mpixel/s and
48.00 clk a packet in the workload run. The four-state simulator passes all
12 runs at both periods too (``make bench``, 4 to 15 s a run), and
``signoff run
signoff/neva_fep140.toml --only lock,design,bench`` ends in ``SIGNOFF
PARTIAL neva_fep140 (not signed off): 3 passed`` (bench 17 of 17, runs
57 s). ``make check-design-140`` passes, and its script fails when asked
for a design file at 7.1429 ns.

The read index check goes back into soft reset 649 ``adc_clk`` cycles after
leaving it. In a sweep of counts 636 to 668 with the mutant of
``rtl/ingress.sv:101`` planted by hand, ``flood36`` failed at these counts
past 640 (the unchanged RTL passed at every count and period):

.. list-table::
   :header-rows: 1

   * - Period (ns)
     - Counts that catch the mutant, past 640
   * - 8.88
     - 8 to 16
   * - 8.6955
     - 8 to 15
   * - 8.3, 8.0
     - 8 to 13, 8 to 14
   * - 7.8
     - 9 to 12
   * - 7.5
     - 8 to 10
   * - 7.3
     - 7 to 9
   * - 7.1427
     - 6 to 9
   * - 6.8
     - 8 to 11

Nine past (649) is inside every window. The count first written for the
check, 652, misses the mutant at 7.5 ns and below.

Full sign-off of ``neva_fep2`` at commit 9c1b408 on that layout, from 11:51
to 12:18 UTC, and the own checks after it to 12:25 (``make signoff-run``, exit 0)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    6 of 6 items passed, 29 s
    PASS  placement    3 of 3 items passed, 51 s
    PASS  antenna      1 of 1 items passed, 53 s
    PASS  bench        17 of 17 items passed, 109 s
    PASS  parasitics   3 of 3 items passed, 116 s
    PASS  grid         11 of 11 items passed, 119 s
    PASS  electrical   28 of 28 items passed, 121 s
    PASS  corners      15 of 15 items passed, 129 s
    PASS  slack        63 of 63 items passed, 129 s
    PASS  crossings    13 of 13 items passed, 142 s
    PASS  coverage     3 of 3 items passed, 158 s
    PASS  equiv        6 of 6 items passed, 175 s
    PASS  constrained  26 of 26 items passed, 208 s
    PASS  clocks       33 of 33 items passed, 209 s
    PASS  sdc          34 of 34 items passed, 210 s
    PASS  exceptions   3 of 3 items passed, 210 s
    PASS  macros       11 of 11 items passed, 214 s
    PASS  routing      6 of 6 items passed, 507 s
    PASS  power        5 of 5 items passed, 876 s
    PASS  rtl          7 of 7 items passed, 1013 s
    PASS  ir           2 of 2 items passed, 1021 s
    PASS  mutants      2 of 2 items passed, 1105 s
    PASS  gatesim      24 of 24 items passed, 1159 s
    PASS  lvs          25 of 25 items passed, 1160 s
    PASS  drc          3 of 3 items passed, 1617 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS neva_fep2: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` passed, so every figure is within 2% of the recorded 2.0 run,
and none moved: setup +1.021 ns, hold +0.126 ns, power 47.88 mW, pixel rate
6.2501 Mpixel/s, 48 clk a packet, and the flood window of 301,313 to
637,533 ns. The mutant draw now catches every mutant, 30 of 30 and 20 of
20; mutant 97 (``u_core.u_ingress.read_binary`` never reset) is caught by
``test=flood36``. Coverage is 99.8% of lines and branches and the gate
simulation passes 24 of 24. ``bench`` noted 62 s for the runs. ``rtl``
again left 108 compare points of the lane multiplier to random cycles
(section Compare points left to simulation).

The own checks passed. The power grid check now counts the SRAMs' bus
pins (run record Power of release 2.0, section Not done or weak), so its
core power rose in every workload:

.. list-table::
   :header-rows: 1

   * - Own check
     - Release 2.0 run
     - This run
   * - flood core power (SRAMs)
     - 21.73 mW (2.03)
     - 21.79 mW (2.09)
   * - scan shift core power, the peak (SRAMs)
     - 29.82 mW (0.19)
     - 31.58 mW (1.94)
   * - BIST core power (SRAMs)
     - 92.41 mW (75.0)
     - 98.69 mW (81.24)
   * - drop at 1.25 x, flood, shift, BIST
     - 0.21%, 0.15%, 0.59%
     - 0.21%, 0.16%, 0.62%
   * - current density at 1.25 x, flood, shift, BIST
     - 13.6%, 6.9%, 24.1%
     - 13.6%, 7.0%, 25.8%
   * - clock network against sign-off
     - 7.08 against 6.80 mW (+4.2%)
     - 7.08 against 6.80 mW (+4.2%)

TM2.bR gave 0 violations, the clock report and the reset check passed,
utilization is 50.9%, the scan flush and gated capture passed (138 of 162
gates closed, 4,779 flops held) with the copy whose ``u_pixel_gate`` test
enable is tied high failing (127 hold errors), and the pad ring and ports
equal the 1.1 list.

Release 2.1, recorded runs
--------------------------

The layout of commit 00c8719 (RTL of 17c4437, ``final.def`` 5c69589a…) was
signed off at both grades by ``make signoff-run SIGNOFF_FLAGS=--record`` at
commit d95673e, from 14:05 to 15:06 UTC (``neva_fep2`` 31 minutes,
``neva_fep140`` 30 minutes), while the kit's extra DRC rules and a rebuild
of release 2.0 shared the machine:

.. code-block:: text

   SIGNOFF PASS neva_fep2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS neva_fep140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``neva_fep2`` (115 MHz)
     - ``neva_fep140`` (140 MHz)
     - 2.0 recorded
   * - setup slack, slow corner
     - +1.736 ns
     - +0.183 ns
     - +1.021 ns
   * - hold slack, fast corner
     - +0.121 ns
     - +0.121 ns
     - +0.126 ns
   * - flood power, fast corner
     - 48.17 mW (goal 57.5)
     - 56.84 mW (goal 63.8)
     - 47.88 mW
   * - of it in the pads
     - 28.32 mW
     - 33.70 mW
     - 28.31 mW
   * - of it in the clock network
     - 7.03 mW
     - 8.41 mW
     - 6.80 mW
   * - static drop VDD / VSS, flood
     - 0.21 / 0.15%
     - 0.25 / 0.18%
     - 0.16%
   * - pixel rate, clk a packet
     - 6.2501 Mpixel/s, 48
     - 6.2501 Mpixel/s, 48
     - 6.2501 Mpixel/s, 48
   * - synthesis cells, cell area
     - 26,244, 749,099 um2
     - 26,244, 749,099 um2
     - 26,471, 754,520 um2
   * - coverage, lines and branches
     - 99.83%, 99.78%
     - 99.83%, 99.78%
     - 99.8%, 99.8%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - netlist simulation
     - 24 of 24
     - 24 of 24
     - 24 of 24

One ``neva_fep2`` figure moved beyond the record's 2% and is recorded anew:
setup slack, from +1.021 to +1.736 ns. The layout now closes at 7.1427 ns,
so at 115 MHz every path has the 1.55 ns of the shorter period to spare,
and the SRAM read data, which bound 2.0, gain the offsets of the macro
clocks. The other figures moved less than 2%: power by +0.6% (the clock
network, 0.23 mW more, built for the faster clock), cells by -0.9% and cell
area by -0.7% (the netlist synthesized at the faster clock, 141 cells fewer
from the lane expressions), routed wire by -1.2%, hold by 5 ps. The rows of
``neva_fep140`` are new.

Mutant 96 of the control draw (``rtl/ingress.sv:101``, ``read_binary``
never reset) is caught by ``test=flood36`` at both periods, so the rewritten
lanes did not move the read index check out of its catching window. Mutant
106 (``center_allowed`` never reset) is proved equivalent in both runs. The
draw hit all three rewritten lane expressions, and each mutant was caught.
In both runs three mutants of the full draw and two of the control draw
ended as hung runs, which count as caught. The bench runs took 56 s
(115 MHz) and 59 s (140 MHz), over the 40 s that sign-off asks for, and it
notes this and passes. ``rtl`` leaves 109 compare points of the lane
multiplier to 20,000 random cycles (108 in 2.0); ``make equivalence`` proves
the synthesis and the final netlist equal to the RTL with nothing open.

Timing by path class, from each run's ``timing/`` folder
(``scripts/timing_classes.py``), worst slack in ns; hold is the same at both
grades, since it does not depend on the period:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, 115 MHz
     - Setup, 140 MHz
     - Hold, fast corner
   * - SRAM read, FIFO port B (offset 0.741 ns)
     - +1.805
     - +0.253
     - +1.946
   * - SRAM read, bias maps (offsets 0.589 to 0.697 ns)
     - +1.842
     - +0.289
     - +1.904
   * - SRAM read, line buffers (offsets 0.537 to 0.632 ns)
     - +1.736
     - +0.183
     - +1.946
   * - ``mbist`` into the SRAM BIST pins
     - +2.665
     - +1.112
     - +0.154
   * - SRAM inputs, functional pins
     - +3.988
     - +2.435
     - +0.128
   * - lane arithmetic
     - +1.915
     - +0.362
     - +0.161
   * - CDS accumulate loop
     - +2.120
     - +0.567
     - +0.236
   * - output ports
     - +2.748
     - +1.195
     - +0.388
   * - from input ports
     - +1.895
     - +1.895
     - +0.506
   * - all other paths
     - +2.089
     - +0.536
     - +0.137

The ``bist`` mode reads the same as ``func`` in every class. By macro, the
worst read slack at 140 MHz is +0.183 ns (lane 1 channel 1) to +0.453 ns
(bias map 3). The functional and BIST clock arrivals of every port agree to
0.1 ps at both corners (own clock report, run record Layout of release
2.1).

Release 2.1
-----------

Commit 405a8c6, in a fresh clone beside the locked limits, with an empty
build folder and 8 threads. ``make`` ran from 15:26:59 to 15:45:12 UTC (18
minutes) and gave the same ``final.def`` (5c69589a…) and ``final.v``
(e4eb68be…) as the recorded runs, and a GDS equal to their GDS record by
record, time stamps aside (``scripts/gds_compare.py``). ``make signoff
SIGNOFF_FLAGS=--release`` then ran from 15:45 to 16:54 UTC: the sign-off
command on ``neva_fep2`` (28 minutes) and ``neva_fep140`` (29 minutes), one
after the other, and every own check, and exited 0:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=48.167 period_ns=8.6955 setup_slack_ns=1.7361 hold_slack_ns=0.12097 ...
   SIGNOFF PASS neva_fep2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=56.844 period_ns=7.1427 setup_slack_ns=0.18328 hold_slack_ns=0.12097 ...
   SIGNOFF PASS neva_fep140: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals the recorded runs' (``record`` 19 of 19 at each grade),
and mutants, coverage and the netlist simulation gave the same results.
The own checks passed as after the recorded runs: TopMetal2 spacing 0
violations; the grid check's peak is BIST at both grades (120.497 and
99.087 mW); every SRAM port's clock pins agree, and the copy with one BIST
clock pin on the late branch fails that port alone; utilization 50.8%; the
reset from X, the scan flush with gated capture (and its fault copy, which
fails as it must) and the pad ring against 1.1 pass.

Release 2.1.1
-------------

Commit 9c1e2a3, in a fresh clone beside the locked limits, with an empty
build folder and 8 threads. ``make`` ran from 20:15:57 to 20:33:17 UTC (17
minutes) and gave the ``final.def`` (5c69589a…) and ``final.v``
(e4eb68be…) of release 2.1 and the recorded runs, and the hand-off views of
both levels, each SDC and Liberty file naming release 2.1.1, its level and
its mode or corner. ``make signoff SIGNOFF_FLAGS=--release`` then ran from
20:33 to 21:44 UTC: the sign-off command on ``neva_fep2`` (33 minutes) and
``neva_fep140`` (29 minutes), one after the other, and every own check, and
exited 0:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=48.167 period_ns=8.6955 setup_slack_ns=1.7361 hold_slack_ns=0.12097 ...
   SIGNOFF PASS neva_fep2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=56.844 period_ns=7.1427 setup_slack_ns=0.18328 hold_slack_ns=0.12097 ...
   SIGNOFF PASS neva_fep140: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals the recorded runs' (``record`` 19 of 19 at each
grade). The own checks passed, with the clock report, its fault copy and
the utilization check now run in the router: TopMetal2 spacing 0
violations; the grid check's peak is BIST at both grades (120.497 and
99.087 mW); every SRAM port's clock pins agree, and the copy with one BIST
clock pin on the late branch fails that port alone (681.0 and 274.0 ps);
utilization 50.8%; the reset from X, the scan flush with gated capture
(and its fault copy, which fails as it must) and the pad ring against 1.1
pass. The views check passed for all six SDC files, each read by the
router as the project's constraints at its level's period, and its fault
copy with the 115 MHz period failed on ``clk`` as it must:

.. code-block:: text

   views neva_fep2 func: pass
   views neva_fep2 shift: pass
   views neva_fep2 bist: pass
   views neva_fep140 func: pass
   views neva_fep140 shift: pass
   views neva_fep140 bist: pass
   views neva_fep140 func: FAIL
   check-views-fault: the router reads other constraints from the copy than from the project's
   check-views-fault: the copy with the 115 MHz core period fails, as it must

The six SDC and six Liberty files of the release clone equal, byte for
byte, those built in the development checkout before the release commit
(run record Hand-off views of release 2.1.1).

Compare points left to simulation
---------------------------------

Sign-off's ``rtl`` check compares the final netlist with the RTL register
by register. On the 2.0 layout (recorded run) it passes with a note::

    PASS  rtl          7 of 7 items passed, 851 s
            note: not a full proof: 108 of 23693 compare points rest on 20000 random
            cycles (u_core.g_lane[0].u_lane.product_high[10],
            u_core.g_lane[0].u_lane.product_high[11],
            u_core.g_lane[0].u_lane.product_high[12] and 105 more)

and its registers item reads "7096 of 7204 registers' next states proved
equal to the RTL". The check's list of points that are not proved names
108 registers, all in the first stage of the lane multiplier and the same
54 bits in each of the two lanes. They are the middle bits of the three
partial products (20 by 8, 20 by 8 and 20 by 6 bits), and the check leaves
them to its 64 random runs of 20,000 cycles, as it does for a restructured
multiplier. The other bits of these registers are proved.
``product_low[7:0]`` and ``product_high[25:21]`` are read by nothing, and
synthesis removes them.

.. list-table::
   :header-rows: 1

   * - Register, each lane
     - Bits left to simulation
     - Count
   * - ``product_low``
     - 8 to 26
     - 19
   * - ``product_middle``
     - 6 to 26
     - 21
   * - ``product_high``
     - 7 to 20
     - 14

We ran the project's own equivalence runs on the 2.0 netlists, with
``scan_en`` and ``test_mode`` held at 0 as in sign-off. ``make
equivalence`` proved the synthesis netlist (the one that sign-off's
``equiv`` check reads) and the final netlist (``final.v``, dd28e73c…)
equal to the RTL, with no compare point left open. The product registers
keep their RTL names through synthesis and layout, and the data input of
each one is a compare point of these runs. The checker matches registers
by name or behaviour rather than strictly one to one, and it lets the RTL
start in whichever state matches the netlist. It also proved the synthesis
netlist without synthesis's intermediate netlists as guides, so the proof
does not lean on them. To see that these points are really compared, we
swapped two inputs of the gate in front of lane 0's ``product_high[15]``
in a copy of the synthesis netlist. That run ended without an answer after
7 minutes, naming the data input of that register as the one point that
differs, and the make rule fails on it.

``make equivalence-1.1`` compares registers strictly one to one. Its job
for release 2.0 proves the RTL equal to synthesis's generic gates with
every register paired (7,212), the product bits among them, and the job
between the releases pairs them with 1.1's, whose multiplier lines are the
same.

.. list-table::
   :header-rows: 1

   * - Run
     - Compared
     - Product registers
     - Time
   * - sign-off ``rtl``
     - final netlist with the RTL
     - 108 bits on random cycles only
     - 851 s
   * - sign-off ``equiv``
     - final netlist with the synthesis netlist
     - proved, 7,178 of 7,178 registers
     - 181 s
   * - ``make equivalence``, synthesis netlist
     - with the RTL
     - proved, nothing open
     - 4 s
   * - ``make equivalence``, final netlist
     - with the RTL
     - proved, nothing open
     - 5 s
   * - ``make equivalence-1.1``, 2.0 job
     - RTL with generic gates, one to one
     - proved
     - 2 s
   * - copy with one gate changed
     - with the RTL
     - ``product_high[15]`` of lane 0 differs, run fails
     - 420 s

So the project's own runs prove the 108 points, twice over. The final netlist is proved
equal to the RTL directly, and through the synthesis netlist, which our run
ties to the RTL and sign-off's ``equiv`` ties to the final netlist register
by register. What stays open is narrow. Every proof holds in functional
mode only (``scan_en`` and ``test_mode`` at 0), as sign-off's does. These
bits are paired strictly one to one between the RTL and synthesis's generic
gates and between the synthesis and final netlists, but from the RTL to a
mapped netlist the checker matches registers its own way. Sign-off's
``rtl`` check cannot take our proof, so its note will stay in every run of
this layout.
