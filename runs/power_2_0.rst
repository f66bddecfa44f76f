Power of release 2.0
====================

Release 2.0 draws 47.88 mW in the flood at the fast corner (1.32 V,
-40 C), as sign-off reports it, against 63.85 mW for release 1.1 and the
goal of at most 57.5 mW. The pads are unchanged at 28.3 mW, and the core
falls from 35.53 to 19.57 mW (45% less, where the goal asked 18%). The
goal was met at the first attempt, the clock gating that the power record
of 1.1 chose, with the clock tree and reset trees of the 2.0 flow. No data
gating was tried.

Both figures come from the same workload run (``test=workload`` of the
locked bench, with the plusargs of 1.1) and the same window, from the
bench's ``flood_start_ns`` to its ``flood_end_ns`` (301,313 to 637,533 ns),
which the locked limits fix. The 1.1 figures are those of the 1.1 release
run (run record Power of release 1.1 by group, unit and enable bank). The
2.0 figures are those of the recorded sign-off run of ``neva_fep2`` on the
layout of commit d61763e (run record Sign-off runs, section Release 2.0),
split by ``make power-record`` (``scripts/power_groups.py`` and
``scripts/enable_banks.py``) at commit b508794.

By group
--------

.. list-table:: Flood power at the fast corner, sign-off (mW)
   :header-rows: 1

   * - Group
     - 1.1
     - 2.0
     - Change
   * - clock network
     - 11.56
     - 6.80
     - -41%
   * - sequential
     - 22.25
     - 11.08
     - -50%
   * - combinational
     - 1.48
     - 1.44
     - -3%
   * - SRAM
     - 0.24
     - 0.24
     - 0
   * - pads
     - 28.32
     - 28.31
     - 0
   * - total
     - 63.85
     - 47.88
     - -25%

Our groups equal sign-off's, cell for cell (2,040 clock network cells in
both lists). The register clock pins count as sequential: their Liberty
energy is 4.57 mW on the 1,607 registers that no gate covers and 0.49 mW on
the 5,571 below the 162 gates, against 11.33 and 0.31 mW in 1.1. Most of
the sequential saving is therefore clock pins that no longer toggle, and
the rest is the feedback muxes' inputs that no longer switch.

.. list-table:: Clock network, flood (mW)
   :header-rows: 1

   * - Part
     - 1.1
     - 2.0
   * - root and branches above the gates
     - 3.57
     - 2.89
   * - leaves above the gates
     - 7.42
     - 2.95
   * - clock gates
     - 0.16
     - 0.40
   * - branches and leaves below the gates
     - 0.40
     - 0.55
   * - clock muxes
     - 
     - 0.01

By unit
-------

.. list-table:: Flood power by unit, sign-off (mW)
   :header-rows: 1

   * - Unit
     - 1.1
     - 2.0
   * - lane 0, lane 1
     - 6.57, 6.57
     - 3.16, 3.16
   * - regs
     - 2.32
     - 0.60
   * - bias maps (4)
     - 2.74
     - 0.99
   * - adc_rx
     - 1.22
     - 1.00
   * - ingress
     - 0.73
     - 0.62
   * - sequencer
     - 2.23
     - 2.17
   * - packetizer
     - 0.49
     - 0.44
   * - FIFO
     - 0.38
     - 0.39
   * - evt_tx
     - 0.74
     - 0.50
   * - spi_if, mbist, clocks and resets
     - 0.11
     - 0.12
   * - clock tree
     - 11.39
     - 6.39
   * - pads
     - 28.36
     - 28.35

The sequencer changes little, since most of its step state already sat
below a gate in 1.1. Each lane keeps about 270 bits that load on every
cycle in 1.1 as well (samples, stage valids, products, line buffer
controls), which have no load condition for a gate to use.

Enable banks left
-----------------

