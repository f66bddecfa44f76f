Neva-FEP floorplan
==================

Neva-FEP is laid out flat as one die on IHP SG13G2: a ring of 69 pads, a
core with two rows of six SRAMs, the event FIFO at its center and the
standard cells around them. This page derives the die, places the pads and
macros, sizes the power grid and describes how the scan chains, reset
trees and clock trees are built. The flow that implements it is in
``flow/`` (one script per stage), and the numbers below are the ones in its
settings.

Release 2.0 is laid out anew, but the die, pad ring, macro placement,
power grid, spare-cell clusters and scan architecture are those of 1.x, so
that a 2.0 chip fits the 1.x package and board. New in 2.0 are the reset
trees and a clock tree built around the added clock gates.

Die and core
------------

The south edge carries the ADC and event ports, so its pad row sets the die
width. It holds 28 signal pads, two core supply pairs and one I/O supply
pair, 34 pads of 80 um. We place them at a pitch of 81 um, which leaves a
1 um gap between neighbours for an I/O filler:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
   * - 34 pads at 81 um, plus 6 um of end fillers
     - 2,760
   * - two corner cells
     - 2 x 180
   * - bond pad and seal ring on each side
     - 2 x 140
   * - die width
     - 3,400

The pad ring is therefore 320 um deep on every side (140 um of bond pad and
seal ring, 180 um of pad cell). Another 40 um between the pads and the core
holds the core supply ring, so the core starts 360 um from the die edge and
is 2,679.84 um wide on the 0.48 um site grid.

The height follows from a core utilization of 52% on the routed chip,
counted as standard cells (no fill, decap or antenna cells) plus macros over
the core area. Between the synthesized netlist and the routed chip, repair,
the clock trees and hold buffers grew the cell area by 15% on the first
routed run, so the floorplan step counts that in. It measures the cell area
of the netlist after the scan swap and computes

   core height = (1.15 x cell area + macro area) / 0.52 / 2,679.84 um,

rounded up to whole rows of 3.78 um. The die height is the core height
plus 2 x 360 um, rounded up to 10 um. This is the outline at RTL freeze
(LANES = 2, commit 27ab7af):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - cell area after the scan swap
     - 686,440 um2
   * - SRAM area (12 x 1P, 1 x 2P)
     - 1,107,289 um2
   * - core
     - 2,679.84 x 1,364.58 um (361 rows)
   * - die
     - 3,400 x 2,090 um
   * - standard cells on the routed chip
     - 782,090 um2
   * - routed utilization
     - 51.7%

These sizes were set for release 1.0, and 2.0 keeps the die and core as
they are. The 2.0 netlist has fewer cells (26,502 after synthesis against
31,452 for 1.1), because most feedback muxes gave way to clock gates, so
the same core holds it at a lower utilization. That is reported and not
restored by padding. The formula above would give 2.0 a smaller core, so
the flow fixes the core at the 1.x height of 361 rows instead
(``core_rows`` in the flow settings), and the floorplan check holds the
die and core to the 1.x outline and utilization to at most 54%. ``make
check-pins`` also fails on any change of the die outline or of a pad's
place (section Pads).

Pads
----

Pads are found by the port on their ``pad`` pin, and supply pads by their
cell (``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd``,
``sg13g2_IOPadIOVss``). A supply pad that synthesis dropped is created under
the name ``u_pads.u_pad_<kind>_<edge>_<n>``. Each edge is spread at a whole
micron pitch, so the kit's fillers close every gap exactly, and there is
always at least one filler between two supply pads.

The south row is the pin order of the previous camera chip, which the
front-end board reuses. It must not change. From west to east:

.. list-table::
   :header-rows: 1

   * - Positions
     - Pads
   * - 1 to 6
     - ``adc_data[15]`` down to ``adc_data[10]``
   * - 7, 8
     - core VDD, VSS
   * - 9 to 12
     - ``adc_data[9]``, ``adc_data[8]``, ``adc_clk``, ``adc_sync``
   * - 13 to 20
     - ``adc_data[7]`` down to ``adc_data[0]``
   * - 21, 22
     - IOVDD, IOVSS
   * - 23 to 26
     - ``evt_clk``, ``evt_valid``, ``evt_data[7]``, ``evt_data[6]``
   * - 27, 28
     - core VDD, VSS
   * - 29 to 34
     - ``evt_data[5]`` down to ``evt_data[0]``

