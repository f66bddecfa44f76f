SRAM models against the kit's
=============================

The bench's SRAM models in ``tb/`` were written to read and write like the
kit's models of ``RM_IHPSG13_1P_512x32_c2_bm_bist`` and
``RM_IHPSG13_2P_512x32_c2_bm_bist``, and also to plant stuck bits for the
BIST runs. Until now they had never been run beside the kit's models. In this
record we run each pair on one random stimulus, and we run the bench's
``bist`` test on the final netlist with the kit's models in place of the
project's.

The model test
--------------

``tests/sram_models/sram_models_tb.sv`` drives one instance of the project's
model and one of the kit's model of the same macro from the same pins.
``scripts/sram_models_check.py`` copies the project's model into the build
folder with its module renamed to ``*_project``, so that both can load
together. The kit's files are read where they lie. ``make sram-models`` runs
the test once for each macro.

Every 10 ns cycle draws all the input pins from the bench's own generator,
which the seed starts:

- MEN, WEN and REN of the function side and of the BIST side, each X or Z in
  2% of the draws, so that every combination comes up, write-through
  included;
- addresses, mostly from a pool of 12 words (0, 511 and ten drawn ones) so
  that reads find written words, with one X bit in 2% of the draws;
- data, and bit masks that are all ones, all zeros, one byte or random, some
  with X bits;
- DLY, which is X now and then;
- BIST_EN, which holds for about ten cycles and is X in 1% of the cycles. It
  changes between cycles, and in 4% of the cycles also at 5 ns, when the two
  clocks of a port may differ, so that the selected clock moves;
- the function clock and BIST clock of each port, which rise together on half
  the cycles and are drawn apart on the others. Either of them can miss an
  edge.

On the 2P, port B takes port A's address on half the cycles (on each side).
It takes A's clocks on 70% of the cycles and A's BIST_EN on 80%, and on 15%
of the cycles its edge comes 1 ns after A's.

Every DOUT is compared in four states at four points of each cycle: after
the pins change, after the rising edge, after the mid-cycle BIST_EN change
and after the falling edge. X against a value counts as a difference. At the
end the two arrays are compared word by word. The bench counts the cases it
reached, and it fails when one of its 22 listed cases (18 on the 1P) never
came up.

The kit's models run in their functional view (``FUNCTIONAL`` defined),
because every zero-delay netlist run of the project reads that view, since
the bench's options define ``FUNCTIONAL``. The view has no specify block. We
also ran the test once on the kit's timed view with specify blocks off, and
it gave the same result. So with specify off, the delayed pins of that view
follow the real pins.

.. list-table::
   :header-rows: 1

   * - Macro
     - Seed
     - Cycles
     - Compares
     - Differences
     - Words differing at the end
     - Time
   * - 1P
     - 1
     - 4,000
     - 16,000
     - 0
     - 0
     - 0.1 s
   * - 2P
     - 1
     - 4,000
     - 32,000
     - 0
     - 0
     - 0.1 s
   * - 1P
     - 2 to 5
     - 50,000 each
     - 200,000 each
     - 0
     - 0
     - 0.3 s each
   * - 2P
     - 2 to 5
     - 50,000 each
     - 400,000 each
     - 0
     - 0
     - 0.4 s each
   * - 1P, 2P, timed view with specify off
     - 1
     - 4,000
     - 16,000 and 32,000
     - 0
     - 0
     - 0.2 s

The cases reached with seed 1, counted at the rising edge on the side that
BIST_EN selects:

.. list-table::
   :header-rows: 1

   * - Case
     - 1P
     - 2P (both ports)
   * - edge on the function side, on the BIST side
     - 1,767, 1,551
     - 3,659, 3,056
   * - edge with MEN low
     - 750
     - 1,544
   * - edge with MEN, WEN or REN unknown, with BIST_EN unknown
     - 186, 52
     - 405, 57
   * - MEN high, WEN and REN low
     - 581
     - 1,180
   * - write with a full, part or empty mask
     - 154, 296, 52
     - 319, 563, 94
   * - write-through with a full or part mask
     - 210, 377
     - 396, 760
   * - read, read of a word never written
     - 621, 91
     - 1,331, 123
   * - access with an unknown address bit
     - 40
     - 71
   * - BIST_EN change between cycles, at 5 ns with the clocks apart or equal
     - 489, 26, 133
     - 1,221, 49, 257
   * - compares with the kit's DOUT known
     - 12,487
     - 26,198
   * - 2P one word from both ports: both write, A writes and B reads, both read
     -
     - 97, 65, 76
   * - 2P port B edge 1 ns after port A
     -
     - 546

Differences
-----------

There are none. The project's models copy the kit's core. Every pin is
selected by ``BIST_EN == 1'b1``, the clock included, the conditions come in
the same order (write, write-through under the mask, read), and the array
and read register take nonblocking updates, port A's process before port
B's on the 2P. X behaves the same in both. An unknown BIST_EN merges the two
sides bit by bit, an unknown enable does nothing, an unknown address writes
nothing and reads an X word, and DOUT is X until the first read. On one word
from both ports of the 2P, port B's write wins in both, and a read while the
other port writes returns the old word in both.

