Release 1.1 ECO
===============

Release 1.1 holds every SRAM enable low while ``scan_en`` is high
(Neva-FEP specification, sections Memories and Release 1.1). We made it as
a metal-only change of the 1.0 release layout (``final.def`` sha256
6aaf545d…): 15 gates built from 20 spare cells and wired on Metal2 to
Metal4, with every cell, every other net and every layer from Via4 up left
as it was. The result is ``build/eco/layout/final.def`` with sha256
a92d3db4…, and two clean runs gave it byte for byte.

The scripts, patches and make rules named below (``eco/``,
``tools/eco_layout.mk``, ``tools/eco_bench.mk``, ``signoff/neva_fep_eco.toml``)
are those of the release commit 172f076. The main line has since folded the
change into its RTL for release 2.0 and dropped them; ``make release-build
VERSION=1.1`` rebuilds them from that commit (run record Earlier releases
rebuilt).

Run
---

``make`` builds the 1.0 layout first and then, in a make run with
``RELEASE=1.1``, the patched copy, the ECO layout and its views. The
stages of the ECO alone, and the reports below, come from:

.. code-block:: sh

   make RELEASE=1.1 eco gds
   make RELEASE=1.1 build/eco/layout/enable_slack.txt build/eco/layout/enable_slack_1.0.txt
   make eco-synth-cells
   make eco-test-mode-netlist NETLIST=build/layout/final.v
   make RELEASE=1.1 scan-sim-final check-masks

The patch and the route take about a minute, the final stage a few
seconds, and the seal ring and fill about 16 minutes more.

Patched RTL and bench
---------------------

The RTL, bench and constraints of 1.0 are not edited. The build copies
``rtl/``, ``tb/``, ``constraints/`` and ``design.json`` to
``build/eco/src`` and applies the patches of ``eco/`` in name order, each
without fuzz:

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``01-sram-enables-in-shift``
     - ``A_MEN`` of the 12 single-port macros gated with ``~scan_en`` in
       ``sram_1p``, ``A_MEN`` and ``B_MEN`` of the FIFO in ``sram_2p``,
       and ``bist_men`` once at the output of ``mbist``
       (``bist_men_out``). ``scan_en`` becomes a port of ``sram_1p``,
       ``sram_2p`` and ``bias_map``.
   * - ``02-bench-test-mode-maps``
     - the ``test_mode`` run writes the bias maps, shifts for 400 cycles
       and reads them back
   * - ``03-bench-survivors``
     - a ``test_mode`` pulse at the end of the ``resets`` runs, and
       one-period guards with 39 ns more board latency in the ``marks``
       runs

The runs are described in Neva-FEP verification, section Runs.
Synthesis of the patched copy with the 1.0 script and settings gives
31,483 instances against 31,395 (pads and macros included), 88 more.
Synthesis optimizes the whole design again after any change. With only
the ``scan_en`` ports added the netlist is the 1.0 one byte for byte, and a
single gate moves the total. The 7,178 flops, 13 macros, 68 clock gates
and 69 pads keep their names. This netlist is the reference of the
equivalence check. The layout's netlist is the 1.0 final netlist with 20
spare cells connected as the 15 gates.

Patch
-----

``eco/scan_gate.tcl`` first checks that ``build/layout/final.def`` has the
sha256 in ``eco/base.sha256`` and stops otherwise. It then reads the 1.0
database with its slow SPEF and finds the 15 nets to gate: the 14 ``MEN``
nets at the macros, and the output net of the ``bist_men`` register. That
net has three loads::

    bist_men load rebuffer4930/A                                     reaches 14 BIST enables
    bist_men load _47855_/A2                                         reaches  0 BIST enables
    bist_men load u_core.u_mbist.bist_addr\[8\]$_DFFE_PN0P_/SCD      reaches  0 BIST enables

