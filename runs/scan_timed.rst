Timed scan flush and gated capture
==================================

The scan flush and gated capture of ``scan-sim-final`` was run again on
the final netlist of the 2.1 layout (``final.v`` sha256 e4eb68be…,
``scan_chains.txt`` 5d3accc1…), now with the kit's cell and pad models
with their specify blocks and timing checks, and an SDF of the routed chip.
The SDFs were development copies of the edited delay views,
``neva_fep_slow.sdf`` (2d6e3abb…) read at its max values and
``neva_fep_fast.sdf`` (87e76b57…) read at its min values. Each corner ran
with the capture at both grades' core periods, so ``make scan-timed`` makes
four runs, and each of them runs the fault copy of ``scan-sim-final`` as
well. The chains shift at 40 ns, the period of the shift constraints.

The bench now starts with ``rst_n`` low for four clocks and releases it on
a falling edge. Violations before that release are the all-X start and are
not counted. Inputs change and outputs are read on the falling edge, 20 ns
from either rising edge, as in the zero-delay run.

Capture at the grade's period
-----------------------------

At zero delay ``scan_en`` falls half a period before the one capture edge.
That does not carry over to a timed run, because ``scan_en`` reaches its
pins through a long tree with hold buffers at its root. From the SDFs,
measured from the ``scan_en`` pad (``clk`` from its pad for the last row):

.. list-table::
   :header-rows: 1

   * - Pins
     - Slow (ns)
     - Fast (ns)
   * - SCE of the 7,178 scan flops
     - 2.47 to 10.10
     - 1.06 to 4.18
   * - SCE of the 162 clock gates
     - 3.78 to 8.73
     - 1.59 to 3.62
   * - the 28 SRAM enables
     - 4.02 to 9.25
     - 1.67 to 3.81
   * - CLK of the scan flops, from ``clk``
     - 1.59 to 2.43
     - 0.67 to 0.99

A trial with the zero-delay waveform at a 10 ns clock (the first,
unedited slow SDF) gave 307 setup violations on the SCE pins of scan flops,
6 on clock gates and 18 on SRAM enables at the capture edge, all from
``scan_en`` arriving late. A single capture edge one grade period after the
last shift edge would need ``scan_en`` to change between those two edges
at every flop. At the slow corner the spread of its arrival (7.6 ns) and
of the clock's (0.8 ns) leaves no room for that at 7.1427 ns and almost
none at 8.6955 ns, whatever time the tester picks.

So ``scan_en`` falls 20 ns before a first capture edge, which comes one
shift period after the last shift edge, and a second capture edge follows
one grade period later, with ``scan_en`` still low. ``scan_en`` rises
20 ns after the second edge. The first edge is checked as at zero delay:
the gates that the loaded chain state closes must hold their banks and the
open ones must take D. The second is the capture at speed, launched by the
first. Its closed banks must keep what the first edge left and its open
banks must take D, read at each flop's own clock edge on the nets that the
kit's model samples. The unload then shows the result of the second edge.

Static timing of test mode at the core period agrees that the second edge
has room. The router, with the shift constraints at 7.1427 ns and the slow
SPEF, finds no failing endpoint among the 15,619 reached from registers,
other than the 22 output ports, which the tester strobes at the shift rate.
The smallest register slack is +0.213 ns, into the line buffers' ``dout``
registers from the SRAM read path, which the stand-ins do not exercise.

SRAM enables after ``scan_en``
------------------------------

The gated SRAM enables fall well after ``scan_en`` rises, so the bench
counts enable edges only from the largest annotated delay from ``scan_en``
to an enable pin. ``scripts/sdf_longest.py`` takes it from the run's own
SDF at the values the run reads:

.. code-block:: text

   9.2529 ns from scan_en to u_core.g_bias[3].u_bias.u_ram.u_ram.A_MEN, 28 end pins reached
   3.8120 ns from scan_en to u_core.g_bias[3].u_bias.u_ram.u_ram.A_MEN, 28 end pins reached

A separate walk of the same files over the netlist's cone from ``scan_en``
gave the same two figures. The next SRAM clock edge comes 20 ns after
``scan_en`` rises, so no edge that counts is left out.

SRAMs
-----

