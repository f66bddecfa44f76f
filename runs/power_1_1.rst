Power of release 1.1 by group, unit and enable bank
====================================================

Release 1.1 draws 63.85 mW in the flood at the fast corner (1.32 V, -40 C),
as sign-off reports it: 28.32 mW in the pads and 35.53 mW in the core. Two
thirds of the core is clock, 11.56 mW in the clock network and about 11.6 mW
at the clock pins of the registers. Half of the 7,178 registers hold their
value through a feedback mux, and 2,417 of those are clocked on every cycle,
whether they load or not. Below we split the flood power by group and by
unit, list those registers by bank with a decision on gating each bank, and
record what the power-grid check's handling of gated clocks changed on the
1.1 layout.

Every figure comes from the release run of 1.1 (commit 172f076, ``make
signoff SIGNOFF_FLAGS=--release`` in a fresh clone, run record Sign-off
runs, section Release 1.1). Its build folder was linked to
``build/release-1.1/src/build``, where ``make release-build VERSION=1.1
RELEASE_SIGNOFF=1`` puts it:

.. list-table::
   :header-rows: 1

   * - Input
     - File in the build folder
     - Content
   * - layout
     - ``eco/layout/final.v``, ``final.def``, ``final_fast.spef``
     - sha256 79c5f9fd… and a92d3db4…, 41,890 instances in ``final.v``
   * - sign-off's power
     - ``signoff/neva_fep-eco/power/instances.tsv``, ``clocks.log``
     - power of each instance, sign-off's cell groups
   * - sign-off's activity
     - ``signoff/neva_fep-eco/activity/activity.tcl``
     - each pin's toggle rate, 301,313 to 637,533 ns of ``test=workload``
   * - the check's activity
     - ``eco/power/activity/{flood,shift,bist}``
     - simulations of ``final.v``, flood from 301,313 to 637,633 ns
   * - Liberty
     - the platform's ``sg13g2_stdcell_fast_1p32V_m40C.lib``
     - cell energies and pin capacitances

The check's activity was copied to ``build/power_11/activity`` with a new
checksum stamp, because make writes that stamp into the activity folder.
The runs were made with the changes of this record in the tree:

.. code-block:: sh

   REL=build/release-1.1/src/build
   make power-record LAYOUT_DIR=$REL/eco/layout SIGNOFF_POWER_DIR=$REL/signoff/neva_fep-eco/power \
       ACTIVITY_DIR=build/power_11/activity POWER_RECORD_DIR=build/power_11/record \
       ENABLE_BANKS_CSV=runs/enable_banks_1_1.csv
   make check-power-grid LAYOUT_DIR=$REL/eco/layout SIGNOFF_POWER_DIR=$REL/signoff/neva_fep-eco/power \
       ACTIVITY_DIR=build/power_11/activity POWER_DIR=build/power_11/after

``power-record`` runs ``scripts/power_groups.py`` and
``scripts/enable_banks.py`` in about 20 s. Both stop on a line of their
inputs that they cannot read and on a missing file. Once each was given a
bad input: an ``instances.tsv`` with a row of four fields stopped the first
(``instances.tsv:1001: cannot read``), and a SAIF with one record cut short
stopped the second (``nets.saif:2000: cannot read``).

Flood power by group
--------------------

Sign-off's power script writes each instance's power, and its clock script
writes the cell groups (``GROUP clock`` for every cell with a clock on an
output pin, ``GROUP sequential`` for every register). Its five figures are
reproduced exactly when the instances are taken in this order: macros, pad
cells, clock cells, registers, and the rest as combinational. Our clock
network is found from the netlist alone. We walk back from every clock pin
to the clock pads and then forward through buffers, inverters, the clock pin
of each gate and the data pins of the clock muxes, as the timer propagates
clocks. That gives the same 2,345 cells as sign-off's group, so both report
11.56 mW. Each cell's power holds its own internal power and the switching
of the net that it drives, which is where the wires and the register clock
pins of a leaf net are charged.

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
     - Share
     - Sign-off (mW)
   * - clock network
     - 11.56
     - 18.1%
     - 11.56
   * - sequential
     - 22.25
     - 34.8%
     - 22.25
   * - combinational
     - 1.48
     - 2.3%
     - 1.48
   * - SRAM
     - 0.24
     - 0.4%
     - 0.24
   * - pads
     - 28.32
     - 44.4%
     - 28.32
   * - total
     - 63.85
     - 
     - 63.85

