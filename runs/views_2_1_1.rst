Hand-off views of release 2.1.1
===============================

Release 2.1 handed off one set of views. Its three SDC files were the
project's constraints with the shared files written in place, so they
still read the core period from ``CORE_PERIOD_NS`` behind an ``if`` and
fell back to 8.6955 ns without it. A timer that read them as they stood
timed the 140 MHz grade at 115 MHz. Its Liberty views were written at the
flow's period (7.1427 ns), and no file said which grade it served.
Release 2.1.1 keeps the layout of 2.1 (``final.def`` 5c69589a) and writes
the constraints and timing models once a level.

Constraints
-----------

``scripts/grade_sdc.tcl`` runs a mode's constraints in a Tcl interpreter
of its own at the level's period, with the clock trees built, and writes
each constraint command with its values as numbers. The object queries
stay as they stand in the constraints. The files have no variable, no
condition and no ``source``. ``make check-views`` reads each of the six
files with the final netlist in the router and holds them to the
specification's table of clocks by level. It also compares what the router
writes back (``write_sdc``) from the file with what it writes back from the
project's constraints at the same period. On the 2.1 layout, in the build
of 19:34 UTC with the files of this record's commit:

.. code-block:: text

   views neva_fep2 func: pass       maximum delays: 11, each the crossing bound 8.696 ns
   views neva_fep2 shift: pass      maximum delays: 2, each the crossing bound 8.696 ns
   views neva_fep2 bist: pass       maximum delays: 11, each the crossing bound 8.696 ns
   views neva_fep140 func: pass     maximum delays: 11, each the crossing bound 7.143 ns
   views neva_fep140 shift: pass    maximum delays: 2, each the crossing bound 7.143 ns
   views neva_fep140 bist: pass     maximum delays: 11, each the crossing bound 7.143 ns

and for each of the six, the router reads the same constraints as from the
project's at the level's period. The twelve crossings and inputs of the
function and BIST modes come back as 11 statements, because the router
writes ``frame_sync`` and ``rst_n`` into one.

``make check-views-fault`` copies ``neva_fep140_func.sdc`` with ``clk``
at 8.6955 ns. The copy fails on ``clk``, ``evt_clk``, ``ccd_clk`` and the
two forwarded clocks (for example ``period 8.6955 edges (0, 4.34775),
specification 7.1427 (0, 3.57135)``), and its constraints differ from the
project's. A copy of ``neva_fep2_func.sdc`` with an ``if`` line and a line
that reads ``$crossing_bound`` failed on both lines. A copy of the check's
own report checked against the other level failed on the five clocks and
on all 11 maximum delays.

The release run of commit 9c1e2a3 gave the same six passes and the same
fault result from a fresh clone (run record Sign-off runs, section Release
2.1.1).

Timing models
-------------

The chip's timing model was written from the 2.1 layout at both core
periods in function mode, one router session a corner, with the project's
constraints and ``CORE_PERIOD_NS`` at 8.6955 and at 7.1427 ns (sessions of
19:05 UTC), and the files were compared line by line. Each model has 100
timing groups: 46 clock-to-output, 23 setup and 19 hold arcs, and for
each of the clock inputs ``clk``, ``adc_clk`` and ``spi_sck`` a minimum
and a maximum clock tree path, a minimum pulse width and a minimum period.

.. list-table::
   :header-rows: 1

   * - Corner
     - Lines that differ
     - Values
   * - slow
     - none, the files are equal byte for byte
     - 
   * - typical
     - 1
     - minimum pulse width of ``clk``, rising, one slew: 0.38941 against
       0.38940 ns
   * - fast
     - 3
     - minimum pulse width of ``clk``, rising, one slew: 0.24285 against
       0.24286 ns; minimum period of ``clk``, rising and falling: 2.95860
       against 2.95859 ns

So the model does not depend on the period beyond the last printed digit
of ``clk``'s own checks, which differ by 0.01 ps. The views are still
written once a level and corner, each from its level's function-mode SDC,
so that every timing view comes from its own grade's constraints and
names it. Each of the six views of the 19:34 UTC build equals, byte for
byte apart from its first two lines and its library name, the model
written from the project's constraints at its level's period. The
``neva_fep140`` views are therefore those of the 2.1 release.

Not done
--------

- The views check compares clocks and maximum delays with the
  specification. Port delays, loads, case values and derates are covered
  only by the comparison with the project's constraints, not held to the
  specification's figures.
- The router's model writer leaves out path exceptions given with
  ``-through`` or ``-to`` and says the model may be too tight, as in
  earlier releases. The models cover function mode alone.
