Release 2.2: mark order, center saturation and the BIST_EN bound
================================================================

Release 2.2 mends two processing faults of every earlier release, holds
the lane's simulation checks off in scan shift and bounds the one path
that no check held, the net from ``mbist`` to the SRAMs' ``BIST_EN`` pins.
The RTL change is commit f8a24f1, the constraint 88c0c6e, and the layout
is a full run of the flow in the floorplan of 2.1 at commit afc6016, after
one fix to the flow (section Layout). Unless a row names another run, the
figures are from that run, made with ``make`` at eight threads in a fresh
clone (``final.def`` 49d6440b…, ``final.v`` 7ba05a52…), and from its
recorded sign-off (run record Sign-off runs, section Release 2.2,
recorded runs).

Marks of one-period steps
-------------------------

Ingress held one pending flag per kind of mark and sent every pending flag
at the next set boundary. A sample set takes 9.2 clk cycles at 115 MHz and
a step can be one ``ccd_clk`` period (4 clk), so the marks of two or three
steps could wait for the same boundary and leave in one cycle. The row and
column counters then let the frame mark win over the row mark and the row
mark over the pixel mark, and the lanes finished the pixel before a row or
frame mark of the same cycle. A frame mark followed by a row mark lost the
row, so every event of a frame with a one-period frame step and a
one-period row step was reported one row low in about half the frames,
with the sample phase. A row mark followed by an empty pixel lost the
pixel's column step, so the new row came one column early, with the bias,
bad-column flag and hot-pixel entries of the wrong column.

Ingress now keeps a queue of four steps, each entry the three mark bits of
one step, and sends one entry per cycle at the boundary in the order the
steps began. The marks of one step still leave together, as the lane
requires of a pixel mark and a row or frame mark of the same step. At most
three steps can begin while one set is read (channel 7 follows channel 0
by about 70 ns plus one cycle, and steps begin at least four cycles
apart), so the queue never fills in use.

The unit bench of ingress (verification plan, section Ingress bench)
checks the stream against the interface. ``make ingress-bench``, 8 runs
(both periods, seeds 1 to 4), all pass; a wider sweep of 25 seeds at
-4,000, 0 and +4,000 ppm and a random offset at both periods passed 200 of
200. ``make ingress-bench-fault`` runs the same 8 on a copy with the
one-flag ingress, and all 8 fail, with 176 to 417 errors each::

    INGRESS FAIL 7591.2 ns: frame step 11 at 7530.0 ns (1 period) and row step 12 at 7565.0 ns (1 period) left in one cycle
    INGRESS FAIL 7678.1 ns: pixel step 13 at 7599.0 ns (1 period): column 0 row 0 frame 1, expected column 0 row 1 frame 1
    INGRESS FAIL 12156.3 ns: row step 17 at 12086.0 ns (1 period) and pixel step 18 at 12121.0 ns (1 period) left in one cycle

At most three steps were seen waiting. Each step with marks now costs a
cycle of the sample stream. Five one-period mark steps in a row (frame,
row, pixel, row, next frame) filled 7 of the 8 ingress FIFO entries at
115 MHz, and six in a row dropped a sample in 2 to 4 runs of 10. At
140 MHz a set takes 11.2 clk cycles, and 64 one-period steps in a row
filled at most 6 entries. The interface states the limit (section Tags and
marks). The old ingress spent one cycle per set boundary, however many
steps had begun.

Event centers past row 1023 and column 511
------------------------------------------

The lane took the center's row and column as those of the finished pixel
minus one, from numbers that ingress had already saturated at 1023 and
511, so every center from row 1023 on read 1022, and from column 511 on
510. Two flags in the lane now mark a pixel past either point (a row mark
on row 1023, a pixel mark on column 511, both cleared by a frame mark, the
column flag by a row mark too), and the center then saturates by itself.

The locked testbench's saturated-rows frame expects its centers at row
1023. On the RTL before f8a24f1 both ``processing`` runs failed::

    BENCH FAIL 1637741.9 ns: packet frame 0 channel 0 row 1022 column 1: 07fc01000028fffd0004fff361f7fff800260019ffecdd27, expected frame 0 channel 0 row 1023 column 1: 07fe01000028fffd0004fff361f7fff800260019ffec66ea

and on f8a24f1 all twelve runs pass in Verilator. The lane bench's new
frame of 1,027 rows of 518 pixels finds centers in rows 1021 to 1025 and
columns 509 to 513. On the old lane it reported ``row 1021 column 510 ...
expected 27fbffbf`` and 786 wrong first words with seed 1; on the new lane
seeds 1, 2, 3, 5, 7, 9, 42 and 1234 pass. Two mutants of the new lane
made by hand, the flags not cleared at the frame mark and the column flag
not cleared at the row mark, were both caught.

Lane checks in scan shift
-------------------------

The lane's two checks ran whenever the pipeline reset was released. In
test mode that reset follows ``rst_n``, and ``scan_en`` opens every clock
gate, so the schedule registers load in every cycle of shift and the check
"pixel mark before the previous pixel is finished" stopped Verilator runs a
few tens of cycles in. Both checks are now held off while ``scan_en`` is
1, as the serializer's check already was. The netlist is unchanged by it.
The lane bench's scan phase (600 cycles with random inputs and a mark in 7
of 8 cycles) stopped on that check with the old lane and passes with the
new one. A capture cycle from a shifted state, with ``scan_en`` at 0 and
the pipeline out of reset, is still checked, and the benches assert a
reset before ``scan_en`` falls.