Sign-off's clock figure leaves out the internal energy of the register
clock pins, which it counts as sequential. From the Liberty (the clock pin's
table without a condition, at 0.05 ns) and sign-off's activity, that is
11.33 mW for the 3,952 registers on ungated branches and 0.31 mW for the
3,226 below the 68 gates. So the clock costs about 23.2 mW of the 35.5 mW
core, two thirds of it. Of the pads' 28.32 mW, 12.80 mW go to the forwarded
clocks ``evt_clk`` and ``ccd_clk`` into the board's loads, which 2.0 keeps.

The clock network splits as follows. A branch cell drives other clock
cells, and a leaf cell drives registers, macros or pads. The root net from
the ``clk`` pad to the first buffer is charged to the pad (0.02 mW).

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - root and branches above the gates
     - 195
     - 1.42
     - 2.15
     - 3.57
   * - leaves above the gates
     - 781
     - 4.01
     - 3.41
     - 7.42
   * - clock muxes
     - 4
     - 0.01
     - 0.01
     - 0.01
   * - clock gates
     - 68
     - 0.15
     - 0.01
     - 0.16
   * - branches below a gate
     - 280
     - 0.08
     - 0.07
     - 0.14
   * - leaves below a gate
     - 1,017
     - 0.16
     - 0.10
     - 0.26

Below the gates the tree holds 1,297 buffers for 3,226 registers and draws
0.40 mW. Above them, 976 buffers and 4 clock muxes for 3,952 registers and
68 gates draw 11.00 mW.

Flood power by unit
-------------------

Units are the top instances of ``fep_core``. A cell whose name lies in a
unit belongs to it, and so does each clock gate. Buffers that the clock
tree builder added form the clock tree. Cells that synthesis or repair
named without a hierarchy go with the registers that they feed, and failing
that with the cells that feed them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock network
     - Sequential
     - Combinational
     - SRAM
     - Pads
     - Total (mW)
   * - lane 0
     - 0.02
     - 6.06
     - 0.46
     - 0.03
     - 
     - 6.57
   * - lane 1
     - 0.02
     - 6.07
     - 0.45
     - 0.03
     - 
     - 6.57
   * - regs
     - 0.10
     - 2.21
     - 0.01
     - 
     - 
     - 2.32
   * - bias maps (4)
     - 
     - 2.72
     - 0.01
     - 0.01
     - 
     - 2.74
   * - adc_rx
     - 
     - 0.95
     - 0.27
     - 
     - 
     - 1.22
   * - ingress
     - 
     - 0.65
     - 0.08
     - 
     - 
     - 0.73
   * - sequencer
     - 0.01
     - 2.19
     - 0.03
     - 
     - 
     - 2.23
   * - packetizer
     - 
     - 0.48
     - 0.01
     - 
     - 
     - 0.49
   * - fifo (``u_fifo``)
     - 
     - 0.18
     - 0.02
     - 0.18
     - 
     - 0.38
   * - evt_tx
     - 0.01
     - 0.64
     - 0.09
     - 
     - 
     - 0.74
   * - spi_if
     - 
     - 0.00
     - 0.00
     - 
     - 
     - 0.01
   * - mbist
     - 0.00
     - 0.00
     - 
     - 
     - 
     - 0.00
   * - clocks and resets
     - 0.01
     - 0.09
     - 0.00
     - 
     - 
     - 0.10
   * - clock tree
     - 11.39
     - 
     - 
     - 
     - 
     - 11.39
   * - pads
     - 
     - 
     - 0.04
     - 
     - 28.32
     - 28.36
   * - spare and filler cells
     - 
     - 
     - 0.00
     - 
     - 
     - 0.00

``spi_if`` and ``mbist`` draw almost nothing, since ``spi_sck`` runs only
during transfers and the BIST gate stays closed in the flood. The
sequential power of each unit is mostly the clock pins of its registers.

Enable banks
------------

