Glitch power of the flood
=========================

Every activity of the power-grid check came from zero-delay simulations, in
which a net changes at most once a time step and no glitch is seen. The
flood is therefore simulated a second time with the delays of the routed
chip, over the same window with the same stimulus, and ``make
check-power-grid`` analyses this timed activity as a fourth workload
(``flood_timed``) beside the zero-delay flood, scan shift and BIST. Both
flood activities must pass the drop and current density limits, and the
flood's figure in the peak line is the larger of the two.

The timed flood adds 0.66 mW (3.0%) to the core at 115 MHz and 0.72 mW
(2.8%) at 140 MHz. Nearly all of it is in the two lanes. The worst drop
grows by at most 0.07 mV and the worst current density not at all.

How the timed flood runs
------------------------

``scripts/activity_run.py --workload flood_timed`` takes the window and the
plusargs from the zero-delay flood's ``activity.json`` and runs the main
testbench once on ``final.v``, from the window's start to its end. It reads
the kit's cell models and the kit's SRAM models with their specify blocks
on, and the SDF of the fast corner is annotated on the chip with its
minimum delays, since the grid check's power is that of the fast corner.
The timing checks only report. A violation is written to ``window.tchk``
and leaves no X in the activity. The script fails unless every cell of the
SDF was matched without a parse error, the report holds as many rows as the
simulator counted, and the zero-delay run was of the same netlist and clk
period. It records, without failing:

- the timing check violations by cell and check,
- the toggles on the chip's nets against the zero-delay run,
- the SRAM accesses against the zero-delay run,
- any ``BENCH FAIL`` line before the window's end.

The SRAM power needs no change for the kit's models. The harness in
``tests/activity/sram_access.sv`` is bound by module name and reads only the
macro's ports, which the kit's models declare alike, and
``scripts/activity_sram.py`` takes its counts and the toggles of the nets on
the macro pins. The kit's models write no nets inside the macro to the
activity file, which nothing reads.

The grid check writes each analysis' instance powers to ``instances.tsv``
in the format of sign-off's file. ``scripts/glitch_power.py`` groups both
floods by the groups of ``make power-record`` and writes ``glitch.tsv`` in
the grade's folder. It fails when the two runs differ in window, plusargs,
netlist or period, or when either flood fails a limit.

Run
---

``make check-power-grid`` with ``LAYOUT_DIR`` on the 2.1 layout
(``final.def`` sha256 5c69589a…, ``final.v`` e4eb68be…), at commit b63b054
with the changes of this record, sign-off's power folders of both grades,
and ``POWER_SDF`` set to a development copy of the edited fast-corner SDF
(sha256 87e76b572678fddf), in which every SRAM has its read path from the
BIST clock pins. The simulator matched all 35,041 cells, annotated every
instance whole and applied every timing check. It left the 25 wires from
the output pads to the ports without delay.

An earlier run of the same commit took the SDF before that edit (sha256
dbe9567e187d0aba), in which the kit's model changes a macro's data output
1.0 ns after the clock. It gave the same toggle counts and violations, and
every figure below to its last digit. Only the registers that take the SRAM
data changed their power, in the sixth digit. Two runs of the 115 MHz window on one thread with
that SDF gave the same activity and violations, byte for byte.

The check ran again on commit 4864d16 with the SDF that ``make views``
writes (sha256 f6a161d70defd680), which the timer wrote with the
constraints' driving cells and loads, from 02:01 to 02:20 UTC with both
grades side by side. It gave a timed flood of 22.788 mW at 115 MHz and
26.403 mW at 140 MHz in the core, against 22.790 and 26.404 mW below, with
the same drops and densities, and 273 and 334 violations:

.. code-block:: text

   peak 140 MHz: BIST (flood 25.684 mW, timed 26.403 mW, scan shift 31.494 mW, BIST 120.497 mW, each checked at 1.25 x)
   peak 115 MHz: BIST (flood 22.130 mW, timed 22.788 mW, scan shift 31.494 mW, BIST 99.087 mW, each checked at 1.25 x)

Figures by group
----------------