The ADC capture logic therefore sits over the western half of the south
edge and the event transmitter over the eastern half, and the two core
supply pairs land near a quarter and three quarters of the width.

The other edges, west to east on the north edge and south to north on the
east and west edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pads
   * - north
     - IOVDD, IOVSS, ``ccd_phase[11]`` to ``ccd_phase[6]``, ``ccd_clk``,
       ``clk``, VDD, VSS, ``ccd_phase[5]`` to ``ccd_phase[0]``
   * - west
     - IOVDD, IOVSS, ``rst_n``, ``test_mode``, ``scan_en``, VDD, VSS,
       ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
   * - east
     - IOVDD, IOVSS, ``frame_sync``, VDD, VSS, ``overflow``

``clk`` enters at the middle of the north edge, above the gap in the north
macro row, so the clock tree root is central.

The pad ring of 2.0 must equal that of 1.1. ``make check-pins`` compares
the die outline, pads, bond pads, corner cells, I/O fillers and top-level
pins of the final DEF with ``doc/pads_1_1.csv``, written from the 1.1
layout by ``scripts/pad_compare.py --write``. It was seen to fail on a
layout with one pad moved by one I/O site.

Macros
------

Every SRAM has its signal pins on one long edge, which faces the logic that
uses it. The 1P macros are 416.64 x 191.34 um and the 2P FIFO
685.49 x 219.77 um.

.. list-table::
   :header-rows: 1

   * - Row
     - Macros, west to east
     - Orientation
   * - north (top of the core)
     - lane 0: ``u_lb[0]``, bias map 0, ``u_lb[1]``; gap; lane 1: the same
     - R0, pins facing south
   * - center
     - event FIFO ``u_core.u_fifo.u_ram``
     - R0, pins facing south
   * - south (150 um above the core edge)
     - lane 2 and lane 3, grouped as in the north row
     - MX, pins facing north

Inside a group the macros stand 5 um apart, and the two groups of a row are
140 um apart at the middle of the core. That leaves 10 um between each row
and the east and west core edges. The north row is flush with the top of the
core. Under the south row a 150 um band holds the ADC capture and event
output logic next to their pads. The lanes fill the central band, lanes 0
and 1 under the north row and lanes 2 and 3 over the south row, with the
packetizer around the FIFO.

The flow finds each macro by its cell and by its lane, map or FIFO index in
the instance name, whatever separators synthesis wrote. Rows are cut 10 um
around every macro, so no cell stands closer than that (the halo), which
also keeps the 5 um slits between macros empty. The two 140 um middle
channels carry the core clock and CCD bus (north) and the sample bus and
FIFO read data (south), so their placement density is held to 50%.

Power grid
----------

Core supply enters at five VDD/VSS pad pairs: two on the south edge and one
on each of the others. A core ring of TopMetal1 (east and west sides) and
TopMetal2 (north and south sides) runs 4 um outside the core, 10 um wide
with 5 um between VDD (inner) and VSS (outer). The router's pad connection
joins the east and west pads to the ring. On the south and north edges it
draws nothing, so the flow draws those stubs itself: 20 um wide, VSS on
TopMetal1 from the pad's VSS bus to the outer ring, and VDD on TopMetal2
from the pad's VDD bus to just outside the pad, then on TopMetal1 across the
VSS ring to the inner ring. Only the ten core supply pads are joined, so the
pad ring's own supply bus does not stand in for them.

Inside the ring:

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width, pitch (um)
   * - TopMetal2
     - horizontal straps, supply only
     - 10, 150 (5 um between VDD and VSS)
   * - TopMetal1
     - vertical straps
     - 4, 100
   * - Metal5
     - horizontal straps over each SRAM, across its Metal4 pins
     - 2, 15
   * - Metal1
     - rails on the cell rows
     - 0.44

The SRAM supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) run upright on
Metal4. ``VDD!`` covers only the bottom 38.8 um of a 1P macro (47 um of the
2P), so the Metal5 pitch of 15 um puts at least two VDD straps over it in
either orientation. ``VDD!`` and ``VDDARRAY!`` both join VDD. The Metal5
straps connect up to the TopMetal1 straps that cross the macro.