The kit has no enable flop, so synthesis gives each enable register a plain
scan flop and a feedback mux. In the netlist the mux is mostly an
``a22oi`` that takes the select and its complement, followed by an inverter
(1,900 registers). Elsewhere it is merged into the next-state logic, as an
``o21ai`` (874), a ``nand`` or ``a21o`` (410) or another gate, or it is
kept as a ``mux2`` (42). Repair in the layout flow then buffers the select,
often through chains of four or more buffers.

``scripts/enable_banks.py`` finds them by function. For each register it
takes the logic in front of D, up to eight gates deep (buffers and
inverters count as no level), and looks for the nearest net that, held at
one value, makes D equal Q on every pattern of the leaves (all of them for
up to nine leaves, else 512 random ones). Where synthesis kept two or three
load conditions apart, as for ``event_buffer`` (load or shift) or
``spi_read_data``, no single net holds the register, and pairs and triples
are tried. The select is then followed back through buffers and inverters.
A bank is the registers with the same select nets on the same clock branch
(ungated, or below one 1.1 gate).

The netlist has 7,178 registers. 3,472 hold through a feedback mux, in 400
banks, 187 of them with two or three load conditions. Synthesis named 3,447
registers as enable registers (``$_DFFE_``); 3,443 of them are found, and
29 more that it named plainly. Not found are ``u_mbist.state[2]``,
``u_pack.busy_count[0]``, ``u_seq.remaining[5]`` and ``u_spi.address[0]``,
whose hold condition lies deeper or is no set of held nets.

Each bank's duty is the share of the flood window in which its select is at
the loading value, from the check's flood simulation (``nets.saif``). With
several load conditions the duties are added, which is an upper bound,
because the SAIF holds no joint time.

Decision rule
~~~~~~~~~~~~~

A gate replaces the mux when it saves more energy per clock cycle than it
costs. The energies per cycle at 1.32 V, with 0.05 ns at the clock pins
(the tables are flat within 1% below 0.1 ns), are:

.. list-table::
   :header-rows: 1

   * - Item
     - Energy per cycle
   * - ``sdfrbpq_1`` clock pin, one rise and one fall, and its 3.17 fF charged
     - 0.0316 pJ
   * - clock tree for one sink above the gates (11.00 mW over 3,952 registers and 68 gates at 115 MHz)
     - 0.0238 pJ
   * - ``slgcp_1`` clock pin and its 5.39 fF charged
     - 0.0267 pJ
   * - ``slgcp_1`` output pulse into 20 fF, on the cycles it is open
     - 0.0198 pJ
   * - ``a22oi`` select pin charged, per toggle of the select
     - 0.0029 pJ
   * - ``slgcp_1`` enable pin, internal energy and charge, per toggle of the enable
     - 0.0277 pJ

For a bank of W registers with duty d and t select toggles per cycle, the
gate pays when

.. code-block:: text

   W * ((1 - d) * (0.0316 + 0.0238) + t * 0.0029)  >  0.0267 + 0.0238 + d * 0.0198 + t * 0.0277

The tree energy appears on both sides because a gated bank becomes one sink
on the tree above, and its own branch runs only when it loads. The data
that the mux passed on loading cycles reaches the D pin either way, so only
the select pin is saved. Below a 1.1 gate that is open a share g of the
cycles, the new gate's clock pin and tree share are scaled by g, and each
register saves (g - d) instead of (1 - d) of its clock energy. Without
select toggles and outside the 1.1 gates, the break-even width is:

.. list-table::
   :header-rows: 1

   * - Duty
     - 0
     - 0.10
     - 0.25
     - 0.50
     - 0.75
     - 0.90
   * - Break-even width
     - 0.91
     - 1.05
     - 1.33
     - 2.17
     - 4.70
     - 12.35

At the low duties of most banks two registers pay for a gate, and a single
register pays only below a duty of about 0.07, and then by almost nothing.
Banks that load most cycles need many bits. Area, the enable's timing (0.5
to 0.8 ns at the slow corner) and the scan wiring of each gate are not in
the rule. The 85 single registers that it marks for a gate save 0.04 mW
together, and the banks of two and three registers 0.25 mW, so the
designers lose little by a floor of four bits (129 banks, 3,019 registers,
12.9 mW).