Only the buffer moves behind the gate. ``mbist``'s own feedback and the
next flop's scan input stay on the register's net. Synthesis shares one
AND gate between ``B_BIST_MEN`` of the FIFO and the D input of
``check_delay``, so that flop now sees the gated ``bist_men``. It is a scan
flop and takes D only while ``scan_en`` is 0, so it behaves as before in
every mode.

For each net the script takes the free spare cluster that costs the least
wire, cheapest first. A gate is the cluster's mux2 (enable on ``A0``, low
tie on ``A1``, ``scan_en`` on ``S``), or its inverter and NOR2 when the
mux2 is taken or a pin cannot be reached. Held Metal2 covers the output pin
of the mux2 in ``control_3``, ``control_12``, ``lane0_5`` and ``lane1_5``,
and the mux2 of ``lane1_9`` gates the FIFO's ``A_MEN``, so these five gates
are inverter and NOR2 pairs. The select comes from the nearest of the 1,420
``scan_en`` nets of true polarity that has fewer than 8 loads and that
``scan_en`` reaches late enough for the moved pins' shift hold at the fast
corner. Every tap arrives at least 1.7 ns after the clock edge, against
about 1.0 ns that the pins need, so no delay pair was needed. The script
has no code to insert spare inverter pairs as delay: where no tap met hold
it would stop with an error, and a later change that needs delay must add
that step.

A net that lost pins is cut back to the pins that stay, and a net that only
gained one keeps its wiring. The patch leaves 74 nets to route, 54 of them
existing nets and 20 new ones.

.. list-table:: Gates (lengths in um, measured as routed length minus that of 1.0)
   :header-rows: 1

   * - Pin gated
     - Net
     - Spare cells
     - Tap
     - Loads after
     - Estimate
     - Measured
   * - lane 1 ch 0 ``A_MEN``
     - net13232
     - lane1_0 mux2
     - net768
     - 5
     - 39.9
     - 41.8
   * - lane 1 ch 2 ``A_MEN``
     - net13156
     - lane1_7 mux2
     - net601
     - 8
     - 76.3
     - 78.2
   * - lane 1 ch 3 ``A_MEN``
     - net3567
     - lane1_10 mux2
     - net8661
     - 7
     - 30.5
     - 64.0
   * - lane 0 ch 3 ``A_MEN``
     - net2995
     - lane0_10 mux2
     - net11959
     - 6
     - 29.8
     - 44.4
   * - ``bist_men`` register ``Q``
     - u_mbist.bist_men
     - bias_1 mux2
     - net526
     - 8
     - 150.2
     - 156.8
   * - lane 0 ch 0 ``A_MEN``
     - net2994
     - lane0_0 mux2
     - net11763
     - 6
     - 185.6
     - 192.7
   * - FIFO ``A_MEN``
     - net8923
     - lane1_9 mux2
     - net796
     - 8
     - 263.7
     - 267.6
   * - lane 1 ch 1 ``A_MEN``
     - net13152
     - lane1_5 inverter, NOR2
     - net761
     - 8
     - 264.5
     - 268.5
   * - FIFO ``B_MEN``
     - net13827
     - lane1_9 inverter, NOR2
     - net787
     - 8
     - 288.0
     - 288.0
   * - bias map 1 ``A_MEN``
     - net13337
     - control_12 inverter, NOR2
     - net9178
     - 7
     - 287.3
     - 290.9
   * - bias map 3 ``A_MEN``
     - _00648_
     - control_3 inverter, NOR2
     - net456
     - 7
     - 302.8
     - 313.3
   * - lane 0 ch 2 ``A_MEN``
     - net12518
     - lane0_8 mux2
     - net1081
     - 7
     - 314.8
     - 326.0
   * - bias map 0 ``A_MEN``
     - net5361
     - lane0_3 mux2
     - net11709
     - 4
     - 318.2
     - 319.6
   * - bias map 2 ``A_MEN``
     - net5365
     - lane1_1 mux2
     - net11700
     - 4
     - 386.0
     - 391.4
   * - lane 0 ch 1 ``A_MEN``
     - net13157
     - lane0_5 inverter, NOR2
     - net1023
     - 5
     - 403.2
     - 406.6
   * - spare tie nets
     -
     -
     -
     -
     -
     - -25.6
   * - total
     -
     -
     -
     -
     - 3,340.8
     - 3,424.1

