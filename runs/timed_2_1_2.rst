Timed simulations of release 2.1.2
==================================

Until release 2.1.1 every netlist simulation ran at zero delay with the
project's own SRAM models. Release 2.1.2 keeps the layout of 2.1
(``final.def`` 5c69589a, ``final.v`` e4eb68be) and runs the final netlist
with its delays: the kit's cell, pad and SRAM models with their specify
blocks and timing checks, and an SDF of each corner. The figures below are
from the development build of 27 December (views at 00:33 UTC, runs from
00:35 to 02:00 UTC) on the files that the release commit holds, unless a
run names another; the release run of 2.1.2 repeats them (run record
Sign-off runs, section Release 2.1.2). The scan flush and capture have
their own record (Timed scan flush and gated capture), and so does the
timed flood of the power-grid check (Glitch power of the flood).

Delay views
-----------

The router writes one SDF for each corner from ``final.odb``, the
extracted SPEF of the corner, the corner's Liberty of cells, pads and SRAMs
and the project's function-mode constraints at the flow period (rule in
``tools/views.mk``). The constraints matter only through the board's
driving cell on the inputs and its 10 pF on the outputs, since delays do
not depend on the period, so one set serves both grades. The writer leaves
out the arcs that the constraints do not use, 7,268 reset and 607 test mux
arcs, unless it is asked to compute them, and the delay view asks for them.
The typical view reads the slow corner's SPEF, as the other typical views
do, because the kit's extraction has one model.

SDF rewrites
~~~~~~~~~~~~

The kit's SRAM Liberty and its Verilog models do not describe the same
arcs, so ``scripts/sdf_edit.py`` edits each file by the table
``scripts/sdf_rewrites.tsv``. The kit's files are read where they lie.

.. list-table::
   :header-rows: 1

   * - Rewrite
     - Macros
     - Entries a file
     - Why
   * - read path from ``A_BIST_CLK`` (and ``B_BIST_CLK``) to ``DOUT``
       with the values of ``A_CLK`` (``B_CLK``)
     - 1P port A, 2P ports A and B
     - 448
     - The model times ``DOUT`` from both clock pins of a port, the
       Liberty from the functional one. Without the entry the BIST path
       keeps the model's 1.0 ns, and since both pins of a port are on one
       net the read would come out in 1.0 ns, in function mode as well.
   * - condition ``A_MEN`` on the clock end of the ``MEN``, ``WEN`` and
       ``REN`` checks
     - every port, functional and BIST side
     - 8,512 conditions in all
     - as the model's ``$setuphold``
   * - condition ``A_RW_ACCESS`` on the clock end of the ``ADDR`` checks
     - every port and side
     -
     - as the model
   * - condition ``A_W_ACCESS`` on the clock end of the ``DIN`` and ``BM``
       checks
     - every port and side
     -
     - The Liberty conditions ``BM`` on ``A_RW_ACCESS``; the model on
       ``A_W_ACCESS``.
   * - interconnects to the bond pads dropped
     - the top
     - 51
     - The netlist leaves the bond pads out; each wire equals the one to
       the pad cell on the same net.

This writer puts no condition into the SRAM checks at all, rather than
the Liberty's condition on both ends. An unconditioned SDF check matches
the model's conditioned one, so the simulator applies every check either
way, and only the annotation check's comparison with the specify block
tells a condition left out (below).

Annotation
~~~~~~~~~~

``make check-annotation`` reads each SDF on the netlist alone and gives,
for each of the three corners:

.. code-block:: text

   instances: 35040 of the netlist's 36143 have timing in their models; 35040 are in the SDF
   srams: 13 instances; per model RM_IHPSG13_1P_512x32_c2_bm_bist 64 paths and 610 checks, RM_IHPSG13_2P_512x32_c2_bm_bist 128 paths and 1220 checks
   interconnects: 25 from output pads to the chip's ports left unapplied, the largest 0.0016 ns
   simulator: 35041 cells, 135482 paths, 132591 checks, 97159 interconnects applied
   check_annotation: pass (0 failures), build/views/neva_fep_slow.sdf

