Memory BIST on the final netlist
================================

The memory BIST is simulated on the final netlist of release 2.1
(``final.v`` e4eb68be, ``final.def`` 5c69589a) in four ways:

- the sign-off command's gatesim check at each grade, in the recorded runs
  of commit d95673e: the bench runs ``bist`` and ``bist_faults`` on the
  netlist in Verilator, from three random start states and from all ones,
  with the cells taken from their Liberty and no delay, and the project's
  own SRAM models;
- the power-grid check's BIST activity run: the bench's ``bist`` run in the
  four-state simulator from an all-X start, with the kit's cell models, no
  timing and the project's SRAM models;
- ``make bist-kit-models``: the same ``bist`` run with the kit's SRAM models
  in place of the project's, at 8.6955 and 7.1427 ns, zero delay. Both
  pass (11.4 and 13.1 s), and their logs equal those of the project's
  models line for line;
- ``make timed-bist``: the ``bist`` run with the SDF of the slow and fast
  corners, the kit's cell, pad and SRAM models and their timing checks, at
  both periods. All four pass with no violation outside the exemption list
  (run record Timed simulations of release 2.1.2), and at 6.22 ns at the
  slow corner the run fails at the read data capture flops beside the
  macros.

Only the project's models can plant a stuck bit, so ``bist_faults`` runs
with them alone. The figures below are from the 2.1 netlist: the
four-state activity run of the power-grid check at 115 MHz (build of 26
December) and the gatesim log of ``neva_fep2`` in the recorded run of
commit d95673e. They are the same as on the 1.0 netlist (commit 7ad28d8),
where this record was first written.

The pass
--------

The March C- pass is {up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
up r0} over 512 words, 5,120 clk cycles, 44.52 us at 115 MHz
(8.6955 ns) and 36.57 us at 140 MHz. In the four-state run the macros'
``BIST_EN`` is high from
347,610.6 to 392,160.2 ns, 44.55 us or 5,123 cycles: the pass and the
cycles with the memory enables low on each side of the ``BIST_EN`` change.
Every macro's BIST port is enabled on 5,120 of them. The bench sees
``bist_busy`` by polling ``STATUS`` over SPI, one frame every 5.6 us, so it
can only bound the length::

    BIST busy for 52.2 us by STATUS polling, 5120 clk cycles are 44.52 us

It fails a run whose busy time lies outside 44.52 us minus 1 us to plus
12 us.

Result bits
-----------

``BIST_RESULT`` holds one fail bit for each SRAM: [7:0] the line buffers
of channels 7 to 0, [11:8] the bias maps 3 to 0, [12] the event FIFO. The
``bist`` run checks that all 13 bits read 0 and ``bist_fail`` is 0 after
each pass. ``bist_faults`` runs BIST five times and plants one stuck bit
for one pass at a time, in a line buffer, a bias map and the FIFO, and
checks that exactly that macro's bit is set. From the gatesim log of the
2.1 final netlist at 115 MHz (seed 1; the other starts print the same)::

    neva_fep_tb.dut.u_u_core.u_fifo.u_ram.unnamedblk4: stuck-at-1 at word 511 bit 0 in BIST run 4
    neva_fep_tb.dut.u_u_core.g_bias[2].u_bias.u_ram.u_ram.unnamedblk4: stuck-at-1 at word 17 bit 30 in BIST run 3
    neva_fep_tb.dut.u_u_core.g_lane[1].u_lane.g_channel[0].u_lb.u_ram.unnamedblk4: stuck-at-0 at word 300 bit 4 in BIST run 2
    BIST run 1: BIST_RESULT 00000000
    BIST run 2: BIST_RESULT 00000010
    BIST run 3: BIST_RESULT 00000400
    BIST run 4: BIST_RESULT 00001000
    BIST run 5: BIST_RESULT 00000000
    BENCH PASS

.. list-table::
   :header-rows: 1

   * - BIST pass
     - Planted fault
     - Bit set
     - Other 12 bits
   * - 1
     - none
     - none
     - 0
   * - 2
     - line buffer of channel 4 (lane 1, channel 0), word 300 bit 4 stuck at 0
     - [4]
     - 0
   * - 3
     - bias map 2, word 17 bit 30 stuck at 1
     - [10]
     - 0
   * - 4
     - event FIFO, word 511 bit 0 stuck at 1
     - [12]
     - 0
   * - 5
     - none
     - none
     - 0

All eight netlist runs of ``bist`` and ``bist_faults`` (four starts each)
passed on the 1.0 netlist, as did the four-state ``bist`` run, and the
gatesim runs of the 2.1 netlist passed at both grades. Only stuck bits were
planted, and in three of the 13 macros. Other fault kinds (coupling,
address decoder, stuck bits in the other ten macros) were not simulated.