That is 10 mux2 cells and 5 inverter and NOR2 pairs, 20 of the 315 spare
cells, from 14 clusters (Neva-FEP floorplan, section Spare cells).

Route
-----

Routing the changed nets on the routed database moves its neighbours, so
``eco/route.tcl`` routes them in a scratch session read from the 1.0 DEF,
in which every other net is held as special wiring, and splices their
wires into the patched database::

    route_scratch: 41993 nets held with 734930 shapes, 74 nets to route
    route_scratch: 0 DRC markers on changed nets (337 between held shapes), 0 antenna violations
    route: 0 wiring faults, 0 DRC markers, 0 antenna violations

    new wire by layer, um
      Metal2        550.8
      Metal3       1504.1
      Metal4       1818.7
      Metal5          0.0

The scratch session gives the held clock shapes the clock rule's extra
spacing, so it reports 337 markers between held shapes that the real
layout does not have. Only markers that name a changed net or a spare
cell count. After the splice the whole chip has 0 DRC markers, 0 wiring
faults and 0 antenna violations in the router's checks, with no diode
added, since antennas were closed with metal alone. The stage fails if the
router warns of new metal inside a clock net's extra spacing.

In the DEF all 41,993 held nets, the special nets and the components are
byte for byte those of 1.0. Of the nets that only gained a pin (the taps)
every one kept its 1.0 wiring. The nets that lost a pin were cut back and
completed by the router, and ``net3567`` keeps its 1.0 Metal5 wiring. The
flow's timing of the routed stage reads as that of 1.0 (+1.083 ns setup,
+0.146 ns hold)::

    stage 6_eco
      slow       max  worst    1.083  TNS      0.000  failing endpoints 0
      slow       min  worst    0.371  TNS      0.000  failing endpoints 0
      fast       max  worst    3.803  TNS      0.000  failing endpoints 0
      fast       min  worst    0.146  TNS      0.000  failing endpoints 0
      shift_fast min  worst    0.142  TNS      0.000  failing endpoints 0
      bist_slow  max  worst    1.083  TNS      0.000  failing endpoints 0
      bist_fast  min  worst    0.146  TNS      0.000  failing endpoints 0

The final stage (``flow/final.tcl``, unchanged, with
``LAYOUT_DIR=build/eco/layout``) and the GDS merge, seal ring and fill of
1.0 then finish the layout in ``build/eco/layout``.

Enable pins
-----------

``eco/enable_slack.tcl`` times the 28 enable pins in each mode with the
flow's extraction, on the 1.0 and the 1.1 layout. Worst of the 14 pins of
each kind, in ns:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - ``A_MEN``, ``B_MEN`` 1.0
     - 1.1
     - ``A_BIST_MEN``, ``B_BIST_MEN`` 1.0
     - 1.1
   * - func, slow, setup
     - 4.607
     - 4.046
     - 2.841
     - 2.475
   * - func, fast, hold
     - 0.157
     - 0.262
     - 0.224
     - 0.341
   * - shift, slow, setup
     - 35.912
     - 21.379
     - 34.145
     - 20.903
   * - shift, fast, hold
     - 0.157
     - 0.261
     - 0.224
     - 0.340
   * - bist, slow, setup
     - 4.607
     - 4.046
     - 2.841
     - 2.475
   * - bist, fast, hold
     - 0.157
     - 0.262
     - 0.224
     - 0.341

