Layout of release 2.0
=====================

Release 2.0 keeps the 1.x outline, pad ring, SRAM placement, power grid,
spare clusters and eight scan chains, and changes three things in the
flow: the synchronized resets get placed buffer trees, the clock gates are
placed by their registers, and the clock tree is built for power as well
as skew. The run below is the layout of commit d61763e (RTL of d01d133,
162 clock gates), made with ``make finish THREADS=8``; the 1.1 figures are
those of the release 1.1 layout (``final.def`` a92d3db4…), read by the same
scripts.

Runs
----

Three layouts were made of the 2.0 RTL. The first used the 1.x flow
unchanged: flow setup slack +0.969 ns, and sign-off's power alone read
49.29 mW in the flood. The second added the reset trees and the clock tree
settings below: flow +1.112 ns, sign-off +1.096 ns setup and +0.127 ns hold
(``--only slack,clocks,electrical,power,...``), 47.88 mW, but in a die
30 um too short (section Outline). The third, below, keeps the 1.x outline
and is the one signed off.

Outline
-------

The first 2.0 run sized the core from the netlist's cell area at 52%, as
1.x did. The 2.0 netlist is 5,000 cells smaller, so the core came out 352
rows high and the die 3,400 x 2,060 um, and ``make check-pins`` failed with
317 differences in the pad ring. The flow now fixes the core at the 1.x
height of 361 rows, and the floorplan check holds die and core to the 1.x
outline (seen to fail on a DEF with a 2,060 um die). Utilization falls to
49.3% after placement and 50.9% on the routed chip, and is reported as it
is.

Reset trees
-----------

In 1.x the router's repair buffered each synchronized reset as a long
serial chain, so the last reset pins saw their release almost 6 ns after
the synchronizer. ``flow/reset_tree.tcl`` takes those buffers out after
global placement and builds a tree from the sinks' locations instead: at
most 8 sinks a buffer, buffers at the cluster centres, sized by load, the
root beside the synchronizer. The tree is marked ``dont_touch``, since
repair otherwise rebuilt a chain 29 deep.

.. list-table:: Reset distribution, slow corner, ``make check-clocks``
   :header-rows: 1

   * - Reset
     - Sinks
     - 1.1 buffers / levels / last pin
     - 2.0 buffers / levels / last pin
     - Recovery slack, 1.1 / 2.0
   * - clk
     - 3,265
     - 680 / 37 / 5.79 ns
     - 469 / 4 / 1.19 ns
     - 1.92 / 6.27 ns
   * - pipeline
     - 3,556
     - 679 / 23 / 4.77 ns
     - 509 / 4 / 1.11 ns
     - 2.83 / 6.00 ns
   * - adc_clk
     - 189
     - 43 / 13 / 2.78 ns
     - 28 / 3 / 0.68 ns
     - 5.99 / 8.07 ns
   * - evt_clk, ccd_clk
     - 9, 12
     - 1 / 1, 2 / 2
     - 3 / 2, 3 / 2
     - pass / pass

Removal slack at the fast corner is 0.33 to 0.63 ns on every tree.

Clock trees
-----------

After global placement the clock gates sat a median 150 um (691 um at
most) from the centre of their registers, since placement pulls a gate as
much towards its enable logic as towards its bank. The place stage moves
each gate to the centre of its registers, so that its clock net is short
and the registers cluster below it. The leaf clusters were widened from 60
to 120 um (5.9 registers a leaf against 3.8 on the 1.1 netlist), the tree
aims at 0.15 ns of slew at the slow corner, and clock wire goes on Metal4
to TopMetal1. A fit of the 1.1 extraction gave 0.110 fF/um on Metal5,
0.111 on Metal4, 0.116 on Metal2, 0.127 on Metal3 and 0.158 on TopMetal1;
Metal4 and Metal5 alone gave 11 levels and 0.2 ns more latency for no less
capacitance, so TopMetal1 stays for the long runs.

.. list-table:: Clock ``clk``, ``make check-clocks`` (capacitance extracted, power as C V^2 f at 1.32 V with every gate open)
   :header-rows: 1

   * - Layout
     - Buffers
     - Gates
     - Levels
     - Wire
     - Capacitance
     - C V^2 f
     - Insertion slow, mean / max
     - Spread slow / fast
   * - 1.1
     - 2,182
     - 68
     - 9
     - 203.8 mm
     - 59.08 pF
     - 11.84 mW
     - 2.142 / 2.308 ns
     - 0.268 / 0.100 ns
   * - 2.0
     - 1,745
     - 148
     - 9
     - 227.1 mm
     - 61.74 pF
     - 12.37 mW
     - 2.289 / 2.404 ns
     - 0.215 / 0.077 ns

The tree has a fifth fewer buffers and less skew, but more wire, since 80
more gates each take a branch of their own. With every gate open its
capacitance is that of 1.1; the saving comes from the gates being closed,
which the C V^2 f column does not count. Sign-off's power, which does, puts
the clock network of the flood at 6.78 mW against 11.56 mW in 1.1 (run
record Power of release 2.0). All five clocks: 62.36 pF in 1.1, 65.89 pF in
2.0.

Timing
------

The flow's final report (extracted, every mode):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - 1.1 layout
     - 2.0 layout
   * - func and bist, setup, slow
     - +1.083 ns
     - +1.057 ns
   * - func and bist, hold, fast
     - +0.146 ns
     - +0.143 ns
   * - shift, setup, slow
     - not reported
     - +2.281 ns
   * - shift, hold, fast
     - +0.142 ns
     - +0.121 ns

Global route overflowed on 3 edges (Metal2, Metal4 and TopMetal1, one each)
and detailed routing ended with 0 violations and 0 antenna violations.
Stage times on 8 threads: clock trees 45 s, routing 31 s, ECO 18 s; the
whole flow from floorplan to the final database took under 3 minutes.

Not done
--------

- Registers of one gate are spread over 500 to 1,300 um (half perimeter),
  and placement does not group them, so the gated branches are long. No
  fence or grouping was tried.
- The reset trees keep ``dont_touch`` in the database, so a later repair or
  ECO cannot resize them.
- On the 1.1 RTL the flow read 0.38 ns more setup slack than sign-off on
  one path; the 2.0 figures of sign-off are in the run record Sign-off
  runs, section Release 2.0.