The one difference in behaviour is intended. The project's models stick a
bit when the bench asks for it with ``+sram_faultN``, and they count BIST
passes on A_CLK edges with BIST_EN high to find the pass. Without those
arguments the plan does nothing, as the test shows. The kit's models cannot
plant a fault, so ``bist_faults`` stays on the project's models.

How the chip drives the macros
------------------------------

The chip uses only part of the pin space that the test covers, so no
difference can be reached from the chip and the locked bench has no open
point from this test.

.. list-table::
   :header-rows: 1

   * - Pins
     - Line buffers and bias maps (1P)
     - Event FIFO (2P)
   * - clocks
     - A_CLK and A_BIST_CLK on one net, one buffer per macro
     - all four clock pins on one net
   * - function enables
     - MEN is ``men & ~scan_en``, WEN and REN from registers. A line buffer
       does a write-through when a channel's read and write meet. A bias
       map never does, because an SPI grant excludes the lane read.
     - port A writes (MEN ``wen_a & ~scan_en``, REN 0), port B reads (MEN
       ``ren_b & ~scan_en``, WEN 0)
   * - masks
     - BM and BIST_BM tied high
     - BM and BIST_BM tied high
   * - BIST side
     - enables and address from ``mbist``, one data bit on all 32 BIST_DIN
     - A_BIST_MEN ``bist_men & bist_wen`` with REN 0, B_BIST_MEN
       ``bist_men & bist_ren`` with WEN 0, one address to both
   * - BIST_EN
     - one net to all 13 macros. ``mbist`` changes it only with MEN and
       BIST_MEN low on both sides, and in scan shift it toggles with the
       chain data while both enables are held low.
     - the same net
   * - DLY
     - tied high
     - tied high

Before reset, every one of these pins can be X, which the test also drives.
The cases that the chip never produces (masks, both ports writing one word,
clocks apart at a BIST_EN change) were kept in the test, so that the models
are compared beyond what the chip uses.

The fault copy
--------------

``make sram-models-fault`` copies the project's 1P model, applies
``tests/sram_models/write_through_unmasked.patch`` (a write-through returns
the input word whole instead of the word under the mask) and runs the 1P
test on the copy. The target passes only when the copy differs from the
kit's model:

.. code-block:: text

   pass  1P  differences seen, as planted: seed 1, 4000 cycles, 16000 compares, 5087 differences (381 new), 0 words differ  0.1 s

The first difference comes at cycle 1, a write-through under mask
``0000ff00`` to a word never written. The project's copy reads ``3c33729e``,
and the kit reads ``xxxx72xx``. All 381 new differences follow write-throughs
(203 on the function side, 176 on the BIST side, and 2 with BIST_EN unknown).
The same copy run as the project's model under ``make sram-models`` fails
with the same figures. A patch that changes only a comment fails
``sram-models-fault`` ("the planted difference was not seen").

BIST with the kit's models
--------------------------

``make bist-kit-models`` runs the bench's ``+test=bist +seed=1`` on the
final netlist (``final.v`` sha256 e4eb68be…), with the kit's cell models and
the kit's four SRAM files in place of ``tb/``. It runs at each grade's core
period from ``design.json`` and ``design_140.json``, from an all-X start,
with ``FUNCTIONAL`` defined, specify blocks off and 2 threads.

.. list-table::
   :header-rows: 1

   * - Grade
     - Period (ns)
     - Result
     - BIST busy by polling
     - Time
     - Time with the project's models
   * - 115 MHz
     - 8.6955
     - pass
     - 52.2 us (44.52 us of clk cycles)
     - 11.4 s
     - 8.3 s
   * - 140 MHz
     - 7.1427
     - pass
     - 46.5 us (36.57 us of clk cycles)
     - 13.1 s
     - 10.8 s

Both logs end ``bist: 119 packets, 0 errors`` and ``BENCH PASS``, and they
are line for line the logs of the same runs with the project's models. To
see that the kit's models were really loaded, the same target was run with
the arguments of ``bist_faults``. It failed at both grades with 6 errors,
because BIST_RESULT read 0 after each of the passes in which the project's
models would have planted a stuck bit.

What the test does not cover
----------------------------

- Timing. The kit's timed view gives DOUT 1.0 ns after either clock and has
  1.0 ns setup, hold and width checks, and the project's models have no
  timing at all. The timed runs read the kit's models.
- Pins that change in the same time step as a clock edge, and glitches of
  zero width. The bench changes pins only away from the edges. On the chip
  all the clock pins of a macro share one net.
- What both models leave out: DLY, a real collision of the two ports on one
  word, and the contents after power-up.
- The stuck-bit plan itself, which has no counterpart in the kit.
- Other simulators. Sign-off runs the bench in Verilator, where the test was
  not run.