The gates cost at most 0.561 ns of setup in ``func`` and ``bist``, well
inside the budget that the specification derives. In ``shift`` the worst
paths now start at the ``scan_en`` pad, 8 ns into the 40 ns period, and
keep more than 20 ns. Hold rises in every mode, since every path to a pin
has one more cell.

Layout checks
-------------

``signoff run signoff/neva_fep_eco.toml --only slack,electrical,antenna,frozen``
on the 1.1 layout::

    PASS  antenna      1 of 1 items passed, 48 s
    PASS  frozen       13 of 13 items passed, 78 s
    PASS  electrical   28 of 28 items passed, 98 s
    PASS  slack        63 of 63 items passed, 99 s
    figures: period_ns=8.6955 setup_slack_ns=1.0817 hold_slack_ns=0.12106

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - setup slack, slow corner (ns)
     - +1.0818
     - +1.0817
   * - hold slack, fast corner (ns)
     - +0.1182
     - +0.1211
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 74
   * - worst fanout
     -
     - 8

The worst hold endpoint is the same in both, ``A_ADDR[7]`` of the line
buffer of lane 0, channel 2.

``make RELEASE=1.1 check-masks`` compares the 1.1 GDS with the 1.0 GDS
layer by layer and passes in 2 minutes. Only Metal2 to Metal4, Via1 to
Via3 and the fill of Metal2 to Metal4 differ. Metal1, Metal5 and every
front-end and upper layer are equal::

    layer    name                     shapes 1   shapes 2      XOR um2 XOR polygons
     10/0    Metal2.drawing            3189858    3189979      144.143          126
     10/22   Metal2.filler              415090     415060     1354.794         1045
     19/0    Via1.drawing              2707568    2707588        1.537           54
     29/0    Via2.drawing              1744345    1744389        4.942          140
     30/0    Metal3.drawing            1318114    1318281      336.342           79
     30/22   Metal3.filler              594864     594617     3340.225         1220
     49/0    Via3.drawing              1120146    1120186        1.588           44
     50/0    Metal4.drawing             197714     197804      374.752           22
     50/22   Metal4.filler              667173     666599     2040.252         2030
    gds_layer_compare: pass

It was seen to fail on a copy with one Activ box added.

Simulation
----------

The scan shift simulation of the final netlist counts the edges on every
enable pin while ``scan_en`` is high, leaving out the step in which
``scan_en`` rises. Both netlists flush all eight chains with the same
captured values. With ``--sram-enables-held`` the 1.0 netlist fails and
the 1.1 netlist passes:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edges, 1.0
     - Clock edges with the pin unknown, 1.0
     - Edges and unknown, 1.1
   * - ``A_MEN``
     - 13
     - 5,411
     - 5,073
     - 0
   * - ``B_MEN``
     - 1
     - 458
     - 87
     - 0
   * - ``A_BIST_MEN``
     - 13
     - 5,744
     - 3,328
     - 0
   * - ``B_BIST_MEN``
     - 1
     - 400
     - 256
     - 0

The ``test_mode`` run of the patched bench fails on the 1.0 final netlist
from random and all-ones starts, with every bias map changed::

    BENCH FAIL 1327631.8 ns: bias map 0: 2 of 32 words changed in scan shift, column 0 reads c0480000, written a2005dff
    BENCH FAIL 1432631.8 ns: bias map 1: 2 of 32 words changed in scan shift, column 2 reads 15005214, written aa0255fd
    BENCH FAIL 1537631.8 ns: bias map 2: 2 of 32 words changed in scan shift, column 0 reads 40084100, written b2004dff
    BENCH FAIL 1642631.8 ns: bias map 3: 2 of 32 words changed in scan shift, column 0 reads 00014410, written ba0045ff
    BENCH FAIL 4 errors

On the patched synthesis netlist it passes from all four starts, and so it
does on the 1.1 final netlist (``make eco-test-mode-netlist
NETLIST=build/eco/layout/final.v``: three random starts and all ones, 58
to 73 s each). Sign-off's gate simulation of the recorded run passes it on
both 1.1 netlists too.