``scripts/enable_banks.py`` on the 2.0 final netlist (``runs/enable_banks_2_0.csv``)
finds 608 registers still held by a feedback mux, in 542 banks. 483 of
those banks sit below a gate already: they are sub-banks with a further
load condition inside a gated bank (for example the bias words under the
lane's pixel gate). Of the rest, 118 banks with 138 registers would still
pay for a gate by the energy rule, for an estimated 0.07 mW in all; they
are below the four-bit floor that the RTL applies. 5,571 of the 7,178
registers now sit below a gate.

Own power-grid check
--------------------

``make check-power-grid`` on the 2.0 layout (simulated activity of the 2.0
final netlist for each workload, fast corner, 1.25 times each workload's
power), in the own checks of the recorded run at commit b508794. Its clock
network in the flood is 7.08 mW against sign-off's 6.80 mW (+4.2%, within
the 8% that the check allows), so the check names the peak:

.. list-table:: Power of the core and SRAMs at 1.0 x, worst drop and current density at 1.25 x
   :header-rows: 1

   * - Workload
     - 1.1 power
     - 2.0 power
     - 2.0 clock network
     - 2.0 drop VDD / VSS
     - 2.0 worst density
   * - flood
     - 37.88 mW (peak)
     - 21.73 mW
     - 7.08 mW
     - 0.21% / 0.17%
     - 13.6% (Metal1)
   * - scan shift, 25 MHz
     - 30.88 mW
     - 29.82 mW (peak)
     - 5.95 mW
     - 0.15% / 0.13%
     - 6.9% (Metal1)
   * - BIST
     - 110.21 mW
     - 92.41 mW
     - 6.87 mW
     - 0.59% / 0.44%
     - 24.1% (Metal1)

BIST is run beside the others, at its own activity. As the plan expected,
shift is now the peak of the two workloads that the load is sized by:
every gate is open while ``scan_en`` is high, so shift clocks all 7,178
registers (4.22 mW of clock network below the gates in shift, 0.55 mW in
the flood), while the flood's banks stay closed most of the time. All
drops are far inside the 2% limit, and sign-off's own static drop in the
flood is 0.16% (limit 1.6%).

SRAM power against sign-off
---------------------------

The check gives the SRAMs 2.03 mW in the flood, and sign-off gives them
0.24 mW. Both take the same clock pin energies from the macros' fast
Liberty. They differ in how often each ``when`` of the clock pin is taken to
hold. The check counts the clock edges of every port by the state of MEN,
WEN and REN in the simulation and charges each edge the energy of its
state. The timing view that sign-off uses weighs each ``when`` by the
product of the duty cycles of the pins that it names, as if MEN, WEN and
REN were independent, and multiplies by the clock's toggle rate. On our
ports MEN is high on exactly the edges where WEN or REN is high, so the
chance of an access comes out near the square of the duty cycle where it is
the duty cycle itself.

The FIFO (``u_core.u_fifo.u_ram``) shows it best. Its write port A and read
port B see these edges in the check's flood window (301,313 to 637,633 ns):

.. list-table:: FIFO clock edges by state in the flood, with the clock pin energy of the fast Liberty
   :header-rows: 1

   * - MEN, WEN, REN
     - Energy (pJ)
     - Port A edges
     - Port B edges
   * - 0, 0, 0
     - 0
     - 34,200
     - 34,711
   * - 0, 0, 1
     - 0.4386
     - 0
     - 0
   * - 0, 1, 0
     - 0.6735
     - 0
     - 0
   * - 0, 1, 1
     - 1.6639
     - 0
     - 0
   * - 1, 0, 0
     - 0
     - 0
     - 0
   * - 1, 0, 1 (read)
     - 45.3648
     - 0
     - 3,965
   * - 1, 1, 0 (write)
     - 54.8620
     - 4,476
     - 0
   * - 1, 1, 1
     - 56.6091
     - 0
     - 0
   * - all
     -
     - 38,676
     - 38,676