The SRAMs are the bench's stand-ins, as at zero delay, because the kit's
model reads X until it has been read once. The simulator times a macro
without a specify block at its pins from the SDF, but in the edited SDF
every setup and hold of an SRAM pin is conditioned on a net of the kit's
model (such as ``A_W_ACCESS``), which the stand-ins lack. Only the 28
clock widths apply, and 8,512 of the SRAMs' 8,540 checks do not. SRAM
timing in shift is not covered by this row. The annotation check of each
run accepts exactly those 8,512 and fails on any other check, cell or path
left out:

.. code-block:: text

   annotation: 124079 of 132591 timing checks applied, 8512 of the 8540 on the SRAM stand-ins not

Results
-------

All four runs pass the bench's checks with the same figures, and the
simulator reported no timing check violation in any of them, at either
edge or in shift. From the slow run at 140 MHz:

.. code-block:: text

   shift period 40.0000 ns, second capture 7.1427 ns after the first, SRAM enables counted from 9.2529 ns after scan_en rises
   capture: 162 clock gates, 55 open with 2235 flops, 107 closed by their enable logic from the chain state with 3336 flops, 1598 of them with data unlike their state; 0 gates with enable logic beyond the chains, 0 gated clock loads off the chains
   capture at speed, 7.1427 ns after the first: 48 gates open with 2003 flops, 114 closed with 3568 flops, 1573 of them with data unlike their state
   scan_shift_sim: pass, 8 chains of 897 to 898 flops, gated capture held, sram enables held, exit 0, log build/scan_timed/slow_140/scan_shift.log

.. list-table::
   :header-rows: 1

   * - Run
     - Capture edges (ns)
     - Flush errors
     - Enable edges, unknown
     - Timing violations
     - Fault copy
     - Time (s), run and copy
   * - slow, 115 MHz
     - 108,820 and 108,828.6955
     - 0
     - 0, 0
     - 0
     - fails
     - 262 and 277
   * - slow, 140 MHz
     - 108,820 and 108,827.1427
     - 0
     - 0, 0
     - 0
     - fails
     - 269 and 259
   * - fast, 115 MHz
     - 108,820 and 108,828.6955
     - 0
     - 0, 0
     - 0
     - fails
     - 262 and 263
   * - fast, 140 MHz
     - 108,820 and 108,827.1427
     - 0
     - 0, 0
     - 0
     - fails
     - 269 and 260

The times are for two threads, with two runs side by side, so
``make scan-timed`` takes about 18 minutes run that way (``make -j2
scan-timed SCAN_TIMED_THREADS=2``). The zero-delay ``scan-sim-final``
and the placed-netlist run of CI give the same verdicts and counts as
before these changes.

Checks of the checks
--------------------

- The fault copy, with the test enable of
  ``u_core.g_lane[0].u_lane.g_channel[3].u_window_gate.u_cell`` tied high,
  fails in all four runs: its bank loads at the first edge (54 hold
  errors and a latch error) and again at the second (38 and 1).
- A slow run with the second edge 4 ns after the first passes the bench's
  own checks and fails on timing: one setup violation on the D pin of
  ``u_core.g_lane[1].u_lane.not_smaller[7]``, short by 6.3 ps, which the
  exemption check reports as not exempt. An earlier version of the probes
  read D at the CLK pin and reported a capture error without a violation
  on ``not_smaller[2]``. Its hold limits on D are negative (down to
  -0.2455 ns), so D may take its next value shortly before the CLK pin's
  edge. The probes now read the nets that the model samples, and the error
  is gone.
- A slow run at 7.1427 ns that counts enable edges from the time step in
  which ``scan_en`` rises, as at zero delay, counts 21 edges on 21 of the
  28 pins and fails.
- Logs with one timing check less applied, or without the timing checks'
  count, fail the annotation check.

Open points
-----------

- The SDFs were development copies. The runs are to be repeated on
  ``neva_fep_slow.sdf`` and ``neva_fep_fast.sdf`` of ``make views``.
- The typical corner was not run.
- The capture at speed covers the paths that the one pattern toggles, and
  none through an SRAM read.
- The exemption check found no violation to judge in any run. It still
  fails the four targets, because it asks for the ingress and ``scan_en``
  monitors of rows that hold in function and BIST mode only, and a run in
  shift mode starts neither. The targets pass once it asks only for the
  monitors of rows of the run's mode.