The zero-delay core power equals that of the release (run record Power of
release 2.1 at both speed grades, section Own power-grid check at both
grades). Pads are outside the core and the grid model.

.. list-table:: Flood power at the fast corner, zero-delay against timed activity (mW)
   :header-rows: 1

   * - Group
     - 115 MHz zero-delay
     - 115 MHz timed
     - Difference
     - 140 MHz zero-delay
     - 140 MHz timed
     - Difference
   * - clock network
     - 7.361
     - 7.360
     - -0.001
     - 8.799
     - 8.799
     - 0.000
   * - sequential
     - 11.158
     - 11.541
     - +0.383 (+3.4%)
     - 12.994
     - 13.399
     - +0.406 (+3.1%)
   * - combinational
     - 1.524
     - 1.800
     - +0.277 (+18.2%)
     - 1.580
     - 1.896
     - +0.316 (+20.0%)
   * - SRAM
     - 2.087
     - 2.087
     - 0.000
     - 2.311
     - 2.310
     - -0.002
   * - core
     - 22.130
     - 22.790
     - +0.660 (+3.0%)
     - 25.684
     - 26.404
     - +0.720 (+2.8%)
   * - pads
     - 30.855
     - 30.825
     - -0.031
     - 36.703
     - 36.670
     - -0.033
   * - total
     - 52.985
     - 53.614
     - +0.629 (+1.2%)
     - 62.387
     - 63.074
     - +0.687 (+1.1%)

The timed run toggles the chip's nets 11.6% more often at 115 MHz
(76,351,793 against 68,395,549) and 11.8% more at 140 MHz. Lane 0 and lane 1
take 0.58 of the 0.66 mW at 115 MHz and 0.63 of the 0.72 mW at 140 MHz,
with the event port and the ingress most of the rest. The sequential group
grows by the internal power of glitches at the registers' data pins. Half
of the combinational growth is switching and half internal power.

The clock network is the same in both. Above the gates the analysis gives
every pin the clock definitions' activity in either run, and below them the
simulated gated branches toggle as often as at zero delay.

Grid figures
------------

Drops and shares are at 1.25 x, as the check runs. The worst current in
every flood analysis is a VDD Metal1 rail by the clock tree's trunk at (1278.2,
1100.0) um.

.. list-table:: Flood at 1.25 x, zero-delay and timed
   :header-rows: 1

   * - Grade and activity
     - Core power at 1.25 x
     - Drop VDD / VSS
     - Worst density VDD / VSS
     - Verdict
   * - 115 MHz, zero-delay
     - 27.66 mW
     - 3.67 / 2.51 mV (0.28% / 0.19%)
     - 22.0% / 17.8% (Metal1)
     - pass
   * - 115 MHz, timed
     - 28.49 mW
     - 3.73 / 2.56 mV (0.28% / 0.19%)
     - 22.0% / 17.8% (Metal1)
     - pass
   * - 140 MHz, zero-delay
     - 32.11 mW
     - 4.37 / 2.98 mV (0.33% / 0.23%)
     - 26.7% / 21.6% (Metal1)
     - pass
   * - 140 MHz, timed
     - 33.01 mW
     - 4.44 / 3.04 mV (0.34% / 0.23%)
     - 26.7% / 21.6% (Metal1)
     - pass

The limits are 2% of 1.32 V and 70% of the DC limit, so the larger figures
pass with the same room as before. BIST stays the peak at both grades:

.. code-block:: text

   peak 140 MHz: BIST (flood 25.684 mW, timed 26.404 mW, scan shift 31.494 mW, BIST 120.497 mW, each checked at 1.25 x)
   peak 115 MHz: BIST (flood 22.130 mW, timed 22.790 mW, scan shift 31.494 mW, BIST 99.087 mW, each checked at 1.25 x)

What the timed run reported
---------------------------

Every violation is a setup check of a scan flop (``sg13g2_sdfrbpq_1``).
They are listed here and not judged.