The fall energy is 0 in every state. On port A, MEN and WEN are each high on
4,476 edges and never apart, and REN is tied low. On port B, MEN and REN are
each high on 3,965 edges and never apart, and WEN is tied low. The duty cycles (time high over
the window) are 0.1157 for ``A_MEN`` and ``A_WEN`` and 0.1025 for ``B_MEN``
and ``B_REN``. Unlike 1.0, the pairs are not one net in the 2.0 netlist.
``A_MEN`` is the packetizer's ``fifo_wen`` ANDed with the inverted
``scan_en``, which holds the enables low in shift since 1.1, and ``A_WEN`` is
``fifo_wen`` through buffers. Port B is built the same way from evt_tx's
``fifo_ren``. ``scan_en`` stays low through the flood, so each pair is equal
at every edge, and the simulated nets have the same time high and toggle
count.

Counted as the check does it, port A draws 4,476 x 54.862 pJ over
336.32 us, which is 0.730 mW. The timing view instead takes the write
``when`` to hold with a chance of 0.1157 x 0.1157 = 0.0134, and
``!MEN & WEN & !REN``, which never occurs, with 0.1157 x 0.8843 = 0.1023.
At the clock's 115.0 MHz this gives (0.0134 x 54.862 + 0.1023 x 0.6735) pJ
x 115.0 MHz, which is 0.092 mW. Port B draws 0.535 mW counted and 0.060 mW
weighted.

Sign-off reports power per instance (``instances.tsv`` of its power
folder) and gives the FIFO 0.1834 mW of internal power. The weighted clock
pins account for 0.152 mW of it. With the same weighting on every input pin
of the macro, which adds the data and address pins (0.032 mW, most of it on
``A_DIN``), our flood activity gives 0.1836 mW. ``scripts/sram_enable_power.py``
does this for all 13 macros from the check's flood counts and nets, the
final netlist and the two Liberty files:

.. list-table:: SRAM power in the flood (mW)
   :header-rows: 1

   * - Macros
     - Counted edges, clock pins
     - Weighted, clock pins
     - Weighted, every input pin
     - Sign-off, internal
   * - FIFO
     - 1.265
     - 0.152
     - 0.184
     - 0.183
   * - line buffers (8)
     - 0.609
     - 0.014
     - 0.050
     - 0.050
   * - bias map RAMs (4)
     - 0.138
     - 0.002
     - 0.004
     - 0.004
   * - all 13
     - 2.012
     - 0.169
     - 0.2375
     - 0.2373

Each line buffer writes and reads about 256 times in the window, so MEN is
high on about 512 edges and WEN and REN on about 256 each, never together. The bias map
RAMs only read, with MEN and REN together on 256 edges. The weighting takes
a line buffer write as 0.0132 x 0.0066 instead of 0.0066, and a bias read as
0.0066 x 0.0066, so these macros keep almost none of their clock pin power.
The rest of sign-off's 0.24 mW is leakage (0.0065 mW) and switching on the
outputs (0.0006 mW). The check adds the same leakage and 0.011 mW of input
pin toggles to its 2.012 mW.

The weighting explains the difference in full. The counted figure is the
right one, because every access draws the Liberty's energy for its state
however the enables are correlated. Sign-off's SRAM group therefore reads
about 1.8 mW low in the flood, and release 2.0 draws about 49.7 mW rather
than 47.88 mW, still inside the goal of 57.5 mW. The SRAM traffic of the
flood is the same in 1.1, so its 63.85 mW is low by the same amount, and the
saving becomes 24% instead of 25%.

Not done or weak
----------------

- All activity is zero-delay, so glitch power is left out, in sign-off's
  figure and in ours.
- No data gating: the equivalence run with 1.1 pairs registers by name, so
  holding an idle operand register would fail it, and the remaining
  combinational power (1.44 mW) leaves little to win.
- The banks below the four-bit floor (0.07 mW by the energy rule) keep
  their muxes.
- Up to commit ad319fd, ``scripts/activity_sram.py`` charged input pin
  toggles on the scalar pins only. The kit's Liberty gives the address,
  data and byte-mask buses their ``direction`` on the bus and not on the
  pin, so the script skipped them. At the larger ``when`` variant they add
  about 0.06 mW in the flood, 1.75 mW in scan shift and 6.27 mW in BIST.
  The script now takes a bus pin's direction from its bus. The figures of
  the three workloads above predate the fix; the check's figures after it
  are in the run record Sign-off runs, section Release 2.0 with the bench
  of 2.1.