We size the grid for a peak of 100 mW at the fast corner (1.32 V), that is
76 mA a rail. Current density must stay at or below 56% of the LEF's DC
limit, and static drop at or below 1.6% of 1.32 V (21 mV):

.. list-table::
   :header-rows: 1

   * - Wire
     - Capacity at 56% (mA)
     - Load (mA)
   * - ring side, TopMetal1 10 um (15 mA/um)
     - 84
     - at most 76, the whole chip from one side
   * - pad stub, 20 um
     - 168
     - about 15 a pad, 25 if one pad takes a third
   * - TopMetal2 strap, 10 um (16 mA/um)
     - 90
     - about 8 (ten VDD straps over the core)
   * - TopMetal1 strap, 4 um
     - 34
     - about 3 (27 VDD straps)
   * - Metal5 strap over an SRAM, 2 um (2 mA/um)
     - 2.2
     - about 0.3 (3.4 mA of BIST current over 13 straps)

For the drop, a strap of sheet resistance R, width w and length L, fed at
both ends and drawing a uniform current density J over a pitch p, drops
J p R L\ :sup:`2` / 8w. With J = 76 mA / 3.81 mm2, the TopMetal2 straps
across the 2,680 um core drop 3.9 mV alone and the TopMetal1 straps over
the 1,421 um height 2.6 mV alone. The mesh of both drops less than either.
Metal1 rails between TopMetal1 straps 100 um apart drop under 0.1 mV. With
the ring and the pad stubs we expect under 10 mV, about half the limit.
These are hand estimates. The measured drop and current density, with the
BIST and scan shift activity as well as the flood workload, come from the
power runs.

TopMetal2 lines wider than 5 um keep 5 um from any neighbour that runs
beside them for more than 50 um. The straps keep 5 um between VDD and VSS,
the first strap starts 20 um inside the core, and the ring keeps 5 um
between its lines. The layout check measures this on the grid. Signals route
on Metal2 to TopMetal1, so TopMetal2 carries supply only.

Scan
----

Every flop is swapped for its scan twin right after the netlist is read,
before the grid is built (``sg13g2_dfrbp_*`` to ``sg13g2_sdfrbp_*``,
``sg13g2_dfrbpq_*`` to ``sg13g2_sdfrbpq_*``). The swap is done on the
database, since the kit's scan insertion crashes once a power grid exists.
Each ``SCE`` pin goes to the net that drives the clock gates' test enable,
which is ``scan_en``. Placement repair gives that net its buffer tree.

After a first global placement the flops are stitched into eight chains by
location. Chain i starts at the output of the ``adc_data[i]`` pad and ends
at the input of the test mux that puts it on ``evt_data[i]``, replacing
the direct connection of ``scan_out[i]`` to ``scan_in[i]`` in the RTL.
The flops are grouped by their functional clock (the clock root behind
buffers, gates and test muxes), largest domain first, and ordered in a
serpentine over 120 um bands inside each domain. The sequence is cut into
eight chains whose lengths differ by at most one. Grouping by domain keeps
the number of domain changes along a chain to a few, so no lockup latch is
placed, and the shift paths at those changes get hold repair with the
rest. A chain never ends on a synchronizer's first stage
(``stage1_reg``). Each chain starts on an ADC-domain flop next to its scan
input pad, so the scan input is timed against ``adc_clk``, the clock of its
own port. The core clock holds 6,823 of the 7,178 flops, the ADC clock
191, the SPI clock 139 and the two divided clocks 25. Release 2.0 has the
same registers as 1.x, and a flop below a clock gate counts with the clock
behind the gate, so these counts hold for both.
Chains 0 to 6 change domain once, from their ADC head into the core clock,
and chain 7 takes the SPI and divided-clock flops after its share (five
domain changes). Every chain has 897 or 898 flops. The chain order is written to
``build/layout/scan_chains.txt`` for the shift simulation.

Placement
---------

After the scan stitch the design is placed again, timing driven, at a
target density of 0.60. The reset trees are then built (section Reset
trees) and each clock gate is moved to the center of its registers
(section Clock trees). Repair then fixes slew, load and fanout (the kit's
fanout limit of 8 builds the ``scan_en`` tree), and repairs setup at the
slow corner before detailed placement. Both the slow and fast Liberty
views of the cells, pads and SRAMs are loaded. The placed design is
written as ``3_place.odb`` and ``3_place.def``.