The simulator prints its coverage only when an instance is left partly
annotated or a path row at its default, so the check counts the SRAMs'
entries itself. The 25 unapplied wires run from the output pads to the
chip's own ports, where the simulator puts no delay.

The fault twin writes the slow SDF without the table's first BIST read
path: 12 macros lack 32 entries each, and the simulator's summary gives 12
of the 35,040 instances as partly annotated, with 12 path rows at their
default (its line is in the tools' log excerpts, section Timed
simulation). A trial with the ``DIN``/``BM`` condition row
left out instead was applied in full by the simulator (132,591 checks)
and failed only in the check's comparison with the specify block, on the
12 single-port macros.

Timing checks and exemptions
----------------------------

The simulator runs the checks report-only: a violation is written to the
run's report and does not make X, and ``scripts/timed_check.py`` judges
each one against ``tests/timed/exempt.tsv`` (Neva-FEP specification,
section Release 2.1.2). The report names the instance and the check but
not the pin, so the check takes the pin whose SDF limit equals the
reported one. Violations before the first release of ``rst_n`` are not
counted: every run starts from X, the bench releases ``rst_n`` at 213 ns,
and the 82 to 183 violations before it come from X settling in the
reset.

The kit's scan flop checks ``SCD`` against the clock without a condition
on ``SCE``. Twelve scan links join flops of different clocks, so in
function mode a flop such as ``u_core.g_lane[1].u_lane.event_buffer[4][16]``
reports setup violations at its ``SCD`` pin, which its ``SCE`` at 0 never
selects. These are exempt in function and BIST runs while the monitor
sees ``scan_en`` low. The ingress registers are exempt while the monitor
sees ``out_sample_valid`` low after every sample of changing data.

The bench's reset check
~~~~~~~~~~~~~~~~~~~~~~~

