Neva-FEP releases
=================

Every Neva-FEP release has the die, pad ring and pin order of the first.
Release 1.1 changes 1.0 in metal only, 2.0 is a full-mask respin of 1.1 for
lower power, and 2.1 signs the chip of 2.0 off at a second speed grade on a
new layout. Releases 2.1.1 and 2.1.2 keep that layout and add hand-off
views and timed simulations. Releases 2.2 and 2.3 mend processing faults
of all earlier releases, each on a new layout in the same floorplan. Each
release is a commit from which ``make release-build`` still rebuilds its
``final.def`` (section Rebuilding a release).

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Change
   * - 2.3
     - bf4d86b layout, 2a5f8e8 sign-off (recorded runs; no release run yet)
     - a hot-pixel entry rewritten in use acts as one word, and the
       simulation checks are off from the first scan shift edge until reset
   * - 2.2
     - afc6016 (recorded runs; no release run yet)
     - marks of one-period steps in step order, event centers saturated at
       row 1023 and column 511, the lane's checks off in scan shift, and a
       bound on the path to the SRAMs' ``BIST_EN`` pins
   * - 2.1.2
     - ed27e8c
     - delay views of the routed chip, and the final netlist simulated with
       them and the kit's models
   * - 2.1.1
     - 9c1e2a3
     - hand-off constraints and timing models for each speed grade
   * - 2.1
     - 405a8c6
     - the chip of 2.0 at 115 and 140 MHz on one layout
   * - 2.0
     - b508794
     - clock gates, reset trees and a clock tree built for power
   * - 1.1
     - 172f076
     - SRAM enables held low in scan shift, by a metal-only ECO
   * - 1.0
     - c2471d0
     - the first release

Release 2.3
-----------

Release 2.3 changes the RTL in two points and is laid out anew in the
floorplan of 2.1, with the flow and settings of 2.2:

- ``regs`` takes each hot-pixel entry's position match and channel from
  the same value of the entry. In every earlier release a word written
  into an entry in use, in the cycle in which the old word matched,
  masked the new entry's channel at the old entry's row and column for
  that pixel, a pixel that neither word names.
- The simulation checks of the lane and of ``evt_tx`` are held off from
  the first scan shift edge until the next reset, so a capture cycle
  between shifts no longer stops a simulation. This changes no netlist.

The tests of each change, failing before it and passing after it, are the
regs bench and the capture cycles of the lane bench and of the new
``evt_tx`` bench, each with a fault copy of the 2.2 RTL. The equivalence
runs with 1.1 and 2.0 take those releases' RTL with all three function
changes of 2.2 and 2.3 patched in.

Release 2.3 is the layout of commit bf4d86b (``final.def`` 95804de7…,
``final.v`` 95bf7ac7…), built by ``make`` in a fresh clone beside the
locked limits and signed off there at commit 2a5f8e8, on the same layout,
by recorded runs at both grades with every own check (run record Sign-off
runs, section Release 2.3, recorded runs). No release run from a fresh
clone against these records has been made, and ``make/releases.txt`` does
not list 2.3 yet. The runs are recorded in Release 2.3: hot-pixel entry
as one word, checks held off after shift, and in Sign-off runs.

Release 2.2
-----------

Release 2.2 changes the RTL for the first time since 2.1 and is laid out
anew in the floorplan of 2.1:

- Ingress sends the marks of each sequencer step in a cycle of its own,
  in the order the steps began, from a queue of four steps. Every earlier
  release sent the marks of one-period steps that began while one sample
  set was read in one cycle, which could lose a row (a frame mark followed
  by a row mark) or a column step (a row mark followed by an empty pixel).
- The lane saturates an event center's row and column by itself. Every
  earlier release reported a center from row 1023 or column 511 on one row
  or column back.
- The lane's simulation checks are held off in scan shift, which changes
  no netlist.
- The path from ``mbist`` to the SRAMs' ``BIST_EN`` pins, which the macro
  views leave without a check, is bounded at one clk period less 1 ns in
  ``bist`` mode.
- The SRAM clock branches tap only tree nets below the fanout limit. The
  first layout of the new RTL had put two branches on one leaf and failed
  sign-off's fanout check.

Each mark step now costs one cycle of the sample stream, so at 115 MHz at
most five one-period mark steps may follow each other (Neva-FEP interface,
section Tags and marks). The tests of each change, failing before it and
passing after it, are the locked testbench's saturated-rows frame, the
lane bench's saturation frame and scan phase, and the unit bench of
ingress with its fault copies. The equivalence runs with 1.1 and 2.0 take
those releases' RTL with the two function changes patched in.