.. list-table::
   :header-rows: 1

   * - Flops
     - 115 MHz
     - 140 MHz
   * - first flops of ``u_adc.u_read_sync``, bits 0 to 3
     - 125
     - 166
   * - first flops of ``u_ingress.u_write_sync``, bits 0 to 3
     - 132
     - 160
   * - first flop of ``u_regs.u_request_sync``
     - 1
     - 0
   * - ``g_lane[1].u_lane.event_buffer[4][16]``
     - 5
     - 6
   * - ``u_evt.next_word[25]``
     - 7
     - 6
   * - ``g_lane[1].u_lane.difference[9]``
     - 0
     - 1
   * - ``g_lane[1].u_lane.g_channel[2].center[23]``
     - 0
     - 1
   * - all
     - 270
     - 340

``scripts/timed_check.py`` with ``tests/timed/exempt.tsv`` counts the
synchronizer flops among the exempt rows. The other flops fail at their
``SCD`` pins, which are scan links between clock domains. The list exempts
these only while the run's monitor sees ``scan_en`` low, and the activity
run carries no monitor, so the checker fails it on that, on the missing
ingress monitor and on the missing ``rst_n`` release line. No row needs to
be added to the list for these violations.

The SRAMs were accessed 13,549 times in the window at 115 MHz, as at zero
delay, with one FIFO write fewer and one read more. At 140 MHz the FIFO took
6 writes and 5 reads fewer than at zero delay (15,031 accesses against
15,042). We have not traced this.

Two ``BENCH FAIL`` lines come at 114 and 117 ns, before the window. The
bench checks the outputs from 1 ns after ``rst_n`` falls, and the delayed
reset has not reached them by then.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - 140 MHz
     - 115 MHz
   * - three zero-delay simulations, side by side
     - 51 s, in the stopped start
     - 34 s
   * - timed flood, one thread
     - 11.2 min (670 s simulated)
     - 8.8 min (528 s simulated)
   * - four grid analyses, side by side
     - 2.9 min
     - 2.7 min
   * - density and groups
     - 0.5 min
     - 0.4 min

The run with the edited SDF took 27.1 minutes. Its 140 MHz grade reused
the zero-delay simulations of a stopped start of the same commit, and its
115 MHz grade took 12.5 minutes whole. The run with the earlier SDF, all
simulations included, took 36.9 minutes while the machine was busier (15.8
minutes for the 140 MHz timed flood). A run of the 115 MHz window on four
threads was stopped after 12 minutes with one core busy, so the timed flood
takes one thread like the other simulations.

Checks of the checks
--------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - SDF annotated on ``neva_fep_tb`` instead of the chip
     - ``the SDF was not taken whole``, 1 of 35,041 cells matched, exit 1
   * - SDF annotated on a scope that is not in the design
     - the simulator stops at once, exit 1
   * - zero-delay record with another netlist checksum
     - ``was simulated on another netlist``, exit 1
   * - 140 MHz zero-delay record with ``design.json``
     - ``ran clk at 7.1427 ns, design.json at 8.6955 ns``, exit 1
   * - ``glitch_power.py`` with a timed run of another window
     - ``the timed flood has from_ns 2000.0, the zero-delay flood 301313.0``,
       exit 1
   * - ``glitch_power.py`` with a VDD rail marked failed in the timed folder
     - ``FAIL (zero-delay pass, timed FAIL)``, exit 1

The first two ran on a window of 2,000 to 3,000 ns. The same short run with
the SDF on the chip passed and wrote its activity.

Not covered
-----------

- The SDF is a development copy. Once ``make views`` writes
  ``build/views/neva_fep_fast.sdf``, the default ``POWER_SDF``, the check
  runs the timed flood again, since the SDF's checksum is among its inputs.
- Only the flood is timed. Scan shift and BIST keep their zero-delay
  activity, and sign-off's power is zero-delay too.
- Only the fast corner's minimum delays were run. Longer delays spread the
  arrivals further and may glitch more.
- Every pulse that the simulator's delay model lets through counts as a
  full swing. Narrow pulses, which a real gate passes only in part, were not
  compared with a circuit simulation.
- The timing check violations are counted here, not judged, and the FIFO's
  few accesses that differ from the zero-delay run were not traced.