Reset trees
-----------

Each synchronized reset reaches a few thousand asynchronous clears. In
1.x repair buffered these nets for fanout and strung the buffers into long
chains across the core. On the 1.1 layout the clk reset was a chain 37
buffers deep with 680 buffers, and its last pin saw the release 5.79 ns
after the synchronizer at the slow corner, two thirds of a clk period.

From 2.0 ``flow/reset_tree.tcl`` builds a tree for each synchronized reset
after the timing-driven placement, from the locations of its sinks:

1. The buffers that placement put on the synchronizer's output are taken
   out.
2. The sinks are split by location into clusters of at most 8, the kit's
   fanout limit, by halving across the longer side of their bounding box.
3. Each cluster gets a buffer at its center, the smallest of
   ``sg13g2_buf_2`` to ``_16`` whose drive resistance times its load stays
   within 0.1 ns at the slow corner.
4. The buffers are clustered the same way, level by level, until one root
   buffer beside the synchronizer drives the top level. The synchronizer's
   bypass mux is too weak for the long wires at the top of the tree.
5. The tree's buffers and nets are marked dont-touch, since repair
   would otherwise take the tree apart and string its buffers into chains
   again.

The roots are the outputs of the reset synchronizers' bypass muxes and of
the pipeline reset's bypass mux. On the 1.1 RTL the trees gave:

.. list-table::
   :header-rows: 1

   * - Reset
     - 1.1 layout
     - Placed tree
   * - clk domain
     - chain 37 deep, 680 buffers, last pin 5.79 ns
     - 4 levels, 469 buffers, last pin 1.12 ns
   * - pipeline reset ``pipe_rst_n``
     - chain 23 deep, last pin 4.77 ns
     - 4 levels, last pin 1.11 ns

Times are from the synchronizer's output at the slow corner. The placement
stage reports each tree with its sinks, buffers, levels, first and last
arrival and worst recovery and removal slack.

Clock trees
-----------

A gated branch draws power only in the cycles when its gate is open, so
the tree of 2.0 is built to keep the free-running part above the gates
small and short, as well as to meet skew:

- After placement each clock gate is moved to the center of the registers
  it drives. On the 1.1 RTL placement had left the gates a median 218 um
  from there, each with a long first wire in its branch, and the move
  brought that to 7 um.
- A leaf buffer takes up to 8 registers within a cluster diameter of
  120 um, against 60 um in 1.x. Within 60 um a leaf found 3.8 registers on
  average, and the tree's estimate with 120 um had 35% fewer buffers and
  6% less capacitance.
- The leaves aim at a slew of 0.15 ns at the slow corner instead of the
  libraries' 84 ps, which gave less skew, insertion and capacitance in the
  tree's estimate. Sign-off allows 150 ps at the typical corner.
- Clock nets route on Metal4 to TopMetal1, and the tree and the timing
  estimates take the resistance and capacitance of Metal4 and Metal5
  (``set_wire_rc -clock``), which are closer to the extracted clock wires
  than the platform's default.

The layers follow the extracted capacitance per um of the clock wires of
the 1.1 layout:

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacitance (fF/um)
   * - Metal5
     - 0.110
   * - Metal4
     - 0.111
   * - Metal2
     - 0.116
   * - Metal3
     - 0.127
   * - TopMetal1
     - 0.158

TopMetal1 stays open for the few long runs near the root. Without it the
routed tree had two more levels and 0.2 ns more insertion, for no less
capacitance. ``make check-clocks`` (``scripts/clock_report.tcl``) reports
each clock of the routed chip: buffers, gates, levels, wire length,
capacitance, its C V\ :sup:`2` f power, and insertion and skew at the
slow and fast corners.