The locked bench checks the outputs 1 ns after ``rst_n`` falls. With
delays and from X, the outputs were still X at 114, 117 and 120 ns after a
fall at 113 ns at the slow corner, and the ``bist`` run failed with four
errors that were all of this check. The chip's largest annotated delay
from ``rst_n`` to an output is 18.93 ns at the slow corner and 7.96 ns at
the fast one (``scripts/sdf_longest.py``, through the pad, the reset
tree, a register's clear and the output pad into 10 pF). The timed runs
use a copy of the bench with ``tests/timed/bench_delays.patch``, which
starts the check that much later. Nothing else of the bench is changed.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - clk (ns)
     - Corner
     - Result
     - Violations after ``rst_n``
     - Not exempt
     - Wall time (s)
   * - ``bist``
     - 8.6955
     - slow
     - pass
     - 523
     - 0
     - 123
   * - ``bist``
     - 8.6955
     - fast
     - pass
     - 183
     - 0
     - 105
   * - ``bist``
     - 7.1427
     - slow
     - pass
     - 628
     - 0
     - 132
   * - ``bist``
     - 7.1427
     - fast
     - pass
     - 212
     - 0
     - 126
   * - ``workload``
     - 8.6955
     - slow
     - pass
     - 892
     - 0
     - 116
   * - ``workload``
     - 7.1427
     - slow
     - pass
     - 1,079
     - 0
     - 114
   * - ``workload``
     - 8.6955
     - fast
     - pass
     - 314
     - 0
     - 97

Every exempt violation of these runs is at the first flop of a FIFO
pointer synchronizer, of the SPI request synchronizer, or at the ``SCD``
pin of a scan link between domains (12 to 46 a run). No reset
synchronizer check and no ingress register was violated. The ingress
monitor saw 8 samples of changing data in the 115 MHz ``bist`` run at the
slow corner and none in the ``workload`` runs, and ``out_sample_valid``
was low after each.

Reset release
-------------

``make reset-timed`` runs ``tests/reset/reset_timed_tb.sv`` on the final
netlist at each grade's period with the slow and the fast SDF. The run
starts from X with ``rst_n`` low, starts the clocks 50 ns later, and then
sweeps in steps of 50 ps: the release of ``rst_n`` across one clk period
(174 releases at 115 MHz, 143 at 140 MHz), across one adc_clk period
(200), and the release of the soft reset across one adc_clk period (200,
with adc_clk restarted one step later against clk each time). Each release
is measured at the pins of its ``reset_sync``'s first flop, and the run
fails if a sweep leaves a gap wider than one step. After every release the
outputs are checked for X every 0.5 ns, and every one of the 7,340
register outputs of the netlist, listed from the Liberty by
``scripts/sequential_outputs.py``, is checked for X. The 416 registers
that load SRAM read data every cycle are checked in reset only, since an
unwritten word of the kit's model reads X, and the 45 unloaded spare
flops are left out.

The run logs every change of every reset source, and a data check of a
register whose own reset source was asserted over the whole check is not
judged: the kit's flop models check ``D`` whatever ``RESET_B`` says. Such
checks come from the asynchronous assertion, which moves the data of
registers that are already held.

.. list-table::
   :header-rows: 1

   * - Grade, corner
     - Releases
     - Violations
     - ``reset_sync`` recovery
     - Held in reset
     - Not exempt
     - Wall time (s)
   * - 115 MHz, slow
     - 574
     - 2,855
     - 2
     - 26
     - 0
     - 256
   * - 115 MHz, fast
     - 574
     - 992
     - 0
     - 8
     - 0
     - 232
   * - 140 MHz, slow
     - 543
     - 3,456
     - 6
     - 26
     - 0
     - 295
   * - 140 MHz, fast
     - 543
     - 1,225
     - 3
     - 10
     - 0
     - 261

No output and no checked register was X after any release. The rest of the
violations are at the first flops of the FIFO pointer synchronizers, the
soft reset acknowledge synchronizer, two ingress samples with
``out_sample_valid`` low after them, and scan links between domains. The
fault twin runs the ``rst_n`` sweep across clk on two copies: with
``u_regs.ctrl_stored[1]`` never reset the X check fails after each
release, and with ``u_clk_reset`` bypassed, so that the clk domain leaves
reset straight from ``rst_n``, the run fails on recovery violations at
clk-domain registers. The target passes only when both fail.

The step of 50 ps is wider than a ``reset_sync`` flop's recovery and
removal window (about 36 ps at the slow corner and 14 ps at the fast one),
so a sweep hits the window 0 to 2 times. The simulation has no
metastability, so a hit shows one of the two outcomes. The assertion of
``rst_n`` is not swept, and the sweep of ``rst_n`` across adc_clk leaves
the ADC domain in reset, because ``CTRL.soft_reset`` is 1 after ``rst_n``;
the soft reset sweep covers that release.

Failing runs
------------

BIST at the read limit
~~~~~~~~~~~~~~~~~~~~~~

The simulation times with the nominal SDF, without the constraints'
derate of 5% and clock uncertainty of 0.25 ns, so its limits lie below
sign-off's. The router at the slow corner with the 140 MHz BIST
constraints, derate and uncertainty taken off, gives the worst read data
slack at 7.1427 ns as +0.882 ns (``u_lb.dout[7]`` of lane 1, channel 1)
and the worst of every other endpoint as +0.969 ns (the lane product
``product_middle[27]``). The reads therefore fail below 6.26 ns and the
next class below 6.17 ns. ``make timed-bist-fault`` runs BIST at 6.22 ns:

.. code-block:: text

   pass  bist_demo_6.22            150 s  check FAIL at 109 endpoints, 109 of them read data capture flops; 3152 violations after rst_n, 2566 not exempt

The 2,566 violations are setup violations at ``u_fifo.dout_b`` and the
line buffers' ``u_lb.dout`` flops, and nowhere else. ``make
timed-function-fault`` runs ``workload`` at the same period and fails at
36 endpoints, all of them read data capture flops (976 violations at each
bit of ``u_fifo.dout_b``, one for each packet read), while its bench
passes with 976 packets. The bench itself
passes, because a report-only check leaves the late data in the flop. A
trial run at 6.25 ns failed in the same flops and also once at the clock
gate of an ADC FIFO entry, and runs at 6.40, 6.52 and 6.62 ns passed, with
the build's first SDF, written without the constraints.

Ingress exemption
~~~~~~~~~~~~~~~~~

``make timed-ingress-fault`` runs the 115 MHz ``bist`` run at the slow
corner with ``out_sample_valid`` forced high for the cycle after the first
sample of changing data, and passes only when the monitor fails:

.. code-block:: text

   TIMED ingress fault: out_sample_valid forced high at 244342.262 ns
   TIMED MONITOR ingress FAIL: 6 of 8 samples of changing data were used
   pass  ingress_fault             121 s  ingress monitor FAIL, check FAIL; 523 violations after rst_n, 0 not exempt

The bench itself passed that run. The exemption list was also seen to fail
on a copy in which one row names an instance that the netlist does not
have (``u_adc_ack_sink``): the row matches 0 instances, not 1.

Negative timing checks of the SRAMs
-----------------------------------

The kit's SRAM models check every input with ``$setuphold`` on delayed
copies of the clock and the pin (``A_CLK_DELAY``, ``A_ADDR_DELAY`` and so
on), and the memory core reads the delayed copies. Where a limit is
negative, the simulator delays these copies so that each check window
becomes positive, as IEEE 1800 section 31.9 describes. Its summary of the
slow SDF gives 13 infeasible solutions, and those of the typical and fast
SDF give none.

The 13 are the 13 macros, and in each of them the address pins. A rising
and a falling change of one address bit share one delayed net, so one
delay against the clock must fall inside both windows. At the slow corner
the address setup limits run from -0.768 to -0.363 ns and the holds from
0.470 to 0.884 ns, and for most bits the two windows do not meet. Bit 0
of ``A_ADDR`` of ``u_core.g_bias[0].u_bias.u_ram.u_ram`` must stay stable
from 0.636 to 0.747 ns after the clock for a rising change and from 0.519
to 0.622 ns for a falling one. ``scripts/ntc_probe.py`` counts such bits
in every macro: 244 of the 252 address bits of the chip (7 to 9 on each
port side) at the slow corner and none at the typical and fast corners.
The windows of every data, mask and enable pin meet.

``make timed-ntc`` (27 December, 08:18 UTC, on the SDF files of the
release, with the scripts of commit 30199df) puts one macro of each kind
alone in a small bench
with its own SDF entries (``u_core.g_bias[0].u_bias.u_ram.u_ram`` and
``u_core.u_fifo.u_ram``) and moves each address bit of every port and
side, and ``DIN[0]`` as a control, once in a read and once in a write
cycle: 10 ps before and after the window opens and 10 ps before and after
it closes. A read shows which address the model used, and a write is read
back from both addresses. Each change is flagged or not, and a change
outside the window must give the value that the SDF says, the new address
before the window and the old one after it.

.. list-table::
   :header-rows: 1

   * - Macro, corner
     - Changes
     - As the SDF says
     - Flagged outside a window
     - Inside a window and not flagged
   * - 1P, slow
     - 304
     - 232
     - 72
     - 0
   * - 2P, slow
     - 608
     - 468
     - 140
     - 0
   * - 1P, fast
     - 304
     - 304
     - 0
     - 0
   * - 2P, fast
     - 608
     - 608
     - 0
     - 0

At the slow corner the report gives every flagged address setup with a
limit of 0, and every address hold with the SDF's own value:

.. code-block:: text

   A_ADDR         posedge  SETUP  applied 0.0000 to 0.0000, SDF -0.6469 to -0.5620
   A_ADDR         posedge  HOLD   applied 0.6730 to 0.7582, SDF 0.6730 to 0.7582
   B_ADDR         negedge  SETUP  applied -0.5322 to 0.0000, SDF -0.6183 to -0.5322

So for the bits whose windows do not meet, the simulator takes the
negative setup of both edges as 0 and keeps the hold. The address must
then be stable from the clock edge to the end of the hold, and a change in
the first 0.36 to 0.77 ns after the clock, which the SDF allows, is
flagged. Every flagged change of the table lies there, 10 ps before the
window opens. A bit whose windows meet keeps its SDF setups: bit 6 of
``B_ADDR`` in the FIFO macro (the -0.5322 ns above) was not flagged 10 ps
before either window and gave the new address. In the flagged cases
the model used the old address 84 times in 212, so the delayed address is
sampled inside that span, but never without a flag. The ``DIN[0]``
changes agree with the SDF everywhere, with its negative setup applied as
written.

The SRAM address checks of the timed runs are therefore stricter than the
SDF at the slow corner and equal to it at the fast one, and no margin that
the SDF gives is left unchecked. No timed run of the chip reported an
SRAM violation, so no address changes in that span either. ``make
timed-ntc-fault`` runs the 1P probe with the timing checks off: 228 of its
304 changes come out looser, and the target passes only because the probe
fails.

Checks run again
----------------

After the release the scripts stopped reading the simulator's own output.
A reader in ``tools/`` now turns the annotation summary into JSON and the
violation report into a table with one violation a row, the check named as
in SDF and times in ns, and ``scripts/check_annotation.py``,
``scripts/timed_check.py``, ``scripts/timed_run.py`` and
``scripts/reset_timed_check`` read only those. The reader fails on a
section, header or row that it does not know and on a report whose rows
differ in number from the run's count (``make timed-reader-fault``: a
renamed summary section, a row cut to seven columns and a report one row
short are each refused).