The power-grid check on the 1.1 layout puts scan shift at 30.88 mW against
38.34 mW, with the SRAMs at 0.26 mW against 7.78 mW, and leaves the flood
and BIST as they were (run record Power grid on the 1.1 layout).

Sign-off
--------

Sign-off of release 1.1 runs ``signoff/neva_fep_eco.toml`` (name
``neva_fep-eco``), with the 1.0 limits, a comparison against the 1.0
layout and goals of no cell added, removed or moved. Besides the layout
checks above, a partial run with ``--only mutants`` was made on the
patched RTL and bench. Its draw catches 30 of 30 and 20 of 20, with one
mutant proved equivalent in each set (Neva-FEP verification, section
Mutants).

The recorded run of ``neva_fep-eco`` (``signoff run
signoff/neva_fep_eco.toml --record``, on the layout of this record) ended
in ``SIGNOFF PASS neva_fep-eco: 30 passed; not applicable: rebuilt,
levels, faults, record``. Its figures against the 1.0 record:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - setup slack, slow corner (ns)
     - +1.0818
     - +1.0817
   * - hold slack, fast corner (ns)
     - +0.1182
     - +0.1211
   * - power, flood at the fast corner (mW)
     - 63.85
     - 63.85
   * - IR drop, VDD / VSS
     - 0.22% / 0.25%
     - 0.22% / 0.25%
   * - wire length (um)
     - 3,058,600
     - 3,062,000
   * - gate simulation
     - 24 of 24
     - 24 of 24
   * - coverage, lines / branches
     - 98.8% / 96.9%
     - 98.8% / 96.9%
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 30 of 30 / 20 of 20
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - frozen: cells added, removed, moved
     - 
     - 0, 0, 0 (74 nets rerouted)

Stricter antenna rules
----------------------

Sign-off's antenna check reads the router's view, and the kit's own antenna
deck excuses every layer of a net that a diode touches anywhere. We also
ran a stricter copy of the kit's antenna deck on the 1.0 and the 1.1 GDS
(KLayout, 15 threads, about 38 minutes each, both at once). The copy was
made at run time from the installed deck with four edits: the deck's own
folder named in full, the diode flag cleared, and each layer's ratio
excused by a diode only when the metal up to that layer already joins it.
Both reports hold 0 markers in all 31 rule categories, so the rerouted
enable nets, which carry no diode, meet the ratios on their own metal.

The edit step was not in the checkout when these runs were made. It is now
``scripts/antenna_strict.py``, run by ``make check-antenna-strict``; the
deck it writes differs from the one these runs used only in the
indentation of one line. The 1.0 and 1.1 runs themselves were not repeated
with it.

Not run or weak
---------------

- The release run of 1.1 is recorded in the run record Sign-off runs,
  section Release 1.1.
- ``make eco-test-mode-netlist`` builds the cells from the kit's
  Liberty, with the kit's model of the clock gate, because Verilator never
  resets the netlist with the kit's Verilog cell models. They are
  zero-delay and are not sign-off's gate simulation.
- No capture cycle from a shifted state is simulated with the macros'
  contents checked. The bench asserts ``rst_n`` before ``scan_en`` falls.
- On the RTL the ``test_mode`` run passes with or without the gates,
  since no SRAM is accessed while it shifts. No mutant of the sign-off
  draw lies on the gates.
- A second mutant draw with ``--seed 2`` catches only 23 of 30, below the
  85% that sign-off asks, while the control logic passes with one
  survivor. None of the eight survivors touches the ECO, and no runs were
  written for them (Neva-FEP verification, section Mutants).
- The enable-pin slacks come from the flow's nominal extraction. Sign-off
  spreads capacitance by corner, and its slack check passes with the
  figures above.
- In shift the macros' write and read enables, addresses and data still
  follow the scan data, and the SRAMs draw their idle 0.26 mW.
