Runs
====

One line for each run that decided something. Timing figures are the
router's own (extracted wires, setup at the slow corner, hold at the fast
corner) unless the stage is sign-off. Area is the standard cells and
macros; utilization is over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial synthesis, LANES 4
     - 53bd0d2
     - placed
     - +0.43 (ideal clocks)
     - 0
     - 
     - 
     - 
     - 1,983,000 (52.0%)
     - Trial synthesis
   * - LANES 2
     - 400abf7
     - placed
     - +1.17 (ideal clocks)
     - 0
     - 
     - 
     - 
     - 1,829,000 (52.2%)
     - Trial synthesis
   * - first route
     - 4170176
     - routed, ECO
     - -2.814
     - -20.8
     - +0.151
     - 2 edges
     - 25
     - 1,890,126 (54%)
     - Layout runs to the first clean route
   * - chain heads, reset bypass, pad stubs
     - f9d6afd
     - routed, ECO
     - +0.356
     - 0
     - +0.144
     - 3 edges
     - 0
     - 1,893,361 (54%)
     - Layout runs to the first clean route
   * - growth allowance 15%
     - 9911533
     - routed, GDS
     - +0.222
     - 0
     - +0.145
     - 3 edges
     - 0
     - 1,889,428 (52%)
     - Layout runs to the first clean route
   * - grid fix, ports on TopMetal1, fill
     - e93cf08
     - routed, GDS
     - +0.202
     - 0
     - +0.145
     - 3 edges
     - 0
     - 1,889,475 (52%)
     - Power grid
   * - sign-off, first run (stopped in the extra rules)
     - 27ab7af
     - sign-off
     - 
     - 
     - 
     - 
     - Pad.fR only (not counted)
     - 
     - Sign-off runs
   * - sign-off, second run
     - a82309f
     - sign-off
     - +1.041
     - 0
     - +0.122
     - 
     - 0
     - 1,889,475 (51.7%)
     - Sign-off runs
   * - sign-off, third run (recorded)
     - a82309f
     - SIGNOFF PASS
     - +1.041
     - 0
     - +0.122
     - 
     - 0
     - 1,889,475 (51.7%)
     - Sign-off runs
   * - spare cells (45 clusters, 315 cells)
     - 1159800
     - routed, partial sign-off
     - +0.242 (sign-off +1.082)
     - 0
     - +0.146 (sign-off +0.118)
     - 3 edges
     - 0
     - 1,894,252 (51.8%)
     - Floorplan, section Spare cells
   * - port nets without pad pin capacitance, ECO margin 0.25 ns
     - 534a364
     - routed, GDS, partial sign-off
     - +1.083 (sign-off +1.082)
     - 0
     - +0.146 (sign-off +0.118)
     - 3 edges
     - 0
     - 1,894,136 (51.8%)
     - Timing correlation between the flow and sign-off
   * - sign-off, fourth run (recorded)
     - 7ad28d8
     - SIGNOFF PASS
     - +1.082
     - 0
     - +0.118
     - 
     - 0
     - 1,894,136 (51.8%)
     - Sign-off runs
   * - Release 1.0, fresh clone
     - c2471d0
     - SIGNOFF PASS (release)
     - +1.082
     - 0
     - +0.118
     - 
     - 0
     - 1,894,136 (51.8%)
     - Sign-off runs, section Release 1.0
   * - Release 1.1 ECO: 15 spare-cell gates, 74 nets routed on Metal2 to
       Metal4
     - 6227c9a
     - routed, GDS, partial sign-off
     - +1.083 (sign-off +1.082)
     - 0
     - +0.142 (sign-off +0.121)
     - 
     - 0
     - 1,894,136 (51.8%)
     - Release 1.1 ECO
   * - sign-off of ``neva_fep-eco`` (recorded)
     - 6227c9a
     - SIGNOFF PASS
     - +1.082
     - 0
     - +0.121
     - 
     - 0
     - 1,894,136 (51.8%)
     - Sign-off runs, section Release 1.1, recorded run
   * - Release 1.1, fresh clone
     - 172f076
     - SIGNOFF PASS (release)
     - +1.082
     - 0
     - +0.121
     - 
     - 0
     - 1,894,136 (51.8%)
     - Sign-off runs, section Release 1.1
   * - 2.0 RTL (162 clock gates) with the 1.x flow, die sized from utilization
     - d01d133
     - routed, partial sign-off (power 49.29 mW)
     - +0.969
     - 0
     - +0.102
     - 
     - 0
     - 1,878,021 (53%, smaller core)
     - Layout of release 2.0

   * - 2.0 flow: reset trees, gates by their registers, clock tree for power; die 3,400 x 2,060 um
     - b13f911
     - routed, partial sign-off, pad check fails
     - +1.112 (sign-off +1.096)
     - 0
     - +0.131 (sign-off +0.127)
     - 3 edges
     - 0
     - 1,861,544 (52%, smaller core)
     - Layout of release 2.0, section Outline

   * - 2.0 layout in the 1.x outline
     - d61763e
     - routed, GDS
     - +1.057
     - 0
     - +0.121
     - 3 edges
     - 0
     - 1,861,776 (50.9%)
     - Layout of release 2.0

   * - sign-off of ``neva_fep2`` (recorded)
     - d61763e
     - SIGNOFF PASS
     - +1.021
     - 0
     - +0.126
     - 
     - 0
     - 1,861,776 (50.9%)
     - Sign-off runs, section Release 2.0, recorded run
   * - Release 2.0, fresh clone
     - b508794
     - SIGNOFF PASS (release)
     - +1.021
     - 0
     - +0.126
     - 
     - 0
     - 1,861,776 (50.9%)
     - Sign-off runs, section Release 2.0
   * - sign-off of ``neva_fep2`` with the bench of 2.1, layout rebuilt
       with the constraints of both grades
     - 9c1b408
     - SIGNOFF PASS
     - +1.021
     - 0
     - +0.126
     - 
     - 0
     - 1,861,776 (50.9%)
     - Sign-off runs, section Release 2.0 with the bench of 2.1
   * - 2.0 RTL synthesized and laid out at 7.1427 ns, no skew
     - b16a26b
     - routed (flow only)
     - -0.513 (SRAM reads alone)
     - -75.17
     - +0.125
     - 
     - 
     - 1,863,025 (51%)
     - Layout of release 2.1
   * - SRAM clock branches at 7.1427 ns, 2.0 RTL
     - 124d152
     - routed, sign-off slack of both grades
     - +0.194 (sign-off +0.215 at 140 MHz, +1.768 at 115 MHz)
     - 0
     - +0.142 (sign-off +0.129)
     - 
     - 
     - 1,859,782 (51%)
     - Layout of release 2.1, section SRAM clock branches
   * - the same with each gate's registers grouped within 150 um (not kept)
     - 00c8719
     - routed, sign-off slack and power at 140 MHz
     - +0.154 (sign-off +0.143)
     - 0
     - +0.139 (sign-off +0.124)
     - 
     - 
     - 1,861,452 (51%)
     - Layout of release 2.1, section Registers of a clock gate grouped
   * - 2.1 RTL (three lane expressions rewritten), SRAM clock branches
     - 00c8719
     - routed, GDS
     - +0.213 (sign-off +0.183 at 140 MHz)
     - 0
     - +0.144 (sign-off +0.121)
     - 2 edges
     - 0
     - 1,856,388 (50.8%)
     - Layout of release 2.1
   * - sign-off of ``neva_fep2`` and ``neva_fep140`` (recorded)
     - d95673e
     - SIGNOFF PASS, both
     - +1.736 and +0.183
     - 0
     - +0.121
     - 
     - 0
     - 1,856,388 (50.8%)
     - Sign-off runs, section Release 2.1, recorded runs
   * - Release 2.1, fresh clone
     - 405a8c6
     - SIGNOFF PASS (release), both
     - +1.736 and +0.183
     - 0
     - +0.121
     - 2 edges
     - 0
     - 1,856,388 (50.8%)
     - Sign-off runs, section Release 2.1
   * - 2.2 RTL (mark queue, center saturation), first layout
     - 88c0c6e
     - routed, GDS; sign-off at 115 MHz only
     - +0.179
     - 0
     - +0.143
     - 4 edges
     - 0
     - 1,861,892 (51%)
     - Release 2.2: mark order, center saturation and the BIST_EN bound,
       section Layout (fanout 9 on one clock leaf)
   * - the same, SRAM branches below the fanout limit
     - afc6016
     - routed, GDS
     - +0.153 (sign-off +0.172 at 140 MHz)
     - 0
     - +0.144 (sign-off +0.124)
     - 4 edges
     - 0
     - 1,862,190 (51%)
     - Release 2.2: mark order, center saturation and the BIST_EN bound
   * - sign-off of ``neva_fep2`` and ``neva_fep140`` (recorded)
     - afc6016
     - SIGNOFF PASS, both
     - +1.725 and +0.172
     - 0
     - +0.124
     - 
     - 0
     - 1,862,190 (51%)
     - Sign-off runs, section Release 2.2, recorded runs
   * - 2.3 RTL (hot-pixel compare, checks held off after shift)
     - bf4d86b
     - routed, GDS
     - +0.148 (sign-off +0.132 at 140 MHz)
     - 0
     - +0.143 (sign-off +0.123)
     - 1 edge
     - 0
     - 1,868,116 (51%)
     - Release 2.3: hot-pixel entry as one word, checks held off after
       shift
   * - sign-off of ``neva_fep2`` and ``neva_fep140`` (recorded)
     - 2a5f8e8 (layout of bf4d86b)
     - SIGNOFF PASS, both; 28 own checks pass (11 run again at 5b172c5)
     - +1.550 and +0.132
     - 0
     - +0.123
     - 
     - 0
     - 1,868,116 (51%)
     - Sign-off runs, section Release 2.3, recorded runs