Every macro port has a functional and a BIST clock pin, and both take
``clk``. The kit's Liberty times read data from the functional pin alone
and gives ``A_BIST_EN`` no arc, so a BIST clock pin on a later branch of
the tree makes BIST reads late while timing reports them met. Release 2.1
clocks the macros early by useful skew, and both pins of a port must then
take the same offset. The clock report therefore lists the 14 macro ports
(port A of the 12 single-port macros, ports A and B of the FIFO) with the
rising arrival at both clock pins in function mode at the slow and fast
corners, and fails a port whose two pins are more than 20 ps apart at
either corner, or whose clock pin is missing, unconnected or without an
arrival of ``clk``. Beside them it gives the built offset, the mean arrival
at the ``dout`` registers that capture the port's read data minus the
arrival at the functional pin. Port A of the FIFO only writes, so we take
the registers that launch its inputs instead. The planned offsets of the
flow settings (``sram_clock_offset``, keyed by ``fifo``, ``bias`` and
``line``) are printed next to the built ones.

In 2.0 the two pins of 11 of the 14 ports are on different leaves, and 13
ports stay within 2 ps. The pins of
``u_core.g_lane[0].u_lane.g_channel[1].u_lb.u_ram`` are 50.0 ps apart at
the slow corner and 18.9 ps at the fast one, so the 2.0 layout fails the
rule. Its built offsets are 0.010 to 0.059 ns at the slow corner, which is
what placing the ``dout`` registers next to the macros gives without useful
skew.

SRAM clock offsets
------------------

At 140 MHz the read data of an SRAM does not reach its capture register in
one cycle. The access alone takes 6.4 to 6.9 ns at the slow corner, and
there is no logic between the macro's output pins and the ``dout``
registers beside it, so nothing in the data path can be made faster. The
timing run of the 2.0 layout at 7.1429 ns (sign-off parasitics, slow
corner) missed these paths by 0.50 ns for the FIFO's port B, 0.38 ns for
the bias maps and 0.29 ns for the line buffers. The SRAM inputs, on the
other hand, kept more than 0.6 ns. Release 2.1 therefore clocks each macro
earlier than the registers around it by a planned offset per macro class
(useful skew). The offset goes on the macro clock pins only. The registers
that launch the SRAM inputs stay on the register tree, because an input
launched from the advanced branch would lose most of its margin.

The offsets are planned at the slow corner as the miss of the 2.0 run,
plus about 0.05 ns for on-chip variation on the new branch (the branch
leaves the tree one to three levels higher than the registers' leaves, so
the 5% derates act on a longer uncommon part), plus 0.1 ns of margin for
the difference between the flow's extraction and sign-off's:

.. list-table::
   :header-rows: 1

   * - Macro class
     - Macros
     - 2.0 miss at 7.1429 ns
     - Planned offset
   * - event FIFO, both ports
     - ``u_core.u_fifo.u_ram``
     - 0.50 ns
     - 0.65 ns
   * - bias maps
     - ``u_core.g_bias[*].u_bias.u_ram.u_ram``
     - 0.38 ns
     - 0.55 ns
   * - line buffers
     - ``u_core.g_lane[*].u_lane.g_channel[*].u_lb.u_ram``
     - 0.29 ns
     - 0.45 ns

The offset is measured from the mean clock arrival at the macro's read
data registers to the latest arrival at its clock pins. The FIFO's port A
only writes, and takes the offset of port B, since its inputs keep over
4 ns and one branch for both ports keeps the write and read clocks of the
macro together.

Each macro port has a functional and a BIST clock pin (``A_CLK`` and
``A_BIST_CLK``, ``B_CLK`` and ``B_BIST_CLK``), and ``BIST_EN`` selects
which one the array uses. The kit's timing model times read data only from
the functional pin and gives ``BIST_EN`` no arc, so an offset on the
functional pin alone would leave BIST reads late at 140 MHz while timing
reports them met. Both pins of every port therefore hang on one buffer.

The clock tree stage builds the branches (``flow/sram_clocks.tcl``). The
macro clock pins come off the clock net before the tree is built, so that
the tree balances the registers alone. Afterwards each macro gets one
buffer at the driver of a net of the free-running tree, which drives all
of its clock pins. The tree nets that arrive 0.08 to 0.6 ns ahead of the
aim and drive fewer than eight loads, the kit's fanout limit, are ranked
by a guess of the branch delay, and the six best are tried
with two buffer sizes, each timed at the slow corner with placement
estimates. The closest to the aim is kept and marked dont-touch, so that
repair leaves it alone. The cost falls on the SRAM inputs, whose setup
margin shrinks by the offset, and on hold out of the macros at the fast
corner, where the offset is about 0.4 times the slow corner's.