Banks by unit
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Banks
     - Registers
     - To gate: banks
     - Registers
     - Keep the mux: banks
     - Registers
     - Banks below a 1.1 gate
     - 1.1 gates
     - Registers below them
   * - lane 0
     - 113
     - 1,125
     - 67
     - 1,074
     - 46
     - 51
     - 43
     - 8
     - 788
   * - lane 1
     - 100
     - 1,124
     - 68
     - 1,085
     - 32
     - 39
     - 33
     - 8
     - 788
   * - regs
     - 60
     - 406
     - 55
     - 395
     - 5
     - 11
     - 9
     - 49
     - 1,492
   * - bias maps
     - 16
     - 304
     - 8
     - 296
     - 8
     - 8
     - 0
     - 0
     - 0
   * - adc_rx
     - 11
     - 163
     - 8
     - 153
     - 3
     - 10
     - 0
     - 0
     - 0
   * - ingress
     - 13
     - 36
     - 11
     - 27
     - 2
     - 9
     - 0
     - 0
     - 0
   * - sequencer
     - 18
     - 65
     - 4
     - 26
     - 14
     - 39
     - 16
     - 1
     - 66
   * - packetizer
     - 17
     - 30
     - 7
     - 11
     - 10
     - 19
     - 0
     - 0
     - 0
   * - fifo
     - 1
     - 1
     - 0
     - 0
     - 1
     - 1
     - 0
     - 0
     - 0
   * - evt_tx
     - 19
     - 109
     - 7
     - 52
     - 12
     - 57
     - 8
     - 1
     - 54
   * - spi_if
     - 20
     - 75
     - 17
     - 72
     - 3
     - 3
     - 0
     - 0
     - 0
   * - mbist
     - 10
     - 32
     - 0
     - 0
     - 10
     - 32
     - 10
     - 1
     - 38
   * - clocks and resets
     - 2
     - 2
     - 0
     - 0
     - 2
     - 2
     - 0
     - 0
     - 0
   * - total
     - 400
     - 3,472
     - 252
     - 3,191
     - 148
     - 281
     - 119
     - 68
     - 3,226

The lanes hold 2,249 of the mux registers, 1,189 in per-channel banks
(scope ``g_channel[k]``) and 1,060 in lane-wide ones. Of the 148 banks that
keep their mux, 115 are single registers. The wider ones load on most
cycles (the Gray pointers of ``adc_rx`` and ``ingress``, the counters of
``regs``, ``u_pack.next_address``) or sit below a 1.1 gate that already
stops their clock: all ten ``mbist`` banks below its closed gate, and the
``evt_tx`` shift and CRC registers below the byte gate, whose summed duty
reaches 1. If every bank marked for a gate were gated, the rule's energies
give 13.2 mW less in the flood. That figure assumes the tree above the
gates shrinks with its sinks, and it is an estimate for choosing banks,
not a prediction of 2.0.

The 20 widest banks:

