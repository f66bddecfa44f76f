Memory BIST on the final netlist
================================

The memory BIST was simulated on the final netlist of the release layout
(commit 7ad28d8, ``final.v`` sha256 e118b274…, ``final.def`` 6aaf545d…) in
two ways:

- the sign-off command's gatesim check, in the recording run of that
  commit: the bench runs ``bist`` and ``bist_faults`` on the netlist in
  Verilator, from three random start states and from all ones, with the
  cells taken from their Liberty and no delay;
- the power-grid check's BIST activity run: the bench's ``bist`` run on the
  same netlist in the four-state simulator from an all-X start, with the
  kit's cell models and no timing.

In both the SRAMs are the project's own simulation models, which read and
write as the kit's and can plant a stuck bit on request. Both are zero-delay
simulations. BIST timing at 115 MHz rests on the ``bist`` mode's static
timing at the slow and fast corners, which passes in sign-off.

The pass
--------

The March C- pass is {up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
up r0} over 512 words, 5,120 clk cycles, 44.52 us at 115 MHz
(8.6955 ns). In the four-state run the macros' ``BIST_EN`` is high from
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
final netlist (seed 1; the other starts print the same)::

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
passed, as did the four-state ``bist`` run. Only stuck bits were planted,
and in three of the 13 macros. Other fault kinds (coupling, address
decoder, stuck bits in the other ten macros) were not simulated.