On 27 December, from 08:17 to 08:35 UTC, the development build of main
(``final.def`` 5c69589a and ``final.v`` e4eb68be, rebuilt with ``make``
from 07:56 to 08:16, and the three SDF files byte for byte those of the
release build) ran every check that uses the reader with the scripts and
make includes of commit 30199df. Each gave the release run's figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Result, equal to the release run
   * - ``check-annotation``, three corners
     - pass; 35,041 cells, 135,482 paths, 132,591 checks, 97,159
       interconnects applied; each report equal byte for byte
   * - ``check-annotation-fault``
     - 13 failures, the SDF without row 10 fails
   * - ``timed-bist``
     - pass; 523, 183, 628 and 212 violations, 0 not exempt
   * - ``timed-function``
     - pass; 892, 1,079 and 314 violations, 0 not exempt
   * - ``timed-bist-fault``, ``timed-function-fault``
     - fail at 109 and 36 endpoints, all read data capture flops
   * - ``timed-ingress-fault``
     - the ingress monitor fails; 523 violations, 0 not exempt
   * - ``reset-timed``
     - pass; 2,855, 992, 3,456 and 1,225 violations, 0 not exempt
   * - ``reset-timed-fault``
     - both copies fail as they must (X check; 708 violations not exempt)
   * - ``scan-timed``
     - pass in all four runs; 0 violations; the SCE copy fails in each

The summary of every timed and scan run and the check report of every
reset run are equal byte for byte to the release build's. The reset runs'
own tables name the checks as SDF does (``SETUP`` for ``$setup``) and are
otherwise equal.

What was not covered
--------------------

- The simulation has no derate and no clock uncertainty, so a pass shows
  the nominal corners only; sign-off's static timing stays the margin.
- Timing checks before the first release of ``rst_n`` are not judged.
- The negative check probe moves the address bits and ``DIN[0]`` of two
  macros, one of each kind. The other macros, data bits, masks and enables
  are covered only by the count of windows that do not meet, which finds
  address bits alone.
- The 25 wires from the output pads to the ports (1.6 ps) are not applied.
- The fast SDF uses the SRAMs' -55 C Liberty with the cells' -40 C, as the
  fast timing views do.
- The monitor's window for changing ingress data is the widest setup time
  of the 21 flops; a change inside a flop's own window but outside that
  width cannot occur, and one between its hold time and the edge is not
  watched, since every hold time of these flops is negative.