Release 2.2 is the layout of commit afc6016 (``final.def`` 49d6440b…,
``final.v`` 7ba05a52…), built by ``make`` in a fresh clone beside the
locked limits and signed off there by recorded runs at both grades with
every own check (run record Sign-off runs, section Release 2.2, recorded
runs). No release run from a fresh clone against these records has been
made, and ``make/releases.txt`` does not list 2.2 yet. The runs are
recorded in Release 2.2: mark order, center saturation and the BIST_EN
bound, and in Sign-off runs.

Release 2.1.2
-------------

Every netlist simulation up to 2.1.1 ran at zero delay with the project's
own SRAM models. Release 2.1.2 keeps the 2.1 layout (``final.def``
5c69589a) and adds the part of a tapeout review that static timing does
not cover, simulations of the final netlist with the routed chip's delays
and the kit's cell, pad and SRAM models:

- ``neva_fep_{slow,typ,fast}.sdf`` in ``build/views/``, written by the
  router with every arc of every cell, and edited by
  ``scripts/sdf_edit.py`` from the table ``scripts/sdf_rewrites.tsv`` for
  the kit's SRAM models: a read path from each BIST clock pin, which the
  kit's Liberty leaves out and its model keeps at 1.0 ns, and each check's
  condition as the model's specify block has it. ``make check-annotation``
  holds each file to the netlist, to the simulator's summary and, for
  every SRAM, to its model's specify block. Its fault twin fails on a
  file without one read path.
- ``make timed-bist`` and ``make timed-function``: the bench's ``bist``
  and ``workload`` runs on the final netlist with the kit's models and
  timing checks, at 8.6955 and 7.1427 ns, slow and fast. Every violation
  must be exempt by ``tests/timed/exempt.tsv``, each row tied to a
  crossing and some held by the run's monitor (Neva-FEP specification,
  section Release 2.1.2). At 6.22 ns, between the read limit and the
  next path class, BIST fails at the read data capture flops and nowhere
  else (``make timed-bist-fault``). A copy that uses an ingress sample of
  changing data fails the monitor (``make timed-ingress-fault``).
- ``make reset-timed``: the releases of ``rst_n`` and of the soft reset
  swept in 50 ps steps at both grades and corners, with no X on any output
  or register after a release.
- ``make scan-timed``: the scan flush and gated capture of the final
  netlist with the slow and fast delays, the capture at both grades'
  periods.
- ``make sram-models``: the project's SRAM models and the kit's, on the
  same random pins, differ nowhere, and ``make bist-kit-models`` passes the
  ``bist`` run with the kit's models at both grades.
- ``make check-power-grid`` also runs the flood with the fast corner's
  delays. Glitches add 0.66 mW (3.0%) to the core at 115 MHz and 0.72 mW
  (2.8%) at 140 MHz, and both floods pass the drop and density limits.
- The clock report now fails on a register clock pin that no clock
  reaches, and ``make check-clocks-cut-fault`` shows it on a copy with one
  register's clock pin cut.

All are own checks of ``make signoff``. In the release run the own checks
took 54 minutes in all, and the whole sign-off 125 minutes.

Release 2.1.2 is commit ed27e8c. A fresh clone of it beside the locked
limits with an empty build folder gave the 2.1 ``final.def`` and every view
with ``make`` (29 minutes). ``make signoff SIGNOFF_FLAGS=--release`` then
gave ``SIGNOFF PASS neva_fep2: 30 passed`` and ``SIGNOFF PASS neva_fep140:
30 passed``, every figure equal to the recorded runs', with all 24 own
checks passing, the timed runs and their failing copies included (02:49 to
04:55 UTC on 27 December). The runs are recorded in:

- Timed simulations of release 2.1.2, for the delay views, exemptions,
  timed runs and their failing copies,
- Timed scan flush and gated capture,
- SRAM models against the kit's, and Memory BIST on the final netlist,
- Glitch power of the flood,
- Sign-off runs, section Release 2.1.2, for the release run and each own
  check's run time,
- Earlier releases rebuilt, section Release 2.1.2, commit ed27e8c.

Commits on main after ed27e8c cut no release and leave ``final.def``,
``final.v`` and the views as they are. They move the reading of the
simulator's own output into a reader under ``tools/``, add ``make
timed-ntc`` and its fault twin, which trace the simulator's infeasible
negative timing check solutions to the SRAM address pins and show the
checks there stricter than the SDF, and move this history and the table of
make targets out of the README (run record Timed simulations of release
2.1.2, sections Negative timing checks of the SRAMs and Checks run again).

Release 2.1.1
-------------

Release 2.1 handed off one set of SDC files that read the core period from
the environment behind an ``if`` and fell back to 115 MHz, and Liberty
views written at the flow's 140 MHz period, with no file naming its grade.
Release 2.1.1 keeps the 2.1 layout and writes the views by level:

- ``neva_fep2_{func,shift,bist}.sdc`` at 8.6955 ns and
  ``neva_fep140_{func,shift,bist}.sdc`` at 7.1427 ns, written by
  ``scripts/grade_sdc.tcl`` from the project's constraints, which stay one
  set with the core period as their variable. Each file is plain SDC and
  opens with its release, level and mode.
- ``neva_fep2_{slow,typ,fast}.lib`` and ``neva_fep140_{slow,typ,fast}.lib``,
  each written from its level's function-mode file in a router session of
  its own corner. The model written at the two periods differed only in
  the last digit of ``clk``'s pulse width and period checks (0.01 ps), but
  one set a grade keeps every view on its own constraints.
- GDS, LEF, netlist, SPEF, pad list and scan description are of the one
  layout and serve both grades.

``make check-views`` reads every SDC file with the final netlist in the
timer, holds each clock's period and edges and every maximum delay to the
specification (section Clocks, table Clocks of the hand-off constraints by
level), and compares the constraints that the timer reads with those it
reads from the project's constraints at the same period. Its fault twin
fails on a copy with the other grade's period, and both run in ``make
signoff``. ``make check-placeholders`` fails CI on any placeholder (a
name in capitals between two at signs) left in the README, ``doc/`` or
``runs/``.

Release 2.1.1 is commit 9c1e2a3. The runs are recorded in Hand-off views
of release 2.1.1, in Sign-off runs, section Release 2.1.1 (the release
run), and in Earlier releases rebuilt, section Release 2.1.1, commit
9c1e2a3.

Release 2.1
-----------

Release 2.1 is the chip of 2.0 at two speed grades on one layout:
``neva_fep2`` at 115 MHz, the drop-in part for 1.x and 2.0 boards with
every target as before, and ``neva_fep140`` at 140 MHz (core clock
7.1427 ns), where the event port carries 22% more packets and the flood
power goal is 63.8 mW. Synthesis and layout close at the fast grade. The
timing run of the 2.0 layout at 7.1429 ns missed in two classes, and each
was fixed at its cause:

- SRAM read data (FIFO -0.50, bias maps -0.38, line buffers -0.29 ns),
  with no logic between a macro's pins and its capture register. Each
  macro hangs on a clock branch of its own, early by a planned offset per
  class, and both clock pins of every port share that branch (Neva-FEP
  floorplan, section SRAM clock offsets). The registers that launch the
  SRAM inputs stay on the register tree.
- Lane arithmetic (overscan column, sum and mean, -0.53 to -0.28 ns).
  Three expressions were rewritten on the same registers and proved equal
  to the 2.0 RTL (``make equivalence-2.0``, in CI). The pixel multiplier
  and the CDS loop meet at the fast grade as they are (+0.36 and +0.57 ns).

The bench takes every length that depends on the core clock from the
period (Neva-FEP verification plan, section Timing derived from the clock
period) and is locked for 2.1. The constraints of both grades are one set
of SDC files with the core period as their one variable
(``CORE_PERIOD_NS``). ``signoff/neva_fep140.toml`` includes the locked
``signoff/neva_fep140.limits.toml`` and names ``design_140.json``, written
from ``design.json`` by ``scripts/design_grade.py`` and checked by ``make
check-design-140``. The own power-grid check runs flood and BIST at each
grade's period. The specification's section Host procedures gives the
flood table of each grade.

The 2.1 layout (commit 00c8719) was signed off at both grades by the
recorded runs of commit d95673e, ``SIGNOFF PASS neva_fep2: 29 passed`` at
115 MHz and ``SIGNOFF PASS neva_fep140: 29 passed`` at 140 MHz, with every
own check passing. Release 2.1 is commit 405a8c6. The runs are recorded
in:

- Layout of release 2.1, for the timing misses, the SRAM clock offsets as
  built and the experiments that were not kept,
- Power of release 2.1 at both speed grades,
- Sign-off runs, sections Release 2.0 with the bench of 2.1, Release 2.1,
  recorded runs, and Release 2.1 (the release run),
- The kit's extra DRC rules, section Runs to the end,
- Earlier releases rebuilt, section Release 2.1, commit 405a8c6.

Release 2.0
-----------

Release 1.1 spent a third of its core power in the clock network and a
third more at the clock pins of its registers. 3,446 of the 7,178
registers held their value through a feedback mux and were clocked on
every cycle, while only 68 clock gates existed. The power record of 1.1
(run record Power of release 1.1 by group, unit and enable bank) split the
flood power by group and unit and listed 400 enable banks with their
width, enable duty and a decision. In 2.0 every bank of four bits or more
sits behind a clock gate through the ``clock_gate`` wrapper, with its whole
1.1 load condition as the enable and ``scan_en`` as the test enable, 162
gates in all, and the lanes' 2,222 enable registers fell to 2. The reset
of each domain now reaches its registers through a placed buffer tree (4
levels, 1.2 ns) instead of the serial chain of 1.x (37 buffers deep,
5.8 ns), and the clock tree places each gate at the centre of its
registers, with wider leaf clusters and clock wire on Metal4 to TopMetal1.
Die, pad ring, SRAM placement, power grid, spare cells and scan chains are
those of 1.x.

