Timing correlation between the flow and sign-off
=================================================

On the signed-off layout (``final.def`` with SHA-256 f05ad894…) the flow's
final report reads +0.202 ns of setup slack at the slow corner (+0.226 ns
without a falling-edge check that only the router's timer makes), and
sign-off reads +1.041 ns. Hold at the fast corner reads +0.145 ns in the flow and
+0.122 ns at sign-off. We reproduced both sides in our own OpenROAD
sessions with ``scripts/timing_compare.tcl``, on the same database, and
then swapped the parasitics between them to find where the numbers part.

.. list-table::
   :header-rows: 1

   * - Session
     - Parasitics
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - the router's timer, as the flow's final stage runs it
     - the flow's SPEF, read once for both corners
     - +0.2255 (+0.2023 on a falling max-delay check, see below)
     - +0.1452
   * - OpenROAD, one corner a session
     - the flow's SPEF
     - +0.2248
     - +0.1452
   * - OpenROAD, one corner a session
     - sign-off's SPEF of that corner
     - +1.0412
     - +0.1221
   * - sign-off report
     - its own extraction
     - +1.041246
     - +0.122126

The OpenROAD rows are sessions of this form, with ``CORNER`` and ``SPEF``
changed. With ``LOADED="slow fast" SPEF_SCOPE=all IO_VIEWS=platform
WIRE_RC=1`` added, a session loads both corners as the flow does, and its
setup slack is the same +0.2248 ns::

    CORNER=slow SPEF=build/layout/final_slow.spef \
      openroad -no_splash -threads 4 -exit scripts/timing_compare.tcl

Worst endpoints
---------------

Setup at the slow corner, the flow's ten worst, with the slack that sign-off
gives the same endpoint:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Startpoint
     - Flow (ns)
     - Sign-off (ns)
   * - ``u_core.u_adc_reset.stage1_reg$_DFF_PN0_/RESET_B``
     - ``rst_n``
     - +0.202
     - +3.349
   * - ``u_core.u_adc.capture_data[7]$_DFF_PN0_/D``
     - ``adc_data[7]``
     - +0.226
     - +1.623
   * - ``u_core.u_adc.capture_data[2]$_DFF_PN0_/SCD``
     - ``adc_data[7]``
     - +0.226
     - +1.623
   * - ``u_core.u_adc.capture_data[4]$_DFF_PN0_/SCD``
     - ``adc_data[4]``
     - +0.244
     - +1.649
   * - ``u_core.u_adc.capture_data[4]$_DFF_PN0_/D``
     - ``adc_data[4]``
     - +0.244
     - +1.649
   * - ``u_core.u_evt_reset.u_bypass.u_mux/A1``
     - ``rst_n``
     - +0.271
     - +3.264
   * - ``u_core.u_ccd_reset.u_bypass.u_mux/A1``
     - ``rst_n``
     - +0.336
     - +3.304
   * - ``u_core.u_spi.request_wdata[24]$_DFFE_PN0P_/RESET_B``
     - ``rst_n``
     - +0.409
     - +2.162
   * - ``u_core.u_spi.request_wdata[28]$_DFFE_PN0P_/RESET_B``
     - ``rst_n``
     - +0.409
     - +2.162
   * - ``u_core.u_spi.request_wdata[31]$_DFFE_PN0P_/RESET_B``
     - ``rst_n``
     - +0.409
     - +2.162

Sign-off's ten worst, with the flow's slack for the same endpoint. Each is
an SRAM read into its output register, ``u_core.u_fifo.u_ram/B_DOUT[n]`` to
``u_core.u_fifo.dout_b[n]$_DFF_PN0_/D``:

.. list-table::
   :header-rows: 1

   * - Bit n
     - Sign-off (ns)
     - Flow (ns)
   * - 24
     - +1.041
     - +1.057
   * - 25
     - +1.044
     - +1.059
   * - 20
     - +1.048
     - +1.068
   * - 19
     - +1.052
     - +1.070
   * - 21
     - +1.053
     - +1.073
   * - 18
     - +1.053
     - +1.070
   * - 22
     - +1.055
     - +1.071
   * - 23
     - +1.056
     - +1.071
   * - 17
     - +1.060
     - +1.077
   * - 16
     - +1.061
     - +1.077

Hold at the fast corner, the flow's ten worst:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Startpoint
     - Flow (ns)
     - Sign-off (ns)
   * - ``u_core.g_bias[1].u_bias.u_ram.u_ram/A_WEN``
     - ``u_core.g_bias[1].u_bias.spi_pending_write$_DFFE_PN0P_/Q``
     - +0.145
     - +0.122
   * - ``u_core.u_ingress.out_hot[7]$_DFF_PN0_/D``
     - ``u_core.u_regs.hot[7]$_DFF_PN0_/Q``
     - +0.146
     - +0.142
   * - ``u_core.u_ingress.out_hot[6]$_DFF_PN0_/D``
     - ``u_core.u_regs.hot[6]$_DFF_PN0_/Q``
     - +0.148
     - +0.144
   * - ``u_core.u_seq.delay_line[61][0]$_DFF_PN0_/D``
     - ``u_core.u_seq.delay_line[60][0]$_DFF_PN0_/Q``
     - +0.148
     - +0.142
   * - ``u_core.u_seq.delay_line[53][1]$_DFF_PN0_/D``
     - ``u_core.u_seq.delay_line[52][1]$_DFF_PN0_/Q``
     - +0.149
     - +0.144
   * - ``u_core.u_seq.delay_line[1][0]$_DFF_PN0_/D``
     - ``u_core.u_seq.marks_now[0]$_DFF_PN0_/Q``
     - +0.149
     - +0.146
   * - ``u_core.u_regs.g_hot[8].entry[1]$_DFF_PN0_/D``
     - ``u_core.u_regs.access_wdata[1]$_DFFE_PN0P_/Q``
     - +0.151
     - +0.143
   * - ``u_core.u_ingress.out_hot[0]$_DFF_PN0_/D``
     - ``u_core.u_regs.hot[0]$_DFF_PN0_/Q``
     - +0.151
     - +0.148
   * - ``u_core.g_lane[0].u_lane.g_channel[2].u_lb.u_ram/A_ADDR[3]``
     - ``u_core.g_lane[0].u_lane.line_addr[3]$_DFF_PN0_/Q``
     - +0.153
     - +0.142
   * - ``u_core.g_lane[1].u_lane.g_channel[2].center[9]$_DFF_PN0_/D``
     - ``u_core.g_lane[1].u_lane.pixel[9]$_DFFE_PN0P_/Q``
     - +0.154
     - +0.161

Sign-off's ten worst hold endpoints are all SRAM inputs:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Startpoint
     - Sign-off (ns)
     - Flow (ns)
   * - ``u_core.g_bias[1].u_bias.u_ram.u_ram/A_WEN``
     - ``u_core.g_bias[1].u_bias.spi_pending_write$_DFFE_PN0P_/Q``
     - +0.122
     - +0.145
   * - ``u_core.g_lane[0].u_lane.g_channel[1].u_lb.u_ram/A_DIN[31]``
     - ``u_core.g_lane[0].u_lane.line_din[31]$_DFFE_PN0P_/Q``
     - +0.122
     - +0.166
   * - ``u_core.g_lane[1].u_lane.g_channel[1].u_lb.u_ram/A_DIN[31]``
     - ``u_core.g_lane[1].u_lane.line_din[31]$_DFFE_PN0P_/Q``
     - +0.125
     - +0.169
   * - ``u_core.g_lane[1].u_lane.g_channel[1].u_lb.u_ram/A_ADDR[4]``
     - ``u_core.g_lane[1].u_lane.line_addr[4]$_DFF_PN0_/Q``
     - +0.128
     - +0.169
   * - ``u_core.g_bias[0].u_bias.u_ram.u_ram/A_ADDR[2]``
     - ``u_core.g_bias[0].u_bias.lane_address[2]$_DFF_PN0_/Q``
     - +0.128
     - +0.169
   * - ``u_core.g_lane[0].u_lane.g_channel[2].u_lb.u_ram/A_ADDR[7]``
     - ``u_core.g_lane[0].u_lane.line_addr[7]$_DFF_PN0_/Q``
     - +0.128
     - +0.169
   * - ``u_core.g_lane[1].u_lane.g_channel[2].u_lb.u_ram/A_ADDR[0]``
     - ``u_core.g_lane[1].u_lane.line_addr[0]$_DFF_PN0_/Q``
     - +0.130
     - +0.164
   * - ``u_core.g_lane[1].u_lane.g_channel[1].u_lb.u_ram/A_DIN[28]``
     - ``u_core.g_lane[1].u_lane.line_din[28]$_DFFE_PN0P_/Q``
     - +0.134
     - +0.172
   * - ``u_core.g_lane[1].u_lane.g_channel[2].u_lb.u_ram/A_ADDR[3]``
     - ``u_core.g_lane[1].u_lane.line_addr[3]$_DFF_PN0_/Q``
     - +0.134
     - +0.168
   * - ``u_core.g_lane[1].u_lane.g_channel[2].u_lb.u_ram/A_ADDR[5]``
     - ``u_core.g_lane[1].u_lane.line_addr[5]$_DFF_PN0_/Q``
     - +0.135
     - +0.180

The flow's worst setup endpoint is a falling edge at ``RESET_B``, which the
router's timer checks against the max-delay bound of ``rst_n``. OpenROAD
checks only the rising edge there, as a recovery check (+1.578 ns on the
flow's parasitics, +3.349 ns at sign-off). Without it the flow's worst is
the ``adc_data[7]`` path at +0.226 ns.

Path by path
------------

The path that differs most between the lists is ``rst_n`` to
``u_core.u_evt_reset.u_bypass.u_mux/A1``, a max-delay path of one clk
period (8.696 ns) with no clock. Times are in ns, capacitance in pF, and
the edge is falling throughout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Flow
     - Sign-off
     - Flow minus sign-off
   * - port net: load, slew at the pad pin
     - 1.853, 3.131
     - 0.233, 0.411
     -
   * - port net: delay from the board driver
     - 1.822
     - 0.246
     - +1.576
   * - ``sg13g2_IOPadIn``, pad to p2c
     - 2.286
     - 0.796
     - +1.490
   * - 21 buffers and delay cells with their wires
     - 4.316
     - 4.390
     - -0.074
   * - arrival
     - 8.425
     - 5.432
     - +2.993
   * - required (max delay, clock latency ignored)
     - 8.696
     - 8.696
     - 0
   * - slack
     - +0.271
     - +3.264
     - -2.993

The flow's worst path with a clock on both ends, ``adc_data[7]`` to
``u_core.u_adc.capture_data[7]$_DFF_PN0_/D`` against ``adc_clk``, shows the
same load on both its port nets:

.. list-table::
   :header-rows: 1

   * - Stage
     - Flow
     - Sign-off
     - Flow minus sign-off
   * - input delay
     - 4.500
     - 4.500
     - 0
   * - ``adc_data[7]`` port net (1.854 pF against 0.233 pF)
     - 1.823
     - 0.246
     - +1.577
   * - pad to p2c, falling
     - 2.296
     - 0.806
     - +1.490
   * - six hold delay cells with their wires
     - 3.582
     - 3.585
     - -0.003
   * - data arrival
     - 12.202
     - 9.138
     - +3.064
   * - ``adc_clk`` port net (1.816 pF against 0.195 pF)
     - 1.891
     - 0.218
     - +1.673
   * - pad to p2c, rising
     - 0.123
     - 0.121
     - +0.001
   * - clock mux and tree to ``CLK``
     - 1.025
     - 1.034
     - -0.009
   * - clock latency at ``CLK``
     - 3.039
     - 1.373
     - +1.666
   * - uncertainty, CRPR, setup time
     - 0.250, 0, 0.362
     - 0.250, 0, 0.363
     - 0
   * - required
     - 12.427
     - 10.761
     - +1.667
   * - slack
     - +0.226
     - +1.623
     - -1.397

CRPR is zero on both sides because the data and clock ports share no cell.
On register-to-register paths the same load sits on the clock root, where
CRPR gives most of it back. For sign-off's worst path (``B_DOUT[24]``) the
flow puts the SRAM clock pin 1.790 ns later and the capturing flop's clock
1.629 ns later than sign-off does, and credits 0.306 ns of CRPR against
0.130 ns, so the two end within 16 ps (+1.057 against +1.041 ns). For hold
at the fast corner, the worst endpoint (``A_WEN``) has its launching clock
0.677 ns and the SRAM's clock 0.741 ns later in the flow, and CRPR gives
back 71 ps more. With the data 9 ps slower and the SRAM's hold time 7 ps
shorter, the flow reads 23 ps more slack.

Everything else that enters the timing was the same on both sides: the cell
and SRAM Liberty files (the SRAMs at -55 C for the fast corner), the
derates (5% early and late on cells and nets), the uncertainty (0.25 ns
setup, 0.05 ns hold), propagated clocks and the extraction rules file. The
pad cells' Liberty comes from the platform in the flow and from the kit at
sign-off. The two copies differ only in dont_use flags and in an analog
pad that the chip does not use. Only the parasitics differ, as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Flow
     - Sign-off
   * - nets from a port to its pad and bond pad (51, no routing)
     - 1.62 pF each, 1.52 pF of it at the pad cell's pin
     - not annotated, so only the pins count (0.22 pF pad pin)
   * - capacitance per corner
     - one nominal file read for both corners
     - the same nominal values times 1.12 at slow and 0.88 at fast
   * - resistance of the other nets
     - median 5.6 times lower (about 1 ohm on a Via1, against 20)
     - the technology LEF's via resistance
   * - total capacitance of the other nets
     - 485 pF
     - 473 pF nominal, 529 pF at slow

Cause
-----

The router's extraction annotates the 51 nets that join each port to its
pad cell and bond pad, although they carry no routing. It puts 1.52 pF on
the node of the pad cell's pin, probably from the pad's own pin shapes,
while the pad's Liberty already holds its input capacitance (0.22 pF).
The board driver of the constraints (``sg13g2_buf_4``) then takes 1.8 ns
into each input pad and gives it slews of 2.3 to 2.9 ns, and the input
pad's falling delay at that slew is 2.3 ns against 0.8 ns. Every input
path, every ``rst_n`` bound and every clock root is late by that much in the
flow. Port paths and reset bounds lose it in full, and register paths get
it back as CRPR.

Swapping the parasitics shows how much each difference is worth. The rows
with the flow's SPEF were timed in OpenROAD, one corner a session, and the
second and third rows again in the router's timer, which gave the same
worst slacks within 1 ps.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - the flow's SPEF
     - +0.2248
     - +0.1452
   * - without the 51 port nets
     - +1.0573
     - +0.1452
   * - without the port nets, C times 1.12 at slow and 0.88 at fast
     - +1.0559
     - +0.1239
   * - sign-off's SPEF at nominal C
     - +1.0446
     - +0.1365
   * - sign-off's SPEF
     - +1.0412
     - +0.1221

The port nets account for the whole setup gap at the worst path. The
missing corner spread matters elsewhere: endpoint by endpoint, the flow
without the port nets is optimistic against sign-off by up to 0.215 ns for
endpoints with less than 2 ns of setup slack (99% within 0.165 ns), and by
0.51 ns on the longest BIST enable nets, whose drivers see 12% more load at
sign-off. Once the capacitance is scaled per corner, what is left for the
extractors themselves is at most 0.019 ns of setup below 2 ns of slack and
0.016 ns of hold below 0.2 ns. Hold below 0.2 ns reads at most 0.049 ns
better in the flow than at sign-off, the worst of it at SRAM inputs, and
scaling the fast corner's capacitance by 0.88 leaves 0.016 ns of it.

The port nets also make the flow spend effort where sign-off sees none.
After the ECO's setup repair (margin 0.2 ns) the flow's ten worst setup
endpoints are all port and reset paths, at +0.20 to +0.41 ns, which
sign-off puts at +1.6 to +3.3 ns.

Margins
-------

The margins are set in the layout settings. No margin can mend a load that
is not there, so the parasitics were changed first:

- The route, ECO and final stages write the extraction, take the ground
  capacitance at the pad cells' ``pad`` pins off the 51 port nets (54.0 pF
  in all, about 1.5 pF a net, which the pads' Liberty already holds as pin
  capacitance) and read those nets again (``extract_for_timing`` and
  ``drop_pad_pin_capacitance`` in the layout settings). The final SPEF
  views are written the same way. The wires of those nets keep their
  capacitance.
- The per-corner spread of capacitance (1.12 slow, 0.88 fast) was not added
  to the flow. In the trial above, ``read_spef -corner fast`` left the shift
  and BIST fast scenes without wires, and a flow whose scenes are not all
  annotated is worse than a nominal one with a margin.

The margins then follow from the optimism that is left without the spread:
up to 0.215 ns of setup below 2 ns of slack and 0.049 ns of hold below
0.2 ns.

.. list-table::
   :header-rows: 1

   * - Setting
     - Stage
     - Before (ns)
     - After (ns)
     - Reason
   * - ``setup_slack_margin``
     - placement
     - 0.0
     - 0.0
     - estimates before the tree, repaired again later, not correlated
   * - ``setup_repair_margin``
     - clock tree, global route
     - 0.05
     - 0.05
     - estimates, not correlated
   * - ``hold_slack_margin``
     - clock tree, global route, ECO
     - 0.1
     - 0.1
     - twice the 0.049 ns of hold optimism at the SRAM inputs
   * - ``eco_setup_margin``
     - ECO on extracted wires
     - 0.2
     - 0.25
     - above the 0.215 ns of setup optimism without the corner spread

Before and after
----------------

The layout after the change is the one with spare cells, rebuilt with the
new extraction (commit 534a364, ``final.def`` sha256 6aaf545d…). Its
sign-off figures come from a partial run (``--only`` on the layout, logic
and timing checks, all passing) of that layout.

.. list-table::
   :header-rows: 1

   * - Layout
     - Margins (setup, repair, hold, ECO)
     - Flow setup, slow (ns)
     - Sign-off setup, slow (ns)
     - Flow hold, fast (ns)
     - Sign-off hold, fast (ns)
   * - before (f05ad894…)
     - 0.0, 0.05, 0.1, 0.2
     - +0.202
     - +1.041
     - +0.145
     - +0.122
   * - spare cells, old extraction (19173c63…)
     - 0.0, 0.05, 0.1, 0.2
     - +0.242
     - +1.082
     - +0.146
     - +0.118
   * - after (6aaf545d…)
     - 0.0, 0.05, 0.1, 0.25
     - +1.083
     - +1.082
     - +0.146
     - +0.118

The flow's worst setup slack is now within 1 ps of sign-off's. Its worst
path is a FIFO read (``u_core.u_fifo.dout_b[23]``), the kind that led
sign-off's list on the earlier layout, and the port and reset paths no
longer lead its list (the worst of them, ``overflow``, has +2.55 ns). Hold
still reads 0.028 ns better in the flow, inside its 0.1 ns margin. The ECO
repaired less than before (cell area 1,894,136 um2 against 1,894,252),
since the port paths no longer looked short of slack.

Not checked
-----------

- The stages before the extraction (placement, clock tree, global route)
  were not correlated with sign-off, so their two setup margins stay as
  they are.
- The hold delay cells on the ``adc_data[7]`` path (3.6 ns) leave 0.63 ns
  of shift-mode hold at sign-off's fast corner. We did not trace which
  stage inserted them, or whether the port nets' load played a part.
- With both corners loaded in one OpenROAD session, the outputs on the
  forwarded clocks read -5.98 ns of hold at the fast corner, against
  +0.36 ns in the router's timer. We did not look into it further, and the
  hold figures above come from one corner a session.
- The typical corner was not compared.