The BIST_EN path
----------------

The kit's Liberty of both SRAMs has no timing group at ``A_BIST_EN`` or
``B_BIST_EN``, so those 14 pins (13 ``A_BIST_EN``, one ``B_BIST_EN`` of
the FIFO) were no timing endpoint, and the path from the ``bist_en``
register of ``mbist`` to them went untimed in every mode. ``bist.sdc`` now
bounds it at one clk period less 1 ns, clock latency ignored (Neva-FEP
specification, section Timing exceptions). ``scripts/bist_enable_paths.tcl``
reports each pin's worst path at one corner; arrivals of unconstrained
paths include the clock latency, those of bounded ones do not.

.. list-table::
   :header-rows: 1

   * - Layout, constraints
     - Corner
     - Pins timed
     - Worst arrival (ns)
     - Bound (ns)
     - Worst slack (ns)
   * - 2.1, before
     - slow
     - 0 of 14
     - 5.410 (unconstrained)
     - none
     - 
   * - 2.1, before
     - fast
     - 0 of 14
     - 2.215 (unconstrained)
     - none
     - 
   * - 2.1, with the bound, 115 MHz
     - slow, fast
     - 14 of 14
     - 3.130, 1.264
     - 7.695
     - +4.565, +6.431
   * - 2.2, before
     - slow
     - 0 of 14
     - 6.040 (unconstrained)
     - none
     - 
   * - 2.2, with the bound, 115 MHz
     - slow, fast
     - 14 of 14
     - 3.730, 1.505
     - 7.695
     - +3.965, +6.190
   * - 2.2, with the bound, 140 MHz
     - slow, fast
     - 14 of 14
     - 3.730, 1.505
     - 6.143
     - +2.413, +4.638

These are the router's timer on the flow's parasitics. Sign-off times the
same bound in ``bist`` mode at both corners and grades (run record
Sign-off runs, section Release 2.2, recorded runs).

Equivalence with releases 1.1 and 2.0
-------------------------------------

Against the RTL of 1.1 and 2.0 as they stand, the ``releases`` job ends
without an answer, since the queue and the two flags find no partner. Each
run now applies ``tests/equivalence/function_changes_1_1.patch`` or
``function_changes_2_0.patch`` to a copy of that release's RTL, which
carry exactly these two changes in the RTL's own code and names, and all
three jobs end equal (7,229 registers paired, 20 to 23 s). Each fault twin
still differs (``overscan_sum`` for 1.1, ``overscan_level`` for 2.0). A
copy of the 2.0 patch without the two center lines differs at
``center_column[0]``. The runs thus prove everything but the two changes,
which the benches test.

Bench comparison
----------------

``make bench-compare`` runs the 2.0 bench and ``tb/`` on the same RTL. The
locked ``tb/`` now expects the saturated-rows frame's centers at row 1023,
so the reference gets that expectation too, as a second patch
(``tests/bench_compare/saturated_row_1023.patch``). With the RTL and bench
of commit afc6016 all 12 runs were equal, pad by pad, with ``BENCH PASS``
on both sides (264 s).

Layout
------

The first layout of the new RTL (flow of commit 88c0c6e, ``final.def``
106e6596…, flow slack +0.179 ns at 140 MHz, hold +0.143 ns) failed
sign-off's electrical check at every corner and mode on one clock buffer::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_4_u_core_u_ingress_u_write_sync_clk/X 9 (at most 8)

The SRAM clock branch step had put two branches, of ``g_bias[0]`` and of
lane 0's channel 0 line buffer, on one leaf of seven registers, because it
ranked tree nets by arrival alone. It now skips a net that already drives
eight loads (commit bbd8f7d), and its branches are placed one after the
other, so each sees those before it. Every other check of that run passed
at 115 MHz, the 140 MHz run was not started, and its figures are not used.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1 (``final.def`` 5c69589a)
     - 2.2, first layout
     - 2.2
   * - flow setup slack, slow, 140 MHz (ns)
     - +0.213
     - +0.179
     - +0.153
   * - flow hold slack, fast (ns)
     - +0.144
     - +0.143
     - +0.144
   * - largest clock net fanout
     - 8
     - 9
     - 8
   * - global route overflow
     - 2 edges
     - 4 edges
     - 4 edges
   * - router DRC
     - 0
     - 0
     - 0
   * - cell area, routed (um2)
     - 1,856,388
     - 1,861,892
     - 1,862,190
   * - SRAM clock offsets, routed, slow corner (ns)
     - 0.537 to 0.741
     - 
     - 0.543 to 0.834

No ECO script or metal change of an earlier layout is needed by this one:
the layout is a full run of the flow, whose own ECO stage
(``flow/eco.tcl``) runs in every layout.

Not checked
-----------

- No release run of 2.2 (``--release`` from a fresh clone against the
  recorded figures) has been made.
- The interface's window for a new hot-pixel entry grows by the two
  cycles that queued marks of earlier steps can add ahead of a pixel mark.
  That figure is reasoned from the queue, and no simulation of a hot-pixel
  write with marks queued was run.
- The queue's full case, in which a fifth step's marks would join the
  newest entry, is reached by no legal table, and no bench reaches it.
- The lane's checks still run in a capture cycle from a shifted state.