.. list-table:: Flood power at the fast corner, sign-off, same workload window (mW)
   :header-rows: 1

   * - Group
     - 1.1
     - 2.0
   * - clock network
     - 11.56
     - 6.80
   * - sequential
     - 22.25
     - 11.08
   * - combinational
     - 1.48
     - 1.44
   * - SRAM
     - 0.24
     - 0.24
   * - pads
     - 28.32
     - 28.31
   * - total
     - 63.85
     - 47.88

The run record Power of release 2.0 gives the same split by unit and the
own check's figures for all three workloads. With the gates open in shift,
scan shift is now the peak of the own check (31.6 mW against 21.8 mW in
the flood), far inside the drop and current limits.

Function is kept. ``make equivalence-1.1`` proves the 2.0 RTL equal to the
folded 1.1 RTL (``reference/1.1``) with ``scan_en`` and ``test_mode`` at 0,
registers paired by name and each gate read as its bank's enable, and
fails when the overscan gate loses ``frame_update``. Release 2.0 was
signed off with the bench of 1.1, locked for it, which passed unchanged.
``tb/`` now holds the bench of 2.1. The scan simulation of the final
netlist adds one capture in which the chain state closes gates and their
banks must hold. ``make check-pins`` compares the pad ring and ports with
the 1.1 list.

Sign-off configuration ``signoff/neva_fep2.toml`` (``neva_fep2``) includes
the locked ``signoff/neva_fep2.limits.toml``, which holds the 1.x limits,
the flood workload and window and the power goal, and
``signoff/chip_2.toml``, the layout's part that both speed grades share.

Release 2.0 is commit b508794. The runs are recorded in:

- Layout of release 2.0, for the reset trees, the clock tree and the
  outline,
- Power of release 2.0,
- Sign-off runs, sections Release 2.0, recorded run, and Release 2.0 (the
  release run of commit b508794), and Compare points left to simulation,
- The kit's extra DRC rules, section Runs to the end,
- Earlier releases rebuilt, section Release 2.0, commit b508794.

Release 1.1
-----------

Release 1.1 (commit 172f076) is the 1.0 layout with every SRAM enable held
low while ``scan_en`` is high, made in metal only with 15 spare-cell gates.
A 1.0 chip loses its SRAM contents in scan shift (Neva-FEP specification,
section Release 1.1). The 1.1 change is folded into the 2.0 RTL, and its
ECO scripts live in the 1.1 commit. The runs are recorded in:

- Release 1.1 ECO, for the steps, the enable paths' timing and the mask
  comparison,
- Power grid on the 1.1 layout,
- Sign-off runs, sections Release 1.1, recorded run, and Release 1.1 (the
  release run),
- Earlier releases rebuilt, section Release 1.1, commit 172f076.

Release 1.0
-----------

Release 1.0 (commit c2471d0) is the first release. The runs that led to
it are recorded in:

- Trial synthesis, and Layout runs to the first clean route,
- Power grid: static drop and current density,
- Timing correlation between the flow and sign-off,
- Sign-off runs, from section First run to section Fourth run (recorded),
  the release layout, and section Release 1.0 (the release run),
- Earlier releases rebuilt, section Release 1.0, commit c2471d0, where its
  layout is rebuilt as the base of the 1.1 ECO.

Rebuilding a release
--------------------

Every release stays buildable from its release commit::

    make release-build VERSION=1.1     # exports 172f076, builds 1.0 and 1.1
    make release-build VERSION=1.0     # exports c2471d0
    make release-build VERSION=1.1 RELEASE_SIGNOFF=1   # also their sign-off
    make release-build VERSION=2.0     # exports b508794
    make release-build VERSION=2.1     # exports 405a8c6
    make release-build VERSION=2.1.1   # exports 9c1e2a3
    make release-build VERSION=2.1.2   # exports ed27e8c

The target exports the commit with ``git archive`` into
``build/release-VERSION/src``, runs ``make`` there with a build folder of
its own and compares every ``final.def`` with the sha256 in
``make/releases.txt``. Run for 1.1 it rebuilt both layouts byte for byte,
and for 2.0 and 2.1 their ``final.def``, with the tools installed today.
Run for 2.1.1 and 2.1.2 it rebuilt the same ``final.def`` from commits
9c1e2a3 and ed27e8c. It is not part of CI. The run record Earlier releases
rebuilt gives each run.
