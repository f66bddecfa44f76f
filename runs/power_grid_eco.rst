Power grid on the 1.1 layout
============================

In release 1.1 every SRAM enable pin is held low while ``scan_en`` is high,
so the macros are no longer read and written at random in scan shift. In
1.0 those accesses made shift the chip's peak (38.34 mW, of it 7.78 mW in
the SRAMs). We ran the power-grid check on the 1.1 layout with the settings
of the 1.0 record (Power grid: static drop and current density): fast
corner, every instance power at 1.25 x, 2% drop a rail, 70% of the LEF's DC
limit, and the flood, scan shift and BIST workloads from zero-delay
simulations of the final netlist with the same benches and windows. The 1.0
layout was checked again beside it, so both columns below come from the
same scripts.

Run
---

.. code-block:: sh

   make check-power-grid POWER_DIR=build/eco_c/power_10
   make check-power-grid LAYOUT_DIR=build/eco/layout \
       POWER_CHAINS=build/layout/scan_chains.txt POWER_DIR=build/eco_c/power_11

The check picks its files from ``LAYOUT_DIR`` (``final.def``,
``final_fast.spef``, ``final.v``, ``scan_chains.txt``), so no rule of its
own is needed for the 1.1 layout. The ECO moves no cell and leaves the
chains as they are, so the 1.0 chain list is given for the shift bench.
Both runs ended with ``run: commit d51ae4f with changes``:

.. list-table::
   :header-rows: 1

   * - Release
     - ``final.def`` sha256
     - ``final.v`` sha256
     - Results
   * - 1.0
     - 6aaf545d7bc1ff8e
     - e118b274acd8d9ab
     - ``build/eco_c/power_10``
   * - 1.1
     - a92d3db471441006
     - 79c5f9fd9c7a5424
     - ``build/eco_c/power_11``

The 1.0 figures equal those of the 1.0 record to 0.01 mW.

The release run of 1.1 (commit 172f076, ``make signoff`` in a fresh clone,
which runs the check on ``build/eco/layout`` with the chain list that the
ECO stage copies from 1.0) gave the same 1.1 figures: flood 37.88 mW,
shift 30.88 mW, BIST 110.21 mW, drops 0.30%, 0.19% and 0.68%, densities
24.3%, 9.8% and 29.1% (run record Sign-off runs, section Release 1.1).

Results
-------

Powers are at 1.0 x, drops and shares at 1.25 x. The drop is the worst
cell supply pin of the rail, the share the worst segment of any layer.

.. list-table::
   :header-rows: 1

   * - Workload
     - Cells, of it clock network (mW)
     - SRAMs (mW)
     - Total (mW)
     - Drop VDD / VSS
     - Worst share
   * - flood, 1.0
     - 35.84, 12.02
     - 2.03
     - 37.87
     - 3.93 / 3.92 mV
     - 24.3% (VSS Metal1)
   * - flood, 1.1
     - 35.85, 12.02
     - 2.03
     - 37.88
     - 3.93 / 3.92 mV
     - 24.3% (VSS Metal1)
   * - scan shift, 1.0
     - 30.56, 5.76
     - 7.78
     - 38.34
     - 3.01 / 2.52 mV
     - 10.6% (VDD Metal1)
   * - scan shift, 1.1
     - 30.62, 5.76
     - 0.26
     - 30.88
     - 2.51 / 2.15 mV
     - 9.8% (VDD Metal1)
   * - memory BIST, 1.0
     - 35.25, 11.86
     - 74.96
     - 110.21
     - 8.92 / 7.53 mV
     - 29.1% (VDD Metal1)
   * - memory BIST, 1.1
     - 35.25, 11.86
     - 74.96
     - 110.21
     - 8.92 / 7.53 mV
     - 29.1% (VDD Metal1)

The flood is now the peak at 37.88 mW. Scan shift draws 30.88 mW, 18%
less than the flood, where it drew 1.2% more in 1.0. Flood and BIST are
unchanged: every layer's share and place is the same, and the 15 enable
gates add 0.01 mW to the flood. Every figure passes with room.