.. list-table::
   :header-rows: 1

   * - Scope (``u_core.``)
     - Registers
     - Width
     - Select (load value)
     - Duty
     - Toggles per cycle
     - Decision
   * - ``g_lane[0].u_lane``
     - ``event_buffer``
     - 90
     - ``_02382_`` (1), ``net5615`` (1)
     - 0.130
     - 0.087
     - gate
   * - ``g_lane[1].u_lane``
     - ``event_buffer``
     - 73
     - ``_02418_`` (0), ``_07755_`` (0)
     - 0.130
     - 0.087
     - gate
   * - ``g_lane[0].u_lane``
     - ``bias_hold``
     - 64
     - ``bias_capture`` (1)
     - 0.007
     - 0.013
     - gate
   * - ``g_lane[1].u_lane``
     - ``bias_hold``
     - 64
     - ``bias_capture`` (1)
     - 0.007
     - 0.013
     - gate
   * - ``g_lane[1].u_lane``
     - ``event_buffer``
     - 56
     - ``_07755_`` (0), ``u_pack.event_pop[1]`` (1)
     - 0.130
     - 0.087
     - gate
   * - ``g_lane[0].u_lane.g_channel[0]`` to ``[3]``, below the accumulate gates
     - ``done_*`` (baseline and signal counts and sums, ``done_hot``)
     - 51 each
     - ``pixel_mark`` (1)
     - 0.007
     - 0.013
     - gate
   * - ``g_lane[1].u_lane.g_channel[0]`` to ``[3]``, below the accumulate gates
     - ``done_*``
     - 51 each
     - ``pixel_mark`` (1)
     - 0.007
     - 0.013
     - gate
   * - ``g_lane[0].u_lane``
     - ``bias_column center_allowed center_column center_row overscan_column pixel_column pixel_frame``
     - 50
     - ``pixel_mark`` (1)
     - 0.007
     - 0.013
     - gate
   * - ``g_lane[1].u_lane``
     - the same
     - 50
     - ``pixel_mark`` (1)
     - 0.007
     - 0.013
     - gate
   * - ``g_lane[0].u_lane``
     - ``above_threshold line_din not_smaller split``
     - 49
     - ``stage_valid[7]`` (1)
     - 0.026
     - 0.053
     - gate
   * - ``g_lane[1].u_lane``
     - the same
     - 49
     - ``stage_valid[7]`` (1)
     - 0.026
     - 0.053
     - gate
   * - ``g_lane[0].u_lane``
     - ``baseline_mean line_word``
     - 48
     - ``stage_valid[3]`` (1)
     - 0.026
     - 0.053
     - gate
   * - ``g_lane[1].u_lane``
     - the same
     - 48
     - ``stage_valid[3]`` (1)
     - 0.026
     - 0.053
     - gate
   * - ``u_regs``
     - ``access_address access_wdata access_write``
     - 48
     - ``_01176_`` (0)
     - 0.000
     - 0.000
     - gate

The eight ``done_*`` banks share two rows, so the table holds the 20 widest
banks. Net names such as ``_02382_`` are the netlist's.
``runs/enable_banks_1_1.csv`` lists every bank with its unit, scope,
registers, select nets, duty, toggle rate, the 1.1 gate above it, break-even
width, decision and saving.

The 68 gates of 1.1 are in the same file. Their banks and the duty of their
enables in the flood:

.. list-table::
   :header-rows: 1

   * - Gate
     - Gates
     - Registers each
     - Enable duty
   * - ``g_lane[*].u_lane.g_channel[*].u_accumulate_gate``
     - 8
     - 101
     - 0.076
   * - ``g_lane[*].u_lane.g_channel[*].u_window_gate``
     - 8
     - 96
     - 0.007
   * - ``u_regs.g_step[*].u_gate``, the sequencer table
     - 32
     - 32
     - 0.000
   * - ``u_regs.g_hot[*].u_gate``, the hot-pixel list
     - 16
     - 23
     - 0.000
   * - ``u_regs.u_gate_config``
     - 1
     - 100
     - 0.000
   * - ``u_seq.u_gate_step``
     - 1
     - 66
     - 0.250
   * - ``u_evt.u_byte_gate``
     - 1
     - 54
     - 0.410
   * - ``u_mbist.u_gate``
     - 1
     - 38
     - 0.000

These 3,226 registers draw 0.31 mW at their clock pins, against about
9.2 mW if they ran every cycle.

The power-grid check's clock activity
-------------------------------------

The check used to take each pin's activity as the timing view gave it. The
run record Power grid (section How the activity is measured) says that every
clock pin got the clock definitions' activity, so that gated branches
counted as running. The check's own logs
show otherwise: only 5,447 pins took the clock definitions' activity in the
flood, those of the trees from the clock pads down to the gates and clock
muxes. The 5,888 pins below the 68 gates (the gated clock nets, their 1,297
buffers and the 3,226 register clock pins) and the trees below the clock
muxes already took the simulation's activity. The timing view gives the
clock definitions' activity only to the free-running part of each tree.

``scripts/power_grid_check.tcl`` now makes this a rule that it checks. It
walks from each gate's output through buffers and inverters, and fails if
any pin there does not carry the simulation's activity. Above the gates the
clock definitions' activity stays, and the simulation shows the same rate
there. The check then prints the clock network as sign-off groups it (every
core cell with a clock on an output) and its split above, at and below the
gates. For the flood, when ``SIGNOFF_POWER_DIR`` names sign-off's power
folder of the same layout, it compares the two figures, and ``make
check-power-grid`` names the peak only after that comparison has passed.
The folder defaults to ``build/signoff/neva_fep2/power`` where a sign-off
run has left it.