Spare cells
-----------

The layout carries spare cells, so that a late fix can be made in the metal
layers alone. ``flow/spare_cells.tcl`` places them in the placement stage,
after setup repair and before detailed placement. There are 45 clusters of
seven cells, 315 in all (1.0% of the cells of 1.x):

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
     - Inputs
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 1 each
     - (drive the others)
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 1 each
     - low
   * - ``sg13g2_inv_2``
     - 1
     - low
   * - ``sg13g2_mux2_1``
     - 1
     - data low, select high
   * - ``sg13g2_dfrbp_1``
     - 1
     - D and ``RESET_B`` high, ``CLK`` low

The low tie carries eight inputs and the high tie three, inside the kit's
fanout limit of 8. Cells are named ``spare_<region>_<n>_<cell>`` and their
tie nets ``spare_<region>_<n>_low`` and ``_high``. The gates and ties are
marked dont-touch, so repair leaves them alone. The flip-flops are left
free, because a dont-touch flop stops the clock tree builder, and the tree
step skips them, since their clock is tied. The flip-flop passes the
equivalence check of the placed netlist, so each cluster has one. Sign-off's
structure, equivalence and placement checks pass with the spares and ask for
no ``[[allow]]`` entry, so the configuration lists none. A spare
flop is not on a scan chain.

The regions are found by querying each block's registers by instance name.
Each region gets clusters in proportion to its register count (synthesis
keeps no hierarchy in the names of the logic gates, so the registers stand
for the logic), at least one each, and the clusters are placed at k-means
centers of that region's registers:

.. list-table::
   :header-rows: 1

   * - Region
     - Registers
     - Clusters
   * - lane 0 (``u_core.g_lane[0]``)
     - 1,823
     - 11
   * - lane 1 (``u_core.g_lane[1]``)
     - 1,823
     - 11
   * - bias maps (``u_core.g_bias``)
     - 484
     - 3
   * - control (``u_regs``, ``u_seq``, ``u_spi``, ``u_mbist``)
     - 2,494
     - 15
   * - packetizer and FIFO (``u_pack``, ``u_fifo``)
     - 119
     - 1
   * - ADC port (``u_adc``, ``u_ingress``)
     - 287
     - 2
   * - event port (``u_evt``)
     - 136
     - 2

The placement stage writes each cluster's center after legalization to
``build/layout/spare_cells.txt``. On the 1.0 layout the lane clusters
spread over the whole central band (x from 475 to 2,824 um), the control
clusters lie in the eastern third of the core, next to the SPI pads and
the register file, and the port clusters stand among the ADC capture and
event transmitter logic. Utilization of the routed chip rose from 51.7% to
51.8% with them.

Release 1.1 used 20 of the 315 spare cells, from 14 clusters, for the 15
gates that hold the SRAM enables low in scan shift (Neva-FEP
specification, section Releases), and the run record Release 1.1 ECO
lists them. In 2.0 those gates are part of the RTL and are placed with the
other cells, so all spare cells are free again. The spare cells are placed
by the same script with the same 45 clusters in the same regions, and
their centers follow the registers of the 2.0 placement.

Checks
------

``scripts/check_floorplan.tcl`` reads the placed DEF with the flow settings
and fails when any of these does not hold:

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - utilization
     - cells without fill or decap, plus macros, over the core: 50 to 54%
   * - macros, halo
     - 13 SRAMs inside the core, no cell within 10 um of one
   * - macro pins
     - lanes 0 and 1 in the north half in R0, lanes 2 and 3 in the south
       half in MX, FIFO in R0
   * - pad sides
     - every port on the edge that the Neva-FEP interface gives it, the
       south signal pads in the order above, supply pads per edge as above
   * - scan
     - no plain flop but the spare flops (named ``spare_*``, clock on a low
       tie), one scan enable root, eight chains from
       ``adc_data[i]`` to ``evt_data[i]`` that cover every flop once, differ
       in length by at most one and never end on ``stage1_reg``
   * - layers
     - signal and clock routing up to TopMetal1, no signal wire on
       TopMetal2
   * - TopMetal2 spacing
     - 5 um beside a supply line wider than 5 um over a run of more than
       50 um

It was seen to fail on a placed DEF in which one line buffer of lane 0 had
been flipped to MX.