In 1.1 no SRAM port is enabled on any shift cycle (5,376 enabled cycles of
14 ports in 1.0). What the SRAMs still draw in shift is their idle figure:

.. list-table:: SRAMs in scan shift, 1.1
   :header-rows: 1

   * - Part
     - Power
   * - clock edges with MEN low
     - 0.240 mW
   * - input pin toggles
     - 0.013 mW
   * - leakage, 13 macros
     - 0.007 mW
   * - total
     - 0.260 mW

The first row is the Liberty's clock energy for the states in which MEN
is low. It is 0 pJ with WEN and REN low and up to 1.66 pJ with both high.
The ECO gates only MEN, so WEN and REN still follow the scan data and most
edges cost some energy. With random fill the SRAMs draw 0.222 mW. The run
that toggles more nets is kept, and in 1.1 that is the 0011 flush
(17,929,555 toggles against 17,867,725 with random fill), whereas in 1.0 it
was random fill. This choice explains most of the 0.06 mW by which the
cells rise in shift.

.. list-table:: Scan shift, 25 MHz, 36,080 to 72,000 ns, current density at 1.25 x
   :header-rows: 1

   * - Layer
     - VDD 1.0
     - VDD 1.1
     - VSS 1.0
     - VSS 1.1
   * - Metal1
     - 10.6% at (2670, 1516)
     - 9.8% at (2670, 1516)
     - 9.0% at (787, 726)
     - 8.4% at (787, 726)
   * - Via1
     - 1.2% at (1680, 1531)
     - 1.3% at (1680, 510)
     - 1.5% at (1687, 1527)
     - 1.4% at (1687, 1527)
   * - Metal2
     - 0.7% at (349, 1047)
     - 0.5% at (349, 1047)
     - 0.4% at (3059, 1520)
     - 0.3% at (3059, 1520)
   * - Via2, Via3, Via4
     - 1.2% at (1680, 1531)
     - 1.3% at (1680, 510)
     - 1.5% at (1688, 1527)
     - 1.4% at (1688, 1527)
   * - Metal3
     - 0.1% at (349, 1047)
     - 0.1% at (349, 1047)
     - 0.1% at (3062, 1520)
     - 0.1% at (3062, 1520)
   * - Metal4
     - 2.1% at (1976, 1629)
     - 1.6% at (1976, 1629)
     - 2.1% at (2085, 1630)
     - 1.6% at (1781, 1621)
   * - Metal5
     - 2.1% at (1877, 1719)
     - 1.6% at (1877, 1719)
     - 3.2% at (2085, 1711)
     - 2.4% at (2085, 1711)
   * - TopVia1
     - 2.8% at (1978, 1719)
     - 2.1% at (1978, 1719)
     - 4.0% at (2088, 1711)
     - 3.1% at (2088, 1711)
   * - TopMetal1
     - 2.7% at (3049, 1153)
     - 2.2% at (3049, 1153)
     - 2.4% at (2087, 1753)
     - 1.9% at (2087, 1753)
   * - TopVia2
     - 0.6% at (1979, 1732)
     - 0.5% at (1979, 1732)
     - 0.9% at (336, 1178)
     - 0.7% at (336, 1178)
   * - TopMetal2
     - 2.2% at (296, 1045)
     - 1.7% at (296, 1045)
     - 2.5% at (315, 1183)
     - 2.0% at (315, 1183)

The worst shift pins stay where they were, ``_28903_`` at (1756, 715) on
VDD and ``FILLER_227_2013`` at (1328, 1225) on VSS. Metal4 and the layers
above it carry the whole chip's current and fall by about a quarter, a
little more than the power (19%), since the SRAMs take their current from
Metal5 and TopVia1. The Metal1 rails carry cell current only and fall by 6
to 8%, which we have not traced to a cause. The worst VDD via stack moves
to (1680, 510), where the flood also has its worst, at 1.3% of the limit.

Open points
-----------

- The 1.1 layout was the ECO build with ``final.def`` sha256
  a92d3db471441006. A later ECO layout needs the check run again.
- The open points of the 1.0 record hold here as well: zero-delay
  activity, the clock network counted from the clock definitions, the
  kit's SRAM view at -55 C and the 10% gap to sign-off's VSS drop.