Before is the check as committed (ff62691), after is with this change, on
the same layout and activity. Powers are at 1.0 x, drops and shares at
1.25 x:

.. list-table::
   :header-rows: 1

   * - Workload
     - Total (mW)
     - Clock network (mW)
     - Below the gates (mW)
     - Drop VDD / VSS
     - Worst share
   * - flood, before
     - 37.88
     - 12.02
     - 
     - 3.93 / 3.92 mV (0.30%)
     - 24.3% (VSS Metal1)
   * - flood, after
     - 37.88
     - 12.02
     - 0.42
     - 3.93 / 3.92 mV (0.30%)
     - 24.3% (VSS Metal1)
   * - scan shift, before
     - 30.88
     - 5.76
     - 
     - 2.51 / 2.15 mV (0.19%)
     - 9.8% (VDD Metal1)
   * - scan shift, after
     - 30.88
     - 5.76
     - 3.01
     - 2.51 / 2.15 mV (0.19%)
     - 9.8% (VDD Metal1)
   * - memory BIST, before
     - 110.21
     - 11.86
     - 
     - 8.92 / 7.53 mV (0.68%)
     - 29.1% (VDD Metal1)
   * - memory BIST, after
     - 110.21
     - 11.86
     - 0.23
     - 8.92 / 7.53 mV (0.68%)
     - 29.1% (VDD Metal1)

No figure moved, not by 0.01 mW, because the activity was already right.
Had the branches been counted as running, the clock pins of the 3,226
registers below the gates alone would have added about 9 mW to the flood.
In scan shift the gates are open, and the branches below them draw 3.01 of
the 5.76 mW. The flood stays the peak::

   clock pins flood: 5888 below 68 gates, by origin {saif 5888}; 5447 above them from the clock definitions
   clock network flood: 12.020 mW in 2345 cells, above the gates 11.448 mW (980), gates 0.156 mW (68), below them 0.415 mW (1297)
   clock network flood: 12.020 mW, sign-off's 11.561 mW, +4.0% (margin 8%)
   peak: flood (flood 37.876 mW, scan shift 30.884 mW, BIST 110.212 mW beside them)

The check's clock network is 4.0% above sign-off's for the same cells. The
internal power agrees (5.80 against 5.83 mW), so the two simulations give
the same clock activity. The switching differs (6.22 against 5.73 mW): the
layout's ``final_fast.spef`` is the nominal extraction (it equals
``final_slow.spef``), whereas sign-off extracts the fast corner with 0.88 of
the capacitance (``*C_UNIT 0.88 PF``). If all of the clock's switching were
wire, that would make 6.5% of sign-off's figure, and pin capacitance makes
it less. The margin is 8%, which leaves 1.5 points for the two simulations
(different simulators, windows 100 ns apart). A sign-off folder of another
layout is refused by the checksum of ``final.def`` in its ``report.json``
(not tried).

The comparison was seen to fail once: with a copy of sign-off's folder in
which every clock cell's power was scaled by 0.8, the flood check stopped
with ``power_grid_check: clock network 30.0% off sign-off's, beyond 8%``.

Open points
-----------

- The duty of a bank with two or three load conditions is the sum of
  theirs, an upper bound. Such banks may be gated where the rule keeps
  their mux (``evt_tx`` shift and CRC registers).
- The tree energy per sink is 1.1's average. The 2.0 tree is built anew
  around its gates, so the 13.2 mW is a guide for choosing banks only.
- Four enable registers were not matched, and logic deeper than eight gates
  or wider than 200 gates in front of D is not searched.
- The check's SRAM figure of the flood (2.03 mW, from the access counts) is
  far above sign-off's macro figure (0.24 mW). This was not examined here,
  and the comparison covers the clock network only.
- The 2.0 layout has not been checked. Its gated branches will carry far
  more of the clock, and the comparison with sign-off must then hold as it
  does here.
